// Controller call trace
#include "trace.h"

#include <cinttypes>

namespace txlc::loop {

namespace {

void put_wide(std::FILE* file, const char* name, const WideVector& values)
{
    std::fprintf(file, " %s", name);
    for (const Wide& value : values)
        std::fprintf(file, " %" PRId64 " %" PRId64, value.i, value.q);
}

void put_sums(std::FILE* file, const WindowSums& sums)
{
    put_wide(file, "cross", sums.cross);
    put_wide(file, "autocorr", sums.autocorr);
    put_wide(file, "autocorr_odd", sums.autocorr_odd);
    std::fprintf(file, " powers %" PRId64 " %" PRId64 " %" PRId64, sums.received_power, sums.reference_power,
                 sums.output_power);
    std::fprintf(file, " flags %d %d %d %d", sums.reference_stale, sums.reference_lost, sums.received_stale,
                 sums.precancelled);
}

void put_solution(std::FILE* file, const Solution& solution)
{
    std::fprintf(file, " solution %d %" PRIu32 " %" PRIu32 " %" PRIu32 " %" PRIu64, solution.valid, solution.residual,
                 solution.total, solution.spectrum, solution.reference_mean);
    std::fprintf(file, " weights");
    for (const CSample& weight : solution.weights)
        std::fprintf(file, " %d %d", weight.i, weight.q);
}

void put_codes(std::FILE* file, const char* name, const Codes& codes)
{
    std::fprintf(file, " %s", name);
    for (uint16_t code : codes)
        std::fprintf(file, " %u", unsigned(code));
}

void put_settings(std::FILE* file, const Settings& settings)
{
    std::fprintf(file, " settings %d %d %d %d %d %d %d", settings.step_limit, settings.window_log2,
                 settings.good_margin, settings.divergence_margin, settings.digital_margin,
                 settings.reference_floor, settings.dither);
}

void put_actions(std::FILE* file, const Actions& actions)
{
    std::fprintf(file, " actions issue %d frames %d", actions.issue, actions.frames);
    put_codes(file, "codes", actions.codes);
    std::fprintf(file, " last_good %d", actions.last_good);
    put_codes(file, "good_codes", actions.good_codes);
    std::fprintf(file, " step_limit %d %d trigger %d load %d precancel %d bypass %d", actions.step_limit,
                 actions.step_limit_value, int(actions.trigger), actions.load_canceller, actions.precancel,
                 actions.bypass);
    std::fprintf(file, " coefficients");
    for (const CSample& value : actions.coefficients)
        std::fprintf(file, " %d %d", value.i, value.q);
    std::fprintf(file, " readback %d converged %d", actions.request_readback, actions.converged);
}

}  // namespace

TraceWriter::TraceWriter(const std::string& path) : file_(std::fopen(path.c_str(), "w"))
{
}

TraceWriter::~TraceWriter()
{
    if (file_)
        std::fclose(file_);
}

void TraceWriter::call(const Call& call)
{
    if (!file_)
        return;
    std::fprintf(file_, "%s branch %d n %" PRIu64 " slot %" PRIu64, call_name(call.kind), call.branch, call.n,
                 call.slot);
    switch (call.kind) {
    case CallKind::Reset:
    case CallKind::SnapshotStart:
        break;
    case CallKind::WriteSettings:
        put_settings(file_, *call.settings);
        break;
    case CallKind::Detect:
        std::fprintf(file_, " active %d", call.canceller_active);
        put_sums(file_, *call.sums);
        put_solution(file_, *call.solution);
        put_actions(file_, *call.actions);
        break;
    case CallKind::ActSlot:
        std::fprintf(file_, " start %" PRIu64 " result %" PRIu64 " act %" PRIu64, call.window_start_slot,
                     call.result_slot, call.act_slot);
        break;
    case CallKind::Window:
        std::fprintf(file_, " start %" PRIu64 " result %" PRIu64, call.window_start_slot, call.result_slot);
        put_sums(file_, *call.sums);
        put_solution(file_, *call.solution);
        put_actions(file_, *call.actions);
        break;
    case CallKind::Readback:
        put_codes(file_, "codes", *call.codes);
        put_settings(file_, *call.settings);
        break;
    case CallKind::RestoreDone:
        put_codes(file_, "codes", *call.codes);
        break;
    case CallKind::StepLimitAck:
        std::fprintf(file_, " value %d", call.value);
        break;
    case CallKind::SnapshotResult:
        std::fprintf(file_, " start %" PRIu64, call.window_start_slot);
        put_sums(file_, *call.sums);
        put_solution(file_, *call.solution);
        break;
    case CallKind::EarlyLoad:
        std::fprintf(file_, " start %" PRIu64, call.window_start_slot);
        put_actions(file_, *call.actions);
        break;
    }
    std::fputc('\n', file_);
}

}  // namespace txlc::loop
