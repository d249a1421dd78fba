module dab_drain #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,

  output logic [3:0]   drain_valid,
  output logic [7:0]   drain_addr,
  input  logic [3:0]   drain_data_valid,
  input  logic [511:0] drain_data,

  output logic         read_done,
  output logic         busy,

  output logic         s_drn_valid,
  output logic [127:0] s_drn_data,
  output logic         s_drn_last,
  input  logic         s_drn_ready,

  output logic [31:0]  count_drains
);

  localparam int POINTER = $clog2(DEPTH);

  // read sequencer, beat d is word d / 4 of bank d % 4
  logic             reading;
  logic [9:0]       read_index;
  logic             issue;
  logic [POINTER:0] outstanding;
  logic             pop;

  // A read goes out only when the drain buffer has room for its word, so
  // the word can never be lost, whatever the south port does.
  assign issue = reading & (outstanding < DEPTH[POINTER:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_index <= 10'd0;
      read_done <= 1'b0;
      outstanding <= '0;
    end else begin
      if (start) begin
        reading <= 1'b1;
      end else if (issue && read_index == 10'd1023) begin
        reading <= 1'b0;
      end
      if (issue) begin
        read_index <= read_index + 10'd1;
      end
      read_done <= issue & (read_index == 10'd1023);
      outstanding <= outstanding + {{POINTER{1'b0}}, issue} - {{POINTER{1'b0}}, pop};
    end
  end

  always_comb begin
    drain_valid = 4'd0;
    drain_valid[read_index[1:0]] = issue;
  end

  assign drain_addr = read_index[9:2];
  assign busy = reading | (outstanding != '0);

  // drain buffer
  logic [127:0]       entry [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic               push;
  logic [127:0]       returned;
  logic               output_load;

  assign push = |drain_data_valid;

  always_comb begin
    returned = '0;
    for (int b = 0; b < 4; b++) begin
      if (drain_data_valid[b]) begin
        returned = drain_data[128*b +: 128];
      end
    end
  end

  // the ready pin drives the output register load enable
  assign output_load = ~s_drn_valid | s_drn_ready;
  assign pop = output_load & (count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      count <= count + {{POINTER{1'b0}}, push} - {{POINTER{1'b0}}, pop};
      if (push) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= returned;
    end
  end

  // output register
  logic [9:0] send_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_drn_valid <= 1'b0;
      s_drn_last <= 1'b0;
      send_index <= 10'd0;
    end else if (output_load) begin
      s_drn_valid <= count != '0;
      s_drn_last <= (count != '0) & (send_index == 10'd1023);
      if (pop) begin
        send_index <= send_index + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      s_drn_data <= entry[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_drains <= 32'd0;
    end else if (s_drn_valid && s_drn_ready && s_drn_last) begin
      count_drains <= count_drains + 32'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> count < DEPTH[POINTER:0] || pop);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (drain_data_valid & (drain_data_valid - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> !reading);

endmodule
