#include <deque>
#include <memory>
#include <random>
#include <type_traits>

#include "Vdigest_engine.h"
#include "Vdigest_engine___024root.h"
#include "verilated.h"

#include "cases.h"
#include "result_bits.h"

namespace {

// CRC-32 of the frame body against the FCS, as the tap shell checks it.
uint32_t crc32(const uint8_t *data, size_t size) {
    uint32_t crc = 0xFFFFFFFF;
    for (size_t i = 0; i < size; i++) {
        crc ^= data[i];
        for (int k = 0; k < 8; k++) crc = crc & 1 ? (crc >> 1) ^ 0xEDB88320 : crc >> 1;
    }
    return ~crc;
}

bool fcs_good(const std::vector<uint8_t> &frame) {
    size_t n = frame.size();
    uint32_t fcs = frame[n - 4] | frame[n - 3] << 8 | frame[n - 2] << 16 | static_cast<uint32_t>(frame[n - 1]) << 24;
    return crc32(frame.data(), n - 4) == fcs;
}

template <typename Wide>
void set_bits(Wide &value, int low, int width, uint64_t field) {
    for (int i = 0; i < width; i++) {
        int bit = low + i;
        uint32_t mask = 1u << (bit % 32);
        if (field >> i & 1)
            value[bit / 32] |= mask;
        else
            value[bit / 32] &= ~mask;
    }
}

template <typename Scalar>
void set_field(Scalar &value, int low, int width, uint64_t field) {
    Scalar mask = static_cast<Scalar>(((uint64_t{1} << width) - 1) << low);
    value = static_cast<Scalar>((value & ~mask) | ((field << low) & mask));
}

// Lowest rule of the bank that hits the key, or -1. The key is 80 hex digits, word 0 first.
int lowest_hit(const Bank &bank, const std::string &key, unsigned tap) {
    for (int r = 0; r < 16; r++) {
        unsigned base = 0x100 + 32 * r;
        uint32_t control = bank.words[base + 20];
        if (!(control >> 31) || !(control >> tap & 1)) continue;
        bool equal = true;
        for (unsigned w = 0; w < 10 && equal; w++) {
            uint32_t word = std::stoul(key.substr(8 * w, 8), nullptr, 16);
            equal = ((word ^ bank.words[base + w]) & bank.words[base + 10 + w]) == 0;
        }
        if (equal) return r;
    }
    return -1;
}

struct Word {
    unsigned kind;
    uint32_t data;
    double time;
    int frame;
};

struct Expected {
    int frame;
    bool good, valid_bank, aborted, selected;
    unsigned bank;
    uint32_t timestamp;
    unsigned drops;
};

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    auto frames = read_frames(plusarg(argc, argv, "frames"));
    std::vector<RecordExpect> records[2];
    std::vector<ParseExpect> parses[2];
    Bank banks[2];
    records[0] = read_record_expect(plusarg(argc, argv, "expect"));
    parses[0] = read_parse_expect(plusarg(argc, argv, "parse"));
    banks[0] = read_bank(plusarg(argc, argv, "bank"));
    bool two_banks = !plusarg(argc, argv, "bank1").empty();
    if (two_banks) {
        records[1] = read_record_expect(plusarg(argc, argv, "expect1"));
        parses[1] = read_parse_expect(plusarg(argc, argv, "parse1"));
        banks[1] = read_bank(plusarg(argc, argv, "bank1"));
    } else {
        records[1] = records[0];
        parses[1] = parses[0];
        banks[1] = banks[0];
    }
    unsigned swap_every = std::stoul(plusarg(argc, argv, "swap_every", "0"));
    unsigned aborted_every = std::stoul(plusarg(argc, argv, "aborted_every", "0"));
    bool drops = plusarg(argc, argv, "drops", "0") != "0";
    std::string mode = plusarg(argc, argv, "mode", "line");
    unsigned repeat = std::stoul(plusarg(argc, argv, "repeat", "1"));
    unsigned invalid_every = std::stoul(plusarg(argc, argv, "invalid_every", "0"));
    unsigned minimum_only = std::stoul(plusarg(argc, argv, "minimum_only", "0"));
    unsigned fifo_limit = std::stoul(plusarg(argc, argv, "fifo_limit", "0"));
    unsigned ready_stall = std::stoul(plusarg(argc, argv, "ready_stall", "0"));
    // bytes of gap and preamble between frames on the line: 12 and 8 by default, down to
    // 8 and the SFD alone
    unsigned overhead = std::stoul(plusarg(argc, argv, "overhead", "20"));
    uint64_t reset_at = std::stoull(plusarg(argc, argv, "reset_at", "0"));
    std::mt19937 random(std::stoul(plusarg(argc, argv, "seed", "1")));
    std::string plant = plusarg(argc, argv, "plant", "");
    const unsigned tap = TAP;
    for (int b = 0; b < 2; b++)
        if (frames.size() != records[b].size() || frames.size() != parses[b].size())
            fail("frames and expectations differ in count");

    auto top = std::make_unique<Vdigest_engine>();
    auto root = top->rootp;

    // CONFIGURATION
    // Bank 1 holds the second bank file, or a copy of the first. active_bank changes
    // every swap_every frames, and active_valid drops for every invalid_every-th frame.
    for (int b = 0; b < 2; b++) {
        for (int w = 0; w < 4; w++) set_bits(top->bank_key, 128 * b + 32 * w, 32, banks[b].words[w]);
        set_field(top->bank_prefix, 9 * b, 9, banks[b].prefix());
        set_field(top->bank_vxlan_port, 16 * b, 16, banks[b].vxlan_port());
        set_field(top->bank_geneve, 17 * b, 17, banks[b].geneve());
        set_field(top->bank_services, 3 * b, 3, banks[b].services());
    }
    top->bank_threshold = 0;  // sampling off, as the expected records assume
    top->active_bank = 0;
    top->active_valid = 1;

    // WIRE
    // Words reach the engine as the tap shell would pass them: at the line rate, after
    // random stalls, or all at once.
    std::deque<Word> fifo;
    std::vector<Expected> expected;
    auto build_stream = [&](double time) {
        fifo.clear();
        expected.clear();
        double first = time;
        uint32_t stamp = 0x1000;
        for (unsigned r = 0; r < repeat; r++) {
            for (size_t n = 0; n < frames.size(); n++) {
                const auto &f = frames[n].bytes;
                if (minimum_only && f.size() != 64) continue;
                unsigned length = f.size() > 16383 ? 16383 : f.size();
                size_t index = expected.size();
                bool runt = f.size() < 64;
                bool aborted = !runt && aborted_every && index % aborted_every == aborted_every - 1;
                bool good = !runt && !aborted && fcs_good(f);
                bool valid_bank = !(invalid_every && index % invalid_every == invalid_every - 1);
                unsigned bank = swap_every ? index / swap_every % 2 : 0;
                unsigned drop_count = drops ? random() % 256 : 0;
                Expected e{static_cast<int>(n), good, valid_bank, aborted,
                           good && valid_bank && records[bank][n].selected != 0, bank, stamp, drop_count};
                double byte_time = mode == "burst" ? 0.0 : 0.4;
                int tag = static_cast<int>(index);
                if (!runt) {
                    fifo.push_back({1, stamp, time, tag});
                    size_t words = f.size() > 512 ? 128 : (f.size() + 3) / 4;
                    for (size_t w = 0; w < words; w++) {
                        uint32_t data = 0;
                        for (size_t i = 0; i < 4 && 4 * w + i < f.size(); i++) data |= f[4 * w + i] << (24 - 8 * i);
                        fifo.push_back({0, data, time + byte_time * 4 * (w + 1), tag});
                    }
                }
                uint32_t end = length | (!runt && !aborted && !good) << 16 | aborted << 17 | runt << 18
                               | drop_count << 20;
                fifo.push_back({2, end, time + byte_time * f.size(), tag});
                expected.push_back(e);
                time += byte_time * (f.size() + overhead);
                stamp += 97;
            }
        }
        if (mode == "stall") {
            // one word a cycle at most, with random gaps
            double available = first;
            for (auto &word : fifo) {
                if (random() % 4 == 0) available += random() % 12;
                word.time = available++;
            }
        }
    };
    build_stream(300);

    // RULES
    // The rotor sends 16 rules of one bank and then picks the bank of the next 16: the
    // active bank, or the other one while a swap is pending. A swap stays pending for
    // eight cycles after active_bank changes and then until no frame of the other bank
    // is busy, as in the register unit. rule_delayed is the shared register of the
    // subsystem, one edge behind the broadcast.
    unsigned rotor = random() % 32;
    unsigned settle = 0, last_active = 0;
    bool swap_pending = false;
    std::remove_reference_t<decltype(top->rule_delayed)> broadcast{};
    auto drive_rule = [&]() {
        top->rule_delayed = broadcast;
        unsigned index = rotor % 16;
        unsigned base = 0x100 + 32 * index;
        const Bank &rule_bank = banks[rotor / 16];
        for (unsigned w = 0; w < 10; w++) {
            set_bits(broadcast, 320 + 32 * (9 - w), 32, rule_bank.words[base + w]);
            set_bits(broadcast, 32 * (9 - w), 32, rule_bank.words[base + 10 + w]);
        }
        uint32_t control = rule_bank.words[base + 20];
        set_bits(broadcast, 640, 8, control & 0xFF);
        set_bits(broadcast, 648, 1, control >> 30 & 1);
        set_bits(broadcast, 649, 1, control >> 31);
        set_bits(broadcast, 650, 4, index);
        set_bits(broadcast, 654, 1, rotor / 16);
        set_bits(broadcast, 655, 1, 1);
        if (index == 15) rotor = 16 * (swap_pending ? 1 - rotor / 16 : top->active_bank);
        else rotor++;
    };
    auto step_swap = [&]() {
        if (top->active_bank != last_active) {
            swap_pending = true;
            settle = 8;
            last_active = top->active_bank;
        } else if (settle) {
            settle--;
        } else if (swap_pending && !(top->bank_busy >> (1 - top->active_bank) & 1)) {
            swap_pending = false;
        }
    };

    // COUNTS
    unsigned frames_seen = 0, runts = 0, fcs_errors = 0, aborted = 0, digested = 0, not_selected = 0;
    unsigned exceptions = 0, record_count = 0, parse_count = 0, mismatches = 0;
    uint64_t bytes = 0, bridge_drops = 0;
    int must_be_busy[2] = {0, 0};
    std::deque<int> in_intake;
    size_t next_record = 0, next_parse = 0;
    unsigned ready_delay = 0, fifo_peak = 0;
    uint64_t cycle = 0, busy_low_in_flight = 0, last_progress = 0;

    // PROBE
    // The probe after each edge must show exactly what the engine did at that edge. The
    // plant names each put one expectation off on purpose, to show that its check fails.
    struct ProbeCounts {
        uint64_t words = 0, records = 0, error_ends = 0, decisions = 0, hits = 0;
        unsigned rules_seen = 0;
    } probe;
    size_t next_decision = 0;
    uint64_t edges_since_reset = 0, last_taken = 0;
    bool last_record_taken = false, last_dropped = false;
    unsigned probe_reports = 0;
    auto probe_mismatch = [&](const char *field, uint64_t got, uint64_t want) {
        mismatches++;
        if (probe_reports++ < 10)
            std::printf("PROBE MISMATCH %s at cycle %llu: %llx/%llx\n", field, (unsigned long long)cycle,
                        (unsigned long long)got, (unsigned long long)want);
    };
    auto next_decided = [&]() {
        while (next_decision < expected.size()
               && !(expected[next_decision].good && expected[next_decision].valid_bank))
            next_decision++;
    };

    auto next_selected = [&]() {
        while (next_record < expected.size() && !expected[next_record].selected) next_record++;
    };
    auto next_parsed = [&]() {
        while (next_parse < expected.size() && !(expected[next_parse].good && expected[next_parse].valid_bank))
            next_parse++;
    };
    next_selected();
    next_parsed();
    next_decided();

    top->rst_n = 0;
    top->record_dropped = 0;
    top->clk = 0;
    top->in_valid = 0;
    top->record_ready = 0;
    top->template_write = 0;
    top->gate_enable = 1;
    top->eval();
    top->clk = 1;
    top->eval();
    top->rst_n = 1;

    unsigned template_index = 0, idle_cycles = 0;

    // STAGE TIMES
    struct Span {
        uint64_t begin = 0, longest = 0, total = 0, count = 0;
        bool open = false;
        void start(uint64_t now) { begin = now; open = true; }
        void stop(uint64_t now) {
            if (!open) return;
            uint64_t length = now - begin;
            longest = length > longest ? length : longest;
            total += length;
            count++;
            open = false;
        }
        double mean() const { return count ? double(total) / count : 0.0; }
    } parse_span, match_wait_span, match_span, gather_span;
    while (true) {
        // RESET IN MID-TRAFFIC
        // The engine is reset for four cycles. Nothing may be taken or offered while
        // it is in reset, and the whole stream then starts again from its first frame.
        if (reset_at && cycle == reset_at) {
            top->clk = 0;
            top->rst_n = 0;
            for (int i = 0; i < 8; i++) {
                top->clk = i % 2;
                top->eval();
                if (top->in_ready || top->record_valid || top->events || top->bank_busy || top->probe >> 34)
                    fail("a port is active while the engine is in reset");
            }
            if (top->probe) fail("probe not clear after reset");
            top->clk = 0;
            top->rst_n = 1;
            top->eval();
            if (top->in_ready) fail("in_ready in the first cycle after reset");
            build_stream(static_cast<double>(cycle) + 4);
            frames_seen = runts = fcs_errors = aborted = digested = not_selected = 0;
            exceptions = record_count = parse_count = 0;
            bytes = bridge_drops = 0;
            must_be_busy[0] = must_be_busy[1] = 0;
            in_intake.clear();
            next_record = next_parse = next_decision = 0;
            ready_delay = 0;
            probe = ProbeCounts{};
            edges_since_reset = 0;
            last_taken = 0;
            next_selected();
            next_parsed();
            next_decided();
            std::printf("reset at cycle %llu, stream started again\n", (unsigned long long)cycle);
        }

        // inputs for this cycle
        top->clk = 0;
        if (template_index < 512) {
            unsigned type = (template_index >> 4) & 15, word = template_index & 15;
            top->template_write = 1;
            top->template_address = template_index;
            top->template_data = banks[template_index >> 8].words[0x300 + 16 * type + word];
            template_index++;
        } else {
            top->template_write = 0;
        }
        drive_rule();
        bool started = template_index >= 512;
        bool offer = started && !fifo.empty() && fifo.front().time <= static_cast<double>(cycle);
        top->in_valid = offer;
        if (offer) {
            const Word &w = fifo.front();
            top->in_word = static_cast<uint64_t>(w.kind) << 34 | w.data;
            if (w.kind == 1) {
                top->active_valid = expected[w.frame].valid_bank;
                top->active_bank = expected[w.frame].bank;
            }
        }
        top->record_dropped = random() % 13 == 0;
        if (top->record_valid) {
            top->record_ready = ready_delay == 0;
            if (ready_delay) ready_delay--;
        } else {
            top->record_ready = 0;
            // A long stall now and then backs frames up behind the record register, so
            // that both hit entries fill while a third key waits for its match.
            ready_delay = ready_stall && random() % 8 == 0 ? ready_stall : random() % 8;
        }
        top->eval();

        // sample at the edge
        bool took = offer && top->in_ready;
        bool record_taken = top->record_valid && top->record_ready;
        int record_bank = -1;
        bool parse_taken = root->digest_engine__DOT__parser_taken;
        if (root->digest_engine__DOT__parse_start) parse_span.start(cycle);
        if (root->digest_engine__DOT__parser_done && parse_span.open) {
            parse_span.stop(cycle);
            match_wait_span.start(cycle);
        }
        if (root->digest_engine__DOT__match_start) {
            match_wait_span.stop(cycle);
            match_span.start(cycle);
        }
        if (root->digest_engine__DOT__match_done) match_span.stop(cycle);
        if (root->digest_engine__DOT__job_taken) gather_span.start(cycle);
        if (root->digest_engine__DOT__result_valid && gather_span.open) gather_span.stop(cycle);
        unsigned event_bits = top->events;
        bool dropped_now = top->record_dropped;
        uint64_t taken_now = took ? static_cast<uint64_t>(fifo.front().kind) << 32 | fifo.front().data : 0;
        bool error_end = took && fifo.front().kind == 2 && (fifo.front().data >> 16 & 7) != 0;
        if (record_taken) {
            next_selected();
            if (next_record >= expected.size()) fail("record without a selected frame");
            const Expected &e = expected[next_record];
            const RecordExpect &x = records[e.bank][e.frame];
            const auto &r = top->record;
            uint64_t hash = static_cast<uint64_t>(r[2]) << 32 | r[1];
            unsigned info = r[4];
            unsigned length = frames[e.frame].bytes.size() > 16383 ? 16383 : frames[e.frame].bytes.size();
            bool fields = r[0] == x.crc && hash == x.hash && r[3] == e.timestamp;
            bool word4 = (info >> 14 & 0x3FF) == x.flags && (info & 0x3FFF) == length && (info >> 28) == 0
                         && (info >> 25 & 7) == tap && (info >> 24 & 1) == e.bank;
            if (!fields || !word4) {
                mismatches++;
                std::printf("RECORD MISMATCH %s %s: crc %08x/%08x hash %016llx/%016llx info %08x flags %03x "
                            "length %u\n", x.group.c_str(), x.variant.c_str(), r[0], x.crc,
                            (unsigned long long)hash, (unsigned long long)x.hash, info, x.flags, length);
            }
            record_count++;
            record_bank = e.bank;
            next_record++;
            next_selected();
        }
        if (parse_taken) {
            next_parsed();
            if (next_parse >= expected.size()) fail("parse result without a good frame");
            const ParseExpect &p = parses[expected[next_parse].bank][expected[next_parse].frame];
            std::string errors = check_result(root->digest_engine__DOT__parsed, p);
            if (!errors.empty()) {
                mismatches++;
                std::printf("PARSE MISMATCH %s %s:%s\n", p.group.c_str(), p.variant.c_str(), errors.c_str());
            }
            parse_count++;
            next_parse++;
            next_parsed();
        }
        // A frame must show in bank_busy from its START to its END, and a frame that
        // gives a record until the record is taken.
        for (int b = 0; b < 2; b++)
            if (must_be_busy[b] > 0 && !(top->bank_busy >> b & 1)) busy_low_in_flight++;
        if (took && fifo.front().kind == 1) {
            must_be_busy[expected[fifo.front().frame].bank]++;
            in_intake.push_back(fifo.front().frame);
        }
        if (took && fifo.front().kind == 2 && !in_intake.empty()) {
            const Expected &e = expected[in_intake.front()];
            if (!e.selected) must_be_busy[e.bank]--;
            in_intake.pop_front();
        }
        if (record_bank >= 0) must_be_busy[record_bank]--;

        if (event_bits >> 29 & 1) {
            frames_seen++;
            bytes += event_bits >> 15 & 0x3FFF;
        }
        bridge_drops += event_bits & 0xFF;
        digested += event_bits >> 14 & 1;
        not_selected += event_bits >> 13 & 1;
        fcs_errors += event_bits >> 11 & 1;
        aborted += event_bits >> 10 & 1;
        runts += event_bits >> 9 & 1;
        exceptions += event_bits >> 8 & 1;

        step_swap();
        top->clk = 1;
        top->eval();
        cycle++;
        edges_since_reset++;

        uint64_t sample = top->probe;
        uint64_t want_word = plant == "probe_word" ? last_taken : taken_now;
        unsigned want_count = (edges_since_reset + (plant == "probe_cycle" && edges_since_reset > 20)) & 15;
        bool want_record = plant == "probe_record" ? last_record_taken : record_taken;
        bool want_error = plant == "probe_error" ? error_end && !(taken_now >> 17 & 1) : error_end;
        if ((sample >> 44 & 15) != want_count) probe_mismatch("cycle count", sample >> 44 & 15, want_count);
        bool want_dropped = plant == "probe_drop" ? last_dropped : dropped_now;
        if ((sample >> 43 & 1) != want_dropped) probe_mismatch("record dropped", sample >> 43 & 1, want_dropped);
        if ((sample >> 42 & 1) != want_record) probe_mismatch("record passed", sample >> 42 & 1, want_record);
        if ((sample >> 41 & 1) != want_error) probe_mismatch("frame error", sample >> 41 & 1, want_error);
        if ((sample >> 34 & 1) != took) probe_mismatch("word taken", sample >> 34 & 1, took);
        if ((sample & 0x3FFFFFFFFull) != want_word) probe_mismatch("taken word", sample & 0x3FFFFFFFFull, want_word);
        if (took) last_taken = taken_now;
        last_record_taken = record_taken;
        last_dropped = dropped_now;
        probe.words += sample >> 34 & 1;
        probe.records += sample >> 42 & 1;
        probe.error_ends += sample >> 41 & 1;
        bool decision_hit = sample >> 39 & 1, decision_miss = sample >> 40 & 1;
        unsigned rule_seen = sample >> 35 & 15;
        if (decision_hit && decision_miss) probe_mismatch("hit and no hit together", 1, 0);
        if (decision_hit || decision_miss) {
            next_decided();
            if (next_decision >= expected.size()) fail("rule decision without a parsed frame");
            const Expected &e = expected[next_decision];
            bool want_hit = records[e.bank][e.frame].selected != 0;
            int lowest = lowest_hit(banks[e.bank], parses[e.bank][e.frame].key, tap);
            if ((lowest >= 0) != want_hit) fail("the rules of the bank and the model disagree on a hit");
            unsigned want_rule = want_hit ? static_cast<unsigned>(lowest) + (plant == "probe_rule") : 0;
            if (decision_hit != want_hit) probe_mismatch("rule hit", decision_hit, want_hit);
            if (rule_seen != want_rule) probe_mismatch("hit rule", rule_seen, want_rule);
            probe.decisions++;
            probe.hits += decision_hit;
            if (decision_hit) probe.rules_seen |= 1u << rule_seen;
            next_decision++;
        } else if (rule_seen != 0) {
            probe_mismatch("hit rule without a decision", rule_seen, 0);
        }

        if (took) fifo.pop_front();
        unsigned backlog = 0;
        for (const auto &word : fifo) {
            if (word.time > static_cast<double>(cycle)) break;
            backlog++;
        }
        if (backlog > fifo_peak) fifo_peak = backlog;
        if (fifo.empty() && !top->record_valid && !top->bank_busy) {
            if (++idle_cycles > 200) break;
        } else {
            idle_cycles = 0;
        }
        // A hung engine leaves the whole stream waiting, and the backlog count above then
        // walks all of it every cycle, so a stall is stopped long before the time-out.
        if (took || record_taken || !offer) last_progress = cycle;
        if (cycle - last_progress > 100000) fail("no word taken and no record given for 100,000 cycles");
        if (cycle > 200000000) fail("time-out");
    }

    // SUMMARY
    unsigned want_frames = expected.size(), want_runts = 0, want_fcs = 0, want_aborted = 0, want_digested = 0;
    unsigned want_parsed = 0, want_exceptions = 0;
    uint64_t want_bytes = 0, want_drops = 0;
    for (const auto &e : expected) {
        unsigned length = frames[e.frame].bytes.size();
        want_bytes += length > 16383 ? 16383 : length;
        want_drops += e.drops;
        if (length < 64) want_runts++;
        else if (e.aborted) want_aborted++;
        else if (!e.good) want_fcs++;
        if (e.good && e.valid_bank) want_parsed++;
        if (e.selected) {
            want_digested++;
            if (records[e.bank][e.frame].flags & 0x60) want_exceptions++;
        }
    }
    unsigned want_not_selected = want_frames - want_runts - want_fcs - want_aborted - want_digested;
    auto count = [&](const char *name, uint64_t got, uint64_t want) {
        if (got != want) {
            mismatches++;
            std::printf("COUNT MISMATCH %s %llu/%llu\n", name, (unsigned long long)got, (unsigned long long)want);
        }
    };
    count("frames", frames_seen, want_frames);
    count("bytes", bytes, want_bytes);
    count("runts", runts, want_runts);
    count("fcs_errors", fcs_errors, want_fcs);
    count("aborted", aborted, want_aborted);
    count("bridge_drops", bridge_drops, want_drops);
    count("digested", digested, want_digested);
    count("not_selected", not_selected, want_not_selected);
    count("parser_exceptions", exceptions, want_exceptions);
    count("records", record_count, want_digested);
    count("parse_results", parse_count, want_parsed);
    uint64_t want_words = 0;
    for (const auto &e : expected) {
        size_t length = frames[e.frame].bytes.size();
        want_words += length < 64 ? 1 : 2 + (length > 512 ? 128 : (length + 3) / 4);
    }
    count("probe words taken", probe.words, want_words);
    count("probe records", probe.records, record_count);
    count("probe frame errors", probe.error_ends, want_runts + want_fcs + want_aborted);
    count("probe rule decisions", probe.decisions, want_parsed + (plant == "probe_count"));
    count("probe rule hits", probe.hits, want_digested);
    if (busy_low_in_flight) count("cycles with a frame inside and bank_busy low", busy_low_in_flight, 0);
    if (fifo_limit && fifo_peak > fifo_limit) count("tap FIFO backlog above the limit", fifo_peak, fifo_limit);

    if (plusarg(argc, argv, "times", "0") != "0")
        std::printf("cycles, mean and longest: parse %.1f %llu, match wait %.1f %llu, match %.1f %llu, "
                    "gather and hash %.1f %llu\n",
                    parse_span.mean(), (unsigned long long)parse_span.longest, match_wait_span.mean(),
                    (unsigned long long)match_wait_span.longest, match_span.mean(),
                    (unsigned long long)match_span.longest, gather_span.mean(),
                    (unsigned long long)gather_span.longest);
    std::printf("engine %s: %u frames in %llu cycles (%.1f a frame), %u parse results, %u records, "
                "%u not selected, backlog peak %u words, probe %llu words %llu decisions %llu hits "
                "(rules %04x), %u mismatches\n",
                mode.c_str(), want_frames, (unsigned long long)(cycle - 512), double(cycle - 512) / want_frames,
                parse_count, record_count, not_selected, fifo_peak, (unsigned long long)probe.words,
                (unsigned long long)probe.decisions, (unsigned long long)probe.hits,
                probe.rules_seen, mismatches);
    top->final();
    return mismatches ? 1 : 0;
}
