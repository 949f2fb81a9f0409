#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CONFIG = os.path.join(HERE, "parser_proof.sby")

# Each plant must fail the rule that it breaks, named by the message of its assertion.
PLANTS = {
    "turn": "next step is not a skip",
    "skip": "a skip step set a flag",
    "control_word": "next step is not a skip",
    "ethernet_ip": "next step is not a skip",
}

# smtbmc runs a prove task as two solver processes, base case and induction.
WEIGHT = {"prove_kind": 2}


# A value of the [options] section, for one task or for all of them.
def option(name, task=None):
    section = None
    for line in open(CONFIG):
        stripped = line.strip()
        if stripped.startswith("["):
            section = stripped
            continue
        match = re.fullmatch(rf"(?:(\w+):\s*)?{name}\s+(\d+)", stripped)
        if section == "[options]" and match and match.group(1) in (None, task):
            return int(match.group(2))
    sys.exit(f"prove: no {name} for {task or 'every task'} in {CONFIG}")


def message_line(checker, message):
    for number, line in enumerate(open(checker), 1):
        if message in line:
            return number
    sys.exit(f"prove: '{message}' is not in {checker}")


# Every run takes a copy of the configuration in the build folder, with absolute paths, the
# time-out given and, for a planted run, the planted copy in place of the parser.
def write_config(path, timeout, parser_copy=None):
    lines = []
    section = None
    for line in open(CONFIG):
        stripped = line.strip()
        if stripped.startswith("["):
            section = stripped
        elif section == "[options]" and re.fullmatch(r"timeout\s+\d+", stripped):
            line = f"timeout {timeout}\n"
        elif section == "[files]" and stripped:
            prefix, _, name = stripped.rpartition(" ")
            name = os.path.normpath(os.path.join(HERE, name))
            if parser_copy and os.path.basename(name) == "engine_parser.sv":
                name = parser_copy
            line = f"{prefix} {name}\n" if prefix else name + "\n"
        lines.append(line)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    open(path, "w").write("".join(lines))
    return path


class Run:
    def __init__(self, name, task, config, directory, timeout):
        self.name, self.task, self.config, self.directory = name, task, config, directory
        self.timeout = timeout
        self.log = directory + ".log"
        self.process = None
        self.started = self.elapsed = None
        self.killed = False

    def start(self):
        os.makedirs(os.path.dirname(self.directory), exist_ok=True)
        self.handle = open(self.log, "w")
        self.started = time.time()
        self.process = subprocess.Popen(["sby", "-f", "-d", self.directory, self.config, self.task],
                                        cwd=os.path.dirname(self.config), stdout=self.handle,
                                        stderr=subprocess.STDOUT, start_new_session=True)

    # sby stops its own engines at the task's time-out. The margin here catches a hung sby.
    def poll(self):
        if self.process.poll() is None:
            if time.time() - self.started > self.timeout + 120:
                os.killpg(self.process.pid, signal.SIGKILL)
                self.process.wait()
                self.killed = True
            else:
                return False
        self.elapsed = time.time() - self.started
        self.handle.close()
        return True

    def result(self):
        output = open(self.log, errors="replace").read()
        done = re.search(r"DONE \((\w+), rc=\d+\)", output)
        steps = re.findall(r"Checking assertions in step (\d+)", output)
        return {
            "status": "KILLED" if self.killed else done.group(1) if done else "NO RESULT",
            "failed": re.findall(r"failed assertion (\S+) at (\S+?):(\d+)\.\d+-(\d+)\.\d+(?: step (\d+))?", output),
            # The summary names at most five covers, so the engine's own lines are read as well.
            "reached": re.findall(r"reached cover statement \S*?(\w+) at \S+ step (\d+)", output)
                       + [(name, step) for step, name in
                          re.findall(r"Reached cover statement in step (\d+) at \S+ \S*?(\w+)$", output, re.M)],
            "trace": re.findall(r"counterexample trace(?: \[\w+\])?: (\S+)", output),
            "last_step": int(steps[-1]) if steps else None,
        }


# A time-out of the whole target ends this script with SIGTERM. The solvers run in
# sessions of their own, so they are stopped here.
def schedule(runs, jobs):
    waiting, active = list(runs), []

    def stop(number, frame):
        raise SystemExit(f"prove: stopped by signal {number}, the alignment rule is not shown")

    signal.signal(signal.SIGTERM, stop)
    try:
        while waiting or active:
            while waiting and (not active or sum(WEIGHT.get(r.task, 1) for r in active + waiting[:1]) <= jobs):
                run = waiting.pop(0)
                run.start()
                active.append(run)
            time.sleep(1)
            for run in [r for r in active if r.poll()]:
                active.remove(run)
                print(f"  {run.name} {run.task}: {run.result()['status']} after {run.elapsed:.0f} s", flush=True)
    finally:
        for run in active:
            os.killpg(run.process.pid, signal.SIGKILL)


def failed_on(result, checker_name, line):
    return [f for f in result["failed"]
            if os.path.basename(f[1]) == checker_name and int(f[2]) <= line <= int(f[3])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, help="seconds for each task, instead of the configuration's")
    parser.add_argument("--jobs", type=int, default=3, help="solver processes at once")
    args = parser.parse_args()

    root, build = os.path.abspath(args.root), os.path.abspath(args.build)
    checker = os.path.join(root, "tb/checks/parser_alignment.sv")
    source = os.path.join(root, "rtl/engine/engine_parser.sv")
    os.makedirs(build, exist_ok=True)

    timeout = args.timeout or option("timeout")
    depth = option("depth", "bmc")
    configs = {"parser": write_config(os.path.join(build, "parser", "parser_proof.sby"), timeout)}

    # PLANTED COPIES
    for plant in PLANTS:
        directory = os.path.join(build, f"plant_{plant}")
        os.makedirs(directory, exist_ok=True)
        copy = os.path.join(directory, "engine_parser.sv")
        made = subprocess.run([sys.executable, os.path.join(root, "tb/unit/engine/plant_alignment.py"),
                               "--plant", plant, "--source", source, "--out", copy])
        if made.returncode != 0 or open(copy).read() == open(source).read():
            sys.exit(f"prove: the {plant} copy of the parser was not written")
        configs[plant] = write_config(os.path.join(directory, "planted.sby"), timeout, copy)

    # RUNS
    # The bounded task starts first and runs beside the proofs, so its depth is known
    # whatever they do.
    runs = [Run("parser", task, configs["parser"], os.path.join(build, "parser", task), timeout)
            for task in ("bmc", "prove_pdr", "prove_kind", "cover")]
    for plant in PLANTS:
        runs += [Run(plant, task, configs[plant], os.path.join(build, f"plant_{plant}", task), timeout)
                 for task in ("prove_pdr", "bmc", "prove_kind")]
    print(f"prove: {len(runs)} sby runs, {args.jobs} solver processes at once, {timeout} s each")
    started = time.time()
    schedule(runs, args.jobs)
    results = {(r.name, r.task): (r, r.result()) for r in runs}

    # VERDICT
    problems = []
    print("\nparser alignment rule")
    for task in ("prove_pdr", "prove_kind"):
        run, result = results[("parser", task)]
        print(f"  {task:10} {result['status']:9} {run.elapsed:7.0f} s")
        if result["status"] != "PASS":
            problems.append(f"{task} did not prove the rule ({result['status']})")

    run, result = results[("parser", "bmc")]
    # smtbmc names a step before it checks it, so the last step named was not finished.
    checked = depth if result["status"] == "PASS" else result["last_step"] or 0
    print(f"  {'bmc':10} {result['status']:9} {run.elapsed:7.0f} s, {checked} of {depth} steps checked")
    if result["status"] != "PASS":
        problems.append(f"bmc stopped with {result['status']} after {checked} steps of {depth}")
    for name, path, first, last, step in result["failed"]:
        print(f"    failed {name} at {os.path.basename(path)}:{first} step {step}")

    run, result = results[("parser", "cover")]
    covers = re.findall(r"^\s*(\w+):\s*cover\b", open(os.path.join(HERE, "parser_cover.sv")).read(), re.M)
    reached = dict(result["reached"])
    print(f"  {'cover':10} {result['status']:9} {run.elapsed:7.0f} s")
    for name in covers:
        print(f"    {name:18} {'step ' + reached[name] if name in reached else 'NOT REACHED'}")
    missing = [name for name in covers if name not in reached]
    if result["status"] != "PASS" or missing or not covers:
        problems.append(f"cover: {result['status']}, not reached: {', '.join(missing) or 'none'}")

    print("\nplanted copies of the parser")
    for plant, message in PLANTS.items():
        line = message_line(checker, message)
        for task in ("prove_pdr", "bmc"):
            run, result = results[(plant, task)]
            hits = failed_on(result, os.path.basename(checker), line)
            if result["status"] == "FAIL" and hits and result["trace"]:
                print(f"  {plant:12} {task:10} caught: '{message}' fails at step {hits[0][4]}, "
                      f"{run.elapsed:.0f} s, trace {result['trace'][0]}")
            else:
                shown = ", ".join(f"{os.path.basename(f[1])}:{f[2]}" for f in result["failed"]) or "none"
                print(f"  {plant:12} {task:10} MISSED: {result['status']} after {run.elapsed:.0f} s, "
                      f"failed {shown}, '{message}' expected")
                problems.append(f"{plant} copy not caught by {task}")
        run, result = results[(plant, "prove_kind")]
        print(f"  {plant:12} {'prove_kind':10} {result['status']} after {run.elapsed:.0f} s (must not pass)")
        if result["status"] == "PASS":
            problems.append(f"{plant} copy proved by prove_kind")

    print(f"\nprove: {time.time() - started:.0f} s in all")
    if problems:
        proved = [task for task in ("prove_pdr", "prove_kind") if results[("parser", task)][1]["status"] == "PASS"]
        print(f"prove: FAIL, {'proved by ' + ' and '.join(proved) if proved else 'the alignment rule is NOT PROVED'}, "
              f"bounded check to {checked} of {depth} steps")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"prove: pass, the alignment rule is proved by abc pdr and by k-induction, and all {len(PLANTS)} planted "
          "copies fail it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
