# -----------------------------------------------------------------------------
# broken_floorplan.tcl : placed copy with one fault per floorplan target
# -----------------------------------------------------------------------------

set ::env(FLOW_BUILD) [file dirname $::env(BROKEN_ODB)]
source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# A label bank turned R180, with its pins away from its channel
set bank [find_macro $sp_master "u_label*g_bank\\\[4\\\]*"]
set location [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient R180
$bank setLocation {*}$location
$bank setPlacementStatus FIRM

# A voxel input pin on the east edge
set die [$block getDieArea]
place_pin -pin_name {vin_data[5]} -layer Metal3 \
  -location [list [to_microns [$die xMax]] [expr {[to_microns [$die yMax]] / 3}]] -force_to_die_boundary

# The revision-B strip made a reduced-density region again
set die_top [to_microns [$die yMax]]
set strip_bottom [expr {$die_top - $revision_b_share * $die_top - $revision_b_extra}]
set core [$block getCoreArea]
set blockage [odb::dbBlockage_create $block [$core xMin] [to_dbu $strip_bottom] [$core xMax] [$core yMax]]
$blockage setMaxDensity 25.0

# A flop cut out of its scan chain
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}

write_db $::env(BROKEN_ODB)
