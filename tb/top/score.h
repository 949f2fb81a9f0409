#pragma once

#include <array>
#include <map>
#include <set>
#include <vector>

#include "bridge.h"
#include "cases.h"

enum Outcome : uint32_t {
  DIGEST = 1,
  NOT_SELECTED = 2,
  FCS_ERROR = 4,
  ABORTED = 8,
  RUNT = 16,
  LOST = 32,         // never reached the core (link down, receive reset, flushed crossing)
  BRIDGE_DROP = 64,  // dropped whole by a full speed-bridge FIFO
};

// What a window of lost frames or a loss of records in flight stands for
enum class Cause : int { None = 0, CoreReset, TapReset, BridgeReset, LinkLoss };

// What became of a frame, as the analysis found it
enum class Fate : int {
  NoRecord = 0,   // no record was due
  Recorded,       // its record matched the model
  Wrong,          // its record differs from the model
  Dropped,        // its record was dropped at the record FIFO, as a drop record announced
  ResetLoss,      // its record was lost in flight to a reset
  Optional,       // it could give a record or not, and gave none
  Missing,        // its record never came
};

struct SentFrame {
  int tap = 0;
  int suite = -1;
  int index = -1;
  uint32_t length = 0;
  Time sfd = 0;
  Time end = NEVER;
  bool fcs_good = true;
  bool rx_error = false;
  bool cut = false;
  uint32_t cut_bytes = 0;
  bool cut_clean = false;  // RX_DV fell with no RX_ER
  bool slow = false;
  int launch = -1;
  int record = -1;  // index in the stream, after analysis
  Fate fate = Fate::NoRecord;
  Cause cause = Cause::None;  // of the loss, when it had one
  int record_flags = -1;
  int content = -1;  // bank content that its record matched
};

struct Range {
  uint64_t low = 0, high = 0;
  void add(uint64_t l, uint64_t h) { low += l; high += h; }
  bool holds(uint64_t v) const { return v >= low && v <= high; }
};

// Counter offsets in a tap block
enum Counter {
  FRAMES = 0, BYTES_LO, BYTES_HI, DIGESTED, NOT_SELECTED_COUNT, FCS_ERRORS, ABORTED_COUNT, RUNTS,
  PARSER_EXCEPTIONS, RECORDS_DROPPED, BRIDGE_DROPS, LINK_DOWN, COUNTERS
};

class Scoreboard {
 public:
  static constexpr int TAPS = 8;

  // Setup
  int add_suite(const Suite* suite, bool proof);
  int add_content(const std::string& bank_name);

  // Events from the models and the scenario
  uint64_t sent(const SentFrame& frame);
  SentFrame& frame(uint64_t id) { return frames_.at(id); }
  void record(const UpstreamRecord& record) { stream_.push_back(record); }
  void swap(int bank, int content, Time sent, Time confirmed);
  void core_reset(Time sent, Time confirmed);
  void bridge_reset(Time sent, Time confirmed);
  // Frames of a tap (or every tap, -1) with an SFD in [from, to] may also have these outcomes.
  void window(int tap, Time from, Time to, uint32_t outcomes, Cause cause = Cause::None);
  // Frames of a tap with an SFD in [from, to] have exactly these outcomes.
  void forced(int tap, Time from, Time to, uint32_t outcomes);
  void timebase_interval(uint32_t ticks, Time from);
  void expect_link_down(int tap, uint32_t low, uint32_t high) { link_down_[tap] = {low, high}; }

  // Checks at the end of a run; each returns the number of errors it found.
  int analyse();
  int check_counters(int tap, const std::vector<uint32_t>& values);

  // Views for the trace checks, valid after analyse()
  const std::vector<uint64_t>& tap_frames(int tap) const { return by_tap_[tap]; }
  const SentFrame& frame_at(uint64_t id) const { return frames_.at(id); }
  const Suite& suite_at(int suite) const { return *suites_.at(suite); }
  const UpstreamRecord& record_at(size_t index) const { return stream_.at(index); }
  const std::string& content_name(int content) const { return contents_.at(content); }
  std::vector<int> contents_of(const SentFrame& frame) const;  // bank contents the frame may have met
  uint32_t outcomes(const SentFrame& frame) const { return allowed(frame); }
  Cause loss_cause(const SentFrame& frame) const;  // of the first window that lets the frame be lost
  size_t frame_count() const { return frames_.size(); }
  size_t suite_count() const { return suites_.size(); }
  size_t content_count() const { return contents_.size(); }

  // Results
  uint64_t digest_records = 0, timebase_records = 0, drop_records = 0, pps_records = 0, matched = 0;
  uint64_t dropped_total = 0;
  std::array<uint64_t, TAPS> dropped_per_tap{};
  double residual_spread_ns = 0;
  int worst_launch_ticks = 0;
  int launches_checked = 0, groups_checked = 0;
  double ps_per_tick = 8000;
  double offset_ps = 0;
  int64_t ticks_at(Time t) const;  // timebase value at a simulation time, from the fit
  Time time_of(int64_t ticks) const;
  bool calibrated = false;

 private:
  struct Epoch {
    int bank;
    int content;  // -1: bank not valid
    Time from_low, from_high;
  };
  struct Window {
    int tap;
    Time from, to;
    uint32_t outcomes;
    bool forced;
    Cause cause;
  };
  struct Loss {
    Time sent, confirmed;
    Cause cause;
  };

  std::vector<int> epochs_for(const SentFrame& frame) const;
  uint32_t allowed(const SentFrame& frame) const;
  bool counted(const SentFrame& frame) const;  // inside the counter epoch
  const Expect& expect(const SentFrame& frame, int content) const;
  int64_t extend(uint32_t value);
  void fit_point(int64_t ticks, Time sfd);
  bool check_skip(const SentFrame& frame, Time next_arrival, int& credit, bool saturated, int& optional_skipped);

  std::vector<const Suite*> suites_;
  std::vector<bool> proof_;
  std::vector<std::string> contents_;
  std::vector<SentFrame> frames_;
  std::array<std::vector<uint64_t>, TAPS> by_tap_;
  std::vector<UpstreamRecord> stream_;
  std::vector<Epoch> epochs_{{0, -1, 0, 0}};
  std::vector<Window> windows_;
  std::vector<Loss> losses_;
  std::vector<Time> core_resets_;
  std::vector<std::pair<Time, uint32_t>> intervals_{{0, 0x01000000u}};
  Time counter_epoch_ = 0;
  std::array<std::pair<uint32_t, uint32_t>, TAPS> link_down_{};
  int64_t last_extended_ = 0;
  bool extended_any_ = false;
  // least squares on (ticks - tick_ref, sfd - time_ref)
  double n_ = 0, sx_ = 0, sy_ = 0, sxx_ = 0, sxy_ = 0;
  int64_t tick_ref_ = 0;
  Time time_ref_ = 0;
};
