#include "trace.h"

#include <algorithm>

#include "env.h"

namespace trace {

namespace {

// Samples after a frame's END within which its later probe bits may still be due,
// so that they are not required of frames near the end of a capture.
constexpr size_t DECISION_LAG = 400, RECORD_LAG = 1200, ERROR_LAG = 100;
constexpr int64_t START_TICKS = 4;  // timestamp against the time fit of SFD times
constexpr int LEADING_FRAMES = 3;   // frames before a capture whose bits may still show in it

enum Decision { ANY = -2, NONE = -1 };

struct Expected {
  uint64_t id = 0;
  bool long_frame = false, errored = false, record = false;
  bool decides = false;  // can give a record: no FCS error, not aborted, a valid bank at its START
  int decision = ANY;
  std::vector<uint64_t> words;  // kind in bits 33:32, data in 31:0
  bool start_exact = false;
  int64_t start = 0;
  size_t end_sample = 0;  // where its END word was taken in the capture
};

struct Taken {
  size_t sample;
  uint64_t word;
};

const char* kind_name(int kind) {
  static const char* const names[] = {"DATA", "START", "END", "reserved"};
  return names[kind & 3];
}

// One kind of probe event (decision, frame error or record) matched in order to the
// frames that must show it. The capture may begin after some of the leading frames'
// events, so any number of them from the last backwards may be seen, and frames
// that end within lag of the capture's end may be missing theirs.
struct Want {
  const Expected* frame;
  bool leading;
  std::function<bool(uint64_t)> accepts;
};

struct Match {
  bool ok = false;
  std::vector<std::string> problems;
};

Match match_events(const char* what, const std::vector<std::pair<size_t, uint64_t>>& events,
                   const std::vector<Want>& leading, const std::vector<Want>& window, size_t samples, size_t lag,
                   bool strictly_after, const std::function<std::string(uint64_t)>& show) {
  Match best;
  for (size_t k = 0; k <= leading.size() && k <= events.size(); k++) {
    std::vector<std::string> problems;
    auto problem = [&](std::string text) {
      if (problems.size() < 4) problems.push_back(std::move(text));
      else problems.back() = "... and more";
    };
    for (size_t i = 0; i < events.size(); i++) {
      const Want* want = nullptr;
      if (i < k) {
        want = &leading[leading.size() - k + i];
      } else if (i - k < window.size()) {
        want = &window[i - k];
        size_t end = want->frame->end_sample;
        if (events[i].first < end || (strictly_after && events[i].first == end))
          problem(std::string(what) + " at sample " + std::to_string(events[i].first) +
                  " before the END of its frame at " + std::to_string(end));
      } else {
        problem(std::string("more ") + what + " events than frames that can show one, first extra at sample " +
                std::to_string(events[i].first));
        break;
      }
      if (!want->accepts(events[i].second))
        problem(std::string(what) + " at sample " + std::to_string(events[i].first) + " shows " +
                show(events[i].second) + " for frame " + std::to_string(want->frame->id));
    }
    for (size_t j = events.size() > k ? events.size() - k : 0; j < window.size(); j++) {
      if (window[j].frame->end_sample + lag >= samples) break;
      problem(std::string("no ") + what + " for frame " + std::to_string(window[j].frame->id) + " ended at sample " +
              std::to_string(window[j].frame->end_sample));
      break;
    }
    if (problems.empty()) return Match{true, {}};
    if (best.problems.empty() || problems.size() < best.problems.size()) best.problems = problems;
  }
  return best;
}

void report(int tap, const char* what, const Match& match, const std::vector<std::pair<size_t, uint64_t>>& events,
            const std::vector<Want>& leading, const std::vector<Want>& window,
            const std::function<std::string(uint64_t)>& show) {
  for (const std::string& text : match.problems) tblog.error("probe of tap %d: %s", tap, text.c_str());
  if (!tblog.verbose) return;
  for (const Want& w : leading) tblog.detail("  leading frame %llu", (unsigned long long)w.frame->id);
  for (const Want& w : window)
    tblog.detail("  frame %llu END at %zu decision %d", (unsigned long long)w.frame->id, w.frame->end_sample,
                 w.frame->decision);
  for (auto& e : events) tblog.detail("  %s at %zu: %s", what, e.first, show(e.second).c_str());
}

}  // namespace

uint64_t sample_at(const Readback& readback, uint32_t base, uint32_t index) {
  uint32_t word = base + 3 * (index / 2);
  if (index % 2 == 0) return uint64_t(readback.word(word)) << 16 | readback.word(word + 1) >> 16;
  return uint64_t(readback.word(word + 1) & 0xFFFF) << 32 | readback.word(word + 2);
}

// HOST LINK
void Host::message(const TraceMessage& message) {
  Readback& r = readback;
  if (!r.active || r.finished) {
    stray_messages++;
    tblog.error("trace data message for word %06x with no readback running", message.address);
    return;
  }
  r.messages++;
  if (planted("readback-gap") && r.messages == 3) return;
  size_t length = message.words.size();
  if (length == 0 || length > 64) tblog.error("trace data message of %zu words", length);
  if (message.address < r.first || uint64_t(message.address) + length > uint64_t(r.first) + r.count) {
    tblog.error("trace data message for words %06x to %06zx, outside the readback of %06x to %06x", message.address,
                message.address + length - 1, r.first, r.first + r.count - 1);
    return;
  }
  if (message.address != r.next) {
    if (message.address > r.next && r.gaps_allowed) {
      r.gaps++;
      tblog.info("trace readback: words %06x to %06x lost, the next message names %06x", r.next, message.address - 1,
                 message.address);
    } else {
      tblog.error("trace data message names word %06x, the next word of the readback is %06x", message.address,
                  r.next);
    }
  }
  for (size_t i = 0; i < length; i++) {
    uint32_t offset = message.address + uint32_t(i) - r.first;
    r.words[offset] = message.words[i];
    r.seen[offset] = 1;
  }
  r.next = message.address + uint32_t(length);
  r.received += length;
  r.first_word = std::min(r.first_word, message.arrival);
  r.last_word = message.arrival;
  if (message.cut && !r.gaps_allowed) tblog.error("trace data message for word %06x was cut short", message.address);
  if (message.last) {
    if (message.cut) tblog.error("trace data message with status 1 was cut short");
    if (r.next != r.first + r.count)
      tblog.error("the message with status 1 ends at word %06x, the readback at %06x", r.next - 1,
                  r.first + r.count - 1);
    r.finished = true;
  }
}

// REGISTERS
uint32_t Host::status() { return env_.read(STATUS); }
uint32_t Host::memory() { return env_.read(MEMORY); }

void Host::wait_memory_ready(Time timeout) {
  Time end = env_.sim.now + timeout;
  while (true) {
    uint32_t value = memory();
    if (value & TRAINING_FAILED) tblog.fatal("TRACE_MEMORY %08x: training found no passing phase", value);
    if (value & READY) return;
    if (env_.sim.now >= end) tblog.fatal("TRACE_MEMORY %08x: SDRAM not ready after %.0f us", value, to_us(timeout));
    env_.sim.run_for(5 * US);
  }
}

void Host::setup(const Setup& s) {
  env_.write(MASK_LO, {uint32_t(s.mask), uint32_t(s.mask >> 32) & 0xFFFF, uint32_t(s.value),
                       uint32_t(s.value >> 32) & 0xFFFF, s.post_depth});
  env_.write(PRE_DEPTH, s.pre_depth);
  env_.write(CONTROL, uint32_t(s.engine) << 8 | s.sources);
  env_.wait_taken();
}

std::shared_ptr<Mark> Host::arm(const Setup& s) {
  return env_.write(CONTROL, ARM | (s.force ? uint32_t(FORCE) : 0u) | uint32_t(s.engine) << 8 | s.sources);
}

uint32_t Host::wait_done(Time timeout) {
  Time end = env_.sim.now + timeout;
  while (true) {
    uint32_t value = status();
    if (!(value & CAPTURING)) return value;
    if (env_.sim.now >= end)
      tblog.fatal("TRACE_STATUS %08x: capture still running after %.0f us", value, to_us(timeout));
    env_.sim.run_for(4 * US);
  }
}

void Host::collect(Capture& c) {
  std::vector<uint32_t> block = env_.read_block(STATUS, 11);
  c.status = block[0];
  c.post_count = block[6];
  c.pre_count = block[7];
  c.fifo_peak = block[10];
  c.ended = env_.sim.now;
  uint32_t post_depth = std::min(c.setup.post_depth, POST_LIMIT);
  const uint32_t written[] = {uint32_t(c.setup.mask), uint32_t(c.setup.mask >> 32) & 0xFFFF, uint32_t(c.setup.value),
                              uint32_t(c.setup.value >> 32) & 0xFFFF, post_depth};
  const char* names[] = {"TRIGGER_MASK_LO", "TRIGGER_MASK_HI", "TRIGGER_VALUE_LO", "TRIGGER_VALUE_HI", "POST_DEPTH"};
  for (int i = 0; i < 5; i++) env_.expect_value(names[i], block[1 + i], written[i]);
  env_.expect_value("PRE_DEPTH", env_.read(PRE_DEPTH), std::min(c.setup.pre_depth, RING));
  uint32_t control = env_.read(CONTROL);
  env_.expect_value("TRACE_CONTROL", control, uint32_t(c.setup.engine) << 8 | c.setup.sources);
  tblog.info("trace %s: TRACE_STATUS %02x, PRE_COUNT %u, POST_COUNT %u, FIFO_PEAK %u", c.name.c_str(), c.status,
             c.pre_count, c.post_count, c.fifo_peak);
}

// READBACK
void Host::start_readback(uint32_t first, uint32_t count) {
  readback = Readback{};
  readback.first = first;
  readback.count = count;
  readback.words.assign(count, 0);
  readback.seen.assign(count, 0);
  readback.next = first;
  readback.active = true;
  readback.requested = env_.sim.now;
  env_.write(READ_ADDRESS, {first, count});
}

void Host::wait_readback(Time timeout) {
  char what[96];
  std::snprintf(what, sizeof what, "the readback of %u words from %06x", readback.count, readback.first);
  env_.sim.run_until([&] { return readback.finished; }, timeout, what);
  uint64_t missing = 0;
  for (uint8_t seen : readback.seen) missing += !seen;
  if (missing && !readback.gaps_allowed) tblog.error("trace readback: %llu of %u words never arrived",
                                                     (unsigned long long)missing, readback.count);
  double seconds = double(readback.last_word - readback.requested) * 1e-12;
  tblog.info("trace readback of %u words from %06x: %llu messages, %.1f us, %.1f MB/s", readback.count,
             readback.first, (unsigned long long)readback.messages, seconds * 1e6,
             seconds > 0 ? 4.0 * double(readback.received) / seconds / 1e6 : 0.0);
  uint32_t value = status();
  if (value & READING) {
    env_.sim.run_for(2 * US);
    value = status();
    if (value & READING) tblog.error("TRACE_STATUS %08x: readback still running after its last message", value);
  }
}

void Host::read_samples(Capture& c, Time timeout) {
  uint32_t pre = std::min(c.pre_count, RING);
  uint32_t first = pre ? 3 * ((RING - pre) / 2) : RING_WORDS;
  uint32_t end = RING_WORDS + (3 * c.post_count + 1) / 2;
  c.samples.clear();
  c.trigger = pre;
  if (end <= first) return;
  start_readback(first, end - first);
  wait_readback(timeout);
  for (uint32_t word = first; word < end; word++)
    if (!readback.has(word)) {
      c.decode = false;
      tblog.error("trace %s: word %06x missing from the readback, the capture is not checked", c.name.c_str(), word);
      return;
    }
  for (uint32_t i = RING - pre; i < RING; i++) c.samples.push_back(sample_at(readback, 0, i));
  for (uint32_t i = 0; i < c.post_count; i++) c.samples.push_back(sample_at(readback, RING_WORDS, i));
  if (c.post_count % 2) {
    uint32_t tail = readback.word(RING_WORDS + 3 * (c.post_count / 2) + 1) & 0xFFFF;
    if (planted("tail-bits")) tail ^= 1;
    if (tail) tblog.error("trace %s: the odd last sample is followed by %04x, not 16 zero bits", c.name.c_str(), tail);
  }
}

Capture Host::start(const std::string& name, const Setup& setup_wanted) {
  Capture c;
  c.name = name;
  c.setup = setup_wanted;
  c.tap = setup_wanted.engine;
  setup(setup_wanted);
  auto mark = arm(setup_wanted);
  env_.sim.run_until([&] { return mark->taken(); }, 400 * US, "the image to take the ARM write");
  c.armed = mark->consumed;
  return c;
}

Capture Host::run(const std::string& name, const Setup& setup_wanted, Time timeout) {
  Capture c = start(name, setup_wanted);
  wait_done(timeout);
  collect(c);
  read_samples(c, 200 * US + Time(c.post_count) * 100 * NS);
  check_capture(c);
  return c;
}

void Host::complete(Capture& capture, Time timeout, Time read_timeout) {
  wait_done(timeout);
  collect(capture);
  read_samples(capture, read_timeout);
  check_capture(capture);
  keep(capture);
}

// CHECKS OF ONE CAPTURE
int Host::check_capture(const Capture& original) {
  int before = tblog.errors;
  Capture c = original;
  if (planted("cycle") && c.samples.size() > 10) c.samples[10] ^= 1ull << 44;
  if (planted("trigger-value")) c.setup.value ^= 1ull << 35;
  if (planted("post-count")) c.setup.post_depth++;
  if (planted("pre-count")) c.setup.pre_depth++;
  const Setup& s = c.setup;
  uint32_t pre_depth = std::min(s.pre_depth, RING), post_depth = std::min(s.post_depth, POST_LIMIT);
  uint32_t fifo_entries = planted("fifo-peak") ? 1 : FIFO_ENTRIES;
  if ((c.status & (CAPTURING | TRIGGERED | DONE | OVERFLOW | REFUSED)) != (TRIGGERED | DONE))
    tblog.error("trace %s: TRACE_STATUS %02x at the end, expected triggered and done alone", c.name.c_str(), c.status);
  if (c.post_count != post_depth)
    tblog.error("trace %s: POST_COUNT %u, POST_DEPTH %u", c.name.c_str(), c.post_count, post_depth);
  if (s.force ? c.pre_count != pre_depth : c.pre_count < pre_depth || c.pre_count > RING)
    tblog.error("trace %s: PRE_COUNT %u with PRE_DEPTH %u%s", c.name.c_str(), c.pre_count, pre_depth,
                s.force ? " and FORCE written with ARM" : "");
  if (c.fifo_peak > fifo_entries || (c.post_count && !c.fifo_peak))
    tblog.error("trace %s: FIFO_PEAK %u after %u post-trigger samples", c.name.c_str(), c.fifo_peak, c.post_count);
  if (c.samples.empty()) return tblog.errors - before;

  // CYCLE COUNT
  int breaks = 0;
  for (size_t i = 1; i < c.samples.size(); i++) {
    if (cycle_of(c.samples[i]) == ((cycle_of(c.samples[i - 1]) + 1) & 15)) continue;
    if (++breaks <= 5)
      tblog.error("trace %s: sample %zu has cycle count %d after %d (%s)", c.name.c_str(), i, cycle_of(c.samples[i]),
                  cycle_of(c.samples[i - 1]), i == c.trigger ? "at the trigger" : i < c.trigger ? "ring" : "post");
  }
  if (breaks > 5) tblog.error("trace %s: %d breaks of the cycle count in all", c.name.c_str(), breaks);

  // TRIGGER
  if ((s.sources & PATTERN) && !s.force) {
    auto matches = [&](uint64_t sample) { return ((sample ^ s.value) & s.mask & 0xFFFFFFFFFFFFull) == 0; };
    if (c.trigger >= c.samples.size()) {
      tblog.error("trace %s: no trigger sample", c.name.c_str());
    } else if (!matches(c.samples[c.trigger])) {
      tblog.error("trace %s: trigger sample %012llx does not match value %012llx under mask %012llx", c.name.c_str(),
                  (unsigned long long)c.samples[c.trigger], (unsigned long long)s.value,
                  (unsigned long long)s.mask);
    }
    for (size_t i = pre_depth; i < c.trigger; i++)
      if (matches(c.samples[i])) {
        tblog.error("trace %s: ring sample %zu (%012llx) already matched the pattern, with %zu samples before it",
                    c.name.c_str(), i, (unsigned long long)c.samples[i], i);
        break;
      }
  }
  samples_checked += c.samples.size();
  return tblog.errors - before;
}

static_assert(std::tuple_size<TapRules>::value == Env::TAPS, "a rules line holds one rule for each tap");

const std::vector<TapRules>& Host::rules(int suite, int content) {
  auto key = std::make_pair(suite, content);
  auto it = rules_.find(key);
  if (it == rules_.end()) {
    const Suite& frames = env_.score.suite_at(suite);
    it = rules_.emplace(key, load_rules(env_.options.data, frames, env_.score.content_name(content))).first;
  }
  return it->second;
}

// PROBE FIELDS AGAINST THE FRAMES OF THE TAP
int Host::check_probe(const Capture& c) {
  int before = tblog.errors;
  const Scoreboard& score = env_.score;
  const std::vector<uint64_t>& list = score.tap_frames(c.tap);
  const std::vector<uint64_t>& s = c.samples;
  int tap = c.tap;
  if (!score.calibrated) {
    tblog.error("trace %s: no timestamp fit, the probe fields are not checked", c.name.c_str());
    return 1;
  }

  // FIELD RULES OF ONE SAMPLE
  int malformed = 0;
  std::vector<Taken> taken;
  std::vector<std::pair<size_t, uint64_t>> decisions, errors, records;
  size_t drops = 0;
  for (size_t i = 0; i < s.size(); i++) {
    uint64_t x = s[i];
    bool bad = ((x & HIT) && (x & NO_HIT)) || (!(x & HIT) && rule_of(x)) ||
               (!(x & WORD_TAKEN) && (x & 0x3FFFFFFFFull)) || ((x & WORD_TAKEN) && kind_of(x) == 3);
    if (bad && ++malformed <= 3)
      tblog.error("trace %s: sample %zu %012llx breaks the probe bus rules", c.name.c_str(), i, (unsigned long long)x);
    if (x & WORD_TAKEN) taken.push_back({i, x & 0x3FFFFFFFFull});
    if (x & (HIT | NO_HIT)) decisions.push_back({i, x});
    if (x & FRAME_ERROR) errors.push_back({i, x});
    if (x & RECORD_PASSED) records.push_back({i, x});
    if (x & RECORD_DROPPED) drops++;
  }
  if (planted("probe-drop")) drops += records.size();
  if (drops && score.dropped_per_tap[tap] == 0)
    tblog.error("trace %s: %zu record drops shown, and no record of tap %d was dropped", c.name.c_str(), drops, tap);
  if (taken.empty()) {
    tblog.error("trace %s: no frame word taken in %zu samples", c.name.c_str(), s.size());
    return tblog.errors - before;
  }

  // EXPECTED WORDS OF A FRAME
  auto expected = [&](size_t position) {
    Expected e;
    e.id = list[position];
    const SentFrame& f = score.frame_at(e.id);
    const Frame& frame = score.suite_at(f.suite).frames[f.index];
    uint32_t length = f.length;
    e.long_frame = length >= 64;
    e.errored = !f.fcs_good || f.rx_error || !e.long_frame;
    std::vector<int> contents = score.contents_of(f);
    if (e.long_frame) {
      if (f.record >= 0) {
        e.start_exact = true;
        e.start = score.record_at(size_t(f.record)).words[3] + (planted("probe-start") ? 1 : 0);
      } else {
        e.start = score.ticks_at(f.sfd);
      }
      e.words.push_back(1ull << 32 | uint32_t(e.start));
      uint32_t bytes = std::min<uint32_t>(length, 512);
      for (uint32_t w = 0; w < (bytes + 3) / 4; w++) {
        uint32_t word = 0;
        for (uint32_t b = 0; b < 4; b++)
          word |= uint32_t(4 * w + b < bytes ? frame.bytes[4 * w + b] : 0) << (24 - 8 * b);
        e.words.push_back(word);
      }
      e.decides = !e.errored && !contents.empty();
      if (e.decides) {
        int rule_tap = planted("probe-tap") ? (tap + 1) % Env::TAPS : tap;
        e.decision = rules(f.suite, contents[0])[f.index][rule_tap];
        for (int content : contents)
          if (rules(f.suite, content)[f.index][rule_tap] != e.decision) e.decision = ANY;
        if (planted("probe-rule") && e.decision >= 0) e.decision++;
      }
    }
    e.words.push_back(2ull << 32 | (std::min<uint32_t>(length, 16383) + (planted("probe-word") ? 1 : 0)) |
                      uint32_t(!f.fcs_good) << 16 | uint32_t(f.rx_error) << 17 | uint32_t(!e.long_frame) << 18);
    if (!e.errored && !contents.empty()) {
      e.record = true;
      for (int content : contents)
        e.record &= score.suite_at(f.suite).expected(score.content_name(content), f.index).selected;
    }
    if (planted("probe-record")) e.record = !e.record;
    return e;
  };
  auto same = [](const Expected& e, size_t k, uint64_t word) {
    if (k == 0 && e.long_frame) {
      if ((word >> 32) != 1) return false;
      int64_t stamp = int64_t(word & 0xFFFFFFFF);
      return e.start_exact ? stamp == e.start : std::llabs(stamp - e.start) <= START_TICKS;
    }
    return word == e.words[k];
  };
  auto show = [](uint64_t word) {
    char text[40];
    std::snprintf(text, sizeof text, "%s %08x", kind_name(int(word >> 32)), uint32_t(word));
    return std::string(text);
  };

  // ALIGNMENT ON THE FIRST START
  size_t first_start = 0;
  while (first_start < taken.size() && (taken[first_start].word >> 32) != 1) first_start++;
  if (first_start == taken.size()) {
    tblog.error("trace %s: no START word to align the %zu words taken with the frames sent", c.name.c_str(),
                taken.size());
    return tblog.errors - before;
  }
  int64_t stamp = int64_t(taken[first_start].word & 0xFFFFFFFF);
  Time near = score.time_of(stamp);
  size_t position = std::lower_bound(list.begin(), list.end(), near > 4 * US ? near - 4 * US : 0,
                                     [&](uint64_t id, Time t) { return score.frame_at(id).sfd < t; }) - list.begin();
  size_t anchor = list.size();
  for (size_t p = position; p < list.size() && score.frame_at(list[p]).sfd <= near + 4 * US; p++) {
    if (score.frame_at(list[p]).length < 64) continue;
    Expected e = expected(p);
    bool good = same(e, 0, taken[first_start].word);
    for (size_t k = 1; good && k < e.words.size() && first_start + k < taken.size() && k < 8; k++)
      good = same(e, k, taken[first_start + k].word);
    if (good) {
      anchor = p;
      break;
    }
  }
  if (anchor == list.size()) {
    tblog.error("trace %s: the first START word (stamp %08llx, SFD near %.3f us) and its DATA words match no frame"
                " sent on tap %d", c.name.c_str(), (unsigned long long)stamp, to_us(near), tap);
    return tblog.errors - before;
  }

  // WORDS BEFORE THE FIRST START
  std::vector<Expected> frames;  // in order of the tap, from the first one with a word in the capture
  {
    std::vector<Expected> back;
    size_t need = first_start, have = 0;
    for (size_t p = anchor; p > 0 && have < need; p--) {
      back.push_back(expected(p - 1));
      have += back.back().words.size();
    }
    if (have < need) {
      tblog.error("trace %s: %zu words before the first START, more than the frames sent before it", c.name.c_str(),
                  need);
      return tblog.errors - before;
    }
    std::reverse(back.begin(), back.end());
    size_t skip = have - need, index = 0;
    for (Expected& e : back) {
      for (size_t k = 0; k < e.words.size(); k++, index++) {
        if (index < skip) continue;
        const Taken& t = taken[index - skip];
        if (!same(e, k, t.word)) {
          tblog.error("trace %s: sample %zu takes %s, frame %llu word %zu before the first START is %s",
                      c.name.c_str(), t.sample, show(t.word).c_str(), (unsigned long long)e.id, k,
                      show(e.words[k]).c_str());
          return tblog.errors - before;
        }
        if (k + 1 == e.words.size()) e.end_sample = t.sample + 1;
      }
    }
    for (Expected& e : back)
      if (e.end_sample) {
        e.end_sample--;
        frames.push_back(e);
      }
  }

  // WORDS FROM THE FIRST START ON
  size_t index = first_start;
  size_t p = anchor;
  while (index < taken.size()) {
    if (p >= list.size()) {
      tblog.error("trace %s: sample %zu takes %s after the last frame sent on tap %d", c.name.c_str(),
                  taken[index].sample, show(taken[index].word).c_str(), tap);
      break;
    }
    Expected e = expected(p++);
    uint32_t outcomes = score.outcomes(score.frame_at(e.id));
    size_t k = 0;
    bool bad = false, lost = false, cut = false;
    for (; k < e.words.size() && index < taken.size(); k++, index++) {
      if (same(e, k, taken[index].word)) continue;

      // A reset of the tap loses the frames in its window whole, and the frame open at the
      // engine ends with an aborted END.
      uint64_t word = taken[index].word;
      bool aborted_end = (word >> 32) == 2 && (word >> 17 & 1);
      if (!planted("tap-reset-strict") && k == 0 && (outcomes & LOST)) {
        lost = true;
        break;
      }
      if (!planted("tap-reset-strict") && k > 0 && (outcomes & ABORTED) && aborted_end) {
        cut = true;
        index++;
        break;
      }
      tblog.error("trace %s: sample %zu takes %s, frame %llu (%u bytes) word %zu is %s", c.name.c_str(),
                  taken[index].sample, show(taken[index].word).c_str(), (unsigned long long)e.id,
                  score.frame_at(e.id).length, k, show(e.words[k]).c_str());
      bad = true;
      break;
    }
    if (bad) break;
    if (lost) {
      frames_lost++;
      continue;
    }
    if (cut) {
      e.errored = true;
      e.decides = e.record = false;
      e.decision = ANY;
      frames_cut++;
    } else if (k < e.words.size()) {
      break;
    }
    e.end_sample = taken[index - 1].sample;
    frames.push_back(e);
    frames_checked++;
  }

  // LATER BITS OF EACH FRAME
  std::vector<Expected> lead;
  {
    size_t first_listed = frames.empty() ? anchor : 0;
    if (!frames.empty())
      for (size_t q = 0; q < list.size(); q++)
        if (list[q] == frames.front().id) first_listed = q;
    for (size_t q = first_listed; q > 0 && lead.size() < LEADING_FRAMES; q--) lead.push_back(expected(q - 1));
    std::reverse(lead.begin(), lead.end());
  }
  auto wants = [&](const std::vector<Expected>& from, bool leading, auto pick) {
    std::vector<Want> result;
    for (const Expected& e : from) {
      std::function<bool(uint64_t)> accepts;
      if (pick(e, accepts)) result.push_back({&e, leading, accepts});
    }
    return result;
  };
  auto decision = [](const Expected& e, std::function<bool(uint64_t)>& accepts) {
    if (!e.decides) return false;
    int wanted = e.decision;
    accepts = [wanted](uint64_t x) {
      if (wanted == ANY) return true;
      if (wanted == NONE) return (x & NO_HIT) != 0;
      return (x & HIT) && rule_of(x) == wanted;
    };
    return true;
  };
  auto error_bit = [](const Expected& e, std::function<bool(uint64_t)>& accepts) {
    accepts = [](uint64_t) { return true; };
    return planted("probe-error") ? !e.errored : e.errored;
  };
  auto record = [](const Expected& e, std::function<bool(uint64_t)>& accepts) {
    accepts = [](uint64_t) { return true; };
    return e.record;
  };
  auto show_decision = [](uint64_t x) {
    return x & HIT ? "a hit of rule " + std::to_string(rule_of(x)) : std::string("no hit");
  };
  auto show_any = [](uint64_t) { return std::string("the bit"); };
  auto check = [&](const char* what, const std::vector<std::pair<size_t, uint64_t>>& events, auto pick, size_t lag,
                   bool strictly_after, const std::function<std::string(uint64_t)>& show) {
    std::vector<Want> leading = wants(lead, true, pick), window = wants(frames, false, pick);
    Match result = match_events(what, events, leading, window, s.size(), lag, strictly_after, show);
    if (!result.ok) report(tap, what, result, events, leading, window, show);
    return result.ok;
  };

  check("rule decision", decisions, decision, DECISION_LAG, true, show_decision);
  check("frame error", errors, error_bit, ERROR_LAG, false, show_any);
  check("record", records, record, RECORD_LAG, true, show_any);
  decisions_checked += decisions.size();
  records_checked += records.size();
  for (const Expected& e : frames)
    if (e.record && score.frame_at(e.id).record < 0 && score.dropped_per_tap[tap] == 0)
      tblog.error("trace %s: frame %llu shows a record on the probe but none reached the host", c.name.c_str(),
                  (unsigned long long)e.id);
  tblog.info("trace %s: %zu samples, %zu frames, %zu decisions, %zu frame errors, %zu records on the probe of tap %d",
             c.name.c_str(), s.size(), frames.size(), decisions.size(), errors.size(), records.size(), tap);
  return tblog.errors - before;
}

int Host::check_kept() {
  int before = tblog.errors;
  for (const Capture& c : captures)
    if (c.decode && !c.samples.empty()) check_probe(c);
  return tblog.errors - before;
}

}  // namespace trace
