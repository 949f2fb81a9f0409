#include <cmath>

#include "scenarios.h"

namespace {

using trace::Capture;
using trace::Setup;

// Polls TRACE_MEMORY until training has passed or failed.
uint32_t wait_training(Env& env, Time timeout) {
  Time end = env.sim.now + timeout;
  while (true) {
    uint32_t memory = env.trace.memory();
    if (memory & (trace::READY | trace::TRAINING_FAILED)) return memory;
    if (env.sim.now >= end) {
      tblog.error("TRACE_MEMORY %08x: training has not ended %.0f us after the reset", memory, to_us(timeout));
      return memory;
    }
    env.sim.run_for(5 * US);
  }
}

int model_passing(Env& env) {
  int count = 0;
  for (bool pass : env.sdram.passing_phases(true)) count += pass;
  return count;
}

// The phase that training reports must lie within one step of the middle of the eye
// that all 32 bit windows share, and its passing count within one of the model's.
void check_centre(Env& env, const char* when) {
  uint32_t memory = env.trace.memory();
  int phase = int(trace::memory_phase(memory)), passing = int(trace::memory_passing(memory));
  double middle = env.sdram.eye_middle(true);
  double error = std::fmod(phase - middle + 48.0, 32.0) - 16.0;
  int count = model_passing(env);
  tblog.info("%s: skew %.3f ns, eye %.3f ns at %.3f ns, phase %d is %+.2f steps from the middle of the eye "
             "(%.2f), %d passing (%d in the model), latency %u",
             when, double(env.sdram.skew()) / 1000.0, double(env.sdram.eye()) / 1000.0,
             double(env.sdram.read_delay()) / 1000.0, phase, error, middle, passing, count,
             trace::memory_latency(memory));
  if (!(memory & trace::READY) || (memory & trace::TRAINING_FAILED))
    tblog.error("%s: TRACE_MEMORY %08x, training has not passed", when, memory);
  if (std::abs(error) > 1.0)
    tblog.error("%s: phase %d is %.2f steps from the middle of the eye of the 32 bits", when, phase, error);
  if (std::abs(passing - count) > 1)
    tblog.error("%s: %d passing phases, the eye of the 32 bits holds %d", when, passing, count);
}

// Every SDRAM word of the last readback must be the word that the SDRAM holds.
void check_words(Env& env, const char* when) {
  const trace::Readback& r = env.trace.readback;
  int wrong = 0;
  uint32_t checked = 0;
  for (uint32_t word = std::max(r.first, trace::RING_WORDS); word < r.first + r.count; word++) {
    if (!r.has(word)) continue;
    checked++;
    uint32_t held = env.sdram.word_at(word - trace::RING_WORDS);
    if (r.word(word) == held) continue;
    if (++wrong <= 5)
      tblog.error("%s: readback of trace word %06x gave %08x, the SDRAM holds %08x", when, word, r.word(word), held);
  }
  if (!checked) tblog.error("%s: the readback held no SDRAM word", when);
  if (wrong > 5) tblog.error("%s: %d SDRAM words read back wrong in all", when, wrong);
}

// SKEW AND DRIFT WITHIN THE BUDGET
// Each run trains at its own read delay and skew, captures with the windows steered to
// a drift, and reads the capture back there.
void sdram_skew(Env& env) {
  struct Run {
    Time delay, skew;
    uint64_t seed;
    double drift;  // ps, held through the readback, or swinging if zero
  };
  const double limit = double(Sdram::DRIFT_LIMIT);
  const std::vector<Run> runs = {
      {env.sdram.read_delay(), Sdram::SKEW_BOUND, 0, limit},
      {Sdram::DELAY_LOW + 91, Sdram::SKEW_BOUND, 11, -limit},
      {Sdram::DELAY_HIGH - 613, Sdram::SKEW_BOUND, 12, 0},
      {Sdram::DELAY_LOW + 1427, 2200, 13, limit},
      {Sdram::DELAY_LOW + 2011, 2200, 14, -limit},
  };
  env.bring_up("default");
  trace_traffic(env);
  env.trace.wait_memory_ready(400 * US);
  for (size_t i = 0; i < runs.size(); i++) {
    const Run& run = runs[i];
    char name[96];
    std::snprintf(name, sizeof name, "delay %.3f ns, skew %.3f ns, drift %+.0f ps", double(run.delay) / 1000.0,
                  double(run.skew) / 1000.0, run.drift);
    if (i > 0) {
      env.sdram.set_read_delay(run.delay);
      env.sdram.set_skew(run.skew, run.seed);
      env.reset_with_access(2, false);
      env.trace.wait_memory_ready(400 * US);
    }
    check_centre(env, name);

    // CAPTURE
    if (run.drift) env.sdram.steer_drift(run.drift);
    else env.sdram.set_drift(Sdram::DRIFT_LIMIT, Sdram::DRIFT_SLEW);
    Setup s;
    s.engine = int(i % Env::TAPS);
    s.force = true;
    s.pre_depth = 30;
    s.post_depth = 3001;
    Capture c;
    c.name = name;
    c.setup = s;
    c.tap = s.engine;
    env.trace.setup(s);
    auto mark = env.trace.arm(s);
    env.sim.run_until([&] { return mark->taken(); }, 400 * US, "the image to take the ARM write");
    c.armed = mark->consumed;
    env.trace.wait_done(200 * US);
    env.trace.collect(c);

    // READBACK AT THE DRIFT
    // The slew is slow, so the windows are moved to the drift before the readback.
    if (run.drift)
      env.sim.run_until([&] { return env.sdram.drift_held(); }, 800 * US, "the SDRAM windows to reach their drift");
    env.sdram.drift_low = env.sdram.drift_high = env.sdram.drift();
    env.trace.read_samples(c, 200 * US + Time(c.post_count) * 100 * NS);
    tblog.info("%s: readback with the windows drifted by %+.0f to %+.0f ps", name, env.sdram.drift_low,
               env.sdram.drift_high);
    if (run.drift && std::min(std::abs(env.sdram.drift_low), std::abs(env.sdram.drift_high)) < 0.99 * limit)
      tblog.error("%s: the windows drifted by %+.0f to %+.0f ps during the readback, not by the allowance",
                  name, env.sdram.drift_low, env.sdram.drift_high);
    check_words(env, name);
    env.trace.check_capture(c);
    env.trace.keep(c);
  }
  env.finish();
  env.trace.check_kept();
}

// SKEW BEYOND THE WINDOW
void expect_failure(Env& env, const char* when, Time skew) {
  uint32_t memory = wait_training(env, 400 * US);
  int passing = int(trace::memory_passing(memory)), count = model_passing(env);
  tblog.info("%s: skew %.3f ns, eye %.3f ns, TRACE_MEMORY %08x, %d passing (%d in the model)", when,
             double(skew) / 1000.0, double(env.sdram.eye()) / 1000.0, memory, passing, count);
  if (memory & trace::READY)
    tblog.error("%s: training passed with the skew beyond the window, TRACE_MEMORY %08x", when, memory);
  if (!(memory & trace::TRAINING_FAILED)) tblog.error("%s: TRACE_MEMORY %08x, no failure reported", when, memory);
  if (std::abs(passing - count) > 1)
    tblog.error("%s: the failure reports %d passing phases, the eye of the 32 bits holds %d", when, passing, count);
  if (env.sdram.in_service())
    tblog.error("%s: the SDRAM took %llu reads and %llu writes after the training", when,
                (unsigned long long)env.sdram.service_reads, (unsigned long long)env.sdram.service_writes);
}

// Training must report the failure, and the trace must then store nothing in the SDRAM,
// keep an ARM pending until STOP, and read every SDRAM word back as 0.
void sdram_skew_fail(Env& env) {
  // POWER-UP WITH NO PASSING PHASE
  Time skew = Sdram::BIT_WINDOW + 254;
  env.sdram.set_skew(skew, 21);
  env.bring_up("default");
  trace_traffic(env);
  expect_failure(env, "power-up", skew);

  uint64_t reads = env.sdram.reads, writes = env.sdram.writes;
  Setup s;
  s.engine = 2;
  s.force = true;
  s.post_depth = 500;
  env.trace.setup(s);
  auto mark = env.trace.arm(s);
  env.sim.run_until([&] { return mark->taken(); }, 400 * US, "the image to take the ARM write");
  env.sim.run_for(100 * US);
  uint32_t status = env.trace.status();
  if ((status & (trace::CAPTURING | trace::TRIGGERED | trace::DONE)) != trace::CAPTURING)
    tblog.error("TRACE_STATUS %08x 100 us after ARM with a failed training, expected armed alone", status);
  uint32_t pending = status;
  env.write(trace::CONTROL, trace::STOP);
  env.sim.run_for(5 * US);
  status = env.trace.status();
  tblog.info("TRACE_STATUS %02x 100 us after ARM, %02x after STOP; %llu WRITE commands since the training", pending,
             status, (unsigned long long)(env.sdram.writes - writes));
  if (status & (trace::CAPTURING | trace::TRIGGERED | trace::DONE))
    tblog.error("TRACE_STATUS %08x after STOP, expected the ARM withdrawn", status);

  uint32_t first = trace::RING_WORDS - 6, count = 6 + 600;
  env.trace.start_readback(first, count);
  env.trace.wait_readback(200 * US);
  uint32_t nonzero = 0;
  for (uint32_t word = trace::RING_WORDS; word < first + count; word++)
    if (!env.trace.readback.has(word) || env.trace.readback.word(word)) nonzero++;
  tblog.info("readback of %u SDRAM words after the failure: %u not 0; %llu READ and %llu WRITE commands since "
             "the training", count - 6, nonzero, (unsigned long long)(env.sdram.reads - reads),
             (unsigned long long)(env.sdram.writes - writes));
  if (nonzero) tblog.error("%u SDRAM words of the readback after a failed training are not 0", nonzero);
  if (env.sdram.reads != reads || env.sdram.writes != writes)
    tblog.error("the SDRAM took %llu reads and %llu writes after the training failed",
                (unsigned long long)(env.sdram.reads - reads), (unsigned long long)(env.sdram.writes - writes));

  // TWO OR THREE PHASES PASS
  skew = Sdram::BIT_WINDOW - 611;
  env.sdram.set_skew(skew, 22);
  env.reset_with_access(2, false);
  expect_failure(env, "after a time reset", skew);
  if (model_passing(env) < 2) tblog.error("the model's eye holds %d phases, the case needs two or more", model_passing(env));

  // BACK WITHIN THE BOUND
  env.sdram.set_skew(Sdram::SKEW_BOUND, 23);
  env.reset_with_access(2, false);
  env.trace.wait_memory_ready(400 * US);
  check_centre(env, "skew within the bound again");
  s.engine = 5;
  s.pre_depth = 20;
  s.post_depth = 1001;
  Capture c = env.trace.run("after the failures", s, 200 * US);
  check_words(env, "after the failures");
  env.trace.keep(c);
  env.finish();
  env.trace.check_kept();
}

ScenarioRegistration skew_registration("sdram_skew", sdram_skew, Set::Short);
ScenarioRegistration fail_registration("sdram_skew_fail", sdram_skew_fail, Set::Short);

}  // namespace
