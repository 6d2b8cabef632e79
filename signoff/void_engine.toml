# ---------------------------------------------------------------------------
# void_engine.toml : sign-off configuration of revision A
# ---------------------------------------------------------------------------
include = "signoff/void_engine.limits.toml"
design  = "design.json"

[files]
synth = "build/void_engine/1_synth.v"
def   = "build/void_engine/6_final.def"
gds   = "build/void_engine/6_final.gds"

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
