# =============================================================================
# clocks_bench.mk
# Testbench of tical_clocks at both grades
# =============================================================================

CLOCKS_BENCH_OUT     ?= build/clocks_bench
CLOCKS_BENCH_RTL     ?= rtl
CLOCKS_BENCH_JOBS    := 4
CLOCKS_BENCH_TIMEOUT := 120
CLOCKS_BENCH_PERIODS := 8.0 7.142857
CLOCKS_BENCH_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CLOCKS_BENCH_MODELS  := $(CLOCKS_BENCH_CELLS)/sg13g2_stdcell.v $(CLOCKS_BENCH_CELLS)/sg13g2_udp.v
CLOCKS_BENCH_FILES   := $(CLOCKS_BENCH_RTL)/tical_sync.sv $(CLOCKS_BENCH_RTL)/tical_clock_switch.sv \
                        $(CLOCKS_BENCH_RTL)/tical_clocks.sv tests/bench/tical_clocks_tb.sv

.PHONY: clocks-bench

# -----------------------------------------------------------------------------
# Control bits crossing apart
# -----------------------------------------------------------------------------

# One run at each grade. A run passes only if its last line is BENCH PASS
# and it printed no BENCH FAIL, so a run that stops early fails.
clocks-bench:
	rm -rf $(CLOCKS_BENCH_OUT)
	mkdir -p $(CLOCKS_BENCH_OUT)
	@for file in $(CLOCKS_BENCH_MODELS) $(CLOCKS_BENCH_FILES); do \
	  test -r $$file || { echo "FAIL clocks-bench: $$file is missing"; exit 1; }; done
	TMPDIR=/tmp timeout 1200 verilator --binary --timing --timescale 1ns/1ps -j $(CLOCKS_BENCH_JOBS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --Mdir $(CLOCKS_BENCH_OUT)/obj \
	  --top-module tical_clocks_tb -o bench $(CLOCKS_BENCH_MODELS) $(CLOCKS_BENCH_FILES) \
	  > $(CLOCKS_BENCH_OUT)/build.log 2>&1 \
	  || { echo "FAIL clocks-bench: bench build failed, see $(CLOCKS_BENCH_OUT)/build.log"; exit 1; }
	@status=0; \
	for period in $(CLOCKS_BENCH_PERIODS); do \
	  log=$(CLOCKS_BENCH_OUT)/run_$$period.log; \
	  timeout $(CLOCKS_BENCH_TIMEOUT) $(CLOCKS_BENCH_OUT)/obj/bench +test=control_skew +smp_a_ns=$$period \
	    > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 124 ]; then \
	    echo "FAIL clocks-bench: run at $$period ns timed out after $(CLOCKS_BENCH_TIMEOUT) s"; status=1; \
	  elif grep -q "^BENCH FAIL" $$log || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    grep "^BENCH FAIL" $$log; \
	    echo "FAIL clocks-bench: run at $$period ns failed, exit status $$code, see $$log"; status=1; \
	  else \
	    echo "PASS clocks-bench: control_skew at $$period ns"; \
	  fi; \
	done; \
	exit $$status
