# =============================================================================
# change.mk
# Metal-only change ovr_flags on the release 1.3 layout
# =============================================================================

CHANGE_OUT      := build/eco/ovr_flags/final
CHANGE_THREADS  ?= 4
CHANGE_BASE     ?= $(FINAL_DIR)/tical.odb
CHANGE_PATCH    ?= eco/ovr_flags/layout.patch
CHANGE_RELEASE  ?=
CHANGE_SCRIPTS  := flow/change.tcl flow/change_def.py

# The development base is release 1.2's final layout with planted spares
CHANGE_DEV_OUT    := build/eco/dev
CHANGE_DEV_SOURCE ?= $(FINAL_DIR)/tical.odb
CHANGE_DEV_PATCH  := tests/cases/change_dev.patch

.PHONY: change change-views change-dev change-fault change-fault-run change-patch-fault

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

$(CHANGE_OUT)/tical.odb: $(CHANGE_SCRIPTS) $(CHANGE_PATCH) $(CHANGE_BASE)
	$(call change_run,$(CHANGE_BASE),$(CHANGE_PATCH),$(CHANGE_OUT))

change: $(CHANGE_OUT)/tical.gds $(CHANGE_OUT)/tical.v

# Parasitics and delays of the changed layout, each corner in a session of
# its own as for the base
$(CHANGE_OUT)/tical_%.spef: $(CHANGE_OUT)/tical.odb flow/extract.tcl flow/tical_corners.tcl
	$(FLOW_ENV) TICAL_CORNER=$* TICAL_IN_ODB=$< TICAL_OUT_SPEF=$@.tmp \
	  $(FLOW_OPENROAD) flow/extract.tcl > $(CHANGE_OUT)/extract_$*.log 2>&1
	mv $@.tmp $@

$(CHANGE_OUT)/tical_%.sdf: $(CHANGE_OUT)/tical_%.spef flow/sdf.tcl
	$(FLOW_ENV) TICAL_FINAL_DIR=$(CHANGE_OUT) TICAL_CORNER=$* \
	  $(FLOW_OPENROAD) flow/sdf.tcl > $(CHANGE_OUT)/sdf_$*.log 2>&1

change-views: change $(foreach corner,slow typical fast,$(CHANGE_OUT)/tical_$(corner).spef) \
  $(CHANGE_OUT)/tical_slow.sdf $(CHANGE_OUT)/tical_fast.sdf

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

# -----------------------------------------------------------------------------
# Development base
# -----------------------------------------------------------------------------

# Spares are planted in place of fill on a copy, and the stage itself routes
# their ties from the seed patch that the planting writes
$(CHANGE_DEV_OUT)/planted/tical.odb: tests/cases/plant_spares.tcl
	@test -r $(CHANGE_DEV_SOURCE) || { echo "change: no routed database $(CHANGE_DEV_SOURCE)"; exit 1; }
	mkdir -p $(@D)
	TICAL_IN_ODB=$(CHANGE_DEV_SOURCE) TICAL_OUT_ODB=$@.tmp TICAL_SEED_PATCH=$(@D)/seed.patch \
	  openroad -threads $(CHANGE_THREADS) -no_init -exit tests/cases/plant_spares.tcl > $(@D)/plant.log 2>&1
	mv $@.tmp $@

$(CHANGE_DEV_OUT)/base/tical.odb: $(CHANGE_DEV_OUT)/planted/tical.odb $(CHANGE_SCRIPTS)
	$(call change_run,$<,$(CHANGE_DEV_OUT)/planted/seed.patch,$(@D))

$(CHANGE_DEV_OUT)/change/tical.odb: $(CHANGE_DEV_OUT)/base/tical.odb $(CHANGE_DEV_PATCH) $(CHANGE_SCRIPTS)
	$(call change_run,$<,$(CHANGE_DEV_PATCH),$(@D))

change-dev: $(CHANGE_DEV_OUT)/change/tical.gds $(CHANGE_DEV_OUT)/change/tical.v

# -----------------------------------------------------------------------------
# Fault cases
# -----------------------------------------------------------------------------

# The development change again with a filler removed, one untouched wire
# grown and a touched net laid over it. The stage must fail, and each
# plant must be named by its check.
CHANGE_FAULT_OUT := $(CHANGE_DEV_OUT)/fault

change-fault: $(CHANGE_DEV_OUT)/base/tical.odb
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
	$(call change_run,$(CHANGE_DEV_OUT)/base/tical.odb,$(CHANGE_DEV_PATCH),$(CHANGE_FAULT_OUT),TICAL_CHANGE_EDITS=tests/cases/change_plant_faults.tcl)

# Each refused patch line must stop the stage with its own message, and the
# development patch must pass the same check
CHANGE_PATCH_FAULT_OUT := $(CHANGE_DEV_OUT)/patch_fault

change-patch-fault: $(CHANGE_DEV_OUT)/base/tical.odb
	rm -rf $(CHANGE_PATCH_FAULT_OUT)
	mkdir -p $(CHANGE_PATCH_FAULT_OUT)
	@failed=0; count=0; \
	check() { $(FLOW_ENV) TICAL_FLOW_DIR=$(CURDIR)/$(CHANGE_PATCH_FAULT_OUT) TICAL_CHANGE_CHECK_ONLY=1 \
	  TICAL_CHANGE_BASE=$< TICAL_CHANGE_PATCH=$$1 TICAL_CHANGE_DIR=$(CHANGE_PATCH_FAULT_OUT) \
	  openroad -threads 1 -no_init -exit flow/change.tcl > $$2 2>&1; }; \
	while IFS='|' read -r expect statement; do \
	  case "$$expect" in '#'*|'') continue;; esac; \
	  expect=$$(echo "$$expect" | sed 's/ *$$//'); statement=$$(echo "$$statement" | sed 's/^ *//'); \
	  count=$$((count + 1)); \
	  printf '%s\n' "$$statement" > $(CHANGE_PATCH_FAULT_OUT)/case_$$count.patch; \
	  if check $(CHANGE_PATCH_FAULT_OUT)/case_$$count.patch $(CHANGE_PATCH_FAULT_OUT)/case_$$count.log; then \
	    echo "change-patch-fault: accepted: $$statement"; failed=1; \
	  elif ! grep -qF -- "$$expect" $(CHANGE_PATCH_FAULT_OUT)/case_$$count.log; then \
	    echo "change-patch-fault: no '$$expect' for: $$statement"; failed=1; \
	  else echo "change-patch-fault: refused as expected: $$statement"; fi; \
	done < tests/cases/change_bad_patches.txt; \
	if ! check $(CHANGE_DEV_PATCH) $(CHANGE_PATCH_FAULT_OUT)/good.log \
	   || ! grep -q "patch check passed" $(CHANGE_PATCH_FAULT_OUT)/good.log; then \
	  echo "change-patch-fault: the development patch was refused"; failed=1; fi; \
	test $$count -gt 0 || { echo "change-patch-fault: no cases read"; failed=1; }; \
	test $$failed = 0 && echo "change-patch-fault: $$count bad patches refused, development patch accepted"

# -----------------------------------------------------------------------------
# Sign-off of the change
# -----------------------------------------------------------------------------

# The project's own checks on the changed layout, each in a folder of its own
# beside the base's, and the sign-off run of level tical_ovr
OVR_CHECK_OUT  := build/eco/ovr_flags/checks
OVR_OWN_CHECKS := clock-report port-registers clock-phase reset-sim scan-sim switch-sim
OVR_CHECK_VARS := CLOCK_ODB=$(CHANGE_OUT)/tical.odb CLOCK_SPEF_DIR=$(CHANGE_OUT) CLOCK_OUT=$(OVR_CHECK_OUT)/clock_report \
                  PHASE_ODB=$(CHANGE_OUT)/tical.odb PHASE_SPEF_SLOW=$(CHANGE_OUT)/tical_slow.spef \
                  PHASE_SPEF_FAST=$(CHANGE_OUT)/tical_fast.spef PHASE_OUT=$(OVR_CHECK_OUT)/clock_phase \
                  NETLIST_SIM_NETLIST=$(CHANGE_OUT)/tical.v NETLIST_SIM_SDF=$(CHANGE_OUT)/tical_slow.sdf \
                  NETLIST_SIM_OUT=$(OVR_CHECK_OUT)/netlist_sim \
                  SWITCH_NETLIST=$(CHANGE_OUT)/tical.v SWITCH_SDF_SLOW=$(CHANGE_OUT)/tical_slow.sdf \
                  SWITCH_SDF_FAST=$(CHANGE_OUT)/tical_fast.sdf SWITCH_OUT=$(OVR_CHECK_OUT)/switch_sim

# The committed layout patch must be the one that the script makes from this
# base, and it must prove equal to the patched synthesis, before it is laid
.PHONY: signoff-ovr ovr-patch-same
ovr-patch-same: ovr-spares
	$(MAKE) --no-print-directory ovr-patch
	diff <(grep -v '^#' $(CHANGE_PATCH)) <(grep -v '^#' build/eco/ovr_flags/layout.patch) \
	  || { echo "ovr-patch-same: $(CHANGE_PATCH) differs from the patch made from this base"; exit 1; }
	$(MAKE) --no-print-directory ovr-check
	@echo "ovr-patch-same: $(CHANGE_PATCH) is the patch of this base, and it proves equal"

signoff-ovr: ovr-patch-same change-views ovr-design ovr-synth
	mkdir -p $(OVR_CHECK_OUT)
	status=0; \
	{ for check in $(OVR_OWN_CHECKS); do echo $$check; done \
	  | xargs -P $(words $(OVR_OWN_CHECKS)) -I@ sh -c \
	    '$(MAKE) --no-print-directory @ $(OVR_CHECK_VARS) > $(OVR_CHECK_OUT)/own_@.log 2>&1 && echo "signoff-ovr: make @ passed" || echo "signoff-ovr: make @ failed"' \
	  > $(OVR_CHECK_OUT)/own_checks.status; } & own=$$!; \
	signoff run signoff/tical_ovr.toml -j $(THREADS) --out build/signoff/tical_ovr || status=1; \
	wait $$own; \
	cat $(OVR_CHECK_OUT)/own_checks.status; \
	test "$$(grep -c '^signoff-ovr: make .* passed$$' $(OVR_CHECK_OUT)/own_checks.status)" = $(words $(OVR_OWN_CHECKS)) || status=1; \
	exit $$status

# Hand-off views of the changed layout, with their manifest and view check,
# in a folder of their own
OVR_HANDOFF_VARS := HANDOFF_DIR=build/eco/ovr_flags/handoff HANDOFF_WORK=build/eco/ovr_flags/handoff_work \
                    HANDOFF_FINAL=$(CHANGE_OUT) HANDOFF_SWITCH=$(OVR_CHECK_OUT)/switch_sim/summary.txt

.PHONY: handoff-ovr
handoff-ovr: change-views
	$(MAKE) --no-print-directory handoff-views view-check $(OVR_HANDOFF_VARS)
