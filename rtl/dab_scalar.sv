module dab_scalar #(
  parameter int SIDE_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         gate_force,

  input  logic         side_valid,
  input  logic [127:0] side_weights,
  input  logic [127:0] side_fractions,
  input  logic [63:0]  side_scales,
  input  logic [1:0]   side_parity,
  input  logic [2:0]   side_flags,
  input  logic [15:0]  side_tag,
  input  logic [3:0]   side_index,
  input  logic         side_last,

  input  logic [3:0]   dot_valid,
  input  logic [127:0] dot_sum,

  output logic         res_valid,
  output logic [127:0] res_data,
  output logic         res_last
);

  localparam int POINTER = $clog2(SIDE_DEPTH);
  localparam int POP_STEP = 9;
  localparam int LAST_STEP = 14;

  // clock gate
  logic                gated_clk;
  logic                running;
  logic [POINTER:0]    count;
  logic                gate_enable;

  assign gate_enable = side_valid || count != '0 || dot_valid[0] || running || gate_force;

  dab_clock_gate clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // side information of issued samples, in order
  typedef struct packed {
    logic [127:0] weights;
    logic [127:0] fractions;
    logic [63:0]  scales;
    logic [1:0]   parity;
    logic [2:0]   flags;
    logic [15:0]  tag;
    logic [3:0]   index;
    logic         last;
  } side_t;

  side_t              fifo [SIDE_DEPTH];
  side_t              head;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic               pop;
  logic               done;
  logic [14:0]        step;

  // the wide fields are last read at step 9, so the entry leaves then
  assign pop = running && step[POP_STEP];
  assign done = running && step[LAST_STEP];
  assign head = fifo[read_pointer];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count + (POINTER+1)'(side_valid) - (POINTER+1)'(pop);
      if (side_valid) begin
        write_pointer <= write_pointer == POINTER'(SIDE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER'(SIDE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (side_valid) begin
      fifo[write_pointer] <= '{
        weights: side_weights,
        fractions: side_fractions,
        scales: side_scales,
        parity: side_parity,
        flags: side_flags,
        tag: side_tag,
        index: side_index,
        last: side_last
      };
    end
  end

  // dot sums in corner order
  logic [31:0] corner_dot [4];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= 15'd1;
    end else if (dot_valid[0]) begin
      running <= 1'b1;
      step <= 15'd1;
    end else if (done) begin
      running <= 1'b0;
    end else if (running) begin
      step <= step << 1;
    end
  end

  logic [1:0]  lane [4];
  logic [31:0] dot_first [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane[k] = 2'(k) ^ head.parity;
      dot_first[k] = dot_sum[32*lane[k] +: 32];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (dot_valid[0]) begin
      corner_dot <= dot_first;
    end
  end

  // one adder and one multiplier, one operation each per step
  logic [31:0] w00;
  logic [31:0] w01;
  logic [31:0] w10;
  logic [31:0] w11;
  logic [31:0] hx;
  logic [31:0] lx;
  logic [31:0] hy;
  logic [31:0] ly;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_sum;
  logic [31:0] add_next;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_product;
  logic [31:0] temp_a;
  logic [31:0] temp_b;
  logic [31:0] temp_c;
  logic [31:0] temp_d;

  always_comb begin
    {w11, w10, w01, w00} = head.weights;
    {ly, hy, lx, hx} = head.fractions;
  end

  // Both units take their operands from registers loaded in the step before,
  // so that no step decode sits in front of them. A sum is taken as it enters
  // add_sum, a product only from mul_product, so an add waits three steps for
  // the product that it reads.
  always_ff @(posedge gated_clk) begin
    if (dot_valid[0]) begin
      add_a <= dot_first[1];
      add_b <= {!dot_first[0][31], dot_first[0][30:0]};
    end else if (step[0]) begin
      add_a <= corner_dot[3];
      add_b <= {!corner_dot[2][31], corner_dot[2][30:0]};
    end else if (step[1]) begin
      add_a <= corner_dot[2];
      add_b <= {!corner_dot[0][31], corner_dot[0][30:0]};
    end else if (step[2]) begin
      add_a <= corner_dot[3];
      add_b <= {!corner_dot[1][31], corner_dot[1][30:0]};
    end else if (step[3]) begin
      add_a <= temp_a;
      add_b <= mul_product;
    end else if (step[5]) begin
      add_a <= temp_c;
      add_b <= mul_product;
    end else if (step[7]) begin
      add_a <= temp_d;
      add_b <= mul_product;
    end else if (step[9]) begin
      add_a <= temp_b;
      add_b <= mul_product;
    end else if (step[11]) begin
      add_a <= temp_a;
      add_b <= add_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (dot_valid[0]) begin
      mul_a <= w00;
      mul_b <= dot_first[0];
    end else if (step[0]) begin
      mul_a <= w01;
      mul_b <= corner_dot[1];
    end else if (step[1]) begin
      mul_a <= hy;
      mul_b <= add_next;
    end else if (step[2]) begin
      mul_a <= ly;
      mul_b <= add_next;
    end else if (step[3]) begin
      mul_a <= hx;
      mul_b <= add_next;
    end else if (step[4]) begin
      mul_a <= lx;
      mul_b <= add_next;
    end else if (step[5]) begin
      mul_a <= w10;
      mul_b <= corner_dot[2];
    end else if (step[6]) begin
      mul_a <= w11;
      mul_b <= corner_dot[3];
    end else if (step[7]) begin
      mul_a <= head.scales[31:0];
      mul_b <= add_next;
    end else if (step[9]) begin
      mul_a <= head.scales[63:32];
      mul_b <= add_next;
    end
  end

  dab_fp_add add (
    .clk(gated_clk),
    .load(1'b1),
    .a(add_a),
    .b(add_b),
    .sum(add_sum),
    .next_sum(add_next)
  );

  dab_fp_mul #(
    .A_MANT(23),
    .B_MANT(23)
  ) multiply (
    .clk(gated_clk),
    .a(mul_a),
    .b(mul_b),
    .product(mul_product)
  );

  always_ff @(posedge gated_clk) begin
    if (step[2]) begin
      temp_a <= mul_product;
    end
    if (step[4]) begin
      temp_c <= mul_product;
    end
    if (step[6]) begin
      temp_d <= mul_product;
      temp_a <= add_sum;
    end
    if (step[8]) begin
      temp_b <= mul_product;
    end
    if (step[10]) begin
      temp_c <= mul_product;
    end
    if (step[12]) begin
      temp_d <= mul_product;
    end
  end

  // result beat, +0 gradients for a flagged sample
  logic [2:0]  flags;
  logic [15:0] tag;
  logic [3:0]  index;
  logic        last;
  logic        flagged;

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      flags <= head.flags;
      tag <= head.tag;
      index <= head.index;
      last <= head.last;
    end
  end

  assign flagged = flags[0] || flags[1];

  // the gradients stand in temp_c, temp_d and the adder output at the last step
  always_comb begin
    res_valid = done;
    res_data = {9'd0, flags, index, tag, flagged ? 96'd0 : {temp_d, temp_c, add_sum}};
    res_last = last;
  end

  property side_before_dots;
    @(posedge clk) disable iff (rst !== 1'b0) dot_valid[0] |-> count != '0 && !running;
  endproperty
  assert property (side_before_dots);

  property dots_together;
    @(posedge clk) disable iff (rst !== 1'b0) dot_valid == 4'd0 || dot_valid == 4'hf;
  endproperty
  assert property (dots_together);

  property side_room;
    @(posedge clk) disable iff (rst !== 1'b0) side_valid |-> count < (POINTER+1)'(SIDE_DEPTH) || pop;
  endproperty
  assert property (side_room);

endmodule
