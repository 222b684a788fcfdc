# Fill, final database and GDS

source flow/platform.tcl
source flow/$level.tcl
source flow/scenes.tcl
load_stage recover

set block [ord::get_db_block]
add_fast_scene

# Fill every gap in the rows
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Write the final database and netlist
write_stage finish
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $build/final_pg.v

# Stream the GDS with the platform's layer map
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach master $memory_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
if {$level eq "tdoa_top"} {
  lappend lefs $panel_build/tdoa_panel.lef
  lappend gds_files $panel_build/final.gds
}
# The memories have no layout in the kit and stay empty cells, which sign-off reads as black boxes.
set merge [list $::env(PYTHON_EXE) scripts/merge_gds.py --def $build/final.def \
  --tech $platform_dir/KLayout/asap7.lyt --out $build/final.gds --allow-empty fake*]
foreach lef $lefs {
  lappend merge --lef $lef
}
foreach gds $gds_files {
  lappend merge --gds $gds
}
puts [exec {*}$merge 2>@1]

# Extract the DEF just written
time_extracted $build final
report_scene_slack finish
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Report clock insertion and skew per clock and corner
foreach scene {SS FF} {
  report_clock_latency -scenes $scene
}
report_clock_skew
report_clock_skew -hold

# Report the regional gates
# The flops are counted by walking each gate's output through the tree's buffers and inverters.
set core_flops [llength [all_registers -clock core_clk -edge_triggered]]
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  if {[is_synthesis_clock_gate [get_full_name $gate]]} continue
  set nets [list [[[$block findInst [get_full_name $gate]] findITerm GCLK] getNet]]
  set behind 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr behind
      }
    }
  }
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set path [find_timing_paths -to $enable -path_delay max]
  puts [format "finish: gate %s clocks %d of %d core_clk flops (%.1f%%), enable setup slack %.1f ps" \
    [get_full_name $gate] $behind $core_flops [expr {100.0 * $behind / $core_flops}] [get_property $path slack]]
}
