module dab_cfg_sync (
  input  logic clk,
  input  logic rst,
  input  logic core_busy,
  input  logic commit_req,
  input  logic take,
  output logic slot_full,
  output logic commit_ack
);

  logic request;
  logic armed;

  dab_sync u_request_sync (
    .clk(clk),
    .rst(rst),
    .d(commit_req),
    .q(request)
  );

  // After a reset the slot opens only once the sweep has ended and the
  // request has been seen low, so a commit from before the reset is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      if (!core_busy && !request) begin
        armed <= 1'b1;
      end
      if (take) begin
        commit_ack <= 1'b1;
      end else if (!request) begin
        commit_ack <= 1'b0;
      end
    end
  end

  assign slot_full = armed & request & ~commit_ack;

endmodule
