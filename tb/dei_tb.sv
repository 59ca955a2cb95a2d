`timescale 1ns/1ps

module dei_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_GEOMETRY = 12'h010;
  localparam logic [11:0] REG_PENALTY_A = 12'h014;
  localparam logic [11:0] REG_PENALTY_B = 12'h018;
  localparam logic [11:0] REG_PERF_CYCLES = 12'h020;
  localparam logic [11:0] REG_PERF_BUFFER_BUSY = 12'h024;
  localparam logic [11:0] REG_PERF_BYPASS = 12'h028;
  localparam logic [11:0] REG_PERF_PARKED = 12'h02C;
  localparam logic [11:0] REG_PERF_CLEAR = 12'h030;
  localparam logic [11:0] CH_FIELD_BASE = 12'h00;
  localparam logic [11:0] CH_LUMA_BASE = 12'h04;
  localparam logic [11:0] CH_FRAME_BASE = 12'h08;
  localparam logic [11:0] CH_VECTOR_BASE = 12'h0C;
  localparam logic [11:0] CH_STAT_FIELD = 12'h10;
  localparam logic [11:0] CH_LANE_STATUS = 12'h24;
  localparam logic [31:0] ID_VALUE = 32'h4445_4901;
  localparam logic [31:0] GEOMETRY_RESET = 32'h0044_0078;
  localparam logic [31:0] PENALTY_A_RESET = 32'h0010_0000;
  localparam logic [31:0] PENALTY_B_RESET = 32'h0040_0020;

  // PLANE LAYOUT
  localparam logic [31:0] FIELD_STRIDE = 32'h0027_E000;
  localparam logic [31:0] LUMA_STRIDE = 32'h000F_F000;
  localparam logic [31:0] FRAME_STRIDE = 32'h004F_B000;
  localparam logic [31:0] VECTOR_STRIDE = 32'h0000_5000;

  localparam real APB_PERIOD = 20.0;

  // A lane word is kept this far from the enable's bounds, so that no clock edge can fall on them.
  localparam real BOUND_CLEARANCE = 0.5;

  // A field aborted by a lane reset, only stored and not held, sets its IRQ_STATUS bits at
  // most 43 + c core cycles after the reset falls, 46 for channel 3, plus the time its writes
  // take. The memory model's quiet settings answer them within WRITE_RESPONSE_CYCLES.
  localparam int LANE_RESET_REPORT = 46;
  localparam int WRITE_RESPONSE_CYCLES = 16;
  localparam real LANE_RESET_LENGTH = 1000.0;

  // A waiting report that the next field's end forces out is seen this long after the lane
  // has sampled that end.
  localparam real FORCED_REPORT_TIME = 1000.0;

  // The last report of made fields is read within this many core cycles after the lane has
  // played its last word.
  localparam int LAST_REPORT_CYCLES = 5000;

  // WRITE HOLD ROOM
  // In a write hold one lane's bursts fill the top's write buffer and skid store before its
  // own storage starts to fill.
  localparam int WRITE_BUFFER_BEATS = 128;
  localparam int SKID_STORE_BEATS = 7;      // stall at 5, two more in flight
  localparam int LANE_STORAGE_PIXELS = 80;

  localparam int MAX_FIELDS = 64;
  localparam int MAX_SEGMENTS = 120 * 1088;
  localparam int MAX_LUMA = 120 * 544;
  localparam int MAX_VECTORS = 120 * 68;

  // CLOCKS AND RESETS
  // The resets start high, so that asserting them at time 0 is a falling
  // edge. From a random start there is no edge otherwise, and the reset
  // synchronizers clear only at the first clock edge.
  logic        core_clk;
  logic        core_rst_n = 1'b1;
  logic        lane_clk [0:3];
  logic        lane_rst_n [0:3] = '{default: 1'b1};
  logic [19:0] lane_data [0:3];
  logic        apb_clk;
  logic        apb_rst_n = 1'b1;
  real         core_half;
  real         lane_half [0:3];
  real         lane_phase [0:3];
  bit          lane_stopped [0:3] = '{default: 1'b0};   // holds the lane clock low
  bit          clocks_ready = 0;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // AXI
  logic [1:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [1:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic [8:0]   scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_half)) core_half = 6.734;
    core_half = core_half / 2.0;
    core_clk = 0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 0;
    #3.1;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  for (genvar n = 0; n < 4; n++) begin : lane_clock
    initial begin
      lane_clk[n] = 0;
      wait (clocks_ready);
      #(lane_phase[n]);
      forever begin
        #(lane_half[n]);
        if (!lane_stopped[n] || lane_clk[n]) lane_clk[n] = ~lane_clk[n];
      end
    end
  end

  // CASE
  string       test_name;
  string       case_dir;
  string       cases_root;
  int          seed;
  logic [32:0] params_file [0:32];
  logic [31:0] params [0:31];
  int          width;
  int          height;
  int          fields;
  bit   [3:0]  enable_mask;
  int          lane_period_ps;
  int          lane_words [0:3];
  logic [31:0] field_base [0:3];
  logic [31:0] luma_base [0:3];
  logic [31:0] frame_base [0:3];
  logic [31:0] vector_base [0:3];
  logic [31:0] case_flags;
  int          rotate;                 // channel c plays the case's channel (c - rotate) mod 4
  logic [32:0] stats_file [0:5*MAX_FIELDS];
  logic [31:0] stat_expect [0:3][0:5*MAX_FIELDS-1];
  logic [320:0] expect_yc [0:MAX_SEGMENTS];
  logic [128:0] expect_luma [0:MAX_LUMA];
  logic [16:0]  expect_vector [0:MAX_VECTORS];

  // DESIGN
  dei_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lane0_clk    (lane_clk[0]),
    .lane1_clk    (lane_clk[1]),
    .lane2_clk    (lane_clk[2]),
    .lane3_clk    (lane_clk[3]),
    .lane0_rst_n  (lane_rst_n[0]),
    .lane1_rst_n  (lane_rst_n[1]),
    .lane2_rst_n  (lane_rst_n[2]),
    .lane3_rst_n  (lane_rst_n[3]),
    .lane0_data   (lane_data[0]),
    .lane1_data   (lane_data[1]),
    .lane2_data   (lane_data[2]),
    .lane3_data   (lane_data[3]),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // MEMORY AND LANES
  dei_tb_memory u_memory (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready)
  );

  dei_tb_lane u_lane0 (.clk(lane_clk[0]), .data(lane_data[0]));
  dei_tb_lane u_lane1 (.clk(lane_clk[1]), .data(lane_data[1]));
  dei_tb_lane u_lane2 (.clk(lane_clk[2]), .data(lane_data[2]));
  dei_tb_lane u_lane3 (.clk(lane_clk[3]), .data(lane_data[3]));

  function automatic void lane_start(input int n);
    case (n)
      0: u_lane0.start();
      1: u_lane1.start();
      2: u_lane2.start();
      default: u_lane3.start();
    endcase
  endfunction

  function automatic void lane_start_from(input int n, input int index);
    case (n)
      0: u_lane0.start_from(index);
      1: u_lane1.start_from(index);
      2: u_lane2.start_from(index);
      default: u_lane3.start_from(index);
    endcase
  endfunction

  function automatic bit lane_load(input int n, input string file, input int count);
    case (n)
      0: return u_lane0.load(file, count, width, height);
      1: return u_lane1.load(file, count, width, height);
      2: return u_lane2.load(file, count, width, height);
      default: return u_lane3.load(file, count, width, height);
    endcase
  endfunction

  function automatic int lane_field(input int n);
    case (n)
      0: return u_lane0.play_field;
      1: return u_lane1.play_field;
      2: return u_lane2.play_field;
      default: return u_lane3.play_field;
    endcase
  endfunction

  function automatic int lane_line(input int n);
    case (n)
      0: return u_lane0.play_line;
      1: return u_lane1.play_line;
      2: return u_lane2.play_line;
      default: return u_lane3.play_line;
    endcase
  endfunction

  function automatic int lane_position(input int n);
    case (n)
      0: return u_lane0.position;
      1: return u_lane1.position;
      2: return u_lane2.position;
      default: return u_lane3.position;
    endcase
  endfunction

  function automatic int lane_line_start(input int n, input int field, input int line);
    case (n)
      0: return u_lane0.line_index(field, line);
      1: return u_lane1.line_index(field, line);
      2: return u_lane2.line_index(field, line);
      default: return u_lane3.line_index(field, line);
    endcase
  endfunction

  function automatic int lane_field_lines(input int n, input int field);
    case (n)
      0: return u_lane0.field_lines[field];
      1: return u_lane1.field_lines[field];
      2: return u_lane2.field_lines[field];
      default: return u_lane3.field_lines[field];
    endcase
  endfunction

  function automatic int lane_field_end(input int n, input int field);
    case (n)
      0: return u_lane0.field_end[field];
      1: return u_lane1.field_end[field];
      2: return u_lane2.field_end[field];
      default: return u_lane3.field_end[field];
    endcase
  endfunction

  function automatic real lane_field_time(input int n, input int field);
    case (n)
      0: return u_lane0.field_time[field];
      1: return u_lane1.field_time[field];
      2: return u_lane2.field_time[field];
      default: return u_lane3.field_time[field];
    endcase
  endfunction

  // Scan results: 0 fields, 1 bad timing references, 2 short lines, 3 long gaps, 4 unclear gaps.
  function automatic int lane_scan(input int n, input int item);
    int values [0:4];
    case (n)
      0: values = '{u_lane0.field_count, u_lane0.bad_trs, u_lane0.short_lines, u_lane0.long_gaps, u_lane0.unclear_gaps};
      1: values = '{u_lane1.field_count, u_lane1.bad_trs, u_lane1.short_lines, u_lane1.long_gaps, u_lane1.unclear_gaps};
      2: values = '{u_lane2.field_count, u_lane2.bad_trs, u_lane2.short_lines, u_lane2.long_gaps, u_lane2.unclear_gaps};
      default: values = '{u_lane3.field_count, u_lane3.bad_trs, u_lane3.short_lines, u_lane3.long_gaps,
                          u_lane3.unclear_gaps};
    endcase
    return values[item];
  endfunction

  function automatic bit lane_cut(input int n, input int field, input int line);
    case (n)
      0: return u_lane0.cut(field, line);
      1: return u_lane1.cut(field, line);
      2: return u_lane2.cut(field, line);
      default: return u_lane3.cut(field, line);
    endcase
  endfunction

  function automatic int lane_vertical_before(input int n, input int index);
    case (n)
      0: return u_lane0.vertical_before(index);
      1: return u_lane1.vertical_before(index);
      2: return u_lane2.vertical_before(index);
      default: return u_lane3.vertical_before(index);
    endcase
  endfunction

  function automatic void lane_short_fields(input int n, input int count, input int lines, input int line_words);
    case (n)
      0: u_lane0.make_short_fields(count, lines, line_words, width, height);
      1: u_lane1.make_short_fields(count, lines, line_words, width, height);
      2: u_lane2.make_short_fields(count, lines, line_words, width, height);
      default: u_lane3.make_short_fields(count, lines, line_words, width, height);
    endcase
    lane_words[n] = count * lines * line_words;
  endfunction

  function automatic void lane_make_fields(input int n, input int count, input int blank, input int active,
                                           input int line_words);
    case (n)
      0: u_lane0.make_fields(count, blank, active, line_words, width, height);
      1: u_lane1.make_fields(count, blank, active, line_words, width, height);
      2: u_lane2.make_fields(count, blank, active, line_words, width, height);
      default: u_lane3.make_fields(count, blank, active, line_words, width, height);
    endcase
    lane_words[n] = count * (blank + active) * line_words;
  endfunction

  function automatic real lane_vertical_sampled(input int n);
    case (n)
      0: return u_lane0.vertical_sampled;
      1: return u_lane1.vertical_sampled;
      2: return u_lane2.vertical_sampled;
      default: return u_lane3.vertical_sampled;
    endcase
  endfunction

  function automatic void lane_pause(input int n, input int count);
    case (n)
      0: u_lane0.pause(count);
      1: u_lane1.pause(count);
      2: u_lane2.pause(count);
      default: u_lane3.pause(count);
    endcase
  endfunction

  task automatic wait_lane_cycles(input int n, input int count);
    repeat (count) @(posedge lane_clk[n]);
  endtask

  // EPISODE STATE
  int          next_field [0:3];
  int          fields_done [0:3];
  int          taint_from [0:3];       // first aborted field; the model's results do not hold after it
  int          abort_field [0:3];      // field that the testbench makes abort, or -1
  bit          field_aborted [0:3][0:MAX_FIELDS-1];
  real         report_moment [0:3][0:MAX_FIELDS-1];
  real         episode_time;
  real         enable_moment [0:3];    // when the channel was last enabled
  int          last_field [0:3];       // field after which the channel is disabled, or 1 << 30
  int          lane_offset [0:3];      // lane field that became field 0 at the last enable
  int          fields_expected [0:3];
  int          good_lines [0:3];       // lines of that field that must still be right
  int          quiet_line [0:3];       // first line of it that must not be written after quiet_time
  real         quiet_time [0:3];
  int          short_field [0:3];      // field that the lane ends early, or -1
  int          short_lines [0:3];      // lines that it brings
  int          deferred [0:3][$];      // fields whose stores are checked at a later interrupt
  int          slot_floor [0:3][0:MAX_FIELDS-1];   // least longest block slot, or 0
  bit   [3:0]  lane_bits_allowed [0:3];
  bit   [3:0]  lane_bits_required [0:3];
  bit   [3:0]  lane_bits_seen [0:3];
  int          trs_expected [0:3];
  int          trs_counted [0:3];
  int          trs_clears [0:3];
  int          axi_errors_expected [0:3];
  int          axi_errors_seen [0:3];
  int          park_field [0:3];       // field whose report leaves bit c set and stops the service, or -1
  bit   [3:0]  parked = 0;
  bit   [3:0]  aborted_left = 0;       // aborted bits that a release 1.1 driver leaves set
  bit          legacy_driver = 0;      // enables and clears IRQ_STATUS bits 11:0 alone
  logic [15:0] irq_enable_value = 0;   // what the testbench last wrote to IRQ_ENABLE
  int          lane_holds = 0;         // lane resets that keep the service off the bus
  bit   [3:0]  lanes_reset = 0;        // lanes reset alone in this episode
  int          frames_checked;
  int          stores_checked;
  int          block_cycles_max;
  int          passes_min;
  int          slot_cycles [0:3][0:MAX_FIELDS-1];   // longest block slot of each field
  int          slot_channel;                        // where block_cycles_max was reported
  int          slot_field;
  bit          service_on = 0;
  bit          service_busy = 0;
  bit          gathering = 0;
  bit          gather_busy = 0;
  bit          measure_slots = 0;
  int          spurious_run = 0;

  // With an enabled IRQ_STATUS bit left set, apb_irq must not fall.
  bit          irq_kept = 0;

  always @(posedge apb_clk)
    if (irq_kept && apb_irq !== 1'b1) begin
      fail($sformatf("apb_irq %b while an enabled IRQ_STATUS bit stays set", apb_irq));
      irq_kept = 0;
    end

  // A core reset clears IRQ_STATUS and IRQ_ENABLE in all 16 bits.
  always @(negedge core_rst_n) begin
    irq_enable_value = 0;
    aborted_left = 0;
  end

  // WATCHDOG
  longint      core_cycle = 0;
  longint      deadline = 2_000_000;
  longint      max_cycles = 40_000_000;

  // FIRST READ
  longint      first_read_cycle = -1;

  always @(posedge core_clk)
    if (first_read_cycle < 0 && axi_arvalid === 1'b1 && axi_arready === 1'b1) first_read_cycle = core_cycle;

  // ERRORS
  int          errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 60) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return errors + u_memory.errors;
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (u_memory.errors > 30) $display("(%0d AXI errors in all)", u_memory.errors);
    if (errors > 60) $display("(%0d errors in all)", errors);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total_errors());
    $finish;
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (core_cycle > deadline || core_cycle > max_cycles) begin
        for (int c = 0; c < 4; c++)
          if (enable_mask[c])
            $display("channel %0d: %0d fields finished, next expected %0d, lane at field %0d line %0d",
                     c, fields_done[c], next_field[c], lane_field(c), lane_line(c));
        $display("BENCH FAIL watchdog at core cycle %0d", core_cycle);
        $finish;
      end
      if (total_errors() > 200) begin
        $display("BENCH FAIL stopped after %0d errors", total_errors());
        $finish;
      end
    end
  end

  function automatic void set_deadline(input longint cycles);
    deadline = core_cycle + cycles;
  endfunction

  function automatic longint episode_budget();
    int longest;
    longest = 0;
    for (int n = 0; n < 4; n++) if (lane_words[n] > longest) longest = lane_words[n];
    return 4 * longint'(longest) + 400_000;
  endfunction

  // APB ACCESS
  bit apb_lock = 0;

  // One transfer. lost is set when apb_rst_n falls before it ends. Outputs are sampled at
  // the clock edge and inputs change 1 ns after it, so that no simulator can order the
  // testbench and the design differently. A single process drives the bus, and callers
  // hand it their transfer, so that the protocol is compiled once.
  bit          apb_request = 0;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [3:0]  apb_request_strobe;
  logic [31:0] apb_answer_rdata;
  bit          apb_answer_slverr;
  int          apb_answer_waits;
  bit          apb_answer_lost;
  real         apb_answer_setup_end;   // edge that ends the setup phase
  real         apb_answer_end;         // edge that samples PREADY high

  initial begin
    forever begin
      wait (apb_request);
      apb_answer_rdata = '0;
      apb_answer_slverr = 0;
      apb_answer_waits = 0;
      apb_answer_lost = 0;
      @(posedge apb_clk);
      #1;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_wdata;
      apb_pstrb = apb_request_write ? apb_request_strobe : 4'd0;
      @(posedge apb_clk);
      apb_answer_setup_end = $realtime;
      if (apb_rst_n !== 1'b1) apb_answer_lost = 1;
      #1;
      apb_penable = 1;
      while (!apb_answer_lost) begin
        @(posedge apb_clk);
        if (apb_rst_n !== 1'b1) begin
          apb_answer_lost = 1;
        end else if (apb_pready === 1'b1) begin
          apb_answer_end = $realtime;
          break;
        end else begin
          if (apb_pready !== 1'b0) fail($sformatf("PREADY unknown in a transfer to %h", apb_request_address));
          apb_answer_waits++;
          if (apb_answer_waits > 400) begin
            fail($sformatf("APB transfer to %h never completed", apb_request_address));
            apb_answer_lost = 1;
          end
        end
      end
      if (!apb_answer_lost) begin
        apb_answer_rdata = apb_prdata;
        apb_answer_slverr = apb_pslverr;
        if ($isunknown(apb_pslverr)) fail($sformatf("PSLVERR unknown at %h", apb_request_address));
        if (!apb_request_write && $isunknown(apb_prdata) && apb_pslverr === 1'b0)
          fail($sformatf("PRDATA unknown at %h", apb_request_address));
      end
      #1;
      apb_psel = 0;
      apb_penable = 0;
      apb_request = 0;
    end
  end

  // MEMORY COMPARISON
  // The file loads and memory comparisons are methods of a class, because class methods
  // are compiled once while module functions are expanded at every call.
  class store_checker;
    function bit file_exists(input string file);
      int handle;
      handle = $fopen(file, "r");
      if (handle == 0) return 0;
      $fclose(handle);
      return 1;
    endfunction

    function bit load_yc(input string file, input int count);
      if (count < 1 || count > MAX_SEGMENTS || !file_exists(file)) return 0;
      expect_yc[count - 1] = {1'b1, 320'd0};
      expect_yc[count] = {1'b1, 320'd0};
      $readmemh(file, expect_yc);
      return expect_yc[count - 1][320] === 1'b0 && expect_yc[count][320] === 1'b1;
    endfunction

    function bit load_luma(input string file, input int count);
      if (count < 1 || count > MAX_LUMA || !file_exists(file)) return 0;
      expect_luma[count - 1] = {1'b1, 128'd0};
      expect_luma[count] = {1'b1, 128'd0};
      $readmemh(file, expect_luma);
      return expect_luma[count - 1][128] === 1'b0 && expect_luma[count][128] === 1'b1;
    endfunction

    function bit load_vectors(input string file, input int count);
      if (count < 1 || count > MAX_VECTORS || !file_exists(file)) return 0;
      expect_vector[count - 1] = {1'b1, 16'd0};
      expect_vector[count] = {1'b1, 16'd0};
      $readmemh(file, expect_vector);
      return expect_vector[count - 1][16] === 1'b0 && expect_vector[count][16] === 1'b1;
    endfunction

    function int compare_yc(input int c, input string what, input int k, input logic [31:0] start,
                            input int column_lines, input int lines, input int first_line,
                            input int last_line);
      logic [319:0] got, want;
      int mismatches;
      mismatches = 0;
      for (int col = 0; col < width; col++)
        for (int line = first_line; line < last_line; line++) begin
          got = u_memory.read_bytes(start + (col * column_lines + line) * 40, 40);
          want = expect_yc[col * lines + line][319:0];
          if (got !== want) begin
            mismatches++;
            if (mismatches <= 3)
              for (int i = 0; i < 16; i++)
                if (got[20*i +: 20] !== want[20*i +: 20]) begin
                  fail($sformatf("channel %0d %s of field %0d column %0d line %0d pixel %0d: Y %h C %h, expected Y %h C %h",
                                 c, what, k, col, line, i, got[20*i +: 10], got[20*i+10 +: 10], want[20*i +: 10],
                                 want[20*i+10 +: 10]));
                  break;
                end
          end
        end
      if (mismatches > 3) fail($sformatf("channel %0d %s of field %0d: %0d segments differ", c, what, k, mismatches));
      return mismatches;
    endfunction

    function int compare_luma(input int c, input int k, input logic [31:0] start, input int lines,
                              input int first_line, input int last_line);
      logic [127:0] got, want;
      int mismatches;
      mismatches = 0;
      for (int col = 0; col < width; col++)
        for (int line = first_line; line < last_line; line++) begin
          got = u_memory.read_bytes(start + (col * 544 + line) * 16, 16);
          want = expect_luma[col * lines + line][127:0];
          if (got !== want) begin
            mismatches++;
            if (mismatches <= 3)
              fail($sformatf("channel %0d luma of field %0d column %0d line %0d: %h, expected %h", c, k, col, line,
                             got, want));
          end
        end
      if (mismatches > 3) fail($sformatf("channel %0d luma of field %0d: %0d segments differ", c, k, mismatches));
      return mismatches;
    endfunction

    function string case_file(input string kind, input int c, input int k);
      return $sformatf("%s/%s_c%0d_f%0d.hex", case_dir, kind, case_channel(c), k + lane_offset[c]);
    endfunction

    // Field store and luma plane of field k, lines first to last - 1.
    // A 1080i field brings 540 lines, so at 68 block rows the case files stop at line 539.
    function void check_stores(input int c, input int k, input int first_line, input int last_line);
      string file;
      int lines;
      lines = 8 * height > 540 ? 540 : 8 * height;
      if (last_line > lines) last_line = lines;
      file = case_file("field", c, k);
      if (!load_yc(file, width * lines)) fail($sformatf("case file %s missing or short", file));
      else void'(compare_yc(c, "field store", k, field_base[c] + (k % 4) * FIELD_STRIDE, 544, lines,
                            first_line, last_line));
      file = case_file("luma", c, k);
      if (!load_luma(file, width * lines)) fail($sformatf("case file %s missing or short", file));
      else void'(compare_luma(c, k, luma_base[c] + (k % 4) * LUMA_STRIDE, lines, first_line, last_line));
      stores_checked++;
    endfunction

    // Frame and vectors of field k, and that each of their beats had its write response
    // before the interrupt was seen.
    function void check_frame(input int c, input int k, input real moment);
      string file;
      logic [31:0] start;
      logic [15:0] got;
      int late, mismatches;
      file = case_file("frame", c, k);
      start = frame_base[c] + (k % 2) * FRAME_STRIDE;
      if (!load_yc(file, width * 16 * height)) fail($sformatf("case file %s missing or short", file));
      else void'(compare_yc(c, "frame", k, start, 1088, 16 * height, 0, 16 * height));
      late = 0;
      for (int col = 0; col < width; col++) late += u_memory.late_beats(start + col * 1088 * 40, 16 * height * 40, moment);
      start = vector_base[c] + (k % 2) * VECTOR_STRIDE;
      for (int r = 0; r < height; r++) late += u_memory.late_beats(start + r * 256, 2 * width, moment);
      if (late > 0)
        fail($sformatf("channel %0d field %0d: interrupt seen before %0d frame or vector beats had their write response",
                       c, k, late));
      file = case_file("vec", c, k);
      if (!load_vectors(file, width * height)) begin
        fail($sformatf("case file %s missing or short", file));
      end else begin
        mismatches = 0;
        for (int r = 0; r < height; r++)
          for (int b = 0; b < width; b++) begin
            got = u_memory.read_bytes(start + r * 256 + b * 2, 2);
            if (got !== expect_vector[r * width + b][15:0]) begin
              mismatches++;
              if (mismatches <= 3)
                fail($sformatf("channel %0d vector of field %0d block (%0d, %0d): %h, expected %h", c, k, r, b, got,
                               expect_vector[r * width + b][15:0]));
            end
          end
        if (mismatches > 3) fail($sformatf("channel %0d field %0d: %0d vectors differ", c, k, mismatches));
      end
      frames_checked++;
    endfunction

    // A field that is only stored writes no frame and no vector, so no beat of its buffers
    // may change after the field before it was reported.
    function void check_unwritten(input int c, input int k, input real after);
      logic [31:0] start;
      int written;
      written = 0;
      start = frame_base[c] + (k % 2) * FRAME_STRIDE;
      for (int col = 0; col < width; col++)
        written += u_memory.touched_after(start + col * 1088 * 40, 16 * height * 40, after);
      start = vector_base[c] + (k % 2) * VECTOR_STRIDE;
      for (int r = 0; r < height; r++) written += u_memory.touched_after(start + r * 256, 2 * width, after);
      if (written > 0)
        fail($sformatf("channel %0d field %0d was only stored, but %0d beats of frame or vector buffer %0d were written",
                       c, k, written, k % 2));
    endfunction

    // Beats of one plane buffer of channel c last written after moment.
    function int buffer_writes(input int c, input int plane, input int buffer, input real after);
      case (plane)
        0: return u_memory.touched_after(field_base[c] + buffer * FIELD_STRIDE, width * 544 * 40, after);
        1: return u_memory.touched_after(luma_base[c] + buffer * LUMA_STRIDE, width * 544 * 16, after);
        2: return u_memory.touched_after(frame_base[c] + buffer * FRAME_STRIDE, width * 1088 * 40, after);
        default: return u_memory.touched_after(vector_base[c] + buffer * VECTOR_STRIDE, height * 256, after);
      endcase
    endfunction

    // Frame and vectors of a field processed after an aborted field. The model's vectors
    // assume that every earlier field was processed, so the missing lines, the vectors and
    // STAT_COST have no expectation and are not compared. What the specification fixes
    // regardless of the vectors is checked: the field's own lines, that every frame and
    // vector beat was written for this field and answered before the interrupt, the vector
    // format and the mode rule, and the block counts.
    function void check_frame_after_abort(input int c, input int k, input bit parity, input real after,
                                          input real moment, input logic [31:0] weave, input logic [31:0] paired);
      string file;
      logic [31:0] start;
      logic [319:0] got, want;
      logic [15:0] vector;
      logic signed [7:0] vx;
      logic [1:0] vy;
      int lines, line, stale, late, mismatches, bad, weave_count, paired_count;
      lines = 8 * height > 540 ? 540 : 8 * height;
      start = frame_base[c] + (k % 2) * FRAME_STRIDE;
      file = case_file("field", c, k);
      if (!load_yc(file, width * lines)) begin
        fail($sformatf("case file %s missing or short", file));
      end else begin
        mismatches = 0;
        for (int col = 0; col < width; col++)
          for (int frame_line = parity; frame_line < 16 * height; frame_line += 2) begin
            line = frame_line / 2 < lines ? frame_line / 2 : lines - 1;
            got = u_memory.read_bytes(start + (col * 1088 + frame_line) * 40, 40);
            want = expect_yc[col * lines + line][319:0];
            if (got !== want) begin
              mismatches++;
              if (mismatches <= 3)
                fail($sformatf("channel %0d frame of field %0d column %0d line %0d: %h, expected field line %0d %h", c, k,
                               col, frame_line, got, line, want));
            end
          end
        if (mismatches > 3)
          fail($sformatf("channel %0d frame of field %0d: %0d own-line segments differ", c, k, mismatches));
      end

      stale = 0;
      late = 0;
      for (int col = 0; col < width; col++) begin
        stale += u_memory.stale_beats(start + col * 1088 * 40, 16 * height * 40, after);
        late += u_memory.late_beats(start + col * 1088 * 40, 16 * height * 40, moment);
      end
      start = vector_base[c] + (k % 2) * VECTOR_STRIDE;
      for (int r = 0; r < height; r++) begin
        stale += u_memory.stale_beats(start + r * 256, 2 * width, after);
        late += u_memory.late_beats(start + r * 256, 2 * width, moment);
      end
      if (stale > 0)
        fail($sformatf("channel %0d field %0d: %0d frame or vector beats were not written for it", c, k, stale));
      if (late > 0)
        fail($sformatf("channel %0d field %0d: interrupt seen before %0d frame or vector beats had their write response",
                       c, k, late));

      bad = 0;
      weave_count = 0;
      paired_count = 0;
      for (int r = 0; r < height; r++)
        for (int b = 0; b < width; b++) begin
          vector = u_memory.read_bytes(start + r * 256 + b * 2, 2);
          vx = vector[7:0];
          vy = vector[9:8];
          if (vector[10]) paired_count++;
          else weave_count++;
          // the previous field won, so its result is the vector and decides the mode
          if (vector[15:12] != 0 || vx < -80 || vx > 80 || vy == 2'b10
              || (!vector[11] && vector[10] == (vx == 0 && vy != 2'b01))) begin
            bad++;
            if (bad <= 3)
              fail($sformatf("channel %0d vector of field %0d block (%0d, %0d): %h breaks the vector rules", c, k, r, b,
                             vector));
          end
        end
      if (weave_count != weave || paired_count != paired)
        fail($sformatf("channel %0d field %0d: %0d weave and %0d paired vectors, STAT_WEAVE %0d STAT_PAIRED %0d", c, k,
                       weave_count, paired_count, weave, paired));
      frames_checked++;
    endfunction

    // A field cut short: lines finished before the cut are right, and lines from quiet on
    // were never written after moment.
    function void check_cut(input int c, input int k, input int good, input int quiet, input real moment);
      int written;
      logic [31:0] start;
      if (good > 0) check_stores(c, k, 0, good);
      written = 0;
      if (quiet < 8 * height)
        for (int col = 0; col < width; col++) begin
          start = field_base[c] + (k % 4) * FIELD_STRIDE + (col * 544 + quiet) * 40;
          written += u_memory.written_after(start, (8 * height - quiet) * 40, moment);
          start = luma_base[c] + (k % 4) * LUMA_STRIDE + (col * 544 + quiet) * 16;
          written += u_memory.written_after(start, (8 * height - quiet) * 16, moment);
        end
      if (written > 0)
        fail($sformatf("channel %0d field %0d: %0d beats of lines %0d on written after the field was cut", c, k,
                       written, quiet));
    endfunction

    // Blocks of field k whose 20 frame beats have all been written, counted in raster order.
    function int finished_blocks(input int c, input int k);
      logic [31:0] start;
      int count, beats;
      bit gap;
      count = 0;
      gap = 0;
      start = frame_base[c] + (k % 2) * FRAME_STRIDE;
      for (int i = 0; i < width * height; i++) begin
        beats = u_memory.touched_after(start + ((i % width) * 1088 + 16 * (i / width)) * 40, 640, episode_time);
        if (beats == 20 && gap)
          fail($sformatf("channel %0d field %0d: block (%0d, %0d) finished after an unfinished one", c, k, i / width,
                         i % width));
        if (beats == 20 && !gap) count++;
        else gap = 1;
      end
      return count;
    endfunction

    // Frame of the first count blocks of field k, and the vectors of its rows that they fill.
    function void check_finished(input int c, input int k, input int count);
      string file;
      logic [31:0] start;
      logic [319:0] got, want;
      logic [15:0] vector;
      int r, b, mismatches;
      mismatches = 0;
      file = case_file("frame", c, k);
      start = frame_base[c] + (k % 2) * FRAME_STRIDE;
      if (!load_yc(file, width * 16 * height)) begin
        fail($sformatf("case file %s missing or short", file));
        return;
      end
      for (int i = 0; i < count; i++) begin
        r = i / width;
        b = i % width;
        for (int line = 16 * r; line < 16 * r + 16; line++) begin
          got = u_memory.read_bytes(start + (b * 1088 + line) * 40, 40);
          want = expect_yc[b * 16 * height + line][319:0];
          if (got !== want) begin
            mismatches++;
            if (mismatches <= 3)
              fail($sformatf("channel %0d frame of field %0d block (%0d, %0d) line %0d: %h, expected %h", c, k, r, b,
                             line, got, want));
          end
        end
      end
      file = case_file("vec", c, k);
      start = vector_base[c] + (k % 2) * VECTOR_STRIDE;
      if (!load_vectors(file, width * height)) begin
        fail($sformatf("case file %s missing or short", file));
        return;
      end
      for (int i = 0; i < count / width * width; i++) begin
        vector = u_memory.read_bytes(start + (i / width) * 256 + (i % width) * 2, 2);
        if (vector !== expect_vector[i][15:0]) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("channel %0d vector of field %0d block (%0d, %0d): %h, expected %h", c, k, i / width,
                           i % width, vector, expect_vector[i][15:0]));
        end
      end
      if (mismatches > 3)
        fail($sformatf("channel %0d field %0d: %0d segments or vectors of its finished blocks differ", c, k,
                       mismatches));
    endfunction

    // No frame beat of blocks first to W*H - 1 of field k was written in this episode.
    function void check_abandoned(input int c, input int k, input int first);
      logic [31:0] start;
      int beats, blocks;
      blocks = 0;
      start = frame_base[c] + (k % 2) * FRAME_STRIDE;
      for (int i = first; i < width * height; i++) begin
        beats = u_memory.touched_after(start + ((i % width) * 1088 + 16 * (i / width)) * 40, 640, episode_time);
        if (beats > 0) begin
          blocks++;
          if (blocks <= 3)
            fail($sformatf("channel %0d field %0d: %0d frame beats of block (%0d, %0d), after the block in progress of a lost field",
                           c, k, beats, i / width, i % width));
        end
      end
      if (blocks > 3) fail($sformatf("channel %0d field %0d: %0d blocks written after it was lost", c, k, blocks));
    endfunction

    function void run_deferred(input int c, input int limit);
      int k;
      while (deferred[c].size() > 0 && deferred[c][0] < limit) begin
        k = deferred[c][0];
        if (k == abort_field[c]) check_cut(c, k, good_lines[c], quiet_line[c], quiet_time[c]);
        else if (k == short_field[c]) check_cut(c, k, short_lines[c], short_lines[c], lane_field_time(c, k));
        else check_stores(c, k, 0, 8 * height);
        void'(deferred[c].pop_front());
      end
    endfunction
  endclass

  store_checker stores = new;

  // CASE LOADING
  function automatic int case_channel(input int c);
    return (c + 4 - rotate) % 4;
  endfunction

  function automatic bit load_case();
    string file;
    bit ok;
    file = {case_dir, "/params.hex"};
    if (!stores.file_exists(file)) begin
      fail($sformatf("case file %s missing", file));
      return 0;
    end
    for (int i = 0; i <= 32; i++) params_file[i] = {1'b1, 32'd0};
    $readmemh(file, params_file);
    if (params_file[31][32] !== 1'b0 || params_file[32][32] !== 1'b1) begin
      fail($sformatf("%s does not hold 32 values", file));
      return 0;
    end
    for (int i = 0; i < 32; i++) params[i] = params_file[i][31:0];
    width = params[0];
    height = params[1];
    fields = params[4];
    lane_period_ps = params[7];
    case_flags = params[28];
    for (int c = 0; c < 4; c++) begin
      enable_mask[c] = params[5][case_channel(c)];
      lane_words[c] = params[8 + case_channel(c)];
      field_base[c] = params[12 + case_channel(c)];
      luma_base[c] = params[16 + case_channel(c)];
      frame_base[c] = params[20 + case_channel(c)];
      vector_base[c] = params[24 + case_channel(c)];
    end
    if (width < 1 || width > 120 || height < 1 || height > 68 || fields < 1 || fields > MAX_FIELDS
        || enable_mask == 0 || lane_period_ps < 13000 || lane_period_ps > 14000) begin
      fail($sformatf("%s out of range: W %0d H %0d fields %0d mask %b lane period %0d ps", file, width, height,
                     fields, enable_mask, lane_period_ps));
      return 0;
    end
    ok = 1;
    for (int c = 0; c < 4; c++) begin
      if (!enable_mask[c]) continue;
      file = $sformatf("%s/lane%0d.hex", case_dir, case_channel(c));
      if (!lane_load(c, file, lane_words[c])) begin
        fail($sformatf("lane file %s missing or shorter than %0d words", file, lane_words[c]));
        ok = 0;
        continue;
      end
      if (lane_scan(c, 0) < fields)
        fail($sformatf("lane %0d file holds %0d field starts, the case says %0d", c, lane_scan(c, 0), fields));
      file = $sformatf("%s/stats_c%0d.hex", case_dir, case_channel(c));
      for (int i = 0; i <= 5 * fields; i++) stats_file[i] = {1'b1, 32'd0};
      if (stores.file_exists(file)) $readmemh(file, stats_file);
      if (!stores.file_exists(file) || stats_file[5 * fields - 1][32] !== 1'b0 || stats_file[5 * fields][32] !== 1'b1) begin
        fail($sformatf("statistics file %s missing or not %0d lines", file, 5 * fields));
        ok = 0;
        continue;
      end
      for (int i = 0; i < 5 * fields; i++) stat_expect[c][i] = stats_file[i][31:0];
    end
    return ok;
  endfunction

  // SEQUENCES
  // Every task that a test calls is a method of one class, so that each is compiled once
  // instead of being expanded at every call.
  class bench_sequences;

    task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                      input logic [3:0] strobe, output logic [31:0] rdata, output bit slverr,
                      output int waits, output bit lost);
      while (apb_lock) @(posedge apb_clk);
      apb_lock = 1;
      apb_request_write = write;
      apb_request_address = address;
      apb_request_wdata = wdata;
      apb_request_strobe = strobe;
      apb_request = 1;
      wait (!apb_request);
      rdata = apb_answer_rdata;
      slverr = apb_answer_slverr;
      waits = apb_answer_waits;
      lost = apb_answer_lost;
      apb_lock = 0;
    endtask

    task apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
      logic [31:0] unused;
      bit slverr, lost;
      int waits;
      apb_transfer(1, address, data, strobe, unused, slverr, waits, lost);
      if (lost) fail($sformatf("APB write to %h lost", address));
      else if (slverr) fail($sformatf("PSLVERR on a write to %h", address));
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data);
      bit slverr, lost;
      int waits;
      apb_transfer(0, address, 0, 0, data, slverr, waits, lost);
      if (lost) fail($sformatf("APB read of %h lost", address));
      else if (slverr) fail($sformatf("PSLVERR on a read of %h", address));
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
      logic [31:0] data;
      apb_read(address, data);
      if (data !== value) fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, value));
    endtask

    task write_irq_enable(input logic [15:0] value);
      apb_write(REG_IRQ_ENABLE, {16'd0, value});
      irq_enable_value = value;
    endtask

    // apb_irq follows IRQ_STATUS and IRQ_ENABLE two to three APB cycles after the core
    // register, which an access has already changed when it ends.
    task expect_irq(input bit level, input string when);
      int cycles;
      cycles = 0;
      while (apb_irq !== level && cycles < 4) begin
        @(posedge apb_clk);
        cycles++;
      end
      if (apb_irq !== level) fail($sformatf("apb_irq %b four APB cycles after %s", apb_irq, when));
    endtask

    task expect_irq_low(input int cycles, input string when);
      repeat (cycles) begin
        @(posedge apb_clk);
        if (apb_irq !== 1'b0) begin
          fail($sformatf("apb_irq %b %s", apb_irq, when));
          return;
        end
      end
    endtask

    function logic [11:0] channel_register(input int c, input logic [11:0] offset);
      return 12'h100 + 12'(c) * 12'h40 + offset;
    endfunction

    // The first access after a reset may be refused while the core is still seen in reset;
    // either answer must be consistent.
    task access_after_reset(input string which);
      logic [31:0] data;
      bit slverr, lost;
      int waits;
      apb_transfer(0, REG_ID, 0, 0, data, slverr, waits, lost);
      if (lost) fail($sformatf("first access after %s release lost", which));
      else if (slverr && data !== 0) fail($sformatf("refused read after %s release returned %h", which, data));
      else if (!slverr && data !== ID_VALUE) fail($sformatf("first read of ID after %s release gave %h", which, data));
    endtask

    task status_after_reset(input string which, input logic [15:0] expected);
      logic [31:0] data;
      bit slverr, lost;
      int waits;
      apb_transfer(0, REG_IRQ_STATUS, 0, 0, data, slverr, waits, lost);
      if (lost) fail($sformatf("first access after %s release lost", which));
      else if (slverr && data !== 0) fail($sformatf("refused read after %s release returned %h", which, data));
      else if (!slverr && data !== {16'd0, expected})
        fail($sformatf("IRQ_STATUS %h in the first access after %s release, expected %h", data, which, expected));
    endtask

    // Polls ID until the core answers.
    task wait_core_ready();
      logic [31:0] data;
      bit slverr, lost;
      int waits;
      for (int i = 0; i < 40; i++) begin
        apb_transfer(0, REG_ID, 0, 0, data, slverr, waits, lost);
        if (!lost && !slverr) begin
          if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
          return;
        end
      end
      fail("the core never answered after its reset");
    endtask

    // REGISTER CHECKS
    task check_defaults(input bit lanes_clean);
      logic [31:0] data;
      expect_register(REG_ID, ID_VALUE, "ID");
      expect_register(REG_CTRL, 0, "CTRL");
      expect_register(REG_IRQ_STATUS, 0, "IRQ_STATUS");
      expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE");
      expect_register(REG_GEOMETRY, GEOMETRY_RESET, "GEOMETRY");
      expect_register(REG_PENALTY_A, PENALTY_A_RESET, "PENALTY_A");
      expect_register(REG_PENALTY_B, PENALTY_B_RESET, "PENALTY_B");
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 9; i++)
          expect_register(channel_register(c, 12'(4 * i)), 0, $sformatf("channel %0d register %0d", c, i));
        if (lanes_clean) expect_register(channel_register(c, CH_LANE_STATUS), 0, $sformatf("LANE_STATUS %0d", c));
      end
      apb_read(REG_PERF_CYCLES, data);
      if (data > 100_000) fail($sformatf("PERF_CYCLES %0d soon after reset", data));
      expect_register(REG_PERF_BUFFER_BUSY, 0, "PERF_BUFFER_BUSY");
      expect_register(REG_PERF_BYPASS, 0, "PERF_BYPASS");
      expect_register(REG_PERF_PARKED, 0, "PERF_PARKED");
    endtask

    task check_register_access();
      logic [11:0] unlisted [0:7];
      unlisted = '{12'h01C, 12'h034, 12'h0FC, 12'h128, 12'h16C, 12'h1FC, 12'h200, 12'hFFC};
      apb_write(REG_GEOMETRY, 32'hFFFF_FFFF);
      expect_register(REG_GEOMETRY, 32'h007F_007F, "GEOMETRY");
      apb_write(REG_PENALTY_A, 32'hFFFF_FFFF);
      expect_register(REG_PENALTY_A, 32'h0FFF_0FFF, "PENALTY_A");
      apb_write(REG_PENALTY_B, 32'h5A5A_A5A5);
      expect_register(REG_PENALTY_B, 32'h0A5A_05A5, "PENALTY_B");
      apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_register(REG_IRQ_ENABLE, 32'h0000_FFFF, "IRQ_ENABLE");
      apb_write(REG_IRQ_ENABLE, 32'h0000_0000);
      apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0010);
      expect_register(REG_IRQ_ENABLE, 32'h0000_FF00, "IRQ_ENABLE after a strobed write");
      apb_write(REG_IRQ_ENABLE, 32'h0000_A5A5, 4'b1101);
      expect_register(REG_IRQ_ENABLE, 32'h0000_FFA5, "IRQ_ENABLE after a strobed write");
      apb_write(REG_IRQ_ENABLE, 32'hFFFF_3C3C, 4'b0010);
      expect_register(REG_IRQ_ENABLE, 32'h0000_3CA5, "IRQ_ENABLE after a strobed write");
      apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      expect_register(REG_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS after a write of ones");
      apb_write(REG_PENALTY_A, 32'h0000_0000);
      apb_write(REG_PENALTY_A, 32'hFFFF_FFFF, 4'b0010);
      expect_register(REG_PENALTY_A, 32'h0000_0F00, "PENALTY_A after a strobed write");
      apb_write(REG_PENALTY_A, 32'hFFFF_FFFF, 4'b0100);
      expect_register(REG_PENALTY_A, 32'h00FF_0F00, "PENALTY_A after a strobed write");
      for (int c = 0; c < 4; c++) begin
        apb_write(channel_register(c, CH_FIELD_BASE), 32'hFFFF_FFFF);
        apb_write(channel_register(c, CH_LUMA_BASE), 32'h1234_5678 + c);
        apb_write(channel_register(c, CH_FRAME_BASE), 32'h8765_4321 << c);
        apb_write(channel_register(c, CH_VECTOR_BASE), 32'h0F0F_0F0F + 32'h1000 * c);
        apb_write(channel_register(c, CH_STAT_FIELD), 32'hFFFF_FFFF);
      end
      for (int c = 0; c < 4; c++) begin
        expect_register(channel_register(c, CH_FIELD_BASE), 32'hFFFF_F000, "FIELD_BASE");
        expect_register(channel_register(c, CH_LUMA_BASE), (32'h1234_5678 + c) & 32'hFFFF_F000, "LUMA_BASE");
        expect_register(channel_register(c, CH_FRAME_BASE), (32'h8765_4321 << c) & 32'hFFFF_F000, "FRAME_BASE");
        expect_register(channel_register(c, CH_VECTOR_BASE), (32'h0F0F_0F0F + 32'h1000 * c) & 32'hFFFF_F000,
                        "VECTOR_BASE");
        expect_register(channel_register(c, CH_STAT_FIELD), 0, "STAT_FIELD after a write");
      end
      apb_write(REG_ID, 0);
      expect_register(REG_ID, ID_VALUE, "ID after a write");
      foreach (unlisted[i]) begin
        apb_write(unlisted[i], 32'hFFFF_FFFF);
        expect_register(unlisted[i], 0, "unlisted address");
      end
      apb_write(REG_GEOMETRY, GEOMETRY_RESET);
      apb_write(REG_PENALTY_A, PENALTY_A_RESET);
      apb_write(REG_PENALTY_B, PENALTY_B_RESET);
      write_irq_enable(0);
    endtask

    // INTERRUPT HANDLING
    // aborted_bit is IRQ_STATUS bit 12 + c as read with bit c.
    task field_done(input int c, input real moment, input bit aborted_bit);
      logic [31:0] stat [0:4];
      logic [31:0] want [0:4];
      int k, source;
      bit aborted, processed, exact, aborted_expected;
      for (int i = 0; i < 5; i++) apb_read(channel_register(c, CH_STAT_FIELD + 12'(4 * i)), stat[i]);
      k = stat[0][15:0];
      if (stat[0][31] !== 1'b1) fail($sformatf("channel %0d STAT_FIELD %h not valid at its interrupt", c, stat[0]));

      // FIELD ABORTED BIT
      // The report sets bit 12 + c with bit c exactly when STAT_FIELD bit 17 is set. A
      // release 1.1 driver leaves the bit set, and later reports must keep it.
      aborted_expected = stat[0][17] === 1'b1 || (legacy_driver && aborted_left[c]);
      if (aborted_bit !== aborted_expected)
        fail($sformatf("channel %0d IRQ_STATUS bit %0d is %b at the report of STAT_FIELD %h (bits [15:12] left set %b)",
                       c, 12 + c, aborted_bit, stat[0], aborted_left));
      if (stat[0][17] === 1'b1)
        $display("channel %0d field %0d reported aborted, IRQ_STATUS bits %0d and %0d set", c, k, c, 12 + c);
      if (legacy_driver && stat[0][17] === 1'b1) aborted_left[c] = 1;
      if (k == park_field[c]) parked[c] = 1;
      if (next_field[c] > last_field[c]) begin
        fail($sformatf("channel %0d reported field %0d (STAT_FIELD %h) after it was disabled in field %0d", c, k,
                       stat[0], last_field[c]));
        return;
      end
      // A skipped field is counted as finished, after its error, so that the run ends
      // instead of waiting for the watchdog.
      if (k != next_field[c]) begin
        fail($sformatf("channel %0d finished field %0d, expected field %0d", c, k, next_field[c]));
        if (k > next_field[c] && k < fields) fields_done[c] += k - next_field[c];
      end
      source = k + lane_offset[c];
      if (source >= fields) begin
        fail($sformatf("channel %0d finished field %0d; its lane brings %0d fields after the enable", c, k,
                       fields - lane_offset[c]));
        next_field[c] = k + 1;
        return;
      end
      stores.run_deferred(c, k);
      report_moment[c][k] = moment;
      for (int i = 0; i < 5; i++) want[i] = stat_expect[c][5 * source + i];

      // ABORTS
      // Only the fields that the testbench cuts or holds back may abort. Any other abort, a
      // field lost by falling behind its input included, is an error; later fields then
      // follow the rule.
      aborted = abort_field[c] == k || short_field[c] == k || stat[0][17] === 1'b1;
      if (abort_field[c] != k && short_field[c] != k && stat[0][17] === 1'b1)
        fail($sformatf("channel %0d field %0d aborted (STAT_FIELD %h), but the testbench cut no field there", c, k,
                       stat[0]));
      field_aborted[c][k] = aborted;
      if (aborted && k < taint_from[c]) taint_from[c] = k;

      // Field k is processed only when neither k-1 nor k-2 was aborted. A field that is only
      // stored reports like fields 0 and 1.
      processed = k >= 2 && !field_aborted[c][k - 1] && !field_aborted[c][k - 2];
      exact = processed && k < taint_from[c];
      if (!processed && source >= 2) begin
        want[0] = {1'b1, 12'd0, 2'b00, want[0][16], 16'(k)};
        for (int i = 1; i < 5; i++) want[i] = stat_expect[c][i];
      end

      // STATISTICS
      // Whether bit 18 stays set for a field aborted while it was processed is not fixed, and
      // its counters hold a partial count, so neither is compared.
      if (aborted) begin
        if (stat[0][17] !== 1'b1 || stat[0][16] !== want[0][16] || stat[0][15:0] !== want[0][15:0]
            || stat[0][30:19] !== 0 || (!processed && stat[0][18] !== 1'b0))
          fail($sformatf("channel %0d STAT_FIELD %h for an aborted field %0d (parity %b)", c, stat[0], k, want[0][16]));
      end else if (stat[0] !== want[0]) begin
        fail($sformatf("channel %0d STAT_FIELD %h, expected %h", c, stat[0], want[0]));
      end
      if (!processed) begin
        for (int i = 1; i < 5; i++)
          if (stat[i] !== want[i])
            fail($sformatf("channel %0d field %0d was not processed, but statistics register %0d reads %h, expected %h",
                           c, k, i, stat[i], want[i]));
      end else if (exact && !aborted) begin
        if (stat[1] !== want[1]) fail($sformatf("channel %0d field %0d STAT_WEAVE %0d, expected %0d", c, k, stat[1], want[1]));
        if (stat[2] !== want[2]) fail($sformatf("channel %0d field %0d STAT_PAIRED %0d, expected %0d", c, k, stat[2], want[2]));
        if (stat[3] !== want[3]) fail($sformatf("channel %0d field %0d STAT_COST %0d, expected %0d", c, k, stat[3], want[3]));
        if (stat[4][15:0] !== want[4][15:0])
          fail($sformatf("channel %0d field %0d STAT_PASSES[15:0] %h, expected %h", c, k, stat[4][15:0], want[4][15:0]));
        if (slot_floor[c][k] > 0) begin
          $display("channel %0d field %0d: longest block slot %0d core cycles", c, k, stat[4][31:16]);
          if (stat[4][31:16] < slot_floor[c][k])
            fail($sformatf("channel %0d field %0d STAT_PASSES %h: longest block slot below %0d cycles after a stall",
                           c, k, stat[4], slot_floor[c][k]));
        end
        if (measure_slots) begin
          if (stat[4][31:16] > block_cycles_max) begin
            block_cycles_max = stat[4][31:16];
            slot_channel = c;
            slot_field = k;
          end
          slot_cycles[c][k] = stat[4][31:16];
          if (stat[4][7:0] < passes_min) passes_min = stat[4][7:0];
        end
      end else if (!aborted) begin
        // STAT_COST depends on the vectors, and is not compared after an abort
        $display("NOTE channel %0d field %0d follows aborted field %0d: %s not compared", c, k, taint_from[c],
                 "missing lines, vectors and STAT_COST");
        if (stat[1] + stat[2] !== width * height)
          fail($sformatf("channel %0d field %0d STAT_WEAVE %0d and STAT_PAIRED %0d, expected %0d blocks in all", c, k,
                         stat[1], stat[2], width * height));
        if (stat[4][15:0] !== want[4][15:0])
          fail($sformatf("channel %0d field %0d STAT_PASSES[15:0] %h, expected %h", c, k, stat[4][15:0], want[4][15:0]));
      end

      // MEMORY
      // Frame buffer k mod 2 last held field k-2, whose writes were all answered before it
      // was reported.
      if (aborted) begin
        deferred[c].push_back(k);
      end else if (!processed) begin
        stores.check_unwritten(c, k, k > 0 ? report_moment[c][k - 1] : enable_moment[c]);
        deferred[c].push_back(k);
      end else begin
        if (exact) stores.check_frame(c, k, moment);
        else stores.check_frame_after_abort(c, k, want[0][16], report_moment[c][k - 2], moment, stat[1], stat[2]);
        stores.check_stores(c, k, 0, 8 * height);
      end
      next_field[c] = k + 1;
      fields_done[c]++;
    endtask

    task lane_error(input int c);
      logic [31:0] status;
      apb_read(channel_register(c, CH_LANE_STATUS), status);
      if (status[15:4] !== 0) fail($sformatf("channel %0d LANE_STATUS reserved bits set: %h", c, status));
      if ((status[3:0] & ~lane_bits_allowed[c]) != 0)
        fail($sformatf("channel %0d LANE_STATUS %h, only bits %b may be set", c, status, lane_bits_allowed[c]));
      if (!status[0] && status[31:16] != 0)
        fail($sformatf("channel %0d LANE_STATUS counts %0d bad timing references without bit 0", c, status[31:16]));
      lane_bits_seen[c] |= status[3:0];
      trs_counted[c] += status[31:16];
      if (status[0]) trs_clears[c]++;
      if (status[3:0] != 0) apb_write(channel_register(c, CH_LANE_STATUS), {28'd0, status[3:0]});
    endtask

    task service_interrupts();
      logic [31:0] status;
      logic [3:0] aborted_clear;
      bit slverr, lost;
      int waits;
      real moment;
      apb_transfer(0, REG_IRQ_STATUS, 0, 0, status, slverr, waits, lost);
      moment = $realtime;
      if (lost || slverr || !service_on) return;
      if (status[31:16] !== 0) fail($sformatf("IRQ_STATUS reserved bits set: %h", status));
      if ((status[15:0] & irq_enable_value) == 0) begin
        spurious_run++;
        if (spurious_run == 3) fail($sformatf("apb_irq stays high with IRQ_STATUS %h and IRQ_ENABLE %h", status,
                                              irq_enable_value));
        return;
      end
      spurious_run = 0;
      if (legacy_driver && (status[15:12] & ~status[3:0]) != (aborted_left & ~status[3:0]))
        fail($sformatf("IRQ_STATUS %h, while the aborted fields left bits [15:12] at %b", status, aborted_left));
      for (int c = 0; c < 4; c++)
        if (!legacy_driver && status[12 + c] && !status[c])
          fail($sformatf("IRQ_STATUS %h: bit %0d without bit %0d", status, 12 + c, c));

      // Error bits are cleared before their status is read, so that an error raised in
      // between interrupts again. A field bit is cleared only after the statistics are read,
      // because clearing it lets the next finished field into them.
      if (status[11:4] != 0) apb_write(REG_IRQ_STATUS, {20'd0, status[11:4], 4'd0});
      for (int c = 0; c < 4; c++) begin
        if (status[c]) begin
          if (!enable_mask[c]) fail($sformatf("field interrupt from disabled channel %0d", c));
          else field_done(c, moment, status[12 + c]);
        end
        if (status[4 + c]) begin
          if (!enable_mask[c]) fail($sformatf("lane error interrupt from disabled channel %0d", c));
          lane_error(c);
        end
        if (status[8 + c]) begin
          axi_errors_seen[c]++;
          if (axi_errors_expected[c] == 0) fail($sformatf("AXI error interrupt from channel %0d", c));
        end
      end
      // Bit 12 + c goes with bit c, but for the release 1.1 driver. A parked channel keeps
      // bit c set, so that its next field waits behind it.
      aborted_clear = legacy_driver ? 4'd0 : status[15:12] & status[3:0];
      if (status[3:0] != 0) apb_write(REG_IRQ_STATUS, {16'd0, aborted_clear, 8'd0, status[3:0] & ~parked});
      if (parked != 0) service_on = 0;
    endtask

    // EPISODES
    task configure_memory();
      u_memory.width = width;
      u_memory.height = height;
      u_memory.enabled = enable_mask;
      for (int c = 0; c < 4; c++) begin
        u_memory.field_base[c] = field_base[c];
        u_memory.luma_base[c] = luma_base[c];
        u_memory.frame_base[c] = frame_base[c];
        u_memory.vector_base[c] = vector_base[c];
      end
    endtask

    task program_registers();
      apb_write(REG_GEOMETRY, {9'd0, height[6:0], 9'd0, width[6:0]});
      apb_write(REG_PENALTY_A, params[2]);
      apb_write(REG_PENALTY_B, params[3]);
      for (int c = 0; c < 4; c++) begin
        apb_write(channel_register(c, CH_FIELD_BASE), field_base[c]);
        apb_write(channel_register(c, CH_LUMA_BASE), luma_base[c]);
        apb_write(channel_register(c, CH_FRAME_BASE), frame_base[c]);
        apb_write(channel_register(c, CH_VECTOR_BASE), vector_base[c]);
        apb_write(channel_register(c, CH_LANE_STATUS), 32'hF);
      end
      apb_write(REG_IRQ_STATUS, 32'hFFFF);
      aborted_left = 0;
      write_irq_enable(legacy_driver ? 16'h0FFF : 16'hFFFF);
      apb_write(REG_PERF_CLEAR, 0);
      expect_register(REG_GEOMETRY, {9'd0, height[6:0], 9'd0, width[6:0]}, "GEOMETRY");
      expect_register(REG_PENALTY_A, params[2] & 32'h0FFF_0FFF, "PENALTY_A");
      expect_register(REG_PENALTY_B, params[3] & 32'h0FFF_0FFF, "PENALTY_B");
      for (int c = 0; c < 4; c++)
        expect_register(channel_register(c, CH_FRAME_BASE), frame_base[c] & 32'hFFFF_F000, "FRAME_BASE");
    endtask

    // Channels in held play their lanes but stay disabled until the test enables them.
    task start_episode(input bit [3:0] held = 4'd0);
      u_memory.clear();
      configure_memory();
      for (int c = 0; c < 4; c++) begin
        next_field[c] = 0;
        fields_done[c] = 0;
        last_field[c] = 1 << 30;
        lane_offset[c] = 0;
        fields_expected[c] = fields;
        taint_from[c] = 1 << 30;
        abort_field[c] = -1;
        short_field[c] = -1;
        short_lines[c] = 0;
        good_lines[c] = 0;
        quiet_line[c] = 0;
        quiet_time[c] = 0.0;
        deferred[c].delete();
        for (int k = 0; k < MAX_FIELDS; k++) begin
          field_aborted[c][k] = 0;
          report_moment[c][k] = 0.0;
          slot_floor[c][k] = 0;
        end
        lane_bits_allowed[c] = 0;
        lane_bits_required[c] = 0;
        lane_bits_seen[c] = 0;
        trs_expected[c] = 0;
        trs_counted[c] = 0;
        trs_clears[c] = 0;
        axi_errors_expected[c] = 0;
        axi_errors_seen[c] = 0;
        park_field[c] = -1;
        if (enable_mask[c]) begin
          trs_expected[c] = lane_scan(c, 1);
          if (lane_scan(c, 1) > 0) lane_bits_required[c][0] = 1;
          if (lane_scan(c, 2) > 0) lane_bits_required[c][1] = 1;
          if (lane_scan(c, 3) > 0) lane_bits_required[c][2] = 1;
          lane_bits_allowed[c] = lane_bits_required[c];
          if (lane_scan(c, 4) > 0) lane_bits_allowed[c][2] = 1;
        end
      end
      for (int c = 0; c < 4; c++)
        if (held[c]) begin
          last_field[c] = -1;
          fields_expected[c] = 0;
        end
      parked = 0;
      lanes_reset = 0;
      program_registers();
      episode_time = $realtime;
      for (int c = 0; c < 4; c++) enable_moment[c] = episode_time;
      u_memory.idle_required = 0;
      apb_write(REG_CTRL, {28'd0, enable_mask & ~held});
      for (int n = 0; n < 4; n++) if (enable_mask[n]) lane_start(n);
      set_deadline(episode_budget());
      service_on = 1;
    endtask

    function bit all_done(input int count);
      for (int c = 0; c < 4; c++)
        if (enable_mask[c] && fields_done[c] < (count < fields_expected[c] ? count : fields_expected[c])) return 0;
      return 1;
    endfunction

    task wait_fields(input int count);
      while (!all_done(count)) @(posedge apb_clk);
    endtask

    // Stops interrupt service so that a test may own the APB bus.
    task hold_service();
      service_on = 0;
      while (apb_lock || service_busy) @(posedge apb_clk);
    endtask

    function bit lanes_finished();
      for (int n = 0; n < 4; n++) if (enable_mask[n] && lane_position(n) < lane_words[n]) return 0;
      return 1;
    endfunction

    task finish_episode();
      while (!lanes_finished()) @(posedge apb_clk);
      set_deadline(200_000);
      repeat (3000) @(posedge core_clk);
      wait (apb_lock == 0);
      for (int c = 0; c < 4; c++) begin
        if (!enable_mask[c]) continue;
        stores.run_deferred(c, 1 << 30);
        if ((lane_bits_required[c] & ~lane_bits_seen[c]) != 0)
          fail($sformatf("channel %0d LANE_STATUS bits %b never seen (seen %b)", c, lane_bits_required[c],
                         lane_bits_seen[c]));
        if (trs_counted[c] > trs_expected[c] || trs_counted[c] < trs_expected[c] - trs_clears[c])
          fail($sformatf("channel %0d counted %0d bad timing references, the lane sent %0d", c, trs_counted[c],
                         trs_expected[c]));
        if (axi_errors_expected[c] > 0 && axi_errors_seen[c] == 0)
          fail($sformatf("channel %0d AXI error response raised no interrupt", c));
        if (fields_done[c] != fields_expected[c])
          fail($sformatf("channel %0d finished %0d fields of %0d", c, fields_done[c], fields_expected[c]));
      end
    endtask

    // RESETS
    // Asserts core_rst_n between clock edges for length ns, with an access in progress at the
    // start, one during the reset and one in the first APB cycle after it.
    // With irq_probe, the access in the first APB cycle after the reset reads IRQ_STATUS,
    // which the reset must have cleared.
    task core_reset(input real length, input bit probe, input bit irq_probe = 0);
      logic [31:0] data;
      bit slverr, lost;
      int waits;
      hold_service();
      @(posedge core_clk);
      #(0.3 + $urandom_range(5, 0));
      core_rst_n = 0;
      u_memory.idle_required = 1;
      if (probe && length >= 200.0) begin
        repeat (5) @(posedge apb_clk);
        apb_transfer(0, REG_GEOMETRY, 0, 0, data, slverr, waits, lost);
        if (!slverr || data !== 0 || waits > 2)
          fail($sformatf("read in core reset: PSLVERR %b data %h after %0d wait cycles", slverr, data, waits));
        #(length - 160.0);
      end else begin
        #(length);
      end
      core_rst_n = 1;
      if (irq_probe) status_after_reset("core_rst_n", 0);
      else if (probe) access_after_reset("core_rst_n");
      wait_core_ready();
    endtask

    task apb_reset(input real length);
      logic [31:0] data;
      bit slverr, lost;
      int waits;
      hold_service();
      fork
        apb_transfer(0, REG_ID, 0, 0, data, slverr, waits, lost);
        begin
          repeat (2 + $urandom_range(3, 0)) @(posedge apb_clk);
          #(1 + $urandom_range(17, 0));
          apb_rst_n = 0;
          #1;
          if (apb_irq !== 1'b0) fail($sformatf("apb_irq %b in APB reset", apb_irq));
          #(length - 1);
          apb_rst_n = 1;
        end
      join
      if (!lost && !slverr && data !== ID_VALUE) fail($sformatf("read cut by an APB reset returned %h", data));
      access_after_reset("apb_rst_n");
      wait_core_ready();
      service_on = 1;
    endtask

    // Lane reset at a given line of a field, released a few words before that line's SAV.
    // The service keeps off the bus from the line before, so that an IRQ_STATUS read can
    // follow in the first APB cycle after the release. The lane's own aborted bit may not
    // be set yet, but no other channel's may appear.
    task lane_reset_before_line(input int n, input int field, input int line);
      int target;
      logic [31:0] status;
      bit slverr, lost;
      int waits;
      target = lane_line_start(n, field, line) - 20;
      while (lane_position(n) < lane_line_start(n, field, line - 1)) @(posedge lane_clk[n]);
      lane_holds++;
      while (apb_lock || service_busy) @(posedge apb_clk);
      while (lane_position(n) < target) @(posedge lane_clk[n]);
      #1;
      lane_rst_n[n] = 0;
      quiet_time[n] = $realtime;
      abort_field[n] = field;
      taint_from[n] = field;
      good_lines[n] = line - 1;
      quiet_line[n] = line;
      lanes_reset[n] = 1;
      wait_lane_cycles(n, 15);
      #1;
      lane_rst_n[n] = 1;
      apb_transfer(0, REG_IRQ_STATUS, 0, 0, status, slverr, waits, lost);
      lane_holds--;
      if (lost || slverr) fail($sformatf("IRQ_STATUS read after lane %0d reset: lost %b PSLVERR %b", n, lost, slverr));
      else if ((status[15:12] & ~(aborted_left | lanes_reset)) != 0)
        fail($sformatf("IRQ_STATUS %h after lane %0d reset, only bits [15:12] %b may be set", status, n,
                       aborted_left | lanes_reset));
    endtask

    // Lane reset of the minimum length at a random moment inside a field.
    task lane_reset_random(input int n, input int field);
      int line, lines;
      lines = lane_field_lines(n, field);
      if (lines > 8 * height) lines = 8 * height;
      line = 1 + $urandom_range(lines - 3, 0);
      while (lane_field(n) < field || (lane_field(n) == field && lane_line(n) < line)) @(posedge lane_clk[n]);
      wait_lane_cycles(n, $urandom_range(40, 0));
      #($urandom_range(12, 0) + 0.5);
      line = lane_line(n);
      lane_rst_n[n] = 0;
      quiet_time[n] = $realtime;
      abort_field[n] = field;
      taint_from[n] = field;
      good_lines[n] = line - 1;
      quiet_line[n] = line + 1;
      #200;
      lane_rst_n[n] = 1;
    endtask

    task wait_lane_line(input int n, input int field, input int line);
      while (lane_field(n) < field || (lane_field(n) == field && lane_line(n) < line)) @(posedge lane_clk[n]);
    endtask

    function int enabled_channel(input int index);
      int count;
      count = 0;
      for (int n = 0; n < 4; n++) if (enable_mask[n]) count++;
      for (int n = 0; n < 4; n++)
        if (enable_mask[n]) begin
          if (index % count == 0) return n;
          index--;
        end
      return 0;
    endfunction

    function int first_lane();
      for (int n = 0; n < 4; n++) if (enable_mask[n]) return n;
      return 0;
    endfunction

    // Between episodes of a run the channels are disabled, so that the next enable starts
    // the field numbering again and the geometry changes only while they are disabled.
    task disable_channels();
      apb_write(REG_CTRL, 0);
      repeat (100) @(posedge core_clk);
    endtask

    // Loads another case for the rest of a run.
    task switch_case(input string name);
      disable_channels();
      case_dir = {cases_root, "/", name};
      $display("case %s", case_dir);
      if (!load_case()) fail($sformatf("case %s could not be read", case_dir));
    endtask

    // TESTS
    // With then_rotate, the second case runs with its own channel rotation,
    // so that one run can put each case on the channel it needs.
    task test_plain();
      string next_case;
      int next_rotate;
      start_episode();
      wait_fields(fields);
      finish_episode();
      if ($value$plusargs("then=%s", next_case)) begin
        if ($value$plusargs("then_rotate=%d", next_rotate)) begin
          if (next_rotate < 0 || next_rotate > 3) begin
            fail("then_rotate must be 0 to 3");
            return;
          end
          rotate = next_rotate;
          $display("channels rotated by %0d from here", rotate);
        end
        switch_case(next_case);
        start_episode();
        wait_fields(fields);
        finish_episode();
      end
    endtask

    // FALLING BEHIND
    // Reads are held from the first read of current luma for block row trap_row of field k
    // (trap yc: from the current Y/C read of the last block of that row, which holds the
    // interpolation instead of the passes), so field k stops in that row while the lane goes
    // on. Only the first channel is enabled, because another one could be held in the
    // middle of a block. Its finished blocks are counted once field k + 2 starts, and reads
    // go on once field k + 2 has passed line 8r + 1 for the lowest unfinished row r. Field k
    // must then be reported aborted, with its finished blocks and their full vector rows as
    // the model gives them, and no block after the one in progress may be written. A row
    // above the last one leaves rows below it that a field still running would go on to.
    // With catch_up, reads go on as soon as field k + 2 starts, and field k must finish in
    // full, because the little work that is left ends long before field k + 2 reaches the
    // lines that its last row reads.
    // With masked, field done is masked while field k is lost (masked_report).
    task fall_behind(input int k, input int trap_row, input string trap, input bit catch_up = 0,
                     input bit masked = 0);
      int t, release_line;
      int finished [0:3];
      logic [31:0] plane;
      if (fields < k + 3 || k < 2) begin
        fail($sformatf("falling behind in field %0d needs %0d fields", k, k + 3));
        return;
      end
      t = first_lane();
      enable_mask = 4'd1 << t;
      // The lane takes its start at its next edge, and shows the last episode's end until then
      start_episode();
      wait_lane_cycles(t, 2);
      u_memory.ar_trap_id = 2'(t);
      if (trap == "yc") begin
        plane = field_base[t] + (k % 4) * FIELD_STRIDE;
        u_memory.ar_trap_low = plane + ((width - 1) * 544 + 8 * trap_row - 2) * 40;
        u_memory.ar_trap_high = plane + ((width - 1) * 544 + 8 * trap_row + 8) * 40;
      end else begin
        plane = luma_base[t] + (k % 4) * LUMA_STRIDE;
        u_memory.ar_trap_low = plane + 8 * trap_row * 16;
        u_memory.ar_trap_high = plane + (8 * trap_row + 8) * 16;
      end
      u_memory.ar_trapped = 0;
      u_memory.ar_trap_armed = 1;
      while (!u_memory.ar_trapped && lane_field(t) < k + 2) @(posedge core_clk);
      if (!u_memory.ar_trapped) begin
        u_memory.ar_trap_armed = 0;
        fail($sformatf("no read of the last block of field %0d was seen before field %0d", k, k + 2));
        wait_fields(fields);
        finish_episode();
        return;
      end

      wait_lane_line(t, k + 2, 0);
      release_line = 1;
      for (int c = 0; c < 4; c++) begin
        if (!enable_mask[c]) continue;
        finished[c] = stores.finished_blocks(c, k);
        $display("channel %0d field %0d: %0d of %0d blocks finished when field %0d started", c, k, finished[c],
                 width * height, k + 2);
        if (finished[c] < width * height && !catch_up) begin
          abort_field[c] = k;
          taint_from[c] = k;
          good_lines[c] = 8 * height;
          quiet_line[c] = 8 * height;
          if (8 * (finished[c] / width) + 1 > release_line) release_line = 8 * (finished[c] / width) + 1;
        end
      end
      if (finished[t] == width * height)
        fail($sformatf("channel %0d finished field %0d while its reads were held", t, k));
      for (int c = 0; c < 4; c++) if (enable_mask[c] && abort_field[c] == k) wait_lane_line(c, k + 2, release_line);
      $display("reads held from core cycle %0d to line %0d of field %0d", u_memory.ar_trap_cycle, release_line, k + 2);
      if (masked) begin
        hold_service();
        if (fields_done[t] != k) fail($sformatf("channel %0d has reported %0d fields before field %0d is lost", t,
                                                fields_done[t], k));
        write_irq_enable(16'hF000);
      end
      u_memory.ar_hold_left = 0;
      u_memory.ar_trapped = 0;
      if (masked) masked_report(t, k);

      wait_fields(k + 2);
      for (int c = 0; c < 4; c++)
        if (enable_mask[c] && abort_field[c] == k) begin
          stores.check_finished(c, k, finished[c]);
          stores.check_abandoned(c, k, finished[c] + 1);
        end
      wait_fields(fields);
      finish_episode();
    endtask

    // FIELD DONE MASKED
    // Only bits [15:12] are enabled when field k of channel c is lost. Its report raises
    // apb_irq, and field k + 1, which is only stored and finishes right after it, must wait
    // behind bit 12 + c, so that STAT_FIELD still shows field k well after the interrupt.
    // The W1C of bit 12 + c lets field k + 1 out at once, and apb_irq falls although bit c
    // stays set.
    task masked_report(input int c, input int k);
      logic [31:0] status, stat;
      int cycles;
      cycles = 0;
      while (apb_irq !== 1'b1 && cycles < 20_000) begin
        @(posedge apb_clk);
        cycles++;
      end
      if (apb_irq !== 1'b1) begin
        fail($sformatf("no interrupt for lost field %0d of channel %0d with bits [15:12] enabled", k, c));
        write_irq_enable(16'hFFFF);
        service_on = 1;
        return;
      end
      apb_read(REG_IRQ_STATUS, status);
      if (status[15:0] !== (16'h1001 << c))
        fail($sformatf("IRQ_STATUS %h at the interrupt for lost field %0d, expected %h", status, k, 16'h1001 << c));
      field_done(c, $realtime, status[12 + c]);
      repeat (1000) @(posedge core_clk);
      apb_read(channel_register(c, CH_STAT_FIELD), stat);
      if (stat[15:0] !== 16'(k) || stat[17] !== 1'b1)
        fail($sformatf("channel %0d STAT_FIELD %h 1000 cycles after the interrupt, expected lost field %0d", c, stat, k));
      expect_register(REG_IRQ_STATUS, {16'd0, 16'h1001 << c}, "IRQ_STATUS while field done is masked");
      apb_write(REG_IRQ_STATUS, 32'd1 << (12 + c));
      apb_read(channel_register(c, CH_STAT_FIELD), stat);
      if (stat[15:0] !== 16'(k + 1) || stat[17] !== 1'b0)
        fail($sformatf("channel %0d STAT_FIELD %h after the W1C of bit %0d, expected field %0d let out", c, stat, 12 + c,
                       k + 1));
      expect_irq(0, $sformatf("a W1C of bit %0d with field done masked", 12 + c));
      expect_irq_low(8, "with only field done pending and masked");
      $display("channel %0d field %0d waited behind bit %0d until its W1C", c, k + 1, 12 + c);
      write_irq_enable(16'hFFFF);
      service_on = 1;
    endtask

    // W1C MEETING A REPORT
    // Every lane sends fields of one active line, each aborted, with IRQ_ENABLE clear, so
    // that each field is reported as soon as it finishes. After each field end the W1C of
    // bits c and 12 + c of every channel starts a little later than after the one before.
    // A report sets both bits and the write clears both, so the two must agree after every
    // attempt; a W1C that meets a report leaves them set. Each channel must see the write
    // land both before and after its report, and STAT_FIELD must show every field.
    // The write lands on an APB clock edge, so the line length is chosen to leave the field
    // period short of a whole number of APB cycles by less than a core cycle. Each attempt
    // then moves the write by that much against the reports, and no landing cycle is
    // skipped.
    task aborted_sweep(input int attempts);
      logic [31:0] status, stat, expected;
      int lines, line_words, field_end;
      real period, step, start;
      bit [3:0] seen_set, seen_clear;
      int early [0:3];
      start = 130.0;
      lines = 4;
      for (line_words = 16 * width + 24; line_words < 16 * width + 124; line_words++) begin
        period = lines * line_words * lane_period_ps / 1000.0;
        step = 20.0 - (period - 20.0 * $floor(period / 20.0));
        if (step > 5.0 && step < 6.4) break;
      end
      if (!(step > 5.0 && step < 6.4)) begin
        fail("no line length gives a sweep step below a core cycle");
        return;
      end
      $display("short fields of %0d lines of %0d words, W1C from %0.1f ns after each field end in steps of %0.3f ns",
               lines, line_words, start, step);
      disable_channels();
      enable_mask = 4'hF;
      for (int n = 0; n < 4; n++) lane_short_fields(n, attempts + 2, lines, line_words);
      u_memory.quiet_settings();
      start_episode();
      hold_service();
      write_irq_enable(0);
      seen_set = 0;
      seen_clear = 0;
      for (int c = 0; c < 4; c++) early[c] = 0;
      for (int j = 0; j < attempts; j++) begin
        field_end = (j + 1) * lines * line_words;
        while (lane_position(0) < field_end) @(posedge lane_clk[0]);
        #(start + j * step);
        apb_write(REG_IRQ_STATUS, 32'h0000_F00F);
        while (lane_position(0) < field_end + lines * line_words / 2) @(posedge lane_clk[0]);
        apb_read(REG_IRQ_STATUS, status);
        for (int c = 0; c < 4; c++) begin
          if (status[c] !== status[12 + c])
            fail($sformatf("IRQ_STATUS %h after a W1C of bits %0d and %0d near the report of channel %0d field %0d",
                           status, c, 12 + c, c, j));
          if (status[c]) early[c]++;
          seen_set[c] |= status[c];
          seen_clear[c] |= !status[c];
          expected = 32'h8002_0000 | (j % 2) << 16 | j;
          apb_read(channel_register(c, CH_STAT_FIELD), stat);
          if (stat !== expected)
            fail($sformatf("channel %0d STAT_FIELD %h after short field %0d, expected %h", c, stat, j, expected));
        end
        if ((status & 32'hF00F) != 0) apb_write(REG_IRQ_STATUS, status & 32'hF00F);
      end
      for (int c = 0; c < 4; c++) begin
        $display("channel %0d: W1C at or before the report in %0d of %0d short fields", c, early[c], attempts);
        if (!seen_set[c]) fail($sformatf("the W1C never landed at or before the report of channel %0d", c));
        if (!seen_clear[c]) fail($sformatf("the W1C never landed after the report of channel %0d", c));
      end
      disable_channels();
      service_on = 1;
    endtask

    // LANE RESET AND AN ABORTED BIT LEFT SET
    // Every lane brings five fields of Lf lines, and all four lanes are reset together in the
    // middle of field 1. Field 1 is only stored and no report waits, so its report must set
    // IRQ_STATUS bits c and 12 + c within the bound of the specification, before the release.
    // Each lane is released so that the last TRS with V = 1 before lane field 2 comes at its
    // third lane edge after the release, which it must ignore, so lane fields 3 and 4 become
    // fields 2 and 3. The bench then acts as a driver of release 1.1 that enables all 16 bits
    // but clears only bits [11:0], so that bit 12 + c stays set and apb_irq must stay high.
    // Field 2 must wait behind it, with STAT_FIELD still showing field 1, until the end of
    // field 3 forces its report out, and field 3 must then wait until bits [15:12] are
    // cleared.
    task aborted_bit_left_set();
      logic [31:0] status;
      int lines, written;
      real fall, ended;
      lines = 8 * height > 540 ? 540 : 8 * height;
      disable_channels();
      enable_mask = 4'hF;
      for (int n = 0; n < 4; n++) lane_make_fields(n, 5, 1, lines, 16 * width + 16);
      u_memory.quiet_settings();
      start_episode();
      hold_service();
      wait_lane_cycles(0, 2);

      wait_lane_line(0, 1, 2);
      expect_reports(32'h0000_000F, 32'h8000_0000, "after field 0");
      apb_write(REG_IRQ_STATUS, 32'h0000_000F);

      // LANE RESET IN FIELD 1
      // The read starts an APB cycle before the bound, as its setup phase ends at the second
      // APB edge from then and the register is sampled after that.
      wait_lane_line(0, 1, lines / 2);
      @(posedge core_clk);
      #0.3;
      for (int n = 0; n < 4; n++) lane_rst_n[n] = 0;
      fall = $realtime;
      #((LANE_RESET_REPORT + WRITE_RESPONSE_CYCLES) * 2.0 * core_half - APB_PERIOD);
      apb_read(REG_IRQ_STATUS, status);
      if (lane_rst_n[0] !== 1'b0) fail("IRQ_STATUS was read after the lane reset had ended");
      if (status !== 32'h0000_F00F)
        fail($sformatf("IRQ_STATUS %h %0.1f ns into a lane reset in field 1, expected 0000f00f", status,
                       $realtime - fall));
      $display("lane reset from %0.1f ns in line %0d of field %0d: IRQ_STATUS %h read %0.1f ns after it fell",
               fall, lane_line(0), lane_field(0), status, $realtime - fall);
      for (int c = 0; c < 4; c++)
        expect_register(channel_register(c, CH_STAT_FIELD), 32'h8003_0001,
                        $sformatf("channel %0d STAT_FIELD in the lane reset in field 1", c));

      // RELEASE BEFORE LANE FIELD 2
      fork
        release_at_third_edge(0, 2);
        release_at_third_edge(1, 2);
        release_at_third_edge(2, 2);
        release_at_third_edge(3, 2);
      join
      $display("lanes released %0.1f ns after the reset fell", $realtime - fall);
      ended = $realtime;
      wait_lane_line(0, 2, lines - 1);
      for (int c = 0; c < 4; c++) begin
        written = 0;
        for (int b = 0; b < 4; b++) written += stores.buffer_writes(c, 0, b, ended);
        if (written > 0)
          fail($sformatf("channel %0d took lane field 2, whose reference came at the third lane edge after the release",
                         c));
      end

      // DRIVER OF RELEASE 1.1
      apb_write(REG_IRQ_STATUS, {20'd0, status[11:0]});
      expect_irq(1, "a W1C of bits [11:0] with bits [15:12] set and enabled");
      irq_kept = 1;

      // FIELD 2 WAITS UNTIL FIELD 3 ENDS
      wait_lane_line(0, 4, lines / 2);
      expect_reports(32'h0000_F000, 32'h8003_0001, "while field 2 waits behind bits [15:12]");
      wait_lane_line(0, 4, lines - 2);
      expect_register(REG_IRQ_STATUS, 32'h0000_F000, "IRQ_STATUS two lines before field 3 ends");
      while (!lanes_finished()) @(posedge apb_clk);
      ended = $realtime;
      for (int n = 0; n < 4; n++)
        while (lane_vertical_sampled(n) < ended) @(posedge lane_clk[n]);
      ended = $realtime;
      #(FORCED_REPORT_TIME);
      expect_reports(32'h0000_F00F, 32'h8001_0002, $sformatf("%0.1f ns after field 3 ended", $realtime - ended));
      apb_write(REG_IRQ_STATUS, 32'h0000_000F);
      repeat (150) @(posedge core_clk);
      expect_reports(32'h0000_F000, 32'h8001_0002, "while field 3 waits behind bits [15:12]");

      // DRIVER CLEARS BITS [15:12]
      irq_kept = 0;
      apb_write(REG_IRQ_STATUS, 32'h0000_F000);
      expect_reports(32'h0000_000F, 32'h8000_0003, "after the W1C of bits [15:12]");
      apb_write(REG_IRQ_STATUS, 32'h0000_000F);
      expect_irq(0, "the W1C of every bit set");
      $display("field 2 waited behind bits [15:12] until field 3 ended, and field 3 until their W1C");
      disable_channels();
      service_on = 1;
    endtask

    // Releases lane n between lane edges so that the last TRS with V = 1 before lane field
    // field is sampled at the third edge after the release. Word i is driven at the edge at
    // which the lane's position passes it and sampled one period later.
    task release_at_third_edge(input int n, input int field);
      int reference, position;
      real lane_period, edge_time, sample;
      reference = lane_vertical_before(n, lane_line_start(n, field, 0)) + 3;
      while (lane_position(n) < reference - 40) @(posedge lane_clk[n]);
      @(posedge lane_clk[n]);
      edge_time = $realtime;
      @(posedge lane_clk[n]);
      lane_period = $realtime - edge_time;
      edge_time = $realtime;
      #(lane_period / 4);
      position = lane_position(n);
      sample = edge_time + (reference - position + 2) * lane_period;
      #(sample - 2.5 * lane_period - $realtime);
      lane_rst_n[n] = 1;
    endtask

    task expect_reports(input logic [31:0] status, input logic [31:0] stat, input string when);
      expect_register(REG_IRQ_STATUS, status, $sformatf("IRQ_STATUS %s", when));
      for (int c = 0; c < 4; c++)
        expect_register(channel_register(c, CH_STAT_FIELD), stat, $sformatf("channel %0d STAT_FIELD %s", c, when));
    endtask

    // With +then=CASE a second case follows at the same memory settings, and the figures
    // give the longest slot and the fewest passes of both. The buffer shares are the first
    // case's.
    task test_workload();
      string next_case;
      int slot_max, passes_least;
      u_memory.read_latency_min = 12;
      u_memory.read_latency_max = 24;
      u_memory.b_latency_min = 4;
      u_memory.b_latency_max = 16;
      u_memory.interleave = 1;
      workload_episode(1);
      slot_max = block_cycles_max;
      passes_least = passes_min;
      if ($value$plusargs("then=%s", next_case)) begin
        switch_case(next_case);
        block_cycles_max = 0;
        passes_min = 1 << 30;
        workload_episode(0);
        if (block_cycles_max > slot_max) slot_max = block_cycles_max;
        if (passes_min < passes_least) passes_least = passes_min;
      end
      $display("FIGURE block_cycles %0d", slot_max);
      $display("FIGURE passes %0d", passes_least);
      if (slot_max > 290) fail($sformatf("longest block slot %0d core cycles, the limit is 290", slot_max));
    endtask

    task workload_episode(input bit shares);
      logic [31:0] cycles, busy, bypass, parked;
      longint reads_before, reads_start, cycles_start, read_cycles;
      real busy_share, bypass_share;
      measure_slots = 1;
      reads_before = u_memory.ar_count;
      start_episode();

      // PERF_CLEAR IN FIELD 1
      // No channel processes field 1, so the clear finds no read issued, none in flight and
      // the read-return buffer empty. Every parked beat is then stored and read back after
      // it, and PERF_BUFFER_BUSY is exactly twice PERF_PARKED.
      wait_fields(1);
      hold_service();
      expect_register(REG_PERF_BUFFER_BUSY, 0, "PERF_BUFFER_BUSY before the first read");
      expect_register(REG_PERF_BYPASS, 0, "PERF_BYPASS before the first read");
      expect_register(REG_PERF_PARKED, 0, "PERF_PARKED before the first read");
      apb_write(REG_PERF_CLEAR, 0);
      if (u_memory.ar_count != reads_before)
        fail($sformatf("%0d reads issued before PERF_CLEAR took effect, so its counts cannot be checked exactly",
                       u_memory.ar_count - reads_before));
      reads_start = u_memory.plane_read_beats;
      cycles_start = core_cycle;
      first_read_cycle = -1;
      service_on = 1;

      // The buffer is empty at the read-out, because every channel has finished its last
      // field and so pulled every beat it parked.
      wait_fields(fields);
      hold_service();
      repeat (200) @(posedge core_clk);
      apb_read(REG_PERF_CYCLES, cycles);
      apb_read(REG_PERF_BUFFER_BUSY, busy);
      read_cycles = core_cycle - first_read_cycle;
      apb_read(REG_PERF_BYPASS, bypass);
      apb_read(REG_PERF_PARKED, parked);
      service_on = 1;
      if (fields < 3) fail("the workload case has no processed field");
      if (first_read_cycle < 0) fail("no read was issued after PERF_CLEAR");
      if (cycles < core_cycle - cycles_start - 200 || cycles > core_cycle - cycles_start + 200)
        fail($sformatf("PERF_CYCLES %0d over %0d core cycles", cycles, core_cycle - cycles_start));
      if (busy > cycles) fail($sformatf("PERF_BUFFER_BUSY %0d above PERF_CYCLES %0d", busy, cycles));
      if (busy != 2 * parked)
        fail($sformatf("PERF_BUFFER_BUSY %0d is not two cycles for each of %0d parked beats", busy, parked));
      if (bypass + parked != u_memory.plane_read_beats - reads_start)
        fail($sformatf("PERF_BYPASS %0d and PERF_PARKED %0d do not add up to the %0d read beats", bypass, parked,
                       u_memory.plane_read_beats - reads_start));

      // The share is taken from the first read, as the cycles of field 1 before it carry none.
      busy_share = read_cycles > 0 ? 100.0 * busy / read_cycles : 0.0;
      bypass_share = bypass + parked > 0 ? 100.0 * bypass / (bypass + parked) : 0.0;
      $display("read-return buffer busy in %0d of %0d cycles from the first read (%0.1f%%), PERF_CYCLES %0d", busy,
               read_cycles, busy_share, cycles);
      $display("%0d of %0d read beats bypassed (%0.1f%%)", bypass, bypass + parked, bypass_share);
      if (shares) begin
        $display("FIGURE buffer_busy_pct %0d", int'(busy_share));
        $display("FIGURE bypass_pct %0d", int'(bypass_share));
      end
      $display("%s, W = %0d, H = %0d: longest block slot %0d core cycles, fewest passes %0d", case_dir, width, height,
               block_cycles_max, passes_min);
      if (block_cycles_max == 0) fail("no block slot was measured");
      if (passes_min < 8) fail($sformatf("a block ran %0d passes in a reference field, at least 8 are needed", passes_min));
      finish_episode();
    endtask

    // LONG MEMORY STALL
    // AXI reads and writes are refused for a long stretch from the first frame write of the
    // last block row of field k on channel t, while every lane waits in vertical blanking
    // after the field, so that no pixel is lost and no later field falls behind. The up chain
    // holds with the write stall, so the row's next first pass waits for it, and the longest
    // block slot of channel t must cover most of the stall. Other channels may be between
    // rows then, so they are not checked.
    task hold_in_blanking(input int n, input int k, input int words);
      while (lane_position(n) < lane_field_end(n, k) + 4) @(posedge lane_clk[n]);
      lane_pause(n, words);
    endtask

    task long_stall(input int k, input int t, input int stall);
      logic [31:0] target;
      target = frame_base[t] + (k % 2) * FRAME_STRIDE + 16 * (height - 1) * 40;
      fork
        if (enable_mask[0]) hold_in_blanking(0, k, stall / 2 + 1000);
        if (enable_mask[1]) hold_in_blanking(1, k, stall / 2 + 1000);
        if (enable_mask[2]) hold_in_blanking(2, k, stall / 2 + 1000);
        if (enable_mask[3]) hold_in_blanking(3, k, stall / 2 + 1000);
        begin
          // A field that was not processed writes no frame, and its error is already given.
          do @(posedge core_clk);
          while (!(axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_awid == 2'(t) && axi_awaddr == target)
                 && next_field[t] <= k);
          if (next_field[t] <= k) begin
            $display("reads and writes refused for %0d cycles from %0.1f ns, in the last block row of field %0d", stall,
                     $realtime, k);
            u_memory.ar_hold_left = stall;
            u_memory.hold_wready_low = 1;
            repeat (stall) @(posedge core_clk);
            u_memory.hold_wready_low = 0;
            slot_floor[t][k] = stall * 3 / 4;
          end else begin
            fail($sformatf("channel %0d finished field %0d before the long stall", t, k));
          end
        end
      join
    endtask

    // Write stalls at the bound run through the active video of fields 0 to 2, and random
    // ones from then on.
    task test_stalls();
      u_memory.ar_low_percent = 30;
      u_memory.ar_hold_percent = 2;
      u_memory.r_gap_percent = 25;
      u_memory.read_latency_min = 8;
      u_memory.read_latency_max = 40;
      u_memory.long_latency_percent = 3;
      u_memory.b_latency_min = 2;
      u_memory.b_latency_max = 60;
      u_memory.interleave = 1;
      start_episode();
      fork
        begin
          stalls_at_bound(2);
          u_memory.aw_low_percent = 20;
          u_memory.write_stalls = 1;
        end
        // The channel that meets the stall is taken in turn. A 5,000-cycle stall gives a slot
        // above 4,096 cycles and a 3,000-cycle one a slot between 2,048 and 4,095, so that bits
        // 12 and 11 of the longest block slot are each read as 1.
        for (int k = 2; k < 4 && k < fields - 1; k++) long_stall(k, enabled_channel(k - 2), k == 2 ? 5000 : 3000);
      join
      wait_fields(fields);
      finish_episode();
    endtask

    task test_overflow();
      int field, line, stall, start_line [0:3];
      real started;
      field = fields >= 4 ? fields - 2 : fields - 1;
      if (field < 1 || fields < 2) begin
        fail("the overflow case needs at least two fields");
        return;
      end
      start_episode();
      line = lane_field_lines(first_lane(), field);
      if (line > 8 * height) line = 8 * height;
      stall = (lane_line_start(first_lane(), field, line - 2) - lane_line_start(first_lane(), field, line / 4)) * 9 / 5;
      if (stall > 3000) stall = 3000;
      if (stall < 600) fail($sformatf("field %0d leaves only %0d cycles for the stall", field, stall));
      wait_lane_line(first_lane(), field, line / 4);
      for (int c = 0; c < 4; c++) start_line[c] = lane_line(c);
      started = $realtime;
      u_memory.hold_wready_low = 1;
      repeat (stall) @(posedge core_clk);
      u_memory.hold_wready_low = 0;
      for (int c = 0; c < 4; c++) begin
        if (!enable_mask[c]) continue;
        if (lane_field(c) != field) fail($sformatf("lane %0d left field %0d during the stall", c, field));
        abort_field[c] = field;
        taint_from[c] = field;
        good_lines[c] = start_line[c] - 1;
        quiet_line[c] = lane_line(c) + 1;
        quiet_time[c] = lane_field_time(c, field);
        lane_bits_allowed[c][3] = 1;
        lane_bits_required[c][3] = 1;
      end
      $display("WREADY held low for %0d cycles from %0.1f ns in field %0d", stall, started, field);
      wait_fields(fields);
      finish_episode();
    endtask

    task test_resets_alone();
      int cut, lines;
      cut = fields >= 5 ? fields - 3 : 1;
      if (fields < 4) begin
        fail("the reset case needs at least four fields");
        return;
      end
      lines = lane_field_lines(first_lane(), cut);
      if (lines > 8 * height) lines = 8 * height;
      legacy_driver = 1;
      start_episode();

      // APB reset alone
      wait_lane_line(first_lane(), cut - 1, lines / 2);
      apb_reset(400.0);

      // each lane alone
      fork
        if (enable_mask[0]) lane_reset_before_line(0, cut, lines / 2);
        if (enable_mask[1]) lane_reset_before_line(1, cut, lines / 2 - 1);
        if (enable_mask[2]) lane_reset_before_line(2, cut, lines / 2 - 2);
        if (enable_mask[3]) lane_reset_before_line(3, cut, lines / 2 - 3);
      join
      wait_fields(cut + 2);

      // core alone, in the last field
      // The stores of the fields already reported are complete by now, and the reset
      // ends the episode, so they are checked before it.
      wait_lane_line(first_lane(), fields - 1, lines / 2);
      for (int c = 0; c < 4; c++) if (enable_mask[c]) stores.run_deferred(c, 1 << 30);
      aborted_bits_at_rest(4'b1100);
      core_reset(1000.0, 1, 1);
      check_defaults(!case_flags[0]);
      start_episode();
      wait_fields(fields);
      finish_episode();
      legacy_driver = 0;
    endtask

    // ABORTED BITS AT REST
    // Runs with the release 1.1 driver between two reports, while bits [15:12] hold the
    // aborted fields in aborted_left. Each bit raises apb_irq only while it is enabled. An
    // APB reset keeps the bits and the enables, holds apb_irq low, and lets it rise again
    // after the release. A W1C takes each bit down, but for the channels in keep.
    task aborted_bits_at_rest(input bit [3:0] keep);
      hold_service();
      if (aborted_left == 0) fail("no IRQ_STATUS bit [15:12] is set to test");
      expect_register(REG_IRQ_STATUS, {16'd0, aborted_left, 12'd0}, "IRQ_STATUS with the aborted fields left set");

      // ENABLE MASK
      for (int c = 0; c < 4; c++) begin
        write_irq_enable(16'd1 << (12 + c));
        expect_irq(aborted_left[c], $sformatf("IRQ_ENABLE %h", irq_enable_value));
        write_irq_enable(16'd1 << c);
        expect_irq(0, $sformatf("IRQ_ENABLE %h", irq_enable_value));
      end

      // APB RESET
      write_irq_enable(16'hF000);
      expect_irq(1, "IRQ_ENABLE f000");
      repeat (2 + $urandom_range(3, 0)) @(posedge apb_clk);
      #(1 + $urandom_range(17, 0));
      apb_rst_n = 0;
      repeat (10) begin
        #20;
        if (apb_irq !== 1'b0) fail($sformatf("apb_irq %b in APB reset with IRQ_STATUS bits pending", apb_irq));
      end
      apb_rst_n = 1;
      status_after_reset("apb_rst_n", {aborted_left, 12'd0});
      wait_core_ready();
      expect_irq(1, "an APB reset with IRQ_STATUS bits pending and enabled");
      expect_register(REG_IRQ_ENABLE, 32'h0000_F000, "IRQ_ENABLE after an APB reset");
      expect_register(REG_IRQ_STATUS, {16'd0, aborted_left, 12'd0}, "IRQ_STATUS after an APB reset");

      // W1C
      for (int c = 0; c < 4; c++)
        if (aborted_left[c] && !keep[c]) begin
          write_irq_enable(16'd1 << (12 + c));
          expect_irq(1, $sformatf("IRQ_ENABLE %h", irq_enable_value));
          apb_write(REG_IRQ_STATUS, 32'd1 << (12 + c));
          aborted_left[c] = 0;
          expect_irq(0, $sformatf("a W1C of IRQ_STATUS bit %0d", 12 + c));
        end
      write_irq_enable(legacy_driver ? 16'h0FFF : 16'hFFFF);
      expect_register(REG_IRQ_STATUS, {16'd0, aborted_left, 12'd0}, "IRQ_STATUS after the W1C");
      service_on = 1;
    endtask

    // An APB transfer with a reset asserted in a given APB cycle of it.
    task crossing_reset(input bit core, input bit apb, input bit write, input int offset);
      logic [31:0] data, previous;
      bit slverr, lost;
      int waits;
      previous = 32'h0023_0011 + offset;
      apb_write(REG_GEOMETRY, previous);
      fork
        apb_transfer(write, REG_GEOMETRY, 32'h0005_0007, 4'hF, data, slverr, waits, lost);
        begin
          repeat (offset + 1) @(posedge apb_clk);
          #(0.5 + $urandom_range(18, 0));
          if (core) begin
            core_rst_n = 0;
            u_memory.idle_required = 1;
          end
          if (apb) apb_rst_n = 0;
          #200;
          core_rst_n = 1;
          apb_rst_n = 1;
        end
      join
      if (!apb && lost) fail($sformatf("transfer lost by a core reset in its cycle %0d", offset));
      if (!lost && !write && !slverr && data !== previous)
        fail($sformatf("read cut by a reset in cycle %0d returned %h, expected %h", offset, data, previous));
      if (!lost && slverr && data !== 0)
        fail($sformatf("refused read cut by a reset in cycle %0d returned %h", offset, data));
      access_after_reset(core ? "core_rst_n" : "apb_rst_n");
      wait_core_ready();
      apb_read(REG_GEOMETRY, data);
      if (core && data !== GEOMETRY_RESET)
        fail($sformatf("GEOMETRY %h after a core reset in transfer cycle %0d", data, offset));
      if (!core && data !== previous && !(write && data === 32'h0005_0007))
        fail($sformatf("GEOMETRY %h after an APB reset in transfer cycle %0d (was %h)", data, offset, previous));
      apb_write(REG_PENALTY_B, 32'h0123_0456 + offset);
      expect_register(REG_PENALTY_B, 32'h0123_0456 + offset, "PENALTY_B after a reset in a transfer");
      expect_register(REG_GEOMETRY, data, "GEOMETRY read twice");
    endtask

    task test_resets_min();
      int cut, transfer_cycles;
      logic [31:0] data;
      bit slverr, lost;
      if (fields < 4) begin
        fail("the reset case needs at least four fields");
        return;
      end
      cut = fields - 2;
      start_episode();

      // each alone at the minimum length
      wait_lane_line(first_lane(), 1, 1 + $urandom_range(4 * height, 0));
      apb_reset(200.0);
      fork
        if (enable_mask[0]) lane_reset_random(0, cut);
        if (enable_mask[1]) lane_reset_random(1, cut);
        if (enable_mask[2]) lane_reset_random(2, cut);
        if (enable_mask[3]) lane_reset_random(3, cut);
      join
      wait_fields(cut + 2);
      finish_episode();
      start_episode();
      wait_lane_line(first_lane(), 1, $urandom_range(8 * height - 1, 0));
      repeat ($urandom_range(500, 0)) @(posedge core_clk);
      core_reset(200.0, 1);
      check_defaults(!case_flags[0]);

      // all together at the minimum length
      start_episode();
      wait_lane_line(first_lane(), 0, $urandom_range(8 * height - 1, 0));
      repeat ($urandom_range(500, 0)) @(posedge core_clk);
      hold_service();
      #($urandom_range(19, 0) + 0.25);
      core_rst_n = 0;
      apb_rst_n = 0;
      for (int n = 0; n < 4; n++) lane_rst_n[n] = 0;
      u_memory.idle_required = 1;
      #200;
      core_rst_n = 1;
      apb_rst_n = 1;
      for (int n = 0; n < 4; n++) lane_rst_n[n] = 1;
      access_after_reset("every reset");
      wait_core_ready();
      check_defaults(!case_flags[0]);

      // in each cycle of a transfer crossing to the core
      apb_transfer(0, REG_GEOMETRY, 0, 0, data, slverr, transfer_cycles, lost);
      transfer_cycles += 3;
      for (int offset = 0; offset <= transfer_cycles; offset++) begin
        crossing_reset(1, 0, offset % 2, offset);
        crossing_reset(0, 1, offset % 2, offset);
        crossing_reset(1, 1, (offset + 1) % 2, offset);
      end

      start_episode();
      wait_fields(fields);
      finish_episode();
    endtask

    // The registers that AXI traffic and field reports move, checked after each reset but the
    // first of a kind, which checks them all.
    task check_traffic_registers();
      expect_register(REG_CTRL, 0, "CTRL");
      expect_register(REG_IRQ_STATUS, 0, "IRQ_STATUS");
      expect_register(REG_PERF_BUFFER_BUSY, 0, "PERF_BUFFER_BUSY");
      expect_register(REG_PERF_BYPASS, 0, "PERF_BYPASS");
      expect_register(REG_PERF_PARKED, 0, "PERF_PARKED");
      for (int c = 0; c < 4; c++)
        if (enable_mask[c]) expect_register(channel_register(c, CH_STAT_FIELD), 0, $sformatf("STAT_FIELD %0d", c));
    endtask

    // core_rst_n in each cycle of a write burst and of a read burst, then a field that
    // falls behind its input in its last block row and, with +behind=CASE, one that falls
    // behind in a middle row of that case. With +trap_rotate=N the last-row trap is run a
    // second time with the channels rotated by N, on another partition. A read is taken as
    // the reference only when it has at least 12 beats, so that the reset points cover a long
    // burst whichever read comes first.
    task test_core_reset_axi();
      int points, offset, saved_rotate, trap_rotate;
      longint target;
      string trap, other_case;
      points = 6;
      void'($value$plusargs("points=%d", points));
      u_memory.b_latency_min = 2;
      u_memory.b_latency_max = 2;
      for (int read = 0; read < 2; read++) begin
        offset = 0;
        while (offset < points) begin
          start_episode();
          target = (read ? u_memory.ar_count : u_memory.aw_count) + 1 + $urandom_range(6, 0);
          while ((read ? u_memory.ar_count : u_memory.aw_count) < target) @(posedge core_clk);
          while (read && u_memory.last_ar_len < 12) @(posedge core_clk);
          if (read && offset == 0) begin
            points = u_memory.last_ar_len + 8;
            $display("read burst of %0d beats, %0d reset points", u_memory.last_ar_len, points);
          end
          repeat (offset) @(posedge core_clk);
          core_reset(210.0, offset == 0);
          if (offset == 0) check_defaults(!case_flags[0]);
          else check_traffic_registers();
          offset++;
        end
        points = 6;
      end
      if (!$value$plusargs("trap=%s", trap)) trap = "luma";
      fall_behind(2, height - 1, trap);

      if ($value$plusargs("trap_rotate=%d", trap_rotate)) begin
        if (trap_rotate < 0 || trap_rotate > 3) begin
          fail("trap_rotate must be 0 to 3");
          return;
        end
        saved_rotate = rotate;
        rotate = (rotate + trap_rotate) % 4;
        disable_channels();
        if (!load_case()) fail($sformatf("case %s could not be read", case_dir));
        $display("channels rotated by %0d for the trap", rotate);
        fall_behind(2, height - 1, trap);
        rotate = saved_rotate;
      end

      // The middle row is held at its luma, because a Y/C read of the row above can start
      // inside the Y/C trap where it is split at a 4 KB boundary.
      if ($value$plusargs("behind=%s", other_case)) begin
        switch_case(other_case);
        fall_behind(2, height / 2, "luma", 0, 1);
        disable_channels();
        fall_behind(2, height - 1, "yc", 1);
      end
    endtask

    // The case brings bad timing references and short lines; the testbench stops one lane
    // in horizontal blanking for longer than 8192 core cycles, and ends the last field with
    // a TRS with V = 1 before line short (half of Lf unless +short= is given), which makes
    // it too short and so aborted.
    task test_lane_errors();
      int n, field, line, target, lines;
      n = first_lane();
      field = fields - 2;
      void'($value$plusargs("cut=%d", field));
      line = lane_field_lines(n, field) / 2;
      if (line > 4 * height) line = 4 * height;
      lines = 8 * height > 540 ? 540 : 8 * height;
      start_episode();

      wait_lane_cycles(n, 2);
      park_field[n] = field;
      short_field[n] = fields - 1;
      short_lines[n] = lines / 2;
      void'($value$plusargs("short=%d", short_lines[n]));
      if (short_field[n] <= field || short_lines[n] < 1 || short_lines[n] >= lines
          || !lane_cut(n, short_field[n], short_lines[n]))
        fail($sformatf("lane %0d field %0d cannot be cut at line %0d", n, short_field[n], short_lines[n]));
      target = lane_line_start(n, field, line) - 2;
      while (lane_position(n) < target) @(posedge lane_clk[n]);
      lane_pause(n, 5000);
      abort_field[n] = field;
      taint_from[n] = field;
      good_lines[n] = line - 1;
      quiet_line[n] = line;
      lane_bits_allowed[n][2] = 1;
      lane_bits_required[n][2] = 1;
      wait_lane_cycles(n, 5001);
      quiet_time[n] = $realtime;
      $display("lane %0d stopped for 5000 words before line %0d of field %0d", n, line, field);

      // HELD REPORT
      // The service leaves bit n set after the stopped field, so the short field must wait
      // until the lane has ended with its aborted bit clear.
      while (!parked[n]) @(posedge apb_clk);
      while (!lanes_finished()) @(posedge apb_clk);
      repeat (3000) @(posedge core_clk);
      held_report(n, field);
      wait_fields(fields);
      finish_episode();
    endtask

    // Field k + 1 of channel c, aborted, waits behind bit c of field k. Its report sets bit
    // 12 + c only when the W1C of bit c lets it out.
    task held_report(input int c, input int k);
      logic [31:0] status, stat;
      apb_read(REG_IRQ_STATUS, status);
      if (status[c] !== 1'b1 || status[12 + c] !== 1'b0)
        fail($sformatf("IRQ_STATUS %h while channel %0d field %0d waits, expected bit %0d set and bit %0d clear", status,
                       c, k + 1, c, 12 + c));
      apb_read(channel_register(c, CH_STAT_FIELD), stat);
      if (stat[15:0] !== 16'(k) || stat[17] !== 1'b1)
        fail($sformatf("channel %0d STAT_FIELD %h while field %0d waits, expected aborted field %0d", c, stat, k + 1, k));
      apb_write(REG_IRQ_STATUS, 32'd1 << c);
      apb_read(REG_IRQ_STATUS, status);
      if (status[c] !== 1'b1 || status[12 + c] !== 1'b1)
        fail($sformatf("IRQ_STATUS %h after the W1C of bit %0d, expected the waiting field's report to set bits %0d and %0d",
                       status, c, c, 12 + c));
      $display("channel %0d field %0d waited behind bit %0d with bit %0d clear, then set both", c, k + 1, c, 12 + c);
      parked[c] = 0;
      park_field[c] = -1;
      service_on = 1;
    endtask

    task test_axi_errors();
      int c;
      start_episode();
      c = first_lane();
      wait_fields(2);
      u_memory.bresp_errors[c] = 1;
      u_memory.rresp_errors[c] = 1;
      axi_errors_expected[c] = 1;
      wait_fields(fields);
      finish_episode();
    endtask

    // Beats of channel c written since the disable in field k, in every plane buffer. The
    // buffers of field k itself are allowed its writes up to its report, and the frame and
    // vector buffer of field k - 1 those up to that field's report.
    task check_disabled_writes(input int c, input int k, input real disabled, input real reported,
                               input real previous, input bit skip_first, input string moment);
      int written, planes;
      real after;
      for (int plane = 0; plane < 4; plane++) begin
        planes = plane < 2 ? 4 : 2;
        for (int b = 0; b < planes; b++) begin
          if (skip_first && plane < 2 && b == 0) continue;
          if (b == k % planes) after = reported;
          else if (plane >= 2) after = disabled > previous ? disabled : previous;
          else after = disabled;
          written = stores.buffer_writes(c, plane, b, after);
          if (written > 0)
            fail($sformatf("channel %0d disabled in field %0d: %0d beats of %s buffer %0d written %s", c, k, written,
                           u_memory.plane_name(plane), b, moment));
        end
      end
    endtask

    // The last enabled channel is disabled at a middle line of field k and enabled again at
    // a middle line of field k + 1, while the other channels run on. Field k must finish and
    // report in full, field k + 1 must leave no write and no interrupt, and lane field k + 2
    // becomes field 0.
    task test_disable();
      int c, k, lines;
      real disabled, reported, previous;
      logic [31:0] stat;
      c = -1;
      for (int n = 0; n < 4; n++) if (enable_mask[n] && n != first_lane()) c = n;
      k = fields - 3;
      if (c < 0 || k < 2) begin
        fail("the disable check needs two channels and five fields");
        return;
      end
      lines = lane_field_lines(c, k);
      if (lines > 8 * height) lines = 8 * height;
      start_episode();

      // DISABLE IN FIELD K
      wait_lane_line(c, k, lines / 2);
      last_field[c] = k;
      fields_expected[c] = k + 1;
      disabled = $realtime;
      apb_write(REG_CTRL, {28'd0, enable_mask & ~(4'd1 << c)});
      if (lane_field(c) != k || lane_line(c) >= lines - 1)
        fail($sformatf("channel %0d disable landed at line %0d of lane field %0d, not inside field %0d", c,
                       lane_line(c), lane_field(c), k));
      expect_register(REG_CTRL, {28'd0, enable_mask & ~(4'd1 << c)}, "CTRL after the disable");
      $display("channel %0d disabled at line %0d of field %0d", c, lane_line(c), k);

      // FIELD K + 1 NOT TAKEN
      // Field k must be reported before the lane reaches the last line of field k + 1, so
      // that the enable lands before the V = 1 reference that lets field k + 2 start.
      wait_lane_line(c, k + 1, lines / 2);
      while (fields_done[c] < k + 1 && lane_field(c) == k + 1 && lane_line(c) < lines - 2) @(posedge apb_clk);
      if (fields_done[c] < k + 1) begin
        fail($sformatf("channel %0d field %0d not reported by line %0d of the next lane field", c, k, lane_line(c)));
        wait_fields(fields);
        finish_episode();
        return;
      end
      reported = report_moment[c][k];
      previous = report_moment[c][k - 1];
      apb_read(channel_register(c, CH_STAT_FIELD), stat);
      if (stat !== stat_expect[c][5 * k])
        fail($sformatf("channel %0d STAT_FIELD %h in lane field %0d, expected field %0d's %h", c, stat, k + 1, k,
                       stat_expect[c][5 * k]));
      check_disabled_writes(c, k, disabled, reported, previous, 0, "before the enable");

      // ENABLE AGAIN IN FIELD K + 1
      stores.run_deferred(c, 1 << 30);
      next_field[c] = 0;
      last_field[c] = 1 << 30;
      lane_offset[c] = k + 2;
      fields_expected[c] = k + 1 + fields - lane_offset[c];
      taint_from[c] = 1 << 30;
      for (int j = 0; j < MAX_FIELDS; j++) field_aborted[c][j] = 0;
      enable_moment[c] = $realtime;
      apb_write(REG_CTRL, {28'd0, enable_mask});
      if (lane_field(c) != k + 1 || lane_line(c) >= lines - 1)
        fail($sformatf("channel %0d enable landed at line %0d of lane field %0d, not inside field %0d", c,
                       lane_line(c), lane_field(c), k + 1));
      $display("channel %0d field %0d reported at %0.1f ns, enabled again at line %0d of lane field %0d", c, k,
               reported, lane_line(c), k + 1);

      wait_fields(fields);
      finish_episode();
      check_disabled_writes(c, k, disabled, reported, previous, 1, "by the end");
      enable_in_blanking(c, k);
      enable_at_bounds(c, k);
    endtask

    // ENABLE IN THE LAST BLANKING LINE
    // Channel c stays disabled from the start of an episode while its lane plays, and is
    // enabled after the last TRS with V = 1 before lane field k and ahead of that field's
    // first SAV. No V = 1 reference is seen after the enable until field k has started, so
    // field k must not be taken. Field 0 is the next lane field that starts after a V = 1
    // reference; one that starts only because its F differs is not taken either.
    task enable_in_blanking(input int c, input int k);
      int vertical, sav, landed, first;
      bit [3:0] mask;
      mask = enable_mask;
      enable_mask = 4'd1 << c;
      disable_channels();
      start_episode(enable_mask);

      // The lane plays from the end of field k - 1, so that it still brings the whole
      // vertical blanking before field k.
      lane_start_from(c, k > 0 ? lane_field_end(c, k - 1) : 0);
      wait_lane_cycles(c, 2);
      sav = lane_line_start(c, k, 0);
      vertical = lane_vertical_before(c, sav);
      if (vertical < 0 || k + 1 >= fields) begin
        fail($sformatf("lane %0d has no blanking line before field %0d to enable channel %0d in", c, k, c));
        wait_fields(fields);
        finish_episode();
        return;
      end
      while (lane_position(c) < vertical + 6) @(posedge lane_clk[c]);
      for (int plane = 0; plane < 4; plane++)
        for (int b = 0; b < (plane < 2 ? 4 : 2); b++)
          if (stores.buffer_writes(c, plane, b, episode_time) > 0)
            fail($sformatf("channel %0d wrote its %s buffer %0d while disabled", c, u_memory.plane_name(plane), b));
      first = k + 1;
      while (first < fields && lane_vertical_before(c, lane_line_start(c, first, 0)) < lane_line_start(c, first - 1, 0))
        first++;
      next_field[c] = 0;
      last_field[c] = 1 << 30;
      lane_offset[c] = first;
      fields_expected[c] = fields - first;
      enable_moment[c] = $realtime;
      apb_write(REG_CTRL, {28'd0, enable_mask});
      landed = lane_position(c);

      // The enable still has to cross to the lane clock after the write ends.
      if (landed > sav - 16)
        fail($sformatf("channel %0d enable ended at lane word %0d, too close to the SAV at word %0d", c, landed, sav));
      $display("channel %0d enabled from lane word %0d to %0d, after the V = 1 reference at %0d and before the SAV at %0d",
               c, vertical + 6, landed, vertical, sav);
      $display("lane field %0d is to become field 0 of channel %0d", first, c);
      wait_fields(fields);
      finish_episode();
      enable_mask = mask;
    endtask

    // First edge of a clock strictly after time t.
    function real edge_after(input real t, input real origin, input real period);
      return origin + period * ($floor((t - origin) / period) + 1.0);
    endfunction

    // First core edge at which partition c can take a write of CTRL whose setup phase ends at
    // t0, which is the first one after t0 + (7 + 2c) core periods.
    function real partition_edge(input int c, input real t0, input real core_edge);
      return edge_after(t0 + (7 + 2 * c) * 2.0 * core_half, core_edge, 2.0 * core_half);
    endfunction

    // ENABLE AT THE BOUNDS OF ITS DELAY
    // Channel c is enabled twice while its lane plays from the end of lane field k - 1, each
    // write placed against the last TRS with V = 1 before a field's first SAV. The first write
    // starts so late that the lane samples that reference before the earliest time at which
    // the enable can reach it, so lane field k must not be taken, nor any field up to the next
    // one with a reference of its own. The channel is disabled in between, and the second
    // write ends so early that this next field's reference comes after the latest time, so
    // that it must become field 0. The lane's start is delayed by whole words and each write
    // starts on an APB edge, to bring both references as close to their bounds as the clocks
    // allow.
    task enable_at_bounds(input int c, input int k);
      real core_period, lane_period, duration, earliest, latest, lane_edge, apb_edge, core_edge;
      real lower_start, upper_start, best, sampled, setup_end, write_end;
      int start, target, lower_word, upper_word, delay, pause, written;
      bit [3:0] mask;
      mask = enable_mask;
      enable_mask = 4'd1 << c;
      disable_channels();
      start_episode(enable_mask);
      hold_service();

      start = k > 0 ? lane_field_end(c, k - 1) : 0;
      target = k + 1;
      while (target < fields && lane_vertical_before(c, lane_line_start(c, target, 0)) < lane_line_start(c, target - 1, 0))
        target++;
      lower_word = lane_vertical_before(c, lane_line_start(c, k, 0)) + 3;
      upper_word = target < fields ? lane_vertical_before(c, lane_line_start(c, target, 0)) + 3 : -1;
      if (lower_word < start + 3 || upper_word < 0) begin
        fail($sformatf("lane %0d has no reference before field %0d and a later one to enable channel %0d against", c, k, c));
        service_on = 1;
        enable_mask = mask;
        return;
      end

      // CLOCKS AND WRITE LENGTH
      // A write of CTRL on an idle bus gives the time from the end of its setup phase to its end.
      repeat (10) @(posedge apb_clk);
      apb_write(REG_CTRL, 0);
      duration = apb_answer_end - apb_answer_setup_end;
      repeat (10) @(posedge apb_clk);
      apb_edge = $realtime;
      @(posedge core_clk);
      core_edge = $realtime;
      @(posedge lane_clk[c]);
      lane_edge = $realtime;
      @(posedge lane_clk[c]);
      lane_period = $realtime - lane_edge;
      lane_edge = $realtime;
      core_period = 2.0 * core_half;
      earliest = (7 + 2 * c) * core_period + lane_period;
      latest = (4 + 2 * c) * core_period + 3 * lane_period - 3 * APB_PERIOD;

      // PLACEMENT
      // Started d words late, the lane drives word i at lane_edge + (d + 1 + i - start) lane
      // periods, and the design samples it one period later. The first write's reference is
      // placed by the start, the second one's by blanking words that the lane inserts after
      // the first reference. The lane's two-stage synchronizer lets a reference see the
      // enable only when the partition changed before the lane edge one period ahead of it.
      // Of the placements that keep the references outside the bounds, the bench takes the
      // one for which the partition's change would have to move least for the reference to
      // see it (the first) or miss it (the second).
      best = 1.0e9;
      delay = 0;
      lower_start = 0.0;
      for (int d = 0; d < 45; d++) begin
        real start_edge, shift;
        sampled = lane_edge + (d + 2 + lower_word - start) * lane_period;
        start_edge = apb_edge + APB_PERIOD * $ceil((sampled + BOUND_CLEARANCE - earliest - apb_edge) / APB_PERIOD);
        shift = partition_edge(c, start_edge, core_edge) - (sampled - lane_period);
        if (shift < best) begin
          best = shift;
          delay = d;
          lower_start = start_edge;
        end
      end
      best = 1.0e9;
      pause = 0;
      upper_start = 0.0;
      for (int p = 0; p < 45; p++) begin
        real start_edge, shift;
        sampled = lane_edge + (delay + p + 2 + upper_word - start) * lane_period;
        start_edge = apb_edge + APB_PERIOD * $floor((sampled - BOUND_CLEARANCE - latest - duration - apb_edge)
                                                    / APB_PERIOD);
        shift = (sampled - lane_period) - partition_edge(c, start_edge, core_edge);
        if (shift < best) begin
          best = shift;
          pause = p;
          upper_start = start_edge;
        end
      end
      #(lane_edge + delay * lane_period + lane_period / 2 - $realtime);
      lane_start_from(c, start);

      // REFERENCE BEFORE THE EARLIEST TIME
      next_field[c] = 0;
      last_field[c] = 1 << 30;
      lane_offset[c] = target;
      fields_expected[c] = fields - target;
      #(lower_start - 1.5 * APB_PERIOD - $realtime);
      apb_write(REG_CTRL, {28'd0, enable_mask});
      setup_end = apb_answer_setup_end;
      if (setup_end < lower_start - 0.01 || setup_end > lower_start + 0.01)
        fail($sformatf("channel %0d: the first write's setup phase ended at %0.3f ns, not at %0.3f ns", c, setup_end,
                       lower_start));
      while (lane_position(c) < lane_line_start(c, k, 0) + 4) @(posedge lane_clk[c]);
      sampled = lane_vertical_sampled(c);
      $display("channel %0d: reference of lane field %0d sampled %0.3f ns after the first write's setup phase, %0.3f ns before the earliest enable; the partition would have to change %0.3f ns early for it to see the enable",
               c, k, sampled - setup_end, setup_end + earliest - sampled,
               partition_edge(c, setup_end, core_edge) - (sampled - lane_period));
      if (sampled >= setup_end + earliest)
        fail($sformatf("channel %0d: the reference of lane field %0d came %0.3f ns after the setup phase, not before %0.3f ns",
                       c, k, sampled - setup_end, earliest));
      apb_write(REG_CTRL, 0);
      while (lane_position(c) < lane_line_start(c, k, 1) - 12) @(posedge lane_clk[c]);
      #(lane_period / 2);
      lane_pause(c, pause);

      // REFERENCE AFTER THE LATEST TIME
      if (upper_start - 1.5 * APB_PERIOD < $realtime) begin
        fail($sformatf("channel %0d: no time left to place the second write before lane field %0d", c, target));
        service_on = 1;
        wait_fields(fields);
        finish_episode();
        enable_mask = mask;
        return;
      end
      #(upper_start - 1.5 * APB_PERIOD - $realtime);
      written = 0;
      for (int plane = 0; plane < 4; plane++)
        for (int b = 0; b < (plane < 2 ? 4 : 2); b++) written += stores.buffer_writes(c, plane, b, episode_time);
      if (written > 0)
        fail($sformatf("channel %0d took a field whose reference came before the earliest enable: %0d beats written",
                       c, written));
      enable_moment[c] = $realtime;
      apb_write(REG_CTRL, {28'd0, enable_mask});
      setup_end = apb_answer_setup_end;
      write_end = apb_answer_end;
      service_on = 1;
      while (lane_position(c) < lane_line_start(c, target, 0) + 4) @(posedge lane_clk[c]);
      sampled = lane_vertical_sampled(c);
      $display("channel %0d: reference of lane field %0d sampled %0.3f ns after the second write ended, %0.3f ns after the latest enable; the partition would have to change %0.3f ns late for it to miss the enable",
               c, target, sampled - write_end, sampled - write_end - latest,
               (sampled - lane_period) - partition_edge(c, setup_end, core_edge));
      if (sampled < write_end + latest)
        fail($sformatf("channel %0d: the reference of lane field %0d came %0.3f ns after the write ended, not after %0.3f ns",
                       c, target, sampled - write_end, latest));
      $display("lane field %0d is to become field 0 of channel %0d", target, c);

      // Lines 0 and 1 of a field that was taken are written by the time its line 2 arrives.
      wait_lane_line(c, target, 2);
      written = 0;
      for (int plane = 0; plane < 2; plane++)
        for (int b = 0; b < 4; b++) written += stores.buffer_writes(c, plane, b, enable_moment[c]);
      if (written == 0) begin
        fail($sformatf("channel %0d did not take lane field %0d, whose reference came after the latest enable", c,
                       target));
        fields_expected[c] = 0;
        last_field[c] = -1;
      end
      wait_fields(fields);
      finish_episode();
      enable_mask = mask;
    endtask

    // WRITE STALLS AT THE BOUND
    // From the first SAV of field 0 on any lane until every lane has ended field last,
    // WREADY and AWREADY are low for exactly 96 core cycles and high for exactly 200, the
    // longest and closest stalls that the interface specification allows in active video.
    // The ports are watched so that the pattern is checked as the design saw it. A random
    // stall may follow only 200 cycles after the last one.
    int bound_stalls_seen;
    int bound_odd_runs;

    function bit lanes_ended(input int last);
      for (int n = 0; n < 4; n++) if (enable_mask[n] && lane_position(n) < lane_field_end(n, last)) return 0;
      return 1;
    endfunction

    function bit active_video_started();
      for (int n = 0; n < 4; n++) if (enable_mask[n] && lane_field(n) >= 0) return 1;
      return 0;
    endfunction

    // A run in which a long stall holds WREADY is not judged.
    task stalls_at_bound(input int last);
      int low_run, high_run;
      bit done, held;
      bound_stalls_seen = 0;
      bound_odd_runs = 0;
      low_run = 0;
      high_run = 0;
      held = 0;
      u_memory.aw_low_percent = 0;
      u_memory.write_stalls = 0;
      while (!active_video_started()) @(negedge core_clk);
      u_memory.bound_stalls = 1;
      $display("write stalls of 96 cycles, 200 apart, from %0.1f ns", $realtime);
      done = 0;
      while (!done) begin
        @(posedge core_clk);
        if (axi_wready === 1'b0 && high_run > 0) begin
          if (bound_stalls_seen > 0 && high_run != 200 && !held) bound_odd_runs++;
          high_run = 0;
          held = 0;
        end
        if (axi_wready === 1'b1 && low_run > 0) begin
          if (low_run != 96 && !held) bound_odd_runs++;
          bound_stalls_seen++;
          low_run = 0;
          held = 0;
        end
        held |= u_memory.hold_wready_low;
        if (axi_wready !== axi_awready && !held) bound_odd_runs++;
        if (axi_wready === 1'b0) low_run++;
        else high_run++;
        done = lanes_ended(last) && high_run == 200;
      end
      u_memory.bound_stalls = 0;
      $display("%0d write stalls at the bound up to the end of field %0d, the last ending at %0.1f ns", bound_stalls_seen,
               last, $realtime - 200 * 2 * core_half);
      if (bound_odd_runs > 0)
        fail($sformatf("%0d WREADY or AWREADY runs differed from 96 cycles low and 200 high", bound_odd_runs));
      if (bound_stalls_seen < 40) fail($sformatf("only %0d write stalls at the bound were made", bound_stalls_seen));
    endtask

    // LANE RULES ON MADE FIELDS
    // Each episode plays fields that the bench makes, with the service off. Every report is
    // gathered with its STAT_FIELD, block count, LANE_STATUS and IRQ_STATUS bits, and LANE_STATUS
    // is cleared after each, so that it shows one report's events. The made fields carry
    // pixel x of every line as Y = 64 + 8x and C = 0x200.
    logic [31:0] got_stat [0:3][$];
    int          got_blocks [0:3][$];
    logic [31:0] got_lane [0:3][$];
    logic [15:0] got_irq [0:3][$];

    task gather_reports();
      logic [31:0] status, stat, weave, paired, lane;
      logic [15:0] clear;
      apb_read(REG_IRQ_STATUS, status);
      clear = 0;
      for (int c = 0; c < 4; c++) begin
        if (!status[c]) continue;
        apb_read(channel_register(c, CH_STAT_FIELD), stat);
        apb_read(channel_register(c, CH_STAT_FIELD + 12'h4), weave);
        apb_read(channel_register(c, CH_STAT_FIELD + 12'h8), paired);
        apb_read(channel_register(c, CH_LANE_STATUS), lane);
        got_stat[c].push_back(stat);
        got_blocks[c].push_back(weave + paired);
        got_lane[c].push_back(lane);
        got_irq[c].push_back(status[15:0] & (16'h1111 << c));
        if (lane[3:0] != 0) apb_write(channel_register(c, CH_LANE_STATUS), {28'd0, lane[3:0]});
        clear |= status[15:0] & (16'h1111 << c);
      end
      if (clear != 0) apb_write(REG_IRQ_STATUS, {16'd0, clear});
    endtask

    task start_gathering(input bit fresh = 1);
      if (fresh)
        for (int c = 0; c < 4; c++) begin
          got_stat[c].delete();
          got_blocks[c].delete();
          got_lane[c].delete();
          got_irq[c].delete();
        end
      gathering = 1;
    endtask

    task stop_gathering();
      gathering = 0;
      while (gather_busy || apb_lock) @(posedge apb_clk);
    endtask

    // The lanes are made while the channels are disabled, because a lane may play some of its
    // new words before its start.
    function void make_lanes(input bit [3:0] mask, input int count, input int blank, input int active,
                             input int line_words);
      enable_mask = mask;
      for (int n = 0; n < 4; n++) if (mask[n]) lane_make_fields(n, count, blank, active, line_words);
    endfunction

    task begin_lanes();
      u_memory.quiet_settings();
      start_episode();
      hold_service();
      write_irq_enable(16'hF00F);
      start_gathering();
    endtask

    task end_lanes(input int settle);
      while (!lanes_finished()) @(posedge apb_clk);
      repeat (settle) @(posedge core_clk);
      stop_gathering();
      disable_channels();
      for (int c = 0; c < 4; c++) apb_write(channel_register(c, CH_LANE_STATUS), 32'hF);
      apb_write(REG_IRQ_STATUS, 32'hFFFF);
      write_irq_enable(16'hFFFF);
      service_on = 1;
    endtask

    function bit lane_repeat_words(input int n, input int first, input int last, input int copies, input int index);
      bit done;
      case (n)
        0: done = u_lane0.repeat_words(first, last, copies, index, width, height);
        1: done = u_lane1.repeat_words(first, last, copies, index, width, height);
        2: done = u_lane2.repeat_words(first, last, copies, index, width, height);
        default: done = u_lane3.repeat_words(first, last, copies, index, width, height);
      endcase
      if (!done) fail($sformatf("lane %0d: words %0d to %0d cannot be repeated at %0d", n, first, last, index));
      lane_words[n] += done ? (last - first) * copies : 0;
      return done;
    endfunction

    function bit lane_bad_trs(input int n, input int index, input int count, input bit insert);
      bit done;
      case (n)
        0: done = u_lane0.put_bad_trs(index, count, insert, width, height);
        1: done = u_lane1.put_bad_trs(index, count, insert, width, height);
        2: done = u_lane2.put_bad_trs(index, count, insert, width, height);
        default: done = u_lane3.put_bad_trs(index, count, insert, width, height);
      endcase
      if (!done) fail($sformatf("lane %0d: %0d bad timing references cannot be put at word %0d", n, count, index));
      if (done && insert) lane_words[n] += 4 * count;
      return done;
    endfunction

    // Waits up to cycles core cycles until channel c has made count reports.
    task wait_reports(input int c, input int count, input int cycles, input string what);
      int waited;
      waited = 0;
      while (got_stat[c].size() < count && waited < cycles) begin
        @(posedge core_clk);
        waited++;
      end
      if (got_stat[c].size() < count)
        fail($sformatf("channel %0d made %0d reports in %0d core cycles %s, expected %0d", c, got_stat[c].size(), cycles,
                       what, count));
    endtask

    // Lines that a write hold must span in one field to overflow a lane at the case's W, one
    // more than the room takes. Every 16 pixels go up as three beats.
    function int hold_lines();
      int room;
      room = (WRITE_BUFFER_BEATS + SKID_STORE_BEATS) * 16 / 3 + LANE_STORAGE_PIXELS;
      return (room + 16 * width - 1) / (16 * width) + 1;
    endfunction

    // Block rows of fields with room for a write hold at the end of field 1 and two lines ahead
    // of it, never fewer than the case's. Field 0 is reported in those two lines, so that its
    // report cannot carry field 1's bit 3.
    function int hold_height();
      int rows;
      rows = (hold_lines() + 2 + 7) / 8;
      return rows > height ? rows : height;
    endfunction

    // First line of a write hold that runs to the end of field 1 in fields of the given lines.
    function int hold_start(input int lines);
      if (lines - hold_lines() < 2)
        fail($sformatf("fields of %0d lines leave no room in field 1 for a write hold of %0d lines at W = %0d", lines,
                       hold_lines(), width));
      return lines - hold_lines();
    endfunction

    // Report index of channel c, compared where the masks are set. IRQ_STATUS must have held
    // bit c, bit 12 + c exactly for an aborted field, and bit 4 + c exactly with a LANE_STATUS bit.
    function void check_report(input int c, input int index, input logic [31:0] stat, input logic [31:0] stat_mask,
                               input logic [31:0] lane, input logic [31:0] lane_mask, input string what);
      logic [15:0] irq;
      if (index >= got_stat[c].size()) begin
        fail($sformatf("channel %0d: no report %0d (%s)", c, index, what));
        return;
      end
      if ((got_stat[c][index] & stat_mask) !== (stat & stat_mask))
        fail($sformatf("channel %0d report %0d (%s): STAT_FIELD %h, expected %h in bits %h", c, index, what,
                       got_stat[c][index], stat, stat_mask));
      if ((got_lane[c][index] & lane_mask) !== (lane & lane_mask))
        fail($sformatf("channel %0d report %0d (%s): LANE_STATUS %h, expected %h in bits %h", c, index, what,
                       got_lane[c][index], lane, lane_mask));
      irq = 16'h0001;
      if (got_stat[c][index][17]) irq |= 16'h1000;
      if (got_lane[c][index][3:0] != 0) irq |= 16'h0010;
      irq = irq << c;
      if (got_irq[c][index] !== irq)
        fail($sformatf("channel %0d report %0d (%s): IRQ_STATUS bits %h, expected %h", c, index, what,
                       got_irq[c][index], irq));
    endfunction

    function void check_count(input int c, input int count, input string what);
      if (got_stat[c].size() != count) begin
        fail($sformatf("channel %0d made %0d reports %s, expected %0d", c, got_stat[c].size(), what, count));
        for (int i = 0; i < got_stat[c].size(); i++)
          $display("channel %0d report %0d: STAT_FIELD %h LANE_STATUS %h", c, i, got_stat[c][i], got_lane[c][i]);
      end
    endfunction

    // Field store lines 0 to lines - 1 of made field k, every beat written after a moment.
    function void check_made_store(input int c, input int k, input int lines, input real after, input string what);
      logic [319:0] got, want;
      logic [31:0] address;
      int bad;
      bad = 0;
      for (int column = 0; column < width; column++)
        for (int l = 0; l < lines; l++) begin
          address = field_base[c] + (k % 4) * FIELD_STRIDE + (column * 544 + l) * 40;
          for (int i = 0; i < 16; i++) want[20 * i +: 20] = {10'h200, 10'(64 + 8 * (16 * column + i))};
          got = u_memory.read_bytes(address, 40);
          if (got !== want || u_memory.stale_beats(address, 40, after) > 0) begin
            bad++;
            if (bad <= 3)
              fail($sformatf("channel %0d field %0d (%s) column %0d line %0d: field store %h, written %s", c, k, what,
                             column, l, got, u_memory.stale_beats(address, 40, after) > 0 ? "before the field" : "in it"));
          end
        end
      if (bad > 3) fail($sformatf("channel %0d field %0d (%s): %0d segments wrong", c, k, what, bad));
    endfunction

    // Time at which the design samples word index of lane n, from an edge of its clock.
    task lane_sample_time(input int n, input int index, output real sample, output real period);
      real edge_time;
      int position;
      @(posedge lane_clk[n]);
      edge_time = $realtime;
      @(posedge lane_clk[n]);
      period = $realtime - edge_time;
      edge_time = $realtime;
      #(period / 4);
      position = lane_position(n);
      sample = edge_time + (index - position + 2) * period;
    endtask

    // NO-PIXEL TIMER
    // Field 0 brings 71 lines beyond Lf, as a 1080i source does at any H below 68, and the
    // lines that are dropped still bring pixels, so it must end whole. Field 1 brings Lf lines
    // and then 1,500 bad TRS before the TRS with V = 1 that ends it, about 12,000 core cycles
    // without a pixel, so it must be aborted with LANE_STATUS bit 2. Its bad TRS are counted,
    // those after the abort with field 2, which must end whole.
    task no_pixel_timer();
      int n, lines, line_words, count, first, counted;
      real started;
      n = first_lane();
      lines = 8 * height;
      line_words = 16 * width + 48;
      count = 1500;
      if (lines > 64) begin
        fail("the no-pixel timer episode needs H of 8 or less");
        return;
      end
      disable_channels();
      make_lanes(4'd1 << n, 3, 2, lines, line_words);
      first = lane_line_start(n, 0, lines - 2);
      if (!lane_repeat_words(n, first, lane_line_start(n, 0, lines - 1), 71, lane_line_start(n, 0, lines - 1))) return;
      if (!lane_bad_trs(n, lane_field_end(n, 1), count, 1)) return;
      $display("lane %0d: field 0 of %0d lines, field 1 of %0d lines and %0d bad timing references", n,
               lane_field_lines(n, 0), lane_field_lines(n, 1), count);
      begin_lanes();
      started = $realtime;

      wait_reports(n, 1, 40_000, "in field 1");
      check_report(n, 0, 32'h8000_0000, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 0 with 71 lines beyond Lf");
      check_made_store(n, 0, lines, started, "field 0 with 71 lines beyond Lf");
      wait_reports(n, 2, 40_000, "in field 2");
      check_report(n, 1, 32'h8003_0001, 32'hFFFF_FFFF, 32'h5, 32'hF, "field 1 without a pixel for 12,000 cycles");
      wait_reports(n, 3, 20_000, "after field 2");
      check_report(n, 2, 32'h8000_0002, 32'hFFFF_FFFF, 32'h1, 32'hF, "field 2 after the stopped field");
      end_lanes(1000);
      check_count(n, 3, "in the no-pixel timer episode");
      counted = 0;
      for (int i = 0; i < got_lane[n].size(); i++) counted += got_lane[n][i][31:16];
      if (counted != count)
        fail($sformatf("channel %0d counted %0d bad timing references, the lane sent %0d", n, counted, count));
      if (got_lane[n].size() > 1 && got_lane[n][1][31:16] == 0)
        fail($sformatf("channel %0d counted no bad timing reference with field 1", n));
    endtask

    // SEARCH AFTER A LANE RESET
    // A lane reset of 250 ns in line 2 of field 1 aborts the field, and the lane then sends a
    // bad TRS in the horizontal blanking of each line from Lf / 2 on, while it is searched
    // for a TRS with V = 1. None may be counted, so field 2 must report LANE_STATUS 0.
    task search_after_reset();
      int n, lines;
      n = first_lane();
      lines = 8 * height > 540 ? 540 : 8 * height;
      disable_channels();
      make_lanes(4'd1 << n, 3, 1, lines, 16 * width + 16);
      for (int l = lines / 2; l < lines; l++)
        if (!lane_bad_trs(n, lane_line_start(n, 1, l) - 6, 1, 0)) return;
      begin_lanes();

      wait_lane_line(n, 1, 2);
      wait_lane_cycles(n, 4);
      #0.5;
      lane_rst_n[n] = 0;
      #250;
      lane_rst_n[n] = 1;
      $display("lane %0d reset for 250 ns in line 2 of field 1; %0d bad timing references follow in its blanking", n,
               lines - lines / 2);

      wait_reports(n, 3, 20_000, "after field 2");
      check_report(n, 0, 32'h8000_0000, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 0");
      check_report(n, 1, 32'h8003_0001, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 1, cut by the lane reset");
      check_report(n, 2, 32'h8000_0002, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 2, after bad TRS in the search");
      end_lanes(1000);
      check_count(n, 3, "around the search after a lane reset");
    endtask

    // OVERFLOW AT A FIELD START
    // AXI writes are refused for the last hold_lines() lines of field 1 until field 2 has two
    // lines, so the lane overflows in field 1 and is still dropping when field 2 starts. Field
    // 1 must be aborted with LANE_STATUS bit 3, and field 2 must be taken, numbered 2 with the
    // parity of its SAV, and reported, aborted or not. Field 3 must follow as field 3. The
    // fields have hold_height() block rows.
    task overflow_at_field_start();
      int n, lines, from, case_height;
      real held;
      n = first_lane();
      case_height = height;
      height = hold_height();
      lines = 8 * height > 540 ? 540 : 8 * height;
      from = hold_start(lines);
      disable_channels();
      make_lanes(4'd1 << n, 4, 1, lines, 16 * width + 16);
      begin_lanes();

      wait_lane_line(n, 1, from);
      held = $realtime;
      u_memory.hold_wready_low = 1;
      u_memory.aw_low_percent = 100;
      wait_lane_line(n, 2, 2);
      u_memory.hold_wready_low = 0;
      u_memory.aw_low_percent = 0;
      $display("AXI writes refused from line %0d of field 1 to line 2 of field 2 (%0d lines a field), %0.1f ns",
               from, lines, $realtime - held);

      wait_reports(n, 4, 20_000, "after field 3");
      check_report(n, 0, 32'h8000_0000, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 0");
      check_report(n, 1, 32'h8003_0001, 32'hFFFF_FFFF, 32'h8, 32'hFFFF_FFFF, "field 1, overflowed");
      check_report(n, 2, 32'h8000_0002, 32'hFFFD_FFFF, 0, 32'hFFFF_FFF7, "field 2, started while dropping");
      check_report(n, 3, 32'h8001_0003, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 3");
      end_lanes(1000);
      check_count(n, 4, "around an overflow at a field start");
      height = case_height;
    endtask

    // RELEASE AT THE FIRST LANE EDGES
    // Each lane is reset inside the EAV of the last line of field 1, after 1 to 4 of its
    // words have been sampled (lanes 0 to 3), and released so that the 0x3FF of the TRS with
    // V = 1 before field 2 is sampled at lane edge 1, 2, 3 or 5 after the release. The words
    // of the first three edges are ignored, so lanes 0 to 2 must not take lane field 2, whose
    // only reference is that TRS, and lane field 3 becomes their field 2. Lane 3 looks at the
    // whole TRS and must take lane field 2. The cut EAV must not be counted as bad.
    task release_at_edge(input int n, input int trs_words, input int sampled_edge);
      int reference, eav;
      real sample, period, assert_time, release_time;
      reference = lane_vertical_before(n, lane_line_start(n, 2, 0));
      eav = lane_line_start(n, 1, lane_field_lines(n, 1) - 1) - 8;
      while (lane_position(n) < eav - 40) @(posedge lane_clk[n]);
      lane_sample_time(n, eav + trs_words - 1, sample, period);
      assert_time = sample + period / 2;
      release_time = sample + (reference - eav - trs_words + 1) * period - (sampled_edge - 0.5) * period;
      #(assert_time - $realtime);
      lane_rst_n[n] = 0;
      #(release_time - $realtime);
      lane_rst_n[n] = 1;
      $display("lane %0d reset for %0.1f ns after %0d words of an EAV, the reference at lane edge %0d after the release",
               n, release_time - assert_time, trs_words, sampled_edge);
    endtask

    task release_edges();
      int lines;
      int edges [0:3];
      edges = '{1, 2, 3, 5};
      lines = 8 * height > 540 ? 540 : 8 * height;
      disable_channels();
      make_lanes(4'hF, 4, 1, lines, 16 * width + 12);
      begin_lanes();
      fork
        release_at_edge(0, 1, edges[0]);
        release_at_edge(1, 2, edges[1]);
        release_at_edge(2, 3, edges[2]);
        release_at_edge(3, 4, edges[3]);
      join
      end_lanes(1000);
      for (int n = 0; n < 4; n++) begin
        check_report(n, 0, 32'h8000_0000, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 0");
        check_report(n, 1, 32'h8003_0001, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 1, cut by the lane reset");
        if (edges[n] <= 3) begin
          check_report(n, 2, 32'h8001_0002, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF,
                       $sformatf("lane field 3, with lane field 2's reference at edge %0d", edges[n]));
          check_count(n, 3, $sformatf("with a reference at lane edge %0d after the release", edges[n]));
        end else begin
          check_report(n, 2, 32'h8000_0002, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF,
                       $sformatf("lane field 2, with its reference at edge %0d", edges[n]));
          check_report(n, 3, 32'h8001_0003, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "lane field 3");
          check_count(n, 4, $sformatf("with a reference at lane edge %0d after the release", edges[n]));
        end
      end
    endtask

    // DISABLE AHEAD OF A FIELD START
    // Channel c is disabled by a write whose earliest effect in the lane, t0 + (7 + 2c) Tc +
    // Tl, comes just after field 2's first SAV is sampled, so the lane still sees the channel
    // enabled there. Field 2 must be taken and processed to its end, and lane field 3 must
    // not be taken.
    task disable_before_start();
      int c, lines, sav;
      real sample, period, earliest, apb_edge, start_edge;
      c = first_lane();
      lines = 8 * height > 540 ? 540 : 8 * height;
      disable_channels();
      make_lanes(4'd1 << c, 4, 1, lines, 16 * width + 16);
      begin_lanes();

      sav = lane_line_start(c, 2, 0) + 3;
      while (lane_position(c) < sav - 150) @(posedge lane_clk[c]);
      stop_gathering();
      lane_sample_time(c, sav, sample, period);
      earliest = (7 + 2 * c) * 2.0 * core_half + period;
      @(posedge apb_clk);
      apb_edge = $realtime;
      start_edge = apb_edge + APB_PERIOD * $ceil((sample + BOUND_CLEARANCE - earliest - apb_edge) / APB_PERIOD);
      if (start_edge - 1.5 * APB_PERIOD < $realtime) begin
        fail($sformatf("channel %0d: no time left to place the disable before field 2", c));
      end else begin
        #(start_edge - 1.5 * APB_PERIOD - $realtime);
        apb_write(REG_CTRL, 0);
        if (apb_answer_setup_end < start_edge - 0.01 || apb_answer_setup_end > start_edge + 0.01)
          fail($sformatf("channel %0d: the disable's setup phase ended at %0.3f ns, not at %0.3f ns", c,
                         apb_answer_setup_end, start_edge));
        $display("channel %0d: first SAV of field 2 sampled %0.3f ns before the disable's earliest effect", c,
                 apb_answer_setup_end + earliest - sample);
      end
      start_gathering(0);

      wait_reports(c, 3, 20_000, "after field 2");
      check_report(c, 0, 32'h8000_0000, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 0");
      check_report(c, 1, 32'h8001_0001, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 1");
      check_report(c, 2, 32'h8004_0002, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 2, started ahead of the disable");
      if (got_blocks[c].size() > 2 && got_blocks[c][2] != width * height)
        fail($sformatf("channel %0d field 2 reported %0d blocks, expected %0d", c, got_blocks[c][2], width * height));
      end_lanes(1000);
      check_count(c, 3, "with a disable ahead of field 2");
      if (stores.buffer_writes(c, 0, 3, episode_time) > 0)
        fail($sformatf("channel %0d wrote lane field 3 after its disable", c));
    endtask

    // LANE RESET AT EVERY CORE EDGE OF A SEGMENT
    // With W = 1 and H = 1, each lane brings 32 fields, the most it can follow, and each of
    // fields 0 to 30 is cut by a lane reset of 200 ns in its line 3. Reset a of a lane falls
    // a core edges (a + 1 on lanes 1 and 3) after the lane has sampled about pixel 8 of that
    // line, so the resets cover the core edges of one segment's time and with them the edge
    // on which the line assembly completes a segment. Lanes 0 and 1 assert their reset on the
    // edge itself, lane 2 0.1 ns after it and lane 3 0.1 ns before it. Every field must be
    // reported aborted in order, and field 31 must be taken after the last release and stored
    // whole.
    task reset_on_edge(input int n, input int resets);
      int step;
      for (int a = 0; a < resets; a++) begin
        step = n % 2 == 1 ? a + 1 : a;
        wait_lane_line(n, a, 3);
        wait_lane_cycles(n, 12);
        @(posedge core_clk);
        if (n == 3) begin
          repeat (step - 1) @(posedge core_clk);
          #(2.0 * core_half - 0.1);
        end else begin
          repeat (step) @(posedge core_clk);
          if (n == 2) #0.1;
        end
        lane_rst_n[n] = 0;
        #200.0;
        lane_rst_n[n] = 1;
      end
    endtask

    task reset_sweep();
      int resets, case_width, case_height;
      resets = 31;
      case_width = width;
      case_height = height;
      width = 1;
      height = 1;
      disable_channels();
      make_lanes(4'hF, resets + 1, 1, 8, 16 * width + 12);
      begin_lanes();
      fork
        reset_on_edge(0, resets);
        reset_on_edge(1, resets);
        reset_on_edge(2, resets);
        reset_on_edge(3, resets);
      join
      end_lanes(1000);
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < resets; k++)
          check_report(n, k, 32'h8002_0000 | (k % 2) << 16 | k, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF,
                       $sformatf("field %0d, cut by a lane reset", k));
        check_report(n, resets, 32'h8000_0000 | (resets % 2) << 16 | resets, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF,
                     "the field after the last lane reset");
        check_count(n, resets + 1, "in the lane reset sweep");
        check_made_store(n, resets, 8, lane_field_time(n, resets), "after the last lane reset");
      end
      width = case_width;
      height = case_height;
    endtask

    // SLOW FABRIC, PARAMETERS AND STOPPED FIELDS
    // SLOW WRITE RESPONSES
    // The fabric holds every B response back for 1,500 to 2,500 cycles at a time, with 300
    // to 600 cycles between, and a write reaches memory only with its response. AXI orders a
    // read after a write only once the write has its response, so no beat may be read
    // before then, and every field must still come out exactly as the case gives it. The
    // case's lines are long enough that a channel never has 128 bursts waiting for their
    // responses, which would hold its writes back and overflow its lane. One hold of 2,200
    // cycles is placed from line 4 of field 1, so that the last lines of field 1 still wait
    // for their responses when field 2, the first processed field, starts.
    task slow_fabric();
      switch_case("slow_fabric");
      u_memory.quiet_settings();
      u_memory.b_hold_min = 1500;
      u_memory.b_hold_max = 2500;
      u_memory.b_free_min = 300;
      u_memory.b_free_max = 600;
      u_memory.write_on_response = 1;
      $display("write responses held for 1500 to 2500 cycles at a time, writes seen only with their response");
      start_episode();
      wait_lane_cycles(first_lane(), 2);
      wait_lane_line(first_lane(), 1, 4);
      u_memory.b_holding = 1;
      u_memory.b_phase_left = 2200;
      wait_fields(fields);
      finish_episode();
      $display("longest write response hold %0d cycles", u_memory.longest_b_hold);
      if (u_memory.longest_b_hold < 1500) fail("no write response was held for 1500 cycles");
      disable_channels();
      u_memory.quiet_settings();
    endtask

    // LATE WRITE RESPONSES
    // One channel receives fields of one block row, one blanking line apart, and every B
    // response comes 3,000 to 4,000 cycles after the burst's last beat, longer than a field
    // lasts. Fields then fall behind their input and are lost by the rule, and their reports
    // can follow each other faster than an APB read, each one forcing out the one that waits
    // before it. So the bench reads the reports itself and takes what it sees: the field
    // numbers must rise, with none reported twice, up to the last field. Each report must
    // come after the write responses of the field's lines and, for a processed field, of its
    // frame and vectors. A field may be aborted only once field k + 2 has started in the
    // lane, and reports up to the first abort must match the case exactly. Every field store
    // is compared before the lane reuses its buffer. A field lasts about 1,000 cycles, and
    // no field from 2 on can finish its processing, because its first block row waits for
    // the FENCE_DONE of its own lines, more than 3,000 cycles after its end, while field
    // k + 2 starts some 1,100 cycles after it. So at least one field must be lost, and no
    // field from 2 on may be reported processed and whole.
    task late_responses();
      logic [31:0] status, lane_status;
      logic [31:0] stat [0:4];
      logic [31:0] want [0:4];
      int c, lines, last, seen, lost;
      string reports;
      bit tainted;
      real moment;
      switch_case("late_responses");
      c = first_lane();
      enable_mask = 4'd1 << c;
      lines = 8 * height > 540 ? 540 : 8 * height;
      u_memory.quiet_settings();
      u_memory.b_latency_min = 3000;
      u_memory.b_latency_max = 4000;
      start_episode();
      hold_service();
      last = -1;
      seen = 0;
      lost = 0;
      tainted = 0;
      reports = "";
      fork
        // STORES BEFORE REUSE
        for (int j = 0; j < fields; j++) begin
          if (j + 3 < fields) wait_lane_line(c, j + 3, lines - 1);
          else while (!lanes_finished()) @(posedge apb_clk);
          stores.check_stores(c, j, 0, lines);
        end

        // REPORTS
        while (last < fields - 1 && core_cycle < deadline - 1000) begin
          apb_read(REG_IRQ_STATUS, status);
          moment = $realtime;
          if (status[4 + c]) begin
            apb_write(REG_IRQ_STATUS, 32'd1 << (4 + c));
            apb_read(channel_register(c, CH_LANE_STATUS), lane_status);
            fail($sformatf("channel %0d LANE_STATUS %h with late write responses", c, lane_status));
            apb_write(channel_register(c, CH_LANE_STATUS), lane_status);
          end
          if (!status[c]) continue;
          for (int i = 0; i < 5; i++) apb_read(channel_register(c, CH_STAT_FIELD + 12'(4 * i)), stat[i]);
          apb_write(REG_IRQ_STATUS, {16'd0, status[15:12] & (4'd1 << c), 8'd0, 4'd1 << c});
          if (int'(stat[0][15:0]) <= last || int'(stat[0][15:0]) >= fields) begin
            fail($sformatf("channel %0d STAT_FIELD %h after field %0d was reported", c, stat[0], last));
            continue;
          end
          last = int'(stat[0][15:0]);
          seen++;
          reports = {reports, $sformatf(" %h", stat[0])};
          if (last >= 2 && stat[0][18:17] === 2'b10)
            fail($sformatf("channel %0d field %0d reported processed (STAT_FIELD %h), but its lines had no response before field %0d started",
                           c, last, stat[0], last + 2));
          for (int i = 0; i < 5; i++) want[i] = stat_expect[c][5 * last + i];
          if (stat[0][31] !== 1'b1 || stat[0][30:19] !== 0 || stat[0][16] !== want[0][16])
            fail($sformatf("channel %0d STAT_FIELD %h for field %0d of parity %b", c, stat[0], last, want[0][16]));
          // A report forced out over an aborted one leaves bit 12 + c set.
          if (stat[0][17] === 1'b1 && status[12 + c] !== 1'b1)
            fail($sformatf("channel %0d IRQ_STATUS %h at the report of STAT_FIELD %h", c, status, stat[0]));
          if (stat[0][17] !== 1'b1 && status[12 + c] === 1'b1) begin
            lost++;
            tainted = 1;
          end
          if (stat[0][17] === 1'b1) begin
            lost++;
            tainted = 1;
            if (lane_field(c) < last + 2)
              fail($sformatf("channel %0d field %0d reported aborted while the lane was in field %0d", c, last,
                             lane_field(c)));
          end else if (!tainted && last == seen - 1) begin
            for (int i = 0; i < 5; i++)
              if (stat[i] !== want[i])
                fail($sformatf("channel %0d field %0d statistics register %0d reads %h, expected %h", c, last, i,
                               stat[i], want[i]));
            if (want[0][18]) stores.check_frame(c, last, moment);
          end
          if (stat[0][17] !== 1'b1 && stat[0][18] === 1'b1 && (tainted || last != seen - 1))
            check_responses(c, last, moment, 1);
          if (lane_field(c) < last + 4) check_responses(c, last, moment, 0);
        end
      join
      if (last != fields - 1) fail($sformatf("channel %0d reported up to field %0d of %0d", c, last, fields));
      if (lost == 0)
        fail($sformatf("channel %0d lost no field, although each waits longer than two fields for its write responses",
                       c));
      $display("every write response 3000 to 4000 cycles late: %0d of %0d fields reported, %0d lost (STAT_FIELD%s)",
               seen, fields, lost, reports);
      fields_expected[c] = 0;
      finish_episode();
      service_on = 1;
      disable_channels();
      u_memory.quiet_settings();
    endtask

    // Beats of field k's lines, or of its frame and vectors, without their write response at moment.
    function void check_responses(input int c, input int k, input real moment, input bit frame);
      int late;
      logic [31:0] start;
      late = 0;
      for (int col = 0; col < width; col++)
        if (frame) begin
          late += u_memory.late_beats(frame_base[c] + (k % 2) * FRAME_STRIDE + col * 1088 * 40, 16 * height * 40, moment);
        end else begin
          late += u_memory.late_beats(field_base[c] + (k % 4) * FIELD_STRIDE + col * 544 * 40, 8 * height * 40, moment);
          late += u_memory.late_beats(luma_base[c] + (k % 4) * LUMA_STRIDE + col * 544 * 16, 8 * height * 16, moment);
        end
      if (frame)
        for (int r = 0; r < height; r++)
          late += u_memory.late_beats(vector_base[c] + (k % 2) * VECTOR_STRIDE + r * 256, 2 * width, moment);
      if (late > 0)
        fail($sformatf("channel %0d field %0d reported before %0d %s beats had their write response", c, k, late,
                       frame ? "frame or vector" : "field store or luma"));
    endfunction

    // PARAMETERS CHANGED AFTER A DISABLE
    // Channel 0 of the three_rows case runs alone. Its reads are held from four lines before
    // the end of field 2, so that the last two block rows of field 2 are still to be
    // processed, with field 3 queued behind them, when CTRL is cleared in line 12 of field 3
    // and GEOMETRY and both PENALTY registers are rewritten in the next transfers. Both
    // fields must finish with the parameters read at the enable, exactly as the case gives
    // them, and no beat may land outside the buffers of fields 2 and 3.
    task parameters_after_disable();
      int c, k, lines;
      longint held_from;
      real disabled;
      bit [3:0] mask;
      switch_case("three_rows");
      c = 0;
      k = 3;
      mask = enable_mask;
      if (!enable_mask[c] || fields < k + 1) begin
        fail($sformatf("the parameter check needs lane %0d and %0d fields", c, k + 1));
        return;
      end
      lines = lane_field_lines(c, k);
      if (lines > 8 * height) lines = 8 * height;
      if (lines < 14) begin
        fail($sformatf("field %0d of lane %0d has %0d lines, too few to disable the channel in line 12", k, c, lines));
        return;
      end
      enable_mask = 4'd1 << c;
      start_episode();
      wait_lane_cycles(c, 2);

      // FIELD 2 HELD IN PROCESSING
      wait_lane_line(c, k - 1, lines - 4);
      u_memory.ar_hold_left = 1 << 30;
      held_from = core_cycle;
      wait_lane_line(c, k, 12);
      hold_service();
      if (fields_done[c] > k - 1)
        fail($sformatf("channel %0d reported field %0d before its reads were let go", c, k - 1));

      // DISABLE AND NEW PARAMETERS
      last_field[c] = k;
      fields_expected[c] = k + 1;
      disabled = $realtime;
      apb_write(REG_CTRL, 0);
      apb_write(REG_GEOMETRY, 32'h0001_0001);
      apb_write(REG_PENALTY_A, 32'h0000_0FFF);
      apb_write(REG_PENALTY_B, 32'h0000_0000);
      if (lane_field(c) != k || lane_line(c) >= lines - 1)
        fail($sformatf("channel %0d parameters rewritten at line %0d of lane field %0d, not inside field %0d", c,
                       lane_line(c), lane_field(c), k));
      $display("channel %0d disabled at line %0d of field %0d, GEOMETRY 00010001 and new penalties written, reads held for %0d cycles",
               c, lane_line(c), k, core_cycle - held_from);
      u_memory.ar_hold_left = 0;
      service_on = 1;

      wait_fields(k + 1);
      finish_early();
      check_disabled_writes(c, k, disabled, report_moment[c][k], report_moment[c][k - 1], 0,
                            "after the disable and the new parameters");
      enable_mask = mask;
    endtask

    // CHANNEL ENABLED WHILE ANOTHER RUNS
    // The case runs again one channel further along, which puts the penalties case on the
    // two channels that sat disabled in the episode before. The second of them is held
    // until the first has reported field 3, so that blocks with vector reads have been
    // processed in between, and is then enabled with its lane started again from the first
    // word. No register is written after the episode's start, so the late channel must
    // process every field with the GEOMETRY and PENALTY values written then, exactly as the
    // case gives it.
    task late_enable();
      int saved_rotate, first, late, sav;
      saved_rotate = rotate;
      rotate = (saved_rotate + 1) % 4;
      disable_channels();
      if (!load_case()) fail($sformatf("case %s could not be read", case_dir));
      first = first_lane();
      late = enabled_channel(1);
      if (late == first || fields < 4) begin
        fail("the late enable needs two channels and four fields");
        rotate = saved_rotate;
        return;
      end
      start_episode(4'd1 << late);
      while (fields_done[first] < 4) @(posedge apb_clk);

      // LATE CHANNEL FROM THE LANE'S START
      lane_start(late);
      wait_lane_cycles(late, 2);
      next_field[late] = 0;
      last_field[late] = 1 << 30;
      fields_expected[late] = fields;
      enable_moment[late] = $realtime;
      apb_write(REG_CTRL, {28'd0, enable_mask});
      sav = lane_line_start(late, 0, 0);
      if (lane_position(late) > lane_vertical_before(late, sav) - 16)
        fail($sformatf("channel %0d enabled at lane word %0d, too close to the reference before field 0", late,
                       lane_position(late)));
      $display("channels rotated by %0d, channel %0d enabled after channel %0d reported field 3", rotate, late,
               first);
      wait_fields(fields);
      finish_episode();
      rotate = saved_rotate;
    endtask

    // BLOCKS OF A STOPPED FIELD
    // Channel 0 of the three_rows case runs alone. When the first frame burst of block (0, 0) of field 2, the first
    // processed field, is issued, WREADY is held low for 60 cycles, so that the block is
    // caught half written, and the lane is reset, which stops the field while it is still
    // being received. Every block that STAT_WEAVE and STAT_PAIRED count must have all 20
    // frame beats written and answered at the report, exactly as the case gives them, and
    // every block written whole must be counted.
    task stopped_block_writes();
      logic [31:0] status, target;
      logic [31:0] stat [0:4];
      int t, k, counted, whole, missing, late;
      longint reset_cycle;
      real moment;
      bit [3:0] mask;
      switch_case("three_rows");
      t = 0;
      k = 2;
      mask = enable_mask;
      if (!enable_mask[t] || fields < k + 1 || height < 3) begin
        fail($sformatf("the stopped-block check needs lane %0d, %0d fields and three block rows", t, k + 1));
        return;
      end
      enable_mask = 4'd1 << t;
      start_episode();
      wait_lane_cycles(t, 2);

      // STOP IN BLOCK (0, 0)
      wait_fields(k);
      hold_service();
      target = frame_base[t] + (k % 2) * FRAME_STRIDE;
      do @(posedge core_clk);
      while (!(axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_awid == 2'(t) && axi_awaddr == target));
      u_memory.hold_wready_low = 1;
      #1;
      lane_rst_n[t] = 0;
      quiet_time[t] = $realtime;
      abort_field[t] = k;
      taint_from[t] = k;
      good_lines[t] = lane_line(t) - 1;
      quiet_line[t] = lane_line(t) + 1;
      if (lane_field(t) != k)
        fail($sformatf("block (0, 0) of field %0d was written while lane %0d was in field %0d", k, t, lane_field(t)));
      $display("lane %0d reset in line %0d of field %0d, at the first frame burst of block (0, 0)", t, lane_line(t), k);
      repeat (60) @(posedge core_clk);
      u_memory.hold_wready_low = 0;
      #200;
      lane_rst_n[t] = 1;

      // REPORT OF FIELD 2
      status = 0;
      reset_cycle = core_cycle;
      while (status[t] !== 1'b1 && core_cycle < reset_cycle + 20_000) apb_read(REG_IRQ_STATUS, status);
      moment = $realtime;
      if (status[t] !== 1'b1) begin
        fail($sformatf("channel %0d did not report field %0d within 20000 core cycles of its lane reset", t, k));
        service_on = 1;
        wait_fields(fields);
        finish_episode();
        enable_mask = mask;
        return;
      end
      for (int i = 0; i < 5; i++) apb_read(channel_register(t, CH_STAT_FIELD + 12'(4 * i)), stat[i]);
      counted = stat[1] + stat[2];
      $display("channel %0d field %0d stopped with %0d blocks counted (STAT_FIELD %h)", t, k, counted, stat[0]);
      if (stat[0][15:0] !== 16'(k) || stat[0][17] !== 1'b1)
        fail($sformatf("channel %0d STAT_FIELD %h at the report after the lane reset, expected field %0d aborted", t,
                       stat[0], k));
      if (counted > width * height)
        fail($sformatf("channel %0d field %0d counts %0d blocks", t, k, counted));
      else begin
        missing = 0;
        late = 0;
        for (int i = 0; i < counted; i++) begin
          target = frame_base[t] + (k % 2) * FRAME_STRIDE + ((i % width) * 1088 + 16 * (i / width)) * 40;
          missing += 20 - u_memory.touched_after(target, 640, episode_time);
          late += u_memory.late_beats(target, 640, moment);
        end
        if (missing > 0)
          fail($sformatf("channel %0d field %0d: STAT_WEAVE %0d and STAT_PAIRED %0d count %0d blocks, but %0d of their frame beats were not written",
                         t, k, stat[1], stat[2], counted, missing));
        if (late > 0)
          fail($sformatf("channel %0d field %0d: %0d frame beats of its counted blocks had no write response at the report",
                         t, k, late));
        stores.check_finished(t, k, counted);
        whole = stores.finished_blocks(t, k);
        if (whole != counted)
          fail($sformatf("channel %0d field %0d: %0d blocks written whole, but STAT_WEAVE and STAT_PAIRED count %0d", t,
                         k, whole, counted));
      end
      // The channel stops after field 2, whose report comes before the lane has left it.
      if (lane_field(t) != k) fail($sformatf("lane %0d left field %0d before its report", t, k));
      last_field[t] = k;
      fields_expected[t] = k + 1;
      apb_write(REG_CTRL, 0);
      field_done(t, moment, status[12 + t]);
      apb_write(REG_IRQ_STATUS, {16'd0, status[15:12] & (4'd1 << t), 8'd0, 4'd1 << t});
      service_on = 1;
      finish_early();
      enable_mask = mask;
    endtask

    // Ends an episode once its fields are reported, without playing the lanes to their end.
    task finish_early();
      set_deadline(200_000);
      repeat (1000) @(posedge core_clk);
      wait (apb_lock == 0);
      for (int c = 0; c < 4; c++) begin
        if (!enable_mask[c]) continue;
        stores.run_deferred(c, 1 << 30);
        if (fields_done[c] != fields_expected[c])
          fail($sformatf("channel %0d finished %0d fields of %0d", c, fields_done[c], fields_expected[c]));
      end
    endtask

    // VECTOR READS OF A STOPPED FIELD
    // At W = 1 and H = 2 the lane leaves field 2, the first processed field, at the SAV of its
    // line 15 for the blanking line with V = 1 that opens field 3. Field 2 must be reported
    // aborted with no block, so the upper candidate of block (1, 0) is never read in it. The
    // channel is then enabled again at W = 4, where no read of the stopped field may leave,
    // and fields 0 and 1 must be reported whole.
    task stopped_vector_reads();
      int n, case_width, case_height;
      bit [3:0] mask;
      n = first_lane();
      mask = enable_mask;
      case_width = width;
      case_height = height;
      disable_channels();
      width = 1;
      height = 2;
      make_lanes(4'd1 << n, 4, 1, 16, 32);
      begin_lanes();
      wait_lane_cycles(n, 2);
      if (!lane_cut(n, 2, 15)) fail($sformatf("lane %0d field 2 cannot be cut at line 15", n));

      wait_reports(n, 4, 20_000, "at W = 1");
      check_report(n, 0, 32'h8000_0000, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 0 at W = 1");
      check_report(n, 1, 32'h8001_0001, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 1 at W = 1");
      check_report(n, 2, 32'h8006_0002, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 2 at W = 1, cut after 15 lines");
      check_report(n, 3, 32'h8001_0003, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 3 at W = 1");
      if (got_blocks[n].size() > 2 && got_blocks[n][2] != 0)
        fail($sformatf("channel %0d counts %0d blocks in field 2, which was cut before its first block row",
                       n, got_blocks[n][2]));
      end_lanes(1000);
      check_count(n, 4, "at W = 1");

      width = 4;
      make_lanes(4'd1 << n, 2, 1, 16, 76);
      begin_lanes();
      wait_reports(n, 2, 20_000, "at W = 4");
      check_report(n, 0, 32'h8000_0000, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 0 after the stopped field");
      check_report(n, 1, 32'h8001_0001, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 1 after the stopped field");
      end_lanes(1000);
      check_count(n, 2, "at W = 4");
      $display("lane %0d: field 2 cut after 15 lines at W = 1, then two fields at W = 4", n);

      width = case_width;
      height = case_height;
      enable_mask = mask;
    endtask

    // LANE CLOCK STOPS
    // Keeps the lane clock of lane n low from its next falling edge for the given core cycles.
    task stop_lane_clock(input int n, input int cycles);
      lane_stopped[n] = 1;
      repeat (cycles) @(posedge core_clk);
      lane_stopped[n] = 0;
    endtask

    // Three fields of Lf lines. The lane clock stops for 8,400 core cycles right after the edge
    // that samples the XYZ of the TRS with V = 1 that ends field 1, and again after pixel 8 of
    // line Lf / 2 of field 2. The pixels and the TRS held back leave only when the clock runs
    // again, so fields 1 and 2 must be aborted with LANE_STATUS bit 2.
    task stopped_lane_clock();
      int n, lines;
      real sampled;
      n = first_lane();
      lines = 8 * height;
      if (lines > 64) begin
        fail("the stopped lane clock episode needs H of 8 or less");
        return;
      end
      disable_channels();
      make_lanes(4'd1 << n, 3, 2, lines, 16 * width + 48);
      begin_lanes();

      // STOP AFTER THE ENDING REFERENCE
      wait_lane_line(n, 1, lines - 1);
      sampled = lane_vertical_sampled(n);
      while (lane_vertical_sampled(n) == sampled) begin
        @(posedge lane_clk[n]);
        #0.1;
      end
      $display("lane %0d: clock stopped after the ending reference of field 1 was sampled at %0.3f ns", n,
               lane_vertical_sampled(n));
      stop_lane_clock(n, 8400);

      // STOP IN MID-LINE
      wait_lane_line(n, 2, lines / 2);
      repeat (12) @(posedge lane_clk[n]);
      #0.1;
      $display("lane %0d: clock stopped in line %0d of field 2", n, lane_line(n));
      stop_lane_clock(n, 8400);

      wait_reports(n, 3, 40_000, "after the lane clock stops");
      check_report(n, 0, 32'h8000_0000, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, "field 0");
      check_report(n, 1, 32'h8003_0001, 32'hFFFF_FFFF, 32'h4, 32'hF, "field 1, clock stopped after its ending TRS");
      check_report(n, 2, 32'h8002_0002, 32'hFFFF_FFFF, 32'h4, 32'hF, "field 2, clock stopped in mid-line");
      end_lanes(1000);
      check_count(n, 3, "with two lane clock stops");
    endtask

    // PARAMETERS BEHIND A FIELD
    // The first channel of the workload case runs alone. Its reads are held from the last
    // lines of field k = 3 on, and the lane pauses after the TRS that ends the field. CTRL is
    // then cleared, GEOMETRY written with W and H halved and CTRL set again, so that lane field
    // 4 becomes field 0 of the new enable while field 3 still waits for its reads. Field 3's
    // frame and vectors must be those of the case's W and H, and field 0 must be reported.
    task geometry_behind_field(input string name);
      int c, k, lines;
      bit [3:0] mask;
      logic [31:0] status, stat;
      switch_case(name);
      c = first_lane();
      k = fields - 2;
      mask = enable_mask;
      if (k < 3 || width < 2 || height < 2) begin
        fail("the geometry rewrite needs five fields, W and H of 2 or more");
        return;
      end
      lines = lane_field_lines(c, k);
      if (lines > 8 * height) lines = 8 * height;
      enable_mask = 4'd1 << c;
      start_episode();
      last_field[c] = k;
      fields_expected[c] = k + 1;

      // READS HELD OVER THE FIELD'S END
      wait_lane_line(c, k, lines - 2);
      while (fields_done[c] < k && lane_field(c) == k) @(posedge apb_clk);
      u_memory.ar_hold_left = 1 << 30;
      while (lane_position(c) < lane_field_end(c, k) + 4) @(posedge lane_clk[c]);
      lane_pause(c, 600);
      wait_lane_cycles(c, 64);
      hold_service();
      if (fields_done[c] != k)
        fail($sformatf("channel %0d had reported %0d fields when field %0d ended, expected %0d", c, fields_done[c],
                       k, k));

      // DISABLE, NEW GEOMETRY, ENABLE
      apb_write(REG_CTRL, 0);
      apb_write(REG_GEOMETRY, {9'd0, 7'(height / 2), 9'd0, 7'(width / 2)});
      apb_write(REG_CTRL, {28'd0, enable_mask});
      $display("channel %0d: GEOMETRY %0d x %0d written and the channel enabled again behind field %0d", c,
               width / 2, height / 2, k);

      // FIELD K AFTER THE NEXT FIELD'S START
      wait_lane_line(c, k + 1, 2);
      repeat (200) @(posedge core_clk);
      u_memory.ar_hold_left = 0;
      service_on = 1;
      wait_fields(k + 1);
      hold_service();

      // FIELD 0 OF THE NEW ENABLE
      while (!lanes_finished()) @(posedge apb_clk);
      status = 0;
      for (int i = 0; i < 100 && status[c] !== 1'b1; i++) begin
        repeat (50) @(posedge core_clk);
        apb_read(REG_IRQ_STATUS, status);
      end
      apb_read(channel_register(c, CH_STAT_FIELD), stat);
      if (status[c] !== 1'b1 || stat !== {1'b1, 13'd0, stat[17:16], 16'd0} || stat[17] !== 1'b0)
        fail($sformatf("channel %0d after lane field %0d: IRQ_STATUS %h and STAT_FIELD %h, expected field 0 reported whole",
                       c, k + 1, status, stat));
      apb_write(REG_IRQ_STATUS, 32'hFFFF);
      disable_channels();
      for (int n = 0; n < 4; n++) apb_write(channel_register(n, CH_LANE_STATUS), 32'hF);
      apb_write(REG_IRQ_STATUS, 32'hFFFF);
      service_on = 1;
      enable_mask = mask;
    endtask

    // BLOCK SLOT CASES
    // The workload's episode on a case of its own, with the read latencies given by
    // plusargs. Only the channel and field of the longest slot show at the ports.
    task test_slot();
      int low, high, reported, aborted;
      if (!$value$plusargs("read_latency_min=%d", low)) low = 12;
      if (!$value$plusargs("read_latency_max=%d", high)) high = 24;
      u_memory.read_latency_min = low;
      u_memory.read_latency_max = high;
      u_memory.b_latency_min = 4;
      u_memory.b_latency_max = 16;
      u_memory.interleave = 1;
      $display("reads answered %0d to %0d cycles after AR", low, high);
      if (u_memory.vector_latency > 0)
        $display("vector-plane reads answered %0d to %0d cycles after AR", u_memory.vector_latency,
                 u_memory.vector_latency_max > u_memory.vector_latency ? u_memory.vector_latency_max : u_memory.vector_latency);
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < MAX_FIELDS; k++) slot_cycles[c][k] = 0;
      block_cycles_max = 0;
      passes_min = 1 << 30;
      slot_channel = -1;
      slot_field = -1;
      workload_episode(0);

      // FIELDS AND SLOTS
      // A field lost by falling behind is reported aborted, and a field never reported
      // leaves fewer reported than delivered.
      for (int c = 0; c < 4; c++) begin
        if (!enable_mask[c]) continue;
        for (int k = 2; k < fields; k++)
          if (field_aborted[c][k]) $display("channel %0d field %0d: aborted", c, k);
          else if (slot_cycles[c][k] == 0) $display("channel %0d field %0d: no block slot measured", c, k);
          else $display("channel %0d field %0d: longest block slot %0d core cycles", c, k, slot_cycles[c][k]);
        reported = 0;
        aborted = 0;
        for (int k = 0; k < fields; k++) begin
          if (report_moment[c][k] > 0.0) reported++;
          if (field_aborted[c][k]) aborted++;
        end
        $display("FIELDS channel %0d: %0d delivered, %0d reported, %0d aborted", c, fields_expected[c], reported,
                 aborted);
      end
      $display("SLOT %s: longest block slot %0d core cycles, channel %0d field %0d", case_dir, block_cycles_max,
               slot_channel, slot_field);
      $display("FIGURE block_cycles %0d", block_cycles_max);
      if (block_cycles_max > 290) fail($sformatf("longest block slot %0d core cycles, the limit is 290", block_cycles_max));
    endtask

    // LOST AND DROPPED FIELDS
    // OVERFLOW OVER TWO FIELD STARTS
    // Seven fields of hold_height() block rows are played at the case's W. AXI writes are
    // refused for the last hold_lines() lines of field 1 until field 3 has two lines, so the
    // lane overflows in field 1 and is still dropping when fields 2 and 3 start. Both must be
    // taken and numbered with the parity of their own SAV, and fields 1 to 3 must be reported
    // aborted and fields 4 to 6 with their own numbers.
    // Once the writes are accepted, fields 1, 2 and 3 end and abort within a few cycles, and
    // no write is pending between their FENCEs, so the third report can force out the second
    // before an APB read sees the first. Either field 1 or field 2 may therefore be missing
    // from the reports read, but not both. The overflows of fields 1 to 3 may reach
    // LANE_STATUS with any of their reports, so bit 3 is required by the first of them read.
    task overflow_two_starts();
      int n, lines, from, case_height, index, k, previous;
      logic [31:0] want [0:6];
      bit seen [0:6];
      bit overflow_seen;
      real held;
      n = first_lane();
      case_height = height;
      height = hold_height();
      lines = 8 * height > 540 ? 540 : 8 * height;
      from = hold_start(lines);
      disable_channels();
      make_lanes(4'd1 << n, 7, 1, lines, 16 * width + 16);
      begin_lanes();

      wait_lane_line(n, 1, from);
      held = $realtime;
      u_memory.hold_wready_low = 1;
      u_memory.aw_low_percent = 100;
      wait_lane_line(n, 3, 2);
      u_memory.hold_wready_low = 0;
      u_memory.aw_low_percent = 0;
      $display("AXI writes refused from line %0d of field 1 to line 2 of field 3 (%0d lines a field), %0.1f ns",
               from, lines, $realtime - held);

      // EXPECTED REPORTS
      want = '{32'h8000_0000, 32'h8003_0001, 32'h8002_0002, 32'h8003_0003, 32'h8000_0004, 32'h8001_0005,
               32'h8004_0006};
      seen = '{default: 1'b0};
      overflow_seen = 0;
      previous = -1;
      while (!lanes_finished()) @(posedge apb_clk);
      for (int i = 0; i < LAST_REPORT_CYCLES; i++) begin
        if (got_stat[n].size() > 0 && got_stat[n][got_stat[n].size() - 1][15:0] >= 6) break;
        @(posedge core_clk);
      end
      end_lanes(1000);
      for (index = 0; index < got_stat[n].size(); index++) begin
        k = got_stat[n][index][15:0];
        if (k <= previous || k > 6) begin
          fail($sformatf("channel %0d report %0d: STAT_FIELD %h after field %0d", n, index, got_stat[n][index],
                         previous));
          continue;
        end
        previous = k;
        seen[k] = 1;
        check_gathered(n, index, want[k], 32'hFFFF_FFFF, 0, k >= 1 && k <= 3 ? 32'hFFFF_FFF7 : 32'hFFFF_FFFF,
                       $sformatf("field %0d", k));
        if (k >= 1 && k <= 3 && !overflow_seen && got_lane[n][index][3] !== 1'b1)
          fail($sformatf("channel %0d report %0d: field %0d reported with LANE_STATUS %h before bit 3 was seen", n,
                         index, k, got_lane[n][index]));
        if (got_lane[n][index][3] === 1'b1) overflow_seen = 1;
      end
      for (k = 0; k < 7; k++)
        if (!seen[k] && !(k == 1 && seen[2]) && !(k == 2 && seen[1]))
          fail($sformatf("channel %0d: no report of field %0d around an overflow over two field starts", n, k));
      if (!seen[1] || !seen[2])
        $display("channel %0d: the report of field %0d was forced out before it could be read", n, seen[1] ? 2 : 1);
      if (total_errors() > 0) list_reports(n);
      height = case_height;
    endtask

    // SLOW WRITE RESPONSES ON MADE FIELDS
    // Fields of one block row with 8 words of line blanking and one blanking line between
    // them last about 900 core cycles at W = 2, and every B response comes 1,500 to 3,000
    // cycles after the burst's last beat, so fields fall behind and are lost. Each field must
    // still be reported once, in order, with its own number and parity. Whether a field is
    // lost depends on the response times, so bit 17 is not compared, and the report's
    // IRQ_STATUS bits must agree with it.
    task begin_slow_lanes();
      u_memory.quiet_settings();
      u_memory.b_latency_min = 1500;
      u_memory.b_latency_max = 3000;
      start_episode();
      hold_service();
      write_irq_enable(16'hF00F);
      start_gathering();
    endtask

    // The lost fields that wait are reported one per FENCE_DONE, which waits for the write
    // responses of the lane's lines. Once the lane is idle they would follow each other within
    // tens of cycles, and a third report forces out the one that waits faster than an APB
    // read. So the lane goes on with further fields, whose responses come after 300 to 400
    // cycles, twice the time that a report takes to read, and stops at the end of the first
    // field f by which every field up to f - 2 has been reported. Lane field skipped is not
    // taken, and stop returns the lane's last field.
    task drain_slow_lanes(input int n, input int skipped, output int stop);
      int f, reported;
      u_memory.b_latency_min = 300;
      u_memory.b_latency_max = 400;
      stop = lane_scan(n, 0) - 1;
      for (f = lane_field(n); lane_field_end(n, f) < lane_words[n]; f++) begin
        while (lane_position(n) < lane_field_end(n, f) + 4) @(posedge lane_clk[n]);
        reported = f - 1 - (f - 2 >= skipped ? 1 : 0);
        if (got_stat[n].size() >= reported) begin
          lane_start_from(n, lane_words[n]);
          stop = f;
          $display("channel %0d: reports caught up by the end of lane field %0d, the lane stops there", n, f);
          wait_lane_cycles(n, 2);
          return;
        end
      end
      fail($sformatf("channel %0d made %0d reports by the last field of its lane, the backlog of lost fields never drained",
                     n, got_stat[n].size()));
    endtask

    // As check_report, but a lane event that reaches the top between the reads of IRQ_STATUS
    // and LANE_STATUS shows in LANE_STATUS at one report and in IRQ_STATUS bit 4 + c at the
    // next, so bit 4 + c is matched against LANE_STATUS of the report and its neighbour.
    function void check_gathered(input int c, input int index, input logic [31:0] stat, input logic [31:0] stat_mask,
                                 input logic [31:0] lane, input logic [31:0] lane_mask, input string what);
      logic [15:0] irq;
      bit lane_event, lane_before, irq_after;
      if (index >= got_stat[c].size()) begin
        fail($sformatf("channel %0d: no report %0d (%s)", c, index, what));
        return;
      end
      if ((got_stat[c][index] & stat_mask) !== (stat & stat_mask))
        fail($sformatf("channel %0d report %0d (%s): STAT_FIELD %h, expected %h in bits %h", c, index, what,
                       got_stat[c][index], stat, stat_mask));
      if ((got_lane[c][index] & lane_mask) !== (lane & lane_mask))
        fail($sformatf("channel %0d report %0d (%s): LANE_STATUS %h, expected %h in bits %h", c, index, what,
                       got_lane[c][index], lane, lane_mask));
      irq = got_irq[c][index] >> c;
      lane_event = got_lane[c][index][3:0] != 0;
      lane_before = index > 0 && got_lane[c][index - 1][3:0] != 0;
      irq_after = index + 1 >= got_stat[c].size() || got_irq[c][index + 1][4 + c];
      if (irq[0] !== 1'b1 || irq[8] !== 1'b0 || irq[12] !== got_stat[c][index][17]
          || (irq[4] && !lane_event && !lane_before) || (lane_event && !irq[4] && !irq_after))
        fail($sformatf("channel %0d report %0d (%s): IRQ_STATUS bits %h with STAT_FIELD %h and LANE_STATUS %h", c, index,
                       what, got_irq[c][index], got_stat[c][index], got_lane[c][index]));
    endfunction

    function void check_numbered(input int c, input int index, input int k, input bit parity, input logic [31:0] lane,
                                 input logic [31:0] lane_mask, input string what);
      check_gathered(c, index, {1'b1, 14'd0, parity, 16'(k)}, 32'hFFF9_FFFF, lane, lane_mask, what);
      if (index < got_stat[c].size() && got_stat[c][index][18] && k < 2)
        fail($sformatf("channel %0d report %0d (%s): STAT_FIELD %h marks field %0d processed", c, index, what,
                       got_stat[c][index], k));
    endfunction

    function void list_reports(input int c);
      for (int i = 0; i < got_stat[c].size(); i++)
        $display("channel %0d report %0d: STAT_FIELD %h LANE_STATUS %h IRQ_STATUS bits %h", c, i, got_stat[c][i],
                 got_lane[c][i], got_irq[c][i]);
    endfunction

    // LOST FIELDS ACROSS A NEW ENABLE
    // CTRL is cleared in field 6, 7 or 8 and set again in the middle of the next lane field,
    // which is therefore not taken. Every field of the old enable must be reported, the lost
    // ones aborted, before field 0 of the new enable, whose fields follow from the lane field
    // after the skipped one.
    task lost_fields_across_enable();
      int n, lines, last, count, stop;
      n = first_lane();
      lines = 8 * height > 540 ? 540 : 8 * height;
      last = 6 + $urandom_range(2, 0);
      disable_channels();
      make_lanes(4'd1 << n, last + 24, 1, lines, 16 * width + 16);
      begin_slow_lanes();

      wait_lane_line(n, last, lines / 2);
      apb_write(REG_CTRL, 0);
      wait_lane_line(n, last + 1, lines / 2);
      apb_write(REG_CTRL, {28'd0, 4'd1 << n});
      $display("channel %0d disabled in field %0d and enabled again in the middle of lane field %0d", n, last,
               last + 1);
      wait_lane_line(n, last + 3, 0);
      drain_slow_lanes(n, last + 1, stop);

      count = stop;
      while (!lanes_finished()) @(posedge apb_clk);
      wait_reports(n, count, 20_000, "after the last field");
      for (int k = 0; k <= last; k++) check_numbered(n, k, k, k % 2, 0, 32'hFFFF_FFFF, "old enable");
      for (int k = 0; k < count - last - 1; k++)
        check_numbered(n, last + 1 + k, k, (last + 2 + k) % 2, 0, 32'hFFFF_FFFF, "new enable");
      end_lanes(100);
      if (got_stat[n].size() != count || total_errors() > 0) list_reports(n);
      check_count(n, count, "across a new enable with slow write responses");
      u_memory.quiet_settings();
    endtask

    // LANE EVENTS OF LOST FIELDS
    // As above without the disable, and field j of the first eight carries j mod 4 bad TRS
    // in the blanking of its first line, ahead of its first SAV. LANE_STATUS is cleared at
    // every report, and a field's events may reach it before an earlier field is reported, so
    // the counts read up to each field's report must hold at least those of the field and the
    // fields before it, and all that the lane sent must be counted by the last report.
    task lost_field_lane_events();
      int n, lines, count, sent, counted, stop;
      n = first_lane();
      lines = 8 * height > 540 ? 540 : 8 * height;
      disable_channels();
      make_lanes(4'd1 << n, 22, 1, lines, 16 * width + 16);
      for (int j = 7; j > 0; j--)
        if (j % 4 != 0 && !lane_bad_trs(n, lane_line_start(n, j, 0), j % 4, 1)) return;
      begin_slow_lanes();

      wait_lane_line(n, 8, 0);
      drain_slow_lanes(n, 1 << 30, stop);

      count = stop + 1;
      while (!lanes_finished()) @(posedge apb_clk);
      wait_reports(n, count, 20_000, "after the last field");
      sent = 0;
      counted = 0;
      for (int k = 0; k < count && k < got_stat[n].size(); k++) begin
        if (k < 8) sent += k % 4;
        counted += got_lane[n][k][31:16];
        check_numbered(n, k, k, k % 2, 0, 32'h0000_FFFE, "with bad TRS ahead of it");
        if (counted < sent)
          fail($sformatf("channel %0d: %0d bad TRS counted by the report of field %0d (STAT_FIELD %h), %0d sent up to it",
                         n, counted, k, got_stat[n][k], sent));
      end
      end_lanes(100);
      if (counted != lane_scan(n, 1))
        fail($sformatf("channel %0d counted %0d bad TRS in all, the lane sent %0d", n, counted, lane_scan(n, 1)));
      if (got_stat[n].size() != count || total_errors() > 0) list_reports(n);
      check_count(n, count, "with bad TRS and slow write responses");
      u_memory.quiet_settings();
    endtask

    // REPORTS AROUND AN OVERFLOW
    // Seven fields of hold_height() block rows at the case's W, with lines half as long again
    // as at the 1080i rate. AXI writes and write addresses are refused for the last
    // hold_lines() lines of field 1 until field 3 has two lines, so fields 2 and 3 start while
    // the lane drops and find no room by their first pixel. Field 3 still ends only at its own
    // TRS with V = 1, so no report of it may be read before the lane has sent that TRS, and
    // field 2's report must wait behind field 1's until bit c is cleared. Every field is read
    // once, in order, and fields 1 to 3 are aborted with LANE_STATUS bit 3.
    task overflow_report_order();
      int n, lines, from, rate_words, line_words, index, k, checked, case_height;
      logic [31:0] want [0:6];
      bit overflow_seen;
      real held;
      n = first_lane();
      if (width > 3) begin
        fail($sformatf("the overflow report episode needs W of 3 or less, the case has %0d", width));
        return;
      end
      case_height = height;
      height = hold_height();
      lines = 8 * height > 540 ? 540 : 8 * height;
      from = hold_start(lines);
      rate_words = (2200 * 16 * width + 1919) / 1920;
      line_words = 3 * rate_words / 2;
      disable_channels();
      make_lanes(4'd1 << n, 7, 2, lines, line_words);
      begin_lanes();
      u_memory.b_latency_min = 4;
      u_memory.b_latency_max = 16;

      wait_lane_line(n, 1, from);
      held = $realtime;
      u_memory.hold_wready_low = 1;
      u_memory.aw_low_percent = 100;
      wait_lane_line(n, 3, 2);
      u_memory.hold_wready_low = 0;
      u_memory.aw_low_percent = 0;
      $display("AXI writes refused from line %0d of field 1 to line 2 of field 3 (%0d lines of %0d words), %0.1f ns",
               from, lines, line_words, $realtime - held);

      // FIELD 3 ENDS AT ITS OWN TRS
      checked = 0;
      while (lane_position(n) < lane_field_end(n, 3) + 4) begin
        @(posedge core_clk);
        for (index = checked; index < got_stat[n].size(); index++)
          if (got_stat[n][index][15:0] >= 3)
            fail($sformatf("channel %0d: STAT_FIELD %h read at %0.1f ns, before the lane has sent the TRS with V = 1 %s",
                           n, got_stat[n][index], $realtime, "that ends field 3"));
        checked = got_stat[n].size();
      end
      $display("channel %0d: field 3 ended by the lane at %0.1f ns, %0d reports read by then", n, $realtime,
               got_stat[n].size());

      // EXPECTED REPORTS
      want = '{32'h8000_0000, 32'h8003_0001, 32'h8002_0002, 32'h8003_0003, 32'h8000_0004, 32'h8001_0005,
               32'h8004_0006};
      while (!lanes_finished()) @(posedge apb_clk);
      wait_reports(n, 7, LAST_REPORT_CYCLES, "after the lane's last word");
      end_lanes(1000);
      overflow_seen = 0;
      for (index = 0; index < got_stat[n].size() && index < 7; index++) begin
        k = got_stat[n][index][15:0];
        if (k != index) begin
          fail($sformatf("channel %0d report %0d: STAT_FIELD %h, expected field %0d, so a report was lost", n, index,
                         got_stat[n][index], index));
          break;
        end
        check_gathered(n, index, want[k], 32'hFFFF_FFFF, 0, k >= 1 && k <= 3 ? 32'hFFFF_FFF7 : 32'hFFFF_FFFF,
                       $sformatf("field %0d", k));
        if (k >= 1 && k <= 3 && !overflow_seen && got_lane[n][index][3] !== 1'b1)
          fail($sformatf("channel %0d report %0d: field %0d reported with LANE_STATUS %h before bit 3 was seen", n,
                         index, k, got_lane[n][index]));
        if (got_lane[n][index][3] === 1'b1) overflow_seen = 1;
      end
      check_count(n, 7, "around an overflow whose next two fields start while the lane drops");
      if (total_errors() > 0) list_reports(n);
      height = case_height;
    endtask
  endclass

  bench_sequences sequences = new;

  initial begin
    forever begin
      @(posedge apb_clk);
      if (service_on && lane_holds == 0 && apb_rst_n === 1'b1 && apb_irq === 1'b1) begin
        service_busy = 1;
        sequences.service_interrupts();
        service_busy = 0;
      end
    end
  end

  // Reports of the episodes on made fields are gathered by their own loop.
  initial begin
    forever begin
      @(posedge apb_clk);
      if (gathering && apb_rst_n === 1'b1 && apb_irq === 1'b1) begin
        gather_busy = 1;
        sequences.gather_reports();
        gather_busy = 0;
      end
    end
  end

  // MAIN
  initial begin
    errors = 0;
    frames_checked = 0;
    stores_checked = 0;
    block_cycles_max = 0;
    passes_min = 1 << 30;
    measure_slots = 0;
    apb_lock = 0;
    core_rst_n = 0;
    apb_rst_n = 0;
    for (int n = 0; n < 4; n++) lane_rst_n[n] = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
    clocks_ready = 0;
    for (int c = 0; c < 4; c++) begin
      next_field[c] = 0;
      fields_done[c] = 0;
      last_field[c] = 1 << 30;
      lane_offset[c] = 0;
      deferred[c].delete();
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    // Runs without a case of their own take one of the generated ones.
    if (!$value$plusargs("case=%s", case_dir))
      case (test_name)
        "stalls", "resets_alone": case_dir = "workload";
        "overflow":               case_dir = "penalties";
        "resets_min":             case_dir = "psf_mixed";
        "core_reset_axi":         case_dir = "edges";
        default:                  case_dir = test_name;
      endcase
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
    case_dir = {cases_root, "/", case_dir};
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rotate=%d", rotate)) rotate = 0;
    if (rotate < 0 || rotate > 3) begin
      $display("BENCH FAIL rotate must be 0 to 3");
      $finish;
    end
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));
    $display("test %s, case %s, seed %0d, channels rotated by %0d", test_name, case_dir, seed, rotate);

    if (!load_case()) begin
      $display("BENCH FAIL case %s could not be read", case_dir);
      $finish;
    end
    for (int n = 0; n < 4; n++)
      if (enable_mask[n]) begin
        $display("lane %0d: %0d words, %0d fields, %0d bad timing references, %0d short lines, %0d stops", n,
                 lane_words[n], lane_scan(n, 0), lane_scan(n, 1), lane_scan(n, 2), lane_scan(n, 3));
        if (case_flags[0] == 0 && lane_scan(n, 1) + lane_scan(n, 2) > 0)
          fail($sformatf("lane %0d file holds lane errors that the case flags do not announce", n));
      end
    for (int n = 0; n < 4; n++) begin
      lane_half[n] = lane_period_ps / 2000.0;
      lane_phase[n] = 0.7 + 2.9 * n + $urandom_range(900, 0) / 1000.0;
    end
    clocks_ready = 1;

    // All resets together at their minimum length in the resets_min run.
    #(test_name == "resets_min" ? 200.0 : 400.0);
    core_rst_n = 1;
    apb_rst_n = 1;
    for (int n = 0; n < 4; n++) lane_rst_n[n] = 1;
    sequences.wait_core_ready();
    sequences.check_defaults(!case_flags[0]);
    sequences.check_register_access();

    case (test_name)
      "workload":       sequences.test_workload();
      "stalls":         sequences.test_stalls();
      "overflow": begin
        sequences.test_overflow();
        sequences.overflow_at_field_start();
        sequences.overflow_two_starts();
        sequences.overflow_report_order();
      end
      "resets_alone": begin
        sequences.test_resets_alone();
        sequences.parameters_after_disable();
        sequences.stopped_block_writes();
      end
      "resets_min": begin
        sequences.test_resets_min();
        sequences.reset_sweep();
      end
      "core_reset_axi": sequences.test_core_reset_axi();
      "penalties": begin
        sequences.test_axi_errors();
        sequences.late_enable();
        sequences.slow_fabric();
      end
      "lane_errors": begin
        sequences.test_lane_errors();
        sequences.no_pixel_timer();
        sequences.stopped_lane_clock();
        sequences.search_after_reset();
        sequences.late_responses();
        sequences.lost_fields_across_enable();
        sequences.lost_field_lane_events();
      end
      "psf_mixed": begin
        sequences.test_disable();
        sequences.disable_before_start();
        sequences.geometry_behind_field("workload");
      end
      "full_height":    sequences.test_plain();
      "slot":           sequences.test_slot();
      "residues": begin
        sequences.test_plain();
        sequences.stopped_vector_reads();
      end
      "edges": begin
        sequences.test_plain();
        sequences.aborted_sweep(54);
        sequences.aborted_bit_left_set();
        sequences.release_edges();
      end
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d frames and %0d field stores compared", frames_checked, stores_checked);
    finish_run();
  end

endmodule
