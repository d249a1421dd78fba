// An enable that is not a known 1 stops the clock. RTL flops take an unknown
// clock edge as a real one, so an unknown gated clock would reset them behind
// a gate that is closed in silicon.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = ENA || SE;
  end

  assign GCLK = CLK && (enabled === 1'b1);

endmodule
