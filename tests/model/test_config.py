import pytest

from ipd import config, record
from packets import ethernet, frame, ipv4, udp
from support import KEY, make_bank
from test_templates import default_template


def template_words(template):
    return [int.from_bytes(template[4 * w:4 * w + 4], "big") for w in range(16)]


def rule_fields(rule):
    return (rule.value, rule.mask, rule.taps, bool(rule.enable))


def custom_bank(prefix=100):
    rules = []
    for r in range(16):
        value = sum((0x1000 * r + i) << 32 * (9 - i) for i in range(10))
        mask = sum((0xF0000000 | (r << 8) | i) << 32 * (9 - i) for i in range(10))
        rules.append(config.Rule(value, mask, taps=(1 << (r % 8)) | r, enable=(r % 2 == 0)))
    templates = [bytes((64 * t + j) & 0xFF for j in range(64)) for t in range(16)]
    return config.Bank(key=bytes(range(0x10, 0x20)), prefix=prefix, vxlan_port=8472,
                       rules=rules, templates=templates)


# DEFAULT BANK (Interface, Configuration bank)

def test_default_bank_words():
    words = config.bank_to_words(config.default_bank(key=KEY))
    assert len(words) == 1024
    assert words[0x000:0x004] == [0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C]
    assert words[0x004] == 64
    assert words[0x005] == 4789
    assert words[0x006:0x100] == [0] * 250
    assert words[0x100:0x114] == [0] * 20
    assert f"{words[0x114]:08x}" == "800000ff"
    assert words[0x115:0x120] == [0] * 11
    for r in range(1, 16):
        assert words[0x100 + 32 * r + 20] >> 31 == 0, f"rule {r} enabled"
    for t in range(16):
        assert words[0x300 + 16 * t:0x310 + 16 * t] == template_words(default_template(t))


def test_default_bank_uses_the_default_key():
    words = config.bank_to_words(config.default_bank())
    key = b"".join(word.to_bytes(4, "little") for word in words[:4])
    assert key == bytes(config.DEFAULT_KEY)


# OFFSETS OF EVERY FIELD

def test_bank_words_offsets():
    bank = custom_bank()
    words = config.bank_to_words(bank)
    assert len(words) == 1024
    assert words[0:4] == [0x13121110, 0x17161514, 0x1B1A1918, 0x1F1E1D1C]
    assert words[4] == 100
    assert words[5] == 0x2118
    assert words[6:0x100] == [0] * 250
    for r in range(16):
        base = 0x100 + 32 * r
        assert words[base:base + 10] == [0x1000 * r + i for i in range(10)], f"rule {r} value"
        assert words[base + 10:base + 20] == [0xF0000000 | (r << 8) | i for i in range(10)]
        taps = (1 << (r % 8)) | r
        assert words[base + 20] == (0x80000000 if r % 2 == 0 else 0) | taps
        assert words[base + 21:base + 32] == [0] * 11
    for t in range(16):
        expected = [int.from_bytes(bytes((64 * t + j) & 0xFF for j in range(4 * w, 4 * w + 4)),
                                   "big") for w in range(16)]
        assert words[0x300 + 16 * t:0x310 + 16 * t] == expected, f"template {t}"


@pytest.mark.parametrize("prefix, stored", [(0, 0), (1, 1), (255, 255), (256, 256), (257, 256),
                                            (300, 256)])
def test_prefix_word(prefix, stored):
    assert config.bank_to_words(make_bank(prefix=prefix))[4] == stored


def test_prefix_above_256_digests_as_256():
    payload = bytes(i & 0xFF for i in range(300))
    data = frame(ethernet(0x0800, ipv4(17, udp(payload))))
    wide = record.digest_frame(data, make_bank(prefix=300), 0, 0, 0)
    capped = record.digest_frame(data, make_bank(prefix=256), 0, 0, 0)
    assert (wide.crc, wide.hash) == (capped.crc, capped.hash)
    assert config.bank_from_words(config.bank_to_words(make_bank(prefix=300))).prefix == 256


# ROUND TRIP

def test_round_trip():
    bank = custom_bank()
    words = config.bank_to_words(bank)
    back = config.bank_from_words(words)
    assert config.bank_to_words(back) == words
    assert bytes(back.key) == bytes(bank.key)
    assert (back.prefix, back.vxlan_port) == (bank.prefix, bank.vxlan_port)
    assert [rule_fields(rule) for rule in back.rules] == [rule_fields(rule) for rule in bank.rules]
    assert [bytes(template) for template in back.templates] == list(bank.templates)


def test_bank_file_round_trip(tmp_path):
    bank = custom_bank()
    path = tmp_path / "bank.hex"
    config.write_bank_file(str(path), bank)
    lines = [line.strip().lower() for line in path.read_text().splitlines()]
    values = [line for line in lines if line and not line.startswith("#")]
    assert values == [f"{word:08x}" for word in config.bank_to_words(bank)]
    assert config.bank_to_words(config.read_bank_file(str(path))) == config.bank_to_words(bank)


# GENEVE WORD 0x006 (Interface, Configuration bank)

def test_geneve_word():
    bank = make_bank(geneve_port=6081, geneve_enable=True)
    words = config.bank_to_words(bank)
    assert words[0x006] == 0x000117C1
    assert words[0x007:0x100] == [0] * 249
    back = config.bank_from_words(words)
    assert (back.geneve_port, back.geneve_enable, back.geneve) == (6081, True, 6081)
    assert config.bank_to_words(back) == words


@pytest.mark.parametrize("word, port, enable", [(0, 0, False), (0x000017C1, 6081, False), (0x00010000, 0, True),
                                                (0x0001FFFF, 0xFFFF, True)])
def test_geneve_word_fields(word, port, enable):
    words = config.bank_to_words(config.default_bank())
    words[0x006] = word
    bank = config.bank_from_words(words)
    assert (bank.geneve_port, bank.geneve_enable) == (port, enable)
    assert bank.geneve == (port if enable else None)


@pytest.mark.parametrize("address, word", [(0x006, 1 << 17), (0x006, 0x80010000), (0x009, 1), (0x0FF, 1)])
def test_reserved_bits_around_the_geneve_word_are_refused(address, word):
    words = config.bank_to_words(config.default_bank())
    words[address] = word
    with pytest.raises(ValueError):
        config.bank_from_words(words)


def test_geneve_port_is_16_bits():
    with pytest.raises(ValueError):
        make_bank(geneve_port=0x10000, geneve_enable=True)


def test_default_bank_has_geneve_off():
    bank = config.default_bank()
    assert (bank.geneve_port, bank.geneve_enable, bank.geneve) == (0, False, None)
    assert config.bank_to_words(bank)[0x006] == 0


@pytest.mark.parametrize("arguments, word", [([], 0), (["--geneve-port", "6081"], 0x000117C1)])
def test_bank_command_writes_the_geneve_word(tmp_path, arguments, word):
    path = tmp_path / "bank.hex"
    config.main(["--out", str(path)] + arguments)
    assert config.bank_to_words(config.read_bank_file(str(path)))[0x006] == word


# CARRIER SERVICES WORD 0x007 (Interface, Configuration bank)

def test_services_constants():
    assert config.BANK_SERVICES == 0x007
    assert (config.SERVICE_PSEUDOWIRE, config.SERVICE_ETHERNET_IP, config.SERVICE_MPLS_GRE) == (1, 2, 4)
    assert config.SERVICES_ALL == 7


@pytest.mark.parametrize("services", range(8))
def test_services_word_round_trip(services):
    bank = make_bank(geneve_port=6081, geneve_enable=True, services=services)
    words = config.bank_to_words(bank)
    assert words[0x005:0x009] == [4789, 0x000117C1, services, 0]
    back = config.bank_from_words(words)
    assert (back.services, back.geneve) == (services, 6081)
    assert config.bank_to_words(back) == words


@pytest.mark.parametrize("word", [0x8, 0xF, 0x10, 1 << 31, 0xFFFFFFF8, 0xFFFFFFFF])
def test_services_bits_31_to_3_are_refused(word):
    words = config.bank_to_words(config.default_bank())
    words[0x007] = word
    with pytest.raises(ValueError):
        config.bank_from_words(words)


def test_default_bank_has_services_off():
    bank = config.default_bank()
    assert bank.services == 0
    assert config.bank_to_words(bank)[0x007] == 0
    assert make_bank().services == 0


@pytest.mark.parametrize("address", [0x009, 0x00A, 0x0FF])
def test_words_after_the_services_and_threshold_words_stay_reserved(address):
    words = config.bank_to_words(make_bank(services=7))
    words[address] = 1
    with pytest.raises(ValueError):
        config.bank_from_words(words)


@pytest.mark.parametrize("arguments, geneve, services", [([], 0, 0), (["--services", "5"], 0, 5),
                                                        (["--services", "7", "--geneve-port", "6081"], 0x000117C1, 7),
                                                        (["--geneve-port", "6081"], 0x000117C1, 0)])
def test_bank_command_writes_the_services_word(tmp_path, arguments, geneve, services):
    path = tmp_path / "bank.hex"
    config.main(["--out", str(path)] + arguments)
    assert config.bank_to_words(config.read_bank_file(str(path)))[0x006:0x008] == [geneve, services]
