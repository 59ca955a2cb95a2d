module unit_pair (clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire _1_;
  wire _2_;
  wire q;

  sg13g2_nand2_1 _3_ (.Y(_1_), .A(a), .B(b));
  sg13g2_inv_3 _4_ (.Y(_2_), .A(_1_));
  sg13g2_dfrbpq_1 \u_core.u_stage.q_reg$_DFF_P_  (.Q(q), .CLK(clk), .D(_2_), .RESET_B(rst_n));
  sg13g2_buf_2 rebuffer1 (.X(y), .A(q));
  sg13g2_fill_2 FILLER_0_0 ();
endmodule
