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
       normalization into two input banks, the queue of solves and the
       result slots that are shown at ``sol_valid`` and ``snap_done``
   * - ``estimator_solve_engine``
     - register file, two 48x64-bit products a cycle, rounding, accumulator
       and write-back, stepped by a program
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
   * - 73 to 100
     - the words are normalized into an input bank of the solve engine
   * - 101 to 540
     - the window is solved, when the engine is free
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
   * - 101 to 128
     - the snapshot's totals are normalized into the other input bank
   * - 126
     - the snapshot's energies are complete, its divisions start
   * - 541 to 980
     - the snapshot is solved, after its last window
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

A snapshot holds the ``max(1, 4096 / samples per window)`` windows that start
after ``snap_start``. Each member window's words are added into the snapshot
sums as they stream out. The last member also writes the totals into the
snapshot bank of the read port and replays them through the energy unit, and
its results come with ``snap_done`` at that window's solve slot.

The model's controller adds a window to its snapshot at that window's solve
slot and decides there whether the next one counts, so a snapshot can include
windows that ended before the decision. The RTL needs the start before the
first window, so the tap controller must issue ``snap_start`` when it begins a
snapshot and the snapshot then starts with the next window. The model needs
the same change, and it delays a snapshot by up to ``kSolveSlots`` (512 slots,
8.3 µs) when the window is shorter than that. A window that the model's
controller skips inside a snapshot (not pre-cancelled during the response
measurement) must restart the snapshot in the RTL.

Solve
~~~~~

The solve engine runs a fixed program of about 400 steps on one solve at a
time. Each step reads two complex operands and one initial value, forms up to
two 48x64-bit products, rounds their sum by 30 or 36 bits and adds the term to
an accumulator. The last step of a value saturates the accumulator to 64 or 48
bits, or to ``[1, 2^47 - 1]`` for a diagonal entry, and writes it back. A
diagonal write also starts the reciprocal divider. A pair of products covers
one rounded term of the model, for example ``Re(L[i][k] conj(E[k]))``, so every
term of the model is rounded exactly as there, and the solve matches the model
bit for bit. The engine knows nothing of the LDL^H beyond its program, so the
tap controller can run its own program on a second instance.

The register file holds complex words in an I half and a Q half. It keeps
``L``, ``E``, the partial columns, ``D``, ``z``, ``y`` and ``W`` at their own
addresses, one copy per read port. The normalized inputs ``R'`` and ``p'``
are placed in one of two input banks, so that the next solve can be loaded
while the engine runs. The reciprocals have their own eight registers.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - normalization of the 46 words into a bank, after ``r_even[0]`` sets the
       shift
     - 27
   * - program (``tools/estimator_solve_program.py``, 399 steps issued)
     - 433
   * - start, pipeline and result
     - about 6

The program is list-scheduled by its generator. A value can be read three
steps after the step that writes it, because the register file passes a value
through in the cycle in which it is written. A reciprocal can be read 35 steps
after its diagonal entry. The eight reciprocals are on the critical path, and
the generator gives the steps on that path priority, so the program ends
only 34 steps after its 399 issued ones. If you change the engine's pipeline,
change the two gaps in the generator and regenerate the ROM (``make
estimator-program`` compares the committed ROM with the generator's output).

A solve ends about 470 cycles after its words are complete. The words of a
window are complete 72 cycles after its last ``in_valid``, so a window solve
is done by about cycle 540, and a second solve queued behind it by about 980.
This is why both a snapshot and its last window can be solved for their
common slot at cycle 1024.

The work is queued as follows:

- A finished window whose ``r_even[0]`` is positive waits for a free input
  bank. A newer window replaces one that still waits.
- A finished snapshot goes ahead of any window. If both banks are in use, it
  takes the bank of a window that waits.
- Of two full banks, the engine starts the snapshot's first, or else the
  older window's.
- A window result is kept in the slot of its window's parity until its
  ``sol_valid``. A window waits while its slot is in use, and a window whose
  slot has passed is dropped.

``sol_solved`` is high when ``sol_w_*`` hold the solve of the window whose
``sol_valid`` it is. With windows of 256 slots and more, every window with a
positive ``r_even[0]`` is solved, and so is every snapshot. Windows of 64 and
128 slots end every 128 and 256 cycles, faster than one engine can solve, so
only some of those windows are solved (one in six or seven at 64 slots in
the unit testbench). Every snapshot is solved in time, because at worst it
waits for one window solve that started just before its totals were complete,
and then ends by about cycle 960. The controller takes its weights from
snapshots only, so this is enough for it. A solve of every window at 64 slots would need about
five such engines (four for the windows in flight and one for a snapshot),
about 120 ``MULT18X18D`` per estimator, which the device cannot give.

Resources
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Multipliers
     - EBRs
   * - A, one per branch
     - 54 (24 correlator, 6 squarer, 24 solve engine)
     - 18
   * - B half 0
     - 54
     - 18
   * - B half 1
     - 24
     - 0

The correlator alone needs 24 multipliers against the requirements' estimate
of 16, and the squarer adds six. The solve engine adds 24 (Yosys maps each of
its two 48x64-bit products onto twelve) and 14 EBRs for its register file,
input banks and raw words. The LUT and flip-flop counts are in the
estimator's out-of-context run record.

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
     - 10
     - low ten bits of the local slot count (multiframe count times 512 plus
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
     - one cycle, start a snapshot with the first window whose first
       ``in_valid`` comes at least one cycle later, and cancel any snapshot
       whose ``snap_done`` has not come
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
the solve engine, the read port and both variants are built. They match the
model in the smoke test (``make estimator-smoke``, four cases in A and B at
``DET_WINDOW`` 6, 8 and 9), which does not check the weights. The unit
testbench (``make estimator-test``) passes 17 of its 25 cases, and every solved
window and every snapshot matches the model bit for bit. The eight failing
cases run windows of 64 slots, during a whole case or after a reset, and fail
only because ``sol_solved`` is low for the windows that the engine skips (see
Solve), since the testbench expects every window to be solved. All eight
planted faults of ``make estimator-test-break`` are caught.

Note that the engine takes the estimator to 54 multipliers. In A the two
estimators then need 108 of the device's 156 ``MULT18X18D``, and with the
requirements' estimates for the other units A needs 180, so A does not fit.
An engine with one product a cycle (12 multipliers) solves every snapshot in
time, which is all that the controller uses, but then solves at most every
other window of 256 slots.

Out of context (``make estimator-ooc``) the unit does not meet its timing
target. The engine's products are inferred from ``*`` with one register
after them, so the path from the register file through the multiplier and
its adder tree limits A to 46 to 47 MHz and half 0 of B to 44 to 47 MHz (see
the estimator's out-of-context run record). Half 1 of B, which has no engine,
meets 164 MHz on three seeds. The unit is not yet
wired into the top level.
