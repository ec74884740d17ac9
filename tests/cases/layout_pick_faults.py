#!/usr/bin/env python3
"""Fault cases for the reports' layout check: of a run that read two DEF
files (an ECO's start and its result), a report must take only the DEF that
it is given by path and that has the checksum that the run recorded.

Usage: layout_pick_faults.py FOLDER, where FOLDER lies in the project (under
build/) and is written over. Prints one line a case and exits 1 when a case
ends otherwise than it should."""

import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
import report_run as run  # noqa: E402


def main():
    folder = Path(os.path.abspath(sys.argv[1]))
    folder.mkdir(parents=True, exist_ok=True)
    start, result, other = folder / "start.def", folder / "result.def", folder / "other.def"
    start.write_text("DESIGN start ;\n")
    result.write_text("DESIGN result ;\n")
    other.write_text("DESIGN result ;\n")
    report = {"folder": str(folder), "run": "fault", "inputs": {
        str(path.relative_to(run.ROOT)): run.sha256(path) for path in (start, result)}}

    # (DEF given, text the refusal must hold, or None where the DEF is taken)
    cases = [
        ("result", result, None),
        ("start", start, None),
        ("not_an_input", other, "none of them"),
        ("changed", result, "is not the layout that run"),
    ]
    failed = 0
    for name, path, message in cases:
        if name == "changed":
            path.write_text("DESIGN result changed ;\n")
        try:
            run.check_layout(report, str(path))
            outcome = None
        except run.ReportError as error:
            outcome = str(error)
        if message is None and outcome is None:
            print(f"{name}: taken as expected")
        elif message is not None and outcome is not None and message in outcome:
            print(f"{name}: rejected as expected: {outcome}")
        else:
            failed += 1
            print(f"{name}: MISS: {'taken' if outcome is None else outcome}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
