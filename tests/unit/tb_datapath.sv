module tb_datapath;

  parameter int CHANNELS_PER_CYCLE = 2;
  parameter int COUNT = 200;
  parameter int STAGES = 2;
  parameter int STALLS = 1;

  localparam int CPC = CHANNELS_PER_CYCLE;
  localparam int CW = 16 * CPC;
  localparam int SLOT = 32 / CPC;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // case files
  logic [79:0]  geometry [4];
  logic [63:0]  values [1024];
  logic [111:0] samples [COUNT + 1];
  logic [511:0] gradients [COUNT + 1];
  logic [128:0] results [COUNT];
  logic [127:0] banks [1024];

  // front end
  logic         smp_valid;
  logic         smp_ready;
  logic [111:0] smp_word;
  logic [55:0]  level_width;
  logic [55:0]  level_height;
  logic [55:0]  level_origin_x;
  logic [55:0]  level_origin_y;
  logic [31:0]  level_window_w;
  logic [31:0]  level_window_h;
  logic [27:0]  level_base;
  logic         issue_allow;
  logic         issue_valid;
  logic [1:0]   issue_buffer;
  logic         issue_release;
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
  logic         gate_force;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      level_width[14*l +: 14] = geometry[l][78:65];
      level_height[14*l +: 14] = geometry[l][64:51];
      level_origin_x[14*l +: 14] = geometry[l][50:37];
      level_origin_y[14*l +: 14] = geometry[l][36:23];
      level_window_w[8*l +: 8] = geometry[l][22:15];
      level_window_h[8*l +: 8] = geometry[l][14:7];
      level_base[7*l +: 7] = geometry[l][6:0];
    end
  end

  dab_front_end #(
    .CHANNELS_PER_CYCLE(CPC)
  ) front_end (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .gate_force(gate_force),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_window_end(smp_word[108]),
    .smp_loc_x(smp_word[107:76]),
    .smp_loc_y(smp_word[75:44]),
    .smp_weight(smp_word[43:28]),
    .smp_level(smp_word[27:26]),
    .smp_buffer(smp_word[25:24]),
    .smp_tag(smp_word[23:8]),
    .smp_index(smp_word[7:4]),
    .smp_last(smp_word[0]),
    .level_width(level_width),
    .level_height(level_height),
    .level_origin_x(level_origin_x),
    .level_origin_y(level_origin_y),
    .level_window_w(level_window_w),
    .level_window_h(level_window_h),
    .level_base(level_base),
    .issue_allow(issue_allow),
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

  // broadcast as the query intake gives it, from the cycle after issue_valid
  logic          bcast_valid;
  logic [CW-1:0] bcast_data;
  int            issued = 0;
  int            bcast_sample = 0;
  int            bcast_count = 0;

  always @(posedge clk) begin
    if (issue_valid) begin
      if (issue_buffer !== samples[issued][25:24] || issue_release !== samples[issued][0]) begin
        $fatal(1, "issue fields of sample %0d", issued);
      end
      bcast_sample <= issued;
      bcast_count <= SLOT;
      issued <= issued + 1;
    end else if (bcast_count != 0) begin
      bcast_count <= bcast_count - 1;
    end
  end

  always_comb begin
    bcast_valid = bcast_count != 0;
    bcast_data = gradients[bcast_sample][CW * (SLOT - bcast_count) +: CW];
  end

  // lane side pipelines
  localparam int LW = 1 + 1 + 4 + 20 + 128 + 1 + CW;
  logic [LW-1:0] lane_bundle [STAGES + 1];
  logic [LW-1:0] lane_in;
  logic [3:0]    dot_valid_lane;
  logic [127:0]  dot_sum_lane;
  logic [131:0]  dot_bundle [STAGES + 1];
  logic [3:0]    lane_retired;
  logic [3:0]    drain_data_valid;
  logic [127:0]  drain_data [4];
  logic [3:0]    load_valid;
  logic [7:0]    load_addr;
  logic [63:0]   load_data;
  logic          active_buffer;
  logic [3:0]    drain_valid;
  logic [7:0]    drain_addr;
  logic          clear_valid;
  logic [7:0]    clear_addr;

  always_comb begin
    lane_bundle[0] = {cmd_valid, cmd_window_end, cmd_enable, cmd_pixel, cmd_coef, bcast_valid, bcast_data};
    lane_in = lane_bundle[STAGES];
    dot_bundle[0] = {dot_valid_lane, dot_sum_lane};
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      lane_bundle[s] <= lane_bundle[s-1];
      dot_bundle[s] <= dot_bundle[s-1];
      if (rst) begin
        lane_bundle[s][LW-1] <= 1'b0;
        dot_bundle[s][131:128] <= 4'd0;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_lane
    dab_lane #(
      .CHANNELS_PER_CYCLE(CPC)
    ) lane (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .gate_force(gate_force),
      .lane_active(1'b0),
      .cmd_valid(lane_in[LW-1]),
      .cmd_window_end(lane_in[LW-2]),
      .cmd_enable(lane_in[LW-3-3+b]),
      .cmd_pixel(lane_in[CW+1+128+5*b +: 5]),
      .cmd_coef(lane_in[CW+1+32*b +: 32]),
      .bcast_valid(lane_in[CW]),
      .bcast_data(lane_in[CW-1:0]),
      .active_buffer(active_buffer),
      .load_valid(load_valid[b]),
      .load_buffer(1'b0),
      .load_addr(load_addr),
      .load_data(load_data),
      .drain_valid(drain_valid[b]),
      .drain_addr(drain_addr),
      .clear_valid(clear_valid),
      .clear_addr(clear_addr),
      .drain_data_valid(drain_data_valid[b]),
      .drain_data(drain_data[b]),
      .dot_valid(dot_valid_lane[b]),
      .dot_sum(dot_sum_lane[32*b +: 32]),
      .lane_retired(lane_retired[b])
    );
  end

  logic         res_valid;
  logic [127:0] res_data;
  logic         res_last;

  dab_scalar scalar (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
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
    .dot_valid(dot_bundle[STAGES][131:128]),
    .dot_sum(dot_bundle[STAGES][127:0]),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last)
  );

  // results in order
  int received = 0;
  int errors = 0;
  int retired = 0;

  always @(posedge clk) begin
    if (res_valid) begin
      if ({res_last, res_data} !== results[received]) begin
        errors++;
        if (errors < 10) begin
          $display("result %0d: got %h %h want %h", received, res_last, res_data, results[received]);
        end
      end
      received++;
    end
    if (lane_retired != 4'd0) begin
      if (lane_retired != 4'hf) begin
        $fatal(1, "lanes retired apart");
      end
      retired++;
    end
  end

  // drain data in bank order
  int drained [4];
  int drain_errors = 0;
  int pass = 0;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (drain_data_valid[b]) begin
        logic [127:0] want;
        want = pass == 0 ? banks[256 * b + drained[b]] : 128'd0;
        if (drain_data[b] !== want) begin
          drain_errors++;
          if (drain_errors < 10) begin
            $display("drain lane %0d word %0d: got %h want %h", b, drained[b], drain_data[b], want);
          end
        end
        drained[b]++;
      end
    end
  end

  int seed = 1;
  int start_cycle;
  int end_cycle;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > 300 * COUNT + 20000) begin
      $fatal(1, "FAIL watchdog: %0d results, %0d issued, ready %b", received, issued, smp_ready);
    end
  end

  initial begin
    $readmemh("geometry.hex", geometry);
    $readmemh("values.hex", values);
    $readmemh("samples.hex", samples);
    $readmemh("gradients.hex", gradients);
    $readmemh("results.hex", results);
    $readmemh("banks.hex", banks);
    smp_valid = 1'b0;
    smp_word = '0;
    issue_allow = 1'b1;
    load_valid = 4'd0;
    drain_valid = 4'd0;
    clear_valid = 1'b0;
    active_buffer = 1'b1;
    gate_force = 1'b1;
    load_addr = 8'd0;
    load_data = 64'd0;
    drain_addr = 8'd0;
    clear_addr = 8'd0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    // clear sweep and value load into buffer 0
    for (int a = 0; a < 256; a++) begin
      clear_valid = 1'b1;
      clear_addr = 8'(a);
      @(posedge clk);
      #1;
    end
    clear_valid = 1'b0;
    gate_force = 1'b0;
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        load_valid = 4'd1 << b;
        load_addr = 8'(a);
        load_data = values[256 * b + a];
        @(posedge clk);
        #1;
      end
    end
    load_valid = 4'd0;
    active_buffer = 1'b0;
    repeat (3) @(posedge clk);
    #1;

    // samples and the window end
    start_cycle = cycle;
    for (int n = 0; n <= COUNT; n++) begin
      smp_valid = 1'b1;
      smp_word = samples[n];
      @(posedge clk);
      while (!smp_ready) begin
        @(posedge clk);
      end
      #1;
      smp_valid = 1'b0;
      if (STALLS != 0 && $urandom(seed + n) % 4 == 0) begin
        repeat ($urandom(seed + 7 * n) % 20) @(posedge clk);
        #1;
      end
    end
    while (retired == 0 || received < COUNT) begin
      @(posedge clk);
      if (cycle - start_cycle > 200 * COUNT + 1000) begin
        $fatal(1, "FAIL time-out with %0d results of %0d", received, COUNT);
      end
    end
    end_cycle = cycle;
    #1;
    if (received != COUNT) begin
      $fatal(1, "FAIL %0d results of %0d", received, COUNT);
    end

    // drain twice, the second pass reads the cleared banks
    for (pass = 0; pass < 2; pass++) begin
      drained = '{0, 0, 0, 0};
      for (int d = 0; d < 1024; d++) begin
        drain_valid = 4'd1 << (d % 4);
        drain_addr = 8'(d / 4);
        @(posedge clk);
        #1;
      end
      drain_valid = 4'd0;
      repeat (4) @(posedge clk);
      #1;
    end

    if (errors != 0 || drain_errors != 0) begin
      $fatal(1, "FAIL cpc %0d stages %0d: %0d result and %0d drain mismatches", CPC, STAGES, errors, drain_errors);
    end
    $display("PASS datapath cpc %0d stages %0d: %0d samples in %0d cycles", CPC, STAGES, COUNT, end_cycle - start_cycle);
    $finish;
  end

  // issue_allow drops now and then
  always @(posedge clk) begin
    if (STALLS != 0) begin
      issue_allow <= $urandom(seed + cycle) % 8 != 0;
    end
  end

endmodule
