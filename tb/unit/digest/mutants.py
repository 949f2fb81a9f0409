import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
FLAGS = "--cc --exe --build -j 2 -Wall -Wno-fatal -Wno-UNUSEDPARAM"

# name, file, original text, mutated text, make target, and for some rows the check whose
# report must appear, so that a fault caught by another check does not count
MUTANTS = [
    ("rotation", "digest_core.sv", "rotl(v1, 13)", "rotl(v1, 12)", "digest_core"),
    ("length_block", "digest_core.sv", "data_last && base_odd && word_bytes == 3'd4",
     "data_last && base_odd && word_bytes == 3'd3", "digest_core"),
    ("crc_fold", "digest_core.sv", "shifted = {16'b0, register[31:16]}", "shifted = {16'b0, register[30:15]}",
     "digest_core"),
    ("tap_ignored", "rule_match.sv", "rule_enable && rule_tap", "rule_enable", "rule_match"),
    ("bank_ignored", "rule_match.sv", "busy && rule_valid && rule_bank == bank", "busy && rule_valid",
     "rule_match"),
    ("high_latch", "tap_counters.sv", "if (read_offset == 4'(COUNTER_BYTES_LO))",
     "if (read_offset == 4'(COUNTER_BYTES_HI))", "tap_counters"),
    ("bridge_add", "tap_counters.sv", "events.frame ? events.bridge_drops : 8'd0",
     "events.frame ? {1'b0, events.bridge_drops[6:0]} : 8'd0", "tap_counters"),
    ("headroom", "record_merge.sv", "(issue ? 13'd3 : 13'd2)", "(issue ? 13'd2 : 13'd1)", "record_merge"),
    ("saturation", "record_merge.sv", "tap_drops[i] != 8'hff", "1'b1", "record_merge"),
    ("resume_level", "record_merge.sv", "free_seen >= {1'b0, resume_level}",
     "free_seen >= {1'b0, resume_level} - 13'd8", "record_merge"),
    ("pointer", "record_merge.sv", "pointer <= i == REQUESTERS - 1 ? 4'd0 : 4'(i + 1);", "pointer <= 4'(i);",
     "record_merge"),
    ("lost_timebase", "record_merge.sv", "if (write_first || grant[TIMEBASE]) begin",
     "if (write_first || grant[TIMEBASE] || write_drop) begin", "record_merge"),
    ("drop_then_tap_0", "record_merge.sv", "pointer <= 4'(TIMEBASE);", "pointer <= '0;", "record_merge"),
    ("drop_then_pps", "record_merge.sv", "pointer <= 4'(TIMEBASE);", "pointer <= 4'(PPS);", "record_merge"),
    ("pps_lost_when_full", "record_merge.sv", "else if (grant[PPS])\n      pps_due <= 1'b0;",
     "else if (grant[PPS] || drop_all)\n      pps_due <= 1'b0;", "record_merge"),
    ("resume_floor_3", "record_merge.sv", "RESUME_MIN    = 4;", "RESUME_MIN    = 3;", "record_merge"),
    ("pps_word_order", "record_merge.sv", "{pps_interval_held, 16'b0, pps_capture_held[47:32]}",
     "{16'b0, pps_capture_held[47:32], pps_interval_held}", "record_merge"),
    ("pps_free_stuck", "record_merge.sv", "assign pps_free = !pps_due;", "assign pps_free = 1'b1;", "record_merge"),
    ("pps_stamped_now", "record_merge.sv", "special_record.timestamp = pps_capture_held[31:0];",
     "special_record.timestamp = time_now[31:0];", "record_merge"),
    ("gray_to_binary", "timebase_sample.sv", "binary[i] = ^(gray >> i);",
     "binary[i] = ^(gray >> (i + 1)) ^ gray[0];", "timebase"),
    ("gray_out", "timebase.sv", "count ^ (count >> 1)", "count ^ (count >> 2)", "timebase"),
    ("pps_filter_length", "pps_capture.sv", "assign rise = pps_seen && !level && run == $bits(run)'(PPS_FILTER - 1);",
     "assign rise = pps_seen && !level && run == $bits(run)'(PPS_FILTER - 2);", "pps_capture_seeds", "counts:"),
    ("pps_window_compare", "pps_capture.sv", "in_window <= since >= lower_early && since <= upper_early",
     "in_window <= since > lower_early && since <= upper_early", "pps_capture_seeds", "counts:"),
    ("pps_timeout", "pps_capture.sv", "timed_out <= since >= timeout_early", "timed_out <= since > timeout_early",
     "pps_capture_seeds", "counts:"),
    ("pps_interval", "pps_capture.sv", "interval <= lost_time || timed_out ? '0 : since;",
     "interval <= lost_time ? '0 : since;", "pps_capture_seeds", "record_fields:"),
    ("pps_count_gap", "pps_capture.sv", "edge_count <= edge_count + 32'd1;",
     "edge_count <= edge_count + 32'(!record_busy);", "pps_capture_seeds", "record_fields:"),
    ("pps_record_overwrite", "pps_capture.sv", "assign record_start = accepted && !record_busy;",
     "assign record_start = accepted;", "pps_capture_seeds", "record_gap:"),
    ("pps_record_free", "pps_capture.sv", ".target_ready (record_free),", ".target_ready (1'b1),", "pps_capture_seeds",
     "record_free:"),
    ("pps_limits_mixed", "pps_capture.sv",
     "    end else if (limits_taken) begin\n"
     "      lower_early   <= lower_sum[32] ? '0 : lower_sum[31:0];\n"
     "      upper_early   <= period_taken + window_less;\n"
     "      timeout_early <= timeout_less;\n",
     "    end else begin\n"
     "      lower_early   <= period > window ? period - window - 32'd1 : '0;\n"
     "      upper_early   <= period + window - 32'd1;\n"
     "      if (limits_taken) timeout_early <= timeout_less;\n",
     "pps_capture_cases", "counts:"),
    ("pps_defaults_kept", "pps_capture.sv", "if (!rst_core_n)\n      limits_pending <= 1'b1;",
     "if (!rst_core_n)\n      limits_pending <= 1'b0;", "pps_capture_seeds", "counts:"),
    ("pps_lost_flag", "pps_capture.sv", "if (timed_out)\n          lost_time <= 1'b1;",
     "if (1'b0)\n          lost_time <= 1'b1;", "pps_capture_seeds", "lost:"),
    ("pps_gray", "pps_capture.sv", "edges_gray   <= edge_count ^ (edge_count >> 1);",
     "edges_gray   <= edge_count ^ (edge_count >> 2);", "pps_capture_seeds", "counts:"),
    ("pps_capture_time", "pps_capture.sv", "capture  <= time_count - 48'd1;",
     "capture  <= time_count;", "pps_capture_seeds", "record_fields:"),
]


def main():
    # the build folder of the digest unit, which holds the vectors that make mutants writes
    build = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "digest"
    vectors = build / "digest_vectors.txt"
    if not vectors.exists():
        sys.exit(f"mutants: no vectors at {vectors}; make mutants writes them")
    missed = 0
    for name, file, original, mutated, target, *check in MUTANTS:
        work = build / "mutant" / name
        shutil.rmtree(work, ignore_errors=True)
        (work / "rtl").mkdir(parents=True)
        for source in (ROOT / "rtl" / "digest").glob("*.sv"):
            shutil.copy(source, work / "rtl")
        path = work / "rtl" / file
        text = path.read_text()
        if text.count(original) != 1:
            print(f"mutants: {name}: the original text is not found once in {file}")
            missed += 1
            continue
        path.write_text(text.replace(original, mutated))
        shutil.copy(vectors, work)
        run = subprocess.run(["make", "-s", f"DIGEST={work / 'rtl'}", f"BUILD={work}", f"VERILATOR_FLAGS={FLAGS}",
                              target], cwd=HERE, capture_output=True, text=True)
        (work / "log").write_text(run.stdout + run.stderr)
        reports = [line for line in run.stderr.splitlines() if line.startswith("tb_")]
        reports += [line for line in run.stdout.splitlines() if line.startswith("tb_") and "FAIL" in line]
        own = [line for line in reports if check and check[0] in line]
        if run.returncode == 0:
            print(f"mutants: {name}: NOT CAUGHT")
            missed += 1
        elif not reports:
            print(f"mutants: {name}: the build failed, see {work / 'log'}")
            missed += 1
        elif check and not own:
            print(f"mutants: {name}: not caught by its own check ({check[0]}), {reports[0]}")
            missed += 1
        else:
            print(f"mutants: {name}: caught, {(own or reports)[0]}")
    print(f"mutants: {len(MUTANTS) - missed} of {len(MUTANTS)} caught")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
