# =============================================================================
# patch.mk
# Layout patch of a metal-only change on the spare cells
# =============================================================================

# -----------------------------------------------------------------------------
# Change and base
# -----------------------------------------------------------------------------

# A change has a folder of its own (CHANGE_DIR) with its RTL patch, and its
# layout patch once made. No change is chosen by default.
CHANGE_DIR       ?=
CHANGE_NAME      ?= $(notdir $(CHANGE_DIR))
CHANGE_RTL_PATCH ?= $(if $(CHANGE_DIR),$(CHANGE_DIR)/rtl.patch)
CHANGE_BLOCKED   ?= $(if $(CHANGE_DIR),$(CHANGE_DIR)/blocked_spares.txt)
CHANGE_OUT       ?= build/eco/$(or $(CHANGE_NAME),unnamed)
CHANGE_BASE      ?= $(FINAL_DIR)/tical.odb
CHANGE_BASE_RTL  ?= rtl
CHANGE_THREADS   ?= 4

CHANGE_LIBERTY   ?= $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHANGE_LIBS       = $(addprefix --liberty ,$(CHANGE_LIBERTY) $(foreach view,$(SRAM_VIEWS),$(SRAM_DIR)/lib/$(view)_typ_1p20V_25C.lib))

CHANGE_ORFS       = $(CHANGE_OUT)/orfs
CHANGE_TOOLS      = eco/make_patch.py eco/netlist.py

.PHONY: change-rtl change-synth change-spares change-patch change-check change-eco \
        change-test change-check-fault change-patch-fault change-ci

define change_given
	@test -n "$(CHANGE_RTL_PATCH)" || { echo "change: no change given, set CHANGE_DIR"; exit 1; }
	@test -r "$(CHANGE_RTL_PATCH)" || { echo "change: cannot read $(CHANGE_RTL_PATCH)"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Patched RTL and its synthesis
# -----------------------------------------------------------------------------

# A patch that only applies with fuzz is refused
$(CHANGE_OUT)/rtl/.patched: $(wildcard $(CHANGE_BASE_RTL)/*.sv) $(CHANGE_RTL_PATCH)
	$(change_given)
	rm -rf $(CHANGE_OUT)/rtl
	mkdir -p $(CHANGE_OUT)
	cp -r $(CHANGE_BASE_RTL) $(CHANGE_OUT)/rtl
	cd $(CHANGE_OUT) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(abspath $(CHANGE_RTL_PATCH))
	touch $@

change-rtl: $(CHANGE_OUT)/rtl/.patched

# Same recipe as the base synthesis, in an ORFS work area of its own
$(CHANGE_OUT)/synth/tical.v: $(CHANGE_OUT)/rtl/.patched flow/config.mk
	rm -rf $(CHANGE_ORFS)
	mkdir -p $(CHANGE_OUT)/logs $(@D)
	sources="$$(echo $$(ls $(CURDIR)/$(CHANGE_OUT)/rtl/tical_pkg.sv 2>/dev/null) $$(ls $(CURDIR)/$(CHANGE_OUT)/rtl/*.sv | grep -v '/tical_pkg\.sv$$'))"; \
	TICAL_ROOT=$(CURDIR) TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(CHANGE_ORFS) NUM_CORES=$(CHANGE_THREADS) TICAL_RTL="$$sources" synth \
	  > $(CHANGE_OUT)/logs/synth.log 2>&1 || { tail -20 $(CHANGE_OUT)/logs/synth.log; exit 1; }
	cp $(CHANGE_ORFS)/results/ihp-sg13g2/tical/base/1_2_yosys.v $@

change-synth: $(CHANGE_OUT)/synth/tical.v

# -----------------------------------------------------------------------------
# Base netlist, cell positions and spare table
# -----------------------------------------------------------------------------

$(CHANGE_OUT)/base/spares.tsv: $(CHANGE_BASE) eco/dump_cells.tcl
	@test -r "$(CHANGE_BASE)" || { echo "change: no base database '$(CHANGE_BASE)', set CHANGE_BASE"; exit 1; }
	mkdir -p $(@D) $(CHANGE_OUT)/logs
	CHANGE_IN_ODB=$(CHANGE_BASE) CHANGE_CELLS_TSV=$(@D)/cells.tsv CHANGE_SPARES_TSV=$@.tmp CHANGE_OUT_V=$(@D)/tical.v \
	  openroad -threads $(CHANGE_THREADS) -no_init -exit eco/dump_cells.tcl > $(CHANGE_OUT)/logs/spares.log 2>&1 \
	  || { tail -20 $(CHANGE_OUT)/logs/spares.log; exit 1; }
	mv $@.tmp $@
	grep "^dump_cells:" $(CHANGE_OUT)/logs/spares.log

change-spares: $(CHANGE_OUT)/base/spares.tsv

# -----------------------------------------------------------------------------
# Layout patch
# -----------------------------------------------------------------------------

# Spares that a trial route of the change found under the base's wiring are
# listed in CHANGE_BLOCKED and left out
$(CHANGE_OUT)/layout.patch: $(CHANGE_OUT)/synth/tical.v $(CHANGE_OUT)/base/spares.tsv $(CHANGE_TOOLS) $(wildcard $(CHANGE_BLOCKED))
	mkdir -p $(CHANGE_OUT)/logs
	python3 eco/make_patch.py --base $(CHANGE_OUT)/base/tical.v --cells $(CHANGE_OUT)/base/cells.tsv \
	  --spares $(CHANGE_OUT)/base/spares.tsv --patched $(CHANGE_OUT)/synth/tical.v $(CHANGE_LIBS) \
	  --work $(CHANGE_OUT)/work --patch $@.tmp --report $(CHANGE_OUT)/report.txt \
	  $(if $(wildcard $(CHANGE_BLOCKED)),--blocked $(CHANGE_BLOCKED)) 2>&1 | tee $(CHANGE_OUT)/logs/patch.log; \
	  exit $${PIPESTATUS[0]}
	mv $@.tmp $@

change-patch: $(CHANGE_OUT)/layout.patch

# -----------------------------------------------------------------------------
# Equivalence check
# -----------------------------------------------------------------------------

# The patch applied to a copy of the base netlist must equal the patched
# synthesis in function mode, point by point with the registers as cut points
change-check: $(CHANGE_OUT)/layout.patch
	mkdir -p $(CHANGE_OUT)/check
	python3 eco/apply_patch.py --base $(CHANGE_OUT)/base/tical.v --patch $< $(CHANGE_LIBS) \
	  --out $(CHANGE_OUT)/check/tical.v
	python3 eco/check_patch.py --gold $(CHANGE_OUT)/synth/tical.v --gate $(CHANGE_OUT)/check/tical.v \
	  --patch $< $(CHANGE_LIBS) --work $(CHANGE_OUT)/check --report $(CHANGE_OUT)/check.txt

change-eco: change-patch change-check

# =============================================================================
# Test change and fault checks
# =============================================================================

# The fault checks run a small change of their own on the current RTL,
# two sticky flags read in CORE_STATUS, made on the placed database of CI
# unless CHANGE_TEST_BASE names another. CHANGE_TEST_RTL gives the RTL of an
# older base, and CHANGE_TEST_BLOCKED the spares that its wiring covers.
CHANGE_TEST_PATCH   := tests/cases/change_busy_seen.patch
CHANGE_TEST_BASE    ?= $(FLOW_OUT)/3_1_global.odb
CHANGE_TEST_OUT     ?= build/eco/test_placed
CHANGE_TEST_RTL     ?= rtl
CHANGE_TEST_BLOCKED ?=

# $(call change_test,base database,folder)
change_test = CHANGE_DIR= CHANGE_RTL_PATCH=$(CHANGE_TEST_PATCH) CHANGE_BASE_RTL=$(CHANGE_TEST_RTL) \
              CHANGE_BLOCKED=$(CHANGE_TEST_BLOCKED) CHANGE_RELEASE= CHANGE_BASE=$(1) CHANGE_OUT=$(2) \
              CHANGE_PATCH=$(2)/layout.patch

change-test:
	$(MAKE) --no-print-directory change-patch change-check $(call change_test,$(CHANGE_TEST_BASE),$(CHANGE_TEST_OUT))

# The D inputs of the two new registers swapped, so that the check must fail
# on exactly those two
CHANGE_CHECK_FAULT = $(CHANGE_TEST_OUT)/check_fault

change-check-fault: change-test
	rm -rf $(CHANGE_CHECK_FAULT)
	mkdir -p $(CHANGE_CHECK_FAULT)
	python3 eco/swap_registers.py $(CHANGE_TEST_OUT)/layout.patch $(CHANGE_CHECK_FAULT)/layout.patch
	python3 eco/apply_patch.py --base $(CHANGE_TEST_OUT)/base/tical.v --patch $(CHANGE_CHECK_FAULT)/layout.patch \
	  $(CHANGE_LIBS) --out $(CHANGE_CHECK_FAULT)/tical.v
	if python3 eco/check_patch.py --gold $(CHANGE_TEST_OUT)/synth/tical.v --gate $(CHANGE_CHECK_FAULT)/tical.v \
	    --patch $(CHANGE_CHECK_FAULT)/layout.patch $(CHANGE_LIBS) --work $(CHANGE_CHECK_FAULT) \
	    --report $(CHANGE_CHECK_FAULT)/check.txt > $(CHANGE_CHECK_FAULT)/check.log 2>&1; then \
	  echo "change-check-fault: the check passed a patch with two registers swapped"; exit 1; fi
	grep -q "^FAIL ABC cec did not prove equivalence" $(CHANGE_CHECK_FAULT)/check.txt
	test "$$(grep -c '^FAIL .* differs in simulation$$' $(CHANGE_CHECK_FAULT)/check.txt)" = 2
	for register in $$(sed -n 's/^# swapped //p' $(CHANGE_CHECK_FAULT)/layout.patch); do \
	  grep -qF "FAIL next:$$register differs in simulation" $(CHANGE_CHECK_FAULT)/check.txt || exit 1; done
	@echo "change-check-fault: the check failed on the two swapped registers, as it must"

# make_patch.py must stop on a netlist line that it cannot read, on a
# function that it cannot build from single base nets and on a spare table
# of one group
CHANGE_PATCH_FAULT = $(CHANGE_TEST_OUT)/patch_fault
change_maker = python3 eco/make_patch.py --cells $(CHANGE_TEST_OUT)/base/cells.tsv --patched $(CHANGE_TEST_OUT)/synth/tical.v \
               $(CHANGE_LIBS) --work $(CHANGE_PATCH_FAULT)/work --patch $(CHANGE_PATCH_FAULT)/$(1).patch \
               --report $(CHANGE_PATCH_FAULT)/$(1).txt

change-patch-fault: change-test
	rm -rf $(CHANGE_PATCH_FAULT)
	mkdir -p $(CHANGE_PATCH_FAULT)
	sed '0,/^ *wire /s//  garbage line ;\n&/' $(CHANGE_TEST_OUT)/base/tical.v > $(CHANGE_PATCH_FAULT)/tical.v
	if $(call change_maker,unread) --base $(CHANGE_PATCH_FAULT)/tical.v --spares $(CHANGE_TEST_OUT)/base/spares.tsv \
	    > $(CHANGE_PATCH_FAULT)/unread.log 2>&1; then \
	  echo "change-patch-fault: make_patch.py read a netlist with a garbage line"; exit 1; fi
	grep "FAIL .*unparsed" $(CHANGE_PATCH_FAULT)/unread.log
	if $(call change_maker,single) --base $(CHANGE_TEST_OUT)/base/tical.v --spares $(CHANGE_TEST_OUT)/base/spares.tsv \
	    --literals 1 > $(CHANGE_PATCH_FAULT)/single.log 2>&1; then \
	  echo "change-patch-fault: make_patch.py built the change from single base nets"; exit 1; fi
	grep "FAIL .*no base net and no construction of up to 1 base nets" $(CHANGE_PATCH_FAULT)/single.log
	awk -F'\t' '$$1 ~ /^spare_g00_/' $(CHANGE_TEST_OUT)/base/spares.tsv > $(CHANGE_PATCH_FAULT)/spares.tsv
	if $(call change_maker,short) --base $(CHANGE_TEST_OUT)/base/tical.v --spares $(CHANGE_PATCH_FAULT)/spares.tsv \
	    > $(CHANGE_PATCH_FAULT)/short.log 2>&1; then \
	  echo "change-patch-fault: make_patch.py wrote a patch from one spare group"; exit 1; fi
	grep "FAIL .*no free spare" $(CHANGE_PATCH_FAULT)/short.log
	@echo "change-patch-fault: make_patch.py stopped on the unread line, the missing construction and the missing spares, as it must"

# The fault checks that need neither a routed base nor a synthesis beyond the
# test change's, for CI
change-ci: change-check-fault change-patch-fault change-lines-fault
