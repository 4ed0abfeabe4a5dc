// Leakage estimator and analog tap controller
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <vector>

#include "txlc/datapath.h"

namespace txlc {

constexpr int kLags = 8;
constexpr int kCodes = 8;
constexpr uint16_t kIdle = 0x8000;
constexpr int kHistoryDepth = 256;
constexpr int kDetectSlots = 64;
constexpr int kStaleRunLost = 4;   // stale reference words in a row that make a lost reference
constexpr int kSolveSlots = 512;
constexpr int kSnapshotSamples = 4096;
constexpr int kHoldLimit = 64;

// Slots from a trigger to the sequencer's bypass command, which the canceller applies two slots
// later: from the detect slot for the supervisor rules, from the act slot for a held pair
constexpr int kTriggerCommandSlots = 6;
constexpr int kHeldCommandSlots = 48;

// Tap controller solve engine, in dp_clk cycles (two a slot)
// Each kernel's constant bounds the RTL engine's kernel, start to done, with 64 cycles for the
// sequencer's mailbox writes, start, done and result reads and about 3 % to spare. The RTL acts
// at the slots that these bounds give, so a faster engine changes no result.
constexpr int kEngineBits = 36;
constexpr int kSumsReadyCycles = 190;          // det_valid at 128, then 51 sum words at one a cycle
constexpr int kSnapshotReadyCycles = 1086;     // snap_done at 1,024, then the snapshot's 51 words
constexpr int kResponseClearCycles = 224;      // RESPONSE_CLEAR
constexpr int kSetColumnCycles = 144;          // SET_COLUMN
constexpr int kMeasureSolveCycles = 4736;      // MEASURE_SOLVE
constexpr int kPairMeasureCycles = 256;        // PAIR_MEASURE
constexpr int kTapSetupCycles = 3952;          // TAP_SETUP
constexpr int kPairProjectionCycles = 336;     // PROJECT, held cross-correlation included
constexpr int kStepCycles = 544;               // STEP
constexpr int kFollowCycles = 1976;            // FOLLOW, all four passes
constexpr int kChangeLimitCycles = 895;        // CHANGE_LIMIT
constexpr int kCaptureCycles = 784;            // HELD_CROSS, the capture of h
constexpr int kRampDivideCycles = 256;         // the sequencer's clamp and eight divisions of the first ramp step
constexpr int kFollowPasses = 4;

using Codes = std::array<uint16_t, kCodes>;
using Steps = std::array<int32_t, kCodes>;

struct Wide {
    int64_t i = 0;
    int64_t q = 0;
};

using WideVector = std::array<Wide, kLags>;
using CoefficientSet = std::array<CSample, kLags>;

// Host settings as written to the registers
struct Settings {
    int step_limit = 256;
    int window_log2 = 8;
    int good_margin = 6492;
    int divergence_margin = 32535;
    int digital_margin = 8173;
    int reference_floor = 64;
    int dither = 16;
};

// Register legal ranges
struct SettingRange {
    int low;
    int high;
    int reset;
};
SettingRange step_limit_range();
SettingRange window_log2_range();
SettingRange good_margin_range();
SettingRange divergence_margin_range();
SettingRange digital_margin_range();
SettingRange reference_floor_range();
SettingRange dither_range();
bool settings_legal(const Settings& settings);

// Model switches for the faults found in the plan, all on in the design
struct Fixes {
    bool correlated_residual = true;  // (a)
    bool remeasure_restore = true;    // (b)
    bool osc_settings = true;         // (c)
    bool fixed_baseline = true;       // (d)
    bool code_readback = true;        // (e)
    bool stale_run = true;            // lone stale words are no lost reference
};

enum class Gradient { Correlation, PowerDifference };

// Restore timeline at the oscillator's slowest frequency
struct Timeline {
    double osc_nominal_hz = 310e6 / 11.0;
    double osc_tolerance = 0.15;
    int frame_cycles = 52;
    int ldac_cycles = 4;
    int sync_cycles = 3;
    double dac_settle_s = 2e-6;
    double budget_s = 100e-6;
    double slot_s = 1.0 / 61.44e6;

    double osc_slowest_hz() const { return osc_nominal_hz * (1.0 - osc_tolerance); }
    double osc_fastest_hz() const { return osc_nominal_hz * (1.0 + osc_tolerance); }
    double update_s(int frames, double osc_hz) const;
    double worst_detection_s(int window_log2) const;
    int reach_updates(int window_log2) const;
    int guard_slots(int frames) const;
};

// Block correlations of one window
struct WindowSums {
    WideVector cross{};
    WideVector autocorr{};
    WideVector autocorr_odd{};
    int64_t received_power = 0;
    int64_t reference_power = 0;
    int64_t output_power = 0;
    bool reference_stale = false;
    bool reference_lost = false;
    bool received_stale = false;
    bool precancelled = true;
    void add(const WindowSums& other);
};

class Estimator {
public:
    explicit Estimator(Variant variant);
    void reset();
    void set_window_log2(int window_log2);
    int window_samples() const { return window_samples_; }

    // Returns true on the last sample of a window; sums() then holds that window
    bool step(CSample x16, bool x_stale, CSample d14, bool d_stale, CSample o14, bool use_output = false,
              bool x_lost = false);
    const WindowSums& sums() const { return last_; }
    uint64_t windows() const { return windows_; }

    // Snapshot of the max(1, kSnapshotSamples / window samples) windows that start after the call,
    // which also cancels any snapshot not yet done
    void start_snapshot();

    // True after the step that ended a snapshot's last window, with that snapshot's sums
    bool snapshot_done() const { return snapshot_done_; }
    const WindowSums& snapshot() const { return snapshot_last_; }
    int snapshot_samples() const { return snapshot_samples_; }
    uint64_t snapshot_serial() const { return snapshot_serial_; }

private:
    Variant variant_;
    int window_samples_ = 256;
    int position_ = 0;
    uint64_t windows_ = 0;
    bool snapshot_pending_ = false;
    bool snapshot_open_ = false;
    bool snapshot_done_ = false;
    int snapshot_remaining_ = 0;
    int snapshot_samples_ = 0;
    uint64_t snapshot_serial_ = 0;
    WindowSums snapshot_running_;
    WindowSums snapshot_last_;
    std::array<CSample, kLags> x_history_{};
    std::array<bool, kLags> x_stale_{};
    WindowSums running_;
    WindowSums last_;
};

// Fixed-point LDL^H of a loaded 8x8 Hermitian matrix
class HermitianSolver {
public:
    bool factor(const std::array<std::array<Wide, kLags>, kLags>& lower, int load_shift, int64_t least_load = 0);
    void solve(const WideVector& rhs, int out_shift, WideVector* x, WideVector* z) const;
    int64_t diagonal(int index) const { return d_[index]; }
    int64_t reciprocal(int index) const { return inverse_[index]; }
    int64_t load() const { return load_; }

private:
    int64_t load_ = 0;
    std::array<std::array<Wide, kLags>, kLags> l_{};
    std::array<int64_t, kLags> d_{};
    std::array<int64_t, kLags> inverse_{};
};

struct Solution {
    CoefficientSet weights{};
    uint32_t residual = 0;      // correlated residual over reference power, Q8.24
    uint32_t total = 0;         // received power over reference power, Q8.24
    uint64_t reference_mean = 0;
    uint32_t spectrum = 0;      // sum of |r_l|^2 over lags 1 to 7, over r0^2, Q16
    bool valid = false;
};

int normalize_shift(int64_t value, int bits);
WideVector relative_cross(const WindowSums& sums);
int64_t shift_round(int64_t value, int shift);
Solution solve_window(const WindowSums& sums, int window_samples);

// Window solve with R' and p' saturated to operand_bits, as the tap controller's engine takes them
Solution solve_window(const WindowSums& sums, int window_samples, int operand_bits);
uint32_t power_ratio(int64_t numerator, int64_t denominator);

// Tap-response matrix and its least-squares solve
class TapResponse {
public:
    void clear();
    void set_column(int code, const CoefficientSet& plus, const CoefficientSet& minus, int delta);
    const std::array<WideVector, kCodes>& columns() const { return column_; }
    int delta() const { return delta_; }

    // True when a code step changes the residual by at most 2^-limit_log2 of the reference power
    bool change_within(const WindowSums& sums, const Steps& step, int limit_log2) const;

    // Mean uncorrelated power of the step snapshots, Q8.24 of the reference power
    void set_noise(uint32_t noise) { noise_ = noise; }
    uint32_t noise() const { return noise_; }

private:
    std::array<WideVector, kCodes> column_{};
    int delta_ = 0;
    uint32_t noise_ = 0;
};

// Normal equations of the code steps under one window's reference spectrum, factored once
class TapSolve {
public:
    // Projection from the window's cross-correlation, less a held one (over r0, Q30) if given
    TapSolve(const TapResponse& response, const WindowSums& sums, const WideVector* held = nullptr);

    // As above, with the normal matrix and its load from other sums (the first half of a pair)
    TapSolve(const TapResponse& response, const WindowSums& matrix_sums, const WindowSums& sums,
             const WideVector* held);

    // Projection from a residual channel through the window's autocorrelation
    TapSolve(const TapResponse& response, const WindowSums& sums, const CoefficientSet& residual);

    // Steps to the least-squares codes, with the load pulling toward an anchor offset codes away
    Steps step(const Steps& offset) const;

    // Part of an offset from the anchor that the load holds, in codes
    Steps held(const Steps& offset) const;

private:
    void factor(const std::array<std::array<Wide, kLags>, kLags>& lower, const WideVector& projection);
    WideVector through(const std::array<std::array<Wide, kLags>, kLags>& lower, const CoefficientSet& channel) const;
    WideVector stiffness(const Steps& offset) const;
    Steps codes(const WideVector& rhs) const;

    const TapResponse& response_;
    HermitianSolver solver_;
    WideVector projection_{};
    int64_t reciprocal_ = 0;
};

enum class EntryKind { Track = 0, Ramp = 1, Measure = 2, Restore = 3 };

struct HistoryEntry {
    Codes codes{};
    Steps gradient{};
    uint32_t residual = 0;
    bool good = false;
    EntryKind kind = EntryKind::Track;
};

// 256-entry ring of 9 36-bit words per entry
class History {
public:
    void reset();
    int write(const HistoryEntry& entry);
    void mark_good(int index);
    const HistoryEntry& entry(int index) const { return ring_[index % kHistoryDepth]; }
    int last_good() const { return last_good_; }
    int count() const { return count_; }
    bool full() const;
    static std::array<uint64_t, 9> pack(const HistoryEntry& entry);
    static HistoryEntry unpack(const std::array<uint64_t, 9>& words);

private:
    std::array<HistoryEntry, kHistoryDepth> ring_{};
    int next_ = 0;
    int count_ = 0;
    int last_good_ = -1;
    int since_good_ = 0;
};

enum class Phase { Load, Measure, Ramp, Track, CancellerSnapshot, RestoreWait, Remeasure };

enum class Trigger { None, Divergence, DigitalDivergence, LostReference, Stalled };

// What the controller asks of the datapath and the restore domain after one window
struct Actions {
    bool issue = false;
    Codes codes{};
    int frames = 0;
    bool last_good = false;
    Codes good_codes{};
    bool step_limit = false;
    int step_limit_value = 0;
    Trigger trigger = Trigger::None;
    bool load_canceller = false;
    bool precancel = false;
    bool bypass = false;
    CoefficientSet coefficients{};
    bool request_readback = false;
    bool converged = false;
};

struct ControllerStatus {
    Phase phase = Phase::Load;
    bool converged = false;
    uint32_t baseline = 0;
    uint32_t residual = 0;
    int restores = 0;
    int reconvergences = 0;
    int rebased = 0;
    int held = 0;
    int held_divergences = 0;
    int updates = 0;
    int retakes = 0;
    int captures = 0;
};

class TapController {
public:
    TapController(Variant variant, const Timeline& timeline, const Fixes& fixes, Gradient gradient);
    void reset();
    void write_settings(const Settings& settings);
    const Settings& settings() const { return settings_; }
    int step_limit_in_force() const { return step_limit_; }

    // Supervisor rules on one window, kDetectSlots after its last slot
    Actions on_detect(const WindowSums& sums, const Solution& solution, bool canceller_active);

    // Controller step on one window, made at the slot that act_slot gives
    Actions on_window(const WindowSums& sums, const Solution& solution, uint64_t window_start_slot,
                      uint64_t result_slot);

    // Slot at which the step on a window acts when the controller could make it at slot: kSolveSlots
    // after the window's last slot, or later once the engine has done the step's work
    uint64_t act_slot(const WindowSums& sums, const Solution& solution, uint64_t window_start_slot,
                      uint64_t slot) const;

    // Canceller load that a step acting in slot sends at the start of the slot, before the supervisor's
    // decision on a detect of the same slot is known. Called on the state before that detect: a trigger
    // there stops the step, but the load has gone to the canceller.
    bool early_load(const WindowSums& sums, const Solution& solution, uint64_t window_start_slot, uint64_t slot,
                    Actions* load) const;

    // Snapshots of the estimator: the controller asks for one, the loop issues snap_start at the first
    // slot at which snapshot_due holds, and hands over the result at its last window's solve slot
    bool snapshot_due(uint64_t slot) const;
    void on_snapshot_start(uint64_t slot);
    void on_snapshot(const WindowSums& sums, const Solution& solution, uint64_t last_window_start_slot);

    // Handshakes from the restore domain
    void on_readback(const Codes& codes, const Settings& settings);
    void on_step_limit_ack(int value);
    void on_restore_done(const Codes& codes);

    // Test hook that may rewrite each tracking update before its clamps
    using UpdateHook = std::function<void(Steps&, const Codes&)>;
    void set_update_hook(UpdateHook hook) { update_hook_ = std::move(hook); }

    const ControllerStatus& status() const { return status_; }
    const History& history() const { return history_; }
    const Codes& codes() const { return codes_; }
    const Codes& good_codes() const { return good_codes_; }
    int reach_updates() const;
    const TapResponse& response() const { return response_; }

private:
    Actions window_step(const WindowSums& sums, const Solution& solution, uint64_t window_start_slot,
                        uint64_t result_slot);
    void issue(Actions* actions, const Codes& codes, uint64_t slot);
    void start_measure(uint64_t slot, Actions* actions);
    void measure_window(const WindowSums& sums, uint64_t window_start_slot, uint64_t slot, Actions* actions);
    void ramp_window(const Solution& solution, uint64_t slot, Actions* actions, bool measured = true);
    void track_window(const WindowSums& sums, uint64_t slot, Actions* actions);
    bool record(const Codes& codes, const Steps& gradient, uint32_t residual, EntryKind kind,
                Actions* actions, bool force_good);
    void raise_trigger(Trigger trigger, Actions* actions);
    Steps clamp_update(const Steps& raw, int dither_code) const;
    uint32_t scaled(uint32_t value, int margin_q12) const;
    uint32_t divergence_threshold(uint32_t reference, int margin_q12, uint32_t allowance) const;
    uint32_t noise_allowance(const Solution& solution, int samples) const;
    void apply_pending_limit(Actions* actions);
    void begin_snapshot(Phase next);
    void request_snapshot();
    void drop_snapshot();
    bool snapshot_member(uint64_t window_start_slot) const;
    bool take_snapshot(uint64_t window_start_slot, Solution* result);
    int snapshot_windows() const;
    int window_samples() const;

    Variant variant_;
    Timeline timeline_;
    Fixes fixes_;
    Gradient gradient_;
    Settings settings_;
    Settings requested_;
    int step_limit_ = 0;
    int step_limit_sent_ = 0;

    Phase phase_ = Phase::Load;
    ControllerStatus status_;
    Codes codes_{};
    Codes issued_{};
    Codes good_codes_{};
    Codes base_codes_{};
    Codes target_{};
    Codes anchor_{};
    uint64_t clean_after_slot_ = 0;
    bool readback_requested_ = false;
    bool readback_done_ = false;
    Steps last_step_{};

    // Cold start, and how far it got: the ramp at its target, the convergence rule met
    bool ramp_done_ = false;
    bool convergence_met_ = false;
    TapResponse response_;
    int measure_code_ = 0;
    int measure_sign_ = 0;
    int delta_ = 0;
    CoefficientSet plus_{};
    CoefficientSet precancel_{};
    WideVector residual_sum_{};
    uint64_t noise_sum_ = 0;
    int retakes_ = 0;

    // Snapshots
    bool snapshot_wanted_ = false;
    bool snapshot_open_ = false;
    uint64_t snapshot_slot_ = 0;
    bool snapshot_ready_ = false;
    uint64_t snapshot_window_ = 0;
    WindowSums snapshot_sums_;
    Solution snapshot_result_;
    WindowSums last_snapshot_;

    // Tracking
    int dither_code_ = 0;
    int dither_half_ = 0;
    Solution first_half_;
    WindowSums first_sums_;
    WindowSums half_sums_;
    int half_count_ = 0;
    int quiet_updates_ = 0;
    uint32_t run_start_baseline_ = 0;
    uint32_t baseline_ = 0;
    bool baseline_valid_ = false;
    uint32_t last_good_residual_ = 0;
    uint32_t baseline_spectrum_ = 0;
    uint32_t reference_spectrum_ = 0;
    bool narrowed_ = false;
    bool capture_pending_ = false;
    WideVector held_cross_{};
    WindowSums reference_sums_;
    int held_updates_ = 0;

    UpdateHook update_hook_;

    // Solve engine
    int work_cycles_ = 0;
    int snapshot_cycles_ = 0;
    int setup_cycles_ = 0;
    int after_cycles_ = 0;
    uint64_t engine_free_cycle_ = 0;
    uint64_t act_slot_ = 0;

    History history_;
};

// Load that the step acting in slot sends before a detect of the same slot is decided, from the
// controller's state before that detect and the snapshots handed over in the slot. The closed-loop
// harnesses keep one pending entry a window, oldest first, and call this at the detect of sample n.
template <typename PendingList>
bool load_before_detect(const TapController& before, const PendingList& pending, uint64_t snapshot_serial,
                        uint64_t n, uint64_t slot, Actions* load)
{
    if (pending.empty() || pending.front().ready > n)
        return false;
    const auto& front = pending.front();
    if (front.scheduled && front.due != n)
        return false;

    // Hand the slot's snapshot results to a copy, as the harness does after the detect
    TapController trial(before);
    for (const auto& entry : pending)
        if (entry.snapshot && !entry.snapshot_delivered && entry.ready <= n && entry.snapshot_serial == snapshot_serial)
            trial.on_snapshot(entry.snapshot_sums, entry.snapshot_solution, entry.window_start_slot);
    if (!front.scheduled && trial.act_slot(front.sums, front.solution, front.window_start_slot, slot) != slot)
        return false;
    return trial.early_load(front.sums, front.solution, front.window_start_slot, slot, load);
}

}  // namespace txlc
