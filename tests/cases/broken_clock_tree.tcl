# -----------------------------------------------------------------------------
# broken_clock_tree.tcl : clock tree copy with one late macro clock pin
# -----------------------------------------------------------------------------

set ::env(FLOW_BUILD) [file dirname $::env(BROKEN_ODB)]
source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# A label bank's clock pin behind three delay cells, about 2 ns late
set bank [find_macro $sp_master "u_label*g_bank\\\[4\\\]*"]
set pin  [$bank findITerm A_CLK]
set net  [$pin getNet]
$pin disconnect
set location [$bank getLocation]
for {set stage 0} {$stage < 3} {incr stage} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] "late_clock_$stage"]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "late_clock_$stage"]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
}
$pin connect $net

write_db $::env(BROKEN_ODB)
