#include <algorithm>
#include <array>
#include <utility>

#include "line_runs.h"
#include "scenarios.h"

namespace {

constexpr int TAPS = Env::TAPS;

// SUSTAINED RUNS AT AN 8-BYTE GAP
// The longest walk of each length on every tap, at the shortest legal gap, with a 2-byte
// preamble and with the SFD alone. Where release 1.1 has a burst limit (64 to 70 bytes) a
// run is about twice that limit, so the loss it derives shows well inside the run. At 98
// and 100 bytes, which keep a margin, 8,000 frames fill the speed bridge if the engine
// falls 0.4 cycles a frame behind the line.
struct Case {
  const char* name;  // the case run alone
  const char* group;
  int preamble;
  int frames;  // on each tap
};

const Case CASES[] = {
    {"gap8_runs_64_2", "walk_64", SHORT_PREAMBLE, 3000},   {"gap8_runs_64_1", "walk_64", SFD_ALONE, 3000},
    {"gap8_runs_66_2", "walk_66", SHORT_PREAMBLE, 4000},   {"gap8_runs_66_1", "walk_66", SFD_ALONE, 4000},
    {"gap8_runs_68_2", "walk_68", SHORT_PREAMBLE, 8000},   {"gap8_runs_68_1", "walk_68", SFD_ALONE, 6000},
    {"gap8_runs_69_2", "walk_69", SHORT_PREAMBLE, 16000},  {"gap8_runs_70_1", "walk_70", SFD_ALONE, 16000},
    {"gap8_runs_98_2", "walk_98", SHORT_PREAMBLE, 8000},   {"gap8_runs_98_1", "walk_98", SFD_ALONE, 8000},
    {"gap8_runs_100_2", "walk_100", SHORT_PREAMBLE, 8000}, {"gap8_runs_100_1", "walk_100", SFD_ALONE, 8000},
};

constexpr size_t CASE_COUNT = sizeof CASES / sizeof CASES[0];

struct Run {
  const Case* spec;
  const Stack* stack;
  Spans spans;
  Snapshot before, after;
};

// A frame dropped by the speed bridge is counted in the END of the next frame taken, so one
// frame at the standard spacing follows every run once the FIFO has drained.
void drain_and_flush(Env& env, const char* group) {
  env.sim.run_for(200 * US);
  Spans flush = queue_stack(env, group, 1, STANDARD_GAP, STANDARD_PREAMBLE, -1);
  wait_stack(env, flush, 64);
  env.sim.run_for(20 * US);
}

Run send_case(Env& env, const Case& spec, int launch) {
  Run run{&spec, &rate_stack(spec.group), {}, read_counters(env), {}};
  run.spans = queue_stack(env, spec.group, spec.frames, SHORT_GAP, spec.preamble, launch);
  wait_stack(env, run.spans, run.stack->length);

  // Losses are counted by check_case, so the scoreboard lets them pass.
  allow_drops(env, run.spans);
  drain_and_flush(env, spec.group);
  run.after = read_counters(env);
  return run;
}

// CHECKS
// No frame may be lost: every frame gives its record, BRIDGE_DROPS stays, and FRAMES and
// DIGESTED rise by the frames sent and the flush frame.
void check_case(Env& env, const Run& run) {
  const Case& spec = *run.spec;
  const Stack& stack = *run.stack;
  double line = line_cycles(stack.length, SHORT_GAP, spec.preamble);
  char label[64];
  std::snprintf(label, sizeof label, "%s, %d-byte preamble", spec.group, spec.preamble);
  check_spacing(env, run.spans, line * CORE_NS * 1000, label, SHORT_GAP, spec.preamble);

  size_t lost_taps = 0, lost_total = 0;
  long first_anywhere = -1;
  for (int tap = 0; tap < TAPS; tap++) {
    Loss loss = run_loss(env, run.spans, tap);
    uint32_t drops = run.after[tap].bridge_drops - run.before[tap].bridge_drops;
    uint32_t frames = run.after[tap].frames - run.before[tap].frames;
    uint32_t digested = run.after[tap].digested - run.before[tap].digested;
    size_t sent = run.spans[tap].count;
    tblog.info("tap %d, %s: %zu frames sent, %zu lost, first lost frame %ld; BRIDGE_DROPS %u, FRAMES %u, DIGESTED %u;"
               " %.2f cycles a frame taken after the first loss", tap, label, sent, loss.lost, loss.first_lost, drops,
               frames, digested, cycles_of(loss.rate));
    if (loss.lost)
      tblog.error("tap %d, %s: %zu of %zu frames lost, the first at frame %ld", tap, label, loss.lost, sent,
                  loss.first_lost);
    if (drops) tblog.error("tap %d, %s: BRIDGE_DROPS rose by %u", tap, label, drops);
    if (frames != sent + 1 || digested != sent + 1)
      tblog.error("tap %d, %s: FRAMES rose by %u and DIGESTED by %u for %zu frames", tap, label, frames, digested,
                  sent + 1);
    if (run.after[tap].records_dropped)
      tblog.error("tap %d, %s: RECORDS_DROPPED is %u", tap, label, run.after[tap].records_dropped);
    lost_taps += loss.lost > 0;
    lost_total += loss.lost;
    if (loss.first_lost >= 0 && (first_anywhere < 0 || loss.first_lost < first_anywhere))
      first_anywhere = loss.first_lost;
  }

  Limit limit = burst_limit(FIFO_WORDS, frame_words(stack.length), line, stack.engine_cycles);
  char derived[64] = "no burst limit";
  if (limit.any) std::snprintf(derived, sizeof derived, "burst limit %.0f to %.0f frames", limit.low, limit.high);
  tblog.info("%s: %d frames on each of %d taps, %d-byte gap, %.1f line cycles a frame, %.2f engine cycles derived,"
             " margin %.2f, %s; %zu lost on %zu taps, first at frame %ld", label, spec.frames, TAPS, SHORT_GAP, line,
             stack.engine_cycles, line - stack.engine_cycles, derived, lost_total, lost_taps, first_anywhere);
}

// SCENARIOS
void run_cases(Env& env, const std::vector<const Case*>& cases) {
  PrintedQuota quota;
  env.bring_up("wide");
  std::vector<Run> runs;
  for (const Case* spec : cases) runs.push_back(send_case(env, *spec, 300 + int(runs.size())));
  env.finish();
  quota.renew();
  for (const Run& run : runs) check_case(env, run);
  if (env.score.drop_records) tblog.error("%llu drop records", (unsigned long long)env.score.drop_records);
}

void gap8_runs(Env& env) {
  std::vector<const Case*> cases;
  for (const Case& spec : CASES) cases.push_back(&spec);
  run_cases(env, cases);
}

template <size_t N>
void gap8_case(Env& env) {
  run_cases(env, {&CASES[N]});
}

template <size_t... N>
std::vector<ScenarioRegistration> register_cases(std::index_sequence<N...>) {
  return {ScenarioRegistration(CASES[N].name, gap8_case<N>, Set::Named)...};
}

const ScenarioRegistration registration{"gap8_runs", gap8_runs, Set::Long};
const std::vector<ScenarioRegistration> case_registrations = register_cases(std::make_index_sequence<CASE_COUNT>());

}  // namespace
