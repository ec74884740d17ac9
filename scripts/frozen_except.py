#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

MARKER = "# FROZEN EXCEPTIONS"
# Cells that the ECO adds come under two patterns; the flops keep their
# register names, and each resized cell and each removed fill or decap cell is
# named.
ADDED_PATTERNS = ["eco_qa_*", "QA_FILL_*"]


def fail(message):
    print(f"frozen_except: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0][: len(columns)] != columns:
        fail(f"{path}: unexpected header {rows[0] if rows else 'none'}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) < len(columns) or not row[0]:
            fail(f"{path}:{number}: cannot parse")
    return [row[0] for row in rows[1:]]


def plain(name):
    return name.replace("\\", "")


def wanted_names(cells_path, removed_path, resized_path):
    cells = read_table(cells_path, ["instance", "master", "x_um", "y_um", "unit"])
    removed = read_table(removed_path, ["instance", "master"])
    resized = read_table(resized_path, ["instance", "from", "to"])
    if not cells:
        fail(f"{cells_path} lists no cells")
    if not removed:
        fail(f"{removed_path} lists no removed fill")
    flops = sorted(plain(name) for name in cells if not name.startswith("eco_qa_"))
    unnamed = [name for name in removed if not re.match(r"(FILLER|DECAP|ECO_FILL_|QA_FILL_)", plain(name))]
    if unnamed:
        fail(f"{removed_path} lists cells that are not fill or decap: {unnamed[:3]}")
    return ADDED_PATTERNS + flops + sorted(plain(name) for name in resized) + sorted(plain(name) for name in removed)


def render(names):
    lines = ["except = ["]
    for name in names:
        escaped = name.replace("\\", "\\\\").replace('"', '\\"')
        lines.append(f'  "{escaped}",')
    lines.append("]")
    return "\n".join(lines)


def split_config(text, path):
    lines = text.split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith(MARKER)]
    if len(starts) != 1:
        fail(f"{path}: expected one line starting '{MARKER}', found {len(starts)}")
    begin = starts[0] + 1
    if begin >= len(lines) or not lines[begin].startswith("except = ["):
        fail(f"{path}: the marker is not followed by an except list")
    end = begin
    while end < len(lines) and not lines[end].rstrip().endswith("]"):
        end += 1
    if end == len(lines):
        fail(f"{path}: the except list does not end")
    return lines[:begin], "\n".join(lines[begin : end + 1]), lines[end + 1 :]


def main():
    parser = argparse.ArgumentParser(description="Frozen-table exceptions of the quick-ACK ECO.")
    parser.add_argument("config")
    parser.add_argument("--cells", required=True, help="the ECO's list of added cells")
    parser.add_argument("--removed", required=True, help="the ECO's list of removed fill and decap")
    parser.add_argument("--resized", required=True, help="the ECO's list of cells given another master")
    parser.add_argument("--write", action="store_true", help="rewrite the configuration's list")
    arguments = parser.parse_args()

    path = Path(arguments.config)
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    before, current, after = split_config(text, path)
    names = wanted_names(arguments.cells, arguments.removed, arguments.resized)
    wanted = render(names)

    if arguments.write:
        path.write_text("\n".join(before + [wanted] + after))
        print(f"wrote {len(names)} exceptions to {path}")
        return
    if current.strip() != wanted.strip():
        listed = set(re.findall(r'"((?:[^"\\]|\\.)*)"', current))
        listed = {name.replace("\\\\", "\\") for name in listed}
        missing = [name for name in names if name not in listed]
        extra = sorted(listed - set(names))
        fail(f"{path} differs from the layout: {len(missing)} names missing (first {missing[:2]}), "
             f"{len(extra)} not in the layout (first {extra[:2]}); run make qa-frozen-except")
    print(f"{path}: {len(names)} exceptions match the layout")


if __name__ == "__main__":
    main()
