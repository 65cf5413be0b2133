# ==============================================================================
# tical_shared.toml
# Sign-off settings common to both grades
# ==============================================================================

# Macros, inserted logic and crossings of the flat block. Each level's own
# configuration adds its design, files, limits and the modes at its period.

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_clocks.clock_ready", "u_clocks.correct_enable", "u_clocks.rate_active",
          "u_regs.core_ack", "u_regs.irq_core",
          "u_regs.rate_pending_core", "u_regs.request"]
to     = ["u_regs.g_status_sync[*].u_sync.sync_stage1", "u_regs.u_ack_sync.sync_stage1",
          "u_regs.u_irq_sync.sync_stage1", "u_regs.u_request_sync.sync_stage1"]
reason = "status and handshake bits, each an independent bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.control"]
to     = ["u_clocks.u_enable_sync.sync_stage1", "u_clocks.u_rate_sync.sync_stage1"]
reason = "the two CONTROL bits, which load at one clk_cfg edge, each through a two-flop synchronizer; either may resolve a clk_core cycle after the other, so a rising enable is taken a cycle after its synchronizer (enable_request_late) and is seen no earlier than a rate change written with it, and the rate register holds until the switch to the loaded rate is seen finished"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
reason = "configuration reset, asserted asynchronously and released through a synchronizer in each domain it clears"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "u_clocks.u_core_switch.path[*].enable_stage2"]
reason = "core reset, held on until every core switch enable is clear and released through a synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_clocks.rate_switch"]
to     = ["u_clocks.u_core_switch.path[*].enable_stage1"]
reason = "glitch-free clock switch: the rate reaches the switch through a falling-edge copy in clk_core; each enable is a two-flop synchronizer on its own clock's falling edge, set only once every other enable is seen clear (the enables' crossings to each other fall under the core reset entry above)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_held.q"]
to     = ["u_regs.u_cmd.q"]
reason = "held register address and data, loaded in clk_core only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core_rdata.q"]
to     = ["u_regs.rdata"]
reason = "held core read data, taken in clk_conf only after the acknowledge synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_clocks.u_port_reset_sync.q"]
to     = ["u_regs.u_core_rdata.q"]
reason = "the joint reset of the held read data is released in clk_conf while its load enable is low, so the register holds its reset value across the release"
