#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>

#include "Vtb_timebase_top.h"
#include "Vtb_timebase_top___024root.h"
#include "verilated.h"

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  unsigned seed = 1;
  bool plant = false;
  for (int i = 1; i < argc; i++) {
    if (!std::strncmp(argv[i], "+seed=", 6)) seed = unsigned(std::atoi(argv[i] + 6));
    if (!std::strcmp(argv[i], "+plant")) plant = true;
  }
  std::mt19937 random(seed);
  constexpr uint64_t MASK = (1ull << 48) - 1;

  auto top = std::make_unique<Vtb_timebase_top>();
  auto* root = top->rootp;

  // CLOCKS, in picoseconds: 125 MHz time clock and a 50 MHz core clock with its own drift
  const long time_period = 8000;
  long core_period = 20000 + long(random() % 40) - 20;
  long next_time_edge = time_period / 2, next_core_edge = 7321;
  long now = 0;

  top->clk_time = 0;
  top->clk = 0;
  top->rst_por_n = 0;
  top->rst_n = 0;
  top->eval();

  long errors = 0, samples = 0, ticks = 0, worst_lag = 0, core_resets = 0;
  uint64_t previous_gray = 0, previous_now = 0;
  bool previous_valid = false;
  std::deque<std::pair<long, uint64_t>> history;  // tick count against time of its edge
  long core_cycles_since_reset = 0;
  int jump = 0;
  int skip_gray = 0;

  for (long step = 0; step < 4000000 && errors < 10; step++) {
    bool time_edge = next_time_edge <= next_core_edge;
    now = time_edge ? next_time_edge : next_core_edge;
    if (now > 2000) top->rst_por_n = 1;

    if (time_edge) {
      top->clk_time = !top->clk_time;
      next_time_edge += time_period / 2;
      top->eval();
      if (top->clk_time) {
        ticks++;
        // The count is moved twice to show the carries into the upper bits and the wrap.
        if (ticks == 200000 || ticks == 600000) {
          uint64_t target = ticks == 200000 ? 0x7fffffffff00ull : MASK - 0x100;
          root->tb_timebase_top__DOT__u_timebase__DOT__count = target;
          jump = 6;
          skip_gray = 2;
          history.clear();
        }
        uint64_t gray = top->time_gray;
        if (skip_gray) skip_gray--;
        else if (previous_valid && __builtin_popcountll(gray ^ previous_gray) != 1) {
          std::fprintf(stderr, "tb_timebase: Gray step %012llx to %012llx\n", (unsigned long long)previous_gray,
                       (unsigned long long)gray);
          errors++;
        }
        previous_gray = gray;
        previous_valid = top->rst_por_n;
        uint64_t binary = 0;
        for (int i = 47; i >= 0; i--) binary |= (((binary >> (i + 1)) ^ (gray >> i)) & 1) << i;
        // The binary count for the PPS capture runs one tick ahead of the Gray code.
        if (!skip_gray && top->rst_por_n && binary != ((top->time_count - 1) & MASK)) {
          std::fprintf(stderr, "tb_timebase: Gray code of %012llx with the binary count at %012llx\n",
                       (unsigned long long)binary, (unsigned long long)top->time_count);
          errors++;
        }
        uint32_t low = uint32_t(binary);
        if (!skip_gray && top->rst_por_n && top->time_gray_tap != (low ^ (low >> 1))) {
          std::fprintf(stderr, "tb_timebase: tap Gray %08x is not the Gray code of %08x\n", top->time_gray_tap, low);
          errors++;
        }
        history.push_back({now, binary});
        while (history.size() > 64) history.pop_front();
      }
    } else {
      top->clk = !top->clk;
      next_core_edge += core_period / 2;
      top->eval();
      if (top->clk) {
        core_cycles_since_reset++;
        if (random() % 200000 == 0) {
          top->rst_n = 0;
          core_resets++;
          core_cycles_since_reset = 0;
        } else if (now > 3000) {
          top->rst_n = 1;
        }
        uint64_t sampled = top->time_now;
        if (plant && samples == 5000) sampled += 3;
        // After the sampler's three cycles the value must be a count that the timebase
        // showed in the last four core cycles.
        if (jump) {
          jump--;
          previous_now = 0;
        } else if (top->rst_n && core_cycles_since_reset > 4 && !history.empty() && ticks > 100) {
          long found = -1;
          for (auto& entry : history)
            if (entry.second == sampled) found = entry.first;
          if (found < 0) {
            std::fprintf(stderr, "tb_timebase: time_now %012llx was never shown\n", (unsigned long long)sampled);
            errors++;
          } else {
            worst_lag = std::max(worst_lag, now - found);
            if (now - found > 4 * core_period) {
              std::fprintf(stderr, "tb_timebase: time_now %ld ps behind\n", now - found);
              errors++;
            }
          }
          if (previous_now && ((sampled - previous_now) & MASK) > 8) {
            std::fprintf(stderr, "tb_timebase: time_now stepped by %llu\n",
                         (unsigned long long)((sampled - previous_now) & MASK));
            errors++;
          }
          samples++;
        }
        if (!jump) previous_now = core_cycles_since_reset > 4 ? sampled : 0;
      }
    }
  }

  std::printf("tb_timebase: %ld ticks, %ld core samples checked, %ld core resets, worst sample age %ld ps, "
              "%ld errors\n",
              ticks, samples, core_resets, worst_lag, errors);
  bool pass = errors == 0 && samples > 100000 && ticks > 700000;
  std::printf("tb_timebase: %s\n", pass ? "PASS" : "FAIL");
  top->final();
  return pass ? 0 : 1;
}
