// Transport half of the channel partition: lane input, chains and resets.
module dei_chan_transport (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic [19:0]  lane_data,
  input  logic         scan_mode,

  // Down chain
  input  logic         dn_in_valid,
  input  logic [1:0]   dn_in_hop,
  input  logic [1:0]   dn_in_stream,
  input  logic [255:0] dn_in_data,
  input  logic         dn_in_side_valid,
  input  logic [1:0]   dn_in_side_hop,
  input  logic [1:0]   dn_in_side_kind,
  input  logic [5:0]   dn_in_side_addr,
  input  logic [31:0]  dn_in_side_data,
  output logic         dn_out_valid,
  output logic [1:0]   dn_out_hop,
  output logic [1:0]   dn_out_stream,
  output logic [255:0] dn_out_data,
  output logic         dn_out_side_valid,
  output logic [1:0]   dn_out_side_hop,
  output logic [1:0]   dn_out_side_kind,
  output logic [5:0]   dn_out_side_addr,
  output logic [31:0]  dn_out_side_data,

  // Up chain
  input  logic         up_in_valid,
  input  logic [1:0]   up_in_chan,
  input  logic         up_in_first,
  input  logic         up_in_last,
  input  logic [31:0]  up_in_addr,
  input  logic [31:0]  up_in_strb,
  input  logic [255:0] up_in_data,
  input  logic         up_in_side_valid,
  input  logic [1:0]   up_in_side_chan,
  input  logic [2:0]   up_in_side_kind,
  input  logic [47:0]  up_in_side_data,
  output logic         up_out_valid,
  output logic [1:0]   up_out_chan,
  output logic         up_out_first,
  output logic         up_out_last,
  output logic [31:0]  up_out_addr,
  output logic [31:0]  up_out_strb,
  output logic [255:0] up_out_data,
  output logic         up_out_side_valid,
  output logic [1:0]   up_out_side_chan,
  output logic [2:0]   up_out_side_kind,
  output logic [47:0]  up_out_side_data,
  input  logic         up_stall,

  // To the engine
  output logic         core_rst_n_sync,
  output logic         p_enable,
  output logic [1:0]   p_chan_index,
  output logic [6:0]   p_width,
  output logic [6:0]   p_height,
  output logic [11:0]  p_pen_zero,
  output logic [11:0]  p_pen_spatial,
  output logic [11:0]  p_pen_temporal,
  output logic [11:0]  p_pen_update,
  output logic         p_pace,
  output logic         in_field_start,
  output logic [15:0]  in_field_number,
  output logic         in_parity,
  output logic [9:0]   in_lines_done,
  output logic         in_field_done,
  output logic         in_abort,
  output logic [3:0]   in_lane_status,
  output logic [15:0]  in_bad_trs_count,
  output logic         pv_valid,
  output logic [255:0] pv_data,
  input  logic         pv_ready,
  output logic [4:0]   pv_free,
  output logic         pk_valid,
  output logic [1:0]   pk_stream,
  output logic [255:0] pk_data,
  input  logic         pk_ready,
  input  logic         es_valid,
  input  logic [2:0]   es_kind,
  input  logic [47:0]  es_data,
  output logic         es_ready,
  output logic         vreply_valid,
  output logic [1:0]   vreply_tag,
  output logic [15:0]  vreply_data,
  output logic         fence_done,
  input  logic         ew_valid,
  input  logic         ew_first,
  input  logic         ew_last,
  input  logic [31:0]  ew_addr,
  input  logic [31:0]  ew_strb,
  input  logic [255:0] ew_data,
  output logic         ew_ready
);

  // RESETS
  // The lane side is also reset by the core reset, so both ends of the
  // lane FIFO always start together. In the core domain the lane reset
  // passes a two-stage synchronizer and acts as a synchronous clear, so
  // the FIFO read side and the line assembly see it on the same edge.
  logic lane_or_core_rst_n;
  logic lane_rst_n_sync;
  logic lane_released;
  logic lane_reset_seen;

  assign lane_or_core_rst_n = lane_rst_n && core_rst_n;

  dei_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  dei_reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_n     (lane_or_core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_n_sync)
  );

  dei_sync #(.WIDTH(1)) u_lane_reset_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     (lane_rst_n),
    .q     (lane_released)
  );

  assign lane_reset_seen = !lane_released;

  // LANE DOMAIN
  logic [19:0] lane_word;
  logic        lane_enable;
  logic        fifo_write;
  logic [20:0] fifo_write_data;
  logic        fifo_full;
  logic        pixel_toggle;

  dei_chan_lane_capture u_lane_capture (
    .lane_clk  (lane_clk),
    .lane_data (lane_data),
    .word      (lane_word)
  );

  dei_sync #(.WIDTH(1)) u_lane_enable_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n_sync),
    .d     (p_enable),
    .q     (lane_enable)
  );

  dei_chan_lane_decode u_lane_decode (
    .lane_clk       (lane_clk),
    .rst_n          (lane_rst_n_sync),
    .word           (lane_word),
    .enable         (lane_enable),
    .width          (p_width),
    .height         (p_height),
    .fifo_full      (fifo_full),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_write_data),
    .pixel_toggle   (pixel_toggle)
  );

  logic        head_valid;
  logic [20:0] head_data;
  logic        head_pop;

  dei_chan_lane_fifo u_lane_fifo (
    .write_clk   (lane_clk),
    .write_rst_n (lane_rst_n_sync),
    .write       (fifo_write),
    .write_data  (fifo_write_data),
    .full        (fifo_full),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n_sync),
    .read_flush  (lane_reset_seen),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop)
  );

  // The no-pixel timer sees the lane's pixels, not the FIFO entries, so
  // that lines and pixels that the lane drops still count.
  logic pixel_toggle_sync;

  dei_sync #(.WIDTH(1)) u_pixel_toggle_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     (pixel_toggle),
    .q     (pixel_toggle_sync)
  );

  // LINE ASSEMBLY
  logic         la_valid;
  logic         la_first;
  logic         la_last;
  logic [31:0]  la_addr;
  logic [31:0]  la_strb;
  logic [255:0] la_data;
  logic         la_ready;

  dei_chan_line_assembly u_line_assembly (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .lane_reset       (lane_reset_seen),
    .enable           (p_enable),
    .pixel_toggle     (pixel_toggle_sync),
    .width            (p_width),
    .height           (p_height),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_pop         (head_pop),
    .beat_valid       (la_valid),
    .beat_first       (la_first),
    .beat_last        (la_last),
    .beat_addr        (la_addr),
    .beat_strb        (la_strb),
    .beat_data        (la_data),
    .beat_ready       (la_ready),
    .in_field_start   (in_field_start),
    .in_field_number  (in_field_number),
    .in_parity        (in_parity),
    .in_lines_done    (in_lines_done),
    .in_field_done    (in_field_done),
    .in_abort         (in_abort),
    .in_lane_status   (in_lane_status),
    .in_bad_trs_count (in_bad_trs_count)
  );

  // DOWN CHAIN
  logic [6:0]   chain_width;
  logic [6:0]   chain_height;
  logic [11:0]  chain_pen_zero;
  logic [11:0]  chain_pen_spatial;
  logic [11:0]  chain_pen_temporal;
  logic [11:0]  chain_pen_update;
  logic         beat_valid;
  logic [1:0]   beat_stream;
  logic [255:0] beat_data;
  logic         index_load;
  logic [2:0]   index_slot;

  dei_chan_down_stage u_down_stage (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .dn_in_valid       (dn_in_valid),
    .dn_in_hop         (dn_in_hop),
    .dn_in_stream      (dn_in_stream),
    .dn_in_data        (dn_in_data),
    .dn_in_side_valid  (dn_in_side_valid),
    .dn_in_side_hop    (dn_in_side_hop),
    .dn_in_side_kind   (dn_in_side_kind),
    .dn_in_side_addr   (dn_in_side_addr),
    .dn_in_side_data   (dn_in_side_data),
    .dn_out_valid      (dn_out_valid),
    .dn_out_hop        (dn_out_hop),
    .dn_out_stream     (dn_out_stream),
    .dn_out_data       (dn_out_data),
    .dn_out_side_valid (dn_out_side_valid),
    .dn_out_side_hop   (dn_out_side_hop),
    .dn_out_side_kind  (dn_out_side_kind),
    .dn_out_side_addr  (dn_out_side_addr),
    .dn_out_side_data  (dn_out_side_data),
    .beat_valid        (beat_valid),
    .beat_stream       (beat_stream),
    .beat_data         (beat_data),
    .vreply_valid      (vreply_valid),
    .vreply_tag        (vreply_tag),
    .vreply_data       (vreply_data),
    .fence_done        (fence_done),
    .index_load        (index_load),
    .index_slot        (index_slot),
    .p_enable          (p_enable),
    .p_chan_index      (p_chan_index),
    .p_width           (chain_width),
    .p_height          (chain_height),
    .p_pen_zero        (chain_pen_zero),
    .p_pen_spatial     (chain_pen_spatial),
    .p_pen_temporal    (chain_pen_temporal),
    .p_pen_update      (chain_pen_update),
    .p_pace            (p_pace)
  );

  // ENABLED PARAMETERS
  // The channel reads W, H and the penalties when it is enabled. Later
  // writes wait in the chain registers until the next enable, so a field
  // in progress keeps its own. The copy is steady from one cycle after
  // p_enable rises, before the lane side can see the enable.
  logic enable_last;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      enable_last <= 1'b0;
      p_width <= 7'd120;
      p_height <= 7'd68;
      p_pen_zero <= 12'h000;
      p_pen_spatial <= 12'h010;
      p_pen_temporal <= 12'h020;
      p_pen_update <= 12'h040;
    end else begin
      enable_last <= p_enable;
      if (p_enable && !enable_last) begin
        p_width <= chain_width;
        p_height <= chain_height;
        p_pen_zero <= chain_pen_zero;
        p_pen_spatial <= chain_pen_spatial;
        p_pen_temporal <= chain_pen_temporal;
        p_pen_update <= chain_pen_update;
      end
    end
  end

  // Previous-strip beats and parked beats
  dei_chan_beat_fifo #(
    .DEPTH (16),
    .WIDTH (256)
  ) u_input_fifo (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .write      (beat_valid && (beat_stream == 2'd2)),
    .write_data (beat_data),
    .read_valid (pv_valid),
    .read_data  (pv_data),
    .read_ready (pv_ready),
    .free       (pv_free)
  );

  dei_chan_beat_fifo #(
    .DEPTH (5),
    .WIDTH (258)
  ) u_parked_buffer (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .write      (beat_valid && (beat_stream != 2'd2)),
    .write_data ({beat_stream, beat_data}),
    .read_valid (pk_valid),
    .read_data  ({pk_stream, pk_data}),
    .read_ready (pk_ready),
    .free       ()
  );

  // UP CHAIN
  dei_chan_up_stage u_up_stage (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .up_stall          (up_stall),
    .chan_index        (p_chan_index),
    .index_load        (index_load),
    .index_chan        (dn_out_side_data[1:0]),
    .index_slot        (index_slot),
    .up_in_valid       (up_in_valid),
    .up_in_chan        (up_in_chan),
    .up_in_first       (up_in_first),
    .up_in_last        (up_in_last),
    .up_in_addr        (up_in_addr),
    .up_in_strb        (up_in_strb),
    .up_in_data        (up_in_data),
    .up_in_side_valid  (up_in_side_valid),
    .up_in_side_chan   (up_in_side_chan),
    .up_in_side_kind   (up_in_side_kind),
    .up_in_side_data   (up_in_side_data),
    .up_out_valid      (up_out_valid),
    .up_out_chan       (up_out_chan),
    .up_out_first      (up_out_first),
    .up_out_last       (up_out_last),
    .up_out_addr       (up_out_addr),
    .up_out_strb       (up_out_strb),
    .up_out_data       (up_out_data),
    .up_out_side_valid (up_out_side_valid),
    .up_out_side_chan  (up_out_side_chan),
    .up_out_side_kind  (up_out_side_kind),
    .up_out_side_data  (up_out_side_data),
    .la_valid          (la_valid),
    .la_first          (la_first),
    .la_last           (la_last),
    .la_addr           (la_addr),
    .la_strb           (la_strb),
    .la_data           (la_data),
    .la_ready          (la_ready),
    .ew_valid          (ew_valid),
    .ew_first          (ew_first),
    .ew_last           (ew_last),
    .ew_addr           (ew_addr),
    .ew_strb           (ew_strb),
    .ew_data           (ew_data),
    .ew_ready          (ew_ready),
    .es_valid          (es_valid),
    .es_kind           (es_kind),
    .es_data           (es_data),
    .es_ready          (es_ready)
  );

endmodule
