// Analog tap controller
#include <algorithm>
#include <cstdlib>
#include <optional>

#include "txlc/adapt.h"

namespace txlc {

namespace {

constexpr int kMeasureDeltaMax = 256;
constexpr int kFirstRefine = -3;
constexpr int kConvergedUpdates = 8;
constexpr int kOneDecibel = 5157;
constexpr int kStepClarity = 4;
constexpr int kRetakeLimit = 64;
constexpr int kChangeLimitLog2 = 20;
constexpr int kCodeBits = 16;

uint16_t clamp_code(int64_t value, int low, int high)
{
    return uint16_t(std::clamp<int64_t>(value, low, high));
}

int frames_between(const Codes& a, const Codes& b)
{
    int frames = 0;
    for (int j = 0; j < kCodes; ++j)
        frames += a[j] != b[j];
    return frames;
}

}  // namespace

TapController::TapController(Variant variant, const Timeline& timeline, const Fixes& fixes,
                             Gradient gradient)
    : variant_(variant), timeline_(timeline), fixes_(fixes), gradient_(gradient)
{
    reset();
}

void TapController::reset()
{
    settings_ = Settings();
    requested_ = settings_;
    step_limit_ = settings_.step_limit;
    step_limit_sent_ = step_limit_;
    phase_ = Phase::Load;
    status_ = ControllerStatus();
    ramp_done_ = false;
    convergence_met_ = false;
    codes_.fill(kIdle);
    issued_ = codes_;
    good_codes_ = codes_;
    base_codes_ = codes_;
    target_ = codes_;
    anchor_ = codes_;
    clean_after_slot_ = 0;
    readback_requested_ = false;
    readback_done_ = false;
    last_step_ = Steps{};
    response_.clear();
    drop_snapshot();
    dither_code_ = 0;
    dither_half_ = 0;
    half_count_ = 0;
    quiet_updates_ = 0;
    baseline_ = 0;
    baseline_valid_ = false;
    last_good_residual_ = 0;
    held_updates_ = 0;
    work_cycles_ = 0;
    snapshot_cycles_ = 0;
    setup_cycles_ = 0;
    after_cycles_ = 0;
    engine_free_cycle_ = 0;
    act_slot_ = 0;
    history_.reset();
}

void TapController::write_settings(const Settings& settings)
{
    // Margins, floor and dither act at once, the window at the next cold start
    requested_ = settings;
    settings_.good_margin = settings.good_margin;
    settings_.divergence_margin = settings.divergence_margin;
    settings_.digital_margin = settings.digital_margin;
    settings_.reference_floor = settings.reference_floor;
    settings_.dither = settings.dither;
    if (phase_ == Phase::Load)
        settings_.window_log2 = settings.window_log2;
}

int TapController::reach_updates() const
{
    return timeline_.reach_updates(settings_.window_log2);
}

void TapController::on_readback(const Codes& codes, const Settings& settings)
{
    if (phase_ != Phase::Load)
        return;
    codes_ = codes;
    issued_ = codes;
    // Take the settings in force from the restore domain, keep the host's request pending
    if (fixes_.osc_settings) {
        settings_ = settings;
        step_limit_ = settings.step_limit;
        step_limit_sent_ = step_limit_;
    }
    readback_done_ = true;
}

void TapController::on_step_limit_ack(int value)
{
    step_limit_ = value;
}

void TapController::on_restore_done(const Codes& codes)
{
    if (phase_ != Phase::RestoreWait)
        return;
    codes_ = fixes_.code_readback ? codes : good_codes_;
    issued_ = codes_;
    if (fixes_.remeasure_restore)
        begin_snapshot(Phase::Remeasure);
    else
        begin_snapshot(Phase::CancellerSnapshot);
}

// Uncorrelated power leaks into the residual measure as 8 lags over the even samples; allow 16 times that
uint32_t TapController::noise_allowance(const Solution& solution, int samples) const
{
    if (!fixes_.correlated_residual || solution.total <= solution.residual)
        return 0;
    const uint64_t uncorrelated = solution.total - solution.residual;
    const uint64_t allowance = (uncorrelated * 128) / uint64_t(samples / 2);
    return uint32_t(std::min<uint64_t>(allowance, 0xFFFFFFFFu));
}

uint32_t TapController::scaled(uint32_t value, int margin_q12) const
{
    const uint64_t product = (uint64_t(value) * uint64_t(margin_q12)) >> 12;
    return uint32_t(std::min<uint64_t>(product, 0xFFFFFFFFu));
}

uint32_t TapController::divergence_threshold(uint32_t reference, int margin_q12, uint32_t allowance) const
{
    return uint32_t(std::min<uint64_t>(uint64_t(scaled(reference, margin_q12)) + allowance, 0xFFFFFFFFu));
}

void TapController::issue(Actions* actions, const Codes& codes, uint64_t slot)
{
    const int frames = frames_between(codes, issued_);
    issued_ = codes;
    if (frames == 0)
        return;
    actions->issue = true;
    actions->codes = codes;
    actions->frames = frames;
    clean_after_slot_ = slot + uint64_t(timeline_.guard_slots(frames));
}

void TapController::begin_snapshot(Phase next)
{
    phase_ = next;
    status_.phase = next;
    request_snapshot();
}

void TapController::request_snapshot()
{
    snapshot_wanted_ = true;
    snapshot_open_ = false;
    snapshot_ready_ = false;
}

void TapController::drop_snapshot()
{
    snapshot_wanted_ = false;
    snapshot_open_ = false;
    snapshot_ready_ = false;
}

// snap_start waits for the codes to settle, so that every window of the snapshot is clean
bool TapController::snapshot_due(uint64_t slot) const
{
    return snapshot_wanted_ && slot >= clean_after_slot_;
}

void TapController::on_snapshot_start(uint64_t slot)
{
    snapshot_wanted_ = false;
    snapshot_open_ = true;
    snapshot_slot_ = slot;
    snapshot_ready_ = false;
}

void TapController::on_snapshot(const WindowSums& sums, const Solution& solution, uint64_t last_window_start_slot)
{
    if (!snapshot_member(last_window_start_slot))
        return;
    snapshot_ready_ = true;
    snapshot_window_ = last_window_start_slot;
    snapshot_sums_ = sums;
    snapshot_result_ = solution;
}

bool TapController::snapshot_member(uint64_t window_start_slot) const
{
    return snapshot_open_ && window_start_slot > snapshot_slot_;
}

bool TapController::take_snapshot(uint64_t window_start_slot, Solution* result)
{
    if (!snapshot_ready_ || window_start_slot != snapshot_window_) {
        if (!snapshot_wanted_ && !snapshot_open_)
            request_snapshot();
        return false;
    }
    *result = snapshot_result_;
    last_snapshot_ = snapshot_sums_;
    drop_snapshot();
    return true;
}

void TapController::raise_trigger(Trigger trigger, Actions* actions)
{
    actions->trigger = trigger;
    drop_snapshot();
    phase_ = Phase::RestoreWait;
    status_.phase = phase_;
    status_.converged = false;
    ++status_.restores;
    quiet_updates_ = 0;
}

bool TapController::record(const Codes& codes, const Steps& gradient, uint32_t residual, EntryKind kind,
                           Actions* actions, bool force_good)
{
    const uint32_t reference = fixes_.fixed_baseline ? baseline_ : last_good_residual_;
    const bool good = force_good || residual <= scaled(reference, settings_.good_margin);
    HistoryEntry entry;
    entry.codes = codes;
    entry.gradient = gradient;
    entry.residual = residual;
    entry.good = good;
    entry.kind = kind;
    history_.write(entry);
    if (good) {
        good_codes_ = codes;
        last_good_residual_ = residual;
        actions->last_good = true;
        actions->good_codes = codes;
        held_updates_ = 0;

        // Lower the baseline an eighth of the way toward a better entry, only under the reference spectrum
        if (residual < baseline_ && !narrowed_)
            baseline_ -= (baseline_ - residual) >> 3;
    }
    return good;
}

void TapController::apply_pending_limit(Actions* actions)
{
    // A lower limit waits until the taps are within its reach
    const int wanted = requested_.step_limit;
    if (wanted == step_limit_sent_)
        return;
    if (wanted < step_limit_sent_) {
        int distance = 0;
        for (int j = 0; j < kCodes; ++j)
            distance = std::max(distance, std::abs(int(codes_[j]) - int(good_codes_[j])));
        if (distance + settings_.dither > reach_updates() * wanted)
            return;
    }
    step_limit_sent_ = wanted;
    actions->step_limit = true;
    actions->step_limit_value = wanted;
    if (wanted < step_limit_)
        step_limit_ = wanted;
}

Steps TapController::clamp_update(const Steps& raw, int dither) const
{
    // Clamp by the step limit, then keep the taps and dither within reach of the last good entry
    // Leave room for the dither, which moves with the update in the same write
    const int reach = reach_updates() * step_limit_ - dither;
    const int limit = step_limit_ - dither;
    Steps step{};
    for (int j = 0; j < kCodes; ++j) {
        int value = std::clamp(raw[j], -limit, limit);
        const int low = std::max(int(good_codes_[j]) - reach, dither);
        const int high = std::min(int(good_codes_[j]) + reach, 65535 - dither);
        const int next = std::clamp(int(codes_[j]) + value, low, high);
        step[j] = next - int(codes_[j]);
    }
    return step;
}

void TapController::start_measure(uint64_t slot, Actions* actions)
{
    // A cold start rebases the history at the codes the DAC holds now
    phase_ = Phase::Measure;
    status_.phase = phase_;
    status_.converged = false;
    ramp_done_ = false;
    convergence_met_ = false;
    base_codes_ = codes_;
    good_codes_ = codes_;
    target_ = codes_;
    actions->last_good = true;
    actions->good_codes = codes_;
    baseline_valid_ = false;
    response_.clear();
    residual_sum_ = {};
    noise_sum_ = 0;
    retakes_ = 0;
    measure_code_ = kFirstRefine;
    measure_sign_ = 0;
    quiet_updates_ = 0;
    held_updates_ = 0;
    dither_half_ = 0;
    after_cycles_ += kResponseClearCycles;
    delta_ = std::min(reach_updates() * step_limit_, kMeasureDeltaMax);
    for (int j = 0; j < kCodes; ++j)
        delta_ = std::min({delta_, int(base_codes_[j]), 65535 - int(base_codes_[j])});
    request_snapshot();
    issue(actions, codes_, slot);
}

int TapController::window_samples() const
{
    return (variant_ == Variant::A ? 1 : 2) << settings_.window_log2;
}

int TapController::snapshot_windows() const
{
    return std::max(1, kSnapshotSamples / window_samples());
}

Actions TapController::on_detect(const WindowSums& sums, const Solution& solution, bool canceller_active)
{
    Actions actions;
    if (phase_ == Phase::Load || phase_ == Phase::RestoreWait)
        return actions;

    // Lost reference
    const int64_t floor = int64_t(settings_.reference_floor) * (window_samples() / 2) * 4096;
    if (sums.reference_lost || !solution.valid || sums.reference_power < floor) {
        if (phase_ == Phase::Remeasure) {
            request_snapshot();
            return actions;
        }
        raise_trigger(Trigger::LostReference, &actions);
        return actions;
    }
    if (phase_ == Phase::Remeasure)
        return actions;

    // Judge no window that holds a short stale run, because its sums are short
    if (sums.reference_stale)
        return actions;

    // Analog residual against the baseline; a pre-cancelled window shows only the change
    const uint32_t measure = fixes_.correlated_residual ? solution.residual : solution.total;
    status_.residual = measure;
    const uint32_t reference = fixes_.fixed_baseline ? baseline_ : last_good_residual_;
    int margin = settings_.divergence_margin;
    if (sums.precancelled)
        margin -= 4096;
    const uint32_t allowance = noise_allowance(solution, window_samples());
    if (baseline_valid_ && measure > divergence_threshold(reference, margin, allowance)) {
        raise_trigger(Trigger::Divergence, &actions);
        return actions;
    }

    // Cleaned output against the received stream
    if (canceller_active && !sums.precancelled &&
        sums.output_power * 4096 > sums.received_power * int64_t(settings_.digital_margin)) {
        raise_trigger(Trigger::DigitalDivergence, &actions);
        return actions;
    }
    if (history_.full())
        raise_trigger(Trigger::Stalled, &actions);
    return actions;
}

uint64_t TapController::act_slot(const WindowSums& sums, const Solution& solution, uint64_t window_start_slot,
                                 uint64_t slot) const
{
    // Find the step's engine work on a copy, because the step changes the controller only where it acts
    TapController trial(*this);
    trial.update_hook_ = nullptr;
    trial.on_window(sums, solution, window_start_slot, slot);
    return trial.act_slot_;
}

bool TapController::early_load(const WindowSums& sums, const Solution& solution, uint64_t window_start_slot,
                               uint64_t slot, Actions* load) const
{
    TapController trial(*this);
    trial.update_hook_ = nullptr;
    const Actions actions = trial.on_window(sums, solution, window_start_slot, slot);
    if (!actions.load_canceller && !actions.precancel)
        return false;
    *load = Actions();
    load->load_canceller = actions.load_canceller;
    load->precancel = actions.precancel;
    load->coefficients = actions.coefficients;
    return true;
}

Actions TapController::on_window(const WindowSums& sums, const Solution& solution,
                                 uint64_t window_start_slot, uint64_t result_slot)
{
    work_cycles_ = 0;
    snapshot_cycles_ = 0;
    setup_cycles_ = 0;
    after_cycles_ = 0;
    const Actions actions = window_step(sums, solution, window_start_slot, result_slot);

    // Start the step's work once its sums are in and the engine is free, and act once it is done
    // The snapshot's sums come from the estimator with snap_done, at the last window's solve slot.
    const uint64_t window_end_slot = window_start_slot + (uint64_t(1) << settings_.window_log2) - 1;
    const uint64_t sums_in = 2 * window_end_slot + kSumsReadyCycles;
    const uint64_t snapshot_in = 2 * window_end_slot + kSnapshotReadyCycles;
    act_slot_ = std::max(result_slot, window_end_slot + kSolveSlots);
    if (work_cycles_ > 0) {
        engine_free_cycle_ = std::max(engine_free_cycle_, sums_in) + uint64_t(work_cycles_);
        act_slot_ = std::max(act_slot_, (engine_free_cycle_ + 1) / 2);
    }
    if (snapshot_cycles_ > 0) {
        engine_free_cycle_ = std::max(engine_free_cycle_, snapshot_in) + uint64_t(snapshot_cycles_);
        act_slot_ = std::max(act_slot_, (engine_free_cycle_ + 1) / 2);
    }

    // Queue the next pair's matrix setup from the first half's sums, and the work that waits for the act
    if (setup_cycles_ > 0)
        engine_free_cycle_ = std::max(engine_free_cycle_, sums_in) + uint64_t(setup_cycles_);
    if (after_cycles_ > 0)
        engine_free_cycle_ = std::max(engine_free_cycle_, 2 * act_slot_) + uint64_t(after_cycles_);
    return actions;
}

Actions TapController::window_step(const WindowSums& sums, const Solution& solution,
                                   uint64_t window_start_slot, uint64_t result_slot)
{
    Actions actions;
    status_.phase = phase_;

    // Wait for the DAC's codes after a reset
    if (phase_ == Phase::Load) {
        if (!fixes_.code_readback) {
            codes_.fill(kIdle);
            issued_ = codes_;
            start_measure(result_slot, &actions);
        } else if (!readback_requested_) {
            actions.request_readback = true;
            readback_requested_ = true;
        } else if (readback_done_) {
            start_measure(result_slot, &actions);
        }
        return actions;
    }
    if (phase_ == Phase::RestoreWait)
        return actions;

    // Act only on windows that start after the last update settled, and restart a snapshot that holds another
    if (sums.reference_stale || window_start_slot < clean_after_slot_ || result_slot < clean_after_slot_) {
        if (snapshot_member(window_start_slot))
            request_snapshot();
        return actions;
    }
    apply_pending_limit(&actions);

    switch (phase_) {
    case Phase::Measure:
        measure_window(sums, window_start_slot, result_slot, &actions);
        break;
    case Phase::Ramp:
        ramp_window(solution, result_slot, &actions);
        break;
    case Phase::Track:
        track_window(sums, result_slot, &actions);
        break;
    case Phase::CancellerSnapshot:
    case Phase::Remeasure: {
        Solution snapshot;
        if (!take_snapshot(window_start_slot, &snapshot))
            break;
        if (phase_ == Phase::Remeasure) {
            const uint32_t value = fixes_.correlated_residual ? snapshot.residual : snapshot.total;
            const uint32_t reference = fixes_.fixed_baseline ? baseline_ : last_good_residual_;
            const uint32_t allowance = noise_allowance(snapshot, window_samples() * snapshot_windows());
            // Start over after a restore that came before the ramp reached the codes that the measurement solved for
            if (!ramp_done_ || value > divergence_threshold(reference, settings_.divergence_margin, allowance)) {
                ++status_.reconvergences;
                start_measure(result_slot, &actions);
                break;
            }

            // Take the restored residual as the new baseline
            baseline_ = value;
            baseline_valid_ = true;
            baseline_spectrum_ = snapshot.spectrum;
            record(codes_, Steps{}, value, EntryKind::Restore, &actions, true);
            anchor_ = codes_;
            capture_pending_ = narrowed_;
        }

        // Start the canceller only once the convergence rule has been met since the cold start
        if (phase_ == Phase::CancellerSnapshot || convergence_met_) {
            actions.load_canceller = true;
            actions.coefficients = snapshot.weights;
            status_.converged = true;
        }
        phase_ = Phase::Track;
        status_.phase = phase_;
        dither_half_ = 0;
        half_count_ = 0;
        Codes next = codes_;
        next[dither_code_] = uint16_t(next[dither_code_] + settings_.dither);
        issue(&actions, next, result_slot);
        break;
    }
    default:
        break;
    }
    status_.baseline = baseline_;
    return actions;
}

void TapController::measure_window(const WindowSums& sums, uint64_t window_start_slot, uint64_t slot,
                                   Actions* actions)
{
    // Move toward the measurement point first
    if (codes_ != target_) {
        Codes next = codes_;
        for (int j = 0; j < kCodes; ++j) {
            const int change = std::clamp(int(target_[j]) - int(codes_[j]), -step_limit_, step_limit_);
            next[j] = uint16_t(int(codes_[j]) + change);
        }
        codes_ = next;
        issue(actions, codes_, slot);
        if (codes_ == target_)
            request_snapshot();
        return;
    }

    // Steps are measured only through the pre-canceller
    if (measure_code_ > kFirstRefine && !sums.precancelled) {
        if (snapshot_member(window_start_slot))
            request_snapshot();
        return;
    }
    Solution snapshot;
    if (!take_snapshot(window_start_slot, &snapshot))
        return;

    // Baseline at the starting codes, then pre-cancel it, refined twice, for the steps
    if (measure_code_ < 0) {
        if (measure_code_ == kFirstRefine) {
            const uint32_t value = fixes_.correlated_residual ? snapshot.residual : snapshot.total;
            baseline_ = value;
            baseline_valid_ = true;
            last_good_residual_ = value;
            baseline_spectrum_ = snapshot.spectrum;
            reference_spectrum_ = snapshot.spectrum;
            narrowed_ = false;
            capture_pending_ = false;
            record(codes_, Steps{}, value, EntryKind::Measure, actions, true);
            precancel_ = snapshot.weights;
        } else {
            for (int k = 0; k < kLags; ++k) {
                precancel_[k].i = int32_t(sat(int64_t(precancel_[k].i) + snapshot.weights[k].i, 24));
                precancel_[k].q = int32_t(sat(int64_t(precancel_[k].q) + snapshot.weights[k].q, 24));
            }
        }
        if (++measure_code_ < 0) {
            actions->precancel = true;
            actions->coefficients = precancel_;
            clean_after_slot_ = std::max(clean_after_slot_, (slot / kMultiframeWords + 1) * kMultiframeWords);
            request_snapshot();
            return;
        }
        actions->precancel = true;
        actions->coefficients = precancel_;
        clean_after_slot_ = std::max(clean_after_slot_, (slot / kMultiframeWords + 1) * kMultiframeWords);
        measure_sign_ = 1;
        target_ = base_codes_;
        target_[0] = uint16_t(base_codes_[0] + delta_);
        measure_window(sums, window_start_slot, slot, actions);
        return;
    }

    // Take a step snapshot again while uncorrelated power buries the step, up to a limit per cold start
    if (uint64_t(snapshot.total) > uint64_t(kStepClarity) * snapshot.residual && retakes_ < kRetakeLimit) {
        ++retakes_;
        ++status_.retakes;
        request_snapshot();
        return;
    }

    // One side of a code's symmetric step
    noise_sum_ += snapshot.total > snapshot.residual ? snapshot.total - snapshot.residual : 0;
    if (measure_sign_ > 0) {
        plus_ = snapshot.weights;
        measure_sign_ = -1;
        target_ = base_codes_;
        target_[measure_code_] = uint16_t(base_codes_[measure_code_] - delta_);
        measure_window(sums, window_start_slot, slot, actions);
        return;
    }
    response_.set_column(measure_code_, plus_, snapshot.weights, delta_);
    for (int k = 0; k < kLags; ++k) {
        residual_sum_[k].i += int64_t(plus_[k].i) + snapshot.weights[k].i;
        residual_sum_[k].q += int64_t(plus_[k].q) + snapshot.weights[k].q;
    }
    if (++measure_code_ < kCodes) {
        after_cycles_ += kSetColumnCycles;
        measure_sign_ = 1;
        target_ = base_codes_;
        target_[measure_code_] = uint16_t(base_codes_[measure_code_] + delta_);
        measure_window(sums, window_start_slot, slot, actions);
        return;
    }

    response_.set_noise(uint32_t(std::min<uint64_t>(noise_sum_ >> 4, 0xFFFFFFFFu)));

    // Least-squares codes for the pre-cancelled channel plus the mean of the steps
    CoefficientSet residual{};
    for (int k = 0; k < kLags; ++k) {
        residual[k].i = int32_t(sat(precancel_[k].i + rnd(residual_sum_[k].i, 4), 24));
        residual[k].q = int32_t(sat(precancel_[k].q + rnd(residual_sum_[k].q, 4), 24));
    }
    const Steps solved = TapSolve(response_, last_snapshot_, residual).step(Steps{});
    snapshot_cycles_ += kSetColumnCycles + kMeasureSolveCycles + kRampDivideCycles;
    reference_sums_ = last_snapshot_;
    for (int j = 0; j < kCodes; ++j)
        target_[j] = clamp_code(int64_t(base_codes_[j]) + solved[j], settings_.dither,
                                65535 - settings_.dither);
    actions->bypass = true;
    phase_ = Phase::Ramp;
    status_.phase = phase_;
    last_step_ = Steps{};
    ramp_window(snapshot, slot, actions, false);
}

void TapController::ramp_window(const Solution& solution, uint64_t slot, Actions* actions, bool measured)
{
    if (measured) {
        const uint32_t value = fixes_.correlated_residual ? solution.residual : solution.total;
        record(codes_, last_step_, value, EntryKind::Ramp, actions, false);
    }

    if (codes_ == target_) {
        ramp_done_ = true;
        phase_ = Phase::Track;
        status_.phase = phase_;
        anchor_ = codes_;
        dither_half_ = 0;
        half_count_ = 0;
        Codes next = codes_;
        next[dither_code_] = uint16_t(next[dither_code_] + settings_.dither);
        issue(actions, next, slot);
        return;
    }

    // Step along the straight line to the target
    Steps raw{};
    int largest = 0;
    for (int j = 0; j < kCodes; ++j) {
        raw[j] = int(target_[j]) - int(codes_[j]);
        largest = std::max(largest, std::abs(raw[j]));
    }
    if (largest > step_limit_)
        for (int j = 0; j < kCodes; ++j)
            raw[j] = int(int64_t(raw[j]) * step_limit_ / largest);
    const Steps step = clamp_update(raw, 0);
    bool moved = false;
    for (int j = 0; j < kCodes; ++j) {
        codes_[j] = uint16_t(int(codes_[j]) + step[j]);
        moved = moved || step[j] != 0;
    }
    last_step_ = step;
    if (!moved && ++held_updates_ >= kHoldLimit) {
        ++status_.reconvergences;
        start_measure(slot, actions);
        return;
    }
    ++status_.updates;
    issue(actions, codes_, slot);
}

void TapController::track_window(const WindowSums& sums, uint64_t slot, Actions* actions)
{
    const int dither = settings_.dither;

    // Each half of a pair spans half a snapshot
    const int half_windows = std::max(1, snapshot_windows() / 2);
    if (half_count_ == 0)
        half_sums_ = sums;
    else
        half_sums_.add(sums);
    if (++half_count_ < half_windows)
        return;
    half_count_ = 0;
    const Solution half = solve_window(half_sums_, half_windows * window_samples(), kEngineBits);
    if (gradient_ == Gradient::PowerDifference)
        work_cycles_ += kPairMeasureCycles;

    // First half of a pair: +d done, now -d
    if (dither_half_ == 0) {
        if (gradient_ == Gradient::Correlation)
            setup_cycles_ = kTapSetupCycles;
        first_half_ = half;
        first_sums_ = half_sums_;
        dither_half_ = 1;
        Codes next = codes_;
        next[dither_code_] = uint16_t(next[dither_code_] - dither);
        issue(actions, next, slot);
        return;
    }

    // Second half: solve the pair's sums together, record and update
    WindowSums pair = first_sums_;
    pair.add(half_sums_);
    const Solution mean = solve_window(pair, 2 * half_windows * window_samples(), kEngineBits);
    work_cycles_ += kPairMeasureCycles;
    const bool correlated = fixes_.correlated_residual;
    const uint32_t plus_value = correlated ? first_half_.residual : first_half_.total;
    const uint32_t minus_value = correlated ? half.residual : half.total;
    const uint32_t value = correlated ? mean.residual : mean.total;

    // A new reference spectrum moves the measure by itself, so raise the baseline to this pair
    // The pair that holds the change mixes two spectra, so it makes no update
    const uint32_t drift = mean.spectrum > baseline_spectrum_ ? mean.spectrum - baseline_spectrum_
                                                               : baseline_spectrum_ - mean.spectrum;
    const bool jump = drift > baseline_spectrum_ / 4 + 256;
    if (jump) {
        baseline_ = std::max(baseline_, value);
        last_good_residual_ = std::max(last_good_residual_, value);
        baseline_spectrum_ = mean.spectrum;
        ++status_.rebased;
    }

    // Follow a wider spectrum, and under a narrower one correct only the change since it began
    const uint32_t margin = reference_spectrum_ / 4 + 256;
    if (mean.spectrum + margin < reference_spectrum_) {
        reference_spectrum_ = mean.spectrum;
        reference_sums_ = pair;
    }
    const bool narrow = mean.spectrum > reference_spectrum_ + margin;
    if (!narrow) {
        narrowed_ = false;
        capture_pending_ = false;
    } else if (jump || !narrowed_) {
        narrowed_ = true;
        capture_pending_ = true;
    } else if (capture_pending_) {
        held_cross_ = relative_cross(pair);
        work_cycles_ += kCaptureCycles;
        anchor_ = codes_;
        capture_pending_ = false;
        ++status_.captures;
    }
    const bool good = record(codes_, last_step_, value, EntryKind::Track, actions, false);

    // Hold the codes while the spectrum settles
    const bool settled = !jump && !capture_pending_;
    Steps raw{};
    std::optional<TapSolve> solve;
    if (settled && gradient_ == Gradient::Correlation) {
        // Solve the step with the load pulling toward the anchor
        solve.emplace(response_, first_sums_, pair, narrowed_ ? &held_cross_ : nullptr);
        Steps offset{};
        for (int j = 0; j < kCodes; ++j)
            offset[j] = int(codes_[j]) - int(anchor_[j]);
        raw = solve->step(offset);
        work_cycles_ += kPairProjectionCycles + kStepCycles;

        // Halve the gain for every 6 dB that uncorrelated power adds to the pair
        int shift = 1;
        for (uint64_t level = 4; shift < 4 && uint64_t(mean.total) >= level * std::max<uint32_t>(mean.residual, 1); level *= 4)
            ++shift;
        for (int j = 0; j < kCodes; ++j)
            raw[j] = int32_t(rnd(raw[j], shift));

        // Halve the step until the digital stage can follow its change, once the canceller is active
        for (int halving = 0; status_.converged && halving < kCodeBits; ++halving) {
            work_cycles_ += kChangeLimitCycles;
            if (response_.change_within(reference_sums_, raw, kChangeLimitLog2))
                break;
            for (int j = 0; j < kCodes; ++j)
                raw[j] = int32_t(rnd(raw[j], 1));
        }
    } else if (settled && dither > 0) {
        // Newton step on one code from the power difference and the code's measured response
        int64_t norm = 0;
        for (const Wide& w : response_.columns()[dither_code_])
            norm += w.i * w.i + w.q * w.q;
        if (norm > 0) {
            const __int128 difference = int64_t(plus_value) - int64_t(minus_value);
            const __int128 numerator = difference * (__int128(1) << 20) * delta_ * delta_;
            const __int128 step = -numerator / (__int128(dither) * norm);
            raw[dither_code_] = int32_t(std::clamp<__int128>(step / 2, -65535, 65535));
        }
    }
    if (update_hook_)
        update_hook_(raw, codes_);

    // Converged once a run of updates lowered the baseline by less than 1 dB
    const int run = gradient_ == Gradient::Correlation ? kConvergedUpdates : 2 * kCodes;
    if (quiet_updates_ == 0)
        run_start_baseline_ = baseline_;
    ++quiet_updates_;

    Steps step = clamp_update(raw, dither);
    bool bound = false;
    for (int j = 0; j < kCodes; ++j) {
        bound = bound || step[j] != std::clamp(raw[j], dither - step_limit_, step_limit_ - dither);
        codes_[j] = uint16_t(int(codes_[j]) + step[j]);
    }
    last_step_ = step;
    ++status_.updates;

    // Let the anchor follow the codes only where the pair's spectrum sees them, and not at all under a narrowed one
    if (solve && !narrowed_) {
        after_cycles_ += kFollowCycles;
        Steps follow{};
        for (int j = 0; j < kCodes; ++j)
            follow[j] = int(codes_[j]) - int(anchor_[j]);
        for (int pass = 0; pass < kFollowPasses; ++pass) {
            const Steps held = solve->held(follow);
            for (int j = 0; j < kCodes; ++j)
                follow[j] -= held[j];
        }
        for (int j = 0; j < kCodes; ++j)
            anchor_[j] = clamp_code(int(anchor_[j]) + follow[j], 0, 65535);
    }

    // Hold at the reach until a newer entry is good
    // Against the fixed baseline a branch held for one convergence run has settled above the
    // good margin, which is a divergence, so restore and let the re-measure judge the leakage.
    if (!good && bound) {
        ++status_.held;
        ++held_updates_;
        if (fixes_.fixed_baseline && held_updates_ >= run) {
            ++status_.held_divergences;
            raise_trigger(Trigger::Divergence, actions);
            return;
        }
        if (held_updates_ >= kHoldLimit) {
            ++status_.reconvergences;
            start_measure(slot, actions);
            return;
        }
    }

    dither_code_ = (dither_code_ + 1) % kCodes;
    dither_half_ = 0;
    bool converged_now = false;
    if (quiet_updates_ >= run) {
        quiet_updates_ = 0;
        converged_now = !status_.converged && scaled(baseline_, kOneDecibel) >= run_start_baseline_;
    }
    if (converged_now) {
        convergence_met_ = true;
        actions->converged = true;
        begin_snapshot(Phase::CancellerSnapshot);
        issue(actions, codes_, slot);
        return;
    }
    Codes next = codes_;
    next[dither_code_] = uint16_t(next[dither_code_] + dither);
    issue(actions, next, slot);
}

}  // namespace txlc
