#!/usr/bin/env python3
"""Draws the static IR drop of a sign-off run over the floorplan and lists its hot spots."""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_SIZE = 1.0  # um, one map pixel
SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


# VOLTAGES
def read_voltages(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    points = []
    names = []
    with path.open() as stream:
        header = stream.readline().rstrip("\n")
        if not header:
            raise InputError(f"{path}: empty file")
        if header.split(",") != VOLTAGE_HEADER:
            raise InputError(f"{path}:1: unexpected header '{header}'")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != len(VOLTAGE_HEADER):
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.rstrip()}'") from None
            points.append((x, y, volts))
            names.append(fields[0].replace("\\", ""))
    if not points:
        raise InputError(f"{path}: no voltage rows")
    return np.array(points), names



# WORST POINT
# Cells that share a row can carry the same drop to the last digit of the
# voltage file. A filler or tap on the rail then ties with the cell beside it,
# and the file's order alone would name the filler. Among the tied points the
# first that draws current (in the run's instance power) is named, as the
# hot-spot table names only cells with power; with no power, the first point.
def worst_index(drops, names, power):
    tied = np.flatnonzero(drops == drops.max())
    if power is not None:
        for index in tied:
            if power.get(names[index], 0.0) > 0.0:
                return int(index)
    return int(tied[0])


def read_power(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    power = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise InputError(f"{path}:1: no instance and total_w columns")
        name_column, power_column = header.index("instance"), header.index("total_w")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[name_column]] = float(fields[power_column])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot parse '{line.rstrip()}'") from None
    if not power:
        raise InputError(f"{path}: no instance rows")
    return power


# LEF AND DEF
def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, macro_sizes, rails, bump_layer):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    scale = None
    die = None
    macros = []
    origins = {}
    pieces = {rail: [] for rail in rails}
    section = None
    pin_net = None
    box = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    layer_box = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    placement = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    origins[match.group(1).replace("\\", "")] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
                if match and match.group(2) in macro_sizes:
                    width, height = macro_sizes[match.group(2)]
                    if match.group(5) in SWAPPED_ORIENTS:
                        width, height = height, width
                    x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
                    macros.append((match.group(1).replace("\\", ""), match.group(2), x, y, width, height))
            elif section == "PINS":
                if words[0] == "-":
                    net = re.search(r"\+\s+NET\s+(\S+)", line)
                    pin_net = net.group(1) if net and net.group(1) in rails else None
                    box = None
                if pin_net is None:
                    continue
                match = layer_box.search(line)
                if match:
                    box = [int(value) for value in match.groups()[1:]] if match.group(1) == bump_layer else None
                match = placement.search(line)
                if match and box:
                    if match.group(3) != "N":
                        raise InputError(f"{path}: pin of {pin_net} in orientation {match.group(3)}")
                    x, y = int(match.group(1)), int(match.group(2))
                    pieces[pin_net].append(((x + box[0]) / scale, (y + box[1]) / scale,
                                            (x + box[2]) / scale, (y + box[3]) / scale))
                    box = None
    if scale is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    die = [value / scale for value in die]
    return die, macros, origins, pieces


def group_pads(pieces, bump_size):
    """Joins the strap pieces that make up one pad pin, row by row."""
    pads = []
    for piece in sorted(pieces, key=lambda item: (item[1], item[0])):
        if pads:
            last = pads[-1]
            if abs(piece[1] - last[1]) < 0.01 and piece[0] - last[0] < bump_size:
                last[2] = max(last[2], piece[2])
                last[3] = max(last[3], piece[3])
                continue
        pads.append(list(piece))
    return [((pad[0] + pad[2]) / 2, (pad[1] + pad[3]) / 2) for pad in pads]


# REGIONS
def floorplan_regions(die, macros, bank_pattern):
    """Names the logic column of each bank, the spine and the strips from the SRAM places."""
    banks = {}
    for name, master, x, y, width, height in macros:
        match = re.search(bank_pattern, name)
        if match:
            banks.setdefault(int(match.group(1)), []).append((x, y, x + width, y + height))
    regions = []
    tiles = []
    for bank, boxes in sorted(banks.items()):
        boxes.sort()
        west, east = boxes[0], boxes[-1]
        regions.append((f"bank {bank} column", west[2], min(box[1] for box in boxes),
                        east[0], max(box[3] for box in boxes)))
        tiles.append((west[0], west[1], east[2], max(box[3] for box in boxes)))
    if not tiles:
        return regions
    south_top = min(tile[3] for tile in tiles)
    north_bottom = max(tile[1] for tile in tiles)
    west_edge = min(tile[0] for tile in tiles)
    east_edge = max(tile[2] for tile in tiles)
    if north_bottom > south_top:
        regions.append(("spine", west_edge, south_top, east_edge, north_bottom))
    regions.append(("west strip", die[0], die[1], west_edge, die[3]))
    regions.append(("east strip", east_edge, die[1], die[2], die[3]))
    spans = sorted({(tile[0], tile[2]) for tile in tiles})
    gaps = [(spans[index][1], spans[index + 1][0]) for index in range(len(spans) - 1)]
    if gaps:
        low, high = max(gaps, key=lambda gap: gap[1] - gap[0])
        if high > low:
            regions.append(("centre channel", low, die[1], high, die[3]))
    return regions


def region_of(x, y, regions, macros):
    for name, left, bottom, right, top in regions:
        if left <= x <= right and bottom <= y <= top:
            return name
    for name, master, left, bottom, width, height in macros:
        if left <= x <= left + width and bottom <= y <= bottom + height:
            return f"SRAM {name.split('.')[0]}"
    return "other"


# MAP
def drop_grid(points, drops, die):
    columns = int(math.ceil((die[2] - die[0]) / BIN_SIZE))
    rows = int(math.ceil((die[3] - die[1]) / BIN_SIZE))
    grid = np.full((rows, columns), np.nan)
    column = np.clip(((points[:, 0] - die[0]) / BIN_SIZE).astype(int), 0, columns - 1)
    row = np.clip(((points[:, 1] - die[1]) / BIN_SIZE).astype(int), 0, rows - 1)
    order = np.argsort(drops)
    grid[row[order], column[order]] = drops[order]
    return grid


# The plotting package is imported here alone, so that the table and the aim
# check run where it is not installed.
def draw(path, rail, grid, die, macros, pads, worst, supply, limit_mv):
    try:
        import matplotlib
    except ImportError:
        sys.exit(f"ir_map: {sys.executable} has no matplotlib to draw {path}")
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle

    figure, axes = plt.subplots(figsize=(8.0, 5.4), dpi=100)
    colours = plt.get_cmap("inferno").copy()
    colours.set_bad("#d8d8d8")
    image = axes.imshow(grid * 1e3, origin="lower", cmap=colours, vmin=0.0,
                        extent=(die[0], die[2], die[1], die[3]), interpolation="nearest")
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, edgecolor="black"))
    for name, master, x, y, width, height in macros:
        axes.add_patch(Rectangle((x, y), width, height, fill=False, edgecolor="#3060ff", linewidth=0.8))
    for rail_name, centres in pads.items():
        style = {"facecolor": "none", "linewidth": 1.0, "linestyle": "-" if rail_name == rail else ":",
                 "edgecolor": "#00b050" if rail_name == rail else "#909090"}
        for x, y in centres:
            axes.add_patch(Rectangle((x - 10.0, y - 10.0), 20.0, 20.0, **style))
    axes.plot(worst[0], worst[1], marker="x", color="cyan", markersize=10, markeredgewidth=2)
    east = worst[0] > (die[0] + die[2]) / 2
    north = worst[1] > (die[1] + die[3]) / 2
    axes.annotate(f"{worst[2] * 1e3:.2f} mV", (worst[0], worst[1]), xytext=(-8 if east else 8, -12 if north else 8),
                  textcoords="offset points", ha="right" if east else "left", color="cyan", fontsize=9)
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{rail} static drop, {rail} bumps solid, others dotted, SRAMs blue")
    bar = figure.colorbar(image, ax=axes, fraction=0.035, pad=0.10)
    bar.set_label("drop (mV)")
    percent = bar.ax.secondary_yaxis("left", functions=(lambda mv: mv / supply / 10.0,
                                                        lambda pct: pct * supply * 10.0))
    percent.set_ylabel("drop (% of supply)")
    if limit_mv is not None and limit_mv <= np.nanmax(grid) * 1e3:
        bar.ax.axhline(limit_mv, color="white")
    figure.tight_layout()
    figure.savefig(path)
    plt.close(figure)


# TABLE
def nearest(x, y, centres):
    if not centres:
        return float("nan")
    return min(math.hypot(x - cx, y - cy) for cx, cy in centres)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder, with ir/ and layout/")
    parser.add_argument("--def", dest="def_file", type=Path, help="layout DEF (default: RUN/layout/final.def)")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macro sizes")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage (V)")
    parser.add_argument("--limit-pct", type=float, help="drawn on the colour bar when reached")
    parser.add_argument("--rails", nargs=2, default=["VDD", "VSS"], metavar=("POWER", "GROUND"))
    parser.add_argument("--bump-layer", default="M9")
    parser.add_argument("--bump-size", type=float, default=20.0)
    parser.add_argument("--bank-pattern", default=r"bank_gen\[([0-9]+)\]")
    parser.add_argument("--clock-pattern", default=r"^clk(buf|load)_", help="names of clock tree buffers")
    parser.add_argument("--power", type=Path, help="per-instance power (default: RUN/power/instances.tsv)")
    parser.add_argument("--no-power", action="store_true", help="leave out the cell power table")
    parser.add_argument("--images", type=Path, help="folder for ir_vdd.png and ir_vss.png")
    parser.add_argument("--table", type=Path, help="hot-spot table to write")
    parser.add_argument("--aim-mv", type=float, help="fail when a rail's worst drop is above this (mV)")
    parser.add_argument("--regions-csv", type=Path,
                        help="worst drop of each region and rail with the run's folder name, as the virus IR "
                             "report takes its before figures")
    args = parser.parse_args()

    try:
        power, ground = args.rails
        drops = {}
        points = {}
        names = {}
        for rail in args.rails:
            table, names[rail] = read_voltages(args.run / "ir" / f"{rail}.voltage.csv")
            points[rail] = table[:, :2]
            drops[rail] = args.supply - table[:, 2] if rail == power else table[:, 2]
        def_file = args.def_file or args.run / "layout" / "final.def"
        die, macros, origins, pieces = read_def(def_file, read_macro_sizes(args.lef), args.rails, args.bump_layer)
        power = None if args.no_power else read_power(args.power or args.run / "power" / "instances.tsv")
    except (InputError, OSError, ValueError) as error:
        sys.exit(f"ir_map: {error}")

    pads = {rail: group_pads(pieces[rail], args.bump_size) for rail in args.rails}
    for rail in args.rails:
        if not pads[rail]:
            sys.exit(f"ir_map: {def_file}: no {args.bump_layer} bump pins on {rail}")
    regions = floorplan_regions(die, macros, args.bank_pattern)
    limit_mv = args.limit_pct * args.supply * 10.0 if args.limit_pct is not None else None

    # Worst point per rail
    lines = [f"Static IR drop of {args.run} at {args.supply:.3f} V", ""]
    lines.append(f"{'rail':6} {'worst mV':>9} {'%':>6} {'x um':>8} {'y um':>8} {'bump um':>8}  region")
    worst = {}
    for rail in args.rails:
        index = worst_index(drops[rail], names[rail], power)
        x, y = points[rail][index]
        worst[rail] = (x, y, drops[rail][index])
        lines.append(f"{rail:6} {drops[rail][index] * 1e3:9.2f} {drops[rail][index] / args.supply * 100:6.2f} "
                     f"{x:8.2f} {y:8.2f} {nearest(x, y, pads[rail]):8.1f}  {region_of(x, y, regions, macros)}")

    # Worst point per named region
    lines += ["", f"{'region':16} " + " ".join(f"{rail + ' mV':>8} {'x um':>7} {'y um':>7} {'bump um':>7}"
                                                for rail in args.rails)]
    region_worst = []
    for name, left, bottom, right, top in regions:
        row = f"{name:16} "
        for rail in args.rails:
            inside = ((points[rail][:, 0] >= left) & (points[rail][:, 0] <= right)
                      & (points[rail][:, 1] >= bottom) & (points[rail][:, 1] <= top))
            if not inside.any():
                row += f"{'-':>8} {'-':>7} {'-':>7} {'-':>7} "
                continue
            index = np.flatnonzero(inside)[worst_index(drops[rail][inside],
                                                       [names[rail][i] for i in np.flatnonzero(inside)], power)]
            x, y = points[rail][index]
            row += f"{drops[rail][index] * 1e3:8.2f} {x:7.1f} {y:7.1f} {nearest(x, y, pads[rail]):7.1f} "
            region_worst.append((name, rail, drops[rail][index] * 1e3))
        lines.append(row.rstrip())
    # Cell power per named region
    if power is not None:
        macro_names = {macro[0] for macro in macros}
        lines += ["", "Cell power from the run's instance power (SRAMs not included)", "",
                  f"{'region':16} {'area um2':>9} {'cells mW':>9} {'W/cm2':>7} {'clock mW':>9} {'buffers':>8}"]
        for name, left, bottom, right, top in regions:
            cells = clock = 0.0
            buffers = 0
            for instance, watts in power.items():
                if instance in macro_names or instance not in origins:
                    continue
                x, y = origins[instance]
                if left <= x < right and bottom <= y < top:
                    cells += watts
                    if re.search(args.clock_pattern, instance):
                        clock += watts
                        buffers += 1
            area = (right - left) * (top - bottom)
            lines.append(f"{name:16} {area:9.0f} {cells * 1e3:9.2f} {cells / area * 1e8:7.1f} "
                         f"{clock * 1e3:9.2f} {buffers:8d}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        args.table.write_text(text)

    if args.regions_csv:
        args.regions_csv.parent.mkdir(parents=True, exist_ok=True)
        with args.regions_csv.open("w") as stream:
            stream.write("region,rail,drop_mv,run\n")
            for name, rail, millivolts in sorted(region_worst, key=lambda entry: args.rails.index(entry[1])):
                stream.write(f"{name},{rail},{millivolts:.2f},{args.run.name}\n")

    if args.images:
        args.images.mkdir(parents=True, exist_ok=True)
        for rail in args.rails:
            grid = drop_grid(points[rail], drops[rail], die)
            draw(args.images / f"ir_{rail.lower()}.png", rail, grid, die, macros, pads, worst[rail],
                 args.supply, limit_mv)

    # Aim check
    if args.aim_mv is not None:
        missed = [f"{rail} worst drop {worst[rail][2] * 1e3:.2f} mV is over the aim of {args.aim_mv:g} mV"
                  for rail in args.rails if worst[rail][2] * 1e3 > args.aim_mv]
        if missed:
            sys.exit("\n".join(f"ir_map: {line}" for line in missed))
        for rail in args.rails:
            print(f"{rail} aim {args.aim_mv:g} mV: met, worst {worst[rail][2] * 1e3:.2f} mV")


if __name__ == "__main__":
    main()
