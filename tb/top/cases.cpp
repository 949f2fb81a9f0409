#include "cases.h"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <sstream>

namespace {

uint32_t crc_table[256];

struct TableInit {
  TableInit() {
    for (uint32_t i = 0; i < 256; i++) {
      uint32_t c = i;
      for (int k = 0; k < 8; k++) c = c & 1 ? 0xEDB88320u ^ (c >> 1) : c >> 1;
      crc_table[i] = c;
    }
  }
} table_init;

bool hex_bytes(const std::string& text, std::vector<uint8_t>& out) {
  if (text.size() % 2) return false;
  out.clear();
  for (size_t i = 0; i < text.size(); i += 2) {
    char* end = nullptr;
    std::string pair = text.substr(i, 2);
    unsigned long v = std::strtoul(pair.c_str(), &end, 16);
    if (*end) return false;
    out.push_back(uint8_t(v));
  }
  return true;
}

bool hex_value(const std::string& text, size_t digits, uint64_t& out) {
  if (text.size() != digits) return false;
  char* end = nullptr;
  out = std::strtoull(text.c_str(), &end, 16);
  return *end == 0;
}

// names as the model writes them
bool valid_name(const std::string& text) {
  if (text.empty()) return false;
  for (char c : text)
    if (!std::isalnum(static_cast<unsigned char>(c)) && c != '_' && c != '-' && c != '.') return false;
  return true;
}

bool decimal(const std::string& text, uint64_t& out) {
  if (text.empty()) return false;
  char* end = nullptr;
  out = std::strtoull(text.c_str(), &end, 10);
  return *end == 0;
}

// Blank lines and lines starting with # are skipped.
bool content_line(const std::string& line) {
  size_t first = line.find_first_not_of(" \t\r");
  return first != std::string::npos && line[first] != '#';
}

std::ifstream open(const std::string& path) {
  std::ifstream in(path);
  if (!in) tblog.fatal("cannot open %s", path.c_str());
  return in;
}

// Hands the fields and the line number of every content line to read.
template <typename Read>
void read_lines(const std::string& path, Read read) {
  std::ifstream in = open(path);
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    number++;
    if (!content_line(line)) continue;
    std::istringstream fields(line);
    read(fields, number);
  }
}

}  // namespace

uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t c = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) c = crc_table[(c ^ data[i]) & 0xFF] ^ (c >> 8);
  return c ^ 0xFFFFFFFFu;
}

Frame flipped(const Frame& frame, size_t offset) {
  Frame copy = frame;
  size_t n = copy.bytes.size() - 4;
  if (offset >= n) tblog.fatal("byte %zu lies outside the %zu data bytes of %s %s", offset, n, frame.group.c_str(),
                               frame.variant.c_str());
  copy.bytes[offset] ^= 0x01;
  uint32_t fcs = crc32(copy.bytes.data(), n);
  for (int i = 0; i < 4; i++) copy.bytes[n + size_t(i)] = uint8_t(fcs >> (8 * i));
  return copy;
}

const Expect& Suite::expected(const std::string& bank, size_t index) const {
  auto it = expect.find(bank);
  if (it == expect.end()) tblog.fatal("suite %s has no expected results for bank %s", name.c_str(), bank.c_str());
  return it->second.at(index);
}

Suite load_suite(const std::string& directory, const std::string& frames_path, const std::string& name,
                 const std::vector<std::string>& banks) {
  Suite suite;
  suite.name = name;

  // FRAMES
  read_lines(frames_path, [&](std::istringstream& fields, int number) {
    std::string tag, group, variant, hex, extra;
    fields >> tag >> group >> variant >> hex;
    Frame frame;
    if (tag != "F" || !valid_name(group) || !valid_name(variant) || !hex_bytes(hex, frame.bytes) ||
        (fields >> extra) || frame.bytes.size() < 4)
      tblog.fatal("%s:%d: unparsed frame line", frames_path.c_str(), number);
    frame.group = group;
    frame.variant = variant;
    size_t n = frame.bytes.size() - 4;
    uint32_t fcs = uint32_t(frame.bytes[n]) | uint32_t(frame.bytes[n + 1]) << 8 |
                   uint32_t(frame.bytes[n + 2]) << 16 | uint32_t(frame.bytes[n + 3]) << 24;
    frame.fcs_good = crc32(frame.bytes.data(), n) == fcs;
    suite.frames.push_back(std::move(frame));
  });
  if (suite.frames.empty()) tblog.fatal("%s holds no frames", frames_path.c_str());

  // EXPECTED RESULTS
  // Banks added after release 1.0 are named only in banks.txt of the data folder.
  std::string list_path = directory + "/banks.txt";
  std::vector<std::string> listed;
  read_lines(list_path, [&](std::istringstream& fields, int number) {
    std::string bank, extra;
    fields >> bank;
    if (!valid_name(bank) || (fields >> extra)) tblog.fatal("%s:%d: unparsed bank name", list_path.c_str(), number);
    listed.push_back(bank);
  });
  std::vector<std::string> all_banks = banks;
  for (const std::string& bank : banks)
    if (std::find(listed.begin(), listed.end(), bank) == listed.end())
      tblog.fatal("%s does not list bank %s", list_path.c_str(), bank.c_str());
  for (const std::string& bank : listed)
    if (std::find(all_banks.begin(), all_banks.end(), bank) == all_banks.end()) all_banks.push_back(bank);
  for (const std::string& bank : all_banks) {
    std::string path = directory + "/" + name + "." + bank + ".expect";
    std::vector<Expect>& list = suite.expect[bank];
    read_lines(path, [&](std::istringstream& fields, int number) {
      std::string tag, group, variant, selected, crc, hash, flags, length, string_length, extra;
      fields >> tag >> group >> variant >> selected >> crc >> hash >> flags >> length >> string_length;
      uint64_t s, c, h, f, l, sl;
      if (tag != "E" || !valid_name(group) || !valid_name(variant) || !decimal(selected, s) || s > 1 ||
          !hex_value(crc, 8, c) || !hex_value(hash, 16, h) || !hex_value(flags, 3, f) || !decimal(length, l) ||
          !decimal(string_length, sl) || (fields >> extra))
        tblog.fatal("%s:%d: unparsed expect line", path.c_str(), number);
      size_t index = list.size();
      if (index >= suite.frames.size())
        tblog.fatal("%s:%d: more expect lines than frames", path.c_str(), number);
      const Frame& frame = suite.frames[index];
      if (group != frame.group || variant != frame.variant)
        tblog.fatal("%s:%d: expect line for %s %s, frame is %s %s", path.c_str(), number, group.c_str(),
                    variant.c_str(), frame.group.c_str(), frame.variant.c_str());
      Expect e;
      e.selected = s;
      e.crc = uint32_t(c);
      e.hash = h;
      e.flags = uint32_t(f);
      e.length = uint32_t(l);
      e.string_length = uint32_t(sl);
      list.push_back(e);
    });
    if (list.size() != suite.frames.size())
      tblog.fatal("%s has %zu lines for %zu frames", path.c_str(), list.size(), suite.frames.size());
  }
  return suite;
}

Bank load_bank(const std::string& directory, const std::string& name) {
  Bank bank;
  bank.name = name;
  std::string path = directory + "/" + name + ".bank";
  read_lines(path, [&](std::istringstream& fields, int number) {
    std::string word, extra;
    fields >> word;
    uint64_t value;
    if (!hex_value(word, 8, value) || (fields >> extra)) tblog.fatal("%s:%d: unparsed bank line", path.c_str(), number);
    bank.words.push_back(uint32_t(value));
  });
  if (bank.words.size() != 1024) tblog.fatal("%s holds %zu words, not 1024", path.c_str(), bank.words.size());
  return bank;
}

std::vector<TapRules> load_rules(const std::string& directory, const Suite& suite, const std::string& bank) {
  std::string path = directory + "/" + suite.name + "." + bank + ".rules";
  std::vector<TapRules> rules;
  read_lines(path, [&](std::istringstream& fields, int number) {
    std::string tag, group, variant, extra;
    fields >> tag >> group >> variant;
    TapRules lowest;
    bool parsed = tag == "R" && valid_name(group) && valid_name(variant);
    for (int& value : lowest) {
      std::string rule;
      fields >> rule;
      char* end = nullptr;
      long rule_number = std::strtol(rule.c_str(), &end, 10);
      parsed = parsed && !rule.empty() && !*end && rule_number >= -1 && rule_number <= 15;
      value = int(rule_number);
    }
    if (!parsed || (fields >> extra)) tblog.fatal("%s:%d: unparsed rules line", path.c_str(), number);
    size_t index = rules.size();
    if (index >= suite.frames.size() || suite.frames[index].group != group || suite.frames[index].variant != variant)
      tblog.fatal("%s:%d: rules line for %s %s does not follow the frames file", path.c_str(), number, group.c_str(),
                  variant.c_str());
    rules.push_back(lowest);
  });
  if (rules.size() != suite.frames.size())
    tblog.fatal("%s has %zu lines for %zu frames", path.c_str(), rules.size(), suite.frames.size());
  return rules;
}
