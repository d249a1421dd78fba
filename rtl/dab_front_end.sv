module dab_front_end #(
  parameter int CHANNELS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         gate_force,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         smp_window_end,
  input  logic [31:0]  smp_loc_x,
  input  logic [31:0]  smp_loc_y,
  input  logic [15:0]  smp_weight,
  input  logic [1:0]   smp_level,
  input  logic [1:0]   smp_buffer,
  input  logic [15:0]  smp_tag,
  input  logic [3:0]   smp_index,
  input  logic         smp_last,

  input  logic [55:0]  level_width,
  input  logic [55:0]  level_height,
  input  logic [55:0]  level_origin_x,
  input  logic [55:0]  level_origin_y,
  input  logic [31:0]  level_window_w,
  input  logic [31:0]  level_window_h,
  input  logic [27:0]  level_base,

  input  logic         issue_allow,
  output logic         issue_valid,
  output logic [1:0]   issue_buffer,
  output logic         issue_release,

  output logic         cmd_valid,
  output logic         cmd_window_end,
  output logic [3:0]   cmd_enable,
  output logic [19:0]  cmd_pixel,
  output logic [127:0] cmd_coef,

  output logic         side_valid,
  output logic [127:0] side_weights,
  output logic [127:0] side_fractions,
  output logic [63:0]  side_scales,
  output logic [1:0]   side_parity,
  output logic [2:0]   side_flags,
  output logic [15:0]  side_tag,
  output logic [3:0]   side_index,
  output logic         side_last
);

  localparam int SLOT = 32 / CHANNELS_PER_CYCLE;
  localparam int LAST_STEP = 15;

  localparam logic [31:0] MINUS_HALF = 32'hbf000000;
  localparam logic [31:0] ONE = 32'h3f800000;

  function automatic logic [31:0] to_float(input logic [13:0] number);
    logic [4:0]  leading;
    logic [12:0] normal;
    leading = 5'd0;
    for (int i = 0; i < 14; i++) begin
      if (number[i]) begin
        leading = 5'(13 - i);
      end
    end
    normal = 13'(number << leading);
    if (number == 14'd0) begin
      return 32'd0;
    end
    return {1'b0, 8'(8'd140 - {3'd0, leading}), normal, 10'd0};
  endfunction

  // phase of the slot grid, kept on the free clock so that slots stay even across idle time
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // clock gate
  logic gated_clk;
  logic prep_busy;
  logic ready_valid;
  logic [5:0] slot_timer;
  logic token_pending;
  logic gate_enable;

  assign gate_enable = smp_valid || prep_busy || ready_valid || issue_valid || token_pending || cmd_valid || slot_timer != 6'd0 || gate_force;

  dab_clock_gate clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // intake
  logic        accept;
  logic        prep_done;
  logic        held;
  logic        push;
  logic        pop;
  logic [15:0] step;
  logic        in_window_end;
  logic [7:0]  in_x_exponent;
  logic [31:0] in_loc_y;
  logic [31:0] in_weight;
  logic [1:0]  in_buffer;
  logic [15:0] in_tag;
  logic [3:0]  in_index;
  logic        in_last;
  logic [13:0] in_width;
  logic [13:0] in_height;
  logic [31:0] in_height_float;
  logic [13:0] in_origin_x;
  logic [13:0] in_origin_y;
  logic [7:0]  in_window_w;
  logic [7:0]  in_window_h;
  logic [4:0]  in_base;

  always_comb begin
    prep_done = prep_busy && (in_window_end || step[LAST_STEP]);
    push = prep_done && (!ready_valid || pop);
    smp_ready = !prep_busy || push;
    accept = smp_valid && smp_ready;
  end

  // a prepared sample waits in the step registers while the ready entry is taken
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      prep_busy <= 1'b0;
      held <= 1'b0;
      step <= 16'd1;
    end else if (accept) begin
      prep_busy <= 1'b1;
      held <= 1'b0;
      step <= 16'd1;
    end else if (push) begin
      prep_busy <= 1'b0;
    end else if (prep_done) begin
      held <= 1'b1;
    end else if (prep_busy) begin
      step <= step << 1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      in_window_end <= smp_window_end;
      in_x_exponent <= smp_loc_x[30:23];
      in_loc_y <= smp_loc_y;
      in_weight <= {smp_weight, 16'd0};
      in_buffer <= smp_buffer;
      in_tag <= smp_tag;
      in_index <= smp_index;
      in_last <= smp_last;
      in_width <= level_width[14*smp_level +: 14];
      in_height <= level_height[14*smp_level +: 14];
      in_height_float <= to_float(level_height[14*smp_level +: 14]);
      in_origin_x <= level_origin_x[14*smp_level +: 14];
      in_origin_y <= level_origin_y[14*smp_level +: 14];
      in_window_w <= level_window_w[8*smp_level +: 8];
      in_window_h <= level_window_h[8*smp_level +: 8];
      in_base <= level_base[7*smp_level+2 +: 5];
    end
  end

  // shared units, one operation each per step
  logic [31:0] wide_a;
  logic [31:0] wide_b;
  logic [31:0] wide_product;
  logic [31:0] narrow_a;
  logic [31:0] narrow_product;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_sum;
  logic [31:0] add_next;

  logic [31:0] x_value;
  logic [31:0] y_value;
  logic [31:0] x_floor;
  logic [31:0] y_floor;
  logic        x_infinite;
  logic        y_infinite;
  logic [15:0] x_start;
  logic [15:0] y_start;
  logic [31:0] lx;
  logic [31:0] ly;
  logic [31:0] hx;
  logic [31:0] hy;
  logic [31:0] width_scale;
  logic [31:0] height_scale;
  logic [31:0] weight [4];
  logic [31:0] coef [4];
  logic [31:0] fraction_now;

  // adder operand selects, registered one step ahead
  logic select_product;
  logic select_x;
  logic select_y;
  logic select_fraction;
  logic fraction_zero;

  always_ff @(posedge gated_clk) begin
    select_product <= step[1] || step[2];
    select_x <= step[4];
    select_y <= step[5];
    select_fraction <= step[6] || step[7];
    fraction_zero <= (step[6] && x_infinite) || (step[7] && y_infinite);
  end

  always_comb begin
    fraction_now = fraction_zero ? 32'd0 : add_sum;

    add_a = ({32{select_product}} & wide_product)
          | ({32{select_x}} & x_value)
          | ({32{select_y}} & y_value)
          | ({32{select_fraction}} & ONE);
    add_b = ({32{select_product}} & MINUS_HALF)
          | ({32{select_x}} & {!x_floor[31], x_floor[30:0]})
          | ({32{select_y}} & {!y_floor[31], y_floor[30:0]})
          | ({32{select_fraction}} & {!fraction_now[31], fraction_now[30:0]});

    narrow_a = wide_b;
    if (step[15:10] != 6'd0) begin
      narrow_a = wide_product;
    end
  end

  // The wide operands are chosen in the step before their own and held in
  // registers, so that no step decode sits in front of the 24 x 24 multiplier.
  // Steps 8 to 10 take the adder result as it enters add_sum.
  always_ff @(posedge gated_clk) begin
    if (accept) begin
      wide_a <= smp_loc_x;
      wide_b <= to_float(level_width[14*smp_level +: 14]);
    end else if (step[0]) begin
      wide_a <= in_loc_y;
      wide_b <= in_height_float;
    end else if (step[7]) begin
      wide_a <= y_infinite ? 32'd0 : add_next;
      wide_b <= fraction_now;
    end else if (step[8]) begin
      wide_a <= fraction_now;
      wide_b <= add_next;
    end else if (step[9]) begin
      wide_a <= add_next;
      wide_b <= lx;
    end else if (step[10]) begin
      wide_a <= add_sum;
      wide_b <= hx;
    end
  end

  dab_fp_mul #(
    .A_MANT(23),
    .B_MANT(23)
  ) wide_multiply (
    .clk(gated_clk),
    .a(wide_a),
    .b(wide_b),
    .product(wide_product)
  );

  dab_fp_mul #(
    .A_MANT(23),
    .B_MANT(7)
  ) narrow_multiply (
    .clk(gated_clk),
    .a(narrow_a),
    .b(in_weight),
    .product(narrow_product)
  );

  dab_fp_add add (
    .clk(gated_clk),
    .load(1'b1),
    .a(add_a),
    .b(add_b),
    .sum(add_sum),
    .next_sum(add_next)
  );

  // floor of x at step 4 and of y at step 5
  logic [31:0] floor_value;
  logic [15:0] floor_clamped;
  logic        floor_infinite;

  dab_fp_floor floor_unit (
    .value(add_sum),
    .floor_value(floor_value),
    .clamped(floor_clamped),
    .infinite(floor_infinite)
  );

  always_ff @(posedge gated_clk) begin
    if (step[2]) begin
      width_scale <= narrow_product;
    end
    if (step[3]) begin
      height_scale <= narrow_product;
    end
    if (step[4]) begin
      x_value <= add_sum;
      x_floor <= floor_value;
      x_start <= floor_clamped;
      x_infinite <= floor_infinite;
    end
    if (step[5]) begin
      y_value <= add_sum;
      y_floor <= floor_value;
      y_start <= floor_clamped;
      y_infinite <= floor_infinite;
    end
    if (step[7]) begin
      lx <= fraction_now;
    end
    if (step[8]) begin
      ly <= fraction_now;
    end
    if (step[9]) begin
      hx <= add_sum;
    end
    if (step[10]) begin
      hy <= add_sum;
      weight[3] <= wide_product;
    end
    if (step[11]) begin
      weight[2] <= wide_product;
    end
    if (step[12]) begin
      weight[1] <= wide_product;
      coef[3] <= narrow_product;
    end
    if (step[13]) begin
      weight[0] <= wide_product;
      coef[2] <= narrow_product;
    end
    if (step[14]) begin
      coef[1] <= narrow_product;
    end
    if (step[15] && !held) begin
      coef[0] <= narrow_product;
    end
  end

  // corners on the map and in the window, step 6
  logic signed [17:0] corner_x [2];
  logic signed [17:0] corner_y [2];
  logic signed [17:0] relative_x [2];
  logic signed [17:0] relative_y [2];
  logic [1:0]         on_x;
  logic [1:0]         on_y;
  logic [1:0]         in_x;
  logic [1:0]         in_y;
  logic [4:0]         half_x [2];
  logic [4:0]         half_y [2];

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      corner_x[d] = 18'(signed'(x_start)) + 18'(d);
      corner_y[d] = 18'(signed'(y_start)) + 18'(d);
      relative_x[d] = corner_x[d] - signed'({4'd0, in_origin_x});
      relative_y[d] = corner_y[d] - signed'({4'd0, in_origin_y});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step[6]) begin
      for (int d = 0; d < 2; d++) begin
        on_x[d] <= corner_x[d] >= 0 && corner_x[d] < signed'({4'd0, in_width});
        on_y[d] <= corner_y[d] >= 0 && corner_y[d] < signed'({4'd0, in_height});
        in_x[d] <= relative_x[d] >= 0 && relative_x[d] < signed'({10'd0, in_window_w});
        in_y[d] <= relative_y[d] >= 0 && relative_y[d] < signed'({10'd0, in_window_h});
        half_x[d] <= relative_x[d][5:1];
        half_y[d] <= relative_y[d][5:1];
      end
    end
  end

  // flags and pixel indexes, step 7
  logic       bad;
  logic [3:0] on_map;
  logic [3:0] in_window;
  logic       invalid;
  logic       off_map;
  logic       out_of_window;
  logic [3:0] corner_enable;
  logic [4:0] corner_pixel [4];

  always_comb begin
    bad = in_x_exponent == 8'hff || in_loc_y[30:23] == 8'hff;
    for (int k = 0; k < 4; k++) begin
      on_map[k] = on_x[k%2] && on_y[k/2];
      in_window[k] = in_x[k%2] && in_y[k/2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step[7]) begin
      for (int k = 0; k < 4; k++) begin
        corner_pixel[k] <= in_base + half_y[k/2] * in_window_w[5:1] + half_x[k%2];
      end
      invalid <= bad;
      off_map <= !bad && on_map != 4'hf;
      out_of_window <= !bad && (on_map & ~in_window) != 4'd0;
      corner_enable <= bad || (on_map & ~in_window) != 4'd0 ? 4'd0 : on_map;
    end
  end

  // ready entry, corners placed on their lanes
  typedef struct packed {
    logic         window_end;
    logic [1:0]   buffer;
    logic         last;
    logic [15:0]  tag;
    logic [3:0]   index;
    logic [2:0]   flags;
    logic [1:0]   parity;
    logic [3:0]   enable;
    logic [19:0]  pixel;
    logic [127:0] coef;
    logic [127:0] weights;
    logic [127:0] fractions;
    logic [63:0]  scales;
  } entry_t;

  entry_t entry;
  entry_t head;

  logic [31:0] coef_now [4];
  logic [1:0]  corner [4];

  always_comb begin
    coef_now[0] = held ? coef[0] : narrow_product;
    coef_now[1] = coef[1];
    coef_now[2] = coef[2];
    coef_now[3] = coef[3];
    entry.window_end = in_window_end;
    entry.buffer = in_buffer;
    entry.last = in_last;
    entry.tag = in_tag;
    entry.index = in_index;
    entry.flags = {off_map, out_of_window, invalid};
    entry.parity = {y_start[0], x_start[0]};
    for (int b = 0; b < 4; b++) begin
      corner[b] = 2'(b) ^ {y_start[0], x_start[0]};
      entry.enable[b] = corner_enable[corner[b]];
      entry.pixel[5*b +: 5] = corner_pixel[corner[b]];
      entry.coef[32*b +: 32] = coef_now[corner[b]];
    end
    entry.weights = {weight[3], weight[2], weight[1], weight[0]};
    entry.fractions = {ly, hy, lx, hx};
    entry.scales = {height_scale, width_scale};
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ready_valid <= 1'b0;
    end else if (push) begin
      ready_valid <= 1'b1;
    end else if (pop) begin
      ready_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      head <= entry;
    end
  end

  // slot issue on the even phase, command one cycle after issue_valid
  // The command fields come straight from the ready entry, which is kept until the command cycle.
  logic decide;
  logic decide_token;

  always_comb begin
    decide = ready_valid && !issue_valid && !token_pending && !cmd_valid && slot_timer <= 6'd1 && !phase;
    decide_token = decide && head.window_end;
    decide = decide && (head.window_end || issue_allow);
    pop = cmd_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      token_pending <= 1'b0;
      cmd_valid <= 1'b0;
      slot_timer <= 6'd0;
    end else begin
      issue_valid <= decide && !decide_token;
      token_pending <= decide_token;
      cmd_valid <= issue_valid || token_pending;
      if (decide) begin
        slot_timer <= 6'(SLOT);
      end else if (slot_timer != 6'd0) begin
        slot_timer <= slot_timer - 6'd1;
      end
    end
  end

  always_comb begin
    cmd_window_end = head.window_end;
    cmd_enable = head.enable;
    cmd_pixel = head.pixel;
    cmd_coef = head.coef;
    issue_buffer = head.buffer;
    issue_release = head.last;
    side_valid = issue_valid;
    side_weights = head.weights;
    side_fractions = head.fractions;
    side_scales = head.scales;
    side_parity = head.parity;
    side_flags = head.flags;
    side_tag = head.tag;
    side_index = head.index;
    side_last = head.last;
  end

endmodule
