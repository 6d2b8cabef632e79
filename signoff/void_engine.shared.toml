# ---------------------------------------------------------------------------
# void_engine.shared.toml : modes, macros and crossings of both revisions
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/void_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/void_engine_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit's own views: the flow platform's copy gives A_DOUT a capacitance
# limit of 6.4e-14 pF, a unit slip for the kit's 0.064 pF.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# Two runs of the workload test: the throughput case gives the activity and
# the slice interval, the bar case only checks its own interval.
[power]
workload = "+test=workload +case=throughput"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------
# The kit's extra rules run on one core each and take hours on a die of
# 8 mm2; they are left out, as a release run leaves them out over 10,000
# cells.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses, and a byte address with bits 1:0 not zero is taken as its word address (interface, register bus)"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["vrst_n", "prst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.config_request", "u_regs.config_acknowledge", "u_regs.sticky_toggle", "u_regs.sticky_taken", "u_regs.volume_gray"]
reason = "configuration request and acknowledge toggles, sticky event toggles and their take-back toggles, and the three-bit Gray volume count, each through two sync_2ff stages (specification, clock crossings)"

[[crossing]]
scheme = "reset"
from   = ["u_pclk_reset.stages[1]", "u_vclk_reset.stages[1]"]
reason = "each domain's synchronized reset also asserts the other domain's link reset, entering the first of the two stages of that domain's reset_sync_clocked, so both halves of every crossing stay in reset while either domain is and each is cleared at an edge of its own clock (specification, reset structure)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.config_hold"]
to     = ["u_regs.cfg_enable", "u_regs.cfg_high", "u_regs.cfg_low"]
reason = "configuration data held in a register without reset while the request toggle is open; the vclk side loads it on the commit that follows the synchronized request (specification, clock crossings)"

# ---------------------------------------------------------------------------
# Ports beyond the locked limits
# ---------------------------------------------------------------------------
# The neighbours keep their functional delays while the chains shift.
[[timing.port]]
name      = ["vin_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = ["mask_*"]
modes     = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = ["rec_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name      = ["apb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan ports keep a quarter of their chain's clock period outside the block,
# 10 ns in shift.
[[timing.port]]
name       = ["scan_in", "scan_out"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10.0
