#!/usr/bin/env python3
# =============================================================================
# swap_registers.py
# Wrong layout patch with two new registers swapped
# =============================================================================

import sys

if len(sys.argv) != 3:
    sys.exit('usage: swap_registers.py PATCH OUT')

with open(sys.argv[1]) as handle:
    lines = handle.read().splitlines()

# The D inputs of the first two new registers change places
registers = [line.split()[3] for line in lines if line.startswith('# register ')]
found = [k for k, line in enumerate(lines)
         if line.startswith('connect ') and line.split()[2] == 'D' and line.split()[1] in registers]
if len(found) < 2:
    sys.exit(f'swap_registers: fewer than two new register D connections in {sys.argv[1]}')
first, second = (lines[k].split() for k in found[:2])
if first[3] == second[3]:
    sys.exit(f'swap_registers: {first[1]} and {second[1]} take the same net, a swap changes nothing')
lines[found[0]] = ' '.join(first[:3] + [second[3]])
lines[found[1]] = ' '.join(second[:3] + [first[3]])
lines.insert(1, f'# D inputs of {first[1]} and {second[1]} swapped by eco/swap_registers.py')

with open(sys.argv[2], 'w') as handle:
    handle.write('\n'.join(lines) + '\n')
print(f'swap_registers: D inputs of {first[1]} and {second[1]} swapped')
