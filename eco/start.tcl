# ECO start point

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

# Take out the fill, which the routing round places again
set block [ord::get_db_block]
set fill_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
remove_fillers
puts "start: removed $fill_before fill cells, [llength [$block getInsts]] cells left"

write_stage start
