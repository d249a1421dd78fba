`timescale 1ns/1ps

module idle_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [31:0] ID_VALUE = 32'h0DAB0003;

  real period_ns = 1.0;
  int settle_cycles = 1000;
  int window_cycles = 2000;
  string dump_file = "idle.vcd";
  int errors = 0;

  // clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // the bench's apb clock
  initial begin
    #3.3;
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  // design ports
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
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;
  logic [15:0] scan_out;

  // downstream ready, upstream silent
  dab_engine dut (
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
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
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

  function automatic void fail(string message);
    $display("%0.1f ns ERROR idle: %s", $realtime, message);
    errors++;
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits <= 2000) begin
      @(negedge apb_clk);
      waits++;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("read of %h never completed", address));
    if (apb_pslverr !== 1'b0)
      fail($sformatf("read of %h: pslverr %b", address, apb_pslverr));
    data = apb_prdata;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  // stream outputs during the window
  bit in_window = 1'b0;
  int window_edges = 0;

  always @(posedge core_clk) begin
    if (in_window) begin
      window_edges++;
      if ($isunknown({n_qry_ready, s_val_ready, n_sgr_valid, s_drn_valid, apb_pready}))
        fail($sformatf("control output unknown: n_qry_ready %b s_val_ready %b n_sgr_valid %b s_drn_valid %b",
                       n_qry_ready, s_val_ready, n_sgr_valid, s_drn_valid));
      else if (n_sgr_valid || s_drn_valid)
        fail("output valid while idle");
      else if (!s_val_ready)
        fail("s_val_ready low after the clear sweep");
    end
  end

  initial begin
    logic [31:0] status;
    logic [31:0] id;
    longint begin_ps;
    longint end_ps;
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("vcd=%s", dump_file));
    $display("idle run: core clock %0.4f ns, %0d cycles to settle, %0d in the window", period_ns, settle_cycles,
             window_cycles);

    // both resets as the bench gives them
    #60;
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // out of reset and the clear sweep, the last APB access before the window
    repeat (settle_cycles) @(negedge core_clk);
    apb_read(ADDR_STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %h after the clear sweep, expected 00000000", status));
    apb_read(ADDR_ID, id);
    if (id !== ID_VALUE)
      fail($sformatf("ID %h, expected %h", id, ID_VALUE));
    repeat (20) @(negedge core_clk);

    // the window, whole core cycles between two instants where neither clock has an edge
    @(negedge core_clk);
    #(period_ns / 4.0);
    begin_ps = longint'($realtime * 1000.0);
    $dumpfile(dump_file);
    $dumpvars(1, dut);
    in_window = 1'b1;
    repeat (window_cycles) @(negedge core_clk);
    #(period_ns / 4.0);
    end_ps = longint'($realtime * 1000.0);
    in_window = 1'b0;
    // an edge past the end, so that the dump reaches it
    @(posedge core_clk);
    $dumpflush;
    if (window_edges != window_cycles)
      fail($sformatf("%0d core edges in the window, expected %0d", window_edges, window_cycles));
    $display("idle window: %0d ps to %0d ps, %0d core cycles", begin_ps, end_ps, window_cycles);
    if (errors == 0)
      $display("IDLE PASS");
    else
      $display("IDLE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
