// Channel partition: transport and block engine.
module dei_chan #(
  parameter int N = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic [19:0]  lane_data,

  // Down and up chains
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

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // TRANSPORT TO ENGINE
  logic         core_rst_n_sync;
  logic         p_enable;
  logic [1:0]   p_chan_index;
  logic [6:0]   p_width;
  logic [6:0]   p_height;
  logic [11:0]  p_pen_zero;
  logic [11:0]  p_pen_spatial;
  logic [11:0]  p_pen_temporal;
  logic [11:0]  p_pen_update;
  logic         p_pace;
  logic         in_field_start;
  logic [15:0]  in_field_number;
  logic         in_parity;
  logic [9:0]   in_lines_done;
  logic         in_field_done;
  logic         in_abort;
  logic [3:0]   in_lane_status;
  logic [15:0]  in_bad_trs_count;
  logic         pv_valid;
  logic [255:0] pv_data;
  logic         pv_ready;
  logic [4:0]   pv_free;
  logic         pk_valid;
  logic [1:0]   pk_stream;
  logic [255:0] pk_data;
  logic         pk_ready;
  logic         es_valid;
  logic [2:0]   es_kind;
  logic [47:0]  es_data;
  logic         es_ready;
  logic         vreply_valid;
  logic [1:0]   vreply_tag;
  logic [15:0]  vreply_data;
  logic         fence_done;
  logic         ew_valid;
  logic         ew_first;
  logic         ew_last;
  logic [31:0]  ew_addr;
  logic [31:0]  ew_strb;
  logic [255:0] ew_data;
  logic         ew_ready;

  // TRANSPORT
  dei_chan_transport u_transport (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .lane_data         (lane_data),
    .scan_mode         (scan_mode),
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
    .up_stall          (up_stall),
    .core_rst_n_sync   (core_rst_n_sync),
    .p_enable          (p_enable),
    .p_chan_index      (p_chan_index),
    .p_width           (p_width),
    .p_height          (p_height),
    .p_pen_zero        (p_pen_zero),
    .p_pen_spatial     (p_pen_spatial),
    .p_pen_temporal    (p_pen_temporal),
    .p_pen_update      (p_pen_update),
    .p_pace            (p_pace),
    .in_field_start    (in_field_start),
    .in_field_number   (in_field_number),
    .in_parity         (in_parity),
    .in_lines_done     (in_lines_done),
    .in_field_done     (in_field_done),
    .in_abort          (in_abort),
    .in_lane_status    (in_lane_status),
    .in_bad_trs_count  (in_bad_trs_count),
    .pv_valid          (pv_valid),
    .pv_data           (pv_data),
    .pv_ready          (pv_ready),
    .pv_free           (pv_free),
    .pk_valid          (pk_valid),
    .pk_stream         (pk_stream),
    .pk_data           (pk_data),
    .pk_ready          (pk_ready),
    .es_valid          (es_valid),
    .es_kind           (es_kind),
    .es_data           (es_data),
    .es_ready          (es_ready),
    .vreply_valid      (vreply_valid),
    .vreply_tag        (vreply_tag),
    .vreply_data       (vreply_data),
    .fence_done        (fence_done),
    .ew_valid          (ew_valid),
    .ew_first          (ew_first),
    .ew_last           (ew_last),
    .ew_addr           (ew_addr),
    .ew_strb           (ew_strb),
    .ew_data           (ew_data),
    .ew_ready          (ew_ready)
  );

  // ENGINE
  dei_chan_engine #(
    .N (N)
  ) u_engine (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n_sync),
    .scan_en           (scan_en),
    .p_enable          (p_enable),
    .p_chan_index      (p_chan_index),
    .p_width           (p_width),
    .p_height          (p_height),
    .p_pen_zero        (p_pen_zero),
    .p_pen_spatial     (p_pen_spatial),
    .p_pen_temporal    (p_pen_temporal),
    .p_pen_update      (p_pen_update),
    .p_pace            (p_pace),
    .in_field_start    (in_field_start),
    .in_field_number   (in_field_number),
    .in_parity         (in_parity),
    .in_lines_done     (in_lines_done),
    .in_field_done     (in_field_done),
    .in_abort          (in_abort),
    .in_lane_status    (in_lane_status),
    .in_bad_trs_count  (in_bad_trs_count),
    .pv_valid          (pv_valid),
    .pv_data           (pv_data),
    .pv_ready          (pv_ready),
    .pv_free           (pv_free),
    .pk_valid          (pk_valid),
    .pk_stream         (pk_stream),
    .pk_data           (pk_data),
    .pk_ready          (pk_ready),
    .es_valid          (es_valid),
    .es_kind           (es_kind),
    .es_data           (es_data),
    .es_ready          (es_ready),
    .vreply_valid      (vreply_valid),
    .vreply_tag        (vreply_tag),
    .vreply_data       (vreply_data),
    .fence_done        (fence_done),
    .ew_valid          (ew_valid),
    .ew_first          (ew_first),
    .ew_last           (ew_last),
    .ew_addr           (ew_addr),
    .ew_strb           (ew_strb),
    .ew_data           (ew_data),
    .ew_ready          (ew_ready)
  );

endmodule
