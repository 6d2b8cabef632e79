# -----------------------------------------------------------------------------
# void_engine_func.sdc : functional mode constraints
# -----------------------------------------------------------------------------

# =============================================================================
# Mode
# =============================================================================

set vclk_period 8.0
set pclk_period 20.0

# Scan and test logic are idle in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/void_engine_common.sdc
