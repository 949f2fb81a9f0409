import argparse
import sys

from .cases import read_frames
from .config import read_bank_file
from .parser import LENGTH_MAX
from .record import DIGESTED, SAMPLED_OUT, digest, frame_outcome


# The fourth field is 1 for a frame that gives a record, 2 for a selected frame that is
# sampled out and 0 for any other, so a bank with T = 0 and no exempt rule writes the lines
# of release 1.3.
OUTCOME_FIELD = {DIGESTED: 1, SAMPLED_OUT: 2}


def expect_line(case, bank, bank_index: int, tap: int) -> str:
    details = digest(case.frame, bank)
    outcome = OUTCOME_FIELD.get(frame_outcome(case.frame, bank, bank_index, tap, 0)[0], 0)
    return (f"E {case.group} {case.variant} {outcome} {details.crc:08x} {details.hash:016x} "
            f"{details.result.flags:03x} {min(len(case.frame), LENGTH_MAX)} {len(details.string)}")


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m ipd.expect",
                                     description="Write the model's expected digests of a frames file.")
    parser.add_argument("--bank", required=True, help="bank file, 1024 hex words")
    parser.add_argument("--bank-index", type=int, required=True, choices=(0, 1))
    parser.add_argument("--frames", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tap", type=int, default=0, choices=range(8),
                        help="tap used for the rule tap masks (default 0)")
    arguments = parser.parse_args(argv)

    try:
        bank = read_bank_file(arguments.bank)
        cases = read_frames(arguments.frames)
    except (OSError, ValueError) as error:
        print(f"ipd.expect: {error}", file=sys.stderr)
        return 1

    lines = [expect_line(case, bank, arguments.bank_index, arguments.tap) for case in cases]
    with open(arguments.out, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")
    outcomes = [line.split()[3] for line in lines]
    print(f"ipd.expect: {len(lines)} frames, {outcomes.count('1')} recorded, {outcomes.count('2')} sampled out, "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
