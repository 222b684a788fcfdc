# Synthesis of one level

set level $::env(LEVEL)
set build $::env(BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set memory_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}

set_thread_count $::env(THREADS)

# Read the slow corner, RVT first for its units
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}

# Read the memories' typical views
foreach master $memory_masters {
  read_liberty $lib_dir/$master.lib
}

# Read the partition's timing view at the top
if {$level eq "tdoa_top"} {
  set panel_lib [file dirname $build]/tdoa_panel/tdoa_panel_SS.lib
  puts "synth: partition timing from $panel_lib"
  read_liberty $panel_lib
}

# Read wire estimates from the layouts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $platform_dir/lef/$master.lef
}

# Bar weak cells, latches, clock cells and flops without a scan twin.
# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *DC_ASAP7*}

# Read the RTL
set sources [regexp -all -inline {\S+} $::env(RTL_FILES)]
if {$level eq "tdoa_top"} {
  read_rtl -top $level -blackbox tdoa_panel -ignore_assertions {*}$sources
} else {
  read_rtl -top $level -ignore_assertions {*}$sources
}

# Name the raw resets
if {$level eq "tdoa_top"} {
  set_reset_inputs {core_rst_n pnl_rst_n0 pnl_rst_n1 pnl_rst_n2 pnl_rst_n3 ring_rst_n}
} else {
  set_reset_inputs {core_rst_n pnl_rst_n ring_rst_n}
}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate the clocks of registers that share an enable, beside the regional gates of the RTL
if {$level eq "tdoa_panel"} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -not_behind_gates -min_bits 8
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

# Synthesize and keep the stages for the equivalence checker
synthesize -effort $::env(SYNTH_EFFORT) -stages $build/stages
report_results
report_results > $build/synth_results.txt
report_cell_usage > $build/synth_cells.txt
report_checks -path_count 20 > $build/synth_paths.txt

# Count threshold flavours among the cells
set cells 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set summary [format "cells %d slvt %d slvt_percent %.1f" $cells $slvt $share]
puts "synth: $summary"
set channel [open $build/synth_counts.txt w]
puts $channel $summary
close $channel

write_netlist $build/synth.v
