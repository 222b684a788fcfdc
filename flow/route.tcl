# Routing

source flow/platform.tcl
source flow/$level.tcl
source flow/scenes.tcl
load_stage cts

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Add the fast corner for hold
add_fast_scene

# Time against the built tree
time_built_tree

# Route globally
# Global routing stops with an error on any overflow, so detailed routing starts only from a clean route.
global_route -verbose -congestion_report_file $build/route_congestion.rpt
report_design_area

# Repair on the global routes
estimate_parasitics -global_routing
report_scene_slack global_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_scene_slack repaired
report_tns

# Route in detail
detailed_route -output_drc $build/route_drc.rpt

# Check antennas and bridge what is left
set antenna_nets [check_antennas]
puts "route: $antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build/route_drc.rpt
  set antenna_nets [check_antennas]
  if {$antenna_nets > 0} {
    error "route: $antenna_nets nets still break the antenna rules after repair"
  }
}

report_wire_length -summary
write_stage route

# Extract the DEF just written
time_extracted $build route
report_scene_slack route
