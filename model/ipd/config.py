import argparse
from dataclasses import dataclass, field

# SIZES
RULES = 16
TEMPLATE_TYPES = 16
TEMPLATE_BYTES = 64
BANK_WORDS = 1024
KEY_BITS = 320
PREFIX_MAX = 256
IPV4_OPTIONS_START = 20
IPV4_HEADER_MAX = 60

# BANK OFFSETS
BANK_KEY = 0x000
BANK_PREFIX = 0x004
BANK_VXLAN_PORT = 0x005
BANK_GENEVE = 0x006
BANK_SERVICES = 0x007
BANK_THRESHOLD = 0x008
BANK_RULES = 0x100
BANK_TEMPLATES = 0x300
RULE_WORDS = 32
RULE_MASK_WORD = 10
RULE_CONTROL_WORD = 20
RULE_EXEMPT_BIT = 30
RULE_ENABLE_BIT = 31

# TEMPLATE TYPES
TEMPLATE_IPV4 = 0
TEMPLATE_IPV6 = 1
TEMPLATE_HOP = 2
TEMPLATE_ROUTING = 3
TEMPLATE_FRAGMENT = 4
TEMPLATE_DESTOPT = 5
TEMPLATE_TCP = 6
TEMPLATE_UDP = 7
TEMPLATE_ICMP = 8
TEMPLATE_ICMPV6 = 9

DEFAULT_KEY = b"IPD0 default key"
DEFAULT_PREFIX = 64
DEFAULT_VXLAN_PORT = 4789
GENEVE_PORT = 6081  # IANA
GENEVE_ENABLE_BIT = 16

# CARRIER SERVICES (bank word 0x007)
SERVICE_PSEUDOWIRE = 1
SERVICE_ETHERNET_IP = 2
SERVICE_MPLS_GRE = 4
SERVICES_ALL = 7


@dataclass
class Rule:
    value: int
    mask: int
    taps: int = 0xFF
    enable: bool = True
    exempt: bool = False  # frames that hit the rule are never sampled out

    def __post_init__(self):
        for name in ("value", "mask"):
            if not 0 <= getattr(self, name) < 1 << KEY_BITS:
                raise ValueError(f"rule {name} must be a {KEY_BITS}-bit value")
        if not 0 <= self.taps <= 0xFF:
            raise ValueError("rule tap mask must be 8 bits")
        self.enable = bool(self.enable)
        self.exempt = bool(self.exempt)


def disabled_rule() -> Rule:
    return Rule(0, 0, taps=0, enable=False)


@dataclass
class Bank:
    key: bytes
    prefix: int
    vxlan_port: int
    rules: list[Rule] = field(default_factory=list)
    templates: list[bytes] = field(default_factory=list)
    geneve_port: int = 0
    geneve_enable: bool = False
    services: int = 0
    threshold: int = 0  # sampling threshold T

    def __post_init__(self):
        self.key = bytes(self.key)
        if len(self.key) != 16:
            raise ValueError("bank key must be 16 bytes")
        if not 0 <= self.prefix < 1 << 32:
            raise ValueError("prefix length must fit a 32-bit word")
        if not 0 <= self.vxlan_port <= 0xFFFF:
            raise ValueError("VXLAN port must be 16 bits")
        if not 0 <= self.geneve_port <= 0xFFFF:
            raise ValueError("GENEVE port must be 16 bits")
        self.geneve_enable = bool(self.geneve_enable)
        if not 0 <= self.services <= SERVICES_ALL:
            raise ValueError(f"carrier services must be 3 bits, got {self.services}")
        if not 0 <= self.threshold <= 0xFFFFFFFF:
            raise ValueError(f"sampling threshold must be 32 bits, got {self.threshold}")
        if len(self.rules) > RULES:
            raise ValueError(f"a bank holds at most {RULES} rules")
        self.rules = list(self.rules) + [disabled_rule() for _ in range(RULES - len(self.rules))]
        if not self.templates:
            self.templates = default_templates()
        if len(self.templates) != TEMPLATE_TYPES:
            raise ValueError(f"a bank holds {TEMPLATE_TYPES} templates")
        self.templates = [bytes(template) for template in self.templates]
        if any(len(template) != TEMPLATE_BYTES for template in self.templates):
            raise ValueError(f"a template is {TEMPLATE_BYTES} bytes")

    @property
    def prefix_length(self) -> int:
        # a larger value is stored as 256
        return min(self.prefix, PREFIX_MAX)

    @property
    def geneve(self) -> int | None:
        # the port that the parser compares, None while GENEVE is off
        return self.geneve_port if self.geneve_enable else None


def _template(cleared: dict[int, int]) -> bytes:
    mask = bytearray(b"\xff" * TEMPLATE_BYTES)
    for offset, bits in cleared.items():
        mask[offset] &= ~bits & 0xFF
    return bytes(mask)


def default_templates() -> list[bytes]:
    templates = [_template({}) for _ in range(TEMPLATE_TYPES)]
    # Every option byte is cleared because routers rewrite the record route and
    # timestamp options in flight.
    ipv4 = {1: 0xFF, 8: 0xFF, 10: 0xFF, 11: 0xFF}
    ipv4.update({offset: 0xFF for offset in range(IPV4_OPTIONS_START, IPV4_HEADER_MAX)})
    templates[TEMPLATE_IPV4] = _template(ipv4)
    templates[TEMPLATE_IPV6] = _template({0: 0x0F, 1: 0xF0, 7: 0xFF})
    templates[TEMPLATE_TCP] = _template({16: 0xFF, 17: 0xFF, 22: 0xFF, 23: 0xFF})
    templates[TEMPLATE_UDP] = _template({6: 0xFF, 7: 0xFF})
    templates[TEMPLATE_ICMP] = _template({2: 0xFF, 3: 0xFF})
    templates[TEMPLATE_ICMPV6] = _template({2: 0xFF, 3: 0xFF})
    return templates


def default_bank(key: bytes = DEFAULT_KEY) -> Bank:
    return Bank(key=key, prefix=DEFAULT_PREFIX, vxlan_port=DEFAULT_VXLAN_PORT,
                rules=[Rule(0, 0, taps=0xFF, enable=True)], templates=default_templates())


# BANK WORDS
def _key_words(value: int) -> list[int]:
    return [(value >> (32 * (9 - index))) & 0xFFFFFFFF for index in range(10)]


def _key_value(words: list[int]) -> int:
    value = 0
    for word in words:
        value = (value << 32) | word
    return value


def bank_to_words(bank: Bank) -> list[int]:
    words = [0] * BANK_WORDS
    for index in range(4):
        words[BANK_KEY + index] = int.from_bytes(bank.key[4 * index:4 * index + 4], "little")
    words[BANK_PREFIX] = bank.prefix_length
    words[BANK_VXLAN_PORT] = bank.vxlan_port
    words[BANK_GENEVE] = int(bank.geneve_enable) << GENEVE_ENABLE_BIT | bank.geneve_port
    words[BANK_SERVICES] = bank.services
    words[BANK_THRESHOLD] = bank.threshold

    for number, rule in enumerate(bank.rules):
        base = BANK_RULES + RULE_WORDS * number
        words[base:base + 10] = _key_words(rule.value)
        words[base + RULE_MASK_WORD:base + RULE_MASK_WORD + 10] = _key_words(rule.mask)
        words[base + RULE_CONTROL_WORD] = (int(rule.enable) << RULE_ENABLE_BIT
                                           | int(rule.exempt) << RULE_EXEMPT_BIT | rule.taps)

    for kind, template in enumerate(bank.templates):
        base = BANK_TEMPLATES + 16 * kind
        for index in range(16):
            words[base + index] = int.from_bytes(template[4 * index:4 * index + 4], "big")
    return words


def _reserved(words: list[int], first: int, last: int, what: str) -> None:
    for address in range(first, last):
        if words[address]:
            raise ValueError(f"bank word 0x{address:03x} ({what}) is reserved and must be zero")


def bank_from_words(words: list[int]) -> Bank:
    words = list(words)
    if len(words) != BANK_WORDS:
        raise ValueError(f"a bank is {BANK_WORDS} words, got {len(words)}")
    for address, word in enumerate(words):
        if not 0 <= word <= 0xFFFFFFFF:
            raise ValueError(f"bank word 0x{address:03x} is not a 32-bit value")

    key = b"".join(words[BANK_KEY + index].to_bytes(4, "little") for index in range(4))
    if words[BANK_VXLAN_PORT] >> 16:
        raise ValueError("bank VXLAN port word has bits set above bit 15")
    if words[BANK_GENEVE] >> (GENEVE_ENABLE_BIT + 1):
        raise ValueError("bank GENEVE word has bits set above bit 16")
    if words[BANK_SERVICES] & ~SERVICES_ALL:
        raise ValueError("bank carrier services word has bits set above bit 2")
    _reserved(words, BANK_THRESHOLD + 1, BANK_RULES, "after the sampling threshold")

    rules = []
    for number in range(RULES):
        base = BANK_RULES + RULE_WORDS * number
        control = words[base + RULE_CONTROL_WORD]
        if control & 0x3FFFFF00:
            raise ValueError(f"rule {number} control word has reserved bits set")
        _reserved(words, base + RULE_CONTROL_WORD + 1, base + RULE_WORDS, f"rule {number}")
        rules.append(Rule(value=_key_value(words[base:base + 10]),
                          mask=_key_value(words[base + RULE_MASK_WORD:base + RULE_MASK_WORD + 10]),
                          taps=control & 0xFF, enable=bool(control >> RULE_ENABLE_BIT & 1),
                          exempt=bool(control >> RULE_EXEMPT_BIT & 1)))

    templates = []
    for kind in range(TEMPLATE_TYPES):
        base = BANK_TEMPLATES + 16 * kind
        templates.append(b"".join(words[base + index].to_bytes(4, "big") for index in range(16)))

    geneve = words[BANK_GENEVE]
    return Bank(key=key, prefix=min(words[BANK_PREFIX], PREFIX_MAX), vxlan_port=words[BANK_VXLAN_PORT],
                rules=rules, templates=templates, geneve_port=geneve & 0xFFFF,
                geneve_enable=bool(geneve >> GENEVE_ENABLE_BIT & 1), services=words[BANK_SERVICES],
                threshold=words[BANK_THRESHOLD])


# BANK FILES
def write_bank_file(path, bank: Bank, comment: str | None = None) -> None:
    lines = [f"# {comment}"] if comment else []
    lines += [f"{word:08x}" for word in bank_to_words(bank)]
    with open(path, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")


def read_bank_file(path) -> Bank:
    with open(path, encoding="ascii") as handle:
        lines = handle.read().splitlines()
    if lines and lines[0].startswith("#"):
        lines = lines[1:]
    words = []
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if len(text) != 8 or any(character not in "0123456789abcdefABCDEF" for character in text):
            raise ValueError(f"{path}: line {number} is not an 8-digit hex word: {line!r}")
        words.append(int(text, 16))
    if len(words) != BANK_WORDS:
        raise ValueError(f"{path}: {len(words)} words, a bank file holds {BANK_WORDS}")
    return bank_from_words(words)


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m ipd.config",
                                     description="Write a bank file for the default configuration.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--key", help="32 hex digits, k[0] first")
    parser.add_argument("--prefix", type=int, default=DEFAULT_PREFIX)
    parser.add_argument("--vxlan-port", type=int, default=DEFAULT_VXLAN_PORT)
    parser.add_argument("--geneve-port", type=int, help="enable GENEVE on this UDP port (default off)")
    parser.add_argument("--services", type=int, default=0,
                        help="carrier services word: 1 pseudowire, 2 Ethernet over IP, 4 MPLS over GRE (default 0)")
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=0,
                        help="sampling threshold T of word 0x008, 0 to 0xFFFFFFFF (default 0, sampling off)")
    arguments = parser.parse_args(argv)
    if not 0 <= arguments.services <= SERVICES_ALL:
        parser.error(f"--services must be 0 to {SERVICES_ALL}")
    if not 0 <= arguments.threshold <= 0xFFFFFFFF:
        parser.error("--threshold must be 0 to 0xFFFFFFFF")

    base = default_bank(bytes.fromhex(arguments.key) if arguments.key else DEFAULT_KEY)
    geneve_on = arguments.geneve_port is not None
    bank = Bank(key=base.key, prefix=arguments.prefix, vxlan_port=arguments.vxlan_port,
                rules=base.rules, templates=base.templates,
                geneve_port=arguments.geneve_port if geneve_on else 0, geneve_enable=geneve_on,
                services=arguments.services, threshold=arguments.threshold)
    write_bank_file(arguments.out, bank)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
