# -----------------------------------------------------------------------------
# broken_reset_timing.tcl : layout copy with late link reset inputs
# -----------------------------------------------------------------------------

set ::env(FLOW_BUILD) [file dirname $::env(BROKEN_ODB)]
source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# The combined reset reaches the pclk link synchronizer through 24 delay
# cells and the vclk one through 12, so the first trails the second by far
# more than 6.9 ns and the second comes far later than 7.26 ns after prst_n.
foreach {side stages} {pclk 24 vclk 12} {
  set flop [$block findInst "u_regs.u_${side}_link_reset.stages\[0\]\$_DFF_P_"]
  if {$flop eq "NULL"} {
    error "broken_reset_timing: no $side link synchronizer"
  }
  set pin [$flop findITerm D]
  set net [$pin getNet]
  $pin disconnect
  set location [$flop getLocation]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $delay_master "late_${side}_link_$stage"]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "late_${side}_link_$stage"]
    [$cell findITerm X] connect $net
  }
  $pin connect $net
}

write_db $::env(BROKEN_ODB)
