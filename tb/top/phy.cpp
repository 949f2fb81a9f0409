#include "phy.h"

namespace {
constexpr double GIGABIT_PERIOD = 8000.0;
constexpr double FAST_PERIOD = 40000.0;
constexpr uint8_t STATUS_1000 = 0xD;  // in-band status: link up, 1000 Mb/s, full duplex
constexpr uint8_t STATUS_100 = 0xB;
constexpr uint8_t STATUS_DOWN = 0x0;
}  // namespace

Phy::Phy(Sim& sim, int tap_number, uint64_t seed)
    : clock(GIGABIT_PERIOD, seed), tap(tap_number), sim_(sim), rng_(seed ^ 0x9e3779b97f4a7c15ull) {
  std::uniform_real_distribution<double> offset(-PHY_CLOCK_PPM, PHY_CLOCK_PPM);
  clock.set_offset(offset(rng_));
  clock.set_drift(PHY_CLOCK_PPM, PHY_DRIFT_PPM_PER_US);
  clock.set_jitter(PHY_EDGE_JITTER_PS);
  events_.push_back({100 * NS, Kind::Poll});
  next = events_.front().t;
}

void Phy::set_pins(uint8_t nibble, bool control) {
  Vipd_top* top = sim_.top();
  int shift = 4 * tap;
  top->TAP_RXD = (top->TAP_RXD & ~(0xFu << shift)) | (uint32_t(nibble & 0xF) << shift);
  top->TAP_RX_CTL = (top->TAP_RX_CTL & ~(1u << tap)) | (uint32_t(control) << tap);
}

void Phy::set_clock(bool level) {
  Vipd_top* top = sim_.top();
  top->TAP_RXC = (top->TAP_RXC & ~(1u << tap)) | (uint32_t(level) << tap);
}

void Phy::stop_clock(Time after, int at_byte, Time duration) {
  stop_ = Event{Event::Armed, after, at_byte, duration, 0};
}

void Phy::drop_link(Time after, int at_byte, Time duration, bool error_tail) {
  drop_ = Event{Event::Armed, after, at_byte, duration, 0};
  drop_tail_ = error_tail;
}

void Phy::set_speed(bool gigabit, Time after) {
  speed_ = Event{Event::Armed, after, gigabit ? 1 : 0, 0, 0};
}

// CLOCK PLAN
void Phy::plan_cycle(Time last_fall) {
  if (stop_now_) {
    plan_stop(last_fall);
    return;
  }
  if (speed_.state == Event::Armed && last_fall >= speed_.after && line_ == Line::Idle) {
    gigabit_ = speed_.at_byte != 0;
    clock.set_period(gigabit_ ? GIGABIT_PERIOD : FAST_PERIOD);
    clock.restart(last_fall);
    speed_.state = Event::Done;
    speed_.when = last_fall;
    idle_bytes_ = 0;
    idle_needed_ = gigabit_ ? 200 : 150;  // settle on idle before traffic
  }
  Time rise = clock.edge();
  Time fall = clock.edge();
  events_.push_back({(last_fall + rise) / 2, Kind::DataRise});
  events_.push_back({rise, Kind::Rise});
  events_.push_back({(rise + fall) / 2, Kind::DataFall});
  events_.push_back({fall, Kind::Fall});
  next_rise_ = rise;
}

// CLOCK STOP WITH RUNT PULSES
void Phy::plan_stop(Time last_fall) {
  stop_now_ = false;
  running_ = false;
  stop_.state = Event::Done;
  stop_.when = last_fall;
  events_.push_back({last_fall + 1500, Kind::PulseHigh});
  events_.push_back({last_fall + 2300, Kind::PulseLow});
  Time back = last_fall + stop_.duration;
  events_.push_back({back, Kind::PulseHigh});
  events_.push_back({back + 700, Kind::PulseLow});
  events_.push_back({back + 4100, Kind::PulseHigh});
  events_.push_back({back + 5000, Kind::PulseLow});
  events_.push_back({back + 20 * NS, Kind::Restart});
  restart_at_ = back;
}

// LINE
void Phy::finish_frame(Time when) {
  if (in_frame_ && on_end) on_end(current_id_, when);
  in_frame_ = false;
  line_ = Line::Idle;
  idle_bytes_ = 0;
  idle_needed_ = std::max(gigabit_ ? 8 : 12, current_.gap);
  if (gigabit_ && planted("burst-gap")) idle_needed_ = std::max(12, current_.gap);
}

Phy::Symbol Phy::next_byte(Time rise) {
  Symbol s;
  uint8_t status = gigabit_ ? STATUS_1000 : STATUS_100;
  switch (line_) {
    case Line::Down:
      if (rise >= down_until_) {
        line_ = Line::Idle;
        idle_bytes_ = 0;
        idle_needed_ = 200;
      }
      s.byte = uint8_t(STATUS_DOWN * 0x11);
      return s;

    case Line::Idle:
      idle_bytes_++;
      if (idle_bytes_ > idle_needed_) {
        if (queue.empty() && source) {
          TxFrame next_frame;
          if (source(next_frame)) queue.push_back(next_frame);
        }
        if (!queue.empty() && queue.front().not_before <= rise) {
          current_ = queue.front();
          queue.pop_front();
          if (current_.preamble < 1 || current_.preamble > 8)
            tblog.fatal("tap %d: a preamble of %d bytes", tap, current_.preamble);
          if (current_.preamble_error >= current_.preamble)
            tblog.fatal("tap %d: RX_ER on byte %d of a %d-byte preamble", tap, current_.preamble_error,
                        current_.preamble);
          if (planted("burst-preamble")) current_.preamble = 8;
          gap_before_ = idle_bytes_ - 1;
          line_ = Line::Preamble;
          position_ = 0;
          return next_byte(rise);
        }
      }
      s.byte = uint8_t(status * 0x11);
      return s;

    case Line::Preamble:
      s.valid = true;
      s.error = position_ == current_.preamble_error;
      if (position_ < current_.preamble - 1) {
        position_++;
        s.byte = 0x55;
        return s;
      }
      s.byte = 0xD5;
      line_ = Line::Data;
      position_ = 0;
      frames_started++;
      in_frame_ = true;
      if (on_sfd) current_id_ = on_sfd(SentInfo{tap, &current_, rise, !gigabit_, gap_before_});
      return s;

    case Line::Data: {
      const std::vector<uint8_t>& bytes = current_.frame->bytes;
      if (drop_.state == Event::Armed && rise >= drop_.after && position_ >= drop_.at_byte) {
        drop_.state = Event::Done;
        drop_.when = rise;
        in_frame_ = false;
        if (!drop_tail_) {
          if (on_cut) on_cut(current_id_, uint32_t(position_), true, rise);
          line_ = Line::Down;
          down_until_ = rise + drop_.duration;
          return next_byte(rise);
        }
        line_ = Line::ErrorTail;
        tail_ = 4;
        if (on_cut) on_cut(current_id_, uint32_t(position_ + tail_), false, rise);
        return next_byte(rise);
      }
      if (stop_.state == Event::Armed && rise >= stop_.after && position_ >= stop_.at_byte) {
        stop_now_ = true;
        if (on_cut) on_cut(current_id_, uint32_t(position_), false, rise);
        in_frame_ = false;
        line_ = Line::Idle;
        idle_bytes_ = 0;
        idle_needed_ = 400;
        s.byte = uint8_t(status * 0x11);
        return s;
      }
      s.byte = bytes[position_];
      s.valid = true;
      s.error = current_.error_at >= 0 && position_ >= current_.error_at &&
                position_ < current_.error_at + current_.error_bytes;
      position_++;
      if (position_ == int(bytes.size())) finish_frame(rise);
      return s;
    }

    case Line::ErrorTail:
      s.valid = true;
      s.error = true;
      s.byte = 0x0E;
      if (--tail_ == 0) {
        line_ = Line::Down;
        down_until_ = rise + drop_.duration;
      }
      return s;
  }
  return s;
}

// At 100 Mb/s a byte takes two cycles, low nibble first, each nibble on both edges.
Phy::Symbol Phy::next_symbol(Time rise) {
  if (gigabit_) return next_byte(rise);
  if (!high_nibble_) {
    slow_byte_ = next_byte(rise);
    high_nibble_ = true;
    Symbol low = slow_byte_;
    low.byte = slow_byte_.byte & 0xF;
    return low;
  }
  high_nibble_ = false;
  Symbol high = slow_byte_;
  high.byte = slow_byte_.byte >> 4;
  return high;
}

void Phy::fire(Time now) {
  while (!events_.empty() && events_.front().t == now) {
    Pending event = events_.front();
    events_.pop_front();
    switch (event.kind) {
      case Kind::Poll: {
        bool in_reset = !((sim_.top()->TAP_PHY_RST_N >> tap) & 1);
        if (in_reset || held_down_) {
          events_.push_back({now + 100 * NS, Kind::Poll});
        } else {
          events_.push_back({now + 1 * US, Kind::Restart});
        }
        break;
      }
      case Kind::Restart:
        running_ = true;
        clock.restart(now);
        line_ = Line::Idle;
        idle_bytes_ = 0;
        idle_needed_ = 400;
        high_nibble_ = false;
        plan_cycle(now);
        break;
      case Kind::DataRise: {
        symbol_ = next_symbol(next_rise_);
        if (gigabit_) {
          set_pins(symbol_.byte & 0xF, symbol_.valid);
        } else {
          set_pins(symbol_.byte, symbol_.valid);
        }
        break;
      }
      case Kind::Rise:
        set_clock(true);
        break;
      case Kind::DataFall:
        if (gigabit_) {
          set_pins(symbol_.byte >> 4, symbol_.valid ^ symbol_.error);
        } else {
          set_pins(symbol_.byte, symbol_.valid ^ symbol_.error);
        }
        break;
      case Kind::Fall:
        set_clock(false);
        if (held_down_) {
          running_ = false;
          events_.push_back({now + 100 * NS, Kind::Poll});
        } else {
          plan_cycle(now);
        }
        break;
      case Kind::PulseHigh:
        set_clock(true);
        break;
      case Kind::PulseLow:
        set_clock(false);
        break;
    }
  }
  next = events_.empty() ? NEVER : events_.front().t;
}
