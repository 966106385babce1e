# ============================================================================
# spare_picture.py : layout picture with the spare groups marked
# ============================================================================
# klayout -zz -r scripts/spare_picture.py -rd gds_file=GDS -rd def_file=DEF
#   -rd image=PNG [-rd width=1600]

import os
import re

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = db.LayerInfo(1000, 0, "spare groups")
MARGIN_UM = 4.0

# ============================================================================
# Spare groups from the DEF
# ============================================================================
with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
groups = {}
for group, x, y in re.findall(r"^\s*-\s+(spare_\d\d)_\w+\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
    groups.setdefault(group, []).append((int(x) / units, int(y) / units))
if not groups:
    raise SystemExit(f"{def_file}: no spare groups")

# ============================================================================
# Marks over the GDS
# ============================================================================
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
view.load_layer_props(lyp)

mark = layout.layer(MARK_LAYER)
dbu = layout.dbu
for cells in groups.values():
    x0 = min(x for x, _ in cells) - MARGIN_UM
    y0 = min(y for _, y in cells) - MARGIN_UM
    x1 = max(x for x, _ in cells) + 12.0 + MARGIN_UM
    y1 = max(y for _, y in cells) + 3.78 + MARGIN_UM
    top.shapes(mark).insert(db.Box(int(x0 / dbu), int(y0 / dbu), int(x1 / dbu), int(y1 / dbu)))

# Only cell diffusion (Activ), TopMetal1 straps and cell outlines
# (prBoundary) stay visible under the marks
shown = {(1, 0), (126, 0), (189, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    node.visible = info is not None and (info.layer, info.datatype) in shown
    iterator.next()

marks = lay.LayerProperties()
marks.source = "1000/0@1"
marks.fill_color = 0xff2020
marks.frame_color = 0xffff00
marks.dither_pattern = 0
marks.width = 2
view.insert_layer(view.end_layers(), marks)

view.max_hier()
view.zoom_fit()
width = int(globals().get("width", 1600))
box = top.dbbox()
view.save_image(image, width, int(width * box.height() / box.width()))
print(f"{len(groups)} spare groups marked in {image}")
