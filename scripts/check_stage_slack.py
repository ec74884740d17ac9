#!/usr/bin/env python3
"""Fails when a layout stage's log ends with negative slack that signoff/pending does not list."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--stage", required=True)
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--setup-only", action="store_true", help="for stages before the clock tree, where hold is not judged")
arguments = parser.parse_args()

try:
    text = open(arguments.log).read()
except OSError as error:
    sys.exit(f"MISS: cannot read {arguments.log}: {error}")

slack = {}
kinds = ("max",) if arguments.setup_only else ("max", "min")
for kind in kinds:
    found = re.findall(rf"^worst slack {kind} (-?[0-9.]+)", text, re.M)
    if not found:
        sys.exit(f"MISS: {arguments.log} has no 'worst slack {kind}' line")
    slack[kind] = float(found[-1])

listed = set()
try:
    for line in open(arguments.pending):
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])
except FileNotFoundError:
    pass

failed = False
for kind, name in (("max", "setup"), ("min", "hold")):
    if kind not in slack:
        continue
    key = f"flow_slack_{arguments.stage}_{name}"
    value = slack[kind]
    if value < 0 and key not in listed:
        print(f"MISS: {arguments.stage} {name} slack {value} ps, and {key} is not listed in {arguments.pending}")
        failed = True
    else:
        note = " (listed as pending)" if value < 0 else ""
        print(f"ok: {arguments.stage} {name} slack {value} ps{note}")
sys.exit(1 if failed else 0)
