import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
# Each test file, and the words of which a test name must hold one to be counted (None for every test)
TESTS = {
    "tests/model/test_geneve.py": None,
    "tests/model/test_carrier.py": None,
    "tests/model/test_config.py": ("services",),
    "tests/model/test_sampling.py": None,
    "tests/model/test_align.py": None,
    "tests/model/test_record.py": ("pps", "unknown_record_types", "drop_record_unchanged"),
}
PARSER = "model/ipd/parser.py"
CONFIG = "model/ipd/config.py"
GEN = "model/ipd/gen.py"
RECORD = "model/ipd/record.py"
RULES = "model/ipd/rules.py"
EXPECT = "model/ipd/expect.py"
COLLISION = "model/ipd/collision.py"
ALIGN = "model/ipd/align.py"

# PLANTS
# Each row is a name, a file, its text and the planted text (or two tuples of texts, replaced
# in pairs), whether the suites are written again from the planted generator, and the tests
# that must fail.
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

    # CARRIER SERVICES
    ("pw-level-unchecked", PARSER,
     "    def pseudowire(self, offset: int, level: int) -> None:\n        if level == TUNNEL_LEVELS_MAX:\n",
     "    def pseudowire(self, offset: int, level: int) -> None:\n        if level > TUNNEL_LEVELS_MAX:\n", False,
     ["test_third_pseudowire_is_too_deep", "test_order_control_word_level_before_the_18_bytes",
      "test_third_level_of_a_new_kind_is_too_deep", "test_order_control_word_enable_before_the_level"]),
    ("pw-too-deep-stops-at-inner-ethernet", PARSER,
     "            self.too_deep()\n            return self.stop(offset)\n        if not self.fits(offset, CONTROL_WORD + 14):\n",
     "            self.too_deep()\n            return self.stop(offset + CONTROL_WORD)\n"
     "        if not self.fits(offset, CONTROL_WORD + 14):\n", False,
     ["test_third_pseudowire_is_too_deep", "test_order_control_word_level_before_the_18_bytes"]),
    ("pw-level-after-18-bytes", PARSER,
     "        if level == TUNNEL_LEVELS_MAX:\n            self.too_deep()\n            return self.stop(offset)\n"
     "        if not self.fits(offset, CONTROL_WORD + 14):\n            return self.stop(offset)\n",
     "        if not self.fits(offset, CONTROL_WORD + 14):\n            return self.stop(offset)\n"
     "        if level == TUNNEL_LEVELS_MAX:\n            self.too_deep()\n            return self.stop(offset)\n", False,
     ["test_order_control_word_level_before_the_18_bytes"]),
    ("pw-14-bytes", PARSER,
     "        if not self.fits(offset, CONTROL_WORD + 14):\n",
     "        if not self.fits(offset, 14):\n", False,
     ["test_cut_second_pseudowire_stops_at_its_control_word",
      "test_cut_in_the_second_control_word_and_its_ethernet_header", "test_carrier_suite_matches_the_generator"]),
    ("pw-cut-stops-at-inner-ethernet", PARSER,
     "        if not self.fits(offset, CONTROL_WORD + 14):\n            return self.stop(offset)\n",
     "        if not self.fits(offset, CONTROL_WORD + 14):\n            return self.stop(offset + CONTROL_WORD)\n", False,
     ["test_cut_second_pseudowire_stops_at_its_control_word",
      "test_cut_in_the_second_control_word_and_its_ethernet_header"]),
    ("control-word-8-bytes", PARSER,
     "CONTROL_WORD = 4\n",
     "CONTROL_WORD = 8\n", False,
     ["test_copy_digests_as_the_plain_copy", "test_byte_256_limit", "test_records_of_copies_equal_the_plain_record"]),
    ("pw-level-kept", PARSER,
     "        self.ethernet(offset + CONTROL_WORD, level + 1)\n",
     "        self.ethernet(offset + CONTROL_WORD, level)\n", False,
     ["test_copy_digests_as_the_plain_copy", "test_pseudowire_in_a_pseudowire", "test_key_class_bits",
      "test_each_kind_on", "test_pseudowire_string_by_hand"]),
    ("pw-enable-ignored", PARSER,
     "        elif version == 0 and self.services & SERVICE_PSEUDOWIRE:\n",
     "        elif version == 0:\n", False,
     ["test_pseudowire_off_is_not_ip_after_the_bottom_label", "test_pseudowire_without_control_word",
      "test_mpls_over_gre_alone_leaves_a_pseudowire_not_ip", "test_order_control_word_enable_before_the_level",
      "test_release_1_2_records"]),
    ("nibble-1-as-control-word", PARSER,
     "        elif version == 0 and self.services & SERVICE_PSEUDOWIRE:\n",
     "        elif version in (0, 1) and self.services & SERVICE_PSEUDOWIRE:\n", False,
     ["test_other_nibbles_are_not_ip", "test_associated_channel_in_a_pseudowire_is_not_ip"]),
    ("pw-level-before-enable", PARSER,
     "        elif version == 0 and self.services & SERVICE_PSEUDOWIRE:\n",
     "        elif version == 0 and (self.services & SERVICE_PSEUDOWIRE or level == TUNNEL_LEVELS_MAX):\n", False,
     ["test_order_control_word_enable_before_the_level"]),
    ("pw-level-before-nibble", PARSER,
     "        version = self.data[offset] >> 4\n        if version == 4:\n",
     "        version = self.data[offset] >> 4\n"
     "        if level == TUNNEL_LEVELS_MAX and self.services & SERVICE_PSEUDOWIRE and version not in (4, 6):\n"
     "            self.too_deep()\n            return self.stop(offset)\n        if version == 4:\n", False,
     ["test_order_control_word_nibble_before_the_level"]),
    ("pw-level-before-nibble-byte", PARSER,
     "        if not self.fits(offset, 1):\n            return self.stop(offset)\n        version =",
     "        if level == TUNNEL_LEVELS_MAX and self.services & SERVICE_PSEUDOWIRE and offset >= self.frame_end:\n"
     "            self.too_deep()\n            return self.stop(offset)\n"
     "        if not self.fits(offset, 1):\n            return self.stop(offset)\n        version =", False,
     ["test_order_control_word_nibble_byte_before_the_level"]),
    ("nibble-byte-cut-stops-at-the-label", PARSER,
     "        if not self.fits(offset, 1):\n            return self.stop(offset)\n        version =",
     "        if not self.fits(offset, 1):\n            return self.stop(offset - 4)\n        version =", False,
     ["test_cut_at_the_nibble_byte_leaves_an_empty_string"]),
    ("ethernet-ip-enable-ignored", PARSER,
     "        elif protocol == ETHERNET_OVER_IP and self.services & SERVICE_ETHERNET_IP:\n",
     "        elif protocol == ETHERNET_OVER_IP:\n", False,
     ["test_ethernet_over_ip_off_is_an_unknown_transport",
      "test_order_ethernet_over_ip_enable_and_level_before_the_14_bytes", "test_release_1_2_records",
      "test_release_1_2_records_through_the_command"]),
    ("ethernet-ip-level-unchecked", PARSER,
     "            if level == TUNNEL_LEVELS_MAX:\n                self.too_deep()\n            elif self.fits(offset, 14):\n",
     "            if level > TUNNEL_LEVELS_MAX:\n                self.too_deep()\n            elif self.fits(offset, 14):\n",
     False, ["test_third_level_of_a_new_kind_is_too_deep",
             "test_order_ethernet_over_ip_enable_and_level_before_the_14_bytes"]),
    ("ethernet-ip-14-bytes-before-level", PARSER,
     "            if level == TUNNEL_LEVELS_MAX:\n                self.too_deep()\n            elif self.fits(offset, 14):\n",
     "            if not self.fits(offset, 14):\n                pass\n            elif level == TUNNEL_LEVELS_MAX:\n"
     "                self.too_deep()\n            else:\n", False,
     ["test_order_ethernet_over_ip_enable_and_level_before_the_14_bytes"]),
    ("ethernet-ip-cut-unflagged", PARSER,
     "            elif self.fits(offset, 14):\n                self.ethernet(offset, level + 1)\n",
     "            elif offset + 14 <= min(self.frame_end, HEADER_LIMIT):\n                self.ethernet(offset, level + 1)\n",
     False, ["test_cut_inner_ethernet_header"]),
    ("ethernet-ip-skipped", PARSER,
     "            elif self.fits(offset, 14):\n                self.ethernet(offset, level + 1)\n",
     "            elif self.fits(offset, 14):\n                self.ethernet(offset + 4, level + 1)\n", False,
     ["test_copy_digests_as_the_plain_copy", "test_srv6_copies_along_the_path", "test_each_kind_on",
      "test_byte_256_limit", "test_srv6_segment_counts", "test_ethernet_over_ip_after_two_extension_headers",
      "test_every_carrier_group_gives_one_digest_and_moves_through_each_kind"]),
    ("fragment-decapsulated", PARSER,
     "        if not network.fragment:\n            self.transport(offset + size, network.protocol, level)\n",
     "        if not network.fragment or network.protocol in (47, 143):\n"
     "            self.transport(offset + size, network.protocol, level)\n", False,
     ["test_non_first_fragment_is_not_decapsulated"]),
    ("mpls-gre-enable-ignored", PARSER,
     "            return bool(self.services & SERVICE_MPLS_GRE)\n",
     "            return True\n", False,
     ["test_mpls_over_gre_off_is_an_unknown_transport",
      "test_order_mpls_over_gre_fixed_part_and_identity_before_the_level", "test_release_1_2_records",
      "test_release_1_2_records_through_the_command"]),
    ("mpls-gre-8848-refused", PARSER,
     "        if protocol_type in MPLS_TYPES:\n            return bool(self.services & SERVICE_MPLS_GRE)\n",
     "        if protocol_type == 0x8847:\n            return bool(self.services & SERVICE_MPLS_GRE)\n", False,
     ["test_copy_digests_as_the_plain_copy"]),
    ("mpls-gre-routing-bit-unchecked", PARSER,
     "        if bits & 0x4007 or not self.gre_usable(protocol_type):\n",
     "        if bits & (0x0007 if protocol_type in MPLS_TYPES else 0x4007) or not self.gre_usable(protocol_type):\n",
     False, ["test_gre_with_routing_bit_and_an_mpls_type_is_not_decapsulated",
             "test_order_mpls_over_gre_fixed_part_and_identity_before_the_level"]),
    ("mpls-gre-level-unchecked", PARSER,
     "        if level == TUNNEL_LEVELS_MAX:\n            return self.too_deep()\n",
     "        if level == TUNNEL_LEVELS_MAX and protocol_type not in MPLS_TYPES:\n            return self.too_deep()\n",
     False, ["test_third_level_of_a_new_kind_is_too_deep", "test_order_mpls_over_gre_level_before_the_whole_header"]),
    ("mpls-gre-level-kept", PARSER,
     "        elif protocol_type in MPLS_TYPES:\n            self.mpls(offset, level)\n",
     "        elif protocol_type in MPLS_TYPES:\n            self.mpls(offset, level - 1)\n", False,
     ["test_copy_digests_as_the_plain_copy", "test_key_class_bits", "test_records_of_copies_equal_the_plain_record"]),
    ("mpls-gre-first-label-cut-unflagged", PARSER,
     "        elif protocol_type in MPLS_TYPES:\n            self.mpls(offset, level)\n",
     "        elif protocol_type in MPLS_TYPES:\n            if offset + 4 <= self.frame_end:\n"
     "                self.mpls(offset, level)\n", False,
     ["test_cut_in_the_labels_after_gre", "test_cut_in_the_labels_after_gre_at_the_second_level"]),
    ("mpls-gre-labels-share-the-outer-count", PARSER,
     ("    def mpls(self, offset: int, level: int) -> None:\n        labels = 0\n",
      "            labels += 1\n            self.mpls_seen = True\n",
      "        elif protocol_type in MPLS_TYPES:\n            self.mpls(offset, level)\n"),
     ("    def mpls(self, offset: int, level: int, labels: int = 0) -> None:\n",
      "            labels += 1\n            self.labels = labels\n            self.mpls_seen = True\n",
      "        elif protocol_type in MPLS_TYPES:\n            self.mpls(offset, level, getattr(self, 'labels', 0))\n"),
     False, ["test_labels_after_gre_have_their_own_count", "test_copy_digests_as_the_plain_copy"]),
    ("label-limit-5", PARSER,
     "MPLS_LABELS_MAX = 4\n",
     "MPLS_LABELS_MAX = 5\n", False,
     ["test_fifth_label_after_gre_is_too_deep", "test_inner_ethernet_of_a_pseudowire_gets_its_own_tags_and_labels"]),
    ("extension-limit-3", PARSER,
     "EXTENSIONS_MAX = 2\n",
     "EXTENSIONS_MAX = 3\n", False,
     ["test_ethernet_over_ip_after_two_extension_headers"]),
    ("geneve-takes-mpls", PARSER,
     "        if first >> 6 or protocol_type not in TUNNEL_TYPES:\n",
     "        if first >> 6 or not self.gre_usable(protocol_type):\n", False,
     ["test_geneve_with_an_mpls_type_is_plain_udp"]),
    # The plan's first claim for a non-IP customer frame: the outer IP header is dropped
    # and the customer's not-IP string is digested.
    ("customer-not-ip-string", PARSER,
     "    def stop(self, offset: int) -> None:\n        if self.network is None:\n            self.stopped_at = offset\n",
     "    def stop(self, offset: int) -> None:\n        if self.network is None or self.services:\n"
     "            self.network = None\n            self.stopped_at = offset\n", False,
     ["test_arp_behind_an_outer_ip_header_gives_the_outer_string", "test_arp_in_srv6_changes_at_each_segment_endpoint",
      "test_cut_inner_ethernet_header"]),
    ("digest-ignores-services", RECORD,
     "    result = parse(frame, bank.vxlan_port, bank.geneve, bank.services)\n    string = digested_string",
     "    result = parse(frame, bank.vxlan_port, bank.geneve)\n    string = digested_string", False,
     ["test_copy_digests_as_the_plain_copy", "test_arp_in_a_pseudowire_gives_the_plain_string",
      "test_long_non_ip_frame_in_a_pseudowire_gives_the_plain_string", "test_srv6_copies_along_the_path",
      "test_carrier_banks_change_the_carrier_records"]),
    ("record-ignores-services", RECORD,
     "    result = parse(frame, bank.vxlan_port, bank.geneve, bank.services)\n    if not hits",
     "    result = parse(frame, bank.vxlan_port, bank.geneve)\n    if not hits", False,
     ["test_records_of_copies_equal_the_plain_record"]),
    ("services-word-unwritten", CONFIG,
     "    words[BANK_SERVICES] = bank.services\n",
     "", False,
     ["test_services_word_round_trip", "test_bank_command_writes_the_services_word", "test_carrier_suite_banks"]),
    ("services-bit-3-accepted", CONFIG,
     ("        if not 0 <= self.services <= SERVICES_ALL:\n",
      "    if words[BANK_SERVICES] & ~SERVICES_ALL:\n"),
     ("        if not 0 <= self.services <= 0xF:\n",
      "    if words[BANK_SERVICES] & ~0xF:\n"), False,
     ["test_services_bits_31_to_3_are_refused"]),
    ("word-9-taken", CONFIG,
     "    _reserved(words, BANK_THRESHOLD + 1, BANK_RULES,",
     "    _reserved(words, BANK_THRESHOLD + 2, BANK_RULES,", False,
     ["test_words_after_the_services_and_threshold_words_stay_reserved"]),
    ("default-bank-services-on", CONFIG,
     "                rules=[Rule(0, 0, taps=0xFF, enable=True)], templates=default_templates())\n",
     "                rules=[Rule(0, 0, taps=0xFF, enable=True)], templates=default_templates(),\n"
     "                services=SERVICES_ALL)\n", False,
     ["test_default_bank_has_services_off", "test_release_1_2_records"]),
    ("command-services-on", CONFIG,
     "    parser.add_argument(\"--services\", type=int, default=0,\n",
     "    parser.add_argument(\"--services\", type=int, default=SERVICES_ALL,\n", False,
     ["test_bank_command_writes_the_services_word", "test_release_1_2_records_through_the_command"]),
    ("service-bits-swapped", CONFIG,
     "SERVICE_ETHERNET_IP = 2\nSERVICE_MPLS_GRE = 4\n",
     "SERVICE_ETHERNET_IP = 4\nSERVICE_MPLS_GRE = 2\n", False,
     ["test_services_constants", "test_ethernet_over_ip_off_is_an_unknown_transport",
      "test_mpls_over_gre_off_is_an_unknown_transport"]),
    # SAMPLING
    ("sample-above-t", RULES,
     "    return exempt_frame or hash_value >> 32 >= threshold\n",
     "    return exempt_frame or hash_value >> 32 > threshold\n", False,
     ["test_sampled_in_compares_bits_63_to_32", "test_threshold_at_a_frame_own_upper_word"]),
    ("compare-inverted", RULES,
     "    return exempt_frame or hash_value >> 32 >= threshold\n",
     "    return exempt_frame or hash_value >> 32 < threshold\n", False,
     ["test_threshold_zero_keeps_every_selected_frame", "test_release_1_3_records",
      "test_threshold_zero_gives_the_records_without_sampling", "test_middle_threshold_splits_the_frames"]),
    ("sample-on-bits-31-0", RULES,
     "    return exempt_frame or hash_value >> 32 >= threshold\n",
     "    return exempt_frame or hash_value & 0xFFFFFFFF >= threshold\n", False,
     ["test_sampled_in_compares_bits_63_to_32", "test_threshold_at_a_frame_own_upper_word",
      "test_middle_threshold_splits_the_frames", "test_ipv6_frames_are_sampled_alike"]),
    ("signed-compare", RULES,
     "    return exempt_frame or hash_value >> 32 >= threshold\n",
     "    return exempt_frame or (hash_value >> 32 ^ 1 << 31) >= (threshold ^ 1 << 31)\n", False,
     ["test_sampled_in_compares_bits_63_to_32", "test_kept_fraction_is_binomial",
      "test_threshold_zero_keeps_every_selected_frame"]),
    ("sampled-per-tap", RECORD,
     "    if not sampled_in(hash_value, bank.threshold, exempt(result.key, bank, tap)):\n",
     "    if not sampled_in(siphash24(bank.key, string + bytes([tap])), bank.threshold, exempt(result.key, bank, tap)):\n",
     False, ["test_copies_are_kept_or_sampled_out_together"]),
    ("threshold-ignored", RECORD,
     "    if not sampled_in(hash_value, bank.threshold, exempt(result.key, bank, tap)):\n",
     "    if not sampled_in(hash_value, 0, exempt(result.key, bank, tap)):\n", False,
     ["test_largest_threshold_keeps_only_exempt_frames", "test_each_frame_takes_the_threshold_of_its_own_bank",
      "test_kept_fraction_is_binomial", "test_copies_are_kept_or_sampled_out_together",
      "test_ipv6_frames_are_sampled_alike", "test_expect_lines_mark_sampled_out_frames"]),
    ("sampled-out-as-not-selected", RECORD,
     "        return SAMPLED_OUT, None\n",
     "        return NOT_SELECTED, None\n", False,
     ["test_each_frame_lands_in_one_class", "test_largest_threshold_keeps_only_exempt_frames",
      "test_expect_lines_mark_sampled_out_frames"]),
    ("exempt-ignored", RULES,
     "    return any(rule.exempt for rule in hits(key, bank, tap))\n",
     "    return False\n", False,
     ["test_largest_threshold_keeps_only_exempt_frames", "test_exempt_bit_on_one_of_two_hitting_rules",
      "test_exempt_frame_is_kept_at_a_middle_threshold", "test_exempt_rule_that_misses_exempts_nothing"]),
    ("exempt-lowest-rule-only", RULES,
     "    return any(rule.exempt for rule in hits(key, bank, tap))\n",
     "    return any(rule.exempt for rule in hits(key, bank, tap)[:1])\n", False,
     ["test_exempt_bit_on_one_of_two_hitting_rules", "test_exempt_rule_that_misses_exempts_nothing"]),
    ("exempt-on-any-tap", RULES,
     "    return any(rule.exempt for rule in hits(key, bank, tap))\n",
     "    return any(rule.exempt for rule in bank.rules if rule_hits(rule, key, tap) or rule.enable and rule.taps\n"
     "               and key & rule.mask == rule.value & rule.mask)\n", False,
     ["test_exempt_rule_that_misses_exempts_nothing"]),
    ("exempt-disabled-rule", RULES,
     "    return any(rule.exempt for rule in hits(key, bank, tap))\n",
     "    return any(rule.exempt for rule in bank.rules if rule.taps >> tap & 1 and key & rule.mask == rule.value & rule.mask)\n",
     False, ["test_exempt_rule_that_misses_exempts_nothing"]),
    ("hits-ignore-tap", RULES,
     "    return [rule for rule in bank.rules if rule_hits(rule, key, tap)]\n",
     "    return [rule for rule in bank.rules if rule_hits(rule, key, 0)]\n", False,
     ["test_release_1_3_records", "test_threshold_zero_gives_the_records_without_sampling",
      "test_exempt_rule_that_misses_exempts_nothing"]),
    ("threshold-word-unread", CONFIG,
     "                threshold=words[BANK_THRESHOLD])\n",
     "                threshold=0)\n", False,
     ["test_threshold_word_round_trip", "test_bank_command_writes_the_threshold",
      "test_largest_threshold_keeps_only_exempt_frames", "test_expect_lines_mark_sampled_out_frames"]),
    ("threshold-word-unwritten", CONFIG,
     "    words[BANK_THRESHOLD] = bank.threshold\n",
     "", False,
     ["test_threshold_word_round_trip", "test_bank_command_writes_the_threshold",
      "test_expect_lines_mark_sampled_out_frames"]),
    ("threshold-unchecked", CONFIG,
     "        if not 0 <= self.threshold <= 0xFFFFFFFF:\n",
     "        if not 0 <= self.threshold <= 0xFFFFFFFF and False:\n", False,
     ["test_threshold_is_32_bits"]),
    ("exempt-bit-29", CONFIG,
     "RULE_EXEMPT_BIT = 30\n",
     "RULE_EXEMPT_BIT = 29\n", False,
     ["test_threshold_and_exempt_constants", "test_exempt_bit_round_trip", "test_exempt_bit_on_one_of_two_hitting_rules"]),
    ("exempt-read-from-enable", CONFIG,
     "                          exempt=bool(control >> RULE_EXEMPT_BIT & 1)))\n",
     "                          exempt=bool(control >> RULE_ENABLE_BIT & 1)))\n", False,
     ["test_exempt_bit_round_trip", "test_largest_threshold_keeps_only_exempt_frames"]),
    ("exempt-bit-unwritten", CONFIG,
     "                                           | int(rule.exempt) << RULE_EXEMPT_BIT | rule.taps)\n",
     "                                           | rule.taps)\n", False,
     ["test_exempt_bit_round_trip", "test_exempt_rule_that_misses_exempts_nothing",
      "test_exempt_frame_is_kept_at_a_middle_threshold"]),
    ("control-bit-30-reserved", CONFIG,
     "        if control & 0x3FFFFF00:\n",
     "        if control & 0x7FFFFF00:\n", False,
     ["test_exempt_bit_round_trip", "test_largest_threshold_keeps_only_exempt_frames"]),
    ("control-bit-29-free", CONFIG,
     "        if control & 0x3FFFFF00:\n",
     "        if control & 0x1FFFFF00:\n", False,
     ["test_rule_control_bits_29_to_8_stay_reserved"]),
    ("default-bank-exempt", CONFIG,
     "                rules=[Rule(0, 0, taps=0xFF, enable=True)], templates=default_templates())\n",
     "                rules=[Rule(0, 0, taps=0xFF, enable=True, exempt=True)], templates=default_templates())\n", False,
     ["test_default_bank_has_sampling_off", "test_release_1_3_records"]),
    ("expect-sampled-out-as-0", EXPECT,
     "OUTCOME_FIELD = {DIGESTED: 1, SAMPLED_OUT: 2}\n",
     "OUTCOME_FIELD = {DIGESTED: 1}\n", False,
     ["test_expect_lines_mark_sampled_out_frames"]),
    ("suite-written-beside", GEN,
     '        path = os.path.join(arguments.out, f"{suite}.frames")\n',
     '        path = os.path.join(arguments.out, f"{suite}.new.frames")\n', True,
     ["test_every_suite_has_release_1_3_records"]),

    # COLLISION FIGURES OF KEPT RECORDS
    ("kept-pairs-times-f", COLLISION,
     "    return count * (count - 1) / 2 / ((2 ** 32 - threshold) * 2 ** 32)\n",
     "    return count * (count - 1) / 2 * (2 ** 32 - threshold) / 2 ** 96\n", False,
     ["test_kept_pairs_rise_by_one_over_f", "test_kept_top_pairs_with_a_partial_first_bin",
      "test_collision_command_gives_the_kept_figures"]),
    ("first-bin-full", COLLISION,
     "    first = min(values, size - threshold % size)\n",
     "    first = min(values, size)\n", False,
     ["test_kept_top_pairs_with_a_partial_first_bin"]),
    ("threshold-of-kept", COLLISION,
     "    return min(round((1 - kept) * 2 ** 32), 2 ** 32 - 1)\n",
     "    return min(round(kept * 2 ** 32), 2 ** 32 - 1)\n", False,
     ["test_threshold_of_a_kept_fraction"]),

    # PPS RECORD
    ("pps-words-swapped", RECORD,
     '        return [_check(record.edges, 32, "edge count"), capture >> 32, _check(record.ticks, 32, "ticks"),\n',
     '        return [_check(record.ticks, 32, "ticks"), capture >> 32, _check(record.edges, 32, "edge count"),\n',
     False, ["test_pps_record_words", "test_pps_record_field_position", "test_pps_record_round_trip"]),
    ("pps-ticks-unchecked", RECORD,
     '_check(record.ticks, 32, "ticks"),\n',
     'record.ticks,\n', False,
     ["test_pps_record_fields_out_of_range_are_refused"]),
    ("pps-high-word-unchecked", RECORD,
     "        if words[1] >> 16 or words[4] & 0x0FFFFFFF:\n",
     "        if words[4] & 0x0FFFFFFF:\n", False,
     ["test_malformed_pps_record_is_refused"]),
    ("pps-type-4", RECORD,
     "RECORD_PPS = 3\n",
     "RECORD_PPS = 4\n", False,
     ["test_pps_record_words", "test_unknown_record_types_are_refused"]),
    ("drop-typed-as-pps", RECORD,
     '                _check(record.timestamp, 32, "timestamp"), RECORD_DROP << 28]\n',
     '                _check(record.timestamp, 32, "timestamp"), RECORD_PPS << 28]\n', False,
     ["test_drop_record_unchanged_beside_the_pps_record"]),

    # ALIGNMENT
    ("seconds-as-edges", ALIGN,
     "            seconds = round(length / nominal)\n",
     "            seconds = 1\n", False,
     ["test_missed_pulse_keeps_the_count", "test_refused_pulse_is_skipped", "test_lost_record_leaves_a_gap_in_the_count",
      "test_gap_of_several_seconds_is_held_over", "test_two_adapters_agree"]),
    ("held-over-unmarked", ALIGN,
     "        return AlignedTime(seconds, outside or interval.seconds > 1)\n",
     "        return AlignedTime(seconds, outside)\n", False,
     ["test_missed_pulse_keeps_the_count", "test_gap_of_several_seconds_is_held_over", "test_two_adapters_agree"]),
    ("outside-unmarked", ALIGN,
     "        return AlignedTime(seconds, outside or interval.seconds > 1)\n",
     "        return AlignedTime(seconds, interval.seconds > 1)\n", False,
     ["test_times_outside_the_edges_are_held_over", "test_align_records_of_a_stream",
      "test_edges_and_timestamps_across_the_wrap", "test_two_adapters_agree"]),
    ("repeats-kept", ALIGN,
     "            if kept and count == kept[-1][1]:\n                continue\n",
     "", False,
     ["test_repeated_record_after_a_core_reset_is_dropped"]),
    ("repeats-found-by-capture", ALIGN,
     "            if kept and count == kept[-1][1]:\n",
     "            if kept and capture == kept[-1][0]:\n", False,
     ["test_records_with_different_counts_and_one_capture_are_refused"]),
    ("window-strict", ALIGN,
     "            used = seconds >= 1 and abs(length - seconds * nominal) <= seconds * window\n",
     "            used = seconds >= 1 and abs(length - seconds * nominal) < seconds * window\n", False,
     ["test_interval_off_by_the_window"]),
    ("window-not-scaled", ALIGN,
     "            used = seconds >= 1 and abs(length - seconds * nominal) <= seconds * window\n",
     "            used = seconds >= 1 and abs(length - seconds * nominal) <= window\n", False,
     ["test_window_grows_with_the_seconds_of_an_interval"]),
    ("window-unchecked", ALIGN,
     "            used = seconds >= 1 and abs(length - seconds * nominal) <= seconds * window\n",
     "            used = seconds >= 1\n", False,
     ["test_interval_off_by_the_window", "test_interval_off_by_more_than_the_window_is_not_aligned"]),
    ("pps-latency-added", ALIGN,
     "        self.edges = [capture - PPS_LATENCY for capture in self.captures]\n",
     "        self.edges = [capture + PPS_LATENCY for capture in self.captures]\n", False,
     ["test_latencies_are_referred_to_the_pins", "test_two_adapters_agree"]),
    ("tap-latency-positive", ALIGN,
     "TAP_LATENCY = Fraction(-3, 2)\n",
     "TAP_LATENCY = Fraction(3, 2)\n", False,
     ["test_latencies_follow_the_interface_note", "test_latencies_are_referred_to_the_pins", "test_two_adapters_agree"]),
    ("interpolation-at-nominal", ALIGN,
     "        seconds = interval.second + interval.seconds * (x - interval.start) / (interval.end - interval.start)\n",
     "        seconds = interval.second + (x - interval.start) / self.nominal\n", False,
     ["test_times_outside_the_edges_are_held_over", "test_gap_of_several_seconds_is_held_over",
      "test_two_adapters_agree"]),
    ("edge-starts-interval", ALIGN,
     ("from bisect import bisect_left\n", "            interval = self.intervals[max(bisect_left(self.edges, x) - 1, 0)]\n"),
     ("from bisect import bisect_left, bisect_right\n",
      "            interval = self.intervals[max(bisect_right(self.edges, x) - 1, 0)]\n"), False,
     ["test_steady_source", "test_gap_of_several_seconds_is_held_over"]),
    ("wrap-unhandled", ALIGN,
     "                step = (capture - self.captures[-1]) % TIME_SPAN\n",
     "                step = capture - self.captures[-1]\n", False,
     ["test_edges_and_timestamps_across_the_wrap", "test_two_adapters_agree"]),
    ("timestamps-after-first-edge", ALIGN,
     "        return after if after <= last or after - last <= first - before else before\n",
     "        return after\n", False,
     ["test_edges_and_timestamps_across_the_wrap", "test_two_adapters_agree"]),
    ("turn-unchecked", ALIGN,
     "        if self.captures and self.captures[-1] - self.captures[0] >= TIME_SPAN:\n",
     "        if self.captures and self.captures[-1] - self.captures[0] > 2 * TIME_SPAN:\n", False,
     ["test_captures_over_a_whole_turn_are_refused"]),
    ("one-edge-interpolated", ALIGN,
     "        if not self.intervals:\n            return None\n",
     "        if not self.edges:\n            return None\n", False,
     ["test_one_edge_aligns_nothing"]),
    ("extend-from-first-reference", ALIGN,
     "            latest = reference\n",
     "", False,
     ["test_extend_records_from_timebase_and_pps_records"]),
]


# RUN
def planted_tree(plant, folder: Path, tree: Path) -> None:
    name, path, texts, planted_texts, written, _ = plant
    for part in ("model", "tests/model", "tests/cases"):
        source_tree = ROOT if part == "tests/model" else tree
        shutil.copytree(source_tree / part, folder / part, ignore=shutil.ignore_patterns("__pycache__", "*.sv", "*.tsv"))
    source = (folder / path).read_text()
    if isinstance(texts, str):
        texts, planted_texts = (texts,), (planted_texts,)
    for text, planted in zip(texts, planted_texts, strict=True):
        if source.count(text) != 1:
            raise ValueError(f"{name}: the planted text is found {source.count(text)} times in {path}")
        source = source.replace(text, planted)
    (folder / path).write_text(source)
    if written:
        subprocess.run([sys.executable, "-m", "ipd.gen", "--out", "tests/cases"], cwd=folder,
                       env=dict(os.environ, PYTHONPATH=str(folder / "model")), capture_output=True, timeout=600)


def defined_tests(path: str) -> list[str]:
    return re.findall(r"^def (test_\w+)", (ROOT / path).read_text(), re.MULTILINE)


# A plant runs the files that hold its named tests.
def files_of(tests) -> list[str]:
    return [path for path in TESTS if set(tests) & set(defined_tests(path))]


def failed_tests(folder: Path, files: list[str]) -> set[str]:
    run = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "-rfE", *files],
                         cwd=folder, env=dict(os.environ, PYTHONPATH=str(folder / "model")), capture_output=True,
                         text=True, timeout=900)
    summary = run.stdout.strip().splitlines()[-1:] or [""]
    if run.returncode not in (0, 1) or "error" in summary[0]:
        raise RuntimeError(f"pytest exit {run.returncode}: {summary[0]}")
    return {match.group(1) for match in re.finditer(r"^FAILED tests/model/\w+\.py::(\w+)", run.stdout, re.MULTILINE)}


# Every listed test of the files must fail on a plant.
def all_tests() -> set[str]:
    names = []
    for path, words in TESTS.items():
        names += [name for name in defined_tests(path) if words is None or any(word in name for word in words)]
    duplicates = sorted({name for name in names if names.count(name) > 1})
    if duplicates:
        raise ValueError(f"test names used in two files: {', '.join(duplicates)}")
    return set(names)


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="Run each planted model fault against the model tests that its row names.")
    parser.add_argument("--only", help="run the plant of this name alone")
    parser.add_argument("--tree", type=Path, default=ROOT,
                        help="checkout whose model and case files are planted (default this one)")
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
                planted_tree(plant, Path(folder), arguments.tree.resolve())
                files = files_of(expected)
                if not files:
                    raise ValueError(f"no test file holds {', '.join(expected)}")
                failed = failed_tests(Path(folder), files)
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
