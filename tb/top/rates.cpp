#include <algorithm>
#include <array>
#include <map>

#include "line_runs.h"
#include "scenarios.h"
#include "trace.h"

namespace {

constexpr int TAPS = Env::TAPS;

// STACKS
// Walks and engine cycles a frame under a backlog as tools/rates.py derives them for this
// release: the rule broadcast of the active bank alone, a match started at any entry, and
// its hit kept beside the frame's slot. The walk_<length> stacks walk every header word.
// The longest walks end on a step that fails, behind GENEVE options on the inner EtherType
// step, and geneve_cut_67 and pw_geneve_cut_77 hold the longest walk of the critical lengths.
const Stack STACKS[] = {
    {"walk_64", 64, 12, 25.50},      {"walk_83", 83, 17, 33.00},        {"walk_98", 98, 21, 38.50},
    {"walk_123", 123, 27, 48.00},    {"walk_128", 128, 28, 49.00},      {"walk_256", 256, 60, 97.00},
    {"walk_516", 516, 61, 162.00},   {"walk_1518", 1518, 61, 162.00},   {"vxlan_v6_tcp", 128, 27, 42.50},
    {"geneve_v4_tcp", 126, 27, 40.00}, {"tagged_v6_tcp", 138, 27, 48.50}, {"walk_66", 66, 13, 27.00},
    {"walk_68", 68, 13, 27.00},      {"walk_69", 69, 13, 27.50},        {"walk_70", 70, 14, 28.00},
    {"walk_100", 100, 21, 39.00},    {"walk_71", 71, 14, 28.50},
    {"geneve_cut_67", 67, 16, 28.50},          {"pw_geneve_cut_77", 77, 19, 30.00},
    {"eoip_geneve_cut_89", 89, 22, 33.00},     {"gre_mpls_geneve_cut_83", 83, 20, 31.00},
    {"pw_pw_cut_67", 67, 14, 21.50},           {"pw_eoip_cut_75", 75, 16, 27.50},
    {"ip_gre_mpls_cut_67", 67, 14, 25.00},
};

const Stack& stack(const std::string& group) { return rate_stack(group); }

// The planted figure is the rotation of release 1.1, under which walk_64 loses at an 8-byte gap.
Limit derived_limit(const Stack& s) {
  double engine = planted("rate-engine-1.1") && std::string(s.group) == "walk_64" ? 32.0 : s.engine_cycles;
  return burst_limit(FIFO_WORDS, frame_words(s.length), line_cycles(s.length, SHORT_GAP, SHORT_PREAMBLE), engine);
}

// TRAFFIC
Spans queue_run(Env& env, const char* group, int count, int gap, int preamble, int launch) {
  return queue_stack(env, group, count, gap, preamble, launch);
}

void wait_run(Env& env, const Spans& spans, int length) { wait_stack(env, spans, length); }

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
  ::check_spacing(env, spans, wanted, run, gap, preamble);
}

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

void close_run(Env& env, Sent& entry, bool drops_allowed) {
  wait_run(env, entry.spans, entry.stack->length);
  if (drops_allowed) allow_drops(env, entry.spans);
  drain_and_flush(env, entry.stack->group);
  entry.after = read_counters(env);
}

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
    // A tap clock held 150 ppm fast moves the SFDs of 1518-byte frames by 1.8 ns, past
    // the 100 ppm that the PHY model keeps to.
    if (planted("rate-clock-offset") && std::string(run.group) == "walk_1518") {
      env.phys[4]->clock.set_drift(0, 0);
      env.phys[4]->clock.set_offset(150);
    }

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

    close_run(env, entry, false);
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

    // core cycles from the first SFD of the run to the last, a frame
    double low = 1e300, high = 0;
    for (int tap = 0; tap < TAPS; tap++) {
      const Span& span = entry.spans[size_t(tap)];
      if (span.count < 2) continue;
      const std::vector<uint64_t>& list = env.score.tap_frames(tap);
      double cycles = double(env.score.frame_at(list[span.first + span.count - 1]).sfd -
                             env.score.frame_at(list[span.first]).sfd) /
                      (double(span.count - 1) * CORE_NS * 1000);
      low = std::min(low, cycles);
      high = std::max(high, cycles);
    }
    tblog.info("%s: %d-byte frames, %d walk steps, %zu frames on each of %d taps, taken at %.3f to %.3f cycles a"
               " frame; %.1f on the line, %.2f derived for the engine, margin %.2f cycles",
               s.group, s.length, s.walk, entry.spans[0].count, TAPS, low, high, line, s.engine_cycles,
               line - s.engine_cycles);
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
    Limit limit = derived_limit(s);
    int count = s.length > 256 ? 500 : 3000;
    if (!env.options.long_run) count /= 10;
    if (limit.any) count = int(2 * limit.high);
    Sent entry{&s, {}, read_counters(env), {}};
    entry.spans = queue_run(env, group, count, SHORT_GAP, SHORT_PREAMBLE, 100 + int(sent.size()));
    close_run(env, entry, true);
    sent.push_back(entry);
  }
  return sent;
}

void check_bursts(Env& env, const std::vector<Sent>& sent) {
  for (const Sent& entry : sent) {
    const Stack& s = *entry.stack;
    const Spans& spans = entry.spans;
    double line = line_cycles(s.length, SHORT_GAP, SHORT_PREAMBLE);
    Limit limit = derived_limit(s);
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
      double engine = s.engine_cycles * (planted("rate-overload") ? 1.01 : 1.0);
      if (cycles > engine * (1 + RATE_TOLERANCE) || cycles < engine * (1 - RATE_TOLERANCE))
        tblog.error("tap %d, %s: %.2f cycles a frame in overload, derived %.2f", tap, s.group, cycles, engine);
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

// ENGINE IN OVERLOAD
// No legal spacing outruns an engine of this release, so the engine is timed with the PHY of
// one tap running half as fast again, in the build of make -C tb tb-overload, whose clock
// monitor takes that clock. Every stack but the 1,518-byte one then arrives faster than the
// engine takes it, the speed-bridge FIFO fills, and the records leaving the engine are timed
// on the trace probe, a sample a core cycle, from the END of the first frame of the stack.
constexpr int TRACED_TAP = 3;
constexpr double FAST_LINE = 1.5;    // PHY clock against its 125 MHz
constexpr int FRAMES_IN_FLIGHT = 4;  // records left out while the pipeline fills
constexpr int TIMED = 600;           // records fitted
constexpr int MEASURED_LEAST = 30;

struct Overload {
  const Stack* stack;
  int frames = 0;  // records timed
  double cycles = 0;
  bool neighbours = false;  // the other taps sent the stack at their own clocks
  Spans spans;
  Snapshot before, after;
};

double fast_line_cycles(const Stack& s) { return line_cycles(s.length, SHORT_GAP, SFD_ALONE) / FAST_LINE; }

Overload measure_overload(Env& env, const Stack& s, int launch, bool neighbours) {
  Overload result{&s};
  result.neighbours = neighbours;
  double line = fast_line_cycles(s);
  if (line > 0.95 * s.engine_cycles) {
    tblog.info("%s: %.1f cycles a frame on the fast line against %.2f in the engine, too few to time", s.group, line,
               s.engine_cycles);
    return result;
  }

  trace::Setup setup;
  setup.engine = TRACED_TAP;
  setup.sources = trace::PATTERN;
  setup.mask = trace::WORD_TAKEN | 3ull << 32 | 0x3FFF;
  setup.value = trace::WORD_TAKEN | 2ull << 32 | uint64_t(s.length);  // END of the stack's length
  setup.post_depth = uint32_t((TIMED + FRAMES_IN_FLIGHT + 2) * s.engine_cycles);
  if (planted("rate-backlog-short")) setup.post_depth = uint32_t(10 * s.engine_cycles);
  trace::Capture capture = env.trace.start(std::string("engine in overload on ") + s.group, setup);

  // Frames keep arriving until the capture has ended. Neighbours send as many frames at
  // the same spacing on their own clocks.
  std::array<int, TAPS> counts{};
  counts[TRACED_TAP] = int(setup.post_depth / line) + 50;
  if (neighbours) counts.fill(counts[TRACED_TAP]);
  const Suite& suite = env.suite("tb_rate");
  std::vector<size_t> indices;
  for (size_t i = 0; i < suite.frames.size(); i++)
    if (suite.frames[i].group == s.group) indices.push_back(i);
  Pick pick = [&](int tap, size_t, int n) { return indices[size_t(tap * 5 + n) % indices.size()]; };
  result.before = read_counters(env);
  result.spans = queue_frames(env, "tb_rate", counts, pick, SHORT_GAP, SFD_ALONE, launch);
  Time sending = Time(counts[TRACED_TAP] * line_cycles(s.length, STANDARD_GAP, STANDARD_PREAMBLE) * CORE_NS) * NS;
  wait_sent(env, result.spans, sending + 100 * US, "the frames to leave the PHYs", "");
  allow_drops(env, result.spans, TRACED_TAP);
  env.trace.complete(capture, 200 * US, 20 * MS);
  drain_and_flush(env, s.group);
  result.after = read_counters(env);

  std::vector<size_t> passed;
  const std::vector<uint64_t>& samples = env.trace.captures.back().samples;
  for (size_t k = env.trace.captures.back().trigger; k < samples.size(); k++)
    if (samples[k] & trace::RECORD_PASSED) passed.push_back(k);
  if (passed.size() < size_t(FRAMES_IN_FLIGHT + MEASURED_LEAST)) {
    tblog.error("%s: %zu records in the overload capture, %d wanted", s.group, passed.size(),
                FRAMES_IN_FLIGHT + MEASURED_LEAST);
    return result;
  }
  // Records leave in a pattern that repeats every few frames, so the rate is the slope of
  // a line fitted through every record. The first and last record alone would be off by up
  // to a pattern over the window.
  double n = 0, sx = 0, sy = 0, sxx = 0, sxy = 0;
  for (size_t k = FRAMES_IN_FLIGHT; k < passed.size(); k++) {
    double x = double(k), y = double(passed[k]);
    n += 1;
    sx += x;
    sy += y;
    sxx += x * x;
    sxy += x * y;
  }
  result.frames = int(n);
  result.cycles = (n * sxy - sx * sy) / (n * sxx - sx * sx);
  return result;
}

void check_overload(const std::vector<Overload>& measured) {
  for (const Overload& m : measured) {
    if (m.frames == 0) continue;
    const Stack& s = *m.stack;
    double engine = s.engine_cycles * (planted("rate-overload") ? 1.01 : 1.0);
    tblog.info("tap %d, %s: %.2f cycles a frame over %d records behind a backlog, derived %.2f, %.1f on the fast"
               " line", TRACED_TAP, s.group, m.cycles, m.frames, s.engine_cycles, fast_line_cycles(s));
    if (m.cycles > engine * (1 + RATE_TOLERANCE) || m.cycles < engine * (1 - RATE_TOLERANCE))
      tblog.error("tap %d, %s: %.2f cycles a frame in overload, derived %.2f", TRACED_TAP, s.group, m.cycles, engine);
  }
}

// The tap in overload drops frames in its own speed bridge and nowhere else, and the other
// seven, at an 8-byte gap on their own clocks, lose nothing beside it.
void check_neighbours(Env& env, const Overload& m) {
  if (!m.neighbours || m.spans[TRACED_TAP].count == 0) return;
  const char* group = m.stack->group;
  uint32_t loud = m.after[TRACED_TAP].bridge_drops - m.before[TRACED_TAP].bridge_drops;
  tblog.info("tap %d, %s: BRIDGE_DROPS rose by %u in overload", TRACED_TAP, group, loud);
  if (loud == 0) tblog.error("tap %d, %s: no frame dropped in overload, so the neighbours were not tested", TRACED_TAP,
                             group);
  for (int tap = 0; tap < TAPS; tap++) {
    if (tap == TRACED_TAP) continue;
    Loss loss = run_loss(env, m.spans, tap);
    uint32_t drops = m.after[tap].bridge_drops - m.before[tap].bridge_drops;
    if (loss.lost || drops)
      tblog.error("tap %d, %s: %zu of %zu frames lost and BRIDGE_DROPS rose by %u beside tap %d in overload", tap,
                  group, loss.lost, m.spans[tap].count, drops, TRACED_TAP);
  }
}

void overload_runs(Env& env, const char* bank, const std::vector<const char*>& groups, bool neighbours) {
#ifndef TB_WIDE_MONITOR
  tblog.fatal("the overload runs need the build of make -C tb tb-overload, whose clock monitor takes a fast tap");
#endif
  PrintedQuota quota;

  // Planted, the tap keeps its own clock, so no backlog builds and the records follow the line.
  Phy& phy = *env.phys[TRACED_TAP];
  if (!planted("rate-overload-backlog")) {
    phy.clock.set_drift(0, 0);
    phy.clock.set_offset(1e6 * (1 - 1 / FAST_LINE));
  }

  // Planted, a neighbour runs fast too and loses frames of its own.
  if (planted("overload-neighbour")) {
    env.phys[TRACED_TAP + 1]->clock.set_drift(0, 0);
    env.phys[TRACED_TAP + 1]->clock.set_offset(1e6 * (1 - 1 / FAST_LINE));
  }
  env.bring_up(bank);
  env.trace.wait_memory_ready(400 * US);
  std::vector<Overload> measured;
  for (const char* group : groups)
    measured.push_back(measure_overload(env, stack(group), 200 + int(measured.size()), neighbours));
  env.finish();
  quota.renew();
  check_overload(measured);
  for (const Overload& m : measured) check_neighbours(env, m);
  for (const Overload& m : measured)
    if (m.frames == 0 && fast_line_cycles(*m.stack) <= 0.95 * m.stack->engine_cycles)
      tblog.error("%s: not timed", m.stack->group);
}

// SCENARIOS
// Sustained runs one stack after another, then the bursts
void rate_runs(Env& env, const char* bank, const std::vector<Run>& runs, const std::vector<const char*>& bursts) {
  PrintedQuota quota;
  env.bring_up(bank);
  std::vector<Sent> sustained = send_sustained(env, runs);
  std::vector<Sent> short_gaps = send_bursts(env, bursts);
  env.finish();
  quota.renew();
  check_sustained(env, sustained);
  check_bursts(env, short_gaps);
}

void rate_vxlan(Env& env) { rate_runs(env, "default", {{"vxlan_v6_tcp", 4000}}, {}); }

void rate_tagged(Env& env) { rate_runs(env, "default", {{"tagged_v6_tcp", 8000}}, {}); }

void rate_geneve(Env& env) { rate_runs(env, "geneve", {{"geneve_v4_tcp", 4000}}, {"geneve_v4_tcp"}); }

// The longest walk and the longest string at P = 256, at the critical lengths first
void rate_walk(Env& env) {
  rate_runs(env, "wide",
            {{"walk_66", 4000}, {"walk_71", 4000}, {"walk_64", 4000}, {"walk_98", 4000}, {"walk_123", 4000},
             {"walk_83", 4000}},
            {});
}

void rate_walk_long(Env& env) {
  rate_runs(env, "wide", {{"walk_128", 3000}, {"walk_256", 2000}, {"walk_516", 1000}, {"walk_1518", 500}}, {});
}

void rate_bursts(Env& env) {
  rate_runs(env, "wide", {},
            {"walk_64", "walk_66", "walk_71", "walk_83", "walk_98", "walk_123", "vxlan_v6_tcp", "tagged_v6_tcp",
             "walk_128", "walk_256", "walk_516", "walk_1518"});
}

void rate_overload(Env& env) {
  overload_runs(env, "wide",
                {"walk_64", "walk_66", "walk_71", "walk_83", "walk_98", "walk_123", "vxlan_v6_tcp", "tagged_v6_tcp",
                 "walk_128", "walk_256", "walk_516", "walk_1518"},
                false);
}

// With the seven other taps busy beside the one in overload
void rate_overload_geneve(Env& env) { overload_runs(env, "geneve", {"geneve_v4_tcp"}, true); }

const ScenarioRegistration registrations[] = {
    {"rate_vxlan", rate_vxlan, Set::Long},   {"rate_geneve", rate_geneve, Set::Long},
    {"rate_tagged", rate_tagged, Set::Long}, {"rate_walk", rate_walk, Set::Long},
    {"rate_walk_long", rate_walk_long, Set::Long}, {"rate_bursts", rate_bursts, Set::Long},
    {"rate_overload", rate_overload, Set::Named}, {"rate_overload_geneve", rate_overload_geneve, Set::Named},
};

}  // namespace

const Stack& rate_stack(const std::string& group) {
  for (const Stack& s : STACKS)
    if (group == s.group) return s;
  tblog.fatal("no rate stack %s", group.c_str());
}
