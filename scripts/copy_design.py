#!/usr/bin/env python3
"""Write a design description whose files lie in a patched copy."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design description to copy")
parser.add_argument("out", help="design description to write")
parser.add_argument("--folder", required=True, help="folder of the patched copy")
parser.add_argument("--move", nargs="+", required=True, choices=["rtl", "bench"],
                    help="parts whose files the copy holds")
args = parser.parse_args()

design = json.load(open(args.design))


def move(path):
    return f"{args.folder}/{path}"


# Move the RTL, or the model and bench, into the copy
if "rtl" in args.move:
    design["files"] = [move(path) for path in design["files"]]
if "bench" in args.move:
    design["bench"]["files"] = [move(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [move(path) for path in design["bench"]["inc"]]
    design["model"] = move(design["model"])

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"sources: wrote {args.out} with {', '.join(args.move)} in {args.folder}")
