# -----------------------------------------------------------------------------
# write_netlist.tcl : netlist and chain lengths from a layout database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow config.tcl]

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# =============================================================================
# Chain lengths
# =============================================================================

proc is_scan_flop {inst} {
  global scan_flop_map
  return [expr {[[$inst getMaster] getName] in [dict values $scan_flop_map]}]
}

# The scan pins that a net reaches, through buffers and repair inverter pairs
# alike, with the number of inversions on the way.
proc scan_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [is_scan_flop $inst]} {
      lappend found [list $inst $inverted]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $found
}

# Whether a net reaches the port through buffers and inverters, and with an
# even number of inversions.
proc reaches_port {net port inverted} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [expr {!$inverted}]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      if {[reaches_port [[$inst findITerm X] getNet] $port $inverted]} {
        return 1
      }
    } elseif {[string match sg13g2_inv_* $master]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port [expr {!$inverted}]]} {
        return 1
      }
    }
  }
  return 0
}

# Each chain is followed from its scan_in port, one SCD load at a time, to the
# flop that drives its scan_out port. Anything else stops the script, since a
# simulation against a wrong length would prove nothing. Without NETLIST_CHAINS
# the netlist alone is written.
proc chain_lengths {} {
  global scan_chains
  set block [ord::get_db_block]
  set total 0
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last NULL
    while {1} {
      set loads [scan_loads $net 0]
      if {[llength $loads] == 0} {
        break
      }
      if {[llength $loads] > 1} {
        error "write_netlist: chain $chain splits after $length flops"
      }
      lassign [lindex $loads 0] last inverted
      if {$inverted} {
        error "write_netlist: chain $chain inverts before [$last getName]"
      }
      incr length
      set net [[$last findITerm Q] getNet]
      if {$length > 100000} {
        error "write_netlist: chain $chain loops"
      }
    }
    if {$last eq "NULL" || ![reaches_port $net "scan_out\[$chain\]" 0]} {
      error "write_netlist: chain $chain does not end at scan_out\[$chain\] after $length flops"
    }
    lappend lengths $length
    incr total $length
  }

  set flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr flops
    }
  }
  if {$flops != $total} {
    error "write_netlist: the chains hold $total flops of $flops"
  }
  puts "write_netlist: $scan_chains chains, $total scan flops, lengths $lengths"
  return $lengths
}

set chains_wanted [expr {[info exists ::env(NETLIST_CHAINS)] && $::env(NETLIST_CHAINS) ne ""}]
if {$chains_wanted} {
  set lengths [chain_lengths]
  set channel [open $::env(NETLIST_CHAINS) w]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $channel "+chain_length_$chain=[lindex $lengths $chain]"
  }
  close $channel
}

# =============================================================================
# Cut chain for the check's own test
# =============================================================================

# NETLIST_CUT names a chain whose middle flop loses its scan input.
if {$chains_wanted && [info exists ::env(NETLIST_CUT)] && $::env(NETLIST_CUT) ne ""} {
  set chain $::env(NETLIST_CUT)
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set middle [expr {[lindex $lengths $chain] / 2}]
  for {set position 0} {$position < $middle} {incr position} {
    set flop [lindex [lindex [scan_loads $net 0] 0] 0]
    set net [[$flop findITerm Q] getNet]
  }
  set flop [lindex [lindex [scan_loads $net 0] 0] 0]
  [$flop findITerm SCD] disconnect
  puts "write_netlist: scan input of [$flop getName], flop [expr {$middle + 1}] of chain $chain, cut"
}

# =============================================================================
# Netlist
# =============================================================================

write_verilog -remove_cells $fill_cells $::env(NETLIST_VERILOG)
