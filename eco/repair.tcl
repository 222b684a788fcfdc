# ECO repair

source flow/platform.tcl
source flow/$level.tcl
source flow/scenes.tcl
load_stage route

set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
add_fast_scene
read_spef $build/route.spef
time_built_tree
report_scene_slack repair_before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record the cells and their masters before the repair
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] "[$inst getLocation] [$inst getOrient]"
}

# Take the fill out, which the end of the repair places again
remove_fillers

# Hold every cell and net but those named
# A repair of the whole design buffers nets into and over the partitions and resizes hold buffers
# that the change does not reach, so the repair sees only the paths through the change.
proc hold_all_but {cells nets} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {![dict exists $cells [$inst getName]]}]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      $net setDoNotTouch [expr {![dict exists $nets [$net getName]]}]
    }
  }
  puts "repair: [dict size $cells] cells and [dict size $nets] nets free"
}

proc release_all {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# Free the new cells and the logic on the paths through them
# The clock and scan enable pins of the new flops lead into the trees, so the search does not
# follow them.
source $build/route_changes.tcl
set free {}
foreach name $eco_cell_names {
  dict set free $name 1
}
set pending {}
foreach name $eco_cell_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE}} continue
    lappend pending [list $net [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]]
  }
}
set seen {}
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net direction
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen "[$net getName] $direction"]} continue
  dict set seen "[$net getName] $direction" 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] != ($direction eq "backward")} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL|TAP|FILL)} [$master getName]]} continue
    dict set free [$inst getName] 1
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [$next isSpecial]} continue
      if {[$other isOutputSignal] == ($direction eq "forward")} {
        lappend pending [list $next $direction]
      }
    }
  }
}

# Free the cells of the worst path to each endpoint that the change took under the setup margin
# The start's worst setup slack at SS was 12.0 ps, so every endpoint under 11.5 ps was broken by
# the change, through its cells or through the wires and clock leaves that it rerouted.
set eco_setup_margin 11.5
set broken 0
foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 \
                -endpoint_path_count 1 -scenes SS] {
  incr broken
  foreach point [get_property $path points] {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    if {$inst ne "NULL" && ![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
      dict set free [$inst getName] 1
    }
  }
}
puts "repair: $broken endpoints under the setup margin"
set free_nets {}
foreach name [dict keys $free] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getName] ni {CLK SE}} {
      dict set free_nets [$net getName] 1
    }
  }
}

# Repair the limits and setup on the paths through the change
global_route -start_incremental
hold_all_but $free $free_nets
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap {*}$setup_repair_options
release_all

# Repair hold to the flow's margin at the endpoints that the change took under it
# Endpoints that were under the margin at the start stay as they were. The delay cells are free
# for this repair alone.
set start_hold {}
foreach name [split [string trim [exec cat $build/start_hold.txt]] "\n"] {
  dict set start_hold $name 1
}
set hold_cells_free {}
set hold_nets_free {}
set broken 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
                -endpoint_path_count 1 -scenes FF] {
  if {[dict exists $start_hold [get_full_name [get_property $path endpoint]]]} continue
  incr broken
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set hold_nets_free [[$iterm getNet] getName] 1
    }
    if {![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
      dict set hold_cells_free [$inst getName] 1
    }
  }
}
puts "repair: $broken endpoints under the hold margin that were not at the start"
hold_all_but $hold_cells_free $hold_nets_free
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
release_all

# Legalize with every cell locked that was there before and kept its size
set status {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
    continue
  }
  dict set status $name [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach name [dict keys $status] {
  [$block findInst $name] setPlacementStatus [dict get $status $name]
}
foreach name [dict keys $places] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && "[$inst getLocation] [$inst getOrient]" ne [dict get $places $name]} {
    puts "repair: $name ([dict get $masters $name] to [[$inst getMaster] getName]) moved from [dict get $places $name]"
  }
}
puts "repair: [llength $resized] cells resized"

# List the cells of the ECO: those of the netlist patch, those that the repair added, and the
# start cells that it resized
set listing [open $build/eco_cells.txt w]
foreach name $eco_cell_names {
  puts $listing "patch $name"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] && ![string match FILLER* [[$inst getMaster] getName]]} {
    puts $listing "repair $name"
  }
}
foreach name $resized {
  if {[lsearch -exact $eco_cell_names $name] < 0} {
    puts $listing "resized $name"
  }
}
close $listing
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/repair_congestion.rpt
detailed_route -output_drc $build/repair_drc.rpt
set antenna_nets [check_antennas]
puts "repair: $antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build/repair_drc.rpt
  set antenna_nets [check_antennas]
  if {$antenna_nets > 0} {
    error "repair: $antenna_nets nets still break the antenna rules after repair"
  }
}

# Fill, connect the supplies and save
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
write_stage repair

# Extract as sign-off does and time
time_extracted $build repair
report_scene_slack repair
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
