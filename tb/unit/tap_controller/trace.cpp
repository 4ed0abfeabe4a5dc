// Tap controller call trace
#include "trace.h"

#include <cinttypes>
#include <cstring>
#include <fstream>
#include <sstream>

namespace taptrace {

namespace {

struct Name {
    Kind kind;
    const char* text;
};

const Name kNames[] = {
    {Kind::Header, "HDR"},      {Kind::DpReset, "DPRST"},   {Kind::Reset, "RESET"},
    {Kind::Settings, "SET"},    {Kind::Canceller, "CANC"},  {Kind::Detect, "DET"},
    {Kind::ActSlot, "ACTSLOT"}, {Kind::Window, "WIN"},      {Kind::Readback, "RDBK"},
    {Kind::RestoreDone, "RDONE"}, {Kind::LimitAck, "LACK"}, {Kind::SnapStart, "SNAPST"},
    {Kind::SnapDone, "SNAPDN"}, {Kind::EarlyLoad, "EARLY"}, {Kind::End, "END"},
};

void put_sums(FILE* file, const WindowSums& sums)
{
    for (const auto* vector : {&sums.cross, &sums.autocorr, &sums.autocorr_odd})
        for (const txlc::Wide& w : *vector)
            std::fprintf(file, " %" PRId64 " %" PRId64, w.i, w.q);
    std::fprintf(file, " %" PRId64 " %" PRId64 " %" PRId64 " %d %d %d %d", sums.received_power,
                 sums.reference_power, sums.output_power, int(sums.reference_stale), int(sums.reference_lost),
                 int(sums.received_stale), int(sums.precancelled));
}

void put_solution(FILE* file, const Solution& solution)
{
    std::fprintf(file, " %d %u %u %u", int(solution.valid), solution.residual, solution.total, solution.spectrum);
    for (const auto& w : solution.weights)
        std::fprintf(file, " %d %d", w.i, w.q);
}

void put_codes(FILE* file, const Codes& codes)
{
    for (uint16_t code : codes)
        std::fprintf(file, " %u", code);
}

void put_settings(FILE* file, const Settings& s)
{
    std::fprintf(file, " %d %d %d %d %d %d %d", s.step_limit, s.window_log2, s.good_margin, s.divergence_margin,
                 s.digital_margin, s.reference_floor, s.dither);
}

template <typename T>
bool take(std::istringstream& in, T* value)
{
    long long v = 0;
    if (!(in >> v))
        return false;
    *value = T(v);
    return true;
}

bool take_u64(std::istringstream& in, uint64_t* value)
{
    unsigned long long v = 0;
    if (!(in >> v))
        return false;
    *value = v;
    return true;
}

bool get_sums(std::istringstream& in, WindowSums* sums)
{
    for (auto* vector : {&sums->cross, &sums->autocorr, &sums->autocorr_odd})
        for (txlc::Wide& w : *vector)
            if (!take(in, &w.i) || !take(in, &w.q))
                return false;
    int flags[4];
    if (!take(in, &sums->received_power) || !take(in, &sums->reference_power) || !take(in, &sums->output_power))
        return false;
    for (int& flag : flags)
        if (!take(in, &flag))
            return false;
    sums->reference_stale = flags[0];
    sums->reference_lost = flags[1];
    sums->received_stale = flags[2];
    sums->precancelled = flags[3];
    return true;
}

bool get_solution(std::istringstream& in, Solution* solution)
{
    int valid = 0;
    if (!take(in, &valid) || !take(in, &solution->residual) || !take(in, &solution->total) ||
        !take(in, &solution->spectrum))
        return false;
    solution->valid = valid;
    for (auto& w : solution->weights)
        if (!take(in, &w.i) || !take(in, &w.q))
            return false;
    return true;
}

bool get_codes(std::istringstream& in, Codes* codes)
{
    for (uint16_t& code : *codes)
        if (!take(in, &code))
            return false;
    return true;
}

bool get_settings(std::istringstream& in, Settings* s)
{
    return take(in, &s->step_limit) && take(in, &s->window_log2) && take(in, &s->good_margin) &&
           take(in, &s->divergence_margin) && take(in, &s->digital_margin) && take(in, &s->reference_floor) &&
           take(in, &s->dither);
}

void put_actions(FILE* file, const Actions& a)
{
    std::fprintf(file, " A %d %d", int(a.issue), a.frames);
    put_codes(file, a.codes);
    std::fprintf(file, " %d", int(a.last_good));
    put_codes(file, a.good_codes);
    std::fprintf(file, " %d %d %d %d %d %d", int(a.step_limit), a.step_limit_value, int(a.trigger),
                 int(a.load_canceller), int(a.precancel), int(a.bypass));
    for (const auto& w : a.coefficients)
        std::fprintf(file, " %d %d", w.i, w.q);
    std::fprintf(file, " %d %d", int(a.request_readback), int(a.converged));
}

bool get_actions(std::istringstream& in, Actions* a)
{
    int issue = 0, last_good = 0, step_limit = 0, trigger = 0, load = 0, precancel = 0, bypass = 0;
    int readback = 0, converged = 0;
    if (!take(in, &issue) || !take(in, &a->frames) || !get_codes(in, &a->codes) || !take(in, &last_good) ||
        !get_codes(in, &a->good_codes) || !take(in, &step_limit) || !take(in, &a->step_limit_value) ||
        !take(in, &trigger) || !take(in, &load) || !take(in, &precancel) || !take(in, &bypass))
        return false;
    for (auto& w : a->coefficients)
        if (!take(in, &w.i) || !take(in, &w.q))
            return false;
    if (!take(in, &readback) || !take(in, &converged))
        return false;
    a->issue = issue;
    a->last_good = last_good;
    a->step_limit = step_limit;
    a->trigger = txlc::Trigger(trigger);
    a->load_canceller = load;
    a->precancel = precancel;
    a->bypass = bypass;
    a->request_readback = readback;
    a->converged = converged;
    return true;
}

}  // namespace

const char* kind_name(Kind kind)
{
    for (const Name& name : kNames)
        if (name.kind == kind)
            return name.text;
    return "?";
}

Status status_of(const txlc::ControllerStatus& s)
{
    Status status;
    status.phase = int(s.phase);
    status.converged = s.converged;
    status.residual = s.residual;
    status.baseline = s.baseline;
    status.restores = s.restores;
    status.updates = s.updates;
    return status;
}

void write_event(FILE* file, const Event& e)
{
    std::fprintf(file, "%s %" PRIu64 " %" PRIu64, kind_name(e.kind), e.sample, e.slot);
    switch (e.kind) {
    case Kind::Header:
        std::fprintf(file, " %d %d %d %s", e.variant, e.branch, e.window_log2, e.name.c_str());
        break;
    case Kind::Settings:
        put_settings(file, e.settings);
        break;
    case Kind::Canceller:
        std::fprintf(file, " %d", e.active);
        break;
    case Kind::Detect:
        std::fprintf(file, " %" PRIu64 " %d", e.window_start, e.active);
        put_sums(file, e.sums);
        put_solution(file, e.solution);
        break;
    case Kind::EarlyLoad:
        std::fprintf(file, " %" PRIu64, e.window_start);
        break;
    case Kind::ActSlot:
    case Kind::Window:
        std::fprintf(file, " %" PRIu64 " %" PRIu64, e.window_start, e.result_slot);
        put_sums(file, e.sums);
        put_solution(file, e.solution);
        break;
    case Kind::Readback:
        put_codes(file, e.codes);
        put_settings(file, e.settings);
        break;
    case Kind::RestoreDone:
        put_codes(file, e.codes);
        break;
    case Kind::LimitAck:
    case Kind::SnapStart:
        std::fprintf(file, " %d", e.value);
        break;
    case Kind::SnapDone:
        std::fprintf(file, " %" PRIu64, e.window_start);
        put_sums(file, e.sums);
        put_solution(file, e.solution);
        break;
    default:
        break;
    }
    if (e.has_actions)
        put_actions(file, e.actions);
    if (e.kind != Kind::Header && e.kind != Kind::DpReset && e.kind != Kind::Canceller && e.kind != Kind::End &&
        e.kind != Kind::ActSlot && e.kind != Kind::EarlyLoad)
        std::fprintf(file, " S %d %d %u %u %d %d", e.status.phase, e.status.converged, e.status.residual,
                     e.status.baseline, e.status.restores, e.status.updates);
    std::fprintf(file, "\n");
}

bool read_trace(const std::string& path, Trace* trace, std::string* error)
{
    std::ifstream file(path);
    if (!file) {
        *error = "cannot open " + path;
        return false;
    }
    std::string line;
    int number = 0;
    bool ended = false;
    while (std::getline(file, line)) {
        ++number;
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream in(line);
        std::string word;
        in >> word;
        Event e;
        bool known = false;
        for (const Name& name : kNames)
            if (word == name.text) {
                e.kind = name.kind;
                known = true;
            }
        const std::string where = path + ":" + std::to_string(number);
        if (!known || !take_u64(in, &e.sample) || !take_u64(in, &e.slot)) {
            *error = where + ": unparsed line";
            return false;
        }
        bool ok = true;
        switch (e.kind) {
        case Kind::Header:
            ok = take(in, &e.variant) && take(in, &e.branch) && take(in, &e.window_log2) && bool(in >> e.name);
            break;
        case Kind::Settings:
            ok = get_settings(in, &e.settings);
            break;
        case Kind::Canceller:
            ok = take(in, &e.active);
            break;
        case Kind::Detect:
            ok = take_u64(in, &e.window_start) && take(in, &e.active) && get_sums(in, &e.sums) &&
                 get_solution(in, &e.solution);
            break;
        case Kind::EarlyLoad:
            ok = take_u64(in, &e.window_start);
            break;
        case Kind::ActSlot:
        case Kind::Window:
            ok = take_u64(in, &e.window_start) && take_u64(in, &e.result_slot) && get_sums(in, &e.sums) &&
                 get_solution(in, &e.solution);
            break;
        case Kind::Readback:
            ok = get_codes(in, &e.codes) && get_settings(in, &e.settings);
            break;
        case Kind::RestoreDone:
            ok = get_codes(in, &e.codes);
            break;
        case Kind::LimitAck:
        case Kind::SnapStart:
            ok = take(in, &e.value);
            break;
        case Kind::SnapDone:
            ok = take_u64(in, &e.window_start) && get_sums(in, &e.sums) && get_solution(in, &e.solution);
            break;
        default:
            break;
        }
        std::string tag;
        while (ok && in >> tag) {
            if (tag == "A") {
                e.has_actions = true;
                ok = get_actions(in, &e.actions);
            } else if (tag == "S") {
                ok = take(in, &e.status.phase) && take(in, &e.status.converged) && take(in, &e.status.residual) &&
                     take(in, &e.status.baseline) && take(in, &e.status.restores) && take(in, &e.status.updates);
            } else {
                ok = false;
            }
        }
        if (!ok) {
            *error = where + ": unparsed " + word + " line";
            return false;
        }
        if (e.kind == Kind::Header) {
            trace->variant = e.variant;
            trace->branch = e.branch;
            trace->window_log2 = e.window_log2;
            trace->name = e.name;
        }
        ended = e.kind == Kind::End;
        trace->events.push_back(e);
    }
    if (trace->events.empty() || trace->events.front().kind != Kind::Header) {
        *error = path + ": no header line";
        return false;
    }
    if (!ended) {
        *error = path + ": no END line, the trace is cut short";
        return false;
    }
    return true;
}

std::string describe_actions(const Actions& a)
{
    std::ostringstream out;
    if (a.issue) {
        out << "issue " << a.frames << " frames [";
        for (int j = 0; j < txlc::kCodes; ++j)
            out << (j ? " " : "") << a.codes[j];
        out << "] ";
    }
    if (a.last_good)
        out << "good ";
    if (a.step_limit)
        out << "limit " << a.step_limit_value << " ";
    if (a.trigger != txlc::Trigger::None)
        out << "trigger " << int(a.trigger) << " ";
    if (a.load_canceller)
        out << "load ";
    if (a.precancel)
        out << "precancel ";
    if (a.bypass)
        out << "bypass ";
    if (a.request_readback)
        out << "readback ";
    if (a.converged)
        out << "converged ";
    std::string text = out.str();
    return text.empty() ? "none" : text;
}

std::string compare_actions(const Actions& e, const Actions& a)
{
    std::ostringstream out;
    auto field = [&](const char* name, long long expected, long long actual) {
        if (out.tellp() == 0 && expected != actual)
            out << name << " is " << actual << ", expected " << expected;
    };
    field("issue", e.issue, a.issue);
    if (e.issue && a.issue) {
        field("frames", e.frames, a.frames);
        for (int j = 0; j < txlc::kCodes; ++j)
            field(("code " + std::to_string(j)).c_str(), e.codes[j], a.codes[j]);
    }
    field("last_good", e.last_good, a.last_good);
    if (e.last_good && a.last_good)
        for (int j = 0; j < txlc::kCodes; ++j)
            field(("good code " + std::to_string(j)).c_str(), e.good_codes[j], a.good_codes[j]);
    field("step_limit", e.step_limit, a.step_limit);
    if (e.step_limit && a.step_limit)
        field("step_limit_value", e.step_limit_value, a.step_limit_value);
    field("trigger", int(e.trigger), int(a.trigger));
    field("load_canceller", e.load_canceller, a.load_canceller);
    field("precancel", e.precancel, a.precancel);
    field("bypass", e.bypass, a.bypass);
    if (e.load_canceller || e.precancel)
        for (int k = 0; k < txlc::kLags; ++k) {
            field(("coefficient " + std::to_string(k) + " I").c_str(), e.coefficients[k].i, a.coefficients[k].i);
            field(("coefficient " + std::to_string(k) + " Q").c_str(), e.coefficients[k].q, a.coefficients[k].q);
        }
    field("request_readback", e.request_readback, a.request_readback);
    field("converged", e.converged, a.converged);
    return out.str();
}

std::string compare_status(const Status& e, const Status& a)
{
    std::ostringstream out;
    auto field = [&](const char* name, long long expected, long long actual) {
        if (out.tellp() == 0 && expected != actual)
            out << name << " is " << actual << ", expected " << expected;
    };
    field("phase", e.phase, a.phase);
    field("converged", e.converged, a.converged);
    field("residual", e.residual, a.residual);
    field("baseline", e.baseline, a.baseline);
    field("restore_count", e.restores, a.restores);
    field("update_count", e.updates, a.updates);
    return out.str();
}

}  // namespace taptrace
