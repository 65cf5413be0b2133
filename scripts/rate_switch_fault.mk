# =============================================================================
# rate_switch_fault.mk
# Rate switch runs on the control without its guards
# =============================================================================

RATE_FAULT_OUT     ?= build/rate_switch_fault
RATE_FAULT_PATCH   := tests/cases/rate_switch_unguarded.patch
RATE_FAULT_JOBS    := 4
RATE_FAULT_TIMEOUT := 120
RATE_FAULT_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RATE_FAULT_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RATE_FAULT_MODELS  := $(RATE_FAULT_CELLS)/sg13g2_stdcell.v $(RATE_FAULT_CELLS)/sg13g2_udp.v \
                      $(RATE_FAULT_SRAMS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                      $(RATE_FAULT_SRAMS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                      $(RATE_FAULT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: rate-switch-fault

# -----------------------------------------------------------------------------
# Unguarded rate switch
# -----------------------------------------------------------------------------

# The patch takes out the rate register's hold through a switch, the access
# wait on clock_ready, the hold from a CAPTURE's accept and the late taking
# of a rising enable. Every rate switch run of the [[extra_bench]] entry and
# the tical_clocks bench at both grades must then fail with its own message.
# The extra bench is built without assertions and started from all ones, as
# the mutation run builds and starts it, so only its own checks count.
rate-switch-fault:
	rm -rf $(RATE_FAULT_OUT)
	mkdir -p $(RATE_FAULT_OUT)
	@for model in $(RATE_FAULT_MODELS); do \
	  test -r $$model || { echo "FAIL rate-switch-fault: cell model $$model is missing"; exit 1; }; done
	cp -r rtl $(RATE_FAULT_OUT)/rtl
	patch -s -p1 -d $(RATE_FAULT_OUT) < $(RATE_FAULT_PATCH) \
	  || { echo "FAIL rate-switch-fault: $(RATE_FAULT_PATCH) does not apply to rtl/"; exit 1; }
	python3 -c 'import json, sys, tomllib; \
	  design = json.load(open("design.json")); \
	  benches = [bench for bench in tomllib.load(open("signoff/tical.toml", "rb")).get("extra_bench", []) \
	             if bench["top"] == "tical_extra_tb"]; \
	  len(benches) == 1 or sys.exit("no single [[extra_bench]] entry of top tical_extra_tb in signoff/tical.toml"); \
	  output = "cor_valid for clk_smp_[ab] edge [0-9]+ with the word of clk_smp_[ab] edge " \
	           "|cor_data [0-9a-f]+ for clk_smp_[ab] edge [0-9]+, expected "; \
	  record = "record sample [0-9]+ is clk_smp_[ab] edge [0-9]+, sample 0 clk_smp_[ab] edge "; \
	  messages = {"rate_return": output, "rate_burst": output, "capture_rate": record, "capture_reset": record}; \
	  runs = [(run, word.split("=")[1]) for run in benches[0]["plusargs"] for word in run.split() \
	          if word.startswith("+test=") and word.split("=")[1] in messages]; \
	  sorted(set(test for run, test in runs)) == sorted(messages) or sys.exit("a rate switch run is missing"); \
	  files = [sys.argv[1] + "/" + name for name in design["files"]] + benches[0]["files"]; \
	  open(sys.argv[2], "w").write(" ".join(files) + "\n"); \
	  open(sys.argv[3], "w").write("".join(test + "\t" + run + "\t" + messages[test] + "\n" for run, test in runs))' \
	  $(RATE_FAULT_OUT) $(RATE_FAULT_OUT)/files.txt $(RATE_FAULT_OUT)/runs.tsv \
	  || { echo "FAIL rate-switch-fault: the bench entry could not be read"; exit 1; }
	TMPDIR=/tmp timeout 1200 verilator --binary --timing --timescale 1ns/1ps -j $(RATE_FAULT_JOBS) --no-assert \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
	  --Mdir $(RATE_FAULT_OUT)/obj --top-module tical_extra_tb -o bench \
	  $(RATE_FAULT_MODELS) $$(cat $(RATE_FAULT_OUT)/files.txt) > $(RATE_FAULT_OUT)/build.log 2>&1 \
	  || { echo "FAIL rate-switch-fault: bench build failed, see $(RATE_FAULT_OUT)/build.log"; exit 1; }
	$(MAKE) --no-print-directory clocks-bench CLOCKS_BENCH_RTL=$(RATE_FAULT_OUT)/rtl \
	  CLOCKS_BENCH_OUT=$(RATE_FAULT_OUT)/clocks > $(RATE_FAULT_OUT)/clocks.log 2>&1 || true
	@status=0; number=0; \
	while IFS=$$'\t' read -r test run message; do \
	  number=$$((number + 1)); \
	  log=$(RATE_FAULT_OUT)/run_$$number.log; \
	  timeout $(RATE_FAULT_TIMEOUT) $(RATE_FAULT_OUT)/obj/bench +verilator+seed+1 +verilator+rand+reset+1 \
	    $$run +period_ns=8 > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 124 ]; then \
	    echo "FAIL rate-switch-fault: $$run timed out after $(RATE_FAULT_TIMEOUT) s"; status=1; \
	  elif grep -q "^BENCH PASS" $$log; then \
	    echo "FAIL rate-switch-fault: $$run passed without the guards"; status=1; \
	  elif line=$$(grep -m 1 -E "^BENCH FAIL $$test at .*: ($$message)" $$log); then \
	    echo "PASS rate-switch-fault: $$run: $$line"; \
	  else \
	    echo "FAIL rate-switch-fault: $$run gave no $$test failure, exit status $$code, see $$log"; status=1; \
	  fi; \
	done < $(RATE_FAULT_OUT)/runs.tsv; \
	for period in $(CLOCKS_BENCH_PERIODS); do \
	  log=$(RATE_FAULT_OUT)/clocks/run_$$period.log; \
	  if [ ! -r $$log ]; then \
	    echo "FAIL rate-switch-fault: no control_skew run at $$period ns, see $(RATE_FAULT_OUT)/clocks.log"; status=1; \
	  elif line=$$(grep -m 1 "^BENCH FAIL control_skew at .*: correct_enable high at clk_smp_[ab] edge after" $$log); then \
	    echo "PASS rate-switch-fault: control_skew at $$period ns: $$line"; \
	  else \
	    echo "FAIL rate-switch-fault: control_skew at $$period ns gave no enable at the old rate, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
