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

  // The product is kept in carry-save form between the stages. Radix-4
  // Booth digits of b select the rows, and a tree of 3:2 counters of fixed
  // depth reduces them to two. For a long b the carry-propagate add goes with
  // the rounding.
  // A negative row is the complement of its multiple, and the 1 that
  // completes it sits in the empty low bits of the next row, since the top
  // digit of an unsigned b is never negative.
  localparam int DIGITS = BW / 2 + 1;

  logic [BW+2:0]     recode;
  logic [DIGITS-1:0] negative;
  logic [PW-1:0]     multiple;
  logic [PW-1:0]     rows [DIGITS];
  logic [PW-1:0]     next_rows [DIGITS];

  always_comb begin
    int count;
    recode = {2'b00, b_significand, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      negative[j] = recode[2*j+2];
      if (recode[2*j+1] != recode[2*j]) begin
        multiple = PW'(a_significand);
      end else if (recode[2*j+2] != recode[2*j+1]) begin
        multiple = PW'(a_significand) << 1;
      end else begin
        multiple = '0;
      end
      rows[j] = (negative[j] ? ~multiple : multiple) << (2 * j);
      if (j > 0) begin
        rows[j][2*j-2] = negative[j-1];
      end
    end

    count = DIGITS;
    while (count > 2) begin
      for (int i = 0; i < DIGITS; i++) begin
        next_rows[i] = '0;
      end
      for (int g = 0; g < count / 3; g++) begin
        next_rows[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        next_rows[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
      end
      for (int r = 0; r < count % 3; r++) begin
        next_rows[2*(count/3)+r] = rows[3*(count/3)+r];
      end
      rows = next_rows;
      count = 2 * (count / 3) + count % 3;
    end
  end

  // A short b leaves a shallow tree, which has time for the add too.
  if (BW <= 8) begin : g_sum_first
    always_ff @(posedge clk) begin
      s1_product <= rows[0] + rows[1];
    end
  end else begin : g_sum_later
    logic [PW-1:0] s1_sum;
    logic [PW-1:0] s1_carry;

    always_ff @(posedge clk) begin
      s1_sum <= rows[0];
      s1_carry <= rows[1];
    end

    assign s1_product = s1_sum + s1_carry;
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
