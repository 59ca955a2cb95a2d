# CLOCKS
set core_period 6.734
set lane_period 13.468

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane_clk -period $lane_period [get_ports lane_clk]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $lane_period}] [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk lane_clk}]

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

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set lane_io [at_mean_arrival lane_clk]

# CORE_CLK: MEMORY CHAIN
# Each hop leaves a partition from its output registers and crosses the
# next one to its output registers, about 1.8 mm in all. The partition keeps
# 3.0 ns on each side of those registers, so the 40 um channel, the skew
# between partitions and the uncertainty share the remaining 0.7 ns.
set chain_inside 3.0
set chain_ports [get_ports {dn_in_* up_in_*}]
set_input_delay {*}$core_io -max [expr {$core_period - $chain_inside}] $chain_ports
set_input_delay {*}$core_io -min 0.0 $chain_ports
set chain_ports [get_ports {dn_out_* up_out_*}]
set_output_delay {*}$core_io -max [expr {$core_period - $chain_inside}] $chain_ports
set_output_delay {*}$core_io -min 0.0 $chain_ports

# CORE_CLK: WRITE STALL
# The stall crosses the south band from the top, so it arrives late and
# keeps 3.0 ns for its fan-out to the up-chain registers.
set_input_delay {*}$core_io -max [expr {$core_period - 3.0}] [get_ports up_stall]
set_input_delay {*}$core_io -min 0.0 [get_ports up_stall]

# CORE_CLK: SCAN CHAIN 0
# The chain's ends keep 2.0 ns inside the partition.
set scan_inside 2.0
set_input_delay {*}$core_io -max [expr {$core_period - $scan_inside}] [get_ports {scan_in[0]}]
set_input_delay {*}$core_io -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_io -max [expr {$core_period - $scan_inside}] [get_ports {scan_out[0]}]
set_output_delay {*}$core_io -min 0.0 [get_ports {scan_out[0]}]

# LANE_CLK: LANE DATA
# Data is valid from 2.2 ns before to 1.6 ns after each rising edge at the
# lane clock pin, so the window counts from the pin, not from the tree.
set_input_delay -clock lane_clk -max [expr {$lane_period - 2.2}] [get_ports {lane_data[*]}]
set_input_delay -clock lane_clk -min 1.6 [get_ports {lane_data[*]}]

# LANE_CLK: SCAN CHAIN 1
set_input_delay {*}$lane_io -max [expr {0.5 * $lane_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$lane_io -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$lane_io -max [expr {0.5 * $lane_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$lane_io -min 0.0 [get_ports {scan_out[1]}]

# RESETS
# Both resets assert asynchronously and are released by a synchronizer in
# each domain that they clear, except that the lane reset reaches the core
# domain through a two-stage synchronizer alone and acts there on a core
# edge. The bound of one core period keeps the assertion within a cycle of
# every synchronizer; hold has no meaning here.
set_input_delay {*}$core_io 0.0 [get_ports core_rst_n]
set_input_delay {*}$lane_io 0.0 [get_ports lane_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n lane_rst_n}]
# Asynchronous assertion, see the bound above.
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# CROSSINGS: LANE FIFO AND RESET INDICATIONS
# Gray-coded pointers pass between the lane and core domains through
# two-flop synchronizers, and the flop array is read only after its write
# pointer has been synchronized. A bound of one core period keeps pointer
# skew under a cycle of the faster clock, so at most one bit is in flight.
# The lane reset indication and the core reset of the FIFO write side take
# the same paths.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks lane_clk] -to [get_clocks core_clk]
# Same crossing in the other direction: the read pointer and the core reset.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks lane_clk]
# Hold between unrelated clocks means nothing; the bounds above stay.
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks means nothing; the bounds above stay.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
