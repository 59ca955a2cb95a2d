`timescale 1ns/1ps

// Reset and idle run of dei_top in four states that fails on any unknown control output.
module dei_top_xprop_tb;

  localparam int RUN_CYCLES = 400;            // core cycles checked before the register reads
  localparam realtime RESET_RELEASE = 300ns;
  localparam realtime RESET_SEEN = 25ns;      // every clock has had a rising edge
  localparam realtime TIME_LIMIT = 20us;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_GEOMETRY = 12'h010;
  localparam logic [11:0] REG_PENALTY_A = 12'h014;
  localparam logic [11:0] REG_PENALTY_B = 12'h018;
  localparam logic [11:0] REG_PERF_CYCLES = 12'h020;
  localparam logic [11:0] REG_UNUSED = 12'h03C;
  localparam logic [11:0] REG_CH0_FIELD_BASE = 12'h100;
  localparam logic [11:0] REG_CH2_LANE_STATUS = 12'h1A4;
  localparam logic [11:0] REG_CH3_STAT_FIELD = 12'h1D0;

  `include "xprop_checks.svh"

  // CLOCKS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [3:0] lane_clk = '0;

  always #3.367ns core_clk = ~core_clk;
  always #10ns apb_clk = ~apb_clk;

  // Lane 1 runs at 74.25/1.001 MHz, the others at 74.25 MHz with their own phases.
  initial begin
    #1.1ns forever #6.734ns lane_clk[0] = ~lane_clk[0];
  end
  initial begin
    #2.3ns forever #6.741ns lane_clk[1] = ~lane_clk[1];
  end
  initial begin
    #4.9ns forever #6.734ns lane_clk[2] = ~lane_clk[2];
  end
  initial begin
    #6.2ns forever #6.734ns lane_clk[3] = ~lane_clk[3];
  end

  // RESETS
  // Every reset starts unknown and falls at time 0. +skip_reset=NAME keeps
  // that one high instead, to show the check failing.
  logic       core_rst_n;
  logic       apb_rst_n;
  logic [3:0] lane_rst_n;
  string      skipped = "";
  bit         in_reset = 1'b0;
  bit         running = 1'b0;

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    core_rst_n = (skipped == "core_rst_n");
    apb_rst_n = (skipped == "apb_rst_n");
    for (int n = 0; n < 4; n++) begin
      lane_rst_n[n] = (skipped == $sformatf("lane%0d_rst_n", n));
    end
    if (skipped != "") begin
      $display("xprop: %s is never asserted", skipped);
    end

    #(RESET_SEEN);
    in_reset = 1'b1;

    // Release between clock edges, each reset at its own time
    #(RESET_RELEASE - RESET_SEEN);
    in_reset = 1'b0;
    running = 1'b1;
    core_rst_n = 1'b1;
    #1.3ns lane_rst_n[0] = 1'b1;
    #1.1ns lane_rst_n[1] = 1'b1;
    #2.9ns lane_rst_n[2] = 1'b1;
    #0.7ns lane_rst_n[3] = 1'b1;
    #3.1ns apb_rst_n = 1'b1;
  end

  // LANES
  logic [19:0] lane_data [4];

  for (genvar n = 0; n < 4; n++) begin : g_lane
    xprop_lane_idle u_lane (
      .clk  (lane_clk[n]),
      .data (lane_data[n])
    );
  end

  // AXI SUBORDINATE
  // The subordinate is always ready and never responds, because an idle
  // design issues nothing.
  logic [1:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [1:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_rready;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic [8:0] scan_out;

  dei_top u_dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane1_clk   (lane_clk[1]),
    .lane2_clk   (lane_clk[2]),
    .lane3_clk   (lane_clk[3]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane0_data  (lane_data[0]),
    .lane1_data  (lane_data[1]),
    .lane2_data  (lane_data[2]),
    .lane3_data  (lane_data[3]),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b1),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b1),
    .axi_bid     (2'd0),
    .axi_bresp   (2'd0),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
    .axi_rid     (2'd0),
    .axi_rdata   (256'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // CORE-SIDE CHECKS
  // AxID, AxLEN and WLAST are payload, defined only with their valid, and
  // the scan outputs only in shift mode. Outputs are sampled mid-cycle. In reset the valids and readies must
  // be low, because no transfer is offered or accepted there.
  int core_cycles = 0;

  always @(negedge core_clk) begin
    if (in_reset || running) begin
      check_value("axi_awsize", axi_awsize, 3'b101);
      check_value("axi_awburst", axi_awburst, 2'b01);
      check_value("axi_arsize", axi_arsize, 3'b101);
      check_value("axi_arburst", axi_arburst, 2'b01);
      check_payload("axi_awid", axi_awvalid, axi_awid);
      check_payload("axi_awlen", axi_awvalid, axi_awlen);
      check_payload("axi_awaddr", axi_awvalid, axi_awaddr);
      check_payload("axi_wlast", axi_wvalid, axi_wlast);
      check_payload("axi_arid", axi_arvalid, axi_arid);
      check_payload("axi_arlen", axi_arvalid, axi_arlen);
      check_payload("axi_wdata", axi_wvalid, axi_wdata);
      check_payload("axi_wstrb", axi_wvalid, axi_wstrb);
      check_payload("axi_araddr", axi_arvalid, axi_araddr);
    end

    if (in_reset) begin
      check_value("axi_awvalid", axi_awvalid, 1'b0);
      check_value("axi_wvalid", axi_wvalid, 1'b0);
      check_value("axi_arvalid", axi_arvalid, 1'b0);
      check_value("axi_bready", axi_bready, 1'b0);
      check_value("axi_rready", axi_rready, 1'b0);
    end else if (running) begin
      check_known("axi_awvalid", axi_awvalid);
      check_known("axi_wvalid", axi_wvalid);
      check_known("axi_arvalid", axi_arvalid);
      check_known("axi_bready", axi_bready);
      check_known("axi_rready", axi_rready);
      core_cycles++;
    end
  end

  // APB-SIDE CHECKS
  always @(negedge apb_clk) begin
    if (in_reset) begin
      check_value("apb_pready", apb_pready, 1'b0);
      check_known("apb_pslverr", apb_pslverr);
      check_value("apb_irq", apb_irq, 1'b0);
    end else if (running) begin
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
      check_known("apb_irq", apb_irq);
    end
  end

  // REGISTER READS
  // Transfers start on the rising edge and end at the edge that samples
  // PREADY high.
  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input bit compare);
    int waited = 0;
    logic [31:0] data;
    logic error;

    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    $display("xprop dei_top: read 0x%03h = %h, PSLVERR %b, after %0d cycles", address, data, error, waited);

    if (apb_pready !== 1'b1) begin
      record_bad($sformatf("read of 0x%03h", address), "never ended");
      return;
    end
    check_known($sformatf("apb_prdata of 0x%03h", address), data);
    check_value($sformatf("apb_pslverr of 0x%03h", address), error, 1'b0);
    if (compare) begin
      check_value($sformatf("apb_prdata of 0x%03h", address), data, expected);
    end
  endtask

  initial begin
    wait (running);
    repeat (RUN_CYCLES) @(posedge core_clk);

    apb_read(REG_ID, 32'h4445_4901, 1'b1);
    apb_read(REG_CTRL, 32'd0, 1'b1);
    apb_read(REG_IRQ_STATUS, 32'd0, 1'b1);
    apb_read(REG_IRQ_ENABLE, 32'd0, 1'b1);
    apb_read(REG_GEOMETRY, 32'h0044_0078, 1'b1);
    apb_read(REG_PENALTY_A, 32'h0010_0000, 1'b1);
    apb_read(REG_PENALTY_B, 32'h0040_0020, 1'b1);
    apb_read(REG_PERF_CYCLES, 32'd0, 1'b0);
    apb_read(REG_UNUSED, 32'd0, 1'b1);
    apb_read(REG_CH0_FIELD_BASE, 32'd0, 1'b1);
    apb_read(REG_CH2_LANE_STATUS, 32'd0, 1'b1);
    apb_read(REG_CH3_STAT_FIELD, 32'd0, 1'b1);

    repeat (20) @(posedge core_clk);
    finish_run("dei_top", core_cycles);
  end

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "xprop dei_top: no end within %0t", TIME_LIMIT);
  end

endmodule
