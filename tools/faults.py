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
FIELDS = ["id", "file", "operator", "line", "check", "verdict", "status", "origin"]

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


def candidate_lines(root, path, operators):
    try:
        with open(os.path.join(root, path)) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        sys.exit(f"faults: cannot read {path}: {error.strerror}")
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
def changed_lines(root, path, commit):
    result = subprocess.run(["git", "diff", "-U0", "--no-color", commit, "--", path], cwd=root,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"faults: git diff {commit} -- {path} failed: {result.stderr.strip()}")
    return {line[1:] for line in result.stdout.split("\n") if line.startswith("+") and not line.startswith("+++")}


def parse_source(spec):
    fields = spec.split(":")
    if len(fields) < 3:
        sys.exit(f"faults: {spec} is not FILE:CHECK:rtl|constraints[:VERDICT]")
    if fields[-1] in VERDICTS and fields[-2] in ("rtl", "constraints"):
        return fields[0], ":".join(fields[1:-2]), fields[-2], fields[-1]
    if fields[-1] not in ("rtl", "constraints"):
        sys.exit(f"faults: {spec} names neither rtl nor constraints, nor a known verdict")
    return fields[0], ":".join(fields[1:-1]), fields[-1], None


def draw(args):
    root = args.root
    table = args.table
    if args.changed:
        result = subprocess.run(["git", "rev-parse", "--short", args.changed], cwd=root, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"faults: no commit {args.changed}")
        changed_commit = result.stdout.strip()
    rows = read_table(table) if os.path.exists(table) else []
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    known = {row["check"]: row["verdict"] for row in rows}

    # Candidates of every source, in the order given
    pools = []
    for spec in args.source:
        path, check, kind, verdict = parse_source(spec)
        verdict = verdict or args.verdict or known.get(check)
        if verdict not in VERDICTS:
            sys.exit(f"faults: no verdict for the check '{check}'; name one of {', '.join(VERDICTS)}")
        operators = CONSTRAINT_OPERATORS if kind == "constraints" else RTL_OPERATORS
        if args.operator:
            operators = [name for name in operators if name in args.operator]
        candidates = candidate_lines(root, path, operators)
        if args.changed:
            added = changed_lines(root, path, args.changed)
            candidates = [c for c in candidates if c[0] in added]
        if args.match:
            candidates = [c for c in candidates if re.search(args.match, c[0])]
        pools.append([(path, line, operator, check, verdict) for line, operator in candidates])

    # One row per source, or --count rows from the lines of all sources together. Each row
    # has its own seed, so that it can be drawn again alone from the table it was added to.
    if args.count:
        pools = [[c for pool in pools for c in pool]] * args.count
    taken = {(row["file"], row["line"]) for row in rows}
    for number, pool in enumerate(pools):
        seed = args.seed + number
        pool = [c for c in pool if (c[0], c[1]) not in taken]
        if not pool:
            sys.exit(f"faults: no line left to draw for row {number + 1}; the table is unchanged")
        path, line, operator, check, verdict = random.Random(seed).choice(pool)
        origin = f"drawn, seed {seed}"
        if args.changed:
            origin += f", lines changed since {changed_commit}"
        if args.match:
            origin += f", match {args.match}"
        if args.operator:
            origin += f", operators {' '.join(args.operator)}"
        rows.append({"id": f"F{next_id}", "file": path, "operator": operator, "line": line, "check": check,
                     "verdict": verdict, "status": "", "origin": origin})
        taken.add((path, line))
        print(f"F{next_id}: {path} {operator}: {line.strip()}")
        next_id += 1
    write_table(rows, table)


def read_table(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        sys.exit(f"faults: cannot read {path}: {error.strerror}")
    with handle:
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
        if row["verdict"] not in VERDICTS:
            sys.exit(f"faults: row {row['id']} names no known verdict: {row['verdict']}")
        seen.add(row["id"])
    return rows


def write_table(rows, path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write("# planted faults, drawn by tools/faults.py draw unless the origin says otherwise; "
                     "rows are only ever added\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", quoting=csv.QUOTE_NONE,
                                escapechar="\\", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# VERDICTS
# A check catches its fault only when it ends on a failure that it reports itself. Each
# verdict gives the line that a passing run prints, the lines of its own failures, the lines
# that mean it could not run, and the logs whose runs it names instead of printing them.


class Verdict:
    def __init__(self, passes, fails, not_run=(), follow=None, tracebacks=False):
        self.passes = re.compile(passes, re.M)
        self.fails = [re.compile(pattern, re.M) for pattern in fails]
        self.not_run = [(re.compile(pattern, re.M), reason) for pattern, reason in not_run]
        self.follow = re.compile(follow, re.M) if follow else None
        self.tracebacks = tracebacks  # a Python traceback belongs to the check's own report


VERDICTS = {
    # Unit testbenches that end each run on a summary line (digest core, SDRAM, trace)
    "unit": Verdict(
        passes=r"^tb_\w+: PASS\b",
        fails=[r"^tb_\w+: FAIL\b", r"^MISSED: \w+ without '"],
        not_run=[(r"^tb_\w+: FAIL, (need \+vectors|no vector of length)|^tb_\w+: .* is not a vector$",
                  "the testbench has no vectors"),
                 (r"^tb_\w+: (unknown option|time precision)", "the testbench was called wrongly")],
        follow=r"^delay \d+ ps: FAIL, see (?P<log>\S+)$"),
    # Unit testbenches of the host side that end on a count of passed and failed runs
    "host": Verdict(
        passes=r"^tb_\w+: 1 passed, 0 failed$",
        fails=[r"^tb_\w+: 0 passed, 1 failed$", r"^ERROR \d"]),
    "parser": Verdict(
        passes=r"^parser: \d+ frames checked, 0 mismatches",
        fails=[r"^MISMATCH ", r"^FAIL: (parser hangs on |time-out$)", r"^parser: no turn of the view was checked",
               r"^planted: (not reported|wrong report): "],
        not_run=[(r"^FAIL: (frames and expectations differ|expectation out of step|.*: unparsed line: |.*: no frames$"
                  r"|.*: a bank file holds 1024 words)", "the testbench could not read its inputs")]),
    "engine": Verdict(
        passes=r"^engine (line|stall|burst): .*, 0 mismatches$",
        fails=[r"^(RECORD|PARSE|PROBE|COUNT) MISMATCH ",
               r"^FAIL: (no word taken and no record given|time-out$|a port is active while the engine is in reset"
               r"|probe not clear after reset|in_ready in the first cycle after reset|record without a selected frame"
               r"|parse result without a good frame|rule decision without a parsed frame)"],
        not_run=[(r"^FAIL: (frames and expectations differ|.*: unparsed line: |.*: no frames$"
                  r"|.*: a bank file holds 1024 words|the rules of the bank and the model disagree)",
                  "the testbench could not read its inputs")]),
    "top": Verdict(
        passes=r"^\d+ passed, 0 failed \(",
        fails=[r"^FAIL \S+: \d+ errors, "],
        not_run=[(r"^FAIL \S+: time-out after", "a scenario ran out of time"),
                 (r"^FAIL \S+: PASS printed but exit code", "a scenario crashed after its verdict"),
                 (r"^ERROR ", "the testbench did not start"),
                 (r"^\s+ERROR\s.*(cannot open|exception: )", "a scenario could not read its inputs or threw")],
        follow=r"^FAIL \S+: no verdict line, exit code -?\d+ \(log (?P<log>\S+)\)$"),
    "fourstate": Verdict(
        passes=r"^tb_fourstate: pass$",
        fails=[r"^tb_fourstate: FAIL$"],
        not_run=[(r"^fourstate: Icarus did not build the image", "does not build (Icarus)"),
                 (r"^fourstate: simulator ended with status 124$", "the simulation ran out of time"),
                 (r"^fourstate: simulator ended with status", "the simulator stopped")]),
    "pins": Verdict(
        passes=r"^pinplan: PASS, the pin table of ",
        fails=[r"^pins: \S+ differs from what tools/pinplan.py writes$", r"^pinplan: FAIL, "],
        not_run=[(r"^pinplan: (package database .* not found|board note .* not found|netlist .* not found"
                  r"|package \S+ not in )", "an input of the pin check is missing")]),
    "budget": Verdict(
        passes=r"^budget check: PASS$",
        fails=[r"^budget check: FAIL, \d+ problems$"],
        not_run=[(r"^FAIL: yosys could not elaborate", "does not build (yosys)"),
                 (r"^FAIL: (unknown interfaces|no routed design|no report|arcs: )", "the check lacks an input")]),
    "pytest": Verdict(
        passes=r"^(=+ )?\d+ passed(, \d+ (skipped|deselected|xfailed|xpassed|warnings?))* in [\d.]+s",
        fails=[r"^(=+ )?\d+ failed(, \d+ (passed|skipped|deselected|xfailed|xpassed|warnings?))* in [\d.]+s"],
        not_run=[(r"Interrupted: |^ERROR \S+\.py|^(=+ )?(\d+ \w+, )*\d+ errors? in [\d.]+s",
                  "pytest could not collect or set up every test"),
                 (r"^(=+ )?no tests ran", "no test ran")],
        tracebacks=True),
}

# Failures of any check that mean it did not run
NOT_RUN = [
    (r"^%Error: Exiting due to \d+ (error|warning)|^%(Error|Warning)-[A-Z0-9_]+: ", "does not build (Verilator)"),
    (r"^\S+:\d+:(\d+:)? (fatal )?error: |: syntax error$|^I give up\.$", "does not build (compiler)"),
    (r"^ERROR: ", "does not build (yosys)"),
    (r"undefined reference to |collect2: error", "does not link"),
    (r"No such file or directory|No rule to make target|command not found|can't open file|cannot open",
     "a file or command is missing"),
    (r"^Traceback \(most recent call last\):", "crashed (Python traceback)"),
    (r"Segmentation fault|Bus error|Illegal instruction|Floating point exception|core dumped|^terminate called"
     r"|^Killed$", "crashed"),
    (r"Aborted|^Aborting\.\.\.$|\] Error 134$", "aborted"),
    (r"\] Error (129|13[0-35-9]|14\d|15\d)$", "crashed (signal)"),
]
NOT_RUN = [(re.compile(pattern, re.M), reason) for pattern, reason in NOT_RUN]

# A Verilator assertion prints its failure and then stops the run with an abort.
ASSERTION = re.compile(r"Assertion failed in .*\n(.*\n)*?%Error: \S+:\d+: Verilog \$stop$", re.M)


def line_at(text, position):
    start = text.rfind("\n", 0, position) + 1
    end = text.find("\n", position)
    return text[start:end if end >= 0 else len(text)].strip()[:200]


def judge(verdict, code, output, tree):
    """Return pass, fail or not run, with the line that decided it."""
    texts = [output]
    followed = []
    if verdict.follow:
        for match in verdict.follow.finditer(output):
            path = os.path.join(tree, match.group("log"))
            try:
                with open(path, errors="replace") as handle:
                    log = handle.read()
            except OSError:
                return "not run", f"the log of a run is missing: {match.group(0)}"
            if not ASSERTION.search(log) and not any(pattern.search(log) for pattern in verdict.fails):
                return "not run", f"a run ended without its verdict: {match.group(0)}"
            texts.append(log)
            followed.append(match)
    text = "\n".join(texts)
    stopped = ASSERTION.search(text) is not None

    for pattern, reason in NOT_RUN + verdict.not_run:
        if stopped and reason == "aborted":
            continue
        if verdict.tracebacks and reason.startswith("crashed (Python"):
            continue
        match = pattern.search(text)
        if match and reason.startswith("crashed (Python"):
            # The last line of a traceback names the exception.
            tail = text[match.end():].split("\n")
            error = next((line for line in tail[1:] if line and not line[0].isspace()), "")
            return "not run", f"{reason}: {error.strip()[:200]}"
        if match:
            return "not run", f"{reason}: {line_at(text, match.start())}"
    if code in (126, 127):
        return "not run", f"the check's command is missing (exit {code})"
    if (code < 0 or code >= 128) and not stopped:
        return "not run", f"crashed (exit {code})"

    failures = [match.start() for pattern in verdict.fails for match in pattern.finditer(output)]
    failures += [match.start() for match in followed]
    assertion = ASSERTION.search(output)
    if assertion:
        failures.append(assertion.start())
    if code == 0:
        if failures:
            return "not run", f"exit 0 after a failure: {line_at(output, min(failures))}"
        passes = list(verdict.passes.finditer(output))
        if passes:
            return "pass", line_at(output, passes[-1].start())
        return "not run", "exit 0 without the line of a passing run"
    if failures:
        return "fail", line_at(output, min(failures))
    return "not run", f"exit {code} without a failure that the check reports"


# RUN


def plant(tree, row):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [i for i, line in enumerate(lines) if line == row["line"]]
    if len(hits) != 1:
        raise RuntimeError(f"the drawn line is not found exactly once in {row['file']}; the row must follow its line")
    faulty = OPERATORS[row["operator"]](lines[hits[0]])
    if faulty in (None, lines[hits[0]]):
        raise RuntimeError(f"operator {row['operator']} no longer applies")
    lines[hits[0]] = faulty
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return faulty


def copy_tree(root, tree):
    ignore = shutil.ignore_patterns(".git", "build", "__pycache__", ".pytest_cache")
    shutil.copytree(root, tree, ignore=ignore, symlinks=True)
    os.makedirs(os.path.join(tree, "build"))


def run_row(row, args, planted=True):
    """Run the check of a row in its own copy of the tree, and judge it there."""
    scratch = tempfile.mkdtemp(prefix=f"fault-{row['id']}-", dir=os.environ.get("TMPDIR", "/tmp"))
    faulty = row["line"]
    started = time.time()
    output = ""
    try:
        tree = os.path.join(scratch, "tree")
        copy_tree(args.root, tree)
        if planted:
            try:
                faulty = plant(tree, row)
            except RuntimeError as error:
                return "not run", str(error), faulty, 0
        # A make above this one would hand its BUILD to the check through MAKEFLAGS, and the check
        # would then build the faulty copy into that folder and leave it there for later runs.
        environment = {name: value for name, value in os.environ.items()
                       if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEFILES", "BUILD")}
        process = subprocess.Popen(row["check"], shell=True, cwd=tree, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace", env=environment,
                                   start_new_session=True)
        try:
            output, _ = process.communicate(timeout=args.timeout)
            outcome, reason = judge(VERDICTS[row["verdict"]], process.returncode, output, tree)
        except subprocess.TimeoutExpired:
            # The whole process group goes, or a hung simulator would outlive the row.
            os.killpg(process.pid, signal.SIGKILL)
            output, _ = process.communicate()
            outcome, reason = "not run", f"time-out after {args.timeout} s"
    finally:
        if args.logs:
            os.makedirs(args.logs, exist_ok=True)
            name = row["id"] if planted else "baseline-" + row["id"]
            with open(os.path.join(args.logs, name + ".log"), "w") as handle:
                handle.write(f"# {row['check']}\n{output}")
        if not args.keep:
            shutil.rmtree(scratch, ignore_errors=True)
    return outcome, reason, faulty, time.time() - started


def table_committed(root, table):
    result = subprocess.run(["git", "status", "--porcelain", "--", table], cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"faults: git cannot tell whether {table} is committed: {result.stderr.strip()}")
    if result.stdout.strip():
        sys.exit(f"faults: {os.path.relpath(table, root)} has changes that are not committed, "
                 "and rows are committed before they are run")


def run(args):
    rows = read_table(args.table)
    if args.table == TABLE:
        table_committed(args.root, args.table)
    if len([row for row in rows if not row["status"]]) < 3:
        sys.exit("faults: fewer than three rows to run in the table")
    if args.only:
        absent = sorted(set(args.only) - {row["id"] for row in rows})
        if absent:
            sys.exit(f"faults: no row {' '.join(absent)} in the table")
        rows = [row for row in rows if row["id"] in args.only]
        if len([row for row in rows if not row["status"]]) < 3:
            sys.exit("faults: fewer than three rows to run among those chosen")

    # Rows run side by side, each in its own copy of the tree, and report in table order.
    runnable = [row for row in rows if not row["status"]]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {row["id"]: pool.submit(run_row, row, args) for row in runnable}
    counts = {"caught": 0, "missed": 0, "not run": 0, "listed": 0}
    for row in rows:
        if row["status"]:
            # An equivalent fault stays listed, and a row that does not build is kept
            # with its reason, so that its number is never drawn again.
            print(f"{row['id']} listed, {row['status']}: {row['file']} {row['operator']}: {row['line'].strip()}")
            counts["listed"] += 1
            continue
        outcome, reason, faulty, elapsed = futures[row["id"]].result()
        word = {"fail": "caught", "pass": "MISSED"}.get(outcome, "NOT RUN")
        print(f"{row['id']} {word} in {elapsed:.0f} s: {row['file']} {row['operator']}: {faulty.strip()}")
        print(f"    {reason}")
        counts[word.lower()] += 1
    print(f"faults: {counts['caught']} caught, {counts['missed']} missed, {counts['not run']} not run, "
          f"{counts['listed']} listed and not run")
    return 0 if counts["missed"] == 0 and counts["not run"] == 0 else 1


# BASELINE
# A check that fails on the tree without its fault would count every row as caught, so each
# check of the rows to run must pass once on an unchanged copy.


def baseline(args):
    rows = [row for row in read_table(args.table) if not row["status"]]
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        sys.exit("faults: no row to take a check from")
    checks = {}
    for row in rows:
        checks.setdefault((row["check"], row["verdict"]), []).append(row)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run_row, group[0], args, False) for key, group in checks.items()}
    failed = 0
    for (check, verdict), group in checks.items():
        outcome, reason, _, elapsed = futures[(check, verdict)].result()
        ids = " ".join(row["id"] for row in group)
        word = {"pass": "pass", "fail": "FAIL"}.get(outcome, "NOT RUN")
        print(f"baseline {word} in {elapsed:.0f} s: {check} ({ids})")
        print(f"    {reason}")
        failed += outcome != "pass"
    print(f"faults baseline: {len(checks) - failed} passed, {failed} failed or not run")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=ROOT, help="the tree that each row copies")
    parser.add_argument("--table", default=TABLE)
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--seed", type=int, required=True, help="seed of the first new row, the next row takes one more")
    p_draw.add_argument("--match", help="draw only among lines that match this regular expression")
    p_draw.add_argument("--operator", nargs="*", help="draw only among these operators")
    p_draw.add_argument("--changed", metavar="COMMIT", help="draw only among lines changed since this commit")
    p_draw.add_argument("--count", type=int, help="draw this many rows from the lines of all sources together")
    p_draw.add_argument("--verdict", choices=sorted(VERDICTS), help="verdict of sources that name none")
    p_draw.add_argument("source", nargs="+", help="FILE:CHECK:rtl|constraints[:VERDICT]")
    for name in ("run", "baseline"):
        p_run = sub.add_parser(name)
        p_run.add_argument("--only", nargs="*")
        p_run.add_argument("--jobs", type=int, default=1, help="rows or checks run side by side")
        p_run.add_argument("--timeout", type=float, default=1800, help="seconds for one check")
        p_run.add_argument("--logs", help="folder for the output of every check")
        p_run.add_argument("--keep", action="store_true")
    args = parser.parse_args()
    args.root = os.path.abspath(args.root)
    args.table = os.path.abspath(args.table)
    if args.command == "draw":
        draw(args)
        return 0
    if args.command == "baseline":
        return baseline(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
