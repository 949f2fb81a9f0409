#include <cstdlib>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <tuple>

#include "scenarios.h"
#include "watch.h"

namespace {

constexpr uint16_t PPS_PERIOD = 0x0014, PPS_WINDOW = 0x0015, PPS_TIMEOUT = 0x0016, PPS_EDGES = 0x0017,
                   PPS_REFUSED = 0x0018;
constexpr uint32_t PPS_LOST = 0x80;
constexpr int SAMPLED_OUT = 13;
constexpr size_t BANK_THRESHOLD = 0x008;
constexpr uint32_t MIDDLE_THRESHOLD = 0x80000000;

// SCALED SOURCE
// One second of the source lasts 1 ms here. The timeout keeps the default's 1.1 periods,
// and the window is the floor of its register, 16 ticks, because the default's 100 ppm of
// the period would be 12.5 ticks.
constexpr Time SECOND = 1 * MS;
constexpr uint32_t PERIOD_TICKS = 125000;
constexpr uint32_t WINDOW_TICKS = 16;
constexpr uint32_t TIMEOUT_TICKS = 137500;
constexpr Time PULSE_WIDTH = 100 * US;
constexpr Time FIRST_PULSE = 1 * MS;
constexpr int PULSES = 10;
constexpr int REMOVED = 5;  // at adapter B alone
constexpr Time LAST_PULSE = FIRST_PULSE + (PULSES - 1) * SECOND;
constexpr Time PLANTED_SHIFT = 40 * NS;

// Frames run from before the first pulse to after the last, so that both ends are
// extrapolated and held over as well.
constexpr Time TRAFFIC_FROM = FIRST_PULSE - 150 * US;
constexpr Time TRAFFIC_TO = LAST_PULSE + 150 * US;
constexpr int GAP_HIGH = 400;

// BOARD OSCILLATORS
// The specification's drift of 2e-8 a second, scaled with the period so that D T^2 / 8
// stays 2.5 ns: (1 s / 1 ms)^2 times faster, 0.02 ppm/us. Each ramp spans 20 ppm in one
// interval and turns at the pulses, so that every interval sees the whole error. A runs
// from +30 to +50 ppm and B from -30 to -50 ppm at the same instants, in opposite directions.
constexpr double DRIFT_PPM_PER_US = 0.02;
constexpr double FAST_PPM = 50, SLOW_PPM = -50, EXCURSION_PPM = 20;

// The specification's total without the board's PPS distribution, which is zero here
constexpr double BOUND_NS = 38;

// One pulse a second, rising at the times given
class PpsSource : public Agent {
 public:
  PpsSource(Sim& sim, std::vector<Time> rises) : sim_(sim), rises_(std::move(rises)) {
    next = rises_.empty() ? NEVER : rises_[0];
  }
  void fire(Time now) override {
    Vipd_top* top = sim_.top();
    top->PPS = !top->PPS;
    if (top->PPS) {
      fall_ = now + PULSE_WIDTH;
      position_++;
      next = fall_;
    } else {
      next = position_ < rises_.size() ? rises_[position_] : NEVER;
    }
  }

 private:
  Sim& sim_;
  std::vector<Time> rises_;
  size_t position_ = 0;
  Time fall_ = 0;
};

struct Pulse {
  int number;
  Time rise;
  bool driven;
};

struct Adapter {
  char name = 'A';
  std::vector<Pulse> pulses;
  std::vector<UpstreamRecord> records;
  std::map<size_t, std::pair<int, Time>> frame_of;            // digest record index: tap and SFD
  std::vector<std::tuple<int, int, int, Time>> sent;          // tap, suite, index and SFD of every frame
  std::multiset<std::tuple<int, uint32_t, uint64_t, uint32_t>> digests;  // tap, CRC, hash, length
  uint32_t edges = 0, refused = 0, status = 0;
  uint64_t pps_records = 0, sampled_out = 0;
  int sampling_errors = 0;
};

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "%08x", value);
  return text;
}

// PPS RECORDS
// Every pulse driven gives one accepted edge and one record, counted from 1, and the
// record after the removed pulse reports zero ticks because the timeout came first.
void check_pps_records(const Adapter& adapter) {
  int expected = 0;
  for (const Pulse& pulse : adapter.pulses) expected += pulse.driven;
  if (adapter.edges != uint32_t(expected) || adapter.refused != 0)
    tblog.error("adapter %c: PPS_EDGES %u and PPS_REFUSED %u, expected %d and 0", adapter.name, adapter.edges,
                adapter.refused, expected);
  if (adapter.status & PPS_LOST) tblog.error("adapter %c: STATUS %08x shows PPS lost", adapter.name, adapter.status);

  std::vector<size_t> driven;
  for (size_t p = 0; p < adapter.pulses.size(); p++)
    if (adapter.pulses[p].driven) driven.push_back(p);
  uint32_t count = 0;
  for (const UpstreamRecord& record : adapter.records) {
    const auto& w = record.words;
    if (w[4] >> 28 != 3) continue;
    count++;
    if (count > driven.size()) continue;
    size_t pulse = driven[count - 1];
    bool first = pulse == 0 || !adapter.pulses[pulse - 1].driven;
    uint32_t ticks = w[2];
    bool fits = first ? ticks == 0 : ticks + WINDOW_TICKS >= PERIOD_TICKS && ticks <= PERIOD_TICKS + WINDOW_TICKS;
    if (w[0] != count || !fits)
      tblog.error("adapter %c: PPS record %u has edge count %u and %u ticks since the last edge", adapter.name, count,
                  w[0], ticks);
  }
  if (count != uint32_t(expected))
    tblog.error("adapter %c: %u PPS records for %d pulses", adapter.name, count, expected);
}

// ONE ADAPTER
void run_adapter(Env& env, uint32_t threshold, Adapter& adapter) {
  bool b = adapter.name == 'B';
  double start_ppm = b ? SLOW_PPM + EXCURSION_PPM : FAST_PPM - EXCURSION_PPM;
  if (planted("two-adapters-no-drift"))
    env.oscillator.clock.set_offset(b ? SLOW_PPM : FAST_PPM);
  else
    env.oscillator.clock.set_triangle(start_ppm, b ? SLOW_PPM : FAST_PPM, DRIFT_PPM_PER_US, 0);

  std::vector<Time> rises;
  for (int k = 0; k < PULSES; k++) {
    Time rise = FIRST_PULSE + Time(k) * SECOND + (!b && planted("two-adapters-pps-late") ? PLANTED_SHIFT : 0);
    bool driven = !(b && k == REMOVED);
    adapter.pulses.push_back({k, rise, driven});
    if (driven) rises.push_back(rise);
  }
  // The source outlives every step of this adapter, which is never run after this call.
  PpsSource source(env.sim, rises);
  env.sim.add(&source);
  env.host.on_record = [&](const UpstreamRecord& record) {
    env.score.record(record);
    adapter.records.push_back(record);
  };

  env.bring_up("default");

  // The sampled bank is the default one with a threshold, so every record it keeps is the
  // model's record of the default bank, and a frame may also be sampled out.
  if (threshold) {
    std::vector<uint32_t> words = env.bank("default").words;
    words[BANK_THRESHOLD] = b && planted("two-adapters-threshold-b") ? threshold + 0x10000000 : threshold;
    env.write(0x1000, words);
    env.wait_taken();
    env.swap("default");
    env.score.window(-1, 0, NEVER, SAMPLED);
  }
  if (env.sim.now + 20 * US > TRAFFIC_FROM) tblog.fatal("adapter %c came up too late for the first pulse", adapter.name);
  env.write(PPS_PERIOD, PERIOD_TICKS);
  env.write(PPS_WINDOW, WINDOW_TICKS);
  env.write(PPS_TIMEOUT, TIMEOUT_TICKS);
  env.wait_taken();
  env.expect_value("PPS_PERIOD", env.read(PPS_PERIOD), PERIOD_TICKS);
  env.expect_value("PPS_WINDOW", env.read(PPS_WINDOW), WINDOW_TICKS);
  env.expect_value("PPS_TIMEOUT", env.read(PPS_TIMEOUT), TIMEOUT_TICKS);

  // SAME FRAMES AT THE SAME INSTANTS
  // Each PHY runs from its own seed and from a restart on a fixed grid, independent of the
  // image, so both adapters see the same waveforms. The frames are held back to a fixed
  // time, and the source is closed at a fixed time, for the same reason.
  for (int tap = 0; tap < Env::TAPS; tap++) {
    Feeder& feeder = env.feed(tap, tap % 2 ? "tb_mix" : "tb_min");
    feeder.gap_high = GAP_HIGH;
    env.phys[size_t(tap)]->source = [&env, &feeder](TxFrame& out) {
      if (env.sim.now >= TRAFFIC_TO || !feeder.next(out)) return false;
      out.not_before = TRAFFIC_FROM;
      return true;
    };
  }

  env.sim.run_until([&] { return env.sim.now >= LAST_PULSE + 400 * US; }, LAST_PULSE + 1 * MS, "the last pulse");
  adapter.status = env.status();
  adapter.edges = env.read(PPS_EDGES);
  adapter.refused = env.read(PPS_REFUSED);
  env.finish();

  for (int tap = 0; tap < Env::TAPS; tap++) {
    adapter.sampled_out += env.final_counters[size_t(tap)].size() > SAMPLED_OUT
                               ? env.final_counters[size_t(tap)][SAMPLED_OUT]
                               : 0;
  }
  uint64_t due_out = 0;
  for (uint64_t id = 0; id < env.score.frame_count(); id++) {
    const SentFrame& f = env.score.frame_at(id);
    adapter.sent.emplace_back(f.tap, f.suite, f.index, f.sfd);
    if (f.record >= 0 && f.fate == Fate::Recorded) adapter.frame_of[size_t(f.record)] = {f.tap, f.sfd};

    // SAMPLING
    // A selected frame gives a record exactly when bits 63:32 of its hash reach T.
    if (!threshold || !(env.score.outcomes(f) & DIGEST)) continue;
    const Expect& x = env.score.suite_at(f.suite).expected("default", size_t(f.index));
    bool kept = (x.hash >> 32) >= threshold, recorded = f.fate == Fate::Recorded;
    due_out += !kept;
    if (kept != recorded && adapter.sampling_errors++ < 3)
      tblog.error("adapter %c: tap %d frame at %.3f us with hash %016llx %s", adapter.name, f.tap, to_us(f.sfd),
                  (unsigned long long)x.hash, kept ? "gave no record" : "was not sampled out");
  }
  if (threshold && adapter.sampled_out != due_out)
    tblog.error("adapter %c: SAMPLED_OUT adds up to %llu for %llu frames below T", adapter.name,
                (unsigned long long)adapter.sampled_out, (unsigned long long)due_out);
  for (const UpstreamRecord& record : adapter.records) {
    const auto& w = record.words;
    uint32_t type = w[4] >> 28;
    adapter.pps_records += type == 3;
    if (type == 0) adapter.digests.insert({int(w[4] >> 25 & 7), w[0], uint64_t(w[2]) << 32 | w[1], w[4] & 0x3FFF});
  }
  check_pps_records(adapter);
  tblog.info("adapter %c: %zu frames sent, %zu records (%llu PPS), %u edges accepted, %u refused", adapter.name,
             adapter.sent.size(), adapter.records.size(), (unsigned long long)adapter.pps_records, adapter.edges,
             adapter.refused);
}

// RECORDS FOR THE CHECKER
// Each digest record names the frame it matched, by tap and SFD time at the pins.
std::string write_records(const std::string& folder, const std::string& scenario, const Adapter& adapter) {
  std::string path = folder + "/" + scenario + "." + adapter.name + ".records";
  std::ofstream out(path);
  out << "adapter " << adapter.name << "\n";
  out << "nominal " << PERIOD_TICKS << "\nwindow " << WINDOW_TICKS << "\nsecond_ps " << SECOND << "\n";
  for (const Pulse& pulse : adapter.pulses)
    out << "pulse " << pulse.number << " " << pulse.rise << " " << int(pulse.driven) << "\n";
  for (size_t i = 0; i < adapter.records.size(); i++) {
    const auto& w = adapter.records[i].words;
    out << "record";
    for (uint32_t word : w) out << " " << hex(word);
    auto frame = adapter.frame_of.find(i);
    if (frame == adapter.frame_of.end())
      out << " - -\n";
    else
      out << " " << frame->second.first << " " << frame->second.second << "\n";
  }
  out << "end\n";
  out.close();
  if (!out) tblog.error("cannot write %s", path.c_str());
  return path;
}

std::map<std::string, uint64_t> read_result(const std::string& path) {
  std::map<std::string, uint64_t> result;
  std::ifstream in(path);
  std::string name;
  uint64_t value;
  while (in >> name >> value) result[name] = value;
  return result;
}

// BOTH ADAPTERS
void two_adapters(Env& env, const std::string& scenario, uint32_t threshold) {
  Adapter a, b;
  a.name = 'A';
  b.name = 'B';
  run_adapter(env, threshold, a);
  DesignWatch kept = watch();

  // The second adapter is a second model with its own context, run after the first.
  Options options = env.options;
  if (!options.coverage.empty()) options.coverage += ".b.dat";
  {
    Env second(options);
    tblog.info("adapter B: a second image from the same seeds");
    run_adapter(second, threshold, b);
  }
  watch() = kept;

  // PREMISE
  if (a.sent != b.sent) {
    size_t i = 0;
    while (i < a.sent.size() && i < b.sent.size() && a.sent[i] == b.sent[i]) i++;
    tblog.fatal("the PHYs of the two adapters differ from frame %zu on (%zu and %zu frames sent)", i, a.sent.size(),
                b.sent.size());
  }

  // SAMPLING
  if (a.digests != b.digests)
    tblog.error("the adapters keep different digests: %zu and %zu records", a.digests.size(), b.digests.size());
  if (threshold && (a.sampled_out == 0 || a.digests.empty()))
    tblog.error("T = %08x samples out %llu frames and keeps %zu, so sampling was not seen both ways", threshold,
                (unsigned long long)a.sampled_out, a.digests.size());
  if (a.sampled_out != b.sampled_out)
    tblog.error("SAMPLED_OUT adds up to %llu at A and %llu at B", (unsigned long long)a.sampled_out,
                (unsigned long long)b.sampled_out);
  tblog.info("digests kept: %zu at A and %zu at B, with %llu and %llu frames sampled out", a.digests.size(),
             b.digests.size(), (unsigned long long)a.sampled_out, (unsigned long long)b.sampled_out);

  // ALIGNMENT, BY THE MODEL
  std::string folder = env.options.functional.empty() ? env.options.data : env.options.functional;
  std::string a_path = write_records(folder, scenario, a), b_path = write_records(folder, scenario, b);
  std::string result_path = folder + "/" + scenario + ".result";
  std::remove(result_path.c_str());
  std::string root = env.options.cases + "/../..";
  std::ostringstream command;
  command << "python3 " << root << "/tb/two_adapters.py --model " << root << "/model --bound-ns " << BOUND_NS
          << " --result " << result_path;
  if (planted("two-adapters-edges-as-seconds")) command << " --plant edges-as-seconds";
  command << " " << a_path << " " << b_path;
  tblog.info("%s", command.str().c_str());
  std::fflush(stdout);
  int status = std::system(command.str().c_str());
  if (status != 0) tblog.error("the alignment check of both adapters failed (status %d)", status);

  std::map<std::string, uint64_t> result = read_result(result_path);
  if (status == 0 && (!result.count("checked") || !result.count("held_over_b")))
    tblog.error("the alignment check wrote no result to %s", result_path.c_str());
  if (status == 0) {
    env.bins["pps.two_adapters"] += result["checked"];
    env.bins["pps.missed_at_one"] += result["held_over_b"];
  }
}

const ScenarioRegistration registration("two_adapters", [](Env& env) { two_adapters(env, "two_adapters", 0); },
                                        Set::Long);
const ScenarioRegistration sampled("two_adapters_sampled",
                                   [](Env& env) { two_adapters(env, "two_adapters_sampled", MIDDLE_THRESHOLD); },
                                   Set::Long);

}  // namespace
