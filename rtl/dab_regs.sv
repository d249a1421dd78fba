module dab_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic        pready_reg,
  output logic [31:0] prdata,
  output logic        pslverr,

  input  logic        core_busy,
  input  logic        commit_ack,
  input  logic        count_ack,
  input  logic [31:0] count_snapshot,
  output logic        commit_req,
  output logic        count_req,
  output logic [2:0]  count_index,

  output logic [55:0] next_width,
  output logic [55:0] next_height,
  output logic [55:0] next_origin_x,
  output logic [55:0] next_origin_y,
  output logic [31:0] next_window_w,
  output logic [31:0] next_window_h,
  output logic [27:0] next_base
);

  localparam logic [31:0] BLOCK_ID = 32'h0DAB0001;

  // Signals from the core are not reset here, so that they still follow the
  // core through an APB reset and no stale acknowledge is seen afterwards.
  logic busy_seen;
  logic commit_ack_seen;
  logic count_ack_seen;

  dab_sync u_busy_sync (
    .clk(clk),
    .rst(1'b0),
    .d(core_busy),
    .q(busy_seen)
  );

  dab_sync u_commit_ack_sync (
    .clk(clk),
    .rst(1'b0),
    .d(commit_ack),
    .q(commit_ack_seen)
  );

  dab_sync u_count_ack_sync (
    .clk(clk),
    .rst(1'b0),
    .d(count_ack),
    .q(count_ack_seen)
  );

  // geometry registers
  logic [13:0] shape_w [4];
  logic [13:0] shape_h [4];
  logic [12:0] origin_x [4];
  logic [12:0] origin_y [4];
  logic [6:0]  window_w [4];
  logic [6:0]  window_h [4];
  logic [4:0]  base [4];

  for (genvar l = 0; l < 4; l++) begin : g_level_out
    assign next_width[14*l +: 14] = shape_w[l];
    assign next_height[14*l +: 14] = shape_h[l];
    assign next_origin_x[14*l +: 14] = {origin_x[l], 1'b0};
    assign next_origin_y[14*l +: 14] = {origin_y[l], 1'b0};
    assign next_window_w[8*l +: 8] = {window_w[l], 1'b0};
    assign next_window_h[8*l +: 8] = {window_h[l], 1'b0};
    assign next_base[7*l +: 7] = {base[l], 2'b00};
  end

  // address decode
  logic [9:0]  word;
  logic [1:0]  level;
  logic [1:0]  field;
  logic        is_id;
  logic        is_status;
  logic        is_commit;
  logic        is_geometry;
  logic        is_counter;
  logic        locked;
  logic        error;

  logic        slot_full;
  logic        recommit;
  logic [15:0] commits;
  logic        waiting;

  assign word = paddr[11:2];
  assign level = 2'(word[4:2] - 3'd1);
  assign field = word[1:0];
  assign is_id = word == 10'd0;
  assign is_status = word == 10'd1;
  assign is_commit = word == 10'd2;
  assign is_geometry = (word >= 10'd4) & (word <= 10'd19) & (field != 2'd3);
  assign is_counter = word[9:3] == 7'd8;
  assign locked = slot_full | busy_seen | commit_ack_seen;

  always_comb begin
    error = 1'b0;
    if (!(is_id || is_status || is_commit || is_geometry || is_counter)) begin
      error = 1'b1;
    end else if (pwrite && (is_id || is_counter)) begin
      error = 1'b1;
    end else if (pwrite && (is_commit || is_geometry) && locked) begin
      error = 1'b1;
    end else if (!pwrite && is_counter && busy_seen) begin
      error = 1'b1;
    end
  end

  // register images
  logic [31:0] shape_image;
  logic [31:0] origin_image;
  logic [31:0] window_image;
  logic [31:0] read_value;
  logic [29:0] byte_mask;
  logic [29:0] merged;

  assign shape_image = {2'b00, shape_h[level], 2'b00, shape_w[level]};
  assign origin_image = {2'b00, origin_y[level], 1'b0, 2'b00, origin_x[level], 1'b0};
  assign window_image = {9'd0, base[level], 2'b00, window_h[level], 1'b0, window_w[level], 1'b0};

  always_comb begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = BLOCK_ID;
    end else if (is_status) begin
      read_value = {commits, 13'd0, recommit, busy_seen, slot_full};
    end else if (is_geometry) begin
      case (field)
        2'd0: read_value = shape_image;
        2'd1: read_value = origin_image;
        default: read_value = window_image;
      endcase
    end
  end

  assign byte_mask = {{6{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};
  assign merged = (read_value[29:0] & ~byte_mask) | (pwdata[29:0] & byte_mask);

  // access sequence
  logic complete;
  logic start_access;
  logic write_access;
  logic commit_accept;
  logic recommit_clear;

  // An access whose setup phase fell in reset starts in its access phase
  // instead, so that it ends rather than hangs.
  assign complete = psel & penable & pready_reg;
  assign start_access = psel & ~pready_reg & ~waiting;
  assign write_access = start_access & pwrite & ~error;
  assign commit_accept = write_access & is_commit & pstrb[0] & pwdata[0];
  assign recommit_clear = write_access & is_status & pstrb[0] & pwdata[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      pready_reg <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      waiting <= 1'b0;
      count_index <= 3'd0;
    end else if (complete) begin
      pready_reg <= 1'b0;
      pslverr <= 1'b0;
    end else if (start_access) begin
      if (!pwrite && is_counter && !busy_seen) begin
        waiting <= 1'b1;
        count_index <= word[2:0];
      end else begin
        pready_reg <= 1'b1;
        pslverr <= error;
        prdata <= (error || pwrite) ? 32'd0 : read_value;
      end
    end else if (waiting) begin
      if (busy_seen) begin
        waiting <= 1'b0;
        pready_reg <= 1'b1;
        pslverr <= 1'b1;
        prdata <= 32'd0;
      end else if (count_req && count_ack_seen) begin
        waiting <= 1'b0;
        pready_reg <= 1'b1;
        pslverr <= 1'b0;
        prdata <= count_snapshot;
      end
    end
  end

  // counter snapshot request, raised only once the previous one has ended
  always_ff @(posedge clk) begin
    if (rst) begin
      count_req <= 1'b0;
    end else if (busy_seen || (count_req && count_ack_seen)) begin
      count_req <= 1'b0;
    end else if (waiting && !count_ack_seen) begin
      count_req <= 1'b1;
    end
  end

  // commit handshake and status
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_req <= 1'b0;
      slot_full <= 1'b0;
      recommit <= 1'b0;
      commits <= 16'd0;
    end else begin
      if (recommit_clear) begin
        recommit <= 1'b0;
      end
      if (busy_seen && commit_req) begin
        commit_req <= 1'b0;
        recommit <= 1'b1;
      end else if (commit_req && commit_ack_seen) begin
        commit_req <= 1'b0;
        commits <= commits + 16'd1;
      end else if (commit_accept) begin
        commit_req <= 1'b1;
      end
      if (commit_accept) begin
        slot_full <= 1'b1;
      end else if (busy_seen || (!commit_req && !commit_ack_seen)) begin
        slot_full <= 1'b0;
      end
    end
  end

  // geometry writes
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < 4; l++) begin
        shape_w[l] <= 14'd0;
        shape_h[l] <= 14'd0;
        origin_x[l] <= 13'd0;
        origin_y[l] <= 13'd0;
        window_w[l] <= 7'd0;
        window_h[l] <= 7'd0;
        base[l] <= 5'd0;
      end
    end else if (write_access && is_geometry) begin
      case (field)
        2'd0: begin
          shape_w[level] <= merged[13:0];
          shape_h[level] <= merged[29:16];
        end
        2'd1: begin
          origin_x[level] <= merged[13:1];
          origin_y[level] <= merged[29:17];
        end
        default: begin
          window_w[level] <= merged[7:1];
          window_h[level] <= merged[15:9];
          base[level] <= merged[22:18];
        end
      endcase
    end
  end

endmodule
