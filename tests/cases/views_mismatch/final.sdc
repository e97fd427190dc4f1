current_design retimer
create_clock -name clk -period 943.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {in_tdata[*]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {in_tdata[*] in_tvalid}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {in_tvalid}]
set_output_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {in_tready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {in_tready}]
set_output_delay 330.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_tdata[*]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_tdata[*]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_n}]] 943.0000
set_false_path -hold\
    -from [list [get_ports {rst_n}]]
set_case_analysis 0 [get_ports {scan_en}]
set_load -pin_load 5.0000 [get_ports {in_tready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {in_tvalid}]
