import hashlib
import json
import os
import re
import subprocess
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Files from which the layout and the sign-off run are built. The work tree
# must equal HEAD in all of them before HEAD can be named as the source.
DESIGN_INPUTS = ["Makefile", "design.json", "rtl", "constraints", "flow", "tools", "sim", "tb",
                 ":(glob)signoff/*.toml"]


class ReportError(Exception):
    pass


# SIGN-OFF RUN
def read_run(folder):
    folder = Path(folder)
    path = folder / "report.json"
    if not path.is_file():
        raise ReportError(f"{path}: no such file, so there is no sign-off run to report")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise ReportError(f"{path}: {error}") from None
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise ReportError(f"{path}: no '{key}'")
    report["folder"] = folder
    report["run"] = folder.resolve().name
    return report


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise ReportError(f"{report['folder']}/report.json: no figure {name}")
    return float(value)


def item_text(report, check, item):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry.get("text", "")
    raise ReportError(f"{report['folder']}/report.json: no item {item} in the {check} check")


def recorded_def(report, def_path=None):
    # A run with a [frozen] table also reads the layout it started from, so
    # the DEF is picked by its path when one is given; with one DEF among the
    # inputs, that one is the layout.
    defs = [path for path in report["inputs"] if path.endswith(".def")]
    if def_path is not None:
        wanted = Path(os.path.abspath(def_path))
        named = [path for path in defs if Path(os.path.abspath(ROOT / path)) == wanted]
        if len(named) == 1:
            return named[0], report["inputs"][named[0]]
    if len(defs) != 1:
        raise ReportError(f"{report['folder']}/report.json: {len(defs)} DEF files among the run's inputs"
                          + (f", none of them {def_path}" if def_path is not None else ", not one"))
    return defs[0], report["inputs"][defs[0]]


def read_config(path):
    # Included files add up, as sign-off reads them
    path = Path(path)
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}") from None
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        merge(config, read_config(ROOT / name))
    return config


def merge(into, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] += value
        else:
            into.setdefault(key, value)


def stated_sram_mw(config):
    stated = config.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        raise ReportError("the sign-off configuration states no SRAM power (power.macro_mw)")
    return {name: float(value) for name, value in stated.items()}


# LAYOUT AND FILE AGES
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_layout(report, def_path):
    name, digest = recorded_def(report, def_path)
    if not Path(def_path).is_file():
        raise ReportError(f"{def_path}: no such file")
    if sha256(def_path) != digest:
        raise ReportError(f"{def_path} is not the layout that run {report['run']} signed off ({name} as it was then)")


def check_newer(paths, than, remedy):
    reference = os.path.getmtime(than)
    for path in paths:
        if not Path(path).is_file():
            raise ReportError(f"{path}: no such file ({remedy})")
        if os.path.getmtime(path) < reference:
            raise ReportError(f"{path} is older than {than} ({remedy})")


# COMMIT
def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise ReportError(f"commit unknown: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def commit_of(report):
    if report.get("commit"):
        return str(report["commit"])[:7]

    tracked = set(git("ls-files", "-z").split("\0"))
    recorded = sorted(path for path in report["inputs"] if path in tracked)
    changed = [line[3:] for line in git("status", "--porcelain", "--", *DESIGN_INPUTS, *recorded).splitlines()]
    if changed:
        raise ReportError("commit unknown: the work tree differs from HEAD in " + ", ".join(changed[:8])
                          + (f" and {len(changed) - 8} more" if len(changed) > 8 else ""))

    # The run records the checksum of each source that it read, so a run made
    # before a later commit of those sources is caught here.
    for path in recorded:
        if sha256(ROOT / path) != report["inputs"][path]:
            raise ReportError(f"commit unknown: {path} at HEAD is not the file that run {report['run']} read")
    return git("rev-parse", "--short=7", "HEAD").strip()


# RESTRUCTUREDTEXT
def header(script, report, commit):
    return (f".. Generated by {script} (make reports) from sign-off run {report['run']}, commit {commit}.\n"
            ".. Edit the generator and rerun it, not this file.\n\n")


def title(text, underline="="):
    return f"{text}\n{underline * len(text)}\n\n"


def table(columns, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [columns] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    return "\n".join(lines) + "\n\n"


def paragraph(text):
    words = text.split()
    lines, line = [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > 78:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines) + "\n\n"


def bullets(items):
    text = ""
    for item in items:
        body = paragraph(item).rstrip("\n").split("\n")
        text += "- " + body[0] + "\n" + "".join(f"  {line}\n" for line in body[1:])
    return text + "\n"


def literal(name):
    return f"``{name}``"


def number(value, digits=2):
    return f"{value:,.{digits}f}"


def write(path, text):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(re.sub(r"\n{3,}", "\n\n", text).rstrip("\n") + "\n")
