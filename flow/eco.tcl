# Timing ECO on the routed design

source flow/platform.tcl
source flow/$level.tcl
source flow/scenes.tcl
load_stage trim

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
add_fast_scene

# Time with the wires of the trimmed route
read_spef $build/trim.spef
time_built_tree
report_scene_slack eco_before
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]

# Repair only what falls short, then reroute the touched nets
# Setup is repaired up to what the routed stages keep at SS, and hold up to the flow's margin,
# because the partition is timed flat at the top as well.
if {$setup_before < $routed_setup_margin || $hold_before < $hold_margin} {
  set cells_before [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  if {$setup_before < $routed_setup_margin} {
    repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap {*}$setup_repair_options
  }
  repair_hold -hold_missed_only
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt
  puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"
} else {
  puts "eco: nothing to repair"
}
check_placement -verbose

write_stage eco

# Extract the DEF just written
time_extracted $build eco
report_scene_slack eco_after
report_tns
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3 -scenes FF
