#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

GROUP_START = re.compile(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", re.MULTILINE)


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                end = position + 1
                if text.startswith("\n", end):
                    end += 1
                return end
    raise ValueError("internal_power group without its closing brace")


def strip_internal_power(text):
    kept = []
    position = 0
    removed = 0
    for match in GROUP_START.finditer(text):
        if match.start() < position:
            continue
        kept.append(text[position:match.start()])
        position = group_end(text, match.start())
        removed += 1
    kept.append(text[position:])
    return "".join(kept), removed


def counts(text):
    return {
        "timing groups": len(re.findall(r"\btiming\s*\(\s*\)\s*\{", text)),
        "pins": len(re.findall(r"\bpin\s*\(", text)),
        "buses": len(re.findall(r"\bbus\s*\(", text)),
        "leakage": re.findall(r"^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)", text, re.MULTILINE),
        "cells": re.findall(r"\bcell\s*\(\s*(\w+)\s*\)", text),
    }


def main():
    parser = argparse.ArgumentParser(description="Write SRAM Liberty views without internal power.")
    parser.add_argument("liberty", nargs="+", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    failures = 0
    for source in args.liberty:
        original = source.read_text()
        view, removed = strip_internal_power(original)
        before = counts(original)
        after = counts(view)

        # CHECKS
        problems = []
        if removed == 0:
            problems.append("no internal_power group found")
        if "internal_power" in view:
            problems.append("internal_power left in the view")
        if not before["leakage"]:
            problems.append("no cell_leakage_power")
        for key in before:
            if before[key] != after[key]:
                problems.append(f"{key} changed: {before[key]} against {after[key]}")
        if problems:
            for problem in problems:
                print(f"MISS: {source.name}: {problem}")
            failures += 1
            continue

        target = args.out / source.name
        target.write_text(view)
        print(f"{target}: {removed} internal_power groups removed, "
              f"{after['timing groups']} timing groups, leakage {after['leakage'][0]} kept")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
