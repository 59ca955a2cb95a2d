// Missing-line interpolation of a decided block and its frame write beats.
module dei_interpolator (
  input  logic         clk,
  input  logic         rst_n,

  // FIELD
  input  logic         field_start,
  input  logic [6:0]   width,
  input  logic [9:0]   last_line,
  input  logic         parity,
  input  logic         frame_buffer,
  input  logic         stop,
  input  logic         start_wait,

  // DECIDED BLOCKS
  input  logic         decided,
  input  logic [15:0]  decided_vector,
  input  logic [15:0]  decided_cost,
  input  logic [6:0]   decided_row,
  input  logic [6:0]   decided_col,
  input  logic [12:0]  yc_blocks,
  input  logic [3:0]   yc_fill_row,

  // WINDOW BANKS
  output logic         prev_req,
  output logic [31:0]  prev_addr,
  input  logic         prev_grant,
  input  logic [191:0] prev_rdata,

  // CURRENT BLOCK SRAM
  output logic         cur_req,
  output logic [5:0]   cur_addr,
  input  logic         cur_grant,
  input  logic [63:0]  cur_rdata,

  // PROGRESS
  output logic [12:0]  prev_released,
  output logic [12:0]  yc_read_blocks,
  output logic [12:0]  yc_read_block,
  output logic         yc_read_busy,
  output logic [3:0]   yc_read_row,
  output logic [12:0]  blocks_written,
  output logic         written,
  output logic         written_paired,
  output logic [15:0]  written_cost,
  output logic         held,
  output logic         idle,

  // FRAME WRITE BEATS
  output logic         ew_valid,
  output logic         ew_first,
  output logic         ew_last,
  output logic [31:0]  ew_addr,
  output logic [31:0]  ew_strb,
  output logic [255:0] ew_data,
  input  logic         ew_ready
);

  // PENDING DECISION
  logic        pending;
  logic [15:0] pending_vector;
  logic [15:0] pending_cost;
  logic [6:0]  pending_row;
  logic [6:0]  pending_col;

  // BLOCK STATE
  typedef enum logic [2:0] {
    IDLE,
    READ,
    ALIGN,
    GATHER,
    MEDIAN
  } state_t;

  state_t             state;
  logic [12:0]        block;
  logic [6:0]         row;
  logic [3:0]         block_slot;
  logic               weave;
  logic [15:0]        block_cost;
  logic signed [1:0]  use_vy;
  logic               odd;
  logic signed [5:0]  gather_shift;
  logic [4:0]         gather_high;
  logic [4:0]         gather_high_even;  // gather index of the last Cb pixel
  logic               edge_case;
  logic [6:0]         ring_word;
  logic [5:2]         bit_offset;  // pixels and words are both multiples of four bits
  logic [3:0]         line;        // output line pair j, 8 after the first row
  logic [3:0]         read_count;  // reads issued for the current pair
  logic [2:0]         captures;
  logic [2:0]         gather_step;
  logic [2:0]         push_step;
  logic               frames_empty;

  logic signed [7:0]  start_vx;
  logic signed [1:0]  start_vy;
  logic               start_weave;
  logic signed [11:0] start_span;
  logic signed [11:0] start_high;
  logic [10:0]        start_read;
  logic               start_ok;

  assign start_weave = !pending_vector[10];
  assign start_vx    = start_weave ? 8'sd0 : (pending_vector[11] ? $signed(pending_vector[7:0]) >>> 1 : $signed(pending_vector[7:0]));
  assign start_vy    = start_weave ? 2'sd0 : $signed(pending_vector[9:8]);
  assign start_span  = $signed({1'b0, pending_col, 4'd0}) + 12'($signed({start_vx[7:1], 1'b0}));
  assign start_high  = $signed({1'b0, width, 4'd0}) - 12'sd17;

  always_comb begin
    if (start_span < 12'sd0 || start_high < 12'sd0) begin
      start_read = '0;
    end else if (start_span > start_high) begin
      start_read = 11'(start_high);
    end else begin
      start_read = 11'(start_span);
    end
  end

  assign start_ok = state == IDLE && pending && !stop && !start_wait && frames_empty && !push_busy;

  // The last Cb index is one below the last gather index in every case
  // (15 of 16, and 30 of 31 or 14 of 15 in a field one block wide or less).
  assign gather_high_even = gather_high - 5'd1;

  // Ring position of the first read pixel
  logic [12:0] block_next;
  logic [3:0]  slot_next;
  logic signed [4:0] start_delta;
  logic signed [5:0] start_slot_sum;
  logic [3:0]  start_slot;
  logic [7:0]  start_ring_pixel;
  logic [11:0] start_ring_bit;

  assign start_delta    = 5'(start_read[10:4]) - 5'(pending_col);
  assign start_slot_sum = 6'(slot_next) + 6'(start_delta);

  always_comb begin
    if (start_slot_sum < 6'sd0) begin
      start_slot = 4'(start_slot_sum + 6'sd12);
    end else if (start_slot_sum > 6'sd11) begin
      start_slot = 4'(start_slot_sum - 6'sd12);
    end else begin
      start_slot = 4'(start_slot_sum);
    end
  end

  assign start_ring_pixel = {start_slot, start_read[3:0]};
  assign start_ring_bit   = 12'(start_ring_pixel * 5'd20);

  // READ SEQUENCE
  // Line pair 0 first reads the current row above; every pair reads the
  // row below (five words) and the previous-field line (two reads). The
  // row and its ring slot are registered, worked out a cycle ahead below.
  logic [3:0]         cur_row;
  logic [2:0]         ring_slot;
  logic               row_ready;
  logic signed [10:0] prev_line;
  logic [3:0]         prev_row;
  logic               read_is_prev;
  logic [2:0]         read_word;
  logic [3:0]         reads_needed;

  assign reads_needed = (line == 4'd8) ? 4'd5 : 4'd7;
  assign read_is_prev = line != 4'd8 && read_count >= 4'd5;
  assign read_word    = 3'(read_count);
  assign prev_line    = $signed({1'b0, row, 3'd0}) + $signed({7'd0, line}) + 11'(use_vy);

  function automatic logic [9:0] clamp_line(input logic signed [10:0] field_line, input logic [9:0] bottom);
    if (field_line < 11'sd0) begin
      return '0;
    end else if (field_line > $signed({1'b0, bottom})) begin
      return bottom;
    end else begin
      return 10'(field_line);
    end
  endfunction

  assign prev_row = 4'(clamp_line(prev_line, last_line) - {row, 3'd0} + 10'd1);

  logic [6:0] prev_word_base;

  assign prev_word_base = ring_word + ((read_count == 4'd6) ? 7'd4 : 7'd0);

  assign cur_req  = state == READ && read_count < reads_needed && !read_is_prev && row_ready;
  assign cur_addr = 6'd32 + 6'(ring_slot * 3'd5) + 6'(read_word);
  assign prev_req = state == READ && read_count < reads_needed && read_is_prev;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [6:0] word;
      word = prev_word_base + 7'(2'(2'(bank) - prev_word_base[1:0]));
      if (word >= 7'd80) begin
        word = word - 7'd80;
      end
      prev_addr[8*bank +: 8] = 8'(prev_row * 5'd20) + 8'(word >> 2);
    end
  end

  logic read_issued;

  assign read_issued = (cur_req && cur_grant) || (prev_req && prev_grant);

  // CAPTURE
  // Read data returns two cycles after the request.
  logic       capture_valid [2];
  logic [3:0] capture_index [2];
  logic [1:0] capture_rotate [2];
  logic       above_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid[0] <= 1'b0;
      capture_valid[1] <= 1'b0;
    end else begin
      capture_valid[0] <= read_issued;
      capture_valid[1] <= capture_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    capture_index[0]  <= read_count;
    capture_rotate[0] <= ring_word[1:0];
    capture_index[1]  <= capture_index[0];
    capture_rotate[1] <= capture_rotate[0];
  end

  logic [319:0] row_above;
  logic [319:0] row_below;
  logic [383:0] prev_words;
  logic [191:0] prev_ordered;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      prev_ordered[48*j +: 48] = prev_rdata[48*int'(2'(2'(j) + capture_rotate[1])) +: 48];
    end
  end

  // The row above of the first pair is read into row_below as well and
  // moved up a cycle after its last word, so that row_above has a single
  // source. The first read of the next row lands two cycles later at the
  // earliest.
  always_ff @(posedge clk) begin
    if (capture_valid[1]) begin
      // Each word is written under a constant index: synthesis read an
      // indexed part-select on the left as a write of word 0 alone.
      if (capture_index[1] < 4'd5) begin
        for (int w = 0; w < 5; w++) begin
          if (capture_index[1] == 4'(w)) begin
            row_below[64*w +: 64] <= cur_rdata;
          end
        end
      end else begin
        if (capture_index[1] == 4'd6) begin
          prev_words[192 +: 192] <= prev_ordered;
        end else begin
          prev_words[0 +: 192] <= prev_ordered;
        end
      end
    end
    if (pair_load || above_copy) begin
      row_above <= row_below;
    end
  end

  // ALIGN AND GATHER
  // Interior spans need only the bit shift. Spans that cross a field
  // edge are gathered four pixels a cycle with clamped indices. Chroma
  // keeps its sample type at the edges, and because every span starts on
  // an even pixel the type follows the gather position.
  logic [339:0] aligned;
  logic [19:0]  source [17];
  logic [19:0]  gathered [17];

  assign aligned = 340'(prev_words >> {bit_offset, 2'd0});

  // The gather reads the aligned words directly rather than a registered
  // copy. The field words and the bit offset stay put from ALIGN to the end
  // of GATHER: no read is issued outside READ, and the offset is only set
  // when a block starts.
  always_comb begin
    for (int i = 0; i < 17; i++) begin
      source[i] = aligned[20*i +: 20];
    end
  end

  always_ff @(posedge clk) begin
    if (state == ALIGN) begin
      for (int i = 0; i < 17; i++) begin
        gathered[i] <= aligned[20*i +: 20];
      end
    end
    if (state == GATHER) begin
      for (int t = 0; t < 4; t++) begin
        logic signed [6:0] index;
        logic [4:0]        pick;
        logic [4:0]        chroma_pick;
        index = $signed({2'd0, gather_step, 2'(t)}) + 7'(gather_shift);
        if (index < 7'sd0) begin
          pick        = '0;
          chroma_pick = 5'(t % 2);
        end else if (index > $signed({2'd0, gather_high})) begin
          pick        = gather_high;
          chroma_pick = (t % 2 == 1) ? gather_high : gather_high_even;
        end else begin
          pick        = 5'(index);
          chroma_pick = 5'(index);
        end
        if (int'({gather_step, 2'(t)}) < 17) begin
          gathered[{gather_step, 2'(t)}] <= {source[chroma_pick][19:10], source[pick][9:0]};
        end
      end
    end
  end

  // MEDIAN
  // The three comparisons work on the inputs side by side, so no minimum
  // or maximum is built ahead of them.
  function automatic logic [9:0] median(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    logic a_below_b;
    logic b_below_c;
    logic a_below_c;
    a_below_b = a < b;
    b_below_c = b < c;
    a_below_c = a < c;
    if (a_below_b == b_below_c) begin
      return b;
    end else if (a_below_b == a_below_c) begin
      return c;
    end else begin
      return a;
    end
  endfunction

  // The line pair is held for the frame FIFO, so the reads of the next pair
  // can start while it drains.
  logic [319:0] missing;
  logic [639:0] pair;
  logic         pair_load;
  logic         push_busy;

  assign pair_load = state == MEDIAN && !push_busy;

  // CURRENT ROW
  // The row to read follows from the line, block row and block of the next
  // cycle. Row r of block b sits in ring slot (3 (b mod 2) + r) mod 6, at
  // word 32 + 5 slot. A row is read only once the fetch has written all of
  // it. The flag is a cycle late, which is safe because a written row stays
  // until the interpolator has read past it.
  logic               line_to_zero;
  logic [3:0]         line_next;
  logic [6:0]         row_next;
  logic [12:0]        block_use;
  logic signed [10:0] origin_next;
  logic [3:0]         read_row_next;
  logic [3:0]         cur_row_next;
  logic [3:0]         ring_sum;

  assign line_to_zero  = state == READ && capture_valid[1] && captures + 3'd1 == 3'(reads_needed) && line == 4'd8;
  assign line_next     = start_ok ? 4'd8 : line_to_zero ? 4'd0 : pair_load ? line + 4'd1 : line;
  assign row_next      = start_ok ? pending_row : row;
  assign block_use     = start_ok ? block_next : block;
  assign origin_next   = $signed({1'b0, row_next, 3'd0}) - $signed({10'd0, parity});
  assign read_row_next = (line_next == 4'd8) ? 4'd0 : line_next + 4'd1;
  assign cur_row_next  = 4'(clamp_line(origin_next + 11'(read_row_next), last_line) - 10'(origin_next));
  assign ring_sum      = (block_use[0] ? 4'd3 : 4'd0) + cur_row_next;

  always_ff @(posedge clk) begin
    cur_row   <= cur_row_next;
    ring_slot <= 3'((ring_sum >= 4'd6) ? ring_sum - 4'd6 : ring_sum);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ready  <= 1'b0;
      above_copy <= 1'b0;
    end else begin
      row_ready  <= yc_blocks > block_use || (yc_blocks == block_use && yc_fill_row > cur_row_next);
      above_copy <= line_to_zero;
    end
  end

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      logic [9:0] luma;
      logic [9:0] chroma;
      luma   = odd ? gathered[x + 1][9:0] : gathered[x][9:0];
      chroma = gathered[x][19:10];
      if (weave) begin
        missing[20*x +: 20] = {chroma, luma};
      end else begin
        missing[20*x +: 20] = {median(chroma, row_above[20*x + 10 +: 10], row_below[20*x + 10 +: 10]),
                               median(luma, row_above[20*x +: 10], row_below[20*x +: 10])};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_load) begin
      pair <= parity ? {row_below, missing} : {missing, row_above};
    end
  end

  // FRAME QWORD FIFO
  logic [63:0]  frame_queue [8];
  logic [2:1]   frame_write;   // pairs of qwords
  logic [2:2]   frame_read;    // beats
  logic [3:1]   frame_count;   // pairs of qwords
  logic         frame_room;
  logic         frame_pop;
  logic         beat_second;
  logic [3:0]   burst;
  logic [22:7]  burst_base;
  logic [2:2]   frame_read_next;
  logic         burst_open;      // first beat taken, second still owed

  assign frame_room = frame_count <= 3'd3;

  always_ff @(posedge clk) begin
    if (push_busy && frame_room) begin
      frame_queue[{frame_write, 1'b0}] <= pair[128*push_step +: 64];
      frame_queue[{frame_write, 1'b1}] <= pair[128*push_step + 64 +: 64];
    end
  end

  assign ew_valid = (frame_count == 3'd4 && !beat_second) || beat_second;
  assign ew_first = !beat_second;
  assign ew_last  = beat_second;
  assign ew_addr  = {2'd2, 1'b0, frame_buffer, 28'({burst_base, 7'd0}) + 28'({burst, 6'd0})};
  assign ew_strb  = '1;
  assign ew_data  = {frame_queue[{frame_read, 2'd3}], frame_queue[{frame_read, 2'd2}], frame_queue[{frame_read, 2'd1}], frame_queue[{frame_read, 2'd0}]};
  assign frame_pop = ew_valid && ew_ready;
  assign frame_read_next = frame_pop ? frame_read + 1'b1 : frame_read;
  assign burst_open      = frame_pop ? !beat_second : beat_second;
  assign frames_empty = frame_count == 3'd0 && !beat_second;
  assign idle         = state == IDLE && !pending && frames_empty && !push_busy;
  assign held         = pending;

  // The last beat of a block's last burst
  assign written        = frame_pop && beat_second && burst == 4'd9;
  assign written_paired = !weave;
  assign written_cost   = block_cost;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= 1'b0;
      state          <= IDLE;
      block_next     <= '0;
      slot_next      <= '0;
      prev_released  <= '0;
      yc_read_blocks <= '0;
      yc_read_block  <= '0;
      yc_read_busy   <= 1'b0;
      yc_read_row    <= '0;
      blocks_written <= '0;
      frame_write    <= '0;
      frame_read     <= '0;
      frame_count    <= '0;
      beat_second    <= 1'b0;
      burst          <= '0;
      push_busy      <= 1'b0;
      read_count     <= '0;
      captures       <= '0;
    end else if (field_start) begin
      pending        <= 1'b0;
      state          <= IDLE;
      block_next     <= '0;
      slot_next      <= '0;
      prev_released  <= '0;
      yc_read_blocks <= '0;
      yc_read_block  <= '0;
      yc_read_busy   <= 1'b0;
      yc_read_row    <= '0;
      blocks_written <= '0;
      frame_write    <= '0;
      frame_read     <= '0;
      frame_count    <= '0;
      beat_second    <= 1'b0;
      burst          <= '0;
      push_busy      <= 1'b0;
    end else begin
      if (decided) begin
        pending <= 1'b1;
      end else if (stop && state == IDLE) begin
        pending <= 1'b0;
      end

      // Frame beats
      frame_count <= frame_count + ((push_busy && frame_room) ? 3'd1 : 3'd0) - (frame_pop ? 3'd2 : 3'd0);
      if (push_busy && frame_room) begin
        frame_write <= frame_write + 2'd1;
        if (push_step == 3'd4) begin
          push_busy <= 1'b0;
        end
      end
      if (pair_load) begin
        push_busy <= 1'b1;
      end
      if (frame_pop) begin
        frame_read  <= frame_read + 1'b1;
        beat_second <= !beat_second;
        if (beat_second) begin
          if (written) begin
            burst          <= '0;
            blocks_written <= blocks_written + 13'd1;
          end else begin
            burst <= burst + 4'd1;
          end
        end
      end

      if (read_issued) begin
        read_count <= read_count + 4'd1;
        if (cur_req) begin
          yc_read_row <= cur_row;
          if (line == 4'd7 && read_count == 4'd4) begin
            yc_read_busy   <= 1'b0;
            yc_read_blocks <= yc_read_blocks + 13'd1;
          end
        end
      end

      case (state)
        IDLE: begin
          if (start_ok) begin
            state         <= READ;
            pending       <= decided;
            read_count    <= '0;
            captures      <= '0;
            yc_read_block <= block_next;
            yc_read_busy  <= 1'b1;
            yc_read_row   <= '0;
            if ((start_vx & 8'shFE) >= -8'sd64) begin
              prev_released <= block_next + 13'd1;
            end
          end
        end
        READ: begin
          if (capture_valid[1]) begin
            captures <= captures + 3'd1;
          end
          if (capture_valid[1] && captures + 3'd1 == 3'(reads_needed)) begin
            captures   <= '0;
            read_count <= '0;
            if (line == 4'd8) begin
              state <= READ;
            end else begin
              state <= ALIGN;
            end
          end
        end
        ALIGN: begin
          state <= edge_case ? GATHER : MEDIAN;
        end
        GATHER: begin
          if (gather_step == 3'd4) begin
            state <= MEDIAN;
          end
        end
        MEDIAN: begin
          if (pair_load) begin
            if (line == 4'd7) begin
              state         <= IDLE;
              prev_released <= block + 13'd1;
              block_next    <= block + 13'd1;
              slot_next     <= (block_slot == 4'd11) ? 4'd0 : block_slot + 4'd1;
            end else begin
              state <= READ;
            end
          end
        end
        default: state <= IDLE;
      endcase

      // On an abort the block in progress is dropped with its queued qwords,
      // because its rows may never be refilled. Only the second beat of a
      // burst already under way is still sent.
      if (stop && state != IDLE) begin
        state       <= IDLE;
        push_busy   <= 1'b0;
        frame_write <= {frame_read_next, 1'b0} + (burst_open ? 2'd2 : 2'd0);
        frame_count <= burst_open ? 3'd2 : 3'd0;
      end
    end
  end

  // Block parameters, pair counters and burst address
  always_ff @(posedge clk) begin
    if (decided) begin
      pending_vector <= decided_vector;
      pending_cost   <= decided_cost;
      pending_row    <= decided_row;
      pending_col    <= decided_col;
    end
    if (start_ok) begin
      block        <= block_next;
      row          <= pending_row;
      block_slot   <= slot_next;
      weave        <= start_weave;
      block_cost   <= pending_cost;
      use_vy       <= start_vy;
      odd          <= start_vx[0];
      gather_shift <= (start_span - $signed({1'b0, start_read}) < -12'sd20) ? -6'sd20
                    : (start_span - $signed({1'b0, start_read}) > 12'sd20) ? 6'sd20
                    : 6'(start_span - $signed({1'b0, start_read}));
      gather_high  <= ($signed({1'b0, width, 4'd0}) - 12'sd1 - $signed({1'b0, start_read}) < 12'sd16)
                    ? 5'($signed({1'b0, width, 4'd0}) - 12'sd1 - $signed({1'b0, start_read})) : 5'd16;
      edge_case    <= start_span != $signed({1'b0, start_read}) || start_high < 12'sd0;
      ring_word    <= 7'(start_ring_bit / 12'd48);
      bit_offset   <= 4'((start_ring_bit % 12'd48) >> 2);
      line         <= 4'd8;
      burst_base   <= 16'(pending_col) * 16'd340 + 16'(pending_row) * 16'd5;
    end
    if (line_to_zero) begin
      line <= '0;
    end
    if (pair_load) begin
      line <= line + 4'd1;
    end
    if (state == ALIGN) begin
      gather_step <= '0;
    end else if (state == GATHER) begin
      gather_step <= gather_step + 3'd1;
    end
    if (!push_busy) begin
      push_step <= '0;
    end else if (frame_room) begin
      push_step <= push_step + 3'd1;
    end
  end

  // A decided block waits for at most one other.
  always_ff @(posedge clk) begin
    if (rst_n && decided) begin
      assert (!pending || start_ok)
        else $error("decided block arrived with one still pending");
    end
  end

  // The queue holds one burst. A pair is pushed only while three qword
  // pairs or fewer are queued, and the second beat of a burst is offered
  // without a check, so it must find its four qwords.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (frame_count <= 3'd4)
        else $error("frame queue overflow");
      assert (!beat_second || frame_count >= 3'd2)
        else $error("second beat of a burst offered from a short frame queue");
    end
  end

  // The first row moves up before the next row arrives.
  always_ff @(posedge clk) begin
    if (rst_n && above_copy) begin
      assert (!capture_valid[1])
        else $error("row captured while the first row moves up");
    end
  end

  // The gather has no copy of its source words.
  always_ff @(posedge clk) begin
    if (rst_n && (state == ALIGN || state == GATHER)) begin
      assert (!capture_valid[1] && !start_ok)
        else $error("field words changed during the gather");
    end
  end

endmodule
