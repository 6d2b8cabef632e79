# ---------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points
# ---------------------------------------------------------------------------
SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/void_engine.toml
BUILD      := build

.PHONY: all cases check-cases test test-signoff test-flow test-verify test-floorplan ci signoff signoff-quick early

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

test: check-cases test-signoff test-flow test-verify

test-signoff:
	$(SIGNOFF) run $(CONFIG) --only $(TEST_CHECKS) --out $(BUILD)/signoff/test

# The routed design is judged by sign-off's checks of constraints, macros,
# supplies, routing and slack; a miss passes only while signoff/pending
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
test-verify:
	$(MAKE) four-state
	$(MAKE) scan-flush SCAN_STAGE=6_final
	$(MAKE) eqcheck EQCHECK_STAGE=6_final

# A failing floorplan item passes here only while signoff/pending lists it
# as floorplan.ITEM; a check that stops without naming its failures fails.
FLOORPLAN_LOG := $(BUILD)/void_engine/logs/check_floorplan.log

test-floorplan:
	status=0; $(MAKE) --no-print-directory check-floorplan || status=$$?; \
	failed=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(FLOORPLAN_LOG)); \
	if [ $$status -ne 0 ] && [ -z "$$failed" ]; then echo "floorplan check stopped"; exit 1; fi; \
	for item in $$failed; do \
	  grep -q "^floorplan\.$$item[[:space:]]" signoff/pending || { echo "floorplan check: $$item fails and is not pending"; exit 1; }; \
	  echo "floorplan check: $$item fails, listed in signoff/pending"; \
	done

signoff: final
	$(SIGNOFF) run $(CONFIG)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci:
	bash .ci/run

include flow.mk
include verify.mk
include eco/eco.mk
