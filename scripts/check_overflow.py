#!/usr/bin/env python3
"""Fails when a global route's congestion report overflows by more than a bound.

The report lists one block of four lines for each gcell edge over capacity:
the violation type, the nets, 'comment: capacity:C usage:U congestion:K' and
the edge's box. The overflow is the sum of K over all blocks, as the router's
own final congestion table counts it. An empty report is an overflow of 0;
a missing report or a line of another form fails.
"""
import argparse
import re
import sys

BLOCK = (
    re.compile(r"violation type: \S.*"),
    re.compile(r"\tsrcs:( \S+)*"),
    re.compile(r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)"),
    re.compile(r"\tbbox = \([-0-9.]+, [-0-9.]+\) - \([-0-9.]+, [-0-9.]+\) on Layer \S+"),
)


def overflow(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"MISS: cannot read {path}: {error}")
    if len(lines) % len(BLOCK):
        sys.exit(f"MISS: {path}: {len(lines)} lines, not whole blocks of {len(BLOCK)}")
    total = 0
    for number, line in enumerate(lines, 1):
        match = BLOCK[(number - 1) % len(BLOCK)].fullmatch(line)
        if not match:
            sys.exit(f"MISS: {path}:{number}: cannot parse '{line}'")
        if (number - 1) % len(BLOCK) == 2:
            capacity, usage, congestion = (int(group) for group in match.groups())
            if congestion != usage - capacity or congestion <= 0:
                sys.exit(f"MISS: {path}:{number}: usage {usage} over capacity {capacity} is not {congestion}")
            total += congestion
    return total, len(lines) // len(BLOCK)


parser = argparse.ArgumentParser()
parser.add_argument("report", help="congestion report of the global route")
parser.add_argument("--max", type=int, required=True, help="largest overflow allowed, in tracks")
parser.add_argument("--baseline", help="another route's report, printed beside it")
arguments = parser.parse_args()

total, edges = overflow(arguments.report)
line = f"{arguments.report}: overflow {total} tracks on {edges} gcell edges"
if arguments.baseline:
    base_total, base_edges = overflow(arguments.baseline)
    line += f" ({arguments.baseline}: {base_total} on {base_edges})"
print(line)
if total > arguments.max:
    sys.exit(f"MISS: overflow {total} is over {arguments.max}")
print(f"PASS: overflow {total} is at most {arguments.max}")
