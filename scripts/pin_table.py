#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

RAILS = ("VDD", "VSS")
TOLERANCE = 0.002  # um, a few database units


def read_pins(path):
    with open(path) as handle:
        text = []
        for line in handle:
            text.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(text)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    if "PINS" not in text:
        sys.exit("error: no PINS section in " + path)
    section = text[text.index("\nPINS "):]

    pins = {}
    for block in re.split(r"\n\s+- ", section)[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block).group(1)
        shapes = []
        for layer, xl, yl, xh, yh, status, x, y, orient in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block):
            if orient != "N":
                sys.exit(f"error: pin {name} has orientation {orient}, which this table does not take")
            shapes.append((layer, (int(x) + int(xl)) / units, (int(y) + int(yl)) / units,
                           (int(x) + int(xh)) / units, (int(y) + int(yh)) / units))
        if not shapes:
            sys.exit(f"error: pin {name} has no placed shape")
        pins[name] = (direction, shapes)
    return die, pins


# SIGNAL PINS
def edge_of(shape, die):
    _, xl, yl, xh, yh = shape
    if abs(xl - die[0]) < TOLERANCE:
        return "west", (yl + yh) / 2
    if abs(xh - die[2]) < TOLERANCE:
        return "east", (yl + yh) / 2
    if abs(yl - die[1]) < TOLERANCE:
        return "south", (xl + xh) / 2
    if abs(yh - die[3]) < TOLERANCE:
        return "north", (xl + xh) / 2
    return None, None


def signal_rows(die, pins):
    ports = defaultdict(list)
    for name, (direction, shapes) in pins.items():
        if name in RAILS:
            continue
        side, position = edge_of(shapes[0], die)
        if side is None:
            sys.exit(f"error: pin {name} does not touch the die edge")
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        ports[base].append((index, direction, side, shapes[0][0], position))

    rows = []
    for base, bits in ports.items():
        sides = {bit[2] for bit in bits}
        if len(sides) != 1:
            sys.exit(f"error: port {base} is split over the {' and '.join(sorted(sides))} edges")
        indexes = [bit[0] for bit in bits if bit[0] is not None]
        label = f"{base}[{max(indexes)}:{min(indexes)}]" if indexes else base
        positions = [bit[4] for bit in bits]
        layers = ", ".join(sorted({bit[3] for bit in bits}))
        rows.append((sides.pop(), min(positions), label, bits[0][1].lower(), layers, max(positions)))
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    return rows


# BUMP PADS
# The pin shapes of a pad are the pieces of its own rail's M9 straps that lie
# in the square, so every piece spans the pad's full height, and a piece cut
# short by the pad's side gives that side.
def bump_pads(pins):
    pads = []
    for rail in RAILS:
        if rail not in pins:
            sys.exit(f"error: no {rail} pin")
        shapes = pins[rail][1]
        full_width = max(xh - xl for _, xl, _, xh, _ in shapes)
        rows = defaultdict(list)
        for layer, xl, yl, xh, yh in shapes:
            rows[(round(yl, 3), round(yh, 3), layer)].append((xl, xh))
        for (yl, yh, layer), pieces in rows.items():
            size = yh - yl
            pieces.sort()
            group = [pieces[0]]
            for piece in pieces[1:] + [None]:
                if piece is not None and piece[1] - group[0][0] <= size + TOLERANCE:
                    group.append(piece)
                    continue
                low = group[0][0] if group[0][1] - group[0][0] < full_width - TOLERANCE else None
                high = group[-1][1] if group[-1][1] - group[-1][0] < full_width - TOLERANCE else None
                span = (group[-1][1] - size, group[0][0])
                pads.append({"rail": rail, "layer": layer, "size": size, "y": (yl + yh) / 2,
                             "low": low, "high": high, "span": span})
                group = [piece]
    return pads


def place_bumps(pads):
    sizes = {round(pad["size"], 3) for pad in pads}
    layers = {pad["layer"] for pad in pads}
    if len(sizes) != 1 or len(layers) != 1:
        sys.exit(f"error: bump pads differ in size {sorted(sizes)} or layer {sorted(layers)}")
    size = sizes.pop()

    rows = sorted({round(pad["y"], 3) for pad in pads})
    steps = {round(b - a, 3) for a, b in zip(rows, rows[1:])}
    if len(steps) != 1:
        sys.exit(f"error: bump rows are not evenly spaced: {rows}")
    pitch = steps.pop()

    # Each pad's left side, exact where a piece was cut, else a range.
    for pad in pads:
        if pad["low"] is not None:
            pad["left"] = (pad["low"], pad["low"])
        elif pad["high"] is not None:
            pad["left"] = (pad["high"] - size, pad["high"] - size)
        else:
            pad["left"] = pad["span"]
    exact = sorted(pad["left"][0] for pad in pads if pad["left"][0] == pad["left"][1])
    if not exact:
        sys.exit("error: no bump pad has a strap piece cut by its side, so no column can be placed")
    phase = exact[0] % pitch
    for pad in pads:
        column = round((pad["left"][1] - phase) / pitch)
        left = phase + column * pitch
        if not pad["left"][0] - TOLERANCE <= left <= pad["left"][1] + TOLERANCE:
            sys.exit(f"error: the pad at y {pad['y']:.3f} does not lie on the {pitch} um column grid")
        pad["x"] = left + size / 2

    xs = sorted({round(pad["x"], 3) for pad in pads})
    bumps = []
    for pad in pads:
        i = xs.index(round(pad["x"], 3))
        j = rows.index(round(pad["y"], 3))
        bumps.append((i, j, pad["x"], pad["y"], pad["rail"]))
    bumps.sort()
    return bumps, size, pitch, layers.pop(), len(xs), len(rows)


def check_bumps(bumps, pitch, columns, rows):
    faults = []
    cells = {(i, j) for i, j, *_ in bumps}
    if len(cells) != len(bumps) or len(bumps) != columns * rows:
        faults.append(f"{len(bumps)} pads on a {columns} x {rows} array")
    x0, y0 = bumps[0][2], bumps[0][3]
    for i, j, x, y, rail in bumps:
        if abs(x - x0 - i * pitch) > TOLERANCE or abs(y - y0 - j * pitch) > TOLERANCE:
            faults.append(f"bump ({i}, {j}) at ({x:.3f}, {y:.3f}) is off the {pitch} um grid")
        expected = "VDD" if (i + j) % 2 == 0 else "VSS"
        if rail != expected:
            faults.append(f"bump ({i}, {j}) is {rail}, {expected} expected where i + j is {'even' if expected == 'VDD' else 'odd'}")
    return faults


# MIRRORED INSTANCES
# A mirrored bump lands on the unmirrored grid when the die less twice the
# first bump's offset is a whole number of pitches, and keeps its rail when
# that number is even.
def mirror_rule(extent, offset, pitch):
    steps = (extent - 2 * offset) / pitch
    if abs(steps - round(steps)) * pitch > TOLERANCE:
        return None
    return round(steps)


def write_rst(path, source, die, rows, bumps, size, pitch, layer, columns, bump_rows):
    width, height = die[2] - die[0], die[3] - die[1]
    x0, y0 = bumps[0][2], bumps[0][3]
    lines = [".. Generated by scripts/pin_table.py from the final DEF (make pin-table). Do not edit.", ""]
    lines += [f"The die is {width:g} x {height:g} um, with its origin at the lower left corner. "
              "Pin positions are the centres of the pin shapes along their edge, x on the north "
              "and south edges and y on the west and east edges.", ""]
    lines += ["Signal pins", "~~~~~~~~~~~", ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - port", "     - direction",
              "     - edge", "     - layers", "     - first (um)", "     - last (um)"]
    for side, first, label, direction, layers, last in rows:
        lines += [f"   * - ``{label}``", f"     - {direction}", f"     - {side}", f"     - {layers}",
                  f"     - {first:.3f}", f"     - {last:.3f}"]
    lines += ["", "Bumps", "~~~~~", ""]
    lines += [f"The block has {len(bumps)} bumps in {columns} columns and {bump_rows} rows at a "
              f"{pitch:g} um pitch, each on a {size:g} x {size:g} um pad on {layer}. Bump (0, 0) is "
              f"centred at ({x0:.3f}, {y0:.3f}) um, and bump (i, j) at "
              f"({x0:.3f} + {pitch:g} i, {y0:.3f} + {pitch:g} j) um. It is VDD where i + j is even.", ""]
    for name, extent, offset, count in (("MY", width, x0, columns), ("MX", height, y0, bump_rows)):
        steps = mirror_rule(extent, offset, pitch)
        if steps is None:
            lines += [f"- {name}: the mirrored bumps fall off the {pitch:g} um grid.", ""]
        elif steps != count - 1:
            lines += [f"- {name}: the mirrored bumps land on the grid but not on the array itself.", ""]
        else:
            kept = "every bump keeps its rail" if steps % 2 == 0 else "every bump changes rail"
            lines += [f"- {name}: the array falls on itself, and {kept}.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - bump (i, j)", "     - x (um)",
              "     - y (um)", "     - rail"]
    for i, j, x, y, rail in bumps:
        lines += [f"   * - ({i}, {j})", f"     - {x:.3f}", f"     - {y:.3f}", f"     - {rail}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Tabulate the block's pins and bumps from its DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--rst", help="write the tables as reStructuredText")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    rows = signal_rows(die, pins)
    bumps, size, pitch, layer, columns, bump_rows = place_bumps(bump_pads(pins))
    faults = check_bumps(bumps, pitch, columns, bump_rows)
    for fault in faults:
        print("MISS: " + fault)
    print(f"{len(rows)} ports, {sum(1 for name in pins if name not in RAILS)} signal pins, "
          f"{len(bumps)} bumps ({columns} x {bump_rows}, {pitch:g} um), first at ({bumps[0][2]:.3f}, {bumps[0][3]:.3f})")
    if faults:
        sys.exit(1)
    if args.rst:
        write_rst(args.rst, args.def_file, die, rows, bumps, size, pitch, layer, columns, bump_rows)
        print("wrote " + args.rst)


if __name__ == "__main__":
    main()
