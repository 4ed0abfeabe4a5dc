#!/usr/bin/env python3
"""Operation count of the analog tap controller per call, from closed-loop model runs, and with
--lanes a check that every step charges the engine kernels that it performs."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

COUNTER_HEADER = r"""// Operation counter of the controller copy
#pragma once
#include <cstdint>

namespace txlc::opcount {
void mul(const char* site, __int128 a, __int128 b);
void div(const char* site, __int128 a, __int128 b);
void event(const char* name);
long last_cycles();
void compare_cycles(long model, long counted);
void begin(const char* kind, const void* owner, int phase, uint64_t slot);
void end();
void kernel(const char* name);
void compare_kernels(long charged, long setup_charged);
extern int kernel_mute;
struct Kernel {
    explicit Kernel(const char* name) { kernel(name); ++kernel_mute; }
    ~Kernel() { --kernel_mute; }
};
struct Scope {
    Scope(const char* kind, const void* owner, int phase, uint64_t slot) { begin(kind, owner, phase, slot); }
    ~Scope() { end(); }
};
extern const char* prefix;
struct Prefix {
    const char* saved;
    explicit Prefix(const char* value) : saved(prefix) { prefix = value; }
    ~Prefix() { prefix = saved; }
};
extern int muted;
struct Mute {
    Mute() { ++muted; }
    ~Mute() { --muted; }
};
extern int deferred_depth;
struct Deferred {
    Deferred() { ++deferred_depth; }
    ~Deferred() { --deferred_depth; }
};
extern int real_depth;
extern int unused_depth;
extern bool weights_unused;
struct Real {
    bool on;
    explicit Real(bool value) : on(value) { real_depth += on; }
    ~Real() { real_depth -= on; }
};
struct Unused {
    bool on;
    explicit Unused(bool value) : on(value) { unused_depth += on; }
    ~Unused() { unused_depth -= on; }
};
}  // namespace txlc::opcount

template <class A, class B>
inline auto TC_MUL(const char* site, A a, B b) -> decltype(a * b)
{
    txlc::opcount::mul(site, (__int128)a, (__int128)b);
    return a * b;
}

template <class A, class B>
inline auto TC_DIV(const char* site, A a, B b) -> decltype(a / b)
{
    txlc::opcount::div(site, (__int128)a, (__int128)b);
    return a / b;
}
"""

COUNTER_SOURCE = r"""// Operation counter of the controller copy
#include "opcount.h"
#include "txlc/adapt.h"

#include <cstdio>
#include <cstdlib>
#include <map>
#include <set>
#include <string>
#include <vector>

namespace txlc::opcount {

namespace {

int width(__int128 value)
{
    // Signed width, sign bit included
    if (value < 0)
        value = ~value;
    int bits = 1;
    while (value) {
        ++bits;
        value >>= 1;
    }
    return bits;
}

struct Site {
    long count = 0;
    int a = 0;
    int b = 0;
};

struct Call {
    std::map<std::string, Site> mul;
    std::map<std::string, Site> div;
    std::map<std::string, long> events;
    std::map<std::string, long> kernels;
};

struct Group {
    long calls = 0;
    std::map<std::string, Site> mul;   // most per call, widest operands seen
    std::map<std::string, Site> div;
    std::map<std::string, long> events;
    long worst_mul = 0;
    long worst_div = 0;
    std::vector<uint64_t> slots;
};

bool active = false;
long compared = 0;
long mismatches = 0;
std::string first_mismatch;
std::string key;
const void* owner_now = nullptr;
uint64_t slot_now = 0;
Call call;
Call outside;
std::map<std::string, Group> groups;
std::map<std::string, long> histogram;
std::map<const void*, int> owners;

const char* phases[] = {"load", "measure", "ramp", "track", "snapshot", "restore", "remeasure"};

void note(std::map<std::string, Site>& table, const char* site, __int128 a, __int128 b)
{
    Site& s = table[site];
    ++s.count;
    if (width(a) > s.a)
        s.a = width(a);
    if (width(b) > s.b)
        s.b = width(b);
}

void dump()
{
    const char* path = std::getenv("TAPCTL_OPCOUNT_OUT");
    FILE* file = path ? std::fopen(path, "w") : nullptr;
    if (!file) {
        std::fprintf(stderr, "opcount: TAPCTL_OPCOUNT_OUT unset or unwritable\n");
        std::exit(3);
    }
    auto sites = [&](const std::map<std::string, Site>& table) {
        std::fprintf(file, "{");
        bool first = true;
        for (const auto& [name, s] : table) {
            std::fprintf(file, "%s\"%s\": [%ld, %d, %d]", first ? "" : ", ", name.c_str(), s.count, s.a, s.b);
            first = false;
        }
        std::fprintf(file, "}");
    };
    std::fprintf(file, "{\"groups\": {");
    bool first = true;
    for (const auto& [name, g] : groups) {
        std::fprintf(file, "%s\n\"%s\": {\"calls\": %ld, \"worst_mul\": %ld, \"worst_div\": %ld, \"mul\": ",
                     first ? "" : ",", name.c_str(), g.calls, g.worst_mul, g.worst_div);
        sites(g.mul);
        std::fprintf(file, ", \"div\": ");
        sites(g.div);
        std::fprintf(file, ", \"events\": {");
        bool first_event = true;
        for (const auto& [event_name, count] : g.events) {
            std::fprintf(file, "%s\"%s\": %ld", first_event ? "" : ", ", event_name.c_str(), count);
            first_event = false;
        }
        std::fprintf(file, "}, \"slots\": [");
        for (size_t i = 0; i < g.slots.size(); ++i)
            std::fprintf(file, "%s%llu", i ? ", " : "", (unsigned long long)g.slots[i]);
        std::fprintf(file, "]}");
        first = false;
    }
    std::fprintf(file, "},\n\"halvings\": {");
    first = true;
    for (const auto& [name, count] : histogram) {
        std::fprintf(file, "%s\"%s\": %ld", first ? "" : ", ", name.c_str(), count);
        first = false;
    }
    std::fprintf(file, "},\n\"cycles\": {\"compared\": %ld, \"mismatches\": %ld, \"first\": \"%s\"", compared, mismatches,
                 first_mismatch.c_str());
    std::fprintf(file, "},\n\"outside\": {\"mul\": ");
    sites(outside.mul);
    std::fprintf(file, ", \"div\": ");
    sites(outside.div);
    std::fprintf(file, "}}\n");
    std::fclose(file);
}

struct Format {
    const char* site;
    int a;
    int b;
};
struct Quotient {
    const char* site;
    int bits;
};
// FORMAT_TABLE

long lanes()
{
    return ENGINE_LANES > 0 ? ENGINE_LANES : 1;
}

int limbs(int bits)
{
    return bits <= 36 ? 1 : (bits - 2) / 35 + 1;
}

std::string base_site(const std::string& name)
{
    std::string site = name.rfind("real ", 0) == 0 ? name.substr(5) : name;
    if (site.size() > 2 && site.compare(site.size() - 2, 2, " q") == 0)
        site = site.substr(0, site.size() - 2);
    return site;
}

long cycles_of(const Call& work)
{
    long passes = 0;
    long divide = 0;
    for (const auto& [name, s] : work.mul) {
        if (name.rfind("unused ", 0) == 0 || name.rfind("deferred ", 0) == 0)
            continue;
        const std::string site = base_site(name);
        bool found = false;
        for (const Format& f : kFormats)
            if (site == f.site) {
                passes += s.count * (f.a ? limbs(f.a) * limbs(f.b) : 0);
                found = true;
            }
        if (!found) {
            std::fprintf(stderr, "opcount: no format for %s\n", name.c_str());
            std::exit(4);
        }
    }
    for (const auto& [name, s] : work.div) {
        if (name.rfind("unused ", 0) == 0 || name.rfind("deferred ", 0) == 0)
            continue;
        const std::string site = base_site(name);
        bool found = false;
        for (const Quotient& q : kQuotients)
            if (site == q.site) {
                divide += q.bits ? s.count * (q.bits + 2) : 0;
                found = true;
            }
        if (!found) {
            std::fprintf(stderr, "opcount: no quotient width for %s\n", name.c_str());
            std::exit(4);
        }
    }
    return (passes + lanes() - 1) / lanes() + divide;
}

long cycles_last = 0;
Call kernels_last;
std::map<const void*, bool> setup_pending;

// Cycles of the kernels that a call performed, at the model's own bounds; FOLLOW is four passes
long kernel_cycles(const Call& work)
{
    const std::map<std::string, long> bounds = {
        {"RESPONSE_CLEAR", txlc::kResponseClearCycles}, {"SET_COLUMN", txlc::kSetColumnCycles},
        {"MEASURE_SOLVE", txlc::kMeasureSolveCycles}, {"PAIR_MEASURE", txlc::kPairMeasureCycles},
        {"PROJECT", txlc::kPairProjectionCycles}, {"STEP", txlc::kStepCycles},
        {"CHANGE_LIMIT", txlc::kChangeLimitCycles}, {"HELD_CROSS", txlc::kCaptureCycles},
        {"RAMP_DIVIDE", txlc::kRampDivideCycles}};
    long cycles = 0;
    for (const auto& [name, count] : work.kernels) {
        if (name == "TAP_SETUP")
            continue;
        if (name == "FOLLOW_PASS") {
            cycles += count % txlc::kFollowPasses ? 1L << 40 : count / txlc::kFollowPasses * txlc::kFollowCycles;
            continue;
        }
        const auto bound = bounds.find(name);
        if (bound == bounds.end()) {
            std::fprintf(stderr, "opcount: no bound for kernel %s\n", name.c_str());
            std::exit(4);
        }
        cycles += count * bound->second;
    }
    return cycles;
}

struct Dumper {
    ~Dumper() { dump(); }
} dumper;

}  // namespace

const char* prefix = "";
int muted = 0;
int kernel_mute = 0;
int deferred_depth = 0;
int real_depth = 0;
int unused_depth = 0;
bool weights_unused = false;

// Products that the RTL leaves out are kept apart: results nobody uses, and imaginary parts of a real system
std::string site_name(const char* site)
{
    const std::string name = std::string(site).rfind("change ", 0) == 0 ? std::string(site) : prefix + std::string(site);
    const bool imaginary = name.size() > 2 && name.compare(name.size() - 2, 2, " q") == 0;
    if (unused_depth > 0 || (real_depth > 0 && imaginary))
        return "unused " + name;
    return std::string(deferred_depth > 0 ? "deferred " : "") + (real_depth > 0 ? "real " : "") + name;
}

void mul(const char* site, __int128 a, __int128 b)
{
    note(active ? call.mul : outside.mul, site_name(site).c_str(), a, b);
}

void div(const char* site, __int128 a, __int128 b)
{
    note(active ? call.div : outside.div, site_name(site).c_str(), a, b);
}

void event(const char* name)
{
    if (active)
        ++call.events[unused_depth > 0 ? std::string(".unused ") + name : std::string(name)];
}

void begin(const char* kind, const void* owner, int phase, uint64_t slot)
{
    active = true;
    key = std::string(kind) + " " + phases[phase];
    owner_now = owner;
    slot_now = slot;
    call = Call();
}

long last_cycles() { return cycles_last; }

void kernel(const char* name)
{
    if (active && unused_depth == 0 && kernel_mute == 0)
        ++call.kernels[name];
}

// The step's charged cycles, matrix setup apart, must equal its kernels at the model's bounds. The
// setup is charged at the first half of a pair and performed with the pair close's tap solve.
void compare_kernels(long charged, long setup_charged)
{
    if (muted)
        return;
    const long counted = kernel_cycles(kernels_last);
    const auto setups = kernels_last.kernels.find("TAP_SETUP");
    const bool solved = setups != kernels_last.kernels.end() && setups->second > 0;
    if (setup_charged != 0 && setup_charged != txlc::kTapSetupCycles)
        compare_cycles(setup_charged, txlc::kTapSetupCycles);
    bool& pending = setup_pending[owner_now];
    if (solved && !pending) {
        compare_cycles(0, txlc::kTapSetupCycles);
        return;
    }
    if (setup_charged)
        pending = true;
    if (kernels_last.events.count("pair"))
        pending = false;
    compare_cycles(charged, counted);
}

void compare_cycles(long model, long counted)
{
    ++compared;
    if (model == counted)
        return;
    if (!mismatches)
        first_mismatch = key + ": model " + std::to_string(model) + ", counted " + std::to_string(counted);
    ++mismatches;
}

void end()
{
    active = false;
    cycles_last = cycles_of(call);
    kernels_last = call;
    if (muted)
        return;

    // Name the call by what it did, so accumulating, flipping and updating calls stay apart
    std::string label = key;
    std::string work;
    for (const auto& [name, count] : call.events)
        if (name[0] != '.')
            work += (work.empty() ? "" : "+") + name;
    label += " [" + (work.empty() ? std::string("fixed logic") : work) + "]";
    if (call.events.count(".halving"))
        ++histogram[std::to_string(call.events[".halving"])];
    else if (call.events.count("gradient"))
        ++histogram["0"];

    Group& g = groups[label];
    ++g.calls;
    long muls = 0;
    long divs = 0;
    for (const auto& [name, s] : call.mul) {
        Site& t = g.mul[name];
        if (s.count > t.count)
            t.count = s.count;
        if (s.a > t.a)
            t.a = s.a;
        if (s.b > t.b)
            t.b = s.b;
        muls += s.count;
    }
    for (const auto& [name, s] : call.div) {
        Site& t = g.div[name];
        if (s.count > t.count)
            t.count = s.count;
        if (s.a > t.a)
            t.a = s.a;
        if (s.b > t.b)
            t.b = s.b;
        divs += s.count;
    }
    for (const auto& [name, count] : call.events)
        if (count > g.events[name])
            g.events[name] = count;
    if (muls > g.worst_mul)
        g.worst_mul = muls;
    if (divs > g.worst_div)
        g.worst_div = divs;
    if (slot_now) {
        if (!owners.count(owner_now))
            owners[owner_now] = int(owners.size());
        g.slots.push_back(uint64_t(owners[owner_now]));
        g.slots.push_back(slot_now);
    }
}

}  // namespace txlc::opcount
"""

# (file, text in the model, instrumented text, occurrences)
EDITS = [
    # Hermitian LDL^H
    ("estimator.cpp",
     "    int64_t trace = 0;\n",
     "    bool real_matrix = true;\n"
     "    for (int i = 0; i < kLags; ++i)\n"
     "        for (int j = 0; j <= i; ++j)\n"
     "            real_matrix = real_matrix && lower[i][j].q == 0;\n"
     "    txlc::opcount::Real real_scope(real_matrix);\n"
     "    txlc::opcount::event(real_matrix ? \"real factor\" : \"complex factor\");\n"
     "    int64_t trace = 0;\n", 1),
    ("estimator.cpp",
     "e[k].i = rnd128(Int128(l_[j][k].i) * d_[k], 30);",
     "e[k].i = rnd128(TC_MUL(\"factor E\", Int128(l_[j][k].i), d_[k]), 30);", 1),
    ("estimator.cpp",
     "e[k].q = rnd128(Int128(l_[j][k].q) * d_[k], 30);",
     "e[k].q = rnd128(TC_MUL(\"factor E q\", Int128(l_[j][k].q), d_[k]), 30);", 1),
    ("estimator.cpp",
     "d -= rnd128(Int128(l_[j][k].i) * e[k].i + Int128(l_[j][k].q) * e[k].q, 30);",
     "d -= rnd128(TC_MUL(\"factor D\", Int128(l_[j][k].i), e[k].i) + TC_MUL(\"factor D q\", Int128(l_[j][k].q), e[k].q), 30);", 1),
    ("estimator.cpp",
     "inverse_[j] = int64_t((Int128(1) << 60) / d_[j]);",
     "inverse_[j] = int64_t(TC_DIV(\"factor reciprocal\", Int128(1) << 60, Int128(d_[j])));", 1),
    ("estimator.cpp",
     "t_i -= rnd128(Int128(l_[i][k].i) * e[k].i + Int128(l_[i][k].q) * e[k].q, 30);",
     "t_i -= rnd128(TC_MUL(\"factor L\", Int128(l_[i][k].i), e[k].i) + TC_MUL(\"factor L q\", Int128(l_[i][k].q), e[k].q), 30);", 1),
    ("estimator.cpp",
     "t_q -= rnd128(Int128(l_[i][k].q) * e[k].i - Int128(l_[i][k].i) * e[k].q, 30);",
     "t_q -= rnd128(TC_MUL(\"factor L q\", Int128(l_[i][k].q), e[k].i) - TC_MUL(\"factor L q\", Int128(l_[i][k].i), e[k].q), 30);", 1),
    ("estimator.cpp",
     "l_[i][j].i = sat128(rnd128(sat128(t_i, kSolveBits) * Int128(inverse_[j]), 30), kSolveBits);",
     "l_[i][j].i = sat128(rnd128(TC_MUL(\"factor L scale\", Int128(sat128(t_i, kSolveBits)), Int128(inverse_[j])), 30), kSolveBits);", 1),
    ("estimator.cpp",
     "l_[i][j].q = sat128(rnd128(sat128(t_q, kSolveBits) * Int128(inverse_[j]), 30), kSolveBits);",
     "l_[i][j].q = sat128(rnd128(TC_MUL(\"factor L scale q\", Int128(sat128(t_q, kSolveBits)), Int128(inverse_[j])), 30), kSolveBits);", 1),
    ("estimator.cpp",
     "    // Forward substitution with the unit lower factor\n",
     "    bool real_system = true;\n"
     "    for (int i = 0; i < kLags; ++i) {\n"
     "        real_system = real_system && rhs[i].q == 0;\n"
     "        for (int k = 0; k < i; ++k)\n"
     "            real_system = real_system && l_[i][k].q == 0;\n"
     "    }\n"
     "    txlc::opcount::Real real_scope(real_system);\n"
     "    txlc::opcount::event(real_system ? \"real solve\" : \"complex solve\");\n", 1),
    ("estimator.cpp",
     "s_i -= rnd128(Int128(l_[i][k].i) * forward[k].i - Int128(l_[i][k].q) * forward[k].q, 30);",
     "s_i -= rnd128(TC_MUL(\"solve forward\", Int128(l_[i][k].i), forward[k].i) - TC_MUL(\"solve forward q\", Int128(l_[i][k].q), forward[k].q), 30);", 1),
    ("estimator.cpp",
     "s_q -= rnd128(Int128(l_[i][k].i) * forward[k].q + Int128(l_[i][k].q) * forward[k].i, 30);",
     "s_q -= rnd128(TC_MUL(\"solve forward q\", Int128(l_[i][k].i), forward[k].q) + TC_MUL(\"solve forward q\", Int128(l_[i][k].q), forward[k].i), 30);", 1),
    ("estimator.cpp",
     "scaled[i].i = sat128(rnd128(Int128(forward[i].i) * inverse_[i], out_shift), kSolveBits);",
     "scaled[i].i = sat128(rnd128(TC_MUL(\"solve scale\", Int128(forward[i].i), inverse_[i]), out_shift), kSolveBits);", 1),
    ("estimator.cpp",
     "scaled[i].q = sat128(rnd128(Int128(forward[i].q) * inverse_[i], out_shift), kSolveBits);",
     "scaled[i].q = sat128(rnd128(TC_MUL(\"solve scale q\", Int128(forward[i].q), inverse_[i]), out_shift), kSolveBits);", 1),
    ("estimator.cpp",
     "s_i -= rnd128(Int128(l_[k][i].i) * back[k].i + Int128(l_[k][i].q) * back[k].q, 30);",
     "s_i -= rnd128(TC_MUL(\"solve back\", Int128(l_[k][i].i), back[k].i) + TC_MUL(\"solve back q\", Int128(l_[k][i].q), back[k].q), 30);", 1),
    ("estimator.cpp",
     "s_q -= rnd128(Int128(l_[k][i].i) * back[k].q - Int128(l_[k][i].q) * back[k].i, 30);",
     "s_q -= rnd128(TC_MUL(\"solve back q\", Int128(l_[k][i].i), back[k].q) - TC_MUL(\"solve back q\", Int128(l_[k][i].q), back[k].i), 30);", 1),

    # Window measures
    ("estimator.cpp",
     "const Int128 ratio = (Int128(numerator) << 24) / denominator;",
     "const Int128 ratio = TC_DIV(\"total ratio\", Int128(numerator) << 24, Int128(denominator));", 1),
    ("estimator.cpp",
     "    solution.reference_mean = uint64_t(sums.reference_power / (window_samples / 2));\n",
     "    txlc::opcount::event(\"window solve\");\n    solution.reference_mean = uint64_t(sums.reference_power / (window_samples / 2));\n", 1),
    ("estimator.cpp",
     "cross_energy += Int128(cross[k].i) * cross[k].i + Int128(cross[k].q) * cross[k].q;",
     "cross_energy += TC_MUL(\"rho cross energy\", Int128(cross[k].i), cross[k].i) + TC_MUL(\"rho cross energy\", Int128(cross[k].q), cross[k].q);", 1),
    ("estimator.cpp",
     "auto_energy += (k == 0 ? 1 : 2) * (Int128(even.i) * even.i + Int128(even.q) * even.q);",
     "auto_energy += (k == 0 ? 1 : 2) * (TC_MUL(\"rho auto energy\", Int128(even.i), even.i) + TC_MUL(\"rho auto energy\", Int128(even.q), even.q));", 1),
    ("estimator.cpp",
     "const Int128 residual = (cross_energy << 28) / auto_energy;",
     "const Int128 residual = TC_DIV(\"rho ratio\", cross_energy << 28, auto_energy);", 1),
    ("estimator.cpp",
     "const Int128 r0_energy = Int128(lower[0][0].i) * lower[0][0].i;",
     "const Int128 r0_energy = TC_MUL(\"spectrum r0 energy\", Int128(lower[0][0].i), lower[0][0].i);", 1),
    ("estimator.cpp",
     "((auto_energy - r0_energy) << 15) / r0_energy",
     "TC_DIV(\"spectrum ratio\", (auto_energy - r0_energy) << 15, r0_energy)", 1),

    # Tap response and its solve
    ("estimator.cpp",
     "s_i += Int128(a.i) * v[j].i - Int128(a.q) * v[j].q;",
     "s_i += TC_MUL(\"R times vector\", Int128(a.i), v[j].i) - TC_MUL(\"R times vector\", Int128(a.q), v[j].q);", 1),
    ("estimator.cpp",
     "s_q += Int128(a.i) * v[j].q + Int128(a.q) * v[j].i;",
     "s_q += TC_MUL(\"R times vector\", Int128(a.i), v[j].q) + TC_MUL(\"R times vector\", Int128(a.q), v[j].i);", 1),
    ("estimator.cpp",
     "    const int64_t reciprocal = (int64_t(1) << 29) / delta_;\n",
     "    txlc::opcount::event(\".halving\");\n    txlc::opcount::Prefix change_scope(\"change \");\n    const int64_t reciprocal = TC_DIV(\"change reciprocal\", int64_t(1) << 29, int64_t(delta_));\n", 1),
    ("estimator.cpp",
     "sum_i += Int128(column_[j][k].i) * step[j];",
     "sum_i += TC_MUL(\"change G times step\", Int128(column_[j][k].i), step[j]);", 1),
    ("estimator.cpp",
     "sum_q += Int128(column_[j][k].q) * step[j];",
     "sum_q += TC_MUL(\"change G times step\", Int128(column_[j][k].q), step[j]);", 1),
    ("estimator.cpp",
     "change[k] = {rnd128(sat128(sum_i, kSolveBits) * reciprocal, 30), rnd128(sat128(sum_q, kSolveBits) * reciprocal, 30)};",
     "change[k] = {rnd128(TC_MUL(\"change scale\", Int128(sat128(sum_i, kSolveBits)), reciprocal), 30), "
     "rnd128(TC_MUL(\"change scale\", Int128(sat128(sum_q, kSolveBits)), reciprocal), 30)};", 1),
    ("estimator.cpp",
     "power += Int128(change[k].i) * filtered[k].i + Int128(change[k].q) * filtered[k].q;",
     "power += TC_MUL(\"change power\", Int128(change[k].i), filtered[k].i) + TC_MUL(\"change power\", Int128(change[k].q), filtered[k].q);", 1),
    ("estimator.cpp",
     "relative[k] = {int64_t((Int128(p.i) << 30) / scaled_r0), int64_t((Int128(p.q) << 30) / scaled_r0)};",
     "relative[k] = {int64_t(TC_DIV(\"held cross\", Int128(p.i) << 30, Int128(scaled_r0))), "
     "int64_t(TC_DIV(\"held cross\", Int128(p.q) << 30, Int128(scaled_r0)))};", 1),
    ("estimator.cpp",
     "rnd128(Int128((*held)[k].i) * lower[0][0].i, 30)",
     "rnd128(TC_MUL(\"held times r0\", Int128((*held)[k].i), lower[0][0].i), 30)", 1),
    ("estimator.cpp",
     "rnd128(Int128((*held)[k].q) * lower[0][0].i, 30)",
     "rnd128(TC_MUL(\"held times r0\", Int128((*held)[k].q), lower[0][0].i), 30)", 1),
    ("estimator.cpp",
     "sum += Int128(g.i) * cross[k].i + Int128(g.q) * cross[k].q;",
     "sum += TC_MUL(\"projection\", Int128(g.i), cross[k].i) + TC_MUL(\"projection\", Int128(g.q), cross[k].q);", 1),
    ("estimator.cpp",
     "sum += Int128(g.i) * filtered[k].i + Int128(g.q) * filtered[k].q;",
     "sum += TC_MUL(\"projection\", Int128(g.i), filtered[k].i) + TC_MUL(\"projection\", Int128(g.q), filtered[k].q);", 1),
    ("estimator.cpp",
     "const int64_t floor = int64_t((Int128(response_.noise()) * lower[0][0].i) >> 17);",
     "txlc::opcount::event(\"normal matrix\");\n    const int64_t floor = int64_t(TC_MUL(\"noise floor\", Int128(response_.noise()), lower[0][0].i) >> 17);", 1),
    ("estimator.cpp",
     "sum += Int128(column[i][k].i) * through[j][k].i + Int128(column[i][k].q) * through[j][k].q;",
     "sum += TC_MUL(\"normal matrix\", Int128(column[i][k].i), through[j][k].i) + TC_MUL(\"normal matrix\", Int128(column[i][k].q), through[j][k].q);", 1),
    ("estimator.cpp",
     "reciprocal_ = response_.delta() > 0 ? (int64_t(1) << 29) / response_.delta() : 0;",
     "reciprocal_ = response_.delta() > 0 ? TC_DIV(\"delta reciprocal\", int64_t(1) << 29, int64_t(response_.delta())) : 0;", 1),
    ("estimator.cpp",
     "term[j] = {sat128(rnd128(Int128(solver_.load()) * offset[j] * reciprocal_, 24), kSolveBits), 0};",
     "term[j] = {sat128(rnd128(TC_MUL(\"anchor load\", TC_MUL(\"anchor load\", Int128(solver_.load()), offset[j]), reciprocal_), 24), kSolveBits), 0};", 1),
    ("estimator.cpp",
     "const Int128 value = -((Int128(solved[j].i) * (2 * response_.delta()) + (Int128(1) << 21)) >> 22);",
     "const Int128 value = -((TC_MUL(\"code scale\", Int128(solved[j].i), 2 * response_.delta()) + (Int128(1) << 21)) >> 22);", 1),
    ("estimator.cpp",
     "Steps TapSolve::held(const Steps& offset) const\n{\n",
     "Steps TapSolve::held(const Steps& offset) const\n{\n    txlc::opcount::event(\"follow\");\n", 1),
    ("estimator.cpp",
     "Steps TapSolve::step(const Steps& offset) const\n{\n",
     "Steps TapSolve::step(const Steps& offset) const\n{\n    txlc::opcount::event(\"gradient\");\n", 1),
    ("estimator.cpp",
     "    HermitianSolver solver;\n    solver.factor(lower, kLoadShift);\n    WideVector weights{};\n    solver.solve(cross, 36, &weights, nullptr);\n",
     "    HermitianSolver solver;\n    WideVector weights{};\n    {\n        txlc::opcount::Unused unused(txlc::opcount::weights_unused);\n"
     "        solver.factor(lower, kLoadShift);\n        solver.solve(cross, 36, &weights, nullptr);\n    }\n", 1),
    ("estimator.cpp",
     "#include \"txlc/adapt.h\"\n",
     "#include \"txlc/adapt.h\"\n#include \"opcount.h\"\n", 1),

    # Controller
    ("controller.cpp",
     "#include \"txlc/adapt.h\"\n",
     "#include \"txlc/adapt.h\"\n#include \"opcount.h\"\n", 1),
    ("controller.cpp",
     "const uint64_t product = (uint64_t(value) * uint64_t(margin_q12)) >> 12;",
     "const uint64_t product = TC_MUL(\"margin\", uint64_t(value), uint64_t(margin_q12)) >> 12;", 1),
    ("controller.cpp",
     "sums.output_power * 4096 > sums.received_power * int64_t(settings_.digital_margin)",
     "sums.output_power * 4096 > TC_MUL(\"digital margin\", sums.received_power, int64_t(settings_.digital_margin))", 1),
    ("controller.cpp",
     "raw[j] = int(int64_t(raw[j]) * step_limit_ / largest);",
     "raw[j] = int(TC_DIV(\"ramp line\", TC_MUL(\"ramp line\", int64_t(raw[j]), int64_t(step_limit_)), int64_t(largest)));", 1),
    ("controller.cpp",
     "distance + settings_.dither > reach_updates() * wanted",
     "distance + settings_.dither > TC_MUL(\"limit reach\", reach_updates(), wanted)", 1),
    ("controller.cpp",
     "    const int reach = reach_updates() * step_limit_ - dither;\n",
     "    const int reach = TC_MUL(\"limit reach\", reach_updates(), step_limit_) - dither;\n", 1),
    ("controller.cpp",
     "    delta_ = std::min(reach_updates() * step_limit_, kMeasureDeltaMax);\n",
     "    delta_ = std::min(TC_MUL(\"limit reach\", reach_updates(), step_limit_), kMeasureDeltaMax);\n", 1),
    ("controller.cpp",
     "    Actions actions;\n    if (phase_ == Phase::Load || phase_ == Phase::RestoreWait)\n",
     "    Actions actions;\n    txlc::opcount::Scope scope(\"detect\", this, int(phase_), 0);\n"
     "    if (phase_ == Phase::Load || phase_ == Phase::RestoreWait)\n", 1),
    ("controller.cpp",
     "    Actions actions;\n    status_.phase = phase_;\n",
     "    Actions actions;\n    txlc::opcount::Scope scope(\"window\", this, int(phase_), result_slot);\n"
     "    status_.phase = phase_;\n", 1),
    ("controller.cpp",
     "    WindowSums pair = first_sums_;\n",
     "    txlc::opcount::event(\"pair\");\n    WindowSums pair = first_sums_;\n", 1),
    ("controller.cpp",
     "        held_cross_ = relative_cross(pair);\n",
     "        txlc::opcount::event(\"capture\");\n        held_cross_ = relative_cross(pair);\n", 1),
    ("controller.cpp",
     "        solve.emplace(response_, first_sums_, pair, narrowed_ ? &held_cross_ : nullptr);\n",
     "        txlc::opcount::event(\"tap solve\");\n"
     "        solve.emplace(response_, first_sums_, pair, narrowed_ ? &held_cross_ : nullptr);\n", 1),
    ("controller.cpp",
     "    const Steps solved = TapSolve(response_, last_snapshot_, residual).step(Steps{});\n",
     "    txlc::opcount::event(\"tap solve\");\n    const Steps solved = TapSolve(response_, last_snapshot_, residual).step(Steps{});\n", 1),
    ("controller.cpp",
     "    const Solution half = solve_window(half_sums_, half_windows * window_samples(), kEngineBits);\n",
     "    txlc::opcount::event(\"half\");\n    Solution half;\n"
     "    {\n        txlc::opcount::Unused unused(gradient_ == Gradient::Correlation);\n"
     "        half = solve_window(half_sums_, half_windows * window_samples(), kEngineBits);\n    }\n", 1),
    ("controller.cpp",
     "    const Solution mean = solve_window(pair, 2 * half_windows * window_samples(), kEngineBits);\n",
     "    txlc::opcount::weights_unused = true;\n"
     "    const Solution mean = solve_window(pair, 2 * half_windows * window_samples(), kEngineBits);\n"
     "    txlc::opcount::weights_unused = false;\n", 1),
    # Mute the trial steps of act_slot and early_load, which repeat a step the controller makes once
    ("controller.cpp",
     "    TapController trial(*this);\n",
     "    txlc::opcount::Mute mute;\n    TapController trial(*this);\n", 2),
]


# Engine kernels where the model's arithmetic performs them, and the check that each step charges
# exactly those at the model's bounds. Only with --lanes; applied after the edits above.
SCHEDULE_EDITS = [
    ("controller.cpp",
     "    const Actions actions = window_step(sums, solution, window_start_slot, result_slot);\n",
     "    const Actions actions = window_step(sums, solution, window_start_slot, result_slot);\n"
     "    txlc::opcount::compare_kernels(work_cycles_ + snapshot_cycles_ + after_cycles_, setup_cycles_);\n", 1),
    ("estimator.cpp",
     "void TapResponse::clear()\n{\n",
     "void TapResponse::clear()\n{\n    txlc::opcount::kernel(\"RESPONSE_CLEAR\");\n", 1),
    ("estimator.cpp",
     "void TapResponse::set_column(int code, const CoefficientSet& plus, const CoefficientSet& minus, int delta)\n{\n",
     "void TapResponse::set_column(int code, const CoefficientSet& plus, const CoefficientSet& minus, int delta)\n{\n"
     "    txlc::opcount::kernel(\"SET_COLUMN\");\n", 1),
    ("estimator.cpp",
     "    txlc::opcount::event(\"window solve\");\n",
     "    txlc::opcount::event(\"window solve\");\n    txlc::opcount::kernel(\"PAIR_MEASURE\");\n", 1),
    ("estimator.cpp",
     "    std::array<std::array<Wide, kLags>, kLags> matrix_lower{};\n",
     "    txlc::opcount::kernel(\"PROJECT\");\n    txlc::opcount::kernel(\"TAP_SETUP\");\n"
     "    std::array<std::array<Wide, kLags>, kLags> matrix_lower{};\n", 1),
    ("estimator.cpp",
     "    txlc::opcount::event(\"gradient\");\n",
     "    txlc::opcount::event(\"gradient\");\n    txlc::opcount::kernel(\"STEP\");\n", 1),
    ("estimator.cpp",
     "    txlc::opcount::event(\"follow\");\n",
     "    txlc::opcount::event(\"follow\");\n    txlc::opcount::kernel(\"FOLLOW_PASS\");\n", 1),
    ("estimator.cpp",
     "    txlc::opcount::event(\".halving\");\n",
     "    txlc::opcount::event(\".halving\");\n    txlc::opcount::kernel(\"CHANGE_LIMIT\");\n", 1),
    ("estimator.cpp",
     "WideVector relative_cross(const WindowSums& sums)\n{\n",
     "WideVector relative_cross(const WindowSums& sums)\n{\n    txlc::opcount::kernel(\"HELD_CROSS\");\n", 1),
    ("controller.cpp",
     "    txlc::opcount::event(\"tap solve\");\n    const Steps solved = TapSolve(response_, last_snapshot_, residual).step(Steps{});\n",
     "    txlc::opcount::event(\"tap solve\");\n    Steps solved{};\n"
     "    txlc::opcount::kernel(\"RAMP_DIVIDE\");\n"
     "    {\n        txlc::opcount::Kernel measure(\"MEASURE_SOLVE\");\n"
     "        solved = TapSolve(response_, last_snapshot_, residual).step(Steps{});\n    }\n", 1),
]


def log(message):
    print("tapctl_opcount: " + message, flush=True)


def format_table():
    """C++ tables of the RTL operand formats, from tapctl_budget.py"""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import tapctl_budget
    rows = []
    for site, (a, b) in tapctl_budget.FORMAT.items():
        if site in tapctl_budget.FIXED:
            a = b = 0
        rows.append('    {"%s", %d, %d},' % (site, a, b))
    quotients = []
    for site, bits in tapctl_budget.QUOTIENT.items():
        quotients.append('    {"%s", %d},' % (site, 0 if site in tapctl_budget.FIXED else bits))
    return ("const Format kFormats[] = {\n" + "\n".join(rows) + "\n};\n"
            "const Quotient kQuotients[] = {\n" + "\n".join(quotients) + "\n};\n")


def instrument(copy, lanes=0):
    """Copy the model and apply every edit; an edit that does not match exactly once fails."""
    if os.path.exists(copy):
        shutil.rmtree(copy)
    for part in ("adapt", "analog", "bitexact"):
        shutil.copytree(os.path.join(ROOT, "model", part), os.path.join(copy, part))
    source = os.path.join(copy, "adapt", "src")
    with open(os.path.join(source, "opcount.h"), "w") as handle:
        handle.write(COUNTER_HEADER)
    with open(os.path.join(source, "opcount.cpp"), "w") as handle:
        handle.write(COUNTER_SOURCE.replace("// FORMAT_TABLE", format_table()).replace("ENGINE_LANES", str(lanes)))
    texts = {}
    misses = 0
    edits = EDITS + (SCHEDULE_EDITS if lanes else [])
    for name, old, new, occurrences in edits:
        path = os.path.join(source, name)
        text = texts.setdefault(name, open(path).read())
        found = text.count(old)
        if found != occurrences:
            log("edit in %s matched %d times, expected %d: %s" % (name, found, occurrences, old.strip()[:70]))
            misses += 1
            continue
        texts[name] = text.replace(old, new)
    for name, text in texts.items():
        with open(os.path.join(source, name), "w") as handle:
            handle.write(text)
    log("applied %d of %d edits" % (len(edits) - misses, len(edits)))
    return misses == 0


def build(copy, jobs):
    """Compile the copy into one run binary."""
    flags = ["-O2", "-std=c++17", "-I" + copy + "/adapt/include", "-I" + copy + "/adapt/src",
             "-I" + copy + "/analog/include", "-I" + copy + "/bitexact/include", "-I" + copy + "/bitexact"]
    sources = []
    for part, folder in (("adapt", "src"), ("analog", "src"), ("bitexact", "src")):
        directory = os.path.join(copy, part, folder)
        sources += [os.path.join(directory, f) for f in sorted(os.listdir(directory))
                    if f.endswith(".cpp") and f != "txlc_dpi.cpp"]
    sources.append(os.path.join(copy, "adapt", "runs", "adapt_run.cpp"))
    objects = []
    processes = []
    for path in sources:
        target = os.path.join(copy, "obj", os.path.relpath(path, copy).replace("/", "_") + ".o")
        os.makedirs(os.path.dirname(target), exist_ok=True)
        processes.append(subprocess.Popen(["g++"] + flags + ["-c", path, "-o", target]))
        objects.append(target)
        if len(processes) >= jobs:
            if processes.pop(0).wait() != 0:
                return None
    if any(p.wait() != 0 for p in processes):
        return None
    binary = os.path.join(copy, "adapt_run_counted")
    if subprocess.call(["g++", "-O2", "-o", binary] + objects) != 0:
        return None
    return binary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "tap_controller", "opcount"))
    parser.add_argument("--runs", nargs="+", default=["cold:A", "cold:B", "fault-b:A", "fault-b:B"])
    parser.add_argument("--jobs", type=int, default=3, help="compiles and runs at a time")
    parser.add_argument("--lanes", type=int, default=0,
                        help="1: also check every step's charged kernels (the engine has one lane), 0: count only")
    parser.add_argument("--reference", default=os.path.join(ROOT, "build", "model", "adapt", "runs"),
                        help="logs of the model, which every run of the copy must reproduce")
    args = parser.parse_args()
    if args.lanes not in (0, 1):
        log("FAIL: the engine has one lane, --lanes %d is not a schedule of the design" % args.lanes)
        return 1

    os.makedirs(args.out, exist_ok=True)
    copy = os.path.join(args.out, "model")
    log("copying and instrumenting the model into " + copy)
    if not instrument(copy, args.lanes):
        log("FAIL: the model no longer matches the instrumentation")
        return 1
    log("building the instrumented copy")
    binary = build(copy, args.jobs)
    if not binary:
        log("FAIL: the instrumented copy does not build")
        return 1

    # Run side by side, at most --jobs at a time, each with its own count file
    running = []
    for item in args.runs:
        scenario, variant = item.split(":")
        name = "%s_%s" % (scenario, variant)
        environment = dict(os.environ, TAPCTL_OPCOUNT_OUT=os.path.join(args.out, name + ".json"))
        while sum(process.poll() is None for _, _, process in running) >= args.jobs:
            time.sleep(0.5)
        log("running %s %s" % (scenario, variant))
        handle = open(os.path.join(args.out, name + ".log"), "w")
        running.append((name, handle, subprocess.Popen([binary, scenario, variant], stdout=handle,
                                                       stderr=subprocess.STDOUT, env=environment)))
    failed = 0
    for name, handle, process in running:
        status = process.wait()
        handle.close()
        counts = os.path.join(args.out, name + ".json")
        try:
            with open(counts) as file:
                data = json.load(file)
        except (OSError, ValueError) as error:
            log("%s: no readable count file (%s)" % (name, error))
            failed += 1
            continue
        log("%s: run exit %d, counts in %s" % (name, status, counts))

        # Every step must charge the kernels that it performs
        if args.lanes:
            cycles = data.get("cycles", {})
            if not cycles.get("compared"):
                log("%s: no step's cycles were compared" % name)
                failed += 1
            elif cycles.get("mismatches"):
                log("%s: %d of %d steps charge other cycles than their kernels, first %s"
                    % (name, cycles["mismatches"], cycles["compared"], cycles.get("first")))
                failed += 1
            else:
                log("%s: charged cycles equal the kernels performed in all %d steps" % (name, cycles["compared"]))

        # Counting must leave the model alone, and the counted schedule must be the model's own
        reference = os.path.join(args.reference, name + ".log")
        try:
            with open(reference) as file:
                expected = [line for line in file if not line.startswith("exit ")]
            with open(os.path.join(args.out, name + ".log")) as file:
                got = file.readlines()
        except OSError as error:
            log("%s: no reference log to compare (%s), run make model-runs first" % (name, error))
            failed += 1
            continue
        if expected != got:
            first = next((k for k, (a, b) in enumerate(zip(expected, got)) if a != b), min(len(expected), len(got)))
            log("%s: the instrumented run differs from %s at line %d" % (name, reference, first + 1))
            failed += 1
        else:
            log("%s: log identical to the model's" % name)
    if failed:
        log("FAIL: %d runs without counts or not matching the model" % failed)
        return 1
    log("PASS: %d runs counted" % len(running))
    return 0


if __name__ == "__main__":
    sys.exit(main())
