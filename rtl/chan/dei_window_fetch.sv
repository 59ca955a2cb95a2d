// Strip and current-block reads, parked-beat pulls and the beat drains into the window and block SRAMs.
module dei_window_fetch (
  input  logic         clk,
  input  logic         rst_n,

  // FIELD
  input  logic         field_start,
  input  logic         field_run,
  input  logic         stop,
  input  logic [6:0]   width,
  input  logic [9:0]   last_line,
  input  logic         parity,
  input  logic [12:0]  block_total,
  input  logic [1:0]   buffer_cur,
  input  logic [1:0]   buffer_prev,
  input  logic [1:0]   buffer_back,
  input  logic [6:0]   fenced_rows,

  // PASS AND INTERPOLATION PROGRESS
  input  logic [12:0]  pass_block,
  input  logic [12:0]  blocks_done,
  input  logic [12:0]  prev_released,
  input  logic [3:0]   within_64,
  input  logic [3:0]   within_48,
  input  logic [3:0]   within_32,
  input  logic [12:0]  yc_read_blocks,
  input  logic [12:0]  yc_read_block,
  input  logic         yc_read_busy,
  input  logic [3:0]   yc_read_row,

  // FETCH PROGRESS
  output logic [13:0]  strips_ready,
  output logic [12:0]  luma_block,
  output logic [4:0]   luma_count,
  output logic [12:0]  yc_blocks,
  output logic [3:0]   yc_fill_row,
  output logic         idle,

  // SIDE MESSAGES
  output logic         side_valid,
  output logic [2:0]   side_kind,
  output logic [27:0]  side_data,
  input  logic         side_ready,

  // BEATS
  input  logic         pv_valid,
  input  logic [255:0] pv_data,
  output logic         pv_ready,
  input  logic [4:0]   pv_free,
  input  logic         pk_valid,
  input  logic [1:0]   pk_stream,
  input  logic [255:0] pk_data,
  output logic         pk_ready,

  // WINDOW BANK FILL
  output logic [3:0]   prev_write,
  output logic [31:0]  prev_addr,
  output logic [191:0] prev_wdata,
  output logic [191:0] prev_wmask,

  // TWO-BACK FILL
  output logic         back_write,
  output logic [7:0]   back_addr,
  output logic [63:0]  back_wdata,
  input  logic         back_grant,

  // CURRENT BLOCK FILL
  output logic         cur_write,
  output logic [5:0]   cur_addr,
  output logic [63:0]  cur_wdata,
  input  logic         cur_grant
);

  localparam logic [1:0] STREAM_LUMA = 2'd0;
  localparam logic [1:0] STREAM_YC   = 2'd1;
  localparam logic [1:0] STREAM_PREV = 2'd2;
  localparam logic [1:0] STREAM_BACK = 2'd3;

  // PREVIOUS STRIP READS
  logic [13:0] prev_next;
  logic [6:0]  prev_row;
  logic [6:0]  prev_col;
  logic [3:0]  prev_slot;
  logic [9:0]  prev_first;
  logic [9:0]  prev_last;
  logic [4:0]  prev_lines;
  logic [4:0]  prev_beats;
  logic        prev_issue_ok;
  logic [27:0] prev_read;

  assign prev_first = (prev_row == 7'd0) ? 10'd0 : {prev_row, 3'd0} - 10'd1;
  assign prev_last  = ({prev_row, 3'd0} + 10'd9 > last_line) ? last_line : {prev_row, 3'd0} + 10'd9;
  assign prev_lines = 5'(prev_last - prev_first + 10'd1);
  assign prev_beats = 5'((7'(prev_first[1:0]) + 7'(prev_lines) * 7'd5 + 7'd3) >> 2);
  assign prev_read  = {prev_lines, prev_first, prev_col, buffer_prev, 2'd0, STREAM_PREV};

  // Two strips can be in flight, so that the round trip of one overlaps
  // the next. The READ of strip m goes from one block before the passes of
  // block m - 6, with the input FIFO empty or while strip m - 1 drains and
  // has its first beat in. That beat shows that the top has sent the READ
  // before, which is all that it keeps. The FIFO of 16 beats then takes
  // both: the strip that drains never holds more than seven, and the other
  // at most 15 while it waits for its ring slot.
  //
  // The strip m overwrites the ring slot of strip m - 12. The passes that
  // read it are done once block m - 6 is in passes, and the interpolation
  // of block m - 7 reads it with a vx of -65 or less, m - 8 with -49 or
  // less and m - 9 with -33 or less. Once prev_released is r, every block
  // up to r - 2 is interpolated and block r - 1 reads no further left than
  // -64, so the strip may drain at r of m - 6. At r of m - 7 or m - 8 it may
  // drain too once the blocks still open tested no such position, which the
  // pass control reports for its last four blocks. The test is registered
  // and is taken only a cycle after the draining strip changes. The facts
  // it rests on never turn false within a field, so the drain of a strip is
  // opened once. A stopped field reads the ring no more, and its strips
  // drain at once so that the FIFO is empty for the next field.
  logic [1:0]  prev_open;         // strips sent and not yet drained
  logic [6:0]  drain_col;
  logic        drain_open;
  logic        drain_settled;
  logic        drain_arrived;
  logic        drain_load;
  logic        drain_complete;
  logic        prev_sent_now;
  logic [4:0]  prev_beats_due;
  logic        prev_clear;
  logic [13:0] pass_gap;
  logic        reach_clear_1;
  logic        reach_clear_2;

  // Strip waiting behind the one that drains
  logic [4:0]  queued_beats;
  logic [4:0]  queued_lines;
  logic [1:0]  queued_skip;
  logic        queued_row_down;
  logic [3:0]  queued_slot;
  logic [6:0]  queued_col;

  assign pass_gap      = 14'(pass_block) + 14'd6 - prev_done;
  assign reach_clear_1 = (pass_gap == 14'd0 && drain_col >= 7'd5 && within_64[0] && within_48[1])
                      || (pass_gap == 14'd1 && drain_col >= 7'd4 && within_64[1] && within_48[2]);
  assign reach_clear_2 = (pass_gap == 14'd0 && drain_col >= 7'd5 && within_64[0] && within_48[1] && within_32[2])
                      || (pass_gap == 14'd1 && drain_col >= 7'd4 && within_64[1] && within_48[2] && within_32[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_clear <= 1'b0;
    end else if (field_start) begin
      prev_clear <= 1'b0;
    end else begin
      prev_clear <= prev_done < 14'd7 || 14'(prev_released) + 14'd7 > prev_done
                 || (14'(prev_released) + 14'd7 == prev_done && reach_clear_1)
                 || (14'(prev_released) + 14'd8 == prev_done && reach_clear_2);
    end
  end

  assign prev_issue_ok = field_run && !stop && prev_next < 14'(block_total)
                      && prev_next <= 14'(pass_block) + 14'd7
                      && ((prev_open == 2'd0 && pv_free == 5'd16)
                          || (prev_open == 2'd1 && drain_open && drain_arrived));
  assign prev_sent_now = side_valid && side_ready && side_is_prev;
  assign drain_load    = drain_complete || (prev_sent_now && prev_open == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_open    <= 1'b0;
      drain_settled <= 1'b0;
      drain_arrived <= 1'b0;
    end else if (field_start) begin
      drain_open    <= 1'b0;
      drain_settled <= 1'b0;
      drain_arrived <= 1'b0;
    end else begin
      drain_settled <= !drain_load;
      drain_arrived <= !drain_load && (drain_arrived || pv_valid);
      if (drain_load) begin
        drain_open <= 1'b0;
      end else if (drain_settled && prev_open != 2'd0
                   && ((prev_done <= 14'(pass_block) + 14'd6 && prev_clear) || stop)) begin
        drain_open <= 1'b1;
      end
    end
  end

  // PARKED READS
  // Order per block f: two-back strip f + 6, luma of f + 1, the lower Y/C
  // rows of f - 1, the upper Y/C rows of f. A Y/C strip is read in two
  // parts at ring row 6, because its rows from 6 on replace its own first
  // rows and wait for the interpolation of the block itself, which runs in
  // the next block's passes. The luma of the next block then queues behind
  // no rows that wait for the interpolation of the block in passes. At the
  // end of a row the Y/C goes first, because the luma of the next row waits
  // for its fence and would hold it back.
  typedef enum logic [2:0] {
    ITEM_INIT_BACK,
    ITEM_INIT_LUMA,
    ITEM_BACK,
    ITEM_YC,
    ITEM_LUMA,
    ITEM_END,
    ITEM_YC_LOW,
    ITEM_LAST_LOW
  } item_t;

  item_t       item;
  logic [13:0] back_next;
  logic [6:0]  back_row;
  logic [6:0]  back_col;
  logic [12:0] item_block;
  logic [6:0]  item_row;
  logic [6:0]  item_col;
  logic [6:0]  item_row_next;
  logic [6:0]  item_col_next;
  logic [6:0]  budget;

  logic        row_end;

  assign row_end       = item_col == width - 7'd1;
  assign item_col_next = row_end ? 7'd0 : item_col + 7'd1;
  assign item_row_next = row_end ? item_row + 7'd1 : item_row;

  logic [9:0]  park_first;
  logic [4:0]  park_lines;
  logic [1:0]  park_stream;
  logic [6:0]  park_col;
  logic [1:0]  park_plane;
  logic [1:0]  park_buffer;
  logic [1:0]  park_skip;
  logic [5:0]  park_qwords;
  logic [3:0]  park_rows_down;
  logic [4:0]  park_beats;
  logic        park_want;
  logic        park_ok;
  logic [12:0] park_block;
  logic [9:0]  back_last;
  logic [9:0]  yc_first;
  logic [9:0]  yc_bottom;
  logic [9:0]  yc_last;
  logic [4:0]  yc_lines;
  logic [3:0]  yc_rows_down;
  logic [4:0]  yc_upper_lines;
  logic        low_pending;     // lower rows of the last upper part still to read
  logic [9:0]  low_first;
  logic [4:0]  low_lines;
  logic [6:0]  low_col;
  logic [12:0] low_block;
  logic [3:0]  luma_lines;

  assign back_last = ({back_row, 3'd0} + 10'd8 > last_line) ? last_line : {back_row, 3'd0} + 10'd8;
  assign yc_first  = (parity && item_row != 7'd0) ? {item_row, 3'd0} - 10'd1 : {item_row, 3'd0};
  assign yc_bottom = {item_row, 3'd0} + (parity ? 10'd7 : 10'd8);
  assign yc_last   = (yc_bottom > last_line) ? last_line : yc_bottom;

  // Line counts of the Y/C and luma items. The item row settles at least a
  // cycle ahead of either read, so both counts are registered to keep the
  // clamp off the read budget path.
  // A Y/C strip is read only once every previous strip that its block's
  // passes need has been read. Its last rows wait for the block's own
  // interpolation, and the parked bursts behind it hold their tags at the
  // top, so a previous-strip READ sent after it could find no tag. The item
  // enters ITEM_YC from another item of the same block, so the registered
  // test is never stale.
  // The passes reach five columns right of the block, or to the row's end.
  logic        yc_strips_sent;
  logic [12:0] row_last;

  assign row_last = item_block - 13'(item_col) + 13'(width) - 13'd1;
  assign yc_rows_down = (parity && item_row == 7'd0) ? 4'd1 : 4'd0;
  assign yc_upper_lines = (yc_lines > 5'(4'd6 - yc_rows_down)) ? 5'(4'd6 - yc_rows_down) : yc_lines;

  always_ff @(posedge clk) begin
    yc_strips_sent <= prev_next > 14'(item_block) + 14'd5 || prev_next > 14'(row_last);
    yc_lines   <= 5'(yc_last - yc_first + 10'd1);
    luma_lines <= ({item_row_next, 3'd0} + 10'd7 > last_line) ? 4'(last_line - {item_row_next, 3'd0} + 10'd1) : 4'd8;
  end

  always_comb begin
    park_want      = 1'b0;
    park_ok        = 1'b0;
    park_stream    = STREAM_BACK;
    park_plane     = 2'd1;
    park_buffer    = buffer_back;
    park_col       = back_col;
    park_first     = (back_row == 7'd0) ? 10'd0 : {back_row, 3'd0} - 10'd1;
    park_lines     = 5'(back_last - park_first + 10'd1);
    park_rows_down = (back_row == 7'd0) ? 4'd1 : 4'd0;
    park_block     = 13'(back_next);
    case (item)
      ITEM_INIT_BACK, ITEM_BACK: begin
        park_want = back_next < 14'(block_total);
        park_ok   = 1'b1;
      end
      ITEM_INIT_LUMA, ITEM_LUMA: begin
        park_stream    = STREAM_LUMA;
        park_buffer    = buffer_cur;
        park_col       = (item == ITEM_LUMA) ? item_col_next : item_col;
        park_first     = {((item == ITEM_LUMA) ? item_row_next : item_row), 3'd0};
        park_lines     = (item == ITEM_LUMA) ? 5'(luma_lines) : 5'd8;
        park_rows_down = 4'd0;
        park_block     = (item == ITEM_LUMA) ? item_block + 13'd1 : item_block;
        park_want      = park_block < block_total;
        park_ok        = ((item == ITEM_LUMA) ? item_row_next : item_row) < fenced_rows;
      end
      ITEM_YC: begin
        park_stream    = STREAM_YC;
        park_plane     = 2'd0;
        park_buffer    = buffer_cur;
        park_col       = item_col;
        park_first     = yc_first;
        park_lines     = yc_upper_lines;
        park_rows_down = yc_rows_down;
        park_block     = item_block;
        park_want      = 1'b1;
        park_ok        = item_row < fenced_rows && yc_strips_sent;
      end
      ITEM_YC_LOW, ITEM_LAST_LOW: begin
        park_stream    = STREAM_YC;
        park_plane     = 2'd0;
        park_buffer    = buffer_cur;
        park_col       = low_col;
        park_first     = low_first;
        park_lines     = low_lines;
        park_rows_down = 4'd6;
        park_block     = low_block;
        park_want      = low_pending;
        park_ok        = 1'b1;
      end
      default: ;
    endcase
  end

  always_comb begin
    case (park_stream)
      STREAM_YC: begin
        park_skip   = park_first[1:0];
        park_qwords = 6'(park_lines * 5'd5);
      end
      STREAM_BACK: begin
        park_skip   = {park_first[0], 1'b0};
        park_qwords = {park_lines, 1'b0};
      end
      default: begin
        park_skip   = 2'd0;
        park_qwords = {park_lines, 1'b0};
      end
    endcase
  end

  assign park_beats = 5'((6'(park_skip) + park_qwords + 6'd3) >> 2);

  // Descriptors of parked reads, in issue order
  localparam int DEPTH = 5;

  // Pulls in flight cover the round trip to the top, which is near 20 cycles
  // for chan3 and longer while the top is busy. A beat holds its entry of
  // the transport's buffer until its last qword is written.
  localparam int PARKED_DEPTH = 5;

  logic [1:0]  desc_stream    [DEPTH];
  logic [3:0]  desc_beats     [DEPTH];   // at most 12 beats, see below
  logic [1:0]  desc_skip      [DEPTH];
  logic [5:0]  desc_qwords    [DEPTH];
  logic [3:0]  desc_rows_down [DEPTH];   // first ring row of a read
  logic        desc_last      [DEPTH];   // the read completes its strip
  logic [3:0]  desc_slot      [DEPTH];
  logic [12:0] desc_block     [DEPTH];
  logic [3:0]  desc_count;
  logic [2:0]  desc_write;
  logic [2:0]  desc_pull;
  logic [2:0]  desc_take;
  logic [3:0]  desc_unpulled;
  logic [4:0]  pulled_beats;
  logic [4:0]  taken_beats;
  logic [2:0]  pulls_open;

  logic        park_issue_ok;
  logic        pull_ok;
  logic        side_is_prev;
  logic        side_is_pull;
  logic        side_is_park;

  assign park_issue_ok = field_run && !stop && park_want && park_ok && desc_count < 4'(DEPTH)
                      && 7'(park_beats) + budget <= 7'd64;
  assign pull_ok       = desc_unpulled != 4'd0 && pulls_open != 3'(PARKED_DEPTH);

  always_comb begin
    side_is_prev = 1'b0;
    side_is_pull = 1'b0;
    side_is_park = 1'b0;
    if (prev_issue_ok) begin
      side_is_prev = 1'b1;
    end else if (pull_ok) begin
      side_is_pull = 1'b1;
    end else if (park_issue_ok) begin
      side_is_park = 1'b1;
    end
  end

  assign side_valid = side_is_prev || side_is_pull || side_is_park;
  assign side_kind  = side_is_pull ? 3'd1 : 3'd0;
  assign side_data  = side_is_prev ? prev_read
                    : side_is_pull ? 28'd0
                    : {park_lines, park_first, park_col, park_buffer, park_plane, park_stream};

  logic park_sent;
  logic pull_sent;
  logic pk_take;
  logic pk_last_of_desc;

  assign park_sent = side_valid && side_ready && side_is_park;
  assign pull_sent = side_valid && side_ready && side_is_pull;

  // Item sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item       <= ITEM_INIT_BACK;
      back_next  <= '0;
      back_row   <= '0;
      back_col   <= '0;
      item_block <= '0;
      item_row   <= '0;
      item_col   <= '0;
      low_pending <= 1'b0;
    end else if (field_start) begin
      item       <= ITEM_INIT_BACK;
      back_next  <= '0;
      back_row   <= '0;
      back_col   <= '0;
      item_block <= '0;
      item_row   <= '0;
      item_col   <= '0;
      low_pending <= 1'b0;
    end else if (field_run && !stop && (park_sent || !park_want)) begin
      if (item == ITEM_YC && park_sent) begin
        low_pending <= yc_lines > yc_upper_lines;
        low_first   <= yc_first + 10'(yc_upper_lines);
        low_lines   <= yc_lines - yc_upper_lines;
        low_col     <= item_col;
        low_block   <= item_block;
      end
      if ((item == ITEM_YC_LOW || item == ITEM_LAST_LOW) && park_sent) begin
        low_pending <= 1'b0;
      end
      if (item == ITEM_INIT_BACK || item == ITEM_BACK) begin
        if (park_want) begin
          back_next <= back_next + 14'd1;
          if (back_col == width - 7'd1) begin
            back_col <= '0;
            back_row <= back_row + 7'd1;
          end else begin
            back_col <= back_col + 7'd1;
          end
        end
      end
      case (item)
        ITEM_INIT_BACK: begin
          if (!park_want || back_next == 14'd5) begin
            item <= ITEM_INIT_LUMA;
          end
        end
        ITEM_INIT_LUMA: item <= ITEM_BACK;
        ITEM_BACK: item <= row_end ? ITEM_YC_LOW : ITEM_LUMA;
        ITEM_LUMA: item <= row_end ? ITEM_BACK : ITEM_YC_LOW;
        ITEM_YC_LOW: item <= ITEM_YC;
        ITEM_YC: item <= row_end ? ITEM_LUMA : ITEM_BACK;
        ITEM_LAST_LOW: item <= ITEM_END;
        default: ;
      endcase
      if ((item == ITEM_LUMA && row_end) || (item == ITEM_YC && !row_end)) begin
        if (item_block + 13'd1 >= block_total) begin
          item <= ITEM_LAST_LOW;
        end else begin
          item_block <= item_block + 13'd1;
          item_row   <= item_row_next;
          item_col   <= item_col_next;
        end
      end
    end
  end

  // Descriptor queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_count    <= '0;
      desc_write    <= '0;
      desc_pull     <= '0;
      desc_take     <= '0;
      desc_unpulled <= '0;
      pulled_beats  <= '0;
      taken_beats   <= '0;
      pulls_open    <= '0;
      budget        <= '0;
    end else begin
      if (park_sent) begin
        desc_write <= (desc_write == 3'(DEPTH - 1)) ? 3'd0 : desc_write + 3'd1;
      end
      if (pull_sent) begin
        if (pulled_beats + 5'd1 == 5'(desc_beats[desc_pull])) begin
          pulled_beats <= '0;
          desc_pull    <= (desc_pull == 3'(DEPTH - 1)) ? 3'd0 : desc_pull + 3'd1;
        end else begin
          pulled_beats <= pulled_beats + 5'd1;
        end
      end
      if (pk_take) begin
        if (pk_last_of_desc) begin
          taken_beats <= '0;
          desc_take   <= (desc_take == 3'(DEPTH - 1)) ? 3'd0 : desc_take + 3'd1;
        end else begin
          taken_beats <= taken_beats + 5'd1;
        end
      end
      desc_count    <= desc_count + 4'(park_sent) - 4'(pk_take && pk_last_of_desc);
      desc_unpulled <= desc_unpulled + 4'(park_sent) - 4'(pull_sent && pulled_beats + 5'd1 == 5'(desc_beats[desc_pull]));
      pulls_open    <= pulls_open + 3'(pull_sent) - 3'(pk_ready);
      budget        <= budget + (park_sent ? 7'(park_beats) : 7'd0) - 7'(pk_take);
    end
  end

  always_ff @(posedge clk) begin
    if (park_sent) begin
      desc_stream[desc_write]    <= park_stream;
      desc_beats[desc_write]     <= 4'(park_beats);
      desc_skip[desc_write]      <= park_skip;
      desc_qwords[desc_write]    <= park_qwords;
      desc_rows_down[desc_write] <= park_rows_down;
      desc_last[desc_write]      <= park_stream != STREAM_YC || item != ITEM_YC || yc_lines == yc_upper_lines;
      desc_slot[desc_write]      <= 4'(32'(park_block) % 12);
      desc_block[desc_write]     <= park_block;
    end
  end

  // PARKED BEAT WRITES
  // The head beat of the transport's buffer is written from where it stands,
  // into the current-block SRAM or the two-back SRAM, and is released with
  // its last qword.
  logic        cur_full;
  logic        cur_advance;
  logic [2:0]  cur_left;
  logic [1:0]  cur_at;
  logic [5:0]  cur_index;
  logic [5:0]  cur_total;
  logic        cur_luma;
  logic [12:0] cur_block;
  logic        cur_last;
  logic        back_full;
  logic        back_advance;
  logic [2:0]  back_left;
  logic [1:0]  back_at;
  logic [5:0]  back_index;
  logic [5:0]  back_total;
  logic        back_rows_down;
  logic [3:0]  back_slot;
  logic [12:0] back_block;
  logic        head_back;
  logic        head_first;
  logic [1:0]  head_skip;
  logic [5:0]  head_done;
  logic [2:0]  head_count;
  logic [5:0]  cur_next_index;
  logic [5:0]  back_next_index;

  assign head_back  = desc_stream[desc_take] == STREAM_BACK;
  assign head_first = taken_beats == 5'd0;
  assign head_skip  = head_first ? desc_skip[desc_take] : 2'd0;
  assign head_done  = head_back ? back_next_index : cur_next_index;
  assign head_count = (desc_qwords[desc_take] - head_done < 6'(3'd4 - 3'(head_skip)))
                    ? 3'(desc_qwords[desc_take] - head_done)
                    : 3'd4 - 3'(head_skip);
  assign pk_take         = pk_valid && desc_count != 4'd0 && !cur_full && !back_full;
  assign pk_ready        = (pk_take && head_count == 3'd0) || (cur_advance && cur_left == 3'd1)
                        || (back_advance && back_left == 3'd1);
  assign pk_last_of_desc = taken_beats + 5'd1 == 5'(desc_beats[desc_take]);

  // CURRENT-BLOCK SRAM
  // Luma of block b at 16 (b mod 2), so that the next block's luma can be
  // written while the passes read this one. Y/C rows in a ring of six rows
  // at 32 to 61: row r of block b in slot (3 (b mod 2) + r) mod 6, five words
  // a row. Row r then replaces row r + 3 of block b - 1, or row r - 6 of
  // block b, and is written only once the interpolator has read past that.
  // Y/C strips arrive in block order, so the strip being written is that of
  // block yc_blocks, and yc_row counts its rows written.
  logic        luma_allowed;
  logic        yc_allowed;
  logic [3:0]  yc_row;
  logic [2:0]  yc_col;
  logic [5:0]  yc_addr;
  logic        yc_read_same;
  logic        yc_read_before;

  assign luma_allowed   = cur_block <= 13'd1 || blocks_done + 13'd1 >= cur_block;
  assign yc_read_same   = yc_read_busy && yc_read_block == cur_block;
  assign yc_read_before = yc_read_busy && yc_read_block + 13'd1 == cur_block;
  assign yc_allowed     = (yc_row < 4'd6) ? yc_read_blocks >= cur_block || (yc_read_before && yc_read_row > yc_row + 4'd3)
                                          : yc_read_blocks > cur_block || (yc_read_same && yc_read_row > yc_row - 4'd6);
  assign yc_fill_row    = yc_row;

  // After an abort the qwords of the head beat are dropped unwritten.
  assign cur_write    = cur_full && !stop && (cur_luma ? luma_allowed : yc_allowed);
  assign cur_advance  = (cur_write && cur_grant) || (cur_full && stop);
  assign back_advance = (back_write && back_grant) || (back_full && stop);
  assign cur_addr  = cur_luma ? {1'b0, cur_block[0], cur_index[3:0]} : yc_addr;
  assign cur_wdata = pk_data[64*cur_at +: 64];

  // Two-back strip m replaces strip m - 12, which block m - 7 still reads.
  assign back_write = back_full && !stop && (back_block < 13'd12 || blocks_done + 13'd6 >= back_block);
  assign back_addr  = 8'(8'(4'(back_rows_down) + 4'(back_index >> 1)) * 8'd24) + 8'({back_slot, back_index[0]});
  assign back_wdata = pk_data[64*back_at +: 64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_full        <= 1'b0;
      cur_left        <= '0;
      cur_at          <= '0;
      cur_next_index  <= '0;
      back_full       <= 1'b0;
      back_left       <= '0;
      back_at         <= '0;
      back_next_index <= '0;
      luma_block      <= '0;
      luma_count      <= '0;
      yc_blocks       <= '0;
      yc_row          <= '0;
    end else if (field_start) begin
      cur_full        <= 1'b0;
      back_full       <= 1'b0;
      cur_next_index  <= '0;
      back_next_index <= '0;
      luma_block      <= '0;
      luma_count      <= '0;
      yc_blocks       <= '0;
      yc_row          <= '0;
    end else begin
      if (cur_advance) begin
        cur_at <= cur_at + 2'd1;
        if (cur_left == 3'd1) begin
          cur_full <= 1'b0;
        end
        cur_left <= cur_left - 3'd1;
        if (cur_luma) begin
          luma_count <= 5'(cur_index) + 5'd1;
        end else begin
          if (yc_col == 3'd4) begin
            yc_row <= yc_row + 4'd1;
          end
          if (cur_index + 6'd1 == cur_total && cur_last) begin
            yc_blocks <= yc_blocks + 13'd1;
            yc_row    <= '0;
          end
        end
      end
      if (back_advance) begin
        back_at <= back_at + 2'd1;
        if (back_left == 3'd1) begin
          back_full <= 1'b0;
        end
        back_left <= back_left - 3'd1;
      end
      if (pk_take && !head_back) begin
        cur_full <= head_count != 3'd0;
        cur_left <= head_count;
        cur_at   <= head_skip;
        if (pk_last_of_desc) begin
          cur_next_index <= '0;
        end else begin
          cur_next_index <= cur_next_index + 6'(head_count);
        end
        if (desc_stream[desc_take] == STREAM_LUMA && head_first) begin
          luma_block <= desc_block[desc_take];
          luma_count <= '0;
        end
        if (desc_stream[desc_take] == STREAM_YC && head_first) begin
          yc_row <= 4'(desc_rows_down[desc_take]);
        end
      end
      if (pk_take && head_back) begin
        back_full <= head_count != 3'd0;
        back_left <= head_count;
        back_at   <= head_skip;
        if (pk_last_of_desc) begin
          back_next_index <= '0;
        end else begin
          back_next_index <= back_next_index + 6'(head_count);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cur_advance) begin
      cur_index <= cur_index + 6'd1;
    end
    if (cur_advance && !cur_luma) begin
      yc_col  <= (yc_col == 3'd4) ? 3'd0 : yc_col + 3'd1;
      yc_addr <= (yc_addr == 6'd61) ? 6'd32 : yc_addr + 6'd1;
    end
    if (pk_take && !head_back && desc_stream[desc_take] == STREAM_YC && head_first) begin
      yc_col  <= '0;
      yc_addr <= 6'd32 + 6'(5 * ((3 * int'(yc_blocks[0]) + int'(desc_rows_down[desc_take])) % 6));
    end
    if (back_advance) begin
      back_index <= back_index + 6'd1;
    end
    if (pk_take && !head_back) begin
      cur_index     <= cur_next_index;
      cur_total     <= desc_qwords[desc_take];
      cur_luma      <= desc_stream[desc_take] == STREAM_LUMA;
      cur_block     <= desc_block[desc_take];
      cur_last      <= desc_last[desc_take];
    end
    if (pk_take && head_back) begin
      back_index     <= back_next_index;
      back_total     <= desc_qwords[desc_take];
      back_rows_down <= desc_rows_down[desc_take][0];
      back_slot      <= desc_slot[desc_take];
      back_block     <= desc_block[desc_take];
    end
  end

  // Two-back strips are complete when their last qword is written
  logic [13:0] back_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_done <= '0;
    end else if (field_start) begin
      back_done <= '0;
    end else if (back_advance && back_index + 6'd1 == back_total) begin
      back_done <= back_done + 14'd1;
    end
  end

  // PREVIOUS STRIP DRAIN
  // Beats are cut into 64-bit qwords, five to a line, and each line is
  // written to its ring slot in two cycles of four bank words.
  logic [63:0] queue [8];
  logic [3:0]  queue_count;
  logic [5:0]  prev_qwords_left;
  logic        prev_first_beat;
  logic [1:0]  prev_skip;
  logic [3:0]  prev_fill_slot;
  logic [3:0]  prev_fill_row;
  logic [4:0]  prev_lines_left;
  logic [13:0] prev_done;
  logic        pv_take;
  logic [2:0]  pv_count;
  logic [1:0]  pv_skip;
  logic        line_emit;
  logic        line_busy;
  logic        line_half;
  logic [319:0] line_data;
  logic [3:0]  line_slot;
  logic [3:0]  line_row;

  assign pv_skip   = prev_first_beat ? prev_skip : 2'd0;
  assign pv_count  = (prev_qwords_left < 6'(3'd4 - 3'(pv_skip))) ? 3'(prev_qwords_left) : 3'd4 - 3'(pv_skip);
  assign pv_take   = pv_valid && drain_open && queue_count <= 4'd4 && (prev_beats_due != 5'd0);
  assign pv_ready  = pv_take;
  assign line_emit = queue_count >= 4'd5 && (!line_busy || line_half);
  assign drain_complete = !line_emit && line_busy && line_half && prev_lines_left == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_next        <= '0;
      prev_row         <= '0;
      prev_col         <= '0;
      prev_slot        <= '0;
      prev_open        <= '0;
      prev_beats_due   <= '0;
      prev_qwords_left <= '0;
      prev_first_beat  <= 1'b0;
      prev_lines_left  <= '0;
      prev_done        <= '0;
      queue_count      <= '0;
      line_busy        <= 1'b0;
      line_half        <= 1'b0;
    end else if (field_start) begin
      prev_next        <= '0;
      prev_row         <= '0;
      prev_col         <= '0;
      prev_slot        <= '0;
      prev_open        <= '0;
      prev_beats_due   <= '0;
      prev_qwords_left <= '0;
      prev_lines_left  <= '0;
      prev_done        <= '0;
      queue_count      <= '0;
      line_busy        <= 1'b0;
      line_half        <= 1'b0;
    end else begin
      prev_open <= prev_open + {1'b0, prev_sent_now} - {1'b0, drain_complete};

      // The strip sent now drains next if none is open or the open one
      // completes in this cycle, else it waits behind it.
      if (prev_sent_now && (prev_open == 2'd0 || drain_complete)) begin
        prev_beats_due   <= prev_beats;
        prev_qwords_left <= 6'(prev_lines * 5'd5);
        prev_first_beat  <= 1'b1;
        prev_skip        <= prev_first[1:0];
        prev_lines_left  <= prev_lines;
        prev_fill_slot   <= prev_slot;
        prev_fill_row    <= (prev_row == 7'd0) ? 4'd1 : 4'd0;
        drain_col        <= prev_col;
      end else if (drain_complete) begin
        prev_beats_due   <= queued_beats;
        prev_qwords_left <= 6'(queued_lines * 5'd5);
        prev_first_beat  <= 1'b1;
        prev_skip        <= queued_skip;
        prev_lines_left  <= queued_lines;
        prev_fill_slot   <= queued_slot;
        prev_fill_row    <= {3'd0, queued_row_down};
        drain_col        <= queued_col;
      end

      if (prev_sent_now) begin
        prev_next        <= prev_next + 14'd1;
        prev_slot        <= (prev_slot == 4'd11) ? 4'd0 : prev_slot + 4'd1;
        if (prev_col == width - 7'd1) begin
          prev_col <= '0;
          prev_row <= prev_row + 7'd1;
        end else begin
          prev_col <= prev_col + 7'd1;
        end
      end
      if (pv_take) begin
        prev_beats_due   <= prev_beats_due - 5'd1;
        prev_qwords_left <= prev_qwords_left - 6'(pv_count);
        prev_first_beat  <= 1'b0;
      end
      queue_count <= queue_count - (line_emit ? 4'd5 : 4'd0) + (pv_take ? 4'(pv_count) : 4'd0);
      if (line_emit) begin
        line_busy       <= 1'b1;
        line_half       <= 1'b0;
        line_slot       <= prev_fill_slot;
        line_row        <= prev_fill_row;
        prev_fill_row   <= prev_fill_row + 4'd1;
        prev_lines_left <= prev_lines_left - 5'd1;
      end else if (line_busy) begin
        line_half <= !line_half;
        if (line_half) begin
          line_busy <= 1'b0;
          if (prev_lines_left == 5'd0) begin
            prev_done <= prev_done + 14'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prev_sent_now && prev_open == 2'd1 && !drain_complete) begin
      queued_beats    <= prev_beats;
      queued_lines    <= prev_lines;
      queued_skip     <= prev_first[1:0];
      queued_row_down <= prev_row == 7'd0;
      queued_slot     <= prev_slot;
      queued_col      <= prev_col;
    end
  end

  // A beat is taken only while fewer than five qwords wait, so it never
  // meets a line emit. Each entry selects its qword of the beat by index,
  // so that it sees a single four-way select rather than a chain of writes.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] offset;
      logic [1:0] source;
      offset = 3'(i) - 3'(queue_count);
      source = 2'(offset) + pv_skip;
      if (line_emit) begin
        if (i < 3) begin
          queue[i] <= queue[i + 5];
        end
      end else if (pv_take && queue_count <= 4'(i) && offset < pv_count) begin
        queue[i] <= pv_data[64*source +: 64];
      end
    end
    if (line_emit) begin
      for (int q = 0; q < 5; q++) begin
        line_data[64*q +: 64] <= queue[q];
      end
    end
  end

  // Line placement: slot s starts at bit 320s of the ring line
  // The offset in a bank word is 320s mod 48, which takes only the values 0,
  // 16 and 32, so the line is placed by a three-way select from a table of
  // the slots rather than by a shifter.
  logic [6:0]   line_word;
  logic [1:0]   line_phase;    // offset in a bank word, in 16-bit steps
  logic [383:0] line_placed;
  logic [383:0] line_mask;
  logic [191:0] half_data;
  logic [191:0] half_mask;
  logic [6:0]   half_word;

  always_comb begin
    case (line_slot)
      4'd0:    begin line_word = 7'd0; line_phase = 2'd0; end
      4'd1:    begin line_word = 7'd6; line_phase = 2'd2; end
      4'd2:    begin line_word = 7'd13; line_phase = 2'd1; end
      4'd3:    begin line_word = 7'd20; line_phase = 2'd0; end
      4'd4:    begin line_word = 7'd26; line_phase = 2'd2; end
      4'd5:    begin line_word = 7'd33; line_phase = 2'd1; end
      4'd6:    begin line_word = 7'd40; line_phase = 2'd0; end
      4'd7:    begin line_word = 7'd46; line_phase = 2'd2; end
      4'd8:    begin line_word = 7'd53; line_phase = 2'd1; end
      4'd9:    begin line_word = 7'd60; line_phase = 2'd0; end
      4'd10:   begin line_word = 7'd66; line_phase = 2'd2; end
      4'd11:   begin line_word = 7'd73; line_phase = 2'd1; end
      4'd12:   begin line_word = 7'd80; line_phase = 2'd0; end
      4'd13:   begin line_word = 7'd86; line_phase = 2'd2; end
      4'd14:   begin line_word = 7'd93; line_phase = 2'd1; end
      default: begin line_word = 7'd100; line_phase = 2'd0; end
    endcase
  end

  always_comb begin
    case (line_phase)
      2'd1:    line_placed = {48'd0, line_data, 16'd0};
      2'd2:    line_placed = {32'd0, line_data, 32'd0};
      default: line_placed = {64'd0, line_data};
    endcase
    case (line_phase)
      2'd1:    line_mask = {48'd0, {320{1'b1}}, 16'd0};
      2'd2:    line_mask = {32'd0, {320{1'b1}}, 32'd0};
      default: line_mask = {64'd0, {320{1'b1}}};
    endcase
  end

  assign half_data   = line_half ? line_placed[383:192] : line_placed[191:0];
  assign half_mask   = line_half ? line_mask[383:192] : line_mask[191:0];
  assign half_word   = line_word + (line_half ? 7'd4 : 7'd0);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] position;
      logic [6:0] word;
      position = 2'(2'(bank) - half_word[1:0]);
      word     = half_word + 7'(position);
      prev_addr[8*bank +: 8]    = 8'(line_row * 5'd20) + 8'(word >> 2);
      prev_wdata[48*bank +: 48] = half_data[48*position +: 48];
      prev_wmask[48*bank +: 48] = half_mask[48*position +: 48];
      prev_write[bank]          = line_busy && half_mask[48*position +: 48] != '0 && word < 7'd80;
    end
  end

  // PROGRESS
  assign strips_ready = (prev_done < back_done) ? prev_done : back_done;
  assign idle         = prev_open == 2'd0 && queue_count == 4'd0 && desc_count == 4'd0 && !cur_full && !back_full;

  // A descriptor holds at most 12 beats: nine Y/C lines of five qwords after
  // a skip of three, ten two-back lines of two qwords, or eight luma lines.
  // Only the lower part of a Y/C strip starts further down than one row.
  always_ff @(posedge clk) begin
    if (rst_n && park_sent) begin
      assert (park_beats <= 5'd12 && (park_rows_down <= 4'd1 || (park_stream == STREAM_YC && park_rows_down == 4'd6)))
        else $error("parked read of %0d beats, %0d rows down", park_beats, park_rows_down);
      assert (park_stream != STREAM_YC || park_lines + 5'(park_rows_down) <= 5'd9)
        else $error("Y/C read of %0d lines from ring row %0d", park_lines, park_rows_down);
    end
  end

  // An in-order FIFO of the transport never sees a beat it cannot take.
  always_ff @(posedge clk) begin
    if (rst_n && pk_valid && pk_take) begin
      assert (pk_stream == desc_stream[desc_take])
        else $error("parked beat of stream %0d, expected %0d", pk_stream, desc_stream[desc_take]);
    end
  end

endmodule
