#!/usr/bin/env python3
import argparse
import io
import math
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import (InputError, component_box, read_def, read_gds, read_lef, save,  # noqa: E402
                            sha256)

CELLS_HEADER = ["instance", "master", "x_um", "y_um", "unit"]
CLUSTER_UM = 30.0  # added cells closer than this share a window
MARGIN_UM = 3.0
MIN_SIZE_UM = (12.0, 8.0)
PAIRS_PER_ROW = 2
# Name, GDS layer, colour and dither pattern, lowest metal first
METALS = (("M1", (19, 0), 0xff8fa8c8, 2), ("M2", (20, 0), 0xff4f7fd0, 5), ("M3", (30, 0), 0xff3aa860, 9),
          ("M4", (40, 0), 0xffc8a020, 5), ("M5", (50, 0), 0xff2ca02c, 9), ("M6", (60, 0), 0xffb04fc8, 5),
          ("M7", (70, 0), 0xffd62728, 9))


def read_cells(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    cells = []
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != CELLS_HEADER:
            raise InputError(f"{path}:1: header is not {' '.join(CELLS_HEADER)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(CELLS_HEADER) or not all(fields):
                    raise ValueError
                x, y = float(fields[2]), float(fields[3])
                if not (math.isfinite(x) and math.isfinite(y)):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.rstrip()}'") from None
            cells.append({"instance": fields[0], "master": fields[1], "x": x, "y": y, "unit": fields[4]})
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells


# WINDOWS
# Cells of one unit that lie close together share a window; a unit whose
# cells are far apart gets one window per group.
def pick_windows(cells, boxes, die):
    windows = []
    for unit in dict.fromkeys(cell["unit"] for cell in cells):
        members = [cell["instance"] for cell in cells if cell["unit"] == unit]
        groups = []
        for name in members:
            box = boxes[name]
            near = [group for group in groups
                    if any(box.enlarged(CLUSTER_UM / 2, CLUSTER_UM / 2).overlaps(
                        boxes[other].enlarged(CLUSTER_UM / 2, CLUSTER_UM / 2)) for other in group)]
            merged = [name]
            for group in near:
                merged += group
                groups.remove(group)
            groups.append(merged)
        for group in groups:
            frame = db.DBox()
            for name in group:
                frame += boxes[name]
            frame = frame.enlarged(MARGIN_UM, MARGIN_UM)
            width = max(frame.width(), MIN_SIZE_UM[0], frame.height() * 1.5)
            height = width / 1.5
            centre = frame.center()
            window = db.DBox(centre.x - width / 2, centre.y - height / 2, centre.x + width / 2, centre.y + height / 2)
            shift_x = max(0.0, die.left - window.left) - max(0.0, window.right - die.right)
            shift_y = max(0.0, die.bottom - window.bottom) - max(0.0, window.top - die.top)
            windows.append((unit, window.moved(shift_x, shift_y), group))
    return windows


# RENDER
def open_view(gds, overlay):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(str(gds), False)
    index = view.create_layout(True)
    view.cellview(index).layout().assign(overlay)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.clear_layers()
    styles = [(f"{number}/{datatype}@1", colour, dither, 0) for _, (number, datatype), colour, dither in METALS]
    styles += [(f"1/0@{index + 1}", 0xff606060, 1, 1), (f"2/0@{index + 1}", 0xffe00000, 4, 3)]
    for source, colour, dither, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = node.frame_color = colour
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    return view


def overlay_layout(placed, masters, windows, added):
    """Cell outlines in the windows on layer 1, the added cells on layer 2 at their place in the ECO."""
    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("overlay")
    outlines, marked = picture.layer(1, 0), picture.layer(2, 0)
    frames = [window for _, window, _ in windows]
    for name, component in placed["components"].items():
        if masters[component[0]]["class"] == "BLOCK":
            continue
        box = db.DBox(*component_box(component, masters, placed["scale"]))
        if name not in added and any(frame.overlaps(box) for frame in frames):
            canvas.shapes(outlines).insert(box)
    for box in added.values():
        canvas.shapes(marked).insert(box)
    return picture


def main():
    parser = argparse.ArgumentParser(description="Windows around a functional ECO's added cells, before and after")
    parser.add_argument("before", type=Path, help="folder with the earlier release's final.def and final.gds")
    parser.add_argument("after", type=Path, help="folder with the ECO's final.def, final.gds and eco_cells.tsv")
    parser.add_argument("--before-name", required=True)
    parser.add_argument("--after-name", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--image", type=Path, required=True)
    args = parser.parse_args()

    try:
        masters, _ = read_lef(args.lef)
        cells = read_cells(args.after / "eco_cells.tsv")
        for folder in (args.before, args.after):
            for name in ("final.def", "final.gds"):
                if not (folder / name).is_file():
                    raise InputError(f"{folder / name}: no such file")
        layouts = {}
        for side, folder in (("before", args.before), ("after", args.after)):
            placed = read_def(folder / "final.def", masters, with_routes=False)
            read_gds(folder / "final.gds", placed["design"])
            layouts[side] = placed
    except (InputError, OSError, ValueError) as error:
        sys.exit(f"eco_cells_picture: {error}")

    # Every listed cell must stand in the ECO's layout as listed.
    after = layouts["after"]
    boxes = {}
    for cell in cells:
        component = after["components"].get(cell["instance"])
        if component is None:
            sys.exit(f"eco_cells_picture: {cell['instance']} is not in {args.after / 'final.def'}")
        box = db.DBox(*component_box(component, masters, after["scale"]))
        if component[0] != cell["master"] or abs(box.left - cell["x"]) > 1e-3 or abs(box.bottom - cell["y"]) > 1e-3:
            sys.exit(f"eco_cells_picture: {cell['instance']} is a {component[0]} at ({box.left:.3f}, "
                     f"{box.bottom:.3f}) in {args.after / 'final.def'}, not a {cell['master']} at "
                     f"({cell['x']:.3f}, {cell['y']:.3f})")
        boxes[cell["instance"]] = box
    die = db.DBox(*(value / after["scale"] for value in after["die"]))
    windows = pick_windows(cells, boxes, die)
    added = boxes
    for unit, window, group in windows:
        print(f"window {unit}: {window}, {len(group)} added cells")

    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.image
    import matplotlib.pyplot as plt
    from matplotlib.patches import Patch

    rows = math.ceil(len(windows) / PAIRS_PER_ROW)
    columns = 2 * min(PAIRS_PER_ROW, len(windows))
    panel_inches = 3.6
    dpi = 110
    figure, axes = plt.subplots(rows, columns, figsize=(columns * panel_inches, rows * (panel_inches / 1.5 + 0.45) + 1.2),
                                dpi=dpi, squeeze=False)
    identities = {}
    for column, side in enumerate(("before", "after")):
        folder = args.before if side == "before" else args.after
        identities[side] = f"{folder} (GDS sha256 {sha256(folder / 'final.gds')[:12]})"
        view = open_view(folder / "final.gds", overlay_layout(layouts[side], masters, windows, added))
        for number, (unit, window, group) in enumerate(windows):
            panel = axes[number // PAIRS_PER_ROW][2 * (number % PAIRS_PER_ROW) + column]
            width = round(panel_inches * dpi)
            height = round(width * window.height() / window.width())
            pixels = view.get_pixels_with_options(width, height, 0, 1, 0, window)
            image = matplotlib.image.imread(io.BytesIO(pixels.to_png_data()), format="png")
            panel.imshow(image, extent=(window.left, window.right, window.bottom, window.top))
            name = args.before_name if side == "before" else args.after_name
            panel.set_title(f"{unit}, {name}" + (f", {len(group)} added" if side == "after" else ""), fontsize=9)
            panel.tick_params(labelsize=7)
    for number in range(len(windows), rows * PAIRS_PER_ROW):
        for column in range(2):
            axes[number // PAIRS_PER_ROW][2 * (number % PAIRS_PER_ROW) + column].axis("off")
    figure.suptitle(f"Cells added by the ECO (red) in {args.after_name}, {identities['after']}\n"
                    f"and the same places in {args.before_name}, {identities['before']} (axes in um)", fontsize=11)
    handles = [Patch(facecolor="white", edgecolor="#606060", label="cell outlines"),
               Patch(facecolor="white", edgecolor="#e00000", hatch="///", label="added cells")]
    handles += [Patch(color="#%06x" % (colour & 0xffffff), alpha=0.6, label=name) for name, _, colour, _ in METALS]
    figure.legend(handles=handles, loc="lower center", ncol=len(handles), fontsize=8, frameon=False)
    figure.tight_layout(rect=(0, 0.04, 1, 0.93))
    args.image.parent.mkdir(parents=True, exist_ok=True)
    save(figure, args.image)
    print(f"wrote {args.image}")


if __name__ == "__main__":
    main()
