#!/usr/bin/env python3
"""Writes a placed DEF with one floorplan fault, which the floorplan check must reject."""

import argparse
import re
from pathlib import Path

CASES = {
    # The west context SRAM of a tile moved onto its east partner.
    "macro_overlap": "overlap",
    # A receive pin moved from the west edge to the north edge.
    "pin_side": "on the north edge",
}


def move_macro(text):
    pattern = re.compile(r"(- \S+g_context\\\[(\d)\\\]\S+ fakeram_256x128 \+ \w+ )(\( -?\d+ -?\d+ \))")
    places = pattern.findall(text)
    east = next(place for place in places if place[1] == "1")
    west = next(place for place in places if place[1] == "0" and place[2] != east[2])
    return text.replace(west[0] + west[2], west[0] + east[2], 1)


def move_pin(text):
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    pattern = re.compile(r"(- rx_valid \+ NET rx_valid.*?\+ PLACED )\( -?\d+ -?\d+ \) \w+", re.S)
    return pattern.sub(lambda match: f"{match[1]}( {die[2] // 3} {die[3]} ) S", text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("placed", help="a DEF that passes the check")
    parser.add_argument("output")
    arguments = parser.parse_args()
    text = Path(arguments.placed).read_text()
    changed = move_macro(text) if arguments.case == "macro_overlap" else move_pin(text)
    if changed == text:
        raise SystemExit(f"case {arguments.case} changed nothing in {arguments.placed}")
    Path(arguments.output).write_text(changed)
    print(CASES[arguments.case])


if __name__ == "__main__":
    main()
