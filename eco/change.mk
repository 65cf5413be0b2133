# =============================================================================
# change.mk
# Metal-only change stage on a routed base
# =============================================================================

CHANGE_PATCH   ?= $(if $(CHANGE_DIR),$(CHANGE_DIR)/layout.patch)
CHANGE_RELEASE ?=
CHANGE_FINAL    = $(CHANGE_OUT)/final
CHANGE_SCRIPTS := flow/change.tcl flow/change_def.py

.PHONY: change change-views change-test-stage change-fault change-fault-run change-lines-fault

# -----------------------------------------------------------------------------
# Stage
# -----------------------------------------------------------------------------

# $(call change_run,base database,patch,folder,more environment)
define change_run
	@test -n "$(1)" && test -r "$(1)" || { echo "change: no base database '$(1)', set CHANGE_BASE"; exit 1; }
	@test -r "$(2)" || { echo "change: no patch '$(2)'"; exit 1; }
	mkdir -p $(3)
	$(FLOW_ENV) TICAL_THREADS=$(CHANGE_THREADS) TICAL_FLOW_DIR=$(CURDIR)/$(3) PYTHON_EXE=$(PYTHON_EXE) \
	  TICAL_CHANGE_BASE=$(1) TICAL_CHANGE_PATCH=$(2) TICAL_CHANGE_DIR=$(3) \
	  TICAL_CHANGE_RELEASE=$(CHANGE_RELEASE) $(4) \
	  openroad -threads $(CHANGE_THREADS) -no_init -exit flow/change.tcl > $(3)/change.log 2>&1 \
	  || { grep "^change:\|Error" $(3)/change.log | tail -5; exit 1; }
endef

$(CHANGE_FINAL)/tical.odb: $(CHANGE_SCRIPTS) $(CHANGE_PATCH) $(CHANGE_BASE)
	$(call change_run,$(CHANGE_BASE),$(CHANGE_PATCH),$(CHANGE_FINAL))

change: $(CHANGE_FINAL)/tical.gds $(CHANGE_FINAL)/tical.v

# Parasitics and delays of the changed layout, each corner in a session of
# its own as for the base
$(CHANGE_FINAL)/tical_%.spef: $(CHANGE_FINAL)/tical.odb flow/extract.tcl flow/tical_corners.tcl
	$(FLOW_ENV) TICAL_CORNER=$* TICAL_IN_ODB=$< TICAL_OUT_SPEF=$@.tmp \
	  $(FLOW_OPENROAD) flow/extract.tcl > $(CHANGE_FINAL)/extract_$*.log 2>&1
	mv $@.tmp $@

$(CHANGE_FINAL)/tical_%.sdf: $(CHANGE_FINAL)/tical_%.spef flow/sdf.tcl
	$(FLOW_ENV) TICAL_FINAL_DIR=$(CHANGE_FINAL) TICAL_CORNER=$* \
	  $(FLOW_OPENROAD) flow/sdf.tcl > $(CHANGE_FINAL)/sdf_$*.log 2>&1

change-views: change $(foreach corner,slow typical fast,$(CHANGE_FINAL)/tical_$(corner).spef) \
  $(CHANGE_FINAL)/tical_slow.sdf $(CHANGE_FINAL)/tical_fast.sdf

# -----------------------------------------------------------------------------
# Netlist and GDS of a change
# -----------------------------------------------------------------------------

build/eco/%/tical.v: build/eco/%/tical.odb flow/write_netlist.tcl
	TICAL_IN_ODB=$< TICAL_OUT_V=$@.tmp openroad -no_init -exit flow/write_netlist.tcl > $(@D)/netlist.log 2>&1
	mv $@.tmp $@

# The finish stage's recipe, in the change's folder, since the layer
# table's LEF paths count from the DEF's folder
build/eco/%/tical.gds: build/eco/%/tical.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM)/sg13g2.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach view,$(SRAM_VIEWS),$(SRAM_DIR)/lef/$(view).lef) \
	  --reference-dir $(@D) --map-files $(PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=tical -rd in_def=$(@D)/tical.def \
	  -rd in_files="$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach view,$(SRAM_VIEWS),$(SRAM_DIR)/gds/$(view).gds)" \
	  -rd seal_file="" -rd out_file=$@.tmp.gds -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1
	if grep -q "ERROR\|Error" $(@D)/gds.log; then grep "ERROR\|Error" $(@D)/gds.log; exit 1; fi
	mv $@.tmp.gds $@

# =============================================================================
# Stage runs of the test change
# =============================================================================

# The test change of patch.mk laid by the stage on a routed base
CHANGE_TEST_ROUTED     ?= $(FINAL_DIR)/tical.odb
CHANGE_TEST_ROUTED_OUT ?= build/eco/test_routed
change_test_routed      = CHANGE_TEST_BASE=$(CHANGE_TEST_ROUTED) CHANGE_TEST_OUT=$(CHANGE_TEST_ROUTED_OUT)

change-test-stage:
	$(MAKE) --no-print-directory change-test $(change_test_routed)
	$(MAKE) --no-print-directory $(CHANGE_TEST_ROUTED_OUT)/final/tical.odb \
	  $(call change_test,$(CHANGE_TEST_ROUTED),$(CHANGE_TEST_ROUTED_OUT))
	grep "^Result\|^Nets touched\|^Router DRC\|^Antenna viol\|^Clearance\|^Untouched" $(CHANGE_TEST_ROUTED_OUT)/final/change.rpt

# The test change again with a filler removed, one untouched wire grown and
# a touched net laid over it. The stage must fail, and each plant must be
# named by its check.
CHANGE_FAULT_OUT = $(CHANGE_TEST_ROUTED_OUT)/fault

change-fault:
	$(MAKE) --no-print-directory change-test $(change_test_routed)
	rm -rf $(CHANGE_FAULT_OUT)
	@if $(MAKE) --no-print-directory change-fault-run; then \
	  echo "change-fault: the stage passed with planted faults"; exit 1; fi
	@test -r $(CHANGE_FAULT_OUT)/change.rpt || { echo "change-fault: no report"; exit 1; }
	@grep -q "^Result: FAIL" $(CHANGE_FAULT_OUT)/change.rpt \
	  || { echo "change-fault: report does not fail"; exit 1; }
	@filler=$$(sed -n 's/^plant: filler \(.*\) removed$$/\1/p' $(CHANGE_FAULT_OUT)/change.log); \
	grown=$$(sed -n 's/^plant: wire of \(.*\) grown at .*/\1/p' $(CHANGE_FAULT_OUT)/change.log); \
	test -n "$$filler" && test -n "$$grown" || { echo "change-fault: plants not logged"; exit 1; }; \
	grep -qF "FAIL component $$filler is gone" $(CHANGE_FAULT_OUT)/compare.rpt \
	  || { echo "change-fault: removed filler $$filler not found"; exit 1; }; \
	grep -qF "FAIL untouched net $$grown differs" $(CHANGE_FAULT_OUT)/compare.rpt \
	  || { echo "change-fault: grown wire of $$grown not found"; exit 1; }; \
	grep "^FAIL short " $(CHANGE_FAULT_OUT)/clearance.rpt | grep -qF " $$grown " \
	  || { echo "change-fault: short with $$grown not found"; exit 1; }; \
	echo "change-fault: filler $$filler, wire of $$grown and the short found, stage failed as it must"

change-fault-run:
	$(call change_run,$(CHANGE_TEST_ROUTED),$(CHANGE_TEST_ROUTED_OUT)/layout.patch,$(CHANGE_FAULT_OUT),TICAL_CHANGE_EDITS=tests/cases/change_plant_faults.tcl)

# Each refused patch line must stop the stage with its own message, and the
# test change's patch must pass the same check. The check reads no wiring,
# so it runs on the placed database of CI as well.
CHANGE_LINES_FAULT = $(CHANGE_TEST_OUT)/lines_fault

change-lines-fault: change-test
	rm -rf $(CHANGE_LINES_FAULT)
	mkdir -p $(CHANGE_LINES_FAULT)
	@failed=0; count=0; \
	check() { $(FLOW_ENV) TICAL_FLOW_DIR=$(CURDIR)/$(CHANGE_LINES_FAULT) TICAL_CHANGE_CHECK_ONLY=1 \
	  TICAL_CHANGE_BASE=$(CHANGE_TEST_BASE) TICAL_CHANGE_PATCH=$$1 TICAL_CHANGE_DIR=$(CHANGE_LINES_FAULT) \
	  openroad -threads 1 -no_init -exit flow/change.tcl > $$2 2>&1; }; \
	while IFS='|' read -r expect statement; do \
	  case "$$expect" in '#'*|'') continue;; esac; \
	  expect=$$(echo "$$expect" | sed 's/ *$$//'); statement=$$(echo "$$statement" | sed 's/^ *//'); \
	  count=$$((count + 1)); \
	  printf '%s\n' "$$statement" > $(CHANGE_LINES_FAULT)/case_$$count.patch; \
	  if check $(CHANGE_LINES_FAULT)/case_$$count.patch $(CHANGE_LINES_FAULT)/case_$$count.log; then \
	    echo "change-lines-fault: accepted: $$statement"; failed=1; \
	  elif ! grep -qF -- "$$expect" $(CHANGE_LINES_FAULT)/case_$$count.log; then \
	    echo "change-lines-fault: no '$$expect' for: $$statement"; failed=1; \
	  else echo "change-lines-fault: refused as expected: $$statement"; fi; \
	done < tests/cases/change_bad_patches.txt; \
	if ! check $(CHANGE_TEST_OUT)/layout.patch $(CHANGE_LINES_FAULT)/good.log \
	   || ! grep -q "patch check passed" $(CHANGE_LINES_FAULT)/good.log; then \
	  echo "change-lines-fault: the test change's patch was refused"; failed=1; fi; \
	test $$count -gt 0 || { echo "change-lines-fault: no cases read"; failed=1; }; \
	test $$failed = 0 && echo "change-lines-fault: $$count bad patch lines refused, the test change's patch accepted"
