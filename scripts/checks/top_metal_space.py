#!/usr/bin/env python3
"""Space beside wide TopMetal2 lines in the merged GDS.

The kit's recommended rule TM2.bR asks 5 um of space beside a TopMetal2
line wider than 5 um where the two run side by side for more than 50 um.
Sign-off's DRC did not report the core ring's two rings at 2 um on this die,
so this check reads the drawn TopMetal2 of the whole chip (pad cells and
macros included, inductor areas and fill left out, as the rule leaves them
out) and fails on every such place. Each place is printed at the middle of
the gap between the two edges.
"""

import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
NAME = "top_metal_space"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    if not layout.has_cell(arguments.top):
        print(f"FAIL  {NAME} no cell {arguments.top} in {arguments.gds}")
        return 1
    top = layout.cell(arguments.top)
    dbu = layout.dbu

    def drawn(layer):
        index = layout.find_layer(*layer)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    metal = (drawn(TOP_METAL2) - drawn(INDUCTOR)).merged()
    if metal.is_empty():
        print(f"FAIL  {NAME} no drawn TopMetal2 in {arguments.top}")
        return 1

    # The parts of a line wider than WIDE_UM are what an opening by half that
    # width leaves. A place counts where one of its two edges runs along them.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    close = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                              int(round(RUN_UM / dbu)) + 1, None)
    places = []
    for pair in close.each():
        if not any(db.Edges([edge]).interacting(wide).count() for edge in (pair.first, pair.second)):
            continue
        middle = pair.bbox().center()
        places.append(f"({middle.x * dbu:.2f}, {middle.y * dbu:.2f}) {pair.distance() * dbu:.2f} um apart "
                      f"over {min(pair.first.length(), pair.second.length()) * dbu:.1f} um")

    print(f"NOTE  {NAME} {metal.count()} TopMetal2 shapes, {wide.count()} with parts over {WIDE_UM} um wide, "
          f"{close.count()} places under {SPACE_UM} um over a run of more than {RUN_UM} um")
    if places:
        more = f" and {len(places) - 6} more" if len(places) > 6 else ""
        print(f"FAIL  {NAME} {len(places)} places beside a wide line: {'; '.join(places[:6])}{more}")
        return 1
    print(f"PASS  {NAME} every TopMetal2 line keeps {SPACE_UM} um beside a line over {WIDE_UM} um wide "
          f"where they run side by side for more than {RUN_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
