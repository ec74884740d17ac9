#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"equivalence_points: {message}", file=sys.stderr)
    sys.exit(1)


def register(point):
    # "bank_gen[4].u_bank.wb_dl[16]$_DFFE_PP_:data" -> "bank_gen[4].u_bank.wb_dl[16]"
    return re.sub(r"\$_\w+$", "", point.split(":")[0])


def read_expected(path):
    registers = []
    new_registers = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        kind, _, name = line.partition(" ")
        if kind == "differs" and name:
            registers.append(name.strip())
        elif kind == "new" and name:
            new_registers.append(name.strip())
        else:
            fail(f"{path}:{number}: cannot parse '{line}'")
    if not registers or not new_registers:
        fail(f"{path} names no changed or no new registers")
    return registers, new_registers


def main():
    parser = argparse.ArgumentParser(description="Points at which an equivalence check of the unchanged netlist failed.")
    parser.add_argument("report", help="the checker's JSON report")
    parser.add_argument("--expect", required=True, help="registers that the change names")
    arguments = parser.parse_args()

    try:
        report = json.loads(Path(arguments.report).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.report}: {error}")
    if "verdict" not in report:
        fail(f"{arguments.report} has no verdict")
    if report["verdict"] == "EQUIVALENT":
        fail("the check passed, so it shows no point of the change")
    if "diagnosis" not in report:
        fail(f"{arguments.report} has no diagnosis")
    diagnosis = report["diagnosis"]
    for key in ("failing", "unmatched"):
        if key not in diagnosis:
            fail(f"{arguments.report}: the diagnosis has no {key}")
    changed, new = read_expected(arguments.expect)

    # Registers of the patched RTL that the old netlist lacks
    missing = sorted(register(entry["register"]) for entry in diagnosis["unmatched"]
                     if entry.get("design") == "golden" and entry.get("cause") == "no partner")
    if sorted(new) != missing:
        fail(f"registers without partner are {missing}, and the change adds {sorted(new)}")

    # Points that differ with each register paired with its own name
    paired = sorted({register(point["golden"]) for point in diagnosis["failing"]
                     if point["golden"] == point["candidate"]})
    others = [point for point in diagnosis["failing"] if point["golden"] != point["candidate"]]
    if not paired:
        fail("no point differs with its register paired by name")
    outside = [name for name in paired if not any(fnmatch.fnmatchcase(name, pattern) for pattern in changed)]
    if outside:
        fail(f"{len(outside)} differing registers are not named by the change, first {outside[:3]}")

    print(f"verdict {report['verdict']}: {report.get('why', '')}")
    print(f"registers without partner: {', '.join(missing)}")
    print(f"{len(paired)} registers differ, each paired by name, all named by the change:")
    for name in paired:
        print(f"  {name}")
    print(f"{len(others)} further points differ only under pairings that the checker tried between "
          f"unlike registers; they are not counted")


if __name__ == "__main__":
    main()
