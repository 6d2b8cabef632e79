# ---------------------------------------------------------------------------
# void_engine_b.toml : sign-off configuration of revision B
# ---------------------------------------------------------------------------
include = ["signoff/void_engine.limits.toml", "signoff/void_engine.shared.toml"]
design  = "design.json"

# The layout judged; B's ECO round takes sign-off's parasitics of the
# repaired stage with -D layout=build/void_engine_b/6_repair.def.
[vars]
layout = "build/void_engine_b/7_final.def"

[files]
synth = "build/void_engine_b/1_synth.v"
def   = "$layout"
gds   = "build/void_engine_b/7_final_filled.gds"

# ---------------------------------------------------------------------------
# Frozen
# ---------------------------------------------------------------------------
# B is an ECO on A's routed database: the logic, the ports and the order of
# the pins on each edge stay. Cells may move and resize and buffers come in,
# so the netlist, placement and clock tree are not frozen, and the north
# edge moves, so neither are the outline and the north pins' shapes.
[frozen]
start = "build/void_engine/6_final.def"
keep  = ["logic", "ports", "pin_order"]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
# At most a quarter of A's standard cells may be moved or resized. A's count
# is B's placed cells less those added, with those removed; a cell both
# moved and resized counts twice, so the share is an upper bound.
[[goal]]
figure = "moved_share"
value  = "(cells_moved + cells_resized) / (placed_cells - cells_added + cells_removed)"
max    = 0.25
