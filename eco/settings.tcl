# -----------------------------------------------------------------------------
# settings.tcl : revision B's repair and routing settings
# -----------------------------------------------------------------------------

# =============================================================================
# Repair
# =============================================================================

# B repairs what its own change breaks. Revision A's routed repair aimed
# 0.4 ns above zero over the whole design; aiming as high here would reopen
# every path of A and spend the move limit on them.
set eco_setup_margin   0.05
# Just under zero, so that ends that meet hold narrowly get no padding. At
# A's 0.05 ns the repair padded 686 such ends over the whole die with 798
# delay cells, which cost 0.19 ns of setup.
set eco_hold_margin    -0.001
set eco_slew_margin    0
set eco_cap_margin     0
set eco_tie_cells      {sg13g2_tiehi sg13g2_tielo}
set eco_dont_use       {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

# =============================================================================
# Routing
# =============================================================================

set eco_route_time_limit 1800
