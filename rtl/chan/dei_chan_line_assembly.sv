// Line assembly of lane pixels into field store and luma plane bursts.
module dei_chan_line_assembly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_reset,      // lane reset seen in the core domain
  input  logic         enable,
  input  logic         pixel_toggle,    // lane pixel toggle, synchronized
  input  logic [6:0]   width,           // W and H read at the enable
  input  logic [6:0]   height,

  // Lane FIFO head
  input  logic         head_valid,
  input  logic [20:0]  head_data,
  output logic         head_pop,

  // Write beats to the up chain
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [31:0]  beat_addr,
  output logic [31:0]  beat_strb,
  output logic [255:0] beat_data,
  input  logic         beat_ready,

  // Input progress
  output logic         in_field_start,
  output logic [15:0]  in_field_number,
  output logic         in_parity,
  output logic [9:0]   in_lines_done,
  output logic         in_field_done,
  output logic         in_abort,
  output logic [3:0]   in_lane_status,
  output logic [15:0]  in_bad_trs_count
);

  localparam int EV_ABORT = 0;
  localparam int EV_LINE_END = 1;
  localparam int EV_FIELD_END = 2;
  localparam int EV_FIELD_START = 3;
  localparam int EV_PARITY = 4;
  localparam int EV_BAD_TRS = 5;

  localparam logic [19:0] BLACK = {10'h200, 10'h040};
  localparam logic [21:0] COLUMN_STEP_YC = 22'd21760;     // 544 x 40 bytes
  localparam logic [19:0] COLUMN_STEP_LUMA = 20'd8704;    // 544 x 16 bytes

  // SEGMENT BUFFERS
  // One buffer is filled while two finished ones wait for the up chain.
  localparam int BUFFERS = 3;

  logic [19:0] pixels [BUFFERS][16];
  logic [2:0]  buffer_full;
  logic [21:0] buffer_yc_offset [BUFFERS];
  logic [19:0] buffer_luma_offset [BUFFERS];
  logic [1:0]  buffer_number [BUFFERS];
  logic [2:0]  buffer_line_last;
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [1:0]  write_index_next;
  logic [1:0]  read_index_next;
  logic [1:0]  beat_phase;

  // FIELD AND LINE POSITION
  logic        field_active;
  logic [15:0] next_field_number;
  logic [9:0]  line;
  logic [6:0]  field_width;
  logic [9:0]  field_lines;     // Lf = min(8H, 540)
  logic [7:0]  field_quads;     // Lf / 4
  logic [6:0]  column;
  logic [3:0]  pixel_index;
  logic [14:0] line_yc_base;
  logic [21:0] segment_yc_offset;
  logic [19:0] segment_luma_offset;

  // PENDING EVENT
  logic        event_line_end;
  logic        event_field_end;
  logic        event_field_start;
  logic        event_parity;
  logic        event_pending;

  logic [12:0] watchdog;
  logic        pixel_toggle_last;
  logic        pixel_seen;
  logic        flush_after_reset;
  logic        enable_last;

  // DECISIONS
  logic        head_is_event;
  logic        fill_free;
  logic        buffers_empty;
  logic        column_done;
  logic        line_limit;
  logic        pixel_take;
  logic        pixel_write;
  logic        event_take;
  logic        line_fill;
  logic        line_advance;
  logic        line_end_skip;
  logic        segment_complete;
  logic        field_end_now;
  logic        field_start_now;
  logic        overflow_abort;
  logic        watchdog_expired;
  logic        abort;
  logic        flush;
  logic        release_segment;
  logic        short_field;

  assign head_is_event = head_data[20];
  assign event_pending = event_line_end || event_field_end || event_field_start;
  assign fill_free = !buffer_full[write_index];
  assign buffers_empty = buffer_full == 3'b000;
  assign write_index_next = (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
  assign read_index_next = (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
  assign column_done = column == field_width;
  assign line_limit = line == field_lines;
  assign short_field = line < field_lines;

  // Pixels arriving outside an accepted line are dropped
  assign pixel_take = head_valid && !head_is_event && !event_pending && (fill_free || !field_active || column_done || line_limit);
  assign pixel_write = pixel_take && field_active && !column_done && !line_limit && !lane_reset;
  assign event_take = head_valid && head_is_event && !event_pending;
  assign head_pop = pixel_take || event_take;

  // Short line fill and line end
  assign line_end_skip = event_line_end && (!field_active || line_limit);
  assign line_advance = event_line_end && !line_end_skip && column_done;
  assign line_fill = event_line_end && !line_end_skip && !column_done && fill_free;

  assign segment_complete = (pixel_write && (pixel_index == 4'd15)) || line_fill;

  assign field_end_now = !event_line_end && event_field_end && buffers_empty;
  assign field_start_now = !event_line_end && !event_field_end && event_field_start && buffers_empty;

  // Aborts
  // Disabling the channel is no abort: the lane side ends the active field
  // as usual and starts no new one. An overflow marks the field aborted,
  // and the field still ends at the end event that the lane sends for it.
  // A stopped lane or a lane reset ends the field at once.
  assign overflow_abort = event_take && head_data[EV_ABORT];
  assign watchdog_expired = field_active && (watchdog == 13'h1FFF);
  assign abort = watchdog_expired || lane_reset;
  assign flush = abort || overflow_abort || field_start_now || flush_after_reset;

  assign release_segment = beat_valid && beat_ready && (beat_phase == 2'd2);

  // EVENT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_line_end <= 1'b0;
      event_field_end <= 1'b0;
      event_field_start <= 1'b0;
      event_parity <= 1'b0;
    end else if (lane_reset) begin
      event_line_end <= 1'b0;
      event_field_end <= 1'b0;
      event_field_start <= 1'b0;
    end else if (event_take) begin
      event_line_end <= head_data[EV_LINE_END];
      event_field_end <= head_data[EV_FIELD_END];
      event_field_start <= head_data[EV_FIELD_START];
      event_parity <= head_data[EV_PARITY];
    end else begin
      if (line_advance || line_end_skip) begin
        event_line_end <= 1'b0;
      end
      if (field_end_now) begin
        event_field_end <= 1'b0;
      end
      if (field_start_now) begin
        event_field_start <= 1'b0;
      end
    end
  end

  // FIELD SIZE
  // Kept from the field's start, so that a new enable cannot change the
  // field in progress.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_width <= '0;
      field_quads <= '0;
    end else if (field_start_now) begin
      field_width <= width;
      field_quads <= (height >= 7'd68) ? 8'd135 : {height, 1'b0};
    end
  end

  assign field_lines = {field_quads, 2'b00};

  // POSITION IN THE FIELD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
      column <= '0;
      pixel_index <= '0;
      line_yc_base <= '0;
      segment_yc_offset <= '0;
      segment_luma_offset <= '0;
    end else if (field_start_now) begin
      line <= '0;
      column <= '0;
      pixel_index <= '0;
      line_yc_base <= '0;
      segment_yc_offset <= '0;
      segment_luma_offset <= '0;
    end else if (abort || overflow_abort) begin
      pixel_index <= '0;
    end else if (line_advance) begin
      line <= line + 10'd1;
      column <= '0;
      pixel_index <= '0;
      line_yc_base <= line_yc_base + 15'd40;
      segment_yc_offset <= {7'd0, line_yc_base} + 22'd40;
      segment_luma_offset <= {6'd0, line, 4'd0} + 20'd16;
    end else if (segment_complete) begin
      column <= column + 7'd1;
      pixel_index <= '0;
      segment_yc_offset <= segment_yc_offset + COLUMN_STEP_YC;
      segment_luma_offset <= segment_luma_offset + COLUMN_STEP_LUMA;
    end else if (pixel_write) begin
      pixel_index <= pixel_index + 4'd1;
    end
  end

  // SEGMENT BUFFER CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
      write_index <= '0;
      read_index <= '0;
      beat_phase <= '0;
      flush_after_reset <= 1'b1;
    end else begin
      flush_after_reset <= 1'b0;
      if (segment_complete && !abort && !overflow_abort) begin
        buffer_full[write_index] <= 1'b1;
        write_index <= write_index_next;
      end
      if (beat_valid && beat_ready) begin
        if (beat_phase == 2'd2) begin
          beat_phase <= '0;
          buffer_full[read_index] <= 1'b0;
          read_index <= read_index_next;
        end else begin
          beat_phase <= beat_phase + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (segment_complete) begin
      buffer_yc_offset[write_index] <= segment_yc_offset;
      buffer_luma_offset[write_index] <= segment_luma_offset;
      buffer_number[write_index] <= in_field_number[1:0];
      buffer_line_last[write_index] <= column == (field_width - 7'd1);
    end
  end

  // Every free buffer is kept black, so that a short line needs no fill
  // data of its own.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int p = 0; p < 16; p++) begin
        if ((release_segment && (read_index == 2'(b))) || (flush && !buffer_full[b])) begin
          pixels[b][p] <= BLACK;
        end else if (pixel_write && (write_index == 2'(b)) && (pixel_index == 4'(p))) begin
          pixels[b][p] <= head_data[19:0];
        end
      end
    end
  end

  // BEAT FORMATTING
  // A Y/C segment starts on an 8-byte boundary and always spans two beats.
  logic [319:0] segment;
  logic [127:0] luma;
  logic [511:0] segment_window;
  logic [63:0]  segment_strobes;
  logic [1:0]   segment_shift;
  logic         luma_high;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      segment[20*p +: 20] = pixels[read_index][p];
      luma[8*p +: 8] = pixels[read_index][p][9:2];
    end
  end

  assign segment_shift = buffer_yc_offset[read_index][4:3];
  assign luma_high = buffer_luma_offset[read_index][4];

  always_comb begin
    case (segment_shift)
      2'd0: segment_window = {192'd0, segment};
      2'd1: segment_window = {128'd0, segment, 64'd0};
      2'd2: segment_window = {64'd0, segment, 128'd0};
      default: segment_window = {segment, 192'd0};
    endcase
  end

  always_comb begin
    case (segment_shift)
      2'd0: segment_strobes = 64'h0000_00FF_FFFF_FFFF;
      2'd1: segment_strobes = 64'h0000_FFFF_FFFF_FF00;
      2'd2: segment_strobes = 64'h00FF_FFFF_FFFF_0000;
      default: segment_strobes = 64'hFFFF_FFFF_FF00_0000;
    endcase
  end

  assign beat_valid = buffer_full[read_index];

  always_comb begin
    case (beat_phase)
      2'd0: begin
        beat_first = 1'b1;
        beat_last = 1'b0;
        beat_addr = {2'd0, buffer_number[read_index], 6'd0, buffer_yc_offset[read_index][21:5], 5'd0};
        beat_strb = segment_strobes[31:0];
        beat_data = segment_window[255:0];
      end
      2'd1: begin
        beat_first = 1'b0;
        beat_last = 1'b1;
        beat_addr = {2'd0, buffer_number[read_index], 6'd0, buffer_yc_offset[read_index][21:5], 5'd0};
        beat_strb = segment_strobes[63:32];
        beat_data = segment_window[511:256];
      end
      default: begin
        beat_first = 1'b1;
        beat_last = 1'b1;
        beat_addr = {2'd1, buffer_number[read_index], 8'd0, buffer_luma_offset[read_index][19:5], 5'd0};
        beat_strb = luma_high ? 32'hFFFF_0000 : 32'h0000_FFFF;
        beat_data = luma_high ? {luma, 128'd0} : {128'd0, luma};
      end
    endcase
  end

  // WATCHDOG
  assign pixel_seen = pixel_toggle != pixel_toggle_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_toggle_last <= 1'b0;
      watchdog <= '0;
    end else begin
      pixel_toggle_last <= pixel_toggle;
      if (!field_active || pixel_seen) begin
        watchdog <= '0;
      end else begin
        watchdog <= watchdog + 13'd1;
      end
    end
  end

  // FIELD PROGRESS
  // The previous field's results stay visible in the cycle of
  // in_field_start and restart from zero after it.
  logic [3:0]  status_set;
  logic        bad_trs;

  assign bad_trs = event_take && head_data[EV_BAD_TRS];

  always_comb begin
    status_set = '0;
    status_set[0] = bad_trs;
    status_set[1] = line_fill && field_active;
    status_set[2] = watchdog_expired;
    status_set[3] = overflow_abort;
  end

  // Lane events between two fields
  // The engine reads an ended field's status and count in separate
  // cycles, so both are frozen at in_field_done and later events go to
  // the next field. The lane sends no event while it searches for the
  // first field after an enable or a lane reset, and what is collected
  // before an enable is dropped when it rises.
  logic        gap_open;
  logic [3:0]  gap_status;
  logic [15:0] gap_count;
  logic [3:0]  gap_status_next;
  logic [15:0] gap_count_next;

  assign gap_status_next = gap_status | status_set;
  assign gap_count_next = (bad_trs && (gap_count != 16'hFFFF)) ? gap_count + 16'd1 : gap_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_open <= 1'b0;
      gap_status <= '0;
      gap_count <= '0;
    end else begin
      if (field_active && (field_end_now || abort)) begin
        gap_open <= !lane_reset;
      end else if (in_field_start || (enable && !enable_last)) begin
        gap_open <= 1'b0;
      end

      if (in_field_start || !gap_open) begin
        gap_status <= '0;
        gap_count <= '0;
      end else begin
        gap_status <= gap_status_next;
        gap_count <= gap_count_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_active <= 1'b0;
      enable_last <= 1'b0;
      next_field_number <= '0;
      in_field_start <= 1'b0;
      in_field_number <= '0;
      in_parity <= 1'b0;
      in_lines_done <= '0;
      in_field_done <= 1'b0;
      in_abort <= 1'b0;
      in_lane_status <= '0;
      in_bad_trs_count <= '0;
    end else begin
      in_field_start <= field_start_now;
      enable_last <= enable;

      if (in_field_start) begin
        in_lane_status <= gap_open ? gap_status_next : status_set;
        in_bad_trs_count <= gap_open ? gap_count_next : {15'd0, bad_trs};
        in_lines_done <= '0;
        in_field_done <= 1'b0;
        in_abort <= 1'b0;
      end else begin
        if (field_active) begin
          in_lane_status <= in_lane_status | status_set;
          if (bad_trs && (in_bad_trs_count != 16'hFFFF)) begin
            in_bad_trs_count <= in_bad_trs_count + 16'd1;
          end
        end
        if (release_segment && buffer_line_last[read_index]) begin
          in_lines_done <= in_lines_done + 10'd1;
        end
      end

      if (field_end_now && field_active) begin
        field_active <= 1'b0;
        in_field_done <= 1'b1;
        if (short_field) begin
          in_abort <= 1'b1;
        end
      end

      // The lane has judged the enable where it sampled the SAV, so every
      // field start is taken. Numbering starts again at each enable.
      if (field_start_now) begin
        field_active <= 1'b1;
        next_field_number <= next_field_number + 16'd1;
        in_field_number <= next_field_number;
        in_parity <= event_parity;
      end

      if (enable && !enable_last) begin
        next_field_number <= '0;
      end

      if (overflow_abort && field_active) begin
        in_abort <= 1'b1;
      end

      if (abort && field_active) begin
        field_active <= 1'b0;
        in_field_done <= 1'b1;
        in_abort <= 1'b1;
      end
    end
  end

endmodule
