#pragma once

#include <map>

#include "env.h"

enum class Set { Named, Short, Long };  // Short scenarios also run in the long set

struct Scenario {
  const char* name;
  void (*run)(Env& env);
  Set set;
};

const std::vector<Scenario>& scenarios();

// Scenarios in files of their own add themselves with a static ScenarioRegistration.
std::vector<Scenario>& registered_scenarios();

struct ScenarioRegistration {
  ScenarioRegistration(const char* name, void (*run)(Env& env), Set set);
};

// LAUNCHES
// Frames of one launch, by tap and index in the suite, reach the pins together.
using Launch = std::vector<std::pair<int, int>>;
std::vector<Launch> group_launches(const Suite& suite, size_t per_group);
// Sends the launches with frames of the suite replaced by index, and runs until the last
// launch has left. Returns the next launch number.
int send_launches(Env& env, const std::string& suite, const std::vector<Launch>& launches, int first_launch,
                  const std::map<int, Frame>& replaced = {});
int launch_groups(Env& env, const std::string& suite, int first_launch, size_t per_group,
                  const std::map<int, Frame>& replaced = {});

// Minimum and mixed frames on alternate taps, one in twenty with RX_ER
void trace_traffic(Env& env);
