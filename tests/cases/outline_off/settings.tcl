source flow/settings.tcl

# six row pairs short of the outline of this netlist
set die_height 175.500
set notch_corner_y 87.750
