import argparse
import re
import resource
import sys
import time
from collections import Counter

import klayout.db as db


def peak_mb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024


def log(step, start):
    print(f"stream: {step} in {time.time() - start:.1f} s, peak {peak_mb():.0f} MB", flush=True)


def def_summary(path):
    """Component count, and the vias that the routing of the DEF places."""
    components = None
    vias = set()
    via_use = re.compile(r"\)\s+([A-Za-z_][\w\[\]\.$-]*)\s*(?:N|S|E|W|FN|FS|FE|FW)?\s*$")
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                components = int(words[1])
            elif words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                for chunk in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER", line):
                    found = via_use.search(chunk.strip().rstrip(";").strip())
                    if found:
                        vias.add(found.group(1))
    return components, vias


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CELL LIBRARIES
start = time.time()
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
log("cell libraries read", start)

# DEF
# LEF paths are given absolute and read here, not taken from a technology
# file, whose relative paths would resolve against the DEF's folder and drop
# the signal vias with a bare warning.
start = time.time()
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.lef_files = args.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.map_file = args.map
config.macro_layouts = libraries
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
log("DEF read", start)

# CHECKS
start = time.time()
faults = []
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} after reading the DEF")

components, used_vias = def_summary(args.def_file)
masters = Counter(instance.cell.name for instance in top.each_inst())
placed = sum(count for name, count in masters.items() if not name.startswith(config.via_cellname_prefix))
if components is None or placed != components:
    faults.append(f"{placed} instances in the GDS for {components} DEF components")

for name in sorted(masters):
    cell = layout.cell(name)
    if cell.is_ghost_cell() or cell.bbox().empty():
        faults.append(f"cell {name} is missing or empty ({masters[name]} instances)")

for via in sorted(used_vias):
    cell = layout.cell(config.via_cellname_prefix + via)
    if cell is None or cell.bbox().empty():
        faults.append(f"via {via} of the routing has no geometry")
log(f"checked {placed} instances of {len(masters)} cells and {len(used_vias)} vias", start)

for fault in faults:
    print(f"stream: ERROR {fault}", flush=True)
if faults:
    sys.exit(1)

# WRITE
start = time.time()
layout.write(args.out)
log(f"wrote {args.out}", start)
