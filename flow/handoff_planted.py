#!/usr/bin/env python3
import argparse
import concurrent.futures
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EDITED = {'list': 'rtl/ipd_subsystem.f', 'sdc': 'constraints/ipd_subsystem.sdc', 'doc': 'doc/handoff.rst'}


def read_table(path):
    rows = []
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split('\t')
        if len(fields) < 4 or fields[1] not in ('rtl',) + tuple(EDITED):
            raise SystemExit(f'{path}:{number}: expected case, target, change and at least one expected text')
        rows.append((fields[0], fields[1], fields[2], fields[3:]))
    return rows


def prepare(name, target, change, expected, build, clean):
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    arguments = ['--build', str(folder), '--jobs', '1']
    if target == 'rtl':
        return arguments + ['--swap', change, '--no-sta']
    old, new = (part.replace('\\n', '\n') for part in change.split('=>', 1))
    source = ROOT / EDITED[target]
    text = source.read_text()
    if old not in text:
        raise ValueError(f'"{old}" is not in {EDITED[target]}')
    copy = folder / source.name
    copy.write_text(text.replace(old, new, 1))
    arguments += [f'--{target}', str(copy)]
    if target != 'list':
        arguments += ['--reuse', str(clean)]
    if not any(item.startswith('sta:') for item in expected):
        arguments.append('--no-sta')
    return arguments


def run(row, build, clean):
    name, target, change, expected = row
    started = time.time()
    try:
        arguments = prepare(name, target, change, expected, build, clean)
    except (OSError, ValueError) as error:
        return name, False, f'the plant cannot be made: {error}', 0
    command = [sys.executable, str(ROOT / 'flow/handoff_check.py')] + arguments
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return name, False, 'timed out after 600 s', time.time() - started
    output = result.stdout + result.stderr
    (build / name / 'output.txt').write_text(output)
    missing = [text for text in expected if text not in output]
    if result.returncode == 0:
        return name, False, 'the check passed', time.time() - started
    if missing:
        return name, False, f'exit {result.returncode}, but no line holds "{missing[0]}"', time.time() - started
    shown = []
    for text in expected:
        line = next(line for line in output.splitlines() if text in line)
        if line not in shown:
            shown.append(line)
    return name, True, ' | '.join(line[:160] for line in shown), time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--table', default='tests/cases/handoff_planted.tsv')
    parser.add_argument('--build', default='build/handoff-planted')
    parser.add_argument('--clean', default='build/handoff', help='the build folder of a passing handoff run')
    parser.add_argument('--jobs', type=int, default=2)
    arguments = parser.parse_args()

    started = time.time()
    build = Path(arguments.build).resolve()
    clean = Path(arguments.clean).resolve()
    rows = read_table(ROOT / arguments.table)
    if not (clean / 'inputs.sha256').is_file():
        print(f'handoff-planted: {clean} holds no passing synthesis, so the SDC and note rows cannot run; '
              f'run make handoff first', flush=True)
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for name, caught, detail, seconds in pool.map(lambda row: run(row, build, clean), rows):
            print(f'handoff-planted: {name}: {"caught" if caught else "MISSED"} after {seconds:.0f} s: {detail}',
                  flush=True)
            missed += not caught
    print(f'handoff-planted: {len(rows) - missed} of {len(rows)} planted breaks caught, '
          f'{time.time() - started:.0f} s')
    return 1 if missed or not rows else 0


if __name__ == '__main__':
    sys.exit(main())
