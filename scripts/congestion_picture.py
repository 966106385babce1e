# ============================================================================
# congestion_picture.py : global route's congested edges over the layout
# ============================================================================
# klayout -zz -r scripts/congestion_picture.py -rd gds_file=GDS
#   -rd report=grt_congestion.rpt -rd image=PNG
# The router reports each gcell edge over its adjusted capacity with its box
# and its excess of tracks; the boxes are drawn over the memories, the supply
# straps and the cells, red where the excess is 4 tracks or more.

import os
import re

import klayout.db as db
import klayout.lay as lay

LIGHT = db.LayerInfo(1000, 0, "over by 1 to 3 tracks")
HEAVY = db.LayerInfo(1001, 0, "over by 4 tracks or more")

with open(report) as handle:
    text = handle.read()
edges = re.findall(r"usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
if "violation type" in text and not edges:
    raise SystemExit(f"{report}: no edge could be read")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
view.load_layer_props(lyp)

dbu = layout.dbu
light = layout.layer(LIGHT)
heavy = layout.layer(HEAVY)
for _, excess, x0, y0, x1, y1 in edges:
    box = db.Box(int(float(x0) / dbu), int(float(y0) / dbu), int(float(x1) / dbu), int(float(y1) / dbu))
    top.shapes(heavy if int(excess) >= 4 else light).insert(box)

shown = {(1, 0), (126, 0), (189, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    node.visible = info is not None and (info.layer, info.datatype) in shown
    iterator.next()

for source, color in (("1000/0@1", 0xffff00), ("1001/0@1", 0xff2020)):
    marks = lay.LayerProperties()
    marks.source = source
    marks.fill_color = color
    marks.frame_color = color
    marks.dither_pattern = 0
    marks.width = 3
    view.insert_layer(view.end_layers(), marks)

view.max_hier()
view.zoom_fit()
width = int(globals().get("width", 1600))
box = top.dbbox()
view.save_image(image, width, int(width * box.height() / box.width()))
print(f"{len(edges)} congested edges drawn in {image}")
