# ==============================================================================
# switch_sim.mk
# Clock-switch netlist simulation, zero delay and SDF
# ==============================================================================

SWITCH_NETLIST     ?= build/flow/final/tical.v
SWITCH_SDF_SLOW    ?= build/flow/final/tical_slow.sdf
SWITCH_SDF_FAST    ?= build/flow/final/tical_fast.sdf
SWITCH_SEED        ?= 1
SWITCH_COUNT       ?= 100
SWITCH_RESET_EVERY ?= 5
SWITCH_TIMEOUT     ?= 1800

SWITCH_OUT := build/switch_sim
SWITCH_RUN  = scripts/switch_run.sh

.PHONY: switch-sim switch-sim-fault

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# The three runs go side by side, one simulator thread each. Every run leaves
# its status in its folder, and the summary fails any run that did not finish.
switch-sim:
	mkdir -p $(SWITCH_OUT)
	$(SWITCH_RUN) zero $(SWITCH_NETLIST) none max $(SWITCH_SEED) $(SWITCH_COUNT) \
	  $(SWITCH_RESET_EVERY) $(SWITCH_TIMEOUT) $(SWITCH_OUT) & \
	$(SWITCH_RUN) slow $(SWITCH_NETLIST) $(SWITCH_SDF_SLOW) max $(SWITCH_SEED) $(SWITCH_COUNT) \
	  $(SWITCH_RESET_EVERY) $(SWITCH_TIMEOUT) $(SWITCH_OUT) & \
	$(SWITCH_RUN) fast $(SWITCH_NETLIST) $(SWITCH_SDF_FAST) min $(SWITCH_SEED) $(SWITCH_COUNT) \
	  $(SWITCH_RESET_EVERY) $(SWITCH_TIMEOUT) $(SWITCH_OUT) & \
	wait
	python3 scripts/switch_summary.py --required $(SWITCH_COUNT) --out $(SWITCH_OUT)/summary.txt \
	  $(SWITCH_OUT)/zero $(SWITCH_OUT)/slow $(SWITCH_OUT)/fast

# ------------------------------------------------------------------------------
# Fault case
# ------------------------------------------------------------------------------

# The zero-delay run must fail on a copy whose clk_smp_a enable skips the
# falling-edge flops. A few switches are enough, because the first one from
# A to B already cuts a clk_core phase.
switch-sim-fault:
	mkdir -p $(SWITCH_OUT)/fault
	python3 tests/cases/switch_enable_bypass.py $(SWITCH_NETLIST) $(SWITCH_OUT)/fault/tical_bypass.v
	-$(SWITCH_RUN) zero $(SWITCH_OUT)/fault/tical_bypass.v none max $(SWITCH_SEED) 4 2 600 $(SWITCH_OUT)/fault
	python3 scripts/switch_summary.py --fault --required 4 --out $(SWITCH_OUT)/fault/summary.txt \
	  $(SWITCH_OUT)/fault/zero
