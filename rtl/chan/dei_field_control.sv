// Field sequencing of the engine: field start and end messages, row fences and field statistics.
module dei_field_control (
  input  logic         clk,
  input  logic         rst_n,

  // PARAMETERS
  input  logic         p_enable,        // unused: a field that has started runs to its end
  input  logic [6:0]   p_width,
  input  logic [6:0]   p_height,
  input  logic [11:0]  p_pen_zero,
  input  logic [11:0]  p_pen_spatial,
  input  logic [11:0]  p_pen_temporal,
  input  logic [11:0]  p_pen_update,

  // INPUT PROGRESS
  input  logic         in_field_start,
  input  logic [15:0]  in_field_number,
  input  logic         in_parity,
  input  logic [9:0]   in_lines_done,
  input  logic         in_field_done,
  input  logic         in_abort,
  input  logic [3:0]   in_lane_status,
  input  logic [15:0]  in_bad_trs_count,

  // FIELD CONTEXT
  output logic         field_start,
  output logic         field_run,
  output logic         stop,
  output logic [6:0]   width,
  output logic [6:0]   height,
  output logic         parity,
  output logic [12:0]  block_total,
  output logic [11:0]  pen_zero,
  output logic [11:0]  pen_spatial,
  output logic [11:0]  pen_temporal,
  output logic [11:0]  pen_update,
  output logic         temporal_zero,
  output logic [1:0]   buffer_cur,
  output logic [1:0]   buffer_prev,
  output logic [1:0]   buffer_back,
  output logic         frame_buffer,
  output logic [6:0]   fenced_rows,

  // ENGINE PROGRESS
  input  logic [12:0]  blocks_written,
  input  logic         engine_idle,
  input  logic [31:0]  weave_count,
  input  logic [31:0]  paired_count,
  input  logic [31:0]  cost_sum,
  input  logic [15:0]  slot_longest,

  // SIDE MESSAGES
  output logic         side_valid,
  output logic [2:0]   side_kind,
  output logic [47:0]  side_data,
  input  logic         side_ready,
  input  logic         fence_done
);

  localparam logic [2:0] KIND_STAT        = 3'd4;
  localparam logic [2:0] KIND_FIELD_END   = 3'd5;
  localparam logic [2:0] KIND_FIELD_START = 3'd6;
  localparam logic [2:0] KIND_FENCE       = 3'd7;

  // FIELD RECORDS
  // Every field received and not yet taken keeps a record, oldest first,
  // so that a field reports its own parity and lane events however far
  // behind it is taken. A record is closed at the next field start with
  // values from the cycle before it, because the transport clears them
  // with that start. The newest record stays open while its field is
  // received. Field numbers are not kept: a field is numbered 0 when it
  // opens an enable and one above the field before it otherwise.
  localparam int RECORDS = 8;               // a power of two, so the indexes wrap

  logic        held_abort;
  logic [3:0]  held_status;
  logic [15:0] held_bad;
  logic        record_first [RECORDS];     // field 0 of an enable
  logic        record_parity [RECORDS];
  logic        record_abort [RECORDS];
  logic [3:0]  record_status [RECORDS];
  logic [15:0] record_bad [RECORDS];
  logic [3:0]  record_count;
  logic [2:0]  record_oldest;
  logic [2:0]  record_second;
  logic [2:0]  record_free;
  logic [2:0]  record_open;
  logic        record_push;
  logic        take;

  // Fields that arrive while every record is in use, and all that follow
  // them until they are taken, are only counted. They are reported lost
  // with LANE_STATUS 0, a count of 0 and parity alternating from the field
  // before. Those of the latest enable are numbered back from the field
  // being received, and older ones on from the field before. The newest
  // of them is received and reports live.
  logic [15:0] overrun;
  logic [15:0] live_number;
  logic        live_parity;

  assign record_push   = in_field_start && overrun == 16'd0 && record_count != 4'(RECORDS);
  assign record_second = record_oldest + 3'd1;
  assign record_open   = record_free - 3'd1;

  always_ff @(posedge clk) begin
    held_abort  <= in_abort;
    held_status <= in_lane_status;
    held_bad    <= in_bad_trs_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count  <= '0;
      record_oldest <= '0;
      record_free   <= '0;
      overrun       <= '0;
      live_number   <= '0;
      live_parity   <= 1'b0;
    end else begin
      if (record_push) begin
        record_count <= record_count + 4'd1;
        record_free  <= record_free + 3'd1;
      end else if (take && record_count != 4'd0) begin
        record_count  <= record_count - 4'd1;
        record_oldest <= record_second;
      end
      if (in_field_start && !record_push) begin
        overrun <= overrun + 16'd1;
      end else if (take && record_count == 4'd0) begin
        overrun <= overrun - 16'd1;
      end
      if (in_field_start) begin
        live_number <= in_field_number;
        live_parity <= in_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_first[record_free]  <= in_field_number == 16'd0;
      record_parity[record_free] <= in_parity;
    end
    if (in_field_start && overrun == 16'd0 && record_count != 4'd0) begin
      record_abort[record_open]  <= held_abort;
      record_status[record_open] <= held_status;
      record_bad[record_open]    <= held_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && in_field_start) begin
      assert (overrun != 16'hFFFF)
        else $error("count of unrecorded fields overflows");
    end
  end

  // FIELD STATE
  typedef enum logic [2:0] {
    IDLE,
    START,
    RUN,
    WAIT_END,
    STATS,
    END,
    FLUSH,
    FLUSH_WAIT
  } state_t;

  state_t      state;
  logic [15:0] number;
  logic        processed;
  logic        aborted;
  logic [2:0]  stat_index;
  logic        is_live;
  logic        ended;
  logic        lost;
  logic        taken_abort;              // closed values of the taken field
  logic [3:0]  taken_status;
  logic [15:0] taken_bad;
  logic [3:0]  report_status;
  logic [15:0] report_bad;
  logic        report_abort;
  logic [1:0]  later;
  logic [6:0]  rows_written;
  logic [12:0] row_end;
  logic [1:0]  prior_aborted;            // fields k-1 and k-2
  logic        prior_processed;          // field k-1

  assign is_live     = later == 2'd0;
  assign ended       = !is_live || in_field_done;
  assign lost        = later == 2'd3 || (later == 2'd2 && 11'(in_lines_done) + 11'd2 >= {1'b0, rows_written, 3'd0});
  assign report_status = is_live ? in_lane_status : taken_status;
  assign report_bad    = is_live ? in_bad_trs_count : taken_bad;
  assign report_abort  = is_live ? in_abort : taken_abort;

  // NEXT FIELD
  // A field is lost when it is taken once field k + 2 has started, since
  // its first block row is then unfinished. It is only stored and aborted.
  logic        head_recorded;
  logic        head_older;               // counted, of an earlier enable
  logic [15:0] head_number;
  logic        head_live;
  logic        head_abort;
  logic        head_lost;
  logic        head_ok;
  logic        head_parity;
  logic        head_one_later;           // exactly one field received after it
  logic [1:0]  next_buffer;
  logic [1:0]  head_distance;
  logic [1:0]  head_later;

  assign head_recorded  = record_count != 4'd0;
  assign head_older     = {1'b0, overrun} > {1'b0, live_number} + 17'd1;
  assign head_number    = head_recorded ? (record_first[record_oldest] ? 16'd0 : number + 16'd1)
                        : head_older ? number + 16'd1
                        : live_number - overrun + 16'd1;
  assign head_live      = head_recorded ? record_count == 4'd1 && overrun == 16'd0 : overrun == 16'd1;
  assign head_one_later = head_recorded ? (record_count == 4'd2 && overrun == 16'd0)
                                          || (record_count == 4'd1 && overrun == 16'd1)
                        : overrun == 16'd2;
  assign head_abort     = head_live ? in_abort : (head_recorded ? record_abort[record_oldest] : 1'b1);
  assign head_lost      = head_later[1];
  assign head_parity    = head_recorded ? record_parity[record_oldest] : (head_live ? live_parity : !parity);
  assign head_ok        = head_number >= 16'd2 && !head_abort && !prior_aborted[0] && !prior_aborted[1];

  // The live and closed records change with a field start, so the head
  // waits a cycle rather than be judged on them then.
  assign take = state == IDLE && (head_recorded || overrun != 16'd0) && !in_field_start;

  // The taken field's closed values, or its close while it is live
  always_ff @(posedge clk) begin
    if (take) begin
      taken_abort  <= head_recorded ? record_abort[record_oldest] : 1'b1;
      taken_status <= head_recorded ? record_status[record_oldest] : 4'd0;
      taken_bad    <= head_recorded ? record_bad[record_oldest] : 16'd0;
    end else if (in_field_start && !head_recorded && overrun == 16'd0) begin
      taken_abort  <= held_abort;
      taken_status <= held_status;
      taken_bad    <= held_bad;
    end
  end

  // FIELDS RECEIVED LATER
  // How far a field is behind is the count of field starts after it, not a
  // difference of field numbers, which a new enable restarts at 0. A later
  // field that writes the buffer of the field itself or of its previous
  // field raises the count to 3, and one that writes its two-back buffer to
  // 2, because restarted numbering can reach those buffers one or two fields
  // early. Without an enable between them the raise matches the count.
  logic [1:0]  start_distance;
  logic [1:0]  start_level;
  logic [1:0]  later_step;

  assign start_distance = in_field_number[1:0] - number[1:0];
  assign start_level    = (start_distance == 2'd0) ? 2'd3 : start_distance;
  assign later_step     = (later == 2'd3) ? later : later + 2'd1;

  // A head with one field after it is judged by that field's buffer
  assign next_buffer   = record_count < 4'd2 ? live_number[1:0]
                       : record_first[record_second] ? 2'd0
                       : head_number[1:0] + 2'd1;
  assign head_distance = next_buffer - head_number[1:0];
  assign head_later    = head_live ? 2'd0
                       : !head_one_later ? 2'd3
                       : head_distance == 2'd0 ? 2'd3
                       : head_distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      later <= '0;
    end else if (take) begin
      later <= head_later;
    end else if (in_field_start) begin
      later <= (later_step > start_level) ? later_step : start_level;
    end
  end

  // ROWS WRITTEN
  // Field k + 2 overwrites the two-back field of field k from line 0 on.
  // Field k is lost only once that reaches the lines its unfinished rows
  // still read (from 8r - 1), counting the line that is being inserted.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_written <= '0;
      row_end      <= '0;
    end else if (field_start) begin
      rows_written <= '0;
      row_end      <= 13'(width);
    end else if (blocks_written >= row_end && rows_written < height) begin
      rows_written <= rows_written + 7'd1;
      row_end      <= row_end + 13'(width);
    end
  end

  // ROW FENCES
  logic        fence_wait;
  logic        fence_ask;
  logic [9:0]  fence_line;

  assign fence_line = {fenced_rows, 3'd0} + 10'd17;
  assign fence_ask  = state == RUN && !stop && !fence_wait && fenced_rows < height
                   && (!is_live || in_field_done || in_lines_done >= fence_line);

  // MESSAGES
  logic [31:0] stat_value;

  always_comb begin
    case (stat_index)
      3'd0: stat_value = {1'b1, 12'd0, processed, aborted, parity, number};
      3'd1: stat_value = processed ? weave_count : 32'd0;
      3'd2: stat_value = processed ? paired_count : 32'd0;
      3'd3: stat_value = processed ? cost_sum : 32'd0;
      3'd4: stat_value = processed ? {slot_longest, 8'd0, (weave_count != 0 || paired_count != 0) ? 8'd8 : 8'd0} : 32'd0;
      3'd5: stat_value = {28'd0, report_status};
      default: stat_value = {16'd0, report_bad};
    endcase
  end

  always_comb begin
    side_valid = 1'b0;
    side_kind  = KIND_FENCE;
    side_data  = '0;
    case (state)
      START: begin
        side_valid = 1'b1;
        side_kind  = KIND_FIELD_START;
        side_data  = {16'd0, processed ? {height, width} : 14'd0, processed, parity, number};
      end
      STATS: begin
        side_valid = 1'b1;
        side_kind  = KIND_STAT;
        side_data  = {13'd0, stat_value, stat_index};
      end
      END: begin
        side_valid = 1'b1;
        side_kind  = KIND_FIELD_END;
        side_data  = {32'd0, number};
      end
      FLUSH: begin
        side_valid = 1'b1;
        side_kind  = KIND_FENCE;
      end
      default: begin
        side_valid = fence_ask;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      field_start <= 1'b0;
      field_run   <= 1'b0;
      stop        <= 1'b0;
      fence_wait  <= 1'b0;
      fenced_rows <= '0;
      stat_index  <= '0;
      number      <= '0;
      processed   <= 1'b0;
      aborted     <= 1'b0;
      parity      <= 1'b0;
    end else begin
      field_start <= 1'b0;
      if (fence_done) begin
        fence_wait  <= 1'b0;
        fenced_rows <= fenced_rows + 7'd1;
      end
      if (fence_ask && side_ready) begin
        fence_wait <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (take) begin
            state       <= START;
            number      <= head_number;
            parity      <= head_parity;
            processed   <= head_ok && !head_lost;
            aborted     <= head_abort || head_lost;
            fenced_rows <= '0;
            stop        <= 1'b0;
          end
        end
        START: begin
          if (side_ready) begin
            if (processed) begin
              state       <= RUN;
              field_start <= 1'b1;
            end else begin
              state <= WAIT_END;
            end
          end
        end
        RUN: begin
          field_run <= !field_start;
          if (!stop && (lost || (is_live && in_abort) || (!is_live && report_abort))) begin
            stop    <= 1'b1;
            aborted <= 1'b1;
          end
          if (stop && engine_idle && !fence_wait) begin
            state     <= WAIT_END;
            field_run <= 1'b0;
          end else if (field_run && !stop && blocks_written == block_total && engine_idle) begin
            state     <= WAIT_END;
            field_run <= 1'b0;
          end
        end
        WAIT_END: begin
          if (ended) begin
            state      <= STATS;
            stat_index <= '0;
            if (report_abort) begin
              aborted <= 1'b1;
            end
          end
        end
        STATS: begin
          if (side_ready) begin
            stat_index <= stat_index + 3'd1;
            if (stat_index == 3'd6) begin
              state <= END;
            end
          end
        end
        END: begin
          if (side_ready) begin
            state <= FLUSH;
          end
        end
        // The next fields read this field's lines as their previous and
        // two-back strips, and the top loads the vector rows that this
        // FIELD_END has just sent to memory, so every field waits for its
        // writes to be answered first. This FENCE_DONE also shows that every
        // field end before this one has left the top, which holds two.
        FLUSH: begin
          if (side_ready) begin
            state      <= FLUSH_WAIT;
            fence_wait <= 1'b1;
          end
        end
        FLUSH_WAIT: begin
          if (fence_done) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // The top tracks one FENCE of a channel at a time
  always_ff @(posedge clk) begin
    if (rst_n && state == FLUSH) begin
      assert (!fence_wait)
        else $error("field FENCE sent while a row FENCE is unanswered");
    end
  end

  // FIELD HISTORY
  // Fields pass here strictly in order, so the last two fields that ended
  // are k-1 and k-2 when field k is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_aborted   <= '0;
      prior_processed <= 1'b0;
    end else if (state == END && side_ready) begin
      prior_aborted   <= {prior_aborted[0], aborted};
      prior_processed <= processed;
    end
  end

  // PARAMETERS OF PENDING FIELDS
  // A field is processed with the parameters of the enable under which it
  // was received. One set serves every pending field: a field that can
  // still be processed when it is taken has at most one field received
  // after it, and fields 0 and 1 of a new enable, which are never
  // processed, leave the set alone. The penalties go to the decision from
  // here without a copy of their own: the set takes a new enable's values
  // only at its field 2, and a field still running is stopped by then,
  // because three fields have started after it.
  logic [6:0]  pending_width;
  logic [6:0]  pending_height;

  always_ff @(posedge clk) begin
    if (in_field_start && in_field_number >= 16'd2) begin
      pending_width  <= p_width;
      pending_height <= p_height;
      pen_zero       <= p_pen_zero;
      pen_spatial    <= p_pen_spatial;
      pen_temporal   <= p_pen_temporal;
      pen_update     <= p_pen_update;
    end
  end

  // Parameters and buffers are fixed for the whole field
  always_ff @(posedge clk) begin
    if (take && head_ok && !head_lost) begin
      width        <= pending_width;
      height       <= pending_height;
      block_total  <= 13'(pending_width) * 13'(pending_height);
    end
    if (take) begin
      temporal_zero <= !prior_processed;
      buffer_cur    <= head_number[1:0];
      buffer_prev   <= head_number[1:0] - 2'd1;
    end
  end

  // Buffer k - 2 differs from buffer k in its upper bit only, and the frame
  // buffer alternates with the lower bit.
  assign buffer_back  = {!buffer_cur[1], buffer_cur[0]};
  assign frame_buffer = buffer_cur[0];

endmodule
