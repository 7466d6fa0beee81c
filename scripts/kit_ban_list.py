#!/usr/bin/env python3
"""Kit-update ban list"""

import argparse
import gzip
import itertools
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

VTS = ("LVT", "RVT", "SLVT", "SRAM")
CORNERS = ("SS", "TT", "FF")
FAMILIES = ("XOR2", "XNOR2", "AOI22", "OAI22")

# Drive is read as the slope of the delay tables between these two loads, at
# this input slew. Both loads lie inside the load index of every candidate.
SLEW_PS = 20.0
LOAD_LOW_FF = 5.76
LOAD_HIGH_FF = 11.52

# Two candidates closer than this are too close to call a weakest one.
TIE_FRACTION = 0.02


def fail(message):
    print(f"FAIL ban list: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty reading

class Group:
    __slots__ = ("kind", "args", "attrs", "groups", "start", "end")

    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []
        self.start = start
        self.end = None

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    @property
    def name(self):
        return self.args[0] if self.args else ""


STATEMENT = re.compile(r"""
    (?P<space>(?:\s+|/\*.*?\*/|\\\n)+)
  | (?P<close>\})
  | (?P<group>(?P<gname>[\w.]+)\s*\((?P<gargs>(?:[^()"]|"[^"]*")*)\)\s*\{)
  | (?P<complex>(?P<cname>[\w.]+)\s*\((?P<cargs>(?:[^()"]|"[^"]*")*)\)\s*;?)
  | (?P<simple>(?P<sname>[\w.]+)\s*:\s*(?P<sval>"(?:[^"\\]|\\.)*"|[^;\n]*)\s*;?)
""", re.X | re.S)


def split_args(text):
    return [item.strip().strip('"').strip() for item in
            re.findall(r'"[^"]*"|[^,]+', text.replace("\\\n", " ")) if item.strip()]


def read_text(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("latin-1")


def parse_liberty(text, path="<text>"):
    """Return the library group, with every group's span in the text."""
    root = Group("", [], 0)
    stack = [root]
    position = 0
    length = len(text)
    while position < length:
        match = STATEMENT.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path}:{line}: cannot parse '{text[position:position + 40].strip()}'")
        kind = match.lastgroup
        if kind == "group":
            group = Group(match.group("gname"), split_args(match.group("gargs")), match.start())
            stack[-1].groups.append(group)
            stack.append(group)
        elif kind == "close":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced closing brace")
            stack.pop().end = match.end()
        elif kind == "complex":
            stack[-1].attrs[match.group("cname")] = split_args(match.group("cargs"))
        elif kind == "simple":
            value = match.group("sval").strip()
            if value.startswith('"'):
                value = value[1:-1]
            stack[-1].attrs[match.group("sname")] = value.replace("\\\n", " ")
        position = match.end()
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} group(s) left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")


def parse_function(text):
    """Return a list-based tree of a Liberty function."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group("name") or match.group("const") or match.group("op"))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced parenthesis in '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def and_term():
        node = xor_term()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_term())
        return node

    tree = expression()
    if index != len(tokens):
        raise ValueError(f"trailing tokens in '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(function, pins):
    tree = parse_function(function)
    table = 0
    for row, bits in enumerate(itertools.product((0, 1), repeat=len(pins))):
        if evaluate(tree, dict(zip(pins, bits))):
            table |= 1 << row
    return table


def family_tables(pins):
    """Return the truth tables that each family may have on these pins."""
    def table_of(rule):
        table = 0
        for row, bits in enumerate(itertools.product((0, 1), repeat=len(pins))):
            if rule(dict(zip(pins, bits))):
                table |= 1 << row
        return table

    tables = {}
    if len(pins) == 2:
        a, b = pins
        tables["XOR2"] = {table_of(lambda v: v[a] ^ v[b])}
        tables["XNOR2"] = {table_of(lambda v: 1 - (v[a] ^ v[b]))}
    if len(pins) == 4:
        first = pins[0]
        pairings = []
        for partner in pins[1:]:
            rest = [pin for pin in pins[1:] if pin != partner]
            pairings.append(((first, partner), tuple(rest)))
        tables["AOI22"] = {table_of(lambda v, p=p, q=q: 1 - ((v[p[0]] & v[p[1]]) | (v[q[0]] & v[q[1]])))
                           for p, q in pairings}
        tables["OAI22"] = {table_of(lambda v, p=p, q=q: 1 - ((v[p[0]] | v[p[1]]) & (v[q[0]] | v[q[1]])))
                           for p, q in pairings}
    return tables


# Cell facts

def pins_of(cell):
    """Yield (name, pin group) for every signal pin, also inside buses and bundles."""
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                yield name, group
        elif group.kind in ("bus", "bundle"):
            members = group.find("pin") or [group]
            for member in members:
                for name in member.args:
                    yield name, member if "direction" in member.attrs else group


def numbers(values):
    return [float(item) for text in values for item in text.replace("\\", " ").split(",") if item.strip()]


def interpolate(axis, point):
    """Return (index, weight) for a linear look-up inside the axis."""
    if not axis[0] <= point <= axis[-1]:
        raise ValueError(f"{point} lies outside the index {axis[0]} to {axis[-1]}")
    for index in range(len(axis) - 1):
        if axis[index] <= point <= axis[index + 1]:
            return index, (point - axis[index]) / (axis[index + 1] - axis[index])
    return len(axis) - 2, 1.0


def table_delay(table, templates, slew, load):
    template = templates.get(table.name, {})
    variables = [template.get("variable_1"), template.get("variable_2")]
    index_1 = numbers(table.attrs.get("index_1") or template.get("index_1") or [])
    index_2 = numbers(table.attrs.get("index_2") or template.get("index_2") or [])
    values = numbers(table.attrs["values"])
    if len(values) != len(index_1) * len(index_2):
        raise ValueError(f"table of {len(values)} values against indices of {len(index_1)} and {len(index_2)}")
    if variables == ["input_net_transition", "total_output_net_capacitance"]:
        slews, loads = index_1, index_2

        def at(i, j):
            return values[i * len(loads) + j]
    elif variables == ["total_output_net_capacitance", "input_net_transition"]:
        loads, slews = index_1, index_2

        def at(i, j):
            return values[j * len(slews) + i]
    else:
        raise ValueError(f"table template {table.name} has variables {variables}")

    # Look up bilinearly
    row, row_weight = interpolate(slews, slew)
    column, column_weight = interpolate(loads, load)
    low = at(row, column) * (1 - column_weight) + at(row, column + 1) * column_weight
    high = at(row + 1, column) * (1 - column_weight) + at(row + 1, column + 1) * column_weight
    return low * (1 - row_weight) + high * row_weight


def library_units(library):
    """Return the library's time unit in seconds and load unit in farads."""
    scale = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15,
             "f": 1.0, "mf": 1e-3, "uf": 1e-6, "nf": 1e-9, "pf": 1e-12, "ff": 1e-15}
    time = re.fullmatch(r"\s*([\d.]+)\s*([a-z]+)\s*", library.attrs.get("time_unit", "1ns").lower())
    load = library.attrs.get("capacitive_load_unit", ["1", "pf"])
    if not time or time.group(2) not in scale or len(load) != 2 or load[1].lower() not in scale:
        raise ValueError(f"cannot read the units {library.attrs.get('time_unit')} and {load}")
    return float(time.group(1)) * scale[time.group(2)], float(load[0]) * scale[load[1].lower()]


def drive_resistance(output, templates, units):
    """Return the output's largest delay slope against load over its arcs, in kOhm."""
    time_unit, load_unit = units
    slew = SLEW_PS * 1e-12 / time_unit
    load_low = LOAD_LOW_FF * 1e-15 / load_unit
    load_high = LOAD_HIGH_FF * 1e-15 / load_unit
    worst = None
    for arc in output.find("timing"):
        if arc.attrs.get("timing_type", "combinational") != "combinational":
            continue
        slopes = []
        for kind in ("cell_rise", "cell_fall"):
            for table in arc.find(kind):
                low = table_delay(table, templates, slew, load_low)
                high = table_delay(table, templates, slew, load_high)
                slopes.append((high - low) / (load_high - load_low) * time_unit / load_unit / 1e3)
        if len(slopes) != 2:
            raise ValueError(f"arc from {arc.attrs.get('related_pin')} lacks a rise or fall delay table")
        resistance = sum(slopes) / 2
        worst = resistance if worst is None else max(worst, resistance)
    if worst is None:
        raise ValueError("output has no combinational delay arc")
    return worst


def library_facts(path):
    """Read one Liberty file and return what the ban list needs from it."""
    text = read_text(path)
    library = parse_liberty(text, path)
    match = re.search(r"_(LVT|RVT|SLVT|SRAM)_(SS|TT|FF)_", library.name)
    facts = {"path": path, "library": library.name, "vt": None, "corner": None,
             "family": [], "sequential": [], "cells": 0, "errors": []}
    if not match:
        return facts
    facts["vt"], facts["corner"] = match.groups()
    templates = {group.name: group.attrs for group in library.find("lu_table_template")}
    try:
        units = library_units(library)
    except ValueError as error:
        facts["errors"].append(str(error))
        return facts
    for cell in library.find("cell"):
        facts["cells"] += 1
        try:
            storage = sorted({group.kind for group in cell.groups
                              if group.kind in ("ff", "ff_bank", "latch", "latch_bank", "statetable")})
            gating = cell.attrs.get("clock_gating_integrated_cell")
            if storage or gating:
                facts["sequential"].append((cell.name, storage, gating))
                continue
            pins = list(pins_of(cell))
            inputs = sorted(name for name, pin in pins if pin.attrs.get("direction") == "input")
            outputs = [(name, pin) for name, pin in pins if pin.attrs.get("direction") == "output"]
            if len(outputs) != 1 or len(inputs) not in (2, 4):
                continue
            name, output = outputs[0]
            function = output.attrs.get("function")
            if not function:
                continue
            table = truth_table(function, inputs)
            for family, tables in family_tables(inputs).items():
                if table in tables:
                    facts["family"].append({
                        "family": family, "cell": cell.name, "area": float(cell.attrs.get("area", "nan")),
                        "max_capacitance": float(output.attrs.get("max_capacitance", "nan")),
                        "resistance": drive_resistance(output, templates, units), "function": function})
        except (ValueError, KeyError) as error:
            facts["errors"].append(f"{cell.name}: {error}")
    return facts


def liberty_files(folders, files):
    found = list(files)
    for folder in folders:
        for root, _, names in os.walk(folder):
            found += [os.path.join(root, name) for name in names if re.search(r"\.lib(\.gz)?$", name)]
    unique = {}
    for path in sorted(found):
        unique.setdefault(os.path.realpath(path), path)
    return sorted(unique.values())


# Ban list

def main():
    parser = argparse.ArgumentParser(description="Derive the kit update's ban list from the installed Liberty.")
    parser.add_argument("--lib-dir", action="append", default=[],
                        help="folder searched for Liberty files (default: the kit's lib folder)")
    parser.add_argument("--liberty", action="append", default=[], help="one more Liberty file")
    parser.add_argument("--vts", nargs="+", default=list(VTS), help="threshold voltages that must be present")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), help="corners whose tables are compared")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("-o", "--output", required=True, help="ban list to write")
    options = parser.parse_args()

    # Find the kit's Liberty
    folders = options.lib_dir
    if not folders and not options.liberty:
        if "FLOW_HOME" not in os.environ:
            fail("FLOW_HOME is not set and no --lib-dir was given")
        folders = [os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib")]
    for folder in folders:
        if not os.path.isdir(folder):
            fail(f"cannot read the Liberty folder {folder}")
    paths = liberty_files(folders, options.liberty)
    if not paths:
        fail(f"no Liberty file in {' '.join(folders + options.liberty)}")
    print(f"ban list: reading {len(paths)} Liberty files with {options.jobs} jobs")

    # Read every file
    with ProcessPoolExecutor(max_workers=options.jobs) as pool:
        futures = {path: pool.submit(library_facts, path) for path in paths}
        libraries = []
        for path, future in futures.items():
            try:
                libraries.append(future.result())
            except (OSError, ValueError, EOFError) as error:
                fail(f"cannot read {path}: {error}")
    errors = [f"{facts['path']}: {error}" for facts in libraries for error in facts["errors"]]
    if errors:
        fail("cells that could not be judged:\n  " + "\n  ".join(errors))
    used = [facts for facts in libraries if facts["vt"] in options.vts and facts["corner"] in options.corners]
    skipped = [facts for facts in libraries if facts["vt"] is None]
    print(f"ban list: {len(used)} standard-cell libraries at {' '.join(options.corners)}, "
          f"{len(skipped)} libraries without a Vt and corner in their name skipped")
    if skipped:
        print("  skipped: " + " ".join(sorted(facts["library"] for facts in skipped)))

    # Require every Vt at every corner
    for vt in options.vts:
        for corner in options.corners:
            if not any(facts["vt"] == vt and facts["corner"] == corner for facts in used):
                fail(f"no {vt} library at corner {corner}")

    # Find the weakest drive of each family per Vt
    banned = []
    for vt in options.vts:
        for family in FAMILIES:
            candidates = {}
            for facts in used:
                if facts["vt"] != vt:
                    continue
                for entry in facts["family"]:
                    if entry["family"] == family:
                        candidates.setdefault(entry["cell"], {})[facts["corner"]] = entry
            if not candidates:
                fail(f"no {family} cell in {vt} (by function and pin count)")
            missing = [f"{cell} at {corner}" for cell, by_corner in candidates.items()
                       for corner in options.corners if corner not in by_corner]
            if missing:
                fail(f"{family} in {vt} is not characterized at every corner: {', '.join(missing)}")
            print(f"\n{family} in {vt}: drive resistance in kOhm (delay slope from {LOAD_LOW_FF} to "
                  f"{LOAD_HIGH_FF} fF at {SLEW_PS:g} ps slew, worst arc), max_capacitance in fF")
            print(f"  {'cell':<26} {'area':>7} " + " ".join(f"{corner:>6}" for corner in options.corners)
                  + f" {'max_cap':>8}")
            weakest = {}
            for corner in options.corners:
                ranked = sorted(candidates, key=lambda cell: -candidates[cell][corner]["resistance"])
                if len(ranked) > 1:
                    first = candidates[ranked[0]][corner]["resistance"]
                    second = candidates[ranked[1]][corner]["resistance"]
                    if first - second < TIE_FRACTION * first:
                        fail(f"{family} in {vt} at {corner}: {ranked[0]} ({first:.3f}) and "
                             f"{ranked[1]} ({second:.3f}) are too close to call")
                weakest[corner] = ranked[0]
            for cell in sorted(candidates, key=lambda cell: -candidates[cell][options.corners[0]]["resistance"]):
                entries = candidates[cell]
                mark = "  weakest" if cell in weakest.values() else ""
                print(f"  {cell:<26} {entries[options.corners[0]]['area']:7.4f} "
                      + " ".join(f"{entries[corner]['resistance']:6.3f}" for corner in options.corners)
                      + f" {entries[options.corners[0]]['max_capacitance']:8.2f}{mark}")
            if len(set(weakest.values())) != 1:
                fail(f"{family} in {vt}: the weakest cell differs between corners: {weakest}")
            cell = weakest[options.corners[0]]
            figures = ", ".join(f"{candidates[cell][corner]['resistance']:.2f} kOhm at {corner}"
                                for corner in options.corners)
            banned.append((cell, f"weakest {family} in {vt}, drive resistance {figures}"))

    # Ban SLVT flip-flops, but neither latches nor clock gates
    flops = {}
    kept = {}
    unclassified = []
    for facts in used:
        if facts["vt"] != "SLVT":
            continue
        for cell, storage, gating in facts["sequential"]:
            if "ff" in storage or "ff_bank" in storage:
                flops[cell] = "bank of flip-flops (ff_bank group)" if "ff_bank" in storage else "flip-flop (ff group)"
            elif gating:
                kept[cell] = f"integrated clock gate ({gating}), not a flip-flop"
            elif "latch" in storage or "latch_bank" in storage:
                kept[cell] = "latch (latch group), not a flip-flop"
            else:
                unclassified.append(f"{cell} ({', '.join(storage)})")
    if unclassified:
        fail("SLVT sequential cells that are neither flip-flop, latch nor clock gate: " + ", ".join(unclassified))
    if not flops:
        fail("no SLVT flip-flop (ff or ff_bank group) in the Liberty read")
    print(f"\nSLVT sequential cells: {len(flops)} flip-flops banned, {len(kept)} kept")
    for cell in sorted(flops):
        print(f"  banned {cell:<28} {flops[cell]}")
        banned.append((cell, f"SLVT {flops[cell]}"))
    for cell in sorted(kept):
        print(f"  kept   {cell:<28} {kept[cell]}")

    # Write the list
    with open(options.output, "w") as handle:
        handle.write("# Cells banned by the kit update, one a line with its reason.\n")
        handle.write("# Generated by scripts/kit_ban_list.py from the installed Liberty; do not edit.\n")
        for cell, reason in banned:
            handle.write(f"{cell} {reason}\n")
    print(f"\nPASS ban list: {len(banned)} cells written to {options.output}")


if __name__ == "__main__":
    main()
