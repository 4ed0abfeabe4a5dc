// Tap engine against the model's vectors
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <random>
#include <regex>
#include <sstream>
#include <string>

#include "Vtap_engine.h"
#include "verilated.h"

namespace {

constexpr int kSumsLatency = 2;
constexpr long kTimeout = 20000;

const std::map<std::string, int> kKernels = {
    {"RESPONSE_CLEAR", 1}, {"SET_COLUMN", 2}, {"MEASURE_SOLVE", 3}, {"PAIR_MEASURE", 4}, {"TAP_SETUP", 5},
    {"PROJECT", 6},        {"STEP", 7},       {"FOLLOW", 8},        {"CHANGE_LIMIT", 9}, {"HELD_CROSS", 10},
};

struct Bench {
    Vtap_engine top;
    int64_t banks[8][64] = {};
    bool request[kSumsLatency] = {};
    int request_bank[kSumsLatency] = {};
    int request_word[kSumsLatency] = {};
    std::mt19937_64 random{20261221};
    uint64_t cycle = 0;
    long checks = 0;
    long failures = 0;
    long protocol_errors = 0;

    void fail(const std::string& what)
    {
        ++failures;
        if (failures <= 20)
            std::printf("MISMATCH cycle %llu: %s\n", (unsigned long long)cycle, what.c_str());
    }

    // One clock, with the sum banks answering two cycles after each request
    void tick()
    {
        top.eval();
        const bool en = top.sums_rd_en;
        const int bank = top.sums_rd_bank;
        const int word = top.sums_rd_word;
        top.dp_clk = 1;
        top.eval();
        top.dp_clk = 0;
        for (int k = kSumsLatency - 1; k > 0; --k) {
            request[k] = request[k - 1];
            request_bank[k] = request_bank[k - 1];
            request_word[k] = request_word[k - 1];
        }
        request[0] = en;
        request_bank[0] = bank;
        request_word[0] = word;
        // Drive garbage when nothing was asked for, so that a read at the wrong cycle shows
        top.sums_rd_data = request[kSumsLatency - 1] ? uint64_t(banks[request_bank[kSumsLatency - 1] & 7]
                                                                      [request_word[kSumsLatency - 1] & 63])
                                                     : random();
        top.eval();
        ++cycle;
    }

    void idle()
    {
        top.start = 0;
        top.mbox_wr_en = 0;
    }

    void reset()
    {
        idle();
        top.dp_rst = 1;
        for (int k = 0; k < 4; ++k)
            tick();
        top.dp_rst = 0;
        tick();
    }

    void write_mailbox(int addr, int64_t value)
    {
        if (top.busy)
            ++protocol_errors;
        top.mbox_wr_en = 1;
        top.mbox_wr_addr = addr;
        top.mbox_wr_data = uint64_t(value);
        tick();
        idle();
    }

    int64_t read_mailbox(int addr)
    {
        top.mbox_rd_addr = addr;
        tick();
        return int64_t(top.mbox_rd_data);
    }

    long run(int kernel)
    {
        if (top.busy)
            ++protocol_errors;
        top.start = 1;
        top.kernel = kernel;
        tick();
        idle();
        long cycles = 1;
        while (!top.done) {
            if (!top.busy)
                ++protocol_errors;
            tick();
            if (++cycles > kTimeout)
                return -1;
        }
        if (top.busy)
            ++protocol_errors;
        return cycles;
    }
};

std::map<std::string, long> package_cycles(const char* path)
{
    std::ifstream file(path);
    std::stringstream text;
    text << file.rdbuf();
    std::map<std::string, long> cycles;
    const std::string all = text.str();
    const std::regex pattern("KERNEL_CYCLES_([A-Z_]+)\\s*=\\s*([0-9]+)");
    for (auto it = std::sregex_iterator(all.begin(), all.end(), pattern); it != std::sregex_iterator(); ++it)
        cycles[(*it)[1]] = std::stol((*it)[2]);
    return cycles;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s VECTORS TAP_PKG [CASES]\n", argv[0]);
        return 2;
    }
    const long limit = argc > 3 ? std::atol(argv[3]) : -1;
    const auto expected_cycles = package_cycles(argv[2]);
    if (expected_cycles.size() != kKernels.size()) {
        std::printf("tap_engine: FAIL, found %zu of %zu cycle counts in %s\n", expected_cycles.size(),
                    kKernels.size(), argv[2]);
        return 1;
    }
    std::ifstream vectors(argv[1]);
    if (!vectors) {
        std::printf("tap_engine: FAIL, cannot read %s\n", argv[1]);
        return 1;
    }

    Bench bench;
    bench.reset();
    std::map<std::string, long> runs;
    std::map<std::string, long> seen_cycles;
    long cases = 0;
    long skipped = 0;
    std::string name = "?";
    std::string line;
    long line_number = 0;
    while (std::getline(vectors, line)) {
        ++line_number;
        std::istringstream fields(line);
        std::string key;
        if (!(fields >> key) || key[0] == '#')
            continue;
        if (key == "case") {
            if (limit >= 0 && cases >= limit)
                break;
            fields >> name;
            if (++cases % 100 == 0)
                std::printf("tap_engine: case %ld, %ld checks, %ld failed, cycle %llu\n", cases, bench.checks,
                            bench.failures, (unsigned long long)bench.cycle);
            std::fflush(stdout);
        } else if (key == "sum") {
            int bank, word;
            long long value;
            fields >> bank >> word >> value;
            bench.banks[bank][word] = value;
        } else if (key == "mbox") {
            int addr;
            long long value;
            fields >> addr >> value;
            bench.write_mailbox(addr, value);
        } else if (key == "run") {
            std::string kernel;
            fields >> kernel;
            const auto found = kKernels.find(kernel);
            if (found == kKernels.end()) {
                std::printf("tap_engine: FAIL, unknown kernel at line %ld\n", line_number);
                return 1;
            }
            // Some idle cycles between kernels, as the sequencer leaves them
            for (int gap = int(bench.random() % 3); gap > 0; --gap)
                bench.tick();
            const long cycles = bench.run(found->second);
            ++runs[kernel];
            ++bench.checks;
            seen_cycles[kernel] = cycles;
            if (cycles != expected_cycles.at(kernel))
                bench.fail("case " + name + " " + kernel + " took " + std::to_string(cycles) + " cycles, tap_pkg says " +
                           std::to_string(expected_cycles.at(kernel)));
        } else if (key == "expect") {
            int addr;
            long long value;
            fields >> addr >> value;
            const int64_t got = bench.read_mailbox(addr);
            ++bench.checks;
            if (got != value)
                bench.fail("case " + name + " line " + std::to_string(line_number) + " mbox[" + std::to_string(addr) +
                           "] expected " + std::to_string(value) + " got " + std::to_string(got));
        } else if (key == "held") {
            ++skipped;
        } else {
            std::printf("tap_engine: FAIL, cannot parse line %ld: %s\n", line_number, line.c_str());
            return 1;
        }
    }

    for (const auto& [kernel, count] : runs)
        std::printf("tap_engine: %-15s %6ld runs, %5ld cycles each\n", kernel.c_str(), count, seen_cycles[kernel]);
    std::printf("tap_engine: %ld cases, %ld checks, %ld failed, %ld protocol errors, %ld held-state lines left to "
                "the simulator, %llu cycles\n",
                cases, bench.checks, bench.failures, bench.protocol_errors, skipped, (unsigned long long)bench.cycle);
    const bool pass = cases > 0 && bench.failures == 0 && bench.protocol_errors == 0 && runs.size() == kKernels.size();
    std::printf("tap_engine: %s\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
}
