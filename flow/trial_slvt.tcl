# Settings of a trial at another core period with cells swapped to SLVT by slack: every cell whose output has
# less than 20 ps of setup slack, least slack first, after the setup repair of the placement, tree and routing stages, while SLVT cells stay
# within 28% of the instances, the Specification's cap.
source [file join [file dirname [info script]] trial.tcl]
set slvt_swap_share 0.28
set slvt_swap_bar 20
