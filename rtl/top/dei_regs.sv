// Core-domain register file, APB handshake target and partition parameter sender.
module dei_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             apb_running,      // synchronized APB reset, a synchronous clear
  input  logic             scan_en,

  // APB crossing, held stable by the APB side while the request is high
  input  logic             apb_request,
  input  logic [11:0]      apb_addr,
  input  logic [31:0]      apb_wdata,
  input  logic             apb_write,
  input  logic [3:0]       apb_strb,
  output logic             core_ack,
  output logic [31:0]      core_rdata,

  // up-chain side messages
  input  logic             side_valid,
  input  logic [1:0]       side_chan,
  input  logic [2:0]       side_kind,
  input  logic [47:0]      side_data,

  // events
  input  logic [3:0]       field_done,
  input  logic [3:0]       read_error,
  input  logic [3:0]       write_error,
  input  logic             busy_event,
  input  logic             bypass_event,
  input  logic             parked_event,

  // register values
  output logic [6:0]       width_blocks,
  output logic [6:0]       height_rows,
  output logic [3:0][19:0] field_base,
  output logic [3:0][19:0] luma_base,
  output logic [3:0][19:0] frame_base,
  output logic [3:0][19:0] vector_base,

  // parameter messages
  output logic             param_valid,
  output logic [1:0]       param_chan,
  output logic [2:0]       param_number,
  output logic [31:0]      param_value,
  input  logic             param_grant,
  input  logic             pace,

  output logic             irq_level
);

  localparam logic [31:0] DESIGN_ID = 32'h4445_4901;
  localparam logic [2:0] KIND_STAT = 3'd4;
  localparam logic [2:0] KIND_FIELD_END = 3'd5;

  // HANDSHAKE
  // Four-phase: the request is seen high, the access is made, the
  // acknowledge rises and falls again only after the request has fallen.
  localparam logic [1:0] HANDSHAKE_IDLE = 2'd0;
  localparam logic [1:0] HANDSHAKE_ACCESS = 2'd1;
  localparam logic [1:0] HANDSHAKE_DONE = 2'd2;

  logic       request_sync;
  logic [1:0] handshake_state;
  logic       access;
  logic       write_access;

  dei_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_request),
    .q     (request_sync)
  );

  // The request falls with the APB reset and is low again by the time the
  // clear ends, and the APB side holds the address and data throughout,
  // so an access that is made before the clear is made in full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handshake_state <= HANDSHAKE_IDLE;
      core_ack <= 1'b0;
    end else if (!apb_running) begin
      handshake_state <= HANDSHAKE_IDLE;
      core_ack <= 1'b0;
    end else begin
      case (handshake_state)
        HANDSHAKE_IDLE: begin
          if (request_sync) begin
            handshake_state <= HANDSHAKE_ACCESS;
          end
        end
        HANDSHAKE_ACCESS: begin
          handshake_state <= HANDSHAKE_DONE;
          core_ack <= 1'b1;
        end
        HANDSHAKE_DONE: begin
          if (!request_sync) begin
            handshake_state <= HANDSHAKE_IDLE;
            core_ack <= 1'b0;
          end
        end
        default: begin
          handshake_state <= HANDSHAKE_IDLE;
        end
      endcase
    end
  end

  assign access = (handshake_state == HANDSHAKE_ACCESS);
  assign write_access = access & apb_write;

  // ADDRESS DECODE
  logic       global_page;
  logic       channel_page;
  logic [3:0] global_word;
  logic [1:0] access_chan;
  logic [3:0] channel_word;

  assign global_page = (apb_addr[11:8] == 4'h0) && (apb_addr[7:6] == 2'd0);
  assign channel_page = (apb_addr[11:8] == 4'h1);
  assign global_word = apb_addr[5:2];
  assign access_chan = apb_addr[7:6];
  assign channel_word = apb_addr[5:2];

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  logic [31:0] write_mask;
  logic [31:0] write_value;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8*b +: 8] = {8{apb_strb[b]}};
    end
  end

  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_geometry;
  logic write_penalty_a;
  logic write_penalty_b;
  logic write_perf_clear;
  logic [3:0][3:0] write_base;
  logic [3:0] write_lane_status;

  always_comb begin
    write_ctrl = write_access && global_page && global_word == 4'h1;
    write_irq_status = write_access && global_page && global_word == 4'h2;
    write_irq_enable = write_access && global_page && global_word == 4'h3;
    write_geometry = write_access && global_page && global_word == 4'h4;
    write_penalty_a = write_access && global_page && global_word == 4'h5;
    write_penalty_b = write_access && global_page && global_word == 4'h6;
    write_perf_clear = write_access && global_page && global_word == 4'hC;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        write_base[c][r] = write_access && channel_page && access_chan == 2'(c) && channel_word == 4'(r);
      end
      write_lane_status[c] = write_access && channel_page && access_chan == 2'(c) && channel_word == 4'h9;
    end
  end

  // GLOBAL REGISTERS
  logic [3:0]  ctrl;
  logic [15:0] irq_status;
  logic [15:0] irq_enable;
  logic [11:0] zero_penalty;
  logic [11:0] spatial_penalty;
  logic [11:0] temporal_penalty;
  logic [11:0] update_penalty;
  logic [31:0] geometry_value;
  logic [31:0] penalty_a_value;
  logic [31:0] penalty_b_value;

  assign geometry_value = {9'd0, height_rows, 9'd0, width_blocks};
  assign penalty_a_value = {4'd0, spatial_penalty, 4'd0, zero_penalty};
  assign penalty_b_value = {4'd0, update_penalty, 4'd0, temporal_penalty};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
      irq_enable <= '0;
      width_blocks <= 7'h78;
      height_rows <= 7'h44;
      zero_penalty <= 12'h000;
      spatial_penalty <= 12'h010;
      temporal_penalty <= 12'h020;
      update_penalty <= 12'h040;
    end else begin
      if (write_ctrl) begin
        ctrl <= write_value[3:0];
      end
      if (write_irq_enable) begin
        irq_enable[11:0] <= write_value[11:0];
      end

      // The aborted-field enables take their byte straight from the write
      // data, so that their merge stays apart from the read multiplexer.
      if (write_irq_enable && apb_strb[1]) begin
        irq_enable[15:12] <= apb_wdata[15:12];
      end
      if (write_geometry) begin
        width_blocks <= write_value[6:0];
        height_rows <= write_value[22:16];
      end
      if (write_penalty_a) begin
        zero_penalty <= write_value[11:0];
        spatial_penalty <= write_value[27:16];
      end
      if (write_penalty_b) begin
        temporal_penalty <= write_value[11:0];
        update_penalty <= write_value[27:16];
      end
    end
  end

  // BASE REGISTERS
  logic [3:0][3:0][19:0] base;

  for (genvar c = 0; c < 4; c++) begin : gen_base
    for (genvar r = 0; r < 4; r++) begin : gen_register
      logic base_clk;

      // The gate is open in reset, so that a simulation whose reset
      // never falls (it starts low) still clears the register.
      dei_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_base[c][r] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
      );

      always_ff @(posedge base_clk or negedge rst_n) begin
        if (!rst_n) begin
          base[c][r] <= '0;
        end else begin
          base[c][r] <= write_value[31:12];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      field_base[c] = base[c][0];
      luma_base[c] = base[c][1];
      frame_base[c] = base[c][2];
      vector_base[c] = base[c][3];
    end
  end

  // STATISTICS
  // Each channel has two shadow sets that take the STAT messages of
  // consecutive fields in turn, because the next field's messages can
  // arrive before this field's last write response. A finished field's set
  // is copied to the visible registers when the field is reported. Only the
  // bits that a register shows are kept, and of the counts only the bits
  // that their range needs. STAT_WEAVE and STAT_PAIRED count blocks of one
  // field, at most 127 x 127 = 16,129 with the 7-bit geometry fields, and
  // the fewest passes of STAT_PASSES are 0 to 8.
  localparam int BLOCK_BITS = 14;

  logic [3:0][1:0][18:0] shadow_field;
  logic [3:0][1:0][BLOCK_BITS-1:0] shadow_weave;
  logic [3:0][1:0][BLOCK_BITS-1:0] shadow_paired;
  logic [3:0][1:0][31:0] shadow_cost;
  logic [3:0][1:0][19:0] shadow_passes;
  logic [3:0]            shadow_write;   // set taking STAT messages
  logic [3:0]            shadow_read;    // set of the oldest unreported field
  logic [3:0][18:0] stat_field;
  logic [3:0][BLOCK_BITS-1:0] stat_weave;
  logic [3:0][BLOCK_BITS-1:0] stat_paired;
  logic [3:0][31:0] stat_cost;
  logic [3:0][19:0] stat_passes;
  logic [3:0]       stat_valid;
  logic [3:0][3:0]       lane_flags;
  logic [3:0][15:0]      bad_reference_count;
  logic [3:0]            stat_in;
  logic [3:0]            end_in;
  logic [2:0]            stat_index;
  logic [31:0]           stat_value;
  logic                  stat_large;
  logic [3:0]            lane_error_set;
  logic [16:0]           count_sum [4];
  logic [3:0]            count_added;
  logic [3:0]            count_cleared;
  logic [3:0]            waiting;
  logic [3:0]            report;
  logic [3:0]            report_aborted;

  // STAT and FIELD_END messages are taken a cycle late, to keep the side
  // bus's fan-out off the saturating add. A field is finished at least two
  // cycles after its FIELD_END, so its last STAT is in its set by then.
  logic stat_message;
  logic stat_clk;

  assign stat_message = side_valid && side_kind == KIND_STAT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_in <= '0;
      end_in <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        stat_in[c] <= stat_message && side_chan == 2'(c);
        end_in[c] <= side_valid && side_kind == KIND_FIELD_END && side_chan == 2'(c);
      end
    end
  end

  dei_clock_gate u_stat_gate (
    .clk         (clk),
    .enable      (stat_message),
    .test_enable (scan_en),
    .gated_clk   (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    stat_index <= side_data[2:0];
    stat_value <= side_data[34:3];
    stat_large <= (side_data[34:19] != 16'd0);
  end

  always_ff @(posedge clk) begin
    if (rst_n && |stat_in) begin
      assert (!(stat_index inside {3'd1, 3'd2}) || stat_value[31:BLOCK_BITS] == '0)
        else $error("STAT block count %0d beyond %0d bits", stat_value, BLOCK_BITS);
      assert (stat_index != 3'd4 || stat_value[7:0] <= 8'd8)
        else $error("STAT fewest passes %0d beyond 8", stat_value[7:0]);
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      count_cleared[c] = write_lane_status[c] && apb_strb[0] && apb_wdata[0];
      count_added[c] = stat_in[c] && stat_index == 3'd6 && (stat_large || stat_value[15:0] != 16'd0);
      lane_error_set[c] = (stat_in[c] && stat_index == 3'd5 && stat_value[3:0] != 4'd0) || count_added[c];
      count_sum[c] = {1'b0, bad_reference_count[c]} + {1'b0, stat_value[15:0]};
    end
  end

  // REPORTING
  // A finished field waits while the channel's field-done or field-aborted
  // interrupt is pending and enabled, so that every field gets an interrupt
  // and statistics of its own. The waiting field is reported at once when a
  // later field ends, which frees its shadow set for that field's successor.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      report[c] = waiting[c] && ((!(irq_status[c] && irq_enable[c]) && !(irq_status[12 + c] && irq_enable[12 + c]))
                                 || end_in[c] || field_done[c]);
      report_aborted[c] = report[c] && shadow_field[c][shadow_read[c]][17];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      shadow_write <= '0;
      shadow_read <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        waiting[c] <= field_done[c] || (waiting[c] && !report[c]);
        if (end_in[c]) begin
          shadow_write[c] <= ~shadow_write[c];
        end
        if (report[c]) begin
          shadow_read[c] <= ~shadow_read[c];
        end
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_statistics
    logic report_clk;

    for (genvar s = 0; s < 2; s++) begin : gen_set
      logic [4:0] shadow_clk;

      for (genvar i = 0; i < 5; i++) begin : gen_shadow_gate
        dei_clock_gate u_gate (
          .clk         (clk),
          .enable      (stat_in[c] && stat_index == 3'(i) && shadow_write[c] == 1'(s)),
          .test_enable (scan_en),
          .gated_clk   (shadow_clk[i])
        );
      end

      always_ff @(posedge shadow_clk[0]) begin
        shadow_field[c][s] <= stat_value[18:0];
      end

      always_ff @(posedge shadow_clk[1]) begin
        shadow_weave[c][s] <= stat_value[BLOCK_BITS-1:0];
      end

      always_ff @(posedge shadow_clk[2]) begin
        shadow_paired[c][s] <= stat_value[BLOCK_BITS-1:0];
      end

      always_ff @(posedge shadow_clk[3]) begin
        shadow_cost[c][s] <= stat_value;
      end

      always_ff @(posedge shadow_clk[4]) begin
        shadow_passes[c][s] <= {stat_value[31:16], stat_value[3:0]};
      end
    end

    dei_clock_gate u_report_gate (
      .clk         (clk),
      .enable      (report[c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (report_clk)
    );

    always_ff @(posedge report_clk or negedge rst_n) begin
      if (!rst_n) begin
        stat_valid[c] <= 1'b0;
        stat_field[c] <= '0;
        stat_weave[c] <= '0;
        stat_paired[c] <= '0;
        stat_cost[c] <= '0;
        stat_passes[c] <= '0;
      end else begin
        stat_valid[c] <= 1'b1;
        stat_field[c] <= shadow_field[c][shadow_read[c]];
        stat_weave[c] <= shadow_weave[c][shadow_read[c]];
        stat_paired[c] <= shadow_paired[c][shadow_read[c]];
        stat_cost[c] <= shadow_cost[c][shadow_read[c]];
        stat_passes[c] <= shadow_passes[c][shadow_read[c]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_flags <= '0;
      bad_reference_count <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (write_lane_status[c] && apb_strb[0]) begin
          lane_flags[c] <= lane_flags[c] & ~apb_wdata[3:0];
          if (apb_wdata[0]) begin
            bad_reference_count[c] <= 16'd0;
          end
        end
        if (stat_in[c] && stat_index == 3'd5) begin
          lane_flags[c] <= ((write_lane_status[c] && apb_strb[0]) ? (lane_flags[c] & ~apb_wdata[3:0]) : lane_flags[c]) | stat_value[3:0];
        end

        // Bit 0 is set again with every count added, and a clear in the
        // same cycle drops only the old count. A W1C between the two STAT
        // messages then leaves no count without bit 0.
        if (count_added[c]) begin
          lane_flags[c][0] <= 1'b1;
        end
        if (stat_in[c] && stat_index == 3'd6) begin
          if (count_cleared[c]) begin
            bad_reference_count[c] <= stat_large ? 16'hFFFF : stat_value[15:0];
          end else begin
            bad_reference_count[c] <= (count_sum[c][16] || stat_large) ? 16'hFFFF : count_sum[c][15:0];
          end
        end
      end
    end
  end

  // INTERRUPTS
  logic [15:0] irq_set;
  logic [15:0] irq_clear;

  assign irq_set = {report_aborted, read_error | write_error, lane_error_set, report};
  assign irq_clear = write_irq_status ? (apb_wdata[15:0] & write_mask[15:0]) : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // PERFORMANCE COUNTERS
  logic [31:0] perf_cycles;
  logic [31:0] perf_buffer_busy;
  logic [31:0] perf_bypass;
  logic [31:0] perf_parked;

  logic [2:0] perf_clk;

  for (genvar i = 0; i < 3; i++) begin : gen_perf_gate
    dei_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_perf_clear || !rst_n || (i == 0 ? busy_event : i == 1 ? bypass_event : parked_event)),
      .test_enable (scan_en),
      .gated_clk   (perf_clk[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_cycles <= '0;
    end else begin
      perf_cycles <= write_perf_clear ? 32'd0 : perf_cycles + 32'd1;
    end
  end

  always_ff @(posedge perf_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      perf_buffer_busy <= '0;
    end else begin
      perf_buffer_busy <= write_perf_clear ? 32'd0 : perf_buffer_busy + 32'd1;
    end
  end

  always_ff @(posedge perf_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      perf_bypass <= '0;
    end else begin
      perf_bypass <= write_perf_clear ? 32'd0 : perf_bypass + 32'd1;
    end
  end

  always_ff @(posedge perf_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      perf_parked <= '0;
    end else begin
      perf_parked <= write_perf_clear ? 32'd0 : perf_parked + 32'd1;
    end
  end

  // READ DATA
  logic [31:0] global_read;
  logic [31:0] channel_read;
  logic [31:0] read_value;

  always_comb begin
    case (global_word)
      4'h0: global_read = DESIGN_ID;
      4'h1: global_read = {28'd0, ctrl};
      4'h2: global_read = {20'd0, irq_status[11:0]};
      4'h3: global_read = {20'd0, irq_enable[11:0]};
      4'h4: global_read = geometry_value;
      4'h5: global_read = penalty_a_value;
      4'h6: global_read = penalty_b_value;
      4'h8: global_read = perf_cycles;
      4'h9: global_read = perf_buffer_busy;
      4'hA: global_read = perf_bypass;
      4'hB: global_read = perf_parked;
      default: global_read = 32'd0;
    endcase
  end

  always_comb begin
    case (channel_word)
      4'h0: channel_read = {base[access_chan][0], 12'd0};
      4'h1: channel_read = {base[access_chan][1], 12'd0};
      4'h2: channel_read = {base[access_chan][2], 12'd0};
      4'h3: channel_read = {base[access_chan][3], 12'd0};
      4'h4: channel_read = {stat_valid[access_chan], 12'd0, stat_field[access_chan]};
      4'h5: channel_read = 32'(stat_weave[access_chan]);
      4'h6: channel_read = 32'(stat_paired[access_chan]);
      4'h7: channel_read = stat_cost[access_chan];
      4'h8: channel_read = {stat_passes[access_chan][19:4], 12'd0, stat_passes[access_chan][3:0]};
      4'h9: channel_read = {bad_reference_count[access_chan], 12'd0, lane_flags[access_chan]};
      default: channel_read = 32'd0;
    endcase
  end

  always_comb begin
    read_value = 32'd0;
    if (global_page) begin
      read_value = global_read;
    end else if (channel_page) begin
      read_value = channel_read;
    end
  end

  // Partial writes keep the unselected bytes of the addressed register.
  assign write_value = merge(read_value, apb_wdata, apb_strb);

  // The aborted-field bits are read beside the read multiplexer, so that
  // the byte merge of partial writes never sees them.
  logic [3:0] irq_read_high;

  always_comb begin
    irq_read_high = 4'd0;
    if (global_page && global_word == 4'h2) begin
      irq_read_high = irq_status[15:12];
    end
    if (global_page && global_word == 4'h3) begin
      irq_read_high = irq_enable[15:12];
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= apb_write ? 32'd0 : (read_value | {16'd0, irq_read_high, 12'd0});
    end
  end

  // PARAMETER SENDER
  // Every parameter goes to every partition after reset and again after
  // each write of its register, and PACE whenever the write buffer's
  // request changes. CHAN_INDEX goes first and ENABLE last, so that a
  // partition has its geometry and penalties when it is enabled.
  logic [5:0][3:0] pending;
  logic            pace_sent;
  logic            pick_valid;
  logic [2:0]      pick_number;
  logic [1:0]      pick_chan;
  logic [31:0]     pick_value;
  logic            param_load;

  always_comb begin
    pick_valid = 1'b0;
    pick_number = 3'd0;
    pick_chan = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (pending[1][c]) begin
        pick_valid = 1'b1;
        pick_number = 3'd1;
        pick_chan = 2'(c);
      end
    end
    for (int p = 5; p >= 2; p--) begin
      for (int c = 3; c >= 0; c--) begin
        if (pending[p][c]) begin
          pick_valid = 1'b1;
          pick_number = 3'(p);
          pick_chan = 2'(c);
        end
      end
    end
    for (int c = 3; c >= 0; c--) begin
      if (pending[0][c]) begin
        pick_valid = 1'b1;
        pick_number = 3'd0;
        pick_chan = 2'(c);
      end
    end
    case (pick_number)
      3'd0: pick_value = {30'd0, pick_chan};
      3'd1: pick_value = {31'd0, ctrl[pick_chan]};
      3'd2: pick_value = geometry_value;
      3'd3: pick_value = penalty_a_value;
      3'd4: pick_value = penalty_b_value;
      default: pick_value = {31'd0, pace};
    endcase
  end

  // The first message waits four cycles after our release, so that
  // CHAN_INDEX, sent once, finds every partition out of reset. The
  // constraints bound the reset path at two core periods to a partition's
  // pin and one more inside it. Its synchronizer, resolving late, then
  // lets its down stage take a message from the fifth edge after our
  // release, the sixth with the clock skew between the regions. CHAN_INDEX
  // reaches chan0 at the third edge plus the hold.
  localparam logic [2:0] START_HOLD = 3'd4;

  logic [2:0] start_count;
  logic       started;

  assign started = (start_count == START_HOLD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (!started) begin
      start_count <= start_count + 3'd1;
    end
  end

  assign param_load = pick_valid & started & (~param_valid | param_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '1;
      param_valid <= 1'b0;
      pace_sent <= 1'b0;
    end else begin
      pace_sent <= pace;
      if (param_load) begin
        param_valid <= 1'b1;
        pending[pick_number][pick_chan] <= 1'b0;
      end else if (param_grant) begin
        param_valid <= 1'b0;
      end
      if (write_ctrl) begin
        pending[1] <= 4'hF;
      end
      if (write_geometry) begin
        pending[2] <= 4'hF;
      end
      if (write_penalty_a) begin
        pending[3] <= 4'hF;
      end
      if (write_penalty_b) begin
        pending[4] <= 4'hF;
      end
      if (pace != pace_sent) begin
        pending[5] <= 4'hF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (param_load) begin
      param_chan <= pick_chan;
      param_number <= pick_number;
      param_value <= pick_value;
    end
  end

endmodule
