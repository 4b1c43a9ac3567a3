import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_dir = os.environ["TOP_DIR"]

# the platform's layer map and DEF reader settings
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeregfile_64x64.lef"),
    os.environ["CHANNEL_LEF"],
]

# cells and the routed partition come from their GDS and stay instances
layouts = []
for path in (
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
    os.environ["CHANNEL_GDS"],
):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
lefdef.macro_layouts = layouts
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(os.path.join(top_dir, "final.def"), options)
top = layout.top_cell()

# every placed cell has its drawn layout, but for the SRAMs, whose kit model has none
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("fakeregfile"):
        continue
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    raise SystemExit(f"cells without a drawn layout: {' '.join(sorted(empty)[:10])}")

layout.write(os.path.join(top_dir, "final.gds"))
print(f"gds: {top.name} with {top.child_instances()} instances of {layout.cells() - 1} cells")
