#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <set>
#include <string>

#include "Vrecord_merge.h"
#include "verilated.h"

namespace {

constexpr int DEPTH = 2048;
constexpr uint64_t TIME_MASK = (1ull << 48) - 1;
constexpr uint32_t RESUME_MIN = 4;    // DROP_RESUME is used within 4 to 2,048
constexpr long WAIT_ROUND = 9;        // the nine other requesters
constexpr long WAIT_AFTER_DROP = 10;  // the drop record, timebase, PPS and seven taps

using Record = std::array<uint32_t, 5>;  // word 0 first

enum Kind { DIGEST = 0, TIMEBASE = 1, DROP = 2, PPS = 3 };

int kind_of(const Record& record) { return int(record[4] >> 28); }

struct Phase {
  const char* name;
  long cycles;
  int load;           // 0 idle, 1 line-rate gaps, 2 all eight at once
  int read_period;    // the reader takes one record in read_period cycles on average, 0 never
  uint32_t interval;
  uint32_t drop_resume;
  bool reset_first;
  int pps_period;     // core cycles between PPS edges at the time side, 0 none
  bool order_check;   // some drop record must find both a timebase and a PPS record due
};

// PPS periods far below the register floor keep the slot full at most drop records. The
// merge itself puts no bound on how soon a record follows the last.
const Phase PHASES[] = {
    {"eight at once, fast reader", 60000, 2, 1, 1024, 512, false, 700, false},
    {"line rate, fast reader, short interval", 60000, 1, 1, 1024, 512, false, 300, false},
    {"reader stops", 3000, 2, 0, 1024, 512, false, 500, false},
    {"eight at once, slow reader", 150000, 2, 3, 1u << 16, 512, false, 900, false},
    {"reader stalled", 30000, 2, 0, 1u << 16, 512, false, 900, false},
    {"reader back, resume at 100", 40000, 2, 2, 1u << 12, 100, false, 900, false},
    {"reader stops, PPS record waiting", 4000, 2, 0, 1u << 12, 512, false, 400, false},
    {"core reset, then eight at once", 20000, 2, 1, 5, 512, true, 700, false},
    {"slow reader, resume level 0", 40000, 2, 4, 1u << 16, 0, false, 900, false},
    {"slow reader, resume level 3, short interval", 40000, 2, 4, 1u << 12, 3, false, 40, true},
    {"slow reader, resume level 4, short interval", 40000, 2, 4, 1u << 12, 4, false, 40, true},
    {"slow reader, resume level 5, short interval", 40000, 2, 4, 1u << 12, 5, false, 40, true},
    {"slow reader, resume level 16, short interval", 40000, 2, 4, 1u << 12, 16, false, 60, true},
    {"slow reader, resume level 512, short interval", 60000, 2, 3, 1u << 12, 512, false, 500, true},
    {"slow reader, resume level above depth", 60000, 2, 2, 1u << 16, 5000, false, 900, false},
    {"slow reader, resume level at depth", 60000, 2, 2, 1u << 16, 2048, false, 900, false},
    {"slow reader, resume level 2048, short interval", 60000, 2, 2, 1u << 12, 2048, false, 700, true},
    {"slow reader, resume level above the old depth", 60000, 2, 2, 1u << 16, 1500, false, 900, false},
    {"line rate, slow reader, long interval", 60000, 1, 9, 0xffffffffu, 512, false, 900, false},
};

struct PpsRecord {
  uint64_t capture;
  uint32_t interval;
  uint32_t count;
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
  std::array<bool, 8> overdue{};
  std::array<uint32_t, 8> sequence{};
  std::array<long, 8> next_at{};

  // PPS SOURCE
  // The time side counts every accepted edge. An edge that comes while the crossing still
  // holds the last record gives no record. The crossing writes the slot one cycle after it
  // saw pps_free high, as the hold crossing does.
  uint32_t pps_edges = 0;
  uint64_t pps_last_capture = 0;
  bool pps_have_last = false;
  long pps_next_edge = 0;
  bool crossing_busy = false;
  long crossing_ready_at = 0;
  PpsRecord crossing_record{};
  bool pps_take = false;       // pps_write in the next cycle

  // EXPECTATIONS
  // The first twenty errors are printed, and after them the first of each other kind.
  long errors = 0;
  std::set<std::string> reported;
  auto fail = [&](long cycle, const char* text) {
    if (errors < 20 || reported.count(text) == 0) std::fprintf(stderr, "tb_record_merge: cycle %ld: %s\n", cycle, text);
    reported.insert(text);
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
  bool slot_full = false;          // as the merge's PPS slot, from the writes and the records
  PpsRecord slot_record{};
  bool slot_full_decision = false;  // in the cycle of the last decision
  bool due_now = false, due_last = false;  // the timebase interval had passed, this cycle and the last
  bool expect_timebase = false, expect_pps = false;  // due when the last drop record was written
  int after_drop = 0;               // entries written since the last drop record
  long last_drop_decision = -1;
  bool pps_after_reset = false;     // a PPS record was written in the first cycle after a reset

  // TOTALS
  long digest_records = 0, timebase_records = 0, drop_records = 0, pps_records = 0, dropped = 0;
  long worst_wait = 0, worst_wait_no_drop = 0, waits_of_ten = 0;
  long digest_overload = 0, drop_overload = 0, writes = 0, handshakes = 0;
  long late_timebase = 0, saturated_gaps = 0, startup_worst = 0;
  long due_in_gap = 0, due_in_gap_written = 0;  // drop records with a timebase record due
  long pps_in_gap = 0, pps_in_gap_written = 0;  // drop records with a PPS record in the slot
  long both_in_gap = 0;
  long starved_gaps = 0;   // drop records written while a due record of the last gap still waited
  long pps_edges_missed = 0, pps_lost_to_reset = 0;

  long cycle = 0;
  auto reset = [&](int cycles) {
    top->rst_n = 0;
    top->in_valid = 0;
    top->pps_write = 0;
    if (slot_full) pps_lost_to_reset++;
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
    overdue.fill(false);
    handshake.fill(false);
    gap_drops.fill(0);
    gap_total = 0;
    gap_open = false;
    first_seen = false;
    last_timebase_valid = false;
    sequence_valid.fill(false);
    slot_full = slot_full_decision = false;
    due_now = due_last = false;
    expect_timebase = expect_pps = false;
    last_drop_decision = -1;
    pps_take = false;
  };
  top->clk = 0;
  reset(4);
  pps_lost_to_reset = 0;

  for (const Phase& phase : PHASES) {
    bool write_after_reset = false;
    if (phase.reset_first) {
      reset(3);
      // A record for the slot in the first cycle after the reset ends.
      if (!crossing_busy) {
        crossing_busy = true;
        crossing_record = {time, 0, ++pps_edges};
      }
      pps_take = true;
      write_after_reset = true;
    }
    long phase_end = cycle + phase.cycles;
    long phase_start = cycle;
    long phase_late = late_timebase;
    long phase_dropped = dropped;
    long phase_drops = drop_records, phase_both = both_in_gap, phase_pps = pps_records;
    long phase_due = due_in_gap, phase_pps_due = pps_in_gap;
    long phase_worst = 0;
    pps_next_edge = cycle + (phase.pps_period ? long(draw(uint32_t(phase.pps_period))) : 0);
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
        overdue[tap] = false;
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

      // PPS EDGES AND CROSSING
      if (phase.pps_period && cycle >= pps_next_edge) {
        pps_edges++;
        uint32_t interval = pps_have_last ? uint32_t((time - pps_last_capture) & TIME_MASK) : 0;
        pps_last_capture = time;
        pps_have_last = true;
        if (crossing_busy) {
          pps_edges_missed++;
        } else {
          crossing_busy = true;
          crossing_record = {time, interval, pps_edges};
          crossing_ready_at = cycle + 2 + long(draw(4));
        }
        pps_next_edge = cycle + phase.pps_period + long(draw(uint32_t(phase.pps_period / 4 + 1)));
      }
      top->pps_write = pps_take;
      pps_take = false;
      top->pps_capture = crossing_record.capture;
      top->pps_interval = crossing_record.interval;
      top->pps_count = crossing_record.count;

      int true_free = DEPTH - int(fifo.size());
      free_history.push_back(true_free);
      while (int(free_history.size()) > lag + 1) free_history.pop_front();
      top->out_free = uint16_t(free_history.front());
      top->eval();

      // OUTCOME OF LAST CYCLE'S HANDSHAKES
      bool pps_granted = false;
      if (top->out_write) {
        writes++;
        Record record;
        for (int word = 0; word < 5; word++) record[word] = top->out_record[word];
        if (int(fifo.size()) >= DEPTH) fail(cycle, "write into a full record FIFO");
        int kind = kind_of(record);
        if (!first_seen && kind != TIMEBASE) fail(cycle, "first entry after reset is not a timebase record");
        if (kind != DROP && true_free < 2) fail(cycle, "the drop record's headroom was taken");
        after_drop++;
        if (kind == DROP && (expect_timebase || expect_pps)) {
          starved_gaps++;
          fail(cycle, "due timebase or PPS record held back past the next drop record");
        } else if (kind == DIGEST && (expect_timebase || expect_pps)) {
          fail(cycle, "digest record ahead of a timebase or PPS record due at the drop record");
        } else if (kind == PPS && expect_timebase) {
          fail(cycle, "PPS record ahead of a timebase record due at the drop record");
        }
        if (kind == DIGEST) {
          int tap = int(record[4] >> 25 & 7);
          if (!handshake[tap] || handshake_record[tap] != record) fail(cycle, "digest record without its handshake");
          if (gap_open) fail(cycle, "digest record before the drop record of a gap");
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
          if (expect_timebase) {
            if (after_drop != 1) fail(cycle, "due timebase record not the second entry after the drop record");
            due_in_gap_written++;
          }
          expect_timebase = false;
          last_timebase = stamped;
          last_timebase_valid = true;
          if (!first_seen) first_at = cycle;
          first_seen = true;
          timebase_records++;
        } else if (kind == PPS) {
          uint64_t capture = uint64_t(slot_record.capture) & TIME_MASK;
          if (!slot_full_decision) fail(cycle, "PPS record with no record in the slot");
          if (record[0] != slot_record.count || record[1] != uint32_t(capture >> 32) ||
              record[2] != slot_record.interval || record[3] != uint32_t(capture) || record[4] != 0x30000000u)
            fail(cycle, "PPS record words differ from the record written to the slot");
          if (gap_open) fail(cycle, "PPS record before the drop record of a gap");
          if (expect_pps) {
            if (after_drop > 2) fail(cycle, "due PPS record later than the third entry after the drop record");
            pps_in_gap_written++;
          }
          expect_pps = false;
          pps_granted = true;
          pps_records++;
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
          uint32_t resume_level = std::clamp<uint32_t>(phase.drop_resume, RESUME_MIN, DEPTH);
          if (true_free < int(resume_level)) fail(cycle, "stored again before drop_resume entries were free");

          // The merge marks a timebase record due one cycle after the interval has passed, so
          // it is due at the drop record if the interval had passed in the cycle before.
          expect_timebase = due_last;
          expect_pps = slot_full_decision;
          due_in_gap += expect_timebase;
          pps_in_gap += expect_pps;
          both_in_gap += expect_timebase && expect_pps;
          after_drop = 0;
          last_drop_decision = cycle - 1;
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

      // PPS SLOT
      // Full from the cycle after pps_write until the cycle after the merge took the record.
      bool slot_filled = top->pps_write;
      if (pps_granted && !slot_full) fail(cycle, "PPS record taken from an empty slot");
      if (pps_granted) slot_full = false;
      if (bool(top->pps_free) == slot_full) fail(cycle, "pps_free disagrees with the slot");
      bool slot_due = slot_full;
      if (slot_filled) {
        if (!top->pps_free) fail(cycle, "pps_write while pps_free is low");
        slot_full = true;
        slot_record = crossing_record;
        crossing_busy = false;
        if (write_after_reset) pps_after_reset = true;
      }
      write_after_reset = false;
      if (crossing_busy && !slot_filled && cycle >= crossing_ready_at && top->pps_free) pps_take = true;

      // TIMEBASE DUE
      due_last = due_now;
      due_now = first_seen && last_timebase_valid &&
                    ((time - last_timebase) & TIME_MASK) >= std::clamp(phase.interval, 1u << 10, 1u << 30);

      // Once the FIFO has room to resume, the drop record must follow within a few cycles.
      int resume_level = int(std::clamp<uint32_t>(phase.drop_resume, RESUME_MIN, DEPTH));
      resume_wait = gap_open && true_free >= resume_level ? resume_wait + 1 : 0;
      if (resume_wait > lag + 8) {
        fail(cycle, "no drop record although drop_resume entries are free");
        resume_wait = 0;
      }

      // THIS CYCLE'S HANDSHAKES
      // A tap waits for the nine other requesters at most, and for the drop record too when
      // one was written while it waited. A record offered before the first timebase record
      // after a reset is timed from that record.
      for (int tap = 0; tap < 8; tap++) {
        if (!presenting[tap]) continue;
        long wait = cycle - presented_at[tap];
        bool startup = !first_seen || presented_at[tap] < first_at;
        bool after_gap = last_drop_decision >= presented_at[tap];
        long since_first = first_seen ? cycle - (first_at - 1) : 0;
        if (top->in_ready >> tap & 1) {
          handshake[tap] = true;
          handshake_record[tap] = presented[tap];
          presenting[tap] = false;
          handshakes++;
          if (startup) {
            startup_worst = std::max(startup_worst, since_first);
            if (since_first > WAIT_ROUND) fail(cycle, "tap record waited more than 9 cycles after the first timebase record");
          } else {
            worst_wait = std::max(worst_wait, wait);
            phase_worst = std::max(phase_worst, wait);
            if (!after_gap) worst_wait_no_drop = std::max(worst_wait_no_drop, wait);
            if (!after_gap && wait > WAIT_ROUND) fail(cycle, "tap record waited more than 9 cycles with no drop record");
            if (wait > WAIT_AFTER_DROP) fail(cycle, "tap record waited more than 10 cycles");
            if (wait == WAIT_AFTER_DROP) {
              waits_of_ten++;
              if (tap != 7) fail(cycle, "wait of 10 cycles for a tap other than tap 7");
            }
          }
          next_at[tap] = phase.load == 2 ? cycle + 1 : cycle + 34 + long(draw(40));
        } else if (!overdue[tap] && !startup && wait > WAIT_AFTER_DROP) {
          overdue[tap] = true;
          fail(cycle, "valid input not answered within 10 cycles");
        } else if (!overdue[tap] && startup && since_first > WAIT_ROUND) {
          overdue[tap] = true;
          fail(cycle, "valid input not answered within 9 cycles of the first timebase record");
        }
      }
      if (plant == "wait" && cycle == phase_start + 100) handshake[0] = !handshake[0];
      decision_time = time;
      slot_full_decision = slot_due;

      // READER
      // Reads at random, so that the gaps do not keep one phase to the timebase interval.
      if (phase.read_period && !fifo.empty() && draw(uint32_t(phase.read_period)) == 0) fifo.pop_front();

      top->clk = 1;
      top->eval();
      top->clk = 0;
      top->eval();
      time = (time + 2 + (cycle & 1)) & TIME_MASK;
    }
    if (phase.read_period == 1 && late_timebase != phase_late) fail(cycle, "timebase record late with a fast reader");
    if (phase.read_period == 1 && dropped != phase_dropped) fail(cycle, "records dropped with a fast reader");
    if (drop_records == phase_drops && phase_worst > WAIT_ROUND) fail(cycle, "worst wait above 9 in a phase with no drop record");
    if (phase.order_check && both_in_gap == phase_both) fail(cycle, "no drop record found a timebase and a PPS record due");
    if (phase.pps_period && phase.read_period && pps_records == phase_pps) fail(cycle, "no PPS record written in a phase with PPS edges");
    std::printf("tb_record_merge: %-48s digest %7ld timebase %4ld PPS %4ld drop %4ld dropped %7ld due %ld %ld %ld "
                "worst wait %ld\n",
                phase.name, digest_records, timebase_records, pps_records, drop_records, dropped,
                due_in_gap - phase_due, pps_in_gap - phase_pps_due, both_in_gap - phase_both, phase_worst);
  }

  // SUMMARY CHECKS
  if (worst_wait != WAIT_AFTER_DROP) fail(cycle, "worst tap wait is not 10 cycles");
  if (worst_wait_no_drop > WAIT_ROUND) fail(cycle, "worst tap wait with no drop record above 9 cycles");
  if (starved_gaps) fail(cycle, "due records held back past a later gap");
  if (due_in_gap_written != due_in_gap || pps_in_gap_written != pps_in_gap)
    fail(cycle, "a timebase or PPS record due at a drop record was not written after it");
  if (pps_lost_to_reset == 0) fail(cycle, "no PPS record waiting at a core reset");
  if (!pps_after_reset) fail(cycle, "no PPS record written in the first cycle after a reset");
  if (drop_records <= 10 || timebase_records <= 10 || pps_records <= 10 || saturated_gaps == 0 || due_in_gap <= 10 ||
      pps_in_gap <= 10 || digest_overload <= 20 * drop_overload)
    fail(cycle, "too few drop, timebase or PPS records, or saturated gaps");

  std::printf("tb_record_merge: %ld handshakes, %ld writes, worst answer %ld cycles after valid (%ld with no drop "
              "record), %ld waits of 10, %ld cycles from the first timebase record after a reset, %ld timebase "
              "records later than interval + 64\n",
              handshakes, writes, worst_wait, worst_wait_no_drop, waits_of_ten, startup_worst, late_timebase);
  std::printf("tb_record_merge: under overload %ld digest records and %ld drop records written, "
              "%ld tap counts saturated\n",
              digest_overload, drop_overload, saturated_gaps);
  std::printf("tb_record_merge: %ld drop records with a timebase record due, %ld with a PPS record waiting, %ld with "
              "both, %ld followed by another drop record first\n",
              due_in_gap, pps_in_gap, both_in_gap, starved_gaps);
  std::printf("tb_record_merge: %ld PPS edges, %ld records written, %ld edges met a busy crossing, %ld records lost "
              "to a core reset\n",
              long(pps_edges), pps_records, pps_edges_missed, pps_lost_to_reset);
  bool pass = errors == 0;
  std::printf("tb_record_merge: %ld errors\n", errors);
  std::printf("tb_record_merge: %s\n", pass ? "PASS" : "FAIL");
  top->final();
  return pass ? 0 : 1;
}
