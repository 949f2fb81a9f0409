import argparse

from ipd.cases import read_frames
from ipd.config import read_bank_file
from ipd.parser import parse
from ipd.record import frame_status


def parse_line(case, bank) -> str:
    status = frame_status(case.frame)
    if status == "runt":
        return f"P {case.group} {case.variant} runt"
    result = parse(case.frame, bank.vxlan_port, bank.geneve, bank.services)
    payload = result.prefix_bytes(bank.prefix_length)
    segments = list(result.segments) + [(0, 0)] * (4 - len(result.segments))
    fields = " ".join(f"{kind} {size // 4}" for kind, size in segments)
    return (f"P {case.group} {case.variant} {status} {result.start} {result.header_bytes} {payload} "
            f"{fields} {result.flags:03x} {result.key:080x}")


def main() -> None:
    parser = argparse.ArgumentParser(
        description="Write the model's parse result of every frame in a frames file, one line a frame")
    parser.add_argument("--bank", required=True)
    parser.add_argument("--frames", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    bank = read_bank_file(arguments.bank)
    lines = [parse_line(case, bank) for case in read_frames(arguments.frames)]
    with open(arguments.out, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
