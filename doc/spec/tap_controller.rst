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
       baseline and a new cold start. A restore before the ramp has reached
       its target always leads to a new cold start (see the safety section).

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
less than 1 dB. Nothing else reports it. A restore clears it, and a re-measure
that keeps the baseline reports it again only if this rule has been met since
the cold start. In the cold-start runs that was at 10.0 and 9.0 ms in A and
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
effect at the next reset of the controller (a reset of ``dp_clk``, or ``AUTO``
set to 0 and then to 1), when the controller also rebuilds its response
matrix. A raised step limit takes effect once the restore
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
   * - lost reference after the first measurement step, and after two ramp
       updates
     - a new cold start, with no canceller load and no convergence
   * - lost reference after four tracking updates before convergence
     - tracking resumes in bypass, the rule reports convergence 40 updates
       later and the canceller starts once
   * - lost reference after convergence
     - tracking resumes converged, with the canceller
   * - reset of the controller after two restores and 100 updates
     - every status value 0
   * - ``rho`` 0xFFFFFFF0 against a saturated ``B * DIV_MARGIN`` plus an
       allowance of 15, in bypass and pre-cancelled
     - no divergence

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

The controller is built as ``tap_controller`` in ``dp_clk``. This part gives
its structure, the work that every call of the model does, and the schedule
that the model follows so that the RTL matches it sample for sample.

Blocks
~~~~~~

Every branch has its own controller in ``dp_clk``, so A has two and B has
one. A controller contains these blocks:

- the sequencer (``tap_sequencer``), which makes the model's step on every
  window at the slot that the schedule gives and drives the engine, the
  restore domain, the canceller and the estimator's snapshots
- the sum banks (``tap_sums``), which take the raw sums of every tracking
  window from the estimator and hold the operands that the engine reads
- the supervisor rules (``tap_supervisor``)
- one solve engine with one 36x36 product lane (four ``MULT18X18D``) and a
  radix-2 divider, which runs the LDL^H factorizations and solves, the
  products with ``R'`` and ``G``, the energies and the ratios
- the response memory, which holds the eight columns of ``G``
- the tap-gradient history

The solve engine (``tap_engine``) is described below under Solve engine.

The supervisor rules compare ``rho`` with thresholds that the sequencer
recomputes whenever ``B`` or a margin changes. They need one product per
window, ``Pd`` times ``DIGITAL_MARGIN``, and decide within 8 cycles of the
estimator's ``det_valid``. These cycles count as detection time in the
restore budget, and ``kDetectSlots`` stays as it is.

Sequencer
~~~~~~~~~

``tap_sequencer`` holds the state of the model's ``TapController`` with every
fix on: the phase, the codes, issued, last good, base, target and anchor codes,
the clean-window bound, the measurement's code, side, ``delta``, retakes,
noise sum, residual sums and plus weights, the dither code and half, the half
count, the quiet and held updates, the baseline and both spectrum references,
and the settings in force. It works on every window in three parts.

#. Intake. At ``det_valid`` the window's first slot, its length, ``rho`` and
   flags enter a queue of 128 pending windows. In tracking a look-ahead copy
   of the half count decides at once whether the window's sums go into the
   banks and whether it closes the first half or the pair, and ``tap_sums``
   then reads the window from the estimator.
#. Engine work. The first-half close queues ``TAP_SETUP`` and the pair close
   its pair job once their bank is written. The pair job runs
   ``PAIR_MEASURE``, applies the spectrum rules, and then runs ``HELD_CROSS``
   for a capture, ``PROJECT`` and ``STEP``, the gain shift and up to 16
   ``CHANGE_LIMIT`` evaluations with their halvings. The end of the
   measurement queues ``SET_COLUMN`` of code 7 and ``MEASURE_SOLVE``, and the
   steps queue ``RESPONSE_CLEAR``, ``SET_COLUMN`` of codes 0 to 6 and
   ``FOLLOW``. The jobs run in the order in which they are queued.
#. Step. The step on the oldest pending window starts at
   ``max(window end + kSolveSlots, last act slot)``, after every detect
   decision of that slot or earlier. The sequencer keeps the model's virtual
   engine-free count with the model's constants and finds the act slot as
   ``TapController::on_window`` does. A step with engine work waits for the
   work and then for the act slot, and applies its state and actions there.

Vectors that the steps and the engine driver touch one value at a time are
kept in distributed RAM, each written through one port: the plus side and the
residual sums of the measurement, a copy of the snapshot's weights, the
engine's steps, the raw steps of the pair closes, the follow offsets and the
anchor codes. The raw steps have two banks, so that a step can clamp one pair
while the engine fills the other with the next. The anchor is set from the
codes one code a cycle, and the follow passes write it only when no step has
set it since. The pair job of a capture runs ``STEP`` before its step copies
the codes into the anchor, so it writes a zero offset for every code, which
is the offset that the copy gives. The codes, the issued, last good, base and target codes and the
canceller loads stay in flip-flops, because the steps copy, compare or send
them whole. The eight codes of a move or a clamp go through one write port.

The measurement's pre-canceller is the canceller load in force. While the
pre-canceller is in use, only the measurement's own steps load the canceller,
so the sequencer keeps no second copy and forms each refinement from the load
registers. The snapshot's results and weights are read from the estimator's
ports, which hold them from ``snap_done`` until the next ``snap_done``. The
weights are copied into distributed RAM from the cycle after ``snap_done``,
and the copy is done in 16 cycles, before a step that closes the snapshot
reads it.

The long sums are cut into register stages. The spectrum rules of a pair
close take three stages. A pair that becomes the widest can never be narrower
than itself plus the margin, so the narrow rule needs only the old reference
and does not wait for the widest rule. The clamp of a code takes three
stages, and the comparison of the codes with the target and the comparisons
with the margin products are registered. The engine's work start, the snapshot's start and the two
engine-given act slots are registered, and a step reads them at least two
cycles after their inputs last changed. One comparator then picks every act
slot as the later of the result slot and the engine's. The residual channel
of the end of the measurement takes three stages, so a mailbox word goes out
four cycles after its index, within the 64 cycles that the model allows each
kernel. The window at the front of the queue takes three cycles to load, and
its due slot is registered with it.

The window end that times a step is the one that ``det_valid`` marks, 64 slots
before it. It differs from the setting's only for a window that ended before
a reset of ``dp_clk`` with the window in force then, and the act slot and the
engine schedule still use the setting's end, as the model does.

``schedule_miss`` is set, and stays set until reset, when the engine is not
done at the act slot, when a step finds a window classified otherwise than the
look-ahead did, or when more than 128 windows wait.

While ``DITHER`` is on, every half close and every entry into tracking issues
codes, so the windows that arrive before such a step are not clean, and the
look-ahead takes none of them. With ``DITHER`` at 0 a step may leave the codes
as they are. The look-ahead then predicts the entry into tracking (the first
clean window once the ramp has reached its target, and every window after the
last member of a canceller snapshot or re-measure), and it counts the windows
after a pair close as the next pair's. If the pair close moves the codes, its
step sets the count back and drops a first-half setup queued among them.

Two rules keep the engine's order the model's. A setup waits until every pair
close taken in before its first half has made its step, so that the engine
runs their follow passes with their own factor, and a pair job waits for the
setup of its own first half. ``FIRST`` has two banks, because a first half
can close before the engine has finished the setup of the last one.

A snapshot that a step asks for starts at the first slot at or after the
clean-window bound, and holds the windows that start after that slot. A step
that asks for one on codes that are already clean must send ``snap_start``
within its own slot, before the next window begins, which its sequential logic
cannot do in the two cycles of a slot. At the start of each step's slot the
sequencer therefore decides from the state, the window's flags and the
snapshot's result whether the step will ask at once (the cold start after the
load, a retaken step snapshot, a skipped member of an open snapshot, a failed
re-measure, or no snapshot wanted or open), sends ``snap_start`` then, and
lets the step take that snapshot. The re-measure's threshold ``B *
DIV_MARGIN`` is kept up to date in the background for this, and the failure
test ``rho > B * DIV_MARGIN + floor((total - rho) / 16)`` is evaluated in its
integer equivalent ``17 rho > total + 16 B * DIV_MARGIN`` (for ``total`` above
``rho``), which keeps the subtraction off the path from the estimator's ports. A detect decision
of the same slot can still stop the step, and the snapshot it leaves unused is
cancelled by the next ``snap_start``. A canceller load decided at the start of
the slot has already been sent, and the trigger's bypass command settles it
(Supervisor rules).

A restart asked by the supervisor's ``restart_snapshot`` comes at least four
slots after its detect slot, and a request made while an earlier step is still
being made comes when the sequencer gets to it. At 64-slot windows the detect
slot is the last slot before a window starts, so such a ``snap_start`` can come
after the model's first window has begun. Every ``snap_start`` therefore
carries ``snap_first``, the low 16 bits of the first slot of the snapshot's
first window. The sequencer keeps the slot of each request: the detect slot for
a restart, the act slot for a step, and the slot after the one in which
``return_valid`` came for the re-measure after a restore. The model starts the
snapshot at the later of that slot and the clean-window bound, and
``snap_first`` is the first window start after it. The estimator takes that
window as the first member also when it is in progress (estimator section,
Snapshots). ``schedule_miss`` is set if the window has ended before
``snap_start``.

The canceller takes a command of a step at slot ``s`` two slots later, after
the top level's command register and the canceller's apply one sample ahead.
A bypass applies from slot ``s + 2``, and a load from slot ``512j + 1``, where
``512j`` is the first multiple of 512 after ``s``. The bypass of a trigger is
sent in its own command slot, ``d + 6`` for a detect decision and ``a + 48``
for a held pair (Supervisor rules), after every other command of that cycle,
and ``schedule_miss`` is set if it leaves later. In B both halves of a slot
change together. A load can thus apply two slots after the step, so the
sequencer decides the loads in the same way at the start of the step's slot
(the baseline and the refinements of the measurement, and the close of a
canceller snapshot or of a re-measure that keeps the baseline after
convergence) and sends ``cfg_valid`` there.

The actions of a step go out in the model's order, and its state is the
model's once the last of them is out. In the unit testbench they came at most
37 slots after their call, for a pair close without a projection, which acts at
its result slot. The limit check takes 8 cycles, a history record
and the convergence test one 16-cycle product each, and a clamp 10 cycles. The
products of ``B`` with ``GOOD_MARGIN``, ``DIV_MARGIN`` and 1 dB use
shift-and-add multipliers. The ramp's straight line uses a shift-and-subtract
divider of at most 224 cycles, which runs whenever the codes, the target or
the limit change, so it is done before a ramp step needs it. Only the first
ramp step, which follows the end of the measurement at once, waits for it, and
the model charges that step ``kRampDivideCycles``. The sequencer uses no
``MULT18X18D``.

The issued codes go to the restore domain as one update with the limit in
force, once the step is complete, and newer codes replace an update that
waits. The step's own path sets how many cycles after the start of its act
slot the update reaches the port, so that delay differs from step to step. It
must not exceed 48 slots. The first update after a new limit carries it, and
the limit counts as acknowledged at its ``update_done`` without
``update_dropped``. A dropped one is sent again with the next update. After a
reset the first step asks for the returned codes, and after ``restore_done``
the sequencer asks again. It acknowledges both with ``loaded_valid`` in the
cycle after ``return_valid``. The status outputs reset with the controller and
read 0 while it is held in reset. The residual register takes the reset ahead
of ``residual_valid``, which is unknown at power-on until the supervisor's own
reset has acted.

The rule that starts a new cold start after 64 tracking updates held at the
reach is not built, because with the fixed baseline the held divergence after
8 updates always comes first.

Sum banks
~~~~~~~~~

``tap_sums`` reads the 51 words of a tracking window from the estimator's read
port after ``det_valid``, one a cycle, and adds them into the running sum of
the pair. The first window of a pair loads it. The first-half close writes the
sum into ``FIRST`` and the pair close into a new ``PAIR``. After every
``snap_done`` it copies the estimator's snapshot bank into a new
``SNAPSHOT``. ``REFERENCE`` is a pointer to the bank that the model's
``reference_sums_`` equals, the pair of a widest-spectrum pair or the snapshot
at the end of the measurement, so neither takes a copy. ``PAIR``,
``REFERENCE`` and ``SNAPSHOT`` share four physical banks, and a new ``PAIR``
or ``SNAPSHOT`` goes into one that the others do not use.

.. list-table::
   :header-rows: 1

   * - Bank
     - Contents
     - Written
   * - 0 ``HALF``
     - reads as zero, because no kernel reads it
     - never
   * - 1 ``FIRST``
     - ``first_sums_``, of the oldest setup not yet done
     - at the first-half close, into the other of its two banks
   * - 2 ``PAIR``
     - the pair's sums
     - at the pair close
   * - 3 ``REFERENCE``
     - ``reference_sums_``
     - pointer only
   * - 4 ``SNAPSHOT``
     - the last snapshot's sums
     - after every ``snap_done``

Words are kept with 50 bits, because a pair of 4096 samples needs 49. The
running sum takes two EBRs and the six banks of 64 words (two for ``FIRST``,
four shared by the others) another two. The
engine's reads return two cycles after ``sums_rd_en``, sign-extended to 64
bits. A window's stream ends 59 cycles after its ``det_valid`` (187 cycles
after its last slot, within ``kSumsReadyCycles``), and the snapshot copy 59
cycles after ``snap_done``.

Controller ports
~~~~~~~~~~~~~~~~

``tap_controller`` takes the parameters ``VARIANT`` (0 for A, 1 for B) and
``BRANCH``. All ports are in ``dp_clk``.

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
   * - ``slot``, ``slot_strobe``
     - in
     - 32, 1
     - the branch's slot count, with one strobe per slot
   * - ``det_valid`` and ``det_*``
     - in
     - as the estimator's
     - window results at the detect slot
   * - ``det_window_start``
     - in
     - 32
     - first slot of the window of ``det_valid``
   * - ``sol_valid``
     - in
     - 1
     - solve slot of a window, not used
   * - ``est_rd_addr``, ``est_rd_data``
     - out, in
     - 7, 48
     - the estimator's raw sum words, two cycles after the address
   * - ``snap_start``
     - out
     - 1
     - start an estimator snapshot
   * - ``snap_first``
     - out
     - 16
     - with ``snap_start``, the low 16 bits of the first slot of the
       snapshot's first window (Sequencer)
   * - ``snap_done`` and ``snap_*``
     - in
     - as the estimator's
     - results of the snapshot
   * - ``est_window_log2``
     - out
     - 4
     - ``DET_WINDOW`` in force
   * - ``canceller_active``
     - in
     - 1
     - the canceller is out of bypass
   * - ``cfg_valid``, ``cfg_active``, ``cfg_adapt``
     - out
     - 1
     - one cycle: bypass (``cfg_active`` 0), or load with adaptation on or off
   * - ``cfg_load_i``, ``cfg_load_q``
     - out
     - 8 x 24
     - coefficients of a load
   * - ``update_*``, ``good_*``, ``return_*``, ``loaded_*``, ``restore_*``
     - as ``restore_domain``
     - as ``restore_domain``
     - the ``dp_*`` ports of this branch's restore domain
   * - ``host_valid`` and ``host_*``
     - in
     - as the registers
     - the host's settings request, as the model's ``write_settings``
   * - ``phase``
     - out
     - 3
     - the model's ``Phase`` in its enum order
   * - ``converged``
     - out
     - 1
     - the analog stage has converged
   * - ``residual``, ``baseline``
     - out
     - 32
     - ``rho`` of the last judged window and ``B``
   * - ``restore_count``, ``update_count``
     - out
     - 16
     - restores and tap updates, modulo 2^16
   * - ``schedule_miss``
     - out
     - 1
     - sticky, a step could not act as the model's schedule gives

Solve engine
~~~~~~~~~~~~

``tap_engine`` runs one kernel at a time for the sequencer. You write a
kernel's arguments into the mailbox, pulse ``start`` with the kernel number,
and read the results from the mailbox once ``done`` is high. Between kernels
the engine keeps the response columns, the factor of the current tap solve,
its load and shift, and the held cross-correlation in its own memory. Every
kernel takes a fixed number of cycles whatever the data and computes the
model's results bit for bit (see Verification for what was checked).

Datapath
^^^^^^^^

The data memory holds 512 words of 64 bits in four block RAMs, with two read
ports for the lane's operands and one write port. Words 0 to 63 are the
mailbox, which the sequencer reads and writes through the engine's ports while
``busy`` is low.

The product lane multiplies two 36-bit operands in four ``MULT18X18D`` (signed
high halves, unsigned low halves) with the blocks' input and output registers
in use, and adds the partial products in two further stages. An operand is
one limb of a 64-bit word: its low 36 bits as a signed value, its low 35 bits
unsigned, or its bits 63 to 35 as a signed value. A product of two 64-bit
words therefore takes four passes, placed at 0, 35 and 70 bits. Instead of a
product, a pass can add a whole word of the data memory, a sum bank or the
quotient memory, which is how the engine copies, adds and normalizes words.

The passes of one term add into the 128-bit product sum ``P``. A finished term
is either ``P`` itself or ``sat64(rnd(P, 30))``, the model's ``rnd128`` with a
shift of 30, and it is added to or subtracted from the 128-bit term sum ``S``.
Both sums are added in two 64-bit halves a cycle apart. ``S`` starts at the
rounding constant of the shift that will finalize it, so the shifter needs no
adder of its own.

The finalize stages shift ``S`` right (rounded or floored) or left, by an
immediate or by one of the two shift registers, wrap it to 64 bits where the
model's arithmetic wraps, saturate it to 36, 48, 62 or 64 bits and apply one
post-op. The result goes to the data memory, to the index register that
selects a response column, or to the divider. The normalize shift
``bit_length(max(x, 1)) - 30`` goes to the shift registers only: the
normalization shift of a bank and the setup shift of the current tap solve.

The divider is radix 2 with one quotient bit a cycle. It divides an 80-bit head
``NH`` followed by the top ``Q`` bits of a 64-bit word ``NL`` by an 80-bit
divisor, and gives ``2^Q - 1`` when ``NH`` is not below the divisor, which is
the model's saturation of every ratio to 32 bits. A reciprocal ``2^(Q-1) / D``
takes one start. Quotients go to a 32-word quotient memory that the lane reads
as an operand. The sign of the held cross-correlation is taken off before its
division and put back after it, so the quotient rounds toward zero as the
model's does.

.. list-table:: Pipeline timing, cycles after an op issues
   :header-rows: 1

   * - Event
     - Cycle
   * - data memory, quotient memory and sum bank read
     - 0 (the sum bank answers at 2)
   * - product into ``P``, low and high half
     - 7, 8
   * - term into ``S``, low and high half
     - 10, 11
   * - result readable by an op that issues
     - 19 or later
   * - shift register read by a rounding constant, after a normalize shift
     - 10 or later
   * - shift register read by the shifter, after a normalize shift
     - 8 or later
   * - quotient of a division that the op starts readable
     - ``20 + Q`` or later
   * - next division may start
     - ``Q + 1`` or later

Instruction words
^^^^^^^^^^^^^^^^^

The program ROM holds 51-bit words. An issue word carries one pass and, on
the last pass of a job, the finalize step. A wait word holds the issue for up
to 8,191 cycles. A control word calls or returns from a shared segment, sets
the sum bank or ends the kernel. A call or a return costs two cycles, because
the word fetched behind it is dropped.

.. list-table:: Issue word
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 2
     - wait, issue or control
   * - ``a_addr``, ``a_limb``
     - 9, 2
     - operand A: data word and limb (low 36 signed, low 35 unsigned, high, or 1)
   * - ``b_src``, ``b_addr``, ``b_limb``
     - 2, 9, 2
     - operand B from the data memory, the sum bank, the quotient memory or a
       9-bit immediate, its limb, or the whole word in place of a product
   * - ``product``, ``pshift``, ``psub``
     - 1, 2, 1
     - a pass, its placement (0, 1, 35 or 70 bits) and its sign
   * - ``p_first``, ``p_last``, ``round30``
     - 1, 1, 1
     - first and last pass of a term, and the term's rounding
   * - ``s_init``, ``s_sub``
     - 1, 1
     - the term starts ``S``, or is subtracted from it
   * - ``fin``, ``fkind``, ``dest``
     - 1, 6, 9
     - finalize with one of 64 kinds into a data word or a quotient

The finalize kinds (31 bits each) are a table in the program. A kind gives the
shift (7 bits, signed) and its source, the rounding, the wrap, the saturation
width, the post-op, the shift registers to write, the divider action (latch
the divisor, latch ``NH``, start, or start a reciprocal), the quotient bits,
the memory write and the column indexing. The post-ops are ``max(v, 1)``, a
running maximum (set, update, read), the normalize shift of ``v`` or of the
maximum, ``clamp(-v, +/-65535)``, ``v > 0``, ``v < 0``, ``v >= 0``, the sign,
bit 0, and loading the index register.

The program is generated by ``tools/tap_engine_program.py``. It describes each
kernel as jobs that follow the model's loops, one job for each value that the
model rounds or saturates, list-schedules each segment's jobs onto the
pipeline with the timing above, and joins the segments into kernels with the
waits that their data needs. ``TAP_SETUP`` and ``MEASURE_SOLVE`` share the
normal matrix and the factor, and ``STEP``, ``FOLLOW`` and ``MEASURE_SOLVE``
share the substitution. The script also contains an instruction-level
simulator in Python integers. ``make tap-engine-program`` fails when the
committed ROM or the cycle counts in ``tap_pkg`` differ from the script, and
``make tap-engine-program-update`` writes both.

Some of the model's steps are arranged differently in the program without a
change of result.

- ``change_within`` multiplies the saturated channel change by the reciprocal
  in 64 bits, so the product wraps. The engine wraps it in the same place, and
  the change then fits one limb, which halves the lane's passes.
- A row of the forward or back substitution with four or more terms sums all
  but its last term ahead, in two words, so that only the last term waits for
  the previous row.
- ``TAP_SETUP`` and ``MEASURE_SOLVE`` form the load times the reciprocal once,
  so a stiffness term takes three passes.
- The first forward and the last back value of a substitution are the
  saturated inputs themselves and are not copied.
- The held cross-correlation divides with 37 quotient bits, because
  ``-2^35 / 2^29`` needs them.

Kernels
^^^^^^^

.. list-table:: Kernel cycles, from ``start`` to ``done``
   :header-rows: 1

   * - Kernel
     - Cycles
     - The model's count for the same work
   * - ``RESPONSE_CLEAR``
     - 156
     - clears the 128 column words, ``delta`` and the noise
   * - ``SET_COLUMN``
     - 77
     - one column, ``delta``, ``2 delta`` and the reciprocal ``2^29 / delta``
   * - ``MEASURE_SOLVE``
     - 4,327
     - ``R' W`` and the projection (384), the tap-solve setup (3,689) and a step (304) in the one-lane count, 4,377
   * - ``PAIR_MEASURE``
     - 189
     - 135
   * - ``TAP_SETUP``
     - 3,548
     - 3,689
   * - ``PROJECT``
     - 270
     - 128, and 32 for the held cross-correlation
   * - ``STEP``
     - 476
     - 304
   * - ``FOLLOW``
     - 1,900
     - four steps, 1,216
   * - ``CHANGE_LIMIT``
     - 544
     - 736
   * - ``HELD_CROSS``
     - 703
     - 1,056 (the capture of ``h``)

The engine equals the model for mailbox words that hold their values
sign-extended to 64 bits, sum words below ``2^62`` in magnitude, a
``received_power`` below ``2^59`` (the model forms ``16 rx`` in 64 bits), a
``reference_power`` that is not negative, and offsets, follow values, steps
and ``delta`` that fit in 36 bits. ``FOLLOW`` uses mailbox words 16 to 23 as
its working vector, so they do not keep their inputs.

Resources and timing
^^^^^^^^^^^^^^^^^^^^

The engine alone was placed and routed out of context with ``dp_clk`` at
163.84 MHz (``make tap-engine-ooc``). The run record gives the figures of every
seed and the changes that led to them.

.. list-table:: Engine alone, after placement
   :header-rows: 1

   * - Resource
     - Count
   * - LUT sites (``TRELLIS_COMB``, logic, carry and distributed RAM)
     - 6,458
   * - flip-flops
     - 4,561
   * - block RAMs (``DP16KD``): the program 18, the data memory 4
     - 22
   * - ``MULT18X18D``
     - 4

None of the three seeds meets 163.84 MHz on the netlist as it stands. The default seed reaches 150.15 MHz, seed 2 152.63 MHz and seed 3 153.26 MHz, and no hold violation is reported. The worst paths are the fetch control behind the op register (the hold and end decode), the pick of the top group in the normalize shift, and the divider's add-or-subtract step over 78 bits. Each is six or seven LUT levels or a long carry, so closing the engine needs another stage in the fetch control and a divider that splits its carry. Until then the engine does not meet the specification's clock margin.

The program takes most of the block RAMs: 5,353 words of 51 bits in six banks
of 1,024. It holds every kernel straight through, apart from the shared
segments, because the lane's passes follow the model's loops one for one.

Verification
^^^^^^^^^^^^

``make tap-engine-model-check`` builds a vector writer against the model
(``tb/unit/tap_engine``). It draws 2,000 cases of the kernel sequences that the
sequencer issues, with sums from the estimator model on random leaky channels
(over 1 to 32 windows, some moved up to the top of the word or far down), sums
of independent random words of every length, and response columns of 1 to 24
bits. The instruction-level simulator must reproduce every result. ``make
tap-engine-test`` runs the first 600 cases on the Verilated RTL with random idle
cycles between kernels, checks every mailbox result and the cycle count of every
kernel against ``tap_pkg``, and fails on any difference. ``make
tap-engine-test-full`` runs all 2,000. The held cross-correlation is state, so
the RTL test checks it only through ``PROJECT`` and ``STEP`` under a narrowed
spectrum, and the simulator checks it directly.

.. list-table:: Results
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``make tap-engine-model-check``
     - 35,997 kernel runs, 91,997 results, none different
     - 129 s
   * - ``make tap-engine-test``
     - 600 cases, 28,822 checks, none failed
     - 46 s with the build
   * - ``make tap-engine-test-full``
     - 2,000 cases, 95,994 checks, none failed
     - 48 s
   * - ``make tap-engine-lint``
     - Verilator ``-Wall``, Icarus ``-g2012`` and ``read_slang`` clean
     - 3 s

Each check is shown to fail on a planted fault. ``make
tap-engine-model-check-break`` gives the held cross-correlation 36 quotient
bits in a copy of the generator (380 of 1,061 results differ), and ``make
tap-engine-test-break`` rounds the product terms at ``2^28`` instead of ``2^29``
in a copy of the RTL (1 of 9,618 checks fails in 200 cases). No inputs from a
closed-loop run of the model are used yet.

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

The counts in this part sized the engine before it was built, with the
snapshot solve still in the controller. The model now charges the kernels'
real cycle counts of the solve engine part (see Schedule).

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
51 words at one per cycle). A snapshot's sums come from the estimator with
``snap_done`` at cycle 1024 of its last window and are in 1,086 cycles after
that window's last slot. In the model runs a pair takes 6,912 slots in A and
4,864 slots in B with 256-slot windows. After an update that moves eight codes,
1,792 of these slots pass between the pair's last window and the next clean
window.

The engine runs one kernel at a time, and every kernel takes a fixed number of
cycles (``KERNEL_CYCLES_*`` in ``tap_pkg``). The model charges each kernel at
a bound that covers the engine's count with 64 cycles for the sequencer's
mailbox writes, start, done and result reads, and about 3 % to spare. A faster
engine therefore changes no result. ``make tap-controller-budget`` fails if a
bound no longer covers its kernel and the 64 cycles. The first ramp step after
the measurement also needs the sequencer's own divider, which the model charges
as ``kRampDivideCycles`` = 256 cycles (a clamp and eight divisions).

.. list-table:: Kernel bounds
   :header-rows: 1

   * - Kernel
     - Bound (cycles)
     - Model constant
   * - ``RESPONSE_CLEAR``
     - 224
     - ``kResponseClearCycles``
   * - ``SET_COLUMN``
     - 144
     - ``kSetColumnCycles``
   * - ``MEASURE_SOLVE``
     - 4,736
     - ``kMeasureSolveCycles``
   * - ``PAIR_MEASURE``
     - 256
     - ``kPairMeasureCycles``
   * - ``TAP_SETUP``
     - 3,952
     - ``kTapSetupCycles``
   * - ``PROJECT``, with or without the held cross-correlation
     - 336
     - ``kPairProjectionCycles``
   * - ``STEP``
     - 544
     - ``kStepCycles``
   * - ``FOLLOW``, four passes
     - 1,976
     - ``kFollowCycles``
   * - ``CHANGE_LIMIT``
     - 895
     - ``kChangeLimitCycles``
   * - ``HELD_CROSS``, the capture of ``h``
     - 784
     - ``kCaptureCycles``

No practical number of lanes fits a pair close into the 834 cycles between
the sums and ``kSolveSlots``, so the design moves work out of the pair close,
and the model follows this schedule.

#. The normal matrix ``M`` and its factor come from the sums of the pair's
   first half instead of the whole pair. ``TAP_SETUP`` runs during the second
   half, and the load ``L`` follows this ``M``. The projection ``b`` and
   ``rho`` still use the whole pair.
#. A pair close runs ``PAIR_MEASURE``, ``HELD_CROSS`` when it captures ``h``,
   ``PROJECT``, ``STEP`` and, once the canceller is active, ``n`` times
   ``CHANGE_LIMIT``. This work starts when the pair's sums are in and the
   engine is free.
#. The end of the measurement runs ``SET_COLUMN`` for the last code,
   ``MEASURE_SOLVE`` and the first ramp step's divisions. This work starts when
   the last snapshot's sums are in and the engine is free.
#. Work whose result only a later step needs starts when the step acts:
   ``FOLLOW`` after an update, ``SET_COLUMN`` for codes 0 to 6 and
   ``RESPONSE_CLEAR`` at a cold start.

A step acts at the latest of its result slot, ``kSolveSlots`` after its
window's last slot, and ``ceil(F / 2)``, where ``F`` is the cycle at which the
engine finishes the work of rule 2 or 3. The steps of windows that end in the
meantime are made at that slot, in order. ``on_detect`` is not delayed. The
RTL keeps the same count of the engine's free cycle and acts at exactly that
slot, and it sets ``schedule_miss`` if its engine is not done by then.

.. list-table:: Engine cycles per step
   :header-rows: 1

   * - Step
     - Work before the result
     - ``C`` (cycles)
     - Acts, in slots after the window
   * - ``on_detect``, load, restore wait, ramp, accumulating windows
     - none
     - 0
     - ``kSolveSlots``
   * - snapshot close (baseline, response step, canceller snapshot,
       re-measure)
     - none, a column write runs after the act
     - 0
     - ``kSolveSlots``
   * - first half of a pair (dither flip)
     - none, ``TAP_SETUP`` runs during the second half
     - 0
     - ``kSolveSlots``
   * - pair close before convergence
     - measure, projection, step
     - 1,136
     - ``kSolveSlots`` + 151
   * - pair close after convergence
     - as above, plus ``n`` change-limit evaluations
     - 1,136 + 895 ``n``
     - ``kSolveSlots`` + 599 for ``n`` = 1, + 447 or 448 per further
       evaluation, + 7,311 for ``n`` = 16
   * - pair close that captures ``h``
     - as above, plus ``HELD_CROSS``
     - as above + 784
     - as above + 392
   * - end of the measurement
     - last column, ``MEASURE_SOLVE``, first ramp step
     - 5,136 after the snapshot's sums
     - ``kSolveSlots`` + 2,599

The setup must be done before the pair close's own work can start. In B with
64-slot windows and the dither on, the dither flip's guard puts the end of the
second half 3,712 cycles after the end of the first, and the setup ends 240
cycles after the second half's sums are in, so the pair close acts 271 slots
late instead of 151. With ``DITHER`` at 0 no guard separates the halves, and in
B a half lasts 1,024 slots at any window. Every pair close then acts 1,103
slots late. In A a half lasts 2,048 slots and the setup fits (unit test, 151
slots at 64-slot windows with ``DITHER`` 0).

The closed loop finds the slot at which a step acts by making the step first
on a copy of the controller, because the step may change the controller only
at that slot. The power-difference gradient, kept for the comparison runs, is
charged a ``PAIR_MEASURE`` for each half and for the pair. ``make
tap-controller-schedule`` runs twelve closed-loop runs on an instrumented copy
of the model, which notes every kernel where the model's arithmetic performs
it. It fails unless every step charges exactly the kernels that it performs,
with ``TAP_SETUP`` charged at the pair's first half, and unless every log
equals the model's own.

Snapshots
^^^^^^^^^

The controller's snapshots are the estimator's (estimator section,
Snapshots). The controller asks for one at the baseline and each step of the
response measurement, at a step snapshot taken again, at convergence and after
a restore. It issues ``snap_start`` at the first slot at which the codes of
its last issue are clean, which is the slot of the asking step when they
already are. The snapshot then holds the windows that start after that slot,
so it contains the windows that the model took before the estimator's
snapshots, except a window that starts exactly at the clean slot. A cold
start's baseline and a re-measure after a restore start with the first window
after the asking step. The estimator solves the snapshot with its own 64-bit
operands and gives the result at its last window's solve slot, and the
controller acts on it in the step on that window.

A window of the snapshot that the controller skips (stale reference, not
clean, or not pre-cancelled during the response measurement) restarts it with
a new ``snap_start`` at that step's slot. A lost reference during the
re-measure restarts it at the detect slot, and the estimator takes the window
that starts after that slot although ``snap_start`` comes later. A trigger
drops the snapshot, and the windows that started before ``snap_start`` are
ignored.

Effect on the closed-loop figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes brought the model to the RTL's architecture. First, the snapshots
became the estimator's, and a snapshot close no longer waits for the
controller's engine (it acted 1,167 slots late before). Second, every engine
constant became the bound of its kernel in the table above, and the end of the
measurement waits for the snapshot's sums. A pair close before convergence now
acts 151 slots late. The run records give every figure before and after each
change, against sources ``57161804bbec7c3f``.

With the design's gradient and every fix the reported convergence moved by
-0.4 to +1.4 ms, and by at most 0.4 ms outside ``limits-burst`` A. The analog
minimum moved by -0.6 to +2.8 dB, the digital stage minimum by -0.8 to
+1.0 dB and the total minimum by -0.8 to +0.6 dB. Every run without its fix
still shows its fault. The digital stage's 20 dB share changed its verdict in
the intervals of the two causes that the run records give (an uplink burst
over a strong analog stage, and the return to full load).

.. list-table:: Selected figures, sources ``57161804bbec7c3f`` and after each change
   :header-rows: 1

   * - Run and figure
     - Before
     - Estimator snapshots
     - And kernel bounds
   * - ``cold`` A branch 0, convergence reported (ms)
     - 10.12
     - 10.12
     - 10.34
   * - ``cold`` B, convergence reported (ms)
     - 6.57
     - 6.27
     - 6.43
   * - ``limits-burst`` A, convergence reported (ms)
     - 15.07
     - 16.47
     - 16.49
   * - ``limits-burst`` A, analog minimum (dB)
     - 29.28
     - 31.97
     - 32.05
   * - ``power`` A branch 0, digital stage minimum (dB)
     - 20.12
     - 19.62, missed
     - 19.44, missed
   * - ``power`` A branch 1, digital stage minimum (dB)
     - 19.78, missed
     - 20.87
     - 20.75
   * - ``taperr`` A branch 1, digital stage minimum (dB)
     - 20.96
     - 19.88, missed
     - 20.94
   * - ``fault-d`` A, restored residual and its limit (dB)
     - 27.92, 28.46
     - 28.99, 29.16
     - 28.12, 29.00

The schedule was first tried in an instrumented copy of the model (sources
``d284f6037ae7608e``) with the cycles of a one-lane engine counted from the
model's operations. Delaying the steps alone, with ``M`` from the whole pair
and the follow passes before the result, was not enough. Every update then
came 2,300 to 3,100 slots later, convergence was reported up to 2.5 ms later,
and the return to full load in ``power`` A dropped the total to 37.15 and
32.07 dB. With two lanes (eight ``MULT18X18D``) the ``coldseq`` A branch 0
missed the digital stage share at 19.77 dB. One lane keeps the four
multipliers per controller that the requirements estimate, so it is the
design.

The figures quoted in the earlier parts of this section come from sources
``d284f6037ae7608e``.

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
   * - sequencer (``tap_sequencer``), sum banks (``tap_sums``) and wrapper
       (``tap_controller``)
     - built. The sequencer and the sum banks are lint clean in Verilator,
       Icarus and Yosys in A and B, and the smoke test passes with a stand-in
       engine (``make tap-sequencer-smoke``). With the engine, the unit
       testbench passes all 30 short and 31 full-length cases and catches its
       12 planted faults. Out of context the sequencer alone takes 13,843 LUT
       sites and reaches 77.6 MHz, and the wrapper took 21,831 LUT sites and
       reached 75.3 MHz with the previous sequencer, against 6,000 LUT sites for the sequencer and
       163.84 MHz. Both are over the unit's share, so two controllers do not
       fit A (run record)
   * - solve engine (``tap_engine``) with the response memory in its data
       memory
     - built, bit-exact to the model's kernels on 2,000 random kernel
       sequences with every kernel's cycle count checked
       (``make tap-engine-test-full``). Out of context it reaches 150.15 to
       153.26 MHz against 163.84 MHz and takes 6,458 LUT sites, 22 EBRs and
       four ``MULT18X18D`` (run record)
   * - supervisor rules (``tap_supervisor``)
     - built, equal to the model's ``on_detect`` on 30,200 windows per
       variant, 191.9 and 188.4 MHz out of context
   * - the schedule, the snapshots from the estimator and the kernel bounds
     - in the model and in the RTL, checked by the unit testbench and by
       ``make tap-controller-budget``
