// Tap controller traces from the closed-loop model
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "loop.h"
#include "trace.h"

using namespace txlc;
using txlc::loop::Branch;
using txlc::loop::Call;
using txlc::loop::CallKind;
using txlc::loop::Loop;
using txlc::loop::Options;
using taptrace::Kind;
using TraceEvent = taptrace::Event;

namespace {

// Writes every call of the loop into the trace of its branch, with the status after it
class Recorder : public txlc::loop::Observer {
public:
    Loop* loop = nullptr;
    std::vector<FILE*> files;
    std::vector<WindowSums> last_sums;
    std::vector<Solution> last_solution;
    std::vector<int> canceller;
    std::vector<bool> after_reset;
    std::vector<int> inject;
    std::vector<Trigger> last_trigger;
    std::vector<int> close_loads;
    int per_slot = 1;

    TraceEvent event(Kind kind, uint64_t sample) const
    {
        TraceEvent e;
        e.kind = kind;
        e.sample = sample;
        e.slot = sample / uint64_t(per_slot);
        return e;
    }

    void write(int branch, TraceEvent& e, bool with_status)
    {
        if (branch < 0 || branch >= int(files.size()) || !files[branch])
            return;
        if (with_status)
            e.status = taptrace::status_of(loop->branch(branch).controller.status());
        taptrace::write_event(files[branch], e);
    }

    // Canceller level as the next detect sees it, polled before every sample
    void poll(uint64_t sample)
    {
        for (int b = 0; b < loop->branches(); ++b) {
            const int active = loop->branch(b).canceller->active();
            if (active == canceller[b])
                continue;
            canceller[b] = active;
            TraceEvent e = event(Kind::Canceller, sample);
            e.active = active;
            write(b, e, false);
        }
    }

    void call(const Call& call) override
    {
        // The loop's constructor writes the settings before the files are open
        if (!loop || files.empty())
            return;
        const int b = call.branch;
        TraceEvent e = event(Kind::End, call.n);
        bool status = true;
        switch (call.kind) {
        case CallKind::Reset:
            e.kind = Kind::Reset;
            after_reset[b] = true;
            break;
        case CallKind::WriteSettings:
            e.kind = Kind::Settings;
            e.settings = *call.settings;
            break;
        case CallKind::Detect: {
            e.kind = Kind::Detect;
            const int samples = loop->branch(b).estimator.window_samples();
            const uint64_t last = call.n - uint64_t(kDetectSlots) * uint64_t(per_slot);
            e.window_start = (last + 1 - uint64_t(samples)) / uint64_t(per_slot);
            e.active = call.canceller_active;
            e.sums = *call.sums;
            e.solution = *call.solution;
            e.has_actions = true;
            e.actions = *call.actions;
            last_sums[b] = *call.sums;
            last_solution[b] = *call.solution;
            last_trigger[b] = call.actions->trigger;
            break;
        }
        case CallKind::ActSlot:
            e.kind = Kind::ActSlot;
            e.window_start = call.window_start_slot;
            e.result_slot = call.act_slot;
            e.sums = *call.sums;
            e.solution = *call.solution;
            status = false;
            break;
        case CallKind::Window:
            e.kind = Kind::Window;
            e.window_start = call.window_start_slot;
            e.result_slot = call.result_slot;
            e.sums = *call.sums;
            e.solution = *call.solution;
            e.has_actions = true;
            e.actions = *call.actions;
            break;
        case CallKind::Readback:
            e.kind = Kind::Readback;
            e.codes = *call.codes;
            e.settings = *call.settings;
            break;
        case CallKind::RestoreDone:
            e.kind = Kind::RestoreDone;
            e.codes = *call.codes;
            break;
        case CallKind::StepLimitAck:
            e.kind = Kind::LimitAck;
            e.value = call.value;
            break;
        case CallKind::SnapshotStart:
            e.kind = Kind::SnapStart;
            e.value = loop->branch(b).controller.settings().window_log2;
            break;
        case CallKind::SnapshotResult:
            e.kind = Kind::SnapDone;
            e.window_start = call.window_start_slot;
            e.sums = *call.sums;
            e.solution = *call.solution;
            break;
        case CallKind::EarlyLoad:
            e.kind = Kind::EarlyLoad;
            e.window_start = call.window_start_slot;
            e.has_actions = true;
            e.actions = *call.actions;
            status = false;
            if (last_trigger[b] == Trigger::LostReference && call.actions->precancel)
                ++close_loads[b];
            break;
        }
        write(b, e, status);
        if ((call.kind == CallKind::Detect || call.kind == CallKind::Window) && e.slot == injected_slot)
            clash = true;

        // The release leaves the canceller in bypass, before the next poll
        if (call.kind == CallKind::Reset && canceller[b]) {
            canceller[b] = 0;
            TraceEvent level = event(Kind::Canceller, call.n);
            level.active = 0;
            write(b, level, false);
        }
        if (call.kind == CallKind::WriteSettings && after_reset[b]) {
            after_reset[b] = false;
            if (inject[b] > 0) {
                --inject[b];
                access_after_reset(b, call.n);
            }
        }
    }

    // A detect in the first cycle after a reset, of a window that ended before it, and the
    // window's step at its solve slot, which the controller in its load phase takes as any other
    struct Injected {
        bool pending = false;
        uint64_t solve_slot = 0;
        uint64_t act = 0;
        bool scheduled = false;
        uint64_t window_start = 0;
        WindowSums sums;
        Solution solution;
    };
    std::vector<Injected> injected;

    void access_after_reset(int b, uint64_t sample)
    {
        TapController& controller = loop->branch(b).controller;
        const uint64_t slot = sample / uint64_t(per_slot);
        // Give the window the length now in force, as the controller will take it after the reset
        const uint64_t window = uint64_t(1) << controller.settings().window_log2;
        TraceEvent detect = event(Kind::Detect, sample);
        detect.window_start = slot - kDetectSlots - window + 1;
        detect.active = 0;
        detect.sums = last_sums[b];
        detect.solution = last_solution[b];
        detect.has_actions = true;
        detect.actions = controller.on_detect(detect.sums, detect.solution, false);
        write(b, detect, true);
        Injected& step = injected[b];
        step.pending = true;
        step.scheduled = false;
        step.solve_slot = slot - kDetectSlots + kSolveSlots;
        step.window_start = detect.window_start;
        step.sums = detect.sums;
        step.solution = detect.solution;
    }

    // Make the injected window's step before the loop's own calls of its slot
    bool inject_step(uint64_t sample)
    {
        for (int b = 0; b < loop->branches(); ++b) {
            Injected& step = injected[b];
            const uint64_t slot = sample / uint64_t(per_slot);
            if (!step.pending || slot < step.solve_slot || sample % uint64_t(per_slot) != 0)
                continue;
            TapController& controller = loop->branch(b).controller;
            if (!step.scheduled) {
                step.scheduled = true;
                step.act = controller.act_slot(step.sums, step.solution, step.window_start, slot);
                TraceEvent schedule = event(Kind::ActSlot, sample);
                schedule.window_start = step.window_start;
                schedule.result_slot = step.act;
                schedule.sums = step.sums;
                schedule.solution = step.solution;
                write(b, schedule, false);
            }
            if (slot < step.act)
                continue;
            step.pending = false;
            TraceEvent window = event(Kind::Window, sample);
            window.window_start = step.window_start;
            window.result_slot = slot;
            window.sums = step.sums;
            window.solution = step.solution;
            window.has_actions = true;
            window.actions = controller.on_window(step.sums, step.solution, step.window_start, slot);
            write(b, window, true);

            // Apply the step's readback request as the loop's own apply does, the only action a step in
            // the load phase can have before the codes are back
            if (window.actions.request_readback) {
                RestoreDomain& domain = loop->branch(b).domain;
                domain.request_readback(double(sample) / loop->sample_rate() + 3.0 / domain.osc_hz());
            }
            if (window.actions.issue || window.actions.last_good || window.actions.trigger != Trigger::None) {
                std::fprintf(stderr, "trace_gen: the injected window step has actions that this generator cannot apply\n");
                std::exit(1);
            }
            return true;
        }
        return false;
    }

    // The injected step must not share its slot with a detect or step of the loop's own
    uint64_t injected_slot = ~uint64_t(0);
    bool clash = false;
};

Recorder recorder;

}  // namespace

namespace {

std::vector<std::pair<double, double>> traffic(uint64_t seed, double duration_s)
{
    return analog::burst_schedule(0.5e-3, duration_s, 0.5e-3, 3e-3, 1e-3, 4e-3, seed);
}

// Uplink traffic with bursts, as in the model's closed-loop runs
Options base_options(Variant variant, double duration_s)
{
    Options options;
    options.variant = variant;
    options.branches = 1;
    options.duration_s = duration_s;
    options.quiet = true;
    options.configure = [duration_s](analog::Config& config, int branch) {
        config.uplink_dbfs = -58;
        config.uplink_burst_db = 20;
        config.uplink_bursts = traffic(101 + branch, duration_s);
    };
    return options;
}

struct Case {
    const char* name;
    const char* summary;
};

const Case kCases[] = {
    {"cold", "cold start, measurement, ramp, tracking, convergence and the canceller's start, two branches in A"},
    {"lostref", "a lost reference in tracking, restore wait and a re-measure that keeps a new baseline"},
    {"lostref-change", "a lost reference with a leakage change, and a re-measure that starts a new cold start"},
    {"divergence", "a leakage step in tracking raises a divergence, restore and re-measure"},
    {"digital", "a residual step against the active canceller raises a digital divergence"},
    {"limit", "a step limit raised during the measurement, then lowered during the ramp and held pending"},
    {"dpreset", "a window setting written in tracking, a datapath reset, accesses in the first cycle after it"},
    {"dither0", "DITHER 0, so that in B every pair close acts late"},
    {"window64", "windows of 64 slots from the cold start"},
    {"window1024", "windows of 1024 slots from the cold start"},
    {"lostref-measure", "a lost reference of 30 us once the first measurement step is in the DAC, and a new cold start"},
    {"lostref-ramp", "a lost reference of 30 us after two ramp updates, and a new cold start"},
    {"lostref-track", "a lost reference of 30 us in tracking before convergence, and tracking on in bypass"},
    {"lostref-measure-64", "lostref-measure with windows of 64 slots"},
    {"lostref-ramp-64", "lostref-ramp with windows of 64 slots"},
    {"lostref-track-64", "lostref-track with windows of 64 slots"},
    {"lostref-close-64", "a lost reference judged at the act slot of the baseline snapshot's close, windows of 64 slots"},
    {"hold", "the controller held in reset for 30 us once the first measurement step is in the DAC"},
    {"load", "a load change to half the band in tracking after convergence"},
};

// Event times that depend on the variant: after convergence in tracking
double tracking_s(Variant variant) { return variant == Variant::A ? 12.5e-3 : 8.5e-3; }

}  // namespace

int main(int argc, char** argv)
{
    if (argc < 5) {
        std::fprintf(stderr, "usage: trace_gen CASE A|B DURATION_MS OUTPUT_PREFIX\ncases:\n");
        for (const Case& c : kCases)
            std::fprintf(stderr, "  %-19s %s\n", c.name, c.summary);
        return 2;
    }
    const std::string case_name = argv[1];
    const Variant variant = std::strcmp(argv[2], "B") == 0 ? Variant::B : Variant::A;
    const double duration = std::atof(argv[3]) * 1e-3;
    const std::string prefix = argv[4];
    bool known = false;
    for (const Case& c : kCases)
        known = known || case_name == c.name;
    if (!known || duration <= 0) {
        std::fprintf(stderr, "trace_gen: unknown case %s or bad duration %s\n", case_name.c_str(), argv[3]);
        return 2;
    }

    // Run a case with the suffix -64 as its base case at 64-slot windows
    const bool window64 = case_name.size() > 3 && case_name.compare(case_name.size() - 3, 3, "-64") == 0;
    const std::string name = window64 ? case_name.substr(0, case_name.size() - 3) : case_name;

    Options options = base_options(variant, duration);
    const double event = tracking_s(variant);
    double digital_from = 0;
    if (name == "cold")
        options.branches = 2;
    if (name == "lostref-change" || name == "divergence") {
        const auto traffic_config = options.configure;
        const bool with_loss = name == "lostref-change";
        options.configure = [traffic_config, event, with_loss](analog::Config& config, int branch) {
            traffic_config(config, branch);
            config.leakage_steps = {{event + (with_loss ? 0.1e-3 : 0.0), 0, 0.0, 40.0},
                                    {event + (with_loss ? 0.1e-3 : 0.0), 1, 3.0, 0.0}};
        };
    }
    if (name == "load") {
        const auto traffic_config = options.configure;
        options.configure = [traffic_config, event](analog::Config& config, int branch) {
            traffic_config(config, branch);
            config.load_steps = {{event, 0.5}};
        };
    }
    if (name == "digital")
        digital_from = event;
    if (name == "dither0")
        options.settings.dither = 0;
    if (name == "window64")
        options.settings.window_log2 = 6;
    if (name == "window1024")
        options.settings.window_log2 = 10;
    if (name == "hold")
        options.settings.window_log2 = 6;

    if (name == "lostref-measure" || name == "lostref-ramp" || name == "lostref-track")
        options.settings.window_log2 = window64 ? 6 : 7;
    if (name == "lostref-close")
        options.settings.window_log2 = 6;

    recorder.per_slot = variant == Variant::A ? 1 : 2;
    options.observer = &recorder;
    Loop loop(options);
    const int branches = loop.branches();
    recorder.last_sums.assign(size_t(branches), WindowSums());
    recorder.last_solution.assign(size_t(branches), Solution());
    recorder.canceller.assign(size_t(branches), 0);
    recorder.after_reset.assign(size_t(branches), false);
    recorder.inject.assign(size_t(branches), name == "dpreset" ? 1 : 0);
    recorder.last_trigger.assign(size_t(branches), Trigger::None);
    recorder.close_loads.assign(size_t(branches), 0);
    recorder.files.assign(size_t(branches), nullptr);
    recorder.injected.assign(size_t(branches), Recorder::Injected());
    recorder.loop = &loop;

    // Header, and the settings that the loop's constructor wrote before the files opened
    for (int b = 0; b < branches; ++b) {
        const std::string path = prefix + "_b" + std::to_string(b) + ".trace";
        recorder.files[b] = std::fopen(path.c_str(), "w");
        if (!recorder.files[b]) {
            std::fprintf(stderr, "trace_gen: cannot write %s\n", path.c_str());
            return 1;
        }
        std::fprintf(recorder.files[b], "# Generated by tb/unit/tap_controller/trace_gen.cpp: case %s, variant %s, "
                     "%.3f ms, branch %d\n", case_name.c_str(), argv[2], duration * 1e3, b);
        TraceEvent header = recorder.event(Kind::Header, 0);
        header.variant = variant == Variant::A ? 0 : 1;
        header.branch = b;
        header.window_log2 = options.settings.window_log2;
        header.name = case_name;
        recorder.write(b, header, false);
        TraceEvent settings = recorder.event(Kind::Settings, 0);
        settings.settings = options.settings;
        recorder.write(b, settings, true);
    }

    // Scenario actions on the loop's hook, which runs before every sample
    bool digital_done = false;
    bool lost = false;
    bool restored = false;
    bool limit_raised = false;
    bool limit_written = false;
    bool window_written = false;
    bool reset_done = false;
    bool cut = false;
    int track_updates = -1;
    double lost_at = 0;
    uint64_t close_loss_slot = 0;
    const double loss_s = name == "lostref" || name == "lostref-change" ? 0.3e-3 : 30e-6;
    const uint64_t report = uint64_t(loop.sample_rate() * 1e-3);
    loop.run([&](Loop& l, uint64_t n, double time_s) {
        recorder.poll(n);
        if (recorder.inject_step(n))
            recorder.injected_slot = n / uint64_t(recorder.per_slot);
        if (n % report == 0 && n > 0)
            std::printf("trace_gen: %s %s %.0f ms, phase %s\n", case_name.c_str(), argv[2], time_s * 1e3,
                        txlc::loop::phase_name(l.branch(0).controller.status().phase));
        Branch& branch = l.branch(0);
        if ((name == "lostref" || name == "lostref-change") && !lost && time_s >= event) {
            lost = true;
            lost_at = time_s;
            branch.reference_stale = true;
        }
        if (lost && !restored && time_s >= lost_at + loss_s) {
            restored = true;
            branch.reference_stale = false;
        }

        // Cut the cold start short once the DAC holds the first measurement step, after two ramp updates, or
        // after four tracking updates
        const ControllerStatus& status = branch.controller.status();
        const bool first_step = status.phase == Phase::Measure && branch.domain.written()[0] != kIdle;
        const bool ramping = status.phase == Phase::Ramp && status.updates >= 2;
        if (track_updates < 0 && status.phase == Phase::Track)
            track_updates = status.updates;
        const bool tracking = track_updates >= 0 && !status.converged && status.updates >= track_updates + 4;
        if (!cut && ((name == "lostref-measure" && first_step) || (name == "lostref-ramp" && ramping) ||
                     (name == "lostref-track" && tracking))) {
            cut = true;
            lost = true;
            lost_at = time_s;
            branch.reference_stale = true;
        }

        // Lose the reference in the window that the detect at the baseline close's act slot judges. The close
        // acts at its last window's solve slot, which at 64-slot windows is also a detect slot.
        if (name == "lostref-close" && close_loss_slot == 0 && status.phase == Phase::Measure)
            for (const Branch::Pending& pending : branch.pending)
                if (pending.snapshot && close_loss_slot == 0) {
                    const uint64_t window = uint64_t(1) << branch.controller.settings().window_log2;
                    const uint64_t act = pending.window_start_slot + window - 1 + kSolveSlots;
                    close_loss_slot = act - kDetectSlots - window + 1 + 8;
                    std::printf("trace_gen: baseline snapshot ends at slot %llu, its close acts at slot %llu, "
                                "reference lost from slot %llu\n", (unsigned long long)(act - kSolveSlots),
                                (unsigned long long)act, (unsigned long long)close_loss_slot);
                }
        if (!cut && close_loss_slot > 0 && n / uint64_t(recorder.per_slot) >= close_loss_slot) {
            cut = true;
            lost = true;
            lost_at = time_s;
            branch.reference_stale = true;
        }
        if (!cut && name == "hold" && first_step) {
            cut = true;
            for (int b = 0; b < l.branches(); ++b) {
                TraceEvent e = recorder.event(Kind::DpReset, n);
                recorder.write(b, e, false);
            }
            l.dp_reset(0, time_s, 30e-6);
        }

        // Turn the canceller's coefficients over and scale them, as an upset would, so that its output exceeds its input
        if (digital_from > 0 && !digital_done && time_s >= digital_from && branch.canceller->active()) {
            digital_done = true;
            CSample coefficients[kTaps];
            branch.canceller->coefficients(coefficients);
            for (CSample& c : coefficients)
                c = {-8 * c.i, -8 * c.q};
            branch.canceller->load_coefficients(coefficients);
        }

        // Raise the limit during the response measurement, then lower it once the ramp has started,
        // while the target lies beyond the new reach
        if (name == "limit" && !limit_raised && branch.controller.status().phase == Phase::Measure &&
            time_s >= 0.5e-3) {
            limit_raised = true;
            Settings settings = options.settings;
            settings.step_limit = 1024;
            l.host_write(time_s, settings);
        }
        if (name == "limit" && !limit_written && branch.controller.status().phase == Phase::Ramp &&
            branch.controller.status().updates >= 2) {
            limit_written = true;
            Settings settings = options.settings;
            settings.step_limit = 128;
            l.host_write(time_s, settings);
        }

        // A window change waits for the next cold start after a reset of the datapath
        if (name == "dpreset" && !window_written && time_s >= 1.5e-3) {
            window_written = true;
            Settings settings = options.settings;
            settings.window_log2 = 7;
            l.host_write(time_s, settings);
        }
        if (name == "dpreset" && !reset_done && time_s >= 2.5e-3) {
            reset_done = true;
            for (int b = 0; b < l.branches(); ++b) {
                TraceEvent e = recorder.event(Kind::DpReset, n);
                recorder.write(b, e, false);
            }
            l.dp_reset(0, time_s, 2e-6);
        }
    });

    const uint64_t last = uint64_t(duration * loop.sample_rate());
    if (recorder.clash) {
        std::fprintf(stderr, "trace_gen: the injected window step shares slot %llu with a call of the loop, "
                     "move the reset\n", (unsigned long long)recorder.injected_slot);
        return 1;
    }
    if (name == "lostref-close" && recorder.close_loads[0] == 0) {
        std::fprintf(stderr, "trace_gen: no pre-canceller load was sent before a lost reference of its own slot, "
                     "the loss missed the baseline close\n");
        return 1;
    }
    for (const Recorder::Injected& step : recorder.injected)
        if (step.pending) {
            std::fprintf(stderr, "trace_gen: the injected window step was not made before the end\n");
            return 1;
        }
    for (int b = 0; b < branches; ++b) {
        TraceEvent end = recorder.event(Kind::End, last);
        recorder.write(b, end, false);
        std::fclose(recorder.files[b]);
        recorder.files[b] = nullptr;
        const ControllerStatus& status = loop.branch(b).controller.status();
        std::printf("trace_gen: %s %s branch %d: phase %s, %d updates, %d restores, converged %s\n", case_name.c_str(),
                    argv[2], b, txlc::loop::phase_name(status.phase), status.updates, status.restores,
                    loop.branch(b).converged_s > 0 ? "yes" : "no");
    }
    for (const auto& note : loop.events())
        std::printf("trace_gen: %8.3f ms branch %d %s\n", note.time_s * 1e3, note.branch, note.text.c_str());
    return 0;
}
