module dab_query_in #(
  parameter int CHANNELS_PER_CYCLE = 2,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             gate_force,

  input  logic                             n_qry_valid,
  input  logic [127:0]                     n_qry_data,
  input  logic                             n_qry_last,
  output logic                             query_ready,

  input  logic                             window_active,
  input  logic                             window_swap,

  output logic                             smp_valid,
  input  logic                             smp_ready,
  output logic                             smp_window_end,
  output logic [31:0]                      smp_loc_x,
  output logic [31:0]                      smp_loc_y,
  output logic [15:0]                      smp_weight,
  output logic [1:0]                       smp_level,
  output logic [1:0]                       smp_buffer,
  output logic [15:0]                      smp_tag,
  output logic [3:0]                       smp_index,
  output logic                             smp_last,

  input  logic                             issue_valid,
  input  logic [1:0]                       issue_buffer,
  input  logic                             issue_release,
  output logic                             bcast_valid,
  output logic [16*CHANNELS_PER_CYCLE-1:0] bcast_data,

  output logic [31:0]                      query_errors
);

  localparam int SLOT_CYCLES = 32 / CHANNELS_PER_CYCLE;
  localparam int BCAST_WIDTH = 16 * CHANNELS_PER_CYCLE;
  localparam int ENTRY_WIDTH = 106;
  localparam int QUEUE_POINTER = $clog2(QUEUE_DEPTH);

  localparam logic [3:0] OPCODE_QUERY = 4'd1;
  localparam logic [3:0] OPCODE_WINDOW_END = 4'd2;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_GRADIENT,
    PARSE_SAMPLE,
    PARSE_DROP
  } parse_state_t;

  // pin register
  logic         pin_transfer;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;

  assign pin_transfer = n_qry_valid & query_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pin_transfer;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= n_qry_data;
    beat_last <= n_qry_last;
  end

  // Window ends are spotted at the pin so that ready falls on the edge after
  // the window-end beat. The beat after any last beat is a header.
  logic pin_at_header;
  logic pin_window_end;
  logic end_pending;
  logic end_pending_next;

  assign pin_window_end = pin_transfer & pin_at_header & n_qry_last & (n_qry_data[127:124] == OPCODE_WINDOW_END);
  assign end_pending_next = (end_pending | pin_window_end) & ~window_swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_at_header <= 1'b1;
      end_pending <= 1'b0;
    end else begin
      if (pin_transfer) begin
        pin_at_header <= n_qry_last;
      end
      end_pending <= end_pending_next;
    end
  end

  // skid buffer
  logic [128:0] skid_entry [2];
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_write;
  logic         skid_read;
  logic         skid_push;
  logic         skid_pop;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         take;

  assign head_valid = beat_valid | (skid_count != 2'd0);
  assign head_data = (skid_count != 2'd0) ? skid_entry[skid_read][127:0] : beat_data;
  assign head_last = (skid_count != 2'd0) ? skid_entry[skid_read][128] : beat_last;

  assign skid_push = beat_valid & ~(take & (skid_count == 2'd0));
  assign skid_pop = take & (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_entry[skid_write] <= {beat_last, beat_data};
    end
  end

  // Ready rises only if the skid can hold every beat already on its way:
  // the beats kept after this edge plus one taken under the current ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      query_ready <= 1'b0;
    end else begin
      query_ready <= window_active & ~end_pending_next & ({1'b0, skid_count_next} + {2'b0, query_ready} <= 3'd1);
    end
  end

  // parser
  parse_state_t parse_state;
  logic [1:0]   gradient_beat;
  logic [4:0]   sample_count;
  logic [1:0]   current_buffer;
  logic [15:0]  current_tag;

  logic [3:0] opcode;
  logic       queue_space;
  logic       buffer_available;
  logic [1:0] free_buffer;
  logic       allocate;
  logic       close;
  logic       push_sample;
  logic       push_end;
  logic       parse_error;
  logic       gradient_write;

  logic [2:0] buffer_busy;
  logic [2:0] buffer_closed;
  logic [4:0] buffer_remaining [3];
  logic [2:0] buffer_release;

  logic [QUEUE_POINTER:0] queue_count;

  assign opcode = head_data[127:124];
  assign queue_space = queue_count != QUEUE_DEPTH[QUEUE_POINTER:0];
  assign buffer_available = ~&buffer_busy;

  always_comb begin
    free_buffer = 2'd0;
    if (!buffer_busy[0]) begin
      free_buffer = 2'd0;
    end else if (!buffer_busy[1]) begin
      free_buffer = 2'd1;
    end else begin
      free_buffer = 2'd2;
    end
  end

  always_comb begin
    take = 1'b0;
    allocate = 1'b0;
    close = 1'b0;
    push_sample = 1'b0;
    push_end = 1'b0;
    parse_error = 1'b0;
    gradient_write = 1'b0;
    if (head_valid) begin
      case (parse_state)
        PARSE_HEADER: begin
          if (opcode == OPCODE_QUERY && !head_last) begin
            take = buffer_available;
            allocate = buffer_available;
          end else if (opcode == OPCODE_WINDOW_END && head_last) begin
            take = queue_space;
            push_end = queue_space;
          end else begin
            take = 1'b1;
            parse_error = 1'b1;
          end
        end
        PARSE_GRADIENT: begin
          take = 1'b1;
          if (head_last) begin
            close = 1'b1;
            parse_error = 1'b1;
          end else begin
            gradient_write = 1'b1;
          end
        end
        PARSE_SAMPLE: begin
          if (sample_count[4]) begin
            take = 1'b1;
            parse_error = 1'b1;
          end else begin
            take = queue_space;
            push_sample = queue_space;
            close = queue_space & (head_last | (sample_count == 5'd15));
          end
        end
        default: begin
          take = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state <= PARSE_HEADER;
      gradient_beat <= 2'd0;
      sample_count <= 5'd0;
      current_buffer <= 2'd0;
    end else if (take) begin
      case (parse_state)
        PARSE_HEADER: begin
          if (allocate) begin
            parse_state <= PARSE_GRADIENT;
            current_buffer <= free_buffer;
            gradient_beat <= 2'd0;
            sample_count <= 5'd0;
          end else if (parse_error && !head_last) begin
            parse_state <= PARSE_DROP;
          end
        end
        PARSE_GRADIENT: begin
          gradient_beat <= gradient_beat + 2'd1;
          if (head_last) begin
            parse_state <= PARSE_HEADER;
          end else if (gradient_beat == 2'd3) begin
            parse_state <= PARSE_SAMPLE;
          end
        end
        PARSE_SAMPLE: begin
          if (head_last) begin
            parse_state <= PARSE_HEADER;
          end else if (sample_count[4]) begin
            parse_state <= PARSE_DROP;
          end
          if (!sample_count[4]) begin
            sample_count <= sample_count + 5'd1;
          end
        end
        default: begin
          if (head_last) begin
            parse_state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      current_tag <= head_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      query_errors <= 32'd0;
    end else if (parse_error) begin
      query_errors <= query_errors + 32'd1;
    end
  end

  // broadcast sequencer
  logic                           bcast_active;
  logic [1:0]                     bcast_buffer;
  logic [$clog2(SLOT_CYCLES)-1:0] bcast_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_active <= 1'b0;
      bcast_buffer <= 2'd0;
      bcast_index <= '0;
    end else if (issue_valid) begin
      bcast_active <= 1'b1;
      bcast_buffer <= issue_buffer;
      bcast_index <= '0;
    end else if (bcast_active) begin
      bcast_index <= bcast_index + 1'b1;
      if (bcast_index == SLOT_CYCLES[$clog2(SLOT_CYCLES)-1:0] - 1'b1) begin
        bcast_active <= 1'b0;
      end
    end
  end

  // A buffer is freed once its query is closed, every sample of it has been
  // issued and its last broadcast has ended. A query cut off at a seventeenth
  // sample is closed at its sixteenth, so its buffer is not lost.
  for (genvar b = 0; b < 3; b++) begin : g_buffer_state
    logic pushed;
    logic issued;

    assign pushed = push_sample & (current_buffer == b);
    assign issued = issue_valid & (issue_buffer == b);
    assign buffer_release[b] = buffer_busy[b] & buffer_closed[b] & (buffer_remaining[b] == 5'd0) & ~(bcast_active & (bcast_buffer == b));

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_busy[b] <= 1'b0;
        buffer_closed[b] <= 1'b0;
        buffer_remaining[b] <= 5'd0;
      end else begin
        if (allocate && free_buffer == b) begin
          buffer_busy[b] <= 1'b1;
          buffer_closed[b] <= 1'b0;
        end else if (buffer_release[b]) begin
          buffer_busy[b] <= 1'b0;
        end
        if (close && current_buffer == b) begin
          buffer_closed[b] <= 1'b1;
        end
        buffer_remaining[b] <= buffer_remaining[b] + {4'd0, pushed} - {4'd0, issued};
      end
    end
  end

  // output-gradient buffers, one clock gate per beat
  logic [511:0] buffer_channels [3];

  for (genvar g = 0; g < 12; g++) begin : g_gradient_store
    logic         write_enable;
    logic         gated_clk;
    logic [127:0] store;

    assign write_enable = gradient_write & (current_buffer == 2'(g / 4)) & (gradient_beat == 2'(g % 4));

    dab_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable | gate_force),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      store <= head_data;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_buffer_channels
    assign buffer_channels[b] = {g_gradient_store[4*b+3].store, g_gradient_store[4*b+2].store, g_gradient_store[4*b+1].store, g_gradient_store[4*b].store};
  end

  logic [511:0] broadcast_source;

  always_comb begin
    case (bcast_buffer)
      2'd1: broadcast_source = buffer_channels[1];
      2'd2: broadcast_source = buffer_channels[2];
      default: broadcast_source = buffer_channels[0];
    endcase
  end

  assign bcast_valid = bcast_active;
  assign bcast_data = broadcast_source[bcast_index*BCAST_WIDTH +: BCAST_WIDTH];

  // sample queue
  logic [ENTRY_WIDTH-1:0]   queue_entry [QUEUE_DEPTH];
  logic [QUEUE_POINTER-1:0] queue_write;
  logic [QUEUE_POINTER-1:0] queue_read;
  logic                     queue_push;
  logic                     queue_pop;
  logic [ENTRY_WIDTH-1:0]   queue_in;
  logic [ENTRY_WIDTH-1:0]   queue_head;

  assign queue_push = push_sample | push_end;
  assign queue_pop = smp_valid & smp_ready;
  assign queue_in = {push_end, head_data[31:0], head_data[63:32], head_data[79:64], head_data[81:80], current_buffer, current_tag, sample_count[3:0], head_last};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_count <= queue_count + {{QUEUE_POINTER{1'b0}}, queue_push} - {{QUEUE_POINTER{1'b0}}, queue_pop};
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= queue_in;
    end
  end

  assign queue_head = queue_entry[queue_read];
  assign smp_valid = queue_count != '0;
  assign {smp_window_end, smp_loc_x, smp_loc_y, smp_weight, smp_level, smp_buffer, smp_tag, smp_index, smp_last} = queue_head;

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) skid_count_next <= 2'd2);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) issue_valid |-> buffer_busy[issue_buffer] && buffer_remaining[issue_buffer] != 5'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) issue_valid && issue_release |-> buffer_closed[issue_buffer] && buffer_remaining[issue_buffer] == 5'd1);

endmodule
