#include "bridge.h"

namespace {
constexpr Time CLOCK_TO_OUTPUT = 2500;
constexpr uint32_t FLOATING_DATA = 0x0BADF00D;
}  // namespace

// BRIDGE
Bridge::Bridge(Sim& sim, uint64_t seed) : clock(10000.0, seed), sim_(sim), rng_(seed * 7 + 1) {
  clock.set_offset(-40);
  clock.set_drift(60, 0.3);
  clock.set_jitter(30);
  rise_ = clock.edge();
  next = rise_;
  kind_ = Kind::Rise;
  Vipd_top* top = sim.top();
  top->BR_TXE_N = 1;
  top->BR_RXF_N = 1;
  top->BR_CLK = 0;
  sim.add_resolver([this] { return resolve(); });
}

void Bridge::violation(const char* text) {
  protocol_errors++;
  tblog.error("bridge: %s", text);
}

bool Bridge::resolve() {
  Vipd_top* top = sim_.top();
  bool bridge_drives = !top->BR_OE_N;
  uint32_t external = bridge_drives ? (presented_valid_ ? presented_ : FLOATING_DATA) : FLOATING_DATA;
  uint32_t data = (top->BR_DATA__en & top->BR_DATA__out) | (~top->BR_DATA__en & external);
  uint8_t be_external = bridge_drives ? 0xF : 0x0;
  uint8_t be = ((top->BR_BE__en & top->BR_BE__out) | (~top->BR_BE__en & be_external)) & 0xF;
  bool changed = data != top->BR_DATA || be != top->BR_BE;
  top->BR_DATA = data;
  top->BR_BE = be;
  return changed;
}

// Everything here is seen as the bridge sees it just before the rising edge, with
// TXE_N and RXF_N as the bridge drove them for this edge.
void Bridge::sample(Time now) {
  Vipd_top* top = sim_.top();
  cycles++;
  bool reset_low = !top->BR_RESET_N;
  if (reset_low) {
    in_reset_ = true;
    previous_oe_n_ = top->BR_OE_N;
    return;
  }
  in_reset_ = false;
  bool wr = !top->BR_WR_N, rd = !top->BR_RD_N, oe = !top->BR_OE_N;
  if (oe && (top->BR_DATA__en || top->BR_BE__en)) violation("image drives DATA or BE while OE_N is low");
  if (wr && rd) violation("image reads and writes in the same cycle");
  if (wr && oe) violation("image writes while OE_N is low");
  if (rd && previous_oe_n_) violation("RD_N low without OE_N low in the cycle before");
  if (rd && !oe) violation("RD_N low with OE_N high");
  if (!top->BR_SIWU_N) violation("SIWU_N is not held high");
  previous_oe_n_ = top->BR_OE_N;

  // UPSTREAM
  if (wr && txe_n_) violation("image wrote at an edge where TXE_N was high");
  if (wr && !txe_n_) {
    if (top->BR_DATA__en != 0xFFFFFFFFu || (top->BR_BE__en & 0xF) != 0xF)
      violation("upstream word with DATA or BE not driven");
    if ((top->BR_BE__out & 0xF) != 0xF) violation("upstream word with BE other than 1111");
    upstream_words++;
    block_left_--;
    if (on_upstream) on_upstream(top->BR_DATA__out, now);
  }

  // DOWNSTREAM
  if (rd && rxf_n_) violation("image read at an edge where RXF_N was high");
  if (oe && rd && !rxf_n_ && presented_valid_) {
    downstream.pop_front();
    downstream_words++;
    presented_valid_ = false;
    if (on_downstream) on_downstream(now);
  }
}

void Bridge::output() {
  Vipd_top* top = sim_.top();
  if (in_reset_) {
    txe_n_ = rxf_n_ = true;
    presented_valid_ = false;
    block_left_ = 0;
    room_ = UPSTREAM_ROOM;
    top->BR_TXE_N = 1;
    top->BR_RXF_N = 1;
    return;
  }
  std::uniform_real_distribution<double> chance(0.0, 1.0);
  std::uniform_int_distribution<int> length(1, std::max(1, stall_cycles));
  room_ = std::min(room_ + upstream_rate, UPSTREAM_ROOM);

  // TXE_N commits a whole block, so it can rise only once the block is written.
  if (block_left_ == 0) {
    if (txe_stall_left_ > 0) {
      txe_stall_left_--;
    } else if (txe_stall > 0 && chance(rng_) < txe_stall) {
      txe_stall_left_ = length(rng_);
    }
    if (!hold_txe && txe_stall_left_ == 0 && room_ >= UPSTREAM_BLOCK) {
      block_left_ = UPSTREAM_BLOCK;
      if (planted("txe-short-block")) {
        block_left_--;
        txe_stall_left_ = 4;
      }
      room_ -= UPSTREAM_BLOCK;
      blocks++;
    }
  }
  txe_n_ = block_left_ == 0;

  // RXF_N stays low on one word until it is read.
  if (presented_valid_ && planted("rxf-withdrawn") && ++presented_cycles_ > 1) {
    presented_valid_ = false;
    rxf_stall_left_ = 4;
  }
  if (!presented_valid_) {
    presented_cycles_ = 0;
    if (rxf_stall_left_ > 0) {
      rxf_stall_left_--;
    } else if (rxf_stall > 0 && chance(rng_) < rxf_stall) {
      rxf_stall_left_ = length(rng_);
    }
    if (rxf_stall_left_ == 0 && !downstream.empty()) {
      presented_valid_ = true;
      presented_ = downstream.front();
    }
  }
  rxf_n_ = !presented_valid_;
  top->BR_TXE_N = txe_n_;
  top->BR_RXF_N = rxf_n_;
}

void Bridge::fire(Time now) {
  Vipd_top* top = sim_.top();
  switch (kind_) {
    case Kind::Rise:
      sample(now);
      top->BR_CLK = 1;
      fall_ = clock.edge();
      output_ = now + CLOCK_TO_OUTPUT;
      kind_ = Kind::Output;
      next = output_;
      break;
    case Kind::Output:
      output();
      kind_ = Kind::Fall;
      next = fall_;
      break;
    case Kind::Fall:
      if (!top->BR_OE_N && top->BR_DATA__en && top->BR_RESET_N)
        violation("image drives DATA while OE_N is low (mid-cycle)");
      top->BR_CLK = 0;
      rise_ = clock.edge();
      kind_ = Kind::Rise;
      next = rise_;
      break;
  }
}

// HOST
Host::Host(Bridge& bridge) : bridge_(bridge) {
  bridge_.on_upstream = [this](uint32_t word, Time when) { upstream(word, when); };
  bridge_.on_downstream = [this](Time when) {
    taken_++;
    last_taken_ = when;
    while (!pending_consume_.empty() && pending_consume_.front().first <= taken_) {
      pending_consume_.front().second->consumed = when;
      pending_consume_.pop_front();
    }
  };
}

void Host::raw(uint32_t word) {
  bridge_.downstream.push_back(word);
  pushed_++;
}

std::shared_ptr<Mark> Host::write(uint16_t address, const std::vector<uint32_t>& words) {
  size_t done = 0;
  while (done < words.size()) {
    size_t count = std::min<size_t>(4096, words.size() - done);
    raw(0x10000000u | uint32_t(count - 1) << 16 | uint16_t(address + done));
    for (size_t i = 0; i < count; i++) raw(words[done + i]);
    done += count;
  }
  auto mark = std::make_shared<Mark>();
  pending_consume_.push_back({pushed_, mark});
  return mark;
}

std::shared_ptr<ReadRequest> Host::read(uint16_t address, int count) {
  auto request = std::make_shared<ReadRequest>();
  request->address = address;
  request->count = count;
  request->queued = tblog.now;
  raw(0x20000000u | uint32_t(count - 1) << 16 | address);
  request->position = pushed_;
  pending_consume_.push_back({pushed_, request});
  outstanding.push_back(request);
  return request;
}

void Host::allow_loss(bool cut_message) {
  for (auto& request : outstanding) request->optional = true;
  if (cut_message) {
    cut_allowed_ = true;
    reset_position_ = NEVER;
    cut_until_ = tblog.now + 500 * US;
  }
}

void Host::bad_stream(const char* text, uint32_t word) {
  tblog.error("host link: %s (word %08x)", text, word);
  state_ = State::Hunt;
}

bool Host::plausible_header(uint32_t word) const {
  if ((word >> 24) != 0xA5) return false;
  uint32_t kind = (word >> 20) & 0xF, status = (word >> 16) & 0xF, length = word & 0xFFFF;
  switch (kind) {
    case 0:
      return status == 0 && length >= 5 && length <= 80 && length % 5 == 0;
    case 1:
      if (status > 1 || length < 1) return false;
      for (auto& request : outstanding)
        if (int(length) == request->count + 1 || length == 1) return true;
      return false;
    case 2:
      return status <= 1 && length >= 2 && length <= 65;
  }
  return false;
}

void Host::header(uint32_t word, Time when) {
  uint32_t kind = (word >> 20) & 0xF, status = (word >> 16) & 0xF, length = word & 0xFFFF;
  if ((word >> 24) != 0xA5) return bad_stream("bad sync", word);
  header_ = word;
  remaining_ = int(length);
  payload_.clear();
  messages++;
  switch (kind) {
    case 0:
      if (status != 0) return bad_stream("records message with a status", word);
      if (length < 5 || length > 80 || length % 5) return bad_stream("bad records message length", word);
      record_messages++;
      record_bytes += 4;
      record_words_ = 0;
      state_ = State::Records;
      for (auto& request : outstanding) {
        // The image may take about 250 ns a word to gather a long read.
        Time grace = 5 * US + Time(request->count) * 500 * NS;
        if (request->consumed != NEVER && request->answered == NEVER && when > request->consumed + grace) {
          if (++request->starved == RECORDS_IN_ROW + 1)
            tblog.error("host link: read of %04x waits behind more than %d records messages in a row",
                        request->address, RECORDS_IN_ROW);
        }
      }
      return;
    case 1:
      if (status > 1) return bad_stream("bad read response status", word);
      if (length < 1) return bad_stream("empty read response", word);
      read_responses++;
      for (auto& request : outstanding) request->starved = 0;
      state_ = State::Response;
      return;
    case 2:
      if (status > 1) return bad_stream("bad trace data status", word);
      if (length < 2 || length > 65) return bad_stream("trace data message of a bad length", word);
      trace_messages++;
      trace_bytes += 4;
      // A read response and trace data may take turns, so only records in a row count.
      if (!planted("starved-trace"))
        for (auto& request : outstanding) request->starved = 0;
      trace_ = TraceMessage{};
      trace_.last = status == 1 || planted("trace-status");
      state_ = State::Trace;
      return;
  }
  bad_stream("bad message kind", word);
}

void Host::finish_response(Time when) {
  bool refused = ((header_ >> 16) & 0xF) == 1;
  uint32_t length = header_ & 0xFFFF;
  uint32_t address = payload_.empty() ? 0 : payload_[0];
  while (!outstanding.empty()) {
    auto request = outstanding.front();
    bool match = address == request->address &&
                 (int(length) == request->count + 1 || (refused && length == 1));
    if (match) {
      // A read queued behind the reset request is answered after the reset, and no
      // message cut by the reset can follow its response.
      if (cut_allowed_ && request->position > reset_position_) cut_allowed_ = false;
      outstanding.pop_front();
      request->done = true;
      request->refused = refused;
      request->answered = when;
      request->data.assign(payload_.begin() + 1, payload_.end());
      if (request->consumed == NEVER) tblog.error("host link: response to a read that the image never took");
      return;
    }
    if (!request->optional) {
      tblog.error("host link: response for address %04x, %u words, status %u; expected %04x, %d words",
                  address, length - 1, (header_ >> 16) & 0xF, request->address, request->count);
      outstanding.pop_front();
      request->done = true;
      request->lost = true;
      return;
    }
    request->lost = true;
    outstanding.pop_front();
  }
  tblog.error("host link: read response for address %04x with no read outstanding", address);
}

void Host::finish_trace(Time when, bool cut) {
  trace_.cut = cut;
  trace_.arrival = when;
  if (planted("trace-address")) trace_.address++;
  if (cut && trace_.words.empty()) return;
  if (on_trace) on_trace(trace_);
}

void Host::upstream(uint32_t word, Time when) {
  upstream_bytes += 4;
  last_upstream = when;
  if (cut_allowed_ && when > cut_until_) cut_allowed_ = false;
  if (state_ != State::Header && state_ != State::Hunt && cut_allowed_ && plausible_header(word)) {
    tblog.info("host link: message cut after a reset, new header %08x", word);
    if (state_ == State::Trace) finish_trace(when, true);
    state_ = State::Header;
    cut_allowed_ = false;
  }
  switch (state_) {
    case State::Hunt:
      if (!plausible_header(word)) return;
      state_ = State::Header;
      [[fallthrough]];
    case State::Header:
      header(word, when);
      return;
    case State::Records:
      record_bytes += 4;
      record_[record_words_++] = word;
      if (record_words_ == 5) {
        record_words_ = 0;
        records++;
        if ((record_[4] >> 28) != 1) last_record = when;
        if (on_record) on_record(UpstreamRecord{record_, when});
      }
      break;
    case State::Response:
      payload_.push_back(word);
      if (remaining_ == 1) finish_response(when);
      break;
    case State::Trace:
      trace_bytes += 4;
      if (payload_.empty()) {
        payload_.push_back(word);
        trace_.address = word & 0xFFFFFF;
        if (word >> 24) return bad_stream("trace data address word with bits 31:24 set", word);
      } else {
        trace_.words.push_back(word);
      }
      if (remaining_ == 1) finish_trace(when, false);
      break;
  }
  if (--remaining_ == 0) state_ = State::Header;
}
