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
buffer_ports -inputs -outputs
detailed_placement

if {$level eq "tdoa_top"} {
  source flow/trunk.tcl
} else {
  # Move each region enable register beside its gate
  # The register stays an ordinary leaf of the balanced tree, so only its place is set here.
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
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

# Repair setup at SS and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
