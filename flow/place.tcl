# Placement

source flow/platform.tcl
source flow/$level.tcl
load_stage scan

set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_wire_rc -clock -layer M5

# Tell a cell with one signal input and one output, such as a buffer or an inverter
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Find the flops next to a group of ports, through buffers and inverters
proc bus_stage_flops {block pattern direction} {
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$direction eq "forward" && ![$iterm isInputSignal]} {
          continue
        }
        if {$direction eq "backward" && ![$iterm isOutputSignal]} {
          continue
        }
        if {[string match SDFH* $master]} {
          lappend flops $inst
        } elseif {[repeater $inst]} {
          foreach other [$inst getITerms] {
            if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# Fence the bus stages to their edge columns
# The stages are found by their connection to the bus ports, so the fences do not hang on register names.
if {$level eq "tdoa_top"} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set column [expr {round($bus_column_width * 1000)}]
  set bus_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "tdoa_panel"} {
      set bus_bottom [expr {max($bus_bottom, [[$inst getBBox] yMax] + round($memory_halo * 1000))}]
    }
  }
  set stages [list \
    west [bus_stage_flops $block bus_in* forward] [$core xMin] [expr {[$core xMin] + $column}] \
    east [bus_stage_flops $block bus_out* backward] [expr {[$core xMax] - $column}] [$core xMax]]
  foreach {side cells x_low x_high} $stages {
    set region [odb::dbRegion_create $block bus_$side]
    odb::dbBox_create $region $x_low $bus_bottom $x_high [$core yMax]
    set group [odb::dbGroup_create $region bus_$side]
    set members 0
    foreach inst $cells {
      $group addInst $inst
      incr members
    }
    puts "place: $members bus stage flops fenced to the $side column"
  }
}

# Place globally, stitch the chains by location, then place again
global_placement -timing_driven -density $placement_density
source flow/scan_stitch.tcl
stitch_by_location
global_placement -incremental -timing_driven -density $placement_density

# Repair and legalize at the slow corner
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup {*}$setup_repair_options
detailed_placement
improve_placement
check_placement -verbose

# Report the placed design
estimate_parasitics -placement
report_design_area
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set path [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
  if {[llength $path] > 0} {
    puts "place: worst setup slack on $name [format %.1f [get_property $path slack]] ps"
  }
}
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

# Report the SLVT share, held to 35% of cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}
puts "place: [format %.1f [expr {100.0 * $slvt / $cells}]]% of $cells cells are SLVT"

# Estimate the partition's own static drop at 10% input activity, fed at its supply pins
if {$level eq "tdoa_panel"} {
  set_power_activity -input -activity 0.1
  report_power
  foreach net {VDD VSS} {
    puts "place: static drop on $net"
    analyze_power_grid -net $net -fed_at_ports -voltage_file $build/place_ir_$net.csv
  }
}

source flow/gate.tcl

write_stage place
