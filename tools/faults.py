#!/usr/bin/env python3
"""Planted faults: draw lines, apply one operator each in a copy of the tree, and require a check to catch it."""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "faults", "table.tsv")
FIELDS = ["id", "file", "operator", "line", "check", "status", "origin"]
CHECK_TIMEOUT = 1800  # seconds

# OPERATORS
# Each takes a source line and returns the faulty line, or None where it does not apply.


def invert_condition(line):
    match = re.search(r"\bif\s*\((.*)\)", line)
    if not match or line.count("(") != line.count(")"):
        return None
    return line[: match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def swap_relational(line):
    for old, new in (("==", "!="), ("!=", "=="), (" >= ", " < "), (" > ", " <= "), (" < ", " >= ")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def swap_arithmetic(line):
    match = re.search(r"(?<=[\w)\]])\s*([+\-])\s*(?=[\w(])", line)
    if not match or "=" not in line:
        return None
    new = "-" if match.group(1) == "+" else "+"
    return line[: match.start(1)] + new + line[match.end(1):]


def swap_logic(line):
    for old, new in (("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & "), (" ^ ", " & ")):
        if old in line:
            return line.replace(old, new, 1)
    return None


# Comments and strings are blanked so that no literal is taken from them.
def code_of(line):
    code = re.sub(r'"(?:[^"\\]|\\.)*"', lambda m: " " * len(m.group(0)), line)
    code = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), code)
    cut = code.find("//")
    return code if cut < 0 else code[:cut] + " " * (len(code) - cut)


LITERAL = re.compile(r"(?<![\w$'])(?P<width>\d[\d_]*)?\s*'(?P<signed>[sS]?)(?P<base>[dDhHbBoO])\s*"
                     r"(?P<digits>[0-9a-fA-FxXzZ?_]+)"
                     r"|(?<![\w$'.])(?P<number>\d[\d_]*)(?![\w.]|\s*'|\s*\{)")
RADIX = {"d": (10, "d"), "h": (16, "x"), "b": (2, "b"), "o": (8, "o")}


def bracket_depth(code, position):
    return code.count("[", 0, position) - code.count("]", 0, position)


def based_value(match):
    radix, form = RADIX[match.group("base").lower()]
    digits = match.group("digits")
    clean = digits.replace("_", "")
    try:
        value = int(clean, radix)
    except ValueError:
        return None  # x, z or a digit outside the base
    width = int(match.group("width").replace("_", "")) if match.group("width") else 32
    value = value + 1 if value + 1 < 1 << width else value - 1
    text = format(value, form)
    if radix != 10:
        text = text.rjust(len(clean), "0")
    if any(c.isupper() for c in clean):
        text = text.upper()
    if "_" in digits and len(text) == len(clean):
        grouped = iter(text)
        text = "".join(c if c == "_" else next(grouped) for c in digits)
    return text


# A sized literal keeps its width and takes the next value (6'd2 to 6'd3), or the one below
# where the next does not fit. Numbers inside a range or select, and replication counts,
# are widths, so they are never changed.
def constant_off_by_one(line):
    code = code_of(line)
    for match in LITERAL.finditer(code):
        if bracket_depth(code, match.start()) > 0:
            continue
        if match.group("number"):
            value = int(match.group("number").replace("_", "")) + 1
            return line[: match.start("number")] + str(value) + line[match.end("number"):]
        text = based_value(match)
        if text is not None:
            return line[: match.start("digits")] + text + line[match.end("digits"):]
    return None


def shorten_by_one(line):
    match = re.match(r"(\s*(?:localparam|parameter)\b[^=]*=\s*)([^;,/]+?)(\s*(?:[;,].*|//.*)?)$", line)
    if not match:
        return None
    return match.group(1) + "(" + match.group(2) + ") - 1" + match.group(3)


def offset_by_one(line):
    match = re.match(r"(\s*[\w.\[\]:]+\s*<=\s*)([^;?]+);(.*)$", line)
    if not match:
        return None
    return match.group(1) + "(" + match.group(2).strip() + ") + 1'b1;" + match.group(3)


def invert_select(line):
    match = re.search(r"(<=|=)\s*([^;?]+?)\s*\?", line)
    if not match or line.count("?") != 1:
        return None
    return line[: match.start(2)] + "!(" + match.group(2) + ")" + line[match.end(2):]


def stuck_assignment(line):
    match = re.match(r"(\s*[\w.\[\]:]+\s*<=\s*)([^;]+);", line)
    if not match or match.group(2).strip() in ("'0", "0", "1'b0"):
        return None
    return match.group(1) + "'0;" + line[match.end():]


def io_type(line):
    if "IO_TYPE=LVCMOS25" in line:
        return line.replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25")
    return None


def clock_frequency(line):
    match = re.search(r"FREQUENCY\s+(PORT|NET)\s+\"?[\w\[\]]+\"?\s+([\d.]+)", line)
    if not match:
        return None
    value = float(match.group(2))
    return line[: match.start(2)] + f"{value / 2:g}" + line[match.end(2):]


def pin_site(line):
    match = re.search(r"LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\"(\w+)\"", line)
    if not match:
        return None
    return line[: match.start(1)] + "R1" + line[match.end(1):]


OPERATORS = {
    "invert_condition": invert_condition,
    "swap_relational": swap_relational,
    "swap_arithmetic": swap_arithmetic,
    "swap_logic": swap_logic,
    "constant_off_by_one": constant_off_by_one,
    "stuck_assignment": stuck_assignment,
    "shorten_by_one": shorten_by_one,
    "offset_by_one": offset_by_one,
    "invert_select": invert_select,
    "io_type": io_type,
    "clock_frequency": clock_frequency,
    "pin_site": pin_site,
}

RTL_OPERATORS = ["invert_condition", "swap_relational", "swap_arithmetic", "swap_logic",
                 "constant_off_by_one", "stuck_assignment", "shorten_by_one", "offset_by_one", "invert_select"]
CONSTRAINT_OPERATORS = ["io_type", "clock_frequency", "pin_site"]

# DRAW


def candidate_lines(path, operators):
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().split("\n")
    found = []
    for line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if lines.count(line) != 1:
            continue
        for name in operators:
            if OPERATORS[name](line) not in (None, line):
                found.append((line, name))
    return found


# Lines that the working tree adds or rewrites against a commit, as git diff shows them
def changed_lines(path, commit):
    result = subprocess.run(["git", "diff", "-U0", "--no-color", commit, "--", path], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"faults: git diff {commit} -- {path} failed: {result.stderr.strip()}")
    return {line[1:] for line in result.stdout.split("\n") if line.startswith("+") and not line.startswith("+++")}


def draw(args):
    if args.changed:
        result = subprocess.run(["git", "rev-parse", "--short", args.changed], cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"faults: no commit {args.changed}")
        args.changed_commit = result.stdout.strip()
    rows = read_table() if os.path.exists(TABLE) else []
    rng = random.Random(args.seed)
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    for spec in args.source:
        path, check, kind = spec.split(":", 2)
        operators = CONSTRAINT_OPERATORS if kind == "constraints" else RTL_OPERATORS
        if args.operator:
            operators = [name for name in operators if name in args.operator]
        candidates = candidate_lines(path, operators)
        if args.changed:
            added = changed_lines(path, args.changed)
            candidates = [c for c in candidates if c[0] in added]
        if args.match:
            candidates = [c for c in candidates if re.search(args.match, c[0])]
        taken = {(row["file"], row["line"]) for row in rows}
        candidates = [c for c in candidates if (path, c[0]) not in taken]
        if not candidates:
            sys.exit(f"faults: no line in {path} takes an operator")
        line, operator = rng.choice(candidates)
        origin = f"drawn, seed {args.seed}"
        if args.changed:
            origin += f", lines changed since {args.changed_commit}"
        if args.match:
            origin += f", match {args.match}"
        if args.operator:
            origin += f", operators {' '.join(args.operator)}"
        rows.append({"id": f"F{next_id}", "file": path, "operator": operator,
                     "line": line, "check": check, "origin": origin})
        next_id += 1
    write_table(rows)


def read_table(path=TABLE):
    with open(path, newline="") as handle:
        reader = csv.DictReader((line for line in handle if not line.startswith("#")),
                                delimiter="\t", quoting=csv.QUOTE_NONE, escapechar="\\")
        rows = list(reader)
        header = reader.fieldnames
    if header != FIELDS:
        sys.exit(f"faults: {path} has the columns {header}, not {FIELDS}")
    seen = set()
    for number, row in enumerate(rows, start=1):
        if None in row or any(row[name] is None for name in FIELDS):
            sys.exit(f"faults: row {number} of {path} does not have the {len(FIELDS)} columns {', '.join(FIELDS)}")
        if row["id"] in seen or not re.fullmatch(r"F\d+", row["id"]):
            sys.exit(f"faults: row {number} of {path} has a repeated or malformed id {row['id']}")
        if row["operator"] not in OPERATORS:
            sys.exit(f"faults: row {row['id']} names no known operator: {row['operator']}")
        seen.add(row["id"])
    return rows


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        handle.write("# planted faults, drawn by tools/faults.py draw unless the origin says otherwise; "
                     "rows are only ever added\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", quoting=csv.QUOTE_NONE,
                                escapechar="\\", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# RUN


def plant(tree, row):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [i for i, line in enumerate(lines) if line == row["line"]]
    if len(hits) != 1:
        raise RuntimeError(f"{row['id']}: the drawn line is not found exactly once in {row['file']}; "
                           "the row must follow its line")
    faulty = OPERATORS[row["operator"]](lines[hits[0]])
    if faulty in (None, lines[hits[0]]):
        raise RuntimeError(f"{row['id']}: operator {row['operator']} no longer applies")
    lines[hits[0]] = faulty
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return faulty


def copy_tree(tree):
    ignore = shutil.ignore_patterns(".git", "build", "__pycache__", ".pytest_cache")
    shutil.copytree(ROOT, tree, ignore=ignore, symlinks=True)
    os.makedirs(os.path.join(tree, "build"))


def run_row(row, keep, planted=True):
    scratch = tempfile.mkdtemp(prefix=f"fault-{row['id']}-", dir=os.environ.get("TMPDIR", "/tmp"))
    try:
        tree = os.path.join(scratch, "tree")
        copy_tree(tree)
        faulty = plant(tree, row) if planted else row["line"]
        # A make above this one would hand its BUILD to the check through MAKEFLAGS, and the check
        # would then build the faulty copy into that folder and leave it there for later runs.
        environment = {name: value for name, value in os.environ.items()
                       if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEFILES", "BUILD")}
        # A check that hangs is stopped with its whole process group and counts as not run.
        started = time.time()
        process = subprocess.Popen(row["check"], shell=True, cwd=tree, stdout=subprocess.PIPE,
                                   stderr=subprocess.PIPE, text=True, env=environment, start_new_session=True)
        try:
            stdout, stderr = process.communicate(timeout=CHECK_TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
            raise RuntimeError(f"{row['id']}: the check did not finish within {CHECK_TIMEOUT} s")
        elapsed = time.time() - started
    finally:
        if not keep:
            shutil.rmtree(scratch, ignore_errors=True)

    # The shell gives 126 and 127 when the check's own command is missing or cannot run,
    # which must not count as a catch.
    if process.returncode in (126, 127):
        raise RuntimeError(f"{row['id']}: the check did not run (exit {process.returncode}): "
                           f"{stderr.strip()[-300:]}")
    return process.returncode, faulty, elapsed, stdout[-2000:] + stderr[-2000:]


def run(args):
    rows = read_table(args.table)
    if len([row for row in rows if not row.get("status")]) < 3:
        sys.exit("faults: fewer than three rows to run in the table")
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
        if not rows:
            sys.exit(f"faults: no row {' '.join(args.only)} in the table")
    # Rows run side by side, each in its own copy of the tree, and report in table order.
    runnable = [row for row in rows if not row.get("status")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {row["id"]: pool.submit(run_row, row, args.keep) for row in runnable}
    caught = missed = listed = 0
    for row in rows:
        if row.get("status"):
            # An equivalent fault stays listed, and a row that does not build is kept
            # with its reason, so that its number is never drawn again.
            print(f"{row['id']} not run, {row['status']}: {row['file']} {row['operator']}: {row['line'].strip()}")
            listed += 1
            continue
        try:
            code, faulty, elapsed, tail = futures[row["id"]].result()
        except RuntimeError as error:
            print(f"{row['id']} ERROR {error}")
            missed += 1
            continue
        verdict = "caught" if code != 0 else "MISSED"
        print(f"{row['id']} {verdict} in {elapsed:.0f} s: {row['file']} {row['operator']}: {faulty.strip()}")
        if code == 0:
            missed += 1
            print(tail)
        else:
            caught += 1
    print(f"faults: {caught} caught, {missed} missed, {listed} listed and not run")
    return 0 if missed == 0 else 1


# BASELINE
# A check that fails on the tree without its fault would count every row as caught, so each
# check of the rows to run must pass once on an unchanged copy.


def baseline(args):
    rows = [row for row in read_table(args.table) if not row.get("status")]
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        sys.exit("faults: no row to take a check from")
    checks = {}
    for row in rows:
        checks.setdefault(row["check"], []).append(row["id"])
    failed = 0
    for check, ids in checks.items():
        try:
            code, _, elapsed, tail = run_row(dict(rows[0], id="base", check=check), args.keep, planted=False)
        except RuntimeError as error:
            code, elapsed, tail = None, 0, str(error)
        if code == 0:
            print(f"baseline pass in {elapsed:.0f} s: {check} ({' '.join(ids)})")
        else:
            failed += 1
            print(f"baseline FAIL, exit {code}, in {elapsed:.0f} s: {check} ({' '.join(ids)})")
            print(tail)
    print(f"faults baseline: {len(checks) - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--match", help="draw only among lines that match this regular expression")
    p_draw.add_argument("--operator", nargs="*", help="draw only among these operators")
    p_draw.add_argument("--changed", metavar="COMMIT", help="draw only among lines changed since this commit")
    p_draw.add_argument("source", nargs="+", help="FILE:CHECK:rtl|constraints")
    p_run = sub.add_parser("run")
    p_run.add_argument("--only", nargs="*")
    p_run.add_argument("--jobs", type=int, default=1, help="rows run side by side")
    p_run.add_argument("--keep", action="store_true")
    p_run.add_argument("--table", default=TABLE)
    p_base = sub.add_parser("baseline")
    p_base.add_argument("--only", nargs="*")
    p_base.add_argument("--keep", action="store_true")
    p_base.add_argument("--table", default=TABLE)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    if args.command == "baseline":
        return baseline(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
