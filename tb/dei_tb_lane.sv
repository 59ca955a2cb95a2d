`timescale 1ns/1ps

module dei_tb_lane (
  input  logic        clk,
  output logic [19:0] data
);

  localparam int DEPTH = 1 << 20;
  localparam int MAX_FIELDS = 32;
  localparam int LINE_STRIDE = 1024;
  localparam logic [19:0] BLANK = 20'h80040;   // C 0x200, Y 0x040

  logic [20:0] words [0:DEPTH-1];          // bit 20 marks words the file did not fill
  int          word_count = 0;

  // FILE SCAN RESULTS
  int  field_count = 0;
  int  field_start [0:MAX_FIELDS-1];              // word index of the first SAV
  int  field_end [0:MAX_FIELDS-1];                // word index of the TRS with V = 1 that ends it
  int  field_lines [0:MAX_FIELDS-1];
  int  line_start [0:MAX_FIELDS*LINE_STRIDE-1];   // word index of each active line's SAV
  int  bad_trs;
  int  short_lines;
  int  long_gaps;                                 // pixel gaps that must stop the lane
  int  unclear_gaps;                              // gaps too close to the limit to call

  // PLAYBACK
  bit  start_request = 0;
  int  start_index = 0;                           // word at which the next start plays from
  bit  playing = 0;
  int  position = 0;
  int  idle_position = 0;
  int  play_field = -1;
  int  play_line = -1;
  int  pause_left = 0;                            // blanking words to insert before the next file word
  int  cut_field = -1;                            // field that ends before its line cut_line
  int  cut_line = 0;
  real field_time [0:MAX_FIELDS-1];               // when each field's first SAV was sent
  real vertical_sampled = -1.0;                   // last edge that sampled the XYZ of a TRS with V = 1
  logic [9:0] sent [0:2] = '{default: 10'd0};     // luma of the three words before the one on data

  function automatic logic [9:0] xyz(input bit f, input bit v, input bit h);
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
  endfunction

  function automatic bit xyz_good(input logic [9:0] word);
    bit f, v, h;
    f = word[8];
    v = word[7];
    h = word[6];
    return word[9] && word[1:0] == 2'b00 && word[5:2] == {v ^ h, f ^ h, f ^ v, f ^ v ^ h};
  endfunction

  // LOAD AND SCAN
  // Returns 0 when the file is missing or holds fewer words than expected.
  function automatic bit load(input string file, input int count, input int width, input int height);
    int handle;
    if (count < 1 || count > DEPTH - 1) return 0;
    handle = $fopen(file, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    words[count - 1] = {1'b1, 20'd0};
    words[count] = {1'b1, 20'd0};
    $readmemh(file, words);
    if (words[count - 1][20] !== 1'b0 || words[count][20] !== 1'b1) return 0;
    word_count = count;
    scan(width, height);
    return 1;
  endfunction

  // 8192 core cycles are 4096 lane clocks at the nominal rate.
  function automatic void count_gap(input int gap);
    if (gap > 4300) long_gaps++;
    else if (gap > 3900) unclear_gaps++;
  endfunction

  function automatic void scan(input int width, input int height);
    bit in_field, line_active, last_v, current_f, seen_trs;
    int line, pixels, last_pixel, i;
    logic [9:0] code;
    field_count = 0;
    bad_trs = 0;
    short_lines = 0;
    long_gaps = 0;
    unclear_gaps = 0;
    in_field = 0;
    line_active = 0;
    last_v = 1;
    current_f = 0;
    seen_trs = 0;
    line = 0;
    pixels = 0;
    last_pixel = 0;
    i = 0;
    while (i < word_count) begin
      if (i + 3 < word_count && words[i][9:0] == 10'h3FF && words[i+1][9:0] == 10'h000
          && words[i+2][9:0] == 10'h000) begin
        code = words[i+3][9:0];
        if (!xyz_good(code)) begin
          bad_trs++;
        end else begin
          if (line_active && in_field && line < 8 * height && pixels < 16 * width) short_lines++;
          line_active = 0;
          if (code[7]) begin
            if (in_field) count_gap(i - last_pixel);
            if (in_field && field_count <= MAX_FIELDS) begin
              field_end[field_count - 1] = i;
              field_lines[field_count - 1] = line + 1;
            end
            in_field = 0;
          end else if (!code[6]) begin
            if (!in_field || last_v || code[8] != current_f) begin
              if (in_field) count_gap(i - last_pixel);
              if (in_field && field_count <= MAX_FIELDS) begin
                field_end[field_count - 1] = i;
                field_lines[field_count - 1] = line + 1;
              end
              field_count++;
              in_field = 1;
              current_f = code[8];
              line = 0;
              last_pixel = i;
              if (field_count <= MAX_FIELDS) field_start[field_count - 1] = i;
            end else begin
              line++;
            end
            if (field_count <= MAX_FIELDS && line < LINE_STRIDE)
              line_start[(field_count - 1) * LINE_STRIDE + line] = i;
            line_active = 1;
            pixels = 0;
          end
          last_v = code[7];
          seen_trs = 1;
        end
        i += 4;
      end else begin
        if (line_active) begin
          pixels++;
          if (in_field) count_gap(i - last_pixel);
          last_pixel = i;
        end
        i++;
      end
    end
    if (in_field && field_count <= MAX_FIELDS) begin
      field_end[field_count - 1] = word_count;
      field_lines[field_count - 1] = line + 1;
    end
  endfunction

  // FIELDS OF FIXED LENGTH
  // Replaces the file with count fields, each of blank blanking lines with V = 1 followed by
  // active lines. Field j ends at word (j + 1) * (blank + active) * line_words, with the first
  // TRS of the next field.
  function automatic void make_fields(input int count, input int blank, input int active, input int line_words,
                                      input int width, input int height);
    int i, length, lines;
    bit f, v;
    i = 0;
    lines = blank + active;
    for (int j = 0; j < count && i + lines * line_words < DEPTH; j++) begin
      f = j % 2;
      for (int l = 0; l < lines; l++) begin
        v = l < blank;

        // EAV and blanking, then SAV and the active pixels
        for (int h = 1; h >= 0; h--) begin
          words[i] = {1'b0, 10'h3FF, 10'h3FF};
          words[i + 1] = 21'd0;
          words[i + 2] = 21'd0;
          words[i + 3] = {1'b0, xyz(f, v, h), xyz(f, v, h)};
          i += 4;
          length = h ? line_words - 16 * width - 8 : 16 * width;
          for (int x = 0; x < length; x++) begin
            words[i] = (v || h) ? {1'b0, BLANK} : {1'b0, 10'h200, 10'(64 + 8 * x)};
            i++;
          end
        end
      end
    end
    word_count = i;
    scan(width, height);
  endfunction

  // Fields of one active line after lines - 1 blanking lines, each too short.
  function automatic void make_short_fields(input int count, input int lines, input int line_words, input int width,
                                            input int height);
    make_fields(count, lines - 1, 1, line_words, width, height);
  endfunction

  // Word index of active line l of field j, or -1.
  function automatic int line_index(input int field, input int line);
    if (field < 0 || field >= field_count || field >= MAX_FIELDS) return -1;
    if (line < 0 || line >= field_lines[field] || line >= LINE_STRIDE) return -1;
    return line_start[field * LINE_STRIDE + line];
  endfunction

  // Word index of the last good TRS with V = 1 before word index, or -1.
  function automatic int vertical_before(input int index);
    for (int i = index - 4; i >= 0; i--)
      if (words[i][9:0] == 10'h3FF && words[i+1][9:0] == 10'h000 && words[i+2][9:0] == 10'h000
          && xyz_good(words[i+3][9:0]) && words[i+3][7]) return i;
    return -1;
  endfunction

  function automatic void start();
    start_request = 1;
  endfunction

  function automatic void start_from(input int index);
    start_request = 1;
    start_index = index;
  endfunction

  function automatic void pause(input int count);
    pause_left = count;
  endfunction

  // The field is left at the SAV of the given line for the TRS with V = 1 that ends it, so
  // that it brings only the lines before.
  function automatic bit cut(input int field, input int line);
    if (line_index(field, line) < 0 || field_end[field] >= word_count) return 0;
    cut_field = field;
    cut_line = line;
    return 1;
  endfunction

  // DRIVE
  // After the file, and before it starts, blanking lines with V = 1 are sent, so the last
  // field ends and no stopped-lane condition arises.
  function automatic logic [19:0] idle_word(input int step);
    logic [9:0] luma;
    case (step)
      0, 32:   luma = 10'h3FF;
      1, 2, 33, 34: luma = 10'h000;
      3:       luma = xyz(1'b1, 1'b1, 1'b1);
      35:      luma = xyz(1'b1, 1'b1, 1'b0);
      default: return BLANK;
    endcase
    return {luma, luma};
  endfunction

  // Declaration values, because the testbench loads the file at time zero.
  initial begin
    data = BLANK;
    for (int j = 0; j < MAX_FIELDS; j++) field_time[j] = 0.0;
  end

  always @(posedge clk) begin
    // The design samples data at this edge, before the new word below replaces it.
    if (sent[2] == 10'h3FF && sent[1] == 10'h000 && sent[0] == 10'h000 && xyz_good(data[9:0]) && data[7])
      vertical_sampled = $realtime;
    sent[2] = sent[1];
    sent[1] = sent[0];
    sent[0] = data[9:0];

    if (start_request) begin
      start_request = 0;
      playing = 1;
      position = start_index;
      play_field = -1;
      while (play_field + 1 < field_count && play_field + 1 < MAX_FIELDS && field_start[play_field + 1] < start_index)
        play_field++;
      play_line = -1;
      cut_field = -1;
      start_index = 0;
    end
    if (playing && pause_left > 0) begin
      data <= BLANK;
      pause_left--;
    end else if (playing && position < word_count) begin
      if (cut_field >= 0 && position == line_index(cut_field, cut_line)) begin
        position = field_end[cut_field];
        cut_field = -1;
      end
      data <= words[position][19:0];
      if (play_field + 1 < field_count && play_field + 1 < MAX_FIELDS && position == field_start[play_field + 1]) begin
        play_field++;
        play_line = 0;
        field_time[play_field] = $realtime;
      end else if (play_field >= 0 && play_line + 1 < LINE_STRIDE
                   && position == line_index(play_field, play_line + 1)) begin
        play_line++;
      end
      position++;
    end else begin
      data <= idle_word(idle_position);
      idle_position = (idle_position + 1) % 64;
    end
  end

  // EDITS OF MADE FIELDS
  // Inserts copies of words first to last - 1 ahead of word index, which must not come
  // before them.
  function automatic bit repeat_words(input int first, input int last, input int copies, input int index,
                                      input int width, input int height);
    int length;
    length = last - first;
    if (first < 0 || length < 1 || copies < 1 || index < last || index > word_count
        || word_count + length * copies > DEPTH - 1) return 0;
    for (int i = word_count - 1; i >= index; i--) words[i + length * copies] = words[i];
    for (int j = 0; j < copies; j++)
      for (int i = 0; i < length; i++) words[index + j * length + i] = words[first + i];
    word_count += length * copies;
    words[word_count] = {1'b1, 20'd0};
    scan(width, height);
    return 1;
  endfunction

  // Writes count bad TRS from word index on, over the words there or, with insert, ahead of
  // them. Each breaks only its protection bit P0.
  function automatic bit put_bad_trs(input int index, input int count, input bit insert, input int width,
                                     input int height);
    logic [9:0] code;
    if (count < 1 || index < 0 || index > word_count) return 0;
    if (insert && word_count + 4 * count > DEPTH - 1) return 0;
    if (!insert && index + 4 * count > word_count) return 0;
    if (insert) begin
      for (int i = word_count - 1; i >= index; i--) words[i + 4 * count] = words[i];
      word_count += 4 * count;
      words[word_count] = {1'b1, 20'd0};
    end
    code = xyz(1'b0, 1'b0, 1'b1) ^ 10'h004;
    for (int j = index; j < index + 4 * count; j += 4) begin
      words[j] = {1'b0, 10'h3FF, 10'h3FF};
      words[j + 1] = 21'd0;
      words[j + 2] = 21'd0;
      words[j + 3] = {1'b0, code, code};
    end
    scan(width, height);
    return 1;
  endfunction

endmodule
