import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import ORIENTS, read_def, read_lef  # noqa: E402

platform = os.environ["PLATFORM_DIR"]
lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += [f"{platform}/lef/{name}.lef" for name in ("fakeram_256x128", "fakeram7_256x34")]
masters = read_lef(lefs)
placed = read_def(os.environ["DEF"])

# OUTLINES BY KIND
# Cell metal and supply straps hide the placement at this scale, so each
# instance is drawn as its outline, and the grid only by its bump pads.
picture = db.Layout()
picture.dbu = 1.0 / placed["dbu"]
canvas = picture.create_cell("placed")
kinds = ("die", "macro", "cell", "pad")
layers = {name: picture.layer(number, 0) for number, name in enumerate(kinds)}
canvas.shapes(layers["die"]).insert(db.Box(*placed["die"]))
for name, component in placed["components"].items():
    master = masters.get(component["master"])
    if master is None or component["status"] is None or component["master"].startswith("TAPCELL"):
        continue
    width, height = (round(size * placed["dbu"]) for size in master["size"])
    if ORIENTS[component["orient"]] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    kind = "macro" if master["class"] == "BLOCK" else "cell"
    canvas.shapes(layers[kind]).insert(db.Box(component["x"], component["y"], component["x"] + width, component["y"] + height))
for net in ("VDD", "VSS"):
    for shape in placed["pins"].get(net, {"shapes": []})["shapes"]:
        x, y = shape["at"][:2]
        rect = shape["rect"]
        canvas.shapes(layers["pad"]).insert(db.Box(x + rect[0], y + rect[1], x + rect[2], y + rect[3]))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
styles = {"die": (0xff000000, 1), "macro": (0xff909090, 0), "cell": (0xff2050b0, 0), "pad": (0xffd03020, 1)}
for number, name in enumerate(kinds):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = node.frame_color = styles[name][0]
    node.dither_pattern = styles[name][1]
    node.width = 2 if name == "pad" else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
die = placed["die"]
width = 800
view.save_image(os.environ["IMAGE"], width, round(width * (die[3] - die[1]) / (die[2] - die[0])))
