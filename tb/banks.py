#!/usr/bin/env python3

import argparse
import os
import sys

TAPS = 8

# Word 0x007 of each carrier bank: bit 0 pseudowire, bit 1 Ethernet over IP, bit 2 MPLS over GRE
CARRIER_BANKS = {"carrier": 7, "carrier_off": 0, "carrier_off_pw": 6, "carrier_off_eoip": 5, "carrier_off_mog": 3}

# SAMPLING
BANK_THRESHOLD = 0x008
EXEMPT = 1 << 30
THRESHOLD_MAX = 0xFFFFFFFF
MUTATIONS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "mutations.frames")


def banks(config):
    default = config.default_bank()

    # Only UDP and IPv6 are selected. Rule 2 would hit everything but is disabled,
    # and rule 3 would hit everything but selects no tap. UDP is taken by rule 0 on the
    # even taps and by rule 4 on the odd ones, so the lowest rule hit depends on the tap.
    protocol_udp = 17 << 24
    ipv6_class = 1 << 16
    alt_templates = list(config.default_templates())
    ipv4 = bytearray(alt_templates[config.TEMPLATE_IPV4])
    ipv4[4] = ipv4[5] = 0
    alt_templates[config.TEMPLATE_IPV4] = bytes(ipv4)
    alt = config.Bank(key=bytes(range(16)), prefix=16, vxlan_port=config.DEFAULT_VXLAN_PORT,
                      rules=[config.Rule(protocol_udp, 0xFF << 24, taps=0x55), config.Rule(ipv6_class, ipv6_class),
                             config.Rule(0, 0, taps=0xFF, enable=False), config.Rule(0, 0, taps=0x00),
                             config.Rule(protocol_udp, 0xFF << 24, taps=0xAA)],
                      templates=alt_templates)

    # P is written as 300, which the bank stores as 256.
    wide = config.Bank(key=b"wide prefix key!", prefix=300, vxlan_port=config.DEFAULT_VXLAN_PORT,
                       rules=default.rules[:1], templates=config.default_templates())

    vxlan = config.Bank(key=bytes(range(0xF0, 0x100)), prefix=config.DEFAULT_PREFIX, vxlan_port=8472,
                        rules=default.rules[:1], templates=config.default_templates())

    # The GENEVE banks are the generator's own, so that the groups it checked are the ones sent.
    # They differ from the default bank in word 0x006 alone.
    from ipd.gen import suite_bank
    geneve = suite_bank("geneve")
    shared = suite_bank("geneve_shared")
    for name, bank in (("geneve", geneve), ("geneve_shared", shared)):
        if bank.geneve is None or config.bank_to_words(bank)[:config.BANK_GENEVE] != \
                config.bank_to_words(default)[:config.BANK_GENEVE]:
            raise SystemExit(f"ERROR the generator's {name} bank does not enable GENEVE on the default bank")

    # The carrier banks are the generator's too. Each is the GENEVE bank with word 0x007 set
    # to the services of its suite, so the carrier and carrier_off banks differ in that word alone.
    carrier = {name: suite_bank(name) for name in CARRIER_BANKS}
    for name, bank in carrier.items():
        words = config.bank_to_words(bank)
        expected = config.bank_to_words(geneve)
        expected[config.BANK_SERVICES] = CARRIER_BANKS[name]
        if words != expected:
            raise SystemExit(f"ERROR the generator's {name} bank is not the GENEVE bank with word 0x007 "
                             f"{CARRIER_BANKS[name]}")
    return {"default": default, "alt": alt, "wide": wide, "vxlan": vxlan, "geneve": geneve,
            "geneve_shared": shared, **carrier}


# Every bank above gives the records of release 1.3, so none may hold a threshold or an
# exemption bit.
def check_release_1_3(config, written):
    for name, bank in written.items():
        words = config.bank_to_words(bank)
        controls = [words[config.BANK_RULES + config.RULE_WORDS * rule + config.RULE_CONTROL_WORD]
                    for rule in range(config.RULES)]
        if words[BANK_THRESHOLD] or any(control & EXEMPT for control in controls):
            raise SystemExit(f"ERROR bank {name} sets word 0x008 or an exemption bit, so it is not a release 1.3 bank")


# BANKS WITH SAMPLING
# The model of release 1.3 reads neither word 0x008 nor bit 30 of a rule control word, so
# these banks are written as words and never given to it. Each shares every word outside
# word 0x008 and the rules with the bank named in its comment, whose records at T = 0 the
# testbench takes, and its rule 0 takes every frame on every tap.
def sampling_banks(config, written):
    def rule_words(rules):
        return config.bank_to_words(config.Bank(key=bytes(16), prefix=0, vxlan_port=0, rules=rules))[
            config.BANK_RULES:config.BANK_TEMPLATES]

    def sampled(base, threshold, rules=None, exempt=()):
        words = config.bank_to_words(written[base])
        if rules is not None:
            words[config.BANK_RULES:config.BANK_TEMPLATES] = rule_words(rules)
        for rule in exempt:
            words[config.BANK_RULES + config.RULE_WORDS * rule + config.RULE_CONTROL_WORD] |= EXEMPT
        words[BANK_THRESHOLD] = threshold
        return words

    # The middle threshold is word 2 of the median digest of the mutation groups on the
    # default bank, so that group stands at the threshold and about half of the others fall below.
    from ipd.cases import read_frames
    from ipd.record import digest
    highs = sorted({digest(case.frame, written["default"]).hash >> 32 for case in read_frames(MUTATIONS)})
    middle = highs[len(highs) // 2]

    # Rule 0 and rule 15 take every frame without exemption. UDP is exempt on every tap but
    # 7 and IPv6 on every tap, and the exemption bits of a disabled rule and of a rule for
    # no tap must be ignored.
    every = config.Rule(0, 0, taps=0xFF)
    exempting = [every, config.Rule(17 << 24, 0xFF << 24, taps=0x7F), config.Rule(1 << 16, 1 << 16),
                 config.Rule(0, 0, taps=0xFF, enable=False), config.Rule(0, 0, taps=0x00)]
    exempting += [config.disabled_rule()] * (config.RULES - len(exempting) - 1) + [every]

    banks = {"sample_mid": sampled("default", middle),
             "sample_vxlan": sampled("vxlan", middle),
             "sample_exempt": sampled("alt", middle, exempting, (1, 2, 3, 4)),
             "sample_max": sampled("alt", THRESHOLD_MAX, exempting, (1, 2, 3, 4))}
    for base in ("default", "alt", "wide", "vxlan"):
        for quarters in (1, 2, 3):
            banks[f"fraction_{base}_{quarters}"] = sampled(base, quarters << 30, [every])
    return banks


def write_words(path, words):
    with open(path, "w", encoding="ascii") as handle:
        handle.write("\n".join(f"{word:08x}" for word in words) + "\n")


# One line a frame, with the lowest rule hit on each of the eight taps, -1 for none.
def lowest_rules(bank_path, frames_path):
    from ipd.cases import read_frames
    from ipd.config import read_bank_file
    from ipd.parser import parse
    from ipd.rules import rule_hits

    bank = read_bank_file(bank_path)
    lines = []
    for case in read_frames(frames_path):
        key = parse(case.frame, bank.vxlan_port, bank.geneve, bank.services).key
        lowest = []
        for tap in range(TAPS):
            hits = [index for index, rule in enumerate(bank.rules) if rule_hits(rule, key, tap)]
            lowest.append(str(hits[0] if hits else -1))
        lines.append("R %s %s %s" % (case.group, case.variant, " ".join(lowest)))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the bank files that the testbench loads, or the lowest "
                                                 "rule that each frame of a suite hits.")
    parser.add_argument("--model", required=True, help="directory holding the ipd package")
    parser.add_argument("--out", required=True, help="directory for the banks, or the rules file")
    parser.add_argument("--rules", metavar="FRAMES", help="frames file whose rule hits are written")
    parser.add_argument("--bank", help="bank file for --rules")
    args = parser.parse_args()
    sys.path.insert(0, args.model)

    if args.rules:
        if not args.bank:
            parser.error("--rules needs --bank")
        lines = lowest_rules(args.bank, args.rules)
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
        return

    from ipd import config

    # The testbench loads the expected results of every bank listed here for every suite.
    written = banks(config)
    check_release_1_3(config, written)
    for name, bank in written.items():
        config.write_bank_file(os.path.join(args.out, name + ".bank"), bank)
    with open(os.path.join(args.out, "banks.txt"), "w") as out:
        out.write("\n".join(written) + "\n")

    # The sampling banks stay out of banks.txt, because the model writes no records for them.
    for name, words in sampling_banks(config, written).items():
        write_words(os.path.join(args.out, name + ".bank"), words)


if __name__ == "__main__":
    main()
