#!/usr/bin/env python3
"""Write a copy of a routed layout whose clock trunks lose their wide rule."""
import argparse
import re
import sys

import check_trunks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = check_trunks.read_def(arguments.def_file)
    directions = check_trunks.read_pin_directions(arguments.cell_lef)
    trunk = set()
    for port in arguments.clock:
        trunk.update(check_trunks.trunk_nets(design, directions, port, 50.0))
    stripped = 0
    in_nets = False
    current = None
    with open(arguments.def_file) as source, open(arguments.out, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if in_nets:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                if current in trunk and "NONDEFAULTRULE" in line:
                    line = re.sub(r"\+ NONDEFAULTRULE \S+", "", line)
                    stripped += 1
            target.write(line)
    print(f"{stripped} trunk nets of {len(trunk)} written without their rule")
    return 0 if stripped else 1


if __name__ == "__main__":
    sys.exit(main())
