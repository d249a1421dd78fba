module dab_cfg_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_busy,
  input  logic        commit_req,
  input  logic        take,
  output logic        slot_full,
  output logic        commit_ack,

  input  logic [55:0] next_width,
  input  logic [55:0] next_height,
  input  logic [55:0] next_origin_x,
  input  logic [55:0] next_origin_y,
  input  logic [31:0] next_window_w,
  input  logic [31:0] next_window_h,
  input  logic [27:0] next_base,

  output logic [55:0] slot_width,
  output logic [55:0] slot_height,
  output logic [55:0] slot_origin_x,
  output logic [55:0] slot_origin_y,
  output logic [31:0] slot_window_w,
  output logic [31:0] slot_window_h,
  output logic [27:0] slot_base
);

  logic request;
  logic armed;
  logic holding;
  logic capture;

  dab_sync u_request_sync (
    .clk(clk),
    .rst(rst),
    .d(commit_req),
    .q(request)
  );

  // After a reset the slot opens only once the sweep has ended and the
  // request has been seen low, so a commit from before the reset is dropped.
  assign capture = armed & request & ~holding & ~commit_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      holding <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      if (!core_busy && !request) begin
        armed <= 1'b1;
      end
      if (take || !request) begin
        holding <= 1'b0;
      end else if (capture) begin
        holding <= 1'b1;
      end
      if (take) begin
        commit_ack <= 1'b1;
      end else if (!request) begin
        commit_ack <= 1'b0;
      end
    end
  end

  assign slot_full = holding & request;

  // The geometry is copied when the request is first seen, while the register
  // file still holds it for the commit. An APB reset clears those registers at
  // once but reaches the core only as the request falls, so a swap in between
  // takes the copy.
  always_ff @(posedge clk) begin
    if (capture) begin
      slot_width <= next_width;
      slot_height <= next_height;
      slot_origin_x <= next_origin_x;
      slot_origin_y <= next_origin_y;
      slot_window_w <= next_window_w;
      slot_window_h <= next_window_h;
      slot_base <= next_base;
    end
  end

endmodule
