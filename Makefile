# ==============================================================================
# Makefile
# Build, check and hand-off targets of the block
# ==============================================================================

SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF      := signoff run signoff/tical.toml -j $(THREADS)
SIGNOFF_G560 := signoff run signoff/tical_g560.toml -j $(THREADS)

# Every SDC reads the period of clk_smp_a and the bound on crossings from
# TICAL_PERIOD_A and TICAL_MAX_DELAY. The flow closes the block at the
# 560 MS/s grade (FLOW_*), and the checks run at PERIOD_A and MAX_DELAY,
# which the 125 MHz copies of the clock checks set to 8.0 ns.
FLOW_PERIOD_A  ?= 7.1429
FLOW_MAX_DELAY ?= 7.1429
PERIOD_A       ?= $(FLOW_PERIOD_A)
MAX_DELAY      ?= $(FLOW_MAX_DELAY)
export TICAL_PERIOD_A  := $(PERIOD_A)
export TICAL_MAX_DELAY := $(MAX_DELAY)

.PHONY: all ci ci-early bench bench-g560 mutants early signoff handoff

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
include scripts/extra_bench.mk
include scripts/clocks_bench.mk
include scripts/rate_switch_fault.mk
include scripts/power_breakdown.mk
include scripts/spare_report.mk
include eco/patch.mk
include eco/change.mk

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# The grade runs the same bench at 8.0 ns, as its design description says
bench-g560:
	$(SIGNOFF_G560) --only lock,design,bench --out build/signoff/bench_g560

# The goals wait for the full run, since the die area needs the layout
mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

early: place
	$(SIGNOFF) --early build/flow/place/tical.odb --out build/signoff/early
	$(SIGNOFF_G560) --early build/flow/place/tical.odb --out build/signoff/early_g560

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The order runs the quick checks first, so a broken bench fails early.
ci: model clocks-bench rate-switch-fault mutants bench-g560 ci-flow check-floorplan change-ci ci-early

# Both levels judge the one placement, which the flow made at the grade
ci-early:
	$(SIGNOFF) --early build/flow/ci/tical.odb --out build/signoff/early
	$(SIGNOFF_G560) --early build/flow/ci/tical.odb --out build/signoff/early_g560

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

# The project's own checks run beside the two sign-off runs, each in its own
# folder, and a failing one stops none, so that every miss is reported. Their
# output is kept in build/own_checks.log, one check at a time. The clock
# checks run at both periods on the one layout, the switch simulation at
# 8.0 ns only, because its bench fixes the half period of clk_smp_a.
OWN_CHECKS := check-floorplan clock-report clock-report-125 port-registers port-registers-125 \
              clock-phase clock-phase-125 reset-sim scan-sim switch-sim

# The typical parasitics are made first: several own checks read them, and
# made by each at once their extractions raced on one file.
signoff: finish sdf $(CLOCK_TYPICAL)
	status=0; \
	{ for check in $(OWN_CHECKS); do echo $$check; done \
	  | xargs -P $(words $(OWN_CHECKS)) -I@ sh -c \
	    '$(MAKE) --no-print-directory @ > build/own_@.log 2>&1 && echo "signoff: make @ passed" || echo "signoff: make @ failed"' \
	  > build/own_checks.status; } & own=$$!; \
	$(SIGNOFF) --out build/signoff/tical || status=1; \
	$(SIGNOFF_G560) --out build/signoff/tical_g560 || status=1; \
	wait $$own; \
	for check in $(OWN_CHECKS); do cat build/own_$$check.log; done > build/own_checks.log; \
	cat build/own_checks.status; \
	test "$$(grep -c '^signoff: make .* passed$$' build/own_checks.status)" = $(words $(OWN_CHECKS)) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Clock checks at 125 MHz
# ------------------------------------------------------------------------------

# The same reports on the same layout, with clk_smp_a at 8.0 ns
AT_125 := $(MAKE) --no-print-directory PERIOD_A=8.0 MAX_DELAY=8.0

.PHONY: clock-report-125 port-registers-125 clock-phase-125

clock-report-125:
	$(AT_125) clock-report CLOCK_OUT=build/clock_report_125

port-registers-125:
	$(AT_125) port-registers CLOCK_OUT=build/clock_report_125

clock-phase-125:
	$(AT_125) clock-phase PHASE_OUT=build/clock_phase_125

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views, their manifest and the view check are in scripts/handoff.mk
handoff: finish handoff-views view-check
