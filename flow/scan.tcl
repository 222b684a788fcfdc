# Scan flop swap

source flow/platform.tcl
source flow/$level.tcl
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop for its scan twin
# The kit's scan flop has no Q output, so only the QN flops of synthesis are swapped; any other flop stops the run.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![string match DFFHQN* $master_name]} {
    error "scan: $master_name has no scan twin ([$inst getName])"
  }
  if {![regsub {^DFFHQN} $master_name SDFH scan_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach term {D CLK QN} {
    lappend connections $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach {term net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"

global_connect
write_stage scan
