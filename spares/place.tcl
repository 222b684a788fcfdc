# Spare modules

source flow/platform.tcl
source flow/$level.tcl
load_stage start

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the plan as a dict
set plan [exec python3 -c {
import json
def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    return "{" + str(value) + "}"
print(tcl(json.load(open("spares/plan.json")))[1:-1])
}]
set pitch [expr {round([dict get $plan pitch_um] * $units)}]
set full_reach [expr {round([dict get $plan reach_um] * $units)}]
set reach [expr {round(([dict get $plan reach_um] - [dict get $plan spread_um]) * $units)}]
set prefix [dict get $plan prefix]

# Collect the boxes that hold no module
# Macros and partitions count with their keep-out, fences with their own outline.
set halo [expr {round($memory_halo * $units)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Cut the rows into free segments
# A module point keeps 2.5 um from each end of its segment, so that the module fits inside it.
set edge [expr {round(2.5 * $units)}]
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y_low [$box yMin]
  set y_high [$box yMax]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach cut $blocked {
    lassign $cut cut_x_low cut_y_low cut_x_high cut_y_high
    if {$cut_y_high <= $y_low || $cut_y_low >= $y_high} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece x_low x_high
      if {$cut_x_high <= $x_low || $cut_x_low >= $x_high} {
        lappend kept $piece
        continue
      }
      if {$cut_x_low > $x_low} {
        lappend kept [list $x_low $cut_x_low]
      }
      if {$cut_x_high < $x_high} {
        lappend kept [list $cut_x_high $x_high]
      }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece x_low x_high
    if {$x_high - $x_low >= 2 * $edge} {
      dict lappend row_segments $y_low [list [expr {$x_low + $edge}] [expr {$x_high - $edge}]]
    }
  }
}
set row_ys [lsort -integer [dict keys $row_segments]]
puts "spares: free row segments in [llength $row_ys] rows"

# Find the free row position nearest to a point
# Rows are searched outward from the point's own, and the search ends once a row is farther than the best.
proc nearest_free {x y} {
  global row_segments row_ys
  set count [llength $row_ys]
  set index [lsearch -sorted -integer -bisect $row_ys $y]
  set best ""
  set best_distance inf
  for {set step 0} {$step <= $count} {incr step} {
    set progress 0
    foreach candidate [list [expr {$index - $step}] [expr {$index + 1 + $step}]] {
      if {$candidate < 0 || $candidate >= $count} continue
      set y_row [lindex $row_ys $candidate]
      if {abs($y - $y_row) >= $best_distance} continue
      set progress 1
      foreach segment [dict get $row_segments $y_row] {
        lassign $segment x_low x_high
        set x_free [expr {min(max($x, $x_low), $x_high)}]
        set distance [expr {abs($x - $x_free) + abs($y - $y_row)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x_free $y_row $distance]
        }
      }
    }
    if {!$progress} break
  }
  return $best
}

# Lay the checkerboard grid over the core
# Grid points stand on the core's edges too, and a module sits on every other point. No point of
# the core is then farther than the larger of the column and row pitch from a module point.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($core_width) / $pitch))}]
set grid_rows [expr {int(ceil(double($core_height) / $pitch))}]
set dx [expr {double($core_width) / $columns}]
set dy [expr {double($core_height) / $grid_rows}]
set sites {}
set dropped 0
for {set row 0} {$row <= $grid_rows} {incr row} {
  for {set column [expr {$row % 2}]} {$column <= $columns} {incr column 2} {
    set x [expr {round([$core xMin] + $column * $dx)}]
    set y [expr {round([$core yMin] + $row * $dy)}]
    lassign [nearest_free $x $y] x_free y_free distance
    if {$x_free eq "" || $distance > $pitch / 4} {
      incr dropped
      continue
    }
    lappend sites [list $x_free $y_free grid]
  }
}
set grid_modules [llength $sites]
puts [format "spares: grid of %d x %d pitches, %.2f x %.2f um, %d modules on it, %d points dropped as blocked" \
  $columns $grid_rows [expr {$dx / $units}] [expr {$dy / $units}] $grid_modules $dropped]

# Collect the centres of the level's own cells in bins of the full reach
proc bin_of {x y} {
  global full_reach
  return [list [expr {$x / $full_reach}] [expr {$y / $full_reach}]]
}
set own_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  lappend own_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "spares: [llength $own_cells] own standard cells"

# Tell whether a point lies within a distance of any point in a binned set
proc near_any {x y points distance} {
  lassign [bin_of $x $y] bin_x bin_y
  foreach offset_x {-1 0 1} {
    foreach offset_y {-1 0 1} {
      set key [list [expr {$bin_x + $offset_x}] [expr {$bin_y + $offset_y}]]
      if {![dict exists $points $key]} continue
      foreach point [dict get $points $key] {
        if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $distance} {
          return 1
        }
      }
    }
  }
  return 0
}
proc bin_points {points} {
  set bins {}
  foreach point $points {
    dict lappend bins [bin_of {*}[lrange $point 0 1]] $point
  }
  return $bins
}

# Find the cells beyond reach of the grid's modules
set site_bins [bin_points $sites]
set left {}
foreach cell $own_cells {
  if {![near_any {*}$cell $site_bins $reach]} {
    lappend left $cell
  }
}
puts "spares: [llength $left] cells beyond [expr {double($reach) / $units}] um of the grid's modules"

# Add modules where a channel or fence leaves cells out of reach
# Each new module must reach the westmost cell left, and of the free places that do, it takes
# the one that reaches the most cells left.
set step [expr {2 * $units}]
while {[llength $left] > 0} {
  set left [lsort -integer -index 0 $left]
  lassign [lindex $left 0] cell_x cell_y
  set left_bins [bin_points $left]
  set best_count -1
  for {set offset_x 0} {$offset_x <= $reach} {incr offset_x $step} {
    for {set offset_y [expr {-$reach}]} {$offset_y <= $reach} {incr offset_y $step} {
      if {$offset_x + abs($offset_y) > $reach} continue
      lassign [nearest_free [expr {$cell_x + $offset_x}] [expr {$cell_y + $offset_y}]] x_free y_free
      if {$x_free eq "" || abs($x_free - $cell_x) + abs($y_free - $cell_y) > $reach} continue
      set count 0
      lassign [bin_of $x_free $y_free] bin_x bin_y
      foreach bin_offset_x {-1 0 1} {
        foreach bin_offset_y {-1 0 1} {
          set key [list [expr {$bin_x + $bin_offset_x}] [expr {$bin_y + $bin_offset_y}]]
          if {![dict exists $left_bins $key]} continue
          foreach cell [dict get $left_bins $key] {
            if {abs($x_free - [lindex $cell 0]) + abs($y_free - [lindex $cell 1]) <= $reach} {
              incr count
            }
          }
        }
      }
      if {$count > $best_count} {
        set best_count $count
        set best [list $x_free $y_free added]
      }
    }
  }
  if {$best_count < 1} {
    error "spares: no free row within reach of the cell at ($cell_x, $cell_y)"
  }
  lappend sites $best
  set kept {}
  foreach cell $left {
    if {abs([lindex $best 0] - [lindex $cell 0]) + abs([lindex $best 1] - [lindex $cell 1]) > $reach} {
      lappend kept $cell
    }
  }
  set left $kept
}
puts "spares: [expr {[llength $sites] - $grid_modules}] modules added for channels and fences, [llength $sites] modules"

# Check the share before building anything
set module_cells 2
foreach kind [dict get $plan kinds] {
  incr module_cells [dict get $kind count]
}
set share [expr {100.0 * [llength $sites] * $module_cells / [llength $own_cells]}]
lassign [dict get $plan share_pct] share_low share_high
puts [format "spares: %d cells a module, %d spare and tie cells, %.2f%% of the own cells" \
  $module_cells [expr {[llength $sites] * $module_cells}] $share]
if {$share < $share_low || $share > $share_high} {
  error "spares: share $share% outside $share_low% to $share_high%"
}

# Collect the rows near the module points
# Rows stand on a pitch of one site height from the lowest, so a row is found by its index.
# A module first looks for free sites within 6 um of its point, and then within 9, 12 and 18 um.
set searches [lmap distance {6 9 12 18} {expr {round($distance * $units)}}]
set search [lindex $searches end]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [lindex $row_ys 0]
foreach row [$block getRows] {
  set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}
set near_bins {}
set bin_size 10000
foreach site $sites {
  lassign $site x y
  set reach_box [expr {$search + 4000}]
  for {set bin_x [expr {($x - $reach_box) / $bin_size}]} {$bin_x <= ($x + $reach_box) / $bin_size} {incr bin_x} {
    for {set bin_y [expr {($y - $reach_box) / $bin_size}]} {$bin_y <= ($y + $reach_box) / $bin_size} {incr bin_y} {
      dict set near_bins $bin_x,$bin_y 1
    }
  }
}
proc near_module {x_low y_low x_high y_high} {
  global near_bins bin_size
  for {set bin_x [expr {$x_low / $bin_size}]} {$bin_x <= $x_high / $bin_size} {incr bin_x} {
    for {set bin_y [expr {$y_low / $bin_size}]} {$bin_y <= $y_high / $bin_size} {incr bin_y} {
      if {[dict exists $near_bins $bin_x,$bin_y]} {
        return 1
      }
    }
  }
  return 0
}
set rows_near {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[near_module [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    dict set rows_near [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
}

# Rows that a box overlaps, by their lower edge
proc rows_under {y_low y_high} {
  global row_base row_height
  set rows {}
  for {set index [expr {($y_low - $row_base) / $row_height}]} {$row_base + $index * $row_height < $y_high} {incr index} {
    lappend rows [expr {$row_base + $index * $row_height}]
  }
  return $rows
}

# Collect what each nearby row already holds
# Cells take their sites, and every signal wire or via on M2 over a row is kept with its height in
# the row. The held wiring is not routed again, so a spare needs the M2 over it free: a cell with
# M2 shapes (the flops) the band of those shapes with spacing, any other cell the whole row
# between the rails, for its own pin access.
set taken {}
set wired {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![near_module [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  foreach y_row [rows_under [$box yMin] [$box yMax]] {
    if {[$box yMax] > $y_row && [$box yMin] < $y_row + $row_height} {
      dict lappend taken $y_row [list [$box xMin] [$box xMax]]
    }
  }
}
set clearance 72
set rail_band 20
set spacing 18

# Band of M2 in a row that a master needs free, for each row orientation
proc m2_band {master orient} {
  global rail_band spacing row_height band_cache
  set key "[$master getName] $orient"
  if {[info exists band_cache($key)]} {
    return $band_cache($key)
  }
  set low inf
  set high -inf
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  if {$low == inf} {
    set band [list $rail_band [expr {$row_height - $rail_band}]]
  } else {
    set low [expr {max($low - $spacing, 0)}]
    set high [expr {min($high + $spacing, $row_height)}]
    set band [expr {$orient in {MX R180} ? [list [expr {$row_height - $high}] [expr {$row_height - $low}]] : [list $low $high]}]
  }
  set band_cache($key) $band
  return $band
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set wire_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || ([[$via getBottomLayer] getName] ne "M2" && [[$via getTopLayer] getName] ne "M2")} continue
    } elseif {[[$shape getTechLayer] getName] ne "M2"} {
      continue
    }
    set box [$shape getBox]
    if {![near_module [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    incr wire_shapes
    foreach y_row [rows_under [$box yMin] [$box yMax]] {
      set relative_low [expr {max([$box yMin] - $y_row, 0)}]
      set relative_high [expr {min([$box yMax] - $y_row, $row_height)}]
      if {$relative_high > $relative_low} {
        dict lappend wired $y_row [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
          $relative_low $relative_high]
      }
    }
  }
}
puts "spares: [dict size $rows_near] rows near modules, $wire_shapes M2 wire shapes over them"

# Find the free place for a cell nearest to a point
# A place must be inside a free row segment, clear of cells and M2 wiring, and leave no gap of a
# single site to a neighbouring cell. Only the stretch of each row within the search distance is
# read, and its ends count as cells.
proc free_place {x_target y_target master search} {
  global rows_near taken wired full_segments site_width row_height row_base
  set width [$master getWidth]
  set best ""
  set best_cost inf
  foreach y_row [rows_under [expr {$y_target - $search}] [expr {$y_target + $search}]] {
    if {![dict exists $rows_near $y_row]} continue
    set row_cost [expr {abs($y_row - $y_target)}]
    if {$row_cost > $search || $row_cost >= $best_cost} continue
    lassign [dict get $rows_near $y_row] row_x_low row_x_high orient
    lassign [m2_band $master $orient] band_low band_high
    # Keep only what lies within the search distance in x
    set window_low [expr {$x_target - $search - $width}]
    set window_high [expr {$x_target + $search + $width}]
    set cells {}
    if {[dict exists $taken $y_row]} {
      foreach cell [dict get $taken $y_row] {
        if {[lindex $cell 1] >= $window_low && [lindex $cell 0] <= $window_high} {
          lappend cells $cell
        }
      }
      set cells [lsort -integer -index 0 $cells]
    }
    set wires {}
    if {[dict exists $wired $y_row]} {
      foreach wire [dict get $wired $y_row] {
        if {[lindex $wire 1] >= $window_low && [lindex $wire 0] <= $window_high && \
            [lindex $wire 3] > $band_low && [lindex $wire 2] < $band_high} {
          lappend wires $wire
        }
      }
    }
    foreach segment [expr {[dict exists $full_segments $y_row] ? [dict get $full_segments $y_row] : {}}] {
      lassign $segment segment_low segment_high
      if {$segment_high < $window_low || $segment_low > $window_high} continue
      set segment_low [expr {max($segment_low, $window_low)}]
      set segment_high [expr {min($segment_high, $window_high)}]
      # Free intervals between cells inside the segment
      set gaps {}
      set cursor $segment_low
      foreach cell $cells {
        lassign $cell cell_low cell_high
        if {$cell_high <= $cursor} continue
        if {$cell_low >= $segment_high} break
        if {$cell_low > $cursor} {
          lappend gaps [list $cursor $cell_low 1 1]
        }
        set cursor [expr {max($cursor, $cell_high)}]
      }
      if {$cursor < $segment_high} {
        lappend gaps [list $cursor $segment_high 1 1]
      }
      foreach gap $gaps {
        lassign $gap gap_low gap_high cell_left cell_right
        if {$gap_high - $gap_low < $width} continue
        # Candidate left edges: the gap's ends, the target, and the edges of the wiring
        set candidates [list $gap_low [expr {$gap_high - $width}] [expr {$x_target - $width / 2}] \
          [expr {$gap_low + 2 * $site_width}] [expr {$gap_high - $width - 2 * $site_width}]]
        foreach wire $wires {
          lappend candidates [lindex $wire 1] [expr {[lindex $wire 0] - $width}]
        }
        foreach candidate $candidates {
          set x [expr {$row_x_low + int(ceil(double($candidate - $row_x_low) / $site_width)) * $site_width}]
          if {$x < $gap_low || $x + $width > $gap_high} continue
          set left_gap [expr {$x - $gap_low}]
          set right_gap [expr {$gap_high - $x - $width}]
          if {($cell_left && $left_gap > 0 && $left_gap < 2 * $site_width) || \
              ($cell_right && $right_gap > 0 && $right_gap < 2 * $site_width)} continue
          set cost [expr {$row_cost + abs($x + $width / 2 - $x_target)}]
          if {$cost >= $best_cost} continue
          set clear 1
          foreach wire $wires {
            if {[lindex $wire 1] > $x && [lindex $wire 0] < $x + $width} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set best_cost $cost
            set best [list $x $y_row $orient]
          }
        }
      }
    }
  }
  return $best
}

# Keep the whole free segments for the cells themselves
set full_segments {}
foreach y_row [dict keys $row_segments] {
  foreach segment [dict get $row_segments $y_row] {
    dict lappend full_segments $y_row [list [expr {[lindex $segment 0] - $edge}] [expr {[lindex $segment 1] + $edge}]]
  }
}

# Record the start cells' places
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Create the modules
# Each cell takes the free place nearest to its module's point, the widest first.
set db [ord::get_db]
set spare_insts {}
set tie_nets {}
set module 0
foreach site $sites {
  incr module
  lassign $site x_point y_point origin
  set tag [format "%s%02d" $prefix $module]
  set members {}
  set nets {}
  foreach polarity {high low} {
    set tie [dict get $plan ties $polarity]
    set master [$db findMaster [dict get $tie master]]
    if {$master eq "NULL"} {
      error "spares: no master [dict get $tie master]"
    }
    set inst [odb::dbInst_create $block $master ${tag}_[dict get $tie kind]_1]
    set net [odb::dbNet_create $block ${tag}_[dict get $tie net]]
    [$inst findITerm [dict get $tie pin]] connect $net
    dict set nets $polarity $net
    lappend members $inst
    lappend tie_nets $net
  }
  foreach kind [dict get $plan kinds] {
    set master [$db findMaster [dict get $kind master]]
    if {$master eq "NULL"} {
      error "spares: no master [dict get $kind master]"
    }
    for {set index 1} {$index <= [dict get $kind count]} {incr index} {
      set inst [odb::dbInst_create $block $master ${tag}_[dict get $kind kind]_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          $iterm connect [dict get $nets [dict get $kind tie]]
        }
      }
      lappend members $inst
    }
  }
  set order [lsort -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $members]
  foreach inst $order {
    set width [[$inst getMaster] getWidth]
    foreach distance $searches {
      set place [free_place $x_point $y_point [$inst getMaster] $distance]
      if {$place ne ""} break
    }
    if {$place eq ""} {
      error [format "spares: no free place within %.0f um of module %d at (%.2f, %.2f) um for %s" \
        [expr {double($search) / $units}] $module [expr {double($x_point) / $units}] [expr {double($y_point) / $units}] [$inst getName]]
    }
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr {$x + $width}]]
    lappend spare_insts $inst
  }
}
puts "spares: [llength $spare_insts] spare and tie cells in $module modules"

# Check the placement with every start cell unchanged
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && \
      [dict get $start_places [$inst getName]] ne [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "spares: $moved start cells moved"
}
puts "spares: no start cell moved"

# Measure every own cell against the placed spares
set gates {}
set flops {}
set flop_kinds {}
foreach kind [dict get $plan kinds] {
  if {[dict get $kind flop]} {
    lappend flop_kinds [dict get $kind kind]
  }
}
set spread 0
set module 0
foreach inst $spare_insts {
  if {![regexp "^${prefix}(\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> module_number kind]} {
    error "spares: [$inst getName] does not follow the naming"
  }
  if {$kind in {tiehi tielo}} continue
  set box [$inst getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [lindex $sites [expr {[scan $module_number %d] - 1}]] x_point y_point
  set spread [expr {max($spread, abs([lindex $center 0] - $x_point) + abs([lindex $center 1] - $y_point))}]
  if {$kind in $flop_kinds} {
    lappend flops $center
  } else {
    lappend gates $center
  }
}
set gate_bins [bin_points $gates]
set flop_bins [bin_points $flops]
set far 0
foreach cell $own_cells {
  if {![near_any {*}$cell $gate_bins $full_reach] || ![near_any {*}$cell $flop_bins $full_reach]} {
    incr far
  }
}
puts [format "spares: spare cells at most %.2f um from their module point, %d own cells beyond %.1f um of a spare gate or flop" \
  [expr {double($spread) / $units}] $far [expr {double($full_reach) / $units}]]
if {$far > 0} {
  error "spares: $far own cells beyond reach of the placed spares"
}

# Fix the spares in place and keep them from repair
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}
global_connect

# Write the list of placed spares
set listing [open $build/spares.txt w]
puts $listing "# Spares of $level as placed by spares/place.tcl"
puts $listing "name\tmaster\tmodule\tkind\tx_um\ty_um\torient"
foreach inst $spare_insts {
  regexp "^${prefix}(\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> module_number kind
  lassign [$inst getLocation] x y
  puts $listing [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
    $module_number $kind [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient]]
}
close $listing

# Record the module points
set listing [open $build/spare_modules.txt w]
puts $listing "# Module points of $level from spares/place.tcl"
puts $listing "module\tx_um\ty_um\tsource"
set module 0
foreach site $sites {
  incr module
  lassign $site x y origin
  puts $listing [format "%02d\t%.3f\t%.3f\t%s" $module [expr {double($x) / $units}] [expr {double($y) / $units}] $origin]
}
close $listing

# List the tie nets, which the routing session routes alone
set listing [open $build/tie_nets.txt w]
foreach net $tie_nets {
  puts $listing [$net getName]
}
close $listing

write_stage place
puts "spares: [llength $tie_nets] tie nets to route"
