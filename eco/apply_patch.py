#!/usr/bin/env python3
# =============================================================================
# apply_patch.py
# Layout patch applied to a copy of the base netlist
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

SPARE_NAME = re.compile(r'^spare_g\d+_')
SIMPLE = re.compile(r'^[A-Za-z_][A-Za-z0-9_]*$')
BIT = re.compile(r'^[A-Za-z_][A-Za-z0-9_]*\[\d+\]$')


class PatchError(Exception):
    pass


def verilog_name(odb):
    """Verilog form of a database name: escaped brackets mark an escaped identifier."""
    if '\\[' in odb or '\\]' in odb:
        return '\\' + odb.replace('\\[', '[').replace('\\]', ']') + ' '
    if SIMPLE.match(odb) or BIT.match(odb):
        return odb
    return '\\' + odb + ' '


def plain_name(odb):
    return odb.replace('\\[', '[').replace('\\]', ']')


def read_patch(path):
    operations = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split('#', 1)[0].strip() if not line.lstrip().startswith('#') else ''
            if not text:
                continue
            fields = text.split()
            if fields[0] == 'net' and len(fields) == 2:
                operations.append(('net', fields[1]))
            elif fields[0] == 'connect' and len(fields) == 4:
                operations.append(('connect', fields[1], fields[2], fields[3]))
            elif fields[0] == 'disconnect' and len(fields) == 3:
                operations.append(('disconnect', fields[1], fields[2]))
            else:
                raise PatchError(f'{path}:{number}: cannot read {text!r}')
    return operations


STATEMENT = re.compile(r'(?m)^(\s*)(\S+)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.S)
PIN = re.compile(r'\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(')


def split_pins(body):
    pins = []
    for match in PIN.finditer(body):
        start = match.end()
        depth = 1
        pos = start
        while depth:
            depth += {'(': 1, ')': -1}.get(body[pos], 0)
            pos += 1
        pins.append((match.group(1), body[start:pos - 1].lstrip()))
    return pins


def apply(base_path, patch_path, out_path, liberty):
    base = nl.Netlist(base_path, liberty)
    operations = read_patch(patch_path)

    # Rules of a metal-only patch
    new_nets = set()
    edits = {}
    for operation in operations:
        if operation[0] == 'net':
            name = plain_name(operation[1])
            if name in base.net_index:
                raise PatchError(f'net {operation[1]} exists in the base')
            if operation[1] in new_nets:
                raise PatchError(f'net {operation[1]} created twice')
            new_nets.add(operation[1])
            continue
        inst_name = plain_name(operation[1])
        if inst_name not in base.inst_index:
            raise PatchError(f'no instance {operation[1]} in the base')
        inst = base.instances[base.inst_index[inst_name]]
        cell = base.cell(inst)
        pin = operation[2]
        if pin not in cell.inputs and pin not in cell.outputs:
            raise PatchError(f'{inst.cell} has no pin {pin}')
        if not SPARE_NAME.match(inst_name) and not (cell.sequential == 'ff' and pin == 'D'):
            raise PatchError(f'{operation[1]}/{pin} is neither a spare pin nor a register D')
        if operation[0] == 'connect':
            net = operation[3]
            if net not in new_nets and plain_name(net) not in base.net_index:
                raise PatchError(f'net {net} is neither in the base nor created by the patch')
            edits.setdefault(inst_name, {})[pin] = verilog_name(net)
        else:
            edits.setdefault(inst_name, {})[pin] = None

    # Instance statements rewritten in place
    with open(base_path) as handle:
        text = handle.read()
    done = set()

    def rewrite(match):
        indent, cell, name, body = match.groups()
        key = name[1:].strip() if name.startswith('\\') else name
        if key not in edits:
            return match.group(0)
        pins = dict(split_pins(body))
        for pin, net in edits[key].items():
            if net is None:
                pins.pop(pin, None)
            else:
                pins[pin] = net
        done.add(key)
        return f'{indent}{cell} {name} (' + ',\n    '.join(f'.{p}({n})' for p, n in pins.items()) + ');'

    text = STATEMENT.sub(rewrite, text)
    missing = set(edits) - done
    if missing:
        raise PatchError(f'instances not found in the text: {sorted(missing)[:5]}')
    end = text.rindex('endmodule')
    wires = ''.join(f' wire {verilog_name(n)};\n' for n in sorted(new_nets))
    first = text.find('\n wire ')
    if first < 0:
        first = text.index(';', text.index('module')) + 1
    text = text[:first + 1] + wires + text[first + 1:]
    with open(out_path, 'w') as handle:
        handle.write(text)
    return len(operations)


def main():
    parser = argparse.ArgumentParser(description='Applies a layout patch to a copy of the base netlist.')
    parser.add_argument('--base', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        count = apply(args.base, args.patch, args.out, nl.Liberty(args.liberty))
    except (PatchError, nl.NetlistError) as error:
        print(f'apply_patch: FAIL {error}', file=sys.stderr)
        sys.exit(1)
    print(f'apply_patch: {count} operations applied, wrote {args.out}')


if __name__ == '__main__':
    main()
