#!/usr/bin/env python3
# =============================================================================
# change_def.py
# DEF held wiring, routed wires and comparison
# =============================================================================

import argparse
import sys


def stop(message):
    sys.exit(f"change_def: {message}")


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------

class Def:
    """Lines of a DEF file with its NETS entries split out by net name."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.lines = handle.read().split("\n")
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        self.sections = {}
        for number, line in enumerate(self.lines):
            words = line.split()
            if len(words) == 3 and words[2] == ";" and words[1].isdigit():
                self.sections[words[0]] = number
            elif len(words) == 2 and words[0] == "END" and words[1] in self.sections:
                self.sections["END " + words[1]] = number
        for name in ("NETS", "SPECIALNETS", "COMPONENTS"):
            if name not in self.sections or "END " + name not in self.sections:
                stop(f"{path}: no {name} section")
        self.nets, self.net_order = self.entries("NETS")
        self.special, self.special_order = self.entries("SPECIALNETS")
        self.components, self.component_order = self.entries("COMPONENTS")

    def entries(self, section):
        first = self.sections[section] + 1
        last = self.sections["END " + section]
        table, order, current = {}, [], None
        for number in range(first, last):
            line = self.lines[number]
            if current is None:
                words = line.split()
                if len(words) < 2 or words[0] != "-":
                    stop(f"{self.path}: line {number + 1}: cannot parse: {line[:120]}")
                current = [line]
            else:
                current.append(line)
            if line.rstrip().endswith(";"):
                name = current[0].split()[1]
                if name in table:
                    stop(f"{self.path}: {section} entry {name} given twice")
                table[name] = current
                order.append(name)
                current = None
        if current is not None:
            stop(f"{self.path}: {section} ends inside entry {current[0].split()[1]}")
        declared = int(self.lines[self.sections[section]].split()[1])
        if declared != len(order):
            stop(f"{self.path}: {section} declares {declared} entries, holds {len(order)}")
        return table, order

    def ndr_widths(self):
        return self.ndr_values("WIDTH")

    def ndr_values(self, keyword):
        widths = {}
        if "NONDEFAULTRULES" not in self.sections:
            return widths
        rule = None
        for number in range(self.sections["NONDEFAULTRULES"] + 1, self.sections["END NONDEFAULTRULES"]):
            words = self.lines[number].split()
            if not words or words == [";"]:
                continue
            if words[0] == "-":
                rule = words[1]
                widths[rule] = {}
            elif words[:2] == ["+", "LAYER"]:
                if keyword in words:
                    widths[rule][words[2]] = int(words[words.index(keyword) + 1])
            elif words[0] == "+" and words[1] in ("VIA", "VIARULE", "MINCUTS", "HARDSPACING"):
                continue
            else:
                stop(f"{self.path}: line {number + 1}: cannot parse rule: {self.lines[number][:120]}")
        return widths


def entry_words(lines):
    return " ".join(lines).split()


def split_entry(name, lines, path):
    """Connections, net keywords and wiring paths of one NETS entry."""
    words = entry_words(lines)
    if words[-1] != ";":
        stop(f"{path}: {name}: entry does not end with ;")
    words = words[2:-1]
    index = 0
    connections = []
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(words[index:end + 1])
        index = end + 1
    keywords, paths = {}, []
    while index < len(words):
        if words[index] != "+":
            stop(f"{path}: {name}: expected + at {' '.join(words[index:index + 6])}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("USE", "NONDEFAULTRULE", "SOURCE"):
            keywords[keyword] = words[index]
            index += 1
        elif keyword == "ROUTED":
            path_words = []
            while index < len(words) and words[index] != "+":
                if words[index] == "NEW":
                    paths.append(path_words)
                    path_words = []
                else:
                    path_words.append(words[index])
                index += 1
            paths.append(path_words)
        else:
            stop(f"{path}: {name}: net keyword {keyword} is not handled")
    return connections, keywords, paths


def parse_path(name, words, path):
    """Layer, taper flag and the steps (point, via, rect) of one routing path."""
    layer = words[0]
    index = 1
    taper = False
    if index < len(words) and words[index] == "TAPER":
        taper = True
        index += 1
    steps = []
    x = y = None
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                stop(f"{path}: {name}: point {' '.join(values)} is not handled")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if x is None or y is None:
                stop(f"{path}: {name}: path starts with a * coordinate")
            extension = int(values[2]) if len(values) == 3 else None
            steps.append(("point", x, y, extension))
            index = end + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                stop(f"{path}: {name}: cannot parse RECT")
            steps.append(("rect",) + tuple(int(value) for value in words[index + 2:index + 6]))
            index += 7
        elif word in ("VIRTUAL", "MASK", "STYLE", "TAPERRULE", "SHAPE"):
            stop(f"{path}: {name}: wiring keyword {word} is not handled")
        else:
            steps.append(("via", word))
            index += 1
    if not steps or steps[0][0] != "point":
        stop(f"{path}: {name}: path on {layer} does not start with a point")
    for position, step in enumerate(steps):
        if step[0] == "via" and position != len(steps) - 1:
            stop(f"{path}: {name}: path on {layer} goes on after a via")
    return layer, taper, steps


# -----------------------------------------------------------------------------
# Held wiring
# -----------------------------------------------------------------------------

def held_shapes(name, keywords, paths, widths, rules, path):
    """Segments with their extensions, patches and vias of a routed net."""
    rule = rules.get(keywords.get("NONDEFAULTRULE"), {})
    segments, rects, vias = [], [], []
    for words in paths:
        layer, taper, steps = parse_path(name, words, path)
        if layer not in widths:
            stop(f"{path}: {name}: no width for layer {layer}")
        width = widths[layer] if taper else rule.get(layer, widths[layer])
        half = width // 2
        points = [step for step in steps if step[0] == "point"]
        for first, second in zip(points, points[1:]):
            _, x1, y1, ext1 = first
            _, x2, y2, ext2 = second
            ext1 = half if ext1 is None else ext1
            ext2 = half if ext2 is None else ext2
            if (x1, y1) > (x2, y2):
                x1, y1, ext1, x2, y2, ext2 = x2, y2, ext2, x1, y1, ext1
            if y1 == y2:
                segments.append((layer, width, x1 - ext1, y1, x2 + ext2, y2))
            elif x1 == x2:
                segments.append((layer, width, x1, y1 - ext1, x2, y2 + ext2))
            else:
                stop(f"{path}: {name}: diagonal segment on {layer}")
        last = points[-1]
        for step in steps:
            if step[0] == "via":
                vias.append((layer, last[1], last[2], step[1]))
            elif step[0] == "rect":
                _, dx1, dy1, dx2, dy2 = step
                rects.append((layer, last[1] + dx1, last[2] + dy1, last[1] + dx2, last[2] + dy2))
    return segments, rects, vias


def router_path(layer, x1, y1, x2, y2):
    # The detailed router extends every special wire by half its width at
    # both ends, also one given as a rectangle, so the path is written short
    # by that much. Written as drawn, held Metal2 read 0.1 um long and gave
    # a false 0.18 um spacing at a register D pin.
    width, height = x2 - x1, y2 - y1
    if width > height:
        half = height // 2
        return f"{layer} {height} ( {x1 + half} {y1 + half} ) ( {x2 - half} {y1 + half} )"
    if height > width:
        half = width // 2
        return f"{layer} {width} ( {x1 + half} {y1 + half} ) ( {x1 + half} {y2 - half} )"
    return None


def special_entry(name, connections, keywords, segments, rects, vias):
    head = f"    - {name}"
    if connections:
        head += " " + " ".join(" ".join(connection) for connection in connections)
    head += f" + USE {keywords.get('USE', 'SIGNAL')}"
    paths, squares = [], []
    for shape in segments_as_rects(segments) + rects:
        path = router_path(*shape)
        if path is None:
            squares.append(shape)
        else:
            paths.append(path)
    paths += [f"{layer} 0 ( {x} {y} ) {via}" for layer, x, y, via in vias]
    body = []
    for index, path in enumerate(paths):
        body.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {path}")
    for layer, x1, y1, x2, y2 in squares:
        body.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    if not body:
        return [head + " ;"]
    body[-1] += " ;"
    return [head] + body


def segments_as_rects(segments):
    rects = []
    for layer, width, x1, y1, x2, y2 in segments:
        half = width // 2
        if y1 == y2:
            rects.append((layer, x1, y1 - half, x2, y2 + half))
        else:
            rects.append((layer, x1 - half, y1, x2 + half, y2))
    return rects


def read_names(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    return names


def hold(args):
    design = Def(args.patched)
    touched = set(read_names(args.touched))
    widths = {}
    for item in args.width:
        layer, value = item.split("=")
        widths[layer] = int(value)
    rules = design.ndr_widths()

    missing = sorted(touched - set(design.nets))
    if missing:
        stop(f"touched nets not in {args.patched}: {missing[:5]}")

    held, kept = [], []
    shape_count = 0
    for name in design.net_order:
        lines = design.nets[name]
        connections, keywords, paths = split_entry(name, lines, args.patched)
        if name in touched:
            if paths:
                stop(f"touched net {name} still holds wiring in {args.patched}")
            kept.extend(lines)
            continue
        segments, rects, vias = held_shapes(name, keywords, paths, widths, rules, args.patched)
        shape_count += len(segments) + len(rects) + len(vias)
        held.extend(special_entry(name, connections, keywords, segments, rects, vias))

    lines = design.lines
    special_start = design.sections["SPECIALNETS"]
    special_end = design.sections["END SPECIALNETS"]
    nets_start = design.sections["NETS"]
    nets_end = design.sections["END NETS"]
    if not special_end < nets_start:
        stop(f"{args.patched}: SPECIALNETS must come before NETS")
    special_count = len(design.special_order) + len(design.net_order) - len(touched)
    output = (lines[:special_start] + [f"SPECIALNETS {special_count} ;"]
              + lines[special_start + 1:special_end] + held + lines[special_end:nets_start]
              + [f"NETS {len(touched)} ;"] + kept + lines[nets_end:])
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"change_def: {len(design.net_order) - len(touched)} nets held as special wiring "
          f"({shape_count} shapes), {len(touched)} nets left to route, {args.output}")


# -----------------------------------------------------------------------------
# Routed wires
# -----------------------------------------------------------------------------

def wires(args):
    design = Def(args.routed)
    names = read_names(args.touched)
    with open(args.output, "w") as handle:
        for name in names:
            if name not in design.nets:
                stop(f"touched net {name} not in {args.routed}")
            _, keywords, paths = split_entry(name, design.nets[name], args.routed)
            if "NONDEFAULTRULE" in keywords:
                stop(f"touched net {name} has a nondefault rule, which the splice does not carry")
            handle.write(f"net {name}\n")
            for words in paths:
                layer, taper, steps = parse_path(name, words, args.routed)
                handle.write(f"path {layer}\n")
                for step in steps:
                    if step[0] == "point":
                        extension = "" if step[3] is None else f" {step[3]}"
                        handle.write(f"point {step[1]} {step[2]}{extension}\n")
                    elif step[0] == "via":
                        handle.write(f"via {step[1]}\n")
                    else:
                        handle.write("rect " + " ".join(str(value) for value in step[1:]) + "\n")
            handle.write("end\n")
    print(f"change_def: wiring of {len(names)} nets, {args.output}")


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def wiring_words(lines):
    words = entry_words(lines)
    return words[words.index("+", 2):] if "+" in words[2:] else []


def outside_entries(design):
    """Lines outside COMPONENTS and NETS, which are compared entry by entry."""
    lines = []
    skip = None
    for number, line in enumerate(design.lines):
        if number in (design.sections["COMPONENTS"], design.sections["NETS"]):
            skip = line.split()[0]
            lines.append(skip)
        elif skip and number == design.sections["END " + skip]:
            skip = None
            lines.append(line)
        elif not skip:
            lines.append(line)
    return lines


def compare_entries(kind, base, final, order, skip, problems):
    """Entries of one section by name. Returns identical and differing counts."""
    same = changed = 0
    for name in order:
        if name in skip:
            continue
        if name not in final:
            problems.append(f"{kind} {name} is gone")
        elif base[name] == final[name]:
            same += 1
        else:
            changed += 1
            if changed <= 10:
                problems.append(f"{kind} {name} differs: now {' '.join(entry_words(final[name]))[:160]}")
    if changed > 10:
        problems.append(f"{changed - 10} more {kind}s differ")
    return same, changed


def fill_count(design):
    return sum(1 for lines in design.components.values() if lines[0].split()[2].startswith("sg13g2_fill_"))


def section_of(lines, number):
    for index in range(number, -1, -1):
        words = lines[index].split()
        if len(words) == 3 and words[2] == ";" and words[1].isdigit():
            return words[0]
    return "header"


def compare(args):
    base = Def(args.base)
    final = Def(args.final)
    touched = set(read_names(args.touched))
    problems = []

    # Every line outside COMPONENTS and NETS: pins, supply wiring, rows, tracks
    base_lines = outside_entries(base)
    final_lines = outside_entries(final)
    if len(base_lines) != len(final_lines):
        problems.append(f"{len(base_lines)} other lines in the base, {len(final_lines)} after the change")
    differing = [index for index, (old, new) in enumerate(zip(base_lines, final_lines)) if old != new]
    for index in differing[:10]:
        problems.append(f"{section_of(base_lines, index)} differs: base '{base_lines[index].strip()[:100]}' "
                        f"now '{final_lines[index].strip()[:100]}'")
    if len(differing) > 10:
        problems.append(f"{len(differing) - 10} more other lines differ")

    # Every instance, fill included: master, place, orientation and status
    cells_same, cells_changed = compare_entries("component", base.components, final.components,
                                                base.component_order, set(), problems)
    for name in sorted(set(final.components) - set(base.components)):
        problems.append(f"component {name} is new")

    # Nets one by one
    removed = sorted(set(base.nets) - set(final.nets))
    added = sorted(set(final.nets) - set(base.nets))
    for name in added:
        if name not in touched:
            problems.append(f"net {name} is new but not a touched net")
    same, changed = compare_entries("untouched net", base.nets, final.nets, base.net_order, touched, problems)

    # Touched nets carry exactly the router's wiring
    spliced = 0
    if args.routed:
        routed = Def(args.routed)
        for name in sorted(touched):
            if name not in final.nets or name not in routed.nets:
                problems.append(f"touched net {name} missing from the result or the routed DEF")
                continue
            if wiring_words(final.nets[name]) != wiring_words(routed.nets[name]):
                problems.append(f"touched net {name} wiring differs from the router's")
            else:
                spliced += 1

    verdict = "FAIL" if problems else "PASS"
    with open(args.output, "w") as handle:
        handle.write(f"{'Other lines compared':<34} {len(base_lines):>9}\n")
        handle.write(f"{'  of them differing':<34} {len(differing):>9}\n")
        handle.write(f"{'Components identical':<34} {cells_same:>9}\n")
        handle.write(f"{'Components differing':<34} {cells_changed:>9}\n")
        handle.write(f"{'Fill cells, base and result':<34} {fill_count(base):>9} {fill_count(final):>9}\n")
        handle.write(f"{'Special nets in the base':<34} {len(base.special_order):>9}\n")
        handle.write(f"{'Untouched nets identical':<34} {same:>9}\n")
        handle.write(f"{'Untouched nets differing':<34} {changed:>9}\n")
        handle.write(f"{'Nets gone':<34} {len(removed):>9}\n")
        handle.write(f"{'Nets added':<34} {len(added):>9}\n")
        handle.write(f"{'Touched nets':<34} {len(touched):>9}\n")
        if args.routed:
            handle.write(f"{'  spliced as routed':<34} {spliced:>9}\n")
        for problem in problems:
            handle.write(f"FAIL {problem}\n")
        handle.write(f"Comparison: {verdict}\n")
    print(f"change_def: comparison {verdict}, {same} untouched nets and {cells_same} components identical, "
          f"{changed} and {cells_changed} differing, {len(differing)} other lines differing, {args.output}")
    if same == 0 or cells_same == 0:
        stop("no untouched net or component was compared")
    sys.exit(1 if problems else 0)


# -----------------------------------------------------------------------------
# Clearance of the new wiring
# -----------------------------------------------------------------------------

BIN = 5000


def read_vias(path):
    vias = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 6:
                    stop(f"{path}: line {number}: cannot parse: {line.strip()}")
                vias.setdefault(words[0], []).append((words[1],) + tuple(int(value) for value in words[2:]))
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    return vias


def exact_shapes(name, lines, widths, rules, vias, path):
    _, keywords, paths = split_entry(name, lines, path)
    return keywords.get("NONDEFAULTRULE"), placed_shapes(name, keywords, paths, widths, rules, vias, path)


def placed_shapes(name, keywords, paths, widths, rules, vias, path):
    segments, rects, placed = held_shapes(name, keywords, paths, widths, rules, path)
    shapes = segments_as_rects(segments) + rects
    for layer, x, y, via in placed:
        if via not in vias:
            stop(f"{path}: {name}: via {via} is not in the via table")
        for cut_layer, x1, y1, x2, y2 in vias[via]:
            shapes.append((cut_layer, x + x1, y + y1, x + x2, y + y2))
    return shapes


def bins_of(shape, margin):
    _, x1, y1, x2, y2 = shape
    for bin_x in range((x1 - margin) // BIN, (x2 + margin) // BIN + 1):
        for bin_y in range((y1 - margin) // BIN, (y2 + margin) // BIN + 1):
            yield bin_x, bin_y


def clearance(args):
    design = Def(args.final)
    touched = set(read_names(args.touched))
    vias = read_vias(args.vias)
    widths, spacing = {}, {}
    for item in args.width:
        layer, value = item.split("=")
        widths[layer] = int(value)
    for item in args.spacing:
        layer, value = item.split("=")
        spacing[layer] = int(value)
    rules = design.ndr_widths()
    margin = max(spacing.values())

    # New wiring, binned
    new_shapes = []
    near = {}
    for name in sorted(touched):
        if name not in design.nets:
            stop(f"touched net {name} not in {args.final}")
        for shape in exact_shapes(name, design.nets[name], widths, rules, vias, args.final)[1]:
            if shape[0] not in spacing:
                stop(f"no spacing for layer {shape[0]}")
            new_shapes.append((name, shape))
            for key in bins_of(shape, margin):
                near.setdefault((shape[0],) + key, []).append(len(new_shapes) - 1)

    # Every other net's wiring near it. The clock trees' nondefault spacing
    # is not a layout rule, so coming closer is listed but passes.
    rule_spacing = design.ndr_values("SPACING")
    problems, notes = [], []
    checked = 0
    for name in design.net_order:
        if name in touched:
            continue
        lines = design.nets[name]
        if len(lines) == 1:
            continue
        rule, shapes = exact_shapes(name, lines, widths, rules, vias, args.final)
        held_spacing = dict(spacing)
        held_spacing.update(rule_spacing.get(rule, {}))
        for shape in shapes:
            candidates = set()
            for key in bins_of(shape, max(held_spacing.values())):
                candidates.update(near.get((shape[0],) + key, ()))
            for index in candidates:
                checked += 1
                problem = conflict(name, shape, *new_shapes[index], spacing)
                if problem:
                    problems.append(problem)
                elif rule:
                    note = conflict(name, shape, *new_shapes[index], held_spacing)
                    if note:
                        notes.append(f"{note} ({rule})")

    # The touched nets among themselves
    for index, (name, shape) in enumerate(new_shapes):
        candidates = set()
        for key in bins_of(shape, 0):
            candidates.update(near.get((shape[0],) + key, ()))
        for other in candidates:
            if other > index and new_shapes[other][0] != name:
                checked += 1
                problem = conflict(name, shape, *new_shapes[other], spacing)
                if problem:
                    problems.append(problem)

    problems = sorted(set(problems))
    notes = sorted(set(notes))
    verdict = "FAIL" if problems else "PASS"
    with open(args.output, "w") as handle:
        handle.write(f"{'Shapes of touched nets':<34} {len(new_shapes):>9}\n")
        handle.write(f"{'Shape pairs within reach':<34} {checked:>9}\n")
        handle.write(f"{'Shorts and spacing violations':<34} {len(problems):>9}\n")
        handle.write(f"{'Inside a clock rule spacing':<34} {len(notes):>9}\n")
        for problem in problems:
            handle.write(f"FAIL {problem}\n")
        for note in notes:
            handle.write(f"note {note}\n")
        handle.write(f"Clearance: {verdict}\n")
    print(f"change_def: clearance {verdict}, {len(new_shapes)} new shapes, {checked} pairs, "
          f"{len(problems)} violations, {args.output}")
    if not new_shapes:
        stop("no shape of a touched net was checked")
    sys.exit(1 if problems else 0)


def conflict(name, shape, other_name, other, spacing):
    layer, x1, y1, x2, y2 = shape
    _, a1, b1, a2, b2 = other
    gap_x = max(0, a1 - x2, x1 - a2)
    gap_y = max(0, b1 - y2, y1 - b2)
    where = f"{layer} ({min(x1, a1) / 1000:.3f}, {min(y1, b1) / 1000:.3f})"
    if gap_x == 0 and gap_y == 0:
        return f"short {name} {other_name} on {where}"
    if gap_x * gap_x + gap_y * gap_y < spacing[layer] * spacing[layer]:
        distance = (gap_x * gap_x + gap_y * gap_y) ** 0.5 / 1000
        return f"spacing {distance:.3f} um {name} {other_name} on {where}"
    return None


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("hold", help="every net but the touched ones as special wiring")
command.add_argument("--width", action="append", default=[], help="LAYER=WIDTH in DEF units")
command.add_argument("patched")
command.add_argument("touched")
command.add_argument("output")
command.set_defaults(run=hold)

command = commands.add_parser("wires", help="routing steps of the touched nets")
command.add_argument("routed")
command.add_argument("touched")
command.add_argument("output")
command.set_defaults(run=wires)

command = commands.add_parser("compare", help="result against the base outside the touched nets")
command.add_argument("--routed", help="routed DEF whose touched wiring the result must carry")
command.add_argument("base")
command.add_argument("final")
command.add_argument("touched")
command.add_argument("output")
command.set_defaults(run=compare)

command = commands.add_parser("clearance", help="spacing of the touched nets' wiring to every other net's")
command.add_argument("--width", action="append", default=[], help="LAYER=WIDTH in DEF units")
command.add_argument("--spacing", action="append", default=[], help="LAYER=SPACING in DEF units")
command.add_argument("final")
command.add_argument("touched")
command.add_argument("vias", help="via table: name, layer and box per line")
command.add_argument("output")
command.set_defaults(run=clearance)

args = parser.parse_args()
args.run(args)
