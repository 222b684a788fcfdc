# Worst paths by clock and mode

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 5}]
set partition_master tdoa_panel

# Read setup at the slow corner and hold at the fast one
set check [expr {$corner eq "FF" ? "hold" : "setup"}]

proc need {file} {
  if {![file exists $file]} {
    puts "worst paths: FAIL, missing $file"
    exit 1
  }
  return $file
}

# Load one level as the flow does, or the top flat with the partitions' netlists
if {[info exists ::env(LEVEL)]} {
  set reading $::env(LEVEL)
  need $::env(BUILD)/final.odb
  if {$reading eq "tdoa_top"} {
    set panel_build [expr {[info exists ::env(PANEL_BUILD)] ? $::env(PANEL_BUILD) : "[file dirname $::env(BUILD)]/tdoa_panel"}]
    need $panel_build/tdoa_panel_$corner.lib
  }
  source flow/platform.tcl
  read_db $build/final.odb
  read_spef [need $build/final.spef]
  set sdc constraints/$level.$mode.sdc
  set source_folders [list $build]
  if {$level eq "tdoa_top"} {
    lappend source_folders "the partition's $corner timing view in $panel_build"
  }
  set report_default $build/worst_paths_${mode}_$corner.txt
} else {
  set reading flat
  set top_build $::env(TOP_BUILD)
  set panel_build $::env(PANEL_BUILD)
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                        SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$group
    }
  }
  foreach master {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$master.lib
  }
  read_verilog [need $top_build/final.v]
  read_verilog [need $panel_build/final.v]
  link_design -hier tdoa_top
  source [need tools/timer.tcl]
  read_spef [need $top_build/final.spef]
  set partitions [get_cells -filter "ref_name == $partition_master" *]
  if {[llength $partitions] == 0} {
    puts "worst paths: FAIL, the top holds no $partition_master"
    exit 1
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [need $panel_build/final.spef]
  }
  set sdc constraints/tdoa_top.$mode.sdc
  set source_folders [list $top_build $panel_build]
  set report_default $top_build/worst_paths_flat_${mode}_$corner.txt
}
set report_file [expr {[info exists ::env(WORST_PATHS_REPORT)] ? $::env(WORST_PATHS_REPORT) : $report_default}]

# Read the mode against the built trees
set ::clock_tree_built 1
read_sdc [need $sdc]
set_propagated_clock [all_clocks]

# Carry the partitions' own crossings into the flat reading
# The top's constraints see each partition as a view, so the partition's bounds between its panel
# clock and core_clk or ring_clk, and their missing hold checks, are set here again.
if {$reading eq "flat"} {
  foreach panel_clock [get_clocks pnl_clk*] {
    foreach {other period} [list [get_clocks core_clk] $core_period [get_clocks ring_clk] $ring_period] {
      set bound [expr {min($panel_period, $period)}]
      set_max_delay -ignore_clock_latency $bound -from $panel_clock -to $other
      set_max_delay -ignore_clock_latency $bound -from $other -to $panel_clock
      set_false_path -hold -from $panel_clock -to $other
      set_false_path -hold -from $other -to $panel_clock
    }
  }
}
puts "worst paths: $reading reading, $mode mode at $corner, $check"

proc fanout {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

# Refuse a reading with loaded wires that the parasitics left out
# Drivers with no load, such as an adder's unused carry, have no net to annotate and are let pass.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set counted {}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set counted $section $count
  } elseif {[string trim $line] ne "" && $section ne ""} {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {[llength $pin] != 1} {
      puts "worst paths: FAIL, the annotation report names no single pin in: $line"
      exit 1
    }
    dict lappend unannotated $section $pin
  } elseif {[string trim $line] ne ""} {
    puts "worst paths: FAIL, unparsed line in the annotation report: $line"
    exit 1
  }
}
foreach section {unannotated "partially unannotated"} {
  if {![dict exists $counted $section]} {
    puts "worst paths: FAIL, the annotation report has no count of $section drivers"
    exit 1
  }
  set pins [expr {[dict exists $unannotated $section] ? [dict get $unannotated $section] : {}}]
  if {[llength $pins] != [dict get $counted $section]} {
    puts "worst paths: FAIL, the annotation report lists [llength $pins] of [dict get $counted $section] $section drivers"
    exit 1
  }
  set loaded {}
  foreach pin $pins {
    if {[fanout $pin] > 0} {
      lappend loaded [get_full_name $pin]
    }
  }
  if {[llength $loaded] > 0} {
    puts "worst paths: FAIL, [llength $loaded] $section drivers with loads, such as [lindex $loaded 0]"
    exit 1
  }
  puts "worst paths: [llength $pins] $section drivers, none with a load"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc cell_name {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_name [[$pin instance] liberty_cell]]
}

# Kind of the cell behind a pin: standard cell, memory, partition view or port
proc cell_kind {pin} {
  global partition_master
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [[$pin instance] liberty_cell]
  if {[get_name $cell] eq $partition_master} {
    return partition
  }
  if {[string match asap7sc7p5t_* [get_name [$cell liberty_library]]]} {
    return cell
  }
  return memory
}

# Latency of the clock edge at the register behind a data pin
# The early arrival serves a hold launch and the late one a setup launch.
proc launch_latency {start side} {
  if {[$start is_top_level_port]} {
    return ""
  }
  foreach vertex [$start vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} {
        set clock_pin [$edge from_pin]
        set clock_edge [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
  }
  if {![info exists clock_pin]} {
    return ""
  }
  set latency ""
  set paths [[lindex [$clock_pin vertices] 0] path_iterator $clock_edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
      set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set latency [ps [expr {[$path arrival] - $edge_time}]]
    }
  }
  $paths finish
  return $latency
}

# Split a path into cell and wire stages and sum them
# A register's clock-to-output is its arrival less the launch latency, and a port's stage is its
# whole arrival, budget and reference latency together.
proc path_facts {end check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set points [get_property $end points]
  set start_pin [[lindex $points 0] pin]
  set end_pin [[lindex $points end] pin]
  set launch [launch_latency $start_pin $side]
  set capture [ps [$end target_clk_delay]]
  set pessimism [expr {abs([ps [$end crpr]])}]
  set first [get_property [lindex $points 0] arrival]
  dict set facts start $start_pin
  dict set facts end $end_pin
  dict set facts launch $launch
  dict set facts capture $capture
  dict set facts pessimism $pessimism
  dict set facts margin [ps [$end margin]]
  dict set facts arrival [get_property [lindex $points end] arrival]
  dict set facts first $first
  dict set facts group [$end path_group_name]
  dict set facts role [$end check_role]
  dict set facts output [$end is_output_delay]

  # Skew that the check pays, after common path pessimism removal
  set skew ""
  if {$launch ne "" && ![$end_pin is_top_level_port] && [$end path_group_name] ne "path delay"} {
    set skew [expr {$check eq "setup" ? $launch - $capture - $pessimism : $capture - $launch - $pessimism}]
  }
  dict set facts skew $skew

  set cells {}
  set wires {}
  dict set facts start_delay $first
  if {$launch ne ""} {
    dict set facts start_delay [expr {$first - $launch}]
    lappend cells [list [dict get $facts start_delay] $start_pin]
  }
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    if {[$pin is_load]} {
      lappend wires [list $delay [$previous pin] $pin]
    } else {
      lappend cells [list $delay $pin]
    }
    set previous $point
  }

  set cell_sum 0.0
  set logic_sum 0.0
  set levels 0
  set adders 0
  set buffers 0
  set widest {0 ""}
  foreach item $cells {
    lassign $item delay pin
    set cell_sum [expr {$cell_sum + $delay}]
    set count [fanout $pin]
    if {$count > [lindex $widest 0]} {
      set widest [list $count $pin]
    }
    if {$pin eq $start_pin} {
      continue
    }
    incr levels
    set logic_sum [expr {$logic_sum + $delay}]
    if {[regexp {^(FA|HA|MAJ)} [cell_name $pin]]} {
      incr adders
    }
    if {[[[$pin instance] liberty_cell] is_buffer] || [string match HB* [cell_name $pin]]} {
      incr buffers
    }
  }
  set wire_sum 0.0
  foreach item $wires {
    set wire_sum [expr {$wire_sum + [lindex $item 0]}]
  }
  dict set facts cells [lsort -real -decreasing -index 0 $cells]
  dict set facts wires [lsort -real -decreasing -index 0 $wires]
  dict set facts cell_sum $cell_sum
  dict set facts logic_sum $logic_sum
  dict set facts wire_sum $wire_sum
  dict set facts levels $levels
  dict set facts adders $adders
  dict set facts buffers $buffers
  dict set facts widest $widest
  return $facts
}

# Name what limits a path, largest cause first
# Each cause carries a weight in ps, or a fixed rank above any delay where the ends of the path
# decide it, such as a port budget or a memory.
proc classify {facts check} {
  set start_pin [dict get $facts start]
  set end_pin [dict get $facts end]
  set wires [dict get $facts wires]
  set levels [dict get $facts levels]
  set logic_sum [dict get $facts logic_sum]
  set margin [dict get $facts margin]
  set role [dict get $facts role]
  set causes {}

  # Ends of the path
  set group [dict get $facts group]
  set start_delay [dict get $facts start_delay]
  if {$group eq "path delay"} {
    if {[$start_pin is_top_level_port]} {
      lappend causes [list 2000 "bound from an input port, clock latency ignored"]
    } else {
      lappend causes [list 2000 "bound between asynchronous clocks, clock latency ignored"]
    }
  } elseif {[$start_pin is_top_level_port]} {
    lappend causes [list 1000 [format "input port budget (%.1f ps at the port)" $start_delay]]
  }
  if {$group eq "asynchronous"} {
    lappend causes [list 2000 "$role of an asynchronous reset"]
  }
  if {[dict get $facts output]} {
    lappend causes [list 1000 [format "output port budget (%.1f ps)" $margin]]
  }
  if {[cell_kind $end_pin] eq "cell" && [get_name [$end_pin liberty_port]] eq "SI"} {
    lappend causes [list 900 "scan hop"]
  }
  if {[string match ICG* [cell_name $end_pin]]} {
    lappend causes [list 900 "clock gate enable"]
  }
  switch [cell_kind $start_pin] {
    memory {
      lappend causes [list 800 [format "memory clock-to-output (%.1f ps)" $start_delay]]
    }
    partition {
      lappend causes [list 800 [format "partition output arc of the view (%.1f ps)" $start_delay]]
    }
  }
  switch [cell_kind $end_pin] {
    memory {
      lappend causes [list 800 [format "memory %s time (%.1f ps)" $role $margin]]
    }
    partition {
      lappend causes [list 800 [format "partition input arc of the view (%s %.1f ps)" $role $margin]]
    }
  }

  # Clock skew that the check pays
  set skew [dict get $facts skew]
  if {$skew ne "" && $skew >= 15.0} {
    lappend causes [list $skew [format "clock skew (%.1f ps)" $skew]]
  }

  # Make-up of the data path
  set buffers [dict get $facts buffers]
  if {$check eq "setup"} {
    set longest [lindex $wires 0]
    if {[llength $longest] > 0 && [lindex $longest 0] >= 20.0} {
      lappend causes [list [lindex $longest 0] [format "long wire (%.1f ps to %s)" [lindex $longest 0] [get_full_name [lindex $longest 2]]]]
    } elseif {[dict get $facts wire_sum] >= 0.25 * ([dict get $facts cell_sum] + [dict get $facts wire_sum])} {
      lappend causes [list [dict get $facts wire_sum] [format "wires (%.1f ps in all)" [dict get $facts wire_sum]]]
    }
    lassign [dict get $facts widest] count pin
    if {$count >= 16} {
      lappend causes [list 30 [format "fanout of %d at %s" $count [get_full_name $pin]]]
    }
    if {$buffers >= 4 && 2 * $buffers >= $levels} {
      lappend causes [list $logic_sum [format "buffered route (%d buffers in %d levels, %.1f ps)" $buffers $levels $logic_sum]]
    } elseif {[dict get $facts adders] >= 6} {
      lappend causes [list $logic_sum [format "adder chain (%d adder cells in %d levels, %.1f ps)" [dict get $facts adders] $levels $logic_sum]]
    } elseif {$levels >= 12} {
      lappend causes [list $logic_sum [format "chain of %d logic levels (%.1f ps)" $levels $logic_sum]]
    }
  } else {
    if {$buffers >= 2} {
      lappend causes [list 200 [format "hold buffer chain (%d buffers in %d levels)" $buffers $levels]]
    } elseif {$levels == 0} {
      lappend causes [list 100 "direct connection with no logic"]
    } elseif {$levels <= 2} {
      lappend causes [list 90 [format "short path of %d levels" $levels]]
    }
  }
  if {[llength $causes] == 0} {
    lappend causes [list 0 [format "logic of %d levels (%.1f ps)" $levels $logic_sum]]
  }
  return [join [lmap cause [lrange [lsort -real -decreasing -index 0 $causes] 0 2] {lindex $cause 1}] {; }]
}

# Describe one path as report lines
proc describe {end check rank} {
  set facts [path_facts $end $check]
  set start_pin [dict get $facts start]
  set end_pin [dict get $facts end]
  set lines {}
  lappend lines [format "  %d. slack %.1f ps" $rank [get_property $end slack]]

  set text [format "%s (%s)" [get_full_name $start_pin] [cell_name $start_pin]]
  if {[dict get $facts launch] ne ""} {
    append text [format ", launch latency %.1f ps" [dict get $facts launch]]
  } else {
    append text [format ", arrival %.1f ps with its budget" [dict get $facts first]]
  }
  lappend lines "     start    $text"
  set text [format "%s (%s)" [get_full_name $end_pin] [cell_name $end_pin]]
  if {[dict get $facts group] eq "path delay"} {
    append text ", capture latency ignored by the bound"
  } else {
    append text [format ", capture latency %.1f ps" [dict get $facts capture]]
  }
  lappend lines "     end      $text"

  set check_name [expr {[dict get $facts output] ? "output budget" : "[dict get $facts role] time"}]
  set stage_count [llength [dict get $facts cells]]
  set text [format "arrival %.1f ps, cells %.1f ps in %d %s, wires %.1f ps, %s %.1f ps, pessimism removed %.1f ps" \
    [dict get $facts arrival] [dict get $facts cell_sum] $stage_count [expr {$stage_count == 1 ? "stage" : "stages"}] \
    [dict get $facts wire_sum] $check_name [dict get $facts margin] [dict get $facts pessimism]]
  if {[dict get $facts skew] ne ""} {
    append text [format ", skew against the check %.1f ps" [dict get $facts skew]]
  }
  lappend lines "     path     $text"

  set text [lmap item [lrange [dict get $facts cells] 0 2] {
    lassign $item delay pin
    format "%.1f %s %s (fanout %d)" $delay [cell_name $pin] [get_full_name [$pin instance]] [fanout $pin]
  }]
  lappend lines "     cells    [join $text {; }]"
  set text [lmap item [lrange [dict get $facts wires] 0 1] {
    lassign $item delay pin load
    format "%.1f to %s (fanout %d)" $delay [get_full_name $load] [fanout $pin]
  }]
  if {[llength $text] == 0} {
    set text none
  }
  lappend lines "     wires    [join $text {; }]"
  lappend lines "     limits   [classify $facts $check]"
  return $lines
}

# Report the worst paths of every clock, then of the other groups
set groups [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
set clock_count [llength $groups]
foreach group [sta::path_group_names] {
  if {$group ni $groups && $group ne "unconstrained"} {
    lappend groups $group
  }
}
set side [expr {$check eq "setup" ? "max" : "min"}]
set summary {}
set details {}
set missing 0
foreach group $groups {
  set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count $path_count]
  if {[llength $ends] == 0} {
    if {[lsearch -exact $groups $group] < $clock_count} {
      lappend summary [format "  %-5s %-12s no path" $check $group]
      incr missing
    }
    continue
  }
  set worst [get_property [lindex $ends 0] slack]
  lappend summary [format "  %-5s %-12s %9.1f ps  %s" $check $group $worst [get_full_name [get_property [lindex $ends 0] endpoint]]]
  lappend details "" "$check, $group, $mode mode at $corner"
  set rank 0
  foreach end $ends {
    incr rank
    lappend details {*}[describe $end $check $rank]
  }
  puts [format "worst paths: %-5s %-12s worst %.1f ps over %d paths" $check $group $worst [llength $ends]]
}

# Write the report
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "Written by scripts/worst_paths.tcl: $reading reading, $mode mode at $corner, from [join $source_folders { and }]"
puts $out "The $path_count worst paths per group, one per endpoint, with the 5% OCV derates of the constraints and the build's SPEF. Delays in ps."
puts $out ""
puts $out "Worst slack per group"
foreach line $summary {
  puts $out $line
}
foreach line $details {
  puts $out $line
}
close $out
puts "worst paths: wrote $report_file"

if {$missing > 0} {
  puts "worst paths: FAIL, no $check path on $missing of $clock_count clocks in $mode mode at $corner"
  exit 1
}
