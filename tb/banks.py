#!/usr/bin/env python3

import argparse
import os
import sys

TAPS = 8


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
    return {"default": default, "alt": alt, "wide": wide, "vxlan": vxlan, "geneve": geneve,
            "geneve_shared": shared}


# One line a frame, with the lowest rule hit on each of the eight taps, -1 for none.
def lowest_rules(bank_path, frames_path):
    from ipd.cases import read_frames
    from ipd.config import read_bank_file
    from ipd.parser import parse
    from ipd.rules import rule_hits

    bank = read_bank_file(bank_path)
    lines = []
    for case in read_frames(frames_path):
        key = parse(case.frame, bank.vxlan_port, bank.geneve).key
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
    for name, bank in written.items():
        config.write_bank_file(os.path.join(args.out, name + ".bank"), bank)
    with open(os.path.join(args.out, "banks.txt"), "w") as out:
        out.write("\n".join(written) + "\n")


if __name__ == "__main__":
    main()
