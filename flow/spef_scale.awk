# -----------------------------------------------------------------------------
# spef_scale.awk : SPEF with its wire capacitance scaled
# -----------------------------------------------------------------------------

# Total and coupling capacitance are scaled, resistance is kept.
/^\*D_NET/ {
  $3 = sprintf("%.6g", $3 * scale)
  print
  next
}

/^\*CAP/ {
  capacitance = 1
  print
  next
}

/^\*/ {
  capacitance = 0
}

capacitance && NF >= 3 {
  $NF = sprintf("%.6g", $NF * scale)
}

{
  print
}
