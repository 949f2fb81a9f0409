#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


def scenario_names(binary, wanted):
    listing = subprocess.run([binary, "--list"], capture_output=True, text=True, timeout=60)
    if listing.returncode != 0:
        raise RuntimeError(f"{binary} --list failed: {listing.stdout}{listing.stderr}")
    names = []
    for line in listing.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        name, kind = fields[0], fields[1] if len(fields) > 1 else ""
        if wanted == "short" and kind == "short":
            names.append(name)
        elif wanted == "long" and kind in ("short", "long"):
            names.append(name)
    return names


def run_one(binary, name, arguments, log_dir, timeout):
    log_path = os.path.join(log_dir, name + ".log")
    summary = os.path.join(log_dir, name + ".functional")
    if os.path.exists(summary):
        os.remove(summary)
    command = [binary, "--scenario", name, "--functional", log_dir] + arguments
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    seconds = time.monotonic() - start
    with open(log_path) as log:
        lines = log.read().splitlines()
    verdict = [line for line in lines if line.startswith(("PASS " + name, "FAIL " + name))]
    if code is None:
        return False, f"FAIL {name}: time-out after {timeout} s (log {log_path})"
    if len(verdict) != 1:
        return False, f"FAIL {name}: no verdict line, exit code {code} (log {log_path})"
    passed = verdict[0].startswith("PASS") and code == 0
    if verdict[0].startswith("PASS") and code != 0:
        return False, f"FAIL {name}: PASS printed but exit code {code} (log {log_path})"
    if not passed:
        errors = [line for line in lines if line.startswith("ERROR")][:5]
        return False, "\n".join([verdict[0]] + ["    " + line for line in errors] + [f"    log {log_path}"])
    return True, f"{verdict[0]} [{seconds:.0f} s wall]"


def main():
    parser = argparse.ArgumentParser(description="Run testbench scenarios, each in its own process.")
    parser.add_argument("--binary", required=True)
    parser.add_argument("--set", choices=("short", "long"), help="every scenario of a set")
    parser.add_argument("--scenario", action="append", default=[], help="a scenario by name (repeatable)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds per scenario")
    parser.add_argument("--log", required=True, help="directory for the logs")
    parser.add_argument("rest", nargs=argparse.REMAINDER, help="arguments for the binary, after --")
    args = parser.parse_args()
    rest = args.rest[1:] if args.rest[:1] == ["--"] else args.rest

    start = time.monotonic()
    failed = 0
    try:
        if not os.access(args.binary, os.X_OK):
            raise RuntimeError(f"no testbench binary at {args.binary}")
        names = list(args.scenario)
        if args.set:
            names += scenario_names(args.binary, args.set)
        if not names:
            raise RuntimeError("no scenario selected")
    except (RuntimeError, OSError, subprocess.SubprocessError) as error:
        print(f"ERROR {error}")
        print("0 passed, 1 failed")
        return 1

    os.makedirs(args.log, exist_ok=True)
    # The list of scenarios run and their verdicts, which tb/functional.py merges
    manifest = os.path.join(args.log, "run.txt")
    if os.path.exists(manifest):
        os.remove(manifest)
    passed = 0
    verdicts = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args.binary, name, rest, args.log, args.timeout) for name in names]
        for name, future in zip(names, futures):
            ok, text = future.result()
            print(text, flush=True)
            passed += ok
            failed += not ok
            verdicts.append(f"scenario {name} {'PASS' if ok else 'FAIL'}")
    with open(manifest, "w") as out:
        out.write(f"set {args.set or 'named'}\n" + "\n".join(verdicts) + "\n")
    print(f"{passed} passed, {failed} failed ({time.monotonic() - start:.0f} s wall)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
