// Up-chain register stage with slot sharing and local insertion.
module dei_chan_up_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         up_stall,
  input  logic [1:0]   chan_index,

  // Slot counter alignment from the CHAN_INDEX message
  input  logic         index_load,
  input  logic [1:0]   index_chan,
  input  logic [2:0]   index_slot,

  // Up chain from the east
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

  // Up chain to the west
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

  // Line assembly beats
  input  logic         la_valid,
  input  logic         la_first,
  input  logic         la_last,
  input  logic [31:0]  la_addr,
  input  logic [31:0]  la_strb,
  input  logic [255:0] la_data,
  output logic         la_ready,

  // Engine beats
  input  logic         ew_valid,
  input  logic         ew_first,
  input  logic         ew_last,
  input  logic [31:0]  ew_addr,
  input  logic [31:0]  ew_strb,
  input  logic [255:0] ew_data,
  output logic         ew_ready,

  // Engine side messages
  input  logic         es_valid,
  input  logic [2:0]   es_kind,
  input  logic [47:0]  es_data,
  output logic         es_ready
);

  // SLOT COUNTER
  // The counter of channel c runs 1 + c ahead of the top's counter, which
  // the CHAN_INDEX message carries from the cycle it entered chan0. The
  // stall history covers the cycles of its flight, in which the down chain
  // moved on but the counters held.
  logic [2:0] slot;
  logic       aligned;
  logic [3:0] stall_history;
  logic [2:0] flight_moves;
  logic [2:0] slot_loaded;

  always_comb begin
    flight_moves = {2'd0, !up_stall} + {2'd0, !stall_history[0]};
    if (index_chan >= 2'd1) begin
      flight_moves = flight_moves + {2'd0, !stall_history[1]};
    end
    if (index_chan >= 2'd2) begin
      flight_moves = flight_moves + {2'd0, !stall_history[2]};
    end
    if (index_chan == 2'd3) begin
      flight_moves = flight_moves + {2'd0, !stall_history[3]};
    end
  end

  assign slot_loaded = index_slot + flight_moves + 3'd1 + {1'b0, index_chan};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      aligned <= 1'b0;
      stall_history <= '0;
    end else begin
      stall_history <= {stall_history[2:0], up_stall};
      if (index_load) begin
        slot <= slot_loaded;
        aligned <= 1'b1;
      end else if (!up_stall) begin
        slot <= slot + 3'd1;
      end
    end
  end

  logic owned;
  logic pair_start;

  assign owned = aligned && (slot[2:1] >= chan_index);
  assign pair_start = !slot[0];

  // ENGINE BURST HOLD
  // The first beat of an engine burst waits here until its second beat is
  // offered, so that both go out in consecutive cycles. Engine bursts are
  // always two full beats to a 64-byte aligned address in the frame region,
  // so only the burst's address bits 28:6 and its data are held.
  localparam logic [2:0] ENGINE_REGION = 3'b100;

  logic         hold_valid;
  logic         hold_last;
  logic [22:0]  hold_burst;
  logic [31:0]  hold_addr;
  logic [31:0]  hold_strb;
  logic [255:0] hold_data;

  assign hold_last = 1'b0;
  assign hold_addr = {ENGINE_REGION, hold_burst, 6'd0};
  assign hold_strb = '1;

  // BURST INSERTION
  logic second_pending;
  logic second_from_engine;
  logic second_split;
  logic start_la;
  logic start_engine;
  logic take_second;
  logic hold_capture;
  logic split_la;
  logic split_engine;

  assign take_second = !up_stall && second_pending && !up_in_valid;
  assign start_la = !up_stall && !second_pending && !up_in_valid && pair_start && owned && la_valid && la_first;
  assign start_engine = !up_stall && !second_pending && !up_in_valid && pair_start && owned && !start_la && hold_valid && (hold_last || ew_valid);
  assign hold_capture = !hold_valid && !(second_pending && second_from_engine) && ew_valid;

  // A two-beat burst that would cross a 4 KB boundary leaves as two
  // one-beat bursts in the same cycle pair.
  assign split_la = !la_last && (la_addr[11:5] == 7'h7F);
  assign split_engine = !hold_last && (hold_addr[11:5] == 7'h7F);

  assign la_ready = start_la || (take_second && !second_from_engine);
  assign ew_ready = (!hold_valid && !(second_pending && second_from_engine)) || (take_second && second_from_engine);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_from_engine <= 1'b0;
      second_split <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (start_la) begin
        second_pending <= !la_last;
        second_from_engine <= 1'b0;
        second_split <= split_la;
      end else if (start_engine) begin
        second_pending <= !hold_last;
        second_from_engine <= 1'b1;
        second_split <= split_engine;
      end else if (take_second) begin
        second_pending <= 1'b0;
      end

      if (hold_capture) begin
        hold_valid <= ew_first;
      end else if (start_engine) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_capture) begin
      hold_burst <= ew_addr[28:6];
      hold_data  <= ew_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && ew_valid) begin
      assert (ew_strb == '1 && ew_addr[31:29] == ENGINE_REGION && ew_addr[5:0] == 6'd0 && ew_first != ew_last)
        else $error("engine beat outside a two-beat burst of full beats: addr %h strb %h first %b last %b",
                    ew_addr, ew_strb, ew_first, ew_last);
    end
  end

  // BEAT LANE REGISTER
  logic [31:0] split_addr;

  assign split_addr = {up_out_addr[31:28], up_out_addr[27:5] + 23'd1, 5'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_out_valid <= 1'b0;
    end else if (!up_stall) begin
      up_out_valid <= up_in_valid || take_second || start_la || start_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (!up_stall) begin
      if (up_in_valid) begin
        up_out_chan <= up_in_chan;
        up_out_first <= up_in_first;
        up_out_last <= up_in_last;
        up_out_addr <= up_in_addr;
        up_out_strb <= up_in_strb;
        up_out_data <= up_in_data;
      end else if (take_second) begin
        up_out_chan <= chan_index;
        up_out_first <= second_split;
        up_out_last <= 1'b1;
        up_out_addr <= split_addr;
        up_out_strb <= second_from_engine ? ew_strb : la_strb;
        up_out_data <= second_from_engine ? ew_data : la_data;
      end else if (start_la) begin
        up_out_chan <= chan_index;
        up_out_first <= 1'b1;
        up_out_last <= la_last || split_la;
        up_out_addr <= la_addr;
        up_out_strb <= la_strb;
        up_out_data <= la_data;
      end else if (start_engine) begin
        up_out_chan <= chan_index;
        up_out_first <= 1'b1;
        up_out_last <= hold_last || split_engine;
        up_out_addr <= hold_addr;
        up_out_strb <= hold_strb;
        up_out_data <= hold_data;
      end
    end
  end

  // SIDE LANE REGISTER
  // A side message takes a single cycle, so any empty cycle of an owned
  // pair will do.
  assign es_ready = !up_stall && !up_in_side_valid && owned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_out_side_valid <= 1'b0;
    end else if (!up_stall) begin
      up_out_side_valid <= up_in_side_valid || (es_valid && es_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!up_stall) begin
      if (up_in_side_valid) begin
        up_out_side_chan <= up_in_side_chan;
        up_out_side_kind <= up_in_side_kind;
        up_out_side_data <= up_in_side_data;
      end else begin
        up_out_side_chan <= chan_index;
        up_out_side_kind <= es_kind;
        up_out_side_data <= es_data;
      end
    end
  end

endmodule
