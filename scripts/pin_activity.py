#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")
ENTRY = re.compile(r"^\((\S+)\s+(\(.*\))\)\s*$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_nets(lines, scope):
    nets = {}
    path = []
    close = None
    in_group = False
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("(INSTANCE "):
            path.append(plain(text.split(None, 1)[1]))
        elif text in ("(NET", "(PORT"):
            in_group = True
        elif text == ")":
            if in_group:
                in_group = False
            elif path:
                if path == scope:
                    close = number
                path.pop()
        elif in_group and path == scope:
            match = ENTRY.match(text)
            if match:
                nets[plain(match.group(1))] = match.group(2)
    return nets, close


def read_cells(netlist):
    text = netlist.read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    for match in INSTANCE.finditer(body):
        master, name, ports = match.groups()
        if master in ("input", "output", "wire", "inout", "module") or "{" in ports:
            continue
        pins = [(pin, plain(net)) for pin, net in CONNECTION.findall(ports) if net.strip()]
        if pins:
            yield plain(name), pins


def main():
    parser = argparse.ArgumentParser(description="Give every cell pin the activity of its net.")
    parser.add_argument("saif", type=pathlib.Path, help="net activity from the simulator")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--scope", required=True, help="the design's instance path, such as tb/dut")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--duration", type=int, help="expected length of the file's window, in its time unit")
    parser.add_argument("--min-share", type=float, default=0.95,
                        help="least share of cell pins whose net has an activity")
    args = parser.parse_args()

    lines = args.saif.read_text().splitlines()
    scope = args.scope.split("/")
    if args.duration is not None:
        durations = [line for line in lines[:20] if line.startswith("(DURATION ")]
        found = int(float(durations[0].split()[1].rstrip(")"))) if durations else None
        if found != args.duration:
            print(f"MISS: {args.saif} covers {found}, not the window of {args.duration}")
            return 1
    nets, close = read_nets(lines, scope)
    if close is None:
        print(f"MISS: scope {args.scope} not found in {args.saif}")
        return 1
    if not nets:
        print(f"MISS: no net activity under {args.scope} in {args.saif}")
        return 1

    # CELL PINS
    blocks = []
    pins_total = 0
    pins_found = 0
    for instance, pins in read_cells(args.netlist):
        entries = []
        for pin, net in pins:
            pins_total += 1
            if net in nets:
                pins_found += 1
                entries.append(f"({pin} {nets[net]})")
        if entries:
            blocks.append(f"(INSTANCE {escaped(instance)}\n(NET\n" + "\n".join(entries) + "\n)\n)")

    share = pins_found / pins_total if pins_total else 0.0
    print(f"{len(nets)} nets, {pins_found} of {pins_total} cell pins given an activity ({100 * share:.1f}%)")
    if share < args.min_share:
        print(f"MISS: under {100 * args.min_share:.0f}% of the cell pins have an activity")
        return 1

    args.out.write_text("\n".join(lines[:close] + blocks + lines[close:]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
