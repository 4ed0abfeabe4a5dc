// Tap controller call trace
#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "txlc/adapt.h"

// Bypass delays at a supervisor trigger
// Use them qualified (txlc::kTriggerCommandSlots). Qualified lookup then takes the model header's own
// constants once it declares them, and these values until then.
namespace txlc {
namespace trigger_defaults {
constexpr int kTriggerCommandSlots = 6;
constexpr int kHeldCommandSlots = 48;
}  // namespace trigger_defaults
using namespace trigger_defaults;
}  // namespace txlc

namespace taptrace {

using txlc::Actions;
using txlc::Codes;
using txlc::Settings;
using txlc::Solution;
using txlc::WindowSums;

enum class Kind {
    Header,
    DpReset,      // dp_rst asserted
    Reset,        // controller reset at the release of dp_rst
    Settings,     // write_settings
    Canceller,    // canceller active level changes
    Detect,       // on_detect
    ActSlot,      // act_slot, the loop's schedule of a window step
    Window,       // on_window
    Readback,     // on_readback
    RestoreDone,  // on_restore_done
    LimitAck,     // on_step_limit_ack
    SnapStart,    // controller starts an estimator snapshot, with the window in force
    SnapDone,     // estimator snapshot results
    EarlyLoad,    // canceller load of the slot's step, sent before a trigger of the same slot
    End,
};

struct Status {
    int phase = 0;
    int converged = 0;
    uint32_t residual = 0;
    uint32_t baseline = 0;
    int restores = 0;
    int updates = 0;
};

struct Event {
    Kind kind = Kind::End;
    uint64_t sample = 0;
    uint64_t slot = 0;

    // Header
    int variant = 0;
    int branch = 0;
    int window_log2 = 8;
    std::string name;

    // Window calls
    uint64_t window_start = 0;
    uint64_t result_slot = 0;
    int active = 0;
    WindowSums sums;
    Solution solution;

    // Handshakes and settings
    Codes codes{};
    Settings settings;
    int value = 0;  // limit acknowledged, or window_log2 at a snapshot start

    // What the call returned, and the status after it
    bool has_actions = false;
    Actions actions;
    Status status;
};

struct Trace {
    std::vector<Event> events;
    int variant = 0;
    int branch = 0;
    int window_log2 = 8;
    std::string name;
};

const char* kind_name(Kind kind);
Status status_of(const txlc::ControllerStatus& status);

// First slot of the first window that starts after a snapshot's start slot
inline uint64_t snapshot_first_slot(uint64_t start_slot, int window_log2)
{
    const uint64_t window = uint64_t(1) << window_log2;
    return (start_slot & ~(window - 1)) + window;
}

// Text form, one event a line, with its actions and status on the same line
void write_event(FILE* file, const Event& event);
bool read_trace(const std::string& path, Trace* trace, std::string* error);

// First differing field of two actions or two statuses, empty when equal
std::string compare_actions(const Actions& expected, const Actions& actual);
std::string compare_status(const Status& expected, const Status& actual);
std::string describe_actions(const Actions& actions);

}  // namespace taptrace
