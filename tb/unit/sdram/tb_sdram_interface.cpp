#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <vector>

#include "Vsdram_harness.h"
#include "sdram_model.h"
#include "verilated.h"

namespace {

constexpr uint64_t PERIOD_PS = 8000;
constexpr uint64_t OSCILLATOR_HALF_PS = 20000;
constexpr uint64_t STEP_PS = 250;  // one eighth of the 2 ns VCO period
constexpr int PHASES = 32;
constexpr uint32_t WORDS = SdramModel::WORDS;
constexpr int LATENCY_BASE = 8;
constexpr int TRAINING_CYCLES = 40000;  // power-up wait, initialization and training

// Limits of the checks. Each can be set on the command line, which is how
// each check is shown to fail.
struct Limits {
  int fifo_words = 96;               // 64 entries of one 48-bit sample each
  double efficiency_floor = 0.70;
  double expect_shift_ps = 0;        // added to the read delay the expectation assumes
  double expect_spread_ns = -1;      // spread the expectation assumes, the model's if negative
  bool expect_skew = true;           // the expectation takes the intersection of the bit windows
  bool expect_failure = false;       // the skew is beyond what training can pass
};
Limits limits;

uint32_t pattern(uint32_t address, uint32_t salt) {
  uint32_t x = address * 0x9E3779B1u + salt;
  x ^= x >> 15;
  x *= 0x85EBCA6Bu;
  return x ^ (x >> 13);
}

struct Request {
  bool write;
  uint32_t address;
  uint32_t data;
};

struct Status {
  bool ready, failed;
  int phase, passing, latency;
};

Status decode(uint32_t status) {
  return {bool(status & 1), bool(status >> 1 & 1), int(status >> 2 & 31), int(status >> 8 & 31),
          int(status >> 16 & 7)};
}

class Bench {
 public:
  Bench(const SdramFigures& figures)
      : context(new VerilatedContext), top(new Vsdram_harness(context.get(), "harness")),
        model(figures, PERIOD_PS), bus(model, figures, PERIOD_PS), reference(WORDS), known(WORDS, 0) {
    context->fatalOnError(false);
    if (context->timeprecision() != -12) {
      std::fprintf(stderr, "tb_sdram_interface: time precision 1e%d s, expected 1 ps\n", context->timeprecision());
      std::exit(2);
    }
    top->clk_25m = 0;
    top->time_reset = 0;
    top->request_valid = 0;
    top->dq_model = 0;
    top->dq_model_drive = 0;
    top->eval();
    clk_time_last = top->clk_time;
    sd_clk_last = top->sd_clk;
  }

  ~Bench() { top->final(); }

  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vsdram_harness> top;
  SdramModel model;
  DqBus bus;
  std::vector<uint32_t> reference;
  std::vector<uint8_t> known;
  struct Due {
    uint32_t address, expected;
    bool known;
  };
  std::deque<Due> reads_due;
  uint64_t now = 0, cycle = 0, errors = 0;
  double model_power_up_ps = 0;
  uint64_t oscillator_next = OSCILLATOR_HALF_PS;
  uint64_t reset_at = UINT64_MAX, release_at = UINT64_MAX;
  bool clk_time_last, sd_clk_last, image_drive_last = false, ready_before = false;
  bool reset_last = true, take_before = false, failed_before = false;
  bool float_noise = false;  // noise on the idle bus
  uint32_t float_value = 0x6C078965u;
  uint64_t released_at = 0;

  void fail(const char* text, long long value = -1) {
    errors++;
    if (errors <= 20)
      std::fprintf(stderr, "tb_sdram_interface: %.3f us, cycle %llu: %s %lld\n", double(now) / 1e6,
                   (unsigned long long)cycle, text, value);
  }

  Status status() const { return decode(top->status); }

  // SDRAM command sampled at a rising edge of SD_CLK.
  void sd_clock_edge() {
    SdramPins pins;
    pins.cke = top->sd_cke;
    pins.cs_n = top->sd_cs_n;
    pins.ras_n = top->sd_ras_n;
    pins.cas_n = top->sd_cas_n;
    pins.we_n = top->sd_we_n;
    pins.a = top->sd_a;
    pins.ba = top->sd_ba;
    pins.dqm = top->sd_dqm;
    pins.dq = top->dq_bus;
    pins.dq_driven = top->dq_image_drive;
    model.edge(pins, now);
    bus.take_reads();
  }

  // Runs the simulation up to and through the next rising edge of clk_time.
  // Inputs set before the call are taken at that edge.
  void tick() {
    bool valid = top->request_valid, write = top->request_write;
    uint32_t address = top->request_address, data = top->request_data;
    bool accepted = valid && ready_before;
    bool edge = false;
    while (!edge) {
      uint64_t next = oscillator_next;
      next = std::min(next, bus.next_change(now));
      next = std::min(next, std::min(reset_at, release_at));
      if (top->eventsPending()) next = std::min(next, top->nextTimeSlot());
      now = next;
      context->time(now);
      if (now == oscillator_next) {
        top->clk_25m = !top->clk_25m;
        oscillator_next += OSCILLATOR_HALF_PS;
      }
      if (now == reset_at) {
        top->time_reset = 1;
        reset_at = UINT64_MAX;
      }
      if (now == release_at) {
        top->time_reset = 0;
        release_at = UINT64_MAX;
      }
      bus.update(now);
      bool floating = float_noise && !bus.driving;
      if (floating) float_value = float_value * 1664525u + 1013904223u;
      top->dq_model = floating ? float_value : bus.value;
      top->dq_model_drive = bus.driving || floating;
      top->eval();
      if (float_noise && top->dq_image_drive) fail("image drives DQ after a failed training");
      if (context->gotError()) {
        fail("the simulation stopped on an error");
        context->gotError(false);
      }

      if (top->dq_image_drive != image_drive_last) {
        bus.image(top->dq_image_drive, now);
        image_drive_last = top->dq_image_drive;
      }
      if (top->sd_clk && !sd_clk_last) sd_clock_edge();
      sd_clk_last = top->sd_clk;
      if (top->clk_time && !clk_time_last) edge = true;
      clk_time_last = top->clk_time;
    }
    cycle++;
    ready_before = top->request_ready;
    bool in_reset = !top->rst_time_n;
    if (reset_last && !in_reset) released_at = now;
    reset_last = in_reset;

    // The controller must take nothing, not even a training write, until
    // the power-up wait after the reset is over.
    if (take_before && double(now - released_at) < model_power_up_ps)
      fail("controller took a request before the SDRAM was set up");
    take_before = top->controller_take;

    // PORT CHECKS
    // After a failed training the port answers every read with 0 and drops
    // every write.
    Status state = status();
    if (!state.ready && !state.failed && top->request_ready) fail("request taken before the read clock was trained");
    if (!state.ready && !failed_before && top->read_valid) fail("read data before the read clock was trained");
    if (accepted && failed_before) {
      if (!write) reads_due.push_back({address, 0, true});
    } else if (accepted) {
      if (write) {
        reference[address] = data;
        known[address] = 1;
      } else {
        reads_due.push_back({address, reference[address], known[address] != 0});
      }
    }
    failed_before = state.failed;
    if (top->read_valid) {
      if (reads_due.empty()) {
        fail("read data with no read outstanding");
      } else {
        Due due = reads_due.front();
        reads_due.pop_front();
        if (due.known && top->read_data != due.expected) fail("read data wrong at address", due.address);
      }
    }
  }

  void offer(const Request& request) {
    top->request_valid = 1;
    top->request_write = request.write;
    top->request_address = request.address;
    top->request_data = request.data;
  }

  void idle() { top->request_valid = 0; }

  bool drain(uint64_t limit) {
    idle();
    for (uint64_t i = 0; i < limit && !reads_due.empty(); i++) tick();
    for (int i = 0; i < 16; i++) tick();
    if (!reads_due.empty()) fail("reads still outstanding", long(reads_due.size()));
    return reads_due.empty();
  }

  // A time reset at a time that is not on a clock edge.
  void time_reset(uint64_t length_ps) {
    reset_at = now + 1237;
    release_at = reset_at + length_ps;
  }
};

// PASSING PHASES EXPECTED FROM THE MODEL WINDOWS
// A READ is sampled at the falling edge of clk_time, and phase p puts the
// capture edge p steps after a rising edge. A phase passes only inside the
// window of every bit, so the expectation is their intersection.
struct Expectation {
  int passing = 0, first = -1;
  double valid_from_ps = 0, width_ps = 0;
};

Expectation expect_phases(const SdramFigures& figures, const DqBus& bus) {
  Expectation result;
  SdramFigures f = figures;
  if (limits.expect_spread_ns >= 0) f.spread_ns = limits.expect_spread_ns;
  double delay_ps = bus.delay() + limits.expect_shift_ps;
  double latest = 0, earliest = 0;
  for (int bit = 0; limits.expect_skew && bit < 32; bit++) {
    latest = std::max(latest, bus.offset(bit));
    earliest = std::min(earliest, bus.offset(bit));
  }
  double from = PERIOD_PS / 2 + delay_ps + (f.cas_latency - 1) * double(PERIOD_PS) +
                (f.tac_ns + f.spread_ns + f.capture_setup_ns) * 1000.0 + latest;
  double to = PERIOD_PS / 2 + delay_ps + f.cas_latency * double(PERIOD_PS) +
              (f.toh_ns - f.spread_ns - f.capture_hold_ns) * 1000.0 + earliest;
  result.valid_from_ps = std::fmod(from, double(PERIOD_PS));
  result.width_ps = std::max(0.0, to - from);
  for (int p = 0; p < PHASES; p++) {
    double offset = std::fmod(p * double(STEP_PS) - result.valid_from_ps + 2.0 * PERIOD_PS, double(PERIOD_PS));
    if (offset < result.width_ps) result.passing++;
  }
  return result;
}

// Distance of a phase's capture edge from the middle of the valid window, in ps.
double centring_error(const Expectation& expectation, int phase) {
  double middle = expectation.valid_from_ps + expectation.width_ps / 2.0;
  double error = std::fmod(phase * double(STEP_PS) - middle + 2.5 * PERIOD_PS, double(PERIOD_PS)) - PERIOD_PS / 2.0;
  return error;
}

bool wait_trained(Bench& bench, const SdramFigures& figures, bool fixed_phase, const char* when) {
  uint64_t start = bench.cycle;
  while (bench.cycle < start + TRAINING_CYCLES && !bench.status().ready && !bench.status().failed) bench.tick();
  Status state = bench.status();
  Expectation expectation = expect_phases(figures, bench.bus);
  double error = centring_error(expectation, state.phase);
  std::printf("%s: %s after %llu cycles, delay %.0f ps, skew %.3f ns, eye %.0f ps, phase %d (%.0f ps from the eye "
              "middle), %d passing phases (model %d), latency %d + %d cycles\n",
              when, state.ready ? "trained" : state.failed ? "FAILED" : "not finished",
              (unsigned long long)(bench.cycle - start), bench.bus.delay(), figures.skew_ns, expectation.width_ps,
              state.phase, error, state.passing, expectation.passing, LATENCY_BASE, state.latency);
  if (limits.expect_failure) {
    if (state.ready) bench.fail("training passed with a skew beyond the window, passing phases", state.passing);
    else if (!state.failed) bench.fail("training did not finish");
    else if (std::abs(state.passing - expectation.passing) > 1)
      bench.fail("failed training reports passing phases", state.passing);
    return false;
  }
  if (!state.ready) {
    if (!state.failed) bench.fail("training did not finish");
    else if (state.passing == 0) bench.fail("training found no passing phase");
    else bench.fail("training found too few passing phases in a row", state.passing);
    return false;
  }
  if (state.failed) bench.fail("training failed and passed at once");
  if (!fixed_phase) {
    if (std::abs(state.passing - expectation.passing) > 1) bench.fail("passing phases differ from the model window", state.passing);
    if (std::fabs(error) > STEP_PS) bench.fail("phase not centred in the model window", state.phase);
  }
  return true;
}

struct Stream {
  uint64_t first = 0, last = 0, words = 0, longest_wait = 0, wait = 0;
};

// Offers one request a cycle from make(i) until count have been taken.
template <typename Make>
Stream stream(Bench& bench, uint64_t count, Make make) {
  Stream result;
  uint64_t taken = 0, limit = bench.cycle + count * 4 + 20000;
  while (taken < count && bench.cycle < limit) {
    bench.offer(make(taken));
    bool accepted = bench.top->request_ready;
    bench.tick();
    if (accepted) {
      if (taken == 0) result.first = bench.cycle;
      result.last = bench.cycle;
      taken++;
      result.longest_wait = std::max(result.longest_wait, result.wait);
      result.wait = 0;
    } else if (taken) {
      result.wait++;
    }
  }
  bench.idle();
  result.words = taken;
  if (taken < count) bench.fail("stream stalled after words", long(taken));
  return result;
}

// Trace samples of 48 bits at 50 MHz are three words for every five time
// cycles, and wait in the 64-entry write FIFO of the trace capture.
uint64_t trace_stream(Bench& bench, uint32_t first, uint64_t count) {
  uint64_t produced = 0, taken = 0, peak = 0;
  int fifo = 0;
  uint64_t limit = bench.cycle + count * 3 + 20000;
  while (taken < count && bench.cycle < limit) {
    if (produced < count && bench.cycle % 5 < 3) {
      produced++;
      fifo++;
      if (fifo > limits.fifo_words) {
        bench.fail("trace write FIFO overflow at word", long(produced));
        fifo = limits.fifo_words;
      }
    }
    peak = std::max<uint64_t>(peak, fifo);
    bool offered = fifo > 0;
    if (offered) bench.offer({true, first + uint32_t(taken), pattern(first + uint32_t(taken), 7)});
    else bench.idle();
    bool accepted = offered && bench.top->request_ready;
    bench.tick();
    if (accepted) {
      taken++;
      fifo--;
    }
  }
  bench.idle();
  if (taken < count) bench.fail("trace stream stalled after words", long(taken));
  return peak;
}

// After a failed training the port must take every request at once, send
// nothing to the SDRAM and answer every read with 0. Nothing drives DQ then,
// so the bench puts noise on the idle bus, which the port must not pass on.
void check_failed_port(Bench& bench) {
  uint64_t reads = bench.model.reads, writes = bench.model.writes;
  bench.float_noise = true;
  Stream written = stream(bench, 2000, [](uint64_t i) { return Request{true, uint32_t(i), pattern(uint32_t(i), 9)}; });
  Stream read = stream(bench, 2000, [](uint64_t i) { return Request{false, uint32_t(i), 0}; });
  bench.drain(100);
  std::printf("failed port: %llu writes and %llu reads taken, longest wait %llu cycles, %llu READ and %llu WRITE "
              "commands since the failure\n",
              (unsigned long long)written.words, (unsigned long long)read.words,
              (unsigned long long)std::max(written.longest_wait, read.longest_wait),
              (unsigned long long)(bench.model.reads - reads), (unsigned long long)(bench.model.writes - writes));
  if (written.longest_wait || read.longest_wait) bench.fail("port held a request after a failed training");
  if (bench.model.reads != reads || bench.model.writes != writes)
    bench.fail("request reached the SDRAM after a failed training");
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  SdramFigures figures;
  unsigned seed = 1;
  uint64_t words = 120000;
  int resets = 2;
  long long corrupt = -1;
  double drift_ps = 0, reset_delay_ps = -1;
#ifdef FIXED_PHASE_BUILD
  const bool fixed_phase = true;
#else
  const bool fixed_phase = false;
#endif
  for (int i = 1; i < argc; i++) {
    if (figures.parse(argv[i])) continue;
    if (!std::strncmp(argv[i], "+seed=", 6)) seed = unsigned(std::atoi(argv[i] + 6));
    else if (!std::strncmp(argv[i], "+words=", 7)) words = std::strtoull(argv[i] + 7, nullptr, 0);
    else if (!std::strncmp(argv[i], "+resets=", 8)) resets = std::atoi(argv[i] + 8);
    else if (!std::strncmp(argv[i], "+corrupt=", 9)) corrupt = std::atoll(argv[i] + 9);
    else if (!std::strncmp(argv[i], "+drift=", 7)) drift_ps = std::atof(argv[i] + 7);
    else if (!std::strncmp(argv[i], "+reset_delay=", 13)) reset_delay_ps = std::atof(argv[i] + 13);
    else if (!std::strncmp(argv[i], "+fifo=", 6)) limits.fifo_words = std::atoi(argv[i] + 6);
    else if (!std::strncmp(argv[i], "+efficiency=", 12)) limits.efficiency_floor = std::atof(argv[i] + 12);
    else if (!std::strncmp(argv[i], "+expect_shift=", 14)) limits.expect_shift_ps = std::atof(argv[i] + 14);
    else if (!std::strncmp(argv[i], "+expect_spread=", 15)) limits.expect_spread_ns = std::atof(argv[i] + 15);
    else if (!std::strncmp(argv[i], "+expect_skew=", 13)) limits.expect_skew = std::atoi(argv[i] + 13) != 0;
    else if (!std::strncmp(argv[i], "+expect_failure=", 16)) limits.expect_failure = std::atoi(argv[i] + 16) != 0;
    else {
      std::fprintf(stderr, "tb_sdram_interface: unknown option %s\n", argv[i]);
      return 2;
    }
  }
  words = std::min<uint64_t>(words, WORDS / 2);
  std::mt19937 random(seed);
  Bench bench(figures);
  bench.bus.set_skew(seed);
  if (corrupt >= 0) bench.model.corrupt_write(uint64_t(corrupt));
  bench.model_power_up_ps = figures.power_up_us * 1e6;
  std::printf("%s build, read delay %.0f ps, skew %.3f ns, seed %u\n", fixed_phase ? "fixed-phase" : "training",
              figures.delay_ps, figures.skew_ns, seed);

  // POWER-UP AND TRAINING, with a request waiting from the first cycle
  bench.offer({true, 4096, pattern(4096, 1)});
  if (!wait_trained(bench, figures, fixed_phase, "power-up")) {
    if (limits.expect_failure && bench.status().failed) check_failed_port(bench);
    uint64_t errors = bench.errors + bench.model.errors;
    std::printf("tb_sdram_interface: %s, %llu errors\n", errors ? "FAIL" : "PASS", (unsigned long long)errors);
    return errors ? 1 : 0;
  }
  // Drift after training moves the window, and the centred phase must hold.
  if (drift_ps != 0) {
    bench.bus.set_delay(bench.bus.delay() + drift_ps);
    std::printf("drift: read delay now %.0f ps\n", bench.bus.delay());
  }

  // An access in the first cycle that the port is open.
  stream(bench, 1, [](uint64_t) { return Request{true, 4096, pattern(4096, 1)}; });
  stream(bench, 1, [](uint64_t) { return Request{false, 4096, 0}; });
  bench.drain(100);

  // TRACE WRITES AT THE CAPTURE RATE, then read back at full rate
  uint64_t refreshes_before = bench.model.refreshes, activates_before = bench.model.activates;
  uint32_t base = 8192;
  uint64_t peak = trace_stream(bench, base, words);
  std::printf("trace writes: %llu words at 0.6 a cycle, FIFO peak %llu of %d words, %llu refreshes, %llu row "
              "openings\n",
              (unsigned long long)words, (unsigned long long)peak, limits.fifo_words,
              (unsigned long long)(bench.model.refreshes - refreshes_before),
              (unsigned long long)(bench.model.activates - activates_before));
  Stream reads = stream(bench, words, [&](uint64_t i) { return Request{false, base + uint32_t(i), 0}; });
  bench.drain(1000);
  double read_efficiency = double(reads.words) / double(reads.last - reads.first + 1);
  std::printf("sequential reads: %llu words, efficiency %.2f%%, longest wait %llu cycles\n",
              (unsigned long long)reads.words, 100.0 * read_efficiency, (unsigned long long)reads.longest_wait);
  if (read_efficiency < limits.efficiency_floor) bench.fail("sequential read efficiency below the floor");

  // FULL-RATE WRITES
  uint32_t second = base + uint32_t(words);
  Stream writes = stream(bench, words / 4, [&](uint64_t i) {
    return Request{true, second + uint32_t(i), pattern(second + uint32_t(i), 3)};
  });
  double write_efficiency = double(writes.words) / double(writes.last - writes.first + 1);
  std::printf("full-rate writes: %llu words, efficiency %.2f%% (%.0f MB/s), longest wait %llu cycles\n",
              (unsigned long long)writes.words, 100.0 * write_efficiency, write_efficiency * 500.0,
              (unsigned long long)writes.longest_wait);
  if (write_efficiency < limits.efficiency_floor) bench.fail("sequential write efficiency below the floor");
  stream(bench, words / 4, [&](uint64_t i) { return Request{false, second + uint32_t(i), 0}; });
  bench.drain(1000);

  // RANDOM MIX
  // A few hot rows give hits, misses and read-write turns in every order.
  std::vector<uint32_t> rows(12);
  for (auto& row : rows) row = uint32_t(random() % (WORDS >> 9));
  auto random_request = [&](uint64_t) {
    uint32_t address = rows[random() % rows.size()] << 9 | uint32_t(random() % 512);
    bool write = random() % 2;
    return Request{write, address, uint32_t(random())};
  };
  uint64_t mix_start = bench.cycle;
  for (int burst = 0; burst < 300; burst++) {
    stream(bench, 1 + random() % 64, random_request);
    for (uint32_t i = random() % 12; i > 0; i--) bench.tick();
  }
  bench.drain(1000);
  std::printf("random mix: %llu cycles\n", (unsigned long long)(bench.cycle - mix_start));

  // TIME RESETS IN MID-TRAFFIC
  // The SDRAM is not refreshed during a reset, so everything written before
  // it is unknown afterwards. The read delay may change while the image is
  // in reset, and the training must follow it.
  for (int round = 0; round < resets; round++) {
    uint64_t stop = bench.cycle + 2000 + random() % 3000;
    while (bench.cycle < stop) {
      Request request = random_request(0);
      request.write = random() % 4 != 0;
      bench.offer(request);
      bench.tick();
    }
    bench.time_reset(30000 + random() % 50000);
    bench.offer(random_request(0));
    for (int i = 0; i < 16; i++) bench.tick();
    std::fill(bench.known.begin(), bench.known.end(), 0);
    bench.reads_due.clear();
    if (reset_delay_ps >= 0) bench.bus.set_delay(reset_delay_ps);
    else bench.bus.set_delay(3300.0 + double(random() % 2701));
    bench.bus.clear();
    Request first = random_request(0);
    first.write = true;
    bench.offer(first);
    if (!wait_trained(bench, figures, fixed_phase, "after time reset")) break;
    stream(bench, 1, [&](uint64_t) { return first; });
    for (uint32_t row : rows)
      stream(bench, 512, [&](uint64_t i) { return Request{true, row << 9 | uint32_t(i), pattern(row << 9 | uint32_t(i), 5)}; });
    for (uint32_t row : rows)
      stream(bench, 512, [&](uint64_t i) { return Request{false, row << 9 | uint32_t(i), 0}; });
    bench.drain(1000);
  }
  std::printf("resets: %llu initializations seen by the model\n", (unsigned long long)bench.model.initializations);
  if (bench.model.initializations != uint64_t(resets) + 1)
    bench.fail("initializations", long(bench.model.initializations));

  // IDLE
  // Rows stay open while idle, so refresh must keep closing them within tRAS max.
  for (int i = 0; i < 40000; i++) bench.tick();
  bench.model.finish(bench.now);

  std::printf("model: %llu ACT, %llu PRE, %llu REF, %llu READ, %llu WRITE, longest refresh interval %.3f us, "
              "%llu DQ contentions\n",
              (unsigned long long)bench.model.activates, (unsigned long long)bench.model.precharges,
              (unsigned long long)bench.model.refreshes, (unsigned long long)bench.model.reads,
              (unsigned long long)bench.model.writes, bench.model.longest_refresh_interval_us,
              (unsigned long long)bench.bus.contentions);
  uint64_t errors = bench.errors + bench.model.errors;
  std::printf("tb_sdram_interface: %s, %llu cycles, %.3f ms, %llu errors (%llu from the model)\n",
              errors ? "FAIL" : "PASS", (unsigned long long)bench.cycle, double(bench.now) / 1e9,
              (unsigned long long)errors, (unsigned long long)bench.model.errors);
  return errors ? 1 : 0;
}
