#!/usr/bin/env python3
"""Standard cells of each layout stage against the synthesized netlist, by class."""

import argparse
import collections
import re
import sys

# CLASSES
# Rows of the table, in order. Cells that synthesis gave keep their name
# through the flow; the flow's own cells are told by the names that the
# commands give them.
CLASSES = [
    ("synthesis", "synthesis cells, at their synthesized size"),
    ("scan", "scan conversion of registers"),
    ("scan_upsized", "scan registers upsized by repair"),
    ("upsized", "other synthesis cells upsized by repair"),
    ("downsized", "synthesis cells downsized by repair"),
    ("removed", "synthesis cells removed by repair"),
    ("design_fanout", "design repair buffers, fanout"),
    ("design_slew", "design repair buffers, slew, load and long wires"),
    ("design_cap", "design repair buffers, capacitance"),
    ("setup_buffers", "setup repair buffers and inverters"),
    ("setup_logic", "setup repair rebuilt logic"),
    ("placement_buffers", "timing-driven placement buffers"),
    ("hold_func", "hold buffers, functional mode"),
    ("hold_shift", "hold buffers, shift mode"),
    ("tree", "clock tree buffers"),
    ("lclk_tree", "lclk trunks, feeders and gate leaves"),
    ("reset_tree", "reset tree buffers"),
    ("test_mode_tree", "test_mode pad net tree"),
    ("tie_sram", "tie cells at SRAM pins"),
    ("tie_other", "tie cells at other pins"),
    ("lockup", "scan lockup latches and their ties"),
    ("sram_diode", "antenna diodes at SRAM pins"),
    ("router_diode", "antenna diodes of the router's repair"),
]
LABELS = dict(CLASSES)

# Names that commands of the flow give new cells, first match wins.
NEW_CELL_NAMES = [
    (r"^clkbuf_", "tree"),
    (r"^lclk_", "lclk_tree"),
    (r"\.u_cell_leaf\d+$", "lclk_tree"),
    (r"^reset_tree_\d+_\d+_\d+$", "reset_tree"),
    (r"^test_mode_(root|leaf_\d+)$", "test_mode_tree"),
    (r"^scan_lockup_", "lockup"),
    (r"^sram_diode_\d+$", "sram_diode"),
    (r"^ANTENNA_\d+$", "router_diode"),
    (r"^fanout\d+$", "design_fanout"),
    (r"^load_slew\d+$", "design_slew"),
    (r"^wire\d+$", "design_slew"),
    (r"^max_cap\d+$", "design_cap"),
    (r"^rebuffer\d+$", "setup_buffers"),
    (r"^split\d+$", "setup_buffers"),
    (r"^remap\d+$", "setup_logic"),
    (r"^hold\d+$", "hold"),
]
FILL = re.compile(r"^(FILLER_|PHY_EDGE_|TAP_)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, kind = words[1], None
                elif macro and words[0] == "CLASS":
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (kind, float(words[1]) * float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[unescape(match.group(2).lstrip("\\"))] = match.group(1)
    return cells


def read_def_cells(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                cells[unescape(match.group(1))] = match.group(2)
    raise SystemExit(f"{path}: no COMPONENTS section")


def register_size(master):
    match = re.match(r"sg13g2_s?(dfrbpq?)_(\d+)$", master)
    return match.groups() if match else None


def is_tie(master):
    return master in ("sg13g2_tiehi", "sg13g2_tielo")


class Tally:
    def __init__(self):
        self.count = collections.Counter()
        self.area = collections.Counter()

    def add(self, name, area, count=1):
        self.count[name] += count
        self.area[name] += area


def classify(stage_cells, netlist, sizes, first_seen, shift_stages):
    """Returns the tally and a list of the cells that no rule attributes."""
    tally = Tally()
    unknown = []

    def area(master):
        if master not in sizes:
            unknown.append(f"master {master} has no LEF size")
            return 0.0
        return sizes[master][1]

    def counted(master):
        kind = sizes.get(master, ("", 0.0))[0] or ""
        return kind.startswith("CORE") and "SPACER" not in kind

    for name, master in netlist.items():
        if not counted(master):
            continue
        tally.add("synthesis", area(master))
        if name not in stage_cells:
            tally.add("removed", -area(master), count=-1)
            continue
        now = stage_cells[name]
        if now == master:
            continue
        before, after = register_size(master), register_size(now)
        delta = area(now) - area(master)
        if before and after and now.startswith("sg13g2_s") and not master.startswith("sg13g2_s"):
            scan_twin = f"sg13g2_s{before[0]}_{before[1]}"
            tally.add("scan", area(scan_twin) - area(master))
            if now != scan_twin:
                tally.add("scan_upsized" if area(now) > area(scan_twin) else "downsized", area(now) - area(scan_twin))
        elif delta >= 0:
            tally.add("upsized", delta)
        else:
            tally.add("downsized", delta)

    for name, master in stage_cells.items():
        if name in netlist:
            continue
        if FILL.match(name) or (master in sizes and not counted(master)):
            continue
        if is_tie(master):
            load = re.sub(r"_\d+$", "", name)
            if load in stage_cells and sizes.get(stage_cells[load], ("",))[0] == "BLOCK":
                tally.add("tie_sram", area(master))
                continue
            if load in stage_cells or load in netlist:
                tally.add("tie_other", area(master))
                continue
        found = None
        for pattern, group in NEW_CELL_NAMES:
            if re.search(pattern, name):
                found = group
                break
        if found is None:
            unknown.append(f"{name} ({master})")
            continue
        if found == "hold":
            found = "hold_shift" if first_seen.get(name) in shift_stages else "hold_func"
        tally.add(found, area(master))
    return tally, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="a stage's DEF, in flow order")
    parser.add_argument("--shift-stage", action="append", default=[],
                        help="stage whose new hold cells are shift-mode repair")
    parser.add_argument("--table", nargs="*", default=None,
                        help="stages shown in the table (default all)")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    netlist = read_netlist(args.netlist)
    if not netlist:
        raise SystemExit(f"{args.netlist}: no cells")

    stages = []
    for entry in args.stage:
        name, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"--stage {entry}: want NAME=DEF")
        stages.append((name, path))
    shown = args.table or [name for name, _ in stages]
    for name in shown:
        if name not in dict(stages):
            raise SystemExit(f"--table {name}: no such stage")

    # Stage where each new cell first stands, to tell hold repair by mode.
    first_seen = {}
    results = {}
    failed = False
    for stage, path in stages:
        cells = read_def_cells(path)
        for name in cells:
            first_seen.setdefault(name, stage)
        tally, unknown = classify(cells, netlist, sizes, first_seen, set(args.shift_stage))
        core_area = sum(sizes[master][1] for name, master in cells.items()
                        if master in sizes and sizes[master][0].startswith("CORE")
                        and "SPACER" not in sizes[master][0] and not FILL.match(name))
        core_cells = sum(1 for name, master in cells.items()
                         if master in sizes and sizes[master][0].startswith("CORE")
                         and "SPACER" not in sizes[master][0] and not FILL.match(name))
        results[stage] = (tally, core_area, core_cells)
        if unknown:
            failed = True
            print(f"FAIL  {stage}: {len(unknown)} cells fit no class, first: {', '.join(unknown[:5])}",
                  file=sys.stderr)
        total = sum(tally.area.values())
        if abs(total - core_area) > 0.01 * len(cells) ** 0.5 + 1.0:
            failed = True
            print(f"FAIL  {stage}: classes sum to {total:.1f} um2, the layout holds {core_area:.1f}",
                  file=sys.stderr)

    # TABLE
    header = ["Class"] + [f"{stage} cells" for stage in shown] + [f"{stage} um2" for stage in shown]
    rows = []
    for key, label in CLASSES:
        if not any(results[stage][0].count[key] for stage in shown):
            continue
        rows.append([label] + [f"{results[stage][0].count[key]:,}" for stage in shown]
                    + [f"{results[stage][0].area[key]:,.0f}" for stage in shown])
    rows.append(["Standard cells of the layout"] + [f"{results[stage][2]:,}" for stage in shown]
                + [f"{results[stage][1]:,.0f}" for stage in shown])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]))
    print(rule)
    print()
    print("Synthesis cells count once in the first row at their synthesized size. Scan conversion, "
          "resizing and removal are given as the area that they add or take away, so every column "
          "sums to the standard-cell area of its stage (core and antenna cells, no fill).")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
