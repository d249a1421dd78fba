module dab_sample_out #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         window_active,

  input  logic         issue_valid,
  output logic         issue_allow,

  input  logic         res_valid,
  input  logic [127:0] res_data,
  input  logic         res_last,

  output logic         n_sgr_valid,
  output logic [127:0] n_sgr_data,
  output logic         n_sgr_last,
  input  logic         n_sgr_ready,

  output logic [31:0]  count_samples,
  output logic [31:0]  count_queries,
  output logic [31:0]  count_out_of_window,
  output logic [31:0]  count_invalid
);

  localparam int POINTER = $clog2(DEPTH);

  logic [128:0]     entry [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0] count;
  logic [POINTER:0] outstanding;
  logic [POINTER:0] outstanding_next;
  logic             output_load;
  logic             pop;

  // the ready pin drives the output register load enable
  assign output_load = ~n_sgr_valid | n_sgr_ready;
  assign pop = output_load & (count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      count <= count + {{POINTER{1'b0}}, res_valid} - {{POINTER{1'b0}}, pop};
      if (res_valid) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid) begin
      entry[write_pointer] <= {res_last, res_data};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      n_sgr_valid <= 1'b0;
    end else if (output_load) begin
      n_sgr_valid <= count != '0;
    end
  end

  // last is a control output, so it is reset with the valid
  always_ff @(posedge clk) begin
    if (rst) begin
      n_sgr_last <= 1'b0;
    end else if (pop) begin
      n_sgr_last <= entry[read_pointer][128];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      n_sgr_data <= entry[read_pointer][127:0];
    end
  end

  // Each issued sample holds an entry until its result moves to the output
  // register, so a result never finds the buffer full.
  assign outstanding_next = outstanding + {{POINTER{1'b0}}, issue_valid} - {{POINTER{1'b0}}, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      issue_allow <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      issue_allow <= window_active & (outstanding_next < DEPTH[POINTER:0]);
    end
  end

  // event counters
  logic sent;

  assign sent = n_sgr_valid & n_sgr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_samples <= 32'd0;
      count_queries <= 32'd0;
      count_out_of_window <= 32'd0;
      count_invalid <= 32'd0;
    end else if (sent) begin
      count_samples <= count_samples + 32'd1;
      count_queries <= count_queries + {31'd0, n_sgr_last};
      count_out_of_window <= count_out_of_window + {31'd0, n_sgr_data[117]};
      count_invalid <= count_invalid + {31'd0, n_sgr_data[116]};
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) res_valid |-> count < DEPTH[POINTER:0] || pop);

endmodule
