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
  logic        start_pending;   // a field start waits for room
  logic        start_lost;      // and a pixel of its field was dropped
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

  always_comb begin
    event_flags = '0;
    event_flags[EV_ABORT] = abort_pending;
    event_flags[EV_LINE_END] = line_end;
    event_flags[EV_FIELD_END] = field_end;
    event_flags[EV_FIELD_START] = field_start || start_pending;
    event_flags[EV_PARITY] = field_start ? xyz_f : current_f;
    event_flags[EV_BAD_TRS] = bad_trs;
  end

  // After an overflow only the abort mark and the next field start are
  // written. A field start that finds the FIFO full waits for room, and
  // its field is aborted in turn if it has lost a pixel meanwhile.
  always_comb begin
    want_write = 1'b0;
    if (dropping) begin
      want_write = abort_pending || field_start || start_pending;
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
      start_pending <= 1'b0;
      start_lost <= 1'b0;
    end else if (!listening && !abort_pending && !start_pending) begin
      dropping <= 1'b0;
    end else if (dropping) begin
      if (fifo_write) begin
        if (field_start) begin
          dropping <= 1'b0;
          abort_pending <= 1'b0;
          start_pending <= 1'b0;
        end else if (start_pending) begin
          dropping <= start_lost || pixel_valid;
          abort_pending <= start_lost || pixel_valid;
          start_pending <= 1'b0;
        end else begin
          abort_pending <= 1'b0;
        end
      end else if (field_start) begin
        start_pending <= 1'b1;
        start_lost <= 1'b0;
      end else if (start_pending && pixel_valid) begin
        start_lost <= 1'b1;
      end
    end else if (want_write && fifo_full) begin
      dropping <= 1'b1;
      abort_pending <= 1'b1;
    end
  end

endmodule
