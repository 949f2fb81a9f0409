#include <algorithm>

#include "line_runs.h"
#include "mode_checks.h"
#include "scenarios.h"

namespace {

constexpr uint16_t SWAP = 0x0002, STATUS = 0x0003, STATUS_CLEAR = 0x0004;
constexpr uint32_t ACTIVE = 0x1, PENDING = 0x4, REFUSED = 0x10;
constexpr int SHOWN = 5;

// The specification's spacing, and the core clock against the board oscillator's tolerance
constexpr double SPACING_US = 8192 * 0.020;
constexpr double CLOCK_TOLERANCE = 100e-6;

// The bank that bring_up made active holds the default content, which takes every frame,
// and the other one alt, which takes only UDP and IPv6. A frame of tb_min that is TCP or
// ICMP is therefore selected by one bank and not the other.
std::array<std::string, 2> load_both(Env& env) {
  if (planted("swap-same-rules")) {
    env.load_bank("default");
    return {"default", "default"};
  }
  env.load_bank("alt");
  std::array<std::string, 2> contents;
  contents[size_t(env.active_bank)] = "default";
  contents[size_t(!env.active_bank)] = "alt";
  return contents;
}

// 8-byte gaps on every tap, with 2-byte preambles on the even taps and the SFD alone on the odd ones
void short_gap_traffic(Env& env, const std::string& even, const std::string& odd) {
  if (planted("swap-idle") || planted("return-idle")) return;
  for (int tap = 0; tap < Env::TAPS; tap++) {
    Feeder& feeder = env.feed(tap, tap % 2 ? odd : even);
    feeder.gap_low = feeder.gap_high = 8;
    feeder.preamble = tap % 2 ? 1 : 2;
  }
}

// One round of the host: a SWAP write, a STATUS read behind it, and a clear of the
// refused flag when it is set. Commands are carried out in order, so the read shows the
// outcome of the request.
struct Attempt {
  Time sent = 0;       // SWAP write taken from the bridge
  Time read_sent = 0;  // STATUS read taken from the bridge
  Time answered = 0;
  uint32_t status = 0;
  bool accepted = false;
};

Attempt request_swap(Env& env, const std::array<std::string, 2>& contents, bool request = true) {
  auto write = env.write(SWAP, request ? 1 : 0);
  auto read = env.queue_read(STATUS);
  env.wait_answer(read);
  Attempt a{write->consumed, read->consumed, read->answered, read->data[0], false};
  a.accepted = int(a.status & ACTIVE) != env.active_bank;
  if (a.accepted == bool(a.status & REFUSED))
    tblog.error("STATUS %08x after a swap request from bank %d: the active bank and the refused flag disagree",
                a.status, env.active_bank);
  if (a.status & REFUSED) env.write(STATUS_CLEAR, REFUSED);
  if (a.accepted) {
    int bank = int(a.status & ACTIVE);
    env.score.swap(bank, env.score.add_content(contents[size_t(bank)]), a.sent, a.answered);
    env.active_bank = bank;
    env.active_content = contents[size_t(bank)];
  }
  return a;
}

// SPACING SEEN FROM THE HOST
// A clear lies after the last read that showed the swap pending was taken, and before
// the first read that showed it done was answered. An accepted swap must therefore come
// at least the spacing after the first of those, and a refusal for spacing at most the
// spacing after the second.
struct HostSwaps {
  int accepted = 0, refused_pending = 0, refused_spacing = 0;
  double closest_accept_us = 1e9, latest_refusal_us = 0;
};

HostSwaps check_host_spacing(const std::vector<Attempt>& attempts) {
  HostSwaps result;
  Time pending_seen = 0, clear_seen = 0;
  bool any_swap = false;
  double floor_us = SPACING_US * (1 - CLOCK_TOLERANCE);
  double ceiling_us = SPACING_US * (1 + CLOCK_TOLERANCE);
  int shown = 0;
  for (const Attempt& a : attempts) {
    if (a.accepted) {
      result.accepted++;
      if (any_swap) {
        double most = to_us(a.answered - pending_seen);
        result.closest_accept_us = std::min(result.closest_accept_us, most);
        if (most < floor_us && ++shown <= SHOWN)
          tblog.error("a swap was accepted at most %.3f us after the previous one cleared, less than %.3f us", most,
                      floor_us);
      }
      any_swap = true;
      pending_seen = a.sent;  // its own clear comes after it
      clear_seen = 0;
    } else if (a.status & PENDING) {
      result.refused_pending++;
    } else {
      result.refused_spacing++;
      double least = clear_seen && a.sent > clear_seen ? to_us(a.sent - clear_seen) : 0;
      result.latest_refusal_us = std::max(result.latest_refusal_us, least);
      if (any_swap && least > ceiling_us && ++shown <= SHOWN)
        tblog.error("a swap was refused at least %.3f us after the previous one cleared, more than %.3f us", least,
                    ceiling_us);
    }
    if (a.status & PENDING) {
      pending_seen = a.read_sent;
      clear_seen = 0;
    } else if (!clear_seen) {
      clear_seen = a.answered;
    }
  }
  if (shown > SHOWN) tblog.error("%d swap requests in all broke the spacing", shown);
  return result;
}

// The design's own count of every request must agree with the host's.
void compare_with_design(const HostSwaps& host, size_t first_request) {
  const std::vector<SwapRequest>& seen = watch().swaps;
  int accepted = 0, refused = 0, spacing = 0, pending = 0;
  int64_t closest = -1;
  for (size_t i = first_request; i < seen.size(); i++) {
    const SwapRequest& s = seen[i];
    if (s.outcome == SwapOutcome::Accepted) {
      accepted++;
      if (s.since >= 0 && (closest < 0 || s.since < closest)) closest = s.since;
    } else {
      refused++;
      spacing += s.outcome == SwapOutcome::RefusedSpacing;
      pending += s.outcome == SwapOutcome::RefusedPending;
    }
  }
  tblog.info("swap requests: host %d accepted, %d refused while pending, %d for spacing; design %d accepted, %d"
             " refused (%d pending, %d spacing); closest accept %lld cycles after a clear", host.accepted,
             host.refused_pending, host.refused_spacing, accepted, refused, pending, spacing, (long long)closest);
  if (accepted != host.accepted || refused != host.refused_pending + host.refused_spacing)
    tblog.error("the design counted %d swaps accepted and %d refused, the host %d and %d", accepted, refused,
                host.accepted, host.refused_pending + host.refused_spacing);
}

// Matches of each bank that started while the rotor sent both, so frames of both banks
// were in flight.
void expect_both_banks_in_flight(Time from) {
  std::array<uint64_t, 2> alternating{};
  for (const auto& list : watch().matches)
    for (const MatchEvent& m : list)
      if (m.start >= from && m.alternating) alternating[size_t(m.bank)]++;
  tblog.info("matches started while the rotor sent both banks: %llu of bank 0, %llu of bank 1",
             (unsigned long long)alternating[0], (unsigned long long)alternating[1]);
  if (!alternating[0] || !alternating[1])
    tblog.error("no match of bank %d started while a swap was pending", alternating[0] ? 1 : 0);
}

void expect_no_stall(Env& env) {
  for (int tap = 0; tap < Env::TAPS; tap++) {
    if (watch().matching(tap)) tblog.error("tap %d: a rule match was still running at the end", tap);
    uint32_t drops = env.final_counters[tap].empty() ? 0 : env.final_counters[tap][BRIDGE_DROPS];
    if (drops) tblog.error("tap %d: BRIDGE_DROPS is %u, so its engine fell behind the line", tap, drops);
  }
}

// SCENARIOS

// Swaps as fast as the host can ask, under 8-byte gaps on every tap. Minimum frames keep
// every engine busy, and the 1,518-byte frames of tb_mix on the odd taps keep swaps
// pending for longer.
void gap8_swaps(Env& env) {
  env.bring_up("default");
  std::array<std::string, 2> contents = load_both(env);
  short_gap_traffic(env, "tb_min", "tb_mix");
  env.sim.run_for(20 * US);

  Time from = env.sim.now, end = from + (env.options.long_run ? 1500 : 400) * US;
  if (planted("swap-loop-short")) end = from + 50 * US;
  size_t first_request = watch().swaps.size();
  uint64_t blocks_before = watch().active_blocks + watch().alternating_blocks;
  uint64_t alternating_before = watch().alternating_blocks;
  std::vector<Attempt> attempts;
  while (env.sim.now < end) {
    bool request = !planted("swap-write-zero") || attempts.size() != 3;  // a SWAP write of 0 asks for nothing
    attempts.push_back(request_swap(env, contents, request));
  }
  uint64_t blocks = watch().active_blocks + watch().alternating_blocks - blocks_before;
  uint64_t alternating = watch().alternating_blocks - alternating_before;

  // Both banks must be idle again, so that the last swap clears.
  env.wait_status(PENDING, 0, 200 * US, "the last swap to clear");
  PrintedQuota quota;
  env.finish();
  quota.renew();

  HostSwaps host = check_host_spacing(attempts);
  compare_with_design(host, first_request);
  if (host.accepted < 2 || host.refused_spacing == 0)
    tblog.error("%d swaps accepted and %d refused for spacing, too few to test the spacing", host.accepted,
                host.refused_spacing);
  double share = blocks ? double(alternating) / double(blocks) : 1.0;
  tblog.info("rotor: %llu of %llu blocks while swapping sent both banks (%.1f%%); host rounds %zu, closest accept"
             " %.3f us, latest refusal for spacing %.3f us after a clear", (unsigned long long)alternating,
             (unsigned long long)blocks, 100 * share, attempts.size(), host.closest_accept_us,
             host.latest_refusal_us);
  if (share > 0.10) tblog.error("the rotor sent both banks %.1f%% of the time, above about 9%%", 100 * share);

  expect_both_banks_in_flight(from);
  StartMap map = map_starts(env);
  std::array<BankTally, 2> tally = check_start_banks(env, contents, map);
  bool differ = false;
  for (int bank = 0; bank < 2; bank++) {
    if (!tally[bank].selected)
      tblog.error("bank %d: no frame that took it at START was selected", bank);
    differ |= tally[bank].selected < tally[bank].frames;
  }
  if (!differ) tblog.error("both banks selected every frame, so their decisions do not differ");
  for (int tap = 0; tap < Env::TAPS; tap++) check_match_decisions(env, tap, contents, map);
  expect_no_stall(env);
}

// One swap under 8-byte gaps, with a second request while it is pending and a third right
// after it clears, both refused. Once the swap clears, the rotor must send the active bank
// alone, and the first match after that on each tap must be right.
void swap_return(Env& env) {
  env.bring_up("default");
  std::array<std::string, 2> contents = load_both(env);
  int shadow = !env.active_bank;
  short_gap_traffic(env, "tb_min", "tb_min");
  env.sim.run_for(20 * US);
  size_t first_request = watch().swaps.size();

  // SWAP, AND A SECOND REQUEST WHILE IT IS PENDING
  Time swapped = env.sim.now;
  auto first = env.write(SWAP, 1);
  if (planted("swap-second-late")) env.wait_status(PENDING, 0, 200 * US, "the swap to clear");
  env.write(SWAP, 1);
  auto read = env.queue_read(STATUS);
  env.wait_answer(read);
  uint32_t status = read->data[0];
  if ((status & (ACTIVE | PENDING | REFUSED)) != (uint32_t(shadow) | PENDING | REFUSED))
    tblog.error("STATUS %08x after two swap requests in a row: expected bank %d active, the swap pending and the"
                " second request refused", status, shadow);
  env.write(STATUS_CLEAR, REFUSED);
  env.score.swap(shadow, env.score.add_content(contents[size_t(shadow)]), first->consumed, read->answered);
  env.active_bank = shadow;
  env.active_content = contents[size_t(shadow)];

  // A THIRD REQUEST AS SOON AS IT CLEARS
  while (status & PENDING) {
    if (env.sim.now > swapped + 200 * US) tblog.fatal("STATUS %08x: the swap did not clear", status);
    read = env.queue_read(STATUS);
    env.wait_answer(read);
    status = read->data[0];
  }
  Attempt third = request_swap(env, contents);
  if (third.accepted) tblog.error("a swap requested right after the previous one cleared was accepted");
  env.sim.run_for(20 * US);
  PrintedQuota quota;
  env.finish();
  quota.renew();

  // REFUSALS SEEN BY THE DESIGN
  const std::vector<SwapRequest>& seen = watch().swaps;
  std::vector<SwapOutcome> wanted = {SwapOutcome::Accepted, SwapOutcome::RefusedPending, SwapOutcome::RefusedSpacing};
  std::vector<SwapOutcome> outcomes;
  for (size_t i = first_request; i < seen.size(); i++) outcomes.push_back(seen[i].outcome);
  if (outcomes != wanted) {
    const char* const names[] = {"accepted", "refused for spacing", "refused while pending",
                                 "refused with the bank not loaded"};
    std::string seen_list;
    for (SwapOutcome outcome : outcomes)
      seen_list += (seen_list.empty() ? "" : ", ") + std::string(names[int(outcome)]);
    tblog.error("the design saw %zu swap requests, not one accepted, one refused while pending and one refused for"
                " spacing (%s)", outcomes.size(), seen_list.c_str());
  } else {
    tblog.info("third request %lld cycles after the clear, refused for spacing", (long long)seen.back().since);
  }

  // ROTOR BACK TO THE ACTIVE BANK
  const DesignWatch& w = watch();
  Time cleared = 0;
  for (auto& [time, level] : w.pending)
    if (!level && time > swapped) cleared = time;
  if (w.blocks.empty()) tblog.fatal("the rotor reported no block");
  const RotorBlock& last = w.blocks.back();
  bool alternated = cleared && w.alternated_between(swapped, cleared);
  tblog.info("swap pending from %.3f us to %.3f us; the rotor sends bank %d alone from %.3f us", to_us(swapped),
             to_us(cleared), last.bank, to_us(last.time));
  if (!cleared || !alternated) tblog.error("the rotor never sent both banks while the swap was pending");
  if (last.alternating || last.bank != shadow || last.time < cleared || last.time > cleared + 1 * US)
    tblog.error("the rotor did not return to bank %d alone within 1 us of the clear at %.3f us", shadow,
                to_us(cleared));

  // FIRST MATCH AFTER THE RETURN
  StartMap map = map_starts(env);
  for (int tap = 0; tap < Env::TAPS; tap++) {
    check_match_decisions(env, tap, contents, map);
    const std::vector<MatchEvent>& matches = w.matches[tap];
    auto next = std::find_if(matches.begin(), matches.end(), [&](const MatchEvent& m) { return m.start > last.time; });
    if (next == matches.end()) {
      tblog.error("tap %d: no match started after the rotor returned to bank %d", tap, shadow);
      continue;
    }
    if (next->alternating || next->bank != shadow)
      tblog.error("tap %d: the first match after the return compared bank %d with the rotor %s", tap, next->bank,
                  next->alternating ? "alternating" : "on one bank");
    tblog.info("tap %d: first match after the return started %.3f us after it at entry %d, %s", tap,
               to_us(next->start - last.time), next->entry, next->hit ? "hit" : "no hit");
  }
  expect_both_banks_in_flight(swapped);
  check_start_banks(env, contents, map);
  expect_no_stall(env);
}

// Swaps as fast as the spacing allows while tap 0 sends frames at the 16,383-byte length
// limit, which keep each swap pending longest, and the other seven taps send minimum frames.
// Every tap runs at an 8-byte gap with the SFD alone, where the specification leaves 0.14
// cycles of average margin ("Swap spacing"). No frame may be lost.
void gap8_swaps_limit(Env& env) {
  env.bring_up("default");
  std::array<std::string, 2> contents = load_both(env);
  for (int tap = 0; tap < Env::TAPS; tap++) {
    Feeder& feeder = env.feed(tap, tap == 0 && !planted("limit-short") ? "tb_limit" : "tb_min");
    feeder.gap_low = feeder.gap_high = 8;
    feeder.preamble = 1;
  }
  env.sim.run_for(20 * US);

  Time from = env.sim.now, end = from + (env.options.long_run ? 3000 : 1000) * US;
  size_t first_request = watch().swaps.size();
  uint64_t blocks_before = watch().active_blocks + watch().alternating_blocks;
  uint64_t alternating_before = watch().alternating_blocks;
  std::vector<Attempt> attempts;
  while (env.sim.now < end) attempts.push_back(request_swap(env, contents));
  uint64_t blocks = watch().active_blocks + watch().alternating_blocks - blocks_before;
  uint64_t alternating = watch().alternating_blocks - alternating_before;

  env.wait_status(PENDING, 0, 400 * US, "the last swap to clear");
  PrintedQuota quota;
  env.finish();
  quota.renew();

  // The longest time a swap was seen pending, from its request to the last read that
  // still showed it pending
  double longest_pending_us = 0;
  for (size_t i = 0; i < attempts.size(); i++) {
    if (!attempts[i].accepted) continue;
    for (size_t j = i + 1; j < attempts.size() && (attempts[j].status & PENDING); j++)
      longest_pending_us = std::max(longest_pending_us, to_us(attempts[j].read_sent - attempts[i].sent));
  }

  HostSwaps host = check_host_spacing(attempts);
  compare_with_design(host, first_request);
  double share = blocks ? double(alternating) / double(blocks) : 1.0;
  tblog.info("limit swaps: %d accepted, longest seen pending %.1f us; rotor sent both banks in %llu of %llu blocks"
             " (%.1f%%)", host.accepted, longest_pending_us, (unsigned long long)alternating,
             (unsigned long long)blocks, 100 * share);
  if (host.accepted < 3) tblog.error("%d swaps accepted, too few to test the spacing at the length limit", host.accepted);

  // A frame at the limit takes 131 us on the wire, so a swap that met one stays pending
  // for most of that. The derivation gives at most 45.4% of the time alternating.
  if (longest_pending_us < 100)
    tblog.error("no swap was seen pending for 100 us, so no frame at the length limit kept one pending");
  if (share > 0.46) tblog.error("the rotor sent both banks %.1f%% of the time, above the derived 45.4%%", 100 * share);

  StartMap map = map_starts(env);
  check_start_banks(env, contents, map);
  for (int tap = 0; tap < Env::TAPS; tap++) check_match_decisions(env, tap, contents, map);
  expect_no_stall(env);
}

ScenarioRegistration long_swaps("gap8_swaps", gap8_swaps, Set::Long);
ScenarioRegistration limit_swaps("gap8_swaps_limit", gap8_swaps_limit, Set::Long);
ScenarioRegistration return_swap("swap_return", swap_return, Set::Short);

}  // namespace
