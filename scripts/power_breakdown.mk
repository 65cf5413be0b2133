# =============================================================================
# power_breakdown.mk
# Workload power of the routed block by class
# =============================================================================

# OpenSTA on the routed database and its typical parasitics, with the
# per-pin activity of the func_a workload that the sign-off run writes for
# its power check (so make signoff comes first). POWER_BEFORE names the class
# totals of an earlier run to compare against. The ungated registers are
# listed with the load conditions of POWER_GROUPS, and their closed share is
# also given on each workload of POWER_OTHER_ACTIVITY (name=file; make
# power-func-b writes the func_b one, so it comes first as well, or the
# variable is set empty).
POWER_ODB            ?= build/flow/final/tical.odb
POWER_SPEF           ?= build/flow/final/tical_typical.spef
POWER_NETLIST        ?= build/flow/final/tical.v
POWER_ACTIVITY       ?= build/signoff/tical/activity/activity.tcl
POWER_REPORT         ?= build/signoff/tical/report.json
POWER_WORKLOAD       ?= func_a
POWER_GROUPS         ?= scripts/power_groups.tsv
POWER_OTHER_ACTIVITY ?= func_b=build/signoff/power_func_b/activity/activity.tcl
POWER_OUT            ?= build/power
POWER_RUN            ?= $(notdir $(CURDIR))
POWER_BEFORE         ?=
POWER_BEFORE_RUN     ?=
POWER_TIMEOUT        := 3600

POWER_ENV = TICAL_IN_ODB=$(POWER_ODB) TICAL_SPEF=$(POWER_SPEF) TICAL_SDC=sdc/tical_func_a.sdc TMPDIR=/tmp

.PHONY: power-breakdown power-table power-breakdown-fault power-groups-fault

define POWER_TABLE_RUN
signoff_mw=$$(python3 -c "import json,sys; print(json.load(open('$(POWER_REPORT)'))['figures']['power_mw'])") && \
$(POWER_TABLE) --groups $(POWER_GROUPS) --signoff-mw $$signoff_mw \
  $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) $(if $(POWER_BEFORE_RUN),--before-run $(POWER_BEFORE_RUN)) \
  --out $(POWER_OUT)/power_table.rst --tsv $(POWER_OUT)/power_classes.tsv
endef

POWER_TABLE = python3 scripts/power_table.py --power-dir $(POWER_OUT) --netlist $(POWER_NETLIST) \
  --run "$(POWER_RUN)" --workload $(POWER_WORKLOAD) --activity $(POWER_ACTIVITY) \
  $(foreach other,$(POWER_OTHER_ACTIVITY),--other-activity $(other))

# The sign-off figure of the same layout is read from its report, for the
# table to state the difference
power-breakdown:
	mkdir -p $(POWER_OUT)
	@for file in $(POWER_ODB) $(POWER_SPEF) $(POWER_NETLIST) $(POWER_ACTIVITY) $(POWER_REPORT); do \
	  test -r $$file || { echo "power-breakdown: $$file is missing"; exit 1; }; done
	$(POWER_ENV) TICAL_ACTIVITY=$(POWER_ACTIVITY) TICAL_POWER_DIR=$(POWER_OUT) \
	  timeout $(POWER_TIMEOUT) openroad -threads 2 -no_init -exit scripts/power_breakdown.tcl \
	  > $(POWER_OUT)/breakdown.log 2>&1 || { tail -5 $(POWER_OUT)/breakdown.log; exit 1; }
	@grep -q "^power: breakdown written" $(POWER_OUT)/breakdown.log || { echo "power-breakdown: no end line"; exit 1; }
	$(POWER_TABLE_RUN)

# The tables again from the outputs of the last run, after a change of the
# map or of the earlier run to compare against
power-table:
	@grep -q "^power: breakdown written" $(POWER_OUT)/breakdown.log || { echo "power-table: no breakdown in $(POWER_OUT)"; exit 1; }
	$(POWER_TABLE_RUN)

# An activity table that leaves out the registers' pins must stop the run
power-breakdown-fault:
	mkdir -p $(POWER_OUT)/fault
	grep -v '\$$_DFF' $(POWER_ACTIVITY) > $(POWER_OUT)/fault/activity.tcl
	@if $(POWER_ENV) TICAL_ACTIVITY=$(POWER_OUT)/fault/activity.tcl TICAL_POWER_DIR=$(POWER_OUT)/fault \
	  timeout $(POWER_TIMEOUT) openroad -threads 2 -no_init -exit scripts/power_breakdown.tcl \
	  > $(POWER_OUT)/fault/breakdown.log 2>&1; then \
	  echo "power-breakdown-fault: FAIL, the run passed without the registers' activity"; exit 1; fi
	@grep "^power: .* without workload activity" $(POWER_OUT)/fault/breakdown.log
	@grep -q "pins without workload activity" $(POWER_OUT)/fault/breakdown.log || \
	  { echo "power-breakdown-fault: FAIL, the run stopped for another reason"; exit 1; }
	@echo "power-breakdown-fault: PASS, the run stopped on the missing activity"

# A map entry that matches no register, and a condition pin that the
# workload's activity does not name, must each stop the table. Both cases
# are planted into copies of POWER_GROUPS and run on the outputs of the last
# make power-breakdown in POWER_OUT.
POWER_GROUPS_FAULT = $(POWER_OUT)/groups_fault

power-groups-fault:
	@test -r $(POWER_OUT)/registers.tsv || { echo "power-groups-fault: run make power-breakdown first"; exit 1; }
	mkdir -p $(POWER_GROUPS_FAULT)
	python3 tests/cases/plant_group_faults.py $(POWER_GROUPS) $(POWER_GROUPS_FAULT)
	@for case in no_register no_activity; do \
	  if $(POWER_TABLE) --groups $(POWER_GROUPS_FAULT)/$$case.tsv --out $(POWER_GROUPS_FAULT)/$$case.rst \
	      --tsv $(POWER_GROUPS_FAULT)/$$case.classes.tsv > $(POWER_GROUPS_FAULT)/$$case.log 2>&1; then \
	    echo "power-groups-fault: FAIL, the table passed the $$case case"; exit 1; fi; done
	@grep -q "entry fault_no_register .* matches no ungated register" $(POWER_GROUPS_FAULT)/no_register.log || \
	  { cat $(POWER_GROUPS_FAULT)/no_register.log; echo "power-groups-fault: FAIL, no_register stopped for another reason"; exit 1; }
	@grep -q "condition pin .* of fault_no_activity has no activity" $(POWER_GROUPS_FAULT)/no_activity.log || \
	  { cat $(POWER_GROUPS_FAULT)/no_activity.log; echo "power-groups-fault: FAIL, no_activity stopped for another reason"; exit 1; }
	@cat $(POWER_GROUPS_FAULT)/no_register.log $(POWER_GROUPS_FAULT)/no_activity.log
	@echo "power-groups-fault: PASS, the table stopped on both planted entries"

# Standard-cell area by the step that added each cell
AREA_ODB ?= $(POWER_ODB)
.PHONY: area-report
area-report:
	mkdir -p $(POWER_OUT)
	@test -r $(AREA_ODB) || { echo "area-report: $(AREA_ODB) is missing"; exit 1; }
	TICAL_ROOT=$(CURDIR) TICAL_FLOW_DIR=$(CURDIR)/$(POWER_OUT) TICAL_IN_ODB=$(AREA_ODB) TMPDIR=/tmp \
	  openroad -threads 1 -no_init -exit flow/report_area.tcl > $(POWER_OUT)/area.log 2>&1
	grep "^area: " $(POWER_OUT)/area.log | tee $(POWER_OUT)/area.txt
	@test "$$(grep -c '^area: ' $(POWER_OUT)/area.txt)" -gt 5 || { echo "area-report: no area lines"; exit 1; }
