#include "sdram.h"

#include <cmath>

namespace {
const char* const COMMAND_NAMES[] = {"MRS", "REF", "PRE", "ACT", "WRITE", "READ", "BST", "NOP"};
}  // namespace

Sdram::Sdram(Sim& sim, Time read_delay) : sim_(sim), delay_(read_delay), memory_(WORDS) {
  // Each planted figure lies just past what the controller gives, or for tRC, tRAS,
  // tRRD, tMRD and tHZ past the spacing that its command order gives.
  if (planted("trcd")) figures.trcd = 25;
  if (planted("trp")) figures.trp = 25;
  if (planted("trc")) figures.trc = 8000;
  if (planted("tras")) figures.tras = 2000;
  if (planted("twr")) figures.twr = 17;
  if (planted("trrd")) figures.trrd = 5000;
  if (planted("trfc")) figures.trfc = 75;
  if (planted("tmrd")) figures.tmrd_cycles = 20;
  if (planted("trefi")) figures.trefi_us = 7.7;
  if (planted("power-up")) figures.power_up_us = 105;
  if (planted("tck")) figures.tck_min_cl3 = 9;
  if (planted("dq-hold")) figures.thz = 200000;
  open_row_.fill(-1);
  for (uint32_t i = 0; i < WORDS; i++) memory_[i] = i * 0x9E3779B1u ^ 0x5A5AA5A5u;
  set_skew(SKEW_BOUND, uint64_t(read_delay));
  value_ = garbage();
  sim.add_watcher([this] { watch(); });
  sim.add_resolver([this] { return resolve(); });
}

void Sdram::fault(const std::string& text) {
  faults++;
  tblog.error("sdram: %s", text.c_str());
}

uint32_t Sdram::garbage() {
  noise_ = noise_ * 6364136223846793005ull + 1442695040888963407ull;
  return uint32_t(noise_ >> 32);
}

void Sdram::set_read_delay(Time delay) {
  if (!reads_.empty() || !changes_.empty()) fault("read delay changed with read data in flight");
  delay_ = delay;
}

void Sdram::set_skew(Time skew, uint64_t seed) {
  if (!reads_.empty() || !changes_.empty()) fault("skew changed with read data in flight");
  if (planted("skew-within")) skew = std::min(skew, SKEW_BOUND);
  skew_ = skew;
  std::mt19937_64 random(seed);
  std::uniform_int_distribution<Time> place(0, skew);
  for (Time& lateness : lateness_) lateness = place(random);
  int early = int(random() % 32), late = int((early + 1 + random() % 31) % 32);
  lateness_[early] = 0;
  lateness_[late] = skew;
}

std::array<bool, 32> Sdram::passing_phases(bool lag) const {
  std::array<bool, 32> result{};
  int64_t cycle = 8000;
  for (int phase = 0; phase < 32; phase++) {
    // clk_time rises half a cycle before SD_CLK, which is its complement
    int64_t instant = cycle / 2 + (lag ? 1 : -1) * int64_t(PHASE_STEP) * phase;
    int64_t offset = ((instant - int64_t(delay_)) % cycle + cycle) % cycle;
    result[phase] = skew_ < BIT_WINDOW && offset <= int64_t(eye());
  }
  return result;
}

double Sdram::eye_middle(bool lag) const {
  double cycle = 8000, middle = double(delay_) + double(eye()) / 2;
  double instant = lag ? middle - cycle / 2 : cycle / 2 - middle;
  return std::fmod(std::fmod(instant, cycle) + cycle, cycle) / double(PHASE_STEP);
}

// DRIFT
void Sdram::set_drift(Time limit, double slew) {
  drift();
  drift_limit_ = planted("drift-wide") ? 4 * limit : limit;
  drift_slew_ = slew;
  swing_ = true;
}

void Sdram::steer_drift(double target) {
  drift();
  swing_ = false;
  drift_target_ = target * (planted("drift-wide") ? 4 : 1);
}

double Sdram::drift() {
  Time now = sim_.now;
  if (in_service_ && now > drift_time_) {
    double step = drift_slew_ * double(now - drift_time_) / 1e6;
    while (step > 0) {
      double gap = drift_target_ - drift_;
      if (std::abs(gap) > step) {
        drift_ += gap > 0 ? step : -step;
        break;
      }
      drift_ = drift_target_;
      step -= std::abs(gap);
      if (!swing_ || drift_limit_ == 0) break;
      drift_target_ = drift_target_ > 0 ? -double(drift_limit_) : double(drift_limit_);
    }
  }
  drift_time_ = now;
  return drift_;
}

void Sdram::start_service() {
  in_service_ = true;
  drift_ = 0;
  drift_time_ = now_;
  if (swing_) drift_target_ = (delay_ / 37) % 2 ? double(drift_limit_) : -double(drift_limit_);
  drift_low = drift_high = 0;
  service_reads = service_writes = 0;
}

bool Sdram::resolve() {
  Vipd_top* top = sim_.top();
  uint32_t dq = (top->SD_DQ__en & top->SD_DQ__out) | (~top->SD_DQ__en & value_);
  bool changed = dq != top->SD_DQ;
  top->SD_DQ = dq;
  return changed;
}

void Sdram::watch() {
  Vipd_top* top = sim_.top();
  now_ = sim_.now;
  while (!owned_.empty() && owned_.front().second < now_) owned_.pop_front();
  if (top->SD_DQ__en && !owned_.empty() && now_ >= owned_.front().first)
    fault("image drives DQ while the SDRAM drives read data");
  Pins now;
  now.clk = top->SD_CLK;
  now.cke = top->SD_CKE;
  now.cs_n = top->SD_CS_N;
  now.ras_n = top->SD_RAS_N;
  now.cas_n = top->SD_CAS_N;
  now.we_n = top->SD_WE_N;
  now.a = top->SD_A;
  now.ba = top->SD_BA;
  now.dqm = top->SD_DQM;
  now.dq = top->SD_DQ__out;
  now.dq_enable = top->SD_DQ__en;
  if (now.clk && !before_.clk) edge(before_);
  before_ = now;
}

// Commands and write data are taken with the values just before the edge.
void Sdram::edge(const Pins& pins) {
  if (edges_ > 0) period = now_ - last_edge_;
  if (edges_ == 0) power_from_ = now_;
  last_edge_ = now_;
  edges_++;

  // READ DATA ON DQ
  if (owned_open_) {
    owned_.back().second = now_ + Time(figures.thz * 1000);
    owned_open_ = false;
  }
  while (!reads_.empty() && reads_.front().edge < edges_) reads_.pop_front();
  if (!reads_.empty() && reads_.front().edge == edges_) launch(now_);

  // A reset of the controller can cut off the data of the write that it launched
  // last, which is harmless when the reset restarts the SDRAM within two edges.
  if (undriven_edge_ && !pins.cke) {
    tblog.info("sdram: write data cut off by a controller restart");
    undriven_edge_ = 0;
  }
  if (undriven_edge_ && edges_ > undriven_edge_ + 2) {
    fault("write data not driven on an unmasked byte");
    undriven_edge_ = 0;
  }

  // CLOCK ENABLE
  if (!pins.cke) {
    if (state_ != State::Off) {
      state_ = State::Off;
      power_from_ = now_;
      restarts++;
      reads_.clear();
      write_left_ = 0;
      in_service_ = false;
      read_since_init_ = false;
      drift_ = 0;
    }
    return;
  }
  if (state_ == State::Off) {
    state_ = State::PowerUp;
    cke_rose_ = now_;
    quiet_edges_ = 0;
    init_refreshes_ = 0;
    refresh_late_reported_ = false;
  }

  // SERVICE CHECKS
  if (state_ == State::Ready && any_refresh_ && !refresh_late_reported_ &&
      double(now_ - last_refresh_) > figures.trefi_us * 1e6 + 0.5) {
    fault("no refresh within tREFI");
    refresh_late_reported_ = true;
  }
  for (int bank = 0; bank < BANKS; bank++) {
    if (open_row_[bank] >= 0 && !long_open_reported_[bank] &&
        double(now_ - activated_[bank]) > figures.tras_max_us * 1e6) {
      fault("row open longer than tRAS max in bank " + std::to_string(bank));
      long_open_reported_[bank] = true;
    }
  }
  if (period && cas_latency_) {
    double minimum = cas_latency_ == 2 ? figures.tck_min_cl2 : figures.tck_min_cl3;
    if (double(period) + 0.5 < minimum * 1000.0) fault("SD_CLK period below the minimum for the CAS latency");
  }

  if (write_left_ > 0) write_beat(pins);
  bool idle = pins.cs_n || (pins.ras_n && pins.cas_n && pins.we_n);
  if (state_ == State::PowerUp && idle) quiet_edges_++;
  if (!pins.cs_n) command(pins);
}

void Sdram::launch(Time now) {
  uint32_t data = memory_[reads_.front().address];
  reads_.pop_front();
  Time start = now + Time(figures.tlz * 1000);
  if (!owned_.empty() && owned_.back().second >= start) owned_.back().second = NEVER;
  else owned_.push_back({start, NEVER});
  owned_open_ = true;
  if (planted("eye-open")) {
    changes_.insert({now + delay_, Change{~0u, data, true}});
    changes_.insert({now + delay_ + 7999, Change{~0u, 0, false}});
    next = changes_.begin()->first;
    return;
  }

  // Each bit opens by its own lateness from the earliest bit, and bits that open
  // together share one change.
  double shift = 0;
  if (in_service_) {
    shift = drift();
    drift_low = std::min(drift_low, shift);
    drift_high = std::max(drift_high, shift);
  }
  Time earliest = Time(int64_t(now + delay_ - skew_) + std::llround(shift));
  std::map<Time, uint32_t> opens, closes;
  for (int bit = 0; bit < 32; bit++) {
    Time lateness = planted("skew-ignored") ? skew_ : lateness_[bit];
    opens[earliest + lateness] |= 1u << bit;
    closes[earliest + lateness + BIT_WINDOW] |= 1u << bit;
  }
  for (const auto& [at, mask] : opens) changes_.insert({at, Change{mask, data, true}});
  for (const auto& [at, mask] : closes) changes_.insert({at, Change{mask, 0, false}});
  next = changes_.begin()->first;
}

void Sdram::fire(Time now) {
  while (!changes_.empty() && changes_.begin()->first <= now) {
    Change change = changes_.begin()->second;
    changes_.erase(changes_.begin());
    uint32_t bits = change.open ? change.value : garbage();
    value_ = (value_ & ~change.mask) | (bits & change.mask);
  }
  next = changes_.empty() ? NEVER : changes_.begin()->first;
}

void Sdram::write_beat(const Pins& pins) {
  uint32_t mask = 0;
  for (int b = 0; b < 4; b++)
    if (!((pins.dqm >> b) & 1)) mask |= 0xFFu << (8 * b);
  if ((pins.dq_enable & mask) != mask && !undriven_edge_) undriven_edge_ = edges_;
  uint32_t& word = memory_[write_address_];
  word = (word & ~mask) | (pins.dq & mask);
  if (planted("memory-flip") && writes == 3000) word ^= 1u << 20;
  written_[write_bank_] = now_;
  uint32_t wrap = uint32_t(std::min(burst_, COLUMNS) - 1);
  write_address_ = (write_address_ & ~wrap) | ((write_address_ + 1) & wrap);
  write_left_--;
}

void Sdram::command(const Pins& pins) {
  int code = pins.ras_n << 2 | pins.cas_n << 1 | pins.we_n;
  if (code == 7) return;
  commands++;
  int bank = pins.ba & 3;
  bool all = (pins.a >> 10) & 1;
  std::string name = COMMAND_NAMES[code];

  // INITIALIZATION ORDER
  if (state_ == State::PowerUp) {
    if (!elapsed(power_from_, figures.power_up_us * 1000.0))
      fault(name + " " + std::to_string(double(now_ - power_from_) / 1e6) + " us after " +
            (restarts ? "CKE fell" : "SD_CLK started") + ", before the power-up wait ended");
    if (code != 2 || !all) fault(name + " as the first command, where the part needs PRECHARGE ALL");
    if (quiet_edges_ < (planted("cke-quiet") ? 20000u : 1u))
      fault(name + " with no INHIBIT or NOP registered under CKE high before it");
    cke_leads.push_back(now_ - cke_rose_);
  }
  if (now_ < quiet_until_) fault(name + " within " + quiet_reason_);
  if (any_refresh_ && !elapsed(last_refresh_, figures.trfc)) fault(name + " within tRFC");

  switch (code) {
    case 0: {  // MODE REGISTER SET
      mode_sets++;
      for (int b = 0; b < BANKS; b++) {
        if (open_row_[b] >= 0) fault("MRS with a row open");
        if (!elapsed(precharged_[b], figures.trp)) fault("MRS within tRP");
      }
      if (state_ != State::Refreshed && state_ != State::Ready) fault("MRS before two initialization refreshes");
      int length = pins.a & 7;
      if (length == 7) burst_ = COLUMNS;
      else if (length <= 3) burst_ = 1 << length;
      else fault("reserved burst length");
      if (((pins.a >> 3) & 1) && burst_ > 1) fault("interleaved bursts are not modelled");
      cas_latency_ = (pins.a >> 4) & 7;
      if (cas_latency_ != 2 && cas_latency_ != 3)
        fault("CAS latency " + std::to_string(cas_latency_) + " not supported");
      if ((pins.a >> 7) & 3) fault("operating mode other than standard");
      single_writes_ = (pins.a >> 9) & 1;
      if ((pins.a >> 10) & 3 || pins.ba) fault("reserved mode register bits set");
      if (state_ == State::Refreshed) {
        state_ = State::Ready;
        initializations++;
      }
      last_mode_ = now_;
      quiet_until_ = now_ + Time(figures.tmrd_cycles) * (period ? period : 8000) - 500;
      quiet_reason_ = "tMRD";
      return;
    }
    case 1: {  // AUTO REFRESH
      refreshes++;
      for (int b = 0; b < BANKS; b++) {
        if (open_row_[b] >= 0) fault("REF with a row open");
        if (!elapsed(precharged_[b], figures.trp)) fault("REF within tRP");
      }
      if (state_ == State::Precharged && ++init_refreshes_ >= 2) state_ = State::Refreshed;
      if (state_ == State::Ready && any_refresh_) {
        double gap = double(now_ - last_refresh_) / 1e6;
        if (gap > longest_refresh_gap_us) longest_refresh_gap_us = gap;
      }
      any_refresh_ = true;
      refresh_late_reported_ = false;
      last_refresh_ = now_;
      return;
    }
    case 2: {  // PRECHARGE
      precharges++;
      for (int b = 0; b < BANKS; b++) {
        if (!all && b != bank) continue;
        if (open_row_[b] >= 0) {
          if (!elapsed(activated_[b], figures.tras)) fault("PRE within tRAS of bank " + std::to_string(b));
          if (!elapsed(written_[b], figures.twr)) fault("PRE within tWR of bank " + std::to_string(b));
          precharged_[b] = now_;
        }
        open_row_[b] = -1;
      }
      if (write_left_ > 0 && (all || write_bank_ == bank)) write_left_ = 0;
      if (state_ == State::PowerUp && all) {
        state_ = State::Precharged;
        init_refreshes_ = 0;
        for (int b = 0; b < BANKS; b++) precharged_[b] = now_;
      }
      return;
    }
    case 3: {  // ACTIVATE
      activates++;
      if (state_ != State::Ready) fault("ACT before the mode register was set");
      if (open_row_[bank] >= 0) fault("ACT to bank " + std::to_string(bank) + " with a row open");
      if (!elapsed(precharged_[bank], figures.trp)) fault("ACT within tRP");
      if (any_activate_ && !elapsed(activated_[bank], figures.trc)) fault("ACT within tRC");
      if (any_activate_ && !elapsed(last_activate_, figures.trrd)) fault("ACT within tRRD");
      open_row_[bank] = pins.a & 0xFFF;
      activated_[bank] = now_;
      last_activate_ = now_;
      any_activate_ = true;
      long_open_reported_[bank] = false;
      return;
    }
    case 4:    // WRITE
    case 5: {  // READ
      if (state_ != State::Ready) fault(name + " before the mode register was set");
      if (open_row_[bank] < 0) {
        fault(name + " to bank " + std::to_string(bank) + " with no open row");
        return;
      }
      if (!elapsed(activated_[bank], figures.trcd)) fault(name + " within tRCD");
      uint32_t address = uint32_t(bank) << 21 | uint32_t(open_row_[bank]) << 9 | (pins.a & 0x1FF);
      if (!in_service_ && (address >= 8 || (code == 4 && read_since_init_))) start_service();
      if (code == 5) read_since_init_ = true;
      if (in_service_) (code == 4 ? service_writes : service_reads)++;
      uint64_t latency = uint64_t(cas_latency_ ? cas_latency_ : 3);
      while (!reads_.empty() && reads_.back().edge >= edges_ + (code == 5 ? latency - 1 : 0)) reads_.pop_back();
      write_left_ = 0;
      if (code == 4) {
        writes++;
        write_bank_ = bank;
        write_address_ = address;
        write_left_ = single_writes_ ? 1 : burst_;
        write_beat(pins);  // the first beat is taken with the command
      } else {
        reads++;
        if (pins.dqm) fault("masked reads are not modelled");
        uint32_t wrap = uint32_t(std::min(burst_, COLUMNS) - 1);
        for (int i = 0; i < burst_; i++)
          reads_.push_back({edges_ + latency - 1 + uint64_t(i), (address & ~wrap) | ((address + uint32_t(i)) & wrap)});
      }
      if (all) {
        // auto precharge after the burst, and after tWR for a write
        Time burst_time = Time(code == 4 && single_writes_ ? 1 : burst_) * (period ? period : 8000);
        precharged_[bank] = now_ + burst_time + (code == 4 ? Time(figures.twr * 1000) : 0);
        if (!elapsed(activated_[bank], figures.tras - double(burst_time) / 1000.0))
          fault(name + " with auto precharge within tRAS");
        open_row_[bank] = -1;
      }
      return;
    }
    case 6:  // BURST TERMINATE
      while (!reads_.empty() && reads_.back().edge >= edges_ + uint64_t(cas_latency_ ? cas_latency_ : 3) - 1)
        reads_.pop_back();
      write_left_ = 0;
      return;
  }
}
