// Top level: four channel partitions, the memory chain head, AXI4 manager and APB registers.
module dei_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         lane0_clk,
  input  logic         lane1_clk,
  input  logic         lane2_clk,
  input  logic         lane3_clk,
  input  logic         lane0_rst_n,
  input  logic         lane1_rst_n,
  input  logic         lane2_rst_n,
  input  logic         lane3_rst_n,
  input  logic [19:0]  lane0_data,
  input  logic [19:0]  lane1_data,
  input  logic [19:0]  lane2_data,
  input  logic [19:0]  lane3_data,

  output logic [1:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [1:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [1:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  // The handshake's core side also clears on an APB reset, so that no
  // request of a lost transfer is left pending in the core domain. The
  // APB reset reaches it through a synchronizer and clears it on a clock
  // edge, because the access that it makes feeds the registers of the
  // core domain, which an asynchronous clear could leave partly written.
  // Each partition synchronizes core_rst_n itself, from the pin in the
  // middle of the south edge, because the top's released reset could not
  // reach the far partition within a cycle.
  logic core_rst_sync_n;
  logic apb_running;
  logic apb_rst_sync_n;
  logic core_running;

  dei_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  dei_sync #(.WIDTH(1)) u_apb_running_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (apb_rst_n),
    .q     (apb_running)
  );

  dei_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  dei_sync #(.WIDTH(1)) u_core_running_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_sync_n),
    .d     (core_rst_sync_n),
    .q     (core_running)
  );

  // CHAIN WIRES
  // Index k is the chain at the west edge of u_chan<k>; index 4 is the
  // open end east of u_chan3.
  logic         dn_valid [5];
  logic [1:0]   dn_hop [5];
  logic [1:0]   dn_stream [5];
  logic [255:0] dn_data [5];
  logic         dn_side_valid [5];
  logic [1:0]   dn_side_hop [5];
  logic [1:0]   dn_side_kind [5];
  logic [5:0]   dn_side_addr [5];
  logic [31:0]  dn_side_data [5];
  logic         up_valid [5];
  logic [1:0]   up_chan [5];
  logic         up_first [5];
  logic         up_last [5];
  logic [31:0]  up_addr [5];
  logic [31:0]  up_strb [5];
  logic [255:0] up_data [5];
  logic         up_side_valid [5];
  logic [1:0]   up_side_chan [5];
  logic [2:0]   up_side_kind [5];
  logic [47:0]  up_side_data [5];
  logic         write_stall;     // from the write buffer
  logic [3:0]   chan_stall;      // to each partition
  logic         head_stall;      // to the chain head

  assign up_valid[4] = 1'b0;
  assign up_chan[4] = 2'd0;
  assign up_first[4] = 1'b0;
  assign up_last[4] = 1'b0;
  assign up_addr[4] = 32'd0;
  assign up_strb[4] = 32'd0;
  assign up_data[4] = 256'd0;
  assign up_side_valid[4] = 1'b0;
  assign up_side_chan[4] = 2'd0;
  assign up_side_kind[4] = 3'd0;
  assign up_side_data[4] = 48'd0;

  // PARTITIONS
  dei_chan u_chan0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane0_clk),
    .lane_rst_n        (lane0_rst_n),
    .lane_data         (lane0_data),
    .dn_in_valid       (dn_valid[0]),
    .dn_in_hop         (dn_hop[0]),
    .dn_in_stream      (dn_stream[0]),
    .dn_in_data        (dn_data[0]),
    .dn_in_side_valid  (dn_side_valid[0]),
    .dn_in_side_hop    (dn_side_hop[0]),
    .dn_in_side_kind   (dn_side_kind[0]),
    .dn_in_side_addr   (dn_side_addr[0]),
    .dn_in_side_data   (dn_side_data[0]),
    .dn_out_valid      (dn_valid[1]),
    .dn_out_hop        (dn_hop[1]),
    .dn_out_stream     (dn_stream[1]),
    .dn_out_data       (dn_data[1]),
    .dn_out_side_valid (dn_side_valid[1]),
    .dn_out_side_hop   (dn_side_hop[1]),
    .dn_out_side_kind  (dn_side_kind[1]),
    .dn_out_side_addr  (dn_side_addr[1]),
    .dn_out_side_data  (dn_side_data[1]),
    .up_in_valid       (up_valid[1]),
    .up_in_chan        (up_chan[1]),
    .up_in_first       (up_first[1]),
    .up_in_last        (up_last[1]),
    .up_in_addr        (up_addr[1]),
    .up_in_strb        (up_strb[1]),
    .up_in_data        (up_data[1]),
    .up_in_side_valid  (up_side_valid[1]),
    .up_in_side_chan   (up_side_chan[1]),
    .up_in_side_kind   (up_side_kind[1]),
    .up_in_side_data   (up_side_data[1]),
    .up_out_valid      (up_valid[0]),
    .up_out_chan       (up_chan[0]),
    .up_out_first      (up_first[0]),
    .up_out_last       (up_last[0]),
    .up_out_addr       (up_addr[0]),
    .up_out_strb       (up_strb[0]),
    .up_out_data       (up_data[0]),
    .up_out_side_valid (up_side_valid[0]),
    .up_out_side_chan  (up_side_chan[0]),
    .up_out_side_kind  (up_side_kind[0]),
    .up_out_side_data  (up_side_data[0]),
    .up_stall          (chan_stall[0]),
    .scan_en           (scan_en),
    .scan_mode (scan_mode),
    .scan_in           ({scan_in[4], scan_in[0]}),
    .scan_out          ({scan_out[4], scan_out[0]})
  );

  dei_chan u_chan1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane1_clk),
    .lane_rst_n        (lane1_rst_n),
    .lane_data         (lane1_data),
    .dn_in_valid       (dn_valid[1]),
    .dn_in_hop         (dn_hop[1]),
    .dn_in_stream      (dn_stream[1]),
    .dn_in_data        (dn_data[1]),
    .dn_in_side_valid  (dn_side_valid[1]),
    .dn_in_side_hop    (dn_side_hop[1]),
    .dn_in_side_kind   (dn_side_kind[1]),
    .dn_in_side_addr   (dn_side_addr[1]),
    .dn_in_side_data   (dn_side_data[1]),
    .dn_out_valid      (dn_valid[2]),
    .dn_out_hop        (dn_hop[2]),
    .dn_out_stream     (dn_stream[2]),
    .dn_out_data       (dn_data[2]),
    .dn_out_side_valid (dn_side_valid[2]),
    .dn_out_side_hop   (dn_side_hop[2]),
    .dn_out_side_kind  (dn_side_kind[2]),
    .dn_out_side_addr  (dn_side_addr[2]),
    .dn_out_side_data  (dn_side_data[2]),
    .up_in_valid       (up_valid[2]),
    .up_in_chan        (up_chan[2]),
    .up_in_first       (up_first[2]),
    .up_in_last        (up_last[2]),
    .up_in_addr        (up_addr[2]),
    .up_in_strb        (up_strb[2]),
    .up_in_data        (up_data[2]),
    .up_in_side_valid  (up_side_valid[2]),
    .up_in_side_chan   (up_side_chan[2]),
    .up_in_side_kind   (up_side_kind[2]),
    .up_in_side_data   (up_side_data[2]),
    .up_out_valid      (up_valid[1]),
    .up_out_chan       (up_chan[1]),
    .up_out_first      (up_first[1]),
    .up_out_last       (up_last[1]),
    .up_out_addr       (up_addr[1]),
    .up_out_strb       (up_strb[1]),
    .up_out_data       (up_data[1]),
    .up_out_side_valid (up_side_valid[1]),
    .up_out_side_chan  (up_side_chan[1]),
    .up_out_side_kind  (up_side_kind[1]),
    .up_out_side_data  (up_side_data[1]),
    .up_stall          (chan_stall[1]),
    .scan_en           (scan_en),
    .scan_mode (scan_mode),
    .scan_in           ({scan_in[5], scan_in[1]}),
    .scan_out          ({scan_out[5], scan_out[1]})
  );

  dei_chan u_chan2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane2_clk),
    .lane_rst_n        (lane2_rst_n),
    .lane_data         (lane2_data),
    .dn_in_valid       (dn_valid[2]),
    .dn_in_hop         (dn_hop[2]),
    .dn_in_stream      (dn_stream[2]),
    .dn_in_data        (dn_data[2]),
    .dn_in_side_valid  (dn_side_valid[2]),
    .dn_in_side_hop    (dn_side_hop[2]),
    .dn_in_side_kind   (dn_side_kind[2]),
    .dn_in_side_addr   (dn_side_addr[2]),
    .dn_in_side_data   (dn_side_data[2]),
    .dn_out_valid      (dn_valid[3]),
    .dn_out_hop        (dn_hop[3]),
    .dn_out_stream     (dn_stream[3]),
    .dn_out_data       (dn_data[3]),
    .dn_out_side_valid (dn_side_valid[3]),
    .dn_out_side_hop   (dn_side_hop[3]),
    .dn_out_side_kind  (dn_side_kind[3]),
    .dn_out_side_addr  (dn_side_addr[3]),
    .dn_out_side_data  (dn_side_data[3]),
    .up_in_valid       (up_valid[3]),
    .up_in_chan        (up_chan[3]),
    .up_in_first       (up_first[3]),
    .up_in_last        (up_last[3]),
    .up_in_addr        (up_addr[3]),
    .up_in_strb        (up_strb[3]),
    .up_in_data        (up_data[3]),
    .up_in_side_valid  (up_side_valid[3]),
    .up_in_side_chan   (up_side_chan[3]),
    .up_in_side_kind   (up_side_kind[3]),
    .up_in_side_data   (up_side_data[3]),
    .up_out_valid      (up_valid[2]),
    .up_out_chan       (up_chan[2]),
    .up_out_first      (up_first[2]),
    .up_out_last       (up_last[2]),
    .up_out_addr       (up_addr[2]),
    .up_out_strb       (up_strb[2]),
    .up_out_data       (up_data[2]),
    .up_out_side_valid (up_side_valid[2]),
    .up_out_side_chan  (up_side_chan[2]),
    .up_out_side_kind  (up_side_kind[2]),
    .up_out_side_data  (up_side_data[2]),
    .up_stall          (chan_stall[2]),
    .scan_en           (scan_en),
    .scan_mode (scan_mode),
    .scan_in           ({scan_in[6], scan_in[2]}),
    .scan_out          ({scan_out[6], scan_out[2]})
  );

  dei_chan u_chan3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane3_clk),
    .lane_rst_n        (lane3_rst_n),
    .lane_data         (lane3_data),
    .dn_in_valid       (dn_valid[3]),
    .dn_in_hop         (dn_hop[3]),
    .dn_in_stream      (dn_stream[3]),
    .dn_in_data        (dn_data[3]),
    .dn_in_side_valid  (dn_side_valid[3]),
    .dn_in_side_hop    (dn_side_hop[3]),
    .dn_in_side_kind   (dn_side_kind[3]),
    .dn_in_side_addr   (dn_side_addr[3]),
    .dn_in_side_data   (dn_side_data[3]),
    .dn_out_valid      (dn_valid[4]),
    .dn_out_hop        (dn_hop[4]),
    .dn_out_stream     (dn_stream[4]),
    .dn_out_data       (dn_data[4]),
    .dn_out_side_valid (dn_side_valid[4]),
    .dn_out_side_hop   (dn_side_hop[4]),
    .dn_out_side_kind  (dn_side_kind[4]),
    .dn_out_side_addr  (dn_side_addr[4]),
    .dn_out_side_data  (dn_side_data[4]),
    .up_in_valid       (up_valid[4]),
    .up_in_chan        (up_chan[4]),
    .up_in_first       (up_first[4]),
    .up_in_last        (up_last[4]),
    .up_in_addr        (up_addr[4]),
    .up_in_strb        (up_strb[4]),
    .up_in_data        (up_data[4]),
    .up_in_side_valid  (up_side_valid[4]),
    .up_in_side_chan   (up_side_chan[4]),
    .up_in_side_kind   (up_side_kind[4]),
    .up_in_side_data   (up_side_data[4]),
    .up_out_valid      (up_valid[3]),
    .up_out_chan       (up_chan[3]),
    .up_out_first      (up_first[3]),
    .up_out_last       (up_last[3]),
    .up_out_addr       (up_addr[3]),
    .up_out_strb       (up_strb[3]),
    .up_out_data       (up_data[3]),
    .up_out_side_valid (up_side_valid[3]),
    .up_out_side_chan  (up_side_chan[3]),
    .up_out_side_kind  (up_side_kind[3]),
    .up_out_side_data  (up_side_data[3]),
    .up_stall          (chan_stall[3]),
    .scan_en           (scan_en),
    .scan_mode (scan_mode),
    .scan_in           ({scan_in[7], scan_in[3]}),
    .scan_out          ({scan_out[7], scan_out[3]})
  );

  // APB chain, inserted with the APB domain's flops
  assign scan_out[8] = 1'b0;

  // WRITE STALL DISTRIBUTION
  // The stall runs east along the south band through one register near
  // each partition, so that no wire spans more than one partition. The
  // nearer partitions and the chain head take extra registers, and every
  // one of them sees the stall STALL_DELAY cycles after the write buffer.
  localparam int STALL_DELAY = 4;

  logic [3:0] stall_stage;         // stage k near u_chan<k>
  logic [2:0] stall_extra [3];     // extra stages of the nearer partitions
  logic [STALL_DELAY-1:0] stall_head_line;

  // The stages beside the partitions have no reset: a synchronized reset
  // released in the top region cannot reach chan3's stage, 11 mm away,
  // within a cycle. The write stall is low throughout a core reset, which
  // lasts at least 30 cycles, so they are flushed long before the
  // partitions leave theirs.
  always_ff @(posedge core_clk) begin
    stall_stage <= {stall_stage[2:0], write_stall};
    for (int k = 0; k < 3; k++) begin
      stall_extra[k] <= {stall_extra[k][1:0], stall_stage[k]};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      stall_head_line <= '0;
    end else begin
      stall_head_line <= {stall_head_line[STALL_DELAY-2:0], write_stall};
    end
  end

  assign chan_stall[0] = stall_extra[0][2];
  assign chan_stall[1] = stall_extra[1][1];
  assign chan_stall[2] = stall_extra[2][0];
  assign chan_stall[3] = stall_stage[3];
  assign head_stall = stall_head_line[STALL_DELAY-1];

  // CHAIN HEAD
  logic         beat_valid;
  logic [1:0]   beat_chan;
  logic         beat_first;
  logic         beat_last;
  logic [31:0]  beat_addr;
  logic [31:0]  beat_strb;
  logic [255:0] beat_data;
  logic         side_valid;
  logic [1:0]   side_chan;
  logic [2:0]   side_kind;
  logic [47:0]  side_data;
  logic         vreply_valid;
  logic [1:0]   vreply_chan;
  logic [1:0]   vreply_tag;
  logic [15:0]  vreply_data;
  logic [3:0]   fence_request;
  logic [3:0]   fence_grant;
  logic         param_valid;
  logic [1:0]   param_chan;
  logic [2:0]   param_number;
  logic [31:0]  param_value;
  logic         param_grant;

  dei_chain_head u_head (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .up_stall      (head_stall),
    .up_valid      (up_valid[0]),
    .up_chan       (up_chan[0]),
    .up_first      (up_first[0]),
    .up_last       (up_last[0]),
    .up_addr       (up_addr[0]),
    .up_strb       (up_strb[0]),
    .up_data       (up_data[0]),
    .up_side_valid (up_side_valid[0]),
    .up_side_chan  (up_side_chan[0]),
    .up_side_kind  (up_side_kind[0]),
    .up_side_data  (up_side_data[0]),
    .beat_valid    (beat_valid),
    .beat_chan     (beat_chan),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_addr     (beat_addr),
    .beat_strb     (beat_strb),
    .beat_data     (beat_data),
    .side_valid    (side_valid),
    .side_chan     (side_chan),
    .side_kind     (side_kind),
    .side_data     (side_data),
    .vreply_valid  (vreply_valid),
    .vreply_chan   (vreply_chan),
    .vreply_tag    (vreply_tag),
    .vreply_data   (vreply_data),
    .fence_request (fence_request),
    .fence_grant   (fence_grant),
    .param_valid   (param_valid),
    .param_chan    (param_chan),
    .param_number  (param_number),
    .param_value   (param_value),
    .param_grant   (param_grant),
    .dn_side_valid (dn_side_valid[0]),
    .dn_side_hop   (dn_side_hop[0]),
    .dn_side_kind  (dn_side_kind[0]),
    .dn_side_addr  (dn_side_addr[0]),
    .dn_side_data  (dn_side_data[0])
  );

  // REGISTER VALUES
  logic [6:0]       width_blocks;
  logic [6:0]       height_rows;
  logic [3:0][19:0] field_base;
  logic [3:0][19:0] luma_base;
  logic [3:0][19:0] frame_base;
  logic [3:0][19:0] vector_base;

  // READ SIDE
  logic             load_valid;
  logic [1:0]       load_chan;
  logic [31:0]      load_addr;
  logic             load_grant;
  logic [3:0][6:0]  reserved;
  logic [3:0][3:0]  tag_free;
  logic             reserve_valid;
  logic [1:0]       reserve_chan;
  logic [4:0]       reserve_beats;
  logic             tag_push;
  logic [1:0]       tag_chan;
  logic             tag_vector;
  logic [1:0]       tag_stream;
  logic [3:0]       tag_len;
  logic             vector_beat_valid;
  logic [1:0]       vector_beat_chan;
  logic [255:0]     vector_beat_data;
  logic [3:0]       read_error;
  logic             busy_event;
  logic             bypass_event;
  logic             parked_event;

  dei_read_issue u_read_issue (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .side_valid    (side_valid),
    .side_chan     (side_chan),
    .side_kind     (side_kind),
    .side_data     (side_data),
    .field_base    (field_base),
    .luma_base     (luma_base),
    .vector_valid  (load_valid),
    .vector_chan   (load_chan),
    .vector_addr   (load_addr),
    .vector_grant  (load_grant),
    .reserved      (reserved),
    .tag_free      (tag_free),
    .reserve_valid (reserve_valid),
    .reserve_chan  (reserve_chan),
    .reserve_beats (reserve_beats),
    .tag_push      (tag_push),
    .tag_chan      (tag_chan),
    .tag_vector    (tag_vector),
    .tag_stream    (tag_stream),
    .tag_len       (tag_len),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready)
  );

  dei_read_buffer u_read_buffer (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .tag_push          (tag_push),
    .tag_chan          (tag_chan),
    .tag_vector        (tag_vector),
    .tag_stream        (tag_stream),
    .tag_len           (tag_len),
    .reserve_valid     (reserve_valid),
    .reserve_chan      (reserve_chan),
    .reserve_beats     (reserve_beats),
    .reserved          (reserved),
    .tag_free          (tag_free),
    .side_valid        (side_valid),
    .side_chan         (side_chan),
    .side_kind         (side_kind),
    .dn_valid          (dn_valid[0]),
    .dn_hop            (dn_hop[0]),
    .dn_stream         (dn_stream[0]),
    .dn_data           (dn_data[0]),
    .vector_beat_valid (vector_beat_valid),
    .vector_beat_chan  (vector_beat_chan),
    .vector_beat_data  (vector_beat_data),
    .read_error        (read_error),
    .busy_event        (busy_event),
    .bypass_event      (bypass_event),
    .parked_event      (parked_event)
  );

  // WRITE SIDE
  logic         store_valid;
  logic [1:0]   store_chan;
  logic [31:0]  store_addr;
  logic [31:0]  store_strb;
  logic [255:0] store_data;
  logic         store_aw_grant;
  logic         store_w_grant;
  logic [3:0]   store_busy;
  logic [3:0]   field_done;
  logic [3:0]   write_error;

  logic         buffer_valid;
  logic [1:0]   buffer_chan;
  logic         buffer_first;
  logic         buffer_last;
  logic [31:0]  buffer_addr;
  logic [31:0]  buffer_strb;
  logic [255:0] buffer_data;
  logic         skid_stall;
  logic         write_pace;

  dei_write_buffer #(.STALL_DELAY(STALL_DELAY)) u_write_buffer (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (beat_valid),
    .in_chan   (beat_chan),
    .in_first  (beat_first),
    .in_last   (beat_last),
    .in_addr   (beat_addr),
    .in_strb   (beat_strb),
    .in_data   (beat_data),
    .up_stall  (write_stall),
    .pace      (write_pace),
    .out_stall (skid_stall),
    .out_valid (buffer_valid),
    .out_chan  (buffer_chan),
    .out_first (buffer_first),
    .out_last  (buffer_last),
    .out_addr  (buffer_addr),
    .out_strb  (buffer_strb),
    .out_data  (buffer_data)
  );

  dei_write_path u_write_path (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .arrival_valid     (beat_valid),
    .arrival_chan      (beat_chan),
    .arrival_first     (beat_first),
    .arrival_last      (beat_last),
    .arrival_addr      (beat_addr[11:5]),
    .beat_valid        (buffer_valid),
    .beat_chan         (buffer_chan),
    .beat_first        (buffer_first),
    .beat_last         (buffer_last),
    .beat_addr         (buffer_addr),
    .beat_strb         (buffer_strb),
    .beat_data         (buffer_data),
    .up_stall          (skid_stall),
    .side_valid        (side_valid),
    .side_chan         (side_chan),
    .side_kind         (side_kind),
    .field_base        (field_base),
    .luma_base         (luma_base),
    .frame_base        (frame_base),
    .vector_valid      (store_valid),
    .vector_chan       (store_chan),
    .vector_addr       (store_addr),
    .vector_strb       (store_strb),
    .vector_data       (store_data),
    .vector_aw_grant   (store_aw_grant),
    .vector_w_grant    (store_w_grant),
    .vector_store_busy (store_busy),
    .fence_request     (fence_request),
    .fence_grant       (fence_grant),
    .field_done        (field_done),
    .write_error       (write_error),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready)
  );

  // VECTOR STORE
  dei_vector_store u_vector_store (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .side_valid     (side_valid),
    .side_chan      (side_chan),
    .side_kind      (side_kind),
    .side_data      (side_data),
    .vector_base    (vector_base),
    .load_valid     (load_valid),
    .load_chan      (load_chan),
    .load_addr      (load_addr),
    .load_grant     (load_grant),
    .beat_valid     (vector_beat_valid),
    .beat_chan      (vector_beat_chan),
    .beat_data      (vector_beat_data),
    .store_valid    (store_valid),
    .store_chan     (store_chan),
    .store_addr     (store_addr),
    .store_strb     (store_strb),
    .store_data     (store_data),
    .store_aw_grant (store_aw_grant),
    .store_w_grant  (store_w_grant),
    .store_busy     (store_busy),
    .vreply_valid   (vreply_valid),
    .vreply_chan    (vreply_chan),
    .vreply_tag     (vreply_tag),
    .vreply_data    (vreply_data)
  );

  // REGISTERS
  logic        apb_request;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic        apb_request_write;
  logic [3:0]  apb_request_strb;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        irq_level;

  dei_apb_port u_apb_port (
    .clk           (apb_clk),
    .rst_n         (apb_rst_sync_n),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .pstrb         (apb_pstrb),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .core_running  (core_running),
    .request       (apb_request),
    .request_addr  (apb_request_addr),
    .request_wdata (apb_request_wdata),
    .request_write (apb_request_write),
    .request_strb  (apb_request_strb),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  dei_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .apb_running     (apb_running),
    .scan_en         (scan_en),
    .apb_request     (apb_request),
    .apb_addr        (apb_request_addr),
    .apb_wdata       (apb_request_wdata),
    .apb_write       (apb_request_write),
    .apb_strb        (apb_request_strb),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .side_valid      (side_valid),
    .side_chan       (side_chan),
    .side_kind       (side_kind),
    .side_data       (side_data),
    .field_done      (field_done),
    .read_error      (read_error),
    .write_error     (write_error),
    .busy_event      (busy_event),
    .bypass_event    (bypass_event),
    .parked_event    (parked_event),
    .width_blocks    (width_blocks),
    .height_rows     (height_rows),
    .field_base      (field_base),
    .luma_base       (luma_base),
    .frame_base      (frame_base),
    .vector_base     (vector_base),
    .param_valid     (param_valid),
    .param_chan      (param_chan),
    .param_number    (param_number),
    .param_value     (param_value),
    .param_grant     (param_grant),
    .pace            (write_pace),
    .irq_level       (irq_level)
  );

  dei_sync #(.WIDTH(1)) u_irq_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_sync_n),
    .d     (irq_level),
    .q     (apb_irq)
  );

endmodule
