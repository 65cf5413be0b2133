# =============================================================================
# handoff.mk
# Hand-off views, their manifest and the view check
# =============================================================================

HANDOFF_DIR      ?= build/handoff
HANDOFF_WORK     ?= build/handoff_work
HANDOFF_FINAL    ?= build/flow/final
HANDOFF_ODB      ?= $(HANDOFF_FINAL)/tical.odb
HANDOFF_GDS      ?= $(HANDOFF_FINAL)/tical.gds
HANDOFF_SPEF_DIR ?= $(HANDOFF_FINAL)
HANDOFF_CHAINS   ?= build/flow/reports/scan_chains.txt
HANDOFF_SWITCH   ?= build/switch_sim/summary.txt
HANDOFF_MODES    := func_a func_b shift
HANDOFF_CORNERS  := slow typical fast
HANDOFF_THREADS  := 4
HANDOFF_TIMEOUT  := 1800

# Slack difference allowed between a timing model and the flat block, kept
# below the 50 ps hold uncertainty of the constraints
VIEW_TOLERANCE_NS := 0.030

HANDOFF_ENV      = TICAL_ROOT=$(CURDIR) TICAL_FLOW_DIR=$(CURDIR)/$(HANDOFF_WORK) TMPDIR=/tmp TICAL_THREADS=$(HANDOFF_THREADS)
HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_STA      = timeout $(HANDOFF_TIMEOUT) sta -threads 1 -no_init -exit
HANDOFF_LOGS     = $(HANDOFF_WORK)/logs

HANDOFF_LIBS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/tical_$(mode)_$(corner).lib))
HANDOFF_EARLY := $(HANDOFF_LIBS:.lib=_early.lib)
HANDOFF_SDFS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tical_$(corner).sdf)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tical_$(corner).spef)
HANDOFF_GRADES := 125 140
HANDOFF_SDCS  := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(grade)/tical_$(mode).sdc))
HANDOFF_VIEWS := $(HANDOFF_DIR)/tical.gds $(HANDOFF_DIR)/tical.lef $(HANDOFF_DIR)/tical.v \
                 $(HANDOFF_DIR)/tical_physical.v $(HANDOFF_SPEFS) $(HANDOFF_SDFS) $(HANDOFF_SDCS) \
                 $(HANDOFF_LIBS) $(HANDOFF_EARLY) $(HANDOFF_DIR)/tical_scan.txt $(HANDOFF_DIR)/switch_report.txt

# A missing input stops the target with its name, before any tool starts
handoff_input = @test -r "$(1)" || { echo "handoff: input $(1) is missing"; exit 1; }

.PHONY: handoff-views view-check view-check-fault scan-description-fault exit-table exit-table-fault power-func-b

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

$(HANDOFF_DIR)/tical.gds: $(HANDOFF_GDS)
	$(call handoff_input,$<)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tical_%.spef: $(HANDOFF_SPEF_DIR)/tical_%.spef
	$(call handoff_input,$<)
	mkdir -p $(@D)
	cp $< $@

# Each grade gets its own copy of the constraints, with the period of
# clk_smp_a and the crossing bound written in, so that no environment
# variable is needed at the chip level
define grade_sdc
	mkdir -p $(@D)
	sed -e "s|^set period_a  \$$::env(TICAL_PERIOD_A)$$|set period_a  $(1)|" \
	    -e "s|^set max_delay \$$::env(TICAL_MAX_DELAY)$$|set max_delay $(1)|" \
	    -e "s|^# Both come from the environment, so that one pair of values serves every mode.$$|# Both are written in for the grade of this copy.|" $< > $@.tmp
	@test "$$(grep -c '^set \(period_a \|max_delay\) [0-9.]*$$' $@.tmp)" = 2 && ! grep -q 'env(TICAL' $@.tmp \
	  || { echo "handoff: the grade's values were not written into $@"; exit 1; }
	mv $@.tmp $@
endef

$(HANDOFF_DIR)/sdc/125/%.sdc: sdc/%.sdc
	$(call grade_sdc,8.0)

$(HANDOFF_DIR)/sdc/140/%.sdc: sdc/%.sdc
	$(call grade_sdc,7.1429)

$(HANDOFF_DIR)/switch_report.txt: $(HANDOFF_SWITCH)
	$(call handoff_input,$<)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tical.lef: $(HANDOFF_ODB) flow/abstract.tcl
	$(call handoff_input,$<)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) TICAL_IN_ODB=$< TICAL_OUT_LEF=$@ \
	  $(HANDOFF_OPENROAD) flow/abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/abstract.log; exit 1; }

$(HANDOFF_DIR)/tical.v: $(HANDOFF_ODB) flow/write_netlist.tcl
	$(call handoff_input,$<)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	TICAL_IN_ODB=$< TICAL_OUT_V=$@ TICAL_NETLIST_VIEW=logical \
	  $(HANDOFF_OPENROAD) flow/write_netlist.tcl > $(HANDOFF_LOGS)/netlist.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/netlist.log; exit 1; }

$(HANDOFF_DIR)/tical_physical.v: $(HANDOFF_ODB) flow/write_netlist.tcl
	$(call handoff_input,$<)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	TICAL_IN_ODB=$< TICAL_OUT_V=$@ TICAL_NETLIST_VIEW=physical \
	  $(HANDOFF_OPENROAD) flow/write_netlist.tcl > $(HANDOFF_LOGS)/netlist_physical.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/netlist_physical.log; exit 1; }

# flow/sdf.tcl reads and writes in one folder, so it is given a folder of
# links to the hand-off database and parasitics. It also sets the flow's
# thread count, so the run is held to the hand-off's cores.
$(HANDOFF_DIR)/tical_%.sdf: $(HANDOFF_ODB) $(HANDOFF_SPEF_DIR)/tical_%.spef flow/sdf.tcl
	$(call handoff_input,$<)
	$(call handoff_input,$(word 2,$^))
	mkdir -p $(@D) $(HANDOFF_LOGS) $(HANDOFF_WORK)/sdf_$*
	ln -sf $(abspath $<) $(HANDOFF_WORK)/sdf_$*/tical.odb
	ln -sf $(abspath $(word 2,$^)) $(HANDOFF_WORK)/sdf_$*/tical_$*.spef
	$(HANDOFF_ENV) TICAL_FINAL_DIR=$(HANDOFF_WORK)/sdf_$* TICAL_CORNER=$* \
	  taskset -c 0-$$(($(HANDOFF_THREADS) - 1)) $(HANDOFF_OPENROAD) flow/sdf.tcl > $(HANDOFF_LOGS)/sdf_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/sdf_$*.log; exit 1; }
	mv $(HANDOFF_WORK)/sdf_$*/tical_$*.sdf $@

# One mode and corner a session, see flow/views.tcl. The session writes the
# model and its early view, the min library beside it.
$(HANDOFF_DIR)/lib/tical_%.lib: $(HANDOFF_ODB) flow/views.tcl $(HANDOFF_SDCS) \
                                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/tical_$(corner).spef)
	$(call handoff_input,$<)
	mkdir -p $(@D) $(HANDOFF_LOGS) $(HANDOFF_WORK)/views
	corner=$(lastword $(subst _, ,$*)); mode=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*); \
	$(HANDOFF_ENV) TICAL_MODE=$$mode TICAL_CORNER=$$corner TICAL_IN_ODB=$< \
	  TICAL_IN_SPEF=$(HANDOFF_SPEF_DIR)/tical_$$corner.spef TICAL_OUT_LIB=$(HANDOFF_WORK)/views/tical_$*.lib \
	  $(HANDOFF_OPENROAD) flow/views.tcl > $(HANDOFF_LOGS)/views_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/views_$*.log; exit 1; }
	@if grep -q "^\[WARNING STA-\|^\[ERROR" $(HANDOFF_LOGS)/views_$*.log; then \
	  grep "^\[WARNING STA-\|^\[ERROR" $(HANDOFF_LOGS)/views_$*.log; exit 1; fi
	cp $(HANDOFF_WORK)/views/tical_$*.lib $@
	cp $(HANDOFF_WORK)/views/tical_$*_early.lib $(@D)/tical_$*_early.lib

# The shorter stem wins, so an early view comes from its model's session
$(HANDOFF_DIR)/lib/tical_%_early.lib: $(HANDOFF_DIR)/lib/tical_%.lib
	$(call handoff_input,$(HANDOFF_WORK)/views/tical_$*_early.lib)
	cp $(HANDOFF_WORK)/views/tical_$*_early.lib $@

$(HANDOFF_DIR)/tical_scan.txt: $(HANDOFF_CHAINS) $(HANDOFF_DIR)/tical.v scripts/scan_description.py
	$(call handoff_input,$<)
	$(PYTHON_EXE) scripts/scan_description.py $< $(HANDOFF_DIR)/tical.v $@

# The chain trace must fail on a chain file with two registers of the
# configuration chain swapped
SCAN_FAULT_WORK := $(HANDOFF_WORK)/scan_fault

scan-description-fault: $(HANDOFF_CHAINS) $(HANDOFF_DIR)/tical.v
	mkdir -p $(SCAN_FAULT_WORK)
	$(PYTHON_EXE) tests/cases/swap_scan_order.py $< $(SCAN_FAULT_WORK)/scan_chains.txt --chain 7 --position 10
	@if $(PYTHON_EXE) scripts/scan_description.py $(SCAN_FAULT_WORK)/scan_chains.txt $(HANDOFF_DIR)/tical.v \
	    $(SCAN_FAULT_WORK)/tical_scan.txt > $(SCAN_FAULT_WORK)/check.log 2>&1; then \
	  echo "scan_description passed a chain file with two registers swapped"; exit 1; fi
	@grep -q "chain 7 position 10: netlist reaches" $(SCAN_FAULT_WORK)/check.log \
	  || { cat $(SCAN_FAULT_WORK)/check.log; echo "scan_description failed, but not on the swapped registers"; exit 1; }
	@cat $(SCAN_FAULT_WORK)/check.log
	@echo "scan_description failed on the swapped registers, as it must"

handoff-views: $(HANDOFF_VIEWS)
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF_DIR) \
	  --source database=$(HANDOFF_ODB) --source chains=$(HANDOFF_CHAINS) --source switch=$(HANDOFF_SWITCH) \
	  $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS))

# -----------------------------------------------------------------------------
# View check
# -----------------------------------------------------------------------------

VIEW_CHECK_WORK := $(HANDOFF_WORK)/view_check

# $(call view_side,side,mode,corner,input,tsv,log,early) writes the port
# slacks of the flat block (input: odb) or of a timing model (input: lib,
# early: its early view) and fails on a crash, a time-out or a timer warning
define view_side
$(HANDOFF_ENV) TICAL_CHECK_SIDE=$(1) TICAL_MODE=$(2) TICAL_CORNER=$(3) \
  TICAL_IN_ODB=$(4) TICAL_IN_LIB=$(4) TICAL_IN_EARLY=$(7) TICAL_IN_SPEF=$(HANDOFF_SPEF_DIR)/tical_$(3).spef TICAL_OUT_TSV=$(5) \
  $(if $(filter flat,$(1)),$(HANDOFF_OPENROAD),$(HANDOFF_STA)) scripts/view_check.tcl > $(6) 2>&1 \
  || { echo "view-check: $(1) run $(2) $(3) failed, see $(6)"; tail -3 $(6); exit 1; }; \
if grep -q "^\[WARNING STA-\|^\[ERROR\|^Warning:\|^Error" $(6); then \
  echo "view-check: timer warnings or errors in $(6)"; grep "^\[WARNING STA-\|^\[ERROR\|^Warning:\|^Error" $(6) | head; exit 1; fi
endef

# Every view against the flat block at its own mode and corner, one corner
# a session on both sides. Both sides are timed without derates, because a
# model is derated at the top like a cell and is written without them. A
# port whose only timing is a crossing bound (set_max_delay
# -ignore_clock_latency with the hold cut) has no such bound in a model. It
# is listed as not modelled, and its bound is compared from the clock edge
# instead (scripts/view_check.tcl).
view-check: $(HANDOFF_LIBS) $(HANDOFF_EARLY)
	$(call handoff_input,$(HANDOFF_ODB))
	mkdir -p $(VIEW_CHECK_WORK)
	@set -e; pairs=""; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  view=$${mode}_$$corner; \
	  $(call view_side,flat,$$mode,$$corner,$(HANDOFF_ODB),$(VIEW_CHECK_WORK)/flat_$$view.tsv,$(VIEW_CHECK_WORK)/flat_$$view.log); \
	  $(call view_side,model,$$mode,$$corner,$(HANDOFF_DIR)/lib/tical_$$view.lib,$(VIEW_CHECK_WORK)/model_$$view.tsv,$(VIEW_CHECK_WORK)/model_$$view.log,$(HANDOFF_DIR)/lib/tical_$${view}_early.lib); \
	  pairs="$$pairs $$view $(VIEW_CHECK_WORK)/flat_$$view.tsv $(VIEW_CHECK_WORK)/model_$$view.tsv"; \
	done; done; \
	$(PYTHON_EXE) scripts/view_check.py --tolerance $(VIEW_TOLERANCE_NS) \
	  --database $(HANDOFF_ODB) --output $(HANDOFF_DIR)/view_check.txt $$pairs

# The check must fail on a copy of the func_a slow view with the arcs of one
# pin moved by 0.3 ns, and it must name that pin and check. Three pins are
# planted: cor_valid, a clocked output, 0.3 ns early in the model (setup);
# rst_cfg_n, whose crossing bound is compared from the clock edge, 0.3 ns
# early in the model; and reg_rdata[28], 0.3 ns late in the early view
# (hold). The views as written must not fail on any of them, so that each
# failure is the plant's.
VIEW_FAULT_WORK  := $(HANDOFF_WORK)/view_fault
VIEW_FAULT_LATE  := $(HANDOFF_DIR)/lib/tical_func_a_slow.lib
VIEW_FAULT_EARLY := $(HANDOFF_DIR)/lib/tical_func_a_slow_early.lib
VIEW_FAULT_PINS  := cor_valid\|rst_cfg_n\|reg_rdata\[28\]

# $(call view_fault_case,pin,check,view,shift,name) times one planted copy
# (view: late moves the model, early the early view) and checks its verdict
define view_fault_case
$(PYTHON_EXE) tests/cases/shift_view_arc.py $(if $(filter early,$(3)),$(VIEW_FAULT_EARLY),$(VIEW_FAULT_LATE)) \
  $(VIEW_FAULT_WORK)/tical_$(5).lib --pin '$(1)' --shift $(4)
@set -e; \
$(call view_side,model,func_a,slow,$(if $(filter early,$(3)),$(VIEW_FAULT_LATE),$(VIEW_FAULT_WORK)/tical_$(5).lib),$(VIEW_FAULT_WORK)/model_$(5).tsv,$(VIEW_FAULT_WORK)/model_$(5).log,$(if $(filter early,$(3)),$(VIEW_FAULT_WORK)/tical_$(5).lib,$(VIEW_FAULT_EARLY)))
@rm -f $(VIEW_FAULT_WORK)/view_check_$(5).txt
@if $(PYTHON_EXE) scripts/view_check.py --tolerance $(VIEW_TOLERANCE_NS) --database $(HANDOFF_ODB) \
    --output $(VIEW_FAULT_WORK)/view_check_$(5).txt \
    func_a_slow $(VIEW_FAULT_WORK)/flat.tsv $(VIEW_FAULT_WORK)/model_$(5).tsv > $(VIEW_FAULT_WORK)/check_$(5).log 2>&1; then \
  cat $(VIEW_FAULT_WORK)/check_$(5).log; echo "view-check passed a view with the $(1) arcs shifted"; exit 1; fi
@grep -q "^view_check: FAIL$$" $(VIEW_FAULT_WORK)/view_check_$(5).txt \
  || { echo "view-check-fault: no verdict on the view with $(1) shifted"; exit 1; }
@grep -qF "FAIL func_a_slow $(1) $(2) " $(VIEW_FAULT_WORK)/view_check_$(5).txt \
  || { cat $(VIEW_FAULT_WORK)/check_$(5).log; echo "view-check failed, but not on the shifted $(1) arcs"; exit 1; }
@grep -F "FAIL func_a_slow $(1) " $(VIEW_FAULT_WORK)/view_check_$(5).txt
@echo "view-check failed on the shifted $(1) arcs, as it must"
endef

view-check-fault: $(VIEW_FAULT_LATE) $(VIEW_FAULT_EARLY)
	$(call handoff_input,$(HANDOFF_ODB))
	mkdir -p $(VIEW_FAULT_WORK)
	@set -e; \
	$(call view_side,flat,func_a,slow,$(HANDOFF_ODB),$(VIEW_FAULT_WORK)/flat.tsv,$(VIEW_FAULT_WORK)/flat.log); \
	$(call view_side,model,func_a,slow,$(VIEW_FAULT_LATE),$(VIEW_FAULT_WORK)/model_written.tsv,$(VIEW_FAULT_WORK)/model_written.log,$(VIEW_FAULT_EARLY))
	@rm -f $(VIEW_FAULT_WORK)/view_check_written.txt
	@$(PYTHON_EXE) scripts/view_check.py --tolerance $(VIEW_TOLERANCE_NS) --database $(HANDOFF_ODB) \
	    --output $(VIEW_FAULT_WORK)/view_check_written.txt \
	    func_a_slow $(VIEW_FAULT_WORK)/flat.tsv $(VIEW_FAULT_WORK)/model_written.tsv > /dev/null || true
	@grep -q "^view_check: \(PASS\|FAIL\)$$" $(VIEW_FAULT_WORK)/view_check_written.txt \
	  || { echo "view-check-fault: no verdict on the written view"; exit 1; }
	@if grep -q "^FAIL func_a_slow \($(VIEW_FAULT_PINS)\) " $(VIEW_FAULT_WORK)/view_check_written.txt; then \
	  grep "^FAIL func_a_slow \($(VIEW_FAULT_PINS)\) " $(VIEW_FAULT_WORK)/view_check_written.txt; \
	  echo "view-check-fault: the written view already fails on a planted pin"; exit 1; fi
	$(call view_fault_case,cor_valid,setup,late,-0.3,cor_valid)
	$(call view_fault_case,rst_cfg_n,setup from clock edge,late,-0.3,rst_cfg_n)
	$(call view_fault_case,reg_rdata[28],hold,early,0.3,reg_rdata_early)

# -----------------------------------------------------------------------------
# Exit criterion table
# -----------------------------------------------------------------------------

EXIT_SIGNOFF ?= build/signoff/tical
EXIT_CLOCKS  ?= build/clock_report/summary.txt
EXIT_POWER   ?= build/signoff/power_func_b
EXIT_WORK    := $(HANDOFF_WORK)/exit_table

# Power in func_b by the sign-off command, on the rate B sweep of test=stream_sweep_b
power-func-b:
	signoff run signoff/tical_power_func_b.toml -j $(THREADS) --only power --out $(EXIT_POWER)

# The run that made the sign-off and clock reports must be named, as in
# make exit-table EXIT_RUN=route_third
exit-table:
	@test -n "$(EXIT_RUN)" || { echo "exit-table: name the run with EXIT_RUN"; exit 1; }
	mkdir -p $(EXIT_WORK)
	$(PYTHON_EXE) scripts/exit_table.py --signoff $(EXIT_SIGNOFF) --clock-report $(EXIT_CLOCKS) \
	  --power $(EXIT_POWER) --run $(EXIT_RUN) > $(EXIT_WORK)/exit_table.rst
	cat $(EXIT_WORK)/exit_table.rst

# The table must fail, and name the rail, on a report without the VDD drop
exit-table-fault:
	mkdir -p $(EXIT_WORK)/fault/timing
	$(PYTHON_EXE) tests/cases/drop_report_figure.py $(EXIT_SIGNOFF)/report.json \
	  $(EXIT_WORK)/fault/report.json --rail VDD
	ln -sfn $(abspath $(EXIT_SIGNOFF))/timing/* $(EXIT_WORK)/fault/timing/
	@if $(PYTHON_EXE) scripts/exit_table.py --signoff $(EXIT_WORK)/fault --clock-report $(EXIT_CLOCKS) \
	    --power $(EXIT_POWER) --run fault > $(EXIT_WORK)/fault/table.rst 2> $(EXIT_WORK)/fault/check.log; then \
	  echo "exit_table passed a report without the VDD drop"; exit 1; fi
	@grep -q "^missing: static IR drop of VDD$$" $(EXIT_WORK)/fault/check.log \
	  || { cat $(EXIT_WORK)/fault/check.log; echo "exit_table failed, but not on the VDD drop"; exit 1; }
	@grep "^missing: static IR drop of VDD$$\|^exit_table:" $(EXIT_WORK)/fault/check.log
	@echo "exit_table failed on the missing VDD drop, as it must"
