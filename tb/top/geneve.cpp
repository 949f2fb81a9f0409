#include <algorithm>
#include <map>
#include <set>

#include "copies.h"
#include "scenarios.h"

namespace {

constexpr uint16_t BANK = 0x1000, BANK_GENEVE = 0x006;
constexpr uint32_t GENEVE_ENABLE = 1u << 16;

// The GENEVE word must read back from the shadow bank before the swap makes it active.
void load_and_swap(Env& env, const std::string& content) {
  env.load_bank(content);
  uint32_t wanted = env.bank(content).words[BANK_GENEVE];
  if (!(wanted & GENEVE_ENABLE)) tblog.fatal("bank %s has word 0x006 %08x, GENEVE off", content.c_str(), wanted);
  if (planted("geneve-shadow-word")) wanted ^= 1;
  env.expect_value(("shadow bank word 0x006 of " + content).c_str(), env.read(BANK + BANK_GENEVE), wanted);
  env.swap(content);
}

// Last copy of each frame of a suite that was sent
std::map<int, const SentFrame*> last_sent(Env& env, const std::string& name) {
  int id = env.suite_id(name);
  std::map<int, const SentFrame*> sent;
  for (uint64_t frame_id = 0; frame_id < env.score.frame_count(); frame_id++) {
    const SentFrame& f = env.score.frame_at(frame_id);
    if (f.suite == id) sent[f.index] = &f;
  }
  return sent;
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

// BYTE-256 LIMIT
// The largest option length that keeps the inner headers within byte 256 gives a normal
// record, and one option word more gives TOO_DEEP.
struct Limit {
  const char* stack;
  int fits, past;  // option bytes
};
const Limit LIMITS[] = {{"eth_v4_tcp", 152, 156}, {"ip4_tcp", 164, 168}, {"ip6_tcp", 144, 148}};

void check_limits(Env& env, const std::string& content) {
  const Suite& suite = env.suite("geneve");
  std::map<int, const SentFrame*> sent = last_sent(env, "geneve");
  int checked = 0;
  auto check = [&](int index, bool deep) {
    const Frame& frame = suite.frames[size_t(index)];
    const Expect& x = suite.expected(content, size_t(index));
    if (bool(x.flags & TOO_DEEP) != deep)
      tblog.error("%s: the model gives flags %03x, %s TOO_DEEP", name_of(frame).c_str(), x.flags,
                  deep ? "without" : "with");
    auto found = sent.find(index);
    if (found == sent.end() || found->second->record < 0) {
      tblog.error("%s was not sent or gave no record", name_of(frame).c_str());
      return;
    }
    int flags = found->second->record_flags;
    if (bool(flags & TOO_DEEP) != deep)
      tblog.error("%s: the record has flags %03x, %s TOO_DEEP", name_of(frame).c_str(), unsigned(flags),
                  deep ? "without" : "with");
    checked++;
  };

  // STATED LIMITS BEHIND AN OUTER IPV4 HEADER
  int shift = planted("geneve-limit-shift") ? 4 : 0;
  for (const Limit& limit : LIMITS) {
    std::string stack = limit.stack;
    check(frame_index(suite, "edge_geneve_options", stack + "_opt" + std::to_string(limit.fits - shift)), false);
    check(frame_index(suite, "edge_geneve_options", stack + "_opt" + std::to_string(limit.past - shift)), true);
  }

  // LIMIT OF EACH GROUP'S OWN PACKET
  int group_cases = 0;
  for (auto& [index, frame_sent] : sent) {
    const Frame& frame = suite.frames[size_t(index)];
    bool past = frame.group == "edge_geneve_limit";
    bool at = frame.variant.size() > 6 && frame.variant.compare(frame.variant.size() - 6, 6, "_limit") == 0;
    if (!past && !at) continue;
    check(index, past != planted("geneve-limit-group"));
    group_cases++;
  }
  if (!group_cases) tblog.error("no case at the limit of a group's packet was sent");
  tblog.info("byte-256 limit: %d cases checked in the model and the RTL, %d of them at the limit of a group's packet",
             checked, group_cases);
}

// BYTE-256 LIMIT BEHIND OUTER TAGS, LABELS AND IPV6
// The copies of a group stand at the transport limit behind their outer stack and must be
// digested whole. The edges stand one option word past it, at the inner IP limit and one
// word past that, and must be TOO_DEEP. Every case goes out on every tap.
void check_outer_limits(Env& env, const std::string& content) {
  const Suite& suite = env.suite("geneve_outer");
  int id = env.suite_id("geneve_outer");
  std::map<int, uint32_t> taps, deep_taps;  // by index, taps with a record and those with TOO_DEEP
  for (uint64_t frame_id = 0; frame_id < env.score.frame_count(); frame_id++) {
    const SentFrame& f = env.score.frame_at(frame_id);
    if (f.suite != id || f.record < 0) continue;
    taps[f.index] |= 1u << f.tap;
    if (f.record_flags & TOO_DEEP) deep_taps[f.index] |= 1u << f.tap;
  }

  int inside = 0, beyond = 0, wrong = 0;
  std::set<std::string> stacks_inside, stacks_beyond;
  for (size_t i = 0; i < suite.frames.size(); i++) {
    const Frame& frame = suite.frames[i];
    if (frame.variant == "plain") continue;
    bool deep = frame.group == "edge_geneve_outer";
    const Expect& x = suite.expected(content, i);
    if (bool(x.flags & TOO_DEEP) != deep && ++wrong <= SHOWN)
      tblog.error("%s: the model gives flags %03x, %s TOO_DEEP", name_of(frame).c_str(), x.flags,
                  deep ? "without" : "with");
    uint32_t reached = taps[int(i)], flagged = deep_taps[int(i)];
    if (reached != 0xFF) {
      if (++wrong <= SHOWN)
        tblog.error("%s gave a record on taps %02x, not on all eight", name_of(frame).c_str(), reached);
      continue;
    }
    if (flagged != (deep ? 0xFFu : 0u) && ++wrong <= SHOWN)
      tblog.error("%s: the records of taps %02x have TOO_DEEP, %s expected", name_of(frame).c_str(), flagged,
                  deep ? "every tap" : "none");
    // base and outer stack, as in eth_v4_tcp_vlan2_v4
    std::string stack = frame.variant.substr(0, frame.variant.rfind("_opt"));
    if (!deep) stack = frame.group.substr(frame.group.find('_') + 1) + "_" + stack;
    (deep ? stacks_beyond : stacks_inside).insert(stack);
    (deep ? beyond : inside)++;
  }
  if (wrong > SHOWN) tblog.error("geneve_outer: %d cases in all broke the byte-256 limit", wrong);
  if (stacks_inside != stacks_beyond || stacks_inside.empty())
    tblog.error("geneve_outer: %zu stacks reached within the limit and %zu beyond it, not the same ones",
                stacks_inside.size(), stacks_beyond.size());
  tblog.info("byte-256 limit behind outer stacks: %d cases digested whole and %d TOO_DEEP on every tap, %zu inner"
             " and outer stacks", inside, beyond, stacks_inside.size());
}

// SCENARIOS

// Planted faults that leave frames of the geneve suite out of its launches
void plant_launches(const Suite& suite, std::vector<Launch>& launches) {
  auto drop = [&](auto unwanted) {
    for (Launch& launch : launches)
      launch.erase(std::remove_if(launch.begin(), launch.end(), unwanted), launch.end());
  };
  auto frame = [&](const std::pair<int, int>& item) -> const Frame& { return suite.frames[size_t(item.second)]; };
  if (planted("geneve-group-left")) launches.back().pop_back();
  if (planted("geneve-group-few")) {
    bool kept = false;
    drop([&](const std::pair<int, int>& item) {
      if (frame(item).group != "v4_tcp") return false;
      bool unwanted = kept;
      kept = true;
      return unwanted;
    });
  }
  if (planted("geneve-group-taps")) drop([](const std::pair<int, int>& item) { return item.first == 7; });
  if (planted("geneve-frame-unsent"))
    drop([&](const std::pair<int, int>& item) {
      return name_of(frame(item)) == "edge_geneve_options eth_v4_tcp_opt152";
    });
  if (planted("geneve-limit-unsent"))
    drop([&](const std::pair<int, int>& item) {
      const Frame& f = frame(item);
      bool at = f.variant.size() > 6 && f.variant.compare(f.variant.size() - 6, 6, "_limit") == 0;
      return f.group == "edge_geneve_limit" || at;
    });
}

// The geneve suite on all taps, then the cases behind outer stacks each on every tap,
// then the frames whose port the bank gives to both tunnels.
void geneve(Env& env) {
  env.bring_up("default");
  load_and_swap(env, "geneve");
  const Suite& suite = env.suite("geneve");
  std::map<int, Frame> replaced;
  if (planted("geneve-inner-byte")) {
    int index = frame_index(suite, "v4_tcp", "geneve4_eth");
    replaced.emplace(index, flipped(suite.frames[size_t(index)], suite.frames[size_t(index)].bytes.size() - 5));
  }
  // The same inner byte changed in every copy of a group still gives one digest, but not the model's.
  if (planted("geneve-group-model"))
    for (size_t i = 0; i < suite.frames.size(); i++)
      if (suite.frames[i].group == "v4_tcp")
        replaced.emplace(int(i), flipped(suite.frames[i], suite.frames[i].bytes.size() - 5));
  std::vector<Launch> launches = group_launches(suite, 1000);
  plant_launches(suite, launches);
  int next = send_launches(env, "geneve", launches, 0, replaced);

  // OUTER STACKS
  const Suite& outer = env.suite("geneve_outer");
  std::vector<int> every(outer.frames.size());
  for (size_t i = 0; i < every.size(); i++) every[i] = int(i);
  TapReplacement past;
  if (planted("geneve-outer-past")) {
    past.tap = 2;
    past.index = frame_index(outer, "outer_ip4_tcp", "v6_opt144");
    past.frame = outer.frames[size_t(frame_index(outer, "edge_geneve_outer", "ip4_tcp_v6_opt148"))];
  }
  next = send_on_every_tap(env, "geneve_outer", every, next, past);

  load_and_swap(env, "geneve_shared");
  launch_groups(env, "geneve_shared", next, 1000);
  env.finish();
  check_groups(env, "geneve", "geneve");
  check_groups(env, "geneve_outer", "geneve");
  check_limits(env, "geneve");
  check_outer_limits(env, "geneve");
}

// GENEVE frames on a bank with word 0x006 at zero give the records of release 1.0, and
// the same frames on the GENEVE bank differ exactly where the model says they do.
void geneve_off(Env& env) {
  env.bring_up("default");
  uint32_t word = env.bank("default").words[BANK_GENEVE];
  if (word) tblog.fatal("the default bank has word 0x006 %08x, not zero", word);
  int half = launch_groups(env, "geneve", 0, 1000);
  if (planted("geneve-off-word")) {
    env.load_bank("default");
    env.swap("default");
  } else {
    load_and_swap(env, "geneve");
  }
  launch_groups(env, "geneve", half, 1000);
  env.finish();

  // RECORDS BY HALF
  const Suite& suite = env.suite("geneve");
  int id = env.suite_id("geneve");
  std::map<int, Digest> off, on;
  for (uint64_t frame_id = 0; frame_id < env.score.frame_count(); frame_id++) {
    const SentFrame& f = env.score.frame_at(frame_id);
    if (f.suite == id && f.record >= 0) (f.launch < half ? off : on)[f.index] = recorded(env, f);
  }

  // AGAINST RELEASE 1.0 AND EACH OTHER
  const std::string old_model = planted("geneve-off-model") ? "geneve" : "default";
  int compared = 0, differing = 0, unrecorded = 0, unlike_old = 0, unlike_model = 0;
  for (size_t i = 0; i < suite.frames.size(); i++) {
    int index = int(i);
    const Frame& frame = suite.frames[i];
    if (!off.count(index) || !on.count(index)) {
      if (++unrecorded <= SHOWN)
        tblog.error("frame %s gave no record with GENEVE %s", name_of(frame).c_str(), off.count(index) ? "on" : "off");
      continue;
    }
    Digest old = modelled(suite, old_model, index);
    if (off[index] != old && ++unlike_old <= SHOWN)
      tblog.error("frame %s with word 0x006 at zero gives %s, the model with bank %s %s", name_of(frame).c_str(),
                  show(off[index]).c_str(), old_model.c_str(), show(old).c_str());
    bool model_same = modelled(suite, "default", index) ==
                      modelled(suite, planted("geneve-off-same") ? "default" : "geneve", index);
    bool rtl_same = off[index] == on[index];
    compared++;
    differing += !rtl_same;
    if (rtl_same != model_same && ++unlike_model <= SHOWN)
      tblog.error("frame %s: the records with GENEVE off and on are %s (%s, %s), the model's are %s",
                  name_of(frame).c_str(), rtl_same ? "equal" : "different", show(off[index]).c_str(),
                  show(on[index]).c_str(), model_same ? "equal" : "different");
  }
  if (unrecorded > SHOWN) tblog.error("geneve suite: %d frames in all gave no record in one half", unrecorded);
  if (unlike_old > SHOWN)
    tblog.error("geneve suite: %d records in all with word 0x006 at zero differ from the model", unlike_old);
  if (unlike_model > SHOWN)
    tblog.error("geneve suite: %d frames in all differ from the model between GENEVE off and on", unlike_model);
  tblog.info("geneve suite: %d frames compared with GENEVE off and on, %d records differ", compared, differing);
  if (!differing) tblog.error("no frame gives a different record with GENEVE on, so the word was not seen");
}

// Tap 5 is down with its engine gated while the GENEVE bank is swapped in. Once it is
// up, its records of the geneve suite must be those of the other taps and of the model.
void geneve_gated(Env& env) {
  const int down = 5;
  const uint32_t others = 0xFF & ~(1u << down);
  env.bring_up("default", planted("geneve-gated-status") ? 0xFF : others);
  env.score.expect_link_down(down, 0, 1);
  for (int tap = 0; tap < Env::TAPS; tap++)
    if (tap != down) env.feed(tap, "tb_min");
  env.sim.run_for(10 * US);

  // SWAP WITH THE ENGINE GATED
  auto gated = [&](const char* when) {
    uint32_t status = env.status();
    if ((status >> (24 + down) & 1) || (status >> (8 + down) & 1))
      tblog.error("STATUS %08x %s: tap %d is not down with its engine gated", status, when, down);
  };
  gated("before the swap");
  load_and_swap(env, "geneve");
  gated("after the swap");
  for (Feeder& f : env.feeders) f.active = false;
  env.wait_quiet(100 * US, "the taps to fall quiet");

  // TAP UP
  env.phys[down]->keep_down(false);
  Time up = env.wait_link(down, 1 * MS);
  uint32_t status = env.status();
  if (!(status >> (24 + down) & 1)) tblog.error("STATUS %08x: tap %d is up and its engine still gated", status, down);
  tblog.info("tap %d up at %.3f us", down, to_us(up));

  // EVERY FRAME ON EVERY TAP
  const Suite& suite = env.suite("geneve");
  int id = env.suite_id("geneve");
  std::vector<int> indices;
  for (size_t i = 0; i < suite.frames.size(); i++)
    if (!planted("geneve-gated-undecided") || modelled(suite, "default", int(i)) == modelled(suite, "geneve", int(i)))
      indices.push_back(int(i));
  TapReplacement changed;
  if (planted("geneve-gated-neighbour")) {
    changed.tap = down;
    changed.index = frame_index(suite, "v4_tcp", "geneve4_eth");
    const Frame& original = suite.frames[size_t(changed.index)];
    changed.frame = flipped(original, original.bytes.size() - 5);
  }
  send_on_every_tap(env, "geneve", indices, 0, changed);
  env.finish();

  // TAP 5 AGAINST THE MODEL AND ITS NEIGHBOURS
  std::map<int, std::map<int, Digest>> records;  // by index, then tap
  for (uint64_t frame_id = 0; frame_id < env.score.frame_count(); frame_id++) {
    const SentFrame& f = env.score.frame_at(frame_id);
    if (f.suite == id && f.record >= 0) records[f.index][f.tap] = recorded(env, f);
  }
  const std::string content = planted("geneve-gated-off") ? "default" : "geneve";
  int wrong = 0, differ = 0, decided = 0;
  for (int index : indices) {
    const Frame& frame = suite.frames[size_t(index)];
    auto& taps = records[index];
    if (taps.size() != size_t(Env::TAPS))
      tblog.error("frame %s: %zu taps of 8 gave a record", name_of(frame).c_str(), taps.size());
    if (!taps.count(down)) continue;
    Digest mine = taps[down], model = modelled(suite, content, index);
    if (mine != model && ++wrong <= SHOWN)
      tblog.error("tap %d: frame %s gives %s, the model with bank %s %s", down, name_of(frame).c_str(),
                  show(mine).c_str(), content.c_str(), show(model).c_str());
    for (auto& [tap, other] : taps)
      if (tap != down && other != mine && ++differ <= SHOWN)
        tblog.error("frame %s: tap %d gives %s, tap %d %s", name_of(frame).c_str(), down, show(mine).c_str(), tap,
                    show(other).c_str());
    decided += modelled(suite, "default", index) != modelled(suite, "geneve", index);
  }
  if (wrong > SHOWN) tblog.error("tap %d: %d records in all differ from the model", down, wrong);
  if (differ > SHOWN) tblog.error("tap %d: %d records in all differ from those of other taps", down, differ);
  tblog.info("tap %d: %zu frames compared with the model and seven taps, %d of them digested differently with"
             " GENEVE off", down, indices.size(), decided);
  if (!decided) tblog.error("no frame that tap %d digested depends on the GENEVE word, so the check shows nothing",
                            down);
}

ScenarioRegistration geneve_groups("geneve", geneve, Set::Short);
ScenarioRegistration geneve_disabled("geneve_off", geneve_off, Set::Short);
ScenarioRegistration geneve_while_gated("geneve_gated", geneve_gated, Set::Short);

}  // namespace
