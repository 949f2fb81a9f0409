#pragma once

#include <array>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "sim.h"

// Assumed figures of a 143 MHz class SDR SDRAM, as the controller parameters and
// the SDRAM budget take them. Times in ns unless the name says otherwise.
struct SdramFigures {
  double trcd = 20, trp = 20, trc = 70, tras = 42, twr = 15, trrd = 14, trfc = 70;
  double tras_max_us = 120;
  int tmrd_cycles = 2;
  double trefi_us = 7.8;
  double power_up_us = 100;
  double tck_min_cl2 = 10, tck_min_cl3 = 7;
  double tlz = 1.0, thz = 5.4;  // read data drive, from the launch edge and past the next edge
};

// SDR SDRAM of 4 banks, 4096 rows and 512 columns of 32 bits, clocked by SD_CLK.
//
// Each DQ bit of read data is driven only inside its own window, and random bits are
// driven around it. The windows of the 32 bits are spread by a skew, and their common
// part, the eye, opens a run-set delay after the SD_CLK edge that launches the data.
// The delay covers the round trip of the SDRAM budget at both corners, so a read clock
// at one fixed phase cannot capture every run, and a trained one can. Once training
// is over every window drifts slowly, by up to the budget's drift allowance.
class Sdram : public Agent {
 public:
  static constexpr int BANKS = 4, ROWS = 4096, COLUMNS = 512;
  static constexpr uint32_t WORDS = BANKS * ROWS * COLUMNS;

  // Window of one bit at the capture cells: tCK + tOH - tAC = 5.3 ns less the budget's
  // losses that every bit shares (SD_CLK launch spread 0.526 and jitter 0.1 per side,
  // IDDRX1F setup 0.305 and hold 0.197), which the simulated cells and clocks do not
  // have. The bit-to-bit terms (trace mismatch 0.1, I/O path spread 0.339 and read
  // clock skew 0.2 per side) bound the skew across the bus, and the eye is what the
  // windows share at that skew.
  static constexpr Time BIT_WINDOW = 3546;
  static constexpr Time SKEW_BOUND = 1278;
  static constexpr Time EYE = BIT_WINDOW - SKEW_BOUND;
  static constexpr Time DRIFT_LIMIT = 300;   // the budget's drift after training
  static constexpr double DRIFT_SLEW = 2.0;  // ps per us
  // Launch edge to the eye: device delay (SD_CLK launch 2.936 ns plus input path
  // 1.570 ns slow, 0.6 of that fast), traces both ways 0.6 to 1.5 ns, tAC 5.4 ns and
  // the setup-side loss 1.570 ns.
  static constexpr Time DELAY_LOW = 10274, DELAY_HIGH = 12976;
  static constexpr Time PHASE_STEP = 250;  // one eighth of the 2 ns VCO period

  Sdram(Sim& sim, Time read_delay);
  void fire(Time now) override;

  void set_read_delay(Time delay);
  Time read_delay() const { return delay_; }
  // Spreads the bit windows over skew, with one bit at each end and the rest placed
  // by seed. The eye keeps its opening at the read delay.
  void set_skew(Time skew, uint64_t seed);
  Time skew() const { return skew_; }
  Time eye() const { return skew_ < BIT_WINDOW ? BIT_WINDOW - skew_ : 0; }
  // Read clock phases (0 to 31) that sample inside the eye, for a read clock that
  // lags clk_time by phase x PHASE_STEP, or leads it when lag is false. Drift is
  // left out, so these are the phases that training sees.
  std::array<bool, 32> passing_phases(bool lag) const;
  // Middle of the eye in steps of the read clock phase, 0 to 32, on the same terms.
  double eye_middle(bool lag) const;

  // DRIFT
  // After every training the windows swing between -limit and +limit at slew ps/us.
  // steer_drift moves them to one offset and holds them there instead.
  void set_drift(Time limit, double slew);
  void steer_drift(double target);
  double drift();
  bool drift_held() { return !swing_ && in_service_ && drift() == drift_target_; }
  bool in_service() const { return in_service_; }  // training is over
  double drift_low = 0, drift_high = 0;             // at the reads since training
  uint64_t service_reads = 0, service_writes = 0;   // since training

  bool ready() const { return state_ == State::Ready; }
  int cas_latency() const { return cas_latency_; }
  uint32_t word(uint32_t physical) const { return memory_[physical]; }
  // The word at a controller address, {row, bank, column}.
  uint32_t word_at(uint32_t address) const {
    return memory_[(address >> 9 & 3) << 21 | (address >> 11) << 9 | (address & 0x1FF)];
  }

  SdramFigures figures;
  uint64_t commands = 0, activates = 0, precharges = 0, reads = 0, writes = 0, refreshes = 0, mode_sets = 0;
  uint64_t initializations = 0, restarts = 0, faults = 0;
  double longest_refresh_gap_us = 0;  // in service, restarts excluded
  std::vector<Time> cke_leads;         // CKE rise to the first command, for each initialization
  Time period = 0;

 private:
  enum class State { Off, PowerUp, Precharged, Refreshed, Ready };
  struct Pins {
    bool clk = false, cke = false, cs_n = true, ras_n = true, cas_n = true, we_n = true;
    uint16_t a = 0;
    uint8_t ba = 0, dqm = 0xF;
    uint32_t dq = 0, dq_enable = 0;
  };
  struct Beat {
    uint64_t edge;  // launch edge
    uint32_t address;
  };
  struct Change {
    uint32_t mask, value;
    bool open;
  };

  void watch();
  bool resolve();
  void edge(const Pins& pins);
  void command(const Pins& pins);
  void write_beat(const Pins& pins);
  void launch(Time now);
  void fault(const std::string& text);
  bool elapsed(Time since, double figure_ns) const {
    return double(int64_t(now_) - int64_t(since)) + 0.5 >= figure_ns * 1000.0;
  }
  uint32_t garbage();
  void start_service();

  Sim& sim_;
  Time delay_;
  Time skew_ = SKEW_BOUND;
  std::array<Time, 32> lateness_{};  // 0 to skew_
  Pins before_;
  Time now_ = 0, last_edge_ = 0;
  uint64_t edges_ = 0;

  // MODE AND STATE
  State state_ = State::Off;
  // The power-up wait runs from a stable clock, and CKE may rise during it. After a
  // restart it runs from the restart, which the controller is documented to repeat.
  Time power_from_ = 0, cke_rose_ = 0;
  uint64_t quiet_edges_ = 0;  // INHIBIT or NOP edges with CKE high since the restart
  int init_refreshes_ = 0;
  int cas_latency_ = 0, burst_ = 1;
  bool single_writes_ = false;
  Time quiet_until_ = 0;
  std::string quiet_reason_;

  // BANKS
  std::array<int, BANKS> open_row_;
  std::array<Time, BANKS> activated_{}, precharged_{}, written_{};
  std::array<bool, BANKS> long_open_reported_{};
  Time last_activate_ = 0, last_refresh_ = 0, last_mode_ = 0;
  bool any_activate_ = false, any_refresh_ = false, refresh_late_reported_ = false;

  // DATA
  std::vector<uint32_t> memory_;
  std::deque<Beat> reads_;
  int write_left_ = 0;
  uint32_t write_address_ = 0;
  int write_bank_ = 0;
  uint64_t undriven_edge_ = 0;
  std::multimap<Time, Change> changes_;
  std::deque<std::pair<Time, Time>> owned_;  // the SDRAM drives DQ
  bool owned_open_ = false;
  uint32_t value_ = 0;
  uint64_t noise_ = 0x9E3779B97F4A7C15ull;

  // TRAINING AND DRIFT
  // Training writes its pattern to words 0 to 7 and then only reads them, so any
  // other access ends it.
  bool in_service_ = false, read_since_init_ = false;
  Time drift_limit_ = DRIFT_LIMIT;
  double drift_slew_ = DRIFT_SLEW;
  bool swing_ = true;
  double drift_ = 0, drift_target_ = 0;
  Time drift_time_ = 0;
};
