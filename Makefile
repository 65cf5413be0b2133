# ==============================================================================
# Makefile
# Build, check and hand-off targets of the block
# ==============================================================================

SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF := signoff run signoff/tical.toml -j $(THREADS)

.PHONY: all ci ci-early bench mutants early signoff handoff

all: finish

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

include model/model.mk
include flow/flow.mk
include scripts/clock_checks.mk
include scripts/switch_sim.mk
include scripts/netlist_sim.mk

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants,goals --out build/signoff/mutants

early: place
	$(SIGNOFF) --early build/flow/place/tical.odb --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The order runs the quick checks first, so a broken bench fails early.
ci: model mutants ci-flow check-floorplan ci-early

ci-early:
	$(SIGNOFF) --early build/flow/ci/tical.odb --out build/signoff/early

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

signoff: finish
	$(SIGNOFF) --out build/signoff/tical

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_DIR := build/handoff

handoff: views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/sdc
	cp $(FINAL_DIR)/tical.gds $(FINAL_DIR)/tical.lef $(FINAL_DIR)/tical.v $(HANDOFF_DIR)
	cp $(FINAL_DIR)/tical_slow.spef $(FINAL_DIR)/tical_fast.spef $(HANDOFF_DIR)
	cp $(VIEW_LIBS) $(HANDOFF_DIR)
	cp sdc/tical_func_a.sdc sdc/tical_func_b.sdc sdc/tical_shift.sdc $(HANDOFF_DIR)/sdc
	@test -r build/switch_sim/summary.txt || { echo "handoff: run make switch-sim first"; exit 1; }
	cp build/switch_sim/summary.txt $(HANDOFF_DIR)/switch_report.txt
	ls -l $(HANDOFF_DIR)
