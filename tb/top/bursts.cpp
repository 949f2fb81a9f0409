#include <algorithm>
#include <array>

#include "line_runs.h"
#include "scenarios.h"

namespace {

constexpr int TAPS = Env::TAPS;

// ENGINE
constexpr int MIN_FRAME = 64;
constexpr int FRAME_WORDS = 18;  // START, 16 DATA, END
constexpr int BURST = 3000;      // frames, about twice the release 1.1 limit with either preamble

// A minimum frame costs the engine at most what the longest walk of 64 bytes costs. Release
// 1.1 took 32.0 cycles, one rule table rotation, which is slower than the line at an 8-byte
// gap, and the planted figure brings that back.
double engine_cycles() { return planted("burst-engine") ? 32.0 : rate_stack("walk_64").engine_cycles; }

double arrival_cycles(int gap, int preamble) { return line_cycles(MIN_FRAME, gap, preamble); }

// Where the engine is slower than the line, a burst of minimum frames gains 1 - line / engine
// of a frame each. The two reorder buffer slots are left out, because the first frames wait
// about as long in the engine before its first record leaves.
Limit derived_limit(int preamble) {
  return burst_limit(FIFO_WORDS, FRAME_WORDS, arrival_cycles(SHORT_GAP, preamble), engine_cycles());
}

// twice the time to empty a full FIFO and both slots
Time drain_time() { return Time(2 * (double(FIFO_WORDS) / FRAME_WORDS + 2) * engine_cycles() * CORE_NS) * NS; }

const char* preamble_name(int preamble) { return preamble == SFD_ALONE ? "the SFD alone" : "a 2-byte preamble"; }

// BURSTS
// Every tap starts its burst at the same time. Frames of tb_min all give a record with
// the default bank, so any frame without one was lost.
Spans queue_burst(Env& env, const std::array<int, TAPS>& lengths, int launch, int gap, int preamble) {
  size_t size = env.suite("tb_min").frames.size();
  Pick pick = [size](int tap, size_t first, int n) { return (size_t(tap) * 37 + first + size_t(n)) % size; };
  return queue_frames(env, "tb_min", lengths, pick, gap, preamble, launch);
}

// The time-out allows for ordinary spacing, so that a PHY that ignores the short gap or
// preamble is caught by the spacing check.
void wait_burst(Env& env, const Spans& spans) {
  size_t longest = 0;
  for (const Span& span : spans) longest = std::max(longest, span.count);
  Time expected = Time(double(longest) * arrival_cycles(STANDARD_GAP, STANDARD_PREAMBLE) * CORE_NS * 1.01) * NS;
  wait_sent(env, spans, expected + 100 * US, "the bursts to leave the PHYs", "a burst of ");
}

Spans send_burst(Env& env, const std::array<int, TAPS>& lengths, int launch, int preamble) {
  Spans spans = queue_burst(env, lengths, launch, SHORT_GAP, preamble);
  wait_burst(env, spans);
  return spans;
}

// A frame dropped by the speed bridge is counted in the END of the next frame taken, so
// one ordinary frame follows every burst once the FIFO has drained.
void drain_and_flush(Env& env) {
  env.sim.run_for(drain_time());
  std::array<int, TAPS> lengths;
  lengths.fill(planted("burst-no-flush") ? 0 : 1);
  Spans flush = queue_burst(env, lengths, -1, STANDARD_GAP, STANDARD_PREAMBLE);
  wait_burst(env, flush);
  env.sim.run_for(20 * US);
}

// A burst on every tap with the counters around it
struct Burst {
  std::string name;
  int preamble;
  Spans spans;
  Snapshot before, after;
};

Burst run_burst(Env& env, const std::string& name, const std::array<int, TAPS>& lengths, int launch, int preamble) {
  Burst burst{name, preamble, {}, read_counters(env), {}};
  burst.spans = send_burst(env, lengths, launch, preamble);
  allow_drops(env, burst.spans);  // counted by check_burst
  drain_and_flush(env);
  burst.after = read_counters(env);
  return burst;
}

// CHECKS AFTER THE RUN
void check_spacing(Env& env, const Burst& burst) {
  double wanted = arrival_cycles(SHORT_GAP, burst.preamble) * CORE_NS * 1000;
  ::check_spacing(env, burst.spans, wanted, burst.name.c_str(), SHORT_GAP, burst.preamble);
}

// Every frame gives its record, and the counters agree.
void check_lossless(Env& env, const Burst& burst, int tap) {
  const char* name = burst.name.c_str();
  const Span& span = burst.spans[tap];
  const std::vector<uint64_t>& list = env.score.tap_frames(tap);
  size_t missing = 0;
  for (size_t k = 0; k < span.count; k++) {
    const SentFrame& f = env.score.frame_at(list[span.first + k]);
    if (f.record >= 0) continue;
    if (++missing <= 3) tblog.error("tap %d, %s: frame %zu of %zu gave no record", tap, name, k, span.count);
  }
  if (missing > 3) tblog.error("tap %d, %s: %zu frames in all gave no record", tap, name, missing);
  uint32_t drops = burst.after[tap].bridge_drops - burst.before[tap].bridge_drops;
  uint32_t frames = burst.after[tap].frames - burst.before[tap].frames;
  uint32_t digested = burst.after[tap].digested - burst.before[tap].digested;
  if (drops) tblog.error("tap %d, %s: BRIDGE_DROPS rose by %u", tap, name, drops);
  if (frames != span.count + 1 || digested != span.count + 1)
    tblog.error("tap %d, %s: FRAMES rose by %u and DIGESTED by %u for %zu frames and the flush frame", tap, name,
                frames, digested, span.count);
}

// Past a derived limit the first loss must fall within it, the engine must go on at its
// derived rate, and every drop shows in BRIDGE_DROPS of its own tap.
void check_lossy(Env& env, const Burst& burst, int tap, const Limit& limit) {
  const char* name = burst.name.c_str();
  const Span& span = burst.spans[tap];
  Loss loss = run_loss(env, burst.spans, tap);
  uint32_t drops = burst.after[tap].bridge_drops - burst.before[tap].bridge_drops;
  uint32_t frames = burst.after[tap].frames - burst.before[tap].frames;
  uint32_t digested = burst.after[tap].digested - burst.before[tap].digested;
  if (loss.first_lost < 0) {
    tblog.error("tap %d, %s: no frame lost, derived limit %.0f to %.0f frames", tap, name, limit.low, limit.high);
    return;
  }
  if (loss.first_lost < limit.low * (1 - LIMIT_TOLERANCE) || loss.first_lost > limit.high * (1 + LIMIT_TOLERANCE))
    tblog.error("tap %d, %s: first loss at frame %ld, derived limit %.0f to %.0f frames", tap, name, loss.first_lost,
                limit.low, limit.high);
  double cycles = cycles_of(loss.rate);
  if (cycles > engine_cycles() * (1 + RATE_TOLERANCE) || cycles < engine_cycles() * (1 - RATE_TOLERANCE))
    tblog.error("tap %d, %s: %.2f cycles a frame in overload, derived %.2f", tap, name, cycles, engine_cycles());
  if (drops != loss.lost)
    tblog.error("tap %d, %s: BRIDGE_DROPS rose by %u, %zu frames gave no record", tap, name, drops, loss.lost);
  if (frames + drops != span.count + 1 || digested != span.count - loss.lost + 1)
    tblog.error("tap %d, %s: FRAMES rose by %u and DIGESTED by %u, with %u bridge drops for %zu frames", tap, name,
                frames, digested, drops, span.count + 1);
}

// Returns the first loss on the tap, -1 for none.
long check_burst(Env& env, const Burst& burst, int tap) {
  Limit limit = derived_limit(burst.preamble);
  Loss loss = run_loss(env, burst.spans, tap);
  tblog.info("tap %d, %s: %zu frames, %zu lost, first at frame %ld", tap, burst.name.c_str(), burst.spans[tap].count,
             loss.lost, loss.first_lost);
  if (limit.any)
    check_lossy(env, burst, tap, limit);
  else
    check_lossless(env, burst, tap);
  return loss.first_lost;
}

void check_no_record_drops(Env& env, const Snapshot& counters) {
  for (int tap = 0; tap < TAPS; tap++)
    if (counters[tap].records_dropped)
      tblog.error("tap %d: RECORDS_DROPPED is %u, the record path must keep up", tap, counters[tap].records_dropped);
  if (env.score.drop_records) tblog.error("%llu drop records", (unsigned long long)env.score.drop_records);
}

void report_limit(int preamble) {
  Limit limit = derived_limit(preamble);
  double line = arrival_cycles(SHORT_GAP, preamble);
  if (limit.any)
    tblog.info("8-byte gap and %s: %.1f cycles a frame on the line, %.2f in the engine, derived limit %.0f to %.0f"
               " frames", preamble_name(preamble), line, engine_cycles(), limit.low, limit.high);
  else
    tblog.info("8-byte gap and %s: %.1f cycles a frame on the line, %.2f in the engine, so no burst limit",
               preamble_name(preamble), line, engine_cycles());
}

// SCENARIOS

// Eight taps at once, one long burst with each short preamble.
void burst_limit(Env& env) {
  PrintedQuota quota;
  env.bring_up("default");
  std::array<int, TAPS> lengths;
  lengths.fill(BURST);
  std::vector<Burst> bursts;
  bursts.push_back(run_burst(env, "burst with a 2-byte preamble", lengths, 0, SHORT_PREAMBLE));
  bursts.push_back(run_burst(env, "burst with the SFD alone", lengths, 1, SFD_ALONE));
  env.finish();
  quota.renew();
  check_no_record_drops(env, bursts.back().after);
  for (const Burst& burst : bursts) {
    report_limit(burst.preamble);
    check_spacing(env, burst);
    for (int tap = 0; tap < TAPS; tap++) check_burst(env, burst, tap);
  }
}

// One tap with a much longer burst than the other seven, which must not disturb them.
void burst_tap(Env& env) {
  PrintedQuota quota;
  const int loud = 5;
  env.bring_up("default");
  std::array<int, TAPS> lengths;
  lengths.fill(BURST / 2);
  lengths[loud] = 2 * BURST;

  Burst burst{"one tap with a longer burst", SFD_ALONE, {}, read_counters(env), {}};
  burst.spans = queue_burst(env, lengths, 0, SHORT_GAP, SFD_ALONE);

  // A frame changed on the wire but not in the scoreboard stands for a lost record.
  Frame broken;
  if (planted("burst-corrupt")) {
    TxFrame& victim = env.phys[0]->queue[100];
    broken = *victim.frame;
    broken.bytes[30] ^= 0x40;
    victim.frame = &broken;
  }

  wait_burst(env, burst.spans);
  allow_drops(env, burst.spans);
  drain_and_flush(env);
  burst.after = read_counters(env);

  env.finish();
  quota.renew();
  check_no_record_drops(env, burst.after);
  report_limit(SFD_ALONE);
  check_spacing(env, burst);
  for (int tap = 0; tap < TAPS; tap++) check_burst(env, burst, tap);
}

// Every preamble length from 8 bytes down to the SFD alone, with 8-byte gaps.
void preamble_lengths(Env& env) {
  PrintedQuota quota;
  env.bring_up("default");
  const Suite& suite = env.suite("tb_min");
  int suite_id = env.suite_id("tb_min");
  const int per_length = 12;
  Spans spans;
  for (int tap = 0; tap < TAPS; tap++) {
    spans[tap] = {env.score.tap_frames(tap).size(), size_t(8 * per_length)};
    for (int n = 0; n < 8 * per_length; n++) {
      TxFrame tx;
      tx.index = (tap * 53 + n) % int(suite.frames.size());
      tx.frame = &suite.frames[tx.index];
      tx.suite = suite_id;
      tx.gap = SHORT_GAP;
      tx.preamble = 8 - n % 8;
      env.phys[tap]->queue.push_back(tx);
    }
  }
  wait_sent(env, spans, 200 * US, "the frames to leave the PHYs", "");
  env.sim.run_for(20 * US);
  env.finish();
  quota.renew();

  // Every frame must at least be counted, whatever its preamble.
  Snapshot counters = read_counters(env);
  for (int tap = 0; tap < TAPS; tap++)
    if (counters[tap].frames != env.score.tap_frames(tap).size())
      tblog.error("tap %d: FRAMES is %u for %zu frames sent", tap, counters[tap].frames,
                  env.score.tap_frames(tap).size());

  std::array<int, 9> missing{};
  for (int tap = 0; tap < TAPS; tap++) {
    const std::vector<uint64_t>& list = env.score.tap_frames(tap);
    if (list.size() < spans[tap].first + spans[tap].count) continue;  // reported by wait_sent
    for (size_t k = 0; k < spans[tap].count; k++)
      if (env.score.frame_at(list[spans[tap].first + k]).record < 0) missing[8 - k % 8]++;
  }
  for (int length = 1; length <= 8; length++)
    if (missing[length])
      tblog.error("%d-byte preamble, SFD included: %d of %d frames gave no record", length, missing[length],
                  TAPS * per_length);
}

// Bursts of growing length on all taps, each after the FIFO has drained, with each short
// preamble. Where a limit is derived the scan ends at the first burst that loses, which must
// lie within it, and otherwise every burst up to about twice the release 1.1 limit must be
// lossless.
void burst_scan(Env& env) {
  PrintedQuota quota;
  env.bring_up("default");
  std::vector<Burst> bursts;
  std::vector<bool> lossy;
  int launch = 0;
  for (int preamble : {SHORT_PREAMBLE, SFD_ALONE}) {
    Limit limit = derived_limit(preamble);
    int step = limit.any ? 2 : 600;
    int length = limit.any ? int(limit.low * (1 - LIMIT_TOLERANCE)) / step * step : 1200;
    int last = limit.any ? int(limit.high * (1 + 2 * LIMIT_TOLERANCE)) : BURST;
    for (; length <= last; length += step) {
      std::array<int, TAPS> lengths;
      lengths.fill(length);
      char name[64];
      std::snprintf(name, sizeof name, "burst of %d with %s", length, preamble_name(preamble));
      bursts.push_back(run_burst(env, name, lengths, launch++, preamble));
      uint32_t lost_taps = 0;
      for (int tap = 0; tap < TAPS; tap++)
        if (bursts.back().after[tap].bridge_drops != bursts.back().before[tap].bridge_drops) lost_taps |= 1u << tap;
      tblog.info("%s: taps with a loss %02x", name, lost_taps);
      lossy.push_back(lost_taps != 0);
      if (limit.any && lost_taps) break;
    }
    if (limit.any && !lossy.back())
      tblog.error("no loss in bursts up to %d frames with %s, derived limit %.0f to %.0f", length - step,
                  preamble_name(preamble), limit.low, limit.high);
  }
  env.finish();
  quota.renew();
  check_no_record_drops(env, bursts.back().after);
  for (int preamble : {SHORT_PREAMBLE, SFD_ALONE}) report_limit(preamble);
  for (size_t k = 0; k < bursts.size(); k++) {
    check_spacing(env, bursts[k]);
    for (int tap = 0; tap < TAPS; tap++) {
      if (lossy[k] && derived_limit(bursts[k].preamble).any)
        check_burst(env, bursts[k], tap);
      else
        check_lossless(env, bursts[k], tap);
    }
  }
}

// Repeated bursts on all taps, each meeting the rule table and the engines at its own
// phase, half with each short preamble.
void burst_spread(Env& env) {
  PrintedQuota quota;
  env.bring_up("default");
  const int count = 16;
  std::vector<Burst> bursts;
  for (int launch = 0; launch < count; launch++) {
    int preamble = launch % 2 ? SFD_ALONE : SHORT_PREAMBLE;
    Limit limit = derived_limit(preamble);
    std::array<int, TAPS> lengths;
    lengths.fill(limit.any ? int(limit.high * (1 + 2 * LIMIT_TOLERANCE)) + 20 : BURST / 2);
    char name[64];
    std::snprintf(name, sizeof name, "burst %d with %s", launch, preamble_name(preamble));
    bursts.push_back(run_burst(env, name, lengths, launch, preamble));
  }
  env.finish();
  quota.renew();
  check_no_record_drops(env, bursts.back().after);
  std::array<long, 2> lowest{-1, -1}, highest{-1, -1};
  for (const Burst& burst : bursts) {
    check_spacing(env, burst);
    int kind = burst.preamble == SFD_ALONE;
    for (int tap = 0; tap < TAPS; tap++) {
      long first = check_burst(env, burst, tap);
      if (first < 0) continue;
      if (lowest[kind] < 0 || first < lowest[kind]) lowest[kind] = first;
      highest[kind] = std::max(highest[kind], first);
    }
  }
  for (int preamble : {SHORT_PREAMBLE, SFD_ALONE}) {
    int kind = preamble == SFD_ALONE;
    report_limit(preamble);
    tblog.info("%d bursts with %s on %d taps: first loss at frame %ld to %ld (-1 for none)", count / 2,
               preamble_name(preamble), TAPS, lowest[kind], highest[kind]);
  }
}

const ScenarioRegistration registrations[] = {
    {"burst_limit", burst_limit, Set::Short},
    {"burst_tap", burst_tap, Set::Short},
    {"preamble_lengths", preamble_lengths, Set::Short},
    {"burst_scan", burst_scan, Set::Long},
    {"burst_spread", burst_spread, Set::Long},
};

}  // namespace
