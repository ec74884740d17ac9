#!/usr/bin/env python3
"""Scan shift testbench for a flat netlist, and the judgement of its log."""
import argparse
import json
import random
import re
import sys
from pathlib import Path

# Cells that pass a scan or clock path on: output pin, input pin, inverting.
REPEATERS = [
    (re.compile(r"^(BUF|HB)"), "Y", "A", False),
    (re.compile(r"^(INV|CKINVDC)"), "Y", "A", True),
    (re.compile(r"^ICG"), "GCLK", "CLK", False),
]
SCAN_FLOPS = re.compile(r"^SDF[HL]x")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*$")


def fail(message):
    print(f"MISS: {message}")
    sys.exit(1)


def plain(name):
    """Instance or net name without Verilog or odb escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, and a flat netlist was expected")
    body = text[text.index("module"):text.index("endmodule")]
    header, statements = body.split(";", 1)
    top = header.split()[1]

    ports = []
    instances = {}
    for statement in statements.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, msb, lsb, name = declaration.groups()
            width = int(msb) - int(lsb) + 1 if msb is not None else 1
            ports.append((direction, name, width))
            continue
        if statement.startswith(("wire", "inout", "assign")):
            if statement.startswith("assign"):
                fail(f"an assign statement is not traced: {statement[:80]}")
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(connections) if not net.startswith("{")}
        instances[plain(name)] = (cell, pins)
    return top, ports, instances


def repeater(cell):
    return next((entry for entry in REPEATERS if entry[0].match(cell)), None)


def net_drivers(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        entry = repeater(cell)
        output = "QN" if SCAN_FLOPS.match(cell) else entry[1] if entry else None
        if output in pins:
            drivers[pins[output]] = name
    return drivers


def trace_chain(index, instances, drivers, limit):
    """Flops from scan_in to scan_out, and the number of inversions on the way."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    for _ in range(limit):
        if net == f"scan_in[{index}]":
            flops.reverse()
            return flops, inversions, None
        driver = drivers.get(net)
        if driver is None:
            return flops[::-1], inversions, f"net {net} has no flop, buffer or inverter driving it"
        cell, pins = instances[driver]
        if SCAN_FLOPS.match(cell):
            flops.append(driver)
            inversions += 1
            net = pins.get("SI")
        else:
            _, _, input_pin, inverting = repeater(cell)
            if input_pin != "A":
                return flops[::-1], inversions, f"the scan path passes the clock gate {driver}"
            inversions += inverting
            net = pins.get(input_pin)
        if net is None:
            return flops[::-1], inversions, f"{driver} has no input connected"
    return flops[::-1], inversions, f"no scan_in[{index}] within {limit} cells"


def clock_root(net, instances, drivers, ports, roots):
    """Input port behind a clock net, through buffers, inverters and clock gates."""
    path = []
    while net not in roots:
        if net in ports:
            roots[net] = net
            break
        path.append(net)
        driver = drivers.get(net)
        entry = repeater(instances[driver][0]) if driver else None
        if entry is None or len(path) > 256:
            roots[net] = None
            break
        net = instances[driver][1].get(entry[2])
    for step in path:
        roots[step] = roots[net]
    return roots[net]


def read_chain_list(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed chain line")
            current = int(fields[1])
            chains[current] = {"clock": fields[2], "count": int(fields[3]), "flops": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"].append(plain(line))
        elif line.strip():
            fail(f"{path}:{number}: unparsed line")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["count"]:
            fail(f"chain {index} lists {len(chain['flops'])} flops but its count is {chain['count']}")
    return chains


# GENERATE
def generate(arguments):
    top, ports, instances = read_netlist(arguments.netlist)
    chains = read_chain_list(arguments.chains)
    drivers = net_drivers(instances)
    port_width = {name: width for _, name, width in ports}
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in port_width:
            fail(f"the netlist has no port {name}")
    if sorted(chains) != list(range(port_width["scan_in"])):
        fail(f"the chain list names chains {sorted(chains)}, and the netlist has {port_width['scan_in']} scan inputs")

    random_bits = random.Random(arguments.seed)
    longest = max(chain["count"] for chain in chains.values())
    cycles = longest + arguments.margin
    expected = {"cycles": cycles, "chains": {}}
    limit = 4 * len(instances)
    roots = {}
    for index, chain in sorted(chains.items()):
        traced, inversions, problem = trace_chain(index, instances, drivers, limit)
        if problem is None and traced != chain["flops"]:
            position = next((i for i, (a, b) in enumerate(zip(traced, chain["flops"])) if a != b),
                            min(len(traced), len(chain["flops"])))
            problem = f"traced chain of {len(traced)} flops departs from the list at flop {position}"
        clocks = [clock_root(instances[flop][1].get("CLK"), instances, drivers, port_width, roots)
                  for flop in traced]
        foreign = [flop for flop, clock in zip(traced, clocks) if clock != chain["clock"]]
        if problem is None and foreign:
            problem = f"{len(foreign)} flops not clocked from {chain['clock']}, first {foreign[0]}"
        expected["chains"][index] = {
            "clock": chain["clock"],
            "length": chain["count"],
            "polarity": inversions % 2 if problem is None else None,
            "structure": problem,
            "pattern": "".join(random_bits.choice("01") for _ in range(cycles)),
        }
        state = "matches the list" if problem is None else problem
        print(f"chain {index:2d} {chain['clock']:8s} {chain['count']:5d} flops, "
              f"{inversions} inversions traced, {state}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_expect.json").write_text(json.dumps(expected, indent=1))
    (out / "scan_tb.sv").write_text(testbench(top, ports, expected, arguments.period_ns))
    print(f"wrote {out / 'scan_tb.sv'} for {len(chains)} chains, {cycles} cycles a phase")


def testbench(top, ports, expected, period_ns):
    chains = expected["chains"]
    count = len(chains)
    cycles = expected["cycles"]
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "core_rst_n": "1'b1", "coh_rst_n": "1'b1"}
    clocks = ("core_clk", "coh_clk")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam realtime HALF = {period_ns / 2.0:.3f};",
        "",
    ]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
    lines += ["", "  // STIMULUS PATTERNS"]
    lines.append("  logic [CYCLES-1:0] pattern [CHAINS];")
    lines.append("  initial begin")
    for index, chain in sorted(chains.items()):
        lines.append(f"    pattern[{index}] = {cycles}'b{chain['pattern'][::-1]};")
    lines += ["  end", ""]

    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    lines.append("  // CLOCKS AND HELD INPUTS")
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #HALF {clock} = ~{clock};")
    lines.append("  initial begin")
    for direction, name, width in ports:
        if direction != "input" or name in clocks or name == "scan_in":
            continue
        value = held.get(name, "'0")
        lines.append(f"    {name} = {value};")
    lines += ["    scan_in = '0;", "  end", ""]

    # The zero phase flushes the unknown start state and gives each chain's
    # polarity. The pattern phase follows it without a gap.
    lines += [
        "  // SHIFT",
        "  string observed [CHAINS];",
        "  initial begin",
        "    for (int phase = 0; phase < 2; phase++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        observed[chain] = \"\";",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "        @(negedge core_clk);",
        "        if (cycle > 0)",
        "          for (int chain = 0; chain < CHAINS; chain++)",
        "            observed[chain] = {observed[chain], $sformatf(\"%b\", scan_out[chain])};",
        "        for (int chain = 0; chain < CHAINS; chain++)",
        "          scan_in[chain] = phase == 0 ? 1'b0 : pattern[chain][cycle];",
        "      end",
        "      @(negedge core_clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        observed[chain] = {observed[chain], $sformatf(\"%b\", scan_out[chain])};",
        "        $display(\"SCAN_OUT %0d %0d %s\", phase, chain, observed[chain]);",
        "      end",
        "    end",
        "    $display(\"SCAN_DONE %0d\", CYCLES);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# JUDGE
def judge(arguments):
    expected = json.loads(Path(arguments.expect).read_text())
    cycles = expected["cycles"]
    observed = {}
    done = False
    log = Path(arguments.log)
    if not log.exists():
        fail(f"no simulation log {log}")
    for line in log.read_text(errors="replace").splitlines():
        fields = line.split()
        if fields[:1] == ["SCAN_OUT"] and len(fields) == 4:
            observed[(int(fields[1]), fields[2])] = fields[3]
        elif fields[:1] == ["SCAN_DONE"]:
            done = True
    if not done:
        print(f"MISS: the simulation did not finish (no SCAN_DONE in {log})")

    passed = failed = 0
    for index, chain in sorted(expected["chains"].items(), key=lambda item: int(item[0])):
        problems = []
        length = chain["length"]
        flush = observed.get((0, index), "")
        shifted = observed.get((1, index), "")
        if len(flush) != cycles or len(shifted) != cycles:
            problems.append("no complete output in the log")
        else:
            polarity = flush[-1]
            if polarity not in "01" or set(flush[length - 1:]) != {polarity}:
                problems.append(f"flush ends in '{flush[length - 1:][-16:]}', not a constant")
            else:
                problems += compare(chain["pattern"], shifted, length, int(polarity))
                if chain["polarity"] is not None and int(polarity) != chain["polarity"]:
                    problems.append(f"polarity {polarity} in simulation, {chain['polarity']} by the trace")
        if chain["structure"] is not None:
            problems.append(f"structure: {chain['structure']}")
        if problems:
            failed += 1
            print(f"chain {int(index):2d} FAIL {length} flops: " + "; ".join(problems))
        else:
            passed += 1
            print(f"chain {int(index):2d} pass {length} flops on {chain['clock']}, "
                  f"{cycles - length + 1} pattern bits out, {'inverted' if chain['polarity'] else 'true'}")
    if not done:
        failed = max(failed, 1)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def compare(pattern, shifted, length, polarity):
    """Bit k of the pattern phase is input bit k - length + 1, or the flushed zero before it."""
    def expected_at(cycle, shift):
        source = cycle - shift + 1
        bit = int(pattern[source]) if source >= 0 else 0
        return str(bit ^ polarity)

    wrong = [k for k in range(len(shifted)) if shifted[k] != expected_at(k, length)]
    if not wrong:
        return []
    found = f"{len(wrong)} of {len(shifted)} bits wrong, first in cycle {wrong[0]}"
    for shift in range(max(1, length - 64), length + 65):
        for guess in (polarity, 1 - polarity):
            if all(shifted[k] == (str(int(pattern[k - shift + 1]) ^ guess) if k >= shift - 1 else shifted[k])
                   for k in range(len(shifted))):
                return [found + f", output matches a chain of {shift} flops"
                        + (" with the other polarity" if guess != polarity else "")]
    return [found]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("generate")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True, help="chain list written by the stitch step")
    command.add_argument("--out", required=True)
    command.add_argument("--period-ns", type=float, default=10.0)
    command.add_argument("--margin", type=int, default=128, help="pattern bits beyond the longest chain")
    command.add_argument("--seed", type=int, default=1)

    command = commands.add_parser("judge")
    command.add_argument("--expect", required=True)
    command.add_argument("--log", required=True)

    arguments = parser.parse_args()
    {"generate": generate, "judge": judge}[arguments.command](arguments)


if __name__ == "__main__":
    main()
