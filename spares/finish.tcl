# Spare ECO final database and views

source flow/platform.tcl
source flow/$level.tcl
source flow/scenes.tcl

# Read the placed layout with the routed tie nets
read_def $build/route.def
set block [ord::get_db_block]
read_sdc [flow_sdc]
add_fast_scene

# Fill and connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Keep the spares from repair
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_m* [$inst getName]]} {
    set_dont_touch [$inst getName]
    incr spares
  }
}
puts "finish: $spares spare and tie cells set dont_touch"

# Write the final database and netlists
write_stage finish
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $build/final_pg.v

# Stream the GDS with the platform's layer map, the 1.4 partition inside the top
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
set merge [list $::env(PYTHON_EXE) scripts/merge_gds.py --def $build/final.def \
  --tech $platform_dir/KLayout/asap7.lyt --out $build/final.gds --allow-empty fake*]
foreach lef $lefs {
  lappend merge --lef $lef
}
foreach gds $gds_files {
  lappend merge --gds $gds
}
puts [exec {*}$merge 2>@1]

# Extract the final DEF and report
time_extracted $build final
report_scene_slack finish
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
foreach scene {SS FF} {
  report_clock_latency -scenes $scene
}
