#!/usr/bin/env python3
"""Writes the supply pins of a layout DEF with one bump pad moved or removed, which the virus IR report must refuse."""

import argparse
import re
from pathlib import Path

SUPPLY_NETS = ("VDD", "VSS")
HEADER_KEYWORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")

# The first VDD pad of the second bump row is moved (dx, dy in DEF units) or removed.
CASES = {
    "pad_east": ((3000, 0), "in x off the 50 um bump grid"),
    "pad_north": ((0, 500), "in y off the 50 um bump grid"),
    "pad_removed": (None, "lies in no VDD pad"),
}


def read_layout(path):
    header = []
    pins = {}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in HEADER_KEYWORDS:
                header.append(line)
            elif words[:2] == ["END", "PINS"]:
                break
            elif words[0] == "-":
                current = words[1] if words[1] in SUPPLY_NETS else None
                if current:
                    pins[current] = {"head": line, "ports": []}
            elif current and words[:2] == ["+", "PORT"]:
                pins[current]["ports"].append([line])
            elif current and pins[current]["ports"]:
                pins[current]["ports"][-1].append(line)
    if set(pins) != set(SUPPLY_NETS):
        raise SystemExit(f"{path}: no pins of {' and '.join(sorted(set(SUPPLY_NETS) - set(pins)))}")
    return header, pins


def port_place(port):
    text = "".join(port)
    box = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
    if not box or not place:
        raise SystemExit(f"unparsed port '{text.strip()}'")
    return int(place[1]), int(place[2]) + int(box[2])


def chosen_pad(ports):
    bottoms = sorted({port_place(port)[1] for port in ports})
    if len(bottoms) < 2:
        raise SystemExit("the VDD pads form fewer than two rows")
    row = sorted((port for port in ports if port_place(port)[1] == bottoms[1]), key=lambda port: port_place(port)[0])
    first = port_place(row[0])[0]
    return [port for port in row if port_place(port)[0] - first < 20000]


def moved(port, shift):
    dx, dy = shift
    return [re.sub(r"(\+ (?:FIXED|PLACED) )\( (-?\d+) (-?\d+) \)",
                   lambda match: f"{match[1]}( {int(match[2]) + dx} {int(match[3]) + dy} )", line) for line in port]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("layout", help="a DEF whose bump pads the report takes")
    parser.add_argument("output")
    arguments = parser.parse_args()
    header, pins = read_layout(arguments.layout)
    shift, message = CASES[arguments.case]

    pad = chosen_pad(pins["VDD"]["ports"])
    ports = []
    for port in pins["VDD"]["ports"]:
        if any(port is piece for piece in pad):
            if shift is None:
                continue
            port = moved(port, shift)
        ports.append(port)
    pins["VDD"]["ports"] = ports

    lines = header + [f"PINS {len(SUPPLY_NETS)} ;\n"]
    for net in SUPPLY_NETS:
        lines.append(pins[net]["head"])
        for port in pins[net]["ports"]:
            lines += port
        lines[-1] = lines[-1].rstrip().rstrip(";").rstrip() + " ;\n"
    lines += ["END PINS\n", "END DESIGN\n"]
    Path(arguments.output).write_text("".join(lines))
    print(message)


if __name__ == "__main__":
    main()
