#include <memory>
#include <random>

#include "Vengine_parser.h"
#include "verilated.h"

#include "cases.h"
#include "result_bits.h"

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    auto frames = read_frames(plusarg(argc, argv, "frames"));
    auto expects = read_parse_expect(plusarg(argc, argv, "expect"));
    Bank bank = read_bank(plusarg(argc, argv, "bank"));
    if (frames.size() != expects.size()) fail("frames and expectations differ in count");

    std::mt19937 random(std::stoul(plusarg(argc, argv, "seed", "1")));
    auto top = std::make_unique<Vengine_parser>();
    uint32_t slot[128] = {};
    uint64_t cycle = 0;
    auto tick = [&]() {
        top->clk = 0;
        top->eval();
        bool read = top->read_enable;
        unsigned address = top->read_address;
        top->clk = 1;
        top->eval();
        if (read) top->read_data = slot[address];
        top->eval();
        if (++cycle > 100000000) fail("time-out");
    };

    top->rst_n = 0;
    top->clk = 0;
    top->eval();
    tick();
    top->rst_n = 1;
    tick();

    unsigned checked = 0, mismatches = 0, longest = 0;
    for (size_t n = 0; n < frames.size(); n++) {
        const auto &f = frames[n];
        const auto &e = expects[n];
        if (e.group != f.group || e.variant != f.variant) fail("expectation out of step at " + f.group);
        if (e.status == "runt") continue;

        // the slot keeps stale words past the end of the frame
        for (auto &word : slot) word = random();
        for (size_t i = 0; i < f.bytes.size() && i < 512; i++) {
            if (i % 4 == 0) slot[i / 4] = 0;
            slot[i / 4] |= static_cast<uint32_t>(f.bytes[i]) << (24 - 8 * (i % 4));
        }
        unsigned length = f.bytes.size() > 16383 ? 16383 : f.bytes.size();
        top->frame_end = length - 4;
        top->vxlan_port = bank.vxlan_port();
        top->geneve = bank.geneve();
        top->services = bank.services();
        top->prefix = bank.prefix();
        top->start = 1;
        tick();
        top->start = 0;
        unsigned cycles = 1;
        while (!top->done) {
            tick();
            cycles++;
            if (cycles > 1000) fail("parser hangs on " + f.group + " " + f.variant);
        }
        if (cycles > longest) longest = cycles;
        std::string errors = check_result(top->result, e);
        checked++;
        if (!errors.empty()) {
            mismatches++;
            std::printf("MISMATCH %s %s:%s\n", f.group.c_str(), f.variant.c_str(), errors.c_str());
        }
        top->result_taken = 1;
        tick();
        top->result_taken = 0;
        tick();
    }
    std::printf("parser: %u frames checked, %u mismatches, longest parse %u cycles\n", checked, mismatches,
                longest);
    top->final();
    return mismatches ? 1 : 0;
}
