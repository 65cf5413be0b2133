# =============================================================================
# flow.mk
# Synthesis, floorplan, scan, grid and placement targets
# =============================================================================

FLOW_OUT      := build/flow
# One thread count for every stage, so that a run repeats exactly
FLOW_THREADS  := $(or $(THREADS),8)
FLOW_STAMPS   := $(FLOW_OUT)/stamps
FLOW_LOGS     := $(FLOW_OUT)/logs
ORFS_RESULTS  := $(FLOW_OUT)/orfs/results/ihp-sg13g2/tical/base

FLOW_ENV = TICAL_ROOT=$(CURDIR) TICAL_FLOW_DIR=$(CURDIR)/$(FLOW_OUT) TICAL_THREADS=$(FLOW_THREADS) TMPDIR=/tmp \
           TICAL_PERIOD_A=$(FLOW_PERIOD_A) TICAL_MAX_DELAY=$(FLOW_MAX_DELAY)
FLOW_OPENROAD = openroad -threads $(FLOW_THREADS) -no_init -exit

FLOW_COMMON = flow/tical_common.tcl flow/tical_settings.tcl
FLOW_RTL    = $(sort $(wildcard rtl/*.sv))
TICAL_SCAN_STITCH_TCL ?= flow/scan_stitch.tcl

.PHONY: synth floorplan scan pdn spares spares-fault global-place place cts global-route route eco finish sdf views power-sources timing-report flow-image flow-image-routed \
        check-floorplan check-floorplan-fault check-floorplan-chain-fault floorplan-narrow ci-flow ci-flow-fault \
        flow-clean FORCE

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs, the grade's period and
# bound, and the stamp of the stage before. It is rewritten only when that content changes. Each database
# depends on its own stamp and only in order on the database before it, so a
# stage reruns on changed content and never on a touched date.
STAMP_synth     = $(FLOW_RTL) flow/config.mk
STAMP_floorplan = $(FLOW_STAMPS)/synth.sha flow/floorplan.tcl $(FLOW_COMMON) sdc/tical_flow.sdc
STAMP_scan      = $(FLOW_STAMPS)/floorplan.sha flow/scan.tcl
STAMP_pdn       = $(FLOW_STAMPS)/scan.sha flow/pdn.tcl
STAMP_spares    = $(FLOW_STAMPS)/pdn.sha flow/spares.tcl flow/spares_check.tcl
STAMP_global    = $(FLOW_STAMPS)/spares.sha flow/place_global.tcl $(TICAL_SCAN_STITCH_TCL)
STAMP_place     = $(FLOW_STAMPS)/global.sha flow/place.tcl flow/tical_repair.tcl
STAMP_cts       = $(FLOW_STAMPS)/place.sha flow/cts.tcl flow/spares_check.tcl
STAMP_repair    = $(FLOW_STAMPS)/cts.sha flow/cts_repair.tcl flow/tical_repair.tcl
STAMP_grt       = $(FLOW_STAMPS)/repair.sha flow/route_global.tcl flow/tical_repair.tcl
STAMP_route     = $(FLOW_STAMPS)/grt.sha flow/route_detail.tcl
STAMP_eco       = $(FLOW_STAMPS)/route.sha flow/eco.tcl flow/tical_corners.tcl
STAMP_eco_second = $(FLOW_STAMPS)/eco.sha flow/eco.tcl flow/tical_corners.tcl flow/flow.mk
STAMP_finish    = $(FLOW_STAMPS)/eco_second.sha flow/finish.tcl flow/extract.tcl flow/tical_corners.tcl $(if $(filter 0,$(ECO)),flow/flow.mk)

# The own checks run as parallel sub-makes that each recompute the stamps,
# so every shell writes its own temporary file and the rename is atomic.
$(FLOW_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(STAMP_$*) && echo "period_a $(FLOW_PERIOD_A) max_delay $(FLOW_MAX_DELAY)"; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_STAMPS)/synth.sha
$(FLOW_STAMPS)/scan.sha: $(FLOW_STAMPS)/floorplan.sha
$(FLOW_STAMPS)/pdn.sha: $(FLOW_STAMPS)/scan.sha
$(FLOW_STAMPS)/spares.sha: $(FLOW_STAMPS)/pdn.sha
$(FLOW_STAMPS)/global.sha: $(FLOW_STAMPS)/spares.sha
$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/global.sha
$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/place.sha
$(FLOW_STAMPS)/repair.sha: $(FLOW_STAMPS)/cts.sha
$(FLOW_STAMPS)/grt.sha: $(FLOW_STAMPS)/repair.sha
$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/grt.sha
$(FLOW_STAMPS)/eco.sha: $(FLOW_STAMPS)/route.sha
$(FLOW_STAMPS)/eco_second.sha: $(FLOW_STAMPS)/eco.sha
$(FLOW_STAMPS)/finish.sha: $(FLOW_STAMPS)/eco_second.sha

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# ORFS decides by dates, so its work area is cleared and it runs whole
$(FLOW_OUT)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	rm -rf $(FLOW_OUT)/orfs
	mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(FLOW_OUT)/orfs NUM_CORES=$(FLOW_THREADS) synth \
	  > $(FLOW_LOGS)/1_synth.log 2>&1
	mkdir -p $(FLOW_OUT)/synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_OUT)/synth/tical.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

synth: $(FLOW_OUT)/1_synth.odb

# -----------------------------------------------------------------------------
# Floorplan, scan replacement and power grid
# -----------------------------------------------------------------------------

$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha | $(FLOW_OUT)/1_synth.odb
	mkdir -p $(FLOW_LOGS) $(FLOW_OUT)/reports
	$(FLOW_ENV) TICAL_SYNTH_ODB=$(FLOW_OUT)/1_synth.odb TICAL_OUT_ODB=$@ \
	  $(FLOW_OPENROAD) flow/floorplan.tcl > $(FLOW_LOGS)/2_1_floorplan.log 2>&1

$(FLOW_OUT)/2_2_scan.odb: $(FLOW_STAMPS)/scan.sha | $(FLOW_OUT)/2_1_floorplan.odb
	$(FLOW_ENV) TICAL_IN_ODB=$(FLOW_OUT)/2_1_floorplan.odb TICAL_OUT_ODB=$@ \
	  $(FLOW_OPENROAD) flow/scan.tcl > $(FLOW_LOGS)/2_2_scan.log 2>&1

$(FLOW_OUT)/2_3_pdn.odb: $(FLOW_STAMPS)/pdn.sha | $(FLOW_OUT)/2_2_scan.odb
	$(FLOW_ENV) TICAL_IN_ODB=$(FLOW_OUT)/2_2_scan.odb TICAL_OUT_ODB=$@ \
	  $(FLOW_OPENROAD) flow/pdn.tcl > $(FLOW_LOGS)/2_3_pdn.log 2>&1

floorplan: $(FLOW_OUT)/2_1_floorplan.odb
scan: $(FLOW_OUT)/2_2_scan.odb
pdn: $(FLOW_OUT)/2_3_pdn.odb

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Spare groups go into the base layers ahead of placement, so that a later
# functional change needs new metal and vias only. Their registers are made
# before the chains are stitched and join them.
$(FLOW_OUT)/2_4_spares.odb: $(FLOW_STAMPS)/spares.sha | $(FLOW_OUT)/2_3_pdn.odb
	mkdir -p $(FLOW_OUT)/reports
	$(FLOW_ENV) TICAL_IN_ODB=$(FLOW_OUT)/2_3_pdn.odb TICAL_OUT_ODB=$@ \
	  $(FLOW_OPENROAD) flow/spares.tcl > $(FLOW_LOGS)/2_4_spares.log 2>&1
	grep "^spares:" $(FLOW_LOGS)/2_4_spares.log

spares: $(FLOW_OUT)/2_4_spares.odb

# The stage's clock check must stop on a spare register moved behind a
# clock gate
spares-fault: $(FLOW_OUT)/2_4_spares.odb
	mkdir -p $(FLOW_OUT)/fault
	if $(FLOW_ENV) TICAL_IN_ODB=$< $(FLOW_OPENROAD) tests/cases/plant_gated_spare.tcl \
	    > $(FLOW_LOGS)/fault_spares.log 2>&1; then \
	  echo "the spare clock check passed a spare register behind a clock gate"; exit 1; fi
	grep "^spares: FAIL\|^plant:" $(FLOW_LOGS)/fault_spares.log
	grep -q "^spares: FAIL .*clock passes" $(FLOW_LOGS)/fault_spares.log
	@echo "the spare clock check stopped on the gated spare register, as it must"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

$(FLOW_OUT)/3_1_global.odb: $(FLOW_STAMPS)/global.sha | $(FLOW_OUT)/2_4_spares.odb
	$(FLOW_ENV) TICAL_IN_ODB=$(FLOW_OUT)/2_4_spares.odb TICAL_OUT_ODB=$@ \
	  TICAL_SCAN_STITCH_TCL=$(TICAL_SCAN_STITCH_TCL) \
	  $(FLOW_OPENROAD) flow/place_global.tcl > $(FLOW_LOGS)/3_1_global.log 2>&1
	mkdir -p $(FLOW_OUT)/ci
	cp $@ $(FLOW_OUT)/ci/tical.odb

$(FLOW_OUT)/3_2_place.odb: $(FLOW_STAMPS)/place.sha | $(FLOW_OUT)/3_1_global.odb
	$(FLOW_ENV) TICAL_IN_ODB=$(FLOW_OUT)/3_1_global.odb TICAL_OUT_ODB=$@ \
	  $(FLOW_OPENROAD) flow/place.tcl > $(FLOW_LOGS)/3_2_place.log 2>&1
	mkdir -p $(FLOW_OUT)/place
	cp $@ $(FLOW_OUT)/place/tical.odb
	TICAL_IN_ODB=$@ TICAL_OUT_V=$(FLOW_OUT)/place/tical.v \
	  $(FLOW_OPENROAD) flow/write_netlist.tcl > $(FLOW_LOGS)/3_3_netlist.log 2>&1

global-place: $(FLOW_OUT)/3_1_global.odb
place: $(FLOW_OUT)/3_2_place.odb

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

$(FLOW_OUT)/4_1_cts.odb: $(FLOW_STAMPS)/cts.sha | $(FLOW_OUT)/3_2_place.odb
	$(FLOW_ENV) TICAL_IN_ODB=$(FLOW_OUT)/3_2_place.odb TICAL_OUT_ODB=$@ \
	  $(FLOW_OPENROAD) flow/cts.tcl > $(FLOW_LOGS)/4_1_cts.log 2>&1

$(FLOW_OUT)/4_2_repair.odb: $(FLOW_STAMPS)/repair.sha | $(FLOW_OUT)/4_1_cts.odb
	$(FLOW_ENV) TICAL_IN_ODB=$(FLOW_OUT)/4_1_cts.odb TICAL_OUT_ODB=$@ \
	  $(FLOW_OPENROAD) flow/cts_repair.tcl > $(FLOW_LOGS)/4_2_repair.log 2>&1
	cp $@ $(FLOW_OUT)/4_cts.odb

cts: $(FLOW_OUT)/4_2_repair.odb

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

$(FLOW_OUT)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sha | $(FLOW_OUT)/4_2_repair.odb
	$(FLOW_ENV) TICAL_IN_ODB=$(FLOW_OUT)/4_2_repair.odb TICAL_OUT_ODB=$@ \
	  $(FLOW_OPENROAD) flow/route_global.tcl > $(FLOW_LOGS)/5_1_grt.log 2>&1

$(FLOW_OUT)/5_2_route.odb: $(FLOW_STAMPS)/route.sha | $(FLOW_OUT)/5_1_grt.odb
	$(FLOW_ENV) TICAL_IN_ODB=$(FLOW_OUT)/5_1_grt.odb TICAL_OUT_ODB=$@ \
	  $(FLOW_OPENROAD) flow/route_detail.tcl > $(FLOW_LOGS)/5_2_route.log 2>&1

# The last setup and hold misses are repaired on the routed database with
# extracted parasitics, and only the touched nets are routed again
$(FLOW_OUT)/5_3_eco.odb: $(FLOW_STAMPS)/eco.sha | $(FLOW_OUT)/5_2_route.odb
	$(FLOW_ENV) TICAL_IN_ODB=$(FLOW_OUT)/5_2_route.odb TICAL_OUT_ODB=$@ \
	  $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_LOGS)/5_3_eco.log 2>&1

# A load miss that the repair makes itself, on a net whose new hold buffers
# it judged on placement estimates, shows only once the result is extracted
# (u_capture.write_pending, 309.8 fF against 300 fF, run route_sixth). A
# second round of the same stage takes the misses of its own extracted
# wires. The first round reroutes the whole block, which takes back part of
# the margin that it repaired to (setup +0.161 ns before and +0.045 ns after
# the route, hold +0.034 ns at the fast corner, run route_eighth), so the
# second round also runs when setup at the slow corner or hold at either
# corner ends under the stage's own margins. It copies the database when the
# first round left neither, and keeps the first round's when the second made
# timing worse. The rule is part of the stage's stamp.
ECO_SECOND_DIR   := $(FLOW_OUT)/eco_second
ECO_SECOND_SETUP := 0.08
ECO_SECOND_HOLD  := 0.08

$(FLOW_OUT)/5_4_eco_second.odb: $(FLOW_STAMPS)/eco_second.sha | $(FLOW_OUT)/5_3_eco.odb
	@test -r $(FLOW_OUT)/reports/eco.rpt || { echo "eco_second: no $(FLOW_OUT)/reports/eco.rpt"; exit 1; }
	@if awk -v setup=$(ECO_SECOND_SETUP) -v hold=$(ECO_SECOND_HOLD) \
	      '($$2 == "slew" || $$2 == "cap") && NF == 4 { seen++; if ($$4 != 0) left = 1 } \
	       $$1 == "slow" && $$2 == "setup_wns" && NF == 4 { timed++; if ($$4 < setup) left = 1 } \
	       $$2 == "hold_wns" && NF == 4 { timed++; if ($$4 < hold) left = 1 } \
	      END { if (seen != 4) { print "eco_second: eco.rpt has " seen " slew and load rows, not 4"; exit 2 } \
	            if (timed != 3) { print "eco_second: eco.rpt has " timed " setup and hold rows, not 3"; exit 2 } exit !left }' \
	      $(FLOW_OUT)/reports/eco.rpt; then \
	  echo "eco_second: slew or load misses, or setup or hold under the margin, left by the first round, second round in $(ECO_SECOND_DIR)"; \
	  mkdir -p $(ECO_SECOND_DIR); \
	  $(FLOW_ENV) TICAL_FLOW_DIR=$(CURDIR)/$(ECO_SECOND_DIR) TICAL_IN_ODB=$(FLOW_OUT)/5_3_eco.odb TICAL_OUT_ODB=$@ \
	    $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_LOGS)/5_4_eco_second.log 2>&1 \
	  || { grep -q "^eco: timing worse after the ECO\|Error: .*eco: timing worse after the ECO" $(FLOW_LOGS)/5_4_eco_second.log \
	         || { tail -5 $(FLOW_LOGS)/5_4_eco_second.log; exit 1; }; \
	       grep "timing worse" $(FLOW_LOGS)/5_4_eco_second.log; \
	       echo "eco_second: the second round made timing worse and is discarded, first round's database copied"; \
	       cp $(FLOW_OUT)/5_3_eco.odb $@; }; \
	elif [ $$? -eq 1 ]; then \
	  echo "eco_second: no slew or load miss left and timing within the margins, database copied" | tee $(FLOW_LOGS)/5_4_eco_second.log; \
	  cp $(FLOW_OUT)/5_3_eco.odb $@; \
	else exit 1; fi

global-route: $(FLOW_OUT)/5_1_grt.odb
route: $(FLOW_OUT)/5_2_route.odb
eco: $(FLOW_OUT)/5_4_eco_second.odb

# -----------------------------------------------------------------------------
# Final database and hand-off views
# -----------------------------------------------------------------------------

FINAL_DIR   := $(FLOW_OUT)/final
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_VIEWS  := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# The routed repair runs by default. It routes the whole design again from
# the kept guides after its changes, since an incremental route of the
# touched nets crashed in grt::GlobalRouter::addDirtyNet (run route_first).
# ECO=0 finishes the routed database without it.
ECO ?= 1
FINISH_INPUT := $(if $(filter 0,$(ECO)),$(FLOW_OUT)/5_2_route.odb,$(FLOW_OUT)/5_4_eco_second.odb)

# The slow and fast parasitics, which the later stages and checks read, are
# extracted with the database, each corner in a session of its own
$(FINAL_DIR)/tical.odb: $(FLOW_STAMPS)/finish.sha | $(FINISH_INPUT)
	$(FLOW_ENV) TICAL_IN_ODB=$(FINISH_INPUT) TICAL_FINAL_DIR=$(FINAL_DIR) \
	  $(FLOW_OPENROAD) flow/finish.tcl > $(FLOW_LOGS)/6_1_finish.log 2>&1
	for corner in slow fast; do \
	  $(FLOW_ENV) TICAL_CORNER=$$corner TICAL_IN_ODB=$(FINAL_DIR)/tical.odb TICAL_OUT_SPEF=$(FINAL_DIR)/tical_$$corner.spef \
	    $(FLOW_OPENROAD) flow/extract.tcl > $(FLOW_LOGS)/6_1_extract_$$corner.log 2>&1 || exit 1; \
	done

# The SRAM LEFs name bit-cell kit cells that their GDS leaves out, as the
# platform allows
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The layer table's LEF paths count from the DEF's folder
$(FINAL_DIR)/tical.gds: $(FINAL_DIR)/tical.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM)/sg13g2.lyt --output $(FINAL_DIR)/klayout.lyt \
	  --lef-files $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach view,$(SRAM_VIEWS),$(SRAM_DIR)/lef/$(view).lef) \
	  --reference-dir $(FINAL_DIR) --map-files $(PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=tical -rd in_def=$(FINAL_DIR)/tical.def \
	  -rd in_files="$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach view,$(SRAM_VIEWS),$(SRAM_DIR)/gds/$(view).gds)" \
	  -rd seal_file="" -rd out_file=$@.tmp.gds -rd tech_file=$(FINAL_DIR)/klayout.lyt \
	  -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/6_2_gds.log 2>&1
	if grep -q "ERROR\|Error" $(FLOW_LOGS)/6_2_gds.log; then grep "ERROR\|Error" $(FLOW_LOGS)/6_2_gds.log; exit 1; fi
	mv $@.tmp.gds $@

# Liberty for each mode and corner, and SDF for each corner, one session each
VIEW_MODES   := func_a func_b shift
VIEW_CORNERS := slow typical fast
VIEW_LIBS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/tical_$(mode)_$(corner).lib))

# The typical corner's parasitics come from the same extraction of the
# final database (flow/extract.tcl), for the views alone
$(FINAL_DIR)/tical_typical.spef: $(FINAL_DIR)/tical.odb flow/extract.tcl flow/tical_corners.tcl
	$(FLOW_ENV) TICAL_CORNER=typical TICAL_IN_ODB=$< TICAL_OUT_SPEF=$@.tmp \
	  $(FLOW_OPENROAD) flow/extract.tcl > $(FLOW_LOGS)/6_5_extract_typical.log 2>&1
	mv $@.tmp $@

$(FINAL_DIR)/tical_%.lib: $(FINAL_DIR)/tical.odb $(FINAL_DIR)/tical_typical.spef
	$(FLOW_ENV) TICAL_FINAL_DIR=$(FINAL_DIR) \
	  TICAL_MODE=$(patsubst %_slow,%,$(patsubst %_typical,%,$(patsubst %_fast,%,$*))) TICAL_CORNER=$(lastword $(subst _, ,$*)) \
	  $(FLOW_OPENROAD) flow/views.tcl > $(FLOW_LOGS)/6_3_views_$*.log 2>&1

$(FINAL_DIR)/tical_typical.sdf: $(FINAL_DIR)/tical_typical.spef

$(FINAL_DIR)/tical_%.sdf: $(FINAL_DIR)/tical.odb
	$(FLOW_ENV) TICAL_FINAL_DIR=$(FINAL_DIR) TICAL_CORNER=$* \
	  $(FLOW_OPENROAD) flow/sdf.tcl > $(FLOW_LOGS)/6_3_sdf_$*.log 2>&1

$(FINAL_DIR)/tical.lef: $(FINAL_DIR)/tical.odb
	$(FLOW_ENV) TICAL_IN_ODB=$< TICAL_OUT_LEF=$@ \
	  $(FLOW_OPENROAD) flow/abstract.tcl > $(FLOW_LOGS)/6_4_abstract.log 2>&1

# Supply feed points for the sign-off drop analysis, where the chip's straps
# cross the block's stripes. The fragment is committed with its generator.
power-sources: $(FINAL_DIR)/tical.odb
	TICAL_IN_ODB=$< TICAL_OUT_TOML=signoff/tical.sources.toml \
	  $(FLOW_OPENROAD) scripts/power_sources.tcl > $(FLOW_LOGS)/power_sources.log 2>&1
	grep "^power_sources" $(FLOW_LOGS)/power_sources.log

finish: $(FINAL_DIR)/tical.odb $(FINAL_DIR)/tical.gds
VIEW_SDFS := $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/tical_$(corner).sdf)

# The gate-level simulations read the slow and fast delays
sdf: $(FINAL_DIR)/tical_slow.sdf $(FINAL_DIR)/tical_fast.sdf
views: finish $(VIEW_LIBS) $(VIEW_SDFS) $(FINAL_DIR)/tical.lef

# Placed timing in every sign-off mode, one corner a session
timing-report: $(FLOW_OUT)/3_2_place.odb
	mkdir -p $(FLOW_OUT)/reports
	for mode in func_a func_b shift; do for corner in slow fast; do \
	  $(FLOW_ENV) TICAL_IN_ODB=$< TICAL_MODE=$$mode TICAL_CORNER=$$corner \
	    $(FLOW_OPENROAD) flow/report_timing.tcl > $(FLOW_OUT)/reports/place_$${mode}_$$corner.txt 2>&1 || exit 1; \
	  grep "^summary:" $(FLOW_OUT)/reports/place_$${mode}_$$corner.txt; \
	done; done

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-floorplan: $(FLOW_OUT)/3_2_place.odb
	$(FLOW_ENV) TICAL_FLOORPLAN_ODB=$(FLOW_OUT)/2_1_floorplan.odb TICAL_PLACED_ODB=$< \
	  $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a copy of the placed design with one record SRAM
# flipped to the other row's orientation.
check-floorplan-fault: $(FLOW_OUT)/3_2_place.odb
	$(FLOW_ENV) TICAL_IN_ODB=$< TICAL_OUT_ODB=$(FLOW_OUT)/fault/flipped.odb \
	  $(FLOW_OPENROAD) tests/cases/plant_flipped_sram.tcl > $(FLOW_LOGS)/fault_plant.log 2>&1
	if $(FLOW_ENV) TICAL_FLOORPLAN_ODB=$(FLOW_OUT)/2_1_floorplan.odb TICAL_PLACED_ODB=$(FLOW_OUT)/fault/flipped.odb \
	    $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/fault_check.log 2>&1; then \
	  echo "check_floorplan passed a flipped SRAM"; exit 1; fi
	grep "^FAIL" $(FLOW_LOGS)/fault_check.log
	test "$$(grep -c ^FAIL $(FLOW_LOGS)/fault_check.log)" = 1
	grep -q "^FAIL orientation/u_capture.u_record_0_0.u_sram" $(FLOW_LOGS)/fault_check.log
	@echo "check_floorplan failed on the flipped SRAM, as it must"

# The check must also fail on a chain that skips a register
check-floorplan-chain-fault: $(FLOW_OUT)/3_2_place.odb
	$(FLOW_ENV) TICAL_IN_ODB=$< TICAL_OUT_ODB=$(FLOW_OUT)/fault/short_chain.odb \
	  $(FLOW_OPENROAD) tests/cases/plant_short_chain.tcl > $(FLOW_LOGS)/fault_chain_plant.log 2>&1
	if $(FLOW_ENV) TICAL_FLOORPLAN_ODB=$(FLOW_OUT)/2_1_floorplan.odb TICAL_PLACED_ODB=$(FLOW_OUT)/fault/short_chain.odb \
	    $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/fault_chain_check.log 2>&1; then \
	  echo "check_floorplan passed a chain that skips a register"; exit 1; fi
	grep "^FAIL" $(FLOW_LOGS)/fault_chain_check.log
	grep -q "^FAIL chain/all" $(FLOW_LOGS)/fault_chain_check.log
	@echo "check_floorplan failed on the short chain, as it must"

# A core sized for 62% is too narrow for a record row, and the floorplan
# must stop on it rather than place illegal macros.
floorplan-narrow: $(FLOW_OUT)/1_synth.odb
	mkdir -p $(FLOW_OUT)/fault
	if $(FLOW_ENV) TICAL_FLOW_DIR=$(CURDIR)/$(FLOW_OUT)/fault TICAL_UTILIZATION=0.62 \
	    TICAL_SYNTH_ODB=$< TICAL_OUT_ODB=$(FLOW_OUT)/fault/narrow.odb \
	    $(FLOW_OPENROAD) flow/floorplan.tcl > $(FLOW_LOGS)/fault_narrow.log 2>&1; then \
	  echo "floorplan accepted a core too narrow for the record rows"; exit 1; fi
	grep "record row needs" $(FLOW_LOGS)/fault_narrow.log

# Synthesis through global placement, held to every sign-off mode's constraints
ci-flow: $(FLOW_OUT)/3_1_global.odb
	for mode in func_a func_b shift; do \
	  $(FLOW_ENV) TICAL_IN_ODB=$< TICAL_MODE=$$mode \
	    $(FLOW_OPENROAD) flow/ci_check.tcl > $(FLOW_LOGS)/ci_$$mode.log 2>&1; \
	  status=$$?; \
	  if grep -q "^\[WARNING STA-" $(FLOW_LOGS)/ci_$$mode.log; then \
	    grep "^\[WARNING STA-" $(FLOW_LOGS)/ci_$$mode.log; status=1; fi; \
	  grep "^ci:" $(FLOW_LOGS)/ci_$$mode.log; \
	  if [ $$status -ne 0 ]; then echo "ci-flow failed in $$mode"; exit 1; fi; \
	done

# ci-flow's checks must fail on a func_a constraint whose pin name is wrong
ci-flow-fault: $(FLOW_OUT)/3_1_global.odb
	mkdir -p $(FLOW_OUT)/fault
	sed 's|u_core_switch.u_gate_1/B|u_core_switch.u_gate_9/B|' sdc/tical_func_a.sdc > $(FLOW_OUT)/fault/tical_misnamed.sdc
	$(FLOW_ENV) TICAL_IN_ODB=$< TICAL_MODE=func_a TICAL_SDC_FILE=$(FLOW_OUT)/fault/tical_misnamed.sdc \
	  $(FLOW_OPENROAD) flow/ci_check.tcl > $(FLOW_LOGS)/fault_ci.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q "^\[WARNING STA-" $(FLOW_LOGS)/fault_ci.log; then \
	  echo "ci_check passed a misnamed constraint"; exit 1; fi
	grep "^\[WARNING STA-\|^ci:" $(FLOW_LOGS)/fault_ci.log

flow-clean:
	rm -rf $(FLOW_OUT)/orfs $(FLOW_STAMPS) $(FLOW_OUT)/*.odb $(FLOW_OUT)/synth $(FLOW_OUT)/ci $(FLOW_OUT)/place

# Picture of the placed layout for the run records
flow-image: $(FLOW_OUT)/3_2_place.odb
	mkdir -p $(FLOW_OUT)/reports
	TICAL_IN_ODB=$< TICAL_IMAGE=$(FLOW_OUT)/reports/tical_placed.png QT_QPA_PLATFORM=offscreen \
	  $(FLOW_OPENROAD) flow/layout_image.tcl > $(FLOW_LOGS)/image.log 2>&1

# Picture of the routed layout
flow-image-routed: $(FINAL_DIR)/tical.odb
	mkdir -p $(FLOW_OUT)/reports
	TICAL_IN_ODB=$< TICAL_IMAGE=$(FLOW_OUT)/reports/tical_routed.png QT_QPA_PLATFORM=offscreen \
	  $(FLOW_OPENROAD) flow/layout_image.tcl > $(FLOW_LOGS)/image_routed.log 2>&1

# Trial global route of the placed design: overflow and congestion map
congestion: $(FLOW_OUT)/3_2_place.odb
	mkdir -p $(FLOW_OUT)/reports
	$(FLOW_ENV) TICAL_IN_ODB=$< TICAL_REPORT_DIR=$(CURDIR)/$(FLOW_OUT)/reports \
	  $(FLOW_OPENROAD) flow/congestion.tcl > $(FLOW_LOGS)/congestion.log 2>&1
	grep -A12 "Final congestion report" $(FLOW_LOGS)/congestion.log
