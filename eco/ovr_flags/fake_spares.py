#!/usr/bin/env python3
# =============================================================================
# fake_spares.py
# Development base with spare cell groups added
# =============================================================================

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

GATES = [('inv_0', 'sg13g2_inv_2', ['A']), ('inv_1', 'sg13g2_inv_2', ['A']),
         ('nand2_0', 'sg13g2_nand2_2', ['A', 'B']), ('nand2_1', 'sg13g2_nand2_2', ['A', 'B']),
         ('nor2_0', 'sg13g2_nor2_2', ['A', 'B']), ('nor2_1', 'sg13g2_nor2_2', ['A', 'B']),
         ('a21oi_0', 'sg13g2_a21oi_2', ['A1', 'A2', 'B1']), ('o21ai_0', 'sg13g2_o21ai_1', ['A1', 'A2', 'B1']),
         ('mux2_0', 'sg13g2_mux2_2', ['A0', 'A1', 'S']), ('xor2_0', 'sg13g2_xor2_1', ['A', 'B']),
         ('buf_0', 'sg13g2_buf_4', ['A']), ('buf_1', 'sg13g2_buf_4', ['A'])]


def verilog_name(name):
    if all(c.isalnum() or c == '_' for c in name):
        return name
    return '\\' + name + ' '


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--cells', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--core-root', default='u_clocks.u_core_switch.root.u_combine')
    parser.add_argument('--conf-root', default='u_clocks.u_conf_switch.root.u_combine')
    parser.add_argument('--pitch', type=float, default=240.0)
    parser.add_argument('--out-netlist', required=True)
    parser.add_argument('--out-spares', required=True)
    parser.add_argument('--out-cells', required=True)
    args = parser.parse_args()

    # Base cells
    core = None
    cells = []
    with open(args.cells) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == '# core':
                core = [float(v) for v in fields[1:5]]
            elif not line.startswith('#'):
                cells.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    if core is None:
        sys.exit(f'fake_spares: no core line in {args.cells}')
    standard = [c for c in cells if c[1].startswith('sg13g2_')]
    position = {c[0]: (c[2], c[3]) for c in cells}

    liberty = nl.Liberty(args.liberty)
    base = nl.Netlist(args.netlist, liberty)

    # Registers of each clock domain with their clock, reset and scan enable nets
    domains = {'core': [], 'conf': []}
    for inst in base.instances:
        cell = base.cell(inst)
        if cell.sequential != 'ff' or 'SCE' not in inst.pins:
            continue
        root, inversions = nl.clock_root(base, inst.pins['CLK'])
        odb = nl.escape_odb(inst.name)
        if inversions or odb not in position:
            continue
        if root == ('cell', args.core_root):
            domains['core'].append((position[odb], inst))
        elif root == ('cell', args.conf_root):
            domains['conf'].append((position[odb], inst))

    def nearest(domain, x, y):
        return min(domains[domain], key=lambda item: math.hypot(item[0][0] - x, item[0][1] - y))[1]

    # Group grid, snapped to standard cells so that no group sits on a macro
    columns = max(1, round((core[2] - core[0]) / args.pitch))
    rows = max(1, round((core[3] - core[1]) / args.pitch))
    groups = []
    for row in range(rows):
        for column in range(columns):
            x = core[0] + (column + 0.5) * (core[2] - core[0]) / columns
            y = core[1] + (row + 0.5) * (core[3] - core[1]) / rows
            cell = min(standard, key=lambda c: (c[2] - x) ** 2 + (c[3] - y) ** 2)
            groups.append((row, cell[2], cell[3]))

    # Spare instances
    wires = []
    lines = []
    table = []
    chain = None
    for number, (row, x, y) in enumerate(groups):
        group = f'spare_g{number:02d}'
        low, high = f'{group}_lo', f'{group}_hi'
        wires += [low, high]
        members = [(f'{group}_tielo', 'sg13g2_tielo', f'.L_LO({low})'),
                   (f'{group}_tiehi', 'sg13g2_tiehi', f'.L_HI({high})')]
        for suffix, master, pins in GATES:
            members.append((f'{group}_{suffix}', master, ', '.join(f'.{p}({low})' for p in pins)))
        members += [(f'{group}_diode_0', 'sg13g2_antennanp', ''), (f'{group}_diode_1', 'sg13g2_antennanp', '')]
        kinds = [('reg', 'core')] + ([('conf_reg', 'conf')] if row == 0 else [])
        for kind, domain in kinds:
            source = nearest(domain, x, y)
            clock = base.net_names[source.pins['CLK']]
            reset = base.net_names[source.pins['RESET_B']]
            enable = base.net_names[source.pins['SCE']]
            for k in range(2):
                name = f'{group}_{kind}_{k}'
                scan_in = chain if chain else low
                chain = f'{name}_q'
                wires.append(chain)
                pins = (f'.CLK({verilog_name(clock)}), .RESET_B({verilog_name(reset)}), .D({low}), '
                        f'.SCE({verilog_name(enable)}), .SCD({verilog_name(scan_in)}), .Q({chain})')
                members.append((name, 'sg13g2_sdfrbp_1', pins))
        for k, (name, master, pins) in enumerate(members):
            lines.append(f' {master} {name} ({pins});')
            table.append((name, master, x + 2.0 * (k % 10), y + 3.78 * (k // 10)))

    with open(args.netlist) as handle:
        text = handle.read()
    end = text.rindex('endmodule')
    body = ''.join(f' wire {w};\n' for w in wires) + '\n'.join(lines) + '\n'
    with open(args.out_netlist, 'w') as handle:
        handle.write(text[:end] + body + text[end:])

    with open(args.out_spares, 'w') as handle:
        for row in sorted(table):
            handle.write(f'{row[0]}\t{row[1]}\t{row[2]:.3f}\t{row[3]:.3f}\n')
    with open(args.cells) as source, open(args.out_cells, 'w') as handle:
        handle.write(source.read())
        for row in table:
            handle.write(f'{row[0]}\t{row[1]}\t{row[2]:.3f}\t{row[3]:.3f}\n')
    print(f'fake_spares: {len(groups)} groups, {len(table)} spare cells')


if __name__ == '__main__':
    main()
