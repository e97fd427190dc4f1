set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# slow corner, one set of libraries per threshold flavour, macros last
set libs {}
foreach vt $::env(SYNTH_VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty -dont_use $::env(SYNTH_DONT_USE) $libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef

# registers keep their names and polarity for the equivalence and RTL checks
read_rtl -top $::env(TOP) {*}$::env(RTL)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)

# the aim leaves room for the scan flops' longer setup and for placement
set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$::env(TOP).v
report_checks -path_count 5 > $out/timing.txt
report_cell_usage > $out/cells.txt
report_results > $out/results.txt
report_estimate -path_count 2 > $out/estimate.txt

# worst slack of the layout estimate, which counts the buffers that layout adds
set estimated_slack 1e30
set estimate [open $out/estimate.txt]
foreach line [split [read $estimate] \n] {
    if {[regexp {^Path from .* slack (-?[0-9.]+)$} $line -> slack]} {
        set estimated_slack [expr {min($estimated_slack, $slack)}]
    }
}
close $estimate

# area, cell count and threshold mix
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set slvt 0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr slvt
    }
}
set slvt_share [expr {double($slvt) / ($cells + $macros)}]
set report [open $out/area.txt w]
puts $report [format "standard_cells %d" $cells]
puts $report [format "standard_cell_area_um2 %.1f" $cell_area]
puts $report [format "macros %d" $macros]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "slvt_cells %d" $slvt]
puts $report [format "slvt_share %.4f" $slvt_share]
puts $report [format "estimated_setup_slack_ps %.1f" $estimated_slack]
puts $report [format "unrepaired_setup_slack_ps %.1f" [worst_slack -max]]
close $report

# the specification allows SLVT on at most this share of the instances
if {$slvt_share > $::env(SYNTH_SLVT_LIMIT)} {
    error [format "SLVT cells are %.1f%% of the instances, above %.1f%%" [expr {100 * $slvt_share}] [expr {100 * $::env(SYNTH_SLVT_LIMIT)}]]
}
