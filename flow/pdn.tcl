# Power grid

source flow/platform.tcl
source flow/$level.tcl
load_stage floorplan

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Carry the top grid up to the feed layer
# Vias above M6 get an explicit cut pitch, because the default arrays break the deck's V6 and V8 spacing.
if {$grid_top_layer eq "M9"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $strap_pitch -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# Join the memories through their M4 pins
# Each memory gets its own dense M5 straps, because the core straps leave only one or two
# over a memory, and the drop at a memory's centre was then the worst of the block.
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *]
if {[llength $memories] > 0} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
    -orient {R0 R180 MX MY} -halo [list $memory_halo $memory_halo $memory_halo $memory_halo]
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_strap_pitch -offset 0.5
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
}

# Join the partitions through their M6 pins
if {$level eq "tdoa_top"} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells tdoa_panel -orient {R0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Estimate the static drop at the floorplan
# Cells are not placed yet, so only the memories (at their stated powers) draw current,
# and then the partitions as well (at their placement estimate).
if {$level eq "tdoa_top"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  # Model the feeds as a checkerboard of bumps, VDD where the column and row indices add up even
  set feeds(VDD) [open $build/feeds_VDD.csv w]
  set feeds(VSS) [open $build/feeds_VSS.csv w]
  set column 0
  for {set x [expr {$feed_pitch / 2}]} {$x < [$die xMax] / 1000.0} {set x [expr {$x + $feed_pitch}]} {
    set row 0
    for {set y [expr {$feed_pitch / 2}]} {$y < [$die yMax] / 1000.0} {set y [expr {$y + $feed_pitch}]} {
      if {($column + $row) % 2 == 0} {
        puts $feeds(VDD) "$x,$y,$feed_size,0.63"
      } else {
        puts $feeds(VSS) "$x,$y,$feed_size,0.0"
      }
      incr row
    }
    incr column
  }
  close $feeds(VDD)
  close $feeds(VSS)

  foreach load {memories partitions} {
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[dict exists $memory_power_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $memory_power_mw $master] / 1000.0}]
      } elseif {$master eq "tdoa_panel"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$load eq "partitions" ? $panel_power_mw / 1000.0 : 0.0}]
      }
    }
    foreach net {VDD VSS} {
      puts "pdn: static drop on $net with the $load drawing current"
      analyze_power_grid -net $net -vsrc $build/feeds_$net.csv -voltage_file $build/floorplan_ir_${load}_$net.csv
    }
  }
}

write_stage pdn
