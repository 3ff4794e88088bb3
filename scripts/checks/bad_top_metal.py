#!/usr/bin/env python3
"""Bad input for the TopMetal2 space check: the chip's drawn TopMetal2,
flattened into a GDS of its own, with a 10 um line (the core ring's width)
drawn 2 um inside the inner core ring along the south edge, as the two rings
stood before they were drawn 5 um apart."""

import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
GAP_UM = 2.0
WIDTH_UM = 10.0
LENGTH_UM = 500.0


def core_corner(path):
    """Lower left corner of the rows in the DEF, in its units."""
    xs, ys = [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "COMPONENTS":
                break
            if words and words[0] == "ROW":
                xs.append(int(words[3]))
                ys.append(int(words[4]))
    if not xs:
        sys.exit(f"no ROW in {path}")
    return min(xs), min(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layout.find_layer(*TOP_METAL2))).merged()

    # The inner ring's upper edge: the highest TopMetal2 below the core's
    # south edge, just inside the core's west end.
    core_x, core_y = core_corner(arguments.def_file)
    left = core_x + int(round(100 / dbu))
    right = left + int(round(LENGTH_UM / dbu))
    below = metal & db.Region(db.Box(left, core_y - int(round(30 / dbu)), right, core_y))
    if below.is_empty():
        sys.exit("no core ring below the core's south edge")
    bottom = below.bbox().top + int(round(GAP_UM / dbu))
    line = db.Box(left, bottom, right, bottom + int(round(WIDTH_UM / dbu)))
    if not (metal & db.Region(line.enlarged(int(round(GAP_UM / 2 / dbu))))).is_empty():
        sys.exit("the bad line would touch other TopMetal2")

    out = db.Layout()
    out.dbu = dbu
    cell = out.create_cell(arguments.top)
    layer = out.layer(*TOP_METAL2)
    cell.shapes(layer).insert(metal)
    cell.shapes(layer).insert(line)
    out.write(arguments.out)
    print(f"bad input: a {WIDTH_UM} um line {GAP_UM} um above the ring at y {below.bbox().top * dbu:.2f} um, "
          f"x {left * dbu:.2f} to {right * dbu:.2f} um")


if __name__ == "__main__":
    main()
