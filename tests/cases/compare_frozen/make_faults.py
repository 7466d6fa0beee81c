#!/usr/bin/env python3
"""Damaged copies of a routed DEF"""

import os
import re
import sys

# Each case writes CASE.def and CASE.expect: the exit status, then every line
# that the comparison must print, differences in full.


def copy_lines(source, target, change):
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            for out in change(line):
                writer.write(out)


def unchanged(source, folder):
    copy_lines(source, f"{folder}/unchanged.def", lambda line: [line])
    return 0, ["PASS frozen layout: macros and supply wiring unchanged"]


def reordered(source, folder):
    """Write every supply net's wires and vias in reverse order."""
    held = []

    def change(line):
        text = line.strip()
        if held or re.match(r"- (VDD|VSS) \(", text):
            held.append(line)
            if not text.endswith(";"):
                return []
            head, body = held[0], held[1:]
            held.clear()
            segments = [re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", item.rstrip("\n")).rstrip(" ;") for item in body]
            segments.reverse()
            lines = [head]
            for index, segment in enumerate(segments):
                keyword = "+ ROUTED" if index == 0 else "  NEW"
                end = " ;" if index == len(segments) - 1 else ""
                lines.append(f"      {keyword} {segment}{end}\n")
            return lines
        return [line]

    copy_lines(source, f"{folder}/reordered.def", change)
    return 0, ["PASS frozen layout: macros and supply wiring unchanged"]


def macro_moved(source, folder):
    """Move the first register file by one site to the east."""
    state = {"site": None, "done": None}
    pattern = re.compile(r"^(\s*- (\S+) (fakeregfile\S*) \+ (FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) (\S+) ;.*)$")

    def change(line):
        step = re.match(r"ROW \S+ \S+ \S+ \S+ \S+ DO \d+ BY \d+ STEP (\d+) ", line)
        if step and state["site"] is None:
            state["site"] = int(step.group(1))
        match = pattern.match(line)
        if match and state["done"] is None:
            head, name, master, status, x, y, tail, orient = match.groups()
            moved = int(x) + state["site"]
            state["done"] = (f"difference: macro {name}: {master} {status} ({x} {y}) {orient} in the start,"
                             f" {master} {status} ({moved} {y}) {orient} in the ECO layout")
            return [f"{head}{moved} {y}{tail}\n"]
        return [line]

    copy_lines(source, f"{folder}/macro_moved.def", change)
    return 1, [state["done"], "FAIL frozen layout: 1 difference"]


def via_removed_m5(source, folder):
    """Drop one VDD via written on M5."""
    state = {"net": None, "done": None}
    pattern = re.compile(r"^\s*NEW M5 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (\S+)\s*$")

    def change(line):
        net = re.match(r"\s*- (\S+) \(", line)
        if net:
            state["net"] = net.group(1)
        match = pattern.match(line)
        if match and state["net"] == "VDD" and state["done"] is None:
            x, y, via = match.groups()
            state["done"] = (f"difference: special net VDD: M5-M6 via ROUTED shape STRIPE {via} ({x} {y})"
                             f" is missing in the ECO layout")
            return []
        return [line]

    copy_lines(source, f"{folder}/via_removed_m5.def", change)
    return 1, [state["done"], "FAIL frozen layout: 1 difference"]


def no_specialnets(source, folder):
    """Leave out the whole SPECIALNETS section."""
    state = {"inside": False}

    def change(line):
        if line.startswith("SPECIALNETS "):
            state["inside"] = True
        if state["inside"]:
            if line.startswith("END SPECIALNETS"):
                state["inside"] = False
            return []
        return [line]

    target = f"{folder}/no_specialnets.def"
    copy_lines(source, target, change)
    return 2, [f"compare frozen: {target} has no SPECIALNETS section", "FAIL frozen layout: cannot compare"]


def truncated(source, folder):
    """Cut the file inside the NETS section."""
    state = {"inside": 0, "last": 0}

    def change(line):
        if line.startswith("NETS "):
            state["inside"] = 1
        if state["inside"]:
            state["inside"] += 1
            if state["inside"] > 1000:
                return []
        state["last"] += 1
        return [line]

    target = f"{folder}/truncated.def"
    copy_lines(source, target, change)
    return 2, [f"compare frozen: {target} ends before END DESIGN, at line {state['last']}",
               "FAIL frozen layout: cannot compare"]


def unreadable(source, folder):
    """Name a file that does not exist."""
    target = f"{folder}/unreadable.def"
    if os.path.exists(target):
        os.remove(target)
    return 2, [f"compare frozen: cannot read {target}: No such file or directory",
               "FAIL frozen layout: cannot compare"]


CASES = [unchanged, reordered, macro_moved, via_removed_m5, no_specialnets, truncated, unreadable]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: make_faults.py SOURCE_DEF FOLDER [CASE...]")
    source, folder, wanted = sys.argv[1], sys.argv[2], sys.argv[3:]
    os.makedirs(folder, exist_ok=True)
    for case in CASES:
        if wanted and case.__name__ not in wanted:
            continue
        status, lines = case(source, folder)
        if any(line is None for line in lines):
            sys.exit(f"faults: {case.__name__} found nothing to damage in {source}")
        with open(f"{folder}/{case.__name__}.expect", "w") as handle:
            handle.write(f"{status}\n")
            handle.writelines(f"{line}\n" for line in lines)
        print(f"faults: wrote {case.__name__}", flush=True)


if __name__ == "__main__":
    main()
