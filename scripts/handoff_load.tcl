# Load check of the hand-off views

set level $::env(LEVEL)
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set folder $handoff/$level
set label "$level $mode $corner"
set problems {}

proc need {file} {
  global label
  if {![file exists $file]} {
    puts "handoff load: $label: FAIL, missing $file"
    exit 1
  }
  return $file
}

# Count the objects that a command could not find
# The command's own messages are printed as well, so that the log keeps them.
proc unmatched {step script} {
  global problems
  with_output_to_variable text {uplevel 1 $script}
  puts -nonewline $text
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {WARNING STA-[0-9]+\].* not found} $line] || [regexp -nocase {^warning:.* not found} $line]} {
      incr count
    }
  }
  if {$count > 0} {
    lappend problems "$count unmatched in $step"
  }
  return $text
}

# Read the cells of the corner and the memories
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty [need $lib_dir/asap7sc7p5t_$group]
  }
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_liberty [need $lib_dir/$master.lib]
}

# Read the partition's handed-off view at the top
if {$level eq "tdoa_top"} {
  read_liberty [need $handoff/tdoa_panel/tdoa_panel_$corner.lib]
}

# Link the netlist and annotate its wires
unmatched netlist {
  read_verilog [need $folder/$level.v]
  link_design $level
}
unmatched parasitics {
  read_spef [need $folder/$level.spef]
}

# Match the level's own timing view to the netlist's ports
read_liberty [need $folder/${level}_$corner.lib]
set view [get_lib_cells -quiet ${level}_$corner/$level]
if {[llength $view] != 1} {
  lappend problems "${level}_$corner.lib holds no cell $level"
} else {
  set only_netlist {}
  foreach port [get_ports *] {
    dict set only_netlist [get_name $port] 1
  }
  set only_view {}
  foreach pin [get_lib_pins -of_objects $view] {
    if {[dict exists $only_netlist [get_name $pin]]} {
      dict unset only_netlist [get_name $pin]
    } else {
      lappend only_view [get_name $pin]
    }
  }
  if {[dict size $only_netlist] + [llength $only_view] > 0} {
    lappend problems "${level}_$corner.lib lacks ports [join [lrange [dict keys $only_netlist] 0 4] {, }] and adds pins [join [lrange $only_view 0 4] {, }]"
  }
}

# Screen the constraints before reading them
# The file must stand alone, so a path of this machine or a command that reads another file fails.
set sdc [need $folder/$level.$mode.$corner.sdc]
set stream [open $sdc]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  if {[string match "#*" [string trim $line]]} {
    continue
  }
  if {[regexp {(^|[\s\{\"\[])(/|~/|[A-Za-z]:\\)} $line]} {
    lappend problems "absolute path on line $number of [file tail $sdc]"
  }
  if {[regexp {(^|[\s\[;])(source|read_\w+|exec|open|load|package)\M} $line -> - command]} {
    lappend problems "$command on line $number of [file tail $sdc]"
  }
}
close $stream

# Read the mode
# A warning while reading means the file does not load as written, so every one counts.
set text [unmatched constraints {
  read_sdc $sdc
}]
set warnings [llength [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$|^Warning:.*$} $text]]
if {$warnings > 0} {
  lappend problems "$warnings warnings reading [file tail $sdc]"
}

# Time the design once, so that the endpoint check below prints nothing of the update
set setup [worst_slack -max]
set hold [worst_slack -min]

# List what the timer leaves unconstrained
# The timer lists data pins without a clocked check and inputs without a delay. One that a
# set_max_delay bounds, such as a raw reset and its synchronizer's first stage, still has a
# requirement and is counted apart.
proc unconstrained {option direction} {
  global problems
  with_output_to_variable text {check_setup -verbose $option}
  puts -nonewline $text
  set listed {}
  set announced -1
  foreach line [split $text "\n"] {
    if {[regexp {There (?:is|are) ([0-9]+) } $line -> announced]} {
      continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend listed $name
    } elseif {[string trim $line] ne "" && ![regexp -nocase {^\[?warning} $line]} {
      lappend problems "unread line from check_setup $option: $line"
    }
  }
  if {$announced >= 0 && $announced != [llength $listed]} {
    lappend problems "check_setup $option announced $announced and listed [llength $listed]"
  }
  set bounded 0
  set open {}
  foreach name $listed {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] == 1 && [llength [find_timing_paths $direction $object -path_delay max]] > 0} {
      incr bounded
    } else {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    lappend problems "[llength $open] unconstrained by check_setup $option: [join [lrange $open 0 9] {, }]"
  }
  return [list [llength $open] $bounded]
}
lassign [unconstrained -unconstrained_endpoints -to] endpoints bounded_endpoints
lassign [unconstrained -no_input_delay -from] inputs bounded_inputs

# Report what loaded
puts [format "handoff load: %s: %d cells, %d clocks, %d endpoints and %d inputs unconstrained (%d and %d bounded by set_max_delay only), worst setup %.1f ps, hold %.1f ps" \
  $label [llength [get_cells *]] [llength [all_clocks]] $endpoints $inputs $bounded_endpoints $bounded_inputs $setup $hold]
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "handoff load: $label: $problem"
  }
  puts "handoff load: $label: FAIL"
  exit 1
}
puts "handoff load: $label: PASS"
