#!/usr/bin/env python3
import argparse
import fnmatch
import functools
import math
import re
import sys

# LINE
BYTE_NS = 8
CORE_NS = 20
STANDARD_GAP = 12
STANDARD_PREAMBLE = 8
SHORTEST = 64
LONGEST_FRAME = 1518
LENGTH_LIMIT = 16383  # END length saturates here
FCS = 4
TAPS = 8

CASES = (
    ("standard", STANDARD_GAP, STANDARD_PREAMBLE),
    ("gap 8, preamble 2", 8, 2),
    ("gap 8, SFD alone", 8, 1),
)

# SPEED BRIDGE (rtl/tap/speed_bridge.sv, FRAME_WORDS_MAX of rtl/pkg/ipd_pkg.sv)
FIFO_WORDS = 2048
ADMIT_WORDS = 130
DATA_WORDS_MAX = 128  # the first 512 bytes of a frame go on to the engine

# PARSE LIMITS (rtl/engine/engine_parser.sv)
HEADER_LIMIT = 256    # room_limit starts at 246 from offset 10
FIRST_OFFSET = 10     # the first view word holds the outer EtherType in its low half
MAX_TAGS = 2
MAX_LABELS = 4
MAX_EXTENSIONS = 2
MAX_LEVEL = 2
PREFIX = 256          # P, bounded by PREFIX_MAX of the model

# STAGE CYCLES
# Intake (digest_engine): START, the data words and END are taken one a cycle, a START
# only while a slot is free. The frame joins the parse queue at END and can start the
# parse on the next cycle.
#
# Parser (engine_parser): start, the SRAM read, the ahead stage and the view stage come
# before the first step, and RESOLVE and PREFIX after the last, so done rises walk + 6
# cycles after start. STEP_DONE returns to STEP_IDLE on the cycle that takes the result,
# so the next start can follow a cycle later.
PARSE_TO_DONE = 6

# Rule match (rule_match, rule_table): the broadcast reaches rule match one rule a cycle,
# and a match counts the rules of its bank from the cycle after its start. Done rises the
# cycle after the 16th, and the next match can start the cycle after done.
#
# In releases 1.0 and 1.1 the rotor sends both banks in turn, 32 entries. A match starts
# only on the cycle before the last rule of the other bank reaches rule match, once per
# rotation, so done rises 18 cycles after the start. It cannot start while the previous
# frame's hit waits for its record. From release 1.2 the rotor sends the active bank alone
# while no swap is pending, and a match starts at any entry, so done rises 17 cycles after
# the start. The hit waits in one of two entries that the record steps read in frame
# order, and a match starts only while an entry is free. While a swap is pending the
# rotor alternates 16 entries of each bank, and a match that does not start on rule 0 of
# its bank sees the rest of its rules after the 16 of the other bank.
ROTATION = 32
BLOCK = 16
MATCH_TO_DONE = 18   # releases 1.0 and 1.1

# Gather and digest (engine_gather, digest_core): the job is loaded on the cycle of done
# and taken by the gather on the next, once the previous record has left. The gather
# fetches one word a cycle, one more than it sends because the rotation reads ahead, and
# the slot is free on the cycle after the last fetch. Two SipRounds per 8-byte block keep
# the pace of the words. The length byte goes into the last block, so a string of a whole
# number of blocks needs one more. After the last block come four finalization rounds,
# REPORT, done and result_valid. The record step takes the result, and the gather takes
# its next job a cycle later.
ROUNDS_PER_BLOCK = 2
GATHER_FIXED = 11
RECORD_STEP = 2
SLOTS = 2

# SWAP (rtl/host/registers.sv, rtl/digest/record_merge.sv)
# The record leaves the record register for the merge, the busy flag of its bank drops,
# the register unit samples it and clears swap_pending, one cycle each after the record
# step. The rotor then finishes the block that it is sending, at most 16 entries, and an
# entry reaches rule match three cycles after the rotor picks it.
#
# The merge grants one record a cycle in round robin, so the record can wait in the record
# register before it leaves. From release 1.4 ten requesters share it (taps 0 to 7, the
# timebase record and the PPS record), and after a drop record the round restarts at the
# timebase. A record of tap 7 then waits for the drop record, a timebase record, a PPS
# record and taps 0 to 6, 10 cycles. The earlier designs keep the 7 cycles that their
# figures were derived with, although their nine requesters give 8.
SWAP_SETTLE = 8
BUSY_LAG = 4
MERGE_WAIT = {"1.0": 7, "1.1": 7, "1.2": 7, "1.4": 10}
ROTOR_LAG = BLOCK + 3
SWAP_SPACING = {"1.0": 0, "1.1": 0, "1.2": 8192, "1.4": 8192}

# HOST LINK (rtl/host/host_port.sv, interface note "Host link")
LINK_MB_S = 300            # assumed
HOST_STALL_US = 80         # assumed
RECORD_WORDS = 5
RECORDS_PER_MESSAGE = 16
TRACE_MESSAGE_WORDS = 66   # header, address word and 64 trace words
CAPTURE_WORDS = 8400896    # ring and SDRAM, the whole readback
RELEASES = {
    # records messages in a row before a waiting response or trace message, record FIFO entries
    "1.0": (4, 1024),
    "1.1": (4, 1024),
    "1.2": (16, 2048),
    "1.4": (16, 2048),
}
DROP_RESUME = 512


def line_cycles(length, gap=STANDARD_GAP, preamble=STANDARD_PREAMBLE):
    return (length + gap + preamble) * BYTE_NS / CORE_NS


def frame_words(length):
    return min(math.ceil(length / 4), DATA_WORDS_MAX) + 2


def gather_cycles(string):
    return ROUNDS_PER_BLOCK * math.ceil((string + 1) / 8) + GATHER_FIXED


# WALK
# Each function gives, for the headers from one point on, every end of the header stack
# with the most parser steps that reach it and one stack that takes them. A step is one
# cycle of the walk. Steps follow the step machine of engine_parser: one view word a step,
# except that a tunnel step which turns the view alignment moves by 2 or 6 bytes and is
# followed by skip steps.
#
# The step that ends a walk on a failed check or a count limit is a walk step too. After
# any header that the walk goes on from, the next step can fail, so a stack that ends at
# byte x can take one step more at x. Behind GENEVE options nothing checks the inner
# Ethernet header before its EtherType step, so the skips run to that step even when the
# frame ends with the options.

GENEVE = "GENEVE"
PSEUDOWIRE = "pseudowire"
ETHERNET_OVER_IP = "Ethernet over IP"
MPLS_OVER_GRE = "MPLS over GRE"
CARRIER = (PSEUDOWIRE, ETHERNET_OVER_IP, MPLS_OVER_GRE)
KINDS = {
    "1.0": frozenset(),
    "1.2": frozenset({GENEVE}),
    "1.3": frozenset({GENEVE} | set(CARRIER)),
}


def merge(target, source, steps=0, headers=()):
    """Keeps the most steps for each end, and of equal walks the stack of fewest headers."""
    for end, (count, stack) in source.items():
        if end not in target or (count + steps, -len(headers + stack)) > (target[end][0], -len(target[end][1])):
            target[end] = (count + steps, headers + stack)
    return target


def ending(target, end, steps, headers, need):
    """A walk that ends here. It counts only once the stack holds the tunnel asked for."""
    if need is None:
        merge(target, {end: (steps, headers)})
    return target


def met(need, kind, level):
    return None if need == (kind, level) else need


def skips_after_turn(offset, aligned_two, aligned_zero):
    return aligned_two if offset % 4 == 2 else aligned_zero


@functools.lru_cache(maxsize=None)
def ethertype_word(offset, level, tags, kinds, need):
    """STEP_TYPE at a view word whose low half is the EtherType, checked by the header before."""
    result = {}
    if offset + 4 > HEADER_LIMIT:
        return result
    ending(result, offset + 4, 1, ("other type",), need)  # also a third or cut tag
    if tags < MAX_TAGS:
        merge(result, ethertype_word(offset + 4, level, tags + 1, kinds, need), 1, ("tag",))
    merge(result, ip_header(offset + 4, level, kinds, need), 1)
    merge(result, mpls_label(offset + 4, level, 0, kinds, need), 1)
    return result


@functools.lru_cache(maxsize=None)
def mpls_label(offset, level, labels, kinds, need):
    result = {}
    if offset > HEADER_LIMIT:
        return result
    ending(result, offset, 1, ("fifth or cut label",), need)
    if labels >= MAX_LABELS or offset + 4 > HEADER_LIMIT:
        return result
    merge(result, mpls_label(offset + 4, level, labels + 1, kinds, need), 1, ("label",))
    merge(result, ip_header(offset + 4, level, kinds, need), 1, ("label",))
    if PSEUDOWIRE in kinds and level < MAX_LEVEL:
        merge(result, control_word(offset + 4, level, kinds, need), 1, ("label",))
    return result


@functools.lru_cache(maxsize=None)
def control_word(offset, level, kinds, need):
    """The nibble step reads the control word, checks it with the 14 bytes of the inner
    Ethernet header and turns the view. A failed check is the failed IP step."""
    result = {}
    if offset + 18 > HEADER_LIMIT:
        return result
    steps = 1 + skips_after_turn(offset, 2, 3)
    inner = ethertype_word(offset + 14, level + 1, 0, kinds, met(need, PSEUDOWIRE, level + 1))
    return merge(result, inner, steps, ("control word", "Ethernet"))


@functools.lru_cache(maxsize=None)
def ip_header(offset, level, kinds, need):
    """STEP_IP and the words of the IPv4 or IPv6 header, one a step."""
    result = {}
    if offset > HEADER_LIMIT:
        return result
    ending(result, offset, 1, ("cut or refused IP header",), need)
    for ihl in range(5, 16):
        if offset + 4 * ihl <= HEADER_LIMIT:
            merge(result, after_ip(offset + 4 * ihl, level, 0, False, kinds, need), ihl,
                  ("IPv4" if ihl == 5 else "IPv4 with %d option bytes" % (4 * ihl - 20),))
    if offset + 40 <= HEADER_LIMIT:
        merge(result, after_ip(offset + 40, level, 0, True, kinds, need), 10, ("IPv6",))
    return result


@functools.lru_cache(maxsize=None)
def after_ip(offset, level, extensions, six, kinds, need):
    """The dispatch at the last word of an IP or extension header takes no step of its own."""
    result = {}
    ending(result, offset, 0, ("other protocol",), need)  # also a third extension header
    if six and extensions < MAX_EXTENSIONS:
        ending(result, offset, 1, ("cut extension header",), need)
        for size in range(8, HEADER_LIMIT - offset + 1, 8):
            merge(result, after_ip(offset + size, level, extensions + 1, True, kinds, need), size // 4,
                  ("%d-byte extension" % size,))
    merge(result, transport(offset, level, kinds, need))
    if level < MAX_LEVEL:
        merge(result, ip_header(offset, level + 1, kinds, need))
        if ETHERNET_OVER_IP in kinds:
            merge(result, ethernet_over_ip(offset, level, kinds, need))
    return result


@functools.lru_cache(maxsize=None)
def ethernet_over_ip(offset, level, kinds, need):
    """Protocol 143: the transport step at the inner Ethernet header checks its 14 bytes and
    turns the view. A failed check is the failed transport step."""
    result = {}
    if offset + 14 > HEADER_LIMIT:
        return result
    steps = 1 + skips_after_turn(offset, 1, 2)
    inner = ethertype_word(offset + 10, level + 1, 0, kinds, met(need, ETHERNET_OVER_IP, level + 1))
    return merge(result, inner, steps, ("protocol 143", "Ethernet"))


@functools.lru_cache(maxsize=None)
def transport(offset, level, kinds, need):
    result = {}
    if offset > HEADER_LIMIT:
        return result
    two = offset % 4 == 2

    # a cut header, a refused GRE header, or a tunnel at the third level
    ending(result, offset, 1, ("cut or refused transport header",), need)

    # TCP: STEP_TRANSPORT and words 1 to 3, whatever the options
    for words in range(5, 16):
        if offset + 4 * words <= HEADER_LIMIT:
            ending(result, offset + 4 * words, 4, ("TCP",), need)

    # UDP, ICMP and ICMPv6 end on their first word
    if offset + 8 <= HEADER_LIMIT:
        ending(result, offset + 8, 1, ("UDP",), need)
    if level >= MAX_LEVEL:
        return result

    # VXLAN: the UDP step turns the view, and skips reach the inner EtherType word
    merge(result, ethertype_word(offset + 26, level + 1, 0, kinds, need), 1 + (5 if two else 6),
          ("UDP", "VXLAN", "Ethernet"))

    # GRE with 0, 1, 2 or 3 optional words, then skips to the inner header
    for size in (4, 8, 12, 16):
        gre = ("GRE" if size == 4 else "GRE with %d optional bytes" % (size - 4),)
        merge(result, ip_header(offset + size, level + 1, kinds, need), size // 4, gre)
        merge(result, ethertype_word(offset + size + 10, level + 1, 0, kinds, need),
              1 + size // 4 + (1 if two else 2), gre + ("Ethernet",))
        if MPLS_OVER_GRE in kinds and offset + size <= HEADER_LIMIT:
            merge(result, mpls_label(offset + size, level + 1, 0, kinds, met(need, MPLS_OVER_GRE, level + 1)),
                  size // 4, gre)

    # GENEVE: UDP, a skip, the fixed part and the options one word a step. A refused header
    # leaves the UDP header as the transport.
    if GENEVE in kinds and offset + 16 <= HEADER_LIMIT:
        ending(result, offset + 16, 3, ("UDP", "refused GENEVE"), need)
        for options in range(0, 253, 4):
            end = offset + 16 + options
            if end > HEADER_LIMIT:
                break
            geneve = ("UDP", "GENEVE" if options == 0 else "GENEVE with %d option bytes" % options)
            merge(result, ip_header(end, level + 1, kinds, need), 4 + options // 4, geneve)
            steps = 1 + (5 if two else 6) + options // 4
            merge(result, ethertype_word(end + 10, level + 1, 0, kinds, need), steps, geneve + ("Ethernet",))
            ending(result, end, steps + 1, geneve + ("cut Ethernet",), need)
    return result


def walk_ends(kinds, need=None):
    """Most steps and one stack for every end of a header stack."""
    return merge({}, ethertype_word(FIRST_OFFSET, 0, 0, kinds, need), 0, ("Ethernet",))


@functools.lru_cache(maxsize=None)
def longest_stacks(kinds, need=None):
    """Most steps, and a stack that takes them, for a header stack that ends at or before
    each byte. A length that no stack of the kind asked for reaches holds (0, None)."""
    ends = walk_ends(kinds, need)
    best, running = [], (0, None)
    for end in range(HEADER_LIMIT + 1):
        if end in ends and ends[end][0] > running[0]:
            running = ends[end]
        best.append(running)
    return best


def longest_walks(kinds):
    return [steps for steps, _ in longest_stacks(kinds)]


# DESIGNS
# "1.0" releases the parser only when its match starts. "1.1" copies the parse result into
# a hold register for rule match and releases the parser when it is done. Rule match
# compares against that register, so the next key is loaded when the match before it is
# done. "1.2" broadcasts the active bank alone, starts a match at any entry and keeps the
# hit beside the frame's slot. "1.4" has the engine of 1.2 and the merge of ten requesters.
DESIGNS = ("1.4", "1.2", "1.1", "1.0")
ACTIVE_BANK = ("1.2", "1.4")
FRAMES = 400


def stages(length, walk, string, design, alternating=False):
    """Cycles a frame that each stage needs alone under a backlog, without waits."""
    words = math.ceil(string / 4)
    parser = walk + PARSE_TO_DONE + 1
    if design == "1.0":
        parser = math.ceil(parser / ROTATION) * ROTATION
    steady = design in ACTIVE_BANK and not alternating
    return {
        "intake": frame_words(length),
        "parser": parser,
        "match": match_done(0) + 1 if steady else ROTATION,
        "gather": gather_cycles(string) + RECORD_STEP,
        "slots": (frame_words(length) + walk + PARSE_TO_DONE + words + 3) / SLOTS,
    }


def match_done(start, phase=0, alternating=False):
    """Cycle of done for a match of release 1.2 that starts at a given cycle."""
    position = start + 1 - phase
    block, index = divmod(position, BLOCK)
    if not alternating or block % 2 == 0 and index == 0:
        last = position + BLOCK - 1
    elif block % 2 == 0:
        last = (block + 2) * BLOCK + index - 1
    else:
        last = (block + 2) * BLOCK - 1
    return last + phase + 1


def step_frames(length, walk, string, design, phase=0, alternating=False):
    """Start and end cycles of every stage for frames of one length under a backlog.

    A slot is refilled only after the gather has read it, and the gather starts only
    after the previous record has left. Up to release 1.1 that record waits for a match
    that starts at the rotation, and the next match waits for that record.
    """
    words = math.ceil(string / 4)
    fill = frame_words(length)
    gather = gather_cycles(string)
    never = -10 ** 9
    started, ended, taken, matched, finished, gathered, freed, recorded = (
        [never] * FRAMES for _ in range(8))
    for n in range(FRAMES):
        first = n == 0
        started[n] = max(0 if first else ended[n - 1] + 1, freed[n - 2] if n >= 2 else 0)
        ended[n] = started[n] + fill - 1
        parse = max(ended[n] + 1, 0 if first else taken[n - 1] + 1)
        done = parse + walk + PARSE_TO_DONE
        job = max(done, 0 if first else gathered[n - 1] + 2)
        previous_record = 0 if first else recorded[n - 1] + 1
        previous_match = 0 if first else finished[n - 1] + 1

        if design == "1.0":
            ready = max(done, previous_record, previous_match)
            matched[n] = ready + (phase - ready) % ROTATION
            taken[n] = max(job, matched[n])
            finished[n] = matched[n] + MATCH_TO_DONE
        elif design == "1.1":
            held = max(done, 0 if first else finished[n - 1])
            ready = max(held + 1, previous_record, previous_match)
            matched[n] = ready + (phase - ready) % ROTATION
            taken[n] = max(job, held)
            finished[n] = matched[n] + MATCH_TO_DONE
        else:
            held = max(done, 0 if first else finished[n - 1])
            matched[n] = max(held + 1, previous_match, recorded[n - 2] + 1 if n >= 2 else 0)
            taken[n] = max(job, held)
            finished[n] = match_done(matched[n], phase, alternating)

        gathered[n] = max(job + 1, previous_record)
        freed[n] = gathered[n] + words + 2
        recorded[n] = max(gathered[n] + 1 + gather, finished[n] + 1)
    return started, matched, recorded


def slope(times):
    """Cycles a frame fitted through the start of every frame. The stages settle into a
    pattern of a few frames (73 and 121 cycles at 256 bytes in release 1.1), and a rate
    taken from the first and last start alone would be off by part of a pattern."""
    count = len(times)
    mean_index = (count - 1) / 2
    mean_time = sum(times) / count
    spread = sum((index - mean_index) ** 2 for index in range(count))
    return sum((index - mean_index) * (time - mean_time) for index, time in enumerate(times)) / spread


def phases(design, alternating):
    if design in ACTIVE_BANK and not alternating:
        return (0,)
    return range(0, ROTATION, 8)


@functools.lru_cache(maxsize=None)
def simulate(length, walk, string, design, alternating=False):
    """Engine cycles a frame at the worst rotation phase, fitted over the frames after the
    first fifth. For release 1.2 also the fewest cycles that a match waits beyond the free
    hit entry, the record step of the frame two ahead."""
    worst, slack = 0.0, None
    for phase in phases(design, alternating):
        started, matched, recorded = step_frames(length, walk, string, design, phase, alternating)
        worst = max(worst, slope(started[FRAMES // 5:]))
        if design in ACTIVE_BANK:
            least = min(matched[n] - recorded[n - 2] - 1 for n in range(2, FRAMES))
            slack = least if slack is None else min(slack, least)
    return round(worst, 4), slack


def engine_cycles(length, walk, string, design, alternating=False):
    return simulate(length, walk, string, design, alternating)[0]


def string_bytes(length):
    """Longest digested string: the IP header at byte 14, headers to byte 256 and P bytes."""
    header = min(HEADER_LIMIT, length - FCS) - 14
    return min(length - FCS - 14, header + PREFIX)


def binding(figures, engine):
    stage = max(figures, key=figures.get)
    return stage if engine <= figures[stage] + 0.05 else "waits"


@functools.lru_cache(maxsize=None)
def evaluate(design, kinds=KINDS["1.3"], alternating=False):
    """Per length: walk, string, stage figures, engine cycles and the stage that binds."""
    walks = longest_walks(kinds)
    rows = []
    for length in range(SHORTEST, LONGEST_FRAME + 1):
        walk = walks[min(HEADER_LIMIT, length - FCS)]
        string = string_bytes(length)
        figures = stages(length, walk, string, design, alternating)
        engine = engine_cycles(length, walk, string, design, alternating)
        rows.append((length, walk, string, figures, engine, binding(figures, engine)))
    return rows


def margins(rows, gap, preamble):
    return [line_cycles(row[0], gap, preamble) - row[4] for row in rows]


# NAMED STACKS
# The stacks of the top-level rate scenarios, walked header by header with the same rules.
STACKS = {
    "vxlan_v6_tcp": (128, "Ethernet, IPv4, UDP 4789, VXLAN, Ethernet, IPv6, TCP",
                     1 + 5 + 1 + 5 + 1 + 10 + 4, 60),
    "geneve_v4_tcp": (126, "Ethernet, IPv4, UDP 6081, GENEVE with 32 option bytes, IPv4, TCP",
                      1 + 5 + 4 + 8 + 5 + 4, 40),
    "tagged_v6_tcp": (138, "Ethernet, two tags, four labels, IPv6, 8 and 16-byte extensions, TCP with 12 option bytes",
                      3 + 4 + 10 + 2 + 4 + 4, 96),
}
WALK_LENGTHS = (64, 83, 98, 123, 128, 256, 516, 1518)


def walk_stack(length):
    """The walk_<length> stack of the tb_rate suite (tb/traffic.py): every header word is
    walked, through IPv4 options or IPv6 extension headers up to the end of the headers."""
    room = min(HEADER_LIMIT, length - FCS) - 14
    room -= room % 4
    if room <= 60:
        text = "Ethernet, IPv4 with %d option bytes, protocol 253" % (room - 20)
        tags, header = 0, room
    else:
        extensions = room - 40
        tags = 1 if extensions % 8 else 0
        extensions -= 4 * tags
        text = "Ethernet, %sIPv6, 8 and %d-byte extensions, no next header" % (
            "one tag, " if tags else "", extensions - 8)
        header = 40 + extensions
    walk = 1 + tags + header // 4
    string = header + min(PREFIX, length - FCS - 14 - 4 * tags - header)
    return length, text, walk, string


# The longest stacks of GENEVE and of each carrier service at their critical lengths, with
# the tunnel that each must hold. The frame ends right after the last header that the walk
# accepts, or one byte into the inner Ethernet header behind GENEVE, so the last step fails.
# The string is the innermost IP header and its payload to the frame end, or the one byte of
# a not-IP string.
LONGEST = {
    "geneve_cut_67": (67, "Ethernet, IPv4, UDP 6081, GENEVE with 12 option bytes, 1 byte of Ethernet",
                      1 + 5 + 1 + 5 + 3 + 1, 49, None),
    "pw_geneve_cut_77": (77, "Ethernet, label, control word, Ethernet, IPv4, UDP 6081, GENEVE, 1 byte of Ethernet",
                         1 + 1 + 3 + 1 + 5 + 1 + 6 + 1, 37, (PSEUDOWIRE, 1)),
    "eoip_geneve_cut_89": (89, "Ethernet, IPv4 to protocol 143, Ethernet, IPv4, UDP 6081, GENEVE, 1 byte of Ethernet",
                           1 + 5 + 2 + 1 + 5 + 1 + 6 + 1, 37, (ETHERNET_OVER_IP, 1)),
    "gre_mpls_geneve_cut_83": (83, "Ethernet, IPv4, GRE 0x8847, label, IPv4, UDP 6081, GENEVE, 1 byte of Ethernet",
                               1 + 5 + 1 + 1 + 5 + 1 + 5 + 1, 37, (MPLS_OVER_GRE, 1)),
    "pw_pw_cut_67": (67, "Ethernet, tag, label, control word, Ethernet, label, control word, Ethernet to IPv4, "
                         "1 byte of IPv4", 1 + 1 + 1 + 3 + 1 + 1 + 4 + 1 + 1, 1, (PSEUDOWIRE, 2)),
    "pw_eoip_cut_75": (75, "Ethernet, label, control word, Ethernet, IPv4 to protocol 143, Ethernet to IPv4, "
                           "1 byte of IPv4", 1 + 1 + 3 + 1 + 5 + 3 + 1 + 1, 35, (ETHERNET_OVER_IP, 2)),
    "ip_gre_mpls_cut_67": (67, "Ethernet, IPv4, IPv4, GRE 0x8847 with a key, 1 byte of a label",
                           1 + 5 + 5 + 2 + 1, 29, (MPLS_OVER_GRE, 2)),
}


def stack(name):
    if name in STACKS:
        return STACKS[name]
    if name in LONGEST:
        return LONGEST[name][:4]
    found = re.fullmatch(r"walk_(\d+)", name)
    if found and SHORTEST <= int(found.group(1)) <= LONGEST_FRAME:
        return walk_stack(int(found.group(1)))
    return None


def longest_mismatches(kinds):
    """Each stack of LONGEST must take the longest walk of the stacks that hold its tunnel."""
    wrong = []
    for name, (length, _, walk, _, need) in LONGEST.items():
        derived = longest_stacks(kinds, need)[min(HEADER_LIMIT, length - FCS)]
        if walk != derived[0]:
            wrong.append("%s takes %d steps, the longest such walk at %d bytes takes %d (%s)" % (
                name, walk, length, derived[0], ", ".join(derived[1] or ("none",))))
    return wrong


def burst_limit(length, engine, gap, preamble):
    gain = 1 - line_cycles(length, gap, preamble) / engine
    if gain <= 0:
        return None
    backlog = (FIFO_WORDS - ADMIT_WORDS) / frame_words(length)
    return (backlog - 1) / gain, backlog / gain


def critical(rows):
    """For each figure that binds somewhere, the lengths of its smallest margin. The line
    time differs between the cases by a constant, so the lengths are the same in each."""
    margin = margins(rows, STANDARD_GAP, STANDARD_PREAMBLE)
    least = {}
    for row, value in zip(rows, margin):
        least[row[5]] = min(least.get(row[5], value), value)
    chosen = {}
    for row, value in zip(rows, margin):
        if value <= least[row[5]] + 0.005:
            chosen.setdefault(row[5], []).append(row)
    return sorted(chosen.items(), key=lambda item: least[item[0]])


# RECORD LINK
def records_per_us(gap, preamble):
    return TAPS / (line_cycles(SHORTEST, gap, preamble) * CORE_NS / 1000)


def message_words(records):
    return 1 + RECORD_WORDS * records


def record_link(design):
    link_words = LINK_MB_S / 4                                        # words a µs
    full = message_words(RECORDS_PER_MESSAGE)
    framed = full * 4 / RECORDS_PER_MESSAGE
    print("\nRECORD LINK, eight taps of minimum frames, against the assumed %d MB/s" % LINK_MB_S)
    print("A records message of %d records is %d words, %.2f bytes a record." % (
        RECORDS_PER_MESSAGE, full, framed))
    print("%-20s %12s %9s %7s" % ("case", "records/s", "MB/s", "link"))
    for name, gap, preamble in CASES:
        rate = records_per_us(gap, preamble)
        print("%-20s %10.2f M %9.1f %6.1f%%" % (name, rate, rate * framed, 100 * rate * framed / LINK_MB_S))

    print("\nBeside a trace readback: a trace message of %d words after at most N records messages" %
          TRACE_MESSAGE_WORDS)
    print("%-8s %3s %8s %9s %11s   %s" % ("release", "N", "records", "MB/s", "records/s", "per case"))
    releases = ("1.1", design) if design in ACTIVE_BANK else (design,)
    for release in releases:
        in_a_row = RELEASES[release][0]
        share = in_a_row * full / (in_a_row * full + TRACE_MESSAGE_WORDS)
        capacity = share * link_words * 4 / framed
        verdicts = []
        for name, gap, preamble in CASES:
            lost = records_per_us(gap, preamble) - capacity
            verdicts.append("%s %s" % (name, "keeps up" if lost <= 0 else "drops %.2f M/s" % lost))
        print("%-8s %3d %7.1f%% %9.1f %9.2f M   %s" % (
            release, in_a_row, 100 * share, share * LINK_MB_S, capacity, ", ".join(verdicts)))

    highest = max(records_per_us(gap, preamble) for _, gap, preamble in CASES)
    fewest = next(count for count in range(1, 65)
                  if count * full / (count * full + TRACE_MESSAGE_WORDS) * link_words * 4 / framed > highest + 0.005)
    print("The fewest records messages in a row that carry more than %.2f M records/s beside a readback: %d" % (
        highest, fewest))

    messages = math.ceil(CAPTURE_WORDS / 64)
    alone = CAPTURE_WORDS * TRACE_MESSAGE_WORDS / 64 / link_words / 1e6
    print("\nReadback of a whole capture, %d trace words in %d messages: %.2f s with no records" % (
        CAPTURE_WORDS, messages, alone))
    for release in releases:
        in_a_row = RELEASES[release][0]
        bound = messages * (in_a_row * full + TRACE_MESSAGE_WORDS) / link_words / 1e6
        parts = []
        for name, gap, preamble in CASES:
            rate = records_per_us(gap, preamble)
            # Every records message goes out with whatever is staged, so at a steady record
            # rate the cycle of N records messages and one trace message settles where the
            # records sent equal the records that arrive.
            cycle = (in_a_row * full + TRACE_MESSAGE_WORDS) / link_words
            if link_words > RECORD_WORDS * rate:
                cycle = min(cycle, (in_a_row + TRACE_MESSAGE_WORDS) / (link_words - RECORD_WORDS * rate))
            carried = min(rate * cycle, in_a_row * RECORDS_PER_MESSAGE) / in_a_row
            parts.append("%s %.2f s (%.1f records a message, %.2f bytes a record)" % (
                name, messages * cycle / 1e6, carried, message_words(carried) * 4 / carried))
        print("  %s: at most %.2f s with every records message full; at the full rate" % (release, bound))
        for part in parts:
            print("      " + part)

    print("\nRegister read: the response waits for the message in progress and then at most")
    for release in releases:
        in_a_row = RELEASES[release][0]
        alone = in_a_row * full / link_words
        beside = (2 * in_a_row * full + TRACE_MESSAGE_WORDS) / link_words
        print("  %s: %d records messages (%.1f µs), or %d and a trace message during a readback (%.1f µs)" % (
            release, in_a_row, alone, 2 * in_a_row, beside))

    drain = link_words * 4 / framed
    print("\nHost stall of %d µs (assumed), then the link at %.2f M records/s, DROP_RESUME %d" % (
        HOST_STALL_US, drain, DROP_RESUME))
    print("%-8s %7s %-20s %8s %10s %10s %8s" % ("release", "entries", "case", "arrive", "full after", "resumes", "lost"))
    for release in releases:
        depth = RELEASES[release][1]
        usable = depth - 1                                            # one kept for the drop record
        for name, gap, preamble in CASES:
            rate = records_per_us(gap, preamble)
            full_after = usable / rate
            if full_after >= HOST_STALL_US:
                resumes, lost = "-", "0"
            else:
                resume = DROP_RESUME / drain
                resumes = "%.1f µs" % resume
                lost = "%.0f" % (rate * (HOST_STALL_US - full_after + resume))
            print("%-8s %7d %-20s %8.0f %7.1f µs %10s %8s" % (
                release, depth, name, rate * HOST_STALL_US, full_after, resumes, lost))


# SWAP SPACING
def pending_cycles(length, walk, string, design):
    """A frame of the old bank takes its START as the swap is accepted and arrives at line
    rate. Its match meets the alternating rotor. Cycles from the swap until swap_pending
    clears, and until the rotor sends the active bank alone again."""
    ended = math.ceil(length * BYTE_NS / CORE_NS)
    done = ended + 1 + walk + PARSE_TO_DONE
    slowest = max(match_done(0, phase, True) for phase in range(ROTATION))
    recorded = max(done + 2 + gather_cycles(string), done + 1 + slowest + 1)
    pending = max(recorded + BUSY_LAG + MERGE_WAIT[design], SWAP_SETTLE)
    return pending, pending + ROTOR_LAG


def swap_average(steady, alternate, pending, alternating, spacing, gap, preamble):
    """Over one swap and the spacing after it: the least margin of the average cycles a
    frame, the largest backlog that one alternation leaves against the room in the FIFO,
    and the shortest spacing that keeps every length within line time."""
    period = pending + spacing
    least, backlog, needed = None, None, (0, None)
    for row, other in zip(steady, alternate):
        length, engine, slow = row[0], row[4], other[4]
        line = line_cycles(length, gap, preamble)
        average = period / (alternating / slow + (period - alternating) / engine)
        if least is None or line - average < least[0]:
            least = (line - average, length, engine, slow, average, line)
        grown = alternating * (1 / line - 1 / slow)
        room = (FIFO_WORDS - ADMIT_WORDS) / frame_words(length)
        if backlog is None or grown / room > backlog[0] / backlog[1]:
            backlog = (grown, room, length)
        need = (pending / line - alternating / slow - (pending - alternating) / engine) / (1 / engine - 1 / line)
        if need > needed[0]:
            needed = (need, length)
    return least, backlog, needed


def swap_spacing(design, kinds):
    spacing = SWAP_SPACING[design]
    walks = longest_walks(kinds)
    worst = max(range(SHORTEST, LONGEST_FRAME + 1),
                key=lambda length: pending_cycles(length, walks[min(HEADER_LIMIT, length - FCS)],
                                                  string_bytes(length), design))
    pending, alternating = pending_cycles(worst, walks[min(HEADER_LIMIT, worst - FCS)], string_bytes(worst),
                                          design)
    print("\nSWAP SPACING, design %s" % design)
    print("A %d-byte frame of the old bank keeps the swap pending %d cycles, and the rotor alternates %d." % (
        worst, pending, alternating))
    if design not in ACTIVE_BANK:
        print("The rotor sends both banks at all times, so a swap costs no rate.")
        return

    steady = evaluate(design, kinds)
    alternate = evaluate(design, kinds, True)
    print("With a swap refused until %d cycles after the previous one cleared, the rotor alternates "
          "%.1f%% of the time at most." % (spacing, 100 * alternating / (pending + spacing)))
    print("%-20s %6s %7s %8s %7s %7s %7s   %s" % (
        "case", "length", "steady", "rotating", "average", "line", "margin", "largest backlog, frames"))
    shortest = (0, None, None)
    for name, gap, preamble in CASES:
        least, backlog, needed = swap_average(steady, alternate, pending, alternating, spacing, gap, preamble)
        margin, length, engine, slow, average, line = least
        grown, room, at = backlog
        print("%-20s %6d %7.2f %8.2f %7.2f %7.1f %7.2f   %s" % (
            name, length, engine, slow, average, line, margin,
            "none" if grown <= 0 else "%.1f of %.0f at %d bytes" % (grown, room, at)))
        if needed[0] > shortest[0]:
            shortest = needed + (name,)
    if shortest[1] is None:
        print("Every length keeps line time with swaps back to back.")
    else:
        print("The shortest spacing that keeps the average within line time is %.0f cycles (%d bytes, %s)." %
              shortest)

    engine = alternate[0][4]
    limits = ["%s after %.0f to %.0f frames" % ((name,) + burst_limit(SHORTEST, engine, gap, preamble))
              for name, gap, preamble in CASES if burst_limit(SHORTEST, engine, gap, preamble)]
    if limits:
        print("Without the spacing the rotor can alternate all the time. %d-byte frames then take %.2f cycles "
              "and are lost with %s." % (SHORTEST, engine, " and ".join(limits)))

    pending, alternating = pending_cycles(LENGTH_LIMIT, walks[HEADER_LIMIT], string_bytes(LENGTH_LIMIT), design)
    name, gap, preamble = CASES[-1]
    least, backlog, _ = swap_average(steady, alternate, pending, alternating, spacing, gap, preamble)
    print("A frame at the %d-byte length limit keeps the swap pending %d cycles, and the rotor alternates %.1f%% "
          "of the time. With %s the average keeps %.2f cycles at %d bytes, and the backlog reaches %.1f of %.0f "
          "frames." % (LENGTH_LIMIT, pending, 100 * alternating / (pending + spacing), name, least[0], least[1],
                       backlog[0], backlog[1]))


# TESTBENCH TABLE
ROW = re.compile(r'\{\s*"([^"]*)"\s*,\s*(-?\d+)\s*,\s*(-?\d+)\s*,\s*(-?\d+(?:\.\d+)?)\s*\}\s*,?')


TABLE = re.compile(r"\bStack\s+STACKS\s*\[\s*\]\s*=\s*\{(.*?)\n\s*\};", re.S)


def plant_edits(text, plant):
    """The testbench text with the edits of a plant file applied in order. A replace must
    match exactly once and a drop at least one row, so that a plant which no longer fits
    the testbench stops the check instead of passing the table unchanged."""
    with open(plant) as handle:
        lines = handle.read().splitlines()
    pending = None
    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (plant, number)
        key, _, value = line.partition(":")
        value = value[1:] if value.startswith(" ") else value
        if pending is not None and key != "with":
            raise ValueError("%s: replace without a with line" % where)
        if not line.strip() or key == "expect":
            continue
        table = TABLE.search(text)
        if key == "replace":
            count = text.count(value)
            if count != 1:
                raise ValueError("%s: %r occurs %d times, not once" % (where, value, count))
            pending = value
        elif key == "with":
            if pending is None:
                raise ValueError("%s: with without a replace line" % where)
            text = text.replace(pending, value)
            pending = None
        elif key in ("drop", "add") and not table:
            raise ValueError("%s: no STACKS table to %s a row" % (where, key))
        elif key == "drop":
            body = table.group(1)
            kept = ROW.sub(lambda row: "" if fnmatch.fnmatchcase(row.group(1), value) else row.group(0), body)
            if kept == body:
                raise ValueError("%s: no row matches %r" % (where, value))
            text = text[:table.start(1)] + kept + text[table.end(1):]
        elif key == "add":
            text = text[:table.end(1)] + "\n    " + value + text[table.end(1):]
        else:
            raise ValueError("%s: unparsed line %r" % (where, line))
    if pending is not None:
        raise ValueError("%s: replace without a with line" % plant)
    return text


def check_testbench(path, design, plant=None):
    """Exit 4 unless every row of the STACKS table parses and equals the derivation, and
    exit 6 if a plant cannot be applied."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print("FAIL cannot read %s: %s" % (path, error))
        return 4
    if plant:
        try:
            text = plant_edits(text, plant)
        except (OSError, ValueError) as error:
            print("FAIL the plant does not apply: %s" % error)
            return 6
        path = "%s planted with %s" % (path, plant)
    table = TABLE.search(text)
    if not table:
        print("FAIL no STACKS table in %s" % path)
        return 4

    body = re.sub(r"//[^\n]*", "", table.group(1))
    rows = ROW.findall(body)
    left = ROW.sub("", body).strip()
    if left:
        print("FAIL unparsed text in the STACKS table: %r" % left[:120])
    if not rows:
        print("FAIL the STACKS table has no row")
        return 4

    print("design %s, %s" % (design, path))
    wrong_rows = 0
    for name, length, walk, cycles in rows:
        found = stack(name)
        if found is None:
            print("FAIL %-22s no derivation for this stack" % name)
            wrong_rows += 1
            continue
        derived_length, _, derived_walk, string = found
        engine = engine_cycles(derived_length, derived_walk, string, design)
        wrong = []
        if int(length) != derived_length:
            wrong.append("length %s against %d" % (length, derived_length))
        if int(walk) != derived_walk:
            wrong.append("walk %s against %d" % (walk, derived_walk))
        if "%.2f" % float(cycles) != "%.2f" % engine:
            wrong.append("engine %s against %.2f" % (cycles, engine))
        if wrong:
            print("FAIL %-22s %s" % (name, ", ".join(wrong)))
            wrong_rows += 1
        else:
            print("ok   %-22s %4d bytes, walk %2d, engine %.2f" % (name, derived_length, derived_walk, engine))

    # The long set must send the longest stacks, and the longest walk of each critical length.
    sent = {name for name, _, _, _ in rows}
    missing = 0
    for name in LONGEST:
        if name not in sent:
            print("FAIL no row for the longest stack %s" % name)
            missing += 1
    for stage, chosen in critical(evaluate(design)):
        for row in chosen:
            if not any(int(length) == row[0] and int(walk) == row[1] for _, length, walk, _ in rows):
                print("FAIL no row with the longest walk (%d steps) at %d bytes, where %s binds" % (
                    row[1], row[0], stage))
                missing += 1
    print("%d of %d rows agree with the derivation" % (len(rows) - wrong_rows, len(rows)))
    if wrong_rows or left or missing:
        print("FAIL the STACKS table of %s does not follow design %s" % (path, design))
        return 4
    return 0


# OUTPUT
def print_row(row, cases):
    length, walk, string, figures, engine, bound = row
    text = "%5d %5d %6d %7.1f %7.1f %6.1f %7.1f %7.1f %7.2f %-7s" % (
        length, walk, string, figures["intake"], figures["parser"], figures["match"], figures["gather"],
        figures["slots"], engine, bound)
    for _, gap, preamble in cases:
        line = line_cycles(length, gap, preamble)
        text += " %7.1f %7.2f" % (line, line - engine)
    print(text)


def print_header(cases):
    text = "%5s %5s %6s %7s %7s %6s %7s %7s %7s %-7s" % (
        "bytes", "walk", "string", "intake", "parser", "match", "gather", "slots", "engine", "bound")
    for _, gap, preamble in cases:
        text += " %7s %7s" % ("line", "margin")
    print(text)


def line_check(rows, cases, kinds):
    """Every length within line time in every case. Returns the lines that miss."""
    misses = []
    stacks = longest_stacks(kinds)
    for name, gap, preamble in cases:
        margin = margins(rows, gap, preamble)
        index = min(range(len(rows)), key=lambda i: margin[i])
        row = rows[index]
        print("%-20s smallest margin %5.2f cycles at %4d bytes (%s), engine %.2f against line %.1f" % (
            name, margin[index], row[0], row[5], row[4], line_cycles(row[0], gap, preamble)))
        for other, value in zip(rows, margin):
            if value <= margin[index] + 0.005:
                print("%-20s   %4d bytes, walk %d: %s" % (
                    "", other[0], other[1], ", ".join(stacks[min(HEADER_LIMIT, other[0] - FCS)][1])))
        for row, value in zip(rows, margin):
            if value < 0:
                misses.append("MISS %s: %d bytes, engine %.2f cycles against line %.1f" % (
                    name, row[0], row[4], line_cycles(row[0], gap, preamble)))
    return misses


# CARRIER STACKS
def carrier_report(design, kinds, cases):
    """The longest walk of the stacks that hold each carrier service at each level, and
    what the services change against the stacks of release 1.2."""
    name, gap, preamble = cases[-1]
    rows = evaluate(design, kinds)
    print("\nCARRIER STACKS, every kind enabled; the smallest margin with %s of the stacks that hold each service, "
          "with the figures of the longest walk and string of the length" % name)
    for kind in CARRIER:
        for level in (1, 2):
            stacks = longest_stacks(kinds, (kind, level))
            least = None
            for row in rows:
                steps, stack = stacks[min(HEADER_LIMIT, row[0] - FCS)]
                if stack is None:
                    continue
                engine = engine_cycles(row[0], steps, row[2], design)
                margin = line_cycles(row[0], gap, preamble) - engine
                if least is None or margin < least[0] - 0.005:
                    least = (margin, row[0], steps, row[1], stack)
            first = next(end for end in range(HEADER_LIMIT + 1) if stacks[end][1])
            print("%s, level %d (from %d bytes of headers): %.2f cycles at %d bytes, walk %d of the longest %d: %s" % (
                kind, level, first, least[0], least[1], least[2], least[3], ", ".join(least[4])))

    before = longest_walks(KINDS["1.2"])
    after = longest_walks(kinds)
    grown = [length for length in range(SHORTEST, LONGEST_FRAME + 1)
             if after[min(HEADER_LIMIT, length - FCS)] != before[min(HEADER_LIMIT, length - FCS)]]
    most = max((after[end] - before[end] for end in range(HEADER_LIMIT + 1)), default=0)
    print("Against the release 1.2 stacks the services lengthen the longest walk by at most %d step at %d lengths%s." % (
        most, len(grown), (" (%s bytes)" % ", ".join(str(length) for length in grown)) if grown else ""))
    old = evaluate(design, KINDS["1.2"])
    for case_name, case_gap, case_preamble in cases:
        least_old = min(margins(old, case_gap, case_preamble))
        least_new = min(margins(rows, case_gap, case_preamble))
        print("%-20s smallest margin %.2f cycles with the release 1.2 stacks, %.2f with every kind" % (
            case_name, least_old, least_new))


def main():
    parser = argparse.ArgumentParser(description="Engine cycles against line time at every frame length.")
    parser.add_argument("--design", choices=DESIGNS, default="1.4",
                        help="1.4: merge of ten requesters; 1.2: active bank broadcast and hit beside the slot; "
                             "1.1: parse result held for rule match; 1.0: parser held until the match starts")
    parser.add_argument("--gap", type=int, help="one case of this gap in place of the three")
    parser.add_argument("--preamble", type=int, help="with --gap, the preamble with the SFD")
    parser.add_argument("--stacks", choices=sorted(KINDS), default="1.3",
                        help="tunnel kinds of the walks: 1.3 every kind, 1.2 no carrier service, 1.0 no GENEVE")
    parser.add_argument("--all", action="store_true", help="print every length")
    parser.add_argument("--check", action="store_true", help="only the check of every length against line time")
    parser.add_argument("--check-tb", metavar="FILE", help="compare the STACKS table of a testbench file")
    parser.add_argument("--plant", metavar="FILE", help="with --check-tb, apply the edits of a planted table first")
    args = parser.parse_args()

    if args.plant and not args.check_tb:
        parser.error("--plant needs --check-tb")
    if args.check_tb:
        return check_testbench(args.check_tb, args.design, args.plant)

    cases = CASES
    if args.gap is not None or args.preamble is not None:
        gap = STANDARD_GAP if args.gap is None else args.gap
        preamble = STANDARD_PREAMBLE if args.preamble is None else args.preamble
        if gap < 8 or not 1 <= preamble <= 8:
            parser.error("the gap is at least 8 bytes and the preamble 1 to 8 bytes with the SFD")
        cases = (("gap %d, preamble %d" % (gap, preamble), gap, preamble),)

    rows = evaluate(args.design, KINDS[args.stacks])
    print("design %s, P = %d, cycles of %d ns" % (args.design, PREFIX, CORE_NS))
    wrong = longest_mismatches(KINDS["1.3"])
    for text in wrong:
        print("FAIL " + text)
    if args.check:
        misses = line_check(rows, cases, KINDS[args.stacks])
        for miss in misses:
            print(miss)
        print("%d lengths from %d to %d bytes in %d cases: %s" % (
            len(rows), SHORTEST, LONGEST_FRAME, len(cases), "%d misses" % len(misses) if misses else "all within line time"))
        return 3 if misses else 5 if wrong else 0

    shown = set(range(64, 161, 4)) | set(range(160, 257, 16)) | set(range(256, LONGEST_FRAME, 128)) | {66, 69, LONGEST_FRAME}
    print("cases: " + ", ".join("%s (%d and %d bytes)" % case for case in cases))
    print_header(cases)
    for row in rows:
        if args.all or row[0] in shown:
            print_row(row, cases)

    print("\nCRITICAL LENGTHS, the smallest margin where each stage binds or the stages wait, the same lengths "
          "in every case")
    print_header(cases)
    kinds = KINDS[args.stacks]
    stacks = longest_stacks(kinds)
    walked = []
    for stage, chosen in critical(rows):
        for row in chosen:
            print_row(row, cases)
            walked.append("%d bytes, walk %d: %s" % (row[0], row[1],
                                                     ", ".join(stacks[min(HEADER_LIMIT, row[0] - FCS)][1])))
    print("\n".join(walked))
    if set(CARRIER) <= kinds:
        carrier_report(args.design, kinds, cases)

    if args.design in ACTIVE_BANK:
        least = min(simulate(row[0], row[1], row[2], args.design, alternating)[1]
                    for row in rows for alternating in (False, True))
        print("\nA match starts at least %d cycles after the record step that frees its hit entry, so the "
              "free-entry condition never holds a match back." % least)

    print("\nSTACKS OF THE RATE SCENARIOS")
    named = [(name,) + STACKS[name] for name in STACKS]
    named += [(name,) + LONGEST[name][:4] for name in LONGEST]
    named += [("walk_%d" % length,) + walk_stack(length) for length in WALK_LENGTHS]
    for name, length, text, walk, string in named:
        figures = stages(length, walk, string, args.design)
        engine = engine_cycles(length, walk, string, args.design)
        parts = []
        for case_name, gap, preamble in cases:
            line = line_cycles(length, gap, preamble)
            limit = burst_limit(length, engine, gap, preamble)
            parts.append("%s %.1f (%s)" % (case_name, line, "margin %.2f" % (line - engine) if limit is None
                                           else "first loss at frame %.0f to %.0f" % limit))
        print("%-22s %4d bytes, walk %2d, %3d-byte string: parser %.0f, gather %.0f, slots %.1f, engine %.2f (%s)" % (
            name, length, walk, string, figures["parser"], figures["gather"], figures["slots"], engine,
            binding(figures, engine)))
        print("%-22s %s" % ("", text))
        print("%-22s line %s" % ("", "; ".join(parts)))

    record_link(args.design)
    swap_spacing(args.design, KINDS[args.stacks])

    print("\nLINE TIME")
    misses = line_check(rows, cases, KINDS[args.stacks])
    for miss in misses:
        print(miss)
    if misses:
        return 3
    print("every length from %d to %d bytes is within line time in every case" % (SHORTEST, LONGEST_FRAME))
    return 0


if __name__ == "__main__":
    sys.exit(main())
