#!/usr/bin/env python3

import argparse
import dataclasses
import statistics
import sys
from fractions import Fraction

# A frame this close to the first or last pulse, or to either pulse beside the removed one,
# may fall in the interval on either side of it.
GUARD_PS = 1_000_000
SHOWN = 10
HISTOGRAM_NS = 4

# Opposite drift at the two adapters parts their times by 2 D T^2 / 8 = 5 ns at the middle of
# an interval, with the sign changing from one interval to the next as the ramps turn. The
# mean over the middle fifth must show at least half of that.
DRIFT_SEEN_NS = 2.5


# RECORD FILES
def read_adapter(path):
    adapter = {"path": path, "pulses": [], "records": [], "frames": []}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path}: no end line, so the file is cut short")
    for number, line in enumerate(lines[:-1], start=1):
        fields = line.split()
        try:
            if fields[0] == "adapter" and len(fields) == 2:
                adapter["name"] = fields[1]
            elif fields[0] in ("nominal", "window", "second_ps") and len(fields) == 2:
                adapter[fields[0]] = int(fields[1])
            elif fields[0] == "pulse" and len(fields) == 4 and fields[3] in ("0", "1"):
                adapter["pulses"].append((int(fields[1]), int(fields[2]), fields[3] == "1"))
            elif fields[0] == "record" and len(fields) == 8:
                adapter["records"].append([int(word, 16) for word in fields[1:6]])
                frame = None if fields[6:] == ["-", "-"] else (int(fields[6]), int(fields[7]))
                adapter["frames"].append(frame)
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ValueError(f"{path}:{number}: unparsed line {line[:80]!r}") from None
    for key in ("name", "nominal", "window", "second_ps"):
        if key not in adapter:
            raise ValueError(f"{path}: no {key} line")
    if not adapter["pulses"]:
        raise ValueError(f"{path}: no pulse line")
    return adapter


# PLANTED ALIGNMENT
# Counts every accepted edge as one second, the fault that a missed pulse exposes.
def plant_edges_as_seconds(align):
    class EdgesAsSeconds(align.Alignment):
        def __init__(self, *args, **kwargs):
            super().__init__(*args, **kwargs)
            self.intervals = [dataclasses.replace(interval, second=index, seconds=1, used=True)
                              for index, interval in enumerate(self.intervals)]
            self.seconds = list(range(len(self.edges)))

    align.Alignment = EdgesAsSeconds


# ALIGNMENT OF ONE ADAPTER
def align_adapter(adapter, align, record):
    records = [record.unpack(words) for words in adapter["records"]]
    edges = [item for item in records if isinstance(item, record.PpsRecord)]
    alignment = align.Alignment(edges, adapter["nominal"], adapter["window"])
    times = align.align_records(records, adapter["nominal"], adapter["window"])
    frames = [frame for item, frame in zip(records, adapter["frames"]) if isinstance(item, record.DigestRecord)]
    if len(times) != len(frames):
        raise ValueError(f"{adapter['path']}: {len(frames)} digest records, the model aligned {len(times)}")
    return alignment, list(zip(frames, times))


def main():
    parser = argparse.ArgumentParser(description="Align the records of two adapters with the model and compare "
                                                 "the times of every frame that both recorded.")
    parser.add_argument("--model", required=True, help="folder holding the ipd package")
    parser.add_argument("--bound-ns", type=float, required=True)
    parser.add_argument("--result", required=True, help="file for the counts, read by the scenario")
    parser.add_argument("--plant", choices=("edges-as-seconds",), help="a planted fault in the alignment")
    parser.add_argument("adapters", nargs=2, metavar="RECORDS")
    args = parser.parse_args()

    sys.path.insert(0, args.model)
    try:
        from ipd import align, record
    except ImportError as error:
        print(f"ERROR the model has no alignment: {error}")
        return 1
    if args.plant == "edges-as-seconds":
        plant_edges_as_seconds(align)

    errors = []

    def error(text):
        if len(errors) < SHOWN:
            print(f"ERROR {text}")
        errors.append(text)

    try:
        adapters = [read_adapter(path) for path in args.adapters]
        if [adapter["name"] for adapter in adapters] != ["A", "B"]:
            raise ValueError("the record files must be those of adapters A and B, in that order")
        if len({(adapter["nominal"], adapter["window"], adapter["second_ps"]) for adapter in adapters}) != 1:
            raise ValueError("the adapters were run with different PPS settings")
        aligned = [align_adapter(adapter, align, record) for adapter in adapters]
    except (OSError, ValueError) as failure:
        print(f"ERROR {failure}")
        return 1
    second_ps = adapters[0]["second_ps"]

    # PULSES
    # The seconds between the first and last accepted edge must equal those of the source.
    # B misses one pulse, so it has one interval of two seconds, held over.
    pulses = adapters[0]["pulses"]
    removed = [pulse for pulse in adapters[1]["pulses"] if not pulse[2]]
    if len(removed) != 1 or any(not pulse[2] for pulse in pulses):
        error("the run must remove exactly one pulse, at B alone")
        removed = [(None, 0, False)]
    number = removed[0][0]
    rises = {pulse[0]: pulse[1] for pulse in pulses}
    gap = (rises.get(number - 1, 0), rises.get(number + 1, 0))
    for adapter, (alignment, _) in zip(adapters, aligned):
        driven = [pulse[0] for pulse in adapter["pulses"] if pulse[2]]
        span = driven[-1] - driven[0]
        if not alignment.seconds or alignment.seconds[-1] != span:
            error(f"adapter {adapter['name']}: {alignment.seconds[-1] if alignment.seconds else 'no'} seconds "
                  f"between its first and last edge, the source gave {span}")
        long_intervals = [interval.seconds for interval in alignment.intervals if interval.seconds != 1]
        wanted = [2] if adapter["name"] == "B" else []
        if long_intervals != wanted:
            error(f"adapter {adapter['name']}: intervals of {long_intervals} seconds besides those of one second, "
                  f"expected {wanted}")

    # PAIRS BY FRAME
    counts = dict.fromkeys(("records_a", "records_b", "unmatched", "unpaired", "paired", "different", "not_aligned",
                            "checked", "held_over_b", "held_over_ends", "held_over_guard", "held_over_wrong"), 0)
    by_frame = []
    duplicates = {"A": 0, "B": 0}
    for adapter, (_, items) in zip(adapters, aligned):
        frames = {}
        counts["records_" + adapter["name"].lower()] = len(items)
        for frame, item in items:
            if frame is None:
                counts["unmatched"] += 1
                error(f"adapter {adapter['name']}: a digest record that the testbench matched to no frame")
            elif frame in frames:
                duplicates[adapter["name"]] += 1
                error(f"adapter {adapter['name']}: two records for the frame of tap {frame[0]} at {frame[1]} ps")
            else:
                frames[frame] = item
        by_frame.append(frames)

    first, last = pulses[0][1], pulses[-1][1]
    boundaries = (first, last) + gap
    differences = []
    middles = ([], [])
    checked_intervals = {"before": set(), "after": set()}
    for frame in sorted(set(by_frame[0]) | set(by_frame[1]), key=lambda key: (key[1], key[0])):
        tap, sfd = frame
        if frame not in by_frame[0] or frame not in by_frame[1]:
            counts["unpaired"] += 1
            error(f"frame of tap {tap} at {sfd / 1e6:.3f} us recorded at adapter "
                  f"{'A' if frame in by_frame[0] else 'B'} alone")
            continue
        counts["paired"] += 1
        (record_a, time_a), (record_b, time_b) = by_frame[0][frame], by_frame[1][frame]
        fields_a = (record_a.crc, record_a.hash, record_a.length, record_a.tap, record_a.flags)
        fields_b = (record_b.crc, record_b.hash, record_b.length, record_b.tap, record_b.flags)
        if fields_a != fields_b or record_a.tap != tap:
            counts["different"] += 1
            error(f"frame of tap {tap} at {sfd / 1e6:.3f} us: records {fields_a} at A and {fields_b} at B")
            continue
        if time_a is None or time_b is None:
            counts["not_aligned"] += 1
            error(f"frame of tap {tap} at {sfd / 1e6:.3f} us is not aligned at "
                  f"{'A' if time_a is None else 'B'}, its interval is not used")
            continue

        # HELD OVER
        near = any(abs(sfd - rise) < GUARD_PS for rise in boundaries)
        outside = sfd < first or sfd > last
        in_gap = gap[0] < sfd < gap[1]
        if time_a.held_over or time_b.held_over:
            if near:
                counts["held_over_guard"] += 1
            elif outside and time_a.held_over and time_b.held_over:
                counts["held_over_ends"] += 1
            elif in_gap and time_b.held_over and not time_a.held_over:
                counts["held_over_b"] += 1
            else:
                counts["held_over_wrong"] += 1
                error(f"frame of tap {tap} at {sfd / 1e6:.3f} us is held over at "
                      f"{' and '.join(name for name, time in (('A', time_a), ('B', time_b)) if time.held_over)}, "
                      f"expected {'both' if outside else 'B alone' if in_gap else 'neither'}")
            continue
        if not near and (outside or in_gap):
            error(f"frame of tap {tap} at {sfd / 1e6:.3f} us is not held over at "
                  f"{'either adapter' if outside else 'B'}, though it lies "
                  f"{'outside the pulses' if outside else 'in the interval of the removed pulse'}")

        # BOUND
        counts["checked"] += 1
        difference = float((time_a.seconds - time_b.seconds) * Fraction(second_ps, 1000))
        differences.append(difference)
        start = max((pulse for pulse in pulses if pulse[1] <= sfd), default=None)
        if start is not None and start[0] + 1 in rises:
            position = (sfd - start[1]) / (rises[start[0] + 1] - start[1])
            if 0.4 <= position < 0.6:
                middles[start[0] % 2].append(difference)
        if first <= sfd < gap[0]:
            checked_intervals["before"].add(max(pulse for pulse, rise, _ in pulses if rise <= sfd))
        elif gap[1] < sfd <= last:
            checked_intervals["after"].add(max(pulse for pulse, rise, _ in pulses if rise <= sfd))
        if abs(difference) > args.bound_ns:
            error(f"frame of tap {tap} at {sfd / 1e6:.3f} us: aligned times {difference:+.2f} ns apart, "
                  f"bound {args.bound_ns:g} ns")

    # COVERAGE OF THE CHECK
    if counts["checked"] == 0:
        error("no pair of records was checked against the bound")
    if counts["held_over_b"] == 0:
        error("no frame fell in the interval of the removed pulse, so its holdover at B was not seen")
    for side in ("before", "after"):
        if len(checked_intervals[side]) < 3:
            error(f"pairs checked in {len(checked_intervals[side])} intervals {side} the removed pulse, "
                  f"at least 3 needed")
    means = [statistics.fmean(values) if values else 0.0 for values in middles]
    if min(abs(mean) for mean in means) < DRIFT_SEEN_NS or means[0] * means[1] > 0:
        error(f"the drift is not seen: mean differences {means[0]:+.2f} ns and {means[1]:+.2f} ns at the middle of "
              f"intervals after even and odd pulses, expected at least {DRIFT_SEEN_NS:g} ns of opposite signs")
    held = counts["held_over_b"] + counts["held_over_ends"] + counts["held_over_guard"] + counts["held_over_wrong"]
    accounted = counts["checked"] + held + counts["different"] + counts["not_aligned"]
    if accounted != counts["paired"]:
        error(f"{counts['paired']} pairs, but only {accounted} checked, held over or failed")
    for adapter, frames, (_, items) in zip(adapters, by_frame, aligned):
        if len(items) != len(frames) + sum(1 for frame, _ in items if frame is None) + duplicates[adapter["name"]]:
            error(f"adapter {adapter['name']}: {len(items)} digest records do not add up")
    if counts["paired"] + counts["unpaired"] != len(set(by_frame[0]) | set(by_frame[1])):
        error("the frames recorded do not add up to the pairs and the unpaired")

    # REPORT
    print(f"records: {counts['records_a']} at A, {counts['records_b']} at B; {counts['paired']} pairs by frame, "
          f"{counts['unpaired']} unpaired, {counts['unmatched']} unmatched")
    print(f"pairs: {counts['checked']} checked against {args.bound_ns:g} ns, held over {held} "
          f"({counts['held_over_b']} at B alone around pulse {number}, {counts['held_over_ends']} outside the "
          f"pulses, {counts['held_over_guard']} within {GUARD_PS / 1e6:g} us of the pulses that bound those, "
          f"{counts['held_over_wrong']} wrong), {counts['different']} with different digests, "
          f"{counts['not_aligned']} not aligned")
    print(f"intervals with checked pairs: {sorted(checked_intervals['before'])} before pulse {number}, "
          f"{sorted(checked_intervals['after'])} after it")
    if differences:
        ordered = sorted(differences)
        largest = max(ordered, key=abs)
        print(f"difference A - B: largest {largest:+.2f} ns, mean {statistics.fmean(ordered):+.2f} ns, standard "
              f"deviation {statistics.pstdev(ordered):.2f} ns, 1% {ordered[len(ordered) // 100]:+.2f} ns, "
              f"median {ordered[len(ordered) // 2]:+.2f} ns, 99% {ordered[len(ordered) * 99 // 100]:+.2f} ns")
        print(f"mean difference at the middle of intervals after even pulses {means[0]:+.2f} ns "
              f"({len(middles[0])} pairs), after odd pulses {means[1]:+.2f} ns ({len(middles[1])} pairs)")
        histogram = {}
        for difference in ordered:
            low = int(difference // HISTOGRAM_NS) * HISTOGRAM_NS
            histogram[low] = histogram.get(low, 0) + 1
        for low in sorted(histogram):
            print(f"  {low:+4d} to {low + HISTOGRAM_NS:+4d} ns  {histogram[low]:7d}")

    with open(args.result, "w") as out:
        for name, value in counts.items():
            out.write(f"{name} {value}\n")
    if len(errors) > SHOWN:
        print(f"ERROR {len(errors) - SHOWN} further errors")
    print(f"{'FAIL' if errors else 'PASS'} two adapters: {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
