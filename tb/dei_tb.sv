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
    forever #10 apb_clk = ~apb_clk;
  end

  for (genvar n = 0; n < 4; n++) begin : lane_clock
    initial begin
      lane_clk[n] = 0;
      wait (clocks_ready);
      #(lane_phase[n]);
      forever #(lane_half[n]) lane_clk[n] = ~lane_clk[n];
    end
  end

  // CASE
  string       test_name;
  string       case_dir;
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
  int          frames_checked;
  int          stores_checked;
  int          block_cycles_max;
  int          passes_min;
  bit          service_on = 0;
  bit          service_busy = 0;
  bit          measure_slots = 0;
  int          spurious_run = 0;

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
      if (apb_rst_n !== 1'b1) apb_answer_lost = 1;
      #1;
      apb_penable = 1;
      while (!apb_answer_lost) begin
        @(posedge apb_clk);
        if (apb_rst_n !== 1'b1) begin
          apb_answer_lost = 1;
        end else if (apb_pready === 1'b1) begin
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
      expect_register(REG_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE");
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
      apb_write(REG_IRQ_ENABLE, 0);
    endtask

    // INTERRUPT HANDLING
    task field_done(input int c, input real moment);
      logic [31:0] stat [0:4];
      logic [31:0] want [0:4];
      int k, source;
      bit aborted, processed, exact;
      for (int i = 0; i < 5; i++) apb_read(channel_register(c, CH_STAT_FIELD + 12'(4 * i)), stat[i]);
      k = stat[0][15:0];
      if (stat[0][31] !== 1'b1) fail($sformatf("channel %0d STAT_FIELD %h not valid at its interrupt", c, stat[0]));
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
          if (stat[4][31:16] > block_cycles_max) block_cycles_max = stat[4][31:16];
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
      bit slverr, lost;
      int waits;
      real moment;
      apb_transfer(0, REG_IRQ_STATUS, 0, 0, status, slverr, waits, lost);
      moment = $realtime;
      if (lost || slverr || !service_on) return;
      if (status[31:12] !== 0) fail($sformatf("IRQ_STATUS reserved bits set: %h", status));
      if (status[11:0] == 0) begin
        spurious_run++;
        if (spurious_run == 3) fail("apb_irq stays high with IRQ_STATUS clear");
        return;
      end
      spurious_run = 0;

      // Error bits are cleared before their status is read, so that an error raised in
      // between interrupts again. A field bit is cleared only after the statistics are read,
      // because clearing it lets the next finished field into them.
      if (status[11:4] != 0) apb_write(REG_IRQ_STATUS, {20'd0, status[11:4], 4'd0});
      for (int c = 0; c < 4; c++) begin
        if (status[c]) begin
          if (!enable_mask[c]) fail($sformatf("field interrupt from disabled channel %0d", c));
          else field_done(c, moment);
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
      if (status[3:0] != 0) apb_write(REG_IRQ_STATUS, {28'd0, status[3:0]});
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
      apb_write(REG_IRQ_STATUS, 32'hFFF);
      apb_write(REG_IRQ_ENABLE, 32'hFFF);
      apb_write(REG_PERF_CLEAR, 0);
      expect_register(REG_GEOMETRY, {9'd0, height[6:0], 9'd0, width[6:0]}, "GEOMETRY");
      expect_register(REG_PENALTY_A, params[2] & 32'h0FFF_0FFF, "PENALTY_A");
      expect_register(REG_PENALTY_B, params[3] & 32'h0FFF_0FFF, "PENALTY_B");
      for (int c = 0; c < 4; c++)
        expect_register(channel_register(c, CH_FRAME_BASE), frame_base[c] & 32'hFFFF_F000, "FRAME_BASE");
    endtask

    task start_episode();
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
        if (enable_mask[c]) begin
          trs_expected[c] = lane_scan(c, 1);
          if (lane_scan(c, 1) > 0) lane_bits_required[c][0] = 1;
          if (lane_scan(c, 2) > 0) lane_bits_required[c][1] = 1;
          if (lane_scan(c, 3) > 0) lane_bits_required[c][2] = 1;
          lane_bits_allowed[c] = lane_bits_required[c];
          if (lane_scan(c, 4) > 0) lane_bits_allowed[c][2] = 1;
        end
      end
      program_registers();
      episode_time = $realtime;
      for (int c = 0; c < 4; c++) enable_moment[c] = episode_time;
      u_memory.idle_required = 0;
      apb_write(REG_CTRL, {28'd0, enable_mask});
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
    task core_reset(input real length, input bit probe);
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
      if (probe) access_after_reset("core_rst_n");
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
          #(length);
          apb_rst_n = 1;
        end
      join
      if (!lost && !slverr && data !== ID_VALUE) fail($sformatf("read cut by an APB reset returned %h", data));
      access_after_reset("apb_rst_n");
      wait_core_ready();
      service_on = 1;
    endtask

    // Lane reset at a given line of a field, released a few words before that line's SAV.
    task lane_reset_before_line(input int n, input int field, input int line);
      int target;
      target = lane_line_start(n, field, line) - 20;
      while (lane_position(n) < target) @(posedge lane_clk[n]);
      #1;
      lane_rst_n[n] = 0;
      quiet_time[n] = $realtime;
      abort_field[n] = field;
      taint_from[n] = field;
      good_lines[n] = line - 1;
      quiet_line[n] = line;
      wait_lane_cycles(n, 15);
      #1;
      lane_rst_n[n] = 1;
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
      case_dir = {"tests/cases/", name};
      $display("case %s", case_dir);
      if (!load_case()) fail($sformatf("case %s could not be read", case_dir));
    endtask

    // TESTS
    task test_plain();
      string next_case;
      start_episode();
      wait_fields(fields);
      finish_episode();
      if ($value$plusargs("then=%s", next_case)) begin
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
    task fall_behind(input int k, input int trap_row, input string trap, input bit catch_up = 0);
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
      u_memory.ar_hold_left = 0;
      u_memory.ar_trapped = 0;

      wait_fields(k + 2);
      for (int c = 0; c < 4; c++)
        if (enable_mask[c] && abort_field[c] == k) begin
          stores.check_finished(c, k, finished[c]);
          stores.check_abandoned(c, k, finished[c] + 1);
        end
      wait_fields(fields);
      finish_episode();
    endtask

    task test_workload();
      logic [31:0] cycles, busy, bypass, parked;
      longint reads_before, reads_start, cycles_start, read_cycles;
      real busy_share, bypass_share;
      u_memory.read_latency_min = 12;
      u_memory.read_latency_max = 24;
      u_memory.b_latency_min = 4;
      u_memory.b_latency_max = 12;
      u_memory.interleave = 1;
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
      $display("FIGURE buffer_busy_pct %0d", int'(busy_share));
      $display("FIGURE bypass_pct %0d", int'(bypass_share));
      $display("FIGURE block_cycles %0d", block_cycles_max);
      $display("FIGURE passes %0d", passes_min);
      if (block_cycles_max > 290) fail($sformatf("longest block slot %0d core cycles, the limit is 290", block_cycles_max));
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
          do @(posedge core_clk);
          while (!(axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_awid == 2'(t) && axi_awaddr == target));
          $display("reads and writes refused for %0d cycles from %0.1f ns, in the last block row of field %0d", stall,
                   $realtime, k);
          u_memory.ar_hold_left = stall;
          u_memory.hold_wready_low = 1;
          repeat (stall) @(posedge core_clk);
          u_memory.hold_wready_low = 0;
        end
      join
      slot_floor[t][k] = stall * 3 / 4;
    endtask

    task test_stalls();
      u_memory.aw_low_percent = 20;
      u_memory.ar_low_percent = 30;
      u_memory.ar_hold_percent = 2;
      u_memory.write_stalls = 1;
      u_memory.r_gap_percent = 25;
      u_memory.read_latency_min = 8;
      u_memory.read_latency_max = 40;
      u_memory.long_latency_percent = 3;
      u_memory.b_latency_min = 2;
      u_memory.b_latency_max = 60;
      u_memory.interleave = 1;
      start_episode();
      // the channel that meets the stall is taken in turn
      for (int k = 2; k < 4 && k < fields - 1; k++) long_stall(k, enabled_channel(k - 2), 5000);
      wait_fields(fields);
      finish_episode();
      $display("longest WREADY-low run %0d cycles", u_memory.longest_wready_low);
      if (u_memory.longest_wready_low < 80) fail("no long write stall was made");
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
      core_reset(1000.0, 1);
      check_defaults(!case_flags[0]);
      start_episode();
      wait_fields(fields);
      finish_episode();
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
    // behind in a middle row of that case. A read is taken as the reference only when it
    // has at least 12 beats, so that the reset points cover a long burst whichever read
    // comes first.
    task test_core_reset_axi();
      int points, offset;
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

      // The middle row is held at its luma, because a Y/C read of the row above can start
      // inside the Y/C trap where it is split at a 4 KB boundary.
      if ($value$plusargs("behind=%s", other_case)) begin
        switch_case(other_case);
        fall_behind(2, height / 2, "luma");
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
      wait_fields(fields);
      finish_episode();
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
    endtask
  endclass

  bench_sequences sequences = new;

  initial begin
    forever begin
      @(posedge apb_clk);
      if (service_on && apb_rst_n === 1'b1 && apb_irq === 1'b1) begin
        service_busy = 1;
        sequences.service_interrupts();
        service_busy = 0;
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
    case_dir = {"tests/cases/", case_dir};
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
      "overflow":       sequences.test_overflow();
      "resets_alone":   sequences.test_resets_alone();
      "resets_min":     sequences.test_resets_min();
      "core_reset_axi": sequences.test_core_reset_axi();
      "penalties":      sequences.test_axi_errors();
      "lane_errors":    sequences.test_lane_errors();
      "psf_mixed":      sequences.test_disable();
      "full_height", "residues", "edges": sequences.test_plain();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d frames and %0d field stores compared", frames_checked, stores_checked);
    finish_run();
  end

endmodule
