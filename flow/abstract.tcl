# Partition abstract and timing view

source flow/platform.tcl
source flow/$level.tcl
read_db $build/place.odb

# Read the constraints without the driving cells
# A driving cell at the clock port would be counted into every arc of the view, so those lines are skipped here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [flow_sdc]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Write the view of this corner
estimate_parasitics -placement
write_timing_model -library_name tdoa_panel_$corner $build/tdoa_panel_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/tdoa_panel.lef
}
puts "abstract: wrote the $corner view of $level"
