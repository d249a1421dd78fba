module tb_fp_floor;

  parameter int COUNT = 20000;

  logic [31:0] value;
  logic [31:0] floor_value;
  logic [15:0] clamped;
  logic        infinite;
  logic [84:0] vectors [COUNT];
  int          errors = 0;

  dab_fp_floor unit (
    .value(value),
    .floor_value(floor_value),
    .clamped(clamped),
    .infinite(infinite)
  );

  initial begin
    $readmemh("vectors.hex", vectors);
    for (int i = 0; i < COUNT; i++) begin
      value = vectors[i][83:52];
      #1;
      if (floor_value !== vectors[i][51:20] || clamped !== vectors[i][19:4] || infinite !== vectors[i][0]) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch %h: got %h %h %b want %h", value, floor_value, clamped, infinite, vectors[i][51:0]);
        end
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL floor: %0d mismatches", errors);
    end
    $display("PASS floor: %0d vectors", COUNT);
    $finish;
  end

endmodule
