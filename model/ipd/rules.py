from .config import Bank


def rule_hits(rule, key: int, tap: int) -> bool:
    return rule.enable and bool(rule.taps >> tap & 1) and (key & rule.mask) == (rule.value & rule.mask)


def hits(key: int, bank: Bank, tap: int) -> list:
    if not 0 <= tap < 8:
        raise ValueError(f"tap must be 0 to 7, got {tap}")
    return [rule for rule in bank.rules if rule_hits(rule, key, tap)]


def match(key: int, bank: Bank, tap: int) -> bool:
    return bool(hits(key, bank, tap))


def exempt(key: int, bank: Bank, tap: int) -> bool:
    return any(rule.exempt for rule in hits(key, bank, tap))


# SAMPLING
def sampled_in(hash_value: int, threshold: int, exempt_frame: bool) -> bool:
    return exempt_frame or hash_value >> 32 >= threshold
