#!/usr/bin/env python3
"""Sizes the square core for the planned utilization of a placed layout, and the die around it."""

import argparse
import math
import sys

from check_floorplan import die_side, kit_masters, number, placed_areas, read_def, read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True,
                        help="placed layout; every flow stage writes one beside its database")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pads", default="flow/pads.csv")
    parser.add_argument("--utilization", type=float, help="default: core_utilization of the settings")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    utilization = arguments.utilization or number(settings, "core_utilization")
    masters = kit_masters()
    design = read_def(arguments.def_file)
    unplaced = [name for name, entry in design["components"].items() if not entry["placed"]]
    if unplaced:
        print(f"FAIL  core_size  {len(unplaced)} instances unplaced, such as {unplaced[0]}")
        return 1
    macro_area, cell_area = placed_areas(design, masters)
    if not macro_area or not cell_area:
        print(f"FAIL  core_size  no macros or no cells placed in {arguments.def_file}")
        return 1

    # CORE
    # Rounded up to a whole micron, then as the floorplan does to whole sites
    # across and whole rows up.
    side = math.ceil(math.sqrt((macro_area + cell_area) / utilization))
    site_width = masters["sg13g2_fill_1"]["size"][0]
    row_height = masters["sg13g2_decap_4"]["size"][1]
    width = math.ceil(side / site_width - 1e-9) * site_width
    height = math.ceil(side / row_height - 1e-9) * row_height
    die = die_side(settings, masters, arguments.pads, width, height)

    print(f"macros {macro_area / 1e6:.3f} mm2, cells {cell_area / 1e6:.3f} mm2, "
          f"together {(macro_area + cell_area) / 1e6:.3f} mm2")
    print(f"core for {100 * utilization:.0f}%: {side} um square ({width:.2f} x {height:.2f} um on the grid, "
          f"{width * height / 1e6:.3f} mm2)")
    print(f"die {die} um square, {die * die:,} um2")
    print(f"settings: set core_side_um {side:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
