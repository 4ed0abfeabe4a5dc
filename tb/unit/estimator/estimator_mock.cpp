// Estimator stand-in for the testbench self-test
#include "estimator_mock.h"
#include "estimator_expect.h"

#include <algorithm>
#include <limits>

namespace estimator_tb {

namespace {

int32_t field(uint32_t bus, int lane, int bits)
{
    return txlc::sign_extend(bus >> (bits * lane), bits);
}

void pack(EstimatorMock::Bus192& bus, const txlc::CoefficientSet& weights, bool imaginary)
{
    bus.fill(0);
    for (int k = 0; k < txlc::kLags; ++k) {
        const uint64_t value = uint64_t(uint32_t(imaginary ? weights[k].q : weights[k].i) & 0xFFFFFFu);
        const int low = 24 * k;
        bus[low / 32] |= uint32_t(value << (low % 32));
        if (low % 32 > 8)
            bus[low / 32 + 1] |= uint32_t(value >> (32 - low % 32));
    }
}

void store(std::array<uint64_t, 128>& words, int base, const txlc::WindowSums& sums)
{
    const txlc::WideVector* groups[] = {&sums.cross, &sums.autocorr, &sums.autocorr_odd};
    for (int g = 0; g < 3; ++g)
        for (int k = 0; k < txlc::kLags; ++k) {
            words[base + 16 * g + 2 * k] = uint64_t((*groups[g])[k].i) & 0xFFFFFFFFFFFFull;
            words[base + 16 * g + 2 * k + 1] = uint64_t((*groups[g])[k].q) & 0xFFFFFFFFFFFFull;
        }
    words[base + 48] = uint64_t(sums.received_power) & 0xFFFFFFFFFFFFull;
    words[base + 49] = uint64_t(sums.reference_power) & 0xFFFFFFFFFFFFull;
    words[base + 50] = uint64_t(sums.output_power) & 0xFFFFFFFFFFFFull;
}

// Whether a window is the first of a request's snapshot: the window that starts at the request's first
// slot while its last sample is still to come, or else the first window that starts at or after the request
bool first_member(int64_t request, uint16_t first, int64_t window_start, int64_t window_end, uint16_t window_slot,
                  bool& miss)
{
    const int16_t past = int16_t(uint16_t(window_slot - first));
    miss = false;
    if (past < 0)
        return false;
    if (window_start >= request) {
        miss = past != 0;
        return true;
    }
    return past == 0 && window_end > request;
}

}  // namespace

void EstimatorMock::eval()
{
    if (dp_clk && !last_clk_)
        edge();
    last_clk_ = dp_clk;
}

void EstimatorMock::clear()
{
    estimator_.reset();
    armed_ = false;
    held_.clear();
    detects_.clear();
    solves_.clear();
    snapshots_.clear();
    snap_pending_ = false;
    snap_started_ = false;
    snap_busy = 0;
    requests_.clear();
    plan_ = Plan();
    tails_.clear();
    engine_start_ = -1000000;
    snap_solve_ = -1;
}

void EstimatorMock::take_request(const Request& request)
{
    // Restart the snapshot sums
    snap_pending_ = true;
    snap_started_ = false;
    snap_request_ = request.cycle;
    snap_first_ = request.first;
    snap_count_ = 0;
    snap_samples_ = 0;
    snap_sums_ = txlc::WindowSums();
}

void EstimatorMock::plan_request(int64_t cycle)
{
    // Count a window in progress that the request names, as long as its last sample is still to come
    const int window_slots = 1 << window_log2_;
    const int window_samples = window_slots * (variant_ == txlc::Variant::A ? 1 : 2);
    plan_ = {true, cycle, snap_first, false, 0, 0};
    if (armed_ && window_slot_ == snap_first && cycle < window_start_ + 2 * (window_slots - 1)) {
        plan_.started = true;
        plan_.windows = std::max(1, txlc::kSnapshotSamples / window_samples);
        plan_.seen = 1;
    }
}

bool EstimatorMock::plan_window(int64_t cycle)
{
    // Mark a window of the planned snapshot's tail as it starts
    if (!plan_.valid)
        return false;
    const int64_t open_end = std::numeric_limits<int64_t>::max();
    bool miss = false;
    if (!plan_.started)
        plan_.started = first_member(plan_.request, plan_.first, cycle, open_end, in_slot, miss);
    if (!plan_.started)
        return false;
    const int window_samples = (1 << window_log2_) * (variant_ == txlc::Variant::A ? 1 : 2);
    if (plan_.windows == 0)
        plan_.windows = std::max(1, txlc::kSnapshotSamples / window_samples);
    if (plan_.seen >= plan_.windows)
        return false;
    ++plan_.seen;
    return plan_.windows - plan_.seen < tail_windows(window_log2_);
}

void EstimatorMock::finish_window(int64_t valid_cycle, int64_t window_start, uint16_t window_slot)
{
    Result result;
    result.sums = estimator_.sums();
    result.solution = txlc::solve_window(result.sums, estimator_.window_samples());

    // Leave the tail of the planned snapshot to the snapshot, and solve a window only on a free engine
    bool miss = false;
    const bool tail = tails_[window_start];
    tails_.erase(window_start);
    const int64_t check = valid_cycle + kWindowSolveStart - 1;
    const bool held = check >= engine_start_ + 1 && check <= engine_start_ + solve_hold();
    result.solved = result.solution.valid && !tail && !held;
    if (result.solved)
        engine_start_ = valid_cycle + kWindowSolveStart;
    detects_[valid_cycle + 2 * txlc::kDetectSlots] = result;
    solves_[valid_cycle + 2 * txlc::kSolveSlots] = result;

    // Snapshots take whole windows from their first, and a miss of that window is reported. A request that
    // has come but is not taken yet cancels the snapshot.
    if (!snap_pending_ || !requests_.empty())
        return;
    if (!snap_started_) {
        snap_started_ = first_member(snap_request_, snap_first_, window_start, valid_cycle, window_slot, miss);
        if (!snap_started_)
            return;
    }
    snap_sums_.add(result.sums);
    snap_samples_ += estimator_.window_samples();
    if (++snap_count_ < std::max(1, txlc::kSnapshotSamples / estimator_.window_samples()))
        return;
    Result snapshot;
    snapshot.sums = snap_sums_;
    snapshot.solution = txlc::solve_window(snap_sums_, snap_samples_);
    if (snapshot.solution.valid) {
        snap_solve_ = valid_cycle + kSnapshotSolveStart;
        snap_commit_ = valid_cycle + kSnapshotSolveCommit;
    }
    snapshots_[valid_cycle + 2 * txlc::kSolveSlots] = snapshot;
    snap_pending_ = false;
}

void EstimatorMock::edge()
{
    const int64_t cycle = cycle_++;
    const int halves = variant_ == txlc::Variant::A ? 1 : 2;

    // Read port, two stages
    rd_data = read_stage_;
    read_stage_ = words_[rd_addr & 0x7F];

    det_valid = sol_valid = snap_done = 0;
    if (dp_rst) {
        clear();
        window_log2_ = cfg_det_window;
        estimator_.set_window_log2(window_log2_);
        return;
    }

    // Start the snapshot solve once no request can stop it, and let a request stop it before that and cancel
    // every result not out yet
    if (snap_solve_ >= 0 && cycle >= snap_commit_) {
        engine_start_ = snap_solve_;
        snap_solve_ = -1;
    }
    if (snap_start) {
        snap_solve_ = -1;
        snapshots_.clear();
        plan_request(cycle);
        requests_.push_back({cycle + 10, cycle, snap_first});
        snap_busy = 1;
    }

    // Hold each sample until its canceller output arrives
    if (in_valid) {
        const int window_slots = 1 << window_log2_;
        if (in_slot % window_slots == 0) {
            armed_ = true;
            window_start_ = cycle;
            window_slot_ = in_slot;
            tails_[cycle] = plan_window(cycle);
        }
        Held held;
        held.feed = armed_;
        held.window_start = window_start_;
        held.window_slot = window_slot_;
        for (int h = 0; h < halves; ++h) {
            held.x[h] = {field(x_i, h, 16), field(x_q, h, 16)};
            held.x_stale[h] = (x_stale >> h) & 1;
            held.x_lost[h] = (x_lost >> h) & 1;
            held.d[h] = {field(d_i, h, 14), field(d_q, h, 14)};
            held.d_stale[h] = (d_stale >> h) & 1;
            held.precancel[h] = (precancel >> h) & 1;
        }
        held_[cycle + 10] = held;
    }

    // Take a request once every sample before it has been added
    while (!requests_.empty() && requests_.front().apply <= cycle) {
        take_request(requests_.front());
        requests_.pop_front();
    }
    const auto arrived = held_.find(cycle);
    if (arrived != held_.end()) {
        const Held& held = arrived->second;

        // Report a miss as the window after the missed one starts
        const int16_t past = int16_t(uint16_t(held.window_slot - snap_first_));
        if (held.feed && held.window_start == cycle - 10 && snap_pending_ && !snap_started_ &&
            held.window_start >= snap_request_ && past > 0) {
            ++errors;
            std::printf("%%Error: estimator mock: snap_start after the last sample of its first window %u\n",
                        unsigned(snap_first_));
        }
        for (int h = 0; h < halves && held.feed; ++h) {
            const txlc::CSample o{field(o_i, h, 14), field(o_q, h, 14)};
            if (estimator_.step(held.x[h], held.x_stale[h], held.d[h], held.d_stale[h], o, held.precancel[h],
                                held.x_lost[h]))
                finish_window(cycle - 10, held.window_start, held.window_slot);
        }
        held_.erase(arrived);
    }

    // Results of the next cycle
    const auto detect = detects_.find(cycle + 1);
    if (detect != detects_.end()) {
        const Result& result = detect->second;
        det_valid = 1;
        det_solvable = result.solution.valid;
        det_rho = result.solution.residual;
        det_total = result.solution.total;
        det_spectrum = result.solution.spectrum;
        det_rx_power = uint64_t(result.sums.received_power);
        det_ref_power = uint64_t(result.sums.reference_power);
        det_out_power = uint64_t(result.sums.output_power);
        det_ref_stale = result.sums.reference_stale;
        det_ref_lost = result.sums.reference_lost;
        det_rx_stale = result.sums.received_stale;
        det_precancelled = result.sums.precancelled;
        store(words_, 0, result.sums);
        detects_.erase(detect);
    }
    const auto solve = solves_.find(cycle + 1);
    if (solve != solves_.end()) {
        sol_valid = 1;
        sol_solved = solve->second.solved;
        pack(sol_w_i, solve->second.solved ? solve->second.solution.weights : txlc::CoefficientSet{}, false);
        pack(sol_w_q, solve->second.solved ? solve->second.solution.weights : txlc::CoefficientSet{}, true);
        solves_.erase(solve);
    }
    const auto snapshot = snapshots_.find(cycle + 1);
    if (snapshot != snapshots_.end()) {
        const Result& result = snapshot->second;
        snap_done = 1;
        snap_busy = snap_pending_ || !requests_.empty();
        snap_solvable = result.solution.valid;
        snap_rho = result.solution.residual;
        snap_total = result.solution.total;
        snap_spectrum = result.solution.spectrum;
        pack(snap_w_i, result.solution.weights, false);
        pack(snap_w_q, result.solution.weights, true);
        store(words_, 64, result.sums);
        snapshots_.erase(snapshot);
    }
}

}  // namespace estimator_tb
