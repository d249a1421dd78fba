module dab_fp_add #(
  parameter bit EARLY = 1'b0
) (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum,
  output logic [31:0] next_sum
);

  // unpack and order by exponent
  // The full magnitude compare is slow, so it only picks the sign and, for
  // equal exponents, which of the two differences is kept.
  typedef struct packed {
    logic [23:0] big_significand;
    logic [23:0] small_significand;
    logic [7:0]  big_exponent;
    logic [4:0]  shift;
    logic        subtract;
    logic        reversed;
    logic        sign;
    logic        zero_sign;
    logic        nan;
    logic        inf;
    logic        inf_sign;
  } order_t;

  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        a_larger;
  logic        a_exponent_larger;
  logic [7:0]  a_distance;
  logic [7:0]  b_distance;
  logic [7:0]  distance;
  order_t      order_now;
  order_t      order;

  always_comb begin
    a_zero = a[30:23] == 8'd0;
    b_zero = b[30:23] == 8'd0;
    a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
    b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;
    a_inf = a[30:23] == 8'hff && a[22:0] == 23'd0;
    b_inf = b[30:23] == 8'hff && b[22:0] == 23'd0;
    a_significand = {!a_zero, a[22:0] & {23{!a_zero}}};
    b_significand = {!b_zero, b[22:0] & {23{!b_zero}}};
    a_larger = a[30:0] >= b[30:0];
    a_exponent_larger = a[30:23] >= b[30:23];
    a_distance = a[30:23] - b[30:23];
    b_distance = b[30:23] - a[30:23];
    distance = a_exponent_larger ? a_distance : b_distance;

    order_now.big_significand = a_exponent_larger ? a_significand : b_significand;
    order_now.small_significand = a_exponent_larger ? b_significand : a_significand;
    order_now.big_exponent = a_exponent_larger ? a[30:23] : b[30:23];
    order_now.shift = distance > 8'd27 ? 5'd27 : distance[4:0];
    order_now.subtract = a[31] != b[31];
    order_now.reversed = a[31] != b[31] && !a_larger && a[30:23] == b[30:23];
    order_now.sign = a_larger ? a[31] : b[31];
    order_now.zero_sign = a[31] && b[31];
    order_now.nan = a_nan || b_nan || (a_inf && b_inf && a[31] != b[31]);
    order_now.inf = a_inf || b_inf;
    order_now.inf_sign = a_inf ? a[31] : b[31];
  end

  // With EARLY the operands come one cycle ahead and are ordered before a
  // register, which load enables.
  if (EARLY) begin : g_early
    always_ff @(posedge clk) begin
      if (load) begin
        order <= order_now;
      end
    end
  end else begin : g_direct
    assign order = order_now;
  end

  // align with guard, round and sticky, then add magnitudes
  logic [51:0] shifted;
  logic [26:0] aligned;
  logic [27:0] raw_ordered;
  logic [27:0] raw_reversed;
  logic [27:0] raw;

  always_comb begin
    shifted = {order.small_significand, 28'd0} >> order.shift;
    aligned = {shifted[51:26], shifted[25:0] != 26'd0};
    if (order.subtract) begin
      raw_ordered = {1'b0, order.big_significand, 3'd0} - {1'b0, aligned};
    end else begin
      raw_ordered = {1'b0, order.big_significand, 3'd0} + {1'b0, aligned};
    end
    raw_reversed = {1'b0, order.small_significand, 3'd0} - {1'b0, order.big_significand, 3'd0};
    raw = order.reversed ? raw_reversed : raw_ordered;
  end

  logic        s2_sign;
  logic        s2_zero_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_raw;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_sign <= order.sign;
    s2_zero_sign <= order.zero_sign;
    s2_exponent <= order.big_exponent;
    s2_raw <= raw;
    s2_nan <= order.nan;
    s2_inf <= order.inf;
    s2_inf_sign <= order.inf_sign;
  end

  // normalize, round and pack
  // A cancellation of two or more bits leaves an exact result, so only the
  // short shifts go through the rounding increment.
  logic        near;
  logic [4:0]  leading;
  // verilator lint_off UNUSEDSIGNAL
  logic [26:0] normal;
  logic [23:0] kept;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]  near_exponent;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [9:0]  far_exponent;
  logic [32:0] packed_sum;
  logic [31:0] result;

  always_comb begin
    near = s2_raw[27:25] == 3'd0;
    leading = 5'd27;
    for (int i = 0; i <= 24; i++) begin
      if (s2_raw[i]) begin
        leading = 5'(26 - i);
      end
    end
    normal = s2_raw[26:0] << leading;
    near_exponent = {2'd0, s2_exponent} - {5'd0, leading};

    if (s2_raw[27]) begin
      kept = s2_raw[27:4];
      guard = s2_raw[3];
      sticky = s2_raw[2:0] != 3'd0;
      far_exponent = {2'd0, s2_exponent} + 10'd1;
    end else if (s2_raw[26]) begin
      kept = s2_raw[26:3];
      guard = s2_raw[2];
      sticky = s2_raw[1:0] != 2'd0;
      far_exponent = {2'd0, s2_exponent};
    end else begin
      kept = s2_raw[25:2];
      guard = s2_raw[1];
      sticky = s2_raw[0];
      far_exponent = {2'd0, s2_exponent} - 10'd1;
    end
    round_up = guard && (sticky || kept[0]);
    packed_sum = {far_exponent, kept[22:0]} + {32'd0, round_up};

    if (s2_nan) begin
      result = 32'h7fc00000;
    end else if (s2_inf) begin
      result = {s2_inf_sign, 8'hff, 23'd0};
    end else if (s2_raw == 28'd0) begin
      result = {s2_zero_sign, 31'd0};
    end else if (near) begin
      if (near_exponent[9] || near_exponent == 10'd0) begin
        result = {s2_sign, 31'd0};
      end else begin
        result = {s2_sign, near_exponent[7:0], normal[25:3]};
      end
    end else if (packed_sum[32:23] == 10'd0) begin
      result = {s2_sign, 31'd0};
    end else if (packed_sum[32:23] >= 10'd255) begin
      result = {s2_sign, 8'hff, 23'd0};
    end else begin
      result = {s2_sign, packed_sum[30:0]};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

  assign next_sum = result;

endmodule
