#pragma once

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

struct Frame {
    std::string group, variant;
    std::vector<uint8_t> bytes;
};

struct ParseExpect {
    std::string group, variant, status;
    unsigned start = 0, header_bytes = 0, payload_bytes = 0;
    unsigned kind[4] = {}, words[4] = {};
    unsigned flags = 0;
    std::string key;  // 80 hex digits
};

struct RecordExpect {
    std::string group, variant;
    int selected = 0;
    uint32_t crc = 0;
    uint64_t hash = 0;
    unsigned flags = 0, length = 0, string_length = 0;
};

struct Bank {
    uint32_t words[1024] = {};
    unsigned prefix() const { return words[4] > 256 ? 256 : words[4]; }
    unsigned vxlan_port() const { return words[5] & 0xFFFF; }
    unsigned geneve() const { return words[6] & 0x1FFFF; }  // bit 16 enable, port in 15:0
    unsigned services() const { return words[7] & 0x7; }
};

[[noreturn]] inline void fail(const std::string &text) {
    std::fprintf(stderr, "FAIL: %s\n", text.c_str());
    std::exit(1);
}

inline std::vector<std::string> file_lines(const std::string &path) {
    std::ifstream in(path);
    if (!in) fail("cannot open " + path);
    std::vector<std::string> lines;
    std::string line;
    while (std::getline(in, line)) lines.push_back(line);
    return lines;
}

inline std::vector<Frame> read_frames(const std::string &path) {
    std::vector<Frame> frames;
    for (const auto &line : file_lines(path)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        std::string tag, hex;
        Frame frame;
        if (!(fields >> tag >> frame.group >> frame.variant >> hex) || tag != "F" || hex.size() % 2)
            fail(path + ": unparsed line: " + line.substr(0, 80));
        for (size_t i = 0; i < hex.size(); i += 2)
            frame.bytes.push_back(static_cast<uint8_t>(std::stoul(hex.substr(i, 2), nullptr, 16)));
        frames.push_back(frame);
    }
    if (frames.empty()) fail(path + ": no frames");
    return frames;
}

inline std::vector<ParseExpect> read_parse_expect(const std::string &path) {
    std::vector<ParseExpect> result;
    for (const auto &line : file_lines(path)) {
        std::istringstream fields(line);
        std::string tag;
        ParseExpect e;
        if (!(fields >> tag >> e.group >> e.variant >> e.status) || tag != "P")
            fail(path + ": unparsed line: " + line.substr(0, 80));
        if (e.status != "runt") {
            std::string flags;
            if (!(fields >> e.start >> e.header_bytes >> e.payload_bytes))
                fail(path + ": unparsed line: " + line.substr(0, 80));
            for (int i = 0; i < 4; i++)
                if (!(fields >> e.kind[i] >> e.words[i])) fail(path + ": unparsed line: " + line.substr(0, 80));
            if (!(fields >> flags >> e.key) || e.key.size() != 80)
                fail(path + ": unparsed line: " + line.substr(0, 80));
            e.flags = std::stoul(flags, nullptr, 16);
        }
        result.push_back(e);
    }
    return result;
}

inline std::vector<RecordExpect> read_record_expect(const std::string &path) {
    std::vector<RecordExpect> result;
    for (const auto &line : file_lines(path)) {
        std::istringstream fields(line);
        std::string tag, crc, hash, flags;
        RecordExpect e;
        if (!(fields >> tag >> e.group >> e.variant >> e.selected >> crc >> hash >> flags >> e.length
                     >> e.string_length) || tag != "E")
            fail(path + ": unparsed line: " + line.substr(0, 80));
        e.crc = std::stoul(crc, nullptr, 16);
        e.hash = std::stoull(hash, nullptr, 16);
        e.flags = std::stoul(flags, nullptr, 16);
        result.push_back(e);
    }
    return result;
}

inline Bank read_bank(const std::string &path) {
    Bank bank;
    int count = 0;
    for (const auto &line : file_lines(path)) {
        if (!line.empty() && line[0] == '#' && count == 0) continue;
        if (line.size() != 8 || count >= 1024) fail(path + ": unparsed line: " + line);
        bank.words[count++] = std::stoul(line, nullptr, 16);
    }
    if (count != 1024) fail(path + ": a bank file holds 1024 words");
    return bank;
}

inline std::string plusarg(int argc, char **argv, const std::string &name, const std::string &fallback = "") {
    std::string prefix = "+" + name + "=";
    for (int i = 1; i < argc; i++)
        if (std::string(argv[i]).rfind(prefix, 0) == 0) return std::string(argv[i]).substr(prefix.size());
    return fallback;
}
