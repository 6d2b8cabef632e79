# -----------------------------------------------------------------------------
# capture.tcl : read capture flops in front of their macro pins
# -----------------------------------------------------------------------------

# Every macro output drives one flop and nothing else. The slow corner's
# clock-to-output leaves well under a nanosecond for that wire, so each flop
# is put in front of its pin, just outside the halo, and returned so that the
# caller can fix it once legalized. A macro output with another load is an
# error.
proc place_capture_flops {} {
  global macro_halo row_height
  set block  [ord::get_db_block]
  set halo   [to_dbu $macro_halo]
  set row    [to_dbu $row_height]
  set placed {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads {}
      foreach sink [$net getITerms] {
        if {[$sink getInst] ne $inst} {
          lappend loads [$sink getInst]
        }
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[llength $loads] == 0} {
        continue
      }
      if {[llength $loads] != 1} {
        error "capture: $pin_name drives [llength $loads] cells"
      }
      set flop [lindex $loads 0]
      if {![string match "*df*" [[$flop getMaster] getName]]} {
        error "capture: $pin_name drives [$flop getName], which is not a flop"
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        error "capture: $pin_name has no shape"
      }
      if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set y [expr {[$box yMin] - $halo - $row}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
      $flop setPlacementStatus PLACED
      lappend placed $flop
    }
  }
  puts "capture: [llength $placed] read capture flops put at their macro pins"
  return $placed
}
