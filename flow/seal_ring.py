# Seal ring from the kit's generator, as shapes in the top cell

import sys

import pya

# The ring must keep the kit's Activ to seal ring space (Seal.b) to every
# cell and top-level shape of the design.
CLEARANCE_UM = 4.9
DIE_AREA = pya.LayerInfo(189, 4)
EDGE_SEAL_BOUNDARY = pya.LayerInfo(39, 4)


def fail(message):
    print(f"seal_ring: error: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {input}")
dbu = layout.dbu

ring_layout = pya.Layout()
ring_layout.read(ring)
if len(ring_layout.top_cells()) != 1:
    fail(f"{ring} has {len(ring_layout.top_cells())} top cells")
if ring_layout.dbu != layout.dbu:
    fail(f"{ring} has a database unit of {ring_layout.dbu}, the design {layout.dbu}")
ring_cell = ring_layout.top_cell()
ring_cell.flatten(True)

# Die from the DEF's DIEAREA
die_index = layout.find_layer(DIE_AREA)
if die_index is None or top_cell.shapes(die_index).is_empty():
    fail("no die area (189/4) in the top cell")
die = pya.Region(top_cell.shapes(die_index)).bbox()

# Ring inside the die
ring_box = ring_cell.bbox()
if not die.contains(ring_box.p1) or not die.contains(ring_box.p2):
    fail(f"ring {ring_box} leaves the die {die}")

# Ring clear of every cell and top-level shape
ring_shapes = pya.Region()
for index in ring_layout.layer_indexes():
    if ring_layout.get_info(index).is_equivalent(EDGE_SEAL_BOUNDARY):
        continue
    ring_shapes += pya.Region(ring_cell.shapes(index))
ring_shapes.merge()
design = pya.Region()
for instance in top_cell.each_inst():
    design.insert(instance.bbox())
for index in layout.layer_indexes():
    if not layout.get_info(index).is_equivalent(DIE_AREA):
        design += pya.Region(top_cell.shapes(index))
design.merge()
clearance = int(round(CLEARANCE_UM / dbu))
overlaps = ring_shapes.sized(clearance).and_(design)
if not overlaps.is_empty():
    fail(f"ring within {CLEARANCE_UM} um of the design at {overlaps.bbox()}")
inner = min((hole.bbox() for hole in ring_shapes.holes().each()), key=lambda box: box.area())
gap = min(abs(a - b) for a, b in [
    (inner.left, design.bbox().left), (inner.bottom, design.bbox().bottom),
    (inner.right, design.bbox().right), (inner.top, design.bbox().top)]) * dbu
print(f"seal_ring: ring {ring_box}, design {design.bbox()}, {gap:.2f} um between them")

top_cell.copy_shapes(ring_cell)
layout.write(output)
print(f"seal_ring: wrote {output}")
