#!/usr/bin/env python3
import argparse
import io
import json
import re
import sys
from contextlib import redirect_stdout
from pathlib import Path

import report_run as run
from power_ratio import cell_power

WORKLOADS = ("idle", "sustained")
GROUPS = ("sequential", "combinational", "clock")
CORNERS = {"TT": "typical", "SS": "slow", "FF": "fast"}


# OWN WORKLOAD RUNS
def read_groups(path):
    if not Path(path).is_file():
        raise run.ReportError(f"{path}: no such file (make power-report)")
    message = io.StringIO()
    with redirect_stdout(message):
        figures = cell_power(path)
    if figures is None:
        raise run.ReportError(message.getvalue().strip().removeprefix("MISS: "))
    return figures


def read_window(path):
    if not Path(path).is_file():
        raise run.ReportError(f"{path}: no such file (make power-report)")
    words = Path(path).read_text().split()
    if len(words) != 2 or not all(word.isdigit() for word in words):
        raise run.ReportError(f"{path}: unparsed window '{' '.join(words)}'")
    start, end = (int(word) / 1000 for word in words)
    if end <= start:
        raise run.ReportError(f"{path}: the window ends before it starts")
    return start, end


def read_annotation(path):
    if not Path(path).is_file():
        raise run.ReportError(f"{path}: no such file (make power-report)")
    counts = dict(re.findall(r"^(saif|unannotated)\s+(\d+)$", Path(path).read_text(), re.M))
    if set(counts) != {"saif", "unannotated"}:
        raise run.ReportError(f"{path}: no 'saif' and 'unannotated' pin counts")
    return int(counts["saif"]), int(counts["unannotated"])


def read_corner(path):
    match = re.search(r"^set corner (\w+)$", Path(path).read_text(), re.M)
    if not match:
        raise run.ReportError(f"{path}: sets no corner")
    return match.group(1)


def macro_model(path):
    # The power views have no internal power, so any left shows the kit's own view
    try:
        internal = float(json.loads(Path(path).read_text())["Macro"]["internal"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise run.ReportError(f"{path}: no SRAM internal power ({error})") from None
    if internal > 0:
        return "the kit's placeholder SRAM Liberty, with its own internal power"
    return "the SRAM power views without internal power"


def read_breakdown(path, cells_mw):
    if not Path(path).is_file():
        raise run.ReportError(f"{path}: no such file, so there is no breakdown by unit (make power-breakdown)")
    try:
        breakdown = json.loads(Path(path).read_text())
        units = breakdown["by_unit"]
        networks = breakdown["by_clock_net"]
        for name, unit in units.items():
            values = [float(unit[key]) for key in GROUPS + ("total",)]
            if abs(sum(values[:3]) - values[3]) > 0.01:
                raise ValueError(f"unit {name}: its groups do not add up to its total")
        networks = {name: float(value) for name, value in networks.items()}
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise run.ReportError(f"{path}: unparsed breakdown ({error})") from None
    total = sum(float(unit["total"]) for unit in units.values())
    if abs(total - cells_mw) > max(0.01 * cells_mw, 0.01):
        raise run.ReportError(f"{path}: units add up to {total:.3f} mW, the power report gives {cells_mw:.3f} mW")
    return units, networks


# SIGN-OFF VIRUS RUN
def virus(report):
    text = run.item_text(report, "power", "total")
    match = re.match(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", text)
    if not match:
        raise run.ReportError(f"{report['folder']}/report.json: unparsed power total '{text}'")
    figures = {name: run.figure(report, f"{name}_power_mw") for name in GROUPS + ("macro",)}
    figures["total"] = run.figure(report, "power_mw")
    figures["cells"] = sum(figures[name] for name in GROUPS)
    if abs(figures["cells"] + figures["macro"] - figures["total"]) > 0.01:
        raise run.ReportError(f"{report['folder']}/report.json: power groups do not add up to power_mw")
    annotated = run.item_text(report, "power", "annotated")
    pins = re.match(r"^([\d.]+) % \(at least [\d.]+\), of (\d+) pins$", annotated)
    if not pins:
        raise run.ReportError(f"{report['folder']}/report.json: unparsed power annotation '{annotated}'")
    return {"workload": match.group(2), "mode": match.group(3), "corner": match.group(4),
            "annotated": f"{float(pins.group(1)):g}% of {int(pins.group(2)):,}",
            "start": run.figure(report, "bench_virus_start_ns"), "end": run.figure(report, "bench_virus_end_ns"),
            **figures}


# DOCUMENT
def unit_table(units):
    rows = []
    for name, unit in sorted(units.items(), key=lambda item: -float(item[1]["total"])):
        rows.append([name] + [run.number(float(unit[key]), 3) for key in GROUPS + ("total",)])
    return run.table(["unit", "sequential (mW)", "combinational (mW)", "clock (mW)", "total (mW)"], rows,
                     [28, 18, 18, 18, 18])


def stated_text(stated):
    sizes = {"fakeram_256x128": "256x128", "fakeram7_256x34": "256x34"}
    return " and ".join(f"{value:g} mW for each {sizes.get(name, name)}" for name, value in stated.items())


def document(report, commit, own, windows, annotation, corner, breakdowns, virus_run, macros_from, stated, period,
             limit):
    idle, sustained = own["idle"], own["sustained"]
    ratio = 100 * idle["cells"] / sustained["cells"]
    verdict = "within" if ratio <= limit else "over"

    text = run.header("scripts/report_power.py", report, commit)
    text += run.title("Power")
    text += run.paragraph(
        "The block's standard-cell power is measured at two workloads of the testbench. The idle run has no "
        "traffic, with the timer sweep running. The sustained run carries the full load of one receive event "
        "every cycle and one snooped line every four cycles. The specification limits idle standard-cell "
        f"power to {limit:g}% of sustained full-load power. Sign-off measures a third workload, the power "
        "virus, which draws the most current and sets the IR drop.")
    text += run.paragraph(
        f"All figures are for the layout that sign-off run {run.literal(report['run'])} signed off, built "
        f"from commit {commit}. The idle and sustained runs read that same layout, as its checksum shows.")

    text += run.title("Idle against full load", "-")
    text += run.paragraph(
        f"Idle standard-cell power is {idle['cells']:.2f} mW, {ratio:.1f}% of the sustained "
        f"{sustained['cells']:.2f} mW, {verdict} the limit of {limit:g}%.")
    rows = [
        ["sequential", *(run.number(own[name]["Sequential"]) for name in WORKLOADS), run.number(virus_run["sequential"])],
        ["combinational", *(run.number(own[name]["Combinational"]) for name in WORKLOADS),
         run.number(virus_run["combinational"])],
        ["clock", *(run.number(own[name]["Clock"]) for name in WORKLOADS), run.number(virus_run["clock"])],
        ["standard cells", *(run.number(own[name]["cells"]) for name in WORKLOADS), run.number(virus_run["cells"])],
        ["SRAM macros (estimate)", *(run.number(own[name]["Macro"]) for name in WORKLOADS),
         run.number(virus_run["macro"])],
        ["total", *(run.number(own[name]["cells"] + own[name]["Macro"]) for name in WORKLOADS),
         run.number(virus_run["total"])],
    ]
    text += run.table(["group", "idle (mW)", "sustained (mW)", "virus, sign-off (mW)"], rows, [34, 22, 22, 22])
    text += run.paragraph(
        "The clock group holds the cells of the clock networks, buffers and clock gates. Registers count "
        "as sequential, with the power of their clock pins.")
    text += run.paragraph(
        f"The SRAM figures rest on models and are estimates. The idle and sustained runs read {macros_from}. "
        "Sign-off reads the power views without internal power and adds the stated full-activity figures of "
        f"{stated_text(stated)} to every macro, whatever its activity. The SRAMs do not count in the idle "
        "limit.")

    text += run.title("By unit", "-")
    text += run.paragraph(
        f"The breakdown comes from {run.literal('make power-breakdown')}, which names the unit of each "
        "register from its hierarchical name and gives each logic cell the unit of the registers that it "
        "feeds.")
    for name in WORKLOADS:
        text += run.paragraph(f"{name.capitalize()} run:")
        text += unit_table(breakdowns[name][0])
    networks = sorted(set(breakdowns["idle"][1]) | set(breakdowns["sustained"][1]),
                      key=lambda key: -breakdowns["sustained"][1].get(key, 0.0))
    text += run.paragraph(
        "The clock tree's power by network follows. A clock gate starts a network of its own, and the "
        "trunk of each clock is the part above the gates.")
    rows = [[network] + [run.number(breakdowns[name][1].get(network, 0.0), 3) for name in WORKLOADS]
            for network in networks]
    text += run.table(["clock network", "idle (mW)", "sustained (mW)"], rows, [50, 25, 25])

    text += run.title("How the figures were taken", "-")
    text += run.paragraph(
        f"Power is computed at the {CORNERS.get(corner, corner)} corner ({corner}), with "
        "parasitics extracted from the routed layout. The activity comes from a gate-level simulation of "
        "the routed netlist at zero delay, counted over the window of each run that the table gives.")
    rows = []
    for name in WORKLOADS:
        start, end = windows[name]
        annotated, missing = annotation[name]
        rows.append([name, run.number(start, 1), run.number(end, 1), f"{(end - start) / period:,.0f}",
                     f"{annotated:,} of {annotated + missing:,}"])
    rows.append([f"virus ({virus_run['workload']})", run.number(virus_run["start"], 1),
                 run.number(virus_run["end"], 1), f"{(virus_run['end'] - virus_run['start']) / period:,.0f}",
                 virus_run["annotated"]])
    text += run.table(["workload", "from (ns)", "to (ns)", "core_clk cycles", "pins with activity"],
                      rows, [20, 16, 16, 18, 30])
    text += run.paragraph(
        f"Sign-off computes the virus power in its own run of the bench on the final netlist, in mode "
        f"{virus_run['mode']} at corner {virus_run['corner']}.")

    text += run.title("Not covered", "-")
    notes = ["Glitch power. The activity has no cell delays, so glitches are not seen, at any of the three "
             "workloads."]
    notes.append("The slow and fast corners.")
    text += run.bullets(notes)
    return text, ratio


def main():
    parser = argparse.ArgumentParser(description="Idle, sustained and virus power report of a signed-off layout.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--power-dir", required=True, help="folder of the idle and sustained power runs")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout DEF")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the stated SRAM power")
    parser.add_argument("--power-script", required=True, help="the power runs' script, which sets their corner")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle power, percent of sustained")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power_dir = Path(args.power_dir)
    try:
        config = run.read_config(args.config)
        own = {name: read_groups(power_dir / f"{name}.json") for name in WORKLOADS}
        windows = {name: read_window(power_dir / f"{name}.window") for name in WORKLOADS}
        annotation = {name: read_annotation(power_dir / f"{name}.power.log") for name in WORKLOADS}
        breakdowns = {name: read_breakdown(power_dir / f"{name}.breakdown.json", own[name]["cells"])
                      for name in WORKLOADS}
        report = run.read_run(args.run)
        virus_run = virus(report)
        run.check_layout(report, args.def_file)
        run.check_newer([power_dir / f"{name}.{kind}" for name in WORKLOADS for kind in ("json", "breakdown.json")],
                        args.def_file, "rerun make power-report power-breakdown")
        text, ratio = document(report, run.commit_of(report), own, windows, annotation,
                               read_corner(args.power_script), breakdowns, virus_run,
                               macro_model(power_dir / "sustained.json"), run.stated_sram_mw(config),
                               run.figure(report, "period_core_clk_ns"),
                               args.limit)
    except (run.ReportError, OSError, ValueError) as error:
        sys.exit(f"MISS: {error}")
    run.write(args.out, text)
    print(f"wrote {args.out}: idle standard-cell power {ratio:.1f}% of sustained")


if __name__ == "__main__":
    main()
