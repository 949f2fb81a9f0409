#pragma once

#include <cmath>
#include <functional>
#include <memory>
#include <random>
#include <vector>

#include "Vipd_top.h"
#include "common.h"
#include "verilated.h"

// MODELS AND KERNEL
class Agent {
 public:
  virtual ~Agent() = default;
  virtual void fire(Time now) = 0;
  Time next = NEVER;
};

// drifting clock with cycle jitter
class DriftClock {
 public:
  DriftClock(double period_ps, uint64_t seed) : half_(period_ps / 2), rng_(seed) {}

  void set_period(double period_ps) { half_ = period_ps / 2; }
  void set_offset(double ppm) { ppm_ = ppm; target_ = ppm; }
  void set_drift(double limit_ppm, double ppm_per_us) { limit_ = limit_ppm; rate_ = ppm_per_us; }
  void set_jitter(double ps) { jitter_ = ps; }
  // The offset follows a fixed triangle of simulation time instead of random targets. It
  // starts at the first offset at time from and ramps to the second at the rate given.
  void set_triangle(double from_ppm, double to_ppm, double ppm_per_us, Time from) {
    triangle_ = true;
    triangle_from_ = from_ppm;
    triangle_to_ = to_ppm;
    triangle_ramp_ = std::abs(to_ppm - from_ppm) / ppm_per_us * 1e6;
    triangle_start_ = double(from);
    ppm_ = target_ = from_ppm;
  }
  void restart(Time at) { ideal_ = double(at); last_ = at; }
  double offset() const { return ppm_; }

  // next edge, rising and falling in turn
  Time edge() {
    ideal_ += half_ * (1.0 - ppm_ * 1e-6);
    if (triangle_ && ideal_ >= triangle_start_) {
      double phase = std::fmod(ideal_ - triangle_start_, 2 * triangle_ramp_) / triangle_ramp_;
      double share = phase <= 1 ? phase : 2 - phase;
      ppm_ = triangle_from_ + (triangle_to_ - triangle_from_) * share;
    } else if (rate_ > 0) {
      double step = rate_ * half_ * 1e-6;
      if (std::abs(target_ - ppm_) <= step) {
        std::uniform_real_distribution<double> pick(-limit_, limit_);
        target_ = pick(rng_);
      }
      ppm_ += ppm_ < target_ ? step : -step;
    }
    double t = ideal_;
    if (jitter_ > 0) {
      std::uniform_real_distribution<double> noise(-jitter_, jitter_);
      t += noise(rng_);
    }
    Time result = Time(t < 0 ? 0 : t + 0.5);
    if (result <= last_) result = last_ + 1;
    last_ = result;
    return result;
  }

 private:
  double half_;
  double ppm_ = 0, target_ = 0, limit_ = 0, rate_ = 0, jitter_ = 0;
  double ideal_ = 0;
  Time last_ = 0;
  bool triangle_ = false;
  double triangle_from_ = 0, triangle_to_ = 0, triangle_ramp_ = 1, triangle_start_ = 0;  // ramp in ps
  std::mt19937_64 rng_;
};

class Sim {
 public:
  explicit Sim(const char* coverage_name);
  ~Sim();

  VerilatedContext* context() { return context_.get(); }
  Vipd_top* top() { return top_.get(); }

  void add(Agent* agent) { agents_.push_back(agent); }
  // A resolver sets the image inputs of one inout bus from the image drive and the
  // models' drive, and returns true if it changed an input.
  void add_resolver(std::function<bool()> resolver) { resolvers_.push_back(std::move(resolver)); }
  // A watcher runs after every settled evaluation (models that follow image outputs).
  void add_watcher(std::function<void()> watcher) { watchers_.push_back(std::move(watcher)); }

  void step();
  void settle();
  void run_for(Time duration);
  // A time-out here ends the scenario.
  void run_until(const std::function<bool()>& done, Time timeout, const char* what);

  Time now = 0;
  uint64_t evaluations = 0;

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vipd_top> top_;
  std::vector<Agent*> agents_;
  std::vector<std::function<bool()>> resolvers_;
  std::vector<std::function<void()>> watchers_;
  uint64_t scale_ = 1;  // simulation units per picosecond
  std::string coverage_name_;
};

// BOARD OSCILLATOR
class Oscillator : public Agent {
 public:
  Oscillator(Sim& sim, uint64_t seed) : sim_(sim), clock(40000.0, seed) {
    clock.set_offset(25);
    clock.set_jitter(20);
    next = clock.edge();
  }
  void fire(Time) override {
    level_ = !level_;
    sim_.top()->CLK_25M = level_;
    next = clock.edge();
  }

 private:
  Sim& sim_;
  bool level_ = false;

 public:
  DriftClock clock;
};
