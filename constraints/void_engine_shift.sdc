# -----------------------------------------------------------------------------
# void_engine_shift.sdc : scan shift mode constraints
# -----------------------------------------------------------------------------

# =============================================================================
# Mode
# =============================================================================

set vclk_period 40.0
set pclk_period 40.0

# Chains shift with every clock gate open and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports vrst_n]
set_case_analysis 1 [get_ports prst_n]

source constraints/void_engine_common.sdc
