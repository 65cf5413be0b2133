# ==============================================================================
# bench.mk
# Bench runs of the overrange-flag change
# ==============================================================================

SHELL     := /bin/bash
ECO       := eco/ovr_flags
ECO_BUILD := build/eco/ovr_flags
RTL_PATCH ?= $(ECO)/rtl.patch
THREADS   ?= 3
MUTANTS   := $(basename $(notdir $(wildcard $(ECO)/mutants/*.patch)))

.PHONY: eco-bench eco-bench-base eco-bench-mutants eco-bench-all

eco-bench-all: eco-bench eco-bench-base eco-bench-mutants

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------

# $(1) folder under $(ECO_BUILD), $(2) patches on top of rtl/ and tb/
# The sign-off configuration is written beside the copy. It takes the block's
# limits, and the registers run becomes the overrange run, which repeats every
# check of registers first, because the bench may hold no more than 12 runs.
define prepare
	rm -rf $(ECO_BUILD)/$(1)
	mkdir -p $(ECO_BUILD)/$(1)
	cp -r rtl tb $(ECO_BUILD)/$(1)/
	for p in $(2); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_BUILD)/$(1) -i "$$(realpath $$p)" || exit 1; done
	jq --arg dir $(ECO_BUILD)/$(1) \
	  '.files |= map($$dir + "/" + .) | .bench.files |= map($$dir + "/" + .) | .bench.inc |= map($$dir + "/" + .) | .bench.plusargs |= map(if . == "+test=registers" then "+test=overrange" else . end)' \
	  design.json > $(ECO_BUILD)/$(1)/design.json
	printf '%s\n' \
	  'include = ["signoff/tical.limits.toml"]' \
	  'design  = "$(ECO_BUILD)/$(1)/design.json"' \
	  '' '[[macro]]' 'name = "RM_IHPSG13_1P_512x32_c2_bm_bist"' \
	  '' '[[macro]]' 'name = "RM_IHPSG13_1P_256x16_c2_bm_bist"' \
	  > $(ECO_BUILD)/$(1)/tical_eco.toml
endef

define run_bench
	signoff run $(ECO_BUILD)/$(1)/tical_eco.toml -j $(THREADS) --only design,bench --out $(ECO_BUILD)/$(1)/signoff \
	  > $(ECO_BUILD)/$(1)/signoff.log 2>&1; echo $$? > $(ECO_BUILD)/$(1)/signoff.status
	tail -n 4 $(ECO_BUILD)/$(1)/signoff.log
	jq -r '.checks.bench.items[] | select(.name | startswith("run/")) | "  \(.status)  \(.name)  \(.text[0:110])"' \
	  $(ECO_BUILD)/$(1)/signoff/report.json
endef

# A bad copy must build, run every test and fail the bench with a BENCH FAIL
# in the overrange run. A build error or a crash is not taken as a catch.
define expect_catch
	jq -e '.checks.design.status == "pass" and .checks.bench.status == "fail" and ([.checks.bench.items[] | select(.name | startswith("run/"))] | length) == 12 and ([.checks.bench.items[] | select(.name == "run/test=overrange" and .status == "fail")] | length) == 1' \
	  $(ECO_BUILD)/$(1)/signoff/report.json > /dev/null
	grep -q '^BENCH FAIL' $(ECO_BUILD)/$(1)/signoff/bench/run.test=overrange.log
	grep -m 3 '^BENCH FAIL' $(ECO_BUILD)/$(1)/signoff/bench/run.test=overrange.log
	echo "$(1): caught"
endef

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# patched bench on patched RTL: every run passes
eco-bench:
	$(call prepare,patched,$(RTL_PATCH) $(ECO)/bench.patch)
	$(call run_bench,patched)
	test "$$(cat $(ECO_BUILD)/patched/signoff.status)" = 0
	jq -e '.checks.design.status == "pass" and .checks.bench.status == "pass"' $(ECO_BUILD)/patched/signoff/report.json

# patched bench on the RTL without the flags: the bench fails
eco-bench-base:
	$(call prepare,base,$(ECO)/bench.patch)
	$(call run_bench,base)
	$(call expect_catch,base)

# patched bench on each mutant of the RTL change: the bench fails
eco-bench-mutants:
	for m in $(MUTANTS); do \
	  $(MAKE) -f $(ECO)/bench.mk --no-print-directory eco-mutant-$$m || exit 1; \
	done

eco-mutant-%:
	$(call prepare,mutant_$*,$(RTL_PATCH) $(ECO)/mutants/$*.patch $(ECO)/bench.patch)
	$(call run_bench,mutant_$*)
	$(call expect_catch,mutant_$*)
