# =============================================================================
# clock_checks.mk
# Clock insertion delay and skew report targets
# =============================================================================

CLOCK_ODB      ?= build/flow/final/tical.odb
CLOCK_SPEF_DIR ?= build/flow/final
CLOCK_OUT      ?= build/clock_report
CLOCK_FAULT    := $(CLOCK_OUT)/fault
CLOCK_MODES    := func_a func_b shift
CLOCK_CORNERS  := slow typical fast
# The flow writes the slow and fast parasitics; the typical ones come from
# the rule in flow/flow.mk when the report reads the flow's own folder
CLOCK_TYPICAL  := $(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/tical_typical.spef)
CLOCK_THREADS  := 4
CLOCK_TIMEOUT  := 1800

CLOCK_ENV      = TICAL_ROOT=$(CURDIR) TICAL_FLOW_DIR=$(CURDIR)/$(CLOCK_OUT) TMPDIR=/tmp
CLOCK_OPENROAD = timeout $(CLOCK_TIMEOUT) openroad -threads $(CLOCK_THREADS) -no_init -exit

.PHONY: clock-report clock-report-fault port-registers port-registers-fault

# -----------------------------------------------------------------------------
# Report runs
# -----------------------------------------------------------------------------

# $(call clock_run,odb,spef,mode,corner,report) runs one mode at one corner
# and leaves PASS, or FAIL and its reason, in the shell variable verdict. A
# run passes only with exit status 0, a final "clock: PASS" and no timer
# warning, so a crash, a time-out or a misnamed constraint fails it.
define clock_run
$(CLOCK_ENV) TICAL_THREADS=$(CLOCK_THREADS) CLOCK_ODB=$(1) CLOCK_SPEF=$(2) CLOCK_MODE=$(3) CLOCK_CORNER=$(4) \
  $(CLOCK_OPENROAD) scripts/clock_report.tcl > $(5) 2>&1; \
status=$$?; \
final=$$(grep "^clock: \(PASS\|FAIL\)" $(5) | tail -1); \
if [ $$status -eq 124 ]; then verdict="FAIL timed out after $(CLOCK_TIMEOUT) s"; \
elif grep -q "^\[WARNING STA-\|^\[ERROR" $(5); then verdict="FAIL timer warnings or errors in $(5)"; \
elif [ $$status -eq 0 ] && [ "$$final" = "clock: PASS" ]; then verdict=PASS; \
elif [ -n "$$final" ]; then verdict="FAIL $${final#clock: FAIL }"; \
else verdict="FAIL no verdict, exit status $$status"; fi
endef

# Every mode at every corner, one corner per session as sign-off reads them.
# An empty CLOCK_SPEF_DIR selects placement estimates, which the reports
# state, while a named but missing SPEF fails the run.
clock-report: $(CLOCK_TYPICAL)
	mkdir -p $(CLOCK_OUT)
	@test -r "$(CLOCK_ODB)" || { echo "clock-report: database $(CLOCK_ODB) is missing"; exit 1; }
	@failed=0; \
	{ echo "database: $(CLOCK_ODB)"; \
	  echo "spef_dir: $(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR),none (estimate_parasitics -placement))"; } \
	  > $(CLOCK_OUT)/summary.txt; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  report=$(CLOCK_OUT)/$${mode}_$$corner.txt; \
	  spef=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/tical_$$corner.spef); \
	  $(call clock_run,$(CLOCK_ODB),$$spef,$$mode,$$corner,$$report); \
	  grep "^parasitics: \|^clock: [a-z_]* [a-z]* \(core\|conf\|across\|outputs\|core_other\) \|^budget: .* \(stage=\|outputs \)" $$report \
	    >> $(CLOCK_OUT)/summary.txt; \
	  echo "run: $$mode $$corner $$verdict" | tee -a $(CLOCK_OUT)/summary.txt; \
	  [ "$$verdict" = PASS ] || failed=1; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "clock-report: PASS" | tee -a $(CLOCK_OUT)/summary.txt; \
	else echo "clock-report: FAIL" | tee -a $(CLOCK_OUT)/summary.txt; exit 1; fi

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# $(call port_run,odb,spef,mode,corner,report) fails on a crash, a time-out,
# a timer warning or a report without its closing PASS
define port_run
$(CLOCK_ENV) TICAL_THREADS=$(CLOCK_THREADS) PORT_ODB=$(1) PORT_SPEF=$(2) PORT_MODE=$(3) PORT_CORNER=$(4) \
  $(CLOCK_OPENROAD) scripts/port_registers.tcl > $(5) 2>&1; \
status=$$?; \
if [ $$status -ne 0 ] || grep -q "^\[WARNING STA-\|^\[ERROR" $(5) || ! grep -qx "port_registers: PASS" $(5); then \
  verdict="FAIL $$(grep '^port_registers: FAIL' $(5) | head -1) (exit status $$status, $(5))"; else verdict=PASS; fi
endef

# Mean clock arrival at the registers of the data ports and the largest
# departure from it, for each clock pin, mode and corner
port-registers: $(CLOCK_TYPICAL)
	mkdir -p $(CLOCK_OUT)
	@test -r "$(CLOCK_ODB)" || { echo "port-registers: database $(CLOCK_ODB) is missing"; exit 1; }
	@failed=0; rm -f $(CLOCK_OUT)/port_registers.txt; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  report=$(CLOCK_OUT)/port_registers_$${mode}_$$corner.txt; \
	  $(call port_run,$(CLOCK_ODB),$(CLOCK_SPEF_DIR)/tical_$$corner.spef,$$mode,$$corner,$$report); \
	  grep "^port_registers: [a-z_]* [a-z]* " $$report | tee -a $(CLOCK_OUT)/port_registers.txt; \
	  echo "run: $$mode $$corner $$verdict"; [ "$$verdict" = PASS ] || failed=1; \
	done; done; \
	[ $$failed -eq 0 ] && echo "port-registers: PASS" || { echo "port-registers: FAIL"; exit 1; }

# The report must fail, and name the pin, on a copy of the design whose
# cor_valid register is clocked from an undriven net
PORT_FAULT_PIN := u_correct.cor_valid$$_DFF_PN0_/CLK
port-registers-fault:
	mkdir -p $(CLOCK_FAULT)
	@test -r "$(CLOCK_ODB)" || { echo "port-registers-fault: database $(CLOCK_ODB) is missing"; exit 1; }
	$(CLOCK_ENV) TICAL_IN_ODB=$(CLOCK_ODB) TICAL_OUT_ODB=$(CLOCK_FAULT)/port_off_tree.odb CLOCK_FAULT_PIN='$(PORT_FAULT_PIN)' \
	  $(CLOCK_OPENROAD) tests/cases/clock_leaf_off_tree.tcl > $(CLOCK_FAULT)/plant_port_off_tree.log 2>&1
	@$(call port_run,$(CLOCK_FAULT)/port_off_tree.odb,,func_a,slow,$(CLOCK_FAULT)/port_off_tree.txt); \
	echo "port off tree: $$verdict"; \
	case "$$verdict" in "FAIL port_registers: FAIL "'$(PORT_FAULT_PIN)'" has 0 clocks"*) \
	  echo "port-registers-fault: the report failed on the unclocked port register, as it must";; \
	  *) echo "port-registers-fault: the report did not fail on "'$(PORT_FAULT_PIN)'; exit 1;; esac

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# The check must fail on five copies of the design in func_a at the slow
# corner. The first two are planted at the latest core sink of a clean run:
#   clock_delay_chain.odb    eight sg13g2_dlygate4sd3_1 ahead of that leaf
#   clock_leaf_off_tree.odb  that leaf moved to an undriven net
#   clock_early_sram.odb     CLOCK_SRAM_PIN moved to the net below the trunk
#   clock_weak_output.odb    the CLOCK_OUTPUT_LEVELS clock buffers ahead of
#                            the latest cor_* output register made buf_1,
#                            timed on the routed slow SPEF (no net changes),
#                            where the clean run must be within the
#                            outputs' budget
#   clock_missing_net.spef   the slow SPEF without the configuration root net
# The databases are timed on placement estimates, because the routed SPEF
# does not describe their new nets. The SPEF case runs only when
# CLOCK_SPEF_DIR is set, since the report reads no SPEF otherwise.
# A layout whose clean run already fails on core skew would fail the early
# SRAM case without the plant. That case therefore passes only when the
# report names the planted pin as the earliest sink and at the low end of
# the failing core skew, and the skew rises by CLOCK_SRAM_RISE ns at least
# over the clean run.
CLOCK_SRAM_PIN  := u_fit.u_table_cos.u_sram/A_CLK
CLOCK_SRAM_RISE := 0.1
CLOCK_OUTPUT_LEVELS := 2
clock-report-fault:
	mkdir -p $(CLOCK_FAULT)
	@test -r "$(CLOCK_ODB)" || { echo "clock-report-fault: database $(CLOCK_ODB) is missing"; exit 1; }
	@$(call clock_run,$(CLOCK_ODB),,func_a,slow,$(CLOCK_FAULT)/clean.txt); \
	echo "clean: $$verdict"; \
	line=$$(grep "^clock: func_a slow core " $(CLOCK_FAULT)/clean.txt); \
	leaf=$$(echo "$$line" | sed -n 's/.* latest=\([^ ]*\).*/\1/p'); \
	clean_max=$$(echo "$$line" | sed -n 's/.* insertion_max_ns=\([^ ]*\).*/\1/p'); \
	root_net=$$(grep "^budget: func_a slow conf .*root_net=" $(CLOCK_FAULT)/clean.txt | sed -n 's/.* root_net=\([^ ]*\).*/\1/p'); \
	if [ -z "$$leaf" ] || [ -z "$$clean_max" ] || [ -z "$$root_net" ]; then \
	  echo "clock-report-fault: the clean run named no core leaf or root net"; exit 1; fi; \
	echo "planted leaf: $$leaf (clean insertion $$clean_max ns)"; \
	\
	$(CLOCK_ENV) TICAL_IN_ODB=$(CLOCK_ODB) TICAL_OUT_ODB=$(CLOCK_FAULT)/clock_delay_chain.odb CLOCK_FAULT_PIN="$$leaf" \
	  $(CLOCK_OPENROAD) tests/cases/clock_delay_chain.tcl > $(CLOCK_FAULT)/plant_delay_chain.log 2>&1 \
	  || { echo "clock-report-fault: delay chain not planted"; exit 1; }; \
	$(call clock_run,$(CLOCK_FAULT)/clock_delay_chain.odb,,func_a,slow,$(CLOCK_FAULT)/delay_chain.txt); \
	echo "delay chain: $$verdict"; \
	line=$$(grep "^clock: func_a slow core " $(CLOCK_FAULT)/delay_chain.txt); \
	fault_max=$$(echo "$$line" | sed -n 's/.* insertion_max_ns=\([^ ]*\).*/\1/p'); \
	case "$$verdict" in "FAIL "*"core insertion "*" at $$leaf"*) ;; \
	  *) echo "clock-report-fault: the check did not fail on the delay chain"; exit 1;; esac; \
	awk -v clean="$$clean_max" -v fault="$$fault_max" 'BEGIN { exit !(fault != "" && fault - clean >= 1.0) }' \
	  || { echo "clock-report-fault: insertion rose from $$clean_max to $$fault_max ns only"; exit 1; }; \
	echo "delay chain: insertion $$clean_max -> $$fault_max ns at $$leaf"; \
	\
	$(CLOCK_ENV) TICAL_IN_ODB=$(CLOCK_ODB) TICAL_OUT_ODB=$(CLOCK_FAULT)/clock_leaf_off_tree.odb CLOCK_FAULT_PIN="$$leaf" \
	  $(CLOCK_OPENROAD) tests/cases/clock_leaf_off_tree.tcl > $(CLOCK_FAULT)/plant_leaf_off_tree.log 2>&1 \
	  || { echo "clock-report-fault: leaf not moved"; exit 1; }; \
	$(call clock_run,$(CLOCK_FAULT)/clock_leaf_off_tree.odb,,func_a,slow,$(CLOCK_FAULT)/leaf_off_tree.txt); \
	echo "leaf off tree: $$verdict"; \
	case "$$verdict" in "FAIL "*"register clock pins without a clock arrival"*) ;; \
	  *) echo "clock-report-fault: the check did not fail on the leaf off the tree"; exit 1;; esac; \
	grep -qxF "clock: unclocked $$leaf" $(CLOCK_FAULT)/leaf_off_tree.txt \
	  || { echo "clock-report-fault: the moved leaf is not named"; exit 1; }; \
	\
	sram='$(CLOCK_SRAM_PIN)'; \
	clean_skew=$$(grep "^clock: func_a slow core " $(CLOCK_FAULT)/clean.txt | sed -n 's/.* skew_ns=\([^ ]*\).*/\1/p'); \
	$(CLOCK_ENV) TICAL_IN_ODB=$(CLOCK_ODB) TICAL_OUT_ODB=$(CLOCK_FAULT)/clock_early_sram.odb CLOCK_FAULT_PIN="$$sram" \
	  $(CLOCK_OPENROAD) tests/cases/clock_early_sram.tcl > $(CLOCK_FAULT)/plant_early_sram.log 2>&1 \
	  || { echo "clock-report-fault: SRAM clock pin not moved"; exit 1; }; \
	grep "^plant: .* moved from " $(CLOCK_FAULT)/plant_early_sram.log; \
	$(call clock_run,$(CLOCK_FAULT)/clock_early_sram.odb,,func_a,slow,$(CLOCK_FAULT)/early_sram.txt); \
	echo "early SRAM: $$verdict"; \
	line=$$(grep "^clock: func_a slow core " $(CLOCK_FAULT)/early_sram.txt); \
	earliest=$$(echo "$$line" | sed -n 's/.* earliest=\([^ ]*\).*/\1/p'); \
	fault_skew=$$(echo "$$line" | sed -n 's/.* skew_ns=\([^ ]*\).*/\1/p'); \
	case "$$verdict" in "FAIL "*"core skew "*" from $$sram to "*) ;; \
	  *) echo "clock-report-fault: the check did not fail on core skew from $$sram"; exit 1;; esac; \
	[ "$$earliest" = "$$sram" ] \
	  || { echo "clock-report-fault: the earliest core sink is $$earliest, not $$sram"; exit 1; }; \
	awk -v clean="$$clean_skew" -v fault="$$fault_skew" -v rise=$(CLOCK_SRAM_RISE) \
	  'BEGIN { exit !(clean != "" && fault != "" && fault - clean >= rise) }' \
	  || { echo "clock-report-fault: core skew went from $$clean_skew to $$fault_skew ns only"; exit 1; }; \
	echo "early SRAM: core skew $$clean_skew -> $$fault_skew ns, earliest sink $$sram"; \
	\
	if [ -z "$(CLOCK_SPEF_DIR)" ]; then \
	  echo "late output: not run, CLOCK_SPEF_DIR is empty and the outputs' budget is judged on routed parasitics"; \
	else \
	  $(call clock_run,$(CLOCK_ODB),$(CLOCK_SPEF_DIR)/tical_slow.spef,func_a,slow,$(CLOCK_FAULT)/clean_routed.txt); \
	  output=$$(grep "^clock: func_a slow outputs " $(CLOCK_FAULT)/clean_routed.txt | sed -n 's/.* latest=\([^ ]*\).*/\1/p'); \
	  clean_status=$$(grep "^budget: func_a slow outputs " $(CLOCK_FAULT)/clean_routed.txt | sed -n 's/.* status=\([^ ]*\).*/\1/p'); \
	  [ -n "$$output" ] || { echo "clock-report-fault: the routed clean run named no output register"; exit 1; }; \
	  [ "$$clean_status" = within ] \
	    || { echo "clock-report-fault: the routed clean outputs are $$clean_status their budget, so the plant would show nothing"; exit 1; }; \
	  grep "^budget: func_a slow outputs " $(CLOCK_FAULT)/clean_routed.txt; \
	  $(CLOCK_ENV) TICAL_IN_ODB=$(CLOCK_ODB) TICAL_OUT_ODB=$(CLOCK_FAULT)/clock_weak_output.odb CLOCK_FAULT_PIN="$$output" \
	    CLOCK_FAULT_LEVELS=$(CLOCK_OUTPUT_LEVELS) \
	    $(CLOCK_OPENROAD) tests/cases/clock_weak_output.tcl > $(CLOCK_FAULT)/plant_weak_output.log 2>&1 \
	    || { echo "clock-report-fault: weak output buffers not planted"; exit 1; }; \
	  grep "^plant: " $(CLOCK_FAULT)/plant_weak_output.log; \
	  $(call clock_run,$(CLOCK_FAULT)/clock_weak_output.odb,$(CLOCK_SPEF_DIR)/tical_slow.spef,func_a,slow,$(CLOCK_FAULT)/weak_output.txt); \
	  echo "weak output: $$verdict"; \
	  case "$$verdict" in "FAIL "*"outputs insertion "*" over the 2.24 ns budget at "*) ;; \
	    *) echo "clock-report-fault: the check did not fail on the weak output buffers ahead of $$output"; exit 1;; esac; \
	  grep "^budget: func_a slow outputs " $(CLOCK_FAULT)/weak_output.txt; \
	fi; \
	\
	if [ -z "$(CLOCK_SPEF_DIR)" ]; then \
	  echo "missing net: not run, CLOCK_SPEF_DIR is empty and the report reads no SPEF"; \
	else \
	  awk -v net="$$root_net" '/^\*NAME_MAP/ { map = 1 } map && $$2 == net { key = $$1 } \
	    /^\*D_NET/ { skip = ($$2 == net || $$2 == key) } !skip { print } /^\*END/ { skip = 0 }' \
	    $(CLOCK_SPEF_DIR)/tical_slow.spef > $(CLOCK_FAULT)/clock_missing_net.spef \
	    || { echo "clock-report-fault: SPEF not planted"; exit 1; }; \
	  $(call clock_run,$(CLOCK_ODB),$(CLOCK_FAULT)/clock_missing_net.spef,func_a,slow,$(CLOCK_FAULT)/missing_net.txt); \
	  echo "missing net: $$verdict"; \
	  case "$$verdict" in "FAIL "*"clock nets without parasitics"*) ;; \
	    *) echo "clock-report-fault: the check did not fail on the missing $$root_net"; exit 1;; esac; \
	fi; \
	echo "clock-report-fault: the check failed on every planted fault, as it must"
