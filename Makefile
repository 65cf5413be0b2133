# ==============================================================================
# Makefile
# Build, check and hand-off targets of the block
# ==============================================================================

SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF := signoff run signoff/tical.toml -j $(THREADS)

# The flow closes the block at the 560 MS/s grade. Every SDC reads the period
# of clk_smp_a and the bound on crossings from these two variables, and the
# own checks take PERIOD_A=8.0 MAX_DELAY=8.0 for the 125 MHz level.
PERIOD_A  ?= 7.1429
MAX_DELAY ?= 7.1429
export TICAL_PERIOD_A  := $(PERIOD_A)
export TICAL_MAX_DELAY := $(MAX_DELAY)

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
include scripts/handoff.mk
include scripts/assertion_fault.mk
include scripts/power_breakdown.mk
include scripts/spare_report.mk
include eco/patch.mk
include eco/change.mk

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# The goals wait for the full run, since the die area needs the layout
mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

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

# The project's own checks run beside the sign-off run, each in its own
# folder, and a failing one stops neither, so that every miss is reported.
# Their output is kept in build/own_checks.log, one check at a time.
OWN_CHECKS := check-floorplan clock-report clock-phase reset-sim scan-sim switch-sim

signoff: finish sdf
	status=0; \
	{ for check in $(OWN_CHECKS); do echo $$check; done \
	  | xargs -P $(words $(OWN_CHECKS)) -I@ sh -c \
	    '$(MAKE) --no-print-directory @ > build/own_@.log 2>&1 && echo "signoff: make @ passed" || echo "signoff: make @ failed"' \
	  > build/own_checks.status; } & own=$$!; \
	$(SIGNOFF) --out build/signoff/tical || status=1; \
	wait $$own; \
	for check in $(OWN_CHECKS); do cat build/own_$$check.log; done > build/own_checks.log; \
	cat build/own_checks.status; \
	test "$$(grep -c '^signoff: make .* passed$$' build/own_checks.status)" = $(words $(OWN_CHECKS)) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views, their manifest and the view check are in scripts/handoff.mk
handoff: finish handoff-views view-check
