import hashlib
import math
import os
import random
import subprocess
import sys
from pathlib import Path

import ipd
import pytest

from ipd import collision, config, expect, gen, record, rules
from ipd.cases import read_frames
from packets import PAYLOAD8, ethernet, frame, ip4_tcp, ip6_tcp, ipv4, udp
from reference import crc32, siphash24
from support import KEY, make_bank, run

TREE = Path(ipd.__file__).resolve().parents[2]
CASES = TREE / "tests" / "cases"
TOP = 0xFFFFFFFF
TCP_RULE = dict(value=6 << 24, mask=0xFF << 24)
UDP_RULE = dict(value=17 << 24, mask=0xFF << 24)
PORT_80_RULE = dict(value=80 << 32, mask=0xFFFF << 32)


def suite_names():
    return sorted(str(path.relative_to(CASES).with_suffix("")) for path in CASES.rglob("*.frames"))


def suite_bank(name):
    if name in gen.SUITES:
        return gen.suite_bank(name)
    if name == "functional/stacks":
        return config.default_bank()
    return gen.suite_bank("carrier")


# Rules on some taps only, so that the records differ from tap to tap.
def tap_rules_bank(bank):
    rules_of_taps = [config.Rule(17 << 24, 0xFF << 24, taps=0x55), config.Rule(1 << 16, 1 << 16, taps=0x0F),
                     config.Rule(0, 0, taps=0xFF, enable=False), config.Rule(6 << 24, 0xFF << 24, taps=0xA0)]
    return config.Bank(key=bank.key, prefix=bank.prefix, vxlan_port=bank.vxlan_port, rules=rules_of_taps,
                       templates=bank.templates, geneve_port=bank.geneve_port, geneve_enable=bank.geneve_enable,
                       services=bank.services)


def with_words(bank, threshold=None, exempt=()):
    words = config.bank_to_words(bank)
    if threshold is not None:
        words[config.BANK_THRESHOLD] = threshold
    for number in exempt:
        words[config.BANK_RULES + config.RULE_WORDS * number + config.RULE_CONTROL_WORD] |= 1 << 30
    return config.bank_from_words(words)


def timestamp_of(index):
    return 0x9E3779B9 * (index + 1) & 0xFFFFFFFF


def records_fingerprint(name, bank):
    digest = hashlib.sha256()
    for index, case in enumerate(read_frames(CASES / f"{name}.frames")):
        for tap in range(8):
            result = record.digest_frame(case.frame, bank, tap & 1, tap, timestamp_of(index))
            words = " ".join(f"{word:08x}" for word in record.pack(result)) if result else "none"
            digest.update(f"{case.group} {case.variant} {tap} {words}\n".encode("ascii"))
    return digest.hexdigest()


# RELEASE 1.3 RECORDS (word 0x008 at zero, no exempt bit)
# Each pair is the SHA-256 of the records of every frame on each of the eight taps, one line
# "group variant tap words" a record, "none" for no record, with bank index tap & 1 and
# timestamp_of(index), taken with the release 1.3 model (records_fingerprint above). The first
# is on the suite's bank, the second on that bank with the rules of tap_rules_bank.
RELEASE_1_3 = {
    "carrier": ("7483c5a09b3a45097d655cedf0ce2f3457c7f64dfbeea563e7398a96664b970d",
                "e0f9762d8e3f7b27e7fbc14f391abf0d26fab85a946df7ae75f56e352bb45ccb"),
    "carrier_edge": ("c4038b9977eafde612da1215c2d55d6e419f9f21a64115dea0e53f8e0836d197",
                     "14820081f009a4564189b5bb96ecb0a601aa6f14db4a61c84cc7ad8ff78b7b3c"),
    "carrier_off": ("142d3505200cfdcc6e0321c1cc47ecd23532f0b3dad4519c9fe108bc84f92b36",
                    "5d3b7a05bd99183adb74e7d372524a3fb6360bc490e64a277521835f0da5a506"),
    "carrier_off_eoip": ("960e39c32979ab5abb6f1d4901b1b6cca74923f524b073bd1146af34a108cb3a",
                         "bf7b3fde7b107e36b7fc6206de4e124d5f07d016ec3ce0332000b6045e70b171"),
    "carrier_off_mog": ("177700eedfae6deeaa43bb532acd781785df25a00591c8f7c2a45570dd4b62cf",
                        "4011422ccb42406f20758925e2cff843ccccfff2b8feb8b72947f08cad24f83c"),
    "carrier_off_pw": ("1a1c5978b5f6d5bbfe12ed71da2e95782f68996e0e472371969388b844f7c72d",
                       "b4a1a26218f537d410da4d76a4a9fad11fcba608e1be4d1cb40553066377e3d8"),
    "edge": ("66193d74d491245b0a0d329aa61c06c33494add1750e077c6d519b33894df998",
             "0c41fd2a13adbc2aa5a89e6406ccf20f83838228080527828678db8e59bbe82c"),
    "engine/carrier_empty": ("2f02001b93807e7a50c48469af6da21220aab7ca971a10678375c71b2a703416",
                             "cfb33cd1f2a6d1e561b1fcec912e4ff189f5ae283220e0306b8938417ac1af10"),
    "functional/carrier_stacks": ("c96970ad6dced3a3044f69bb3266425e408b72d9b4e159403959b2ddef55310b",
                                  "feabc074c3936249037763e41cd9cf52c397098a5da5b4bfb5d24fb58d4cfbb0"),
    "functional/stacks": ("ac65edf85050e1405b7dd646edbc2e3172de38dffd6072765d7be41f734f2356",
                          "7fbbd49273109ade4bf06f5421aa05430fa737e8b5198de1fcb0209cefae0f2e"),
    "geneve": ("0c4264b6c229e5eff258f5d586d9a8d0b6b213db46056f97d411ef698705d9b8",
               "aca7318b6d886d0506ad94065b1d1bdc45f7c5bd89c0d19f9c26887600cfb12f"),
    "geneve_outer": ("b1423238b3de3269144acd4356442aebbe7479f03421dbbb1a050ac74f67f340",
                     "6b93684d1cca6e04a311934d00b0d4ba99dd3f4c320297dac11deea08cf81449"),
    "geneve_shared": ("a10eaab832b4c230236590c0bb9eda9d643135c2db0803973dd756f9fba11cc4",
                      "209cffbde53a0e6b9a58eaf347cfc7d400f0e30d4e1ccc2eb0c2be6897868e20"),
    "mutations": ("5181ef8fdbc7664844380d0e30d6f6582bdcb17c2e1d3da9e4423cd289e4301a",
                  "f1f55b563b89658b41ec3357c778b2ecbd041a872d2e8875fe0b92f66f88ecaf"),
    "short": ("15098034878e7929146b875d249349c2d0554e02c121dcf892a6019b71214521",
              "a7c6a6bf2957a96e786e7d83bd1f92bd66a4152fc6fbc4ef31e9072bc5e627f5"),
    "vxlan8472": ("bfc5a00bb670aebe0f3f2c78758ff5c4f70fdc10d12198366480d3b09cba058b",
                  "47ba3ca1a69cb1b3c5dec632d4e17b1ddaf4432c9909825560f26c36182b9945"),
}


def test_every_suite_has_release_1_3_records():
    assert suite_names() == sorted(RELEASE_1_3)


@pytest.mark.parametrize("name", sorted(RELEASE_1_3))
def test_release_1_3_records(name):
    bank = suite_bank(name)
    assert config.bank_to_words(bank)[config.BANK_THRESHOLD] == 0
    assert not any(rule.exempt for rule in bank.rules)
    zero = with_words(bank, threshold=0)
    assert (records_fingerprint(name, zero), records_fingerprint(name, tap_rules_bank(zero))) == RELEASE_1_3[name]


# The same records computed without the sampling step, from the parse, the rule hits and the
# reference hashes, on every tap.
@pytest.mark.parametrize("name", sorted(RELEASE_1_3))
def test_threshold_zero_gives_the_records_without_sampling(name):
    banks = [with_words(suite_bank(name), threshold=0)]
    banks.append(tap_rules_bank(banks[0]))
    recorded = 0
    for bank in banks:
        for index, case in enumerate(read_frames(CASES / f"{name}.frames")):
            string, result = run(case.frame, bank)
            good = len(case.frame) >= 64 and case.frame[-4:] == crc32(case.frame[:-4]).to_bytes(4, "little")
            for tap in range(8):
                hit = any(rule.enable and rule.taps >> tap & 1 and result.key & rule.mask == rule.value & rule.mask
                          for rule in bank.rules)
                wanted = None
                if good and hit:
                    wanted = record.DigestRecord(crc32(string), siphash24(bytes(bank.key), string),
                                                 timestamp_of(index), tap, 1, result.flags,
                                                 min(len(case.frame), 16383))
                    recorded += 1
                assert record.digest_frame(case.frame, bank, 1, tap, timestamp_of(index)) == wanted, \
                    f"{case.group}/{case.variant} tap {tap}"
    assert recorded


# SAMPLING DECISION (Interface, Sampling)

def tcp_frames(count, seed=1):
    rng = random.Random(seed)
    return [frame(ethernet(0x0800, ip4_tcp(src=rng.randbytes(4), dst=rng.randbytes(4)))) for _ in range(count)]


def upper(data, bank):
    string, _ = run(data, bank)
    return siphash24(bytes(bank.key), string) >> 32


def outcomes(frames, bank, tap=0):
    return [record.frame_outcome(data, bank, 0, tap, 0)[0] for data in frames]


@pytest.mark.parametrize("upper_word, threshold, kept", [
    (0, 0, True), (TOP, 0, True), (0, 1, False), (0x7FFFFFFF, 0x80000000, False), (0x80000000, 0x80000000, True),
    (0xFFFFFFFE, TOP, False), (TOP, TOP, True)])
def test_sampled_in_compares_bits_63_to_32(upper_word, threshold, kept):
    for lower in (0, 0xFFFFFFFF):
        assert rules.sampled_in(upper_word << 32 | lower, threshold, False) == kept
        assert rules.sampled_in(upper_word << 32 | lower, threshold, True)


def test_threshold_zero_keeps_every_selected_frame():
    frames = tcp_frames(40)
    assert outcomes(frames, make_bank()) == [record.DIGESTED] * 40
    assert outcomes(frames, with_words(make_bank(), threshold=0)) == [record.DIGESTED] * 40


def test_largest_threshold_keeps_only_exempt_frames():
    frames = tcp_frames(40)
    bank = with_words(make_bank(), threshold=TOP)
    assert all(upper(data, bank) != TOP for data in frames)
    assert outcomes(frames, bank) == [record.SAMPLED_OUT] * 40
    assert outcomes(frames, with_words(bank, exempt=[0])) == [record.DIGESTED] * 40


@pytest.mark.parametrize("step", [0, 1])
def test_threshold_at_a_frame_own_upper_word(step):
    for data in tcp_frames(8):
        threshold = upper(data, make_bank()) + step
        result = record.digest_frame(data, with_words(make_bank(), threshold=threshold), 0, 0, 0)
        assert (result is not None) == (step == 0)
        if result:
            assert record.pack(result)[2] == threshold


def test_middle_threshold_splits_the_frames():
    frames = tcp_frames(200)
    bank = with_words(make_bank(), threshold=0x80000000)
    wanted = [record.DIGESTED if upper(data, bank) >= 0x80000000 else record.SAMPLED_OUT for data in frames]
    assert outcomes(frames, bank) == wanted
    assert 60 < wanted.count(record.DIGESTED) < 140
    for data in frames:
        result = record.digest_frame(data, bank, 0, 0, 0)
        assert result is None or result.hash >> 32 >= 0x80000000


# Two rules hit every frame, and one of them is exempt.
@pytest.mark.parametrize("exempt_rule", [0, 1])
def test_exempt_bit_on_one_of_two_hitting_rules(exempt_rule):
    frames = tcp_frames(20)
    rules_of_bank = [config.Rule(**TCP_RULE), config.Rule(**PORT_80_RULE)]
    bank = with_words(make_bank(rules=rules_of_bank), threshold=TOP)
    assert outcomes(frames, bank) == [record.SAMPLED_OUT] * 20
    assert outcomes(frames, with_words(bank, exempt=[exempt_rule])) == [record.DIGESTED] * 20


def test_exempt_rule_that_misses_exempts_nothing():
    frames = tcp_frames(20)
    rules_of_bank = [config.Rule(**TCP_RULE), config.Rule(**UDP_RULE, exempt=True),
                     config.Rule(0, 0, enable=False, exempt=True), config.Rule(0, 0, taps=0xFE, exempt=True)]
    bank = with_words(make_bank(rules=rules_of_bank), threshold=TOP)
    assert outcomes(frames, bank, tap=0) == [record.SAMPLED_OUT] * 20
    assert outcomes(frames, bank, tap=1) == [record.DIGESTED] * 20


def test_exempt_frame_is_kept_at_a_middle_threshold():
    frames = tcp_frames(100) + [frame(ethernet(0x0800, ipv4(17, udp(bytes([n]) + PAYLOAD8)))) for n in range(100)]
    rules_of_bank = [config.Rule(**TCP_RULE), config.Rule(**UDP_RULE, exempt=True)]
    bank = with_words(make_bank(rules=rules_of_bank), threshold=0x80000000)
    found = outcomes(frames, bank)
    assert found[100:] == [record.DIGESTED] * 100
    assert record.SAMPLED_OUT in found[:100] and record.DIGESTED in found[:100]
    assert any(upper(data, bank) < 0x80000000 for data in frames[100:])


def test_each_frame_lands_in_one_class():
    good = tcp_frames(60)
    bad_fcs = [data[:-1] + bytes([data[-1] ^ 1]) for data in good[:5]]
    runt = [frame(ethernet(0x0800, ip4_tcp()))[:60]]
    udp_frame = [frame(ethernet(0x0800, ipv4(17, udp(PAYLOAD8))))]
    bank = with_words(make_bank(rules=[config.Rule(**TCP_RULE)]), threshold=0x80000000)
    found = outcomes(good + bad_fcs + runt + udp_frame, bank)
    assert found[60:] == [record.FCS_ERRORS] * 5 + [record.RUNTS, record.NOT_SELECTED]
    assert set(found[:60]) == {record.DIGESTED, record.SAMPLED_OUT}
    for data, outcome in zip(good, found):
        assert (record.digest_frame(data, bank, 0, 0, 0) is not None) == (outcome == record.DIGESTED)


def test_each_frame_takes_the_threshold_of_its_own_bank():
    frames = tcp_frames(20)
    banks = [with_words(make_bank(), threshold=0), with_words(make_bank(), threshold=TOP)]
    for data in frames:
        assert record.digest_frame(data, banks[0], 0, 0, 0) is not None
        assert record.digest_frame(data, banks[1], 1, 0, 0) is None
        assert record.digest_frame(data, banks[1], 0, 0, 0) is None


def test_ipv6_frames_are_sampled_alike():
    rng = random.Random(3)
    frames = [frame(ethernet(0x86DD, ip6_tcp(src=rng.randbytes(16)))) for _ in range(100)]
    bank = with_words(make_bank(), threshold=0x40000000)
    assert outcomes(frames, bank) == [record.DIGESTED if upper(data, bank) >= 0x40000000 else record.SAMPLED_OUT
                                      for data in frames]


# MUTATED COPIES WITH SAMPLING ON
# The copies of one packet on the eight taps give a record on every tap or on none.
@pytest.mark.parametrize("name", ["mutations", "geneve", "carrier"])
def test_copies_are_kept_or_sampled_out_together(name):
    bank = with_words(suite_bank(name), threshold=0x9E3779B9)
    groups = {}
    for case in read_frames(CASES / f"{name}.frames"):
        if not case.group.startswith("edge_"):
            groups.setdefault(case.group, []).append(case.frame)
    kept = {}
    for group, frames in groups.items():
        kept[group] = {record.digest_frame(data, bank, 0, tap, 0) is not None for data in frames for tap in range(8)}
        assert len(kept[group]) == 1, group
    assert {True} in kept.values() and {False} in kept.values()


# KEPT FRACTION
# 6,000 distinct frames, each through the whole decision. The kept count must lie within five
# standard deviations of the binomial mean n (1 - T / 2^32).
@pytest.fixture(scope="module")
def random_frames():
    rng = random.Random(11)
    flows, frames = set(), []
    while len(frames) < 6000:
        flow, data = collision.random_frame(rng)
        if flow not in flows:
            flows.add(flow)
            frames.append(data)
    return frames


@pytest.mark.parametrize("threshold", [0x10000000, 0x60000000, 0x80000000, 0xC0000000, 0xF8000000])
def test_kept_fraction_is_binomial(random_frames, threshold):
    bank = with_words(config.default_bank(), threshold=threshold)
    kept = sum(record.digest_frame(data, bank, 0, 0, 0) is not None for data in random_frames)
    count = len(random_frames)
    fraction = 1 - threshold / 2 ** 32
    mean, deviation = count * fraction, math.sqrt(count * fraction * (1 - fraction))
    assert abs(kept - mean) <= 5 * deviation, f"{kept} kept of {count}, mean {mean:.0f}, sigma {deviation:.1f}"


# BANK WORD 0x008 AND RULE CONTROL BIT 30 (Interface, Configuration bank)

def test_threshold_and_exempt_constants():
    assert (config.BANK_THRESHOLD, config.RULE_EXEMPT_BIT, config.RULE_ENABLE_BIT) == (0x008, 30, 31)


def test_default_bank_has_sampling_off():
    bank = config.default_bank()
    words = config.bank_to_words(bank)
    assert bank.threshold == 0 and words[0x008] == 0
    assert not any(rule.exempt for rule in bank.rules)
    assert f"{words[0x114]:08x}" == "800000ff"
    assert make_bank().threshold == 0


@pytest.mark.parametrize("threshold", [1, 0x80000000, TOP])
def test_threshold_word_round_trip(threshold):
    bank = make_bank(services=5, geneve_port=6081, geneve_enable=True)
    bank.threshold = threshold
    words = config.bank_to_words(bank)
    assert words[0x006:0x00A] == [0x000117C1, 5, threshold, 0]
    back = config.bank_from_words(words)
    assert (back.threshold, back.services, back.geneve) == (threshold, 5, 6081)
    assert config.bank_to_words(back) == words


def test_exempt_bit_round_trip():
    rules_of_bank = [config.Rule(**TCP_RULE, taps=0x81, exempt=True), config.Rule(0, 0, enable=False, exempt=True),
                     config.Rule(**UDP_RULE)]
    words = config.bank_to_words(make_bank(rules=rules_of_bank))
    assert [f"{words[0x100 + 32 * number + 20]:08x}" for number in range(4)] == \
        ["c0000081", "400000ff", "800000ff", "00000000"]
    back = config.bank_from_words(words)
    assert [(rule.enable, rule.exempt) for rule in back.rules[:4]] == \
        [(True, True), (False, True), (True, False), (False, False)]
    assert config.bank_to_words(back) == words


@pytest.mark.parametrize("bit", [8, 15, 29])
def test_rule_control_bits_29_to_8_stay_reserved(bit):
    words = config.bank_to_words(config.default_bank())
    words[0x100 + 20] |= 1 << bit
    with pytest.raises(ValueError):
        config.bank_from_words(words)


@pytest.mark.parametrize("threshold", [-1, 1 << 32])
def test_threshold_is_32_bits(threshold):
    with pytest.raises(ValueError):
        config.Bank(key=KEY, prefix=64, vxlan_port=4789, threshold=threshold)


@pytest.mark.parametrize("arguments, threshold", [([], 0), (["--threshold", "0x80000000"], 0x80000000),
                                                 (["--threshold", "4294967295"], TOP)])
def test_bank_command_writes_the_threshold(tmp_path, arguments, threshold):
    path = tmp_path / "bank.hex"
    config.main(["--out", str(path)] + arguments)
    words = config.bank_to_words(config.read_bank_file(str(path)))
    assert words[0x008] == threshold
    assert words[0x114] == 0x800000FF


# EXPECT LINES
# Field 3 is 2 for a frame that is sampled out, so the testbench can count SAMPLED_OUT.
def test_expect_lines_mark_sampled_out_frames(tmp_path):
    bank = with_words(config.default_bank(), threshold=0x80000000)
    bank_file = tmp_path / "sampled.bank"
    config.write_bank_file(str(bank_file), bank)
    out = tmp_path / "short.expect"
    subprocess.run([sys.executable, "-m", "ipd.expect", "--bank", str(bank_file), "--bank-index", "0",
                    "--frames", str(CASES / "short.frames"), "--out", str(out)], cwd=TREE,
                   env=dict(os.environ, PYTHONPATH=str(TREE / "model")), check=True, timeout=300)
    lines = out.read_text().splitlines()
    cases = read_frames(CASES / "short.frames")
    assert len(lines) == len(cases)
    fields = {"0": 0, "1": 0, "2": 0}
    for case, line in zip(cases, lines):
        assert line == expect.expect_line(case, bank, 0, 0)
        outcome = record.frame_outcome(case.frame, bank, 0, 0, 0)[0]
        field = line.split()[3]
        assert field == {record.DIGESTED: "1", record.SAMPLED_OUT: "2"}.get(outcome, "0"), line
        fields[field] += 1
    assert all(fields.values()), fields


# COLLISION FIGURES OF KEPT RECORDS

@pytest.mark.parametrize("kept, threshold", [(1, 0), (0.5, 0x80000000), (0.25, 0xC0000000), (1e-12, TOP)])
def test_threshold_of_a_kept_fraction(kept, threshold):
    assert collision.threshold_of(kept) == threshold
    if threshold < TOP:
        assert collision.kept_fraction(threshold) == kept


@pytest.mark.parametrize("threshold, factor", [(0, 1), (0x80000000, 2), (0xC0000000, 4), (0xFFFF0000, 65536)])
def test_kept_pairs_rise_by_one_over_f(threshold, factor):
    count = 1e6
    assert collision.expected_kept_pairs(count, threshold) == pytest.approx(factor * collision.expected_pairs(count, 64))
    assert collision.expected_kept_top_pairs(count, threshold, 24) == \
        pytest.approx(factor * collision.expected_pairs(count, 24))


@pytest.mark.parametrize("threshold", [1, 0x12345, 0xFFFFFE80, 0xFFFFFF01, TOP])
def test_kept_top_pairs_with_a_partial_first_bin(threshold):
    count = 1000
    assert collision.expected_kept_top_pairs(count, threshold, 32) == \
        pytest.approx(collision.expected_kept_pairs(count, threshold) * 2 ** 32)
    values = 2 ** 32 - threshold
    first = min(values, 256 - threshold % 256)
    bins = [first] + [256] * ((values - first) // 256)
    assert sum(bins) == values
    assert collision.expected_kept_top_pairs(count, threshold, 24) == \
        pytest.approx(count * (count - 1) / 2 * sum(size * size for size in bins) / values ** 2)


def test_collision_command_gives_the_kept_figures(capsys):
    assert collision.main(["--strings", "3000", "--kept", "0.5"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert any(line.startswith("kept fraction f = 0.5 (T = 0x80000000): ") for line in lines)
    hour = [line.split() for line in lines if line.startswith("one hour at full rate")]
    assert hour[-1][-3:] == ["2.14e+10", "24.9", "49.7"]
