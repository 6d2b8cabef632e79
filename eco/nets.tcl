# -----------------------------------------------------------------------------
# nets.tcl : touched nets and their wires
# -----------------------------------------------------------------------------

# Signal nets on the pins of the given instances, as a dict of nets.
proc nets_of_insts {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Name, master and place of every instance but fill, for comparisons.
proc cell_states {} {
  global fill_cells
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
      continue
    }
    dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Instances whose master or place differs from a saved state, or that are new.
proc changed_insts {states} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $states $name] || [dict get $states $name] ne $state} {
      if {[lindex $state 0] ni $::fill_cells} {
        lappend changed $inst
      }
    }
  }
  return $changed
}

# Top edge of a net's routed wire, in database units.
proc wire_top {wire} {
  set box [$wire getBBox]
  if {[llength $box] == 4} {
    return [lindex $box 3]
  }
  return [$box yMax]
}
