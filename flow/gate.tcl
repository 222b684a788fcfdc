# Placement gate

set gate_faults 0

# Check endpoints
# The first stage of a reset synchronizer samples a raw reset that has no
# clock, bounded by set_max_delay alone, so it is the one endpoint allowed
# to have no clocked constraint. At the top the same holds for the raw
# reset pins of the partitions, which lead to such a stage inside.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set listing 0
foreach line [split $setup_text "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    set listing 0
    continue
  }
  if {!$listing} {
    continue
  }
  if {[regexp {reset[^./]*\.u_sync\.stage1[^/]*/D$} $endpoint] || [regexp {^u_panel[0-3]/(core|pnl|ring)_rst_n$} $endpoint]} {
    continue
  }
  puts "gate: unconstrained endpoint $endpoint"
  incr gate_faults
}

# Check the macros
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "gate: macro [$inst getName] is not placed"
    incr gate_faults
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    puts "gate: macro [$inst getName] is turned [$inst getOrient]"
    incr gate_faults
  }
}

# Check every supply pin
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      puts "gate: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr gate_faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "gate: grid $net: $message"
    incr gate_faults
  }
}

if {$gate_faults > 0} {
  error "gate: $gate_faults faults"
}
puts "gate: clean"
