# CLOCKS
set core_period 6.734
set lane_period 13.468
set apb_period 20.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period $lane_period [get_ports lane${lane}_clk]
}
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

set lane_clocks [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $lane_period}] $lane_clocks
set_clock_uncertainty -setup [expr {0.03 * $apb_period}] [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: no shift.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in use.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports -filter "direction == output" axi_*]

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set apb_io [at_mean_arrival apb_clk]

# CORE_CLK: AXI4 MANAGER
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_io -max 2.7 $axi_inputs
set_input_delay {*}$core_io -min 0.0 $axi_inputs
set_output_delay {*}$core_io -max 2.7 $axi_outputs
set_output_delay {*}$core_io -min 0.0 $axi_outputs

# CORE_CLK: SCAN CHAINS 0 TO 3
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_io -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core_io -min 0.0 $core_scan_in
set_output_delay {*}$core_io -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_io -min 0.0 $core_scan_out

# LANEN_CLK: LANE DATA AND SCAN CHAINS 4 TO 7
# Lane data is valid from 2.2 ns before to 1.6 ns after each rising edge at
# the lane clock pin, so the window counts from the pin, not from the tree.
foreach lane {0 1 2 3} {
    set lane_data [get_ports lane${lane}_data*]
    set_input_delay -clock lane${lane}_clk -max [expr {$lane_period - 2.2}] $lane_data
    set_input_delay -clock lane${lane}_clk -min 1.6 $lane_data

    set lane_io [at_mean_arrival lane${lane}_clk]
    set chain [expr {4 + $lane}]
    set_input_delay {*}$lane_io -max [expr {0.5 * $lane_period}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$lane_io -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$lane_io -max [expr {0.5 * $lane_period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$lane_io -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# APB_CLK: APB4 SUBORDINATE AND SCAN CHAIN 8
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_io -max 8.0 $apb_inputs
set_input_delay {*}$apb_io -min 0.0 $apb_inputs
set_output_delay {*}$apb_io -max 8.0 $apb_outputs
set_output_delay {*}$apb_io -min 0.0 $apb_outputs
set_input_delay {*}$apb_io -max [expr {0.5 * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_io -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_io -max [expr {0.5 * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_io -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# Every reset asserts asynchronously and is released by a synchronizer in
# each domain that it clears, at the top and in the partitions. The APB
# and lane resets reach the core domain through two-stage synchronizers
# alone and act there on a core edge. The bound
# of two core periods keeps the assertion within 13.5 ns of every
# synchronizer, well inside the 200 ns minimum reset. On the die of
# 8,564.64 x 1,708.56 um the core_rst_n pin sits at mid-edge, about 3.0 mm
# from the top region's synchronizers and 4.3 mm from the east end.
# Hold has no meaning here.
# The resets count from the clock edge itself, not from the registers'
# mean arrival. With a reference pin the core clock's insertion of
# 3.851 ns at the slow corner (1.657 ns at the fast one) would enter the
# bound, which ignores clock latency elsewhere.
set resets [get_ports {core_rst_n lane*_rst_n apb_rst_n}]
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0.0 [get_ports apb_rst_n]
foreach lane {0 1 2 3} {
    set_input_delay -clock lane${lane}_clk 0.0 [get_ports lane${lane}_rst_n]
}
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from $resets
# Asynchronous assertion, see the bound above.
set_false_path -hold -from $resets
# The partitions' reset pins end inside their own synchronizers, which the
# timing views do not show, so the same bound is set at the pins.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -to [get_pins {u_chan*/core_rst_n u_chan*/lane_rst_n}]
# Asynchronous assertion into the partitions, see the bound above.
set_false_path -hold -to [get_pins {u_chan*/core_rst_n u_chan*/lane_rst_n}]

# SCAN CHAINS IN FUNCTIONAL MODE
# False here: scan_en is 0 in this mode, and the scan stitch stage proves
# that every scan flop's SCE pin is driven from scan_en through buffers and
# inverters at its true polarity, so no scan input reaches a register. The
# chain wires between the top region and the far partitions run up to
# about 8 mm; the shift mode times them.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
set_false_path -to [get_pins {u_chan*/scan_in[*]}]
set_false_path -from [get_pins {u_chan*/scan_out[*]}]

# CROSSINGS: APB HANDSHAKE, INTERRUPT AND RESET INDICATIONS
# The APB request and its held address and data pass to the core domain by
# a four-phase handshake. The request and acknowledge cross through
# two-flop synchronizers, and the held words are stable for two cycles of
# the receiving clock before they are read. The interrupt level and the
# core reset indication cross the same way. One core period bounds the
# skew between the held bits.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Same crossing in the other direction: acknowledge, read data, interrupt
# and the core reset indication.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold between unrelated clocks means nothing; the bounds above stay.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks means nothing; the bounds above stay.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
