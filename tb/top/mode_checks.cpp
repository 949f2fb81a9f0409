#include "mode_checks.h"

#include <cstdlib>

namespace {
constexpr Time MATCH_WINDOW = 336 * NS;  // half the spacing of minimum frames on one tap
constexpr int SHOWN = 5;

bool good(const SentFrame& f) { return f.fcs_good && !f.rx_error && !f.cut && !f.slow && f.length >= 64; }
}  // namespace

// A START word carries the SFD timestamp of its frame. Runts reach the engine as a lone
// END, so they are passed over.
StartMap map_starts(Env& env) {
  StartMap map;
  map.banks.assign(env.score.frame_count(), -1);
  if (!env.score.calibrated) tblog.fatal("no timestamp fit, so START words cannot be matched to frames");
  int unmatched = 0;
  for (int tap = 0; tap < Env::TAPS; tap++) {
    std::vector<uint64_t> frames;
    for (uint64_t id : env.score.tap_frames(tap))
      if (env.score.frame_at(id).length >= 64) frames.push_back(id);
    size_t next = 0;
    for (const StartEvent& start : watch().starts[tap]) {
      int64_t near = env.score.ticks_at(start.time);
      int64_t stamp = near + int32_t(start.timestamp - uint32_t(near));
      Time sfd = env.score.time_of(stamp);
      auto distance = [&](size_t k) {
        Time other = env.score.frame_at(frames[k]).sfd;
        return other > sfd ? other - sfd : sfd - other;
      };
      while (next < frames.size() && env.score.frame_at(frames[next]).sfd + MATCH_WINDOW < sfd) next++;
      while (next + 1 < frames.size() && distance(next + 1) < distance(next)) next++;
      if (next < frames.size() && distance(next) <= MATCH_WINDOW) {
        map.banks[frames[next]] = start.valid ? start.bank : -2;
        map.frames[tap].push_back(frames[next]);
        next++;
      } else {
        map.frames[tap].push_back(NO_FRAME);
        if (++unmatched <= SHOWN)
          tblog.error("tap %d: START word with timestamp %08x at %.3f us matches no frame sent", tap,
                      start.timestamp, to_us(start.time));
      }
    }
  }
  if (unmatched > SHOWN) tblog.error("%d START words in all match no frame sent", unmatched);
  return map;
}

std::array<BankTally, 2> check_start_banks(Env& env, const std::array<std::string, 2>& contents,
                                           const StartMap& map) {
  std::array<BankTally, 2> tally{};
  const std::vector<int>& banks = map.banks;
  int wrong = 0, unstarted = 0;
  for (int tap = 0; tap < Env::TAPS; tap++) {
    uint64_t not_selected = 0;
    bool complete = true;
    for (uint64_t id : env.score.tap_frames(tap)) {
      const SentFrame& f = env.score.frame_at(id);
      int bank = banks[id];
      if (!good(f)) continue;
      if (bank == -1) {
        complete = false;
        if (!(env.score.outcomes(f) & LOST) && ++unstarted <= SHOWN)
          tblog.error("tap %d: frame %s:%d (SFD %.3f us) reached no engine as a START word", tap,
                      env.score.suite_at(f.suite).name.c_str(), f.index, to_us(f.sfd));
        continue;
      }
      if (bank == -2 || contents[size_t(bank)].empty()) {
        not_selected += bank == -2;
        complete &= bank == -2;
        continue;
      }
      const Expect& x = env.score.suite_at(f.suite).expected(contents[size_t(bank)], size_t(f.index));
      BankTally& t = tally[size_t(bank)];
      t.frames++;
      t.selected += x.selected;
      not_selected += !x.selected;
      if (f.record < 0) {
        if (x.selected && !(env.score.outcomes(f) & (LOST | BRIDGE_DROP)) && ++wrong <= SHOWN)
          tblog.error("tap %d: frame %s:%d took bank %d (%s) at START, which selects it, and gave no record", tap,
                      env.score.suite_at(f.suite).name.c_str(), f.index, bank, contents[size_t(bank)].c_str());
        continue;
      }
      t.recorded++;
      const auto& w = env.score.record_at(size_t(f.record)).words;
      int record_bank = (w[4] >> 24) & 1;
      bool same = w[0] == x.crc && (uint64_t(w[2]) << 32 | w[1]) == x.hash && ((w[4] >> 14) & 0x3FF) == x.flags;
      if ((!x.selected || record_bank != bank || !same) && ++wrong <= SHOWN)
        tblog.error("tap %d: frame %s:%d took bank %d (%s) at START; its record carries bank %d, crc %08x flags %03x,"
                    " the model %s crc %08x flags %03x", tap, env.score.suite_at(f.suite).name.c_str(), f.index, bank,
                    contents[size_t(bank)].c_str(), record_bank, w[0], (w[4] >> 14) & 0x3FF,
                    x.selected ? "selects it with" : "does not select it,", x.crc, x.flags);
    }
    if (complete && !env.final_counters[tap].empty() && env.final_counters[tap][NOT_SELECTED_COUNT] != not_selected)
      tblog.error("tap %d: NOT_SELECTED is %u, the model gives %llu for the banks the frames took", tap,
                  env.final_counters[tap][NOT_SELECTED_COUNT], (unsigned long long)not_selected);
    else if (!complete)
      tblog.info("tap %d: NOT_SELECTED not compared, because a frame has no known START bank", tap);
  }
  if (wrong > SHOWN) tblog.error("%d frames in all do not have the decision of the bank they took at START", wrong);
  if (unstarted > SHOWN) tblog.error("%d frames in all reached no engine", unstarted);
  for (int bank = 0; bank < 2; bank++)
    if (!contents[size_t(bank)].empty())
      tblog.info("bank %d (%s): %llu frames took it at START, %llu selected, %llu records", bank,
                 contents[size_t(bank)].c_str(), (unsigned long long)tally[bank].frames,
                 (unsigned long long)tally[bank].selected, (unsigned long long)tally[bank].recorded);
  return tally;
}

std::vector<uint64_t> match_frames(Env& env, const StartMap& map, int tap) {
  const DesignWatch& w = watch();
  const std::vector<MatchEvent>& matches = w.matches[tap];
  const std::vector<StartEvent>& starts = w.starts[tap];
  std::vector<uint64_t> result(matches.size(), NO_FRAME);

  // EPOCHS BETWEEN ENGINE RESETS
  std::vector<Time> bounds;
  for (const TapEvent& reset : w.engine_resets[tap]) bounds.push_back(reset.time);
  bounds.push_back(NEVER);
  size_t s = 0, m = 0;
  Time from = 0;
  for (size_t e = 0; e < bounds.size(); e++) {
    std::vector<size_t> parsed;
    for (; s < starts.size() && starts[s].time < bounds[e]; s++)
      if (starts[s].time >= from && starts[s].parsed()) parsed.push_back(s);
    size_t first = m;
    for (; m < matches.size() && matches[m].start < bounds[e]; m++)
      if (m - first < parsed.size()) result[m] = map.frames[tap][parsed[m - first]];
    size_t matched = m - first;
    bool last = bounds[e] == NEVER;
    if (matched > parsed.size() || (last && matched != parsed.size()) || parsed.size() > matched + 3)
      tblog.error("tap %d: %zu rule matches for %zu frames that reached the parser before %s", tap, matched,
                  parsed.size(), last ? "the end" : "an engine reset");
    from = bounds[e];
  }
  return result;
}

void check_match_decisions(Env& env, int tap, const std::array<std::string, 2>& contents, const StartMap& map) {
  std::vector<uint64_t> frames = match_frames(env, map, tap);
  const std::vector<MatchEvent>& matches = watch().matches[tap];
  int wrong = 0;
  for (size_t n = 0; n < frames.size(); n++) {
    const MatchEvent& m = matches[n];
    if (m.reset) continue;
    if (frames[n] == NO_FRAME) {
      if (++wrong <= SHOWN) tblog.error("tap %d: match %zu at %.3f us has no frame", tap, n, to_us(m.start));
      continue;
    }
    const SentFrame& f = env.score.frame_at(frames[n]);
    int bank = map.banks[frames[n]];
    if (bank < 0 || bank != m.bank || contents[size_t(bank)].empty()) {
      if (++wrong <= SHOWN)
        tblog.error("tap %d: match %zu compared bank %d, frame %s:%d took bank %d at START", tap, n, m.bank,
                    env.score.suite_at(f.suite).name.c_str(), f.index, bank);
      continue;
    }
    bool selected = env.score.suite_at(f.suite).expected(contents[size_t(bank)], size_t(f.index)).selected;
    if (m.hit != selected && ++wrong <= SHOWN)
      tblog.error("tap %d: match %zu (frame %s:%d, bank %d, started at entry %d) %s, the model %s", tap, n,
                  env.score.suite_at(f.suite).name.c_str(), f.index, bank, m.entry, m.hit ? "hit" : "missed",
                  selected ? "selects it" : "does not");
  }
  if (wrong > SHOWN) tblog.error("tap %d: %d matches in all disagree with the model", tap, wrong);
}
