#include <algorithm>
#include <functional>
#include <map>
#include <set>

#include "line_runs.h"
#include "mode_checks.h"
#include "copies.h"
#include "scenarios.h"

namespace {

constexpr uint16_t BANK = 0x1000, BANK_SERVICES = 0x007;
constexpr uint32_t ALL_SERVICES = 0x7;
constexpr uint32_t NO_IP = 1u << 4, HDR_TRUNC = 1u << 6;
constexpr size_t NOT_IP_BYTES = 64;

// Suites whose groups are mutated copies on the carrier bank
const char* const PROOF_SUITES[] = {"carrier", "carrier_edge", "carrier_stacks"};
const char* const LIMIT_EDGES = "edge_carrier_limit";

// Suites sent with word 0x007 at zero and at 7
const char* const OFF_SUITES[] = {"carrier", "carrier_edge", "carrier_stacks", "carrier_off"};

// Each suite of copies with one service off, named as its bank, and that bank's word 0x007
const std::pair<const char*, uint32_t> PARTIAL_SUITES[] = {
    {"carrier_off_pw", 6}, {"carrier_off_eoip", 5}, {"carrier_off_mog", 3}};

// EDGE CASES OF THE CARRIER SERVICES
// The groups of carrier_edge that the review scenario sends on every tap and both banks
const char* const REVIEW_GROUPS[] = {"edge_carrier_arp", "edge_carrier_no_control_word", "edge_carrier_cut",
                                     "edge_carrier_nibble", "edge_carrier_depth", "edge_carrier_types"};

// Where the not-IP string starts with word 0x007 at 7 and at 0, by the rules of the
// interface note, and -1 where an IP header is accepted instead.
struct NotIp {
  const char* group;
  const char* variant;
  int on, off;
};
const NotIp NOT_IP[] = {
    {"edge_carrier_arp", "plain", 14, 14},
    {"edge_carrier_arp", "pw_mpls1", 36, 18},
    {"edge_carrier_arp", "pw_vlan2_mpls4", 56, 38},
    {"edge_carrier_arp", "pw_pw", 62, 22},
    {"edge_carrier_arp", "pw_inner_vlan1", 40, 18},
    {"edge_carrier_no_control_word", "nibble0_mpls1", 36, 18},
    {"edge_carrier_no_control_word", "nibble0_multicast_mpls1", 36, 18},
    {"edge_carrier_no_control_word", "nibble0_mpls1_inner_vlan1", -1, 18},
    {"edge_carrier_no_control_word", "nibble5_mpls1", 18, 18},
    {"edge_carrier_cut", "control_word_second", 80, 38},
    {"edge_carrier_cut", "inner_ethernet_pw_second", 44, 22},
    {"edge_carrier_nibble", "ach_mpls1", 18, 18},
    {"edge_carrier_nibble", "ach_vlan2_mpls4", 38, 38},
    {"edge_carrier_nibble", "ach_in_pw", 40, 18},
    {"edge_carrier_nibble", "nibble5_mpls2", 22, 22},
    {"edge_carrier_depth", "pw_pw_pw", 62, 18},
    {"edge_carrier_depth", "pw_inner_vlan3", 42, 18},
    {"edge_carrier_depth", "pw_inner_mpls5", 52, 18},
};

// An ARP gives the digest of its plain copy in a pseudowire directly over MPLS on Ethernet,
// and is digested from the outer IP header behind one, which changes at each segment endpoint.
struct Pair {
  const char* variant;
  const char* other;
  bool equal;
};
const Pair ARP_PAIRS[] = {
    {"pw_mpls1", "plain", true},       {"pw_vlan2_mpls4", "plain", true},
    {"pw_pw", "plain", true},          {"pw_inner_vlan1", "plain", true},
    {"mog4_pw", "plain", false},       {"vxlan4_pw", "plain", false},
    {"eoip4", "plain", false},         {"eoip6_srh2_left1", "plain", false},
    {"eoip6_srh2_left0", "eoip6_srh2_left1", false},
};

std::vector<int> group_frames(const Suite& suite, const std::string& group) {
  std::vector<int> indices;
  for (size_t i = 0; i < suite.frames.size(); i++)
    if (suite.frames[i].group == group) indices.push_back(int(i));
  if (indices.empty()) tblog.fatal("suite %s has no group %s", suite.name.c_str(), group.c_str());
  return indices;
}

// Word 0x007 must read back from the shadow bank before the swap makes it active.
void load_and_swap(Env& env, const std::string& content, uint32_t services) {
  env.load_bank(content);
  uint32_t wanted = env.bank(content).words[BANK_SERVICES];
  if (wanted != services) tblog.fatal("bank %s has word 0x007 %08x, not %08x", content.c_str(), wanted, services);
  if (planted("carrier-shadow-word")) wanted ^= 2;
  env.expect_value(("shadow bank word 0x007 of " + content).c_str(), env.read(BANK + BANK_SERVICES), wanted);
  env.swap(content);
}

// Every frame of the list goes out on all eight taps at once. A replaced frame goes out
// in its place on the one tap named.
struct TapReplacement {
  int tap = -1, index = -1;
  Frame frame;
};

int send_on_every_tap(Env& env, const std::string& name, const std::vector<int>& indices, int first_launch,
                      const TapReplacement& replaced = {}) {
  const Suite& suite = env.suite(name);
  int suite_id = env.suite_id(name);
  Time start = env.sim.now + 2 * US;
  int number = first_launch;
  for (int index : indices) {
    const Frame& frame = suite.frames[size_t(index)];
    for (int tap = 0; tap < Env::TAPS; tap++) {
      TxFrame tx;
      tx.frame = tap == replaced.tap && index == replaced.index ? &replaced.frame : &frame;
      tx.suite = suite_id;
      tx.index = index;
      tx.not_before = start;
      tx.launch = number;
      env.phys[size_t(tap)]->queue.push_back(tx);
    }
    start += Time((frame.bytes.size() + 8 + 24) * 8 * 1.001 * NS) + 100 * NS;
    number++;
  }
  env.sim.run_until([&] { return env.sim.now > start; }, start - env.sim.now + 10 * US, "the frames on every tap");
  return number;
}

// Every group of a suite launched across the taps, the edge cases left out unless asked for
int launch_suite(Env& env, const std::string& name, int first_launch, bool edges,
                 const std::map<int, Frame>& replaced = {}, uint32_t taps = 0xFF) {
  const Suite& suite = env.suite(name);
  std::vector<Launch> launches = group_launches(suite, 1000);
  for (Launch& launch : launches)
    launch.erase(std::remove_if(launch.begin(), launch.end(),
                                [&](const std::pair<int, int>& item) {
                                  return !((taps >> item.first) & 1) ||
                                         (!edges && is_edge(suite.frames[size_t(item.second)]));
                                }),
                 launch.end());
  return send_launches(env, name, launches, first_launch, replaced);
}

// Records of a suite by frame index and tap, from the launches in [first, last)
using Records = std::map<int, std::map<int, Digest>>;
Records records_of(Env& env, const std::string& name, int first = 0, int last = 1 << 30) {
  int id = env.suite_id(name);
  Records records;
  for (uint64_t frame_id = 0; frame_id < env.score.frame_count(); frame_id++) {
    const SentFrame& f = env.score.frame_at(frame_id);
    if (f.suite == id && f.record >= 0 && f.launch >= first && f.launch < last)
      records[f.index][f.tap] = recorded(env, f);
  }
  return records;
}

// BYTE-256 LIMIT
// The copies of a limit group end at the last word that keeps the inner headers whole. The
// edges stand one word past it, at the inner IP limit and one word past that, and must be
// TOO_DEEP on every tap.
void check_limits(Env& env, const std::string& content) {
  const Suite& suite = env.suite("carrier_edge");
  int id = env.suite_id("carrier_edge");
  std::map<int, uint32_t> taps, deep_taps;  // by index, taps with a record and those with TOO_DEEP
  for (uint64_t frame_id = 0; frame_id < env.score.frame_count(); frame_id++) {
    const SentFrame& f = env.score.frame_at(frame_id);
    if (f.suite != id || f.record < 0) continue;
    taps[f.index] |= 1u << f.tap;
    if (f.record_flags & TOO_DEEP) deep_taps[f.index] |= 1u << f.tap;
  }

  int whole = 0, beyond = 0, wrong = 0;
  for (size_t i = 0; i < suite.frames.size(); i++) {
    const Frame& frame = suite.frames[i];
    bool deep = frame.group == LIMIT_EDGES;
    if (!deep && (frame.group.rfind("limit_", 0) != 0 || frame.variant == "plain")) continue;
    const Expect& x = suite.expected(content, i);
    if (bool(x.flags & TOO_DEEP) != deep && ++wrong <= SHOWN)
      tblog.error("%s: the model gives flags %03x, %s TOO_DEEP", name_of(frame).c_str(), x.flags,
                  deep ? "without" : "with");
    uint32_t reached = taps[int(i)], flagged = deep_taps[int(i)];
    if (!reached) {
      if (++wrong <= SHOWN) tblog.error("%s gave no record", name_of(frame).c_str());
      continue;
    }
    if (deep && reached != 0xFF && ++wrong <= SHOWN)
      tblog.error("%s gave a record on taps %02x, not on all eight", name_of(frame).c_str(), reached);
    if (flagged != (deep ? reached : 0u) && ++wrong <= SHOWN)
      tblog.error("%s: the records of taps %02x have TOO_DEEP, %s expected", name_of(frame).c_str(), flagged,
                  deep ? "every tap" : "none");
    (deep ? beyond : whole)++;
  }
  if (wrong > SHOWN) tblog.error("carrier_edge: %d cases in all broke the byte-256 limit", wrong);
  if (!whole || !beyond) tblog.error("carrier_edge: %d copies at the limit and %d past it, too few", whole, beyond);
  tblog.info("byte-256 limit of the carrier services: %d copies digested whole, %d cases past the limit TOO_DEEP on"
             " every tap", whole, beyond);
}

// Planted faults that change what the proof sends
void plant_proof(const Suite& suite, std::map<int, Frame>& replaced, uint32_t& taps) {
  const std::string group = "v4_tcp";
  if (planted("carrier-inner-byte")) {
    int index = frame_index(suite, group, "pw_pw");
    replaced.emplace(index, flipped(suite.frames[size_t(index)], suite.frames[size_t(index)].bytes.size() - 5));
  }
  // The same inner byte changed in every copy of a group still gives one digest, but not the model's.
  if (planted("carrier-group-model"))
    for (int index : group_frames(suite, group))
      replaced.emplace(index, flipped(suite.frames[size_t(index)], suite.frames[size_t(index)].bytes.size() - 5));
  if (planted("carrier-group-taps")) taps &= 0x7F;
}

// SCENARIOS

// The groups of the carrier suites on all taps, the copies of a group each on its own
// tap, then the cases past the byte-256 limit each on every tap, all on the bank with
// every service on.
void carrier(Env& env) {
  env.bring_up("default");
  load_and_swap(env, "carrier", ALL_SERVICES);
  int next = 0;
  for (const char* name : PROOF_SUITES) {
    std::map<int, Frame> replaced;
    uint32_t taps = 0xFF;
    if (std::string(name) == "carrier") plant_proof(env.suite(name), replaced, taps);
    next = launch_suite(env, name, next, false, replaced, taps);
  }
  const Suite& edges = env.suite("carrier_edge");
  TapReplacement past;
  if (planted("carrier-limit-past")) {
    past.tap = 3;
    past.index = group_frames(edges, LIMIT_EDGES).front();
    past.frame = edges.frames[size_t(frame_index(edges, "limit_v4_tcp", "pw_mog6_end256"))];
  }
  next = send_on_every_tap(env, "carrier_edge", group_frames(edges, LIMIT_EDGES), next, past);

  // The long run sends every copy of every group on every tap as well.
  if (env.options.long_run)
    for (const char* name : PROOF_SUITES) {
      const Suite& suite = env.suite(name);
      std::vector<int> copies;
      for (size_t i = 0; i < suite.frames.size(); i++)
        if (!is_edge(suite.frames[i])) copies.push_back(int(i));
      next = send_on_every_tap(env, name, copies, next);
    }
  PrintedQuota quota;
  env.finish();
  quota.renew();
  for (const char* name : PROOF_SUITES) check_groups(env, name, "carrier");
  check_limits(env, "carrier");
}

// The carrier suites on a bank with word 0x007 at zero give the records of release 1.2,
// which the model gives with every service off, and the same frames on the carrier bank
// differ exactly where the model says they do. The two banks differ in word 0x007 alone.
void carrier_off(Env& env) {
  env.bring_up("default");
  load_and_swap(env, "carrier_off", 0);
  int half = 0;
  for (const char* name : OFF_SUITES) half = launch_suite(env, name, half, true);
  if (planted("carrier-off-word"))
    load_and_swap(env, "carrier_off", 0);
  else
    load_and_swap(env, "carrier", ALL_SERVICES);
  int next = half;
  for (const char* name : OFF_SUITES) next = launch_suite(env, name, next, true);
  PrintedQuota quota;
  env.finish();
  quota.renew();

  // AGAINST RELEASE 1.2 AND EACH OTHER
  const std::string old_model = planted("carrier-off-model") ? "carrier" : "carrier_off";
  int compared = 0, differing = 0, unrecorded = 0, unlike_old = 0, unlike_model = 0;
  for (const char* name : OFF_SUITES) {
    const Suite& suite = env.suite(name);
    Records off = records_of(env, name, 0, half), on = records_of(env, name, half);
    for (size_t i = 0; i < suite.frames.size(); i++) {
      int index = int(i);
      const Frame& frame = suite.frames[i];
      bool wanted = suite.expected("carrier_off", i).selected || suite.expected("carrier", i).selected;
      if (!wanted) continue;
      if (off[index].size() != 1 || on[index].size() != 1) {
        if (++unrecorded <= SHOWN)
          tblog.error("%s: frame %s gave %zu records with word 0x007 at zero and %zu with it at 7", name,
                      name_of(frame).c_str(), off[index].size(), on[index].size());
        continue;
      }
      Digest before = off[index].begin()->second, after = on[index].begin()->second;
      Digest old = modelled(suite, old_model, index);
      if (before != old && ++unlike_old <= SHOWN)
        tblog.error("%s: frame %s with word 0x007 at zero gives %s, the model with bank %s %s", name,
                    name_of(frame).c_str(), show(before).c_str(), old_model.c_str(), show(old).c_str());
      bool model_same = modelled(suite, "carrier_off", index) ==
                        modelled(suite, planted("carrier-off-same") ? "carrier_off" : "carrier", index);
      bool rtl_same = before == after;
      compared++;
      differing += !rtl_same;
      if (rtl_same != model_same && ++unlike_model <= SHOWN)
        tblog.error("%s: frame %s: the records with word 0x007 at zero and at 7 are %s (%s, %s), the model's are %s",
                    name, name_of(frame).c_str(), rtl_same ? "equal" : "different", show(before).c_str(),
                    show(after).c_str(), model_same ? "equal" : "different");
    }
  }
  if (unrecorded > SHOWN) tblog.error("carrier suites: %d frames in all lack a record in one half", unrecorded);
  if (unlike_old > SHOWN)
    tblog.error("carrier suites: %d records in all with word 0x007 at zero differ from the model", unlike_old);
  if (unlike_model > SHOWN)
    tblog.error("carrier suites: %d frames in all differ from the model between word 0x007 at zero and at 7",
                unlike_model);
  tblog.info("carrier suites: %d frames compared with word 0x007 at zero and at 7, %d records differ", compared,
             differing);
  if (!differing) tblog.error("no frame gives a different record with the services on, so the word was not seen");
  check_groups(env, "carrier_off", "carrier_off");
}

// Each bank with one service off takes its own suite, whose groups go through the kinds
// still on, and the carrier suite, which must give the model's records for that bank.
void carrier_partial(Env& env) {
  env.bring_up("default");
  std::vector<std::pair<int, int>> spans;  // launches of each bank
  int next = 0;
  for (auto [name, services] : PARTIAL_SUITES) {
    load_and_swap(env, name, services);
    int first = next;
    next = launch_suite(env, name, next, true);
    next = launch_suite(env, "carrier", next, true);
    spans.push_back({first, next});
  }
  PrintedQuota quota;
  env.finish();
  quota.renew();

  const Suite& suite = env.suite("carrier");
  for (size_t k = 0; k < spans.size(); k++) {
    const std::string content = PARTIAL_SUITES[k].first;
    check_groups(env, content, content);
    Records records = records_of(env, "carrier", spans[k].first, spans[k].second);
    int wrong = 0, decided = 0;
    for (size_t i = 0; i < suite.frames.size(); i++) {
      Digest model = modelled(suite, planted("carrier-partial-model") ? "carrier" : content, int(i));
      if (records[int(i)].size() != 1) {
        if (++wrong <= SHOWN)
          tblog.error("bank %s: frame %s gave %zu records", content.c_str(), name_of(suite.frames[i]).c_str(),
                      records[int(i)].size());
        continue;
      }
      Digest mine = records[int(i)].begin()->second;
      if (mine != model && ++wrong <= SHOWN)
        tblog.error("bank %s: frame %s gives %s, the model %s", content.c_str(), name_of(suite.frames[i]).c_str(),
                    show(mine).c_str(), show(model).c_str());
      decided += mine != modelled(suite, "carrier", int(i));
    }
    if (wrong > SHOWN) tblog.error("bank %s: %d frames of carrier in all differ from the model", content.c_str(), wrong);
    tblog.info("bank %s: %zu frames of carrier, %d of them digested otherwise than with every service on",
               content.c_str(), suite.frames.size(), decided);
    if (!decided) tblog.error("bank %s: no frame of carrier depends on the service it turns off", content.c_str());
  }
}

// Carrier frames on every tap with 8-byte gaps while a swap turns word 0x007 on, and a
// second swap turns it off again, four times over in the long run. Each frame must give
// the record of the bank it took at START.
void carrier_swap(Env& env) {
  env.bring_up("carrier_off");
  std::array<std::string, 2> contents;
  contents[size_t(env.active_bank)] = "carrier_off";
  contents[size_t(!env.active_bank)] = planted("carrier-swap-same") ? "carrier_off" : "carrier";
  const Suite& suite = env.suite("carrier");
  auto decided = [&](int index) { return modelled(suite, "carrier_off", index) != modelled(suite, "carrier", index); };

  // Frames whose record the word decides, or with a plant only those it does not
  std::vector<int> indices;
  for (size_t i = 0; i < suite.frames.size(); i++)
    if (suite.expected("carrier", i).selected && decided(int(i)) != planted("carrier-swap-undecided"))
      indices.push_back(int(i));
  for (int tap = 0; tap < Env::TAPS; tap++) {
    Feeder& feeder = env.feed(tap, "carrier");
    feeder.indices = indices;
    feeder.gap_low = feeder.gap_high = 8;
    feeder.preamble = tap % 2 ? 1 : 2;
  }
  env.sim.run_for(20 * US);

  // SWAPS UNDER TRAFFIC
  // A window opens just before each SWAP write and closes when the swap has cleared.
  std::vector<std::pair<Time, Time>> windows;
  auto swap_to = [&](const std::string& content, uint32_t services) {
    env.load_bank(content);
    env.expect_value(("shadow bank word 0x007 of " + content).c_str(), env.read(BANK + BANK_SERVICES), services);
    env.wait_swap_spacing();
    Time asked = env.sim.now;
    env.swap(contents[size_t(!env.active_bank)]);
    windows.push_back({asked, env.sim.now});
    env.sim.run_for(20 * US);
  };
  for (int round = 0; round < (env.options.long_run ? 4 : 1); round++) {
    swap_to("carrier", ALL_SERVICES);
    swap_to("carrier_off", 0);
  }
  for (Feeder& feeder : env.feeders) feeder.active = false;
  env.wait_quiet(100 * US, "the taps to fall quiet");
  PrintedQuota quota;
  env.finish();
  quota.renew();

  // BANK AT START
  StartMap map = map_starts(env);
  std::array<BankTally, 2> tally = check_start_banks(env, contents, map);
  for (int tap = 0; tap < Env::TAPS; tap++) check_match_decisions(env, tap, contents, map);

  // Frames decided by the word, by tap and START bank, and those that started at a swap
  std::array<std::array<int, 2>, Env::TAPS> counts{}, near{};
  int id = env.suite_id("carrier");
  for (uint64_t frame_id = 0; frame_id < env.score.frame_count(); frame_id++) {
    const SentFrame& f = env.score.frame_at(frame_id);
    int bank = map.banks[frame_id];
    if (f.suite != id || f.record < 0 || bank < 0 || !decided(f.index)) continue;
    counts[size_t(f.tap)][size_t(bank)]++;
    for (auto [from, to] : windows)
      if (f.sfd + 3 * US >= from && f.sfd <= to) near[size_t(f.tap)][size_t(bank)]++;
  }
  std::array<int, 2> near_all{};
  for (int tap = 0; tap < Env::TAPS; tap++) {
    tblog.info("tap %d: decided frames of bank 0 (%s) %d, %d at a swap; of bank 1 (%s) %d, %d at a swap", tap,
               contents[0].c_str(), counts[tap][0], near[tap][0], contents[1].c_str(), counts[tap][1], near[tap][1]);
    if (!counts[tap][0] || !counts[tap][1])
      tblog.error("tap %d: no recorded frame that word 0x007 decides took bank %d at START", tap,
                  counts[tap][0] ? 1 : 0);
    near_all[0] += near[tap][0];
    near_all[1] += near[tap][1];
  }
  if (!near_all[0] || !near_all[1])
    tblog.error("no recorded frame that word 0x007 decides took bank %d at START while a swap was under way",
                near_all[0] ? 1 : 0);
  for (int bank = 0; bank < 2; bank++)
    if (!tally[bank].recorded) tblog.error("bank %d: no frame that took it at START gave a record", bank);
}

// The edge groups of carrier_edge go out on every tap, first with word 0x007 at zero and
// then at 7: the ARP of each kind, the pseudowire without a control word, the cut inner
// Ethernet headers, nibble 1, a third level and the types refused.
void carrier_review(Env& env) {
  env.bring_up("default");
  const Suite& suite = env.suite("carrier_edge");
  std::vector<int> indices;
  for (const char* group : REVIEW_GROUPS)
    for (int index : group_frames(suite, group)) indices.push_back(index);
  TapReplacement changed;
  if (planted("carrier-review-tap")) {
    changed.tap = 6;
    changed.index = frame_index(suite, "edge_carrier_no_control_word", "nibble0_mpls1");
    changed.frame = flipped(suite.frames[size_t(changed.index)], 40);
  }
  load_and_swap(env, "carrier_off", 0);
  int half = send_on_every_tap(env, "carrier_edge", indices, 0, changed);
  load_and_swap(env, "carrier", ALL_SERVICES);
  send_on_every_tap(env, "carrier_edge", indices, half, changed);
  PrintedQuota quota;
  env.finish();
  quota.renew();

  // EVERY TAP, BOTH BANKS
  const std::array<std::string, 2> contents = {"carrier_off", "carrier"};
  std::array<Records, 2> records = {records_of(env, "carrier_edge", 0, half), records_of(env, "carrier_edge", half)};
  std::array<std::map<int, Digest>, 2> digest;  // tap 0, by index
  int wrong = 0;
  for (int index : indices) {
    const Frame& frame = suite.frames[size_t(index)];
    for (int on = 0; on < 2; on++) {
      auto& taps = records[size_t(on)][index];
      bool selected = suite.expected(contents[size_t(on)], size_t(index)).selected;
      if (taps.size() != (selected ? size_t(Env::TAPS) : 0u)) {
        if (++wrong <= SHOWN)
          tblog.error("%s on bank %s: %zu taps of 8 gave a record, the model %s it", name_of(frame).c_str(),
                      contents[on].c_str(), taps.size(), selected ? "digests" : "does not digest");
        continue;
      }
      if (!selected) continue;
      Digest first = taps.begin()->second, model = modelled(suite, contents[size_t(on)], index);
      for (auto& [tap, mine] : taps)
        if (mine != first && ++wrong <= SHOWN)
          tblog.error("%s on bank %s: tap %d gives %s, tap %d %s", name_of(frame).c_str(), contents[on].c_str(), tap,
                      show(mine).c_str(), taps.begin()->first, show(first).c_str());
      if (first != model && ++wrong <= SHOWN)
        tblog.error("%s on bank %s gives %s, the model %s", name_of(frame).c_str(), contents[on].c_str(),
                    show(first).c_str(), show(model).c_str());
      digest[size_t(on)][index] = first;
    }
    if (digest[0].count(index) && digest[1].count(index)) {
      bool rtl_same = digest[0][index].same_string(digest[1][index]);
      bool model_same = modelled(suite, "carrier_off", index).same_string(modelled(suite, "carrier", index));
      if (rtl_same != model_same && ++wrong <= SHOWN)
        tblog.error("%s: the strings with word 0x007 at zero and at 7 are %s, the model's are %s",
                    name_of(frame).c_str(), rtl_same ? "equal" : "different", model_same ? "equal" : "different");
    }
  }

  // NOT-IP STRINGS FROM THE BYTES SENT
  int shift = planted("carrier-review-start") ? 4 : 0;
  int strings = 0;
  for (const NotIp& row : NOT_IP) {
    int index = frame_index(suite, row.group, row.variant);
    const Frame& frame = suite.frames[size_t(index)];
    for (int on = 0; on < 2; on++) {
      int start = on ? row.on : row.off;
      if (!digest[size_t(on)].count(index)) continue;
      Digest d = digest[size_t(on)][index];
      if (start < 0) {
        if ((d.flags & NO_IP) && ++wrong <= SHOWN)
          tblog.error("%s on bank %s: flags %03x, an IP header should have been accepted", name_of(frame).c_str(),
                      contents[on].c_str(), d.flags);
        continue;
      }
      start += shift;
      size_t frame_end = frame.bytes.size() - 4;
      size_t length = std::min(NOT_IP_BYTES, frame_end - size_t(start));
      uint32_t crc = crc32(frame.bytes.data() + start, length);
      strings++;
      if ((!(d.flags & NO_IP) || d.crc != crc) && ++wrong <= SHOWN)
        tblog.error("%s on bank %s: flags %03x crc %08x, the not-IP string from byte %d gives crc %08x",
                    name_of(frame).c_str(), contents[on].c_str(), d.flags, d.crc, start, crc);
    }
  }

  // ARP AGAINST ITS PLAIN COPY
  int pairs = 0;
  for (const Pair& pair : ARP_PAIRS) {
    int index = frame_index(suite, "edge_carrier_arp", pair.variant);
    int other = frame_index(suite, "edge_carrier_arp", pair.other);
    bool equal = pair.equal != planted("carrier-review-pair");
    if (!digest[1].count(index) || !digest[1].count(other)) continue;
    pairs++;
    if (digest[1][index].same_string(digest[1][other]) != equal && ++wrong <= SHOWN)
      tblog.error("edge_carrier_arp %s on bank carrier gives %s, %s %s, which should be %s", pair.variant,
                  show(digest[1][index]).c_str(), pair.other, show(digest[1][other]).c_str(),
                  equal ? "the same string" : "another string");
  }

  // CUT INNER HEADERS
  int cut = 0;
  for (int index : group_frames(suite, "edge_carrier_cut")) {
    if (!digest[1].count(index)) continue;
    cut++;
    uint32_t flags = digest[1][index].flags;
    if (!(flags & HDR_TRUNC) && ++wrong <= SHOWN)
      tblog.error("%s on bank carrier: flags %03x without HDR_TRUNC", name_of(suite.frames[size_t(index)]).c_str(),
                  flags);
  }

  if (wrong > SHOWN) tblog.error("carrier review: %d errors in all", wrong);
  tblog.info("carrier review: %zu edge cases on 8 taps and 2 banks, %d not-IP strings from the bytes sent, %d ARP"
             " pairs, %d cut inner headers with HDR_TRUNC", indices.size(), strings, pairs, cut);
  if (!strings || pairs != int(std::size(ARP_PAIRS)) || !cut)
    tblog.error("carrier review: a table named cases that gave no record");
}

ScenarioRegistration carrier_groups("carrier", carrier, Set::Short);
ScenarioRegistration carrier_disabled("carrier_off", carrier_off, Set::Short);
ScenarioRegistration carrier_partly("carrier_partial", carrier_partial, Set::Short);
ScenarioRegistration carrier_swapped("carrier_swap", carrier_swap, Set::Short);
ScenarioRegistration carrier_reviewed("carrier_review", carrier_review, Set::Short);

}  // namespace
