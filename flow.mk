# -----------------------------------------------------------------------------
# flow.mk : stage targets of void_engine from RTL to GDS
# -----------------------------------------------------------------------------

include tools/tools.mk

# =============================================================================
# Settings
# =============================================================================

FLOW_DESIGN       ?= void_engine
FLOW_DIR          ?= build/$(FLOW_DESIGN)
FLOW_JSON         ?= design.json
FLOW_THREADS      ?= 8
# The outline of the RTL freeze: 2.956 mm2 of macros and 2.921 mm2 of
# routed cells at 60% give a core of 7.824 mm2, which whole rows and sites
# meet at a die of 3476.96 x 2318.24 um (8.060 mm2).
FLOW_DIE_AREA     ?= 8070000
LANES             ?= 4
LANES_COMPARED    ?= 4 8

FLOW_SDC          := constraints/void_engine_func.sdc
FLOW_SDC_ALL      := constraints/void_engine_func.sdc constraints/void_engine_shift.sdc \
                     constraints/void_engine_common.sdc
FLOW_UNITS        := voxel_input* morph_stage* mask_output* label_scan* union_find* \
                     feature_accum* slice_resolver* reg_file*
FLOW_SYNCHRONIZERS := sync_2ff* reset_sync*

FLOW_LOGS         := $(FLOW_DIR)/logs
FLOW_REPORTS      := $(FLOW_DIR)/reports
FLOW_STAMPS       := $(FLOW_DIR)/stamps

json_field        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_JSON)")).get("$(1)") or []))' 2>/dev/null)
RTL_FILES         := $(call json_field,files)
RTL_INCLUDES      := $(call json_field,inc)

SETUP_SCRIPTS     := flow/config.tcl flow/setup.tcl
FLOORPLAN_SCRIPTS := $(SETUP_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                     flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS     := $(SETUP_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/density.tcl flow/capture.tcl
CTS_SCRIPTS       := $(SETUP_SCRIPTS) flow/cts.tcl
GROUTE_SCRIPTS    := $(SETUP_SCRIPTS) flow/groute.tcl tools/layout_hooks.tcl
ROUTE_SCRIPTS     := $(SETUP_SCRIPTS) flow/route.tcl flow/rail_stacks.tcl tools/layout_hooks.tcl
ECO_SCRIPTS       := $(SETUP_SCRIPTS) flow/eco.tcl tools/layout_hooks.tcl
FINAL_SCRIPTS     := $(SETUP_SCRIPTS) flow/final.tcl flow/density.tcl

SIGNOFF           ?= signoff
SIGNOFF_CONFIG    := signoff/void_engine.toml
SIGNOFF_CONFIGS   := $(SIGNOFF_CONFIG) signoff/void_engine.limits.toml signoff/void_engine.shared.toml
SIGNOFF_CORNERS   := slow_1p08V_125C fast_1p32V_m40C
ECO_LAST          := 5_4_eco

export FLOW_BUILD   = $(FLOW_DIR)
export FLOW_SDC
export FLOW_THREADS
export FLOW_DIE_AREA
export FLOW_NETLIST = $(FLOW_DIR)/1_synth.v
export FLOW_SYNC    = $(FLOW_DIR)/1_synth.sync
export FLOW_ECO_LAST = $(ECO_LAST)

.PHONY: synth floorplan place cts groute route eco final fill views check-views check-views-fault picture check-floorplan check-floorplan-fault check-clock-tree check-clock-tree-fault check-reset-timing check-reset-timing-fault \
        synth-lanes area-breakdown flow-clean FORCE

synth:      $(FLOW_DIR)/1_synth.v
floorplan:  $(FLOW_DIR)/2_floorplan.odb
place:      $(FLOW_DIR)/3_place.odb $(FLOW_REPORTS)/3_place.png
cts:        $(FLOW_DIR)/4_cts.odb
groute:     $(FLOW_DIR)/5_1_grt.odb
route:      $(FLOW_DIR)/5_2_route.odb
eco:        $(FLOW_DIR)/$(ECO_LAST).odb
final:      $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final_filled.gds $(FLOW_REPORTS)/6_final.png

# =============================================================================
# Content stamps
# =============================================================================

# A stage reruns when the content of its inputs changes, whatever the dates:
# the build folder outlives checkouts. Each stamp holds the checksum of the
# stage's files and settings, and is rewritten only when that changes.
# $(call content_stamp,stamp,files,settings)
define content_stamp
	@mkdir -p $(dir $(1))
	@test -n "$(strip $(2))"
	@{ echo '$(3)'; md5sum $(2); } | md5sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

$(FLOW_STAMPS)/synth.md5: FORCE
	@test -f $(FLOW_JSON) || { echo "flow: $(FLOW_JSON) is missing"; exit 1; }
	$(call content_stamp,$@,$(FLOW_JSON) $(RTL_FILES) $(FLOW_SDC_ALL) tools/synth.tcl,$(LANES) $(FLOW_UNITS) $(FLOW_SYNCHRONIZERS))

$(FLOW_STAMPS)/floorplan.md5: $(FLOW_DIR)/1_synth.v FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth.sync $(FLOW_SDC_ALL) $(FLOORPLAN_SCRIPTS),$(FLOW_DIE_AREA))

$(FLOW_STAMPS)/place.md5: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/1_synth.sync $(FLOW_SDC_ALL) $(PLACE_SCRIPTS),)

$(FLOW_STAMPS)/cts.md5: $(FLOW_DIR)/3_place.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/3_place.odb $(FLOW_SDC_ALL) $(CTS_SCRIPTS),)

$(FLOW_STAMPS)/groute.md5: $(FLOW_DIR)/4_cts.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/4_cts.odb $(FLOW_SDC_ALL) $(GROUTE_SCRIPTS),)

$(FLOW_STAMPS)/route.md5: $(FLOW_DIR)/5_1_grt.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/5_1_grt.odb $(FLOW_SDC_ALL) $(ROUTE_SCRIPTS),)

$(FLOW_STAMPS)/final.md5: $(FLOW_DIR)/$(ECO_LAST).odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/$(ECO_LAST).odb $(FLOW_SDC_ALL) $(FINAL_SCRIPTS),)

# =============================================================================
# Synthesis
# =============================================================================

# $(call synthesize,folder,lanes)
define synthesize
	@mkdir -p $(1)/logs $(1)/reports
	SYNTH_TOP=$(FLOW_DESIGN) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_LANES=$(2) SYNTH_SDC=$(FLOW_SDC) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_UNITS="$(FLOW_UNITS)" SYNTH_SYNCHRONIZERS="$(FLOW_SYNCHRONIZERS)" \
	SYNTH_NETLIST=$(1)/1_synth.v.new SYNTH_SYNCHRONIZER_LIST=$(1)/1_synth.sync SYNTH_REPORTS=$(1)/reports \
	$(call synth_command,$(1)/logs/1_synth.log) || { tail -20 $(1)/logs/1_synth.log; exit 1; }
	mv $(1)/1_synth.v.new $(1)/1_synth.v
endef

$(FLOW_DIR)/1_synth.v: $(FLOW_STAMPS)/synth.md5
	$(call synthesize,$(FLOW_DIR),$(LANES))
	@cat $(FLOW_REPORTS)/synth_area.rpt

$(FLOW_DIR)/1_synth.sync: $(FLOW_DIR)/1_synth.v

# Cells, flops and area by unit at each lane count that the plan allows.
LANES_REPORTS := $(foreach lanes,$(LANES_COMPARED),$(FLOW_DIR)/lanes_$(lanes)/reports/synth_area.rpt)

$(FLOW_DIR)/lanes_%/reports/synth_area.rpt: $(FLOW_STAMPS)/synth.md5
	$(call synthesize,$(FLOW_DIR)/lanes_$*,$*)

synth-lanes: $(LANES_REPORTS)
	@mkdir -p $(FLOW_REPORTS)
	cat $^ > $(FLOW_REPORTS)/synth_area_lanes.rpt
	@cat $(FLOW_REPORTS)/synth_area_lanes.rpt

# =============================================================================
# Layout
# =============================================================================

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.md5
	@mkdir -p $(FLOW_LOGS)
	$(call layout_command,flow/floorplan.tcl,$(FLOW_LOGS)/2_floorplan.log) || { tail -20 $(FLOW_LOGS)/2_floorplan.log; exit 1; }

$(FLOW_DIR)/3_place.odb: $(FLOW_STAMPS)/place.md5
	@mkdir -p $(FLOW_LOGS)
	$(call layout_command,flow/place.tcl,$(FLOW_LOGS)/3_place.log) || { tail -20 $(FLOW_LOGS)/3_place.log; exit 1; }
	@cat $(FLOW_REPORTS)/3_place_density.rpt $(FLOW_REPORTS)/3_place_mouths.rpt
	@head -3 $(FLOW_REPORTS)/3_place_timing.rpt

$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_STAMPS)/cts.md5
	@mkdir -p $(FLOW_LOGS)
	$(call layout_command,flow/cts.tcl,$(FLOW_LOGS)/4_cts.log) || { tail -20 $(FLOW_LOGS)/4_cts.log; exit 1; }

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_STAMPS)/groute.md5
	@mkdir -p $(FLOW_LOGS)
	$(call layout_command,flow/groute.tcl,$(FLOW_LOGS)/5_1_grt.log) || { tail -20 $(FLOW_LOGS)/5_1_grt.log; exit 1; }
	@grep -E '^global route:' $(FLOW_LOGS)/5_1_grt.log
	@head -4 $(FLOW_REPORTS)/5_1_grt_timing.rpt

$(FLOW_DIR)/5_2_route.odb: $(FLOW_STAMPS)/route.md5
	@mkdir -p $(FLOW_LOGS)
	$(call layout_command,flow/route.tcl,$(FLOW_LOGS)/5_2_route.log) || { tail -20 $(FLOW_LOGS)/5_2_route.log; exit 1; }
	@grep -E '^(global route|route):' $(FLOW_LOGS)/5_2_route.log

$(FLOW_DIR)/5_2_route.def: $(FLOW_DIR)/5_2_route.odb

# =============================================================================
# ECO on sign-off's parasitics
# =============================================================================

# Sign-off extracts the routed design itself, with more capacitance at the
# slow corner than the flow's extraction reads. An ECO round takes sign-off's
# parasitics of its input stage, from a run of the parasitics check alone,
# and repairs that database on them. The router moves some nets beside the
# changed ones, so a second round repairs what the first one's wiring broke.
# $(call eco_spef,input)
eco_spef = $(foreach corner,$(SIGNOFF_CORNERS),$(FLOW_DIR)/$(1)_signoff/parasitics/$(corner).spef)

# $(call signoff_parasitics,stage)
define signoff_parasitics
$(FLOW_STAMPS)/$(1)_parasitics.md5: $(FLOW_DIR)/$(1).def FORCE
	$$(call content_stamp,$$@,$(FLOW_DIR)/$(1).def $(SIGNOFF_CONFIGS),$(SIGNOFF_CORNERS))

$(call eco_spef,$(1)) &: $(FLOW_STAMPS)/$(1)_parasitics.md5
	@mkdir -p $(FLOW_LOGS)
	rm -f $(call eco_spef,$(1))
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D layout=$(FLOW_DIR)/$(1).def -j $(FLOW_THREADS) --only parasitics \
	  --out $(FLOW_DIR)/$(1)_signoff > $(FLOW_LOGS)/$(1)_parasitics.log 2>&1 || { tail -20 $(FLOW_LOGS)/$(1)_parasitics.log; exit 1; }
	@for file in $(call eco_spef,$(1)); do test -s $$$$file || { echo "parasitics: sign-off wrote no $$$$file"; exit 1; }; done
endef

# $(call eco_round,input,output)
define eco_round
$(call signoff_parasitics,$(1))

$(FLOW_STAMPS)/$(2).md5: $(FLOW_DIR)/$(1).odb $(call eco_spef,$(1)) FORCE
	$$(call content_stamp,$$@,$(FLOW_DIR)/$(1).odb $(FLOW_STAMPS)/$(1)_parasitics.md5 $(FLOW_SDC_ALL) $(ECO_SCRIPTS),)

$(FLOW_DIR)/$(2).odb: $(FLOW_STAMPS)/$(2).md5
	@mkdir -p $(FLOW_LOGS)
	FLOW_ECO_INPUT=$(1) FLOW_ECO_OUTPUT=$(2) FLOW_ECO_PARASITICS=$(FLOW_DIR)/$(1)_signoff/parasitics \
	$$(call layout_command,flow/eco.tcl,$(FLOW_LOGS)/$(2).log) || { tail -20 $(FLOW_LOGS)/$(2).log; exit 1; }
	@grep -E '^eco:' $(FLOW_LOGS)/$(2).log
	@cat $(FLOW_REPORTS)/$(2).rpt

$(FLOW_DIR)/$(2).def: $(FLOW_DIR)/$(2).odb
endef

$(eval $(call eco_round,5_2_route,5_3_eco))
$(eval $(call eco_round,5_3_eco,$(ECO_LAST)))

$(FLOW_DIR)/6_final.odb: $(FLOW_STAMPS)/final.md5
	@mkdir -p $(FLOW_LOGS)
	$(call layout_command,flow/final.tcl,$(FLOW_LOGS)/6_final.log) || { tail -20 $(FLOW_LOGS)/6_final.log; exit 1; }
	@head -4 $(FLOW_REPORTS)/6_final_timing.rpt

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.sdc: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds.py
	STREAM_DEF=$(FLOW_DIR)/6_final.def STREAM_GDS=$@.new STREAM_TOP=$(FLOW_DESIGN) \
	$(call stream_command,flow/gds.py,$(FLOW_LOGS)/6_final_gds.log) || { tail -20 $(FLOW_LOGS)/6_final_gds.log; exit 1; }
	mv $@.new $@
	@tail -1 $(FLOW_LOGS)/6_final_gds.log

# Metal, Activ and GatPoly fill in the top cell of a copy of the merged GDS;
# the filled GDS is the one that sign-off reads.
fill: $(FLOW_DIR)/6_final_filled.gds

$(FLOW_DIR)/6_final_filled.gds: $(FLOW_DIR)/6_final.gds flow/fill.py
	FILL_INPUT=$< FILL_OUTPUT=$(FLOW_DIR)/6_final_filled.new.gds FILL_TOP=$(FLOW_DESIGN) FILL_THREADS=$(FLOW_THREADS) \
	$(call stream_command,flow/fill.py,$(FLOW_LOGS)/6_final_fill.log) || { tail -20 $(FLOW_LOGS)/6_final_fill.log; exit 1; }
	mv $(FLOW_DIR)/6_final_filled.new.gds $@
	@tail -1 $(FLOW_LOGS)/6_final_fill.log

# =============================================================================
# Hand-off views
# =============================================================================

# Every view comes from the folder's final database alone, so that a
# revision made by an ECO gets its views the same way:
#   make views FLOW_DIR=build/void_engine_b VIEWS_ODB=build/void_engine_b/7_final.odb
# The files take the folder's name and the cell keeps the design's.
VIEWS_ODB     ?= $(FLOW_DIR)/6_final.odb
VIEWS_NAME    ?= $(notdir $(FLOW_DIR))
VIEWS_DIR     := $(FLOW_DIR)/views
VIEWS_WORK    := $(FLOW_DIR)/views_work
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift
VIEWS_BASE    := $(VIEWS_DIR)/$(VIEWS_NAME)
VIEWS_LOG      = $(FLOW_LOGS)/views_$(1).log

# Wire capacitance of each corner against the nominal extraction, as sign-off
# extracts the slow corner at maximum and the fast at minimum RC.
VIEWS_CAP_slow    := 1.12
VIEWS_CAP_typical := 1.00
VIEWS_CAP_fast    := 0.88

VIEWS_FILES := $(VIEWS_BASE).gds $(VIEWS_BASE).lef $(VIEWS_BASE).v \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).lib $(VIEWS_BASE)_$(corner).spef) \
               $(foreach mode,$(VIEWS_MODES),$(VIEWS_BASE)_$(mode).sdc)

views: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES)

views_session = VIEW_ODB=$(VIEWS_ODB) VIEW_DIR=$(VIEWS_DIR) VIEW_WORK=$(VIEWS_WORK) VIEW_NAME=$(VIEWS_NAME) $(1) \
	$(call layout_command,flow/views.tcl,$(call VIEWS_LOG,$(2))) || { tail -20 $(call VIEWS_LOG,$(2)); exit 1; }

# Netlist, DEF and nominal parasitics
$(VIEWS_BASE).v: $(VIEWS_ODB) flow/views.tcl flow/config.tcl
	@mkdir -p $(FLOW_LOGS) $(VIEWS_WORK)
	$(call views_session,VIEW_STEP=export,export)

$(VIEWS_WORK)/$(VIEWS_NAME).def $(VIEWS_WORK)/$(VIEWS_NAME)_nominal.spef: $(VIEWS_BASE).v

$(VIEWS_BASE)_%.spef: $(VIEWS_WORK)/$(VIEWS_NAME)_nominal.spef flow/spef_scale.awk
	awk -v scale=$(VIEWS_CAP_$*) -f flow/spef_scale.awk $< > $@.new
	mv $@.new $@

# Layout, streamed and filled as in the final stage
$(VIEWS_WORK)/$(VIEWS_NAME).gds: $(VIEWS_WORK)/$(VIEWS_NAME).def flow/gds.py
	STREAM_DEF=$< STREAM_GDS=$@.new STREAM_TOP=$(FLOW_DESIGN) \
	$(call stream_command,flow/gds.py,$(call VIEWS_LOG,gds)) || { tail -20 $(call VIEWS_LOG,gds); exit 1; }
	mv $@.new $@

$(VIEWS_BASE).gds: $(VIEWS_WORK)/$(VIEWS_NAME).gds flow/fill.py
	FILL_INPUT=$< FILL_OUTPUT=$@.new.gds FILL_TOP=$(FLOW_DESIGN) FILL_THREADS=$(FLOW_THREADS) \
	$(call stream_command,flow/fill.py,$(call VIEWS_LOG,fill)) || { tail -20 $(call VIEWS_LOG,fill); exit 1; }
	mv $@.new.gds $@

$(VIEWS_BASE).lef: $(VIEWS_ODB) flow/views.tcl
	@mkdir -p $(FLOW_LOGS)
	$(call views_session,VIEW_STEP=abstract,abstract)

# Constraints of each mode, written out whole at the slow corner
$(VIEWS_BASE)_%.sdc: $(VIEWS_ODB) $(VIEWS_BASE)_slow.spef $(FLOW_SDC_ALL) flow/views.tcl
	$(call views_session,VIEW_STEP=sdc VIEW_CORNER=slow VIEW_SPEF=$(VIEWS_BASE)_slow.spef \
	  VIEW_SDC=constraints/void_engine_$*.sdc VIEW_OUTPUT=$@,sdc_$*)

# The timing models read the functional constraints without their driving
# cells, since a model would count the clock port's driver into every arc.
$(VIEWS_WORK)/$(VIEWS_NAME)_func_undriven.sdc: $(VIEWS_BASE)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_BASE)_%.lib: $(VIEWS_ODB) $(VIEWS_BASE)_%.spef $(VIEWS_WORK)/$(VIEWS_NAME)_func_undriven.sdc flow/views.tcl
	$(call views_session,VIEW_STEP=model VIEW_CORNER=$* VIEW_SPEF=$(VIEWS_BASE)_$*.spef \
	  VIEW_SDC=$(VIEWS_WORK)/$(VIEWS_NAME)_func_undriven.sdc VIEW_OUTPUT=$@,model_$*)

# =============================================================================
# Views read back
# =============================================================================

# The abstract's pins must equal the DEF's, and the timing models' port arcs
# must give sign-off's setup slack at the named ports within the tolerance.
# The sign-off run times the same layout, with its slack and clock checks:
#   signoff run signoff/void_engine.toml --only slack,clocks --out build/signoff/views_probe
VIEWS_SIGNOFF   ?= build/signoff/views_probe
VIEWS_PORTS     ?= vin_valid,vin_data[1],rec_tready,apb_paddr[8],vin_ready,mask_data[0],rec_tdata[63],apb_prdata[0],irq
VIEWS_TOLERANCE ?= 0.1
VIEWS_SIGNOFF_slow    := slow_1p08V_125C
VIEWS_SIGNOFF_typical := typ_1p20V_25C
VIEWS_SIGNOFF_fast    := fast_1p32V_m40C

VIEWS_CHECKED := $(VIEWS_WORK)/$(VIEWS_NAME).def $(VIEWS_BASE)_func.sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).lib)
views_check = $(PYTHON) tests/check_views.py --cell $(FLOW_DESIGN) --lef $(1) --def $(VIEWS_WORK)/$(VIEWS_NAME).def \
	--sdc $(VIEWS_BASE)_func.sdc --signoff $(VIEWS_SIGNOFF) --ports '$(VIEWS_PORTS)' --tolerance $(VIEWS_TOLERANCE) \
	$(foreach corner,$(VIEWS_CORNERS),--model $(VIEWS_SIGNOFF_$(corner))=$(VIEWS_BASE)_$(corner).lib)

check-views: $(VIEWS_BASE).lef $(VIEWS_CHECKED)
	@mkdir -p $(FLOW_LOGS)
	$(call views_check,$(VIEWS_BASE).lef) > $(FLOW_LOGS)/check_views.log 2>&1 || status=$$?; \
	cat $(FLOW_LOGS)/check_views.log; exit $${status:-0}

# The check must fail on a copy of the abstract with one voxel input pin
# moved a track along the west edge.
check-views-fault: $(VIEWS_BASE).lef $(VIEWS_CHECKED)
	@mkdir -p $(FLOW_LOGS)
	$(PYTHON) tests/cases/broken_abstract.py $(VIEWS_BASE).lef $(VIEWS_WORK)/broken.lef 'vin_data[5]' y 0.84
	status=0; $(call views_check,$(VIEWS_WORK)/broken.lef) > $(FLOW_LOGS)/check_views_fault.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|PASS|check_views)' $(FLOW_LOGS)/check_views_fault.log; \
	grep -q '^FAIL pin vin_data\[5\]' $(FLOW_LOGS)/check_views_fault.log || { echo "check-views-fault: the moved pin passed"; exit 1; }; \
	test $$status -ne 0 && echo "check-views-fault: the check failed on the broken copy, as it must"

$(FLOW_REPORTS)/6_final.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_PNG=$@ \
	$(call view_command,flow/picture.tcl,$(FLOW_LOGS)/6_final_picture.log)

$(FLOW_REPORTS)/3_place.png: $(FLOW_DIR)/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_PNG=$@ \
	$(call view_command,flow/picture.tcl,$(FLOW_LOGS)/3_place_picture.log)

picture: $(FLOW_REPORTS)/3_place.png

# =============================================================================
# Checks
# =============================================================================

check-floorplan: $(FLOW_DIR)/3_place.odb
	status=0; CHECK_ODB=$(FLOW_DIR)/3_place.odb CHECK_SYNC=$(FLOW_SYNC) \
	$(call check_command,tests/check_floorplan.tcl,$(FLOW_LOGS)/check_floorplan.log) || status=$$?; \
	grep -E '^(PASS|FAIL|check_floorplan)' $(FLOW_LOGS)/check_floorplan.log; exit $$status

# The check must fail on a copy with a turned macro, a pin on the wrong edge,
# a blockage over the revision-B strip and a flop out of its chain.
check-floorplan-fault: $(FLOW_DIR)/3_place.odb
	CHECK_ODB=$(FLOW_DIR)/3_place.odb BROKEN_ODB=$(FLOW_DIR)/broken/3_place.odb \
	$(call layout_command,tests/cases/broken_floorplan.tcl,$(FLOW_LOGS)/broken_floorplan.log)
	status=0; CHECK_ODB=$(FLOW_DIR)/broken/3_place.odb CHECK_SYNC=$(FLOW_SYNC) FLOW_BUILD=$(FLOW_DIR)/broken \
	$(call check_command,tests/check_floorplan.tcl,$(FLOW_LOGS)/check_floorplan_fault.log) || status=$$?; \
	grep -E '^(PASS|FAIL|check_floorplan)' $(FLOW_LOGS)/check_floorplan_fault.log; \
	for item in macro_orientation pin_sides revision_b_strip scan_chains; do \
	  grep -q "^FAIL $$item" $(FLOW_LOGS)/check_floorplan_fault.log || { echo "check-floorplan-fault: $$item passed"; exit 1; }; \
	done; \
	test $$status -ne 0 && echo "check-floorplan-fault: the check failed on the broken copy, as it must"

# The clock check reads the tree's database with the placement estimate, or
# with CLOCK_CHECK_STAGE=6_final the routed one with sign-off's slow-corner
# parasitics of that stage, the wire load that sign-off times it with.
CLOCK_CHECK_STAGE ?= 4_cts
CLOCK_CHECK_SPEF   = $(if $(filter 4_cts,$(CLOCK_CHECK_STAGE)),,$(firstword $(call eco_spef,$(CLOCK_CHECK_STAGE))))

$(eval $(call signoff_parasitics,6_final))

check-clock-tree: $(FLOW_DIR)/$(CLOCK_CHECK_STAGE).odb $(CLOCK_CHECK_SPEF)
	status=0; CHECK_ODB=$(FLOW_DIR)/$(CLOCK_CHECK_STAGE).odb CHECK_SPEF=$(CLOCK_CHECK_SPEF) \
	$(call check_command,tests/check_clock_tree.tcl,$(FLOW_LOGS)/check_clock_tree.log) || status=$$?; \
	grep -E '^(PASS|FAIL|check_clock_tree|vclk|pclk|clock)' $(FLOW_LOGS)/check_clock_tree.log; exit $$status

# Reset timing that sign-off does not time, on the routed layout with
# sign-off's slow-corner parasitics: clocked clears through their clear-to-
# output arcs into registers they do not clear, the two orders that the
# clock link needs, and each reset pin's assertion times for the records.
RESET_TIMING_SPEF ?= $(firstword $(call eco_spef,6_final))

check-reset-timing: $(FLOW_DIR)/6_final.odb $(RESET_TIMING_SPEF)
	status=0; CHECK_ODB=$(FLOW_DIR)/6_final.odb CHECK_SPEF=$(RESET_TIMING_SPEF) \
	REPORT=$(FLOW_REPORTS)/check_reset_timing.txt \
	$(call check_command,tests/check_reset_timing.tcl,$(FLOW_LOGS)/check_reset_timing.log) || status=$$?; \
	grep -E '^(PASS|FAIL|check_reset_timing)' $(FLOW_LOGS)/check_reset_timing.log; exit $$status

# The reset timing check must fail both orders on a copy whose link
# synchronizers see the combined reset late.
check-reset-timing-fault: $(FLOW_DIR)/6_final.odb $(RESET_TIMING_SPEF)
	CHECK_ODB=$(FLOW_DIR)/6_final.odb BROKEN_ODB=$(FLOW_DIR)/broken/6_final.odb \
	$(call layout_command,tests/cases/broken_reset_timing.tcl,$(FLOW_LOGS)/broken_reset_timing.log)
	status=0; CHECK_ODB=$(FLOW_DIR)/broken/6_final.odb CHECK_SPEF=$(RESET_TIMING_SPEF) FLOW_BUILD=$(FLOW_DIR)/broken \
	REPORT=$(FLOW_DIR)/broken/check_reset_timing.txt \
	$(call check_command,tests/check_reset_timing.tcl,$(FLOW_LOGS)/check_reset_timing_fault.log) || status=$$?; \
	grep -E '^(PASS|FAIL|check_reset_timing)' $(FLOW_LOGS)/check_reset_timing_fault.log; \
	for item in link_order commit_order; do \
	  grep -q "^FAIL $$item" $(FLOW_LOGS)/check_reset_timing_fault.log || { echo "check-reset-timing-fault: $$item passed"; exit 1; }; \
	done; \
	test $$status -ne 0 && echo "check-reset-timing-fault: the check failed on the broken copy, as it must"

# The check must fail on a copy whose label bank is clocked 2 ns late.
check-clock-tree-fault: $(FLOW_DIR)/4_cts.odb
	CHECK_ODB=$(FLOW_DIR)/4_cts.odb BROKEN_ODB=$(FLOW_DIR)/broken/4_cts.odb \
	$(call layout_command,tests/cases/broken_clock_tree.tcl,$(FLOW_LOGS)/broken_clock_tree.log)
	status=0; CHECK_ODB=$(FLOW_DIR)/broken/4_cts.odb FLOW_BUILD=$(FLOW_DIR)/broken \
	$(call check_command,tests/check_clock_tree.tcl,$(FLOW_LOGS)/check_clock_tree_fault.log) || status=$$?; \
	grep -E '^(PASS|FAIL|check_clock_tree)' $(FLOW_LOGS)/check_clock_tree_fault.log; \
	for item in insertion_vclk skew_vclk; do \
	  grep -q "^FAIL $$item" $(FLOW_LOGS)/check_clock_tree_fault.log || { echo "check-clock-tree-fault: $$item passed"; exit 1; }; \
	done; \
	test $$status -ne 0 && echo "check-clock-tree-fault: the check failed on the broken copy, as it must"

# =============================================================================
# Area breakdown
# =============================================================================

# Standard-cell area of each stage by master and purpose. Another build's
# databases are read with AREA_SOURCE=FOLDER; give each source its own
# AREA_DIR, since the lists are remade only when they are older than the
# databases.
AREA_SOURCE ?= $(FLOW_DIR)
AREA_STAGES ?= 1_synth 2_floorplan 3_place 4_cts 5_1_grt 5_2_route 5_3_eco $(ECO_LAST) 6_final
AREA_DIR    ?= $(FLOW_REPORTS)/area

# $(call area_session,stage,log)
area_session = AREA_SOURCE=$(AREA_SOURCE) AREA_DIR=$(AREA_DIR) AREA_STAGE=$(1) AREA_STAGES="$(AREA_STAGES)" \
	$(call layout_command,flow/area_breakdown.tcl,$(2)) || { tail -20 $(2); exit 1; }

$(AREA_DIR)/1_synth.cells: $(AREA_SOURCE)/1_synth.v flow/area_breakdown.tcl
	@mkdir -p $(AREA_DIR)
	$(call area_session,1_synth,$(AREA_DIR)/1_synth.log)

$(AREA_DIR)/%.cells: $(AREA_SOURCE)/%.odb flow/area_breakdown.tcl
	@mkdir -p $(AREA_DIR)
	$(call area_session,$*,$(AREA_DIR)/$*.log)

area-breakdown: $(foreach stage,$(AREA_STAGES),$(AREA_DIR)/$(stage).cells)
	$(call area_session,report,$(AREA_DIR)/report.log)
	@cat $(AREA_DIR)/area_breakdown.rpt

flow-clean:
	rm -rf $(FLOW_DIR)
