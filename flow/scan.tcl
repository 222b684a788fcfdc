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

# Open every clock gate that synthesis added in shift
# Synthesis ties their test enable low; scan_en takes it over, and a tie cell left without loads goes.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
  if {$old_net eq "NULL" || [llength [$old_net getBTerms]] > 0} continue
  set driver [net_driver $old_net]
  if {[llength [$old_net getITerms]] == ($driver eq "NULL" ? 0 : 1)} {
    if {$driver ne "NULL"} { odb::dbInst_destroy $driver }
    odb::dbNet_destroy $old_net
  }
}
puts "scan: $opened clock gates of synthesis opened by scan_en"

global_connect
write_stage scan
