// Tap supervisor against the model's on_detect
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <optional>
#include <random>
#include <string>
#include <vector>

#include "Vtap_supervisor.h"
#include "verilated.h"

// Open the controller's state to the testbench, which sets phase, baseline and history directly
#define private public
#include "txlc/adapt.h"
#undef private

#ifndef TB_VARIANT
#error "TB_VARIANT must be 0 (A) or 1 (B)"
#endif

namespace {

using txlc::Phase;
using txlc::Trigger;

constexpr int kLatency = 8;         // det_valid to decide_valid, the specification's bound
constexpr int kWatchCycles = 12;    // cycles watched for a stray output after each decision
constexpr int kPhases = 7;

const txlc::Variant kVariant = TB_VARIANT == 0 ? txlc::Variant::A : txlc::Variant::B;

struct Vector {
    // Settings
    int window_log2 = 8;
    int divergence_margin = 32535;
    int digital_margin = 8173;
    int reference_floor = 64;

    // Controller state
    Phase phase = Phase::Track;
    bool baseline_valid = true;
    uint32_t baseline = 0;
    bool history_full = false;
    bool canceller_active = false;

    // Window
    bool solvable = true;
    uint32_t rho = 0;
    uint32_t total = 0;
    uint64_t rx_power = 0;
    uint64_t ref_power = 0;
    uint64_t out_power = 0;
    bool ref_stale = false;
    bool ref_lost = false;
    bool precancelled = false;
    std::string kind;
};

struct Expect {
    uint64_t due = 0;
    bool decide = false;
    int trigger = 0;
    bool restart = false;
    bool residual_valid = false;
    uint32_t residual = 0;
    bool judged = false;            // a window that reaches the divergence rule
    bool diverged = false;          // the rule in wide arithmetic
    std::string what;
};

std::string describe(const Vector& v)
{
    char text[512];
    std::snprintf(text, sizeof text,
                  "[%s] phase %d wl %d div %d dig %d floor %d bv %d B %u full %d act %d | solv %d rho %u total %u "
                  "Pd %llu Px %llu Po %llu stale %d lost %d pre %d",
                  v.kind.c_str(), int(v.phase), v.window_log2, v.divergence_margin, v.digital_margin,
                  v.reference_floor, v.baseline_valid, v.baseline, v.history_full, v.canceller_active, v.solvable,
                  v.rho, v.total, (unsigned long long)v.rx_power, (unsigned long long)v.ref_power,
                  (unsigned long long)v.out_power, v.ref_stale, v.ref_lost, v.precancelled);
    return text;
}

struct Bench {
    Vtap_supervisor top;
    txlc::TapController model{kVariant, txlc::Timeline{}, txlc::Fixes{}, txlc::Gradient::Correlation};
    std::mt19937_64 random{TB_VARIANT == 0 ? 20261221u : 20261222u};
    std::deque<Expect> pending;
    uint64_t cycle = 0;
    long checks = 0;
    long failures = 0;
    long vectors = 0;
    std::array<long, 5> trigger_count{};
    long restart_count = 0;
    long quiet_count = 0;
    long beyond_count = 0;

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

    uint64_t bits(int count) { return count >= 64 ? random() : random() & ((uint64_t(1) << count) - 1); }
    int range(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); }
    bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(random) < p; }

    // Window samples and the model's own thresholds, used only to place values at an edge
    int window_samples(int window_log2) const { return (TB_VARIANT == 0 ? 1 : 2) << window_log2; }

    uint64_t floor_of(const Vector& v) const
    {
        return uint64_t(v.reference_floor) * uint64_t(window_samples(v.window_log2) / 2) * 4096;
    }

    uint32_t scaled_of(uint32_t value, int margin) const
    {
        return uint32_t(std::min<uint64_t>((uint64_t(value) * uint64_t(margin)) >> 12, 0xFFFFFFFFu));
    }

    uint64_t threshold_sum(const Vector& v) const
    {
        const int margin = v.divergence_margin - (v.precancelled ? 4096 : 0);
        const uint64_t scaled = (uint64_t(v.baseline) * uint64_t(margin)) >> 12;
        if (v.total <= v.rho)
            return scaled;
        return scaled + (uint64_t(v.total - v.rho) * 128) / uint64_t(window_samples(v.window_log2) / 2);
    }

    uint32_t allowance_of(const Vector& v) const
    {
        if (v.total <= v.rho)
            return 0;
        const uint64_t value = (uint64_t(v.total - v.rho) * 128) / uint64_t(window_samples(v.window_log2) / 2);
        return uint32_t(std::min<uint64_t>(value, 0xFFFFFFFFu));
    }

    // Drive the inputs with a vector, or with noise between det_valid pulses
    void drive(const Vector& v)
    {
        top.window_log2 = v.window_log2;
        top.div_margin = v.divergence_margin;
        top.dig_margin = v.digital_margin;
        top.ref_floor = v.reference_floor;
        top.judging = v.phase != Phase::Load && v.phase != Phase::RestoreWait;
        top.remeasure = v.phase == Phase::Remeasure;
        top.baseline_valid = v.baseline_valid;
        top.baseline = v.baseline;
        top.history_full = v.history_full;
        top.canceller_active = v.canceller_active;
        top.det_solvable = v.solvable;
        top.det_rho = v.rho;
        top.det_total = v.total;
        top.det_rx_power = v.rx_power;
        top.det_ref_power = v.ref_power;
        top.det_out_power = v.out_power;
        top.det_ref_stale = v.ref_stale;
        top.det_ref_lost = v.ref_lost;
        top.det_precancelled = v.precancelled;
    }

    void drive_noise()
    {
        Vector v;
        v.window_log2 = int(bits(4));
        v.divergence_margin = int(bits(16));
        v.digital_margin = int(bits(16));
        v.reference_floor = int(bits(16));
        v.phase = Phase(range(0, kPhases - 1));
        v.baseline_valid = bits(1);
        v.baseline = uint32_t(bits(32));
        v.history_full = bits(1);
        v.canceller_active = bits(1);
        v.solvable = bits(1);
        v.rho = uint32_t(bits(32));
        v.total = uint32_t(bits(32));
        v.rx_power = bits(48);
        v.ref_power = bits(48);
        v.out_power = bits(48);
        v.ref_stale = bits(1);
        v.ref_lost = bits(1);
        v.precancelled = bits(1);
        drive(v);
    }

    // Compare the outputs of this cycle with the decision due now, if any
    void observe()
    {
        const bool due = !pending.empty() && pending.front().due == cycle;
        if (due) {
            const Expect e = pending.front();
            pending.pop_front();
            expect(bool(top.decide_valid) == e.decide,
                   "decide_valid " + std::to_string(top.decide_valid) + " expected " + std::to_string(e.decide) +
                       " " + e.what);
            expect(int(top.trigger) == e.trigger,
                   "trigger " + std::to_string(top.trigger) + " expected " + std::to_string(e.trigger) + " " + e.what);
            expect(bool(top.restart_snapshot) == e.restart,
                   "restart_snapshot " + std::to_string(top.restart_snapshot) + " expected " +
                       std::to_string(e.restart) + " " + e.what);
            expect(bool(top.residual_valid) == e.residual_valid,
                   "residual_valid " + std::to_string(top.residual_valid) + " expected " +
                       std::to_string(e.residual_valid) + " " + e.what);
            if (e.residual_valid)
                expect(top.residual == e.residual,
                       "residual " + std::to_string(top.residual) + " expected " + std::to_string(e.residual) + " " +
                           e.what);
            if (e.judged)
                expect((top.trigger == int(Trigger::Divergence)) == e.diverged,
                       "divergence " + std::to_string(top.trigger == int(Trigger::Divergence)) + ", the rule gives " +
                           std::to_string(e.diverged) + " " + e.what);
            return;
        }
        expect(!top.decide_valid && top.trigger == 0 && !top.restart_snapshot && !top.residual_valid,
               "output outside a decision slot: decide " + std::to_string(top.decide_valid) + " trigger " +
                   std::to_string(top.trigger) + " restart " + std::to_string(top.restart_snapshot) +
                   " residual_valid " + std::to_string(top.residual_valid));
    }

    void tick()
    {
        top.dp_clk = 1;
        top.eval();
        top.dp_clk = 0;
        top.eval();
        ++cycle;
        observe();
    }

    // The model's decision on a vector, from the controller with its state set to the vector's
    Expect model_decision(const Vector& v)
    {
        model.phase_ = v.phase;
        model.status_.phase = v.phase;
        model.settings_.window_log2 = v.window_log2;
        model.settings_.divergence_margin = v.divergence_margin;
        model.settings_.digital_margin = v.digital_margin;
        model.settings_.reference_floor = v.reference_floor;
        model.baseline_ = v.baseline;
        model.baseline_valid_ = v.baseline_valid;
        model.last_good_residual_ = uint32_t(random());
        model.history_.last_good_ = v.history_full ? 3 : (chance(0.5) ? -1 : 3);
        model.history_.since_good_ = v.history_full ? range(txlc::kHistoryDepth - 1, 400)
                                                    : range(0, txlc::kHistoryDepth - 2);
        if (model.history_.last_good_ < 0)
            model.history_.since_good_ = range(0, 400);
        expect(model.history_.full() == v.history_full, "testbench history state " + describe(v));
        model.snapshot_wanted_ = false;
        model.snapshot_open_ = true;
        model.status_.residual = ~v.rho;

        txlc::WindowSums sums;
        sums.received_power = int64_t(v.rx_power);
        sums.reference_power = int64_t(v.ref_power);
        sums.output_power = int64_t(v.out_power);
        sums.reference_stale = v.ref_stale;
        sums.reference_lost = v.ref_lost;
        sums.precancelled = v.precancelled;
        txlc::Solution solution;
        solution.valid = v.solvable;
        solution.residual = v.rho;
        solution.total = v.total;

        const txlc::Actions actions = model.on_detect(sums, solution, v.canceller_active);
        Expect e;
        e.decide = v.phase != Phase::Load && v.phase != Phase::RestoreWait;

        // The divergence rule in 64-bit arithmetic, where neither term nor their sum can wrap
        const bool lost = v.ref_lost || !v.solvable || v.ref_power < floor_of(v);
        e.judged = e.decide && !lost && v.phase != Phase::Remeasure && !v.ref_stale;
        const uint64_t sum = threshold_sum(v);
        e.diverged = v.baseline_valid && uint64_t(v.rho) > sum;
        beyond_count += e.judged && v.baseline_valid && sum > 0xFFFFFFFFu;
        if (e.judged)
            expect((actions.trigger == Trigger::Divergence) == e.diverged,
                   "model divergence " + std::to_string(actions.trigger == Trigger::Divergence) + ", the rule gives " +
                       std::to_string(e.diverged) + " " + describe(v));
        e.trigger = int(actions.trigger);
        e.restart = v.phase == Phase::Remeasure && model.snapshot_wanted_;
        e.residual_valid = model.status_.residual == v.rho;
        e.residual = v.rho;
        e.what = describe(v);
        return e;
    }

    // Pulse det_valid with a vector, keep noise on the inputs until the next one
    void apply(const Vector& v, int gap)
    {
        Expect e = model_decision(v);
        drive(v);
        top.det_valid = 1;
        top.eval();
        e.due = cycle + kLatency;
        pending.push_back(e);
        ++vectors;
        ++trigger_count[size_t(e.trigger)];
        restart_count += e.restart;
        quiet_count += !e.decide;
        tick();
        top.det_valid = 0;
        for (int c = 0; c < gap - 1; ++c) {
            drive_noise();
            tick();
        }
    }

    void flush()
    {
        top.det_valid = 0;
        for (int c = 0; c < kWatchCycles; ++c) {
            drive_noise();
            tick();
        }
        expect(pending.empty(), "decisions left without an output");
        pending.clear();
    }

    void reset(int cycles)
    {
        top.dp_rst = 1;
        for (int c = 0; c < cycles; ++c) {
            drive_noise();
            top.det_valid = bits(1);
            tick();
        }
        top.det_valid = 0;
        top.dp_rst = 0;
        top.eval();
    }

    // Legal settings and a window with realistic powers
    Vector random_vector()
    {
        Vector v;
        v.kind = "random";
        v.window_log2 = range(6, 10);
        v.divergence_margin = range(8173, 65535);
        v.digital_margin = range(4096, 65535);
        v.reference_floor = range(1, 65535);
        v.phase = Phase(range(0, kPhases - 1));
        if (chance(0.6))
            v.phase = chance(0.5) ? Phase::Track : (chance(0.5) ? Phase::Ramp : Phase::Measure);
        v.baseline_valid = chance(0.8);
        v.baseline = uint32_t(bits(range(1, 32)));
        v.history_full = chance(0.15);
        v.canceller_active = chance(0.5);
        v.solvable = chance(0.95);
        v.rho = uint32_t(bits(range(1, 32)));
        v.total = uint32_t(bits(range(1, 32)));
        v.rx_power = bits(range(1, 38));
        v.ref_power = bits(range(20, 38));
        v.out_power = bits(range(1, 38));
        v.ref_stale = chance(0.1);
        v.ref_lost = chance(0.05);
        v.precancelled = chance(0.4);
        return v;
    }

    // A judged window that passes the lost-reference rule
    Vector judged_vector()
    {
        Vector v = random_vector();
        v.phase = chance(0.5) ? Phase::Track : (chance(0.5) ? Phase::Ramp : Phase::CancellerSnapshot);
        v.solvable = true;
        v.ref_lost = false;
        v.ref_stale = false;
        v.ref_power = floor_of(v) + bits(range(0, 30));
        return v;
    }

    Vector floor_edge()
    {
        Vector v = judged_vector();
        v.kind = "floor";
        if (chance(0.3))
            v.phase = Phase::Remeasure;
        const int64_t offset = range(-2, 2);
        v.ref_power = uint64_t(std::max<int64_t>(0, int64_t(floor_of(v)) + offset));
        return v;
    }

    // rho around the divergence threshold, found by iterating on the allowance that rho itself moves
    Vector divergence_edge()
    {
        Vector v = judged_vector();
        v.kind = "divergence";
        v.baseline_valid = true;
        v.history_full = chance(0.2);
        if (chance(0.2))
            v.baseline = uint32_t(0xFFFFFFFFu - bits(range(0, 8)));
        const int margin = v.divergence_margin - (v.precancelled ? 4096 : 0);
        const uint32_t scaled = scaled_of(v.baseline, margin);
        if (chance(0.5))
            v.total = 0;
        uint32_t rho = scaled;
        for (int pass = 0; pass < 4; ++pass) {
            v.rho = rho;
            if (chance(0.3))
                v.total = rho + uint32_t(bits(range(0, 24)));
            rho = scaled + allowance_of(v);
        }
        v.rho = rho + uint32_t(range(-2, 2));
        return v;
    }

    // Output power around the received power times the digital margin
    Vector digital_edge()
    {
        Vector v = judged_vector();
        v.kind = "digital";
        v.canceller_active = chance(0.85);
        v.precancelled = chance(0.15);
        v.baseline_valid = chance(0.5);
        v.rho = uint32_t(bits(range(1, 20)));
        v.total = v.rho;
        v.baseline = 0xFFFFFFFFu;
        v.history_full = chance(0.2);
        const int width = chance(0.1) ? 47 : range(1, 38);
        v.rx_power = bits(width);
        if (chance(0.3))
            v.rx_power &= ~uint64_t(0xFFF);
        const unsigned __int128 product = (unsigned __int128)v.rx_power * uint64_t(v.digital_margin);
        const int64_t offset = range(-2, 2);
        const int64_t base = int64_t(product >> 12);
        v.out_power = uint64_t(std::max<int64_t>(0, base + offset));
        if (v.out_power >= (uint64_t(1) << 48))
            v.out_power = (uint64_t(1) << 48) - 1;
        return v;
    }

    // Saturated and zero measures
    Vector extreme_vector()
    {
        Vector v = judged_vector();
        v.kind = "extreme";
        const uint32_t values32[] = {0u, 1u, 0xFFFFFFFEu, 0xFFFFFFFFu, 0x80000000u};
        const uint64_t values48[] = {0, 1, (uint64_t(1) << 47) - 1, (uint64_t(1) << 38) - 1};
        v.rho = values32[range(0, 4)];
        v.total = values32[range(0, 4)];
        v.baseline = values32[range(0, 4)];
        v.rx_power = values48[range(0, 3)];
        v.out_power = chance(0.5) ? values48[range(0, 3)] : (uint64_t(1) << 48) - 1;
        if (chance(0.3))
            v.ref_power = chance(0.5) ? 0 : (uint64_t(1) << 48) - 1;
        if (chance(0.5))
            v.divergence_margin = chance(0.5) ? 8173 : 65535;
        if (chance(0.5))
            v.digital_margin = chance(0.5) ? 4096 : 65535;
        if (chance(0.3))
            v.window_log2 = chance(0.5) ? 6 : 10;
        v.canceller_active = chance(0.7);
        v.baseline_valid = chance(0.7);
        return v;
    }

    // Baseline at the edge where the scaled threshold saturates at 32 bits
    Vector saturation_edge()
    {
        Vector v = judged_vector();
        v.kind = "saturation";
        v.baseline_valid = true;
        const int margin = v.divergence_margin - (v.precancelled ? 4096 : 0);
        const uint64_t limit = ((uint64_t(1) << 44) + uint64_t(margin) - 1) / uint64_t(margin);
        v.baseline = uint32_t(std::min<uint64_t>(0xFFFFFFFFu, limit + uint64_t(int64_t(range(-2, 2)))));
        v.rho = chance(0.5) ? 0xFFFFFFFFu : uint32_t(bits(32));
        v.total = chance(0.5) ? 0xFFFFFFFFu : uint32_t(bits(32));
        if (chance(0.3))
            v.window_log2 = 6;
        return v;
    }

    // Noise allowance at its 32-bit saturation, with rho at the baseline's threshold or above it
    Vector allowance_edge()
    {
        Vector v = judged_vector();
        v.kind = "allowance";
        v.baseline_valid = true;
        const int largest = TB_VARIANT == 0 ? 7 : 6;
        v.window_log2 = range(6, largest);
        const int shift = 7 - (v.window_log2 - (TB_VARIANT == 0 ? 1 : 0));
        const uint64_t edge = uint64_t(1) << (32 - shift);
        const uint64_t uncorrelated = edge + uint64_t(int64_t(range(-2, 2)));
        v.baseline = uint32_t(range(0, 64));
        const int margin = v.divergence_margin - (v.precancelled ? 4096 : 0);
        const int64_t scaled = scaled_of(v.baseline, margin);
        v.rho = uint32_t(std::max<int64_t>(0, scaled - 1 + range(-2, 2)));
        if (chance(0.5))
            v.rho += uint32_t(bits(range(1, 24)));
        v.total = uint32_t(std::min<uint64_t>(0xFFFFFFFFu, uint64_t(v.rho) + uncorrelated));
        return v;
    }

    // Threshold sum just above 2^32: a saturated or nearly saturated B * DIV_MARGIN plus a nonzero allowance
    Vector threshold_sum_edge()
    {
        Vector v = judged_vector();
        v.kind = "threshold sum";
        v.baseline_valid = true;
        const int margin = v.divergence_margin - (v.precancelled ? 4096 : 0);
        v.rho = 0xFFFFFFFFu - uint32_t(bits(range(0, 20)));
        v.total = chance(0.5) ? 0xFFFFFFFFu : v.rho + uint32_t(bits(32) % (uint64_t(~v.rho) + 1));
        const uint64_t allowance = allowance_of(v);
        const uint64_t gap = chance(0.5) ? 0 : std::min<uint64_t>(allowance, uint64_t(range(0, 64)));
        const uint64_t target = (uint64_t(1) << 32) - gap;
        const uint64_t baseline = ((target << 12) + uint64_t(margin) - 1) / uint64_t(margin);
        v.baseline = uint32_t(std::min<uint64_t>(0xFFFFFFFFu, baseline + uint64_t(range(0, 2))));
        return v;
    }

    Vector pick()
    {
        const int choice = range(0, 99);
        if (choice < 25)
            return random_vector();
        if (choice < 38)
            return floor_edge();
        if (choice < 60)
            return divergence_edge();
        if (choice < 80)
            return digital_edge();
        if (choice < 87)
            return extreme_vector();
        if (choice < 92)
            return saturation_edge();
        if (choice < 96)
            return allowance_edge();
        return threshold_sum_edge();
    }

    // A reset in mid-decision, then a window in the first cycle after it
    void reset_case()
    {
        drive(judged_vector());
        top.det_valid = 1;
        tick();
        top.det_valid = 0;
        const int before = range(0, kLatency - 2);
        for (int c = 0; c < before; ++c) {
            drive_noise();
            tick();
        }
        reset(range(1, 4));
        expect(!top.decide_valid && top.trigger == 0 && !top.restart_snapshot && !top.residual_valid,
               "output during or right after reset");
        apply(pick(), range(kLatency, 12));
    }
};

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    const long count = argc > 1 ? std::atol(argv[1]) : 30000;
    const char* name = TB_VARIANT == 0 ? "A" : "B";
    Bench bench;

    std::printf("tap_supervisor %s: reset\n", name);
    bench.top.det_valid = 0;
    bench.reset(4);
    bench.expect(!bench.top.decide_valid && bench.top.trigger == 0 && !bench.top.restart_snapshot &&
                     !bench.top.residual_valid && bench.top.residual == 0,
                 "outputs after reset");

    // Decisions at the slowest and the fastest det_valid rate
    std::printf("tap_supervisor %s: %ld windows, random and at each threshold\n", name, count);
    for (long n = 0; n < count; ++n) {
        const int gap = bench.chance(0.5) ? kLatency : bench.range(kLatency + 1, 20);
        bench.apply(bench.pick(), gap);
        if ((n + 1) % 10000 == 0)
            std::printf("tap_supervisor %s: %ld windows, %ld checks, %ld mismatches\n", name, n + 1, bench.checks,
                        bench.failures);
    }
    bench.flush();

    std::printf("tap_supervisor %s: resets in mid-decision\n", name);
    for (int n = 0; n < 200; ++n)
        bench.reset_case();
    bench.flush();

    // Every rule must have been reached, or the run proves nothing about it
    const char* triggers[] = {"none", "divergence", "digital divergence", "lost reference", "stalled"};
    for (int t = 0; t < 5; ++t) {
        std::printf("tap_supervisor %s: trigger %-18s %ld\n", name, triggers[t], bench.trigger_count[size_t(t)]);
        bench.expect(bench.trigger_count[size_t(t)] >= 100, std::string("too few windows with ") + triggers[t]);
    }
    std::printf("tap_supervisor %s: snapshot restarts %ld, windows not judged %ld, thresholds beyond 32 bits %ld\n", name,
                bench.restart_count, bench.quiet_count, bench.beyond_count);
    bench.expect(bench.restart_count >= 100 && bench.quiet_count >= 100 && bench.beyond_count >= 100,
                 "too few restarts, unjudged windows or thresholds beyond 32 bits");

    std::printf("tap_supervisor %s: %ld windows, %ld checks, %ld mismatches\n", name, bench.vectors, bench.checks,
                bench.failures);
    std::printf("tap_supervisor %s: %s\n", name, bench.failures == 0 ? "PASS" : "FAIL");
    return bench.failures == 0 ? 0 : 1;
}
