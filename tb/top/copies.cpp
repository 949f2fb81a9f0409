#include <algorithm>
#include <map>
#include <set>

#include "copies.h"

Digest recorded(Env& env, const SentFrame& frame) {
  const auto& w = env.score.record_at(size_t(frame.record)).words;
  return {w[0], uint64_t(w[2]) << 32 | w[1], (w[4] >> 14) & 0x3FF};
}

Digest modelled(const Suite& suite, const std::string& content, int index) {
  const Expect& x = suite.expected(content, size_t(index));
  return {x.crc, x.hash, x.flags};
}

std::string show(const Digest& d) {
  char text[64];
  std::snprintf(text, sizeof text, "crc %08x hash %016llx flags %03x", d.crc, (unsigned long long)d.hash, d.flags);
  return text;
}

std::string name_of(const Frame& frame) { return frame.group + " " + frame.variant; }

bool is_edge(const Frame& frame) { return frame.group.rfind("edge_", 0) == 0; }

int frame_index(const Suite& suite, const std::string& group, const std::string& variant) {
  for (size_t i = 0; i < suite.frames.size(); i++)
    if (suite.frames[i].group == group && suite.frames[i].variant == variant) return int(i);
  tblog.fatal("suite %s has no frame %s %s", suite.name.c_str(), group.c_str(), variant.c_str());
}

void check_groups(Env& env, const std::string& name, const std::string& content) {
  struct Group {
    std::set<int> variants, sent, taps;
    std::set<std::pair<uint32_t, uint64_t>> rtl, model;
    int copies = 0;
  };
  const Suite& suite = env.suite(name);
  int id = env.suite_id(name);
  std::map<std::string, Group> groups;
  for (size_t i = 0; i < suite.frames.size(); i++)
    if (!is_edge(suite.frames[i])) groups[suite.frames[i].group].variants.insert(int(i));
  if (groups.empty()) tblog.error("suite %s holds no mutation group", name.c_str());

  uint32_t taps = 0;
  int excluded = 0, unrecorded = 0;
  for (uint64_t frame_id = 0; frame_id < env.score.frame_count(); frame_id++) {
    const SentFrame& f = env.score.frame_at(frame_id);
    if (f.suite != id) continue;
    const Frame& frame = suite.frames[size_t(f.index)];
    auto found = groups.find(frame.group);
    if (found == groups.end()) continue;
    Group& group = found->second;
    group.sent.insert(f.index);
    group.taps.insert(f.tap);
    taps |= 1u << f.tap;

    const Expect& x = suite.expected(content, size_t(f.index));
    if (!x.selected || (x.flags & TOO_DEEP)) {
      excluded++;
      continue;
    }
    group.model.insert({x.crc, x.hash});
    if (f.record < 0) {
      if (++unrecorded <= SHOWN)
        tblog.error("%s %s on tap %d gave no record, and the model digests it", name.c_str(), name_of(frame).c_str(),
                    f.tap);
      continue;
    }
    Digest d = recorded(env, f);
    group.rtl.insert({d.crc, d.hash});
    group.copies++;
  }
  if (unrecorded > SHOWN) tblog.error("%s: %d copies in all gave no record", name.c_str(), unrecorded);

  int copies = 0;
  for (auto& [label, group] : groups) {
    const char* g = label.c_str();
    size_t spread = std::min(group.variants.size(), size_t(Env::TAPS));
    if (group.sent != group.variants || group.taps.size() != spread)
      tblog.error("group %s of %s: %zu of %zu variants sent, on %zu taps", g, name.c_str(), group.sent.size(),
                  group.variants.size(), group.taps.size());
    if (group.copies < 2) {
      tblog.error("group %s of %s, bank %s: %d copies gave a record, too few to compare", g, name.c_str(),
                  content.c_str(), group.copies);
      continue;
    }
    copies += group.copies;
    if (group.rtl.size() > 1)
      tblog.error("group %s of %s, bank %s: the RTL gives %zu different digests for %d mutated copies", g,
                  name.c_str(), content.c_str(), group.rtl.size(), group.copies);
    if (group.model.size() > 1)
      tblog.error("group %s of %s, bank %s: the model gives %zu different digests for %d mutated copies", g,
                  name.c_str(), content.c_str(), group.model.size(), group.copies);
    if (group.rtl.size() == 1 && group.model.size() == 1 && group.rtl != group.model)
      tblog.error("group %s of %s, bank %s: the RTL gives crc %08x hash %016llx, the model crc %08x hash %016llx",
                  g, name.c_str(), content.c_str(), group.rtl.begin()->first,
                  (unsigned long long)group.rtl.begin()->second, group.model.begin()->first,
                  (unsigned long long)group.model.begin()->second);
  }
  if (taps != 0xFF) tblog.error("%s reached taps %02x only", name.c_str(), taps);
  tblog.info("%s on bank %s: %zu groups on taps %02x, %d copies compared, %d left out as TOO_DEEP or not selected",
             name.c_str(), content.c_str(), groups.size(), taps, copies, excluded);
}
