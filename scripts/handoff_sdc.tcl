# Hand-off constraints of one mode and corner

source flow/platform.tcl
set mode $::env(MODE)
set output $::env(OUTPUT)
set label "$level $mode $corner"

proc fail {message} {
  puts "handoff sdc: $::label: FAIL, $message"
  exit 1
}

# Load the routed level against its built trees
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
with_output_to_variable text {read_sdc constraints/$level.$mode.sdc}
puts -nonewline $text
if {[regexp {WARNING STA-[0-9]+\][^\n]* not found} $text]} {
  fail "a constraint of constraints/$level.$mode.sdc matches nothing"
}
set_propagated_clock [all_clocks]
puts "handoff sdc: $label: constraints read"

# Write the constraints as the timer holds them
set raw $output.raw
write_sdc -digits 6 $raw
set stream [open $raw]
set lines [split [read $stream] "\n"]
close $stream
file delete $raw

# Take the rising edge of every clock
set rise_times {}
foreach line $lines {
  if {[regexp {^create_clock -name (\S+) } $line -> clock]} {
    set rise 0.0
    regexp {\-waveform \{(\S+)} $line -> rise
    dict set rise_times $clock $rise
  }
}

# Resolve the port budgets at this corner
# A budget counts from the clock arrival at a reference register, which the timer takes late for
# input -max and output -min and early for the other two. Each becomes a plain delay from the
# ideal edge. The clock reconvergence credit at the reference register is dropped, which leaves
# an output check a few ps pessimistic.
set reference {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
set written {}
set resolved 0
foreach line $lines {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {![regexp $reference $line -> command delay options pin_name ports]} {
    if {[string first "-reference_pin" $line] >= 0} {
      fail "cannot resolve: $line"
    }
    lappend written $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock] || [regexp {\-clock_fall|latency_included} $options]} {
    fail "reference on an edge or latency that is not resolved here: $line"
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    fail "reference pin $pin_name not found"
  }
  set sides {}
  foreach side {max min} {
    if {[regexp -- "-$side\\M" $options]} {
      lappend sides $side
    }
  }
  if {$sides eq {}} {
    set sides {max min}
  }
  foreach side $sides {
    set late [expr {($command eq "set_input_delay") == ($side eq "max")}]
    set arrival [get_property $pin [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at reference pin $pin_name"
    }
    set offset [expr {$arrival - [dict get $rise_times $clock]}]
    set figure [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
    set plain [regsub -all -- {\s*-(max|min)\M} $options ""]
    lappend written [format "%s %.3f %s -%s %s" $command $figure $plain $side $ports]
    incr resolved
  }
}

# Write the standalone file
set header [list \
  "# Written by scripts/handoff_sdc.tcl from the final database of $level, $mode mode at $corner" \
  "# Each port budget counts from the mean clock arrival at the level's registers, which differs by" \
  "# corner, and is written as a plain delay from the ideal clock edge. Use this file at $corner only." \
  "# Times are in ps and capacitances in fF." \
  "set_units -time ps -capacitance fF"]
set stream [open $output w]
puts $stream [join [concat $header $written] "\n"]
close $stream
puts "handoff sdc: $label: wrote [file tail $output], $resolved port delays resolved"
