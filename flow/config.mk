# =============================================================================
# config.mk
# ORFS synthesis settings for tical
# =============================================================================

TICAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME     = tical
export DESIGN_NICKNAME = tical
export PLATFORM        = ihp-sg13g2

# The package comes first when it exists. TICAL_RTL may name other sources.
TICAL_RTL ?= $(wildcard $(TICAL_ROOT)/rtl/tical_pkg.sv) \
             $(filter-out %/tical_pkg.sv,$(sort $(wildcard $(TICAL_ROOT)/rtl/*.sv)))

export VERILOG_FILES = $(TICAL_RTL)
export SDC_FILE      = $(TICAL_ROOT)/sdc/tical_flow.sdc

export WORK_HOME     ?= $(TICAL_ROOT)/build/flow/orfs
export NUM_CORES     ?= 8

# -----------------------------------------------------------------------------
# Record and table SRAMs
# -----------------------------------------------------------------------------

SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_RECORD  = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_TABLE   = RM_IHPSG13_1P_256x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_RECORD).lef \
                              $(SRAM_DIR)/lef/$(SRAM_TABLE).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_RECORD)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_TABLE)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_RECORD)_typ_1p20V_25C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_TABLE)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_RECORD)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_TABLE)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

export CORNERS = slow fast

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Map against the slow corner, where the clk_smp_a period binds
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(ADDITIONAL_SLOW_LIBS)

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
# ABC's delay model leaves out clock-to-output, setup, uncertainty and wire,
# and it rebuilt carry-select adders as ripple chains up to about 6.2 ns of
# arrival at 7.1429 ns. Its target is the period less 1.1 ns for those.
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk "BEGIN { printf \"%d\", ($(TICAL_PERIOD_A) - 1.1) * 1000 }")

# The floorplan stage strips the buffers that ABC leaves
export REMOVE_ABC_BUFFERS     = 1
