// value bank reads, counted for the testbench
`ifndef SRAM_ACTIVITY
`define SRAM_ACTIVITY
package sram_activity;
  longint unsigned value_reads = 0;
endpackage
`endif

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];
  integer i;

  // plain overwrite, where the kit's model ORs into the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= {128{1'bx}};
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
