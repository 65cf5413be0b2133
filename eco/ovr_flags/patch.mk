# =============================================================================
# patch.mk
# Overrange flags metal-only ECO on the spare cells
# =============================================================================

OVR_DIR       := eco/ovr_flags
OVR_OUT       := build/eco/ovr_flags
OVR_RTL_PATCH ?= $(OVR_DIR)/rtl.patch
OVR_BASE_V    ?= build/flow/final/tical.v
OVR_BASE_ODB  ?= build/flow/final/tical.odb
OVR_SPARES    ?= $(OVR_OUT)/spares.tsv
OVR_CELLS     ?= $(OVR_OUT)/cells.tsv
OVR_LIBERTY   ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
OVR_THREADS   ?= 3
# Spares that trial routes of the change found under the base's wiring
OVR_BLOCKED   ?= $(OVR_DIR)/blocked_spares.txt

OVR_ORFS      := $(OVR_OUT)/orfs
OVR_ORFS_V    := $(OVR_ORFS)/results/ihp-sg13g2/tical/base/1_2_yosys.v
OVR_PATCH_RTL := $(addprefix $(CURDIR)/$(OVR_OUT)/,$(filter rtl/tical_pkg.sv,$(FLOW_RTL)) $(filter-out rtl/tical_pkg.sv,$(FLOW_RTL)))

.PHONY: ovr-rtl ovr-design ovr-bench ovr-synth ovr-spares ovr-dev-base ovr-patch ovr-patch-fault ovr-check ovr-check-fault ovr-eco

# -----------------------------------------------------------------------------
# Patched RTL
# -----------------------------------------------------------------------------

$(OVR_OUT)/rtl/.patched: $(FLOW_RTL) $(OVR_RTL_PATCH)
	rm -rf $(OVR_OUT)/rtl
	mkdir -p $(OVR_OUT)
	cp -r rtl $(OVR_OUT)/rtl
	cd $(OVR_OUT) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(OVR_RTL_PATCH)
	touch $@

ovr-rtl: $(OVR_OUT)/rtl/.patched

# -----------------------------------------------------------------------------
# Patched bench and design description
# -----------------------------------------------------------------------------

$(OVR_OUT)/tb/.patched: $(wildcard tb/*) $(OVR_DIR)/bench.patch
	rm -rf $(OVR_OUT)/tb
	mkdir -p $(OVR_OUT)
	cp -r tb $(OVR_OUT)/tb
	cd $(OVR_OUT) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(OVR_DIR)/bench.patch
	touch $@

# The change's design description is the base's with the patched copies. The
# bench holds at most 12 runs, so the overrange run, which repeats every
# check of the registers run first, takes that run's place.
$(OVR_OUT)/design.json: design.json $(OVR_DIR)/design.py $(OVR_OUT)/rtl/.patched $(OVR_OUT)/tb/.patched
	python3 $(OVR_DIR)/design.py --base design.json --copy $(OVR_OUT) --out $@

ovr-design: $(OVR_OUT)/design.json

# The change level's function checks, which CI runs
ovr-bench: $(OVR_OUT)/design.json
	signoff run signoff/tical_ovr.toml -j $(OVR_THREADS) --only lock,design,bench --out build/signoff/tical_ovr_bench

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# Same recipe as the base synthesis, in its own ORFS work area
$(OVR_OUT)/synth/tical.v: $(OVR_OUT)/rtl/.patched flow/config.mk
	rm -rf $(OVR_ORFS)
	mkdir -p $(OVR_OUT)/logs $(@D)
	TICAL_ROOT=$(CURDIR) TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(OVR_ORFS) NUM_CORES=$(OVR_THREADS) \
	  TICAL_RTL="$(OVR_PATCH_RTL)" synth \
	  > $(OVR_OUT)/logs/synth.log 2>&1
	cp $(OVR_ORFS_V) $@

ovr-synth: $(OVR_OUT)/synth/tical.v

# -----------------------------------------------------------------------------
# Cell positions and spare table of the base
# -----------------------------------------------------------------------------

OVR_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib
OVR_LIBS       = $(addprefix --liberty ,$(OVR_LIBERTY) $(OVR_SRAM_LIBS))

ovr-spares:
	mkdir -p $(OVR_OUT)/logs
	OVR_IN_ODB=$(OVR_BASE_ODB) OVR_CELLS_TSV=$(OVR_CELLS) OVR_SPARES_TSV=$(OVR_SPARES) \
	  openroad -threads $(OVR_THREADS) -no_init -exit $(OVR_DIR)/dump_cells.tcl > $(OVR_OUT)/logs/spares.log 2>&1 \
	  || { tail -20 $(OVR_OUT)/logs/spares.log; exit 1; }
	tail -1 $(OVR_OUT)/logs/spares.log

# The release 1.2 layout has no spares, so a copy with a fake grid of spare
# groups stands in for it until the release 1.3 base exists
OVR_DEV_V   ?= build/flow/final/tical.v
OVR_DEV_ODB ?= build/flow/final/tical.odb
OVR_DEV     := $(OVR_OUT)/dev

ovr-dev-base:
	mkdir -p $(OVR_DEV) $(OVR_OUT)/logs
	OVR_IN_ODB=$(OVR_DEV_ODB) OVR_CELLS_TSV=$(OVR_DEV)/cells_base.tsv OVR_SPARES_TSV=$(OVR_DEV)/spares_base.tsv \
	  openroad -threads $(OVR_THREADS) -no_init -exit $(OVR_DIR)/dump_cells.tcl > $(OVR_OUT)/logs/dev_cells.log 2>&1
	python3 $(OVR_DIR)/fake_spares.py --netlist $(OVR_DEV_V) --cells $(OVR_DEV)/cells_base.tsv $(OVR_LIBS) \
	  --out-netlist $(OVR_DEV)/tical.v --out-spares $(OVR_DEV)/spares.tsv --out-cells $(OVR_DEV)/cells.tsv

# -----------------------------------------------------------------------------
# Layout patch
# -----------------------------------------------------------------------------

ovr-patch: $(OVR_OUT)/synth/tical.v
	mkdir -p $(OVR_OUT)/logs
	python3 $(OVR_DIR)/make_patch.py --base $(OVR_BASE_V) --cells $(OVR_CELLS) --spares $(OVR_SPARES) \
	  --patched $(OVR_OUT)/synth/tical.v $(OVR_LIBS) --work $(OVR_OUT)/work \
	  --patch $(OVR_OUT)/layout.patch --report $(OVR_OUT)/report.txt \
	  $(if $(wildcard $(OVR_BLOCKED)),--blocked $(OVR_BLOCKED)) 2>&1 | tee $(OVR_OUT)/logs/patch.log; \
	  exit $${PIPESTATUS[0]}

# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

# The patch applied to a copy of the base must equal the patched synthesis in
# function mode, point by point with the registers as cut points
ovr-check:
	mkdir -p $(OVR_OUT)/check
	python3 $(OVR_DIR)/apply_patch.py --base $(OVR_BASE_V) --patch $(OVR_OUT)/layout.patch $(OVR_LIBS) \
	  --out $(OVR_OUT)/check/tical.v
	python3 $(OVR_DIR)/check_patch.py --gold $(OVR_OUT)/synth/tical.v --gate $(OVR_OUT)/check/tical.v \
	  --patch $(OVR_OUT)/layout.patch $(OVR_LIBS) --work $(OVR_OUT)/check --report $(OVR_OUT)/check.txt

# Two flag lanes swapped, so the check must fail on exactly those registers
ovr-check-fault:
	mkdir -p $(OVR_OUT)/check_fault
	python3 $(OVR_DIR)/swap_lanes.py $(OVR_OUT)/layout.patch $(OVR_OUT)/check_fault/layout.patch
	python3 $(OVR_DIR)/apply_patch.py --base $(OVR_BASE_V) --patch $(OVR_OUT)/check_fault/layout.patch $(OVR_LIBS) \
	  --out $(OVR_OUT)/check_fault/tical.v
	if python3 $(OVR_DIR)/check_patch.py --gold $(OVR_OUT)/synth/tical.v --gate $(OVR_OUT)/check_fault/tical.v \
	    --patch $(OVR_OUT)/check_fault/layout.patch $(OVR_LIBS) --work $(OVR_OUT)/check_fault \
	    --report $(OVR_OUT)/check_fault.txt; then \
	  echo "FAIL ovr-check-fault: the check passed a patch with swapped lanes"; exit 1; fi
	grep -q "^FAIL ABC cec did not prove equivalence" $(OVR_OUT)/check_fault.txt
	test "$$(grep -c '^FAIL next:u_regs.overrange\[[0-3]\] differs in simulation$$' $(OVR_OUT)/check_fault.txt)" = 2
	@echo "PASS ovr-check-fault: the check failed on the swapped lanes"

# -----------------------------------------------------------------------------
# Whole ECO
# -----------------------------------------------------------------------------

ovr-eco: ovr-spares
	$(MAKE) ovr-patch
	$(MAKE) ovr-check
	$(MAKE) ovr-check-fault
	$(MAKE) ovr-patch-fault

# make_patch.py must stop on a netlist line it cannot read, on a function it
# cannot build from base nets and when the spares run out
ovr-patch-fault: $(OVR_OUT)/synth/tical.v
	mkdir -p $(OVR_OUT)/patch_fault
	sed '0,/^ *wire /s//  garbage line ;\n&/' $(OVR_BASE_V) > $(OVR_OUT)/patch_fault/tical.v
	if python3 $(OVR_DIR)/make_patch.py --base $(OVR_OUT)/patch_fault/tical.v --cells $(OVR_CELLS) --spares $(OVR_SPARES) \
	    --patched $(OVR_OUT)/synth/tical.v $(OVR_LIBS) --work $(OVR_OUT)/patch_fault/work \
	    --patch $(OVR_OUT)/patch_fault/unread.patch --report $(OVR_OUT)/patch_fault/unread.txt \
	    2> $(OVR_OUT)/patch_fault/unread.log; then \
	  echo "FAIL ovr-patch-fault: make_patch.py read a netlist with a garbage line"; exit 1; fi
	grep -q "FAIL .*unparsed" $(OVR_OUT)/patch_fault/unread.log
	if python3 $(OVR_DIR)/make_patch.py --base $(OVR_BASE_V) --cells $(OVR_CELLS) --spares $(OVR_SPARES) \
	    --patched $(OVR_OUT)/synth/tical.v $(OVR_LIBS) --work $(OVR_OUT)/patch_fault/work --literals 1 \
	    --patch $(OVR_OUT)/patch_fault/single.patch --report $(OVR_OUT)/patch_fault/single.txt \
	    2> $(OVR_OUT)/patch_fault/single.log; then \
	  echo "FAIL ovr-patch-fault: make_patch.py built the flags from single base nets"; exit 1; fi
	grep -q "FAIL .*no base net and no construction of up to 1 base nets" $(OVR_OUT)/patch_fault/single.log
	awk -F'\t' '$$1 ~ /^spare_g00_/' $(OVR_SPARES) > $(OVR_OUT)/patch_fault/spares.tsv
	if python3 $(OVR_DIR)/make_patch.py --base $(OVR_BASE_V) --cells $(OVR_CELLS) --spares $(OVR_OUT)/patch_fault/spares.tsv \
	    --patched $(OVR_OUT)/synth/tical.v $(OVR_LIBS) --work $(OVR_OUT)/patch_fault/work \
	    --patch $(OVR_OUT)/patch_fault/short.patch --report $(OVR_OUT)/patch_fault/short.txt \
	    2> $(OVR_OUT)/patch_fault/short.log; then \
	  echo "FAIL ovr-patch-fault: make_patch.py wrote a patch from one spare group"; exit 1; fi
	grep -q "FAIL .*no free spare" $(OVR_OUT)/patch_fault/short.log
	@echo "PASS ovr-patch-fault: make_patch.py stopped on the unread line, the missing construction and the missing spares"
