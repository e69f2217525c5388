# Top stream out

import sys

import pya

design = DESIGN
print(f"stream: {design} from {DEF_FILE}")

# Read the DEF with the platform's layer map
# The technology file names its LEF files relative to the DEF's folder, so the
# LEF files are given here by their full paths, or the vias would be lost.
technology = pya.Technology()
technology.load(TECH_FILE)
options = technology.load_layout_options
options.lefdef_config.lef_files = LEF_FILES.split()
layout = pya.Layout()
layout.read(DEF_FILE, options)
top = layout.cell(design)

# Replace the cells' abstracts by their drawn layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in CELL_GDS.split():
    layout.read(path)

# Put the slice's own layout into its cell
# The slice's stream holds the kit's cells too, so only the slice's own shapes
# and instances are copied, each instance onto the cell of the same name. A
# via of the slice that the top lacks is copied with its shapes.
slice_layout = pya.Layout()
slice_layout.read(SLICE_GDS)
if abs(slice_layout.dbu - layout.dbu) > 1e-12:
    sys.exit(f"stream: {SLICE_GDS} has a database unit of {slice_layout.dbu}, not {layout.dbu}")


def copy_shapes(source, target):
    for index in slice_layout.layer_indexes():
        target_layer = layout.layer(slice_layout.get_info(index))
        target.shapes(target_layer).insert(source.shapes(index))


slice_source = slice_layout.cell(SLICE_CELL)
slice_target = layout.cell(SLICE_CELL)
copy_shapes(slice_source, slice_target)
slice_instances = 0
for instance in slice_source.each_inst():
    source_child = slice_layout.cell(instance.cell_index)
    child = layout.cell(source_child.name)
    if child is None:
        child = layout.create_cell(source_child.name)
        copy_shapes(source_child, child)
    array = instance.cell_inst.dup()
    array.cell_index = child.cell_index()
    slice_target.insert(array)
    slice_instances += 1
print(f"stream: {slice_instances} instances of {SLICE_CELL} from {SLICE_GDS}")

# Keep the design's own tree alone
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)

# Check that every cell has a layout
# The SRAMs have none in the kit and stay black boxes.
missing = [cell.name for cell in output.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
for name in missing:
    print(f"stream: no layout for {name}")

# Draw the top's pin shapes as metal too
# The layer map puts a port's pin on datatype 251 and its wires on 0, which is
# all that the design rule deck reads. The slice's stream has done the same
# for the slice's pins.
copied = 0
for info in list(output.layer_infos()):
    if info.datatype != 251 or not 19 <= info.layer <= 90:
        continue
    source = output.layer(info)
    target = output.layer(info.layer, 0)
    output_top.shapes(target).insert(output_top.shapes(source))
    copied += output_top.shapes(source).size()
print(f"stream: {copied} pin shapes drawn as metal")

output.write(GDS_FILE)
print(f"stream: wrote {GDS_FILE}")
sys.exit(1 if missing else 0)
