// Estimator expected results
#include "estimator_expect.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <limits>
#include <stdexcept>
#include <string>

namespace estimator_tb {

namespace {

// First reset assertion after a slot, as a cycle
int64_t reset_after(const Case& test_case, int slot)
{
    int64_t cut = std::numeric_limits<int64_t>::max();
    for (int start : test_case.reset_at)
        if (start > slot)
            cut = std::min(cut, valid_cycle(start));
    return cut;
}

// Keep every result clear of a reset edge, where its fate would depend on the cycle convention
void check_edge(int64_t cycle, int64_t edge, const char* what)
{
    if (cycle != std::numeric_limits<int64_t>::max() && edge != std::numeric_limits<int64_t>::max() &&
        std::abs(cycle - edge) <= 2)
        throw std::runtime_error(std::string(what) + " at cycle " + std::to_string(cycle) +
                                 " falls on the edge at cycle " + std::to_string(edge) + ", move it in the case list");
}

// Whether the LDL^H of a window clamps a diagonal entry, factored as the solve does
bool clamps(const txlc::WindowSums& sums)
{
    const int shift = txlc::normalize_shift(sums.autocorr[0].i, 30);
    std::array<std::array<txlc::Wide, txlc::kLags>, txlc::kLags> lower{};
    for (int i = 0; i < txlc::kLags; ++i)
        for (int j = 0; j <= i; ++j) {
            const txlc::Wide& entry = j % 2 == 0 ? sums.autocorr[i - j] : sums.autocorr_odd[i - j];
            lower[i][j] = {txlc::shift_round(entry.i, shift), txlc::shift_round(entry.q, shift)};
        }
    txlc::HermitianSolver solver;
    return !solver.factor(lower, 12);
}

// In_valid cycle of the last slot of the snapshot that a request plans, or -1 past the case
int64_t planned_end(const std::vector<WindowResult>& windows, const Request& request)
{
    const size_t first = request.first_window;
    if (first >= windows.size())
        return -1;
    const size_t last = first + snapshot_windows(windows[first].samples) - 1;
    return last < windows.size() ? valid_cycle(windows[last].last_slot) : -1;
}

int bit_length(int64_t value)
{
    uint64_t magnitude = uint64_t(value < 0 ? -value : value);
    int bits = 0;
    for (; magnitude; magnitude >>= 1)
        ++bits;
    return bits;
}

}  // namespace

std::string describe(const Expected& expected)
{
    int stale = 0, lost = 0, received = 0, precancelled = 0, unsolvable = 0, clamped = 0;
    int rho_max = 0, total_max = 0, weight_max = 0, widest = 0;
    for (const WindowResult& window : expected.windows) {
        const txlc::WindowSums& sums = window.sums;
        stale += sums.reference_stale;
        lost += sums.reference_lost;
        received += sums.received_stale;
        precancelled += sums.precancelled;
        unsolvable += !window.solution.valid;
        clamped += clamps(sums);
        rho_max += window.solution.residual == 0xFFFFFFFFu;
        total_max += window.solution.total == 0xFFFFFFFFu;
        bool saturated = false;
        for (const txlc::CSample& weight : window.solution.weights)
            saturated = saturated || std::abs(weight.i) >= (1 << 23) - 1 || std::abs(weight.q) >= (1 << 23) - 1;
        weight_max += saturated;
        for (const txlc::WideVector* group : {&sums.cross, &sums.autocorr, &sums.autocorr_odd})
            for (const txlc::Wide& entry : *group)
                widest = std::max({widest, bit_length(entry.i), bit_length(entry.q)});
        widest = std::max({widest, bit_length(sums.received_power), bit_length(sums.reference_power)});
    }
    int solved = 0, tails = 0, skipped = 0;
    for (const WindowResult& window : expected.windows) {
        solved += window.solved;
        tails += window.tail;
        skipped += window.solution.valid && !window.solved;
    }
    for (const SnapshotResult& snapshot : expected.snapshots) {
        clamped += clamps(snapshot.sums);
        for (const txlc::WideVector* group : {&snapshot.sums.cross, &snapshot.sums.autocorr})
            for (const txlc::Wide& entry : *group)
                widest = std::max({widest, bit_length(entry.i), bit_length(entry.q)});
    }
    char text[600];
    std::snprintf(text, sizeof text,
                  "windows with a stale reference %d, lost reference %d, stale received %d, precancelled %d, "
                  "unsolvable %d, clamped D %d, rho at its limit %d, total at its limit %d, saturated W %d, "
                  "widest sum %d bits, solved %d, in a snapshot tail %d, solvable but not solved %d",
                  stale, lost, received, precancelled, unsolvable, clamped, rho_max, total_max, weight_max, widest,
                  solved, tails, skipped);
    return text;
}

int64_t valid_cycle(int slot)
{
    return kLeadCycles + 2 * int64_t(slot);
}

std::vector<bool> lost_flags(const Case& test_case, const std::vector<Sample>& samples)
{
    // Each sample parity keeps its own run in B, as each reference group does in the link shell
    const int per_slot = samples_per_slot(test_case.variant);
    std::vector<bool> lost(samples.size(), false);
    int run[2] = {0, 0};
    for (size_t n = 0; n < samples.size(); ++n) {
        if (in_reset(test_case, int(n) / per_slot))
            continue;
        const int group = per_slot == 1 ? 0 : int(n % 2);
        run[group] = samples[n].x_stale ? run[group] + 1 : 0;
        lost[n] = run[0] >= txlc::kStaleRunLost || run[1] >= txlc::kStaleRunLost;
    }
    return lost;
}

Expected run_model(const Case& test_case, const std::vector<Sample>& samples)
{
    const int per_slot = samples_per_slot(test_case.variant);
    const int total_slots = int(samples.size()) / per_slot;
    const std::vector<bool> lost = lost_flags(test_case, samples);

    Expected expected;
    txlc::Estimator estimator(test_case.variant);
    estimator.set_window_log2(test_case.window_log2);
    bool armed = false;
    bool resetting = false;
    for (int slot = 0; slot < total_slots; ++slot) {
        // Hold the estimator in reset, then restart it on release
        if (in_reset(test_case, slot)) {
            resetting = true;
            continue;
        }
        if (resetting) {
            resetting = false;
            estimator.reset();
            armed = false;
        }

        // Start windows on slot counts that are multiples of the window
        const int window_slots = 1 << window_at(test_case, slot);
        if (!armed && (test_case.slot_base + slot) % window_slots == 0) {
            armed = true;
            estimator.set_window_log2(window_at(test_case, slot));
        }
        if (!armed)
            continue;
        for (int h = 0; h < per_slot; ++h) {
            const size_t n = size_t(slot) * per_slot + h;
            const Sample& sample = samples[n];
            if (!estimator.step(sample.x, sample.x_stale, sample.d, sample.d_stale, sample.o, sample.use_output,
                                lost[n]))
                continue;
            WindowResult result;
            result.index = expected.windows.size();
            result.last_slot = slot;
            result.first_slot = slot + 1 - window_slots;
            result.sums = estimator.sums();
            result.solution = txlc::solve_window(result.sums, estimator.window_samples());
            result.samples = estimator.window_samples();
            expected.windows.push_back(result);
        }
    }

    // Results due at or after a reset assertion never come out
    for (WindowResult& window : expected.windows) {
        const int64_t cut = reset_after(test_case, window.last_slot);
        window.det_cycle = valid_cycle(window.last_slot) + kDetectCycles;
        window.sol_cycle = valid_cycle(window.last_slot) + kSolveCycles;
        check_edge(window.det_cycle, cut, "detect result");
        check_edge(window.sol_cycle, cut, "solve result");
        window.det_due = window.det_cycle < cut;
        window.sol_due = window.sol_cycle < cut;
    }

    // Requests reach the RTL late by the case's cycles, snap_first naming the model's first window. A request
    // of the follow list comes at a cycle relative to the end of the snapshot that the request before it
    // planned, and the model takes it in the slot of that cycle.
    std::vector<Request>& requests = expected.requests;
    const size_t placed = test_case.snapshot_at.size();
    for (size_t r = 0; r < placed + test_case.snapshot_follow.size(); ++r) {
        Request request;
        if (r < placed) {
            request.model_slot = test_case.snapshot_at[r];
            request.model_cycle = valid_cycle(request.model_slot) + 1;
            request.cycle = request.model_cycle + (test_case.snapshot_late.empty() ? 0 : test_case.snapshot_late[r]);
        } else {
            const int64_t end = planned_end(expected.windows, requests.back());
            if (end < 0)
                throw std::runtime_error("snapshot request " + std::to_string(r) +
                                         " follows a snapshot that does not end within the case");
            request.cycle = end + test_case.snapshot_follow[r - placed];
            request.model_slot = int((request.cycle - kLeadCycles - 1) / 2);
            request.model_cycle = valid_cycle(request.model_slot) + 1;
        }
        const int rtl_slot = int((request.cycle - kLeadCycles) / 2);
        if (request.model_slot < 0)
            throw std::runtime_error("snapshot request " + std::to_string(r) + " before the first slot");
        if (in_reset(test_case, request.model_slot) || in_reset(test_case, rtl_slot))
            throw std::runtime_error("snapshot request in a reset");
        if (reset_after(test_case, request.model_slot) <= request.cycle)
            throw std::runtime_error("a reset falls between the model's and the RTL's snapshot request " +
                                     std::to_string(r));
        if (!requests.empty() && request.cycle <= requests.back().cycle + 2)
            throw std::runtime_error("snapshot request " + std::to_string(r) + " reaches the RTL before the last one");

        size_t first = 0;
        while (first < expected.windows.size() && expected.windows[first].first_slot <= request.model_slot)
            ++first;
        const int window_slots = 1 << window_at(test_case, request.model_slot);
        const int first_slot = first < expected.windows.size()
                                   ? test_case.slot_base + expected.windows[first].first_slot
                                   : ((test_case.slot_base + request.model_slot) & ~(window_slots - 1)) + window_slots;
        request.first = uint16_t(first_slot & 0xFFFF);
        request.model_window = first;
        request.first_window = first;
        request.position = "before its first window";

        // After the first window's last sample the RTL misses it and starts with the next window
        if (first < expected.windows.size()) {
            const int64_t start = valid_cycle(expected.windows[first].first_slot);
            const int64_t last = valid_cycle(expected.windows[first].last_slot);
            if (request.cycle >= last) {
                request.miss = true;
                request.position = "after the last sample of its first window, a schedule miss";
                size_t next = first;
                while (next < expected.windows.size() && valid_cycle(expected.windows[next].first_slot) < request.cycle)
                    ++next;
                request.first_window = next;
                request.error_from = request.cycle;
                request.error_to = (next < expected.windows.size() ? valid_cycle(expected.windows[next].first_slot)
                                                                    : std::numeric_limits<int64_t>::max() / 2) + 16;
            } else if (request.cycle >= start) {
                request.position = "in slot " + std::to_string((request.cycle - start) / 2) + ", cycle " +
                                   std::to_string((request.cycle - start) % 2 + 1) + " of its first window";
            }
        }

        // Name the request's place in the snapshot that it may cancel, once that snapshot's first window has begun
        if (!requests.empty() && requests.back().first_window < expected.windows.size()) {
            const int64_t end = planned_end(expected.windows, requests.back());
            const int64_t begin = valid_cycle(expected.windows[requests.back().first_window].first_slot);
            if (end >= 0 && request.cycle > begin)
                request.position += std::string(", E ") + (request.cycle < end ? "- " : "+ ") +
                                    std::to_string(std::abs(request.cycle - end)) + " of the snapshot of request " +
                                    std::to_string(requests.size() - 1);
        }
        requests.push_back(request);
    }

    // Snapshots add the windows from the first that the RTL takes
    for (size_t r = 0; r < requests.size(); ++r) {
        const Request& request = requests[r];
        const size_t first = request.first_window;
        if (first == expected.windows.size())
            continue;
        const int count = snapshot_windows(expected.windows[first].samples);
        if (first + count > expected.windows.size())
            continue;
        bool contiguous = true;
        for (int w = 1; w < count; ++w)
            contiguous = contiguous &&
                         expected.windows[first + w].first_slot == expected.windows[first + w - 1].last_slot + 1;
        if (!contiguous)
            continue;
        SnapshotResult snapshot;
        snapshot.request = r;
        snapshot.request_slot = request.model_slot;
        snapshot.request_cycle = request.cycle;
        snapshot.first_window = first;
        snapshot.windows = count;
        for (int w = 0; w < count; ++w)
            snapshot.sums.add(expected.windows[first + w].sums);
        snapshot.last_slot = expected.windows[first + count - 1].last_slot;
        snapshot.end_cycle = valid_cycle(snapshot.last_slot);
        snapshot.done_cycle = snapshot.end_cycle + kSolveCycles;
        snapshot.solution = txlc::solve_window(snapshot.sums, expected.windows[first].samples * count);

        // A reset drops it. A later request stops its solve before the solve commit and cancels its result
        // before the snap_done cycle.
        const int64_t cut = reset_after(test_case, request.model_slot);
        const int64_t next = r + 1 < requests.size() ? requests[r + 1].cycle : std::numeric_limits<int64_t>::max();
        check_edge(snapshot.done_cycle, cut, "snapshot result");
        check_edge(snapshot.end_cycle + kSnapshotSolveStart, cut, "snapshot solve start");
        snapshot.cancel_cycle = std::min(cut, next);
        snapshot.solves = snapshot.solution.valid && snapshot.end_cycle + kSnapshotSolveStart < cut &&
                          next >= snapshot.end_cycle + kSnapshotSolveCommit;
        if (snapshot.done_cycle < cut && next >= snapshot.end_cycle + kSnapshotDoneCommit)
            expected.snapshots.push_back(snapshot);
        else if (next < cut || snapshot.solves)
            expected.cancelled.push_back(snapshot);
    }
    predict_solves(test_case, expected);
    return expected;
}

namespace {
int solve_steps = kSolveStepsText;
}  // namespace

void set_solve_steps(int steps)
{
    solve_steps = steps;
}

int64_t solve_hold()
{
    return solve_steps + kSolveOverhead;
}

int tail_windows(int window_log2)
{
    // A window solve must be over before the snapshot of a window this many windows on starts
    const int64_t cycles = 2 * (int64_t(1) << window_log2);
    const int64_t span = kWindowSolveStart + solve_hold() + 1 - kSnapshotSolveStart;
    return int((span + cycles - 1) / cycles);
}

int snapshot_windows(int window_samples)
{
    return std::max(1, txlc::kSnapshotSamples / window_samples);
}

void predict_solves(const Case& test_case, Expected& expected)
{
    std::vector<WindowResult>& windows = expected.windows;

    // Mark the tail of the snapshot that each request planned, counted from its own first window, in the
    // windows that start before a later request or a reset cancels it. A window keeps its mark after that,
    // also as the first member of the next snapshot.
    const std::vector<Request>& requests = expected.requests;
    for (size_t r = 0; r < requests.size(); ++r) {
        const int64_t restart = r + 1 < requests.size() ? requests[r + 1].cycle : std::numeric_limits<int64_t>::max();
        const int64_t cut = std::min(reset_after(test_case, requests[r].model_slot), restart);
        const size_t first = requests[r].first_window;
        if (first == windows.size())
            continue;
        const int count = snapshot_windows(windows[first].samples);
        const int tail = tail_windows(window_at(test_case, windows[first].first_slot));
        for (int w = std::max(0, count - tail); w < count && first + w < windows.size(); ++w) {
            if (cut >= valid_cycle(windows[first + w].first_slot) + kTailMarkCommit)
                windows[first + w].tail = true;
        }
    }

    // Walk the solve starts in time order, a reset ending any solve. A snapshot that a request cancels
    // after its solve commit holds the engine as one that comes out.
    struct Start {
        int64_t cycle;
        int64_t epoch_end;
        SnapshotResult* snapshot;
        size_t index;
    };
    std::vector<Start> starts;
    for (size_t w = 0; w < windows.size(); ++w) {
        const int64_t end = valid_cycle(windows[w].last_slot);
        starts.push_back({end + kWindowSolveStart, reset_after(test_case, windows[w].last_slot), nullptr, w});
    }
    for (std::vector<SnapshotResult>* group : {&expected.snapshots, &expected.cancelled})
        for (SnapshotResult& snapshot : *group)
            if (snapshot.solves)
                starts.push_back({snapshot.end_cycle + kSnapshotSolveStart, reset_after(test_case, snapshot.last_slot),
                                  &snapshot, 0});
    std::stable_sort(starts.begin(), starts.end(),
                     [](const Start& a, const Start& b) { return a.cycle < b.cycle; });

    int64_t last_start = std::numeric_limits<int64_t>::min() / 2;
    int64_t last_epoch = -1;
    for (const Start& start : starts) {
        if (start.epoch_end != last_epoch) {
            last_epoch = start.epoch_end;
            last_start = std::numeric_limits<int64_t>::min() / 2;
        }
        const bool held = start.cycle - 1 >= last_start + 1 && start.cycle - 1 <= last_start + solve_hold();
        if (start.snapshot) {
            if (start.cycle <= last_start + solve_hold())
                throw std::runtime_error("testbench: the solve rule gives the snapshot of request " +
                                         std::to_string(start.snapshot->request) + " a busy engine at cycle " +
                                         std::to_string(start.cycle));
            start.snapshot->solve_start = start.cycle;
            last_start = start.cycle;
            continue;
        }
        WindowResult& window = windows[start.index];
        if (!window.solution.valid || window.tail || held)
            continue;
        window.solved = true;
        window.solve_start = start.cycle;
        last_start = start.cycle;
    }
}

}  // namespace estimator_tb
