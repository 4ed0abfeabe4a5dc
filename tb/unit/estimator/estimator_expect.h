// Estimator expected results
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "estimator_stimulus.h"
#include "txlc/adapt.h"

namespace estimator_tb {

// Cycles before slot 0, with the reset asserted
constexpr int64_t kLeadCycles = 6;
constexpr int64_t kDetectCycles = 2 * txlc::kDetectSlots;
constexpr int64_t kSolveCycles = 2 * txlc::kSolveSlots;

// Solve rule of the specification: cycles after in_valid of a window's last slot in which a window
// or a snapshot solve starts. A solve holds the engine from the cycle after its start for the
// program's steps and the cycles that fetch the first step and write and report the last.
constexpr int64_t kWindowSolveStart = 103;
constexpr int64_t kSnapshotSolveStart = 106;
constexpr int64_t kSolveOverhead = 19;
constexpr int kSolveStepsText = 748;

// Snapshot request rule, in cycles after in_valid of the last slot of a running snapshot's last window. A
// request before the first keeps the snapshot's solve from starting, and one before the second cancels its
// result (a request in the snap_done cycle comes after it).
constexpr int64_t kSnapshotSolveCommit = kSnapshotSolveStart;
constexpr int64_t kSnapshotDoneCommit = kSolveCycles;

// A request this many cycles or more after the first in_valid of a tail window leaves the window its mark
constexpr int64_t kTailMarkCommit = 1;

// Program steps of the solve engine, the specification's count unless the run names the ROM's
void set_solve_steps(int steps);
int64_t solve_hold();

// Cycle of a slot's in_valid
int64_t valid_cycle(int slot);

struct WindowResult {
    uint64_t index = 0;
    int first_slot = 0;
    int last_slot = 0;
    txlc::WindowSums sums;
    txlc::Solution solution;
    int samples = 0;
    int64_t det_cycle = 0;
    int64_t sol_cycle = 0;
    bool det_due = true;
    bool sol_due = true;
    bool tail = false;
    bool solved = false;
    int64_t solve_start = -1;
};

struct SnapshotResult {
    size_t request = 0;
    int request_slot = 0;
    int64_t request_cycle = 0;
    uint64_t first_window = 0;
    int windows = 0;
    int last_slot = 0;
    int64_t end_cycle = 0;
    int64_t done_cycle = 0;
    txlc::WindowSums sums;
    txlc::Solution solution;
    bool solves = false;
    int64_t solve_start = -1;
    int64_t cancel_cycle = 0;
};

// A snapshot request at the model's slot, and its snap_start at the RTL, which may come later
struct Request {
    int model_slot = 0;
    int64_t model_cycle = 0;
    int64_t cycle = 0;
    uint16_t first = 0;
    size_t model_window = 0;
    size_t first_window = 0;
    bool miss = false;
    int64_t error_from = 0;
    int64_t error_to = 0;
    std::string position;
};

// Snapshots that come out, and those that a later request cancels before their snap_done
struct Expected {
    std::vector<Request> requests;
    std::vector<WindowResult> windows;
    std::vector<SnapshotResult> snapshots;
    std::vector<SnapshotResult> cancelled;
};

// Reference stale runs that make a lost reference, per sample
std::vector<bool> lost_flags(const Case& test_case, const std::vector<Sample>& samples);

// Counts of the conditions that the case reaches
std::string describe(const Expected& expected);

// Feed the model as the closed-loop harness does: windows aligned to the slot count, restarted by a reset
Expected run_model(const Case& test_case, const std::vector<Sample>& samples);

// Windows of a snapshot's tail, whose solve the engine leaves to the snapshot
int tail_windows(int window_log2);

// Windows of a snapshot whose first window has this many samples
int snapshot_windows(int window_samples);

// Mark the windows that the solve rule solves, and check that it leaves every snapshot its start
void predict_solves(const Case& test_case, Expected& expected);

}  // namespace estimator_tb
