# CLOCKS
# The tester shifts every domain at 25 MHz.
set shift_period 40.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period $shift_period [get_ports lane${lane}_clk]
}
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
set apb_io [at_mean_arrival apb_clk]

# CORE_CLK PORTS
set core_inputs [get_ports -filter "direction == input" {axi_* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports -filter "direction == output" {axi_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_io -max 10.0 $core_inputs
set_input_delay {*}$core_io -min 0.0 $core_inputs
set_output_delay {*}$core_io -max 10.0 $core_outputs
set_output_delay {*}$core_io -min 0.0 $core_outputs

# LANEN_CLK PORTS
foreach lane {0 1 2 3} {
    set lane_io [at_mean_arrival lane${lane}_clk]
    set chain [expr {4 + $lane}]
    set lane_inputs [get_ports "lane${lane}_data* scan_in\[$chain\]"]
    set_input_delay {*}$lane_io -max 10.0 $lane_inputs
    set_input_delay {*}$lane_io -min 0.0 $lane_inputs
    set_output_delay {*}$lane_io -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$lane_io -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# APB_CLK PORTS
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* scan_in[8]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq scan_out[8]}]
set_input_delay {*}$apb_io -max 10.0 $apb_inputs
set_input_delay {*}$apb_io -min 0.0 $apb_inputs
set_output_delay {*}$apb_io -max 10.0 $apb_outputs
set_output_delay {*}$apb_io -min 0.0 $apb_outputs

# RESETS
# With the synchronizers bypassed the reset pins reach the flops directly.
# They are held steady while shifting, so only a bound of one period is kept.
set resets [get_ports {core_rst_n lane*_rst_n apb_rst_n}]
# As in func, the resets count from the clock edge itself.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0.0 [get_ports apb_rst_n]
foreach lane {0 1 2 3} {
    set_input_delay -clock lane${lane}_clk 0.0 [get_ports lane${lane}_rst_n]
}
set_max_delay -ignore_clock_latency $shift_period -from $resets
# Steady while shifting, see the bound above.
set_false_path -hold -from $resets
# The partitions' reset pins end inside their own synchronizers, which the
# timing views do not show, so the same bound is set at the pins.
set_max_delay -ignore_clock_latency $shift_period -to [get_pins {u_chan*/core_rst_n u_chan*/lane_rst_n}]
# Asynchronous assertion into the partitions, see the bound above.
set_false_path -hold -to [get_pins {u_chan*/core_rst_n u_chan*/lane_rst_n}]

# CROSSINGS
# Each scan chain stays in its own domain, so the only paths between the
# APB and core domains are the functional crossings of the APB handshake,
# which the shift does not use. They keep a bound of one period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Same crossings in the other direction.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold between unrelated clocks means nothing; the bounds above stay.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks means nothing; the bounds above stay.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
