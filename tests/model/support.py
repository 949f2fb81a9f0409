from ipd import config, gather, parser

IPV6 = 1 << 0
TUNNEL1 = 1 << 1
TUNNEL2 = 1 << 2
FRAGMENT = 1 << 3
NO_IP = 1 << 4
TOO_DEEP = 1 << 5
HDR_TRUNC = 1 << 6
TRUNCATED = 1 << 7
IPLEN_BAD = 1 << 8
NO_L4 = 1 << 9

KEY = bytes(range(16))

FLAG_NAMES = ["IPV6", "TUNNEL1", "TUNNEL2", "FRAGMENT", "NO_IP", "TOO_DEEP", "HDR_TRUNC",
              "TRUNCATED", "IPLEN_BAD", "NO_L4"]


def flag_text(flags):
    return "|".join(name for bit, name in enumerate(FLAG_NAMES) if flags >> bit & 1) or "0"


def idle_rules(count):
    return [config.Rule(0, 0, taps=0, enable=False) for _ in range(count)]


def make_bank(prefix=64, vxlan_port=4789, rules=None, templates=None, key=KEY, geneve_port=0,
              geneve_enable=False, services=0):
    if rules is None:
        rules = [config.Rule(0, 0)] + idle_rules(15)
    if templates is None:
        templates = config.default_templates()
    return config.Bank(key=key, prefix=prefix, vxlan_port=vxlan_port, rules=list(rules),
                       templates=list(templates), geneve_port=geneve_port, geneve_enable=geneve_enable,
                       services=services)


def run(frame, bank=None):
    bank = make_bank() if bank is None else bank
    result = parser.parse(frame, bank.vxlan_port, bank.geneve, services=bank.services)
    return gather.digested_string(frame, result, bank), result


def check(frame, expected, flags, bank=None):
    string, result = run(frame, bank)
    assert string.hex(" ") == expected.hex(" ")
    assert flag_text(result.flags) == flag_text(flags)
    return result
