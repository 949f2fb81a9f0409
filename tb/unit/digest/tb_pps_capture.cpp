#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <limits>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <utility>
#include <vector>

#include "Vpps_capture.h"
#include "Vpps_capture___024root.h"
#include "verilated.h"

namespace {

// TIME, in picoseconds
constexpr long TICK = 8000;
constexpr long FIRST_TICK = 4000;     // the first rising clk_time edge
constexpr long CORE_NOMINAL = 20000;
constexpr long NEVER = std::numeric_limits<long>::max() / 4;
constexpr uint64_t MASK = (1ull << 48) - 1;

// A pin change this close before a tick may be taken at that tick or at the next one, as a
// first synchronizer flop that goes metastable would. Each such change is resolved at random.
constexpr long APERTURE = 100;

// INTERFACE NOTE FIGURES
constexpr int FILTER = 16;            // PPS_FILTER
constexpr int READ_AGE = 4;           // core cycles a PPS_EDGES or PPS_REFUSED read may lag
constexpr int LOST_AGE = 4;           // core cycles STATUS bit 7 may lag
constexpr int LIMITS_BOUND = 12;      // core cycles for a limit write to reach the time side

// The time side frees this long after the core takes a record. An edge inside it may or
// may not give a record.
constexpr long FREE_MARGIN = 250000;

// The review's rewrite of a limit and the value that a torn crossing could show mid-change
constexpr uint32_t REVIEW_OLD = 0x06B49D20u;
constexpr uint32_t REVIEW_NEW = 0x03B9ACA0u;
constexpr uint32_t REVIEW_TORN = 0x07BDBDA0u;
constexpr uint32_t REVIEW_WINDOW = 112495000u;  // both values accept an edge 5,000 ticks on, the torn one does not

struct Limits {
  uint32_t period, window, timeout;
};
constexpr Limits DEFAULTS{125000000u, 12500u, 137500000u};

long tick_time(long tick) { return FIRST_TICK + (tick - 1) * TICK; }
long first_tick_from(long time) { return time <= FIRST_TICK ? 1 : 1 + (time - FIRST_TICK + TICK - 1) / TICK; }

struct Outcome {
  bool accept;
  uint32_t interval;
};

Outcome judge(const Limits& limits, uint64_t since) {
  if (since >= limits.timeout) return {true, 0};
  uint64_t lower = limits.window >= limits.period ? 0 : limits.period - limits.window;
  uint64_t upper = uint64_t(limits.period) + limits.window;
  if (since >= lower && since <= upper) return {true, uint32_t(since)};
  return {false, 0};
}

struct Epoch {
  Limits limits;
  long earliest;       // the time side cannot use the set before this
  long latest;         // and must use it, or a later one, from this on
  long latest_cycle;
};

struct Decision {
  long tick;
  uint64_t capture;
  long pin_time;       // the pin change that began the filter run, -1 if none
};

struct Accepted {
  uint64_t capture;
  uint32_t intervals[2];
  int interval_options;
  long decided;
  long pin_time;
  int takes;
  long first_take, last_take;
  bool first_tick;     // decided in the first tick after a core reset ended
  uint64_t taken_capture;
  uint32_t taken_interval;
};

struct Sample {
  long time;
  uint32_t edges, refused;
  bool maybe_lost, maybe_found;
};

struct PinChange {
  long time, apply;
  int level;
};

struct Write {
  int which;           // 0 PPS_PERIOD, 1 PPS_WINDOW, 2 PPS_TIMEOUT
  uint32_t value;
  long cycle;          // not before this core cycle
};

struct CoreEdge {
  long cycle, time;
};

enum Block { NONE, REVIEW_CASE, SET_CASE };

struct Bench {
  std::unique_ptr<Vpps_capture> top;
  std::string plant;
  std::mt19937 random, core_random;
  long draw(long n) { return n <= 0 ? 0 : long(random() % uint64_t(n)); }
  long seconds_total;

  // CLOCKS
  long now = 0, tick = 0, cycle = 0;
  uint64_t base;
  long next_tick = FIRST_TICK;
  std::deque<CoreEdge> core_future;
  std::deque<CoreEdge> core_past;
  double drift_phase = 0;
  long drift_walk = 0;

  // PIN
  std::deque<PinChange> pins;
  long last_scheduled = 0, last_applied = -NEVER;
  long applied_rise = -1;
  std::set<long> borderline;

  // RESETS
  bool por = false, core = false;
  long por_release_cycle = -1, core_release_cycle = -1;
  long core_asserted_at = -NEVER;
  std::vector<std::pair<long, long>> core_resets;  // assert and release times of this power-up

  // REFERENCE, TIME SIDE
  bool level = false;
  int run = 0;
  long run_start = 0, run_pin = -1;
  bool just_rose = false;
  bool have_last = false;
  uint64_t last_capture = 0;
  bool maybe_lost = true, maybe_found = false;
  uint32_t edges = 0, refused = 0;
  std::deque<Decision> decisions;
  std::deque<Sample> ring;
  std::vector<Epoch> epochs;
  size_t epoch_floor = 0, epoch_open = 0;
  std::vector<Limits> candidate_list;
  std::vector<Accepted> accepted;
  long torn_from = NEVER, torn_until = NEVER;   // planted torn set of the review case

  // REFERENCE, CORE SIDE
  Limits registers = DEFAULTS;
  std::deque<Write> writes;
  std::map<long, std::vector<Write>> timed_writes;
  uint32_t last_count = 0;
  bool slot_full = false;
  long slot_until = 0;
  bool hold_next = false, holding = false;
  long hold_reset_after = NEVER;
  long reset_after = NEVER;
  int reset_length = 0;
  long planned_assert = -1, planned_release = -1;
  long power_on_at = NEVER;

  // STIMULUS
  Limits scaled;
  long source_period = 0;   // ps
  long grid = 0;            // nominal time of the next true rise
  long generate_at = 0;
  long seconds = 0;
  long quiet_until = 0;
  long settled_after = 0;   // no limit change or core reset since
  Block block = NONE;
  Block next_block_kind = REVIEW_CASE;
  long next_block = 40;
  bool powered_again = false;
  std::vector<int> offsets;
  bool stopping = false;
  long stop_at = NEVER;

  // CHECK TOTALS
  long errors = 0;
  std::map<std::string, long> failures;
  std::map<std::string, long> counts;
  long short_high[FILTER] = {}, short_low[FILTER] = {};
  long exact_sixteen = 0, borderline_pulses = 0, borderline_edges = 0;
  long latency_at[3] = {};  // capture less the count of the first sampling tick: 16, 17, other
  double pin_latency_sum = 0, pin_latency_min = 1e9, pin_latency_max = -1e9;
  long pin_latency_count = 0;
  long metastable = 0;

  // TRACE
  struct CoreTrace {
    long time, cycle;
    int reset, write, free, lost;
    uint32_t count, edges, refused;
  };
  std::deque<CoreTrace> core_trace;
  struct TickTrace {
    long time;
    uint64_t count;
    int pps;
    uint32_t edges, refused;
    int lost;
  };
  std::deque<TickTrace> tick_trace;
  bool traced = false;
  bool verbose = false;
  bool cases_only = false;   // the limit changes alone, with no core or power-on reset
  bool edges_wrong = false, refused_wrong = false, lost_wrong = false;

  Bench(unsigned seed, long seconds_wanted, std::string plant_name)
      : top(new Vpps_capture), plant(std::move(plant_name)), random(seed), core_random(seed * 7919u + 1),
        seconds_total(seconds_wanted) {
    base = seed % 2 ? MASK - 1000000 - draw(5000) : (1ull << 32) - 600000 + draw(5000);
    scaled = random_limits();
    source_period = long(scaled.period) * TICK + draw(TICK) - TICK / 2;
    core_future.push_back({1, 5000 + draw(20000)});
    extend_core();
  }

  // ERRORS
  void fail(const std::string& check, const std::string& text) {
    // A few reports of each check, so a flood from one does not hide another
    if (++failures[check] <= 8 || check == "coverage")
      std::fprintf(stderr, "tb_pps_capture: %.3f us: %s: %s\n", now / 1e6, check.c_str(), text.c_str());
    errors++;
    if (!traced) dump_trace();
  }

  void dump_trace() {
    traced = true;
    std::fprintf(stderr, "  trace of the last clk_time ticks (time ns, time_count, pps, reference edges, refused, lost)\n");
    for (auto& entry : tick_trace)
      std::fprintf(stderr, "    %12.1f %012llx %d %u %u %d\n", entry.time / 1e3, (unsigned long long)entry.count,
                   entry.pps, entry.edges, entry.refused, entry.lost);
    std::fprintf(stderr, "  trace of the last clk_core cycles (time ns, cycle, rst_core_n, record_write, record_free, "
                         "record_count, lost, edges, refused)\n");
    for (auto& entry : core_trace)
      std::fprintf(stderr, "    %12.1f %ld %d %d %d %u %d %u %u\n", entry.time / 1e3, entry.cycle, entry.reset,
                   entry.write, entry.free, entry.count, entry.lost, entry.edges, entry.refused);
  }

  std::string text(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    char buffer[400];
    va_list arguments;
    va_start(arguments, format);
    std::vsnprintf(buffer, sizeof buffer, format, arguments);
    va_end(arguments);
    return buffer;
  }

  // CORE CLOCK
  // The core period wanders by about 1% around 20 ns, so the phase against clk_time drifts.
  void extend_core() {
    while (core_future.size() < 8000) {
      drift_phase += 2 * M_PI / 31000;
      drift_walk = std::clamp(drift_walk + long(core_random() % 5) - 2, -70L, 70L);
      long period = CORE_NOMINAL + long(std::lround(130 * std::sin(drift_phase))) + drift_walk;
      core_future.push_back({core_future.back().cycle + 1, core_future.back().time + period});
    }
  }

  long core_cycle_near(long time) {  // the last core edge at or before time
    extend_core();
    for (auto& edge : core_future)
      if (edge.time > time) return edge.cycle - 1;
    return core_future.back().cycle;
  }

  long core_time_of(long at) {
    for (auto& edge : core_future)
      if (edge.cycle == at) return edge.time;
    return NEVER;
  }

  // LIMITS
  Limits random_limits() {
    Limits limits;
    limits.period = uint32_t(4096 + draw(4096));
    limits.window = uint32_t(32 + draw(limits.period / 8 - 32));
    uint32_t low = limits.period + limits.window + 64, high = 2 * limits.period - limits.window - 64;
    limits.timeout = uint32_t(low + draw(high - low));
    return limits;
  }

  const std::vector<Limits>& candidates(long time) {
    while (epoch_floor + 1 < epochs.size() && epochs[epoch_floor + 1].latest <= time) epoch_floor++;
    candidate_list.clear();
    for (size_t i = epoch_floor; i < epochs.size(); i++)
      if (epochs[i].earliest <= time) candidate_list.push_back(epochs[i].limits);
    if (time >= torn_from && time < torn_until) {
      if (plant == "mix") candidate_list.clear();
      candidate_list.push_back({REVIEW_TORN, REVIEW_WINDOW, registers.timeout});
    }
    return candidate_list;
  }

  void push_epoch(long earliest, long from_cycle) {
    long previous = epochs.empty() ? 0 : epochs.back().latest_cycle;
    long bound = plant == "bound" ? 0 : LIMITS_BOUND;
    long latest_cycle = std::max(from_cycle, previous) + bound + 1;
    epochs.push_back({registers, earliest, NEVER, latest_cycle});
  }

  // REFERENCE, TIME SIDE
  void reference_tick(int sample, bool running) {
    while (!decisions.empty() && decisions.front().tick <= tick) {
      decide(decisions.front());
      decisions.pop_front();
    }
    update_lost();
    // The pin's synchronizer has no reset, so at the end of the power-on reset it already
    // holds the samples of the two ticks before, and the filter starts from those.
    if (running && !was_running) {
      tick -= 2;
      for (int earlier : held_samples) {
        filter(earlier);
        tick++;
      }
    }
    held_samples[0] = held_samples[1];
    held_samples[1] = sample;
    was_running = running;
    if (running) filter(sample);
    ring.push_back({now, edges, refused, maybe_lost, maybe_found});
    if (ring.size() > 96) ring.pop_front();
    tick_trace.push_back({now, (base + tick - 1) & MASK, sample, edges, refused, maybe_lost ? (maybe_found ? 2 : 1) : 0});
    if (tick_trace.size() > 40) tick_trace.pop_front();
  }

  int held_samples[2] = {0, 0};  // the pin at the last two ticks, oldest first
  bool was_running = false;

  void update_lost() {
    if (!have_last) return;
    uint64_t since = (base + tick - 1 - last_capture) & MASK;
    if (plant == "lost") since += 40;
    bool over = false, under = false;
    for (auto& limits : candidates(now)) (since >= limits.timeout ? over : under) = true;
    if (over) maybe_lost = true;
    if (!under) maybe_found = false;
  }

  void filter(int sample) {
    if (just_rose && !sample) exact_sixteen++;
    just_rose = false;
    if (sample == int(level)) {
      if (run > 0) (level ? short_low : short_high)[run]++;
      run = 0;
      return;
    }
    if (run == 0) {
      run_start = tick;
      run_pin = sample ? applied_rise : -1;
    }
    if (++run < FILTER) return;
    level = sample;
    run = 0;
    if (!sample) return;
    just_rose = true;
    counts["filtered edges"]++;
    if (borderline.count(run_pin)) borderline_edges++;
    decisions.push_back({tick + 2, (base + run_start + FILTER) & MASK, run_pin});
  }

  void decide(const Decision& decision) {
    if (!core) counts["edges judged during a core reset"]++;
    bool first_tick = core && !core_resets.empty() && now - core_resets.back().second <= TICK;
    bool accept = false, refuse = false;
    uint32_t options[2] = {};
    int option_count = 0;
    auto add = [&](Outcome outcome) {
      if (!outcome.accept) {
        refuse = true;
        return;
      }
      accept = true;
      for (int i = 0; i < option_count; i++)
        if (options[i] == outcome.interval) return;
      if (option_count < 2) options[option_count++] = outcome.interval;
    };
    if (!have_last) {
      add({true, 0});
    } else {
      uint64_t since = (decision.capture - last_capture) & MASK;
      for (auto& limits : candidates(now)) {
        if (maybe_lost) add({true, 0});
        if (maybe_found) add(judge(limits, since));
      }
    }
    if (accept && refuse) {
      fail("stimulus", text("the edge captured at %012llx can be accepted or refused by the sets that may be in use",
                            (unsigned long long)decision.capture));
      refuse = false;
    }
    if (first_tick) counts[accept ? "edges accepted in the first tick after a core reset" : "edges refused in the first tick after a core reset"]++;
    if (!accept) {
      refused++;
      counts["refused edges"]++;
      return;
    }
    edges++;
    counts["accepted edges"]++;
    if (option_count > 1) counts["edges judged while a limit change crossed"]++;
    if (!have_last) counts["first edges after power-up"]++;
    else if (options[0] == 0 && option_count == 1) counts["edges accepted while lost"]++;
    Accepted entry{};
    entry.capture = decision.capture;
    entry.intervals[0] = options[0];
    entry.intervals[1] = options[1];
    entry.interval_options = option_count;
    entry.decided = now;
    entry.pin_time = decision.pin_time;
    entry.first_tick = first_tick;
    accepted.push_back(entry);
    have_last = true;
    last_capture = decision.capture;
    maybe_lost = false;
    maybe_found = true;
  }

  void power_on_reference() {
    level = false;
    run = 0;
    just_rose = false;
    have_last = false;
    maybe_lost = true;
    maybe_found = false;
    edges = refused = 0;
    decisions.clear();
    epochs.clear();
    epochs.push_back({DEFAULTS, 0, 0, 0});
    epoch_floor = 0;
    epoch_open = 1;
    accepted.clear();
    last_count = 0;
    core_resets.clear();
  }

  // RECORDS
  void take_record(bool free_before, bool in_reset, uint64_t capture, uint32_t interval, uint32_t count) {
    counts["records taken"]++;
    if (in_reset) fail("record_free", text("record_write during a core reset, count %u", count));
    bool free_expected = plant == "free" ? !free_before : free_before;
    if (!free_expected) fail("record_free", text("record_write while record_free was low, count %u", count));
    slot_full = true;
    long hold;
    long choice = draw(100);
    if (hold_next) {
      hold_next = false;
      holding = true;
      hold = NEVER;
    } else if (now < quiet_until || choice < 70) {
      hold = 1 + draw(12);
    } else if (choice < 92) {
      hold = 20 + draw(480);
    } else {
      hold = long(scaled.period) * TICK / CORE_NOMINAL * (10 + draw(15)) / 10;
      counts["long slot holds"]++;
    }
    slot_until = hold == NEVER ? NEVER : cycle + hold;
    deliver(capture, interval, count);
    if (plant == "repeat" && counts["records taken"] == 100) deliver(capture, interval, count);
  }

  void deliver(uint64_t capture, uint32_t interval, uint32_t count) {
    if (count == 0 || count > accepted.size()) {
      fail("record_fields", text("record count %u names no accepted edge (%zu accepted)", count, accepted.size()));
      return;
    }
    Accepted& entry = accepted[count - 1];
    if (entry.takes > 0) {
      long last_release = core_resets.empty() ? -NEVER : core_resets.back().second;
      if (count != last_count)
        fail("record_repeat", text("count %u came again after count %u", count, last_count));
      else if (last_release <= entry.last_take)
        fail("record_repeat", text("count %u came again with no core reset between", count));
      if (capture != entry.taken_capture || interval != entry.taken_interval)
        fail("record_repeat", text("count %u came again with other fields", count));
      entry.takes++;
      entry.last_take = now;
      counts["records taken again after a core reset"]++;
      return;
    }
    if (count < last_count) fail("record_gap", text("count %u came after count %u", count, last_count));
    if (capture != entry.capture)
      fail("record_fields", text("count %u: capture %012llx, expected %012llx", count, (unsigned long long)capture,
                                 (unsigned long long)entry.capture));
    bool interval_ok = false;
    for (int i = 0; i < entry.interval_options; i++) interval_ok |= entry.intervals[i] == interval;
    if (!interval_ok)
      fail("record_fields", text("count %u: interval %u, expected %u%s", count, interval, entry.intervals[0],
                                 entry.interval_options > 1 ? text(" or %u", entry.intervals[1]).c_str() : ""));
    counts["record fields compared"]++;
    for (uint32_t gap = last_count + 1; gap < count; gap++) check_gap(gap, "gave no record");
    if (last_count > 0 && accepted[last_count - 1].first_take > entry.decided)
      fail("record_gap", text("count %u gave a record although the record of count %u still waited at its edge", count,
                              last_count));
    entry.takes = 1;
    entry.first_take = entry.last_take = now;
    entry.taken_capture = capture;
    entry.taken_interval = interval;
    last_count = count;
    if (!core_resets.empty() && core_resets.back().first > entry.decided)
      counts["records delivered after a core reset that came during their handshake"]++;
    if (entry.first_tick) counts["records of edges accepted in the first tick after a core reset"]++;
    latency(entry);
  }

  void check_gap(uint32_t gap, const char* what) {
    const Accepted& entry = accepted[gap - 1];
    bool waiting = last_count > 0 && accepted[last_count - 1].last_take > entry.decided - FREE_MARGIN;
    if (plant == "gap") waiting = false;
    if (!waiting)
      fail("record_gap", text("count %u %s, although the record of count %u had left the time side", gap, what,
                              last_count));
    else
      counts["edges with no record, the previous one still crossing"]++;
  }

  void latency(const Accepted& entry) {
    if (entry.pin_time < 0) return;
    long first = first_tick_from(entry.pin_time);
    int64_t after = int64_t((entry.capture - base - uint64_t(first)) & MASK);
    if (plant == "latency") after += 1;
    latency_at[after == 16 ? 0 : after == 17 ? 1 : 2]++;
    if (after != 16 && after != 17)
      fail("latency", text("capture %012llx is %lld ticks after the first tick that sampled the pin high",
                           (unsigned long long)entry.capture, (long long)after));
    double pin = double((base + uint64_t(first) - 1) & MASK) + double(entry.pin_time - tick_time(first - 1)) / TICK;
    double ticks = double(entry.capture) - pin;
    if (plant == "latency") ticks += 1;
    pin_latency_sum += ticks;
    pin_latency_min = std::min(pin_latency_min, ticks);
    pin_latency_max = std::max(pin_latency_max, ticks);
    pin_latency_count++;
    if (ticks < 16 || ticks > 17 + double(APERTURE) / TICK)
      fail("latency", text("capture %012llx is %.4f ticks after the pin", (unsigned long long)entry.capture, ticks));
  }

  // OUTPUTS
  void check_outputs() {
    int age = plant == "age" ? 1 : READ_AGE;
    long from_reads = core_past.size() > size_t(age) ? core_past[core_past.size() - 1 - age].time : 0;
    long from_lost = core_past.size() > size_t(LOST_AGE) ? core_past[core_past.size() - 1 - LOST_AGE].time : 0;
    bool lost = top->lost;
    bool edges_ok, refused_ok, lost_ok;
    edges_ok = in_window(from_reads, [&](const Sample& s) { return s.edges == top->edges; });
    refused_ok = in_window(from_reads, [&](const Sample& s) { return s.refused == top->refused; });
    lost_ok = in_window(from_lost, [&](const Sample& s) { return lost ? s.maybe_lost : s.maybe_found; });
    // The core-side flops of both crossings start from zero, so in the first cycles after a
    // core reset the outputs may still show that value. No register read reaches them then,
    // because the host port takes no command during the reset and its own crossing follows.
    long since_release = cycle - core_release_cycle;
    std::string check = since_release <= READ_AGE ? "reads after a core reset" : "counts";
    counts["core cycles with PPS_EDGES, PPS_REFUSED and lost compared"]++;
    if (since_release <= READ_AGE && plant != "strict") {
      counts["compared in the first four cycles after a core reset"]++;
      bool shown = false;
      if (!edges_ok && top->edges == 0) edges_ok = shown = true;
      if (!refused_ok && top->refused == 0) refused_ok = shown = true;
      if (!lost_ok && !lost) lost_ok = shown = true;
      if (shown) counts["of them, cycles that showed a reset value instead"]++;
    }
    // A mismatch that lasts counts once, from its first cycle.
    if (!edges_ok && !edges_wrong)
      fail(check, text("edges reads %u, reference %u (%ld cycles after the core reset)", top->edges, edges,
                       since_release));
    if (!refused_ok && !refused_wrong)
      fail(check, text("refused reads %u, reference %u (%ld cycles after the core reset)", top->refused, refused,
                       since_release));
    if (!lost_ok && !lost_wrong)
      fail(since_release <= READ_AGE ? check : std::string("lost"),
           text("lost reads %d, reference %s (%ld cycles after the core reset)", int(lost),
                maybe_lost ? (maybe_found ? "either" : "1") : "0", since_release));
    edges_wrong = !edges_ok;
    refused_wrong = !refused_ok;
    lost_wrong = !lost_ok;
  }

  template <typename Match>
  bool in_window(long from, Match match) {
    for (auto entry = ring.rbegin(); entry != ring.rend(); ++entry) {
      if (match(*entry)) return true;
      if (entry->time <= from) return false;  // the state that held at the start of the window
    }
    return ring.empty();
  }

  // PIN SCHEDULE
  bool pins_quiet(long from, long to) {
    long guard = 25 * TICK;
    if (last_applied >= from - guard) return false;
    for (auto& change : pins) {
      if (change.time > to) break;
      if (change.time >= from - guard) return false;
    }
    return true;
  }

  void schedule(std::vector<std::pair<long, long>> highs) {
    std::sort(highs.begin(), highs.end());
    for (auto& high : highs) {
      if (high.first < last_scheduled + 1000 || high.second < high.first + 1000 || high.first < now + ps(1000)) {
        counts["pulses dropped by the schedule"]++;
        continue;
      }
      add_change(high.first, 1);
      add_change(high.second, 0);
    }
  }

  void add_change(long time, int value) {
    long apply = time;
    long sampled = tick_time(first_tick_from(time));
    if (sampled - time < APERTURE) {
      metastable++;
      if (random() % 2) apply = sampled + 1;
    }
    pins.push_back({time, apply, value});
    last_scheduled = time;
  }

  long rise_for_capture(uint64_t capture) {  // a clean rise whose capture is the given value
    long first = long((capture - FILTER - base) & MASK);
    return tick_time(first) - TICK / 2 + draw(3000) - 1500;
  }

  long decision_time_of(long rise) { return tick_time(first_tick_from(rise) + FILTER + 1); }

  long ps(double ticks) { return long(ticks * TICK); }

  // STIMULUS
  // Each call plans the pin for the next second of the source and whatever the second tests.
  void plan_second() {
    seconds++;
    long earliest = now + 1000 * TICK;   // nothing new lands inside a window that was checked as quiet
    long period_ticks = source_period / TICK;
    long jitter_limit = std::min<long>(scaled.window / 4, 40);
    if (grid < now + ps(1200)) grid = now + ps(1200) + draw(source_period / 2);
    long rise = grid + draw(2 * jitter_limit * TICK + 1) - jitter_limit * TICK;
    std::vector<std::pair<long, long>> highs;
    // Placements count from the last accepted edge, so they need one in the last second.
    bool recent = have_last && !maybe_lost && now - tick_time(long((last_capture - base) & MASK)) < ps(600);
    bool settled = limits_settled() && recent && block == NONE;

    if (seconds >= seconds_total) {
      stopping = true;
      stop_at = now + 3 * source_period + ps(2000);
      hold_next = holding = false;
      hold_reset_after = reset_after = NEVER;
      return;
    }
    if (!cases_only && !powered_again && seconds >= seconds_total / 2 && block == NONE && reset_idle()) {
      powered_again = true;
      power_on_at = now + draw(period_ticks / 2) * TICK;
      counts["power-on resets"]++;
    }
    if (block == NONE && seconds >= next_block && power_on_at == NEVER && reset_idle()) {
      start_block(next_block_kind);
      next_block_kind = next_block_kind == REVIEW_CASE ? SET_CASE : REVIEW_CASE;
      next_block += cases_only ? 35 : 120;
    }

    if (block != NONE) {
      if (recent && limits_settled()) rise = trial(highs);
      else rise = grid;
      highs.push_back({rise, rise + ps(40 + draw(400))});
      finish_second(highs, rise);
      return;
    }

    long choice = draw(1000);
    if (cases_only && choice >= 370 && choice < 480) choice = 999;
    if (choice < 100 && settled) {
      // edges at the ends of the window, one tick inside and outside
      static const int sides[4][2] = {{-1, -1}, {-1, 0}, {1, 0}, {1, 1}};
      int side = int(draw(4));
      int64_t since = int64_t(scaled.period) + sides[side][0] * int64_t(scaled.window) + sides[side][1];
      rise = rise_for_capture(last_capture + uint64_t(since));
      counts[text("edges placed at PPS_PERIOD %s PPS_WINDOW %s", sides[side][0] < 0 ? "-" : "+",
                  sides[side][1] < 0 ? "- 1" : sides[side][1] > 0 ? "+ 1" : "exactly")]++;
      highs.push_back({rise, rise + ps(30 + draw(period_ticks / 3))});
    } else if (choice < 130 && settled) {
      // edges one tick before and exactly at the timeout
      int at = int(draw(2));
      rise = rise_for_capture(last_capture + scaled.timeout - 1 + at);
      counts[at ? "edges placed exactly at PPS_TIMEOUT" : "edges placed at PPS_TIMEOUT - 1"]++;
      highs.push_back({rise, rise + ps(30 + draw(period_ticks / 3))});
    } else if (choice < 210) {
      // a glitch that outlasts the filter shortly before the true edge
      long before = ps(period_ticks * (2 + draw(9)) / 100.0);
      long length = ps(16) + 300 + draw(ps(180));
      highs.push_back({rise - before - length, rise - before});
      highs.push_back({rise, rise + ps(20 + draw(period_ticks / 3))});
      counts["glitches that outlast the filter before a true edge"]++;
    } else if (choice < 250) {
      long at = rise - ps(period_ticks * (20 + draw(60)) / 100.0);
      highs.push_back({at, at + ps(16) + 300 + draw(ps(400))});
      highs.push_back({rise, rise + ps(20 + draw(period_ticks / 6))});
      counts["glitches that outlast the filter mid-second"]++;
    } else if (choice < 300) {
      int missing = 1 + int(draw(4));
      grid += missing * source_period;
      rise = grid + draw(2 * jitter_limit * TICK + 1) - jitter_limit * TICK;
      highs.push_back({rise, rise + ps(20 + draw(period_ticks / 3))});
      counts["sources missing for whole seconds"]++;
    } else if (choice < 340) {
      long shift = ps(period_ticks * (15 + draw(70)) / 100.0);
      grid += shift;
      rise += shift;
      highs.push_back({rise, rise + ps(20 + draw(period_ticks / 3))});
      counts["phase jumps of the source"]++;
    } else if (choice < 370) {
      Limits next = random_limits();
      queue_limits(next, cycle + 10 + draw(100));
      scaled = next;
      long previous = grid - source_period;
      source_period = long(scaled.period) * TICK + draw(TICK) - TICK / 2;
      grid = previous + source_period;
      rise = grid;
      highs.push_back({rise, rise + ps(20 + draw(period_ticks / 3))});
      counts["limit sets written"]++;
    } else if (choice < 410 && reset_idle()) {
      hold_next = true;
      hold_reset_after = rise + source_period + ps(30 + draw(period_ticks * 16 / 10));
      highs.push_back({rise, rise + ps(20 + draw(period_ticks / 3))});
      counts["core resets with a record waiting"]++;
    } else if (choice < 440 && reset_idle()) {
      if (draw(2)) {
        grid += 2 * source_period;
        counts["edges in the first tick after a core reset, source back after a loss"]++;
      } else {
        counts["edges in the first tick after a core reset, inside the window"]++;
      }
      long release = core_cycle_near(grid + ps(FILTER + 1));
      long release_time = core_time_of(release);
      long decide_tick = first_tick_from(release_time + 1);
      rise = tick_time(decide_tick - FILTER - 1) - TICK / 2 + draw(3000) - 1500;
      planned_release = release;
      planned_assert = release - 1 - draw(12);
      quiet_until = tick_time(decide_tick) + ps(400);
      highs.push_back({rise, rise + ps(40 + draw(period_ticks / 3))});
    } else if (choice < 480 && reset_idle()) {
      reset_after = now + ps(draw(period_ticks));
      reset_length = 1 + int(draw(20));
      counts["core resets at random times"]++;
      normal_pulse(highs, rise, period_ticks, earliest);
    } else {
      normal_pulse(highs, rise, period_ticks, earliest);
    }
    finish_second(highs, rise);
  }

  bool limits_settled() {
    return core && writes.empty() && timed_writes.empty() && !epochs.empty() && epochs.back().latest <= now &&
           now > settled_after;
  }

  bool reset_idle() {
    return hold_reset_after == NEVER && !holding && !hold_next && reset_after == NEVER && planned_assert < 0 &&
           now > quiet_until;
  }

  void finish_second(std::vector<std::pair<long, long>>& highs, long rise) {
    schedule(highs);
    grid = std::max(grid, rise - source_period / 2) + source_period;
    if (grid < rise + source_period / 2) grid = rise + source_period;
    generate_at = rise + ps(200);
  }

  void normal_pulse(std::vector<std::pair<long, long>>& highs, long rise, long period_ticks, long earliest) {
    long width = ps(20 + draw(period_ticks * 45 / 100)) + draw(TICK);
    long low_from = std::max(last_scheduled + ps(40), earliest), low_to = rise - ps(60);
    long choice = draw(100);
    if (choice < 25 && width > ps(90)) {
      // low gaps shorter than the filter inside the pulse
      long samples = 1 + draw(FILTER - 1);
      if (draw(3) == 0) samples = FILTER - 1;
      long gap = samples * TICK - 200 - draw(TICK - 400);
      long at = rise + ps(24 + draw(width / TICK - 60));
      highs.push_back({rise, at});
      highs.push_back({at + gap, rise + width});
      counts["low gaps shorter than the filter inside a pulse"]++;
      return;
    }
    if (choice < 35 && rise - ps(40) > low_from) {
      // a run cut short before the filter fills, so the edge comes from the rise after the gap
      long first = ps(3 + draw(12)) - 200 - draw(TICK - 400);
      long gap = (1 + draw(FILTER - 1)) * TICK - 200 - draw(TICK - 400);
      highs.push_back({rise - gap - first, rise - gap});
      highs.push_back({rise, rise + width});
      counts["runs restarted by a gap before the filter filled"]++;
      return;
    }
    highs.push_back({rise, rise + width});
    if (choice < 75 && low_to - low_from > ps(40)) {
      long at = low_from + draw(low_to - low_from - ps(20));
      long length;
      long kind = draw(10);
      if (kind < 5) {
        long samples = 1 + draw(FILTER - 1);
        if (kind < 2) samples = FILTER - 1;
        length = samples * TICK - 200 - draw(TICK - 400);
        counts["pulses shorter than the filter"]++;
      } else if (kind < 8) {
        length = ps(FILTER - 1) + 1 + draw(TICK - 2);
        borderline.insert(at);
        borderline_pulses++;
      } else {
        at = tick_time(first_tick_from(at) + 1) - TICK / 2;
        length = ps(FILTER) - 300;
        counts["pulses of exactly the filter length"]++;
      }
      highs.push_back({at, at + length});
    }
  }

  void queue_limits(const Limits& limits, long from_cycle) {
    int order[3] = {0, 1, 2};
    std::shuffle(order, order + 3, random);
    long at = from_cycle;
    for (int which : order) {
      uint32_t value = which == 0 ? limits.period : which == 1 ? limits.window : limits.timeout;
      writes.push_back({which, value, at});
      at += draw(3) ? 1 + draw(30) : 1;
    }
  }

  // LIMIT CHANGES AS AN EDGE ARRIVES
  void start_block(Block kind) {
    if (verbose)
      std::printf("tb_pps_capture: %.3f us: %s case starts\n", now / 1e6,
                  kind == REVIEW_CASE ? "review" : "two-register");
    block = kind;
    offsets.clear();
    if (kind == REVIEW_CASE) {
      for (int offset = -20; offset <= 6; offset++) offsets.push_back(offset);
      queue_limits({REVIEW_OLD, REVIEW_WINDOW, 16384}, cycle + 10);
    } else {
      for (int offset = -24; offset <= 4; offset++) offsets.push_back(offset);
      queue_limits({8192, 256, 16384}, cycle + 10);
    }
    std::shuffle(offsets.begin(), offsets.end(), random);
    settled_after = now + ps(600);
  }

  long trial(std::vector<std::pair<long, long>>&) {
    int offset = offsets.back();
    offsets.pop_back();
    long rise;
    if (block == REVIEW_CASE) {
      // Both values accept the edge. A mix of their bytes would refuse it.
      rise = rise_for_capture(last_capture + 5100 + draw(3900));
      long decided = decision_time_of(rise);
      long at = core_cycle_near(decided) + offset;
      timed_writes[at].push_back({0, REVIEW_NEW, at});
      writes.push_back({0, REVIEW_OLD, at + 40});
      counts["limit writes as an edge arrives, review case"]++;
      if (plant == "mix" || plant == "undecided") {
        torn_from = core_time_of(at);
        torn_until = core_time_of(at + 30);
      }
    } else {
      // The timeout is cut first, then the period. The old set accepts the edge by the
      // window, both new sets by the timeout, and only the new period with the old timeout
      // refuses it.
      rise = rise_for_capture(last_capture + 8192 + draw(201) - 100);
      long decided = decision_time_of(rise);
      long at = core_cycle_near(decided) + offset;
      long gap = 1 + draw(3);
      timed_writes[at].push_back({2, 6000, at});
      timed_writes[at + gap].push_back({0, 4096, at + gap});
      writes.push_back({0, 8192, at + gap + 40});
      writes.push_back({2, 16384, at + gap + 41});
      counts["limit writes as an edge arrives, two registers"]++;
    }
    quiet_until = std::max(quiet_until, decision_time_of(rise) + ps(600));
    if (offsets.empty()) {
      queue_limits(scaled, core_cycle_near(decision_time_of(rise)) + 80);
      block = NONE;
      if (verbose) std::printf("tb_pps_capture: %.3f us: case ends\n", decision_time_of(rise) / 1e6);
      settled_after = decision_time_of(rise) + ps(1500);
      grid = rise;  // the next second follows at the scaled period
    }
    return rise;
  }

  // CORE SIDE DRIVE
  void drive_core() {
    // register writes last one cycle
    top->limits_write = 0;

    // power-on
    if (power_on_at != NEVER && now >= power_on_at) {
      power_on_at = NEVER;
      top->rst_por_n = 0;
      por = false;
      por_release_cycle = cycle + 2 + draw(40);
      assert_core(cycle + 2 + draw(40));
      power_on_reference();
      hold_next = holding = false;
      hold_reset_after = reset_after = NEVER;
      planned_assert = planned_release = -1;
    }
    if (!por && cycle == por_release_cycle) {
      top->rst_por_n = 1;
      por = true;
      applied_rise = top->pps ? -1 : applied_rise;
    }

    // core resets
    if (core && planned_assert == cycle) assert_core(planned_release);
    if (core && reset_after != NEVER && now >= reset_after &&
        pins_quiet(now, now + (reset_length + 45) * CORE_NOMINAL)) {
      reset_after = NEVER;
      assert_core(cycle + reset_length);
    }
    if (holding && hold_reset_after != NEVER && now >= hold_reset_after) {
      long delay = draw(10) - 3;  // the slot lets the record go this many cycles before the reset
      if (draw(2)) delay = 1 + draw(2);  // a reset just after the merge took it
      long length = 1 + draw(15);
      if (pins_quiet(now, now + (std::max(delay, 0L) + length + 45) * CORE_NOMINAL)) {
        hold_reset_after = NEVER;
        if (delay > 0) {
          holding = false;
          slot_until = cycle;
          planned_assert = cycle + delay;
          planned_release = cycle + delay + length;
        } else {
          assert_core(cycle + length);
        }
      }
    }
    if (!core && cycle == core_release_cycle) release_core();

    // merge slot
    if (slot_full && !holding && cycle >= slot_until) slot_full = false;
    if (stopping) {
      holding = false;
      if (slot_full && cycle >= slot_until) slot_full = false;
    }
    top->record_free = !slot_full;

    // host writes
    if (!core) return;
    auto timed = timed_writes.find(cycle);
    if (timed != timed_writes.end()) {
      for (auto& write : timed->second) apply_write(write);
      timed_writes.erase(timed);
      return;
    }
    if (!writes.empty() && cycle >= writes.front().cycle && cycle - core_release_cycle > 4 &&
        pins_quiet(now, now + 45 * CORE_NOMINAL)) {
      apply_write(writes.front());
      writes.pop_front();
    }
  }

  void apply_write(const Write& write) {
    (write.which == 0 ? registers.period : write.which == 1 ? registers.window : registers.timeout) = write.value;
    top->period = registers.period;
    top->window = registers.window;
    top->timeout = registers.timeout;
    top->limits_write = 1;
    transfers_allowed++;
    push_epoch(now + 2 * TICK, cycle);
    counts["limit register writes"]++;
  }

  void assert_core(long release_cycle) {
    top->rst_core_n = 0;
    transfers_allowed++;
    if (core) counts["core resets"]++;
    core = false;
    core_release_cycle = release_cycle;
    core_asserted_at = now;
    registers = DEFAULTS;
    top->period = registers.period;
    top->window = registers.window;
    top->timeout = registers.timeout;
    top->limits_write = 0;
    writes.clear();
    timed_writes.clear();
    if (slot_full) counts["records lost from the merge slot by a core reset"]++;
    slot_full = holding = false;
    planned_assert = planned_release = -1;
  }

  void release_core() {
    top->rst_core_n = 1;
    core = true;
    core_resets.push_back({core_asserted_at, now});
    // The register unit sends its defaults again. A transfer that the reset cut short can
    // keep the crossing busy a little longer.
    bool open = !epochs.empty() && epochs.back().latest >= core_asserted_at;
    push_epoch(now + 2 * TICK, cycle + (open ? LIMITS_BOUND : 0));
    if (plant == "defaults") epochs.pop_back();
    epoch_open = std::min(epoch_open, epochs.size());
    settled_after = std::max(settled_after, now + ps(500));
    if (por) queue_limits(scaled, cycle + 30 + draw(170));
  }

  // MAIN LOOP
  // LIMIT TRANSFERS
  // The register unit sends a set of limits after a write of a limit and after a core
  // reset, and writes that meet an open transfer share the next one. The time side
  // therefore takes at most one set for each write and each reset, counted here on the
  // request pulse of the crossing's target side. The first set after power-up follows
  // the core reset that the bench starts from.
  long transfers_allowed = 1, transfers_taken = 0;

  void check_transfer() {
    if (!top->rootp->pps_capture__DOT__limits_request) return;
    transfers_taken++;
    counts["limit sets taken by the time side"]++;
    if (transfers_taken > transfers_allowed + (plant == "transfers" ? -2 : 0))
      fail("counts", text("the time side took %ld sets of limits after %ld writes and core resets",
                          transfers_taken, transfers_allowed));
  }

  void time_edge() {
    tick++;
    int sample = top->pps;
    bool running = top->rst_por_n;
    top->clk_time = 1;
    top->eval();
    check_transfer();
    top->time_count = (base + tick) & MASK;
    top->clk_time = 0;
    top->eval();
    reference_tick(sample, running);
    next_tick += TICK;
  }

  void core_edge() {
    bool write = top->record_write;
    uint64_t capture = top->record_capture;
    uint32_t interval = top->record_interval, count = top->record_count;
    bool free_before = top->record_free;
    bool in_reset = !top->rst_core_n;
    top->clk_core = 1;
    top->eval();
    cycle++;
    core_past.push_back({cycle, now});
    if (core_past.size() > 8) core_past.pop_front();
    while (epoch_open < epochs.size() && cycle >= epochs[epoch_open].latest_cycle) epochs[epoch_open++].latest = now;
    core_trace.push_back({now, cycle, int(top->rst_core_n), int(write), int(free_before), int(top->lost), count,
                          top->edges, top->refused});
    if (core_trace.size() > 16) core_trace.pop_front();
    if (write) take_record(free_before, in_reset, capture, interval, count);
    if (core) check_outputs();
    drive_core();
    top->clk_core = 0;
    top->eval();
  }

  void apply_pin() {
    PinChange change = pins.front();
    pins.pop_front();
    top->pps = change.level;
    if (change.level) applied_rise = change.time;
    last_applied = change.time;
  }

  int run_bench() {
    top->clk_time = 0;
    top->clk_core = 0;
    top->rst_por_n = 0;
    top->rst_core_n = 0;
    top->pps = 0;
    top->time_count = base;
    top->period = DEFAULTS.period;
    top->window = DEFAULTS.window;
    top->timeout = DEFAULTS.timeout;
    top->limits_write = 0;
    top->record_free = 1;
    top->eval();
    power_on_reference();
    por_release_cycle = 3 + draw(30);
    core_release_cycle = 3 + draw(30);
    grid = ps(2000) + draw(TICK);
    generate_at = 0;

    while (true) {
      long pin_at = pins.empty() ? NEVER : pins.front().apply;
      long core_at = core_future.front().time;
      now = std::min({pin_at, next_tick, core_at});
      if (pin_at == now) {
        apply_pin();
      } else if (next_tick == now) {
        time_edge();
      } else {
        core_future.pop_front();
        if (core_future.size() < 4000) extend_core();
        core_edge();
      }
      if (!stopping && now >= generate_at && por) plan_second();
      if (stopping && now >= stop_at) break;
      if (errors >= 1000) break;
    }

    for (uint32_t gap = last_count + 1; gap <= accepted.size(); gap++) check_gap(gap, "never gave a record");
    coverage();
    report();
    return errors == 0 ? 0 : 1;
  }

  void coverage() {
    auto need = [&](bool ok, const char* what) {
      if (!ok || plant == "coverage") fail("coverage", what);
    };
    if (cases_only) {
      need(counts["edges judged while a limit change crossed"] > 5 &&
               counts["limit writes as an edge arrives, review case"] > 20,
           "edges judged while a limit change crossed");
      return;
    }
    need(latency_at[0] > 20 && latency_at[1] > 0, "the capture was not seen both 16 and 17 ticks after the first tick");
    need(pin_latency_count > 200 && std::fabs(pin_latency_sum / pin_latency_count - 16.5) < 0.05,
         text("mean latency from the pin %.4f ticks, not 16.5", pin_latency_sum / std::max(1L, pin_latency_count))
             .c_str());
    need(pin_latency_min < 16.05 && pin_latency_max > 16.95, "the latency from the pin did not reach both ends");
    need(short_high[FILTER - 1] > 5 && exact_sixteen > 5, "pulses of 15 and 16 samples");
    need(short_low[FILTER - 1] > 2, "low gaps of 15 samples inside a pulse");
    need(counts["edges with no record, the previous one still crossing"] > 3, "edges with no record");
    need(counts["records delivered after a core reset that came during their handshake"] > 0 &&
             counts["records lost from the merge slot by a core reset"] > 0,
         "core resets with a record waiting");
    need(counts["edges accepted while lost"] > 5, "edges accepted after a timeout");
    need(counts["records of edges accepted in the first tick after a core reset"] > 5,
         "records of edges accepted in the first tick after a core reset");
    need(counts["edges judged while a limit change crossed"] > 5, "edges judged while the two-register change crossed");
    need(counts["power-on resets"] > 0 && counts["first edges after power-up"] > 1, "a second power-on");
  }

  void report() {
    std::printf("tb_pps_capture: %ld ticks, %ld core cycles, %ld seconds of the source, time_count from %012llx\n",
                tick, cycle, seconds, (unsigned long long)base);
    for (auto& entry : counts) std::printf("tb_pps_capture:   %-72s %ld\n", entry.first.c_str(), entry.second);
    std::printf("tb_pps_capture:   %-72s", "high runs shorter than the filter, 1 to 15 samples");
    for (int i = 1; i < FILTER; i++) std::printf(" %ld", short_high[i]);
    std::printf("\ntb_pps_capture:   %-72s", "low gaps inside a pulse, 1 to 15 samples");
    for (int i = 1; i < FILTER; i++) std::printf(" %ld", short_low[i]);
    std::printf("\ntb_pps_capture:   %-72s %ld\n", "high runs of exactly 16 samples (edges)", exact_sixteen);
    std::printf("tb_pps_capture:   %-72s %ld of %ld\n", "pulses of 15 to 16 ticks at the pin that made an edge",
                borderline_edges, borderline_pulses);
    std::printf("tb_pps_capture:   %-72s %ld\n", "pin changes inside the sampling aperture", metastable);
    std::printf("tb_pps_capture:   %-72s 16: %ld, 17: %ld, other: %ld\n",
                "capture after the first tick that sampled the pin high", latency_at[0], latency_at[1], latency_at[2]);
    std::printf("tb_pps_capture:   %-72s min %.4f, mean %.4f, max %.4f ticks\n", "capture after the pin",
                pin_latency_min, pin_latency_sum / std::max(1L, pin_latency_count), pin_latency_max);
    for (auto& entry : failures) std::printf("tb_pps_capture:   failed %-65s %ld\n", entry.first.c_str(), entry.second);
    std::printf("tb_pps_capture: %ld errors\n", errors);
    std::printf("tb_pps_capture: %s\n", errors == 0 ? "PASS" : "FAIL");
  }
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  unsigned seed = 1;
  long seconds = 1500;
  std::string plant;
  for (int i = 1; i < argc; i++) {
    if (!std::strncmp(argv[i], "+seed=", 6)) seed = unsigned(std::atoi(argv[i] + 6));
    if (!std::strncmp(argv[i], "+seconds=", 9)) seconds = std::atol(argv[i] + 9);
    if (!std::strncmp(argv[i], "+plant=", 7)) plant = argv[i] + 7;
  }
  Bench bench(seed, seconds, plant);
  for (int i = 1; i < argc; i++) {
    bench.verbose |= !std::strcmp(argv[i], "+verbose");
    if (!std::strcmp(argv[i], "+cases")) {
      bench.cases_only = true;
      bench.next_block = 5;
    }
  }
  int result = bench.run_bench();
  bench.top->final();
  return result;
}
