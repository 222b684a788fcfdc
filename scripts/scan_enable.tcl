# Scan enable arrival and transition

puts "scan enable: written by scripts/scan_enable.tcl"

# Load the finished level at SS
set corner SS
source flow/platform.tcl
foreach file [list $build/final.odb $build/final.spef] {
  if {![file exists $file]} {
    puts "scan enable: FAIL, missing $file"
    exit 1
  }
}
read_db $build/final.odb
read_spef $build/final.spef

# Read the shift mode and free scan_en
# The shift constraints hold scan_en at 1, which leaves its tree untimed, so the case analysis is
# removed and the port is launched from a virtual clock instead.
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/$level.shift.sdc"}]
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set clock_period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set period [expr {[info exists ::env(SHIFT_PERIOD)] ? $::env(SHIFT_PERIOD) * 1000.0 : $clock_period}]
set input_delay 0.0
create_clock -name scan_en_launch -period $clock_period
set_input_delay $input_delay -clock scan_en_launch [get_ports scan_en]
puts [format "scan enable: %s final at %s, %s without the case analysis on scan_en, input delay %.0f ps, shift period %.0f ps%s" \
  $level $corner $shift_sdc $input_delay $period [expr {[info exists ::env(SHIFT_PERIOD)] ? " from SHIFT_PERIOD" : ""}]]

# Read the spare flops' names and ties from the spare plan
# A spare flop is on no chain and holds its scan enable on its own module's tie net, so it is
# counted apart from the pins that scan_en must reach. Python reads the plan, because the layout
# tool's Tcl has no JSON package.
set spare_plan [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "spares/plan.json"}]
if {![file exists $spare_plan]} {
  puts "scan enable: FAIL, missing $spare_plan"
  exit 1
}
set plan_reader {
import json, sys
plan = json.load(open(sys.argv[1]))
print(plan["prefix"])
for kind in plan["kinds"]:
    if kind["flop"]:
        tie = plan["ties"][kind["tie"]]
        print(kind["kind"], kind["tie"], tie["kind"], tie["master"], tie["pin"], tie["net"])
}
if {[catch {exec python3 -c $plan_reader $spare_plan} plan_lines]} {
  puts "scan enable: FAIL, cannot read $spare_plan: $plan_lines"
  exit 1
}
set plan_lines [split $plan_lines \n]
set spare_prefix [lindex $plan_lines 0]
set spare_ties [dict create]
foreach line [lrange $plan_lines 1 end] {
  lassign $line kind polarity tie_kind tie_master tie_pin tie_net
  dict set spare_ties $kind [list $polarity $tie_kind $tie_master $tie_pin $tie_net]
}
if {$spare_prefix eq "" || [dict size $spare_ties] == 0} {
  puts "scan enable: FAIL, $spare_plan names no spare prefix or no spare flop kind"
  exit 1
}
set spare_pattern "^[string map {. \\.} $spare_prefix](\[0-9\]+)_([join [dict keys $spare_ties] |])_\[0-9\]+\$"

# Check that a spare flop's scan enable is on its own module's tie net
# Returns the reason when it is not, or an empty string.
proc spare_enable_fault {inst module kind} {
  global spare_prefix spare_ties
  lassign [dict get $spare_ties $kind] polarity tie_kind tie_master tie_pin tie_net
  set name [$inst getName]
  set wanted_net $spare_prefix${module}_$tie_net
  set wanted_tie $spare_prefix${module}_${tie_kind}_1
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    return "spare flop $name has its SE pin unconnected, not on $wanted_net"
  }
  if {[$net getName] ne $wanted_net} {
    return "spare flop $name has SE on [$net getName], not on its module's tie-$polarity net $wanted_net"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend drivers "port [$bterm getName]"
  }
  set wanted_driver "$wanted_tie/$tie_pin ($tie_master)"
  if {$drivers ne [list $wanted_driver]} {
    return "spare flop $name has SE on $wanted_net, which is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}],\
      not by $wanted_driver alone"
  }
  return ""
}

# Walk the scan_en tree to its loads
# The tree holds only buffers and inverters, so any other load is reported and stops the check.
set block [ord::get_db_block]
set enable_pins {}
set partition_pins {}
set other_loads {}
set gate_pins {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_repeater $inst]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {$pin eq "SE" && [string match ICG* [$master getName]]} {
      lappend enable_pins [sta::db_to_sta_pin $iterm]
      lappend gate_pins [get_full_name [sta::db_to_sta_pin $iterm]]
    } elseif {$pin eq "SE" && [$master findMTerm CLK] ne "NULL"} {
      lappend enable_pins [sta::db_to_sta_pin $iterm]
    } elseif {[$master isBlock] && [$master getName] ni $memory_masters} {
      lappend partition_pins [sta::db_to_sta_pin $iterm]
    } else {
      lappend other_loads "[$inst getName]/$pin ([$master getName])"
    }
  }
}

# Count every scan flop and gate in the level, the spare flops apart
set all_enables 0
set spare_enables 0
set spare_faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SE] ne "NULL" && ([string match ICG* [$master getName]] || [$master findMTerm CLK] ne "NULL")} {
    if {![string match ICG* [$master getName]] && [regexp $spare_pattern [$inst getName] -> module kind]} {
      incr spare_enables
      set fault [spare_enable_fault $inst $module $kind]
      if {$fault ne ""} {
        lappend spare_faults $fault
      }
      continue
    }
    incr all_enables
  }
}
puts "scan enable: [llength $enable_pins] enable pins ([expr {[llength $enable_pins] - [llength $gate_pins]}] scan flops,\
  [llength $gate_pins] clock gates),\
  [llength $partition_pins] partition pins, $spare_enables spare flops counted apart"
set failures 0
foreach load $other_loads {
  puts "scan enable: FAIL, scan_en reaches $load, which is neither a scan enable nor a partition pin"
  incr failures
}
if {[llength $enable_pins] == 0} {
  puts "scan enable: FAIL, no scan flop or clock gate enable on scan_en"
  exit 1
}

# Compare the level's scan flops and gates with the pins found
if {$all_enables != [llength $enable_pins]} {
  puts "scan enable: FAIL, the level has $all_enables scan enable pins besides its spare flops and scan_en reaches\
    [llength $enable_pins]"
  incr failures
}
foreach fault [lrange $spare_faults 0 9] {
  puts "scan enable: FAIL, $fault"
}
if {[llength $spare_faults] > 0} {
  puts "scan enable: FAIL, [llength $spare_faults] of $spare_enables spare flops lack SE on their module's tie net from its own tie cell"
  incr failures [llength $spare_faults]
}

# Read the transition limit of a pin from its Liberty file
# The pin's own max_transition wins over the library's default, and the limits files of sign-off
# set no data slew bar of their own.
proc transition_limit {pin} {
  global liberty_text
  set port [get_property $pin liberty_port]
  set cell [get_property $port lib_cell]
  set file [get_property $cell filename]
  if {![info exists liberty_text($file)]} {
    set liberty_text($file) [expr {[string match *.gz $file] ? [exec gzip -dc $file] : [read [set channel [open $file]]]}]
  }
  set text $liberty_text($file)
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "no time unit in $file"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  set cell_name [get_name $cell]
  set port_name [get_name $port]
  if {![regexp -indices "cell\\s*\\(\\s*\"?[string map {. \\.} $cell_name]\"?\\s*\\)" $text cell_range]} {
    error "no cell $cell_name in $file"
  }
  set cell_start [lindex $cell_range 1]
  if {![regexp -start $cell_start -indices "\\spin\\s*\\(\\s*\"?$port_name\"?\\s*\\)" $text pin_range]} {
    error "no pin $port_name of $cell_name in $file"
  }
  set pin_start [lindex $pin_range 1]
  set pin_end [string length $text]
  if {[regexp -start $pin_start -indices {\s(pin|bus|cell)\s*\(} $text next_range]} {
    set pin_end [lindex $next_range 0]
  }
  if {[regexp {max_transition\s*:\s*([-0-9.eE+]+)} [string range $text $pin_start $pin_end] -> limit]} {
    return [expr {$limit * $scale}]
  }
  if {[regexp {default_max_transition\s*:\s*([-0-9.eE+]+)} $text -> limit]} {
    return [expr {$limit * $scale}]
  }
  error "no max_transition for $cell_name/$port_name in $file"
}

# Time scan_en to every enable pin
# The arrival is read at the pin, so that it counts from the launch edge at zero whatever edge the
# path end pairs with the capture clock.
set arrivals {}
set timed {}
foreach path [find_timing_paths -to $enable_pins -path_delay max -endpoint_path_count 1 \
                -group_path_count [llength $enable_pins]] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set arrival [get_property [get_property $path endpoint] arrival_max]
  set setup [expr {[$path margin] * 1e12}]
  lappend arrivals [list $endpoint $arrival $setup [expr {$arrival + $setup}]]
  dict set timed $endpoint 1
}
foreach pin $enable_pins {
  if {![dict exists $timed [get_full_name $pin]]} {
    puts "scan enable: FAIL, no timed path from scan_en to [get_full_name $pin]"
    incr failures
  }
}

# Report the latest enable pins
set arrivals [lsort -real -decreasing -index 3 $arrivals]
puts [format "scan enable: %-56s %9s %7s %9s %9s" "latest enable pins" "arrival" "setup" "sum" "margin"]
foreach item [lrange $arrivals 0 4] {
  lassign $item endpoint arrival setup sum
  puts [format "scan enable: %-56s %9.1f %7.1f %9.1f %9.1f" $endpoint $arrival $setup $sum [expr {$period - $sum}]]
}
set latest [lindex [lsort -real -decreasing -index 1 $arrivals] 0]
puts [format "scan enable: worst arrival %.1f ps at %s" [lindex $latest 1] [lindex $latest 0]]
foreach item $arrivals {
  if {[lindex $item 0] in $gate_pins} {
    puts [format "scan enable: latest clock gate %s, arrival %.1f ps, setup %.1f ps" {*}[lrange $item 0 2]]
    break
  }
}
set late 0
foreach item $arrivals {
  lassign $item endpoint arrival setup sum
  if {$sum >= $period} {
    if {[incr late] <= 10} {
      puts [format "scan enable: FAIL, arrival %.1f ps plus setup %.1f ps at %s is not under the %.0f ps shift period" \
        $arrival $setup $endpoint $period]
    }
  }
}
if {$late > 0} {
  puts "scan enable: FAIL, $late enable pins miss the shift period"
  incr failures $late
}

# Report the slowest transitions, on enable pins and partition pins alike
set transitions {}
foreach pin [concat $enable_pins $partition_pins] {
  if {[catch {transition_limit $pin} limit]} {
    puts "scan enable: FAIL, $limit"
    incr failures
    continue
  }
  lappend transitions [list [get_full_name $pin] [get_property $pin slew_max] $limit]
  set pin_limit([get_full_name $pin]) $limit
}
set transitions [lsort -real -index 1 -decreasing $transitions]
puts [format "scan enable: %-56s %9s %9s %9s" "slowest transitions" "slew" "limit" "margin"]
foreach item [lrange $transitions 0 4] {
  lassign $item name slew limit
  puts [format "scan enable: %-56s %9.1f %9.1f %9.1f" $name $slew $limit [expr {$limit - $slew}]]
}
set slow 0
foreach item $transitions {
  lassign $item name slew limit
  if {$slew >= $limit} {
    if {[incr slow] <= 10} {
      puts [format "scan enable: FAIL, transition %.1f ps at %s is not under its limit of %.1f ps" $slew $name $limit]
    }
  }
}
if {$slow > 0} {
  puts "scan enable: FAIL, $slow pins miss their transition limit"
  incr failures $slow
}

# Report the partition pins
# A partition is seen here through its timing view, which holds no arc from its scan_en pin, so its
# own tree is timed by this check run on the partition, from that pin.
if {[llength $partition_pins] > 0} {
  puts "scan enable: the partitions are read from their $corner timing views, which end scan_en at their pins;\
    run this check on the partition for the tree inside"
}
foreach pin $partition_pins {
  set name [get_full_name $pin]
  puts [format "scan enable: partition pin %s, arrival %.1f ps, transition %.1f ps, limit %s ps" \
    $name [get_property $pin arrival_max] [get_property $pin slew_max] \
    [expr {[info exists pin_limit($name)] ? [format %.1f $pin_limit($name)] : "unread"}]]
}

if {$failures > 0} {
  puts "scan enable: FAIL, $failures misses on $level"
  exit 1
}
puts "scan enable: PASS on $level, [llength $enable_pins] enable pins on scan_en and $spare_enables spare flops\
  on their module's tie net, worst arrival plus setup [format %.1f [lindex $arrivals 0 3]] ps\
  and worst transition [format %.1f [lindex $transitions 0 1]] ps against a [format %.0f $period] ps period"
