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
    # The die grown by 10 um to the east.
    "die_size": "frozen outline",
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


def grow_die(text):
    return re.sub(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                  lambda match: f"DIEAREA ( 0 0 ) ( {int(match[1]) + 10000} {match[2]} )", text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("placed", help="a DEF that passes the check")
    parser.add_argument("output")
    arguments = parser.parse_args()
    text = Path(arguments.placed).read_text()
    changed = {"macro_overlap": move_macro, "pin_side": move_pin, "die_size": grow_die}[arguments.case](text)
    if changed == text:
        raise SystemExit(f"case {arguments.case} changed nothing in {arguments.placed}")
    Path(arguments.output).write_text(changed)
    print(CASES[arguments.case])


if __name__ == "__main__":
    main()
