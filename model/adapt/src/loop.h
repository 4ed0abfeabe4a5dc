// Closed-loop harness
#pragma once

#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "txlc/adapt.h"
#include "txlc/analog.h"
#include "txlc/restore.h"

namespace txlc::loop {

struct Interval {
    double time_s = 0;
    double analog_db = 0;
    double total_db = 0;
    bool active = false;
    Phase phase = Phase::Load;
    uint32_t residual = 0;
    uint32_t baseline = 0;
    double uplink_dbfs = 0;
    Codes codes{};
};

struct Event {
    double time_s;
    int branch;
    std::string text;
};

// One call into a branch's tap controller, or a snapshot between it and the estimator
enum class CallKind {
    Reset,
    WriteSettings,
    Detect,
    ActSlot,
    Window,
    Readback,
    RestoreDone,
    StepLimitAck,
    SnapshotStart,
    SnapshotResult,
    EarlyLoad
};

struct Call {
    CallKind kind = CallKind::Reset;
    int branch = 0;
    uint64_t n = 0;
    uint64_t slot = 0;
    const WindowSums* sums = nullptr;
    const Solution* solution = nullptr;
    bool canceller_active = false;
    uint64_t window_start_slot = 0;
    uint64_t result_slot = 0;
    uint64_t act_slot = 0;
    const Actions* actions = nullptr;
    const Codes* codes = nullptr;
    const Settings* settings = nullptr;
    int value = 0;
};

// Sees every call as it is made; the pointers are valid only during the call
class Observer {
public:
    virtual ~Observer() = default;
    virtual void call(const Call& call) = 0;
};

const char* call_name(CallKind kind);

struct Options {
    Variant variant = Variant::A;
    int branches = 1;
    double duration_s = 0.04;
    uint64_t seed = 1;
    Settings settings;
    Fixes fixes;
    Gradient gradient = Gradient::Correlation;
    double osc_scale = 1.0;
    int mu_shift = 17;
    double interval_s = 250e-6;
    bool quiet = false;
    std::function<void(analog::Config&, int)> configure;
    Observer* observer = nullptr;
};

struct Branch {
    Branch(const Options& options, int index);

    int index;
    analog::Config config;
    analog::AnalogPath analog;
    analog::OctalDac dac;
    Aligner aligner;
    std::unique_ptr<Canceller> canceller;
    Estimator estimator;
    TapController controller;
    RestoreDomain domain;

    struct Pending {
        uint64_t detect;
        bool detected = false;
        uint64_t ready;
        WindowSums sums;
        Solution solution;
        uint64_t window_start_slot;
        bool scheduled = false;
        uint64_t due = 0;
        bool snapshot = false;
        bool snapshot_delivered = false;
        uint64_t snapshot_serial = 0;
        WindowSums snapshot_sums;
        Solution snapshot_solution;
    };
    std::vector<Pending> pending;
    std::vector<DomainMessage> inbox;

    bool in_reset = false;
    double release_s = 0;
    bool estimator_armed = true;
    bool reference_stale = false;
    std::array<int, 2> stale_run{};
    uint64_t sample_count = 0;
    bool load_pending = false;
    bool bypass_pending = false;
    bool trigger_command = false;
    uint64_t trigger_slot = 0;
    bool load_adapt = true;
    bool estimator_on_output = false;
    CoefficientSet load{};

    // Interval sums
    double leak_sum = 0;
    double residual_sum = 0;
    double output_sum = 0;
    double uplink_sum = 0;
    int interval_samples = 0;
    std::vector<Interval> intervals;

    // Counters
    double converged_s = -1;
    double active_s = -1;
    int triggers[5] = {0, 0, 0, 0, 0};
    std::vector<double> trigger_times;
};

class Loop {
public:
    explicit Loop(const Options& options);

    using Hook = std::function<void(Loop&, uint64_t, double)>;
    void run(const Hook& hook = nullptr);

    // Scenario actions
    void dp_reset(int branch, double time_s, double duration_s);
    void urc_loss(double time_s, double duration_s);
    void host_write(double time_s, const Settings& settings);
    void note(int branch, double time_s, const std::string& text);

    Branch& branch(int index) { return *branches_[index]; }
    int branches() const { return int(branches_.size()); }
    const Options& options() const { return options_; }
    const std::vector<Event>& events() const { return events_; }
    double sample_rate() const { return sample_rate_; }
    int samples_per_slot() const { return options_.variant == Variant::A ? 1 : 2; }
    int host_step_limit() const { return host_.step_limit; }

private:
    void step_branch(Branch& branch, uint64_t n, double time_s);
    void apply(Branch& branch, const Actions& actions, double time_s, uint64_t command_slot);
    void apply_commands(Branch& branch, uint64_t slot, double time_s);
    void close_interval(Branch& branch, double time_s);
    void fresh_datapath(Branch& branch, uint64_t n);
    void observe(Call call, const Branch& branch, uint64_t n) const;
    Actions detect(Branch& branch, uint64_t n, const WindowSums& sums, const Solution& solution, bool active);
    Actions window(Branch& branch, uint64_t n, const WindowSums& sums, const Solution& solution,
                   uint64_t window_start_slot, uint64_t result_slot);
    void settings_call(Branch& branch, uint64_t n, const Settings& settings);
    void snapshot_calls(Branch& branch, uint64_t n);

    Options options_;
    Timeline timeline_;
    Settings host_;
    double sample_rate_;
    std::vector<std::unique_ptr<Branch>> branches_;
    std::vector<Event> events_;
    bool urc_down_ = false;
    double urc_release_s_ = 0;
    uint64_t now_ = 0;
};

const char* phase_name(Phase phase);
const char* trigger_name(Trigger trigger);

}  // namespace txlc::loop
