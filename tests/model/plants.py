import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TESTS = "tests/model/test_geneve.py"
PARSER = "model/ipd/parser.py"
CONFIG = "model/ipd/config.py"
GEN = "model/ipd/gen.py"

# PLANTS
# Each row is a name, a file, its text and the planted text, whether the suites are written
# again from the planted generator, and the tests that must fail.
INNER_CALL = ("        if self.fits(offset, size):\n            self.inner(protocol_type, offset + size, level + 1)\n"
              "        return True\n")

PLANTS = [
    ("geneve-before-vxlan", PARSER,
     "            if port == self.vxlan_port:\n",
     "            if port == self.vxlan_port and port != self.geneve_port:\n", False,
     ["test_vxlan_decides_on_a_shared_port", "test_geneve_header_on_a_shared_port_is_read_as_vxlan"]),
    ("vxlan-flag-examined", PARSER,
     "                elif self.fits(offset + 8, 8):\n",
     "                elif self.fits(offset + 8, 8) and self.data[offset + 8] & 0x08:\n", False,
     ["test_geneve_without_options_reads_the_same_as_vxlan"]),
    ("version-unchecked", PARSER,
     "        if first >> 6 or protocol_type not in TUNNEL_TYPES:\n",
     "        if protocol_type not in TUNNEL_TYPES:\n", False,
     ["test_version_other_than_zero_is_plain_udp", "test_order_3_identity_before_the_whole_header",
      "test_version_1_at_the_second_level_is_plain_udp", "test_suite_covers_every_geneve_header"]),
    ("type-unchecked", PARSER,
     "        if first >> 6 or protocol_type not in TUNNEL_TYPES:\n",
     "        if first >> 6:\n", False,
     ["test_unknown_protocol_type_is_plain_udp", "test_order_3_identity_before_the_whole_header"]),
    ("flags-examined", PARSER,
     "        if first >> 6 or protocol_type not in TUNNEL_TYPES:\n",
     "        if first >> 6 or self.data[offset + 1] or protocol_type not in TUNNEL_TYPES:\n", False,
     ["test_header_bits_and_vni_are_not_digested"]),
    ("options-examined", PARSER,
     "        if first >> 6 or protocol_type not in TUNNEL_TYPES:\n",
     "        if first >> 6 or protocol_type not in TUNNEL_TYPES or first & 0x3F and not self.data[offset + 8]:\n",
     False, ["test_option_contents_are_not_examined"]),
    ("opt-len-bit-0", PARSER,
     "        size = 8 + 4 * (first & 0x3F)\n",
     "        size = 8 + 4 * (first & 0x3E)\n", False,
     ["test_option_length_comes_from_the_header", "test_option_lengths", "test_option_contents_are_not_examined"]),
    ("no-level-limit", PARSER,
     "    def geneve(self, offset: int, level: int) -> bool:\n        if level == TUNNEL_LEVELS_MAX:\n",
     "    def geneve(self, offset: int, level: int) -> bool:\n        if level > TUNNEL_LEVELS_MAX:\n", False,
     ["test_order_1_count_limit_before_the_fixed_part", "test_third_level_is_too_deep"]),
    ("identity-before-fixed-part", PARSER,
     "        if not self.fits(offset, 8):\n            return True\n        first = self.data[offset]\n",
     "        if offset + 8 > len(self.data):\n            return True\n        first = self.data[offset]\n", False,
     ["test_order_2_fixed_part_before_identity", "test_order_2_fixed_part_past_256_before_identity",
      "test_cut_in_each_fixed_field"]),
    ("options-cut-left-as-udp", PARSER,
     INNER_CALL,
     "        if not self.fits(offset, size):\n            return False\n"
     "        self.inner(protocol_type, offset + size, level + 1)\n        return True\n", False,
     ["test_order_4_whole_header_before_the_inner_header"]),
    ("inner-without-ip-left-as-udp", PARSER,
     INNER_CALL,
     INNER_CALL.replace("return True", "return self.network.level > level"), False,
     ["test_inner_ethernet_without_ip"]),
    ("limit-at-320", PARSER,
     "HEADER_LIMIT = 256\n",
     "HEADER_LIMIT = 320\n", False,
     ["test_inner_ethernet_past_256", "test_option_lengths", "test_transport_past_256_keeps_the_inner_ip_header"]),
    ("inner-type-swapped", PARSER,
     "        if protocol_type == 0x0800:\n            self.ipv4(offset, level)\n",
     "        if protocol_type == 0x0800:\n            self.ipv4(offset, level)\n"
     "        elif protocol_type == 0x86DD and self.geneve_port is not None:\n"
     "            self.ethernet(offset, level)\n",
     False, ["test_inner_ip", "test_order_5_fixed_part_of_the_inner_header", "test_second_level"]),
    ("inner-level-kept", PARSER,
     INNER_CALL,
     INNER_CALL.replace("level + 1", "level"),
     False, ["test_inner_ethernet", "test_key_equals_the_vxlan_copy", "test_second_level"]),
    ("inner-ethernet-skipped", PARSER,
     "        else:\n            self.ethernet(offset, level)\n",
     "        else:\n            self.ethernet(offset + 4 * (self.geneve_port is not None), level)\n", False,
     ["test_inner_ethernet", "test_outer_ipv6", "test_largest_option_length",
      "test_transport_past_256_keeps_the_inner_ip_header"]),
    ("label-limit-3", PARSER,
     "MPLS_LABELS_MAX = 4\n",
     "MPLS_LABELS_MAX = 3\n", False,
     ["test_inner_ethernet_gets_its_own_tags_and_labels"]),
    ("enable-ignored", CONFIG,
     "        return self.geneve_port if self.geneve_enable else None\n",
     "        return self.geneve_port\n", False,
     ["test_off_or_other_port_is_plain_udp", "test_release_1_0_records"]),
    ("geneve-never-on", CONFIG,
     "        return self.geneve_port if self.geneve_enable else None\n",
     "        return None\n", False,
     ["test_geneve_bank_changes_the_geneve_records", "test_every_group_gives_one_digest_and_moves_through_geneve"]),
    ("default-bank-on", CONFIG,
     "                rules=[Rule(0, 0, taps=0xFF, enable=True)], templates=default_templates())\n",
     "                rules=[Rule(0, 0, taps=0xFF, enable=True)], templates=default_templates(),\n"
     "                geneve_port=GENEVE_PORT, geneve_enable=True)\n", False,
     ["test_release_1_0_records"]),
    ("command-enables-geneve", CONFIG,
     "    geneve_on = arguments.geneve_port is not None\n",
     "    geneve_on = True\n    arguments.geneve_port = arguments.geneve_port or GENEVE_PORT\n", False,
     ["test_release_1_0_records_through_the_command"]),
    ("check-edges-selection-only", GEN,
     "        if flags != edge.flags or selected != edge.selected:\n",
     "        if selected != edge.selected:\n", False,
     ["test_a_wrong_expectation_is_caught"]),
    ("check-groups-own-bank", GEN,
     "            details = digest(case.frame, bank)\n            if details.result.flags & EXCEPTIONS:\n",
     "            details = digest(case.frame, suite_bank(\"geneve\"))\n"
     "            if details.result.flags & EXCEPTIONS:\n",
     False, ["test_generator_groups_fail_on_a_bank_without_geneve"]),
    ("limit-past-by-4", GEN,
     "    return min(252, (HEADER_LIMIT - inner - _header_bytes(packet)) // 4 * 4)\n",
     "    return min(252, (HEADER_LIMIT - inner - _header_bytes(packet)) // 4 * 4 + 4)\n", False,
     ["test_suite_edges_match_the_generator"]),
    ("limit-past-by-4-written", GEN,
     "    return min(252, (HEADER_LIMIT - inner - _header_bytes(packet)) // 4 * 4)\n",
     "    return min(252, (HEADER_LIMIT - inner - _header_bytes(packet)) // 4 * 4 + 4)\n", True,
     ["test_copies_at_the_limit_and_past_it", "test_every_group_gives_one_digest_and_moves_through_geneve"]),
    ("no-vxlan-copy-written", GEN,
     '    "v6_icmpv6": ["plain", "vxlan6_dscp_ttl", "geneve4_eth",',
     '    "v6_icmpv6": ["plain", "ttl", "geneve4_eth",', True,
     ["test_every_group_moves_between_plain_vxlan_and_geneve"]),
    ("fixed-vni-written", GEN,
     "        return Udp(self.port(), port, Geneve(self.rng.randrange(1 << 24), payload,",
     "        return Udp(self.port(), port, Geneve(self.rng.randrange(1) + 7, payload,", True,
     ["test_geneve_copies_change_vni_and_options"]),
    ("odd-option-words-unwritten", GEN,
     "    for options in range(0, 256, 4):\n",
     "    for options in range(0, 256, 8):\n", True,
     ["test_suite_covers_every_geneve_header"]),
    ("no-geneve-over-vxlan-written", GEN,
     '    "geneve_vxlan": lambda m, p: m.ethernet(m.outer6(m.geneve(m.outer6(m.vxlan(p, 4789))))),\n',
     '    "geneve_vxlan": lambda m, p: m.ethernet(m.outer6(m.geneve(m.outer6(m.gre(p))))),\n', True,
     ["test_suite_puts_geneve_under_and_over_every_tunnel"]),
    ("outer-labels-uncounted-written", GEN,
     "    return 14 + 4 * len(tpids) + 4 * labels + ip + 8 + 8 + (ETHERNET_BYTES if ethernet else 0)\n",
     "    return 14 + 4 * len(tpids) + ip + 8 + 8 + (ETHERNET_BYTES if ethernet else 0)\n", True,
     ["test_outer_limits_follow_the_interface_note", "test_outer_copies_at_the_limit_and_past_it",
      "test_suite_edges_match_the_generator"]),
    ("outer-ipv6-as-ipv4-written", GEN,
     "    ip = 40 if outer6 else 20\n",
     "    ip = 20\n", True,
     ["test_outer_limits_follow_the_interface_note", "test_outer_copies_at_the_limit_and_past_it",
      "test_suite_edges_match_the_generator"]),
    ("options-twice-written", GEN,
     "    for options in range(0, 256, 4):\n",
     "    for options in list(range(0, 256, 4)) * 2:\n", True,
     ["test_suite_header_and_size"]),
]


# RUN
def planted_tree(plant, folder: Path) -> None:
    name, path, text, planted, written, _ = plant
    for part in ("model", "tests/model", "tests/cases"):
        shutil.copytree(ROOT / part, folder / part, ignore=shutil.ignore_patterns("__pycache__", "*.sv", "*.tsv"))
    source = (folder / path).read_text()
    if source.count(text) != 1:
        raise ValueError(f"{name}: the planted text is found {source.count(text)} times in {path}")
    (folder / path).write_text(source.replace(text, planted))
    if written:
        subprocess.run([sys.executable, "-m", "ipd.gen", "--out", "tests/cases"], cwd=folder,
                       env=dict(os.environ, PYTHONPATH=str(folder / "model")), capture_output=True, timeout=600)


def failed_tests(folder: Path) -> set[str]:
    run = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "-rfE", TESTS],
                         cwd=folder, env=dict(os.environ, PYTHONPATH=str(folder / "model")), capture_output=True,
                         text=True, timeout=900)
    summary = run.stdout.strip().splitlines()[-1:] or [""]
    if run.returncode not in (0, 1) or "error" in summary[0]:
        raise RuntimeError(f"pytest exit {run.returncode}: {summary[0]}")
    return {match.group(1) for match in re.finditer(rf"^FAILED {TESTS}::(\w+)", run.stdout, re.MULTILINE)}


def all_tests() -> set[str]:
    return set(re.findall(r"^def (test_\w+)", (ROOT / TESTS).read_text(), re.MULTILINE))


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="Run each planted model fault against the GENEVE tests.")
    parser.add_argument("--only", help="run the plant of this name alone")
    arguments = parser.parse_args(argv)

    failures = []
    named = set()
    for plant in PLANTS:
        name, expected = plant[0], plant[5]
        named.update(expected)
        if arguments.only and name != arguments.only:
            continue
        with tempfile.TemporaryDirectory(prefix="plant-") as folder:
            try:
                planted_tree(plant, Path(folder))
                failed = failed_tests(Path(folder))
            except (ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
                failures.append(f"{name}: {error}")
                print(f"ERROR  {name}")
                continue
        missed = sorted(set(expected) - failed)
        state = "caught" if failed and not missed else "MISSED"
        print(f"{state:<7}{name}: {len(failed)} tests fail" + (f", passing: {', '.join(missed)}" if missed else ""))
        if missed or not failed:
            failures.append(f"{name}: {', '.join(missed) or 'no test'} did not fail")

    if not arguments.only:
        for test in sorted(all_tests() - named):
            failures.append(f"{test} fails on no plant")
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    print(f"plants: {len(PLANTS) if not arguments.only else 1} run, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
