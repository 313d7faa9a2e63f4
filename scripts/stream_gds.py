# Streams a routed DEF to GDS and puts the cells' own layouts in place of their LEF views
# klayout -zz -rd design=NAME -rd def_file=FILE -rd tech=LYT -rd layer_map=MAP -rd lefs="..." -rd gds="..." -rd out=FILE -r scripts/stream_gds.py
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"no cell {design} in the DEF")

# Each GDS replaces whatever cells of its names are there already, LEF views
# or an earlier file's copies, so a hardened block's cells are not drawn twice.
for path in gds.split():
    names = pya.Layout()
    names.read(path)
    for cell in names.each_cell():
        existing = layout.cell(cell.name)
        if existing is not None and existing.cell_index() != top.cell_index():
            existing.clear()
    layout.read(path)

# Only the design's own tree goes out.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# Checked one level down only: the kit's SRAM layouts hold empty cells of their own.
top_cell = result.cell(design)
empty = [result.cell(index).name for index in top_cell.each_child_cell() if result.cell(index).is_empty()]
if empty:
    raise RuntimeError(f"cells without layout: {' '.join(sorted(empty))}")

result.write(out)
print(f"{out}: {result.cells()} cells")
