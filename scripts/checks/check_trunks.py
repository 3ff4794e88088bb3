#!/usr/bin/env python3
"""Hold the clock trunks of the routed layout to twice the minimum width."""
import argparse
import math
import os
import re
import sys

from lef_layers import read_layers, spacing_table_minimum

BUFFERS = re.compile(r"sg13g2_(buf|inv)_\d+$")
PADS = re.compile(r"sg13g2_IOPad")
PIN_ACCESS_UM = 2.0   # longest narrow piece that may join a wide trunk to a cell pin
PIN_REACH_UM = 0.5


def read_pin_shapes(paths):
    """Cell sizes and the boxes of each pin, in microns from the cell's origin."""
    sizes = {}
    shapes = {}
    macro = pin = None
    in_port = False
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "PORT":
                    in_port = True
                elif in_port and words[0] == "RECT":
                    shapes.setdefault((macro, pin), []).append(tuple(float(word) for word in words[1:5]))
                elif in_port and words[0] == "END":
                    in_port = False
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, shapes


def placed_point(x, y, width, height, orientation):
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orientation]


def pin_boxes(design, net, sizes, shapes):
    """Boxes in microns of the cell pins on a net."""
    boxes = []
    dbu = design["dbu"]
    for instance, pin in net["pins"]:
        if instance == "PIN":
            continue
        component = design["components"][instance]
        master = component["master"]
        if master not in sizes or component["at"] is None:
            continue
        width, height = sizes[master]
        origin_x, origin_y = (value / dbu for value in component["at"])
        for x0, y0, x1, y1 in shapes.get((master, pin), ()):
            corners = [placed_point(x, y, width, height, component["orient"]) for x, y in ((x0, y0), (x1, y1))]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def near(point, boxes):
    x, y = point
    return any(box[0] - PIN_REACH_UM <= x <= box[2] + PIN_REACH_UM and
               box[1] - PIN_REACH_UM <= y <= box[3] + PIN_REACH_UM for box in boxes)


def read_pin_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def statements(handle):
    """DEF statements of a section, each as a list of words, up to its END."""
    words = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END ") and not words:
            return
        words.extend(stripped.split())
        if words and words[-1] == ";":
            yield words[:-1]
            words = []
        elif stripped.endswith(";"):
            words[-1] = words[-1][:-1]
            yield words
            words = []


def parse_route(words, start, ndr_name):
    """Segments of a net's routing: layer, points and whether at the net's rule."""
    segments = []
    layer = None
    points = []
    tapered = False
    index = start
    previous = None

    def close():
        if layer and len(points) >= 2:
            for first, second in zip(points, points[1:]):
                segments.append((layer, first, second, ndr_name is not None and not tapered))

    while index < len(words):
        word = words[index]
        if word == "+":
            break
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            close()
            layer = words[index + 1]
            points = []
            tapered = False
            previous = None
            index += 2
            continue
        if word in ("TAPER",):
            tapered = True
        elif word == "TAPERRULE":
            tapered = words[index + 1] != ndr_name
            index += 1
        elif word in ("STYLE", "MASK"):
            index += 1
        elif word == "RECT":
            index += 6
        elif word == "VIRTUAL":
            index += 4
        elif word == "(":
            x, y = words[index + 1], words[index + 2]
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            points.append((x, y))
            previous = (x, y)
            closing = words.index(")", index)
            index = closing
        index += 1
    close()
    return segments


def read_def(path, routed=()):
    """Components, rules and net connections of a DEF, and the routing of the nets named in routed."""
    design = {"components": {}, "pin_nets": {}, "nets": {}, "rules": {}, "dbu": None}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "COMPONENTS":
                for item in statements(handle):
                    if item[0] != "-":
                        continue
                    entry = {"master": item[2], "at": None, "orient": "N"}
                    if "(" in item:
                        where = item.index("(")
                        entry["at"] = (int(item[where + 1]), int(item[where + 2]))
                        entry["orient"] = item[where + 4]
                    design["components"][item[1]] = entry
            elif words[0] == "NONDEFAULTRULES":
                for item in statements(handle):
                    if item[0] != "-":
                        continue
                    layers = {}
                    for index, word in enumerate(item):
                        if word == "LAYER":
                            rule = {}
                            for key in ("WIDTH", "SPACING"):
                                if key in item[index:index + 8]:
                                    rule[key] = int(item[item.index(key, index) + 1])
                            layers[item[index + 1]] = rule
                    design["rules"][item[1]] = layers
            elif words[0] in ("NETS", "SPECIALNETS"):
                special = words[0] == "SPECIALNETS"
                for item in statements(handle):
                    if item[0] != "-":
                        continue
                    name = item[1]
                    pins = []
                    index = 2
                    while index < len(item) and item[index] == "(":
                        pins.append((item[index + 1], item[index + 2]))
                        index = item.index(")", index) + 1
                    rule = None
                    if "NONDEFAULTRULE" in item:
                        rule = item[item.index("NONDEFAULTRULE") + 1]
                    segments = []
                    if name in routed and not special:
                        for position, word in enumerate(item):
                            if word in ("ROUTED", "FIXED", "COVER") and item[position - 1] == "+":
                                segments.extend(parse_route(item, position, rule))
                    if special and name in design["nets"]:
                        continue
                    design["nets"][name] = {"pins": pins, "rule": rule, "segments": segments, "special": special}
                    for instance, pin in pins:
                        if instance == "PIN":
                            design["pin_nets"][pin] = name
    if design["dbu"] is None:
        sys.exit(f"FAIL  trunks  {path} gives no units")
    return design


def trunk_nets(design, directions, port, split_um):
    """Nets from the pad of a clock port to the first branch buffers."""
    components = design["components"]
    net_of = {}
    for name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            net_of[(instance, pin)] = name
    if port not in design["pin_nets"]:
        sys.exit(f"FAIL  trunks  no port {port} in the layout")
    pads = [instance for instance, pin in design["nets"][design["pin_nets"][port]]["pins"]
            if instance != "PIN" and PADS.match(components[instance]["master"])]
    if len(pads) != 1:
        sys.exit(f"FAIL  trunks  {port} reaches {len(pads)} pad cells")
    if (pads[0], "p2c") not in net_of:
        sys.exit(f"FAIL  trunks  pad {pads[0]} of {port} drives no net")

    trunk = []
    walk = [(net_of[(pads[0], "p2c")], pads[0])]
    while walk:
        name, driver = walk.pop()
        trunk.append(name)
        buffers = []
        for instance, pin in design["nets"][name]["pins"]:
            if instance == "PIN" or instance == driver:
                continue
            master = components[instance]["master"]
            if BUFFERS.match(master) and directions.get((master, pin)) == "INPUT":
                buffers.append(instance)
        if len(buffers) == 1:
            outputs = [net_of.get((buffers[0], pin)) for pin in ("X", "Y")]
            walk.extend((net, buffers[0]) for net in outputs if net)
            continue
        # Buffers right beside the driver split the clock at the root, so the
        # walk goes on through each; buffers far from it start the branches.
        origin = components[driver]["at"]
        near = [instance for instance in buffers
                if math.dist(components[instance]["at"], origin) / design["dbu"] <= split_um]
        if len(buffers) >= 2 and len(near) == len(buffers) and len(trunk) < 8:
            for instance in buffers:
                outputs = [net_of.get((instance, pin)) for pin in ("X", "Y")]
                walk.extend((net, instance) for net in outputs if net)
    return trunk


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port, with :spacing to judge spacing too")
    parser.add_argument("--factor", type=float, default=2.0)
    parser.add_argument("--split-um", type=float, default=50.0)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.tech_lef, *arguments.cell_lef]:
        if not os.path.exists(path):
            sys.exit(f"FAIL  trunks  no file {path}")
    layers = read_layers(arguments.tech_lef)
    least_spacing = spacing_table_minimum(arguments.tech_lef)
    directions = read_pin_directions(arguments.cell_lef)
    sizes, shapes = read_pin_shapes(arguments.cell_lef)
    # The routing is read only for the trunks, in a second pass.
    design = read_def(arguments.def_file)
    trunks = {}
    for request in arguments.clock:
        port, _, judge_spacing = request.partition(":")
        trunks[request] = trunk_nets(design, directions, port, arguments.split_um)
    design = read_def(arguments.def_file, {name for trunk in trunks.values() for name in trunk})
    dbu = design["dbu"]

    failed = False
    for request, trunk in trunks.items():
        port, _, judge_spacing = request.partition(":")
        print(f"{port} trunk: {len(trunk)} nets from its pad to the first branch buffers")
        for name in trunk:
            net = design["nets"][name]
            rule = design["rules"].get(net["rule"], {}) if net["rule"] else {}
            if net["rule"] and net["rule"] not in design["rules"]:
                print(f"FAIL  trunks  {name} names rule {net['rule']}, which the layout does not define")
                failed = True
                continue
            segments = [segment for segment in net["segments"] if segment[1] != segment[2]]
            if not segments:
                print(f"FAIL  trunks  {port} {name} has no routed wire")
                failed = True
                continue
            narrow = {}
            length = {}
            narrowest = {}
            access = 0.0
            boxes = pin_boxes(design, net, sizes, shapes)
            for layer, first, second, at_rule in segments:
                least = layers[layer]["width"]
                width = (rule.get(layer, {}).get("WIDTH", 0) / dbu if at_rule else 0) or least
                span = (abs(first[0] - second[0]) + abs(first[1] - second[1])) / dbu
                length[layer] = length.get(layer, 0.0) + span
                if width < arguments.factor * least - 1e-6:
                    ends = [(point[0] / dbu, point[1] / dbu) for point in (first, second)]
                    if span <= PIN_ACCESS_UM and any(near(end, boxes) for end in ends):
                        access += span
                        continue
                    narrow[layer] = narrow.get(layer, 0.0) + span
                narrowest[layer] = min(width, narrowest.get(layer, width))
            for layer in sorted(narrowest):
                least = layers[layer]["width"]
                spacing = rule.get(layer, {}).get("SPACING", 0) / dbu
                minimum_spacing = least_spacing.get(layer, layers[layer]["spacing"])
                spacing_text = (f"spacing {spacing:.2f} um of least {minimum_spacing:.2f}" if spacing
                                else "spacing at the layer's minimum")
                line = (f"{port} {name} {layer}: {length[layer]:.1f} um, narrowest {narrowest[layer]:.2f} um "
                        f"of least {least:.2f}, {spacing_text}")
                if layer in narrow:
                    print(f"FAIL  trunks  {line}, {narrow[layer]:.1f} um under {arguments.factor:g} times the width")
                    failed = True
                elif judge_spacing and (spacing or minimum_spacing) < arguments.factor * minimum_spacing - 1e-6:
                    print(f"FAIL  trunks  {line}, spacing under {arguments.factor:g} times")
                    failed = True
                else:
                    print(f"ok    {line}")
            if access:
                print(f"note  {port} {name}: {access:.2f} um at the minimum width within {PIN_ACCESS_UM:g} um "
                      "pieces that end on a cell pin, taken as pin access")
    if failed:
        print("FAIL  trunks  some trunk wires are drawn under the bar")
        return 1
    print(f"PASS  trunks  every trunk wire at {arguments.factor:g} times the minimum width or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
