#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>

#include "Vrecord_merge.h"
#include "verilated.h"

namespace {

constexpr int DEPTH = 2048;
constexpr uint64_t TIME_MASK = (1ull << 48) - 1;
// Below this DROP_RESUME a load that fills the FIFO again within a round can keep a due
// timebase record waiting until the overload ends, as the interface note states.
constexpr uint32_t TIMEBASE_RESUME = 16;

using Record = std::array<uint32_t, 5>;  // word 0 first

enum Kind { DIGEST = 0, TIMEBASE = 1, DROP = 2 };

int kind_of(const Record& record) { return int(record[4] >> 28); }

struct Phase {
  const char* name;
  long cycles;
  int load;           // 0 idle, 1 line-rate gaps, 2 all eight at once
  int read_period;    // the reader takes one record every read_period cycles, 0 never
  uint32_t interval;
  uint32_t drop_resume;
  bool reset_first;
};

const Phase PHASES[] = {
    {"eight at once, fast reader", 60000, 2, 1, 1024, 512, false},
    {"line rate, fast reader, short interval", 60000, 1, 1, 1024, 512, false},
    {"reader stops", 3000, 2, 0, 1024, 512, false},
    {"eight at once, slow reader", 150000, 2, 3, 1u << 16, 512, false},
    {"reader stalled", 30000, 2, 0, 1u << 16, 512, false},
    {"reader back, resume at 100", 40000, 2, 2, 1u << 12, 100, false},
    {"core reset, then eight at once", 20000, 2, 1, 5, 512, true},
    {"slow reader, resume level 0", 40000, 2, 4, 1u << 16, 0, false},
    {"slow reader, resume level 16, short interval", 40000, 2, 4, 1u << 12, 16, false},
    {"slow reader, resume level above depth", 60000, 2, 2, 1u << 16, 5000, false},
    {"slow reader, resume level at depth", 60000, 2, 2, 1u << 16, 2048, false},
    {"slow reader, resume level above the old depth", 60000, 2, 2, 1u << 16, 1500, false},
    {"line rate, slow reader, long interval", 60000, 1, 9, 0xffffffffu, 512, false},
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  unsigned seed = 1;
  int lag = 3;            // extra cycles before out_free shows a write, 3 is the most the merge allows
  std::string plant;
  for (int i = 1; i < argc; i++) {
    if (!std::strncmp(argv[i], "+seed=", 6)) seed = unsigned(std::atoi(argv[i] + 6));
    if (!std::strncmp(argv[i], "+lag=", 5)) lag = std::atoi(argv[i] + 5);
    if (!std::strncmp(argv[i], "+plant=", 7)) plant = argv[i] + 7;
  }
  std::mt19937 random(seed);
  auto draw = [&](uint32_t n) { return uint32_t(random() % n); };

  auto top = std::make_unique<Vrecord_merge>();

  // ENVIRONMENT
  uint64_t time = TIME_MASK - 200000;  // wraps during the run
  std::deque<Record> fifo;
  std::deque<int> free_history;
  std::array<bool, 8> presenting{};
  std::array<Record, 8> presented{};
  std::array<long, 8> presented_at{};
  std::array<uint32_t, 8> sequence{};
  std::array<long, 8> next_at{};

  // EXPECTATIONS
  long errors = 0;
  auto fail = [&](long cycle, const char* text) {
    if (errors < 20) std::fprintf(stderr, "tb_record_merge: cycle %ld: %s\n", cycle, text);
    errors++;
  };
  std::array<bool, 8> handshake{};
  std::array<Record, 8> handshake_record{};
  std::array<uint32_t, 8> gap_drops{};
  uint64_t gap_total = 0;
  bool gap_open = false;
  bool first_seen = false;
  long first_at = 0;
  bool last_timebase_valid = false;
  uint64_t last_timebase = 0;
  uint64_t decision_time = 0;
  std::array<uint32_t, 8> last_sequence{};
  std::array<bool, 8> sequence_valid{};
  long resume_wait = 0;
  bool lost_pending = false;   // a timebase record fell due in the last gap
  uint64_t lost_due = 0;
  int after_drop = 0;          // records written since the last drop record

  // TOTALS
  long digest_records = 0, timebase_records = 0, drop_records = 0, dropped = 0, worst_wait = 0;
  long digest_overload = 0, drop_overload = 0, writes = 0, handshakes = 0;
  long late_timebase = 0, saturated_gaps = 0, startup_waits = 0;
  long due_in_gap = 0, due_in_gap_written = 0;  // gaps in which a timebase record fell due
  long starved_gaps = 0;  // of them, gaps followed by another before the timebase record, DROP_RESUME below TIMEBASE_RESUME

  long cycle = 0;
  auto reset = [&](int cycles) {
    top->rst_n = 0;
    top->in_valid = 0;
    for (int i = 0; i < cycles; i++) {
      top->clk = 1;
      top->eval();
      top->clk = 0;
      top->eval();
      time = (time + 2 + (cycle++ & 1)) & TIME_MASK;
    }
    top->rst_n = 1;
    fifo.clear();
    free_history.clear();
    presenting.fill(false);
    handshake.fill(false);
    gap_drops.fill(0);
    gap_total = 0;
    gap_open = false;
    first_seen = false;
    last_timebase_valid = false;
    sequence_valid.fill(false);
  };
  top->clk = 0;
  reset(4);

  for (const Phase& phase : PHASES) {
    if (phase.reset_first) reset(3);
    long phase_end = cycle + phase.cycles;
    long phase_start = cycle;
    long phase_late = late_timebase;
    long phase_dropped = dropped;
    // The last timebase record stays the reference across a change of interval, since a new
    // interval applies at once, counted from it. Only a core reset forgets it.
    lost_pending = false;
    next_at.fill(cycle);
    while (cycle < phase_end) {
      cycle++;
      bool overload = phase.load == 2 && phase.read_period != 1;

      // ENGINES
      for (int tap = 0; tap < 8; tap++) {
        if (presenting[tap] || cycle < next_at[tap] || phase.load == 0) continue;
        Record record;
        record[0] = sequence[tap]++;
        record[1] = uint32_t(random());
        record[2] = uint32_t(tap) << 24 | (uint32_t(random()) & 0xffffff);
        record[3] = uint32_t(random());
        record[4] = uint32_t(tap) << 25 | (uint32_t(random()) & 0x01ffffff);
        presented[tap] = record;
        presenting[tap] = true;
        presented_at[tap] = cycle;
      }
      uint32_t valid = 0;
      for (int tap = 0; tap < 8; tap++) {
        if (!presenting[tap]) continue;
        valid |= 1u << tap;
        for (int word = 0; word < 5; word++) top->in_record[tap * 5 + word] = presented[tap][word];
      }
      top->in_valid = uint8_t(valid);
      top->time_now = time;
      top->timebase_interval = phase.interval;
      top->drop_resume = uint16_t(phase.drop_resume);
      int true_free = DEPTH - int(fifo.size());
      free_history.push_back(true_free);
      while (int(free_history.size()) > lag + 1) free_history.pop_front();
      top->out_free = uint16_t(free_history.front());
      top->eval();

      // OUTCOME OF LAST CYCLE'S HANDSHAKES
      if (top->out_write) {
        writes++;
        Record record;
        for (int word = 0; word < 5; word++) record[word] = top->out_record[word];
        if (int(fifo.size()) >= DEPTH) fail(cycle, "write into a full record FIFO");
        int kind = kind_of(record);
        if (!first_seen && kind == DIGEST) fail(cycle, "digest record before the first timebase record after reset");
        if (kind != DROP && true_free < 2) fail(cycle, "the drop record's headroom was taken");
        if (kind == DIGEST) {
          int tap = int(record[4] >> 25 & 7);
          if (!handshake[tap] || handshake_record[tap] != record) fail(cycle, "digest record without its handshake");
          if (gap_open) fail(cycle, "digest record before the drop record of a gap");
          if (lost_pending && ++after_drop > 8) fail(cycle, "timebase record due in a gap not written within a round of the drop record");
          if (sequence_valid[tap] && int32_t(record[0] - last_sequence[tap]) <= 0) fail(cycle, "records of one tap out of order");
          last_sequence[tap] = record[0];
          sequence_valid[tap] = true;
          if (handshake[tap]) {
            handshake[tap] = false;
            if (top->record_dropped >> tap & 1) fail(cycle, "record both stored and dropped");
          }
          digest_records++;
          if (overload && phase.drop_resume >= 100) digest_overload++;
        } else if (kind == TIMEBASE) {
          uint64_t stamped = uint64_t(record[1] & 0xffff) << 32 | record[0];
          if (record[1] >> 16 || record[2] || record[3] != record[0] || (record[4] & 0x0fffffff))
            fail(cycle, "malformed timebase record");
          if (stamped != decision_time) fail(cycle, "timebase record does not carry time_now");
          if (gap_open) fail(cycle, "timebase record before the drop record of a gap");
          uint32_t interval = std::clamp(phase.interval, 1u << 10, 1u << 30);
          if (last_timebase_valid) {
            uint64_t spacing = (stamped - last_timebase) & TIME_MASK;
            if (spacing < interval) fail(cycle, "timebase records closer than the interval");
            if (spacing > interval + 64) late_timebase++;
          }
          if (lost_pending && ((stamped - lost_due) & TIME_MASK) >= (1ull << 47))
            fail(cycle, "timebase record stamped before it fell due");
          if (lost_pending) due_in_gap_written++;
          lost_pending = false;
          last_timebase = stamped;
          last_timebase_valid = true;
          if (!first_seen) first_at = cycle;
          first_seen = true;
          timebase_records++;
        } else if (kind == DROP) {
          if (!gap_open) fail(cycle, "drop record without a gap");
          for (int tap = 0; tap < 8; tap++) {
            uint32_t count = record[tap / 4] >> (8 * (tap % 4)) & 0xff;
            uint32_t expected = std::min<uint32_t>(gap_drops[tap], 255);
            if (plant == "drop" && tap == 3) expected ^= 1;
            if (count != expected) fail(cycle, "drop record tap count wrong");
            if (gap_drops[tap] > 255) saturated_gaps++;
          }
          if (record[2] != uint32_t(std::min<uint64_t>(gap_total, 0xffffffffu))) fail(cycle, "drop record total wrong");
          if (record[3] != uint32_t(decision_time)) fail(cycle, "drop record timestamp wrong");
          if (record[4] & 0x0fffffff) fail(cycle, "malformed drop record");
          int resume_level = int(std::clamp<uint32_t>(phase.drop_resume, 3, DEPTH));
          if (true_free < resume_level) fail(cycle, "stored again before drop_resume entries were free");
          if (last_timebase_valid) {
            uint64_t due = (last_timebase + std::clamp(phase.interval, 1u << 10, 1u << 30)) & TIME_MASK;
            uint64_t before = (decision_time - due) & TIME_MASK;
            if (before > 8 && before < (1ull << 47)) {
              if (lost_pending && phase.drop_resume >= TIMEBASE_RESUME)
                fail(cycle, "timebase record due in a gap not written before the next drop record");
              else if (lost_pending)
                starved_gaps++;
              lost_pending = true;
              lost_due = due;
              due_in_gap++;
              after_drop = 0;
            }
          }
          gap_drops.fill(0);
          gap_total = 0;
          gap_open = false;
          drop_records++;
          if (overload && phase.drop_resume >= 100) drop_overload++;
        } else {
          fail(cycle, "unknown record type");
        }
        fifo.push_back(record);
      }
      for (int tap = 0; tap < 8; tap++) {
        bool was_dropped = top->record_dropped >> tap & 1;
        if (was_dropped && !handshake[tap]) fail(cycle, "record_dropped without a handshake");
        if (handshake[tap] && !was_dropped) fail(cycle, "handshake neither stored nor dropped");
        if (was_dropped) {
          gap_drops[tap]++;
          gap_total++;
          gap_open = true;
          dropped++;
        }
        handshake[tap] = false;
      }
      if (gap_open != bool(top->overflow)) fail(cycle, "overflow output disagrees with the gap");

      // Once the FIFO has room to resume, the drop record must follow within a few cycles.
      int resume_level = int(std::clamp<uint32_t>(phase.drop_resume, 3, DEPTH));
      resume_wait = gap_open && true_free >= resume_level ? resume_wait + 1 : 0;
      if (resume_wait > lag + 8) {
        fail(cycle, "no drop record although drop_resume entries are free");
        resume_wait = 0;
      }

      // THIS CYCLE'S HANDSHAKES
      for (int tap = 0; tap < 8; tap++) {
        if (!presenting[tap]) continue;
        long wait = cycle - presented_at[tap];
        bool startup = !first_seen || presented_at[tap] < first_at;
        if (top->in_ready >> tap & 1) {
          handshake[tap] = true;
          handshake_record[tap] = presented[tap];
          presenting[tap] = false;
          handshakes++;
          if (!startup) worst_wait = std::max(worst_wait, wait);
          next_at[tap] = phase.load == 2 ? cycle + 1 : cycle + 34 + long(draw(40));
        } else if (wait >= 8) {
          if (!startup) fail(cycle, "valid input not answered within 8 cycles");
          else if (wait == 8) startup_waits++;
        }
      }
      if (plant == "wait" && cycle == phase_start + 100) handshake[0] = !handshake[0];
      decision_time = time;

      // READER
      if (phase.read_period && !fifo.empty() && cycle % phase.read_period == 0) fifo.pop_front();

      top->clk = 1;
      top->eval();
      top->clk = 0;
      top->eval();
      time = (time + 2 + (cycle & 1)) & TIME_MASK;
    }
    if (phase.read_period == 1 && late_timebase != phase_late) fail(cycle, "timebase record late with a fast reader");
    if (phase.read_period == 1 && dropped != phase_dropped) fail(cycle, "records dropped with a fast reader");
    std::printf("tb_record_merge: %-40s digest %7ld timebase %4ld drop %4ld dropped %7ld\n", phase.name,
                digest_records, timebase_records, drop_records, dropped);
  }

  std::printf("tb_record_merge: %ld handshakes, %ld writes, worst answer %ld cycles after valid, "
              "%ld timebase records later than interval + 64, %ld waits of 8 before the first timebase record\n",
              handshakes, writes, worst_wait, late_timebase, startup_waits);
  std::printf("tb_record_merge: under overload %ld digest records and %ld drop records written, "
              "%ld tap counts saturated\n",
              digest_overload, drop_overload, saturated_gaps);
  std::printf("tb_record_merge: %ld gaps in which a timebase record fell due, %ld of them followed by it, "
              "%ld followed by another gap first (DROP_RESUME below %u)\n",
              due_in_gap, due_in_gap_written, starved_gaps, TIMEBASE_RESUME);
  bool pass = errors == 0 && drop_records > 10 && timebase_records > 10 && saturated_gaps > 0 &&
              due_in_gap - starved_gaps > 10 &&
              digest_overload > 20 * drop_overload && worst_wait <= 8;
  std::printf("tb_record_merge: %ld errors, %s\n", errors, pass ? "PASS" : "FAIL");
  top->final();
  return pass ? 0 : 1;
}
