// AXI write side: address translation, skid store, AW and W issue, write responses.
module dei_write_path #(
  parameter int STALL_DELAY = 2           // cycles from up_stall to the last beat
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // up-chain bursts as they arrive from the chain head
  input  logic              arrival_valid,
  input  logic [1:0]        arrival_chan,
  input  logic              arrival_first,
  input  logic              arrival_last,
  input  logic [11:5]       arrival_addr,

  // up-chain beats from the write buffer
  input  logic              beat_valid,
  input  logic [1:0]        beat_chan,
  input  logic              beat_first,
  input  logic              beat_last,
  input  logic [31:0]       beat_addr,
  input  logic [31:0]       beat_strb,
  input  logic [255:0]      beat_data,
  output logic              up_stall,

  // up-chain side messages
  input  logic              side_valid,
  input  logic [1:0]        side_chan,
  input  logic [2:0]        side_kind,

  // plane bases in 4 KB units
  input  logic [3:0][19:0]  field_base,
  input  logic [3:0][19:0]  luma_base,
  input  logic [3:0][19:0]  frame_base,

  // single-beat bursts from the vector store
  input  logic              vector_valid,
  input  logic [1:0]        vector_chan,
  input  logic [31:0]       vector_addr,
  input  logic [31:0]       vector_strb,
  input  logic [255:0]      vector_data,
  output logic              vector_aw_grant,
  output logic              vector_w_grant,
  input  logic [3:0]        vector_store_busy,

  // completion
  output logic [3:0]        fence_request,
  input  logic [3:0]        fence_grant,
  output logic [3:0]        field_done,
  output logic [3:0]        write_error,

  // AXI4 write channels
  output logic [1:0]        axi_awid,
  output logic [31:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [255:0]      axi_wdata,
  output logic [31:0]       axi_wstrb,
  output logic              axi_wlast,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  input  logic [1:0]        axi_bid,
  input  logic [1:0]        axi_bresp,
  input  logic              axi_bvalid,
  output logic              axi_bready
);

  localparam int W_DEPTH = 5 + STALL_DELAY;   // skid store beats
  localparam int W_BITS = $clog2(W_DEPTH + 1);
  localparam int AW_AHEAD_MAX = 4;
  localparam logic [2:0] KIND_FIELD_END = 3'd5;
  localparam logic [2:0] KIND_FENCE = 3'd7;

  // BURST ENTRY
  // A two-beat burst that crosses 4 KB goes out as two single-beat bursts.
  logic beat_crosses;
  logic split_pending;
  logic entry_valid;
  logic entry_len;

  assign beat_crosses = (beat_addr[11:5] == 7'h7F);
  assign entry_valid = beat_valid & (beat_first | split_pending);
  assign entry_len = beat_first & ~beat_last & ~beat_crosses;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_pending <= 1'b0;
    end else if (beat_valid) begin
      split_pending <= beat_first & ~beat_last & beat_crosses;
    end
  end

  // The same bursts as they arrive, ahead of the write buffer
  logic arrival_split_pending;
  logic arrival_entry;

  assign arrival_entry = arrival_valid & (arrival_first | arrival_split_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_split_pending <= 1'b0;
    end else if (arrival_valid) begin
      arrival_split_pending <= arrival_first & ~arrival_last & (arrival_addr == 7'h7F);
    end
  end

  // ADDRESS TRANSLATION
  // Two cycles: the plane base is selected while the buffer offset is
  // added to the page, then the two sums meet. The AW queue entry therefore
  // lands a cycle after its first beat, which the W side never notices,
  // because W waits for the AW handshake.
  logic [19:0] plane_base;
  logic [19:0] buffer_offset;
  logic        translate_valid;
  logic [1:0]  translate_chan;
  logic        translate_len;
  logic        translate_split;
  logic [19:0] translate_base;
  logic [16:0] translate_page;   // largest buffer offset plus a 16-bit page
  logic [11:5] translate_low;
  logic [19:0] phys_page;
  logic        translate_clk;

  always_comb begin
    case (beat_addr[31:30])
      2'd0: plane_base = field_base[beat_chan];
      2'd1: plane_base = luma_base[beat_chan];
      2'd2: plane_base = frame_base[beat_chan];
      default: plane_base = 20'd0;
    endcase
  end

  // buffer times the plane's stride, in 4 KB units
  always_comb begin
    case (beat_addr[31:28])
      4'h1: buffer_offset = 20'h0027E;
      4'h2: buffer_offset = 20'h004FC;
      4'h3: buffer_offset = 20'h0077A;
      4'h5: buffer_offset = 20'h000FF;
      4'h6: buffer_offset = 20'h001FE;
      4'h7: buffer_offset = 20'h002FD;
      4'h9: buffer_offset = 20'h004FB;
      4'hA: buffer_offset = 20'h009F6;
      4'hB: buffer_offset = 20'h00EF1;
      default: buffer_offset = 20'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      translate_valid <= 1'b0;
    end else begin
      translate_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      translate_chan <= beat_chan;
      translate_len <= entry_len;
      translate_split <= ~beat_first;
    end
  end

  // The second half of a split keeps the first half's address.
  dei_clock_gate u_translate_gate (
    .clk         (clk),
    .enable      (beat_valid & beat_first),
    .test_enable (scan_en),
    .gated_clk   (translate_clk)
  );

  always_ff @(posedge translate_clk) begin
    translate_base <= plane_base;
    translate_page <= buffer_offset[16:0] + {1'b0, beat_addr[27:12]};
    translate_low <= beat_addr[11:5];
  end

  assign phys_page = translate_base + {3'd0, translate_page} + {19'd0, translate_split};

  // SKID STORE AND AW QUEUE
  // Every queued AW has at least one beat in the skid store, so the AW
  // queue never fills before the skid store does.
  logic [255:0] w_data [W_DEPTH];
  logic [31:0]  w_strb [W_DEPTH];
  logic         w_last [W_DEPTH];
  logic [W_BITS-1:0] w_write_ptr;
  logic [W_BITS-1:0] w_read_ptr;
  logic [W_BITS-1:0] w_count;
  logic [W_BITS-1:0] w_count_next;
  logic         w_push;
  logic         w_pop;
  logic         w_push_last;

  logic [31:5]  aq_addr [W_DEPTH];  // bursts are 32-byte aligned
  logic         aq_len [W_DEPTH];
  logic [1:0]   aq_chan [W_DEPTH];
  logic [W_BITS-1:0] aq_write_ptr;
  logic [W_BITS-1:0] aq_read_ptr;
  logic [W_BITS-1:0] aq_count;
  logic         aq_push;
  logic         aq_pop;

  assign w_push = beat_valid;
  assign w_push_last = beat_last | (beat_first & beat_crosses);
  assign aq_push = translate_valid;

  for (genvar e = 0; e < W_DEPTH; e++) begin : gen_store
    logic         beat_clk;
    logic         entry_clk;
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
    logic [31:5]  addr;
    logic         len;
    logic [1:0]   chan;

    dei_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (w_push && w_write_ptr == W_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    dei_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (aq_push && aq_write_ptr == W_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= beat_data;
      strb <= beat_strb;
      last <= w_push_last;
    end

    always_ff @(posedge entry_clk) begin
      addr <= {phys_page, translate_split ? 7'd0 : translate_low};
      len <= translate_len;
      chan <= translate_chan;
    end

    assign w_data[e] = data;
    assign w_strb[e] = strb;
    assign w_last[e] = last;
    assign aq_addr[e] = addr;
    assign aq_len[e] = len;
    assign aq_chan[e] = chan;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_write_ptr <= '0;
      w_read_ptr <= '0;
      w_count <= '0;
      aq_write_ptr <= '0;
      aq_read_ptr <= '0;
      aq_count <= '0;
    end else begin
      if (w_push) begin
        w_write_ptr <= (w_write_ptr == W_BITS'(W_DEPTH - 1)) ? '0 : w_write_ptr + 1'b1;
      end
      if (w_pop) begin
        w_read_ptr <= (w_read_ptr == W_BITS'(W_DEPTH - 1)) ? '0 : w_read_ptr + 1'b1;
      end
      w_count <= w_count_next;
      if (aq_push) begin
        aq_write_ptr <= (aq_write_ptr == W_BITS'(W_DEPTH - 1)) ? '0 : aq_write_ptr + 1'b1;
      end
      if (aq_pop) begin
        aq_read_ptr <= (aq_read_ptr == W_BITS'(W_DEPTH - 1)) ? '0 : aq_read_ptr + 1'b1;
      end
      aq_count <= aq_count + W_BITS'(aq_push) - W_BITS'(aq_pop);
    end
  end

  // The chain counts below rely on both stores holding at most W_DEPTH.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(w_push && !w_pop && w_count == W_BITS'(W_DEPTH)))
        else $error("write path: skid store overflow");
      assert (!(aq_push && !aq_pop && aq_count == W_BITS'(W_DEPTH)))
        else $error("write path: AW queue overflow");
    end
  end

  // WRITE STALL
  // The register follows the store's next count, so it is high in exactly
  // the cycles in which the store holds 5 beats or more. The write buffer
  // sees it a cycle later and delivers at most STALL_DELAY more beats, so
  // the store never holds more than 5 + STALL_DELAY beats.
  assign w_count_next = w_count + W_BITS'(w_push) - W_BITS'(w_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_stall <= 1'b0;
    end else begin
      up_stall <= (w_count_next >= W_BITS'(W_DEPTH - STALL_DELAY));
    end
  end

  // PER-CHANNEL BURST COUNTS
  // Chain bursts are counted where they arrive from the chain head, in the
  // cycle of their side messages, so that a message sees every burst sent
  // ahead of it. A channel stops issuing at 128 bursts without response,
  // which keeps every difference of these counts below 256.
  // The chain counts only meet each other. A chain burst waits in the
  // write buffer (128 beats), the translation register or the AW queue,
  // which holds no more bursts than the skid store holds beats, so the
  // pushed count runs less than 160 ahead of the issued one.
  localparam int COUNT_BITS = 8;
  localparam int CHAIN_BITS = 8;

  logic [3:0][CHAIN_BITS-1:0] chain_pushed;
  logic [3:0][CHAIN_BITS-1:0] chain_issued;
  logic [3:0][COUNT_BITS-1:0] all_issued;
  logic [3:0][COUNT_BITS-1:0] responses;
  logic [3:0][CHAIN_BITS-1:0] chain_pushed_next;
  logic [3:0]                 blocked;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      chain_pushed_next[c] = chain_pushed[c] + CHAIN_BITS'((arrival_entry && arrival_chan == 2'(c)) ? 1 : 0);
    end
  end

  // AW ISSUE
  logic        aw_load;
  logic        aw_from_vector;
  logic [1:0]  aw_chan;
  logic [2:0]  aw_ahead;
  logic [2:0]  aw_sent_ahead;
  logic        vector_aw_done;
  logic        w_last_handshake;

  always_comb begin
    aw_from_vector = vector_valid & ~vector_aw_done & ~blocked[vector_chan];
    aw_load = 1'b0;
    if ((!axi_awvalid || axi_awready) && aw_ahead < 3'(AW_AHEAD_MAX)) begin
      if (aw_from_vector) begin
        aw_load = 1'b1;
      end else if (aq_count != '0 && !blocked[aq_chan[aq_read_ptr]]) begin
        aw_load = 1'b1;
      end
    end
    aq_pop = aw_load & ~aw_from_vector;
    aw_chan = aw_from_vector ? vector_chan : aq_chan[aq_read_ptr];
  end

  assign vector_aw_grant = aw_load & aw_from_vector;
  assign w_last_handshake = axi_wvalid & axi_wready & axi_wlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      aw_ahead <= '0;
      vector_aw_done <= 1'b0;
    end else begin
      if (aw_load) begin
        axi_awvalid <= 1'b1;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      aw_ahead <= aw_ahead + 3'(aw_load) - 3'(w_last_handshake);
      if (vector_aw_grant) begin
        vector_aw_done <= 1'b1;
      end else if (vector_w_grant) begin
        vector_aw_done <= 1'b0;
      end
    end
  end

  logic        aw_clk;
  logic        aw_length;
  logic [31:5] aw_address;

  dei_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    axi_awid <= aw_chan;
    aw_address <= aw_from_vector ? vector_addr[31:5] : aq_addr[aq_read_ptr];
    aw_length <= ~aw_from_vector & aq_len[aq_read_ptr];
  end

  assign axi_awaddr = {aw_address, 5'd0};
  assign axi_awlen = {7'd0, aw_length};
  assign axi_awsize = 3'b101;
  assign axi_awburst = 2'b01;

  // W ORDER
  // W follows AW order: one entry per loaded AW, naming its data source.
  logic [3:0] order_vector;
  logic [1:0] order_write_ptr;
  logic [1:0] order_read_ptr;
  logic [2:0] order_count;
  logic       head_is_vector;

  assign head_is_vector = order_vector[order_read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_vector <= '0;
      order_write_ptr <= '0;
      order_read_ptr <= '0;
      order_count <= '0;
    end else begin
      if (aw_load) begin
        order_vector[order_write_ptr] <= aw_from_vector;
        order_write_ptr <= order_write_ptr + 2'd1;
      end
      if (w_last_handshake) begin
        order_read_ptr <= order_read_ptr + 2'd1;
      end
      order_count <= order_count + 3'(aw_load) - 3'(w_last_handshake);
    end
  end

  // W ISSUE
  // W is driven straight from the head of its source: the skid store entry
  // and the vector store's staging register both hold until the handshake,
  // so no output register is needed. A beat is offered only once the AW of
  // its burst has been accepted.
  logic aw_handshake;
  logic w_handshake;

  assign aw_handshake = axi_awvalid & axi_awready;

  always_comb begin
    axi_wvalid = 1'b0;
    if (order_count != 3'd0 && aw_sent_ahead != 3'd0) begin
      axi_wvalid = head_is_vector ? vector_valid : (w_count != '0);
    end
    axi_wdata = head_is_vector ? vector_data : w_data[w_read_ptr];
    axi_wstrb = head_is_vector ? vector_strb : w_strb[w_read_ptr];
    axi_wlast = head_is_vector | w_last[w_read_ptr];
    w_handshake = axi_wvalid & axi_wready;
    w_pop = w_handshake & ~head_is_vector;
  end

  assign vector_w_grant = w_handshake & head_is_vector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_sent_ahead <= '0;
    end else begin
      aw_sent_ahead <= aw_sent_ahead + 3'(aw_handshake) - 3'(w_last_handshake);
    end
  end

  // WRITE RESPONSES
  // Responses are registered before they are counted, to keep the port's
  // input delay off the counters.
  logic       b_handshake;
  logic [1:0] b_id;
  logic       b_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      b_handshake <= 1'b0;
      write_error <= '0;
    end else begin
      axi_bready <= 1'b1;
      b_handshake <= axi_bvalid & axi_bready;
      for (int c = 0; c < 4; c++) begin
        write_error[c] <= b_handshake && b_id == 2'(c) && b_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    b_id <= axi_bid;
    b_error <= (axi_bresp != 2'b00);
  end

  logic [3:0] issue_now;
  logic [3:0] response_now;
  logic [3:0][COUNT_BITS-1:0] outstanding;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      issue_now[c] = aw_load && aw_chan == 2'(c);
      response_now[c] = b_handshake && b_id == 2'(c);
      outstanding[c] = all_issued[c] - responses[c] - COUNT_BITS'(response_now[c]);
    end
  end

  // The outstanding count only limits issue, so it may follow a cycle
  // late: the block register takes the bursts issued until this cycle less
  // the responses until the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_pushed <= '0;
      chain_issued <= '0;
      all_issued <= '0;
      responses <= '0;
      blocked <= '0;
    end else begin
      chain_pushed <= chain_pushed_next;
      for (int c = 0; c < 4; c++) begin
        if (issue_now[c] && !aw_from_vector) begin
          chain_issued[c] <= chain_issued[c] + CHAIN_BITS'(1);
        end
        if (issue_now[c]) begin
          all_issued[c] <= all_issued[c] + COUNT_BITS'(1);
        end
        if (response_now[c]) begin
          responses[c] <= responses[c] + COUNT_BITS'(1);
        end
        blocked[c] <= outstanding[c][COUNT_BITS-1];
      end
    end
  end

  // FENCE AND FIELD END TRACKING
  // First every chain burst that arrived before the message must be issued,
  // and the channel's vector rows, then the responses must catch up with
  // everything issued by then. The vector rows matter to a FENCE after a
  // FIELD_END, which the partition sends before the next FIELD_START makes
  // the vector store load them again.
  localparam logic [1:0] TRACK_IDLE = 2'd0;
  localparam logic [1:0] TRACK_ISSUE = 2'd1;
  localparam logic [1:0] TRACK_RESPONSE = 2'd2;
  localparam logic [1:0] TRACK_DONE = 2'd3;

  logic [3:0][1:0] fence_state;
  logic [3:0][COUNT_BITS-1:0] fence_target;
  logic [3:0] fence_issued;
  logic [3:0] fence_reached;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      fence_reached[c] = fence_issued[c] || chain_issued[c] == fence_target[c][CHAIN_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence_state <= '0;
      fence_target <= '0;
      fence_issued <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        case (fence_state[c])
          TRACK_ISSUE: begin
            fence_issued[c] <= fence_reached[c];
            if (fence_reached[c] && !vector_store_busy[c]) begin
              fence_state[c] <= TRACK_RESPONSE;
              fence_target[c] <= all_issued[c];
            end
          end
          TRACK_RESPONSE: begin
            if (responses[c] == fence_target[c]) begin
              fence_state[c] <= TRACK_DONE;
            end
          end
          TRACK_DONE: begin
            if (fence_grant[c]) begin
              fence_state[c] <= TRACK_IDLE;
            end
          end
          default: begin
          end
        endcase
        if (side_valid && side_chan == 2'(c) && side_kind == KIND_FENCE) begin
          fence_state[c] <= TRACK_ISSUE;
          fence_target[c] <= COUNT_BITS'(chain_pushed_next[c]);
          fence_issued[c] <= 1'b0;
        end
      end
    end
  end

  // FIELD ENDS
  // Two field ends of a channel can be in flight: an unprocessed or aborted
  // field ends a few cycles after a late processed one. Each entry watches
  // for its issue count from the message on, because the count moves on
  // with the next field's bursts while the head still waits for the vector
  // store, and would otherwise pass the target unseen. Each entry also
  // takes its response target as soon as its bursts are issued, not when
  // it reaches the head, and watches the responses from then on. A field
  // end is then answered no later than any FENCE sent after it, so when
  // FENCE_DONE returns every field end before that FENCE has left, at any
  // write response latency.
  logic [3:0][1:0]                 end_count;
  logic [3:0][1:0][CHAIN_BITS-1:0] end_target;
  logic [3:0][1:0]                 end_issued;
  logic [3:0][1:0]                 end_armed;      // response target taken
  logic [3:0][1:0][COUNT_BITS-1:0] end_response_target;
  logic [3:0][1:0]                 end_answered;
  logic [3:0]                      end_message;
  logic [3:0][1:0]                 end_reached;
  logic [3:0][1:0]                 end_arm;
  logic [3:0][1:0]                 end_done;
  logic [3:0]                      end_pop;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      end_message[c] = side_valid && side_chan == 2'(c) && side_kind == KIND_FIELD_END;
      for (int e = 0; e < 2; e++) begin
        end_reached[c][e] = end_issued[c][e] || chain_issued[c] == end_target[c][e];
        end_done[c][e] = end_answered[c][e] || (end_armed[c][e] && responses[c] == end_response_target[c][e]);
      end
      end_arm[c][0] = end_count[c] != 2'd0 && !end_armed[c][0] && end_reached[c][0] && !vector_store_busy[c];
      end_arm[c][1] = end_count[c] == 2'd2 && !end_armed[c][1] && end_reached[c][1] && !vector_store_busy[c]
                      && (end_armed[c][0] || end_arm[c][0]);
      end_pop[c] = end_armed[c][0] && end_done[c][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_count <= '0;
      end_target <= '0;
      end_issued <= '0;
      end_armed <= '0;
      end_response_target <= '0;
      end_answered <= '0;
      field_done <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        field_done[c] <= end_pop[c];

        for (int e = 0; e < 2; e++) begin
          if (end_arm[c][e]) begin
            end_armed[c][e] <= 1'b1;
            end_response_target[c][e] <= all_issued[c];
          end
        end

        if (end_pop[c]) begin
          end_target[c][0] <= end_target[c][1];
          end_issued[c][0] <= end_reached[c][1];
          end_issued[c][1] <= 1'b0;
          end_armed[c][0] <= end_armed[c][1] || end_arm[c][1];
          end_armed[c][1] <= 1'b0;
          end_response_target[c][0] <= end_arm[c][1] ? all_issued[c] : end_response_target[c][1];
          end_answered[c][0] <= end_done[c][1];
          end_answered[c][1] <= 1'b0;
        end else begin
          end_issued[c] <= end_reached[c];
          end_answered[c] <= end_done[c];
        end

        if (end_message[c]) begin
          end_target[c][1'(end_count[c] - 2'(end_pop[c]))] <= chain_pushed_next[c];
          end_issued[c][1'(end_count[c] - 2'(end_pop[c]))] <= 1'b0;
          end_armed[c][1'(end_count[c] - 2'(end_pop[c]))] <= 1'b0;
          end_answered[c][1'(end_count[c] - 2'(end_pop[c]))] <= 1'b0;
        end
        end_count[c] <= end_count[c] + 2'(end_message[c]) - 2'(end_pop[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst_n && end_message[c]) begin
        assert (end_count[c] != 2'd2 || end_pop[c])
          else $error("channel %0d: a third field end in flight", c);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      fence_request[c] = (fence_state[c] == TRACK_DONE);
    end
  end

endmodule
