# ============================================================================
# gds.py : merge the routed DEF with the kit's cell layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

# ============================================================================
# Kit views
# ============================================================================
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")

technology = db.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))

# Memories by the masters that the DEF places. The file names def_file and
# gds_file come from klayout's -rd options.
with open(def_file) as handle:
    text = handle.read()
memories = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", text, re.MULTILINE)))

lef_files = [os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
             os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram_dir, "lef", f"{memory}.lef") for memory in memories]
layout_files = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")]
layout_files += [os.path.join(sram_dir, "gds", f"{memory}.gds") for memory in memories]

# ============================================================================
# Read
# ============================================================================
# Every path is absolute, since the technology's own paths count from the
# DEF's folder and a missing LEF only warns. Masters take their drawn layout
# from the kit's GDS, and the map file puts pin shapes on the drawing layer
# as well as the pin layer.
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform_dir, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = layout_files
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ============================================================================
# Checks
# ============================================================================
# A master that the kit's GDS lacks would stream as its LEF abstract, which
# holds no devices
drawn = set()
for path in layout_files:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

masters = set(re.findall(r"^\s*-\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)", text, re.MULTILINE))
missing = sorted(masters - drawn)
if missing:
    sys.exit(f"gds: no drawn layout for {', '.join(missing)}")

if top.name != "odc":
    sys.exit(f"gds: top cell is {top.name}, not odc")

# ============================================================================
# Write
# ============================================================================
# No time stamps, so the same DEF always gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: {gds_file} with {len(masters)} masters, {len(memories)} of them memories")
