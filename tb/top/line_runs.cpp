#include "line_runs.h"

#include <algorithm>

namespace {
constexpr uint16_t COUNTERS_BASE = 0x0100;
}

Snapshot read_counters(Env& env) {
  Snapshot snapshot;
  for (int tap = 0; tap < Env::TAPS; tap++) {
    std::vector<uint32_t> values = env.read_block(uint16_t(COUNTERS_BASE + 16 * tap), 16);
    snapshot[tap] = {values[FRAMES], values[DIGESTED], values[BRIDGE_DROPS], values[RECORDS_DROPPED]};
  }
  return snapshot;
}

Loss run_loss(Env& env, const Spans& spans, int tap) {
  const std::vector<uint64_t>& list = env.score.tap_frames(tap);
  Loss loss;
  size_t taken_after = 0;
  for (size_t k = 0; k < spans[tap].count; k++) {
    const SentFrame& f = env.score.frame_at(list[spans[tap].first + k]);
    if (f.record < 0) {
      loss.lost++;
      if (loss.first_lost < 0) loss.first_lost = long(k);
    } else if (loss.first_lost >= 0) {
      taken_after++;
    }
  }
  if (loss.first_lost >= 0) {
    Time from = env.score.frame_at(list[spans[tap].first + size_t(loss.first_lost)]).sfd;
    Time to = env.score.frame_at(list[spans[tap].first + spans[tap].count - 1]).sfd;
    if (to > from) loss.rate = double(taken_after) / (double(to - from) * 1e-12);
  }
  return loss;
}

void wait_sent(Env& env, const Spans& spans, Time timeout, const char* what, const char* of) {
  env.sim.run_until(
      [&] {
        for (auto& phy : env.phys)
          if (!phy->idle()) return false;
        return true;
      },
      timeout, what);
  for (int tap = 0; tap < Env::TAPS; tap++)
    if (env.score.tap_frames(tap).size() != spans[tap].first + spans[tap].count)
      tblog.error("tap %d: the PHY sent %zu frames of %s%zu", tap,
                  env.score.tap_frames(tap).size() - spans[tap].first, of, spans[tap].count);
}

void check_spacing(Env& env, const Spans& spans, double wanted_ps, double slack_ps, const char* run, int gap,
                   int preamble) {
  for (int tap = 0; tap < Env::TAPS; tap++) {
    const std::vector<uint64_t>& list = env.score.tap_frames(tap);
    double low = 1e300, high = 0;
    for (size_t k = spans[tap].first + 1; k < spans[tap].first + spans[tap].count; k++) {
      double step = double(env.score.frame_at(list[k]).sfd - env.score.frame_at(list[k - 1]).sfd);
      low = std::min(low, step);
      high = std::max(high, step);
    }
    if (spans[tap].count > 1 && (low < wanted_ps - slack_ps || high > wanted_ps + slack_ps))
      tblog.error("tap %d, %s: SFD spacing %.3f to %.3f ns, wanted %.1f ns (%d-byte gap, %d-byte preamble)", tap,
                  run, low / 1000, high / 1000, wanted_ps / 1000, gap, preamble);
  }
}

void allow_drops(Env& env, const Spans& spans, int tap) {
  if (spans[tap].count == 0) return;
  const std::vector<uint64_t>& list = env.score.tap_frames(tap);
  const SentFrame& first = env.score.frame_at(list[spans[tap].first]);
  const SentFrame& last = env.score.frame_at(list[spans[tap].first + spans[tap].count - 1]);
  env.score.window(tap, first.sfd, last.sfd, BRIDGE_DROP);
}
