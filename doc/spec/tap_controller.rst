Analog tap controller
=====================

The analog tap controller of a branch steers the eight DAC codes of its RF
vector-modulator canceller (four taps, I and Q each). It works on the window
results of the leakage estimator in ``dp_clk`` and issues codes to the restore
domain, whose DAC master writes them. In B, controller 0 and DAC 0 are active
and DAC 1 stays at its idle codes. A code is a 16-bit unsigned value, and
``0x8000`` is the idle code (zero weight, assumed for the vector modulator).

The controller follows the residual of the analog stage by correlating the
received stream with the reference through each code's measured response. It
never judges leakage by the total received power, because uplink traffic adds
to that power without any change in the taps.

Normal operation
----------------

After a reset you see the controller go through these phases.

.. list-table::
   :header-rows: 1

   * - Phase
     - What the controller does
   * - load
     - Requests the DAC master's codes and the settings in force from the
       restore domain, and waits for them (see the safety section).
   * - measure
     - Takes a baseline snapshot at the loaded codes, loads it into the
       digital canceller as a fixed pre-canceller (adaptation off), refines it
       with two further snapshots, then steps each code by ``+delta`` and
       ``-delta`` in turn and takes a snapshot at each side.
   * - ramp
     - Bypasses the canceller, solves least squares for the codes, and moves
       there on a straight line within the step limit, one update per clean
       window.
   * - track
     - Runs the dither pairs and the gradient updates. After convergence it
       holds the codes for one snapshot, loads that snapshot into the digital
       canceller and leaves bypass.
   * - restore
     - Waits for the restore domain after a divergence or a lost reference.
   * - remeasure
     - Takes a snapshot at the restored codes and decides between a new
       baseline and a new cold start.

The pre-canceller matters. With the full leakage in the received stream, a
difference of two snapshots carries the estimation error of the whole channel,
which is comparable to a 256-code step. Cancelling the baseline digitally first
leaves only the change, so each code's response is measured well above its
error. During the measurement you therefore see a cancelled output, and then
the canceller returns to bypass for the ramp.

Response measurement
~~~~~~~~~~~~~~~~~~~~

The measurement step is ``delta = min(N * STEP_LIMIT, 256)`` codes, reduced so
that ``base +/- delta`` stays inside 0 to 65535. It is reached within the step
limit and stays within the reach ``N * STEP_LIMIT`` of the baseline, which is
the last good entry during the measurement. The 256-code cap keeps a
measurement that starts from converged codes below the divergence margin. Each
code's column is ``G_j[k] = W(+delta)[k] - W(-delta)[k]`` (25-bit complex,
response to ``2 delta`` codes), and the channel at the baseline is the
pre-canceller plus the mean of the sixteen step snapshots.

A step snapshot whose ``total`` exceeds four times its ``rho`` is discarded and
taken again at the same codes, because uncorrelated power (an uplink burst)
then buries the step. At most 64 step snapshots are taken again per cold
start, after which the measurement goes on with what it gets. The mean of
``total - rho`` over the sixteen kept step snapshots is the measurement's noise
``q`` (Q8.24). Each column then carries an error whose power through the
normalized autocorrelation is, on average, ``32 q / 4096`` of the reference
power, so the normal matrix below gains that much on every diagonal entry.

In the model, bursts placed over the whole measurement made 36 and 42 step
snapshots be taken again in A and used all 64 in B (run ``coldseq``). Without
the rule, the columns measured in a burst had errors of the size of the weak
responses, and the tracking drifted along code directions that the taps hardly
see (see the run records).

Gradient and update
~~~~~~~~~~~~~~~~~~~

Every update solves for the code steps that minimize the residual power under
the reference spectrum of the same pair of half-snapshots:

.. code-block:: text

   V_j     = rnd(R' G_j, 30)                            R' from the pair's sums, r0' with 30 bits
   M[i][j] = Re(G_i^H V_j)                              8x8 real, scaled so the largest diagonal has 30 bits
   L       = max(trace(M) / 8 >> 4, 16 n)               n = (q * r0') >> 17, scaled like M
   b[j]    = Re(G_j^H (p' - h'))                        p' from the pair's sums, h' the held correlation
   y[j]    = rnd(L * (code[j] - anchor[j]) * floor(2^29 / delta), 24)
   s       = (M + L)^-1 (b + y)  in Q16                 same LDL^H as the estimator
   step[j] = rnd(-rnd(2 delta s[j], 22), g)             g = 1, 2, 3 or 4

``b`` is the correlation of the residual with the reference through each code's
response, and ``M`` scales it so that a full step would land on the
least-squares codes. Because ``p`` and ``R`` come from the same windows, a
transmit power step cancels out. The load ``L`` is at least the noise floor of
the measured columns, so that code directions whose measured response is mostly
measurement error are not trusted. ``y`` pulls the codes toward the anchor with
the same load, so a direction that the load dominates stays where the anchor
is. At the cold start the same solve uses the snapshot channel ``W`` in place of
``p`` (``b = 64 Re(G_j^H rnd(R' W, 30))``), no anchor term and ``g = 0``.

The gain shift ``g`` halves the step for every factor of four by which the
pair's ``total`` exceeds its ``rho``. Strong uplink then slows the analog stage
instead of moving it by noise, which the digital canceller would have to chase.

Once the canceller is active, the step is halved again until the channel change
it makes, ``sum_j G_j step_j / (2 delta)`` through the reference spectrum, is at
most ``2^-20`` (-60.2 dB) of the reference power. The digital canceller follows
a change with a time constant of about ``2^14`` samples at ``MU_SHIFT`` 17 and a
reference at -12 dBFS (267 µs in A, 133 µs in B), and an update comes every
80 µs in A and 50 µs in B. A run of capped steps therefore leaves a lag of
about -50 dB in the cleaned output. Because the canceller's time constant grows as
the reference power falls, the lag grows by 2 dB for every dB that the reference
falls below -12 dBFS, and by 6 dB for every step of ``MU_SHIFT`` above 17. Drift
needs far less than the cap (about -75 dB per update for the main path at
120°/s), so the cap acts only on larger moves, such as the return to full load.

Each step is then clamped to ``+/-(STEP_LIMIT - DITHER)`` and to the reach:
every code stays within ``N * STEP_LIMIT - DITHER`` of the last good entry's code
and within ``DITHER`` to ``65535 - DITHER``. The dither's own change rides in the
same write, so no write moves a code by more than ``STEP_LIMIT``.

Anchor
~~~~~~

The anchor is a second set of eight codes. It is set to the codes at the end of
the ramp and after every restore. After each update it follows the codes only
in the directions that the pair's spectrum excites:

.. code-block:: text

   f     = code - anchor
   f     = f - L (M + L)^-1 f          four times, with the update's own factors
   anchor = anchor + f

A direction with ``M`` well above ``L`` is followed at once. A direction near
the noise floor is followed by ``(lambda / (lambda + L))^4`` per update, which
is negligible, so the measurement error of its column cannot walk the codes
toward a rail. In the model the old update, without the anchor and the noise
floor, moved one code by about 20,000 codes in 14 ms after a measurement in
bursts, and a 100 ms run without them left a code 16 codes from a rail (run
``long``, before and after in the run records).

Reference spectrum
~~~~~~~~~~~~~~~~~~

A tracking update sees only the part of the band that the transmit signal
occupies. If the load narrows, the least-squares codes for the narrow band
differ from those for the full band, and moving to them changes the leakage
outside the band, which neither the estimator nor the digital canceller can
see until the band widens again. The controller therefore keeps the widest
reference spectrum seen since the cold start and treats a narrower one as
temporary.

Each pair's ``spectrum`` value is compared with two references. The
*settled* value is the last pair's after a change, and the *widest* value is the
lowest since the cold start. A difference larger than ``settled / 4 + 256`` is
a change. The pair that shows a change makes no update, because it mixes the
two spectra, and it raises the baseline ``B`` to its ``rho`` if that is higher.
A pair more than ``widest / 4 + 256`` below the widest becomes the new widest.
A pair more than that above it is narrowed. The first settled narrowed pair is
captured: its cross-correlation over its ``r0`` (``h``, Q30) is held, the
anchor is set to the codes, and the update of that pair is skipped. From then
on, while the spectrum stays narrowed, each update uses ``p' - h'`` (``h``
scaled by the pair's ``r0'``) and so corrects only the change since the
narrowing, the anchor does not follow, and ``B`` is not lowered. When a pair
is within the margin of the widest again, normal tracking resumes.

At full load the 4096-sample pair spectrum stays within 2,305 of its median in
A (threshold 4,583) and within 1,478 in B (threshold 2,654), and at half load
it lies 46,381 (A) and 35,791 (B) above the full-load median (run
``spectrum``). A single window's value is far noisier. At 64-slot windows 73 %
(A) and 66 % (B) of full-load windows lie more than half away from the median,
so a change is judged on pairs only.

Dither
~~~~~~

A pair is two half-snapshots (2048 samples each). In the first half code
``j`` sits at ``+DITHER``, in the second at ``-DITHER``, and the next pair moves
to code ``j+1``. The update uses the sums of the whole pair, so the dither
cancels to first order. With the correlation gradient the dither carries no
gradient information. It remains because the power-difference gradient, kept
in the model for comparison, needs it, and you can set ``DITHER`` to 0.

The dither must leave the 45 dB of the cleaned output intact. A code step of
``d`` changes the leakage channel by at most
``1.5 * 10^(3/20) * d / 32768`` of the main path (tap full scale 1.5 and gain
error +3 dB, both assumed). The digital canceller cannot follow the
alternation, so this change stays in the output. Keeping it 10 dB under the
-45 dB target, at -55 dB, gives ``d <= 27``. The legal maximum is 24 codes
(-56.2 dB) and the reset value 16 (-59.7 dB). The flip from ``+d`` to ``-d``
moves one code by ``2d = 48``, which the smallest step limit of 128 allows.

Clean windows
~~~~~~~~~~~~~

After issuing ``f`` changed codes at slot ``t``, the controller ignores every
window that starts before ``t + guard(f)``:

.. code-block:: text

   guard(f) = ceil(((3 + 52 f + 4) / f_osc,slowest + 2 us) / slot)     (275 slots for f = 1, 1208 for f = 8)

This covers the handshake, the DAC frames, LDAC and settling at the slowest
oscillator, so the controller's timing never depends on the oscillator.

Convergence
~~~~~~~~~~~

The controller reports convergence, and takes the digital canceller's starting
snapshot, once eight tracking updates in a row have lowered the baseline by
less than 1 dB. In the cold-start runs that was at 10.0 and 9.0 ms in A and
6.2 ms in B, and with bursts over the measurement at 11.9, 11.4 and 8.2 ms. The
analog stage was at 25 dB after 3 to 6 ms.

History and good entries
------------------------

Every ramp, tracking, baseline and restore step writes an entry into a ring of
256 entries in EBR. An entry is nine 36-bit words at a 16-word stride, so the
ring takes 4096 words (eight 512x36 EBRs).

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:16
     - Bits 15:0
     - Bits 35:32
   * - 0 to 3
     - code ``2w+1``
     - code ``2w``
     - 0
   * - 4 to 7
     - step of code ``2w+1``
     - step of code ``2w``, signed, saturated to 16 bits
     - 0
   * - 8
     - ``rho`` bits 31:16
     - ``rho`` bits 15:0
     - bit 32 good, bits 34:33 kind (0 track, 1 ramp, 2 measure, 3 restore)

An entry is good when its ``rho`` is at most ``B * GOOD_MARGIN``. ``B`` is the
baseline. It is set by the baseline snapshot of a cold start, lowered by an
eighth of the gap toward every better good entry while the spectrum is not
narrowed, and raised only by an explicit reconvergence: the re-measure after a
restore, a new cold start, or a change of the reference spectrum. Judging
against the previous good entry instead would let the pointer follow a slow
divergence (fault run d). The first baseline entry and a restore's re-measured
entry are good by rule.

When an entry is good, its codes become the last good codes and cross to the
restore domain. The controller holds at its reach until a newer entry is good.
If eight updates are clamped at the reach with no good entry since the last
one, the controller raises the divergence status and requests a restore to the
last good codes. The re-measure after the restore then decides between a new
baseline and a new cold start (safety section). If 255 entries in a row are not
good, the ring would overwrite the last good entry, and the supervisor treats
that as a divergence.

The hold bound is the convergence run. The controller already treats eight
updates that lower ``B`` by less than 1 dB as settled. A branch that is clamped
at its reach cannot move further from the last good codes, and an entry that
is not good has ``rho`` above ``B * GOOD_MARGIN``. After one convergence run in
that state the branch has settled above the good margin, which is a divergence
from the baseline, even though ``rho`` stays under ``B * DIV_MARGIN``. The reach
held the walk of fault run d 7.9 to 8.2 dB above ``B`` in A, under the 9 dB
reset margin, so the supervisor's divergence rule fires there only on a noisy
window, as it did in that run. One update comes per dither pair, and in the
restore run the held divergence came 0.71 ms (A) and 0.77 ms (B) after the
first update held at the reach. The power-difference gradient, which is used
only for the comparison runs, updates one code per pair and uses its own run of
16 updates.

The restore from a held branch starts at most ``N * STEP_LIMIT`` from the last
good codes, so it has the same timeline and step limit as any other restore.
Without the fixed baseline (the fault d switch of the model) the plan's rule is
kept instead, a new cold start after 64 held updates.

Gradient choice
---------------

Both gradients were run on the same branch with uplink bursts and transmit
power and load steps (runs ``compare-*``). The power-difference gradient divides
the difference of the ``+d`` and ``-d`` windows' residual measures by the code's
response and moves one code per pair. It needs eight pairs for one sweep, and
its difference at ``d = 16`` is smaller than the measurement noise whenever the
uplink is strong. It was built as ``Gradient::PowerDifference`` in the model
and uses neither the anchor nor the change limit.

.. list-table::
   :header-rows: 1

   * - Run (A, 40 ms)
     - Analog min 20 ms to end
     - Analog mean 20 ms to end
     - Total min 20 ms to end
   * - correlation gradient
     - 31.99 dB
     - 33.15 dB
     - 53.24 dB
   * - power difference, correlated measure
     - 22.30 dB
     - 28.27 dB
     - 32.97 dB
   * - power difference, total power
     - 18.56 dB
     - 20.92 dB
     - 24.83 dB

The correlation gradient is the one built.

Settings and limits
-------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Format
     - Legal range
     - Reset
   * - ``STEP_LIMIT``
     - codes, unsigned
     - 128 to 4096
     - 256
   * - ``DET_WINDOW``
     - ``log2`` of the window in slots
     - 6 to 10 (1.04 µs to 16.67 µs)
     - 8 (4.17 µs)
   * - ``GOOD_MARGIN``
     - Q4.12 power ratio
     - 4096 to 8192 (0 to 3 dB)
     - 6492 (2 dB)
   * - ``DITHER``
     - codes
     - 0 to 24
     - 16

A write outside its range is rejected by the register bus. ``DET_WINDOW`` takes
effect at the next reset of ``dp_clk``, when the controller also rebuilds its
response matrix. A raised step limit takes effect once the restore
domain has acknowledged it. A lowered one takes effect only once every code,
dither included, lies within ``N`` times the new limit of the last good codes,
and until then reads return the limit in force. The divergence, digital and
reference-floor settings belong to the supervisor (see the safety section).

The window may not exceed 1024 slots, because at 2048 the reach ``N`` falls
below one update (safety section). The smallest step limit follows from the
ramp at the largest window. A ramp update there needs a clean window after an
eight-code write (1208 slots), the wait for the next window start (up to 1024),
the window (1024) and the solve (512), so about 53 µs. A code never needs to
move further than 21,845 codes from idle to cancel the main path on its own
with the assumed tap full scale of 1.5, so the ramp takes at most
``21845 / STEP_LIMIT`` updates. The measurement takes 19 snapshots and at most
64 retaken ones, 5.5 ms in A. At 128 the ramp takes at most 171 updates
(9.1 ms), which leaves about 5 ms for the moves and for tracking to report
convergence, so 128 is the smallest value the register bus accepts. At 64 the
ramp alone could take 18.2 ms.

The runs agree. With the model's channels (largest code move about 12,000
codes) and bursts over the measurement, the largest window and a limit of 128
reported convergence at 15.7 ms in A and 11.3 ms in B (run ``limits-burst``).
At 64 they reported it at 18.1 and 15.3 ms, and at 32 at 25.6 and 23.0 ms,
which misses (limits record).

Unit tests
----------

``make model-adapt-test`` checks the solve and the controller on small cases.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - least-squares step undoes a known offset of up to 2500 codes
     - worst error 270 codes
   * - offset of 500 codes along a direction with no response
     - held at 500, and the step returns it to the anchor
   * - offset of 500 codes on one code with a response
     - held by 46 codes
   * - change limit of ``2^-20`` for one code
     - falls between 20 and 26 codes, as computed
   * - ``h`` under a 7 dB power step
     - unchanged
   * - cold start and tracking on a linear plant with two code directions of no response
     - 70.5 dB removed, codes move by 6 codes after convergence
   * - the same run, slots after ``kSolveSlots`` at which each step acts
     - snapshot closes 1,167, end of the measurement 3,355, pair closes after
       convergence 235, every other step 0
   * - pair closes before convergence at 64-slot windows, B with ``DITHER`` 16,
       A and B with ``DITHER`` 0
     - 0, 0 and 687 slots late

The plant test fails on the tracking without the anchor (codes moved by 1877 codes).

Constants
---------

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - largest measurement step ``delta``
     - 256 codes
   * - step snapshot taken again when
     - ``total > 4 rho``, at most 64 times per cold start
   * - load floor
     - 16 times the column noise floor, and at least ``trace(M) / 8 >> 4``
   * - anchor follow
     - four passes of ``f - L (M + L)^-1 f``
   * - change per update once the canceller is active
     - at most ``2^-20`` of the reference power, at most 16 halvings
   * - spectrum change
     - ``reference / 4 + 256`` in the ``spectrum`` unit (Q15)
   * - updates held at the reach before a divergence
     - 8 (one convergence run)
   * - convergence
     - eight updates lowering ``B`` by less than 1 dB

RTL structure
-------------

The controller RTL is not built yet. Only its tap-gradient history exists
(``tap_history``, described below). This part gives the structure that the
rest of the RTL will follow, the work that every call of the model does, and
the schedule that the model follows so that the RTL can match it sample for
sample.

Blocks
~~~~~~

Every branch has its own controller in ``dp_clk``, so A has two and B has
one. A controller contains these blocks:

- a sequencer in fixed logic, which holds the phase, the window counts of
  snapshots, halves and pairs, the dither code and half, the clean-window
  check against a table of ``guard(f)`` for 1 to 8 frames, the code
  registers (codes, issued, last good, base, target and anchor), the step
  clamps, the ramp's straight line, the spectrum and baseline rules and the
  supervisor rules
- a window-sum accumulator, which reads the 51 raw sum words of every window
  from the estimator and adds them into its snapshot, half and pair banks, and
  keeps the widest pair for the change limit
- one solve engine with one 36x36 product lane (four ``MULT18X18D``) and a
  radix-2 divider, which runs the LDL^H factorizations and solves, the
  products with ``R'`` and ``G``, the energies and the ratios
- the response memory, which holds the eight columns of ``G``
- the tap-gradient history

The engine is meant to be a second instance of the estimator's solve engine.
The cycle counts below assume one 36x36 product per cycle and one quotient
bit per cycle, and they scale with the engine that is finally built.

The supervisor rules compare ``rho`` with thresholds that the sequencer
recomputes whenever ``B`` or a margin changes. They need one product per
window, ``Pd`` times ``DIGITAL_MARGIN``, and decide within 8 cycles of the
estimator's ``det_valid``. These cycles count as detection time in the
restore budget, and ``kDetectSlots`` stays as it is.

Operand formats
~~~~~~~~~~~~~~~

The engine keeps the LDL^H values at the model's own saturation widths: 48
bits for ``L``, ``D`` and the solve vectors, 64 bits for ``E`` and 62 bits for
the reciprocals. A product of two such values takes four passes through the
lane. The normalized sums ``R'`` and ``p'``, the columns of ``G`` and the
vectors ``R' G_j`` are carried in 36 bits and take one pass. ``G`` has 25 bits
and ``R' G_j`` then fits in 34. The model saturates ``R'`` and ``p'`` to 36
bits wherever the controller uses them (snapshot solve, pair measure, tap
solve, change limit and the capture of ``h``), and ``p' - h'`` as well. The
estimator's own window solve keeps them unsaturated. In the counted runs
(``cold`` and ``fault-b``) they never exceed 32 bits, so the saturation has not
acted there.

The RTL leaves out the work whose result the model discards. In tracking,
the model solves the channel of each half and of each pair, but the
correlation gradient uses only the pair's ``rho``, ``total`` and
``spectrum``. The 8x8 systems of the tap solve are real, so the products with
their imaginary parts are zero. This removes 2,429 of the model's products
from every pair close without changing a result.

Work per call
~~~~~~~~~~~~~

The operations were counted in an instrumented copy of the model on the
closed-loop runs ``cold`` and ``fault-b`` in A and B. ``make
tap-controller-budget`` builds the copy (``tools/tapctl_opcount.py``), checks
that it reproduces the model's logs, and converts the counts into engine
cycles (``tools/tapctl_budget.py``). The conversion also checks the worst calls
against a count of the same work by reading the model.

.. list-table:: Calls in 40 ms
   :header-rows: 1

   * - Call
     - ``cold`` A, two branches
     - ``cold`` B
     - ``fault-b`` A
     - ``fault-b`` B
   * - ``on_detect``, every phase
     - 19,198
     - 9,599
     - 9,599
     - 9,599
   * - ``on_window`` in fixed logic only (load, restore wait, ramp,
       accumulating windows, dither flip)
     - 18,524
     - 9,144
     - 9,258
     - 9,154
   * - snapshot close (measurement step, canceller snapshot, re-measure)
     - 49
     - 19
     - 65
     - 39
   * - end of the measurement (last snapshot, least-squares codes, first
       ramp step)
     - 2
     - 1
     - 2
     - 2
   * - pair close in tracking
     - 621
     - 434
     - 273
     - 403

Every pair close after convergence evaluates the change limit ``n`` times, at
most 16. In the runs ``n`` was at most 3 (``cold`` B: 204 closes with one
evaluation, 179 with two and 3 with three).

.. list-table:: Engine work of the worst call in the runs
   :header-rows: 1

   * - Call
     - Products in 1 / 2 / 4 passes
     - Divisions
     - LDL^H
     - Cycles
   * - snapshot close
     - 33 / 0 / 632
     - 11
     - complex factor and solve
     - 3,167
   * - end of the measurement
     - 3,042 / 24 / 836
     - 19
     - complex and real factor, complex and real solve
     - 7,544
   * - pair close (``n`` = 3)
     - 3,170 / 936 / 508
     - 11
     - real factor, five real solves
     - 7,680
   * - pair close, ``n`` = 16
     - 4,834 / 4,472 / 716
     - 11
     - real factor, five real solves
     - 17,248

``on_detect`` and a ramp step need no engine. A ramp step divides eight
17-bit values by the largest step, which the sequencer's own small divider
does in about 200 cycles.

.. list-table:: Cycles of each piece of work, one lane
   :header-rows: 1

   * - Work
     - Cycles
   * - snapshot solve (complex factor and solve, ``rho``, ``total``, ``spectrum``)
     - 3,167
   * - pair measure (``rho``, ``total``, ``spectrum``)
     - 135
   * - pair projection ``b``
     - 128
   * - tap solve setup (``R' G``, ``M``, real factor with 8 reciprocals)
     - 3,689
   * - projection at the end of the measurement
     - 384
   * - step, or one anchor follow pass
     - 304
   * - change-limit evaluation
     - 736
   * - held cross-correlation under a narrowed spectrum
     - 32
   * - capture of ``h`` (16 divisions)
     - 1,056

Schedule
~~~~~~~~

Without engine work a step on a window acts exactly ``kSolveSlots`` = 512
slots (1024 cycles) after the window's last slot. The raw sums of a window are
in the controller 190 cycles after that slot (``det_valid`` at 128 cycles, then
51 words at one per cycle), which leaves 834 cycles. In the model runs a pair
takes 6,912 slots in A and 4,864 slots in B with 256-slot windows. After an
update that moves eight codes, 1,792 of these slots pass between the pair's
last window and the next clean window.

No practical number of lanes fits a pair close into 834 cycles, because the
eight reciprocals alone take 504 cycles and the products more than 5,000
passes. The design therefore moves work out of the pair close, and the model
follows this schedule.

#. The normal matrix ``M`` and its factor come from the sums of the pair's
   first half instead of the whole pair. The engine builds and factors ``M``
   during the second half, and the load ``L`` follows this ``M``. The
   projection ``b`` and ``rho`` still use the whole pair.
#. A step whose engine work does not fit acts at
   ``max(kSolveSlots, ceil((190 + C) / 2))`` slots after its window's last
   slot, where ``C`` is the sum of the step's pieces from the table above. The
   steps of windows that end in the meantime are made at that slot, in order.
   ``on_detect`` is not delayed.
#. The four anchor follow passes run after the update has been issued. They
   only prepare the anchor for the next pair close, so their results do not
   change.

The engine does one piece of work at a time. A step's work starts when its
window's sums are in and the engine is free, the setup of a pair starts when
the first half's sums are in, and the follow passes start when the update is
issued. In every legal setting with the dither on, the setup and the follow
passes are done before the next step needs the engine, so rule 2 gives the
slot exactly.

.. list-table:: Engine cycles per step, one lane
   :header-rows: 1

   * - Step
     - Work before the result
     - ``C`` (cycles)
     - Acts, in slots after the window
   * - ``on_detect``, load, restore wait, ramp, accumulating windows
     - none
     - 0
     - ``kSolveSlots``
   * - first half of a pair (dither flip)
     - none, the setup (3,689) runs during the second half
     - 0
     - ``kSolveSlots``
   * - pair close before convergence
     - measure, projection, step
     - 567
     - ``kSolveSlots``
   * - pair close after convergence
     - as above, plus ``n`` change-limit evaluations
     - 567 + 736 ``n``
     - ``kSolveSlots`` + 235 for ``n`` = 1, + 368 per further evaluation,
       + 5,755 for ``n`` = 16
   * - pair close under a narrowed spectrum
     - as above, plus the held correlation
     - as above + 32
     - as above, + 16 once the step is late
   * - pair close that captures ``h``
     - as above, plus the capture
     - as above + 1,056
     - as above + 528
   * - snapshot close
     - snapshot solve
     - 3,167
     - ``kSolveSlots`` + 1,167
   * - end of the measurement
     - snapshot solve, projection, setup, step
     - 7,544
     - ``kSolveSlots`` + 3,355

The setup must be done before the pair close's step needs it. The tightest
case with the dither on is B with 64-slot windows. There the dither flip's
guard puts the end of the second half 1,856 slots (3,712 cycles) after the end
of the first, so the setup, started when the first half's sums are in, is done
23 cycles before the pair close's own work starts. With ``DITHER`` at 0 no
guard separates the halves, and in B a half lasts 1,024 slots at any window.
The setup then ends 1,641 cycles after the second half's sums are in, and every
pair close acts 687 slots late (unit test). In A a half lasts 2,048 slots and
the setup fits.

The model computes ``C`` from the pieces that a step performs, with the
constants of the table. The power-difference gradient, kept for the
comparison runs, is charged a pair measure for each half and for the pair, so its steps never
act late. The closed loop finds the slot at which a step acts by
making the step first on a copy of the controller, because the step may change
the controller only at that slot.

Effect on the closed-loop figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The schedule was first tried in an instrumented copy of the model (sources
``d284f6037ae7608e``), which held each step until the engine would be done,
with ``C`` taken from the operations that the copy counted. On the twelve runs
``cold``, ``coldseq``, ``power``, ``taperr``, ``limits-burst`` and
``fault-b``, each in A and B, the model now gives logs identical to the
copy's. ``make tap-controller-schedule`` repeats that comparison. It builds
the copy of the current model, schedules by the counted cycles in place of the
model's constants, and fails unless every step's counted cycles equal the
model's and every log equals the model's own. ``make tap-controller-budget``
also fails unless the model's constants equal the pieces of the table above.

Delaying the steps alone, with ``M`` from the whole pair and the follow passes
before the result, is not enough. In the copy every update then came 2,300 to
3,100 slots later, convergence was reported up to 2.5 ms later, and the return
to full load in ``power`` A dropped the total to 37.15 and 32.07 dB.

.. list-table:: Selected figures, sources ``d284f6037ae7608e`` and the copy
   :header-rows: 1

   * - Run and figure
     - Model before
     - Steps delayed only
     - The schedule above
   * - ``cold`` A branch 0, convergence reported (ms)
     - 10.01
     - 12.21
     - 10.12
   * - ``cold`` B, convergence reported (ms)
     - 6.22
     - 8.38
     - 6.57
   * - ``limits-burst`` A, convergence reported (ms)
     - 15.67
     - 16.41
     - 15.07
   * - ``limits-burst`` B, convergence reported (ms)
     - 11.29
     - 13.21
     - 11.87
   * - ``limits-burst`` A, analog minimum (dB)
     - 32.39
     - 29.41
     - 29.28
   * - ``power`` A branch 0, total minimum (dB)
     - 51.45
     - 37.15
     - 51.30
   * - ``power`` A branch 1, total minimum (dB)
     - 50.76
     - 32.07
     - 51.83
   * - ``coldseq`` A branch 0, digital stage minimum (dB)
     - 20.68
     - 19.90
     - 20.90

With two lanes (eight ``MULT18X18D``) a pair close with one evaluation fits
into ``kSolveSlots`` and a snapshot close waits 527 slots instead of 1,167.
In the same twelve runs that version of the copy changed the analog minimum by
at most -1.1 dB, but ``coldseq`` A branch 0 then missed the digital stage share
at 19.77 dB. One lane keeps the four multipliers per controller that the
requirements estimate, so it is the design.

The run records give every closed-loop figure under the schedule, with a
before-and-after table for each run. The figures quoted in the earlier parts
of this section come from sources ``d284f6037ae7608e``.

Resources
~~~~~~~~~

A controller uses four ``MULT18X18D``, so A needs eight and B four. Its block
RAMs are the eight of the history, about three for the sum banks and about four
for the engine's values and the response memory. The logic is not estimated
beyond the history's.

History
~~~~~~~

``tap_history`` keeps the ring of 256 entries in eight 512x36 EBRs, with an
entry at every 16 words. An entry's bank is ``entry[7:5]``. The ring state
(next entry, last good entry, entries since the last good one and full)
follows the rules of the model's ``History`` and changes at the clock edge
that accepts a request. A reset clears the state and leaves the ring
contents, as the model's ``reset`` does.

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
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1
     - write an entry at the next position
   * - ``wr_codes``
     - in
     - 8 x 16
     - the eight codes
   * - ``wr_steps``
     - in
     - 8 x 32
     - the steps, signed, saturated to 16 bits in the entry
   * - ``wr_rho``, ``wr_good``, ``wr_kind``
     - in
     - 32, 1, 2
     - word 8 of the entry
   * - ``mark_valid``, ``mark_ready``, ``mark_index``
     - in, out, in
     - 1, 1, 8
     - set the good bit of an entry and make it the last good one
   * - ``rd_valid``, ``rd_ready``, ``rd_index``, ``rd_word``
     - in, out, in, in
     - 1, 1, 8, 4
     - read one word of an entry
   * - ``rd_data_valid``, ``rd_data``
     - out
     - 1, 36
     - the word, three cycles after the read is accepted
   * - ``next_index``
     - out
     - 8
     - ring position of the next write
   * - ``last_good_valid``, ``last_good_index``
     - out
     - 1, 8
     - the last good entry
   * - ``since_good``
     - out
     - 8
     - entries written since the last good one, held at 255
   * - ``full``
     - out
     - 1
     - 255 entries in a row not good since a good one

One request is accepted at a time, a write before a mark and a mark before a
read, and none while ``dp_rst`` is asserted. The ready outputs stay low for
10 cycles after a write is accepted and for 4 after a mark, which rewrites word
8 with the good bit set. Words 9 to 15
of an entry are never written.

``make tap-history-test`` runs the RTL in Verilator against the model's
``History`` class through a C++ testbench: 600 mixed writes, marks and reads,
a run of 300 entries that are not good, resets during a write and during a
mark with a request in the first cycle after each, and 3,000 writes over
eleven wraps of the ring. Every write and mark is followed by a comparison of
the ring state, and the packed words of the entries read back are compared
with ``History::pack`` and through ``History::unpack``. The run passes 56,205
checks. The target then plants three faults in copies of the RTL (full at 254
entries, a wrong positive saturation, the mark setting bit 33) and fails
unless each is caught, which they are.

.. list-table:: Out of context at 163.84 MHz (``make tap-history-ooc``)
   :header-rows: 1

   * - Seed
     - Fmax
     - LUT sites
     - Flip-flops
     - EBR
   * - nextpnr default
     - 185.15 MHz
     - 803
     - 748
     - 8
   * - 2
     - 180.77 MHz
     - 803
     - 748
     - 8

Build status
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Status
   * - history (``tap_history``)
     - built, unit test passes, meets 163.84 MHz out of context on two seeds
   * - sequencer, sum accumulator, engine, response memory
     - not built
   * - the schedule and the 36-bit saturations
     - in the model, logs identical to the instrumented copy's on twelve runs
