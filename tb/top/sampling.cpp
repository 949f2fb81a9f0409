#include <algorithm>
#include <cmath>
#include <map>
#include <set>

#include "copies.h"
#include "line_runs.h"
#include "mode_checks.h"
#include "scenarios.h"

namespace {

constexpr int TAPS = Env::TAPS;
constexpr uint16_t BANK = 0x1000, BANK_THRESHOLD = 0x008, BANK_RULES = 0x100, BANK_TEMPLATES = 0x300;
constexpr int RULES = 16, RULE_WORDS = 32, RULE_CONTROL = 20;
constexpr uint32_t ENABLE_ALL_TAPS = 0x800000FF, EXEMPT = 1u << 30, IPV6 = 1u << 0;
constexpr uint32_t THRESHOLD_MAX = 0xFFFFFFFF;
constexpr double SIGMAS = 4.5;  // binomial bound on a kept count

// BANKS WITH SAMPLING
// tb/banks.py writes these beside the model's banks. Each shares every word outside word
// 0x008 and the rules with its base, whose records at T = 0 the model gives, and rule 0
// takes every frame on every tap, so it selects what the default bank selects.
struct Sampled {
  const char* name;
  const char* base;
  bool exempting;  // the rules of EXEMPTING below
};

const Sampled SAMPLED_BANKS[] = {
    {"sample_mid", "default", false},        {"sample_vxlan", "vxlan", false},
    {"sample_exempt", "alt", true},          {"sample_max", "alt", true},
    {"fraction_default_1", "default", false}, {"fraction_default_2", "default", false},
    {"fraction_default_3", "default", false}, {"fraction_alt_1", "alt", false},
    {"fraction_alt_2", "alt", false},         {"fraction_alt_3", "alt", false},
    {"fraction_wide_1", "wide", false},       {"fraction_wide_2", "wide", false},
    {"fraction_wide_3", "wide", false},       {"fraction_vxlan_1", "vxlan", false},
    {"fraction_vxlan_2", "vxlan", false},     {"fraction_vxlan_3", "vxlan", false},
};

// Rules 0 and 15 take every frame without exemption. Rule 1 exempts UDP on taps 0 to 6,
// rule 2 IPv6 on every tap, and rules 3 (disabled) and 4 (no tap) would exempt every frame
// if their bits counted.
const uint32_t EXEMPTING[RULES] = {0x800000FF, 0xC000007F, 0xC00000FF, 0x400000FF, 0xC0000000, 0, 0, 0,
                                   0,          0,          0,          0,          0,          0, 0, 0x800000FF};
constexpr int UNEXEMPT_TAP = 7;

const Sampled& sampled_bank(const std::string& name) {
  for (const Sampled& s : SAMPLED_BANKS)
    if (name == s.name) return s;
  tblog.fatal("no sampling bank %s", name.c_str());
}

uint32_t threshold_of(Env& env, const std::string& content) { return env.bank(content).words[BANK_THRESHOLD]; }
uint32_t high_word(uint64_t hash) { return uint32_t(hash >> 32); }

bool above(uint64_t hash, uint32_t threshold) {
  return planted("sampling-boundary") ? high_word(hash) > threshold : high_word(hash) >= threshold;
}

// The alt bank has the parse settings of the exemption banks and selects UDP and IPv6
// alone, and the IPV6 flag is the key's IPv6 class bit, so the two give the exemption.
bool exempt(const Suite& suite, size_t index, int tap) {
  if (planted("sampling-exempt-none")) return false;
  const Expect& alt = suite.expected("alt", index);
  bool udp_exempt = tap != UNEXEMPT_TAP || planted("sampling-exempt-tap");
  return (alt.flags & IPV6) || (alt.selected && udp_exempt);
}

// The derivation holds only while the bank is its base with a threshold and these rules.
void check_bank(Env& env, const Sampled& s) {
  const char* base_name = planted("sampling-bank-base") ? "wide" : s.base;
  const std::vector<uint32_t>& words = env.bank(s.name).words;
  const std::vector<uint32_t>& base = env.bank(base_name).words;
  for (int w = 0; w < int(words.size()); w++)
    if (w != BANK_THRESHOLD && (w < BANK_RULES || w >= BANK_TEMPLATES) && words[w] != base[w])
      tblog.fatal("bank %s differs from bank %s at word %03x", s.name, base_name, w);
  for (int w = 0; w < RULE_CONTROL; w++)
    if (words[BANK_RULES + w]) tblog.fatal("rule 0 of bank %s does not take every frame", s.name);
  for (int rule = 0; rule < RULES; rule++) {
    uint32_t control = words[BANK_RULES + RULE_WORDS * rule + RULE_CONTROL];
    bool wrong = s.exempting ? control != EXEMPTING[rule] : (control & EXEMPT) != 0;
    if (rule == 0) wrong |= control != ENABLE_ALL_TAPS;
    if (wrong) tblog.fatal("bank %s: rule %d has control word %08x", s.name, rule, control);
  }
}

// Every frame has the record of the base at T = 0, the selection of the default bank, and
// is sampled out on the taps where word 2 is below T and no exemption holds.
void derive(Env& env, const std::string& suite_name, const Sampled& s) {
  const Suite& suite = env.suite(suite_name);
  uint32_t threshold = threshold_of(env, s.name);
  std::vector<Expect> list;
  for (size_t i = 0; i < suite.frames.size(); i++) {
    Expect x = suite.expected(s.base, i);
    x.selected = suite.expected("default", i).selected;
    x.sampled_taps = 0;
    for (int tap = 0; tap < TAPS; tap++)
      if (x.selected && !above(x.hash, threshold) && !(s.exempting && exempt(suite, i, tap)))
        x.sampled_taps |= 1u << tap;
    // A wrong hash word 1 for the group at the threshold
    if (planted("sampling-kept-model") && std::string(s.name) == "sample_mid" && high_word(x.hash) == threshold)
      x.hash ^= 1;
    list.push_back(x);
  }
  env.add_expected(suite_name, s.name, std::move(list));
}

void derive_all(Env& env, const std::vector<std::string>& suites, const std::vector<std::string>& contents) {
  for (const std::string& content : contents) {
    check_bank(env, sampled_bank(content));
    for (const std::string& suite : suites) derive(env, suite, sampled_bank(content));
  }
}

// Word 0x008 must read back from the shadow bank before the swap makes it active.
void load_and_swap(Env& env, const std::string& content) {
  env.load_bank(content);
  uint32_t wanted = threshold_of(env, content);
  if (planted("sampling-shadow-word")) wanted ^= 1;
  env.expect_value(("shadow bank word 0x008 of " + content).c_str(), env.read(BANK + BANK_THRESHOLD), wanted);
  env.swap(content);
}

// SENDING
// The frames of one bank are those with ids in [first, last).
struct Phase {
  std::string content;
  uint64_t first = 0, last = 0;
};

using Picks = std::vector<std::pair<std::string, int>>;  // suite and index

// Each frame goes out on all eight taps at once.
void send_on_every_tap(Env& env, const Picks& picks) {
  Time start = env.sim.now + 2 * US;
  for (auto& [name, index] : picks) {
    const Frame& frame = env.suite(name).frames[size_t(index)];
    for (int tap = 0; tap < TAPS; tap++) {
      TxFrame tx;
      tx.frame = &frame;
      tx.suite = env.suite_id(name);
      tx.index = index;
      tx.not_before = start;
      env.phys[size_t(tap)]->queue.push_back(tx);
    }
    start += Time((frame.bytes.size() + 8 + 24) * 8 * 1.001 * NS) + 100 * NS;
  }
  env.sim.run_until([&] { return env.sim.now > start; }, start - env.sim.now + 10 * US, "the frames on every tap");
}

// Each frame goes out once, on the taps in turn, at the standard spacing.
void send_spread(Env& env, const Picks& picks) {
  for (size_t k = 0; k < picks.size(); k++) {
    TxFrame tx;
    tx.frame = &env.suite(picks[k].first).frames[size_t(picks[k].second)];
    tx.suite = env.suite_id(picks[k].first);
    tx.index = picks[k].second;
    env.phys[k % TAPS]->queue.push_back(tx);
  }
  env.wait_quiet(50 * MS, "the frames spread over the taps");
}

bool good(const SentFrame& f) { return f.fcs_good && !f.rx_error && !f.cut && !f.slow && f.length >= 64; }

// CHECKS
// Every selected frame of a phase gives a record exactly where the threshold or an
// exemption keeps it, and that record is the model's.
struct Tally {
  uint64_t selected = 0, kept = 0, sampled = 0, exempt_low = 0, boundary = 0, all_ones = 0;
  std::array<uint64_t, TAPS> low_taps{};  // frames below T sampled out, by tap
};

Tally check_phase(Env& env, const Phase& phase, std::array<uint64_t, TAPS>& sampled_out) {
  Tally tally;
  uint32_t threshold = threshold_of(env, phase.content);
  int wrong = 0;
  for (uint64_t id = phase.first; id < phase.last; id++) {
    const SentFrame& f = env.score.frame_at(id);
    const Suite& suite = env.score.suite_at(f.suite);
    const Expect& x = suite.expected(phase.content, size_t(f.index));
    if (!good(f) || !x.selected) continue;
    bool kept = !((x.sampled_taps >> f.tap) & 1), gave = f.record >= 0;
    uint32_t high = high_word(x.hash);
    tally.selected++;
    tally.kept += kept;
    tally.sampled += !kept;
    sampled_out[size_t(f.tap)] += !kept;
    if (high < threshold) (kept ? tally.exempt_low : tally.low_taps[size_t(f.tap)])++;
    tally.boundary += high == threshold;
    tally.all_ones += high == THRESHOLD_MAX;
    const Frame& frame = suite.frames[size_t(f.index)];
    if (kept != gave) {
      if (++wrong <= SHOWN)
        tblog.error("tap %d: frame %s:%d (%s) on bank %s, word 2 %08x against T %08x, %s: %s", f.tap,
                    suite.name.c_str(), f.index, name_of(frame).c_str(), phase.content.c_str(), high, threshold,
                    high >= threshold ? "at or above T" : kept ? "below T, exempt" : "below T, not exempt",
                    gave ? "gave a record, and must be sampled out" : "gave no record, and must be kept");
      continue;
    }
    if (!gave) continue;
    Digest mine = recorded(env, f), model{x.crc, x.hash, x.flags};
    if (mine != model && ++wrong <= SHOWN)
      tblog.error("tap %d: frame %s:%d (%s) on bank %s gives %s, the model %s", f.tap, suite.name.c_str(), f.index,
                  name_of(frame).c_str(), phase.content.c_str(), show(mine).c_str(), show(model).c_str());
  }
  if (wrong > SHOWN) tblog.error("bank %s: %d frames in all broke the sampling rule", phase.content.c_str(), wrong);
  tblog.info("bank %s (T %08x): %llu selected frames, %llu kept (%llu below T, exempt), %llu sampled out, %llu at T",
             phase.content.c_str(), threshold, (unsigned long long)tally.selected, (unsigned long long)tally.kept,
             (unsigned long long)tally.exempt_low, (unsigned long long)tally.sampled,
             (unsigned long long)tally.boundary);
  return tally;
}

// Every frame of every phase against its derived outcome, and SAMPLED_OUT against the
// frames sampled out on each tap
std::vector<Tally> check_phases(Env& env, const std::vector<Phase>& phases) {
  std::array<uint64_t, TAPS> sampled_out{};
  std::vector<Tally> tallies;
  for (const Phase& phase : phases) tallies.push_back(check_phase(env, phase, sampled_out));
  for (int tap = 0; tap < TAPS; tap++) {
    uint64_t wanted = sampled_out[size_t(tap)] + (tap == 0 && planted("sampling-count"));
    uint32_t value = env.final_counters[size_t(tap)][SAMPLED_OUT];
    if (value != wanted)
      tblog.error("tap %d: SAMPLED_OUT is %u, the frames sampled out are %llu", tap, value, (unsigned long long)wanted);
  }
  return tallies;
}

// MUTATED COPIES
// The copies of a group that the model digests without TOO_DEEP share one digest, so they
// are kept or sampled out together, on every tap.
struct Copies {
  std::set<std::pair<uint32_t, uint64_t>> digests;
  int copies = 0, recorded = 0;
  uint32_t taps = 0, recorded_taps = 0;
  bool kept = false;
};

void check_copies(Env& env, const Phase& phase) {
  std::map<std::pair<int, std::string>, Copies> groups;
  for (uint64_t id = phase.first; id < phase.last; id++) {
    const SentFrame& f = env.score.frame_at(id);
    const Suite& suite = env.score.suite_at(f.suite);
    const Frame& frame = suite.frames[size_t(f.index)];
    const Expect& x = suite.expected(phase.content, size_t(f.index));
    if (is_edge(frame) || !good(f) || !x.selected || (x.flags & TOO_DEEP)) continue;
    Copies& group = groups[{f.suite, frame.group}];
    group.digests.insert({x.crc, x.hash});
    group.copies++;
    group.taps |= 1u << f.tap;
    group.kept = !((x.sampled_taps >> f.tap) & 1);
    if (f.record >= 0) {
      group.recorded++;
      group.recorded_taps |= 1u << f.tap;
    }
  }

  uint32_t threshold = threshold_of(env, phase.content);
  int kept = 0, sampled = 0, wrong = 0;
  std::vector<std::string> at_threshold;
  for (auto& [key, group] : groups) {
    const char* suite = env.score.suite_at(key.first).name.c_str();
    const char* name = key.second.c_str();
    if (group.digests.size() != 1 || group.copies < 2) {
      if (++wrong <= SHOWN)
        tblog.error("group %s of %s, bank %s: %zu model digests for %d copies, not one digest for two or more", name,
                    suite, phase.content.c_str(), group.digests.size(), group.copies);
      continue;
    }
    if (group.recorded && group.recorded != group.copies && ++wrong <= SHOWN)
      tblog.error("group %s of %s, bank %s: %d of %d copies gave a record (taps %02x of %02x), not all or none", name,
                  suite, phase.content.c_str(), group.recorded, group.copies, group.recorded_taps, group.taps);
    if ((group.recorded > 0) != group.kept && ++wrong <= SHOWN)
      tblog.error("group %s of %s, bank %s: word 2 %08x against T %08x, and %d of %d copies gave a record", name,
                  suite, phase.content.c_str(), high_word(group.digests.begin()->second), threshold, group.recorded,
                  group.copies);
    (group.kept ? kept : sampled)++;
    if (high_word(group.digests.begin()->second) == threshold) {
      at_threshold.push_back(std::string(suite) + " " + name);
      if (!group.recorded && ++wrong <= SHOWN)
        tblog.error("group %s of %s, bank %s: word 2 equals T %08x and no copy gave a record", name, suite,
                    phase.content.c_str(), threshold);
    }
  }
  if (wrong > SHOWN) tblog.error("bank %s: %d groups in all broke the sampling of copies", phase.content.c_str(), wrong);
  std::string names;
  for (const std::string& group : at_threshold) names += (names.empty() ? "" : ", ") + group;
  tblog.info("bank %s (T %08x): %zu groups, %d kept and %d sampled out on every tap; at T: %s", phase.content.c_str(),
             threshold, groups.size(), kept, sampled, names.empty() ? "none" : names.c_str());
  if (!kept || !sampled)
    tblog.error("bank %s: %d groups kept and %d sampled out, so T %08x does not split the groups", phase.content.c_str(),
                kept, sampled, threshold);
}

// KEPT FRACTION
// Distinct strings have independent hashes, so the count kept of n below a threshold T
// is binomial with p = 1 - T / 2^32. It must lie within SIGMAS standard deviations of n p.
struct Fraction {
  uint32_t threshold = 0;
  uint64_t frames = 0, kept = 0;
};

void check_fraction(const Fraction& fraction) {
  double scale = planted("sampling-fraction") ? 2147483648.0 : 4294967296.0;
  double p = std::max(0.0, 1.0 - double(fraction.threshold) / scale);
  double n = double(fraction.frames);
  double mean = n * p, sigma = std::sqrt(n * p * (1 - p));
  double deviation = double(fraction.kept) - mean;
  tblog.info("T %08x: %llu of %llu distinct frames kept, %.4f against %.4f, %.2f standard deviations of %.1f frames",
             fraction.threshold, (unsigned long long)fraction.kept, (unsigned long long)fraction.frames,
             n ? double(fraction.kept) / n : 0.0, p, sigma > 0 ? deviation / sigma : 0.0, sigma);
  if (!fraction.frames || std::fabs(deviation) > SIGMAS * sigma)
    tblog.error("T %08x: %llu of %llu distinct frames kept, more than %.1f standard deviations from %.1f",
                fraction.threshold, (unsigned long long)fraction.kept, (unsigned long long)fraction.frames, SIGMAS,
                mean);
}

// One frame of each string that a bank base digests, from the suites given
Picks distinct_frames(Env& env, const std::vector<std::string>& suites, const std::string& base) {
  std::set<std::pair<uint32_t, uint64_t>> seen;
  Picks picks;
  for (const std::string& name : suites) {
    const Suite& suite = env.suite(name);
    for (size_t i = 0; i < suite.frames.size(); i++) {
      const Expect& x = suite.expected(base, i);
      if (suite.expected("default", i).selected && seen.insert({x.crc, x.hash}).second)
        picks.push_back({name, int(i)});
    }
  }
  return picks;
}

// The kept count of the distinct frames of a phase that no rule exempts, one frame of each string
Fraction kept_fraction(Env& env, const Phase& phase) {
  Fraction fraction{threshold_of(env, phase.content), 0, 0};
  bool exempting = sampled_bank(phase.content).exempting;
  std::set<std::pair<uint32_t, uint64_t>> seen;
  for (uint64_t id = phase.first; id < phase.last; id++) {
    const SentFrame& f = env.score.frame_at(id);
    const Suite& suite = env.score.suite_at(f.suite);
    const Expect& x = suite.expected(phase.content, size_t(f.index));
    if (!good(f) || !x.selected || (exempting && exempt(suite, size_t(f.index), f.tap))) continue;
    if (!seen.insert({x.crc, x.hash}).second) continue;
    fraction.frames++;
    fraction.kept += f.record >= 0;
  }
  return fraction;
}

// SCENARIOS
const std::vector<std::string> PROOF_SUITES = {"mutations", "stacks", "short"};
const std::vector<std::string> EXEMPTION_SUITES = {"tb_min", "tb_mix"};
constexpr size_t EXEMPTION_BYTES = 400;  // longest tb_mix frame sent on every tap

// Frames of the exemption suites up to EXEMPTION_BYTES. The plants leave out the frames
// that a rule exempts, or those that rule 1 alone exempts.
Picks exemption_frames(Env& env, bool without_exempt) {
  Picks picks;
  for (const std::string& name : EXEMPTION_SUITES) {
    const Suite& suite = env.suite(name);
    for (size_t i = 0; i < suite.frames.size(); i++) {
      const Expect& alt = suite.expected("alt", i);
      if (suite.frames[i].bytes.size() > EXEMPTION_BYTES) continue;
      if (without_exempt && alt.selected) continue;
      if (planted("sampling-udp-unexercised") && alt.selected && !(alt.flags & IPV6)) continue;
      picks.push_back({name, int(i)});
    }
  }
  return picks;
}

// The groups of a suite launched across the taps. The plants send only the groups kept,
// or one copy of each group.
int launch_proof(Env& env, const std::string& name, int first_launch, size_t per_group,
                 const std::map<int, Frame>& replaced) {
  const Suite& suite = env.suite(name);
  std::vector<Launch> launches = group_launches(suite, per_group);
  if (planted("sampling-copies-single"))
    for (Launch& launch : launches) launch.resize(1);
  if (planted("sampling-proof-kept")) {
    uint32_t threshold = threshold_of(env, "sample_mid");
    launches.erase(std::remove_if(launches.begin(), launches.end(),
                                  [&](const Launch& launch) {
                                    return !above(suite.expected("sample_mid", size_t(launch[0].second)).hash,
                                                  threshold);
                                  }),
                   launches.end());
  }
  return send_launches(env, name, launches, first_launch, replaced);
}

// One copy of the group at the threshold, among those the short run sends, replaced on
// its tap by a copy of a group below it
void plant_split(Env& env, std::map<int, Frame>& replaced) {
  const Suite& suite = env.suite("mutations");
  uint32_t threshold = threshold_of(env, "sample_mid");
  int at = -1, below = -1;
  std::map<std::string, int> position;
  for (size_t i = 0; i < suite.frames.size(); i++) {
    const Expect& x = suite.expected("sample_mid", i);
    int place = position[suite.frames[i].group]++;
    if (is_edge(suite.frames[i]) || (x.flags & TOO_DEEP)) continue;
    if (at < 0 && high_word(x.hash) == threshold && place < TAPS) at = int(i);
    if (below < 0 && high_word(x.hash) < threshold) below = int(i);
  }
  if (at < 0 || below < 0) tblog.fatal("mutations has no group at or below T %08x", threshold);
  replaced.emplace(at, suite.frames[size_t(below)]);
}

// The mutated copies of each group on the eight taps with T in the middle, vxlan8472 on
// the VXLAN bank with the same T, then frames on every tap with UDP and IPv6 exempt, and
// the same frames spread over the taps with T = 0xFFFFFFFF.
void sampling(Env& env) {
  const std::vector<std::string> contents = {"sample_mid", "sample_vxlan", "sample_exempt", "sample_max"};
  std::vector<std::string> suites = PROOF_SUITES;
  suites.push_back("vxlan8472");
  suites.insert(suites.end(), EXEMPTION_SUITES.begin(), EXEMPTION_SUITES.end());
  derive_all(env, suites, contents);

  env.bring_up("default");
  std::vector<Phase> phases;
  auto begin = [&](const std::string& content) {
    load_and_swap(env, content);
    phases.push_back({content, env.score.frame_count(), 0});
  };
  auto end = [&] { phases.back().last = env.score.frame_count(); };

  // The short run takes one launch of eight variants from every group.
  size_t per_group = env.options.long_run ? 1000 : size_t(TAPS);
  begin("sample_mid");
  int launches = 0;
  for (const std::string& name : PROOF_SUITES) {
    std::map<int, Frame> replaced;
    if (name == "mutations" && planted("sampling-group-split")) plant_split(env, replaced);
    launches = launch_proof(env, name, launches, per_group, replaced);
  }
  end();
  begin("sample_vxlan");
  launch_groups(env, "vxlan8472", launches, per_group);
  end();

  begin("sample_exempt");
  send_on_every_tap(env, exemption_frames(env, planted("sampling-exempt-unexercised")));
  end();
  begin("sample_max");
  send_spread(env, exemption_frames(env, planted("sampling-max-unexempt")));
  end();

  PrintedQuota quota;
  env.finish();
  quota.renew();

  // PER FRAME AND PER TAP
  std::vector<Tally> tallies = check_phases(env, phases);

  // COPIES ON EIGHT TAPS
  check_copies(env, phases[0]);
  check_copies(env, phases[1]);

  // EXEMPTION
  // Exempt frames below T must have been sent, and UDP below T on tap 7, which rule 1
  // leaves out, must have been sampled out there.
  const Tally& exempting = tallies[2];
  tblog.info("bank sample_exempt: %llu exempt frames below T kept, frames below T sampled out by tap %llu %llu %llu "
             "%llu %llu %llu %llu %llu", (unsigned long long)exempting.exempt_low,
             (unsigned long long)exempting.low_taps[0], (unsigned long long)exempting.low_taps[1],
             (unsigned long long)exempting.low_taps[2], (unsigned long long)exempting.low_taps[3],
             (unsigned long long)exempting.low_taps[4], (unsigned long long)exempting.low_taps[5],
             (unsigned long long)exempting.low_taps[6], (unsigned long long)exempting.low_taps[7]);
  if (!exempting.exempt_low) tblog.error("bank sample_exempt: no exempt frame below T was sent");
  if (exempting.low_taps[UNEXEMPT_TAP] <= exempting.low_taps[0])
    tblog.error("bank sample_exempt: tap %d sampled out %llu frames below T and tap 0 %llu, so no UDP frame tested"
                " the tap mask of the exemption", UNEXEMPT_TAP,
                (unsigned long long)exempting.low_taps[UNEXEMPT_TAP], (unsigned long long)exempting.low_taps[0]);
  check_fraction(kept_fraction(env, phases[2]));

  // THRESHOLD 0xFFFFFFFF
  const Tally& highest = tallies[3];
  tblog.info("bank sample_max: %llu frames kept, %llu of them with word 2 all ones", (unsigned long long)highest.kept,
             (unsigned long long)highest.all_ones);
  if (!highest.kept || !highest.sampled) tblog.error("bank sample_max: %llu kept and %llu sampled out, both wanted",
                                                     (unsigned long long)highest.kept,
                                                     (unsigned long long)highest.sampled);
}

// Every distinct string of the suites once at T = 0, at a quarter, half and three
// quarters of 2^32 on four keys, and at T = 0xFFFFFFFF with the exemption rules. The
// suites of the mutated-copy proof are left out, because the scoreboard requires one
// digest of each of their groups, which holds only on the banks they were written for.
const std::vector<std::string> FRACTION_SUITES = {"edge",           "geneve", "geneve_outer", "carrier", "carrier_edge",
                                                  "carrier_stacks", "tb_min", "tb_mix",       "tb_rate"};
const char* const FRACTION_BASES[] = {"default", "alt", "wide", "vxlan"};

void sampling_fraction(Env& env) {
  std::vector<std::string> contents;
  for (const char* base : FRACTION_BASES)
    for (int quarters = 1; quarters <= 3; quarters++)
      contents.push_back(std::string("fraction_") + base + "_" + std::to_string(quarters));
  contents.push_back("sample_max");
  derive_all(env, FRACTION_SUITES, contents);

  env.bring_up("default");
  std::vector<Phase> phases;
  auto run = [&](const std::string& content, const std::string& base) {
    if (content != env.active_content) load_and_swap(env, content);
    Phase phase{content, env.score.frame_count(), 0};
    send_spread(env, distinct_frames(env, FRACTION_SUITES, base));
    phase.last = env.score.frame_count();
    phases.push_back(phase);
  };
  run("default", "default");
  for (const char* base : FRACTION_BASES)
    for (int quarters = 1; quarters <= 3; quarters++)
      run(std::string("fraction_") + base + "_" + std::to_string(quarters), base);
  run("sample_max", "alt");

  PrintedQuota quota;
  env.finish();
  quota.renew();

  std::vector<Tally> tallies = check_phases(env, phases);

  // T = 0xFFFFFFFF keeps only the exempt frames.
  const Tally& highest = tallies.back();
  tblog.info("bank sample_max: %llu of %llu frames kept, %llu with word 2 all ones", (unsigned long long)highest.kept,
             (unsigned long long)highest.selected, (unsigned long long)highest.all_ones);
  if (!highest.kept || !highest.sampled) tblog.error("bank sample_max: %llu kept and %llu sampled out, both wanted",
                                                     (unsigned long long)highest.kept,
                                                     (unsigned long long)highest.sampled);

  // KEPT FRACTION BY THRESHOLD, OVER THE FOUR KEYS
  for (int quarters = 1; quarters <= 3; quarters++) {
    Fraction total{uint32_t(quarters) << 30, 0, 0};
    for (const Phase& phase : phases) {
      if (threshold_of(env, phase.content) != total.threshold || sampled_bank(phase.content).exempting) continue;
      Fraction part = kept_fraction(env, phase);
      total.frames += part.frames;
      total.kept += part.kept;
    }
    check_fraction(total);
  }
}

// Minimum frames on every tap at an 8-byte gap with the SFD alone, while a swap raises T
// from a quarter to three quarters of 2^32 and a second swap lowers it again, four times
// over in the long run. Each frame must be sampled with the T of the bank it took at START.
const char* const LOW = "fraction_default_1";
const char* const HIGH = "fraction_default_3";

void sampling_swap(Env& env) {
  derive_all(env, {"tb_min"}, {LOW, HIGH});
  env.bring_up("default");
  load_and_swap(env, LOW);
  std::array<std::string, 2> contents;
  contents[size_t(env.active_bank)] = LOW;
  contents[size_t(!env.active_bank)] = planted("sampling-swap-same") ? LOW : HIGH;
  const Suite& suite = env.suite("tb_min");
  uint32_t low = threshold_of(env, LOW), high = threshold_of(env, HIGH);
  auto decided = [&](int index) {
    uint64_t hash = suite.expected(LOW, size_t(index)).hash;
    return above(hash, low) != above(hash, high);
  };

  // Frames whose record T decides, or with a plant only those it does not
  std::vector<int> indices;
  for (size_t i = 0; i < suite.frames.size(); i++)
    if (suite.expected(LOW, i).selected && decided(int(i)) != planted("sampling-swap-undecided"))
      indices.push_back(int(i));
  for (int tap = 0; tap < TAPS; tap++) {
    Feeder& feeder = env.feed(tap, "tb_min");
    feeder.indices = indices;
    feeder.gap_low = feeder.gap_high = SHORT_GAP;
    feeder.preamble = SFD_ALONE;
  }
  env.sim.run_for(20 * US);

  // SWAPS UNDER TRAFFIC
  // A window opens just before each SWAP write and closes when the swap has cleared.
  std::vector<std::pair<Time, Time>> windows;
  auto swap_to = [&](const std::string& content) {
    env.load_bank(content);
    env.expect_value(("shadow bank word 0x008 of " + content).c_str(), env.read(BANK + BANK_THRESHOLD),
                     threshold_of(env, content));
    env.wait_swap_spacing();
    Time asked = env.sim.now;
    env.swap(contents[size_t(!env.active_bank)]);
    windows.push_back({asked, env.sim.now});
    env.sim.run_for(20 * US);
  };
  for (int round = 0; round < (env.options.long_run ? 4 : 1); round++) {
    swap_to(HIGH);
    swap_to(LOW);
  }
  for (Feeder& feeder : env.feeders) feeder.active = false;
  env.wait_quiet(100 * US, "the taps to fall quiet");
  PrintedQuota quota;
  env.finish();
  quota.renew();

  // T OF THE BANK AT START
  StartMap map = map_starts(env);
  // Frames that T decides, by tap and START bank, and those that started at a swap
  std::array<std::array<int, 2>, TAPS> counts{}, near{};
  int wrong = 0, unstarted = 0;
  for (int tap = 0; tap < TAPS; tap++) {
    uint64_t sampled = 0;
    bool complete = true;
    for (uint64_t id : env.score.tap_frames(tap)) {
      const SentFrame& f = env.score.frame_at(id);
      int bank = planted("sampling-swap-unstarted") && tap == 3 ? -1 : map.banks[id];
      if (!good(f)) continue;
      if (bank < 0) {
        complete = false;
        if (!(env.score.outcomes(f) & LOST) && ++unstarted <= SHOWN)
          tblog.error("tap %d: frame tb_min:%d (SFD %.3f us) took no valid bank at START", tap, f.index, to_us(f.sfd));
        continue;
      }
      const std::string& content = contents[size_t(bank)];
      const Expect& x = suite.expected(content, size_t(f.index));
      bool kept = !((x.sampled_taps >> tap) & 1);
      sampled += !kept;
      if (kept != (f.record >= 0)) {
        if (!(env.score.outcomes(f) & (LOST | BRIDGE_DROP)) && ++wrong <= SHOWN)
          tblog.error("tap %d: frame tb_min:%d took bank %d (%s, T %08x) at START, word 2 %08x, and %s", tap, f.index,
                      bank, content.c_str(), threshold_of(env, content), high_word(x.hash),
                      f.record >= 0 ? "gave a record" : "gave none");
        continue;
      }
      if (decided(f.index)) {
        counts[size_t(tap)][size_t(bank)]++;
        for (auto [from, to] : windows)
          if (f.sfd + 3 * US >= from && f.sfd <= to) near[size_t(tap)][size_t(bank)]++;
      }
      if (f.record < 0) continue;
      const auto& w = env.score.record_at(size_t(f.record)).words;
      Digest mine = recorded(env, f), model{x.crc, x.hash, x.flags};
      int record_bank = int((w[4] >> 24) & 1) ^ int(planted("sampling-swap-record"));
      if ((record_bank != bank || mine != model) && ++wrong <= SHOWN)
        tblog.error("tap %d: frame tb_min:%d took bank %d (%s) at START; its record carries bank %d, %s, the model %s",
                    tap, f.index, bank, content.c_str(), record_bank, show(mine).c_str(),
                    show(model).c_str());
    }
    uint32_t value = env.final_counters[size_t(tap)][SAMPLED_OUT];
    sampled += tap == 0 && planted("sampling-swap-count");
    if (complete && value != sampled)
      tblog.error("tap %d: SAMPLED_OUT is %u, the T of the banks the frames took at START gives %llu", tap, value,
                  (unsigned long long)sampled);
    check_match_decisions(env, tap, contents, map);
  }
  if (wrong > SHOWN) tblog.error("%d frames in all do not follow the T of the bank they took at START", wrong);
  if (unstarted > SHOWN) tblog.error("%d frames in all took no valid bank at START", unstarted);

  std::array<int, 2> near_all{};
  for (int tap = 0; tap < TAPS; tap++) {
    tblog.info("tap %d: decided frames of bank 0 (%s) %d, %d at a swap; of bank 1 (%s) %d, %d at a swap", tap,
               contents[0].c_str(), counts[tap][0], near[tap][0], contents[1].c_str(), counts[tap][1], near[tap][1]);
    if (!counts[tap][0] || !counts[tap][1])
      tblog.error("tap %d: no frame that T decides took bank %d at START", tap, counts[tap][0] ? 1 : 0);
    near_all[0] += near[tap][0];
    near_all[1] += near[tap][1];
  }
  if (!near_all[0] || !near_all[1])
    tblog.error("no frame that T decides took bank %d at START while a swap was under way", near_all[0] ? 1 : 0);
}

ScenarioRegistration sampling_copies("sampling", sampling, Set::Short);
ScenarioRegistration sampling_fractions("sampling_fraction", sampling_fraction, Set::Long);
ScenarioRegistration sampling_swapped("sampling_swap", sampling_swap, Set::Short);

}  // namespace
