# bist select register
# Synthesis renames the register (bist_select_reg, bist_select$_SDFF_PP0_, ...), so it is found by a pattern on
# the memory BIST instance and must match exactly one register, or the constraints stop here.
set bist_select_register {}
foreach cell [all_registers -cells] {
    if {[regexp {^u_bist[./]bist_select(_reg)?(\\?\[0\\?\])?(\$\S*)?$} [get_full_name $cell]]} {
        lappend bist_select_register $cell
    }
}
if {[llength $bist_select_register] != 1} {
    error "bist select: [llength $bist_select_register] registers match u_bist.bist_select, expected exactly one"
}

set bist_select_pin [get_pins -of_objects $bist_select_register -filter "direction == output"]
if {[llength $bist_select_pin] != 1} {
    error "bist select: the register [get_full_name $bist_select_register] has [llength $bist_select_pin] outputs"
}

# the kit's flops drive QN, which shows select 0 as a 1
set bist_select_off [expr {[string match */QN [get_full_name $bist_select_pin]] ? 1 : 0}]
