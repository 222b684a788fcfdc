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

# Record the endpoints that already sit under the hold margin at FF, which the repair leaves alone
set listing [open $build/start_hold.txt w]
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
                -endpoint_path_count 1 -scenes FF] {
  puts $listing [get_full_name [get_property $path endpoint]]
}
close $listing
puts "start: [llength [split [string trim [exec cat $build/start_hold.txt]] \n]] endpoints under the hold margin of $hold_margin ps"

# Take out the fill, which the routing round places again
set block [ord::get_db_block]
set fill_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
remove_fillers
puts "start: removed $fill_before fill cells, [llength [$block getInsts]] cells left"

write_stage start
