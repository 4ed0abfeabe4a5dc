// Estimator stand-in for the testbench self-test
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <vector>

#include "txlc/adapt.h"

namespace estimator_tb {

// Port-level behaviour of the estimator on top of the model, so that the testbench can be run without the RTL
class EstimatorMock {
public:
    using Bus192 = std::array<uint32_t, 6>;

    explicit EstimatorMock(txlc::Variant variant) : variant_(variant), estimator_(variant) {}

    // Inputs
    uint8_t dp_clk = 0;
    uint8_t dp_rst = 0;
    uint8_t cfg_det_window = 0;
    uint8_t in_valid = 0;
    uint16_t in_slot = 0;
    uint32_t x_i = 0;
    uint32_t x_q = 0;
    uint8_t x_stale = 0;
    uint8_t x_lost = 0;
    uint32_t d_i = 0;
    uint32_t d_q = 0;
    uint8_t d_stale = 0;
    uint8_t precancel = 0;
    uint32_t o_i = 0;
    uint32_t o_q = 0;
    uint8_t snap_start = 0;
    uint16_t snap_first = 0;
    uint8_t rd_addr = 0;

    // Outputs
    uint8_t det_valid = 0;
    uint8_t det_solvable = 0;
    uint32_t det_rho = 0;
    uint32_t det_total = 0;
    uint32_t det_spectrum = 0;
    uint64_t det_rx_power = 0;
    uint64_t det_ref_power = 0;
    uint64_t det_out_power = 0;
    uint8_t det_ref_stale = 0;
    uint8_t det_ref_lost = 0;
    uint8_t det_rx_stale = 0;
    uint8_t det_precancelled = 0;
    uint8_t sol_valid = 0;
    uint8_t sol_solved = 0;
    Bus192 sol_w_i{};
    Bus192 sol_w_q{};
    uint8_t snap_busy = 0;
    uint8_t snap_done = 0;
    uint8_t snap_solvable = 0;
    uint32_t snap_rho = 0;
    uint32_t snap_total = 0;
    uint32_t snap_spectrum = 0;
    Bus192 snap_w_i{};
    Bus192 snap_w_q{};
    uint64_t rd_data = 0;
    uint8_t odd_results_active = 0;

    // Schedule misses, counted as the RTL counts its $error reports
    int errors = 0;

    void eval();
    void final() {}

private:
    struct Held {
        bool feed = false;
        int64_t window_start = 0;
        uint16_t window_slot = 0;
        txlc::CSample x[2];
        bool x_stale[2];
        bool x_lost[2];
        txlc::CSample d[2];
        bool d_stale[2];
        bool precancel[2];
    };

    struct Result {
        txlc::WindowSums sums;
        txlc::Solution solution;
        bool solved = false;
    };

    // A request, taken once the samples before it have left the delay
    struct Request {
        int64_t apply = 0;
        int64_t cycle = 0;
        uint16_t first = 0;
    };

    // Windows of a snapshot as its request planned them
    struct Plan {
        bool valid = false;
        int64_t request = 0;
        uint16_t first = 0;
        bool started = false;
        int windows = 0;
        int seen = 0;
    };

    void edge();
    void clear();
    void finish_window(int64_t valid_cycle, int64_t window_start, uint16_t window_slot);
    void take_request(const Request& request);
    void plan_request(int64_t cycle);
    bool plan_window(int64_t cycle);

    txlc::Variant variant_;
    txlc::Estimator estimator_;
    uint8_t last_clk_ = 0;
    int64_t cycle_ = 0;
    int window_log2_ = 8;
    bool armed_ = false;
    int64_t window_start_ = 0;
    uint16_t window_slot_ = 0;
    std::deque<Request> requests_;
    std::map<int64_t, Held> held_;
    std::map<int64_t, Result> detects_;
    std::map<int64_t, Result> solves_;
    std::map<int64_t, Result> snapshots_;

    bool snap_pending_ = false;
    bool snap_started_ = false;
    int64_t snap_request_ = 0;
    uint16_t snap_first_ = 0;
    int snap_count_ = 0;
    txlc::WindowSums snap_sums_;
    int snap_samples_ = 0;
    Plan plan_;
    std::map<int64_t, bool> tails_;
    int64_t engine_start_ = -1000000;
    int64_t snap_solve_ = -1;
    int64_t snap_commit_ = -1;

    std::array<uint64_t, 128> words_{};
    uint64_t read_stage_ = 0;
};

}  // namespace estimator_tb
