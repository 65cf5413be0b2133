#!/usr/bin/env python3
# =============================================================================
# reset_stuck_enable.py
# Core switch enable flop that never leaves X
# =============================================================================

# The first enable flop of the clk_smp_a input takes its own output, so the
# enable keeps its power-up X whatever the reset does. reset-sim must then
# find clk_core and the core domain unknown.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from netlist_edit import Netlist, plain_name  # noqa: E402

source, target = sys.argv[1:3]
netlist = Netlist(source)

pattern = "u_clocks.u_core_switch.path[[]0[]].enable_stage1*"
flop = netlist.find_one(pattern)
output = netlist.pin(flop, "Q")
if not output.strip():
    sys.exit(f"reset_stuck_enable: Q of {plain_name(flop.group('name'))} is open")
netlist.connect(pattern, "D", output)

netlist.write(target, f"Fault case from tests/cases/reset_stuck_enable.py: D of "
                      f"{plain_name(flop.group('name'))} tied to its own Q")
print(f"reset_stuck_enable: D of {plain_name(flop.group('name'))} now {output.strip()}")
