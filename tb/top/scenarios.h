#pragma once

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
