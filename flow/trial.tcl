# Settings of a trial of the tree at another core period: the layout's settings, with a start of placement
# outside the utilisation tolerance recorded as a miss rather than stopping the trial.
source [file join [file dirname [info script]] settings.tcl]
set utilisation_miss_stops 0
