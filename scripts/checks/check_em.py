#!/usr/bin/env python3
"""Hold supply current in every grid segment and via to the derated DC limit."""
import argparse
import collections
import csv
import os
import sys

from lef_layers import read_layers

BUCKET_UM = 20.0
TOLERANCE_UM = 0.005


class Shapes:
    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, layer, box, entry):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.buckets[(layer, i, j)].append((box, entry))

    def holding(self, layer, *points):
        x, y = points[0]
        found = []
        for box, entry in self.buckets.get((layer, int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
            if all(box[0] - TOLERANCE_UM <= px <= box[2] + TOLERANCE_UM and
                   box[1] - TOLERANCE_UM <= py <= box[3] + TOLERANCE_UM for px, py in points):
                found.append((box, entry))
        return found


def read_shapes(path):
    wires, vias, pins = Shapes(), Shapes(), Shapes()
    with open(path) as handle:
        for row in csv.DictReader(handle):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if row["kind"] in ("wire", "via_metal"):
                wires.add(row["layer"], box, row["kind"])
            elif row["kind"] == "via":
                vias.add(row["layer"], box, int(row["cuts"]))
            elif row["kind"] == "pin":
                pins.add(row["layer"], box, "pin")
            else:
                sys.exit(f"FAIL  em  unknown shape kind {row['kind']} in {path}")
    return wires, vias, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--analysis", required=True, help="folder of the power grid analysis")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--load", type=float, default=1.25, help="load over the analysed one")
    parser.add_argument("--derate", type=float, default=0.5, help="share of the LEF limit allowed")
    arguments = parser.parse_args()

    layers = read_layers(arguments.lef)
    order = list(layers)
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    cut_between = {}
    for lower, upper in zip(routing, routing[1:]):
        between = order[order.index(lower) + 1:order.index(upper)]
        cuts = [name for name in between if layers[name]["type"] == "CUT"]
        if len(cuts) != 1:
            sys.exit(f"FAIL  em  no single cut layer between {lower} and {upper}")
        cut_between[(lower, upper)] = cuts[0]

    wires, vias, pins = read_shapes(os.path.join(arguments.analysis, "shapes.csv"))
    worst = {}
    failures = []
    unmatched = []
    in_pins = 0
    judged = 0
    for net in ("VDD", "VSS"):
        path = os.path.join(arguments.analysis, f"current_{net}.csv")
        if not os.path.exists(path):
            sys.exit(f"FAIL  em  no current file {path}")
        with open(path) as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if not header or header[-1] != "Current":
                sys.exit(f"FAIL  em  {path} is not a current file")
            for row in rows:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                amps = abs(float(current)) * arguments.load
                if layer0 == layer1:
                    layer = layer0
                    found = wires.holding(layer, (x0, y0), (x1, y1))
                    if not found:
                        if pins.holding(layer, (x0, y0)) and pins.holding(layer, (x1, y1)):
                            in_pins += 1
                            continue
                        # A stripe that runs onto a pad's rail: the piece is
                        # judged at the narrower of the two shapes.
                        ends = [(wires.holding(layer, (x0, y0)), pins.holding(layer, (x1, y1))),
                                (wires.holding(layer, (x1, y1)), pins.holding(layer, (x0, y0)))]
                        found = next((wire + pin for wire, pin in ends if wire and pin), None)
                        if not found:
                            unmatched.append(row)
                            continue
                        if x0 == x1:
                            width = min(max(box[2] - box[0] for box, kind in found if kind == "pin"),
                                        max(box[2] - box[0] for box, kind in found if kind != "pin"))
                        else:
                            width = min(max(box[3] - box[1] for box, kind in found if kind == "pin"),
                                        max(box[3] - box[1] for box, kind in found if kind != "pin"))
                        found = [((0.0, 0.0, width, width), "onto a pin")]
                    if y0 == y1 and x0 != x1:
                        width = max(box[3] - box[1] for box, _ in found)
                    elif x0 == x1 and y0 != y1:
                        width = max(box[2] - box[0] for box, _ in found)
                    else:
                        width = max(min(box[2] - box[0], box[3] - box[1]) for box, _ in found)
                    limit = layers[layer]["dc_limit"] * width / 1000.0
                    where = f"{net} {layer} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um wide"
                else:
                    pair = tuple(sorted((layer0, layer1), key=order.index))
                    layer = cut_between.get(pair)
                    if layer is None:
                        unmatched.append(row)
                        continue
                    found = vias.holding(layer, (x0, y0))
                    if not found:
                        if pins.holding(layer0, (x0, y0)) and pins.holding(layer1, (x1, y1)):
                            in_pins += 1
                            continue
                        unmatched.append(row)
                        continue
                    cuts = max(entry for _, entry in found)
                    limit = layers[layer]["dc_limit"] * cuts / 1000.0
                    where = f"{net} {layer} at ({x0:.2f}, {y0:.2f}), {cuts} cuts"
                if layers[layer]["dc_limit"] is None:
                    sys.exit(f"FAIL  em  the LEF gives {layer} no DC current limit")
                judged += 1
                ratio = amps / (arguments.derate * limit)
                if ratio > worst.get(layer, (0.0, ""))[0]:
                    worst[layer] = (ratio, where, amps)
                if ratio > 1.0:
                    failures.append((ratio, where, amps))

    wires = ""
    record = os.path.join(arguments.analysis, "analysis.txt")
    if os.path.exists(record):
        with open(record) as handle:
            for line in handle:
                if line.startswith("wire_c "):
                    wires = f", wires at {line.split()[1]} C"
    print(f"{judged} grid segments and vias judged at {arguments.load} times the analysed load{wires} "
          f"against {arguments.derate:.0%} of the LEF's DC limit; {in_pins} inside pad and macro pins not judged")
    print(f"{'layer':<10} {'worst share of bar':>18}  {'current':>10}  where")
    for layer in order:
        if layer in worst:
            ratio, where, amps = worst[layer]
            print(f"{layer:<10} {ratio:>18.1%}  {amps * 1000:>8.3f} mA  {where}")
    for ratio, where, amps in sorted(failures, reverse=True)[:20]:
        print(f"over  {ratio:.1%}  {amps * 1000:.3f} mA  {where}")
    if unmatched:
        for row in unmatched[:10]:
            print("unmatched  " + ",".join(row))
        print(f"FAIL  em  {len(unmatched)} resistors of the analysis match no grid shape")
        return 1
    if not judged:
        print("FAIL  em  nothing judged")
        return 1
    if failures:
        print(f"FAIL  em  {len(failures)} segments and vias over the bar")
        return 1
    print("PASS  em  every segment and via within the bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())
