#include "line_runs.h"

#include <algorithm>

namespace {
constexpr uint16_t COUNTERS_BASE = 0x0100;
constexpr double ROUNDING_PS = 2;  // each edge is rounded to 1 ps

double spacing_slack(double wanted_ps) {
  return wanted_ps * PHY_CLOCK_PPM * 1e-6 + 2 * PHY_EDGE_JITTER_PS + ROUNDING_PS;
}
}  // namespace

double line_cycles(int length, int gap, int preamble) { return (length + gap + preamble) * BYTE_NS / CORE_NS; }

int frame_words(int length) { return std::min((length + 3) / 4, 128) + 2; }

double cycles_of(double rate) { return rate > 0 ? 1e9 / CORE_NS / rate : 0.0; }

Limit burst_limit(double fifo_words, int frame_words, double line, double engine) {
  double gain = 1 - line / engine;
  if (gain <= 0) return {};
  double backlog = (fifo_words - ADMIT_WORDS) / frame_words;
  return {true, (backlog - 1) / gain, backlog / gain};
}

Snapshot read_counters(Env& env) {
  Snapshot snapshot;
  for (int tap = 0; tap < Env::TAPS; tap++) {
    std::vector<uint32_t> values = env.read_block(uint16_t(COUNTERS_BASE + 16 * tap), 16);
    snapshot[tap] = {values[FRAMES],   values[DIGESTED], values[BRIDGE_DROPS], values[RECORDS_DROPPED],
                     values[BYTES_LO], values[ABORTED_COUNT]};
  }
  return snapshot;
}

Spans queue_frames(Env& env, const std::string& suite_name, const std::array<int, Env::TAPS>& counts,
                   const Pick& pick, int gap, int preamble, int launch) {
  const Suite& suite = env.suite(suite_name);
  int suite_id = env.suite_id(suite_name);
  Spans spans;
  Time start = env.sim.now + 2 * US;
  for (int tap = 0; tap < Env::TAPS; tap++) {
    spans[tap] = {env.score.tap_frames(tap).size(), size_t(counts[tap])};
    for (int n = 0; n < counts[tap]; n++) {
      TxFrame tx;
      tx.index = int(pick(tap, spans[tap].first, n));
      tx.frame = &suite.frames.at(size_t(tx.index));
      tx.suite = suite_id;
      tx.gap = gap;
      tx.preamble = preamble;
      if (n == 0) {
        tx.not_before = start;
        tx.launch = launch;
      }
      env.phys[tap]->queue.push_back(tx);
    }
  }
  return spans;
}

Spans queue_stack(Env& env, const std::string& group, int count, int gap, int preamble, int launch) {
  const Suite& suite = env.suite("tb_rate");
  std::vector<size_t> indices;
  for (size_t i = 0; i < suite.frames.size(); i++)
    if (suite.frames[i].group == group) indices.push_back(i);
  if (indices.empty()) tblog.fatal("tb_rate holds no frame of group %s", group.c_str());
  std::array<int, Env::TAPS> counts;
  counts.fill(count);
  Pick pick = [&](int tap, size_t, int n) { return indices[size_t(tap * 5 + n) % indices.size()]; };
  return queue_frames(env, "tb_rate", counts, pick, gap, preamble, launch);
}

void wait_stack(Env& env, const Spans& spans, int length) {
  size_t longest = 0;
  for (const Span& span : spans) longest = std::max(longest, span.count);
  Time expected = Time(double(longest) * line_cycles(length, STANDARD_GAP, STANDARD_PREAMBLE) * CORE_NS * 1.01) * NS;
  wait_sent(env, spans, expected + 100 * US, "the frames to leave the PHYs", "");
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

void check_spacing(Env& env, const Spans& spans, double wanted_ps, const char* run, int gap, int preamble) {
  double slack_ps = spacing_slack(wanted_ps);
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

void allow_drops(Env& env, const Spans& spans) {
  for (int tap = 0; tap < Env::TAPS; tap++) allow_drops(env, spans, tap);
}
