module tb_fp_unit;

  parameter string KIND = "add";
  parameter int A_MANT = 23;
  parameter int B_MANT = 23;
  parameter int COUNT = 20000;

  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] result;
  logic [95:0] vectors [COUNT];
  int          errors = 0;

  always #5 clk = !clk;

  if (KIND == "add") begin : g_unit
    dab_fp_add unit (.clk(clk), .a(a), .b(b), .sum(result));
  end else begin : g_unit
    dab_fp_mul #(.A_MANT(A_MANT), .B_MANT(B_MANT)) unit (.clk(clk), .a(a), .b(b), .product(result));
  end

  initial begin
    $readmemh("vectors.hex", vectors);
    for (int i = 0; i < COUNT + LATENCY; i++) begin
      if (i < COUNT) begin
        a = vectors[i][95:64];
        b = vectors[i][63:32];
      end
      @(posedge clk);
      #1;
      if (i >= LATENCY - 1 && i - LATENCY + 1 < COUNT) begin
        if (result !== vectors[i - LATENCY + 1][31:0]) begin
          errors++;
          if (errors < 10) begin
            $display("mismatch %h %h: got %h want %h", vectors[i - LATENCY + 1][95:64], vectors[i - LATENCY + 1][63:32], result, vectors[i - LATENCY + 1][31:0]);
          end
        end
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %s a %0d b %0d: %0d mismatches", KIND, A_MANT, B_MANT, errors);
    end
    $display("PASS %s a %0d b %0d: %0d vectors", KIND, A_MANT, B_MANT, COUNT);
    $finish;
  end

endmodule
