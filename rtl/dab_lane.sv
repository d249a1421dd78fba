module dab_lane #(
  parameter int CHANNELS_PER_CYCLE = 2
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             gate_force,
  input  logic                             lane_active,
  input  logic                             cmd_valid,
  input  logic                             cmd_window_end,
  input  logic                             cmd_enable,
  input  logic [4:0]                       cmd_pixel,
  input  logic [31:0]                      cmd_coef,
  input  logic                             bcast_valid,
  input  logic [16*CHANNELS_PER_CYCLE-1:0] bcast_data,
  input  logic                             active_buffer,
  input  logic                             load_valid,
  input  logic                             load_buffer,
  input  logic [7:0]                       load_addr,
  input  logic [63:0]                      load_data,
  input  logic                             drain_valid,
  input  logic [7:0]                       drain_addr,
  input  logic                             clear_valid,
  input  logic [7:0]                       clear_addr,
  output logic                             drain_data_valid,
  output logic [127:0]                     drain_data,
  output logic                             dot_valid,
  output logic [31:0]                      dot_sum,
  output logic                             lane_retired
);

  localparam int CW = 16 * CHANNELS_PER_CYCLE;

  logic lane_clk;
  logic gather_busy;
  logic dot_busy;
  logic scatter_busy;
  logic busy;
  logic retire_pending;
  logic start;

  assign start = cmd_valid && !cmd_window_end;
  assign busy = gather_busy || dot_busy || scatter_busy;

  // lane clock gate
  logic gate_enable;

  assign gate_enable = cmd_valid || busy || retire_pending || lane_retired || load_valid || drain_valid || clear_valid || lane_active || gate_force;

  dab_clock_gate clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // output gradient channels, one cycle late for the scatter and two for the dot
  logic [CW-1:0] channels_late [1:2];

  always_ff @(posedge lane_clk) begin
    channels_late[1] <= bcast_data;
    channels_late[2] <= channels_late[1];
  end

  // value buffers
  logic [1:0]  value_chip_enable;
  logic [1:0]  value_write_enable;
  logic [15:0] value_addr;
  logic [63:0] value_write_data;
  logic [63:0] value_read_data [2];
  logic [63:0] value_word;

  dab_gather #(
    .CHANNELS_PER_CYCLE(CHANNELS_PER_CYCLE)
  ) gather (
    .clk(lane_clk),
    .rst(rst),
    .start(start),
    .start_enable(cmd_enable),
    .start_pixel(cmd_pixel),
    .active_buffer(active_buffer),
    .load_valid(load_valid),
    .load_buffer(load_buffer),
    .load_addr(load_addr),
    .load_data(load_data),
    .value_chip_enable(value_chip_enable),
    .value_write_enable(value_write_enable),
    .value_addr(value_addr),
    .value_write_data(value_write_data),
    .value_read_data0(value_read_data[0]),
    .value_read_data1(value_read_data[1]),
    .value_word(value_word),
    .busy(gather_busy)
  );

  for (genvar b = 0; b < 2; b++) begin : g_value
    dab_sram_value sram (
      .clk(lane_clk),
      .chip_enable(value_chip_enable[b]),
      .write_enable(value_write_enable[b]),
      .addr(value_addr[8*b +: 8]),
      .write_data(value_write_data),
      .read_data(value_read_data[b])
    );
  end

  // dot sum
  dab_dot #(
    .CHANNELS_PER_CYCLE(CHANNELS_PER_CYCLE)
  ) dot (
    .clk(lane_clk),
    .rst(rst),
    .start(start),
    .start_enable(cmd_enable),
    .channels(channels_late[2]),
    .value_word(value_word),
    .dot_valid(dot_valid),
    .dot_sum(dot_sum),
    .busy(dot_busy)
  );

  // gradient bank
  logic         grad_chip_enable;
  logic         grad_write_enable;
  logic [7:0]   grad_addr;
  logic [127:0] grad_write_data;
  logic [127:0] grad_read_data;

  dab_scatter #(
    .CHANNELS_PER_CYCLE(CHANNELS_PER_CYCLE)
  ) scatter (
    .clk(lane_clk),
    .rst(rst),
    .start(start),
    .start_enable(cmd_enable),
    .start_pixel(cmd_pixel),
    .start_coef(cmd_coef),
    .channels(channels_late[1]),
    .drain_valid(drain_valid),
    .drain_addr(drain_addr),
    .clear_valid(clear_valid),
    .clear_addr(clear_addr),
    .grad_chip_enable(grad_chip_enable),
    .grad_write_enable(grad_write_enable),
    .grad_addr(grad_addr),
    .grad_write_data(grad_write_data),
    .grad_read_data(grad_read_data),
    .drain_data_valid(drain_data_valid),
    .drain_data(drain_data),
    .busy(scatter_busy)
  );

  dab_sram_grad grad_sram (
    .clk(lane_clk),
    .chip_enable(grad_chip_enable),
    .write_enable(grad_write_enable),
    .addr(grad_addr),
    .write_data(grad_write_data),
    .read_data(grad_read_data)
  );

  // window end, answered once every earlier write and dot sum has left
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      retire_pending <= 1'b0;
      lane_retired <= 1'b0;
    end else begin
      lane_retired <= retire_pending && !busy;
      if (cmd_valid && cmd_window_end) begin
        retire_pending <= 1'b1;
      end else if (!busy) begin
        retire_pending <= 1'b0;
      end
    end
  end

  property channels_with_sample;
    @(posedge clk) disable iff (rst !== 1'b0) start |-> bcast_valid;
  endproperty
  assert property (channels_with_sample);

endmodule
