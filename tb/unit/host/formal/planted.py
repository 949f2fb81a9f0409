#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def read_table(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"planted: {path}:{number}: expected 5 tab-separated fields, found {len(fields)}")
        rows.append(dict(zip(("name", "file", "original", "mutant", "expected"), fields)))
    return rows


# The copy replaces its source in the check's own file list, and every other
# path of the list is made absolute so that the check runs from the build folder.
def planted_config(row, copy):
    lines = []
    section = None
    for line in open(os.path.join(HERE, "register_crossing.sby")):
        stripped = line.strip()
        if stripped.startswith("["):
            section = stripped
        elif section == "[files]" and stripped:
            path = os.path.normpath(os.path.join(HERE, stripped))
            if os.path.basename(path) == os.path.basename(row["file"]):
                path = copy
            line = path + "\n"
        lines.append(line)
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=os.path.join(HERE, "planted.tsv"))
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--task", default="quick_bmc")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    missed = 0
    for row in read_table(args.table):
        source = os.path.join(args.root, row["file"])
        text = open(source).read()
        if text.count(row["original"]) != 1:
            print(f"MISSED {row['name']}: the line to change is not found exactly once in {row['file']}")
            missed += 1
            continue
        directory = os.path.join(args.build, row["name"])
        os.makedirs(directory, exist_ok=True)
        copy = os.path.join(directory, os.path.basename(source))
        open(copy, "w").write(text.replace(row["original"], row["mutant"]))
        config = os.path.join(directory, "planted.sby")
        open(config, "w").write(planted_config(row, copy))

        started = time.time()
        try:
            run = subprocess.run(["sby", "-f", "-d", os.path.join(directory, args.task), config, args.task],
                                 capture_output=True, text=True, timeout=args.timeout)
            code, output = run.returncode, run.stdout + run.stderr
        except subprocess.TimeoutExpired as timeout:
            code, output = "timeout", (timeout.stdout or b"").decode(errors="replace")
        elapsed = time.time() - started
        open(os.path.join(directory, f"{args.task}.log"), "w").write(output)

        failed = dict(re.findall(r"summary:\s+failed assertion \S+?\.(\w+) at \S+ step (\d+)", output))
        if "DONE (FAIL" in output and row["expected"] in failed:
            print(f"caught {row['name']}: {row['expected']} fails at step {failed[row['expected']]} after {elapsed:.0f} s")
        else:
            shown = ", ".join(failed) or "none"
            print(f"MISSED {row['name']}: exit {code} after {elapsed:.0f} s, failed assertions {shown}, "
                  f"'{row['expected']}' expected")
            missed += 1
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
