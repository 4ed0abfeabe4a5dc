// Closed-loop sources of the top-level testbench
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <type_traits>
#include <utility>
#include <vector>

#include "txlc/adapt.h"
#include "txlc/analog.h"
#include "txlc/datapath.h"

using txlc::Actions;
using txlc::CSample;
using txlc::Solution;
using txlc::Variant;
using txlc::WindowSums;
namespace analog = txlc::analog;

namespace {

constexpr int kRing = 1 << 17;
constexpr double kIntervalSeconds = 250e-6;

// The ASIC samples a word this long before it launches it on the link, longer than the link
// model plans ahead, so every LDAC that can reach a sample is known when the sample is made.
constexpr double kAdcToLaunchPs = 8.0 * 1.0e6 / 61.44;

struct Side {
    explicit Side(const analog::Config& config)
        : path(config), dac(config.dac_settle_s), reference(kRing), received(kRing), leakage(kRing), residual(kRing)
    {
    }

    analog::AnalogPath path;
    analog::OctalDac dac;
    std::vector<CSample> reference;
    std::vector<CSample> received;
    std::vector<analog::Complex> leakage;
    std::vector<analog::Complex> residual;

    // LDAC events not yet applied, as analog time and codes
    std::deque<std::pair<double, std::array<uint16_t, analog::kDacChannels>>> pending;

    // Sample ranges whose reference goes out scaled, as first and last index and amplitude gain
    struct ReferenceDrop {
        uint64_t first;
        uint64_t last;
        double gain;
    };
    std::vector<ReferenceDrop> drops;

    void step()
    {
        const uint64_t n = path.index();
        const double now = path.time();
        while (!pending.empty() && pending.front().first <= now) {
            dac.ldac(pending.front().first, pending.front().second);
            pending.pop_front();
        }
        const analog::Sample sample = path.step(dac);
        CSample sent = sample.reference;
        for (const ReferenceDrop& drop : drops)
            if (n >= drop.first && n <= drop.last)
                sent = CSample{int32_t(std::lround(sent.i * drop.gain)), int32_t(std::lround(sent.q * drop.gain))};
        reference[n % kRing] = sent;
        received[n % kRing] = sample.received;
        leakage[n % kRing] = sample.leakage;
        residual[n % kRing] = sample.residual;
    }
};

struct Interval {
    double leakage = 0;
    double residual = 0;
    double output = 0;
    int samples = 0;
};

using Codes = std::array<uint16_t, analog::kDacChannels>;

// An update that the model expects at the DAC pins: one issued code set, or a restore ramp
struct Expectation {
    Codes target{};
    int limit = 256;
    bool restore = false;
    int64_t slot = 0;     // model slot of the issue or the trigger
};

struct Branch {
    analog::Config config;
    std::unique_ptr<Side> pins;
    std::unique_ptr<Side> model;
    Codes written{};
    std::deque<Expectation> expected;
    int ldacs = 0;
    std::vector<Interval> intervals;
};


// Cycle of dp_clk, counted from the SYSREF epoch, in which the canceller takes the received
// sample of slot s: the shell releases slot s at local cycle 2s + RELEASE_OFFSET (30), and the
// sample leaves the shell READ_PIPELINE (5) cycles later.
constexpr int64_t kReceivedDelay = 35;

int64_t slot_cycle(int64_t slot)
{
    return 2 * slot + kReceivedDelay;
}

// A handshake that the RTL made at the restore domain's dp_clk ports
enum class PortEvent { Return, RestoreDone, UpdateDone, StepLimitAck };

struct RtlEvent {
    PortEvent kind;
    int64_t cycle;
    Codes codes{};
    txlc::Settings settings{};
    int limit = 0;
    bool dropped = false;
};

// A transfer that the model's controller asks of the restore domain, for the stand-in
enum class RequestKind { Good = 1, Update = 2, Return = 3, Restore = 4 };

struct Request {
    RequestKind kind;
    int64_t slot;
    Codes codes{};
    int limit = 0;
};

struct Issue {
    int64_t at = 0;       // model slot, or RTL cycle
    Codes codes{};
    int limit = 0;
    int64_t act = -1;     // act slot of the RTL step that issued the codes, -1 for the stand-in
};

// An RTL step's actions leave the sequencer after its own path, which differs from step to step,
// so an issue may reach the port up to 48 slots after the start of its act slot.
constexpr int64_t kIssueLagCycles = 96;

// The sequencer's slot count equals the model's modulo the multiframe count's range
constexpr int64_t kSlotRange = int64_t(1) << 25;

// One branch of the bit-exact controller model, run in lockstep with the RTL's slots
struct Controller {
    explicit Controller(Variant variant)
        : estimator(variant), controller(variant, txlc::Timeline(), txlc::Fixes(), txlc::Gradient::Correlation)
    {
    }

    struct Pending {
        uint64_t detect = 0;
        bool detected = false;
        uint64_t ready = 0;
        WindowSums sums;
        Solution solution;
        uint64_t window_start_slot = 0;
        bool scheduled = false;
        uint64_t due = 0;
        bool snapshot = false;
        bool snapshot_delivered = false;
        uint64_t snapshot_serial = 0;
        WindowSums snapshot_sums;
        Solution snapshot_solution;
    };

    bool running = false;
    txlc::Estimator estimator;
    txlc::TapController controller;
    std::vector<Pending> pending;
    bool estimator_armed = true;
    std::array<int, 2> stale_run{};
    bool load_pending = false;
    bool bypass_pending = false;
    bool trigger_command = false;
    uint64_t trigger_slot = 0;
    bool load_adapt = true;
    bool estimator_on_output = false;
    txlc::CoefficientSet load{};
    Codes good{};
    int limit_carried = 256;
    int limit_acked = 256;
    int issues = 0;
    int loads = 0;
    int triggers = 0;
    bool converged_noted = false;
    std::deque<RtlEvent> events;
    std::deque<Issue> model_issues;
    std::deque<Issue> rtl_issues;
    std::deque<int> rtl_limits;
    std::deque<Request> requests;
    int64_t standin_start = -1;
};

struct Bench {
    Variant variant = Variant::A;
    int per_slot = 1;
    double sample_rate = 61.44e6;
    bool started = false;
    int64_t first_slot = 0;
    double adc_zero_ps = 0;
    std::vector<Branch> branches;
    std::deque<std::string> messages;
    std::string message;
    int errors = 0;

    // Lockstep model of the datapath and the tap controllers
    std::unique_ptr<txlc::Datapath> datapath;
    uint32_t slot = 0;
    std::vector<std::unique_ptr<Controller>> controllers;
    txlc::Settings host;
    bool issue_offset_known = false;
    int64_t issue_offset = 0;
    int64_t issue_lag_min = -1;
    int64_t issue_lag_max = -1;
    int64_t event_latency = 0;

    // With the stand-in, the model's requests drive the restore domain's ports in place of a
    // tap controller
    bool standin = false;
    std::vector<std::string> notes;

    // Sees every set of actions of the model's controllers, for the model-only check
    std::function<void(int, const Actions&, uint64_t)> action_hook;
};

Bench bench;

void error(const std::string& text)
{
    bench.messages.push_back(text);
    bench.errors++;
}

// Branch and analog sample index of a link's word c
bool locate(int link, int64_t c, int* branch, int64_t* n)
{
    if (!bench.started || link < 0 || link > 1)
        return false;
    const int64_t k = c - bench.first_slot;
    if (k < 0)
        return false;
    if (bench.variant == Variant::A) {
        *branch = link;
        *n = k;
    } else {
        *branch = 0;
        *n = 2 * k + link;
    }
    return true;
}

double analog_time(double t_ps)
{
    return (t_ps - bench.adc_zero_ps) * 1.0e-12;
}

int word_of(CSample sample, int64_t c)
{
    return int(txlc::link_word(sample, c % txlc::kMultiframeWords == 0));
}

std::array<uint16_t, analog::kDacChannels> codes_of(const int* codes)
{
    std::array<uint16_t, analog::kDacChannels> result{};
    for (int j = 0; j < analog::kDacChannels; ++j)
        result[j] = uint16_t(codes[j]);
    return result;
}

// Codes that a DAC master writes for a target, each change clamped to the limit
std::array<uint16_t, analog::kDacChannels> clamp_codes(const std::array<uint16_t, analog::kDacChannels>& target,
                                                       const std::array<uint16_t, analog::kDacChannels>& written,
                                                       int limit)
{
    std::array<uint16_t, analog::kDacChannels> result = written;
    for (int j = 0; j < analog::kDacChannels; ++j)
        result[j] = uint16_t(int(written[j]) + std::clamp(int(target[j]) - int(written[j]), -limit, limit));
    return result;
}

std::string codes_text(const std::array<uint16_t, analog::kDacChannels>& codes)
{
    char text[8 * 5 + 1];
    for (int j = 0; j < analog::kDacChannels; ++j)
        std::snprintf(text + 5 * j, 6, "%04x ", codes[j]);
    text[8 * 5 - 1] = 0;
    return text;
}


// The estimator's snapshots and their handshakes with the controller, when the model has them
template <typename T, typename = void>
struct HasSnapshots : std::false_type {
};

template <typename T>
struct HasSnapshots<T, std::void_t<decltype(std::declval<const T&>().snapshot_due(uint64_t(0)))>> : std::true_type {
};

template <typename Unit>
void take_snapshot_sums(Unit& unit, typename Unit::Pending& pending)
{
    if constexpr (HasSnapshots<decltype(unit.controller)>::value) {
        if (unit.estimator.snapshot_done()) {
            pending.snapshot = true;
            pending.snapshot_serial = unit.estimator.snapshot_serial();
            pending.snapshot_sums = unit.estimator.snapshot();
            pending.snapshot_solution = txlc::solve_window(pending.snapshot_sums, unit.estimator.snapshot_samples());
        }
    }
}

// Hand over each snapshot at its last window's solve slot, unless a later start cancelled it
template <typename Unit>
void deliver_snapshots(Unit& unit, uint64_t n)
{
    if constexpr (HasSnapshots<decltype(unit.controller)>::value) {
        for (auto& pending : unit.pending) {
            if (!pending.snapshot || pending.snapshot_delivered || pending.ready > n)
                continue;
            pending.snapshot_delivered = true;
            if (pending.snapshot_serial != unit.estimator.snapshot_serial())
                continue;
            unit.controller.on_snapshot(pending.snapshot_sums, pending.snapshot_solution, pending.window_start_slot);
        }
    }
}

// Start a snapshot that the controller asked for once its codes have settled
template <typename Unit>
void start_snapshot(Unit& unit, uint64_t slot)
{
    if constexpr (HasSnapshots<decltype(unit.controller)>::value) {
        if (unit.controller.snapshot_due(slot)) {
            unit.controller.on_snapshot_start(slot);
            unit.estimator.start_snapshot();
        }
    }
}

void note(const std::string& text)
{
    bench.notes.push_back(text);
}

std::string branch_text(int b)
{
    return "branch " + std::to_string(b) + ": ";
}

// Pair the model's and the RTL's issued code sets in order
void match_issues(int b)
{
    Controller& unit = *bench.controllers[b];
    while (!unit.model_issues.empty() && !unit.rtl_issues.empty()) {
        const Issue model = unit.model_issues.front();
        const Issue rtl = unit.rtl_issues.front();
        unit.model_issues.pop_front();
        unit.rtl_issues.pop_front();
        if (model.codes != rtl.codes || model.limit != rtl.limit)
            error(branch_text(b) + "issued codes " + codes_text(rtl.codes) + " limit " + std::to_string(rtl.limit) +
                  ", the model issued " + codes_text(model.codes) + " limit " + std::to_string(model.limit));
        const int64_t offset = rtl.at - slot_cycle(model.at);
        if (rtl.act >= 0) {
            if ((rtl.act - model.at) % kSlotRange != 0)
                error(branch_text(b) + "codes issued at dp_clk cycle " + std::to_string(rtl.at) + " by a step at slot " +
                      std::to_string(rtl.act % kSlotRange) + ", the model acted at slot " + std::to_string(model.at));
            if (offset < 0 || offset > kIssueLagCycles)
                error(branch_text(b) + "issue at dp_clk cycle " + std::to_string(rtl.at) + " is " +
                      std::to_string(offset) + " cycles after the start of act slot " + std::to_string(model.at) +
                      ", 0 to " + std::to_string(kIssueLagCycles) + " allowed");
            if (bench.issue_lag_max < 0 || offset > bench.issue_lag_max || offset < bench.issue_lag_min) {
                note(branch_text(b) + "issue at dp_clk cycle " + std::to_string(rtl.at) + " for act slot " +
                     std::to_string(model.at) + ", " + std::to_string(offset) + " cycles after its start, " +
                     (bench.issue_lag_max < 0 ? "the first" : offset < bench.issue_lag_min ? "the earliest so far"
                                                                                           : "the latest so far"));
                if (bench.issue_lag_max < 0)
                    bench.issue_lag_min = offset;
                bench.issue_lag_max = std::max(bench.issue_lag_max, offset);
                bench.issue_lag_min = std::min(bench.issue_lag_min, offset);
            }
        } else if (!bench.issue_offset_known) {
            bench.issue_offset_known = true;
            bench.issue_offset = offset;
            note(branch_text(b) + "first issue at dp_clk cycle " + std::to_string(rtl.at) + ", model slot " +
                 std::to_string(model.at) + ", offset " + std::to_string(offset) + " cycles held from here");
        } else if (offset != bench.issue_offset) {
            error(branch_text(b) + "issue at dp_clk cycle " + std::to_string(rtl.at) + " for model slot " +
                  std::to_string(model.at) + " is " + std::to_string(offset - bench.issue_offset) +
                  " cycles off the first issue's timing");
        }
    }
}

const char* trigger_text(txlc::Trigger trigger)
{
    switch (trigger) {
    case txlc::Trigger::None: return "no trigger";
    case txlc::Trigger::Divergence: return "divergence";
    case txlc::Trigger::DigitalDivergence: return "digital divergence";
    case txlc::Trigger::LostReference: return "lost reference";
    case txlc::Trigger::Stalled: return "stalled history";
    }
    return "unknown trigger";
}

txlc::Canceller& canceller_of(int b)
{
    return bench.datapath->canceller(bench.variant == Variant::A ? b : 0);
}

void apply_actions(int b, Controller& unit, const Actions& actions, uint64_t n, uint64_t command_slot)
{
    const uint64_t slot = n / bench.per_slot;
    Branch& branch = bench.branches[b];
    if (actions.last_good) {
        unit.good = actions.good_codes;
        if (bench.standin)
            unit.requests.push_back({RequestKind::Good, int64_t(slot), actions.good_codes, 0});
    }
    if (actions.step_limit)
        unit.limit_carried = actions.step_limit_value;
    if (actions.issue && bench.standin)
        unit.requests.push_back({RequestKind::Update, int64_t(slot), actions.codes, unit.limit_carried});
    if (actions.request_readback && bench.standin)
        unit.requests.push_back({RequestKind::Return, int64_t(slot), Codes{}, 0});
    if (actions.trigger != txlc::Trigger::None && bench.standin)
        unit.requests.push_back(
            {RequestKind::Restore, int64_t(slot), Codes{}, actions.trigger == txlc::Trigger::LostReference ? 0 : 1});
    if (actions.issue) {
        unit.model_issues.push_back({int64_t(slot), actions.codes, unit.limit_carried});
        branch.expected.push_back({actions.codes, unit.limit_carried, false, int64_t(slot)});
        unit.issues++;
        match_issues(b);
    }
    if (actions.converged && !unit.converged_noted) {
        unit.converged_noted = true;
        note(branch_text(b) + "analog stage reports convergence at slot " + std::to_string(slot));
    }
    if (actions.load_canceller || actions.precancel) {
        unit.load_pending = true;
        unit.load_adapt = !actions.precancel;
        unit.load = actions.coefficients;
    }
    if (actions.bypass) {
        unit.bypass_pending = true;
        unit.load_pending = false;
    }
    if (actions.trigger != txlc::Trigger::None) {
        unit.trigger_command = true;
        unit.trigger_slot = command_slot;
        branch.expected.push_back({unit.good, unit.limit_carried, true, int64_t(slot)});
        unit.triggers++;
        note(branch_text(b) + trigger_text(actions.trigger) + " at slot " + std::to_string(slot) +
             ", bypass command at slot " + std::to_string(command_slot) + ", restore requested");
    }
    if (bench.action_hook)
        bench.action_hook(b, actions, n);
}

// Hand the RTL's handshakes to the model in the slot in which the controller sees them
void deliver_events(int b, Controller& unit, uint64_t slot)
{
    Branch& branch = bench.branches[b];
    while (!unit.events.empty() && unit.events.front().cycle + bench.event_latency <= slot_cycle(int64_t(slot))) {
        const RtlEvent event = unit.events.front();
        unit.events.pop_front();
        switch (event.kind) {
        case PortEvent::Return:
            if (event.codes != branch.written)
                error(branch_text(b) + "returned codes " + codes_text(event.codes) + ", the DAC holds " +
                      codes_text(branch.written));
            note(branch_text(b) + "returned codes " + codes_text(event.codes) + " at cycle " +
                 std::to_string(event.cycle) + " to slot " + std::to_string(slot) + ", step limit " +
                 std::to_string(event.settings.step_limit) + ", window 2^" + std::to_string(event.settings.window_log2) +
                 ", margins " + std::to_string(event.settings.good_margin) + " " +
                 std::to_string(event.settings.divergence_margin) + " " + std::to_string(event.settings.digital_margin) +
                 ", floor " + std::to_string(event.settings.reference_floor) + ", dither " +
                 std::to_string(event.settings.dither));
            unit.limit_carried = event.settings.step_limit;
            unit.limit_acked = event.settings.step_limit;
            unit.controller.on_readback(event.codes, event.settings);
            break;
        case PortEvent::RestoreDone:
            note(branch_text(b) + "restore done at cycle " + std::to_string(event.cycle) + " to slot " +
                 std::to_string(slot));
            unit.controller.on_restore_done(branch.written);
            break;
        case PortEvent::StepLimitAck:
            unit.limit_acked = event.limit;
            unit.controller.on_step_limit_ack(event.limit);
            break;
        case PortEvent::UpdateDone: {
            const int limit = unit.rtl_limits.empty() ? unit.limit_acked : unit.rtl_limits.front();
            if (!unit.rtl_limits.empty())
                unit.rtl_limits.pop_front();
            if (!event.dropped && limit != unit.limit_acked) {
                unit.limit_acked = limit;
                unit.controller.on_step_limit_ack(limit);
            }
            break;
        }
        }
    }
}

// Bypass or load the canceller after the last sample of a slot
void apply_commands(Controller& unit, txlc::Canceller& canceller, uint64_t slot)
{
    if (unit.bypass_pending) {
        canceller.set_active(false);
        unit.estimator_on_output = false;
        unit.bypass_pending = false;
    }
    if (!unit.load_pending || slot % txlc::kMultiframeWords != 0)
        return;
    CSample load[txlc::kTaps];
    for (int k = 0; k < txlc::kTaps; ++k)
        load[k] = unit.load[k];
    canceller.load_coefficients(load);
    canceller.set_active(true);
    canceller.set_adapt(unit.load_adapt);
    unit.load_pending = false;
    unit.estimator_on_output = !unit.load_adapt;
    unit.loads++;
}

// One sample of a branch's estimator and controller, in the order of the closed-loop model
void controller_sample(int b, uint64_t n, CSample x, bool x_stale, CSample d, bool d_stale, bool reference_stale,
                       CSample o)
{
    Controller& unit = *bench.controllers[b];
    if (!unit.running)
        return;
    const int per_slot = bench.per_slot;
    const uint64_t slot = n / per_slot;
    txlc::Canceller& canceller = canceller_of(b);

    if (n % per_slot == 0)
        deliver_events(b, unit, slot);

    // Count each reference group's run of stale words
    const int group = per_slot == 1 ? 0 : int(n % 2);
    unit.stale_run[group] = reference_stale ? unit.stale_run[group] + 1 : 0;
    const bool reference_lost = unit.stale_run[0] >= txlc::kStaleRunLost || unit.stale_run[1] >= txlc::kStaleRunLost;
    const bool active = canceller.active();

    // Estimator windows aligned to the slot count
    const int window_slots = 1 << unit.controller.settings().window_log2;
    if (!unit.estimator_armed && n % per_slot == 0 && slot % window_slots == 0) {
        unit.estimator_armed = true;
        unit.estimator.set_window_log2(unit.controller.settings().window_log2);
    }
    if (unit.estimator_armed &&
        unit.estimator.step(x, x_stale, d, d_stale, o, unit.estimator_on_output, reference_lost)) {
        Controller::Pending pending;
        pending.detect = n + uint64_t(txlc::kDetectSlots) * per_slot;
        pending.ready = n + uint64_t(txlc::kSolveSlots) * per_slot;
        pending.sums = unit.estimator.sums();
        pending.solution = txlc::solve_window(pending.sums, unit.estimator.window_samples());
        pending.window_start_slot = (n + 1 - unit.estimator.window_samples()) / per_slot;
        take_snapshot_sums(unit, pending);
        unit.pending.push_back(pending);
    }

    // Apply the canceller commands of earlier slots after the last sample of a slot, as Loop does
    if (n % per_slot == uint64_t(per_slot - 1)) {
        apply_commands(unit, canceller, slot);
        if (unit.trigger_command && slot >= unit.trigger_slot) {
            unit.trigger_command = false;
            unit.bypass_pending = true;
            unit.load_pending = false;
        }
    }

    for (Controller::Pending& pending : unit.pending) {
        if (pending.detected || pending.detect > n)
            continue;
        pending.detected = true;
        const txlc::TapController before = unit.controller;
        const Actions actions = unit.controller.on_detect(pending.sums, pending.solution, active);

        // Keep the load that a step of this slot sent before the trigger was decided, as Loop does
        Actions load;
        if (actions.trigger != txlc::Trigger::None &&
            txlc::load_before_detect(before, unit.pending, unit.estimator.snapshot_serial(), n, slot, &load)) {
            apply_actions(b, unit, load, n, slot);
            note(branch_text(b) + "step load at slot " + std::to_string(slot) + " sent before the trigger");
        }
        apply_actions(b, unit, actions, n, slot + uint64_t(txlc::kTriggerCommandSlots));
    }
    deliver_snapshots(unit, n);
    while (!unit.pending.empty() && unit.pending.front().ready <= n) {
        Controller::Pending& front = unit.pending.front();
        if (!front.scheduled) {
            front.scheduled = true;
            const uint64_t act = unit.controller.act_slot(front.sums, front.solution, front.window_start_slot, slot);
            front.due = n + (act - slot) * uint64_t(per_slot);
        }
        if (n < front.due)
            break;
        const Controller::Pending pending = front;
        unit.pending.erase(unit.pending.begin());
        apply_actions(b, unit,
                      unit.controller.on_window(pending.sums, pending.solution, pending.window_start_slot, slot), n,
                      slot + uint64_t(txlc::kHeldCommandSlots));
    }

    start_snapshot(unit, slot);
}

void start_controller(int b)
{
    Controller& unit = *bench.controllers[b];
    unit.running = true;
    unit.controller.reset();
    unit.controller.write_settings(bench.host);
    unit.estimator.reset();
    unit.estimator_armed = false;
    unit.load_pending = false;
    unit.bypass_pending = false;
    unit.trigger_command = false;
    unit.estimator_on_output = false;
    unit.stale_run = {};
    unit.good.fill(analog::kIdleCode);
    unit.pending.clear();
    note(branch_text(b) + "tap controller started at slot " + std::to_string(bench.slot));
}

}  // namespace

extern "C" {

// Configure the analog paths of one run: drifting leakage and uplink bursts, a load change when asked
int txlc_cl_open(int variant, int seed, int duration_us, int load_step_us)
{
    if (variant != 0 && variant != 1)
        return -1;
    bench = Bench();
    bench.variant = variant == 0 ? Variant::A : Variant::B;
    bench.per_slot = variant == 0 ? 1 : 2;
    bench.sample_rate = variant == 0 ? 61.44e6 : 122.88e6;
    const double duration_s = std::max(duration_us, 1000) * 1e-6;
    const int count = variant == 0 ? 2 : 1;
    bench.branches.resize(count);
    for (int b = 0; b < count; ++b) {
        Branch& branch = bench.branches[b];
        branch.config = analog::default_config(bench.variant, uint64_t(seed) * 7919 + b);
        branch.config.uplink_dbfs = -58;
        branch.config.uplink_burst_db = 20;
        branch.config.uplink_bursts =
            analog::burst_schedule(0.5e-3, duration_s, 0.5e-3, 3e-3, 1e-3, 4e-3, uint64_t(101 + b));
        if (load_step_us > 0)
            branch.config.load_steps.push_back({load_step_us * 1e-6, 0.5});
        branch.pins = std::make_unique<Side>(branch.config);
        branch.model = std::make_unique<Side>(branch.config);
        branch.written.fill(analog::kIdleCode);
    }
    return 0;
}

// Raise every leakage path of every branch by gain_db at an analog time, before the first sample
// Both copies are built again from the changed configuration, so the step reaches them alike.
int txlc_cl_leakage_step(int at_us, double gain_db)
{
    if (bench.branches.empty() || bench.started || at_us <= 0)
        return -1;
    for (Branch& branch : bench.branches) {
        for (size_t p = 0; p < branch.config.paths.size(); ++p)
            branch.config.leakage_steps.push_back({at_us * 1e-6, int(p), gain_db, 0.0});
        branch.pins = std::make_unique<Side>(branch.config);
        branch.model = std::make_unique<Side>(branch.config);
    }
    return 0;
}

// Set the transmit power of every branch to power_db from an analog time on, before the first sample
int txlc_cl_power_step(int at_us, double power_db)
{
    if (bench.branches.empty() || bench.started || at_us <= 0)
        return -1;
    for (Branch& branch : bench.branches) {
        branch.config.power_steps.push_back({at_us * 1e-6, power_db});
        branch.pins = std::make_unique<Side>(branch.config);
        branch.model = std::make_unique<Side>(branch.config);
    }
    return 0;
}

// Scale the reference of a branch's slots first to last by gain_db, the received stream unchanged
// Refused once the first of those samples has been made.
int txlc_cl_reference_drop(int branch, long long first, long long last, double gain_db)
{
    if (!bench.started || branch < 0 || branch >= int(bench.branches.size()) || last < first ||
        first < bench.first_slot)
        return -1;
    const uint64_t from = uint64_t(first - bench.first_slot) * bench.per_slot;
    const uint64_t to = uint64_t(last - bench.first_slot) * bench.per_slot + bench.per_slot - 1;
    Branch& branch_paths = bench.branches[branch];
    if (branch_paths.pins->path.index() > from || branch_paths.model->path.index() > from)
        return -1;
    const double gain = std::pow(10.0, gain_db / 20.0);
    branch_paths.pins->drops.push_back({from, to, gain});
    branch_paths.model->drops.push_back({from, to, gain});
    return 0;
}

// Words of slot c on one link as the pins carry them, made on the first call for each slot
int txlc_cl_send(int link, long long c, double launch_ps, int* reference_word, int* received_word)
{
    if (bench.branches.empty())
        return -1;
    if (!bench.started) {
        bench.started = true;
        bench.first_slot = c;
        bench.adc_zero_ps = launch_ps - kAdcToLaunchPs;
    }
    int b = 0;
    int64_t n = 0;
    if (!locate(link, c, &b, &n)) {
        *reference_word = word_of(CSample{0, 0}, c);
        *received_word = word_of(CSample{1, 0}, c);
        return 0;
    }
    Side& side = *bench.branches[b].pins;
    while (side.path.index() <= uint64_t(n))
        side.step();
    if (side.path.index() > uint64_t(n) + kRing / 2) {
        error("slot " + std::to_string(c) + " requested after it left the sample ring");
        return -1;
    }
    *reference_word = word_of(side.reference[n % kRing], c);
    *received_word = word_of(side.received[n % kRing], c);
    return 0;
}

// Word of slot c as it was sent, or 0 when it was never made
int txlc_cl_sent(int link, int group, long long c)
{
    int b = 0;
    int64_t n = 0;
    if (!locate(link, c, &b, &n))
        return 0;
    const Side& side = *bench.branches[b].pins;
    if (uint64_t(n) >= side.path.index() || uint64_t(n) + kRing <= side.path.index())
        return 0;
    return word_of(group == 0 ? side.reference[n % kRing] : side.received[n % kRing], c);
}

// Word of slot c from the model's own analog path, which follows the codes that the model expects
int txlc_cl_model_word(int link, int group, long long c)
{
    int b = 0;
    int64_t n = 0;
    if (!locate(link, c, &b, &n))
        return word_of(CSample{group == 0 ? 0 : 1, 0}, c);
    Side& pins = *bench.branches[b].pins;
    Side& side = *bench.branches[b].model;
    if (uint64_t(n) >= pins.path.index()) {
        error("the model asked for slot " + std::to_string(c) + " before the pins carried it");
        return 0;
    }
    while (side.path.index() <= uint64_t(n))
        side.step();
    return word_of(group == 0 ? side.reference[n % kRing] : side.received[n % kRing], c);
}

// Codes of one LDAC at the pins, matched with the model's next expected update
// The pin side applies the codes decoded at the pins, and the model side the codes that the
// model expects, so a wrong code at the pins also shows in the cleaned output.
int txlc_cl_ldac(int dac, double t_ps, const int* codes)
{
    if (dac < 0 || dac > 1 || bench.branches.empty())
        return -1;
    const double t = analog_time(t_ps);
    if (dac >= int(bench.branches.size())) {
        error("LDAC on DAC 1, which has no branch in B");
        return 1;
    }
    Branch& branch = bench.branches[dac];
    Side& pins = *branch.pins;
    int result = 0;
    if (pins.path.index() > 0 && double(pins.path.index() - 1) / bench.sample_rate >= t) {
        error("LDAC at " + std::to_string(t * 1e6) + " us of analog time reached a sample already made");
        result = 1;
    }
    const Codes pin = codes_of(codes);
    Codes want = branch.written;
    bool matched = false;
    while (!branch.expected.empty()) {
        Expectation& next = branch.expected.front();
        const Codes step = clamp_codes(next.target, branch.written, next.limit);
        if (step == branch.written) {
            branch.expected.pop_front();
            continue;
        }
        want = step;
        if (!next.restore || step == next.target)
            branch.expected.pop_front();
        matched = true;
        break;
    }
    if (!matched) {
        error("DAC " + std::to_string(dac) + ": LDAC with codes " + codes_text(pin) +
              " at the pins, the model issued no update");
        result = 1;
    } else if (pin != want) {
        error("DAC " + std::to_string(dac) + ": LDAC with codes " + codes_text(pin) + ", the model expects " +
              codes_text(want));
        result = 1;
    }
    branch.written = want;
    branch.ldacs++;
    pins.pending.emplace_back(t, pin);
    branch.model->pending.emplace_back(t, want);
    return result;
}

// Apply codes to the pin side only, as a decoder fault would
int txlc_cl_plant_ldac(int dac, double t_ps, const int* codes)
{
    if (dac < 0 || dac >= int(bench.branches.size()))
        return -1;
    bench.branches[dac].pins->pending.emplace_back(analog_time(t_ps), codes_of(codes));
    return 0;
}

// Expected updates from before a slot that never reached the pins
int txlc_cl_outstanding(int dac, long long before_slot)
{
    if (dac < 0 || dac >= int(bench.branches.size()))
        return 0;
    Branch& branch = bench.branches[dac];
    int count = 0;
    Codes written = branch.written;
    for (const Expectation& next : branch.expected) {
        const Codes step = clamp_codes(next.target, written, next.limit);
        if (step != written && next.slot < before_slot)
            ++count;
        written = step;
    }
    return count;
}

// Suppression sums of one cleaned output sample, from the sample as sent
int txlc_cl_output(int link, long long c, int word)
{
    int b = 0;
    int64_t n = 0;
    if (!locate(link, c, &b, &n))
        return -1;
    Branch& branch = bench.branches[b];
    const Side& side = *branch.pins;
    if (uint64_t(n) >= side.path.index() || uint64_t(n) + kRing <= side.path.index())
        return -1;
    const CSample o = txlc::word_sample(uint32_t(word));
    const CSample d = side.received[n % kRing];
    const analog::Complex left =
        side.residual[n % kRing] + analog::Complex(double(o.i) - d.i, double(o.q) - d.q);
    const size_t k = size_t(uint64_t(n) / uint64_t(kIntervalSeconds * bench.sample_rate));
    if (branch.intervals.size() <= k)
        branch.intervals.resize(k + 1);
    Interval& interval = branch.intervals[k];
    interval.leakage += std::norm(side.leakage[n % kRing]);
    interval.residual += std::norm(side.residual[n % kRing]);
    interval.output += std::norm(left);
    interval.samples++;
    return 0;
}

// One interval of a branch: end time, analog and total suppression; -1 past the last
int txlc_cl_interval(int branch, int index, double* end_ms, double* analog_db, double* total_db, int* samples)
{
    if (branch < 0 || branch >= int(bench.branches.size()))
        return -1;
    const std::vector<Interval>& intervals = bench.branches[branch].intervals;
    if (index < 0 || index >= int(intervals.size()))
        return -1;
    const Interval& interval = intervals[index];
    *end_ms = (index + 1) * kIntervalSeconds * 1e3;
    *samples = interval.samples;
    *analog_db = interval.samples ? 10.0 * std::log10(interval.leakage / std::max(interval.residual, 1e-30)) : 0.0;
    *total_db = interval.samples ? 10.0 * std::log10(interval.leakage / std::max(interval.output, 1e-30)) : 0.0;
    return 0;
}

// ------------------------------------------------------------------
// Lockstep datapath and tap controllers, in place of the datapath model alone

int txlc_cl_dp_new(int variant)
{
    if (variant != 0 && variant != 1)
        return -1;
    const Variant v = variant == 0 ? Variant::A : Variant::B;
    bench.datapath = std::make_unique<txlc::Datapath>(v);
    bench.slot = 0;
    bench.controllers.clear();
    for (int b = 0; b < (variant == 0 ? 2 : 1); ++b)
        bench.controllers.push_back(std::make_unique<Controller>(v));
    for (Branch& branch : bench.branches)
        branch.expected.clear();
    return 0;
}

int txlc_cl_dp_set_slot(int m)
{
    if (!bench.datapath)
        return -1;
    bench.datapath->set_slot(uint32_t(m));
    bench.slot = uint32_t(m);
    return 0;
}

int txlc_cl_dp_load(int branch, int tap, int wi, int wq)
{
    if (!bench.datapath)
        return -1;
    try {
        bench.datapath->set_load_coefficient(branch, tap, CSample{wi, wq});
    } catch (const std::exception&) {
        return -1;
    }
    return 0;
}

// A register set from the next slot on; under AUTO the controller owns the canceller
int txlc_cl_dp_configure(int branch, int dint, int frac, int gain_ii, int gain_qq, int gain_qi, int mu_shift,
                         int active, int adapt, int auto_mode)
{
    if (!bench.datapath || branch < 0 || branch >= int(bench.controllers.size()))
        return -1;
    Controller& unit = *bench.controllers[branch];
    txlc::BranchConfig config;
    config.dint = dint;
    config.frac = frac;
    config.gain_ii = txlc::sign_extend(uint32_t(gain_ii), 16);
    config.gain_qq = txlc::sign_extend(uint32_t(gain_qq), 16);
    config.gain_qi = txlc::sign_extend(uint32_t(gain_qi), 16);
    config.mu_shift = mu_shift;
    config.active = active != 0;
    config.adapt = adapt != 0;
    const bool starting = auto_mode && !unit.running;
    if (auto_mode) {
        const txlc::Canceller& canceller = canceller_of(branch);
        config.active = starting ? false : canceller.active();
        config.adapt = starting ? false : canceller.adapt();
    }
    try {
        bench.datapath->configure_branch(branch, config);
    } catch (const std::exception&) {
        return -1;
    }
    if (starting)
        start_controller(branch);
    else if (!auto_mode)
        unit.running = false;
    return 0;
}

// One word slot through the lockstep model: four receive words in, two transmit words out
int txlc_cl_dp_slot(int w_r0a, int stale_r0a, int w_r0b, int stale_r0b, int w_r1a, int stale_r1a, int w_r1b,
                    int stale_r1b, int* out_t0, int* out_t1)
{
    if (!bench.datapath)
        return -1;
    const uint32_t rx[4] = {uint32_t(w_r0a), uint32_t(w_r0b), uint32_t(w_r1a), uint32_t(w_r1b)};
    const bool stale[4] = {stale_r0a != 0, stale_r0b != 0, stale_r1a != 0, stale_r1b != 0};
    const bool marker = bench.slot % txlc::kMultiframeWords == 0;
    uint32_t tx[2];
    for (size_t b = 0; b < bench.controllers.size(); ++b)
        if (bench.controllers[b]->standin_start == int64_t(bench.slot) && !bench.controllers[b]->running)
            start_controller(int(b));

    // Run one sample per branch (A) or both halves in full-rate order (B), as the datapath model does
    for (int lane_pair = 0; lane_pair < 2; ++lane_pair) {
        const int unit = bench.variant == Variant::A ? lane_pair : 0;
        bool x_stale = false;
        const CSample d = txlc::word_sample(rx[2 * lane_pair + 1]);
        const CSample x = bench.datapath->aligner(unit).step(txlc::word_sample(rx[2 * lane_pair]),
                                                            stale[2 * lane_pair], &x_stale);
        const CSample o = bench.datapath->canceller(unit).step(x, x_stale, d, stale[2 * lane_pair + 1]);
        tx[lane_pair] = txlc::link_word(o, marker);
        const uint64_t n = uint64_t(bench.slot) * bench.per_slot + (bench.variant == Variant::A ? 0 : lane_pair);
        controller_sample(unit, n, x, x_stale, d, stale[2 * lane_pair + 1], stale[2 * lane_pair], o);
    }
    bench.slot++;
    *out_t0 = int(tx[0]);
    *out_t1 = int(tx[1]);
    return 0;
}

// Host settings that a controller takes at its start
int txlc_cl_host_settings(int step_limit, int window_log2, int good_margin, int divergence_margin,
                          int digital_margin, int reference_floor, int dither)
{
    bench.host.step_limit = step_limit;
    bench.host.window_log2 = window_log2;
    bench.host.good_margin = good_margin;
    bench.host.divergence_margin = divergence_margin;
    bench.host.digital_margin = digital_margin;
    bench.host.reference_floor = reference_floor;
    bench.host.dither = dither;
    return txlc::settings_legal(bench.host) ? 0 : -1;
}

// Handshakes probed at the restore domain's dp_clk ports, with their cycle from the SYSREF epoch
int txlc_cl_rtl_issue(int branch, long long cycle, long long act_slot, const int* codes, int limit)
{
    if (branch < 0 || branch >= int(bench.controllers.size()))
        return -1;
    Controller& unit = *bench.controllers[branch];
    unit.rtl_issues.push_back({cycle, codes_of(codes), limit, bench.standin ? -1 : act_slot});
    unit.rtl_limits.push_back(limit);
    match_issues(branch);
    return 0;
}

int txlc_cl_rtl_return(int branch, long long cycle, const int* codes, const int* settings)
{
    if (branch < 0 || branch >= int(bench.controllers.size()))
        return -1;
    RtlEvent event{PortEvent::Return, cycle};
    event.codes = codes_of(codes);
    event.settings.step_limit = settings[0];
    event.settings.window_log2 = settings[1];
    event.settings.good_margin = settings[2];
    event.settings.divergence_margin = settings[3];
    event.settings.digital_margin = settings[4];
    event.settings.reference_floor = settings[5];
    event.settings.dither = settings[6];
    bench.controllers[branch]->events.push_back(event);
    return 0;
}

int txlc_cl_rtl_event(int branch, int kind, long long cycle, int dropped)
{
    if (branch < 0 || branch >= int(bench.controllers.size()) || kind < 1 || kind > 2)
        return -1;
    RtlEvent event{kind == 1 ? PortEvent::RestoreDone : PortEvent::UpdateDone, cycle};
    event.dropped = dropped != 0;
    bench.controllers[branch]->events.push_back(event);
    return 0;
}

// Issued sets not yet paired: the RTL's, and the model's older than the given slot
int txlc_cl_unmatched(int branch, long long before_slot, int* rtl, int* model)
{
    if (branch < 0 || branch >= int(bench.controllers.size()))
        return -1;
    const Controller& unit = *bench.controllers[branch];
    *rtl = int(unit.rtl_issues.size());
    *model = 0;
    for (const Issue& issue : unit.model_issues)
        *model += issue.at < before_slot;
    return 0;
}

// Counts of the model's controller: issues, canceller loads, restores, and its phase
int txlc_cl_controller(int branch, int* running, int* issues, int* loads, int* triggers, int* phase)
{
    if (branch < 0 || branch >= int(bench.controllers.size()))
        return -1;
    const Controller& unit = *bench.controllers[branch];
    *running = unit.running;
    *issues = unit.issues;
    *loads = unit.loads;
    *triggers = unit.triggers;
    *phase = int(unit.controller.status().phase);
    return 0;
}

// Notes of the lockstep model, oldest first, one a call
const char* txlc_cl_note()
{
    static std::string last;
    if (bench.notes.empty())
        return "";
    last = bench.notes.front();
    bench.notes.erase(bench.notes.begin());
    return last.c_str();
}

// Start a branch's model controller at a slot without AUTO, for the stand-in
int txlc_cl_standin(int branch, long long start_slot)
{
    if (!bench.datapath || branch < 0 || branch >= int(bench.controllers.size()))
        return -1;
    bench.standin = true;
    bench.controllers[branch]->standin_start = start_slot;
    return 0;
}

// Next request of the model's controller: kind (0 when none), its slot, codes and limit or cause
int txlc_cl_request(int branch, long long* slot, int* codes, int* value)
{
    if (branch < 0 || branch >= int(bench.controllers.size()))
        return 0;
    std::deque<Request>& requests = bench.controllers[branch]->requests;
    if (requests.empty())
        return 0;
    const Request request = requests.front();
    requests.pop_front();
    *slot = request.slot;
    for (int j = 0; j < 8; ++j)
        codes[j] = request.codes[j];
    *value = request.limit;
    return int(request.kind);
}

// Schedule constants of the model's controller
int txlc_cl_schedule(int* detect_slots, int* solve_slots, int* snapshot_samples, int* trigger_command_slots)
{
    *detect_slots = txlc::kDetectSlots;
    *solve_slots = txlc::kSolveSlots;
    *snapshot_samples = txlc::kSnapshotSamples;
    *trigger_command_slots = txlc::kTriggerCommandSlots;
    return 0;
}

int txlc_cl_branches()
{
    return int(bench.branches.size());
}

// Analog time of the pins' newest sample, in ns
double txlc_cl_now_ns(int branch)
{
    if (branch < 0 || branch >= int(bench.branches.size()))
        return -1;
    return bench.branches[branch].pins->path.time() * 1e9;
}

int txlc_cl_errors()
{
    return bench.errors;
}

// Oldest error text not yet taken, one a call
const char* txlc_cl_message()
{
    if (!bench.messages.empty()) {
        bench.message = bench.messages.front();
        bench.messages.pop_front();
    }
    return bench.message.c_str();
}

}  // extern "C"
