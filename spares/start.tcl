# Spare ECO start point

source flow/platform.tcl
source flow/$level.tcl
source flow/scenes.tcl

# Read the released database with sign-off's parasitics
read_db $::env(START)/final.odb
read_sdc [flow_sdc]
add_fast_scene
read_spef $::env(START)/final.spef
time_built_tree
report_scene_slack start
report_tns

# Take out the fill, which the finish places again
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
remove_fillers
puts "start: removed [expr {$cells_before - [llength [$block getInsts]]}] fill cells, [llength [$block getInsts]] cells left"

write_stage start
