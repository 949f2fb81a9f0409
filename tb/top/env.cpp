#include "env.h"
#include "watch.h"

#include <fstream>
#include <tuple>

namespace {
const uint32_t RECORD_FIFO_DEPTH = 2048;
const char* const BANK_NAMES[] = {"default", "alt", "wide", "vxlan"};
const uint32_t ID = 0x49504430;
const uint32_t VERSION = 0x00010004;  // interface version 1.4

bool exists(const std::string& path) { return std::ifstream(path).good(); }
}  // namespace

// The delay is spread over the budget's range in steps that keep the eye edges off
// the read clock phase grid.
Time default_sdram_delay(uint64_t seed) {
  Time span = Sdram::DELAY_HIGH - Sdram::DELAY_LOW;
  Time step = (seed * 7919 + 13) % (span / 37 + 1);
  return Sdram::DELAY_LOW + step * 37;
}

bool Feeder::next(TxFrame& out) {
  if (!active || indices.empty()) return false;
  int index;
  if (random) {
    std::uniform_int_distribution<size_t> pick(0, indices.size() - 1);
    index = indices[pick(rng)];
  } else {
    index = indices[position++ % indices.size()];
  }
  out = TxFrame{};
  out.frame = &frames->frames[index];
  out.suite = suite;
  out.index = index;
  std::uniform_int_distribution<int> gap(gap_low, gap_high);
  out.gap = gap(rng);
  out.preamble = preamble;
  std::uniform_real_distribution<double> chance(0, 1);
  int length = int(out.frame->bytes.size());
  if (error_chance > 0 && length >= 64 && chance(rng) < error_chance) {
    std::uniform_int_distribution<int> where(20, length - 2);
    out.error_at = where(rng);
    out.error_bytes = 1;
  }
  given++;
  return true;
}

Env::Env(const Options& opts)
    : options(opts),
      sim(opts.coverage.empty() ? nullptr : opts.coverage.c_str()),
      oscillator(sim, opts.seed * 101 + 3),
      bridge(sim, opts.seed * 103 + 5),
      host(bridge),
      sdram(sim, opts.sdram_delay ? opts.sdram_delay : default_sdram_delay(opts.seed)),
      trace(*this) {
  watch().clear();
  sim.add(&oscillator);
  sim.add(&bridge);
  sim.add(&sdram);
  for (int tap = 0; tap < TAPS; tap++) {
    phys.push_back(std::make_unique<Phy>(sim, tap, opts.seed * 1000 + tap * 17 + 11));
    Phy& phy = *phys.back();
    sim.add(&phy);
    Feeder& feeder = feeders[tap];
    feeder.rng.seed(opts.seed * 7919 + tap);
    phy.source = [&feeder](TxFrame& out) { return feeder.next(out); };
    phy.on_sfd = [this](const SentInfo& info) {
      SentFrame f;
      f.tap = info.tap;
      f.suite = info.tx->suite;
      f.index = info.tx->index;
      f.length = uint32_t(info.tx->frame->bytes.size());
      f.sfd = info.sfd;
      f.fcs_good = info.tx->frame->fcs_good;
      f.rx_error = (info.tx->error_at >= 0 && info.tx->error_at < int(f.length)) || info.tx->preamble_error >= 0;
      f.slow = info.slow;
      f.launch = info.tx->launch;
      uint64_t id = score.sent(f);
      if (spacing.size() <= id) spacing.resize(id + 1);
      spacing[id] = {info.gap, info.tx->preamble};
      return id;
    };
    phy.on_cut = [this](uint64_t id, uint32_t bytes, bool clean, Time when) {
      SentFrame& f = score.frame(id);
      f.cut = true;
      f.cut_clean = clean;
      f.cut_bytes = bytes;
      f.end = when;
    };
    phy.on_end = [this](uint64_t id, Time when) { score.frame(id).end = when; };
  }
  host.on_record = [this](const UpstreamRecord& r) { score.record(r); };
  host.on_trace = [this](const TraceMessage& m) { trace.message(m); };
  tblog.info("sdram read eye %.3f to %.3f ns after its launch edge", double(sdram.read_delay()) / 1000.0,
             double(sdram.read_delay() + Sdram::EYE) / 1000.0);
  for (const char* name : BANK_NAMES) bank_names_.push_back(name);
  for (const std::string& name : bank_names_) score.add_content(name);
}

// HOST ACCESS
void Env::wait_answer(const std::shared_ptr<ReadRequest>& request, Time timeout) {
  char what[64];
  std::snprintf(what, sizeof what, "the response to a read of %04x", request->address);
  sim.run_until([&] { return request->done; }, timeout, what);
  if (request->lost) tblog.fatal("read of %04x got another response", request->address);
  if (request->refused) tblog.fatal("read of %04x was refused", request->address);
  if (request->address == 0x0010 && request->count >= 2) {
    time_windows.push_back({request->consumed, request->answered});
    time_values.push_back(uint64_t(request->data[1] & 0xFFFF) << 32 | request->data[0]);
  }
}

uint32_t Env::read(uint16_t address) { return read_block(address, 1)[0]; }

std::vector<uint32_t> Env::read_block(uint16_t address, int count) {
  auto request = host.read(address, count);
  wait_answer(request);
  return request->data;
}

Time Env::wait_taken(Time timeout) {
  sim.run_until([&] { return host.commands_taken(); }, timeout, "the image to take the downstream commands");
  return host.last_taken();
}

void Env::expect_value(const char* name, uint32_t value, uint32_t wanted) {
  if (value != wanted) tblog.error("%s reads %08x, expected %08x", name, value, wanted);
}

// CONFIGURATION
const Suite& Env::suite(const std::string& name) {
  auto it = suites_.find(name);
  if (it != suites_.end()) return *it->second;
  std::string path = options.cases + "/" + name + ".frames";
  if (!exists(path)) path = options.cases + "/functional/" + name + ".frames";
  if (!exists(path)) path = options.data + "/" + name + ".frames";
  auto loaded = std::make_unique<Suite>(load_suite(options.data, path, name, bank_names_));
  const Suite& result = *loaded;
  bool proof = name == "mutations" || name == "short" || name == "vxlan8472" || name == "stacks";
  suite_ids_[name] = score.add_suite(&result, proof);
  suite_paths_.resize(size_t(suite_ids_[name]) + 1);
  suite_paths_[size_t(suite_ids_[name])] = path;
  suites_[name] = std::move(loaded);
  return result;
}

const Bank& Env::bank(const std::string& name) {
  auto it = banks_.find(name);
  if (it == banks_.end()) it = banks_.emplace(name, ::load_bank(options.data, name)).first;
  return it->second;
}

void Env::load_bank(const std::string& name, int words) {
  const Bank& b = bank(name);
  std::vector<uint32_t> part(b.words.begin(), b.words.begin() + words);
  host.write(0x1000, part);
  wait_taken();
}

void Env::add_expected(const std::string& suite_name, const std::string& content, std::vector<Expect> list) {
  suite(suite_name);
  Suite& loaded = *suites_.at(suite_name);
  if (list.size() != loaded.frames.size())
    tblog.fatal("%zu expected results for the %zu frames of %s", list.size(), loaded.frames.size(),
                suite_name.c_str());
  loaded.expect[content] = std::move(list);
}

void Env::wait_status(uint32_t mask, uint32_t value, Time timeout, const char* what) {
  Time end = sim.now + timeout;
  while (true) {
    uint32_t s = status();
    if ((s & mask) == value) return;
    if (sim.now >= end) tblog.fatal("time-out waiting for %s, STATUS %08x", what, s);
    sim.run_for(2 * US);
  }
}

void Env::wait_swap_spacing() {
  const Time spacing = Time(8192 * 20 * 1.001) * NS + 2 * US;
  if (swap_cleared) sim.run_until([&] { return sim.now >= swap_cleared + spacing; }, spacing, "the swap spacing");
}

void Env::swap(const std::string& content) {
  wait_status(0x4, 0x0, 200 * US, "no swap pending");
  wait_swap_spacing();
  uint32_t before = status();
  if (!(before & 0x8)) tblog.error("STATUS %08x: shadow bank not loaded before a swap", before);
  int shadow = (before & 1) ^ 1;
  auto request = write(0x0002, 1);
  sim.run_until([&] { return request->taken(); }, 400 * US, "the image to take the SWAP write");
  Time sent = request->consumed;
  uint32_t after = status();
  Time confirmed = sim.now;
  if ((after & 0x3) != uint32_t(shadow | 2))
    tblog.fatal("STATUS %08x after a swap to bank %d: active bank or valid bit wrong", after, shadow);
  score.swap(shadow, score.add_content(content), sent, confirmed);
  active_bank = shadow;
  active_content = content;
  wait_status(0x4, 0x0, 200 * US, "the swap to complete");
  swap_cleared = sim.now;
}

// PHASES
void Env::bring_up(const std::string& content, uint32_t taps_up) {
  taps_expected_up = taps_up;
  for (int tap = 0; tap < TAPS; tap++) phys[tap]->keep_down(!((taps_up >> tap) & 1));
  Vipd_top* top = sim.top();
  top->RESET_N = 0;
  sim.run_for(2 * US);
  if (top->BR_RESET_N) tblog.error("BR_RESET_N is high during board reset");
  if (top->TAP_PHY_RST_N) tblog.error("TAP_PHY_RST_N is %02x during board reset", top->TAP_PHY_RST_N);
  top->RESET_N = 1;
  sim.run_until([&] { return top->LED & 1; }, 200 * US, "LED 0 (core PLL locked)");
  sim.run_until([&] { return top->BR_RESET_N && top->TAP_PHY_RST_N == 0xFF; }, 50 * US,
                "BR_RESET_N and TAP_PHY_RST_N to rise");
  sim.run_for(1 * US);

  expect_value("ID", read(0x0000), ID);
  expect_value("VERSION", read(0x0001), planted("version-1-0") ? 0x00010000 : VERSION);
  expect_value("RECORD_FIFO_DEPTH", read(0x0007), RECORD_FIFO_DEPTH);
  expect_value("DROP_RESUME", read(0x0006), 512);
  expect_value("TIMEBASE_INTERVAL", read(0x0005), 0x01000000);
  uint32_t s = status();
  if (s & 0x3E) tblog.error("STATUS %08x after reset: bank valid, swap pending, loaded, refused or overflow set", s);

  Time deadline = sim.now + 1 * MS;
  while (((status() >> 8) & 0xFF) != taps_up || ((status() >> 16) & taps_up)) {
    if (sim.now > deadline) tblog.fatal("taps %02x not up, STATUS %08x", taps_up, status());
    sim.run_for(5 * US);
  }
  if ((top->LED >> 1 & 1) != (taps_up != 0)) tblog.error("LED 1 does not show a tap link up");
  load_bank(content);
  swap(content);
  auto time = queue_read(0x0010, 2);
  wait_answer(time);
  tblog.info("up: bank %d holds %s, STATUS %08x", active_bank, content.c_str(), status());
}

Feeder& Env::feed(int tap, const std::string& suite_name, bool random) {
  Feeder& f = feeders[tap];
  const Suite& s = suite(suite_name);
  f.suite = suite_ids_.at(suite_name);
  f.frames = &s;
  f.indices.clear();
  for (size_t i = 0; i < s.frames.size(); i++) f.indices.push_back(int(i));
  f.random = random;
  f.active = true;
  f.position = 0;
  return f;
}

void Env::feed_all(const std::string& suite_name, uint32_t taps) {
  for (int tap = 0; tap < TAPS; tap++)
    if ((taps >> tap) & 1) feed(tap, suite_name);
}

void Env::stop_traffic() {
  for (Feeder& f : feeders) f.active = false;
  for (auto& phy : phys) phy->source = nullptr;
}

Time Env::wait_link(int tap, Time timeout) {
  Time deadline = sim.now + timeout;
  while (true) {
    uint32_t s = status();
    if (((s >> (8 + tap)) & 1) && !((s >> (16 + tap)) & 1)) return sim.now;
    if (sim.now > deadline) tblog.fatal("tap %d did not come back up, STATUS %08x", tap, s);
    sim.run_for(2 * US);
  }
}

void Env::wait_quiet(Time timeout, const char* what) {
  sim.run_until(
      [&] {
        for (auto& phy : phys)
          if (!phy->idle()) return false;
        return true;
      },
      timeout, what);
}

void Env::finish() {
  stop_traffic();
  bridge.hold_txe = false;
  bridge.txe_stall = bridge.rxf_stall = 0;
  sim.run_until(
      [&] {
        for (auto& phy : phys)
          if (!phy->idle() && phy->clock_running()) return false;
        return true;
      },
      2 * MS, "the PHYs to finish their frames");
  Time idle = sim.now;
  sim.run_until([&] { return sim.now > std::max(idle, host.last_record) + 40 * US && bridge.downstream.empty(); },
                3 * MS, "the record stream to drain");

  uint32_t s = status();
  if (s & 0x4) tblog.error("STATUS %08x at the end: swap pending", s);
  if (s & 0x20) tblog.error("STATUS %08x at the end: record FIFO still in overflow", s);
  std::array<std::vector<uint32_t>, TAPS> counters;
  for (int tap = 0; tap < TAPS; tap++) counters[tap] = read_block(uint16_t(0x0100 + 16 * tap), 16);
  final_counters = counters;

  for (auto& request : host.outstanding)
    if (!request->optional) tblog.error("read of %04x was never answered", request->address);

  score.analyse();
  for (int tap = 0; tap < TAPS; tap++) score.check_counters(tap, counters[tap]);
  finished = true;

  // TIMEBASE READS
  uint64_t previous = 0;
  for (size_t i = 0; i < time_values.size(); i++) {
    uint64_t value = time_values[i];
    if (value <= previous) tblog.error("TIME_HI:TIME_LO %012llx does not advance", (unsigned long long)value);
    previous = value;
    if (!score.calibrated) continue;
    Time when = score.time_of(int64_t(value));
    if (when + 200 * NS < time_windows[i].first || when > time_windows[i].second + 200 * NS)
      tblog.error("TIME %012llx maps to %.3f us, outside its read at %.3f to %.3f us", (unsigned long long)value,
                  to_us(when), to_us(time_windows[i].first), to_us(time_windows[i].second));
  }

  tblog.info("records: %llu digest, %llu timebase, %llu drop (%llu dropped); %llu matched; %llu messages",
             (unsigned long long)score.digest_records, (unsigned long long)score.timebase_records,
             (unsigned long long)score.drop_records, (unsigned long long)score.dropped_total,
             (unsigned long long)score.matched, (unsigned long long)host.messages);
  tblog.info("timestamps: %.4f ns a tick, spread %.1f ns, worst launch %d ticks over %d launches; %d groups",
             score.ps_per_tick / 1000.0, score.residual_spread_ns, score.worst_launch_ticks,
             score.launches_checked, score.groups_checked);
  if (trace.readback.active && !trace.readback.finished && !trace.readback.cut_allowed)
    tblog.error("trace readback of %u words from %06x never sent its last message", trace.readback.count,
                trace.readback.first);
  tblog.info("bridge: %llu words up, %llu down, %llu cycles, %llu blocks; records %.1f MB, trace %.1f MB",
             (unsigned long long)bridge.upstream_words, (unsigned long long)bridge.downstream_words,
             (unsigned long long)bridge.cycles, (unsigned long long)bridge.blocks, double(host.record_bytes) / 1e6,
             double(host.trace_bytes) / 1e6);
  tblog.info("sdram: read delay %.3f ns; %llu commands, %llu activates, %llu reads, %llu writes, %llu refreshes "
             "(longest gap %.2f us), %llu initializations, %llu restarts",
             double(sdram.read_delay()) / 1000.0, (unsigned long long)sdram.commands,
             (unsigned long long)sdram.activates, (unsigned long long)sdram.reads, (unsigned long long)sdram.writes,
             (unsigned long long)sdram.refreshes, sdram.longest_refresh_gap_us,
             (unsigned long long)sdram.initializations, (unsigned long long)sdram.restarts);
}

Env::ResetAccess Env::reset_with_access(uint32_t bits, bool registers_reset, const std::vector<ExtraRead>& extra,
                                         const char* state) {
  const int rounds = 3;
  uint32_t drop_resume = read(0x0006), interval = read(0x0005);
  auto reset = write(0x0008, bits);
  host.reset_requested();
  std::vector<Access> accesses;
  for (int round = 0; round < rounds; round++) {
    accesses.push_back({queue_read(0x0000), ID, ID, true});
    accesses.push_back({queue_read(0x0001), VERSION, VERSION, true});
    accesses.push_back({queue_read(0x0007), RECORD_FIFO_DEPTH, RECORD_FIFO_DEPTH, true});
    accesses.push_back({queue_read(0x0006), drop_resume, registers_reset ? 512u : drop_resume, true});
    accesses.push_back({queue_read(0x0005), interval, registers_reset ? 0x01000000u : interval, true});
    for (const ExtraRead& x : extra) accesses.push_back({queue_read(x.address), x.before, x.after, x.exact});
    accesses.push_back({queue_read(0x0003), 0, 0, false});
  }
  size_t per_round = accesses.size() / rounds;
  for (size_t i = 0; i + per_round < accesses.size(); i++) accesses[i].request->optional = true;
  sim.run_until([&] { return reset->taken(); }, 400 * US, "the image to take the RESET write");
  if (bits & 1) swap_cleared = 0;
  bool reading = trace.readback.active && !trace.readback.finished && trace.readback.received > 0;

  ResetAccess result;
  result.sent = reset->consumed;
  result.confirmed = NEVER;
  for (size_t i = accesses.size() - per_round; i < accesses.size(); i++) {
    wait_answer(accesses[i].request);
    result.confirmed = std::min(result.confirmed, accesses[i].request->answered);
  }
  result.status = accesses.back().request->data[0];
  size_t first_extra = accesses.size() - per_round + 5;
  for (size_t k = 0; k < extra.size(); k++) result.extra.push_back(accesses[first_extra + k].request->data[0]);
  int lost = 0, refused = 0;
  for (size_t i = 0; i < accesses.size(); i++) {
    const Access& a = accesses[i];
    const ReadRequest& r = *a.request;
    bool last_round = i + per_round >= accesses.size();
    if (!r.done || r.lost) {
      lost++;
      continue;
    }
    if (r.refused) {
      refused++;
      continue;
    }
    uint32_t value = r.data[0];
    bool ok = last_round ? value == a.after : value == a.before || value == a.after;
    if (a.exact && !ok)
      tblog.error("read of %04x %s the reset returned %08x, expected %08x", r.address,
                  last_round ? "after" : "around", value, a.after);
  }
  tblog.info("reset %04x: taken at %.3f us, first answer after it at %.3f us; %d reads lost, %d refused", bits,
             to_us(result.sent), to_us(result.confirmed), lost, refused);

  std::string states = state ? state : "";
  if (reading) states += states.empty() ? "readback" : ",readback";
  resets.push_back({bits, states, result.sent, result.confirmed, int(per_round), lost, refused});
  return result;
}

// FUNCTIONAL COVERAGE SUMMARY
// Frames are summed by suite, index and what became of them, so that long runs stay small.
void Env::write_functional(const std::string& path, const std::string& scenario, int errors) {
  FILE* out = std::fopen(path.c_str(), "w");
  if (!out) {
    tblog.error("cannot write the functional coverage summary %s", path.c_str());
    return;
  }
  std::fprintf(out, "scenario %s seed %llu long %d finished %d errors %d\n", scenario.c_str(),
               (unsigned long long)options.seed, int(options.long_run), int(finished), errors);
  for (size_t i = 0; i < score.suite_count(); i++)
    std::fprintf(out, "suite %zu %s %s\n", i, score.suite_at(int(i)).name.c_str(),
                 i < suite_paths_.size() ? suite_paths_[i].c_str() : "-");
  for (size_t i = 0; i < score.content_count(); i++)
    std::fprintf(out, "content %zu %s\n", i, score.content_name(int(i)).c_str());

  using Key = std::tuple<int, int, uint32_t, int, int, int, int, int>;
  std::map<Key, std::pair<uint64_t, uint32_t>> frames;  // count, taps
  for (uint64_t id = 0; id < score.frame_count(); id++) {
    const SentFrame& f = score.frame_at(id);
    Key key{f.suite, f.index, score.outcomes(f), int(f.fate), int(f.cause), f.record_flags, f.content, int(f.cut)};
    auto& entry = frames[key];
    entry.first++;
    entry.second |= 1u << f.tap;
  }
  for (auto& [key, entry] : frames) {
    auto [suite, index, allowed, fate, cause, flags, content, cut] = key;
    std::fprintf(out, "frame %d %d %u %d %d %d %d %d %02x %llu\n", suite, index, allowed, fate, cause, flags,
                 content, cut, entry.second, (unsigned long long)entry.first);
  }

  // Frames sent and recorded by the gap ahead of them, 12 bytes and more together, and preamble
  std::map<std::pair<int, int>, std::pair<uint64_t, uint64_t>> spaced;
  for (uint64_t id = 0; id < score.frame_count() && id < spacing.size(); id++) {
    auto& entry = spaced[{std::min(spacing[id].first, 12), spacing[id].second}];
    entry.first++;
    entry.second += score.frame_at(id).fate == Fate::Recorded;
  }
  for (auto& [key, entry] : spaced)
    std::fprintf(out, "spacing %d %d %llu %llu\n", key.first, key.second, (unsigned long long)entry.first,
                 (unsigned long long)entry.second);

  for (const ResetEvent& r : resets) {
    // A frame on the wire, or one started within 2 us, when the reset was taken
    bool traffic = false;
    for (uint64_t id = 0; id < score.frame_count() && !traffic; id++) {
      const SentFrame& f = score.frame_at(id);
      traffic = f.sfd <= r.sent + 2 * US && (f.end == NEVER ? f.sfd : f.end) + 2 * US >= r.sent;
    }
    std::string states = r.state;
    if (traffic) states += states.empty() ? "traffic" : ",traffic";
    std::fprintf(out, "reset %04x %s %.3f %.3f %d %d %d\n", r.bits, states.empty() ? "idle" : states.c_str(),
                 to_us(r.sent), to_us(r.confirmed), r.answered, r.lost, r.refused);
  }

  // Rule matches by rotor mode at their start, and swap requests by outcome
  const DesignWatch& w = watch();
  std::fprintf(out, "rotor active %llu\nrotor alternating %llu\n", (unsigned long long)w.match_starts(false),
               (unsigned long long)w.match_starts(true));
  const char* const outcomes[] = {"accepted", "refused_spacing", "refused_pending", "refused_not_loaded"};
  for (int k = 0; k < 4; k++)
    std::fprintf(out, "swap %s %llu\n", outcomes[k], (unsigned long long)w.swap_count(SwapOutcome(k)));

  for (int tap = 0; tap < TAPS; tap++) {
    if (final_counters[tap].empty()) continue;
    std::fprintf(out, "counters %d", tap);
    for (uint32_t value : final_counters[tap]) std::fprintf(out, " %u", value);
    std::fprintf(out, "\n");
  }
  for (auto& [name, count] : bins) std::fprintf(out, "bin %s %llu\n", name.c_str(), (unsigned long long)count);
  std::fprintf(out, "records %llu %llu %llu %llu\n", (unsigned long long)score.digest_records,
               (unsigned long long)score.timebase_records, (unsigned long long)score.drop_records,
               (unsigned long long)score.dropped_total);
  std::fprintf(out, "end\n");
  if (std::fclose(out) != 0) tblog.error("cannot write the functional coverage summary %s", path.c_str());
}
