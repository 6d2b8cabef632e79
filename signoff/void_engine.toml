# ---------------------------------------------------------------------------
# void_engine.toml : sign-off configuration of revision A
# ---------------------------------------------------------------------------
include = ["signoff/void_engine.limits.toml", "signoff/void_engine.shared.toml"]
design  = "design.json"

# The layout judged; the flow's ECO rounds take sign-off's parasitics of an
# earlier stage with -D layout=build/void_engine/STAGE.def.
[vars]
layout = "build/void_engine/6_final.def"

[files]
synth = "build/void_engine/1_synth.v"
def   = "$layout"
gds   = "build/void_engine/6_final_filled.gds"
