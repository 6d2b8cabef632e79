# -----------------------------------------------------------------------------
# verify.mk : four-state, scan shift and equivalence checks
# -----------------------------------------------------------------------------

# The flow's settings and stage rules come first.
ifndef FLOW_DIR
$(error verify.mk: include it after flow.mk)
endif

include tools/verify.mk

.PHONY: unit merge-channel bench-lanes8 slice-interval four-state four-state-fault scan-flush scan-flush-fault equivalence equivalence-fault \
        equivalence-b equivalence-b-fault

# =============================================================================
# Settings
# =============================================================================

VERIFY_DIR      ?= $(FLOW_DIR)/verify
VERIFY_THREADS  ?= 3

# Views as synthesis reads them: the flow platform's first, the kit's after.
view_file        = $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(1) \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$(1) \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)))

VERIFY_LIBERTY  := $(call view_file,sg13g2_stdcell_slow_1p08V_125C.lib) \
                   $(call view_file,RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib) \
                   $(call view_file,RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib)
MODEL_LIBERTY   := $(call view_file,sg13g2_stdcell_typ_1p20V_25C.lib)

SRAM_MODEL_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS     := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Layout stages from the last to the first that holds stitched chains.
LAYOUT_STAGES   := 6_final 5_2_route 5_1_grt 4_cts 3_place
latest_stage     = $(firstword $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(FLOW_DIR)/$(stage).odb),$(stage))))

# $(call require_files,check,files)
require_files    = for file in $(2); do test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done

# =============================================================================
# Unit testbenches
# =============================================================================

# Each bench in tb/unit runs alone, one after the other, with the design's
# lane count where it takes one. A bench passes when the simulator ends with
# status 0 and the last line that the bench prints is its own pass line.
# The labeler and union-find bench runs once more at eight lanes, where two
# groups of one pass lose an identifier each far more often than at four.
UNIT_DIR      := $(VERIFY_DIR)/unit
UNIT_LIST     := tb/unit/unit.f
UNIT_BENCHES  := $(sort $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))) label_tb_lanes8

unit_source_label_tb_lanes8      := label_tb
unit_options_label_tb_lanes8     := -G LANES=8

unit_options_label_tb            := -G LANES=$(LANES)
unit_options_morph_stage_tb      := -G LANES=$(LANES)
unit_options_reg_file_tb         := -G LANES=$(LANES)
unit_options_voxel_input_tb      := -G LANES=$(LANES)
unit_options_input_pclk_reset_tb := -G LANES=$(LANES)
unit_options_vclk_reset_ports_tb := -G LANES=$(LANES)

unit_pass_label_tb               := PASS label_tb LANES=$(LANES)
unit_pass_label_tb_lanes8        := PASS label_tb LANES=8
unit_pass_input_pclk_reset_tb    := PASS input_pclk_reset_tb
unit_pass_label_write_tb         := PASS label_write_tb
unit_pass_merge_queue_tb         := PASS merge_queue_tb
unit_pass_morph_stage_tb         := morph_stage_tb PASSED
unit_pass_record_path_tb         := PASS record_path_tb
unit_pass_reg_file_tb            := REG_FILE_TB PASS
unit_pass_reg_file_skew_tb       := PASS reg_file_skew_tb
unit_pass_reset_sync_tb          := PASS reset_sync_tb
unit_pass_sram_wrapper_tb        := sram_wrapper_tb PASSED
unit_pass_voxel_input_tb         := voxel_input_tb PASSED
unit_pass_vclk_reset_ports_tb    := PASS vclk_reset_ports_tb

# The bench's own file and parameters follow the common list.
$(UNIT_DIR)/%.log: FORCE
	@mkdir -p $(UNIT_DIR)
	@$(call require_files,unit,$(UNIT_LIST) tb/unit/$(or $(unit_source_$*),$*).sv)
	@status=0; $(call rtl_sim_command,$(UNIT_LIST),$(or $(unit_source_$*),$*),tb/unit/$(or $(unit_source_$*),$*).sv $(unit_options_$*),$@.new) || status=$$?; \
	echo "simulator exit status $$status" >> $@.new; mv $@.new $@

# $(call unit_passed,log,pass line)
unit_last_line = $$($(call sim_bench_output,$(1)) | grep -v '^simulator exit status' | tail -1)
unit_passed    = test -n "$(2)" && grep -q '^simulator exit status 0$$' $(1) && test "$(call unit_last_line,$(1))" = "$(2)"

unit: $(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench).log)
	@failed=0; \
	$(foreach bench,$(UNIT_BENCHES),\
	  if $(call unit_passed,$(UNIT_DIR)/$(bench).log,$(unit_pass_$(bench))); then \
	    echo "unit $(bench): pass"; \
	  else \
	    failed=1; \
	    echo "unit $(bench): FAIL, $$(grep -m1 -E '^(FAIL|ERROR|.*: error: )' $(UNIT_DIR)/$(bench).log || echo "last line: $(call unit_last_line,$(UNIT_DIR)/$(bench).log)")"; \
	  fi;) \
	test $$failed -eq 0 && echo "unit: every bench passed"

# =============================================================================
# Merge pair channel
# =============================================================================

# Bench runs with merges, with a watch on the union-find's side of the merge
# pair channel: the room limit, pairs of one cycle, and merge_drain.
MERGE_CHANNEL_DIR          := $(VERIFY_DIR)/merge_channel
MERGE_CHANNEL_LIST         := tests/merge_channel/merge_channel.f
MERGE_CHANNEL_RUNS         := merges unions stress vreset
merge_channel_args_merges  := +test=stream +case=merges,banks,bypass +seed=9
merge_channel_args_unions  := +test=stream +case=review,unions,entries +seed=2
merge_channel_args_stress  := +test=backpressure +case=stress,records +seed=4
merge_channel_args_vreset  := +test=vreset +case=random:1,unions,merges +check_case=directed:0 +seed=12

$(MERGE_CHANNEL_DIR)/%.log: FORCE
	@mkdir -p $(MERGE_CHANNEL_DIR)
	@$(call require_files,merge-channel,$(MERGE_CHANNEL_LIST) tests/merge_channel/merge_channel_tb.sv)
	@status=0; $(call rtl_sim_command,$(MERGE_CHANNEL_LIST),merge_channel_tb,$(merge_channel_args_$*),$@.new) || status=$$?; \
	echo "simulator exit status $$status" >> $@.new; mv $@.new $@

merge_channel_passed = grep -q '^simulator exit status 0$$' $(1) && grep -q '^BENCH PASS' $(1) && grep -q '^MERGE CHANNEL PASS' $(1)

merge-channel: $(foreach run,$(MERGE_CHANNEL_RUNS),$(MERGE_CHANNEL_DIR)/$(run).log)
	@failed=0; for log in $^; do \
	  run=$$(basename $$log .log); \
	  echo "merge-channel $$run: $$(grep -E '^merge channel: ' $$log)"; \
	  if $(call merge_channel_passed,$$log); then \
	    echo "merge-channel $$run: pass"; \
	  else \
	    failed=1; \
	    echo "merge-channel $$run: FAIL, $$(grep -m1 -E '^(MERGE CHANNEL FAIL|BENCH FAIL|ERROR|.*: error: )' $$log || tail -1 $$log)"; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "merge-channel: every run passed"

# =============================================================================
# Eight lanes
# =============================================================================

# Bench runs with the design at LANES = 8, which a wrapper top sets. A run
# passes when the simulator ends with status 0, which a failed assertion of
# the RTL prevents, and the bench reads eight lanes from the ID register and
# prints BENCH PASS. At eight lanes the bars case puts two run ends in a group
# of eight voxels, outside the throughput conditions, so it runs there in a
# stream test for its records.
LANES8_DIR             := $(VERIFY_DIR)/lanes8
LANES8_LIST            := tests/bench_lanes8/bench_lanes8.f
LANES8_RUNS            := throughput heads bars directed
lanes8_args_throughput := +test=workload +case=throughput
lanes8_args_heads      := +test=stream +case=heads,splits +seed=13
lanes8_args_bars       := +test=stream +case=bars:1 +seed=14
lanes8_args_directed   := +test=stream +case=directed:0-2,directed:4-8,random,entries +seed=1

$(LANES8_DIR)/%.log: FORCE
	@mkdir -p $(LANES8_DIR)
	@$(call require_files,bench-lanes8,$(LANES8_LIST) tests/bench_lanes8/bench_lanes8_tb.sv)
	@status=0; $(call rtl_sim_command,$(LANES8_LIST),bench_lanes8_tb,$(lanes8_args_$*),$@.new) || status=$$?; \
	echo "simulator exit status $$status" >> $@.new; mv $@.new $@

# $(call bench_passed,log,lanes)
bench_passed = grep -q '^simulator exit status 0$$' $(1) && grep -q "^FIGURE lanes $(2)\$$" $(1) && grep -q '^BENCH PASS' $(1)

bench-lanes8: $(foreach run,$(LANES8_RUNS),$(LANES8_DIR)/$(run).log)
	@failed=0; for log in $^; do \
	  run=$$(basename $$log .log); \
	  if $(call bench_passed,$$log,8); then \
	    echo "bench-lanes8 $$run: pass"; \
	  else \
	    failed=1; \
	    echo "bench-lanes8 $$run: FAIL, $$(grep -m1 -E '^(BENCH FAIL|ERROR|.*: error: )' $$log || tail -1 $$log)"; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "bench-lanes8: every run passed"

# =============================================================================
# Slice interval
# =============================================================================

# Workload runs, at full input rate with the record port always ready: the
# bars case at the design's four lanes and the throughput case at eight. The
# bench checks the last mask slice against 3 slice periods itself. Each case's
# mean slice interval, as the bench prints it, must also be within
# 32768/LANES + 256 cycles, and a run that prints none fails.
LANES4_DIR        := $(VERIFY_DIR)/lanes4
lanes4_args_bars  := +test=workload +case=bars
INTERVAL_LOGS     := $(LANES4_DIR)/bars.log $(LANES8_DIR)/throughput.log

$(LANES4_DIR)/%.log: FORCE
	@mkdir -p $(LANES4_DIR)
	@status=0; $(call rtl_sim_command,tb/bench.f,void_engine_tb,$(lanes4_args_$*),$@.new) || status=$$?; \
	echo "simulator exit status $$status" >> $@.new; mv $@.new $@

# $(call interval_within,log,limit)
interval_within = awk -v limit=$(2) '/^case [^ ]+: mean slice interval [0-9]+ cycles/ { seen = 1; if ($$6 > limit) over = 1 } \
                  END { exit !(seen && !over) }' $(1)

slice-interval: $(INTERVAL_LOGS)
	@failed=0; for log in $^; do \
	  run=$$(basename $$(dirname $$log))/$$(basename $$log .log); \
	  lanes=$$(sed -n 's/^FIGURE lanes \([48]\)$$/\1/p' $$log | head -1); \
	  limit=$$(( 32768 / $${lanes:-1} + 256 )); \
	  grep -E '^case [^ ]+: mean slice interval' $$log | sed "s|^|slice-interval $$run: |; s|\$$|, limit $$limit|" || true; \
	  if [ -n "$$lanes" ] && $(call bench_passed,$$log,$$lanes) && $(call interval_within,$$log,$$limit); then \
	    echo "slice-interval $$run: pass"; \
	  else \
	    failed=1; \
	    echo "slice-interval $$run: FAIL, $$(grep -m1 -E '^(BENCH FAIL|ERROR|.*: error: )' $$log || echo "mean slice interval missing or above $$limit")"; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "slice-interval: every run passed"

# =============================================================================
# Four-state simulation
# =============================================================================

# The testbench runs from unknown flops and macros, with the watch on top:
# traffic, each reset alone and both together in mid-traffic, and resets in
# each cycle of a transfer between the clocks.
FOUR_STATE_DIR            := $(VERIFY_DIR)/four_state
FOUR_STATE_LIST           := tests/four_state/four_state.f
FOUR_STATE_RUNS           := stream vreset preset cfgsweep
four_state_args_stream    := +test=stream +case=directed +seed=1
four_state_args_vreset    := +test=vreset +case=random:5 +check_case=directed:0 +seed=6
four_state_args_preset    := +test=preset +case=random:5 +check_case=directed:0 +seed=7
four_state_args_cfgsweep  := +test=cfgsweep +case=directed:0 +seed=8
four_state_args_fault     := $(four_state_args_stream) +unreset_vclk

# Each run leaves its log with the simulator's exit status as the last line.
$(FOUR_STATE_DIR)/%.log: FORCE
	@mkdir -p $(FOUR_STATE_DIR)
	@$(call require_files,four-state,$(FOUR_STATE_LIST) tests/four_state/four_state_tb.sv)
	@status=0; $(call rtl_sim_command,$(FOUR_STATE_LIST),four_state_tb,$(four_state_args_$*),$@.new) || status=$$?; \
	echo "simulator exit status $$status" >> $@.new; mv $@.new $@

# $(call four_state_passed,log)
four_state_passed = grep -q '^simulator exit status 0$$' $(1) && grep -q '^BENCH PASS' $(1) && grep -q '^FOUR-STATE PASS' $(1)

four-state: $(foreach run,$(FOUR_STATE_RUNS),$(FOUR_STATE_DIR)/$(run).log)
	@failed=0; for log in $^; do \
	  run=$$(basename $$log .log); \
	  echo "four-state $$run: $$(grep -E '^four-state: [0-9]' $$log)"; \
	  if $(call four_state_passed,$$log); then \
	    echo "four-state $$run: pass"; \
	  else \
	    failed=1; \
	    echo "four-state $$run: FAIL, $$(grep -m1 -E '^(FOUR-STATE FAIL|BENCH FAIL|ERROR)' $$log || tail -1 $$log)"; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "four-state: every run passed"

# The check must fail on a run whose vclk domain reset never reaches its flops.
four-state-fault: $(FOUR_STATE_DIR)/fault.log
	@echo "four-state fault: $$(grep -m1 -E '^FOUR-STATE' $<)"
	@if $(call four_state_passed,$<) || ! grep -q '^FOUR-STATE FAIL' $<; then \
	  echo "four-state-fault: the check passed with the vclk reset held off"; exit 1; \
	fi
	@echo "four-state-fault: the check failed with the vclk reset held off, as it must"

# =============================================================================
# Scan shift simulation
# =============================================================================

# The netlist is written from the latest layout database, or from
# SCAN_STAGE's, and shifted at 40 ns on both clocks. The chain lengths come
# from a trace of the same database.
SCAN_STAGE      ?= $(latest_stage)
SCAN_ODB        ?= $(FLOW_DIR)/$(SCAN_STAGE).odb
SCAN_DIR        := $(VERIFY_DIR)/scan_flush
SCAN_CUT_CHAIN  ?= 5
SCAN_BENCH      := tests/scan_flush/scan_flush_tb.sv
SCAN_SIM_FILES   = $(SCAN_DIR)/cells.v tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS)

$(SCAN_DIR)/cells.v: $(MODEL_LIBERTY)
	@mkdir -p $(SCAN_DIR)
	@test -n "$(MODEL_LIBERTY)" || { echo "scan-flush: no typical cell library"; exit 1; }
	$(call cell_model_command,$(MODEL_LIBERTY),$@.new,$(SCAN_DIR)/cells.log) || { cat $(SCAN_DIR)/cells.log; exit 1; }
	mv $@.new $@

# $(call scan_netlist,name,cut chain)
define scan_netlist
	@mkdir -p $(SCAN_DIR)
	@test -n "$(SCAN_STAGE)" && test -f "$(SCAN_ODB)" || { echo "scan-flush: no layout database ($(SCAN_ODB))"; exit 1; }
	rm -f $(SCAN_DIR)/$(1).v $(SCAN_DIR)/$(1).chains
	NETLIST_ODB=$(SCAN_ODB) NETLIST_VERILOG=$(SCAN_DIR)/$(1).v NETLIST_CHAINS=$(SCAN_DIR)/$(1).chains NETLIST_CUT=$(2) \
	$(call layout_command,tests/scan_flush/write_netlist.tcl,$(SCAN_DIR)/$(1)_netlist.log) || { tail -20 $(SCAN_DIR)/$(1)_netlist.log; exit 1; }
	@grep '^write_netlist:' $(SCAN_DIR)/$(1)_netlist.log
	@$(call require_files,scan-flush,$(SCAN_DIR)/$(1).v $(SCAN_DIR)/$(1).chains $(SCAN_BENCH) $(SCAN_SIM_FILES))
endef

# $(call scan_shift,name)
define scan_shift
	status=0; $(call gate_sim_command,$(SCAN_SIM_FILES) $(SCAN_DIR)/$(1).v $(SCAN_BENCH),scan_flush_tb,$(SCAN_DIR)/$(1).chains,$(SCAN_DIR)/$(1).log) || status=$$?; \
	echo "simulator exit status $$status" >> $(SCAN_DIR)/$(1).log; \
	grep -E '^(chain |SCAN FLUSH|simulator exit)' $(SCAN_DIR)/$(1).log || tail -20 $(SCAN_DIR)/$(1).log
endef

scan_passed = grep -q '^simulator exit status 0$$' $(1) && grep -q '^SCAN FLUSH PASS' $(1)

scan-flush: $(SCAN_DIR)/cells.v
	$(call scan_netlist,$(SCAN_STAGE),)
	@$(call scan_shift,$(SCAN_STAGE))
	@$(call scan_passed,$(SCAN_DIR)/$(SCAN_STAGE).log) || { echo "scan-flush: $(SCAN_STAGE) FAILED"; exit 1; }
	@echo "scan-flush: every chain of $(SCAN_STAGE) shifted through at its length"

# The check must fail on a copy of the netlist whose chain SCAN_CUT_CHAIN has
# lost one scan connection, while the other chains pass.
scan-flush-fault: $(SCAN_DIR)/cells.v
	$(call scan_netlist,$(SCAN_STAGE)_cut,$(SCAN_CUT_CHAIN))
	@$(call scan_shift,$(SCAN_STAGE)_cut)
	@log=$(SCAN_DIR)/$(SCAN_STAGE)_cut.log; \
	if $(call scan_passed,$$log) || ! grep -q '^SCAN FLUSH FAIL 1 of' $$log || ! grep -qE '^chain +$(SCAN_CUT_CHAIN) .*FAIL$$' $$log; then \
	  echo "scan-flush-fault: the check did not fail on chain $(SCAN_CUT_CHAIN) alone"; exit 1; \
	fi; \
	echo "scan-flush-fault: the check failed on the cut chain $(SCAN_CUT_CHAIN), as it must"

# =============================================================================
# Equivalence
# =============================================================================

# Synthesis runs again here with its inner stages, which guide the proof and
# leave the netlist as the flow's. EQUIVALENCE_STAGE names a layout stage whose
# database gives the netlist to prove, in two steps: the synthesized netlist
# against the RTL, then the layout netlist against the synthesized one. Both
# steps make the same claim with scan_en held low, and each behaviour of the
# layout netlist is one of the synthesized netlist's and so one of the RTL's.
# The layout netlist must come from this synthesized netlist, or the second
# step fails.
EQUIVALENCE_STAGE   ?= 1_synth
EQUIVALENCE_BUDGET  ?= 3600
EQUIVALENCE_DIR     := $(VERIFY_DIR)/equivalence
EQUIVALENCE_INPUTS  := $(EQUIVALENCE_DIR)/in

EQUIVALENCE_RTL     := $(EQUIVALENCE_DIR)/rtl
equivalence_sources  = $(addprefix $(EQUIVALENCE_RTL)/,$(notdir $(RTL_FILES)))

# The RTL is copied first, so that synthesis and the reference read the same
# text while the checkout changes under them.
$(VERIFY_DIR)/stamps/synth.md5: FORCE
	@test -f $(FLOW_JSON) || { echo "equivalence: $(FLOW_JSON) is missing"; exit 1; }
	@rm -rf $(EQUIVALENCE_RTL).new && mkdir -p $(EQUIVALENCE_RTL).new && cp $(RTL_FILES) $(EQUIVALENCE_RTL).new/
	$(call content_stamp,$@,$(addprefix $(EQUIVALENCE_RTL).new/,$(notdir $(RTL_FILES))) $(FLOW_SDC_ALL) tools/synth.tcl,$(LANES) $(FLOW_UNITS) $(FLOW_SYNCHRONIZERS))

$(EQUIVALENCE_RTL)/taken: $(VERIFY_DIR)/stamps/synth.md5
	rm -rf $(EQUIVALENCE_RTL)
	mv $(EQUIVALENCE_RTL).new $(EQUIVALENCE_RTL)
	touch $@

$(EQUIVALENCE_INPUTS)/1_synth.v: $(EQUIVALENCE_RTL)/taken
	@mkdir -p $(EQUIVALENCE_INPUTS)/logs $(EQUIVALENCE_INPUTS)/reports
	rm -rf $(EQUIVALENCE_INPUTS)/stages
	SYNTH_TOP=$(FLOW_DESIGN) SYNTH_FILES="$(equivalence_sources)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_LANES=$(LANES) SYNTH_SDC=$(FLOW_SDC) SYNTH_THREADS=$(VERIFY_THREADS) \
	SYNTH_UNITS="$(FLOW_UNITS)" SYNTH_SYNCHRONIZERS="$(FLOW_SYNCHRONIZERS)" SYNTH_STAGES=$(EQUIVALENCE_INPUTS)/stages \
	SYNTH_NETLIST=$@.new SYNTH_SYNCHRONIZER_LIST=$(EQUIVALENCE_INPUTS)/1_synth.sync SYNTH_REPORTS=$(EQUIVALENCE_INPUTS)/reports \
	$(call synth_command,$(EQUIVALENCE_INPUTS)/logs/1_synth.log) || { tail -20 $(EQUIVALENCE_INPUTS)/logs/1_synth.log; exit 1; }
	@test -f $(EQUIVALENCE_INPUTS)/stages/hints.lec || { echo "equivalence: synthesis wrote no stages"; exit 1; }
	mv $@.new $@

$(EQUIVALENCE_INPUTS)/ref.v: $(EQUIVALENCE_RTL)/taken
	@mkdir -p $(EQUIVALENCE_INPUTS)
	@test $(words $(VERIFY_LIBERTY)) -eq 3 || { echo "equivalence: a Liberty view is missing"; exit 1; }
	$(call reference_command,$(VERIFY_LIBERTY),$(equivalence_sources),$@.new,$(EQUIVALENCE_INPUTS)/ref.findings,$(EQUIVALENCE_DIR)/ref.log) || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	mv $@.new.boxes $@.boxes
	mv $@.new $@

# The netlist of the stage, with the scan outputs made plain wires, as the
# reference has none.
# $(call equivalence_netlist,stage)
define equivalence_netlist
	@if [ "$(1)" = 1_synth ]; then \
	  cp $(EQUIVALENCE_INPUTS)/1_synth.v $(EQUIVALENCE_INPUTS)/full_$(1).v; \
	  if [ -f $(FLOW_DIR)/1_synth.v ]; then \
	    cmp -s $(FLOW_DIR)/1_synth.v $(EQUIVALENCE_INPUTS)/1_synth.v && echo "equivalence: the netlist equals $(FLOW_DIR)/1_synth.v" \
	      || echo "equivalence: note, the netlist differs from $(FLOW_DIR)/1_synth.v, which was built from other sources"; \
	  fi; \
	else \
	  test -f $(FLOW_DIR)/$(1).odb || { echo "equivalence: no layout database $(FLOW_DIR)/$(1).odb"; exit 1; }; \
	  NETLIST_ODB=$(FLOW_DIR)/$(1).odb NETLIST_VERILOG=$(EQUIVALENCE_INPUTS)/full_$(1).v \
	  $(call layout_command,tests/scan_flush/write_netlist.tcl,$(EQUIVALENCE_DIR)/$(1)_netlist.log) || { tail -20 $(EQUIVALENCE_DIR)/$(1)_netlist.log; exit 1; }; \
	fi
	$(PYTHON) tests/equivalence/drop_outputs.py $(EQUIVALENCE_INPUTS)/full_$(1).v $(EQUIVALENCE_INPUTS)/net_$(1).v $(FLOW_DESIGN) scan_out
endef

# $(call equivalence_run,name,golden)
define equivalence_run
	$(call equivalence_job,$(VERIFY_LIBERTY),$(2),net_$(1).v,$(1),$(EQUIVALENCE_DIR)/$(1).yaml)
	@folder=$$(realpath $(EQUIVALENCE_DIR)); start=$$(date +%s); status=0; \
	( $(call equivalence_command,$$folder,$(1).yaml,$(1).log) ) || status=$$?; \
	echo "equivalence exit status $$status after $$(( $$(date +%s) - start )) s" | tee -a $(EQUIVALENCE_DIR)/$(1).log
endef

# $(call equivalence_verdict,name,against)
define equivalence_verdict
	@grep -q '^equivalence exit status 0 ' $(EQUIVALENCE_DIR)/$(1).log || { \
	  tail -12 $(EQUIVALENCE_DIR)/$(1).log; echo "equivalence: $(1) is not proved equal to $(2)"; exit 1; }
	@echo "equivalence: $(1) is proved equal to $(2)"
endef

# The golden of the layout step
EQUIVALENCE_SYNTH_NET := net_1_synth.v

equivalence: $(EQUIVALENCE_INPUTS)/ref.v $(EQUIVALENCE_INPUTS)/1_synth.v
	$(call equivalence_netlist,1_synth)
	$(call equivalence_run,1_synth,ref.v)
	$(call equivalence_verdict,1_synth,the RTL)
ifneq ($(EQUIVALENCE_STAGE),1_synth)
	$(call equivalence_netlist,$(EQUIVALENCE_STAGE))
	$(call equivalence_run,$(EQUIVALENCE_STAGE),$(EQUIVALENCE_SYNTH_NET))
	$(call equivalence_verdict,$(EQUIVALENCE_STAGE),the synthesized netlist)
	@echo "equivalence: $(EQUIVALENCE_STAGE) is proved equal to the RTL through the synthesized netlist"
endif

# The check must fail on a copy of the stage's netlist with one AND gate of
# the register file made an OR gate. The copy goes to the step that proves
# the stage.
EQUIVALENCE_FAULT_GOLDEN := $(if $(filter 1_synth,$(EQUIVALENCE_STAGE)),ref.v,$(EQUIVALENCE_SYNTH_NET))

equivalence-fault: $(EQUIVALENCE_INPUTS)/ref.v $(EQUIVALENCE_INPUTS)/1_synth.v
	$(call equivalence_netlist,1_synth)
ifneq ($(EQUIVALENCE_STAGE),1_synth)
	$(call equivalence_netlist,$(EQUIVALENCE_STAGE))
endif
	awk 'done == 0 && /^ *sg13g2_and2_1 \\u_regs\./ { sub(/sg13g2_and2_1/, "sg13g2_or2_1"); done = 1; print "equivalence-fault: " $$0 > "/dev/stderr" } { print }' \
	  $(EQUIVALENCE_INPUTS)/net_$(EQUIVALENCE_STAGE).v > $(EQUIVALENCE_INPUTS)/net_fault.v
	@! cmp -s $(EQUIVALENCE_INPUTS)/net_$(EQUIVALENCE_STAGE).v $(EQUIVALENCE_INPUTS)/net_fault.v || { echo "equivalence-fault: no gate was changed"; exit 1; }
	$(call equivalence_run,fault,$(EQUIVALENCE_FAULT_GOLDEN))
	@grep -q '^equivalence exit status 1 ' $(EQUIVALENCE_DIR)/fault.log || { echo "equivalence-fault: the check did not find the changed gate in $(EQUIVALENCE_STAGE)"; exit 1; }
	@echo "equivalence-fault: the check found the changed gate in $(EQUIVALENCE_STAGE), as it must"

# =============================================================================
# Revision B against revision A
# =============================================================================

# Revision B keeps A's logic, so its routed netlist is proved equal to A's
# routed netlist directly, both read as library cells with the scan outputs
# made plain wires. REVISION_B_DIR and REVISION_B_STAGE name B's database.
REVISION_B_DIR    ?= $(ECO_DIR)
REVISION_B_STAGE  ?= 7_final

# $(call revision_b_netlist,database,name)
define revision_b_netlist
	@test -f $(1) || { echo "equivalence: no layout database $(1)"; exit 1; }
	@mkdir -p $(EQUIVALENCE_INPUTS)
	NETLIST_ODB=$(1) NETLIST_VERILOG=$(EQUIVALENCE_INPUTS)/full_$(2).v \
	$(call layout_command,tests/scan_flush/write_netlist.tcl,$(EQUIVALENCE_DIR)/$(2)_netlist.log) || { tail -20 $(EQUIVALENCE_DIR)/$(2)_netlist.log; exit 1; }
	$(PYTHON) tests/equivalence/drop_outputs.py $(EQUIVALENCE_INPUTS)/full_$(2).v $(EQUIVALENCE_INPUTS)/net_$(2).v $(FLOW_DESIGN) scan_out
endef

# The reference is needed only for its list of macro boxes.
equivalence-b: $(EQUIVALENCE_INPUTS)/ref.v
	$(call revision_b_netlist,$(FLOW_DIR)/6_final.odb,a_6_final)
	$(call revision_b_netlist,$(REVISION_B_DIR)/$(REVISION_B_STAGE).odb,b_$(REVISION_B_STAGE))
	$(call equivalence_run,b_$(REVISION_B_STAGE),net_a_6_final.v)
	$(call equivalence_verdict,b_$(REVISION_B_STAGE),revision A's routed netlist)

# The check must fail on a copy of B's netlist with one AND gate of the
# register file made an OR gate.
equivalence-b-fault: $(EQUIVALENCE_INPUTS)/ref.v
	$(call revision_b_netlist,$(FLOW_DIR)/6_final.odb,a_6_final)
	$(call revision_b_netlist,$(REVISION_B_DIR)/$(REVISION_B_STAGE).odb,b_$(REVISION_B_STAGE))
	awk 'done == 0 && /^ *sg13g2_and2_1 \\u_regs\./ { sub(/sg13g2_and2_1/, "sg13g2_or2_1"); done = 1; print "equivalence-b-fault: " $$0 > "/dev/stderr" } { print }' \
	  $(EQUIVALENCE_INPUTS)/net_b_$(REVISION_B_STAGE).v > $(EQUIVALENCE_INPUTS)/net_b_fault.v
	@! cmp -s $(EQUIVALENCE_INPUTS)/net_b_$(REVISION_B_STAGE).v $(EQUIVALENCE_INPUTS)/net_b_fault.v || { echo "equivalence-b-fault: no gate was changed"; exit 1; }
	$(call equivalence_run,b_fault,net_a_6_final.v)
	@grep -q '^equivalence exit status 1 ' $(EQUIVALENCE_DIR)/b_fault.log || { echo "equivalence-b-fault: the check did not find the changed gate"; exit 1; }
	@echo "equivalence-b-fault: the check found the changed gate in revision B, as it must"
