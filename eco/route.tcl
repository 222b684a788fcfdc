# ECO routing round
# The incremental router records only the edits made between its start and its end, so the
# edits, the placement and the wire removal all run in this one session.

source flow/platform.tcl
source flow/$level.tcl
source flow/scenes.tcl
load_stage start

set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
add_fast_scene

# Start incremental routing before any edit
global_route -start_incremental

# Make the netlist edits
set cells_before [llength [$block getInsts]]
source $::env(EDITS)
puts "route: [llength $eco_cells] cells added, [llength $eco_swept] swept, [llength $eco_nets] nets added"

# Legalize the new cells with every unchanged cell locked
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] >= 0} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set touched {}
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
foreach net $eco_touched {
  lappend touched $net
}
set touched [lsort -unique $touched]
set touched_names [lmap net $touched {$net getName}]
set rerouted 0
set emptied 0
foreach net $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "route: wires removed from $rerouted nets, $emptied nets without pins removed"

# Record the new cells and the nets that changed for the repair
set changes [open $build/route_changes.tcl w]
puts $changes "set eco_cell_names {[lmap inst $eco_cells {$inst getName}]}"
puts $changes "set eco_net_names {$touched_names}"
close $changes

# Route the changed nets
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
detailed_route -output_drc $build/route_drc.rpt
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

# Fill, connect the supplies and save
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
puts "route: [expr {[llength [$block getInsts]] - $cells_before}] cells more than at the start, fill included"
write_stage route

# Extract as sign-off does and time
time_extracted $build route
report_scene_slack route
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
