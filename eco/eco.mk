# -----------------------------------------------------------------------------
# eco.mk : revision B by ECO on revision A's routed database
# -----------------------------------------------------------------------------

# =============================================================================
# Settings
# =============================================================================

ECO_DIR      := build/void_engine_b
# Revision A's folder is named here and not taken from FLOW_DIR, which the
# views of revision B set to B's folder.
ECO_A_DIR    := build/$(FLOW_DESIGN)
ECO_START    := $(ECO_A_DIR)/6_final.odb
ECO_STAMPS   := $(ECO_DIR)/stamps
ECO_LOGS     := $(ECO_DIR)/logs
ECO_SCRIPTS  := $(SETUP_SCRIPTS) tools/layout_hooks.tcl eco/settings.tcl eco/nets.tcl

.PHONY: revision-b check-revision-b check-revision-b-fault

revision-b: $(ECO_DIR)/7_final_filled.gds $(ECO_DIR)/1_synth.v
	@cat $(ECO_DIR)/reports/7_final_timing.rpt | head -7
	@head -4 $(ECO_DIR)/reports/7_final_density.rpt

# =============================================================================
# Stages
# =============================================================================

# Each stage reads the database of the one before, or revision A's final
# database, and reruns when the content of that database or of its scripts
# changes. $(call eco_stage,stage,script,input)
define eco_stage
$(ECO_STAMPS)/eco_$(2).md5: $(3) FORCE
	$$(call content_stamp,$$@,$(3) $(ECO_SCRIPTS) eco/$(2).tcl,)

$(ECO_DIR)/$(1).odb: $(ECO_STAMPS)/eco_$(2).md5
	@mkdir -p $(ECO_LOGS)
	FLOW_BUILD=$(ECO_DIR) ECO_START=$(ECO_START) \
	$$(call layout_command,eco/$(2).tcl,$(ECO_LOGS)/$(1).log) || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,1_outline,outline,$(ECO_START)))
$(eval $(call eco_stage,2_pins,pins,$(ECO_DIR)/1_outline.odb))
$(eval $(call eco_stage,3_grid,grid,$(ECO_DIR)/2_pins.odb))
$(eval $(call eco_stage,4_place,place,$(ECO_DIR)/3_grid.odb))
$(eval $(call eco_stage,5_route,route,$(ECO_DIR)/4_place.odb))
$(eval $(call eco_stage,6_repair,repair,$(ECO_DIR)/5_route.odb))
$(eval $(call eco_stage,7_final,final,$(ECO_DIR)/6_eco.odb))

$(ECO_DIR)/6_repair.def: $(ECO_DIR)/6_repair.odb

# As in revision A's last stage, the repaired database is repaired once more
# on sign-off's own parasitics of its DEF, with unchanged cells locked.
ECO_SIGNOFF_CONFIG := signoff/void_engine_b.toml
ECO_SPEF := $(foreach corner,$(SIGNOFF_CORNERS),$(ECO_DIR)/6_repair_signoff/parasitics/$(corner).spef)

$(ECO_STAMPS)/eco_parasitics.md5: $(ECO_DIR)/6_repair.def FORCE
	$(call content_stamp,$@,$(ECO_DIR)/6_repair.def $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_CONFIGS),$(SIGNOFF_CORNERS))

$(ECO_SPEF) &: $(ECO_STAMPS)/eco_parasitics.md5
	@mkdir -p $(ECO_LOGS)
	rm -f $(ECO_SPEF)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -D layout=$(ECO_DIR)/6_repair.def -j $(FLOW_THREADS) --only parasitics \
	  --out $(ECO_DIR)/6_repair_signoff > $(ECO_LOGS)/6_repair_parasitics.log 2>&1 || { tail -20 $(ECO_LOGS)/6_repair_parasitics.log; exit 1; }
	@for file in $(ECO_SPEF); do test -s $$file || { echo "eco: sign-off wrote no $$file"; exit 1; }; done

$(ECO_STAMPS)/eco_signoff_repair.md5: $(ECO_DIR)/6_repair.odb $(ECO_SPEF) FORCE
	$(call content_stamp,$@,$(ECO_DIR)/6_repair.odb $(ECO_STAMPS)/eco_parasitics.md5 $(FLOW_SDC_ALL) $(ECO_SCRIPTS) flow/eco.tcl,)

$(ECO_DIR)/6_eco.odb: $(ECO_STAMPS)/eco_signoff_repair.md5
	@mkdir -p $(ECO_LOGS)
	FLOW_BUILD=$(ECO_DIR) FLOW_ECO_INPUT=6_repair FLOW_ECO_OUTPUT=6_eco FLOW_ECO_PARASITICS=$(ECO_DIR)/6_repair_signoff/parasitics \
	$(call layout_command,flow/eco.tcl,$(ECO_LOGS)/6_eco.log) || { tail -20 $(ECO_LOGS)/6_eco.log; exit 1; }
	@grep -E '^eco:' $(ECO_LOGS)/6_eco.log
	@cat $(ECO_DIR)/reports/6_eco.rpt

$(ECO_DIR)/7_final.def $(ECO_DIR)/7_final.v $(ECO_DIR)/7_final.spef $(ECO_DIR)/7_final.sdc: $(ECO_DIR)/7_final.odb

# Revision B keeps A's logic, so A's synthesized netlist is its reference.
$(ECO_DIR)/1_synth.v: $(ECO_A_DIR)/1_synth.v
	@mkdir -p $(ECO_DIR)
	cp $< $@

$(ECO_DIR)/7_final.gds: $(ECO_DIR)/7_final.odb flow/gds.py
	STREAM_DEF=$(ECO_DIR)/7_final.def STREAM_GDS=$@.new STREAM_TOP=$(FLOW_DESIGN) \
	$(call stream_command,flow/gds.py,$(ECO_LOGS)/7_final_gds.log) || { tail -20 $(ECO_LOGS)/7_final_gds.log; exit 1; }
	mv $@.new $@
	@tail -1 $(ECO_LOGS)/7_final_gds.log

$(ECO_DIR)/7_final_filled.gds: $(ECO_DIR)/7_final.gds flow/fill.py
	FILL_INPUT=$< FILL_OUTPUT=$(ECO_DIR)/7_final_filled.new.gds FILL_TOP=$(FLOW_DESIGN) FILL_THREADS=$(FLOW_THREADS) \
	$(call stream_command,flow/fill.py,$(ECO_LOGS)/7_final_fill.log) || { tail -20 $(ECO_LOGS)/7_final_fill.log; exit 1; }
	mv $(ECO_DIR)/7_final_filled.new.gds $@
	@tail -1 $(ECO_LOGS)/7_final_fill.log

# =============================================================================
# Checks
# =============================================================================

# Moved and resized cells against the specification's 25%, and the pins that
# must keep their places, compared by name with revision A's DEF.
check-revision-b: $(ECO_A_DIR)/6_final.def $(ECO_DIR)/7_final.def
	@mkdir -p $(ECO_LOGS)
	status=0; $(PYTHON) tests/check_revision_b.py $^ > $(ECO_LOGS)/check_revision_b.log || status=$$?; \
	cat $(ECO_LOGS)/check_revision_b.log; exit $$status

# The check must fail on a copy with one south pin moved and on a copy with
# over a quarter of the cells moved.
ECO_BROKEN := $(ECO_DIR)/broken

check-revision-b-fault: $(ECO_A_DIR)/6_final.def $(ECO_DIR)/7_final.def
	@mkdir -p $(ECO_BROKEN) $(ECO_LOGS)
	$(PYTHON) tests/cases/broken_revision_b.py $(ECO_DIR)/7_final.def $(ECO_BROKEN)
	for fault in south_pin moved_share; do \
	  status=0; $(PYTHON) tests/check_revision_b.py $(ECO_A_DIR)/6_final.def $(ECO_BROKEN)/$$fault.def \
	    > $(ECO_LOGS)/check_revision_b_$$fault.log || status=$$?; \
	  grep -E '^(PASS|FAIL|check_revision_b)' $(ECO_LOGS)/check_revision_b_$$fault.log; \
	  item=$$([ $$fault = south_pin ] && echo side_pins || echo moved_share); \
	  grep -q "^FAIL $$item" $(ECO_LOGS)/check_revision_b_$$fault.log || { echo "check-revision-b-fault: $$item passed on $$fault"; exit 1; }; \
	  test $$status -ne 0 || { echo "check-revision-b-fault: the check passed on $$fault"; exit 1; }; \
	done; \
	echo "check-revision-b-fault: the check failed on both broken copies, as it must"
