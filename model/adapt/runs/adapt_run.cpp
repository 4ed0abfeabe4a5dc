// Closed-loop model runs
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "loop.h"
#include "trace.h"

using namespace txlc;
using namespace txlc::loop;

namespace {

struct Check {
    std::string name;
    double value;
    std::string limit;
    bool pass;
};

struct Run {
    std::string name;
    Variant variant = Variant::A;
    bool with_fix = true;
    int step_limit = 0;
    std::vector<Check> checks;
    std::string csv;

    void check(const std::string& what, double value, const std::string& limit, bool pass)
    {
        checks.push_back({what, value, limit, pass});
        std::printf("check  %-52s %10.2f  %-14s %s\n", what.c_str(), value, limit.c_str(), pass ? "PASS" : "MISS");
    }
};

double min_after(const Branch& branch, double from_s, double until_s, bool total)
{
    double low = 1e9;
    for (const Interval& interval : branch.intervals)
        if (interval.time_s >= from_s && interval.time_s <= until_s)
            low = std::min(low, total ? interval.total_db : interval.analog_db);
    return low;
}

double min_digital_after(const Branch& branch, double from_s)
{
    double low = 1e9;
    for (const Interval& interval : branch.intervals)
        if (interval.time_s >= from_s)
            low = std::min(low, interval.total_db - interval.analog_db);
    return low;
}

// Time after which the analog stage stays at or above a level
double settled_at(const Branch& branch, double level_db, double from_s = 0)
{
    double settled = from_s;
    for (const Interval& interval : branch.intervals)
        if (interval.time_s >= from_s && interval.analog_db < level_db)
            settled = interval.time_s + branch.intervals[0].time_s;
    return settled;
}

int largest_step(const Branch& branch, double from_s = 0)
{
    int largest = 0;
    for (const DacWrite& write : branch.domain.writes())
        if (write.time_s >= from_s)
            largest = std::max(largest, std::abs(int(write.to) - int(write.from)));
    return largest;
}

int trigger_count(const Branch& branch)
{
    return branch.triggers[1] + branch.triggers[2] + branch.triggers[3] + branch.triggers[4];
}

double true_residual_db(Branch& branch, double time_s)
{
    std::array<double, analog::kDacChannels> values{};
    for (int c = 0; c < analog::kDacChannels; ++c)
        values[c] = branch.dac.value(c, time_s);
    return -10.0 * std::log10(branch.analog.residual_ratio(values));
}

std::vector<std::pair<double, double>> traffic(uint64_t seed, double duration_s)
{
    return analog::burst_schedule(0.5e-3, duration_s, 0.5e-3, 3e-3, 1e-3, 4e-3, seed);
}

// Bursts over the baseline, the response measurement and the ramp, then random ones
std::vector<std::pair<double, double>> cold_start_bursts(uint64_t seed, double duration_s)
{
    std::vector<std::pair<double, double>> bursts = {{0.05e-3, 1.2e-3}, {2.0e-3, 3.5e-3}, {5.0e-3, 7.5e-3}, {9.0e-3, 11.0e-3}};
    for (const auto& burst : traffic(seed, duration_s))
        if (burst.first > 12e-3)
            bursts.push_back(burst);
    return bursts;
}

Observer* trace_observer = nullptr;

Options base_options(Variant variant, double duration_s)
{
    Options options;
    options.observer = trace_observer;
    options.variant = variant;
    options.branches = 1;
    options.duration_s = duration_s;
    options.configure = [duration_s](analog::Config& config, int branch) {
        config.uplink_dbfs = -58;
        config.uplink_burst_db = 20;
        config.uplink_bursts = traffic(101 + branch, duration_s);
    };
    return options;
}

void write_csv(Loop& loop, const std::string& path)
{
    FILE* file = std::fopen(path.c_str(), "w");
    if (!file)
        return;
    std::fprintf(file, "branch,time_ms,analog_db,total_db,canceller,phase,residual_db,baseline_db,uplink_dbfs");
    for (int j = 0; j < kCodes; ++j)
        std::fprintf(file, ",code%d", j);
    std::fprintf(file, "\n");
    for (int b = 0; b < loop.branches(); ++b)
        for (const Interval& interval : loop.branch(b).intervals) {
            std::fprintf(file, "%d,%.3f,%.2f,%.2f,%d,%s,%.2f,%.2f,%.1f", b, interval.time_s * 1e3, interval.analog_db,
                         interval.total_db, int(interval.active), phase_name(interval.phase),
                         -10 * std::log10(interval.residual / 16777216.0 + 1e-12),
                         -10 * std::log10(interval.baseline / 16777216.0 + 1e-12), interval.uplink_dbfs);

            // Codes as offsets from idle
            for (int j = 0; j < kCodes; ++j)
                std::fprintf(file, ",%d", int(interval.codes[j]) - int(kIdle));
            std::fprintf(file, "\n");
        }
    std::fclose(file);
}

// Criteria shared by the suppression runs
void suppression_checks(Run& run, Loop& loop, double end_s)
{
    for (int b = 0; b < loop.branches(); ++b) {
        Branch& branch = loop.branch(b);
        const std::string tag = "branch " + std::to_string(b) + ": ";
        run.check(tag + "analog stays >= 25 dB from (ms)", settled_at(branch, 25.0) * 1e3, "<= 20", settled_at(branch, 25.0) <= 20e-3);
        run.check(tag + "analog min 20 ms to end (dB)", min_after(branch, 20e-3, end_s, false), ">= 25", min_after(branch, 20e-3, end_s, false) >= 25.0);
        run.check(tag + "digital stage min 20 ms to end (dB)", min_digital_after(branch, 20e-3), ">= 20", min_digital_after(branch, 20e-3) >= 20.0);
        run.check(tag + "total min 20 ms to end (dB)", min_after(branch, 20e-3, end_s, true), ">= 45", min_after(branch, 20e-3, end_s, true) >= 45.0);
        run.check(tag + "analog convergence reported at (ms)", branch.converged_s * 1e3, "<= 20", branch.converged_s > 0 && branch.converged_s <= 20e-3);
        run.check(tag + "restores (divergence or lost reference)", trigger_count(branch), "== 0", trigger_count(branch) == 0);
        run.check(tag + "largest DAC step (codes)", largest_step(branch), "<= " + std::to_string(loop.host_step_limit()), largest_step(branch) <= loop.host_step_limit());
        const ControllerStatus& status = branch.controller.status();
        std::printf("%sstep snapshots taken again %d, narrowed spectra held %d, updates held at the reach %d, "
                    "divergences held at the reach %d, cold starts after the first %d\n",
                    tag.c_str(), status.retakes, status.captures, status.held, status.held_divergences,
                    status.reconvergences);
    }
}

void run_cold(Run& run, const char* scenario)
{
    const double duration = 40e-3;
    Options options = base_options(run.variant, duration);
    options.branches = 2;
    const std::string name = scenario;
    if (name == "power") {
        const auto traffic_config = options.configure;
        options.configure = [traffic_config](analog::Config& config, int branch) {
            traffic_config(config, branch);
            config.power_steps = {{3e-3, -6}, {8e-3, 3}, {14e-3, -7}, {22e-3, 0}, {30e-3, -4}};
            config.load_steps = {{11e-3, 0.5}, {26e-3, 1.0}, {34e-3, 0.6}};
        };
    } else if (name == "taperr") {
        const auto traffic_config = options.configure;
        options.configure = [traffic_config](analog::Config& config, int branch) {
            traffic_config(config, branch);
            const double phase[4] = {180.0, -150.0, 95.0, -120.0};
            const double gain[4] = {3.0, -3.0, 2.0, -2.5};
            for (int k = 0; k < 4; ++k) {
                config.taps[k].phase_error_deg = branch == 0 ? phase[k] : -phase[3 - k];
                config.taps[k].gain_error_db = gain[k];
                config.taps[k].quadrature_error_deg = 5.0 * (k % 2 ? 1 : -1);
            }
        };
    } else if (name == "coldseq") {
        options.configure = [duration](analog::Config& config, int branch) {
            config.uplink_dbfs = -58;
            config.uplink_bursts = cold_start_bursts(303 + branch, duration);
        };
    }
    Loop loop(options);
    loop.run();
    suppression_checks(run, loop, duration);
    if (name == "coldseq") {
        for (int b = 0; b < loop.branches(); ++b) {
            Branch& branch = loop.branch(b);
            const bool order = branch.converged_s > 0 && branch.active_s > branch.converged_s;
            run.check("branch " + std::to_string(b) + ": canceller leaves bypass after convergence (ms)", branch.active_s * 1e3, "> converged", order);
        }
    }
    write_csv(loop, run.csv);
}

void run_limits(Run& run, bool bursts)
{
    const double duration = 30e-3;
    Options options = base_options(run.variant, duration);
    if (bursts)
        options.configure = [duration](analog::Config& config, int branch) {
            config.uplink_dbfs = -58;
            config.uplink_bursts = cold_start_bursts(303 + branch, duration);
        };
    options.settings.step_limit = run.step_limit > 0 ? run.step_limit : step_limit_range().low;
    options.settings.window_log2 = window_log2_range().high;
    std::printf("step limit %d, window %d slots, reach %d updates\n", options.settings.step_limit,
                1 << options.settings.window_log2, Timeline().reach_updates(options.settings.window_log2));
    Loop loop(options);
    loop.run();
    Branch& branch = loop.branch(0);
    run.check("analog stays >= 25 dB from (ms)", settled_at(branch, 25.0) * 1e3, "<= 20", settled_at(branch, 25.0) <= 20e-3);
    run.check("analog min 20 ms to end (dB)", min_after(branch, 20e-3, duration, false), ">= 25", min_after(branch, 20e-3, duration, false) >= 25.0);
    run.check("analog convergence reported at (ms)", branch.converged_s * 1e3, "<= 20", branch.converged_s > 0 && branch.converged_s <= 20e-3);
    run.check("restores", trigger_count(branch), "== 0", trigger_count(branch) == 0);
    run.check("largest DAC step (codes)", largest_step(branch), "<= " + std::to_string(options.settings.step_limit), largest_step(branch) <= options.settings.step_limit);
    write_csv(loop, run.csv);
}

// Spectrum measure of single windows and of 4096-sample pairs at one transmit load, idle taps
void spectra(Variant variant, double load, int window_log2, std::vector<double>* windows, std::vector<double>* pairs)
{
    analog::Config config = analog::default_config(variant, 1);
    config.load_steps = {{0.0, load}};
    config.uplink_dbfs = -58;
    analog::AnalogPath path(config);
    analog::OctalDac dac(config.dac_settle_s);
    int dint = 0;
    int frac = 0;
    analog::default_alignment(variant, &dint, &frac);
    Aligner aligner;
    aligner.configure(dint, frac, 16384, 16384, 0);
    Estimator estimator(variant);
    estimator.set_window_log2(window_log2);
    WindowSums pair;
    int count = 0;
    for (int n = 0; n < 400000; ++n) {
        const analog::Sample sample = path.step(dac);
        bool stale = false;
        const CSample x = aligner.step(sample.reference, false, &stale);
        if (n < 1024 || !estimator.step(x, stale, sample.received, false, {0, 0}))
            continue;
        windows->push_back(solve_window(estimator.sums(), estimator.window_samples()).spectrum);
        if (count == 0)
            pair = estimator.sums();
        else
            pair.add(estimator.sums());
        if (++count == kSnapshotSamples / estimator.window_samples()) {
            pairs->push_back(solve_window(pair, kSnapshotSamples).spectrum);
            count = 0;
        }
    }
    std::sort(windows->begin(), windows->end());
    std::sort(pairs->begin(), pairs->end());
}

void run_spectrum(Run& run)
{
    const double loads[4] = {1.0, 0.6, 0.5, 0.25};
    std::array<std::vector<double>, 4> windows;
    std::array<std::vector<double>, 4> pairs;
    auto at = [](const std::vector<double>& v, double q) { return v[size_t(q * double(v.size() - 1))]; };
    for (int l = 0; l < 4; ++l) {
        spectra(run.variant, loads[l], Settings().window_log2, &windows[l], &pairs[l]);
        std::printf("load %3.0f %%: window %5zu values, 1 %% %6.0f, median %6.0f, 99 %% %6.0f; pair %4zu values, %6.0f to %6.0f\n",
                    loads[l] * 100, windows[l].size(), at(windows[l], 0.01), at(windows[l], 0.5), at(windows[l], 0.99),
                    pairs[l].size(), pairs[l].front(), pairs[l].back());
    }

    // Pair spread at full load against the controller's change threshold, and the 50 % load against it
    const double median = pairs[0][pairs[0].size() / 2];
    const double threshold = median / 4 + 256;
    const double spread = std::max(pairs[0].back() - median, median - pairs[0].front());
    run.check("full load: largest pair deviation from the median", spread, "< " + std::to_string(int(threshold)), spread < threshold);
    run.check("50 % load: smallest pair above the full-load median", pairs[2].front() - median, "> " + std::to_string(int(threshold)),
              pairs[2].front() - median > threshold);

    // Share of single windows that a per-window test against half the median would take for a change
    auto far_share = [median](const std::vector<double>& values) {
        size_t far = 0;
        for (double value : values)
            far += std::fabs(value - median) > median / 2;
        return 100.0 * double(far) / double(values.size());
    };
    std::vector<double> shortest;
    std::vector<double> unused;
    spectra(run.variant, 1.0, window_log2_range().low, &shortest, &unused);
    run.check("full load: windows more than half off the median (%)", far_share(windows[0]), "", true);
    run.check("full load: shortest windows more than half off (%)", far_share(shortest), "", true);
}

// Long run with drifting leakage: suppression, and the codes' distance from the rails over time
void run_long(Run& run)
{
    const double duration = 100e-3;
    const double sample_every = 1e-3;
    Options options = base_options(run.variant, duration);
    options.branches = 2;
    Loop loop(options);
    const int count = loop.branches();
    std::vector<std::vector<Codes>> history(count);
    double next = 0;
    loop.run([&](Loop& l, uint64_t, double time_s) {
        if (time_s < next)
            return;
        next += sample_every;
        for (int b = 0; b < count; ++b)
            history[b].push_back(l.branch(b).controller.codes());
    });
    suppression_checks(run, loop, duration);

    // Rail margin after 20 ms, and the codes' spread over the first and last 40 ms of that
    for (int b = 0; b < count; ++b) {
        const std::string tag = "branch " + std::to_string(b) + ": ";
        int margin = 65535;
        std::array<int, 2> spread{};
        for (int half = 0; half < 2; ++half) {
            const size_t first = size_t(20 + 40 * half);
            for (int j = 0; j < kCodes; ++j) {
                int low = 65535;
                int high = 0;
                for (size_t t = first; t < std::min(first + 40, history[b].size()); ++t) {
                    low = std::min(low, int(history[b][t][j]));
                    high = std::max(high, int(history[b][t][j]));
                    margin = std::min({margin, int(history[b][t][j]), 65535 - int(history[b][t][j])});
                }
                spread[half] = std::max(spread[half], high - low);
            }
        }
        std::printf("%scode spread 20 to 60 ms %d, 60 to 100 ms %d, rail margin %d\n", tag.c_str(), spread[0], spread[1], margin);
        run.check(tag + "smallest distance of a code from a rail (codes)", margin, ">= 8192", margin >= 8192);
        run.check(tag + "code spread 60 to 100 ms (codes)", spread[1], "<= 4096", spread[1] <= 4096);
    }
    write_csv(loop, run.csv);
}

// Push every code away at the step limit until the reach holds it
Loop::Hook push_hook(double start_s, double* push_done, bool every_code = true)
{
    return [start_s, push_done, every_code](Loop& loop, uint64_t, double time_s) {
        for (int b = 0; b < loop.branches(); ++b) {
            TapController& controller = loop.branch(b).controller;
            if (time_s >= start_s && *push_done < 0) {
                const int limit = controller.step_limit_in_force();
                controller.set_update_hook([limit, every_code](Steps& raw, const Codes&) {
                    raw.fill(every_code ? limit : 0);
                    raw[0] = limit;
                });
                *push_done = time_s;
            }
        }
    };
}

// One event per window of a dither pair, each a sixteenth of a window later in its window
constexpr int kRestoreEvents = 16;

Options restore_options(Variant variant, int window_log2, double duration_s, double event_s)
{
    Options options = base_options(variant, duration_s);
    options.quiet = true;
    options.osc_scale = 1.0 - Timeline().osc_tolerance;
    options.settings.window_log2 = window_log2;
    options.settings.step_limit = 128;
    options.settings.dither = dither_range().high;
    options.settings.divergence_margin = divergence_margin_range().high;
    options.configure = [duration_s, event_s](analog::Config& config, int branch) {
        config.uplink_dbfs = -58;
        config.uplink_bursts = traffic(101 + branch, duration_s);
        if (event_s > 0)
            config.leakage_steps = {{event_s, 0, 0.0, 60.0}};
    };
    return options;
}

// Push from 9 ms, and note the first update held at the reach and the push's own held divergence
struct PushWatch {
    double push_done = -1;
    int held_at_push = 0;
    double held_s = -1;
    double held_divergence_s = -1;

    void run(Loop& loop)
    {
        const Loop::Hook push = push_hook(9e-3, &push_done);
        loop.run([this, &push](Loop& l, uint64_t n, double time_s) {
            const bool before = push_done < 0;
            push(l, n, time_s);
            const ControllerStatus& status = l.branch(0).controller.status();
            if (before && push_done >= 0)
                held_at_push = status.held;
            if (push_done >= 0 && held_s < 0 && status.held > held_at_push)
                held_s = time_s;
            if (held_s >= 0 && held_divergence_s < 0 && status.held_divergences > 0)
                held_divergence_s = time_s;
        });
    }
};

void run_restore(Run& run)
{
    // Pick the legal window with the least slack in the restore timeline
    const Timeline timeline;
    int worst_window = window_log2_range().low;
    double worst_slack = 1e9;
    for (int w = window_log2_range().low; w <= window_log2_range().high; ++w) {
        const int reach = timeline.reach_updates(w);
        const double used = timeline.worst_detection_s(w) + timeline.update_s(kCodes, timeline.osc_slowest_hz()) * (reach + 1) +
                            timeline.dac_settle_s;
        std::printf("window %4d slots: reach %d, detection %.2f us, planned restore %.2f us\n", 1 << w, reach,
                    timeline.worst_detection_s(w) * 1e6, used * 1e6);
        if (timeline.budget_s - used < worst_slack) {
            worst_slack = timeline.budget_s - used;
            worst_window = w;
        }
    }

    // Find the first update held at the reach in a run without the event
    // The push's own held divergence follows eight updates later, so a sweep from a fixed time can meet it.
    PushWatch probe;
    {
        Loop loop(restore_options(run.variant, worst_window, 14e-3, -1));
        probe.run(loop);
    }
    const double event_base = probe.held_s;
    std::printf("push held at the reach from %.3f ms, its own held divergence at %.3f ms\n", event_base * 1e3,
                probe.held_divergence_s * 1e3);
    run.check("first update held at the reach (ms)", event_base * 1e3, "found", event_base > 0);
    if (event_base <= 0)
        return;

    double worst = 0;
    bool any_in_flight = false;
    int worst_distance = 0;
    int steps_over = 0;
    int runs = 0;
    int held_divergences = 0;
    int moved = 0;
    const double window_s = double(1 << worst_window) / 61.44e6;
    for (int offset = 0; offset < kRestoreEvents; ++offset) {
        const double event_s = event_base + offset * window_s * 17.0 / 16.0;
        const Options options = restore_options(run.variant, worst_window, event_base + 0.5e-3, event_s);
        Loop loop(options);
        PushWatch watch;
        watch.run(loop);
        Branch& branch = loop.branch(0);
        moved += watch.held_s != event_base;

        // Count only a restore that the event raised, not one after a held divergence of the push
        const RestoreRecord* restore = nullptr;
        for (const RestoreRecord& record : branch.domain.restores())
            if (record.request_s >= event_s) {
                restore = &record;
                break;
            }
        const bool held_divergence_first =
            watch.held_divergence_s >= 0 && (!restore || watch.held_divergence_s <= restore->request_s);
        held_divergences += held_divergence_first;
        if (restore) {
            const double took = restore->done_s - event_s;
            std::printf("event +%5.1f us: request %.2f us after, %d updates from %d codes, done %.2f us after the event%s%s\n",
                        (event_s - event_base) * 1e6, (restore->request_s - event_s) * 1e6, restore->updates, restore->distance,
                        took * 1e6, restore->frame_in_flight ? ", frame in flight" : "",
                        held_divergence_first ? ", after a held divergence of the push" : "");
        } else {
            std::printf("event +%5.1f us: no restore\n", (event_s - event_base) * 1e6);
        }
        if (restore && !held_divergence_first) {
            worst = std::max(worst, restore->done_s - event_s);
            any_in_flight = any_in_flight || restore->frame_in_flight;
            worst_distance = std::max(worst_distance, restore->distance);
            ++runs;
        }
        for (const DacWrite& write : branch.domain.writes())
            if (std::abs(int(write.to) - int(write.from)) > options.settings.step_limit)
                ++steps_over;
        if (offset == 0)
            write_csv(loop, run.csv);
    }
    const int reach = timeline.reach_updates(worst_window);
    run.check("window with least slack (slots)", 1 << worst_window, "", true);
    run.check("runs whose hold at the reach began elsewhere", moved, "== 0", moved == 0);
    run.check("runs with a held divergence of the push first", held_divergences, "== 0", held_divergences == 0);
    run.check("restores observed", runs, "== " + std::to_string(kRestoreEvents), runs == kRestoreEvents);
    run.check("largest distance at restore start (codes)", worst_distance, "== reach x limit", worst_distance >= reach * 128 - 32);
    run.check("a frame was in flight in the sweep", any_in_flight, "== 1", any_in_flight);
    run.check("worst restore, event to settled (us)", worst * 1e6, "<= 100", worst > 0 && worst <= 100e-6);
    run.check("steps above the limit", steps_over, "== 0", steps_over == 0);
}

void run_compare(Run& run, Gradient gradient, bool correlated)
{
    const double duration = 40e-3;
    Options options = base_options(run.variant, duration);
    options.gradient = gradient;
    options.fixes.correlated_residual = correlated;
    const auto traffic_config = options.configure;
    options.configure = [traffic_config](analog::Config& config, int branch) {
        traffic_config(config, branch);
        config.power_steps = {{6e-3, -6}, {16e-3, 2}, {28e-3, -3}};
        config.load_steps = {{12e-3, 0.5}, {24e-3, 1.0}};
    };
    Loop loop(options);
    loop.run();
    Branch& branch = loop.branch(0);
    run.check("analog stays >= 25 dB from (ms)", settled_at(branch, 25.0) * 1e3, "<= 20", settled_at(branch, 25.0) <= 20e-3);
    run.check("analog min 20 ms to end (dB)", min_after(branch, 20e-3, duration, false), ">= 25", min_after(branch, 20e-3, duration, false) >= 25.0);
    double mean = 0;
    int count = 0;
    for (const Interval& interval : branch.intervals)
        if (interval.time_s >= 20e-3) {
            mean += interval.analog_db;
            ++count;
        }
    run.check("analog mean 20 ms to end (dB)", mean / std::max(count, 1), "", true);
    run.check("total min 20 ms to end (dB)", min_after(branch, 20e-3, duration, true), ">= 45", min_after(branch, 20e-3, duration, true) >= 45.0);
    run.check("restores", trigger_count(branch), "== 0", trigger_count(branch) == 0);
    write_csv(loop, run.csv);
}

// (a) uplink counted as residual
void run_fault_a(Run& run)
{
    const double duration = 40e-3;
    Options options = base_options(run.variant, duration);
    options.fixes.correlated_residual = run.with_fix;
    options.settings.divergence_margin = 16306;
    Loop loop(options);
    loop.run();
    Branch& branch = loop.branch(0);
    run.check("false divergences", branch.triggers[int(Trigger::Divergence)], "== 0", branch.triggers[int(Trigger::Divergence)] == 0);
    run.check("analog min 20 ms to end (dB)", min_after(branch, 20e-3, duration, false), ">= 25", min_after(branch, 20e-3, duration, false) >= 25.0);
    run.check("total min 20 ms to end (dB)", min_after(branch, 20e-3, duration, true), ">= 45", min_after(branch, 20e-3, duration, true) >= 45.0);
    write_csv(loop, run.csv);
}

// (b) a real change of leakage
void run_fault_b(Run& run)
{
    const double duration = 40e-3;
    const double event = 15e-3;
    Options options = base_options(run.variant, duration);
    options.fixes.remeasure_restore = run.with_fix;
    const auto traffic_config = options.configure;
    options.configure = [traffic_config, event](analog::Config& config, int branch) {
        traffic_config(config, branch);
        config.leakage_steps = {{event, 0, 0.0, 40.0}, {event, 1, 3.0, 0.0}};
    };
    Loop loop(options);
    loop.run();
    Branch& branch = loop.branch(0);
    const double back = settled_at(branch, 25.0, event);
    run.check("analog back to >= 25 dB after the change (ms)", (back - event) * 1e3, "<= 10", back - event <= 10e-3 && back < duration - 1e-3);
    run.check("analog min in the last 10 ms (dB)", min_after(branch, duration - 10e-3, duration, false), ">= 25", min_after(branch, duration - 10e-3, duration, false) >= 25.0);
    run.check("restores after the change", trigger_count(branch), "<= 2", trigger_count(branch) <= 2);
    run.check("reconvergences", branch.controller.status().reconvergences, ">= 1", branch.controller.status().reconvergences >= 1);
    write_csv(loop, run.csv);
}

// Lone CRC errors on the reference
void run_crcerr(Run& run)
{
    const double duration = 30e-3;
    Options options = base_options(run.variant, duration);
    options.fixes.stale_run = run.with_fix;
    Loop loop(options);
    const double start = 12e-3;
    const double period = 50e-6;
    double next = start;
    int errors = 0;
    int run_length = 0;
    loop.run([&](Loop& l, uint64_t, double time_s) {
        Branch& branch = l.branch(0);
        // Mark one word stale every period, and three in a row every tenth time
        if (run_length > 0) {
            --run_length;
            branch.reference_stale = run_length > 0;
            return;
        }
        branch.reference_stale = false;
        if (time_s >= next) {
            next += period;
            ++errors;
            run_length = errors % 10 == 0 ? 3 : 1;
            branch.reference_stale = true;
        }
    });
    Branch& branch = loop.branch(0);
    int lost = 0;
    for (double time : branch.trigger_times)
        lost += time >= start;
    run.check("reference error events", errors, ">= 300", errors >= 300);
    run.check("restores after the first error", lost, "== 0", lost == 0);
    suppression_checks(run, loop, duration);
    write_csv(loop, run.csv);
}

// (c) step limit kept through loss of PLL lock
void run_fault_c(Run& run)
{
    const double duration = 20e-3;
    Options options = base_options(run.variant, duration);
    options.fixes.osc_settings = run.with_fix;
    options.settings.step_limit = 128;
    options.settings.divergence_margin = divergence_margin_range().high;
    Loop loop(options);
    double push_done = -1;
    double loss = 12e-3;
    bool lost = false;
    const Loop::Hook push = push_hook(10e-3, &push_done, false);
    loop.run([&](Loop& l, uint64_t n, double time_s) {
        push(l, n, time_s);

        // Lose lock on the first update held at the reach, before the held-divergence rule restores
        const bool held = push_done >= 0 && l.branch(0).controller.status().held > 0;
        if (!lost && (held || time_s >= loss)) {
            lost = true;
            loss = time_s;
            std::printf("loss of lock at %.3f ms\n", time_s * 1e3);
            for (int b = 0; b < l.branches(); ++b)
                l.branch(b).controller.set_update_hook(nullptr);
            l.urc_loss(time_s, 1e-3);
        }
    });
    Branch& branch = loop.branch(0);
    double took = 0;
    int distance = 0;
    for (const RestoreRecord& record : branch.domain.restores())
        if (record.request_s >= loss) {
            took = record.done_s - loss;
            distance = record.distance;
            break;
        }
    run.check("distance at restore start (codes)", distance, "> 128", distance > 128);
    run.check("restore, loss of lock to settled (us)", took * 1e6, "<= 100", took > 0 && took <= 100e-6);
    run.check("largest DAC step after the loss (codes)", largest_step(branch, loss), "<= 128", largest_step(branch, loss) <= 128);
    run.check("step limit read back by the controller", branch.controller.step_limit_in_force(), "== 128", branch.controller.step_limit_in_force() == 128);
    write_csv(loop, run.csv);
}

// (d) good pointer following a slow divergence
void run_fault_d(Run& run)
{
    const double duration = 30e-3;
    Options options = base_options(run.variant, duration);
    options.fixes.fixed_baseline = run.with_fix;
    options.settings.good_margin = 5157;
    Loop loop(options);
    const double start = 14e-3;
    const double stop_lost = 22e-3;

    // Keep each step at half the 1 dB good margin, so that pair noise does not push it over
    constexpr double kWalkStepDb = 0.5;
    bool injecting = false;
    bool lost = false;
    int injected = 0;
    double before_db = 0;
    double restored_db = 0;
    double lost_at = 0;
    loop.run([&](Loop& l, uint64_t, double time_s) {
        Branch& branch = l.branch(0);
        if (!injecting && time_s >= start) {
            injecting = true;
            before_db = true_residual_db(branch, time_s);
            branch.controller.set_update_hook([&branch, &injected, time_s](Steps& raw, const Codes& codes) {
                if (injected >= 30)
                    return;
                ++injected;

                // Find the code 0 offset that makes the residual one walk step worse
                std::array<double, analog::kDacChannels> values{};
                for (int c = 0; c < analog::kDacChannels; ++c)
                    values[c] = codes[c];
                const double now = branch.analog.residual_ratio(values);
                const double target = now * std::pow(10.0, kWalkStepDb / 10.0);
                raw.fill(0);
                for (int sign : {1, -1}) {
                    values[0] = codes[0] + sign * 4096.0;
                    if (branch.analog.residual_ratio(values) < target)
                        continue;
                    int low = 0;
                    int high = 4096;
                    while (high - low > 1) {
                        const int mid = (low + high) / 2;
                        values[0] = codes[0] + sign * double(mid);
                        if (branch.analog.residual_ratio(values) > target)
                            high = mid;
                        else
                            low = mid;
                    }
                    raw[0] = sign * high;
                    break;
                }
                (void)time_s;
            });
        }
        if (!lost && (injected >= 30 || time_s >= stop_lost)) {
            lost = true;
            lost_at = time_s;
            branch.controller.set_update_hook(nullptr);
            branch.reference_stale = true;
        }
        if (lost && branch.reference_stale && time_s >= lost_at + 0.3e-3) {
            branch.reference_stale = false;
            restored_db = true_residual_db(branch, time_s);
        }
    });
    run.check("updates made 0.5 dB worse", injected, "== 30", injected == 30);
    run.check("analog residual before the injection (dB)", before_db, "", true);
    int divergences = 0;
    for (double time : loop.branch(0).trigger_times)
        divergences += time >= start && time < lost_at;
    run.check("divergence raised during the slow walk", divergences, ">= 1", divergences >= 1);
    run.check("analog residual at the restored codes (dB)", restored_db, ">= before - 3", restored_db >= before_db - 3.0);
    write_csv(loop, run.csv);
}

// (e) controller codes after a dp_clk reset
void run_fault_e(Run& run)
{
    const double duration = 40e-3;
    const double reset = 15e-3;
    Options options = base_options(run.variant, duration);
    options.fixes.code_readback = run.with_fix;
    Loop loop(options);
    bool done = false;
    loop.run([&](Loop& l, uint64_t, double time_s) {
        if (!done && time_s >= reset) {
            done = true;
            l.dp_reset(0, time_s, 2e-6);
        }
    });
    Branch& branch = loop.branch(0);
    const double back = settled_at(branch, 25.0, reset + 0.5e-3);
    run.check("analog min in the last 10 ms (dB)", min_after(branch, duration - 10e-3, duration, false), ">= 25", min_after(branch, duration - 10e-3, duration, false) >= 25.0);
    run.check("analog back to >= 25 dB after the reset (ms)", (back - reset) * 1e3, "<= 10", back - reset <= 10e-3 && back < duration - 1e-3);
    run.check("largest DAC step (codes)", largest_step(branch), "<= 256", largest_step(branch) <= 256);
    run.check("restores after the reset", trigger_count(branch), "== 0", trigger_count(branch) == 0);
    double longest = 0;
    for (const RestoreRecord& record : branch.domain.restores())
        longest = std::max(longest, record.done_s - record.request_s);
    run.check("longest restore (us)", longest * 1e6, "<= 100", longest <= 100e-6);
    write_csv(loop, run.csv);
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s SCENARIO A|B [--without-fix] [--csv FILE] [--step-limit N] [--trace FILE]\n",
                     argv[0]);
        std::fprintf(stderr, "scenarios: cold power taperr coldseq long spectrum limits limits-burst restore compare-corr\n"
                             "           compare-power compare-power-total fault-a fault-b fault-c fault-d fault-e\n");
        return 2;
    }
    Run run;
    run.name = argv[1];
    run.variant = argv[2][0] == 'B' ? Variant::B : Variant::A;
    run.csv = "/dev/null";
    std::unique_ptr<TraceWriter> trace;
    for (int i = 3; i < argc; ++i) {
        if (std::strcmp(argv[i], "--without-fix") == 0)
            run.with_fix = false;
        else if (std::strcmp(argv[i], "--csv") == 0 && i + 1 < argc)
            run.csv = argv[++i];
        else if (std::strcmp(argv[i], "--step-limit") == 0 && i + 1 < argc)
            run.step_limit = std::atoi(argv[++i]);
        else if (std::strcmp(argv[i], "--trace") == 0 && i + 1 < argc) {
            trace = std::make_unique<TraceWriter>(argv[++i]);
            if (!trace->good()) {
                std::fprintf(stderr, "cannot write the trace %s\n", argv[i]);
                return 2;
            }
            trace_observer = trace.get();
        }
    }
    std::printf("run %s variant %s%s\n", run.name.c_str(), argv[2], run.with_fix ? "" : " without the fix");

    const std::string& name = run.name;
    if (name == "cold" || name == "power" || name == "taperr" || name == "coldseq")
        run_cold(run, name.c_str());
    else if (name == "limits")
        run_limits(run, false);
    else if (name == "limits-burst")
        run_limits(run, true);
    else if (name == "long")
        run_long(run);
    else if (name == "spectrum")
        run_spectrum(run);
    else if (name == "restore")
        run_restore(run);
    else if (name == "compare-corr")
        run_compare(run, Gradient::Correlation, true);
    else if (name == "compare-power")
        run_compare(run, Gradient::PowerDifference, true);
    else if (name == "compare-power-total")
        run_compare(run, Gradient::PowerDifference, false);
    else if (name == "fault-a")
        run_fault_a(run);
    else if (name == "fault-b")
        run_fault_b(run);
    else if (name == "crcerr")
        run_crcerr(run);
    else if (name == "fault-c")
        run_fault_c(run);
    else if (name == "fault-d")
        run_fault_d(run);
    else if (name == "fault-e")
        run_fault_e(run);
    else {
        std::fprintf(stderr, "unknown scenario %s\n", name.c_str());
        return 2;
    }

    int passed = 0;
    int failed = 0;
    for (const Check& check : run.checks)
        (check.pass ? passed : failed)++;
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
