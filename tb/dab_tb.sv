`timescale 1ns/1ps

module dab_tb;

  // the design's setting, which fixes the bank bound of 32 / CHANNELS_PER_CYCLE cycles a sample
  localparam int CHANNELS_PER_CYCLE = 1;

  localparam int LOAD_DEPTH = 8192;
  localparam int QUERY_DEPTH = 4096;
  localparam int RESULT_DEPTH = 2048;
  localparam int DRAIN_DEPTH = 16384;
  localparam int GEOMETRY_DEPTH = 256;
  localparam int INFO_DEPTH = 1024;
  localparam int SEGMENT_WORDS = 64;
  localparam logic [31:0] INFO_MAGIC = 32'hDAB0CA5E;
  localparam logic [31:0] ID_VALUE = 32'h0DAB0001;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_COUNTER = 12'h100;

  // quiet edges after a core reset release: four to five edges, then the 256-cycle sweep
  localparam int SWEEP_QUIET = 258;
  localparam int SWEEP_READY_LATEST = 266;
  localparam int DRAIN_CYCLES_LIMIT = 1023 + 16;

  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.1494;
  real watchdog_us = 400.0;

  // clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1494;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // raised for a while, to slow the APB clock against the core's clear sweep
  real apb_half_ns = 5.0;

  initial begin
    #3.3;
    forever begin
      #(apb_half_ns);
      apb_clk = ~apb_clk;
    end
  end

  // design ports
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic n_qry_valid = 1'b0;
  logic n_qry_ready;
  logic [127:0] n_qry_data = '0;
  logic n_qry_last = 1'b0;
  logic n_sgr_valid;
  logic n_sgr_ready = 1'b0;
  logic [127:0] n_sgr_data;
  logic n_sgr_last;
  logic s_val_valid = 1'b0;
  logic s_val_ready;
  logic [127:0] s_val_data = '0;
  logic s_val_last = 1'b0;
  logic s_drn_valid;
  logic s_drn_ready = 1'b0;
  logic [127:0] s_drn_data;
  logic s_drn_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dab_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .n_qry_valid(n_qry_valid),
    .n_qry_ready(n_qry_ready),
    .n_qry_data(n_qry_data),
    .n_qry_last(n_qry_last),
    .n_sgr_valid(n_sgr_valid),
    .n_sgr_ready(n_sgr_ready),
    .n_sgr_data(n_sgr_data),
    .n_sgr_last(n_sgr_last),
    .s_val_valid(s_val_valid),
    .s_val_ready(s_val_ready),
    .s_val_data(s_val_data),
    .s_val_last(s_val_last),
    .s_drn_valid(s_drn_valid),
    .s_drn_ready(s_drn_ready),
    .s_drn_data(s_drn_data),
    .s_drn_last(s_drn_last),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // test data
  logic [128:0] load_mem [0:LOAD_DEPTH-1];
  logic [128:0] query_mem [0:QUERY_DEPTH-1];
  logic [128:0] result_mem [0:RESULT_DEPTH-1];
  logic [128:0] drain_mem [0:DRAIN_DEPTH-1];
  logic [31:0] geometry_mem [0:GEOMETRY_DEPTH-1];
  logic [31:0] info_mem [0:INFO_DEPTH-1];

  // errors and random numbers
  int errors = 0;
  int unsigned random_state = 32'h2545F491;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns ERROR %s: %s", $realtime, test_name, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int info(int segment, int word);
    return int'(info_mem[SEGMENT_WORDS * (segment + 1) + word]);
  endfunction

  // core cycle count and reset tracking
  longint cycle = 0;
  longint release_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_acted = 1'b0;
  bit core_pin_before = 1'b0;
  int sweep_ready_edge = -1;
  int quiet_skip = 0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_reset_acted = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      if (core_low_edges >= 3) begin
        core_reset_acted = 1'b1;
        if (n_qry_ready !== 1'b0 || s_val_ready !== 1'b0)
          fail($sformatf("input ready not 0 during core reset (n_qry_ready %b s_val_ready %b)", n_qry_ready, s_val_ready));
        if (n_sgr_valid !== 1'b0 || s_drn_valid !== 1'b0)
          fail($sformatf("output valid not 0 during core reset (n_sgr_valid %b s_drn_valid %b)", n_sgr_valid, s_drn_valid));
      end
      core_low_edges++;
      core_high_edges = 0;
      sweep_ready_edge = -1;
    end else begin
      if (core_reset_acted && core_high_edges >= quiet_skip && core_high_edges < SWEEP_QUIET) begin
        if (n_qry_ready !== 1'b0 || s_val_ready !== 1'b0)
          fail($sformatf("input ready high %0d edges after core reset release, inside the clear sweep", core_high_edges));
        if (n_sgr_valid !== 1'b0 || s_drn_valid !== 1'b0)
          fail($sformatf("output valid high %0d edges after core reset release", core_high_edges));
      end
      if (s_val_ready === 1'b1 && sweep_ready_edge < 0)
        sweep_ready_edge = core_high_edges;
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end
    if (core_reset_acted) begin
      if ($isunknown({n_qry_ready, s_val_ready, n_sgr_valid, s_drn_valid}))
        fail($sformatf("control output unknown: n_qry_ready %b s_val_ready %b n_sgr_valid %b s_drn_valid %b",
                       n_qry_ready, s_val_ready, n_sgr_valid, s_drn_valid));
      if (n_sgr_valid === 1'b1 && $isunknown({n_sgr_last, n_sgr_data}))
        fail("sample gradient beat unknown while valid");
      if (s_drn_valid === 1'b1 && $isunknown({s_drn_last, s_drn_data}))
        fail("drain beat unknown while valid");
    end
    core_pin_before = core_rst_n;
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      if (apb_low_edges >= 3) begin
        apb_reset_acted = 1'b1;
        if (apb_pready !== 1'b0)
          fail("apb_pready not 0 during APB reset");
      end
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      if (apb_reset_acted && apb_high_edges < 4 && apb_pready !== 1'b0)
        fail($sformatf("apb_pready high %0d edges after APB reset release", apb_high_edges));
      apb_low_edges = 0;
      if (apb_high_edges < 1000000)
        apb_high_edges++;
    end
    if (apb_reset_acted) begin
      if ($isunknown(apb_pready))
        fail("apb_pready unknown");
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_pwrite ? 32'h0 : apb_prdata}))
        fail("APB response unknown");
    end
  end

  // stream positions
  int drain_next = 0;
  int drain_end = 0;
  int drain_start = 0;

  // value load agent
  int load_next = 0;
  int load_end = 0;
  int load_hold = 0;
  int load_gap_mode = 0;
  int load_gap = 0;
  int input_segment = 0;
  int load_blocked_until = -1;

  // a loaded shadow buffer waits for the swap, which needs the previous drain read out
  always @(posedge core_clk) begin
    bit taken;
    bit offer;
    taken = s_val_valid && s_val_ready;
    if (!core_rst_n)
      load_blocked_until = -1;
    else if (load_blocked_until >= 0 && drain_next < load_blocked_until && s_val_ready === 1'b1)
      fail($sformatf("s_val_ready high after load beat %0d completed a load, before the swap", load_next - 1));
    if (taken && core_rst_n) begin
      for (int k = 1; k < 8; k++)
        if (load_next + 1 == info(input_segment, 28 + k))
          load_blocked_until = info(input_segment, 8) + 1024 * (k - 1) + 512;
      load_next++;
    end
    offer = 1'b0;
    if (load_next < load_end && load_next < load_hold) begin
      if (s_val_valid && !taken)
        offer = 1'b1;
      else if (load_gap_mode == 1)
        offer = cycle[0];
      else if (load_gap_mode == 2)
        offer = !chance(load_gap);
      else
        offer = 1'b1;
    end
    s_val_valid <= offer;
    if (offer) begin
      s_val_data <= load_mem[load_next][127:0];
      s_val_last <= load_mem[load_next][128];
    end else begin
      s_val_data <= {next_random(), next_random(), next_random(), next_random()};
      s_val_last <= 1'(next_random() % 2);
    end
  end

  // query agent
  int query_next = 0;
  int query_end = 0;
  int query_hold = 0;
  int query_gap_mode = 0;
  int query_gap = 0;
  longint first_query_cycle = -1;
  int query_blocked_until = -1;
  int sample_spacing = 0;
  longint last_sample_cycle = -1000;
  bit sample_beat [0:QUERY_DEPTH-1];

  always @(posedge core_clk) begin
    bit taken;
    bit offer;
    taken = n_qry_valid && n_qry_ready;
    if (!core_rst_n)
      query_blocked_until = -1;
    else if (query_blocked_until >= 0 && drain_next < query_blocked_until && n_qry_ready === 1'b1)
      fail($sformatf("n_qry_ready high after the window end at query beat %0d, before the swap", query_next - 1));
    if (taken && core_rst_n) begin
      if (first_query_cycle < 0)
        first_query_cycle = cycle;
      for (int k = 0; k < 8; k++)
        if (query_next + 1 == info(input_segment, 36 + k))
          query_blocked_until = info(input_segment, 8) + 1024 * k + (k + 1 < info(input_segment, 0) ? 512 : 1025);
      if (sample_beat[query_next])
        last_sample_cycle = cycle;
      query_next++;
    end
    offer = 1'b0;
    if (query_next < query_end && query_next < query_hold) begin
      if (n_qry_valid && !taken)
        offer = 1'b1;
      else if (sample_spacing > 0 && sample_beat[query_next] && cycle + 1 - last_sample_cycle < longint'(sample_spacing))
        offer = 1'b0;
      else if (query_gap_mode == 1)
        offer = cycle[0];
      else if (query_gap_mode == 2)
        offer = !chance(query_gap);
      else
        offer = 1'b1;
    end
    n_qry_valid <= offer;
    if (offer) begin
      n_qry_data <= query_mem[query_next][127:0];
      n_qry_last <= query_mem[query_next][128];
    end else begin
      n_qry_data <= {next_random(), next_random(), next_random(), next_random()};
      n_qry_last <= 1'(next_random() % 2);
    end
  end

  // ready patterns: 0 always, 1 toggling, 2 random, 3 long stalls
  function automatic bit ready_pattern(int mode, bit current, int percent, int phase);
    case (mode)
      1: return !current;
      2: return chance(percent);
      3: return (phase % 360) >= 300;
      default: return 1'b1;
    endcase
  endfunction

  // sample gradient monitor
  int result_next = 0;
  int result_end = 0;
  int result_mode = 0;
  int result_percent = 50;
  int result_phase = 0;
  bit result_waiting = 1'b0;
  logic [128:0] result_waiting_beat;
  int result_stalled = 0;
  bit result_burst_check = 1'b0;
  int result_burst_limit = 0;
  bit result_burst_pending = 1'b0;
  int result_bursts = 0;
  int results_in_apb_reset = 0;

  always @(posedge core_clk) begin
    logic [128:0] got;
    logic [128:0] expected;
    got = {n_sgr_last, n_sgr_data};
    if (result_waiting && core_rst_n && core_pin_before && (n_sgr_valid !== 1'b1 || got !== result_waiting_beat))
      fail($sformatf("sample gradient beat %0d withdrawn or changed while waiting for ready", result_next));
    if (result_burst_pending) begin
      result_burst_pending = 1'b0;
      if (n_sgr_valid !== 1'b1 && core_rst_n)
        fail($sformatf("sample gradient beat %0d did not follow back to back after a long stall", result_next));
      else
        result_bursts++;
    end
    if (core_reset_acted && n_sgr_valid && n_sgr_ready) begin
      if (result_stalled >= 200 && result_burst_check && result_next + 4 < result_burst_limit)
        result_burst_pending = 1'b1;
      if (!apb_rst_n)
        results_in_apb_reset++;
      if (result_next >= result_end) begin
        fail($sformatf("unexpected sample gradient beat %h after beat %0d", got, result_next));
      end else begin
        expected = result_mem[result_next];
        if (got !== expected)
          fail($sformatf("sample gradient beat %0d (tag %h index %0d): expected %h got %h",
                         result_next, expected[111:96], expected[115:112], expected, got));
        result_next++;
      end
    end
    result_waiting = core_reset_acted && n_sgr_valid === 1'b1 && n_sgr_ready !== 1'b1;
    result_waiting_beat = got;
    if (n_sgr_ready)
      result_stalled = 0;
    else if (n_sgr_valid)
      result_stalled++;
    result_phase++;
    n_sgr_ready <= ready_pattern(result_mode, n_sgr_ready, result_percent, result_phase);
  end

  // drain monitor
  int drain_mode = 0;
  int drain_percent = 50;
  int drain_phase = 0;
  bit drain_waiting = 1'b0;
  logic [128:0] drain_waiting_beat;
  longint drain_first_cycle = 0;
  longint last_drain_cycle = 0;
  int drain_cycles_max = 0;
  bit drain_rate_check = 1'b0;
  int drain_stalled = 0;
  bit drain_burst_check = 1'b0;
  bit drain_burst_pending = 1'b0;
  int drain_bursts = 0;

  always @(posedge core_clk) begin
    logic [128:0] got;
    logic [128:0] expected;
    int cycles;
    got = {s_drn_last, s_drn_data};
    if (drain_waiting && core_rst_n && core_pin_before && (s_drn_valid !== 1'b1 || got !== drain_waiting_beat))
      fail($sformatf("drain beat %0d withdrawn or changed while waiting for ready", drain_next));
    if (drain_burst_pending) begin
      drain_burst_pending = 1'b0;
      if (s_drn_valid !== 1'b1 && core_rst_n)
        fail($sformatf("drain beat %0d did not follow back to back after a long stall", drain_next));
      else
        drain_bursts++;
    end
    if (core_reset_acted && s_drn_valid && s_drn_ready) begin
      if (drain_stalled >= 200 && drain_burst_check && (drain_next - drain_start) % 1024 < 1000)
        drain_burst_pending = 1'b1;
      if (drain_next >= drain_end) begin
        fail($sformatf("unexpected drain beat %h after beat %0d", got, drain_next));
      end else begin
        expected = drain_mem[drain_next];
        if (got !== expected)
          fail($sformatf("drain beat %0d (window %0d, beat %0d, bank %0d, word %0d): expected %h got %h",
                         drain_next, (drain_next - drain_start) / 1024, (drain_next - drain_start) % 1024,
                         (drain_next - drain_start) % 4, ((drain_next - drain_start) % 1024) / 4, expected, got));
        if ((drain_next - drain_start) % 1024 == 0)
          drain_first_cycle = cycle;
        if ((drain_next - drain_start) % 1024 == 1023) begin
          cycles = int'(cycle - drain_first_cycle);
          if (cycles > drain_cycles_max)
            drain_cycles_max = cycles;
          if (drain_rate_check && cycles > DRAIN_CYCLES_LIMIT)
            fail($sformatf("drain took %0d cycles from first to last beat with s_drn_ready held at 1", cycles));
        end
        last_drain_cycle = cycle;
        drain_next++;
      end
    end
    drain_waiting = core_reset_acted && s_drn_valid === 1'b1 && s_drn_ready !== 1'b1;
    drain_waiting_beat = got;
    if (s_drn_ready)
      drain_stalled = 0;
    else if (s_drn_valid)
      drain_stalled++;
    drain_phase++;
    s_drn_ready <= ready_pattern(drain_mode, s_drn_ready, drain_percent, drain_phase);
  end

  // apb master, driven and sampled on the falling edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                            output int waits);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : next_random();
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(next_random() % 8);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_clk);
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr === 1'b1;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0,
                           input logic [3:0] strobe = 4'hF, input bit quick = 1'b0);
    logic [31:0] unused;
    bit error;
    int waits;
    apb_access(1'b1, address, data, strobe, unused, error, waits);
    if (error !== expect_error)
      fail($sformatf("write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    if (quick && waits != 0)
      fail($sformatf("write to %h took %0d wait cycles, expected none", address, waits));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                          input bit quick = 1'b0);
    bit error;
    int waits;
    apb_access(1'b0, address, 32'h0, 4'h0, data, error, waits);
    if (error !== expect_error)
      fail($sformatf("read of %h: pslverr %b, expected %b", address, error, expect_error));
    if (quick && waits != 0)
      fail($sformatf("read of %h took %0d wait cycles, expected none", address, waits));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input bit expect_error = 1'b0,
                             input logic [31:0] mask = 32'hFFFFFFFF, input bit quick = 1'b0);
    logic [31:0] data;
    apb_read(address, data, expect_error, quick);
    if (((data ^ expected) & mask) !== 32'h0)
      fail($sformatf("read of %h: got %h expected %h (mask %h)", address, data, expected, mask));
  endtask

  function automatic logic [31:0] geometry_mask(int word);
    case (word % 3)
      0: return 32'h3FFF3FFF;
      1: return 32'h3FFE3FFE;
      default: return 32'h007CFEFE;
    endcase
  endfunction

  function automatic logic [11:0] geometry_address(int word);
    return 12'h010 + 12'(16 * (word / 3) + 4 * (word % 3));
  endfunction

  task automatic write_geometry(int window, bit expect_error = 1'b0);
    for (int word = 0; word < 12; word++)
      apb_write(geometry_address(word), geometry_mem[12 * window + word], expect_error, 4'hF, !expect_error);
  endtask

  task automatic check_geometry(int window);
    for (int word = 0; word < 12; word++)
      read_expect(geometry_address(word), geometry_mem[12 * window + word] & geometry_mask(word), 1'b0,
                  32'hFFFFFFFF, 1'b1);
  endtask

  task automatic commit(int window, bit expect_error = 1'b0);
    write_geometry(window, expect_error);
    apb_write(ADDR_COMMIT, 32'h1, expect_error, 4'hF, !expect_error);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit_ns, input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_status(status);
      if ((status & mask) == value)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS %h never showed %s", status, what));
        break;
      end
    end
  endtask

  task automatic wait_slot_free();
    wait_status(32'h3, 32'h0, 200000.0, "an empty slot outside core reset");
  endtask

  task automatic check_counters(int segment, string when);
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      apb_read(ADDR_COUNTER + 12'(4 * i), value);
      if (value !== 32'(info(segment, 10 + i)))
        fail($sformatf("%s: COUNTER[%0d] is %0d, expected %0d", when, i, value, info(segment, 10 + i)));
    end
  endtask

  task automatic check_counters_zero(string when);
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      apb_read(ADDR_COUNTER + 12'(4 * i), value);
      if (value !== 32'h0)
        fail($sformatf("%s: COUNTER[%0d] is %0d, expected 0", when, i, value));
    end
  endtask

  // value bank reads, counted by the macro models: eight words for each corner in use
  longint unsigned value_reads_base = 0;

  task automatic count_value_reads();
    value_reads_base = sram_activity::value_reads;
  endtask

  task automatic check_value_reads(int segment);
    longint unsigned reads;
    reads = sram_activity::value_reads - value_reads_base;
    if (reads != 64'(8 * info(segment, 44)))
      fail($sformatf("value banks read %0d words, expected %0d for %0d corners in use", reads, 8 * info(segment, 44),
                     info(segment, 44)));
  endtask

  task automatic expect_commits(int count);
    logic [31:0] status;
    read_status(status);
    if (status[31:16] !== 16'(count))
      fail($sformatf("STATUS.COMMITS is %0d, expected %0d", status[31:16], count));
  endtask

  // stream pointers move on falling edges only
  task automatic point_inputs(int segment, int load_limit = -1);
    @(negedge core_clk);
    input_segment = segment;
    load_next = info(segment, 2);
    load_end = info(segment, 3);
    load_hold = load_limit < 0 ? load_end : load_limit;
    query_next = info(segment, 4);
    query_end = info(segment, 5);
    query_hold = query_end;
  endtask

  task automatic hold_loads(int limit);
    @(negedge core_clk);
    load_hold = limit;
  endtask

  task automatic point_outputs(int segment);
    @(negedge core_clk);
    result_next = info(segment, 6);
    result_end = info(segment, 7);
    drain_next = info(segment, 8);
    drain_end = info(segment, 9);
    drain_start = drain_next;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_until_done(int segment, real limit_us);
    realtime start;
    start = $realtime;
    while (!(result_next == result_end && drain_next == drain_end && load_next == load_end && query_next == query_end)) begin
      @(negedge core_clk);
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("segment %0d stalled: loads %0d of %0d, queries %0d of %0d, results %0d of %0d, drains %0d of %0d",
                       segment, load_next, load_end, query_next, query_end, result_next, result_end, drain_next, drain_end));
        break;
      end
    end
    wait_core(20);
  endtask

  task automatic commit_all(int segment);
    for (int window = 0; window < info(segment, 0); window++) begin
      wait_slot_free();
      commit(info(segment, 1) + window);
    end
  endtask

  task automatic core_reset_assert();
    @(negedge core_clk);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    wait_status(32'h2, 32'h0, 20000.0, "CORE_RESET at 0");
  endtask

  // runs
  // the first load starts a fixed number of cycles after the reset release, so the figures do not
  // depend on how the APB clock falls against the core clock
  task automatic run_stream(bit aligned = 1'b0);
    count_value_reads();
    point_outputs(0);
    point_inputs(0, aligned ? info(0, 2) : -1);
    if (aligned) begin
      wait_slot_free();
      commit(info(0, 1));
      while ((cycle - release_cycle) % 64 != 0)
        @(negedge core_clk);
      hold_loads(load_end);
      for (int window = 1; window < info(0, 0); window++) begin
        wait_slot_free();
        commit(info(0, 1) + window);
      end
    end else begin
      commit_all(0);
    end
    wait_until_done(0, watchdog_us * 0.9);
    check_counters(0, "end of run");
    check_value_reads(0);
    expect_commits(info(0, 0));
  endtask

  task automatic report_rate(string prefix, int windows);
    longint cycles;
    real rate;
    cycles = last_drain_cycle - first_query_cycle;
    rate = 100.0 * real'(32 / CHANNELS_PER_CYCLE) * real'(info(0, 10)) / real'(cycles - 1024 * windows);
    if (prefix == "")
      $display("FIGURE cycles %0d", cycles);
    $display("FIGURE %ssample_rate_pct %0.2f", prefix, rate);
    $display("FIGURE %sdrain_cycles_max %0d", prefix, drain_cycles_max);
    if (rate < 97.0)
      fail($sformatf("sample rate %0.2f%% of the bank bound is below 97%%", rate));
  endtask

  task automatic run_workload();
    drain_rate_check = 1'b1;
    run_stream(1'b1);
    report_rate("", info(0, 0));
  endtask

  task automatic run_single();
    drain_rate_check = 1'b1;
    run_stream(1'b1);
    report_rate("single_", info(0, 0));
  endtask

  // samples 31 cycles apart, one less than a slot, so that the wait of a prepared sample for the
  // slot ahead of it grows by one cycle a sample and takes every length up to half a slot
  task automatic run_pacing();
    sample_spacing = 31;
    run_stream();
  endtask

  task automatic run_backpressure();
    int window;
    count_value_reads();
    point_inputs(0);
    point_outputs(0);
    fork
      commit_all(0);
      begin
        for (window = 0; window < info(0, 0); window++) begin
          @(negedge core_clk);
          if (seed == 1 && window == 0) begin
            result_mode = 1;
            drain_mode = 1;
            load_gap_mode = 1;
            query_gap_mode = 1;
          end else if (seed == 1 && window == 2) begin
            result_mode = 3;
            drain_mode = 3;
            load_gap_mode = 2;
            query_gap_mode = 2;
            load_gap = 30;
            query_gap = 30;
            result_burst_check = 1'b1;
            result_burst_limit = info(0, 20 + window);
            drain_burst_check = 1'b1;
          end else begin
            result_mode = 1 + next_random() % 3;
            drain_mode = 1 + next_random() % 3;
            result_percent = 20 + next_random() % 70;
            drain_percent = 20 + next_random() % 70;
            load_gap_mode = next_random() % 3;
            query_gap_mode = next_random() % 3;
            load_gap = next_random() % 80;
            query_gap = next_random() % 80;
          end
          $display("%0.1f ns window %0d: result ready mode %0d, drain ready mode %0d, load gaps %0d, query gaps %0d",
                   $realtime, window, result_mode, drain_mode, load_gap_mode, query_gap_mode);
          while (drain_next < drain_start + 1024 * (window + 1) && $realtime < watchdog_us * 1000.0)
            @(negedge core_clk);
        end
      end
    join
    wait_until_done(0, watchdog_us * 0.9);
    check_counters(0, "end of run");
    check_value_reads(0);
    expect_commits(info(0, 0));
    if (seed == 1 && (result_bursts == 0 || drain_bursts == 0))
      fail($sformatf("long stalls gave %0d result and %0d drain back-to-back checks", result_bursts, drain_bursts));
  endtask

  task automatic run_commits();
    logic [31:0] status;
    int base;
    base = info(0, 1);
    count_value_reads();
    point_outputs(0);
    point_inputs(0, info(0, 2) + 100);

    // commit while the first load is under way
    wait_slot_free();
    while (load_next < load_hold)
      @(negedge core_clk);
    commit(base);
    read_status(status);
    if (status[0] !== 1'b1 || status[31:16] !== 16'd0)
      fail($sformatf("STATUS %h after a commit during a load, expected SLOT_FULL and no commits taken", status));

    // writes while the slot is full are refused
    apb_write(geometry_address(0), geometry_mem[12 * (base + 2)], 1'b1);
    apb_write(geometry_address(8), geometry_mem[12 * (base + 3) + 8], 1'b1);
    apb_write(ADDR_COMMIT, 32'h1, 1'b1);
    check_geometry(base);
    read_status(status);
    if (status[0] !== 1'b1)
      fail("SLOT_FULL dropped after refused writes");

    // the window swaps in once loaded, taking the slot's geometry
    hold_loads(load_end);
    wait_slot_free();
    expect_commits(1);
    commit(base + 1);
    read_status(status);
    if (status[0] === 1'b1) begin
      apb_write(geometry_address(4), 32'h0, 1'b1);
      apb_write(ADDR_COMMIT, 32'h1, 1'b1);
      check_geometry(base + 1);
    end else begin
      fail("slot empty right after committing the second window during the first");
    end

    // late commit: the third window waits with its load done and the drain over
    wait_slot_free();
    expect_commits(2);
    while (!(load_next >= info(0, 30) && drain_next >= drain_start + 2048))
      @(negedge core_clk);
    #2000;
    apb_read(ADDR_COUNTER + 12'h8, status);
    if (status !== 32'd2)
      fail($sformatf("WINDOWS is %0d before the late commit, expected 2", status));
    if (query_next != info(0, 37))
      fail($sformatf("query beat %0d taken before the late commit", query_next));
    commit(base + 2);
    wait_slot_free();
    commit(base + 3);
    wait_until_done(0, watchdog_us * 0.9);
    check_counters(0, "end of run");
    check_value_reads(0);
    expect_commits(4);
  endtask

  task automatic run_reset_core();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    int waits;
    int geometry_before;

    // first segment: one window drains while the next is loaded in part
    point_outputs(0);
    point_inputs(0, info(0, 28) + 200);
    drain_rate_check = 1'b0;
    wait_slot_free();
    commit(info(0, 1));
    wait_slot_free();
    commit(info(0, 1) + 1);
    while (drain_next < drain_start + 500)
      @(negedge core_clk);
    hold_loads(load_end);
    wait_core(3);
    geometry_before = info(0, 1) + 1;

    // reset with both input streams valid, and the neighbours restart from the next segment
    core_reset_assert();
    input_segment = 1;
    load_next = info(1, 2);
    load_end = info(1, 3);
    load_hold = load_end;
    query_next = info(1, 4);
    query_end = info(1, 5);
    query_hold = query_end;
    if (drain_next >= drain_start + 1024)
      fail("drain finished before the reset");
    wait_status(32'h2, 32'h2, 2000.0, "CORE_RESET at 1");
    read_status(status);
    if (status[2:0] !== 3'b110)
      fail($sformatf("STATUS %h during core reset, expected RECOMMIT and CORE_RESET with the slot empty", status));
    apb_access(1'b0, ADDR_COUNTER, 32'h0, 4'h0, data, error, waits);
    if (!error || data !== 32'h0 || waits != 0)
      fail($sformatf("counter read in core reset: pslverr %b data %h after %0d waits, expected an error at once", error, data, waits));
    apb_write(geometry_address(3), 32'h0, 1'b1);
    apb_write(ADDR_COMMIT, 32'h1, 1'b1);
    check_geometry(geometry_before);
    #400;
    point_outputs(1);
    core_reset_release();

    // the first access once CORE_RESET falls is served
    wait_core_out_of_reset();
    commit(info(1, 1));
    read_status(status);
    if (status[2] !== 1'b1)
      fail("RECOMMIT lost");
    apb_write(ADDR_STATUS, 32'h4);
    read_status(status);
    if (status[2] !== 1'b0)
      fail("RECOMMIT not cleared by writing 1");
    if (sweep_ready_edge < SWEEP_QUIET || sweep_ready_edge > SWEEP_READY_LATEST)
      fail($sformatf("s_val_ready rose %0d edges after the core reset release", sweep_ready_edge));
    $display("%0.1f ns s_val_ready rose %0d edges after the core reset release", $realtime, sweep_ready_edge);
    wait_until_done(1, 100.0);
    check_counters(1, "after the first core reset");
    expect_commits(2);

    // a commit still pending across a short core reset is dropped. the APB clock runs at a 1 us
    // period here, with an edge inside the reset and sweep, so the request is still high when the
    // sweep ends and the next load completes, and the core must wait to see it low
    point_outputs(2);
    point_inputs(2, info(2, 2));
    commit(info(2, 18));
    apb_half_ns = 500.0;
    @(posedge apb_clk);
    @(posedge apb_clk);
    #850;
    core_reset_assert();
    wait_core(6);
    hold_loads(load_end);
    core_reset_release();
    #3000;
    apb_half_ns = 5.0;
    wait_core_out_of_reset();
    read_status(status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("STATUS %h after a short core reset over a commit, expected RECOMMIT with the slot empty", status));
    apb_write(ADDR_STATUS, 32'h4);
    while (load_next < load_end)
      @(negedge core_clk);
    #2000;
    apb_read(ADDR_COUNTER + 12'h8, data);
    if (data !== 32'h0)
      fail($sformatf("WINDOWS is %0d before any commit after the reset: the dropped geometry was taken", data));
    expect_commits(2);
    commit(info(2, 1));
    wait_until_done(2, 100.0);
    check_counters(2, "after the second core reset");
    expect_commits(3);

    // one-edge resets, each cutting a drain at another lane phase, with a counter read in flight.
    // test mode bypasses the reset synchronizer, so a pin low over one edge resets the logic for
    // exactly one edge, two edges later, and the quiet check starts there
    for (int phase = 0; phase < 4; phase++) begin
      int segment;
      segment = 3 + phase;
      point_outputs(segment);
      point_inputs(segment);
      query_blocked_until = -1;
      commit(info(segment, 1));
      while (drain_next < drain_start + 300 + phase)
        @(negedge core_clk);
      test_mode = 1'b1;
      quiet_skip = 2;
      fork
        begin
          apb_access(1'b0, ADDR_COUNTER, 32'h0, 4'h0, data, error, waits);
          if (error ? data !== 32'h0 : data !== 32'(info(segment, 10)) && data !== 32'h0)
            fail($sformatf("SAMPLES read across a core reset: pslverr %b data %h", error, data));
        end
        begin
          #12;
          @(negedge core_clk);
          core_rst_n = 1'b0;
          @(negedge core_clk);
          core_rst_n = 1'b1;
          wait_core(2);
          drain_end = drain_next;
          wait_core(4);
          test_mode = 1'b0;
        end
      join
      wait_status(32'h2, 32'h2, 2000.0, "CORE_RESET at 1 after a one-edge reset");
      wait_core_out_of_reset();
      quiet_skip = 0;
      check_counters_zero("after a one-edge reset");
      read_expect(ADDR_STATUS, 32'h0, 1'b0, 32'h0000FFFF);
    end
    expect_commits(7);
  endtask

  task automatic apb_reset_pulse(real low_ns);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    #(low_ns);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

  task automatic run_reset_apb();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    int waits;
    int results_before;

    count_value_reads();
    point_outputs(0);
    point_inputs(0, info(0, 29) + 300);
    wait_slot_free();
    commit(info(0, 1));
    wait_slot_free();
    commit(info(0, 18));
    while (result_next < info(0, 6) + 100)
      @(negedge core_clk);

    // reset in mid traffic, with a read held across it
    results_before = results_in_apb_reset;
    fork
      apb_reset_pulse(200.0);
      begin
        #12;
        apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, data, error, waits);
        if (error || data !== ID_VALUE)
          fail($sformatf("ID read held across the APB reset: pslverr %b data %h", error, data));
      end
    join
    if (results_in_apb_reset == results_before)
      fail("no sample gradient left during the APB reset");
    read_expect(ADDR_STATUS, 32'h0);
    for (int word = 0; word < 12; word++)
      read_expect(geometry_address(word), 32'h0);

    // a write held across a second reset
    fork
      apb_reset_pulse(60.0);
      begin
        #12;
        apb_write(geometry_address(4), 32'h0012_0034);
      end
    join
    read_expect(geometry_address(4), 32'h0012_0034 & geometry_mask(4));

    // the dropped geometry must not swap in
    while (!(drain_next >= drain_start + 1024 && load_next >= info(0, 29)))
      @(negedge core_clk);
    #2000;
    apb_read(ADDR_COUNTER + 12'h8, data);
    if (data !== 32'd1)
      fail($sformatf("WINDOWS is %0d after the APB reset dropped the slot, expected 1", data));
    read_expect(ADDR_STATUS, 32'h0);
    commit(info(0, 1) + 1);
    wait_slot_free();

    // an APB reset right behind a commit must not commit cleared registers
    commit(info(0, 18) + 1);
    #1;
    apb_reset_pulse(100.0);
    read_expect(ADDR_STATUS, 32'h0, 1'b0, 32'hFFFF0001);
    hold_loads(load_end);
    while (!(drain_next >= drain_start + 2048 && load_next >= load_end))
      @(negedge core_clk);
    #2000;
    apb_read(ADDR_COUNTER + 12'h8, data);
    if (data !== 32'd2)
      fail($sformatf("WINDOWS is %0d after the APB reset near a commit, expected 2", data));
    commit(info(0, 1) + 2);
    wait_until_done(0, 200.0);
    check_counters(0, "end of run");
    check_value_reads(0);
    expect_commits(1);
  endtask

  task automatic run_registers();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] previous;
    logic [11:0] unmapped [10];
    int base;

    wait_core_out_of_reset();
    for (int i = 0; i < 4; i++)
      read_expect(ADDR_ID + 12'(i), ID_VALUE);
    read_expect(ADDR_STATUS, 32'h0);
    apb_write(ADDR_ID, 32'h1234_5678, 1'b1);
    read_expect(ADDR_ID, ID_VALUE);
    apb_write(ADDR_STATUS, 32'h0);
    read_expect(ADDR_STATUS, 32'h0);
    apb_write(ADDR_COUNTER + 12'hC, 32'h55, 1'b1);
    read_expect(ADDR_COUNTER + 12'hC, 32'h0);

    // unlisted addresses
    unmapped = '{12'h00C, 12'h01C, 12'h02C, 12'h03C, 12'h04C, 12'h050, 12'h0FC, 12'h120, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    // field masks, strobes and access time
    for (int word = 0; word < 12; word++) begin
      apb_write(geometry_address(word), 32'hFFFF_FFFF, 1'b0, 4'hF, 1'b1);
      read_expect(geometry_address(word), geometry_mask(word), 1'b0, 32'hFFFFFFFF, 1'b1);
      apb_write(geometry_address(word), 32'h0, 1'b0, 4'hF, 1'b1);
      read_expect(geometry_address(word), 32'h0, 1'b0, 32'hFFFFFFFF, 1'b1);
    end
    for (int word = 0; word < 3; word++) begin
      apb_write(geometry_address(word), 32'h0);
      apb_write(geometry_address(word), 32'hA5A5_A5A5, 1'b0, 4'b0101);
      read_expect(geometry_address(word), 32'h00A5_00A5 & geometry_mask(word));
      apb_write(geometry_address(word), 32'h5A5A_5A5A, 1'b0, 4'b1000);
      read_expect(geometry_address(word), 32'h5AA5_00A5 & geometry_mask(word));
      apb_write(geometry_address(word), 32'hFFFF_FFFF, 1'b0, 4'b0000);
      read_expect(geometry_address(word), 32'h5AA5_00A5 & geometry_mask(word));
      apb_write(geometry_address(word), 32'h1234_5678, 1'b0, 4'b0010);
      read_expect(geometry_address(word), 32'h5AA5_56A5 & geometry_mask(word));
    end

    // every field its own value, written in two orders, so that no write leaks into another field
    for (int pass = 0; pass < 2; pass++) begin
      logic [31:0] written [12];
      int word;
      for (int step = 0; step < 12; step++) begin
        word = pass == 0 ? 11 - step : (5 * step + 2) % 12;
        written[word] = next_random();
        apb_write(geometry_address(word), written[word]);
      end
      for (word = 0; word < 12; word++)
        read_expect(geometry_address(word), written[word] & geometry_mask(word));
    end

    // commits that do not commit
    apb_write(ADDR_COMMIT, 32'hFFFF_FFFE, 1'b0, 4'hF, 1'b1);
    apb_write(ADDR_COMMIT, 32'h1, 1'b0, 4'b1110, 1'b1);
    #200;
    read_expect(ADDR_STATUS, 32'h0);

    // one window, with counters read while it runs
    base = info(0, 1);
    count_value_reads();
    point_outputs(0);
    commit(base);
    read_expect(ADDR_STATUS, 32'h1);
    check_geometry(base);
    point_inputs(0);
    previous = 0;
    while (result_next < result_end) begin
      apb_read(ADDR_COUNTER, data);
      if (data < previous || data > 32'(info(0, 10)))
        fail($sformatf("SAMPLES read %0d in traffic after %0d", data, previous));
      previous = data;
    end
    wait_until_done(0, 100.0);
    check_counters(0, "end of window");
    check_value_reads(0);
    expect_commits(1);

    // RECOMMIT is sticky until written with 1
    commit(info(0, 18));
    read_expect(ADDR_STATUS, 32'h0001_0001);
    core_reset_assert();
    wait_core(8);
    core_reset_release();
    wait_status(32'h2, 32'h2, 2000.0, "CORE_RESET at 1");
    wait_core_out_of_reset();
    read_expect(ADDR_STATUS, 32'h0001_0004);
    apb_write(ADDR_STATUS, 32'h4, 1'b0, 4'b1110);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFB);
    read_expect(ADDR_STATUS, 32'h0001_0004);
    apb_write(ADDR_STATUS, 32'h0000_0004, 1'b0, 4'b0001);
    read_expect(ADDR_STATUS, 32'h0001_0000);
    check_counters_zero("after a core reset");
    check_geometry(info(0, 18));
  endtask

  // beats 5 onwards of a query are samples; a beat with last ends the query or command
  task automatic mark_sample_beats();
    int position;
    position = 0;
    for (int i = 0; i < QUERY_DEPTH; i++) begin
      sample_beat[i] = position >= 5;
      if ($isunknown(query_mem[i]) || query_mem[i][128])
        position = 0;
      else
        position++;
    end
  endtask

  // start
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    $readmemh({"tests/cases/", test_name, "_load.hex"}, load_mem);
    $readmemh({"tests/cases/", test_name, "_qry.hex"}, query_mem);
    $readmemh({"tests/cases/", test_name, "_sgr.hex"}, result_mem);
    $readmemh({"tests/cases/", test_name, "_drn.hex"}, drain_mem);
    $readmemh({"tests/cases/", test_name, "_geo.hex"}, geometry_mem);
    $readmemh({"tests/cases/", test_name, "_info.hex"}, info_mem);
    if (info_mem[0] !== INFO_MAGIC) begin
      $display("BENCH FAIL: no test data for %s in tests/cases", test_name);
      $fatal(1, "missing test data");
    end
    mark_sample_beats();
    if (test_name == "workload" || test_name == "single")
      watchdog_us = 120.0;
    else if (test_name == "backpressure")
      watchdog_us = 240.0;
    $display("run %s seed %0d, core clock %0.4f ns", test_name, seed, period_ns);

    // both resets at once, long enough for each domain
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #60;
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    #440;
    wait_core_out_of_reset();

    case (test_name)
      "workload": run_workload();
      "single": run_single();
      "edge", "protocol": run_stream();
      "pacing": run_pacing();
      "backpressure": run_backpressure();
      "commits": run_commits();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "registers": run_registers();
      default: fail("unknown test");
    endcase
    finish_bench();
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog at %0.1f us: results %0d of %0d, drains %0d of %0d", watchdog_us, result_next, result_end,
                   drain_next, drain_end));
    finish_bench();
  end

  task automatic finish_bench();
    $display("%0.1f ns %s: %0d sample gradient beats and %0d drain beats checked, %0d errors", $realtime, test_name,
             result_next, drain_next, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

endmodule
