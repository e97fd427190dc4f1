set platform_dir $::env(PLATFORM_DIR)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance, so they take the platform's via values, given there in
# kilohms a cut. V9 carries only the grid and takes the value of V8.
set cuts {}
set handle [open $platform_dir/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    dict set cuts $layer [expr {$kilohms * 1000.0}]
  }
}
close $handle
if {![dict exists $cuts V1] || ![dict exists $cuts V8]} {
  puts "ERROR: no via resistances in $platform_dir/setRC.tcl"
  exit 1
}
if {![dict exists $cuts V9]} {
  dict set cuts V9 [dict get $cuts V8]
}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# one set of extraction rules serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach file $::env(EXTRACT_SPEF) {
  write_spef $file
}
