#!/usr/bin/env python3
import argparse
import json
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def cell_power(path):
    try:
        groups = json.load(open(path))
        figures = {group: 1e3 * float(groups[group]["total"]) for group in CELL_GROUPS}
        figures["Macro"] = 1e3 * float(groups.get("Macro", {}).get("total", 0.0))
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"MISS: no standard-cell power in {path} ({error})")
        return None
    figures["cells"] = sum(figures[group] for group in CELL_GROUPS)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Idle against sustained standard-cell power.")
    parser.add_argument("--idle", required=True)
    parser.add_argument("--sustained", required=True)
    parser.add_argument("--limit", type=float, default=15.0,
                        help="largest idle power, percent of sustained (the specification's target)")
    args = parser.parse_args()

    idle = cell_power(args.idle)
    sustained = cell_power(args.sustained)
    if idle is None or sustained is None:
        return 1
    if sustained["cells"] <= 0:
        print("MISS: sustained standard-cell power is not above zero")
        return 1

    print(f"{'workload':<10} {'sequential':>11} {'combinational':>14} {'clock':>8} {'cells':>8} {'macros':>8}  (mW)")
    for name, figures in (("idle", idle), ("sustained", sustained)):
        print(f"{name:<10} {figures['Sequential']:11.2f} {figures['Combinational']:14.2f} "
              f"{figures['Clock']:8.2f} {figures['cells']:8.2f} {figures['Macro']:8.2f}")

    ratio = 100 * idle["cells"] / sustained["cells"]
    verdict = "PASS" if ratio <= args.limit else "MISS"
    print(f"{verdict}: idle standard-cell power is {ratio:.1f}% of sustained, limit {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
