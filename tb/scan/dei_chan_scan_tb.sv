`timescale 1ns/1ps

module dei_chan_scan_tb;

  localparam int CHAINS = 2;

  // CLOCKS
  // Each domain shifts at its own rate, so a chain that crossed between
  // them would drop or repeat bits.
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;

  always #10 core_clk = ~core_clk;
  always #15 lane_clk = ~lane_clk;

  // DESIGN
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;

  dei_chan dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .lane_clk         (lane_clk),
    .lane_rst_n       (1'b1),
    .lane_data        ('0),
    .dn_in_valid      (1'b0),
    .dn_in_hop        ('0),
    .dn_in_stream     ('0),
    .dn_in_data       ('0),
    .dn_in_side_valid (1'b0),
    .dn_in_side_hop   ('0),
    .dn_in_side_kind  ('0),
    .dn_in_side_addr  ('0),
    .dn_in_side_data  ('0),
    .dn_out_valid     (),
    .dn_out_hop       (),
    .dn_out_stream    (),
    .dn_out_data      (),
    .dn_out_side_valid(),
    .dn_out_side_hop  (),
    .dn_out_side_kind (),
    .dn_out_side_addr (),
    .dn_out_side_data (),
    .up_in_valid      (1'b0),
    .up_in_chan       ('0),
    .up_in_first      (1'b0),
    .up_in_last       (1'b0),
    .up_in_addr       ('0),
    .up_in_strb       ('0),
    .up_in_data       ('0),
    .up_in_side_valid (1'b0),
    .up_in_side_chan  ('0),
    .up_in_side_kind  ('0),
    .up_in_side_data  ('0),
    .up_out_valid     (),
    .up_out_chan      (),
    .up_out_first     (),
    .up_out_last      (),
    .up_out_addr      (),
    .up_out_strb      (),
    .up_out_data      (),
    .up_out_side_valid(),
    .up_out_side_chan (),
    .up_out_side_kind (),
    .up_out_side_data (),
    .up_stall         (1'b0),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CHAINS
  scan_chain_check #(.CHAIN(0), .CLOCK("core_clk")) u_chain0 (
    .clk(core_clk), .scan_out(scan_out[0]), .scan_in(scan_in[0]), .done(done[0]), .failed(failed[0])
  );

  scan_chain_check #(.CHAIN(1), .CLOCK("lane_clk")) u_chain1 (
    .clk(lane_clk), .scan_out(scan_out[1]), .scan_in(scan_in[1]), .done(done[1]), .failed(failed[1])
  );

  // RESULT
  initial begin
    wait (&done);
    if (|failed) begin
      $display("scan shift: %0d of %0d chains failed", $countones(failed), CHAINS);
      $error("scan shift failed");
    end else begin
      $display("scan shift: all %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
