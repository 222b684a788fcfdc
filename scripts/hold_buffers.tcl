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

# Tell the cells apart by their masters
# Every macro that is not a memory is a partition, and a cell with a CLK pin is a register or a gate.
proc cell_kind {inst} {
  global memory_masters kind_of
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists kind_of($name)]} {
    set library_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock]} {
      set kind_of($name) [expr {$name in $memory_masters ? "memory" : "partition"}]
    } elseif {[string match ICG* $name]} {
      set kind_of($name) gate
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      set kind_of($name) register
    } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      set kind_of($name) repeater
    } else {
      set kind_of($name) logic
    }
  }
  return $kind_of($name)
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc pin_name {iterm} {
  return [get_full_name [sta::db_to_sta_pin $iterm]]
}

# Find the hold buffers
# Hold repair names its buffers hold<N>, and any other cell of that name stops the run.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    if {[cell_kind $inst] ne "repeater"} {
      puts "hold buffers: FAIL, [$inst getName] is a [[$inst getMaster] getName], not a buffer"
      exit 1
    }
    lappend hold_buffers $inst
  }
}
puts "hold buffers: [llength $hold_buffers] found in $stage.odb"

# Compare with the counts that the logs up to this stage give
# Setup repair after a hold pass can remove a few of them again.
foreach log_stage {cts route eco} {
  set log $build/$log_stage.log
  if {![file exists $log]} {
    puts "hold buffers: no $log_stage.log to compare with"
    continue
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set logged 0
  foreach {line count} [regexp -all -inline {Inserted ([0-9]+) hold buffers} $text] {
    incr logged $count
  }
  puts "hold buffers: $logged inserted by hold repair in $log_stage.log"
  if {$log_stage eq $stage} {
    break
  }
}

# Walk each buffer's fanout to the endpoints it serves
# The walk passes hold buffers and any other cell without a clock, and stops at registers, gates,
# memories, partitions and output ports. A buffer that reaches none of them cannot be classified.
set endpoints {}
foreach buffer $hold_buffers {
  set served {}
  set nets [output_nets $buffer]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set port [get_ports [list [$bterm getName]]]
        dict set served [get_full_name $port] 1
        set endpoint_port([get_full_name $port]) $port
        set endpoint_bterm([get_full_name $port]) $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[cell_kind $inst] in {repeater logic}} {
        lappend nets {*}[output_nets $inst]
      } else {
        dict set served [pin_name $iterm] 1
        set endpoint_iterm([pin_name $iterm]) $iterm
      }
    }
  }
  if {[dict size $served] == 0} {
    puts "hold buffers: FAIL, [$buffer getName] serves no endpoint"
    exit 1
  }
  set buffer_endpoints([$buffer getName]) [dict keys $served]
  foreach endpoint [dict keys $served] {
    dict set endpoints $endpoint 1
  }
}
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

# Trace a net back through repeaters to what drives it
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {$kind ne "repeater"} {
      return $kind
    }
    set net [[input_iterm $inst] getNet]
  }
  return none
}

# Classify every endpoint
# A partition pin comes first, then a scan input or output, then a path that starts at an input port.
set scan_output scan_out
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
  if {[info exists endpoint_iterm($endpoint)]} {
    set iterm $endpoint_iterm($endpoint)
    set kind [cell_kind [$iterm getInst]]
    set pin [[$iterm getMTerm] getName]
    set source [driver_of [$iterm getNet]]
  } else {
    set kind port
    regsub {\[[0-9]+\]$} $endpoint {} pin
    set source [driver_of [$endpoint_bterm($endpoint) getNet]]
  }
  if {![info exists path_start($endpoint)]} {
    incr untimed
  }
  set from_port [expr {[info exists path_start($endpoint)] && $path_start($endpoint) eq "port"}]
  if {$kind eq "partition"} {
    set class partition
    regsub {\[[0-9]+\]$} $pin {} bus
    set detail "pin $bus"
  } elseif {$kind eq "register" && $pin eq "SI"} {
    set class scan
    set detail [expr {$source eq "port" ? "input port to SI" : "$source to SI"}]
  } elseif {$kind eq "port" && [string match $scan_output $pin]} {
    set class scan
    set detail "$source to output $pin"
  } elseif {$source eq "port" || $from_port} {
    set class port
    set detail "[expr {$kind eq "port" ? "output $pin" : "$kind $pin"}], [expr {$source eq "port" ? "through repeaters" : "through logic"}]"
  } elseif {$kind eq "port"} {
    set class functional
    set detail "output $pin"
  } elseif {$kind in {register gate}} {
    set class functional
    set detail "$kind $pin"
  } elseif {$kind eq "memory"} {
    set class functional
    set detail "memory pin"
  } else {
    puts "hold buffers: FAIL, endpoint $endpoint on a $kind cannot be classified"
    exit 1
  }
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
