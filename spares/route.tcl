# Tie nets alone

# The router moves wires of nets that it was not asked to route, so this session reads the
# placed DEF, turns every other net into a special net whose shapes are its own wiring, and
# routes what is left. spares/splice_def.py then copies the new wiring into the placed DEF.
# CHANGED_NETS names a file that lists the nets to route, one a line.
source flow/platform.tcl
source flow/$level.tcl
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set changed {}
set names_file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $names_file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name in $::env(PLACED_DEF)"
  }
  dict set changed $name 1
}
close $names_file
puts "route: [dict size $changed] nets to route"

# Hold every other net as special wiring
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "route: $held nets held as special wiring, $shapes shapes"

# Route the changed nets
# The tie nets stay on M2 and M3, inside their modules and under the long wires above.
set_routing_layers -signal M2-M3 -clock M2-M3
global_route -congestion_report_file $build/route_congestion.rpt
detailed_route -output_drc $build/route_drc.rpt
set antenna_nets [check_antennas]
puts "route: $antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
  error "route: $antenna_nets changed nets break the antenna rules"
}

# Stop on any violation or unrouted net
# The router writes an empty report when no violation is left.
set report [open $build/route_drc.rpt]
set text [string trim [read $report]]
close $report
puts "route: [regexp -all -nocase -line {violation} $text] violation lines in the router's report"
if {$text ne ""} {
  error "route: violations left in $build/route_drc.rpt"
}
set unrouted 0
foreach name [dict keys $changed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "route: $unrouted changed nets have no wiring"
}

# Write the routed nets
write_def $build/route_scratch.def
puts "route: wrote $build/route_scratch.def"
