// Estimator test stimulus
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "txlc/adapt.h"

namespace estimator_tb {

// One line of the case list
struct Case {
    std::string name;
    txlc::Variant variant = txlc::Variant::A;
    int window_log2 = 8;
    int window_after_reset = 0;
    bool other_window = false;
    int slots = 8192;
    int slot_base = 0;
    uint64_t seed = 1;

    // Reference: "shaped", "full" (full scale), "zero", "sparse" (a few unit samples) or "odd" (even samples zero)
    std::string reference = "shaped";
    double reference_rms = 8192.0;
    double cutoff = 0.48;

    // Received stream: leakage channel gain, noise and uplink bursts at the 14-bit scale
    double leakage = 0.25;
    double noise_rms = 4.0;
    double uplink_rms = 0.0;
    int uplink_bursts = 0;
    bool received_full = false;

    // Stale reference and received samples, lone and in runs
    int x_stale_single = 0;
    int x_stale_runs = 0;
    int d_stale_single = 0;
    int d_stale_runs = 0;

    // Precancel select toggles at these slots
    std::vector<int> precancel_toggles;

    // Datapath resets: start slot and length in slots
    std::vector<int> reset_at;
    int reset_slots = 37;

    // Snapshot requests at these slots, and the cycles by which each reaches the RTL after the model
    std::vector<int> snapshot_at;
    std::vector<int> snapshot_late;

    // Requests after those, each at a cycle relative to the last in_valid of the snapshot before it
    std::vector<int> snapshot_follow;
};

// One full-rate sample as the estimator sees it
struct Sample {
    txlc::CSample x{0, 0};
    bool x_stale = false;
    txlc::CSample d{0, 0};
    bool d_stale = false;
    txlc::CSample o{0, 0};
    bool use_output = false;
};

std::vector<Case> read_cases(const std::string& path);
std::vector<Sample> make_samples(const Case& test_case);
int samples_per_slot(txlc::Variant variant);
bool in_reset(const Case& test_case, int slot);
int window_at(const Case& test_case, int slot);

// Slots run on past the case so that the last results come out
constexpr int kDrainSlots = 640;

}  // namespace estimator_tb
