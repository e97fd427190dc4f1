# the notch keep-out left open 0.5 um wide along the notch edges, over the check's 0.2 um
set notch_gap 0.5
