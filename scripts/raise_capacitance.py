#!/usr/bin/env python3
"""Raised wire capacitance"""

import argparse
import os
import re
import sys

FACTORS = {"M1": 1.08, "M2": 1.08, "M3": 1.08, "M4": 1.05, "M5": 1.05, "M6": 1.05, "M7": 1.05}
REQUIRED_RULES = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
REQUIRED_LAYER_RC = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")

# The layer RC file's two averages stand for a mix of layers that includes
# M1 to M3, so they take the larger factor, which keeps estimates before
# routing on the pessimistic side.
AVERAGE_FACTOR = max(FACTORS.values())

TOLERANCE = 1e-6
KINDS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")


def fail(message):
    print(f"FAIL raised capacitance: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def routing_layers(lef_path):
    """Return the routing layers of the technology LEF in order, with their widths."""
    text = "\n".join(read_lines(lef_path))
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        body = match.group(2)
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            layers.append((match.group(1), float(width.group(1)) if width else None))
    if not layers:
        fail(f"no routing layer in {lef_path}")
    return layers


# Extraction rules
#
# A table row of a capacitance pattern (OVER, UNDER, DIAGUNDER, OVERUNDER) is
# spacing, coupling capacitance, fringe capacitance and resistance, each per
# unit length. A RESOVER row holds resistance against the spacings to the
# neighbours and no capacitance, so it is copied as it stands. The pattern
# belongs to the wire's own metal, the first number after Metal.

def read_rules(path, layers):
    """Return the rules as lines and their tables, keyed by context and order."""
    lines = read_lines(path)
    names = {index + 1: name for index, (name, _) in enumerate(layers)}
    widths = {index + 1: width for index, (_, width) in enumerate(layers)}
    tables = []
    context = None
    table = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        header = re.match(r"Metal\s+(\d+)\s+(\w+)(.*)$", text)
        if header:
            if table:
                fail(f"{path}:{number}: pattern starts inside a table")
            metal, kind = int(header.group(1)), header.group(2)
            if kind not in KINDS:
                fail(f"{path}:{number}: unknown pattern '{kind}'")
            if metal not in names:
                fail(f"{path}:{number}: metal {metal} is not a routing layer of the technology LEF")
            context = (metal, kind, text)
            continue
        start = re.match(r"DIST\s+count\s+(\d+)\s+width\s+([\d.eE+-]+)$", text)
        if start:
            if context is None:
                fail(f"{path}:{number}: table outside a pattern")
            metal = context[0]
            if widths[metal] is not None and abs(float(start.group(2)) - widths[metal]) > 1e-9:
                fail(f"{path}:{number}: table width {start.group(2)} is not the width "
                     f"{widths[metal]} of {names[metal]}")
            table = {"layer": names[metal], "kind": context[1], "context": context[2], "count": int(start.group(1)),
                     "rows": [], "line": number}
            continue
        if text == "END DIST":
            if table is None:
                fail(f"{path}:{number}: END DIST outside a table")
            if len(table["rows"]) != table["count"]:
                fail(f"{path}:{table['line']}: table declares {table['count']} rows, holds {len(table['rows'])}")
            tables.append(table)
            table = None
            continue
        if table is not None:
            fields = text.split()
            try:
                values = [float(field) for field in fields]
            except ValueError:
                fail(f"{path}:{number}: cannot read the row '{text}'")
            if len(values) != 4:
                fail(f"{path}:{number}: row of {len(values)} numbers, expected 4")
            table["rows"].append((number - 1, values))
    if table is not None:
        fail(f"{path}: table at line {table['line']} is not closed")

    # Require capacitance on every routing layer that carries wires
    for layer in REQUIRED_RULES:
        if not any(t["layer"] == layer and t["kind"] != "RESOVER" and any(r[1][1] or r[1][2] for r in t["rows"])
                   for t in tables):
            fail(f"{path}: no capacitance table for {layer}")
    keyed = {}
    for table in tables:
        key = (table["context"], sum(1 for other in keyed if other[0] == table["context"]))
        keyed[key] = table
    return lines, keyed


def raise_rules(source, target, layers):
    lines, tables = read_rules(source, layers)
    raised = list(lines)
    for table in tables.values():
        if table["kind"] == "RESOVER":
            continue
        factor = FACTORS.get(table["layer"], 1.0)
        for index, (spacing, coupling, fringe, resistance) in table["rows"]:
            fields = lines[index].split()
            raised[index] = " ".join([fields[0], f"{coupling * factor:.9g}", f"{fringe * factor:.9g}", fields[3]])
    with open(target, "w") as handle:
        handle.write("\n".join(raised) + "\n")
    print(f"raised capacitance: wrote {target} ({len(tables)} tables)")


def check_rules(source, target, layers):
    """Return per layer the values checked and the range of their ratios."""
    _, original = read_rules(source, layers)
    _, copy = read_rules(target, layers)
    missing = [f"{key[0]} (table {key[1] + 1})" for key in original if key not in copy]
    extra = [f"{key[0]} (table {key[1] + 1})" for key in copy if key not in original]
    if missing or extra:
        fail(f"{target} does not hold the tables of {source}: missing {missing[:3]}, extra {extra[:3]}")
    ratios = {}
    for key, table in original.items():
        other = copy[key]
        if len(other["rows"]) != len(table["rows"]):
            fail(f"{target}: {key[0]} has {len(other['rows'])} rows against {len(table['rows'])}")
        factor = 1.0 if table["kind"] == "RESOVER" else FACTORS.get(table["layer"], 1.0)
        entry = ratios.setdefault(table["layer"], {"values": 0, "low": None, "high": None, "sum": [0.0, 0.0]})
        for (_, before), (line, after) in zip(table["rows"], other["rows"]):
            if before[0] != after[0] or (table["kind"] == "RESOVER" and before[:3] != after[:3]):
                fail(f"{target}:{line + 1}: spacing changed in {key[0]}")
            if before[3] != after[3]:
                fail(f"{target}:{line + 1}: resistance of {table['layer']} changed from {before[3]} to {after[3]}")
            if table["kind"] == "RESOVER":
                continue
            for column in (1, 2):
                if before[column] == 0:
                    if after[column] != 0:
                        fail(f"{target}:{line + 1}: zero capacitance of {table['layer']} became {after[column]}")
                    continue
                ratio = after[column] / before[column]
                if abs(ratio - factor) > TOLERANCE * factor:
                    fail(f"{target}:{line + 1}: capacitance of {table['layer']} scaled by {ratio:.6f}, "
                         f"expected {factor:.2f}")
                entry["values"] += 1
                entry["low"] = ratio if entry["low"] is None else min(entry["low"], ratio)
                entry["high"] = ratio if entry["high"] is None else max(entry["high"], ratio)
                entry["sum"][0] += before[column]
                entry["sum"][1] += after[column]
    return ratios


# Layer RC of the flow

def read_layer_rc(path):
    """Return the lines and, for each command line, its target and options."""
    lines = read_lines(path)
    commands = {}
    for number, line in enumerate(lines):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            fail(f"{path}:{number + 1}: unexpected command '{words[0]}'")
        options = {}
        flags = []
        position = 1
        while position < len(words):
            word = words[position]
            if word in ("-resistance", "-capacitance", "-layer", "-via", "-corner"):
                if position + 1 >= len(words):
                    fail(f"{path}:{number + 1}: {word} without a value")
                options[word[1:]] = words[position + 1]
                position += 2
            elif word.startswith("-"):
                flags.append(word[1:])
                position += 1
            else:
                fail(f"{path}:{number + 1}: cannot read '{word}'")
        if words[0] == "set_layer_rc":
            target = options.get("layer") or options.get("via")
            kind = "layer" if "layer" in options else "via"
        else:
            target = "wire " + (" ".join(flags) or "all")
            kind = "wire"
        if not target:
            fail(f"{path}:{number + 1}: set_layer_rc without -layer or -via")
        try:
            values = {name: float(options[name]) for name in ("resistance", "capacitance") if name in options}
        except ValueError:
            fail(f"{path}:{number + 1}: cannot read a value in '{text}'")
        commands[target] = {"kind": kind, "line": number, "values": values, "text": options}
    for layer in REQUIRED_LAYER_RC:
        if layer not in commands or "capacitance" not in commands[layer]["values"]:
            fail(f"{path}: no capacitance for {layer}")
    return lines, commands


def layer_rc_factor(target, command):
    if command["kind"] == "via":
        return None
    if command["kind"] == "wire":
        return AVERAGE_FACTOR
    return FACTORS.get(target, 1.0)


def raise_layer_rc(source, target):
    lines, commands = read_layer_rc(source)
    raised = list(lines)
    for name, command in commands.items():
        factor = layer_rc_factor(name, command)
        if factor is None or "capacitance" not in command["values"]:
            continue
        old = command["text"]["capacitance"]
        new = f"{command['values']['capacitance'] * factor:.6E}"
        raised[command["line"]] = re.sub(rf"(-capacitance\s+){re.escape(old)}(?=\s|$)", rf"\g<1>{new}",
                                         lines[command["line"]])
    header = ["# Raised for the kit update by scripts/raise_capacitance.py from the kit's layer RC:",
              "# capacitance x1.08 on M1 to M3 and x1.05 on M4 to M7, and the averages x"
              f"{AVERAGE_FACTOR:.2f}; resistance and vias unchanged. Do not edit."]
    with open(target, "w") as handle:
        handle.write("\n".join(header + raised) + "\n")
    print(f"raised capacitance: wrote {target} ({len(commands)} commands)")


def check_layer_rc(source, target):
    _, original = read_layer_rc(source)
    _, copy = read_layer_rc(target)
    if set(original) != set(copy):
        fail(f"{target} sets {sorted(set(copy) ^ set(original))} differently from {source}")
    ratios = {}
    for name, command in original.items():
        before, after = command["values"], copy[name]["values"]
        if before.get("resistance") != after.get("resistance"):
            fail(f"{target}: resistance of {name} changed from {before.get('resistance')} to {after.get('resistance')}")
        factor = layer_rc_factor(name, command)
        if "capacitance" not in before:
            continue
        expected = 1.0 if factor is None else factor
        ratio = after["capacitance"] / before["capacitance"]
        if abs(ratio - expected) > TOLERANCE * expected:
            fail(f"{target}: capacitance of {name} scaled by {ratio:.6f}, expected {expected:.2f}")
        ratios[name] = ratio
    return ratios


def main():
    parser = argparse.ArgumentParser(description="Write and check the kit update's raised wire capacitance.")
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--layer-rc", required=True, help="the kit's layer RC script")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for the layer order")
    parser.add_argument("--out-rules", required=True)
    parser.add_argument("--out-layer-rc", required=True)
    parser.add_argument("--check-only", action="store_true", help="check existing copies without writing")
    options = parser.parse_args()

    layers = routing_layers(options.tech_lef)
    print("raised capacitance: routing layers " + " ".join(name for name, _ in layers))

    # Write the copies
    if not options.check_only:
        for path in (options.out_rules, options.out_layer_rc):
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        raise_rules(options.rules, options.out_rules, layers)
        raise_layer_rc(options.layer_rc, options.out_layer_rc)

    # Compare copies with the originals, layer by layer
    rules = check_rules(options.rules, options.out_rules, layers)
    layer_rc = check_layer_rc(options.layer_rc, options.out_layer_rc)
    print(f"\n  {'layer':<6} {'factor':>6} {'values':>6} {'rules ratio':>19} {'setRC ratio':>11}  resistance")
    for name, _ in layers:
        entry = rules.get(name)
        factor = FACTORS.get(name, 1.0)
        if entry and entry["values"]:
            span = f"{entry['low']:.6f}..{entry['high']:.6f}"
            count = entry["values"]
        else:
            span, count = "no capacitance", 0
        rc = f"{layer_rc[name]:.6f}" if name in layer_rc else "not set"
        print(f"  {name:<6} {factor:6.2f} {count:6d} {span:>19} {rc:>11}  unchanged")
    for name, ratio in layer_rc.items():
        if name.startswith("wire"):
            print(f"  {name:<26} {AVERAGE_FACTOR:6.2f} {'':>19} {ratio:11.6f}  unchanged")
    print("PASS raised capacitance: every layer scaled as required, resistance and vias unchanged")


if __name__ == "__main__":
    main()
