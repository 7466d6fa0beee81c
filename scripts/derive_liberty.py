#!/usr/bin/env python3
"""Liberty without banned cells"""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor

from kit_ban_list import parse_liberty, read_text


def fail(message):
    print(f"FAIL derived Liberty: {message}", file=sys.stderr)
    sys.exit(1)


def read_ban_list(path):
    try:
        with open(path) as handle:
            names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read the ban list {path}: {error.strerror}")
    if not names:
        fail(f"the ban list {path} names no cell")
    return set(names)


def derive(source, target, banned):
    """Write the source without the banned cells' groups, then read the copy back."""
    text = read_text(source)
    library = parse_liberty(text, source)
    cells = [cell.name for cell in library.find("cell")]

    # Cut each banned cell group, with its indent and the line end after it
    pieces = []
    position = 0
    removed = []
    for cell in library.find("cell"):
        if cell.name not in banned:
            continue
        start = text.rfind("\n", 0, cell.start) + 1
        if text[start:cell.start].strip():
            start = cell.start
        end = cell.end
        if text.startswith("\n", end):
            end += 1
        pieces.append(text[position:start])
        position = end
        removed.append(cell.name)
    pieces.append(text[position:])
    derived = "".join(pieces)

    # Write as the source was, compressed or not
    if source.endswith(".gz"):
        with gzip.open(target, "wb", compresslevel=6) as handle:
            handle.write(derived.encode("latin-1"))
    else:
        with open(target, "w", encoding="latin-1") as handle:
            handle.write(derived)

    # Read the copy back
    kept = [cell.name for cell in parse_liberty(read_text(target), target).find("cell")]
    expected = [name for name in cells if name not in banned]
    if kept != expected:
        lost = sorted(set(expected) - set(kept))
        left = sorted(set(kept) & banned)
        raise ValueError(f"{target}: cells lost {lost[:5]}, banned cells left {left[:5]}")
    return {"source": source, "target": target, "library": library.name, "cells": len(cells),
            "removed": removed, "kept": kept}


STA_CHECK = """\
foreach path {{{paths}}} {{ read_liberty $path }}
set count [llength [get_lib_cells */*]]
puts "sta: $count cells read"
foreach cell {{{banned}}} {{
    if {{[llength [get_lib_cells -quiet */$cell]]}} {{ puts "sta: banned cell $cell is present" }}
}}
foreach cell {{{samples}}} {{ report_lib_cell $cell }}
"""


def sta_check(corner, results, banned, folder):
    """Read one corner's copies in sta and compare what it finds with the Python reading."""
    paths = [result["target"] for result in results]
    samples = []
    for result in results:
        if not result["removed"]:
            continue
        after = [name for name in sorted(result["kept"]) if name > min(result["removed"])]
        if after:
            samples.append(f"{result['library']}/{after[0]}")
    script = os.path.join(folder, f"check_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(STA_CHECK.format(paths=" ".join(paths), banned=" ".join(sorted(banned)),
                                      samples=" ".join(samples)))
    log = os.path.join(folder, f"check_{corner}.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-no_init", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        output = handle.read()
    problems = []
    if status != 0:
        problems.append(f"sta ended with status {status}")
    problems += [line for line in output.splitlines() if line.startswith(("Error", "sta: banned"))]
    count = re.search(r"^sta: (\d+) cells read", output, re.M)
    expected = sum(len(result["kept"]) for result in results)
    if not count:
        problems.append("sta printed no cell count")
    elif int(count.group(1)) != expected:
        problems.append(f"sta read {count.group(1)} cells, the copies hold {expected}")
    reported = len(re.findall(r"^Cell \S+", output, re.M))
    if reported != len(samples):
        problems.append(f"sta reported {reported} of {len(samples)} sample cells")
    return problems, int(count.group(1)) if count else 0, samples, log


def main():
    parser = argparse.ArgumentParser(description="Write Liberty copies without the banned cells.")
    parser.add_argument("--ban-list", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("liberty", nargs="+", help="Liberty files that sign-off and the ECO load")
    options = parser.parse_args()

    banned = read_ban_list(options.ban_list)
    if shutil.which("sta") is None:
        fail("sta is not on PATH, so the copies cannot be checked")
    for path in options.liberty:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    names = [os.path.basename(path) for path in options.liberty]
    if len(set(names)) != len(names):
        fail("two Liberty files share a name")
    os.makedirs(options.out_dir, exist_ok=True)
    print(f"derived Liberty: {len(options.liberty)} files, {len(banned)} cells banned")

    # Derive every file
    with ProcessPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(derive, path, os.path.join(options.out_dir, os.path.basename(path)), banned)
                   for path in options.liberty]
        results = []
        for path, future in zip(options.liberty, futures):
            try:
                results.append(future.result())
            except (OSError, EOFError) as error:
                fail(f"{path}: {error}")
            except ValueError as error:
                fail(str(error))
    for result in results:
        removed = ", ".join(result["removed"]) if result["removed"] else "none"
        print(f"  {os.path.basename(result['target']):<48} {result['cells']:3d} cells, "
              f"{len(result['removed']):2d} removed: {removed}")
    total = sum(len(result["removed"]) for result in results)
    never = sorted(banned - {name for result in results for name in result["removed"]})
    print(f"derived Liberty: {total} cell groups removed; banned cells in none of these files: "
          f"{', '.join(never) if never else 'none'}")

    # List the copies by corner and read each corner in sta
    corners = {}
    for result in results:
        match = re.search(r"_(SS|TT|FF)_", result["library"])
        corners.setdefault(match.group(1) if match else "other", []).append(result)
    failed = False
    for corner, members in sorted(corners.items()):
        with open(os.path.join(options.out_dir, f"liberty_{corner}.txt"), "w") as handle:
            handle.write("\n".join(result["target"] for result in members) + "\n")
        problems, count, samples, log = sta_check(corner, members, banned, options.out_dir)
        if problems:
            failed = True
            for problem in problems:
                print(f"  {corner}: {problem} (see {log})")
        else:
            print(f"  {corner}: sta read {len(members)} files, {count} cells, no banned cell; "
                  f"reported {' '.join(sample.split('/')[1] for sample in samples)}")
    if failed:
        fail("a derived file did not read back as expected in sta")
    print(f"PASS derived Liberty: {len(results)} files in {options.out_dir}")


if __name__ == "__main__":
    main()
