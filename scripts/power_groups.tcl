# Power by group and flavour

puts "power groups: written by scripts/power_groups.tcl"

proc need {file} {
  if {![file exists $file]} {
    puts "power groups: FAIL, missing $file"
    exit 1
  }
  return $file
}

# Check the partition's views at the top
# PANEL_BUILD names the partition's build, by default the one beside the level's. Its views are
# checked before the design is read, so that a missing build stops here and no other is read.
if {$::env(LEVEL) eq "tdoa_top"} {
  set partition_build [expr {[info exists ::env(PANEL_BUILD)] ? $::env(PANEL_BUILD) : "[file dirname $::env(BUILD)]/tdoa_panel"}]
  set partition_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
  if {![file isdirectory $partition_build]} {
    puts "power groups: FAIL, no partition build at $partition_build[expr {[info exists ::env(PANEL_BUILD)] ? " (PANEL_BUILD)" : ""}]"
    exit 1
  }
  need $partition_build/tdoa_panel.lef
  need $partition_build/tdoa_panel_$partition_corner.lib
  puts "power groups: the partition's views are read from $partition_build"
}
source flow/platform.tcl
source flow/$level.tcl
if {$level eq "tdoa_top" && $panel_build ne $partition_build} {
  puts "power groups: FAIL, the partition's views were read from $panel_build, not from $partition_build"
  exit 1
}

set activity_file [need $::env(ACTIVITY)]
read_db [need $build/final.odb]
read_spef [need $build/final.spef]
set ::clock_tree_built 1
read_sdc [flow_sdc]
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# Apply the workload's activity
# The file names a pin with dots for the hierarchy and before the pin, and gives transitions per
# second and the share of time high. Only its table is read.
namespace eval ::so {}
set source [open $activity_file]
set lines 0
while {[gets $source line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
    incr lines
  }
}
close $source
if {$lines == 0} {
  puts "power groups: FAIL, no activity in $activity_file"
  exit 1
}
proc apply_activity {object setter} {
  set name [string map {\\ {} / .} [get_full_name $object]]
  if {![info exists ::so::activity($name)]} {
    return 0
  }
  lassign $::so::activity($name) per_second duty
  {*}$setter $object -density [expr {$per_second * 1e-9}] -duty $duty
  return 1
}
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  incr annotated [apply_activity $pin {set_power_activity -pins}]
}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    incr pins
    incr annotated [apply_activity $port {set_power_activity -input_ports}]
  }
}
puts "power groups: $level at $corner, $lines activities read, $annotated of $pins pins and input ports annotated"

report_power -corner [lindex [sta::scenes] 0]

# Sum each cell into its group and flavour
# At the top a partition is a view without power, so its figure is the partition's own reading.
# Hold buffers are told by the name that the hold buffer count uses.
source scripts/hold_classes.tcl
set block [ord::get_db_block]
set scene [sta::cmd_scene]
array set total {}
array set count {}
proc add {key values} {
  global total count
  lassign $values internal switching leakage sum
  foreach {suffix value} [list internal $internal switching $switching leakage $leakage total $sum] {
    if {![info exists total($key,$suffix)]} { set total($key,$suffix) 0.0 }
    set total($key,$suffix) [expr {$total($key,$suffix) + $value}]
  }
  if {![info exists count($key)]} { set count($key) 0 }
  incr count($key)
}

set clock_drivers [clock_net_drivers $block]

# Read the spares' name prefix from the plan
set spare_prefix [exec python3 -c {import json; print(json.load(open("spares/plan.json"))["prefix"])} 2>@1]

set failed 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
  set values [sta::instance_power $inst $scene]
  if {[llength $values] != 4} {
    puts "power groups: FAIL, no power for $name ($master)"
    incr failed
    continue
  }
  set odb_inst [$block findInst $name]
  set odb_master [$odb_inst getMaster]
  if {[$odb_master isBlock]} {
    set group [expr {$master in $memory_masters ? "memories" : "partitions"}]
    set flavour macro
  } else {
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour
    if {[string match $spare_prefix* $name]} {
      set group spares
    } elseif {[string match ICG* $master] || [dict exists $clock_drivers [$odb_inst getName]]} {
      set group "clock network"
    } elseif {[$odb_master findMTerm CLK] ne "NULL"} {
      set group registers
    } elseif {[is_hold_buffer $name]} {
      set group "hold buffers"
    } else {
      set group combinational
    }
  }
  add "group:$group" $values
  add "flavour:$flavour" $values
  add all $values
}
if {$failed > 0} {
  puts "power groups: FAIL, $failed instances without power"
  exit 1
}

# Tell where the spares stand
# The spares' ties and flops are taken ahead of every other group, so each cell still counts once.
if {[info exists count(group:spares)]} {
  puts "power groups: $level $corner spares are the $count(group:spares) cells named $spare_prefix*, counted in no other group"
  puts [format "power groups: %s %s spares leakage %.3f uW total %.3f uW" $level $corner \
    [expr {1e6 * $total(group:spares,leakage)}] [expr {1e6 * $total(group:spares,total)}]]
} else {
  puts "power groups: $level $corner has no spares, no cell is named $spare_prefix*"
}
if {$level eq "tdoa_top"} {
  puts "power groups: $level $corner counts no spares of the partitions, whose own reading gives them"
}

foreach key [lsort [array names count]] {
  puts [format "power groups: %s %s %s cells %d internal %.4f mW switching %.4f mW leakage %.5f mW total %.4f mW" \
    $level $corner $key $count($key) [expr {1e3 * $total($key,internal)}] [expr {1e3 * $total($key,switching)}] \
    [expr {1e3 * $total($key,leakage)}] [expr {1e3 * $total($key,total)}]]
}
puts "power groups: done"
