// Tap controller stand-in on the C++ model
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>

#include "svdpi.h"
#include "trace.h"
#include "txlc/adapt.h"

using namespace txlc;

namespace {

struct Window {
    WindowSums sums;
    Solution solution;
    uint64_t start = 0;
    bool ready = false;
    bool scheduled = false;
    uint64_t due = 0;
};

struct StandIn {
    Variant variant = Variant::A;
    std::unique_ptr<TapController> controller;
    uint64_t in[34] = {};
    uint32_t vector_in[3][6] = {};

    // Outputs
    int rd_addr = 0;
    bool snap_start = false;
    int snap_first = 0;
    bool cfg_valid = false;
    bool cfg_active = false;
    bool cfg_adapt = false;
    CoefficientSet load{};
    bool update_valid = false;
    Codes update_codes{};
    int update_limit = 256;
    bool good_valid = false;
    Codes good_codes{};
    bool return_request = false;
    bool loaded_valid = false;
    bool restore_valid = false;
    bool restore_cause = false;
    bool trigger_bypass = false;
    uint64_t trigger_bypass_slot = 0;

    // Sequencing
    bool was_reset = true;
    int host_window = 8;
    std::deque<Window> windows;
    std::deque<Window> history;
    int reading = -1;
    uint64_t read_start = 0;
    WindowSums words;
    Window incoming;
    bool after_restore = false;
    bool return_waiting = false;
    bool return_restore = false;
    uint64_t return_slot = 0;
    Codes return_codes{};
    Settings return_settings;
    uint64_t edge = 0;
    std::unique_ptr<TapController> before_trigger;

    void clear_outputs()
    {
        rd_addr = 0;
        snap_start = false;
        cfg_valid = false;
        update_valid = false;
        good_valid = false;
        return_request = false;
        loaded_valid = false;
        restore_valid = false;
        trigger_bypass = false;
        windows.clear();
        reading = -1;
        after_restore = false;
        return_waiting = false;
        before_trigger.reset();
    }

    Settings unpack_settings(uint64_t packed_limit, uint64_t packed_margins) const
    {
        Settings s;
        s.step_limit = int((packed_limit >> 9) & 0x1FFF);
        s.window_log2 = int((packed_limit >> 5) & 0xF);
        s.dither = int(packed_limit & 0x1F);
        s.good_margin = int((packed_margins >> 48) & 0xFFFF);
        s.divergence_margin = int((packed_margins >> 32) & 0xFFFF);
        s.digital_margin = int((packed_margins >> 16) & 0xFFFF);
        s.reference_floor = int(packed_margins & 0xFFFF);
        return s;
    }

    // Apply a call's actions, the trigger's bypass at its command slot after the call's slot
    void apply(const Actions& a, uint64_t slot, int bypass_delay)
    {
        if (a.issue || a.step_limit) {
            update_valid = true;
            if (a.issue)
                update_codes = a.codes;
            if (a.step_limit)
                update_limit = a.step_limit_value;
        }
        if (a.last_good) {
            good_valid = true;
            good_codes = a.good_codes;
        }
        if (a.trigger != Trigger::None) {
            restore_valid = true;
            restore_cause = a.trigger != Trigger::LostReference;
            trigger_bypass = true;
            trigger_bypass_slot = slot + uint64_t(bypass_delay);
        } else if (a.bypass) {
            cfg_valid = true;
            cfg_active = false;
            cfg_adapt = false;
        } else if (a.load_canceller || a.precancel) {
            cfg_valid = true;
            cfg_active = true;
            cfg_adapt = !a.precancel;
            load = a.coefficients;
        }
        if (a.request_readback)
            return_request = true;
    }

    void on_edge()
    {
        ++edge;
        const bool rst = in[0];
        if (rst) {
            was_reset = true;
            controller->reset();
            clear_outputs();
            host_window = int((in[32] >> 5) & 0xF);
            return;
        }
        if (was_reset) {
            was_reset = false;
            controller->reset();
            update_limit = controller->step_limit_in_force();
        }

        // Handshakes of the cycle that ended at this edge
        cfg_valid = false;
        snap_start = false;
        if ((in[21] & 3) == 3)
            update_valid = false;
        if ((in[23] & 3) == 3)
            good_valid = false;
        if ((in[24] & 3) == 3)
            return_request = false;
        if ((in[28] & 3) == 3)
            loaded_valid = false;
        if ((in[29] & 3) == 3)
            restore_valid = false;

        // Host settings, then the restore domain's messages, then the estimator, as the loop orders them
        if (in[31])
            controller->write_settings(unpack_settings(in[32], in[33]));
        if ((in[22] & 1) && !(in[22] & 2) && update_limit != controller->step_limit_in_force())
            controller->on_step_limit_ack(update_limit);
        if (in[30] & 1) {
            after_restore = true;
            return_request = true;
        }
        if (in[25]) {
            for (int j = 0; j < kCodes; ++j)
                return_codes[j] = uint16_t(vector_in[2][j / 2] >> (16 * (j % 2)));
            return_settings = unpack_settings(in[26], in[27]);
            return_restore = after_restore;
            after_restore = false;
            return_waiting = true;
            return_slot = in[1];
            update_codes = return_codes;
            loaded_valid = true;
        }

        // Count a return_valid taken in slot t as the call of slot t + 1, as the RTL does
        if (return_waiting && in[2] && in[1] > return_slot) {
            return_waiting = false;
            if (return_restore) {
                controller->on_restore_done(return_codes);
            } else {
                controller->on_readback(return_codes, return_settings);
                update_limit = controller->step_limit_in_force();
            }
        }

        // Detect: the rules need only the detect values, the window step the raw words read after them
        if (in[3]) {
            WindowSums sums;
            sums.received_power = int64_t(in[8]);
            sums.reference_power = int64_t(in[9]);
            sums.output_power = int64_t(in[10]);
            sums.reference_stale = (in[11] >> 3) & 1;
            sums.reference_lost = (in[11] >> 2) & 1;
            sums.received_stale = (in[11] >> 1) & 1;
            sums.precancelled = in[11] & 1;
            Solution solution;
            solution.valid = in[4];
            solution.residual = uint32_t(in[5]);
            solution.total = uint32_t(in[6]);
            solution.spectrum = uint32_t(in[7]);
            const TapController before = *controller;
            const Actions actions = controller->on_detect(sums, solution, in[20]);
            if (actions.trigger != Trigger::None)
                before_trigger = std::make_unique<TapController>(before);
            apply(actions, in[1], txlc::kTriggerCommandSlots);
            incoming = Window();
            incoming.sums = sums;
            incoming.solution = solution;
            incoming.start = in[12];
            reading = 0;
            read_start = edge;
        }

        // Read the 51 words, two edges behind each address
        if (reading >= 0) {
            const int address = int(edge - read_start) - 3;
            if (address >= 0 && address < 51) {
                const int64_t value = int64_t(in[14] << 16) >> 16;
                WindowSums& s = incoming.sums;
                if (address < 16)
                    (address % 2 ? s.cross[address / 2].q : s.cross[address / 2].i) = value;
                else if (address < 32)
                    (address % 2 ? s.autocorr[(address - 16) / 2].q : s.autocorr[(address - 16) / 2].i) = value;
                else if (address < 48)
                    (address % 2 ? s.autocorr_odd[(address - 32) / 2].q : s.autocorr_odd[(address - 32) / 2].i) = value;
            }
            if (address == 50) {
                windows.push_back(incoming);
                history.push_back(incoming);
                if (history.size() > 128)
                    history.pop_front();
                reading = -1;
            }
        }
        rd_addr = reading >= 0 ? int(edge - read_start) : 0;

        // A snapshot ends with the window of this solve slot, and its sums are those of its members
        if (in[15]) {
            const Window* last = nullptr;
            for (const Window& w : windows)
                if (!w.ready) {
                    last = &w;
                    break;
                }
            WindowSums sums;
            Solution solution;
            if (last && snapshot_of(*last, &sums, &solution)) {
                controller->on_snapshot(sums, solution, last->start);
                if (before_trigger)
                    before_trigger->on_snapshot(sums, solution, last->start);
            }
        }

        // Solve slots in order, each window's step at the slot that the model's schedule gives
        if (in[13]) {
            for (Window& w : windows)
                if (!w.ready) {
                    w.ready = true;
                    break;
                }
        }
        if (in[2]) {
            const uint64_t slot = in[1];
            if (before_trigger) {
                send_early_load(*before_trigger, slot);
                before_trigger.reset();
            }
            while (!windows.empty() && windows.front().ready) {
                Window& front = windows.front();
                if (!front.scheduled) {
                    front.scheduled = true;
                    front.due = controller->act_slot(front.sums, front.solution, front.start, slot);
                }
                if (slot < front.due)
                    break;
                const Window w = front;
                windows.pop_front();
                apply(controller->on_window(w.sums, w.solution, w.start, slot), slot, txlc::kHeldCommandSlots);
            }
            if (trigger_bypass && slot == trigger_bypass_slot) {
                trigger_bypass = false;
                cfg_valid = true;
                cfg_active = false;
                cfg_adapt = false;
            }
            if (controller->snapshot_due(slot)) {
                controller->on_snapshot_start(slot);
                snap_start = true;
                snap_first = int(taptrace::snapshot_first_slot(slot, controller->settings().window_log2) & 0xFFFF);
            }
        }
    }

    // Send the canceller load that the step on the oldest window makes in this slot, from the state before
    // the trigger of this slot's detect, because the RTL sends it before the trigger is decided
    void send_early_load(const TapController& before, uint64_t slot)
    {
        if (windows.empty() || !windows.front().ready)
            return;
        const Window& front = windows.front();
        const uint64_t act = front.scheduled ? front.due : before.act_slot(front.sums, front.solution, front.start, slot);
        Actions load;
        if (act == slot && before.early_load(front.sums, front.solution, front.start, slot, &load))
            apply(load, slot, 0);
    }

    bool snapshot_of(const Window& last, WindowSums* sums, Solution* solution) const
    {
        const int samples = (variant == Variant::A ? 1 : 2) << controller->settings().window_log2;
        const int members = std::max(1, kSnapshotSamples / samples);
        size_t end = history.size();
        while (end > 0 && history[end - 1].start != last.start)
            --end;
        if (end < size_t(members))
            return false;
        *sums = history[end - size_t(members)].sums;
        for (size_t k = end - size_t(members) + 1; k < end; ++k)
            sums->add(history[k].sums);
        solution->valid = in[16] & 1;
        solution->residual = uint32_t(in[17]);
        solution->total = uint32_t(in[18]);
        solution->spectrum = uint32_t(in[19]);
        for (int k = 0; k < kLags; ++k) {
            solution->weights[k].i = field24(vector_in[0], k);
            solution->weights[k].q = field24(vector_in[1], k);
        }
        return true;
    }

    static int32_t field24(const uint32_t* words, int index)
    {
        uint32_t value = 0;
        for (int bit = 0; bit < 24; ++bit) {
            const int at = index * 24 + bit;
            value |= ((words[at / 32] >> (at % 32)) & 1u) << bit;
        }
        return int32_t(value << 8) >> 8;
    }
};

StandIn standin;

void put_vector(svBitVecVal* out, const uint64_t* fields, int count, int width)
{
    for (int word = 0; word < 6; ++word)
        out[word] = 0;
    for (int k = 0; k < count; ++k)
        for (int bit = 0; bit < width; ++bit)
            if ((fields[k] >> bit) & 1) {
                const int at = k * width + bit;
                out[at / 32] |= 1u << (at % 32);
            }
}

}  // namespace

extern "C" {

void standin_init(int variant, int branch)
{
    (void)branch;
    standin.variant = variant ? Variant::B : Variant::A;
    standin.controller = std::make_unique<TapController>(standin.variant, Timeline(), Fixes(), Gradient::Correlation);
    standin.update_codes.fill(kIdle);
    standin.good_codes.fill(kIdle);
}

void standin_bits(int which, long long value) { standin.in[which] = uint64_t(value); }

void standin_vector(int which, const svBitVecVal* value)
{
    for (int word = 0; word < 6; ++word)
        standin.vector_in[which][word] = value[word];
}

void standin_edge() { standin.on_edge(); }

long long standin_out(int which)
{
    const StandIn& s = standin;
    const ControllerStatus& status = s.controller->status();
    switch (which) {
    case 0: return s.rd_addr;
    case 1: return s.snap_start;
    case 2: return s.was_reset ? s.host_window : s.controller->settings().window_log2;
    case 3: return s.cfg_valid;
    case 4: return s.cfg_active;
    case 5: return s.cfg_adapt;
    case 6: return s.update_valid;
    case 7: return s.update_limit;
    case 8: return s.good_valid;
    case 9: return s.return_request;
    case 10: return s.loaded_valid;
    case 11: return s.restore_valid;
    case 12: return s.restore_cause;
    case 13: return int(status.phase);
    case 14: return status.converged;
    case 15: return status.residual;
    case 16: return status.baseline;
    case 17: return status.restores & 0xFFFF;
    case 18: return status.updates & 0xFFFF;
    case 20: return s.snap_first;
    default: return 0;
    }
}

void standin_out_vector(int which, svBitVecVal* value)
{
    const StandIn& s = standin;
    uint64_t fields[8];
    if (which <= 1) {
        for (int k = 0; k < kLags; ++k)
            fields[k] = uint64_t(uint32_t(which == 0 ? s.load[k].i : s.load[k].q)) & 0xFFFFFF;
        put_vector(value, fields, 8, 24);
    } else {
        for (int j = 0; j < kCodes; ++j)
            fields[j] = which == 2 ? s.update_codes[j] : s.good_codes[j];
        put_vector(value, fields, 8, 16);
    }
}
}
