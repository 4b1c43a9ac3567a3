import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
channel_dir = os.environ["CHANNEL_DIR"]

# the platform's layer map and DEF reader settings
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
]

# cells come from the kit's GDS and stay instances
cell_layouts = []
for vt in ("L", "SL"):
    cells = pya.Layout()
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(cells)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(os.path.join(channel_dir, "final.def"), options)
top = layout.top_cell()

# every placed cell has its drawn layout
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    raise SystemExit(f"cells without a drawn layout: {' '.join(sorted(empty)[:10])}")

layout.write(os.path.join(channel_dir, "final.gds"))
print(f"gds: {top.name} with {top.child_instances()} instances of {layout.cells() - 1} cells")
