`timescale 1ns/1ps

module dei_top_scan_tb;

  localparam int CHAINS = 9;

  // CLOCKS
  // Each domain shifts at its own rate, so a chain that crossed between
  // them would drop or repeat bits.
  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic       apb_clk = 1'b0;

  always #10 core_clk = ~core_clk;
  always #15 lane_clk[0] = ~lane_clk[0];
  always #16 lane_clk[1] = ~lane_clk[1];
  always #17 lane_clk[2] = ~lane_clk[2];
  always #18 lane_clk[3] = ~lane_clk[3];
  always #25 apb_clk = ~apb_clk;

  // DESIGN
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;

  dei_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .lane0_clk   (lane_clk[0]),
    .lane1_clk   (lane_clk[1]),
    .lane2_clk   (lane_clk[2]),
    .lane3_clk   (lane_clk[3]),
    .lane0_rst_n (1'b1),
    .lane1_rst_n (1'b1),
    .lane2_rst_n (1'b1),
    .lane3_rst_n (1'b1),
    .lane0_data  ('0),
    .lane1_data  ('0),
    .lane2_data  ('0),
    .lane3_data  ('0),
    .axi_awid    (),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_awsize  (),
    .axi_awburst (),
    .axi_awvalid (),
    .axi_awready (1'b0),
    .axi_wdata   (),
    .axi_wstrb   (),
    .axi_wlast   (),
    .axi_wvalid  (),
    .axi_wready  (1'b0),
    .axi_bid     ('0),
    .axi_bresp   ('0),
    .axi_bvalid  (1'b0),
    .axi_bready  (),
    .axi_arid    (),
    .axi_araddr  (),
    .axi_arlen   (),
    .axi_arsize  (),
    .axi_arburst (),
    .axi_arvalid (),
    .axi_arready (1'b0),
    .axi_rid     ('0),
    .axi_rdata   ('0),
    .axi_rresp   ('0),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_pstrb   ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .apb_irq     (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAINS
  for (genvar index = 0; index < 4; index++) begin : g_core
    scan_chain_check #(.CHAIN(index), .CLOCK("core_clk")) u_chain (
      .clk(core_clk), .scan_out(scan_out[index]), .scan_in(scan_in[index]),
      .done(done[index]), .failed(failed[index])
    );
  end

  scan_chain_check #(.CHAIN(4), .CLOCK("lane0_clk")) u_chain4 (
    .clk(lane_clk[0]), .scan_out(scan_out[4]), .scan_in(scan_in[4]), .done(done[4]), .failed(failed[4])
  );

  scan_chain_check #(.CHAIN(5), .CLOCK("lane1_clk")) u_chain5 (
    .clk(lane_clk[1]), .scan_out(scan_out[5]), .scan_in(scan_in[5]), .done(done[5]), .failed(failed[5])
  );

  scan_chain_check #(.CHAIN(6), .CLOCK("lane2_clk")) u_chain6 (
    .clk(lane_clk[2]), .scan_out(scan_out[6]), .scan_in(scan_in[6]), .done(done[6]), .failed(failed[6])
  );

  scan_chain_check #(.CHAIN(7), .CLOCK("lane3_clk")) u_chain7 (
    .clk(lane_clk[3]), .scan_out(scan_out[7]), .scan_in(scan_in[7]), .done(done[7]), .failed(failed[7])
  );

  scan_chain_check #(.CHAIN(8), .CLOCK("apb_clk")) u_chain8 (
    .clk(apb_clk), .scan_out(scan_out[8]), .scan_in(scan_in[8]), .done(done[8]), .failed(failed[8])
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
