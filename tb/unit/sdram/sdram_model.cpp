#include "sdram_model.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>

bool SdramFigures::parse(const char* argument) {
  struct Option {
    const char* name;
    double* real;
    int* whole;
  };
  const Option options[] = {
      {"+trcd=", &trcd_ns, nullptr},         {"+trp=", &trp_ns, nullptr},
      {"+trc=", &trc_ns, nullptr},           {"+tras=", &tras_ns, nullptr},
      {"+tras_max=", &tras_max_us, nullptr}, {"+twr=", &twr_ns, nullptr},
      {"+trrd=", &trrd_ns, nullptr},         {"+trfc=", &trfc_ns, nullptr},
      {"+tmrd=", nullptr, &tmrd_cycles},     {"+cl=", nullptr, &cas_latency},
      {"+tck_min=", &tck_min_ns, nullptr},   {"+trefi=", &trefi_us, nullptr},
      {"+window_refreshes=", nullptr, &window_refreshes},
      {"+window=", &window_ms, nullptr},     {"+power_up=", &power_up_us, nullptr},
      {"+tac=", &tac_ns, nullptr},           {"+toh=", &toh_ns, nullptr},
      {"+tlz=", &tlz_ns, nullptr},           {"+thz=", &thz_ns, nullptr},
      {"+delay=", &delay_ps, nullptr},       {"+spread=", &spread_ns, nullptr},
      {"+skew=", &skew_ns, nullptr},
      {"+release=", &image_release_ns, nullptr},
  };
  for (const Option& option : options) {
    size_t length = std::strlen(option.name);
    if (std::strncmp(argument, option.name, length)) continue;
    if (option.real) *option.real = std::atof(argument + length);
    else *option.whole = std::atoi(argument + length);
    return true;
  }
  return false;
}

// MODEL

SdramModel::SdramModel(const SdramFigures& figures, uint64_t period_ps)
    : f_(figures), period_ps_(period_ps), memory_(WORDS) {
  for (int b = 0; b < BANKS; b++) {
    open_row_[b] = -1;
    last_activate_[b] = last_precharge_[b] = last_write_[b] = 0;
    long_open_reported_[b] = false;
  }
  for (uint32_t i = 0; i < WORDS; i++) memory_[i] = i * 0x9E3779B1u ^ 0xA5A5A5A5u;
  if (double(period_ps) / 1000.0 < f_.tck_min_ns)
    fault("clock period is below the minimum for the CAS latency");
}

void SdramModel::fault(const std::string& text) {
  errors++;
  if (errors <= 20)
    std::fprintf(stderr, "sdram model: %.3f us: %s\n", double(now_) / 1e6, text.c_str());
}

bool SdramModel::elapsed(uint64_t since_ps, double figure_ns) const {
  return double(now_ - since_ps) >= figure_ns * 1000.0 - 0.5;
}

void SdramModel::edge(const SdramPins& pins, uint64_t now_ps) {
  now_ = now_ps;
  edges++;

  // CLOCK ENABLE
  if (!pins.cke) {
    state_ = POWERED_DOWN;
    return;
  }
  if (state_ == POWERED_DOWN) {
    state_ = POWER_UP;
    cke_high_at_ = now_;
    refresh_epoch_ = false;
    init_refreshes_ = 0;
  }

  // REFRESH COVERAGE
  if (refresh_epoch_ && !late_reported_ && since_ns(last_refresh_) > f_.trefi_us * 1000.0 + 0.5) {
    fault("no refresh within tREFI");
    late_reported_ = true;
  }
  if (refresh_times_.size() >= size_t(f_.window_refreshes) &&
      since_ns(refresh_times_.front()) > f_.window_ms * 1e6 + 0.5) {
    fault("fewer refreshes than the part needs in one retention window");
    refresh_times_.clear();
  }
  for (int b = 0; b < BANKS; b++) {
    if (open_row_[b] >= 0 && !long_open_reported_[b] && since_ns(last_activate_[b]) > f_.tras_max_us * 1000.0) {
      fault("row open longer than tRAS max in bank " + std::to_string(b));
      long_open_reported_[b] = true;
    }
  }

  if (!pins.cs_n) command(pins);
}

void SdramModel::command(const SdramPins& pins) {
  int code = pins.ras_n << 2 | pins.cas_n << 1 | pins.we_n;
  if (code == 7) return;  // NOP
  int bank = pins.ba & 3;
  bool all = (pins.a >> 10) & 1;
  static const char* const NAMES[] = {"MRS", "REF", "PRE", "ACT", "WRITE", "READ", "BST", "NOP"};
  std::string name = NAMES[code];

  if (state_ == POWER_UP) {
    if (!elapsed(cke_high_at_, f_.power_up_us * 1000.0)) fault(name + " before the power-up wait ended");
    if (code != 2 || !all) fault(name + " as the first command, where the part needs PRECHARGE ALL");
  }
  if (now_ < quiet_until_) fault(name + " within " + quiet_reason_);

  switch (code) {
    case 0: {  // MODE REGISTER SET
      mode_sets++;
      for (int b = 0; b < BANKS; b++) {
        if (open_row_[b] >= 0) fault("MRS with a row open");
        if (!elapsed(last_precharge_[b], f_.trp_ns)) fault("MRS within tRP");
      }
      if (state_ != REFRESHED && state_ != READY) fault("MRS before the two init refreshes");
      if ((pins.a & 7) != 0) fault("burst length other than one is not modelled");
      if ((pins.a >> 3) & 1) fault("interleaved burst is not modelled");
      if (((pins.a >> 4) & 7) != f_.cas_latency) fault("mode sets a CAS latency the part is not run at");
      if (((pins.a >> 7) & 3) != 0 || ((pins.a >> 10) & 3) != 0) fault("reserved mode bits set");
      if (state_ == REFRESHED) {
        state_ = READY;
        initializations++;
      }
      quiet_until_ = now_ + uint64_t(f_.tmrd_cycles) * period_ps_;
      quiet_reason_ = "tMRD";
      break;
    }
    case 1: {  // AUTO REFRESH
      refreshes++;
      for (int b = 0; b < BANKS; b++) {
        if (open_row_[b] >= 0) fault("REF with a row open");
        if (!elapsed(last_precharge_[b], f_.trp_ns)) fault("REF within tRP");
      }
      if (state_ == POWER_UP) break;
      if (state_ == PRECHARGED && ++init_refreshes_ >= 2) state_ = REFRESHED;
      if (refresh_epoch_) {
        double interval = since_ns(last_refresh_) / 1000.0;
        if (interval > longest_refresh_interval_us) longest_refresh_interval_us = interval;
      }
      refresh_epoch_ = true;
      late_reported_ = false;
      last_refresh_ = now_;
      refresh_times_.push_back(now_);
      while (refresh_times_.size() > size_t(f_.window_refreshes)) refresh_times_.pop_front();
      quiet_until_ = now_ + uint64_t(f_.trfc_ns * 1000.0 + 0.5);
      quiet_reason_ = "tRFC";
      break;
    }
    case 2: {  // PRECHARGE
      precharges++;
      for (int b = 0; b < BANKS; b++) {
        if (!all && b != bank) continue;
        if (open_row_[b] >= 0) {
          if (!elapsed(last_activate_[b], f_.tras_ns)) fault("PRE within tRAS");
          if (!elapsed(last_write_[b], f_.twr_ns)) fault("PRE within tWR");
        }
        open_row_[b] = -1;
        last_precharge_[b] = now_;
      }
      if (state_ == POWER_UP) {
        state_ = PRECHARGED;
        init_refreshes_ = 0;
      }
      break;
    }
    case 3: {  // ACTIVATE
      activates++;
      if (state_ != READY) fault("ACT before the mode register was set");
      if (open_row_[bank] >= 0) fault("ACT to a bank with a row open");
      if (!elapsed(last_precharge_[bank], f_.trp_ns)) fault("ACT within tRP");
      if (activates > 1 && !elapsed(last_activate_[bank], f_.trc_ns)) fault("ACT within tRC");
      if (activates > 1 && !elapsed(last_activate_any_, f_.trrd_ns)) fault("ACT within tRRD");
      if (refreshes > 0 && !elapsed(last_refresh_, f_.trfc_ns)) fault("ACT within tRFC");
      open_row_[bank] = pins.a & 0xFFF;
      last_activate_[bank] = now_;
      last_activate_any_ = now_;
      long_open_reported_[bank] = false;
      break;
    }
    case 4:    // WRITE
    case 5: {  // READ
      if (state_ != READY) fault(name + " before the mode register was set");
      if (open_row_[bank] < 0) {
        fault(name + " to a bank with no open row");
        break;
      }
      if (!elapsed(last_activate_[bank], f_.trcd_ns)) fault(name + " within tRCD");
      if (all) fault("auto precharge is not modelled");
      uint32_t physical = uint32_t(bank) << 21 | uint32_t(open_row_[bank]) << 9 | (pins.a & 0x1FF);
      if (code == 4) {
        uint32_t mask = 0;
        for (int b = 0; b < 4; b++)
          if (!((pins.dqm >> b) & 1)) mask |= 0xFFu << (8 * b);
        if (mask && !pins.dq_driven) fault("write data not driven");
        uint32_t data = pins.dq;
        if (writes == corrupt_at_) data ^= 0x00010000u;
        memory_[physical] = (memory_[physical] & ~mask) | (data & mask);
        last_write_[bank] = now_;
        writes++;
      } else {
        reads++;
        if (pins.dqm) fault("masked reads are not modelled");
        reads_out.push_back({now_, physical, memory_[physical]});
      }
      break;
    }
    default:
      fault("burst terminate is not used by this part's controller");
  }
}

void SdramModel::finish(uint64_t now_ps) {
  now_ = now_ps;
  if (refresh_epoch_ && since_ns(last_refresh_) > f_.trefi_us * 1000.0 + 0.5 && !late_reported_)
    fault("no refresh within tREFI at the end of the run");
}

// DQ BUS

void DqBus::set_skew(unsigned seed) {
  std::mt19937 random(seed);
  std::uniform_real_distribution<double> place(-0.5, 0.5);
  for (double& offset : offset_ps_) offset = place(random) * f_.skew_ns * 1000.0;
  int early = int(random() % 32), late = int((early + 1 + random() % 31) % 32);
  offset_ps_[early] = -f_.skew_ns * 500.0;
  offset_ps_[late] = f_.skew_ns * 500.0;
}

void DqBus::take_reads() {
  while (!model_.reads_out.empty()) {
    SdramRead read = model_.reads_out.front();
    model_.reads_out.pop_front();
    double base = double(read.edge_ps) + f_.delay_ps + double(f_.cas_latency - 1) * double(period_ps_);
    double last = base + double(period_ps_);
    Window window;
    window.drive_from = uint64_t(base + f_.tlz_ns * 1000.0);
    window.valid_from = base + (f_.tac_ns + f_.spread_ns + f_.capture_setup_ns) * 1000.0;
    window.valid_to = last + (f_.toh_ns - f_.spread_ns - f_.capture_hold_ns) * 1000.0;
    window.drive_to = uint64_t(last + f_.thz_ns * 1000.0);
    window.word = read.word;
    windows_.push_back(window);
  }
}

void DqBus::update(uint64_t now) {
  while (!windows_.empty() && windows_.front().drive_to <= now) windows_.pop_front();
  bool drive = false;
  uint32_t valid = 0, word = 0;
  for (const Window& window : windows_) {
    if (window.drive_from <= now && now < window.drive_to) drive = true;
    for (int bit = 0; bit < 32; bit++) {
      if (bit_from(window, bit) <= now && now < bit_to(window, bit)) {
        valid |= 1u << bit;
        word = (word & ~(1u << bit)) | (window.word & (1u << bit));
      }
    }
  }
  if (drive && !driving && (image_drive_ || now < image_release_)) {
    contentions++;
    model_.fault("SDRAM drives DQ while the image still drives it");
  }
  if (drive) {
    noise_ ^= noise_ << 13;
    noise_ ^= noise_ >> 17;
    noise_ ^= noise_ << 5;
    value = (noise_ & ~valid) | (word & valid);
  }
  driving = drive;
}

uint64_t DqBus::next_change(uint64_t now) const {
  uint64_t next = UINT64_MAX;
  for (const Window& window : windows_) {
    for (uint64_t t : {window.drive_from, window.drive_to})
      if (t > now && t < next) next = t;
    for (int bit = 0; bit < 32; bit++)
      for (uint64_t t : {bit_from(window, bit), bit_to(window, bit)})
        if (t > now && t < next) next = t;
  }
  return next;
}

void DqBus::image(bool drive, uint64_t now) {
  if (drive && !image_drive_ && driving) {
    contentions++;
    model_.fault("image drives DQ while the SDRAM owns it");
  }
  if (!drive && image_drive_) image_release_ = now + uint64_t(f_.image_release_ns * 1000.0);
  image_drive_ = drive;
}
