// Tap controller unit testbench: trace replay at the ports
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <algorithm>
#include <cstring>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "Vtap_controller.h"
#include "trace.h"
#include "verilated.h"

using namespace txlc;
using taptrace::Event;
using taptrace::Kind;

namespace {

constexpr uint64_t kLeadCycles = 8;       // dp_rst cycles before slot 0
constexpr int kReadLatency = 2;           // estimator read port
constexpr int kRestoreLead = 16;          // slots from restore done to the returned codes
constexpr double kOscSlowest = 310e6 / 11.0 * 0.85;
constexpr double kDpHz = 122.88e6;

// Packed array element access on Verilator's wide words
template <typename Wide>
void put_field(Wide& wide, int index, int width, uint64_t value)
{
    for (int bit = 0; bit < width; ++bit) {
        const int at = index * width + bit;
        const uint32_t mask = 1u << (at % 32);
        if ((value >> bit) & 1)
            wide[at / 32] |= mask;
        else
            wide[at / 32] &= ~mask;
    }
}

template <typename Wide>
uint64_t get_field(const Wide& wide, int index, int width)
{
    uint64_t value = 0;
    for (int bit = 0; bit < width; ++bit) {
        const int at = index * width + bit;
        value |= uint64_t((wide[at / 32] >> (at % 32)) & 1) << bit;
    }
    return value;
}

// Read snap_first where the design has the port, and -1 where it has none
template <typename Top>
auto snap_first_of(const Top& top, int) -> decltype(int(top.snap_first))
{
    return int(top.snap_first);
}

template <typename Top>
int snap_first_of(const Top&, long)
{
    return -1;
}

int64_t sign_extend(uint64_t value, int width)
{
    const uint64_t sign = uint64_t(1) << (width - 1);
    return int64_t((value ^ sign) - sign);
}

uint64_t word_of(const WindowSums& sums, int word)
{
    int64_t value = 0;
    if (word < 16)
        value = word % 2 ? sums.cross[word / 2].q : sums.cross[word / 2].i;
    else if (word < 32)
        value = word % 2 ? sums.autocorr[(word - 16) / 2].q : sums.autocorr[(word - 16) / 2].i;
    else if (word < 48)
        value = word % 2 ? sums.autocorr_odd[(word - 32) / 2].q : sums.autocorr_odd[(word - 32) / 2].i;
    else if (word == 48)
        value = sums.received_power;
    else if (word == 49)
        value = sums.autocorr[0].i;
    else if (word == 50)
        value = sums.output_power;
    if (word == 17 || word == 33)
        value = 0;
    return uint64_t(value) & ((uint64_t(1) << 48) - 1);
}

// One expected transfer or pulse at a port
struct Expect {
    uint64_t slot = 0;
    size_t line = 0;        // event index in the trace
    std::string source;     // the call that asked for it
    Codes codes{};
    int limit = 0;
    int cause = 0;
    int active = 0;
    int adapt = 0;
    CoefficientSet load{};
    int first = 0;          // snap_first
    bool exact = false;     // must come in its slot, not within the tolerance
    std::string rule;       // how the slot follows from the call
};

enum Port { Update, Good, Restore, Config, ReturnRequest, SnapStart, kPorts };
const char* kPortNames[kPorts] = {"update", "good", "restore", "cfg", "return_request", "snap_start"};

struct Stimulus {
    enum Type { Detect, Solve, Settings, Canceller, Readback, RestoreDone, LimitAck, SnapDone, DpReset, Release } type;
    size_t event;
};

struct Bench {
    Vtap_controller top;
    taptrace::Trace trace;
    std::string path;
    int tolerance = 48;             // slots from a call to its actions at the ports
    int status_tolerance = -1;      // slots from a call to its status, the same as for the actions if not set
    uint64_t cycle = 0;
    uint64_t checks = 0;
    bool in_reset = true;
    bool quiet = false;
    bool verbose = false;

    std::multimap<uint64_t, Stimulus> stimuli;  // by slot
    uint64_t latest[kPorts] = {};               // largest delay of a transfer behind its call
    std::string latest_source[kPorts];
    std::deque<Expect> expected[kPorts];
    std::vector<std::pair<uint64_t, size_t>> status_checks;  // slot to check, event

    // Estimator state
    WindowSums window_words;
    WindowSums snapshot_words;
    std::deque<std::pair<uint64_t, WindowSums>> word_history;  // cycle of change, words
    std::deque<std::pair<uint64_t, int>> reads;                 // cycle of the address, address

    // Restore domain state
    Codes dac{};
    bool update_busy = false;
    uint64_t update_done_cycle = 0;
    bool update_limit_change = false;
    int limit_in_force = 256;
    int limit_acked = 256;
    bool return_pending = false;
    bool return_for_restore = false;
    bool loaded_due = false;
    uint64_t loaded_deadline = 0;
    bool restore_running = false;
    bool restore_done_sent = false;
    uint64_t restore_done_slot = 0;
    Settings host;
    size_t acks_taken = 0;
    uint64_t release_slot = 0;
    bool release_check = false;
    uint64_t reset_cycles = 0;

    // Phases seen since the last cold start
    bool ramp_seen = false;
    bool snapshot_seen = false;

    [[noreturn]] void fail(const char* format, ...)
    {
        char text[1024];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("ERROR: %s cycle %" PRIu64 " slot %" PRIu64 ": %s\n", trace.name.c_str(), cycle, slot_now(), text);
        for (int port = 0; port < kPorts; ++port)
            if (!expected[port].empty())
                std::printf("tb_tap_controller: next %s expected at slot %" PRIu64 " for the %s\n", kPortNames[port],
                            expected[port].front().slot, expected[port].front().source.c_str());
        std::printf("tb_tap_controller: phase %d, converged %d, residual %u, baseline %u, restores %d, updates %d\n",
                    int(top.phase), int(top.converged), unsigned(top.residual), unsigned(top.baseline),
                    int(top.restore_count), int(top.update_count));
        std::printf("tb_tap_controller: FAIL %s after %" PRIu64 " checks\n", path.c_str(), checks);
        std::exit(1);
    }

    uint64_t slot_now() const { return cycle < kLeadCycles ? 0 : (cycle - kLeadCycles) / 2; }
    uint64_t strobe_cycle(uint64_t slot) const { return kLeadCycles + 2 * slot; }

    std::string where(size_t index) const
    {
        const Event& e = trace.events[index];
        return std::string(taptrace::kind_name(e.kind)) + " of slot " + std::to_string(e.slot);
    }

    int window_slots_of(const Event& detect) const
    {
        return int(detect.slot - kDetectSlots - detect.window_start + 1);
    }

    void expect(Port port, uint64_t slot, size_t index, Expect item)
    {
        item.slot = slot;
        item.line = index;
        item.source = where(index);
        expected[port].push_back(item);
    }

    // Turn every call's actions into expected port events, and schedule the stimulus
    void plan()
    {
        stimuli.insert({0, {Stimulus::Release, 0}});
        std::deque<size_t> detects;
        Codes issued;
        issued.fill(kIdle);
        int limit = 256;
        for (size_t i = 0; i < trace.events.size(); ++i) {
            const Event& e = trace.events[i];
            switch (e.kind) {
            case Kind::Detect:
                stimuli.insert({e.slot, {Stimulus::Detect, i}});
                detects.push_back(i);
                break;
            case Kind::Window: {
                if (detects.empty())
                    fail("trace: window step at %s without a detect", where(i).c_str());
                const Event& detect = trace.events[detects.front()];
                detects.pop_front();
                const uint64_t solve = e.window_start + uint64_t(window_slots_of(detect)) - 1 + kSolveSlots;
                stimuli.insert({solve, {Stimulus::Solve, i}});
                break;
            }
            case Kind::Settings:
                stimuli.insert({e.slot, {Stimulus::Settings, i}});
                break;
            case Kind::Canceller:
                stimuli.insert({e.slot, {Stimulus::Canceller, i}});
                break;
            // Return the codes in the slot before the call, as the controller counts a return_valid
            // taken in slot t as the model's call in slot t + 1
            case Kind::Readback:
                stimuli.insert({e.slot - 1, {Stimulus::Readback, i}});
                if (e.status.phase == int(Phase::Load) || e.status.phase == int(Phase::Measure)) {
                    limit = e.settings.step_limit;
                    issued = e.codes;
                }
                break;
            case Kind::RestoreDone:
                stimuli.insert({e.slot - 1, {Stimulus::RestoreDone, i}});
                issued = e.codes;
                {
                    Expect request;
                    expect(ReturnRequest, e.slot - kRestoreLead, i, request);
                }
                break;
            case Kind::LimitAck:
                stimuli.insert({e.slot, {Stimulus::LimitAck, i}});
                break;
            case Kind::SnapStart: {
                Expect pulse;
                pulse.first = int(taptrace::snapshot_first_slot(e.slot, e.value) & 0xFFFF);
                expect(SnapStart, e.slot, i, pulse);
                break;
            }
            case Kind::SnapDone:
                stimuli.insert({e.slot, {Stimulus::SnapDone, i}});
                break;
            case Kind::DpReset:
                stimuli.insert({e.slot, {Stimulus::DpReset, i}});
                detects.clear();
                break;
            case Kind::Reset:
                stimuli.insert({e.slot, {Stimulus::Release, i}});
                issued.fill(kIdle);
                limit = 256;
                break;
            default:
                break;
            }
            if (e.kind != Kind::Header && e.kind != Kind::Canceller && e.kind != Kind::ActSlot &&
                e.kind != Kind::DpReset && e.kind != Kind::End && e.kind != Kind::SnapDone &&
                e.kind != Kind::EarlyLoad && e.slot > 0)
                status_checks.push_back({e.slot, i});
            if (!e.has_actions)
                continue;
            const Actions& a = e.actions;
            if (a.step_limit)
                limit = a.step_limit_value;
            if (a.issue || a.step_limit) {
                Expect update;
                update.codes = a.issue ? a.codes : issued;
                update.limit = limit;
                expect(Update, e.slot, i, update);
                if (a.issue)
                    issued = a.codes;
            }
            if (a.last_good) {
                Expect good;
                good.codes = a.good_codes;
                expect(Good, e.slot, i, good);
            }
            if (a.trigger != Trigger::None) {
                Expect restore;
                restore.cause = a.trigger == Trigger::LostReference ? 0 : 1;
                expect(Restore, e.slot, i, restore);
            }
            // Bypass a trigger exactly in its command slot, at d + 6 after a detect or a + 48 after a held step
            if (a.trigger != Trigger::None) {
                Expect bypass;
                bypass.exact = true;
                const bool held = e.kind == Kind::Window;
                const int delay = held ? txlc::kHeldCommandSlots : txlc::kTriggerCommandSlots;
                bypass.rule = std::string(held ? "act slot" : "detect slot") + " + " + std::to_string(delay);
                expect(Config, e.slot + uint64_t(delay), i, bypass);
            } else if (a.bypass) {
                Expect bypass;
                expect(Config, e.slot, i, bypass);
            } else if (a.load_canceller || a.precancel) {
                Expect load;
                load.active = 1;
                load.adapt = !a.precancel;
                load.load = a.coefficients;

                // A load sent before a trigger of its slot goes out at the start of the act slot
                if (e.kind == Kind::EarlyLoad) {
                    load.exact = true;
                    load.rule = "act slot";
                }
                expect(Config, e.slot, i, load);
            }
            if (a.request_readback) {
                Expect request;
                expect(ReturnRequest, e.slot, i, request);
            }
        }
        for (auto& queue : expected)
            std::stable_sort(queue.begin(), queue.end(),
                             [](const Expect& x, const Expect& y) { return x.slot < y.slot; });
    }

    void idle_inputs()
    {
        top.slot_strobe = 0;
        top.det_valid = 0;
        top.sol_valid = 0;
        top.snap_done = 0;
        top.return_valid = 0;
        top.update_done = 0;
        top.update_dropped = 0;
        top.restore_done = 0;
        top.host_valid = 0;
    }

    void drive_detect(const Event& e)
    {
        top.det_valid = 1;
        top.det_solvable = e.solution.valid;
        top.det_rho = e.solution.valid ? e.solution.residual : 0;
        top.det_total = e.solution.total;
        top.det_spectrum = e.solution.valid ? e.solution.spectrum : 0;
        const uint64_t mask = (uint64_t(1) << 48) - 1;
        top.det_rx_power = uint64_t(e.sums.received_power) & mask;
        top.det_ref_power = uint64_t(e.sums.reference_power) & mask;
        top.det_out_power = uint64_t(e.sums.output_power) & mask;
        top.det_ref_stale = e.sums.reference_stale;
        top.det_ref_lost = e.sums.reference_lost;
        top.det_rx_stale = e.sums.received_stale;
        top.det_precancelled = e.sums.precancelled;
        top.det_window_start = uint32_t(e.window_start);
        if (e.solution.valid != (e.sums.autocorr[0].i > 0))
            fail("trace: solvable %d with r_even[0] %" PRId64 " at %s", int(e.solution.valid), e.sums.autocorr[0].i,
                 taptrace::kind_name(e.kind));
        if (int(top.canceller_active) != e.active)
            fail("trace: canceller level %d, the detect of slot %" PRIu64 " was made with %d",
                 int(top.canceller_active), e.slot, e.active);
        const int window = window_slots_of(e);
        if (e.window_start >= release_slot && int(top.est_window_log2) < 16 &&
            (1 << int(top.est_window_log2)) != window)
            fail("est_window_log2 is %d at det_valid, the estimator runs windows of %d slots",
                 int(top.est_window_log2), window);
        window_words = e.sums;
        word_history.push_back({cycle, e.sums});
    }

    void drive_settings(const Settings& s)
    {
        host = s;
        top.host_valid = 1;
        drive_host_levels();
    }

    // The register bus holds the host's values between writes
    void drive_host_levels()
    {
        const Settings& s = host;
        top.host_step_limit = s.step_limit;
        top.host_det_window = s.window_log2;
        top.host_good_margin = s.good_margin;
        top.host_div_margin = s.divergence_margin;
        top.host_dig_margin = s.digital_margin;
        top.host_ref_floor = s.reference_floor;
        top.host_dither = s.dither;
    }

    void drive_return(const Codes& codes, const Settings& s)
    {
        top.return_valid = 1;
        for (int j = 0; j < kCodes; ++j)
            put_field(top.return_codes, j, 16, codes[j]);
        top.return_step_limit = s.step_limit;
        top.return_det_window = s.window_log2;
        top.return_good_margin = s.good_margin;
        top.return_div_margin = s.divergence_margin;
        top.return_dig_margin = s.digital_margin;
        top.return_ref_floor = s.reference_floor;
        top.return_dither = s.dither;
        loaded_due = true;
        loaded_deadline = cycle + 64;
    }

    // Stimulus of this cycle, at the first cycle of its slot
    void apply_stimulus()
    {
        if (cycle < kLeadCycles || (cycle - kLeadCycles) % 2 != 0)
            return;
        const uint64_t slot = slot_now();
        top.slot = uint32_t(slot);
        top.slot_strobe = 1;
        auto range = stimuli.equal_range(slot);
        for (auto it = range.first; it != range.second; ++it) {
            switch (it->second.type) {
            case Stimulus::Release:
                in_reset = false;
                top.dp_rst = 0;
                release_slot = slot;
                release_check = true;
                acks_taken = std::max(acks_taken, it->second.event);
                cancel_restore_domain();
                break;
            case Stimulus::DpReset:
                in_reset = true;
                reset_cycles = 0;
                top.dp_rst = 1;
                break;
            default:
                break;
            }
        }
        for (auto it = range.first; it != range.second; ++it) {
            const Event& e = trace.events[it->second.event];
            switch (it->second.type) {
            case Stimulus::Detect:
                drive_detect(e);
                break;
            case Stimulus::Solve:
                top.sol_valid = 1;
                break;
            case Stimulus::Settings:
                drive_settings(e.settings);
                break;
            case Stimulus::Canceller:
                top.canceller_active = e.active;
                break;
            case Stimulus::Readback:
                if (!return_pending || return_for_restore)
                    fail("the model took the returned codes at slot %" PRIu64 ", but no return request came", e.slot);
                return_pending = false;
                drive_return(e.codes, e.settings);
                limit_in_force = limit_acked = e.settings.step_limit;
                break;
            case Stimulus::RestoreDone:
                if (!return_pending || !return_for_restore)
                    fail("no return request after the restore done pulse by the slot of the model's restore done");
                return_pending = false;
                drive_return(e.codes, settings_copy());
                break;
            case Stimulus::LimitAck:
                limit_acked = e.value;
                break;
            case Stimulus::SnapDone:
                top.snap_done = 1;
                top.snap_solvable = e.solution.valid;
                top.snap_rho = e.solution.residual;
                top.snap_total = e.solution.total;
                top.snap_spectrum = e.solution.spectrum;
                for (int k = 0; k < kLags; ++k) {
                    put_field(top.snap_w_i, k, 24, uint32_t(e.solution.weights[k].i) & 0xFFFFFF);
                    put_field(top.snap_w_q, k, 24, uint32_t(e.solution.weights[k].q) & 0xFFFFFF);
                }
                snapshot_words = e.sums;
                break;
            default:
                break;
            }
        }
    }

    // The restore domain's copy: the host's settings with the limit that it last acknowledged
    Settings settings_copy() const
    {
        Settings copy = host;
        copy.step_limit = limit_acked;
        return copy;
    }

    void cancel_restore_domain()
    {
        update_busy = false;
        return_pending = false;
        loaded_due = false;
        restore_running = false;
        restore_done_sent = false;
    }

    // Estimator read port, two cycles behind the address
    void drive_read_port()
    {
        reads.push_back({cycle, int(top.est_rd_addr)});
        while (reads.size() > size_t(kReadLatency) + 1)
            reads.pop_front();
        if (reads.size() <= size_t(kReadLatency))
            return;
        const auto& [at, address] = reads.front();
        while (word_history.size() > 1 && word_history[1].first <= at)
            word_history.pop_front();
        const WindowSums& words = !word_history.empty() && word_history.front().first <= at
                                      ? word_history.front().second : window_words;
        top.est_rd_data = (address & 64) ? word_of(snapshot_words, address & 63) : word_of(words, address & 63);
    }

    // The restore domain's side of the handshakes
    void drive_restore_domain()
    {
        top.update_ready = !in_reset && !update_busy && !loaded_due;
        top.good_ready = !in_reset;
        top.return_ready = !in_reset && !return_pending;
        top.loaded_ready = !in_reset;
        top.restore_ready = !in_reset && !restore_running;
        top.restore_running = restore_running;
        if (update_busy && cycle >= update_done_cycle) {
            update_busy = false;
            top.update_done = 1;
        }

        // Restore done leads the model's own by the time the returned codes take
        if (restore_running && !restore_done_sent && slot_now() + kRestoreLead >= restore_done_slot &&
            (cycle - kLeadCycles) % 2 == 0) {
            restore_done_sent = true;
            restore_running = false;
            top.restore_done = 1;
        }
    }

    std::string purpose(const Expect& want) const
    {
        return (want.active ? "load of the " : "trigger of the ") + want.source;
    }

    void match(Port port, const Expect& seen)
    {
        if (verbose)
            std::printf("tb_tap_controller: slot %" PRIu64 " cycle %" PRIu64 " %s transfer\n", slot_now(), cycle,
                        kPortNames[port]);
        auto& queue = expected[port];
        if (queue.empty())
            fail("%s transfer with no expected action", kPortNames[port]);
        const Expect& want = queue.front();
        const uint64_t slot = slot_now();
        if (want.exact && slot != want.slot)
            fail("%s transfer at slot %" PRIu64 ", expected exactly at slot %" PRIu64 " (%s) for the %s",
                 kPortNames[port], slot, want.slot, want.rule.c_str(), purpose(want).c_str());
        if (slot < want.slot)
            fail("%s transfer at slot %" PRIu64 ", expected at slot %" PRIu64 " from the %s", kPortNames[port], slot,
                 want.slot, want.source.c_str());
        if (!want.exact && slot - want.slot > latest[port]) {
            latest[port] = slot - want.slot;
            latest_source[port] = want.source;
        }
        auto field = [&](const char* name, long long expected_value, long long actual) {
            ++checks;
            if (expected_value != actual)
                fail("%s %s is %lld, expected %lld, for the %s", kPortNames[port], name, actual, expected_value,
                     want.source.c_str());
        };
        switch (port) {
        case Update:
            for (int j = 0; j < kCodes; ++j)
                field(("code " + std::to_string(j)).c_str(), want.codes[j], seen.codes[j]);
            field("limit", want.limit, seen.limit);
            break;
        case Good:
            for (int j = 0; j < kCodes; ++j)
                field(("code " + std::to_string(j)).c_str(), want.codes[j], seen.codes[j]);
            break;
        case Restore:
            field("cause", want.cause, seen.cause);
            break;
        case Config:
            field("active", want.active, seen.active);
            if (want.active) {
                field("adapt", want.adapt, seen.adapt);
                for (int k = 0; k < kLags; ++k) {
                    field(("load " + std::to_string(k) + " I").c_str(), want.load[k].i, seen.load[k].i);
                    field(("load " + std::to_string(k) + " Q").c_str(), want.load[k].q, seen.load[k].q);
                }
            }
            break;
        case SnapStart:
            if (seen.first < 0)
                fail("snap_start with no snap_first output on tap_controller, for the %s", want.source.c_str());
            field("snap_first", want.first, seen.first);
            break;
        default:
            break;
        }
        queue.pop_front();
    }

    // Window of the first window that starts after the last release
    int window_after_release() const
    {
        for (const Event& e : trace.events)
            if (e.kind == Kind::Detect && e.window_start >= release_slot)
                return window_slots_of(e);
        return 0;
    }

    void observe_outputs()
    {
        if (top.schedule_miss)
            fail("schedule_miss is set");

        // The estimator takes its window in the first cycle after the release
        if (release_check) {
            release_check = false;
            const int window = window_after_release();
            ++checks;
            if (window > 0 && (1 << int(top.est_window_log2)) != window)
                fail("est_window_log2 is %d in the first cycle after the reset, the estimator then runs windows "
                     "of %d slots", int(top.est_window_log2), window);
        }

        // Every status output reads 0 from the first edge of a reset on
        if (in_reset) {
            if (top.update_valid && top.update_ready)
                fail("update transfer during dp_rst");
            ramp_seen = false;
            snapshot_seen = false;
            if (++reset_cycles < 2)
                return;
            ++checks;
            if (top.phase || top.converged || top.residual || top.baseline || top.restore_count || top.update_count ||
                top.schedule_miss)
                fail("status during dp_rst: phase %d, converged %d, residual %u, baseline %u, restores %d, "
                     "updates %d, schedule_miss %d, expected all 0", int(top.phase), int(top.converged),
                     unsigned(top.residual), unsigned(top.baseline), int(top.restore_count), int(top.update_count),
                     int(top.schedule_miss));
            return;
        }

        // Convergence comes only from the convergence rule of this cold start, which follows the ramp and
        // leads to the canceller snapshot
        if (top.phase == int(Phase::Load) || top.phase == int(Phase::Measure)) {
            ramp_seen = false;
            snapshot_seen = false;
        }
        ramp_seen = ramp_seen || top.phase == int(Phase::Ramp);
        snapshot_seen = snapshot_seen || (ramp_seen && top.phase == int(Phase::CancellerSnapshot));
        if (top.converged && !snapshot_seen)
            fail("converged with no convergence rule met since the last cold start (phase %d, %d updates)",
                 int(top.phase), int(top.update_count));

        // Transfers of this cycle
        if (top.update_valid && top.update_ready) {
            Expect seen;
            int frames = 0;
            for (int j = 0; j < kCodes; ++j) {
                seen.codes[j] = uint16_t(get_field(top.update_codes, j, 16));
                frames += seen.codes[j] != dac[j];
            }
            seen.limit = int(top.update_limit);
            match(Update, seen);
            dac = seen.codes;
            update_busy = true;
            update_limit_change = seen.limit != limit_in_force;
            limit_in_force = seen.limit;
            const double osc_cycles = 3 + 52 * frames + (frames ? 4 : 0) + 3;
            update_done_cycle = cycle + uint64_t(osc_cycles * kDpHz / kOscSlowest) + 3;

            // A new limit is acknowledged at the slot at which the model took the acknowledge
            if (update_limit_change) {
                const uint64_t ack = next_limit_ack(seen.limit);
                if (ack == ~uint64_t(0))
                    fail("update carries the limit %d, which the model never acknowledged", seen.limit);
                update_done_cycle = std::max(cycle + 1, strobe_cycle(ack) - 1);
            }
        }
        if (top.good_valid && top.good_ready) {
            Expect seen;
            for (int j = 0; j < kCodes; ++j)
                seen.codes[j] = uint16_t(get_field(top.good_codes, j, 16));
            match(Good, seen);
        }
        if (top.restore_valid && top.restore_ready) {
            Expect seen;
            seen.cause = top.restore_cause;
            match(Restore, seen);
            restore_running = true;
            restore_done_sent = false;
            restore_done_slot = next_restore_done();
        }
        if (top.return_request && top.return_ready) {
            Expect seen;
            match(ReturnRequest, seen);
            return_pending = true;
            return_for_restore = restore_done_sent;
            restore_done_sent = false;
        }
        if (top.loaded_valid && top.loaded_ready) {
            if (!loaded_due)
                fail("loaded_valid with no returned codes to acknowledge");
            loaded_due = false;
        }
        if (loaded_due && cycle > loaded_deadline)
            fail("no loaded_valid within 64 cycles of the returned codes");
        if (top.cfg_valid) {
            Expect seen;
            seen.active = top.cfg_active;
            seen.adapt = top.cfg_adapt;
            for (int k = 0; k < kLags; ++k) {
                seen.load[k].i = int32_t(sign_extend(get_field(top.cfg_load_i, k, 24), 24));
                seen.load[k].q = int32_t(sign_extend(get_field(top.cfg_load_q, k, 24), 24));
            }
            match(Config, seen);
        }
        if (top.snap_start) {
            Expect seen;
            seen.first = snap_first_of(top, 0);
            match(SnapStart, seen);
        }

        // Actions that did not come in their slot or within the tolerance
        const uint64_t slot = slot_now();
        for (int port = 0; port < kPorts; ++port) {
            if (expected[port].empty())
                continue;
            const Expect& want = expected[port].front();
            if (want.exact && slot > want.slot)
                fail("no %s transfer in slot %" PRIu64 " (%s) for the %s", kPortNames[port], want.slot,
                     want.rule.c_str(), purpose(want).c_str());
            if (slot > want.slot + uint64_t(tolerance))
                fail("no %s transfer by slot %" PRIu64 " for the %s", kPortNames[port], want.slot + uint64_t(tolerance),
                     want.source.c_str());
        }
    }

    // The model's acknowledges of new limits, taken in order by the updates that carry them
    uint64_t next_limit_ack(int value)
    {
        for (size_t i = acks_taken; i < trace.events.size(); ++i) {
            const Event& e = trace.events[i];
            if (e.kind == Kind::LimitAck && e.value == value) {
                acks_taken = i + 1;
                return e.slot;
            }
        }
        return ~uint64_t(0);
    }

    uint64_t next_restore_done() const
    {
        for (const Event& e : trace.events)
            if (e.kind == Kind::RestoreDone && e.slot > slot_now())
                return e.slot;
        return ~uint64_t(0);
    }

    // Status outputs after each call, once no later call falls inside the tolerance
    size_t status_next = 0;
    void check_status()
    {
        if ((cycle - kLeadCycles) % 2 != 0 || in_reset)
            return;
        const uint64_t slot = slot_now();
        const uint64_t wait = uint64_t(status_tolerance);
        while (status_next < status_checks.size() && status_checks[status_next].first + wait < slot) {
            const auto [call_slot, index] = status_checks[status_next];
            ++status_next;
            if (status_next < status_checks.size() && status_checks[status_next].first <= call_slot + wait)
                continue;
            if (call_slot + wait + 1 != slot)
                continue;
            const Event& e = trace.events[index];
            taptrace::Status seen;
            seen.phase = top.phase;
            seen.converged = top.converged;
            seen.residual = top.residual;
            seen.baseline = top.baseline;
            seen.restores = top.restore_count;
            seen.updates = top.update_count;
            taptrace::Status want = e.status;
            want.restores &= 0xFFFF;
            want.updates &= 0xFFFF;
            ++checks;
            const std::string difference = taptrace::compare_status(want, seen);
            if (!difference.empty())
                fail("status after the %s: %s", where(index).c_str(), difference.c_str());
        }
    }

    void step()
    {
        idle_inputs();
        apply_stimulus();
        drive_restore_domain();
        drive_read_port();
        top.eval();
        observe_outputs();
        check_status();
        top.dp_clk = 1;
        top.eval();
        top.dp_clk = 0;
        top.eval();
        ++cycle;
    }

    int run()
    {
        plan();
        top.dp_rst = 1;
        top.dp_clk = 0;
        top.canceller_active = 0;
        host.window_log2 = trace.window_log2;
        drive_host_levels();
        dac.fill(kIdle);
        idle_inputs();
        top.eval();
        const uint64_t end_slot = trace.events.back().slot;
        uint64_t report = 0;
        while (slot_now() <= end_slot) {
            step();
            if (!quiet && slot_now() >= report) {
                std::printf("tb_tap_controller: %s slot %" PRIu64 " of %" PRIu64 ", %" PRIu64 " checks, phase %d\n",
                            trace.name.c_str(), slot_now(), end_slot, checks, int(top.phase));
                std::fflush(stdout);
                report += 61440;
            }
        }

        // Actions left over at the end only pass when the trace ends before their tolerance
        for (int port = 0; port < kPorts; ++port)
            for (const Expect& want : expected[port])
                if (want.slot + uint64_t(want.exact ? 0 : tolerance) < end_slot)
                    fail("no %s transfer for the %s", kPortNames[port], want.source.c_str());
        for (int port = 0; port < kPorts; ++port)
            if (!latest_source[port].empty())
                std::printf("tb_tap_controller: %s transfers at most %" PRIu64 " slots after their call (%s)\n",
                            kPortNames[port], latest[port], latest_source[port].c_str());
        std::printf("tb_tap_controller: PASS %s, %" PRIu64 " slots, %" PRIu64 " checks\n", path.c_str(), end_slot,
                    checks);
        return 0;
    }
};

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    static Bench bench;
    for (int i = 1; i < argc; ++i) {
        if (std::strncmp(argv[i], "+trace=", 7) == 0)
            bench.path = argv[i] + 7;
        else if (std::strncmp(argv[i], "+tolerance=", 11) == 0)
            bench.tolerance = std::atoi(argv[i] + 11);
        else if (std::strncmp(argv[i], "+status_tolerance=", 18) == 0)
            bench.status_tolerance = std::atoi(argv[i] + 18);
        else if (std::strcmp(argv[i], "+quiet") == 0)
            bench.quiet = true;
        else if (std::strcmp(argv[i], "+verbose") == 0)
            bench.verbose = true;
    }
    if (bench.status_tolerance < 0)
        bench.status_tolerance = bench.tolerance;
    if (bench.path.empty()) {
        std::printf("tb_tap_controller: FAIL no +trace= given\n");
        return 1;
    }
    std::string error;
    if (!taptrace::read_trace(bench.path, &bench.trace, &error)) {
        std::printf("tb_tap_controller: FAIL %s\n", error.c_str());
        return 1;
    }
    if (bench.trace.variant != TB_VARIANT || bench.trace.branch != TB_BRANCH) {
        std::printf("tb_tap_controller: FAIL the trace is for variant %d branch %d, this build for %d branch %d\n",
                    bench.trace.variant, bench.trace.branch, TB_VARIANT, TB_BRANCH);
        return 1;
    }
    return bench.run();
}
