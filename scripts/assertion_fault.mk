# =============================================================================
# assertion_fault.mk
# Planted read register fault for the capture assertions
# =============================================================================

ASSERTION_FAULT_OUT     ?= build/assertion_fault
ASSERTION_FAULT_RUN     ?= +test=registers
ASSERTION_FAULT_JOBS    := 4
ASSERTION_FAULT_TIMEOUT := 120
ASSERTION_FAULT_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ASSERTION_FAULT_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ASSERTION_FAULT_MODELS  := $(ASSERTION_FAULT_CELLS)/sg13g2_stdcell.v $(ASSERTION_FAULT_CELLS)/sg13g2_udp.v \
                           $(ASSERTION_FAULT_SRAMS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                           $(ASSERTION_FAULT_SRAMS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                           $(ASSERTION_FAULT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: read-hold-fault

# -----------------------------------------------------------------------------
# Read register loaded without a read
# -----------------------------------------------------------------------------

# The clock gate of every read register is held open, so each register takes
# the SRAM output on every clk edge and read_hold must fail. The run stops at
# the first failed assertion, so the message must be the read_hold one.
read-hold-fault:
	rm -rf $(ASSERTION_FAULT_OUT)
	mkdir -p $(ASSERTION_FAULT_OUT)
	@for model in $(ASSERTION_FAULT_MODELS); do \
	  test -r $$model || { echo "FAIL read-hold-fault: cell model $$model is missing"; exit 1; }; done
	sed "s/(lane_load\[lane\]),/(1'b1),/" rtl/tical_capture.sv > $(ASSERTION_FAULT_OUT)/tical_capture.sv
	@changed=$$(diff rtl/tical_capture.sv $(ASSERTION_FAULT_OUT)/tical_capture.sv | grep -c '^>'); \
	test "$$changed" = 1 || { echo "FAIL read-hold-fault: $$changed lines planted, expected 1"; exit 1; }
	files=$$(python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  print(" ".join(sys.argv[1] if name == "rtl/tical_capture.sv" else name \
	                 for name in design["files"] + design["bench"]["files"]))' \
	  $(ASSERTION_FAULT_OUT)/tical_capture.sv); \
	TMPDIR=/tmp timeout 1200 verilator --binary --timing --timescale 1ns/1ps -j $(ASSERTION_FAULT_JOBS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
	  --Mdir $(ASSERTION_FAULT_OUT)/obj --top-module tical_tb -o bench -Itb \
	  $(ASSERTION_FAULT_MODELS) $$files > $(ASSERTION_FAULT_OUT)/build.log 2>&1 \
	  || { echo "FAIL read-hold-fault: bench build failed, see $(ASSERTION_FAULT_OUT)/build.log"; exit 1; }
	@timeout $(ASSERTION_FAULT_TIMEOUT) $(ASSERTION_FAULT_OUT)/obj/bench +verilator+seed+1 $(ASSERTION_FAULT_RUN) \
	  > $(ASSERTION_FAULT_OUT)/run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL read-hold-fault: run timed out after $(ASSERTION_FAULT_TIMEOUT) s"; exit 1; fi; \
	if grep -q "^BENCH PASS" $(ASSERTION_FAULT_OUT)/run.log; then \
	  echo "FAIL read-hold-fault: the bench passed with the read register gates held open"; exit 1; fi; \
	grep "Assertion failed in .*\.read_check\[[0-3]\]\.read_hold: read register [0-3] changed without a read" \
	  $(ASSERTION_FAULT_OUT)/run.log \
	  || { echo "FAIL read-hold-fault: no read_hold failure, exit status $$status, see $(ASSERTION_FAULT_OUT)/run.log"; exit 1; }
	@echo "PASS read-hold-fault: read_hold failed on the read register gates held open"
