# ---------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points
# ---------------------------------------------------------------------------
SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/void_engine.toml
BUILD      := build

.PHONY: all cases check-cases test test-rtl test-layout test-routed-netlist test-signoff test-flow test-verify test-floorplan test-reset-timing ci signoff signoff-quick early

all: place

# ---------------------------------------------------------------------------
# Reference model and cases
# ---------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
signoff-quick:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/quick

early: $(BUILD)/void_engine/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/void_engine/3_place.def

# ---------------------------------------------------------------------------
# Tests: the README's test command is 'make test'
# ---------------------------------------------------------------------------
TEST_CHECKS ?= lock,design,bench,mutants,coverage

# The RTL checks run beside the flow, and the checks of the routed netlist
# beside each other once it is built.
test: check-cases
	$(MAKE) --no-print-directory -j2 -Otarget test-rtl test-layout

test-rtl: test-signoff four-state unit merge-channel bench-lanes8 slice-interval

test-layout: test-flow
	$(MAKE) --no-print-directory -j2 -Otarget test-routed-netlist test-reset-timing SCAN_STAGE=6_final EQUIVALENCE_STAGE=6_final

test-routed-netlist: scan-flush equivalence

test-signoff:
	$(SIGNOFF) run $(CONFIG) --only $(TEST_CHECKS) --out $(BUILD)/signoff/test

# The routed design is judged by sign-off's checks of constraints, macros,
# supplies, routing and slack; a miss passes only while tb/pending
# lists it.
FLOW_CHECKS ?= sdc,constrained,exceptions,placement,macros,grid,routing,antenna,slack

test-flow:
	$(MAKE) place
	$(MAKE) test-floorplan
	$(MAKE) early
	$(MAKE) final
	$(SIGNOFF) run $(CONFIG) --only $(FLOW_CHECKS) --out $(BUILD)/signoff/flow

# The project's own checks on the RTL and on the routed netlist: no control
# output unknown after reset, every scan chain shifts, and the routed netlist
# is proved equal to the RTL.
test-verify: four-state
	$(MAKE) --no-print-directory -j2 -Otarget test-routed-netlist SCAN_STAGE=6_final EQUIVALENCE_STAGE=6_final


# A failing floorplan item passes here only while tb/pending lists it
# as floorplan.ITEM; a check that stops without naming its failures fails.
FLOORPLAN_LOG := $(BUILD)/void_engine/logs/check_floorplan.log

# $(call listed_misses,log,pending prefix,check name), after status=...
define listed_misses
failed=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(1)); \
if [ $$status -ne 0 ] && [ -z "$$failed" ]; then echo "$(3) stopped"; exit 1; fi; \
for item in $$failed; do \
  grep -q "^$(2)\.$$item[[:space:]]" tb/pending || { echo "$(3): $$item fails and is not pending"; exit 1; }; \
  echo "$(3): $$item fails, listed in tb/pending"; \
done
endef

test-floorplan:
	status=0; $(MAKE) --no-print-directory check-floorplan || status=$$?; \
	$(call listed_misses,$(FLOORPLAN_LOG),floorplan,floorplan check)

# The reset timing check reads the parasitics of sign-off's flow checks. A
# failing item passes here only while tb/pending lists it as
# check_reset_timing.ITEM.
RESET_TIMING_LOG := $(BUILD)/void_engine/logs/check_reset_timing.log

test-reset-timing:
	status=0; $(MAKE) --no-print-directory check-reset-timing \
	  RESET_TIMING_SPEF=$(BUILD)/signoff/flow/parasitics/$(firstword $(SIGNOFF_CORNERS)).spef || status=$$?; \
	$(call listed_misses,$(RESET_TIMING_LOG),check_reset_timing,reset timing check)

# ---------------------------------------------------------------------------
# Release: both revisions rebuilt, signed off, and the project's own checks
# ---------------------------------------------------------------------------
# Every step runs, whatever the ones before it gave, unless a step that it
# needs failed: it then fails without running, and its log says which. Each
# leaves its log in build/release. Sign-off prints its verdict; SIGNOFF OPEN
# is not signed off, though the command ends without an error.
RELEASE_DIR    := $(BUILD)/release
REVISION_B_VIEWS = FLOW_DIR=$(REVISION_B_DIR) VIEWS_ODB=$(REVISION_B_DIR)/$(REVISION_B_STAGE).odb
RELEASE_BUILDS := layout-a views-build-a layout-b views-build-b
RELEASE_CHECKS := signoff-a signoff-b floorplan four-state scan-flush-a scan-flush-b \
                  equivalence-a equivalence-b clock-tree-a clock-tree-b reset-timing-a revision-b \
                  views-a views-b

# Steps that each step needs
RELEASE_NEEDS_views-build-a := layout-a
RELEASE_NEEDS_layout-b      := layout-a
RELEASE_NEEDS_views-build-b := layout-b
RELEASE_NEEDS_signoff-a     := layout-a
RELEASE_NEEDS_signoff-b     := layout-b
RELEASE_NEEDS_floorplan     := layout-a
RELEASE_NEEDS_scan-flush-a  := layout-a
RELEASE_NEEDS_scan-flush-b  := layout-b
RELEASE_NEEDS_equivalence-a := layout-a
RELEASE_NEEDS_equivalence-b := layout-b
RELEASE_NEEDS_clock-tree-a  := layout-a
RELEASE_NEEDS_clock-tree-b  := layout-b
RELEASE_NEEDS_reset-timing-a := layout-a
RELEASE_NEEDS_revision-b    := layout-b
RELEASE_NEEDS_views-a       := views-build-a
RELEASE_NEEDS_views-b       := views-build-b

.PHONY: $(addprefix release-,$(RELEASE_BUILDS) $(RELEASE_CHECKS))

# $(call release_step,step): runs release-STEP into its log and prints one
# line; $$failed holds the steps that failed so far.
define release_step
blocked=""; \
for need in $(RELEASE_NEEDS_$(1)); do case "$$failed" in *" $$need "*) blocked="$$blocked $$need";; esac; done; \
if [ -n "$$blocked" ]; then \
  echo "not run: needs$$blocked, which failed" > $(RELEASE_DIR)/$(1).log; result="FAIL, not run: needs$$blocked"; \
elif $(MAKE) --no-print-directory release-$(1) > $(RELEASE_DIR)/$(1).log 2>&1; then \
  result=pass; \
else \
  result=FAIL; \
fi; \
verdict=$$(grep -E '^SIGNOFF ' $(RELEASE_DIR)/$(1).log | tail -1 || true); \
echo "release $(1): $$result$${verdict:+, $$verdict}"; \
if [ "$$result" != pass ]; then \
  failed="$${failed}$(1) "; status=1; \
  [ -n "$$blocked" ] || tail -5 $(RELEASE_DIR)/$(1).log | sed 's/^/    /'; \
fi;
endef

signoff:
	@rm -rf $(RELEASE_DIR)
	@mkdir -p $(RELEASE_DIR)
	@status=0; failed=" "; \
	$(foreach step,$(RELEASE_BUILDS) $(RELEASE_CHECKS),$(call release_step,$(step))) \
	exit $$status

release-layout-a:
	$(MAKE) final

release-views-build-a:
	$(MAKE) views

release-layout-b:
	$(MAKE) revision-b

release-views-build-b:
	$(MAKE) views $(REVISION_B_VIEWS)

# The release's figures are written to runs/signoff.csv, which is committed
# after the run. A whole sign-off on 15 tasks ran out of the machine's 47 GB
# twice, and on six it left 0.9 GB free while its DRC and LVS ran together,
# so its tasks are held to four.
SIGNOFF_JOBS ?= 4

release-signoff-a:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record

release-signoff-b:
	$(SIGNOFF) run signoff/void_engine_b.toml -j $(SIGNOFF_JOBS) --record

release-floorplan: test-floorplan

release-four-state: four-state

release-scan-flush-a:
	$(MAKE) scan-flush SCAN_STAGE=6_final

release-scan-flush-b:
	$(MAKE) scan-flush SCAN_STAGE=b_$(REVISION_B_STAGE) SCAN_ODB=$(REVISION_B_DIR)/$(REVISION_B_STAGE).odb

release-equivalence-a:
	$(MAKE) equivalence EQUIVALENCE_STAGE=6_final

release-equivalence-b: equivalence-b

release-reset-timing-a:
	$(MAKE) check-reset-timing

release-clock-tree-a:
	$(MAKE) check-clock-tree CLOCK_CHECK_STAGE=6_final

release-clock-tree-b:
	@test -f $(REVISION_B_DIR)/$(REVISION_B_STAGE).odb || { echo "clock check: no database of revision B"; exit 1; }
	@mkdir -p $(REVISION_B_DIR)/logs $(REVISION_B_DIR)/reports
	$(SIGNOFF) run signoff/void_engine_b.toml -j $(FLOW_THREADS) --only parasitics --out $(REVISION_B_DIR)/final_signoff \
	  > $(REVISION_B_DIR)/logs/final_parasitics.log 2>&1 || { tail -20 $(REVISION_B_DIR)/logs/final_parasitics.log; exit 1; }
	status=0; CHECK_ODB=$(REVISION_B_DIR)/$(REVISION_B_STAGE).odb FLOW_BUILD=$(REVISION_B_DIR) \
	CHECK_SPEF=$(REVISION_B_DIR)/final_signoff/parasitics/$(firstword $(SIGNOFF_CORNERS)).spef \
	$(call check_command,tests/check_clock_tree.tcl,$(REVISION_B_DIR)/logs/check_clock_tree.log) || status=$$?; \
	grep -E '^(PASS|FAIL|check_clock_tree|vclk|pclk|clock)' $(REVISION_B_DIR)/logs/check_clock_tree.log; exit $$status

release-revision-b: check-revision-b

# The timing models are read back against the release's own sign-off runs.
release-views-a:
	$(MAKE) check-views VIEWS_SIGNOFF=$(BUILD)/signoff/void_engine

release-views-b:
	$(MAKE) check-views $(REVISION_B_VIEWS) VIEWS_SIGNOFF=$(BUILD)/signoff/void_engine_b

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci:
	bash .ci/run

include flow.mk
include verify.mk
include eco/eco.mk
