#include "watch.h"

// The netlist smoke test builds the image without the checkers of tb/checks, so Verilator
// writes no DPI header there and nothing calls the watch_* functions below, which the
// checkers reach through DPI.
#if __has_include("Vipd_top__Dpi.h")
#include "Vipd_top__Dpi.h"
#endif

DesignWatch& watch() {
  static DesignWatch instance;
  return instance;
}

const MatchEvent* DesignWatch::match_at(int tap, Time t) const {
  for (auto it = matches[tap].rbegin(); it != matches[tap].rend(); ++it)
    if (it->start <= t && t <= it->done) return &*it;
  return nullptr;
}

bool DesignWatch::alternated_between(Time from, Time to) const {
  bool at_from = false;
  for (const RotorBlock& block : blocks) {
    if (block.time > to) break;
    if (block.time < from) at_from = block.alternating;
    else if (block.alternating) return true;
  }
  return at_from;
}

uint64_t DesignWatch::match_starts(bool alternating) const {
  uint64_t count = 0;
  for (const auto& list : matches)
    for (const MatchEvent& m : list) count += m.alternating == alternating;
  return count;
}

uint64_t DesignWatch::swap_count(SwapOutcome outcome) const {
  uint64_t count = 0;
  for (const SwapRequest& s : swaps) count += s.outcome == outcome;
  return count;
}

// DPI
// Only a change of rotor mode is kept as a block, so that long runs stay small.
void watch_rotor_block(int bank, int alternating) {
  DesignWatch& w = watch();
  (alternating ? w.alternating_blocks : w.active_blocks)++;
  if (w.blocks.empty() || w.blocks.back().alternating != bool(alternating))
    w.blocks.push_back({tblog.now, bank, bool(alternating)});
}

void watch_swap_pending(int level) { watch().pending.push_back({tblog.now, bool(level)}); }

void watch_swap_request(int outcome, int since) {
  int64_t cycles = uint32_t(since) == 0xFFFFFFFFu ? -1 : int64_t(uint32_t(since));
  watch().swaps.push_back({tblog.now, SwapOutcome(outcome), cycles});
}

void watch_match_start(int tap, int bank, int entry) {
  DesignWatch& w = watch();
  MatchEvent m;
  m.start = tblog.now;
  m.bank = bank;
  m.entry = entry;
  m.alternating = w.rotor_alternating();
  w.matches[tap].push_back(m);
}

void watch_match_done(int tap, int hit, int rule, int cycles) {
  DesignWatch& w = watch();
  if (!w.matching(tap)) return;
  MatchEvent& m = w.matches[tap].back();
  m.done = tblog.now;
  m.hit = hit;
  m.rule = rule;
  m.cycles = cycles;
}

void watch_engine_reset(int tap) {
  DesignWatch& w = watch();
  bool running = w.matching(tap);
  w.engine_resets[tap].push_back({tblog.now, true, running});
  if (!w.starts[tap].empty() && w.starts[tap].back().end == 0) w.starts[tap].back().end = 2;
  if (running) {
    w.matches[tap].back().done = tblog.now;
    w.matches[tap].back().reset = true;
  }
}

void watch_gate(int tap, int open) {
  DesignWatch& w = watch();
  w.gates[tap].push_back({tblog.now, bool(open), w.matching(tap)});
}

void watch_start(int tap, int timestamp, int bank, int bank_valid) {
  auto& starts = watch().starts[tap];
  if (!starts.empty() && starts.back().end == 0) starts.back().end = 2;
  starts.push_back({tblog.now, uint32_t(timestamp), bank, bool(bank_valid)});
}

// An END outside a frame is a runt and closes nothing.
void watch_end(int tap, int good) {
  auto& starts = watch().starts[tap];
  if (!starts.empty() && starts.back().end == 0) starts.back().end = good ? 1 : 2;
}

// The tap watch sees a reset a cycle after it rose, so a match that an engine reset cut
// in that cycle counts as met, at the time it was cut.
void watch_tap_reset(int tap, int level) {
  DesignWatch& w = watch();
  const std::vector<MatchEvent>& matches = w.matches[tap];
  bool cut = level && !matches.empty() && matches.back().reset && matches.back().done + 40 * NS >= tblog.now;
  Time when = cut ? matches.back().done : tblog.now;
  w.tap_resets[tap].push_back({when, bool(level), w.matching(tap) || cut});
}

void watch_tap_enable(int tap, int level) {
  DesignWatch& w = watch();
  w.tap_enables[tap].push_back({tblog.now, bool(level), w.matching(tap)});
}

// A checker that fails keeps failing on every later cycle, so only the first three of
// each kind are printed. The rest are counted without using up the printed quota.
void watch_error(const char* kind, const char* text) {
  uint64_t count = ++watch().failures[kind];
  if (count <= 3) {
    tblog.error("%s", text);
  } else {
    tblog.count_error();
    tblog.max_printed++;
    if (count == 4) tblog.info("further failures of the %s check are counted, not printed", kind);
  }
}
