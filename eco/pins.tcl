# -----------------------------------------------------------------------------
# pins.tcl : north pins onto the lowered edge
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $build/1_outline.odb
set block   [ord::get_db_block]
set die_top [[$block getDieArea] yMax]

# =============================================================================
# North pins
# =============================================================================

# Every signal pin above the new edge goes straight down onto it, on its own
# layer and at its own x, so the north order stays as it was.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    if {[$box yMax] <= $die_top} {
      continue
    }
    set layer [[$box getTechLayer] getName]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    place_pin -pin_name [$bterm getName] -layer $layer \
      -location [list [to_microns $x] [to_microns $die_top]] -force_to_die_boundary
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {([$box xMin] + [$box xMax]) / 2 != $x || [$box yMax] != $die_top} {
      error "pins: [$bterm getName] landed at ([$box xMin] [$box yMax]), not at x $x on the edge"
    }
    incr moved
  }
}
puts "pins: $moved north pins moved onto the edge"

write_db $build/2_pins.odb
