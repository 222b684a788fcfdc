# Flat timing across the partitions

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set top_build $::env(TOP_BUILD)
set panel_build $::env(PANEL_BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)

proc need {file} {
  if {![file exists $file]} {
    puts "flat timing: FAIL, missing $file"
    exit 1
  }
  return $file
}

# Read the cells of the corner, then the memories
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

# Link the top's final netlist with the partition's, four times
read_verilog [need $top_build/final.v]
read_verilog [need $panel_build/final.v]
link_design -hier tdoa_top

# Time gates as sign-off does
source [need tools/timer.tcl]

# Annotate the routed wires of every level
read_spef [need $top_build/final.spef]
foreach index {0 1 2 3} {
  read_spef -path u_panel$index [need $panel_build/final.spef]
}

# Check that every driven net has its wires
# A net that read_spef -path fails to match is timed with its pins alone, and only the
# annotation report shows it. Drivers without loads (unused adder outputs) have no wires.
set annotation [file tempfile annotation_file]
close $annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [open $annotation_file]
set lines [split [read $annotation] \n]
close $annotation
file delete $annotation_file
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} [join $lines \n]]
if {[llength $counts] != 4} {
  puts "flat timing: FAIL, the annotation report could not be read"
  exit 1
}
set partial [lindex $counts 3]
set unloaded 0
set missed {}
foreach line $lines {
  set name [string trim [string map {\\ ""} $line]]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $pattern]
  }
  if {[llength $pin] != 1} {
    puts "flat timing: FAIL, unannotated driver $name not found"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] == 0} {
    incr unloaded
  } else {
    lappend missed $name
  }
}
foreach name [lrange $missed 0 9] {
  puts "flat timing: no parasitics on the net of $name"
}
if {[llength $missed] > 0 || $partial > 0} {
  puts "flat timing: FAIL, [llength $missed] driven nets without parasitics, $partial partly annotated"
  exit 1
}
puts "flat timing: every driven net annotated, $unloaded drivers without loads left out"

# Read the mode against the built trees
set ::clock_tree_built 1
read_sdc [need constraints/tdoa_top.$mode.sdc]
set_propagated_clock [all_clocks]

# Carry the partitions' own crossings into the flat reading
# Inside each partition pnl_clk meets core_clk and ring_clk only through tdoa_sync, and the
# partition's constraints bound those crossings to one period of the faster clock with no hold
# check. The top's constraints see the partition as a view and so hold no such lines.
set panel_core [expr {min($panel_period, $core_period)}]
set panel_ring [expr {min($panel_period, $ring_period)}]
foreach index {0 1 2 3} {
  set panel_clock [get_clocks pnl_clk$index]
  # FIFO pointers and data from pnl_clk to core_clk
  set_max_delay -ignore_clock_latency $panel_core -from $panel_clock -to [get_clocks core_clk]
  # No hold check from pnl_clk to core_clk
  set_false_path -hold -from $panel_clock -to [get_clocks core_clk]
  # FIFO read pointer and configuration handshake from core_clk to pnl_clk
  set_max_delay -ignore_clock_latency $panel_core -from [get_clocks core_clk] -to $panel_clock
  # No hold check from core_clk to pnl_clk
  set_false_path -hold -from [get_clocks core_clk] -to $panel_clock
  # Ring register writes from ring_clk to pnl_clk
  set_max_delay -ignore_clock_latency $panel_ring -from [get_clocks ring_clk] -to $panel_clock
  # No hold check from ring_clk to pnl_clk
  set_false_path -hold -from [get_clocks ring_clk] -to $panel_clock
  # Status and handshake acknowledge from pnl_clk to ring_clk
  set_max_delay -ignore_clock_latency $panel_ring -from $panel_clock -to [get_clocks ring_clk]
  # No hold check from pnl_clk to ring_clk
  set_false_path -hold -from $panel_clock -to [get_clocks ring_clk]
}
puts "flat timing: $mode mode at $corner, top and four partitions linked"

# Report the worst setup and hold of every clock
set failures 0
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set line [format "flat timing: %-5s %-2s %-9s" $mode $corner $clock]
  foreach {check delay} {setup max hold min} {
    set path [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
    if {[llength $path] == 0} {
      append line "  $check no path"
      incr failures
      continue
    }
    set slack [get_property $path slack]
    append line [format "  %s %8.1f ps" $check $slack]
    if {$slack < 0} {
      incr failures
      report_checks -path_delay $delay -path_group $clock -format full_clock_expanded
    }
  }
  puts $line
}

# Report the bounded crossings and resets
foreach {check delay} {setup max hold min} {
  set path [find_timing_paths -path_group [list "path delay"] -path_delay $delay -group_path_count 1]
  if {[llength $path] > 0} {
    set slack [get_property $path slack]
    puts [format "flat timing: %-5s %-2s %-9s  %s %8.1f ps" $mode $corner bounded $check $slack]
    if {$slack < 0} {
      incr failures
      report_checks -path_delay $delay -path_group [list "path delay"] -format full_clock_expanded
    }
  }
}

if {$failures > 0} {
  puts "flat timing: FAIL, $failures checks with negative slack or no path in $mode mode at $corner"
  exit 1
}
puts "flat timing: PASS in $mode mode at $corner"
