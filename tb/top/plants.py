#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys


def read_plants(path):
    plants = []
    with open(path) as table:
        for number, line in enumerate(table, start=1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split("|")
            if len(fields) < 3 or not all(fields):
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
            plants.append((fields[0], fields[1], "|".join(fields[2:])))
    if not plants:
        raise ValueError(f"{path} names no planted fault")
    return plants


# PLANTED RTL
# A build line names a copy of the RTL with one whole line of one file replaced, and each
# plant line runs a scenario on the binary of its build.
def read_rtl_plants(path):
    builds, plants = {}, []
    with open(path) as table:
        for number, line in enumerate(table, start=1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "build" and len(fields) == 5 and all(fields[1:3]) and fields[3] != fields[4]:
                if fields[1] in builds:
                    raise ValueError(f"{path}:{number}: build {fields[1]} is named twice")
                builds[fields[1]] = (fields[2], fields[3], fields[4])
            elif fields[0] == "plant" and len(fields) == 5 and all(fields[1:]):
                if fields[2] not in builds:
                    raise ValueError(f"{path}:{number}: plant {fields[1]} names no build line above it")
                plants.append((fields[1], fields[2], fields[3], fields[4]))
            else:
                raise ValueError(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not plants:
        raise ValueError(f"{path} names no planted copy")
    return builds, plants


def build_planted(name, build, root, sources, folder, jobs):
    path, original, planted = build
    source = os.path.join(root, path)
    with open(source) as handle:
        text = handle.read()
    if text.count(original + "\n") != 1:
        raise ValueError(f"build {name}: the line to plant is found {text.count(original + chr(10))} times in {path}")
    if sources.count(source) != 1:
        raise ValueError(f"build {name}: {path} is not among the RTL sources")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text.replace(original + "\n", planted + "\n"))
    command = ["make", "-s", "-f", os.path.join(root, "tb", "Makefile"), f"BUILD={folder}", f"OBJ={folder}/obj",
               f"JOBS={jobs}", "RTL_SOURCES=" + " ".join(copy if item == source else item for item in sources),
               "tb-build"]
    with open(os.path.join(folder, "build.log"), "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode
    if code != 0:
        raise ValueError(f"build {name}: the planted copy does not build (log {folder}/build.log)")
    return os.path.join(folder, "obj", "Vipd_top")


def run(binary, plant, scenario, pattern, arguments, log_dir, timeout, planted_flag=True):
    log_path = os.path.join(log_dir, plant + ".log")
    command = [binary, "--scenario", scenario] + (["--plant", plant] if planted_flag else []) + arguments
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return False, f"MISSED {plant}: time-out after {timeout} s in {scenario} (log {log_path})"
    with open(log_path) as log:
        text = log.read()
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    hit = [line for line in errors if re.search(pattern, line)]
    if code != 0 and hit:
        return True, f"caught {plant} in {scenario}: {hit[0][:160]}"
    return False, f"MISSED {plant} in {scenario}: exit code {code}, no ERROR line matching '{pattern}' (log {log_path})"


def main():
    parser = argparse.ArgumentParser(description="Run each planted fault and require the check that must catch it.")
    parser.add_argument("--binary", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--only", action="append", default=[], help="a planted fault by name (repeatable)")
    parser.add_argument("--rtl-table", help="planted copies of the RTL, each built as its own binary")
    parser.add_argument("--rtl-sources", default="", help="the RTL sources of the testbench build")
    parser.add_argument("--rtl-build", help="folder for the planted builds")
    parser.add_argument("--root", default=".", help="root of the repository")
    parser.add_argument("rest", nargs=argparse.REMAINDER, help="arguments for the binary, after --")
    args = parser.parse_args()
    rest = args.rest[1:] if args.rest[:1] == ["--"] else args.rest

    try:
        plants = read_plants(args.table)
        builds, rtl_plants = read_rtl_plants(args.rtl_table) if args.rtl_table else ({}, [])
        if rtl_plants and not (args.rtl_build and args.rtl_sources):
            raise ValueError("--rtl-table needs --rtl-build and --rtl-sources")
        if not os.access(args.binary, os.X_OK):
            raise ValueError(f"no testbench binary at {args.binary}")
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1
    if args.only:
        plants = [plant for plant in plants if plant[0] in args.only]
        rtl_plants = [plant for plant in rtl_plants if plant[0] in args.only]
        if len(plants) + len(rtl_plants) != len(set(args.only)):
            print("ERROR --only names a planted fault that the tables do not hold")
            return 1
    os.makedirs(args.log, exist_ok=True)
    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, args.binary, *plant, rest, args.log, args.timeout) for plant in plants]

        # A copy that does not build fails every plant that runs on it.
        binaries = {}
        sources = args.rtl_sources.split()
        for name in dict.fromkeys(plant[1] for plant in rtl_plants):
            try:
                binaries[name] = build_planted(name, builds[name], args.root, sources,
                                               os.path.join(args.rtl_build, name), args.jobs)
                print(f"built planted copy {name}", flush=True)
            except (OSError, ValueError, subprocess.TimeoutExpired) as error:
                print(f"ERROR {error}", flush=True)
        for name, build, scenario, pattern in rtl_plants:
            if build in binaries:
                futures.append(pool.submit(run, binaries[build], name, scenario, pattern, rest, args.log,
                                           args.timeout, False))
        for future in futures:
            ok, text = future.result()
            print(text, flush=True)
            caught += ok
    total = len(plants) + len(rtl_plants)
    print(f"{caught} of {total} planted faults caught")
    return 0 if caught == total else 1


if __name__ == "__main__":
    sys.exit(main())
