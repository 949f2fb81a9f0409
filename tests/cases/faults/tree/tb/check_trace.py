import sys

counts = []
with open(sys.argv[1]) as handle:
    for line in handle:
        if line.startswith("count "):
            counts.append(int(line.split()[1]))

# Each count stays or rises by one, from zero to the end of the frame
steps = [after - before for before, after in zip(counts, counts[1:])]
bad = [step for step in steps if step not in (0, 1)]
if counts[:1] != [0] or counts[-1:] != [5] or bad:
    print(f"tb_strobe_trace: FAIL, counts {counts}")
    sys.exit(1)
print(f"tb_strobe_trace: PASS, {len(counts)} counts")
