source constraints/dei_top_func.sdc

# A setup uncertainty of 3 ns on every lane clock, far beyond the slack of
# the lane capture, so the flat timing must fail on it.
set_clock_uncertainty -setup 3.0 [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]
