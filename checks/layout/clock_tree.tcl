# Clock network walk shared by the layout checks

# buffer, inverter, gate (an integrated clock gate) or other, from the Liberty
proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {[info exists cell_kinds($name)]} {
    return $cell_kinds($name)
  }
  set kind other
  set cell [sta::find_liberty_cell $name]
  if {$cell ne "NULL" && ![$master isBlock]} {
    if {[$cell is_buffer]} {
      set kind buffer
    } elseif {[$cell is_inverter]} {
      set kind inverter
    } else {
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {[sta::liberty_port_property $port is_clock] && ![sta::liberty_port_property $port is_register_clock]} {
          set kind gate
        }
      }
      $ports finish
    }
  }
  set cell_kinds($name) $kind
  return $kind
}

# A flop's clock pin or a macro's, by the Liberty
proc is_register_clock {iterm} {
  global register_clocks
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![info exists register_clocks($key)]} {
    set register_clocks($key) 0
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "NULL"} {
      set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
      if {$port ne "NULL"} {
        set register_clocks($key) [sta::liberty_port_property $port is_register_clock]
      }
    }
  }
  return $register_clocks($key)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Loads of a net as {registers others children}. A child is {kind instance
# net} for each buffer, inverter or gate that the net drives.
proc net_loads {net} {
  set registers {}
  set others {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register_clock $iterm]} {
      lappend registers $iterm
      continue
    }
    lappend others $iterm
    set kind [cell_kind [$inst getMaster]]
    if {$kind ne "other"} {
      set below [output_net $inst]
      if {$below ne ""} {
        lappend children [list $kind $inst $below]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend others $bterm
    }
  }
  return [list $registers $others $children]
}

# Nets from a start net down through the listed kinds of cells
proc clock_nets {start kinds} {
  set found {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach child [lindex [net_loads $net] 2] {
      lassign $child kind inst below
      if {$kind in $kinds} {
        lappend queue $below
      }
    }
  }
  return [dict values $found]
}
