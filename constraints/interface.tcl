# derates
# The macros have a typical Liberty view only, so they carry twice the derate of the standard cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ingest stream
set ingest_inputs [get_ports {in_tdata[*] in_tvalid in_tlast in_tuser[*]}]
set_input_delay {*}$core -max 470 $ingest_inputs
set_input_delay {*}$core -min 0 $ingest_inputs
set_output_delay {*}$core -max 470 [get_ports in_tready]
set_output_delay {*}$core -min 0 [get_ports in_tready]

# result stream
set result_outputs [get_ports {out_tdata[*] out_tvalid out_tlast out_tuser}]
set_output_delay {*}$core -max 330 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max 330 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]

# register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan chains 0 to 6 on clk, chain 7 on ring_clk, each with 40% of its clock's period outside
set core_scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set ring_scan_budget [expr {0.4 * [get_property [get_clocks ring_clk] period]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# crossings between clk and ring_clk
# The clocks are asynchronous. The committed set is held stable while its request toggle passes a three-flop
# synchronizer, and status, reset states and toggles cross as single bits into two-flop synchronizers, so each
# crossing path is bounded to one core period and has no hold check. In scan shift the core period is the
# tester's 10 ns, which also bounds the reset ports that test_mode routes straight into the ring domain.
set crossing_bound [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
