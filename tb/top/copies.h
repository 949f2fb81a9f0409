#pragma once

#include <string>

#include "env.h"

// The TOO_DEEP flag of a record, and how many errors of one kind a check prints before
// it gives a total.
inline constexpr uint32_t TOO_DEEP = 1u << 5;
inline constexpr int SHOWN = 5;

// DIGESTS OF MUTATED COPIES
// The digest and flags of a record, as the RTL gave them or as the model expects them.
struct Digest {
  uint32_t crc = 0;
  uint64_t hash = 0;
  uint32_t flags = 0;
  bool operator==(const Digest& other) const {
    return crc == other.crc && hash == other.hash && flags == other.flags;
  }
  bool operator!=(const Digest& other) const { return !(*this == other); }
  bool same_string(const Digest& other) const { return crc == other.crc && hash == other.hash; }
};

Digest recorded(Env& env, const SentFrame& frame);
Digest modelled(const Suite& suite, const std::string& content, int index);
std::string show(const Digest& d);
std::string name_of(const Frame& frame);
bool is_edge(const Frame& frame);
int frame_index(const Suite& suite, const std::string& group, const std::string& variant);

// Every variant of every group of a suite goes out once, the variants of a group each on
// its own tap. Within a group the copies that the model digests without TOO_DEEP give one
// digest, the model's. Edge groups hold cases that differ on purpose.
void check_groups(Env& env, const std::string& name, const std::string& content);
