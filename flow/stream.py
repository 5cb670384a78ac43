# GDS of a routed DEF, with the kit's layouts of cells, pads, bond pads and SRAMs

import sys

import pya


def fail(message):
    print(f"stream: error: {message}")
    sys.exit(1)


# DEF with the technology and cell LEFs
# LEF and map paths go in as absolute paths. The platform's .lyt would take
# them relative to the DEF's folder and drop every LEF via it cannot find
# with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.map_file = map_file
options.lefdef_config.read_lef_with_def = False
design = pya.Layout()
design.read(def_file, options)
top_cell = design.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")

# Cells from the DEF are LEF abstracts: empty them for their layouts
abstracts = {}
for cell in design.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts[cell.name] = cell.cell_index()

# Layouts, one file at a time
# Each file is read into a layout of its own and copied over by cell
# mapping. The SRAM files hold leaf cells of the same name with different
# contents (RSC_IHPSG13_NAND2X2 differs between the one- and two-port
# macros), which a plain read into one layout would merge.
for path in gds_files.split():
    source = pya.Layout()
    source.read(path)
    pairs = [(abstracts.pop(c.name), c.cell_index()) for c in source.each_cell() if c.name in abstracts]
    if not pairs:
        continue
    mapping = pya.CellMapping()
    mapping.for_multi_cells_full(design, [a for a, _ in pairs], source, [b for _, b in pairs])
    design.copy_tree_shapes(source, mapping)
    print(f"stream: {len(pairs)} cells from {path}")
if abstracts:
    fail(f"no layout for {sorted(abstracts)}")

# Top cell alone, without leftovers of the DEF read
result = pya.Layout()
result.dbu = design.dbu
result.create_cell(top).copy_tree(top_cell)
# The SRAM files have empty leaf cells of their own, so only the masters
# placed in the top cell are held to having a layout.
result_top = result.cell(top)
empty = sorted({i.cell.name for i in result_top.each_inst() if i.cell.is_empty()})
if empty:
    fail(f"empty cells {empty}")

# Every via of the database in the GDS
expected = 0
with open(via_file) as counts:
    for line in counts:
        expected += int(line.split()[1])
streamed = 0
for instance in result_top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        streamed += instance.size()
print(f"stream: {streamed} vias in the GDS, {expected} in the database")
if streamed != expected:
    fail(f"{expected - streamed} vias of the database are missing in the GDS")

result.write(output)
print(f"stream: wrote {output}, {sum(1 for _ in result_top.each_inst())} instances in {top}")
