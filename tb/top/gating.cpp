#include <algorithm>
#include <functional>

#include "scenarios.h"

namespace {

constexpr uint16_t TAP_ENABLE = 0x0009, COUNTER_BLOCK = 0x0100;
constexpr int DISABLED = 12;                         // tap counter offset
constexpr uint32_t ALL_TAPS = 0xFF;
constexpr Time START_DELAY = 2 * US;                 // SFD to START word at the intake filter, at most
constexpr Time POLL = 2 * US;
constexpr uint64_t PROBE_FIELDS = (1ull << 44) - 1;  // every probe bit but the cycle count

const char* const COUNTER_NAMES[] = {"FRAMES", "BYTES_LO", "BYTES_HI", "DIGESTED", "NOT_SELECTED", "FCS_ERRORS",
                                     "ABORTED", "RUNTS", "PARSER_EXCEPTIONS", "RECORDS_DROPPED", "BRIDGE_DROPS",
                                     "LINK_DOWN", "DISABLED"};

uint32_t bit(int tap) { return 1u << tap; }

std::vector<uint32_t> counters(Env& env, int tap) {
  return env.read_block(uint16_t(COUNTER_BLOCK + 16 * tap), 16);
}

// TRAFFIC
TxFrame transmit(Env& env, const std::string& suite, int index) {
  TxFrame tx;
  tx.frame = &env.suite(suite).frames[size_t(index)];
  tx.suite = env.suite_id(suite);
  tx.index = index;
  return tx;
}

// Frames of tb_mix that every bank named digests, so that each one must give a record.
std::vector<int> recorded_frames(Env& env, size_t shortest, const std::vector<std::string>& banks = {"default"}) {
  const Suite& suite = env.suite("tb_mix");
  std::vector<int> result;
  for (size_t i = 0; i < suite.frames.size(); i++) {
    const Frame& frame = suite.frames[i];
    bool selected = true;
    for (const std::string& bank : banks) selected &= suite.expected(bank, i).selected;
    if (frame.bytes.size() >= shortest && frame.fcs_good && selected) result.push_back(int(i));
  }
  if (result.empty()) tblog.fatal("tb_mix has no digested frame of %zu bytes or more", shortest);
  return result;
}

void feed_recorded(Env& env, int tap, size_t shortest = 800, const std::vector<std::string>& banks = {"default"}) {
  Feeder& feeder = env.feed(tap, "tb_mix");
  feeder.indices = recorded_frames(env, shortest, banks);
}

void full_traffic(Env& env, uint32_t taps) {
  for (int tap = 0; tap < Env::TAPS; tap++) {
    if (!((taps >> tap) & 1)) continue;
    Feeder& feeder = env.feed(tap, tap % 2 ? "tb_mix" : "tb_min");
    feeder.gap_low = feeder.gap_high = 12;
  }
}

// A planted fault loses the record of the first digested frame of a tap sent after a
// given time, on its way to the scoreboard, as an engine that lost that frame would.
void plant_lost_record(Env& env, int tap, Time after) {
  auto forward = env.host.on_record;
  auto lost = std::make_shared<bool>(false);
  env.host.on_record = [&env, forward, lost, tap, after](const UpstreamRecord& record) {
    const auto& w = record.words;
    if (!*lost && (w[4] >> 28) == 0 && int((w[4] >> 25) & 7) == tap) {
      for (uint64_t id : env.score.tap_frames(tap)) {
        const SentFrame& f = env.score.frame_at(id);
        const Expect& x = env.score.suite_at(f.suite).expected(env.active_content, size_t(f.index));
        if (f.sfd <= after || !x.selected || !f.fcs_good || f.rx_error || f.cut || f.length < 64) continue;
        if (x.crc == w[0]) {
          *lost = true;
          tblog.info("planted fault: record of tap %d, frame SFD %.3f us, not passed on", tap, to_us(f.sfd));
          return;
        }
        break;
      }
    }
    forward(record);
  };
}

// GATE STATUS
// A wrong gate bit shows on every poll, so only the first few are errors and the rest
// are summed up at the end of the scenario.
int gate_reports = 0;

void check_gates(uint32_t status, uint32_t running, uint32_t gated) {
  uint32_t open = status >> 24;
  if ((open & running) == running && !(open & gated)) return;
  if (++gate_reports > 3) {
    return;
  } else if ((open & running) != running) {
    tblog.error("STATUS %08x: engines %02x gated, their taps are enabled and up", status, running & ~open);
  } else {
    tblog.error("STATUS %08x: engines %02x have their gate open, their taps are disabled or down", status, open & gated);
  }
}

// Reads STATUS and checks that every engine in running shows its gate open.
uint32_t gates(Env& env, uint32_t running) {
  uint32_t status = env.status();
  check_gates(status, running, 0);
  return status >> 24;
}

bool link_up(uint32_t status, int tap) { return ((status >> (8 + tap)) & 1) && !((status >> (16 + tap)) & 1); }

Time wait_gated(Env& env, int tap, uint32_t running, Time timeout, const char* cause) {
  Time end = env.sim.now + timeout;
  while (true) {
    uint32_t open = gates(env, running);
    if (planted("gate-status")) open |= bit(tap);
    if (!(open & bit(tap))) return env.sim.now;
    if (env.sim.now >= end) {
      tblog.error("engine %d still has its gate open %.0f us after %s", tap, to_us(timeout), cause);
      return NEVER;
    }
    env.sim.run_for(POLL);
  }
}

void stay_gated(Env& env, uint32_t gated, uint32_t running, const std::function<bool()>& done, Time timeout,
                const char* cause) {
  Time end = env.sim.now + timeout;
  while (!done()) {
    check_gates(env.status(), running, gated);
    if (env.sim.now >= end) tblog.fatal("time-out after %.0f us while %s", to_us(timeout), cause);
    env.sim.run_for(POLL);
  }
}

void sum_gate_reports() {
  if (gate_reports > 3) tblog.error("%d STATUS reads in all showed a wrong gate bit", gate_reports);
}

void check_start(Env& env) {
  gate_reports = 0;
  env.expect_value("TAP_ENABLE after reset", env.read(TAP_ENABLE), ALL_TAPS);
  gates(env, ALL_TAPS);
}

// TAP ENABLE
struct Change {
  Time taken = 0;      // the write left the bridge
  Time confirmed = 0;  // a read queued behind it was answered
};

Change set_enable(Env& env, uint32_t value) {
  auto write = env.write(TAP_ENABLE, value);
  auto check = env.queue_read(TAP_ENABLE);
  env.wait_answer(check);
  if (!write->taken()) tblog.fatal("the TAP_ENABLE write was not taken before the read behind it was answered");
  env.expect_value("TAP_ENABLE", check->data[0], value);
  return {write->consumed, check->answered};
}

// A frame whose START may meet the change at the intake filter can go either way.
// Frames after the disable is confirmed and before the enable are discarded whole.
struct Disabled {
  Change off, on;
  bool enabled = false;
};

Time before(Time t, Time span) { return t > span ? t - span : 0; }

void score_disabled(Env& env, int tap, const Disabled& d, bool planted_digest) {
  Time last = d.enabled ? before(d.on.taken, START_DELAY) : NEVER;
  env.score.window(tap, before(d.off.taken, START_DELAY), d.off.confirmed, LOST);
  if (!planted_digest) env.score.forced(tap, d.off.confirmed + 1, last, LOST);
  if (d.enabled) env.score.window(tap, last, d.on.confirmed, LOST);
}

// DISABLED counts every frame discarded whole, a runt (a lone END word) included.
Range disabled_range(Env& env, int tap, const Disabled& d, Time until) {
  Range range;
  Time last = d.enabled ? before(d.on.taken, START_DELAY) : until;
  for (uint64_t id : env.score.tap_frames(tap)) {
    const SentFrame& f = env.score.frame_at(id);
    bool sure = f.sfd > d.off.confirmed && f.sfd < last;
    bool maybe = (f.sfd >= before(d.off.taken, START_DELAY) && f.sfd <= d.off.confirmed) ||
                 (d.enabled && f.sfd >= last && f.sfd <= d.on.confirmed) || (!d.enabled && f.sfd >= until);
    if (sure) range.add(!f.cut, 1);
    else if (maybe) range.add(0, 1);
  }
  return range;
}

void check_disabled(int tap, uint32_t value, Range range) {
  if (planted("gate-disabled-count")) range.add(1, 1);
  if (!range.holds(value))
    tblog.error("tap %d: DISABLED is %u, expected %llu to %llu", tap, value, (unsigned long long)range.low,
                (unsigned long long)range.high);
  else
    tblog.info("tap %d: DISABLED %u (%llu to %llu)", tap, value, (unsigned long long)range.low,
               (unsigned long long)range.high);
}

// Each frame is counted once, in FRAMES or in DISABLED.
void check_once(Env& env, int tap, const std::vector<uint32_t>& values) {
  uint64_t sent = env.score.tap_frames(tap).size();
  uint64_t counted = uint64_t(values[FRAMES]) + values[DISABLED];
  if (counted != sent)
    tblog.error("tap %d: FRAMES %u and DISABLED %u add up to %llu, %llu frames were sent", tap, values[FRAMES],
                values[DISABLED], (unsigned long long)counted, (unsigned long long)sent);
}

void check_no_disabled(Env& env, uint32_t taps) {
  for (int tap = 0; tap < Env::TAPS; tap++)
    if ((taps >> tap) & 1) env.expect_value(("tap " + std::to_string(tap) + " DISABLED").c_str(),
                                            counters(env, tap)[DISABLED], 0);
}

// After Env::finish: every frame of the tap sent after the event gave its record.
void expect_recorded(Env& env, int tap, Time from, const char* event, size_t needed) {
  size_t sent = 0, recorded = 0;
  for (uint64_t id : env.score.tap_frames(tap)) {
    const SentFrame& f = env.score.frame_at(id);
    if (f.sfd <= from) continue;
    if (f.record >= 0) {
      recorded++;
    } else {
      tblog.error("tap %d: frame %s:%d, %s sent after %s (SFD %.3f us), gave no record", tap,
                  env.score.suite_at(f.suite).name.c_str(), f.index, sent ? "a later one" : "the first", event,
                  to_us(f.sfd));
    }
    sent++;
  }
  if (sent < needed) tblog.error("tap %d: %zu frames sent after %s, fewer than the %zu the check needs", tap, sent,
                                 event, needed);
  tblog.info("tap %d: %zu of %zu frames sent after %s gave a record", tap, recorded, sent, event);
}

void expect_undisturbed(Env& env, bool busy) {
  if (busy && env.score.drop_records)
    tblog.error("%llu drop records with one engine gated and seven taps at full rate",
                (unsigned long long)env.score.drop_records);
}

// SCENARIOS

// The tap loses its clock in mid-frame, its engine gates, and every frame sent after
// the link is back must be digested.
void gate_link(Env& env, bool busy) {
  const int tap = 2;
  const uint32_t others = ALL_TAPS & ~bit(tap);
  env.bring_up("default");
  check_start(env);
  feed_recorded(env, tap);
  if (busy) full_traffic(env, others);
  env.sim.run_for(20 * US);

  Phy& phy = *env.phys[tap];
  phy.stop_clock(env.sim.now, 700, 40 * US);
  env.sim.run_until([&] { return phy.stop_done(); }, 100 * US, "the clock stop");
  Time gated = wait_gated(env, tap, others, 30 * US, "its clock stopped");
  if (busy && planted("gate-neighbour")) plant_lost_record(env, (tap + 1) % Env::TAPS, env.sim.now);

  // CLOSED UNTIL THE LINK IS BACK
  // An open gate must be seen on two reads with the link down, so that a read in the
  // cycle between the link bit and the gate flop is not taken for a fault.
  Time up = NEVER, deadline = phy.stop_time() + 40 * US + 1 * MS;
  bool open_before = false;
  while (true) {
    uint32_t status = env.status();
    check_gates(status, others, 0);
    if (link_up(status, tap)) {
      up = env.sim.now;
      break;
    }
    bool open = (status >> (24 + tap)) & 1;
    if (gated != NEVER && open && open_before) check_gates(status, others, bit(tap));
    open_before = open;
    if (env.sim.now > deadline) tblog.fatal("tap %d did not come back up, STATUS %08x", tap, status);
    env.sim.run_for(POLL);
  }
  gates(env, ALL_TAPS);
  env.score.window(tap, phy.stop_time(), up, LOST);
  env.score.expect_link_down(tap, 1, 1);
  if (planted("gate-link-first")) plant_lost_record(env, tap, up);
  tblog.info("tap %d: clock stopped at %.3f us, engine gated by %.3f us, clock back at %.3f us, link up at %.3f us",
             tap, to_us(phy.stop_time()), to_us(gated), to_us(phy.restart_time()), to_us(up));

  env.sim.run_for(60 * US);
  sum_gate_reports();
  env.finish();
  expect_recorded(env, tap, up, "the link came up", 3);
  check_no_disabled(env, ALL_TAPS);
  expect_undisturbed(env, busy);
}

// The tap is disabled under traffic and enabled again inside a frame that is being
// discarded. That frame is discarded whole, and every later one must be digested. The
// alt bank, whose IPv4 template differs, is loaded and swapped in while the engine is
// gated, so its template memory must take the writes.
void gate_enable(Env& env, bool busy) {
  const int tap = 5;
  const uint32_t others = ALL_TAPS & ~bit(tap);
  env.bring_up("default");
  check_start(env);
  feed_recorded(env, tap, 1200, {"default", "alt"});
  if (busy) full_traffic(env, others);
  env.sim.run_for(20 * US);

  Disabled d;
  d.off = set_enable(env, others);
  Time gated = wait_gated(env, tap, others, 40 * US, "the TAP_ENABLE write");
  Time hold_end = env.sim.now + 40 * US;
  stay_gated(env, bit(tap), others, [&] { return env.sim.now >= hold_end; }, 60 * US,
             "its tap is disabled and frames arrive");
  env.load_bank("alt");
  env.swap("alt");
  wait_gated(env, tap, others, 20 * US, "the alt bank was loaded");

  // ENABLE INSIDE A DISCARDED FRAME
  size_t count = env.score.tap_frames(tap).size();
  env.sim.run_until([&] { return env.score.tap_frames(tap).size() > count; }, 40 * US, "a frame on the disabled tap");
  uint64_t inside = env.score.tap_frames(tap).back();
  env.sim.run_for(START_DELAY + 1 * US);
  d.on = set_enable(env, ALL_TAPS);
  d.enabled = true;
  SentFrame frame = env.score.frame_at(inside);  // a copy, the list grows
  if (d.on.taken < frame.sfd + START_DELAY || frame.end <= d.on.confirmed)
    tblog.error("the enable at %.3f to %.3f us did not land inside the discarded frame of %u bytes with SFD at %.3f us",
                to_us(d.on.taken), to_us(d.on.confirmed), frame.length, to_us(frame.sfd));
  gates(env, ALL_TAPS);
  score_disabled(env, tap, d, planted("gate-discard-counted"));
  if (planted("gate-enable-first")) plant_lost_record(env, tap, d.on.confirmed);
  tblog.info("tap %d: disabled at %.3f us, gated by %.3f us, enabled at %.3f us inside the frame with SFD %.3f us",
             tap, to_us(d.off.taken), to_us(gated), to_us(d.on.taken), to_us(frame.sfd));

  env.sim.run_for(60 * US);
  sum_gate_reports();
  env.finish();
  expect_recorded(env, tap, d.on.confirmed, "the enable write", 3);
  std::vector<uint32_t> values = counters(env, tap);
  check_disabled(tap, values[DISABLED], disabled_range(env, tap, d, NEVER));
  check_once(env, tap, values);
  check_no_disabled(env, others);
  expect_undisturbed(env, busy);
}

// The tap is disabled while a long frame passes into its engine. That frame is
// digested, and the frames of every kind after it are discarded and counted only in
// DISABLED.
void gate_midframe(Env& env, bool busy) {
  const int tap = 6;
  const uint32_t others = ALL_TAPS & ~bit(tap);
  env.bring_up("default");
  check_start(env);
  if (busy) full_traffic(env, others);

  // FRAMES OF THE TAP
  const Suite& mix = env.suite("tb_mix");
  std::vector<int> recorded = recorded_frames(env, 800);
  int longest = *std::max_element(recorded.begin(), recorded.end(), [&](int a, int b) {
    return mix.frames[size_t(a)].bytes.size() < mix.frames[size_t(b)].bytes.size();
  });
  const Suite& runts = env.suite("tb_runt");
  int bad_fcs = -1, runt = -1;
  for (size_t i = 0; i < mix.frames.size() && bad_fcs < 0; i++)
    if (!mix.frames[i].fcs_good && mix.frames[i].bytes.size() >= 64) bad_fcs = int(i);
  for (size_t i = 0; i < runts.frames.size() && runt < 0; i++)
    if (runts.frames[i].fcs_good && runts.frames[i].bytes.size() < 64) runt = int(i);
  if (bad_fcs < 0 || runt < 0) tblog.fatal("tb_mix has no bad-FCS frame or tb_runt no runt");

  Phy& phy = *env.phys[tap];
  auto next = [&, position = size_t(0)]() mutable {
    return transmit(env, "tb_mix", recorded[position++ % recorded.size()]);
  };
  const int warm_up = 4;
  for (int i = 0; i < warm_up; i++) phy.queue.push_back(next());
  phy.queue.push_back(transmit(env, "tb_mix", longest));
  for (int i = 0; i < 3; i++) phy.queue.push_back(next());
  phy.queue.push_back(transmit(env, "tb_runt", runt));
  phy.queue.push_back(transmit(env, "tb_mix", bad_fcs));
  TxFrame errored = next();
  errored.error_at = 100;
  errored.error_bytes = 1;
  phy.queue.push_back(errored);
  phy.queue.push_back(transmit(env, "tb_runt", runt));
  for (int i = 0; i < 4; i++) phy.queue.push_back(next());

  // DISABLE INSIDE THE LONG FRAME
  env.sim.run_until([&] { return env.score.tap_frames(tap).size() > size_t(warm_up); }, 300 * US,
                    "the long frame to start");
  uint64_t long_id = env.score.tap_frames(tap)[warm_up];
  if (planted("gate-midframe-record")) plant_lost_record(env, tap, env.score.frame_at(long_id).sfd - 1);
  env.sim.run_for(START_DELAY + 1 * US);
  Disabled d;
  d.off = set_enable(env, others);
  SentFrame passing = env.score.frame_at(long_id);  // a copy, the list grows
  if (d.off.taken < passing.sfd + START_DELAY || passing.end <= d.off.confirmed)
    tblog.error("the disable at %.3f to %.3f us did not land inside the frame of %u bytes with SFD at %.3f us",
                to_us(d.off.taken), to_us(d.off.confirmed), passing.length, to_us(passing.sfd));
  Time gated = wait_gated(env, tap, others, 40 * US, "the frame in flight at the disable ended");
  stay_gated(env, bit(tap), others, [&] { return phy.idle(); }, 300 * US, "the frames after the long one arrive");
  Time hold_end = env.sim.now + 10 * US;
  stay_gated(env, bit(tap), others, [&] { return env.sim.now >= hold_end; }, 20 * US, "its tap is disabled");
  tblog.info("tap %d: disabled at %.3f us inside the frame of %u bytes from %.3f to %.3f us, gated by %.3f us", tap,
             to_us(d.off.taken), passing.length, to_us(passing.sfd), to_us(env.score.frame_at(long_id).end),
             to_us(gated));

  // ENABLE AGAIN
  d.on = set_enable(env, ALL_TAPS);
  d.enabled = true;
  gates(env, ALL_TAPS);
  feed_recorded(env, tap);
  score_disabled(env, tap, d, false);
  env.sim.run_for(40 * US);
  sum_gate_reports();
  env.finish();

  if (env.score.frame_at(long_id).record < 0)
    tblog.error("tap %d: the frame in flight at the disable (SFD %.3f us) gave no record", tap,
                to_us(env.score.frame_at(long_id).sfd));
  expect_recorded(env, tap, d.on.confirmed, "the enable write", 3);
  std::vector<uint32_t> values = counters(env, tap);
  check_disabled(tap, values[DISABLED], disabled_range(env, tap, d, NEVER));
  check_once(env, tap, values);
  check_no_disabled(env, others);
  expect_undisturbed(env, busy);
}

// PROBE BUS AND COUNTERS OF A GATED ENGINE

// Every bit but the cycle count is zero. The cycle count steps as in any capture, which
// trace::Host::run checks.
void expect_idle(const trace::Capture& c) {
  uint64_t idle = planted("gate-probe-idle") ? trace::WORD_TAKEN : 0;
  size_t wrong = 0;
  for (size_t i = 0; i < c.samples.size(); i++) {
    uint64_t sample = c.samples[i];
    if ((sample & PROBE_FIELDS) != idle && ++wrong <= 3)
      tblog.error("trace %s: sample %zu is %012llx, not the idle sample %011llx", c.name.c_str(), i,
                  (unsigned long long)sample, (unsigned long long)idle);
  }
  if (wrong > 3) tblog.error("trace %s: %zu samples in all are not the idle sample", c.name.c_str(), wrong);
  if (c.samples.empty()) tblog.error("trace %s: no sample read back", c.name.c_str());
  tblog.info("trace %s: %zu samples, %zu not idle", c.name.c_str(), c.samples.size(), wrong);
}

void expect_held(int tap, std::vector<uint32_t> held, const std::vector<uint32_t>& later, uint32_t link_downs) {
  if (planted("gate-held-counters")) held[FRAMES]++;
  for (int c = 0; c < LINK_DOWN; c++)
    if (later[c] != held[c])
      tblog.error("tap %d: %s went from %u to %u while its engine was gated", tap, COUNTER_NAMES[c], held[c],
                  later[c]);
  uint32_t wanted = held[LINK_DOWN] + link_downs + (planted("gate-link-down-count") ? 1 : 0);
  if (later[LINK_DOWN] != wanted)
    tblog.error("tap %d: LINK_DOWN went from %u to %u while its engine was gated, expected %u", tap, held[LINK_DOWN],
                later[LINK_DOWN], wanted);
}

void gate_probe(Env& env) {
  const int disabled = 1, flapping = 4, quiet = 7;
  const uint32_t gated = bit(disabled) | bit(flapping), running = ALL_TAPS & ~gated;
  env.bring_up("default");
  check_start(env);
  env.trace.wait_memory_ready(400 * US);
  feed_recorded(env, disabled);
  feed_recorded(env, flapping);
  full_traffic(env, running & ~bit(quiet));
  env.sim.run_for(20 * US);

  Disabled d;
  d.off = set_enable(env, running);
  Time closed = std::max(wait_gated(env, disabled, running, 40 * US, "its tap was disabled"),
                         wait_gated(env, flapping, running, 40 * US, "its tap was disabled"));
  env.sim.run_for(2 * US);
  std::vector<uint32_t> held_disabled = counters(env, disabled), held_flapping = counters(env, flapping);
  Time held_at = env.sim.now;

  // LINK DROPS WHILE GATED
  Phy& phy = *env.phys[flapping];
  const int drops = 2;
  for (int drop = 0; drop < drops; drop++) {
    phy.stop_clock(env.sim.now, 300, 20 * US);
    env.sim.run_until([&] { return phy.stop_done(); }, 100 * US, "the clock stop");
    env.sim.run_for(4 * US);
    bool back = false;
    Time deadline = env.sim.now + 1 * MS;
    while (!back) {
      uint32_t status = env.status();
      back = link_up(status, flapping) && phy.clock_running();
      check_gates(status, running, gated);
      if (env.sim.now > deadline) tblog.fatal("tap %d did not come back up, STATUS %08x", flapping, status);
      env.sim.run_for(POLL);
    }
    tblog.info("tap %d: link drop %d at %.3f us, link up again by %.3f us", flapping, drop + 1,
               to_us(phy.stop_time()), to_us(env.sim.now));
  }
  Time hold_end = env.sim.now + 20 * US;
  stay_gated(env, gated, running, [&] { return env.sim.now >= hold_end; }, 40 * US, "the taps are disabled");

  // PROBE
  trace::Setup setup;
  setup.engine = disabled;
  setup.force = true;
  setup.pre_depth = 200;
  setup.post_depth = 1500;
  expect_idle(env.trace.run("gated engine " + std::to_string(disabled), setup, 200 * US));
  setup.engine = quiet;
  expect_idle(env.trace.run("ungated engine " + std::to_string(quiet) + " without traffic", setup, 200 * US));
  gates(env, running);

  // COUNTERS
  auto request = env.queue_read(uint16_t(COUNTER_BLOCK + 16 * disabled), 16);
  env.wait_answer(request);
  std::vector<uint32_t> later_disabled = request->data, later_flapping = counters(env, flapping);
  expect_held(disabled, held_disabled, later_disabled, 0);
  expect_held(flapping, held_flapping, later_flapping, drops);
  Range range = disabled_range(env, disabled, d, before(request->consumed, START_DELAY));
  uint32_t since = 0;
  for (uint64_t id : env.score.tap_frames(disabled)) {
    Time sfd = env.score.frame_at(id).sfd;
    since += sfd > held_at && sfd < before(request->consumed, START_DELAY);
  }
  if (later_disabled[DISABLED] < held_disabled[DISABLED] + since)
    tblog.error("tap %d: DISABLED went from %u to %u while %u frames were discarded", disabled,
                held_disabled[DISABLED], later_disabled[DISABLED], since);
  check_disabled(disabled, later_disabled[DISABLED], range);
  if (later_flapping[DISABLED] <= held_flapping[DISABLED])
    tblog.error("tap %d: DISABLED stayed at %u while its frames were discarded", flapping, later_flapping[DISABLED]);
  tblog.info("gated from %.3f us: tap %d DISABLED %u to %u, tap %d LINK_DOWN %u to %u", to_us(closed), disabled,
             held_disabled[DISABLED], later_disabled[DISABLED], flapping, held_flapping[LINK_DOWN],
             later_flapping[LINK_DOWN]);

  // CORE RESET WHILE GATED
  auto reset = env.reset_with_access(1, true, {Env::ExtraRead{TAP_ENABLE, running, ALL_TAPS, true}});
  for (int tap : {disabled, flapping}) {
    env.score.window(tap, before(d.off.taken, START_DELAY), d.off.confirmed, LOST);
    env.score.forced(tap, d.off.confirmed + 1, reset.sent, LOST);
  }
  env.score.core_reset(reset.sent, reset.confirmed);
  if (reset.status & 0x0E) tblog.error("STATUS %08x after a core reset: bank valid, swap pending or shadow loaded",
                                       reset.status);
  for (int tap = 0; tap < Env::TAPS; tap++) {
    Time up = env.wait_link(tap, 500 * US);
    env.score.window(tap, reset.sent, up + 2 * US, LOST);
  }
  gates(env, ALL_TAPS);
  env.load_bank("default");
  env.swap("default");
  Time swapped = env.sim.now;
  env.sim.run_for(40 * US);
  sum_gate_reports();
  env.finish();
  expect_recorded(env, disabled, swapped, "the core reset and bank swap", 3);
  expect_recorded(env, flapping, swapped, "the core reset and bank swap", 3);
  check_no_disabled(env, ALL_TAPS);
}

ScenarioRegistration link_quiet("gate_link", [](Env& env) { gate_link(env, false); }, Set::Short);
ScenarioRegistration link_busy("gate_link_busy", [](Env& env) { gate_link(env, true); }, Set::Short);
ScenarioRegistration enable_quiet("gate_enable", [](Env& env) { gate_enable(env, false); }, Set::Short);
ScenarioRegistration enable_busy("gate_enable_busy", [](Env& env) { gate_enable(env, true); }, Set::Short);
ScenarioRegistration midframe_quiet("gate_midframe", [](Env& env) { gate_midframe(env, false); }, Set::Short);
ScenarioRegistration midframe_busy("gate_midframe_busy", [](Env& env) { gate_midframe(env, true); }, Set::Short);
ScenarioRegistration probe("gate_probe", gate_probe, Set::Short);

}  // namespace
