# Core clock trunk report
#
# This check reads the finished design and sources none of the flow's scripts, so that a fault
# in the flow's own helpers (the bus stage search, the net walks) cannot hide itself here. Its
# helpers are therefore written again below rather than shared with flow/.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set top_build $::env(TOP_BUILD)
set panel_build $::env(PANEL_BUILD)
set source [expr {[info exists ::env(TRUNK_SOURCE)] ? $::env(TRUNK_SOURCE) : "flat"}]
set corner SS
set clock_port core_clk
set memory_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}

# Limits of the specification, in ps and percent
set insertion_limit 595.0
set block_skew_limit 100.0
set region_skew_limit 80.0
set gated_share_limit 85.0
set panel_insertion_limit 350.0
set panel_skew_limit 80.0

proc need {file} {
  if {![file exists $file]} {
    puts "trunk report: FAIL, missing $file"
    exit 1
  }
  return $file
}

# Read the layouts and timing views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}

# Read the memories after the cells, whose library sets the units
foreach master $memory_masters {
  read_lef $platform_dir/lef/$master.lef
  read_liberty $lib_dir/$master.lib
}

# Load the top with the partitions' netlists, or with their view
# In the flat reading every register inside a partition is seen; the view reading adds the
# partition's own insertion from its timing view to the arrival at its core_clk pin.
if {$source eq "flat"} {
  read_verilog [need $top_build/final.v]
  read_verilog [need $panel_build/final.v]
  link_design -hier tdoa_top
  source [need tools/timer.tcl]
  read_spef [need $top_build/final.spef]
  foreach index {0 1 2 3} {
    read_spef -path u_panel$index [need $panel_build/final.spef]
  }
} elseif {$source eq "view"} {
  read_lef [need $panel_build/tdoa_panel.lef]
  read_liberty [need $panel_build/tdoa_panel_$corner.lib]
  read_db [need $top_build/$::env(TRUNK_STAGE).odb]
} else {
  puts "trunk report: FAIL, unknown source $source"
  exit 1
}
set ::clock_tree_built 1
read_sdc constraints/tdoa_top.func.sdc
set_propagated_clock [all_clocks]
if {$source eq "view"} {
  if {$::env(TRUNK_STAGE) eq "finish"} {
    read_spef [need $top_build/final.spef]
  } else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
puts "trunk report: $source reading of the top at $corner, func mode"

set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Hold repair's delay cells (HB*) count as buffers on the data side
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# Name the cell or port that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [$bterm getName]"
    }
  }
  return "no driver"
}

# Read the partition's insertion table from its view
proc view_insertion {kind slew} {
  global panel_build corner clock_port view_tables
  if {![info exists view_tables]} {
    set view [open [need $panel_build/tdoa_panel_$corner.lib]]
    set text [read $view]
    close $view
    set start [string first "pin(\"$clock_port\")" $text]
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set pin_text [string range $text $start $end]
    foreach table_kind {min max} {
      if {$start < 0 || ![regexp "timing_type : ${table_kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) .\\s*values\\(\"(\[^\"\]+)\"\\)" $pin_text -> template values]} {
        puts "trunk report: FAIL, the partition's view has no ${table_kind}_clock_tree_path on $clock_port"
        exit 1
      }
      set index 0
      if {$template ne "scalar" && ![regexp "lu_table_template\\($template\\) .\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
        puts "trunk report: FAIL, the partition's view has no slew index for $template"
        exit 1
      }
      dict set view_tables $table_kind [list [split $index ,] [split $values ,]]
    }
    if {[lindex [dict get $view_tables max] 1 0] <= 0.0} {
      puts "trunk report: FAIL, the partition's view holds no clock tree"
      exit 1
    }
  }
  lassign [dict get $view_tables $kind] index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  for {set point 1} {$point < [llength $index] - 1 && $slew > [lindex $index $point]} {incr point} {}
  set low [lindex $index [expr {$point - 1}]]
  set high [lindex $index $point]
  set share [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values [expr {$point - 1}]] + $share * ([lindex $values $point] - [lindex $values [expr {$point - 1}]])}]
}

# Name the region of a clock gate
proc gate_region {name} {
  if {[regexp {^u_panel([0-3])/} $name -> index]} {
    return panel$index
  }
  if {[regexp {capture_gate\\?\[([0-3])\\?\]} $name -> index]} {
    return cap$index
  }
  if {[regexp {^u_(ifft|fit|search)_gate} $name -> region]} {
    return $region
  }
  return ""
}

# Find the bus stage registers through any buffers at the bus ports
set bus_registers {}
foreach {pattern direction} {bus_in* forward bus_out* backward} {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {($direction eq "forward" && ![$iterm isInputSignal]) || ($direction eq "backward" && ![$iterm isOutputSignal])} {
          continue
        }
        if {[is_register $inst]} {
          dict set bus_registers [$inst getName] 1
        } elseif {[is_repeater $inst]} {
          foreach other [$inst getITerms] {
            if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
}

# Walk the clock network from the pin and sort every sink into its region
# sinks holds for each region a list of {pin arrival_low arrival_high register driver}.
set sinks {}
set gates {}
set walk [list [list [[$block findBTerm $clock_port] getNet] ctrl]]
while {[llength $walk] > 0} {
  lassign [lindex $walk 0] net region
  set walk [lrange $walk 1 end]
  set driver [net_driver $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match ICG* [$master getName]]} {
      set gate_region [gate_region $name]
      if {$gate_region eq ""} {
        puts "trunk report: FAIL, clock gate $name belongs to no region"
        exit 1
      }
      dict set gates $gate_region $name
      lappend walk [list [[$inst findITerm GCLK] getNet] $gate_region]
    } elseif {[is_repeater $inst]} {
      lappend walk [list [output_net $inst] $region]
    } elseif {[$master getName] eq "tdoa_panel"} {
      set pin [get_pins [pin_name $iterm]]
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max_rise]
      regexp {([0-3])$} $name -> index
      dict lappend sinks panel$index [list [pin_name $iterm] [expr {$arrival + [view_insertion min $slew]}] [expr {$arrival + [view_insertion max $slew]}] 0 $driver]
      dict set gates panel$index "$name (view)"
    } else {
      set sink_region $region
      if {$region eq "ctrl" && [dict exists $bus_registers $name]} {
        set sink_region bus
      }
      set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
      dict lappend sinks $sink_region [list [pin_name $iterm] $arrival $arrival [is_register $inst] $driver]
    }
  }
}

# Tell what the view reading leaves out
if {$source eq "view"} {
  puts "trunk report: gated share counts the top's own registers only, the partitions are read as views"
}

# Count the flops that no clock reaches
# Spare flops have their clock pin tied low, so they are no sinks. Any other flop without a clock
# would drop out of the skew unseen, and a spare flop on a clock would count as a sink, so both
# are misses.
set spare_prefix [exec python3 -c {import json; print(json.load(open("spares/plan.json"))["prefix"])} 2>@1]
set clockless_spares 0
set clockless_others {}
set clocked_spares {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set spare [string match $spare_prefix* [lindex [split [$inst getName] /] end]]
  set clocked [expr {[llength [get_property [get_pins [pin_name [$inst findITerm CLK]]] clocks]] > 0}]
  if {$clocked && $spare} {
    lappend clocked_spares [$inst getName]
  } elseif {!$clocked && $spare} {
    incr clockless_spares
  } elseif {!$clocked} {
    lappend clockless_others [$inst getName]
  }
}
set clockless_scope [expr {$source eq "flat" ? "in the top and the partitions" : "in the top"}]
puts "trunk report: flops without a clock $clockless_scope, left out of the sinks: [expr {$clockless_spares + [llength $clockless_others]}], spares ($spare_prefix*) among them: $clockless_spares"
foreach name [lrange $clockless_others 0 9] {
  puts "trunk report: no clock at $name/CLK"
}
foreach name [lrange $clocked_spares 0 9] {
  puts "trunk report: a clock reaches the spare $name/CLK"
}

# Report each region
set failures {}
if {[llength $clockless_others] > 0} {
  lappend failures "flops outside the spares without a clock: [llength $clockless_others]"
}
if {[llength $clocked_spares] > 0} {
  lappend failures "spare flops on a clock: [llength $clocked_spares]"
}
set expected {cap0 cap1 cap2 cap3 ifft fit search panel0 panel1 panel2 panel3}
foreach region $expected {
  if {![dict exists $sinks $region]} {
    lappend failures "region $region has no sinks"
  }
}
set all_low 1e9
set all_high -1e9
set ends {}
set gated_registers 0
set ungated_registers 0
puts [format "%-8s %7s %7s %7s %7s %9s %8s" region sinks min_ps max_ps skew_ps enable_ps gated]
foreach region [lsort [dict keys $sinks]] {
  set low 1e9
  set high -1e9
  set registers 0
  foreach sink [dict get $sinks $region] {
    lassign $sink pin arrival_low arrival_high register
    if {$arrival_low < $low} {
      set low $arrival_low
      set earliest $sink
    }
    if {$arrival_high > $high} {
      set high $arrival_high
      set latest $sink
    }
    incr registers $register
  }
  lappend ends [list $region earliest $region $earliest] [list $region latest $region $latest]
  if {$low < $all_low} {
    set all_low $low
    set block_earliest [list block earliest $region $earliest]
  }
  if {$high > $all_high} {
    set all_high $high
    set block_latest [list block latest $region $latest]
  }
  set skew [expr {$high - $low}]
  set enable "-"
  set gated "-"
  if {$region ni {ctrl bus}} {
    incr gated_registers $registers
    set gated yes
    if {[string match "* (view)" [dict get $gates $region]]} {
      set enable "in view"
    } else {
      set path [find_timing_paths -to [get_pins [dict get $gates $region]/ENA] -path_delay max]
      if {[llength $path] == 0} {
        lappend failures "gate of $region has no timed enable path"
        set enable none
      } else {
        set enable [format %.1f [get_property $path slack]]
        if {[get_property $path slack] < 0} {
          lappend failures "enable of $region misses setup by [format %.1f [expr {-[get_property $path slack]}]] ps"
        }
      }
    }
  } elseif {$region eq "ctrl"} {
    incr ungated_registers $registers
    set gated no
  } else {
    set gated "bus"
  }
  if {$skew > $region_skew_limit} {
    lappend failures "skew in $region is [format %.1f $skew] ps"
  }
  puts [format "%-8s %7d %7.1f %7.1f %7.1f %9s %8s" $region [llength [dict get $sinks $region]] $low $high $skew $enable $gated]
}

# Report the block
set block_skew [expr {$all_high - $all_low}]
set share [expr {100.0 * $gated_registers / max(1, $gated_registers + $ungated_registers)}]
puts [format "block    insertion %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $all_low $all_high $insertion_limit $block_skew $block_skew_limit]
puts [format "block    gated share %.1f%% of %d registers, bus stages aside (limit %.0f%%)" $share [expr {$gated_registers + $ungated_registers}] $gated_share_limit]
if {$all_high > $insertion_limit} {
  lappend failures "insertion reaches [format %.1f $all_high] ps"
}
if {$block_skew > $block_skew_limit} {
  lappend failures "block-wide skew is [format %.1f $block_skew] ps"
}
if {$share < $gated_share_limit} {
  lappend failures "gated share is [format %.1f $share]%"
}

# Name the sinks that set each skew
# A partition read as a view is one sink, its core_clk pin, with the view's insertion added.
puts [format "%-8s %-8s %7s  %s" skew end ps "sink and the leaf driver of its clock pin"]
foreach end [concat $ends [list $block_earliest $block_latest]] {
  lassign $end label kind region sink
  lassign $sink pin arrival_low arrival_high register driver
  set arrival [expr {$kind eq "earliest" ? $arrival_low : $arrival_high}]
  set where [expr {$label eq "block" ? " in $region" : ""}]
  if {[dict exists $gates $region] && [string match "* (view)" [dict get $gates $region]]} {
    append where " through the view"
  }
  puts [format "%-8s %-8s %7.1f  %s%s from %s" $label $kind $arrival $pin $where $driver]
}

# Report the panel and ring clocks from the pin to every register
# Only the flat reading sees the registers inside the partitions.
if {$source eq "flat"} {
  puts [format "%-8s %7s %7s %7s %7s" clock sinks min_ps max_ps skew_ps]
  foreach clock {pnl_clk0 pnl_clk1 pnl_clk2 pnl_clk3 ring_clk} {
    set pins [all_registers -clock $clock -clock_pins]
    if {[llength $pins] == 0} {
      lappend failures "$clock reaches no register"
      continue
    }
    set low 1e9
    set high -1e9
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    set skew [expr {$high - $low}]
    puts [format "%-8s %7d %7.1f %7.1f %7.1f" $clock [llength $pins] $low $high $skew]
    if {[string match pnl_clk* $clock]} {
      if {$high > $panel_insertion_limit} {
        lappend failures "$clock insertion reaches [format %.1f $high] ps"
      }
      if {$skew > $panel_skew_limit} {
        lappend failures "$clock skew is [format %.1f $skew] ps"
      }
    }
  }
  puts [format "panel    limits: insertion %.0f ps, skew %.0f ps" $panel_insertion_limit $panel_skew_limit]
}

foreach failure $failures {
  puts "trunk report: miss, $failure"
}
if {[llength $failures] > 0} {
  puts "trunk report: FAIL"
  exit 1
}
puts "trunk report: PASS"
