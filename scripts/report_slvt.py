#!/usr/bin/env python3
import argparse
import collections
import re
import subprocess
import sys
from pathlib import Path

import report_run as run
from utilization import read_lef

# The same cells as the threshold check counts
FLAVOURS = ("R", "L", "SL", "SRAM")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM-threshold"}
EXCLUDED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR_OF = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*;\s*$")

# Cells whose names carry no hierarchy, by the step that named them
KINDS = [
    (re.compile(r"^_\d+_$"), "synthesized logic"),
    (re.compile(r"^clockgate\$"), "inferred clock gates"),
    (re.compile(r"^clkbuf_"), "clock tree buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(rebuffer|remap|load_slew|split|wire|max_length|max_cap)\d+$"), "timing and slew repair"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
]
REGISTER = re.compile(r"\$_[A-Z0-9_]+$")


def read_components(path):
    components = []
    declared = None
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if declared is None:
                if line.startswith("COMPONENTS"):
                    match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                    if not match:
                        raise run.ReportError(f"{path}:{number}: unparsed line '{line.strip()}'")
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            match = COMPONENT.match(line)
            if not match:
                raise run.ReportError(f"{path}:{number}: unparsed line in COMPONENTS '{line.strip()[:100]}'")
            components.append((match.group(1).replace("\\", ""), match.group(2)))
    if declared is None or not ended:
        raise run.ReportError(f"{path}: no complete COMPONENTS section")
    if len(components) != declared:
        raise run.ReportError(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    return components


def group_of(name):
    if "." in name:
        return "unit", name.split(".", 1)[0]
    for pattern, kind in KINDS:
        if pattern.search(name):
            return "kind", kind
    if REGISTER.search(name):
        return "unit", "top level"
    return "kind", "other"


def count(def_path, masters):
    tally = collections.defaultdict(lambda: {flavour: [0, 0.0] for flavour in FLAVOURS})
    other_prefixes = collections.Counter()
    macros = 0
    for name, master in read_components(def_path):
        if EXCLUDED.match(master):
            continue
        if master.startswith("fakeram"):
            macros += 1
            continue
        flavour = FLAVOUR_OF.search(master)
        if not flavour:
            raise run.ReportError(f"{def_path}: no threshold flavour in the cell name {master}")
        size = masters.get(master, {}).get("size")
        if size is None:
            raise run.ReportError(f"{master} has no SIZE in the LEF files given")
        group = group_of(name)
        if group == ("kind", "other"):
            other_prefixes[re.sub(r"[\d_]+$", "", name)] += 1
        for key in (group, ("all", "all")):
            entry = tally[key][flavour.group(1)]
            entry[0] += 1
            entry[1] += size[0] * size[1]
    if not tally:
        raise run.ReportError(f"{def_path}: no standard cells")
    return tally, other_prefixes, macros


def check_figure(def_path, share):
    result = subprocess.run([sys.executable, str(Path(__file__).with_name("vt_share.py")), str(def_path)],
                            capture_output=True, text=True)
    match = re.search(r"^FIGURE slvt_share_pct (\S+)$", result.stdout, re.M)
    if not match:
        raise run.ReportError(f"the threshold check gave no figure on {def_path}: {result.stdout.strip()} {result.stderr.strip()}")
    if abs(float(match.group(1)) - share) > 0.01:
        raise run.ReportError(f"SLVT share {share:.2f}% differs from the threshold check's {match.group(1)}%")


# DOCUMENT
def totals(entry):
    cells = sum(entry[flavour][0] for flavour in FLAVOURS)
    area = sum(entry[flavour][1] for flavour in FLAVOURS)
    return cells, area


def group_rows(tally, kind, order):
    rows = []
    for key in order:
        entry = tally[(kind, key)]
        cells, area = totals(entry)
        if cells == 0:
            continue
        row = [key, f"{cells:,}"] + [f"{entry[flavour][0]:,}" for flavour in ("R", "L", "SL")]
        row += [f"{100 * entry['SL'][0] / cells:.1f}%", run.number(area, 0)]
        rows.append(row)
    return rows


def unit_order(tally):
    names = [key for kind, key in tally if kind == "unit"]
    def sort_key(name):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        return (name == "top level", match.group(1) if match else name, int(match.group(2)) if match else -1)
    return sorted(names, key=sort_key)


def document(report, commit, tally, other_prefixes, macros, limit):
    everything = tally[("all", "all")]
    cells, area = totals(everything)
    share = 100 * everything["SL"][0] / cells
    area_share = 100 * everything["SL"][1] / area
    verdict = "within" if share <= limit else "over"
    flavours = [flavour for flavour in FLAVOURS if everything[flavour][0] or flavour != "SRAM"]

    text = run.header("scripts/report_slvt.py", report, commit)
    text += run.title("SLVT share")
    text += run.paragraph(
        "The block is built from the kit's standard cells in three threshold flavours, told apart by the "
        "suffix of the cell name (R for regular, L for low and SL for super-low threshold). Synthesis, the "
        "clock tree and the timing repair steps may use any of them. The specification allows SLVT for at "
        f"most {limit:g}% of the cells.")
    text += run.paragraph(
        f"The counts are of the cells of the layout that sign-off run {run.literal(report['run'])} signed off, built "
        f"from commit {commit}. As in {run.literal('make vt-share')}, taps, fillers and decaps are left out, "
        f"and so are the {macros} SRAM macros. Areas are the cells' LEF sizes.")
    text += run.title("Result", "-")
    text += run.paragraph(
        f"SLVT cells are {share:.2f}% of the {cells:,} cells, {verdict} the limit of {limit:g}%. "
        f"They take {area_share:.1f}% of the cell area.")
    rows = []
    for flavour in flavours:
        number, flavour_area = everything[flavour]
        rows.append([f"{FLAVOUR_NAMES[flavour]} ({flavour})", f"{number:,}", f"{100 * number / cells:.2f}%",
                     run.number(flavour_area, 1), f"{100 * flavour_area / area:.1f}%"])
    rows.append(["all", f"{cells:,}", "100%", run.number(area, 1), "100%"])
    text += run.table(["flavour", "cells", "share of cells", "area (um2)", "share of area"], rows,
                      [28, 16, 18, 20, 18])

    text += run.title("By unit", "-")
    text += run.paragraph(
        "Registers, clock gates and the SRAM wrappers keep their hierarchical names, so the first part of "
        "the name gives the unit. The top level holds the reset distribution registers and the registers "
        "that carry the timebase and configuration to the banks.")
    columns = ["unit", "cells", "RVT", "LVT", "SLVT", "SLVT share", "area (um2)"]
    widths = [24, 12, 12, 12, 12, 14, 14]
    text += run.table(columns, group_rows(tally, "unit", unit_order(tally)), widths)
    text += run.paragraph(
        "Logic cells lost their hierarchy in synthesis, and the buffers that the later steps add are named "
        "after the step, so those cells are listed by kind.")
    kinds = [kind for _, kind in KINDS] + ["other"]
    text += run.table(["kind"] + columns[1:], group_rows(tally, "kind", kinds), widths)
    if other_prefixes:
        names = ", ".join(f"{run.literal(prefix)} ({number})" for prefix, number in other_prefixes.most_common())
        text += run.paragraph(f"The other cells are named {names}.")
    return text, share


def main():
    parser = argparse.ArgumentParser(description="SLVT share report of a signed-off layout.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--def", dest="def_file", help="final layout DEF (default: the run's own copy)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, percent of cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def_file = args.def_file or str(Path(args.run) / "layout" / "final.def")
    try:
        masters, _ = read_lef(args.lef)
        tally, other_prefixes, macros = count(def_file, masters)
        report = run.read_run(args.run)
        if args.def_file:
            run.check_layout(report, def_file)
        text, share = document(report, run.commit_of(report), tally, other_prefixes, macros, args.limit)
        check_figure(def_file, share)
    except (run.ReportError, OSError) as error:
        sys.exit(f"MISS: {error}")
    run.write(args.out, text)
    print(f"wrote {args.out}: SLVT {share:.2f}% of cells")


if __name__ == "__main__":
    main()
