#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <random>

#include "Vrule_match.h"
#include "verilated.h"

#ifndef TAP
#error "TAP must be defined to the DUT parameter"
#endif

namespace {

using Key = std::array<uint32_t, 10>;  // word 0 is key bits 31:0

struct Rule {
  bool enable;
  uint8_t taps;
  Key value, mask;
};

template <typename Wide>
void put(Wide& wide, int lsb, int width, uint32_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t& word = wide[bit / 32];
    word = (word & ~(1u << (bit % 32))) | (((value >> i) & 1u) << (bit % 32));
  }
}

bool hits(const Rule& rule, const Key& key) {
  if (!rule.enable || !((rule.taps >> TAP) & 1)) return false;
  for (int i = 0; i < 10; i++)
    if ((key[i] ^ rule.value[i]) & rule.mask[i]) return false;
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  unsigned seed = 1;
  long frames = 20000;
  bool plant = false, plant_rule = false;
  for (int i = 1; i < argc; i++) {
    if (!std::strncmp(argv[i], "+seed=", 6)) seed = unsigned(std::atoi(argv[i] + 6));
    if (!std::strncmp(argv[i], "+frames=", 8)) frames = std::atol(argv[i] + 8);
    if (!std::strcmp(argv[i], "+plant")) plant = true;
    if (!std::strcmp(argv[i], "+plant=rule")) plant_rule = true;
  }
  std::mt19937 random(seed);
  auto draw = [&](uint32_t n) { return uint32_t(random() % n); };

  Rule table[2][16];
  uint32_t enable_rate = 4;  // rules enabled one in enable_rate
  auto random_key = [&]() {
    Key key;
    for (auto& word : key) word = uint32_t(random());
    return key;
  };
  auto randomize = [&](Rule& rule) {
    rule.enable = draw(enable_rate) == 0;
    rule.taps = draw(4) == 0 ? 0xff : uint8_t(random());
    rule.value = random_key();
    switch (draw(5) + (draw(8) != 0)) {
      case 0: rule.mask.fill(0); break;
      case 1: rule.mask.fill(0xffffffff); break;
      case 2:
        rule.mask.fill(0);
        for (int i = 0, n = int(draw(6)); i < n; i++) rule.mask[draw(10)] |= 1u << draw(32);
        break;
      default: rule.mask = random_key(); break;
    }
  };
  for (auto& bank : table)
    for (auto& rule : bank) randomize(rule);

  auto top = std::make_unique<Vrule_match>();
  top->clk = 0;
  top->rst_n = 0;
  top->start = 0;
  top->eval();
  for (int i = 0; i < 3; i++) {
    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
  }
  top->rst_n = 1;

  // RESULTS
  long errors = 0, checked = 0, hit_count = 0, worst = 0, cycle = 0;
  long late = 0;

  // FRAME IN FLIGHT
  bool in_flight = false;
  bool expected = false;
  int expected_rule = 0;
  long rule_hits_not_zero = 0;
  long started = 0;
  bool paused_during = false;
  int frame_bank = 0;
  long gap = 5;
  int rotor = int(draw(32));
  bool pause_mode = false;

  while (checked < frames && errors < 10) {
    cycle++;

    // Between frames the whole table may change.
    if (!in_flight && draw(50) == 0) {
      enable_rate = 1 + draw(8);
      for (auto& bank : table)
        for (auto& rule : bank) randomize(rule);
      pause_mode = draw(4) == 0;
    }

    // ROTOR
    bool pause = pause_mode && draw(6) == 0;
    int slot_bank = rotor / 16, slot_index = rotor % 16;
    const Rule& slot = table[slot_bank][slot_index];
    std::memset(&top->rule_delayed, 0, sizeof(top->rule_delayed));
    put(top->rule_delayed, 654, 1, !pause);
    put(top->rule_delayed, 653, 1, uint32_t(slot_bank));
    put(top->rule_delayed, 649, 4, uint32_t(slot_index));
    put(top->rule_delayed, 648, 1, slot.enable);
    put(top->rule_delayed, 640, 8, slot.taps);
    for (int i = 0; i < 10; i++) {
      put(top->rule_delayed, 320 + 32 * i, 32, slot.value[i]);
      put(top->rule_delayed, 32 * i, 32, slot.mask[i]);
    }
    if (!pause) rotor = (rotor + 1) % 32;
    bool paused_now = pause;

    // RESULT
    top->eval();
    if (top->done) {
      if (!in_flight) {
        std::fprintf(stderr, "tb_rule_match: done with no frame at cycle %ld\n", cycle);
        errors++;
      } else {
        long latency = cycle - started;
        if (!paused_during) worst = std::max(worst, latency);
        if (!paused_during && latency > 34) late++;
        if (bool(top->hit) != expected) {
          std::fprintf(stderr, "tb_rule_match: frame %ld bank %d: hit %d, expected %d\n", checked, frame_bank,
                       int(top->hit), int(expected));
          errors++;
        }
        if (int(top->hit_rule) != expected_rule) {
          std::fprintf(stderr, "tb_rule_match: frame %ld bank %d: hit rule %d, expected %d\n", checked, frame_bank,
                       int(top->hit_rule), expected_rule);
          errors++;
        }
        rule_hits_not_zero += expected_rule != 0;
        hit_count += expected;
        checked++;
        in_flight = false;
        gap = draw(3) == 0 ? 0 : long(draw(12));
      }
    }

    // START, in the done cycle or later
    bool start_now = !in_flight && gap-- <= 0;
    top->start = start_now;
    if (start_now) {
      frame_bank = int(draw(2));
      Key key = draw(4) == 0 ? random_key() : table[frame_bank][draw(16)].value;
      for (int i = 0, n = int(draw(4)); i < n; i++) key[draw(10)] ^= 1u << draw(32);
      for (int i = 0; i < 10; i++) put(top->key, 32 * i, 32, key[i]);
      top->bank = uint8_t(frame_bank);
      expected = false;
      expected_rule = 0;
      for (int r = 15; r >= 0; r--) {
        if (hits(table[frame_bank][r], key)) {
          expected = true;
          expected_rule = r;
        }
      }
      if (plant && checked == frames / 2) expected = !expected;
      if (plant_rule && expected && checked >= frames / 2) {
        expected_rule = (expected_rule + 1) % 16;
        plant_rule = false;
      }
      in_flight = true;
      started = cycle;
      paused_during = false;
    }
    if (paused_now && in_flight) paused_during = true;

    // The other bank may be rewritten while a frame is matched.
    if (in_flight && draw(4) == 0) randomize(table[1 - frame_bank][draw(16)]);
    top->eval();

    if (cycle > 100 * (frames + 10)) {
      std::fprintf(stderr, "tb_rule_match: FAIL, time-out at cycle %ld\n", cycle);
      return 1;
    }
    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
  }

  std::printf("tb_rule_match: TAP %d, %ld frames checked, %ld hits (%ld on a rule other than 0), %ld errors, "
              "worst done %ld cycles after start, %ld later than 34\n",
              TAP, checked, hit_count, rule_hits_not_zero, errors, worst, late);
  bool pass = errors == 0 && checked == frames && late == 0 && hit_count > 0 && hit_count < checked
              && rule_hits_not_zero > 0;
  std::printf("tb_rule_match: %s\n", pass ? "PASS" : "FAIL");
  top->final();
  return pass ? 0 : 1;
}
