# Database helpers shared by the placement and clock stages and the layout picture

# Centre of a cell in microns
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Tell a buffer or an inverter by its master's name
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

# The cell's first signal input pin
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The cell's first signal output pin, or NULL
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net on the cell's first signal output, or NULL
proc output_net {inst} {
  set iterm [output_iterm $inst]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# The cell that drives a net, or NULL for a net driven by a port or by nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The cells from a clock gate's enable back to its register
# The path follows buffers and inverters only, and ends on the register, which comes last.
# An enable that is not registered behind repeaters is an error.
proc enable_path {gate} {
  set net [[$gate findITerm ENA] getNet]
  set path {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend path $driver
    if {[$driver findITerm CLK] ne "NULL" || ![is_repeater $driver]} {
      break
    }
    set net [[input_iterm $driver] getNet]
  }
  set register [lindex $path end]
  if {$register eq "" || [$register findITerm CLK] eq "NULL"} {
    error "no enable register found behind the clock gate [$gate getName]"
  }
  return $path
}

# Place a path's cells in a row to the right of a gate, the register first
proc place_beside {gate path} {
  set box [$gate getBBox]
  set x [$box xMax]
  foreach inst [lreverse $path] {
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# Tell a hold buffer by the name that hold repair gives it
proc is_hold_buffer {name} {
  return [regexp {(^|/)hold[0-9]+$} $name]
}

# Tell a clock gate that synthesis added for a shared enable by its name
# These gates are not region gates of the plan, so no region is built around them.
proc is_synthesis_clock_gate {name} {
  return [string match clockgate* $name]
}

# Names of the cells that drive clock nets
proc clock_net_drivers {block} {
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      dict set drivers [$driver getName] 1
    }
  }
  return $drivers
}
