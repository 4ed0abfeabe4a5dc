// Tap history against the model
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <set>
#include <string>

#include "Vtap_history.h"
#include "txlc/adapt.h"
#include "verilated.h"

namespace {

using txlc::EntryKind;
using txlc::History;
using txlc::HistoryEntry;

constexpr int kTimeout = 64;
constexpr int kReadLatency = 3;

struct Bench {
    Vtap_history top;
    History model;
    std::mt19937_64 random{20261221};
    std::set<int> written;  // ring positions written since the last reset
    int since = 0;          // model rule: one more per write, zero on a good entry or a mark
    long checks = 0;
    long failures = 0;
    uint64_t cycle = 0;

    void fail(const std::string& what)
    {
        ++failures;
        if (failures <= 20)
            std::printf("MISMATCH cycle %llu: %s\n", (unsigned long long)cycle, what.c_str());
    }

    void expect(bool condition, const std::string& what)
    {
        ++checks;
        if (!condition)
            fail(what);
    }

    void tick()
    {
        top.dp_clk = 1;
        top.eval();
        top.dp_clk = 0;
        top.eval();
        ++cycle;
    }

    void idle_inputs()
    {
        top.wr_valid = 0;
        top.mark_valid = 0;
        top.rd_valid = 0;
        top.eval();
    }

    // Hold a request until its ready is seen high before a clock edge
    bool handshake(uint8_t& valid, const uint8_t& ready, const char* name)
    {
        valid = 1;
        top.eval();
        for (int wait = 0; wait < kTimeout; ++wait) {
            if (ready) {
                tick();
                valid = 0;
                top.eval();
                return true;
            }
            tick();
        }
        valid = 0;
        top.eval();
        fail(std::string(name) + " never accepted");
        return false;
    }

    void compare_state(const char* after)
    {
        const std::string tag = std::string(" after ") + after;
        expect(top.next_index == uint32_t(model.count() % txlc::kHistoryDepth),
               "next_index " + std::to_string(top.next_index) + " model " + std::to_string(model.count()) + tag);
        expect(bool(top.last_good_valid) == (model.last_good() >= 0), "last_good_valid" + tag);
        if (model.last_good() >= 0)
            expect(top.last_good_index == uint32_t(model.last_good() % txlc::kHistoryDepth),
                   "last_good_index " + std::to_string(top.last_good_index) + " model " +
                       std::to_string(model.last_good()) + tag);
        expect(top.since_good == uint32_t(std::min(since, 255)),
               "since_good " + std::to_string(top.since_good) + " expected " + std::to_string(since) + tag);
        expect(bool(top.full) == model.full(), "full " + std::to_string(top.full) + tag);
    }

    HistoryEntry random_entry(double good_chance)
    {
        HistoryEntry entry;
        std::uniform_int_distribution<int> code(0, 65535);
        std::uniform_int_distribution<int> small(-4096, 4096);
        std::uniform_int_distribution<int32_t> any(INT32_MIN, INT32_MAX);
        std::uniform_int_distribution<int> pick(0, 9);
        std::uniform_real_distribution<double> unit(0.0, 1.0);
        for (int j = 0; j < txlc::kCodes; ++j) {
            entry.codes[j] = uint16_t(code(random));
            const int choice = pick(random);
            if (choice < 6)
                entry.gradient[j] = small(random);
            else if (choice == 6)
                entry.gradient[j] = 32767 + (random() % 3) - 1;
            else if (choice == 7)
                entry.gradient[j] = -32768 + int(random() % 3) - 1;
            else
                entry.gradient[j] = any(random);
        }
        entry.residual = uint32_t(random());
        entry.good = unit(random) < good_chance;
        entry.kind = EntryKind(random() % 4);
        return entry;
    }

    bool write(const HistoryEntry& entry)
    {
        for (int w = 0; w < 4; ++w)
            top.wr_codes[w] = 0;
        for (int j = 0; j < txlc::kCodes; ++j) {
            top.wr_codes[j / 2] |= uint32_t(entry.codes[j]) << (16 * (j % 2));
            top.wr_steps[j] = uint32_t(entry.gradient[j]);
        }
        top.wr_rho = entry.residual;
        top.wr_good = entry.good;
        top.wr_kind = uint8_t(entry.kind);
        if (!handshake(top.wr_valid, top.wr_ready, "write"))
            return false;
        written.insert(model.count() % txlc::kHistoryDepth);
        model.write(entry);
        since = entry.good ? 0 : since + 1;
        compare_state("write");
        return true;
    }

    bool mark(int index)
    {
        top.mark_index = uint8_t(index % txlc::kHistoryDepth);
        if (!handshake(top.mark_valid, top.mark_ready, "mark"))
            return false;
        model.mark_good(index);
        since = 0;
        compare_state("mark");
        return true;
    }

    bool read_word(int position, int word, uint64_t* data)
    {
        top.rd_index = uint8_t(position);
        top.rd_word = uint8_t(word);
        if (!handshake(top.rd_valid, top.rd_ready, "read"))
            return false;
        for (int wait = 1; wait < kReadLatency; ++wait) {
            expect(!top.rd_data_valid, "rd_data_valid early");
            tick();
        }
        expect(top.rd_data_valid, "rd_data_valid not exactly three cycles after the read");
        *data = top.rd_data;
        return true;
    }

    // Read all nine words of an entry and compare them with the model's packing and unpacking
    void check_entry(int index)
    {
        const int position = index % txlc::kHistoryDepth;
        const auto expected = History::pack(model.entry(index));
        std::array<uint64_t, 9> words{};
        for (int w = 0; w < 9; ++w) {
            if (!read_word(position, w, &words[w]))
                return;
            char text[128];
            std::snprintf(text, sizeof text, "entry %d word %d: rtl %09llx model %09llx", position, w,
                          (unsigned long long)words[w], (unsigned long long)expected[w]);
            expect(words[w] == expected[w], text);
        }
        const HistoryEntry got = History::unpack(words);
        const HistoryEntry& want = model.entry(index);
        bool same = got.residual == want.residual && got.good == want.good && got.kind == want.kind;
        for (int j = 0; j < txlc::kCodes; ++j)
            same = same && got.codes[j] == want.codes[j] && got.gradient[j] == want.gradient[j];
        expect(same, "unpacked entry " + std::to_string(position) + " differs from the model's");
    }

    void reset(int cycles)
    {
        top.dp_rst = 1;
        for (int c = 0; c < cycles; ++c) {
            top.eval();
            expect(!top.wr_ready && !top.mark_ready && !top.rd_ready, "a port is ready in reset");
            tick();
        }
        top.dp_rst = 0;
        top.eval();
        model.reset();
        written.clear();
        since = 0;
        compare_state("reset");
    }

    // Check the newest entry at every ring position written since the last reset
    void check_written()
    {
        const int last = model.count() - 1;
        for (int position : written)
            check_entry(last - (last - position) % txlc::kHistoryDepth);
    }
};

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Bench bench;
    bench.top.dp_clk = 0;
    bench.idle_inputs();

    std::printf("tap_history: reset\n");
    bench.reset(4);

    // Random traffic with one good entry in ten
    std::printf("tap_history: 600 random writes, marks and reads\n");
    for (int op = 0; op < 600; ++op) {
        const int choice = int(bench.random() % 20);
        if (choice < 14) {
            bench.write(bench.random_entry(0.1));
        } else if (choice < 15 && bench.model.count() > 0) {
            bench.mark(int(bench.random() % uint64_t(bench.model.count())));
        } else if (bench.model.count() > 0) {
            const int back = int(bench.random() % uint64_t(std::min(bench.model.count(), 256)));
            bench.check_entry(bench.model.count() - 1 - back);
        }
    }
    bench.check_written();

    // Run of entries that are not good until the ring is full
    std::printf("tap_history: 300 entries in a row that are not good\n");
    bench.write([&] { auto e = bench.random_entry(0); e.good = true; return e; }());
    for (int n = 0; n < 300; ++n)
        bench.write(bench.random_entry(0));
    bench.expect(bench.model.full() && bench.top.full, "ring not full after 300 entries that are not good");
    std::printf("tap_history: mark an old entry good, then the ring is no longer full\n");
    bench.mark(bench.model.count() - 40);
    bench.expect(!bench.top.full, "ring still full after a mark");
    bench.check_written();

    // Reset in the middle of an entry write, then a write in the first cycle after the release
    std::printf("tap_history: reset during a write\n");
    for (int n = 0; n < 5; ++n)
        bench.write(bench.random_entry(0.3));
    bench.top.wr_valid = 1;
    bench.top.eval();
    bench.tick();
    bench.top.wr_valid = 0;
    bench.tick();
    bench.tick();
    bench.reset(3);
    std::printf("tap_history: write in the first cycle after reset\n");
    bench.expect(bench.top.wr_ready, "write not ready in the first cycle after reset");
    bench.write(bench.random_entry(1.0));
    bench.write(bench.random_entry(0.0));
    bench.check_written();

    // Reset during a mark's read-modify-write, then a mark first
    std::printf("tap_history: reset during a mark, then a mark first\n");
    bench.top.mark_index = 0;
    bench.top.mark_valid = 1;
    bench.top.eval();
    bench.tick();
    bench.top.mark_valid = 0;
    bench.reset(2);
    bench.mark(0);
    std::printf("tap_history: reset, then a read first\n");
    bench.write(bench.random_entry(0.0));
    bench.reset(1);
    uint64_t data = 0;
    bench.read_word(0, 8, &data);
    bench.write(bench.random_entry(0.2));
    bench.check_written();

    // Long random run over several ring wraps
    std::printf("tap_history: 3000 writes over eleven wraps of the ring\n");
    for (int op = 0; op < 3000; ++op) {
        bench.write(bench.random_entry(op % 700 < 400 ? 0.05 : 0.0));
        const uint64_t depth = uint64_t(std::min(bench.model.count(), 255));
        if (op % 97 == 0)
            bench.mark(bench.model.count() - 1 - int(bench.random() % depth));
        if (op % 31 == 0)
            bench.check_entry(bench.model.count() - 1 - int(bench.random() % depth));
    }
    bench.check_written();

    std::printf("%ld checks, %ld failed\n", bench.checks, bench.failures);
    std::printf("tap_history: %s\n", bench.failures == 0 ? "PASS" : "FAIL");
    return bench.failures == 0 ? 0 : 1;
}
