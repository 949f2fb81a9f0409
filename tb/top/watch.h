#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "common.h"

// What the checkers of tb/checks report from inside the design, with the time of each event.
enum class SwapOutcome : int { Accepted = 0, RefusedSpacing, RefusedPending, RefusedNotLoaded };

struct RotorBlock {
  Time time;
  int bank;
  bool alternating;
};

struct SwapRequest {
  Time time;
  SwapOutcome outcome;
  int64_t since;  // core cycles since the last swap cleared, -1 for none since a core reset
};

struct MatchEvent {
  Time start = 0, done = NEVER;
  int bank = 0;
  int entry = -1;            // broadcast index at the start
  bool alternating = false;  // rotor mode at the start
  bool hit = false;
  int rule = 0;
  int cycles = 0;
  bool reset = false;        // the engine was reset before the match was done
};

struct StartEvent {
  Time time;
  uint32_t timestamp;
  int bank;
  bool valid;
  int end = 0;  // 0 while the frame is open, 1 ended well, 2 ended with an error, a reset or no END
  bool parsed() const { return valid && end == 1; }
};

struct TapEvent {
  Time time;
  bool level;
  bool matching;  // the tap's engine had a match running
};

class DesignWatch {
 public:
  static constexpr int TAPS = 8;
  void clear() { *this = DesignWatch(); }

  std::vector<RotorBlock> blocks;              // the first block of each rotor mode, and counts below
  uint64_t active_blocks = 0, alternating_blocks = 0;
  std::vector<std::pair<Time, bool>> pending;  // swap_pending edges
  std::vector<SwapRequest> swaps;
  std::array<std::vector<MatchEvent>, TAPS> matches;
  std::array<std::vector<StartEvent>, TAPS> starts;
  std::array<std::vector<TapEvent>, TAPS> tap_resets, tap_enables, engine_resets, gates;
  std::map<std::string, uint64_t> failures;  // checker failures by kind

  bool rotor_alternating() const { return !blocks.empty() && blocks.back().alternating; }
  bool alternated_between(Time from, Time to) const;  // the rotor sent both banks at some time in [from, to]
  bool matching(int tap) const { return !matches[tap].empty() && matches[tap].back().done == NEVER; }
  // The match of a tap that was running at a time, or nullptr
  const MatchEvent* match_at(int tap, Time t) const;
  uint64_t match_starts(bool alternating) const;
  uint64_t swap_count(SwapOutcome outcome) const;
};

DesignWatch& watch();
