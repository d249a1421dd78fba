module dab_window_ctl (
  input  logic        clk,
  input  logic        rst,

  output logic        core_busy,
  output logic        gate_force,
  output logic        lane_active,
  output logic        clear_valid,
  output logic [7:0]  clear_addr,

  input  logic        loaded,
  input  logic        load_busy,
  input  logic        slot_full,
  input  logic [3:0]  lane_retired,
  input  logic        drain_read_done,
  input  logic        drain_busy,

  output logic        window_swap,
  output logic        window_active,
  output logic        active_buffer,
  output logic        drain_start,

  input  logic [55:0] slot_width,
  input  logic [55:0] slot_height,
  input  logic [55:0] slot_origin_x,
  input  logic [55:0] slot_origin_y,
  input  logic [31:0] slot_window_w,
  input  logic [31:0] slot_window_h,
  input  logic [27:0] slot_base,

  output logic [55:0] level_width,
  output logic [55:0] level_height,
  output logic [55:0] level_origin_x,
  output logic [55:0] level_origin_y,
  output logic [31:0] level_window_w,
  output logic [31:0] level_window_h,
  output logic [27:0] level_base,

  output logic [31:0] count_windows
);

  // clear sweep, held from reset until 256 words are written
  logic [7:0] sweep_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_busy <= 1'b1;
      sweep_count <= 8'd0;
    end else if (core_busy) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_count == 8'd255) begin
        core_busy <= 1'b0;
      end
    end
  end

  assign clear_valid = core_busy & ~rst;
  assign clear_addr = sweep_count;
  assign gate_force = rst | core_busy;

  // window sequence
  logic       drain_ended;
  logic [3:0] retired;
  logic       all_retired;

  assign window_swap = ~core_busy & ~window_active & drain_ended & loaded & slot_full;
  assign all_retired = &(retired | lane_retired);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_ended <= 1'b0;
      window_active <= 1'b0;
      active_buffer <= 1'b0;
      retired <= 4'd0;
      drain_start <= 1'b0;
      count_windows <= 32'd0;
    end else begin
      drain_start <= 1'b0;
      if (core_busy && sweep_count == 8'd255) begin
        drain_ended <= 1'b1;
      end else if (window_swap) begin
        drain_ended <= 1'b0;
      end else if (drain_read_done) begin
        drain_ended <= 1'b1;
      end
      if (window_swap) begin
        window_active <= 1'b1;
        active_buffer <= ~active_buffer;
        count_windows <= count_windows + 32'd1;
      end else if (window_active && all_retired) begin
        window_active <= 1'b0;
        drain_start <= 1'b1;
      end
      if (window_active && all_retired) begin
        retired <= 4'd0;
      end else begin
        retired <= retired | lane_retired;
      end
    end
  end

  // geometry taken from the slot at a swap
  always_ff @(posedge clk) begin
    if (window_swap) begin
      level_width <= slot_width;
      level_height <= slot_height;
      level_origin_x <= slot_origin_x;
      level_origin_y <= slot_origin_y;
      level_window_w <= slot_window_w;
      level_window_h <= slot_window_h;
      level_base <= slot_base;
    end
  end

  // lane clock-gate request
  assign lane_active = gate_force | load_busy | drain_busy;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) drain_read_done |-> !window_active && !drain_ended);

endmodule
