# clocks
source [file join [file dirname [info script]] core_clock.tcl]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# memory bist mode
# Scan and test mode are off while the BIST runs, and the BIST select is left free.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] bist_select.tcl]

source [file join [file dirname [info script]] interface.tcl]

# resets
# Each reset port feeds only its two-flop synchronizer while test_mode is low. The input delay gives the path a
# launch, and the path is bounded to one core period without a hold check, as it is asynchronous.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# bist select
# The select fans out to the multiplexers at all ten macros. The BIST holds every macro enable low for 12 cycles
# before it raises the select and after it lowers it, with the core idle, and the testbench asserts that quiet
# interval, so the select has 12 cycles to settle.
set_multicycle_path -setup 12 -from $bist_select_register
set_multicycle_path -hold 11 -from $bist_select_register
