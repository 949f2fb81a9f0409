#!/usr/bin/env python3

import argparse
import os
import sys

# OUTCOMES, FATES AND CAUSES, as in tb/top/score.h
DIGEST, NOT_SELECTED, FCS_ERROR, ABORTED, RUNT, SAMPLED = 1, 2, 4, 8, 16, 128
NO_RECORD, RECORDED, DROPPED, RESET_LOSS, OPTIONAL = 0, 1, 3, 4, 5
CAUSES = ["none", "core", "tap", "bridge", "link"]

# COUNTER OFFSETS
BRIDGE_DROPS, DISABLED = 10, 12

FLAG_NAMES = ["IPV6", "TUNNEL1", "TUNNEL2", "FRAGMENT", "NO_IP", "TOO_DEEP", "HDR_TRUNC", "TRUNCATED", "IPLEN_BAD",
              "NO_L4"]
DOMAINS = {0: "core", 1: "time", 2: "bridge"}

# SPACING
# Recorded frames by the gap ahead of them and their preamble, SFD included
SPACINGS = {"standard": lambda gap, preamble: gap >= 12 and preamble == 8,
            "gap8_preamble2": lambda gap, preamble: gap == 8 and preamble == 2,
            "gap8_sfd": lambda gap, preamble: gap == 8 and preamble == 1}

# CARRIER SERVICES
# Bits of bank word 0x007 by the tunnel kind they enable
CARRIER_KINDS = {"pseudowire": 1, "ethernet_ip": 2, "mpls_gre": 4}
ETHERNET_OVER_IP = 143

# SAMPLING
# Word 0x008 of a bank and bit 30 of a rule control word, which the model of release 1.3
# does not read
BANK_THRESHOLD = 0x008
EXEMPT = 1 << 30
THRESHOLD_MAX = 0xFFFFFFFF
SAMPLING_BINS = ("kept", "exempt", "boundary", "sampled_out", "threshold_max", "swap")

# RULE MATCH AND SWAPS
# Matches by the rotor mode at their start, and swap requests refused, by cause
ROTOR_MODES = ("active", "alternating")
SWAP_REFUSALS = {"refused_spacing": "refused.spacing", "refused_pending": "refused.pending",
                 "refused_not_loaded": "refused.not_loaded"}

# PPS
# Counted by the PPS scenarios themselves, each only where the case was reached and checked
PPS_BINS = ["pps.steady", "pps.bounds", "pps.glitch.short", "pps.glitch.outlasting", "pps.phase_jump", "pps.missing", "pps.return",
            "pps.during_drop", "pps.timebase_due", "pps.after_core_reset", "pps.after_time_reset", "pps.limits_write",
            "pps.core_reset_waiting", "pps.two_before_first", "pps.latency"]


# BINS
def all_bins():
    bins = []
    for level in ("outer", "inner"):
        bins += [f"stack.{level}.vlan.{depth}" for depth in (0, 1, 2)]
        bins += [f"stack.{level}.vlan.{tpid}" for tpid in ("8100", "88a8")]
        bins += [f"stack.{level}.mpls.{depth}" for depth in range(5)]
        bins += [f"stack.{level}.{ip}" for ip in ("ipv4.plain", "ipv4.options", "ipv6.plain", "ipv6.hop",
                                                  "ipv6.routing", "ipv6.fragment", "ipv6.destination",
                                                  "ipv6.two_extensions")]
        bins += [f"stack.{level}.{l4}" for l4 in ("tcp", "udp", "icmp", "icmpv6", "other", "fragment")]
    bins.append("stack.inner.ethernet")
    for level in ("first", "second"):
        bins += [f"tunnel.{level}.{kind}" for kind in ("ipip.4", "ipip.41", "gre.plain", "gre.checksum", "gre.key",
                                                       "gre.sequence", "gre.ipv4", "gre.ipv6", "gre.ethernet",
                                                       "vxlan.default", "vxlan.set", "geneve")]
    bins += [f"geneve.type.{kind}" for kind in ("6558", "0800", "86dd", "unknown")] + ["geneve.version"]
    bins += [f"geneve.options.{size}" for size in ("0", "4", "mid", "limit", "past", "max", "cut")]
    bins += ["geneve.port_vxlan", "geneve.disabled"]
    # A control word directly over MPLS on Ethernet starts at byte 38 at most, so a frame
    # that cuts it or its inner Ethernet header is a runt and has no cut bin.
    for level in ("first", "second"):
        bins += [f"tunnel.{level}.{kind}" for kind in CARRIER_KINDS]
    bins += ["carrier.cut.ethernet_ip.first", "carrier.cut.ethernet_ip.second", "carrier.cut.pseudowire.second"]
    bins += [f"carrier.disabled.{kind}" for kind in CARRIER_KINDS]
    bins += [f"carrier.third_level.{kind}" for kind in CARRIER_KINDS]
    bins += ["carrier.nibble1", "carrier.not_ip.pseudowire", "carrier.outer_ip.pseudowire",
             "carrier.outer_ip.ethernet_ip", "carrier.no_control_word"]
    bins += [f"flag.{name}" for name in FLAG_NAMES] + ["flag.none"]
    bins += [f"rotor.{mode}" for mode in ROTOR_MODES] + [f"swap.{outcome}" for outcome in SWAP_REFUSALS.values()]
    bins += ["drop.not_selected", "drop.fcs_error", "drop.aborted", "drop.link_cut", "drop.runt",
             "drop.speed_bridge", "drop.record_fifo", "drop.drop_record", "drop.tap_disabled", "drop.link_loss",
             "drop.reset.core", "drop.reset.tap", "drop.reset.bridge"]
    for domain in ("core", "time", "bridge", "tap"):
        bins += [f"reset.{domain}.{state}" for state in ("alone", "traffic", "capture", "readback", "first_access")]
    bins += [f"spacing.{name}" for name in SPACINGS]
    bins += [f"sampling.{name}" for name in SAMPLING_BINS]
    bins += PPS_BINS
    bins += ["pps.two_adapters", "pps.missed_at_one"]
    return bins


# HEADER STACK
# The model's own walk, with each accepted header noted on the way.
def stack_classes(parser):
    class Stack(parser._Walk):
        def __init__(self, frame, vxlan_port, geneve_port=None, services=0):
            self.calls = []
            self.networks = []
            self.tunnels = []
            self.links = []
            self.labels = {}  # by level, None past the limit
            self.bounds = []  # every bound check: end, within 256, within frame_end
            self.geneve_hits = set()
            self.carrier_hits = set()
            self.unknown_types = set()  # levels whose Ethernet header ended in a type that is not IP or MPLS
            super().__init__(frame, vxlan_port, geneve_port, services)

        def fits(self, offset, size):
            end = offset + size
            self.bounds.append((end, end <= parser.HEADER_LIMIT, end <= self.frame_end))
            return super().fits(offset, size)

        @property
        def network(self):
            return self._network

        @network.setter
        def network(self, value):
            self._network = value
            if value is not None:
                self.networks.append(value)

        def ethernet(self, offset, level):
            self.calls.append(("ethernet", level))
            tags, tpids, position = 0, [], offset + 12
            while position + 2 <= len(self.data) and self.u16(position) in parser.TPIDS and tags <= 2:
                tpids.append(self.u16(position))
                tags += 1
                position += 4
            ethertype = self.u16(position) if position + 2 <= len(self.data) else None
            super().ethernet(offset, level)
            known = (0x0800, 0x86DD, *parser.MPLS_TYPES, *parser.TPIDS)
            if tags <= 2 and position + 2 <= self.frame_end and ethertype not in known:
                self.unknown_types.add(level)
            if tags <= 2 and offset + 14 + 4 * tags <= self.frame_end:
                mpls = self.labels.get(level) if ethertype in parser.MPLS_TYPES else 0
                self.links.append((level, tpids, mpls))

        def mpls(self, offset, level):
            self.calls.append(("mpls", level))
            labels = 0
            while labels < 5 and offset + 4 * labels + 4 <= len(self.data):
                labels += 1
                if self.data[offset + 4 * (labels - 1) + 2] & 1:
                    break
            self.labels[level] = labels if labels <= parser.MPLS_LABELS_MAX else None
            after = offset + 4 * labels
            if (labels <= parser.MPLS_LABELS_MAX and after < min(self.frame_end, parser.HEADER_LIMIT)
                    and self.data[after] >> 4 == 1 and self.services & CARRIER_KINDS["pseudowire"]):
                self.carrier_hits.add("carrier.nibble1")
            super().mpls(offset, level)

        def ipv4(self, offset, level):
            self.calls.append(("ipv4", level))
            super().ipv4(offset, level)

        def ipv6(self, offset, level):
            self.calls.append(("ipv6", level))
            super().ipv6(offset, level)

        def transport(self, offset, protocol, level):
            before, first_bound = len(self.calls), len(self.bounds)
            super().transport(offset, protocol, level)
            inner = [call for call in self.calls[before:] if call[1] == level + 1]
            if protocol == ETHERNET_OVER_IP and self.services & CARRIER_KINDS["ethernet_ip"]:
                self.carrier_tunnel("ethernet_ip", level, bool(inner), self.bounds[first_bound:first_bound + 1])
            if protocol in (4, 41) and inner:
                self.tunnels.append((level, f"ipip.{protocol}"))
            elif protocol == 17 and inner and self.u16(offset + 2) == self.vxlan_port:
                port = "default" if self.vxlan_port == 4789 else "set"
                self.tunnels.append((level, f"vxlan.{port}"))
            if protocol == 17 and self.geneve_port == self.vxlan_port and self.u16(offset + 2) == self.vxlan_port:
                self.geneve_hits.add("geneve.port_vxlan")

        # The options are at the limit when the last inner header ends within 4 bytes of byte
        # 256, so that one more option word would put it past.
        def geneve(self, offset, level):
            before, first_bound = len(self.calls), len(self.bounds)
            first = self.data[offset] if offset < len(self.data) else 0
            taken = super().geneve(offset, level)
            bounds = self.bounds[first_bound:]
            if level == parser.TUNNEL_LEVELS_MAX:
                return taken
            if not taken:
                self.geneve_hits.add("geneve.version" if first >> 6 else "geneve.type.unknown")
                return taken
            if not bounds or not all(bounds[0][1:]):
                return taken
            options = 4 * (first & 0x3F)
            self.geneve_hits.add(f"geneve.type.{self.u16(offset + 2):04x}")
            if options in (0, 4):
                self.geneve_hits.add(f"geneve.options.{options}")
            if options == 252:
                self.geneve_hits.add("geneve.options.max")
            whole = bounds[1] if len(bounds) > 1 else None
            if whole is None:
                return taken
            if not whole[2]:
                self.geneve_hits.add("geneve.options.cut")
            if not whole[1] or not all(within for _, within, _ in bounds[2:]):
                self.geneve_hits.add("geneve.options.past")
            elif whole[2] and all(ended for _, _, ended in bounds[2:]):
                if max(end for end, _, _ in bounds) > parser.HEADER_LIMIT - 4:
                    self.geneve_hits.add("geneve.options.limit")
                elif 8 <= options <= 248:
                    self.geneve_hits.add("geneve.options.mid")
            if any(call[1] == level + 1 for call in self.calls[before:]):
                self.tunnels.append((level, "geneve"))
            return taken

        def gre(self, offset, level):
            before = len(self.calls)
            super().gre(offset, level)
            bits, kind = self.u16(offset), self.u16(offset + 2)
            mpls = kind in parser.MPLS_TYPES and self.services & CARRIER_KINDS["mpls_gre"]
            within = offset + 4 <= min(self.frame_end, parser.HEADER_LIMIT)
            if mpls and level == parser.TUNNEL_LEVELS_MAX and not bits & 0x4007 and within:
                self.carrier_hits.add("carrier.third_level.mpls_gre")
            if not any(call[1] == level + 1 for call in self.calls[before:]):
                return
            fields = [name for bit, name in ((0x8000, "checksum"), (0x2000, "key"), (0x1000, "sequence"))
                      if bits & bit]
            for name in fields or ["plain"]:
                self.tunnels.append((level, f"gre.{name}"))
            if mpls:
                self.tunnels.append((level, "mpls_gre"))
            else:
                payload = {0x0800: "ipv4", 0x86DD: "ipv6", 0x6558: "ethernet"}[kind]
                self.tunnels.append((level, f"gre.{payload}"))

        # A customer frame sent without a control word shows an IP EtherType where the
        # control word step reads the inner source address.
        def pseudowire(self, offset, level):
            before, first_bound = len(self.calls), len(self.bounds)
            super().pseudowire(offset, level)
            inner = any(call[1] == level + 1 for call in self.calls[before:])
            self.carrier_tunnel("pseudowire", level, inner, self.bounds[first_bound:first_bound + 1])
            if inner and self.u16(offset + 12) in (0x0800, 0x86DD):
                self.carrier_hits.add("carrier.no_control_word")
                self.unknown_types.discard(level + 1)

        # The first bound checked is the one of the tunnel header with its inner Ethernet header.
        def carrier_tunnel(self, kind, level, inner, bounds):
            if level == parser.TUNNEL_LEVELS_MAX:
                self.carrier_hits.add(f"carrier.third_level.{kind}")
            elif inner:
                self.tunnels.append((level, kind))
            elif bounds and bounds[0][1] and not bounds[0][2]:
                self.carrier_hits.add(f"carrier.cut.{kind}.{'first' if level == 0 else 'second'}")

    return Stack


def classify(parser, stack, frame, vxlan_port, geneve_port, services=0):
    walk = stack(frame, vxlan_port, geneve_port, services)
    walk.ethernet(0, 0)
    hits = set(walk.geneve_hits) | walk.carrier_hits
    name = lambda level: "outer" if level == 0 else "inner"

    for level, tpids, mpls in walk.links:
        hits.add(f"stack.{name(level)}.vlan.{len(tpids)}")
        hits.update(f"stack.{name(level)}.vlan.{tpid:04x}" for tpid in tpids)
        if mpls is not None:
            hits.add(f"stack.{name(level)}.mpls.{mpls}")
        if level > 0:
            hits.add("stack.inner.ethernet")

    extension_names = {2: "hop", 3: "routing", 4: "fragment", 5: "destination"}
    for network in walk.networks:
        prefix = f"stack.{name(network.level)}"
        if network.version == 4:
            hits.add(f"{prefix}.ipv4.{'options' if network.segments[0][1] > 20 else 'plain'}")
        else:
            extensions = [extension_names[kind] for kind, _ in network.segments[1:] if kind in extension_names]
            hits.update(f"{prefix}.ipv6.{kind}" for kind in extensions or ["plain"])
            if len(extensions) == 2:
                hits.add(f"{prefix}.ipv6.two_extensions")
        if network.fragment:
            hits.add(f"{prefix}.fragment")
        elif network.transport is not None:
            kind = {6: "tcp", 7: "udp", 8: "icmp", 9: "icmpv6"}[network.transport[0]]
            hits.add(f"{prefix}.{kind}")
        elif network.protocol not in (4, 41, 47, 6, 17, 1, 58) and not walk.flags >> parser.FLAG_TOO_DEEP & 1:
            if network.protocol != ETHERNET_OVER_IP or not services & CARRIER_KINDS["ethernet_ip"]:
                hits.add(f"{prefix}.other")

    for level, kind in walk.tunnels:
        hits.add(f"tunnel.{'first' if level == 0 else 'second'}.{kind}")

    # A customer frame that is not IP, decapsulated by a carrier service, is digested
    # from the outer IP header where there is one, and as not IP after its own EtherType
    # where there is none.
    for level, kind in walk.tunnels:
        if kind in ("pseudowire", "ethernet_ip") and level + 1 in walk.unknown_types:
            if walk.network is None and kind == "pseudowire":
                hits.add("carrier.not_ip.pseudowire")
            elif walk.network is not None and walk.network.level <= level:
                hits.add(f"carrier.outer_ip.{kind}")
    return hits


# SUMMARIES
class Unparsed(Exception):
    pass


def read_summary(path):
    if not os.path.exists(path):
        raise Unparsed(f"{path}: missing")
    summary = {"suites": {}, "contents": {}, "frames": [], "resets": [], "counters": {}, "records": None,
               "spacing": [], "bins": {}}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("scenario ") or lines[-1] != "end":
        raise Unparsed(f"{path}: no header line or no end line, so the file is cut short")
    for number, line in enumerate(lines, start=1):
        fields = line.split()
        try:
            tag = fields[0]
            if tag == "scenario":
                values = dict(zip(fields[2::2], fields[3::2]))
                summary["name"] = fields[1]
                summary["finished"] = int(values["finished"])
                summary["errors"] = int(values["errors"])
            elif tag == "suite" and len(fields) == 4:
                summary["suites"][int(fields[1])] = (fields[2], fields[3])
            elif tag == "content" and len(fields) == 3:
                summary["contents"][int(fields[1])] = fields[2]
            elif tag == "frame" and len(fields) == 11:
                numbers = [int(value) for value in fields[1:9]]
                summary["frames"].append(numbers + [int(fields[9], 16), int(fields[10])])
            elif tag == "reset" and len(fields) == 8:
                summary["resets"].append((int(fields[1], 16), fields[2].split(","), int(fields[5])))
            elif tag == "rotor" and len(fields) == 3 and fields[1] in ROTOR_MODES:
                summary.setdefault("rotor", {})[fields[1]] = int(fields[2])
            elif tag == "swap" and len(fields) == 3 and fields[1] in ("accepted", *SWAP_REFUSALS):
                summary.setdefault("swap", {})[fields[1]] = int(fields[2])
            elif tag == "counters" and len(fields) == 18:
                summary["counters"][int(fields[1])] = [int(value) for value in fields[2:]]
            elif tag == "records" and len(fields) == 5:
                summary["records"] = [int(value) for value in fields[1:]]
            elif tag == "spacing" and len(fields) == 5:
                summary["spacing"].append([int(value) for value in fields[1:]])
            elif tag == "bin" and len(fields) == 3 and fields[1] in ALL_BINS:
                summary["bins"][fields[1]] = summary["bins"].get(fields[1], 0) + int(fields[2])
            elif tag != "end":
                raise ValueError
        except (ValueError, IndexError, KeyError):
            raise Unparsed(f"{path}:{number}: unparsed line {line[:80]!r}") from None
    if summary["records"] is None:
        raise Unparsed(f"{path}: no records line")
    return summary


def read_manifest(log, wanted):
    path = os.path.join(log, "run.txt")
    if not os.path.exists(path):
        raise Unparsed(f"{path}: missing, so there is no run of this set to report")
    verdicts = {}
    with open(path) as handle:
        for number, line in enumerate(handle.read().splitlines(), start=1):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "set":
                if fields[1] != wanted:
                    raise Unparsed(f"{path}: a run of the {fields[1]} set, not of the {wanted} set")
                continue
            if len(fields) != 3 or fields[0] != "scenario" or fields[2] not in ("PASS", "FAIL"):
                raise Unparsed(f"{path}:{number}: unparsed line {line!r}")
            verdicts[fields[1]] = fields[2] == "PASS"
    if not verdicts:
        raise Unparsed(f"{path}: no scenario")
    return verdicts


# COUNTING
class Counter:
    def __init__(self, model, data):
        sys.path.insert(0, model)
        from ipd import cases, config, parser, record
        self.parser = parser
        self.record = record
        self.stack = stack_classes(parser)
        self.cases = cases
        self.config = config
        self.data = data
        self.suites = {}
        self.banks = {}
        self.classes = {}
        self.highs = {}

    # The threshold and the exemption bits are taken out before the model reads the bank.
    def bank(self, content):
        if content not in self.banks:
            path = os.path.join(self.data, content + ".bank")
            with open(path, encoding="ascii") as handle:
                lines = [line for line in handle.read().splitlines() if not line.startswith("#")]
            try:
                words = [int(line, 16) for line in lines]
            except ValueError:
                raise Unparsed(f"{path}: a line is not a hex word") from None
            if len(words) != self.config.BANK_WORDS:
                raise Unparsed(f"{path}: {len(words)} words")
            threshold = words[BANK_THRESHOLD]
            words[BANK_THRESHOLD] = 0
            for rule in range(self.config.RULES):
                words[self.config.BANK_RULES + self.config.RULE_WORDS * rule + self.config.RULE_CONTROL_WORD] &= ~EXEMPT
            self.banks[content] = (self.config.bank_from_words(words), threshold)
        return self.banks[content]

    def port(self, content):
        bank, _ = self.bank(content)
        return (bank.vxlan_port, bank.geneve, bank.services)

    # Bits 63:32 of the digest of a frame on a bank
    def high(self, path, index, content):
        key = (path, index, content)
        if key not in self.highs:
            self.highs[key] = self.record.digest(self.frame(path, index), self.bank(content)[0]).hash >> 32
        return self.highs[key]

    def frame(self, path, index):
        if path not in self.suites:
            self.suites[path] = self.cases.read_frames(path)
        frames = self.suites[path]
        if not 0 <= index < len(frames):
            raise Unparsed(f"{path}: no frame {index}")
        return frames[index].frame

    # A frame on a bank with GENEVE off counts as disabled GENEVE where the IANA port would
    # decapsulate it, and a frame on a bank with a carrier service off counts as that service
    # disabled where the service would decapsulate it.
    def stack_hits(self, path, index, ports):
        key = (path, index, ports)
        if key not in self.classes:
            vxlan_port, geneve_port, services = ports
            frame = self.frame(path, index)
            hits = classify(self.parser, self.stack, frame, vxlan_port, geneve_port, services)
            if geneve_port is None:
                enabled = classify(self.parser, self.stack, frame, vxlan_port, self.config.GENEVE_PORT, services)
                if any(name.endswith(".geneve") for name in enabled):
                    hits.add("geneve.disabled")
            for kind, bit in CARRIER_KINDS.items():
                if services & bit:
                    continue
                enabled = classify(self.parser, self.stack, frame, vxlan_port, geneve_port, services | bit)
                if any(name.endswith("." + kind) and name.startswith("tunnel.") for name in enabled):
                    hits.add(f"carrier.disabled.{kind}")
            self.classes[key] = hits
        return self.classes[key]

    def count(self, summary, hits):
        def add(name, amount=1):
            hits[name] = hits.get(name, 0) + amount

        for suite, index, allowed, fate, cause, flags, content, cut, taps, count in summary["frames"]:
            if suite not in summary["suites"]:
                raise Unparsed(f"{summary['name']}: frame of unknown suite {suite}")
            path = summary["suites"][suite][1]

            # DIGESTED FRAMES
            if fate == RECORDED:
                content_name = summary["contents"].get(content)
                if content_name is None:
                    raise Unparsed(f"{summary['name']}: record of unknown content {content}")
                for name in self.stack_hits(path, index, self.port(content_name)):
                    add(name, count)
                for bit, name in enumerate(FLAG_NAMES):
                    if flags >> bit & 1:
                        add(f"flag.{name}", count)
                if flags == 0:
                    add("flag.none", count)

                # A record below the threshold of its bank was kept by an exemption.
                threshold = self.bank(content_name)[1]
                if threshold:
                    high = self.high(path, index, content_name)
                    add("sampling.kept" if high >= threshold else "sampling.exempt", count)
                    if high == threshold:
                        add("sampling.boundary", count)
                    if threshold == THRESHOLD_MAX:
                        add("sampling.threshold_max", count)

            # FRAMES AND RECORDS NOT DELIVERED
            elif fate == DROPPED:
                add("drop.record_fifo", count)
            # A frame lost at the intake and a record flushed later look the same from outside.
            elif fate in (RESET_LOSS, OPTIONAL) and CAUSES[cause] in ("core", "tap", "bridge"):
                add(f"drop.reset.{CAUSES[cause]}", count)
            elif fate == OPTIONAL and CAUSES[cause] == "link":
                add("drop.link_loss", count)
            elif fate == NO_RECORD:
                if allowed == SAMPLED:
                    add("sampling.sampled_out", count)
                elif allowed == NOT_SELECTED:
                    add("drop.not_selected", count)
                elif allowed == FCS_ERROR:
                    add("drop.fcs_error", count)
                elif allowed == ABORTED:
                    add("drop.aborted", count)
                elif cut and allowed & ABORTED:
                    add("drop.link_cut", count)
                elif allowed & RUNT and not cut:
                    add("drop.runt", count)

            # A frame at a swap that changes whether it is sampled
            if allowed & (DIGEST | SAMPLED) == DIGEST | SAMPLED:
                add("sampling.swap", count)

        # RULE MATCH AND SWAPS
        for mode, count in summary.get("rotor", {}).items():
            add(f"rotor.{mode}", count)
        for outcome, count in summary.get("swap", {}).items():
            if outcome in SWAP_REFUSALS:
                add(f"swap.{SWAP_REFUSALS[outcome]}", count)

        # COUNTERS AND DROP RECORDS
        counters = summary["counters"].values()
        add("drop.speed_bridge", sum(values[BRIDGE_DROPS] for values in counters))
        add("drop.tap_disabled", sum(values[DISABLED] for values in counters))
        add("drop.drop_record", summary["records"][2])

        # GAPS AND PREAMBLES
        for gap, preamble, sent, recorded in summary["spacing"]:
            for name, matches in SPACINGS.items():
                if matches(gap, preamble):
                    add(f"spacing.{name}", recorded)

        # BINS COUNTED BY THE SCENARIOS
        for name, count in summary["bins"].items():
            add(name, count)

        # RESETS
        for bits, states, answered in summary["resets"]:
            domains = [name for bit, name in DOMAINS.items() if bits >> bit & 1] + (["tap"] if bits & 0xFF00 else [])
            if len(domains) != 1 or (domains == ["tap"] and bin(bits >> 8).count("1") != 1):
                continue
            domain = domains[0]
            add(f"reset.{domain}.alone")
            if answered:
                add(f"reset.{domain}.first_access")
            for state in states:
                if f"reset.{domain}.{state}" in ALL_BINS:
                    add(f"reset.{domain}.{state}")


ALL_BINS = all_bins()


def read_holes(path):
    holes = {}
    with open(path) as handle:
        for number, line in enumerate(handle.read().splitlines(), start=1):
            fields = line.split(None, 2)
            if len(fields) != 3 or fields[0] not in ALL_BINS or not set(fields[1].split(",")) <= {"short", "long"}:
                raise Unparsed(f"{path}:{number}: not a line of bin, sets and reason: {line!r}")
            if fields[0] in holes:
                raise Unparsed(f"{path}:{number}: {fields[0]} is listed twice")
            holes[fields[0]] = (set(fields[1].split(",")), fields[2])
    return holes


def main():
    parser = argparse.ArgumentParser(description="Functional coverage of testbench sets, from the summaries that "
                                                 "each scenario writes next to its log.")
    parser.add_argument("--set", action="append", required=True, metavar="NAME=LOG",
                        help="a set and its log folder, for example short=build/tb/short (repeatable)")
    parser.add_argument("--model", required=True, help="folder holding the ipd package")
    parser.add_argument("--data", required=True, help="folder holding the bank files of the run")
    parser.add_argument("--holes", required=True, help="known holes: bin, sets and reason on each line")
    args = parser.parse_args()

    errors = []
    try:
        holes = read_holes(args.holes)
    except (OSError, Unparsed) as error:
        print(f"ERROR {error}")
        return 1
    counter = Counter(args.model, args.data)

    sets = []
    for text in args.set:
        name, _, log = text.partition("=")
        if name not in ("short", "long") or not log:
            print(f"ERROR --set {text}: expected short=FOLDER or long=FOLDER")
            return 1
        hits = {}
        try:
            verdicts = read_manifest(log, name)
            for scenario, passed in sorted(verdicts.items()):
                summary = read_summary(os.path.join(log, scenario + ".functional"))
                if not passed or summary["errors"] or not summary["finished"]:
                    errors.append(f"{name}: scenario {scenario} failed, so nothing it reached is counted")
                    continue
                counter.count(summary, hits)
        except (OSError, ValueError, Unparsed) as error:
            errors.append(f"{name}: {error}")
            hits = None
        sets.append((name, hits))

    # TABLE
    width = max(len(name) for name in ALL_BINS)
    print(f"{'bin':<{width}} " + " ".join(f"{name:>9}" for name, _ in sets))
    for name in ALL_BINS:
        row = " ".join(f"{'-' if hits is None else hits.get(name, 0):>9}" for _, hits in sets)
        print(f"{name:<{width}} {row}")

    # HOLES
    for set_name, hits in sets:
        if hits is None:
            continue
        empty = [name for name in ALL_BINS if not hits.get(name)]
        print(f"\n{set_name}: {len(ALL_BINS) - len(empty)} of {len(ALL_BINS)} bins hit, {len(empty)} empty")
        for name in empty:
            if name in holes and set_name in holes[name][0]:
                print(f"  hole {name}: {holes[name][1]}")
            else:
                print(f"  EMPTY {name}")
                errors.append(f"{set_name}: bin {name} is empty and not a known hole")
        for name, (listed, _) in sorted(holes.items()):
            if set_name in listed and hits.get(name):
                print(f"  note {name} is listed as a hole of {set_name} but was hit {hits[name]} times")

    for error in errors:
        print(f"ERROR {error}")
    print(f"{'FAIL' if errors else 'PASS'} functional coverage of {', '.join(name for name, _ in sets)}: "
          f"{len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
