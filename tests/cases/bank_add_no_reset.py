#!/usr/bin/env python3
# =============================================================================
# bank_add_no_reset.py
# Planted fit-sum add decode without its reset
# =============================================================================

# The add decode register bank_add loses its reset and keeps clocking its
# input while the core is in reset, as the sign-off mutant of a lost reset
# does. A sweep cut by a reset released in test mode then leaves the decode
# set, and the extra bench must see the add that follows.

import sys

# ------------------------------------------------------------------------------
# Decode register, as written and as planted
# ------------------------------------------------------------------------------

WRITTEN = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_add   <= '0;
      bank_write <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int g = 0; g < 4; g++) begin
          bank_add[k][g] <= group_add_next[g] & (group_lane_next[g] == 2'(k));
        end
      end
      bank_write <= bank_add;
    end
  end
"""

PLANTED = """  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < 4; g++) begin
        bank_add[k][g] <= group_add_next[g] & (group_lane_next[g] == 2'(k));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
    end else begin
      bank_write <= bank_add;
    end
  end
"""

# ------------------------------------------------------------------------------
# Plant
# ------------------------------------------------------------------------------

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()
found = text.count(WRITTEN)
if found != 1:
    sys.exit(f"bank_add_no_reset: the bank_add register block appears {found} times in {source}, expected once")
header = "// Fault case from tests/cases/bank_add_no_reset.py: bank_add clocked and never reset\n"
open(output, "w").write(header + text.replace(WRITTEN, PLANTED))
print(f"bank_add_no_reset: {output} written with bank_add clocked and never reset")
