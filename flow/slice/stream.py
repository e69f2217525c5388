# Slice stream out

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

# Draw the pin shapes as metal too
# The layer map puts a port's pin on datatype 251 and its wires on 0, which is
# all that the design rule deck reads. Without the copy, the top's wires that
# end at a pin would meet no metal beyond the slice's own wire.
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
