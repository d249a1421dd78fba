module dab_fp_mul #(
  parameter int A_MANT = 23,
  parameter int B_MANT = 23
) (
  input  logic        clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] a,
  input  logic [31:0] b,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] product
);

  localparam int AW = A_MANT + 1;
  localparam int BW = B_MANT + 1;
  localparam int PW = AW + BW;
  localparam int XW = PW > 27 ? PW : 27;

  // unpack
  logic          a_zero;
  logic          b_zero;
  logic          a_nan;
  logic          b_nan;
  logic          a_inf;
  logic          b_inf;
  logic [AW-1:0] a_significand;
  logic [BW-1:0] b_significand;
  logic [9:0]    exponent_sum;
  logic          special_nan;
  logic          special_inf;
  logic          special_zero;

  always_comb begin
    a_zero = a[30:23] == 8'd0;
    b_zero = b[30:23] == 8'd0;
    a_nan = a[30:23] == 8'hff && a[22 -: A_MANT] != '0;
    b_nan = b[30:23] == 8'hff && b[22 -: B_MANT] != '0;
    a_inf = a[30:23] == 8'hff && a[22 -: A_MANT] == '0;
    b_inf = b[30:23] == 8'hff && b[22 -: B_MANT] == '0;
    a_significand = {1'b1, a[22 -: A_MANT]};
    b_significand = {1'b1, b[22 -: B_MANT]};
    exponent_sum = {2'd0, a[30:23]} + {2'd0, b[30:23]} - 10'd127;
    special_nan = a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
    special_inf = a_inf || b_inf;
    special_zero = a_zero || b_zero;
  end

  // stage one
  logic          s1_sign;
  logic [9:0]    s1_exponent;
  logic          s1_nan;
  logic          s1_inf;
  logic          s1_zero;
  logic [PW-1:0] s1_product;

  always_ff @(posedge clk) begin
    s1_sign <= a[31] ^ b[31];
    s1_exponent <= exponent_sum;
    s1_nan <= special_nan;
    s1_inf <= special_inf;
    s1_zero <= special_zero;
  end

  always_ff @(posedge clk) begin
    s1_product <= a_significand * b_significand;
  end

  // normalize
  logic [XW-1:0] wide;
  // verilator lint_off UNUSEDSIGNAL
  logic [23:0]   kept;
  // verilator lint_on UNUSEDSIGNAL
  logic          guard;
  logic          sticky;
  logic [9:0]    exponent;

  always_comb begin
    wide = {s1_product, {(XW-PW){1'b0}}};
    if (wide[XW-1]) begin
      kept = wide[XW-1 -: 24];
      guard = wide[XW-25];
      sticky = wide[XW-26:0] != '0;
      exponent = s1_exponent + 10'd1;
    end else begin
      kept = wide[XW-2 -: 24];
      guard = wide[XW-26];
      sticky = wide[XW-27:0] != '0;
      exponent = s1_exponent;
    end
  end

  // round and pack
  logic        round_up;
  logic [32:0] packed_sum;
  logic [31:0] result;

  always_comb begin
    round_up = guard && (sticky || kept[0]);
    packed_sum = {exponent, kept[22:0]} + {32'd0, round_up};

    if (s1_nan) begin
      result = 32'h7fc00000;
    end else if (s1_inf) begin
      result = {s1_sign, 8'hff, 23'd0};
    end else if (s1_zero) begin
      result = {s1_sign, 31'd0};
    end else if (packed_sum[32] || packed_sum[31:23] == 9'd0) begin
      result = {s1_sign, 31'd0};
    end else if (packed_sum[31:23] >= 9'd255) begin
      result = {s1_sign, 8'hff, 23'd0};
    end else begin
      result = {s1_sign, packed_sum[30:0]};
    end
  end

  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule
