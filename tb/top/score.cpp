#include "score.h"

#include <algorithm>
#include <cmath>
#include <cstring>
#include <tuple>

namespace {
constexpr Time MATCH_WINDOW = 336 * NS;  // half the spacing of minimum frames on one tap
constexpr Time TAG_DELAY = 2 * US;       // SFD to START word at the engine, at most
constexpr Time COUNT_DELAY = 30 * US;    // end of a frame to its counter update, at most
constexpr double SPREAD_LIMIT_PS = 25000;
constexpr int LAUNCH_LIMIT_TICKS = 3;

const char* outcome_names(uint32_t set) {
  static char text[128];
  text[0] = 0;
  const char* names[] = {"digest", "not-selected", "fcs-error", "aborted", "runt", "lost", "bridge-drop",
                         "sampled-out"};
  for (int i = 0; i < 8; i++) {
    if (!((set >> i) & 1)) continue;
    if (text[0]) strcat(text, "|");
    strcat(text, names[i]);
  }
  if (!text[0]) strcat(text, "none");
  return text;
}
}  // namespace

// SETUP AND EVENTS
int Scoreboard::add_suite(const Suite* suite, bool proof) {
  suites_.push_back(suite);
  proof_.push_back(proof);
  return int(suites_.size()) - 1;
}

int Scoreboard::add_content(const std::string& bank_name) {
  for (size_t i = 0; i < contents_.size(); i++)
    if (contents_[i] == bank_name) return int(i);
  contents_.push_back(bank_name);
  return int(contents_.size()) - 1;
}

uint64_t Scoreboard::sent(const SentFrame& frame) {
  frames_.push_back(frame);
  uint64_t id = frames_.size() - 1;
  by_tap_[frame.tap].push_back(id);
  return id;
}

void Scoreboard::swap(int bank, int content, Time sent, Time confirmed) {
  epochs_.push_back({bank, content, sent, confirmed});
}

void Scoreboard::core_reset(Time sent, Time confirmed) {
  epochs_.push_back({0, -1, sent, confirmed});
  losses_.push_back({sent, confirmed, Cause::CoreReset});
  core_resets_.push_back(sent);
  counter_epoch_ = sent;
  window(-1, sent > COUNT_DELAY ? sent - COUNT_DELAY : 0, confirmed + 2 * US, LOST | BRIDGE_DROP, Cause::CoreReset);
  intervals_.push_back({sent, 0x01000000u});
}

void Scoreboard::bridge_reset(Time sent, Time confirmed) { losses_.push_back({sent, confirmed, Cause::BridgeReset}); }

void Scoreboard::window(int tap, Time from, Time to, uint32_t outcomes, Cause cause) {
  windows_.push_back({tap, from, to, outcomes, false, cause});
}

void Scoreboard::forced(int tap, Time from, Time to, uint32_t outcomes) {
  windows_.push_back({tap, from, to, outcomes, true, Cause::None});
}

void Scoreboard::timebase_interval(uint32_t ticks, Time from) { intervals_.push_back({from, ticks}); }

// FRAME OUTCOMES
std::vector<int> Scoreboard::epochs_for(const SentFrame& frame) const {
  std::vector<int> result;
  Time tag_low = frame.sfd, tag_high = frame.sfd + TAG_DELAY;
  for (size_t k = 0; k < epochs_.size(); k++) {
    Time start = epochs_[k].from_low;
    Time stop = k + 1 < epochs_.size() ? epochs_[k + 1].from_high : NEVER;
    if (start <= tag_high && tag_low <= stop) result.push_back(int(k));
  }
  return result;
}

std::vector<int> Scoreboard::contents_of(const SentFrame& frame) const {
  std::vector<int> result;
  for (int k : epochs_for(frame))
    if (epochs_[k].content >= 0) result.push_back(epochs_[k].content);
  return result;
}

const Expect& Scoreboard::expect(const SentFrame& frame, int content) const {
  return suites_.at(frame.suite)->expected(contents_.at(content), frame.index);
}

uint32_t Scoreboard::allowed(const SentFrame& frame) const {
  uint32_t set = 0;
  if (frame.slow) {
    set = LOST;
  } else if (frame.cut) {
    // A frame cut without RX_ER ends with a wrong FCS, which a receiver may count either way.
    set = ABORTED | (frame.cut_clean ? uint32_t(FCS_ERROR) : 0u) | (frame.cut_bytes < 64 ? uint32_t(RUNT | LOST) : 0u);
  } else if (frame.length < 64) {
    set = RUNT | (frame.fcs_good ? 0u : uint32_t(FCS_ERROR)) | (frame.rx_error ? uint32_t(ABORTED) : 0u);
  } else if (frame.rx_error) {
    set = ABORTED;
  } else if (!frame.fcs_good) {
    set = FCS_ERROR;
  } else {
    for (int k : epochs_for(frame)) {
      int content = epochs_[k].content;
      if (content < 0 || !expect(frame, content).selected)
        set |= NOT_SELECTED;
      else
        set |= (expect(frame, content).sampled_taps >> frame.tap) & 1 ? SAMPLED : DIGEST;
    }
  }
  for (const Window& w : windows_)
    if (w.forced && (w.tap < 0 || w.tap == frame.tap) && frame.sfd >= w.from && frame.sfd <= w.to) set = w.outcomes;
  for (const Window& w : windows_)
    if (!w.forced && (w.tap < 0 || w.tap == frame.tap) && frame.sfd >= w.from && frame.sfd <= w.to) set |= w.outcomes;
  return set;
}

Cause Scoreboard::loss_cause(const SentFrame& frame) const {
  for (const Window& w : windows_)
    if ((w.outcomes & LOST) && (w.tap < 0 || w.tap == frame.tap) && frame.sfd >= w.from && frame.sfd <= w.to)
      return w.cause;
  return Cause::None;
}

bool Scoreboard::counted(const SentFrame& frame) const {
  return counter_epoch_ == 0 || frame.sfd + COUNT_DELAY >= counter_epoch_;
}

// TIMESTAMP FIT
int64_t Scoreboard::extend(uint32_t value) {
  int64_t result;
  if (!extended_any_) {
    result = value;
    extended_any_ = true;
  } else {
    result = last_extended_ + int32_t(value - uint32_t(last_extended_));
  }
  last_extended_ = result;
  return result;
}

void Scoreboard::fit_point(int64_t ticks, Time sfd) {
  double x = double(ticks - tick_ref_), y = double(int64_t(sfd - time_ref_));
  n_ += 1;
  sx_ += x;
  sy_ += y;
  sxx_ += x * x;
  sxy_ += x * y;
}

Time Scoreboard::time_of(int64_t ticks) const {
  double slope = 8000.0, intercept = 0;
  if (n_ >= 1) {
    double spread = sxx_ - sx_ * sx_ / n_;
    if (n_ >= 8 && spread > 1e6 * n_) slope = (sxy_ - sx_ * sy_ / n_) / spread;
    intercept = (sy_ - slope * sx_) / n_;
  }
  double t = double(time_ref_) + intercept + slope * double(ticks - tick_ref_);
  return t < 0 ? 0 : Time(t + 0.5);
}

int64_t Scoreboard::ticks_at(Time t) const {
  Time t0 = time_of(tick_ref_), t1 = time_of(tick_ref_ + 1000000);
  double slope = double(int64_t(t1 - t0)) / 1e6;
  return tick_ref_ + int64_t(std::floor(double(int64_t(t - t0)) / slope));
}

// ANALYSIS
int Scoreboard::analyse() {
  int errors_before = tblog.errors;
  Time saved_now = tblog.now;
  std::array<size_t, TAPS> pointer{};
  std::array<int, TAPS> credit{};
  std::array<bool, TAPS> saturated{};
  std::array<int64_t, TAPS> last_ticks;
  last_ticks.fill(INT64_MIN);
  std::vector<std::pair<uint64_t, int64_t>> matches;  // frame id, timestamp
  std::array<uint64_t, TAPS> dropped_since_reset{};
  std::array<bool, TAPS> dropped_saturated{};

  bool need_timebase = true;
  Time need_after = 0;
  size_t next_reset = 0;
  int64_t last_timebase = -1;
  size_t interval_index = 0;
  int64_t previous_timebase = -1;
  bool gap_since_timebase = false;
  // Timebase records must keep coming: the next one is due one interval after the last,
  // or one new interval after a write of TIMEBASE_INTERVAL, whichever is sooner.
  int64_t due = INT64_MAX;
  bool due_reported = false;
  const int64_t due_slack = 625;  // 5 us, for the register write and merge arbitration

  // A skipped frame that must give a record takes drop credit first, then a reset that
  // lost records in flight, and is an error otherwise. Credit left over must fit the
  // frames whose record was optional or lost to a reset.
  std::array<int, TAPS> missing{};
  auto skip = [&](int tap, SentFrame& f, Time next_arrival, int& optional) {
    uint32_t set = allowed(f);
    f.cause = loss_cause(f);
    if (!(set & DIGEST)) return;
    if (set != DIGEST) {
      f.fate = Fate::Optional;
      optional++;
      return;
    }
    if (credit[tap] > 0 || saturated[tap]) {
      f.fate = Fate::Dropped;
      credit[tap] -= credit[tap] > 0;
      return;
    }
    for (const Loss& loss : losses_) {
      if (f.sfd < loss.confirmed + 2 * US && next_arrival > loss.sent) {
        f.fate = Fate::ResetLoss;
        f.cause = loss.cause;
        optional++;
        return;
      }
    }
    f.fate = Fate::Missing;
    if (++missing[tap] > 3) {
      tblog.count_error();
      return;
    }
    tblog.error("tap %d: no record for frame %s:%d (%s %s, %u bytes, SFD at %.3f us)", tap,
                suites_[f.suite]->name.c_str(), f.index, suites_[f.suite]->frames[f.index].group.c_str(),
                suites_[f.suite]->frames[f.index].variant.c_str(), f.length, to_us(f.sfd));
  };

  auto settle_credit = [&](int tap, int optional) {
    if (credit[tap] > optional && !saturated[tap])
      tblog.error("tap %d: drop records announce %d more dropped records than are missing", tap,
                  credit[tap] - optional);
    credit[tap] = 0;
    saturated[tap] = false;
  };

  // CALIBRATION
  // The first digest record that matches one of the first frames of its tap fixes the
  // offset between timestamps and simulation time.
  for (size_t i = 0; i < stream_.size() && !calibrated; i++) {
    const auto& w = stream_[i].words;
    if ((w[4] >> 28) != 0) continue;
    int tap = (w[4] >> 25) & 7, bank = (w[4] >> 24) & 1;
    uint32_t length = w[4] & 0x3FFF;
    const std::vector<uint64_t>& list = by_tap_[tap];
    for (size_t j = 0; j < list.size() && j < 64 && !calibrated; j++) {
      const SentFrame& f = frames_[list[j]];
      if (!(allowed(f) & DIGEST)) continue;
      for (int k : epochs_for(f)) {
        const Epoch& e = epochs_[k];
        if (e.bank != bank || e.content < 0) continue;
        const Expect& x = expect(f, e.content);
        if (x.crc == w[0] && x.hash == (uint64_t(w[2]) << 32 | w[1]) && x.length == length) {
          time_ref_ = f.sfd;
          tick_ref_ = int64_t(w[3]);
          calibrated = true;
          break;
        }
      }
    }
    if (!calibrated) {
      tblog.error("digest record (tap %d crc %08x length %u) matches none of the first frames of its tap", tap, w[0],
                  length);
      for (size_t j = 0; j < list.size() && j < 3; j++) {
        const SentFrame& f = frames_[list[j]];
        for (int k : epochs_for(f)) {
          if (epochs_[k].content < 0) continue;
          const Expect& x = expect(f, epochs_[k].content);
          tblog.detail("  candidate %s:%d bank %d crc %08x hash %016llx length %u", suites_[f.suite]->name.c_str(),
                       f.index, epochs_[k].bank, x.crc, (unsigned long long)x.hash, x.length);
        }
      }
    }
  }

  for (size_t i = 0; i < stream_.size(); i++) {
    const auto& w = stream_[i].words;
    Time arrival = stream_[i].arrival;
    tblog.now = arrival;
    while (next_reset < core_resets_.size() && arrival > core_resets_[next_reset]) {
      need_timebase = true;
      need_after = core_resets_[next_reset];
      gap_since_timebase = true;
      due = INT64_MAX;
      dropped_since_reset.fill(0);
      dropped_saturated.fill(false);
      next_reset++;
    }
    uint32_t type = w[4] >> 28;
    while (interval_index + 1 < intervals_.size() && intervals_[interval_index + 1].first < arrival) {
      interval_index++;
      gap_since_timebase = true;
      if (calibrated && intervals_[interval_index].second < 0x01000000u) {
        due = std::min(due, ticks_at(intervals_[interval_index].first) + int64_t(intervals_[interval_index].second));
      } else {
        due = INT64_MAX;
      }
      due_reported = false;
    }

    // TIMEBASE RECORD
    if (type == 1) {
      timebase_records++;
      if (w[0] != w[3] || (w[1] >> 16) || w[2] || (w[4] & 0x0FFFFFFF))
        tblog.error("malformed timebase record %08x %08x %08x %08x %08x", w[0], w[1], w[2], w[3], w[4]);
      int64_t value = int64_t(w[1] & 0xFFFF) << 32 | w[0];
      if (value <= last_timebase) tblog.error("timebase record %012llx does not advance", (long long)value);
      if (calibrated) {
        Time when = time_of(value);
        if (when > arrival + 1 * US) tblog.error("timebase record %012llx is from the future", (long long)value);
        if (when + 5 * MS < arrival) tblog.error("timebase record %012llx arrives 5 ms late", (long long)value);
        if (need_timebase && when + 1 * US >= need_after) need_timebase = false;
      } else if (need_after == 0) {
        need_timebase = false;
      }
      due = value + int64_t(intervals_[interval_index].second);
      due_reported = false;
      if (previous_timebase >= 0 && !gap_since_timebase) {
        int64_t interval = intervals_[interval_index].second;
        int64_t step = value - previous_timebase;
        if (std::llabs(step - interval) > std::max<int64_t>(64, interval / 64))
          tblog.error("timebase records %lld ticks apart, interval is %lld", (long long)step, (long long)interval);
      }
      previous_timebase = value;
      gap_since_timebase = false;
      last_timebase = value;
      extend(w[0]);
      continue;
    }

    // DROP RECORD
    if (type == 2) {
      drop_records++;
      gap_since_timebase = true;
      // A timebase record lost in the gap is not replaced; the next is due at its interval.
      if (due != INT64_MAX) {
        int64_t interval = std::max<int64_t>(1024, intervals_[interval_index].second);
        int64_t now_ticks = last_extended_ + int32_t(w[3] - uint32_t(last_extended_));
        while (due < now_ticks) due += interval;
      }
      if (w[4] & 0x0FFFFFFF) tblog.error("malformed drop record word 4 %08x", w[4]);
      uint64_t sum = 0;
      bool any_saturated = false;
      for (int tap = 0; tap < TAPS; tap++) {
        uint32_t count = (tap < 4 ? w[0] : w[1]) >> (8 * (tap % 4)) & 0xFF;
        sum += count;
        credit[tap] += int(count);
        if (count == 255) saturated[tap] = any_saturated = dropped_saturated[tap] = true;
        dropped_per_tap[tap] += count;
        dropped_since_reset[tap] += count;
      }
      if (sum == 0) tblog.error("drop record with no drops");
      if (any_saturated ? w[2] < sum : w[2] != sum)
        tblog.error("drop record total %u, the tap counts add up to %llu", w[2], (unsigned long long)sum);
      dropped_total += w[2];
      if (last_timebase >= 0 && std::abs(int32_t(w[3] - uint32_t(last_timebase))) >= (1 << 30))
        tblog.error("drop record time %08x is not within 2^30 ticks of the last timebase record", w[3]);
      tblog.detail("drop record %08x %08x total %u", w[0], w[1], w[2]);
      continue;
    }

    // PPS RECORD
    // Its fields are checked by the PPS scenarios, which know the edges driven.
    if (type == 3) {
      pps_records++;
      if ((w[1] >> 16) || (w[4] & 0x0FFFFFFF))
        tblog.error("malformed PPS record %08x %08x %08x %08x %08x", w[0], w[1], w[2], w[3], w[4]);
      continue;
    }

    if (type != 0) {
      tblog.error("record of unknown type %u: %08x %08x %08x %08x %08x", type, w[0], w[1], w[2], w[3], w[4]);
      continue;
    }

    // DIGEST RECORD
    digest_records++;
    int tap = (w[4] >> 25) & 7;
    int bank = (w[4] >> 24) & 1;
    uint32_t flags = (w[4] >> 14) & 0x3FF, length = w[4] & 0x3FFF;
    uint32_t crc = w[0];
    uint64_t hash = uint64_t(w[2]) << 32 | w[1];
    int64_t ticks = extend(w[3]);
    const std::vector<uint64_t>& list = by_tap_[tap];

    auto fields_match = [&](const SentFrame& f, bool with_flags) {
      for (int k : epochs_for(f)) {
        const Epoch& e = epochs_[k];
        if (e.bank != bank || e.content < 0) continue;
        const Expect& x = expect(f, e.content);
        if (x.crc == crc && x.hash == hash && x.length == length && (!with_flags || x.flags == flags)) return true;
      }
      return false;
    };

    if (!calibrated) {
      tblog.error("first digest record (tap %d bank %d crc %08x hash %016llx length %u) matches none of the first"
                  " frames", tap, bank, crc, (unsigned long long)hash, length);
      continue;
    }

    // Among the frames near the predicted SFD, prefer one whose expected fields match,
    // then the closest one that can give a record. Runts can sit 200 ns apart.
    Time predicted = time_of(ticks);
    size_t j = pointer[tap];
    while (j < list.size() && frames_[list[j]].sfd + MATCH_WINDOW < predicted) j++;
    size_t best = list.size();
    int best_rank = 3;
    Time best_distance = NEVER;
    for (size_t k = j; k < list.size() && frames_[list[k]].sfd <= predicted + MATCH_WINDOW; k++) {
      const SentFrame& candidate = frames_[list[k]];
      Time distance = candidate.sfd > predicted ? candidate.sfd - predicted : predicted - candidate.sfd;
      int rank = !(allowed(candidate) & DIGEST) ? 2 : fields_match(candidate, false) ? 0 : 1;
      if (rank < best_rank || (rank == best_rank && distance < best_distance)) {
        best = k;
        best_rank = rank;
        best_distance = distance;
      }
    }
    if (best == list.size()) {
      tblog.error("tap %d: digest record with timestamp %08x (SFD near %.3f us), crc %08x, matches no frame sent"
                  " (a duplicate, or out of order)", tap, w[3], to_us(predicted), crc);
      continue;
    }
    j = best;
    int optional = 0;
    for (size_t k = pointer[tap]; k < j; k++) skip(tap, frames_[list[k]], arrival, optional);
    settle_credit(tap, optional);
    pointer[tap] = j + 1;
    SentFrame& f = frames_[list[j]];
    f.record = int(i);
    f.record_flags = int(flags);
    f.fate = Fate::Wrong;
    for (int k : epochs_for(f)) {
      const Epoch& e = epochs_[k];
      if (e.bank != bank || e.content < 0) continue;
      const Expect& x = expect(f, e.content);
      if (x.crc == crc && x.hash == hash && x.length == length && x.flags == flags) {
        f.content = e.content;
        f.fate = Fate::Recorded;
      }
    }
    uint32_t set = allowed(f);
    const Frame& source = suites_[f.suite]->frames[f.index];
    if (!(set & DIGEST)) {
      f.fate = Fate::Wrong;
      tblog.error("tap %d: record for frame %s:%d (SFD %.3f us), which must give no record (%s)", tap,
                  suites_[f.suite]->name.c_str(), f.index, to_us(f.sfd), outcome_names(set));
    } else if (!fields_match(f, true)) {
      bool bank_possible = false;
      for (int k : epochs_for(f)) bank_possible |= epochs_[k].bank == bank && epochs_[k].content >= 0;
      if (!bank_possible) {
        tblog.error("tap %d: record for frame %s:%d carries bank %d, which was not active with a valid content"
                    " when the frame started", tap, suites_[f.suite]->name.c_str(), f.index, bank);
      } else {
        for (int k : epochs_for(f)) {
          if (epochs_[k].bank != bank || epochs_[k].content < 0) continue;
          const Expect& x = expect(f, epochs_[k].content);
          tblog.error("tap %d: frame %s:%d (%s %s, bank %d = %s): record crc %08x hash %016llx flags "
                      "%03x length %u; model crc %08x hash %016llx flags %03x length %u selected %d", tap,
                      suites_[f.suite]->name.c_str(), f.index, source.group.c_str(), source.variant.c_str(), bank,
                      contents_[epochs_[k].content].c_str(), crc, (unsigned long long)hash, flags, length, x.crc,
                      (unsigned long long)x.hash, x.flags, x.length, x.selected);
        }
      }
    }
    if (length != std::min<uint32_t>(f.length, 16383))
      tblog.error("tap %d: record length %u for a frame of %u bytes", tap, length, f.length);
    if (ticks <= last_ticks[tap])
      tblog.error("tap %d: timestamp %08x does not increase", tap, w[3]);
    last_ticks[tap] = ticks;
    if (need_timebase && f.sfd > need_after) {
      tblog.error("digest record of a frame started after the reset at %.3f us, before any timebase record",
                  to_us(need_after));
      need_timebase = false;
    }
    if (last_timebase >= 0 && std::abs(int32_t(w[3] - uint32_t(last_timebase))) >= (1 << 30))
      tblog.error("record time %08x is not within 2^30 ticks of the last timebase record", w[3]);
    if (due != INT64_MAX && ticks > due + due_slack && !due_reported) {
      tblog.error("no timebase record since tick %llx, due at %llx by TIMEBASE_INTERVAL %u; record stamped %llx",
                  (unsigned long long)last_timebase, (unsigned long long)due, intervals_[interval_index].second,
                  (unsigned long long)ticks);
      due_reported = true;
    }
    fit_point(ticks, f.sfd);
    matches.push_back({list[j], ticks});
    matched++;
  }

  // FRAMES WITH NO RECORD AT THE END
  tblog.now = saved_now;
  for (int tap = 0; tap < TAPS; tap++) {
    int optional = 0;
    for (size_t k = pointer[tap]; k < by_tap_[tap].size(); k++) skip(tap, frames_[by_tap_[tap][k]], NEVER, optional);
    settle_credit(tap, optional);
  }
  for (int tap = 0; tap < TAPS; tap++)
    if (missing[tap] > 3) tblog.info("tap %d: %d frames in all gave no record", tap, missing[tap]);
  dropped_per_tap = dropped_since_reset;
  for (int tap = 0; tap < TAPS; tap++)
    if (dropped_saturated[tap]) dropped_per_tap[tap] = ~0ull;

  // TIMESTAMP SPREAD
  if (!matches.empty()) {
    double low = 1e300, high = -1e300;
    for (auto& m : matches) {
      double residual = double(int64_t(frames_[m.first].sfd - time_of(m.second)));
      low = std::min(low, residual);
      high = std::max(high, residual);
    }
    residual_spread_ns = (high - low) / 1000.0;
    Time t0 = time_of(0), t1 = time_of(1000000);
    ps_per_tick = double(int64_t(t1 - t0)) / 1e6;
    if (high - low > SPREAD_LIMIT_PS)
      tblog.error("timestamps spread %.1f ns about the line through SFD times, more than 24 ns",
                  residual_spread_ns);
  }

  // SIMULTANEOUS LAUNCHES
  std::map<int, std::vector<int64_t>> launches;
  for (auto& m : matches)
    if (frames_[m.first].launch >= 0) launches[frames_[m.first].launch].push_back(m.second);
  for (auto& [launch, ticks] : launches) {
    if (ticks.size() < 2) continue;
    launches_checked++;
    int64_t spread = *std::max_element(ticks.begin(), ticks.end()) - *std::min_element(ticks.begin(), ticks.end());
    worst_launch_ticks = std::max(worst_launch_ticks, int(spread));
    if (spread > LAUNCH_LIMIT_TICKS)
      tblog.error("launch %d: frames reaching the pins together have timestamps %lld ticks apart", launch,
                  (long long)spread);
  }

  // MUTATED COPIES
  // Digests are compared within one suite, group and bank content.
  using GroupKey = std::tuple<int, std::string, int>;
  std::map<GroupKey, std::set<std::pair<uint32_t, uint64_t>>> rtl, model;
  for (auto& m : matches) {
    const SentFrame& f = frames_[m.first];
    const std::string& group = suites_[f.suite]->frames[f.index].group;
    if (!proof_[f.suite] || group.rfind("edge_", 0) == 0) continue;
    const auto& w = stream_[f.record].words;
    int content = -1;
    for (int k : epochs_for(f))
      if (epochs_[k].content >= 0 && epochs_[k].bank == int((w[4] >> 24) & 1)) content = epochs_[k].content;
    if (content < 0) continue;
    GroupKey key{f.suite, group, content};
    rtl[key].insert({w[0], uint64_t(w[2]) << 32 | w[1]});
    const Suite* suite = suites_[f.suite];
    for (size_t v = 0; v < suite->frames.size(); v++) {
      if (suite->frames[v].group != group) continue;
      const Expect& x = suite->expected(contents_[content], v);
      if (x.selected) model[key].insert({x.crc, x.hash});
    }
  }
  for (auto& [key, digests] : rtl) {
    groups_checked++;
    const char* group = std::get<1>(key).c_str();
    const char* suite = suites_[std::get<0>(key)]->name.c_str();
    const char* content = contents_[std::get<2>(key)].c_str();
    if (digests.size() > 1)
      tblog.error("group %s of %s, bank %s: the RTL gives %zu different digests for mutated copies", group, suite,
                  content, digests.size());
    if (model[key].size() > 1)
      tblog.error("group %s of %s, bank %s: the model gives %zu different digests for mutated copies", group, suite,
                  content, model[key].size());
  }
  return tblog.errors - errors_before;
}

// COUNTERS
int Scoreboard::check_counters(int tap, const std::vector<uint32_t>& values) {
  int errors_before = tblog.errors;
  if (values.size() < COUNTERS) {
    tblog.error("tap %d: counter block has %zu words", tap, values.size());
    return 1;
  }
  std::array<Range, COUNTERS> range{};
  Range bytes;
  for (uint64_t id : by_tap_[tap]) {
    const SentFrame& f = frames_[id];
    if (!counted(f)) continue;
    uint32_t set = allowed(f);
    uint32_t reach = set & ~(LOST | BRIDGE_DROP);
    bool sure = reach && !(set & (LOST | BRIDGE_DROP));
    range[FRAMES].add(sure, reach != 0);
    uint64_t length_low = f.length, length_high = f.length;
    if (f.cut) {
      length_low = f.cut_bytes > 8 ? f.cut_bytes - 8 : 0;
      length_high = f.cut_bytes + 12;
    }
    bytes.add(sure ? length_low : 0, reach ? length_high : 0);
    const std::pair<Counter, Outcome> categories[] = {{DIGESTED, DIGEST},
                                                      {NOT_SELECTED_COUNT, NOT_SELECTED},
                                                      {FCS_ERRORS, FCS_ERROR},
                                                      {ABORTED_COUNT, ABORTED},
                                                      {RUNTS, RUNT},
                                                      {BRIDGE_DROPS, BRIDGE_DROP},
                                                      {SAMPLED_OUT, SAMPLED}};
    for (auto& [counter, outcome] : categories) range[counter].add(set == outcome, (set & outcome) != 0);
    if (set & DIGEST) {
      bool any = false, all = true;
      for (int k : epochs_for(f)) {
        int content = epochs_[k].content;
        if (content < 0 || !expect(f, content).selected || ((expect(f, content).sampled_taps >> tap) & 1)) continue;
        bool exception = expect(f, content).flags & 0x60;
        any |= exception;
        all &= exception;
      }
      range[PARSER_EXCEPTIONS].add(set == DIGEST && any && all, any);
    }
  }
  uint64_t dropped = dropped_per_tap[tap];
  range[RECORDS_DROPPED] = {dropped == ~0ull ? 255 : dropped, dropped};
  range[LINK_DOWN] = {link_down_[tap].first, link_down_[tap].second};

  const char* names[] = {"FRAMES", "BYTES_LO", "BYTES_HI", "DIGESTED", "NOT_SELECTED", "FCS_ERRORS",
                         "ABORTED", "RUNTS", "PARSER_EXCEPTIONS", "RECORDS_DROPPED", "BRIDGE_DROPS", "LINK_DOWN",
                         "DISABLED", "SAMPLED_OUT"};
  // DISABLED is left to the scenarios that disable taps.
  for (int c = 0; c < COUNTERS; c++) {
    if (c == BYTES_LO || c == BYTES_HI || c == DISABLED_COUNT) continue;
    if (!range[c].holds(values[c]))
      tblog.error("tap %d: %s is %u, expected %llu to %llu", tap, names[c], values[c],
                  (unsigned long long)range[c].low, (unsigned long long)range[c].high);
  }
  uint64_t byte_count = uint64_t(values[BYTES_HI]) << 32 | values[BYTES_LO];
  if (!bytes.holds(byte_count))
    tblog.error("tap %d: BYTES is %llu, expected %llu to %llu", tap, (unsigned long long)byte_count,
                (unsigned long long)bytes.low, (unsigned long long)bytes.high);
  uint64_t classes = uint64_t(values[DIGESTED]) + values[NOT_SELECTED_COUNT] + values[FCS_ERRORS] +
                     values[ABORTED_COUNT] + values[RUNTS];
  if (!planted("sampling-class-sum")) classes += values[SAMPLED_OUT];
  if (classes != values[FRAMES])
    tblog.error("tap %d: DIGESTED + NOT_SELECTED + SAMPLED_OUT + FCS_ERRORS + ABORTED + RUNTS is %llu, FRAMES is %u",
                tap, (unsigned long long)classes, values[FRAMES]);
  if (values[RECORDS_DROPPED] > values[DIGESTED])
    tblog.error("tap %d: RECORDS_DROPPED %u exceeds DIGESTED %u", tap, values[RECORDS_DROPPED], values[DIGESTED]);
  return tblog.errors - errors_before;
}
