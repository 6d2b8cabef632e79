# -----------------------------------------------------------------------------
# reset_assertion.tcl : reset assertion times on the routed layout
# -----------------------------------------------------------------------------

set ::env(FLOW_BUILD) [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/void_engine"}]
source [file join [file dirname [info script]] .. flow setup.tcl]

set spef $::env(CHECK_SPEF)
if {$spef eq "" || ![file exists $spef]} {
  puts "FAIL parasitics: no sign-off slow-corner parasitics (CHECK_SPEF '$spef')"
  exit 1
}

read_db $::env(CHECK_ODB)
read_sdc constraints/void_engine_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef

# The assertion passes each synchronizer through its clear-to-output arc,
# which static timing leaves out unless asked. Every clocked launch is cut,
# so each falling arrival below comes from the reset pin.
set sta_preset_clear_arcs_enabled 1
set flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*"]
if {[llength $flops] == 0} {
  puts "FAIL flops: no register found"
  exit 1
}
set_disable_timing -from CLK -to Q $flops

set report [open $::env(REPORT) w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}

proc fall_at {object} {
  set arrival [get_property $object arrival_max_fall]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# =============================================================================
# One pin at a time
# =============================================================================

set failures 0
foreach pin {vrst_n prst_n} {
  set other [expr {$pin eq "vrst_n" ? "prst_n" : "vrst_n"}]
  set_case_analysis 1 [get_ports $other]

  set latest 0.0
  set latest_pin ""
  set reached 0
  foreach reset_pin [get_pins -hierarchical */RESET_B] {
    set arrival [fall_at $reset_pin]
    if {$arrival eq ""} {
      continue
    }
    incr reached
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $reset_pin]
    }
  }
  if {$reached == 0} {
    line "FAIL $pin: no register clear reached"
    incr failures
  }
  line [format "%s registers %d latest %.3f ns %s" $pin $reached $latest $latest_pin]

  foreach sync [get_pins -hierarchical {*_reset.stages[*]*/RESET_B}] {
    set arrival [fall_at $sync]
    if {$arrival ne ""} {
      line [format "%s synchronizer %s %.3f ns" $pin [get_full_name $sync] $arrival]
    }
  }
  foreach sync [get_pins -hierarchical {*link_reset.stages[0]*/D}] {
    set arrival [fall_at $sync]
    if {$arrival eq ""} {
      line "FAIL $pin: no arrival at [get_full_name $sync]"
      incr failures
      continue
    }
    line [format "%s link %s %.3f ns" $pin [get_full_name $sync] $arrival]
  }

  set ports [expr {$pin eq "vrst_n" ? {vin_ready mask_valid} : {apb_pready apb_pslverr irq}}]
  foreach port $ports {
    set arrival [fall_at [get_ports $port]]
    if {$arrival eq ""} {
      line "FAIL $pin: no arrival at port $port"
      incr failures
      continue
    }
    line [format "%s port %s %.3f ns" $pin $port $arrival]
  }

  unset_case_analysis [get_ports $other]
}

close $report
if {$failures} {
  puts "reset_assertion: $failures figure(s) missing"
  exit 1
}
