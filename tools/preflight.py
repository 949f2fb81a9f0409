#!/usr/bin/env python3
import argparse
import ast
import importlib
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PYTHON_MINIMUM = (3, 10)
TRELLIS = "/usr/local/share/trellis/database/ECP5"

# TOOLS
# name, command that prints its version, what uses it
TOOLS = [
    ("make", ["make", "--version"], "every target"),
    ("g++", ["g++", "--version"], "Verilator builds"),
    ("verilator", ["verilator", "--version"], "lint, every Verilator testbench"),
    ("verilator_coverage", ["verilator_coverage", "--version"], "line coverage"),
    ("iverilog", ["iverilog", "-V"], "four-state runs, PLL phase test"),
    ("vvp", ["vvp", "-V"], "four-state runs, PLL phase test"),
    ("yosys", ["yosys", "-V"], "lint, synthesis, out of context, hand-off, budget check"),
    ("yosys-abc", ["yosys-abc", "-q", "version"], "synthesis, abc bmc3 of the bounded check"),
    ("yosys-config", ["yosys-config", "--datdir"], "ECP5 cell models of the netlist smoke test"),
    ("sby", ["sby", "--version"], "bounded check of the register crossing"),
    ("yosys-smtbmc", None, "cover task of the bounded check"),
    ("yices-smt2", ["yices-smt2", "--version"], "cover task of the bounded check"),
    ("nextpnr-ecp5", ["nextpnr-ecp5", "--version"], "pack, place and route, out of context, budget check"),
    ("ecppack", ["ecppack", "--help"], "bitstream"),
    ("sta", ["sta", "-version"], "SDC check of the hand-off"),
    ("git", ["git", "--version"], "commit line of the bitstream record"),
]

# plain commands that recipes and scripts call, checked for presence only
COMMANDS = ["bash", "awk", "sed", "grep", "cmp", "diff", "tee", "stat", "sha256sum", "timeout", "cut", "tr", "head",
            "tail", "sort", "wc", "date", "cat", "cp", "rm", "mkdir", "touch", "ls", "env", "dirname"]

TRELLIS_FILES = [
    "LFE5U-85F/iodb.json",
    "LFE5U-85F/globals.json",
    "timing/speed_8/cells.json",
]


def version_of(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    text = (result.stdout + result.stderr).strip()
    if command[0] == "ecppack":
        found = re.search(r"Version \S+", text)
        return (found.group(0) if found else None), text[-200:]
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if not lines:
        return None, f"no output, exit {result.returncode}"
    return lines[0], ""


def check_tools(missing):
    print("preflight: tools")
    versions = {}
    for name, command, use in TOOLS:
        if shutil.which(name) is None:
            print(f"  {name:20} MISSING, needed for {use}")
            missing.append(name)
            continue
        if command is None:
            print(f"  {name:20} {shutil.which(name)}")
            continue
        version, detail = version_of(command)
        if version is None:
            print(f"  {name:20} does not run ({detail}), needed for {use}")
            missing.append(name)
            continue
        versions[name] = version
        print(f"  {name:20} {version}")
    absent = [name for name in COMMANDS if shutil.which(name) is None]
    for name in absent:
        print(f"  {name:20} MISSING")
    missing.extend(absent)
    return versions


# FEATURES
# Each tool above can be present and still lack what the flow takes from it.


def check_features(versions, missing):
    print("preflight: features")

    def report(name, good, text):
        print(f"  {name:28} {'ok' if good else 'MISSING'}, {text}")
        if not good:
            missing.append(name)

    if "verilator" in versions:
        found = re.search(r"Verilator (\d+)\.", versions["verilator"])
        report("verilator 5", bool(found) and int(found.group(1)) >= 5, "--timing and --binary")

    if "yosys" in versions:
        result = subprocess.run(["yosys", "-q", "-p", "help read_slang"], capture_output=True, text=True)
        report("yosys read_slang", result.returncode == 0, "SystemVerilog front end of every yosys run")

    if "yosys-config" in versions:
        datdir = versions["yosys-config"]
        cells = [os.path.join(datdir, "ecp5", name) for name in ("common_sim.vh", "ccu2c_sim.vh")]
        report("yosys ECP5 cell models", all(os.path.isfile(path) for path in cells), f"{datdir}/ecp5")

    if "nextpnr-ecp5" in versions:
        result = subprocess.run(["nextpnr-ecp5", "--help"], capture_output=True, text=True)
        report("nextpnr-ecp5 with Python", "--pre-pack" in result.stdout + result.stderr,
               "--pre-pack, --pre-place, --pre-route and --run scripts")

    for name in TRELLIS_FILES:
        path = os.path.join(TRELLIS, name)
        report("Trellis " + name.split("/")[-1], os.path.isfile(path), path)

    if shutil.which("g++"):
        with tempfile.TemporaryDirectory() as scratch:
            source = os.path.join(scratch, "probe.cpp")
            with open(source, "w") as handle:
                handle.write("#include <optional>\nint main() { std::optional<int> value{0}; return *value; }\n")
            result = subprocess.run(["g++", "-std=c++17", "-O2", source, "-o", os.path.join(scratch, "probe")],
                                    capture_output=True, text=True)
        report("g++ C++17", result.returncode == 0, "testbench C++")


# PYTHON MODULES
# Every module that a Python file of the checkout imports, less the checkout's own.


def local_names():
    names = set()
    for folder, directories, files in os.walk(ROOT):
        directories[:] = [name for name in directories if name not in (".git", "build", "__pycache__")]
        names.update(name[:-3] for name in files if name.endswith(".py"))
        names.update(directories)
    return names


def imported_modules():
    modules = {}
    for folder, directories, files in os.walk(ROOT):
        directories[:] = [name for name in directories if name not in (".git", "build", "__pycache__")]
        for name in sorted(files):
            if not name.endswith(".py"):
                continue
            path = os.path.join(folder, name)
            with open(path) as handle:
                tree = ast.parse(handle.read(), path)
            for node in ast.walk(tree):
                if isinstance(node, ast.Import):
                    found = [alias.name for alias in node.names]
                elif isinstance(node, ast.ImportFrom) and node.level == 0 and node.module:
                    found = [node.module]
                else:
                    continue
                for module in found:
                    modules.setdefault(module.split(".")[0], os.path.relpath(path, ROOT))
    return modules


def check_python(missing):
    version = ".".join(str(part) for part in sys.version_info[:3])
    print(f"preflight: python {version} ({sys.executable})")
    if sys.version_info < PYTHON_MINIMUM:
        print(f"  python3 {version} is older than {'.'.join(map(str, PYTHON_MINIMUM))}, which the model needs")
        missing.append("python3 >= 3.10")
    local = local_names()
    for module, first in sorted(imported_modules().items()):
        if module in local:
            continue
        try:
            loaded = importlib.import_module(module)
        except Exception as error:
            print(f"  {module:20} MISSING ({type(error).__name__}), imported by {first}")
            missing.append(f"python module {module}")
            continue
        if module not in sys.stdlib_module_names:
            print(f"  {module:20} {getattr(loaded, '__version__', 'no version')}, imported by {first}")


# MAKE TARGETS
# A target that another branch has not delivered yet must stop the release here,
# not after an hour. make -npq prints the rule database without running a recipe,
# and BUILD is pointed at a scratch folder because some unit makefiles create theirs
# while they are read.


def defined_targets(directory, scratch):
    result = subprocess.run(["make", "--no-print-directory", "-C", directory, "-npq", f"BUILD={scratch}", ".DEFAULT"],
                            capture_output=True, text=True, timeout=120)
    targets = set()
    previous = ""
    for line in result.stdout.splitlines():
        found = re.match(r"^([^#\s%=][^=]*?):(?:[^=]|$)", line)
        if found and previous != "# Not a target:":
            targets.update(found.group(1).split())
        previous = line
    return targets


def check_targets(specifications, missing):
    print("preflight: make targets")
    wanted = {}
    for specification in specifications:
        directory, _, target = specification.rpartition(":")
        wanted.setdefault(directory or ".", []).append(target)
    with tempfile.TemporaryDirectory() as scratch:
        for directory, targets in wanted.items():
            if not os.path.isfile(os.path.join(ROOT, directory, "Makefile")):
                print(f"  {directory}: no Makefile")
                missing.append(f"{directory}/Makefile")
                continue
            defined = defined_targets(os.path.join(ROOT, directory), os.path.join(scratch, "build"))
            absent = [target for target in targets if target not in defined]
            for target in absent:
                where = "make" if directory == "." else f"make -C {directory}"
                print(f"  {where} {target}: no such target")
                missing.append(f"{where} {target}")
            print(f"  {directory}: {len(targets) - len(absent)} of {len(targets)} targets defined")


# CI STAGES
# A check moved out of CI must still run somewhere, so every CI stage must be a release stage.


def ci_stages(path):
    try:
        with open(os.path.join(ROOT, path)) as handle:
            found = re.search(r"^stages=\(([^)]*)\)", handle.read(), re.MULTILINE)
    except OSError:
        return []
    return found.group(1).split() if found else []


def check_ci(path, targets, missing):
    print(f"preflight: CI stages of {path}")
    stages = ci_stages(path)
    if not stages:
        print(f"  no stages=(...) line in {path}, or the file cannot be read")
        missing.append(f"CI stages of {path}")
        return
    release = {target for target in targets if ":" not in target}
    absent = [stage for stage in stages if stage not in release]
    for stage in absent:
        print(f"  {stage}: runs in CI but is not a release stage")
        missing.append(f"release stage {stage}")
    print(f"  {len(stages) - len(absent)} of {len(stages)} CI stages are release stages")


# BUILD FOLDER
# lint.sh and the netlist testbench write or read build/ under the
# checkout whatever BUILD says, so a release into another folder mixes two runs.


def check_build(build, missing):
    wanted = os.path.realpath(os.path.join(ROOT, "build"))
    given = os.path.realpath(os.path.join(ROOT, build))
    if given != wanted:
        print(f"preflight: BUILD={build} is not build/ of the checkout; link build to it instead "
              f"(ln -s {given} {os.path.join(ROOT, 'build')})")
        missing.append("BUILD=build")


# PLANTED
# The check itself runs again on broken inputs: two tools taken off PATH, pytest shadowed by
# a module that fails to import, a CI stage left out of the release, and an unknown target.
# Each run must fail and name what it broke.


def shadowed_path(scratch, hidden):
    folder = os.path.join(scratch, "bin")
    os.makedirs(folder)
    for directory in os.environ.get("PATH", "").split(os.pathsep):
        if not os.path.isdir(directory):
            continue
        for name in os.listdir(directory):
            source = os.path.join(directory, name)
            target = os.path.join(folder, name)
            if name not in hidden and not os.path.lexists(target) and os.access(source, os.X_OK):
                os.symlink(source, target)
    return folder


def run_planted(args):
    with tempfile.TemporaryDirectory() as scratch:
        modules = os.path.join(scratch, "python")
        os.makedirs(modules)
        with open(os.path.join(modules, "pytest.py"), "w") as handle:
            handle.write("raise ImportError('planted: pytest shadowed')\n")
        plain = os.environ.copy()
        no_tools = dict(plain, PATH=shadowed_path(scratch, {"sta", "iverilog"}))
        no_pytest = dict(plain, PYTHONPATH=os.pathsep.join(filter(None, [modules, plain.get("PYTHONPATH")])))
        ci = args.ci or "flow/ci.sh"
        dropped = (ci_stages(ci) or ["lint"])[0]
        plants = [
            ("tools off PATH", no_tools, [], ["iverilog", "sta"]),
            ("module that fails to import", no_pytest, [], ["python module pytest"]),
            ("CI stage left out", plain, ["--ci", ci, "--targets"]
             + [target for target in args.targets if target != dropped], [f"release stage {dropped}"]),
            ("unknown target", plain, ["--targets", "no-such-stage"], ["make no-such-stage"]),
        ]
        status = 0
        for name, environment, arguments, wanted in plants:
            result = subprocess.run([sys.executable, os.path.abspath(__file__)] + arguments, env=environment,
                                    capture_output=True, text=True, timeout=300)
            verdict = [line for line in result.stdout.splitlines() if line.startswith("preflight: FAIL")]
            named = verdict and all(re.search(rf"(: |, ){re.escape(item)}(,|$)", verdict[0]) for item in wanted)
            if result.returncode != 0 and named:
                print(f"preflight planted: {name} caught: {verdict[0]}")
            else:
                print(f"preflight planted: {name} MISSED, exit {result.returncode}, wanted {', '.join(wanted)}")
                print(result.stdout[-1500:] + result.stderr[-500:])
                status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", nargs="*", default=[], help="make targets that must exist, as [DIR:]TARGET")
    parser.add_argument("--build", help="the BUILD folder of a release, which must be build/ of the checkout")
    parser.add_argument("--ci", help="the CI script, whose stages must all be among the targets")
    parser.add_argument("--planted", action="store_true", help="run the check on planted faults instead")
    args = parser.parse_args()
    if args.planted:
        return run_planted(args)

    missing = []
    versions = check_tools(missing)
    check_features(versions, missing)
    check_python(missing)
    if args.targets:
        check_targets(args.targets, missing)
    if args.ci:
        check_ci(args.ci, args.targets, missing)
    if args.build:
        check_build(args.build, missing)

    if missing:
        print(f"preflight: FAIL, {len(missing)} missing: {', '.join(missing)}")
        return 1
    print("preflight: pass, every tool, module and target is there")
    return 0


if __name__ == "__main__":
    sys.exit(main())
