#!/usr/bin/env python3
"""Writes the frozen check's list of cells that the functional ECO removed into the sign-off configuration.

The list is generated: it comes from the ECO stage's report of removed cells
and stands between the two marker lines of the configuration.
"""
import argparse
import re

BEGIN = "# BEGIN REMOVED CELLS (scripts/eco/frozen_except.py)"
END = "# END REMOVED CELLS"

parser = argparse.ArgumentParser()
parser.add_argument("--removed", required=True, help="the ECO stage's report of removed cells")
parser.add_argument("--config", required=True)
parser.add_argument("--check", action="store_true", help="only compare, and fail on a difference")
args = parser.parse_args()

names = []
for line in open(args.removed):
    words = line.split()
    if words:
        names.append(words[0].replace("\\", ""))
block = [BEGIN, "except = ["]
block += [f'  "{name}",' for name in sorted(names)]
block += ["]", END]

text = open(args.config).read()
pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
if not pattern.search(text):
    raise SystemExit(f"{args.config} has no marker lines for the removed cells")
updated = pattern.sub(lambda _: "\n".join(block), text)
if args.check:
    if updated != text:
        raise SystemExit(f"FAIL  the removed cells in {args.config} differ from {args.removed}")
    print(f"PASS  {len(names)} removed cells listed in {args.config}")
else:
    open(args.config, "w").write(updated)
    print(f"{len(names)} removed cells written to {args.config}")
