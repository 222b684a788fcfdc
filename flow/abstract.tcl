# Abstract and timing view of a routed level

source flow/platform.tcl
source flow/$level.tcl
read_db $build/final.odb
read_spef $build/final.spef

# Read the constraints without the driving cells
# A driving cell at the clock port would be counted into every arc of the view, so those lines are skipped here.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [flow_sdc]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Write the view of this corner
# Each corner has a session of its own, because with several corners loaded every view gets the slow clock-to-output.
report_clock_latency
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
puts "abstract: wrote the $corner view of $level from the routed database"
