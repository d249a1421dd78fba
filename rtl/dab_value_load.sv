module dab_value_load (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_busy,
  input  logic         active_buffer,
  input  logic         window_swap,

  input  logic         s_val_valid,
  input  logic [127:0] s_val_data,
  input  logic         s_val_last,
  output logic         load_ready,

  output logic [3:0]   load_valid,
  output logic         load_buffer,
  output logic [7:0]   load_addr,
  output logic [127:0] load_data,

  output logic         loaded,
  output logic         load_busy,
  output logic [31:0]  load_errors
);

  // pin register
  logic         pin_transfer;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;

  assign pin_transfer = s_val_valid & load_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pin_transfer;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_val_data;
    beat_last <= s_val_last;
  end

  // beat count and last-beat check
  logic [8:0] beat_count;
  logic [8:0] beat_count_next;
  logic       final_beat;
  logic       complete;
  logic       reject;

  assign final_beat = beat_count == 9'd511;
  assign complete = beat_valid & final_beat & beat_last;
  assign reject = beat_valid & (final_beat ^ beat_last);
  assign beat_count_next = (complete | reject) ? 9'd0 : beat_count + {8'd0, beat_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 9'd0;
      load_errors <= 32'd0;
    end else begin
      beat_count <= beat_count_next;
      if (reject) begin
        load_errors <= load_errors + 32'd1;
      end
    end
  end

  // The beat that completes a load is spotted at the pin, because ready must
  // be low on the edge after it. beat_count_next is the index it will get.
  logic pin_complete;
  logic full;
  logic full_next;

  assign pin_complete = pin_transfer & s_val_last & (beat_count_next == 9'd511);
  assign full_next = (full | pin_complete) & ~window_swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
      loaded <= 1'b0;
      load_ready <= 1'b0;
    end else begin
      full <= full_next;
      if (window_swap) begin
        loaded <= 1'b0;
      end else if (complete) begin
        loaded <= 1'b1;
      end
      load_ready <= ~full_next & ~core_busy;
    end
  end

  // Beat b writes word 8p + w of banks 2r and 2r + 1 in the shadow buffer.
  // The write never waits, so the pin register feeds the lanes directly.
  assign load_valid[0] = beat_valid & ~beat_count[3];
  assign load_valid[1] = beat_valid & ~beat_count[3];
  assign load_valid[2] = beat_valid & beat_count[3];
  assign load_valid[3] = beat_valid & beat_count[3];
  assign load_buffer = ~active_buffer;
  assign load_addr = {beat_count[8:4], beat_count[2:0]};
  assign load_data = beat_data;
  assign load_busy = beat_valid;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) window_swap |-> loaded && !beat_valid);

endmodule
