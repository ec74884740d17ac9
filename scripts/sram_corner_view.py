#!/usr/bin/env python3
import argparse
import gzip
import math
import pathlib
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|\n|[(){}:;,]|[^\s(){}:;,"\\]+|[ \t\r]+|\\', re.S)
NUMBER = re.compile(r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")

# REFERENCE ARCS
# Each entry is a cell, its output or constrained pin, the related pin, the
# timing type and the tables read from that arc.
REFERENCE_ARCS = [
    ("BUFx4_ASAP7_75t_R", "Y", "A", "combinational", ("cell_rise", "cell_fall", "rise_transition", "fall_transition")),
    ("DFFHQNx1_ASAP7_75t_R", "QN", "CLK", "rising_edge", ("cell_rise", "cell_fall", "rise_transition", "fall_transition")),
    ("DFFHQNx1_ASAP7_75t_R", "D", "CLK", "setup_rising", ("rise_constraint", "fall_constraint")),
    ("DFFHQNx1_ASAP7_75t_R", "D", "CLK", "hold_rising", ("rise_constraint", "fall_constraint")),
]

# A constraint entry is the difference of two internal delays. Where it is
# negative or within a few picoseconds of zero at any corner its ratio does
# not scale, so such a point is printed and left out of the factors.
SMALLEST_CONSTRAINT_PS = 5.0

EDGE_TYPES = {"combinational", "rising_edge", "falling_edge"}
SETUP_TYPES = {"setup_rising", "setup_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling"}
TABLES_BY_CHECK = {
    "delay": {"cell_rise", "cell_fall"},
    "transition": {"rise_transition", "fall_transition"},
    "setup": {"rise_constraint", "fall_constraint"},
    "hold": {"rise_constraint", "fall_constraint"},
}
KNOWN_GROUPS = {
    "library", "lu_table_template", "power_lut_template", "type", "operating_conditions", "cell", "memory",
    "pin", "bus", "timing", "internal_power", "memory_read", "memory_write", "rise_power", "fall_power",
    "cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint",
}
CORNERS = ("SS", "TT", "FF")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.args_span = None
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self):
        yield self
        for group in self.groups:
            yield from group.walk()


# LIBERTY READER
def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        piece = match.group()
        if piece.startswith("/*") or piece.startswith("\\\n") or piece.startswith("\\\r") or piece.isspace() and piece != "\n":
            continue
        if piece == "\\":
            raise LibertyError(f"stray backslash at offset {match.start()}")
        found.append((piece, match.start(), match.end()))
    return found


def parse(text):
    stream = tokens(text)
    position = 0

    def skip_newlines():
        nonlocal position
        while position < len(stream) and stream[position][0] == "\n":
            position += 1

    def statements(group):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(stream):
                if group.kind != "root":
                    raise LibertyError(f"group {group.kind}({','.join(group.args)}) is not closed")
                return
            piece, start, end = stream[position]
            if piece == "}":
                if group.kind == "root":
                    raise LibertyError(f"unmatched brace at offset {start}")
                position += 1
                return
            if piece == ";":
                position += 1
                continue
            if piece in "(){}:,":
                raise LibertyError(f"unexpected '{piece}' at offset {start}")
            name = piece
            name_start = start
            position += 1
            skip_newlines()
            if position >= len(stream):
                raise LibertyError(f"statement {name} cut off")
            piece, start, end = stream[position]
            if piece == ":":
                position += 1
                first = position
                while position < len(stream) and stream[position][0] not in (";", "\n", "}"):
                    position += 1
                if position == first:
                    raise LibertyError(f"attribute {name} has no value")
                value_start, value_end = stream[first][1], stream[position - 1][2]
                group.simple[name] = (text[value_start:value_end].strip('"'), value_start, value_end)
                if position < len(stream) and stream[position][0] == ";":
                    position += 1
            elif piece == "(":
                open_at = start
                position += 1
                args = []
                while True:
                    skip_newlines()
                    if position >= len(stream):
                        raise LibertyError(f"arguments of {name} not closed")
                    piece, start, end = stream[position]
                    position += 1
                    if piece == ")":
                        close_at = end
                        break
                    if piece != ",":
                        args.append(piece.strip('"'))
                skip_newlines()
                if position < len(stream) and stream[position][0] == "{":
                    child = Group(name, args, name_start)
                    child.args_span = (open_at, close_at)
                    position += 1
                    statements(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append((args, open_at, close_at))
                    if position < len(stream) and stream[position][0] == ";":
                        position += 1
            else:
                raise LibertyError(f"statement {name} followed by '{piece}' at offset {start}")

    root = Group("root", [], 0)
    statements(root)
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise LibertyError("expected exactly one library group")
    return libraries[0]


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return pathlib.Path(path).read_text()


def time_unit_ps(library):
    unit = library.simple.get("time_unit", ("1ns",))[0]
    match = re.fullmatch(r"(\d+)(ps|ns)", unit)
    if not match:
        raise LibertyError(f"time unit {unit} not understood")
    return int(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)


# TABLES
def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


def table(group, templates):
    template = templates.get(group.args[0] if group.args else "", {})
    indexes = []
    for key in ("index_1", "index_2"):
        if key in group.complex:
            indexes.append(numbers(group.complex[key][0][0][0]))
        elif key in template:
            indexes.append(template[key])
    if "values" not in group.complex:
        raise LibertyError(f"table {group.kind} has no values")
    rows = [numbers(row) for row in group.complex["values"][0][0]]
    if len(indexes) == 2 and (len(rows) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in rows)):
        raise LibertyError(f"table {group.kind} does not match its indexes")
    if len(indexes) == 1 and (len(rows) != 1 or len(rows[0]) != len(indexes[0])):
        raise LibertyError(f"table {group.kind} does not match its index")
    if len(indexes) not in (1, 2):
        raise LibertyError(f"table {group.kind} has {len(indexes)} indexes")
    return indexes, rows


def templates_of(library):
    found = {}
    for kind in ("lu_table_template", "power_lut_template"):
        for group in library.children(kind):
            found[group.args[0]] = {key: numbers(group.complex[key][0][0][0]) for key in ("index_1", "index_2") if key in group.complex}
    return found


def interpolate(index, values, point):
    for lower in range(len(index) - 1):
        if index[lower] <= point <= index[lower + 1]:
            weight = (point - index[lower]) / (index[lower + 1] - index[lower])
            return [(1 - weight) * values[lower][column] + weight * values[lower + 1][column] for column in range(len(values[0]))]
    raise LibertyError(f"point {point} outside index {index}")


def lookup(indexes, rows, point):
    if len(indexes) == 1:
        return interpolate(indexes[0], [[value] for value in rows[0]], point[0])[0]
    row = interpolate(indexes[0], rows, point[0])
    return interpolate(indexes[1], [[value] for value in row], point[1])[0]


# Points are the low ends, the centre and the high ends of the index ranges
# common to all corners. The centre is geometric because the kit's indexes
# double at each step, so it falls on a table entry.
def measuring_points(index_sets):
    points = []
    for axis in range(len(index_sets[0])):
        low = max(indexes[axis][0] for indexes in index_sets)
        high = min(indexes[axis][-1] for indexes in index_sets)
        if low >= high:
            raise LibertyError("index ranges of the corners do not overlap")
        centre = math.sqrt(low * high) if low > 0 else (low + high) / 2
        points.append((low, centre, high))
    return [("low", tuple(axis[0] for axis in points)),
            ("centre", tuple(axis[1] for axis in points)),
            ("high", tuple(axis[2] for axis in points))]


# KIT CELLS
def find_cell(libraries, name):
    found = [(library, cell) for library in libraries for cell in library.children("cell") if cell.args == [name]]
    if len(found) != 1:
        raise LibertyError(f"cell {name} found {len(found)} times")
    return found[0]


def arc_tables(library, cell, pin_name, related, timing_type, wanted):
    templates = templates_of(library)
    pins = [pin for pin in cell.children("pin") if pin.args == [pin_name]]
    if len(pins) != 1:
        raise LibertyError(f"{cell.args[0]} has no pin {pin_name}")
    for timing in pins[0].children("timing"):
        kind = timing.simple.get("timing_type", ("combinational",))[0]
        if timing.simple.get("related_pin", ("",))[0] == related and kind == timing_type:
            groups = {group.kind: group for group in timing.groups}
            missing = [name for name in wanted if name not in groups]
            if missing:
                raise LibertyError(f"{cell.args[0]} {related}->{pin_name} {timing_type} lacks {', '.join(missing)}")
            return {name: table(groups[name], templates) for name in wanted}
    raise LibertyError(f"{cell.args[0]} has no {timing_type} arc {related}->{pin_name}")


def check_of(timing_type, table_name):
    if timing_type in SETUP_TYPES:
        return "setup"
    if timing_type in HOLD_TYPES:
        return "hold"
    return "delay" if table_name.startswith("cell_") else "transition"


def measure(cell_files):
    libraries = {}
    for corner in CORNERS:
        libraries[corner] = []
        for path in cell_files[corner]:
            text = read_text(path)
            library = parse(text)
            library.text = text
            library.unit_ps = time_unit_ps(library)
            libraries[corner].append(library)

    ratios = {"SS": {check: [] for check in TABLES_BY_CHECK}, "FF": {check: [] for check in TABLES_BY_CHECK}}
    problems = []
    print("ratios to TT (points as index_1, index_2 in the kit's units)")
    for cell_name, pin_name, related, timing_type, wanted in REFERENCE_ARCS:
        found = {corner: find_cell(libraries[corner], cell_name) for corner in CORNERS}
        tables = {corner: arc_tables(*found[corner], pin_name, related, timing_type, wanted) for corner in CORNERS}
        for table_name in wanted:
            check = check_of(timing_type, table_name)
            points = measuring_points([tables[corner][table_name][0] for corner in CORNERS])
            for label, point in points:
                values = {corner: lookup(*tables[corner][table_name], point) * found[corner][0].unit_ps for corner in CORNERS}
                where = f"{cell_name} {related}->{pin_name} {timing_type} {table_name} {label} ({', '.join(f'{x:g}' for x in point)})"
                if check in ("setup", "hold") and min(values.values()) < SMALLEST_CONSTRAINT_PS:
                    print(f"  {where}: SS {values['SS']:.2f} TT {values['TT']:.2f} FF {values['FF']:.2f} ps, not used")
                    continue
                if min(values.values()) <= 0:
                    problems.append(f"{where}: value not positive")
                    continue
                slow = values["SS"] / values["TT"]
                fast = values["FF"] / values["TT"]
                print(f"  {where}: TT {values['TT']:.2f} ps, SS/TT {slow:.3f}, FF/TT {fast:.3f}")
                if slow <= 1:
                    problems.append(f"{where}: SS/TT {slow:.3f} is not above 1")
                if fast >= 1:
                    problems.append(f"{where}: FF/TT {fast:.3f} is not below 1")
                ratios["SS"][check].append(slow)
                ratios["FF"][check].append(fast)
    for corner in ("SS", "FF"):
        for check, measured in ratios[corner].items():
            if not measured:
                problems.append(f"no usable {check} ratio at {corner}")
    if problems:
        raise LibertyError("\n".join(problems))

    # Slow corner takes the largest ratio for every check, fast corner the
    # smallest for delay and transition. Setup and hold at the fast corner stay
    # at the typical view's values, never below them.
    factors = {
        "SS": {check: max(ratios["SS"][check]) for check in TABLES_BY_CHECK},
        "FF": {"delay": min(ratios["FF"]["delay"]), "transition": min(ratios["FF"]["transition"]),
               "setup": 1.0, "hold": 1.0},
    }
    for corner in ("SS", "FF"):
        print(f"factors at {corner}: " + ", ".join(f"{check} {factor:.4f}" for check, factor in factors[corner].items()))
    return factors, {corner: libraries[corner] for corner in CORNERS}


# SRAM VIEW
def scaled(value, factor, decimals):
    # Round away from the optimistic side so that no figure gains by rounding.
    steps = round(value * factor * 10 ** decimals, 6)
    steps = math.ceil(steps) if factor >= 1 else math.floor(steps)
    return f"{steps / 10 ** decimals:.{decimals}f}"


def corner_header(libraries):
    headers = []
    for library in libraries:
        conditions = library.children("operating_conditions")
        default = library.simple.get("default_operating_conditions", ("",))[0]
        chosen = [group for group in conditions if group.args == [default]]
        if len(chosen) != 1:
            raise LibertyError(f"{library.args[0]}: default operating conditions {default} not found")
        headers.append({
            "nom_process": library.simple["nom_process"][0],
            "nom_temperature": library.simple["nom_temperature"][0],
            "nom_voltage": library.simple["nom_voltage"][0],
            "conditions": default,
            "process": chosen[0].simple["process"][0],
            "temperature": chosen[0].simple["temperature"][0],
            "voltage": chosen[0].simple["voltage"][0],
        })
    if any(header != headers[0] for header in headers):
        raise LibertyError("the kit's libraries of one corner disagree on their operating conditions")
    return headers[0]


def same_condition(first, second):
    return math.isclose(float(first), float(second), abs_tol=1e-9)


def sram_edits(library, text, factors, decimals):
    problems = []
    edits = []
    internal_power = 0
    for group in library.walk():
        if group.kind not in KNOWN_GROUPS:
            problems.append(f"group {group.kind}({','.join(group.args)}) is not understood")
        if group.kind == "internal_power":
            internal_power += 1
    cells = library.children("cell")
    if len(cells) != 1:
        problems.append(f"{len(cells)} cells, expected one")
    if internal_power == 0:
        problems.append("no internal_power group, so this is not the kit's typical view")
    scaled_checks = {check: 0 for check in TABLES_BY_CHECK}
    for cell in cells:
        for pin in cell.children("pin") + cell.children("bus"):
            for timing in pin.children("timing"):
                timing_type = timing.simple.get("timing_type", ("combinational",))[0]
                related = timing.simple.get("related_pin", ("?",))[0]
                where = f"{pin.kind} {pin.args[0]} from {related} ({timing_type})"
                if timing_type in EDGE_TYPES:
                    expected = TABLES_BY_CHECK["delay"] | TABLES_BY_CHECK["transition"]
                elif timing_type in SETUP_TYPES | HOLD_TYPES:
                    expected = TABLES_BY_CHECK["setup"]
                else:
                    problems.append(f"{where}: timing type not understood")
                    continue
                present = {group.kind for group in timing.groups}
                if present != expected or len(timing.groups) != len(expected):
                    missing = sorted(expected - present)
                    extra = sorted(present - expected)
                    problems.append(f"{where}: tables missing {missing} or not understood {extra}")
                    continue
                for group in timing.groups:
                    check = check_of(timing_type, group.kind)
                    values = group.complex["values"]
                    if len(values) != 1:
                        problems.append(f"{where} {group.kind}: {len(values)} value sets")
                        continue
                    _, start, end = values[0]
                    entries = [float(number) for row in values[0][0] for number in NUMBER.findall(row)]
                    if not entries or min(entries) <= 0:
                        problems.append(f"{where} {group.kind}: an entry is not positive, so scaling it is not pessimistic")
                        continue
                    factor = factors[check]
                    if factor != 1.0:
                        body = NUMBER.sub(lambda match: scaled(float(match.group()), factor, decimals), text[start:end])
                        edits.append((start, end, body))
                    scaled_checks[check] += 1
        # The clock's minimum period is an internal cycle of the memory, so it
        # follows the delay factor, and never falls below the typical value.
        for pin in cell.children("pin"):
            if "min_period" in pin.simple:
                value, start, end = pin.simple["min_period"]
                factor = max(factors["delay"], 1.0)
                if factor != 1.0:
                    edits.append((start, end, scaled(float(value), factor, decimals)))
    for check, count in scaled_checks.items():
        if count == 0:
            problems.append(f"no {check} table found")
    return edits, problems


def write_view(source, text, library, corner, factors, header, typical_header, cell_files, script_name):
    edits, problems = sram_edits(library, text, factors, 4)
    leading = text[:library.start]
    if re.search(r"generated", leading, re.IGNORECASE):
        problems.append("the file says it is generated, and a view is scaled only from the kit's own")
    for key in ("nom_temperature", "nom_voltage"):
        if key not in library.simple:
            problems.append(f"no {key}")
        elif not same_condition(library.simple[key][0], typical_header[key]):
            problems.append(f"{key} {library.simple[key][0]} is not the kit's typical {typical_header[key]}")
    if problems:
        return None, problems

    name = f"{library.args[0]}_{corner.lower()}"
    edits.append((library.args_span[0], library.args_span[1], f"({name})"))
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        _, start, end = library.simple[key]
        edits.append((start, end, header[key]))
    if "default_operating_conditions" in library.simple:
        _, start, end = library.simple["default_operating_conditions"]
        edits.append((start, end, header["conditions"]))
    conditions = library.children("operating_conditions")
    if len(conditions) != 1 or any(key not in conditions[0].simple for key in ("process", "temperature", "voltage")):
        return None, ["expected one operating_conditions group with process, temperature and voltage"]
    edits.append((conditions[0].args_span[0], conditions[0].args_span[1], f"({header['conditions']})"))
    for key in ("process", "temperature", "voltage"):
        _, start, end = conditions[0].simple[key]
        edits.append((start, end, header[key]))

    body = text
    for start, end, replacement in sorted(edits, reverse=True):
        body = body[:start] + replacement + body[end:]
    listed = ", ".join(f"{check} x{factor:.4f}" for check, factor in factors.items())
    banner = (
        f"/* Generated by {script_name} from the kit's typical view {source.name}.\n"
        f"   {corner} view, scaled by the ratios of BUFx4_ASAP7_75t_R and DFFHQNx1_ASAP7_75t_R between\n"
        f"   {' '.join(cell_files)} and the same at TT:\n"
        f"   {listed}, and the clock's min_period with the delay at SS only.\n"
        f"   Operating conditions are the kit's {header['conditions']}.\n"
        f"   Every figure here is an estimate, not a characterisation of the macro. */\n"
    )
    return banner + body, []


def main():
    parser = argparse.ArgumentParser(description="Write slow and fast SRAM Liberty views scaled from the typical one.")
    parser.add_argument("liberty", nargs="+", type=pathlib.Path, help="the kit's typical SRAM views")
    parser.add_argument("--slow", nargs="+", required=True, help="the kit's SS libraries holding the reference cells")
    parser.add_argument("--typical", nargs="+", required=True, help="the same libraries at TT")
    parser.add_argument("--fast", nargs="+", required=True, help="the same libraries at FF")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    cell_files = {"SS": args.slow, "TT": args.typical, "FF": args.fast}
    try:
        factors, libraries = measure(cell_files)
        headers = {corner: corner_header(libraries[corner]) for corner in CORNERS}
    except LibertyError as error:
        for line in str(error).splitlines():
            print(f"MISS: reference cells: {line}")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    failures = 0
    for source in args.liberty:
        try:
            text = source.read_text()
            library = parse(text)
        except (LibertyError, OSError, UnicodeDecodeError) as error:
            print(f"MISS: {source}: {error}")
            failures += 1
            continue
        for corner in ("SS", "FF"):
            view, problems = write_view(source, text, library, corner, factors[corner], headers[corner],
                                        headers["TT"], [pathlib.Path(path).name for path in cell_files[corner]],
                                        "scripts/sram_corner_view.py")
            if problems:
                for problem in problems:
                    print(f"MISS: {source}: {problem}")
                failures += 1
                break
            target = args.out / f"{source.stem}_{corner.lower()}.lib"
            target.write_text(view)
            print(f"{target}: written at {headers[corner]['conditions']}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
