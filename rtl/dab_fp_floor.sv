module dab_fp_floor (
  input  logic [31:0] value,
  output logic [31:0] floor_value,
  output logic [15:0] clamped,
  output logic        infinite
);

  logic        sign;
  logic [7:0]  exponent;
  logic [23:0] significand;
  logic [4:0]  shift;
  logic [23:0] fraction_mask;
  logic        fraction;
  logic [24:0] magnitude;
  logic [23:0] whole;

  always_comb begin
    sign = value[31];
    exponent = value[30:23];
    significand = {1'b1, value[22:0]};
    infinite = exponent == 8'hff && value[22:0] == 23'd0;

    // bits below the binary point, for 127 <= exponent < 150
    shift = 5'(8'd150 - exponent);
    fraction_mask = (24'd1 << shift) - 24'd1;
    fraction = (significand & fraction_mask) != 24'd0;
    magnitude = {1'b0, significand & ~fraction_mask};
    if (sign && fraction) begin
      magnitude = magnitude + (25'd1 << shift);
    end
    whole = significand >> shift;

    if (exponent == 8'd0) begin
      floor_value = {sign, 31'd0};
      clamped = 16'd0;
    end else if (exponent < 8'd127) begin
      floor_value = sign ? 32'hbf800000 : 32'd0;
      clamped = sign ? 16'hffff : 16'd0;
    end else if (exponent == 8'hff && !infinite) begin
      floor_value = value;
      clamped = 16'd0;
    end else if (exponent >= 8'd150) begin
      floor_value = value;
      clamped = sign ? 16'hfffe : 16'd16384;
    end else begin
      if (magnitude[24]) begin
        floor_value = {sign, exponent + 8'd1, 23'd0};
      end else begin
        floor_value = {sign, exponent, magnitude[22:0]};
      end
      if (exponent >= 8'd141) begin
        clamped = sign ? 16'hfffe : 16'd16384;
      end else if (!sign) begin
        clamped = {2'd0, whole[13:0]};
      end else if (whole == 24'd1 && !fraction) begin
        clamped = 16'hffff;
      end else begin
        clamped = 16'hfffe;
      end
    end
  end

endmodule
