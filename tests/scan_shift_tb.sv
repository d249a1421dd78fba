`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARKER_BITS = 8;
  localparam int TAIL_BITS = 64;

  // shift mode, both clocks at 10 ns
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #5 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  dab_engine dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .n_qry_valid(1'b0),
    .n_qry_ready(),
    .n_qry_data(128'd0),
    .n_qry_last(1'b0),
    .n_sgr_valid(),
    .n_sgr_ready(1'b0),
    .n_sgr_data(),
    .n_sgr_last(),
    .s_val_valid(1'b0),
    .s_val_ready(),
    .s_val_data(128'd0),
    .s_val_last(1'b0),
    .s_drn_valid(),
    .s_drn_ready(1'b0),
    .s_drn_data(),
    .s_drn_last(),
    .apb_clk(apb_clk),
    .apb_rst_n(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pprot(3'd0),
    .apb_pready(),
    .apb_prdata(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // expected length and inversion of each chain, one line each
  int length [CHAINS];
  bit inverted [CHAINS];

  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;

    if (!$value$plusargs("expected=%s", path))
      $fatal(1, "scan sim: no +expected=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan sim: cannot read %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) != 3 || chain != line)
        $fatal(1, "scan sim: bad line %0d in %s", line, path);
      length[line] = chain_length;
      inverted[line] = chain_inverted[0];
    end
    $fclose(file);
  end

  // a marker naming the chain, then 0011 repeated
  function automatic logic pattern(int chain, int shift);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1101, 4'(chain)};
    if (shift < MARKER_BITS)
      return marker[MARKER_BITS - 1 - shift];
    return ((shift - MARKER_BITS) % 4) >= 2;
  endfunction

  // latency is the first shift that brings a known bit out, since every flop starts unknown
  int latency [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int longest;
  int shifts;

  initial begin
    #0;
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      latency[chain] = -1;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    shifts = longest + MARKER_BITS + TAIL_BITS;

    foreach (scan_in[chain])
      scan_in[chain] = pattern(chain, 0);

    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (latency[chain] < 0 && !$isunknown(scan_out[chain]))
          latency[chain] = shift;
        if (shift < length[chain])
          expected = 1'bx;
        else
          expected = pattern(chain, shift - length[chain]) ^ inverted[chain];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0)
            first_error[chain] = shift;
          errors[chain]++;
        end
        scan_in[chain] = pattern(chain, shift);
      end
    end
    report();
    $finish;
  end

  task automatic report();
    int passed;
    string lengths;

    passed = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths = {lengths, $sformatf(" %0d", length[chain])};
      if (errors[chain] == 0) begin
        passed++;
      end else begin
        $display("scan sim: chain %0d FAIL, expected length %0d%s, first known bit after %0d shifts, %0d of %0d shifts wrong from shift %0d",
                 chain, length[chain], inverted[chain] ? " inverted" : "", latency[chain],
                 errors[chain], shifts, first_error[chain]);
      end
    end
    $display("scan chains: %0d of %0d pass, lengths%s, %0d shifts", passed, CHAINS, lengths, shifts);
    if (passed != CHAINS)
      $error("scan chains broken");
  endtask

endmodule
