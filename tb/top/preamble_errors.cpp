#include <array>
#include <cstdio>
#include <string>
#include <vector>

#include "line_runs.h"
#include "scenarios.h"

namespace {

constexpr int TAPS = Env::TAPS;

// RX_ER ON ONE PREAMBLE BYTE
// Bytes are numbered from 1 and preambles counted with the SFD, so byte 8 of 8 is the SFD.
struct Case {
  int preamble;
  int byte;
};

const Case CASES[] = {{8, 1}, {8, 2}, {8, 3}, {8, 4}, {8, 5}, {8, 6}, {8, 7}, {8, 8}, {2, 1}, {2, 2}, {1, 1}};
constexpr int CASE_COUNT = int(sizeof CASES / sizeof CASES[0]);

std::string describe(const Case& c) {
  char text[64];
  std::snprintf(text, sizeof text, "RX_ER on preamble byte %d of %d%s", c.byte, c.preamble,
                c.byte == c.preamble ? " (SFD)" : "");
  return text;
}

// A good frame, the errored one and a good frame again, on every tap with a case of its own
constexpr int ROUND_FRAMES = 3;
constexpr int ERRORED = 1;  // position of the errored frame in the round

struct Round {
  std::array<int, TAPS> cases{};
  std::array<uint32_t, TAPS> bytes{};  // of the round's frames
  Spans spans;
  Snapshot before, after;
};

Round run_round(Env& env, int number) {
  const Suite& suite = env.suite("tb_min");
  int suite_id = env.suite_id("tb_min");
  Round round;
  round.before = read_counters(env);
  for (int tap = 0; tap < TAPS; tap++) {
    round.cases[tap] = (number + tap) % CASE_COUNT;
    round.spans[tap] = {env.score.tap_frames(tap).size(), size_t(ROUND_FRAMES)};
    for (int n = 0; n < ROUND_FRAMES; n++) {
      TxFrame tx;
      tx.index = (tap * 31 + number * ROUND_FRAMES + n) % int(suite.frames.size());
      tx.frame = &suite.frames[tx.index];
      tx.suite = suite_id;
      if (n == ERRORED) {
        tx.preamble = CASES[round.cases[tap]].preamble;
        tx.preamble_error = CASES[round.cases[tap]].byte - 1;
      }
      round.bytes[tap] += uint32_t(tx.frame->bytes.size());
      env.phys[tap]->queue.push_back(tx);
    }
  }
  wait_sent(env, round.spans, 100 * US, "the frames to leave the PHYs", "");
  env.sim.run_for(20 * US);
  round.after = read_counters(env);
  return round;
}

// The errored frame is counted in FRAMES, BYTES and ABORTED and gives no record, and the
// good frames around it are digested.
void check_round(Env& env, const Round& round, int tap) {
  std::string name = describe(CASES[round.cases[tap]]);
  const TapCounters& before = round.before[tap];
  const TapCounters& after = round.after[tap];
  uint32_t frames = after.frames - before.frames;
  uint32_t bytes = after.bytes_low - before.bytes_low;
  uint32_t aborted = after.aborted - before.aborted;
  uint32_t digested = after.digested - before.digested;
  if (frames != ROUND_FRAMES || bytes != round.bytes[tap] || aborted != 1 || digested != ROUND_FRAMES - 1)
    tblog.error("tap %d, %s: FRAMES rose by %u, BYTES by %u, ABORTED by %u and DIGESTED by %u, expected %d, %u, 1 "
                "and %d",
                tap, name.c_str(), frames, bytes, aborted, digested, ROUND_FRAMES, round.bytes[tap], ROUND_FRAMES - 1);

  const std::vector<uint64_t>& list = env.score.tap_frames(tap);
  const Span& span = round.spans[tap];
  if (list.size() < span.first + span.count) return;  // reported by wait_sent
  for (int n = 0; n < ROUND_FRAMES; n++) {
    const SentFrame& f = env.score.frame_at(list[span.first + n]);
    if (n == ERRORED && f.record >= 0)
      tblog.error("tap %d, %s: the errored frame of %u bytes gave a record", tap, name.c_str(), f.length);
    if (n != ERRORED && f.record < 0)
      tblog.error("tap %d, %s: the good frame %s it gave no record", tap, name.c_str(),
                  n < ERRORED ? "before" : "after");
  }
}

// SCENARIO
// Every case on every tap, each round with the cases spread over the taps.
void preamble_errors(Env& env) {
  PrintedQuota quota;
  env.bring_up("default");
  std::vector<Round> rounds;
  for (int number = 0; number < CASE_COUNT; number++) rounds.push_back(run_round(env, number));
  env.finish();
  quota.renew();
  for (const Round& round : rounds)
    for (int tap = 0; tap < TAPS; tap++) check_round(env, round, tap);
  tblog.info("%d cases of RX_ER in the preamble on each of %d taps, each between two good frames", CASE_COUNT, TAPS);
}

const ScenarioRegistration registration("preamble_errors", preamble_errors, Set::Short);

}  // namespace
