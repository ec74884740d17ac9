#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

GROUPS = ("sequential", "combinational", "clock")
REPORT_GROUPS = {"sequential": "Sequential", "combinational": "Combinational", "clock": "Clock", "macro": "Macro"}
ROOTS = ("core_clk", "coh_clk")


def register_base(name):
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def network_label(name, networks):
    if name in ROOTS:
        return name + " trunk"
    if name.startswith("clockgate$"):
        return f"inferred gates, {networks[name]['unit']} ({networks[name]['parent']})"
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--networks", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--tolerance", type=float, default=0.001, help="mW")
    args = parser.parse_args()

    with open(args.networks) as handle:
        networks = {row["network"].replace("\\", ""): {key: value.replace("\\", "") for key, value in row.items()}
                    for row in csv.DictReader(handle, delimiter="\t")}
    with open(args.groups) as handle:
        report = json.load(handle)
    with open(args.cells) as handle:
        cells = list(csv.DictReader(handle, delimiter="\t"))
    if not cells:
        sys.exit(f"MISS: {args.cells} lists no cells")

    by_unit = collections.defaultdict(lambda: dict.fromkeys(GROUPS + ("total",), 0.0))
    group_sum = collections.defaultdict(float)
    tree = collections.defaultdict(float)
    sinks = collections.defaultdict(lambda: {"registers": 0, "register_mW": 0.0})
    ungated = collections.defaultdict(lambda: {"count": 0, "mW": 0.0, "registers": collections.Counter()})

    for cell in cells:
        for key in ("cell", "unit", "network"):
            cell[key] = cell[key].replace("\\", "")
        # the reset synchronizers belong to the top level
        cell["unit"] = re.sub(r"^u_\w+_sync$", "top", cell["unit"])
        power = float(cell["total"]) * 1e3
        group = cell["group"]
        group_sum[group] += power
        if group == "macro":
            continue
        unit = by_unit[cell["unit"]]
        unit[group] += power
        unit["total"] += power
        network = cell["network"]
        if network == "-":
            continue
        label = network_label(network, networks)
        if group == "clock":
            tree[label] += power
        elif group == "sequential":
            sinks[label]["registers"] += 1
            sinks[label]["register_mW"] += power
            if network in ROOTS:
                entry = ungated[cell["unit"]]
                entry["count"] += 1
                entry["mW"] += power
                entry["registers"][register_base(cell["cell"])] += 1

    # GROUP TOTALS AGAINST THE POWER REPORT
    failures = []
    for group, name in REPORT_GROUPS.items():
        expected = report[name]["total"] * 1e3
        got = group_sum[group]
        if abs(got - expected) > args.tolerance:
            failures.append(f"{group}: cells sum to {got:.4f} mW, the report gives {expected:.4f} mW")
    if failures:
        for line in failures:
            print("MISS: " + line)
        sys.exit(1)

    standard_cells = sum(group_sum[group] for group in GROUPS)
    result = {
        "run": args.run,
        "standard_cells_mW": round(standard_cells, 4),
        "by_unit": {name: {key: round(value, 4) for key, value in unit.items()} for name, unit in sorted(by_unit.items())},
        "by_clock_net": {name: round(value, 4) for name, value in sorted(tree.items())},
        "clock_net_sinks": {name: {"registers": entry["registers"], "register_mW": round(entry["register_mW"], 4)}
                            for name, entry in sorted(sinks.items())},
        "ungated_registers": {unit: {"count": entry["count"], "mW": round(entry["mW"], 4),
                                     "registers": dict(sorted(entry["registers"].items()))}
                              for unit, entry in sorted(ungated.items())},
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=2)
        handle.write("\n")

    lines = [f"{args.run}: standard cells {standard_cells:.3f} mW", ""]
    lines.append(f"{'unit':<22} {'sequential':>10} {'combinational':>13} {'clock':>8} {'total':>8}")
    for name, unit in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        lines.append(f"{name:<22} {unit['sequential']:>10.3f} {unit['combinational']:>13.3f} {unit['clock']:>8.3f} {unit['total']:>8.3f}")
    lines.append("")
    lines.append(f"{'clock network':<34} {'tree':>8} {'registers':>9} {'reg mW':>8}")
    for name in sorted(set(tree) | set(sinks), key=lambda key: -(tree.get(key, 0.0) + sinks[key]["register_mW"])):
        lines.append(f"{name:<34} {tree.get(name, 0.0):>8.3f} {sinks[name]['registers']:>9} {sinks[name]['register_mW']:>8.3f}")
    lines.append("")
    lines.append("registers on an ungated root")
    for unit, entry in sorted(ungated.items()):
        lines.append(f"  {unit}: {entry['count']} registers, {entry['mW']:.3f} mW")
        for register, count in sorted(entry["registers"].items()):
            lines.append(f"    {register} ({count})")
    with open(args.text, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))


if __name__ == "__main__":
    main()
