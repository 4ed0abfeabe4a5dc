// Closed-loop harness
#include "loop.h"

#include <cmath>
#include <cstdio>

namespace txlc::loop {

namespace {

constexpr double kSyncOsc = 3.0;
constexpr double kDpCycle = 1.0 / 122.88e6;

}  // namespace

const char* phase_name(Phase phase)
{
    switch (phase) {
    case Phase::Load: return "load";
    case Phase::Measure: return "measure";
    case Phase::Ramp: return "ramp";
    case Phase::Track: return "track";
    case Phase::CancellerSnapshot: return "snapshot";
    case Phase::RestoreWait: return "restore";
    case Phase::Remeasure: return "remeasure";
    }
    return "?";
}

const char* trigger_name(Trigger trigger)
{
    switch (trigger) {
    case Trigger::None: return "none";
    case Trigger::Divergence: return "divergence";
    case Trigger::DigitalDivergence: return "digital divergence";
    case Trigger::LostReference: return "lost reference";
    case Trigger::Stalled: return "stalled";
    }
    return "?";
}

const char* call_name(CallKind kind)
{
    switch (kind) {
    case CallKind::Reset: return "reset";
    case CallKind::WriteSettings: return "write_settings";
    case CallKind::Detect: return "on_detect";
    case CallKind::ActSlot: return "act_slot";
    case CallKind::Window: return "on_window";
    case CallKind::Readback: return "on_readback";
    case CallKind::RestoreDone: return "on_restore_done";
    case CallKind::StepLimitAck: return "on_step_limit_ack";
    case CallKind::SnapshotStart: return "snapshot_start";
    case CallKind::SnapshotResult: return "snapshot_result";
    case CallKind::EarlyLoad: return "early_load";
    }
    return "?";
}

Branch::Branch(const Options& options, int index_in)
    : index(index_in),
      config([&] {
          analog::Config c = analog::default_config(options.variant, options.seed * 7919 + index_in);
          if (options.configure)
              options.configure(c, index_in);
          return c;
      }()),
      analog(config),
      dac(config.dac_settle_s),
      canceller(std::make_unique<Canceller>(options.variant)),
      estimator(options.variant),
      controller(options.variant, Timeline(), options.fixes, options.gradient),
      domain(Timeline(), Timeline().osc_nominal_hz * options.osc_scale, options.fixes,
             [this](double time_s, const Codes& codes) { dac.ldac(time_s, codes); })
{
}

Loop::Loop(const Options& options) : options_(options), host_(options.settings)
{
    sample_rate_ = options.variant == Variant::A ? 61.44e6 : 122.88e6;
    const int count = options.variant == Variant::A ? options.branches : 1;
    for (int b = 0; b < count; ++b) {
        branches_.push_back(std::make_unique<Branch>(options_, b));
        Branch& branch = *branches_.back();
        fresh_datapath(branch, 0);

        // Host settings reach the controller and the restore domain before the first window
        settings_call(branch, 0, host_);
        branch.estimator.set_window_log2(host_.window_log2);
        branch.domain.host_write(0, host_);
    }
}

void Loop::fresh_datapath(Branch& branch, uint64_t n)
{
    int dint = 0;
    int frac = 0;
    analog::default_alignment(options_.variant, &dint, &frac);
    branch.aligner = Aligner();
    branch.aligner.configure(dint, frac, 16384, 16384, 0);
    branch.canceller = std::make_unique<Canceller>(options_.variant);
    branch.canceller->set_mu_shift(options_.mu_shift);
    branch.canceller->set_sample_index(n);
    branch.load_pending = false;
    branch.bypass_pending = false;
    branch.trigger_command = false;
}

void Loop::observe(Call call, const Branch& branch, uint64_t n) const
{
    if (!options_.observer)
        return;
    call.branch = branch.index;
    call.n = n;
    call.slot = n / uint64_t(samples_per_slot());
    options_.observer->call(call);
}

void Loop::settings_call(Branch& branch, uint64_t n, const Settings& settings)
{
    branch.controller.write_settings(settings);
    Call call;
    call.kind = CallKind::WriteSettings;
    call.settings = &settings;
    observe(call, branch, n);
}

Actions Loop::detect(Branch& branch, uint64_t n, const WindowSums& sums, const Solution& solution, bool active)
{
    const Actions actions = branch.controller.on_detect(sums, solution, active);
    Call call;
    call.kind = CallKind::Detect;
    call.sums = &sums;
    call.solution = &solution;
    call.canceller_active = active;
    call.actions = &actions;
    observe(call, branch, n);
    return actions;
}

Actions Loop::window(Branch& branch, uint64_t n, const WindowSums& sums, const Solution& solution,
                     uint64_t window_start_slot, uint64_t result_slot)
{
    const Actions actions = branch.controller.on_window(sums, solution, window_start_slot, result_slot);
    Call call;
    call.kind = CallKind::Window;
    call.sums = &sums;
    call.solution = &solution;
    call.window_start_slot = window_start_slot;
    call.result_slot = result_slot;
    call.actions = &actions;
    observe(call, branch, n);
    return actions;
}

void Loop::snapshot_calls(Branch& branch, uint64_t n)
{
    // Hand over each snapshot at its last window's solve slot, unless a later snap_start cancelled it
    for (Branch::Pending& pending : branch.pending) {
        if (!pending.snapshot || pending.snapshot_delivered || pending.ready > n)
            continue;
        pending.snapshot_delivered = true;
        if (pending.snapshot_serial != branch.estimator.snapshot_serial())
            continue;
        branch.controller.on_snapshot(pending.snapshot_sums, pending.snapshot_solution, pending.window_start_slot);
        Call call;
        call.kind = CallKind::SnapshotResult;
        call.sums = &pending.snapshot_sums;
        call.solution = &pending.snapshot_solution;
        call.window_start_slot = pending.window_start_slot;
        observe(call, branch, n);
    }
}

void Loop::note(int branch, double time_s, const std::string& text)
{
    events_.push_back({time_s, branch, text});
    if (!options_.quiet)
        std::printf("  %8.3f ms  branch %d  %s\n", time_s * 1e3, branch, text.c_str());
}

void Loop::host_write(double time_s, const Settings& settings)
{
    host_ = settings;
    for (auto& branch : branches_) {
        branch->domain.host_write(time_s, settings);
        if (!branch->in_reset)
            settings_call(*branch, now_, settings);
    }
}

void Loop::dp_reset(int index, double time_s, double duration_s)
{
    Branch& branch = *branches_[index];
    branch.in_reset = true;
    branch.release_s = time_s + duration_s;
    branch.domain.dp_reset(time_s);
    branch.pending.clear();
    branch.inbox.clear();
    branch.canceller->set_active(false);
    note(index, time_s, "dp_clk reset asserted");
}

void Loop::urc_loss(double time_s, double duration_s)
{
    urc_down_ = true;
    urc_release_s_ = time_s + duration_s;
    for (int b = 0; b < branches(); ++b) {
        Branch& branch = *branches_[b];
        dp_reset(b, time_s, duration_s);
        branch.domain.ctrl_reset(time_s);
        branch.domain.clock_lost(time_s);
        note(b, time_s, "PLL URC unlocked, ctrl_clk and dp_clk in reset");
    }
}

void Loop::apply(Branch& branch, const Actions& actions, double time_s, uint64_t command_slot)
{
    const double arrive = time_s + kSyncOsc / branch.domain.osc_hz();
    if (actions.last_good)
        branch.domain.set_last_good(arrive, actions.good_codes);
    if (actions.step_limit)
        branch.domain.set_step_limit(arrive, actions.step_limit_value);
    if (actions.issue) {
        branch.domain.submit_codes(arrive, actions.codes);
    }
    if (actions.request_readback)
        branch.domain.request_readback(arrive);
    if (actions.converged && branch.converged_s < 0) {
        branch.converged_s = time_s;
        note(branch.index, time_s, "analog stage reports convergence");
    }
    if (actions.load_canceller || actions.precancel) {
        branch.load_pending = true;
        branch.load_adapt = !actions.precancel;
        branch.load = actions.coefficients;
    }
    if (actions.bypass) {
        branch.bypass_pending = true;
        branch.load_pending = false;
    }
    if (actions.trigger != Trigger::None) {
        branch.trigger_command = true;
        branch.trigger_slot = command_slot;
        branch.domain.request_restore(arrive);
        branch.triggers[int(actions.trigger)]++;
        branch.trigger_times.push_back(time_s);
        note(branch.index, time_s, std::string("trigger: ") + trigger_name(actions.trigger));
    }
}

void Loop::apply_commands(Branch& branch, uint64_t slot, double time_s)
{
    if (branch.bypass_pending) {
        branch.canceller->set_active(false);
        branch.estimator_on_output = false;
        branch.bypass_pending = false;
    }
    if (!branch.load_pending || slot % kMultiframeWords != 0)
        return;
    CSample load[kTaps];
    for (int k = 0; k < kTaps; ++k)
        load[k] = branch.load[k];
    branch.canceller->load_coefficients(load);
    branch.canceller->set_active(true);
    branch.canceller->set_adapt(branch.load_adapt);
    branch.load_pending = false;
    if (!branch.load_adapt) {
        branch.estimator_on_output = true;
        note(branch.index, time_s, "canceller pre-cancels the baseline for the response measurement");
    } else {
        branch.estimator_on_output = false;
        if (branch.active_s < 0)
            branch.active_s = time_s;
        note(branch.index, time_s, "canceller active from a fresh snapshot");
    }
}

void Loop::close_interval(Branch& branch, double time_s)
{
    Interval interval;
    interval.time_s = time_s;
    interval.analog_db = 10.0 * std::log10(branch.leak_sum / std::max(branch.residual_sum, 1e-30));
    interval.total_db = 10.0 * std::log10(branch.leak_sum / std::max(branch.output_sum, 1e-30));
    interval.active = branch.canceller->active();
    interval.phase = branch.controller.status().phase;
    interval.residual = branch.controller.status().residual;
    interval.baseline = branch.controller.status().baseline;
    interval.uplink_dbfs = 10.0 * std::log10(branch.uplink_sum / branch.interval_samples / (8192.0 * 8192.0));
    interval.codes = branch.controller.codes();
    branch.intervals.push_back(interval);
    branch.leak_sum = branch.residual_sum = branch.output_sum = branch.uplink_sum = 0;
    branch.interval_samples = 0;
}

void Loop::step_branch(Branch& branch, uint64_t n, double time_s)
{
    const int per_slot = samples_per_slot();
    const uint64_t slot = n / per_slot;

    // Oscillator domain and its messages to dp_clk
    branch.domain.advance(time_s);
    for (const DomainMessage& message : branch.domain.outbox())
        branch.inbox.push_back(message);
    branch.domain.outbox().clear();

    // Release a reset on a slot boundary
    if (branch.in_reset && time_s >= branch.release_s && !(urc_down_ && time_s < urc_release_s_) &&
        n % per_slot == 0) {
        branch.in_reset = false;
        branch.controller.reset();
        Call call;
        call.kind = CallKind::Reset;
        observe(call, branch, n);
        settings_call(branch, n, host_);
        branch.estimator.reset();
        branch.estimator_armed = false;
        fresh_datapath(branch, n);
        note(branch.index, time_s, "dp_clk reset released");
    }

    const analog::Sample sample = branch.analog.step(branch.dac);
    if (branch.in_reset) {
        branch.inbox.clear();
        branch.leak_sum += std::norm(sample.leakage);
        branch.residual_sum += std::norm(sample.residual);
        branch.output_sum += std::norm(sample.residual);
        branch.uplink_sum += std::norm(sample.uplink);
        ++branch.interval_samples;
        return;
    }

    // Messages that have crossed into dp_clk
    for (size_t i = 0; i < branch.inbox.size();) {
        const DomainMessage& message = branch.inbox[i];
        if (message.time_s > time_s) {
            ++i;
            continue;
        }
        Call call;
        call.codes = &message.codes;
        switch (message.event) {
        case DomainEvent::Readback:
            branch.controller.on_readback(message.codes, message.settings);
            call.kind = CallKind::Readback;
            call.settings = &message.settings;
            observe(call, branch, n);
            break;
        case DomainEvent::RestoreDone: {
            branch.controller.on_restore_done(message.codes);
            call.kind = CallKind::RestoreDone;
            observe(call, branch, n);
            const RestoreRecord& record = branch.domain.restores().back();
            char text[160];
            std::snprintf(text, sizeof text, "restore done: %d updates, largest step %d, %.1f us after request%s",
                          record.updates, record.largest_step, (record.done_s - record.request_s) * 1e6,
                          record.frame_in_flight ? ", frame in flight" : "");
            note(branch.index, time_s, text);
            break;
        }
        case DomainEvent::StepLimitAck:
            branch.controller.on_step_limit_ack(message.value);
            call.kind = CallKind::StepLimitAck;
            call.codes = nullptr;
            call.value = message.value;
            observe(call, branch, n);
            break;
        case DomainEvent::UpdateDone:
            break;
        }
        branch.inbox.erase(branch.inbox.begin() + long(i));
    }

    // Count each reference group's run of stale words
    // In B the full-rate stream alternates between the two groups, so each sample parity keeps
    // its own run, as each group does in the link shell.
    const int group = per_slot == 1 ? 0 : int(n % 2);
    branch.stale_run[group] = branch.reference_stale ? branch.stale_run[group] + 1 : 0;
    const bool reference_lost = options_.fixes.stale_run
        ? branch.stale_run[0] >= kStaleRunLost || branch.stale_run[1] >= kStaleRunLost
        : branch.reference_stale;

    // Datapath
    bool x_stale = false;
    const CSample x = branch.aligner.step(sample.reference, branch.reference_stale, &x_stale);
    const CSample output = branch.canceller->step(x, x_stale, sample.received, false);
    const bool active = branch.canceller->active();

    // Leakage left in the cleaned output
    analog::Complex out_leak = sample.residual;
    if (active)
        out_leak += analog::Complex(double(output.i) - sample.received.i, double(output.q) - sample.received.q);
    branch.leak_sum += std::norm(sample.leakage);
    branch.residual_sum += std::norm(sample.residual);
    branch.output_sum += std::norm(out_leak);
    branch.uplink_sum += std::norm(sample.uplink);
    ++branch.interval_samples;

    // Estimator windows aligned to the slot count
    const int window_slots = 1 << branch.controller.settings().window_log2;
    if (!branch.estimator_armed && n % per_slot == 0 && slot % window_slots == 0) {
        branch.estimator_armed = true;
        branch.estimator.set_window_log2(branch.controller.settings().window_log2);
    }
    if (branch.estimator_armed &&
        branch.estimator.step(x, x_stale, sample.received, false, output, branch.estimator_on_output,
                              reference_lost)) {
        Branch::Pending pending;
        pending.detect = n + uint64_t(kDetectSlots) * per_slot;
        pending.ready = n + uint64_t(kSolveSlots) * per_slot;
        pending.sums = branch.estimator.sums();
        pending.solution = solve_window(pending.sums, branch.estimator.window_samples());
        pending.window_start_slot = (n + 1 - branch.estimator.window_samples()) / per_slot;
        if (branch.estimator.snapshot_done()) {
            pending.snapshot = true;
            pending.snapshot_serial = branch.estimator.snapshot_serial();
            pending.snapshot_sums = branch.estimator.snapshot();
            pending.snapshot_solution = solve_window(pending.snapshot_sums, branch.estimator.snapshot_samples());
        }
        branch.pending.push_back(pending);
    }

    // Apply the canceller commands of earlier slots after the last sample of a slot
    // A step's command reaches the canceller two slots after the step, as the RTL's command
    // register and the canceller's early apply place it, and a load waits for slot 512j + 1.
    // A trigger's bypass command comes in its command slot and acts as a step's bypass there.
    if (n % per_slot == uint64_t(per_slot - 1)) {
        apply_commands(branch, slot, time_s);
        if (branch.trigger_command && slot >= branch.trigger_slot) {
            branch.trigger_command = false;
            branch.bypass_pending = true;
            branch.load_pending = false;
        }
    }

    for (Branch::Pending& pending : branch.pending) {
        if (pending.detected || pending.detect > n)
            continue;
        pending.detected = true;
        const TapController before = branch.controller;
        const Actions actions = detect(branch, n, pending.sums, pending.solution, active);

        // Keep the load that a step of this slot sent before the trigger was decided
        Actions load;
        if (actions.trigger != Trigger::None &&
            load_before_detect(before, branch.pending, branch.estimator.snapshot_serial(), n, slot, &load)) {
            apply(branch, load, time_s, slot);
            note(branch.index, time_s, "step load of the trigger's slot sent before the trigger");
            Call call;
            call.kind = CallKind::EarlyLoad;
            call.window_start_slot = branch.pending.front().window_start_slot;
            call.actions = &load;
            observe(call, branch, n);
        }
        apply(branch, actions, time_s, slot + uint64_t(kTriggerCommandSlots));
    }
    snapshot_calls(branch, n);
    while (!branch.pending.empty() && branch.pending.front().ready <= n) {
        // Hold each step until the controller's engine has done its work, and the later windows behind it
        Branch::Pending& front = branch.pending.front();
        if (!front.scheduled) {
            front.scheduled = true;
            const uint64_t act = branch.controller.act_slot(front.sums, front.solution, front.window_start_slot, slot);
            front.due = n + (act - slot) * uint64_t(per_slot);
            Call call;
            call.kind = CallKind::ActSlot;
            call.sums = &front.sums;
            call.solution = &front.solution;
            call.window_start_slot = front.window_start_slot;
            call.result_slot = slot;
            call.act_slot = act;
            observe(call, branch, n);
        }
        if (n < front.due)
            break;
        const Branch::Pending pending = front;
        branch.pending.erase(branch.pending.begin());
        apply(branch, window(branch, n, pending.sums, pending.solution, pending.window_start_slot, slot), time_s,
              slot + uint64_t(kHeldCommandSlots));
    }

    // Start a snapshot that the controller asked for once its codes have settled
    if (branch.controller.snapshot_due(slot)) {
        branch.controller.on_snapshot_start(slot);
        branch.estimator.start_snapshot();
        Call call;
        call.kind = CallKind::SnapshotStart;
        observe(call, branch, n);
    }
}

void Loop::run(const Hook& hook)
{
    const uint64_t total = uint64_t(options_.duration_s * sample_rate_);
    const uint64_t interval = uint64_t(options_.interval_s * sample_rate_);
    const uint64_t report = uint64_t(1e-3 * sample_rate_);
    for (uint64_t n = 0; n < total; ++n) {
        const double time_s = double(n) / sample_rate_;
        now_ = n;
        if (hook)
            hook(*this, n, time_s);
        for (auto& branch : branches_)
            step_branch(*branch, n, time_s);
        if ((n + 1) % interval == 0)
            for (auto& branch : branches_)
                close_interval(*branch, time_s);
        if (!options_.quiet && (n + 1) % report == 0) {
            for (auto& branch : branches_) {
                const Interval& last = branch->intervals.back();
                std::printf("t %6.2f ms  branch %d  analog %5.1f dB  total %5.1f dB  %s%s\n", time_s * 1e3,
                            branch->index, last.analog_db, last.total_db, phase_name(last.phase),
                            last.active ? "  canceller on" : "");
            }
            std::fflush(stdout);
        }
    }
}

}  // namespace txlc::loop
