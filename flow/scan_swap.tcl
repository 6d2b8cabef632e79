# -----------------------------------------------------------------------------
# scan_swap.tcl : replace every flop by its scan twin
# -----------------------------------------------------------------------------

set db          [ord::get_db]
set scan_enable [$block findBTerm scan_en]
set enable_net  [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# The scan twin has the plain flop's pins and adds SCD and SCE, so each one is
# built anew under the old name with the old connections. SCE joins scan_en
# now; SCD waits for the stitch.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_map $master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_flop_map $master] || [string match sg13g2_dl* $master]} {
    incr plain_left
  }
}
if {$plain_left} {
  error "scan_swap: $plain_left flops or latches have no scan twin"
}
puts "scan_swap: $swapped flops replaced by scan flops"
