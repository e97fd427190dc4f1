# clocks
source [file join [file dirname [info script]] core_clock.tcl]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# Scan and test mode are off in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The BIST select is low in use. Its own timing is checked in the bist mode.
source [file join [file dirname [info script]] bist_select.tcl]
set_case_analysis $bist_select_off $bist_select_pin

source [file join [file dirname [info script]] interface.tcl]

# resets
# Each reset port feeds only its two-flop synchronizer while test_mode is low. The input delay gives the path a
# launch, and the path is bounded to one core period without a hold check, as it is asynchronous.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
