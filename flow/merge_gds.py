# Merges the routed DEF with the cells' and SRAMs' layouts into one GDS, run by klayout -zz -r
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
# Placement blockages and regions are placer data with no mask: left in, they land on a layer
# that the kit does not name, under a number that changes from one merge to the next.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# Shapes from the layouts replace the LEF abstracts of the same cells.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in layouts.split(","):
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, merge)

used = {layout.cell(index).name for index in top.called_cells()}
abstract = sorted(name for name in used if name not in drawn and not name.startswith("VIA_"))
if abstract:
    raise RuntimeError("merge_gds: no layout for %s" % ", ".join(abstract[:10]))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds)
print("merge_gds: wrote %s with top cell %s" % (gds, top.name))
