module dab_cnt_sync (
  input  logic         clk,
  input  logic         rst,
  input  logic         count_req,
  input  logic [2:0]   count_index,
  input  logic [255:0] counters,
  output logic         count_ack,
  output logic [31:0]  snapshot
);

  logic request;

  dab_sync u_request_sync (
    .clk(clk),
    .rst(rst),
    .d(count_req),
    .q(request)
  );

  // the index is stable while the request is high
  always_ff @(posedge clk) begin
    if (rst) begin
      count_ack <= 1'b0;
    end else if (request && !count_ack) begin
      count_ack <= 1'b1;
    end else if (!request) begin
      count_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request && !count_ack) begin
      snapshot <= counters[32*count_index +: 32];
    end
  end

endmodule
