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
# The stage's DEF, written just before, is extracted by the extractor that sign-off runs, with the
# same rules. The router's own extraction read 7 to 14% more capacitance, most on M2, and 5 to 7%
# less on M6 and M7, where the long bus nets then read up to 24 ps better than at sign-off. The
# constraints are read again on the extracted wires, because the port budgets take the mean clock
# arrival when they are read.
proc time_extracted {build name} {
  global lef_files
  if {![info exists ::env(EXTRACT)]} {
    error "no extraction command: run the stage from the Makefile"
  }
  set ::env(EXTRACT_LEFS) $lef_files
  set ::env(EXTRACT_DEF) $build/$name.def
  set ::env(EXTRACT_SPEF) $build/$name.spef
  exec {*}$::env(EXTRACT) flow/extract.tcl >@stdout 2>@1
  read_spef $build/$name.spef
  time_built_tree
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
