module dab_pipe #(
  parameter int STAGES = 2,
  parameter int VALID_WIDTH = 1,
  parameter int DATA_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [VALID_WIDTH-1:0] valid_in,
  input  logic [DATA_WIDTH-1:0]  data_in,
  output logic [VALID_WIDTH-1:0] valid_out,
  output logic [DATA_WIDTH-1:0]  data_out
);

  if (STAGES == 0) begin : g_wire
    assign valid_out = valid_in;
    assign data_out = data_in;
  end else begin : g_stage
    logic [VALID_WIDTH-1:0] valid_stage [STAGES];
    logic [DATA_WIDTH-1:0] data_stage [STAGES];

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int i = 0; i < STAGES; i++) begin
          valid_stage[i] <= '0;
        end
      end else begin
        valid_stage[0] <= valid_in;
        for (int i = 1; i < STAGES; i++) begin
          valid_stage[i] <= valid_stage[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      data_stage[0] <= data_in;
      for (int i = 1; i < STAGES; i++) begin
        data_stage[i] <= data_stage[i-1];
      end
    end

    assign valid_out = valid_stage[STAGES-1];
    assign data_out = data_stage[STAGES-1];
  end

endmodule
