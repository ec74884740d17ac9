#!/usr/bin/env python3
"""Lists the cells with the worst static drop on each rail, with the grid around them."""

import argparse
import csv
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from ir_map import (SWAPPED_ORIENTS, VOLTAGE_HEADER, InputError, floorplan_regions, group_pads,
                    read_macro_sizes, region_of)

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STACK_LAYERS = ("M2", "M3", "M4")  # bottom layers of VIA23, VIA34 and VIA45
STRAP_LAYER = "M5"
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP"}
OTHER_SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
                  "FILLS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS", "BEGINEXT"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;\s*$")
LAYER_BOX = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


# POWER AND VOLTAGES
def read_power(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    cells = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n")
        if header.split("\t") != POWER_HEADER:
            raise InputError(f"{path}:1: unexpected header '{header}'")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_HEADER):
                    raise ValueError
                watts = float(fields[5])
                if not math.isfinite(watts) or watts < 0.0:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.rstrip()}'") from None
            cells[fields[0]] = (fields[1], watts)
    if not cells:
        raise InputError(f"{path}: no instance rows")
    return cells


def read_voltages(path, rail):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    names = []
    values = []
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
                point = (float(fields[3]), float(fields[4]), float(fields[5]))
                if not all(math.isfinite(value) for value in point):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.rstrip()}'") from None
            if fields[1] != rail:
                raise InputError(f"{path}:{number}: terminal {fields[1]} in the {rail} file")
            names.append(fields[0].replace("\\", ""))
            values.append(point)
    if not names:
        raise InputError(f"{path}: no voltage rows")
    return names, np.array(values)


# DEF
@dataclass
class Layout:
    scale: float
    die: list
    components: dict
    macros: list
    pieces: dict
    stacks: dict
    straps: dict


def parse_wire(words, previous):
    """Returns layer, width, shape, points and via of one special wiring statement."""
    start = 1 if words[0] == "NEW" else 2
    layer, width = words[start], int(words[start + 1])
    shape = None
    via = None
    points = []
    index = start + 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 2 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[index + 1] == "SHAPE":
                shape = words[index + 2]
            index += 3
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise ValueError
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y)
            points.append(previous)
            index = close + 1
        elif word == ";" and index == len(words) - 1:
            index += 1
        elif via is None and points and word not in ("+", "(", ")"):
            via = word.rstrip(";")
            index += 1
        else:
            raise ValueError
    if not points:
        raise ValueError
    return layer, width, shape, points, via


def read_def(path, rails, bump_layer, macro_sizes):
    """Reads placements, bump pins and the rail grid in one pass, stopping after the last of them."""
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    scale = None
    die = None
    components = {}
    pieces = {rail: [] for rail in rails}
    vias = {rail: {layer: set() for layer in STACK_LAYERS} for rail in rails}
    strap_wires = {rail: [] for rail in rails}
    wanted = {"COMPONENTS", "PINS", "SPECIALNETS"}
    section = None
    pin_net = None
    box = None
    net = None
    with path.open() as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(value) for value in re.findall(r"-?\d+", line)][:4]
                elif words[0] in wanted or words[0] in OTHER_SECTIONS:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                wanted.discard(section)
                section = None
                if not wanted:
                    break
                continue
            if section not in ("COMPONENTS", "PINS", "SPECIALNETS"):
                continue
            if scale is None:
                raise InputError(f"{path}:{number}: {section} before UNITS")

            try:
                # Placements
                if section == "COMPONENTS":
                    match = COMPONENT.match(line)
                    if not match:
                        raise ValueError
                    components[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5))

                # Bump pins
                elif section == "PINS":
                    if words[0] == "-":
                        pin = re.search(r"\+\s+NET\s+(\S+)", line)
                        pin_net = pin.group(1) if pin and pin.group(1) in rails else None
                        box = None
                    if pin_net is None:
                        continue
                    match = LAYER_BOX.search(line)
                    if match:
                        box = [int(value) for value in match.groups()[1:]] if match.group(1) == bump_layer else None
                    match = PLACEMENT.search(line)
                    if match and box:
                        if match.group(3) != "N":
                            raise InputError(f"{path}:{number}: pin of {pin_net} in orientation {match.group(3)}")
                        x, y = int(match.group(1)), int(match.group(2))
                        pieces[pin_net].append(((x + box[0]) / scale, (y + box[1]) / scale,
                                                (x + box[2]) / scale, (y + box[3]) / scale))
                        box = None

                # Rail grid
                else:
                    if words[0] == "-":
                        net = words[1] if words[1] in rails else None
                        previous = (0, 0)
                        continue
                    if net is None or words == [";"]:
                        continue
                    if words[0] == "+" and len(words) > 1 and words[1] in NET_KEYWORDS:
                        continue
                    if not (words[0] == "NEW" or (words[0] == "+" and len(words) > 1 and words[1] in WIRE_KEYWORDS)):
                        raise ValueError
                    layer, width, shape, points, via = parse_wire(words, previous)
                    previous = points[-1]
                    if via is not None and layer in STACK_LAYERS:
                        vias[net][layer].add(points[-1])
                    elif via is None and layer == STRAP_LAYER and width > 0 and shape == "STRIPE":
                        for first, second in zip(points, points[1:]):
                            strap_wires[net].append((first[0], first[1], second[0], second[1]))
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()[:160]}'") from None
    if scale is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if wanted:
        raise InputError(f"{path}: no {' or '.join(sorted(wanted))} section")

    macros = []
    for name, (master, x, y, orient) in components.items():
        if master in macro_sizes:
            width, height = macro_sizes[master]
            if orient in SWAPPED_ORIENTS:
                width, height = height, width
            macros.append((name, master, x, y, width, height))
    stacks = {}
    straps = {}
    for rail in rails:
        points = set.intersection(*(vias[rail][layer] for layer in STACK_LAYERS))
        stacks[rail] = np.array(sorted(points), dtype=np.int64).reshape(-1, 2)
        straps[rail] = np.array(strap_wires[rail], dtype=float).reshape(-1, 4) / scale
    return Layout(scale, [value / scale for value in die], components, macros, pieces, stacks, straps)


# RAIL ANALYSIS
@dataclass
class Rail:
    name: str
    cells: dict            # instance -> index into the cell arrays
    names: np.ndarray
    masters: list
    x: np.ndarray
    y: np.ndarray
    key: np.ndarray        # rail y in DEF units
    drop: np.ndarray       # V
    current: np.ndarray    # A
    region: list
    samples: dict          # rail y -> (x, drop) of every standard-cell terminal
    loads: dict            # rail y -> (x, running current) of the cells that draw current
    stack_rows: dict       # rail y -> stack x
    stacks: np.ndarray     # um
    straps: np.ndarray     # um
    pads: np.ndarray       # um
    scale: float
    left_out: int = 0
    stats: dict = field(default_factory=dict)


def split_rows(keys, xs, values):
    order = np.lexsort((xs, keys))
    keys, xs, values = keys[order], xs[order], values[order]
    starts = np.concatenate(([0], np.flatnonzero(np.diff(keys)) + 1, [len(keys)]))
    return {int(keys[begin]): (xs[begin:end], values[begin:end]) for begin, end in zip(starts[:-1], starts[1:])}


def build_rail(rail, names, table, cells, layout, regions, args, path):
    missing = [name for name in names if name not in cells]
    if missing:
        raise InputError(f"{path}: {len(missing)} instances have no power row, the first {missing[0]}")
    macro_names = {macro[0] for macro in layout.macros}
    names = np.array(names, dtype=object)
    x, y, volts = table[:, 0], table[:, 1], table[:, 2]
    drop = args.supply - volts if rail == args.rails[0] else volts
    key = np.rint(y * layout.scale).astype(np.int64)
    watts = np.array([cells[name][1] for name in names])
    standard = np.array([name not in macro_names for name in names])
    drawing = standard & (watts > 0.0)

    # Worst terminal of each cell that draws current
    candidates = np.flatnonzero(drawing)
    candidates = candidates[np.argsort(-drop[candidates], kind="stable")]
    _, first = np.unique(names[candidates], return_index=True)
    chosen = candidates[np.sort(first)]

    samples = split_rows(key[standard], x[standard], drop[standard])
    loads = {row: (xs, np.cumsum(amps)) for row, (xs, amps) in
             split_rows(key[chosen], x[chosen], watts[chosen] / args.supply).items()}
    stack_rows = {row: xs for row, (xs, _) in
                  split_rows(layout.stacks[rail][:, 1], layout.stacks[rail][:, 0] / layout.scale,
                             np.zeros(len(layout.stacks[rail]))).items()}
    cell_names = names[chosen]
    return Rail(
        name=rail,
        cells={name: index for index, name in enumerate(cell_names)},
        names=cell_names,
        masters=[cells[name][0] for name in cell_names],
        x=x[chosen], y=y[chosen], key=key[chosen], drop=drop[chosen],
        current=watts[chosen] / args.supply,
        region=[region_of(px, py, regions, layout.macros) for px, py in zip(x[chosen], y[chosen])],
        samples=samples, loads=loads, stack_rows=stack_rows,
        stacks=layout.stacks[rail] / layout.scale, straps=layout.straps[rail],
        pads=np.array(group_pads(layout.pieces[rail], args.bump_size)),
        scale=layout.scale,
        left_out=int(np.count_nonzero(standard & ~drawing)),
    )


def region_stats(rail, aim_mv):
    stats = {}
    names = np.array(rail.region, dtype=object)
    for region in dict.fromkeys(rail.region):
        drops = rail.drop[names == region] * 1e3
        stats[region] = {"cells": len(drops), "worst": drops.max(), "p999": np.percentile(drops, 99.9),
                         "median": np.median(drops), "over": int(np.count_nonzero(drops > aim_mv))}
    return stats


def sample_drop(rail, row, x):
    if row not in rail.samples:
        return float("nan")
    xs, drops = rail.samples[row]
    index = int(np.searchsorted(xs, x))
    nearby = [candidate for candidate in (index - 1, index) if 0 <= candidate < len(xs)]
    return float(drops[min(nearby, key=lambda candidate: abs(xs[candidate] - x))])


def segment_current(rail, row, left, right):
    if row not in rail.loads:
        return 0.0
    xs, running = rail.loads[row]
    low = int(np.searchsorted(xs, left, side="left"))
    high = int(np.searchsorted(xs, right, side="right"))
    if high <= low:
        return 0.0
    return float(running[high - 1] - (running[low - 1] if low > 0 else 0.0))


def strap_distance(straps, x, y):
    start, end = straps[:, :2], straps[:, 2:]
    span = end - start
    length = np.maximum((span ** 2).sum(axis=1), 1e-12)
    along = np.clip(((x - start[:, 0]) * span[:, 0] + (y - start[:, 1]) * span[:, 1]) / length, 0.0, 1.0)
    nearest = start + span * along[:, None]
    return float(np.hypot(nearest[:, 0] - x, nearest[:, 1] - y).min())


def describe(rail, index, args):
    x, y, row, drop = float(rail.x[index]), float(rail.y[index]), int(rail.key[index]), float(rail.drop[index])
    master = rail.masters[index]
    drive = re.search(r"x(p?\d+[a-z]*)$", master.split("_ASAP7")[0]) if "_ASAP7" in master else None

    # Nearest stack, along the row where it has one
    if row in rail.stack_rows:
        xs = rail.stack_rows[row]
        position = int(np.searchsorted(xs, x))
        left = xs[position - 1] if position > 0 else -math.inf
        right = xs[position] if position < len(xs) else math.inf
        stack_x = left if x - left <= right - x else right
        stack_row, path, stack_um = row, "row", abs(x - stack_x)
        segment = segment_current(rail, row, left, right)
    else:
        distances = np.hypot(rail.stacks[:, 0] - x, rail.stacks[:, 1] - y)
        nearest = int(np.argmin(distances))
        stack_x = float(rail.stacks[nearest, 0])
        stack_row = int(np.rint(rail.stacks[nearest, 1] * rail.scale))
        path, stack_um = "plane", float(distances[nearest])
        segment = float("nan")

    stack_drop = sample_drop(rail, stack_row, stack_x)
    local = drop - stack_drop
    bump_um = float(np.hypot(rail.pads[:, 0] - x, rail.pads[:, 1] - y).min())
    median = rail.stats[rail.region[index]]["median"] / 1e3
    above = stack_drop - median
    if local > above:
        limit = "M1/M2 rail"
    elif above > local and bump_um <= args.strap_bump_um:
        limit = "strap level"
    else:
        limit = "bump distance"
    return {
        "instance": rail.names[index], "cell": master, "drive": drive.group(1) if drive else "-",
        "current_ma": rail.current[index] * 1e3, "drop_mv": drop * 1e3, "x_um": x, "y_um": y,
        "region": rail.region[index], "stack_um": stack_um, "stack_path": path,
        "strap_um": strap_distance(rail.straps, x, y), "bump_um": bump_um,
        "stack_drop_mv": stack_drop * 1e3, "local_mv": local * 1e3, "segment_ma": segment * 1e3,
        "region_median_mv": median * 1e3, "limit": limit,
    }


# RUNS
@dataclass
class Run:
    folder: Path
    def_file: Path
    layout: Layout
    rails: dict


def load_run(folder, def_file, power_file, macro_sizes, args):
    cells = read_power(power_file)
    voltages = {}
    for rail in args.rails:
        path = folder / "ir" / f"{rail}.voltage.csv"
        voltages[rail] = (path, read_voltages(path, rail))
    layout = read_def(def_file, args.rails, args.bump_layer, macro_sizes)
    for rail in args.rails:
        if not len(layout.stacks[rail]):
            raise InputError(f"{def_file}: no M2 to M5 via stacks on {rail}")
        if not layout.pieces[rail]:
            raise InputError(f"{def_file}: no {args.bump_layer} bump pins on {rail}")
        if not len(layout.straps[rail]):
            raise InputError(f"{def_file}: no {STRAP_LAYER} straps on {rail}")
    regions = floorplan_regions(layout.die, layout.macros, args.bank_pattern)
    rails = {}
    for rail in args.rails:
        path, (names, table) = voltages[rail]
        rails[rail] = build_rail(rail, names, table, cells, layout, regions, args, path)
        rails[rail].stats = region_stats(rails[rail], args.aim_mv)
    return Run(folder, def_file, layout, rails)


# OUTPUT
SPOT_COLUMNS = ["rail", "rank", "instance", "cell", "drive", "current_ma", "drop_mv", "x_um", "y_um", "region",
                "stack_um", "stack_path", "strap_um", "bump_um", "stack_drop_mv", "local_mv", "segment_ma",
                "region_median_mv", "limit"]


def number(value, width, digits):
    return f"{'-':>{width}}" if value is None or not math.isfinite(value) else f"{value:{width}.{digits}f}"


def csv_value(value):
    if not isinstance(value, float):
        return value
    return round(value, 4) if math.isfinite(value) else ""


def header_lines(run, args):
    lines = ["Generated by scripts/ir_spots.py (make ir-spots); rerun it rather than edit this table.",
             f"Static IR hot spots of {run.folder} at {args.supply:.3f} V", f"Layout {run.def_file}", ""]
    for rail in args.rails:
        data = run.rails[rail]
        lines.append(f"{rail}: {len(data.names)} of {len(data.names) + data.left_out} standard cells draw current. "
                     f"The {data.left_out} with zero power (fillers, decaps, taps and edge cells) are left out.")
    lines += [
        f"The {len(run.layout.macros)} SRAMs are left out too, since they take their supply from their own M4 pins.",
        "",
        "drop      supply less terminal voltage on VDD, terminal voltage on VSS, at the worst terminal",
        "current   cell power over the supply. A cell counts in full on both rails, because its whole current",
        "          enters at its VDD terminal and leaves at its VSS terminal.",
        "stack     distance to the nearest M2 to M5 via stack of the rail, along the rail (row) where the",
        "          cell's rail row has stacks, else in the plane (plane)",
        f"strap     distance to the nearest {STRAP_LAYER} strap of the rail",
        "bump      distance to the nearest bump pad centre of the rail",
        "at stack  drop at the terminal on the stack's rail row that lies nearest the stack",
        "local     drop less drop at the stack",
        "segment   current of the cells whose terminal lies between the two stacks around the cell on its",
        "          rail row, from the row end where the row has a stack on one side only",
        "limit     M1/M2 rail when the local part exceeds the stack's drop above the region median.",
        "          strap level when the stack's drop above the region median exceeds the local part and",
        f"          a bump of the rail is within {args.strap_bump_um:g} um. bump distance otherwise.",
    ]
    return lines


def spot_table(rail, spots):
    lines = [f"{rail} worst {len(spots)} cells", "",
             f"{'rank':>4} {'drop mV':>7} {'mA':>7} {'drive':>5} {'cell':20} {'x um':>7} {'y um':>7} "
             f"{'region':14} {'stack um':>8} {'path':5} {'strap':>6} {'bump':>6} {'at stk':>6} {'local':>6} "
             f"{'segm mA':>7} {'limit':13} instance"]
    for rank, spot in enumerate(spots, start=1):
        lines.append(
            f"{rank:4d} {number(spot['drop_mv'], 7, 2)} {number(spot['current_ma'], 7, 4)} {spot['drive']:>5} "
            f"{spot['cell']:20} {number(spot['x_um'], 7, 2)} {number(spot['y_um'], 7, 2)} {spot['region']:14} "
            f"{number(spot['stack_um'], 8, 2)} {spot['stack_path']:5} {number(spot['strap_um'], 6, 2)} "
            f"{number(spot['bump_um'], 6, 1)} {number(spot['stack_drop_mv'], 6, 2)} "
            f"{number(spot['local_mv'], 6, 2)} {number(spot['segment_ma'], 7, 3)} {spot['limit']:13} "
            f"{spot['instance']}")
    return lines


def region_table(run, args):
    lines = [f"Regions (cells that draw current, aim {args.aim_mv:g} mV)", "",
             f"{'region':18} {'rail':4} {'cells':>6} {'worst mV':>8} {'99.9% mV':>8} {'median mV':>9} "
             f"{'over aim':>8}"]
    for rail in args.rails:
        for region, stats in run.rails[rail].stats.items():
            lines.append(f"{region:18} {rail:4} {stats['cells']:6d} {stats['worst']:8.2f} {stats['p999']:8.2f} "
                         f"{stats['median']:9.2f} {stats['over']:8d}")
    return lines


def compare_tables(before, after, args):
    lines = [f"Before {before.folder}, after {after.folder}", ""]
    for rail in args.rails:
        old, new = before.rails[rail], after.rails[rail]
        lines += [f"{rail} worst {args.count} cells of the before run", "",
                  f"{'rank':>4} {'before mV':>9} {'after mV':>8} {'change':>7} {'placement':9} "
                  f"{'cell before':20} {'cell after':20} instance"]
        for rank in range(min(args.count, len(old.names))):
            name = old.names[rank]
            index = new.cells.get(name)
            if name not in after.layout.components:
                placement = "removed"
            elif before.layout.components.get(name, (None, None, None))[1:3] != after.layout.components[name][1:3]:
                placement = "moved"
            else:
                placement = "kept"
            after_mv = new.drop[index] * 1e3 if index is not None else float("nan")
            cell_after = new.masters[index] if index is not None else after.layout.components.get(name, ("-",))[0]
            lines.append(f"{rank + 1:4d} {number(old.drop[rank] * 1e3, 9, 2)} {number(after_mv, 8, 2)} "
                         f"{number(after_mv - old.drop[rank] * 1e3, 7, 2)} {placement:9} "
                         f"{old.masters[rank]:20} {cell_after:20} {name}")
        lines.append("")
    lines += [f"Regions before and after (aim {args.aim_mv:g} mV)", "",
              f"{'':23} {'worst mV':>15} {'99.9% mV':>15} {'median mV':>15} {'over aim':>11}",
              f"{'region':18} {'rail':4}" + 3 * f" {'before   after':>15}" + f" {'before after':>11}"]
    for rail in args.rails:
        old, new = before.rails[rail].stats, after.rails[rail].stats
        for region in list(dict.fromkeys(list(old) + list(new))):
            row = f"{region:18} {rail:4}"
            for key, width in (("worst", 15), ("p999", 15), ("median", 15)):
                pair = [number(stats[region][key], 7, 2) if region in stats else f"{'-':>7}" for stats in (old, new)]
                row += f" {pair[0] + ' ' + pair[1]:>{width}}"
            counts = [f"{stats[region]['over']:5d}" if region in stats else f"{'-':>5}" for stats in (old, new)]
            lines.append(f"{row} {counts[0] + ' ' + counts[1]:>11}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder, with ir/, power/ and layout/")
    parser.add_argument("--def", dest="def_file", type=Path, help="layout DEF (default: RUN/layout/final.def)")
    parser.add_argument("--power", type=Path, help="per-instance power (default: RUN/power/instances.tsv)")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macro sizes")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage (V)")
    parser.add_argument("--count", type=int, default=20, help="cells listed per rail")
    parser.add_argument("--aim-mv", type=float, default=4.6, help="drop counted per region (mV)")
    parser.add_argument("--strap-bump-um", type=float, default=35.0, help="bump distance of the strap-level class")
    parser.add_argument("--before", type=Path, help="earlier run folder to compare with")
    parser.add_argument("--rails", nargs=2, default=["VDD", "VSS"], metavar=("POWER", "GROUND"))
    parser.add_argument("--bump-layer", default="M9")
    parser.add_argument("--bump-size", type=float, default=20.0)
    parser.add_argument("--bank-pattern", default=r"bank_gen\[([0-9]+)\]")
    parser.add_argument("--csv", dest="csv_file", type=Path, help="one row per hot spot")
    parser.add_argument("--table", type=Path, help="text tables")
    args = parser.parse_args()

    try:
        macro_sizes = read_macro_sizes(args.lef)
        run = load_run(args.run, args.def_file or args.run / "layout" / "final.def",
                       args.power or args.run / "power" / "instances.tsv", macro_sizes, args)
        before = None
        if args.before:
            before = load_run(args.before, args.before / "layout" / "final.def",
                              args.before / "power" / "instances.tsv", macro_sizes, args)
    except (InputError, OSError) as error:
        sys.exit(f"ir_spots: {error}")

    spots = {rail: [describe(run.rails[rail], index, args) for index in range(min(args.count, len(run.rails[rail].names)))]
             for rail in args.rails}
    lines = header_lines(run, args)
    for rail in args.rails:
        lines += [""] + spot_table(rail, spots[rail])
    lines += [""] + region_table(run, args)
    if before:
        lines += [""] + compare_tables(before, run, args)
    text = "\n".join(lines) + "\n"
    print(text, end="")

    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        args.table.write_text(text)
    if args.csv_file:
        args.csv_file.parent.mkdir(parents=True, exist_ok=True)
        with args.csv_file.open("w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(SPOT_COLUMNS)
            for rail in args.rails:
                for rank, spot in enumerate(spots[rail], start=1):
                    writer.writerow([rail, rank] + [csv_value(spot[key]) for key in SPOT_COLUMNS[2:]])


if __name__ == "__main__":
    main()
