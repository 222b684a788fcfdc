# Hold causes by class

puts "hold causes: written by scripts/hold_causes.tcl"

proc fail {message} {
  puts "hold causes: FAIL, $message"
  exit 1
}

# Check the inputs before reading any
foreach name {LEVEL BUILD} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set needed [list $::env(BUILD)/final.odb $::env(BUILD)/final.spef]
if {$::env(LEVEL) eq "tdoa_top"} {
  set panel_folder [expr {[info exists ::env(PANEL_BUILD)] ? $::env(PANEL_BUILD) : "[file dirname $::env(BUILD)]/tdoa_panel"}]
  lappend needed $panel_folder/tdoa_panel.lef $panel_folder/tdoa_panel_FF.lib
}
foreach file $needed {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Load the finished level at the fast corner, where hold is repaired
set corner FF
source flow/platform.tcl
set sdc [flow_sdc]
if {![file exists $sdc]} {
  fail "missing $sdc"
}
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "hold causes: $level final.odb at $corner, $sdc, parasitics from $build/final.spef"
set report [expr {[info exists ::env(HOLD_CAUSES_REPORT)] ? $::env(HOLD_CAUSES_REPORT) : "$build/hold_causes.txt"}]

set block [ord::get_db_block]

source scripts/hold_classes.tcl

# Find the hold buffers
set hold_buffers [find_hold_buffers $block]
if {[llength $hold_buffers] == 0} {
  fail "no hold buffers in $build/final.odb"
}
puts "hold causes: [llength $hold_buffers] hold buffers in final.odb"

# Walk each buffer's fanout to the endpoints it serves, as the hold buffer count does
set endpoints [serve_endpoints $hold_buffers]
set endpoint_names [dict keys $endpoints]
puts "hold causes: [llength $endpoint_names] endpoints served"

# Print a table line without signs on zeros
proc say {line} {
  puts [regsub -all {(\s)-(0\.0)(?=\s|$)} $line {\1 \2}]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Take from a path end what the later steps need
# The path ends live only until the next search, so every figure and pin is copied out here.
proc path_facts {end} {
  set points [get_property $end points]
  set path [$end path]
  if {![regexp {[v^](?:min|max) (\S+) ([v^])} [[$path start_path] tag] -> launch_clock launch_edge]} {
    fail "unparsed launch tag [[$path start_path] tag] on the path to [get_full_name [get_property $end endpoint]]"
  }
  set start [[lindex $points 0] pin]
  set pins [lreverse [$path pins]]
  set launch_pins [lrange $pins 0 [expr {[lsearch -exact $pins $start] - 1}]]
  set capture_pins {}
  set capture_edge ""
  set clock_path [$end target_clk_path]
  if {$clock_path ne "NULL" && $clock_path ne ""} {
    set capture_pins [lreverse [$clock_path pins]]
    if {![regexp {[v^](?:min|max) (\S+) ([v^])} [$clock_path tag] -> capture_clock capture_edge]} {
      fail "unparsed capture tag [$clock_path tag] on the path to [get_full_name [get_property $end endpoint]]"
    }
  }
  set hold_stages 0
  foreach point $points {
    set pin [$point pin]
    if {![$pin is_top_level_port] && ![$pin is_load] && [is_hold_buffer [get_full_name [$pin instance]]]} {
      incr hold_stages
    }
  }
  return [dict create hold_stages $hold_stages \
    slack [ps [$end slack]] margin [ps [$end margin]] crpr [ps [$end crpr]] \
    capture_arrival [ps [$end target_clk_arrival]] capture_latency [ps [$end target_clk_delay]] \
    required [ps [$end data_required_time]] \
    capture_clock [get_name [get_property $end endpoint_clock]] capture_edge $capture_edge \
    launch_clock $launch_clock launch_edge $launch_edge \
    start $start launch_pins $launch_pins capture_pins $capture_pins \
    points [lmap point $points {list [$point pin] [get_property $point arrival]}]]
}

# Time the worst hold path to each endpoint in batches, through the given pins if any
proc time_endpoints {names through label} {
  global endpoint_iterm endpoint_port
  set batch_size 500
  set found {}
  for {set first 0} {$first < [llength $names]} {incr first $batch_size} {
    set pins {}
    foreach endpoint [lrange $names $first [expr {$first + $batch_size - 1}]] {
      if {[info exists endpoint_iterm($endpoint)]} {
        lappend pins [sta::db_to_sta_pin $endpoint_iterm($endpoint)]
      } else {
        lappend pins $endpoint_port($endpoint)
      }
    }
    set options [list -to $pins -path_delay min -endpoint_path_count 1 -group_path_count [llength $pins]]
    if {[llength $through] > 0} {
      lappend options -through $through
    }
    foreach end [find_timing_paths {*}$options] {
      set endpoint [get_full_name [get_property $end endpoint]]
      if {![dict exists $found $endpoint] || [ps [$end slack]] < [dict get $found $endpoint slack]} {
        dict set found $endpoint [path_facts $end]
      }
    }
    puts "hold causes: timed [expr {min($first + $batch_size, [llength $names])}] of [llength $names] endpoints$label"
  }
  return $found
}

# Time the worst hold path to every endpoint
set found [time_endpoints $endpoint_names {} ""]
foreach endpoint $endpoint_names {
  if {![dict exists $found $endpoint]} {
    fail "endpoint $endpoint has no timed hold path in [file tail $sdc]"
  }
  set worst($endpoint) [dict get $found $endpoint]
  set worst_start($endpoint) [dict get $worst($endpoint) start]
  set path_kind($endpoint) worst
}

# Time again through the hold buffers where the worst path passes none
# The buffers that serve such an endpoint sit on another of its paths, and that path set their delay.
# Every hold buffer on a path to an endpoint serves it, so all of them can be named at once.
set plain [lmap endpoint $endpoint_names {expr {[dict get $worst($endpoint) hold_stages] == 0 ? $endpoint : [continue]}}]
if {[llength $plain] > 0} {
  set buffer_pins [lmap buffer $hold_buffers {sta::db_to_sta_pin [output_iterm $buffer]}]
  set found [time_endpoints $plain $buffer_pins " through the hold buffers"]
  set untimed 0
  foreach endpoint $plain {
    if {[dict exists $found $endpoint]} {
      set worst($endpoint) [dict get $found $endpoint]
      set path_kind($endpoint) through
    } else {
      incr untimed
    }
  }
  puts "hold causes: [llength $plain] worst paths pass no hold buffer, [expr {[llength $plain] - $untimed}] of them replaced by the worst path through one, $untimed with none timed"
}

# Classify every endpoint as the hold buffer count does, by its worst path
set classes {port scan functional}
set partition_masters {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "partition"} {
    dict set partition_masters [[$inst getMaster] getName] 1
  }
}
set partition_masters [dict keys $partition_masters]
if {[llength $partition_masters] > 0} {
  lappend classes partition
}
foreach endpoint $endpoint_names {
  set start $worst_start($endpoint)
  set from_port [expr {[$start is_top_level_port] && [get_property $start direction] eq "input"}]
  lassign [classify_endpoint $endpoint $from_port] class detail kind
  set endpoint_class($endpoint) $class
  set endpoint_detail($endpoint) $detail
  set endpoint_kind($endpoint) $kind
}

# Give each buffer the class of the endpoints it serves
foreach class $classes {
  set class_buffers($class) 0
}
set shared 0
foreach buffer $hold_buffers {
  set buffer_classes [lsort -unique [lmap endpoint $buffer_endpoints([$buffer getName]) {set endpoint_class($endpoint)}]]
  if {[llength $buffer_classes] == 1} {
    incr class_buffers($buffer_classes)
    set buffer_class([$buffer getName]) $buffer_classes
  } else {
    incr shared
  }
}

# Take the mean clock arrival at the level's registers once per clock
# A clock that reaches no register of the level, such as a panel clock at the top, has a mean of 0.
proc clock_mean {clock} {
  global clock_means
  if {![dict exists $clock_means $clock]} {
    dict set clock_means $clock [mean_clock_arrival $clock]
  }
  return [dict get $clock_means $clock]
}
set clock_means {}

proc edge_time {clock edge} {
  return [ps [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]]
}

proc clock_arrival {pin side edge} {
  return [get_property $pin arrival_${side}_[expr {$edge eq "^" ? "rise" : "fall"}]]
}

# Find the leaf above a clocked cell
# The walk starts above the cell's own clock pin and stops at the first gate or trunk leaf. The
# trunk leaf is the first trunk_leaf_* cell, or the leaf itself where the level has no trunk.
proc clock_leaf {pins} {
  set leaf ""
  foreach pin [lreverse [lrange $pins 0 end-1]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[string match trunk_leaf_* $name]} {
      return [list [expr {$leaf eq "" ? $name : $leaf}] $name]
    }
    if {$leaf eq "" && [string match ICG* [get_name [$inst liberty_cell]]]} {
      set leaf $name
    }
  }
  if {$leaf eq ""} {
    set leaf "[get_full_name [lindex $pins 0]] (root)"
  }
  return [list $leaf $leaf]
}

# Read the insertion behind a partition's clock pin from its timing view
# The view gives it as a table over the slew at the pin, looked up here between its points.
proc view_insertion {pin kind edge} {
  global panel_build corner view_text view_tables
  set name [get_name [$pin liberty_port]]
  set table [expr {$edge eq "^" ? "cell_rise" : "cell_fall"}]
  set key $name,$kind,$table
  if {![info exists view_tables($key)]} {
    set file $panel_build/tdoa_panel_$corner.lib
    if {![info exists view_text]} {
      set channel [open $file]
      set view_text [read $channel]
      close $channel
    }
    set start [string first "pin(\"$name\")" $view_text]
    set end [string first "\n    pin(" $view_text [expr {$start + 1}]]
    set pin_text [string range $view_text $start $end]
    set at [string first "timing_type : ${kind}_clock_tree_path;" $pin_text]
    if {$start < 0 || $at < 0 || ![regexp -start $at "$table\\((\\w+)\\) .\\s*values\\(\"(\[^\"\]+)\"\\)" $pin_text -> template values]} {
      fail "$file has no ${kind}_clock_tree_path $table on $name"
    }
    set index 0
    if {$template ne "scalar" && ![regexp "lu_table_template\\($template\\) .\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]+)\"\\)" $view_text -> index]} {
      fail "$file has no slew index for $template"
    }
    set view_tables($key) [list [split $index ,] [split $values ,]]
  }
  lassign $view_tables($key) index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set slew [get_property $pin slew_${kind}_[expr {$edge eq "^" ? "rise" : "fall"}]]
  for {set point 1} {$point < [llength $index] - 1 && $slew > [lindex $index $point]} {incr point} {}
  set low [lindex $index [expr {$point - 1}]]
  set high [lindex $index $point]
  set share [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values [expr {$point - 1}]] + $share * ([lindex $values $point] - [lindex $values [expr {$point - 1}]])}]
}

proc trunk_pads {pins} {
  set pads {}
  foreach pin $pins {
    if {![$pin is_top_level_port] && [string match trunk_pad_* [get_full_name [$pin instance]]]} {
      dict set pads [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $pads]
}

# Split every path into its terms
# Launch and capture are latencies less the mean of their clock, so where one clock launches and
# captures, slack = launch + other cells + wires + hold buffers - capture - requirement + pessimism removed.
# A port launches at its arrival, which is the reference register's arrival plus the 0 ps input
# delay and the driving cell.
set uncertainties {}
set crpr_misses 0
set crpr_worst 0.0
foreach endpoint $endpoint_names {
  set facts $worst($endpoint)
  dict with facts {}
  set points [dict get $facts points]
  if {[$start is_top_level_port]} {
    set launch_arrival [lindex $points 0 1]
  } else {
    if {[llength $launch_pins] == 0} {
      fail "the path to $endpoint has no launch clock path"
    }
    set launch_arrival [clock_arrival [lindex $launch_pins end] min $launch_edge]
  }

  # Count a partition's own insertion with its launch clock
  # The view puts the insertion behind its clock pin into its clock-to-output arcs, so it is taken
  # from the data delay here, to set the partition's registers against the top's.
  set insertion 0.0
  if {![$start is_top_level_port] && [get_name [[$start instance] liberty_cell]] in $partition_masters} {
    set insertion [view_insertion [lindex $launch_pins end] min $launch_edge]
    set launch_arrival [expr {$launch_arrival + $insertion}]
  }
  set launch [expr {$launch_arrival - [edge_time $launch_clock $launch_edge] - [clock_mean $launch_clock]}]
  set capture [expr {$capture_latency - [clock_mean $capture_clock]}]
  set requirement [expr {$required - $capture_arrival - $crpr}]
  dict set uncertainties [format %.1f [expr {$requirement - $margin}]] 1

  # Add up the data path by stage
  set hold_delay 0.0
  set cell_delay 0.0
  set wire_delay 0.0
  set path_buffers {}
  set previous $launch_arrival
  foreach point $points {
    lassign $point pin arrival
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    if {[$pin is_load]} {
      set wire_delay [expr {$wire_delay + $delay}]
    } elseif {![$pin is_top_level_port] && [is_hold_buffer [get_full_name [$pin instance]]]} {
      set hold_delay [expr {$hold_delay + $delay}]
      lappend path_buffers [get_full_name [$pin instance]]
    } else {
      set cell_delay [expr {$cell_delay + $delay}]
    }
  }

  # Check the launch and capture arrivals that the clock pins give
  if {![$start is_top_level_port] && [lindex $points 0 1] < $launch_arrival} {
    fail "the launch clock of $endpoint arrives after its first data point"
  }
  if {[llength $capture_pins] > 0 && abs([clock_arrival [lindex $capture_pins end] max $capture_edge] - $capture_arrival) > 0.01} {
    fail "the capture clock arrival of $endpoint differs from that at [get_full_name [lindex $capture_pins end]]"
  }

  # Split the clock paths where they part
  set depth 0
  while {$depth < min([llength $launch_pins], [llength $capture_pins]) && [lindex $launch_pins $depth] eq [lindex $capture_pins $depth]} {
    incr depth
  }
  set launch_part [lrange $launch_pins $depth end]
  set capture_part [lrange $capture_pins $depth end]
  if {$depth > 0} {
    set common [lindex $launch_pins [expr {$depth - 1}]]
    set launch_branch [expr {$launch_arrival - [clock_arrival $common min $launch_edge]}]
    set capture_branch [expr {$capture_arrival - [clock_arrival $common max $capture_edge]}]
    set expected [expr {[clock_arrival $common max $capture_edge] - [clock_arrival $common min $launch_edge]}]
  } else {
    set launch_branch [expr {$launch_arrival - [edge_time $launch_clock $launch_edge]}]
    set capture_branch $capture_latency
    set expected 0.0
  }
  if {[llength $launch_pins] > 0 && abs($expected + $crpr) > 0.5} {
    incr crpr_misses
    set crpr_worst [expr {max($crpr_worst, abs($expected + $crpr))}]
  }
  set row [dict create class $endpoint_class($endpoint) detail $endpoint_detail($endpoint) \
    clock $capture_clock capture $capture launch $launch hold_delay $hold_delay cell_delay $cell_delay \
    wire_delay $wire_delay requirement $requirement pessimism [expr {0.0 - $crpr}] slack $slack \
    bare_slack [expr {$slack - $hold_delay}] buffers [llength $path_buffers] path_buffers $path_buffers \
    path $path_kind($endpoint) \
    start [get_full_name $start] skew [expr {$capture_branch - $launch_branch}] \
    branches [expr {$capture_branch + $launch_branch}]]

  # Find the leaves of clocked launch and capture cells
  if {[llength $launch_pins] > 0 && [llength $capture_pins] > 0} {
    lassign [clock_leaf $launch_pins] launch_leaf launch_trunk
    lassign [clock_leaf $capture_pins] capture_leaf capture_trunk
    set pads [concat [trunk_pads $launch_part] [trunk_pads $capture_part]]
    dict set row launch_leaf $launch_leaf
    dict set row capture_leaf $capture_leaf
    dict set row same_trunk [expr {$launch_trunk eq $capture_trunk}]
    dict set row pads $pads
  }
  set rows($endpoint) $row
}
puts "hold causes: split [llength $endpoint_names] paths into terms, uncertainty [join [lmap value [dict keys $uncertainties] {string cat $value " ps"}] {, }]"
if {$crpr_misses > 0} {
  fail [format "on %d paths the pessimism removed differs from the arrival spread where the clock paths part, by up to %.1f ps" $crpr_misses $crpr_worst]
}
puts "hold causes: the pessimism removed matches the arrival spread where the clock paths part on every path"
foreach clock [lsort [dict keys $clock_means]] {
  set mean [dict get $clock_means $clock]
  if {$mean == 0.0} {
    puts "hold causes: mean clock arrival of $clock taken as 0 ps, as it reaches no register of the level"
  } else {
    say [format "hold causes: mean clock arrival of %s at the level's registers %.1f ps" $clock $mean]
  }
}

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / $count}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  return [list $mean [expr {sqrt($square / $count)}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Print the terms of each class
set names {port "port inputs" scan "scan hops" functional "functional paths" partition "partition inputs"}
set terms {
  capture "capture clock less mean"
  launch "launch less mean"
  hold_delay "hold buffer delay"
  cell_delay "other cell delay"
  wire_delay "wire delay"
  requirement "hold requirement"
  pessimism "pessimism removed"
  slack "slack"
  bare_slack "slack less buffer delay"
}
foreach class $classes {
  set members [lmap endpoint $endpoint_names {expr {$endpoint_class($endpoint) eq $class ? $endpoint : [continue]}}]
  if {[llength $members] == 0} {
    puts "hold causes: [dict get $names $class], no endpoints"
    continue
  }
  set retimed [llength [lmap endpoint $members {expr {$path_kind($endpoint) eq "through" ? 1 : [continue]}}]]
  set bare [llength [lmap endpoint $members {expr {[dict get $rows($endpoint) buffers] == 0 ? 1 : [continue]}}]]
  puts "hold causes:"
  puts "hold causes: [dict get $names $class], [llength $members] endpoints, $class_buffers($class) buffers"
  puts "hold causes:   $retimed endpoints timed through a hold buffer, $bare on a path without one"
  say [format "hold causes:   %-26s %8s %8s %8s %8s" "term (ps)" mean spread min max]
  dict for {term label} $terms {
    lassign [summary [lmap endpoint $members {dict get $rows($endpoint) $term}]] mean spread low high
    say [format "hold causes:   %-26s %8.1f %8.1f %8.1f %8.1f" $label $mean $spread $low $high]
  }
}

# Print the mean terms by kind of endpoint and clock
puts "hold causes:"
say [format "hold causes: %-18s %-32s %-9s %5s %8s %8s %8s %8s %8s %8s" class kind clock count capture launch other require hold bare]
set kinds {}
foreach endpoint $endpoint_names {
  set row $rows($endpoint)
  dict lappend kinds [list [dict get $row class] [dict get $row detail] [dict get $row clock]] $endpoint
}
foreach key [lsort [dict keys $kinds]] {
  lassign $key class detail clock
  set members [dict get $kinds $key]
  set means {}
  foreach term {capture launch data requirement hold_delay bare_slack} {
    set values [lmap endpoint $members {
      set row $rows($endpoint)
      expr {$term eq "data" ? [dict get $row cell_delay] + [dict get $row wire_delay] : [dict get $row $term]}
    }]
    lappend means [lindex [summary $values] 0]
  }
  say [format "hold causes: %-18s %-32s %-9s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
    [dict get $names $class] $detail $clock [llength $members] {*}$means]
}
puts "hold causes: other is cell and wire delay, hold is hold buffer delay, bare is slack less it, all means in ps"

# Sort the clocked functional endpoints by their leaves
set clocked [lmap endpoint $endpoint_names {
  expr {$endpoint_class($endpoint) eq "functional" && $endpoint_kind($endpoint) ne "port" && [dict exists $rows($endpoint) launch_leaf] ? $endpoint : [continue]}
}]
set all_pads 0
set leaf_word leaves
foreach inst [$block getInsts] {
  if {[string match trunk_pad_* [$inst getName]]} {
    incr all_pads
  }
  if {[string match trunk_leaf_* [$inst getName]]} {
    set leaf_word "trunk leaves"
  }
}
puts "hold causes:"
if {[llength $clocked] == 0} {
  puts "hold causes: no clocked functional endpoint has a clocked launch, so no leaf pairs"
} else {
  set pairs {}
  set crossing 0
  set crossing_pads {}
  foreach endpoint $clocked {
    set row $rows($endpoint)
    set pair [list [dict get $row launch_leaf] [dict get $row capture_leaf]]
    dict lappend pairs $pair $endpoint
    if {![dict get $row same_trunk]} {
      incr crossing
    }
    foreach pad [dict get $row pads] {
      dict set crossing_pads $pad 1
    }
  }

  # Give each functional buffer the pair of the tightest clocked path that passes it
  # A buffer often serves several endpoints, and the one with the least slack now is taken to have set its delay.
  set pair_buffers {}
  set crossing_buffers 0
  set unpaired 0
  set off_path 0
  set spread_buffers 0
  foreach buffer $hold_buffers {
    set name [$buffer getName]
    if {![info exists buffer_class($name)] || $buffer_class($name) ne "functional"} {
      continue
    }
    set served [lmap endpoint $buffer_endpoints($name) {expr {$endpoint in $clocked ? $endpoint : [continue]}}]
    if {[llength $served] == 0} {
      incr unpaired
      continue
    }
    set served [lmap endpoint $served {expr {$name in [dict get $rows($endpoint) path_buffers] ? $endpoint : [continue]}}]
    if {[llength $served] == 0} {
      incr off_path
      continue
    }
    set tightest [lindex [lsort -command {apply {{a b} {
      expr {[dict get $::rows($a) slack] < [dict get $::rows($b) slack] ? -1 : 1}
    }}} $served] 0]
    set row $rows($tightest)
    dict lappend pair_buffers [list [dict get $row launch_leaf] [dict get $row capture_leaf]] $tightest
    if {![dict get $row same_trunk]} {
      incr crossing_buffers
    }
    if {[llength [lsort -unique [lmap endpoint $served {list [dict get $rows($endpoint) launch_leaf] [dict get $rows($endpoint) capture_leaf]}]]] > 1} {
      incr spread_buffers
    }
  }
  set paired [expr {$class_buffers(functional) - $unpaired - $off_path}]
  set launched [llength [lmap endpoint $endpoint_names {
    expr {$endpoint_class($endpoint) eq "functional" && $endpoint_kind($endpoint) ne "port" && $endpoint ni $clocked ? 1 : [continue]}
  }]]
  puts "hold causes: [llength $clocked] clocked functional endpoints, $crossing with launch and capture under different $leaf_word"
  puts "hold causes: $launched more have a buffered path from an input port and are left out of the pairs"
  puts "hold causes: $paired functional buffers lie on their paths, $crossing_buffers of them on paths between different $leaf_word"
  puts "hold causes: $spread_buffers of them lie on paths of more than one leaf pair, $off_path on none of the paths, $unpaired serve output ports alone"

  # Count the trunk pads where the clock paths part
  puts "hold causes: [dict size $crossing_pads] of the level's $all_pads trunk pads lie on the non-common part of these clock paths"

  # Print the leaf pairs with the most buffers
  # The figures of a pair are means over its buffers, each taken on the path that it was given.
  set ranked {}
  dict for {pair members} $pairs {
    set count [expr {[dict exists $pair_buffers $pair] ? [llength [dict get $pair_buffers $pair]] : 0}]
    lappend ranked [list $count [llength $members] $pair]
  }
  set ranked [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $ranked]]
  puts "hold causes: [llength $ranked] leaf pairs, the 15 with the most buffers:"
  say [format "hold causes: %-32s %-32s %5s %7s %9s %8s %8s %5s %8s" launch capture [expr {$leaf_word eq "leaves" ? "leaf" : "trunk"}] buffers endpoints skew branches pads bare]
  foreach item [lrange $ranked 0 14] {
    lassign $item count size pair
    set trunk [expr {[dict get $rows([lindex [dict get $pairs $pair] 0]) same_trunk] ? "same" : "other"}]
    if {$count == 0} {
      say [format "hold causes: %-32s %-32s %5s %7d %9d %8s %8s %5s %8s" {*}$pair $trunk $count $size - - - -]
      continue
    }
    set paths [dict get $pair_buffers $pair]
    set skew [lindex [summary [lmap endpoint $paths {dict get $rows($endpoint) skew}]] 0]
    set branches [lindex [summary [lmap endpoint $paths {dict get $rows($endpoint) branches}]] 0]
    set pads [lindex [summary [lmap endpoint $paths {llength [dict get $rows($endpoint) pads]}]] 0]
    set bare [lindex [summary [lmap endpoint $paths {dict get $rows($endpoint) bare_slack}]] 0]
    say [format "hold causes: %-32s %-32s %5s %7d %9d %8.1f %8.1f %5.1f %8.1f" {*}$pair $trunk $count $size $skew $branches $pads $bare]
  }
  puts "hold causes: skew is capture less launch clock arrival after pessimism removal, branches the clock delay after the paths part,"
  puts "hold causes: pads the trunk pads there and bare the slack less hold buffer delay, all means in ps over the paths that the pair's buffers were given"
}

# Write one line per endpoint
file mkdir [file dirname $report]
set out [open $report w]
puts $out "# Written by scripts/hold_causes.tcl from $build/final.odb and final.spef, $level at $corner in [file tail $sdc]"
puts $out "# One line per endpoint that a hold buffer serves, its worst hold path (path worst), or the worst through a hold buffer\n# where that passes none (path through), split into terms in ps"
set columns {class detail clock path capture launch hold_delay cell_delay wire_delay requirement pessimism slack bare_slack buffers skew branches start launch_leaf capture_leaf same_trunk pads}
puts $out [join [list endpoint {*}$columns] \t]
foreach endpoint [lsort $endpoint_names] {
  set row $rows($endpoint)
  set fields [list $endpoint]
  foreach column $columns {
    set value [expr {[dict exists $row $column] ? [dict get $row $column] : "-"}]
    if {$column eq "pads"} {
      set value [expr {$value eq "-" ? "-" : [llength $value]}]
    } elseif {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    lappend fields $value
  }
  puts $out [join $fields \t]
}
close $out
puts "hold causes: wrote $report"
puts "hold causes: done"
