#pragma once

#include <map>
#include <vector>

#include "sim.h"

// PPS PIN
// Raises and lowers the PPS pin at the instants given, whatever the clocks do. Every
// change that reached the pin is kept, in order, for the reference.
class PpsPin : public Agent {
 public:
  explicit PpsPin(Sim& sim);

  void fire(Time now) override;
  void set(Time when, bool level);
  void pulse(Time rise, Time width);
  bool level() const { return level_; }
  Time last_change() const { return changes.empty() ? 0 : changes.back().first; }

  std::vector<std::pair<Time, bool>> changes;  // applied to the pin

 private:
  void plan();

  Sim& sim_;
  std::multimap<Time, bool> planned_;
  bool level_ = false;
};
