# ---------------------------------------------------------------------------
# void_engine.toml : sign-off configuration of revision A
# ---------------------------------------------------------------------------
include = ["signoff/void_engine.limits.toml", "signoff/void_engine.shared.toml"]
design  = "design.json"

[files]
synth = "build/void_engine/1_synth.v"
def   = "build/void_engine/6_final.def"
gds   = "build/void_engine/6_final_filled.gds"
