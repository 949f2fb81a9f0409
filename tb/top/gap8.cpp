#include <algorithm>
#include <array>
#include <memory>
#include <utility>

#include "line_runs.h"
#include "scenarios.h"

namespace {

constexpr int TAPS = Env::TAPS;

// SUSTAINED RUNS AT AN 8-BYTE GAP
// Stacks that walk every header word, on every tap, at the shortest legal gap, with a 2-byte
// preamble and with the SFD alone. Release 1.1 has a burst limit from 64 to 70 bytes, and a
// run there is about twice that limit, so the loss it derives shows well inside the run. At
// 98 and 100 bytes, which kept the smallest margins of release 1.1, and at 71 bytes, 8,000
// frames fill the speed bridge if the engine falls 0.4 cycles a frame behind the line.
struct Case {
  const char* name;  // the case run alone
  const char* group;
  int preamble;
  int frames;  // on each tap
};

const Case CASES[] = {
    {"gap8_runs_64_2", "walk_64", SHORT_PREAMBLE, 3000},   {"gap8_runs_64_1", "walk_64", SFD_ALONE, 3000},
    {"gap8_runs_66_2", "walk_66", SHORT_PREAMBLE, 4000},   {"gap8_runs_66_1", "walk_66", SFD_ALONE, 4000},
    {"gap8_runs_68_2", "walk_68", SHORT_PREAMBLE, 8000},   {"gap8_runs_68_1", "walk_68", SFD_ALONE, 6000},
    {"gap8_runs_69_2", "walk_69", SHORT_PREAMBLE, 16000},  {"gap8_runs_70_1", "walk_70", SFD_ALONE, 16000},
    {"gap8_runs_98_2", "walk_98", SHORT_PREAMBLE, 8000},   {"gap8_runs_98_1", "walk_98", SFD_ALONE, 8000},
    {"gap8_runs_100_2", "walk_100", SHORT_PREAMBLE, 8000}, {"gap8_runs_100_1", "walk_100", SFD_ALONE, 8000},
    {"gap8_runs_71_2", "walk_71", SHORT_PREAMBLE, 8000},   {"gap8_runs_71_1", "walk_71", SFD_ALONE, 8000},
};

constexpr size_t CASE_COUNT = sizeof CASES / sizeof CASES[0];

// LONGEST STACKS
// The longest walks end on a step that fails. These are the longest of the critical lengths
// and of each carrier service at each level, at the length of its smallest margin, sent on
// the bank that enables every tunnel kind. No payload reaches its P of 64 bytes, so the
// strings are those of P = 256.
const Case LONGEST[] = {
    {"gap8_longest_geneve_67", "geneve_cut_67", SFD_ALONE, 8000},
    {"gap8_longest_pw_77", "pw_geneve_cut_77", SFD_ALONE, 8000},
    {"gap8_longest_gre_mpls_83", "gre_mpls_geneve_cut_83", SFD_ALONE, 8000},
    {"gap8_longest_eoip_89", "eoip_geneve_cut_89", SFD_ALONE, 8000},
    {"gap8_longest_pw_pw_67", "pw_pw_cut_67", SFD_ALONE, 4000},
    {"gap8_longest_pw_eoip_75", "pw_eoip_cut_75", SFD_ALONE, 4000},
    {"gap8_longest_ip_gre_mpls_67", "ip_gre_mpls_cut_67", SFD_ALONE, 4000},
};

constexpr size_t LONGEST_COUNT = sizeof LONGEST / sizeof LONGEST[0];
constexpr const char* EVERY_KIND = "carrier";
constexpr uint16_t BANK = 0x1000, BANK_GENEVE = 0x006, BANK_SERVICES = 0x007;
constexpr uint32_t GENEVE_ENABLE = 1u << 16, EVERY_SERVICE = 7;

struct Run {
  const Case* spec;
  const Stack* stack;
  Spans spans;
  Snapshot before, after;
};

// A frame dropped by the speed bridge is counted in the END of the next frame taken, so one
// frame at the standard spacing follows every run once the FIFO has drained.
void drain_and_flush(Env& env, const char* group) {
  env.sim.run_for(200 * US);
  Spans flush = queue_stack(env, group, 1, STANDARD_GAP, STANDARD_PREAMBLE, -1);
  wait_stack(env, flush, 64);
  env.sim.run_for(20 * US);
}

Run send_case(Env& env, const Case& spec, int launch) {
  Run run{&spec, &rate_stack(spec.group), {}, read_counters(env), {}};
  run.spans = queue_stack(env, spec.group, spec.frames, SHORT_GAP, spec.preamble, launch);

  // A frame changed on the wire but not in the scoreboard stands for a lost one.
  static Frame broken;
  if (planted("gap8-corrupt")) {
    TxFrame& victim = env.phys[2]->queue[size_t(spec.frames / 2)];
    broken = *victim.frame;
    broken.bytes[40] ^= 0x08;
    victim.frame = &broken;
  }

  wait_stack(env, run.spans, run.stack->length);

  // Losses are counted by check_case, so the scoreboard lets them pass.
  allow_drops(env, run.spans);
  drain_and_flush(env, spec.group);
  run.after = read_counters(env);
  return run;
}

// CHECKS
// No frame may be lost: every frame gives its record, BRIDGE_DROPS stays, and FRAMES and
// DIGESTED rise by the frames sent and the flush frame.
void check_case(Env& env, const Run& run) {
  const Case& spec = *run.spec;
  const Stack& stack = *run.stack;
  double line = line_cycles(stack.length, SHORT_GAP, spec.preamble);
  char label[64];
  std::snprintf(label, sizeof label, "%s, %d-byte preamble", spec.group, spec.preamble);
  check_spacing(env, run.spans, line * CORE_NS * 1000, label, SHORT_GAP, spec.preamble);

  size_t lost_taps = 0, lost_total = 0;
  long first_anywhere = -1;
  for (int tap = 0; tap < TAPS; tap++) {
    Loss loss = run_loss(env, run.spans, tap);
    uint32_t drops = run.after[tap].bridge_drops - run.before[tap].bridge_drops;
    uint32_t frames = run.after[tap].frames - run.before[tap].frames;
    uint32_t digested = run.after[tap].digested - run.before[tap].digested;
    size_t sent = run.spans[tap].count;
    tblog.info("tap %d, %s: %zu frames sent, %zu lost, first lost frame %ld; BRIDGE_DROPS %u, FRAMES %u, DIGESTED %u;"
               " %.2f cycles a frame taken after the first loss", tap, label, sent, loss.lost, loss.first_lost, drops,
               frames, digested, cycles_of(loss.rate));
    if (loss.lost)
      tblog.error("tap %d, %s: %zu of %zu frames lost, the first at frame %ld", tap, label, loss.lost, sent,
                  loss.first_lost);
    if (drops) tblog.error("tap %d, %s: BRIDGE_DROPS rose by %u", tap, label, drops);
    if (frames != sent + 1 || digested != sent + 1)
      tblog.error("tap %d, %s: FRAMES rose by %u and DIGESTED by %u for %zu frames", tap, label, frames, digested,
                  sent + 1);
    if (run.after[tap].records_dropped)
      tblog.error("tap %d, %s: RECORDS_DROPPED is %u", tap, label, run.after[tap].records_dropped);
    lost_taps += loss.lost > 0;
    lost_total += loss.lost;
    if (loss.first_lost >= 0 && (first_anywhere < 0 || loss.first_lost < first_anywhere))
      first_anywhere = loss.first_lost;
  }

  Limit limit = burst_limit(FIFO_WORDS, frame_words(stack.length), line, stack.engine_cycles);
  char derived[64] = "no burst limit";
  if (limit.any) std::snprintf(derived, sizeof derived, "burst limit %.0f to %.0f frames", limit.low, limit.high);
  tblog.info("%s: %d frames on each of %d taps, %d-byte gap, %.1f line cycles a frame, %.2f engine cycles derived,"
             " margin %.2f, %s; %zu lost on %zu taps, first at frame %ld", label, spec.frames, TAPS, SHORT_GAP, line,
             stack.engine_cycles, line - stack.engine_cycles, derived, lost_total, lost_taps, first_anywhere);
}

// SCENARIOS
// The tunnel words must read back from the shadow bank before the swap makes it active.
void swap_to_every_kind(Env& env) {
  env.load_bank(EVERY_KIND);
  const std::vector<uint32_t>& words = env.bank(EVERY_KIND).words;
  if (!(words[BANK_GENEVE] & GENEVE_ENABLE) || words[BANK_SERVICES] != EVERY_SERVICE)
    tblog.fatal("bank %s has words 0x006 %08x and 0x007 %08x, not every tunnel kind", EVERY_KIND,
                words[BANK_GENEVE], words[BANK_SERVICES]);
  env.expect_value("shadow bank word 0x006", env.read(BANK + BANK_GENEVE), words[BANK_GENEVE]);
  env.expect_value("shadow bank word 0x007", env.read(BANK + BANK_SERVICES), EVERY_SERVICE);
  env.swap(EVERY_KIND);
}

void run_cases(Env& env, const std::vector<const Case*>& cases, bool every_kind = false) {
  PrintedQuota quota;
  env.bring_up("wide");
  if (every_kind) swap_to_every_kind(env);
  std::vector<Run> runs;
  for (const Case* spec : cases) runs.push_back(send_case(env, *spec, 300 + int(runs.size())));
  env.finish();
  quota.renew();
  for (const Run& run : runs) check_case(env, run);
  if (env.score.drop_records) tblog.error("%llu drop records", (unsigned long long)env.score.drop_records);
}

void gap8_runs(Env& env) {
  std::vector<const Case*> cases;
  for (const Case& spec : CASES) cases.push_back(&spec);
  run_cases(env, cases);
}

void gap8_longest(Env& env) {
  std::vector<const Case*> cases;
  for (const Case& spec : LONGEST) cases.push_back(&spec);
  run_cases(env, cases, true);
}

// MINIMUM FRAMES ON EVERY TAP
// Eight taps of 64-byte frames at an 8-byte gap with the SFD alone give 13.70 million
// records a second, the most that the record path must carry.
void feed_shortest(Env& env) {
  env.feed_all("tb_min");
  for (Feeder& feeder : env.feeders) {
    feeder.gap_low = feeder.gap_high = SHORT_GAP;
    feeder.preamble = SFD_ALONE;
  }
}

Spans sent_since(Env& env, const std::array<size_t, TAPS>& first) {
  Spans spans;
  for (int tap = 0; tap < TAPS; tap++) spans[tap] = {first[tap], env.score.tap_frames(tap).size() - first[tap]};
  return spans;
}

std::array<size_t, TAPS> frames_so_far(Env& env) {
  std::array<size_t, TAPS> sizes;
  for (int tap = 0; tap < TAPS; tap++) sizes[tap] = env.score.tap_frames(tap).size();
  return sizes;
}

// Every frame of the traffic gave its record, nothing was dropped on the way, and the
// traffic kept to its spacing.
void check_delivered(Env& env, const Spans& spans, const Snapshot& before, const char* run) {
  check_spacing(env, spans, line_cycles(64, SHORT_GAP, SFD_ALONE) * CORE_NS * 1000, run, SHORT_GAP, SFD_ALONE);
  for (int tap = 0; tap < TAPS; tap++) {
    Loss loss = run_loss(env, spans, tap);
    const std::vector<uint32_t>& counters = env.final_counters[tap];
    uint32_t drops = counters[BRIDGE_DROPS] - before[tap].bridge_drops;
    uint32_t frames = counters[FRAMES] - before[tap].frames;
    tblog.info("tap %d, %s: %zu frames, %zu without a record, RECORDS_DROPPED %u, BRIDGE_DROPS %u", tap, run,
               spans[tap].count, loss.lost, counters[RECORDS_DROPPED], drops);
    if (loss.lost)
      tblog.error("tap %d, %s: %zu of %zu frames gave no record, the first at frame %ld", tap, run, loss.lost,
                  spans[tap].count, loss.first_lost);
    if (counters[RECORDS_DROPPED]) tblog.error("tap %d, %s: RECORDS_DROPPED is %u", tap, run, counters[RECORDS_DROPPED]);
    if (drops) tblog.error("tap %d, %s: BRIDGE_DROPS rose by %u", tap, run, drops);
    if (frames != spans[tap].count)
      tblog.error("tap %d, %s: FRAMES rose by %u for %zu frames", tap, run, frames, spans[tap].count);
  }
  if (env.score.drop_records) tblog.error("%s: %llu drop records", run, (unsigned long long)env.score.drop_records);
}

// How long records waited between the SFD of their frame and their arrival at the host
struct Waits {
  double longest_us = 0;
  Time last_late = 0;  // arrival of the last record that waited more than LATE
};

constexpr Time LATE = 20 * US;

Waits record_waits(Env& env, const Spans& spans) {
  Waits waits;
  for (int tap = 0; tap < TAPS; tap++) {
    const std::vector<uint64_t>& list = env.score.tap_frames(tap);
    for (size_t k = spans[tap].first; k < spans[tap].first + spans[tap].count; k++) {
      const SentFrame& f = env.score.frame_at(list[k]);
      if (f.record < 0) continue;
      Time arrival = env.score.record_at(size_t(f.record)).arrival;
      waits.longest_us = std::max(waits.longest_us, to_us(arrival - f.sfd));
      if (arrival - f.sfd > LATE) waits.last_late = std::max(waits.last_late, arrival);
    }
  }
  return waits;
}

// HOST STALL
// The host stops taking upstream words for 80 us (the assumed stall) while every tap runs
// at full rate. That brings 1,096 records, which the 2,048-entry record FIFO must hold. The
// link then runs at the assumed 300 MB/s, of which the records need 277.4 MB/s, so the
// backlog drains in about 1 ms, and the traffic goes on for 1.5 ms after the stall.
constexpr Time HOST_STALL = 80 * US;
constexpr Time STALL_LEAD = 40 * US;
constexpr Time STALL_TAIL = 1500 * US;

void gap8_host_stall(Env& env) {
  PrintedQuota quota;
  env.bring_up("default");
  env.bridge.upstream_rate = 0.75;
  Snapshot before = read_counters(env);
  std::array<size_t, TAPS> first = frames_so_far(env);
  feed_shortest(env);
  env.sim.run_for(STALL_LEAD);

  // The image finishes the block it has begun, so the stall starts at its last word.
  env.bridge.hold_txe = true;
  Time stall_asked = env.sim.now;
  env.sim.run_for(planted("stall-long") ? 2 * HOST_STALL : HOST_STALL);
  env.bridge.hold_txe = false;
  Time stall_end = env.sim.now;
  env.sim.run_for(STALL_TAIL);
  Time traffic_end = env.sim.now;
  env.stop_traffic();
  env.finish();
  quota.renew();

  Spans spans = sent_since(env, first);
  check_delivered(env, spans, before, "host stall");

  // The stall as the record stream shows it, and the frames that arrived meanwhile
  std::vector<Time> arrivals, sfds;
  for (int tap = 0; tap < TAPS; tap++)
    for (size_t k = spans[tap].first; k < spans[tap].first + spans[tap].count; k++) {
      const SentFrame& f = env.score.frame_at(env.score.tap_frames(tap)[k]);
      sfds.push_back(f.sfd);
      if (f.record >= 0) arrivals.push_back(env.score.record_at(size_t(f.record)).arrival);
    }
  Time last_before = 0, first_after = NEVER;
  for (Time arrival : arrivals) {
    if (arrival <= stall_asked + 2 * US) last_before = std::max(last_before, arrival);
    if (arrival >= stall_end) first_after = std::min(first_after, arrival);
  }
  uint64_t made = 0;
  for (Time sfd : sfds) made += sfd >= last_before && sfd < first_after;
  Waits waits = record_waits(env, spans);
  double gap_us = first_after == NEVER ? 0 : to_us(first_after - last_before);
  tblog.info("host stall: no record for %.1f us, %llu frames arrived meanwhile; records waited up to %.1f us, the last"
             " that waited over %.0f us arrived %.1f us after the stall", gap_us, (unsigned long long)made,
             waits.longest_us, to_us(LATE), waits.last_late > stall_end ? to_us(waits.last_late - stall_end) : 0.0);
  // The block that the image has begun when the host stops may end up to 64 words later.
  if (gap_us < to_us(HOST_STALL) - 2)
    tblog.error("host stall: the record stream paused only %.1f us, %.0f us asked", gap_us, to_us(HOST_STALL));
  if (waits.last_late + 100 * US > traffic_end)
    tblog.error("host stall: records still waited over %.0f us within 100 us of the end of the traffic",
                to_us(LATE));
}

// READBACK UNDER FULL RECORD LOAD
// The records of this traffic need 277.4 MB/s of the assumed 300 MB/s link. With at most
// four records messages (324 words) ahead of each 66-word trace message, as in release 1.1,
// records would keep 83.1% of the link, 249.2 MB/s, and the record FIFO would gain 1.39
// million records a second, so 2,047 usable entries would fill in 1.5 ms. The engines of
// release 1.1 give 12.5 million records a second (253 MB/s), which fill its 1,022 usable
// entries in 1,022 / 0.19 M = 5.3 ms. Meanwhile the readback gets 66 of every 390 words,
// 12.3 million trace words a second, so it must hold more than 5.3 ms x 12.3 M = 65,000
// words. The capture read back is the 8,192 ring samples and 80,000 post-trigger samples,
// 132,288 words, twice that. Beside records that do not fill the link it takes about
// 25 ms at the 22 MB/s that they leave.
constexpr uint32_t READBACK_POST = 80000;
constexpr int READBACK_ENGINE = 6;
constexpr Time POLL_INTERVAL = 50 * US;

// One host stall of 40 us, 2 ms into the readback, and STATUS reads queued at a fixed
// interval from 0.5 ms before the stall to 2 ms after it. The stall leaves about 550 records
// waiting, which drain in about 1.4 ms at the 95.2% of the link that records keep while
// they wait without a break. Meanwhile a read can wait behind 16 records messages, a trace
// message and 16 more, and the host model flags more than 16 in a row. The reads are kept
// to that window because each response takes the turn of a trace message, which would
// leave records more of the link than the derivation above gives them.
constexpr Time READBACK_STALL_AT = 2 * MS;
constexpr Time READBACK_STALL = 40 * US;
constexpr Time POLL_BEFORE = 500 * US, POLL_AFTER = 2 * MS;

class ReadbackEvents : public Agent {
 public:
  explicit ReadbackEvents(Env& env) : env_(env) { env.sim.add(this); }
  void start() {
    stall_from = env_.sim.now + READBACK_STALL_AT;
    stall_to = stall_from + READBACK_STALL;
    next_read_ = stall_from - POLL_BEFORE;
    plan();
  }
  void stop() {
    next_read_ = NEVER;
    env_.bridge.hold_txe = false;
    plan();
  }
  void fire(Time now) override {
    if (now >= next_read_) {
      reads.push_back(env_.queue_read(0x0003));
      next_read_ = now + POLL_INTERVAL < stall_to + POLL_AFTER ? now + POLL_INTERVAL : NEVER;
    }
    if (now == stall_from) env_.bridge.hold_txe = true;
    if (now == stall_to) env_.bridge.hold_txe = false;
    plan();
  }
  std::vector<std::shared_ptr<ReadRequest>> reads;
  Time stall_from = NEVER, stall_to = NEVER;

 private:
  void plan() {
    next = next_read_;
    Time now = env_.sim.now;
    if (stall_from > now) next = std::min(next, stall_from);
    if (stall_to > now) next = std::min(next, stall_to);
  }
  Env& env_;
  Time next_read_ = NEVER;
};

void gap8_readback(Env& env) {
  PrintedQuota quota;
  env.bring_up("default");
  env.bridge.upstream_rate = 0.75;
  env.trace.wait_memory_ready(400 * US);
  Snapshot before = read_counters(env);
  std::array<size_t, TAPS> first = frames_so_far(env);
  feed_shortest(env);
  env.sim.run_for(20 * US);

  trace::Setup setup;
  setup.engine = READBACK_ENGINE;
  setup.force = true;
  setup.pre_depth = trace::RING;
  setup.post_depth = planted("readback-short") ? 2000 : READBACK_POST;
  trace::Capture capture = env.trace.start("readback under full record load", setup);
  env.trace.wait_done(Time(double(trace::RING + setup.post_depth) * CORE_NS) * NS + 200 * US);
  env.trace.collect(capture);

  // The agent is added to the simulation for good, so it must outlive the scenario.
  static std::vector<std::unique_ptr<ReadbackEvents>> agents;
  agents.push_back(std::make_unique<ReadbackEvents>(env));
  ReadbackEvents& events = *agents.back();

  uint64_t records = env.host.records, record_bytes = env.host.record_bytes, trace_bytes = env.host.trace_bytes;
  Time start = env.sim.now;
  events.start();
  env.trace.read_samples(capture, 80 * MS);
  events.stop();
  double seconds = double(env.trace.readback.last_word - start) * 1e-12;
  uint64_t words = env.trace.readback.count;
  double record_rate = double(env.host.record_bytes - record_bytes) / seconds;
  double trace_rate = double(env.host.trace_bytes - trace_bytes) / seconds;
  tblog.info("readback of %llu trace words in %.2f ms beside %.3f M records/s: records %.1f MB/s, trace %.1f MB/s",
             (unsigned long long)words, seconds * 1e3, double(env.host.records - records) / seconds / 1e6,
             record_rate / 1e6, trace_rate / 1e6);
  env.sim.run_for(20 * US);
  env.stop_traffic();
  env.trace.check_capture(capture);
  env.trace.keep(capture);
  env.finish();
  quota.renew();

  Spans spans = sent_since(env, first);
  check_delivered(env, spans, before, "readback");
  env.trace.check_kept();
  Waits waits = record_waits(env, spans);
  double longest_read = 0;
  for (const auto& read : events.reads)
    if (read->answered != NEVER && read->consumed != NEVER)
      longest_read = std::max(longest_read, to_us(read->answered - read->consumed));
  Time readback_end = env.trace.readback.last_word;
  tblog.info("readback: records waited up to %.1f us, the last that waited over %.0f us arrived %.1f us after the"
             " %.0f us stall; %zu STATUS reads, answered within %.1f us of being taken", waits.longest_us, to_us(LATE),
             waits.last_late > events.stall_to ? to_us(waits.last_late - events.stall_to) : 0.0,
             to_us(READBACK_STALL), events.reads.size(), longest_read);
  if (events.stall_to > readback_end)
    tblog.error("readback: the readback ended at %.1f us, before the host stall did", to_us(readback_end));
  if (waits.last_late + 100 * US > readback_end)
    tblog.error("readback: records still waited over %.0f us within 100 us of the end of the readback", to_us(LATE));

  // The readback must outlast what the old message rule would have survived.
  uint32_t wanted = 3 * (trace::RING + READBACK_POST) / 2;
  if (words < wanted) tblog.error("readback: %llu trace words read back, %u wanted", (unsigned long long)words, wanted);
}

template <size_t N>
void gap8_case(Env& env) {
  run_cases(env, {&CASES[N]});
}

template <size_t N>
void longest_case(Env& env) {
  run_cases(env, {&LONGEST[N]}, true);
}

template <size_t... N>
std::vector<ScenarioRegistration> register_cases(std::index_sequence<N...>) {
  return {ScenarioRegistration(CASES[N].name, gap8_case<N>, Set::Named)...};
}

template <size_t... N>
std::vector<ScenarioRegistration> register_longest(std::index_sequence<N...>) {
  return {ScenarioRegistration(LONGEST[N].name, longest_case<N>, Set::Named)...};
}

const ScenarioRegistration registrations[] = {
    {"gap8_runs", gap8_runs, Set::Long},
    {"gap8_longest", gap8_longest, Set::Long},
    {"gap8_host_stall", gap8_host_stall, Set::Long},
    {"gap8_readback", gap8_readback, Set::Long},
};
const std::vector<ScenarioRegistration> case_registrations = register_cases(std::make_index_sequence<CASE_COUNT>());
const std::vector<ScenarioRegistration> longest_registrations =
    register_longest(std::make_index_sequence<LONGEST_COUNT>());

}  // namespace
