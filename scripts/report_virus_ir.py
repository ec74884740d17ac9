#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import re
import sys
from pathlib import Path

import report_run as run
from report_power import virus as virus_power

CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
DROP_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
VIRUS_LINE = re.compile(r"^virus: (\d+) cycles, (\d+) events, (\d+) ACKs \(([\d.]+) per cycle\)$")
BEFORE_HEADER = ["region", "rail", "drop_mv", "run"]
SIZES = {"fakeram_256x128": "256x128", "fakeram7_256x34": "256x34"}
BUMP_LAYER = "M9"
GRID_TOLERANCE = 0.01  # um
CONTAINMENT_TOLERANCE = 0.0005  # um, half a DEF unit


# SIGN-OFF FIGURES
def rail_drops(report):
    drops = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP_ITEM.match(item.get("text", ""))
        if not match:
            raise run.ReportError(f"{report['folder']}/report.json: unparsed IR item '{item.get('text')}'")
        drops[item["name"][5:]] = {"pct": float(match.group(1)), "limit": float(match.group(2)),
                                   "mv": float(match.group(3)), "at": match.group(4),
                                   "x": float(match.group(5)), "y": float(match.group(6))}
    if not drops:
        raise run.ReportError(f"{report['folder']}/report.json: no IR drop items")
    return drops


def solver_log(path):
    if not path.is_file():
        raise run.ReportError(f"{path}: no such file")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V$", path.read_text(), re.M)
    if not match:
        raise run.ReportError(f"{path}: no supply voltage")
    return float(match.group(1))


def virus_counts(path):
    if not path.is_file():
        raise run.ReportError(f"{path}: no such file")
    for line in path.read_text().splitlines():
        match = VIRUS_LINE.match(line)
        if match:
            return int(match.group(1)), int(match.group(2)), int(match.group(3))
    raise run.ReportError(f"{path}: no virus window counts")


def macro_power(path):
    if not path.is_file():
        raise run.ReportError(f"{path}: no such file")
    counts = collections.Counter()
    liberty_mw = 0.0
    with path.open() as stream:
        if stream.readline().rstrip("\n").split("\t") != ["instance", "cell", "internal_w", "switching_w",
                                                           "leakage_w", "total_w"]:
            raise run.ReportError(f"{path}:1: unexpected header")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise run.ReportError(f"{path}:{number}: unparsed line '{line.strip()[:100]}'")
            if fields[1].startswith("fakeram"):
                counts[fields[1]] += 1
                liberty_mw += float(fields[5]) * 1e3
    if not counts:
        raise run.ReportError(f"{path}: no SRAM instances")
    return counts, liberty_mw


# BUMP PADS
def read_supply_pins(path, rails, layer):
    if not path.is_file():
        raise run.ReportError(f"{path}: no such file")
    units = die = None
    pieces = {rail: [] for rail in rails}
    layer_box = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    placement = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_pins = False
    net = box = None
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                match = re.search(r"\+\s+NET\s+(\S+)", line)
                net = match.group(1) if match and match.group(1) in rails else None
                box = None
            if net is None:
                continue
            match = layer_box.search(line)
            if match:
                box = [int(value) for value in match.groups()[1:]] if match.group(1) == layer else None
            match = placement.search(line)
            if match and box:
                if match.group(3) != "N":
                    raise run.ReportError(f"{path}: {net} pin in orientation {match.group(3)}")
                x, y = int(match.group(1)), int(match.group(2))
                pieces[net].append((x + box[0], y + box[1], x + box[2], y + box[3]))
                box = None
    if units is None or die is None:
        raise run.ReportError(f"{path}: no UNITS or DIEAREA")
    for rail in rails:
        if not pieces[rail]:
            raise run.ReportError(f"{path}: no {layer} pin shapes on {rail}")
    scaled = {rail: [tuple(value / units for value in piece) for piece in pieces[rail]] for rail in rails}
    return units, [value / units for value in die], scaled


# A pad pin is the set of its rail's strap pieces that lie inside the pad
# square, so the pieces give the square's height exactly but its width only
# where a strap is cut by the edge. A pad whose edge cuts no strap is only
# bounded in x, and it must hold the grid position within those bounds.
def join_pads(rail, pieces, size):
    pads = []
    for piece in sorted(pieces, key=lambda item: (item[1], item[0])):
        last = pads[-1]["pieces"] if pads else None
        if last and abs(piece[1] - last[0][1]) < GRID_TOLERANCE and abs(piece[3] - last[0][3]) < GRID_TOLERANCE \
                and piece[2] - last[0][0] <= size + GRID_TOLERANCE:
            last.append(piece)
        else:
            pads.append({"rail": rail, "pieces": [piece]})
    strap_width = max(piece[2] - piece[0] for piece in pieces)
    for pad in pads:
        left = min(piece[0] for piece in pad["pieces"])
        right = max(piece[2] for piece in pad["pieces"])
        bottom, top = pad["pieces"][0][1], pad["pieces"][0][3]
        pad["y"] = (bottom + top) / 2
        pad["bounds"] = (right - size / 2, left + size / 2)
        if abs(top - bottom - size) > GRID_TOLERANCE or right - left > size + GRID_TOLERANCE:
            raise run.ReportError(f"{rail} pin shapes at ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) um "
                                  f"are no {size:g} um pad")
        if len(pad["pieces"]) > 1:
            first, last = pad["pieces"][0], pad["pieces"][-1]
            if first[2] - first[0] < strap_width - GRID_TOLERANCE:
                pad["bounds"] = (left + size / 2, left + size / 2)
            if last[2] - last[0] < strap_width - GRID_TOLERANCE:
                if pad["bounds"][0] == pad["bounds"][1] and abs(right - left - size) > GRID_TOLERANCE:
                    raise run.ReportError(f"{rail} pin shapes at ({left:.3f}, {bottom:.3f}) um are cut at both "
                                          f"edges but are {right - left:.3f} um wide, not {size:g} um")
                pad["bounds"] = (right - size / 2, right - size / 2)
    return pads


def place_pads(pads, die, pitch):
    def where(pad):
        low, high = pad["bounds"]
        return f"{pad['rail']} pad at ({(low + high) / 2:.3f}, {pad['y']:.3f}) um"

    first = min(pads, key=lambda pad: (pad["y"], sum(pad["bounds"])))
    for pad in pads:
        pad["row"] = round((pad["y"] - first["y"]) / pitch)
        pad["column"] = round((sum(pad["bounds"]) - sum(first["bounds"])) / 2 / pitch)
        error = pad["y"] - first["y"] - pad["row"] * pitch
        if abs(error) > GRID_TOLERANCE:
            raise run.ReportError(f"{where(pad)} is {error:+.3f} um in y off the {pitch:g} um bump grid of the "
                                  f"{where(first)}")

    fixed = [pad for pad in pads if pad["bounds"][1] - pad["bounds"][0] <= GRID_TOLERANCE]
    if not fixed:
        raise run.ReportError("no pad edge cuts a strap, so the pin shapes fix no bump centre in x")
    origin = min(fixed, key=lambda pad: (pad["row"], pad["column"]))
    x0 = sum(origin["bounds"]) / 2 - origin["column"] * pitch
    taken = {}
    for pad in pads:
        x = x0 + pad["column"] * pitch
        low, high = pad["bounds"]
        if x < low - GRID_TOLERANCE or x > high + GRID_TOLERANCE:
            error = x - low if x < low else x - high
            raise run.ReportError(f"{where(pad)} is {-error:+.3f} um in x off the {pitch:g} um bump grid of the "
                                  f"{where(origin)}")
        if (pad["column"], pad["row"]) in taken:
            raise run.ReportError(f"{where(pad)} shares its bump with the {where(taken[pad['column'], pad['row']])}")
        taken[pad["column"], pad["row"]] = pad
        pad["x"] = x
        half = (pad["pieces"][0][3] - pad["pieces"][0][1]) / 2
        if x - half < die[0] or x + half > die[2] or pad["y"] - half < die[1] or pad["y"] + half > die[3]:
            raise run.ReportError(f"{where(pad)} is not inside the die")
    return x0, first["y"]


def bump_pads(path, rails, layer, size, pitch):
    units, die, pieces = read_supply_pins(path, rails, layer)
    pads = [pad for rail in rails for pad in join_pads(rail, pieces[rail], size)]
    origin = place_pads(pads, die, pitch)
    return units, die, pads, origin


# BUMP CURRENTS
def sources(path, rail, units, pads):
    if not path.is_file():
        raise run.ReportError(f"{path}: no such file")
    match = re.search(r"^set ::so::sources \[list (.*)\]$", path.read_text(), re.M)
    if not match:
        raise run.ReportError(f"{path}: no supply sources")
    shapes = []
    for layer, *box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                                  match.group(1)):
        left, bottom, right, top = (int(value) / units for value in box)
        pad = next((pad for pad in pads if pad["rail"] == rail and inside((left, bottom, right, top), pad)), None)
        if pad is None:
            raise run.ReportError(f"{path}: source {layer} ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) um "
                                  f"lies in no {rail} pad")
        shapes.append((layer, left, bottom, right, top, (pad["x"], pad["y"])))
    if not shapes or len(shapes) != match.group(1).count("[list ") // 2:
        raise run.ReportError(f"{path}: unparsed supply sources")
    for pad in pads:
        if pad["rail"] == rail and not any(shape[5] == (pad["x"], pad["y"]) for shape in shapes):
            raise run.ReportError(f"{path}: no source on the {rail} pad at ({pad['x']:.3f}, {pad['y']:.3f}) um")
    return shapes


def inside(box, pad):
    half = (pad["pieces"][0][3] - pad["pieces"][0][1]) / 2
    return (box[0] >= pad["x"] - half - CONTAINMENT_TOLERANCE and box[2] <= pad["x"] + half + CONTAINMENT_TOLERANCE
            and box[1] >= pad["y"] - half - CONTAINMENT_TOLERANCE and box[3] <= pad["y"] + half + CONTAINMENT_TOLERANCE)


# The current out of a bump is the sum over the resistors with one end on its
# pin shapes and the other off them. Resistors within the shapes join nodes of
# one ideal source and carry nothing.
def bump_currents(path, shapes):
    if not path.is_file():
        raise run.ReportError(f"{path}: no such file")
    layers = {shape[0] for shape in shapes}

    def bump_of(layer, x, y):
        if layer in layers:
            for shape_layer, left, bottom, right, top, bump in shapes:
                if shape_layer == layer and left <= x <= right and bottom <= y <= top:
                    return bump
        return None

    currents = {shape[5]: 0.0 for shape in shapes}
    with path.open() as stream:
        if stream.readline().rstrip("\n") != CURRENT_HEADER:
            raise run.ReportError(f"{path}:1: unexpected header")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                raise run.ReportError(f"{path}:{number}: unparsed line '{line.strip()[:100]}'")
            if fields[0] not in layers and fields[3] not in layers:
                continue
            try:
                values = [float(fields[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise run.ReportError(f"{path}:{number}: unparsed line '{line.strip()[:100]}'") from None
            inner = bump_of(fields[0], values[0], values[1])
            outer = bump_of(fields[3], values[2], values[3])
            if (inner is None) != (outer is None):
                currents[inner if inner is not None else outer] += abs(values[4])
    return currents


# IR MAP TABLE
def read_hot_spots(path, run_folder):
    if not path.is_file():
        raise run.ReportError(f"{path}: no such file (make ir-map)")
    blocks = [block.splitlines() for block in re.split(r"\n\s*\n", path.read_text().strip("\n"))]
    match = re.match(r"^Static IR drop of (.+) at ([\d.]+) V$", blocks[0][0]) if blocks[0] else None
    if not match:
        raise run.ReportError(f"{path}:1: unparsed title")
    if Path(match.group(1)).resolve() != Path(run_folder).resolve():
        raise run.ReportError(f"{path} was drawn from {match.group(1)}, not from {run_folder} (make ir-map)")

    worst = {}
    regions = []
    rails = None
    for block in blocks[1:]:
        head = block[0].split()
        if head[:2] == ["rail", "worst"] and not worst:
            for line in block[1:]:
                row = re.match(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\S+)\s+(.+)$", line)
                if not row:
                    raise run.ReportError(f"{path}: unparsed line '{line}'")
                worst[row.group(1)] = {"mv": float(row.group(2)), "x": float(row.group(4)),
                                       "y": float(row.group(5)), "region": row.group(7).strip()}
        elif head[:1] == ["region"] and "mV" in head and rails is None:
            rails = re.findall(r"(\S+) mV", block[0])
            width = 4 * len(rails)
            for line in block[1:]:
                fields = line.split()
                try:
                    if len(fields) <= width:
                        raise ValueError
                    values = [None if value == "-" else float(value) for value in fields[-width:]]
                except ValueError:
                    raise run.ReportError(f"{path}: unparsed line '{line}'") from None
                regions.append((" ".join(fields[:-width]),
                                {rail: values[4 * index] for index, rail in enumerate(rails)}))
    if not worst or not regions:
        raise run.ReportError(f"{path}: no worst-drop table or no region table")
    return float(match.group(2)), worst, regions


def read_before(path, regions, rails):
    if not path.is_file():
        return None
    names = {name for name, _ in regions}
    before = {}
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != BEFORE_HEADER:
            raise run.ReportError(f"{path}:1: header must be {','.join(BEFORE_HEADER)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 4 or row[0] not in names or row[1] not in rails or (row[0], row[1]) in before:
                    raise ValueError
                before[(row[0], row[1])] = (float(row[2]), row[3])
            except ValueError:
                raise run.ReportError(f"{path}:{number}: unparsed line '{','.join(row)}' "
                                      "(a region of the map, VDD or VSS, the drop in mV, the run)") from None
    if not before:
        raise run.ReportError(f"{path}: no rows")
    return before


# DOCUMENT
def millivolts(value):
    return "" if value is None else f"{value:.2f}"


def document(report, commit, context):
    drops, supply, scale, limit = context["drops"], context["supply"], context["scale"], context["limit"]
    rails = list(drops)
    worst_rail = max(rails, key=lambda rail: drops[rail]["pct"])
    worst = drops[worst_rail]
    total_mw = context["virus"]["total"]
    cycles, events, acks = context["counts"]
    period = context["period"]
    start, end = context["window"]

    text = run.header("scripts/report_virus_ir.py", report, commit)
    text += run.title("Virus IR drop")
    text += run.paragraph(
        f"Supply enters the block only through its bumps, VDD and VSS alternating on a {context['pitch']:g} um "
        "pitch. Each bump lands on M9 pin shapes of the block ("
        + " and ".join(f"{len(context['shapes'][rail])} shapes under the {len(context['currents'][rail])} "
                       f"{rail} bumps" for rail in rails)
        + "). Sign-off solves the static drop "
        "of each rail from those shapes to every cell at the power of the virus workload, with each bump as "
        "an ideal source.")
    text += run.paragraph(
        f"The specification limits the drop to {limit:g}% per rail at {scale:g} times virus power. Static "
        f"drop scales with current, so sign-off holds each rail to {worst['limit']:g}% at virus power.")
    text += run.paragraph(
        f"The figures are from sign-off run {run.literal(report['run'])}, on the layout of commit {commit}. "
        "They rest on stated SRAM power figures and are estimates.")

    text += run.title("Result", "-")
    text += run.paragraph(
        f"The worst drop is {worst['mv']:.2f} mV ({worst['pct']:.2f}%) on {worst_rail}, at "
        f"{run.literal(worst['at'])} ({worst['x']:.2f}, {worst['y']:.2f} um), which the map places in "
        f"{context['map_worst'][worst_rail]['region']}. At {scale:g} times virus power that is "
        f"{scale * worst['pct']:.2f}%, {'within' if scale * worst['pct'] <= limit else 'over'} the limit "
        f"of {limit:g}%.")
    rows = []
    for rail in rails:
        drop = drops[rail]
        rows.append([rail, f"{drop['mv']:.2f}", f"{drop['pct']:.2f}%", f"{scale * drop['pct']:.2f}%", f"{limit:g}%",
                     f"{run.literal(drop['at'])} ({drop['x']:.1f}, {drop['y']:.1f})",
                     context["map_worst"][rail]["region"]])
    text += run.table(["rail", "worst drop (mV)", "at virus power", f"at {scale:g} x virus power", "limit",
                       "where (um)", "region"], rows, [8, 12, 12, 14, 8, 30, 16])

    for rail in rails:
        image = os.path.relpath(context["images"][rail], Path(context["out"]).parent)
        text += f".. figure:: {image}\n   :width: 100%\n\n"
        text += f"   Static drop on {rail} at virus power.\n\n"

    text += run.title("Hot spots", "-")
    text += run.paragraph(
        "The virus makes the eight banks switch together, so their logic columns, which lie between SRAMs, "
        "were the expected hot spots. The table gives the worst drop in each region of the floorplan, from "
        f"the map's own table ({run.literal('make ir-map')}).")
    before = context["before"]
    columns = ["region"]
    for rail in rails:
        columns += [f"{rail} before (mV)", f"{rail} after (mV)"] if before else [f"{rail} (mV)"]
    rows = []
    for name, values in context["regions"]:
        row = [name]
        for rail in rails:
            if before:
                row.append(millivolts(before.get((name, rail), (None, ""))[0]))
            row.append(millivolts(values[rail]))
        rows.append(row)
    text += run.table(columns, rows)
    if before:
        runs_named = sorted({entry[1] for entry in before.values()})
        text += run.paragraph(
            "The before figures are from " + ", ".join(run.literal(name) for name in runs_named)
            + f", {context['before_what']}. An empty cell was not measured there.")
    else:
        text += run.paragraph("Drops before the hot-spot work are not given, so the table has the final "
                              "figures alone.")

    text += run.title("Bump currents", "-")
    totals = {rail: sum(context["currents"][rail].values()) * 1e3 for rail in rails}
    peak_rail, peak_bump = max(((rail, bump) for rail in rails for bump in context["currents"][rail]),
                               key=lambda key: context["currents"][key[0]][key[1]])
    text += run.paragraph(
        "The current through each bump is the sum of the currents in the grid resistors that leave its "
        "pin shapes, taken from sign-off's current file of each rail. "
        + "In all the bumps carry " + " and ".join(f"{totals[rail]:.1f} mA on {rail}" for rail in rails)
        + f", which is the virus power over the supply ({total_mw:.2f} mW at {supply:.2f} V is "
        f"{total_mw / supply:.1f} mA). The largest bump current is "
        f"{context['currents'][peak_rail][peak_bump] * 1e3:.1f} mA, on {peak_rail}.")
    x0, y0 = context["origin"]
    text += run.paragraph(
        f"Each bump centre is that of its pad in the layout, a {context['bump_size']:g} um square of M9 strap "
        f"pieces. The pads lie on the {context['pitch']:g} um grid from ({x0:.3f}, {y0:.3f}) um, inside the "
        f"die of {context['die'][2] - context['die'][0]:.3f} x {context['die'][3] - context['die'][1]:.3f} um. "
        "Where no strap is cut by a pad's edge, its pieces bound the centre in x to a few micrometres, and the "
        "grid position within those bounds is given.")
    rows = []
    for rail in rails:
        for bump, amps in sorted(context["currents"][rail].items(), key=lambda item: (item[0][1], item[0][0])):
            rows.append([f"({bump[0]:.3f}, {bump[1]:.3f})", rail, f"{amps * 1e3:.2f}"])
    text += run.table(["bump centre (um)", "rail", "current (mA)"], rows, [40, 20, 40])

    text += run.title("Power assumptions", "-")
    counts = context["macro_counts"]
    stated = context["stated"]
    sram_items = [f"{counts[name]} x {SIZES.get(name, name)} at {stated[name]:g} mW" for name in stated]
    text += bullets_assumptions(context, sram_items, start, end, period, cycles, events, acks)
    virus = context["virus"]
    rows = [["standard cells, sequential", run.number(virus["sequential"])],
            ["standard cells, combinational", run.number(virus["combinational"])],
            ["standard cells, clock", run.number(virus["clock"])]]
    for name in stated:
        rows.append([f"SRAM {SIZES.get(name, name)}, {counts[name]} x {stated[name]:g} mW (estimate)",
                     run.number(counts[name] * stated[name])])
    rows.append(["SRAM Liberty leakage and pin switching", run.number(context["liberty_mw"])])
    rows.append(["total", run.number(total_mw)])
    text += run.table(["item", "power (mW)"], rows, [70, 30])
    text += run.paragraph(
        f"At {scale:g} times this power, {scale * total_mw:.1f} mW, every drop above grows by the same "
        "factor, because the grid is linear.")

    text += run.title("Not analysed", "-")
    text += run.bullets([
        "Current density and electromigration. The kit states no limits for them.",
        "Dynamic drop. Only the static drop at the mean power of the window is solved.",
        "The chip's own drop from the supply to the bumps, which adds to the block's and must fit in the "
        "chip's budget less the block's share.",
    ])
    return text


def bullets_assumptions(context, sram_items, start, end, period, cycles, events, acks):
    virus = context["virus"]
    return run.bullets([
        f"Workload {run.literal('+' + virus['workload'])} of the testbench, run by sign-off on the final "
        f"netlist without cell delays, with activity counted from {start:.1f} to {end:.1f} ns "
        f"({(end - start) / period:,.0f} core_clk cycles at {period:g} ns). The test keeps every bank "
        "updating in every slot with random sequence data, keeps the snoop credits saturated, runs the "
        f"timer sweep and takes an ACK every cycle. In the window the bench counted {events:,} receive "
        f"events and {acks:,} ACKs in {cycles:,} cycles.",
        f"Corner {virus['corner']} (typical) in mode {virus['mode']}, supply {context['supply']:.2f} V.",
        "SRAM power as stated for full activity and counted as estimates: " + ", ".join(sram_items) + ". "
        "They stand in place of the placeholder Liberty's internal power, because sign-off read the SRAM "
        f"power views from {run.literal('make sram-power-views')}, which have it removed. The views' "
        "leakage and pin switching are counted as well.",
        f"Total power {virus['total']:.2f} mW, of which standard cells {virus['cells']:.2f} mW and SRAMs "
        f"{virus['macro']:.2f} mW.",
    ])


def main():
    parser = argparse.ArgumentParser(description="Virus IR drop report of a signed-off layout.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the stated SRAM power")
    parser.add_argument("--hot-spots", required=True, help="hot-spot table of the IR map")
    parser.add_argument("--images", nargs=2, required=True, metavar=("VDD_PNG", "VSS_PNG"))
    parser.add_argument("--before", required=True, help="drops at the hot spots before the hot-spot work (CSV)")
    parser.add_argument("--before-what", default="before the hot-spot work",
                        help="what the before figures were taken before, as the report words it")
    parser.add_argument("--def", dest="def_file", help="final layout DEF (default: the run's own copy)")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch (um)")
    parser.add_argument("--bump-size", type=float, default=20.0, help="side of a bump pad (um)")
    parser.add_argument("--scale", type=float, default=1.2, help="power factor of the limit")
    parser.add_argument("--limit", type=float, default=3.0, help="largest drop per rail at the scaled power (%%)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.run)
    try:
        report = run.read_run(folder)
        drops = rail_drops(report)
        rails = list(drops)
        if len(rails) != 2:
            raise run.ReportError(f"{folder}/report.json: {len(rails)} rails, not two")
        supply = solver_log(folder / "ir" / f"{rails[0]}.log")
        from_power_report = virus_power(report)
        def_file = Path(args.def_file) if args.def_file else folder / "layout" / "final.def"
        units, die, pads, origin = bump_pads(def_file, rails, BUMP_LAYER, args.bump_size, args.pitch)
        shapes = {rail: sources(folder / "ir" / f"{rail}.tcl", rail, units, pads) for rail in rails}
        if args.def_file:
            run.check_layout(report, def_file)
        currents = {rail: bump_currents(folder / "ir" / f"{rail}.current.csv", shapes[rail]) for rail in rails}
        for rail in rails:
            total = sum(currents[rail].values()) * 1e3
            expected = from_power_report["total"] / supply
            if abs(total - expected) > 0.005 * expected:
                raise run.ReportError(f"{rail} bumps carry {total:.1f} mA, where {from_power_report['total']:.1f} mW "
                                      f"at {supply} V needs {expected:.1f} mA")

        macro_counts, liberty_mw = macro_power(folder / "power" / "instances.tsv")
        config = run.read_config(args.config)
        stated = run.stated_sram_mw(config)
        if set(stated) != set(macro_counts):
            raise run.ReportError("the SRAMs of the run are not those whose power the configuration states")
        stated_mw = sum(macro_counts[name] * stated[name] for name in stated)
        if abs(stated_mw + liberty_mw - from_power_report["macro"]) > 0.05:
            raise run.ReportError(f"the stated SRAM power ({stated_mw:.2f} mW) and the Liberty's "
                                  f"({liberty_mw:.2f} mW) do not make the run's {from_power_report['macro']:.2f} mW")
        views = [entry["lib"]["typical"] for entry in config.get("macro", []) if "typical" in entry.get("lib", {})]
        if not views or any(view not in report["inputs"] for view in views):
            raise run.ReportError("the run did not read the SRAM power views that the configuration names")

        map_supply, map_worst, regions = read_hot_spots(Path(args.hot_spots), folder)
        if abs(map_supply - supply) > 1e-6 or set(map_worst) != set(rails):
            raise run.ReportError(f"{args.hot_spots} is not of this run's rails and supply")
        for rail in rails:
            if abs(map_worst[rail]["mv"] - drops[rail]["mv"]) > 0.011 or \
                    math.hypot(map_worst[rail]["x"] - drops[rail]["x"], map_worst[rail]["y"] - drops[rail]["y"]) > 0.02:
                raise run.ReportError(f"the map's worst {rail} drop is not sign-off's (make ir-map)")
        images = dict(zip(rails, args.images))
        run.check_newer([args.hot_spots, *args.images], folder / "report.json", "rerun make ir-map")
        before = read_before(Path(args.before), regions, rails)

        context = {"drops": drops, "supply": supply, "scale": args.scale, "limit": args.limit, "pitch": args.pitch,
                   "bump_size": args.bump_size, "die": die, "origin": origin, "shapes": shapes,
                   "currents": currents, "virus": from_power_report,
                   "window": (from_power_report["start"], from_power_report["end"]),
                   "period": run.figure(report, "period_core_clk_ns"),
                   "counts": virus_counts(folder / "activity" / "run.log"),
                   "macro_counts": macro_counts, "liberty_mw": liberty_mw, "stated": stated,
                   "map_worst": map_worst, "regions": regions, "before": before, "before_what": args.before_what,
                   "images": images, "out": args.out}
        text = document(report, run.commit_of(report), context)
    except (run.ReportError, OSError, ValueError) as error:
        sys.exit(f"MISS: {error}")
    run.write(args.out, text)
    worst = max(drops.values(), key=lambda drop: drop["pct"])
    print(f"wrote {args.out}: worst drop {worst['pct']:.2f}% at virus power, "
          f"{args.scale * worst['pct']:.2f}% at {args.scale:g} times")


if __name__ == "__main__":
    main()
