#!/usr/bin/env python3
"""Share of standard cells by threshold flavour in a placed DEF, against the SLVT limit."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, percent of cells")
arguments = parser.parse_args()

# Taps, fillers and decaps carry no logic and are left out of the count.
excluded = re.compile(r"^(TAPCELL|FILLER|DECAP)")
flavour_of = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

counts = collections.Counter()
in_components = False
with open(arguments.def_file) as text:
    for line in text:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if not match:
            continue
        master = match.group(2)
        if excluded.match(master):
            continue
        flavour = flavour_of.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
        elif not master.startswith("fakeram"):
            sys.exit(f"MISS: no threshold flavour in the cell name {master}")

total = sum(counts.values())
if total == 0:
    sys.exit(f"MISS: no standard cells found in {arguments.def_file}")
for flavour in ("R", "L", "SL", "SRAM"):
    print(f"{flavour:5s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.2f}%")
share = 100.0 * counts["SL"] / total
print(f"FIGURE slvt_share_pct {share:.2f}")
if share > arguments.limit:
    print(f"MISS: SLVT share {share:.2f}% is over the limit of {arguments.limit}%")
    sys.exit(1)
print(f"ok: SLVT share {share:.2f}% is within {arguments.limit}%")
