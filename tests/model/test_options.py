import pytest

from ipd import config, gen, parser, record
from packets import checksum16, h
from test_cases import bank_for, read_cases, suite_path

OPTION_GROUPS = ["v4_route_udp", "v4_stamp_tcp", "v4_route_stamp_icmp"]


def option_groups():
    groups = read_cases(suite_path("mutations"))
    missing = [group for group in OPTION_GROUPS if group not in groups]
    assert not missing, f"mutations.frames has no group {', '.join(missing)}"
    return {group: groups[group] for group in OPTION_GROUPS}


def inner_header(data):
    start = parser.parse(data, config.DEFAULT_VXLAN_PORT).start
    return data[start:start + 4 * (data[start] & 0x0F)]


def options_kept_bank():
    templates = list(config.default_templates())
    ipv4 = bytearray(templates[config.TEMPLATE_IPV4])
    ipv4[20:60] = bytes([0xFF] * 40)
    templates[config.TEMPLATE_IPV4] = bytes(ipv4)
    return config.Bank(key=config.DEFAULT_KEY, prefix=config.DEFAULT_PREFIX,
                       vxlan_port=config.DEFAULT_VXLAN_PORT, rules=config.default_bank().rules,
                       templates=templates)


def digests(variants, bank):
    return {variant: (result.crc, result.hash)
            for variant, data in variants
            for result in [record.digest_frame(data, bank, 0, 0, 0)]}


# ROUTER REWRITES

def test_record_route_takes_an_address_per_hop():
    option = gen.record_route(2)
    once = gen._forwarded_options(option, 0x0A000001, 5)
    assert once.hex(" ") == h("07 0b 08 0a 00 00 01 00 00 00 00").hex(" ")
    full = gen._forwarded_options(gen._forwarded_options(once, 0x0A000002, 6), 0x0A000003, 7)
    assert full.hex(" ") == h("07 0b 0c 0a 00 00 01 0a 00 00 02").hex(" ")


def test_timestamp_takes_a_stamp_per_hop_then_counts_overflow():
    option = bytes([gen.OPTION_NOP]) + gen.timestamp(1)
    once = gen._forwarded_options(option, 0x0A000001, 0x01020304)
    assert once.hex(" ") == h("01 44 08 09 00 01 02 03 04").hex(" ")
    twice = gen._forwarded_options(once, 0x0A000002, 0x05060708)
    assert twice.hex(" ") == h("01 44 08 09 10 01 02 03 04").hex(" ")


def test_timestamp_with_addresses():
    option = gen.timestamp(1, gen.STAMPS_WITH_ADDRESSES)
    once = gen._forwarded_options(option, 0x0A000001, 0x01020304)
    assert once.hex(" ") == h("44 0c 0d 01 0a 00 00 01 01 02 03 04").hex(" ")


# THE COPIES IN THE MUTATIONS SUITE

@pytest.mark.parametrize("group", OPTION_GROUPS)
def test_every_copy_has_its_options_rewritten(group):
    variants = option_groups()[group]
    plain = dict(variants)["plain"]
    plain_header = inner_header(plain)
    assert len(plain_header) > 20
    for variant, data in variants:
        header = inner_header(data)
        assert len(header) == len(plain_header), f"{group}/{variant}"
        if variant == "plain":
            continue
        assert header[20:] != plain_header[20:], f"{group}/{variant}: options not rewritten"
        assert header[8] < plain_header[8], f"{group}/{variant}: TTL not decremented"


@pytest.mark.parametrize("group", OPTION_GROUPS)
def test_checksum_follows_the_incremental_update(group):
    # A router updates the checksum from the old one and the changed words alone.
    variants = option_groups()[group]
    plain_header = inner_header(dict(variants)["plain"])
    for variant, data in variants:
        header = inner_header(data)
        value = int.from_bytes(plain_header[10:12], "big")
        for index in range(0, len(header), 2):
            if index == 10:
                continue
            old = int.from_bytes(plain_header[index:index + 2], "big")
            new = int.from_bytes(header[index:index + 2], "big")
            if old != new:
                total = (~value & 0xFFFF) + (~old & 0xFFFF) + new
                total = (total & 0xFFFF) + (total >> 16)
                total = (total & 0xFFFF) + (total >> 16)
                value = ~total & 0xFFFF
        assert value == int.from_bytes(header[10:12], "big"), f"{group}/{variant}"
        assert checksum16(header) == 0, f"{group}/{variant}"


@pytest.mark.parametrize("group", OPTION_GROUPS)
def test_option_copies_give_equal_digests(group):
    variants = option_groups()[group]
    assert len(variants) >= 8
    found = digests(variants, bank_for("mutations"))
    differing = [variant for variant, value in found.items() if value != found["plain"]]
    assert differing == [], f"{group}: {', '.join(differing)} differ from plain"


@pytest.mark.parametrize("group", OPTION_GROUPS)
def test_options_kept_by_the_template_give_different_digests(group):
    variants = option_groups()[group]
    found = digests(variants, options_kept_bank())
    equal = [variant for variant, value in found.items() if variant != "plain" and value == found["plain"]]
    assert equal == [], f"{group}: {', '.join(equal)} equal plain with the options kept"
