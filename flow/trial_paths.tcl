source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl
source $flow_dir/trial_reports.tcl

# Timing of a trial after its tree stage, on placement estimates, as that stage repaired it: every setup end under
# the margin in the core clock's modes at SS, hold at FF, the clock spread between the lanes' request registers
# and the banks' macros, the worst port paths and the leakage by threshold voltage (flow/trial_reports.tcl). The
# routing stage writes the same reports on its repaired global routes. Nothing is written back to the trial's
# database. Reports go to TRIAL_REPORTS/placement.
set reports [env_or TRIAL_REPORTS $build_dir/trial]
set setup_bar [env_or TRIAL_SETUP_BAR 20]
set out_dir $reports/placement
file delete -force $out_dir
file mkdir $out_dir

read_design 4_cts
set block [ord::get_db_block]
set ::clock_tree_built 1
load_scenes
estimate_parasitics -placement
trial_reports $out_dir
puts "trial reports in $out_dir"
