Supervisor and restore
======================

Two parts keep the analog taps safe. The supervisor rules run in ``dp_clk`` on
every estimator window, and they bypass the digital canceller and request a
restore. The restore domain runs on ``osc_clk`` from the internal oscillator and
holds the DAC masters, the last good codes, the settings in force and the
restore sequencer. Its reset follows power-on only, so a restore still runs when
the radio reference, a link clock or every PLL stops.

Supervisor rules
----------------

Each rule is evaluated ``kDetectSlots`` = 64 slots after a window's last slot,
on that window alone. The first rule that fires requests a restore, sets a
status bit, asserts ``host_irq_n`` and bypasses the digital canceller. The
controller's state changes in the detect slot ``d``, and the tap sequencer
sends the bypass command in slot ``d + kTriggerCommandSlots`` (6). The canceller
takes it as a step's bypass, so the cleaned output equals the received sample
from the first sample of slot ``d + 8`` on, in A and in B. The rule for a
branch held at the reach is judged in the pair close that acts at slot ``a``,
and its command goes out in slot ``a + kHeldCommandSlots`` (48), so that
bypass applies from slot ``a + 50``.

.. list-table:: Bypass at a trigger
   :header-rows: 1

   * - Rule judged in
     - Command slot
     - First bypassed sample
   * - detect slot ``d``
     - ``d + 6``
     - first sample of slot ``d + 8``
   * - pair close acting at ``a`` (held rule)
     - ``a + 48``
     - first sample of slot ``a + 50``

The two offsets cover the decision's own cycles. The supervisor decides 8
cycles after ``det_valid``, and a held pair is judged after its record and
clamps, whose actions came at most 37 slots after the act slot in the tap
controller's unit testbench. A fixed slot keeps the bypass independent of
the step that the sequencer is making when the rule fires. A step that acts in
the detect slot and loads the canceller has sent its load at the start of
that slot, before the decision. The trigger stops the step but not the load.
The bypass command drops the load if its multiframe boundary has not yet come,
and otherwise the load applies and the output is bypassed from slot ``d + 8``.
For a detect slot ``d = 512j - 1`` the cleaned output therefore carries the
loaded canceller in slots ``d + 2`` to ``d + 7``. The model (``Loop``) and the
top-level lockstep model send the same load and bypass at the same slots.

.. list-table::
   :header-rows: 1

   * - Rule
     - Fires when
   * - lost reference
     - one reference group has delivered four stale words in a row (the count
       that drops a link), or ``Px < REF_FLOOR * (samples / 2) * 4096``, or
       the reference's ``r0`` is zero
   * - lost reference (clock)
     - the restore domain sees no ``dp_clk`` for 64 oscillator cycles (loss of
       the radio reference or of PLL URC)
   * - divergence
     - ``rho > B * DIV_MARGIN + 128 * (total - rho) / (samples / 2)``
   * - digital divergence
     - the canceller is active and ``Po * 4096 > Pd * DIG_MARGIN``
   * - held at the reach
     - eight tracking updates are clamped at the reach with no good entry
       since the last one (tap controller section), raised as a divergence
   * - stalled history
     - 255 entries in a row are not good

``B`` is the controller's baseline and ``samples`` the window's length in
samples. The second term of the divergence rule is an allowance for
uncorrelated power, which leaks into ``rho`` through the eight lags. It is
sixteen times that leak, so a strong uplink burst (a nearby handset 20 dB
above normal traffic) raises the threshold instead of firing the rule. During
the pre-cancelled response measurement the rule uses ``DIV_MARGIN`` minus 1.0,
because a pre-cancelled window shows only the change from the baseline.
Every other window uses ``DIV_MARGIN`` as the host set it.

A shorter run of stale reference words (a CRC error on the reference link) is
no lost reference. A window that holds one is neither judged by the other rules
nor used for an update, so the branch loses one window and keeps its taps and
its canceller.

A change of the transmit load moves ``rho`` with the taps unchanged, because
``rho`` weights the residual channel by the reference spectrum. The controller
keeps ``B`` consistent with the load (tap controller section). A pair that shows
a spectrum change raises ``B`` to its own ``rho`` if that is higher, ``B`` is not
lowered while the band is narrower than the widest seen since the cold start,
and the taps are not re-optimized for the narrow band. When the full band
returns, ``rho`` therefore comes back to about ``B`` instead of jumping above it.
In the model the load steps from 100 % to 50 %, back to 100 % and to 60 % fire no
rule in A or B (power run). Note that while the band is narrowed ``rho`` is
usually below ``B``, so a divergence must rise further before the rule fires.

Do not let a window's own ``spectrum`` widen the margin. A single window's value
is too noisy. At 64-slot windows about three full-load windows in four lie more
than half away from the pair median (run ``spectrum``), so such a rule would
replace the host's margin by 12 dB in most windows. The power, coldseq and fault
runs raise no false divergence without it.

The held rule catches a slow divergence that the reach keeps under
``DIV_MARGIN``. Each step of such a walk can lie within ``GOOD_MARGIN`` of the
previous one, so only a fixed ``B`` shows the sum. With a walk of 0.5 dB per
update and a 1 dB good margin, the rule fired 1.34 ms after the walk began in B.
In A the divergence rule fired first, 1.93 ms after the walk began, on a single
window taken while the reach held the walk 7.9 to 8.2 dB above ``B``. Both
restores took 9.8 µs (fault run d). The rule is evaluated by the controller on
its update, not on a detection window, and it needs no new margin. It fired in
none of the cold, coldseq, power, long, limits and crcerr runs.

Note that the re-measure after such an alarm can raise ``B``. The last good
codes drift with the leakage while a walk holds the taps, and the first steps of
a walk can be good, so the new ``B`` can lie above the old one, and entries up
to one good margin worse than the restored codes are then good again. In fault
run d this let A keep one more step of the walk, and its restored residual
misses the run's bound. Raising ``B`` only to ``rho / GOOD_MARGIN`` still
missed it, because the drift and the first step alone exceed the bound, so the
rule above stands (run record).

The divergence rule judges only the part of the received stream that
correlates with the reference. Judged by the received power over the
reference power, uplink bursts fired false divergences (fault run a) although
the taps were unchanged.

.. list-table::
   :header-rows: 1

   * - Register
     - Format
     - Legal range
     - Reset
   * - ``DIV_MARGIN``
     - Q4.12 power ratio
     - 8173 to 65535 (3 dB to 12 dB)
     - 32535 (9 dB)
   * - ``DIG_MARGIN``
     - Q4.12 power ratio
     - 4096 to 65535 (0 dB to 12 dB)
     - 8173 (3 dB)
   * - ``REF_FLOOR``
     - mean ``|x|^2`` in units of 4096
     - 1 to 65535
     - 64 (reference at -36 dBFS)

Restore
-------

On a request the restore sequencer lets the DAC update in flight finish, then
moves every code toward the last good codes by at most the step limit in force
per update, writing only the codes that change and loading all of them with one
LDAC, until all codes equal the last good codes. After the last LDAC it waits
for the DAC to settle and signals restore done to ``dp_clk``, and the
controller asks for the codes it wrote, as the DAC masters section describes.
The controller then re-measures at the restored codes.

If the re-measured ``rho`` is within ``B * DIV_MARGIN`` plus the allowance, it
becomes the new baseline and the canceller starts from the same snapshot. If it
is higher, the leakage itself has changed, and the controller runs a new cold
start from the restored codes without the host. Without this step a real change
of leakage left the branch restoring again and again at codes whose residual
could never come back under the old baseline (fault run b).

The re-measure decides only once the cold start has reached tracking. After a
restore during the response measurement or the ramp, the controller runs a new
cold start from the restored codes whatever the re-measure shows, because the
response is not fully measured or its least-squares codes were never reached.
After a restore in tracking before convergence, a re-measure that keeps the
baseline resumes tracking with the canceller in bypass, and the convergence
rule of the tap controller section then starts the canceller as after the
ramp. Convergence is reported only by that rule, so a restore never skips it.

Every DAC master clamps each write against the code it last wrote to that
channel, by the step limit in force. That register and the last written codes
reset at power-on only, so no crossing, reset or restore can make a larger
step.

Restore timeline
----------------

A restore must be done, DAC settled, within 100 µs of the event. The update
count ``N`` that the controller may stray from the last good codes is

.. code-block:: text

   N = floor((100 us - t_detect - t_update - t_settle) / t_update) - 1

with every time at the oscillator's slowest frequency. The final ``- 1`` keeps
one update in hand for the dither and for the rounding of the last step. The
figures below are assumed where marked.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``osc_clk``
     - OSCG at 310 MHz nominal divided by 11, 28.18 MHz (assumed), tolerance +/-15 % (assumed):
       23.95 MHz slowest, 32.41 MHz fastest
   * - DAC frame
     - 24 bits at ``osc_clk / 2`` plus 2 SCLK periods with ``SYNC_N`` high, 52 oscillator cycles (assumed)
   * - LDAC
     - 4 oscillator cycles after the last frame (assumed)
   * - ``t_update`` (8 codes)
     - 420 cycles, 17.53 µs at the slowest oscillator
   * - ``t_settle``
     - 2 µs for a full-scale step to 1 LSB (assumed), first order, time constant 180 ns
   * - ``t_detect``
     - ``2 W`` (an event just after a window starts shows fully in the next) plus
       64 slots plus 3 oscillator cycles of synchronizer

.. list-table::
   :header-rows: 1

   * - ``DET_WINDOW``
     - Window
     - ``t_detect``
     - ``N``
     - Planned restore (frame in flight, ``N`` updates, settling)
   * - 6
     - 1.04 µs
     - 3.25 µs
     - 3
     - 75.4 µs
   * - 7
     - 2.08 µs
     - 5.33 µs
     - 3
     - 77.5 µs
   * - 8
     - 4.17 µs
     - 9.50 µs
     - 3
     - 81.6 µs
   * - 9
     - 8.33 µs
     - 17.83 µs
     - 2
     - 72.4 µs
   * - 10
     - 16.67 µs
     - 34.50 µs
     - 1
     - 71.6 µs
   * - 11
     - 33.33 µs
     - 67.83 µs
     - -1
     - not legal

The controller reads ``N`` from this table by ``DET_WINDOW``. The
``osc_clk`` domain is timed at its fastest frequency, 32.41 MHz.

In the model, restores from the largest distance (3 x 128 codes with a dither of
24) at the slowest oscillator, swept over every window of a dither pair from the
first update held at the reach, settled within 72.3 µs of the event in A and B
(run ``restore``). The worst was a request that met the eight-frame update that
brought the codes to the reach.

Settings in force
-----------------

``ctrl_clk`` and ``dp_clk`` both reset when PLL URC loses lock. The step limit
and the other host safety settings must stay in force through that, so the
restore domain keeps its own copy of ``STEP_LIMIT``, ``DET_WINDOW``,
``GOOD_MARGIN``, ``DIV_MARGIN``, ``DIG_MARGIN``, ``REF_FLOOR`` and ``DITHER``,
reset at power-on only. The rule has three parts:

* A host write crosses from ``ctrl_clk`` to ``osc_clk`` by a request and
  acknowledge handshake whose data is held until acknowledged. The step limit
  instead goes through the controller, which forwards it when it takes effect,
  and uses it only after the restore domain acknowledges it.
* The DAC masters and the restore sequencer use only the ``osc_clk`` copy.
* After a reset of ``ctrl_clk`` the register bus reads the settings back from
  the ``osc_clk`` copy, and after a reset of ``dp_clk`` the controller loads
  them, together with the DAC master's actual codes, before it issues a code.
  Reads return the copy in force, never a reset value.

Without the copy the restore after a loss of lock used the register's reset
value of 256 while the host had set 128, so it stepped twice the host's limit
(fault run c).

Codes after a reset
-------------------

After a reset of ``dp_clk`` the controller does not know the codes in the
DAC. It stays in the load phase until the restore domain returns the DAC
master's last written codes through the ``osc_clk`` to ``dp_clk`` handshake,
and it takes them as its own codes, its baseline codes and its last good codes
before it issues any code. The same return follows every restore. Assuming the
idle codes instead, the response measurement stepped from the wrong base, the
master's clamp turned some steps the other way, and the least-squares codes
were wrong (fault run e).

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Content
     - Method
   * - ``dp_clk``
     - ``osc_clk``
     - issued codes, last good codes, step limit in force, restore request
     - request and acknowledge handshake, data held until acknowledged
   * - ``osc_clk``
     - ``dp_clk``
     - DAC master's codes and settings in force, restore done
     - request and acknowledge handshake
   * - ``ctrl_clk``
     - ``osc_clk``
     - host safety settings
     - request and acknowledge handshake
   * - ``osc_clk``
     - ``ctrl_clk``
     - settings in force for reads
     - request and acknowledge handshake after every ``ctrl_clk`` reset and on each read
   * - ``osc_clk``
     - ``dp_clk``, ``ctrl_clk``
     - restore and status bits
     - two-flop synchronizers

Each handshake is reset as a whole when either side's domain is reset, and
the side that is not in reset sees its port idle.
