#include "scenarios.h"

#include <algorithm>
#include <array>
#include <map>

// LAUNCHES
// Up to eight variants of a group reach the pins together, one on each tap, and the taps
// turn from one group to the next.
std::vector<Launch> group_launches(const Suite& suite, size_t per_group) {
  std::map<std::string, std::vector<int>> groups;
  for (size_t i = 0; i < suite.frames.size(); i++) groups[suite.frames[i].group].push_back(int(i));
  std::vector<Launch> launches;
  size_t rotation = 0;
  for (auto& [group, variants] : groups) {
    rotation++;
    for (size_t first = 0; first < variants.size() && first < per_group; first += Env::TAPS) {
      Launch launch;
      for (size_t v = first; v < variants.size() && v < first + Env::TAPS; v++)
        launch.push_back({int((rotation + v) % Env::TAPS), variants[v]});
      launches.push_back(launch);
    }
  }
  return launches;
}

int send_launches(Env& env, const std::string& name, const std::vector<Launch>& launches, int first_launch,
                  const std::map<int, Frame>& replaced) {
  const Suite& suite = env.suite(name);
  int suite_id = env.suite_id(name);
  Time start = env.sim.now + 2 * US;
  int number = first_launch;
  for (const Launch& launch : launches) {
    size_t longest = 0;
    for (auto [tap, index] : launch) {
      auto found = replaced.find(index);
      const Frame& frame = found == replaced.end() ? suite.frames[size_t(index)] : found->second;
      longest = std::max(longest, frame.bytes.size());
      TxFrame tx;
      tx.frame = &frame;
      tx.suite = suite_id;
      tx.index = index;
      tx.not_before = start;
      tx.launch = number;
      env.phys[size_t(tap)]->queue.push_back(tx);
    }
    start += Time((longest + 8 + 24) * 8 * 1.001 * NS) + 100 * NS;
    number++;
  }
  env.sim.run_until([&] { return env.sim.now > start; }, start - env.sim.now + 10 * US, "the launches");
  return number;
}

int launch_groups(Env& env, const std::string& name, int first_launch, size_t per_group,
                  const std::map<int, Frame>& replaced) {
  return send_launches(env, name, group_launches(env.suite(name), per_group), first_launch, replaced);
}

void trace_traffic(Env& env) {
  for (int tap = 0; tap < Env::TAPS; tap++) {
    Feeder& f = env.feed(tap, tap % 2 ? "tb_min" : "tb_mix");
    f.error_chance = 0.05;
    f.gap_low = 12;
    f.gap_high = 40;
  }
}

namespace {

constexpr uint16_t SWAP = 0x0002, STATUS_CLEAR = 0x0004, TIMEBASE_INTERVAL = 0x0005, DROP_RESUME = 0x0006,
                   BANK = 0x1000;

Time scaled(const Env& env, Time t) { return env.options.long_run ? 8 * t : t; }

void mix_traffic(Env& env, uint32_t taps, double error_chance) {
  for (int tap = 0; tap < Env::TAPS; tap++) {
    if (!((taps >> tap) & 1)) continue;
    Feeder& f = env.feed(tap, tap % 2 ? "tb_mix" : "tb_min");
    f.error_chance = error_chance;
    f.gap_low = 12;
    f.gap_high = 40;
  }
}

void check_core_status(uint32_t status) {
  if (status & 0x0E) tblog.error("STATUS %08x after a core reset: bank valid, swap pending or shadow loaded", status);
}

// A core reset holds every tap until its clock monitor has seen one good window, so
// frames on the wire until the link is back are not received.
void after_core_reset(Env& env, const Env::ResetAccess& reset) {
  env.score.core_reset(reset.sent, reset.confirmed);
  check_core_status(reset.status);
  for (int tap = 0; tap < Env::TAPS; tap++) {
    Time up = env.wait_link(tap, 500 * US);
    env.score.window(tap, reset.sent, up + 2 * US, LOST, Cause::CoreReset);
  }
}

void set_registers(Env& env) {
  env.write(DROP_RESUME, 700);
  env.write(TIMEBASE_INTERVAL, 2048);
  env.score.timebase_interval(2048, env.wait_taken());
  env.expect_value("DROP_RESUME", env.read(DROP_RESUME), 700);
}

// SCENARIOS

void smoke(Env& env) {
  env.bring_up("default");
  env.feed_all("tb_min");
  for (auto& f : env.feeders) f.gap_high = 200;
  env.sim.run_for(20 * US);
  env.finish();
}

// MUTATED COPIES ON DIFFERENT TAPS
void mutations(Env& env) {
  env.bring_up("default");
  // The short run takes one launch of eight variants from every group.
  size_t per_group = env.options.long_run ? 1000 : Env::TAPS;
  auto launch_all = [&](const std::string& name, int first_launch) {
    return launch_groups(env, name, first_launch, per_group);
  };

  // SUITES AND THEIR BANKS
  // The stacks suite reaches the header stacks that the mutation groups of the short run
  // leave out, and vxlan8472 needs the bank with that VXLAN port.
  int launches = launch_all("mutations", 0);
  launches = launch_all("stacks", launches);
  env.load_bank("vxlan");
  env.swap("vxlan");
  launches = launch_all("vxlan8472", launches);
  if (env.options.long_run) {
    env.load_bank("wide");
    env.swap("wide");
    launches = launch_all("mutations", launches);
    launch_all("stacks", launches);
  }
  env.finish();
}

// EDGE CASES WITH P = 64, THEN 256
void edge(Env& env) {
  env.bring_up("default");
  const Suite& suite = env.suite("edge");
  int id = env.suite_id("edge");
  auto send_all = [&] {
    for (size_t i = 0; i < suite.frames.size(); i++) {
      TxFrame tx;
      tx.frame = &suite.frames[i];
      tx.suite = id;
      tx.index = int(i);
      env.phys[i % Env::TAPS]->queue.push_back(tx);
    }
    env.wait_quiet(5 * MS, "the edge frames");
  };
  send_all();
  env.load_bank("wide");
  env.swap("wide");
  send_all();
  env.finish();
}

// SHORT SUITE
// The suite holds the short mutation groups and edge cases of the model, each group
// launched across the taps, with a 1,522-byte frame and two runts among the edges.
void short_suite(Env& env) {
  env.bring_up("default");
  std::map<int, Frame> replaced;
  if (planted("short-payload")) {
    const Suite& suite = env.suite("short");
    replaced.emplace(0, flipped(suite.frames[0], suite.frames[0].bytes.size() - 5));
  }
  int launches = launch_groups(env, "short", 0, 1000, replaced);
  env.load_bank("wide");
  env.swap("wide");
  launch_groups(env, "short", launches, 1000);
  env.finish();
}

// SHORT MIX
void short_mix(Env& env) {
  env.bring_up("default");
  for (auto& phy : env.phys) phy->clock.set_drift(100, 4.0);
  env.bridge.txe_stall = 0.02;
  env.bridge.rxf_stall = 0.05;
  env.bridge.stall_cycles = 40;
  env.write(TIMEBASE_INTERVAL, 4096);
  env.score.timebase_interval(4096, env.wait_taken());
  mix_traffic(env, 0xFF, 0.03);
  env.feed(6, "tb_runt");
  env.sim.run_for(scaled(env, 60 * US));

  std::vector<uint32_t> early = env.read_block(0x0100, 16);
  env.queue_read(0x0010, 2);
  env.sim.run_for(scaled(env, 40 * US));
  std::vector<uint32_t> later = env.read_block(0x0100, 16);
  for (int c = 0; c < 12; c++)
    if (c != 2 && later[c] < early[c]) tblog.error("tap 0 counter %d went back from %u to %u", c, early[c], later[c]);

  auto reset = env.reset_with_access(1, true);
  after_core_reset(env, reset);
  env.load_bank("alt");
  env.swap("alt");
  env.wait_answer(env.queue_read(0x0010, 2));
  env.sim.run_for(scaled(env, 80 * US));
  env.finish();
}

// ONE DOMAIN RESET IN MID-TRAFFIC
void reset_domain(Env& env, const char* domain) {
  env.bring_up("default");
  env.bridge.txe_stall = 0.01;
  env.bridge.rxf_stall = 0.01;
  set_registers(env);
  mix_traffic(env, 0xFF, 0.01);
  env.sim.run_for(scaled(env, 50 * US));
  std::string name = domain;

  if (name == "core") {
    auto reset = env.reset_with_access(1, true);
    after_core_reset(env, reset);
    env.load_bank("default");
    env.swap("default");
  } else if (name == "time") {
    env.reset_with_access(2, false);
    for (int i = 0; i < 4; i++) {
      env.wait_answer(env.queue_read(0x0010, 2));
      env.sim.run_for(5 * US);
    }
  } else if (name == "bridge") {
    env.host.allow_loss(true);
    auto reset = env.reset_with_access(4, false);
    env.score.bridge_reset(reset.sent, reset.confirmed);
  } else {
    const int tap = 3;
    auto reset = env.reset_with_access(1u << (8 + tap), false);
    Time up = env.wait_link(tap, 500 * US);
    env.score.window(tap, reset.sent - 13 * US, up + 2 * US, LOST | ABORTED, Cause::TapReset);
    tblog.info("tap %d back %.3f us after its reset", tap, to_us(up - reset.sent));
  }
  env.sim.run_for(scaled(env, 80 * US));
  env.finish();
}

// CLOCK STOP AND LINK DROP
void clock_stop(Env& env) {
  env.bring_up("default");
  mix_traffic(env, 0xFF, 0);
  for (int tap : {2, 5, 6}) {
    Feeder& f = env.feed(tap, "tb_mix");
    f.indices.erase(std::remove_if(f.indices.begin(), f.indices.end(),
                                   [&](int i) {
                                     const Frame& frame = f.frames->frames[i];
                                     return frame.bytes.size() < 800 || !frame.fcs_good;
                                   }),
                    f.indices.end());
    if (f.indices.empty()) tblog.fatal("tb_mix has no long frames");
  }
  env.sim.run_for(20 * US);

  Phy& stopped = *env.phys[2];
  stopped.stop_clock(env.sim.now, 700, 30 * US);
  env.sim.run_until([&] { return stopped.stop_done(); }, 100 * US, "the clock stop");
  env.sim.run_until([&] { return stopped.clock_running(); }, 100 * US, "the clock to return");
  Time up = env.wait_link(2, 1 * MS);
  env.score.window(2, stopped.stop_time(), up + 2 * US, LOST, Cause::LinkLoss);
  env.score.expect_link_down(2, 1, 1);
  tblog.info("tap 2 stopped at %.3f us, clock back at %.3f us, link up at %.3f us", to_us(stopped.stop_time()),
             to_us(stopped.restart_time()), to_us(up));

  Phy& dropped = *env.phys[5];
  dropped.drop_link(env.sim.now, 300, 10 * US);
  Phy& quiet = *env.phys[6];
  quiet.drop_link(env.sim.now, 400, 10 * US, false);
  env.sim.run_until([&] { return dropped.drop_done() && quiet.drop_done(); }, 100 * US, "the link drops");
  env.sim.run_for(scaled(env, 60 * US));
  env.finish();
}

// SPEED CHANGE
void speed_change(Env& env) {
  env.bring_up("default");
  mix_traffic(env, 0xFF, 0);
  env.feed(3, "tb_min");  // short frames, so that gaps come often at 100 Mb/s
  env.sim.run_for(20 * US);
  Phy& phy = *env.phys[3];
  phy.set_speed(false, env.sim.now);
  env.sim.run_until([&] { return phy.speed_done(); }, 100 * US, "the switch to 25 MHz");
  Time slow = phy.speed_time();
  Time deadline = slow + 100 * US;
  while ((env.status() >> 11) & 1) {
    if (env.sim.now > deadline) tblog.fatal("tap 3 still shows link up 100 us after RXC went to 25 MHz");
    env.sim.run_for(2 * US);
  }
  tblog.info("tap 3 link down %.3f us after the switch to 25 MHz", to_us(env.sim.now - slow));
  env.sim.run_for(40 * US);
  phy.set_speed(true, env.sim.now);
  env.sim.run_until([&] { return phy.speed_done() && phy.gigabit(); }, 300 * US, "the switch back");
  Time fast = phy.speed_time();
  Time up = env.wait_link(3, 1 * MS);
  env.score.window(3, fast, up + 2 * US, LOST, Cause::LinkLoss);
  env.score.expect_link_down(3, 1, 1);
  tblog.info("tap 3 at 25 MHz from %.3f to %.3f us, link up at %.3f us", to_us(slow), to_us(fast), to_us(up));
  env.sim.run_for(scaled(env, 60 * US));
  env.finish();
}

// SWAPS UNDER TRAFFIC, ONE TAP DOWN
void swap(Env& env) {
  const int down = 6;
  env.bring_up("default", 0xFF & ~(1u << down));
  env.score.expect_link_down(down, 0, 1);
  for (int tap = 0; tap < Env::TAPS; tap++)
    if (tap != down) env.feed(tap, "tb_min");
  env.sim.run_for(10 * US);

  const char* order[] = {"alt", "wide", "default", "alt", "default", "wide", "alt", "default"};
  int swaps = env.options.long_run ? 8 : 4;
  int refused = 0, accepted = 0;
  for (int i = 0; i < swaps; i++) {
    std::string content = order[i], previous = env.active_content;
    env.load_bank(content);
    if (i == 0) {
      std::vector<uint32_t> back = env.read_block(BANK, 1024);
      const Bank& bank = env.bank(content);
      int wrong = 0;
      for (int w = 0; w < 1024; w++) wrong += back[w] != bank.words[w];
      if (wrong) tblog.error("shadow bank reads back with %d of 1024 words wrong", wrong);
    }

    // SWAP WITH A BANK WRITE RIGHT BEHIND IT
    env.wait_status(0x4, 0x0, 200 * US, "no swap pending");
    uint32_t before = env.status();
    if (!(before & 0x8)) tblog.error("STATUS %08x: shadow bank not loaded before a swap", before);
    int shadow = (before & 1) ^ 1;
    env.wait_swap_spacing();
    auto request = env.write(SWAP, 1);
    env.write(BANK, 0xDEADBEEF);
    env.sim.run_until([&] { return request->taken(); }, 400 * US, "the image to take the SWAP write");
    uint32_t after = env.status();
    if ((after & 0x3) != uint32_t(shadow | 2))
      tblog.fatal("STATUS %08x after a swap to bank %d: active bank or valid bit wrong", after, shadow);
    env.score.swap(shadow, env.score.add_content(content), request->consumed, env.sim.now);
    env.active_bank = shadow;
    env.active_content = content;
    env.wait_status(0x4, 0x0, 200 * US, "the swap to complete");
    env.swap_cleared = env.sim.now;

    uint32_t key0 = env.read(BANK), status = env.status();
    uint32_t old0 = env.bank(previous).words[0];
    if (status & 0x10) {
      refused++;
      if (key0 != old0) tblog.error("shadow key word 0 is %08x after a refused write, expected %08x", key0, old0);
    } else if (key0 == 0xDEADBEEF) {
      accepted++;
    } else {
      tblog.error("a bank write behind a swap was neither refused nor stored (STATUS %08x, word %08x)", status, key0);
    }
    env.write(STATUS_CLEAR, 0x10);
    env.sim.run_for(scaled(env, 10 * US));
  }
  tblog.info("bank writes behind a swap: %d refused, %d stored", refused, accepted);
  env.finish();
}

// BANKS AFTER A CORE RESET
void core_reset_banks(Env& env) {
  env.bring_up("default");
  mix_traffic(env, 0xFF, 0);
  env.sim.run_for(30 * US);
  auto reset = env.reset_with_access(1, true);
  after_core_reset(env, reset);
  env.sim.run_for(20 * US);

  env.load_bank("alt", 512);
  uint32_t s = env.status();
  if (s & 0x8) tblog.error("STATUS %08x: a 512-word write made the shadow bank loaded", s);
  env.write(SWAP, 1);
  env.wait_taken();
  s = env.status();
  if (!(s & 0x10) || (s & 0x2)) tblog.error("STATUS %08x: a swap to a partly written bank was not refused", s);
  env.sim.run_for(20 * US);
  env.write(STATUS_CLEAR, 0x10);
  env.wait_taken();
  s = env.status();
  if (s & 0x10) tblog.error("STATUS %08x: STATUS_CLEAR did not clear the refused flag", s);

  env.load_bank("alt");
  s = env.status();
  if (!(s & 0x8)) tblog.error("STATUS %08x: a 1024-word write did not make the shadow bank loaded", s);
  env.swap("alt");
  env.sim.run_for(scaled(env, 60 * US));
  env.finish();
}

// RECORD FIFO OVERFLOW
void overflow(Env& env) {
  env.bring_up("default");
  env.feed_all("tb_min");
  env.sim.run_for(20 * US);
  env.bridge.hold_txe = true;
  env.sim.run_for(320 * US);  // 3,800 records against the 2,048 of the record FIFO
  env.bridge.hold_txe = false;
  uint32_t s = env.status();
  tblog.info("STATUS %08x after the stall", s);
  env.sim.run_for(scaled(env, 100 * US));
  env.finish();
  if (env.score.drop_records == 0) tblog.error("the stall caused no drop record");
}

// RUNT AND BAD-FCS BURSTS
void runt_burst(Env& env) {
  const int burst = 4;
  env.bring_up("default");
  for (int tap = 0; tap < Env::TAPS; tap++)
    if (tap != burst) env.feed(tap, "tb_min");
  Feeder& f = env.feed(burst, "tb_runt", false);
  const Suite& runts = env.suite("tb_runt");
  std::vector<int> shorts, bad;
  for (size_t i = 0; i < runts.frames.size(); i++) {
    if (runts.frames[i].bytes.size() < 64 && runts.frames[i].fcs_good) shorts.push_back(int(i));
    if (runts.frames[i].bytes.size() >= 64 && !runts.frames[i].fcs_good) bad.push_back(int(i));
  }
  if (shorts.empty() || bad.empty()) tblog.fatal("tb_runt lacks runts or bad-FCS frames");
  f.indices = shorts;
  env.sim.run_for(scaled(env, 40 * US));
  f.indices = bad;
  env.sim.run_for(scaled(env, 40 * US));
  env.feed(burst, "tb_min");
  env.sim.run_for(20 * US);
  env.finish();
}

// RATE
void rate(Env& env) {
  env.bring_up("default");
  env.bridge.upstream_rate = 0.75;
  env.feed_all("tb_min");
  env.sim.run_for(50 * US);
  uint64_t records0 = env.host.records, bytes0 = env.host.upstream_bytes;
  uint64_t started0 = 0;
  for (auto& phy : env.phys) started0 += phy->frames_started;
  Time t0 = env.sim.now;
  env.sim.run_for(env.options.long_run ? 2 * MS : 200 * US);
  double seconds = double(env.sim.now - t0) * 1e-12;
  uint64_t started = 0;
  for (auto& phy : env.phys) started += phy->frames_started;
  double offered = double(started - started0) / seconds;
  double records = double(env.host.records - records0) / seconds;
  double bytes = double(env.host.upstream_bytes - bytes0) / seconds;
  tblog.info("offered %.3f M frames/s, records %.3f M/s, upstream %.1f MB/s over %.0f us", offered / 1e6,
             records / 1e6, bytes / 1e6, seconds * 1e6);
  if (records < 11.9e6 * 0.999) tblog.error("records %.3f M/s, below 11.9 M/s", records / 1e6);
  if (records < offered * 0.998) tblog.error("records %.3f M/s fall behind the offered %.3f M/s", records / 1e6, offered / 1e6);
  if (bytes > 300e6) tblog.error("upstream %.1f MB/s exceeds the assumed 300 MB/s", bytes / 1e6);
  env.finish();
  if (env.score.drop_records) tblog.error("records were dropped at full rate");
}

// TRACE CAPTURE

using trace::Setup;

constexpr Time CORE_CYCLE = 20 * NS;

// Rule 1 of the alt bank hits IPv6 frames that are not UDP, which rule 0 takes.
constexpr uint64_t RULE_FIELD = 0xFull << 35;
constexpr int ALT_IPV6_RULE = 1;

Time capture_time(uint32_t samples) { return Time(samples) * CORE_CYCLE; }

// Minimum frames on every tap and the SDRAM trained
void trace_bring_up(Env& env, int gap_high = 12) {
  env.bring_up("default");
  env.feed_all("tb_min");
  for (auto& f : env.feeders) f.gap_high = gap_high;
  env.trace.wait_memory_ready(400 * US);
}

// A capture of one engine, with FORCE written together with ARM
Setup forced(int engine, uint32_t pre_depth, uint32_t post_depth) {
  Setup s;
  s.engine = engine;
  s.force = true;
  s.pre_depth = pre_depth;
  s.post_depth = post_depth;
  return s;
}


// One trace register read queued behind a reset request, for Env::reset_with_access.
Env::ExtraRead trace_read(uint16_t address, uint32_t before, uint32_t after, bool exact = true) {
  return Env::ExtraRead{address, before, after, exact};
}

void expect_trace_reset_values(Env& env, const char* when) {
  std::vector<uint32_t> block = env.read_block(trace::CONTROL, 13);
  const uint32_t reset_values[] = {0, 0, 0, 0, 0, 0, trace::POST_DEPTH_RESET + (planted("reset-values") ? 1 : 0),
                                   0, 0, 0, 0, 0, 0};
  const char* names[] = {"TRACE_CONTROL", "TRACE_STATUS", "TRIGGER_MASK_LO", "TRIGGER_MASK_HI", "TRIGGER_VALUE_LO",
                         "TRIGGER_VALUE_HI", "POST_DEPTH", "POST_COUNT", "PRE_COUNT", "READ_ADDRESS", "READ_COUNT",
                         "FIFO_PEAK", "PRE_DEPTH"};
  for (int i = 0; i < 13; i++) {
    if (i == 1) continue;  // the readback bit follows a readback that outlives the reset
    if (block[i] != reset_values[i])
      tblog.error("%s %s reads %08x, its reset value is %08x", names[i], when, block[i], reset_values[i]);
  }
  if (block[1] & ~uint32_t(trace::READING))
    tblog.error("TRACE_STATUS %s reads %08x, expected 0 but for the readback bit", when, block[1]);
}

void trace_engines(Env& env) {
  env.bring_up("alt");
  trace_traffic(env);
  env.trace.wait_memory_ready(400 * US);
  env.sim.run_for(10 * US);
  for (int engine = 0; engine < Env::TAPS; engine++) {
    Setup host;
    host.engine = engine;
    host.force = true;
    host.pre_depth = 64 + 29 * uint32_t(engine);
    host.post_depth = 700 + uint32_t(engine);
    env.trace.keep(env.trace.run("engine " + std::to_string(engine) + " forced", host, 200 * US));

    Setup event;
    event.engine = engine;
    event.sources = trace::PATTERN;
    event.pre_depth = 300;
    event.post_depth = 900 + uint32_t(engine);
    std::string name = "engine " + std::to_string(engine);
    if (engine % 2 == 0) {
      event.mask = trace::HIT | RULE_FIELD;
      event.value = trace::HIT | uint64_t(ALT_IPV6_RULE) << 35;
      name += " on a hit of rule 1";
    } else {
      event.mask = event.value = trace::FRAME_ERROR;
      name += " on a frame error";
    }
    env.trace.keep(env.trace.run(name, event, 400 * US));
  }
  env.finish();
  env.trace.check_kept();
  tblog.info("trace: %zu captures, %llu samples, %llu frames, %llu decisions, %llu records checked",
             env.trace.captures.size(), (unsigned long long)env.trace.samples_checked,
             (unsigned long long)env.trace.frames_checked, (unsigned long long)env.trace.decisions_checked,
             (unsigned long long)env.trace.records_checked);
}

// The SDRAM write FIFO can fall behind only while the time side stops, because no
// register holds the controller and ARM and a readback exclude each other. A time
// reset therefore stands in, and by the interface it loses the SDRAM contents, so
// only the ring part of the capture can be checked afterwards.
void trace_overflow(Env& env) {
  trace_bring_up(env);

  Setup s = forced(3, 1500, 100000);
  trace::Capture c = env.trace.start("overflow", s);
  env.sim.run_for(capture_time(s.pre_depth) + 30 * US);
  uint32_t running = env.trace.status();
  if ((running & (trace::CAPTURING | trace::TRIGGERED)) != (trace::CAPTURING | trace::TRIGGERED))
    tblog.error("TRACE_STATUS %08x before the time reset: the capture is not running past its trigger", running);

  auto reset = env.reset_with_access(2, false, {trace_read(trace::PRE_DEPTH, s.pre_depth, s.pre_depth),
                                                trace_read(trace::POST_DEPTH, s.post_depth, s.post_depth)},
                                     "capture");
  uint32_t status = env.trace.wait_done(50 * US);
  env.trace.collect(c);
  if (planted("overflow-flag")) status &= ~uint32_t(trace::OVERFLOW);
  if (!(status & trace::OVERFLOW) || !(status & trace::TRIGGERED))
    tblog.error("TRACE_STATUS %08x after a time reset in mid-capture: OVERFLOW or triggered not set", status);
  uint32_t bound = uint32_t((reset.sent - c.armed) / CORE_CYCLE);
  if (c.post_count + c.pre_count > bound)
    tblog.error("PRE_COUNT %u and POST_COUNT %u exceed the %u samples taken before the reset", c.pre_count,
                c.post_count, bound);
  if (c.pre_count != s.pre_depth) tblog.error("PRE_COUNT %u, PRE_DEPTH %u", c.pre_count, s.pre_depth);
  tblog.info("overflow: TRACE_STATUS %02x, %u post-trigger samples stored before it", status, c.post_count);

  env.trace.wait_memory_ready(400 * US);
  uint32_t stored = c.post_count;
  c.post_count = 0;
  env.trace.read_samples(c, 200 * US);
  c.post_count = stored;
  c.status = trace::TRIGGERED | trace::DONE;
  c.setup.post_depth = 0;
  c.fifo_peak = 0;
  env.trace.check_capture(c);
  env.trace.keep(c);

  // The post-trigger samples are not guaranteed, so they are only counted.
  uint32_t intact = 0;
  if (stored) {
    env.trace.start_readback(trace::RING_WORDS, (3 * stored + 1) / 2);
    env.trace.wait_readback(400 * US);
  }
  for (uint32_t i = 1; i < stored; i++) {
    uint64_t a = trace::sample_at(env.trace.readback, trace::RING_WORDS, i - 1);
    uint64_t b = trace::sample_at(env.trace.readback, trace::RING_WORDS, i);
    intact += trace::cycle_of(b) == ((trace::cycle_of(a) + 1) & 15);
  }
  tblog.info("overflow: %u of %u post-trigger samples read back in sequence after retraining", intact, stored);

  // A new capture after the overflow is complete.
  Setup again = s;
  again.post_depth = 2000;
  env.trace.keep(env.trace.run("after the overflow", again, 400 * US));

  // RECORD FIFO OVERFLOW AS THE TRIGGER
  // The host stalls until the record FIFO drops records, and no read can be answered
  // meanwhile, so the capture is only looked at afterwards.
  Setup input;
  input.engine = 6;
  input.sources = trace::INPUT;
  input.pre_depth = 200;
  input.post_depth = 3000;
  trace::Capture d = env.trace.start("on the record FIFO overflow", input);
  env.sim.run_for(20 * US);
  uint32_t waiting = env.trace.status();
  if ((waiting & (trace::CAPTURING | trace::TRIGGERED)) != trace::CAPTURING)
    tblog.error("TRACE_STATUS %08x before any record was dropped, expected armed and not triggered", waiting);
  env.bridge.hold_txe = true;
  env.sim.run_for(640 * US);  // the trace traffic fills the 2,048 entries in about 350 us
  env.bridge.hold_txe = false;
  env.trace.wait_done(400 * US);
  env.trace.collect(d);
  env.trace.read_samples(d, 2 * MS);
  env.trace.check_capture(d);
  size_t first_drop = d.samples.size();
  for (size_t i = 0; i < d.samples.size() && first_drop == d.samples.size(); i++)
    if (d.samples[i] & trace::RECORD_DROPPED) first_drop = i;
  size_t trigger = d.trigger + (planted("input-trigger") ? 101 : 0);
  if (first_drop < trigger || first_drop > trigger + 100)
    tblog.error("trace %s: first record drop of tap %d at sample %zu, the trigger at %zu", d.name.c_str(), d.tap,
                first_drop, trigger);
  env.trace.keep(d);
  env.finish();
  if (env.score.drop_records == 0) tblog.error("the host stall caused no drop record");
  env.trace.check_kept();
}

void check_training(Env& env, std::array<int, 2>& fixed, std::array<std::array<bool, 32>, 2>& always) {
  uint32_t memory = env.trace.memory();
  uint32_t phase = trace::memory_phase(memory), passing = trace::memory_passing(memory);
  const char* conventions[] = {"lags", "leads"};
  bool matched = false;
  for (int lead = 0; lead < 2; lead++) {
    std::array<bool, 32> model = env.sdram.passing_phases(lead == 0);
    if (planted("training-phase")) std::rotate(model.begin(), model.begin() + 1, model.end());
    int count = 0;
    for (int p = 0; p < 32; p++) {
      count += model[p];
      always[lead][p] = always[lead][p] && model[p];
    }
    fixed[lead] += model[0];
    int low = int(phase), high = int(phase);
    while (model[(low + 31) % 32] && low > int(phase) - 32) low--;
    while (model[(high + 1) % 32] && high < int(phase) + 32) high++;
    bool centred = model[phase] && std::abs((int(phase) - low) - (high - int(phase))) <= 1;
    if (centred && std::abs(int(passing) - count) <= 1) {
      matched = true;
      tblog.info("training at %.3f ns: phase %u of passing phases %d to %d (%u found, %d in the model, read clock %s"
                 " clk_time), read latency %u", double(env.sdram.read_delay()) / 1000.0, phase, low, high, passing,
                 count, conventions[lead], trace::memory_latency(memory));
    }
  }
  if (!(memory & trace::READY) || (memory & trace::TRAINING_FAILED) || !matched)
    tblog.error("TRACE_MEMORY %08x at a read delay of %.3f ns: phase %u, %u passing, not the middle of the model's"
                " passing phases", memory, double(env.sdram.read_delay()) / 1000.0, phase, passing);
}

void sdram_training(Env& env) {
  env.bring_up("default");
  trace_traffic(env);
  env.trace.wait_memory_ready(400 * US);
  std::vector<Time> delays = {env.sdram.read_delay(), Sdram::DELAY_LOW + 13, Sdram::DELAY_LOW + 911,
                              Sdram::DELAY_LOW + 1733, Sdram::DELAY_HIGH - 41};
  if (planted("same-delay")) delays.assign(3, env.sdram.read_delay());
  std::array<int, 2> fixed{};
  std::array<std::array<bool, 32>, 2> always;
  for (auto& row : always) row.fill(true);
  for (size_t i = 0; i < delays.size(); i++) {
    if (i > 0) {
      env.sdram.set_read_delay(delays[i]);
      auto reset = env.reset_with_access(2, false, {trace_read(trace::MEMORY, 0, 0, false)});
      if (planted("memory-reset")) reset.extra[0] |= trace::READY;
      if (reset.extra[0] & (trace::READY | trace::TRAINING_FAILED))
        tblog.error("TRACE_MEMORY %08x right after a time reset, before training could end", reset.extra[0]);
      Time start = env.sim.now;
      env.trace.wait_memory_ready(400 * US);
      tblog.info("retrained %.1f us after the time reset", to_us(env.sim.now - start));
    }
    check_training(env, fixed, always);
    Setup s = forced(int(i % Env::TAPS), 40, 2501);
    env.trace.keep(env.trace.run("at " + std::to_string(delays[i]) + " ps", s, 200 * US));
  }
  // The specification raises CKE when the reset ends and holds INHIBIT through the whole
  // power-up wait, so PRECHARGE ALL comes at least that wait after the CKE rise.
  for (Time lead : env.sdram.cke_leads)
    if (lead < 100 * US)
      tblog.error("CKE rose only %.3f us before PRECHARGE ALL, less than the power-up wait of 100 us",
                  to_us(lead));
  for (int lead = 0; lead < 2; lead++) {
    int count = 0;
    for (bool ok : always[lead]) count += ok;
    tblog.info("read clock phases that pass at every delay run, read clock %s clk_time: %d; phase 0 passes at %d of"
               " %zu", lead ? "leading" : "lagging", count, fixed[lead], delays.size());
    if (count) tblog.error("a fixed read clock phase passes at every delay run, so the runs do not show training");
  }
  env.finish();
  env.trace.check_kept();
}

// READBACK WITH A RESET IN IT
// A reference readback of a whole capture, then the same words read again up to a third,
// where the caller takes its reset.
struct Reread {
  trace::Capture reference;
  trace::Readback saved;
  uint32_t first = 0, count = 0;
};

Reread reread(Env& env, const std::string& name, const Setup& setup, bool plant_word, bool gaps_allowed,
              bool cut_allowed) {
  Reread r;
  r.reference = env.trace.run(name + " readback reference", setup, 400 * US);
  env.trace.keep(r.reference);
  r.first = 3 * ((trace::RING - r.reference.pre_count) / 2);
  r.count = trace::RING_WORDS + (3 * r.reference.post_count + 1) / 2 - r.first;
  r.saved = env.trace.readback;
  if (plant_word) r.saved.words[r.count / 2] ^= 1;
  env.trace.start_readback(r.first, r.count);
  env.trace.readback.gaps_allowed = gaps_allowed;
  env.trace.readback.cut_allowed = cut_allowed;
  env.sim.run_until([&] { return env.trace.readback.received > r.count / 3; }, 400 * US, "a third of the readback");
  return r;
}

// Returns the number of words missing, which only a bridge or time reset may lose.
uint64_t compare_reread(Env& env, const Reread& r, const char* domain, bool whole) {
  uint64_t wrong = 0, missing = 0;
  for (uint32_t a = r.first; a < r.first + r.count; a++) {
    if (!env.trace.readback.has(a)) {
      missing++;
      continue;
    }
    if (env.trace.readback.word(a) != r.saved.word(a) && ++wrong <= 3)
      tblog.error("%s reset in mid-readback: word %06x reads %08x, the reference read %08x", domain, a,
                  env.trace.readback.word(a), r.saved.word(a));
  }
  if (wrong > 3) tblog.error("%s reset in mid-readback: %llu words differ from the reference", domain,
                             (unsigned long long)wrong);
  tblog.info("%s reset in mid-readback: %llu of %u words missing, %llu gaps", domain, (unsigned long long)missing,
             r.count, (unsigned long long)env.trace.readback.gaps);
  if (whole && missing)
    tblog.error("%s reset in mid-readback: %llu words missing", domain, (unsigned long long)missing);
  return missing;
}

// Each domain reset alone, first in mid-capture and then in mid-readback.
void trace_reset_case(Env& env, const char* domain, uint32_t bits) {
  std::string name = domain;
  bool core = name == "core", time = name == "time", bridge = name == "bridge";

  // MID-CAPTURE
  Setup s = forced(core ? 1 : time ? 4 : 6, 200, 12000);
  trace::Capture c = env.trace.start(name + " reset in mid-capture", s);
  env.sim.run_for(capture_time(s.pre_depth) + 40 * US);

  uint32_t running = trace::CAPTURING | trace::TRIGGERED;
  std::vector<Env::ExtraRead> extra = {
      trace_read(trace::STATUS, running, core ? 0 : running, false),
      trace_read(trace::POST_DEPTH, s.post_depth,
                 (core ? trace::POST_DEPTH_RESET : s.post_depth) + (planted("reset-values") ? 1 : 0)),
      trace_read(trace::PRE_DEPTH, s.pre_depth, core ? 0 : s.pre_depth),
      trace_read(trace::CONTROL, uint32_t(s.engine) << 8, core ? 0 : uint32_t(s.engine) << 8)};
  if (bridge) env.host.allow_loss(true);
  auto reset = env.reset_with_access(bits, core, extra, "capture");
  if (core) {
    after_core_reset(env, reset);
    if (reset.extra[0] != 0) tblog.error("TRACE_STATUS %08x after a core reset in mid-capture", reset.extra[0]);
    expect_trace_reset_values(env, "after a core reset in mid-capture");
    env.load_bank("default");
    env.swap("default");

    // The SDRAM keeps the samples stored before the reset, less those in the write FIFO.
    // The ring keeps its contents too, but its order starts from the write pointer,
    // which the reset clears, so it is checked after the readback case below.
    uint32_t taken = uint32_t((reset.sent - c.armed) / CORE_CYCLE);
    c.name = "SDRAM part of a capture ended by a core reset";
    c.pre_count = 0;
    c.post_count = (taken > s.pre_depth + 400 ? taken - s.pre_depth - 400 : 0) & ~1u;  // no odd tail to check
    c.setup.pre_depth = 0;
    c.setup.post_depth = c.post_count;
    env.trace.read_samples(c, 400 * US);
    c.status = trace::TRIGGERED | trace::DONE;
    c.fifo_peak = 1;
    env.trace.check_capture(c);
    env.trace.keep(c);
  } else if (time) {
    uint32_t status = env.trace.wait_done(50 * US);
    if ((status & (trace::OVERFLOW | trace::TRIGGERED)) != (trace::OVERFLOW | trace::TRIGGERED))
      tblog.error("TRACE_STATUS %08x after a time reset in mid-capture, expected OVERFLOW", status);

    // ARM waits until training ends.
    uint32_t memory = env.trace.memory();
    Setup quick = s;
    quick.post_depth = 800;
    trace::Capture next = env.trace.start("armed during training", quick);
    int polls = 0;
    while (!(memory & trace::READY)) {
      uint32_t value = env.trace.status();
      if (planted("armed-training")) value |= trace::TRIGGERED;
      if ((value & (trace::TRIGGERED | trace::DONE)) || !(value & trace::CAPTURING))
        tblog.error("TRACE_STATUS %08x while TRACE_MEMORY %08x: the capture ran before training ended", value, memory);
      env.sim.run_for(10 * US);
      memory = env.trace.memory();
      if (++polls > 60) tblog.fatal("TRACE_MEMORY %08x: no retraining after a time reset", memory);
    }
    if (polls == 0) tblog.error("TRACE_MEMORY %08x: training had ended before ARM could be tested", memory);
    env.trace.complete(next, 200 * US, 200 * US);
  } else {
    env.score.bridge_reset(reset.sent, reset.confirmed);
    env.trace.complete(c, capture_time(s.post_depth) + 200 * US, 600 * US);
  }

  // MID-READBACK
  Setup r = s;
  r.post_depth = 6000;
  Reread again = reread(env, name, r, planted("reference-word"), bridge, time);
  const trace::Capture& reference = again.reference;
  uint32_t count = again.count;
  if (bridge) env.host.allow_loss(true);
  extra = {trace_read(trace::STATUS, trace::TRIGGERED | trace::DONE | trace::READING,
                      core ? 0 : trace::TRIGGERED | trace::DONE | trace::READING, false),
           trace_read(trace::POST_COUNT, reference.post_count, core ? 0 : reference.post_count, !time),
           trace_read(trace::PRE_DEPTH, r.pre_depth, core ? 0 : r.pre_depth)};
  reset = env.reset_with_access(bits, core, extra);
  if (core) after_core_reset(env, reset);
  if (bridge) env.score.bridge_reset(reset.sent, reset.confirmed);
  if (time) {
    env.sim.run_until([&] { return env.sim.now > env.trace.readback.last_word + 20 * US; }, 400 * US,
                      "the readback to stop");
    uint32_t status = env.trace.status();
    if (status & trace::READING) tblog.error("TRACE_STATUS %08x: readback still running after a time reset", status);
    tblog.info("time reset in mid-readback: %llu of %u words received, last message %s", 
               (unsigned long long)env.trace.readback.received, count,
               env.trace.readback.finished ? "with status 1" : "without status 1");
    env.trace.readback.active = false;
    env.trace.wait_memory_ready(400 * US);
  } else {
    env.trace.wait_readback(600 * US);
  }
  uint64_t missing = compare_reread(env, again, domain, core);
  if (bridge && missing > 2 * 64 + 64)
    tblog.error("bridge reset in mid-readback lost %llu words, more than a message and the crossing hold",
                (unsigned long long)missing);
  if (core) {
    std::vector<uint64_t> pre(reference.samples.begin(), reference.samples.begin() + long(reference.trigger));
    if (planted("ring-kept") && !pre.empty()) pre[0] ^= 1;
    env.trace.start_readback(0, trace::RING_WORDS);
    env.trace.wait_readback(400 * US);
    std::vector<uint64_t> ring;
    for (uint32_t i = 0; i < trace::RING; i++) ring.push_back(trace::sample_at(env.trace.readback, 0, i));
    int found = -1;
    for (uint32_t j = 0; j < trace::RING && found < 0 && !pre.empty(); j++) {
      size_t k = 0;
      while (k < pre.size() && ring[(j + k) % trace::RING] == pre[k]) k++;
      if (k == pre.size()) found = int(j);
    }
    if (found < 0)
      tblog.error("after a core reset the ring no longer holds the %zu pre-trigger samples of the last capture",
                  pre.size());
    else
      tblog.info("after a core reset the ring holds the %zu pre-trigger samples of the last capture from entry %d",
                 pre.size(), found);
    env.load_bank("default");
    env.swap("default");
  }
}

void trace_resets(Env& env) {
  trace_bring_up(env, 40);
  trace_reset_case(env, "core", 1);
  trace_reset_case(env, "time", 2);
  trace_reset_case(env, "bridge", 4);
  env.sim.run_for(20 * US);
  env.finish();
  env.trace.check_kept();
}

// A tap reset is no trace domain, so the capture and the readback must come through
// whole. The engine of the reset tap loses the frames of the reset window, the frame open
// at its engine ends with an aborted END, and its words start again with a START.
void trace_tap_resets(Env& env) {
  const int tap = 3, neighbour = 6;
  const uint32_t bits = 1u << (8 + tap);
  trace_bring_up(env, 40);
  auto back = [&](const Env::ResetAccess& reset) {
    Time up = env.wait_link(tap, 500 * US);
    env.score.window(tap, reset.sent - 13 * US, up + 2 * US, LOST | ABORTED, Cause::TapReset);
    tblog.info("tap %d back %.3f us after its reset", tap, to_us(up - reset.sent));
    return up;
  };

  // MID-CAPTURE OF ITS OWN ENGINE
  Setup s = forced(tap, 200, 12000);
  trace::Capture c = env.trace.start("tap reset in mid-capture", s);
  env.sim.run_for(capture_time(s.pre_depth) + 40 * US);

  uint32_t running = trace::CAPTURING | trace::TRIGGERED;
  uint32_t capture_bits = planted("tap-reset-other") ? 1u << (8 + neighbour) : bits;
  if (planted("tap-reset-status")) capture_bits |= 2;  // a time reset ends the capture
  auto reset = env.reset_with_access(capture_bits, false,
                                     {trace_read(trace::STATUS, running, running, false),
                                      trace_read(trace::POST_DEPTH, s.post_depth, s.post_depth),
                                      trace_read(trace::PRE_DEPTH, s.pre_depth, s.pre_depth),
                                      trace_read(trace::CONTROL, uint32_t(tap) << 8, uint32_t(tap) << 8)},
                                     "capture");
  if (planted("tap-reset-other"))
    env.score.window(neighbour, reset.sent - 13 * US, env.wait_link(neighbour, 500 * US) + 2 * US, LOST | ABORTED,
                     Cause::TapReset);
  if ((reset.extra[0] & (running | trace::DONE | trace::OVERFLOW)) != running)
    tblog.error("TRACE_STATUS %08x after a tap reset in mid-capture, expected the capture still running",
                reset.extra[0]);
  if (planted("tap-reset-late")) {  // the PHY gives no clock for a whole capture after the reset
    env.phys[tap]->keep_down(true);
    env.sim.run_for(capture_time(s.post_depth));
    env.phys[tap]->keep_down(false);
  }
  Time up = back(reset);
  if (up > c.armed + capture_time(s.pre_depth + s.post_depth) - 40 * US)
    tblog.error("tap %d came back at %.3f us, too late for its frames to show in the capture", tap, to_us(up));
  env.trace.complete(c, capture_time(s.post_depth) + 200 * US, 600 * US);

  // MID-READBACK OF A NEIGHBOUR'S CAPTURE
  Setup r = s;
  r.engine = neighbour;
  r.post_depth = 6000;
  Reread again = reread(env, "tap reset", r, planted("tap-reset-readback"), false, false);
  const trace::Capture& reference = again.reference;
  uint32_t reading = trace::TRIGGERED | trace::DONE | trace::READING;
  if (planted("tap-reset-readback-over")) env.trace.wait_readback(600 * US);
  reset = env.reset_with_access(bits, false,
                                {trace_read(trace::STATUS, reading, reading, false),
                                 trace_read(trace::POST_COUNT, reference.post_count, reference.post_count),
                                 trace_read(trace::PRE_COUNT, reference.pre_count, reference.pre_count)});
  if (env.resets.back().state.find("readback") == std::string::npos)
    tblog.error("the readback had ended or not started when the tap reset was taken");
  back(reset);
  env.trace.wait_readback(600 * US);
  compare_reread(env, again, "tap", true);

  env.sim.run_for(20 * US);
  env.finish();
  env.trace.check_kept();
  tblog.info("probe of tap %d across its reset: %llu frames lost, %llu ended by an aborted END", tap,
             (unsigned long long)env.trace.frames_lost, (unsigned long long)env.trace.frames_cut);
  if (env.trace.frames_lost + env.trace.frames_cut == 0)
    tblog.error("the capture of tap %d shows no frame lost to its reset, so the reset missed the capture", tap);
}

// LONG TRACE RUNS
void trace_full(Env& env) {
  trace_bring_up(env);
  Setup s = forced(5, trace::RING, trace::POST_LIMIT);
  uint64_t refreshes = env.sdram.refreshes;
  trace::Capture c = env.trace.start("full", s);
  env.sim.run_for(capture_time(trace::RING + trace::POST_LIMIT) - 500 * US);
  env.trace.wait_done(2 * MS);
  env.trace.collect(c);
  tblog.info("full capture: %.1f ms, %llu refreshes during it", to_us(c.ended - c.armed) / 1000.0,
             (unsigned long long)(env.sdram.refreshes - refreshes));
  env.stop_traffic();
  env.trace.read_samples(c, 400 * MS);
  env.trace.check_capture(c);
  env.trace.keep(c);
  env.finish();
  env.trace.check_kept();
}

void trace_rate(Env& env) {
  env.bring_up("default");
  env.bridge.upstream_rate = 0.75;
  env.feed_all("tb_min");
  env.trace.wait_memory_ready(400 * US);
  Setup s = forced(2, trace::RING, 40000);
  trace::Capture c = env.trace.start("rate", s);
  env.trace.wait_done(capture_time(trace::RING + s.post_depth) + 200 * US);
  env.trace.collect(c);

  uint64_t records0 = env.host.records, record_bytes0 = env.host.record_bytes, trace_bytes0 = env.host.trace_bytes;
  Time t0 = env.sim.now;
  env.trace.read_samples(c, 20 * MS);
  double seconds = double(env.trace.readback.last_word - t0) * 1e-12;
  double records = double(env.host.records - records0) / seconds;
  double record_rate = double(env.host.record_bytes - record_bytes0) / seconds;
  double trace_rate = double(env.host.trace_bytes - trace_bytes0) / seconds;
  tblog.info("during the readback of %u words over %.0f us: records %.3f M/s, %.1f MB/s; trace %.1f MB/s; together"
             " %.1f MB/s", env.trace.readback.count, seconds * 1e6, records / 1e6, record_rate / 1e6,
             trace_rate / 1e6, (record_rate + trace_rate) / 1e6);
  double records_floor = 11.9e6 * (planted("rate-records") ? 1.05 : 0.999);
  double trace_floor = planted("rate-trace") ? 100e6 : 20e6;
  if (records < records_floor) tblog.error("records %.3f M/s during the readback, below 11.9 M/s", records / 1e6);
  if (trace_rate < trace_floor) tblog.error("trace readback makes %.1f MB/s beside the records", trace_rate / 1e6);
  env.trace.check_capture(c);
  env.trace.keep(c);
  env.finish();
  if (env.score.drop_records) tblog.error("records were dropped while the readback ran");
  env.trace.check_kept();
}

}  // namespace

const std::vector<Scenario>& scenarios() {
  static std::vector<Scenario> list = {
      {"smoke", smoke, Set::Named},
      {"mutations", mutations, Set::Short},
      {"edge", edge, Set::Short},
      {"short_suite", short_suite, Set::Short},
      {"short_mix", short_mix, Set::Short},
      {"reset_core", [](Env& env) { reset_domain(env, "core"); }, Set::Short},
      {"reset_time", [](Env& env) { reset_domain(env, "time"); }, Set::Short},
      {"reset_bridge", [](Env& env) { reset_domain(env, "bridge"); }, Set::Short},
      {"reset_tap", [](Env& env) { reset_domain(env, "tap"); }, Set::Short},
      {"clock_stop", clock_stop, Set::Short},
      {"speed_change", speed_change, Set::Short},
      {"swap", swap, Set::Short},
      {"core_reset_banks", core_reset_banks, Set::Short},
      {"overflow", overflow, Set::Short},
      {"runt_burst", runt_burst, Set::Short},
      {"rate", rate, Set::Long},
      {"trace_engines", trace_engines, Set::Short},
      {"trace_overflow", trace_overflow, Set::Short},
      {"sdram_training", sdram_training, Set::Short},
      {"trace_resets", trace_resets, Set::Short},
      {"trace_tap_resets", trace_tap_resets, Set::Short},
      {"trace_full", trace_full, Set::Long},
      {"trace_rate", trace_rate, Set::Long},
  };
  static const bool merged = [] {
    for (const Scenario& scenario : registered_scenarios()) list.push_back(scenario);
    return true;
  }();
  (void)merged;
  return list;
}

std::vector<Scenario>& registered_scenarios() {
  static std::vector<Scenario> list;
  return list;
}

ScenarioRegistration::ScenarioRegistration(const char* name, void (*run)(Env& env), Set set) {
  registered_scenarios().push_back({name, run, set});
}
