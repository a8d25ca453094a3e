# GDS merge

import glob
import os

import pya

# Take the layer map and reader settings from the platform's technology
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Give the views by absolute path, since the technology's own paths count
# from the DEF's folder and the vias would otherwise be lost
lef_dir = os.path.join(platform_dir, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] \
    + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) \
    + [os.path.join(lef_dir, name + ".lef") for name in macros.split()]
config.read_lef_with_def = False

# Leave out the placement blockages, which have no mask layer
config.produce_placement_blockages = False

# Place the kit's cell layouts as instances of their own cells
config.macro_layout_files = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

# Copy the ports' pin shapes onto the drawn metal, where the decks look
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1
print(f"copied {copied} pin shapes to datatype 0")

# Report cells that have no layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
print(f"cells without layout: {len(empty)} {' '.join(empty[:10])}")

layout.write(gds_file)
print(f"wrote {gds_file}")
