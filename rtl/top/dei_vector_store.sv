// Vector store: candidate reads and vector writes of all channels, and row traffic to memory.
module dei_vector_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // up-chain side messages
  input  logic             side_valid,
  input  logic [1:0]       side_chan,
  input  logic [2:0]       side_kind,
  input  logic [47:0]      side_data,

  // registers
  input  logic [3:0][19:0] vector_base,

  // row loads
  output logic             load_valid,
  output logic [1:0]       load_chan,
  output logic [31:0]      load_addr,
  input  logic             load_grant,
  input  logic             beat_valid,
  input  logic [1:0]       beat_chan,
  input  logic [255:0]     beat_data,

  // row stores
  output logic             store_valid,
  output logic [1:0]       store_chan,
  output logic [31:0]      store_addr,
  output logic [31:0]      store_strb,
  output logic [255:0]     store_data,
  input  logic             store_aw_grant,
  input  logic             store_w_grant,
  output logic [3:0]       store_busy,

  // replies
  output logic             vreply_valid,
  output logic [1:0]       vreply_chan,
  output logic [1:0]       vreply_tag,
  output logic [15:0]      vreply_data
);

  localparam int QUEUE_DEPTH = 4;        // VREADs waiting per channel, one per tag
  localparam logic [2:0] KIND_VREAD = 3'd2;
  localparam logic [2:0] KIND_VWRITE = 3'd3;
  localparam logic [2:0] KIND_FIELD_END = 3'd5;
  localparam logic [2:0] KIND_FIELD_START = 3'd6;

  // MESSAGE DECODE
  logic [3:0] vread_in;
  logic [3:0] vwrite_in;
  logic [3:0] field_end_in;
  logic [3:0] field_start_in;
  logic [6:0] write_row;
  logic [6:0] write_block;
  logic [15:0] write_vector;
  logic       start_processed;
  logic [15:0] start_field;
  logic [6:0] start_width;
  logic [6:0] start_height;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      vread_in[c] = side_valid && side_chan == 2'(c) && side_kind == KIND_VREAD;
      vwrite_in[c] = side_valid && side_chan == 2'(c) && side_kind == KIND_VWRITE;
      field_end_in[c] = side_valid && side_chan == 2'(c) && side_kind == KIND_FIELD_END;
      field_start_in[c] = side_valid && side_chan == 2'(c) && side_kind == KIND_FIELD_START;
    end
  end

  assign write_row = side_data[6:0];
  assign write_block = side_data[13:7];
  assign write_vector = side_data[29:14];
  assign start_field = side_data[15:0];
  assign start_processed = side_data[17];
  assign start_width = side_data[24:18];
  assign start_height = side_data[31:25];

  // FIELD GEOMETRY
  // W and H come with the FIELD_START of every processed field, so a field
  // that still runs when its channel is enabled again keeps its own.
  logic [3:0][6:0] width;
  logic [3:0][6:0] height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width <= {4{7'h78}};
      height <= {4{7'h44}};
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (field_start_in[c] && start_processed) begin
          width[c] <= start_width;
          height[c] <= start_height;
        end
      end
    end
  end

  // Beats of a row that hold blocks below the width.
  logic [3:0][3:0] row_beats;
  logic [3:0][7:0] row_mask;

  logic [3:0]      start_row_beats;
  logic [7:0]      start_row_mask;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      row_beats[c] = {1'b0, width[c][6:4]} + 4'(width[c][3:0] != 4'd0);
      for (int j = 0; j < 8; j++) begin
        row_mask[c][j] = (4'(j) < row_beats[c]);
      end
    end
  end

  // The first two rows are loaded with the new field's own width
  always_comb begin
    start_row_beats = {1'b0, start_width[6:4]} + 4'(start_width[3:0] != 4'd0);
    for (int j = 0; j < 8; j++) begin
      start_row_mask[j] = (4'(j) < start_row_beats);
    end
  end

  // VREAD QUEUES
  logic [16:0]     queue [4][QUEUE_DEPTH];
  logic [3:0][1:0] queue_write_ptr;
  logic [3:0][1:0] queue_read_ptr;
  logic [3:0][2:0] queue_count;
  logic [3:0]      queue_pop;
  logic [16:0]     head [4];

  for (genvar c = 0; c < 4; c++) begin : gen_queue
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
      logic        entry_clk;
      logic [16:0] data;

      dei_clock_gate u_gate (
        .clk         (clk),
        .enable      (vread_in[c] && queue_write_ptr[c] == 2'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= side_data[16:0];
      end

      assign queue[c][e] = data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (vread_in[c]) begin
          queue_write_ptr[c] <= queue_write_ptr[c] + 2'd1;
        end
        if (queue_pop[c]) begin
          queue_read_ptr[c] <= queue_read_ptr[c] + 2'd1;
        end
        queue_count[c] <= queue_count[c] + 3'(vread_in[c]) - 3'(queue_pop[c]);
      end
    end
  end

  // CHANNEL STATE
  // Slots 0 and 1 hold rows of the current field, slots 2 and 3 rows of the
  // previous one, each row in the slot of its parity. The previous-field
  // window holds rows window and window + 1. It moves on when a VREAD asks
  // for the row below it, or early, once the last block of the window's
  // top row has been written and no VREAD is waiting.
  // It also moves on as soon as the co-located VREAD (tag 1) of the last
  // block of the top row is served. The partition asks for the previous
  // field in block order, so no later VREAD needs the top row, and the load
  // of the next row starts a block slot sooner. Without it the first blocks
  // of a narrow field's rows wait for the row engine at long read latency.
  logic [3:0]      current_buffer;
  logic [3:0]      previous_valid;
  logic [3:0][6:0] current_row;
  logic [3:0]      current_row_valid;
  logic [3:0][6:0] window;
  logic [3:0][1:0][7:0] loaded;
  logic [3:0][1:0][7:0] load_mask;
  logic [3:0][1:0][7:0] store_mask;
  logic [3:0][1:0][6:0] store_row;
  logic [3:0][1:0]      store_buffer;

  logic [3:0][1:0] store_pending;
  logic [3:0]      head_zero;
  logic [3:0]      head_ready;
  logic [3:0]      advance;
  logic [3:0]      row_finished;
  logic [3:0]      advance_request;
  logic [3:0]      row_read_out;
  logic [3:0]      store_request;
  logic [3:0]      start_previous_valid;

  logic [3:0]      head_field;
  logic [3:0][6:0] head_row;
  logic [3:0][6:0] head_block;
  logic [3:0][7:0] window_next;
  logic [3:0]      head_in_window;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      head[c] = queue[c][queue_read_ptr[c]];
      head_field[c] = head[c][2];
      head_row[c] = head[c][9:3];
      head_block[c] = head[c][16:10];
      window_next[c] = {1'b0, window[c]} + 8'd1;
      head_in_window[c] = (head_row[c] == window[c]) || ({1'b0, head_row[c]} == window_next[c]);
      head_zero[c] = head_field[c] && (!previous_valid[c] || head_row[c] >= height[c] || head_block[c] >= width[c]);
      head_ready[c] = (queue_count[c] != 3'd0) &&
                      (head_field[c] ? (head_zero[c] || (head_in_window[c] && loaded[c][head_row[c][0]][head_block[c][6:4]]))
                                     : !store_pending[c][~head_row[c][0]]);
      row_finished[c] = vwrite_in[c] && write_row == window[c] && write_block == width[c] - 7'd1;
      row_read_out[c] = queue_pop[c] && head[c][1:0] == 2'd1 && !head_zero[c] && head_row[c] == window[c]
                        && head_block[c] == width[c] - 7'd1;
      advance[c] = previous_valid[c] && !field_start_in[c] &&
                   ((queue_count[c] != 3'd0 && head_field[c] && !head_zero[c] && {1'b0, head_row[c]} > window_next[c]) ||
                    (advance_request[c] && queue_count[c] == 3'd0) || row_read_out[c]);
      store_request[c] = (vwrite_in[c] && current_row_valid[c] && write_row != current_row[c]) ||
                         (field_end_in[c] && current_row_valid[c]);
      start_previous_valid[c] = start_processed && start_field >= 16'd3;
    end
  end

  // ENGINE DECLARATIONS
  localparam logic [2:0] ENGINE_IDLE = 3'd0;
  localparam logic [2:0] ENGINE_TAKE = 3'd1;
  localparam logic [2:0] ENGINE_LOAD_WRITE_LOW = 3'd2;
  localparam logic [2:0] ENGINE_LOAD_WRITE_HIGH = 3'd3;
  localparam logic [2:0] ENGINE_STORE_READ_LOW = 3'd4;
  localparam logic [2:0] ENGINE_STORE_READ_HIGH = 3'd5;
  localparam logic [2:0] ENGINE_STORE_WAIT = 3'd6;
  localparam logic [2:0] ENGINE_STORE_SEND = 3'd7;
  localparam int LANDING = 4;            // row beats in flight or landed, all channels together

  logic [2:0]   engine_state;
  logic [1:0]   engine_chan;
  logic         engine_slot;
  logic [2:0]   engine_beat;
  logic [6:0]   engine_row;
  logic         engine_buffer;
  logic         engine_aw_done;
  logic [1:0]   engine_landing;
  logic         engine_write_skip;
  logic [255:0] staging;

  logic [LANDING-1:0]      landing_busy;
  logic [LANDING-1:0]      landing_full;
  logic [LANDING-1:0][1:0] landing_chan;
  logic [LANDING-1:0]      landing_slot;
  logic [LANDING-1:0][2:0] landing_beat;
  logic [LANDING-1:0]      landing_discard;
  logic [255:0]            landing_data [LANDING];
  logic [255:0]            landed;

  // A VREAD of current row r is held while row r - 1 has not yet been read out
  // for its store. The reply holds the next row's VWRITEs, which reuse that
  // slot, however long the engine is kept busy by slow row loads.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 2; s++) begin
        store_pending[c][s] = (|store_mask[c][s]) ||
                              (engine_chan == 2'(c) && engine_slot == 1'(s) &&
                               (engine_state == ENGINE_STORE_READ_LOW || engine_state == ENGINE_STORE_READ_HIGH));
      end
    end
  end

  // STORE PICK
  logic       store_pick;
  logic [1:0] store_pick_chan;
  logic       store_pick_slot;
  logic [2:0] store_pick_beat;

  always_comb begin
    store_pick = 1'b0;
    store_pick_chan = 2'd0;
    store_pick_slot = 1'b0;
    store_pick_beat = 3'd0;
    for (int c = 3; c >= 0; c--) begin
      for (int s = 1; s >= 0; s--) begin
        for (int j = 7; j >= 0; j--) begin
          if (store_mask[c][s][j]) begin
            store_pick = 1'b1;
            store_pick_chan = 2'(c);
            store_pick_slot = 1'(s);
            store_pick_beat = 3'(j);
          end
        end
      end
    end
  end

  logic engine_take_store;

  // The pick is registered and taken a cycle later if its bit is still set.
  assign engine_take_store = (engine_state == ENGINE_TAKE) && store_mask[engine_chan][engine_slot][engine_beat];

  // LOAD PICK
  // Each channel loads its rows beat by beat from the left, the window's
  // top row first, since every block needs both rows at its own beat.
  logic [3:0]      load_pick_next;
  logic [3:0]      load_pick_slot_next;
  logic [3:0][2:0] load_pick_beat_next;
  logic [3:0]      load_pick;
  logic [3:0]      load_pick_slot;
  logic [3:0][2:0] load_pick_beat;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      load_pick_next[c] = 1'b0;
      load_pick_slot_next[c] = 1'b0;
      load_pick_beat_next[c] = 3'd0;
      for (int j = 7; j >= 0; j--) begin
        for (int k = 1; k >= 0; k--) begin
          if (load_mask[c][window[c][0] ^ 1'(k)][j]) begin
            load_pick_next[c] = 1'b1;
            load_pick_slot_next[c] = window[c][0] ^ 1'(k);
            load_pick_beat_next[c] = 3'(j);
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pick <= '0;
    end else begin
      load_pick <= load_pick_next;
    end
  end

  always_ff @(posedge clk) begin
    load_pick_slot <= load_pick_slot_next;
    load_pick_beat <= load_pick_beat_next;
  end

  // LOAD ISSUE
  // Loads of all channels are in flight together, up to two a channel and
  // one for each landing register, which is taken at issue. The beats of a
  // channel return in order under its ID, so each channel keeps the
  // landing registers of its loads in issue order.
  logic [3:0][1:0]      flight_count;
  logic [3:0][1:0][1:0] flight_landing;
  logic [3:0]           flight_write_ptr;
  logic [3:0]           flight_read_ptr;
  logic                 issue_pending;
  logic [1:0]           issue_chan;
  logic [31:0]          issue_addr;
  logic [1:0]           issue_round_robin;
  logic                 load_take;
  logic [1:0]           take_chan;
  logic [1:0]           take_candidate;
  logic                 take_slot;
  logic [2:0]           take_beat;
  logic [6:0]           take_row;
  logic                 take_drop;
  logic                 landing_free;
  logic [1:0]           landing_free_index;

  always_comb begin
    landing_free = 1'b0;
    landing_free_index = 2'd0;
    for (int i = LANDING - 1; i >= 0; i--) begin
      if (!landing_busy[i]) begin
        landing_free = 1'b1;
        landing_free_index = 2'(i);
      end
    end
  end

  always_comb begin
    load_take = 1'b0;
    take_chan = issue_round_robin;
    take_candidate = issue_round_robin;
    for (int i = 3; i >= 0; i--) begin
      take_candidate = issue_round_robin + 2'(i);
      if (load_pick[take_candidate] && flight_count[take_candidate] != 2'd2 &&
          load_mask[take_candidate][load_pick_slot[take_candidate]][load_pick_beat[take_candidate]]) begin
        load_take = !issue_pending && landing_free;
        take_chan = take_candidate;
      end
    end
    take_slot = load_pick_slot[take_chan];
    take_beat = load_pick_beat[take_chan];
    take_row = (window[take_chan][0] == take_slot) ? window[take_chan] : window[take_chan] + 7'd1;
    take_drop = (advance[take_chan] && window[take_chan][0] == take_slot) || field_start_in[take_chan];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pending <= 1'b0;
      issue_round_robin <= '0;
    end else begin
      if (load_take) begin
        issue_pending <= 1'b1;
      end else if (load_grant) begin
        issue_pending <= 1'b0;
        issue_round_robin <= issue_chan + 2'd1;
      end
    end
  end

  // buffer stride 0x5000, row pitch 256 bytes, 32 bytes a beat
  always_ff @(posedge clk) begin
    if (load_take) begin
      issue_chan <= take_chan;
      issue_addr <= {vector_base[take_chan] + (current_buffer[take_chan] ? 20'd0 : 20'd5), 12'd0} +
                    {17'd0, take_row, take_beat, 5'd0};
    end
  end

  assign load_valid = issue_pending;
  assign load_chan = issue_chan;
  assign load_addr = issue_addr;

  // LANDING
  logic [1:0] arrive_landing;
  logic       write_done;

  assign arrive_landing = flight_landing[beat_chan][flight_read_ptr[beat_chan]];
  assign write_done = engine_state == ENGINE_LOAD_WRITE_HIGH && (sram_engine_grant || engine_write_skip);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= '0;
      flight_write_ptr <= '0;
      flight_read_ptr <= '0;
      landing_busy <= '0;
      landing_full <= '0;
      landing_discard <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        flight_count[c] <= flight_count[c] + 2'(load_take && take_chan == 2'(c)) - 2'(beat_valid && beat_chan == 2'(c));
        if (load_take && take_chan == 2'(c)) begin
          flight_write_ptr[c] <= ~flight_write_ptr[c];
        end
        if (beat_valid && beat_chan == 2'(c)) begin
          flight_read_ptr[c] <= ~flight_read_ptr[c];
        end
      end

      // A slot taken for another row drops the beats that are on the way to it.
      for (int i = 0; i < LANDING; i++) begin
        if (landing_busy[i] && ((advance[landing_chan[i]] && window[landing_chan[i]][0] == landing_slot[i]) ||
                                field_start_in[landing_chan[i]])) begin
          landing_discard[i] <= 1'b1;
        end
        if (beat_valid && arrive_landing == 2'(i)) begin
          landing_full[i] <= 1'b1;
        end
        if (write_done && engine_landing == 2'(i)) begin
          landing_busy[i] <= 1'b0;
          landing_full[i] <= 1'b0;
        end
        if (load_take && landing_free_index == 2'(i)) begin
          landing_busy[i] <= 1'b1;
          landing_discard[i] <= take_drop;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (load_take && take_chan == 2'(c)) begin
        flight_landing[c][flight_write_ptr[c]] <= landing_free_index;
      end
    end
    for (int i = 0; i < LANDING; i++) begin
      if (load_take && landing_free_index == 2'(i)) begin
        landing_chan[i] <= take_chan;
        landing_slot[i] <= take_slot;
        landing_beat[i] <= take_beat;
      end
    end
  end

  for (genvar i = 0; i < LANDING; i++) begin : gen_landing
    logic         landing_clk;
    logic [255:0] data;

    dei_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && arrive_landing == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (landing_clk)
    );

    always_ff @(posedge landing_clk) begin
      data <= beat_data;
    end

    assign landing_data[i] = data;
  end

  assign landed = landing_data[engine_landing];

  // SRAM ARBITRATION
  // A VWRITE is written in the cycle it arrives, then queued VREADs are
  // served, and the row engine takes what is left.
  logic        chain_write;
  logic [1:0]  write_chan;
  logic        serve;
  logic [1:0]  serve_chan;
  logic [1:0]  round_robin;
  logic [1:0]  candidate;
  logic        engine_wants;
  logic        sram_engine_grant;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_wmask;
  logic [127:0] sram_rdata;

  always_comb begin
    chain_write = |vwrite_in;
    write_chan = side_chan;
  end

  // Readiness is registered to keep the queue state off the arbiter's
  // path. A channel just served sits out one cycle, because its
  // registered readiness still belongs to the entry that left.
  logic [3:0] ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= head_ready & ~queue_pop;
    end
  end

  always_comb begin
    serve = 1'b0;
    serve_chan = round_robin;
    candidate = round_robin;
    for (int i = 3; i >= 0; i--) begin
      candidate = round_robin + 2'(i);
      if (ready[candidate]) begin
        serve = ~chain_write;
        serve_chan = candidate;
      end
    end
    queue_pop = '0;
    if (serve) begin
      queue_pop[serve_chan] = 1'b1;
    end
  end

  assign engine_wants = (((engine_state == ENGINE_LOAD_WRITE_LOW) || (engine_state == ENGINE_LOAD_WRITE_HIGH)) && !engine_write_skip) ||
                        (engine_state == ENGINE_STORE_READ_LOW) || (engine_state == ENGINE_STORE_READ_HIGH);
  assign sram_engine_grant = engine_wants & ~chain_write & ~serve;

  logic [16:0] serve_entry;
  logic        serve_zero;

  assign serve_entry = head[serve_chan];
  assign serve_zero = head_zero[serve_chan];

  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_addr = 8'd0;
    sram_wdata = {8{write_vector}};
    sram_wmask = '1;
    if (chain_write) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_addr = {write_chan, 1'b0, write_row[0], write_block[6:3]};
      sram_wmask = 128'hFFFF << {write_block[2:0], 4'd0};
    end else if (serve) begin
      sram_enable = ~serve_zero;
      sram_addr = {serve_chan, serve_entry[2], serve_entry[3], serve_entry[16:13]};
    end else if (sram_engine_grant) begin
      sram_enable = 1'b1;
      sram_write = (engine_state == ENGINE_LOAD_WRITE_LOW) || (engine_state == ENGINE_LOAD_WRITE_HIGH);
      if (sram_write) begin
        sram_addr = {landing_chan[engine_landing], 1'b1, landing_slot[engine_landing], landing_beat[engine_landing],
                     engine_state == ENGINE_LOAD_WRITE_HIGH};
      end else begin
        sram_addr = {engine_chan, 1'b0, engine_slot, engine_beat, engine_state == ENGINE_STORE_READ_HIGH};
      end
      sram_wdata = (engine_state == ENGINE_LOAD_WRITE_HIGH) ? landed[255:128] : landed[127:0];
    end
  end

  // CHANNEL STATE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_buffer <= '0;
      previous_valid <= '0;
      current_row <= '0;
      current_row_valid <= '0;
      window <= '0;
      advance_request <= '0;
      loaded <= '0;
      load_mask <= '0;
      store_mask <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (load_take && take_chan == 2'(c)) begin
          load_mask[c][take_slot][take_beat] <= 1'b0;
        end
        if (engine_take_store && engine_chan == 2'(c)) begin
          store_mask[c][engine_slot][engine_beat] <= 1'b0;
        end
        if (engine_state == ENGINE_LOAD_WRITE_HIGH && landing_chan[engine_landing] == 2'(c) && !engine_write_skip
            && sram_engine_grant) begin
          loaded[c][landing_slot[engine_landing]][landing_beat[engine_landing]] <= 1'b1;
        end

        if (store_request[c]) begin
          store_mask[c][current_row[c][0]] <= row_mask[c];
        end
        if (vwrite_in[c]) begin
          current_row[c] <= write_row;
          current_row_valid[c] <= 1'b1;
        end
        if (field_end_in[c]) begin
          current_row_valid[c] <= 1'b0;
        end

        if (row_finished[c]) begin
          advance_request[c] <= 1'b1;
        end
        if (advance[c]) begin
          advance_request[c] <= 1'b0;
          window[c] <= window[c] + 7'd1;
          loaded[c][window[c][0]] <= '0;
          load_mask[c][window[c][0]] <= ({1'b0, window[c]} + 8'd2 < {1'b0, height[c]}) ? row_mask[c] : 8'd0;
        end

        if (field_start_in[c]) begin
          advance_request[c] <= 1'b0;
          current_buffer[c] <= start_field[0];
          previous_valid[c] <= start_previous_valid[c];
          current_row_valid[c] <= 1'b0;
          window[c] <= 7'd0;
          loaded[c] <= '0;
          load_mask[c][0] <= start_previous_valid[c] ? start_row_mask : 8'd0;
          load_mask[c][1] <= (start_previous_valid[c] && start_height > 7'd1) ? start_row_mask : 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (store_request[c]) begin
        store_row[c][current_row[c][0]] <= current_row[c];
        store_buffer[c][current_row[c][0]] <= current_buffer[c];
      end
    end
  end

  dei_sram_256x64 u_sram_low (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata[63:0]),
    .wmask  (sram_wmask[63:0]),
    .rdata  (sram_rdata[63:0])
  );

  dei_sram_256x64 u_sram_high (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata[127:64]),
    .wmask  (sram_wmask[127:64]),
    .rdata  (sram_rdata[127:64])
  );

  // READ PIPELINE
  logic       p1_reply;
  logic       p1_engine;
  logic       p1_high;
  logic [1:0] p1_chan;
  logic [1:0] p1_tag;
  logic [2:0] p1_select;
  logic       p1_zero;
  logic       p2_reply;
  logic       p2_engine;
  logic       p2_high;
  logic [1:0] p2_chan;
  logic [1:0] p2_tag;
  logic [2:0] p2_select;
  logic       p2_zero;
  logic       engine_read;

  assign engine_read = sram_engine_grant && !sram_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_reply <= 1'b0;
      p1_engine <= 1'b0;
      p2_reply <= 1'b0;
      p2_engine <= 1'b0;
      round_robin <= '0;
    end else begin
      p1_reply <= serve;
      p1_engine <= engine_read;
      p2_reply <= p1_reply;
      p2_engine <= p1_engine;
      if (serve) begin
        round_robin <= serve_chan + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    p1_high <= (engine_state == ENGINE_STORE_READ_HIGH);
    p1_chan <= serve_chan;
    p1_tag <= serve_entry[1:0];
    p1_select <= serve_entry[12:10];
    p1_zero <= serve_zero;
    p2_high <= p1_high;
    p2_chan <= p1_chan;
    p2_tag <= p1_tag;
    p2_select <= p1_select;
    p2_zero <= p1_zero;
  end

  // REPLY REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vreply_valid <= 1'b0;
    end else begin
      vreply_valid <= p2_reply;
    end
  end

  always_ff @(posedge clk) begin
    vreply_chan <= p2_chan;
    vreply_tag <= p2_tag;
    vreply_data <= p2_zero ? 16'd0 : sram_rdata[{p2_select, 4'd0} +: 16];
  end


  // ROW ENGINE
  // Landed beats go first. A beat dropped on its way is not written, since
  // a newer load of the same place may already have been written.
  logic [1:0] full_index;

  assign engine_write_skip = landing_discard[engine_landing];

  always_comb begin
    full_index = 2'd0;
    for (int i = LANDING - 1; i >= 0; i--) begin
      if (landing_full[i]) begin
        full_index = 2'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_aw_done <= 1'b0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          engine_aw_done <= 1'b0;
          if (|landing_full) begin
            engine_state <= ENGINE_LOAD_WRITE_LOW;
          end else if (store_pick) begin
            engine_state <= ENGINE_TAKE;
          end
        end
        ENGINE_TAKE: begin
          if (engine_take_store) begin
            engine_state <= ENGINE_STORE_READ_LOW;
          end else begin
            engine_state <= ENGINE_IDLE;
          end
        end
        ENGINE_LOAD_WRITE_LOW: begin
          if (sram_engine_grant || engine_write_skip) begin
            engine_state <= ENGINE_LOAD_WRITE_HIGH;
          end
        end
        ENGINE_LOAD_WRITE_HIGH: begin
          if (sram_engine_grant || engine_write_skip) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        ENGINE_STORE_READ_LOW: begin
          if (sram_engine_grant) begin
            engine_state <= ENGINE_STORE_READ_HIGH;
          end
        end
        ENGINE_STORE_READ_HIGH: begin
          if (sram_engine_grant) begin
            engine_state <= ENGINE_STORE_WAIT;
          end
        end
        ENGINE_STORE_WAIT: begin
          if (p2_engine && p2_high) begin
            engine_state <= ENGINE_STORE_SEND;
          end
        end
        default: begin
          if (store_aw_grant) begin
            engine_aw_done <= 1'b1;
          end
          if (store_w_grant) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_IDLE) begin
      engine_landing <= full_index;
      engine_chan <= store_pick_chan;
      engine_slot <= store_pick_slot;
      engine_beat <= store_pick_beat;
    end
    if (engine_take_store) begin
      engine_row <= store_row[engine_chan][engine_slot];
      engine_buffer <= store_buffer[engine_chan][engine_slot];
    end
  end

  // STAGING REGISTER
  logic staging_low_clk;
  logic staging_high_clk;

  dei_clock_gate u_staging_low_gate (
    .clk         (clk),
    .enable      (p2_engine && !p2_high),
    .test_enable (scan_en),
    .gated_clk   (staging_low_clk)
  );

  dei_clock_gate u_staging_high_gate (
    .clk         (clk),
    .enable      (p2_engine && p2_high),
    .test_enable (scan_en),
    .gated_clk   (staging_high_clk)
  );

  always_ff @(posedge staging_low_clk) begin
    staging[127:0] <= sram_rdata;
  end

  always_ff @(posedge staging_high_clk) begin
    staging[255:128] <= sram_rdata;
  end

  // ROW STORE
  logic [31:0] engine_addr;

  assign engine_addr = {vector_base[engine_chan] + (engine_buffer ? 20'd5 : 20'd0), 12'd0} + {17'd0, engine_row, engine_beat, 5'd0};

  assign store_valid = (engine_state == ENGINE_STORE_SEND);
  assign store_chan = engine_chan;
  assign store_addr = engine_addr;
  assign store_data = staging;

  // The strobes follow the beat a cycle late, long before the store is
  // sent, so that no compare sits in front of the W channel.
  logic [15:0] block_strobe;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      block_strobe[i] <= ({engine_beat, 4'(i)} < width[engine_chan]);
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      store_strb[2*i +: 2] = {2{block_strobe[i]}};
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      store_busy[c] = (|store_mask[c]) ||
                      (engine_chan == 2'(c) && !engine_aw_done &&
                       (engine_state == ENGINE_STORE_READ_LOW || engine_state == ENGINE_STORE_READ_HIGH ||
                        engine_state == ENGINE_STORE_WAIT || engine_state == ENGINE_STORE_SEND));
    end
  end

  // LOAD CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) beat_valid |-> flight_count[beat_chan] != 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) load_take |-> !landing_busy[landing_free_index]);
  for (genvar i = 0; i < LANDING; i++) begin : gen_landing_check
    assert property (@(posedge clk) disable iff (!rst_n) landing_full[i] |-> landing_busy[i]);
    assert property (@(posedge clk) disable iff (!rst_n) beat_valid && arrive_landing == 2'(i) |-> landing_busy[i] && !landing_full[i]);
  end

  // QUEUE CHECKS
  for (genvar c = 0; c < 4; c++) begin : gen_queue_check
    assert property (@(posedge clk) disable iff (!rst_n) vread_in[c] |-> queue_count[c] < 3'(QUEUE_DEPTH) || queue_pop[c]);
    assert property (@(posedge clk) disable iff (!rst_n)
                     queue_count[c] != 3'd0 && head_field[c] && !head_zero[c] |-> head_row[c] >= window[c]);

    // The early move of the window needs every previous-field VREAD in block order.
    assert property (@(posedge clk) disable iff (!rst_n)
                     vread_in[c] && side_data[2] && previous_valid[c] && side_data[9:3] < height[c]
                     && side_data[16:10] < width[c] |-> side_data[9:3] >= window[c]);
  end

endmodule
