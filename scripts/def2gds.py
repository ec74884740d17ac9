import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_path = os.environ["DEF"]
gds_path = os.environ["GDS"]
allowed_empty = re.compile(r"^fakeram")

# TECHNOLOGY AND ABSTRACTS
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x34.lef",
)]
options.lefdef_config.read_lef_with_def = False

# ROUTED DESIGN
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each library cell read from DEF is an empty abstract; the GDS files bring
# the drawn cells under the same names and replace them.
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
for path in cell_gds:
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not allowed_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    print(f"error: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Cells that the design does not use are dropped.
for cell_index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.delete_cell_rec(cell_index)

# The library and cell headers get zero dates instead of the build's, so that
# a rebuild from the same DEF gives the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_path, save_options)
print(f"wrote {gds_path} with top cell {top.name}")
