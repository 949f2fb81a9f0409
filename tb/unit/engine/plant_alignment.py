import argparse
import re
import sys

# Each plant breaks one half of the parser's alignment rule where its pattern matches, once.
# A turn is found by the bound check that guards it.
def turn_to_type(check: str) -> tuple[str, str]:
    return (rf"(overrun_seen = {check};\s*if \({check} == 2'b00\) begin(?:\s*\w+\s*=\s*[^;]+;)*?"
            rf"\s*toggle\s*=\s*1'b1;\s*step_next\s*=\s*)STEP_SKIP;", r"\1STEP_TYPE;")


PLANTS = {
    # the VXLAN turn goes straight to the inner EtherType, with no skip after it
    "turn": turn_to_type("check_30"),
    # so does the turn at a control word
    "control_word": turn_to_type("check_18"),
    # and the turn at protocol 143
    "ethernet_ip": turn_to_type("check_14"),
    # a skip step decides the tunnel depth, which a second-level tunnel reaches
    "skip": (r"STEP_SKIP:\n(\s*)if \(word_index == word_last\)\n(\s*)step_next = after_skip;",
             r"STEP_SKIP: begin\n\1deep = level == 2'd2;\n\1if (word_index == word_last)\n"
             r"\2step_next = after_skip;\n\1end"),
}


def main() -> int:
    parser = argparse.ArgumentParser(description="Write a copy of the parser that breaks its alignment rule.")
    parser.add_argument("--plant", required=True, choices=sorted(PLANTS))
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.source, encoding="utf-8") as handle:
        text = handle.read()
    pattern, replacement = PLANTS[arguments.plant]
    matches = len(re.findall(pattern, text))
    if matches != 1:
        print(f"plant_alignment: {arguments.plant}: the lines to change match {matches} times in {arguments.source}, "
              "not once", file=sys.stderr)
        return 1
    planted = re.sub(pattern, replacement, text)
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write(planted)
    print(f"plant_alignment: {arguments.plant} written to {arguments.out}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
