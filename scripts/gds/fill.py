import argparse
import resource
import time

import klayout.db as db

FILL_DATATYPE = 22
TEXT_LAYER = db.LayerInfo(63, 0)

# FILL PATTERNS
# Sizes in um. Keep-out margins follow the kit's rules AFil.c, GFil.d,
# MFil.c, TM1Fil.c and TM2Fil.c, rounded up, Seal.b at the ring and Pad.d1R
# at the bond pads.
TOP_METAL_LAYERS = {"TopMetal1": 126, "TopMetal2": 134}
ACTIV = 1
GATPOLY = 5
SEAL_MARGIN = 5.0
PAD_MARGIN_FEOL = 11.2
FEOL_MARGIN = 1.1
METAL_MARGIN = 0.5
TOP_METAL_MARGIN = 3.1

# Activ and GatPoly share one tile, side by side 1.1 um apart, so that no
# poly filler crosses an Activ filler.
FEOL_STEP = (10.0, 5.0)
FEOL_SHAPES = {ACTIV: (0.0, 0.0, 4.6, 4.55), GATPOLY: (5.75, 0.45, 8.85, 4.6)}

# A metal tile holds one coarse square, or four fine ones where the coarse
# square would touch the design. Both keep their spacing to the squares of
# the neighbouring tiles by construction. Metal1 is filled only outside the
# rows, and the SRAMs and pad cells take much of Metal2 and Metal3, so these
# three layers get the denser pattern to reach their global density. Metal5
# takes it too, since the north window over the context SRAMs and the pad
# ring stayed under its coverage minimum.
METAL_STEP = 5.0
METAL_PATTERNS = {
    "sparse": {"coarse": 3.2, "fine": 1.6, "offset": 2.4},
    "dense": {"coarse": 4.0, "fine": 2.0, "offset": 2.5},
}

# Routed wires leave few gaps for a whole tile on Metal2 and Metal3 over
# the rows, which kept the rows north of the banks under the window minimum.
# What the tiles leave free on these layers is cut by a mesh of 4.58 um
# cells, 0.42 um apart, and opened to the 1 um minimum fill width.
GAP_MESH = 4.58
GAP_WIDTH = 1.0
GAP_SPACE = 0.42
GAP_TILE = 500.0
GAP_THREADS = 2
METAL_LAYERS = {"Metal1": (8, "dense", False), "Metal2": (10, "dense", True),
                "Metal3": (30, "dense", True), "Metal4": (50, "sparse", False),
                "Metal5": (67, "dense", False)}

TOP_METAL_STEP = (8.1, 13.1)
TOP_METAL_BOX = (0.0, 0.0, 5.0, 10.0)


def peak_mb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024


def cpu_s():
    usage = resource.getrusage(resource.RUSAGE_SELF)
    return usage.ru_utime + usage.ru_stime


def log(step, start):
    print(f"fill: {step} in {time.time() - start:.1f} s ({cpu_s():.0f} s CPU so far), "
          f"peak {peak_mb():.0f} MB", flush=True)


def read_rows(path):
    """Row boxes from the DEF header, whose distance units match the layout's."""
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "COMPONENTS":
                break
            if words and words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                sites, step = int(words[7]), int(words[11])
                rows.append((x, y, x + sites * step))
    heights = sorted({row[1] for row in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    region = db.Region()
    for left, bottom, right in rows:
        region.insert(db.Box(left, bottom, right, bottom + pitch))
    return region


def um(value, dbu):
    return int(round(value / dbu))


def box_um(coords, dbu):
    return db.Box(*(um(value, dbu) for value in coords))


parser = argparse.ArgumentParser()
parser.add_argument("--in", dest="source", required=True)
parser.add_argument("--seal", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYOUT
start = time.time()
layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
dbu = layout.dbu
log("layout read", start)

# SEAL RING
# The ring's shapes go flat into the top cell, which must stay the design's
# own. Its registration labels are left out, so that no text lands in LVS.
start = time.time()
seal_layout = db.Layout()
seal_layout.read(args.seal)
seal_top = seal_layout.top_cell()
for index in seal_layout.layer_indexes():
    info = seal_layout.get_info(index)
    if info.layer == TEXT_LAYER.layer and info.datatype == TEXT_LAYER.datatype:
        continue
    shapes = db.Region(seal_top.begin_shapes_rec(index))
    top.shapes(layout.layer(info)).insert(shapes)
edge_seal = db.Region(seal_top.begin_shapes_rec(seal_layout.layer(39, 0))).merged()
inside_seal = edge_seal.holes()
log("seal ring merged", start)

# KEEP-OUTS
start = time.time()
rows = read_rows(args.def_file)
bond_pads = db.Region()
outlines = db.Region()
outlines_by_master = {}
masters = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        continue
    box = instance.bbox()
    outlines.insert(box)
    outlines_by_master.setdefault(cell.cell_index(), db.Region()).insert(box)
    masters[cell.cell_index()] = cell
    if cell.name.startswith("bondpad"):
        bond_pads.insert(box)


def master_outlines(layer_index):
    """Outlines of every instance whose cell draws on the layer."""
    region = db.Region()
    for index, cell in masters.items():
        if not cell.bbox(layer_index).empty():
            region += outlines_by_master[index]
    return region


def top_shapes(layer_number):
    """Wires, vias, pins and rings of the top cell on one layer, cells left out."""
    region = db.Region()
    for datatype in (0, 2):
        index = layout.find_layer(layer_number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.max_depth = 1
        shapes.unselect_cells(list(masters))
        region.insert(shapes)
    return region


def sized(region, margin):
    region.merged_semantics = False
    return region.sized(um(margin, dbu), 5)


def grid(box, step, area):
    """Candidate boxes on a die-wide grid, as a flat region."""
    cell = layout.create_cell("FILL_GRID")
    scratch = layout.layer(255, 0)
    cell.shapes(scratch).insert(box_um(box, dbu))
    array = layout.create_cell("FILL_ARRAY")
    extent = area.bbox()
    pitch_x, pitch_y = um(step[0], dbu), um(step[1], dbu)
    array.insert(db.CellInstArray(cell.cell_index(), db.Trans(extent.left, extent.bottom),
                                  db.Vector(pitch_x, 0), db.Vector(0, pitch_y),
                                  extent.width() // pitch_x + 1, extent.height() // pitch_y + 1))
    region = db.Region()
    region.insert(array.begin_shapes_rec(scratch))
    layout.delete_cell(array.cell_index())
    layout.delete_cell(cell.cell_index())
    layout.clear_layer(scratch)
    region.merged_semantics = False
    return region


def insert_fill(number, region):
    top.shapes(layout.layer(number, FILL_DATATYPE)).insert(region)
    return f"{region.count()} shapes, {region.area() * dbu * dbu / 1e6:.3f} mm2"


log(f"{len(masters)} cells, {rows.count()} rows, {bond_pads.count()} bond pads", start)

# The ring and all outside it, in trapezoids, so that each candidate box is
# tested against a few small shapes only.
area = inside_seal.sized(-um(SEAL_MARGIN, dbu))
outside = (db.Region(area.bbox().enlarged(um(METAL_STEP, dbu))) - area).decompose_trapezoids_to_region()

# ACTIV AND GATPOLY
start = time.time()
blocked = sized(outlines + rows, FEOL_MARGIN) + sized(bond_pads, PAD_MARGIN_FEOL)
blocked += sized(top_shapes(ACTIV) + top_shapes(GATPOLY), FEOL_MARGIN) + outside
for number, box in FEOL_SHAPES.items():
    fill = grid(box, FEOL_STEP, area).not_interacting(blocked)
    log(f"layer {number} filled with {insert_fill(number, fill)}", start)

# METALS
# A tile is tested by rasterizing the design over it: a square is free where
# its pixel, grown by the margin, covers no area. This is far quicker than an
# interaction test against the million wires of a routed layer.
def free_squares(blocked, box, offset, margin):
    extent = area.bbox()
    pitch = um(METAL_STEP, dbu)
    grow = um(margin, dbu)
    origin = extent.p1 + db.Vector(um(offset[0], dbu) - grow, um(offset[1], dbu) - grow)
    side = um(box, dbu) + 2 * grow
    if side > pitch:
        # The raster clips a pixel wider than its pitch, which would shrink the margin.
        raise SystemExit(f"fill: a {box} um square with its margin is wider than the tile")
    count_x, count_y = extent.width() // pitch + 1, extent.height() // pitch + 1
    covered = blocked.rasterize(origin, db.Vector(pitch, pitch), db.Vector(side, side), count_x, count_y)
    return {(column, row) for row, line in enumerate(covered) for column, value in enumerate(line) if value == 0}


def squares(tiles, box, offset):
    extent = area.bbox()
    pitch = um(METAL_STEP, dbu)
    side = um(box, dbu)
    region = db.Region()
    for column, row in tiles:
        x = extent.left + column * pitch + um(offset[0], dbu)
        y = extent.bottom + row * pitch + um(offset[1], dbu)
        region.insert(db.Box(x, y, x + side, y + side))
    return region


def gaps(blocked):
    """Fill pieces in the free area that the tiles could not use."""
    extent = area.bbox()
    mesh = grid((0.0, 0.0, GAP_MESH, GAP_MESH), (METAL_STEP, METAL_STEP), area)
    pieces = db.Region()

    # The tiles are whole multiples of the mesh pitch, so that no mesh cell
    # and no piece is split between two of them.
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = GAP_THREADS
    processor.tile_origin(extent.left * dbu, extent.bottom * dbu)
    processor.tile_size(GAP_TILE, GAP_TILE)
    processor.tile_border(2 * METAL_STEP, 2 * METAL_STEP)
    processor.input("blocked", blocked)
    processor.input("mesh", mesh)
    processor.output("pieces", pieces)
    processor.var("margin", um(METAL_MARGIN, dbu))
    processor.var("half", um(GAP_WIDTH / 2, dbu))
    processor.var("width", um(GAP_WIDTH, dbu))
    processor.var("space", um(GAP_SPACE, dbu))

    # Opening can leave two pieces closer than the fill spacing where it cut
    # a thin neck between them, so such pieces are dropped.
    processor.queue("""
        var free = (_tile & mesh) - blocked.sized(margin);
        var opened = free.sized(-half).sized(half);
        var narrow = opened.space_check(space).edges + opened.width_check(width).edges;
        _output(pieces, opened.not_interacting(narrow), false)
    """)
    processor.execute("metal fill gaps")
    return pieces


for name, (number, density, fill_gaps) in METAL_LAYERS.items():
    start = time.time()
    pattern = METAL_PATTERNS[density]
    index = layout.layer(number, 0)
    cells = master_outlines(index) + bond_pads
    if name == "Metal1":
        cells += rows
    blocked = top_shapes(number) + sized(cells, METAL_MARGIN) + outside
    blocked.merged_semantics = False
    coarse = free_squares(blocked, pattern["coarse"], (0.0, 0.0), METAL_MARGIN)
    fill = squares(coarse, pattern["coarse"], (0.0, 0.0))
    for x in (0.0, pattern["offset"]):
        for y in (0.0, pattern["offset"]):
            fine = free_squares(blocked, pattern["fine"], (x, y), METAL_MARGIN) - coarse
            fill += squares(fine, pattern["fine"], (x, y))
    log(f"{name} filled with {insert_fill(number, fill)}", start)

    if fill_gaps:
        start = time.time()
        log(f"{name} gaps filled with {insert_fill(number, gaps(blocked + fill))}", start)

for name, number in TOP_METAL_LAYERS.items():
    start = time.time()
    index = layout.layer(number, 0)
    blocked = sized(top_shapes(number) + master_outlines(index) + bond_pads, TOP_METAL_MARGIN)
    blocked += outside
    fill = grid(TOP_METAL_BOX, TOP_METAL_STEP, area).not_interacting(blocked)
    log(f"{name} filled with {insert_fill(number, fill)}", start)

# WRITE
start = time.time()
layout.write(args.out)
log(f"wrote {args.out}", start)
