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
};

struct SnapshotResult {
    int request_slot = 0;
    int64_t request_cycle = 0;
    uint64_t first_window = 0;
    int windows = 0;
    int last_slot = 0;
    int64_t done_cycle = 0;
    txlc::WindowSums sums;
    txlc::Solution solution;
};

struct Expected {
    std::vector<WindowResult> windows;
    std::vector<SnapshotResult> snapshots;
};

// Reference stale runs that make a lost reference, per sample
std::vector<bool> lost_flags(const Case& test_case, const std::vector<Sample>& samples);

// Counts of the conditions that the case reaches
std::string describe(const Expected& expected);

// Feed the model as the closed-loop harness does: windows aligned to the slot count, restarted by a reset
Expected run_model(const Case& test_case, const std::vector<Sample>& samples);

}  // namespace estimator_tb
