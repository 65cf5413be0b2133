# =============================================================================
# extra_bench.mk
# Planted add decode fault for the extra testbench
# =============================================================================

EXTRA_FAULT_OUT     ?= build/extra_bench_fault
EXTRA_FAULT_JOBS    := 4
EXTRA_FAULT_TIMEOUT := 120
EXTRA_FAULT_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
EXTRA_FAULT_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
EXTRA_FAULT_MODELS  := $(EXTRA_FAULT_CELLS)/sg13g2_stdcell.v $(EXTRA_FAULT_CELLS)/sg13g2_udp.v \
                       $(EXTRA_FAULT_SRAMS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                       $(EXTRA_FAULT_SRAMS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                       $(EXTRA_FAULT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: extra-bench-fault

# -----------------------------------------------------------------------------
# Add decode without its reset
# -----------------------------------------------------------------------------

# The bench, its top and its run come from the [[extra_bench]] entry of
# signoff/tical.toml. The design is built without assertions and started from
# all ones, as the mutation run builds and starts it, so the decode assertion
# in tical_fit_sums cannot stand in for the bench's sum check.
extra-bench-fault:
	rm -rf $(EXTRA_FAULT_OUT)
	mkdir -p $(EXTRA_FAULT_OUT)
	@for model in $(EXTRA_FAULT_MODELS); do \
	  test -r $$model || { echo "FAIL extra-bench-fault: cell model $$model is missing"; exit 1; }; done
	python3 tests/cases/bank_add_no_reset.py rtl/tical_fit_sums.sv $(EXTRA_FAULT_OUT)/tical_fit_sums.sv
	python3 -c 'import json, sys, tomllib; \
	  design = json.load(open("design.json")); \
	  benches = [bench for bench in tomllib.load(open("signoff/tical.toml", "rb")).get("extra_bench", []) \
	             if bench["top"] == "tical_extra_tb"]; \
	  len(benches) == 1 or sys.exit("no single [[extra_bench]] entry of top tical_extra_tb in signoff/tical.toml"); \
	  runs = [run for run in benches[0]["plusargs"] if "+test=shift_edge" in run.split()]; \
	  len(runs) == 1 or sys.exit("no single run +test=shift_edge in the [[extra_bench]] entry"); \
	  files = [sys.argv[1] if name == "rtl/tical_fit_sums.sv" else name for name in design["files"]]; \
	  open(sys.argv[2], "w").write(" ".join(files + benches[0]["files"]) + "\n"); \
	  open(sys.argv[3], "w").write(runs[0] + "\n")' \
	  $(EXTRA_FAULT_OUT)/tical_fit_sums.sv $(EXTRA_FAULT_OUT)/files.txt $(EXTRA_FAULT_OUT)/run.txt \
	  || { echo "FAIL extra-bench-fault: the bench entry could not be read"; exit 1; }
	TMPDIR=/tmp timeout 1200 verilator --binary --timing --timescale 1ns/1ps -j $(EXTRA_FAULT_JOBS) --no-assert \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
	  --Mdir $(EXTRA_FAULT_OUT)/obj --top-module tical_extra_tb -o bench \
	  $(EXTRA_FAULT_MODELS) $$(cat $(EXTRA_FAULT_OUT)/files.txt) > $(EXTRA_FAULT_OUT)/build.log 2>&1 \
	  || { echo "FAIL extra-bench-fault: bench build failed, see $(EXTRA_FAULT_OUT)/build.log"; exit 1; }
	@timeout $(EXTRA_FAULT_TIMEOUT) $(EXTRA_FAULT_OUT)/obj/bench +verilator+seed+1 +verilator+rand+reset+1 \
	  $$(cat $(EXTRA_FAULT_OUT)/run.txt) +period_ns=8 > $(EXTRA_FAULT_OUT)/run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL extra-bench-fault: run timed out after $(EXTRA_FAULT_TIMEOUT) s"; exit 1; fi; \
	if grep -q "^BENCH PASS" $(EXTRA_FAULT_OUT)/run.log; then \
	  echo "FAIL extra-bench-fault: the bench passed with bank_add never reset"; exit 1; fi; \
	grep "^BENCH FAIL shift_edge at .*: SUM 0,[0-9]* bits 31:0 read 0x00000001 after a shift edge" \
	  $(EXTRA_FAULT_OUT)/run.log \
	  || { echo "FAIL extra-bench-fault: no sum failure, exit status $$status, see $(EXTRA_FAULT_OUT)/run.log"; exit 1; }
	@echo "PASS extra-bench-fault: the shift edge run failed on bank_add never reset"
