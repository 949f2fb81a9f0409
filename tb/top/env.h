#pragma once

#include <array>
#include <map>
#include <memory>

#include "bridge.h"
#include "phy.h"
#include "score.h"
#include "sdram.h"
#include "trace.h"

struct Options {
  std::string data = "build/tb";     // generated suites, banks and expected results
  std::string cases = "tests/cases";  // suites from the model
  uint64_t seed = 1;
  bool long_run = false;
  std::string coverage;  // coverage data file, empty for none
  std::string functional;  // folder for the functional coverage summaries, empty for none
  Time sdram_delay = 0;   // read eye delay of the SDRAM model, 0 for one picked by the seed
};

Time default_sdram_delay(uint64_t seed);

// TRAFFIC SOURCE
struct Feeder {
  int suite = -1;
  const Suite* frames = nullptr;
  std::vector<int> indices;  // frames to pick from
  bool random = true;
  bool active = true;
  double error_chance = 0;  // RX_ER inside the frame
  int gap_low = 12, gap_high = 12;
  int preamble = 8;  // with the SFD
  std::mt19937_64 rng{1};
  size_t position = 0;
  uint64_t given = 0;
  bool next(TxFrame& out);
};

class Env {
 public:
  static constexpr int TAPS = 8;
  explicit Env(const Options& options);

  // Host access. A wait that runs out of time ends the scenario.
  uint32_t read(uint16_t address);
  std::vector<uint32_t> read_block(uint16_t address, int count);
  std::shared_ptr<ReadRequest> queue_read(uint16_t address, int count = 1) { return host.read(address, count); }
  void wait_answer(const std::shared_ptr<ReadRequest>& request, Time timeout = 400 * US);
  std::shared_ptr<Mark> write(uint16_t address, const std::vector<uint32_t>& words) {
    return host.write(address, words);
  }
  std::shared_ptr<Mark> write(uint16_t address, uint32_t word) { return host.write(address, std::vector<uint32_t>{word}); }
  Time wait_taken(Time timeout = 400 * US);
  void expect_value(const char* name, uint32_t value, uint32_t wanted);

  // CONFIGURATION
  const Suite& suite(const std::string& name);
  int suite_id(const std::string& name) { suite(name); return suite_ids_.at(name); }
  const Bank& bank(const std::string& name);
  void load_bank(const std::string& name, int words = 1024);
  // Expected results of a bank content that the model writes no file for, derived by the caller
  void add_expected(const std::string& suite_name, const std::string& content, std::vector<Expect> list);
  void swap(const std::string& content);  // load must have happened; waits until the swap is done
  // A swap is refused until 8,192 core cycles after the previous one cleared.
  void wait_swap_spacing();
  Time swap_cleared = 0;  // STATUS first showed the last swap done, 0 for none since a core reset
  uint32_t status() { return read(0x0003); }
  void wait_status(uint32_t mask, uint32_t value, Time timeout, const char* what);

  // PHASES
  void bring_up(const std::string& content, uint32_t taps_up = 0xFF);
  Feeder& feed(int tap, const std::string& suite_name, bool random = true);
  void feed_all(const std::string& suite_name, uint32_t taps = 0xFF);
  void stop_traffic();
  void wait_quiet(Time timeout, const char* what);  // until every PHY has sent its queue
  // Requests a domain reset through RESET with rounds of register reads queued right
  // behind it, so that the image takes one in the first cycle it can. Reads taken before
  // the reset may be lost or refused. Every answer is checked against the value before
  // or after the reset, and the last round must be answered with the values after it.
  struct Access {
    std::shared_ptr<ReadRequest> request;
    uint32_t before, after;
    bool exact;
  };
  // A further register read in every round, with its value before and after the reset.
  struct ExtraRead {
    uint16_t address;
    uint32_t before, after;
    bool exact;
  };
  struct ResetAccess {
    Time sent = 0;       // the RESET write was taken
    Time confirmed = 0;  // first answer of the last round
    uint32_t status = 0;
    std::vector<uint32_t> extra;  // the last round's answers to the extra reads
  };
  // A state that the testbench cannot see by itself (a trace capture running) is named by the caller.
  ResetAccess reset_with_access(uint32_t bits, bool registers_reset, const std::vector<ExtraRead>& extra = {},
                                const char* state = nullptr);
  void finish();
  // What the scenario reached and checked, for tb/functional.py
  void write_functional(const std::string& path, const std::string& scenario, int errors);
  Time wait_link(int tap, Time timeout);

  Options options;
  Sim sim;
  Oscillator oscillator;
  Bridge bridge;
  Host host;
  Sdram sdram;
  trace::Host trace;
  std::vector<std::unique_ptr<Phy>> phys;
  std::array<Feeder, TAPS> feeders;
  Scoreboard score;
  std::string active_content;
  int active_bank = 0;
  uint32_t taps_expected_up = 0xFF;
  std::vector<std::pair<int, int>> spacing;  // gap ahead of each frame sent and its preamble, by frame id
  std::vector<std::pair<Time, Time>> time_windows;  // TIME_LO reads: command taken, response
  std::vector<uint64_t> time_values;

  struct ResetEvent {
    uint32_t bits;
    std::string state;
    Time sent, confirmed;
    int answered, lost, refused;
  };
  std::vector<ResetEvent> resets;
  std::array<std::vector<uint32_t>, TAPS> final_counters;
  std::map<std::string, uint64_t> bins;  // functional bins that a scenario counts itself
  bool finished = false;

 private:
  std::vector<std::string> suite_paths_;  // by scoreboard suite id
  std::map<std::string, std::unique_ptr<Suite>> suites_;
  std::map<std::string, int> suite_ids_;
  std::map<std::string, Bank> banks_;
  std::vector<std::string> bank_names_;
};
