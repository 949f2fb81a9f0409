#include <algorithm>
#include <array>

#include "line_runs.h"
#include "scenarios.h"

namespace {

constexpr int TAPS = Env::TAPS;

// ENGINE
constexpr int MIN_FRAME = 64;
constexpr int FRAME_WORDS = 18;        // START, 16 DATA, END
constexpr double ROTATION_CYCLES = 32; // one rule match start per rule table rotation

// Figures of the specification, from the eight-tap run
constexpr int STATED_BURST = 1400;                       // minimum frames taken without loss
constexpr double STATED_RATE = 1e9 / CORE_NS / ROTATION_CYCLES;  // frames a second that an engine takes

double arrival_cycles(int gap, int preamble) { return line_cycles(MIN_FRAME, gap, preamble); }

// A burst of minimum frames gains 1 - 29.6 / 32 of a frame each. The two reorder buffer
// slots are left out, because the first frames wait about as long in the engine before
// its first record leaves.
Limit derived_limit() {
  double fifo = planted("burst-fifo-depth") ? 2 * FIFO_WORDS : FIFO_WORDS;
  return burst_limit(fifo, FRAME_WORDS, arrival_cycles(SHORT_GAP, SHORT_PREAMBLE), ROTATION_CYCLES);
}

bool within_derived(long first_lost) {
  Limit limit = derived_limit();
  return first_lost >= limit.low * (1 - LIMIT_TOLERANCE) && first_lost <= limit.high * (1 + LIMIT_TOLERANCE);
}

// twice the time to empty a full FIFO and both slots
Time drain_time() { return Time(2 * (double(FIFO_WORDS) / FRAME_WORDS + 2) * ROTATION_CYCLES * CORE_NS) * NS; }

// BURSTS
// Every tap starts its burst at the same time. Frames of tb_min all give a record with
// the default bank, so any frame without one was lost.
Spans queue_burst(Env& env, const std::array<int, TAPS>& lengths, int launch, bool short_spacing = true) {
  size_t size = env.suite("tb_min").frames.size();
  Pick pick = [size](int tap, size_t first, int n) { return (size_t(tap) * 37 + first + size_t(n)) % size; };
  return queue_frames(env, "tb_min", lengths, pick, short_spacing ? SHORT_GAP : STANDARD_GAP,
                      short_spacing ? SHORT_PREAMBLE : STANDARD_PREAMBLE, launch);
}

// The time-out allows for ordinary spacing, so that a PHY that ignores the short gap or
// preamble is caught by the spacing check.
void wait_burst(Env& env, const Spans& spans) {
  size_t longest = 0;
  for (const Span& span : spans) longest = std::max(longest, span.count);
  Time expected = Time(double(longest) * arrival_cycles(STANDARD_GAP, STANDARD_PREAMBLE) * CORE_NS * 1.01) * NS;
  wait_sent(env, spans, expected + 100 * US, "the bursts to leave the PHYs", "a burst of ");
}

Spans send_burst(Env& env, const std::array<int, TAPS>& lengths, int launch, bool short_spacing = true) {
  Spans spans = queue_burst(env, lengths, launch, short_spacing);
  wait_burst(env, spans);
  return spans;
}

// A frame dropped by the speed bridge is counted in the END of the next frame taken, so
// one ordinary frame follows every burst once the FIFO has drained.
void drain_and_flush(Env& env, uint32_t taps = 0xFF) {
  env.sim.run_for(drain_time());
  if (planted("burst-no-flush")) taps = 0;
  std::array<int, TAPS> lengths{};
  for (int tap = 0; tap < TAPS; tap++) lengths[tap] = (taps >> tap) & 1;
  send_burst(env, lengths, -1, false);
  env.sim.run_for(20 * US);
}

// CHECKS AFTER THE RUN
void check_spacing(Env& env, const Spans& spans, const char* burst) {
  double wanted = arrival_cycles(SHORT_GAP, SHORT_PREAMBLE) * CORE_NS * 1000;
  ::check_spacing(env, spans, wanted, burst, SHORT_GAP, SHORT_PREAMBLE);
}

void check_limit(const Loss& loss, int tap, const char* burst) {
  Limit derived = derived_limit();
  if (loss.first_lost < 0) {
    tblog.error("tap %d, %s: no frame lost, derived limit %.0f to %.0f frames", tap, burst, derived.low,
                derived.high);
    return;
  }
  if (loss.first_lost < STATED_BURST)
    tblog.error("tap %d, %s: first loss at frame %ld, before the stated %d", tap, burst, loss.first_lost,
                STATED_BURST);
  if (!within_derived(loss.first_lost))
    tblog.error("tap %d, %s: first loss at frame %ld, derived limit %.0f to %.0f frames", tap, burst,
                loss.first_lost, derived.low, derived.high);
  double floor = STATED_RATE * (1 - RATE_TOLERANCE) * (planted("burst-rate") ? 1.05 : 1.0);
  if (loss.rate < floor)
    tblog.error("tap %d, %s: the engine took %.4f M frames/s in overload, stated %.4f M", tap, burst,
                loss.rate / 1e6, floor / 1e6);
}

// Every frame of a burst gives its record, and the counters agree.
void check_lossless(Env& env, const Spans& spans, int tap, const Snapshot& before, const Snapshot& after,
                    const char* burst) {
  const std::vector<uint64_t>& list = env.score.tap_frames(tap);
  size_t missing = 0;
  for (size_t k = 0; k < spans[tap].count; k++) {
    const SentFrame& f = env.score.frame_at(list[spans[tap].first + k]);
    if (f.record >= 0) continue;
    if (++missing <= 3) tblog.error("tap %d, %s: frame %zu of %zu gave no record", tap, burst, k, spans[tap].count);
  }
  if (missing > 3) tblog.error("tap %d, %s: %zu frames in all gave no record", tap, burst, missing);
  uint32_t drops = after[tap].bridge_drops - before[tap].bridge_drops;
  if (drops) tblog.error("tap %d, %s: BRIDGE_DROPS rose by %u within the limit", tap, burst, drops);
}

// Drops show in BRIDGE_DROPS of their own tap, and every other frame is counted and digested.
void check_lossy(Env& env, const Spans& spans, int tap, const Snapshot& before, const Snapshot& after,
                 const char* burst) {
  const std::vector<uint64_t>& list = env.score.tap_frames(tap);
  size_t recorded = 0;
  for (size_t k = 0; k < spans[tap].count; k++)
    recorded += env.score.frame_at(list[spans[tap].first + k]).record >= 0;
  uint32_t drops = after[tap].bridge_drops - before[tap].bridge_drops;
  uint32_t frames = after[tap].frames - before[tap].frames;
  uint32_t digested = after[tap].digested - before[tap].digested;
  size_t flush = 1;  // the frame sent after the burst
  if (drops == 0) tblog.error("tap %d, %s: BRIDGE_DROPS did not rise past the limit", tap, burst);
  if (drops != spans[tap].count - recorded)
    tblog.error("tap %d, %s: BRIDGE_DROPS rose by %u, %zu frames of %zu gave no record", tap, burst, drops,
                spans[tap].count - recorded, spans[tap].count);
  if (frames + drops != spans[tap].count + flush || digested != recorded + flush)
    tblog.error("tap %d, %s: FRAMES rose by %u and DIGESTED by %u, with %u bridge drops for %zu frames", tap, burst,
                frames, digested, drops, spans[tap].count + flush);
}

void check_no_record_drops(Env& env, const Snapshot& counters) {
  for (int tap = 0; tap < TAPS; tap++)
    if (counters[tap].records_dropped)
      tblog.error("tap %d: RECORDS_DROPPED is %u, the record path must keep up", tap, counters[tap].records_dropped);
  if (env.score.drop_records) tblog.error("%llu drop records", (unsigned long long)env.score.drop_records);
}

// SCENARIOS

// Eight taps at once: one burst far past the limit to find the first loss and the
// sustained rate, then one burst of the stated length and one past the limit.
void burst_limit(Env& env) {
  PrintedQuota quota;
  env.bring_up("default");
  int past = int(derived_limit().high * (1 + 2 * LIMIT_TOLERANCE)) + 20;
  int stated = STATED_BURST + (planted("burst-stated") ? STATED_BURST / 20 : 0);
  if (planted("burst-beyond")) past = STATED_BURST;
  std::array<int, TAPS> lengths;

  Snapshot start = read_counters(env);
  lengths.fill(int(2 * derived_limit().high));
  Spans overload = send_burst(env, lengths, 0);
  allow_drops(env, overload);
  drain_and_flush(env);
  Snapshot after_overload = read_counters(env);

  lengths.fill(stated);
  Spans within = send_burst(env, lengths, 1);
  drain_and_flush(env);
  Snapshot after_within = read_counters(env);

  lengths.fill(past);
  Spans beyond = send_burst(env, lengths, 2);
  allow_drops(env, beyond);
  drain_and_flush(env);
  Snapshot after_beyond = read_counters(env);

  env.finish();
  quota.renew();
  check_no_record_drops(env, after_beyond);
  check_spacing(env, overload, "overload burst");
  check_spacing(env, within, "burst at the stated limit");
  check_spacing(env, beyond, "burst past the limit");
  long shortest = -1;
  double slowest = 0;
  for (int tap = 0; tap < TAPS; tap++) {
    Loss loss = run_loss(env, overload, tap);
    check_limit(loss, tap, "overload burst");
    check_lossy(env, overload, tap, start, after_overload, "overload burst");
    check_lossless(env, within, tap, after_overload, after_within, "burst at the stated limit");
    check_lossy(env, beyond, tap, after_within, after_beyond, "burst past the limit");
    tblog.info("tap %d: first loss at frame %ld of %zu, %zu lost; %.4f M frames/s taken in overload, %.2f cycles a"
               " frame", tap, loss.first_lost, overload[tap].count, loss.lost, loss.rate / 1e6,
               cycles_of(loss.rate));
    if (shortest < 0 || (loss.first_lost >= 0 && loss.first_lost < shortest)) shortest = loss.first_lost;
    if (slowest == 0 || (loss.rate > 0 && loss.rate < slowest)) slowest = loss.rate;
  }
  Limit derived = derived_limit();
  tblog.info("longest burst without loss on every tap %ld frames (derived %.0f to %.0f, stated %d); slowest engine"
             " %.4f M frames/s, %.2f cycles a frame; %d-byte gap, %d-byte preamble, %.1f cycles a frame on the line",
             shortest, derived.low, derived.high, STATED_BURST, slowest / 1e6,
             cycles_of(slowest), SHORT_GAP, SHORT_PREAMBLE,
             arrival_cycles(SHORT_GAP, SHORT_PREAMBLE));
}

// One tap past the limit while the other seven stay within it.
void burst_tap(Env& env) {
  PrintedQuota quota;
  const int loud = 5;
  env.bring_up("default");
  std::array<int, TAPS> lengths;
  lengths.fill(STATED_BURST);
  lengths[loud] = int(1.6 * derived_limit().high);
  if (planted("burst-neighbour")) lengths[(loud + 1) % TAPS] = lengths[loud];

  Snapshot before = read_counters(env);
  Spans spans = queue_burst(env, lengths, 0);

  // A frame changed on the wire but not in the scoreboard stands for a lost record.
  Frame broken;
  if (planted("burst-corrupt")) {
    TxFrame& victim = env.phys[0]->queue[100];
    broken = *victim.frame;
    broken.bytes[30] ^= 0x40;
    victim.frame = &broken;
  }

  wait_burst(env, spans);
  allow_drops(env, spans, loud);
  drain_and_flush(env);
  Snapshot after = read_counters(env);

  env.finish();
  quota.renew();
  check_no_record_drops(env, after);
  check_spacing(env, spans, "one tap past the limit");
  for (int tap = 0; tap < TAPS; tap++) {
    if (tap == loud) {
      Loss loss = run_loss(env, spans, tap);
      check_limit(loss, tap, "one tap past the limit");
      check_lossy(env, spans, tap, before, after, "one tap past the limit");
      tblog.info("tap %d: first loss at frame %ld of %zu, %zu lost, BRIDGE_DROPS %u; %.4f M frames/s taken in"
                 " overload", tap, loss.first_lost, spans[tap].count, loss.lost, after[tap].bridge_drops,
                 loss.rate / 1e6);
    } else {
      check_lossless(env, spans, tap, before, after, "beside a tap past the limit");
    }
  }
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

// Bursts of growing length on all taps, each followed by a drain, until one loses a frame.
void burst_scan(Env& env) {
  PrintedQuota quota;
  env.bring_up("default");
  const int step = 2;
  int length = int(derived_limit().low * (1 - LIMIT_TOLERANCE)) / step * step;
  int longest_clean = -1, first_lossy = -1;
  Snapshot before = read_counters(env);
  for (int launch = 0; first_lossy < 0; launch++) {
    std::array<int, TAPS> lengths;
    lengths.fill(length);
    Spans spans = send_burst(env, lengths, launch);
    allow_drops(env, spans);
    drain_and_flush(env);
    Snapshot after = read_counters(env);
    uint32_t lost_taps = 0;
    for (int tap = 0; tap < TAPS; tap++)
      if (after[tap].bridge_drops != before[tap].bridge_drops) lost_taps |= 1u << tap;
    tblog.info("burst of %d frames: taps with a loss %02x", length, lost_taps);
    if (lost_taps)
      first_lossy = length;
    else
      longest_clean = length;
    if (length > derived_limit().high * (1 + 2 * LIMIT_TOLERANCE)) {
      tblog.error("no loss in bursts up to %d frames, derived limit %.0f to %.0f", length, derived_limit().low,
                  derived_limit().high);
      break;
    }
    before = after;
    length += step;
  }
  env.finish();
  quota.renew();
  tblog.info("longest burst without loss %d frames, first with a loss %d (steps of %d)", longest_clean, first_lossy,
             step);
  if (longest_clean < 0 && first_lossy >= 0)
    tblog.error("the first burst of %d frames already lost frames", first_lossy);
  if (first_lossy >= 0 && first_lossy <= STATED_BURST)
    tblog.error("a burst of %d frames lost frames, the stated limit is %d", first_lossy, STATED_BURST);
}

// Repeated bursts past the limit on all taps, each met by the rule table at its own phase.
void burst_spread(Env& env) {
  PrintedQuota quota;
  env.bring_up("default");
  const int bursts = 16;
  std::array<int, TAPS> lengths;
  lengths.fill(int(derived_limit().high * (1 + 2 * LIMIT_TOLERANCE)) + 20);
  std::vector<Spans> sent;
  for (int launch = 0; launch < bursts; launch++) {
    sent.push_back(send_burst(env, lengths, launch));
    allow_drops(env, sent.back());
    drain_and_flush(env);
  }
  env.finish();
  quota.renew();

  long lowest = -1, highest = -1;
  for (const Spans& spans : sent) {
    for (int tap = 0; tap < TAPS; tap++) {
      Loss loss = run_loss(env, spans, tap);
      if (loss.first_lost < 0) {
        tblog.error("tap %d: a burst of %zu frames lost none", tap, spans[tap].count);
        continue;
      }
      if (lowest < 0 || loss.first_lost < lowest) lowest = loss.first_lost;
      highest = std::max(highest, loss.first_lost);
    }
  }
  tblog.info("%d bursts of %d frames on %d taps: first loss at frame %ld to %ld (derived %.0f to %.0f)", bursts,
             lengths[0], TAPS, lowest, highest, derived_limit().low, derived_limit().high);
  if (lowest >= 0 && lowest < STATED_BURST)
    tblog.error("first loss at frame %ld, before the stated %d", lowest, STATED_BURST);
  if (lowest >= 0 && (!within_derived(lowest) || !within_derived(highest)))
    tblog.error("first loss at frame %ld to %ld, derived limit %.0f to %.0f frames", lowest, highest,
                derived_limit().low, derived_limit().high);
}

const ScenarioRegistration registrations[] = {
    {"burst_limit", burst_limit, Set::Short},
    {"burst_tap", burst_tap, Set::Short},
    {"preamble_lengths", preamble_lengths, Set::Short},
    {"burst_scan", burst_scan, Set::Long},
    {"burst_spread", burst_spread, Set::Long},
};

}  // namespace
