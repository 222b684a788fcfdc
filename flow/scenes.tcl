# Timing scenes after the clock tree

# Read the fast corner beside the slow one
# A session opens with the slow libraries only, so they become the scene SS and the fast ones are
# read beside them. Cells of the same name take their delays by scene.
proc add_fast_scene {} {
  global lib_dir memory_masters level panel_build
  set slow_libraries [lmap library [get_libs *] {get_name $library}]
  define_scene SS -liberty $slow_libraries
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                        OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz \
                        SEQ_${vt}_FF_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$group
    }
  }
  set fast_libraries $memory_masters
  foreach library [get_libs *] {
    if {[string match *_FF_* [get_name $library]]} {
      lappend fast_libraries [get_name $library]
    }
  }

  # Add the partition's own fast view at the top
  if {$level eq "tdoa_top"} {
    read_liberty $panel_build/tdoa_panel_FF.lib
    lappend fast_libraries tdoa_panel_FF
  }
  define_scene FF -liberty $fast_libraries
}

# Time against the built tree
# The port budgets follow the mean clock arrival only once the tree is marked built, so the SDC is read again.
proc time_built_tree {} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc [flow_sdc]
}

# Extract the routed wires and time with them
# Extraction drops the router's patches, so the database must be written first.
proc time_extracted {build name} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

# Report slack by scene
proc report_scene_slack {stage} {
  foreach scene {SS FF} {
    puts [format "%s: %s setup %.2f ps, hold %.2f ps" $stage $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# Repair hold to the level's margin, with its delay cells free for the repair alone
proc repair_hold {args} {
  global hold_margin hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin {*}$args
  set_dont_use $hold_cells
}
