// Leakage estimator
#include <algorithm>
#include <stdexcept>

#include "txlc/adapt.h"

namespace txlc {

namespace {

using Int128 = __int128;

constexpr int kSolveBits = 48;
constexpr int kLoadShift = 12;
constexpr int kResponseLoadShift = 4;
constexpr int kNoiseLoad = 16;

int64_t sat128(Int128 value, int bits)
{
    const Int128 high = (Int128(1) << (bits - 1)) - 1;
    const Int128 low = -(Int128(1) << (bits - 1));
    return int64_t(value > high ? high : (value < low ? low : value));
}

int64_t rnd128(Int128 value, int shift)
{
    return sat128((value + (Int128(1) << (shift - 1))) >> shift, 64);
}

int bit_length(uint64_t value)
{
    int bits = 0;
    while (value) {
        ++bits;
        value >>= 1;
    }
    return bits;
}

Wide shift_wide(const Wide& value, int shift)
{
    return {txlc::shift_round(value.i, shift), txlc::shift_round(value.q, shift)};
}

Wide sat_wide(const Wide& value, int bits)
{
    return {sat128(value.i, bits), sat128(value.q, bits)};
}

}  // namespace

void WindowSums::add(const WindowSums& other)
{
    for (int k = 0; k < kLags; ++k) {
        cross[k].i += other.cross[k].i;
        cross[k].q += other.cross[k].q;
        autocorr[k].i += other.autocorr[k].i;
        autocorr[k].q += other.autocorr[k].q;
        autocorr_odd[k].i += other.autocorr_odd[k].i;
        autocorr_odd[k].q += other.autocorr_odd[k].q;
    }
    received_power += other.received_power;
    reference_power += other.reference_power;
    output_power += other.output_power;
    reference_stale = reference_stale || other.reference_stale;
    reference_lost = reference_lost || other.reference_lost;
    received_stale = received_stale || other.received_stale;
    precancelled = precancelled && other.precancelled;
}

Estimator::Estimator(Variant variant) : variant_(variant)
{
    set_window_log2(8);
}

void Estimator::reset()
{
    position_ = 0;
    windows_ = 0;
    x_history_.fill({0, 0});
    x_stale_.fill(false);
    running_ = WindowSums();
    last_ = WindowSums();
    snapshot_pending_ = false;
    snapshot_open_ = false;
    snapshot_done_ = false;
    snapshot_remaining_ = 0;
    snapshot_samples_ = 0;
    snapshot_running_ = WindowSums();
    snapshot_last_ = WindowSums();
}

void Estimator::start_snapshot()
{
    snapshot_pending_ = true;
    snapshot_open_ = false;
    ++snapshot_serial_;
}

void Estimator::set_window_log2(int window_log2)
{
    window_samples_ = (variant_ == Variant::A ? 1 : 2) << window_log2;
}

bool Estimator::step(CSample x16, bool x_stale, CSample d14, bool d_stale, CSample o14, bool use_output,
                     bool x_lost)
{
    // Open a requested snapshot with the window that starts here
    snapshot_done_ = false;
    if (position_ == 0 && snapshot_pending_) {
        snapshot_pending_ = false;
        snapshot_open_ = true;
        snapshot_remaining_ = std::max(1, kSnapshotSamples / window_samples_);
        snapshot_samples_ = snapshot_remaining_ * window_samples_;
        snapshot_running_ = WindowSums();
    }

    // Shift the reference history, zero when stale
    for (int k = kLags - 1; k > 0; --k) {
        x_history_[k] = x_history_[k - 1];
        x_stale_[k] = x_stale_[k - 1];
    }
    x_history_[0] = x_stale ? CSample{0, 0} : x16;
    x_stale_[0] = x_stale;
    // Correlate the canceller output instead while it pre-cancels
    const CSample d = d_stale ? CSample{0, 0} : (use_output ? o14 : d14);
    running_.precancelled = running_.precancelled && use_output;
    running_.reference_stale = running_.reference_stale || x_stale;
    running_.reference_lost = running_.reference_lost || x_lost;
    running_.received_stale = running_.received_stale || d_stale;

    // Cross-correlation and powers on the even samples, autocorrelation by sample parity
    const CSample& x0 = x_history_[0];
    WideVector& autocorr = position_ % 2 == 0 ? running_.autocorr : running_.autocorr_odd;
    for (int k = 0; k < kLags; ++k) {
        const CSample& x = x_history_[k];
        autocorr[k].i += int64_t(x0.i) * x.i + int64_t(x0.q) * x.q;
        autocorr[k].q += int64_t(x0.q) * x.i - int64_t(x0.i) * x.q;
    }
    if (position_ % 2 == 0) {
        for (int k = 0; k < kLags; ++k) {
            const CSample& x = x_history_[k];
            running_.cross[k].i += int64_t(d.i) * x.i + int64_t(d.q) * x.q;
            running_.cross[k].q += int64_t(d.q) * x.i - int64_t(d.i) * x.q;
        }
        running_.reference_power += int64_t(x0.i) * x0.i + int64_t(x0.q) * x0.q;
        running_.received_power += int64_t(d.i) * d.i + int64_t(d.q) * d.q;
        running_.output_power += int64_t(o14.i) * o14.i + int64_t(o14.q) * o14.q;
    }

    if (++position_ < window_samples_)
        return false;
    last_ = running_;
    running_ = WindowSums();
    position_ = 0;
    ++windows_;

    // Add the window to an open snapshot
    if (snapshot_open_) {
        if (snapshot_remaining_ * window_samples_ == snapshot_samples_)
            snapshot_running_ = last_;
        else
            snapshot_running_.add(last_);
        if (--snapshot_remaining_ == 0) {
            snapshot_open_ = false;
            snapshot_done_ = true;
            snapshot_last_ = snapshot_running_;
        }
    }
    return true;
}

int normalize_shift(int64_t value, int bits)
{
    return bit_length(uint64_t(value < 0 ? -value : value)) - bits;
}

int64_t shift_round(int64_t value, int shift)
{
    if (shift > 0)
        return rnd(value, shift);
    return int64_t(uint64_t(value) << -shift);
}

bool HermitianSolver::factor(const std::array<std::array<Wide, kLags>, kLags>& lower, int load_shift,
                             int64_t least_load)
{
    // Load the diagonal by its mean shifted down, or by the given floor
    int64_t trace = 0;
    for (int i = 0; i < kLags; ++i)
        trace += lower[i][i].i;
    const int64_t load = std::max((trace / kLags) >> load_shift, least_load);
    load_ = load;

    bool positive = true;
    for (int j = 0; j < kLags; ++j) {
        // Form L_jk D_k for the earlier columns
        std::array<Wide, kLags> e{};
        Int128 d = Int128(lower[j][j].i) + load;
        for (int k = 0; k < j; ++k) {
            e[k].i = rnd128(Int128(l_[j][k].i) * d_[k], 30);
            e[k].q = rnd128(Int128(l_[j][k].q) * d_[k], 30);
            d -= rnd128(Int128(l_[j][k].i) * e[k].i + Int128(l_[j][k].q) * e[k].q, 30);
        }
        d_[j] = sat128(d, kSolveBits);
        if (d_[j] < 1) {
            d_[j] = 1;
            positive = false;
        }
        inverse_[j] = int64_t((Int128(1) << 60) / d_[j]);

        // Column of L below the diagonal
        l_[j][j] = {int64_t(1) << 30, 0};
        for (int i = j + 1; i < kLags; ++i) {
            Int128 t_i = lower[i][j].i;
            Int128 t_q = lower[i][j].q;
            for (int k = 0; k < j; ++k) {
                t_i -= rnd128(Int128(l_[i][k].i) * e[k].i + Int128(l_[i][k].q) * e[k].q, 30);
                t_q -= rnd128(Int128(l_[i][k].q) * e[k].i - Int128(l_[i][k].i) * e[k].q, 30);
            }
            l_[i][j].i = sat128(rnd128(sat128(t_i, kSolveBits) * Int128(inverse_[j]), 30), kSolveBits);
            l_[i][j].q = sat128(rnd128(sat128(t_q, kSolveBits) * Int128(inverse_[j]), 30), kSolveBits);
        }
    }
    return positive;
}

void HermitianSolver::solve(const WideVector& rhs, int out_shift, WideVector* x, WideVector* z) const
{
    // Forward substitution with the unit lower factor
    WideVector forward{};
    for (int i = 0; i < kLags; ++i) {
        Int128 s_i = rhs[i].i;
        Int128 s_q = rhs[i].q;
        for (int k = 0; k < i; ++k) {
            s_i -= rnd128(Int128(l_[i][k].i) * forward[k].i - Int128(l_[i][k].q) * forward[k].q, 30);
            s_q -= rnd128(Int128(l_[i][k].i) * forward[k].q + Int128(l_[i][k].q) * forward[k].i, 30);
        }
        forward[i] = {sat128(s_i, kSolveBits), sat128(s_q, kSolveBits)};
    }

    // Scale by the reciprocal diagonal
    WideVector scaled{};
    for (int i = 0; i < kLags; ++i) {
        scaled[i].i = sat128(rnd128(Int128(forward[i].i) * inverse_[i], out_shift), kSolveBits);
        scaled[i].q = sat128(rnd128(Int128(forward[i].q) * inverse_[i], out_shift), kSolveBits);
    }

    // Back substitution with the conjugate transpose
    WideVector back{};
    for (int i = kLags - 1; i >= 0; --i) {
        Int128 s_i = scaled[i].i;
        Int128 s_q = scaled[i].q;
        for (int k = i + 1; k < kLags; ++k) {
            s_i -= rnd128(Int128(l_[k][i].i) * back[k].i + Int128(l_[k][i].q) * back[k].q, 30);
            s_q -= rnd128(Int128(l_[k][i].i) * back[k].q - Int128(l_[k][i].q) * back[k].i, 30);
        }
        back[i] = {sat128(s_i, kSolveBits), sat128(s_q, kSolveBits)};
    }
    if (x)
        *x = back;
    if (z)
        *z = forward;
}

uint32_t power_ratio(int64_t numerator, int64_t denominator)
{
    if (denominator <= 0)
        return 0xFFFFFFFFu;
    const Int128 ratio = (Int128(numerator) << 24) / denominator;
    return uint32_t(std::min<Int128>(ratio, 0xFFFFFFFFu));
}

Solution solve_window(const WindowSums& sums, int window_samples)
{
    return solve_window(sums, window_samples, 64);
}

Solution solve_window(const WindowSums& sums, int window_samples, int operand_bits)
{
    Solution solution;
    solution.reference_mean = uint64_t(sums.reference_power / (window_samples / 2));
    solution.total = power_ratio(16 * sums.received_power, sums.reference_power);
    const int64_t r0 = sums.autocorr[0].i;
    if (r0 <= 0)
        return solution;

    // Entry (i, j) sums x[n-j] x*[n-i] over the even n, so its anchor n-j has the parity of j
    const int shift = normalize_shift(r0, 30);
    std::array<std::array<Wide, kLags>, kLags> lower{};
    for (int i = 0; i < kLags; ++i)
        for (int j = 0; j <= i; ++j)
            lower[i][j] = sat_wide(shift_wide(j % 2 == 0 ? sums.autocorr[i - j] : sums.autocorr_odd[i - j], shift),
                                   operand_bits);
    WideVector cross{};
    for (int k = 0; k < kLags; ++k)
        cross[k] = sat_wide(shift_wide(sums.cross[k], shift), operand_bits);

    HermitianSolver solver;
    solver.factor(lower, kLoadShift);
    WideVector weights{};
    solver.solve(cross, 36, &weights, nullptr);
    for (int k = 0; k < kLags; ++k)
        solution.weights[k] = {int32_t(sat(weights[k].i, 24)), int32_t(sat(weights[k].q, 24))};

    // Residual measure 16 |p|^2 over the two-sided |r|^2, which needs no solve
    Int128 cross_energy = 0;
    Int128 auto_energy = 0;
    for (int k = 0; k < kLags; ++k) {
        cross_energy += Int128(cross[k].i) * cross[k].i + Int128(cross[k].q) * cross[k].q;
        const Wide even = sat_wide(shift_wide(sums.autocorr[k], shift), operand_bits);
        auto_energy += (k == 0 ? 1 : 2) * (Int128(even.i) * even.i + Int128(even.q) * even.q);
    }
    const Int128 residual = (cross_energy << 28) / auto_energy;
    const Int128 r0_energy = Int128(lower[0][0].i) * lower[0][0].i;
    solution.spectrum = uint32_t(std::min<Int128>(((auto_energy - r0_energy) << 15) / r0_energy, 0xFFFFFFFFu));
    solution.residual = uint32_t(std::min<Int128>(residual, 0xFFFFFFFFu));
    solution.valid = true;
    return solution;
}

void TapResponse::clear()
{
    column_ = {};
    delta_ = 0;
    noise_ = 0;
}

void TapResponse::set_column(int code, const CoefficientSet& plus, const CoefficientSet& minus, int delta)
{
    for (int k = 0; k < kLags; ++k)
        column_[code][k] = {int64_t(plus[k].i) - minus[k].i, int64_t(plus[k].q) - minus[k].q};
    delta_ = delta;
}

namespace {

// Normalized Toeplitz blocks of a window's sums, r0 scaled to 30 bits, in the engine's operand width
int normalized_lower(const WindowSums& sums, std::array<std::array<Wide, kLags>, kLags>* lower)
{
    const int shift = normalize_shift(std::max<int64_t>(sums.autocorr[0].i, 1), 30);
    for (int i = 0; i < kLags; ++i)
        for (int j = 0; j <= i; ++j)
            (*lower)[i][j] = sat_wide(shift_wide(j % 2 == 0 ? sums.autocorr[i - j] : sums.autocorr_odd[i - j], shift),
                                      kEngineBits);
    return shift;
}

// R times a lag vector, scaled down by 2^30
WideVector apply_lower(const std::array<std::array<Wide, kLags>, kLags>& lower, const WideVector& v)
{
    WideVector out{};
    for (int i = 0; i < kLags; ++i) {
        Int128 s_i = 0;
        Int128 s_q = 0;
        for (int j = 0; j < kLags; ++j) {
            const Wide a = i >= j ? lower[i][j] : Wide{lower[j][i].i, -lower[j][i].q};
            s_i += Int128(a.i) * v[j].i - Int128(a.q) * v[j].q;
            s_q += Int128(a.i) * v[j].q + Int128(a.q) * v[j].i;
        }
        out[i] = {rnd128(s_i, 30), rnd128(s_q, 30)};
    }
    return out;
}

}  // namespace

bool TapResponse::change_within(const WindowSums& sums, const Steps& step, int limit_log2) const
{
    // Channel change sum_j G_j step_j / (2 delta) in coefficient units
    if (delta_ <= 0)
        return true;
    const int64_t reciprocal = (int64_t(1) << 29) / delta_;
    WideVector change{};
    for (int k = 0; k < kLags; ++k) {
        Int128 sum_i = 0;
        Int128 sum_q = 0;
        for (int j = 0; j < kCodes; ++j) {
            sum_i += Int128(column_[j][k].i) * step[j];
            sum_q += Int128(column_[j][k].q) * step[j];
        }
        change[k] = {rnd128(sat128(sum_i, kSolveBits) * reciprocal, 30), rnd128(sat128(sum_q, kSolveBits) * reciprocal, 30)};
    }

    // Its power through R against the reference power, both with r0 at 30 bits
    std::array<std::array<Wide, kLags>, kLags> lower{};
    normalized_lower(sums, &lower);
    const WideVector filtered = apply_lower(lower, change);
    Int128 power = 0;
    for (int k = 0; k < kLags; ++k)
        power += Int128(change[k].i) * filtered[k].i + Int128(change[k].q) * filtered[k].q;
    return power <= (Int128(lower[0][0].i) << 14) >> limit_log2;
}

WideVector relative_cross(const WindowSums& sums)
{
    // Cross-correlation over r0, Q30, so that power steps leave it unchanged
    const int64_t r0 = std::max<int64_t>(sums.autocorr[0].i, 1);
    const int shift = normalize_shift(r0, 30);
    const int64_t scaled_r0 = shift_round(r0, shift);
    WideVector relative{};
    for (int k = 0; k < kLags; ++k) {
        const Wide p = sat_wide(shift_wide(sums.cross[k], shift), kEngineBits);
        relative[k] = {int64_t((Int128(p.i) << 30) / scaled_r0), int64_t((Int128(p.q) << 30) / scaled_r0)};
    }
    return relative;
}

TapSolve::TapSolve(const TapResponse& response, const WindowSums& sums, const WideVector* held)
    : TapSolve(response, sums, sums, held)
{
}

TapSolve::TapSolve(const TapResponse& response, const WindowSums& matrix_sums, const WindowSums& sums,
                   const WideVector* held)
    : response_(response)
{
    std::array<std::array<Wide, kLags>, kLags> lower{};
    const int shift = normalized_lower(sums, &lower);

    // Leave out the held cross-correlation, so only its change is corrected
    WideVector cross{};
    for (int k = 0; k < kLags; ++k) {
        cross[k] = sat_wide(shift_wide(sums.cross[k], shift), kEngineBits);
        if (held) {
            cross[k].i = sat128(Int128(cross[k].i) - rnd128(Int128((*held)[k].i) * lower[0][0].i, 30), kEngineBits);
            cross[k].q = sat128(Int128(cross[k].q) - rnd128(Int128((*held)[k].q) * lower[0][0].i, 30), kEngineBits);
        }
    }

    // Project the cross-correlation on every code's response
    WideVector projection{};
    for (int j = 0; j < kCodes; ++j) {
        Int128 sum = 0;
        for (int k = 0; k < kLags; ++k) {
            const Wide& g = response.columns()[j][k];
            sum += Int128(g.i) * cross[k].i + Int128(g.q) * cross[k].q;
        }
        projection[j] = {sat128(sum, kSolveBits), 0};
    }

    // Normal matrix and load from the matrix sums
    std::array<std::array<Wide, kLags>, kLags> matrix_lower{};
    normalized_lower(matrix_sums, &matrix_lower);
    factor(matrix_lower, projection);
}

TapSolve::TapSolve(const TapResponse& response, const WindowSums& sums, const CoefficientSet& residual)
    : response_(response)
{
    std::array<std::array<Wide, kLags>, kLags> lower{};
    normalized_lower(sums, &lower);
    factor(lower, through(lower, residual));
}

WideVector TapSolve::through(const std::array<std::array<Wide, kLags>, kLags>& lower,
                             const CoefficientSet& channel) const
{
    // Projection of a residual channel through R, since p = R W / 2^24
    WideVector vector{};
    for (int k = 0; k < kLags; ++k)
        vector[k] = {channel[k].i, channel[k].q};
    const WideVector filtered = apply_lower(lower, vector);
    WideVector projection{};
    for (int j = 0; j < kCodes; ++j) {
        Int128 sum = 0;
        for (int k = 0; k < kLags; ++k) {
            const Wide& g = response_.columns()[j][k];
            sum += Int128(g.i) * filtered[k].i + Int128(g.q) * filtered[k].q;
        }
        projection[j] = {sat128(sum * 64, kSolveBits), 0};
    }
    return projection;
}

void TapSolve::factor(const std::array<std::array<Wide, kLags>, kLags>& lower, const WideVector& projection)
{
    // Normal matrix Re(G^H R G) / 2^30 over the columns
    const auto& column = response_.columns();
    std::array<WideVector, kCodes> through{};
    for (int j = 0; j < kCodes; ++j)
        through[j] = apply_lower(lower, column[j]);

    // Uncorrelated power in the step snapshots adds 32 u 2^44 / 4096 to every diagonal entry on average
    const int64_t floor = int64_t((Int128(response_.noise()) * lower[0][0].i) >> 17);
    std::array<std::array<int64_t, kCodes>, kCodes> normal{};
    int64_t largest = 1;
    for (int i = 0; i < kCodes; ++i)
        for (int j = 0; j <= i; ++j) {
            Int128 sum = 0;
            for (int k = 0; k < kLags; ++k)
                sum += Int128(column[i][k].i) * through[j][k].i + Int128(column[i][k].q) * through[j][k].q;
            normal[i][j] = sat128(sum, 62);
            if (i == j)
                largest = std::max(largest, normal[i][j]);
        }

    // Scale both sides so the largest diagonal has 30 bits, then factor with the load
    const int shift = normalize_shift(largest, 30);
    std::array<std::array<Wide, kLags>, kLags> matrix{};
    for (int i = 0; i < kCodes; ++i)
        for (int j = 0; j <= i; ++j)
            matrix[i][j] = {shift_round(normal[i][j], shift), 0};
    for (int j = 0; j < kCodes; ++j)
        projection_[j] = {shift_round(projection[j].i, shift), 0};
    solver_.factor(matrix, kResponseLoadShift, kNoiseLoad * shift_round(floor, shift));

    // One code of offset in the solve's units is 2^21 / delta of Q16, so 32 / delta before it
    reciprocal_ = response_.delta() > 0 ? (int64_t(1) << 29) / response_.delta() : 0;
}

WideVector TapSolve::stiffness(const Steps& offset) const
{
    WideVector term{};
    for (int j = 0; j < kCodes; ++j)
        term[j] = {sat128(rnd128(Int128(solver_.load()) * offset[j] * reciprocal_, 24), kSolveBits), 0};
    return term;
}

Steps TapSolve::codes(const WideVector& rhs) const
{
    // Solve in Q16, then code steps -2 delta u / 2^22
    WideVector solved{};
    solver_.solve(rhs, 44, &solved, nullptr);
    Steps steps{};
    for (int j = 0; j < kCodes; ++j) {
        const Int128 value = -((Int128(solved[j].i) * (2 * response_.delta()) + (Int128(1) << 21)) >> 22);
        steps[j] = int32_t(std::clamp<Int128>(value, -65535, 65535));
    }
    return steps;
}

Steps TapSolve::step(const Steps& offset) const
{
    const WideVector term = stiffness(offset);
    WideVector rhs{};
    for (int j = 0; j < kCodes; ++j)
        rhs[j] = {sat128(Int128(projection_[j].i) + term[j].i, kSolveBits), 0};
    return codes(rhs);
}

Steps TapSolve::held(const Steps& offset) const
{
    Steps part = codes(stiffness(offset));
    for (int32_t& value : part)
        value = -value;
    return part;
}

}  // namespace txlc
