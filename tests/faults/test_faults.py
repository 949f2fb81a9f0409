import random
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "faults.py"
CASES = ROOT / "tests" / "cases" / "faults"

sys.path.insert(0, str(ROOT / "tools"))
import faults  # noqa: E402


def tool(*arguments, cwd=ROOT):
    return subprocess.run([sys.executable, str(TOOL), *map(str, arguments)], cwd=cwd, capture_output=True,
                          text=True, timeout=300)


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


# VERDICTS
# Each excerpt has the form that its check prints, copied from a failing run of a planted row
# where one was seen, and otherwise from the message in the check's source.

DIGEST_FAIL = """tb_digest_core: 10 of 2055 strings checked, 10 errors, 129 cycles, 0 resets
tb_digest_core: FAIL
make: *** [Makefile:38: digest_core] Error 1
"""
TRACE_WIDTH = """%Warning-WIDTHEXPAND: rtl/trace/trace_readback.sv:32:27: Operator VAR 'RING_WORDS' expects 25 bits
%Error: Exiting due to 4 warning(s)
make: *** [Makefile:20: build/trace/trace/obj/Vtrace_harness] Error 1
"""
PARSER_PASS = """[0] %Error: parser_alignment.sv:48: Assertion failed in TOP.engine_parser.alignment: parser alignment: x
[0] %Error: parser_alignment.sv:54: Assertion failed in TOP.engine_parser.alignment: parser alignment: y
planted: both breaks of the alignment rule were reported
parser: 714 frames checked, 0 mismatches, longest parse 52 cycles
"""
PARSER_STOP = PARSER_PASS + """[2170] %Error: parser_alignment.sv:48: Assertion failed in TOP.engine_parser.alignment: parser alignment: x
%Error: /tree/tb/checks/parser_alignment.sv:48: Verilog $stop
Aborting...
make: *** [Makefile:64: parser] Error 1
"""
TOP_FAIL = """PASS smoke: 0 errors, 616.1 us simulated, 3289634 evaluations, 5.0 s [5 s wall]
FAIL mutations: 24 errors, 860.7 us simulated, 4586865 evaluations, 7.0 s
    ERROR      713.031 us  tap 5: digest record with timestamp 0000db79, crc 5f4ea35f, matches no frame sent
0 passed, 34 failed (103 s wall)
make: *** [Makefile:100: tb-short] Error 1
"""


@pytest.mark.parametrize("name, code, output, outcome, evidence", [
    ("unit", 2, DIGEST_FAIL, "fail", "tb_digest_core: FAIL"),
    ("unit", 0, "tb_digest_core: PASS\ntb_digest_core: PASS\n", "pass", "tb_digest_core: PASS"),
    ("unit", 2, TRACE_WIDTH, "not run", "does not build (Verilator)"),
    ("unit", 2, "tb_digest_core: FAIL, need +vectors= with every length 0 to 512\n", "not run", "no vectors"),
    ("unit", 0, "tb_trace_capture: PASS, 9909671 core cycles\nSegmentation fault\n", "not run", "crashed"),
    ("parser", 0, PARSER_PASS, "pass", "parser: 714 frames"),
    ("parser", 2, PARSER_STOP, "fail", "Assertion failed"),
    ("parser", 2, PARSER_PASS + "Aborting...\n", "not run", "aborted"),
    ("parser", 2, "MISMATCH v4_tcp vxlan4: start=14/64\nparser: 714 frames checked, 131 mismatches\n", "fail", "MISMATCH"),
    ("parser", 2, "planted: wrong report: skip\nmake: *** [Makefile:97: alignment-planted] Error 1\n", "fail",
     "wrong report"),
    ("parser", 2, "python3 plant_alignment.py --plant turn\nmake: *** [Makefile:80: x] Error 1\n", "not run",
     "without a failure"),
    ("engine", 2, "FAIL: no word taken and no record given for 100,000 cycles\n", "fail", "no word taken"),
    ("engine", 2, "FAIL: cannot open build/engine/short.expect\n", "not run", "missing"),
    ("engine", 1, "RECORD MISMATCH v4_tcp plain: crc 1/2\n", "fail", "RECORD MISMATCH"),
    ("top", 2, TOP_FAIL, "fail", "FAIL mutations: 24 errors"),
    ("top", 0, "PASS smoke: 0 errors [5 s wall]\n34 passed, 0 failed (123 s wall)\n", "pass", "34 passed"),
    ("top", 2, "FAIL mutations: time-out after 600 s (log x)\n0 passed, 1 failed (600 s wall)\n", "not run",
     "ran out of time"),
    ("top", 2, "    ERROR  436.714 us  cannot open build/netlist/data/tb_min.geneve.expect\n", "not run", "missing"),
    ("top", 1, "ERROR no testbench binary at build/tb/obj/Vipd_top\n0 passed, 1 failed\n", "not run", "did not start"),
    ("fourstate", 2, "tb_fourstate: BR_WR_N off its power-up level at 3000 samples\ntb_fourstate: FAIL\n", "fail",
     "tb_fourstate: FAIL"),
    ("fourstate", 2, "fourstate: simulator ended with status 124\n", "not run", "out of time"),
    ("fourstate", 2, "fourstate: Icarus did not build the image, see build/fourstate/build.log\n", "not run",
     "does not build"),
    ("pins", 2, "pins: constraints/ipd.lpf differs from what tools/pinplan.py writes\n", "fail", "differs"),
    ("pins", 0, "pinplan: PASS, the pin table of doc/board.rst is what the plan writes (160 pins)\n", "pass", "PASS"),
    ("budget", 1, "FAIL: rtl bridge: 38 of 42 pins have a DELAYG of 34 steps\nbudget check: FAIL, 1 problems\n",
     "fail", "budget check: FAIL"),
    ("budget", 1, "FAIL: yosys could not elaborate ipd_top:\nbudget check: FAIL, 1 problems\n", "not run", "yosys"),
    ("budget", 1, "Traceback (most recent call last):\n  File \"x\", line 1\nKeyError: 'bridge'\n", "not run",
     "KeyError"),
    ("pytest", 1, "FAILED tests/model/test_cases.py::test_mutated\n1 failed, 94 passed in 2.50s\n", "fail", "1 failed"),
    ("pytest", 0, "95 passed in 2.41s\n", "pass", "95 passed"),
    ("pytest", 2, "ERROR tests/model/test_broken.py\n!!!! Interrupted: 1 error during collection !!!!\n1 error in 0.39s\n",
     "not run", "collect"),
    ("pytest", 5, "no tests ran in 0.01s\n", "not run", "no test ran"),
    ("unit", 2, "make: *** No rule to make target 'test'.  Stop.\n", "not run", "missing"),
    ("unit", 139, "tb_digest_core: string 0\n", "not run", "crashed"),
    ("unit", 0, "done\n", "not run", "without the line of a passing run"),
    ("unit", 0, "tb_sdram_interface: FAIL, 1 errors\ntb_sdram_interface: PASS, 0 errors\n", "not run", "exit 0 after"),
])
def test_verdicts(name, code, output, outcome, evidence, tmp_path):
    result, reason = faults.judge(faults.VERDICTS[name], code, output, str(tmp_path))
    assert (result, evidence in reason) == (outcome, True), reason


# A run that the check names by its log is judged from that log.
def test_followed_logs(tmp_path):
    (tmp_path / "delay_3300.log").write_text("power-up: trained\ntb_sdram_interface: FAIL, 590246 cycles, 2970 errors\n")
    (tmp_path / "delay_3950.log").write_text("power-up: trained\n")
    failed = "delay 3300 ps: FAIL, see delay_3300.log\nmake: *** [Makefile:41: delays] Error 1\n"
    crashed = "delay 3950 ps: FAIL, see delay_3950.log\nmake: *** [Makefile:41: delays] Error 1\n"
    missing = "delay 4650 ps: FAIL, see delay_4650.log\nmake: *** [Makefile:41: delays] Error 1\n"
    unit = faults.VERDICTS["unit"]
    assert faults.judge(unit, 2, failed, str(tmp_path))[0] == "fail"
    assert faults.judge(unit, 2, crashed, str(tmp_path))[0] == "not run"
    assert faults.judge(unit, 2, missing, str(tmp_path))[0] == "not run"

    (tmp_path / "mutations.log").write_text(
        "==== mutations (seed 1)\n[412] %Error: parser_alignment.sv:48: Assertion failed in TOP.ipd_top.x: parser alignment\n"
        "%Error: /tree/tb/checks/parser_alignment.sv:48: Verilog $stop\nAborting...\n")
    (tmp_path / "edge.log").write_text("==== edge (seed 1)\n")
    top = faults.VERDICTS["top"]
    stopped = "FAIL mutations: no verdict line, exit code -6 (log mutations.log)\n0 passed, 1 failed (9 s wall)\n"
    aborted = "FAIL edge: no verdict line, exit code -11 (log edge.log)\n0 passed, 1 failed (9 s wall)\n"
    assert faults.judge(top, 2, stopped, str(tmp_path))[0] == "fail"
    assert faults.judge(top, 2, aborted, str(tmp_path))[0] == "not run"


# PLANTED INPUTS
# A stand-in counter with a tiny testbench, and one row for each outcome of a run.

RUN_OUTCOMES = {
    "F1": ("caught", "tb_strobe_counter: FAIL"),
    "F2": ("MISSED", "tb_strobe_counter: PASS"),
    "F3": ("NOT RUN", "does not build (Verilator)"),
    "F4": ("NOT RUN", "crashed (Python traceback): ValueError"),
    "F5": ("NOT RUN", "time-out after 5"),
    "F6": ("NOT RUN", "a file or command is missing"),
    "F7": ("NOT RUN", "not found exactly once"),
    "F8": ("NOT RUN", "without a failure that the check reports"),
    "F9": ("listed", "does not build"),
}


def outcomes(text):
    found = {}
    lines = text.split("\n")
    for number, line in enumerate(lines):
        match = re.match(r"(F\d+) (caught|MISSED|NOT RUN|listed)\b(.*)", line)
        if match:
            detail = match.group(3) if match.group(2) == "listed" else lines[number + 1]
            found[match.group(1)] = (match.group(2), detail)
    return found


def test_planted_run(tmp_path):
    result = tool("--root", CASES / "tree", "--table", CASES / "table.tsv", "run", "--jobs", 3, "--timeout", 5,
                  "--logs", tmp_path)
    found = outcomes(result.stdout)
    assert sorted(found) == sorted(RUN_OUTCOMES), result.stdout + result.stderr
    for row, (word, evidence) in RUN_OUTCOMES.items():
        assert found[row][0] == word and evidence in found[row][1], (row, found[row])
    assert "faults: 1 caught, 1 missed, 6 not run, 1 listed and not run" in result.stdout
    assert result.returncode == 1


def test_planted_baseline(tmp_path):
    result = tool("--root", CASES / "tree", "--table", CASES / "table.tsv", "baseline", "--jobs", 3, "--timeout", 5,
                  "--logs", tmp_path)
    lines = result.stdout.split("\n")
    verdicts = {re.search(r"\(([F\d ]+)\)$", line).group(1): line.split()[1] for line in lines
                if line.startswith("baseline ")}
    assert verdicts == {"F1 F2 F3 F7": "pass", "F4": "pass", "F5": "pass", "F6": "NOT", "F8": "NOT"}, result.stdout
    assert result.returncode == 1


# The listed rows of the project's own table are neither run nor counted.
def test_project_table():
    rows = faults.read_table(faults.TABLE)
    listed = {row["id"] for row in rows if row["status"]}
    assert listed == {"F4", "F5", "F6", "F18", "F27", "F30", "F50", "F52", "F56", "F65", "F69", "F70", "F71", "F74"}
    assert all(row["verdict"] in faults.VERDICTS for row in rows)
    assert len(rows) - len(listed) >= 3


# DRAW

def git(folder, *arguments):
    subprocess.run(["git", "-c", "user.name=draw", "-c", "user.email=draw@localhost", *arguments], cwd=folder,
                   check=True, capture_output=True)


@pytest.fixture
def release(tmp_path):
    tree = tmp_path / "tree"
    (tree / "rtl").mkdir(parents=True)
    (tree / "tests" / "faults").mkdir(parents=True)
    counter = (CASES / "tree" / "rtl" / "strobe_counter.sv").read_text()
    (tree / "rtl" / "strobe_counter.sv").write_text(counter)
    (tree / "rtl" / "untouched.sv").write_text("module untouched;\n  assign a = b == 4'd3;\nendmodule\n")
    git(tree, "init", "-q")
    git(tree, "add", ".")
    git(tree, "commit", "-q", "-m", "base")

    # The release rewrites two lines and adds one.
    changed = counter.replace("4'd5;", "4'd7;").replace("if (reset)", "if (reset || flush)")
    changed = changed.replace("  assign idle", "  assign full = count == 4'd15;\n  assign idle")
    (tree / "rtl" / "strobe_counter.sv").write_text(changed)
    git(tree, "commit", "-q", "-am", "release")
    return tree


def test_draw_on_changed_lines(release):
    table = release / "tests" / "faults" / "table.tsv"
    sources = [f"rtl/strobe_counter.sv:make -C tb test:rtl:unit", "rtl/untouched.sv:make -C tb test:rtl:unit"]
    result = tool("--root", release, "--table", table, "draw", "--seed", 1201, "--changed", "HEAD~1", "--count", 3,
                  *sources)
    assert result.returncode == 0, result.stderr
    rows = faults.read_table(str(table))
    changed = {"  assign done = count == 4'd7;", "    if (reset || flush)", "  assign full = count == 4'd15;"}
    assert {row["line"] for row in rows} == changed
    assert [row["origin"].split(",")[1] for row in rows] == [" seed 1201", " seed 1202", " seed 1203"]
    assert all("lines changed since" in row["origin"] and "match" not in row["origin"] for row in rows)
    assert [row["id"] for row in rows] == ["F1", "F2", "F3"]

    # Each row is drawn again alone from its own seed.
    first = table.read_text()
    table.unlink()
    again = tool("--root", release, "--table", table, "draw", "--seed", 1201, "--changed", "HEAD~1", "--count", 3,
                 *sources)
    assert again.returncode == 0 and table.read_text() == first

    # A fourth row finds no changed line left, and the table stays as it is.
    more = tool("--root", release, "--table", table, "draw", "--seed", 1204, "--changed", "HEAD~1", "--count", 1,
                *sources)
    assert more.returncode != 0 and table.read_text() == first


def test_draw_takes_the_verdict_of_the_check(release):
    table = release / "tests" / "faults" / "table.tsv"
    tool("--root", release, "--table", table, "draw", "--seed", 7, "--changed", "HEAD~1",
         "rtl/strobe_counter.sv:make -C tb test:rtl:unit")
    result = tool("--root", release, "--table", table, "draw", "--seed", 8, "--changed", "HEAD~1",
                  "rtl/strobe_counter.sv:make -C tb test:rtl")
    assert result.returncode == 0, result.stderr
    assert [row["verdict"] for row in faults.read_table(str(table))] == ["unit", "unit"]
    unknown = tool("--root", release, "--table", table, "draw", "--seed", 9, "--changed", "HEAD~1",
                   "rtl/strobe_counter.sv:make -C tb other:rtl")
    assert unknown.returncode != 0 and "no verdict" in unknown.stderr


def test_rows_are_committed_before_a_run(release):
    table = release / "tests" / "faults" / "table.tsv"
    tool("--root", release, "--table", table, "draw", "--seed", 7, "--changed", "HEAD~1",
         "rtl/strobe_counter.sv:make -C tb test:rtl:unit")
    with pytest.raises(SystemExit, match="not committed"):
        faults.table_committed(str(release), str(table))
    git(release, "add", ".")
    git(release, "commit", "-q", "-m", "rows")
    faults.table_committed(str(release), str(table))
