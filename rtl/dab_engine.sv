module dab_engine #(
  parameter int CHANNELS_PER_CYCLE = 1,
  parameter int LANE_STAGES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         n_qry_valid,
  output logic         n_qry_ready,
  input  logic [127:0] n_qry_data,
  input  logic         n_qry_last,

  output logic         n_sgr_valid,
  input  logic         n_sgr_ready,
  output logic [127:0] n_sgr_data,
  output logic         n_sgr_last,

  input  logic         s_val_valid,
  output logic         s_val_ready,
  input  logic [127:0] s_val_data,
  input  logic         s_val_last,

  output logic         s_drn_valid,
  input  logic         s_drn_ready,
  output logic [127:0] s_drn_data,
  output logic         s_drn_last,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int BCAST_WIDTH = 16 * CHANNELS_PER_CYCLE;
  localparam int LANE_IN_VALID = 6;
  localparam int LANE_IN_DATA = 1 + 1 + 5 + 32 + BCAST_WIDTH + 1 + 1 + 8 + 64 + 8 + 8;
  localparam int LANE_OUT_VALID = 3;
  localparam int LANE_OUT_DATA = 128 + 32;

  // A drain read holds its buffer entry through both lane pipes, the lane's
  // two-cycle read and two more cycles into and out of the buffer. The drain
  // buffer is sized to that round trip, so that it sends one word a cycle.
  localparam int LANE_DRAIN_LATENCY = 2;
  localparam int DRAIN_DEPTH = 2 * LANE_STAGES + LANE_DRAIN_LATENCY + 2;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  logic core_rst;
  logic apb_rst;

  dab_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_pin(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  dab_reset_sync u_apb_reset (
    .clk(apb_clk),
    .rst_n_pin(apb_rst_n),
    .test_mode(test_mode),
    .rst(apb_rst)
  );

  // window control
  logic        core_busy;
  logic        gate_force;
  logic        lane_active;
  logic        clear_valid;
  logic [7:0]  clear_addr;
  logic        loaded;
  logic        load_busy;
  logic        slot_full;
  logic [3:0]  lane_retired;
  logic        drain_read_done;
  logic        drain_busy;
  logic        window_swap;
  logic        window_active;
  logic        active_buffer;
  logic        drain_start;

  logic [55:0] next_width;
  logic [55:0] next_height;
  logic [55:0] next_origin_x;
  logic [55:0] next_origin_y;
  logic [31:0] next_window_w;
  logic [31:0] next_window_h;
  logic [27:0] next_base;
  logic [55:0] slot_width;
  logic [55:0] slot_height;
  logic [55:0] slot_origin_x;
  logic [55:0] slot_origin_y;
  logic [31:0] slot_window_w;
  logic [31:0] slot_window_h;
  logic [27:0] slot_base;
  logic [55:0] level_width;
  logic [55:0] level_height;
  logic [55:0] level_origin_x;
  logic [55:0] level_origin_y;
  logic [31:0] level_window_w;
  logic [31:0] level_window_h;
  logic [27:0] level_base;

  logic [31:0] count_samples;
  logic [31:0] count_queries;
  logic [31:0] count_windows;
  logic [31:0] count_out_of_window;
  logic [31:0] count_invalid;
  logic [31:0] load_errors;
  logic [31:0] query_errors;
  logic [31:0] count_drains;

  dab_window_ctl u_window_ctl (
    .clk(core_clk),
    .rst(core_rst),
    .core_busy(core_busy),
    .gate_force(gate_force),
    .lane_active(lane_active),
    .clear_valid(clear_valid),
    .clear_addr(clear_addr),
    .loaded(loaded),
    .load_busy(load_busy),
    .slot_full(slot_full),
    .lane_retired(lane_retired),
    .drain_read_done(drain_read_done),
    .drain_busy(drain_busy),
    .window_swap(window_swap),
    .window_active(window_active),
    .active_buffer(active_buffer),
    .drain_start(drain_start),
    .slot_width(slot_width),
    .slot_height(slot_height),
    .slot_origin_x(slot_origin_x),
    .slot_origin_y(slot_origin_y),
    .slot_window_w(slot_window_w),
    .slot_window_h(slot_window_h),
    .slot_base(slot_base),
    .level_width(level_width),
    .level_height(level_height),
    .level_origin_x(level_origin_x),
    .level_origin_y(level_origin_y),
    .level_window_w(level_window_w),
    .level_window_h(level_window_h),
    .level_base(level_base),
    .count_windows(count_windows)
  );

  // query intake
  logic                   query_ready;
  logic                   smp_valid;
  logic                   smp_ready;
  logic                   smp_window_end;
  logic [31:0]            smp_loc_x;
  logic [31:0]            smp_loc_y;
  logic [15:0]            smp_weight;
  logic [1:0]             smp_level;
  logic [1:0]             smp_buffer;
  logic [15:0]            smp_tag;
  logic [3:0]             smp_index;
  logic                   smp_last;
  logic                   issue_valid;
  logic [1:0]             issue_buffer;
  logic                   issue_release;
  logic                   issue_allow;
  logic                   bcast_valid;
  logic [BCAST_WIDTH-1:0] bcast_data;

  assign n_qry_ready = query_ready & ~core_rst;

  dab_query_in #(
    .CHANNELS_PER_CYCLE(CHANNELS_PER_CYCLE)
  ) u_query_in (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .gate_force(gate_force),
    .n_qry_valid(n_qry_valid),
    .n_qry_data(n_qry_data),
    .n_qry_last(n_qry_last),
    .query_ready(query_ready),
    .window_active(window_active),
    .window_swap(window_swap),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_window_end(smp_window_end),
    .smp_loc_x(smp_loc_x),
    .smp_loc_y(smp_loc_y),
    .smp_weight(smp_weight),
    .smp_level(smp_level),
    .smp_buffer(smp_buffer),
    .smp_tag(smp_tag),
    .smp_index(smp_index),
    .smp_last(smp_last),
    .issue_valid(issue_valid),
    .issue_buffer(issue_buffer),
    .issue_release(issue_release),
    .bcast_valid(bcast_valid),
    .bcast_data(bcast_data),
    .query_errors(query_errors)
  );

  // front end
  logic         cmd_valid;
  logic         cmd_window_end;
  logic [3:0]   cmd_enable;
  logic [19:0]  cmd_pixel;
  logic [127:0] cmd_coef;
  logic         side_valid;
  logic [127:0] side_weights;
  logic [127:0] side_fractions;
  logic [63:0]  side_scales;
  logic [1:0]   side_parity;
  logic [2:0]   side_flags;
  logic [15:0]  side_tag;
  logic [3:0]   side_index;
  logic         side_last;

  dab_front_end #(
    .CHANNELS_PER_CYCLE(CHANNELS_PER_CYCLE)
  ) u_front_end (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .gate_force(gate_force),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_window_end(smp_window_end),
    .smp_loc_x(smp_loc_x),
    .smp_loc_y(smp_loc_y),
    .smp_weight(smp_weight),
    .smp_level(smp_level),
    .smp_buffer(smp_buffer),
    .smp_tag(smp_tag),
    .smp_index(smp_index),
    .smp_last(smp_last),
    .issue_allow(issue_allow),
    .level_width(level_width),
    .level_height(level_height),
    .level_origin_x(level_origin_x),
    .level_origin_y(level_origin_y),
    .level_window_w(level_window_w),
    .level_window_h(level_window_h),
    .level_base(level_base),
    .issue_valid(issue_valid),
    .issue_buffer(issue_buffer),
    .issue_release(issue_release),
    .cmd_valid(cmd_valid),
    .cmd_window_end(cmd_window_end),
    .cmd_enable(cmd_enable),
    .cmd_pixel(cmd_pixel),
    .cmd_coef(cmd_coef),
    .side_valid(side_valid),
    .side_weights(side_weights),
    .side_fractions(side_fractions),
    .side_scales(side_scales),
    .side_parity(side_parity),
    .side_flags(side_flags),
    .side_tag(side_tag),
    .side_index(side_index),
    .side_last(side_last)
  );

  // value load
  logic         load_ready;
  logic [3:0]   load_valid;
  logic         load_buffer;
  logic [7:0]   load_addr;
  logic [127:0] load_data;

  assign s_val_ready = load_ready & ~core_rst;

  dab_value_load u_value_load (
    .clk(core_clk),
    .rst(core_rst),
    .core_busy(core_busy),
    .active_buffer(active_buffer),
    .window_swap(window_swap),
    .s_val_valid(s_val_valid),
    .s_val_data(s_val_data),
    .s_val_last(s_val_last),
    .load_ready(load_ready),
    .load_valid(load_valid),
    .load_buffer(load_buffer),
    .load_addr(load_addr),
    .load_data(load_data),
    .loaded(loaded),
    .load_busy(load_busy),
    .load_errors(load_errors)
  );

  // drain
  logic [3:0]   drain_valid;
  logic [7:0]   drain_addr;
  logic [3:0]   drain_data_valid;
  logic [511:0] drain_data;

  dab_drain #(
    .DEPTH(DRAIN_DEPTH)
  ) u_drain (
    .clk(core_clk),
    .rst(core_rst),
    .start(drain_start),
    .drain_valid(drain_valid),
    .drain_addr(drain_addr),
    .drain_data_valid(drain_data_valid),
    .drain_data(drain_data),
    .read_done(drain_read_done),
    .busy(drain_busy),
    .s_drn_valid(s_drn_valid),
    .s_drn_data(s_drn_data),
    .s_drn_last(s_drn_last),
    .s_drn_ready(s_drn_ready),
    .count_drains(count_drains)
  );

  // lanes, each behind its own input and output pipes
  logic [3:0]             lane_cmd_valid;
  logic [3:0]             lane_cmd_window_end;
  logic [3:0]             lane_cmd_enable;
  logic [4:0]             lane_cmd_pixel [4];
  logic [31:0]            lane_cmd_coef [4];
  logic [3:0]             lane_bcast_valid;
  logic [BCAST_WIDTH-1:0] lane_bcast_data [4];
  logic [3:0]             lane_active_buffer;
  logic [3:0]             lane_load_valid;
  logic [3:0]             lane_load_buffer;
  logic [7:0]             lane_load_addr [4];
  logic [63:0]            lane_load_data [4];
  logic [3:0]             lane_drain_valid;
  logic [7:0]             lane_drain_addr [4];
  logic [3:0]             lane_clear_valid;
  logic [7:0]             lane_clear_addr [4];
  logic [3:0]             lane_gate_request;

  logic [3:0]             lane_drain_data_valid;
  logic [127:0]           lane_drain_data [4];
  logic [3:0]             lane_dot_valid;
  logic [31:0]            lane_dot_sum [4];
  logic [3:0]             lane_retire;

  logic [3:0]             dot_valid;
  logic [127:0]           dot_sum;

  for (genvar b = 0; b < 4; b++) begin : g_lane_pipe
    logic [LANE_IN_VALID-1:0]  in_valid;
    logic [LANE_IN_DATA-1:0]   in_data;
    logic [LANE_OUT_VALID-1:0] out_valid;
    logic [LANE_OUT_DATA-1:0]  out_data;

    dab_pipe #(
      .STAGES(LANE_STAGES),
      .VALID_WIDTH(LANE_IN_VALID),
      .DATA_WIDTH(LANE_IN_DATA)
    ) u_in_pipe (
      .clk(core_clk),
      .rst(core_rst),
      .valid_in({lane_active, clear_valid, drain_valid[b], load_valid[b], bcast_valid, cmd_valid}),
      .data_in({cmd_window_end, cmd_enable[b], cmd_pixel[5*b +: 5], cmd_coef[32*b +: 32], bcast_data, active_buffer, load_buffer, load_addr, load_data[64*(b%2) +: 64], drain_addr, clear_addr}),
      .valid_out(in_valid),
      .data_out(in_data)
    );

    assign {lane_gate_request[b], lane_clear_valid[b], lane_drain_valid[b], lane_load_valid[b], lane_bcast_valid[b], lane_cmd_valid[b]} = in_valid;
    assign {lane_cmd_window_end[b], lane_cmd_enable[b], lane_cmd_pixel[b], lane_cmd_coef[b], lane_bcast_data[b], lane_active_buffer[b], lane_load_buffer[b], lane_load_addr[b], lane_load_data[b], lane_drain_addr[b], lane_clear_addr[b]} = in_data;

    dab_pipe #(
      .STAGES(LANE_STAGES),
      .VALID_WIDTH(LANE_OUT_VALID),
      .DATA_WIDTH(LANE_OUT_DATA)
    ) u_out_pipe (
      .clk(core_clk),
      .rst(core_rst),
      .valid_in({lane_retire[b], lane_dot_valid[b], lane_drain_data_valid[b]}),
      .data_in({lane_drain_data[b], lane_dot_sum[b]}),
      .valid_out(out_valid),
      .data_out(out_data)
    );

    assign {lane_retired[b], dot_valid[b], drain_data_valid[b]} = out_valid;
    assign {drain_data[128*b +: 128], dot_sum[32*b +: 32]} = out_data;
  end

  dab_lane #(
    .CHANNELS_PER_CYCLE(CHANNELS_PER_CYCLE)
  ) u_lane_0 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .gate_force(gate_force),
    .lane_active(lane_gate_request[0]),
    .cmd_valid(lane_cmd_valid[0]),
    .cmd_window_end(lane_cmd_window_end[0]),
    .cmd_enable(lane_cmd_enable[0]),
    .cmd_pixel(lane_cmd_pixel[0]),
    .cmd_coef(lane_cmd_coef[0]),
    .bcast_valid(lane_bcast_valid[0]),
    .bcast_data(lane_bcast_data[0]),
    .active_buffer(lane_active_buffer[0]),
    .load_valid(lane_load_valid[0]),
    .load_buffer(lane_load_buffer[0]),
    .load_addr(lane_load_addr[0]),
    .load_data(lane_load_data[0]),
    .drain_valid(lane_drain_valid[0]),
    .drain_addr(lane_drain_addr[0]),
    .clear_valid(lane_clear_valid[0]),
    .clear_addr(lane_clear_addr[0]),
    .drain_data_valid(lane_drain_data_valid[0]),
    .drain_data(lane_drain_data[0]),
    .dot_valid(lane_dot_valid[0]),
    .dot_sum(lane_dot_sum[0]),
    .lane_retired(lane_retire[0])
  );

  dab_lane #(
    .CHANNELS_PER_CYCLE(CHANNELS_PER_CYCLE)
  ) u_lane_1 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .gate_force(gate_force),
    .lane_active(lane_gate_request[1]),
    .cmd_valid(lane_cmd_valid[1]),
    .cmd_window_end(lane_cmd_window_end[1]),
    .cmd_enable(lane_cmd_enable[1]),
    .cmd_pixel(lane_cmd_pixel[1]),
    .cmd_coef(lane_cmd_coef[1]),
    .bcast_valid(lane_bcast_valid[1]),
    .bcast_data(lane_bcast_data[1]),
    .active_buffer(lane_active_buffer[1]),
    .load_valid(lane_load_valid[1]),
    .load_buffer(lane_load_buffer[1]),
    .load_addr(lane_load_addr[1]),
    .load_data(lane_load_data[1]),
    .drain_valid(lane_drain_valid[1]),
    .drain_addr(lane_drain_addr[1]),
    .clear_valid(lane_clear_valid[1]),
    .clear_addr(lane_clear_addr[1]),
    .drain_data_valid(lane_drain_data_valid[1]),
    .drain_data(lane_drain_data[1]),
    .dot_valid(lane_dot_valid[1]),
    .dot_sum(lane_dot_sum[1]),
    .lane_retired(lane_retire[1])
  );

  dab_lane #(
    .CHANNELS_PER_CYCLE(CHANNELS_PER_CYCLE)
  ) u_lane_2 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .gate_force(gate_force),
    .lane_active(lane_gate_request[2]),
    .cmd_valid(lane_cmd_valid[2]),
    .cmd_window_end(lane_cmd_window_end[2]),
    .cmd_enable(lane_cmd_enable[2]),
    .cmd_pixel(lane_cmd_pixel[2]),
    .cmd_coef(lane_cmd_coef[2]),
    .bcast_valid(lane_bcast_valid[2]),
    .bcast_data(lane_bcast_data[2]),
    .active_buffer(lane_active_buffer[2]),
    .load_valid(lane_load_valid[2]),
    .load_buffer(lane_load_buffer[2]),
    .load_addr(lane_load_addr[2]),
    .load_data(lane_load_data[2]),
    .drain_valid(lane_drain_valid[2]),
    .drain_addr(lane_drain_addr[2]),
    .clear_valid(lane_clear_valid[2]),
    .clear_addr(lane_clear_addr[2]),
    .drain_data_valid(lane_drain_data_valid[2]),
    .drain_data(lane_drain_data[2]),
    .dot_valid(lane_dot_valid[2]),
    .dot_sum(lane_dot_sum[2]),
    .lane_retired(lane_retire[2])
  );

  dab_lane #(
    .CHANNELS_PER_CYCLE(CHANNELS_PER_CYCLE)
  ) u_lane_3 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .gate_force(gate_force),
    .lane_active(lane_gate_request[3]),
    .cmd_valid(lane_cmd_valid[3]),
    .cmd_window_end(lane_cmd_window_end[3]),
    .cmd_enable(lane_cmd_enable[3]),
    .cmd_pixel(lane_cmd_pixel[3]),
    .cmd_coef(lane_cmd_coef[3]),
    .bcast_valid(lane_bcast_valid[3]),
    .bcast_data(lane_bcast_data[3]),
    .active_buffer(lane_active_buffer[3]),
    .load_valid(lane_load_valid[3]),
    .load_buffer(lane_load_buffer[3]),
    .load_addr(lane_load_addr[3]),
    .load_data(lane_load_data[3]),
    .drain_valid(lane_drain_valid[3]),
    .drain_addr(lane_drain_addr[3]),
    .clear_valid(lane_clear_valid[3]),
    .clear_addr(lane_clear_addr[3]),
    .drain_data_valid(lane_drain_data_valid[3]),
    .drain_data(lane_drain_data[3]),
    .dot_valid(lane_dot_valid[3]),
    .dot_sum(lane_dot_sum[3]),
    .lane_retired(lane_retire[3])
  );

  // scalar unit and sample output
  logic         res_valid;
  logic [127:0] res_data;
  logic         res_last;

  dab_scalar u_scalar (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .gate_force(gate_force),
    .side_valid(side_valid),
    .side_weights(side_weights),
    .side_fractions(side_fractions),
    .side_scales(side_scales),
    .side_parity(side_parity),
    .side_flags(side_flags),
    .side_tag(side_tag),
    .side_index(side_index),
    .side_last(side_last),
    .dot_valid(dot_valid),
    .dot_sum(dot_sum),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last)
  );

  dab_sample_out u_sample_out (
    .clk(core_clk),
    .rst(core_rst),
    .window_active(window_active),
    .issue_valid(issue_valid),
    .issue_allow(issue_allow),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last),
    .n_sgr_valid(n_sgr_valid),
    .n_sgr_data(n_sgr_data),
    .n_sgr_last(n_sgr_last),
    .n_sgr_ready(n_sgr_ready),
    .count_samples(count_samples),
    .count_queries(count_queries),
    .count_out_of_window(count_out_of_window),
    .count_invalid(count_invalid)
  );

  // register file and crossings
  logic        pready_reg;
  logic        commit_req;
  logic        commit_ack;
  logic        count_req;
  logic        count_ack;
  logic [2:0]  count_index;
  logic [31:0] count_snapshot;

  assign apb_pready = pready_reg & ~apb_rst;

  dab_regs u_regs (
    .clk(apb_clk),
    .rst(apb_rst),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr[11:2]),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .pready_reg(pready_reg),
    .prdata(apb_prdata),
    .pslverr(apb_pslverr),
    .core_busy(core_busy),
    .commit_ack(commit_ack),
    .count_ack(count_ack),
    .count_snapshot(count_snapshot),
    .commit_req(commit_req),
    .count_req(count_req),
    .count_index(count_index),
    .next_width(next_width),
    .next_height(next_height),
    .next_origin_x(next_origin_x),
    .next_origin_y(next_origin_y),
    .next_window_w(next_window_w),
    .next_window_h(next_window_h),
    .next_base(next_base)
  );

  dab_cfg_sync u_cfg_sync (
    .clk(core_clk),
    .rst(core_rst),
    .core_busy(core_busy),
    .commit_req(commit_req),
    .take(window_swap),
    .slot_full(slot_full),
    .commit_ack(commit_ack),
    .next_width(next_width),
    .next_height(next_height),
    .next_origin_x(next_origin_x),
    .next_origin_y(next_origin_y),
    .next_window_w(next_window_w),
    .next_window_h(next_window_h),
    .next_base(next_base),
    .slot_width(slot_width),
    .slot_height(slot_height),
    .slot_origin_x(slot_origin_x),
    .slot_origin_y(slot_origin_y),
    .slot_window_w(slot_window_w),
    .slot_window_h(slot_window_h),
    .slot_base(slot_base)
  );

  dab_cnt_sync u_cnt_sync (
    .clk(core_clk),
    .rst(core_rst),
    .count_req(count_req),
    .count_index(count_index),
    .counters({count_drains, query_errors, load_errors, count_invalid, count_out_of_window, count_windows, count_queries, count_samples}),
    .count_ack(count_ack),
    .snapshot(count_snapshot)
  );

endmodule
