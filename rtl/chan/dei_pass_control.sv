// Pass sequencing of both SAD arrays, window addressing and the window word extraction.
module dei_pass_control #(
  parameter int N = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  // FIELD
  input  logic               field_start,
  input  logic               field_run,
  input  logic               stop,
  input  logic               pace,
  input  logic [6:0]         width,
  input  logic [9:0]         last_line,
  input  logic               parity,
  input  logic [12:0]        block_total,

  // WINDOW AND LUMA PROGRESS
  input  logic [13:0]        strips_ready,
  input  logic [12:0]        luma_block,
  input  logic [4:0]         luma_count,
  input  logic               decision_held,

  // CANDIDATES
  output logic               block_start,
  output logic               interp_wait,
  output logic [2:0]         cand_index,
  input  logic               cand_ready,
  input  logic signed [7:0]  cand_vx,
  input  logic signed [1:0]  cand_vy,
  input  logic [11:0]        cand_penalty,

  // WINDOW READ REQUEST
  output logic               req_valid,
  output logic [31:0]        req_prev_addr,
  output logic [7:0]         req_back_addr,
  output logic               req_cur,
  output logic [5:0]         req_cur_addr,
  input  logic               issue,

  // PROGRESS
  output logic [12:0]        pass_block,
  output logic               pass_active,
  output logic [12:0]        blocks_done,
  output logic [15:0]        slot_longest,
  output logic [3:0]         within_64,
  output logic [3:0]         within_48,
  output logic [3:0]         within_32,

  // READ DATA
  input  logic [191:0]       prev_rdata,
  input  logic [63:0]        back_rdata,
  input  logic [63:0]        cur_rdata,

  // ARRAY FEED
  output logic               array_valid,
  output logic [1:0]         array_step,
  output logic               array_first,
  output logic               array_last,
  output logic               array_second,
  output logic [2:0]         array_shift,
  output logic [63:0]        array_prev,
  output logic [63:0]        array_back,
  output logic [63:0]        array_cur,

  // PASS TAG
  output logic               info_push,
  output logic [N+23:0]      info_data
);

  localparam logic signed [3:0] SPREAD = 4'(9 - N);

  // BLOCK POSITION
  logic [6:0]  block_row;
  logic [6:0]  block_col;
  logic [3:0]  block_slot;
  logic [12:0] row_base;
  logic [13:0] strips_needed;
  logic [6:0]  col_reach;
  logic        block_go;
  logic [15:0] slot_cycles;
  logic        slot_open;
  logic        paced;
  logic        first_read;

  assign col_reach     = (7'(block_col + 7'd5) > width - 7'd1) ? width - 7'd1 : block_col + 7'd5;
  assign strips_needed = 14'(row_base) + 14'(col_reach) + 14'd1;
  assign block_go      = field_run && !stop && !pass_active && blocks_done < block_total && strips_ready >= strips_needed
                         && paced;

  // BLOCK PACE
  // While the top asks for it, a block starts no sooner than BLOCK_PACE
  // cycles after the first read of the block before, so its slot is at
  // least 268 cycles. Under the port budget's write stalls, four channels
  // deciding faster than that in active video write more frame beats than
  // AXI W takes, and the write buffer at the top would fill and stall the
  // up chain. Without the request the blocks keep their own pace, since a
  // start held back meets the interpolation's window reads.
  localparam logic [15:0] BLOCK_PACE = 16'd265;

  assign paced = !pace || !slot_open || slot_cycles >= BLOCK_PACE;

  // A block that starts late would meet the interpolation of the block
  // before, whose window reads go ahead of the passes, and its first read
  // could wait another 20 cycles. While the pace holds a block back, and
  // for up to eight cycles after it starts, the interpolation therefore
  // waits to begin, so that the first read goes first as it does without
  // the pace.
  logic [2:0] first_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_wait <= '0;
    end else if (field_start || stop || first_read) begin
      first_wait <= '0;
    end else if (block_go) begin
      first_wait <= 3'd7;
    end else if (first_wait != '0) begin
      first_wait <= first_wait - 3'd1;
    end
  end

  assign interp_wait = pace && ((!pass_active && !paced && field_run && !stop && blocks_done < block_total
                                 && strips_ready >= strips_needed) || first_wait != '0 || block_go);

  // PASS GROUPS
  // The passes of a block run as the groups {0}, {1, 2}, {3, 4}, {5} and
  // {6, 7}. A pair steps through each line twice, first pass then second,
  // and the second pass compares the current words that the first one read,
  // so a pair reads the current block only once. Pass 0 runs alone because
  // the left candidate is decided only during it, which leaves one more
  // pass to run alone.
  logic [2:0]        group;
  logic              group_pair;
  logic              group_last;
  logic [2:0]        group_next;

  assign group_pair = group == 3'd1 || group == 3'd3 || group == 3'd6;
  assign group_last = group == 3'd6;

  always_comb begin
    case (group)
      3'd0:    group_next = 3'd1;
      3'd1:    group_next = 3'd3;
      3'd3:    group_next = 3'd5;
      default: group_next = 3'd6;
    endcase
  end

  // PASS STATE
  // The registers of the pass in step feed the addressing. Those of the
  // other pass of a pair wait in a second set, and the two sets swap at the
  // end of each half line.
  logic              pass_loaded;
  logic              other_loaded;
  logic              half;
  logic [2:0]        line;
  logic [1:0]        step;
  logic [2:0]        pass_number;
  logic signed [1:0] pass_vy;
  logic [11:0]       pass_penalty;
  logic [2:0]        pass_shift;
  logic signed [7:0] pass_start;
  logic signed [11:0] pass_origin;
  logic signed [11:3] pass_group;    // origin in eight-pixel groups
  logic [N-1:0]      pass_mask;
  logic [2:0]        other_number;
  logic signed [1:0] other_vy;
  logic [11:0]       other_penalty;
  logic [2:0]        other_shift;
  logic signed [7:0] other_start;
  logic signed [11:3] other_group;
  logic [N-1:0]      other_mask;
  logic              gen;
  logic              gen_last;
  logic              swap;
  logic              req_free;
  logic              cur_ready;
  logic [2:0]        cur_last_row;
  logic [2:0]        cur_line;
  logic              load;
  logic              load_other;

  // Candidate to position group: m = vx mod 8, g = vx - m, s = g + min(m, 9 - N)
  logic [2:0]        cand_m;
  logic signed [7:0] cand_group;
  logic [2:0]        cand_shift;
  logic signed [7:0] cand_start;
  logic [N-1:0]      cand_mask;

  assign cand_m     = cand_vx[2:0];
  assign cand_group = cand_vx - $signed({5'd0, cand_m});
  assign cand_shift = ($signed({1'b0, cand_m}) > SPREAD) ? 3'(SPREAD) : cand_m;
  assign cand_start = cand_group + $signed({5'd0, cand_shift});

  // A candidate's group starts on an eight-pixel boundary, so the pass
  // origins keep only their group bits.
  logic signed [11:0] cand_origin;

  assign cand_origin = $signed({1'b0, block_col, 4'd0}) + 12'(cand_group);

  always_comb begin
    for (int q = 0; q < N; q++) begin
      cand_mask[q] = (10'(cand_start) + 10'(q)) <= 10'sd80 && $signed(10'(cand_start) + 10'(q)) >= -10'sd80;
    end
  end

  always_comb begin
    if (!pass_loaded) begin
      cand_index = group;
    end else if (group_pair && !other_loaded) begin
      cand_index = group + 3'd1;
    end else begin
      cand_index = group_next;
    end
  end

  // The first block of a row starts once all its luma has been written.
  // That strip is read only after the row's fence, so the passes would
  // otherwise stall on each of its beats. Within a row a block starts on
  // its first luma words, and the rest of them arrives behind its reads.
  logic [4:0] luma_needed;

  assign luma_needed = (block_col == 7'd0 && group == 3'd0 && line == 3'd0 && step == 2'd0) ? {4'(cur_last_row) + 4'd1, 1'b0}
                                                                      : 5'({cur_line, step[0]}) + 5'd1;

  // A pair waits for its second candidate before the first swap. The last
  // group waits while the decision of the block could not be taken.
  assign req_free    = !req_valid || issue;
  assign cur_ready   = half || step == 2'd2 || luma_block > pass_block || (luma_block == pass_block && luma_needed <= luma_count);
  assign gen         = pass_loaded && req_free && cur_ready && !(group_pair && !half && step == 2'd2 && !other_loaded);
  assign swap        = gen && step == 2'd2 && group_pair;
  assign gen_last    = gen && line == 3'd7 && step == 2'd2 && (!group_pair || half);
  assign load        = pass_active && cand_ready && (!pass_loaded || (gen_last && !group_last))
                    && !(cand_index == 3'd6 && decision_held);
  assign load_other  = pass_active && pass_loaded && group_pair && !other_loaded && cand_ready;
  assign block_start = block_go;

  // A block is done when the passes move on to the next one.
  assign blocks_done = pass_block;

  // LEFT REACH OF THE DECIDED VECTOR
  // The block's vector is one of the positions its passes tested, halved or
  // zero, so it lies no further left than the lowest candidate start. Bit i
  // tells whether block pass_block - 1 - i started every candidate at -64,
  // -48 or -32 or above. A start below a multiple of eight is a vx below it,
  // so cand_vx is compared and the start adder stays off the path.
  logic       block_64;
  logic       block_48;
  logic       block_32;
  logic       next_64;
  logic       next_48;
  logic       next_32;
  logic       cand_taken;

  assign cand_taken = load || load_other;
  assign next_64    = block_64 && !(cand_taken && cand_vx < -8'sd64);
  assign next_48    = block_48 && !(cand_taken && cand_vx < -8'sd48);
  assign next_32    = block_32 && !(cand_taken && cand_vx < -8'sd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_64  <= 1'b0;
      block_48  <= 1'b0;
      block_32  <= 1'b0;
      within_64 <= '0;
      within_48 <= '0;
      within_32 <= '0;
    end else if (field_start) begin
      block_64  <= 1'b0;
      block_48  <= 1'b0;
      block_32  <= 1'b0;
      within_64 <= '0;
      within_48 <= '0;
      within_32 <= '0;
    end else if (block_go) begin
      block_64 <= 1'b1;
      block_48 <= 1'b1;
      block_32 <= 1'b1;
    end else begin
      block_64 <= next_64;
      block_48 <= next_48;
      block_32 <= next_32;
      if (gen_last && group_last && !stop) begin
        within_64 <= {within_64[2:0], next_64};
        within_48 <= {within_48[2:0], next_48};
        within_32 <= {within_32[2:0], next_32};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active  <= 1'b0;
      pass_loaded  <= 1'b0;
      other_loaded <= 1'b0;
      group        <= '0;
      half         <= 1'b0;
      pass_block   <= '0;
      block_row    <= '0;
      block_col    <= '0;
      block_slot   <= '0;
      row_base     <= '0;
      line         <= '0;
      step         <= '0;
    end else if (field_start) begin
      pass_active  <= 1'b0;
      pass_loaded  <= 1'b0;
      other_loaded <= 1'b0;
      group        <= '0;
      half         <= 1'b0;
      pass_block   <= '0;
      block_row    <= '0;
      block_col    <= '0;
      block_slot   <= '0;
      row_base     <= '0;
      line         <= '0;
      step         <= '0;
    end else if (stop) begin
      pass_active  <= 1'b0;
      pass_loaded  <= 1'b0;
      other_loaded <= 1'b0;
      half         <= 1'b0;
    end else begin
      if (block_go) begin
        pass_active <= 1'b1;
        group       <= '0;
      end
      if (load_other) begin
        other_loaded <= 1'b1;
      end
      if (gen) begin
        if (step == 2'd2) begin
          step <= '0;
          if (group_pair && !half) begin
            half <= 1'b1;
          end else begin
            half <= 1'b0;
            line <= line + 3'd1;
          end
        end else begin
          step <= step + 2'd1;
        end
      end
      if (gen_last) begin
        pass_loaded  <= 1'b0;
        other_loaded <= 1'b0;
        group        <= group_next;
        if (group_last) begin
          pass_active <= 1'b0;
          pass_block  <= pass_block + 13'd1;
          block_slot  <= (block_slot == 4'd11) ? 4'd0 : block_slot + 4'd1;
          if (block_col == width - 7'd1) begin
            block_col <= '0;
            block_row <= block_row + 7'd1;
            row_base  <= row_base + 13'(width);
          end else begin
            block_col <= block_col + 7'd1;
          end
        end
      end
      if (load) begin
        pass_loaded <= 1'b1;
        half        <= 1'b0;
        line        <= '0;
        step        <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pass_number  <= cand_index;
      pass_vy      <= cand_vy;
      pass_penalty <= cand_penalty;
      pass_shift   <= cand_shift;
      pass_start   <= cand_start;
      pass_group   <= cand_origin[11:3];
      pass_mask    <= cand_mask;
    end else if (swap) begin
      pass_number  <= other_number;
      pass_vy      <= other_vy;
      pass_penalty <= other_penalty;
      pass_shift   <= other_shift;
      pass_start   <= other_start;
      pass_group   <= other_group;
      pass_mask    <= other_mask;
    end
    if (load_other) begin
      other_number  <= cand_index;
      other_vy      <= cand_vy;
      other_penalty <= cand_penalty;
      other_shift   <= cand_shift;
      other_start   <= cand_start;
      other_group   <= cand_origin[11:3];
      other_mask    <= cand_mask;
    end else if (swap) begin
      other_number  <= pass_number;
      other_vy      <= pass_vy;
      other_penalty <= pass_penalty;
      other_shift   <= pass_shift;
      other_start   <= pass_start;
      other_group   <= pass_group;
      other_mask    <= pass_mask;
    end
  end

  // CURRENT LUMA ROWS
  // Only the lines of the block that lie in the field are fetched. Lines
  // below read the last of them, so its words are released only with line 7.
  always_ff @(posedge clk) begin
    cur_last_row <= (last_line - {block_row, 3'd0} >= 10'd7) ? 3'd7 : 3'(last_line - {block_row, 3'd0});
  end

  assign cur_line = (line > cur_last_row) ? cur_last_row : line;

  // PASS TAG
  // Pushed with the first step, popped when the arrays give the pass's sums.
  assign info_push = gen && line == 3'd0 && step == 2'd0;
  assign info_data = {pass_mask, pass_number == 3'd0, pass_number == 3'd7, pass_penalty, pass_vy, pass_start};

  // STEP ADDRESSING
  // Words left or right of the field are read at the edge word and
  // broadcast from its edge pixel.
  logic signed [11:0] word_x;
  logic [10:0]        word_clamped;
  logic [1:0]         word_edge;
  logic signed [4:0]  strip_delta;
  logic signed [5:0]  slot_sum;
  logic [3:0]         slot;
  logic [4:0]         ring_word;
  logic [6:0]         bank_word;
  logic [1:0]         bank_select;
  logic signed [10:0] line_prev;
  logic signed [10:0] line_back;
  logic [3:0]         row_prev;
  logic [3:0]         row_back;
  logic [10:0]        field_last_word;

  assign pass_origin     = {pass_group, 3'd0};
  assign field_last_word = {width, 4'd0} - 11'd8;
  assign word_x          = pass_origin + $signed({7'd0, step, 3'd0});

  always_comb begin
    if (word_x < 12'sd0) begin
      word_clamped = '0;
      word_edge    = 2'd1;
    end else if (word_x > $signed({1'b0, field_last_word})) begin
      word_clamped = field_last_word;
      word_edge    = 2'd2;
    end else begin
      word_clamped = 11'(word_x);
      word_edge    = 2'd0;
    end
  end

  assign strip_delta = 5'(word_clamped[10:4]) - 5'(block_col);
  assign slot_sum    = 6'(block_slot) + 6'(strip_delta);

  always_comb begin
    if (slot_sum < 6'sd0) begin
      slot = 4'(slot_sum + 6'sd12);
    end else if (slot_sum > 6'sd11) begin
      slot = 4'(slot_sum - 6'sd12);
    end else begin
      slot = 4'(slot_sum);
    end
  end

  // Word k of the ring line starts at bit 160k, in 48-bit word 10k/3
  assign ring_word   = {slot, word_clamped[3]};
  assign bank_word   = 7'((10 * 32'(ring_word)) / 3);
  assign bank_select = 2'(32'(ring_word) % 3);

  assign line_back = $signed({1'b0, block_row, 3'd0}) + $signed({8'd0, line}) + 11'(pass_vy);
  assign line_prev = line_back + $signed({10'd0, parity});

  function automatic logic [3:0] window_row(input logic signed [10:0] field_line, input logic [9:0] top, input logic [9:0] bottom);
    logic [9:0] clamped;
    if (field_line < 11'sd0) begin
      clamped = '0;
    end else if (field_line > $signed({1'b0, bottom})) begin
      clamped = bottom;
    end else begin
      clamped = 10'(field_line);
    end
    return 4'(clamped - top + 10'd1);
  endfunction

  assign row_prev = window_row(line_prev, {block_row, 3'd0}, last_line);
  assign row_back = window_row(line_back, {block_row, 3'd0}, last_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (field_start || stop) begin
      req_valid <= 1'b0;
    end else if (req_free) begin
      req_valid <= gen;
    end
  end

  logic [1:0] req_step;
  logic       req_second;
  logic       req_first;
  logic       req_last;
  logic [2:0] req_shift;
  logic [1:0] req_rotate;
  logic [1:0] req_select;
  logic [1:0] req_edge;

  always_ff @(posedge clk) begin
    if (gen) begin
      for (int bank = 0; bank < 4; bank++) begin
        req_prev_addr[8*bank +: 8] <= 8'(row_prev * 5'd20) + 8'((bank_word + 7'(2'(2'(bank) - bank_word[1:0]))) >> 2);
      end
      req_back_addr <= 8'(row_back * 5'd24) + 8'(ring_word);
      req_cur       <= !half && step != 2'd2;
      req_cur_addr  <= {1'b0, pass_block[0], cur_line, step[0]};
      req_step      <= step;
      req_first     <= line == 3'd0 && step == 2'd0;
      req_last      <= line == 3'd7 && step == 2'd2;
      req_shift     <= pass_shift;
      req_rotate    <= bank_word[1:0];
      req_select    <= bank_select;
      req_edge      <= word_edge;
      req_second    <= half;
    end
  end

  // READ LATENCY
  logic       read_valid [2];
  logic [1:0] read_step [2];
  logic       read_second [2];
  logic       read_first [2];
  logic       read_last [2];
  logic [2:0] read_shift [2];
  logic [1:0] read_rotate [2];
  logic [1:0] read_select [2];
  logic [1:0] read_edge [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      array_valid   <= 1'b0;
    end else begin
      read_valid[0] <= req_valid && issue;
      read_valid[1] <= read_valid[0];
      array_valid   <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_step[0]   <= req_step;
    read_second[0] <= req_second;
    read_first[0]  <= req_first;
    read_last[0]   <= req_last;
    read_shift[0]  <= req_shift;
    read_rotate[0] <= req_rotate;
    read_select[0] <= req_select;
    read_edge[0]   <= req_edge;
    read_step[1]   <= read_step[0];
    read_second[1] <= read_second[0];
    read_first[1]  <= read_first[0];
    read_last[1]   <= read_last[0];
    read_shift[1]  <= read_shift[0];
    read_rotate[1] <= read_rotate[0];
    read_select[1] <= read_select[0];
    read_edge[1]   <= read_edge[0];
  end

  // WORD EXTRACTION
  logic [191:0] prev_ordered;
  logic [159:0] prev_group;
  logic [63:0]  prev_luma;
  logic [63:0]  prev_word;
  logic [63:0]  back_word;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      prev_ordered[48*j +: 48] = prev_rdata[48*int'(2'(2'(j) + read_rotate[1])) +: 48];
    end
    prev_group = 160'(prev_ordered >> (16 * read_select[1]));
    for (int i = 0; i < 8; i++) begin
      prev_luma[8*i +: 8] = prev_group[20*i + 2 +: 8];
    end
    case (read_edge[1])
      2'd1: begin
        prev_word = {8{prev_luma[7:0]}};
        back_word = {8{back_rdata[7:0]}};
      end
      2'd2: begin
        prev_word = {8{prev_luma[63:56]}};
        back_word = {8{back_rdata[63:56]}};
      end
      default: begin
        prev_word = prev_luma;
        back_word = back_rdata;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_valid[1]) begin
      array_step   <= read_step[1];
      array_second <= read_second[1];
      array_first  <= read_first[1];
      array_last   <= read_last[1];
      array_shift  <= read_shift[1];
      array_prev   <= prev_word;
      array_back   <= back_word;
      array_cur    <= cur_rdata;
    end
  end

  // SLOT MEASUREMENT
  // A slot runs from the first read of one block to the first read of the
  // next block in the same row.
  assign first_read = req_valid && issue && req_first && pass_number_at_req == 3'd0;

  logic [2:0] pass_number_at_req;
  logic       col_zero_at_req;

  always_ff @(posedge clk) begin
    if (gen) begin
      pass_number_at_req <= pass_number;
      col_zero_at_req    <= block_col == 7'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycles  <= '0;
      slot_open    <= 1'b0;
      slot_longest <= '0;
    end else if (field_start) begin
      slot_cycles  <= '0;
      slot_open    <= 1'b0;
      slot_longest <= '0;
    end else begin
      if (slot_cycles != 16'hFFFF) begin
        slot_cycles <= slot_cycles + 16'd1;
      end
      if (first_read) begin
        slot_cycles <= 16'd1;
        slot_open   <= 1'b1;
        if (slot_open && !col_zero_at_req && slot_cycles > slot_longest) begin
          slot_longest <= slot_cycles;
        end
      end
    end
  end

endmodule
