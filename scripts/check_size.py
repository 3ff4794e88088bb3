#!/usr/bin/env python3
"""Hold the finished layout's instance count to the corrected plan."""
import argparse
import re
import sys

from check_floorplan import read_settings

RING = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
FILL = ("sg13g2_fill", "sg13g2_decap")


def count_instances(def_path):
    cells = 0
    macros = 0
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            if master.startswith(RING) or master.startswith(FILL):
                continue
            if master.startswith("RM_"):
                macros += 1
            cells += 1
    if not in_components:
        sys.exit(f"FAIL  size  {def_path} has no COMPONENTS section")
    return cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, help="flow settings, whose planned_instances is the plan")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--macros", type=int, default=14)
    args = parser.parse_args()

    planned = int(read_settings(args.settings)["planned_instances"])
    cells, macros = count_instances(args.def_path)
    low = planned * (1 - args.tolerance)
    high = planned * (1 + args.tolerance)
    failed = False
    if macros != args.macros:
        print(f"FAIL  macros  {macros} macros placed, {args.macros} planned")
        failed = True
    if not low <= cells <= high:
        print(f"FAIL  size  {cells} placed instances, planned {planned} within {args.tolerance:.0%}")
        failed = True
    else:
        print(f"PASS  size  {cells} placed instances, planned {planned}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
