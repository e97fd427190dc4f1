# outline of the layout in this folder
set die_width 258.660
set die_height 172.440
set notch_corner_x 129.330
set notch_corner_y 86.220
