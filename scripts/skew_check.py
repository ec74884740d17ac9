#!/usr/bin/env python3
import argparse
import sys

REQUIRED = ("corner", "register_pins", "register_arrival_mean_ps", "register_skew_ps",
            "register_spread_early_late_ps", "sram_pins", "sram_advance_least_ps", "sram_advance_most_ps")


def read_report(path):
    figures = {}
    try:
        for line in open(path):
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    except OSError as error:
        print(f"MISS: {error}")
        return None
    missing = [key for key in REQUIRED if key not in figures]
    if missing:
        print(f"MISS: {path} lacks {', '.join(missing)}")
        return None
    return figures


def main():
    parser = argparse.ArgumentParser(description="core_clk skew over register clock pins, with the SRAM clock arrival beside it.")
    parser.add_argument("reports", nargs="+", help="one report a corner")
    parser.add_argument("--limit", type=float, default=60.0, help="largest skew in ps (the specification's target)")
    parser.add_argument("--corners", default="SS,FF", help="corners that must each have a report")
    args = parser.parse_args()

    reports = [read_report(path) for path in args.reports]
    if any(report is None for report in reports):
        return 1
    absent = set(args.corners.split(",")) - {report["corner"] for report in reports}
    if absent:
        print(f"MISS: no report at {', '.join(sorted(absent))}")
        return 1

    print(f"{'corner':<7} {'registers':>9} {'mean ps':>8} {'skew ps':>8} {'early-late ps':>14} {'SRAMs':>6} "
          f"{'SRAM early ps':>16}")
    failed = False
    for report in reports:
        skew = float(report["register_skew_ps"])
        print(f"{report['corner']:<7} {report['register_pins']:>9} {float(report['register_arrival_mean_ps']):8.1f} "
              f"{skew:8.1f} {float(report['register_spread_early_late_ps']):14.1f} {report['sram_pins']:>6} "
              f"{float(report['sram_advance_least_ps']):7.1f} to {float(report['sram_advance_most_ps']):5.1f}")
        if skew > args.limit:
            print(f"MISS: core_clk skew at {report['corner']} is {skew:.1f} ps, limit {args.limit:.0f} ps")
            failed = True

    if not failed:
        print(f"PASS: core_clk skew within {args.limit:.0f} ps at {', '.join(r['corner'] for r in reports)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
