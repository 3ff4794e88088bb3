#!/usr/bin/env python3
"""Writes the pad list of a finished layout and holds it to the list that the floorplan placed."""

import argparse
import csv
import re
import sys

SUPPLY_USES = {"POWER": "power", "GROUND": "ground"}
COLUMNS = ["side", "position", "signal", "cell", "direction", "bond_x_um", "bond_y_um"]


def unescape(name):
    return name.replace("\\", "")


def lef_size(path, macro):
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    sys.exit(f"{path} has no size for {macro}")


# LAYOUT
# Only the pad ring is kept: pad cells, bond pads, the ports and the nets
# that name a bond pad. The routed DEF is read a line at a time.
def read_layout(path, bond_master):
    layout = {"pads": {}, "bonds": {}, "ports": {}, "bond_nets": {}}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            layout["die"] = [float(words[index]) for index in (2, 3, 6, 7)]
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = unescape(words[1]), words[2]
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if master == bond_master or master.startswith("sg13g2_IOPad"):
                if not placed:
                    sys.exit(f"pad {name} is not placed")
                entry = {"master": master, "x": float(placed.group(1)), "y": float(placed.group(2)),
                         "orient": placed.group(3)}
                layout["bonds" if master == bond_master else "pads"][name] = entry
        elif section == "PINS":
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = unescape(text.split()[1])
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            use = re.search(r"\+ USE (\w+)", text)
            points = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            layout["ports"][name] = {"direction": direction.group(1) if direction else "",
                                     "use": use.group(1) if use else "SIGNAL",
                                     "points": [(float(x), float(y)) for x, y in points]}
        elif section in ("NETS", "SPECIALNETS"):
            # A net's connections come first, ahead of its first '+'.
            if words[0] == "-":
                statement = [line]
            elif statement and words[0] == "(":
                statement.append(line)
            else:
                statement = []
                continue
            text = " ".join(statement).split(" + ")[0].split(";")[0]
            net = unescape(text.split()[1])
            for instance in re.findall(r"\( (IO_BOND_\S+) \S+ \)", text):
                layout["bond_nets"].setdefault(unescape(instance), set()).add(net)
            if " + " in line or line.rstrip().endswith(";"):
                statement = []
    return layout


def box(entry, size, dbu):
    width, height = size
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = entry["x"] / dbu, entry["y"] / dbu
    return left, bottom, left + width, bottom + height


# PADS
def pad_rows(layout, bond_size, pad_sizes):
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    faults = []
    rows = []
    for pad, entry in layout["pads"].items():
        bond_name = f"IO_BOND_{pad}"
        bond = layout["bonds"].get(bond_name)
        if not bond:
            faults.append(f"pad {pad} has no bond pad")
            continue
        left, bottom, right, top = box(entry, pad_sizes[entry["master"]], dbu)
        gaps = {"west": left - die[0], "east": die[2] - right, "south": bottom - die[1], "north": die[3] - top}
        side = min(gaps, key=gaps.get)
        along = (left + right) / 2 if side in ("north", "south") else (bottom + top) / 2
        bond_left, bond_bottom, bond_right, bond_top = box(bond, bond_size, dbu)
        centre = ((bond_left + bond_right) / 2, (bond_bottom + bond_top) / 2)

        # The package pin is the port whose shape sits on the bond pad's centre.
        nets = layout["bond_nets"].get(bond_name, set())
        if len(nets) != 1:
            faults.append(f"bond pad {bond_name} is on {len(nets)} nets")
            continue
        net = next(iter(nets))
        port = layout["ports"].get(net)
        if not port or not any(abs(x / dbu - centre[0]) < 1e-3 and abs(y / dbu - centre[1]) < 1e-3 for x, y in port["points"]):
            faults.append(f"no port of {net} sits on the centre of {bond_name}")
            continue
        direction = SUPPLY_USES.get(port["use"]) or {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(port["direction"], "")
        rows.append({"side": side, "along": along, "signal": net, "cell": entry["master"], "direction": direction,
                     "bond_x_um": f"{centre[0]:.1f}", "bond_y_um": f"{centre[1]:.1f}"})
    for side in ("north", "east", "south", "west"):
        for position, row in enumerate(sorted((row for row in rows if row["side"] == side), key=lambda row: row["along"]), 1):
            row["position"] = str(position)
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row["side"]], int(row["position"])))
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pad cells and the bond pad")
    parser.add_argument("--bond", default="bondpad_70x70")
    parser.add_argument("--pads", required=True, help="the list that the floorplan placed")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    layout = read_layout(arguments.def_file, arguments.bond)
    if "dbu" not in layout or "die" not in layout:
        print(f"FAIL  pad_list  {arguments.def_file} has no units or die area")
        return 1
    sizes = {}
    for lef in arguments.lef:
        text = open(lef).read()
        for macro in set(re.findall(r"^MACRO (\S+)", text, re.M)):
            if macro == arguments.bond or macro.startswith("sg13g2_IOPad"):
                sizes[macro] = lef_size(lef, macro)
    missing = ({entry["master"] for entry in layout["pads"].values()} | {arguments.bond}) - set(sizes)
    if missing:
        print(f"FAIL  pad_list  no LEF size for {', '.join(sorted(missing))}")
        return 1
    rows, faults = pad_rows(layout, sizes[arguments.bond], sizes)

    # AGAINST THE PLACED LIST
    listed = list(csv.DictReader(open(arguments.pads)))
    built = {(row["side"], row["position"]): row for row in rows}
    wanted = {(row["side"], row["position"]): row for row in listed}
    for key in sorted(set(built) | set(wanted), key=lambda key: (key[0], int(key[1]))):
        have, want = built.get(key), wanted.get(key)
        where = f"{key[0]} {key[1]}"
        if not have:
            faults.append(f"{where}: listed {want['signal']}, no pad in the layout")
        elif not want:
            faults.append(f"{where}: {have['signal']} in the layout, not listed")
        elif (have["signal"], have["cell"]) != (want["signal"], want["cell"]):
            faults.append(f"{where}: {have['signal']} on {have['cell']} in the layout, listed {want['signal']} on {want['cell']}")

    for row in rows:
        print(f"{row['side']:6} {row['position']:>3} {row['signal']:20} {row['cell']:22} {row['direction']:7} "
              f"{row['bond_x_um']:>8} {row['bond_y_um']:>8}")
    for fault in faults:
        print(f"differs  {fault}")
    if faults:
        print(f"FAIL  pad_list  {len(faults)} differences between the layout's {len(rows)} pads and the {len(listed)} of {arguments.pads}")
        return 1
    if arguments.out:
        with open(arguments.out, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=COLUMNS, extrasaction="ignore", lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        print(f"wrote {arguments.out}")
    print(f"PASS  pad_list  {len(rows)} pads in the layout as listed in {arguments.pads}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
