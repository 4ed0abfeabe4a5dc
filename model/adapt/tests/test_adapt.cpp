// Estimator and tap controller unit tests
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "txlc/adapt.h"
#include "txlc/restore.h"

using namespace txlc;

namespace {

int passed = 0;
int failed = 0;

// A planted wrong expectation, so the make target can show that the tests catch it
bool planted()
{
    const char* value = std::getenv("TXLC_ADAPT_SELFTEST_BREAK");
    return value && std::string(value) == "1";
}

void check(bool condition, const std::string& name, const std::string& detail = "")
{
    if (condition) {
        ++passed;
        std::printf("PASS %s\n", name.c_str());
    } else {
        ++failed;
        std::printf("FAIL %s %s\n", name.c_str(), detail.c_str());
    }
}

using Complex = std::complex<double>;

// Band-limited reference at the aligner output scale
std::vector<Complex> reference(int count, double cutoff, uint64_t seed)
{
    std::mt19937_64 random(seed);
    std::normal_distribution<double> normal(0.0, 1.0);
    const int taps = 63;
    std::vector<double> lowpass(taps);
    for (int m = 0; m < taps; ++m) {
        const double t = m - taps / 2;
        const double sinc = t == 0 ? 2 * cutoff : std::sin(2 * M_PI * cutoff * t) / (M_PI * t);
        lowpass[m] = sinc * (0.42 + 0.5 * std::cos(M_PI * t / (taps / 2 + 1)) + 0.08 * std::cos(2 * M_PI * t / (taps / 2 + 1)));
    }
    std::vector<Complex> white(count + taps);
    for (Complex& value : white)
        value = Complex(normal(random), normal(random));
    std::vector<Complex> out(count);
    for (int n = 0; n < count; ++n) {
        Complex sum = 0;
        for (int m = 0; m < taps; ++m)
            sum += lowpass[m] * white[n + taps - m];
        out[n] = sum;
    }
    double power = 0;
    for (const Complex& value : out)
        power += std::norm(value);
    const double scale = 8192.0 / std::sqrt(power / count);
    for (Complex& value : out)
        value *= scale;
    return out;
}

CSample round_sample(Complex value)
{
    return {int32_t(std::lround(value.real())), int32_t(std::lround(value.imag()))};
}

// Snapshot of the windows that start after start_snapshot, restarted by a second call
void test_estimator_snapshot()
{
    std::printf("-- estimator snapshot\n");
    for (Variant variant : {Variant::A, Variant::B}) {
        const char* name = variant == Variant::A ? "A" : "B";
        const std::vector<Complex> x = reference(40000, 0.4, 11);
        Estimator estimator(variant);
        estimator.set_window_log2(8);
        const int samples = estimator.window_samples();
        const int members = kSnapshotSamples / samples;
        WindowSums expected;
        int window = 0;
        int done_at = -1;
        int done_count = 0;
        uint64_t serial = 0;
        for (int n = 0; n < 40000; ++n) {
            if (n == 100 || n == 100 + 3 * samples) {
                estimator.start_snapshot();
                expected = WindowSums();
            }
            const bool end = estimator.step(round_sample(x[n]), false, round_sample(x[n] / 2.0), false, {0, 0});
            if (!end)
                continue;
            ++window;

            // Members start with the window after the second call
            if (window >= 5 && window < 5 + members)
                expected.add(estimator.sums());
            if (estimator.snapshot_done()) {
                ++done_count;
                done_at = window;
                serial = estimator.snapshot_serial();
            }
        }
        const WindowSums& got = estimator.snapshot();
        const bool same = got.cross[3].i == expected.cross[3].i && got.autocorr[1].q == expected.autocorr[1].q &&
                          got.autocorr_odd[7].i == expected.autocorr_odd[7].i &&
                          got.reference_power == expected.reference_power && got.received_power == expected.received_power;
        check(done_count == 1 && done_at == 4 + members && serial == 2 && same &&
                  estimator.snapshot_samples() == kSnapshotSamples,
              std::string(name) + ": snapshot of the " + std::to_string(members) +
                  " windows after the restart, done at window " + std::to_string(done_at));
    }
}

void test_estimator()
{
    std::printf("-- estimator solve\n");
    const Complex channel[kLags] = {{0.02, 0.01}, {-0.1, 0.05}, {0.45, -0.2}, {0.3, 0.12}, {-0.04, 0.0}, {0.01, 0.02}, {0, 0}, {0.003, 0}};
    for (double cutoff : {0.48, 0.33}) {
        const std::vector<Complex> x = reference(4096 + 8, cutoff, 7);
        Estimator estimator(Variant::A);
        estimator.set_window_log2(12);
        std::mt19937_64 random(9);
        std::normal_distribution<double> normal(0.0, 1.0);
        for (int n = 8; n < 4096 + 8; ++n) {
            Complex d = 0;
            for (int k = 0; k < kLags; ++k)
                d += channel[k] * x[n - k];
            d = d / 4.0 + Complex(normal(random), normal(random));
            estimator.step(round_sample(x[n]), false, round_sample(d), false, {0, 0});
        }
        const Solution solution = solve_window(estimator.sums(), 4096);

        // Compare the in-band responses over the window
        double error = 0;
        double signal = 0;
        for (int n = 16; n < 4096 + 8; ++n) {
            Complex truth = 0;
            Complex estimate = 0;
            for (int k = 0; k < kLags; ++k) {
                truth += channel[k] * x[n - k];
                estimate += Complex(solution.weights[k].i, solution.weights[k].q) / 4194304.0 * x[n - k];
            }
            error += std::norm(truth - estimate);
            signal += std::norm(truth);
        }
        const double error_db = 10 * std::log10(error / signal);
        char name[96];
        std::snprintf(name, sizeof name, "coefficients match the channel in band (cutoff %.2f): %.1f dB", cutoff, error_db);
        check(error_db < -40.0, name);
    }

    // A single path reads as its own power ratio at any occupied bandwidth
    for (double cutoff : {0.48, 0.33, 0.2}) {
        const std::vector<Complex> x = reference(4096 + 8, cutoff, 8);
        Estimator estimator(Variant::A);
        estimator.set_window_log2(12);
        for (int n = 8; n < 4096 + 8; ++n)
            estimator.step(round_sample(x[n]), false, round_sample(Complex(0.05, -0.02) * x[n - 2] / 4.0), false, {0, 0});
        const Solution solution = solve_window(estimator.sums(), 4096);
        const double ratio_db = 10 * std::log10(solution.residual / 16777216.0 / std::norm(Complex(0.05, -0.02)));
        char name[96];
        std::snprintf(name, sizeof name, "residual measure of one path (cutoff %.2f): %+.2f dB", cutoff, ratio_db);
        check(std::fabs(ratio_db) < 0.3, name);
    }

    // Uplink alone raises the total ratio but not the correlated measure
    const std::vector<Complex> x = reference(4096 + 8, 0.33, 11);
    const std::vector<Complex> uplink = reference(4096 + 8, 0.33, 12);
    Estimator estimator(Variant::A);
    estimator.set_window_log2(12);
    for (int n = 8; n < 4096 + 8; ++n) {
        const Complex d = 0.01 * x[n - 2] / 4.0 + uplink[n] * 0.05 / 4.0;
        estimator.step(round_sample(x[n]), false, round_sample(d), false, {0, 0});
    }
    const Solution solution = solve_window(estimator.sums(), 4096);
    const double correlated_db = 10 * std::log10(solution.residual / 16777216.0);
    const double total_db = 10 * std::log10(solution.total / 16777216.0);
    char name[96];
    std::snprintf(name, sizeof name, "uplink ignored by the residual measure: %.1f dB correlated, %.1f dB total", correlated_db, total_db);
    check(correlated_db < -38.0 && total_db > -27.0, name);
}

void test_solver()
{
    std::printf("-- Hermitian solve\n");
    std::mt19937_64 random(3);
    std::normal_distribution<double> normal(0.0, 1.0);
    Complex a[kLags][kLags]{};
    Complex basis[16][kLags];
    for (auto& row : basis)
        for (Complex& value : row)
            value = Complex(normal(random), normal(random));
    for (int i = 0; i < kLags; ++i)
        for (int j = 0; j < kLags; ++j)
            for (int r = 0; r < 16; ++r)
                a[i][j] += basis[r][i] * std::conj(basis[r][j]);
    const double scale = double(1 << 29) / a[0][0].real();
    std::array<std::array<Wide, kLags>, kLags> lower{};
    for (int i = 0; i < kLags; ++i)
        for (int j = 0; j <= i; ++j)
            lower[i][j] = {int64_t(std::lround(a[i][j].real() * scale)), int64_t(std::lround(a[i][j].imag() * scale))};
    Complex truth[kLags];
    WideVector rhs{};
    for (int i = 0; i < kLags; ++i)
        truth[i] = Complex(normal(random), normal(random));
    for (int i = 0; i < kLags; ++i) {
        Complex sum = 0;
        for (int j = 0; j < kLags; ++j) {
            const Complex entry = i >= j ? Complex(lower[i][j].i, lower[i][j].q) : std::conj(Complex(lower[j][i].i, lower[j][i].q));
            sum += entry * truth[j];
        }
        rhs[i] = {int64_t(std::lround(sum.real())), int64_t(std::lround(sum.imag()))};
    }
    HermitianSolver solver;
    const bool positive = solver.factor(lower, 40);
    WideVector x{};
    solver.solve(rhs, 40, &x, nullptr);
    double error = 0;
    for (int i = 0; i < kLags; ++i)
        error = std::max(error, std::abs(Complex(x[i].i, x[i].q) / double(1 << 20) - truth[i]));
    check(positive, "factor of a positive definite matrix reports positive");
    check(error < 1e-4, "solution matches within 1e-4: " + std::to_string(error));
}

void test_response()
{
    std::printf("-- tap response least squares\n");
    std::mt19937_64 random(5);
    std::normal_distribution<double> normal(0.0, 1.0);
    const int delta = 256;
    TapResponse response;
    Complex column[kCodes][kLags];
    for (int j = 0; j < kCodes; ++j) {
        CoefficientSet plus{};
        CoefficientSet minus{};
        for (int k = 0; k < kLags; ++k) {
            column[j][k] = Complex(normal(random), normal(random)) * 60.0 * (k >= 1 && k <= 4 ? 1.0 : 0.2);
            plus[k] = round_sample(column[j][k] * double(delta));
            minus[k] = round_sample(-column[j][k] * double(delta));
        }
        response.set_column(j, plus, minus, delta);
    }
    const int offset[kCodes] = {1200, -800, 300, -2500, 40, 900, -60, 15};
    CoefficientSet residual{};
    for (int k = 0; k < kLags; ++k) {
        Complex sum = 0;
        for (int j = 0; j < kCodes; ++j)
            sum += column[j][k] * double(offset[j]);
        residual[k] = round_sample(sum);
    }
    WindowSums white;
    white.autocorr[0] = {int64_t(1) << 40, 0};
    white.autocorr_odd[0] = {int64_t(1) << 40, 0};
    const Steps steps = TapSolve(response, white, residual).step(Steps{});
    int worst = 0;
    for (int j = 0; j < kCodes; ++j)
        worst = std::max(worst, std::abs(steps[j] + offset[j]));
    check(worst <= 0.2 * 2500, "least-squares step undoes a known offset within 20 %: worst " + std::to_string(worst));
}

void test_anchor()
{
    std::printf("-- load toward the anchor\n");

    // Codes 6 and 7 drive the same response, so moving them against each other changes nothing
    std::mt19937_64 random(6);
    std::normal_distribution<double> normal(0.0, 1.0);
    const int delta = 256;
    TapResponse response;
    CoefficientSet shared{};
    for (int k = 0; k < kLags; ++k)
        shared[k] = round_sample(Complex(normal(random), normal(random)) * 20000.0);
    for (int j = 0; j < kCodes; ++j) {
        CoefficientSet plus{};
        CoefficientSet minus{};
        for (int k = 0; k < kLags; ++k) {
            plus[k] = j >= 6 ? shared[k] : round_sample(Complex(normal(random), normal(random)) * 20000.0);
            minus[k] = {0, 0};
        }
        response.set_column(j, plus, minus, delta);
    }
    WindowSums white;
    white.autocorr[0] = {int64_t(1) << 40, 0};
    white.autocorr_odd[0] = {int64_t(1) << 40, 0};
    const TapSolve solve(response, white);

    Steps idle{};
    idle[6] = 500;
    idle[7] = -500;
    const Steps held_idle = solve.held(idle);
    const Steps back = solve.step(idle);
    check(std::abs(held_idle[6] - 500) <= 25 && std::abs(held_idle[7] + 500) <= 25,
          "an offset that changes nothing is held: " + std::to_string(held_idle[6]) + ", " + std::to_string(held_idle[7]));
    check(std::abs(back[6] + 500) <= 25 && std::abs(back[7] - 500) <= 25, "and the step returns it to the anchor");

    Steps strong{};
    strong[0] = 500;
    const Steps held_strong = solve.held(strong);
    check(std::abs(held_strong[0]) <= 50, "an offset that the response sees is held by under a tenth: " + std::to_string(held_strong[0]));

    // A step's residual change against 2^-20 of the reference power, |G_0 s / 2 delta|^2 / 2^44
    const WideVector& column = response.columns()[0];
    double norm = 0;
    for (const Wide& g : column)
        norm += double(g.i) * g.i + double(g.q) * g.q;
    const double edge = std::sqrt(std::pow(2.0, 44 - 20) / norm) * 2 * delta;
    Steps small{};
    Steps large{};
    small[0] = int(edge * 0.9);
    large[0] = int(edge * 1.1) + 1;
    check(response.change_within(white, small, 20) && !response.change_within(white, large, 20),
          "step change limit falls between " + std::to_string(small[0]) + " and " + std::to_string(large[0]) + " codes");

    // Relative cross-correlation ignores a power step
    WindowSums loud = white;
    for (int k = 0; k < kLags; ++k)
        white.cross[k] = {int64_t(1) << (30 + k), -(int64_t(3) << (28 + k))};
    loud.autocorr[0].i *= 5;
    for (int k = 0; k < kLags; ++k)
        loud.cross[k] = {white.cross[k].i * 5, white.cross[k].q * 5};
    const WideVector quiet_cross = relative_cross(white);
    const WideVector loud_cross = relative_cross(loud);
    int64_t worst = 0;
    for (int k = 0; k < kLags; ++k)
        worst = std::max({worst, std::abs(quiet_cross[k].i - loud_cross[k].i), std::abs(quiet_cross[k].q - loud_cross[k].q)});
    check(worst <= 4, "relative cross-correlation unchanged by a 7 dB power step: worst " + std::to_string(worst));
}

void test_timeline()
{
    std::printf("-- restore reach\n");
    Timeline timeline;
    if (planted())
        timeline.osc_tolerance = 0.0;
    const int expected[5] = {3, 3, 3, 2, 1};
    for (int w = window_log2_range().low; w <= window_log2_range().high; ++w) {
        const int reach = timeline.reach_updates(w);
        const double update = timeline.update_s(kCodes, 310e6 / 11 * 0.85);
        const double used = timeline.worst_detection_s(w) + update * (reach + 2) + timeline.dac_settle_s;
        char name[96];
        std::snprintf(name, sizeof name, "window %4d slots: N = %d, planned %.1f us", 1 << w, reach, used * 1e6);
        check(reach == expected[w - window_log2_range().low] && used <= 100e-6, name);
    }
    check(timeline.reach_updates(window_log2_range().high + 1) < 1, "a window above the legal range leaves no reach");
}

void test_history()
{
    std::printf("-- history\n");
    HistoryEntry entry;
    for (int j = 0; j < kCodes; ++j) {
        entry.codes[j] = uint16_t(1000 * j + 7);
        entry.gradient[j] = (j % 2 ? -1 : 1) * 37 * j;
    }
    entry.gradient[3] = 90000;
    entry.residual = 0x89ABCDEFu;
    entry.good = true;
    entry.kind = EntryKind::Ramp;
    const auto words = History::pack(entry);
    bool narrow = true;
    for (uint64_t word : words)
        narrow = narrow && word < (uint64_t(1) << 36);
    check(narrow, "entry packs into nine 36-bit words");
    const HistoryEntry back = History::unpack(words);
    check(back.codes == entry.codes && back.residual == entry.residual && back.good && back.kind == EntryKind::Ramp &&
              back.gradient[1] == -37 && back.gradient[3] == 32767,
          "entry unpacks, gradient saturated to 16 bits");

    History history;
    history.reset();
    HistoryEntry good = entry;
    good.good = true;
    history.write(good);
    HistoryEntry bad = entry;
    bad.good = false;
    for (int i = 0; i < kHistoryDepth - 2; ++i)
        history.write(bad);
    check(!history.full() && history.last_good() == 0, "last good kept while the ring has room");
    history.write(bad);
    check(history.full(), "ring full up to the last good entry");
}

void test_master_clamp()
{
    std::printf("-- DAC master clamp and restore\n");
    Fixes fixes;
    Timeline timeline;
    std::vector<Codes> ldac;
    const double osc = timeline.osc_slowest_hz();
    RestoreDomain domain(timeline, osc, fixes, [&](double, const Codes& codes) { ldac.push_back(codes); });
    domain.set_step_limit(0, 128);
    Codes far{};
    far.fill(kIdle);
    far[2] = 50000;
    far[5] = 1000;
    domain.submit_codes(1e-6, far);
    domain.advance(1e-3);
    int largest = 0;
    for (const DacWrite& write : domain.writes())
        largest = std::max(largest, std::abs(int(write.to) - int(write.from)));
    check(largest <= 128 && domain.written()[2] == kIdle + 128 && domain.written()[5] == kIdle - 128,
          "master moves at most the step limit from the code it last wrote");

    // Restore from N times the limit away, with a full update in flight
    const int reach = timeline.reach_updates(8);
    Codes good{};
    good.fill(kIdle);
    domain.set_last_good(2e-3, domain.written());
    Codes away = domain.written();
    for (int j = 0; j < kCodes; ++j)
        away[j] = uint16_t(away[j] + 128 * reach);
    for (int step = 0; step < reach; ++step) {
        Codes next = domain.written();
        for (int j = 0; j < kCodes; ++j)
            next[j] = uint16_t(next[j] + 128);
        domain.submit_codes(3e-3 + step * 40e-6, next);
        domain.advance(3e-3 + step * 40e-6 + 30e-6);
    }
    Codes more = domain.written();
    for (int j = 0; j < kCodes; ++j)
        more[j] = uint16_t(more[j] - 100);
    const double request = 4e-3;
    domain.submit_codes(request, more);
    domain.advance(request + 1e-6);
    domain.request_restore(request + 2e-6);
    domain.advance(5e-3);
    const RestoreRecord& record = domain.restores().back();
    check(record.frame_in_flight, "restore request met a frame in flight");
    check(record.updates <= reach + 1, "restore needed " + std::to_string(record.updates) + " updates");
    check(domain.written() == domain.last_good(), "restore ends at the last good codes");
    check(record.done_s - request <= 100e-6 - timeline.worst_detection_s(8), "restore fits the budget after detection");
}

void test_limit_lowering()
{
    std::printf("-- step limit in force\n");
    Settings settings;
    settings.step_limit = 1024;
    TapController controller(Variant::A, Timeline(), Fixes(), Gradient::Correlation);
    controller.write_settings(settings);
    Codes codes{};
    codes.fill(kIdle);
    controller.on_readback(codes, settings);
    check(controller.step_limit_in_force() == 1024, "readback sets the limit in force");
    settings.step_limit = 128;
    controller.write_settings(settings);
    check(controller.step_limit_in_force() == 1024, "a lower limit waits for the taps to come within its reach");
}

// Closed loop on a linear plant with a white reference, fast enough for a unit test
struct Plant {
    Complex base[kLags];
    Complex column[kCodes][kLags];
    CoefficientSet precancel{};
    bool precancelling = false;

    mutable std::mt19937_64 random{77};

    WindowSums window(const Codes& codes, int samples, bool use_output) const
    {
        std::normal_distribution<double> noise(0.0, 2e-4);
        WindowSums sums;
        const int64_t r0 = int64_t(samples / 2) * 67108864;
        sums.autocorr[0] = {r0, 0};
        sums.autocorr_odd[0] = {r0, 0};

        // Received power holds the channel plus the uncorrelated power that the lag noise stands for
        double power = 8e-8 * (samples / 2);
        for (int k = 0; k < kLags; ++k) {
            Complex w = base[k];
            for (int j = 0; j < kCodes; ++j)
                w += column[j][k] * double(int(codes[j]) - int(kIdle));
            if (use_output)
                w -= Complex(precancel[k].i, precancel[k].q) / 4194304.0;
            w += Complex(noise(random), noise(random)) + (k == 6 ? Complex(0.05, 0) : Complex(0, 0));
            power += std::norm(w);
            const Complex p = w * double(r0) / 16.0;
            sums.cross[k] = {int64_t(std::llround(p.real() * 4)), int64_t(std::llround(p.imag() * 4))};
        }
        sums.reference_power = r0;
        sums.received_power = int64_t(double(r0) * power / 16.0);
        sums.precancelled = use_output;
        return sums;
    }
};

// The estimator's snapshot unit, seen from the controller: windows that start after snap_start are
// added until the snapshot holds kSnapshotSamples, and the result goes to the controller before the
// step on its last window
struct SnapshotUnit {
    bool pending = false;
    bool open = false;
    bool done = false;
    uint64_t after = 0;
    uint64_t polled = 0;
    int remaining = 0;
    int samples = 0;
    WindowSums sums;

    // Issue snap_start at the slot if the controller wants it; slots given are kept in order
    void poll(TapController& controller, uint64_t slot)
    {
        polled = std::max(polled, slot);
        if (!controller.snapshot_due(polled))
            return;
        controller.on_snapshot_start(polled);
        pending = true;
        open = false;
        after = polled;
    }

    void add(const WindowSums& window, uint64_t start, int window_samples)
    {
        done = false;
        if (pending && start > after) {
            pending = false;
            open = true;
            remaining = std::max(1, kSnapshotSamples / window_samples);
            samples = remaining * window_samples;
            sums = WindowSums();
        }
        if (!open)
            return;
        sums.add(window);
        if (--remaining == 0) {
            open = false;
            done = true;
        }
    }
};

// Make the controller's step on a window at the slot where it acts, after the step before it, and
// return how many slots it waited for its own work
uint64_t step_window(TapController& controller, SnapshotUnit& unit, const WindowSums& sums, const Solution& solution,
                     uint64_t start, uint64_t window_slots, uint64_t* last_act, Actions* actions)
{
    const uint64_t ready = std::max(start + window_slots - 1 + kSolveSlots, *last_act);
    if (unit.done)
        controller.on_snapshot(unit.sums, solve_window(unit.sums, unit.samples), start);
    const uint64_t act = controller.act_slot(sums, solution, start, ready);
    *actions = controller.on_window(sums, solution, start, act);
    *last_act = act;
    unit.poll(controller, act);
    return act - ready;
}

Plant linear_plant()
{
    Plant plant;
    std::mt19937_64 random(21);
    std::normal_distribution<double> normal(0.0, 1.0);
    for (int k = 0; k < kLags; ++k)
        plant.base[k] = k >= 1 && k <= 3 ? Complex(normal(random), normal(random)) * 0.2 : Complex(0, 0);
    for (int j = 0; j < kCodes; ++j)
        for (int k = 0; k < kLags; ++k)
            plant.column[j][k] = (k >= 1 && k <= 3 ? Complex(normal(random), normal(random)) : Complex(0, 0)) * 3e-5;
    return plant;
}

void test_closed_loop()
{
    std::printf("-- controller on a linear plant\n");
    Plant plant = linear_plant();

    // Run with the dither on, so its alternation is checked as well
    Settings settings;
    settings.dither = 16;
    TapController controller(Variant::A, Timeline(), Fixes(), Gradient::Correlation);
    controller.write_settings(settings);
    const Timeline timeline;
    const int window = 1 << settings.window_log2;
    const int reach = timeline.reach_updates(settings.window_log2);
    Codes dac{};
    dac.fill(kIdle);
    Codes good{};
    good.fill(kIdle);
    bool use_output = false;
    bool active = false;
    int worst_step = 0;
    int worst_reach = 0;
    bool converged = false;
    int triggers = 0;
    Codes at_convergence{};
    std::vector<Codes> issued;
    std::map<uint64_t, int> late;
    uint64_t last_act = 0;
    SnapshotUnit unit;
    int snapshots = 0;
    for (uint64_t w = 0; w < 6000; ++w) {
        const uint64_t start = w * window;
        if (w > 0)
            unit.poll(controller, start - 1);
        const WindowSums sums = plant.window(dac, window, use_output && plant.precancelling);
        unit.add(sums, start, window);
        const Solution solution = solve_window(sums, window);
        const Actions detect = controller.on_detect(sums, solution, active);
        if (detect.trigger != Trigger::None)
            ++triggers;
        Actions actions;
        snapshots += unit.done;
        ++late[step_window(controller, unit, sums, solution, start, window, &last_act, &actions)];
        if (actions.request_readback)
            controller.on_readback(dac, settings);
        if (actions.precancel) {
            plant.precancel = actions.coefficients;
            plant.precancelling = true;
            use_output = true;
        }
        if (actions.bypass)
            use_output = false;
        if (actions.load_canceller)
            active = true;
        if (actions.last_good)
            good = actions.good_codes;
        if (actions.converged) {
            converged = true;
            at_convergence = controller.codes();
        }
        if (actions.issue) {
            for (int j = 0; j < kCodes; ++j) {
                worst_step = std::max(worst_step, std::abs(int(actions.codes[j]) - int(dac[j])));
                worst_reach = std::max(worst_reach, std::abs(int(actions.codes[j]) - int(good[j])));
            }
            dac = actions.codes;
            issued.push_back(dac);
        }
    }

    // Residual at the end relative to the start
    double before = 0;
    double after = 0;
    for (int k = 0; k < kLags; ++k) {
        Complex w = plant.base[k];
        before += std::norm(w);
        for (int j = 0; j < kCodes; ++j)
            w += plant.column[j][k] * double(int(controller.codes()[j]) - int(kIdle));
        after += std::norm(w);
    }
    const double gain_db = 10 * std::log10(before / after);
    check(gain_db > 20.0, "cold start and tracking remove the plant's channel: " + std::to_string(gain_db) + " dB");
    check(converged && active, "convergence reported and canceller loaded");
    check(triggers == 0, "no divergence or lost reference on the way");
    check(worst_step <= settings.step_limit, "no issued step above the limit: " + std::to_string(worst_step));
    check(worst_reach <= reach * settings.step_limit, "taps stay within N x limit of the last good codes: " + std::to_string(worst_reach));

    // The plant's columns span three lags, so two code directions do nothing; the codes must not wander along them
    int wander = 0;
    for (int j = 0; j < kCodes; ++j)
        wander = std::max(wander, std::abs(int(controller.codes()[j]) - int(at_convergence[j])));
    check(converged && wander <= 256, "codes stay put after convergence: largest move " + std::to_string(wander));

    // Symmetric dither: the last issues alternate +d and -d on one code, codes in turn
    bool symmetric = issued.size() > 40;
    int pairs = 0;
    for (size_t i = issued.size() - 40; symmetric && i + 1 < issued.size(); ++i) {
        int changed = 0;
        int code = -1;
        for (int j = 0; j < kCodes; ++j)
            if (issued[i + 1][j] != issued[i][j]) {
                ++changed;
                code = j;
            }
        if (changed == 1 && int(issued[i][code]) - int(issued[i + 1][code]) == 2 * settings.dither)
            ++pairs;
    }
    check(symmetric && pairs >= 15, "dither flips +d to -d on one code per pair: " + std::to_string(pairs) + " pairs");

    // Snapshot closes act on time, the end of the measurement once the snapshot's sums are in and
    // its kernels done, and pair closes once their kernels are done, with n change-limit evaluations
    // after convergence
    auto lateness = [](uint64_t from, uint64_t cycles) {
        const uint64_t act = (from + cycles + 1) / 2;
        return act > uint64_t(kSolveSlots) ? act - kSolveSlots : 0;
    };
    const uint64_t measure_end =
        lateness(kSnapshotReadyCycles, kSetColumnCycles + kMeasureSolveCycles + kRampDivideCycles);
    const uint64_t pair_close = kPairMeasureCycles + kPairProjectionCycles + kStepCycles;
    std::string seen;
    bool known = true;
    for (const auto& [slots, count] : late) {
        seen += " " + std::to_string(slots) + " x" + std::to_string(count);
        bool listed = slots == 0 || slots == measure_end;
        for (uint64_t n = 0; n <= 16; ++n)
            listed = listed || slots == lateness(kSumsReadyCycles, pair_close + n * kChangeLimitCycles);
        known = known && listed;
    }
    const uint64_t unconverged = lateness(kSumsReadyCycles, pair_close);
    const uint64_t converged_one = lateness(kSumsReadyCycles, pair_close + kChangeLimitCycles);
    std::printf("   steps acting late by slots:%s, %d snapshots\n", seen.c_str(), snapshots);
    check(known && late.count(measure_end) && late[measure_end] == 1 && late.count(unconverged) && late.count(converged_one) &&
              snapshots == 20,
          "steps act at the engine's schedule, 20 snapshots:" + seen);

    // Walk code 0 away at the step limit until the branch is held at its reach
    controller.set_update_hook([&settings](Steps& raw, const Codes&) {
        raw.fill(0);
        raw[0] = settings.step_limit;
    });
    const int updates_before = controller.status().updates;
    const int held_before = controller.status().held;
    Trigger walk_trigger = Trigger::None;
    for (uint64_t w = 6000; w < 8000 && walk_trigger == Trigger::None; ++w) {
        const uint64_t start = w * window;
        unit.poll(controller, start - 1);
        const WindowSums sums = plant.window(dac, window, false);
        unit.add(sums, start, window);
        const Solution solution = solve_window(sums, window);
        const Actions detect = controller.on_detect(sums, solution, true);
        if (detect.trigger != Trigger::None) {
            walk_trigger = detect.trigger;
            break;
        }
        Actions actions;
        step_window(controller, unit, sums, solution, start, window, &last_act, &actions);
        walk_trigger = actions.trigger;
        if (actions.issue)
            dac = actions.codes;
    }
    const int walk_updates = controller.status().updates - updates_before;
    std::printf("   walk: trigger %d after %d updates, %d held at the reach\n", int(walk_trigger), walk_updates,
                controller.status().held);
    check(walk_trigger == Trigger::Divergence && controller.status().held_divergences == 1,
          "a branch held at its reach for one convergence run raises a divergence");
    const int walk_held = controller.status().held - held_before;
    check(walk_held == 8, "held divergence after exactly 8 updates at the reach: " + std::to_string(walk_held));
}

// The controller on the linear plant, one window a call, with a restore domain that restores at once
struct PlantLoop {
    Plant plant = linear_plant();
    Settings settings;
    TapController controller{Variant::A, Timeline(), Fixes(), Gradient::Correlation};
    SnapshotUnit unit;
    Codes dac{};
    bool use_output = false;
    bool active = false;
    uint64_t window = 0;
    uint64_t last_act = 0;
    bool restore_due = false;
    int loads = 0;
    int convergences = 0;
    int track_updates = 0;

    PlantLoop()
    {
        controller.write_settings(settings);
        dac.fill(kIdle);
    }

    // One window, lost or not; returns the step's actions with the detect's trigger
    Actions step(bool lost = false)
    {
        const uint64_t slots = uint64_t(1) << settings.window_log2;
        const uint64_t start = window * slots;
        if (window > 0)
            unit.poll(controller, start - 1);
        ++window;
        WindowSums sums = plant.window(dac, int(slots), use_output && plant.precancelling);
        sums.reference_lost = lost;
        unit.add(sums, start, int(slots));
        const Solution solution = solve_window(sums, int(slots));
        const Actions detect = controller.on_detect(sums, solution, active);
        if (detect.trigger != Trigger::None) {
            use_output = false;
            active = false;
            restore_due = true;
            return detect;
        }

        // The restore has ended by the next window
        if (restore_due && controller.status().phase == Phase::RestoreWait) {
            restore_due = false;
            dac = controller.good_codes();
            controller.on_restore_done(dac);
        }
        const bool tracking = controller.status().phase == Phase::Track;
        const int updates = controller.status().updates;
        Actions actions;
        step_window(controller, unit, sums, solution, start, slots, &last_act, &actions);
        track_updates += tracking && controller.status().updates > updates;
        if (actions.request_readback)
            controller.on_readback(dac, settings);
        if (actions.precancel) {
            plant.precancel = actions.coefficients;
            plant.precancelling = true;
            use_output = true;
        }
        if (actions.bypass)
            use_output = false;
        if (actions.load_canceller) {
            active = true;
            ++loads;
        }
        convergences += actions.converged;
        if (actions.issue)
            dac = actions.codes;
        return actions;
    }

    // Windows until the condition holds, at most a limit
    bool run_until(const std::function<bool()>& condition, int limit = 6000)
    {
        for (int n = 0; n < limit; ++n) {
            if (condition())
                return true;
            step();
        }
        return condition();
    }

    // A lost reference, the restore and the re-measure; returns the phase that follows
    Phase lose_reference(bool* loaded, bool* converged)
    {
        step(true);
        *loaded = false;
        *converged = false;
        for (int n = 0; n < 200 && (restore_due || controller.status().phase == Phase::RestoreWait ||
                                    controller.status().phase == Phase::Remeasure); ++n) {
            const Actions actions = step();
            *loaded = *loaded || actions.load_canceller;
            *converged = *converged || actions.converged || controller.status().converged;
        }
        return controller.status().phase;
    }
};

const char* phase_text(Phase phase)
{
    const char* names[] = {"load", "measure", "ramp", "track", "snapshot", "restore", "remeasure"};
    return names[int(phase)];
}

// A restore before the ramp has reached its target starts a new cold start, and after it tracking goes on in
// bypass; convergence comes only from the convergence rule
void test_restore_in_cold_start()
{
    std::printf("-- restores during the cold start\n");
    bool loaded = false;
    bool converged = false;

    PlantLoop measuring;
    measuring.run_until([&] {
        const TapController& controller = measuring.controller;
        return controller.status().phase == Phase::Measure && measuring.dac != controller.good_codes();
    });
    Phase next = measuring.lose_reference(&loaded, &converged);
    check(next == Phase::Measure && !loaded && !converged,
          std::string("a restore after the first measurement step starts a new cold start: ") + phase_text(next) +
              (loaded ? ", canceller loaded" : "") + (converged ? ", converged" : ""));

    PlantLoop ramping;
    ramping.run_until([&] {
        return ramping.controller.status().phase == Phase::Ramp && ramping.controller.status().updates >= 2;
    });
    next = ramping.lose_reference(&loaded, &converged);
    check(next == Phase::Measure && !loaded && !converged,
          std::string("a restore after two ramp updates starts a new cold start: ") + phase_text(next) +
              (loaded ? ", canceller loaded" : "") + (converged ? ", converged" : ""));

    // In tracking before convergence the re-measure keeps the baseline and tracking goes on in bypass
    PlantLoop tracking;
    tracking.run_until([&] { return tracking.track_updates >= 4; });
    next = tracking.lose_reference(&loaded, &converged);
    check(next == Phase::Track && !loaded && !converged,
          std::string("a restore in tracking before convergence resumes tracking in bypass: ") + phase_text(next) +
              (loaded ? ", canceller loaded" : "") + (converged ? ", converged" : ""));
    const int updates_before = tracking.track_updates;
    tracking.run_until([&] { return tracking.convergences > 0; });
    const int run = tracking.track_updates - updates_before;
    tracking.run_until([&] { return tracking.loads > 0; }, 400);
    check(tracking.convergences == 1 && run >= 8 && tracking.loads == 1 && tracking.controller.status().converged,
          "then the convergence rule reports convergence after " + std::to_string(run) +
              " updates and the canceller starts");

    // After convergence the re-measure restores the converged state and the canceller
    next = tracking.lose_reference(&loaded, &converged);
    check(next == Phase::Track && loaded && tracking.controller.status().converged,
          std::string("a restore after convergence resumes converged with the canceller: ") + phase_text(next));

    // Every status value resets with the controller
    const ControllerStatus before = tracking.controller.status();
    tracking.controller.reset();
    const ControllerStatus& after = tracking.controller.status();
    char text[256];
    std::snprintf(text, sizeof text,
                  "status resets: residual %u to %u, baseline %u to %u, restores %d to %d, updates %d to %d",
                  before.residual, after.residual, before.baseline, after.baseline, before.restores, after.restores,
                  before.updates, after.updates);
    check(before.residual != 0 && before.baseline != 0 && before.restores == 2 && before.updates > 0 &&
              after.phase == Phase::Load && !after.converged && after.residual == 0 && after.baseline == 0 &&
              after.restores == 0 && after.reconvergences == 0 && after.rebased == 0 && after.held == 0 &&
              after.held_divergences == 0 && after.updates == 0 && after.retakes == 0 && after.captures == 0,
          text);
}

// The divergence threshold saturates: a saturated B * DIV_MARGIN plus an allowance never fires the rule
void test_threshold_saturation()
{
    std::printf("-- divergence threshold\n");
    for (const bool precancelled : {false, true}) {
        TapController controller(Variant::A, Timeline(), Fixes(), Gradient::Correlation);
        Settings settings;
        controller.write_settings(settings);
        const uint64_t slots = uint64_t(1) << settings.window_log2;
        WindowSums sums;
        sums.reference_power = int64_t(1) << 40;
        sums.precancelled = precancelled;
        Solution baseline;
        baseline.valid = true;
        baseline.residual = 0xF0000000u;
        baseline.total = 0xF0000000u;

        // Load, then the baseline snapshot at the first window after the measurement starts
        Codes idle{};
        idle.fill(kIdle);
        controller.on_window(sums, baseline, 0, slots - 1 + kSolveSlots);
        controller.on_readback(idle, settings);
        controller.on_window(sums, baseline, slots, 2 * slots - 1 + kSolveSlots);
        const uint64_t at = 2 * slots - 1 + kSolveSlots;
        controller.on_snapshot_start(at);
        controller.on_snapshot(sums, baseline, at + 1);
        controller.on_window(sums, baseline, at + 1, at + slots + kSolveSlots);

        Solution window = baseline;
        window.residual = 0xFFFFFFF0u;
        window.total = 0xFFFFFFFFu;
        const Actions high = controller.on_detect(sums, window, false);
        char name[160];
        std::snprintf(name, sizeof name,
                      "%s: rho 0xFFFFFFF0 against a saturated B * DIV_MARGIN plus 15 fires no divergence (B %u)",
                      precancelled ? "pre-cancelled" : "bypass", controller.status().baseline);
        check(controller.status().baseline == 0xF0000000u && high.trigger == Trigger::None, name);
    }

    // The rule still fires above an unsaturated threshold
    PlantLoop loop;
    loop.run_until([&] { return loop.track_updates >= 2; });
    Solution window;
    window.valid = true;
    window.residual = 0xFFFFFFF0u;
    window.total = 0xFFFFFFF0u;
    WindowSums sums = loop.plant.window(loop.dac, 256, false);
    const Actions fired = loop.controller.on_detect(sums, window, false);
    check(fired.trigger == Trigger::Divergence, "rho 0xFFFFFFF0 above the tracking baseline fires the divergence rule");
}

struct PairCloses {
    int count = 0;
    uint64_t least = ~uint64_t(0);
    uint64_t most = 0;
};

// Pair closes before convergence on the linear plant, and how many slots late they act
PairCloses pair_closes(Variant variant, int window_log2, int dither)
{
    Plant plant = linear_plant();
    Settings settings;
    settings.window_log2 = window_log2;
    settings.dither = dither;
    TapController controller(variant, Timeline(), Fixes(), Gradient::Correlation);
    controller.write_settings(settings);
    const uint64_t window = uint64_t(1) << window_log2;
    const int samples = (variant == Variant::A ? 1 : 2) << window_log2;
    Codes dac{};
    dac.fill(kIdle);
    bool use_output = false;
    uint64_t last_act = 0;
    PairCloses closes;
    SnapshotUnit unit;
    for (uint64_t w = 0; w < 4000 && !controller.status().converged; ++w) {
        if (w > 0)
            unit.poll(controller, w * window - 1);
        const WindowSums sums = plant.window(dac, samples, use_output && plant.precancelling);
        unit.add(sums, w * window, samples);
        const Solution solution = solve_window(sums, samples);
        controller.on_detect(sums, solution, false);
        const bool tracking = controller.status().phase == Phase::Track;
        const int updates = controller.status().updates;
        Actions actions;
        const uint64_t late = step_window(controller, unit, sums, solution, w * window, window, &last_act, &actions);
        if (actions.request_readback)
            controller.on_readback(dac, settings);
        if (actions.precancel) {
            plant.precancel = actions.coefficients;
            plant.precancelling = true;
            use_output = true;
        }
        if (actions.bypass)
            use_output = false;
        if (actions.issue)
            dac = actions.codes;
        if (tracking && controller.status().updates > updates) {
            ++closes.count;
            closes.least = std::min(closes.least, late);
            closes.most = std::max(closes.most, late);
        }
    }
    return closes;
}

void test_pair_setup()
{
    std::printf("-- matrix setup during the second half\n");

    // Pair closes before convergence act 151 slots late on their own work. At the shortest window in
    // B the setup ends after the second half's sums are in, by 240 cycles with the dither's guard and
    // by 1,904 cycles without it
    struct Case {
        Variant variant;
        int dither;
        uint64_t least;
        uint64_t most;
    };
    const Case cases[] = {{Variant::B, 16, 271, 271}, {Variant::A, 0, 151, 151}, {Variant::B, 0, 1103, 1103}};
    for (const Case& c : cases) {
        const PairCloses closes = pair_closes(c.variant, window_log2_range().low, c.dither);
        char name[128];
        std::snprintf(name, sizeof name, "%s, dither %d, 64-slot windows: %d pair closes before convergence, %llu to %llu slots late",
                      c.variant == Variant::A ? "A" : "B", c.dither, closes.count, (unsigned long long)closes.least,
                      (unsigned long long)closes.most);
        check(closes.count >= 4 && closes.least == c.least && closes.most == c.most, name);
    }
}

}  // namespace

int main()
{
    test_estimator();
    test_estimator_snapshot();
    test_solver();
    test_response();
    test_anchor();
    test_timeline();
    test_history();
    test_master_clamp();
    test_limit_lowering();
    test_closed_loop();
    test_pair_setup();
    test_restore_in_cold_start();
    test_threshold_saturation();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
