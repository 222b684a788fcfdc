# Hold buffer trim on the routed design

source flow/platform.tcl
source flow/$level.tcl
source flow/scenes.tcl
load_stage route

set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
add_fast_scene

# Time with the wires of the route
read_spef $build/route.spef
time_built_tree
report_scene_slack trim_before

# Read the hold paths through each hold buffer
# Hold was repaired on placement and global-route estimates, which read many paths shorter than
# the routed wires do. A path may give up its slack beyond the hold margin and a guard for the
# load that the driver takes over, and a buffer goes only where every path read through it can
# spare the buffer's delay. The ECO that follows repairs what the routed design still misses.
set spare {}
set candidates {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer [$inst getName]]} continue
  set input_pin [sta::db_to_sta_pin [input_iterm $inst]]
  set output_pin [sta::db_to_sta_pin [output_iterm $inst]]
  set delay 0.0
  set keys {}
  foreach path [find_timing_paths -through $output_pin -path_delay min -group_path_count $trim_paths \
                  -endpoint_path_count $trim_paths -unique_paths_to_endpoint] {
    set input_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq $input_pin} {
        set input_arrival [get_property $point arrival]
      } elseif {$pin eq $output_pin && $input_arrival ne ""} {
        set delay [expr {max($delay, [get_property $point arrival] - $input_arrival)}]
      }
    }
    set points [get_property $path points]
    set key "[get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]"
    set left [expr {[get_property $path slack] - $hold_margin - $trim_guard}]
    if {![dict exists $spare $key] || $left < [dict get $spare $key]} {
      dict set spare $key $left
    }
    lappend keys $key
  }
  if {[llength $keys] > 0 && $delay > 0.0} {
    lappend candidates [list [$inst getName] $delay [lsort -unique $keys]]
  }
}
puts "trim: [llength $candidates] hold buffers on timed hold paths, [dict size $spare] paths read"

# Take the buffers with the longest delay first, while every path through them can spare it
set removed {}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  lassign $candidate name delay keys
  set fits 1
  foreach key $keys {
    if {[dict get $spare $key] < $delay} {
      set fits 0
      break
    }
  }
  if {!$fits} continue
  foreach key $keys {
    dict set spare $key [expr {[dict get $spare $key] - $delay}]
  }
  lappend removed $name
}
puts "trim: [llength $removed] hold buffers to remove"

# Remove them and route the joined nets again
# remove_buffers with no names would strip every buffer, the clock trees too.
if {[llength $removed] > 0} {
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  remove_buffers {*}$removed
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/trim_drc.rpt
  puts "trim: [expr {$cells_before - [llength [$block getInsts]]}] cells removed"
} else {
  puts "trim: nothing to remove"
}
check_placement -verbose

write_stage trim

# Extract the DEF just written
time_extracted $build trim
report_scene_slack trim_after
report_tns
report_checks -path_delay min -group_path_count 3 -scenes FF
