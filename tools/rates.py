#!/usr/bin/env python3
import argparse
import functools
import math
import sys

# LINE
BYTE_NS = 8
CORE_NS = 20
STANDARD_GAP = 12
STANDARD_PREAMBLE = 8
SHORTEST = 64
LONGEST = 1518
FCS = 4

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

# Rule match (rule_match, rule_table): a match starts only on the cycle before rule 0 of
# the frame's bank comes round on the broadcast, once per 32-entry rotation, and done
# rises 18 cycles later. The hit is seen a cycle after done, and a match cannot start
# while the previous frame's hit waits for its record.
ROTATION = 32
MATCH_TO_DONE = 18

# Gather and digest (engine_gather, digest_core): the job is loaded on the cycle of done
# and taken by the gather on the next, once the previous record has left. The gather
# fetches one word a cycle, one more than it sends because the rotation reads ahead, and
# the slot is free on the cycle after the last fetch. Two SipRounds per 8-byte block keep
# the pace of the words. The length byte goes into the last block, so a string of a whole
# number of blocks needs one more. After the last block come four finalization rounds,
# REPORT, done and result_valid.
ROUNDS_PER_BLOCK = 2
GATHER_FIXED = 11
SLOTS = 2


def line_cycles(length, gap=STANDARD_GAP, preamble=STANDARD_PREAMBLE):
    return (length + gap + preamble) * BYTE_NS / CORE_NS


def frame_words(length):
    return min(math.ceil(length / 4), DATA_WORDS_MAX) + 2


def gather_cycles(string):
    return ROUNDS_PER_BLOCK * math.ceil((string + 1) / 8) + GATHER_FIXED


# WALK
# Each function gives, for the headers from one point on, every end of the header stack
# with the most parser steps that reach it. A step is one cycle of the walk. Steps follow
# the step machine of engine_parser: one view word a step, except that a tunnel step which
# turns the view alignment moves by 2 or 6 bytes and is followed by skip steps.

def merge(target, source, steps=0):
    for end, count in source.items():
        if count + steps > target.get(end, -1):
            target[end] = count + steps
    return target


@functools.lru_cache(maxsize=None)
def ethertype_word(offset, level, tags, geneve):
    """STEP_TYPE at a view word whose low half is the EtherType."""
    result = {}
    if offset + 4 > HEADER_LIMIT:
        return result
    result[offset + 4] = 1  # another EtherType ends the walk
    if tags < MAX_TAGS:
        merge(result, ethertype_word(offset + 4, level, tags + 1, geneve), 1)
    merge(result, ip_header(offset + 4, level, geneve), 1)
    merge(result, mpls_label(offset + 4, level, 0, geneve), 1)
    return result


@functools.lru_cache(maxsize=None)
def mpls_label(offset, level, labels, geneve):
    result = {}
    if labels >= MAX_LABELS or offset + 4 > HEADER_LIMIT:
        return result
    merge(result, ip_header(offset + 4, level, geneve), 1)
    merge(result, mpls_label(offset + 4, level, labels + 1, geneve), 1)
    return result


@functools.lru_cache(maxsize=None)
def ip_header(offset, level, geneve):
    """STEP_IP and the words of the IPv4 or IPv6 header, one a step."""
    result = {}
    for ihl in range(5, 16):
        if offset + 4 * ihl <= HEADER_LIMIT:
            merge(result, after_ip(offset + 4 * ihl, level, 0, False, geneve), ihl)
    if offset + 40 <= HEADER_LIMIT:
        merge(result, after_ip(offset + 40, level, 0, True, geneve), 10)
    return result


@functools.lru_cache(maxsize=None)
def after_ip(offset, level, extensions, six, geneve):
    """The dispatch at the last word of an IP or extension header takes no step of its own."""
    result = {offset: 0}  # a protocol that the parser does not walk
    if six and extensions < MAX_EXTENSIONS:
        for size in range(8, HEADER_LIMIT - offset + 1, 8):
            merge(result, after_ip(offset + size, level, extensions + 1, True, geneve), size // 4)
    merge(result, transport(offset, level, geneve))
    if level < MAX_LEVEL:
        merge(result, ip_header(offset, level + 1, geneve))
    return result


@functools.lru_cache(maxsize=None)
def transport(offset, level, geneve):
    result = {}
    two = offset % 4 == 2

    # TCP: STEP_TRANSPORT and words 1 to 3, whatever the options
    for words in range(5, 16):
        if offset + 4 * words <= HEADER_LIMIT:
            merge(result, {offset + 4 * words: 4})

    # UDP, ICMP and ICMPv6 end on their first word
    if offset + 8 <= HEADER_LIMIT:
        merge(result, {offset + 8: 1})
    if level >= MAX_LEVEL:
        return result

    # VXLAN: the UDP step turns the view, and skips reach the inner EtherType word
    merge(result, ethertype_word(offset + 26, level + 1, 0, geneve), 1 + (5 if two else 6))

    # GRE with 0, 1, 2 or 3 optional words
    for size in (4, 8, 12, 16):
        merge(result, ip_header(offset + size, level + 1, geneve), size // 4)
        merge(result, ethertype_word(offset + size + 10, level + 1, 0, geneve),
              1 + size // 4 + (1 if two else 2))

    # GENEVE: UDP, the fixed part and the options one word a step
    if geneve:
        for options in range(0, 253, 4):
            merge(result, ip_header(offset + 16 + options, level + 1, geneve), 4 + options // 4)
            merge(result, ethertype_word(offset + 26 + options, level + 1, 0, geneve),
                  1 + (5 if two else 6) + options // 4)
    return result


def longest_walks(geneve=True):
    """Most steps for a header stack that ends at or before each byte."""
    ends = ethertype_word(FIRST_OFFSET, 0, 0, geneve)
    best, running = [], 0
    for end in range(HEADER_LIMIT + 1):
        running = max(running, ends.get(end, 0))
        best.append(running)
    return best


# DESIGNS
# "held" copies the parse result into a holding register for rule match and releases the
# parser when it is done. Rule match compares against that register, so the next key is
# loaded when the match before it is done. "1.0" releases the parser only when its match
# starts.
def stages(length, walk, string, design):
    """Cycles a frame that each stage needs alone under a backlog, without waits."""
    words = math.ceil(string / 4)
    parser = walk + PARSE_TO_DONE + 1
    if design == "1.0":
        parser = math.ceil(parser / ROTATION) * ROTATION
    return {
        "intake": frame_words(length),
        "parser": parser,
        "match": ROTATION,
        "gather": gather_cycles(string),
        "slots": (frame_words(length) + walk + PARSE_TO_DONE + words + 3) / SLOTS,
    }


def engine_cycles(length, walk, string, design, frames=400):
    """Cycles a frame under a backlog, from the start and end cycles of every stage.

    The stages wait on one another: a slot is refilled only after the gather has read it,
    the gather starts only after the previous record has left, and that record waits for
    a match that starts at the rotation. The worst of four rotation phases is taken, fitted
    over the frames after the first fifth.
    """
    words = math.ceil(string / 4)
    fill = frame_words(length)
    gather = gather_cycles(string)
    worst = 0.0
    for phase in range(0, ROTATION, 8):
        never = -10 ** 9
        started, ended, taken, held, matched, gathered, freed, recorded = ([never] * frames for _ in range(8))
        for n in range(frames):
            free = freed[n - 2] if n >= 2 else 0
            started[n] = max(ended[n - 1] + 1 if n else 0, free)
            ended[n] = started[n] + fill - 1
            parse = max(ended[n] + 1, taken[n - 1] + 1 if n else 0)
            done = parse + walk + PARSE_TO_DONE
            job = max(done, gathered[n - 1] + 2 if n else 0)
            previous_record = recorded[n - 1] + 1 if n else 0
            previous_match = matched[n - 1] + MATCH_TO_DONE + 1 if n else 0
            if design == "1.0":
                ready = max(done, previous_record, previous_match)
                matched[n] = ready + (phase - ready) % ROTATION
                taken[n] = max(job, matched[n])
            else:
                held[n] = max(done, matched[n - 1] + MATCH_TO_DONE if n else 0)
                ready = max(held[n] + 1, previous_record, previous_match)
                matched[n] = ready + (phase - ready) % ROTATION
                taken[n] = max(job, held[n])
            gathered[n] = max(job + 1, previous_record)
            freed[n] = gathered[n] + words + 2
            recorded[n] = max(gathered[n] + 1 + gather, matched[n] + MATCH_TO_DONE + 1)
        worst = max(worst, slope(started[frames // 5:]))
    return worst


def slope(times):
    """Cycles a frame fitted through the start of every frame. The stages settle into a
    pattern of a few frames (73 and 121 cycles at 256 bytes), and a rate taken from the
    first and last start alone would be off by part of a pattern."""
    count = len(times)
    mean_index = (count - 1) / 2
    mean_time = sum(times) / count
    spread = sum((index - mean_index) ** 2 for index in range(count))
    return sum((index - mean_index) * (time - mean_time) for index, time in enumerate(times)) / spread


def string_bytes(length):
    """Longest digested string: the IP header at byte 14, headers to byte 256 and P bytes."""
    header = min(HEADER_LIMIT, length - FCS) - 14
    return min(length - FCS - 14, header + PREFIX)


def binding(figures, engine):
    stage = max(figures, key=figures.get)
    return stage if engine <= figures[stage] + 0.05 else "waits"


def evaluate(design, gap, preamble, geneve=True):
    walks = longest_walks(geneve)
    rows = []
    for length in range(SHORTEST, LONGEST + 1):
        walk = walks[min(HEADER_LIMIT, length - FCS)]
        string = string_bytes(length)
        figures = stages(length, walk, string, design)
        engine = engine_cycles(length, walk, string, design)
        line = line_cycles(length, gap, preamble)
        rows.append((length, walk, string, figures, engine, binding(figures, engine), line, line - engine))
    return rows


# NAMED STACKS
# The stacks of the top-level rate scenarios, walked header by header with the same rules.
STACKS = {
    "walk_64": (64, "Ethernet, IPv4 with 24 option bytes, protocol 253", 12, 46),
    "walk_83": (83, "Ethernet, IPv6, 8 and 16-byte extensions, no next header", 17, 65),
    "walk_98": (98, "Ethernet, IPv6, 8 and 32-byte extensions, no next header", 21, 80),
    "walk_123": (123, "Ethernet, IPv6, 8 and 56-byte extensions, no next header", 27, 105),
    "walk_128": (128, "Ethernet, one tag, IPv6, 8 and 56-byte extensions, no next header", 28, 106),
    "walk_256": (256, "Ethernet, one tag, IPv6, 8 and 184-byte extensions, no next header", 60, 234),
    "walk_516": (516, "Ethernet, IPv6, 8 and 192-byte extensions, no next header", 61, 496),
    "walk_1518": (1518, "Ethernet, IPv6, 8 and 192-byte extensions, no next header", 61, 496),
    "vxlan_v6_tcp": (128, "Ethernet, IPv4, UDP 4789, VXLAN, Ethernet, IPv6, TCP",
                     1 + 5 + 1 + 5 + 1 + 10 + 4, 60),
    "geneve_v4_tcp": (126, "Ethernet, IPv4, UDP 6081, GENEVE with 32 option bytes, IPv4, TCP",
                      1 + 5 + 4 + 8 + 5 + 4, 40),
    "tagged_v6_tcp": (138, "Ethernet, two tags, four labels, IPv6, 8 and 16-byte extensions, TCP with 12 option bytes",
                      3 + 4 + 10 + 2 + 4 + 4, 96),
}


def burst_limit(length, engine, gap, preamble):
    gain = 1 - line_cycles(length, gap, preamble) / engine
    if gain <= 0:
        return None
    backlog = (FIFO_WORDS - ADMIT_WORDS) / frame_words(length)
    return (backlog - 1) / gain, backlog / gain


def critical(rows):
    """The length of the smallest margin for each stage that binds somewhere."""
    chosen = {}
    for row in rows:
        if row[5] not in chosen or row[7] < chosen[row[5]][7]:
            chosen[row[5]] = row
    return sorted(chosen.values(), key=lambda r: r[7])


def print_row(row):
    length, walk, string, figures, engine, bound, line, margin = row
    print("%5d %5d %6d %7.1f %7.1f %6.1f %7.1f %7.1f %7.2f %-7s %7.1f %7.2f" % (
        length, walk, string, figures["intake"], figures["parser"], figures["match"], figures["gather"],
        figures["slots"], engine, bound, line, margin))


def main():
    parser = argparse.ArgumentParser(description="Engine cycles against line time at every frame length.")
    parser.add_argument("--design", choices=("held", "1.0"), default="held",
                        help="held: parse result held for rule match; 1.0: parser held until the match starts")
    parser.add_argument("--gap", type=int, default=STANDARD_GAP)
    parser.add_argument("--preamble", type=int, default=STANDARD_PREAMBLE)
    parser.add_argument("--no-geneve", action="store_true", help="walks of release 1.0 stacks only")
    parser.add_argument("--all", action="store_true", help="print every length")
    args = parser.parse_args()
    if args.gap < 8 or not 1 <= args.preamble <= 8:
        parser.error("the gap is at least 8 bytes and the preamble 1 to 8 bytes with the SFD")

    rows = evaluate(args.design, args.gap, args.preamble, not args.no_geneve)
    shown = set(range(64, 161, 4)) | set(range(160, 257, 16)) | set(range(256, LONGEST, 128)) | {LONGEST}
    print("design %s, %d-byte gap, %d-byte preamble, P = %d, cycles of %d ns" % (
        args.design, args.gap, args.preamble, PREFIX, CORE_NS))
    print("%5s %5s %6s %7s %7s %6s %7s %7s %7s %-7s %7s %7s" % (
        "bytes", "walk", "string", "intake", "parser", "match", "gather", "slots", "engine", "bound", "line",
        "margin"))
    for row in rows:
        if args.all or row[0] in shown:
            print_row(row)

    print("\ncritical lengths, the smallest margin where each stage binds or the stages wait")
    sent = {length: name for name, (length, _, _, _) in STACKS.items() if name.startswith("walk_")}
    for row in critical(rows):
        print_row(row)
        print("%5s sent as %s" % ("", sent.get(row[0], "no rate stack")))

    print("\nstacks of the rate scenarios")
    for name, (length, text, walk, string) in STACKS.items():
        figures = stages(length, walk, string, args.design)
        engine = engine_cycles(length, walk, string, args.design)
        line = line_cycles(length, args.gap, args.preamble)
        limit = burst_limit(length, engine, 8, 2)
        print("%-14s %4d bytes, walk %2d, %3d-byte string: parser %.0f, gather %.0f, slots %.1f, engine %.2f "
              "(%s), line %.1f, margin %.1f; 8-byte gap and 2-byte preamble: %s" % (
                  name, length, walk, string, figures["parser"], figures["gather"], figures["slots"], engine,
                  binding(figures, engine), line, line - engine,
                  "no limit" if limit is None else "first loss at frame %.0f to %.0f" % limit))
        print("%-14s %s" % ("", text))

    misses = [row for row in rows if row[7] < 0]
    worst = min(rows, key=lambda r: r[7])
    print("\nsmallest margin %.1f cycles at %d bytes (%s)" % (worst[7], worst[0], worst[5]))
    if misses:
        print("MISS: %d lengths from %d to %d bytes miss line rate, the worst by %.1f cycles at %d bytes" % (
            len(misses), misses[0][0], misses[-1][0], -worst[7], worst[0]))
        return 1
    print("every length from %d to %d bytes meets line rate" % (SHORTEST, LONGEST))
    return 0


if __name__ == "__main__":
    sys.exit(main())
