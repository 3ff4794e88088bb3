#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan plan."""

import argparse
import fnmatch
import collections
import csv
import math
import os
import re
import sys
import tomllib

DEF_ORIENT = {"R0": "N", "MX": "FS"}
# The kit's TM2.bR in um: space beside a line over this width, where the
# two run side by side for more than this length.
TM2_WIDE_RULE = (5.0, 5.0, 50.0)
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# SETTINGS
def read_settings(path):
    """The plain 'set NAME VALUE' lines of a Tcl settings file, braced values whole."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        name, at = match.group(1), match.end()
        if text[at] == "{":
            depth, end = 0, at
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            settings[name] = text[at + 1:end - 1]
        else:
            settings[name] = text[at:].split("\n", 1)[0].split(";#")[0].strip()
    return settings


def number(settings, name):
    return float(settings[name])


# VIEWS
def read_lef(paths):
    """Size, class and pin directions of each macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "CLASS" and not pin:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    tokens = open(path).read().split()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "tracks": set(),
              "special": {}, "unread_wires": []}
    at = 0
    section = None
    while at < len(tokens):
        word = tokens[at]
        if word == "UNITS":
            design["dbu"] = float(tokens[at + 3])
            at += 5
        elif word == "DIEAREA":
            design["die"] = [float(tokens[at + index]) for index in (2, 3, 6, 7)]
            at += 10
        elif word == "ROW":
            x, y, count, step = float(tokens[at + 3]), float(tokens[at + 4]), int(tokens[at + 7]), float(tokens[at + 11])
            design["rows"].append((x, y, x + count * step))
            at += 14
        elif word == "TRACKS":
            design["tracks"].add(tokens[at + 8])
            at += 10
        elif word in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS") and tokens[at + 2] == ";":
            section = word
            at += 3
        elif word == "END" and tokens[at + 1] == section:
            section = None
            at += 2
        elif section and word == "-":
            end = at
            while tokens[end] != ";":
                end += 1
            record = tokens[at + 1:end]
            at = end + 1
            if section == "COMPONENTS":
                entry = {"master": record[1], "placed": False}
                for index, item in enumerate(record):
                    if item in ("PLACED", "FIXED"):
                        entry.update(placed=True, x=float(record[index + 2]), y=float(record[index + 3]),
                                     orient=record[index + 5])
                design["components"][unescape(record[0])] = entry
            elif section == "PINS":
                entry = {"net": unescape(record[3])}
                for index, item in enumerate(record):
                    if item in ("PLACED", "FIXED") and "x" not in entry:
                        entry.update(x=float(record[index + 2]), y=float(record[index + 3]))
                design["pins"][unescape(record[0])] = entry
            elif section in ("NETS", "SPECIALNETS"):
                pins = []
                index = 1
                while index < len(record) and record[index] == "(":
                    if record[index + 1] != "*":
                        pins.append((unescape(record[index + 1]), unescape(record[index + 2])))
                    index += 4
                design["nets"].setdefault(unescape(record[0]), []).extend(pins)
                if section == "SPECIALNETS":
                    special_wires(design, unescape(record[0]), record[index:])
            elif section == "BLOCKAGES" and record[0] == "PLACEMENT" and not {"PARTIAL", "SOFT"} & set(record):
                # Partial and soft blockages steer global placement only.
                rect = record[record.index("RECT") + 1:]
                values = [float(item) for item in rect if re.fullmatch(r"-?\d+(\.\d+)?", item)]
                design["blockages"].append(values[:4])
        else:
            at += 1
    return design


def special_wires(design, net, record):
    """The rectangles of a special net's paths, in DEF units, by layer. A
    path in a form that this reader does not take is kept as unread."""
    at = 0
    while at < len(record):
        if record[at] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            at += 1
            continue
        layer, width = record[at + 1], record[at + 2]
        at += 3
        if record[at:at + 2] == ["+", "SHAPE"]:
            at += 3
        points = []
        unread = not width.isdigit()
        while at < len(record) and record[at] not in ("ROUTED", "FIXED", "COVER", "NEW", "+"):
            if record[at] == "(":
                close = record.index(")", at)
                coords = record[at + 1:close]
                if len(coords) != 2:
                    unread = True
                else:
                    previous = points[-1] if points else (None, None)
                    point = [previous[axis] if value == "*" else float(value) for axis, value in enumerate(coords)]
                    unread |= None in point
                    points.append(tuple(point))
                at = close + 1
            elif record[at] in ("RECT", "POLYGON", "MASK", "VIRTUAL"):
                unread = True
                at += 1
            else:
                at += 1  # a via at the last point
        if unread:
            design["unread_wires"].append(f"{net} on {layer}")
            continue
        half = int(width) / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 == x1:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                design["unread_wires"].append(f"{net} on {layer} (a slanted path)")
                continue
            design["special"].setdefault(layer, []).append((net, rect))


def close_beside_wide(rects, dbu, space, wide, run):
    """Pairs of separate shapes on one layer closer than space where one is
    wider than wide and they run side by side for more than run (all in um):
    the kit's wide-metal spacing rule. Shapes that touch count as one."""
    boxes = [[value / dbu for value in rect] for _, rect in rects]
    group = list(range(len(boxes)))

    def root(index):
        while group[index] != index:
            group[index] = group[group[index]]
            index = group[index]
        return index

    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first], boxes[second]
            if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                group[root(first)] = root(second)
    found = []
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            if root(first) == root(second):
                continue
            a, b = boxes[first], boxes[second]
            if max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) <= wide:
                continue
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            # the middle of the gap between the two
            middle = ((max(a[0], b[0]) + min(a[2], b[2])) / 2, (max(a[1], b[1]) + min(a[3], b[3])) / 2)
            if overlap_y > run and overlap_x < 0 and -overlap_x < space:
                found.append((rects[first][0], rects[second][0], -overlap_x, overlap_y, middle))
            elif overlap_x > run and overlap_y < 0 and -overlap_y < space:
                found.append((rects[first][0], rects[second][0], -overlap_y, overlap_x, middle))
    return found


# SIZES
def placed_areas(design, masters):
    """Macro and standard-cell area placed, without fill and decap."""
    macro_area = cell_area = 0.0
    for entry in design["components"].values():
        kind = masters[entry["master"]]["class"]
        width, height = masters[entry["master"]]["size"]
        if kind == "BLOCK":
            macro_area += width * height
        elif kind == "CORE" and not entry["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    return macro_area, cell_area


def die_side(settings, masters, pads_path, core_width, core_height):
    """The die around a core, as the floorplan draws it: seal ring, bond pads,
    pad cells and the gap for the core ring, or the least ring that holds the
    most pads on one side."""
    io_offset = number(settings, "seal_ring_um") + number(settings, "bondpad_um")
    most_pads = max(collections.Counter(row["side"] for row in csv.DictReader(open(pads_path))).values())
    ring_die = 2 * (io_offset + masters["sg13g2_Corner"]["size"][0]) + most_pads * masters["sg13g2_IOPadIn"]["size"][0]
    core_die = max(core_width, core_height) + 2 * (io_offset + number(settings, "pad_depth_um") + number(settings, "ring_gap_um"))
    return math.ceil(max(ring_die, core_die) - 1e-9)


def kit_masters():
    lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    return read_lef([os.path.join(lef_folder, name) for name in sorted(os.listdir(lef_folder)) if name.endswith(".lef")])


# OPEN ITEMS
# A row of the pending list is a key NAME:CHECK:ITEM, with * allowed in NAME
# and ITEM, and its reason.
def pending_reason(path, name, check, item):
    if not path or not name:
        return None
    for line in open(path):
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        parts = fields[0].split(":")
        if len(parts) == 3 and parts[1] == check and fnmatch.fnmatchcase(name, parts[0]) \
                and fnmatch.fnmatchcase(item, parts[2]):
            return fields[1].strip() if len(fields) > 1 else ""
    return None


# CHECKS
class Checks:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:12} {text}")
        self.failed += not ok


def box(design, masters, name):
    entry = design["components"][name]
    dbu = design["dbu"]
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["x"] / dbu, entry["y"] / dbu
    return x, y, x + width, y + height


def overlaps(first, second, slack=1e-3):
    return (first[0] < second[2] - slack and second[0] < first[2] - slack
            and first[1] < second[3] - slack and second[1] < first[3] - slack)


def inside(point, area):
    return area[0] < point[0] < area[2] and area[1] < point[1] < area[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--pending", help="open items; a die goal listed there is reported open, not failed")
    parser.add_argument("--name", help="the sign-off configuration's name, the first part of a pending key")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    limits = tomllib.load(open(arguments.limits, "rb"))
    masters = kit_masters()
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    checks = Checks()
    components = design["components"]
    unplaced = [name for name, entry in components.items() if not entry["placed"]]
    checks.item(not unplaced, "placed", f"{len(components) - len(unplaced)} of {len(components)} instances placed")
    if unplaced:
        return 1

    # UTILIZATION
    # As the plan defines it: macros and standard cells over the core.
    core = [min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu,
            max(row[2] for row in design["rows"]) / dbu, max(row[1] for row in design["rows"]) / dbu]
    row_height = masters["sg13g2_decap_4"]["size"][1]
    core[3] += row_height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area, cell_area = placed_areas(design, masters)
    utilization = (macro_area + cell_area) / core_area
    print(f"NOTE  {'utilization':12} {100 * utilization:.1f}% of the core (macros {macro_area / 1e6:.3f} mm2, "
          f"cells {cell_area / 1e6:.3f} mm2), plan {100 * number(settings, 'core_utilization'):.0f}% at RTL freeze")

    # OUTLINE
    # The core is the stated outline to within one site and one row, the die
    # is the core with the pad ring, its gap and the seal ring around it (or
    # the least that holds the pads), and it lies inside the limits' goal on
    # its area.
    side = number(settings, "core_side_um")
    site_width = masters["sg13g2_fill_1"]["size"][0]
    die = [value / dbu for value in design["die"]]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    planned_die = die_side(settings, masters, arguments.pads, core[2] - core[0], core[3] - core[1])
    goal = next((entry for entry in limits.get("goal", []) if entry.get("figure") == "die_area_um2"), None)
    faults = []
    if not (0 <= core[2] - core[0] - side < site_width and 0 <= core[3] - core[1] - side < row_height):
        faults.append(f"core is {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, outline {side:.1f} um")
    if abs(die[2] - die[0] - planned_die) > 1e-3 or abs(die[3] - die[1] - planned_die) > 1e-3:
        faults.append(f"die is {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, the core and ring give {planned_die:.0f} um")
    if goal is None:
        faults.append("the limits hold no goal on die_area_um2")
    elif not goal.get("min", 0) <= die_area <= goal.get("max", math.inf):
        miss = f"die area {die_area:,.0f} um2 outside {goal.get('min', 0):,} to {goal.get('max', math.inf):,}"
        reason = pending_reason(arguments.pending, arguments.name, "goals", "die_area_um2")
        if reason is None:
            faults.append(miss)
        else:
            print(f"OPEN  {'die goal':12} {miss} [open: {reason}]")
    checks.item(not faults, "outline", "; ".join(faults) or
                f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, die {die[2] - die[0]:.0f} um square "
                f"({die_area:,.0f} um2)")

    # MACROS
    banks = sorted((name for name, entry in components.items() if entry["master"] == settings["bank_master"]),
                   key=lambda name: (components[name]["x"], components[name]["y"]))
    contexts = [name for name, entry in components.items() if entry["master"] == settings["context_master"]]
    checks.item(len(banks) == 12 and len(contexts) == 2, "macros", f"{len(banks)} banks and {len(contexts)} context SRAMs")
    columns = collections.defaultdict(list)
    for name in banks:
        columns[components[name]["x"]].append(name)
    street = number(settings, "bank_street_um")
    faults = []
    if len(columns) != 2 or any(len(members) != 6 for members in columns.values()):
        faults.append(f"banks stand in {len(columns)} columns of {[len(members) for members in columns.values()]}")
    for members in columns.values():
        members.sort(key=lambda name: components[name]["y"])
        for pair in range(len(members) // 2):
            lower, upper = members[2 * pair], members[2 * pair + 1]
            if components[lower]["orient"] != DEF_ORIENT["MX"] or components[upper]["orient"] != DEF_ORIENT["R0"]:
                faults.append(f"pair {lower} / {upper} is {components[lower]['orient']} / {components[upper]['orient']}, not MX below R0")
            gap = box(design, masters, upper)[1] - box(design, masters, lower)[3]
            if not street <= gap <= 1.1 * street:
                faults.append(f"street above {lower} is {gap:.1f} um, planned {street:.0f}")
    if len(columns) == 2:
        west, east = sorted(columns)
        spine = east / dbu - box(design, masters, columns[west][0])[2]
        if abs(spine - number(settings, "bank_spine_um")) > 0.05 * number(settings, "bank_spine_um"):
            faults.append(f"spine is {spine:.1f} um, planned {settings['bank_spine_um']}")
    stacked = sorted(contexts, key=lambda name: components[name]["y"])
    for name in stacked:
        if components[name]["orient"] != DEF_ORIENT["R0"]:
            faults.append(f"context SRAM {name} is {components[name]['orient']}, its pins must face south")
    if len(stacked) == 2:
        lower, upper = (box(design, masters, name) for name in stacked)
        middle = (core[0] + core[2]) / 2
        if abs(lower[0] - upper[0]) > 0.01 or abs((lower[0] + lower[2]) / 2 - middle) > 1.0:
            faults.append("context SRAMs are not stacked in the middle of the core")
        edge = core[3] - upper[3]
        if abs(edge - number(settings, "context_edge_street_um")) > row_height:
            faults.append(f"upper context SRAM stands {edge:.1f} um below the core edge")
    checks.item(not faults, "orientation", "; ".join(faults) or "bank pairs MX below R0 with their streets, spine and context stack as planned")

    # KEEP-OUTS
    halo = number(settings, "macro_halo_um")
    keep_outs = [(name, [left - halo, bottom - halo, right + halo, top + halo])
                 for name in banks + contexts for left, bottom, right, top in [box(design, masters, name)]]
    keep_outs += [(f"channel {index}", [value / dbu for value in rect]) for index, rect in enumerate(design["blockages"])]
    # Rows are the legal places, so none may reach into a keep-out. A global
    # placement still lets cells overlap obstacles by its final overflow, so
    # cells are held to the keep-outs only once they sit on rows.
    blocked_rows = [row for row in design["rows"]
                    if any(overlaps((row[0] / dbu, row[1] / dbu, row[2] / dbu, row[1] / dbu + row_height), area)
                           for _, area in keep_outs)]
    row_places = {row[1] for row in design["rows"]}
    legal = all(entry["y"] in row_places for entry in components.values() if masters[entry["master"]]["class"] == "CORE")
    intruders = []
    for name, entry in components.items():
        if masters[entry["master"]]["class"] != "CORE":
            continue
        left, bottom, right, top = box(design, masters, name)
        centre = ((left + right) / 2, (bottom + top) / 2)
        intruders += [(name, owner) for owner, area in keep_outs if inside(centre, area)]
    text = (f"{len(blocked_rows)} rows reach into a macro halo or channel, {len(design['blockages'])} blockages; "
            f"{len(intruders)} {'legal' if legal else 'globally placed'} cells inside one")
    if intruders:
        text += f", such as {intruders[0][0]} in {intruders[0][1]}"
    checks.item(not blocked_rows and len(design["blockages"]) >= len(banks) + len(contexts) + 4 and (not legal or not intruders),
                "keep-outs", text)

    # PADS
    pad_of_net = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance != "PIN" and components[instance]["master"].startswith("sg13g2_IOPad"):
                pad_of_net[net] = instance

    def side_of(name):
        left, bottom, right, top = box(design, masters, name)
        gaps = {"west": left - die[0], "east": die[2] - right, "south": bottom - die[1], "north": die[3] - top}
        return min(gaps, key=gaps.get), ((left + right) / 2 if min(gaps, key=gaps.get) in ("north", "south") else (bottom + top) / 2)

    rows = list(csv.DictReader(open(arguments.pads)))
    faults = []
    along = collections.defaultdict(list)
    supplies = collections.Counter()
    for row in rows:
        if row["signal"] in ("VDD", "VSS", "IOVDD", "IOVSS"):
            supplies[(row["side"], row["cell"])] += 1
            continue
        pin = design["pins"].get(row["signal"])
        pad = pad_of_net.get(pin["net"]) if pin else None
        if not pad:
            faults.append(f"{row['signal']} has no pad")
            continue
        side, place = side_of(pad)
        if side != row["side"] or components[pad]["master"] != row["cell"]:
            faults.append(f"{row['signal']} is on a {components[pad]['master']} on the {side}, listed {row['cell']} on the {row['side']}")
        pin_side = min({"west": pin["x"] / dbu, "east": die[2] - pin["x"] / dbu, "south": pin["y"] / dbu,
                        "north": die[3] - pin["y"] / dbu}.items(), key=lambda item: item[1])[0]
        if pin_side != row["side"]:
            faults.append(f"pin {row['signal']} is on the {pin_side}, listed on the {row['side']}")
        along[row["side"]].append((int(row["position"]), place, row["signal"]))
    for side, entries in along.items():
        entries.sort()
        places = [place for _, place, _ in entries]
        if places != sorted(places):
            faults.append(f"{side} pads are out of the listed order")
    found = collections.Counter()
    for name, entry in components.items():
        if entry["master"] in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
            found[(side_of(name)[0], entry["master"])] += 1
    if found != supplies:
        faults.append(f"supply pads by side {dict(found)} differ from the list {dict(supplies)}")
    checks.item(not faults, "pads", "; ".join(faults[:5]) or f"{len(rows)} pads and their pins on the listed sides, in the listed order")

    # SCAN CHAINS
    drivers, loads = {}, collections.defaultdict(list)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            direction = masters[components[instance]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    pin_net = {name: entry["net"] for name, entry in design["pins"].items()}
    port_of_net = {entry["net"]: name for name, entry in design["pins"].items()}
    lockup = settings["lockup_cell"]

    def clock_roots(net):
        """The ports whose clock reaches a net through gates, buffers, inverters and clock selects."""
        if net not in drivers:
            return set()
        source, _ = drivers[net]
        master = components[source]["master"]
        if master.startswith("sg13g2_IOPad"):
            return {port_of_net.get(net_of.get((source, "pad")))}
        if master.startswith("sg13g2_mux2"):
            return clock_roots(net_of.get((source, "A0"))) | clock_roots(net_of.get((source, "A1")))
        return clock_roots(net_of.get((source, "CLK" if master == "sg13g2_slgcp_1" else "A")))

    def reached(net, inverted=False, depth=0):
        """The pins that a net reaches through buffers and inverters, with the parity of the way."""
        found = []
        for instance, pin in loads.get(net, ()):
            master = components[instance]["master"]
            if master.startswith("sg13g2_buf") and depth < 64:
                found += reached(net_of.get((instance, "X")), inverted, depth + 1)
            elif master.startswith("sg13g2_inv") and depth < 64:
                found += reached(net_of.get((instance, "Y")), not inverted, depth + 1)
            else:
                found.append((instance, pin, inverted))
        return found

    shift_clocks = settings["shift_clocks"].split()
    heads = re.findall(r"(\d+)\s+\{(\S+)\s+(\S+)\}", settings["scan_heads"])
    scan_masters = set(settings["scan_swap"].split()[1::2])
    chain_counts = {}
    faults = []
    visited = set()
    for chain, head_port, tail_port in heads:
        counts = collections.Counter()
        pad = pad_of_net.get(pin_net.get(head_port))
        tail_pad = pad_of_net.get(pin_net.get(tail_port))
        firsts = [instance for instance, pin, inverted in reached(net_of.get((pad, "p2c"))) if pin == "D" and not inverted]
        if len(firsts) != 1 or not tail_pad:
            faults.append(f"chain {chain} has no single register behind {head_port}")
            continue
        register = firsts[0]
        while True:
            visited.add(register)
            if components[register]["master"] != lockup:
                roots = clock_roots(net_of.get((register, "CLK"))) & set(shift_clocks)
                counts[roots.pop() if len(roots) == 1 else "unknown"] += 1
            targets = reached(net_of.get((register, "Q")))
            if (tail_pad, "c2p", False) in targets:
                break
            followers = [instance for instance, pin, inverted in targets if not inverted
                         and (pin == "SCD" or (pin == "D" and components[instance]["master"] == lockup))]
            if len(followers) != 1 or followers[0] in visited:
                faults.append(f"chain {chain} breaks after {register}")
                break
            register = followers[0]
        chain_counts[chain] = counts
    scan_registers = sum(1 for entry in components.values() if entry["master"] in scan_masters)
    in_chains = sum(1 for name in visited if components[name]["master"] in scan_masters)
    spread = {clock: max(counts[clock] for counts in chain_counts.values()) - min(counts[clock] for counts in chain_counts.values())
              for clock in shift_clocks} if chain_counts else {}
    if len(heads) != int(number(settings, "scan_chain_count")):
        faults.append(f"{len(heads)} chain ends listed")
    if in_chains != scan_registers:
        faults.append(f"{in_chains} of {scan_registers} scan registers are in a chain")
    unbalanced = [f"{clock} by {value}" for clock, value in spread.items() if value > 1]
    if unbalanced:
        faults.append("chains differ " + ", ".join(unbalanced))
    lengths = " ".join(f"{chain}:" + "/".join(str(counts[clock]) for clock in shift_clocks) for chain, counts in chain_counts.items())
    checks.item(not faults, "scan", "; ".join(faults[:5]) + ("; " if faults else "")
                + f"registers by {'/'.join(shift_clocks)} in each chain {lengths}")

    # PORT REGISTERS
    # Each link lane register stands on the outermost row or site in front of its pad.
    def source_register(net, depth=0):
        source = drivers.get(net)
        if not source or depth > 64:
            return None
        master = components[source[0]]["master"]
        if master.startswith(("sg13g2_buf", "sg13g2_inv")):
            return source_register(net_of.get((source[0], "A")), depth + 1)
        return source[0]

    reach = number(settings, "ring_gap_um") + 3 * row_height
    faults = []
    checked = 0
    for row in rows:
        lane = re.match(r"(host|drive)_(rx|tx)_", row["signal"])
        if not lane:
            continue
        pad = pad_of_net.get(pin_net.get(row["signal"]))
        if lane.group(2) == "rx":
            found = [instance for instance, pin, inverted in reached(net_of.get((pad, "p2c"))) if pin == "D"]
            register = found[0] if len(found) == 1 else None
        else:
            register = source_register(net_of.get((pad, "c2p")))
        if not register:
            faults.append(f"{row['signal']} has no single lane register")
            continue
        left, bottom, right, top = box(design, masters, register)
        pad_box = box(design, masters, pad)
        middle = ((left + right) / 2, (bottom + top) / 2)
        pad_middle = ((pad_box[0] + pad_box[2]) / 2, (pad_box[1] + pad_box[3]) / 2)
        across, along = (0, 1) if row["side"] in ("west", "east") else (1, 0)
        gap = min(abs(middle[across] - pad_box[across]), abs(middle[across] - pad_box[across + 2]))
        if gap > reach or abs(middle[along] - pad_middle[along]) > (pad_box[along + 2] - pad_box[along]) / 2:
            faults.append(f"{register} stands {gap:.0f} um from its pad {pad}")
        checked += 1
    checks.item(not faults, "registers", "; ".join(faults[:3]) or f"{checked} link lane registers in front of their pads")

    # ROUTING LAYERS
    top_layer = limits.get("routing", {}).get("top_layer", LAYER_ORDER[-1])
    faults = []
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name].split("-")
        if LAYER_ORDER.index(low) < LAYER_ORDER.index("Metal2") or LAYER_ORDER.index(high) > LAYER_ORDER.index(top_layer):
            faults.append(f"{name} {settings[name]} leave Metal2 to {top_layer}")
        missing = [layer for layer in LAYER_ORDER[LAYER_ORDER.index(low):LAYER_ORDER.index(high) + 1] if layer not in design["tracks"]]
        if missing:
            faults.append(f"no tracks on {', '.join(missing)}")
    checks.item(not faults, "layers", "; ".join(faults) or f"signals on {settings['signal_layers']}, within Metal2 to {top_layer}, with tracks")

    # SUPPLY WIRES ON TOPMETAL2
    # The kit's recommended rule TM2.bR: 5 um beside a TopMetal2 line wider
    # than 5 um where the two run side by side for more than 50 um. The core
    # ring's two rings and the pad joins are such lines.
    wires = design["special"].get("TopMetal2", [])
    close = close_beside_wide(wires, dbu, *TM2_WIDE_RULE)
    faults = [f"{first} and {second} {gap:.2f} um apart over {length:.1f} um at ({x:.2f}, {y:.2f})"
              for first, second, gap, length, (x, y) in close]
    faults += [f"unread path of {wire}" for wire in design["unread_wires"]]
    if not wires:
        faults.append("no supply wire on TopMetal2")
    checks.item(not faults, "wide_space", "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
                or f"{len(wires)} supply wires on TopMetal2 keep {TM2_WIDE_RULE[0]} um beside those over {TM2_WIDE_RULE[1]} um wide")

    print(f"{checks.failed} of the floorplan checks failed" if checks.failed else "floorplan checks passed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
