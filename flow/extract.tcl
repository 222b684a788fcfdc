# Parasitic extraction of a stage's layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Set each via's resistance from the platform's values
# The technology LEF holds none, and set_layer_rc feeds only the estimates, so the values of the
# platform's RC file (in kilo-ohms) are written into the vias here.
set tech [ord::get_db_tech]
set vias 0
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
    [$tech findLayer $via] setResistance [expr {$resistance * 1000.0}]
    incr vias
  }
}
close $rc_file
if {$vias != 8} {
  error "extract: found the resistance of $vias vias in setRC.tcl, expected 8"
}

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
