# Hold buffers by class

puts "hold buffers: written by scripts/hold_buffers.tcl"

# Load the stage at the fast corner, where hold is repaired
set corner FF
source flow/platform.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "finish"}]
set database $build/$stage.odb
if {![file exists $database]} {
  puts "hold buffers: FAIL, missing $database"
  exit 1
}
read_db $database
set spef $build/[expr {$stage eq "finish" ? "final" : $stage}].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
  set spef "placement estimate"
}
set ::clock_tree_built 1
read_sdc [flow_sdc]
set_propagated_clock [all_clocks]
puts "hold buffers: $level $stage at $corner, [flow_sdc], parasitics from $spef"

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "hold buffers: FAIL, $message"
  exit 1
}
source scripts/hold_classes.tcl

# Find the hold buffers
set hold_buffers [find_hold_buffers $block]
puts "hold buffers: [llength $hold_buffers] found in $stage.odb"

# Compare with the counts that the logs up to this stage give
# Setup repair after a hold pass can remove a few of them again.
foreach log_stage {cts route trim eco} {
  set log $build/$log_stage.log
  if {![file exists $log]} {
    puts "hold buffers: no $log_stage.log to compare with"
    continue
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {$log_stage eq "trim"} {
    if {[regexp {trim: ([0-9]+) cells removed} $text -> removed]} {
      puts "hold buffers: $removed removed by the trim in trim.log"
    } elseif {[string match "*trim: nothing to remove*" $text]} {
      puts "hold buffers: 0 removed by the trim in trim.log"
    } else {
      puts "hold buffers: trim.log gives no count of removed buffers"
    }
  } else {
    set logged 0
    foreach {line count} [regexp -all -inline {Inserted ([0-9]+) hold buffers} $text] {
      incr logged $count
    }
    puts "hold buffers: $logged inserted by hold repair in $log_stage.log"
  }
  if {$log_stage eq $stage} {
    break
  }
}

# Walk each buffer's fanout to the endpoints it serves
set endpoints [serve_endpoints $hold_buffers]
puts "hold buffers: [dict size $endpoints] endpoints served"

# Find the worst hold path to every endpoint pin
set sta_pins {}
foreach endpoint [dict keys $endpoints] {
  if {[info exists endpoint_iterm($endpoint)]} {
    lappend sta_pins [sta::db_to_sta_pin $endpoint_iterm($endpoint)]
  } else {
    lappend sta_pins $endpoint_port($endpoint)
  }
}
foreach path [find_timing_paths -to $sta_pins -path_delay min -endpoint_path_count 1 \
                -group_path_count [llength $sta_pins]] {
  set start [get_property $path startpoint]
  set path_start([get_full_name [get_property $path endpoint]]) \
    [expr {[get_property $start is_port] && [get_property $start direction] eq "input" ? "port" : "cell"}]
}

# Classify every endpoint
set classes {port scan functional}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "partition"} {
    lappend classes partition
    break
  }
}
foreach class $classes {
  set class_endpoints($class) 0
  set class_buffers($class) 0
  set class_area($class) 0.0
}
set details {}
set untimed 0
foreach endpoint [dict keys $endpoints] {
  if {![info exists path_start($endpoint)]} {
    incr untimed
  }
  set from_port [expr {[info exists path_start($endpoint)] && $path_start($endpoint) eq "port"}]
  lassign [classify_endpoint $endpoint $from_port] class detail
  set endpoint_class($endpoint) $class
  incr class_endpoints($class)
  dict incr details "$class\t$detail"
}

# Give each buffer the class of the endpoints it serves
# A buffer whose endpoints fall in several classes is counted once, under shared.
set shared 0
set shared_area 0.0
foreach buffer $hold_buffers {
  set buffer_classes [lsort -unique [lmap endpoint $buffer_endpoints([$buffer getName]) {set endpoint_class($endpoint)}]]
  set master [$buffer getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  if {[llength $buffer_classes] == 1} {
    incr class_buffers($buffer_classes)
    set class_area($buffer_classes) [expr {$class_area($buffer_classes) + $area}]
  } else {
    incr shared
    set shared_area [expr {$shared_area + $area}]
  }
}

# Print the table
set names {port "port inputs" scan "scan hops" functional "functional paths" partition "partition inputs"}
puts [format "hold buffers: %-18s %10s %8s %12s" class endpoints buffers "area (um2)"]
set total_endpoints 0
set total_buffers 0
set total_area 0.0
foreach class $classes {
  puts [format "hold buffers: %-18s %10d %8d %12.2f" [dict get $names $class] \
    $class_endpoints($class) $class_buffers($class) $class_area($class)]
  incr total_endpoints $class_endpoints($class)
  incr total_buffers $class_buffers($class)
  set total_area [expr {$total_area + $class_area($class)}]
}
if {$shared > 0} {
  puts [format "hold buffers: %-18s %10s %8d %12.2f" "shared" - $shared $shared_area]
  incr total_buffers $shared
  set total_area [expr {$total_area + $shared_area}]
}
puts [format "hold buffers: %-18s %10d %8d %12.2f" total $total_endpoints $total_buffers $total_area]

# Print the endpoints of each class by kind
foreach key [lsort [dict keys $details]] {
  lassign [split $key \t] class detail
  puts [format "hold buffers:   %-18s %-34s %6d" [dict get $names $class] $detail [dict get $details $key]]
}
puts "hold buffers: $untimed endpoints have no timed hold path in [file tail [flow_sdc]] and were classed by their drivers alone"
puts "hold buffers: done"
