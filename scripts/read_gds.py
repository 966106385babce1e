# ============================================================================
# read_gds.py : merged GDS of odc read back in KLayout
# ============================================================================
# Run by check_views.py as klayout -zz -r with gds_file set. Every finding is
# printed on a line of its own that starts with VIEW, and the last line is
# "VIEW done".

import pya

layout = pya.Layout()
layout.read(gds_file)  # noqa: F821, set by -rd


def say(*words):
    print("VIEW", *words, flush=True)


# ============================================================================
# Top cells and outline
# ============================================================================
for top in layout.top_cells():
    box = top.dbbox()
    say("top", top.name, box.left, box.bottom, box.right, box.top)

# ============================================================================
# Cells placed under the top and the layers in use
# ============================================================================
# A cell whose layout did not come in with the merge is empty
for cell in layout.each_cell():
    if cell.is_top():
        continue
    say("cell", cell.name, "empty" if cell.bbox().empty() else "drawn")

for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = 0
    for top in layout.top_cells():
        iterator = top.begin_shapes_rec(index)
        if not iterator.at_end():
            shapes = 1
    say("layer", info.layer, info.datatype, shapes)

say("done")
