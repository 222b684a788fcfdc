# Slack of every endpoint

source flow/platform.tcl
source flow/$level.tcl
source flow/scenes.tcl

# Read the layout with its parasitics
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::env(FLOW_SDC) constraints/$level.$mode.sdc
read_db $::env(DATABASE)
read_sdc [flow_sdc]
add_fast_scene
read_spef $::env(SPEF)
time_built_tree

# Write setup at SS and hold at FF, one endpoint a line
set output $::env(OUTPUT)
report_checks -path_delay max -scenes SS -group_path_count 1000000 -endpoint_path_count 1 -format end > $output.setup
report_checks -path_delay min -scenes FF -group_path_count 1000000 -endpoint_path_count 1 -format end > $output.hold
puts "endpoint slack: wrote $output.setup and $output.hold ($mode mode)"
