#!/usr/bin/env python3
"""Fails when the last detailed route of a stage log left violations that signoff/pending does not list."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="+")
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

key = "flow_router_drc"
listed = False
try:
    listed = any(line.split()[:1] == [key] for line in open(arguments.pending))
except FileNotFoundError:
    pass

failed = False
for path in arguments.logs:
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"MISS: cannot read {path}: {error}")
    found = re.findall(r"Number of violations = (\d+)", text)
    if not found:
        sys.exit(f"MISS: {path} reports no detailed route")
    count = int(found[-1])
    if count and not listed:
        print(f"MISS: {path}: {count} router violations, and {key} is not listed in {arguments.pending}")
        failed = True
    else:
        print(f"ok: {path}: {count} router violations" + (" (listed as pending)" if count else ""))
sys.exit(1 if failed else 0)
