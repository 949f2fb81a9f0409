#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtrace_harness.h"
#include "sdram_model.h"
#include "verilated.h"

namespace {

constexpr uint64_t TIME_PERIOD_PS = 8000;
constexpr uint64_t CAS_LATENCY = 3;
constexpr uint32_t RING_SAMPLES = 8192;
constexpr uint32_t RING_WORDS = 12288;
constexpr uint32_t SDRAM_WORDS = 1u << 23;
constexpr uint32_t TRACE_WORDS = RING_WORDS + SDRAM_WORDS;
constexpr uint32_t POST_MAX = 5592405;
constexpr uint32_t FIFO_DEPTH = 32;
constexpr uint64_t COUNT_MASK = (1ull << 44) - 1;

enum Register {
  CONTROL = 0, STATUS = 1, MASK_LO = 2, MASK_HI = 3, VALUE_LO = 4, VALUE_HI = 5, POST_DEPTH = 6,
  POST_COUNT = 7, PRE_COUNT = 8, READ_ADDRESS = 9, READ_COUNT = 10, FIFO_PEAK = 11, PRE_DEPTH = 12, MEMORY = 13
};
enum StatusBit { ARMED = 1, TRIGGERED = 2, DONE = 4, OVERFLOW = 8, READING = 16, REFUSED = 32 };
enum ControlBit { ARM = 1, STOP = 2, FORCE = 4, PATTERN = 16, INPUT = 32 };

// Every engine shows its number above a 44-bit count of core cycles.
uint64_t probe_value(int engine, uint64_t count) { return uint64_t(engine) << 44 | (count & COUNT_MASK); }

// TRACE_MEMORY fields that the harness shows once the SDRAM is up: read
// latency 5, 9 passing phases, phase 17.
constexpr uint32_t MEMORY_DETAILS = 5u << 16 | 9u << 8 | 17u << 2;

struct Capture {
  int engine = 0;
  uint64_t trigger = 0;  // count of post-trigger sample 0
  uint32_t pre = 0, post = 0;
};

class Bench {
 public:
  Bench(const SdramFigures& figures, uint64_t core_period, unsigned seed)
      : top(new Vtrace_harness), model(figures, TIME_PERIOD_PS), core_period_(core_period), random(seed),
        shadow(SDRAM_WORDS, 0), known(SDRAM_WORDS, 0) {
    top->rst_core_n = 0;
    top->rst_time_n = 0;
    top->readback_ready = 1;
    top->memory_details = MEMORY_DETAILS >> 2;
    top->eval();
  }

  std::unique_ptr<Vtrace_harness> top;
  SdramModel model;
  uint64_t core_period_;
  std::mt19937 random;
  uint64_t now = 0, next_core = 0, next_time = 0;
  bool core_high = false, time_high = false;
  uint64_t core_cycles = 0, time_cycles = 0;
  uint64_t counter = 0;
  uint64_t errors = 0;

  // stimulus
  uint64_t trigger_in_at = UINT64_MAX;
  uint64_t glitch_at = UINT64_MAX;
  int ready_percent = 100;
  std::function<bool(uint64_t)> throttle;
  int core_reset_left = 0, time_reset_left = 0;

  // observation
  std::vector<uint32_t> received;
  std::vector<uint32_t> addresses;
  std::vector<uint32_t> last_at;
  uint64_t words_written = 0;
  uint64_t last_write = 0, longest_write_gap = 0;

  std::deque<std::pair<uint64_t, uint32_t>> read_words;  // time cycle, word

  // what the SDRAM must hold
  std::vector<uint32_t> shadow;
  std::vector<uint8_t> known;

  bool fail_fast = false;

  void fail(const std::string& text) {
    errors++;
    if (errors <= 30)
      std::fprintf(stderr, "tb_trace_capture: core cycle %llu: %s\n", (unsigned long long)core_cycles, text.c_str());
    if (fail_fast) std::exit(1);
  }

  void set_probe(int engine, uint64_t value) {
    for (int bit = 0; bit < 48; bit++) {
      int position = engine * 48 + bit;
      uint32_t& word = top->probe[position / 32];
      uint32_t mask = 1u << (position % 32);
      word = (value >> bit) & 1 ? word | mask : word & ~mask;
    }
  }

  void step() {
    uint64_t t = std::min(next_core, next_time);
    now = t;
    bool core_edge = next_core == t, time_edge = next_time == t;
    bool core_rise = core_edge && !core_high, time_rise = time_edge && !time_high;
    bool take = false, last = false;
    uint32_t data = 0, address = 0;
    if (time_rise) {
      SdramPins pins;
      pins.cke = top->sd_cke;
      pins.cs_n = top->sd_cs_n;
      pins.ras_n = top->sd_ras_n;
      pins.cas_n = top->sd_cas_n;
      pins.we_n = top->sd_we_n;
      pins.a = top->sd_a;
      pins.ba = top->sd_ba;
      pins.dqm = top->sd_dqm;
      pins.dq = top->sd_dq_out;
      pins.dq_driven = top->sd_dq_oe;
      model.edge(pins, now);
      // The harness takes read data at a fixed latency: the word of a READ
      // seen at this edge is on read_in for the edge CAS latency later.
      for (; !model.reads_out.empty(); model.reads_out.pop_front())
        read_words.push_back({time_cycles + CAS_LATENCY, model.reads_out.front().word});
      take = top->readback_valid && top->readback_ready;
      data = top->readback_data;
      address = top->readback_address;
      last = top->readback_last;
      if (top->memory_written) {
        if (last_write && time_cycles - last_write > longest_write_gap) longest_write_gap = time_cycles - last_write;
        last_write = time_cycles;
        words_written++;
      }
    }
    if (core_edge) {
      core_high = !core_high;
      top->clk_core = core_high;
      next_core += core_high ? core_period_ / 2 : core_period_ - core_period_ / 2;
    }
    if (time_edge) {
      time_high = !time_high;
      top->clk_time = time_high;
      next_time += TIME_PERIOD_PS / 2;
    }
    top->eval();
    if (time_rise) {
      time_cycles++;
      if (!read_words.empty() && read_words.front().first == time_cycles) {
        top->sd_dq_in = read_words.front().second;
        read_words.pop_front();
      } else {
        top->sd_dq_in = 0xDEADBEEFu ^ uint32_t(time_cycles);
      }
      if (take) {
        if (last) last_at.push_back(uint32_t(received.size()));
        received.push_back(data);
        addresses.push_back(address);
      }
      if (time_reset_left > 0 && --time_reset_left == 0) top->rst_time_n = 1;
      top->readback_ready = int(random() % 100) < ready_percent;
      top->throttle = throttle ? throttle(time_cycles) : false;
    }
    if (core_rise) {
      core_cycles++;
      counter++;
      for (int engine = 0; engine < 8; engine++) {
        uint64_t value = probe_value(engine, counter);
        if (counter == glitch_at) value ^= 8;
        set_probe(engine, value);
      }
      top->trigger_in = counter == trigger_in_at;
      if (core_reset_left > 0 && --core_reset_left == 0) top->rst_core_n = 1;
    }
    top->eval();
  }

  void core_cycle() {
    uint64_t start = core_cycles;
    while (core_cycles == start) step();
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; i++) core_cycle();
  }

  // Resets are asserted at once and released just after an edge of their own
  // clock, as the reset synchronizers do.
  void reset_core(int cycles) {
    top->rst_core_n = 0;
    top->eval();
    core_reset_left = cycles;
  }

  void reset_time(int cycles) {
    top->rst_time_n = 0;
    top->eval();
    time_reset_left = cycles;
  }

  void write(Register address, uint32_t data) {
    top->reg_write = 1;
    top->reg_address = address;
    top->reg_write_data = data;
    core_cycle();
    top->reg_write = 0;
  }

  uint32_t read(Register address) {
    top->reg_address = address;
    core_cycle();
    return top->reg_read_data;
  }

  bool wait_status(uint32_t bits, uint32_t want, uint64_t limit, const char* what) {
    for (uint64_t waited = 0; waited < limit; waited += 64) {
      if ((read(STATUS) & bits) == want) return true;
      run(63);
    }
    fail(std::string("timed out waiting for ") + what);
    return false;
  }

  void wait_initialized() {
    for (int i = 0; i < 40000 && !top->memory_initialized; i++) core_cycle();
    if (!top->memory_initialized) fail("SDRAM never initialized");
  }

  // EXPECTED TRACE
  void store(const Capture& capture) {
    for (uint32_t j = 0; j < capture.post; j += 2) {
      uint64_t even = probe_value(capture.engine, capture.trigger + j);
      bool paired = j + 1 < capture.post;
      uint64_t odd = paired ? probe_value(capture.engine, capture.trigger + j + 1) : 0;
      uint32_t word = j / 2 * 3;
      shadow[word] = uint32_t(even >> 16);
      shadow[word + 1] = uint32_t(even << 16) | uint32_t(odd >> 32);
      known[word] = known[word + 1] = 1;
      if (paired) {
        shadow[word + 2] = uint32_t(odd);
        known[word + 2] = 1;
      }
    }
  }

  void forget() { std::fill(known.begin(), known.end(), 0); }

  bool expected(const Capture& capture, uint32_t word, uint32_t& value) {
    if (word >= TRACE_WORDS) {
      value = 0;
      return true;
    }
    if (word >= RING_WORDS) {
      value = shadow[word - RING_WORDS];
      return known[word - RING_WORDS];
    }
    uint32_t pair = word / 3, phase = word % 3;
    uint32_t first = capture.pre >= RING_SAMPLES ? 0 : RING_SAMPLES - capture.pre;
    uint32_t needed_low = phase == 2 ? 2 * pair + 1 : 2 * pair;
    if (needed_low < first) return false;
    uint64_t even = probe_value(capture.engine, capture.trigger - RING_SAMPLES + 2 * pair);
    uint64_t odd = probe_value(capture.engine, capture.trigger - RING_SAMPLES + 2 * pair + 1);
    value = phase == 0 ? uint32_t(even >> 16) : phase == 1 ? uint32_t(even << 16) | uint32_t(odd >> 32) : uint32_t(odd);
    return true;
  }

  // Reads words without checking them, to learn where a forced trigger fell.
  uint64_t fetch_sample(uint32_t address) {
    received.clear();
    addresses.clear();
    last_at.clear();
    write(READ_ADDRESS, address);
    write(READ_COUNT, 3);
    for (int i = 0; i < 100 && (received.size() < 3 || (read(STATUS) & READING)); i++) run(63);
    if (received.size() != 3) {
      fail("fetch gave " + std::to_string(received.size()) + " words");
      return 0;
    }
    return (uint64_t(received[0]) << 16 | received[1] >> 16) & COUNT_MASK;
  }

  // Reads count words from address and checks each one that the trace defines.
  uint64_t check_readback(const Capture& capture, uint32_t address, uint32_t count, uint64_t limit) {
    received.clear();
    addresses.clear();
    last_at.clear();
    write(READ_ADDRESS, address);
    write(READ_COUNT, count);
    uint64_t start = core_cycles;
    while (core_cycles - start < limit) {
      run(255);
      if (received.size() >= count && !(read(STATUS) & READING)) break;
    }
    if (received.size() != count)
      fail("readback of " + std::to_string(count) + " words gave " + std::to_string(received.size()));
    if (last_at.size() != 1 || last_at[0] != count - 1) fail("last flag not on the final word alone");
    for (uint32_t i = 0; i < addresses.size(); i++) {
      if (addresses[i] != ((address + i) & 0xFFFFFF)) {
        fail("readback address of word " + std::to_string(i) + " is " + std::to_string(addresses[i]) +
             ", expected " + std::to_string((address + i) & 0xFFFFFF));
        break;
      }
    }
    uint64_t checked = 0;
    for (uint32_t i = 0; i < received.size(); i++) {
      uint32_t value;
      if (!expected(capture, address + i, value)) continue;
      checked++;
      if (received[i] != value) {
        char text[160];
        std::snprintf(text, sizeof text, "readback word %u is %08x, expected %08x", address + i, received[i], value);
        fail(text);
      }
    }
    return checked;
  }

  void check_status(uint32_t status, uint32_t mask, uint32_t want, const char* what) {
    if ((status & mask) != want) {
      char text[160];
      std::snprintf(text, sizeof text, "%s: status %02x, expected %02x under mask %02x", what, status, want, mask);
      fail(text);
    }
  }
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  SdramFigures figures;
  unsigned seed = 1;
  uint64_t core_period = 19997;
  std::string plant, only;
  bool fail_fast = false;
  for (int i = 1; i < argc; i++) {
    if (figures.parse(argv[i])) continue;
    if (!std::strncmp(argv[i], "+seed=", 6)) seed = unsigned(std::atoi(argv[i] + 6));
    else if (!std::strncmp(argv[i], "+core_period=", 13)) core_period = std::strtoull(argv[i] + 13, nullptr, 0);
    else if (!std::strncmp(argv[i], "+plant=", 7)) plant = argv[i] + 7;
    else if (!std::strncmp(argv[i], "+only=", 6)) only = argv[i] + 6;
    else if (!std::strcmp(argv[i], "+fail_fast")) fail_fast = true;
    else {
      std::fprintf(stderr, "tb_trace_capture: unknown option %s\n", argv[i]);
      return 2;
    }
  }
  auto enabled = [&](const char* name) { return only.empty() || only.find(name) != std::string::npos; };

  Bench bench(figures, core_period, seed);
  bench.fail_fast = fail_fast;
  bench.reset_core(4);
  bench.reset_time(10);
  bench.run(8);
  bench.wait_initialized();

  // MEMORY STATUS
  // A capture waits for the ready bit, so a failed training holds an ARM.
  if (enabled("memory")) {
    bench.run(4);
    uint32_t memory = bench.read(MEMORY);
    if (memory != (MEMORY_DETAILS | 1))
      bench.fail("TRACE_MEMORY reads " + std::to_string(memory) + ", expected " + std::to_string(MEMORY_DETAILS | 1));
    bench.top->training_failed = 1;
    bench.run(4);
    memory = bench.read(MEMORY);
    if (memory != (MEMORY_DETAILS | 2))
      bench.fail("TRACE_MEMORY after a failed training reads " + std::to_string(memory));
    bench.write(CONTROL, ARM | FORCE);
    bench.run(2000);
    bench.check_status(bench.read(STATUS), 0x3F, ARMED, "ARM with the SDRAM not ready");
    if (bench.read(PRE_COUNT) != 0) bench.fail("capture started with the SDRAM not ready");
    bench.write(CONTROL, STOP);
    bench.run(10);
    bench.check_status(bench.read(STATUS), ARMED | TRIGGERED, 0, "STOP with the SDRAM not ready");
    bench.top->training_failed = 0;
    bench.run(4);

    // A time reset clears every bit of the status at once, and the fields may cross a
    // cycle ahead of bits 1:0. The harness shows that by clearing the fields a core cycle
    // before the reset. Read on every cycle, TRACE_MEMORY must give the whole status of
    // before the drop or of after it, and the same across the rise after training.
    uint32_t ready = MEMORY_DETAILS | 1;
    std::vector<uint32_t> reads;
    bench.top->memory_details = 0;
    bench.core_cycle();
    bench.reset_time(3);
    for (int i = 0; i < 12; i++) reads.push_back(bench.read(MEMORY));
    bench.top->memory_details = MEMORY_DETAILS >> 2;
    while (reads.size() < 60000 && reads.back() != ready) reads.push_back(bench.read(MEMORY));
    for (int i = 0; i < 4; i++) reads.push_back(bench.read(MEMORY));
    size_t before = 0, down = 0, after = 0;
    for (uint32_t value : reads) {
      if (value != ready && value != 0) {
        char text[120];
        std::snprintf(text, sizeof text, "TRACE_MEMORY reads %08x across a drop, neither %08x nor 0", value, ready);
        bench.fail(text);
      }
      if (value == ready) (down == 0 ? before : after)++;
      else down++;
    }
    std::printf("memory drop: TRACE_MEMORY read %zu times before the drop, %zu times down and %zu times after\n",
                before, down, after);
    if (before == 0 || down == 0 || after < 4)
      bench.fail("TRACE_MEMORY read " + std::to_string(before) + " times before the drop, " + std::to_string(down) +
                 " times down and " + std::to_string(after) + " times after");
    bench.wait_initialized();
  }

  // FULL-LENGTH CAPTURE
  // Engine 5 is sampled from a pattern trigger with the ring full, and the
  // post-trigger depth is the whole SDRAM. Every sample is read back.
  if (enabled("full")) {
    Capture capture{5, bench.counter + 20000, RING_SAMPLES, POST_MAX};
    uint64_t value = probe_value(5, capture.trigger);
    bench.write(MASK_LO, 0xFFFFFFFFu);
    bench.write(MASK_HI, 0xFFFF);
    bench.write(VALUE_LO, uint32_t(value));
    bench.write(VALUE_HI, uint32_t(value >> 32));
    bench.write(POST_DEPTH, 0xFFFFFF);
    if (bench.read(POST_DEPTH) != POST_MAX) bench.fail("post depth not limited to the SDRAM");
    if (plant == "depth") capture.post = POST_MAX - 1;
    if (plant == "glitch") bench.glitch_at = capture.trigger - 100;
    if (plant == "throttle") bench.throttle = [](uint64_t cycle) { return cycle % 4000 < 2000; };
    if (plant == "memory") bench.model.corrupt_write(bench.model.writes + 4000000);
    bench.write(CONTROL, 5 << 8 | PATTERN | ARM);
    bench.check_status(bench.read(STATUS), 0x3F, ARMED, "after ARM");
    uint64_t armed_at = bench.core_cycles, written_before = bench.words_written;
    uint64_t time_before = bench.time_cycles;
    bench.last_write = 0;
    bench.longest_write_gap = 0;
    bench.wait_status(DONE, DONE, plant == "timeout" ? 1000 : POST_MAX + 100000, "the full capture");
    uint64_t time_spent = bench.time_cycles - time_before;
    uint32_t status = bench.read(STATUS);
    bench.check_status(status, 0x3F, TRIGGERED | DONE, "full capture");
    if (bench.read(POST_COUNT) != capture.post) bench.fail("post count of the full capture");
    if (bench.read(PRE_COUNT) != RING_SAMPLES) bench.fail("pre count of the full capture");
    uint32_t peak = bench.read(FIFO_PEAK);
    uint64_t written = bench.words_written - written_before;
    std::printf("full capture: %u post-trigger samples in %llu core cycles, %llu SDRAM words written, "
                "drain %.1f MB/s averaged over the capture, longest write gap %llu time cycles, "
                "write FIFO peak %u of %u entries\n",
                capture.post, (unsigned long long)(bench.core_cycles - armed_at), (unsigned long long)written,
                written * 4.0 / (time_spent * 8e-9) / 1e6, (unsigned long long)bench.longest_write_gap, peak,
                FIFO_DEPTH);
    if (peak >= FIFO_DEPTH) bench.fail("write FIFO filled");
    bench.store(capture);
    bench.ready_percent = 90;
    uint64_t checked = bench.check_readback(capture, 0, RING_WORDS + 1, 100000);
    checked += bench.check_readback(capture, RING_WORDS + 1, SDRAM_WORDS + 3, 12000000);
    std::printf("full readback: %llu words checked, %u samples\n", (unsigned long long)checked,
                RING_SAMPLES + capture.post);
    if (checked != RING_WORDS + SDRAM_WORDS + 4) bench.fail("not every word of the full trace was checked");
    bench.throttle = nullptr;
    bench.glitch_at = UINT64_MAX;
  }

  // PARTIAL RING, ODD DEPTH, UNALIGNED READS
  if (enabled("partial")) {
    uint64_t target = bench.counter + 1000;
    bench.write(MASK_LO, 0xFFFF);
    bench.write(MASK_HI, 0);
    bench.write(VALUE_LO, uint32_t(target & 0xFFFF));
    bench.write(POST_DEPTH, 1001);
    bench.write(CONTROL, 2 << 8 | PATTERN | ARM);
    bench.wait_status(DONE, DONE, 100000, "the partial capture");
    bench.check_status(bench.read(STATUS), 0x3F, TRIGGERED | DONE, "partial capture");
    Capture capture{2, target, bench.read(PRE_COUNT), bench.read(POST_COUNT)};
    if (capture.post != 1001) bench.fail("post count of the partial capture");
    if (capture.pre < 980 || capture.pre > 1000) bench.fail("pre count " + std::to_string(capture.pre));
    bench.store(capture);
    bench.ready_percent = 60;
    uint64_t checked = bench.check_readback(capture, RING_WORDS - 7, 7 + 1502 + 3, 100000);
    checked += bench.check_readback(capture, RING_WORDS - 3 * 400 - 2, 40, 100000);
    checked += bench.check_readback(capture, TRACE_WORDS - 5, 9, 100000);
    checked += bench.check_readback(capture, 0, 3, 100000);
    std::printf("partial capture: %u pre-trigger and %u post-trigger samples, %llu words checked\n", capture.pre,
                capture.post, (unsigned long long)checked);
  }

  // OVERFLOW
  // The memory port is held for half of every 32 us, which drains less than
  // the samples bring, so the capture must end at the first lost sample.
  if (enabled("overflow")) {
    if (plant != "unthrottled") bench.throttle = [](uint64_t cycle) { return cycle % 4000 < 2000; };
    bench.trigger_in_at = bench.counter + 5000;
    Capture capture{7, bench.trigger_in_at, 0, 0};
    bench.write(POST_DEPTH, 400000);
    bench.write(CONTROL, 7 << 8 | INPUT | ARM);
    bench.wait_status(DONE, DONE, 500000, "the overflow capture");
    bench.throttle = nullptr;
    uint32_t status = bench.read(STATUS);
    bench.check_status(status, 0x3F, TRIGGERED | DONE | OVERFLOW, "throttled capture");
    capture.pre = bench.read(PRE_COUNT);
    capture.post = bench.read(POST_COUNT);
    std::printf("overflow: status %02x, %u samples stored of 400000, write FIFO peak %u\n", status, capture.post,
                bench.read(FIFO_PEAK));
    if (capture.post == 0 || capture.post >= 400000)
      bench.fail("overflow capture stored " + std::to_string(capture.post));
    bench.store(capture);
    bench.ready_percent = 100;
    bench.check_readback(capture, RING_WORDS - 30, 30 + (capture.post * 3 + 1) / 2, 2000000);
    bench.trigger_in_at = UINT64_MAX;
  }

  // FORCE AND STOP
  if (enabled("stop")) {
    bench.write(POST_DEPTH, 50000);
    bench.write(CONTROL, 1 << 8 | ARM);
    bench.run(3000);
    bench.check_status(bench.read(STATUS), 0x3F, ARMED, "armed without a trigger source");
    bench.write(CONTROL, 1 << 8 | FORCE);
    bench.run(1000);
    bench.write(CONTROL, 1 << 8 | STOP);
    bench.wait_status(DONE, DONE, 10000, "the stopped capture");
    bench.check_status(bench.read(STATUS), 0x3F, TRIGGERED | DONE, "forced and stopped capture");
    Capture capture{1, 0, bench.read(PRE_COUNT), bench.read(POST_COUNT)};
    if (capture.post < 900 || capture.post > 1100) bench.fail("stopped capture stored " + std::to_string(capture.post));
    capture.trigger = bench.fetch_sample(RING_WORDS);
    bench.store(capture);
    bench.check_readback(capture, RING_WORDS - 300, 300 + (capture.post * 3 + 1) / 2, 100000);

    // A STOP before any trigger freezes the ring as a trigger would.
    bench.write(CONTROL, 1 << 8 | ARM);
    bench.run(500);
    bench.write(CONTROL, 1 << 8 | STOP);
    bench.wait_status(DONE, DONE, 10000, "the capture stopped before its trigger");
    bench.check_status(bench.read(STATUS), 0x3F, DONE, "stopped before the trigger");
    if (bench.read(POST_COUNT) != 0) bench.fail("post count after a stop before the trigger");
    Capture ring{1, 0, bench.read(PRE_COUNT), 0};
    if (ring.pre < 490 || ring.pre > 510) bench.fail("pre count after a stop " + std::to_string(ring.pre));
    bench.fetch_sample(RING_WORDS - 3);
    ring.trigger = ((uint64_t(bench.received[1]) << 32 | bench.received[2]) & COUNT_MASK) + 1;
    bench.check_readback(ring, RING_WORDS - 3 * ring.pre / 2, 3 * ring.pre / 2, 10000);
  }

  // PRE-TRIGGER DEPTH
  // Every source is held until the ring holds PRE_DEPTH samples of the
  // capture, and the trigger sample is always trace word 12288.
  if (enabled("pre_depth")) {
    auto pre_start = [](uint32_t pre) { return 3 * ((RING_SAMPLES - pre) / 2); };
    bench.write(PRE_DEPTH, 9000);
    if (bench.read(PRE_DEPTH) != RING_SAMPLES) bench.fail("pre depth not limited to the ring");
    bench.write(POST_DEPTH, 600);
    bench.write(MASK_LO, 0);
    bench.write(MASK_HI, 0);
    bench.write(VALUE_LO, 0);
    bench.write(VALUE_HI, 0);

    // FORCE at ARM is taken on exactly the sample after PRE_DEPTH ring samples.
    bench.write(PRE_DEPTH, 3000);
    bench.write(CONTROL, 3 << 8 | ARM | FORCE);
    bench.wait_status(DONE, DONE, 100000, "the forced capture with a pre depth");
    bench.check_status(bench.read(STATUS), 0x3F, TRIGGERED | DONE, "forced capture with a pre depth");
    Capture forced{3, 0, bench.read(PRE_COUNT), bench.read(POST_COUNT)};
    if (forced.pre != 3000) bench.fail("pre count of the forced capture " + std::to_string(forced.pre));
    if (forced.post != 600) bench.fail("post count of the forced capture " + std::to_string(forced.post));
    forced.trigger = bench.fetch_sample(RING_WORDS);
    bench.store(forced);
    uint64_t checked = bench.check_readback(forced, pre_start(3000), RING_WORDS - pre_start(3000) + 900, 100000);
    if (checked != RING_WORDS - pre_start(3000) + 900) bench.fail("forced capture: not every word was checked");

    // A record FIFO pulse before PRE_DEPTH is dropped, and the next one is
    // taken on the sample of its own cycle.
    bench.write(PRE_DEPTH, 2000);
    bench.write(CONTROL, 7 << 8 | INPUT | ARM);
    uint64_t armed_at = bench.counter;
    bench.trigger_in_at = armed_at + 1000;
    bench.run(1500);
    bench.check_status(bench.read(STATUS), 0x3F, ARMED, "record FIFO pulse before the pre depth");
    bench.trigger_in_at = armed_at + 2600;
    bench.wait_status(DONE, DONE, 100000, "the input capture with a pre depth");
    bench.check_status(bench.read(STATUS), 0x3F, TRIGGERED | DONE, "input capture with a pre depth");
    Capture input{7, bench.trigger_in_at, bench.read(PRE_COUNT), bench.read(POST_COUNT)};
    bench.trigger_in_at = UINT64_MAX;
    if (input.pre < 2000 || input.pre > 2600) bench.fail("pre count of the input capture " + std::to_string(input.pre));
    uint64_t first = bench.fetch_sample(RING_WORDS);
    if (first != (probe_value(7, input.trigger) & COUNT_MASK))
      bench.fail("trace word 12288 holds sample " + std::to_string(first) + ", expected the trigger sample " +
                 std::to_string(input.trigger));
    bench.store(input);
    bench.check_readback(input, pre_start(input.pre), RING_WORDS - pre_start(input.pre) + 900, 100000);

    // A pattern that matches every 1024 samples is taken at its first match
    // after PRE_DEPTH.
    bench.write(PRE_DEPTH, 2500);
    bench.write(MASK_LO, 0x3FF);
    bench.write(VALUE_LO, 0x155);
    bench.write(CONTROL, 4 << 8 | PATTERN | ARM);
    bench.wait_status(DONE, DONE, 100000, "the pattern capture with a pre depth");
    bench.check_status(bench.read(STATUS), 0x3F, TRIGGERED | DONE, "pattern capture with a pre depth");
    Capture pattern{4, 0, bench.read(PRE_COUNT), bench.read(POST_COUNT)};
    if (pattern.pre < 2500 || pattern.pre >= 2500 + 1024)
      bench.fail("pre count of the pattern capture " + std::to_string(pattern.pre));
    pattern.trigger = bench.fetch_sample(RING_WORDS);
    if ((pattern.trigger & 0x3FF) != 0x155) bench.fail("pattern capture triggered off the pattern");
    bench.store(pattern);
    bench.check_readback(pattern, pre_start(pattern.pre), RING_WORDS - pre_start(pattern.pre) + 900, 100000);
    bench.write(MASK_LO, 0);
    bench.write(VALUE_LO, 0);

    // With PRE_DEPTH 8192 the whole ring belongs to the capture.
    bench.write(PRE_DEPTH, RING_SAMPLES);
    bench.write(CONTROL, 5 << 8 | ARM | FORCE);
    bench.wait_status(DONE, DONE, 100000, "the capture with a full pre depth");
    Capture full{5, 0, bench.read(PRE_COUNT), bench.read(POST_COUNT)};
    if (full.pre != RING_SAMPLES) bench.fail("pre count with a full pre depth " + std::to_string(full.pre));
    full.trigger = bench.fetch_sample(RING_WORDS);
    bench.store(full);
    checked = bench.check_readback(full, 0, RING_WORDS + 900, 100000);
    if (checked != RING_WORDS + 900) bench.fail("full pre depth: not every word was checked");
    bench.write(PRE_DEPTH, 0);
    std::printf("pre depth: forced capture at %u, input capture at %u, pattern capture at %u and full ring at %u "
                "pre-trigger samples\n", forced.pre, input.pre, pattern.pre, full.pre);
  }

  // REFUSED REQUESTS
  if (enabled("refuse")) {
    uint32_t count_before = bench.read(READ_COUNT);
    bench.write(CONTROL, ARM);
    bench.run(100);
    if (plant != "no_conflict") bench.write(READ_COUNT, 10);
    bench.run(100);
    bench.check_status(bench.read(STATUS), 0x3F, ARMED | REFUSED, "readback during a capture");
    if (bench.read(READ_COUNT) != count_before) bench.fail("a refused readback request changed READ_COUNT");
    bench.write(CONTROL, 6 << 8 | INPUT | PATTERN | ARM);
    if (bench.read(CONTROL) != 0) bench.fail("a refused ARM changed TRACE_CONTROL");
    bench.write(STATUS, REFUSED);
    bench.check_status(bench.read(STATUS), REFUSED, 0, "refused flag cleared");
    bench.write(CONTROL, STOP);
    bench.wait_status(DONE, DONE, 10000, "the stopped capture");
    bench.ready_percent = 5;
    bench.write(READ_ADDRESS, RING_WORDS);
    bench.write(READ_COUNT, 2000);
    bench.run(200);
    bench.write(CONTROL, ARM);
    bench.check_status(bench.read(STATUS), ARMED | READING | REFUSED, READING | REFUSED, "ARM during a readback");
    bench.ready_percent = 100;
    bench.wait_status(READING, 0, 100000, "the readback to end");
    bench.write(STATUS, REFUSED);
    bench.write(CONTROL, ARM | FORCE);
    bench.run(100);
    bench.write(CONTROL, STOP);
    bench.wait_status(DONE, DONE, 10000, "the capture after a readback");
    bench.check_status(bench.read(STATUS), 0x3F, TRIGGERED | DONE, "capture after a readback");
  }

  // CORE RESET IN MID-CAPTURE
  // ARM lands in the first cycle after the reset, while the write FIFO is
  // still relinking, and the capture must wait for it. The write is carried
  // out in the third cycle, before the register unit could read again.
  if (enabled("core_reset")) {
    bench.write(PRE_DEPTH, 100);
    bench.write(POST_DEPTH, 1000000);
    bench.write(CONTROL, 3 << 8 | ARM | FORCE);
    bench.run(100000);
    bench.reset_core(3);
    while (!bench.top->rst_core_n) bench.core_cycle();
    bench.forget();
    bench.write(CONTROL, 4 << 8 | ARM | FORCE);
    bench.run(2);
    bench.check_status(bench.read(STATUS), 0x3F & ~TRIGGERED, ARMED, "status after a core reset");
    if (bench.read(PRE_DEPTH) != 0) bench.fail("pre depth after a core reset");
    if (bench.read(MEMORY) != (MEMORY_DETAILS | 1)) bench.fail("TRACE_MEMORY after a core reset");
    bench.run(3000);
    bench.write(CONTROL, STOP);
    bench.wait_status(DONE, DONE, 100000, "the capture after a core reset");
    bench.check_status(bench.read(STATUS), 0x3F, TRIGGERED | DONE, "capture after a core reset");
    Capture capture{4, 0, bench.read(PRE_COUNT), bench.read(POST_COUNT)};
    if (capture.post < 2900 || capture.post > 3100) bench.fail("post count after a core reset");
    capture.trigger = bench.fetch_sample(RING_WORDS);
    bench.store(capture);
    bench.check_readback(capture, RING_WORDS - 3 * capture.pre / 2, 3 * capture.pre / 2 + (capture.post * 3 + 1) / 2,
                         100000);
  }

  // TIME RESET IN MID-CAPTURE
  // The controller initializes the SDRAM again, so samples are lost and the
  // capture must end flagged. The next capture must be exact.
  if (enabled("time_reset")) {
    bench.write(POST_DEPTH, 1000000);
    bench.write(CONTROL, 6 << 8 | ARM | FORCE);
    bench.run(200000);
    bench.reset_time(3);
    while (!bench.top->rst_time_n) bench.step();
    if (bench.top->readback_valid || bench.top->memory_written)
      bench.fail("time side busy in its first cycle after reset");
    bench.forget();
    bench.wait_status(DONE, DONE, 1200000, "the capture cut by a time reset");
    uint32_t status = bench.read(STATUS);
    bench.check_status(status, 0x3F, TRIGGERED | DONE | OVERFLOW, "capture cut by a time reset");
    std::printf("time reset: capture ended with status %02x and %u samples counted\n", status, bench.read(POST_COUNT));
    bench.wait_initialized();
    bench.write(POST_DEPTH, 20000);
    bench.write(CONTROL, 6 << 8 | ARM | FORCE);
    bench.wait_status(DONE, DONE, 100000, "the capture after a time reset");
    bench.check_status(bench.read(STATUS), 0x3F, TRIGGERED | DONE, "capture after a time reset");
    Capture capture{6, 0, bench.read(PRE_COUNT), bench.read(POST_COUNT)};
    capture.trigger = bench.fetch_sample(RING_WORDS);
    bench.store(capture);
    bench.check_readback(capture, RING_WORDS - 600, 600 + 30000, 200000);
  }

  // RESETS DURING A READBACK
  if (enabled("reset_readback")) {
    Capture capture{6, 0, 0, 0};
    bench.ready_percent = 30;
    bench.received.clear();
    bench.write(READ_ADDRESS, RING_WORDS);
    bench.write(READ_COUNT, 200000);
    bench.run(2000);
    bench.reset_time(3);
    while (!bench.top->rst_time_n) bench.step();
    bench.wait_status(READING, 0, 1000, "a readback cut by a time reset");
    std::printf("time reset during readback: %zu of 200000 words delivered\n", bench.received.size());
    if (bench.received.size() >= 200000) bench.fail("readback not cut by the time reset");
    bench.wait_initialized();
    bench.check_readback(capture, RING_WORDS, 30000, 200000);

    // The time side finishes the readback, and an ARM in the first cycle
    // after the core reset is refused because the ring is still being read.
    bench.ready_percent = 30;
    bench.received.clear();
    bench.write(READ_ADDRESS, RING_WORDS);
    bench.write(READ_COUNT, 20000);
    bench.run(2000);
    bench.reset_core(3);
    while (!bench.top->rst_core_n) bench.core_cycle();
    bench.write(CONTROL, ARM | FORCE);
    bench.run(4);
    bench.check_status(bench.read(STATUS), ARMED | REFUSED, REFUSED, "ARM after a core reset during a readback");
    bench.wait_status(READING, 0, 200000, "the readback across a core reset");
    if (bench.received.size() != 20000)
      bench.fail("readback across a core reset gave " + std::to_string(bench.received.size()));
    for (uint32_t i = 0; i < bench.received.size(); i++) {
      uint32_t value;
      if (bench.expected(capture, RING_WORDS + i, value) && bench.received[i] != value) {
        bench.fail("readback across a core reset, word " + std::to_string(i));
        break;
      }
    }
    bench.ready_percent = 100;

    // A request written in either of the two cycles after a core reset waits until the
    // readback state has crossed. During a readback it is then refused, and none of the
    // fields of its write is stored. With no readback it is taken.
    for (int variant = 0; variant < 4; variant++) {
      bool control = variant < 2, running = variant < 3;
      if (running) {
        bench.ready_percent = 30;
        bench.write(READ_ADDRESS, RING_WORDS);
        bench.write(READ_COUNT, 20000);
        bench.run(2000);
      }
      bench.received.clear();
      bench.reset_core(3);
      while (!bench.top->rst_core_n) bench.core_cycle();
      if (variant == 1 || variant == 3) {
        uint32_t first = bench.read(STATUS);
        if (!running) bench.check_status(first, 0x3F, 0, "status in the first cycle after a core reset");
      }
      if (control) bench.write(CONTROL, 6 << 8 | INPUT | PATTERN | ARM | FORCE);
      else bench.write(READ_COUNT, 77);
      bench.run(4);
      const char* what = control ? "ARM" : "readback request";
      std::string when = std::string(what) + " in cycle " + std::to_string(variant % 2) + " after a core reset";
      if (running) {
        bench.check_status(bench.read(STATUS), ARMED | READING | REFUSED, READING | REFUSED,
                           (when + " during a readback").c_str());
        if (bench.read(CONTROL) != 0) bench.fail("a refused " + when + " changed TRACE_CONTROL");
        if (bench.read(READ_COUNT) != 0) bench.fail("a refused " + when + " changed READ_COUNT");
        bench.ready_percent = 100;
        bench.wait_status(READING, 0, 200000, "the readback across a core reset");
        bench.write(STATUS, REFUSED);
      } else {
        if (bench.read(READ_COUNT) != 77) bench.fail("a " + when + " did not set READ_COUNT");
        bench.wait_status(READING, 0, 200000, "the readback after a core reset");
        bench.check_status(bench.read(STATUS), 0x3F, 0, when.c_str());
        if (bench.received.size() != 77)
          bench.fail("a " + when + " read back " + std::to_string(bench.received.size()) + " words");
      }
    }
  }

  bench.run(1000);
  bench.model.finish(bench.now);
  std::printf("model: %llu ACT, %llu REF, %llu READ, %llu WRITE, %llu initializations, "
              "longest refresh interval %.3f us\n",
              (unsigned long long)bench.model.activates, (unsigned long long)bench.model.refreshes,
              (unsigned long long)bench.model.reads, (unsigned long long)bench.model.writes,
              (unsigned long long)bench.model.initializations, bench.model.longest_refresh_interval_us);
  uint64_t errors = bench.errors + bench.model.errors;
  std::printf("tb_trace_capture: %s, %llu core cycles, %llu time cycles, %llu errors (%llu from the model)\n",
              errors ? "FAIL" : "PASS", (unsigned long long)bench.core_cycles, (unsigned long long)bench.time_cycles,
              (unsigned long long)errors, (unsigned long long)bench.model.errors);
  return errors ? 1 : 0;
}
