// Trace replay into the model's own controller
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <string>
#include <vector>

#include "trace.h"

using namespace txlc;
using taptrace::Event;
using taptrace::Kind;

namespace {

// Plant one difference into the recorded trace, which the replay must then report
bool plant(taptrace::Trace* trace, const std::string& fault)
{
    int seen = 0;
    for (size_t i = 0; i < trace->events.size(); ++i) {
        Event& e = trace->events[i];
        if (fault == "code" && e.kind == Kind::Window && e.actions.issue && ++seen == 20) {
            e.actions.codes[3] += 1;
            return true;
        }
        if (fault == "status" && e.kind == Kind::Detect && e.status.residual != 0 && ++seen == 50) {
            e.status.residual ^= 1;
            return true;
        }
        if (fault == "drop-readback" && e.kind == Kind::Readback) {
            trace->events.erase(trace->events.begin() + long(i));
            return true;
        }
        if (fault == "act-slot" && e.kind == Kind::ActSlot && ++seen == 30) {
            e.result_slot += 1;
            return true;
        }
        if (fault == "snapshot-window" && e.kind == Kind::SnapDone) {
            e.window_start += uint64_t(1) << trace->window_log2;
            return true;
        }
        if (fault == "early-load" && e.kind == Kind::EarlyLoad) {
            e.actions.coefficients[0].i += 1;
            return true;
        }
        if (fault == "drop-early-load" && e.kind == Kind::EarlyLoad) {
            trace->events.erase(trace->events.begin() + long(i));
            return true;
        }
    }
    return false;
}

int window_slots(const TapController& controller) { return 1 << controller.settings().window_log2; }

// A window from its detect to its step, with the fields that load_before_detect reads
struct Pending {
    uint64_t ready = 0;
    bool scheduled = false;
    uint64_t due = 0;
    WindowSums sums;
    Solution solution;
    uint64_t window_start_slot = 0;
    bool snapshot = false;
    bool snapshot_delivered = false;
    uint64_t snapshot_serial = 0;
    WindowSums snapshot_sums;
    Solution snapshot_solution;
};

}  // namespace

int main(int argc, char** argv)
{
    if (argc < 2) {
        std::fprintf(stderr, "usage: model_replay TRACE [--plant code|status|drop-readback|act-slot|snapshot-window|early-load|drop-early-load]\n");
        return 2;
    }
    const std::string path = argv[1];
    std::string fault;
    if (argc >= 4 && std::strcmp(argv[2], "--plant") == 0)
        fault = argv[3];

    taptrace::Trace trace;
    std::string error;
    if (!taptrace::read_trace(path, &trace, &error)) {
        std::printf("model_replay: FAIL %s\n", error.c_str());
        return 1;
    }
    if (!fault.empty()) {
        if (!plant(&trace, fault)) {
            std::printf("model_replay: FAIL the planted difference %s found no place in %s\n", fault.c_str(),
                        path.c_str());
            return 1;
        }
        std::printf("model_replay: planted difference %s\n", fault.c_str());
    }

    const Variant variant = trace.variant ? Variant::B : Variant::A;
    TapController controller(variant, Timeline(), Fixes(), Gradient::Correlation);
    const uint64_t per_slot = trace.variant ? 2 : 1;
    std::deque<Event> detected;
    std::deque<Pending> waiting;
    bool early_due = false;
    Actions early_load;
    uint64_t early_window = 0;
    long calls = 0;
    long checks = 0;
    auto fail = [&](const Event& e, const std::string& what) {
        std::printf("model_replay: FAIL %s slot %llu (%s, sample %llu): %s\n", path.c_str(),
                    (unsigned long long)e.slot, taptrace::kind_name(e.kind), (unsigned long long)e.sample,
                    what.c_str());
        std::printf("model_replay: FAIL after %ld calls and %ld checks\n", calls, checks);
        std::exit(1);
    };
    auto same_sums = [](const WindowSums& a, const WindowSums& b) {
        for (int k = 0; k < kLags; ++k)
            if (a.cross[k].i != b.cross[k].i || a.cross[k].q != b.cross[k].q || a.autocorr[k].i != b.autocorr[k].i ||
                a.autocorr[k].q != b.autocorr[k].q || a.autocorr_odd[k].i != b.autocorr_odd[k].i ||
                a.autocorr_odd[k].q != b.autocorr_odd[k].q)
                return false;
        return a.received_power == b.received_power && a.reference_power == b.reference_power &&
               a.output_power == b.output_power && a.reference_stale == b.reference_stale &&
               a.reference_lost == b.reference_lost && a.precancelled == b.precancelled;
    };
    auto check = [&](const Event& e, const Actions* actions) {
        ++checks;
        if (actions && e.has_actions) {
            const std::string difference = taptrace::compare_actions(e.actions, *actions);
            if (!difference.empty())
                fail(e, "actions differ: " + difference + " (recorded " + taptrace::describe_actions(e.actions) +
                            ", replayed " + taptrace::describe_actions(*actions) + ")");
        }
        const std::string status = taptrace::compare_status(e.status, taptrace::status_of(controller.status()));
        if (!status.empty())
            fail(e, "status differs: " + status);
    };

    uint64_t last_slot = 0;
    bool in_reset = false;
    bool snapshot_started = false;
    uint64_t snapshot_first = 0;
    for (size_t index = 0; index < trace.events.size(); ++index) {
        const Event& e = trace.events[index];
        if (early_due && e.kind != Kind::EarlyLoad)
            fail(e, "the step acting in this slot sent a canceller load before the trigger, and no early load is "
                    "recorded");
        // The loop starts a wanted snapshot at the end of the first slot in which it is due, unless it is in reset
        if (e.slot > last_slot && !in_reset && e.kind != Kind::SnapStart && e.kind != Kind::DpReset &&
            e.kind != Kind::End && controller.snapshot_due(e.slot - 1))
            fail(e, "the controller wanted a snapshot at slot " + std::to_string(e.slot - 1) + " that never started");
        switch (e.kind) {
        case Kind::Header:
        case Kind::Canceller:
        case Kind::End:
            break;
        case Kind::DpReset:
            detected.clear();
            waiting.clear();
            in_reset = true;
            snapshot_started = false;
            break;
        case Kind::Reset:
            in_reset = false;
            controller.reset();
            ++calls;
            check(e, nullptr);
            break;
        case Kind::Settings:
            controller.write_settings(e.settings);
            ++calls;
            check(e, nullptr);
            break;
        case Kind::Detect: {
            // The estimator's words at the detect slot are the ones that the window step uses later
            const uint64_t end = e.window_start + uint64_t(window_slots(controller)) - 1;
            if (e.slot != end + kDetectSlots && controller.status().phase != Phase::Load)
                fail(e, "detect slot is not 64 slots after the window's last slot " + std::to_string(end));
            const TapController before = controller;
            const Actions actions = controller.on_detect(e.sums, e.solution, e.active);
            ++calls;
            check(e, &actions);

            // Form the load of a step acting in this slot from the state before a trigger, with the snapshots
            // that the loop hands over after the detect
            if (actions.trigger != Trigger::None && !waiting.empty()) {
                std::vector<Pending> slot_pending{waiting.front()};
                for (size_t next = index + 1; next < trace.events.size() && trace.events[next].sample == e.sample;
                     ++next) {
                    const Event& result = trace.events[next];
                    if (result.kind != Kind::SnapDone)
                        continue;
                    Pending snapshot;
                    snapshot.ready = e.sample;
                    snapshot.window_start_slot = result.window_start;
                    snapshot.snapshot = true;
                    snapshot.snapshot_sums = result.sums;
                    snapshot.snapshot_solution = result.solution;
                    slot_pending.push_back(snapshot);
                }
                early_due = load_before_detect(before, slot_pending, 0, e.sample, e.slot, &early_load);
                early_window = waiting.front().window_start_slot;
                ++checks;
            }

            Pending window;
            window.ready = e.sample - uint64_t(kDetectSlots) * per_slot + uint64_t(kSolveSlots) * per_slot;
            window.sums = e.sums;
            window.solution = e.solution;
            window.window_start_slot = e.window_start;
            detected.push_back(e);
            waiting.push_back(window);
            break;
        }
        case Kind::EarlyLoad:
            if (!early_due)
                fail(e, "early load recorded, but the state before the detect gives none");
            early_due = false;
            ++checks;
            if (!e.has_actions)
                fail(e, "early load without its actions");
            if (e.window_start != early_window)
                fail(e, "early load of the window at slot " + std::to_string(e.window_start) +
                            ", the oldest waiting window starts at slot " + std::to_string(early_window));
            {
                const std::string difference = taptrace::compare_actions(e.actions, early_load);
                if (!difference.empty())
                    fail(e, "early load differs: " + difference);
            }
            break;
        case Kind::ActSlot: {
            const uint64_t act = controller.act_slot(e.sums, e.solution, e.window_start, e.slot);
            ++calls;
            ++checks;
            if (act != e.result_slot)
                fail(e, "act slot is " + std::to_string(act) + ", recorded " + std::to_string(e.result_slot));
            if (waiting.empty() || waiting.front().window_start_slot != e.window_start)
                fail(e, "act slot of a window that is not the oldest waiting one");
            waiting.front().scheduled = true;
            waiting.front().due = e.sample + (act - e.slot) * per_slot;
            break;
        }
        case Kind::Window: {
            if (detected.empty())
                fail(e, "window step without a detect of its window");
            const Event& detect = detected.front();
            if (!same_sums(detect.sums, e.sums))
                fail(e, "window sums differ from those of its detect at slot " + std::to_string(detect.slot));
            detected.pop_front();
            waiting.pop_front();
            const Actions actions = controller.on_window(e.sums, e.solution, e.window_start, e.result_slot);
            ++calls;
            check(e, &actions);
            break;
        }
        case Kind::Readback:
            controller.on_readback(e.codes, e.settings);
            ++calls;
            check(e, nullptr);
            break;
        case Kind::RestoreDone:
            controller.on_restore_done(e.codes);
            ++calls;
            check(e, nullptr);
            break;
        case Kind::LimitAck:
            controller.on_step_limit_ack(e.value);
            ++calls;
            check(e, nullptr);
            break;
        case Kind::SnapStart:
            if (!controller.snapshot_due(e.slot))
                fail(e, "snapshot started while the controller does not want one");
            ++checks;
            if (e.value != controller.settings().window_log2)
                fail(e, "recorded window_log2 " + std::to_string(e.value) + ", the controller has " +
                            std::to_string(controller.settings().window_log2));
            snapshot_started = true;
            snapshot_first = taptrace::snapshot_first_slot(e.slot, e.value);
            controller.on_snapshot_start(e.slot);
            ++calls;
            check(e, nullptr);
            break;
        case Kind::SnapDone: {
            // The result belongs to the last snapshot start, and its windows begin at that start's first window
            const int log2 = controller.settings().window_log2;
            const int samples = (trace.variant ? 2 : 1) << log2;
            const uint64_t members = uint64_t(std::max(1, kSnapshotSamples / samples));
            const uint64_t first = e.window_start - (members - 1) * (uint64_t(1) << log2);
            ++checks;
            if (!snapshot_started || first != snapshot_first)
                fail(e, "snapshot of windows from slot " + std::to_string(first) + ", its start gives " +
                            (snapshot_started ? std::to_string(snapshot_first) : std::string("none")));
            controller.on_snapshot(e.sums, e.solution, e.window_start);
            ++calls;
            check(e, nullptr);
            break;
        }
        }
        last_slot = e.slot;
    }
    std::printf("model_replay: PASS %s, %ld calls, %ld checks, %zu windows left in flight\n", path.c_str(), calls,
                checks, detected.size());
    return 0;
}
