# ============================================================================
# test_logic_picture.py : layout picture with the memory test marked
# ============================================================================
# klayout -zz -r scripts/test_logic_picture.py -rd gds_file=GDS -rd def_file=DEF
#   -rd image=PNG [-rd width=1600]

import os
import re

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = db.LayerInfo(1001, 0, "memory test")
PATTERN    = re.compile(r"^(u_mbist|u_cg_mbist)")

# ============================================================================
# Test registers and gates from the DEF
# ============================================================================
# Synthesis keeps the hierarchy in the names of registers and clock gates
# alone, so those are what the picture marks.
with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
places = []
for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
    if PATTERN.match(name.replace("\\", "")):
        places.append((int(x) / units, int(y) / units))
if not places:
    raise SystemExit(f"{def_file}: no cell of the memory test")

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

# A flop's outline, 12 um by one row, drawn a little larger
mark = layout.layer(MARK_LAYER)
dbu = layout.dbu
for x, y in places:
    top.shapes(mark).insert(db.Box(int((x - 2.0) / dbu), int((y - 2.0) / dbu),
                                   int((x + 14.0) / dbu), int((y + 5.8) / dbu)))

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
marks.source = "1001/0@1"
marks.fill_color = 0xff20ff
marks.frame_color = 0xffffff
marks.dither_pattern = 0
marks.width = 1
view.insert_layer(view.end_layers(), marks)

view.max_hier()
view.zoom_fit()
width = int(globals().get("width", 1600))
box = top.dbbox()
view.save_image(image, width, int(width * box.height() / box.width()))
print(f"{len(places)} registers and clock gates of the memory test marked in {image}")
