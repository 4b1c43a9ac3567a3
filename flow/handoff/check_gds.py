import os

import pya


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def subtree(layout, cell):
    cells = [layout.cell(index) for index in cell.called_cells()] + [cell]
    shapes = sum(child.shapes(layer).size() for child in cells for layer in layout.layer_indexes())
    instances = sum(child.child_instances() for child in cells)
    return shapes, instances


def box(layout, cell):
    bbox = cell.bbox()
    return f"{bbox.width() * layout.dbu:.3f} x {bbox.height() * layout.dbu:.3f} um"


failures = []

# the partition's own layout
channel = read(os.environ["GDS_CHANNEL"])
channel_top = channel.top_cell()
if channel_top.name != "rra_channel":
    failures.append(f"the partition's GDS has top cell {channel_top.name}")
channel_shapes, channel_instances = subtree(channel, channel_top)
print(f"gds rra_channel: {box(channel, channel_top)}, {channel_shapes} shapes and {channel_instances} instances below it")

# the block, with the partition's layout merged in
block = read(os.environ["GDS_TOP"])
block_top = block.top_cell()
if block_top.name != "rra_top":
    failures.append(f"the block's GDS has top cell {block_top.name}")
partition = block.cell("rra_channel")
if partition is None:
    failures.append("the block's GDS has no cell rra_channel")
else:
    placements = sum(1 for instance in block_top.each_inst() if instance.cell_index == partition.cell_index())
    shapes, instances = subtree(block, partition)
    print(f"gds rra_top: {box(block, block_top)}, {placements} placements of rra_channel, which holds {shapes} shapes"
          f" and {instances} instances below it")
    if placements != int(os.environ["GDS_COPIES"]):
        failures.append(f"rra_channel is placed {placements} times")
    if (shapes, instances) != (channel_shapes, channel_instances):
        failures.append("rra_channel in the block differs from the partition's own GDS")

if failures:
    print(f"gds: FAIL ({'; '.join(failures)})")
    raise SystemExit(1)
print("gds: PASS")
