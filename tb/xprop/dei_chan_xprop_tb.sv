`timescale 1ns/1ps

// Reset and idle run of dei_chan in four states that fails on any unknown chain valid.
module dei_chan_xprop_tb;

  localparam int RUN_CYCLES = 400;
  localparam realtime RESET_RELEASE = 300ns;
  localparam realtime RESET_SEEN = 25ns;
  localparam realtime TIME_LIMIT = 20us;

  localparam logic [1:0] KIND_PARAM = 2'd0;
  localparam logic [2:0] KIND_PULL = 3'd1;

  `include "xprop_checks.svh"

  // CLOCKS
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;

  always #3.367ns core_clk = ~core_clk;

  initial begin
    #1.1ns forever #6.734ns lane_clk = ~lane_clk;
  end

  // RESETS
  // +skip_reset=NAME keeps that reset high from time 0, to show the check
  // failing.
  logic  core_rst_n;
  logic  lane_rst_n;
  string skipped = "";
  bit    in_reset = 1'b0;
  bit    running = 1'b0;

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    core_rst_n = (skipped == "core_rst_n");
    lane_rst_n = (skipped == "lane_rst_n");
    if (skipped != "") begin
      $display("xprop: %s is never asserted", skipped);
    end

    #(RESET_SEEN);
    in_reset = 1'b1;

    #(RESET_RELEASE - RESET_SEEN);
    in_reset = 1'b0;
    running = 1'b1;
    core_rst_n = 1'b1;
    #2.6ns lane_rst_n = 1'b1;
  end

  logic [19:0] lane_data;

  xprop_lane_idle u_lane (
    .clk  (lane_clk),
    .data (lane_data)
  );

  // CHAIN INPUTS
  logic         dn_in_valid = 1'b0;
  logic [1:0]   dn_in_hop = '0;
  logic [1:0]   dn_in_stream = '0;
  logic [255:0] dn_in_data = '0;
  logic         dn_in_side_valid = 1'b0;
  logic [1:0]   dn_in_side_hop = '0;
  logic [1:0]   dn_in_side_kind = '0;
  logic [5:0]   dn_in_side_addr = '0;
  logic [31:0]  dn_in_side_data = '0;
  logic         up_in_valid = 1'b0;
  logic [1:0]   up_in_chan = '0;
  logic         up_in_first = 1'b0;
  logic         up_in_last = 1'b0;
  logic [31:0]  up_in_addr = '0;
  logic [31:0]  up_in_strb = '0;
  logic [255:0] up_in_data = '0;
  logic         up_in_side_valid = 1'b0;
  logic [1:0]   up_in_side_chan = '0;
  logic [2:0]   up_in_side_kind = '0;
  logic [47:0]  up_in_side_data = '0;

  // CHAIN OUTPUTS
  logic         dn_out_valid;
  logic [1:0]   dn_out_hop;
  logic [1:0]   dn_out_stream;
  logic [255:0] dn_out_data;
  logic         dn_out_side_valid;
  logic [1:0]   dn_out_side_hop;
  logic [1:0]   dn_out_side_kind;
  logic [5:0]   dn_out_side_addr;
  logic [31:0]  dn_out_side_data;
  logic         up_out_valid;
  logic [1:0]   up_out_chan;
  logic         up_out_first;
  logic         up_out_last;
  logic [31:0]  up_out_addr;
  logic [31:0]  up_out_strb;
  logic [255:0] up_out_data;
  logic         up_out_side_valid;
  logic [1:0]   up_out_side_chan;
  logic [2:0]   up_out_side_kind;
  logic [47:0]  up_out_side_data;
  logic [1:0]   scan_out;

  dei_chan u_dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .lane_data         (lane_data),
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
    .up_stall          (1'b0),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out)
  );

  // CHECKS
  int core_cycles = 0;
  int dn_beats = 0;
  int dn_sides = 0;
  int up_beats = 0;
  int up_sides = 0;

  always @(negedge core_clk) begin
    if (in_reset) begin
      check_value("dn_out_valid", dn_out_valid, 1'b0);
      check_value("dn_out_side_valid", dn_out_side_valid, 1'b0);
      check_value("up_out_valid", up_out_valid, 1'b0);
      check_value("up_out_side_valid", up_out_side_valid, 1'b0);
    end else if (running) begin
      check_known("dn_out_valid", dn_out_valid);
      check_known("dn_out_side_valid", dn_out_side_valid);
      check_known("up_out_valid", up_out_valid);
      check_known("up_out_side_valid", up_out_side_valid);
      core_cycles++;
      dn_beats += int'(dn_out_valid === 1'b1);
      dn_sides += int'(dn_out_side_valid === 1'b1);
      up_beats += int'(up_out_valid === 1'b1);
      up_sides += int'(up_out_side_valid === 1'b1);
    end

    // The scan outputs are defined in shift mode only.
    if (in_reset || running) begin
      check_payload("dn_out_hop", dn_out_valid, dn_out_hop);
      check_payload("dn_out_stream", dn_out_valid, dn_out_stream);
      check_payload("dn_out_data", dn_out_valid, dn_out_data);
      check_payload("dn_out_side_hop", dn_out_side_valid, dn_out_side_hop);
      check_payload("dn_out_side_kind", dn_out_side_valid, dn_out_side_kind);
      check_payload("dn_out_side_addr", dn_out_side_valid, dn_out_side_addr);
      check_payload("dn_out_side_data", dn_out_side_valid, dn_out_side_data);
      check_payload("up_out_chan", up_out_valid, up_out_chan);
      check_payload("up_out_first", up_out_valid, up_out_first);
      check_payload("up_out_last", up_out_valid, up_out_last);
      check_payload("up_out_addr", up_out_valid, up_out_addr);
      check_payload("up_out_strb", up_out_valid, up_out_strb);
      check_payload("up_out_data", up_out_valid, up_out_data);
      check_payload("up_out_side_chan", up_out_side_valid, up_out_side_chan);
      check_payload("up_out_side_kind", up_out_side_valid, up_out_side_kind);
      check_payload("up_out_side_data", up_out_side_valid, up_out_side_data);
    end
  end

  // CHAIN TRAFFIC
  // The parameters that the top sends after a reset, then one beat and one
  // side message passing through in each direction.
  task automatic send_param(input logic [1:0] hop, input logic [5:0] number, input logic [31:0] value);
    @(posedge core_clk);
    dn_in_side_valid <= 1'b1;
    dn_in_side_hop <= hop;
    dn_in_side_kind <= KIND_PARAM;
    dn_in_side_addr <= number;
    dn_in_side_data <= value;
    @(posedge core_clk);
    dn_in_side_valid <= 1'b0;
  endtask

  initial begin
    wait (running);
    repeat (10) @(posedge core_clk);

    send_param(2'd0, 6'd0, 32'd0);
    send_param(2'd0, 6'd1, 32'd0);
    send_param(2'd0, 6'd2, 32'h0044_0078);
    send_param(2'd0, 6'd3, 32'h0010_0000);
    send_param(2'd0, 6'd4, 32'h0040_0020);
    send_param(2'd1, 6'd1, 32'd0);

    @(posedge core_clk);
    dn_in_valid <= 1'b1;
    dn_in_hop <= 2'd1;
    dn_in_stream <= 2'd2;
    dn_in_data <= {8{32'h5A5A_0F0F}};
    up_in_valid <= 1'b1;
    up_in_chan <= 2'd1;
    up_in_first <= 1'b1;
    up_in_last <= 1'b1;
    up_in_addr <= 32'h4000_0020;
    up_in_strb <= '1;
    up_in_data <= {8{32'hC3C3_1234}};
    up_in_side_valid <= 1'b1;
    up_in_side_chan <= 2'd1;
    up_in_side_kind <= KIND_PULL;
    up_in_side_data <= '0;
    @(posedge core_clk);
    dn_in_valid <= 1'b0;
    up_in_valid <= 1'b0;
    up_in_side_valid <= 1'b0;

    wait (core_cycles >= RUN_CYCLES);

    // Payloads are checked only while their valid is high, so every output
    // lane must have carried something.
    $display("xprop dei_chan: %0d down beats, %0d down side messages, %0d up beats, %0d up side messages passed on",
             dn_beats, dn_sides, up_beats, up_sides);
    if (dn_beats == 0 || dn_sides == 0 || up_beats == 0 || up_sides == 0) begin
      record_bad("chain traffic", "did not pass through");
    end
    finish_run("dei_chan", core_cycles);
  end

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "xprop dei_chan: no end within %0t", TIME_LIMIT);
  end

endmodule
