#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <random>

#include "Vtap_counters.h"
#include "Vtap_counters___024root.h"
#include "verilated.h"

namespace {

enum Offset {
  FRAMES, BYTES_LO, BYTES_HI, DIGESTED, NOT_SELECTED, FCS_ERRORS, ABORTED, RUNTS,
  PARSER_EXCEPTIONS, RECORDS_DROPPED, BRIDGE_DROPS, LINK_DOWN, DISABLED, SAMPLED_OUT
};

struct Counters {
  uint32_t count[14] = {};  // DISABLED stays zero, because no frame is dropped at the intake here
  uint64_t bytes = 0;
  uint32_t bytes_high = 0;
};

// tap_events_t, most significant member first: frame 29, bytes 28:15, digested 14,
// not_selected 13, sampled_out 12, fcs_error 11, aborted 10, runt 9, parser_exception 8,
// bridge_drops 7:0.
constexpr int FLAGS = 7;
uint32_t pack_events(bool frame, uint32_t bytes, const bool flag[FLAGS], uint32_t drops) {
  const int position[FLAGS] = {14, 13, 11, 10, 9, 8, 12};
  uint32_t value = uint32_t(frame) << 29 | (bytes & 0x3fff) << 15 | (drops & 0xff);
  for (int i = 0; i < FLAGS; i++) value |= uint32_t(flag[i]) << position[i];
  return value;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  unsigned seed = 1;
  long cycles = 2000000;
  bool plant = false;
  for (int i = 1; i < argc; i++) {
    if (!std::strncmp(argv[i], "+seed=", 6)) seed = unsigned(std::atoi(argv[i] + 6));
    if (!std::strncmp(argv[i], "+cycles=", 8)) cycles = std::atol(argv[i] + 8);
    if (!std::strcmp(argv[i], "+plant")) plant = true;
  }
  std::mt19937 random(seed);
  auto draw = [&](uint32_t n) { return uint32_t(random() % n); };

  auto top = std::make_unique<Vtap_counters>();
  auto* root = top->rootp;
  top->clk = 0;
  top->rst_n = 0;
  top->read_strobe = 0;
  top->events = 0;
  top->record_dropped = 0;
  top->link_down_event = 0;
  top->eval();
  for (int i = 0; i < 3; i++) {
    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
  }
  top->rst_n = 1;

  Counters model;
  long errors = 0, reads = 0, wraps_seen = 0, high_nonzero = 0;
  bool pending = false;
  uint32_t pending_value = 0;
  int pending_offset = 0;
  bool preloaded = false;

  for (long cycle = 0; cycle < cycles && errors < 10; cycle++) {
    // Halfway through, every 32-bit count is moved close to its wrap.
    if (!preloaded && cycle == cycles / 2) {
      preloaded = true;
      uint32_t near = 0xffffff00u;
      root->tap_counters__DOT__frames = near;
      root->tap_counters__DOT__digested = near;
      root->tap_counters__DOT__not_selected = near;
      root->tap_counters__DOT__fcs_errors = near;
      root->tap_counters__DOT__aborted = near;
      root->tap_counters__DOT__runts = near;
      root->tap_counters__DOT__parser_exceptions = near;
      root->tap_counters__DOT__records_dropped = near;
      root->tap_counters__DOT__bridge_drops = near - 0x10000;
      root->tap_counters__DOT__link_down = near;
      root->tap_counters__DOT__bytes = 0xfffffffffff00000ull;
      for (int i = 0; i < 12; i++) model.count[i] = near;
      model.count[BRIDGE_DROPS] = near - 0x10000;
      model.bytes = 0xfffffffffff00000ull;
    }

    // EVENTS
    int density = int((cycle / 10000) % 4);
    bool frame = draw(8 >> density) == 0;
    uint32_t bytes = draw(4) == 0 ? 0x3fff : draw(0x4000);
    uint32_t drops = draw(3) == 0 ? draw(256) : 0;
    bool flag[FLAGS];
    for (auto& f : flag) f = draw(8 >> density) == 0;
    bool dropped = draw(6 >> (density / 2)) == 0;
    bool link_down = draw(64) == 0;
    top->events = pack_events(frame, bytes, flag, drops);
    top->record_dropped = dropped;
    top->link_down_event = link_down;

    // READ
    bool read = draw(3) == 0;
    int offset = int(draw(16));
    top->read_strobe = read;
    top->read_offset = uint8_t(offset);
    top->eval();

    if (pending) {
      uint32_t got = top->read_data;
      if (plant && reads == 1000) pending_value ^= 4;
      if (got != pending_value) {
        std::fprintf(stderr, "tb_tap_counters: cycle %ld offset %d read %08x, expected %08x\n", cycle,
                     pending_offset, got, pending_value);
        errors++;
      }
      reads++;
    }
    pending = read;
    if (read) {
      pending_offset = offset;
      switch (offset) {
        case BYTES_LO: pending_value = uint32_t(model.bytes); model.bytes_high = uint32_t(model.bytes >> 32); break;
        case BYTES_HI: pending_value = model.bytes_high; break;
        default: pending_value = offset <= SAMPLED_OUT ? model.count[offset] : 0; break;
      }
      if (offset == BYTES_HI && pending_value) high_nonzero++;
    }

    // MODEL
    uint32_t before = model.count[FRAMES];
    if (frame) {
      model.count[FRAMES]++;
      model.bytes += bytes;
      model.count[BRIDGE_DROPS] += drops;
    }
    const int flag_offset[FLAGS] = {DIGESTED, NOT_SELECTED, FCS_ERRORS, ABORTED, RUNTS, PARSER_EXCEPTIONS, SAMPLED_OUT};
    for (int i = 0; i < FLAGS; i++) model.count[flag_offset[i]] += flag[i];
    model.count[RECORDS_DROPPED] += dropped;
    model.count[LINK_DOWN] += link_down;
    if (model.count[FRAMES] < before) wraps_seen++;

    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
  }

  std::printf("tb_tap_counters: %ld reads checked, %ld errors, FRAMES wrapped %ld times, "
              "%ld BYTES_HI reads non-zero\n",
              reads, errors, wraps_seen, high_nonzero);
  bool pass = errors == 0 && reads > 1000 && wraps_seen > 0 && high_nonzero > 0;
  std::printf("tb_tap_counters: %s\n", pass ? "PASS" : "FAIL");
  top->final();
  return pass ? 0 : 1;
}
