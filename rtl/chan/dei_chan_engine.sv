// Block engine of a channel: window fetch, SAD arrays, decision, interpolation and frame writes.
module dei_chan_engine #(
  parameter int N = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // PARAMETERS
  input  logic         p_enable,
  input  logic [1:0]   p_chan_index,
  input  logic [6:0]   p_width,
  input  logic [6:0]   p_height,
  input  logic [11:0]  p_pen_zero,
  input  logic [11:0]  p_pen_spatial,
  input  logic [11:0]  p_pen_temporal,
  input  logic [11:0]  p_pen_update,
  input  logic         p_pace,

  // INPUT PROGRESS
  input  logic         in_field_start,
  input  logic [15:0]  in_field_number,
  input  logic         in_parity,
  input  logic [9:0]   in_lines_done,
  input  logic         in_field_done,
  input  logic         in_abort,
  input  logic [3:0]   in_lane_status,
  input  logic [15:0]  in_bad_trs_count,

  // BEATS
  input  logic         pv_valid,
  input  logic [255:0] pv_data,
  output logic         pv_ready,
  input  logic [4:0]   pv_free,
  input  logic         pk_valid,
  input  logic [1:0]   pk_stream,
  input  logic [255:0] pk_data,
  output logic         pk_ready,

  // SIDE MESSAGES
  output logic         es_valid,
  output logic [2:0]   es_kind,
  output logic [47:0]  es_data,
  input  logic         es_ready,
  input  logic         vreply_valid,
  input  logic [1:0]   vreply_tag,
  input  logic [15:0]  vreply_data,
  input  logic         fence_done,

  // FRAME WRITE BEATS
  output logic         ew_valid,
  output logic         ew_first,
  output logic         ew_last,
  output logic [31:0]  ew_addr,
  output logic [31:0]  ew_strb,
  output logic [255:0] ew_data,
  input  logic         ew_ready
);

  logic clk;
  logic rst_n;

  assign clk   = core_clk;
  assign rst_n = core_rst_n;

  // FIELD CONTROL
  logic        field_start;
  logic        field_run;
  logic        stop;
  logic [6:0]  width;
  logic [6:0]  height;
  logic        parity;
  logic [12:0] block_total;
  logic [11:0] pen_zero;
  logic [11:0] pen_spatial;
  logic [11:0] pen_temporal;
  logic [11:0] pen_update;
  logic        temporal_zero;
  logic [1:0]  buffer_cur;
  logic [1:0]  buffer_prev;
  logic [1:0]  buffer_back;
  logic        frame_buffer;
  logic [6:0]  fenced_rows;
  logic [12:0] blocks_written;
  logic        engine_idle;
  logic [31:0] weave_count;
  logic [31:0] paired_count;
  logic [31:0] cost_sum;
  logic [15:0] slot_longest;
  logic        field_side_valid;
  logic [2:0]  field_side_kind;
  logic [47:0] field_side_data;
  logic        field_side_ready;

  dei_field_control u_field (
    .clk              (clk),
    .rst_n            (rst_n),
    .p_enable         (p_enable),
    .p_width          (p_width),
    .p_height         (p_height),
    .p_pen_zero       (p_pen_zero),
    .p_pen_spatial    (p_pen_spatial),
    .p_pen_temporal   (p_pen_temporal),
    .p_pen_update     (p_pen_update),
    .in_field_start   (in_field_start),
    .in_field_number  (in_field_number),
    .in_parity        (in_parity),
    .in_lines_done    (in_lines_done),
    .in_field_done    (in_field_done),
    .in_abort         (in_abort),
    .in_lane_status   (in_lane_status),
    .in_bad_trs_count (in_bad_trs_count),
    .field_start      (field_start),
    .field_run        (field_run),
    .stop             (stop),
    .width            (width),
    .height           (height),
    .parity           (parity),
    .block_total      (block_total),
    .pen_zero         (pen_zero),
    .pen_spatial      (pen_spatial),
    .pen_temporal     (pen_temporal),
    .pen_update       (pen_update),
    .temporal_zero    (temporal_zero),
    .buffer_cur       (buffer_cur),
    .buffer_prev      (buffer_prev),
    .buffer_back      (buffer_back),
    .frame_buffer     (frame_buffer),
    .fenced_rows      (fenced_rows),
    .blocks_written   (blocks_written),
    .engine_idle      (engine_idle),
    .weave_count      (weave_count),
    .paired_count     (paired_count),
    .cost_sum         (cost_sum),
    .slot_longest     (slot_longest),
    .side_valid       (field_side_valid),
    .side_kind        (field_side_kind),
    .side_data        (field_side_data),
    .side_ready       (field_side_ready),
    .fence_done       (fence_done)
  );

  // LAST FIELD LINE
  // Lines from 540 on are never written, so with H = 68 every clamp stops
  // at line 539 rather than 8H - 1.
  // Both 539 and 8H - 1 end in binary 11, so only the upper bits are held.
  logic [9:0] last_line;
  logic [7:0] last_line_upper;

  always_ff @(posedge clk) begin
    last_line_upper <= (height >= 7'd68) ? 8'd134 : {height, 1'b0} - 8'd1;
  end

  assign last_line = {last_line_upper, 2'b11};

  // WINDOW FETCH
  logic [13:0]  strips_ready;
  logic [12:0]  luma_block;
  logic [4:0]   luma_count;
  logic [12:0]  yc_blocks;
  logic         fetch_idle;
  logic         fetch_side_valid;
  logic [2:0]   fetch_side_kind;
  logic [27:0]  fetch_side_data;
  logic         fetch_side_ready;
  logic [3:0]   fill_write;
  logic [31:0]  fill_addr;
  logic [191:0] fill_wdata;
  logic [191:0] fill_wmask;
  logic         back_fill;
  logic [7:0]   back_fill_addr;
  logic [63:0]  back_fill_data;
  logic         back_fill_grant;
  logic         cur_fill;
  logic [5:0]   cur_fill_addr;
  logic [63:0]  cur_fill_data;
  logic         cur_fill_grant;

  logic [12:0]  pass_block;
  logic         pass_active;
  logic [12:0]  blocks_done;
  logic [12:0]  prev_released;
  logic [3:0]   within_64;
  logic [3:0]   within_48;
  logic [3:0]   within_32;
  logic [12:0]  yc_read_blocks;
  logic [12:0]  yc_read_block;
  logic         yc_read_busy;
  logic [3:0]   yc_read_row;
  logic [3:0]   yc_fill_row;

  dei_window_fetch u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .field_start    (field_start),
    .field_run      (field_run),
    .stop           (stop),
    .width          (width),
    .last_line      (last_line),
    .parity         (parity),
    .block_total    (block_total),
    .buffer_cur     (buffer_cur),
    .buffer_prev    (buffer_prev),
    .buffer_back    (buffer_back),
    .fenced_rows    (fenced_rows),
    .pass_block     (pass_block),
    .blocks_done    (blocks_done),
    .prev_released  (prev_released),
    .within_64      (within_64),
    .within_48      (within_48),
    .within_32      (within_32),
    .yc_read_blocks (yc_read_blocks),
    .yc_read_block  (yc_read_block),
    .yc_read_busy   (yc_read_busy),
    .yc_read_row    (yc_read_row),
    .strips_ready   (strips_ready),
    .luma_block     (luma_block),
    .luma_count     (luma_count),
    .yc_blocks      (yc_blocks),
    .yc_fill_row    (yc_fill_row),
    .idle           (fetch_idle),
    .side_valid     (fetch_side_valid),
    .side_kind      (fetch_side_kind),
    .side_data      (fetch_side_data),
    .side_ready     (fetch_side_ready),
    .pv_valid       (pv_valid),
    .pv_data        (pv_data),
    .pv_ready       (pv_ready),
    .pv_free        (pv_free),
    .pk_valid       (pk_valid),
    .pk_stream      (pk_stream),
    .pk_data        (pk_data),
    .pk_ready       (pk_ready),
    .prev_write     (fill_write),
    .prev_addr      (fill_addr),
    .prev_wdata     (fill_wdata),
    .prev_wmask     (fill_wmask),
    .back_write     (back_fill),
    .back_addr      (back_fill_addr),
    .back_wdata     (back_fill_data),
    .back_grant     (back_fill_grant),
    .cur_write      (cur_fill),
    .cur_addr       (cur_fill_addr),
    .cur_wdata      (cur_fill_data),
    .cur_grant      (cur_fill_grant)
  );

  // PASS CONTROL
  logic              block_start;
  logic              decision_held;
  logic              interp_wait;
  logic [2:0]        cand_index;
  logic              cand_ready;
  logic signed [7:0] cand_vx;
  logic signed [1:0] cand_vy;
  logic [11:0]       cand_penalty;
  logic              pass_req;
  logic [31:0]       pass_prev_addr;
  logic [7:0]        pass_back_addr;
  logic              pass_cur;
  logic [5:0]        pass_cur_addr;
  logic              pass_go;
  logic [191:0]      prev_rdata;
  logic [63:0]       back_rdata;
  logic [63:0]       cur_rdata;
  logic              array_valid;
  logic [1:0]        array_step;
  logic              array_first;
  logic              array_last;
  logic              array_second;
  logic [2:0]        array_shift;
  logic [63:0]       array_prev;
  logic [63:0]       array_back;
  logic [63:0]       array_cur;
  logic              info_push;
  logic [N+23:0]     info_data;

  dei_pass_control #(
    .N (N)
  ) u_pass (
    .clk           (clk),
    .rst_n         (rst_n),
    .field_start   (field_start),
    .field_run     (field_run),
    .stop          (stop),
    .width         (width),
    .last_line     (last_line),
    .parity        (parity),
    .block_total   (block_total),
    .strips_ready  (strips_ready),
    .luma_block    (luma_block),
    .luma_count    (luma_count),
    .decision_held (decision_held),
    .pace          (p_pace),
    .block_start   (block_start),
    .interp_wait   (interp_wait),
    .cand_index    (cand_index),
    .cand_ready    (cand_ready),
    .cand_vx       (cand_vx),
    .cand_vy       (cand_vy),
    .cand_penalty  (cand_penalty),
    .req_valid     (pass_req),
    .req_prev_addr (pass_prev_addr),
    .req_back_addr (pass_back_addr),
    .req_cur       (pass_cur),
    .req_cur_addr  (pass_cur_addr),
    .issue         (pass_go),
    .pass_block    (pass_block),
    .pass_active   (pass_active),
    .blocks_done   (blocks_done),
    .slot_longest  (slot_longest),
    .within_64     (within_64),
    .within_48     (within_48),
    .within_32     (within_32),
    .prev_rdata    (prev_rdata),
    .back_rdata    (back_rdata),
    .cur_rdata     (cur_rdata),
    .array_valid   (array_valid),
    .array_step    (array_step),
    .array_first   (array_first),
    .array_last    (array_last),
    .array_second  (array_second),
    .array_shift   (array_shift),
    .array_prev    (array_prev),
    .array_back    (array_back),
    .array_cur     (array_cur),
    .info_push     (info_push),
    .info_data     (info_data)
  );

  // SAD ARRAY
  // Both reference fields share one control pipeline, so their sums are
  // valid together.
  logic              prev_sums_valid;
  logic [N*15-1:0]   prev_sums;
  logic              back_sums_valid;
  logic [N*15-1:0]   back_sums;

  dei_sad_array #(
    .N          (N)
  ) u_array (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (array_valid),
    .in_step    (array_step),
    .in_first   (array_first),
    .in_last    (array_last),
    .in_second  (array_second),
    .in_shift   (array_shift),
    .in_prev    (array_prev),
    .in_back    (array_back),
    .in_cur     (array_cur),
    .out_valid  (prev_sums_valid),
    .out_prev   (prev_sums),
    .out_back   (back_sums)
  );

  assign back_sums_valid = prev_sums_valid;

  // PASS TAGS
  // Each pass leaves a tag at its first step and takes it back with its sums.
  logic [N+23:0] info_queue [4];
  logic [1:0]    info_write;
  logic [1:0]    info_read;
  logic [2:0]    info_count;
  logic [N+23:0] info_head;

  assign info_head = info_queue[info_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_write <= '0;
      info_read  <= '0;
      info_count <= '0;
    end else if (field_start) begin
      info_write <= '0;
      info_read  <= '0;
      info_count <= '0;
    end else begin
      if (info_push) begin
        info_write <= info_write + 2'd1;
      end
      if (prev_sums_valid) begin
        info_read <= info_read + 2'd1;
      end
      info_count <= info_count + 3'(info_push) - 3'(prev_sums_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (info_push) begin
      info_queue[info_write] <= info_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(info_push && info_count == 3'd4 && !prev_sums_valid))
        else $error("pass tag queue overflow");
      assert (prev_final == back_final)
        else $error("running minima out of step");
      assert (!(prev_final && (prev_min_valid || back_min_valid)))
        else $error("block cost replaced before its decision was taken");
    end
  end

  // MINIMUM TREES AND RUNNING MINIMA
  logic              prev_min_valid;
  logic              prev_min_any;
  logic [14:0]       prev_min_sad;
  logic [3:0]        prev_min_index;
  logic [23:0]       prev_min_tag;
  logic              back_min_valid;
  logic              back_min_any;
  logic [14:0]       back_min_sad;
  logic [3:0]        back_min_index;
  logic [23:0]       back_min_tag;
  logic              prev_final;
  logic [15:0]       prev_cost;
  logic signed [7:0] prev_h;
  logic signed [1:0] prev_vy;
  logic              back_final;
  logic [15:0]       back_cost;
  logic signed [7:0] back_h;
  logic signed [1:0] back_vy;

  dei_min_tree #(
    .N     (N),
    .TAG_W (24)
  ) u_prev_tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (prev_sums_valid),
    .in_sad    (prev_sums),
    .in_mask   (info_head[N+23:24]),
    .in_tag    (info_head[23:0]),
    .out_valid (prev_min_valid),
    .out_any   (prev_min_any),
    .out_sad   (prev_min_sad),
    .out_index (prev_min_index),
    .out_tag   (prev_min_tag)
  );

  dei_min_tree #(
    .N     (N),
    .TAG_W (24)
  ) u_back_tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (back_sums_valid),
    .in_sad    (back_sums),
    .in_mask   (info_head[N+23:24]),
    .in_tag    (info_head[23:0]),
    .out_valid (back_min_valid),
    .out_any   (back_min_any),
    .out_sad   (back_min_sad),
    .out_index (back_min_index),
    .out_tag   (back_min_tag)
  );

  dei_running_min u_prev_min (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (prev_min_valid),
    .in_any     (prev_min_any),
    .in_sad     (prev_min_sad),
    .in_index   (prev_min_index),
    .in_penalty (prev_min_tag[21:10]),
    .in_start   (prev_min_tag[7:0]),
    .in_vy      (prev_min_tag[9:8]),
    .in_first   (prev_min_tag[23]),
    .in_last    (prev_min_tag[22]),
    .out_final  (prev_final),
    .best_cost  (prev_cost),
    .best_h     (prev_h),
    .best_vy    (prev_vy)
  );

  dei_running_min u_back_min (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (back_min_valid),
    .in_any     (back_min_any),
    .in_sad     (back_min_sad),
    .in_index   (back_min_index),
    .in_penalty (back_min_tag[21:10]),
    .in_start   (back_min_tag[7:0]),
    .in_vy      (back_min_tag[9:8]),
    .in_first   (back_min_tag[23]),
    .in_last    (back_min_tag[22]),
    .out_final  (back_final),
    .best_cost  (back_cost),
    .best_h     (back_h),
    .best_vy    (back_vy)
  );

  // DECISION
  logic        decided;
  logic [15:0] decided_vector;
  logic [6:0]  decided_row;
  logic [6:0]  decided_col;
  logic [12:0] decided_count;
  logic [15:0] decided_cost;
  logic        written;
  logic        written_paired;
  logic [15:0] written_cost;
  logic        vread_valid;
  logic [16:0] vread_data;
  logic        vread_ready;
  logic        vwrite_valid;
  logic [29:0] vwrite_data;
  logic        vwrite_ready;
  logic        vreads_idle;

  dei_decision #(
    .N (N)
  ) u_decision (
    .clk            (clk),
    .rst_n          (rst_n),
    .field_start    (field_start),
    .stop           (stop),
    .width          (width),
    .height         (height),
    .temporal_zero  (temporal_zero),
    .pen_zero       (pen_zero),
    .pen_spatial    (pen_spatial),
    .pen_temporal   (pen_temporal),
    .pen_update     (pen_update),
    .block_start    (block_start),
    .cand_index     (cand_index),
    .cand_ready     (cand_ready),
    .cand_vx        (cand_vx),
    .cand_vy        (cand_vy),
    .cand_penalty   (cand_penalty),
    .result_final   (prev_final),
    .prev_cost      (prev_cost),
    .prev_h         (prev_h),
    .prev_vy        (prev_vy),
    .back_cost      (back_cost),
    .back_h         (back_h),
    .back_vy        (back_vy),
    .decided        (decided),
    .decided_vector (decided_vector),
    .decided_row    (decided_row),
    .decided_col    (decided_col),
    .decided_count  (decided_count),
    .decided_cost   (decided_cost),
    .vread_valid    (vread_valid),
    .vread_data     (vread_data),
    .vread_ready    (vread_ready),
    .vreply_valid   (vreply_valid),
    .vreply_tag     (vreply_tag),
    .vreply_data    (vreply_data),
    .vwrite_valid   (vwrite_valid),
    .vwrite_data    (vwrite_data),
    .vwrite_ready   (vwrite_ready),
    .vreads_idle    (vreads_idle),
    .written        (written),
    .written_paired (written_paired),
    .written_cost   (written_cost),
    .weave_count    (weave_count),
    .paired_count   (paired_count),
    .cost_sum       (cost_sum)
  );

  // INTERPOLATOR
  logic         interp_prev_req;
  logic [31:0]  interp_prev_addr;
  logic         interp_prev_grant;
  logic         interp_cur_req;
  logic [5:0]   interp_cur_addr;
  logic         interp_cur_grant;
  logic         interp_idle;
  logic         interp_held;

  dei_interpolator u_interp (
    .clk            (clk),
    .rst_n          (rst_n),
    .field_start    (field_start),
    .width          (width),
    .last_line      (last_line),
    .parity         (parity),
    .frame_buffer   (frame_buffer),
    .stop           (stop),
    .start_wait     (interp_wait),
    .decided        (decided),
    .decided_vector (decided_vector),
    .decided_cost   (decided_cost),
    .decided_row    (decided_row),
    .decided_col    (decided_col),
    .yc_blocks      (yc_blocks),
    .yc_fill_row    (yc_fill_row),
    .prev_req       (interp_prev_req),
    .prev_addr      (interp_prev_addr),
    .prev_grant     (interp_prev_grant),
    .prev_rdata     (prev_rdata),
    .cur_req        (interp_cur_req),
    .cur_addr       (interp_cur_addr),
    .cur_grant      (interp_cur_grant),
    .cur_rdata      (cur_rdata),
    .prev_released  (prev_released),
    .yc_read_blocks (yc_read_blocks),
    .yc_read_block  (yc_read_block),
    .yc_read_busy   (yc_read_busy),
    .yc_read_row    (yc_read_row),
    .blocks_written (blocks_written),
    .written        (written),
    .written_paired (written_paired),
    .written_cost   (written_cost),
    .held           (interp_held),
    .idle           (interp_idle),
    .ew_valid       (ew_valid),
    .ew_first       (ew_first),
    .ew_last        (ew_last),
    .ew_addr        (ew_addr),
    .ew_strb        (ew_strb),
    .ew_data        (ew_data),
    .ew_ready       (ew_ready)
  );

  // The last pass group of a block waits while its decision would find no
  // room, in the interpolator or for the vector write during a long stall.
  assign decision_held = interp_held || vwrite_valid;

  // SRAM ARBITRATION
  // Window bank fills always go first and stall the passes. A two-back or
  // current-block access of another unit takes a free pass cycle, or any
  // cycle once it has waited two, so the passes cannot starve it. Two cycles
  // reach the free step of a pass line, and a two-back fill that waits
  // longer holds up the parked beats behind it.
  logic       fill_active;
  logic       pass_prev_free;
  logic       cur_other;
  logic [1:0] back_wait;
  logic [1:0] cur_wait;
  logic       back_urgent;
  logic       cur_urgent;

  assign fill_active       = fill_write != 4'd0;
  assign interp_prev_grant = interp_prev_req && !fill_active;
  assign pass_prev_free    = !fill_active && !interp_prev_req;
  assign cur_other         = cur_fill || interp_cur_req;
  assign back_urgent       = back_wait == 2'd2;
  assign cur_urgent        = cur_wait == 2'd2;
  assign pass_go           = pass_req && pass_prev_free
                          && !(back_fill && back_urgent)
                          && !(pass_cur && cur_other && cur_urgent);
  assign back_fill_grant   = back_fill && !pass_go;
  assign cur_fill_grant    = cur_fill && !(pass_go && pass_cur);
  assign interp_cur_grant  = interp_cur_req && !cur_fill && !(pass_go && pass_cur);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_wait <= '0;
      cur_wait  <= '0;
    end else begin
      if (!back_fill || back_fill_grant) begin
        back_wait <= '0;
      end else if (!back_urgent) begin
        back_wait <= back_wait + 2'd1;
      end
      if (!cur_other || cur_fill_grant || interp_cur_grant) begin
        cur_wait <= '0;
      end else if (!cur_urgent) begin
        cur_wait <= cur_wait + 2'd1;
      end
    end
  end

  // WINDOW BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_prev_bank
    logic [7:0] addr;

    always_comb begin
      if (fill_write[bank]) begin
        addr = fill_addr[8*bank +: 8];
      end else if (interp_prev_grant) begin
        addr = interp_prev_addr[8*bank +: 8];
      end else begin
        addr = pass_prev_addr[8*bank +: 8];
      end
    end

    dei_sram_256x48 u_bank (
      .clk    (clk),
      .enable (fill_write[bank] || interp_prev_grant || pass_go),
      .write  (fill_write[bank]),
      .addr   (addr),
      .wdata  (fill_wdata[48*bank +: 48]),
      .wmask  (fill_wmask[48*bank +: 48]),
      .rdata  (prev_rdata[48*bank +: 48])
    );
  end

  // TWO-BACK WINDOW
  dei_sram_256x64 u_back (
    .clk    (clk),
    .enable (back_fill_grant || pass_go),
    .write  (back_fill_grant),
    .addr   (back_fill_grant ? back_fill_addr : pass_back_addr),
    .wdata  (back_fill_data),
    .wmask  ('1),
    .rdata  (back_rdata)
  );

  // CURRENT BLOCK
  logic [5:0] cur_addr;

  always_comb begin
    if (cur_fill_grant) begin
      cur_addr = cur_fill_addr;
    end else if (interp_cur_grant) begin
      cur_addr = interp_cur_addr;
    end else begin
      cur_addr = pass_cur_addr;
    end
  end

  dei_sram_64x64 u_cur (
    .clk    (clk),
    .enable (cur_fill_grant || interp_cur_grant || (pass_go && pass_cur)),
    .write  (cur_fill_grant),
    .addr   (cur_addr),
    .wdata  (cur_fill_data),
    .wmask  ('1),
    .rdata  (cur_rdata)
  );

  // Every read of the current-block SRAM finds the word of its own block.
  // A Y/C word is tagged with block and row when it is written, a luma word
  // with its block, and the tags are checked at each read.
`ifndef SYNTHESIS
  logic [16:0] yc_holds [30];
  logic [12:0] luma_holds [32];
  logic [4:0]  check_addr;

  always_ff @(posedge clk) begin
    if (cur_fill_grant && cur_fill_addr >= 6'd32) begin
      yc_holds[5'(cur_fill_addr - 6'd32)] <= {u_fetch.cur_block, u_fetch.yc_row};
    end
    if (cur_fill_grant && cur_fill_addr < 6'd32) begin
      luma_holds[cur_fill_addr[4:0]] <= u_fetch.cur_block;
    end
  end

  assign check_addr = 5'(interp_cur_addr - 6'd32);

  assert property (@(posedge clk) disable iff (!rst_n)
    interp_cur_grant |-> yc_holds[check_addr] == {u_interp.block, u_interp.cur_row})
    else $error("current Y/C word %0d replaced before its last read", check_addr);

  assert property (@(posedge clk) disable iff (!rst_n)
    pass_go && pass_cur |-> luma_holds[pass_cur_addr[4:0]] == u_pass.pass_block)
    else $error("current luma word %0d replaced before its last read", pass_cur_addr);

  cover property (@(posedge clk) disable iff (!rst_n)
    cur_fill_grant && cur_fill_addr >= 6'd32 && yc_read_busy);

  // Every previous strip that a pass or the interpolation reads is still in
  // its ring slot. Each slot is tagged with its strip when the first line
  // of the strip is emitted. The interpolation's two columns are checked at
  // each of its prev reads, and the eleven columns that the passes may reach
  // at the end of the block's last pass, because a slot never returns to an
  // older strip.
  logic [13:0] ring_holds [12];
  logic [13:0] interp_strip;
  logic        interp_pair;

  always_ff @(posedge clk) begin
    if (u_fetch.line_emit) begin
      ring_holds[u_fetch.prev_fill_slot] <= u_fetch.prev_done;
    end
    if (u_interp.start_ok) begin
      interp_strip <= 14'(u_interp.block_next) - 14'(u_interp.pending_col) + 14'(u_interp.start_read[10:4]);
      interp_pair  <= 7'(u_interp.start_read[10:4]) + 7'd1 < width;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    interp_prev_grant |-> ring_holds[32'(interp_strip) % 12] == interp_strip
                       && (!interp_pair || ring_holds[32'(interp_strip + 14'd1) % 12] == interp_strip + 14'd1))
    else $error("previous strip %0d of block %0d replaced before its last read", interp_strip, u_interp.block);

  always_ff @(posedge clk) begin
    if (rst_n && u_pass.gen_last && u_pass.group_last && !stop) begin
      for (int offset = -5; offset <= 5; offset++) begin
        logic [13:0] strip;
        strip = 14'(u_pass.pass_block) + 14'(offset);
        if (int'(u_pass.block_col) + offset >= 0 && int'(u_pass.block_col) + offset < int'(width)) begin
          assert (ring_holds[32'(strip) % 12] == strip)
            else $error("previous strip %0d replaced before the passes of block %0d were done", strip, u_pass.pass_block);
        end
      end
    end
  end
`endif

  // SIDE MESSAGES
  always_comb begin
    es_valid         = 1'b0;
    es_kind          = 3'd0;
    es_data          = '0;
    field_side_ready = 1'b0;
    vwrite_ready     = 1'b0;
    vread_ready      = 1'b0;
    fetch_side_ready = 1'b0;
    if (field_side_valid) begin
      es_valid         = 1'b1;
      es_kind          = field_side_kind;
      es_data          = field_side_data;
      field_side_ready = es_ready;
    end else if (vwrite_valid) begin
      es_valid     = 1'b1;
      es_kind      = 3'd3;
      es_data      = 48'(vwrite_data);
      vwrite_ready = es_ready;
    end else if (vread_valid) begin
      es_valid    = 1'b1;
      es_kind     = 3'd2;
      es_data     = 48'(vread_data);
      vread_ready = es_ready;
    end else if (fetch_side_valid) begin
      es_valid         = 1'b1;
      es_kind          = fetch_side_kind;
      es_data          = 48'(fetch_side_data);
      fetch_side_ready = es_ready;
    end
  end

  // ENGINE IDLE
  // The arrays, trees and minima drain within sixteen cycles of the last read.
  logic [15:0] quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else begin
      quiet <= {quiet[14:0], pass_req || pass_active || decided};
    end
  end

  assign engine_idle = fetch_idle && interp_idle && !pass_active && !pass_req && quiet == 16'd0 && !vwrite_valid
                    && vreads_idle;

endmodule
