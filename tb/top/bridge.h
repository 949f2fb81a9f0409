#pragma once

#include <array>
#include <deque>
#include <memory>

#include "sim.h"

// USB FIFO BRIDGE
class Bridge : public Agent {
 public:
  Bridge(Sim& sim, uint64_t seed);
  void fire(Time now) override;
  bool resolve();

  std::deque<uint32_t> downstream;  // words waiting for the image
  std::function<void(uint32_t word, Time when)> on_upstream;
  std::function<void(Time when)> on_downstream;

  static constexpr int UPSTREAM_BLOCK = 64;
  static constexpr double UPSTREAM_ROOM = 2 * UPSTREAM_BLOCK;  // words of buffer towards the host

  // Random stalls start only where the class properties let TXE_N or RXF_N rise:
  // between blocks upstream and between words downstream.
  double txe_stall = 0;
  double rxf_stall = 0;
  int stall_cycles = 24;
  bool hold_txe = false;       // commit no new block (host stalled)
  double upstream_rate = 1.0;  // words a cycle the host link takes on average

  uint64_t upstream_words = 0;
  uint64_t downstream_words = 0;
  uint64_t cycles = 0;
  uint64_t protocol_errors = 0;
  uint64_t blocks = 0;
  DriftClock clock;

 private:
  enum class Kind { Rise, Output, Fall };
  void sample(Time now);
  void output();
  void violation(const char* text);

  Sim& sim_;
  std::mt19937_64 rng_;
  Kind kind_ = Kind::Rise;
  Time rise_ = 0, fall_ = 0, output_ = 0;
  bool txe_n_ = true, rxf_n_ = true;
  int txe_stall_left_ = 0, rxf_stall_left_ = 0;
  double room_ = UPSTREAM_ROOM;
  int block_left_ = 0;  // words still owed to the open block
  bool presented_valid_ = false;
  int presented_cycles_ = 0;
  uint32_t presented_ = 0;
  bool previous_oe_n_ = true;
  bool in_reset_ = true;
  std::array<uint64_t, 8> reported_{};
};

// HOST DRIVER
struct Mark {
  Time consumed = NEVER;
  bool taken() const { return consumed != NEVER; }
};

struct ReadRequest : Mark {
  uint16_t address = 0;
  int count = 1;
  Time queued = 0;
  Time answered = NEVER;
  bool done = false;
  bool refused = false;
  bool optional = false;  // may be lost to a reset
  bool lost = false;
  int starved = 0;
  uint64_t position = 0;  // downstream words pushed up to this read
  std::vector<uint32_t> data;
};

struct UpstreamRecord {
  std::array<uint32_t, 5> words;
  Time arrival;
};

struct TraceMessage {
  uint32_t address = 0;
  std::vector<uint32_t> words;
  bool last = false;
  bool cut = false;  // ended early by a new header after a bridge reset
  Time arrival = 0;
};

class Host {
 public:
  explicit Host(Bridge& bridge);

  static constexpr int RECORDS_IN_ROW = 16;  // records messages before a waiting response or trace

  std::shared_ptr<Mark> write(uint16_t address, const std::vector<uint32_t>& words);
  std::shared_ptr<ReadRequest> read(uint16_t address, int count = 1);
  void raw(uint32_t word);  // a downstream word outside any command
  bool commands_taken() const { return taken_ == pushed_; }
  Time last_taken() const { return last_taken_; }

  // Call before a reset request. Outstanding reads may then go unanswered, and after
  // a bridge reset the upstream message in progress may be cut short.
  void allow_loss(bool cut_message);
  void reset_requested() { reset_position_ = pushed_; }

  std::function<void(const UpstreamRecord&)> on_record;
  std::function<void(const TraceMessage&)> on_trace;

  uint64_t messages = 0, record_messages = 0, read_responses = 0, trace_messages = 0;
  uint64_t records = 0, upstream_bytes = 0;
  uint64_t record_bytes = 0, trace_bytes = 0;  // message headers included
  Time last_upstream = 0;
  Time last_record = 0;  // digest or drop record
  std::deque<std::shared_ptr<ReadRequest>> outstanding;

 private:
  void upstream(uint32_t word, Time when);
  bool plausible_header(uint32_t word) const;
  void header(uint32_t word, Time when);
  void finish_response(Time when);
  void finish_trace(Time when, bool cut);
  void bad_stream(const char* text, uint32_t word);

  Bridge& bridge_;
  uint64_t pushed_ = 0, taken_ = 0;
  Time last_taken_ = 0;
  std::deque<std::pair<uint64_t, std::shared_ptr<Mark>>> pending_consume_;

  enum class State { Header, Records, Response, Trace, Hunt } state_ = State::Header;
  uint32_t header_ = 0;
  int remaining_ = 0;
  std::vector<uint32_t> payload_;
  TraceMessage trace_;
  std::array<uint32_t, 5> record_{};
  int record_words_ = 0;
  bool cut_allowed_ = false;
  Time cut_until_ = 0;
  uint64_t reset_position_ = NEVER;
  int records_in_row_ = 0;
};
