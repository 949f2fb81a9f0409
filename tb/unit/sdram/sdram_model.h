#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

// Pins of the SDR SDRAM as they stand at a rising edge of SD_CLK.
struct SdramPins {
  bool cke = false, cs_n = true, ras_n = true, cas_n = true, we_n = true;
  uint16_t a = 0;
  uint8_t ba = 0, dqm = 0xF;
  uint32_t dq = 0;
  bool dq_driven = false;
};

// Assumed figures of the 8M x 32 SDR SDRAM, a 143 MHz class part at CAS
// latency 3, and of the read path of the timing budget. Every one can be
// changed from the command line, which is how each check is shown to fail.
struct SdramFigures {
  double trcd_ns = 20.0;
  double trp_ns = 20.0;
  double trc_ns = 70.0;
  double tras_ns = 42.0;
  double tras_max_us = 120.0;  // a time reset can leave a row open through the power-up wait
  double twr_ns = 15.0;
  double trrd_ns = 14.0;
  double trfc_ns = 70.0;
  int tmrd_cycles = 2;
  int cas_latency = 3;
  double tck_min_ns = 7.0;  // at CAS latency 3
  double trefi_us = 7.8;    // the controller's interval
  int window_refreshes = 4096;
  double window_ms = 64.0;
  double power_up_us = 100.0;

  // READ DATA AT THE IMAGE PINS
  // A READ at edge c drives DQ from c + (CL-1) tCK + tLZ to c + CL tCK + tHZ
  // and holds the word from c + (CL-1) tCK + tAC to c + CL tCK + tOH, all
  // moved by the round trip delay. Each bit is shown only where an IDDRX1F
  // edge takes it with the spreads of the trained budget, and garbage
  // elsewhere. The spread is common to all bits, and the skew places each
  // bit's window within a span of skew_ns, so the bus eye is the window of
  // one bit less the skew.
  double tac_ns = 5.4;
  double toh_ns = 2.7;
  double tlz_ns = 1.0;
  double thz_ns = 5.4;
  double delay_ps = 4650.0;     // SD_CLK launch, both flights and the input path
  double spread_ns = 0.626;     // SD_CLK launch and jitter, per side
  double skew_ns = 1.278;       // trace mismatch, I/O cell path and read clock skew across the bus
  double capture_setup_ns = 0.305;
  double capture_hold_ns = 0.197;
  double image_release_ns = 4.0;  // image driver still on after its enable falls

  bool parse(const char* argument);
};

struct SdramRead {
  uint64_t edge_ps;     // SD_CLK edge of the READ
  uint32_t physical;
  uint32_t word;
};

class SdramModel {
 public:
  static constexpr int BANKS = 4, ROWS = 4096, COLUMNS = 512;
  static constexpr uint32_t WORDS = BANKS * ROWS * COLUMNS;

  SdramModel(const SdramFigures& figures, uint64_t period_ps);

  // Called at every rising edge of SD_CLK.
  void edge(const SdramPins& pins, uint64_t now_ps);
  // The end of the run, for checks that need a whole interval.
  void finish(uint64_t now_ps);
  void fault(const std::string& text);

  std::deque<SdramRead> reads_out;  // taken by the DQ bus model
  uint32_t word(uint32_t physical) const { return memory_[physical]; }
  void corrupt_write(uint64_t index) { corrupt_at_ = index; }

  uint64_t errors = 0;
  uint64_t edges = 0, activates = 0, precharges = 0, refreshes = 0, reads = 0, writes = 0, mode_sets = 0;
  uint64_t initializations = 0;
  double longest_refresh_interval_us = 0.0;

 private:
  enum State { POWERED_DOWN, POWER_UP, PRECHARGED, REFRESHED, READY };

  void command(const SdramPins& pins);
  bool elapsed(uint64_t since_ps, double figure_ns) const;
  double since_ns(uint64_t then_ps) const { return double(now_ - then_ps) / 1000.0; }

  SdramFigures f_;
  uint64_t period_ps_;
  uint64_t now_ = 0;
  State state_ = POWERED_DOWN;
  int init_refreshes_ = 0;
  uint64_t cke_high_at_ = 0;
  bool refresh_epoch_ = false;
  uint64_t last_refresh_ = 0;
  bool late_reported_ = false;
  std::deque<uint64_t> refresh_times_;
  uint64_t quiet_until_ = 0;
  std::string quiet_reason_;
  int open_row_[BANKS];
  uint64_t last_activate_[BANKS], last_precharge_[BANKS], last_write_[BANKS];
  bool long_open_reported_[BANKS];
  uint64_t last_activate_any_ = 0;
  std::vector<uint32_t> memory_;
  uint64_t corrupt_at_ = UINT64_MAX;
};

// The DQ bus between the image and the SDRAM: the SDRAM drive windows of
// the reads, the word or garbage on the bus, and contention with the image.
class DqBus {
 public:
  DqBus(SdramModel& model, const SdramFigures& figures, uint64_t period_ps)
      : model_(model), f_(figures), period_ps_(period_ps) {}

  void set_delay(double delay_ps) { f_.delay_ps = delay_ps; }
  double delay() const { return f_.delay_ps; }
  // Places the bit windows across the skew, one bit at each end.
  void set_skew(unsigned seed);
  double offset(int bit) const { return offset_ps_[bit]; }
  // Takes the reads of the last SD_CLK edge.
  void take_reads();
  // The bus at time now, and the next time at which it changes.
  void update(uint64_t now);
  uint64_t next_change(uint64_t now) const;
  // The image drive enable as it stands at time now.
  void image(bool drive, uint64_t now);
  void clear() { windows_.clear(); }

  bool driving = false;
  uint32_t value = 0;
  uint64_t contentions = 0;

 private:
  struct Window {
    uint64_t drive_from, drive_to;
    double valid_from, valid_to;  // of a bit at offset 0
    uint32_t word;
  };
  uint64_t bit_from(const Window& window, int bit) const { return uint64_t(window.valid_from + offset_ps_[bit]); }
  uint64_t bit_to(const Window& window, int bit) const { return uint64_t(window.valid_to + offset_ps_[bit]); }

  SdramModel& model_;
  SdramFigures f_;
  uint64_t period_ps_;
  std::deque<Window> windows_;
  bool image_drive_ = false;
  uint64_t image_release_ = 0;
  uint32_t noise_ = 0x2545F491u;
  double offset_ps_[32] = {};  // -skew/2 to +skew/2
};
