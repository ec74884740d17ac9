"""Draws one window of the supply grid before and after the IR ECO, side by side.

Run by KLayout (klayout -zz -r). Environment:
  PLATFORM_DIR            the kit's platform folder, for the cells' LEF sizes
  BEFORE_GDS, AFTER_GDS   the release's and the ECO's GDS
  BEFORE_DEF, AFTER_DEF   their DEFs, for the places of the cells
  WINDOW                  x_low y_low x_high y_high in um
  MARKED                  instance names to mark, such as the hot spot's cells
  IMAGE                   PNG to write

Supply straps are told from signal wires by width: on M5 and M6 every shape
at least SUPPLY_WIDTH_UM wide is taken as supply. The cells of the window are
drawn as outlines; the marked cells are filled, at their place in each layout.
"""
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_lef  # noqa: E402

SUPPLY_WIDTH_UM = 0.1
GAP_UM = 4.0
LAYERS = {"M5": (50, 0), "M6": (60, 0)}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

platform = os.environ["PLATFORM_DIR"]
window = [float(value) for value in os.environ["WINDOW"].split()]
if len(window) != 4 or window[0] >= window[2] or window[1] >= window[3]:
    sys.exit(f"eco_window_image: bad WINDOW '{os.environ['WINDOW']}'")
marked = set(os.environ.get("MARKED", "").split())
lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
masters = read_lef(lefs)


def cells_in_window(path, dbu):
    """Outlines in um of the placed standard cells that touch the window, and which are marked."""
    cells = []
    found = set()
    section = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not section or not line.lstrip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if master not in masters or master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
            width, height = masters[master]["size"]
            box = (x, y, x + width, y + height)
            if box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]:
                cells.append((box, name in marked))
                if name in marked:
                    found.add(name)
    missing = marked - found
    if missing:
        sys.exit(f"eco_window_image: {path}: marked cells not in the window: {' '.join(sorted(missing))}")
    return cells


picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("window")
kinds = ("frame", "cell", "M5", "M6", "marked")  # the last is drawn on top
targets = {name: picture.layer(number, 0) for number, name in enumerate(kinds)}
window_box = db.DBox(*window)
shift = window[2] - window[0] + GAP_UM

for panel, (gds, def_path) in enumerate(((os.environ["BEFORE_GDS"], os.environ["BEFORE_DEF"]),
                                         (os.environ["AFTER_GDS"], os.environ["AFTER_DEF"]))):
    offset = db.DTrans(panel * shift - window[0], -window[1])
    source = db.Layout()
    source.read(gds)
    top = source.top_cell()
    count = 0
    for name, (layer, datatype) in LAYERS.items():
        index = source.find_layer(layer, datatype)
        if index is None:
            sys.exit(f"eco_window_image: {gds} has no layer {layer}/{datatype} ({name})")
        shapes = top.begin_shapes_rec_touching(index, window_box.to_itype(source.dbu))
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans()) & window_box
            if not box.empty() and min(box.width(), box.height()) >= SUPPLY_WIDTH_UM - 1e-6:
                canvas.shapes(targets[name]).insert(box.transformed(offset))
                count += 1
            shapes.next()
    if not count:
        sys.exit(f"eco_window_image: {gds}: no supply shapes in the window")
    for box, is_marked in cells_in_window(def_path, 1000.0):
        clipped = db.DBox(*box) & window_box
        canvas.shapes(targets["marked" if is_marked else "cell"]).insert(clipped.transformed(offset))
    canvas.shapes(targets["frame"]).insert(window_box.transformed(offset))
    print(f"panel {panel}: {gds}, {count} supply shapes")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
styles = {"frame": (0xff000000, 1, 1), "cell": (0xffb0b0b0, 1, 1), "marked": (0xffd03020, 0, 1),
          "M5": (0xff2050b0, 0, 1), "M6": (0xff30a040, 0, 1)}
for number, name in enumerate(kinds):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = node.frame_color = styles[name][0]
    node.dither_pattern = styles[name][1]
    node.width = styles[name][2]
    node.transparent = name in ("M5", "M6")
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width = 1200
height = round(width * (window[3] - window[1]) / (2 * (window[2] - window[0]) + GAP_UM))
view.save_image(os.environ["IMAGE"], width, height)
print(f"wrote {os.environ['IMAGE']}")
