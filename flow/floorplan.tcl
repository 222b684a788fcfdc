# Floorplan

source flow/platform.tcl
source flow/$level.tcl

read_verilog $build/synth.v
link_design $level
read_sdc [flow_sdc]

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

proc snap_down {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

set block [ord::get_db_block]
set db [ord::get_db]

# Sum the cell area as it will be after the scan swap
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regsub {^DFFHQN} $name SDFH scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts "floorplan: cell area with scan flops [format %.1f $cell_area] um2, macro area [format %.1f $block_area] um2"

# Take the outline frozen at RTL freeze
# The outline was sized once from the utilization target and is now fixed, so that a later netlist can't move it.
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilization [expr {($cell_area + $block_area) / ($core_width * $core_height)}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"
puts "floorplan: [format %.1f [expr {100 * $utilization}]]% of the core, target [format %.0f [expr {100 * $core_utilization}]]%"

# Stop if the partition row and bus columns no longer fit the top
if {$level eq "tdoa_top"} {
  set panels [lsort -dictionary [names [get_cells -quiet $panel_pattern]]]
  if {[llength $panels] != 4} {
    error "floorplan: expected 4 partitions matching $panel_pattern, found [llength $panels]"
  }
  set panel_master [[$block findInst [lindex $panels 0]] getMaster]
  set panel_width [expr {[$panel_master getWidth] / 1000.0}]
  set panel_height [expr {[$panel_master getHeight] / 1000.0}]
  # Snap the partition pitch, not each position, so every channel stays
  # within its limit while the partitions keep the top's M5 pin grid.
  set panel_pitch [snap_down [expr {$panel_width + $panel_channel}] 1.728]
  set row_width [expr {4 * $panel_width + 3 * ($panel_pitch - $panel_width)}]
  set least_width [expr {$row_width + 2 * ($bus_column_width + $memory_halo) - 2 * $core_margin}]
  if {$core_width < $least_width} {
    error "floorplan: the partition row needs a core [format %.1f $least_width] um wide, the outline gives [format %.1f $core_width] um"
  }
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the partitions in a row on the south edge
if {$level eq "tdoa_top"} {
  set row_x [snap_down [expr {($die_width - $row_width) / 2}] 1.728]
  set panel_y [snap $panel_offset 0.27]
  set panel_x {}
  foreach panel $panels {
    set x [expr {$row_x + [llength $panel_x] * $panel_pitch}]
    lappend panel_x $x
    place_macro -macro_name $panel -location [list $x $panel_y] -orientation R0
  }
  puts "floorplan: partitions at x $panel_x, y [format %.3f $panel_y]"

  # Find the memories by master
  set capture_memories {}
  set profile_memory {}
  foreach memory [lsort -dictionary [names [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]]] {
    if {[string match $profile_memory_pattern $memory]} {
      set profile_memory $memory
    } else {
      lappend capture_memories $memory
    }
  }
  set banks [lsort -dictionary [names [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]]]
  set twiddle [names [get_cells -hierarchical -filter "ref_name == fakeram7_64x28" *]]
  if {[llength $capture_memories] != 4 || $profile_memory eq "" || [llength $banks] != 4 || [llength $twiddle] != 1} {
    error "floorplan: memories not found as planned: capture [llength $capture_memories], profile '$profile_memory', banks [llength $banks], twiddle [llength $twiddle]"
  }

  set ram_width 16.72
  set ram_height 84.0
  set bank_width 8.36
  set bank_height 33.6
  set band_y [snap [expr {$panel_y + $panel_height + $band_gap}] 0.27]

  # Stand each capture memory upright over its partition, pins toward the centre
  foreach memory $capture_memories x $panel_x index {0 1 2 3} {
    if {$index < 2} {
      set memory_x [snap [expr {$x + $memory_inset}] 0.054]
      set orientation MY
    } else {
      set memory_x [snap_down [expr {$x + $panel_width - $memory_inset - $ram_width}] 0.054]
      set orientation R0
    }
    place_macro -macro_name $memory -location [list $memory_x $band_y] -orientation $orientation
  }

  # Pair the IFFT banks around their butterfly lanes at the centre
  set cluster_width [expr {4 * $bank_width + 2 * $lane_gap + $pair_gap}]
  set cluster_x [snap_down [expr {$die_width / 2 - $cluster_width / 2 - $cluster_shift}] 0.054]
  set bank_x [list $cluster_x \
    [expr {$cluster_x + $bank_width + $lane_gap}] \
    [expr {$cluster_x + 2 * $bank_width + $lane_gap + $pair_gap}] \
    [expr {$cluster_x + 3 * $bank_width + 2 * $lane_gap + $pair_gap}]]
  foreach bank $banks x $bank_x orientation {MY R0 MY R0} {
    place_macro -macro_name $bank -location [list [snap $x 0.054] $band_y] -orientation $orientation
  }

  # Put the twiddle memory over the lanes and the profile memory east of the cluster
  set twiddle_x [snap [expr {$cluster_x + $cluster_width / 2 - 14.63 / 2}] 0.054]
  set twiddle_y [snap [expr {$band_y + $bank_height + $twiddle_gap}] 0.27]
  place_macro -macro_name $twiddle -location [list $twiddle_x $twiddle_y] -orientation R0
  set profile_x [snap [expr {$cluster_x + $cluster_width + $search_gap}] 0.054]
  place_macro -macro_name $profile_memory -location [list $profile_x $band_y] -orientation R0
}

# Place the pins from the released pin table
# The table is the interface that chip integration works from, so every pin keeps its edge, layer
# and position. A pin runs inward from the die's edge, twice as far as its centre lies from it.
set pin_table doc/${level}_pins.csv
set table [open $pin_table]
set rows {}
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 7} {
    error "floorplan: $pin_table holds an unreadable line: $line"
  }
  lappend rows $fields
}
close $table

set pin_width 0.024
set listed {}
foreach row $rows {
  lassign $row pin direction edge layer x y order
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    error "floorplan: $pin_table places $pin, which is no port of $level"
  }
  if {[string tolower [$bterm getIoType]] ne $direction} {
    error "floorplan: $pin_table gives $pin as $direction, the netlist as [string tolower [$bterm getIoType]]"
  }
  switch $edge {
    north {set depth [expr {$die_height - $y}]}
    south {set depth $y}
    east {set depth [expr {$die_width - $x}]}
    west {set depth $x}
    default {error "floorplan: $pin_table gives $pin the edge '$edge'"}
  }
  if {$edge in {north south}} {
    set size [list $pin_width [expr {2 * $depth}]]
  } else {
    set size [list [expr {2 * $depth}] $pin_width]
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size
  lappend listed $pin
}

# Stop on a port that the table leaves out
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    lappend unlisted [$bterm getName]
  }
}
if {[llength $unlisted] > 0} {
  error "floorplan: [llength $unlisted] ports have no row in $pin_table, first [lrange $unlisted 0 4]"
}
puts "floorplan: placed [llength $listed] pins from $pin_table"

# Keep cells off the macros' edges
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($memory_halo * 1000)}]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    $inst setPlacementStatus FIRM
  }
}

# Insert taps and end caps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $memory_halo -halo_width_y $memory_halo

report_design_area
write_stage floorplan
