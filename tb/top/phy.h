#pragma once

#include <deque>
#include <functional>

#include "cases.h"
#include "sim.h"

// PHY CLOCK
// The offset and the drift of every PHY clock stay within 100 ppm, and each edge has up to
// 40 ps of jitter, so two SFDs can move by 80 ps against each other.
constexpr double PHY_CLOCK_PPM = 100;
constexpr double PHY_DRIFT_PPM_PER_US = 0.5;
constexpr double PHY_EDGE_JITTER_PS = 40;

struct TxFrame {
  const Frame* frame = nullptr;
  int suite = -1;
  int index = -1;
  Time not_before = 0;  // the preamble starts at the first byte slot at or after this time
  int error_at = -1;    // RX_ER on bytes [error_at, error_at + error_bytes)
  int error_bytes = 0;
  int launch = -1;      // frames of one launch reach the pins together
  int gap = 12;         // idle bytes after the frame, at least 8 at 1000 Mb/s and 12 at 100 Mb/s
  int preamble = 8;     // preamble bytes with the SFD, 1 to 8
  int preamble_error = -1;  // RX_ER on this preamble byte, 0 the first, preamble - 1 the SFD
};

struct SentInfo {
  int tap;
  const TxFrame* tx;
  Time sfd;
  bool slow;  // sent at 100 Mb/s timing
  int gap;    // idle bytes ahead of the preamble
};

// RGMII PHY with its internal receive clock delay, so data changes half way between RXC edges
class Phy : public Agent {
 public:
  Phy(Sim& sim, int tap, uint64_t seed);

  void fire(Time now) override;

  // traffic, queued or asked for when the line is free
  std::deque<TxFrame> queue;
  std::function<bool(TxFrame&)> source;
  std::function<uint64_t(const SentInfo&)> on_sfd;                     // returns the frame id
  std::function<void(uint64_t id, uint32_t bytes, bool clean, Time when)> on_cut;  // frame ended early
  std::function<void(uint64_t id, Time when)> on_end;

  // Each line event waits for the condition it names, then acts once.
  void stop_clock(Time after, int at_byte, Time duration);  // stop inside a frame, at or past at_byte
  // link down with RXC running, by RX_ER then RX_DV low, or by RX_DV low alone
  void drop_link(Time after, int at_byte, Time duration, bool error_tail = true);
  void set_speed(bool gigabit, Time after);                 // switch in an inter-frame gap
  void keep_down(bool down) { held_down_ = down; }          // no clock at all

  bool idle() const { return line_ == Line::Idle && queue.empty(); }
  bool clock_running() const { return running_; }
  bool gigabit() const { return gigabit_; }
  bool stop_done() const { return stop_.state == Event::Done; }
  bool drop_done() const { return drop_.state == Event::Done; }
  bool speed_done() const { return speed_.state == Event::Done; }
  Time stop_time() const { return stop_.when; }
  Time restart_time() const { return restart_at_; }
  Time drop_time() const { return drop_.when; }
  Time speed_time() const { return speed_.when; }

  DriftClock clock;
  int tap;
  uint64_t frames_started = 0;

 private:
  enum class Kind { DataRise, Rise, DataFall, Fall, PulseHigh, PulseLow, Poll, Restart };
  enum class Line { Idle, Preamble, Data, ErrorTail, Down };
  struct Symbol {
    uint8_t byte = 0;
    bool valid = false;
    bool error = false;
  };
  struct Pending {
    Time t;
    Kind kind;
  };
  struct Event {
    enum State { Off, Armed, Done } state = Off;
    Time after = 0;
    int at_byte = 0;
    Time duration = 0;
    Time when = 0;
  };

  void plan_cycle(Time last_fall);
  void plan_stop(Time last_fall);
  Symbol next_byte(Time rise);
  Symbol next_symbol(Time rise);
  void set_pins(uint8_t nibble, bool control);
  void set_clock(bool level);
  void finish_frame(Time when);

  Sim& sim_;
  std::deque<Pending> events_;
  std::mt19937_64 rng_;
  bool running_ = false;
  bool held_down_ = false;
  bool gigabit_ = true;
  bool stop_now_ = false;
  Time restart_at_ = 0;
  Time next_rise_ = 0;

  Line line_ = Line::Idle;
  int idle_bytes_ = 0;
  int idle_needed_ = 64;
  int gap_before_ = 0;
  int position_ = 0;
  int tail_ = 0;
  Time down_until_ = 0;
  TxFrame current_;
  uint64_t current_id_ = 0;
  bool in_frame_ = false;
  Symbol symbol_;
  Symbol slow_byte_;
  bool high_nibble_ = false;  // 100 Mb/s: the next nibble is bits 7:4 of symbol_

  Event stop_, drop_, speed_;
  bool drop_tail_ = true;
};
