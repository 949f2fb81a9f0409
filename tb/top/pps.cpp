#include "pps.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <functional>
#include <map>
#include <memory>
#include <random>

#include "line_runs.h"
#include "scenarios.h"

// The image built without the checkers of tb/checks has no DPI header, and nothing calls
// the watch_* functions below there.
#if __has_include("Vipd_top__Dpi.h")
#include "Vipd_top__Dpi.h"
#endif

// PPS PIN
PpsPin::PpsPin(Sim& sim) : sim_(sim) { sim_.top()->PPS = 0; }

void PpsPin::plan() { next = planned_.empty() ? NEVER : planned_.begin()->first; }

void PpsPin::set(Time when, bool level) {
  if (when < sim_.now) tblog.fatal("PPS pin change planned at %.4f us, which has passed", to_us(when));
  planned_.emplace(when, level);
  plan();
}

void PpsPin::pulse(Time rise, Time width) {
  set(rise, true);
  set(rise + width, false);
}

void PpsPin::fire(Time now) {
  while (!planned_.empty() && planned_.begin()->first <= now) {
    bool level = planned_.begin()->second;
    planned_.erase(planned_.begin());
    if (level != level_) changes.push_back({now, level});
    level_ = level;
  }
  sim_.top()->PPS = level_;
  plan();
}

namespace {

// REGISTERS
constexpr uint16_t TIMEBASE_INTERVAL = 0x0005, TIME_LO = 0x0010, PPS_CAPTURE_LO = 0x0012, PPS_PERIOD = 0x0014,
                   PPS_WINDOW = 0x0015, PPS_TIMEOUT = 0x0016, PPS_EDGES = 0x0017, PPS_REFUSED = 0x0018;
constexpr uint32_t STATUS_PPS_LOST = 1u << 7;
constexpr uint32_t PPS_RECORD = 3;

// FIGURES OF THE INTERFACE NOTE
constexpr double FILTER = 16;                        // PPS_FILTER, ticks
constexpr double LATENCY_LOW = 16, LATENCY_HIGH = 17;  // PPS_LATENCY
constexpr double TAP_LOW = -2, TAP_HIGH = -1;          // TAP_LATENCY
// The timebase is interpolated between reports 256 ticks apart, and the testbench puts no
// delay between the pin and the synchronizer, so only that error is allowed.
constexpr double SLACK = 0.02;
// A pin change closer than this to a time clock edge may fall on either side of it.
constexpr double EDGE_CLEARANCE = 0.02;

struct Limits {
  uint32_t period, window, timeout;
};
constexpr Limits DEFAULTS{125000000, 12500, 137500000};

uint32_t clamp(uint32_t value, uint32_t low, uint32_t high) { return std::min(std::max(value, low), high); }
Limits clamped(Limits l) {
  return {clamp(l.period, 1u << 12, 1u << 30), clamp(l.window, 1u << 4, 1u << 28), clamp(l.timeout, 1u << 12, 1u << 31)};
}

// WATCH
struct DomainEvent {
  int domain;  // 0 core, 1 time logic
  bool asserted;
  Time time;   // assertion, or the first clock edge after the release
};

struct Recorder {
  bool active = false;
  std::vector<std::pair<Time, int64_t>> anchors;  // clk_time edge and the timebase value from it
  std::vector<DomainEvent> resets;
  std::vector<Time> limits_taken;
  std::vector<Time> meetings;
  std::function<void(const DomainEvent&)> on_reset;
};

Recorder& recorder() {
  static Recorder instance;
  return instance;
}

}  // namespace

// DPI
void watch_timebase(long long value) {
  Recorder& r = recorder();
  if (r.active) r.anchors.push_back({tblog.now, int64_t(value)});
}

void watch_domain_reset(int domain, int level) {
  Recorder& r = recorder();
  if (!r.active) return;
  r.resets.push_back({domain, level != 0, tblog.now});
  if (r.on_reset) r.on_reset(r.resets.back());
}

void watch_pps_limits() {
  if (recorder().active) recorder().limits_taken.push_back(tblog.now);
}

void watch_pps_meets_timebase() {
  if (recorder().active) recorder().meetings.push_back(tblog.now);
}

namespace {

enum class Intent { Unseen, Accepted, Refused, Either };
const char* intent_name(Intent i) {
  const char* names[] = {"not seen", "accepted", "refused", "accepted or refused"};
  return names[int(i)];
}

struct Planned {
  Intent intent;
  std::string label;
};

struct Edge {
  Time rise = 0;
  double x = 0;  // timebase at the rise
  Intent intent = Intent::Either;
  std::string label;
  bool seen = false;
  bool accepted = false;
  bool lost = false;  // accepted as the first after power-up or a timeout
  bool ambiguous = false;
  uint32_t count = 0;
  int64_t capture_low = 0, capture_high = 0;  // predicted
  Time capture_time = 0;
  std::vector<size_t> records;  // into PpsBench::records
  Time arrival = NEVER;         // of its first record
  Time lost_to = NEVER;         // a core reset that may have taken its record
};

struct StreamRecord {
  std::array<uint32_t, 5> words;
  Time arrival;
  uint32_t type() const { return words[4] >> 28; }
  int64_t capture() const { return int64_t(words[1] & 0xFFFF) << 32 | words[3]; }
  int64_t timebase() const { return int64_t(words[1] & 0xFFFF) << 32 | words[0]; }
};

struct Probe {
  std::shared_ptr<ReadRequest> request;
};

struct LimitChange {
  Time from, to;  // the time side takes the set at some instant between these
  Limits set;
};

struct CoreReset {
  Time sent, confirmed;
};

class PpsBench {
 public:
  explicit PpsBench(Env& environment);
  ~PpsBench();

  Env& env;
  PpsPin pin;
  std::mt19937_64 rng;

  // TIMEBASE
  double x_at(Time t) const;
  Time time_at(double x) const;
  double tick() const;
  Time ticks(double n) const { return Time(n * tick() + 0.5); }
  Time jitter() { return Time(std::uniform_real_distribution<double>(0.05, 0.95)(rng) * tick()); }
  // The first instant from t on at which the timebase is a fraction past a whole value
  Time at_phase(Time t, double fraction) const {
    double x = x_at(t), whole = std::floor(x) + fraction;
    return time_at(whole >= x ? whole : whole + 1);
  }

  // STIMULUS
  void bring_up(uint32_t taps);
  void write_limits(Limits l);
  void write_period(uint32_t period);  // alone and without waiting, as an edge may arrive
  void pulse(Time rise, double width_ticks, Intent intent, const std::string& label);
  void run_until(Time t);
  void sample();
  void stall(bool on);
  Env::ResetAccess core_reset(const std::vector<Env::ExtraRead>& extra = {});
  Env::ResetAccess core_reset_alone();
  Env::ResetAccess time_reset();
  void finish();

  // RESULTS
  std::vector<Edge> edges;
  std::vector<StreamRecord> stream;
  std::vector<size_t> records;  // PPS records, by position in stream
  std::vector<CoreReset> core_resets;
  std::vector<Time> time_resets;
  uint32_t accepted_total = 0, refused_total = 0;
  int short_seen = 0;  // pulses shorter than the filter that the synchronizer sampled 16 times
  uint32_t planned(Intent intent, Time before) const;  // edges meant so, for register reads during the run
  std::vector<std::pair<Time, Time>> stalls;
  void reach(const char* bin, uint64_t count = 1) {
    if (count) env.bins[bin] += count;
  }
  const Edge* edge_at(Time rise) const;
  size_t position(size_t record) const { return records.at(record); }
  const DomainEvent* reset_event(int domain, bool asserted, Time after) const;
  const ReadRequest* status_after(Time t) const;

 private:
  void after_core_reset(const Env::ResetAccess& reset);
  void analyse();
  void build_edges();
  void match_records();
  void judge();
  void check_probes();
  void check_order();
  void check_time_reads();
  std::vector<const LimitChange*> candidates(Time t) const;
  bool lost_by_timeout(int64_t last, Time from, Time at) const;
  bool in_flight(const Edge& previous, Time t) const;
  uint32_t accepted_at(Time t) const;
  uint32_t refused_at(Time t) const;
  bool lost_at(Time t) const;

  std::map<Time, Planned> planned_;
  std::vector<LimitChange> limits_{{0, 0, DEFAULTS}};
  std::vector<Probe> probes_;
  std::function<void(const UpstreamRecord&)> previous_record_;
};

// SETUP
PpsBench::PpsBench(Env& environment) : env(environment), pin(environment.sim), rng(environment.options.seed * 131 + 7) {
  Recorder& r = recorder();
  r = Recorder();
  r.active = true;
  env.sim.add(&pin);
  previous_record_ = env.host.on_record;
  env.host.on_record = [this](const UpstreamRecord& record) {
    if (previous_record_) previous_record_(record);
    stream.push_back({record.words, record.arrival});
    if (stream.back().type() == PPS_RECORD) records.push_back(stream.size() - 1);
  };
}

PpsBench::~PpsBench() {
  env.host.on_record = previous_record_;
  recorder().active = false;
  recorder().on_reset = nullptr;
}

// TIMEBASE
// Past the last report the average tick of the run is used, which a single interval of 256
// ticks, with the oscillator's jitter at both ends, would give less exactly.
double PpsBench::x_at(Time t) const {
  const auto& a = recorder().anchors;
  if (a.size() < 2) tblog.fatal("the timebase has reported %zu times, too few to interpolate", a.size());
  if (t >= a.back().first) return double(a.back().second) + double(t - a.back().first) / tick();
  auto it = std::upper_bound(a.begin(), a.end(), t, [](Time v, const std::pair<Time, int64_t>& p) { return v < p.first; });
  size_t i = it == a.begin() ? 0 : size_t(it - a.begin()) - 1;
  i = std::min(i, a.size() - 2);
  double period = double(a[i + 1].first - a[i].first) / double(a[i + 1].second - a[i].second);
  return double(a[i].second) + double(int64_t(t) - int64_t(a[i].first)) / period;
}

Time PpsBench::time_at(double x) const {
  const auto& a = recorder().anchors;
  if (a.size() < 2) tblog.fatal("the timebase has reported %zu times, too few to interpolate", a.size());
  if (x >= double(a.back().second)) return a.back().first + Time((x - double(a.back().second)) * tick() + 0.5);
  auto it = std::upper_bound(a.begin(), a.end(), x,
                             [](double v, const std::pair<Time, int64_t>& p) { return v < double(p.second); });
  size_t i = it == a.begin() ? 0 : size_t(it - a.begin()) - 1;
  i = std::min(i, a.size() - 2);
  double period = double(a[i + 1].first - a[i].first) / double(a[i + 1].second - a[i].second);
  double t = double(a[i].first) + (x - double(a[i].second)) * period;
  return t < 0 ? 0 : Time(t + 0.5);
}

double PpsBench::tick() const {
  const auto& a = recorder().anchors;
  if (a.size() < 2) return 8000.0;
  return double(a.back().first - a.front().first) / double(a.back().second - a.front().second);
}

// STIMULUS
void PpsBench::bring_up(uint32_t taps) {
  env.bring_up("default", taps);
  for (int tap = 0; tap < Env::TAPS; tap++)
    if (!((taps >> tap) & 1)) env.score.expect_link_down(tap, 0, 1);
}

// All three limits in one command, each taken by the time side as a whole set
void PpsBench::write_limits(Limits l) {
  Limits before = limits_.back().set;
  Time from = env.sim.now;
  env.write(PPS_PERIOD, std::vector<uint32_t>{l.period, l.window, l.timeout});
  Time taken = env.wait_taken();
  Limits set = clamped(l);
  limits_.push_back({from, taken + 3 * US, {set.period, before.window, before.timeout}});
  limits_.push_back({from, taken + 3 * US, {set.period, set.window, before.timeout}});
  limits_.push_back({from, taken + 3 * US, set});
  std::vector<uint32_t> back = env.read_block(PPS_PERIOD, 3);
  env.expect_value("PPS_PERIOD", back[0], set.period);
  env.expect_value("PPS_WINDOW", back[1], set.window);
  env.expect_value("PPS_TIMEOUT", back[2], set.timeout);
}

void PpsBench::write_period(uint32_t period) {
  Limits set = limits_.back().set;
  set.period = clamped({period, set.window, set.timeout}).period;
  limits_.push_back({env.sim.now, env.sim.now + 3 * US, set});
  env.write(PPS_PERIOD, period);
}

void PpsBench::pulse(Time rise, double width_ticks, Intent intent, const std::string& label) {
  pin.pulse(rise, ticks(width_ticks));
  planned_[rise] = {intent, label};
}

void PpsBench::run_until(Time t) {
  if (t > env.sim.now) env.sim.run_until([&] { return env.sim.now >= t; }, t - env.sim.now + 1 * US, "a PPS event");
}

// STATUS, the last capture, both counts and the timebase, each checked after the run. The
// reads go one at a time, because a read queued behind another under full record load can
// wait for more than 16 records messages from the time the image takes it.
void PpsBench::sample() {
  const std::pair<uint16_t, int> reads[] = {{0x0003, 1}, {PPS_CAPTURE_LO, 2}, {PPS_EDGES, 2}, {TIME_LO, 2}};
  for (auto [address, count] : reads) {
    auto request = env.queue_read(address, count);
    env.wait_answer(request);
    probes_.push_back({request});
  }
}

void PpsBench::stall(bool on) {
  env.bridge.hold_txe = on;
  if (on) stalls.push_back({env.sim.now, NEVER});
  else if (!stalls.empty() && stalls.back().second == NEVER) stalls.back().second = env.sim.now;
}

// A core reset returns the limits to their defaults, and taps that were up relink.
Env::ResetAccess PpsBench::core_reset(const std::vector<Env::ExtraRead>& extra) {
  auto reset = env.reset_with_access(1, true, extra);
  after_core_reset(reset);
  return reset;
}

// The RESET write alone, so that nothing waits for the upstream link, which may be stalled
// until the reset is under way. STATUS is read once the reset has ended.
Env::ResetAccess PpsBench::core_reset_alone() {
  auto write = env.write(0x0008, 1);
  env.host.reset_requested();
  env.sim.run_until([&] { return write->taken(); }, 400 * US, "the image to take the RESET write");
  Env::ResetAccess reset;
  reset.sent = write->consumed;
  env.swap_cleared = 0;
  auto status = env.queue_read(0x0003);
  env.wait_answer(status);
  reset.confirmed = status->answered;
  reset.status = status->data[0];
  env.resets.push_back({1, "", reset.sent, reset.confirmed, 1, 0, 0});
  after_core_reset(reset);
  return reset;
}

void PpsBench::after_core_reset(const Env::ResetAccess& reset) {
  if (!stalls.empty() && stalls.back().second == NEVER) stalls.back().second = reset.sent;
  core_resets.push_back({reset.sent, reset.confirmed});
  // The register unit sends the defaults once the core is out of reset, so the time side
  // keeps its set at least two core cycles past the release.
  const DomainEvent* asserted = reset_event(0, true, reset.sent);
  const DomainEvent* released = asserted ? reset_event(0, false, asserted->time) : nullptr;
  if (!released) tblog.fatal("the core reset requested at %.3f us was not seen", to_us(reset.sent));
  limits_.push_back({released->time + 40 * NS, reset.confirmed + 3 * US, DEFAULTS});
  env.score.core_reset(reset.sent, reset.confirmed);
  if (reset.status & 0x0E) tblog.error("STATUS %08x after a core reset: bank valid, swap pending or loaded", reset.status);
  for (int tap = 0; tap < Env::TAPS; tap++) {
    if (!((env.taps_expected_up >> tap) & 1)) continue;
    Time up = env.wait_link(tap, 500 * US);
    env.score.window(tap, reset.sent, up + 2 * US, LOST, Cause::CoreReset);
  }
}

Env::ResetAccess PpsBench::time_reset() {
  auto reset = env.reset_with_access(2, false);
  time_resets.push_back(reset.sent);
  return reset;
}

const DomainEvent* PpsBench::reset_event(int domain, bool asserted, Time after) const {
  for (const DomainEvent& e : recorder().resets)
    if (e.domain == domain && e.asserted == asserted && e.time >= after) return &e;
  return nullptr;
}

uint32_t PpsBench::planned(Intent intent, Time before) const {
  uint32_t n = 0;
  for (auto& [rise, p] : planned_) n += rise < before && p.intent == intent;
  return n;
}

const ReadRequest* PpsBench::status_after(Time t) const {
  for (const Probe& p : probes_)
    if (p.request->address == 0x0003 && p.request->consumed >= t) return p.request.get();
  return nullptr;
}

const Edge* PpsBench::edge_at(Time rise) const {
  for (const Edge& e : edges)
    if (e.rise == rise) return &e;
  return nullptr;
}

void PpsBench::finish() {
  if (pin.next != NEVER) run_until(pin.next + 2 * US);
  run_until(pin.last_change() + 20 * US);
  env.finish();
  sample();
  analyse();
}

// REFERENCE
void PpsBench::analyse() {
  build_edges();
  match_records();
  judge();
  check_probes();
  check_order();
  check_time_reads();

  const Probe& status = probes_[probes_.size() - 4];
  const Probe& counts = probes_[probes_.size() - 2];
  env.expect_value("PPS_EDGES at the end", counts.request->data[0], accepted_total);
  env.expect_value("PPS_REFUSED at the end", counts.request->data[1], refused_total);
  if (bool(status.request->data[0] & STATUS_PPS_LOST) != lost_at(status.request->answered))
    tblog.error("STATUS bit 7 (PPS lost) is %d at the end, expected %d", int(status.request->data[0] >> 7 & 1),
                int(lost_at(status.request->answered)));
  tblog.info("PPS: %zu pin edges, %zu seen by the filter (%d of them shorter than the filter), %u accepted, %u "
             "refused, %zu PPS records", edges.size(),
             size_t(std::count_if(edges.begin(), edges.end(), [](const Edge& e) { return e.seen; })), short_seen,
             accepted_total, refused_total, records.size());
}

// Every rise of the pin, and whether the filter sees it. The pin starts low from power-up.
void PpsBench::build_edges() {
  const auto& changes = pin.changes;
  bool filtered = false;
  double last_fall = -1e18;
  // The synchronizer samples the pin at every time clock edge, where the timebase takes a
  // whole value, so a level holds for as many samples as whole values it spans.
  auto near_edge = [](double x) { return std::abs(x - std::round(x)) < EDGE_CLEARANCE; };
  for (size_t i = 0; i < changes.size(); i++) {
    if (!changes[i].second) {
      last_fall = x_at(changes[i].first);
      continue;
    }
    Edge e;
    e.rise = changes[i].first;
    e.x = x_at(e.rise);
    double fall = i + 1 < changes.size() ? x_at(changes[i + 1].first) : 1e18;
    int64_t high = int64_t(std::floor(fall) - std::floor(e.x)), low = int64_t(std::floor(e.x) - std::floor(last_fall));
    auto it = planned_.find(e.rise);
    if (it != planned_.end()) {
      e.intent = it->second.intent;
      e.label = it->second.label;
    }
    bool low_counts = filtered && (low == FILTER - 1 || low == FILTER);
    bool high_counts = high == FILTER - 1 || high == FILTER;
    if ((low_counts || high_counts) && (near_edge(e.x) || near_edge(fall) || near_edge(last_fall)))
      tblog.fatal("testbench: the pin changes within %.2f of a tick of a time clock edge around %.4f us, where one "
                  "sample decides the filter", EDGE_CLEARANCE, to_us(e.rise));
    if (filtered && low >= FILTER) filtered = false;
    if (!filtered) {
      e.seen = high >= FILTER;
      filtered = e.seen;
      if (e.seen && fall - e.x < FILTER) {
        short_seen++;
        tblog.info("the pulse %s at %.4f us is %.2f ticks long, shorter than the filter, and seen: the synchronizer "
                   "sampled it high %lld times", e.label.c_str(), to_us(e.rise), fall - e.x, (long long)high);
      }
    }
    e.capture_low = int64_t(std::ceil(e.x + LATENCY_LOW - SLACK));
    e.capture_high = int64_t(std::floor(e.x + LATENCY_HIGH + SLACK));
    e.capture_time = time_at(e.x + (LATENCY_LOW + LATENCY_HIGH) / 2);
    if (!e.seen && e.intent != Intent::Unseen && e.intent != Intent::Either)
      tblog.error("testbench: the pin rise %s at %.4f us is not seen by the filter, it was meant %s", e.label.c_str(),
                  to_us(e.rise), intent_name(e.intent));
    if (e.seen && e.intent == Intent::Unseen)
      tblog.error("testbench: the pin rise %s at %.4f us is seen by the filter", e.label.c_str(), to_us(e.rise));
    edges.push_back(e);
  }
}

// Each PPS record belongs to the seen edge whose capture it can be.
void PpsBench::match_records() {
  for (size_t k = 0; k < records.size(); k++) {
    const StreamRecord& r = stream[records[k]];
    const auto& w = r.words;
    if (w[4] != PPS_RECORD << 28 || (w[1] >> 16))
      tblog.error("PPS record with reserved bits set: %08x %08x %08x %08x %08x", w[0], w[1], w[2], w[3], w[4]);
    int64_t capture = r.capture();
    Edge* best = nullptr;
    double distance = 1e18;
    for (Edge& e : edges) {
      if (!e.seen) continue;
      double d = std::abs(double(capture) - (e.x + (LATENCY_LOW + LATENCY_HIGH) / 2));
      if (d < distance) {
        distance = d;
        best = &e;
      }
    }
    if (!best || distance > 4) {
      tblog.error("PPS record count %u with capture %012llx matches no pin edge (nearest %.1f ticks away)", w[0],
                  (unsigned long long)capture, distance);
      continue;
    }
    double latency = double(capture) - best->x;
    if (latency < LATENCY_LOW - SLACK || latency > LATENCY_HIGH + SLACK)
      tblog.error("PPS record count %u: capture %012llx is %.3f ticks after the pin edge %s at %.4f us, the note "
                  "gives %.0f to %.0f", w[0], (unsigned long long)capture, latency, best->label.c_str(),
                  to_us(best->rise), LATENCY_LOW, LATENCY_HIGH);
    if (best->records.empty()) best->arrival = r.arrival;
    best->records.push_back(k);
  }
}

std::vector<const LimitChange*> PpsBench::candidates(Time t) const {
  std::vector<const LimitChange*> result;
  const LimitChange* definite = &limits_.front();
  for (const LimitChange& c : limits_)
    if (c.to <= t) definite = &c;
  result.push_back(definite);
  for (const LimitChange& c : limits_)
    if (c.from <= t && t < c.to && &c != definite) result.push_back(&c);
  return result;
}

// PPS is lost once the ticks since the last accepted edge reach the timeout in force.
bool PpsBench::lost_by_timeout(int64_t last, Time from, Time at) const {
  for (size_t k = 0; k < limits_.size(); k++) {
    const LimitChange& c = limits_[k];
    Time end = k + 1 < limits_.size() ? limits_[k + 1].from : NEVER;
    if (end < from || c.to > at) continue;
    double reach = x_at(std::min(end, at)) - double(last);
    if (reach >= double(c.set.timeout)) return true;
  }
  return false;
}

// A record of an earlier edge may still be crossing or waiting for the merge slot.
bool PpsBench::in_flight(const Edge& previous, Time t) const {
  if (!previous.accepted || previous.capture_time >= t) return false;
  if (!previous.records.empty()) return previous.arrival > t;
  return previous.lost_to != NEVER && previous.lost_to > t;
}

void PpsBench::judge() {
  uint32_t count = 0;
  bool any = false;
  int64_t last_low = 0, last_high = 0;
  Time last_time = 0;
  for (size_t index = 0; index < edges.size(); index++) {
    Edge& e = edges[index];
    if (!e.seen) continue;
    int64_t c_low = e.capture_low, c_high = e.capture_high;
    if (!e.records.empty()) c_low = c_high = stream[records[e.records[0]]].capture();
    // The planted expectation has a time-logic reset clear the acceptance, as NT-2 forbids.
    for (Time t : time_resets)
      if (planted("pps-time-reset-clears") && t > last_time && t < e.capture_time) any = false;

    // DECISION
    // Each set of limits that may be in force gives accepted, refused or undecided.
    int64_t since_low = c_low - last_high, since_high = c_high - last_low;
    bool timed_out_any = any && lost_by_timeout(last_high, last_time, e.capture_time);
    int votes[2] = {0, 0};
    bool undecided = false, lost_always = true;
    std::vector<Limits> sets;
    for (const LimitChange* c : candidates(e.capture_time)) sets.push_back(c->set);
    // The planted expectation judges an edge that meets a write by the two periods torn together.
    if (planted("pps-limits-torn") && sets.size() == 2) sets = {{sets[0].period | sets[1].period, sets[1].window,
                                                                 sets[1].timeout}};
    for (const Limits& s : sets) {
      bool lost = !any || timed_out_any || since_low >= int64_t(s.timeout);
      if (!lost && since_high >= int64_t(s.timeout)) undecided = true;
      lost_always &= lost;
      int64_t lower = int64_t(s.period) > int64_t(s.window) ? int64_t(s.period) - int64_t(s.window) : 0;
      int64_t upper = int64_t(s.period) + int64_t(s.window);
      bool inside_low = since_low >= lower && since_low <= upper, inside_high = since_high >= lower && since_high <= upper;
      if (!lost && inside_low != inside_high) undecided = true;
      votes[lost || inside_low]++;
    }
    if (undecided)
      tblog.fatal("testbench: the edge %s at %.4f us lies within a tick of a limit of the acceptance rules",
                  e.label.c_str(), to_us(e.rise));
    if (votes[0] && votes[1]) {
      e.ambiguous = true;
      e.accepted = !e.records.empty();
    } else {
      e.accepted = votes[1] > 0;
    }
    if (!e.ambiguous && e.intent != Intent::Either && e.intent != Intent::Unseen &&
        e.accepted != (e.intent == Intent::Accepted))
      tblog.error("testbench: the edge %s at %.4f us is %s by the acceptance rules, it was meant %s", e.label.c_str(),
                  to_us(e.rise), e.accepted ? "accepted" : "refused", intent_name(e.intent));

    if (!e.accepted) {
      refused_total++;
      if (!e.records.empty())
        tblog.error("the edge %s at %.4f us must be refused (%lld ticks after the last accepted edge) but gave PPS "
                    "record count %u", e.label.c_str(), to_us(e.rise), (long long)since_low,
                    stream[records[e.records[0]]].words[0]);
      continue;
    }

    // RECORD
    e.lost = lost_always;
    e.count = ++count;
    accepted_total++;
    int64_t interval_low = e.lost ? 0 : since_low, interval_high = e.lost ? 0 : since_high;
    if (!e.records.empty()) {
      const StreamRecord& first = stream[records[e.records[0]]];
      const auto& w = first.words;
      if (w[0] != e.count)
        tblog.error("PPS record of the edge %s at %.4f us has count %u, expected %u", e.label.c_str(), to_us(e.rise),
                    w[0], e.count);
      if (int64_t(w[2]) < interval_low || int64_t(w[2]) > interval_high)
        tblog.error("PPS record count %u (edge %s at %.4f us) has interval %u, expected %lld%s", w[0], e.label.c_str(),
                    to_us(e.rise), w[2], (long long)interval_low,
                    interval_low == interval_high ? "" : " or a tick more");
      for (size_t k = 1; k < e.records.size(); k++) {
        const StreamRecord& again = stream[records[e.records[k]]];
        bool reset_between = false;
        for (const CoreReset& r : core_resets) reset_between |= r.sent > e.capture_time && r.sent < again.arrival;
        if (again.words != first.words || !reset_between)
          tblog.error("PPS record count %u arrived %zu times%s", w[0], e.records.size(),
                      reset_between ? " with different fields" : " with no core reset between");
      }
    } else {
      bool busy = false;
      for (size_t p = 0; p < index; p++) busy |= in_flight(edges[p], e.capture_time);
      for (const CoreReset& r : core_resets) {
        bool stalled = false;
        for (auto& s : stalls) stalled |= s.first <= e.capture_time && s.second >= r.sent;
        if (r.sent >= e.capture_time && (r.sent <= e.capture_time + 20 * US || stalled)) e.lost_to = r.sent;
      }
      if (!busy && e.lost_to == NEVER)
        tblog.error("the accepted edge %s at %.4f us (count %u) gave no PPS record, and no record before it was in "
                    "flight", e.label.c_str(), to_us(e.rise), e.count);
    }
    any = true;
    last_low = c_low;
    last_high = c_high;
    last_time = e.capture_time;
  }
}

// REGISTER READS DURING THE RUN
uint32_t PpsBench::accepted_at(Time t) const {
  uint32_t n = 0;
  for (const Edge& e : edges) n += e.accepted && e.capture_time + ticks(1) <= t;
  return n;
}

uint32_t PpsBench::refused_at(Time t) const {
  uint32_t n = 0;
  for (const Edge& e : edges) n += e.seen && !e.accepted && e.capture_time + ticks(1) <= t;
  return n;
}

bool PpsBench::lost_at(Time t) const {
  const Edge* last = nullptr;
  for (const Edge& e : edges)
    if (e.accepted && e.capture_time + ticks(1) <= t) last = &e;
  if (!last) return true;
  int64_t capture = last->records.empty() ? last->capture_low : stream[records[last->records[0]]].capture();
  return lost_by_timeout(capture, last->capture_time, t);
}

void PpsBench::check_probes() {
  const Time settle = 200 * NS;  // two flops and the register path
  for (const Probe& p : probes_) {
    const ReadRequest& r = *p.request;
    Time from = r.consumed > settle ? r.consumed - settle : 0, to = r.answered;
    if (r.address == 0x0003) {
      bool low = lost_at(from), high = lost_at(to);
      if (low == high && bool(r.data[0] & STATUS_PPS_LOST) != low)
        tblog.error("STATUS %08x read at %.3f us: bit 7 (PPS lost) should be %d", r.data[0], to_us(to), int(low));
    } else if (r.address == PPS_EDGES) {
      if (r.data[0] < accepted_at(from) || r.data[0] > accepted_at(to))
        tblog.error("PPS_EDGES reads %u at %.3f us, expected %u to %u", r.data[0], to_us(to), accepted_at(from),
                    accepted_at(to));
      if (r.data[1] < refused_at(from) || r.data[1] > refused_at(to))
        tblog.error("PPS_REFUSED reads %u at %.3f us, expected %u to %u", r.data[1], to_us(to), refused_at(from),
                    refused_at(to));
    } else if (r.address == PPS_CAPTURE_LO) {
      // The last capture that the merge took since the last core reset, 0 before the first
      Time base = 0;
      for (const CoreReset& c : core_resets)
        if (c.sent <= r.consumed) base = c.sent;
      std::vector<int64_t> allowed;
      int64_t definite = 0;
      Time definite_arrival = 0;
      for (const Edge& e : edges) {
        if (!e.accepted) continue;
        int64_t capture = e.records.empty() ? -1 : stream[records[e.records[0]]].capture();
        for (size_t k : e.records) {
          Time arrival = stream[records[k]].arrival;
          if (arrival > base && arrival <= r.consumed && arrival >= definite_arrival) {
            definite = capture;
            definite_arrival = arrival;
          }
          if (arrival > r.consumed && e.capture_time <= to) allowed.push_back(capture);
        }
        if (e.records.empty() && e.capture_time <= to) {
          bool reset_between = false;
          for (const CoreReset& c : core_resets) reset_between |= c.sent > e.capture_time && c.sent < r.consumed;
          if (!reset_between)
            for (int64_t value = e.capture_low; value <= e.capture_high; value++) allowed.push_back(value);
        }
      }
      allowed.push_back(definite);
      int64_t value = int64_t(r.data[1]) << 32 | r.data[0];
      bool low_known = false;
      for (int64_t a : allowed) low_known |= uint32_t(a) == r.data[0];
      if (!low_known)
        tblog.error("PPS_CAPTURE_LO reads %08x at %.3f us, expected %08x (the last capture taken)", r.data[0],
                    to_us(to), uint32_t(definite));
      else if (std::find(allowed.begin(), allowed.end(), value) == allowed.end())
        tblog.error("PPS_CAPTURE_HI reads %08x with PPS_CAPTURE_LO %08x at %.3f us", r.data[1], r.data[0], to_us(to));
    }
  }
}

// After a core reset the first PPS record follows the first timebase record. A record
// captured before the reset may still come out of the host port ahead of it.
void PpsBench::check_order() {
  for (const CoreReset& c : core_resets) {
    size_t first_timebase = stream.size();
    for (size_t i = 0; i < stream.size() && first_timebase == stream.size(); i++)
      if (stream[i].type() == 1 && stream[i].arrival > c.sent && double(stream[i].timebase()) >= x_at(c.sent))
        first_timebase = i;
    if (first_timebase == stream.size()) {
      tblog.error("no timebase record after the core reset at %.3f us", to_us(c.sent));
      continue;
    }
    for (size_t i = 0; i < first_timebase; i++) {
      if (stream[i].type() != PPS_RECORD || stream[i].arrival <= c.sent) continue;
      if (double(stream[i].capture()) >= x_at(c.sent))
        tblog.error("PPS record count %u, captured after the core reset at %.3f us, arrived ahead of the first "
                    "timebase record", stream[i].words[0], to_us(c.sent));
    }
  }
}

// TIME_LO and TIME_HI against the timebase that the reference uses
void PpsBench::check_time_reads() {
  for (size_t i = 0; i < env.time_values.size(); i++) {
    double low = x_at(env.time_windows[i].first) - 8, high = x_at(env.time_windows[i].second) + 1;
    double value = double(env.time_values[i]) + (planted("pps-time-read") ? 100 : 0);
    if (value < low || value > high)
      tblog.error("TIME reads %012llx in a read from %.3f to %.3f us, the timebase ran from %.0f to %.0f there",
                  (unsigned long long)env.time_values[i], to_us(env.time_windows[i].first),
                  to_us(env.time_windows[i].second), low + 8, high - 1);
  }
}

}  // namespace

namespace {

// SCENARIOS
// The limits are scaled from the 1 s defaults to a period of 2^14 ticks (131 us). The
// window is 64 ticks, above its floor of 16 and clear of the sub-tick spread of the edges.
constexpr uint32_t PERIOD = 1u << 14;
constexpr Limits SCALED{PERIOD, 64, PERIOD + PERIOD / 10};
constexpr double WIDTH = 1024;  // ticks high of a true pulse

struct Step {
  double periods;  // from the grid
  double width;    // ticks high, 0 for a register sample alone
  Intent intent;
  const char* label;
  double after = 0;    // ticks after the rise of the step before, in place of the grid
  double phase = -1;   // fraction of a tick past a time clock edge, or at random
};

// Each step is placed a random fraction of a tick past its point on the grid, so that the
// captures meet every phase of the time clock. Registers are sampled after each step.
std::vector<Time> play(PpsBench& bench, Time grid, double period, const std::vector<Step>& steps, bool sample = true) {
  std::vector<Time> rises;
  for (const Step& s : steps) {
    Time point = grid + bench.ticks(s.periods * period);
    Time rise = s.phase < 0 ? point + bench.jitter() : bench.at_phase(point, s.phase);
    if (s.after > 0) rise = bench.time_at(bench.x_at(rises.back()) + s.after);
    if (s.width > 0) bench.pulse(rise, s.width, s.intent, s.label);
    rises.push_back(rise);
  }
  for (size_t k = 0; k < steps.size(); k++) {
    bench.run_until(rises[k] + bench.ticks(std::max(steps[k].width, 40.0)) + 4 * US);
    if (sample) bench.sample();
  }
  return rises;
}

const Edge* edge_of(const PpsBench& bench, Time rise) {
  const Edge* e = bench.edge_at(rise);
  if (!e) tblog.error("testbench: no pin edge at %.4f us", to_us(rise));
  return e;
}

bool recorded(const Edge* e) { return e && e->accepted && !e->records.empty(); }

void light_traffic(Env& env, uint32_t taps) {
  for (int tap = 0; tap < Env::TAPS; tap++) {
    if (!((taps >> tap) & 1)) continue;
    Feeder& f = env.feed(tap, "tb_min");
    f.gap_low = 100;
    f.gap_high = 400;
  }
}

// A steady source, with the registers read after power-up, clamped writes and a read after every edge
void pps_basic(Env& env) {
  PpsBench bench(env);
  bench.bring_up(0x03);

  // AFTER POWER-UP
  std::vector<uint32_t> limits = env.read_block(PPS_PERIOD, 5);
  env.expect_value("PPS_PERIOD after power-up", limits[0], DEFAULTS.period);
  env.expect_value("PPS_WINDOW after power-up", limits[1], DEFAULTS.window);
  env.expect_value("PPS_TIMEOUT after power-up", limits[2], DEFAULTS.timeout);
  env.expect_value("PPS_EDGES after power-up", limits[3], 0);
  env.expect_value("PPS_REFUSED after power-up", limits[4], 0);
  std::vector<uint32_t> capture = env.read_block(PPS_CAPTURE_LO, 2);
  env.expect_value("PPS_CAPTURE_LO after power-up", capture[0], 0);
  env.expect_value("PPS_CAPTURE_HI after power-up", capture[1], 0);
  uint32_t status = env.status();
  if (!(status & STATUS_PPS_LOST)) tblog.error("STATUS %08x after power-up: bit 7 (PPS lost) is clear", status);

  // CLAMPS
  bench.write_limits({100, 1, 5});
  bench.write_limits({0xFFFFFFFFu, 0xFFFFFFFFu, 0xFFFFFFFFu});
  bench.write_limits(SCALED);

  light_traffic(env, 0x03);
  Time grid = env.sim.now + 20 * US;
  std::vector<Step> steps;
  for (int k = 0; k < 6; k++) steps.push_back({double(k), WIDTH, Intent::Accepted, k ? "steady" : "first"});
  std::vector<Time> rises = play(bench, grid, PERIOD, steps);
  bench.finish();

  int steady = 0;
  for (Time rise : rises) {
    const Edge* e = edge_of(bench, rise);
    steady += recorded(e) && !e->lost;
  }
  bench.reach("pps.steady", steady);
}

// Glitches shorter than the filter are never seen. One that outlasts it 5% of the period
// before a true edge is refused and counted, and the true edge is accepted (NT-3). Pulses
// and gaps of 15 and 16 samples are placed half a tick past a time clock edge.
void pps_glitch(Env& env) {
  PpsBench bench(env);
  bench.bring_up(0);
  bench.write_limits(SCALED);
  Time grid = env.sim.now + 10 * US;
  std::vector<Step> steps{{0, 400, Intent::Accepted, "first", 0, 0.5},
                          {0, 600, Intent::Unseen, "gap of 15 samples", 415},
                          {0.2, 2, Intent::Unseen, "short"},
                          {0.3, 7, Intent::Unseen, "short"},
                          {0.4, 13, Intent::Unseen, "short"},
                          {0.45, 15.3, Intent::Unseen, "short of 15 samples", 0, 0.5},
                          {0.5, 16.2, Intent::Refused, "outlasting by 16 samples", 0, 0.5},
                          {0.55, 15.3, Intent::Either, "15.3 ticks with 16 samples", 0, 0.9},
                          {0.95, 40, Intent::Refused, "outlasting"},
                          {1, 400, Intent::Accepted, "true", 0, 0.5},
                          {1, 600, Intent::Refused, "after a gap of 16 samples", 416},
                          {1.5, 13, Intent::Unseen, "short"},
                          {1.95, 400, Intent::Refused, "outlasting"},
                          {2, WIDTH, Intent::Accepted, "true"},
                          {3, WIDTH, Intent::Accepted, "true"}};
  std::vector<Time> rises = play(bench, grid, PERIOD, steps);
  bench.finish();

  int unseen = 0, outlasting = 0;
  for (size_t k = 0; k < steps.size(); k++) {
    const Edge* e = edge_of(bench, rises[k]);
    if (!e) continue;
    if (steps[k].intent == Intent::Unseen && !e->seen) unseen++;
    if (std::string(steps[k].label) == "outlasting" && e->seen && !e->accepted && k + 1 < steps.size()) {
      const Edge* next = edge_of(bench, rises[k + 1]);
      outlasting += recorded(next) && !next->lost;
    }
  }
  bench.reach("pps.glitch.short", unseen);
  bench.reach("pps.glitch.outlasting", outlasting);
}

// The bounds of the window and the timeout, each to the tick. An edge is placed half a
// tick before the time clock edge that makes its capture what the bound needs.
void pps_bounds(Env& env) {
  PpsBench bench(env);
  bench.bring_up(0);
  bench.write_limits(SCALED);
  int64_t last = int64_t(std::floor(bench.x_at(env.sim.now + 10 * US)));
  auto place = [&](int64_t capture, Intent intent, const char* label) {
    Time rise = bench.time_at(double(capture) - LATENCY_LOW - 0.5);
    bench.pulse(rise, 200, intent, label);
    bench.run_until(rise + 4 * US);
    bench.sample();
    return capture;
  };
  const int64_t period = SCALED.period, window = SCALED.window, timeout = SCALED.timeout;
  last = place(last + 17, Intent::Accepted, "first");
  last = place(last + period + window, Intent::Accepted, "upper end of the window");
  last = place(last + period - window, Intent::Accepted, "lower end of the window");
  place(last + period + window + 1, Intent::Refused, "a tick past the window");
  place(last + timeout - 1, Intent::Refused, "a tick before the timeout");
  last = place(last + timeout + 1000, Intent::Accepted, "after the timeout");
  place(last + period - window - 1, Intent::Refused, "a tick before the window");
  last = place(last + timeout, Intent::Accepted, "at the timeout");
  place(last + period, Intent::Accepted, "steady");
  bench.finish();

  int bounds = 0;
  for (const Edge& e : bench.edges) bounds += e.seen && (e.accepted == (e.intent == Intent::Accepted));
  bench.reach("pps.bounds", bounds);
}

// The source jumps 0.4 of a period early. Its edges are refused until the timeout of 3.5
// periods, longer than the scaled 1.1 so that several are refused, sets PPS lost. The next
// is accepted with interval 0, and the one after it with a whole period.
void pps_phase_jump(Env& env) {
  PpsBench bench(env);
  bench.bring_up(0);
  bench.write_limits({PERIOD, 64, PERIOD * 7 / 2});
  Time grid = env.sim.now + 10 * US;
  std::vector<Step> steps{{0, WIDTH, Intent::Accepted, "first"},
                          {1, WIDTH, Intent::Accepted, "steady"},
                          {2, WIDTH, Intent::Accepted, "steady"},
                          {2.6, WIDTH, Intent::Refused, "jumped"},
                          {3.6, WIDTH, Intent::Refused, "jumped"},
                          {4.6, WIDTH, Intent::Refused, "jumped"},
                          {5.45, 0, Intent::Either, "before the timeout"},
                          {5.55, 0, Intent::Either, "after the timeout"},
                          {5.6, WIDTH, Intent::Accepted, "jumped, after the timeout"},
                          {6.6, WIDTH, Intent::Accepted, "jumped, steady"}};
  std::vector<Time> rises = play(bench, grid, PERIOD, steps);
  bench.finish();

  int refused = 0;
  for (int k = 3; k < 6; k++) {
    const Edge* e = edge_of(bench, rises[k]);
    refused += e && e->seen && !e->accepted;
  }
  const Edge* after = edge_of(bench, rises[8]);
  const Edge* steady = edge_of(bench, rises[9]);
  if (refused == 3 && recorded(after) && after->lost && recorded(steady) && !steady->lost) bench.reach("pps.phase_jump");
}

// The source stops, STATUS bit 7 rises after PPS_TIMEOUT and holds through a core reset,
// and the source comes back at another phase.
void pps_missing(Env& env) {
  PpsBench bench(env);
  bench.bring_up(0);
  bench.write_limits(SCALED);
  Time grid = env.sim.now + 10 * US;
  std::vector<Time> rises = play(bench, grid, PERIOD,
                                 {{0, WIDTH, Intent::Accepted, "first"},
                                  {1, WIDTH, Intent::Accepted, "steady"},
                                  {2.05, 0, Intent::Either, "before the timeout"},
                                  {2.15, 0, Intent::Either, "after the timeout"}});

  // CORE RESET WHILE LOST
  bench.run_until(grid + bench.ticks(2.5 * PERIOD));
  auto reset = bench.core_reset({{PPS_EDGES, 2, 2, true}, {PPS_REFUSED, 0, 0, true}});
  if (!(reset.status & STATUS_PPS_LOST))
    tblog.error("STATUS %08x read first after a core reset: bit 7 (PPS lost) is clear while PPS is lost", reset.status);
  bench.write_limits(SCALED);

  std::vector<Time> later = play(bench, grid, PERIOD,
                                 {{3, 0, Intent::Either, "missing"},
                                  {3.37, WIDTH, Intent::Accepted, "return"},
                                  {4.37, WIDTH, Intent::Accepted, "steady again"}});
  bench.finish();

  // STATUS as sampled after the timeout and after the return
  const Edge* back = edge_of(bench, later[1]);
  const ReadRequest* lost = bench.status_after(rises[3]);
  const ReadRequest* returned = bench.status_after(later[1]);
  bool lost_seen = lost && (lost->data[0] & STATUS_PPS_LOST) && (reset.status & STATUS_PPS_LOST);
  bool lost_cleared = returned && !(returned->data[0] & STATUS_PPS_LOST);
  if (lost_seen) bench.reach("pps.missing");
  if (lost_cleared && recorded(back) && back->lost) bench.reach("pps.return");
}

// An edge while records are dropped. Its record waits in the PPS slot and is written
// right after the drop record, behind a timebase record that is due.
void pps_drops(Env& env) {
  const uint32_t period = 1u << 15;  // the record FIFO fills 170 us into a stall
  PpsBench bench(env);
  bench.bring_up(0xFF);
  bench.write_limits({period, 64, period + period / 10});
  env.feed_all("tb_min");
  Time grid = env.sim.now + 10 * US;
  auto at = [&](double periods) { return grid + bench.ticks(periods * period) + bench.jitter(); };
  std::vector<Time> rises{at(0), at(1), at(2), at(3), at(4)};
  const char* labels[] = {"first", "during a drop", "steady", "during a drop, timebase due", "steady"};
  for (size_t k = 0; k < rises.size(); k++) bench.pulse(rises[k], WIDTH, Intent::Accepted, labels[k]);

  for (int round = 0; round < 2; round++) {
    Time edge = rises[size_t(1 + 2 * round)];
    bench.run_until(edge - bench.ticks(0.9 * period));
    if (round == 1) {
      env.write(TIMEBASE_INTERVAL, 2048);
      env.score.timebase_interval(2048, env.wait_taken());
    }
    bench.stall(true);
    bench.run_until(planted("pps-drop-early") ? edge - 60 * US : edge + 80 * US);
    bench.stall(false);
    bench.run_until(edge + bench.ticks(0.5 * period));
    bench.sample();
  }
  bench.finish();

  // ORDER AFTER THE DROP RECORD
  int met = 0;
  for (int round = 0; round < 2; round++) {
    const Edge* e = edge_of(bench, rises[size_t(1 + 2 * round)]);
    if (!recorded(e)) continue;
    size_t position = bench.position(e->records[0]);
    size_t drop = position;
    while (drop > 0 && bench.stream[drop].type() != 2) drop--;
    if (bench.stream[drop].type() != 2) {
      tblog.error("no drop record ahead of the PPS record of the edge %s", e->label.c_str());
      continue;
    }
    uint32_t written = bench.stream[drop].words[3];
    if (int32_t(written - uint32_t(bench.stream[position].capture())) < 0)
      tblog.error("the drop record ahead of the PPS record count %u was written at %08x, before its edge",
                  e->count, written);
    size_t wanted = round == 0 ? drop + 1 : drop + 2;
    if (round == 1 && bench.stream[drop + 1].type() != 1)
      tblog.error("the entry after the drop record is of type %u, a due timebase record expected",
                  bench.stream[drop + 1].type());
    if (position != wanted)
      tblog.error("the PPS record count %u is entry %zu after the drop record, expected %zu", e->count,
                  position - drop, wanted - drop);

    // frames dropped on both sides of the edge
    int before = 0, after = 0;
    for (size_t id = 0; id < env.score.frame_count(); id++) {
      const SentFrame& f = env.score.frame_at(id);
      if (f.fate != Fate::Dropped) continue;
      (f.sfd < e->rise ? before : after)++;
    }
    if (!before || !after)
      tblog.error("the edge %s at %.3f us did not meet a drop (%d frames dropped before it, %d after)",
                  e->label.c_str(), to_us(e->rise), before, after);
    else if (position == wanted)
      met++;
  }
  bench.reach("pps.during_drop", met);
}

// Edges are aimed at the instants at which timebase records fall due every 1,024 ticks,
// one tick further on every second time, until the merge has met both due together. On
// every other attempt an edge 500 ticks earlier makes a PPS record the last one granted,
// so that the round robin meets the two from either side.
void pps_timebase(Env& env) {
  const int attempts = 64, wanted = 2;
  PpsBench bench(env);
  bench.bring_up(0);
  bench.write_limits({4096, 8192, 1u << 14});  // every edge within 12,288 ticks is accepted
  env.write(TIMEBASE_INTERVAL, 1024);
  env.score.timebase_interval(1024, env.wait_taken());
  bench.run_until(env.sim.now + 20 * US);

  int met_after[2] = {0, 0};  // meetings without and with an edge just before
  for (int k = 0; k < attempts && (met_after[0] < wanted || met_after[1] < wanted); k++) {
    int64_t last = -1, step = 0;
    for (size_t i = bench.stream.size(); i-- > 0 && step == 0;) {
      if (bench.stream[i].type() != 1) continue;
      if (last < 0) last = bench.stream[i].timebase();
      else step = last - bench.stream[i].timebase();
    }
    if (step < 1024 || step > 1100) tblog.fatal("timebase records %lld ticks apart, 1,024 set", (long long)step);
    double due = double(last);
    while (bench.time_at(due) < env.sim.now + 6 * US) due += double(step);
    double capture = due - 16 + double(k / 2 % 24) + (planted("pps-timebase-miss") ? 200 : 0);
    Time rise = bench.time_at(capture - 16.5) + bench.jitter() / 8;
    if (k % 2) bench.pulse(rise - bench.ticks(500), 100, Intent::Accepted, "before an edge at a due timebase record");
    bench.pulse(rise, 100, Intent::Accepted, "at a due timebase record");
    size_t before = recorder().meetings.size();
    bench.run_until(rise + 14 * US);
    if (recorder().meetings.size() > before) met_after[k % 2]++;
  }
  tblog.info("PPS and timebase records met %d times alone and %d times after another PPS record", met_after[0],
             met_after[1]);
  bench.finish();

  // Both records of every meeting, each once
  int met = 0;
  for (Time meeting : recorder().meetings) {
    double x = bench.x_at(meeting);
    bool pps = false, timebase = false;
    for (const Edge& e : bench.edges)
      pps |= recorded(&e) && e.capture_time <= meeting && e.capture_time + 2 * US > meeting;
    for (const StreamRecord& r : bench.stream)
      timebase |= r.type() == 1 && std::abs(double(r.timebase()) - x) < 24;
    if (!pps || !timebase)
      tblog.error("PPS and timebase records due together at %.3f us: %s", to_us(meeting),
                  !pps ? "no PPS record of an edge just before" : "no timebase record written then");
    else
      met++;
  }
  if (met_after[0] < wanted || met_after[1] < wanted)
    tblog.error("no PPS record met a due timebase record %d times from each side in %d attempts", wanted, attempts);
  tblog.info("PPS and timebase records due together %zu times", recorder().meetings.size());
  bench.reach("pps.timebase_due", met);
}

// RESETS
// The capture tick of an edge whose pin rises at a time
Time capture_tick(const PpsBench& bench, Time rise) {
  return bench.time_at(std::floor(bench.x_at(rise)) + 1 + LATENCY_LOW);
}

struct Aim {
  int domain;
  Time request_delay = 0, hold = 0;  // RESET write queued to assertion, assertion to release
  int64_t hold_ticks = 0;  // time logic: first time clock edge after the assertion to the release
  Time release(const PpsBench& bench, Time asserted) const {
    if (!domain) return asserted + hold;
    return bench.time_at(std::ceil(bench.x_at(asserted)) + double(hold_ticks));
  }
};

// Measures a reset taken at a time, from the design's own reset lines
Aim measure(PpsBench& bench, int domain, Time push) {
  Aim aim{domain};
  const DomainEvent* asserted = bench.reset_event(domain, true, push);
  const DomainEvent* released = asserted ? bench.reset_event(domain, false, asserted->time) : nullptr;
  if (!released) tblog.fatal("the %s reset requested at %.3f us was not seen", domain ? "time logic" : "core", to_us(push));
  aim.request_delay = asserted->time - push;
  aim.hold = released->time - asserted->time;
  aim.hold_ticks = std::llround(bench.x_at(released->time) - std::ceil(bench.x_at(asserted->time)));
  tblog.info("%s reset: asserted %.3f us after the RESET write was queued, held %.1f ns", domain ? "time logic" : "core",
             to_us(aim.request_delay), double(aim.hold) / NS);
  return aim;
}

// A reset whose release meets the capture tick of an edge on the grid. The edge is placed
// from the assertion, so only the hold, which the design fixes, is predicted.
// For the core the capture tick must fall in the core cycle that ends at the first edge
// after the release, for the time logic on that edge itself.
struct Aimed {
  int domain = 0;
  Time rise = 0, released = 0;
  double offset = 1e9;  // capture tick less release, in ticks
  bool met() const { return domain ? std::abs(offset) <= 0.5 : offset > -2.5 && offset <= 0.5; }
};

Aimed aimed_reset(PpsBench& bench, const Aim& aim, Time grid_rise, const char* label,
                  const std::function<Env::ResetAccess()>& request) {
  Aimed result;
  result.domain = aim.domain;
  Time push = grid_rise + bench.ticks(LATENCY_LOW + 0.5) - aim.hold - aim.request_delay;
  bench.run_until(push);
  bool armed = true;
  recorder().on_reset = [&](const DomainEvent& e) {
    if (!armed || e.domain != aim.domain || !e.asserted) return;
    armed = false;
    Time rise = aim.release(bench, e.time) - bench.ticks(LATENCY_LOW + 0.5 - (planted("pps-reset-late") ? 5 : 0));
    rise = std::max(rise, e.time + NS);
    bench.pulse(rise, WIDTH, Intent::Accepted, label);
    result.rise = rise;
  };
  request();
  recorder().on_reset = nullptr;
  if (!result.rise) tblog.fatal("the %s reset was not seen", aim.domain ? "time logic" : "core");
  const DomainEvent* released = bench.reset_event(aim.domain, false, result.rise - aim.hold);
  if (!released) tblog.fatal("the %s reset did not end", aim.domain ? "time logic" : "core");
  result.released = released->time;
  result.offset = (double(capture_tick(bench, result.rise)) - double(result.released)) / bench.tick();
  tblog.info("%s: capture tick %.2f ticks after the first %s edge after the reset", label, result.offset,
             aim.domain ? "time clock" : "core clock");
  return result;
}

// A time-logic reset between two edges leaves the PPS path alone (NT-2), so a glitch after
// it is still refused. Then an edge in the first tick after a time-logic reset and after a
// core reset ends, each judged by the limits in force before the reset.
void pps_resets(Env& env) {
  const int tries = 3;
  const Limits limits{PERIOD, 512, PERIOD + PERIOD / 10};  // a wide window for the aimed edges
  PpsBench bench(env);
  bench.bring_up(0);
  bench.write_limits(limits);
  Time grid = env.sim.now + 10 * US;
  auto at = [&](double periods) { return grid + bench.ticks(periods * PERIOD) + bench.jitter(); };

  // GLITCH AFTER A TIME RESET
  Time first = at(0);
  bench.pulse(first, WIDTH, Intent::Accepted, "first");
  bench.pulse(at(0.6), 40, Intent::Refused, "glitch after a time reset");
  Time true_edge = at(1);
  bench.pulse(true_edge, WIDTH, Intent::Accepted, "true after a time reset");
  bench.run_until(grid + bench.ticks(0.4 * PERIOD));
  Time push = env.sim.now;
  bench.time_reset();
  Aim time_aim = measure(bench, 1, push);
  bench.run_until(true_edge + 10 * US);
  bench.sample();

  // FIRST TICK AFTER A TIME RESET
  double period_index = 2;
  Aimed time_edge;
  for (int k = 0; k < tries && !time_edge.met(); k++, period_index++)
    time_edge = aimed_reset(bench, time_aim, grid + bench.ticks(period_index * PERIOD), "first tick after a time reset",
                            [&] { return bench.time_reset(); });
  bench.run_until(time_edge.rise + 10 * US);
  bench.sample();

  // FIRST CYCLE AFTER A CORE RESET
  // A core reset in mid-period measures the hold and checks the registers read first
  // after it: the limits at their defaults, the counts running on and no capture.
  bench.run_until(grid + bench.ticks((period_index - 0.7) * PERIOD));
  std::vector<uint32_t> capture = env.read_block(PPS_CAPTURE_LO, 2);
  uint32_t accepted = bench.planned(Intent::Accepted, env.sim.now), refused = bench.planned(Intent::Refused, env.sim.now);
  push = env.sim.now;
  bench.core_reset({{PPS_PERIOD, limits.period, DEFAULTS.period, true},
                    {PPS_WINDOW, limits.window, DEFAULTS.window, true},
                    {PPS_TIMEOUT, limits.timeout, DEFAULTS.timeout, true},
                    {PPS_EDGES, accepted, accepted, true},
                    {PPS_REFUSED, refused, refused, true},
                    {PPS_CAPTURE_LO, capture[0], 0, true}});
  Aim core_aim = measure(bench, 0, push);

  // The defaults are in force again, so an edge a period on is refused. The one after it
  // comes past the scaled timeout and is accepted with interval 0.
  Time judged = grid + bench.ticks(period_index++ * PERIOD) + bench.jitter();
  bench.pulse(judged, WIDTH, Intent::Refused, "judged by the defaults after a core reset");
  bench.run_until(judged + 10 * US);
  bench.sample();
  bench.write_limits(limits);
  Time again = grid + bench.ticks(period_index++ * PERIOD) + bench.jitter();
  bench.pulse(again, WIDTH, Intent::Accepted, "after the limits are written again");
  bench.run_until(again + 10 * US);
  bench.sample();

  Aimed core_edge;
  for (int k = 0; k < tries && !core_edge.met(); k++, period_index++) {
    core_edge = aimed_reset(bench, core_aim, grid + bench.ticks(period_index * PERIOD), "first cycle after a core reset",
                            [&] { return bench.core_reset(); });
    bench.write_limits(limits);
  }
  Time last = grid + bench.ticks(period_index * PERIOD) + bench.jitter();
  bench.pulse(last, WIDTH, Intent::Accepted, "steady");
  bench.run_until(last + 10 * US);
  bench.sample();
  bench.finish();

  if (!time_edge.met()) tblog.error("no edge met the first tick after a time-logic reset in %d tries", tries);
  if (!core_edge.met()) tblog.error("no edge met the first cycle after a core reset in %d tries", tries);
  const Edge* glitch_true = edge_of(bench, true_edge);
  const Edge* after_time = edge_of(bench, time_edge.rise);
  const Edge* after_core = edge_of(bench, core_edge.rise);
  if (recorded(glitch_true) && !glitch_true->lost && time_edge.met() && recorded(after_time) && !after_time->lost)
    bench.reach("pps.after_time_reset");
  const Edge* defaults = edge_of(bench, judged);
  if (core_edge.met() && recorded(after_core) && !after_core->lost && defaults && defaults->seen && !defaults->accepted)
    bench.reach("pps.after_core_reset");
}

// A core reset while a PPS record waits in the merge slot behind a full record FIFO: the
// record is lost and the next count shows the gap, or it arrives again (NT-5). Then a core
// reset with two edges before the first timebase record after it.
void pps_reset_waiting(Env& env) {
  const uint32_t period = 1u << 15;
  const Limits limits{period, 64, period + period / 10};
  const Limits close{4096, 8192, 4096};  // the window reaches down to zero
  PpsBench bench(env);
  bench.bring_up(0xFF);
  bench.write_limits(limits);
  env.feed_all("tb_min");
  Time grid = env.sim.now + 10 * US;
  auto at = [&](double periods) { return grid + bench.ticks(periods * period) + bench.jitter(); };

  // RECORD WAITING
  Time first = at(0), waiting = at(1), next = at(2);
  bench.pulse(first, WIDTH, Intent::Accepted, "first");
  bench.pulse(waiting, WIDTH, Intent::Accepted, "waiting at a core reset");
  bench.pulse(next, WIDTH, Intent::Accepted, "after the lost record");
  bench.run_until(planted("pps-stall-short") ? waiting - 50 * US : first + 20 * US);
  Time stall_start = env.sim.now;
  bench.stall(true);
  bench.run_until(waiting + 20 * US);
  recorder().on_reset = [&](const DomainEvent& e) {
    if (e.domain == 0 && e.asserted) env.bridge.hold_txe = false;
  };
  Time push = env.sim.now;
  bench.core_reset_alone();
  recorder().on_reset = nullptr;
  Aim core_aim = measure(bench, 0, push);
  bench.write_limits(limits);
  env.stop_traffic();
  bench.run_until(next + 10 * US);
  bench.sample();

  // TWO EDGES BEFORE THE FIRST RECORD
  // Both edges fall inside the core reset and are judged by the limits from before it.
  bench.write_limits(close);
  bench.run_until(next + 40 * US);
  Time pair[2] = {0, 0};
  recorder().on_reset = [&](const DomainEvent& e) {
    if (e.domain != 0 || !e.asserted || pair[0]) return;
    pair[0] = e.time + (planted("pps-pair-late") ? 2 * US : NS);
    pair[1] = pair[0] + bench.ticks(2 * FILTER + 6);
    bench.pulse(pair[0], FILTER + 3, Intent::Accepted, "first of two in a core reset");
    bench.pulse(pair[1], FILTER + 3, Intent::Accepted, "second of two in a core reset");
  };
  Time second_reset = env.sim.now;
  bench.core_reset();
  recorder().on_reset = nullptr;
  bench.write_limits(close);
  Time later = env.sim.now + 20 * US;
  bench.pulse(later, WIDTH, Intent::Accepted, "after the pair");
  bench.run_until(later + 10 * US);
  bench.sample();
  bench.finish();

  // THE WAITING RECORD
  // The record FIFO was full when the edge came if more records were due in the stall
  // than the FIFO and the host port hold.
  size_t due = 0;
  for (size_t id = 0; id < env.score.frame_count(); id++) {
    const SentFrame& f = env.score.frame_at(id);
    due += f.sfd > stall_start && f.sfd < waiting && (env.score.outcomes(f) & DIGEST);
  }
  const Edge* lost = edge_of(bench, waiting);
  const Edge* after = edge_of(bench, next);
  bool full = due > 2048 + 2 * Bridge::UPSTREAM_BLOCK;
  if (!full) tblog.error("only %zu records were due in the stall before the edge, too few to fill the record FIFO", due);
  if (lost && lost->accepted && full && recorded(after)) {
    tblog.info("the record of count %u waiting at the core reset %s", lost->count,
               lost->records.empty() ? "was lost, and the next record shows the gap" : "arrived");
    bench.reach("pps.core_reset_waiting");
  }

  // THE PAIR
  size_t first_timebase = bench.stream.size();
  for (size_t i = 0; i < bench.stream.size() && first_timebase == bench.stream.size(); i++)
    if (bench.stream[i].type() == 1 && bench.stream[i].arrival > second_reset &&
        double(bench.stream[i].timebase()) >= bench.x_at(second_reset))
      first_timebase = i;
  const Edge* one = edge_of(bench, pair[0]);
  const Edge* two = edge_of(bench, pair[1]);
  if (first_timebase < bench.stream.size() && one && two && one->accepted && two->accepted) {
    int64_t written = bench.stream[first_timebase].timebase();
    bool before = one->capture_high < written && two->capture_high < written;
    tblog.info("two edges %.1f ticks apart, captured %lld and %lld ticks before the first timebase record after "
               "the core reset; the second %s", double(pair[1] - pair[0]) / bench.tick(),
               (long long)(written - one->capture_high), (long long)(written - two->capture_high),
               two->records.empty() ? "gave no record, and the count shows the gap" : "gave its record too");
    if (!before) tblog.error("the pair of edges was not captured before the first timebase record after the reset");
    else bench.reach("pps.two_before_first");
  } else {
    tblog.error("the pair of edges in the core reset was not accepted, or no timebase record followed the reset");
  }
  (void)core_aim;
}

// A write of PPS_PERIOD as an edge arrives (NT-4). Both periods accept the edge, and a
// torn mix of their bits (0x1C00 or 0x1000) would refuse it, so it must be accepted. The
// write is swept across the capture tick in steps of 10 ns.
void pps_limits(Env& env) {
  const uint32_t periods[2] = {0x1400, 0x1800};
  const double spacing = 5632;  // inside both windows of 1,024 ticks
  const int attempts = 10;
  PpsBench bench(env);
  bench.bring_up(0);
  bench.write_limits({periods[1], 1024, 1u << 14});

  // WRITE TO TAKE
  Time delay = 0;
  for (int k = 0; k < 2; k++) {
    size_t seen = recorder().limits_taken.size();
    Time push = env.sim.now;
    bench.write_period(periods[1]);
    env.sim.run_until([&] { return recorder().limits_taken.size() > seen; }, 20 * US, "the time side to take a limit");
    delay += recorder().limits_taken[seen] - push;
    bench.run_until(env.sim.now + 5 * US);
  }
  delay /= 2;
  tblog.info("a PPS_PERIOD write is taken by the time side %.3f us after it is queued", to_us(delay));

  Time grid = env.sim.now + 10 * US;
  Time rise = grid + bench.jitter();
  bench.pulse(rise, 200, Intent::Accepted, "first");
  int met = 0;
  for (int k = 0; k < attempts; k++) {
    rise = grid + bench.ticks((k + 1) * spacing) + bench.jitter();
    bench.pulse(rise, 200, Intent::Accepted, "limits write");
    Time tick = capture_tick(bench, rise);
    Time push = tick - delay + Time((k - attempts / 2) * 10) * NS + (planted("pps-limits-late") ? 1 * US : 0);
    bench.run_until(push);
    size_t seen = recorder().limits_taken.size();
    bench.write_period(periods[k % 2]);
    bench.run_until(rise + 8 * US);
    if (recorder().limits_taken.size() <= seen) tblog.fatal("the time side did not take the PPS_PERIOD write");
    double offset = (double(recorder().limits_taken[seen]) - double(tick)) / bench.tick();
    tblog.info("PPS_PERIOD %#x taken %.1f ticks from the capture tick", periods[k % 2], offset);
    if (std::abs(offset) <= 2) met++;
  }

  // SETS THAT DISAGREE
  // With a window of 256, 0x1800 takes the edge and 0x1400 refuses it, and either may judge.
  bench.write_limits({periods[1], 256, 1u << 14});
  Time either = rise + bench.ticks(6144) + bench.jitter();
  bench.pulse(either, 200, Intent::Either, "old or new limits");
  Time push = capture_tick(bench, either) - delay;
  bench.run_until(push);
  bench.write_period(periods[0]);
  Time last = either + bench.ticks(17000) + bench.jitter();  // past the timeout from either edge
  bench.pulse(last, 200, Intent::Accepted, "after the timeout");
  bench.run_until(last + 10 * US);
  bench.sample();
  bench.finish();

  const Edge* e = edge_of(bench, either);
  if (e) tblog.info("the edge that met a write of disagreeing limits was %s", e->accepted ? "accepted" : "refused");
  if (!met) tblog.error("no PPS_PERIOD write was taken within 2 ticks of a capture in %d attempts", attempts);
  bench.reach("pps.limits_write", met);
}

// LATENCY
// The note refers an SFD timestamp to the rising RXC edge that follows the SFD byte at the
// pins, the first edge after the one that takes the byte. The PPS pin rises at that edge,
// predicted one RXC period after the SFD edge, so both reach the pins at the same instant.
// Capture less timestamp must then lie within the sum of the note's ranges.
void pps_latency(Env& env) {
  const int samples = 120;
  PpsBench bench(env);
  bench.bring_up(0x01);
  bench.write_limits({4096, 8192, 1u << 14});
  Feeder& feeder = env.feed(0, "tb_min");
  feeder.gap_low = 300;
  feeder.gap_high = 340;

  // RXC EDGES OF TAP 0
  auto rises = std::make_shared<std::vector<Time>>();
  auto level = std::make_shared<bool>(false);
  Env* environment = &env;
  env.sim.add_watcher([rises, level, environment] {
    bool now = environment->sim.top()->TAP_RXC & 1;
    if (now && !*level) rises->push_back(environment->sim.now);
    *level = now;
  });

  std::map<Time, std::pair<uint64_t, Time>> frames;  // pin instant, frame id and SFD edge
  bool armed = true;
  Phy& phy = *env.phys[0];
  auto previous = phy.on_sfd;
  phy.on_sfd = [&, previous](const SentInfo& info) {
    uint64_t id = previous(info);
    size_t n = rises->size();
    if (!armed || n < 2) return id;
    Time instant = info.sfd + (rises->at(n - 1) - rises->at(n - 2));
    if (instant > env.sim.now && instant > bench.pin.last_change() + bench.ticks(2 * FILTER)) {
      bench.pulse(instant, 40, Intent::Accepted, "with an SFD");
      frames[instant] = {id, info.sfd};
    }
    return id;
  };
  env.sim.run_until([&] { return frames.size() >= size_t(samples); }, 2 * MS, "the SFDs of the latency run");
  armed = false;
  phy.on_sfd = previous;
  PrintedQuota quota;
  bench.finish();
  quota.renew();

  std::map<int64_t, int> spread;
  std::array<int, 8> phases{};
  double pps_sum = 0, tap_sum = 0, apart = 0;
  int count = 0;
  for (auto& [instant, frame] : frames) {
    const SentFrame& f = env.score.frame_at(frame.first);
    const Edge* e = bench.edge_at(instant);
    auto after = std::upper_bound(rises->begin(), rises->end(), frame.second);
    if (f.fate != Fate::Recorded || !recorded(e) || after == rises->end()) continue;
    Time edge = planted("pps-tap-edge") ? frame.second : *after;
    apart = std::max(apart, std::abs(double(edge) - double(instant)));
    double x = bench.x_at(instant), x_edge = bench.x_at(edge);
    int64_t base = int64_t(std::floor(x));
    uint32_t stamp = env.score.record_at(size_t(f.record)).words[3];
    int64_t timestamp = base + int32_t(stamp - uint32_t(base));
    int64_t capture = bench.stream[bench.position(e->records[0])].capture();
    int64_t difference = capture - timestamp;
    double tap = double(timestamp) - x_edge;
    spread[difference]++;
    phases[size_t(std::min(7.0, (x - double(base)) * 8))]++;
    pps_sum += double(capture) - x;
    tap_sum += tap;
    count++;
    if (difference < int64_t(LATENCY_LOW - TAP_HIGH) || difference > int64_t(LATENCY_HIGH - TAP_LOW))
      tblog.error("capture %012llx less the SFD timestamp %08x of the same pin instant is %lld ticks, the note gives "
                  "%.0f to %.0f", (long long)capture, stamp, (long long)difference, LATENCY_LOW - TAP_HIGH,
                  LATENCY_HIGH - TAP_LOW);
    if (tap < TAP_LOW - SLACK || tap > TAP_HIGH + SLACK)
      tblog.error("SFD timestamp %08x is %.3f ticks from the RXC edge at %.4f us that follows the SFD byte, the note "
                  "gives %.0f to %.0f", stamp, tap, to_us(edge), TAP_LOW, TAP_HIGH);
  }
  if (count < samples / 2) tblog.error("only %d of %zu SFDs gave both records", count, frames.size());
  for (int bin = 0; bin < 8; bin++)
    if (!phases[size_t(bin)]) tblog.error("no sample with the pin in eighth %d of a tick", bin);
  std::string text;
  for (auto& [difference, n] : spread) text += " " + std::to_string(difference) + ":" + std::to_string(n);
  if (count) {
    tblog.info("capture less timestamp over %d samples (ticks:count):%s; PPS and RXC edges at most %.0f ps apart",
               count, text.c_str(), apart);
    tblog.info("mean PPS latency %.3f ticks (note 16.5), mean tap latency %.3f ticks (note -1.5), difference %.3f",
               pps_sum / count, tap_sum / count, (pps_sum - tap_sum) / count);
  }
  bench.reach("pps.latency", count);
}

// REGISTRATION
const ScenarioRegistration registrations[] = {
    {"pps_basic", pps_basic, Set::Short},
    {"pps_glitch", pps_glitch, Set::Short},
    {"pps_bounds", pps_bounds, Set::Short},
    {"pps_phase_jump", pps_phase_jump, Set::Short},
    {"pps_missing", pps_missing, Set::Short},
    {"pps_drops", pps_drops, Set::Short},
    {"pps_timebase", pps_timebase, Set::Short},
    {"pps_resets", pps_resets, Set::Short},
    {"pps_reset_waiting", pps_reset_waiting, Set::Short},
    {"pps_limits", pps_limits, Set::Short},
    {"pps_latency", pps_latency, Set::Short},
};

}  // namespace



