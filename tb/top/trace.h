#pragma once

#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "bridge.h"
#include "score.h"

class Env;

namespace trace {

// REGISTERS
enum Register : uint16_t {
  CONTROL = 0x0020, STATUS, MASK_LO, MASK_HI, VALUE_LO, VALUE_HI, POST_DEPTH, POST_COUNT, PRE_COUNT,
  READ_ADDRESS, READ_COUNT, FIFO_PEAK, PRE_DEPTH, MEMORY
};
enum Control : uint32_t { ARM = 1, STOP = 2, FORCE = 4, PATTERN = 1 << 4, INPUT = 1 << 5 };
enum Status : uint32_t { CAPTURING = 1, TRIGGERED = 2, DONE = 4, OVERFLOW = 8, READING = 16, REFUSED = 32 };
enum Memory : uint32_t { READY = 1, TRAINING_FAILED = 2 };

constexpr uint32_t RING = 8192, RING_WORDS = 12288, POST_LIMIT = 5592405, FIFO_ENTRIES = 64;
constexpr uint32_t SDRAM_WORDS = 1u << 23, TRACE_WORDS = RING_WORDS + SDRAM_WORDS;
constexpr uint32_t POST_DEPTH_RESET = POST_LIMIT;

// PROBE BUS
constexpr uint64_t RECORD_DROPPED = 1ull << 43, RECORD_PASSED = 1ull << 42, FRAME_ERROR = 1ull << 41,
                   NO_HIT = 1ull << 40, HIT = 1ull << 39, WORD_TAKEN = 1ull << 34;
inline int cycle_of(uint64_t sample) { return int(sample >> 44) & 15; }
inline int rule_of(uint64_t sample) { return int(sample >> 35) & 15; }
inline int kind_of(uint64_t sample) { return int(sample >> 32) & 3; }

inline uint32_t memory_phase(uint32_t memory) { return (memory >> 2) & 31; }
inline uint32_t memory_passing(uint32_t memory) { return (memory >> 8) & 31; }
inline uint32_t memory_latency(uint32_t memory) { return (memory >> 16) & 7; }

struct Setup {
  int engine = 0;
  uint32_t sources = 0;  // PATTERN and INPUT
  bool force = false;    // FORCE written together with ARM
  uint64_t mask = 0, value = 0;
  uint32_t pre_depth = 0, post_depth = 0;
};

struct Capture {
  std::string name;
  Setup setup;
  int tap = 0;
  uint32_t status = 0, post_count = 0, pre_count = 0, fifo_peak = 0;
  Time armed = 0, ended = 0;
  std::vector<uint64_t> samples;  // the capture's ring samples, then its post-trigger samples
  size_t trigger = 0;             // index of the trigger sample in samples
  bool decode = true;             // compare the probe fields with the frames of the tap
};

// One readback as the host link delivers it.
struct Readback {
  uint32_t first = 0, count = 0;
  std::vector<uint32_t> words;
  std::vector<uint8_t> seen;
  uint32_t next = 0;
  uint64_t received = 0, messages = 0, gaps = 0;
  bool active = false, finished = false;
  bool gaps_allowed = false;  // a reset may lose words in flight
  bool cut_allowed = false;   // a time reset may end it without status 1
  Time requested = 0, first_word = NEVER, last_word = 0;
  bool has(uint32_t address) const { return address >= first && address - first < count && seen[address - first]; }
  uint32_t word(uint32_t address) const { return words[address - first]; }
};

// Trace registers, readback and the checks of a capture.
class Host {
 public:
  explicit Host(Env& env) : env_(env) {}

  void message(const TraceMessage& message);

  uint32_t status();
  uint32_t memory();
  void wait_memory_ready(Time timeout);
  void setup(const Setup& setup);
  std::shared_ptr<Mark> arm(const Setup& setup);
  uint32_t wait_done(Time timeout);
  void collect(Capture& capture);  // counts, status and FIFO_PEAK of the capture just ended
  void start_readback(uint32_t first, uint32_t count);
  void wait_readback(Time timeout);
  void read_samples(Capture& capture, Time timeout);

  // Set up and armed, with the time the ARM write was taken
  Capture start(const std::string& name, const Setup& setup);
  // A whole capture: set up, arm, wait for its end, read it back and check it.
  Capture run(const std::string& name, const Setup& setup, Time timeout);
  // The rest of a started capture: wait for its end, read it back, check and keep it.
  void complete(Capture& capture, Time timeout, Time read_timeout);

  int check_capture(const Capture& capture);
  // After Env::finish, when every record is matched to its frame.
  int check_probe(const Capture& capture);
  void keep(Capture capture) { captures.push_back(std::move(capture)); }
  int check_kept();

  Readback readback;
  uint64_t stray_messages = 0;
  std::vector<Capture> captures;
  uint64_t samples_checked = 0, frames_checked = 0, decisions_checked = 0, records_checked = 0;
  uint64_t frames_lost = 0, frames_cut = 0;  // in a reset window of the tap, seen by check_probe

 private:
  const std::vector<TapRules>& rules(int suite, int content);
  Env& env_;
  std::map<std::pair<int, int>, std::vector<TapRules>> rules_;
};

// Trace word of one sample of a region whose first pair starts at word base.
uint64_t sample_at(const Readback& readback, uint32_t base, uint32_t index);

}  // namespace trace
