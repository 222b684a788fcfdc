# Core clock trunk

set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_net [[$block findBTerm $clock_port] getNet]

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] item_x item_y
    set x [expr {$x + $item_x}]
    set y [expr {$y + $item_y}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Buffer the given pins with one new cell and return it
proc trunk_buffer {cell name pins x y} {
  set names [lmap iterm $pins {pin_name $iterm}]
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $names] -load_pins_on_diff_nets \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}

# Sort the sinks of the root net into leaves
set gates {}
set partitions {}
set bus_sinks(west) {}
set bus_sinks(east) {}
set control_sinks {}
foreach iterm [clock_loads $clock_net] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set group [$inst getGroup]
  if {[string match ICG* $master]} {
    if {[regexp {capture_gate\\?\[([0-3])\\?\]} $name -> index]} {
      dict set gates cap$index $inst
    } elseif {[regexp {u_(ifft|fit|search)_gate} $name -> region]} {
      dict set gates $region $inst
    } else {
      error "trunk: clock gate $name belongs to no region"
    }
  } elseif {$master eq "tdoa_panel"} {
    lappend partitions $inst
  } elseif {$group ne "NULL" && [string match bus_* [$group getName]]} {
    lappend bus_sinks([string range [$group getName] 4 end]) $iterm
  } elseif {[$inst findITerm SI] ne "NULL"} {
    lappend control_sinks $iterm
  } else {
    error "trunk: unexpected sink $name ($master) on $clock_port"
  }
}
if {[dict size $gates] != 7 || [llength $partitions] != 4} {
  error "trunk: found [dict size $gates] region gates and [llength $partitions] partitions, expected 7 and 4"
}
puts "trunk: [dict size $gates] gates, [llength $partitions] partitions, [llength $bus_sinks(west)] + [llength $bus_sinks(east)] bus flops, [llength $control_sinks] control sinks"

# Move each gate to the middle of its own sinks
dict for {region gate} $gates {
  set sinks [clock_loads [[$gate findITerm GCLK] getNet]]
  lassign [centroid $sinks] x y
  $gate setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $gate setPlacementStatus PLACED
  puts "trunk: gate of $region at [format {%.1f %.1f} $x $y] over [llength $sinks] sinks"
}

# Move each enable register and its inverter beside its gate
# The register stays a sink of the balanced control tree, because on the gate's own tap it would
# arrive one leaf tree early and break both skew limits.
set enable_registers {}
dict for {region gate} $gates {
  set path [enable_path $gate]
  set register [lindex $path end]
  if {[[$register findITerm CLK] getNet] ne $clock_net} {
    error "trunk: enable register [$register getName] is not on the ungated $clock_port"
  }
  place_beside $gate $path
  dict set enable_registers $region $register
  puts "trunk: enable register [$register getName] beside the gate of $region"
}
detailed_placement

# Set out the trunk over the band above the partitions
set band_bottom 0
foreach partition $partitions {
  set band_bottom [expr {max($band_bottom, [[$partition getBBox] yMax])}]
}
set trunk_y [expr {([microns $band_bottom] + [microns [$core yMax]]) / 2}]
set core_x [microns [$core xMin]]
set core_width [expr {[microns [$core xMax]] - $core_x}]
set centre_x [expr {$core_x + $core_width / 2}]
set tap_x {}
foreach eighth {1 3 5 7} {
  lappend tap_x [expr {$core_x + $eighth * $core_width / 8}]
}
puts "trunk: row at y [format %.1f $trunk_y], taps at x [lmap x $tap_x {format %.1f $x}]"

proc nearest_tap {x} {
  global tap_x
  set best 0
  for {set index 1} {$index < [llength $tap_x]} {incr index} {
    if {abs([lindex $tap_x $index] - $x) < abs([lindex $tap_x $best] - $x)} {
      set best $index
    }
  }
  return $best
}

# Take the memory clock pins off the gated nets
# The tree builder would give the memories a macro tree of their own, clocked well before the
# registers beside them, so each memory near its registers is joined to the register tree once it
# is built. A memory far from them stays a sink of the builder, which buffers the long wire.
set memory_pins {}
dict for {region gate} $gates {
  set net [[$gate findITerm GCLK] getNet]
  set registers {}
  set memories {}
  foreach iterm [clock_loads $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend memories $iterm
    } else {
      lappend registers $iterm
    }
  }
  lassign [centroid $registers] register_x register_y
  foreach iterm $memories {
    lassign [iterm_center $iterm] x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$distance > $memory_join_distance} {
      puts "trunk: memory [[$iterm getInst] getName] of $region stays a tree sink, [format %.1f $distance] um from its registers"
      continue
    }
    $iterm disconnect
    lappend memory_pins [list $iterm $region $net]
  }
}
puts "trunk: [llength $memory_pins] memory clock pins held back from the tree"

# Drive each leaf from a buffer of its own
# leaves holds, for each leaf, its driver and the region that its sinks belong to.
set leaves {}
set tree_nets {}
dict for {region gate} $gates {
  set clock_pin [$gate findITerm CLK]
  lassign [inst_center $gate] x y
  set driver [trunk_buffer $trunk_buffer trunk_leaf_$region [list $clock_pin] [expr {$x - 2.0}] $y]
  dict set leaves $region [list $driver $region]
  lappend tree_nets [[$gate findITerm GCLK] getNet]
}
foreach partition [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
  set pin [$partition findITerm $clock_port]
  lassign [iterm_center $pin] x y
  regexp {([0-9]+)$} [$partition getName] -> index
  set driver [trunk_buffer $trunk_buffer trunk_leaf_panel$index [list $pin] $x [expr {$y + 1.5}]]
  dict set leaves panel$index [list $driver panel_core]
}
foreach side {west east} {
  lassign [centroid $bus_sinks($side)] x y
  set driver [trunk_buffer $trunk_buffer trunk_leaf_bus_$side $bus_sinks($side) $x $y]
  dict set leaves bus_$side [list $driver bus]
  lappend tree_nets [output_net $driver]
}
set control_groups {}
foreach iterm $control_sinks {
  lassign [inst_center [$iterm getInst]] x y
  dict lappend control_groups [nearest_tap $x] $iterm
}
dict for {tap sinks} $control_groups {
  lassign [centroid $sinks] x y
  set driver [trunk_buffer $trunk_buffer trunk_leaf_ctrl$tap $sinks $x $y]
  dict set leaves ctrl$tap [list $driver ctrl]
  lappend tree_nets [output_net $driver]
}

# Share a driver between each partition's leaf and its capture region's leaf
# Paths from a partition to its capture region run between these two leaves. The pads that both
# need go ahead of the shared driver, where the two clock paths are still one, so that only the
# difference is paid twice in on-chip variation.
set pairs {}
set paired {}
foreach index {0 1 2 3} {
  set members [list panel$index cap$index]
  set pins {}
  set x 0.0
  set y 0.0
  foreach leaf $members {
    set driver [lindex [dict get $leaves $leaf] 0]
    lassign [inst_center $driver] leaf_x leaf_y
    set x [expr {$x + $leaf_x / 2}]
    set y [expr {$y + $leaf_y / 2}]
    lappend pins [input_iterm $driver]
    dict set paired $leaf pair$index
  }
  set driver [trunk_buffer $trunk_buffer trunk_pair$index $pins $x $y]
  dict set pairs pair$index [list $driver $members]
  puts "trunk: pair$index drives [join $members { and }] from [format {%.1f %.1f} $x $y]"
}

# Join the leaves and pairs to the nearest of the four taps
set tap_loads {}
dict for {leaf item} $leaves {
  if {[dict exists $paired $leaf]} continue
  lassign [inst_center [lindex $item 0]] x y
  dict lappend tap_loads [nearest_tap $x] [input_iterm [lindex $item 0]]
}
dict for {pair item} $pairs {
  lassign [inst_center [lindex $item 0]] x y
  dict lappend tap_loads [nearest_tap $x] [input_iterm [lindex $item 0]]
}
set taps {}
dict for {tap pins} $tap_loads {
  dict set taps $tap [trunk_buffer $trunk_buffer trunk_tap$tap $pins [lindex $tap_x $tap] $trunk_y]
}

# Join the taps in pairs, west and east
set branches {}
foreach {side first second} {west 0 1 east 2 3} {
  set pins {}
  foreach tap [list $first $second] {
    if {[dict exists $taps $tap]} {
      lappend pins [input_iterm [dict get $taps $tap]]
    }
  }
  set x [expr {([lindex $tap_x $first] + [lindex $tap_x $second]) / 2}]
  lappend branches [trunk_buffer $trunk_buffer trunk_branch_$side $pins $x $trunk_y]
}

# Drive the branches from the centre, and the centre from beside the pin
set centre [trunk_buffer $trunk_buffer trunk_centre [lmap branch $branches {input_iterm $branch}] $centre_x $trunk_y]
set root [trunk_buffer $trunk_buffer trunk_root [list [input_iterm $centre]] $centre_x [expr {[microns [$core yMax]] - 1.5}]]
detailed_placement

# Build the leaf trees below the gates and the ungated leaves, and the ring_clk tree
set ring_net [[$block findBTerm ring_clk] getNet]
lappend tree_nets $ring_net
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Give each held memory pin a leaf buffer of its own
# The new buffer copies the nearest leaf buffer of the gate's tree and hangs on that buffer's input
# net, so that the memory is clocked with the registers around it and its pin load stays off them.
set memory_buffers 0
foreach item $memory_pins {
  lassign $item iterm region gated_net
  lassign [iterm_center $iterm] pin_x pin_y
  set nets [list $gated_net]
  set best ""
  set best_distance 1e9
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_register 0
    foreach load [clock_loads $net] {
      set inst [$load getInst]
      if {[is_repeater $inst]} {
        lappend nets [output_net $inst]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        set drives_register 1
      }
    }
    if {!$drives_register} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [is_repeater [$driver getInst]]} {
        lassign [iterm_center $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [$driver getInst]
        }
      }
    }
  }
  if {$best eq ""} {
    $iterm connect $gated_net
    puts "trunk: memory [[$iterm getInst] getName] of $region on the gate's own net"
    continue
  }
  incr memory_buffers
  set name trunk_memory_$memory_buffers
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [input_iterm $buffer] connect [[input_iterm $best] getNet]
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation [expr {round(($pin_x - 3.0) * 1000)}] [expr {round($pin_y * 1000)}]
  $buffer setPlacementStatus PLACED
  puts "trunk: memory [[$iterm getInst] getName] of $region on $name, a copy of [$best getName] [format %.1f $best_distance] um away"
}
global_connect
detailed_placement

# Read the partition's own core_clk insertion from its timing view
# The view gives the insertion as a table over the slew at the pin, so each kind is kept as
# its index and values and looked up at the slew that the trunk delivers.
set view [open $panel_build/tdoa_panel_$corner.lib]
set text [read $view]
close $view
set start [string first "pin(\"$clock_port\")" $text]
if {$start < 0} {
  error "trunk: no $clock_port pin in the partition's $corner view"
}
set end [string first "\n    pin(" $text [expr {$start + 1}]]
set pin_text [string range $text $start $end]
set panel_insertion {}
foreach kind {min max} {
  if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) .\\s*values\\(\"(\[^\"\]+)\"\\)" $pin_text -> template values]} {
    error "trunk: the partition's $corner view has no ${kind}_clock_tree_path on $clock_port"
  }
  set index 0
  if {$template ne "scalar"} {
    if {![regexp "lu_table_template\\($template\\) .\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
      error "trunk: the partition's $corner view has no slew index for $template"
    }
    set index [split $index ,]
  }
  dict set panel_insertion $kind [list $index [split $values ,]]
}

proc view_insertion {kind slew} {
  global panel_insertion
  lassign [dict get $panel_insertion $kind] index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  for {set point 1} {$point < [llength $index] - 1 && $slew > [lindex $index $point]} {incr point} {}
  set low [lindex $index [expr {$point - 1}]]
  set high [lindex $index $point]
  set share [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values [expr {$point - 1}]] + $share * ([lindex $values $point] - [lindex $values [expr {$point - 1}]])}]
}

# A view written before the partition's tree is built reads zero, and the trunk then takes
# the planned insertion inside the partition.
if {[view_insertion max 20.0] <= 0.0} {
  puts "trunk: WARNING the partition's $corner view holds no tree, taking the planned $panel_insertion_plan ps"
  set panel_insertion [dict create min [list 0 $panel_insertion_plan] max [list 0 $panel_insertion_plan]]
}
puts "trunk: partition $clock_port insertion [format {%.1f to %.1f} [view_insertion min 20.0] [view_insertion max 20.0]] ps at 20 ps of slew"

# Measure each leaf: the latency range of its sinks
proc leaf_sinks {driver} {
  set sinks {}
  set nets [list [output_net $driver]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [clock_loads $net] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[is_repeater $inst]} {
        lappend nets [output_net $inst]
      } elseif {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc leaf_latency {driver} {
  set low 1e9
  set high -1e9
  foreach sink [leaf_sinks $driver] {
    set arrival [get_property [get_pins [pin_name $sink]] arrival_max_rise]
    set low_arrival $arrival
    set high_arrival $arrival
    if {[[[$sink getInst] getMaster] getName] eq "tdoa_panel"} {
      set slew [get_property [get_pins [pin_name $sink]] slew_max_rise]
      set low_arrival [expr {$arrival + [view_insertion min $slew]}]
      set high_arrival [expr {$arrival + [view_insertion max $slew]}]
    }
    set low [expr {min($low, $low_arrival)}]
    set high [expr {max($high, $high_arrival)}]
  }
  return [list $low $high]
}

# Pad every leaf to the slowest
# The slowest leaf of the first measure sets the aim. Each round adds pads ahead of a leaf's driver
# for the gap between the middle of its latency range and the aim, at the pad delay measured so far.
set_propagated_clock [all_clocks]
set pads {}
set own_pads {}
dict for {leaf item} $leaves {
  dict set own_pads $leaf {}
}
set pad_delay $trunk_pad_delay
set target ""
for {set round 1} {$round <= $trunk_pad_rounds} {incr round} {
  estimate_parasitics -placement
  set latency {}
  dict for {leaf item} $leaves {
    lassign [leaf_latency [lindex $item 0]] low high
    dict set latency $leaf [list $low $high]
  }
  if {$target eq ""} {
    set target -1e9
    dict for {leaf range} $latency {
      set target [expr {max($target, ([lindex $range 0] + [lindex $range 1]) / 2)}]
    }
    puts "trunk: aim [format %.1f $target] ps at the middle of every leaf"
  } else {
    set shift 0.0
    set count 0
    dict for {leaf added} $last_added {
      if {$added > 0} {
        set before [dict get $last_latency $leaf]
        set after [dict get $latency $leaf]
        set shift [expr {$shift + [lindex $after 1] - [lindex $before 1]}]
        incr count $added
      }
    }
    if {$count > 0} {
      set pad_delay [expr {$shift / $count}]
    }
    puts "trunk: pad delay [format %.1f $pad_delay] ps"
  }
  set last_added {}
  set added_total 0
  set counts {}
  dict for {leaf range} $latency {
    lassign $range low high
    set gap [expr {$target - ($low + $high) / 2}]
    set count [expr {$round == 1 ? int($gap / $pad_delay) : int(round($gap / $pad_delay))}]
    set count [expr {max(0, $count)}]
    dict set counts $leaf $count
    set driver [lindex [dict get $leaves $leaf] 0]
    set trunk_arrival [get_property [get_pins [pin_name [input_iterm $driver]]] arrival_max_rise]
    set padded [llength [dict get $own_pads $leaf]]
    puts "trunk: round $round $leaf driver at [format %.1f $trunk_arrival] ps, sinks [format {%.1f to %.1f} $low $high] ps, gap [format %.1f $gap] ps, $padded pads of its own, adding $count"
    dict set last_added $leaf $count
    incr added_total $count
  }

  # Put the pads that both leaves of a pair need ahead of the pair's driver
  # A leaf that needs pads while the other leaf has pads of its own takes those over: each moves
  # from the other leaf's driver to the pair's, which leaves the other leaf's path as it was.
  dict for {pair item} $pairs {
    lassign $item driver members
    set shared [tcl::mathfunc::min {*}[lmap leaf $members {dict get $counts $leaf}]]
    foreach leaf $members {
      dict set counts $leaf [expr {[dict get $counts $leaf] - $shared}]
    }
    set moved 0
    foreach leaf $members other [lreverse $members] {
      while {[dict get $counts $leaf] > 0 && [llength [dict get $own_pads $other]] > 0} {
        remove_buffers [lindex [dict get $own_pads $other] end]
        dict set own_pads $other [lrange [dict get $own_pads $other] 0 end-1]
        dict set counts $leaf [expr {[dict get $counts $leaf] - 1}]
        incr shared
        incr moved
      }
    }
    lassign [inst_center $driver] x y
    for {set index 0} {$index < $shared} {incr index} {
      dict incr pads $pair
      trunk_buffer $trunk_pad_buffer trunk_pad_${pair}_[dict get $pads $pair] [list [input_iterm $driver]] [expr {$x - 1.0}] $y
    }
    if {$shared > 0} {
      puts "trunk: round $round $pair adding $shared pads for [join $members { and }], $moved of them taken from a leaf's own"
    }
  }

  # Put the rest ahead of each leaf's own driver
  dict for {leaf count} $counts {
    set driver [lindex [dict get $leaves $leaf] 0]
    lassign [inst_center $driver] x y
    for {set index 0} {$index < $count} {incr index} {
      dict incr pads $leaf
      set pad [trunk_buffer $trunk_pad_buffer trunk_pad_${leaf}_[dict get $pads $leaf] [list [input_iterm $driver]] [expr {$x - 1.0}] $y]
      dict lappend own_pads $leaf [$pad getName]
    }
  }
  set last_latency $latency
  if {$added_total == 0} {
    break
  }
  detailed_placement
}

# Keep the trunk as built
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]]} {
    lappend trunk_cells [$inst getName]
  }
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets [lmap name $trunk_cells {[output_net [$block findInst $name]] getName}]]
set_dont_touch [get_nets [$clock_net getName]]
set pad_count [llength [lsearch -all -glob $trunk_cells trunk_pad_*]]
dict for {leaf names} $own_pads {
  puts "trunk: $leaf has [llength $names] pads of its own"
}
dict for {pair item} $pairs {
  puts "trunk: $pair has [llength [lsearch -all -glob $trunk_cells trunk_pad_${pair}_*]] pads ahead of it"
}
puts "trunk: [llength $trunk_cells] trunk cells, of which $pad_count pads and $memory_buffers memory buffers"
