# Threshold recovery

source flow/platform.tcl
source flow/$level.tcl
source flow/scenes.tcl
load_stage eco

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
add_fast_scene

# Time with the wires of the route
# The flavours of a cell share one footprint and pin layout, so the routed wires stay as they are.
read_spef $build/eco.spef
time_built_tree
report_scene_slack recover_before
set setup_before [worst_slack -max -scene SS]
set hold_before [worst_slack -min -scene FF]
set setup_floor [expr {min($routed_setup_margin, $setup_before)}]
set hold_floor [expr {min($hold_margin, $hold_before)}]
puts [format "recover: setup kept at %.2f ps or more, hold at %.2f ps or more" $setup_floor $hold_floor]

# Count cells by flavour
proc flavour_census {tag} {
  global block
  array set count {R 0 L 0 SL 0}
  set total 0
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      set name [[$inst getMaster] getName]
      if {[string match FILLER* $name] || [string match TAP* $name]} continue
      incr count($flavour)
      incr total
    }
  }
  puts [format "recover: %s cells %d, R %d, L %d, SL %d (%.1f%% SL)" $tag $total $count(R) $count(L) $count(SL) \
    [expr {100.0 * $count(SL) / $total}]]
}
flavour_census before

# Keep the clock network as built
# The insertion and the bus stages' latency were balanced with these cells.
set clock_cells [clock_net_drivers $block]

# Keep the flavour of a partition's port paths
# The top reads these paths from the pin with the partition's clock insertion in full, so their
# slack here overstates what the top has.
set port_cells {}
if {$recover_keep_port_paths} {
  set outputs [get_ports -filter "direction == output"]
  set inputs [get_ports -filter "direction == input"]
  foreach cell [concat [get_fanin -to $outputs -only_cells] [get_fanout -from $inputs -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }
  puts "recover: [dict size $port_cells] cells on port paths keep their flavour"
}

# Collect the cells of a lower flavour
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} continue
  if {[dict exists $clock_cells $name] || [string match ICG* $master] || [$inst isDoNotTouch]} continue
  if {[dict exists $port_cells [string map {\\ ""} $name]]} continue
  lappend candidates $inst
}
puts "recover: [llength $candidates] cells of a lower flavour outside the clock network"

# Worst setup slack through a cell
proc cell_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set direction [get_property $pin direction]
    if {$direction eq "output" || ([$inst findITerm CLK] ne "NULL" && $direction eq "input" && ![get_property $pin is_clock])} {
      set value [get_property $pin slack_max]
      if {$value ne "" && $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}

proc swap_flavour {inst flavour} {
  global db
  regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base
  set master [$db findMaster ${base}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Take back the swaps on and beside each missing path
# A missing path with no swap of the pass near it takes the whole pass back.
proc take_back {swapped} {
  global setup_floor hold_floor block
  set taken 0
  foreach {check scene floor} [list max SS $setup_floor min FF $hold_floor] {
    for {set round 0} {$round < 50} {incr round} {
      if {[worst_slack -$check -scene $scene] >= $floor} break
      set paths [find_timing_paths -path_delay $check -scenes $scene -slack_max $floor -group_path_count 2000 -endpoint_path_count 1]
      set found 0
      foreach path $paths {
        # The cells on the path, and the cells beside it that share a net with any pin of
        # a path cell, since their pins load the nets whose delays the path adds up
        set names {}
        set path_cells {}
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port]} continue
          lappend path_cells [get_property $pin instance]
        }
        foreach cell [lsort -unique $path_cells] {
          lappend names [get_full_name $cell]
          foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
              lappend names [get_full_name [get_property $load instance]]
            }
          }
        }
        # and the registers on the clock leaves of both ends, whose clock pins load the leaf
        set clock_pins [list [get_property $path endpoint_clock_pin]]
        set first [get_property [lindex [get_property $path points] 0] pin]
        if {![get_property $first is_port]} {
          foreach pin [get_pins -of_objects [get_property $first instance]] {
            if {[get_property $pin direction] eq "input" && ([get_property $pin is_register_clock] || [get_property $pin is_clock])} {
              lappend clock_pins $pin
            }
          }
        }
        foreach clock_pin $clock_pins {
          if {$clock_pin eq "" || [get_property $clock_pin is_port]} continue
          foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == input"] {
            lappend names [get_full_name [get_property $load instance]]
          }
        }
        foreach inst_name [lsort -unique $names] {
          if {[dict exists $swapped $inst_name]} {
            lassign [dict get $swapped $inst_name] inst master
            $inst swapMaster $master
            dict unset swapped $inst_name
            incr taken
            incr found
          }
        }
      }
      if {$found == 0} {
        puts "recover: [llength $paths] paths miss [expr {$check eq "max" ? "setup" : "hold"}] with no swap of this pass on or beside them, the pass is taken back"
        dict for {name swap} $swapped {
          lassign $swap inst master
          $inst swapMaster $master
          incr taken
        }
        set swapped {}
      }
    }
    if {[worst_slack -$check -scene $scene] < $floor} {
      error "recover: [expr {$check eq "max" ? "setup" : "hold"}] still misses after 50 rounds"
    }
  }
  return [list $taken $swapped]
}

# Swap to RVT by falling steps of slack, then SLVT to LVT
# A pass that adds slew or load violations is taken back whole.
set slew_before [sta::max_slew_violation_count]
set load_before [sta::max_capacitance_violation_count]
foreach {target steps} [list R $recover_steps L $recover_steps] {
  foreach step $steps {
    set swapped {}
    foreach inst $candidates {
      set master [$inst getMaster]
      regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
      if {$flavour eq "R" || ($target eq "L" && $flavour ne "SL")} continue
      if {[cell_slack $inst] - $setup_floor >= $step} {
        if {[swap_flavour $inst $target]} {
          # Keyed by the timing name, which has no escapes
          dict set swapped [string map {\\ ""} [$inst getName]] [list $inst $master]
        }
      }
    }
    lassign [take_back $swapped] taken swapped
    set note ""
    if {[sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $load_before} {
      dict for {name swap} $swapped {
        lassign $swap inst master
        $inst swapMaster $master
      }
      set note ", all taken back for slew or load violations"
    }
    puts [format "recover: to %s at %g ps in hand, %d swapped, %d taken back%s; setup %.2f ps, hold %.2f ps" \
      $target $step [expr {[dict size $swapped] + $taken}] $taken $note [worst_slack -max -scene SS] [worst_slack -min -scene FF]]
  }
}

flavour_census after
report_scene_slack recover
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage recover
