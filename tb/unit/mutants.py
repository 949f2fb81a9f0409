#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys


def read_table(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) not in (6, 7):
            sys.exit(f"mutants: {path}:{number}: expected 6 or 7 tab-separated fields, found {len(fields)}")
        rows.append(dict(zip(("name", "file", "original", "mutant", "options", "expected", "note"), fields)))
    return rows


# A row that plants the change of an earlier row stays listed and is not run.
# Its note says so: "duplicate of NAME: reason".
def duplicate_problem(row, earlier):
    change = (row["file"], row["original"], row["mutant"])
    same = [other["name"] for other in earlier if (other["file"], other["original"], other["mutant"]) == change]
    note = row.get("note", "")
    if not note.startswith("duplicate of "):
        return f"plants the same change as {same[0]} and is not marked as its duplicate" if same else None
    named, _, reason = note[len("duplicate of "):].partition(":")
    if named.strip() not in same:
        return f"is marked as a duplicate of {named.strip()}, which does not plant the same change"
    if not reason.strip():
        return "is marked as a duplicate with no reason"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--testbench", nargs="*", default=[], help="C++ sources; none for a SystemVerilog testbench")
    parser.add_argument("--flags", default="")
    parser.add_argument("--only", nargs="*", default=[])
    args = parser.parse_args()

    missed = caught = listed = 0
    rows = read_table(args.table)
    for index, row in enumerate(rows):
        if args.only and row["name"] not in args.only:
            continue
        problem = duplicate_problem(row, rows[:index])
        if problem:
            print(f"MISSED {row['name']}: {problem}")
            missed += 1
            continue
        if row.get("note", "").startswith("duplicate of "):
            print(f"listed {row['name']}, not run: {row['note']}")
            listed += 1
            continue
        source = os.path.join(args.root, row["file"])
        text = open(source).read()
        if text.count(row["original"]) != 1:
            print(f"MISSED {row['name']}: the line to mutate is not found exactly once in {row['file']}")
            missed += 1
            continue
        directory = os.path.join(args.build, row["name"])
        os.makedirs(directory, exist_ok=True)
        mutated = os.path.join(directory, os.path.basename(source))
        open(mutated, "w").write(text.replace(row["original"], row["mutant"]))

        sources = [mutated if os.path.abspath(s) == os.path.abspath(source) else s for s in args.sources]
        binary = os.path.join(directory, "obj", f"V{args.top}")
        if args.testbench:
            build = (["verilator", "--cc", "--exe", "--build", "-j", "2", "-Wno-fatal", "-O2",
                      "--Mdir", os.path.join(directory, "obj"), "--top-module", args.top, "-o", f"V{args.top}"]
                     + shlex.split(args.flags) + sources + args.testbench)
        else:
            build = (["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                      "--Mdir", os.path.join(directory, "obj"), "--top-module", args.top]
                     + shlex.split(args.flags) + sources)
        result = subprocess.run(build, capture_output=True, text=True)
        if result.returncode != 0:
            print(f"MISSED {row['name']}: the mutant does not build")
            print(result.stderr[-2000:])
            missed += 1
            continue

        try:
            run = subprocess.run([binary] + shlex.split(row["options"]), capture_output=True, text=True,
                                 timeout=1800)
            code, output = run.returncode, run.stdout + run.stderr
        except subprocess.TimeoutExpired as timeout:
            code, output = "timeout", (timeout.stdout or b"").decode(errors="replace")
        open(os.path.join(directory, "run.log"), "w").write(output)
        if code != 0 and row["expected"] in output:
            print(f"caught {row['name']}: {row['expected']}")
            caught += 1
        else:
            print(f"MISSED {row['name']}: exit {code}, '{row['expected']}' not reported")
            missed += 1
    print(f"mutants: {caught} caught, {missed} missed, {listed} listed and not run")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
