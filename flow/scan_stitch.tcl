# Scan chain stitching

set synchronizer_first_stage *.stage1*

proc port_terminal {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  return $bterm
}

# Centre of a port's first pin in microns
proc port_center {block port} {
  set box [[lindex [[port_terminal $block $port] getBPins] 0] getBBox]
  set scale [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc squared_distance {first second} {
  return [expr {([lindex $first 0] - [lindex $second 0]) ** 2 + ([lindex $first 1] - [lindex $second 1]) ** 2}]
}

# Order items by nearest neighbour from a start point
# ITEMS is a list of {x y payload}; the result lists the payloads.
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      set distance [squared_distance $item $here]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 2]
    set here [lrange $item 0 1]
    set items [lreplace $items $best $best]
  }
  return [list $order $here]
}

# Each clock's scan flops
proc clock_scan_flops {block clocks} {
  set in_chain {}
  foreach clock $clocks {
    set flops {}
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "SI"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      lappend flops $inst
      dict set in_chain [$inst getName] $clock
    }
    dict set result $clock $flops
  }

  # Stop on a scan flop that no chain takes
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $in_chain [$inst getName]]} {
      error "scan: [$inst getName] is clocked by none of $clocks"
    }
  }
  return $result
}

# Order flops in bands of rows, alternating direction
# A band of sqrt(3 A / n) over the flops' bounding box gives the shortest snake for n flops spread evenly over A.
proc location_order {flops} {
  set x_low 1e9
  set y_low 1e9
  set x_high -1e9
  set y_high -1e9
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set spread [expr {max(1.0, ($x_high - $x_low) * ($y_high - $y_low))}]
  set stitch_band [expr {min(20.0, max(1.0, sqrt(3.0 * $spread / max(1, [llength $flops]))))}]
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set band [expr {int($y / $stitch_band)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The clock gate above a leaf driver, or an empty name for an ungated leaf
proc leaf_region {leaf} {
  set inst $leaf
  while {$inst ne "NULL"} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set inst [net_driver [[input_iterm $inst] getNet]]
  }
  return ""
}

# Order flops by region and by leaf driver
# Regions, then the leaves of a region, then the flops of a leaf follow each other by nearest neighbour, so
# that a scan hop stays under one leaf buffer, and so within one clock latency, wherever it can.
proc leaf_order {flops} {
  set leaf_members {}
  set leaf_regions {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set driver [net_driver $net]
    set leaf [expr {$driver eq "NULL" ? "port [$net getName]" : [$driver getName]}]
    if {![dict exists $leaf_regions $leaf]} {
      dict set leaf_regions $leaf [expr {$driver eq "NULL" ? "" : [leaf_region $driver]}]
    }
    dict lappend leaf_members $leaf $inst
  }

  # Centres of leaves and regions
  set leaf_centers {}
  set regions {}
  dict for {leaf members} $leaf_members {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [inst_center $inst] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set count [llength $members]
    dict set leaf_centers $leaf [list [expr {$x / $count}] [expr {$y / $count}]]
    dict lappend regions [dict get $leaf_regions $leaf] $leaf
  }
  set region_items {}
  dict for {region region_leaves} $regions {
    set x 0.0
    set y 0.0
    foreach leaf $region_leaves {
      lassign [dict get $leaf_centers $leaf] leaf_x leaf_y
      set x [expr {$x + $leaf_x}]
      set y [expr {$y + $leaf_y}]
    }
    set count [llength $region_leaves]
    lappend region_items [list [expr {$x / $count}] [expr {$y / $count}] $region]
  }

  # Walk the regions from the south-west corner
  set here {0.0 0.0}
  lassign [nearest_order $region_items $here] region_order
  set ordered {}
  foreach region $region_order {
    set leaf_items {}
    foreach leaf [dict get $regions $region] {
      lappend leaf_items [list {*}[dict get $leaf_centers $leaf] $leaf]
    }
    lassign [nearest_order $leaf_items $here] leaf_order here
    foreach leaf $leaf_order {
      set flop_items {}
      foreach inst [dict get $leaf_members $leaf] {
        lappend flop_items [list {*}[inst_center $inst] $inst]
      }
      lassign [nearest_order $flop_items $here] flop_order here
      lappend ordered {*}$flop_order
    }
  }
  puts "scan: [llength $flops] flops under [dict size $leaf_members] leaves in [dict size $regions] regions"
  return $ordered
}

# The net that feeds a chain's first flop
# It follows the port's buffers, so a restitch keeps them.
proc chain_head {block chain} {
  set bterm [port_terminal $block "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
    return $net
  }
  while 1 {
    set sinks [net_sinks $net]
    if {[llength $sinks] != 1 || ![is_repeater [[lindex $sinks 0] getInst]]} {
      return $net
    }
    set net [output_net [[lindex $sinks 0] getInst]]
  }
}

# The pin that a chain's last flop drives toward the output port
# It is the port itself, or the input of the buffers that lead to it alone. A buffer that repair shared
# between the port and functional loads stays on the old flop.
proc chain_tail {block chain} {
  set bterm [port_terminal $block "scan_out\[$chain\]"]
  set tail $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater $driver] || [llength [net_sinks $net]] + [llength [$net getBTerms]] != 1} {
      break
    }
    set tail [input_iterm $driver]
    set net [$tail getNet]
  }
  return $tail
}

# Repeaters that feed scan inputs from the flop before
proc hop_repeaters {flops} {
  set found {}
  foreach inst $flops {
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_repeater $driver] || [llength [net_sinks $net]] != 1} {
        break
      }
      lappend found $driver
      set net [[input_iterm $driver] getNet]
    }
  }
  return $found
}

# Split each clock's order among its chains and stitch
proc stitch_chains {block chain_clocks clock_order} {
  global scan_chains synchronizer_first_stage

  # Take the repeaters of the old hops, removed below once they drive nothing
  set old_repeaters {}
  dict for {clock ordered} $clock_order {
    lappend old_repeaters {*}[hop_repeaters $ordered]
  }

  set chain_lengths {}
  foreach clock $chain_clocks {
    set chains {}
    for {set index 0} {$index < [llength $scan_chains]} {incr index} {
      if {[lindex $scan_chains $index] eq $clock} {
        lappend chains $index
      }
    }
    set ordered [dict get $clock_order $clock]
    set share [expr {[llength $ordered] / [llength $chains]}]
    set longer [expr {[llength $ordered] % [llength $chains]}]
    set start 0
    foreach chain $chains {
      set length [expr {$share + ([lsearch $chains $chain] < $longer ? 1 : 0)}]
      set flops [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length

      # End the chain on the flop nearest its output port, and never on a synchronizer's first stage
      # The scan output is timed in func too, and a partition's output counts its clock insertion
      # in full at the top, so the wire from the last flop to the port stays short.
      set port_location [port_center $block "scan_out\[$chain\]"]
      set last -1
      set best ""
      for {set index 0} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index]
        if {[string match $synchronizer_first_stage [$inst getName]]} continue
        set distance [squared_distance [inst_center $inst] $port_location]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set last $index
        }
      }
      if {$last < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
      }
      set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

      # Chain the flops from the input port
      set tail [chain_tail $block $chain]
      set previous [chain_head $block $chain]
      foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
          [$inst findITerm QN] connect $previous
        }
      }

      # Move the output from its tie or the old last flop onto the new last flop
      set old_net [$tail getNet]
      $tail disconnect
      $tail connect $previous
      if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [net_sinks $old_net]] == 0} {
        set driver [net_driver $old_net]
        if {$driver ne "NULL" && [$driver findITerm CLK] eq "NULL"} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $old_net
        }
      }
      lappend chain_lengths $chain $clock [llength $flops]
    }
  }

  # Remove the old hops' repeaters that now drive nothing, each hop from its scan input back
  set removed 0
  foreach inst $old_repeaters {
    set net [output_net $inst]
    if {$net ne "NULL" && [llength [net_sinks $net]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  if {$removed > 0} {
    puts "scan: removed $removed repeaters of the old scan hops"
  }

  foreach {chain clock length} $chain_lengths {
    puts "scan: chain $chain on $clock holds $length flops"
  }
}

# Stitch by location, after global placement
proc stitch_by_location {} {
  global scan_chains
  set block [ord::get_db_block]
  set chain_clocks [lsort -unique $scan_chains]
  set clock_order {}
  dict for {clock flops} [clock_scan_flops $block $chain_clocks] {
    dict set clock_order $clock [location_order $flops]
  }
  stitch_chains $block $chain_clocks $clock_order
}

# Stitch again by region and leaf, once the tree is built
proc stitch_by_leaf {} {
  global scan_chains
  set block [ord::get_db_block]
  set chain_clocks [lsort -unique $scan_chains]
  set clock_order {}
  dict for {clock flops} [clock_scan_flops $block $chain_clocks] {
    dict set clock_order $clock [leaf_order $flops]
  }
  stitch_chains $block $chain_clocks $clock_order
}
