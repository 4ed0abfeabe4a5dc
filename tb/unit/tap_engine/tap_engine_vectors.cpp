// Tap engine vectors from the model
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>

#include "txlc/adapt.h"

namespace {

using txlc::CoefficientSet;
using txlc::CSample;
using txlc::Steps;
using txlc::TapResponse;
using txlc::TapSolve;
using txlc::WideVector;
using txlc::WindowSums;

constexpr int kChangeLimitLog2 = 20;
constexpr int kBankFirst = 1;
constexpr int kBankPair = 2;
constexpr int kBankReference = 3;
constexpr int kBankSnapshot = 4;

std::mt19937_64 generator;

int64_t uniform(int64_t low, int64_t high)
{
    return std::uniform_int_distribution<int64_t>(low, high)(generator);
}

bool chance(int percent)
{
    return uniform(0, 99) < percent;
}

// Signed value of a random bit length up to bits, so that small and large magnitudes are equally likely
int64_t magnitude(int bits)
{
    const int length = int(uniform(0, bits));
    if (length == 0)
        return 0;
    return int64_t((generator() >> (64 - length)) | (uint64_t(1) << (length - 1)));
}

int64_t signed_value(int bits)
{
    const int64_t value = magnitude(bits);
    return chance(50) ? -value : value;
}

CSample sample(int bits)
{
    return {int32_t(signed_value(bits)), int32_t(signed_value(bits))};
}

// Sums of a random leaky channel, as the estimator accumulates them over a few windows
WindowSums estimator_sums()
{
    txlc::Estimator estimator(txlc::Variant::A);
    const int window_log2 = int(uniform(5, 8));
    estimator.set_window_log2(window_log2);
    const int windows = int(uniform(1, 32));
    const int x_bits = int(uniform(4, 15));
    const int gain_shift = int(uniform(0, 8));
    std::array<CSample, 4> channel{};
    for (auto& tap : channel)
        tap = sample(12);
    const int noise_bits = int(uniform(0, 12));
    std::array<CSample, 4> history{};
    WindowSums total;
    bool first = true;
    for (int window = 0; window < windows;) {
        CSample x{int32_t(uniform(-(1 << x_bits), (1 << x_bits) - 1)),
                  int32_t(uniform(-(1 << x_bits), (1 << x_bits) - 1))};
        if (chance(3))
            x = {0, 0};
        for (int k = 3; k > 0; --k)
            history[k] = history[k - 1];
        history[0] = x;
        int64_t d_i = 0;
        int64_t d_q = 0;
        for (int k = 0; k < 4; ++k) {
            d_i += int64_t(channel[k].i) * history[k].i - int64_t(channel[k].q) * history[k].q;
            d_q += int64_t(channel[k].i) * history[k].q + int64_t(channel[k].q) * history[k].i;
        }
        d_i = (d_i >> (12 + gain_shift)) + uniform(-(1 << noise_bits), 1 << noise_bits);
        d_q = (d_q >> (12 + gain_shift)) + uniform(-(1 << noise_bits), 1 << noise_bits);
        const CSample d{int32_t(txlc::sat(d_i, 14)), int32_t(txlc::sat(d_q, 14))};
        if (estimator.step(x, false, d, false, d)) {
            if (first)
                total = estimator.sums();
            else
                total.add(estimator.sums());
            first = false;
            ++window;
        }
    }
    return total;
}

// Independent words of random lengths, including r0 at or below zero and cross far above r0
WindowSums random_sums()
{
    WindowSums sums;
    const int bits = int(uniform(8, 61));
    for (int k = 0; k < txlc::kLags; ++k) {
        sums.cross[k] = {signed_value(bits), signed_value(bits)};
        sums.autocorr[k] = {signed_value(bits), signed_value(bits)};
        sums.autocorr_odd[k] = {signed_value(bits), signed_value(bits)};
    }
    sums.autocorr[0].i = chance(90) ? magnitude(bits) : signed_value(bits);
    if (chance(3))
        sums.autocorr[0].i = chance(50) ? 0 : 1;
    sums.received_power = magnitude(57);
    sums.reference_power = chance(5) ? 0 : magnitude(61);
    sums.output_power = magnitude(57);
    return sums;
}

WindowSums scaled(WindowSums sums, int shift)
{
    auto move = [shift](int64_t value) { return shift >= 0 ? value << shift : value >> -shift; };
    for (int k = 0; k < txlc::kLags; ++k) {
        sums.cross[k] = {move(sums.cross[k].i), move(sums.cross[k].q)};
        sums.autocorr[k] = {move(sums.autocorr[k].i), move(sums.autocorr[k].q)};
        sums.autocorr_odd[k] = {move(sums.autocorr_odd[k].i), move(sums.autocorr_odd[k].q)};
    }
    sums.received_power = move(sums.received_power);
    sums.reference_power = move(sums.reference_power);
    sums.output_power = move(sums.output_power);
    return sums;
}

int bits_of(const WindowSums& sums)
{
    uint64_t all = uint64_t(std::llabs(sums.received_power)) | uint64_t(std::llabs(sums.reference_power));
    for (int k = 0; k < txlc::kLags; ++k)
        all |= uint64_t(std::llabs(sums.cross[k].i)) | uint64_t(std::llabs(sums.cross[k].q)) |
               uint64_t(std::llabs(sums.autocorr[k].i)) | uint64_t(std::llabs(sums.autocorr[k].q)) |
               uint64_t(std::llabs(sums.autocorr_odd[k].i)) | uint64_t(std::llabs(sums.autocorr_odd[k].q));
    int bits = 0;
    while (all) {
        ++bits;
        all >>= 1;
    }
    return bits;
}

WindowSums any_sums()
{
    const int kind = int(uniform(0, 9));
    if (kind < 5)
        return estimator_sums();
    if (kind < 8)
        return random_sums();
    // Estimator sums moved toward the top of the word or far down
    WindowSums sums = estimator_sums();
    const int room = 57 - bits_of(sums);
    return scaled(sums, int(uniform(-20, std::max(0, room))));
}

void write_sums(FILE* out, int bank, const WindowSums& sums)
{
    for (int k = 0; k < txlc::kLags; ++k) {
        std::fprintf(out, "sum %d %d %lld\nsum %d %d %lld\n", bank, 2 * k, (long long)sums.cross[k].i, bank,
                     2 * k + 1, (long long)sums.cross[k].q);
        std::fprintf(out, "sum %d %d %lld\nsum %d %d %lld\n", bank, 16 + 2 * k, (long long)sums.autocorr[k].i,
                     bank, 17 + 2 * k, (long long)sums.autocorr[k].q);
        std::fprintf(out, "sum %d %d %lld\nsum %d %d %lld\n", bank, 32 + 2 * k,
                     (long long)sums.autocorr_odd[k].i, bank, 33 + 2 * k, (long long)sums.autocorr_odd[k].q);
    }
    std::fprintf(out, "sum %d 48 %lld\nsum %d 49 %lld\nsum %d 50 %lld\n", bank, (long long)sums.received_power, bank,
                 (long long)sums.reference_power, bank, (long long)sums.output_power);
}

void write_codes(FILE* out, const Steps& codes)
{
    for (int j = 0; j < txlc::kCodes; ++j)
        std::fprintf(out, "mbox %d %d\n", 16 + j, codes[j]);
}

void expect_codes(FILE* out, const Steps& codes)
{
    for (int j = 0; j < txlc::kCodes; ++j)
        std::fprintf(out, "expect %d %d\n", 48 + j, codes[j]);
}

Steps random_codes(int bits)
{
    Steps codes{};
    for (auto& code : codes)
        code = int32_t(chance(10) ? 0 : std::clamp<int64_t>(signed_value(bits), -65535, 65535));
    return codes;
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s CASES OUTPUT [SEED]\n", argv[0]);
        return 2;
    }
    const int cases = std::atoi(argv[1]);
    generator.seed(argc > 3 ? std::strtoull(argv[3], nullptr, 0) : 20261221);
    FILE* out = std::fopen(argv[2], "w");
    if (!out) {
        std::perror(argv[2]);
        return 1;
    }
    long kernels = 0;
    for (int index = 0; index < cases; ++index) {
        std::fprintf(out, "case %d\n", index);

        // Response columns, then the least-squares codes of the end of the measurement
        TapResponse response;
        response.clear();
        std::fprintf(out, "run RESPONSE_CLEAR\n");
        const int column_bits = int(uniform(1, 24));
        int delta = int(chance(3) ? 0 : uniform(1, 256));
        for (int j = 0; j < txlc::kCodes; ++j) {
            CoefficientSet plus{};
            CoefficientSet minus{};
            for (int k = 0; k < txlc::kLags; ++k) {
                plus[k] = {int32_t(txlc::sat(signed_value(column_bits), 24)), int32_t(txlc::sat(signed_value(column_bits), 24))};
                minus[k] = {int32_t(txlc::sat(signed_value(column_bits), 24)), int32_t(txlc::sat(signed_value(column_bits), 24))};
            }
            if (chance(5))
                delta = int(uniform(1, 256));
            response.set_column(j, plus, minus, delta);
            std::fprintf(out, "mbox 0 %d\nmbox 1 %d\n", j, delta);
            for (int k = 0; k < txlc::kLags; ++k)
                std::fprintf(out, "mbox %d %d\nmbox %d %d\nmbox %d %d\nmbox %d %d\n", 16 + 2 * k, plus[k].i,
                             17 + 2 * k, plus[k].q, 32 + 2 * k, minus[k].i, 33 + 2 * k, minus[k].q);
            std::fprintf(out, "run SET_COLUMN\n");
        }
        const uint32_t noise = uint32_t(magnitude(32));
        response.set_noise(noise);
        const WindowSums snapshot = any_sums();
        CoefficientSet residual{};
        for (auto& tap : residual)
            tap = sample(24);
        const Steps measured = TapSolve(response, snapshot, residual).step(Steps{});
        write_sums(out, kBankSnapshot, snapshot);
        std::fprintf(out, "mbox 1 %u\n", noise);
        for (int k = 0; k < txlc::kLags; ++k)
            std::fprintf(out, "mbox %d %d\nmbox %d %d\n", 16 + 2 * k, residual[k].i, 17 + 2 * k, residual[k].q);
        std::fprintf(out, "run MEASURE_SOLVE\n");
        expect_codes(out, measured);
        kernels += 10;

        // Held cross-correlation of an earlier pair
        const WindowSums held_pair = any_sums();
        const WideVector held = txlc::relative_cross(held_pair);
        write_sums(out, kBankPair, held_pair);
        std::fprintf(out, "run HELD_CROSS\n");
        for (int k = 0; k < txlc::kLags; ++k)
            std::fprintf(out, "held %d %lld\nheld %d %lld\n", 2 * k, (long long)held[k].i, 2 * k + 1,
                         (long long)held[k].q);

        // Tap solve of a pair with the matrix of its first half
        WindowSums first = any_sums();
        WindowSums pair = chance(50) ? first : any_sums();
        if (&pair != &first && chance(50) && bits_of(pair) < 60 && bits_of(first) < 60) {
            WindowSums second = any_sums();
            if (bits_of(second) < 60 && std::max(bits_of(first), bits_of(second)) < 60) {
                pair = first;
                pair.add(second);
            }
        }
        const bool narrowed = chance(30);
        write_sums(out, kBankFirst, first);
        write_sums(out, kBankPair, pair);
        std::fprintf(out, "run TAP_SETUP\nmbox 0 %d\nrun PROJECT\n", narrowed ? 1 : 0);
        const TapSolve solve(response, first, pair, narrowed ? &held : nullptr);
        const Steps offset = random_codes(17);
        write_codes(out, offset);
        std::fprintf(out, "run STEP\n");
        expect_codes(out, solve.step(offset));

        // Anchor follow passes
        Steps follow = random_codes(17);
        write_codes(out, follow);
        std::fprintf(out, "run FOLLOW\n");
        for (int pass = 0; pass < txlc::kFollowPasses; ++pass) {
            const Steps part = solve.held(follow);
            for (int j = 0; j < txlc::kCodes; ++j)
                follow[j] -= part[j];
        }
        expect_codes(out, follow);

        // Change limit against the reference sums, halving the step as the controller does
        const WindowSums reference = chance(30) ? pair : any_sums();
        write_sums(out, kBankReference, reference);
        Steps step = random_codes(17);
        const int evaluations = int(uniform(1, 3));
        for (int evaluation = 0; evaluation < evaluations; ++evaluation) {
            write_codes(out, step);
            std::fprintf(out, "run CHANGE_LIMIT\nexpect 60 %d\n",
                         response.change_within(reference, step, kChangeLimitLog2) ? 1 : 0);
            for (auto& code : step)
                code = int32_t(txlc::rnd(code, 1));
        }

        // Pair measure
        const txlc::Solution mean = txlc::solve_window(pair, 512, txlc::kEngineBits);
        std::fprintf(out, "run PAIR_MEASURE\nexpect 56 %d\nexpect 57 %u\nexpect 58 %u\nexpect 59 %u\n",
                     mean.valid ? 1 : 0, mean.residual, mean.total, mean.spectrum);
        kernels += 6 + evaluations;
    }
    std::fclose(out);
    std::printf("tap_engine_vectors: %d cases, %ld kernel runs written to %s\n", cases, kernels, argv[2]);
    return 0;
}
