`timescale 1ps/1ps

module reset_x_tb;

  parameter int CHANNELS_PER_CYCLE = 2;

  localparam int CORE_HALF_PS = 575;
  localparam int APB_HALF_PS = 5000;
  localparam int RESET_APB_CYCLES = 12;
  localparam int CHECK_FROM_APB_CYCLE = 8;
  localparam int RUN_CORE_CYCLES = 400;

  // clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(CORE_HALF_PS) core_clk = ~core_clk;

  initial begin
    #1300;
    forever #(APB_HALF_PS) apb_clk = ~apb_clk;
  end

  // design ports, every input at a known value
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic n_qry_ready;
  logic n_sgr_valid;
  logic [127:0] n_sgr_data;
  logic n_sgr_last;
  logic s_val_ready;
  logic s_drn_valid;
  logic [127:0] s_drn_data;
  logic s_drn_last;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;
  logic [15:0] scan_out;

  dab_engine #(
    .CHANNELS_PER_CYCLE(CHANNELS_PER_CYCLE)
  ) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .n_qry_valid(1'b0),
    .n_qry_ready(n_qry_ready),
    .n_qry_data(128'd0),
    .n_qry_last(1'b0),
    .n_sgr_valid(n_sgr_valid),
    .n_sgr_ready(1'b1),
    .n_sgr_data(n_sgr_data),
    .n_sgr_last(n_sgr_last),
    .s_val_valid(1'b0),
    .s_val_ready(s_val_ready),
    .s_val_data(128'd0),
    .s_val_last(1'b0),
    .s_drn_valid(s_drn_valid),
    .s_drn_ready(1'b1),
    .s_drn_data(s_drn_data),
    .s_drn_last(s_drn_last),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pprot(3'd0),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // checks start once both domains have seen their reset for a few edges
  bit checking = 1'b0;
  int unsigned core_checks = 0;
  int unsigned apb_checks = 0;
  int unsigned state_checks = 0;
  int unsigned failures = 0;
  int unsigned unknown_count [string];
  time first_unknown [string];

  task automatic check(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $time;
      end
      unknown_count[name]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      check("n_qry_ready", n_qry_ready);
      check("n_sgr_valid", n_sgr_valid);
      check("n_sgr_last", n_sgr_last);
      check("s_val_ready", s_val_ready);
      check("s_drn_valid", s_drn_valid);
      check("s_drn_last", s_drn_last);
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      apb_checks++;
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
    end
  end

  // gated units, once the clear sweep has ended
  // Flops behind a clock gate see reset only while reset or the sweep holds the
  // gate open. The front end's state reaches no port while idle, so it is read here.
  bit swept = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n && dut.core_busy === 1'b0) begin
      swept = 1'b1;
    end
    if (swept) begin
      state_checks++;

      check("u_front_end.gate_enable", dut.u_front_end.gate_enable);
      check("u_front_end.phase", dut.u_front_end.phase);
      check("u_front_end.prep_busy", dut.u_front_end.prep_busy);
      check("u_front_end.held", dut.u_front_end.held);
      check("u_front_end.step", dut.u_front_end.step);
      check("u_front_end.ready_valid", dut.u_front_end.ready_valid);
      check("u_front_end.issue_valid", dut.u_front_end.issue_valid);
      check("u_front_end.token_pending", dut.u_front_end.token_pending);
      check("u_front_end.cmd_valid", dut.u_front_end.cmd_valid);
      check("u_front_end.slot_timer", dut.u_front_end.slot_timer);

      check("u_scalar.gate_enable", dut.u_scalar.gate_enable);
      check("u_scalar.count", dut.u_scalar.count);
      check("u_scalar.write_pointer", dut.u_scalar.write_pointer);
      check("u_scalar.read_pointer", dut.u_scalar.read_pointer);
      check("u_scalar.running", dut.u_scalar.running);
      check("u_scalar.step", dut.u_scalar.step);

      check("u_lane_0.gate_enable", dut.u_lane_0.gate_enable);
      check("u_lane_0.busy", dut.u_lane_0.busy);
      check("u_lane_0.retire_pending", dut.u_lane_0.retire_pending);
      check("u_lane_0.lane_retired", dut.u_lane_0.lane_retired);
      check("u_lane_1.gate_enable", dut.u_lane_1.gate_enable);
      check("u_lane_1.busy", dut.u_lane_1.busy);
      check("u_lane_1.retire_pending", dut.u_lane_1.retire_pending);
      check("u_lane_1.lane_retired", dut.u_lane_1.lane_retired);
      check("u_lane_2.gate_enable", dut.u_lane_2.gate_enable);
      check("u_lane_2.busy", dut.u_lane_2.busy);
      check("u_lane_2.retire_pending", dut.u_lane_2.retire_pending);
      check("u_lane_2.lane_retired", dut.u_lane_2.lane_retired);
      check("u_lane_3.gate_enable", dut.u_lane_3.gate_enable);
      check("u_lane_3.busy", dut.u_lane_3.busy);
      check("u_lane_3.retire_pending", dut.u_lane_3.retire_pending);
      check("u_lane_3.lane_retired", dut.u_lane_3.lane_retired);
    end
  end

  initial begin
    repeat (CHECK_FROM_APB_CYCLE) @(posedge apb_clk);
    checking = 1'b1;
    repeat (RESET_APB_CYCLES - CHECK_FROM_APB_CYCLE) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    @(negedge apb_clk);
    #1;

    foreach (unknown_count[name])
      $display("reset sim: %s unknown in %0d checks, first at %0t ps", name, unknown_count[name], first_unknown[name]);
    if (state_checks == 0) begin
      $display("reset sim: FAIL, the clear sweep did not end within %0d core cycles of reset", RUN_CORE_CYCLES);
      $error("clear sweep not ended");
    end else if (failures != 0) begin
      $display("reset sim: FAIL, %0d unknown samples of the control outputs in %0d core and %0d apb cycles and of the gated state in %0d core cycles after the sweep", failures, core_checks, apb_checks, state_checks);
      $error("control outputs or gated state unknown after reset");
    end else begin
      $display("reset sim: pass, 8 control outputs known in %0d core and %0d apb cycles, 32 gated states known in %0d core cycles after the sweep", core_checks, apb_checks, state_checks);
    end
    $finish;
  end

endmodule
