#include <algorithm>
#include <array>
#include <map>

#include "line_runs.h"
#include "scenarios.h"

namespace {

constexpr int TAPS = Env::TAPS;
constexpr double BYTE_NS = 8;
constexpr double CORE_NS = 20;
constexpr int STANDARD_GAP = 12;
constexpr int STANDARD_PREAMBLE = 8;
constexpr int SHORT_GAP = 8;
constexpr int SHORT_PREAMBLE = 2;

// SPEED BRIDGE
constexpr int FIFO_WORDS = 2048;
constexpr int ADMIT_WORDS = 130;  // free words needed at the SFD

constexpr double LIMIT_TOLERANCE = 0.01;  // first loss against the derived range
constexpr double RATE_TOLERANCE = 0.002;

// STACKS
// Walks and engine cycles a frame under a backlog as tools/rates.py derives them, with the
// parse result held for rule match. A stack whose engine is faster than the line at 8-byte
// gaps has no burst limit.
struct Stack {
  const char* group;  // in the tb_rate suite
  int length;
  int walk;              // parser steps
  double engine_cycles;  // the slowest stage, or the two slots together
};

const Stack STACKS[] = {
    {"walk_64", 64, 12, 32.00},    {"walk_83", 83, 17, 34.12},      {"walk_98", 98, 21, 42.69},
    {"walk_128", 128, 28, 49.07},  {"walk_256", 256, 60, 96.92},    {"walk_516", 516, 61, 161.93},
    {"walk_1518", 1518, 61, 161.93}, {"vxlan_v6_tcp", 128, 27, 42.67}, {"geneve_v4_tcp", 126, 27, 42.68},
    {"tagged_v6_tcp", 138, 27, 48.60},
};

const Stack& stack(const std::string& group) {
  for (const Stack& s : STACKS)
    if (group == s.group) return s;
  tblog.fatal("no rate stack %s", group.c_str());
}

double line_cycles(int length, int gap, int preamble) { return (length + gap + preamble) * BYTE_NS / CORE_NS; }

int frame_words(int length) { return std::min((length + 3) / 4, 128) + 2; }  // START, data up to 512 bytes, END

struct Limit {
  bool any = false;
  double low = 0, high = 0;
};

// The FIFO holds (2048 - 130) / words frames of backlog, and every frame of a burst adds
// 1 - line / engine of a frame. The rotation phase moves the first loss by up to one frame.
Limit derived_limit(const Stack& s, double engine_cycles) {
  double fifo = planted("rate-fifo-depth") ? 2 * FIFO_WORDS : FIFO_WORDS;
  double gain = 1 - line_cycles(s.length, SHORT_GAP, SHORT_PREAMBLE) / engine_cycles;
  if (gain <= 0) return {};
  double backlog = (fifo - ADMIT_WORDS) / frame_words(s.length);
  return {true, (backlog - 1) / gain, backlog / gain};
}

std::vector<int> group_frames(Env& env, const char* group) {
  const Suite& suite = env.suite("tb_rate");
  std::vector<int> indices;
  for (size_t i = 0; i < suite.frames.size(); i++)
    if (suite.frames[i].group == group) indices.push_back(int(i));
  if (indices.empty()) tblog.fatal("tb_rate holds no frame of group %s", group);
  return indices;
}

// TRAFFIC
// Every tap starts at the same time and sends its frames back to back at one spacing.
Spans queue_run(Env& env, const char* group, int count, int gap, int preamble, int launch) {
  std::vector<int> indices = group_frames(env, group);
  const Suite& suite = env.suite("tb_rate");
  int suite_id = env.suite_id("tb_rate");
  Spans spans;
  Time start = env.sim.now + 2 * US;
  for (int tap = 0; tap < TAPS; tap++) {
    spans[tap] = {env.score.tap_frames(tap).size(), size_t(count)};
    for (int n = 0; n < count; n++) {
      TxFrame tx;
      tx.index = indices[size_t(tap * 5 + n) % indices.size()];
      tx.frame = &suite.frames[size_t(tx.index)];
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

void wait_run(Env& env, const Spans& spans, int length) {
  size_t longest = 0;
  for (const Span& span : spans) longest = std::max(longest, span.count);
  Time expected = Time(double(longest) * line_cycles(length, STANDARD_GAP, STANDARD_PREAMBLE) * CORE_NS * 1.01) * NS;
  wait_sent(env, spans, expected + 100 * US, "the frames to leave the PHYs", "");
}

// A frame dropped by the speed bridge is counted in the END of the next frame taken, so
// one frame at ordinary spacing follows every run once the FIFO has drained.
void drain_and_flush(Env& env, const char* group) {
  env.sim.run_for(200 * US);
  Spans flush = queue_run(env, group, planted("rate-no-flush") ? 0 : 1, STANDARD_GAP, STANDARD_PREAMBLE, -1);
  wait_run(env, flush, 64);
  env.sim.run_for(20 * US);
}

// CHECKS AFTER THE RUN
void check_spacing(Env& env, const Spans& spans, int length, int gap, int preamble, const char* run) {
  double wanted = line_cycles(length, gap, preamble) * CORE_NS * 1000;
  ::check_spacing(env, spans, wanted, 1000, run, gap, preamble);
}

double cycles_of(double rate) { return rate > 0 ? 1e9 / CORE_NS / rate : 0.0; }

// Every frame gives its record, and the counters agree. The flush frame is counted too.
void check_lossless(Env& env, const Spans& spans, const Snapshot& before, const Snapshot& after, const char* run) {
  for (int tap = 0; tap < TAPS; tap++) {
    Loss loss = run_loss(env, spans, tap);
    uint32_t drops = after[tap].bridge_drops - before[tap].bridge_drops;
    uint32_t frames = after[tap].frames - before[tap].frames;
    uint32_t digested = after[tap].digested - before[tap].digested;
    tblog.info("tap %d, %s: %zu frames sent, %zu without a record, first at frame %ld; BRIDGE_DROPS %u, FRAMES %u,"
               " DIGESTED %u; %.2f cycles a frame taken after the first loss",
               tap, run, spans[tap].count, loss.lost, loss.first_lost, drops, frames, digested, cycles_of(loss.rate));
    if (loss.lost)
      tblog.error("tap %d, %s: %zu of %zu frames gave no record, the first at frame %ld", tap, run, loss.lost,
                  spans[tap].count, loss.first_lost);
    if (drops) tblog.error("tap %d, %s: BRIDGE_DROPS rose by %u", tap, run, drops);
    size_t wanted = spans[tap].count + 1;
    if (frames != wanted || digested != wanted)
      tblog.error("tap %d, %s: FRAMES rose by %u and DIGESTED by %u for %zu frames", tap, run, frames, digested,
                  wanted);
    if (after[tap].records_dropped)
      tblog.error("tap %d: RECORDS_DROPPED is %u, the record path must keep up", tap, after[tap].records_dropped);
  }
  if (env.score.drop_records) tblog.error("%llu drop records", (unsigned long long)env.score.drop_records);
}

struct Sent {
  const Stack* stack;
  Spans spans;
  Snapshot before, after;
};

// SUSTAINED LINE RATE
// Thousands of frames of one stack on every tap at the standard gap and preamble, one stack
// after another. The engine must take every frame.
struct Run {
  const char* group;
  int count;  // frames on each tap in the long set
};

std::vector<Sent> send_sustained(Env& env, const std::vector<Run>& runs) {
  std::vector<Sent> sent;
  for (const Run& run : runs) {
    const Stack& s = stack(run.group);
    bool short_spacing = planted("rate-short-gap") && sent.empty();
    int count = env.options.long_run || short_spacing ? run.count : run.count / 10;
    int gap = short_spacing ? SHORT_GAP : planted("rate-spacing") ? STANDARD_GAP - 1 : STANDARD_GAP;
    int preamble = short_spacing ? SHORT_PREAMBLE : STANDARD_PREAMBLE;
    Sent entry{&s, {}, read_counters(env), {}};
    entry.spans = queue_run(env, run.group, count, gap, preamble, int(sent.size()));

    // A frame changed on the wire but not in the scoreboard stands for a lost record.
    Frame broken;
    if (planted("rate-corrupt")) {
      TxFrame& victim = env.phys[3]->queue[size_t(count / 2)];
      broken = *victim.frame;
      broken.bytes[70] ^= 0x10;
      victim.frame = &broken;
    }

    // A changed byte near the end of a 496-byte string, with the FCS made good again, must
    // give a record that differs from the model.
    if (planted("rate-payload") && std::string(run.group) == "walk_516") {
      TxFrame& victim = env.phys[2]->queue[size_t(count / 2)];
      broken = *victim.frame;
      size_t body = broken.bytes.size() - 4;
      broken.bytes[body - 4] ^= 0x01;
      uint32_t fcs = crc32(broken.bytes.data(), body);
      for (int k = 0; k < 4; k++) broken.bytes[body + size_t(k)] = uint8_t(fcs >> (8 * k));
      victim.frame = &broken;
    }

    wait_run(env, entry.spans, s.length);
    drain_and_flush(env, run.group);
    entry.after = read_counters(env);
    sent.push_back(entry);
  }
  return sent;
}

void check_sustained(Env& env, const std::vector<Sent>& sent) {
  for (const Sent& entry : sent) {
    const Stack& s = *entry.stack;
    check_spacing(env, entry.spans, s.length, STANDARD_GAP, STANDARD_PREAMBLE, s.group);
    check_lossless(env, entry.spans, entry.before, entry.after, s.group);
    double line = line_cycles(s.length, STANDARD_GAP, STANDARD_PREAMBLE);
    tblog.info("%s: %d-byte frames, %d walk steps, %zu frames on each of %d taps, %.1f cycles a frame on the line,"
               " %.1f derived for the engine, margin %.1f cycles",
               s.group, s.length, s.walk, entry.spans[0].count, TAPS, line, s.engine_cycles, line - s.engine_cycles);
  }
}

// SHORT GAPS
// Each stack in one long burst of 8-byte gaps and 2-byte preambles on all taps. A stack with
// a derived limit must first lose a frame within it and then be taken at its engine rate,
// and one without must lose nothing.
std::vector<Sent> send_bursts(Env& env, const std::vector<const char*>& groups) {
  std::vector<Sent> sent;
  for (const char* group : groups) {
    const Stack& s = stack(group);
    Limit limit = derived_limit(s, s.engine_cycles);
    int count = s.length > 256 ? 500 : 3000;
    if (!env.options.long_run) count /= 10;
    if (limit.any) count = int(2 * limit.high);
    Sent entry{&s, {}, read_counters(env), {}};
    entry.spans = queue_run(env, group, count, SHORT_GAP, SHORT_PREAMBLE, 100 + int(sent.size()));
    wait_run(env, entry.spans, s.length);
    for (int tap = 0; tap < TAPS; tap++) allow_drops(env, entry.spans, tap);
    drain_and_flush(env, group);
    entry.after = read_counters(env);
    sent.push_back(entry);
  }
  return sent;
}

void check_bursts(Env& env, const std::vector<Sent>& sent) {
  for (const Sent& entry : sent) {
    const Stack& s = *entry.stack;
    const Spans& spans = entry.spans;
    double line = line_cycles(s.length, SHORT_GAP, SHORT_PREAMBLE);
    Limit limit = derived_limit(s, s.engine_cycles);
    long shortest = -1;
    double slowest = 0;
    check_spacing(env, spans, s.length, SHORT_GAP, SHORT_PREAMBLE, s.group);
    for (int tap = 0; tap < TAPS; tap++) {
      Loss loss = run_loss(env, spans, tap);
      uint32_t drops = entry.after[tap].bridge_drops - entry.before[tap].bridge_drops;
      uint32_t frames = entry.after[tap].frames - entry.before[tap].frames;
      uint32_t digested = entry.after[tap].digested - entry.before[tap].digested;
      double cycles = cycles_of(loss.rate);
      tblog.info("tap %d, %s: first loss at frame %ld of %zu, %zu lost, BRIDGE_DROPS %u; %.2f cycles a frame taken"
                 " after the first loss", tap, s.group, loss.first_lost, spans[tap].count, loss.lost, drops, cycles);
      if (drops != loss.lost)
        tblog.error("tap %d, %s: BRIDGE_DROPS rose by %u, %zu frames gave no record", tap, s.group, drops,
                    loss.lost);
      if (frames + drops != spans[tap].count + 1 || digested + loss.lost != spans[tap].count + 1)
        tblog.error("tap %d, %s: FRAMES rose by %u and DIGESTED by %u, with %u bridge drops for %zu frames", tap,
                    s.group, frames, digested, drops, spans[tap].count + 1);
      if (!limit.any) {
        if (loss.lost)
          tblog.error("tap %d, %s: first loss at frame %ld, none derived (%.1f engine cycles, %.1f on the line)",
                      tap, s.group, loss.first_lost, s.engine_cycles, line);
        continue;
      }
      if (loss.first_lost < 0) {
        tblog.error("tap %d, %s: no frame lost, derived limit %.0f to %.0f frames", tap, s.group, limit.low,
                    limit.high);
        continue;
      }
      if (loss.first_lost < limit.low * (1 - LIMIT_TOLERANCE) || loss.first_lost > limit.high * (1 + LIMIT_TOLERANCE))
        tblog.error("tap %d, %s: first loss at frame %ld, derived limit %.0f to %.0f frames", tap, s.group,
                    loss.first_lost, limit.low, limit.high);
      if (cycles > s.engine_cycles * (1 + RATE_TOLERANCE) || cycles < s.engine_cycles * (1 - RATE_TOLERANCE))
        tblog.error("tap %d, %s: %.2f cycles a frame in overload, derived %.1f", tap, s.group, cycles,
                    s.engine_cycles);
      if (shortest < 0 || loss.first_lost < shortest) shortest = loss.first_lost;
      slowest = std::max(slowest, cycles);
    }
    if (limit.any)
      tblog.info("%s: longest burst without loss on every tap %ld frames (derived %.0f to %.0f); slowest engine %.2f"
                 " cycles a frame (derived %.1f); %.1f cycles a frame on the line", s.group, shortest, limit.low,
                 limit.high, slowest, s.engine_cycles, line);
    else
      tblog.info("%s: no limit derived (%.1f engine cycles a frame, %.1f on the line), %zu frames on each tap",
                 s.group, s.engine_cycles, line, spans[0].count);
  }
}

// SCENARIOS
void rate_vxlan(Env& env) {
  PrintedQuota quota;
  env.bring_up("default");
  std::vector<Sent> sent = send_sustained(env, {{"vxlan_v6_tcp", 4000}});
  env.finish();
  quota.renew();
  check_sustained(env, sent);
}

void rate_tagged(Env& env) {
  PrintedQuota quota;
  env.bring_up("default");
  std::vector<Sent> sent = send_sustained(env, {{"tagged_v6_tcp", 8000}});
  env.finish();
  quota.renew();
  check_sustained(env, sent);
}

void rate_geneve(Env& env) {
  PrintedQuota quota;
  env.bring_up("geneve");
  std::vector<Sent> sent = send_sustained(env, {{"geneve_v4_tcp", 4000}});
  std::vector<Sent> bursts = send_bursts(env, {"geneve_v4_tcp"});
  env.finish();
  quota.renew();
  check_sustained(env, sent);
  check_bursts(env, bursts);
}

// The longest walk and the longest string at P = 256, at the critical lengths first
void rate_walk(Env& env) {
  PrintedQuota quota;
  env.bring_up("wide");
  std::vector<Sent> sent = send_sustained(env, {{"walk_64", 4000}, {"walk_98", 4000}, {"walk_83", 4000}});
  env.finish();
  quota.renew();
  check_sustained(env, sent);
}

void rate_walk_long(Env& env) {
  PrintedQuota quota;
  env.bring_up("wide");
  std::vector<Sent> sent =
      send_sustained(env, {{"walk_128", 3000}, {"walk_256", 2000}, {"walk_516", 1000}, {"walk_1518", 500}});
  env.finish();
  quota.renew();
  check_sustained(env, sent);
}

void rate_bursts(Env& env) {
  PrintedQuota quota;
  env.bring_up("wide");
  std::vector<Sent> sent = send_bursts(env, {"walk_64", "walk_83", "walk_98", "vxlan_v6_tcp", "tagged_v6_tcp", "walk_128",
                                             "walk_256", "walk_516", "walk_1518"});
  env.finish();
  quota.renew();
  check_bursts(env, sent);
}

const ScenarioRegistration registrations[] = {
    {"rate_vxlan", rate_vxlan, Set::Long},   {"rate_geneve", rate_geneve, Set::Long},
    {"rate_tagged", rate_tagged, Set::Long}, {"rate_walk", rate_walk, Set::Long},
    {"rate_walk_long", rate_walk_long, Set::Long}, {"rate_bursts", rate_bursts, Set::Long},
};

}  // namespace
