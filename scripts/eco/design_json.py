#!/usr/bin/env python3
"""Writes the design description of the patched sources: RTL and bench files read from the copy."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--src", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def patched(path):
    if path.startswith(("rtl/", "tb/")) or path in ("rtl", "tb"):
        copy = os.path.join(args.src, path)
        if not os.path.exists(copy):
            raise SystemExit(f"{copy} is missing from the patched sources")
        return copy
    return path


design["files"] = [patched(path) for path in design["files"]]
design["inc"] = [patched(path) for path in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [patched(path) for path in bench["files"]]
bench["inc"] = [patched(path) for path in bench.get("inc", [])]
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
