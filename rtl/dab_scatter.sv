module dab_scatter #(
  parameter int CHANNELS_PER_CYCLE = 2
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             start,
  input  logic                             start_enable,
  input  logic [4:0]                       start_pixel,
  input  logic [31:0]                      start_coef,
  input  logic [16*CHANNELS_PER_CYCLE-1:0] channels,
  input  logic                             drain_valid,
  input  logic [7:0]                       drain_addr,
  input  logic                             clear_valid,
  input  logic [7:0]                       clear_addr,
  output logic                             grad_chip_enable,
  output logic                             grad_write_enable,
  output logic [7:0]                       grad_addr,
  output logic [127:0]                     grad_write_data,
  input  logic [127:0]                     grad_read_data,
  output logic                             drain_data_valid,
  output logic [127:0]                     drain_data,
  output logic                             busy
);

  localparam int CPC = CHANNELS_PER_CYCLE;
  localparam int SLOT = 32 / CPC;
  localparam int SHIFT = CPC == 2 ? 1 : 2;
  localparam int READ_DELAY = CPC == 2 ? 2 : 4;

  // start delay line
  logic [READ_DELAY:1] start_line;
  logic [READ_DELAY:1] enable_line;
  logic [4:0]          pixel_line [1:READ_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      start_line <= '0;
    end else begin
      start_line <= {start_line[READ_DELAY-1:1], start};
    end
  end

  always_ff @(posedge clk) begin
    enable_line <= {enable_line[READ_DELAY-1:1], start_enable};
    pixel_line[1] <= start_pixel;
    for (int i = 2; i <= READ_DELAY; i++) begin
      pixel_line[i] <= pixel_line[i-1];
    end
  end

  // coefficient times output gradient, one cycle after the channels arrive
  logic [31:0] coef;
  logic [31:0] products [CPC];

  always_ff @(posedge clk) begin
    if (start) begin
      coef <= start_coef;
    end
  end

  for (genvar k = 0; k < CPC; k++) begin : g_multiply
    dab_fp_mul #(
      .A_MANT(23),
      .B_MANT(7)
    ) multiply (
      .clk(clk),
      .a(coef),
      .b({channels[16*k +: 16], 16'd0}),
      .product(products[k])
    );
  end

  // read sequence, word w at READ_DELAY + w * WORD_CYCLES
  logic       read_active;
  logic       read_enable;
  logic [4:0] read_pixel;
  logic [4:0] read_count;
  logic       read;
  logic [7:0] read_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_count <= 5'd0;
    end else if (start_line[READ_DELAY]) begin
      read_active <= 1'b1;
      read_count <= 5'd1;
    end else if (read_active) begin
      read_active <= read_count != 5'(SLOT - 1);
      read_count <= read_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_line[READ_DELAY]) begin
      read_enable <= enable_line[READ_DELAY];
      read_pixel <= pixel_line[READ_DELAY];
    end
  end

  always_comb begin
    if (start_line[READ_DELAY]) begin
      read = enable_line[READ_DELAY];
      read_addr = {pixel_line[READ_DELAY], 3'd0};
    end else begin
      read = read_active && read_enable && read_count[SHIFT-1:0] == '0;
      read_addr = {read_pixel, 3'(read_count >> SHIFT)};
    end
  end

  // read, add in two channel pairs, write five cycles after the read
  logic         drain_line;
  logic [7:0]   drain_addr_line;
  logic [5:1]   read_line;
  logic [7:0]   addr_line [1:5];
  logic [127:0] read_word;
  logic [31:0]  sum_low;
  logic [31:0]  sum_high;
  logic [31:0]  hold_low;
  logic [31:0]  hold_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_line <= 5'd0;
    end else begin
      read_line <= {read_line[4:1], read};
    end
  end

  always_ff @(posedge clk) begin
    addr_line[1] <= read_addr;
    for (int i = 2; i <= 5; i++) begin
      addr_line[i] <= addr_line[i-1];
    end
    if (read_line[1] || drain_line) begin
      read_word <= grad_read_data;
    end
    if (read_line[4]) begin
      hold_low <= sum_low;
      hold_high <= sum_high;
    end
  end

  // The adders order their operands a cycle ahead, as they arrive: words 0
  // and 1 of the read at read_line[1], words 2 and 3 at read_line[2].
  logic        pair_load;
  logic [31:0] pair_low;
  logic [31:0] pair_high;
  logic [31:0] old_low;
  logic [31:0] old_high;

  if (CPC == 2) begin : g_pair
    always_comb begin
      pair_low = products[0];
      pair_high = products[1];
    end
  end else begin : g_pair
    logic [31:0] delayed [1:2];

    always_ff @(posedge clk) begin
      delayed[1] <= products[0];
      delayed[2] <= delayed[1];
    end

    always_comb begin
      pair_low = read_line[1] ? delayed[2] : delayed[1];
      pair_high = read_line[1] ? delayed[1] : products[0];
    end
  end

  always_comb begin
    pair_load = read_line[1] || read_line[2];
    old_low = read_line[1] ? grad_read_data[31:0] : read_word[95:64];
    old_high = read_line[1] ? grad_read_data[63:32] : read_word[127:96];
  end

  dab_fp_add #(
    .EARLY(1'b1)
  ) add_low (
    .clk(clk),
    .load(pair_load),
    .a(old_low),
    .b(pair_low),
    .sum(sum_low),
    .next_sum()
  );

  dab_fp_add #(
    .EARLY(1'b1)
  ) add_high (
    .clk(clk),
    .load(pair_load),
    .a(old_high),
    .b(pair_high),
    .sum(sum_high),
    .next_sum()
  );

  // drain read with its clear one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_line <= 1'b0;
      drain_data_valid <= 1'b0;
    end else begin
      drain_line <= drain_valid;
      drain_data_valid <= drain_line;
    end
  end

  // the read register serves both, because drains and samples never overlap
  always_ff @(posedge clk) begin
    drain_addr_line <= drain_addr;
  end

  assign drain_data = read_word;

  // macro port
  logic write;

  always_comb begin
    write = read_line[5];
    grad_chip_enable = read || write || drain_valid || drain_line || clear_valid;
    grad_write_enable = write || drain_line || clear_valid;
    if (write) begin
      grad_addr = addr_line[5];
    end else if (drain_line) begin
      grad_addr = drain_addr_line;
    end else if (clear_valid) begin
      grad_addr = clear_addr;
    end else if (drain_valid) begin
      grad_addr = drain_addr;
    end else begin
      grad_addr = read_addr;
    end
    grad_write_data = {sum_high, sum_low, hold_high, hold_low} & {128{write}};
  end

  assign busy = start_line != '0 || read_active || read_line != 5'd0 || drain_line || drain_data_valid;

  // checks
  property no_read_of_pending_write;
    @(posedge clk) disable iff (rst !== 1'b0)
      !(read && ((read_line[1] && addr_line[1] == read_addr) ||
                 (read_line[2] && addr_line[2] == read_addr) ||
                 (read_line[3] && addr_line[3] == read_addr) ||
                 (read_line[4] && addr_line[4] == read_addr) ||
                 (read_line[5] && addr_line[5] == read_addr)));
  endproperty
  assert property (no_read_of_pending_write);

  property one_request_per_cycle;
    @(posedge clk) disable iff (rst !== 1'b0) $onehot0({read, write, drain_valid, drain_line, clear_valid});
  endproperty
  assert property (one_request_per_cycle);

endmodule
