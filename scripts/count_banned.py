#!/usr/bin/env python3
"""Banned-instance count"""

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "macromodule", "input", "output", "inout", "wire", "reg", "tri", "tri0", "tri1",
            "wand", "wor", "supply0", "supply1", "assign", "parameter", "localparam", "defparam",
            "genvar", "integer", "real", "time", "specify", "function", "task", "always", "initial",
            "logic", "timeunit", "timeprecision"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.S)


def fail(message):
    print(f"FAIL banned count: {message}", file=sys.stderr)
    sys.exit(1)


def read_ban_list(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the ban list {path}: {error.strerror}")
    banned = {}
    for line in lines:
        text = line.strip()
        if text and not text.startswith("#"):
            name, _, reason = text.partition(" ")
            banned[name] = reason.strip()
    if not banned:
        fail(f"the ban list {path} names no cell")
    return banned


def verilog_instances(text, path):
    """Return the count of instances by cell in a structural Verilog netlist."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    text = re.sub(r"\bendmodule\b", ";", text)
    counts = collections.Counter()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = re.match(r"[\w$]+", statement)
        if first and first.group(0) in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: cannot read the statement '{statement[:60]}'")
        counts[match.group(1).lstrip("\\")] += 1
    return counts


def def_instances(text, path):
    """Return the count of instances by cell in the COMPONENTS section of a DEF."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    counts = collections.Counter()
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            fail(f"{path}: cannot read the component '{entry[:60]}'")
        counts[match.group(2)] += 1
    if sum(counts.values()) != declared:
        fail(f"{path}: COMPONENTS declares {declared} instances, {sum(counts.values())} read")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count the instances of banned cells in a netlist or DEF.")
    parser.add_argument("ban_list")
    parser.add_argument("netlist", help="structural Verilog or DEF")
    options = parser.parse_args()

    banned = read_ban_list(options.ban_list)

    # Read the netlist
    try:
        with open(options.netlist, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {options.netlist}: {error.strerror}")
    is_def = options.netlist.endswith(".def") or re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M)
    counts = def_instances(text, options.netlist) if is_def else verilog_instances(text, options.netlist)
    total = sum(counts.values())
    if total == 0:
        fail(f"{options.netlist} holds no instance")
    print(f"banned count: {options.netlist}, {total} instances of {len(counts)} cells, "
          f"{len(banned)} cells banned")

    # Count the banned ones
    found = {cell: counts[cell] for cell in banned if counts[cell]}
    for cell, count in sorted(found.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {cell:<28} {count:7d}  {banned[cell]}")
    banned_total = sum(found.values())
    if banned_total:
        print(f"FAIL banned count: {banned_total} banned instances ({len(found)} cells) in {options.netlist}")
        sys.exit(1)
    print(f"PASS banned count: no banned instance in {options.netlist}")


if __name__ == "__main__":
    main()
