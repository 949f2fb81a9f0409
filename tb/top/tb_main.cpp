#include <chrono>
#include <cstring>
#include <sstream>

#include "scenarios.h"

namespace {

void usage() {
  std::printf("usage: Vipd_top [--scenario a,b,...|short|long] [--long] [--seed N] [--data DIR] [--cases DIR]\n"
              "                [--coverage FILE] [--functional DIR] [--sdram-delay PS] [--plant FAULT] [--verbose]\n"
              "                [--list]\n");
}

std::vector<std::string> split(const std::string& text) {
  std::vector<std::string> parts;
  std::stringstream in(text);
  std::string part;
  while (std::getline(in, part, ','))
    if (!part.empty()) parts.push_back(part);
  return parts;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  std::string selection = "short";
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        std::printf("ERROR %s needs a value\n", arg.c_str());
        std::exit(2);
      }
      return argv[++i];
    };
    if (arg == "--scenario") selection = value();
    else if (arg == "--long") options.long_run = true;
    else if (arg == "--seed") options.seed = std::strtoull(value().c_str(), nullptr, 0);
    else if (arg == "--data") options.data = value();
    else if (arg == "--cases") options.cases = value();
    else if (arg == "--coverage") options.coverage = value();
    else if (arg == "--functional") options.functional = value();
    else if (arg == "--sdram-delay") options.sdram_delay = std::strtoull(value().c_str(), nullptr, 0);
    else if (arg == "--plant") {
      tb_plant = value();
      if (!known_plant(tb_plant)) {
        std::printf("ERROR unknown planted fault %s\n", tb_plant.c_str());
        return 2;
      }
    }
    else if (arg == "--verbose") tblog.verbose = true;
    else if (arg == "--list") {
      for (const Scenario& s : scenarios())
        std::printf("%s %s\n", s.name, s.set == Set::Short ? "short" : s.set == Set::Long ? "long" : "named");
      return 0;
    } else if (arg.rfind("+verilator", 0) == 0) {
      continue;
    } else {
      usage();
      std::printf("ERROR unknown argument %s\n", arg.c_str());
      return 2;
    }
  }

  std::vector<const Scenario*> chosen;
  for (const std::string& name : split(selection)) {
    bool found = false;
    for (const Scenario& s : scenarios()) {
      bool in_set = (name == "short" && s.set == Set::Short) || (name == "long" && s.set != Set::Named);
      if (name == s.name || in_set) {
        chosen.push_back(&s);
        found = true;
      }
    }
    if (!found) {
      std::printf("ERROR unknown scenario %s\n", name.c_str());
      std::printf("0 passed, 1 failed\n");
      return 1;
    }
  }

  int passed = 0, failed = 0;
  for (const Scenario* scenario : chosen) {
    tblog.errors = 0;
    tblog.now = 0;
    auto start = std::chrono::steady_clock::now();
    uint64_t evaluations = 0;
    Time simulated = 0;
    std::printf("==== %s (seed %llu%s%s%s)\n", scenario->name, (unsigned long long)options.seed,
                options.long_run ? ", long" : "", tb_plant.empty() ? "" : ", planted fault ", tb_plant.c_str());
    try {
      Options run_options = options;
      if (!options.coverage.empty()) run_options.coverage = options.coverage + "." + scenario->name + ".dat";
      Env env(run_options);
      try {
        scenario->run(env);
      } catch (const Abort&) {
      }
      if (!options.functional.empty())
        env.write_functional(options.functional + "/" + scenario->name + ".functional", scenario->name, tblog.errors);
      evaluations = env.sim.evaluations;
      simulated = env.sim.now;
    } catch (const Abort&) {
    } catch (const std::exception& e) {
      tblog.error("exception: %s", e.what());
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    bool pass = tblog.errors == 0;
    (pass ? passed : failed)++;
    std::printf("%s %s: %d errors, %.1f us simulated, %llu evaluations, %.1f s\n", pass ? "PASS" : "FAIL",
                scenario->name, tblog.errors, to_us(simulated), (unsigned long long)evaluations, seconds);
    std::fflush(stdout);
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed || chosen.empty() ? 1 : 0;
}
