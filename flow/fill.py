# Metal, TopMetal and front-end fill, as shapes in the top cell

import fnmatch
import sys
import time

import pya

START = time.time()


def log(message):
    print(f"fill: {time.time() - START:6.1f} s  {message}", flush=True)


def fail(message):
    print(f"fill: error: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {input}")
dbu = layout.dbu
store = pya.DeepShapeStore()
store.threads = int(globals().get("threads", 2))
log(f"read {input}")


def um(value):
    return int(round(value / dbu))


# Layers
METAL_LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
TOP_LAYERS = [("TopMetal1", 126), ("TopMetal2", 134)]
FRONT_END = {1, 5, 6, 7, 14, 26, 28, 31, 32, 46}
FILL = 22
TRANS = 26
NO_METAL_FILL = 160
EDGE_SEAL = 39
DIE_AREA = (189, 4)

# Fill patterns
# Each pattern is a fill box (or box and stripes) inside a footprint whose
# margins give half the fill-to-fill space, so that neighbouring footprints
# can abut. Larger patterns go first, smaller ones into what is left.
# A fill shape keeps the keep-out distance of its layer plus its footprint
# margin from drawn shapes. That is 1.2 um or more from the routing layers,
# which keeps fill capacitance off the signal wires, and 0.5 um on Metal1,
# which carries no signal wires, so that fill fits between the rails of the
# standard cells' fill cells. Elsewhere it is the kit's fill rules, rounded
# up. Patterns are (width, height, fill-to-fill space) in microns. A
# pattern marked "rows" sits centred on the rows of the standard cells at
# their pitch: a free grid misses most of the narrow strips between rails.
metal_fill = {
    "Metal1": (0.2, [(5.0, 5.0, 0.6), (5.0, 2.0, 0.6, "rows"), (2.0, 2.0, 0.6, "rows"),
                     (1.2, 2.0, 0.6, "rows"), (1.2, 1.2, 0.6)]),
    "Metal2": (0.6, [(5.0, 5.0, 1.2), (1.6, 1.6, 0.8)]),
    "Metal3": (0.6, [(5.0, 5.0, 1.2), (1.6, 1.6, 0.8)]),
    "Metal4": (0.6, [(5.0, 5.0, 1.2), (1.6, 1.6, 0.8)]),
    "Metal5": (0.6, [(5.0, 5.0, 1.2), (1.6, 1.6, 0.8)]),
    "TopMetal1": (1.6, [(9.0, 9.0, 3.1), (5.0, 5.0, 3.1)]),
    "TopMetal2": (1.6, [(9.0, 9.0, 3.1), (5.0, 5.0, 3.1)]),
}
metal_trans_space_um = 1.0
top_trans_space_um = 5.0

# Fill is thinned evenly where it would take a metal layer's global density
# above this share of the die, which leaves margin to the kit's 60% (Mn.k)
# and keeps fill capacitance down.
metal_density_cap = 0.50

# Second pass on Metal2 to Metal5
# The first chip's 800 um windows over the logic fell to 22 to 25% on
# Metal2, Metal3 and Metal5 (MnFil.h asks 25%) and Metal2 to 30% of the die
# (Mn.j asks 35%), since dense routing leaves no room 1.2 um from its wires.
# Each of these layers is filled again 0.45 um from drawn metal (MFil.c
# 0.42 um) and 0.5 um between fill shapes (MnFil.b 0.42 um), with squares
# and bars down to the minimum fill width of 1 um.
dense_space_um = 0.2
dense_patterns = [(5.0, 5.0, 0.5), (2.4, 2.4, 0.5), (1.6, 1.6, 0.5), (1.0, 3.0, 0.5),
                  (3.0, 1.0, 0.5), (1.0, 1.0, 0.5), (1.0, 1.0, 0.5)]

# Front end: Activ squares crossed by two GatPoly stripes each, so that
# one pattern serves both densities. The stripes overhang the square by
# 0.2 um (end cap GFil.j 0.18) and are 5 um long (GFil.a), 1.4 um wide, and
# 0.8 um apart (GFil.c) within a footprint, 0.9 um from one to the next.
# Small Activ squares take the rest.
activ_um = 4.6
stripe_um = (5.0, 1.4)
stripes_y_um = (0.6, 2.8)
feol_footprint_um = (5.9, 5.2)
feol_small_um = (1.6, 1.6, 0.6)
feol_space_um = 0.9

# Cell outlines
# Pads and bond pads are closed to fill on every layer, macros on the layers
# that their own layout draws. Every other cell is closed to front-end fill,
# since no device layer may lie over a cell. A closed outline stands for
# every shape of its cell on that layer.
closed_patterns = closed_cells.split()
macro_patterns = macro_cells.split()
placements = {}
for instance in top_cell.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA_"):
        placements.setdefault(name, []).append(instance.bbox())
closed_layers = {}
for name in placements:
    master = layout.cell(name)
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in closed_patterns):
        closed_layers[name] = None
    elif any(fnmatch.fnmatchcase(name, pattern) for pattern in macro_patterns):
        closed_layers[name] = {layout.get_info(index).layer for index in layout.layer_indexes()
                               if not master.bbox_per_layer(index).empty()}
    else:
        closed_layers[name] = FRONT_END


def is_closed(name, layer):
    return closed_layers[name] is None or layer in closed_layers[name]


def closed_outlines(layer):
    region = pya.Region()
    for name, boxes in placements.items():
        if is_closed(name, layer):
            for box in boxes:
                region.insert(box)
    return region.merged()


def drawn(layer, datatypes=(0,), everywhere=False):
    """Shapes on a layer, without those of cells whose outline is closed to it"""
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top_cell.begin_shapes_rec(index)
        if not everywhere:
            shapes.unselect_cells([layout.cell(name).cell_index() for name in placements
                                   if is_closed(name, layer)])
        region += pya.Region(shapes, store)
    return region


die = layout.find_layer(*DIE_AREA)
if die is None or top_cell.shapes(die).is_empty():
    fail("no die area (189/4) in the top cell")
die_area = pya.Region(top_cell.shapes(die)).area()
drawn_area = {}

# Fill area
# Inside the seal ring with the kit's 4.9 um (Seal.b), and out of the
# obstructions of the database on their layers. An area obstructed on every
# metal layer, such as the keep-out, is closed to front-end fill too.
edge_seal = drawn(EDGE_SEAL, everywhere=True).merged()
if edge_seal.is_empty():
    fail("no seal ring (39/0) in the top cell")
inside = min(edge_seal.holes().each(), key=lambda polygon: polygon.area())
inside = pya.Region(inside).sized(-um(4.9))

layer_numbers = dict(METAL_LAYERS + TOP_LAYERS)
blocked = {layer: pya.Region() for layer in layer_numbers.values()}
with open(nofill) as boxes:
    for line in boxes:
        fields = line.split()
        if not fields:
            continue
        if fields[0] not in layer_numbers:
            fail(f"obstruction on {fields[0]}, which fill does not know")
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        blocked[layer_numbers[fields[0]]].insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))
keep_out_everywhere = inside.dup()
for region in blocked.values():
    region.merge()
    keep_out_everywhere &= region
log(f"{keep_out_everywhere.count()} areas obstructed on every layer, "
    f"{inside.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring")

# Fill of one region
scratch = pya.Layout()
scratch.dbu = dbu
fills = {}


def fill(region, pattern_shapes, footprint, pitch=None, origin=None):
    """Fill the region with the pattern, keep the shapes and return what is left

    Without an origin each polygon of the region gets its own.
    """
    pattern = scratch.create_cell("pattern")
    for (layer, datatype), box in pattern_shapes:
        pattern.shapes(scratch.layer(layer, datatype)).insert(box)
    target = scratch.create_cell("target")
    remaining = pya.Region()
    untouched = pya.Region()
    pitch = pitch or footprint.height()
    region.fill(target, pattern.cell_index(), footprint,
                pya.Vector(footprint.width(), 0), pya.Vector(0, pitch),
                origin, remaining, pya.Vector(0, 0), untouched)
    for (layer, datatype), _ in pattern_shapes:
        shapes = pya.Region(target.begin_shapes_rec(scratch.layer(layer, datatype)))
        fills.setdefault(layer, pya.Region()).insert(shapes)
    target.delete()
    pattern.delete()
    return remaining + untouched


def rectangle(width_um, height_um, space_um):
    """A fill box in a footprint with half the space on each side"""
    half = um(space_um) // 2
    box = pya.Box(0, 0, um(width_um), um(height_um))
    return box, box.enlarged(half, half)


with open(rows) as grid:
    row_height_um, row_origin_um = (float(value) for value in grid.read().split())


# Metal and TopMetal
def fill_metal(name, layer, space_um, patterns):
    trans_space_um = top_trans_space_um if (name, layer) in TOP_LAYERS else metal_trans_space_um
    keep_out = drawn(layer, (0, 2, 23, 24)).sized(um(space_um))
    keep_out += drawn(TRANS, everywhere=True).sized(um(trans_space_um))
    keep_out += drawn(NO_METAL_FILL, everywhere=True)
    keep_out += (blocked[layer] + closed_outlines(layer)).sized(um(space_um))
    region = inside - keep_out
    fills[layer] = pya.Region()
    for pattern in patterns:
        box, footprint = rectangle(*pattern[:3])
        if pattern[3:] == ("rows",):
            bottom = um(row_origin_um + (row_height_um - pattern[1]) / 2) - box.bottom + footprint.bottom
            region = fill(region, [((layer, FILL), box)], footprint, um(row_height_um), pya.Point(0, bottom))
        else:
            region = fill(region, [((layer, FILL), box)], footprint)


for name, layer in METAL_LAYERS + TOP_LAYERS:
    space_um, patterns = metal_fill[name]
    fill_metal(name, layer, space_um, patterns)
    drawn_area[layer] = drawn(layer, everywhere=True).area()
    if (name, layer) in METAL_LAYERS and name != "Metal1":
        first = fills[layer].area()
        fill_metal(name, layer, dense_space_um, dense_patterns)
        log(f"{name}: second pass, fill from {100 * first / die_area:.1f}% to "
            f"{100 * fills[layer].area() / die_area:.1f}% of the die")

    # Even thinning: boxes in row order, each kept while the kept area
    # stays within the share that the cap leaves
    added = fills[layer].area()
    room = metal_density_cap * die_area - drawn_area[layer]
    if added > room:
        share = max(room, 0) / added
        boxes = sorted(fills[layer].each(), key=lambda box: (box.bbox().bottom, box.bbox().left))
        kept = pya.Region()
        seen = 0
        kept_area = 0
        for box in boxes:
            seen += box.area()
            if kept_area + box.area() <= share * seen:
                kept.insert(box)
                kept_area += box.area()
        log(f"{name}: kept {100 * share:.0f}% of the fill under the {100 * metal_density_cap:.0f}% cap")
        fills[layer] = kept
    log(f"{name}: {fills[layer].count()} fill boxes")

# Front end
# Outside every cell outline, and away from any other front-end shape:
# Activ, GatPoly, Cont, pSD, nSD:block, SalBlock (AFil.c, GFil.d), NWell
# and nBuLay (AFil.d, GFil.e), TRANS (AFil.e, GFil.f), PWell:block (AFil.i,
# 1.5 um) and the no-fill marks.
keep_out = pya.Region()
for layer in [1, 5, 6, 14, 28, 31, 32, TRANS]:
    keep_out += drawn(layer)
keep_out += drawn(7, (21,)) + drawn(1, (23,)) + drawn(5, (23,))
keep_out = keep_out.sized(um(feol_space_um)) + drawn(46, (21,)).sized(um(1.5))
keep_out += (keep_out_everywhere + closed_outlines(1)).sized(um(feol_space_um))
region = inside - keep_out

width, height = (um(value) for value in feol_footprint_um)
overhang = (um(stripe_um[0]) - um(activ_um)) // 2
margin_x = (width - um(stripe_um[0])) // 2
margin_y = (height - um(activ_um)) // 2
pattern_shapes = [((1, FILL), pya.Box(0, 0, um(activ_um), um(activ_um)))]
for y_um in stripes_y_um:
    stripe = pya.Box(-overhang, um(y_um), um(activ_um) + overhang, um(y_um + stripe_um[1]))
    pattern_shapes.append(((5, FILL), stripe))
footprint = pya.Box(-overhang - margin_x, -margin_y, um(activ_um) + overhang + margin_x, um(activ_um) + margin_y)
region = fill(region, pattern_shapes, footprint)
box, footprint = rectangle(*feol_small_um)
region = fill(region, [((1, FILL), box)], footprint)
log(f"Activ: {fills[1].count()} fill squares, GatPoly: {fills[5].count()} fill stripes")

# Fill shapes go into a fresh copy of the layout: KLayout stops with an
# internal error on shapes inserted into a layout that deep regions still
# refer to.
store = None
layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
for layer, region in fills.items():
    top_cell.shapes(layout.layer(layer, FILL)).insert(region)

# Nothing on an obstructed layer, and no fill, in the obstructions
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in blocked:
        areas = blocked[info.layer]
    elif info.datatype == FILL:
        areas = keep_out_everywhere
    else:
        continue
    for area in areas.each():
        inside_area = pya.Region(top_cell.begin_shapes_rec_overlapping(index, area.bbox())) & pya.Region(area)
        if not inside_area.is_empty():
            fail(f"{info} shape at {inside_area.bbox()} in the obstruction {area.bbox()}")

layout.write(output)
log(f"wrote {output}")

# Densities
# Drawn and fill shapes over the die, as the kit's density rules count them.
# Fill never overlaps drawn shapes of its layer, so the areas add up.
store = pya.DeepShapeStore()
store.threads = int(globals().get("threads", 2))
with open(report, "w") as table:
    table.write(f"{'layer':10} {'drawn %':>8} {'fill %':>8} {'total %':>8} {'fill shapes':>12}\n")
    for name, layer in [("Activ", 1), ("GatPoly", 5)] + METAL_LAYERS + TOP_LAYERS:
        own = drawn_area[layer] if layer in drawn_area else drawn(layer, everywhere=True).area()
        added = fills.get(layer, pya.Region())
        total = own + added.area()
        table.write(f"{name:10} {100 * own / die_area:8.2f} {100 * added.area() / die_area:8.2f} "
                    f"{100 * total / die_area:8.2f} {added.count():12d}\n")
log(f"wrote {report}")
