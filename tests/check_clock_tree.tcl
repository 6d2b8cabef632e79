# -----------------------------------------------------------------------------
# check_clock_tree.tcl : insertion delay and skew at every clock sink
# -----------------------------------------------------------------------------

set ::env(FLOW_BUILD) [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/void_engine"}]
source [file join [file dirname [info script]] .. flow setup.tcl]

set insertion_max [expr {[info exists ::env(CHECK_INSERTION_MAX)] ? $::env(CHECK_INSERTION_MAX) : 3.0}]
set skew_max      [expr {[info exists ::env(CHECK_SKEW_MAX)] ? $::env(CHECK_SKEW_MAX) : 0.6}]
set sdc           [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/void_engine_func.sdc"}]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc
load_parasitics
set_propagated_clock [all_clocks]

# A routed database is timed on sign-off's slow-corner parasitics, which
# carry more wire capacitance than the flow's own extraction; a placed one
# takes the placement estimate.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$routed} {
  if {$spef eq "" || ![file exists $spef]} {
    puts "FAIL parasitics: routed database without sign-off's slow-corner parasitics (CHECK_SPEF '$spef')"
    puts "check_clock_tree: 1 check(s) failed"
    exit 1
  }
  read_spef -corner slow $spef
  set parasitics "sign-off parasitics [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set failures 0
proc verdict {item problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $item: [join $problems {; }]"
  } else {
    puts "PASS $item"
  }
}

# =============================================================================
# Sinks
# =============================================================================

# Every register clock pin, and every macro clock pin on a clock net. A sink
# that no clock reaches is a failure of its own.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    dict set sinks [get_full_name $pin] register
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$clock in [lmap one [get_property $pin clocks] {get_name $one}]} {
        dict set sinks [get_full_name $pin] macro
      }
    }
  }
  return $sinks
}

# =============================================================================
# Insertion delay and skew
# =============================================================================

# The latency of a sink is its late arrival of the rising edge at the slow
# corner, derates included; skew is the spread of those latencies.
set report [open $reports/check_clock_tree.rpt w]
puts "clock tree at the slow corner, $parasitics"
foreach clock {vclk pclk} {
  set sinks [clock_sinks $clock]
  set latest   {}
  set earliest {}
  set total    0.0
  set count    0
  set unclocked {}
  dict for {pin kind} $sinks {
    set late [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $late]} {
      lappend unclocked $pin
      continue
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $pin]
    }
    if {$earliest eq "" || $late < [lindex $earliest 0]} {
      set earliest [list $late $pin]
    }
    set total [expr {$total + $late}]
    incr count
    puts $report [format "%-5s %-8s %8.3f %s" $clock $kind $late $pin]
  }
  set macros [llength [lsearch -all [dict values $sinks] macro]]
  puts [format "%s: %d sinks (%d macro pins), latency from %.3f to %.3f ns, mean %.3f ns" \
    $clock $count $macros [lindex $earliest 0] [lindex $latest 0] [expr {$total / max(1, $count)}]]
  puts "  latest   [lindex $latest 1]"
  puts "  earliest [lindex $earliest 1]"

  set problems {}
  if {!$count} {
    lappend problems "no sink"
  }
  if {[llength $unclocked]} {
    lappend problems "[llength $unclocked] sinks without a clock arrival, such as [lindex $unclocked 0]"
  }
  if {$count && [lindex $latest 0] > $insertion_max} {
    lappend problems [format "%.3f ns at %s, above %.2f ns" [lindex $latest 0] [lindex $latest 1] $insertion_max]
  }
  verdict insertion_$clock $problems

  set problems {}
  set skew [expr {$count ? [lindex $latest 0] - [lindex $earliest 0] : 0.0}]
  puts [format "%s: skew %.3f ns" $clock $skew]
  if {$skew > $skew_max} {
    lappend problems [format "%.3f ns, above %.2f ns" $skew $skew_max]
  }
  verdict skew_$clock $problems
}
close $report

# =============================================================================
# Verdict
# =============================================================================

if {$failures} {
  puts "check_clock_tree: $failures check(s) failed"
  exit 1
}
puts "check_clock_tree: all checks passed"
exit 0
