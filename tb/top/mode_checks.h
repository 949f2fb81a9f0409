#pragma once

#include <array>

#include "env.h"
#include "watch.h"

// FRAMES AND WHAT THE DESIGN REPORTED OF THEM
// Valid after Env::finish, whose analysis fixes the timestamp fit.
constexpr uint64_t NO_FRAME = ~0ull;

struct StartMap {
  std::vector<int> banks;                                 // by frame id, -1 no START seen, -2 no valid bank
  std::array<std::vector<uint64_t>, Env::TAPS> frames;    // frame id of each START of a tap, or NO_FRAME
};

StartMap map_starts(Env& env);

// Every frame with a known START bank must have the decision and record of the content
// of that bank in the model, and NOT_SELECTED of each tap the count of frames that its
// banks do not select. An empty content leaves that bank out.
struct BankTally {
  uint64_t frames = 0, selected = 0, recorded = 0;
};
std::array<BankTally, 2> check_start_banks(Env& env, const std::array<std::string, 2>& contents,
                                           const StartMap& map);

// Rule match takes frames in the order their START and a good END reached the engine.
// Between two resets of an engine, match n of a tap therefore compared the key of the
// n-th such frame, and only the last few of them can lose their match to the reset.
// Returns the frame id of each match of a tap, NO_FRAME where none can be given.
std::vector<uint64_t> match_frames(Env& env, const StartMap& map, int tap);

// The design's match of each frame must agree with the model's decision for the bank it
// took at START.
void check_match_decisions(Env& env, int tap, const std::array<std::string, 2>& contents, const StartMap& map);
