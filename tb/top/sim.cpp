#include "sim.h"

#include <cmath>

Sim::Sim(const char* coverage_name) : coverage_name_(coverage_name ? coverage_name : "") {
  // Verilator reaches the context through a per-thread pointer that it sets only once, so
  // each model sets its own before it runs or is destroyed. Two models can then share a
  // process, one after the other, and each one's errors reach its own context.
  context_ = std::make_unique<VerilatedContext>();
  Verilated::threadContextp(context_.get());
  context_->fatalOnError(false);
  context_->randReset(0);
  top_ = std::make_unique<Vipd_top>(context_.get(), "ipd_top");
  int precision = context_->timeprecision();
  if (precision > -12) tblog.fatal("time precision 1e%d s is coarser than 1 ps", precision);
  for (int i = precision; i < -12; i++) scale_ *= 10;
  top_->RESET_N = 0;
  settle();
}

Sim::~Sim() {
  Verilated::threadContextp(context_.get());
  top_->final();
#if VM_COVERAGE
  if (!coverage_name_.empty()) context_->coveragep()->write(coverage_name_.c_str());
#endif
}

void Sim::settle() {
  Verilated::threadContextp(context_.get());
  top_->eval();
  evaluations++;
  for (int pass = 0; pass < 4; pass++) {
    bool changed = false;
    for (auto& resolver : resolvers_) changed |= resolver();
    if (!changed) break;
    top_->eval();
    evaluations++;
  }
  if (context_->gotError()) tblog.fatal("the simulation stopped on an error ($stop, $fatal or an assertion)");
  if (context_->gotFinish()) tblog.fatal("the image called $finish");
  for (auto& watcher : watchers_) watcher();
}

void Sim::step() {
  Time t = NEVER;
  for (Agent* agent : agents_) t = std::min(t, agent->next);
  if (top_->eventsPending()) {
    uint64_t slot = top_->nextTimeSlot();
    t = std::min(t, Time((slot + scale_ - 1) / scale_));
  }
  if (t == NEVER) tblog.fatal("no further events");
  if (t < now) t = now;
  now = t;
  tblog.now = t;
  context_->time(t * scale_);
  for (Agent* agent : agents_)
    if (agent->next == t) agent->fire(t);
  settle();
}

void Sim::run_for(Time duration) {
  Time end = now + duration;
  while (now < end) step();
}

void Sim::run_until(const std::function<bool()>& done, Time timeout, const char* what) {
  Time end = now + timeout;
  while (!done()) {
    if (now >= end) tblog.fatal("time-out after %.1f us waiting for %s", to_us(timeout), what);
    step();
  }
}
