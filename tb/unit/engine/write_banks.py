import sys

from ipd.config import SERVICES_ALL, Rule, default_bank, default_templates, disabled_rule, write_bank_file
from ipd.gen import suite_bank

TCP_RULE = Rule(value=6 << 24, mask=0xFF << 24)            # key protocol 6
IPV6_RULE = Rule(value=1 << 16, mask=1 << 16, taps=1 << 3)  # class bit IPv6, tap 3 only
ALL_RULE = Rule(0, 0, enable=False)                         # would hit every frame if enabled

# Rules spread over the table, so that frames hit different lowest rules and some none.
SPREAD_RULES = {
    1: Rule(0, 0, taps=0xFF & ~(1 << 3)),                    # every frame, but not on tap 3
    4: Rule(value=17 << 24, mask=0xFF << 24),                # UDP
    6: Rule(value=6 << 24, mask=0xFF << 24),                 # TCP
    9: Rule(value=1 << 16, mask=1 << 16),                    # IPv6
    11: Rule(value=1 << 21, mask=1 << 21),                   # not IP
    13: Rule(value=1 << 17, mask=1 << 17),                   # tunnelled
    15: Rule(value=58 << 24, mask=0xFF << 24),               # ICMPv6
}


def main() -> None:
    folder, suites = sys.argv[1], sys.argv[2:]
    write_bank_file(f"{folder}/bank_default.txt", default_bank())

    bank = default_bank()
    bank.vxlan_port = 8472
    write_bank_file(f"{folder}/bank_8472.txt", bank)

    # GENEVE on its own port, and on the VXLAN port, where VXLAN is compared first
    write_bank_file(f"{folder}/bank_geneve.txt", suite_bank("geneve"))
    write_bank_file(f"{folder}/bank_geneve_shared.txt", suite_bank("geneve_shared"))

    # the carrier suites, each under its own services word
    for suite in suites:
        bank = suite_bank(suite)
        if bank == default_bank():
            sys.exit(f"write_banks: the model gives suite {suite} the default bank")
        write_bank_file(f"{folder}/bank_{suite}.txt", bank)

    # every carrier service on
    bank = default_bank()
    bank.services = SERVICES_ALL
    write_bank_file(f"{folder}/bank_services.txt", bank)

    bank = default_bank()
    bank.prefix = 256
    write_bank_file(f"{folder}/bank_p256.txt", bank)

    # The second bank has its own key, P, rules and an IPv4 template that keeps the TTL.
    templates = default_templates()
    ipv4 = bytearray(templates[0])
    ipv4[8] = 0xFF
    templates[0] = bytes(ipv4)
    bank = default_bank(bytes(range(16)))
    bank.prefix = 200
    bank.rules = [TCP_RULE, ALL_RULE, IPV6_RULE] + bank.rules[3:]
    bank.templates = templates
    write_bank_file(f"{folder}/bank_second.txt", bank)

    bank = default_bank()
    bank.rules = [SPREAD_RULES.get(number, disabled_rule()) for number in range(16)]
    write_bank_file(f"{folder}/bank_rules.txt", bank)


if __name__ == "__main__":
    main()
