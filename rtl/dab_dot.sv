module dab_dot #(
  parameter int CHANNELS_PER_CYCLE = 2
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             start,
  input  logic                             start_enable,
  input  logic [16*CHANNELS_PER_CYCLE-1:0] channels,
  input  logic [63:0]                      value_word,
  output logic                             dot_valid,
  output logic [31:0]                      dot_sum,
  output logic                             busy
);

  localparam int CPC = CHANNELS_PER_CYCLE;
  localparam int SLOT = 32 / CPC;
  localparam int WORD_CYCLES = 4 / CPC;
  localparam int STEP = 2 / CPC;
  localparam int PARTIAL_DELAY = CPC == 2 ? 7 : 8;

  // start delay line
  logic [PARTIAL_DELAY:1] start_line;
  logic [PARTIAL_DELAY:1] enable_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_line <= '0;
    end else begin
      start_line <= {start_line[PARTIAL_DELAY-1:1], start};
    end
  end

  always_ff @(posedge clk) begin
    enable_line <= {enable_line[PARTIAL_DELAY-1:1], start_enable};
  end

  // multiply stage, two cycles after the slot start
  logic       multiply_active;
  logic [4:0] multiply_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_active <= 1'b0;
      multiply_count <= 5'd0;
    end else if (start_line[2]) begin
      multiply_active <= 1'b1;
      multiply_count <= 5'd1;
    end else if (multiply_active) begin
      multiply_active <= multiply_count != 5'(SLOT - 1);
      multiply_count <= multiply_count + 5'd1;
    end
  end

  logic [1:0]  sub_word;
  logic [31:0] products [CPC];

  always_comb begin
    if (start_line[2]) begin
      sub_word = 2'd0;
    end else begin
      sub_word = multiply_count[1:0] & 2'(WORD_CYCLES - 1);
    end
  end

  for (genvar k = 0; k < CPC; k++) begin : g_multiply
    logic [15:0] value;

    always_comb begin
      value = value_word[16 * (CPC * sub_word + k) +: 16];
    end

    dab_fp_mul #(
      .A_MANT(7),
      .B_MANT(7)
    ) multiply (
      .clk(clk),
      .a({channels[16*k +: 16], 16'd0}),
      .b({value, 16'd0}),
      .product(products[k])
    );
  end

  // pair sums p_i
  logic [31:0] pair_a;
  logic [31:0] pair_b;
  logic [31:0] pair_sum;

  if (CPC == 2) begin : g_pair
    always_comb begin
      pair_a = products[0];
      pair_b = products[1];
    end
  end else begin : g_pair
    logic [31:0] previous;

    always_ff @(posedge clk) begin
      previous <= products[0];
    end

    always_comb begin
      pair_a = previous;
      pair_b = products[0];
    end
  end

  // the pair adder orders its operands in a cycle of its own
  dab_fp_add #(
    .EARLY(1'b1)
  ) pair_add (
    .clk(clk),
    .load(1'b1),
    .a(pair_a),
    .b(pair_b),
    .sum(pair_sum),
    .next_sum()
  );

  // accumulate stage, p_i arrives at count i * STEP
  logic       accumulate_active;
  logic [4:0] accumulate_count;
  logic       accumulate_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_active <= 1'b0;
      accumulate_count <= 5'd0;
    end else if (start_line[PARTIAL_DELAY]) begin
      accumulate_active <= 1'b1;
      accumulate_count <= 5'd1;
    end else if (accumulate_active) begin
      accumulate_active <= accumulate_count != 5'(SLOT - 1);
      accumulate_count <= accumulate_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_line[PARTIAL_DELAY]) begin
      accumulate_enable <= enable_line[PARTIAL_DELAY];
    end
  end

  logic       partial;
  logic [3:0] partial_index;
  logic       partial_last;
  logic [4:0] accumulate_count_next;
  logic [1:0] source_index;

  always_comb begin
    if (start_line[PARTIAL_DELAY]) begin
      partial = 1'b1;
      partial_index = 4'd0;
    end else begin
      partial = accumulate_active && (STEP == 1 || !accumulate_count[0]);
      partial_index = 4'(accumulate_count >> (STEP - 1));
    end
    partial_last = partial && partial_index == 4'd15;
    accumulate_count_next = start_line[PARTIAL_DELAY] ? 5'd1 : accumulate_count + 5'd1;
  end

  // the accumulator that the next partial adds to, kept in a register for the operand select
  always_ff @(posedge clk) begin
    source_index <= start_line[PARTIAL_DELAY-1] ? 2'd0 : 2'(accumulate_count_next >> (STEP - 1));
  end

  // interleaved accumulators S_0 to S_3, then the final tree
  // At one channel a cycle the partials come every other cycle, so the
  // accumulating adder has room to order its operands in a cycle of its own.
  // The tree adds S_0 + S_1 first, then S_2 + S_3 once S_3 leaves the adder,
  // then both.
  localparam bit ACCUMULATE_EARLY = CPC == 1;
  localparam int LATENCY = ACCUMULATE_EARLY ? 3 : 2;
  localparam int TREE_LOW = 0;
  localparam int TREE_HIGH = LATENCY - 1;
  localparam int TREE_HOLD = LATENCY;
  localparam int TREE_FINAL = 2 * LATENCY - 1;
  localparam int TREE_DONE = 3 * LATENCY - 1;

  logic [31:0]        accumulator [4];
  logic [31:0]        hold;
  logic [31:0]        add_a;
  logic [31:0]        add_b;
  logic [31:0]        add_sum;
  logic [TREE_DONE:0] tree;
  logic               tree_enable;
  logic               accumulate;
  logic [LATENCY-1:0] writeback_line_valid;
  logic [1:0]         writeback_index [LATENCY];

  always_comb begin
    accumulate = partial && partial_index >= 4'd4;
    if (tree[TREE_LOW]) begin
      add_a = accumulator[0];
      add_b = accumulator[1];
    end else if (tree[TREE_HIGH]) begin
      add_a = accumulator[2];
      add_b = add_sum;
    end else if (tree[TREE_FINAL]) begin
      add_a = hold;
      add_b = add_sum;
    end else begin
      add_a = accumulator[source_index];
      add_b = pair_sum;
    end
  end

  dab_fp_add #(
    .EARLY(ACCUMULATE_EARLY)
  ) accumulate_add (
    .clk(clk),
    .load(1'b1),
    .a(add_a),
    .b(add_b),
    .sum(add_sum),
    .next_sum()
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_line_valid <= '0;
      tree <= '0;
    end else begin
      writeback_line_valid <= {writeback_line_valid[LATENCY-2:0], accumulate};
      tree <= {tree[TREE_DONE-1:0], partial_last};
    end
  end

  always_ff @(posedge clk) begin
    writeback_index[0] <= partial_index[1:0];
    for (int i = 1; i < LATENCY; i++) begin
      writeback_index[i] <= writeback_index[i-1];
    end
    if (partial && partial_index < 4'd4) begin
      accumulator[partial_index[1:0]] <= pair_sum;
    end
    if (writeback_line_valid[LATENCY-1]) begin
      accumulator[writeback_index[LATENCY-1]] <= add_sum;
    end
    if (tree[TREE_HOLD]) begin
      hold <= add_sum;
    end
    if (partial_last) begin
      tree_enable <= accumulate_enable;
    end
  end

  // D leaves once per slot from the adder output, +0 for a disabled lane
  always_comb begin
    dot_valid = tree[TREE_DONE];
    dot_sum = tree_enable ? add_sum : 32'd0;
  end

  assign busy = start_line != '0 || multiply_active || accumulate_active || writeback_line_valid != '0 || tree != '0;

  // the final tree uses free cycles of the accumulator adder
  property tree_slot_free;
    @(posedge clk) disable iff (rst !== 1'b0) !(accumulate && (tree[TREE_LOW] || tree[TREE_HIGH] || tree[TREE_FINAL]));
  endproperty
  assert property (tree_slot_free);

endmodule
