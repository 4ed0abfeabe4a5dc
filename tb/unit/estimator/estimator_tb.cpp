// Leakage estimator unit testbench
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <limits>
#include <map>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "estimator_expect.h"
#include "estimator_stimulus.h"

#ifdef ESTIMATOR_TB_MOCK
#include "estimator_mock.h"
using Dut = estimator_tb::EstimatorMock;
#else
#include "Vtb_leakage_estimator.h"
#include "verilated.h"
using Dut = Vtb_leakage_estimator;
#endif

using namespace estimator_tb;

namespace {

#ifdef ESTIMATOR_TB_MOCK
std::unique_ptr<Dut> make_dut(txlc::Variant variant)
{
    return std::make_unique<Dut>(variant);
}
#else
std::unique_ptr<VerilatedContext> context;

std::unique_ptr<Dut> make_dut(txlc::Variant)
{
    // Count the RTL's $error reports instead of stopping at the first, so that an expected one can be checked
    context = std::make_unique<VerilatedContext>();
    context->errorLimit(std::numeric_limits<int>::max());
    return std::make_unique<Dut>(context.get());
}
#endif

int error_count(const Dut& dut)
{
#ifdef ESTIMATOR_TB_MOCK
    return dut.errors;
#else
    (void)dut;
    return context->errorCount();
#endif
}

constexpr int kOutputLatency = 10;
constexpr int kReadLatency = 2;
constexpr int kSumWords = 51;
constexpr int kPrintLimit = 20;
constexpr uint64_t kMask48 = (uint64_t(1) << 48) - 1;

// Faults planted in the expectations, each caught as a mismatch of one field of one result
struct Plant {
    const char* name;
    const char* field;
    int result;
};

const Plant kPlants[] = {
    {"sum-off-by-one", "p0_i", 2},
    {"detect-early", "det_valid", 2},
    {"rho-off-by-one", "det_rho", 3},
    {"flag-inverted", "det_ref_stale", 1},
    {"solve-early", "sol_valid", 2},
    {"weight-bit", "sol_w_q5", 2},
    {"window-skipped", "sol_solved", 0},
    {"snapshot-sum", "r_odd3_q", 0},
    {"snapshot-weight", "snap_w_i0", 0},
    {"snapshot-let-out", "snap_done", 0},
    {"snapshot-dropped", "snap_done", 0},
    {"cancel-engine-free", "sol_solved", 65},
    {"cancel-engine-held", "sol_solved", 256},
};

const Plant* find_plant(const std::string& name)
{
    for (const Plant& plant : kPlants)
        if (name == plant.name)
            return &plant;
    return nullptr;
}

std::string hex(uint64_t value)
{
    char text[32];
    std::snprintf(text, sizeof text, "0x%" PRIx64, value);
    return text;
}

std::string word_name(int word)
{
    static const char* const kGroups[] = {"p", "r_even", "r_odd"};
    if (word < 48)
        return std::string(kGroups[word / 16]) + std::to_string((word % 16) / 2) + (word % 2 ? "_q" : "_i");
    static const char* const kPowers[] = {"Pd", "Px", "Po"};
    return kPowers[word - 48];
}

uint64_t sum_word(const txlc::WindowSums& sums, int word)
{
    const txlc::WideVector* groups[] = {&sums.cross, &sums.autocorr, &sums.autocorr_odd};
    int64_t value = 0;
    if (word < 48) {
        const txlc::Wide& entry = (*groups[word / 16])[(word % 16) / 2];
        value = word % 2 ? entry.q : entry.i;
    } else {
        const int64_t powers[] = {sums.received_power, sums.reference_power, sums.output_power};
        value = powers[word - 48];
    }
    return uint64_t(value) & kMask48;
}

template <class Bus>
uint32_t lane(const Bus& bus, int k)
{
    // Take bits 24k + 23 down to 24k of a 192-bit bus
    const int low = 24 * k;
    uint64_t pair = bus[low / 32];
    if (low / 32 + 1 < 6)
        pair |= uint64_t(bus[low / 32 + 1]) << 32;
    return uint32_t(pair >> (low % 32)) & 0xFFFFFFu;
}

uint32_t weight_field(int32_t value)
{
    return uint32_t(value) & 0xFFFFFFu;
}

class Bench {
public:
    Bench(const Case& test_case, const Plant* plant, bool baseline)
        : case_(test_case), plant_(plant), baseline_(baseline), samples_(make_samples(test_case)),
          lost_(lost_flags(test_case, samples_)), expected_(run_model(test_case, samples_))
    {
        per_slot_ = samples_per_slot(test_case.variant);
        total_slots_ = int(samples_.size()) / per_slot_;
        end_cycle_ = valid_cycle(total_slots_);
        index_events();
        plant_fault();
        dut_ = make_dut(test_case.variant);
    }

    int run();

private:
    struct Read {
        int64_t due = 0;
        std::string result;
        std::string field;
        uint64_t expected = 0;
    };

    struct ReadJob {
        int64_t deadline = 0;
        std::string result;
        int base = 0;
        std::vector<uint64_t> words;
        int next = 0;
    };

    void index_events();
    void plant_fault();
    void drive(int64_t cycle);
    void monitor(int64_t cycle);
    void check_detect(const WindowResult& window, int64_t cycle);
    void check_solve(const WindowResult& window, int64_t cycle);
    void check_snapshot(size_t index, int64_t cycle);
    void check_errors(int64_t cycle);
    int busy_expected(int64_t cycle) const;
    void schedule_reads(int64_t cycle);
    void compare(const std::string& result, const std::string& field, uint64_t expected, uint64_t got,
                 int64_t cycle);
    void fail(const std::string& text, const std::string& field = "testbench");
    bool reset_in(int64_t cycle) const;
    int shown_snapshot(int64_t cycle) const;
    bool planted(const char* name) const;
    int late_requests() const;
    int window_code(int64_t cycle) const;

    const Case& case_;
    const Plant* plant_;
    bool baseline_;
    std::vector<Sample> samples_;
    std::vector<bool> lost_;
    Expected expected_;
    int per_slot_ = 1;
    int total_slots_ = 0;
    int64_t end_cycle_ = 0;

    std::map<int64_t, size_t> det_at_;
    std::map<int64_t, size_t> sol_at_;
    std::map<int64_t, size_t> snap_at_;
    std::map<int64_t, size_t> cancelled_at_;
    std::map<int64_t, size_t> snap_request_at_;
    std::map<size_t, int64_t> det_expected_cycle_;
    std::map<size_t, int64_t> sol_expected_cycle_;

    std::deque<ReadJob> window_reads_;
    std::deque<ReadJob> snapshot_reads_;
    std::deque<Read> pending_reads_;
    int reads_checked_ = 0;
    int reads_dropped_ = 0;
    int rereads_ = 0;

    int checks_ = 0;
    int mismatches_ = 0;
    int detects_ = 0;
    int solves_ = 0;
    int solved_ = 0;
    int snapshots_ = 0;
    int errors_seen_ = 0;
    int errors_expected_ = 0;
    std::map<size_t, int> miss_errors_;
    std::string first_mismatch_;
    std::map<std::string, int> field_mismatches_;

    std::unique_ptr<Dut> dut_;
};

void Bench::index_events()
{
    for (size_t w = 0; w < expected_.windows.size(); ++w) {
        const WindowResult& window = expected_.windows[w];
        if (window.det_due && window.det_cycle < end_cycle_) {
            det_at_[window.det_cycle] = w;
            det_expected_cycle_[w] = window.det_cycle;
        }
        if (window.sol_due && window.sol_cycle < end_cycle_) {
            sol_at_[window.sol_cycle] = w;
            sol_expected_cycle_[w] = window.sol_cycle;
        }
    }
    for (size_t s = 0; s < expected_.snapshots.size(); ++s)
        if (expected_.snapshots[s].done_cycle < end_cycle_)
            snap_at_[expected_.snapshots[s].done_cycle] = s;
    for (size_t s = 0; s < expected_.cancelled.size(); ++s)
        if (expected_.cancelled[s].done_cycle < end_cycle_)
            cancelled_at_[expected_.cancelled[s].done_cycle] = s;
    for (size_t r = 0; r < expected_.requests.size(); ++r)
        snap_request_at_[expected_.requests[r].cycle] = r;
}

void Bench::plant_fault()
{
    // A baseline run only prints every mismatch of the fault's field, with the expectations unchanged
    if (!plant_)
        return;
    if (baseline_) {
        std::printf("baseline of fault %s: %s of result %d unchanged\n", plant_->name, plant_->field,
                    plant_->result);
        return;
    }
    const size_t index = size_t(plant_->result);
    const std::string name = plant_->name;
    if (name == "sum-off-by-one" || name == "rho-off-by-one" || name == "flag-inverted" || name == "weight-bit") {
        if (index >= expected_.windows.size() || !expected_.windows[index].sol_due)
            throw std::runtime_error("planted fault needs window " + std::to_string(index));
        WindowResult& window = expected_.windows[index];
        if (name == "sum-off-by-one")
            window.sums.cross[0].i += 1;
        else if (name == "rho-off-by-one")
            window.solution.residual += 1;
        else if (name == "flag-inverted")
            window.sums.reference_stale = !window.sums.reference_stale;
        else
            window.solution.weights[5].q ^= 1;
    } else if (name == "window-skipped") {
        // The engine skips a window that the rule solves, which the monitor shows as the DUT's output
        if (index >= expected_.windows.size() || !expected_.windows[index].sol_due ||
            !expected_.windows[index].solved)
            throw std::runtime_error("planted fault needs solved window " + std::to_string(index));
    } else if (name == "cancel-engine-free" || name == "cancel-engine-held") {
        // A window next to the solve slot of a cancelled snapshot, shown by the DUT with the other outcome
        if (index >= expected_.windows.size() || !expected_.windows[index].sol_due)
            throw std::runtime_error("planted fault needs window " + std::to_string(index));
        const WindowResult& window = expected_.windows[index];
        const int64_t check = valid_cycle(window.last_slot) + kWindowSolveStart - 1;
        bool next_to = false;
        for (const SnapshotResult& snapshot : expected_.cancelled) {
            const int64_t start = snapshot.end_cycle + kSnapshotSolveStart;
            const bool ran = name == "cancel-engine-free" ? snapshot.solve_start >= 0
                                                          : snapshot.solution.valid && snapshot.solve_start < 0;
            next_to = next_to || (ran && check >= start + 1 && check <= start + solve_hold());
        }
        const bool solved = name == "cancel-engine-held";
        if (!next_to || window.solved != solved || !window.solution.valid || window.tail)
            throw std::runtime_error("planted fault needs a window that a cancelled snapshot's solve decides, not " +
                                     std::to_string(index));
    } else if (name == "snapshot-let-out") {
        // A cancelled result that the DUT lets out
        if (index >= expected_.cancelled.size() || !cancelled_at_.count(expected_.cancelled[index].done_cycle) ||
            expected_.cancelled[index].cancel_cycle >= expected_.cancelled[index].done_cycle)
            throw std::runtime_error("planted fault needs cancelled snapshot " + std::to_string(index));
    } else if (name == "snapshot-dropped") {
        // A result that the DUT drops
        if (index >= expected_.snapshots.size() || !snap_at_.count(expected_.snapshots[index].done_cycle))
            throw std::runtime_error("planted fault needs snapshot " + std::to_string(index));
    } else if (name == "detect-early" || name == "solve-early") {
        std::map<int64_t, size_t>& events = name == "detect-early" ? det_at_ : sol_at_;
        std::map<size_t, int64_t>& cycles = name == "detect-early" ? det_expected_cycle_ : sol_expected_cycle_;
        if (!cycles.count(index))
            throw std::runtime_error("planted fault needs window " + std::to_string(index));
        events.erase(cycles[index]);
        cycles[index] -= 1;
        events[cycles[index]] = index;
    } else {
        if (index >= expected_.snapshots.size())
            throw std::runtime_error("planted fault needs snapshot " + std::to_string(index));
        SnapshotResult& snapshot = expected_.snapshots[index];
        if (name == "snapshot-sum")
            snapshot.sums.autocorr_odd[3].q += 1;
        else
            snapshot.solution.weights[0].i += 1;
    }
    std::printf("planted fault %s: %s of result %d\n", plant_->name, plant_->field, plant_->result);
}

bool Bench::planted(const char* name) const
{
    return plant_ && !baseline_ && std::string(plant_->name) == name;
}

int Bench::late_requests() const
{
    int count = 0;
    for (const Request& request : expected_.requests)
        count += request.cycle > request.model_cycle;
    return count;
}

bool Bench::reset_in(int64_t cycle) const
{
    if (cycle < kLeadCycles)
        return true;
    for (int start : case_.reset_at)
        if (cycle >= valid_cycle(start) && cycle < valid_cycle(start + case_.reset_slots))
            return true;
    return false;
}

int Bench::shown_snapshot(int64_t cycle) const
{
    // The snapshot whose words the port shows from its snap_done until the next, or -1 near a change or a reset
    int shown = -1;
    int64_t done = 0;
    for (const auto& [at, index] : snap_at_) {
        if (at > cycle && at <= cycle + kReadLatency + 1)
            return -1;
        if (at <= cycle) {
            shown = int(index);
            done = at;
        }
    }
    for (int start : case_.reset_at)
        if (valid_cycle(start) >= done && valid_cycle(start) <= cycle + kReadLatency)
            return -1;
    return shown;
}

int Bench::window_code(int64_t cycle) const
{
    // The setting counts in the reset and in the cycle after it, so a case may drive another legal value later
    int first_reset = case_.reset_at.empty() ? total_slots_ : case_.reset_at.front();
    const int log2 = cycle < valid_cycle(first_reset) ? case_.window_log2
                     : window_at(case_, first_reset);
    if (reset_in(cycle) || reset_in(cycle - 1) || !case_.other_window)
        return log2;
    return log2 == 10 ? 6 : log2 + 1;
}

void Bench::drive(int64_t cycle)
{
    Dut& dut = *dut_;
    dut.dp_rst = reset_in(cycle);
    dut.cfg_det_window = window_code(cycle);

    // Sample inputs in the valid cycle, something else in between
    const int64_t offset = cycle - kLeadCycles;
    const bool valid = offset >= 0 && offset % 2 == 0 && offset / 2 < total_slots_;
    const int slot = int(offset / 2);
    dut.in_valid = valid;
    dut.in_slot = valid ? uint32_t(case_.slot_base + slot) & 0xFFFF : uint32_t(cycle * 37) & 0xFFFF;
    uint32_t x_i = 0, x_q = 0, d_i = 0, d_q = 0;
    uint32_t x_stale = 0, x_lost = 0, d_stale = 0, precancel = 0;
    bool slot_lost = false;
    for (int h = 0; valid && h < per_slot_; ++h)
        slot_lost = slot_lost || lost_[size_t(slot) * per_slot_ + h];
    for (int h = 0; h < per_slot_; ++h) {
        if (valid) {
            // Give both halves the lost flag of the whole slot, as the top level does
            const size_t n = size_t(slot) * per_slot_ + h;
            const Sample& sample = samples_[n];
            x_i |= (uint32_t(sample.x.i) & 0xFFFF) << (16 * h);
            x_q |= (uint32_t(sample.x.q) & 0xFFFF) << (16 * h);
            d_i |= (uint32_t(sample.d.i) & 0x3FFF) << (14 * h);
            d_q |= (uint32_t(sample.d.q) & 0x3FFF) << (14 * h);
            x_stale |= uint32_t(sample.x_stale) << h;
            x_lost |= uint32_t(slot_lost) << h;
            d_stale |= uint32_t(sample.d_stale) << h;
            precancel |= uint32_t(sample.use_output) << h;
        } else {
            const uint32_t noise = uint32_t(cycle * 2654435761u) >> 3;
            x_i |= (noise & 0xFFFF) << (16 * h);
            x_q |= ((noise >> 5) & 0xFFFF) << (16 * h);
            d_i |= ((noise >> 2) & 0x3FFF) << (14 * h);
            d_q |= ((noise >> 7) & 0x3FFF) << (14 * h);
            x_stale |= ((noise >> 1) & 1) << h;
            x_lost |= ((noise >> 4) & 1) << h;
            d_stale |= ((noise >> 3) & 1) << h;
            precancel |= ((noise >> 6) & 1) << h;
        }
    }
    dut.x_i = x_i;
    dut.x_q = x_q;
    dut.d_i = d_i;
    dut.d_q = d_q;
    dut.x_stale = x_stale;
    dut.x_lost = x_lost;
    dut.d_stale = d_stale;
    dut.precancel = precancel;

    // Canceller output of the slot whose in_valid came OUTPUT_LATENCY cycles earlier
    const int64_t late = offset - kOutputLatency;
    uint32_t o_i = 0, o_q = 0;
    for (int h = 0; h < per_slot_; ++h) {
        if (late >= 0 && late % 2 == 0 && late / 2 < total_slots_) {
            const Sample& sample = samples_[size_t(late / 2) * per_slot_ + h];
            o_i |= (uint32_t(sample.o.i) & 0x3FFF) << (14 * h);
            o_q |= (uint32_t(sample.o.q) & 0x3FFF) << (14 * h);
        } else {
            const uint32_t noise = uint32_t(cycle * 40503u + 17) >> 2;
            o_i |= (noise & 0x3FFF) << (14 * h);
            o_q |= ((noise >> 9) & 0x3FFF) << (14 * h);
        }
    }
    dut.o_i = o_i;
    dut.o_q = o_q;

    // Snapshot requests with the model's first window, and two in every reset that must be ignored
    const auto request = snap_request_at_.find(cycle);
    dut.snap_start = request != snap_request_at_.end();
    dut.snap_first = uint32_t(cycle * 40503u >> 5) & 0xFFFF;
    if (dut.snap_start) {
        const Request& planned = expected_.requests[request->second];
        dut.snap_first = planned.first;
        std::printf("cycle %" PRId64 ": snapshot request %zu from slot %d, %" PRId64 " cycles late, snap_first %u, "
                    "%s\n",
                    cycle, request->second, planned.model_slot, cycle - planned.model_cycle, unsigned(planned.first),
                    planned.position.c_str());
    }
    for (int start : case_.reset_at)
        if (cycle == valid_cycle(start) + 3 || cycle == valid_cycle(start + case_.reset_slots) - 1) {
            dut.snap_start = 1;
            std::printf("cycle %" PRId64 ": snapshot request in reset\n", cycle);
        }

    schedule_reads(cycle);
}

void Bench::schedule_reads(int64_t cycle)
{
    // Drop what a reset interrupts
    if (reset_in(cycle)) {
        for (const auto* queue : {&window_reads_, &snapshot_reads_})
            for (const ReadJob& job : *queue)
                reads_dropped_ += kSumWords - job.next;
        window_reads_.clear();
        snapshot_reads_.clear();
        reads_dropped_ += int(pending_reads_.size());
        pending_reads_.clear();
        dut_->rd_addr = 0;
        return;
    }

    // Window words first, because they change sooner
    std::deque<ReadJob>& queue = !window_reads_.empty() ? window_reads_ : snapshot_reads_;
    if (queue.empty()) {
        // Read the shown snapshot again while the port is free, so that a cancelled one that changes it is seen
        const int shown = shown_snapshot(cycle);
        if (shown < 0) {
            dut_->rd_addr = uint32_t(cycle) & 0x7F;
            return;
        }
        const int word = rereads_++ % kSumWords;
        dut_->rd_addr = uint32_t(64 + word);
        pending_reads_.push_back({cycle + kReadLatency, "snapshot " + std::to_string(shown), word_name(word),
                                  sum_word(expected_.snapshots[size_t(shown)].sums, word)});
        return;
    }
    ReadJob& job = queue.front();
    if (cycle + kReadLatency >= job.deadline)
        fail("testbench: reads of " + job.result + " overrun the next change at cycle " + std::to_string(job.deadline));
    const int word = job.next++;
    dut_->rd_addr = uint32_t(job.base + word);
    pending_reads_.push_back({cycle + kReadLatency, job.result, word_name(word), job.words[word]});
    if (job.next == kSumWords)
        queue.pop_front();
}

void Bench::compare(const std::string& result, const std::string& field, uint64_t expected, uint64_t got,
                    int64_t cycle)
{
    ++checks_;
    if (expected == got)
        return;
    char text[256];
    std::snprintf(text, sizeof text, "MISMATCH %s field %s expected %s got %s (cycle %" PRId64 ")", result.c_str(),
                  field.c_str(), hex(expected).c_str(), hex(got).c_str(), cycle);
    fail(text, field);
}

void Bench::fail(const std::string& text, const std::string& field)
{
    // Print the first few, then the first of every other field and every planted one
    if (first_mismatch_.empty())
        first_mismatch_ = text;
    const bool planted = plant_ && field == plant_->field;
    const bool new_field = field_mismatches_[field]++ == 0;
    if (++mismatches_ <= kPrintLimit || new_field || planted)
        std::printf("%s\n", text.c_str());
}

void Bench::check_detect(const WindowResult& window, int64_t cycle)
{
    const Dut& dut = *dut_;
    const std::string result = "window " + std::to_string(window.index);
    const txlc::WindowSums& sums = window.sums;
    const txlc::Solution& solution = window.solution;
    compare(result, "det_solvable", solution.valid, dut.det_solvable, cycle);
    compare(result, "det_rho", solution.residual, dut.det_rho, cycle);
    compare(result, "det_total", solution.total, dut.det_total, cycle);
    compare(result, "det_spectrum", solution.spectrum, dut.det_spectrum, cycle);
    compare(result, "det_rx_power", uint64_t(sums.received_power) & kMask48, dut.det_rx_power, cycle);
    compare(result, "det_ref_power", uint64_t(sums.reference_power) & kMask48, dut.det_ref_power, cycle);
    compare(result, "det_out_power", uint64_t(sums.output_power) & kMask48, dut.det_out_power, cycle);
    compare(result, "det_ref_stale", sums.reference_stale, dut.det_ref_stale, cycle);
    compare(result, "det_ref_lost", sums.reference_lost, dut.det_ref_lost, cycle);
    compare(result, "det_rx_stale", sums.received_stale, dut.det_rx_stale, cycle);
    compare(result, "det_precancelled", sums.precancelled, dut.det_precancelled, cycle);
    ++detects_;

    // Read the raw sums back, starting in this cycle, before the next window replaces them
    ReadJob job;
    job.result = result;
    job.base = 0;
    const WindowResult* next = nullptr;
    for (size_t w = window.index + 1; w < expected_.windows.size() && !next; ++w)
        if (expected_.windows[w].det_due)
            next = &expected_.windows[w];
    job.deadline = next ? next->det_cycle : std::numeric_limits<int64_t>::max();
    for (int word = 0; word < kSumWords; ++word)
        job.words.push_back(sum_word(sums, word));
    window_reads_.push_back(job);
}

void Bench::check_solve(const WindowResult& window, int64_t cycle)
{
    const Dut& dut = *dut_;
    const std::string result = "window " + std::to_string(window.index);

    // A skipped window shows no solve, and the weights of an unsolved window are not defined
    const bool planted_here = window.index == uint64_t(plant_ ? plant_->result : -1);
    const bool skip = planted_here && (planted("window-skipped") || planted("cancel-engine-held"));
    const bool extra = planted_here && planted("cancel-engine-free");
    compare(result, "sol_solved", window.solved, skip ? 0 : extra ? 1 : dut.sol_solved, cycle);
    ++solves_;
    if (!window.solved)
        return;
    ++solved_;
    for (int k = 0; k < txlc::kLags; ++k) {
        compare(result, "sol_w_i" + std::to_string(k), weight_field(window.solution.weights[k].i),
                skip ? 0 : lane(dut.sol_w_i, k), cycle);
        compare(result, "sol_w_q" + std::to_string(k), weight_field(window.solution.weights[k].q),
                skip ? 0 : lane(dut.sol_w_q, k), cycle);
    }
}

int Bench::busy_expected(int64_t cycle) const
{
    // High from the latest request to its result, low otherwise, the two cycles at each change left open
    if (reset_in(cycle))
        return -1;
    int64_t request = -1;
    for (const auto& [at, index] : snap_request_at_)
        if (at < cycle)
            request = at;
    if (request < 0)
        return 0;
    if (cycle < request + 2)
        return -1;
    for (int start : case_.reset_at)
        if (valid_cycle(start) > request && cycle >= valid_cycle(start))
            return cycle < valid_cycle(start + case_.reset_slots) + 2 ? -1 : 0;
    int64_t done = std::numeric_limits<int64_t>::max();
    for (const SnapshotResult& snapshot : expected_.snapshots)
        if (snapshot.request_cycle == request)
            done = snapshot.done_cycle;
    if (cycle < done)
        return 1;
    return cycle < done + 2 ? -1 : 0;
}

void Bench::check_snapshot(size_t index, int64_t cycle)
{
    const Dut& dut = *dut_;
    const SnapshotResult& snapshot = expected_.snapshots[index];
    const std::string result = "snapshot " + std::to_string(index);
    const txlc::Solution& solution = snapshot.solution;
    compare(result, "snap_solvable", solution.valid, dut.snap_solvable, cycle);
    compare(result, "snap_rho", solution.residual, dut.snap_rho, cycle);
    compare(result, "snap_total", solution.total, dut.snap_total, cycle);
    compare(result, "snap_spectrum", solution.spectrum, dut.snap_spectrum, cycle);
    for (int k = 0; k < txlc::kLags; ++k) {
        compare(result, "snap_w_i" + std::to_string(k), weight_field(solution.weights[k].i),
                lane(dut.snap_w_i, k), cycle);
        compare(result, "snap_w_q" + std::to_string(k), weight_field(solution.weights[k].q),
                lane(dut.snap_w_q, k), cycle);
    }
    ++snapshots_;
    std::printf("cycle %" PRId64 ": %s of %d windows from window %" PRIu64 " checked\n", cycle, result.c_str(),
                snapshot.windows, snapshot.first_window);

    ReadJob job;
    job.result = result;
    job.base = 64;
    job.deadline = std::numeric_limits<int64_t>::max();
    for (const auto& [at, index] : snap_at_)
        if (at > cycle) {
            job.deadline = at;
            break;
        }
    for (int word = 0; word < kSumWords; ++word)
        job.words.push_back(sum_word(snapshot.sums, word));
    snapshot_reads_.push_back(job);
}

void Bench::check_errors(int64_t cycle)
{
    // Every $error of the RTL must come from a request that misses its first window
    for (const int count = error_count(*dut_); errors_seen_ < count; ++errors_seen_) {
        bool expected = false;
        for (size_t r = 0; r < expected_.requests.size(); ++r) {
            const Request& request = expected_.requests[r];
            if (request.miss && cycle >= request.error_from && cycle <= request.error_to) {
                expected = true;
                ++miss_errors_[r];
            }
        }
        if (expected)
            ++errors_expected_;
        else
            compare("cycle " + std::to_string(cycle), "rtl_error", 0, 1, cycle);
    }
}

void Bench::monitor(int64_t cycle)
{
    const Dut& dut = *dut_;

    // Detect results at exactly their cycle, and no pulse elsewhere
    const auto det = det_at_.find(cycle);
    if (det != det_at_.end()) {
        const WindowResult& window = expected_.windows[det->second];
        compare("window " + std::to_string(window.index), "det_valid", 1, dut.det_valid, cycle);
        if (dut.det_valid)
            check_detect(window, cycle);
    } else if (dut.det_valid) {
        compare("cycle " + std::to_string(cycle), "det_valid", 0, 1, cycle);
    }

    // Solve results likewise
    const auto sol = sol_at_.find(cycle);
    if (sol != sol_at_.end()) {
        const WindowResult& window = expected_.windows[sol->second];
        compare("window " + std::to_string(window.index), "sol_valid", 1, dut.sol_valid, cycle);
        if (dut.sol_valid)
            check_solve(window, cycle);
    } else if (dut.sol_valid) {
        compare("cycle " + std::to_string(cycle), "sol_valid", 0, 1, cycle);
    }

    // Snapshot results and the busy flag, a cancelled one named by its place in the cancelled list
    const auto snap = snap_at_.find(cycle);
    const auto cancelled = cancelled_at_.find(cycle);
    uint8_t done = dut.snap_done;
    if (snap != snap_at_.end() && planted("snapshot-dropped") && snap->second == size_t(plant_->result))
        done = 0;
    if (cancelled != cancelled_at_.end() && planted("snapshot-let-out") &&
        cancelled->second == size_t(plant_->result))
        done = 1;
    if (snap != snap_at_.end()) {
        compare("snapshot " + std::to_string(snap->second), "snap_done", 1, done, cycle);
        if (done)
            check_snapshot(snap->second, cycle);
    } else if (done) {
        const std::string result = cancelled != cancelled_at_.end() ? "cancelled " + std::to_string(cancelled->second)
                                                                    : "cycle " + std::to_string(cycle);
        compare(result, "snap_done", 0, 1, cycle);
    }
    const int busy = busy_expected(cycle);
    if (busy >= 0)
        compare("cycle " + std::to_string(cycle), "snap_busy", uint64_t(busy), dut.snap_busy, cycle);

    // Raw sum words two cycles after their address
    while (!pending_reads_.empty() && pending_reads_.front().due == cycle) {
        const Read read = pending_reads_.front();
        pending_reads_.pop_front();
        compare(read.result, read.field, read.expected, dut.rd_data, cycle);
        ++reads_checked_;
    }

    // Half 1 gives no results
    if (dut.odd_results_active)
        compare("cycle " + std::to_string(cycle), "half1_results", 0, 1, cycle);
}

int Bench::run()
{
    Dut& dut = *dut_;
    const int64_t cycles = end_cycle_ + kReadLatency + 1;
    std::printf("case %s: variant %s, DET_WINDOW %d, %d slots, %zu windows, %zu snapshots, %zu resets\n",
                case_.name.c_str(), case_.variant == txlc::Variant::A ? "A" : "B", case_.window_log2, case_.slots,
                det_at_.size(), snap_at_.size(), case_.reset_at.size());
    std::printf("case %s: %s\n", case_.name.c_str(), describe(expected_).c_str());
    std::printf("case %s: window solves start at cycle %" PRId64 ", snapshot solves at %" PRId64
                ", a solve holds the engine %" PRId64 " cycles\n",
                case_.name.c_str(), kWindowSolveStart, kSnapshotSolveStart, solve_hold());
    int reported = 0;

    // Inputs of cycle c are taken at the edge that ends it, outputs after that edge belong to cycle c + 1
    dut.dp_clk = 0;
    dut.eval();
    for (int64_t cycle = 0; cycle < cycles; ++cycle) {
        drive(cycle);
        dut.dp_clk = 0;
        dut.eval();
        dut.dp_clk = 1;
        dut.eval();
        monitor(cycle + 1);
        check_errors(cycle + 1);
        if (detects_ >= reported + 16) {
            reported = detects_;
            std::printf("cycle %" PRId64 ": %d detect, %d solve results checked, %d mismatches\n", cycle + 1,
                        detects_, solves_, mismatches_);
        }
    }
    dut.final();

    // A case without results tests nothing
    if (det_at_.empty() || sol_at_.empty() || (!case_.snapshot_at.empty() && snap_at_.empty()))
        fail("testbench: the case yields too few results to compare");

    // Every schedule miss must have been reported
    int misses = 0;
    for (size_t r = 0; r < expected_.requests.size(); ++r)
        if (expected_.requests[r].miss) {
            ++misses;
            compare("request " + std::to_string(r), "rtl_error", 1, miss_errors_[r] > 0, cycles);
        }
    int unread = int(pending_reads_.size());
    for (const auto* queue : {&window_reads_, &snapshot_reads_})
        for (const ReadJob& job : *queue)
            unread += kSumWords - job.next;
    std::printf("case %s: %d detect, %d solve (%d of them solved), %d snapshot results, %d sum words "
                "(%d dropped by resets), %d comparisons, %d mismatches\n",
                case_.name.c_str(), detects_, solves_, solved_, snapshots_, reads_checked_, reads_dropped_, checks_,
                mismatches_);
    std::printf("case %s: %d sum words of the last results fall after the end and are not read, %d words of "
                "the shown snapshot read again\n",
                case_.name.c_str(), unread, rereads_);
    std::printf("case %s: %d late snapshot requests, %d schedule misses, %d $error reports (%d of them expected)\n",
                case_.name.c_str(), late_requests(), misses, errors_seen_, errors_expected_);
    if (mismatches_ > 0) {
        std::printf("case %s: mismatches by field:", case_.name.c_str());
        for (const auto& [field, count] : field_mismatches_)
            std::printf(" %s %d", field.c_str(), count);
        std::printf("\nFIRST %s\n", first_mismatch_.c_str());
    }
    std::printf("%s %s\n", mismatches_ == 0 ? "PASS" : "FAIL", case_.name.c_str());
    return mismatches_ == 0 ? 0 : 1;
}

void usage()
{
    std::printf("usage: Vtb_leakage_estimator --cases FILE --case NAME [--plant FAULT [--baseline]] [--list]\n"
                "                             [--solve-steps N]\n"
                "  faults:");
    for (const Plant& plant : kPlants)
        std::printf(" %s", plant.name);
    std::printf("\n");
}

}  // namespace

int main(int argc, char** argv)
{
    // Flush every line, so that a run stopped by an RTL assertion keeps its log
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    std::string cases_path;
    std::string name;
    std::string plant_name;
    bool list = false;
    bool baseline = false;
    for (int a = 1; a < argc; ++a) {
        const std::string arg = argv[a];
        if (arg == "--cases" && a + 1 < argc)
            cases_path = argv[++a];
        else if (arg == "--case" && a + 1 < argc)
            name = argv[++a];
        else if (arg == "--plant" && a + 1 < argc)
            plant_name = argv[++a];
        else if (arg == "--baseline")
            baseline = true;
        else if (arg == "--solve-steps" && a + 1 < argc)
            set_solve_steps(std::atoi(argv[++a]));
        else if (arg == "--list")
            list = true;
        else if (arg[0] != '+') {
            usage();
            return 2;
        }
    }
    try {
        const std::vector<Case> cases = read_cases(cases_path);
        if (list) {
            for (const Case& test_case : cases)
                std::printf("%s %s\n", test_case.name.c_str(), test_case.variant == txlc::Variant::A ? "A" : "B");
            return 0;
        }
        const Plant* plant = nullptr;
        if (!plant_name.empty() && !(plant = find_plant(plant_name))) {
            usage();
            return 2;
        }
        for (const Case& test_case : cases) {
            if (test_case.name != name)
                continue;
            const txlc::Variant built = ESTIMATOR_TB_VARIANT == 0 ? txlc::Variant::A : txlc::Variant::B;
            if (test_case.variant != built)
                throw std::runtime_error("case " + name + " is for the other variant's build");
            Bench bench(test_case, plant, baseline);
            return bench.run();
        }
        throw std::runtime_error("no case " + name + " in " + cases_path);
    } catch (const std::exception& error) {
        std::printf("ERROR %s\nFAIL %s\n", error.what(), name.c_str());
        return 1;
    }
}
