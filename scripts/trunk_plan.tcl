# Core clock trunk plan

# Run the script within a catch, so that a Tcl error also ends in a FAIL line
if {![info exists plan_running]} {
  set plan_running 1
  if {[catch {source [info script]} message]} {
    puts "trunk plan: FAIL, $message"
    exit 1
  }
  exit 0
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set top_build $::env(TOP_BUILD)
set panel_build $::env(PANEL_BUILD)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners {SS FF}
set plan_path [expr {[info exists ::env(TRUNK_PLAN)] ? $::env(TRUNK_PLAN) : "$top_build/trunk_plan.txt"}]
set clock_port core_clk
set memory_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}

proc fail {message} {
  puts "trunk plan: FAIL, $message"
  exit 1
}

proc need {file} {
  if {![file exists $file]} {
    fail "missing $file"
  }
  return $file
}

if {$corner ni $corners} {
  fail "unknown corner $corner, expected one of $corners"
}
set record_folder [expr {[info exists ::env(TRUNK_RECORDS)] ? $::env(TRUNK_RECORDS) : $top_build}]
set record_path $record_folder/trunk_plan_$corner.dict
file delete $record_path

# Note the files read, so that the records of both corners can be matched
set fingerprint {}
foreach file [list $top_build/final.v $top_build/final.spef $top_build/final.def $top_build/cts.log \
                   $panel_build/final.v $panel_build/final.spef] {
  need $file
  lappend fingerprint [list $file [file size $file] [file mtime $file]]
}

# Read the aim and the leaves that the clock tree stage set
set log [open $top_build/cts.log]
set aims {}
set plan_leaves {}
set plan_counts {}
set plan_pairs {}
foreach line [split [read $log] \n] {
  if {[regexp {^trunk: aim ([-0-9.]+) ps} $line -> aim]} {
    lappend aims $aim
  } elseif {[regexp {^trunk: round [0-9]+ (\S+) driver at} $line -> leaf]} {
    dict set plan_leaves $leaf 1
  } elseif {[regexp {^trunk: (pair[0-9]+) drives (\S+) and (\S+) from} $line -> pair first second]} {
    dict set plan_pairs $pair [list $first $second]
  } elseif {[regexp {^trunk: ([0-9]+) trunk cells, of which ([0-9]+) pads and ([0-9]+) memory buffers} $line -> cells pads memories]} {
    set plan_counts [list $cells $pads $memories]
  }
}
close $log
if {[llength $aims] != 1} {
  fail "$top_build/cts.log gives [llength $aims] aims of the trunk, expected one"
}
set aim [lindex $aims 0]
if {[dict size $plan_leaves] == 0 || [llength $plan_counts] != 3} {
  fail "$top_build/cts.log holds no leaves or no count of trunk cells"
}
puts "trunk plan: the clock tree stage aimed every leaf at $aim ps over [dict size $plan_leaves] leaves"

# Read the layouts and timing views of the corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty [need $lib_dir/asap7sc7p5t_$group]
  }
}

# Read the memories after the cells, whose library sets the units
foreach master $memory_masters {
  read_lef $platform_dir/lef/$master.lef
  read_liberty $lib_dir/$master.lib
}

# Link the top with the partitions' netlists and every level's parasitics
read_verilog $top_build/final.v
read_verilog $panel_build/final.v
link_design -hier tdoa_top
source [need tools/timer.tcl]
read_spef $top_build/final.spef
set partitions {}
foreach module_inst [[ord::get_db_block] getModInsts] {
  if {[string match tdoa_panel* [[$module_inst getMaster] getName]]} {
    lappend partitions [$module_inst getName]
    read_spef -path [$module_inst getName] $panel_build/final.spef
  }
}
if {[llength $partitions] == 0} {
  fail "the top holds no partition"
}
set ::clock_tree_built 1
read_sdc constraints/tdoa_top.func.sdc
set_propagated_clock [all_clocks]
puts "trunk plan: flat reading of the top and [llength $partitions] partitions at $corner, func mode"

set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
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

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![is_gate $inst]}]
}

proc trunk_kind {inst} {
  if {[regexp {^trunk_(root|centre|branch|tap|pad|pair|leaf|memory)} [$inst getName] -> kind]} {
    return $kind
  }
  return ""
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# Widen a count and range {count low high} by one arrival
proc widen {range time} {
  lassign $range count low high
  return [list [incr count] [expr {min($low, $time)}] [expr {max($high, $time)}]]
}

proc arrival {iterm} {
  set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [pin_name $iterm]"
  }
  return $value
}

# Find every trunk cell of the top
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]]} {
    set kind [trunk_kind $inst]
    if {$kind eq ""} {
      fail "trunk cell [$inst getName] is of no known kind"
    }
    dict set trunk_cells [$inst getName] [dict create kind $kind master [[$inst getMaster] getName]]
  }
}
if {[dict size $trunk_cells] == 0} {
  fail "the top holds no trunk cells"
}

# Walk the trunk from the pin down to the leaf drivers
# Every cell above a leaf driver must drive trunk cells alone, and a leaf driver none.
set port_net [[$block findBTerm $clock_port] getNet]
set walk {}
foreach iterm [loads $port_net] {
  set inst [$iterm getInst]
  if {[trunk_kind $inst] eq ""} {
    fail "$clock_port drives [pin_name $iterm] outside the trunk"
  }
  lappend walk $inst
}
set leaf_drivers {}
while {[llength $walk] > 0} {
  set inst [lindex $walk 0]
  set walk [lrange $walk 1 end]
  set name [$inst getName]
  set children {}
  set others 0
  foreach iterm [loads [output_net $inst]] {
    if {[trunk_kind [$iterm getInst]] ne ""} {
      lappend children [[$iterm getInst] getName]
      lappend walk [$iterm getInst]
    } else {
      incr others
    }
  }
  dict set trunk_cells $name children $children
  dict set trunk_cells $name arrival [arrival [input_iterm $inst]]
  set kind [dict get $trunk_cells $name kind]
  if {$kind eq "leaf"} {
    if {[llength $children] > 0 || $others == 0} {
      fail "leaf driver $name drives [llength $children] trunk cells and $others other pins"
    }
    lappend leaf_drivers $inst
  } elseif {$others > 0 || [llength $children] == 0} {
    fail "$kind cell $name drives [llength $children] trunk cells and $others other pins"
  }
}

# Name each leaf driver by the leaf of the plan that its name carries
# Buffer insertion in the clock tree stage adds a number to each name, so the longest leaf name
# that leaves only digits behind is taken.
set leaves {}
foreach inst $leaf_drivers {
  set name [$inst getName]
  set found ""
  foreach leaf [dict keys $plan_leaves] {
    if {[regexp "^trunk_leaf_${leaf}\[0-9\]*\$" $name] && [string length $leaf] > [string length $found]} {
      set found $leaf
    }
  }
  if {$found eq ""} {
    fail "leaf driver $name matches no leaf of the plan"
  }
  if {[dict exists $leaves $found]} {
    fail "leaf $found has two drivers, [dict get $leaves $found driver] and $name"
  }
  dict set leaves $found [dict create driver $name pads 0]
  dict set trunk_cells $name leaf $found
}
foreach leaf [dict keys $plan_leaves] {
  if {![dict exists $leaves $leaf]} {
    fail "leaf $leaf of the plan has no driver in the final top"
  }
}

# Check that the plan pairs each partition's leaf with its own capture region's leaf
dict for {pair members} $plan_pairs {
  if {![regexp {^pair([0-3])$} $pair -> index] || [lsort $members] ne [lsort [list cap$index panel$index]]} {
    fail "the plan pairs [join $members { and }] as $pair, expected panelN and capN as pairN"
  }
}
foreach index {0 1 2 3} {
  if {[dict exists $plan_leaves panel$index] && [dict exists $plan_leaves cap$index] && ![dict exists $plan_pairs pair$index]} {
    fail "the plan holds leaves panel$index and cap$index but no pair$index"
  }
}

# Name each pair driver by the pair of the plan, and check the leaves that it drives
# The tree stage adds a number to each name, so the longest pair name that leaves only digits
# behind is taken.
set pairs {}
dict for {name cell} $trunk_cells {
  if {[dict get $cell kind] ne "pair"} {
    continue
  }
  set found ""
  dict for {pair members} $plan_pairs {
    if {[regexp "^trunk_${pair}\[0-9\]*\$" $name] && [string length $pair] > [string length $found]} {
      set found $pair
    }
  }
  if {$found eq ""} {
    fail "pair driver $name matches no pair of the plan"
  }
  set driven {}
  foreach child [dict get $cell children] {
    while {[dict get $trunk_cells $child kind] eq "pad" && [llength [dict get $trunk_cells $child children]] == 1} {
      set child [lindex [dict get $trunk_cells $child children] 0]
    }
    if {[dict get $trunk_cells $child kind] ne "leaf"} {
      fail "pair driver $name leads to [dict get $trunk_cells $child kind] cell $child"
    }
    lappend driven [dict get $trunk_cells $child leaf]
  }
  set driven [lsort $driven]
  if {$driven ne [lsort [dict get $plan_pairs $found]]} {
    fail "pair driver $name drives the leaves $driven, the plan paired [dict get $plan_pairs $found]"
  }
  dict set trunk_cells $name leaf $found
  dict set pairs $found [dict create driver $name pads 0 members [dict get $plan_pairs $found]]
}
if {[dict size $pairs] != [dict size $plan_pairs]} {
  fail "the final top holds [dict size $pairs] pair drivers, the plan built [dict size $plan_pairs]"
}

# Give each pad the leaf or pair at the end of its chain
dict for {name cell} $trunk_cells {
  if {[dict get $cell kind] ne "pad"} {
    continue
  }
  set next $name
  while {[dict get $trunk_cells $next kind] eq "pad"} {
    set children [dict get $trunk_cells $next children]
    if {[llength $children] != 1} {
      fail "pad $next drives [llength $children] trunk cells"
    }
    set next [lindex $children 0]
  }
  set end_kind [dict get $trunk_cells $next kind]
  if {$end_kind ni {leaf pair}} {
    fail "pad $name leads to $end_kind cell $next"
  }
  set leaf [dict get $trunk_cells $next leaf]
  dict set trunk_cells $name leaf $leaf
  if {$end_kind eq "pair"} {
    dict set pairs $leaf pads [expr {[dict get $pairs $leaf pads] + 1}]
  } else {
    dict set leaves $leaf pads [expr {[dict get $leaves $leaf pads] + 1}]
  }
}

# Find the bus stage registers through any buffers at the bus ports
# Stage 1 takes bus_in and stage 2 drives bus_out.
set bus_stage {}
foreach {pattern stage} {bus_in* 1 bus_out* 2} {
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
        if {($stage == 1 && ![$iterm isInputSignal]) || ($stage == 2 && ![$iterm isOutputSignal])} {
          continue
        }
        if {[is_register $inst]} {
          dict set bus_stage [$inst getName] $stage
        } elseif {[is_repeater $inst]} {
          foreach other [$inst getITerms] {
            if {($stage == 1 && [$other isOutputSignal]) || ($stage == 2 && [$other isInputSignal])} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
}

# Walk each leaf down to its sinks, through repeaters and its clock gate
# A sink past a gate belongs to the gate's region, which takes the leaf's name.
set empty {0 1e9 -1e9}
set regions {}
set bus [dict create 1 $empty 2 $empty]
set all_registers 0
set gated_registers 0
dict for {leaf item} $leaves {
  set driver [$block findInst [dict get $item driver]]
  set nets [list [list [output_net $driver] 0]]
  set range $empty
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net gated
    set nets [lrange $nets 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[is_gate $inst]} {
        if {$gated || [dict exists $regions $leaf]} {
          fail "leaf $leaf reaches a second clock gate $name"
        }
        dict set regions $leaf [dict create gate $name range $empty registers 0]
        lappend nets [list [[$inst findITerm GCLK] getNet] 1]
        continue
      }
      if {[is_repeater $inst]} {
        if {[dict exists $trunk_cells $name]} {
          dict set trunk_cells $name leaf $leaf
          dict set trunk_cells $name arrival [arrival $iterm]
        }
        lappend nets [list [output_net $inst] $gated]
        continue
      }
      set time [arrival $iterm]
      set register [is_register $inst]
      set range [widen $range $time]
      incr all_registers $register
      if {$gated} {
        incr gated_registers $register
        dict set regions $leaf range [widen [dict get $regions $leaf range] $time]
        dict set regions $leaf registers [expr {[dict get $regions $leaf registers] + $register}]
      }
      if {$register && [dict exists $bus_stage $name]} {
        set stage [dict get $bus_stage $name]
        dict set bus $stage [widen [dict get $bus $stage] $time]
      }
    }
  }
  if {[lindex $range 0] == 0} {
    fail "leaf $leaf reaches no sink"
  }
  dict set leaves $leaf range $range
}
set bus_registers [expr {[lindex [dict get $bus 1] 0] + [lindex [dict get $bus 2] 0]}]
foreach stage {1 2} {
  if {[lindex [dict get $bus $stage] 0] == 0} {
    fail "no bus stage $stage register on a leaf of the trunk"
  }
}
if {$bus_registers != [dict size $bus_stage]} {
  fail "[dict size $bus_stage] bus stage registers, of which $bus_registers are on a leaf of the trunk"
}

# Check that the final top still holds the trunk that the plan built
set pad_count 0
set memory_count 0
dict for {name cell} $trunk_cells {
  if {![dict exists $cell leaf] && [dict get $cell kind] in {pad pair leaf memory}} {
    fail "trunk cell $name is on no leaf"
  }
  if {![dict exists $cell arrival]} {
    fail "trunk cell $name is not on the $clock_port trunk"
  }
  incr pad_count [expr {[dict get $cell kind] eq "pad"}]
  incr memory_count [expr {[dict get $cell kind] eq "memory"}]
}
set found_counts [list [dict size $trunk_cells] $pad_count $memory_count]
if {$found_counts ne $plan_counts} {
  fail "the final top holds [join $found_counts /] trunk cells, pads and memory buffers, the plan built [join $plan_counts /]"
}
puts "trunk plan: [dict size $trunk_cells] trunk cells, $pad_count pads, [dict size $leaves] leaves, [dict size $regions] gated regions"

# Find the register behind a clock gate's enable, through buffers and inverters
proc enable_register {gate} {
  set net [[$gate findITerm ENA] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [is_register $driver]} {
      return $driver
    }
    if {![is_repeater $driver]} {
      return NULL
    }
    set net [[input_iterm $driver] getNet]
  }
  return NULL
}

# Time each gate's enable from its register, at SS only
if {$corner eq "SS"} {
  dict for {region item} $regions {
    set gate [$block findInst [dict get $item gate]]
    set register [enable_register $gate]
    if {$register eq "NULL"} {
      fail "the enable of the $region gate [$gate getName] comes from no register"
    }
    set path [find_timing_paths -from [get_pins [$register getName]/CLK] -to [get_pins [$gate getName]/ENA] -path_delay max]
    if {[llength $path] == 0} {
      fail "no timed path from [$register getName] to the enable of the $region gate"
    }
    dict set regions $region slack [get_property $path slack]
    dict set regions $region start [$register getName]
  }
}

# Keep this corner's record
# The libraries of two corners share their cell names, so each corner is read in a session of its
# own. Each session keeps its figures in a record, in the top's build folder unless TRUNK_RECORDS
# names another, and the FF session writes the table from both records.
set record [dict create corner $corner fingerprint $fingerprint cells $trunk_cells leaves $leaves regions $regions \
  bus $bus registers [list $all_registers $gated_registers $bus_registers]]
set file [open $record_path w]
puts $file $record
close $file
puts "trunk plan: $corner record in $record_path"
if {$corner ne [lindex $corners end]} {
  puts "trunk plan: $corner done, the table follows from the [lindex $corners end] session"
  exit 0
}

# Read the records of the other corners
set records [dict create $corner $record]
foreach other $corners {
  if {$other eq $corner} {
    continue
  }
  set path $record_folder/trunk_plan_$other.dict
  if {![file exists $path]} {
    fail "no $other record in $path, run the $other session first"
  }
  set file [open $path]
  set other_record [read $file]
  close $file
  if {[catch {dict get $other_record fingerprint} other_fingerprint]} {
    fail "cannot read $path"
  }
  if {$other_fingerprint ne $fingerprint} {
    fail "the $other record in $path was made from other files"
  }
  foreach part {cells leaves regions} {
    if {[lsort [dict keys [dict get $other_record $part]]] ne [lsort [dict keys [dict get $record $part]]]} {
      fail "the $other record holds other $part than the $corner session found"
    }
  }
  dict set records $other $other_record
}

# Read the trunk cells' places from the final DEF
set def [open $top_build/final.def]
set units ""
set places {}
set in_components 0
while {[gets $def line] >= 0} {
  if {!$in_components} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units
    set in_components [regexp {^\s*COMPONENTS\s} $line]
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} {
    break
  }
  if {![regexp {^\s*-\s+(\S+)} $line -> name] || ![dict exists $trunk_cells [string map {\\ {}} $name]]} {
    continue
  }
  while {[string first ";" $line] < 0 && [gets $def more] >= 0} {
    append line " " $more
  }
  if {![regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} $line -> x y orient]} {
    fail "trunk cell $name is not placed in $top_build/final.def"
  }
  dict set places [string map {\\ {}} $name] [list $x $y $orient]
}
close $def
if {$units eq ""} {
  fail "$top_build/final.def gives no units"
}

# Take the centre of each cell in microns
set database_units [$block getDbUnitsPerMicron]
dict for {name cell} $trunk_cells {
  if {![dict exists $places $name]} {
    fail "trunk cell $name is missing from $top_build/final.def"
  }
  lassign [dict get $places $name] x y orient
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($database_units)}]
  set height [expr {[$master getHeight] / double($database_units)}]
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  dict set trunk_cells $name x [expr {$x / double($units) + $width / 2}]
  dict set trunk_cells $name y [expr {$y / double($units) + $height / 2}]
}
puts "trunk plan: places of [dict size $places] trunk cells read from $top_build/final.def"

proc corner_value {corner part key field} {
  global records
  return [dict get $records $corner $part $key $field]
}

proc by_x {names} {
  global trunk_cells
  return [lsort -command {apply {{a b} {
    global trunk_cells
    expr {[dict get $trunk_cells $a x] < [dict get $trunk_cells $b x] ? -1 : 1}
  }}} $names]
}

# Order the cells from the root down, west to east at each level
set order {}
set stack [by_x [lmap iterm [loads $port_net] {[$iterm getInst] getName}]]
while {[llength $stack] > 0} {
  set name [lindex $stack 0]
  set stack [lrange $stack 1 end]
  lappend order $name
  set below {}
  if {[dict exists $trunk_cells $name children]} {
    set below [by_x [dict get $trunk_cells $name children]]
  }
  if {[dict get $trunk_cells $name kind] eq "leaf"} {
    set leaf [dict get $trunk_cells $name leaf]
    dict for {other cell} $trunk_cells {
      if {[dict get $cell kind] eq "memory" && [dict get $cell leaf] eq $leaf} {
        lappend below $other
      }
    }
  }
  set stack [concat $below $stack]
}

set out [open $plan_path w]
puts $out "scripts/trunk_plan.tcl wrote this from the final top and partition netlists with their SPEF"
puts $out "(flat reading, func mode) in $top_build and $panel_build, at [join $corners { and }]."
puts $out "Latencies are late rising arrivals from the $clock_port pin in ps, with the constraints' cell derate."
puts $out "The target is the aim that the clock tree stage set for the middle of every leaf, measured there"
puts $out "at SS on placement estimates ($top_build/cts.log)."

# Write the trunk cells
puts $out ""
puts $out "Trunk cells (centre in um, arrival at the input in ps)"
set header [format "%-26s %-6s %-20s %7s %7s" cell kind master x_um y_um]
foreach each $corners {
  append header [format " %7s" in_$each]
}
puts $out "$header  drives"
foreach name $order {
  set cell [dict get $trunk_cells $name]
  set kind [dict get $cell kind]
  if {$kind in {root centre branch}} {
    set drives [by_x [dict get $cell children]]
  } elseif {$kind eq "tap"} {
    set drives [lmap child [by_x [dict get $cell children]] {dict get $trunk_cells $child leaf}]
  } elseif {$kind eq "pair"} {
    set drives [dict get $pairs [dict get $cell leaf] members]
  } else {
    set drives [dict get $cell leaf]
  }
  set line [format "%-26s %-6s %-20s %7.1f %7.1f" $name $kind [dict get $cell master] [dict get $cell x] [dict get $cell y]]
  foreach each $corners {
    append line [format " %7.1f" [corner_value $each cells $name arrival]]
  }
  puts $out "$line  [join $drives { }]"
}

# Write the leaves
puts $out ""
puts $out "Leaves (pads of its own and in its path from the tap, sink latency in ps)"
set header [format "%-9s %-26s %4s %4s %6s %7s" leaf driver pads path sinks target]
foreach each $corners {
  append header [format " %8s %8s %8s" ${each}_min ${each}_max ${each}_mid]
}
puts $out $header
foreach leaf [lsort [dict keys $leaves]] {
  set item [dict get $leaves $leaf]
  set in_path [dict get $item pads]
  dict for {pair pair_item} $pairs {
    if {$leaf in [dict get $pair_item members]} {
      incr in_path [dict get $pair_item pads]
    }
  }
  set line [format "%-9s %-26s %4d %4d %6d %7.1f" $leaf [dict get $item driver] [dict get $item pads] $in_path \
    [lindex [dict get $item range] 0] $aim]
  foreach each $corners {
    lassign [corner_value $each leaves $leaf range] count low high
    append line [format " %8.1f %8.1f %8.1f" $low $high [expr {($low + $high) / 2}]]
  }
  puts $out $line
}

# Write the pairs
puts $out ""
puts $out "Pairs (a partition's leaf and its capture region's leaf on one driver, with the pads both need ahead of it)"
puts $out [format "%-9s %-26s %4s  %s" pair driver pads leaves]
foreach pair [lsort [dict keys $pairs]] {
  set item [dict get $pairs $pair]
  puts $out [format "%-9s %-26s %4d  %s" $pair [dict get $item driver] [dict get $item pads] [join [dict get $item members] { }]]
}

# Write the gated regions
puts $out ""
puts $out "Gated regions (sinks behind the gate, skew in ps, enable setup slack at SS, share of all $clock_port registers)"
set header [format "%-9s %6s %9s" region sinks registers]
foreach each $corners {
  append header [format " %8s" ${each}_skew]
}
puts $out "$header [format {%9s %7s} enable share]  gate, enable register"
foreach region [lsort [dict keys $regions]] {
  set item [dict get $regions $region]
  lassign [dict get $item range] count
  set line [format "%-9s %6d %9d" $region $count [dict get $item registers]]
  foreach each $corners {
    lassign [corner_value $each regions $region range] count low high
    append line [format " %8.1f" [expr {$high - $low}]]
  }
  set slack [corner_value SS regions $region slack]
  set share [expr {100.0 * [dict get $item registers] / $all_registers}]
  set names [string map {\\ {}} "[dict get $item gate], [corner_value SS regions $region start]"]
  puts $out "$line [format {%9.1f %6.2f%%} $slack $share]  $names"
}
set ungated [expr {$all_registers - $gated_registers - $bus_registers}]
puts $out [format "%d %s registers: %d behind a regional gate (%.1f%%), %d ungated, %d in the bus stages" \
  $all_registers $clock_port $gated_registers [expr {100.0 * $gated_registers / $all_registers}] $ungated $bus_registers]
puts $out [format "Gated share with the bus stages aside: %.1f%% of %d registers" \
  [expr {100.0 * $gated_registers / ($all_registers - $bus_registers)}] [expr {$all_registers - $bus_registers}]]

# Write the bus stages
puts $out ""
puts $out "Bus stages (flop latency in ps, to which the neighbours across the bus are balanced)"
set header [format "%-14s %6s" stage flops]
foreach each $corners {
  append header [format " %8s %8s %9s" ${each}_min ${each}_max ${each}_spread]
}
puts $out $header
foreach {stage label} {1 "1 (bus_in)" 2 "2 (bus_out)" both "both"} {
  set line ""
  foreach each $corners {
    if {$stage eq "both"} {
      lassign [dict get $records $each bus 1] first_count first_low first_high
      lassign [dict get $records $each bus 2] second_count second_low second_high
      set count [expr {$first_count + $second_count}]
      set low [expr {min($first_low, $second_low)}]
      set high [expr {max($first_high, $second_high)}]
    } else {
      lassign [dict get $records $each bus $stage] count low high
    }
    append line [format " %8.1f %8.1f %9.1f" $low $high [expr {$high - $low}]]
  }
  puts $out "[format {%-14s %6d} $label $count]$line"
}
close $out
puts "trunk plan: wrote $plan_path"

# Hold the bus stages to a window of flop latency, where one is given per corner
# BUS_WINDOW lists a corner, its lowest and its highest latency in ps, for each corner checked.
if {[info exists ::env(BUS_WINDOW)]} {
  set misses {}
  foreach {each low_limit high_limit} $::env(BUS_WINDOW) {
    if {![dict exists $records $each]} {
      fail "no $each record for the bus window"
    }
    foreach stage {1 2} {
      lassign [dict get $records $each bus $stage] count low high
      set verdict [expr {$low >= $low_limit && $high <= $high_limit ? "within" : "OUTSIDE"}]
      puts [format "trunk plan: bus stage %s at %s %.1f to %.1f ps, window %.1f to %.1f ps: %s" \
        $stage $each $low $high $low_limit $high_limit $verdict]
      if {$verdict ne "within"} {
        lappend misses "stage $stage at $each"
      }
    }
  }
  if {[llength $misses] > 0} {
    fail "bus stage latency outside its window: [join $misses {, }]"
  }
}
puts "trunk plan: PASS"
