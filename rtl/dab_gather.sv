module dab_gather #(
  parameter int CHANNELS_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        start_enable,
  input  logic [4:0]  start_pixel,
  input  logic        active_buffer,
  input  logic        load_valid,
  input  logic        load_buffer,
  input  logic [7:0]  load_addr,
  input  logic [63:0] load_data,
  output logic [1:0]  value_chip_enable,
  output logic [1:0]  value_write_enable,
  output logic [15:0] value_addr,
  output logic [63:0] value_write_data,
  input  logic [63:0] value_read_data0,
  input  logic [63:0] value_read_data1,
  output logic [63:0] value_word,
  output logic        busy
);

  localparam int SLOT = 32 / CHANNELS_PER_CYCLE;
  localparam int WORD_CYCLES = 4 / CHANNELS_PER_CYCLE;
  localparam int SHIFT = WORD_CYCLES == 2 ? 1 : 2;

  // slot sequence
  logic       active;
  logic       enable;
  logic [4:0] pixel;
  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      count <= 5'd0;
    end else if (start) begin
      active <= 1'b1;
      count <= 5'd1;
    end else if (active) begin
      active <= count != 5'(SLOT - 1);
      count <= count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      enable <= start_enable;
      pixel <= start_pixel;
    end
  end

  // word w is read at slot cycle w * WORD_CYCLES
  logic       read;
  logic [7:0] read_addr;

  always_comb begin
    if (start) begin
      read = start_enable;
      read_addr = {start_pixel, 3'd0};
    end else begin
      read = active && enable && count[SHIFT-1:0] == '0;
      read_addr = {pixel, 3'(count >> SHIFT)};
    end
  end

  // macro ports
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      value_write_enable[b] = load_valid && load_buffer == 1'(b);
      value_chip_enable[b] = value_write_enable[b] || (read && active_buffer == 1'(b));
      value_addr[8*b +: 8] = value_write_enable[b] ? load_addr : read_addr;
    end
    value_write_data = load_data;
  end

  // read data register
  logic read_pending;
  logic read_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= active_buffer;
    if (read_pending) begin
      value_word <= read_buffer ? value_read_data1 : value_read_data0;
    end
  end

  assign busy = active || read_pending;

  // a load into the buffer being gathered would collide on its port
  property no_port_collision;
    @(posedge clk) disable iff (rst !== 1'b0) !(read && load_valid && load_buffer == active_buffer);
  endproperty
  assert property (no_port_collision);

  property no_start_in_slot;
    @(posedge clk) disable iff (rst !== 1'b0) !(start && active);
  endproperty
  assert property (no_start_in_slot);

endmodule
