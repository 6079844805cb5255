# GDS of the final DEF: cells kept as instances of the kit's layouts, layers by the platform's map
# klayout -zz -r flow/stream.py -rd def=DEF -rd gds=OUT -rd tech=LYT -rd lefs="LEF ..." -rd layouts="GDS ..."
import pya

technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = globals()["lefs"].split()
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# cell layouts merge into the ghost cells that the LEF left, by name
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in globals()["layouts"].split():
    layout.read(path, cell_options)

# library cells that the design does not use
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The SRAMs have no layout in the kit. Their LEF abstract puts a signal pin 24 nm from a supply bar
# on M4, which the kit's deck flags, so they stay empty instances, as in the kit's own flow.
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.clear()

empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
print(f"stream: {len(empty)} cells without a layout: {' '.join(sorted(set(empty))[:10])}")
layout.write(globals()["gds"])
print(f"stream: wrote {globals()['gds']} with top cell {top.name}")
