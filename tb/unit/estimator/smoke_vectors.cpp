// Estimator smoke vectors from the model
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "txlc/adapt.h"

using txlc::CSample;
using txlc::Variant;

namespace {

struct Slot {
    CSample x[2];
    bool x_stale[2];
    CSample d[2];
    bool d_stale[2];
    CSample o[2];
    bool lost;
    bool precancel;
};

int clamp_bits(double value, int bits)
{
    const double high = double((1 << (bits - 1)) - 1);
    const double low = -double(1 << (bits - 1));
    return int(value > high ? high : (value < low ? low : value));
}

void print_sums(FILE* out, const txlc::WindowSums& sums)
{
    for (int k = 0; k < txlc::kLags; ++k)
        std::fprintf(out, " %llx %llx", (unsigned long long)sums.cross[k].i & 0xFFFFFFFFFFFFull,
                     (unsigned long long)sums.cross[k].q & 0xFFFFFFFFFFFFull);
    for (int k = 0; k < txlc::kLags; ++k)
        std::fprintf(out, " %llx %llx", (unsigned long long)sums.autocorr[k].i & 0xFFFFFFFFFFFFull,
                     (unsigned long long)sums.autocorr[k].q & 0xFFFFFFFFFFFFull);
    for (int k = 0; k < txlc::kLags; ++k)
        std::fprintf(out, " %llx %llx", (unsigned long long)sums.autocorr_odd[k].i & 0xFFFFFFFFFFFFull,
                     (unsigned long long)sums.autocorr_odd[k].q & 0xFFFFFFFFFFFFull);
    std::fprintf(out, " %llx %llx %llx", (unsigned long long)sums.received_power & 0xFFFFFFFFFFFFull,
                 (unsigned long long)sums.reference_power & 0xFFFFFFFFFFFFull,
                 (unsigned long long)sums.output_power & 0xFFFFFFFFFFFFull);
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc != 8) {
        std::fprintf(stderr, "usage: smoke_vectors A|B WINDOW_LOG2 SLOTS SEED SNAPSHOT_SLOTS STIMULUS EXPECTED\n");
        return 2;
    }
    const Variant variant = std::string(argv[1]) == "B" ? Variant::B : Variant::A;
    const int window_log2 = std::atoi(argv[2]);
    const int slots = std::atoi(argv[3]);
    std::mt19937_64 random(std::strtoull(argv[4], nullptr, 10));
    const int per_slot = variant == Variant::A ? 1 : 2;

    // Draw a reference with a few full-scale words, a received stream through a short channel
    std::normal_distribution<double> normal(0.0, 1.0);
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    std::vector<Slot> stream(static_cast<size_t>(slots));
    std::vector<CSample> full;
    bool precancel = false;
    for (int s = 0; s < slots; ++s) {
        Slot& slot = stream[size_t(s)];
        if (uniform(random) < 0.004)
            precancel = !precancel;
        slot.precancel = precancel;
        slot.lost = uniform(random) < 0.002;
        for (int h = 0; h < per_slot; ++h) {
            const double scale = uniform(random) < 0.01 ? 40000.0 : 6000.0;
            slot.x[h] = {clamp_bits(scale * normal(random), 16), clamp_bits(scale * normal(random), 16)};
            slot.x_stale[h] = uniform(random) < 0.003;
            full.push_back(slot.x[h]);
            const size_t n = full.size() - 1;
            double di = 0.0;
            double dq = 0.0;
            const double gain[3][2] = {{0.11, -0.05}, {0.03, 0.02}, {-0.01, 0.015}};
            for (int k = 0; k < 3 && size_t(k) <= n; ++k) {
                di += gain[k][0] * full[n - k].i - gain[k][1] * full[n - k].q;
                dq += gain[k][0] * full[n - k].q + gain[k][1] * full[n - k].i;
            }
            const double noise = uniform(random) < 0.01 ? 6000.0 : 30.0;
            slot.d[h] = {clamp_bits(di + noise * normal(random), 14), clamp_bits(dq + noise * normal(random), 14)};
            slot.d_stale[h] = uniform(random) < 0.003;
            slot.o[h] = {clamp_bits(200.0 * normal(random), 14), clamp_bits(200.0 * normal(random), 14)};
        }
    }

    // Write the stimulus, one slot a line
    std::vector<int> requests;
    for (const char* text = argv[5]; *text;) {
        char* end = nullptr;
        requests.push_back(int(std::strtol(text, &end, 10)));
        text = *end == ',' ? end + 1 : end;
    }
    FILE* stimulus = std::fopen(argv[6], "w");
    FILE* expected = std::fopen(argv[7], "w");
    if (!stimulus || !expected) {
        std::fprintf(stderr, "smoke_vectors: cannot write the output files\n");
        return 1;
    }
    const int first_slot = 37;
    for (int s = 0; s < slots; ++s) {
        const Slot& slot = stream[size_t(s)];
        bool request = false;
        for (int r : requests)
            request = request || r == s;
        std::fprintf(stimulus, "%x %d %d %d", (first_slot + s) & 0xFFFF, int(slot.lost), int(slot.precancel),
                     int(request));
        for (int h = 0; h < 2; ++h) {
            const int k = h < per_slot ? h : 0;
            std::fprintf(stimulus, " %x %x %d %x %x %d %x %x", unsigned(slot.x[k].i) & 0xFFFF,
                         unsigned(slot.x[k].q) & 0xFFFF, int(slot.x_stale[k]), unsigned(slot.d[k].i) & 0x3FFF,
                         unsigned(slot.d[k].q) & 0x3FFF, int(slot.d_stale[k]), unsigned(slot.o[k].i) & 0x3FFF,
                         unsigned(slot.o[k].q) & 0x3FFF);
        }
        std::fprintf(stimulus, "\n");
    }

    // Feed the model as the closed-loop harness does, armed at a multiple of the window
    txlc::Estimator estimator(variant);
    estimator.set_window_log2(window_log2);
    const int window_slots = 1 << window_log2;
    bool armed = false;
    int windows = 0;
    std::vector<txlc::WindowSums> window_sums;
    std::vector<int> window_first;
    std::vector<int> window_last;
    int window_begin = 0;
    for (int s = 0; s < slots; ++s) {
        const Slot& slot = stream[size_t(s)];
        if (!armed && (first_slot + s) % window_slots == 0)
            armed = true;
        if (!armed)
            continue;
        if ((first_slot + s) % window_slots == 0)
            window_begin = s;
        for (int h = 0; h < per_slot; ++h) {
            if (!estimator.step(slot.x[h], slot.x_stale[h], slot.d[h], slot.d_stale[h], slot.o[h], slot.precancel,
                                slot.lost))
                continue;
            const txlc::WindowSums& sums = estimator.sums();
            const txlc::Solution solution = txlc::solve_window(sums, estimator.window_samples());
            window_sums.push_back(sums);
            window_first.push_back(window_begin);
            window_last.push_back(s);
            std::fprintf(expected, "W %d %d", windows, s);
            print_sums(expected, sums);
            std::fprintf(expected, " %d %d %d %d %d %x %x %x", int(sums.reference_stale), int(sums.reference_lost),
                         int(sums.received_stale), int(sums.precancelled), int(solution.valid), solution.residual,
                         solution.total, solution.spectrum);
            for (int k = 0; k < txlc::kLags; ++k)
                std::fprintf(expected, " %x %x", unsigned(solution.weights[k].i) & 0xFFFFFF,
                             unsigned(solution.weights[k].q) & 0xFFFFFF);
            std::fprintf(expected, "\n");
            ++windows;
        }
    }
    // Snapshots take the windows that start after the request slot
    const int snapshot_windows = std::max(1, txlc::kSnapshotSamples / estimator.window_samples());
    int snapshots = 0;
    for (int request : requests) {
        size_t first = 0;
        while (first < window_first.size() && window_first[first] <= request)
            ++first;
        if (first + size_t(snapshot_windows) > window_first.size())
            continue;
        txlc::WindowSums total;
        for (int w = 0; w < snapshot_windows; ++w) {
            if (w == 0)
                total = window_sums[first];
            else
                total.add(window_sums[first + size_t(w)]);
        }
        const txlc::Solution solution =
            txlc::solve_window(total, estimator.window_samples() * snapshot_windows);
        std::fprintf(expected, "S %d %d", request, window_last[first + size_t(snapshot_windows) - 1]);
        print_sums(expected, total);
        std::fprintf(expected, " %d %x %x %x", int(solution.valid), solution.residual, solution.total,
                     solution.spectrum);
        for (int k = 0; k < txlc::kLags; ++k)
            std::fprintf(expected, " %x %x", unsigned(solution.weights[k].i) & 0xFFFFFF,
                         unsigned(solution.weights[k].q) & 0xFFFFFF);
        std::fprintf(expected, "\n");
        ++snapshots;
    }
    std::fclose(stimulus);
    std::fclose(expected);
    std::printf("smoke_vectors: %s, window 2^%d slots, %d slots, %d windows, %d snapshots\n", argv[1], window_log2,
                slots, windows, snapshots);
    return 0;
}
