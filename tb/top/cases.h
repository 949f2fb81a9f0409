#pragma once

#include <array>
#include <map>
#include <string>
#include <vector>

#include "common.h"

struct Expect {
  bool selected = false;
  uint32_t crc = 0;
  uint64_t hash = 0;
  uint32_t flags = 0;
  uint32_t length = 0;
  uint32_t string_length = 0;
  uint32_t sampled_taps = 0;  // taps on which a selected frame is sampled out
};

struct Frame {
  std::string group;
  std::string variant;
  std::vector<uint8_t> bytes;  // destination address to FCS
  bool fcs_good = false;
};

struct Suite {
  std::string name;
  std::vector<Frame> frames;
  std::map<std::string, std::vector<Expect>> expect;  // by bank name
  const Expect& expected(const std::string& bank, size_t index) const;
};

struct Bank {
  std::string name;
  std::vector<uint32_t> words;  // BANK_WORDS words, offset 0 first
};

uint32_t crc32(const uint8_t* data, size_t length);
// A copy with bit 0 of one data byte inverted and a good FCS, for planted faults
Frame flipped(const Frame& frame, size_t offset);

// Every loader fails the scenario on a missing file or an unparsed line.
Suite load_suite(const std::string& directory, const std::string& frames_path, const std::string& name,
                 const std::vector<std::string>& banks);
Bank load_bank(const std::string& directory, const std::string& name);
// Lowest rule that hits each frame of a suite on each tap, -1 for none.
using TapRules = std::array<int, 8>;
std::vector<TapRules> load_rules(const std::string& directory, const Suite& suite, const std::string& bank);
