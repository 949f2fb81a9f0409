import random
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

sys.path.insert(0, str(ROOT / "tools"))
import faults  # noqa: E402


# CONSTANT OPERATOR

@pytest.mark.parametrize("line, faulty", [
    ("          if (word_index == 6'd2)", "          if (word_index == 6'd3)"),
    ("  localparam logic [23:0] RING_WORDS = 24'd12288;", "  localparam logic [23:0] RING_WORDS = 24'd12289;"),
    ("  localparam logic [9:0] BANK_GENEVE     = 10'h006;  // bit 16 enable, port in 15:0",
     "  localparam logic [9:0] BANK_GENEVE     = 10'h007;  // bit 16 enable, port in 15:0"),
    ("  parameter int BRIDGE_INPUT_DELAY = 33   // DELAYG steps, 2 per tap",
     "  parameter int BRIDGE_INPUT_DELAY = 34   // DELAYG steps, 2 per tap"),
    ("  assign x = 4'b0101;", "  assign x = 4'b0110;"),
    ("  assign x = 4'B1001;", "  assign x = 4'B1010;"),
    ("  assign x = 4'd15;", "  assign x = 4'd14;"),
    ("  assign x = 8'hFF;", "  assign x = 8'hFE;"),
    ("  assign x = 1'b1;", "  assign x = 1'b0;"),
    ("  assign x = 32'h0001_0001;", "  assign x = 32'h0001_0002;"),
    ("  assign x = 12'sd7;", "  assign x = 12'sd8;"),
    ("  assign x = 3'o5;", "  assign x = 3'o6;"),
    ("  assign x = 'h1f;", "  assign x = 'h20;"),
    ("  assign x = data[7:0] + 2;", "  assign x = data[7:0] + 3;"),
    ("  assign x = {8{1'b0}};", "  assign x = {8{1'b1}};"),
    ('    $display("frame %0d", 5);', '    $display("frame %0d", 6);'),
])
def test_constant_changes_the_value(line, faulty):
    assert faults.constant_off_by_one(line) == faulty


@pytest.mark.parametrize("line", [
    "  assign x = 4'bxx01;",
    "  logic [9:0] bank;",
    "  // 6'd2 is the third word",
    "  assign y = data[3];",
    "  assign x = a;",
])
def test_constant_leaves_widths_and_unknowns(line):
    assert faults.constant_off_by_one(line) is None


# Every sized literal keeps its size and base and moves by exactly one.
def test_constant_keeps_the_width():
    generator = random.Random(5)
    for _ in range(2000):
        width = generator.randint(1, 40)
        base, form = generator.choice([("d", "d"), ("h", "x"), ("b", "b"), ("o", "o")])
        value = generator.randrange(1 << width)
        digits = format(value, form)
        line = f"  assign word = {width}'{base}{digits};"
        faulty = faults.constant_off_by_one(line)
        match = re.fullmatch(r"  assign word = (\d+)'([dhbo])([0-9a-f]+);", faulty)
        assert match, faulty
        assert int(match.group(1)) == width and match.group(2) == base
        new = int(match.group(3), {"d": 10, "h": 16, "b": 2, "o": 8}[base])
        assert abs(new - value) == 1 and new < 1 << width
