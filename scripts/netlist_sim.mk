# =============================================================================
# netlist_sim.mk
# Four-state reset and scan shift simulations of the netlist
# =============================================================================

NETLIST_SIM_NETLIST ?= build/flow/final/tical.v
NETLIST_SIM_SDF     ?= build/flow/final/tical_slow.sdf
SCAN_CHAINS         ?= build/flow/reports/scan_chains.txt
NETLIST_SIM_OUT     := build/netlist_sim
NETLIST_SIM_RUN     := scripts/netlist_run.sh

.PHONY: reset-sim reset-sim-fault scan-sim scan-sim-fault

# Icarus runs on one thread, and every step here is single-threaded. An empty
# NETLIST_SIM_SDF runs in zero delay with a small clock-to-Q on every flop.

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

reset-sim:
	$(NETLIST_SIM_RUN) reset $(NETLIST_SIM_NETLIST) "$(NETLIST_SIM_SDF)" \
	  $(NETLIST_SIM_OUT)/reset $(NETLIST_SIM_OUT)/reset_sim.txt

# The clk_smp_a enable flop of the core switch keeps its power-up X, so
# clk_core and the core domain stay unknown and reset-sim must fail on them.
reset-sim-fault:
	mkdir -p $(NETLIST_SIM_OUT)/reset_fault
	python3 tests/cases/reset_stuck_enable.py $(NETLIST_SIM_NETLIST) $(NETLIST_SIM_OUT)/reset_fault/fault.v
	if $(NETLIST_SIM_RUN) reset $(NETLIST_SIM_OUT)/reset_fault/fault.v "$(NETLIST_SIM_SDF)" \
	    $(NETLIST_SIM_OUT)/reset_fault $(NETLIST_SIM_OUT)/reset_sim_fault.txt; then \
	  echo "FAIL reset-sim-fault: reset-sim passed a stuck switch enable" | tee -a $(NETLIST_SIM_OUT)/reset_sim_fault.txt; \
	  exit 1; fi
	grep -q "^FAIL clk_core: [1-9][0-9]* unknown values" $(NETLIST_SIM_OUT)/reset_sim_fault.txt
	grep -q "^FAIL outputs:" $(NETLIST_SIM_OUT)/reset_sim_fault.txt
	@echo "PASS reset-sim-fault: reset-sim failed on the stuck switch enable" | tee -a $(NETLIST_SIM_OUT)/reset_sim_fault.txt

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

scan-sim:
	$(NETLIST_SIM_RUN) scan $(NETLIST_SIM_NETLIST) "$(NETLIST_SIM_SDF)" \
	  $(NETLIST_SIM_OUT)/scan $(NETLIST_SIM_OUT)/scan_sim.txt $(SCAN_CHAINS)

# Chain 0 skips its middle register, so scan-sim must fail on the length of
# chain 0 and on the order of the registers behind the gap.
scan-sim-fault:
	mkdir -p $(NETLIST_SIM_OUT)/scan_fault
	python3 tests/cases/scan_skip_register.py $(SCAN_CHAINS) $(NETLIST_SIM_NETLIST) $(NETLIST_SIM_OUT)/scan_fault/fault.v
	if $(NETLIST_SIM_RUN) scan $(NETLIST_SIM_OUT)/scan_fault/fault.v "$(NETLIST_SIM_SDF)" \
	    $(NETLIST_SIM_OUT)/scan_fault $(NETLIST_SIM_OUT)/scan_sim_fault.txt $(SCAN_CHAINS); then \
	  echo "FAIL scan-sim-fault: scan-sim passed a chain with a skipped register" | tee -a $(NETLIST_SIM_OUT)/scan_sim_fault.txt; \
	  exit 1; fi
	grep -q "^FAIL chain 0: .* measured $$(awk '$$1 == "chain" && $$2 == 0 {print $$4 - 1}' $(SCAN_CHAINS))$$" \
	  $(NETLIST_SIM_OUT)/scan_sim_fault.txt
	grep -q "^FAIL order:" $(NETLIST_SIM_OUT)/scan_sim_fault.txt
	test "$$(grep -c '^PASS chain' $(NETLIST_SIM_OUT)/scan_sim_fault.txt)" = 7
	@echo "PASS scan-sim-fault: scan-sim failed on the skipped register" | tee -a $(NETLIST_SIM_OUT)/scan_sim_fault.txt
