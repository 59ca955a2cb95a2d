# CLOCKS
# The tester shifts every domain at 25 MHz.
set shift_period 40.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name lane_clk -period $shift_period [get_ports lane_clk]

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {core_clk lane_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk lane_clk}]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed, resets come from the pins.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set lane_io [at_mean_arrival lane_clk]

# CORE_CLK PORTS
set core_inputs [get_ports {dn_in_* up_in_* up_stall scan_in[0]}]
set_input_delay {*}$core_io -max 10.0 $core_inputs
set_input_delay {*}$core_io -min 0.0 $core_inputs
set core_outputs [get_ports {dn_out_* up_out_* scan_out[0]}]
set_output_delay {*}$core_io -max 10.0 $core_outputs
set_output_delay {*}$core_io -min 0.0 $core_outputs

# LANE_CLK PORTS
set lane_inputs [get_ports {lane_data[*] scan_in[1]}]
set_input_delay {*}$lane_io -max 10.0 $lane_inputs
set_input_delay {*}$lane_io -min 0.0 $lane_inputs
set_output_delay {*}$lane_io -max 10.0 [get_ports {scan_out[1]}]
set_output_delay {*}$lane_io -min 0.0 [get_ports {scan_out[1]}]

# RESETS
# With the synchronizers bypassed the reset pins reach the flops directly.
# They are held steady while shifting, so only a bound of one period is kept.
set_input_delay {*}$core_io 0.0 [get_ports core_rst_n]
set_input_delay {*}$lane_io 0.0 [get_ports lane_rst_n]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {core_rst_n lane_rst_n}]
# Steady while shifting, see the bound above.
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# CROSSINGS
# Each scan chain stays in its own domain, so the only paths between the
# lane and core domains are the functional crossings of the lane FIFO,
# which the shift does not use. They keep a bound of one period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks lane_clk] -to [get_clocks core_clk]
# Same crossings in the other direction.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks lane_clk]
# Hold between unrelated clocks means nothing; the bounds above stay.
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks means nothing; the bounds above stay.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
