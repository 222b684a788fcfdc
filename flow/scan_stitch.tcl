# Scan chain stitching

set block [ord::get_db_block]
set synchronizer_first_stage *.stage1*

proc port_terminal {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  return $bterm
}

# Group the scan flops by clock
set chain_count [llength $scan_chains]
set chain_clocks [lsort -unique $scan_chains]
set in_chain {}
foreach clock $chain_clocks {
  set flops {}
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lappend flops $inst
    dict set in_chain [$inst getName] $clock
  }
  set clock_flops($clock) $flops
}

# Stop on a scan flop that no chain takes
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $in_chain [$inst getName]]} {
    error "scan: [$inst getName] is clocked by none of $chain_clocks"
  }
}

# Order each clock's flops in bands of rows, alternating direction
# A band of sqrt(3 A / n) over the flops' bounding box gives the shortest snake for n flops spread evenly over A.
foreach clock $chain_clocks {
  set x_low 1e9
  set y_low 1e9
  set x_high -1e9
  set y_high -1e9
  foreach inst $clock_flops($clock) {
    lassign [inst_center $inst] x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set spread [expr {max(1.0, ($x_high - $x_low) * ($y_high - $y_low))}]
  set stitch_band [expr {min(20.0, max(1.0, sqrt(3.0 * $spread / max(1, [llength $clock_flops($clock)]))))}]
  set keyed {}
  foreach inst $clock_flops($clock) {
    lassign [inst_center $inst] x y
    set band [expr {int($y / $stitch_band)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set clock_order($clock) $ordered
}

# Split each clock's order among its chains and stitch
set chain_lengths {}
foreach clock $chain_clocks {
  set chains {}
  for {set index 0} {$index < $chain_count} {incr index} {
    if {[lindex $scan_chains $index] eq $clock} {
      lappend chains $index
    }
  }
  set total [llength $clock_order($clock)]
  set share [expr {int(ceil(double($total) / [llength $chains]))}]
  set start 0
  foreach chain $chains {
    set flops [lrange $clock_order($clock) $start [expr {$start + $share - 1}]]
    incr start $share

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $flops] - 1}]
    while {$last > 0 && [string match $synchronizer_first_stage [[lindex $flops $last] getName]]} {
      incr last -1
    }
    if {[string match $synchronizer_first_stage [[lindex $flops $last] getName]]} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set input_net [[port_terminal $block "scan_in\[$chain\]"] getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      [port_terminal $block "scan_in\[$chain\]"] connect $input_net
    }
    set previous $input_net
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

    # Move the output port from its tie onto the last flop
    set output [port_terminal $block "scan_out\[$chain\]"]
    set tie_net [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set sinks 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    lappend chain_lengths $chain $clock [llength $flops]
  }
}

foreach {chain clock length} $chain_lengths {
  puts "scan: chain $chain on $clock holds $length flops"
}
