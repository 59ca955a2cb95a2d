// AXI read data side: beat tagging, read-return buffer and the down-chain beat register.
module dei_read_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // AXI4 read data channel
  input  logic [1:0]       axi_rid,
  input  logic [255:0]     axi_rdata,
  input  logic [1:0]       axi_rresp,
  input  logic             axi_rlast,
  input  logic             axi_rvalid,
  output logic             axi_rready,

  // bursts and shares from the read issue side
  input  logic             tag_push,
  input  logic [1:0]       tag_chan,
  input  logic             tag_vector,
  input  logic [1:0]       tag_stream,
  input  logic [3:0]       tag_len,
  input  logic             reserve_valid,
  input  logic [1:0]       reserve_chan,
  input  logic [4:0]       reserve_beats,
  output logic [3:0][6:0]  reserved,
  output logic [3:0][3:0]  tag_free,

  // up-chain side messages
  input  logic             side_valid,
  input  logic [1:0]       side_chan,
  input  logic [2:0]       side_kind,

  // down-chain beats to chan0
  output logic             dn_valid,
  output logic [1:0]       dn_hop,
  output logic [1:0]       dn_stream,
  output logic [255:0]     dn_data,

  // vector row beats
  output logic             vector_beat_valid,
  output logic [1:0]       vector_beat_chan,
  output logic [255:0]     vector_beat_data,

  // status
  output logic [3:0]       read_error,
  output logic             busy_event,
  output logic             bypass_event,
  output logic             parked_event
);

  localparam int TAG_DEPTH = 8;          // bursts per channel from issue until the last beat leaves
  localparam logic [2:0] KIND_PULL = 3'd1;
  localparam logic [1:0] STREAM_PREVIOUS = 2'd2;

  // BURST TAGS
  // One entry per issued burst and three pointers: issue, arrival on R and
  // departure from the buffer. Departure steps over bypassed and vector
  // bursts once they have arrived.
  logic [6:0]      tags [4][TAG_DEPTH];
  logic [3:0][3:0] tag_write_ptr;
  logic [3:0][3:0] tag_arrive_ptr;
  logic [3:0][3:0] tag_depart_ptr;
  logic [3:0][3:0] depart_count;

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tags[tag_chan][tag_write_ptr[tag_chan][2:0]] <= {tag_vector, tag_stream, tag_len};
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      tag_free[c] = 4'(TAG_DEPTH) - (tag_write_ptr[c] - tag_depart_ptr[c]);
    end
  end

  // R INPUT REGISTER
  logic [6:0]   arrive_head [4];
  logic [6:0]   arrive_tag;
  logic         r_take;
  logic         r_valid;
  logic [1:0]   r_chan;
  logic [1:0]   r_stream;
  logic         r_vector;
  logic         r_error;
  logic [255:0] r_data;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      arrive_head[c] = tags[c][tag_arrive_ptr[c][2:0]];
    end
  end

  assign arrive_tag = arrive_head[axi_rid];
  assign r_take = axi_rvalid & axi_rready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      r_valid <= r_take;
    end
  end

  logic r_clk;

  dei_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_take),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_chan <= axi_rid;
    r_stream <= arrive_tag[5:4];
    r_vector <= arrive_tag[6];
    r_error <= (axi_rresp != 2'b00);
    r_data <= axi_rdata;
  end

  // BEAT ROUTING
  logic bypass;
  logic park;

  assign bypass = r_valid & ~r_vector & (r_stream == STREAM_PREVIOUS);
  assign park = r_valid & ~r_vector & (r_stream != STREAM_PREVIOUS);
  assign vector_beat_valid = r_valid & r_vector;
  assign vector_beat_chan = r_chan;
  assign vector_beat_data = r_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_error <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        read_error[c] <= r_valid && r_error && r_chan == 2'(c);
      end
    end
  end

  // PULL SERVICE
  logic [3:0][6:0] pulls;
  logic [3:0][6:0] available;    // parked beats not yet served
  logic [3:0][6:0] write_ptr;    // bit 6 tells a full share from an empty one
  logic [3:0][6:0] read_ptr;
  logic [3:0]      depart_parked;
  logic [3:0]      can_serve;
  logic [3:0]      skip;
  logic [1:0]      round_robin;
  logic [1:0]      candidate;
  logic            serve;
  logic [1:0]      serve_chan;
  logic [1:0]      serve_stream;
  logic            credit;
  logic            p1_valid;
  logic            p2_valid;
  logic [1:0]      p1_chan;
  logic [1:0]      p2_chan;
  logic [1:0]      p1_stream;
  logic [1:0]      p2_stream;
  logic [1:0]      hold_count;

  logic [6:0]      depart_tag [4];
  logic [3:0]      served;
  logic [3:0]      parked_here;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      available[c] = write_ptr[c] - read_ptr[c];
      depart_tag[c] = tags[c][tag_depart_ptr[c][2:0]];
      depart_parked[c] = ~depart_tag[c][6] & (depart_tag[c][5:4] != STREAM_PREVIOUS);
      can_serve[c] = (pulls[c] != 7'd0) && (available[c] != 7'd0) && depart_parked[c];
      skip[c] = ~depart_parked[c] && (tag_depart_ptr[c] != tag_arrive_ptr[c]);
    end
  end

  // Reads in flight count against the two-entry hold store. A beat that
  // leaves for the chain in this cycle frees its place for the next read.
  // Both counts come from registers, and the bypass only picks one.
  logic credit_kept;
  logic credit_freed;

  assign credit_kept  = (2'(p1_valid) + 2'(p2_valid) + hold_count) < 2'd2;
  assign credit_freed = (2'(p1_valid) + 2'(p2_valid) + hold_count) < 2'd3 && (hold_full | rdata_full | p2_valid);
  assign credit       = bypass ? credit_kept : credit_kept | credit_freed;

  // Registered for timing. A channel just served sits out one cycle, so
  // that a stale flag never serves a beat twice.
  logic [3:0] serve_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_ready <= '0;
    end else begin
      serve_ready <= can_serve & ~served;
    end
  end

  always_comb begin
    serve = 1'b0;
    serve_chan = round_robin;
    candidate = round_robin;
    for (int i = 3; i >= 0; i--) begin
      candidate = round_robin + 2'(i);
      if (serve_ready[candidate]) begin
        serve = ~park & credit;
        serve_chan = candidate;
      end
    end
    serve_stream = depart_tag[serve_chan][5:4];
    for (int c = 0; c < 4; c++) begin
      served[c] = serve && serve_chan == 2'(c);
      parked_here[c] = park && r_chan == 2'(c);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_ptr <= '0;
      tag_arrive_ptr <= '0;
      tag_depart_ptr <= '0;
      depart_count <= '0;
      pulls <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      round_robin <= '0;
    end else begin
      if (serve) begin
        round_robin <= serve_chan + 2'd1;
      end
      for (int c = 0; c < 4; c++) begin
        if (tag_push && tag_chan == 2'(c)) begin
          tag_write_ptr[c] <= tag_write_ptr[c] + 4'd1;
        end
        if (r_take && axi_rlast && axi_rid == 2'(c)) begin
          tag_arrive_ptr[c] <= tag_arrive_ptr[c] + 4'd1;
        end

        if (skip[c]) begin
          tag_depart_ptr[c] <= tag_depart_ptr[c] + 4'd1;
        end else if (served[c]) begin
          if (depart_count[c] == depart_tag[c][3:0]) begin
            tag_depart_ptr[c] <= tag_depart_ptr[c] + 4'd1;
            depart_count[c] <= 4'd0;
          end else begin
            depart_count[c] <= depart_count[c] + 4'd1;
          end
        end

        pulls[c] <= pulls[c] + 7'(side_valid && side_kind == KIND_PULL && side_chan == 2'(c)) - 7'(served[c]);
        if (parked_here[c]) begin
          write_ptr[c] <= write_ptr[c] + 7'd1;
        end
        if (served[c]) begin
          read_ptr[c] <= read_ptr[c] + 7'd1;
        end
      end
    end
  end

  // BUFFER SRAMS
  // A beat across the four macros at one address, 64 addresses a channel.
  // Storing an arriving beat wins over serving a PULL.
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_addr;
  logic [255:0] sram_rdata;

  assign sram_enable = park | serve;
  assign sram_write = park;
  assign sram_addr = park ? {r_chan, write_ptr[r_chan][5:0]} : {serve_chan, read_ptr[serve_chan][5:0]};

  for (genvar m = 0; m < 4; m++) begin : gen_sram
    dei_sram_256x64 u_sram (
      .clk    (clk),
      .enable (sram_enable),
      .write  (sram_write),
      .addr   (sram_addr),
      .wdata  (r_data[64*m +: 64]),
      .wmask  ({64{1'b1}}),
      .rdata  (sram_rdata[64*m +: 64])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= serve;
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_chan <= serve_chan;
    p1_stream <= serve_stream;
    p2_chan <= p1_chan;
    p2_stream <= p1_stream;
  end

  // HOLD STORE
  // The SRAM wrappers' read data register is the second entry. The macros
  // keep their output between reads, so a beat stays there until the next
  // read lands, and it moves to the hold register in the cycle before that
  // unless it leaves for the chain. At most two beats are held or on their
  // way, so the hold register is free whenever a beat has to move.
  logic         hold_full;      // beat in the hold register
  logic         rdata_full;     // beat in the read data register, not yet taken
  logic [255:0] hold_data;
  logic [1:0]   hold_chan;
  logic [1:0]   hold_stream;
  logic [1:0]   rdata_chan;
  logic [1:0]   rdata_stream;
  logic         rdata_waiting;  // beat in the read data register, landed or held
  logic         hold_move;
  logic         hold_pop;
  logic         pop_hold;
  logic         pop_rdata;
  logic         pop_landing;
  logic [1:0]   head_chan;
  logic [1:0]   head_stream;

  // A beat that lands while nothing older waits goes to the chain at once.
  assign hold_count = 2'(hold_full) + 2'(rdata_full);
  assign pop_hold = hold_pop & hold_full;
  assign pop_rdata = hold_pop & ~hold_full & rdata_full;
  assign pop_landing = hold_pop & ~hold_full & ~rdata_full;
  assign rdata_waiting = (p2_valid & ~pop_landing) | (rdata_full & ~pop_rdata);
  assign hold_move = p1_valid & rdata_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      rdata_full <= 1'b0;
    end else begin
      hold_full <= hold_move | (hold_full & ~pop_hold);
      rdata_full <= rdata_waiting & ~hold_move;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      rdata_chan <= p2_chan;
      rdata_stream <= p2_stream;
    end
  end

  logic hold_clk;

  dei_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_move),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= sram_rdata;
    hold_chan <= p2_valid ? p2_chan : rdata_chan;
    hold_stream <= p2_valid ? p2_stream : rdata_stream;
  end

  assign head_chan = hold_full ? hold_chan : rdata_full ? rdata_chan : p2_chan;
  assign head_stream = hold_full ? hold_stream : rdata_full ? rdata_stream : p2_stream;

  always_ff @(posedge clk) begin
    if (rst_n && hold_move && hold_full && !pop_hold) begin
      assert (1'b0) else $error("read buffer: a parked beat was overwritten in the hold store");
    end
  end

  // DOWN-CHAIN BEAT REGISTER
  // A previous-strip beat straight from R goes first; a parked beat waits
  // in the hold store.
  logic         dn_load;
  logic [1:0]   dn_next_chan;
  logic [1:0]   dn_next_stream;
  logic [255:0] dn_next_data;

  assign hold_pop = ~bypass & (hold_full | rdata_full | p2_valid);
  assign dn_load = bypass | hold_pop;
  assign dn_next_chan = bypass ? r_chan : head_chan;
  assign dn_next_stream = bypass ? r_stream : head_stream;

  assign dn_next_data = bypass ? r_data : hold_full ? hold_data : sram_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
    end else begin
      dn_valid <= dn_load;
    end
  end

  logic dn_clk;

  dei_clock_gate u_dn_gate (
    .clk         (clk),
    .enable      (dn_load),
    .test_enable (scan_en),
    .gated_clk   (dn_clk)
  );

  always_ff @(posedge dn_clk) begin
    dn_hop <= dn_next_chan;
    dn_stream <= dn_next_stream;
    dn_data <= dn_next_data;
  end

  // SHARE ACCOUNTING
  // A parked beat holds its place in the share until it enters the chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        reserved[c] <= reserved[c] + ((reserve_valid && reserve_chan == 2'(c)) ? 7'(reserve_beats) : 7'd0) - 7'(hold_pop && head_chan == 2'(c));
      end
    end
  end

  assign busy_event = sram_enable;
  assign bypass_event = bypass;
  assign parked_event = park;

  // SHARE CHECKS
  for (genvar c = 0; c < 4; c++) begin : gen_share_check
    assert property (@(posedge clk) disable iff (!rst_n) available[c] <= 7'd64 && reserved[c] <= 7'd64);
    assert property (@(posedge clk) disable iff (!rst_n) served[c] |-> available[c] != 7'd0);
    assert property (@(posedge clk) disable iff (!rst_n) tag_push && tag_chan == 2'(c) |-> tag_free[c] != 4'd0)
      else $error("channel %0d: burst issued with no free tag", c);
  end

endmodule
