#pragma once

#include <array>
#include <functional>

#include "env.h"

// LINE AND SPEED BRIDGE
// A receiver at 1000 Mb/s can see gaps of 8 bytes, and a PHY may pass on only part of the
// preamble, down to the SFD alone. Preambles are counted with the SFD.
constexpr double BYTE_NS = 8;
constexpr double CORE_NS = 20;
constexpr int STANDARD_GAP = 12;
constexpr int STANDARD_PREAMBLE = 8;
constexpr int SHORT_GAP = 8;
constexpr int SHORT_PREAMBLE = 2;
constexpr int SFD_ALONE = 1;
constexpr int FIFO_WORDS = 2048;
constexpr int ADMIT_WORDS = 130;          // free words needed at the SFD
constexpr double LIMIT_TOLERANCE = 0.01;  // first loss against the derived range
constexpr double RATE_TOLERANCE = 0.002;  // engine rate in overload against the derived one

double line_cycles(int length, int gap, int preamble);
int frame_words(int length);  // START, data words up to 512 bytes, END
double cycles_of(double rate);  // core cycles a frame at a rate in frames a second

// The FIFO holds (fifo_words - 130) / frame_words frames of backlog, and every frame of a
// burst adds 1 - line / engine of a frame. The rule table rotation, whose phase against
// the burst is free, moves the first loss by up to one frame. A burst limit exists only
// where the engine is slower than the line.
struct Limit {
  bool any = false;
  double low = 0, high = 0;
};

Limit burst_limit(double fifo_words, int frame_words, double line, double engine);

// RATE STACKS
// The worst header stack of a length, or a named one, from the tb_rate suite, with its walk
// and the engine cycles a frame that tools/rates.py derives for it. The table is in rates.cpp.
struct Stack {
  const char* group;
  int length;
  int walk;              // parser steps
  double engine_cycles;  // the stages waiting on one another included
};

const Stack& rate_stack(const std::string& group);

// RUNS OF FRAMES ON EVERY TAP
// A span is where one tap's frames of a run stand in the scoreboard's list for that tap.
struct Span {
  size_t first = 0;
  size_t count = 0;
};

using Spans = std::array<Span, Env::TAPS>;

// Every tap starts 2 us from now and sends its frames back to back at one spacing. The
// pick gives the suite index of frame n of a tap whose span starts at first.
using Pick = std::function<size_t(int tap, size_t first, int n)>;
Spans queue_frames(Env& env, const std::string& suite_name, const std::array<int, Env::TAPS>& counts,
                   const Pick& pick, int gap, int preamble, int launch);

// Frames of one stack of the tb_rate suite, count on every tap, at one spacing
Spans queue_stack(Env& env, const std::string& group, int count, int gap, int preamble, int launch);
// Waits for a run of one length to leave the PHYs, with time for the standard spacing.
void wait_stack(Env& env, const Spans& spans, int length);

struct TapCounters {
  uint32_t frames = 0, digested = 0, bridge_drops = 0, records_dropped = 0, bytes_low = 0, aborted = 0;
};

using Snapshot = std::array<TapCounters, Env::TAPS>;

Snapshot read_counters(Env& env);

// The scoreboard's own errors can use up the printed quota, so the run checks get theirs.
struct PrintedQuota {
  int saved = tblog.max_printed;
  void renew() { tblog.max_printed = tblog.errors + saved; }
  ~PrintedQuota() { tblog.max_printed = saved; }
};

struct Loss {
  size_t lost = 0;
  long first_lost = -1;  // position in the run
  double rate = 0;       // frames a second taken after the first loss
};

Loss run_loss(Env& env, const Spans& spans, int tap);

// Waits for every PHY to go idle, then requires each tap to have sent its whole span.
void wait_sent(Env& env, const Spans& spans, Time timeout, const char* what, const char* of);

// Frames on the wire must follow each other at the spacing asked for, within what the PHY
// clock allows (PHY_CLOCK_PPM and twice PHY_EDGE_JITTER_PS).
void check_spacing(Env& env, const Spans& spans, double wanted_ps, const char* run, int gap, int preamble);

void allow_drops(Env& env, const Spans& spans, int tap);
void allow_drops(Env& env, const Spans& spans);
