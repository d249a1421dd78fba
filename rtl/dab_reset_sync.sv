module dab_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic clear;
  logic meta;
  logic synced;
  logic released;
  logic hold;

  // asynchronous assertion, synchronous release
  assign clear = ~rst_n_pin & ~test_mode;

  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  assign released = test_mode ? rst_n_pin : synced;

  // Two plain flops after the synchronizer make the assertion synchronous as
  // well, so every user of rst sees it change on a clock edge.
  always_ff @(posedge clk) begin
    hold <= ~released;
    rst <= hold;
  end

endmodule
