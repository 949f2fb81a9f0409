#include <algorithm>

#include "line_runs.h"
#include "mode_checks.h"
#include "scenarios.h"

namespace {

constexpr uint16_t TAP_ENABLE = 0x0009;
constexpr uint32_t ALL_TAPS = 0xFF;
constexpr Time START_DELAY = 2 * US;  // SFD to START word at the intake filter, at most
constexpr int ATTEMPTS = 20;

// Minimum frames with 8-byte gaps and 2-byte preambles keep every engine in rule match
// for about half of its cycles, so an event placed at random meets a match often.
void busy_traffic(Env& env) {
  if (planted("match-idle-tap") || planted("match-idle-core") || planted("match-idle-gate")) return;
  for (int tap = 0; tap < Env::TAPS; tap++) {
    Feeder& feeder = env.feed(tap, "tb_min");
    feeder.gap_low = feeder.gap_high = 8;
    feeder.preamble = 2;
  }
}

std::array<std::string, 2> bank_contents(Env& env) {
  std::array<std::string, 2> contents;
  contents[size_t(env.active_bank)] = env.active_content;
  return contents;
}

// The first event of a list from an index on with the level given
const TapEvent* first_event(const std::vector<TapEvent>& list, size_t from, bool level) {
  for (size_t k = from; k < list.size(); k++)
    if (list[k].level == level) return &list[k];
  return nullptr;
}

// The frame whose match was running at a time must give the model's record.
void expect_recorded_match(Env& env, const StartMap& map, int tap, Time when, const char* event) {
  const std::vector<MatchEvent>& matches = watch().matches[tap];
  std::vector<uint64_t> frames = match_frames(env, map, tap);
  for (size_t n = 0; n < matches.size(); n++) {
    if (matches[n].start > when || matches[n].done < when) continue;
    if (frames[n] == NO_FRAME) {
      tblog.error("tap %d: the match running at the %s has no frame", tap, event);
      return;
    }
    const SentFrame& f = env.score.frame_at(frames[n]);
    tblog.info("tap %d: match of frame %s:%d ran from %.3f to %.3f us, across the %s at %.3f us, %s", tap,
               env.score.suite_at(f.suite).name.c_str(), f.index, to_us(matches[n].start), to_us(matches[n].done),
               event, to_us(when), f.fate == Fate::Recorded ? "and its record matched the model" : "without a record");
    if (f.fate != Fate::Recorded && f.fate != Fate::NoRecord)
      tblog.error("tap %d: frame %s:%d, in rule match at the %s, gave no record that matched the model", tap,
                  env.score.suite_at(f.suite).name.c_str(), f.index, event);
    return;
  }
  tblog.error("tap %d: no match was running at the %s at %.3f us", tap, event, to_us(when));
}

void expect_no_drops(Env& env) {
  for (int tap = 0; tap < Env::TAPS; tap++) {
    uint32_t drops = env.final_counters[tap].empty() ? 0 : env.final_counters[tap][BRIDGE_DROPS];
    if (drops) tblog.error("tap %d: BRIDGE_DROPS is %u", tap, drops);
  }
}

// Every engine's rule decisions and START banks against the model, and no frame lost in a
// speed bridge
void check_every_engine(Env& env, const StartMap& map) {
  std::array<std::string, 2> contents = bank_contents(env);
  for (int tap = 0; tap < Env::TAPS; tap++) check_match_decisions(env, tap, contents, map);
  check_start_banks(env, contents, map);
  expect_no_drops(env);
}

// SCENARIOS

// Tap 3's receive domain is reset until the reset meets a match of its engine. The
// frame in that match is whole in the engine, so its record must come, and the other
// taps must not lose a frame.
void match_tap_reset(Env& env) {
  const int tap = 3;
  env.bring_up("default");
  busy_traffic(env);
  env.sim.run_for(20 * US);

  const DesignWatch& w = watch();
  const TapEvent* met = nullptr;
  for (int attempt = 0; attempt < ATTEMPTS && !met; attempt++) {
    size_t seen = w.tap_resets[tap].size();
    auto reset = env.reset_with_access(1u << (8 + tap), false);
    Time up = env.wait_link(tap, 500 * US);
    env.score.window(tap, reset.sent - 13 * US, up + 2 * US, LOST | ABORTED, Cause::TapReset);
    const TapEvent* start = first_event(w.tap_resets[tap], seen, true);
    if (!start) tblog.fatal("tap %d: the design showed no receive reset after the RESET write", tap);
    tblog.info("tap %d: reset %d took effect at %.3f us, %s, link up at %.3f us", tap, attempt + 1,
               to_us(start->time), start->matching ? "during a match" : "outside a match", to_us(up));
    if (start->matching) met = start;
    env.sim.run_for(10 * US);
  }
  if (!met) tblog.fatal("tap %d: no reset in %d met a match of its engine", tap, ATTEMPTS);
  Time when = met->time;
  env.sim.run_for(40 * US);
  PrintedQuota quota;
  env.finish();
  quota.renew();

  StartMap map = map_starts(env);
  expect_recorded_match(env, map, tap, when, "tap reset");
  check_every_engine(env, map);
}

// A core reset until one meets a match on some engine. The match is lost with the engine's
// state, and once the bank is loaded again every match must be right.
void match_core_reset(Env& env) {
  env.bring_up("default");
  busy_traffic(env);
  env.sim.run_for(20 * US);

  const DesignWatch& w = watch();
  uint32_t matching = 0;
  for (int attempt = 0; attempt < ATTEMPTS && !matching; attempt++) {
    std::array<size_t, Env::TAPS> seen;
    for (int tap = 0; tap < Env::TAPS; tap++) seen[tap] = w.engine_resets[tap].size();
    auto reset = env.reset_with_access(1, true);
    env.score.core_reset(reset.sent, reset.confirmed);
    if (reset.status & 0x0E) tblog.error("STATUS %08x after a core reset: bank valid, swap pending or shadow loaded",
                                         reset.status);
    for (int tap = 0; tap < Env::TAPS; tap++) {
      const TapEvent* hit = first_event(w.engine_resets[tap], seen[tap], true);
      if (hit && hit->matching) matching |= 1u << tap;
    }
    for (int tap = 0; tap < Env::TAPS; tap++) {
      Time up = env.wait_link(tap, 500 * US);
      env.score.window(tap, reset.sent, up + 2 * US, LOST, Cause::CoreReset);
    }
    env.load_bank("default");
    env.swap("default");
    tblog.info("core reset %d at %.3f us met matches on engines %02x", attempt + 1, to_us(reset.sent), matching);
    env.sim.run_for(10 * US);
  }
  if (!matching) tblog.fatal("no core reset in %d met a match", ATTEMPTS);
  env.sim.run_for(40 * US);
  PrintedQuota quota;
  env.finish();
  quota.renew();

  uint64_t reset_matches = 0;
  for (const auto& list : w.matches)
    for (const MatchEvent& m : list) reset_matches += m.reset;
  tblog.info("%llu matches were cut by a core reset", (unsigned long long)reset_matches);
  StartMap map = map_starts(env);
  check_every_engine(env, map);
}

// TAP_ENABLE of tap 5 is cleared until the write meets a match of its engine. The gate
// must stay open until that match and its record are done, the frame must give its
// record, and after the enable the first match of the engine, started at whatever entry
// the broadcast shows, must be right while the other engines go on matching.
struct Change {
  Time taken = 0, confirmed = 0;
};

Change set_enable(Env& env, uint32_t value) {
  auto write = env.write(TAP_ENABLE, value);
  auto check = env.queue_read(TAP_ENABLE);
  env.wait_answer(check);
  env.expect_value("TAP_ENABLE", check->data[0], value);
  return {write->consumed, check->answered};
}

Time before(Time t, Time span) { return t > span ? t - span : 0; }

void match_gate(Env& env) {
  const int tap = 5;
  env.bring_up("default");
  busy_traffic(env);
  env.sim.run_for(20 * US);

  const DesignWatch& w = watch();
  const TapEvent* met = nullptr;
  Time closed = 0, opened = 0;
  for (int attempt = 0; attempt < ATTEMPTS && !met; attempt++) {
    size_t enables = w.tap_enables[tap].size(), gates = w.gates[tap].size();
    Change off = set_enable(env, ALL_TAPS & ~(1u << tap));
    const TapEvent* disable = first_event(w.tap_enables[tap], enables, false);
    if (!disable) tblog.fatal("tap %d: the design showed no TAP_ENABLE change after the write", tap);
    if (planted("match-gate-quiet") && disable->matching) env.feeders[size_t(tap)].active = false;
    env.sim.run_until([&] { return first_event(w.gates[tap], gates, false) != nullptr; }, 40 * US,
                      "the engine gate to close");
    closed = first_event(w.gates[tap], gates, false)->time;
    env.sim.run_for(10 * US);

    gates = w.gates[tap].size();
    Change on = set_enable(env, ALL_TAPS);
    env.sim.run_until([&] { return first_event(w.gates[tap], gates, true) != nullptr; }, 40 * US,
                      "the engine gate to open");
    opened = first_event(w.gates[tap], gates, true)->time;
    env.score.window(tap, before(off.taken, START_DELAY), off.confirmed, LOST);
    env.score.forced(tap, off.confirmed + 1, before(on.taken, START_DELAY), LOST);
    env.score.window(tap, before(on.taken, START_DELAY), on.confirmed, LOST);
    tblog.info("tap %d: disabled at %.3f us %s, gate closed at %.3f us, opened at %.3f us", tap, to_us(disable->time),
               disable->matching ? "during a match" : "outside a match", to_us(closed), to_us(opened));
    if (disable->matching) met = disable;
    env.sim.run_for(10 * US);
  }
  if (!met) tblog.fatal("tap %d: no disable in %d met a match of its engine", tap, ATTEMPTS);
  Time disabled = met->time;
  env.sim.run_for(40 * US);
  PrintedQuota quota;
  env.finish();
  quota.renew();

  // GATE AND THE MATCH IT MET
  StartMap map = map_starts(env);
  const MatchEvent* cut = w.match_at(tap, disabled);
  if (cut && closed <= cut->done)
    tblog.error("tap %d: the gate closed at %.3f us, before the match that the disable met was done at %.3f us", tap,
                to_us(closed), to_us(cut->done));
  expect_recorded_match(env, map, tap, disabled, "disable");

  // FIRST MATCH AFTER THE GATE OPENED
  int others = 0;
  for (int other = 0; other < Env::TAPS; other++) others += other != tap && w.match_at(other, opened) != nullptr;
  const std::vector<MatchEvent>& matches = w.matches[tap];
  auto first = std::find_if(matches.begin(), matches.end(), [&](const MatchEvent& m) { return m.start > opened; });
  if (first == matches.end()) {
    tblog.error("tap %d: no match after its gate opened at %.3f us", tap, to_us(opened));
  } else {
    tblog.info("tap %d: gate opened at %.3f us while %d other engines were in a match; its first match started %.3f us"
               " later at entry %d", tap, to_us(opened), others, to_us(first->start - opened), first->entry);
  }
  check_every_engine(env, map);
}

ScenarioRegistration tap_reset("match_tap_reset", match_tap_reset, Set::Short);
ScenarioRegistration core_reset("match_core_reset", match_core_reset, Set::Short);
ScenarioRegistration gate("match_gate", match_gate, Set::Short);

}  // namespace
