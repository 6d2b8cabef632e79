# -----------------------------------------------------------------------------
# verify.mk : simulator and equivalence commands of the checks
# -----------------------------------------------------------------------------

SIM_TOOL     ?= poppy
EQUIV_TOOL   ?= eqcheck
MODEL_TOOL   ?= yosys

# =============================================================================
# Simulation
# =============================================================================

# $(call rtl_sim_command,file list,top,plusargs,log)
rtl_sim_command  = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 \
                   --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) $(3) > $(4) 2>&1

# The lines that a bench printed, without the simulator's own diagnostics.
# $(call sim_bench_output,log)
sim_bench_output = grep -v -E '^(poppy: |[^ :]+:[0-9]+: (warning|error): )' $(1)

# Gate netlists run without delays, from unknown start values.
# $(call gate_sim_command,files,top,plusarg file,log)
gate_sim_command = $(SIM_TOOL) sim --timescale 1ns/1ps -nospecify --top $(2) --seed 1 \
                   --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) -f $(3) $(1) > $(4) 2>&1

# Cell models from the Liberty functions; clock gates get none.
# $(call cell_model_command,liberty,models,log)
cell_model_command = $(MODEL_TOOL) -q -p "read_liberty -ignore_miss_func $(1); write_verilog -noattr $(2)" > $(3) 2>&1

# =============================================================================
# Equivalence
# =============================================================================

# The reference is the RTL as written, without the scan outputs that the
# stitch drives later.
# $(call reference_command,libraries,sources,reference,findings,log)
reference_command = $(SYNTH_TOOL) ref --top $(FLOW_DESIGN) -G LANES=$(LANES) $(addprefix --lib ,$(1)) \
                    --remove-port scan_out --findings $(4) -o $(3) $(2) > $(5) 2>&1

# The synthesis stages guide the proof against the reference only. They end
# at the synthesized netlist: the clock gate copies of a layout netlist leave
# them unused, and a direct proof then left the accumulator's products open.
# $(call equivalence_job,libraries,golden,netlist,stage,job)
equivalence_reference = $(filter ref.v,$(1))
equivalence_job = sed -e "s|@LIBERTY@|$(foreach file,$(1),'$(file)',)|; s|,\]|]|" \
                      -e "s|@GOLDEN@|$(2)|; s|@NETLIST@|$(3)|; s|@STAGE@|$(4)|g" \
                      -e "s|@COARSE@|$(if $(call equivalence_reference,$(2)),true,false)|" \
                      -e "s|@HINTS@|$(if $(call equivalence_reference,$(2)),'in/stages')|" \
                      -e "s|@THREADS@|$(VERIFY_THREADS)|; s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" \
                      tools/eqcheck_job.yaml > $(5)

# Runs in the real folder, with the inputs in in/ below it. Exit 0 alone is
# a proof: 1 is a difference and 2 no answer.
# $(call equivalence_command,folder,job,log)
equivalence_command = cd $(1) && $(EQUIV_TOOL) --config $(2) > $(3) 2>&1
