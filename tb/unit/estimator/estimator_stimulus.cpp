// Estimator test stimulus
#include "estimator_stimulus.h"

#include <cmath>
#include <complex>
#include <fstream>
#include <random>
#include <sstream>
#include <stdexcept>

namespace estimator_tb {

namespace {

using Complex = std::complex<double>;

std::vector<int> parse_list(const std::string& text)
{
    std::vector<int> values;
    std::stringstream stream(text);
    std::string item;
    while (std::getline(stream, item, ','))
        if (!item.empty())
            values.push_back(std::stoi(item));
    return values;
}

void set_field(Case& test_case, const std::string& key, const std::string& value)
{
    if (key == "variant") {
        if (value != "A" && value != "B")
            throw std::runtime_error("variant must be A or B: " + value);
        test_case.variant = value == "A" ? txlc::Variant::A : txlc::Variant::B;
    } else if (key == "window")
        test_case.window_log2 = std::stoi(value);
    else if (key == "rewindow")
        test_case.window_after_reset = std::stoi(value);
    else if (key == "otherwindow")
        test_case.other_window = value == "1";
    else if (key == "base")
        test_case.slot_base = std::stoi(value);
    else if (key == "slots")
        test_case.slots = std::stoi(value);
    else if (key == "seed")
        test_case.seed = std::stoull(value);
    else if (key == "reference")
        test_case.reference = value;
    else if (key == "rms")
        test_case.reference_rms = std::stod(value);
    else if (key == "cutoff")
        test_case.cutoff = std::stod(value);
    else if (key == "leakage")
        test_case.leakage = std::stod(value);
    else if (key == "noise")
        test_case.noise_rms = std::stod(value);
    else if (key == "uplink")
        test_case.uplink_rms = std::stod(value);
    else if (key == "bursts")
        test_case.uplink_bursts = std::stoi(value);
    else if (key == "received")
        test_case.received_full = value == "full";
    else if (key == "xstale")
        test_case.x_stale_single = std::stoi(value);
    else if (key == "xruns")
        test_case.x_stale_runs = std::stoi(value);
    else if (key == "dstale")
        test_case.d_stale_single = std::stoi(value);
    else if (key == "druns")
        test_case.d_stale_runs = std::stoi(value);
    else if (key == "precancel")
        test_case.precancel_toggles = parse_list(value);
    else if (key == "reset")
        test_case.reset_at = parse_list(value);
    else if (key == "resetlen")
        test_case.reset_slots = std::stoi(value);
    else if (key == "snapshot")
        test_case.snapshot_at = parse_list(value);
    else if (key == "late")
        test_case.snapshot_late = parse_list(value);
    else if (key == "follow")
        test_case.snapshot_follow = parse_list(value);
    else
        throw std::runtime_error("unknown case field " + key);
}

// Band-limited complex Gaussian source, Blackman-windowed sinc of 63 taps
std::vector<Complex> shaped(int count, double cutoff, double rms, std::mt19937_64& random)
{
    std::normal_distribution<double> normal(0.0, 1.0);
    const int taps = 63;
    std::vector<double> lowpass(taps);
    for (int m = 0; m < taps; ++m) {
        const double t = m - taps / 2;
        const double sinc = t == 0 ? 2 * cutoff : std::sin(2 * M_PI * cutoff * t) / (M_PI * t);
        lowpass[m] = sinc * (0.42 + 0.5 * std::cos(M_PI * t / (taps / 2 + 1)) +
                             0.08 * std::cos(2 * M_PI * t / (taps / 2 + 1)));
    }
    std::vector<Complex> white(count + taps);
    for (Complex& value : white)
        value = Complex(normal(random), normal(random));
    std::vector<Complex> out(count);
    double power = 0;
    for (int n = 0; n < count; ++n) {
        Complex sum = 0;
        for (int m = 0; m < taps; ++m)
            sum += lowpass[m] * white[n + taps - m];
        out[n] = sum;
        power += std::norm(sum);
    }
    const double scale = rms / std::sqrt(power / count);
    for (Complex& value : out)
        value *= scale;
    return out;
}

int32_t clip(double value, int bits)
{
    return int32_t(txlc::sat(std::llround(value), bits));
}

txlc::CSample quantize(Complex value, int bits)
{
    return {clip(value.real(), bits), clip(value.imag(), bits)};
}

// Mark lone stale samples and runs of 2 to 7 at random places
void mark_stale(std::vector<bool>& flags, int singles, int runs, std::mt19937_64& random)
{
    const int count = int(flags.size());
    std::uniform_int_distribution<int> place(16, count - 16);
    std::uniform_int_distribution<int> length(2, 7);
    for (int s = 0; s < singles; ++s)
        flags[place(random)] = true;
    for (int r = 0; r < runs; ++r) {
        const int start = place(random);
        const int run = length(random);
        for (int n = start; n < start + run && n < count; ++n)
            flags[n] = true;
    }
}

}  // namespace

int samples_per_slot(txlc::Variant variant)
{
    return variant == txlc::Variant::A ? 1 : 2;
}

bool in_reset(const Case& test_case, int slot)
{
    for (int start : test_case.reset_at)
        if (slot >= start && slot < start + test_case.reset_slots)
            return true;
    return false;
}

int window_at(const Case& test_case, int slot)
{
    if (test_case.window_after_reset == 0 || test_case.reset_at.empty() || slot < test_case.reset_at.front())
        return test_case.window_log2;
    return test_case.window_after_reset;
}

std::vector<Case> read_cases(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error("cannot open case list " + path);
    std::vector<Case> cases;
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        if (line.empty() || line[0] == '#')
            continue;
        std::stringstream stream(line);
        Case test_case;
        stream >> test_case.name;
        std::string field;
        while (stream >> field) {
            const size_t equals = field.find('=');
            if (equals == std::string::npos)
                throw std::runtime_error(path + ":" + std::to_string(number) + ": field without '=': " + field);
            set_field(test_case, field.substr(0, equals), field.substr(equals + 1));
        }
        if (!test_case.snapshot_late.empty() && test_case.snapshot_late.size() != test_case.snapshot_at.size())
            throw std::runtime_error(path + ":" + std::to_string(number) + ": late needs one value per snapshot");
        for (int late : test_case.snapshot_late)
            if (late < 0)
                throw std::runtime_error(path + ":" + std::to_string(number) + ": late must not be negative");
        if (!test_case.snapshot_follow.empty() && test_case.snapshot_at.empty())
            throw std::runtime_error(path + ":" + std::to_string(number) + ": follow needs a snapshot before it");
        cases.push_back(test_case);
    }
    return cases;
}

std::vector<Sample> make_samples(const Case& test_case)
{
    const int per_slot = samples_per_slot(test_case.variant);
    const int count = (test_case.slots + kDrainSlots) * per_slot;
    std::mt19937_64 random(test_case.seed);
    std::normal_distribution<double> normal(0.0, 1.0);
    std::vector<Sample> samples(count);

    // Reference at the aligner output scale
    std::vector<Complex> x(count);
    if (test_case.reference == "shaped") {
        x = shaped(count, test_case.cutoff, test_case.reference_rms, random);
    } else if (test_case.reference == "full") {
        // Drive every product to its largest magnitude, with a rare sign flip so that lags differ
        std::uniform_int_distribution<int> flip(0, 63);
        for (int n = 0; n < count; ++n)
            x[n] = flip(random) == 0 ? Complex(32767, 32767) : Complex(-32768, -32768);
    } else if (test_case.reference == "sparse") {
        std::uniform_int_distribution<int> pick(0, 499);
        for (int n = 0; n < count; ++n)
            x[n] = pick(random) == 0 ? Complex(1, -1) : Complex(0, 0);
    } else if (test_case.reference == "odd") {
        // Leave every even sample at zero, so r_even[0] is zero while r_odd[0] is not
        x = shaped(count, test_case.cutoff, test_case.reference_rms, random);
        for (int n = 0; n < count; n += 2)
            x[n] = 0;
    } else if (test_case.reference != "zero") {
        throw std::runtime_error("unknown reference " + test_case.reference);
    }
    for (int n = 0; n < count; ++n)
        samples[n].x = quantize(x[n], 16);

    // Leakage channel over the eight lags, at the 14-bit scale
    std::array<Complex, txlc::kLags> channel{};
    for (int k = 0; k < txlc::kLags; ++k) {
        const double decay = std::exp(-0.6 * std::abs(k - 2));
        channel[k] = Complex(normal(random), normal(random)) * decay * test_case.leakage;
    }

    // Uplink bursts of 300 to 1500 samples
    std::vector<Complex> uplink(count, Complex(0, 0));
    if (test_case.uplink_bursts > 0) {
        const std::vector<Complex> source = shaped(count, 0.4, test_case.uplink_rms, random);
        std::uniform_int_distribution<int> place(0, count - 1);
        std::uniform_int_distribution<int> length(300, 1500);
        for (int b = 0; b < test_case.uplink_bursts; ++b) {
            const int start = place(random);
            const int end = std::min(count, start + length(random));
            for (int n = start; n < end; ++n)
                uplink[n] = source[n];
        }
    }

    // Received stream and the cleaned output of a partly converged canceller
    for (int n = 0; n < count; ++n) {
        Complex leak = 0;
        for (int k = 0; k < txlc::kLags && k <= n; ++k)
            leak += channel[k] * Complex(samples[n - k].x.i, samples[n - k].x.q) / 4.0;
        const Complex noise = Complex(normal(random), normal(random)) * test_case.noise_rms;
        if (test_case.received_full) {
            const bool flip = samples[n].x.i > 0;
            samples[n].d = flip ? txlc::CSample{8191, 8191} : txlc::CSample{-8192, -8192};
            samples[n].o = flip ? txlc::CSample{-8192, 8191} : txlc::CSample{8191, -8192};
        } else {
            samples[n].d = quantize(leak + noise + uplink[n], 14);
            samples[n].o = quantize(0.1 * leak + noise + uplink[n], 14);
        }
    }

    // Mark stale samples
    std::vector<bool> x_stale(count, false);
    std::vector<bool> d_stale(count, false);
    mark_stale(x_stale, test_case.x_stale_single, test_case.x_stale_runs, random);
    mark_stale(d_stale, test_case.d_stale_single, test_case.d_stale_runs, random);
    // Stale received samples leave the canceller as zero
    for (int n = 0; n < count; ++n) {
        samples[n].x_stale = x_stale[n];
        samples[n].d_stale = d_stale[n];
        if (d_stale[n])
            samples[n].o = {0, 0};
    }

    // Precancel select, switched on a slot boundary
    bool use_output = false;
    size_t next = 0;
    for (int n = 0; n < count; ++n) {
        while (next < test_case.precancel_toggles.size() && n == test_case.precancel_toggles[next] * per_slot) {
            use_output = !use_output;
            ++next;
        }
        samples[n].use_output = use_output;
    }
    return samples;
}

}  // namespace estimator_tb
