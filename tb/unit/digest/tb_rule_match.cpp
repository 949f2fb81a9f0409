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

  // ROTOR MODES
  // The rotor either alternates the banks, 16 entries each, as while a swap is pending,
  // or sends only the active bank, where every frame is of that bank and a match without
  // a pause must be done exactly 17 cycles after its start.
  bool single_bank = false;
  int active = 0;
  long single_frames = 0, single_late = 0;
  long start_index_hits[16] = {};
  long out_of_order = 0;
  int first_index = 0;
  unsigned hit_set = 0;
  bool own_block = false;  // single bank, and the entry on the broadcast at start is of that bank

  while (checked < frames && errors < 10) {
    cycle++;

    // Between frames the whole table may change.
    if (!in_flight && draw(50) == 0) {
      enable_rate = 1 + draw(8);
      for (auto& bank : table)
        for (auto& rule : bank) randomize(rule);
      pause_mode = draw(4) == 0;
      single_bank = draw(2) == 0;
      active = int(draw(2));
    }

    // ROTOR
    bool pause = pause_mode && draw(6) == 0;
    int slot_bank = rotor / 16, slot_index = rotor % 16;
    const Rule& slot = table[slot_bank][slot_index];
    std::memset(&top->rule_delayed, 0, sizeof(top->rule_delayed));
    put(top->rule_delayed, 655, 1, !pause);
    put(top->rule_delayed, 654, 1, uint32_t(slot_bank));
    put(top->rule_delayed, 650, 4, uint32_t(slot_index));
    put(top->rule_delayed, 649, 1, slot.enable);
    put(top->rule_delayed, 640, 8, slot.taps);  // exempt, bit 648, stays clear
    for (int i = 0; i < 10; i++) {
      put(top->rule_delayed, 320 + 32 * i, 32, slot.value[i]);
      put(top->rule_delayed, 32 * i, 32, slot.mask[i]);
    }
    if (!pause) {
      if (slot_index != 15) rotor++;
      else rotor = 16 * (single_bank ? active : 1 - slot_bank);
    }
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
        if (own_block && !paused_during) {
          single_frames++;
          if (latency != 17) single_late++;
        }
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
        if (expected && own_block && !paused_during) {
          start_index_hits[first_index]++;
          for (int r = expected_rule + 1; r < 16; r++)
            if ((hit_set >> r & 1) && (r - first_index + 16) % 16 < (expected_rule - first_index + 16) % 16)
              out_of_order++;
        }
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
      frame_bank = single_bank ? active : int(draw(2));
      first_index = (slot_index + 1) % 16;
      own_block = single_bank && slot_bank == active;
      Key key = draw(4) == 0 ? random_key() : table[frame_bank][draw(16)].value;
      for (int i = 0, n = int(draw(4)); i < n; i++) key[draw(10)] ^= 1u << draw(32);
      for (int i = 0; i < 10; i++) put(top->key, 32 * i, 32, key[i]);
      top->bank = uint8_t(frame_bank);
      expected = false;
      expected_rule = 0;
      hit_set = 0;
      for (int r = 15; r >= 0; r--) {
        if (hits(table[frame_bank][r], key)) {
          expected = true;
          expected_rule = r;
          hit_set |= 1u << r;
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
  long start_indices_missed = 0;
  for (long count : start_index_hits) start_indices_missed += count == 0;
  std::printf("tb_rule_match: one bank on the broadcast: %ld frames, %ld not done 17 cycles after start, "
              "%d start entries without a hit, %ld frames whose lower hit came after a higher one\n",
              single_frames, single_late, int(start_indices_missed), out_of_order);
  bool pass = errors == 0 && checked == frames && late == 0 && hit_count > 0 && hit_count < checked
              && rule_hits_not_zero > 0 && single_late == 0 && start_indices_missed == 0 && out_of_order > 0;
  std::printf("tb_rule_match: %s\n", pass ? "PASS" : "FAIL");
  top->final();
  return pass ? 0 : 1;
}
