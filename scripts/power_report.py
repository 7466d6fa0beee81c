#!/usr/bin/env python3
"""Power report of a layout from the breakdown tables of its corners"""

import argparse
import csv
import json
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
CLOCK_GROUPS = ("clock trunk buffers", "clock tree buffers", "register-file clock buffers", "clock gates")
KINDS = ("internal", "switching", "leakage", "total")


def fail(message):
    print(f"FAIL power report: {message}")
    sys.exit(1)


def number(text):
    return float(text) if text != "" else None


def read_tables(folder):
    rows = {}
    for corner in CORNERS:
        path = f"{folder}/power_{corner}.tsv"
        try:
            with open(path) as table:
                reader = csv.DictReader(table, delimiter="\t")
                for row in reader:
                    rows[(corner, row["table"], row["row"])] = row
        except OSError:
            fail(f"missing table {path}")
        if (corner, "design", "total") not in rows:
            fail(f"no design total in {path}")
    return rows


def read_wire(folder):
    path = f"{folder}/wire_TT.tsv"
    try:
        with open(path) as table:
            wire = {row["source"]: float(row["capacitance_pf"]) for row in csv.DictReader(table, delimiter="\t")}
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the wire capacitance from {path}: {error}")
    for source in ("extracted", "router"):
        if source not in wire:
            fail(f"no {source} wire capacitance in {path}")
    return wire


def saif_duration_ns(path):
    scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    timescale = duration = None
    with open(path) as saif:
        for line in saif:
            found = re.match(r"\(TIMESCALE (\d+) ?(\w+)\)", line)
            if found:
                timescale = int(found.group(1)) * scale[found.group(2)]
            found = re.match(r"\(DURATION (\d+)\)", line)
            if found:
                duration = int(found.group(1))
            if line.startswith("(INSTANCE"):
                break
    if timescale is None or duration is None:
        fail(f"no TIMESCALE or DURATION in {path}")
    return duration * timescale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="run name that the figures carry")
    parser.add_argument("--layout", required=True, help="layout folder, for the title")
    parser.add_argument("--saif", required=True, help="activity file, for the window")
    parser.add_argument("--signoff", help="sign-off's report.json of the same layout")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    rows = read_tables(arguments.folder)
    window_ns = saif_duration_ns(arguments.saif)
    lines = []

    def row_values(corner, table, name):
        row = rows.get((corner, table, name))
        if row is None:
            return None
        return {kind: number(row[f"{kind}_mw"]) for kind in KINDS} | {"cells": row["cells"]}

    groups = CLOCK_GROUPS + ("sequential", "combinational", "register files")

    # Take the totals as the sum of the groups, so that every table adds up to them
    def group_sum(corner):
        summed = {kind: 0.0 for kind in KINDS}
        for group in groups:
            values = row_values(corner, "group", group)
            if values:
                for kind in KINDS:
                    summed[kind] += values[kind] or 0.0
        return summed

    total = group_sum("TT")["total"]

    def power_line(label, values, cells=""):
        share = 100.0 * values["total"] / total
        return (f"{label:<30} {cells:>7} {values['internal']:>9.3f} {values['switching']:>9.3f} "
                f"{values['leakage']:>8.3f} {values['total']:>9.3f} {share:>6.1f}%")

    header = (f"{'':<30} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>9} {'share':>7}")
    annotation = rows[("TT", "annotation", "pins")]
    lines.append(f"Power of {arguments.layout} at TT (run {arguments.name}), in mW")
    lines.append(f"Activity: the workload run, {window_ns:.0f} ns from time 0, "
                 f"{annotation['internal_mw']} of {annotation['cells']} pins annotated ({annotation['total_mw']}%)")
    lines.append("")

    # Tabulate the groups
    lines.append("By group")
    lines.append(header)
    clock = {kind: 0.0 for kind in KINDS}
    clock_cells = 0
    for group in groups:
        values = row_values("TT", "group", group)
        if values is None:
            values = {kind: 0.0 for kind in KINDS} | {"cells": "0"}
        if group in CLOCK_GROUPS:
            for kind in KINDS:
                clock[kind] += values[kind]
            clock_cells += int(values["cells"])
        lines.append(power_line(("  " if group in CLOCK_GROUPS else "") + group, values, values["cells"]))
        if group == CLOCK_GROUPS[-1]:
            lines.append(power_line("clock network", clock, str(clock_cells)))
    design = group_sum("TT")
    lines.append(power_line("total", design))
    lines.append("")

    # Tabulate the kinds
    lines.append("By kind")
    for kind in KINDS:
        lines.append(f"{kind:<30} {design[kind]:>9.3f} {100.0 * design[kind] / total:>6.1f}%")
    lines.append("")

    # Tabulate the units, with the register files that each holds
    lines.append("By unit")
    lines.append(header + f" {'register files':>15}")
    for (corner, table, name), row in rows.items():
        if corner == "TT" and table == "unit":
            regfiles = row_values("TT", "regfile", name)
            held = f"{regfiles['total']:.3f} ({regfiles['cells']})" if regfiles else ""
            lines.append(power_line(name, row_values("TT", "unit", name), row["cells"]) + f" {held:>15}")
    lines.append("")

    # Tabulate leakage by corner
    lines.append("Leakage by corner (register files on their typical view at every corner)")
    lines.append(f"{'':<30} {'SS':>9} {'TT':>9} {'FF':>9}")
    for group in groups:
        figures = []
        for corner in CORNERS:
            values = row_values(corner, "group", group)
            figures.append(values["leakage"] if values else 0.0)
        lines.append(f"{group:<30} " + " ".join(f"{figure:>9.3f}" for figure in figures))
    lines.append(f"{'total':<30} " + " ".join(f"{group_sum(corner)['leakage']:>9.3f}" for corner in CORNERS))
    lines.append("")

    # Compare with sign-off's figures
    if arguments.signoff and not os.path.isfile(arguments.signoff):
        lines.append(f"No sign-off report at {arguments.signoff}, so no comparison was made.")
        lines.append("")
    elif arguments.signoff:
        try:
            figures = json.load(open(arguments.signoff))["figures"]
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot read sign-off's figures from {arguments.signoff}: {error}")
        kinds_sum = sum(figures[f"{kind}_power_mw"] for kind in ("internal", "switching", "leakage"))
        lines.append(f"Sign-off's figures from {arguments.signoff}")
        lines.append(f"{'':<30} {'sign-off':>9} {'here':>9}")

        def group_total(group):
            values = row_values("TT", "group", group)
            return values["total"] if values else 0.0

        pairs = [
            ("power_mw", figures["power_mw"], total),
            ("internal + switching + leakage", kinds_sum, total),
            ("internal_power_mw", figures["internal_power_mw"], design["internal"]),
            ("switching_power_mw", figures["switching_power_mw"], design["switching"]),
            ("leakage_power_mw", figures["leakage_power_mw"], design["leakage"]),
            ("clock_power_mw", figures["clock_power_mw"], clock["total"]),
            ("sequential_power_mw", figures["sequential_power_mw"], group_total("sequential")),
            ("combinational_power_mw", figures["combinational_power_mw"], group_total("combinational")),
            ("macro_power_mw", figures["macro_power_mw"], group_total("register files")),
        ]
        for label, theirs, ours in pairs:
            lines.append(f"{label:<30} {theirs:>9.3f} {ours:>9.3f}")
        lines.append(f"power_mw less the sum of its kinds: {figures['power_mw'] - kinds_sum:.3f} mW")
        wire = read_wire(arguments.folder)
        lines.append(f"Wire capacitance (pF): sign-off {figures['wire_capacitance_TT_pf']:.3f}, "
                     f"extracted here {wire['extracted']:.3f}, router's SPEF {wire['router']:.3f}")
        lines.append("")

    report = "\n".join(lines)
    with open(f"{arguments.folder}/power.rpt", "w") as out:
        out.write(report + "\n")

    # Write every row of every corner as CSV
    with open(f"{arguments.folder}/power.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["run", "corner", "table", "row", "cells", "internal_mw", "switching_mw", "leakage_mw",
                         "total_mw"])
        for (corner, table, name), row in rows.items():
            if table == "annotation":
                continue
            writer.writerow([arguments.name, corner, table, name, row["cells"], row["internal_mw"],
                             row["switching_mw"], row["leakage_mw"], row["total_mw"]])
    print(report)
    print(f"power report: wrote {arguments.folder}/power.rpt and power.csv")


if __name__ == "__main__":
    main()
