import os
import subprocess
import sys
from pathlib import Path

import pytest

from ipd import config, gather, gen, parser, record
from reference import crc32, siphash24

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
SUITES = ["mutations", "vxlan8472", "edge", "short", "geneve", "geneve_shared", "geneve_outer"]
GENEVE_ON = 1 << 16


def read_cases(path):
    lines = path.read_text().splitlines()
    assert lines, f"{path} is empty"
    assert lines[0].startswith("#") and "ipd.gen" in lines[0], f"{path}: first line {lines[0]!r}"
    groups = {}
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#"):
            continue
        fields = line.split()
        assert len(fields) == 4 and fields[0] == "F", f"{path.name}:{number}: {line[:80]!r}"
        _, group, variant, text = fields
        groups.setdefault(group, []).append((variant, bytes.fromhex(text)))
    assert groups, f"{path} has no frames"
    return groups


def bank_for(suite):
    words = list(config.bank_to_words(config.default_bank()))
    if suite == "vxlan8472":
        words[5] = 8472
    elif suite in ("geneve", "geneve_outer"):
        words[6] = GENEVE_ON | 6081
    elif suite == "geneve_shared":
        words[6] = GENEVE_ON | 4789
    return config.bank_from_words(words)


def group_failures(groups, bank):
    failures = []
    for group, variants in groups.items():
        if group.startswith("edge_"):
            continue
        if len(variants) < 2:
            failures.append(f"{group}: only {len(variants)} variant")
            continue
        digests = {}
        for index, (variant, data) in enumerate(variants):
            result = record.digest_frame(data, bank, 0, index % 8, 1000 * index)
            if result is None:
                failures.append(f"{group}/{variant}: not selected")
                continue
            string = gather.digested_string(data, parser.parse(data, bank.vxlan_port, bank.geneve), bank)
            if result.crc != crc32(string):
                failures.append(f"{group}/{variant}: record CRC differs from the string's CRC")
            digests[variant] = (result.crc, result.hash)
        if len(set(digests.values())) > 1:
            first_variant, first = next(iter(digests.items()))
            others = [v for v, digest in digests.items() if digest != first]
            failures.append(f"{group}: {', '.join(others)} differ from {first_variant}")
    return failures


def suite_path(suite):
    path = CASES / f"{suite}.frames"
    assert path.is_file(), f"missing case file {path}"
    return path


# THE PRODUCT PROPERTY (mutated copies give equal digests)

@pytest.mark.parametrize("suite", SUITES)
def test_mutated_copies_give_equal_digests(suite):
    groups = read_cases(suite_path(suite))
    failures = group_failures(groups, bank_for(suite))
    assert failures == [], "\n".join(failures[:20])


@pytest.mark.parametrize("suite", SUITES)
def test_generator_check_agrees(suite):
    failures = gen.check_groups(str(suite_path(suite)), bank_for(suite))
    assert list(failures) == []


@pytest.mark.parametrize("suite", ["mutations", "vxlan8472", "short", "geneve", "geneve_outer"])
def test_groups_hold_distinct_copies(suite):
    groups = read_cases(suite_path(suite))
    mutated = {g: v for g, v in groups.items() if not g.startswith("edge_")}
    assert mutated, f"{suite} has no mutation groups"
    for group, variants in mutated.items():
        frames = [data for _, data in variants]
        assert len(set(frames)) == len(frames), f"{group} repeats a frame"


@pytest.mark.parametrize("suite", ["mutations", "vxlan8472", "geneve", "geneve_shared", "geneve_outer"])
def test_mutation_frames_carry_a_correct_fcs(suite):
    for group, variants in read_cases(suite_path(suite)).items():
        for variant, data in variants:
            assert data[-4:] == crc32(data[:-4]).to_bytes(4, "little"), f"{group}/{variant}"


def test_vxlan8472_needs_its_port():
    frames = [data for variants in read_cases(suite_path("vxlan8472")).values()
              for _, data in variants]
    moved = [data for data in frames
             if parser.parse(data, 8472).start != parser.parse(data, 4789).start]
    assert moved, "no frame of vxlan8472 is decapsulated only on port 8472"


# REGENERATION

def test_generator_reproduces_the_case_files(tmp_path):
    environment = dict(os.environ)
    environment["PYTHONPATH"] = os.pathsep.join(
        [str(ROOT / "model")] + [p for p in [environment.get("PYTHONPATH")] if p])
    out = tmp_path / "cases"
    subprocess.run([sys.executable, "-m", "ipd.gen", "--out", str(out)], cwd=ROOT,
                   env=environment, check=True, timeout=900)
    generated = sorted(p.name for p in out.iterdir() if p.is_file())
    committed = sorted(p.name for p in CASES.glob("*.frames"))
    assert committed, "no committed case files"
    assert set(committed) <= set(generated)
    for name in generated:
        assert (CASES / name).is_file(), f"{name} is generated but not committed"
        assert (out / name).read_bytes() == (CASES / name).read_bytes(), f"{name} differs"


# THE CHECKS ABOVE CATCH A BAD CASE OR A BAD MASK

def first_mutation_group(groups):
    for group, variants in groups.items():
        if not group.startswith("edge_") and len(variants) > 1:
            return group
    raise AssertionError("no mutation group")


def test_corrupted_variant_is_caught(tmp_path):
    path = suite_path("mutations")
    groups = read_cases(path)
    group = first_mutation_group(groups)
    variant, data = groups[group][-1]
    result = parser.parse(data, 4789)
    corrupted = bytearray(data)
    corrupted[result.start + 12] ^= 0x01
    corrupted = bytes(corrupted[:-4]) + crc32(corrupted[:-4]).to_bytes(4, "little")
    groups[group][-1] = (variant, corrupted)

    failures = group_failures(groups, bank_for("mutations"))
    assert any(failure.startswith(group + ":") for failure in failures)

    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:3] == ["F", group, variant] and bytes.fromhex(fields[3]) == data:
            lines[number] = f"F {group} {variant} {corrupted.hex()}"
            break
    else:
        raise AssertionError(f"{group}/{variant} not found again")
    copy = tmp_path / "mutations.frames"
    copy.write_text("\n".join(lines) + "\n")
    assert list(gen.check_groups(str(copy), bank_for("mutations")))


def test_unmasked_ttl_is_caught():
    words = list(config.bank_to_words(config.default_bank()))
    words[0x300 + 2] = 0xFFFF0000
    words[0x310 + 1] = 0xFFFFFFFF
    bank = config.bank_from_words(words)
    path = suite_path("mutations")
    assert group_failures(read_cases(path), bank)
    assert list(gen.check_groups(str(path), bank))


@pytest.mark.parametrize("suite", SUITES)
def test_every_frame_digests_its_own_string(suite):
    bank = bank_for(suite)
    count = 0
    for group, variants in read_cases(suite_path(suite)).items():
        for variant, data in variants:
            if len(data) < 64:
                continue
            result = record.digest_frame(data, bank, 0, 0, 0)
            if data[-4:] != crc32(data[:-4]).to_bytes(4, "little"):
                assert result is None, f"{group}/{variant}: digest of a frame with a bad FCS"
                continue
            assert result is not None, f"{group}/{variant}: not selected by the default bank"
            string = gather.digested_string(data, parser.parse(data, bank.vxlan_port, bank.geneve), bank)
            assert (result.crc, result.hash) == (crc32(string), siphash24(bytes(bank.key), string)), \
                f"{group}/{variant}"
            assert result.length == min(len(data), 16383), f"{group}/{variant}"
            count += 1
    assert count, f"{suite} has no frame of 64 bytes or more"


# EXPECTED RECORDS FOR THE TESTBENCH

def test_expect_lines_match_the_model(tmp_path):
    bank = bank_for("short")
    bank_file = tmp_path / "bank.hex"
    config.write_bank_file(str(bank_file), bank)
    out = tmp_path / "short.expect"
    environment = dict(os.environ)
    environment["PYTHONPATH"] = str(ROOT / "model")
    subprocess.run([sys.executable, "-m", "ipd.expect", "--bank", str(bank_file),
                    "--bank-index", "1", "--frames", str(suite_path("short")), "--out", str(out)],
                   cwd=ROOT, env=environment, check=True, timeout=300)
    frames = [(group, variant, data) for group, variants in read_cases(suite_path("short")).items()
              for variant, data in variants]
    lines = [line for line in out.read_text().splitlines() if not line.startswith("#")]
    assert len(lines) == len(frames)
    for (group, variant, data), line in zip(frames, lines):
        fields = line.split()
        assert len(fields) == 9 and fields[0] == "E", line
        assert fields[1:3] == [group, variant], line
        result = record.digest_frame(data, bank, 1, 0, 0)
        if result is None:
            assert fields[3] == "0", line
            continue
        string = gather.digested_string(data, parser.parse(data, bank.vxlan_port), bank)
        assert fields[3:] == ["1", f"{crc32(string):08x}", f"{siphash24(bytes(bank.key), string):016x}",
                              f"{result.flags:03x}", str(result.length), str(len(string))], line
