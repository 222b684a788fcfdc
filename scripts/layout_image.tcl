# Floorplan drawing list of a finished level

source flow/odb.tcl

set build $::env(BUILD)
set output $::env(DRAWING)
read_db $build/finish.odb
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Memory functions by the wrapper that holds them, and the partition's main units by hierarchy
# The first index in the name fills %s.
set memory_functions {
  {^g_capture\[(\d+)\]\.}         {capture %s}
  {^u_ifft\.g_lane\[(\d+)\]\.}    {IFFT bank %s}
  {^u_ifft\.u_twiddle\.}          twiddle
  {^u_search\.u_profile\.}        profile
}
set units {
  {^u_picker\.}                   picker
  {^g_chain\[(\d+)\]\.u_phase\.}  {phase %s}
  {^g_chain\[(\d+)\]\.u_rotator\.} {rotator %s}
  {^u_sideband\.}                 sideband
  {^u_fifo\.}                     FIFO
  {^u_config\.}                   config
  {^u_status\.}                   status
  {^u_ring\.}                     ring
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Return the label of the first pattern that the name matches, or nothing
proc match_label {table name} {
  foreach {pattern label} $table {
    if {[regexp $pattern $name -> index]} {
      return [format $label $index]
    }
  }
  return ""
}

proc microns {box} {
  return [in_microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

proc in_microns {values} {
  global scale
  return [lmap value $values {format %.3f [expr {$value / $scale}]}]
}

proc record {args} {
  global channel
  puts $channel [join $args \t]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

# Registers and macros fed by a net, through buffers and inverters
proc fed_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend nets [[output_iterm $inst] getNet]
      } elseif {[is_register $inst] || [[$inst getMaster] isBlock]} {
        lappend sinks $inst
      }
    }
  }
  return [lsort -unique $sinks]
}

# Union of the instances' boxes, in microns
proc bounding_box {insts} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [in_microns [list $x0 $y0 $x1 $y1]]
}

set channel [open $output w]
puts $channel "# Written by scripts/layout_image.tcl from $build/finish.odb"
record level [$block getName]
record die {*}[microns [$block getDieArea]]
record core {*}[microns [$block getCoreArea]]

# Sort the macros into memories and partitions
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  set function [match_label $memory_functions $name]
  if {$function ne ""} {
    record macro memory $function {*}[microns [$inst getBBox]]
  } else {
    record macro partition $name {*}[microns [$inst getBBox]]
  }
  incr macros
}
puts "layout image: $macros macros"

# Find each clock gate's region from the registers behind it
# A region takes the name of its gate's instance, so that u_fit_gate gives fit and
# g_capture_gate[2] gives capture 2.
# Gates that synthesis added for shared enables (clockgate*) form no region.
set region_of {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [plain_name $inst]
  if {[is_synthesis_clock_gate $name]} {
    continue
  }
  if {![regexp {(?:^|\.)[gu]_(\w+?)_gate(?:\[(\d+)\])?\.} $name -> region index]} {
    set region [lindex [split $name .] 0]
  } elseif {$index ne ""} {
    append region " $index"
  }
  set sinks [fed_sinks [[$inst findITerm GCLK] getNet]]
  set registers {}
  foreach sink $sinks {
    if {[is_register $sink]} {
      lappend registers $sink
    }
  }
  if {[llength $registers] == 0} {
    error "layout image: clock gate $name drives no register"
  }
  record region $region {*}[bounding_box $registers] [llength $registers]
  foreach register $registers {
    dict set region_of $register $region
  }
  record gate $region {*}[microns [$inst getBBox]]
  puts "layout image: gated region $region, [llength $registers] registers behind $name"
}

# Trace the sample bus stages from their ports
set stage_of {}
set stage_registers(1) {}
set stage_registers(2) {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[regexp {^bus_in(\[|$)} [$bterm getName]]} {
    foreach sink [fed_sinks $net] {
      if {[is_register $sink]} {
        lappend stage_registers(1) $sink
      }
    }
  } elseif {[regexp {^bus_out(\[|$)} [$bterm getName]]} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [is_repeater $driver]} {
      set driver [net_driver [[input_iterm $driver] getNet]]
    }
    if {$driver ne "NULL" && [is_register $driver]} {
      lappend stage_registers(2) $driver
    }
  }
}
foreach stage {1 2} {
  set registers [lsort -unique $stage_registers($stage)]
  if {[llength $registers] > 0} {
    record stage "bus stage $stage" {*}[bounding_box $registers] [llength $registers]
    foreach register $registers {
      dict set stage_of $register "bus stage $stage"
    }
  }
  puts "layout image: bus stage $stage, [llength $registers] registers"
}

# Mark the trunk cells and the wires between them
set trunk_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^trunk_([a-z]+)} [$inst getName] -> kind]} {
    continue
  }
  lassign [inst_center $inst] x y
  record trunk $kind [$inst getName] {*}[microns [$inst getBBox]]
  set net [[input_iterm $inst] getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [regexp {^trunk_([a-z]+)} [$driver getName] -> driver_kind]} {
    record wire $driver_kind $kind {*}[inst_center $driver] $x $y
  } elseif {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      record wire port $kind {*}[in_microns [list $pin_x $pin_y]] $x $y
    }
  }
  incr trunk_cells
}
puts "layout image: $trunk_cells trunk cells"

# Give every cell its unit or bus stage, and its gated region
set counts {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "CORE" && ![string match CORE_TIE* $type]} {
    continue
  }
  set unit [match_label $units [plain_name $inst]]
  if {[dict exists $stage_of $inst]} {
    set unit [dict get $stage_of $inst]
  }
  set region [expr {[dict exists $region_of $inst] ? [dict get $region_of $inst] : ""}]
  record cell {*}[microns [$inst getBBox]] $unit $region
  dict incr counts $unit
}
dict for {unit count} $counts {
  if {$unit ne "" && ![string match "bus stage*" $unit]} {
    puts "layout image: unit $unit, $count cells"
  }
}

# Mark the cells that a list names, such as an ECO's, by the kind that the list gives
if {[info exists ::env(MARK)]} {
  set listing [open $::env(MARK)]
  set marked 0
  foreach line [split [read $listing] "\n"] {
    if {[llength $line] != 2} continue
    lassign $line kind name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "layout image: FAIL, $name of $::env(MARK) is not in the design"
      exit 1
    }
    record mark $kind $name {*}[microns [$inst getBBox]]
    incr marked
  }
  close $listing
  puts "layout image: $marked cells marked from $::env(MARK)"
}

# List the pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  record pin [$bterm getName] {*}[microns [$bterm getBBox]]
}
close $channel
puts "layout image: wrote $output"
