# Clock tree

source flow/platform.tcl
source flow/$level.tcl
source flow/scenes.tcl
load_stage place

set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_wire_rc -clock -layer M5

# Add the fast corner for hold
add_fast_scene

# Buffer the ports
# Sign-off asks for a buffer between every switching port and the logic, and placement leaves none.
# Inputs take a slow buffer, whose delay stands in for hold buffers behind it.
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs
detailed_placement

if {$level eq "tdoa_top"} {
  source flow/trunk.tcl
} else {
  # Move each region enable register beside its gate
  # The register stays an ordinary leaf of the balanced tree, so only its place is set here.
  # Gates that synthesis added for shared enables (clockgate*) stay where placement put them.
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[is_synthesis_clock_gate [get_full_name $gate]]} continue
    set gate_inst [$block findInst [get_full_name $gate]]
    set path [enable_path $gate_inst]
    place_beside $gate_inst $path
    puts "cts: [llength $path] cells from [[lindex $path end] getName] placed beside [get_full_name $gate]"
  }
  detailed_placement

  # Build the trees of every clock
  # The gated branch is balanced against the ungated sinks (enable register and reset synchronizers),
  # and the skew bound keeps the builder from spending skew on data paths.
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

  # Buffer a small clock that the builder left without a tree
  foreach clock [all_clocks] {
    set net [[$block findBTerm [get_full_name $clock]] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      puts "cts: [get_full_name $clock] has no tree, adding a root buffer"
      insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
        -buffer_name [get_full_name $clock]_root -net_name [get_full_name $clock]_root
    }
  }
  detailed_placement
}

# Stitch the chains again by region and clock leaf
# Hold repair below then sees the final scan hops.
source flow/scan_stitch.tcl
stitch_by_leaf

# Retime the ports against the built tree
time_built_tree

# Clock the registers of short outputs early
# The top reads a partition's port paths from the pin with the insertion inside in full, and the
# gated tree's insertion is deeper than the port budgets at the top allow for.
proc clock_earlier {registers levels floors what} {
  global setup_margin
  set moved 0
  dict for {name clock_pin} $registers {
    set cell [get_property $clock_pin instance]
    set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    set inst [sta::sta_to_db_inst $cell]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || $data_pin eq ""} continue
    set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
    set floor [dict get $floors $clock]
    set leaf_net [$clock_iterm getNet]
    set before [get_property $clock_pin arrival_max_rise]
    # Climb one buffer at a time while setup and the skew bound of port registers hold
    set net $leaf_net
    for {set level 0} {$level < $levels} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
      set upper [[input_iterm $driver] getNet]
      $clock_iterm disconnect
      $clock_iterm connect $upper
      set data_slack [get_property $data_pin slack_max]
      if {[get_property $clock_pin arrival_max_rise] < $floor || ($data_slack ne "" && $data_slack < $setup_margin)} {
        $clock_iterm disconnect
        $clock_iterm connect $net
        break
      }
      set net $upper
    }
    if {$net eq $leaf_net} continue
    puts [format "cts: %s clocked %.1f ps earlier from %s" $name [expr {$before - [get_property $clock_pin arrival_max_rise]}] [$net getName]]
    incr moved
  }
  puts "cts: $moved of [dict size $registers] registers $what clocked early"
}

proc register_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

if {[llength $early_port_clocks] > 0} {
  estimate_parasitics -placement
  # Average the clock arrival at the registers of each clock
  set arrival_sum {}
  set arrival_count {}
  foreach clock_pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    foreach clock [get_property $clock_pin clocks] {
      set clock [get_full_name $clock]
      dict incr arrival_count $clock
      if {![dict exists $arrival_sum $clock]} {
        dict set arrival_sum $clock 0.0
      }
      dict set arrival_sum $clock [expr {[dict get $arrival_sum $clock] + [get_property $clock_pin arrival_max_rise]}]
    }
  }

  # Bound the move to a share of the period before the mean
  set floors {}
  dict for {clock count} $arrival_count {
    set period [get_property [get_clocks $clock] period]
    dict set floors $clock [expr {[dict get $arrival_sum $clock] / $count - $early_port_skew * $period}]
  }

  # Collect the registers of outputs with short slack from the pin
  set registers {}
  foreach port [get_ports -filter "direction == output"] {
    set path [find_timing_paths -to $port -path_delay max]
    if {$path eq ""} continue
    set clock [get_full_name [get_property $path endpoint_clock]]
    if {$clock ni $early_port_clocks || ![dict exists $arrival_count $clock]} continue
    set mean [expr {[dict get $arrival_sum $clock] / [dict get $arrival_count $clock]}]
    set pin_slack [expr {[get_property $path slack] - $mean}]
    if {$pin_slack >= $early_output_slack} continue
    set start [get_property [lindex [get_property $path points] 0] pin]
    if {[get_property $start is_port]} continue
    set clock_pin [register_clock_pin [get_property $start instance]]
    if {$clock_pin ne ""} {
      dict set registers [get_full_name [get_property $start instance]] $clock_pin
      puts [format "cts: %s reads %.1f ps of slack from the pin" [get_full_name $port] $pin_slack]
    }
  }
  clock_earlier $registers $early_port_levels $floors "that launch outputs"
}

# Repair setup at SS and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_hold
detailed_placement
check_placement -verbose

# Report the trees
estimate_parasitics -placement
report_cts
report_clock_latency -scenes SS
report_clock_latency -scenes FF
report_clock_skew
report_clock_skew -hold
report_scene_slack cts
report_tns
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage cts
