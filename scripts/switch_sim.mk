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
SWITCH_SHARDS      ?= 2
SWITCH_JOBS        ?= 5
SWITCH_TIMEOUT     ?= 7200
SWITCH_SDF_TIMEOUT ?= 36000

SWITCH_OUT ?= build/switch_sim
SWITCH_RUN  = scripts/switch_run.sh

.PHONY: switch-sim switch-sim-fault

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Each run (zero delay, slow SDF, fast SDF) is split into SWITCH_SHARDS
# simulations with their own seeds, and the summary adds their switches up.
# The SDF shards are queued first, since their SDF annotation alone takes
# about 45 minutes on a loaded machine, against about 9 minutes for 20
# switches each way. Icarus looks up every SDF cell by name among all
# instances of the flat netlist copy. Two shards a run therefore finish
# soonest with five slots. At most SWITCH_JOBS simulations run at once, each
# on one simulator thread, and every one leaves its status in its folder.
SWITCH_PER_SHARD  = $(shell echo $$(( ($(SWITCH_COUNT) + $(SWITCH_SHARDS) - 1) / $(SWITCH_SHARDS) )))
SWITCH_SHARD_LIST = $(shell seq 1 $(SWITCH_SHARDS))
SWITCH_SHARD_DIRS = $(foreach run,zero slow fast,$(foreach shard,$(SWITCH_SHARD_LIST),$(SWITCH_OUT)/$(run)_s$(shard)))

switch-sim:
	mkdir -p $(SWITCH_OUT)
	rm -rf $(SWITCH_SHARD_DIRS)
	{ for shard in $(SWITCH_SHARD_LIST); do \
	    seed=$$(( $(SWITCH_SEED) + shard - 1 )); \
	    echo "slow_s$$shard $(SWITCH_NETLIST) $(SWITCH_SDF_SLOW) max $$seed $(SWITCH_PER_SHARD) $(SWITCH_RESET_EVERY) $(SWITCH_SDF_TIMEOUT)"; \
	    echo "fast_s$$shard $(SWITCH_NETLIST) $(SWITCH_SDF_FAST) min $$seed $(SWITCH_PER_SHARD) $(SWITCH_RESET_EVERY) $(SWITCH_SDF_TIMEOUT)"; \
	  done; \
	  for shard in $(SWITCH_SHARD_LIST); do \
	    seed=$$(( $(SWITCH_SEED) + shard - 1 )); \
	    echo "zero_s$$shard $(SWITCH_NETLIST) none max $$seed $(SWITCH_PER_SHARD) $(SWITCH_RESET_EVERY) $(SWITCH_TIMEOUT)"; \
	  done; } | xargs -P $(SWITCH_JOBS) -L 1 sh -c '$(SWITCH_RUN) "$$0" "$$@" $(SWITCH_OUT) || true'
	python3 scripts/switch_summary.py --required $(SWITCH_COUNT) --out $(SWITCH_OUT)/summary.txt $(SWITCH_SHARD_DIRS)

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

# ------------------------------------------------------------------------------
# Static clk_core phases
# ------------------------------------------------------------------------------

PHASE_ODB       ?= build/flow/final/tical.odb
PHASE_SPEF_SLOW ?= build/flow/final/tical_slow.spef
PHASE_SPEF_FAST ?= build/flow/final/tical_fast.spef
PHASE_MODES     := func_a func_b
PHASE_CORNERS   := slow fast
PHASE_TIMEOUT   := 900
PHASE_OUT       := build/clock_phase

# Each phase is held to half the period of clk_smp_a
PHASE_LIMIT    := $(shell awk "BEGIN { print $(TICAL_PERIOD_A) / 2 }")

PHASE_ENV      = TICAL_ROOT=$(CURDIR) TICAL_FLOW_DIR=$(CURDIR)/$(PHASE_OUT) TMPDIR=/tmp PHASE_LIMIT=$(PHASE_LIMIT)
PHASE_OPENROAD = timeout $(PHASE_TIMEOUT) openroad -threads 4 -no_init -exit

.PHONY: clock-phase clock-phase-fault

# $(call phase_run,odb,spef,mode,corner,report) leaves PASS, or FAIL and its
# reason, in the shell variable verdict. Only exit status 0 with a final
# "phase: PASS" and no timer warning passes.
define phase_run
$(PHASE_ENV) PHASE_ODB=$(1) PHASE_SPEF=$(2) PHASE_MODE=$(3) PHASE_CORNER=$(4) \
  $(PHASE_OPENROAD) scripts/clock_phase.tcl > $(5) 2>&1; \
status=$$?; \
final=$$(grep "^phase: \(PASS\|FAIL\)" $(5) | tail -1); \
if [ $$status -eq 124 ]; then verdict="FAIL timed out after $(PHASE_TIMEOUT) s"; \
elif grep -q "^\[WARNING STA-\|^\[ERROR\|^Error" $(5); then verdict="FAIL timer warnings or errors in $(5)"; \
elif [ $$status -eq 0 ] && [ "$$final" = "phase: PASS" ]; then verdict=PASS; \
elif [ -n "$$final" ]; then verdict="FAIL $${final#phase: FAIL }"; \
else verdict="FAIL no verdict, exit status $$status"; fi
endef

# One mode and corner per session, as sign-off reads them. The typical corner
# has no view in the shared library setup and is not run.
clock-phase:
	mkdir -p $(PHASE_OUT)
	@test -r "$(PHASE_ODB)" || { echo "clock-phase: database $(PHASE_ODB) is missing"; exit 1; }
	@failed=0; \
	{ echo "database: $(PHASE_ODB)"; \
	  echo "spef: slow $(PHASE_SPEF_SLOW), fast $(PHASE_SPEF_FAST)"; \
	  echo "limit: $(PHASE_LIMIT) ns for both phases at the switch output and at every clk_core register clock pin (clk_smp_a $(TICAL_PERIOD_A) ns)"; \
	  echo "not run: typical corner (no typical view in the shared library setup)"; } \
	  > $(PHASE_OUT)/summary.txt; \
	for mode in $(PHASE_MODES); do for corner in $(PHASE_CORNERS); do \
	  report=$(PHASE_OUT)/$${mode}_$$corner.txt; \
	  spef=$$([ $$corner = slow ] && echo $(PHASE_SPEF_SLOW) || echo $(PHASE_SPEF_FAST)); \
	  if [ -z "$$spef" ]; then verdict="FAIL no SPEF named for $$corner"; else \
	  $(call phase_run,$(PHASE_ODB),$$spef,$$mode,$$corner,$$report); fi; \
	  grep "^tree: \|^phase: [a-z]* *max \|^phase: [a-z]* *min \|^phase: reason" $$report \
	    | sed "s/^/$$mode $$corner /" >> $(PHASE_OUT)/summary.txt; \
	  echo "run: $$mode $$corner $$verdict" | tee -a $(PHASE_OUT)/summary.txt; \
	  [ "$$verdict" = PASS ] || failed=1; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "clock-phase: PASS" | tee -a $(PHASE_OUT)/summary.txt; \
	else echo "clock-phase: FAIL" | tee -a $(PHASE_OUT)/summary.txt; exit 1; fi

# A copy of the database with one tree branch inverted must fail, and a
# failing phase must be found behind the inverter.
clock-phase-fault:
	rm -rf $(PHASE_OUT)/fault
	mkdir -p $(PHASE_OUT)/fault
	$(PHASE_ENV) FAULT_ODB=$(PHASE_ODB) FAULT_OUT=$(PHASE_OUT)/fault \
	  $(PHASE_OPENROAD) tests/cases/clock_phase_inverted_branch.tcl > $(PHASE_OUT)/fault/plant.log 2>&1
	@test -s $(PHASE_OUT)/fault/sinks.txt || { echo "clock-phase-fault: FAIL, no fault planted"; exit 1; }
	@$(call phase_run,$(PHASE_OUT)/fault/tical_inverted.odb,$(PHASE_SPEF_SLOW),func_a,slow,$(PHASE_OUT)/fault/func_a_slow.txt); \
	worst=$$(grep "^phase: reason registers" $(PHASE_OUT)/fault/func_a_slow.txt \
	  | sed -n "s/.* at \([^ ]*\) (.*/\1/p" | sort -u); \
	echo "fault run: $$verdict, failing register phases at" $${worst:-none}; \
	case "$$verdict" in FAIL*) ;; *) echo "clock-phase-fault: FAIL, the check passed the inverted branch"; exit 1;; esac; \
	if [ -n "$$worst" ] && echo "$$worst" | grep -qxF -f $(PHASE_OUT)/fault/sinks.txt; then \
	  echo "clock-phase-fault: PASS, the check failed behind $$(cat $(PHASE_OUT)/fault/buffer.txt)"; \
	else echo "clock-phase-fault: FAIL, no failing phase behind the inverter"; exit 1; fi
