Leakage estimator
=================

The leakage estimator correlates the aligned reference ``x`` (16-bit, from the
reference aligner) with the received stream ``d`` (14-bit) of its branch. It
runs without pause in windows of ``W`` slots and hands every window's sums to
the analog tap controller and its supervisor rules. You get three things from
it: a residual measure that follows only the part of the received stream that
correlates with the reference, the residual channel as eight canceller
coefficients, and the powers that the lost-reference and digital divergence
rules use. The same sums, added over several windows, make the snapshots of the
cold-start response measurement and of the canceller's starting coefficients.

In A a window holds ``W`` samples of the branch. In B it holds ``2W`` full-rate
samples of the one branch, and ``n`` below is the full-rate index. Windows are
aligned to the local slot count (a window starts where the slot count is a
multiple of ``W``), so the controller's timing is fixed in ``dp_clk`` cycles.

Window sums
-----------

Let ``n`` count the samples of a window from 0. Every sum is exact and held in
48 bits, which covers the largest window (2048 samples in B).

.. code-block:: text

   p[k]      = sum over even n of  d[n] * conj(x[n-k])            k = 0..7
   r_even[l] = sum over even n of  x[n] * conj(x[n-l])            l = 0..7
   r_odd[l]  = sum over odd n of   x[n] * conj(x[n-l])            l = 0..7
   Pd, Px, Po = sum over even n of |d[n]|^2, |x[n]|^2, |o[n]|^2

``x[n-k]`` before the window comes from the reference history, so the windows
join without a gap. A stale sample enters every sum as zero and marks the
window stale. ``o`` is the cleaned output of the digital canceller.

The cross-correlation uses the even samples only, which halves its multiplier
load. The normal matrix of the least-squares fit over the same even samples has
the entry ``R[i][j] = sum over even n of x[n-j] conj(x[n-i])``, whose anchor
``n-j`` has the parity of ``j``. The estimator therefore keeps the
autocorrelation separately for even and odd anchors and builds

.. code-block:: text

   R[i][j] = r_even[i-j]  when j is even,  r_odd[i-j]  when j is odd     (i >= j)
   R[j][i] = conj(R[i][j])

Note that a single Toeplitz autocorrelation from the even samples, which costs
less, is inconsistent with ``p``. Its error then scales with the whole channel
instead of the noise, and its matrix need not be positive definite, which
spoiled the cold-start response measurement in B during development. Do not
build that shortcut.

The sums take 8 complex products on every even sample for ``p`` and 8 lags of
autocorrelation on every sample, 46 real products per sample in all. In A, at
two cycles per sample, that is 23 multipliers per branch, more than the 16 that
the requirements estimate. With three-multiplier complex products it is 18.

Residual measure
----------------

The residual measure needs no solve, so it is ready ``kDetectSlots`` = 64 slots
after the window's last slot.

.. code-block:: text

   s      = bitlen(r_even[0]) - 30            (negative s shifts left)
   p', r' = rnd(p, s), rnd(r_even, s)         (left shift when s < 0)
   rho    = floor(2^28 * sum_k |p'[k]|^2 / (|r'[0]|^2 + 2 * sum_{l=1..7} |r'[l]|^2))
   total  = floor(2^28 * Pd / Px)
   spectrum = floor(2^15 * (sum_{l=1..7} 2 |r'[l]|^2) / |r'[0]|^2)
   h[k]   = floor(2^30 * p'[k] / r'[0])        (toward zero, I and Q alike)

``rho`` and ``total`` are unsigned 32-bit values in Q8.24 and saturate at
``2^32 - 1``. ``rho`` is the power of the correlated residual relative to the
reference power on the canceller's scale. For a single path it reads that
path's power ratio within 0.15 dB at any occupied bandwidth (unit test). For a
channel spread over several lags it weights the lags by the reference spectrum,
so a change of transmit load can move it by a few decibels without any change
in the channel. The controller handles this with the ``spectrum`` value (see the
tap controller section). ``total`` is the received power over the reference
power. It includes uplink and noise, and nothing in the design judges leakage
by it. ``h`` is the cross-correlation relative to the reference power, so a
transmit power step leaves it unchanged. The controller computes it once, from
the first pair after the band narrows, which costs sixteen divisions.

``spectrum`` is a reliable load indicator only over many samples. Over a 4096-sample
pair at full load it stays within 13 % (A) and 15 % (B) of its median, and half
load raises it by a factor of about 3.8 (A) and 4.9 (B). A single 64-slot window at full
load lies more than half away from that median in 73 % (A) and 66 % (B) of cases
(run ``spectrum``), so no rule acts on one window's value.

An uncorrelated signal of power ratio ``u`` raises ``rho`` by about
``8u / (W/2)`` on average, because each of the eight lags picks up its share.
The supervisor allows for this (see the safety section).

Channel solve
-------------

The solve gives the residual channel in the canceller's coefficient format, so
that ``4 d[n] = sum_k (W_k / 2^22) x[n-k]`` in the least-squares sense. It is an
LDL^H factorization of the loaded 8x8 matrix in fixed point. ``L`` is held in
Q30, ``D`` and every intermediate in 48-bit signed integers (saturated), and
products are exact until rounded.

.. code-block:: text

   A = R' with A[i][i] += (trace(A) / 8) >> 12            (diagonal load, -36 dB)
   for j = 0..7:
       E[k]    = rnd(L[j][k] * D[k], 30)                            k < j
       D[j]    = max(1, A[j][j] - sum_k rnd(Re(L[j][k] conj(E[k])), 30))
       inv[j]  = floor(2^60 / D[j])
       L[i][j] = rnd((A[i][j] - sum_k rnd(L[i][k] conj(E[k]), 30)) * inv[j], 30)    i > j
   z[i] = p'[i] - sum_{k<i} rnd(L[i][k] z[k], 30)
   y[i] = rnd(z[i] * inv[i], 36)
   W[i] = sat(y[i] - sum_{k>i} rnd(conj(L[k][i]) W[k], 30), 24)

The solve must deliver ``W`` within ``kSolveSlots`` = 512 slots (1024
``dp_clk`` cycles) of the window's last slot. The controller acts on the
window at exactly that slot, whether the solve finished earlier or not, unless
its own solve engine needs longer for that window (tap controller section,
RTL structure).

Snapshots
---------

A snapshot adds the sums of consecutive windows until it holds 4096 samples
(``max(1, 4096 / samples per window)`` windows) and solves once. It is used for
the cold-start baseline, each step of the response measurement, the
re-measure after a restore and the canceller's starting coefficients. In A a
snapshot lasts 66.7 µs, in B 33.3 µs.

Results
-------

The unit tests (``make model-adapt-test``) check the solve against a known
channel and a planted uplink.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - in-band coefficient error, white reference
     - -59.8 dB
   * - in-band coefficient error, reference on 66 % of the band
     - -51.3 dB
   * - ``rho`` of one path at 96 %, 66 % and 40 % of the band
     - -0.07, -0.10, -0.14 dB
   * - uplink 14 dB above a -40 dB path
     - ``rho`` -40.7 dB, ``total`` -25.9 dB

RTL structure
-------------

The estimator is built as ``leakage_estimator`` in ``dp_clk``. You build A with
``VARIANT = 0``, one instance per branch. In B you build two instances with
``VARIANT = 1`` and ``HALF`` 0 and 1, one per half of the branch, joined
through their peer ports. Half 0 holds the complete sums of every window and
gives every result. Half 1 computes its share of the products and sends its
partial sums to half 0 after each window, and its own result outputs stay at
zero.

Blocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``estimator_sums``
     - delay of ``x`` and ``d`` to meet ``o``, window count, reference
       history, six complex correlator units with four multipliers each, the
       exact accumulators and the word stream of each finished window
   * - ``estimator_accumulator``
     - ring of four 48-bit sums, added in two 24-bit halves with the carry
       registered between them
   * - ``estimator_results``
     - window and snapshot memories, snapshot count and replay, the detect
       and solve slots and the read port
   * - ``estimator_energy``
     - normalization of ``p`` and ``r_even`` by ``r_even[0]``, a squarer of
       six multipliers and the energy sums
   * - ``estimator_measure``
     - the three divisions of ``rho``, ``total`` and ``spectrum``
   * - ``estimator_divider``
     - restoring radix-4 division to a saturated 32-bit quotient
   * - ``estimator_solve``
     - raw words of the last two windows and of the last snapshot, the
       normalization shift of each stream found as its ``r_even[0]`` goes
       past, the normalization into two input banks in four stages, the
       queue of solves and the result slots that are shown at ``sol_valid``
       and ``snap_done``
   * - ``estimator_solve_engine``
     - register file, one 48x64-bit product a cycle from twelve 18x18
       pieces, rounding, accumulator and write-back, stepped by a program
   * - ``estimator_solve_divider``
     - reciprocal ``floor(2^60 / D)``, two quotient bits a cycle
   * - ``estimator_solve_program``
     - the LDL^H program ROM, generated by
       ``tools/estimator_solve_program.py``

Products
~~~~~~~~

The correlator works on frames of two slots, so four cycles. Each of its six
units forms one complex product ``a conj(b)`` or two norms ``|a|^2`` and
``|b|^2`` per cycle, which makes 24 jobs per frame on 24 multipliers. Every
job adds into its own accumulator, so the 48 outputs of a frame need no
multiplexer. The jobs are split as follows, where ``e`` and ``o`` are the even
and odd samples of a frame and ``x[n-k]`` comes from the full-rate history.

.. list-table::
   :header-rows: 1

   * - Instance
     - Jobs per frame
   * - A
     - ``p[0..7]`` of ``e``, ``r_even[1..7]`` of ``e``, ``r_odd[1..7]`` of
       ``o``, the norms of ``x[e]`` and ``x[o]``, the norms of ``d[e]`` and
       ``o[e]``
   * - B half 0
     - for both even samples of the frame: ``p[0..3]``, ``r_even[1..7]``,
       the norms of ``x`` and ``d``
   * - B half 1
     - for both odd samples: ``r_odd[1..7]`` and the norm of ``x``, and for
       the even sample of the same slot (from half 0): ``p[4..7]`` and the
       norm of ``o``

In B the sums are exact integers, so any split that adds the same products
gives the same sums. This one gives each half 48 products per slot, 24
multipliers, and half 1 the odd-anchored autocorrelation, which the model keeps
apart anyway. Half 1 needs ``d``, ``o`` and the stale flag of the even sample
from half 0, and both halves need the other's ``x``. Half 1 sends its 24
combined words to half 0 after every window, in the order that half 0 reads
them.

Schedule
~~~~~~~~

All times are ``dp_clk`` cycles after ``in_valid`` of the window's last slot
and are the same for every window, variant and setting. The tightest case is
a 64-slot window, when windows end every 128 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 11
     - the last sample enters the correlator, with its ``o``
   * - 20
     - last sums leave the accumulators
   * - 22
     - ``r_even[0]`` goes to the energy unit
   * - 25 to 72
     - the 48 words stream out, one per cycle, into the window memory, the
       energy unit and, for a snapshot member, the snapshot sums
   * - 71
     - the energies are complete, the three divisions start
   * - 125
     - the divisions are done
   * - 75 to 102
     - the words are normalized into an input bank of the solve engine, for
       a window that can be solved (see Solve)
   * - 103 to 897
     - the window is solved, if the engine is free in cycle 102
   * - 128
     - ``det_valid``
   * - 1024
     - ``sol_valid``

The last window of a snapshot has five more steps.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 78 to 112
     - the snapshot's sums are replayed through the energy unit
   * - 78 to 105
     - the snapshot's totals are normalized into the other input bank
   * - 126
     - the snapshot's energies are complete, its divisions start
   * - 106 to 900
     - the snapshot is solved
   * - 1024
     - ``snap_done`` with the snapshot's results

A division takes 54 cycles. The first three form ``3D`` and test for
saturation, sixteen passes of three cycles then give two quotient bits each,
and the quotient is registered twice. Note that the snapshot's divisions start
one cycle after the window's are done, so the unit has no spare cycle at the
smallest window.

The measures follow the model exactly. ``r_even[0]`` sets the normalization
shift, each word is rounded or shifted, and its square is formed from 17-bit
pieces and summed column by column. The columns are then resolved 17 bits at
a time into ``C = sum |p'|^2``, the one-sided sum ``S = sum_{l>=1} |r'[l]|^2``,
``r'[0]^2`` and ``A = r'[0]^2 + 2S``, so that

.. code-block:: text

   rho      = min(floor(2^28 C / A), 2^32 - 1)
   spectrum = min(floor(2^16 S / r'[0]^2), 2^32 - 1)
   total    = min(floor(2^28 Pd / Px), 2^32 - 1),  2^32 - 1 when Px = 0

This is exact while every normalized word is below ``2^47`` in magnitude.
Above that the model's own 128-bit arithmetic overflows.

Snapshots
~~~~~~~~~

A snapshot holds the ``max(1, 4096 / samples per window)`` windows from the
window that starts at slot ``snap_first``, which comes with ``snap_start``.
That window may already be in progress when ``snap_start`` arrives, as long as
its last sample has not been taken, because each member window's words are
added into the snapshot sums as they stream out after its end. The estimator
keeps the first slot of every window from ``in_slot`` (16 bits) for the
comparison. A ``snap_start`` that comes after the last sample of that window is
a schedule miss, which the simulation reports, and the snapshot then starts
with the next window. A new ``snap_start`` ends the open snapshot at once. The
last member also writes the totals into the snapshot bank of the read port and
replays them through the energy unit, and its results come with ``snap_done``
at that window's solve slot.

A ``snap_start`` also cancels the snapshot before it, in whatever cycle it
comes. Let ``E`` be the ``in_valid`` cycle of the last slot of that snapshot's
last window and ``c`` the cycle of the request.

.. list-table::
   :header-rows: 1

   * - Request
     - Earlier snapshot
   * - ``c <= E + 105``
     - cancelled, and its solve never starts, so the engine stays free for
       windows
   * - ``E + 106 <= c <= E + 1023``
     - cancelled, its solve has started in cycle ``E + 106`` and holds the
       engine as usual, and its weights are discarded
   * - ``c >= E + 1024``
     - delivered with ``snap_done`` in cycle ``E + 1024``, also when the
       request comes in that cycle

A cancelled snapshot gives no ``snap_done``, and neither the ``snap_*`` outputs
nor the snapshot words of the read port change because of it. The new
snapshot gets its own sums, measures and weights for every ``c``. The totals
of a last window always stream whole, because their role is fixed when the
window ends, and the cancel acts only at the solve start and at the result.
Both use a flag that is set when a last window ends, unless a request is
still in the 12-cycle delay of ``snap_start``, and that every ``snap_start``
clears in the next cycle. The result registers also take ``snap_start`` of
their own cycle, so that a request in cycle ``E + 1023`` still cancels.

A window keeps the tail mark (see Solve) that it got at its start. A window of
the cancelled snapshot whose first ``in_valid`` comes before the request keeps
its mark, also when the request names it as the first window of the new
snapshot, and it is then added into the new snapshot but not solved. A window
whose first ``in_valid`` comes in the cycle of the request or later is not a
member of the cancelled snapshot.

The model takes snapshots the same way (``Estimator::start_snapshot``). A
window whose first slot is after the slot of the start is a member, and a
second start cancels a snapshot whose result has not been given. The tap
controller names the model's first window in ``snap_first`` even when it sends
``snap_start`` later than the model's start. The snapshot is solved by
``solve_window`` over its 4096 samples with 64-bit operands, as a window is. The tap controller issues ``snap_start`` once the
codes of its last issue are clean, and it restarts a snapshot that holds a
window it skips (tap controller section, Schedule).

Solve
~~~~~

The solve engine runs a fixed program of 775 steps on one solve at a time.
Each step reads two operands, the I or the Q half of a 48-bit and of a 64-bit
register, and forms one 48x64-bit product. The first step of a pair holds its
product, and the second adds its own product to it or subtracts it, so a pair
of steps covers one rounded term of the model, for example
``Re(L[i][k] conj(E[k]))``. The sum is rounded by 30 or 36 bits, saturated to
64 bits and added to an accumulator or subtracted from it. The first step of a
value also takes an initial value, and the last one saturates the accumulator
to 64 or 48 bits, or to ``[1, 2^47 - 1]`` for a diagonal entry, and writes it
back. A diagonal write also starts the reciprocal divider. Every term is
rounded exactly as in the model, so the solve matches the model bit for bit.
The engine knows nothing of the LDL^H beyond its program, so the tap
controller can run its own program on a second instance.

The register file holds each complex word as an I and a Q half at their own
addresses. It keeps ``L``, ``E``, the partial columns, ``D``, ``z``, ``y`` and
``W``, one copy per operand. The normalized inputs ``R'`` and ``p'`` are
placed in one of two input banks, so that the next solve can be loaded while
the engine runs. The reciprocals have their own eight registers.

The engine is fully pipelined and takes a new step in every cycle. Cycles are
counted from the cycle in which the step leaves its register after the
program ROM.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - register file read, reciprocal index into a register
   * - 1 to 2
     - memory outputs and the picked reciprocal into registers, operand
       selection with the three newest writes forwarded
   * - 3
     - twelve 18x18 products in the ``MULT18X18D`` output registers
   * - 4 to 6
     - three adder levels to two partial sums
   * - 7 to 8
     - carry-save sum with the held product and the negation, in a low
       segment of 60 bits and a high one of 53 bits a cycle later
   * - 9 to 10
     - rounding bit, saturation of the term, addend of the accumulator
   * - 7 to 11
     - initial value from an input bank or ``y``, with the diagonal load
   * - 11 to 12
     - accumulator in two 36-bit halves, the carry registered between them
   * - 13 to 14
     - range tests and saturation of the value
   * - 15
     - write-back, divider start
   * - 16 to 17
     - a weight saturated to 24 bits and reported

The program is list-scheduled by its generator
(``tools/estimator_solve_program.py``) under these rules:

- A value can be read 13 steps after the step that writes it. The register
  file returns it from 16 steps on, and the three newest writes are forwarded
  in between.
- A reciprocal can be read 47 steps after the last step of its diagonal
  entry. The divider starts with the write and delivers ``floor(2^60 / D)``
  32 cycles later, two quotient bits a cycle.
- The steps of a value follow each other directly, so the two steps of a pair
  are always adjacent.
- The accumulator holds 72 bits and is exact, so the terms of a value can be
  added in any order. The back substitution adds the newest ``W[k]`` last.

The eight reciprocals are on the critical path, and the generator gives the
steps on that path priority. Of the 775 steps, 651 are issued and 124 wait
for a value. If you change the engine's pipeline, change the two gaps in the
generator and regenerate the ROM (``make estimator-program`` compares the
committed ROM with the generator's output).

A solve that starts in cycle ``T`` holds the engine in cycles ``T + 1`` to
``T + 794``. Its first step leaves the ROM register in cycle ``T + 3`` and its
last in ``T + 777``, the last value is written 15 cycles later, and the engine
reports it two cycles after that. Another solve can start from ``T + 795`` on.

The work is queued as follows. All cycles are counted from ``in_valid`` of
the window's last slot.

- A window whose ``r_even[0]`` is positive and that is not a tail window of a
  snapshot (below) is normalized into the input bank that the engine does not
  use, in cycles 75 to 102. If no solve holds the engine in cycle 102, the
  window's solve starts in cycle 103. Otherwise the window is not solved. A
  window never waits for the engine.
- A snapshot whose ``r_even[0]`` is positive is normalized in cycles 78 to
  105 after its last window and starts in cycle 106, unless a ``snap_start``
  before that cycle has cancelled it (Snapshots).
- A tail window is a member of a snapshot that fewer than ``K`` windows of the
  same snapshot follow. ``K`` is the smallest count of windows that lasts at
  least 792 cycles, so a window solve that starts in cycle 103 of a window
  before the tail is over by cycle 105 of the snapshot's last window. The
  position counts the windows of the snapshot as ``snap_start`` planned them,
  and it stands if a later ``snap_start`` cancels the snapshot. The last
  window of a snapshot is always a tail window.
- A window's result is shown at its ``sol_valid`` with ``sol_solved`` high,
  and a snapshot's at its ``snap_done``.

.. list-table::
   :header-rows: 1

   * - ``DET_WINDOW``
     - Window (slots)
     - Cycles per window
     - ``K``
     - Windows solved outside a tail
   * - 6
     - 64
     - 128
     - 7
     - one in seven
   * - 7
     - 128
     - 256
     - 4
     - one in four
   * - 8
     - 256
     - 512
     - 2
     - one in two
   * - 9
     - 512
     - 1024
     - 1
     - every one
   * - 10
     - 1024
     - 2048
     - 1
     - every one

The last column is for windows that are all solvable. A window solve that
starts in cycle 103 holds the engine until cycle 897, so the next window that
can be solved ends at least 796 cycles later. With 64-slot windows that end
at ``E``, ``E + 128`` and so on, the window of ``E`` is solved, the windows of
``E + 128`` to ``E + 768`` find the engine held in their cycle 102 (at most
``E + 870``), and the window of ``E + 896`` is solved, since its cycle 102 is
``E + 998``. A snapshot solve holds the engine until cycle 900 after its last
window, so the first window after a snapshot that can be solved ends at least
799 cycles after the snapshot's last window. A reset ends any solve and
empties the queue.

Every snapshot is solved in time, in A and B at every window size, by this
arithmetic. A window solve that starts before the tail of the snapshot begins
belongs to a window whose snapshot windows after it last at least 792 cycles,
so it ends by cycle ``103 + 794 - 792 = 105`` after the snapshot's last window.
Any other window solve belongs to a window that ended before the snapshot's
first window, at least one snapshot length (4096 cycles in B, 8192 in A)
before its last. A former snapshot's solve has also ended by then, because a
new snapshot starts only after ``snap_start``. The engine is therefore free
in cycle 106, and the snapshot's solve ends in cycle ``106 + 794 = 900``. Its
weights are copied into the result slot in cycle 902 and shown at
``snap_done`` in cycle 1024, 121 cycles later. A window solve ends in cycle
897 and is shown at ``sol_valid`` in cycle 1024. The controller takes its
weights from snapshots only, so this is enough for it. A solve of every
window at 64 slots would need eight such engines (seven for the windows in
flight and one for a snapshot), 96 ``MULT18X18D`` per estimator.

Resources
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Multipliers
     - EBRs
   * - A, one per branch
     - 42 (24 correlator, 6 squarer, 12 solve engine)
     - 15
   * - B half 0
     - 42
     - 15
   * - B half 1
     - 24
     - 0

The correlator alone needs 24 multipliers against the requirements' estimate
of 16, and the squarer adds six. The solve engine adds 12 for its one
48x64-bit product and 11 EBRs, eight for its register file and input banks
and three for its program. The raw words of the solve sit in distributed
memory, and the window and snapshot words of the read port take the other
four EBRs. In A the two estimators need 84 ``MULT18X18D``. With the
requirements' estimates for the other units (16 for the aligners, 48 for the
digital cancellers and 8 for the tap controllers) A needs all 156 of the
device's multipliers. The LUT and flip-flop counts are in the estimator's
out-of-context run record.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dp_clk``, ``dp_rst``
     - in
     - 1
     - datapath clock and reset
   * - ``cfg_det_window``
     - in
     - 4
     - ``DET_WINDOW`` (6 to 10), taken in every cycle while ``dp_rst`` is
       asserted and in the first cycle after its release
   * - ``in_valid``
     - in
     - 1
     - sample present, in the cycle of the canceller's ``in_valid``
   * - ``in_slot``
     - in
     - 16
     - low 16 bits of the local slot count (multiframe count times 512 plus
       the word) of the sample
   * - ``x_i``, ``x_q``, ``x_stale``
     - in
     - 16, 16, 1
     - aligned reference ``x[n]`` as the canceller gets it, stale when the
       aligner's sample is stale or not valid
   * - ``x_lost``
     - in
     - 1
     - the reference counts as lost for this sample (stale run), in B for
       either sample of the slot
   * - ``d_i``, ``d_q``, ``d_stale``
     - in
     - 14, 14, 1
     - received sample ``d[n]`` and its stale flag
   * - ``precancel``
     - in
     - 1
     - correlate the canceller output ``o[n]`` in place of ``d[n]``, taken
       with ``in_valid``
   * - ``o_i``, ``o_q``
     - in
     - 14
     - canceller output ``o[n]``, ``OUTPUT_LATENCY`` (10) cycles after
       ``in_valid`` of the same sample
   * - ``peer_x_*``, ``peer_d_*``, ``peer_o_*``
     - in
     - as above
     - the other half's ``x``, ``d`` and ``o`` in the same cycles as this
       half's own, tied to zero in A
   * - ``sum_peer_out_valid``, ``sum_peer_out``
     - out
     - 1, 48
     - partial sums of half 1, one word per cycle in a burst after every
       window, from a register
   * - ``sum_peer_in_valid``, ``sum_peer_in``
     - in
     - 1, 48
     - ``sum_peer_out_*`` of half 1 at half 0, taken into a register, tied to
       zero in A and in half 1
   * - ``det_valid``
     - out
     - 1
     - one cycle, exactly 128 cycles (``kDetectSlots``) after ``in_valid`` of
       the window's last slot, with the ``det_*`` values below
   * - ``det_solvable``
     - out
     - 1
     - ``r_even[0] > 0``, so ``rho``, ``spectrum`` and the solve are defined
   * - ``det_rho``, ``det_total``, ``det_spectrum``
     - out
     - 32
     - ``rho`` and ``total`` in Q8.24, ``spectrum`` in Q15, zero for ``rho``
       and ``spectrum`` when not solvable
   * - ``det_rx_power``, ``det_ref_power``, ``det_out_power``
     - out
     - 48
     - ``Pd``, ``Px`` and ``Po`` of the window
   * - ``det_ref_stale``, ``det_ref_lost``, ``det_rx_stale``, ``det_precancelled``
     - out
     - 1
     - a stale reference sample, a lost-reference sample and a stale
       received sample in the window, and ``precancel`` high on every sample
   * - ``sol_valid``
     - out
     - 1
     - one cycle, exactly 1024 cycles (``kSolveSlots``) after ``in_valid`` of
       the window's last slot
   * - ``sol_solved``
     - out
     - 1
     - ``sol_w_*`` hold this window's solve
   * - ``sol_w_i``, ``sol_w_q``
     - out
     - 8 x 24
     - ``W[k]`` of the window in the canceller's coefficient format
   * - ``snap_start``
     - in
     - 1
     - one cycle, start a snapshot with the window that starts at slot
       ``snap_first``, and cancel any snapshot whose ``snap_done`` has not
       come (RTL structure, Snapshots)
   * - ``snap_first``
     - in
     - 16
     - with ``snap_start``, the low 16 bits of the first slot of the
       snapshot's first window, which may be in progress
   * - ``snap_busy``
     - out
     - 1
     - high from ``snap_start`` until ``snap_done``
   * - ``snap_done``
     - out
     - 1
     - one cycle, in the ``sol_valid`` cycle of the snapshot's last window,
       with the ``snap_*`` values below
   * - ``snap_solvable``, ``snap_rho``, ``snap_total``, ``snap_spectrum``
     - out
     - 1, 32, 32, 32
     - the window results of the snapshot's sums
   * - ``snap_w_i``, ``snap_w_q``
     - out
     - 8 x 24
     - ``W[k]`` of the snapshot
   * - ``rd_addr``
     - in
     - 7
     - raw sum word, bit 6 selects the last snapshot (1) or the last window
       (0)
   * - ``rd_data``
     - out
     - 48
     - the addressed word, two cycles after ``rd_addr``

The raw sums are read by word address. The last window's words change in the
cycle of ``det_valid`` and the last snapshot's words in the cycle of
``snap_done``. Before the first of each they are undefined. Words 17, 33 and
51 to 63 read as zero, and word 49 reads ``r_even[0]``, which equals ``Px``.

.. list-table::
   :header-rows: 1

   * - ``rd_addr[5:0]``
     - Word
   * - ``2k``, ``2k + 1`` (0 to 15)
     - ``p[k]``, I then Q
   * - ``16 + 2l``, ``17 + 2l``
     - ``r_even[l]``, I then Q
   * - ``32 + 2l``, ``33 + 2l``
     - ``r_odd[l]``, I then Q
   * - 48, 49, 50
     - ``Pd``, ``Px``, ``Po``

Build status
~~~~~~~~~~~~

The window sums, the detect measures, the snapshot sums and their measures,
the solve engine with its queue, the read port and both variants are built.
They match the model in the smoke test (``make estimator-smoke``, four cases
in A and B at ``DET_WINDOW`` 6, 8 and 9), which does not check the weights.
The unit testbench (``make estimator-test``) predicts the solved windows by
the rules of Solve and passes all 41 cases, so every solved window and every
snapshot matches the model bit for bit and the others show ``sol_solved``
low. Sixteen of them place ``snap_start`` late or in chosen cycles: into the
first window up to the cycle before its last sample, after it, where the
schedule miss must be reported, and around an earlier snapshot's last window,
tail windows, solve start and ``snap_done``, where the restart rule of
Snapshots gives the outcome. All 13 planted faults of ``make
estimator-test-break`` and its four faults in RTL copies are caught.

Out of context (``make estimator-ooc``) the unit does not meet its timing
target. A reaches 144.36 to 152.95 MHz and half 0 of B 149.57 to 154.61 MHz
on three seeds, against 163.84 MHz. The worst paths run from the top segment
of a divider through its sign into a register placed beside its loads, or
through a single long route in front of a few levels of logic, and each seed
ends on a different one (see the estimator's out-of-context run record). Half
1 of B, which has no solve logic, meets the target on three seeds. Note that
``snap_start`` reaches the enables of the snapshot outputs through one LUT, so
that a request in the cycle before ``snap_done`` still cancels the result,
and out-of-context runs do not time that path from the port.
