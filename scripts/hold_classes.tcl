# Hold buffer classes

# Tell the cells apart by their masters
# Every macro that is not a memory is a partition, and a cell with a CLK pin is a register or a gate.
proc cell_kind {inst} {
  global memory_masters kind_of
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists kind_of($name)]} {
    set library_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock]} {
      set kind_of($name) [expr {$name in $memory_masters ? "memory" : "partition"}]
    } elseif {[string match ICG* $name]} {
      set kind_of($name) gate
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      set kind_of($name) register
    } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      set kind_of($name) repeater
    } else {
      set kind_of($name) logic
    }
  }
  return $kind_of($name)
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc pin_name {iterm} {
  return [get_full_name [sta::db_to_sta_pin $iterm]]
}


# Find the hold buffers
# Hold repair names its buffers hold<N>, and any other cell of that name stops the run.
proc find_hold_buffers {block} {
  set hold_buffers {}
  foreach inst [$block getInsts] {
    if {[is_hold_buffer [$inst getName]]} {
      if {[cell_kind $inst] ne "repeater"} {
        fail "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
      }
      lappend hold_buffers $inst
    }
  }
  return $hold_buffers
}

# Walk each buffer's fanout to the endpoints it serves
# The walk passes hold buffers and any other cell without a clock, and stops at registers, gates,
# memories, partitions and output ports. A buffer that reaches none of them cannot be classified.
# The endpoints are returned as a dict, and endpoint_iterm, endpoint_port, endpoint_bterm and
# buffer_endpoints are filled in.
proc serve_endpoints {hold_buffers} {
  global endpoint_iterm endpoint_port endpoint_bterm buffer_endpoints
  set endpoints {}
  foreach buffer $hold_buffers {
    set served {}
    set nets [output_nets $buffer]
    set seen {}
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          set port [get_ports [list [$bterm getName]]]
          dict set served [get_full_name $port] 1
          set endpoint_port([get_full_name $port]) $port
          set endpoint_bterm([get_full_name $port]) $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[cell_kind $inst] in {repeater logic}} {
          lappend nets {*}[output_nets $inst]
        } else {
          dict set served [pin_name $iterm] 1
          set endpoint_iterm([pin_name $iterm]) $iterm
        }
      }
    }
    if {[dict size $served] == 0} {
      fail "[$buffer getName] serves no endpoint"
    }
    set buffer_endpoints([$buffer getName]) [dict keys $served]
    foreach endpoint [dict keys $served] {
      dict set endpoints $endpoint 1
    }
  }
  return $endpoints
}

# Trace a net back through repeaters to what drives it
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {$kind ne "repeater"} {
      return $kind
    }
    set net [[input_iterm $inst] getNet]
  }
  return none
}

# Classify an endpoint, given whether its hold path starts at an input port
# The result is the class, a detail and the kind of cell or port at the end. A partition pin comes first, then a scan input or output, then a path that starts at an input port.
proc classify_endpoint {endpoint from_port} {
  global endpoint_iterm endpoint_bterm
  set scan_output scan_out
  if {[info exists endpoint_iterm($endpoint)]} {
    set iterm $endpoint_iterm($endpoint)
    set kind [cell_kind [$iterm getInst]]
    set pin [[$iterm getMTerm] getName]
    set source [driver_of [$iterm getNet]]
  } else {
    set kind port
    regsub {\[[0-9]+\]$} $endpoint {} pin
    set source [driver_of [$endpoint_bterm($endpoint) getNet]]
  }
  if {$kind eq "partition"} {
    regsub {\[[0-9]+\]$} $pin {} bus
    return [list partition "pin $bus" $kind]
  } elseif {$kind eq "register" && $pin eq "SI"} {
    return [list scan [expr {$source eq "port" ? "input port to SI" : "$source to SI"}] $kind]
  } elseif {$kind eq "port" && [string match $scan_output $pin]} {
    return [list scan "$source to output $pin" $kind]
  } elseif {$source eq "port" || $from_port} {
    return [list port "[expr {$kind eq "port" ? "output $pin" : "$kind $pin"}], [expr {$source eq "port" ? "through repeaters" : "through logic"}]" $kind]
  } elseif {$kind eq "port"} {
    return [list functional "output $pin" $kind]
  } elseif {$kind in {register gate}} {
    return [list functional "$kind $pin" $kind]
  } elseif {$kind eq "memory"} {
    return [list functional "memory pin" $kind]
  }
  fail "endpoint $endpoint on a $kind cannot be classified"
}
