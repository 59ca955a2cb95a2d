// AXI read address side: READ messages and vector row loads into INCR bursts.
module dei_read_issue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // up-chain side messages
  input  logic             side_valid,
  input  logic [1:0]       side_chan,
  input  logic [2:0]       side_kind,
  input  logic [47:0]      side_data,

  // plane bases in 4 KB units
  input  logic [3:0][19:0] field_base,
  input  logic [3:0][19:0] luma_base,

  // single-beat vector row loads
  input  logic             vector_valid,
  input  logic [1:0]       vector_chan,
  input  logic [31:0]      vector_addr,
  output logic             vector_grant,

  // read-return buffer state
  input  logic [3:0][6:0]  reserved,
  input  logic [3:0][3:0]  tag_free,
  output logic             reserve_valid,
  output logic [1:0]       reserve_chan,
  output logic [4:0]       reserve_beats,
  output logic             tag_push,
  output logic [1:0]       tag_chan,
  output logic             tag_vector,
  output logic [1:0]       tag_stream,
  output logic [3:0]       tag_len,

  // AXI4 read address channel
  output logic [1:0]       axi_arid,
  output logic [31:0]      axi_araddr,
  output logic [7:0]       axi_arlen,
  output logic [2:0]       axi_arsize,
  output logic [1:0]       axi_arburst,
  output logic             axi_arvalid,
  input  logic             axi_arready
);

  // A partition has at most five parked READs open, so five entries hold
  // every parked READ that can wait here. Its one previous-strip READ
  // waits in a register of its own and goes ahead of them.
  localparam int QUEUE_DEPTH = 5;        // parked READ messages waiting per channel
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam logic [2:0] KIND_READ = 3'd0;
  localparam logic [1:0] STREAM_PREVIOUS = 2'd2;
  localparam logic [6:0] SHARE_BEATS = 7'd64;

  // READ MESSAGE REGISTER
  // READ messages enter the queues a cycle late, so that neither the
  // side bus's fan-out nor the write stall reaches the queue entries.
  logic        read_valid;
  logic [1:0]  read_chan;
  logic [27:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= side_valid && side_kind == KIND_READ;
    end
  end

  always_ff @(posedge clk) begin
    read_chan <= side_chan;
    read_data <= side_data[27:0];
  end

  // READ QUEUES
  logic [27:0] queue [4][QUEUE_DEPTH];
  logic [3:0][QUEUE_BITS-1:0] queue_write_ptr;
  logic [3:0][QUEUE_BITS-1:0] queue_read_ptr;
  logic [3:0][QUEUE_BITS:0]   queue_count;
  logic [3:0]      queue_push;
  logic [3:0]      queue_pop;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      queue_push[c] = read_valid && read_chan == 2'(c) && read_data[1:0] != STREAM_PREVIOUS;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_queue
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
      logic        entry_clk;
      logic [27:0] data;

      dei_clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_push[c] && queue_write_ptr[c] == QUEUE_BITS'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= read_data;
      end

      assign queue[c][e] = data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (queue_push[c]) begin
          queue_write_ptr[c] <= (queue_write_ptr[c] == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_write_ptr[c] + 1'b1;
        end
        if (queue_pop[c]) begin
          queue_read_ptr[c] <= (queue_read_ptr[c] == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_read_ptr[c] + 1'b1;
        end
        queue_count[c] <= queue_count[c] + (QUEUE_BITS+1)'(queue_push[c]) - (QUEUE_BITS+1)'(queue_pop[c]);
      end
    end
  end

  // PREVIOUS-STRIP READS
  // A parked READ that waits for room must not hold back the strip that
  // the passes wait for, so each channel's previous-strip READ waits here.
  logic [3:0]  prev_push;
  logic [3:0]  prev_pop;
  logic [3:0]  prev_waiting;
  logic [27:0] prev_entry [4];

  for (genvar c = 0; c < 4; c++) begin : gen_prev
    logic        entry_clk;
    logic [27:0] data;

    assign prev_push[c] = read_valid && read_chan == 2'(c) && read_data[1:0] == STREAM_PREVIOUS;

    dei_clock_gate u_gate (
      .clk         (clk),
      .enable      (prev_push[c]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= read_data;
    end

    assign prev_entry[c] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_waiting <= '0;
    end else begin
      prev_waiting <= (prev_waiting | prev_push) & ~prev_pop;
    end
  end

  // CHANNEL PICK
  logic [1:0] round_robin;
  logic       pick_valid;
  logic [1:0] pick_chan;
  logic [1:0] candidate;

  // Previous-strip READs of any channel go first.
  always_comb begin
    pick_valid = 1'b0;
    pick_chan = round_robin;
    candidate = round_robin;
    for (int i = 3; i >= 0; i--) begin
      candidate = round_robin + 2'(i);
      if (queue_count[candidate] != '0) begin
        pick_valid = 1'b1;
        pick_chan = candidate;
      end
    end
    for (int i = 3; i >= 0; i--) begin
      candidate = round_robin + 2'(i);
      if (prev_waiting[candidate]) begin
        pick_valid = 1'b1;
        pick_chan = candidate;
      end
    end
  end

  // BURST GENERATOR
  // Each burst takes a cycle to size and one to issue.
  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_VECTOR = 4'd1;
  localparam logic [3:0] STATE_LINE = 4'd2;
  localparam logic [3:0] STATE_START = 4'd3;
  localparam logic [3:0] STATE_END = 4'd4;
  localparam logic [3:0] STATE_CHECK = 4'd5;
  localparam logic [3:0] STATE_BURST = 4'd6;
  localparam logic [3:0] STATE_FETCH = 4'd7;
  localparam logic [3:0] STATE_SIZE = 4'd8;

  logic [3:0]  state;
  logic [1:0]  request_chan;
  logic [1:0]  request_stream;
  logic        request_luma;
  logic [1:0]  request_buffer;
  logic [6:0]  request_column;
  logic [9:0]  request_first;
  logic [4:0]  request_lines;
  logic [27:0] head_entry;
  logic        request_prev;
  logic        room_next;

  logic [16:0] line_index;
  logic [9:3]  byte_count;     // a multiple of 8 bytes
  logic [19:0] plane_base;
  logic [19:0] page;
  logic [19:0] buffer_offset;
  logic [22:0] start_byte;
  logic [4:0]  start_offset;
  logic [4:0]  beat_count;
  logic        room;

  logic [19:0] burst_page;
  logic [6:0]  burst_offset;
  logic [7:0]  burst_end;
  logic [4:0]  remaining;
  logic [7:0]  to_page_end;
  logic [4:0]  burst_len;
  logic [4:0]  burst_size;
  logic [19:0] next_page;
  logic [6:0]  next_offset;
  logic [4:0]  next_remaining;
  logic        last_burst;
  logic        ar_free;
  logic        ar_load;

  assign head_entry = request_prev ? prev_entry[request_chan] : queue[request_chan][queue_read_ptr[request_chan]];

  // The head entry stays in place until the check state pops it, so the
  // address steps read its fields directly. Only the stream is kept for
  // the bursts after the pop.
  assign request_luma = head_entry[2];
  assign request_buffer = head_entry[5:4];
  assign request_column = head_entry[12:6];
  assign request_first = head_entry[22:13];
  assign request_lines = head_entry[27:23];
  assign ar_free = ~axi_arvalid | axi_arready;

  always_comb begin
    case ({request_luma, request_buffer})
      3'b001: buffer_offset = 20'h0027E;
      3'b010: buffer_offset = 20'h004FC;
      3'b011: buffer_offset = 20'h0077A;
      3'b101: buffer_offset = 20'h000FF;
      3'b110: buffer_offset = 20'h001FE;
      3'b111: buffer_offset = 20'h002FD;
      default: buffer_offset = 20'd0;
    endcase
  end

  // The column adds a multiple of 544 lines, which is a multiple of 32, so
  // the offset of the READ in its first beat depends only on the low bits
  // of its first line.
  assign start_offset = request_luma ? {request_first[0], 4'd0} : {request_first[1:0], 3'd0};

  // A parked READ needs room for all its beats in the channel's share,
  // and every READ a tag for each of its bursts. A READ of at most 16
  // beats crosses at most one 4 KB boundary, so two tags are enough.
  // Room is judged a cycle ahead. That only errs on the safe side, because
  // nothing else takes tags or share in that cycle.
  always_comb begin
    room_next = (tag_free[request_chan] >= 4'd2);
    if (request_stream != STREAM_PREVIOUS) begin
      room_next = room_next && (7'(reserved[request_chan] + 7'(beat_count)) <= SHARE_BEATS);
    end
  end

  // 4 KB split
  always_comb begin
    to_page_end = 8'd128 - {1'b0, burst_offset};
    burst_len = remaining;
    if (burst_len > 5'd16) begin
      burst_len = 5'd16;
    end
    if ({3'd0, burst_len} > to_page_end) begin
      burst_len = to_page_end[4:0];
    end
  end

  assign burst_end = {1'b0, burst_offset} + {3'd0, burst_len};

  always_comb begin
    queue_pop = '0;
    prev_pop = '0;
    if (state == STATE_CHECK && room) begin
      queue_pop[request_chan] = !request_prev;
      prev_pop[request_chan] = request_prev;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      round_robin <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (vector_valid) begin
            state <= STATE_VECTOR;
          end else if (pick_valid) begin
            state <= STATE_FETCH;
            round_robin <= pick_chan + 2'd1;
          end
        end
        STATE_VECTOR: begin
          if (ar_free && tag_free[vector_chan] != 4'd0) begin
            state <= STATE_IDLE;
          end
        end
        STATE_FETCH: begin
          state <= STATE_LINE;
        end
        STATE_LINE: begin
          state <= STATE_START;
        end
        STATE_START: begin
          state <= STATE_END;
        end
        STATE_END: begin
          state <= STATE_CHECK;
        end
        STATE_CHECK: begin
          state <= room ? STATE_SIZE : STATE_IDLE;
        end
        STATE_SIZE: begin
          state <= STATE_BURST;
        end
        STATE_BURST: begin
          if (ar_free) begin
            state <= last_burst ? STATE_IDLE : STATE_SIZE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ADDRESS ARITHMETIC
  // One step a cycle: queue head, base select and line index, page, start
  // byte and beat count, room, then the page and offset of the first
  // burst. The base select and the page add sit in separate
  // cycles for timing.
  logic fetch_clk;
  logic line_clk;
  logic start_clk;
  logic end_clk;

  dei_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (state == STATE_IDLE || state == STATE_FETCH),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  dei_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (state == STATE_LINE),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  dei_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (state == STATE_START),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  dei_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (state == STATE_END),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (state == STATE_IDLE) begin
      request_chan <= pick_chan;
      request_prev <= prev_waiting[pick_chan];
    end else begin
      request_stream <= head_entry[1:0];
    end
  end

  always_ff @(posedge line_clk) begin
    line_index <= {1'b0, request_column, 9'd0} + {5'd0, request_column, 5'd0} + {7'd0, request_first};
    byte_count <= request_luma ? {1'b0, request_lines, 1'b0} : {request_lines, 2'd0} + {2'd0, request_lines};
    plane_base <= request_luma ? luma_base[request_chan] : field_base[request_chan];
  end

  // At most 21 beats, so five bits of the beat count are enough.
  always_ff @(posedge start_clk) begin
    page <= plane_base + buffer_offset;
    start_byte <= request_luma ? {2'd0, line_index, 4'd0} : {1'b0, line_index, 5'd0} + {3'd0, line_index, 3'd0};
    beat_count <= 5'((({6'd0, start_offset} + {1'b0, byte_count, 3'd0} - 11'd1) >> 5) + 11'd1);
  end

  always_ff @(posedge end_clk) begin
    room <= room_next;
  end

  // A burst ends at or before the 4 KB boundary, so the offset carries
  // into the page exactly when a burst ends on it. The state after the
  // burst is ready before AR is free, so that AXI ARREADY only selects it.
  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      burst_page <= page + {9'd0, start_byte[22:12]};
      burst_offset <= start_byte[11:5];
      remaining <= beat_count;
    end
    if (state == STATE_SIZE) begin
      burst_size <= burst_len;
      next_page <= burst_page + {19'd0, burst_end[7]};
      next_offset <= burst_end[6:0];
      next_remaining <= remaining - burst_len;
      last_burst <= (remaining == burst_len);
    end
    if (state == STATE_BURST && ar_free) begin
      burst_page <= next_page;
      burst_offset <= next_offset;
      remaining <= next_remaining;
    end
  end

  // AR REGISTER
  logic        ar_clk;
  logic [4:0]  ar_length;
  logic [31:5] ar_address;

  assign ar_load = ar_free && ((state == STATE_VECTOR && tag_free[vector_chan] != 4'd0) || state == STATE_BURST);
  assign vector_grant = ar_free && state == STATE_VECTOR && tag_free[vector_chan] != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  dei_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (state == STATE_VECTOR) begin
      axi_arid <= vector_chan;
      ar_address <= vector_addr[31:5];
      ar_length <= 5'd0;
    end else begin
      axi_arid <= request_chan;
      ar_address <= {burst_page, burst_offset};
      ar_length <= burst_size - 5'd1;
    end
  end

  assign axi_araddr = {ar_address, 5'd0};
  assign axi_arlen = {3'd0, ar_length};
  assign axi_arsize = 3'b101;
  assign axi_arburst = 2'b01;

  // BUFFER BOOKKEEPING
  assign reserve_valid = state == STATE_CHECK && room && request_stream != STREAM_PREVIOUS;
  assign reserve_chan = request_chan;
  assign reserve_beats = beat_count;
  assign tag_push = ar_load;
  assign tag_chan = (state == STATE_VECTOR) ? vector_chan : request_chan;
  assign tag_vector = (state == STATE_VECTOR);
  assign tag_stream = request_stream;
  assign tag_len = (state == STATE_VECTOR) ? 4'd0 : 4'(burst_size - 5'd1);

  // QUEUE CHECK
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst_n && queue_push[c] && !queue_pop[c]) begin
        assert (queue_count[c] < (QUEUE_BITS+1)'(QUEUE_DEPTH))
          else $error("channel %0d: READ queue overflow", c);
      end
      if (rst_n && prev_push[c]) begin
        assert (!prev_waiting[c])
          else $error("channel %0d: a second previous-strip READ", c);
      end
    end
  end

endmodule
