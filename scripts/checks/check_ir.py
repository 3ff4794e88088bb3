#!/usr/bin/env python3
"""Hold the static drop on each supply net to its share of the supply."""
import argparse
import csv
import os
import sys


def read_analysis(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL  ir  no analysis record {path}")
    with open(path) as handle:
        return dict(line.split(None, 1) for line in handle.read().splitlines() if line.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--analysis", required=True, help="folder of the power grid analysis")
    parser.add_argument("--load", type=float, default=1.25, help="load over the analysed one")
    parser.add_argument("--limit", type=float, default=0.02, help="allowed drop as a share of the supply")
    arguments = parser.parse_args()

    record = read_analysis(os.path.join(arguments.analysis, "analysis.txt"))
    supply = float(record["supply_v"])
    bar = arguments.limit * supply
    failed = False
    wires = f", wires at {record['wire_c'].strip()} C" if "wire_c" in record else ""
    print(f"static drop at {arguments.load} times the analysed load ({record['toggle_rate'].strip()} toggles per clk cycle, "
          f"corner {record['corner'].strip()}{wires}), bar {100 * arguments.limit:.1f}% of {supply:.2f} V = {1000 * bar:.1f} mV")
    for net, ideal in (("VDD", supply), ("VSS", 0.0)):
        path = os.path.join(arguments.analysis, f"voltage_{net}.csv")
        if not os.path.exists(path):
            print(f"FAIL  ir  no voltage file {path}")
            failed = True
            continue
        worst = None
        pins = 0
        with open(path) as handle:
            for row in csv.DictReader(handle):
                drop = abs(ideal - float(row["Voltage"])) * arguments.load
                pins += 1
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], row["Terminal"], float(row["X location"]), float(row["Y location"]))
        if worst is None:
            print(f"FAIL  ir  {path} holds no pin")
            failed = True
            continue
        drop, instance, terminal, x, y = worst
        verdict = "PASS" if drop <= bar else "FAIL"
        failed |= drop > bar
        print(f"{verdict}  ir  {net}  worst drop {1000 * drop:.1f} mV ({100 * drop / supply:.2f}%) at {instance}/{terminal} "
              f"({x:.1f}, {y:.1f}), {pins} pins")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
