// Lockstep model against the closed-loop model
// The testbench's lockstep model is run here with the restore domain model in place of the RTL,
// and must give the same DAC writes and suppression intervals as Loop on the same channel.
#include <cstdlib>

#include "loop.h"
#include "tb_closed_loop.cpp"

namespace {

constexpr double kSyncOsc = 3.0;

struct Emulation {
    std::vector<std::unique_ptr<txlc::RestoreDomain>> domains;
    int drop_event_at = -1;
    int events = 0;
};

Emulation emulation;

// Restore-domain messages become port events, stamped so that the lockstep model sees them in
// the slot in which Loop delivers them
void forward_messages(int b, double per_slot)
{
    txlc::RestoreDomain& domain = *emulation.domains[b];
    for (const txlc::DomainMessage& message : domain.outbox()) {
        const int64_t n = int64_t(std::ceil(message.time_s * bench.sample_rate - 1e-9));
        const int64_t slot = (n + int64_t(per_slot) - 1) / int64_t(per_slot);
        RtlEvent event{PortEvent::Return, slot_cycle(slot) - bench.event_latency};
        event.codes = message.codes;
        event.settings = message.settings;
        event.limit = message.value;
        switch (message.event) {
        case txlc::DomainEvent::Readback: event.kind = PortEvent::Return; break;
        case txlc::DomainEvent::RestoreDone: event.kind = PortEvent::RestoreDone; break;
        case txlc::DomainEvent::StepLimitAck: event.kind = PortEvent::StepLimitAck; break;
        case txlc::DomainEvent::UpdateDone: continue;
        }
        if (emulation.events++ == emulation.drop_event_at) {
            std::printf("  event %d dropped on purpose\n", emulation.drop_event_at);
            continue;
        }
        auto& events = bench.controllers[b]->events;
        auto at = std::upper_bound(events.begin(), events.end(), event.cycle,
                                   [](int64_t cycle, const RtlEvent& other) { return cycle < other.cycle; });
        events.insert(at, event);
    }
    domain.outbox().clear();
}

int run(Variant variant, double duration_s)
{
    const int v = variant == Variant::A ? 0 : 1;
    const char* name = v == 0 ? "A" : "B";
    const int duration_us = int(duration_s * 1e6);

    // Reference run of the closed-loop model on the channel of the testbench
    txlc::loop::Options options;
    options.variant = variant;
    options.branches = 2;
    options.duration_s = duration_s;
    options.quiet = true;
    options.configure = [duration_s](analog::Config& config, int branch) {
        config.uplink_dbfs = -58;
        config.uplink_burst_db = 20;
        config.uplink_bursts =
            analog::burst_schedule(0.5e-3, duration_s, 0.5e-3, 3e-3, 1e-3, 4e-3, uint64_t(101 + branch));
    };
    txlc::loop::Loop loop(options);
    loop.run();

    // The same channel through the testbench's sources and lockstep model
    txlc_cl_open(v, 1, duration_us, 0);
    txlc_cl_dp_new(v);
    txlc_cl_dp_set_slot(0);
    const txlc::Settings host;
    txlc_cl_host_settings(host.step_limit, host.window_log2, host.good_margin, host.divergence_margin,
                          host.digital_margin, host.reference_floor, host.dither);
    int dint = 0;
    int frac = 0;
    analog::default_alignment(variant, &dint, &frac);
    const int branches = int(bench.branches.size());
    const double per_slot = bench.per_slot;
    const txlc::Timeline timeline;
    emulation.domains.clear();
    for (int b = 0; b < branches; ++b) {
        txlc_cl_dp_configure(b, dint, frac, 16384, 16384, 0, 17, 0, 0, 1);
        emulation.domains.push_back(std::make_unique<txlc::RestoreDomain>(
            timeline, timeline.osc_nominal_hz, txlc::Fixes(), [b](double time_s, const txlc::Codes& codes) {
                int values[8];
                for (int j = 0; j < 8; ++j)
                    values[j] = codes[j];
                if (txlc_cl_ldac(b, time_s * 1e12 + bench.adc_zero_ps, values) != 0)
                    std::printf("  %s\n", txlc_cl_message());
            }));
        emulation.domains.back()->host_write(0, host);
    }

    // Actions of the lockstep controllers drive the restore domain model, as in Loop
    bench.action_hook = [](int b, const Actions& actions, uint64_t n) {
        const double time_s = double(n) / bench.sample_rate;
        txlc::RestoreDomain& domain = *emulation.domains[b];
        const double arrive = time_s + kSyncOsc / domain.osc_hz();
        if (actions.last_good)
            domain.set_last_good(arrive, actions.good_codes);
        if (actions.step_limit)
            domain.set_step_limit(arrive, actions.step_limit_value);
        if (actions.issue) {
            domain.submit_codes(arrive, actions.codes);
            int values[8];
            for (int j = 0; j < 8; ++j)
                values[j] = actions.codes[j];
            const int64_t slot = int64_t(n / bench.per_slot);
            bench.controllers[b]->rtl_issues.push_back(
                {slot_cycle(slot) + 7, codes_of(values), bench.controllers[b]->limit_carried, slot});
        }
        if (actions.request_readback)
            domain.request_readback(arrive);
        if (actions.trigger != txlc::Trigger::None)
            domain.request_restore(arrive);
    };

    const double word_ps = 1e12 / 61.44e6;
    const uint64_t slots = uint64_t(duration_s * 61.44e6);
    for (uint64_t s = 0; s < slots; ++s) {
        int words[2][2];
        for (int link = 0; link < 2; ++link) {
            const uint64_t n = v == 0 ? s : 2 * s + link;
            for (int b = 0; b < branches; ++b) {
                if (v == 0 && b != link)
                    continue;
                emulation.domains[b]->advance(double(n) / bench.sample_rate);
                forward_messages(b, per_slot);
            }
            txlc_cl_send(link, int64_t(s), kAdcToLaunchPs + double(s) * word_ps, &words[link][0], &words[link][1]);
        }
        int model_words[2][2];
        for (int link = 0; link < 2; ++link)
            for (int group = 0; group < 2; ++group)
                model_words[link][group] = txlc_cl_model_word(link, group, int64_t(s));
        int out[2];
        txlc_cl_dp_slot(model_words[0][0], 0, model_words[0][1], 0, model_words[1][0], 0, model_words[1][1], 0, &out[0],
                        &out[1]);
        for (int link = 0; link < 2; ++link)
            txlc_cl_output(link, int64_t(s), out[link]);
        for (int b = 0; b < branches; ++b)
            match_issues(b);
    }

    // Compare DAC writes and intervals
    int misses = 0;
    for (int b = 0; b < branches; ++b) {
        const auto& expected = loop.branch(b).domain.writes();
        const auto& got = emulation.domains[b]->writes();
        size_t same = 0;
        while (same < expected.size() && same < got.size() && expected[same].channel == got[same].channel &&
               expected[same].to == got[same].to && std::fabs(expected[same].time_s - got[same].time_s) < 1e-12)
            ++same;
        const bool writes_ok = same == expected.size() && same == got.size() && !expected.empty();
        std::printf("%s branch %d: %zu DAC writes in Loop, %zu in lockstep, %zu equal%s\n", name, b, expected.size(),
                    got.size(), same, writes_ok ? "" : "  MISS");
        misses += !writes_ok;

        const auto& intervals = loop.branch(b).intervals;
        int equal = 0;
        int compared = 0;
        double worst = 0;
        for (size_t k = 0; k < intervals.size(); ++k) {
            double end_ms, analog_db, total_db;
            int samples;
            if (txlc_cl_interval(b, int(k), &end_ms, &analog_db, &total_db, &samples) != 0)
                break;
            ++compared;
            const double error = std::max(std::fabs(analog_db - intervals[k].analog_db),
                                          std::fabs(total_db - intervals[k].total_db));
            worst = std::max(worst, error);
            equal += error < 1e-6;
        }
        const bool intervals_ok = compared == int(intervals.size()) && equal == compared && compared > 0;
        std::printf("%s branch %d: %d intervals compared, %d equal, worst %.3g dB, last analog %.1f dB total %.1f dB%s\n",
                    name, b, compared, equal, worst, intervals.empty() ? 0.0 : intervals.back().analog_db,
                    intervals.empty() ? 0.0 : intervals.back().total_db, intervals_ok ? "" : "  MISS");
        misses += !intervals_ok;
        int rtl_left = 0;
        int model_left = 0;
        txlc_cl_unmatched(b, int64_t(slots), &rtl_left, &model_left);
        if (rtl_left || model_left || bench.errors) {
            std::printf("%s branch %d: %d and %d issues unpaired, %d errors, first: %s  MISS\n", name, b, rtl_left,
                        model_left, bench.errors, txlc_cl_message());
            ++misses;
        }
    }
    for (const std::string& text : bench.notes)
        std::printf("  %s\n", text.c_str());
    bench.notes.clear();
    return misses;
}

}  // namespace

int main(int argc, char** argv)
{
    const double duration_s = argc > 1 ? std::atof(argv[1]) * 1e-3 : 4e-3;
    if (const char* drop = std::getenv("TB_CLOSED_CHECK_DROP_EVENT"))
        emulation.drop_event_at = std::atoi(drop);
    int misses = 0;
    for (Variant variant : {Variant::A, Variant::B}) {
        std::printf("closed-loop-check: variant %s, %.1f ms\n", variant == Variant::A ? "A" : "B", duration_s * 1e3);
        std::fflush(stdout);
        misses += run(variant, duration_s);
    }
    std::printf("closed-loop-check: %s (%d misses)\n", misses == 0 ? "PASS" : "FAIL", misses);
    return misses == 0 ? 0 : 1;
}
