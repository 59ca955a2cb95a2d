// Timing reference decode and pixel selection of one lane.
module dei_chan_lane_decode (
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic [19:0] word,
  input  logic        enable,      // synchronized channel enable
  input  logic [6:0]  width,       // W and H read at the enable, steady
  input  logic [6:0]  height,      // from one core cycle after it rises
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [20:0] fifo_data,
  output logic        pixel_toggle    // flips at every pixel of the field
);

  // FIFO entry: bit 20 clear for a pixel, set for an event with these flags
  localparam int EV_ABORT = 0;
  localparam int EV_LINE_END = 1;
  localparam int EV_FIELD_END = 2;
  localparam int EV_FIELD_START = 3;
  localparam int EV_PARITY = 4;
  localparam int EV_BAD_TRS = 5;

  // DELAY LINE
  // A word is held three cycles so that the first three words of a timing
  // reference can be taken back out of the pixel stream once its fourth
  // word is seen.
  logic [19:0] delay_word [3];
  logic [2:0]  delay_pixel;
  logic [4:0]  word_valid;

  // STATE
  logic        field_active;
  logic        searching;       // after an enable or a reset, until a field starts
  logic        vblank_seen;
  logic        current_f;
  logic        line_active;     // in an active line of the field
  logic        line_kept;       // that line is one of the 8H kept
  logic [9:0]  line_count;
  logic [10:0] pixel_count;
  logic        dropping;
  logic        abort_pending;
  logic        enable_last;
  logic        enable_rise;
  logic [6:0]  enabled_width;
  logic [6:0]  enabled_height;
  logic [6:0]  field_width;
  logic [6:0]  field_height;

  // TIMING REFERENCE
  logic       trs;
  logic       xyz_f;
  logic       xyz_v;
  logic       xyz_h;
  logic       xyz_good;
  logic       good_trs;
  logic       bad_trs;
  logic       sav_active;
  logic       listening;
  logic       field_boundary;
  logic       field_start;
  logic       field_end;
  logic       line_end;
  logic       line_accepted;

  assign trs = word_valid[4] && (delay_word[2][9:0] == 10'h3FF) && (delay_word[1][9:0] == 10'h000) && (delay_word[0][9:0] == 10'h000);
  assign xyz_f = word[8];
  assign xyz_v = word[7];
  assign xyz_h = word[6];
  assign xyz_good = word[9] && (word[1:0] == 2'b00) && (word[5] == (xyz_v ^ xyz_h)) && (word[4] == (xyz_f ^ xyz_h)) && (word[3] == (xyz_f ^ xyz_v)) && (word[2] == (xyz_f ^ xyz_v ^ xyz_h));
  // The enable is looked at only when a field starts. A field that is
  // active when the channel is disabled is received to its end.
  assign listening = enable || field_active;
  assign enable_rise = enable && !enable_last;
  assign good_trs = listening && trs && xyz_good;
  assign bad_trs = listening && !searching && trs && !xyz_good;
  assign sav_active = good_trs && !xyz_h && !xyz_v;
  assign field_boundary = sav_active && (vblank_seen || (field_active && (xyz_f != current_f)));
  assign field_start = field_boundary && enable;
  assign field_end = field_active && ((good_trs && xyz_v) || field_boundary);
  assign line_end = good_trs && line_kept;
  assign line_accepted = line_count < {field_height, 3'b000};

  // PIXEL AND EVENT SELECTION
  logic        field_pixel;
  logic        pixel_valid;
  logic        event_valid;
  logic [5:0]  event_flags;
  logic        want_write;

  assign field_pixel = !trs && delay_pixel[2];
  assign pixel_valid = field_pixel && line_kept && (pixel_count < {field_width, 4'b0000});
  assign event_valid = bad_trs || line_end || field_end || field_start;

  // WAITING FIELD STARTS
  // After an overflow only the abort marks, the field ends and the field
  // starts are written. A field start that finds the FIFO full waits for
  // room with its F and with the end of the field before it, and its field
  // is aborted in turn if it loses a pixel meanwhile. Starts leave oldest
  // first. The abort of a field that lost a pixel goes with the next end or
  // start, or alone when none waits. An aborted field still ends where the
  // lane ends it, so the end of the newest field waits in tail_end.
  localparam int WAIT_DEPTH = 7;

  logic [WAIT_DEPTH-1:0] wait_parity;     // oldest in bit 0
  logic [WAIT_DEPTH-1:0] wait_lost;
  logic [WAIT_DEPTH-1:0] wait_end;        // the field before the start ends with it
  logic [WAIT_DEPTH-1:0] parity_next;
  logic [WAIT_DEPTH-1:0] lost_next;
  logic [WAIT_DEPTH-1:0] end_next;
  logic       tail_end;
  logic       tail_end_next;
  logic       end_due;
  logic [2:0] wait_count;
  logic       waiting;
  logic       wait_leave;
  logic       wait_push;
  logic       wait_full;
  logic [2:0] wait_newest;
  logic       leaving_lost;

  assign waiting = wait_count != 3'd0;
  assign wait_full = wait_count == 3'(WAIT_DEPTH);
  assign wait_leave = waiting && !fifo_full;
  assign wait_push = field_start && (fifo_full || waiting) && (!wait_full || wait_leave);
  assign wait_newest = wait_count - 3'd1;
  assign leaving_lost = wait_lost[0] || (wait_count == 3'd1 && pixel_valid);
  assign end_due = field_end || tail_end;

  // The end goes with a start that waits, with an entry written while no
  // start waits, or else waits itself.
  always_comb begin
    tail_end_next = tail_end;
    if (wait_push) begin
      tail_end_next = 1'b0;
    end else if (fifo_write && !waiting) begin
      tail_end_next = 1'b0;
    end else if (field_end) begin
      tail_end_next = 1'b1;
    end
  end

  always_comb begin
    event_flags = '0;
    event_flags[EV_ABORT] = abort_pending;
    if (waiting) begin
      event_flags[EV_FIELD_END] = wait_end[0];
      event_flags[EV_FIELD_START] = 1'b1;
      event_flags[EV_PARITY] = wait_parity[0];
    end else begin
      event_flags[EV_LINE_END] = line_end && !dropping;
      event_flags[EV_FIELD_END] = end_due;
      event_flags[EV_FIELD_START] = field_start;
      event_flags[EV_PARITY] = field_start ? xyz_f : current_f;
      event_flags[EV_BAD_TRS] = bad_trs && !dropping;
    end
  end

  always_comb begin
    want_write = 1'b0;
    if (dropping) begin
      want_write = abort_pending || end_due || field_start || waiting;
    end else begin
      want_write = pixel_valid || event_valid;
    end
  end

  assign fifo_write = want_write && !fifo_full;

  always_comb begin
    if (event_valid || dropping) begin
      fifo_data = {1'b1, 14'd0, event_flags};
    end else begin
      fifo_data = {1'b0, delay_word[2]};
    end
  end

  // FIELD SIZE
  // W and H are taken once the enable has passed its synchronizer, so
  // they have settled, and each field keeps the values at its start.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_last <= 1'b0;
      enabled_width <= '0;
      enabled_height <= '0;
      field_width <= '0;
      field_height <= '0;
    end else begin
      enable_last <= enable;
      if (enable_rise) begin
        enabled_width <= width;
        enabled_height <= height;
      end
      if (field_start) begin
        field_width <= enable_rise ? width : enabled_width;
        field_height <= enable_rise ? height : enabled_height;
      end
    end
  end

  // DELAY LINE UPDATE
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_pixel <= '0;
    end else begin
      delay_pixel[0] <= line_active && !trs;
      delay_pixel[1] <= delay_pixel[0] && !trs;
      delay_pixel[2] <= delay_pixel[1] && !trs;
    end
  end

  // The capture register and the delay line have no reset, so after a
  // reset a timing reference is looked for only once all four of its
  // words were sampled from the fourth edge after the release on.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= {word_valid[3:0], 1'b1};
    end
  end

  always_ff @(posedge lane_clk) begin
    delay_word[0] <= word;
    delay_word[1] <= delay_word[0];
    delay_word[2] <= delay_word[1];
  end

  // FIELD AND LINE STATE
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_active <= 1'b0;
      vblank_seen <= 1'b0;
      current_f <= 1'b0;
      line_active <= 1'b0;
      line_kept <= 1'b0;
      line_count <= '0;
    end else if (!listening) begin
      vblank_seen <= 1'b0;
      line_active <= 1'b0;
      line_kept <= 1'b0;
    end else if (good_trs) begin
      if (xyz_v) begin
        vblank_seen <= 1'b1;
        field_active <= 1'b0;
        line_active <= 1'b0;
        line_kept <= 1'b0;
      end else if (field_start) begin
        vblank_seen <= 1'b0;
        field_active <= 1'b1;
        current_f <= xyz_f;
        line_active <= 1'b1;
        line_kept <= 1'b1;
        line_count <= 10'd1;
      end else if (field_boundary) begin
        vblank_seen <= 1'b0;
        field_active <= 1'b0;
        line_active <= 1'b0;
        line_kept <= 1'b0;
      end else if (sav_active && field_active) begin
        line_active <= 1'b1;
        line_kept <= line_accepted;
        if (line_accepted) begin
          line_count <= line_count + 10'd1;
        end
      end else begin
        line_active <= 1'b0;
        line_kept <= 1'b0;
      end
    end
  end

  // PIXEL TOGGLE
  // Every pixel of an active line flips the bit, kept or dropped. The core
  // restarts its no-pixel timer on each change, and a lane clock that
  // stops freezes the bit, which lets the timer run out.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_toggle <= 1'b0;
    end else if (field_pixel) begin
      pixel_toggle <= !pixel_toggle;
    end
  end

  // Nothing is counted while the lane is searched for the first field
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b1;
    end else if (!listening) begin
      searching <= 1'b1;
    end else if (field_start) begin
      searching <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count <= '0;
    end else if (good_trs) begin
      pixel_count <= '0;
    end else if (pixel_valid) begin
      pixel_count <= pixel_count + 11'd1;
    end
  end

  // OVERFLOW
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      abort_pending <= 1'b0;
    end else if (!listening && !abort_pending && !waiting && !tail_end) begin
      dropping <= 1'b0;
    end else if (dropping) begin
      if (wait_leave) begin
        dropping <= leaving_lost || wait_count != 3'd1 || wait_push || tail_end_next;
        abort_pending <= leaving_lost;
      end else if (fifo_write) begin
        if (field_start) begin
          dropping <= 1'b0;
        end
        abort_pending <= 1'b0;
      end
    end else if (want_write && fifo_full) begin
      dropping <= 1'b1;
      abort_pending <= 1'b1;
    end
  end

  // A field start that finds every entry in use is not taken, and its
  // pixels are dropped with those of the field before it.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (wait_push && !wait_leave) begin
      wait_count <= wait_count + 3'd1;
    end else if (wait_leave && !wait_push) begin
      wait_count <= wait_count - 3'd1;
    end
  end

  // The oldest start leaves from bit 0, a pixel marks the newest start's
  // field as lost, and a new start goes in above the newest.
  logic [2:0] newest_after;
  logic [2:0] push_index;

  assign newest_after = wait_leave ? wait_count - 3'd2 : wait_newest;
  assign push_index = wait_leave ? wait_newest : wait_count;

  always_comb begin
    parity_next = wait_leave ? {1'b0, wait_parity[WAIT_DEPTH-1:1]} : wait_parity;
    lost_next = wait_leave ? {1'b0, wait_lost[WAIT_DEPTH-1:1]} : wait_lost;
    end_next = wait_leave ? {1'b0, wait_end[WAIT_DEPTH-1:1]} : wait_end;
    for (int i = 0; i < WAIT_DEPTH; i++) begin
      if (pixel_valid && newest_after == 3'(i) && wait_count > (wait_leave ? 3'd1 : 3'd0)) begin
        lost_next[i] = 1'b1;
      end
      if (wait_push && push_index == 3'(i)) begin
        parity_next[i] = xyz_f;
        lost_next[i] = 1'b0;
        end_next[i] = end_due;
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_parity <= '0;
      wait_lost <= '0;
      wait_end <= '0;
      tail_end <= 1'b0;
    end else begin
      wait_parity <= parity_next;
      wait_lost <= lost_next;
      wait_end <= end_next;
      tail_end <= tail_end_next;
    end
  end

endmodule
