#pragma once

#include <array>

#include "env.h"

// RUNS OF FRAMES ON EVERY TAP
// A span is where one tap's frames of a run stand in the scoreboard's list for that tap.
struct Span {
  size_t first = 0;
  size_t count = 0;
};

using Spans = std::array<Span, Env::TAPS>;

struct TapCounters {
  uint32_t frames = 0, digested = 0, bridge_drops = 0, records_dropped = 0;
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

// Frames on the wire must follow each other at the spacing asked for, within the slack.
void check_spacing(Env& env, const Spans& spans, double wanted_ps, double slack_ps, const char* run, int gap,
                   int preamble);

void allow_drops(Env& env, const Spans& spans, int tap);
