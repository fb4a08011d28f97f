# Yildun-BTT GDS stream

import re
import sys

import pya

# Read the DEF with the platform's reader options
# LEF paths in the platform's .lyt count from the DEF's folder, and a LEF that is not
# found costs the vias with only a warning, so every LEF is named here by its full path.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.map_file = map_file
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {top_name}")
print(f"gds: read {def_file}, {top.child_instances()} instances in {top_name}")

# Empty every cell but the top and its vias, and fill them from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    print(f"gds: merging {path}")
    layout.read(path)

# Keep only the top's tree
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

# Fail on a cell without layout
# The SRAMs' bit-cell placeholders are empty in the kit's GDS and are let through.
empty = [cell.name for cell in stream.each_cell()
         if cell.is_empty() and not re.match(allow_empty, cell.name)]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, first {empty[:5]}")
orphans = [cell.name for cell in stream.each_cell()
           if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"gds: {len(orphans)} cells are not placed, first {orphans[:5]}")
stream.write(out_file)
print(f"gds: wrote {out_file} with {stream.cells()} cells")

# Draw the layout
view = pya.LayoutView()
view.load_layout(out_file)
view.load_layer_props(lyp_file)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1800, 1140)
print(f"gds: drew {png_file}")
