// Replay of the committed vectors
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "harness.h"
#include "txlc/datapath.h"

using namespace txlc;
using harness::check;

namespace {

int64_t field(std::istringstream& in, int bits)
{
    std::string text;
    if (!(in >> text))
        throw std::runtime_error("missing field");
    size_t used = 0;
    const unsigned long long value = std::stoull(text, &used, 16);
    if (used != text.size() || int(text.size()) != (bits + 3) / 4)
        throw std::runtime_error("bad field '" + text + "'");
    return bits == 1 || bits == 4 || bits == 8 || bits == 32 ? int64_t(value) : sign_extend(uint32_t(value), bits);
}

CSample sample_field(std::istringstream& in, int bits)
{
    const int32_t i = int32_t(field(in, bits));
    const int32_t q = int32_t(field(in, bits));
    return {i, q};
}

bool same(CSample a, CSample b)
{
    return a.i == b.i && a.q == b.q;
}

// Replay one file; returns the number of mismatches, or throws on a format error
long replay(const std::string& path, long* rows)
{
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error("cannot open " + path);

    std::string variant_name, unit;
    int frame = 0;
    std::string line;
    long line_number = 0;
    long mismatches = 0;
    uint32_t expected_m = 0;
    bool pending_cfg = false;

    Variant variant = Variant::A;
    Aligner aligner;
    Canceller canceller_a(Variant::A), canceller_b(Variant::B);
    Canceller* canceller = &canceller_a;
    std::array<CSample, kTaps> load{};
    Datapath datapath_a(Variant::A), datapath_b(Variant::B);
    Datapath* datapath = &datapath_a;
    *rows = 0;

    while (std::getline(file, line)) {
        ++line_number;
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream in(line);
        std::string word;
        in >> word;
        try {
            if (word == "variant") {
                in >> variant_name;
                variant = variant_name == "B" ? Variant::B : Variant::A;
                canceller = variant == Variant::B ? &canceller_b : &canceller_a;
                datapath = variant == Variant::B ? &datapath_b : &datapath_a;
            } else if (word == "unit") {
                in >> unit;
            } else if (word == "frame") {
                in >> frame;
            } else if (word == "cfg") {
                if (frame <= 0 || expected_m % uint32_t(frame) != 0)
                    throw std::runtime_error("cfg away from a frame start");
                pending_cfg = true;
                if (unit == "aligner") {
                    const int dint = int(field(in, 8));
                    const int frac = int(field(in, 8));
                    const int gii = int(field(in, 16));
                    const int gqq = int(field(in, 16));
                    const int gqi = int(field(in, 16));
                    aligner.configure(dint, frac, gii, gqq, gqi);
                } else if (unit == "canceller") {
                    const int mu = int(field(in, 8));
                    const bool active = field(in, 1) != 0;
                    const bool adapt = field(in, 1) != 0;
                    const bool reload = field(in, 1) != 0;
                    if (active && (reload || !canceller->active()))
                        canceller->load_coefficients(load.data());
                    canceller->set_mu_shift(mu);
                    canceller->set_active(active);
                    canceller->set_adapt(adapt);
                } else {
                    BranchConfig c;
                    const int branch = int(field(in, 1));
                    c.dint = int(field(in, 8));
                    c.frac = int(field(in, 8));
                    c.gain_ii = int(field(in, 16));
                    c.gain_qq = int(field(in, 16));
                    c.gain_qi = int(field(in, 16));
                    c.mu_shift = int(field(in, 8));
                    c.active = field(in, 1) != 0;
                    c.adapt = field(in, 1) != 0;
                    datapath->configure_branch(branch, c);
                }
            } else if (word == "load") {
                if (unit == "canceller") {
                    const int tap = int(field(in, 4));
                    load.at(tap) = sample_field(in, 24);
                } else {
                    const int branch = int(field(in, 4));
                    const int tap = int(field(in, 4));
                    datapath->set_load_coefficient(branch, tap, sample_field(in, 24));
                }
            } else if (word == "coef") {
                const int tap = int(field(in, 4));
                const CSample expected = sample_field(in, 24);
                CSample w[kTaps];
                canceller->coefficients(w);
                mismatches += !same(w[tap], expected);
            } else {
                // Slot row
                std::istringstream row(line);
                const uint32_t m = uint32_t(field(row, 24));
                if (m != expected_m)
                    throw std::runtime_error("slot index out of order");
                if (m % uint32_t(frame) == 0 && !pending_cfg)
                    throw std::runtime_error("frame without cfg");
                pending_cfg = false;
                ++expected_m;
                ++*rows;
                const int halves = unit != "datapath" && variant == Variant::B ? 2 : 1;

                if (unit == "aligner") {
                    CSample r[2], x[2];
                    bool rs[2], xs[2];
                    for (int h = 0; h < halves; ++h) {
                        r[h] = sample_field(row, 14);
                        rs[h] = field(row, 1) != 0;
                    }
                    for (int h = 0; h < halves; ++h) {
                        x[h] = sample_field(row, 16);
                        xs[h] = field(row, 1) != 0;
                    }
                    for (int h = 0; h < halves; ++h) {
                        bool stale = false;
                        const CSample got = aligner.step(r[h], rs[h], &stale);
                        mismatches += !same(got, x[h]) || stale != xs[h];
                    }
                } else if (unit == "canceller") {
                    CSample x[2], d[2], o[2];
                    bool xs[2], ds[2];
                    for (int h = 0; h < halves; ++h) {
                        x[h] = sample_field(row, 16);
                        xs[h] = field(row, 1) != 0;
                        d[h] = sample_field(row, 14);
                        ds[h] = field(row, 1) != 0;
                    }
                    for (int h = 0; h < halves; ++h)
                        o[h] = sample_field(row, 14);
                    for (int h = 0; h < halves; ++h)
                        mismatches += !same(canceller->step(x[h], xs[h], d[h], ds[h]), o[h]);
                } else {
                    uint32_t rx[4];
                    bool stale[4];
                    for (int g = 0; g < 4; ++g) {
                        rx[g] = uint32_t(field(row, 32));
                        stale[g] = field(row, 1) != 0;
                    }
                    const uint32_t t0 = uint32_t(field(row, 32));
                    const uint32_t t1 = uint32_t(field(row, 32));
                    uint32_t tx[2];
                    datapath->slot(rx, stale, tx);
                    mismatches += tx[0] != t0 || tx[1] != t1;
                }
                std::string extra;
                if (row >> extra)
                    throw std::runtime_error("extra field '" + extra + "'");
            }
        } catch (const std::exception& error) {
            throw std::runtime_error(path + ":" + std::to_string(line_number) + ": " + error.what());
        }
    }
    if (*rows == 0)
        throw std::runtime_error(path + ": no slot rows");
    return mismatches;
}

}  // namespace

void test_vectors()
{
    harness::group("committed vectors");

    const char* directory = std::getenv("TXLC_VECTOR_DIR");
    const std::string base = directory ? directory : "tests/cases/datapath";
    for (const char* name : {"aligner_a", "aligner_b", "canceller_a", "canceller_b", "datapath_a", "datapath_b"}) {
        const std::string path = base + "/" + name + ".vec";
        try {
            long rows = 0;
            const long mismatches = replay(path, &rows);
            check(mismatches == 0, std::string(name) + ".vec replays (" + std::to_string(rows) + " slots)",
                  std::to_string(mismatches) + " mismatches");
        } catch (const std::exception& error) {
            check(false, std::string(name) + ".vec replays", error.what());
        }
    }
}
