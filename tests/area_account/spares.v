module unit_pair (clk, rst_n, scan_en, a, b, y);
  input clk;
  input rst_n;
  input scan_en;
  input a;
  input b;
  output y;
  wire _1_;
  wire _2_;
  wire q;
  wire spare_0_0_tie_0;
  wire spare_0_0_sdfrbpq_1_0_q;

  sg13g2_nand2_1 _3_ (.Y(_1_), .A(a), .B(b));
  sg13g2_inv_1 _4_ (.Y(_2_), .A(_1_));
  sg13g2_dfrbpq_1 \u_core.u_stage.q_reg$_DFF_P_  (.Q(q), .CLK(clk), .D(_2_), .RESET_B(rst_n));
  sg13g2_buf_2 rebuffer1 (.X(y), .A(q));
  sg13g2_tielo spare_0_0_tie_0 (.L_LO(spare_0_0_tie_0));
  sg13g2_nand2_1 spare_0_0_nand2_1_0 (.A(spare_0_0_tie_0), .B(spare_0_0_tie_0));
  sg13g2_sdfrbpq_1 spare_0_0_sdfrbpq_1_0 (.Q(spare_0_0_sdfrbpq_1_0_q), .CLK(clk), .D(spare_0_0_tie_0),
    .RESET_B(rst_n), .SCD(q), .SCE(scan_en));
  sg13g2_antennanp spare_0_0_antennanp_0 ();
  sg13g2_fill_2 FILLER_0_0 ();
endmodule
