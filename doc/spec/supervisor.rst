Link and clock supervisor
=========================

The link and clock supervisor decides when a branch is restored to its last
good tap codes and tells the host. Its rules on the samples run in ``dp_clk``,
next to the estimator. Its clock rule, the restore sequencer, the DAC masters,
the last good codes and a copy of the host's safety settings form the restore
domain on ``osc_clk``. That domain is reset only at power-on, never by
``rst_n`` or by a PLL's lock, so it keeps working when the radio reference, a
link clock or every PLL stops, and a restore needs neither the host nor any
other clock.

Restore domain
--------------

``osc_clk`` comes from the on-chip oscillator. The Clock and reset plan gives
its nominal frequency and its assumed tolerance. Timing closure uses the
fastest frequency, and every time budget of the restore uses the slowest
(23.95 MHz).

.. list-table::
   :header-rows: 1

   * - Contents
     - Per
     - Value at power-on
   * - Last good codes (8 codes of 16 bits)
     - DAC
     - idle code 0x8000 on every channel (assumed)
   * - Codes last written to the DAC
     - DAC
     - 0x8000, kept by the DAC master
   * - Safety settings (step limit in force, margins, detection window,
       reference floor, dither)
     - branch
     - the reset values of the Analog tap controller and Supervisor and
       restore sections
   * - Interrupt enables of the supervisor events (``IRQ_ENABLE`` bits 8 to
       11)
     - image
     - 0
   * - Sticky events (lost reference, divergence, restore, clamp)
     - branch
     - 0
   * - Restore sequencer
     - DAC
     - idle

In A, branch ``b`` owns DAC ``b``. In B the branch owns DAC 0, and DAC 1 stays
at its idle codes for as long as the image runs.

Lost reference and divergence
-----------------------------

The Supervisor and restore section gives the rules. Those that look at the
samples (a stale reference sample, reference power below ``REF_FLOOR``,
divergence of the analog residual or of the digital output, a stalled
history) run in ``dp_clk`` on every estimator window, and they bypass the
digital canceller and request a restore through the handshake to
``osc_clk``. The one rule that needs no ``dp_clk`` runs here: the restore
domain requests a restore of every branch when it sees no edge of the
``dp_clk`` monitor for 64 ``osc_clk`` cycles.

The ``dp_clk`` monitor is bit 4 of a counter clocked by ``dp_clk`` that no
reset clears, so it toggles every 130 ns while the clock runs and its edges
reach ``osc_clk`` through a two-stage synchronizer at least three ``osc_clk``
cycles apart. Sixty-four ``osc_clk`` cycles last at least 1.97 µs, more than
fifteen monitor half-periods, so a running clock never trips the rule. At the
slowest oscillator a stopped clock is seen within 67 cycles (2.80 µs).

The rule fires once, when a monitor that has shown edges stops. The time
before ``dp_clk`` first runs after power-on therefore starts no restore and
sets no event, because the DACs still hold their idle codes and no reference
was lost.

``dp_clk`` stops whenever PLL URC loses lock or ``rst_n`` is low, because the
edge clock sequencer then stops ``tx_eclk`` and holds its divider in reset, as
the Clocking and top-level RTL section describes. A reset of the dp domain
alone leaves the clock running and starts no restore. The DAC then keeps its
codes, and the tap controller reloads them as the Supervisor and restore
section states. The time that the PLL takes to drop its lock after its input
stops is not given in the data available here, so the rule bounds the
detection only from the moment that the lock falls. If the PLL kept running
unlocked, the elastic buffers would still mark the reference words stale once
the arrival margin is used up, and the window rules would fire.

The restore domain also watches ``rx0_sclk``, ``rx1_sclk``, ``sdram_clk`` and
``ctrl_clk`` in the same way (bit 2 of the counter for ``ctrl_clk``), but only
for status. A stopped link clock reaches the rules through the link shell,
which drops the link and marks its words stale.

In A, link 0 feeds branch 0 and link 1 feeds branch 1. In B both links feed
the branch. A request from ``dp_clk`` names its branch, and a second request
during a restore of that branch adds nothing but its sticky status bit.

Restore
-------

On a request for a branch, the following happens without the host:

1. The branch bypasses digital cancellation through the rule that fired in
   ``dp_clk``, from the slot that the Supervisor rules section gives. A
   stopped ``dp_clk`` stops the output as well, so the clock rule needs no
   bypass of its own.
2. The last good codes of the DAC are frozen. A good entry that arrives
   during the restore is dropped.
3. The DAC master stops taking tap codes from the controller and finishes the
   update in progress, including its LDAC pulse.
4. The restore sequencer ramps the DAC to the last good codes. Every update
   moves each code towards its last good value by at most the step limit in
   force, and all codes change together on LDAC. The limit in force does not
   change while the restore runs.
5. After the last LDAC the sequencer waits for the DAC to settle, raises the
   restore event and holds the DAC at the last good codes.
6. Once ``dp_clk`` runs, the DAC master returns the codes to the tap
   controller, and it takes tap codes again only after the controller has
   loaded them.

The controller resumes as described in the Analog tap controller section. It
does not issue a code before step 6, so it never works from codes that the
DAC does not hold.

A restore must end within 100 µs of the event. The Supervisor and restore
section adds up the restore timeline and derives the restore reach ``N`` from
it. Its update time and its update in flight are those of the DAC masters
section, and the sequencer adds no time of its own beyond the 3 ``osc_clk``
cycles of the request synchronizer counted there.

Safety settings
---------------

The restore domain holds its own copy of the host's safety settings
(``STEP_LIMIT`` in force, ``DET_WINDOW``, ``GOOD_MARGIN``, ``DIV_MARGIN``,
``DIG_MARGIN``, ``REF_FLOOR``, ``DITHER``) and of the enables of the supervisor
interrupts. The copy is needed because a loss of lock of PLL URC resets
``ctrl_clk`` and its register file. With only the register file, a restore
after such a loss would use the reset value of ``STEP_LIMIT`` (256) instead of
the host's value (for example 128) and step twice the host's limit. The
Supervisor and restore section states the rule for the copy. The paths below
follow from it.

.. list-table::
   :header-rows: 1

   * - Setting
     - Used in
     - Path of a host write
   * - ``STEP_LIMIT``
     - ``dp_clk`` (tap controller) and ``osc_clk`` (DAC master clamp,
       restore ramp)
     - ``ctrl_clk`` to ``dp_clk`` as the requested limit, then from the tap
       controller to ``osc_clk`` when it takes effect
   * - the other settings
     - ``dp_clk`` (rules, tap controller)
     - ``ctrl_clk`` to ``dp_clk`` and ``ctrl_clk`` to ``osc_clk``
   * - ``IRQ_ENABLE`` bits 8 to 11
     - ``osc_clk`` (``host_irq_n``)
     - ``ctrl_clk`` to ``osc_clk``

The rules below complete the one of the Supervisor and restore section.

* A value leaves ``ctrl_clk`` only on a host write of that register. A reset
  of the ctrl domain sends nothing.
* The limit in force travels on the tap code handshake, in order with the
  updates. The master therefore changes its clamp between the same two
  updates as the controller, and never cuts a step that the controller has
  measured or recorded.
* The register file keeps the requested settings of each branch and sends
  them to its tap controller after every setting write and whenever the dp
  domain leaves reset. A lowered limit that is still waiting for the taps to
  come within its reach is therefore kept through a reset of the dp domain,
  and lost with a reset of the ctrl domain, after which the requested values
  are those in force. You must then write it again.
* A restore uses the limit in force when it starts, and the limit does not
  change until the restore has ended.

Interrupts and status
---------------------

The lost reference, divergence and restore events are sticky bits of the
restore domain, set at the event and cleared only by the host or by
power-on. ``IRQ_STATUS`` bits 8 to 11 (``LOST_REF0``, ``LOST_REF1``,
``DIVERGE0``, ``DIVERGE1``) read these bits through the status snapshot, and a
1 written to one of them crosses to ``osc_clk`` and clears it there. An event
and a clear that meet in the same ``osc_clk`` cycle leave the bit set.

``host_irq_n`` is driven from the restore domain. It is low while a
supervisor event is set together with its enable in the copy, or while the
register file reports a pending enabled event of its own. The second input
reaches ``osc_clk`` through a two-stage synchronizer and is 0 while the ctrl
domain is in reset. With the lost reference event enabled, the pin therefore
goes low and stays low through a loss of the radio reference, even though the
host SPI port does not answer until PLL URC locks again. After that you
read ``IRQ_STATUS`` to find the cause.

A request from ``dp_clk`` carries its cause. A lost reference sets the
``LOST_REF`` event of its branch, and a divergence, a digital divergence or a
stalled history sets ``DIVERGE``. The clock rule sets ``LOST_REF`` of every
branch. The live ``STATUS`` bits ``LOST_REF0`` to ``DIVERGE1`` show the
present condition. The restore domain also counts the restores and the master
clamps of each DAC, and a clamp is never expected in operation.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Contents
     - Method
   * - ``dp_clk``
     - ``osc_clk``
     - tap codes of one update (8 codes) and the limit in force, per DAC
     - handshake, both halves reset by either domain
   * - ``dp_clk``
     - ``osc_clk``
     - good entry (8 codes) per DAC
     - handshake
   * - ``dp_clk``
     - ``osc_clk``
     - request for the returned codes, and their acknowledge, per DAC
     - handshake
   * - ``dp_clk``
     - ``osc_clk``
     - restore request with its cause, per branch
     - handshake
   * - ``osc_clk``
     - ``dp_clk``
     - returned DAC codes and the copy of the safety settings, per DAC
     - handshake
   * - ``osc_clk``
     - ``dp_clk``
     - acknowledge of a raised step limit, update done (after LDAC), restore
       done
     - handshake
   * - ``osc_clk``
     - ``dp_clk``
     - restore running per branch
     - two-stage synchronizer
   * - ``ctrl_clk``
     - ``osc_clk``
     - safety setting writes other than ``STEP_LIMIT``, ``IRQ_ENABLE`` bits 8
       to 11, event clears
     - handshake
   * - ``ctrl_clk``
     - ``dp_clk``
     - requested safety settings of one branch, ``STEP_LIMIT`` included, for
       its tap controller
     - handshake of the register bus
   * - ``osc_clk``
     - ``ctrl_clk``
     - safety settings in force, codes last written, sticky events, counters
     - status snapshot handshake
   * - ``ctrl_clk``
     - ``osc_clk``
     - pending enabled event of the register file
     - two-stage synchronizer
   * - ``rx0_sclk``, ``rx1_sclk``, ``dp_clk``, ``sdram_clk``, ``ctrl_clk``
     - ``osc_clk``
     - clock monitors
     - two-stage synchronizers

The multi-bit values of a handshake are held stable from the request to the
acknowledge, so only the request and acknowledge bits are synchronized. The
maximum delay of every crossing is bounded from the routed timing report by
the project's crossing check.

RTL ports
---------

``restore_domain`` takes the parameter ``VARIANT`` (0 for A, 1 for B). Indices
``[1:0]`` select the DAC, or the branch for the restore requests, and DAC ``b``
belongs to branch ``b``. In B the tap code update, good entry and restore
request ports of index 1 never assert ready, and the master of DAC 1 stays in
Wait for load. You can still request the returned codes of DAC 1, which are
its idle codes.

The valid and ready ports of a handshake work as follows. A transfer takes
place in a ``dp_clk`` or ``ctrl_clk`` cycle in which valid and ready are both
high, and the data is sampled in that cycle. Ready is low while a transfer of
the same port is in flight and while either domain of the handshake is in
reset. A pulse output is high for exactly one cycle, and the data that it
qualifies stays stable until the next request of the same port.

Transfers on different ports cross to ``osc_clk`` independently, so their
order there is kept only if they are transferred at least 3 ``osc_clk``
cycles apart (125 ns at the slowest oscillator). Closer together the order is
free. For example, a setting write shows in the returned codes or the status
snapshot of a request transferred 3 or more ``osc_clk`` cycles after it, and
an event and a clear of the same bit that reach ``osc_clk`` in the same cycle
leave the bit set. The loaded acknowledge and the next tap code update of a
DAC keep their order at any distance, because ``dp_update_ready`` stays low
while the acknowledge is in flight.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir.
     - Clock
     - Meaning
   * - ``osc_clk``, ``osc_rst``
     - in
     - 
     - restore domain clock and its power-on reset
   * - ``dp_clk``, ``dp_rst``, ``ctrl_clk``, ``ctrl_rst``
     - in
     - 
     - clocks and resets of the two other domains
   * - ``rx0_sclk``, ``rx1_sclk``, ``sdram_clk``
     - in
     - 
     - monitored clocks, for status only
   * - ``dp_update_valid``, ``dp_update_ready``
     - in, out
     - ``dp_clk``
     - handshake of one tap code update. Ready also stays low from a
       transfer to its ``dp_update_done``, while a ``dp_loaded_valid``
       transfer is in flight, and after a reset of either domain until the
       master has finished an update that it took before the reset.
   * - ``dp_update_codes[1:0][7:0][15:0]``
     - in
     - ``dp_clk``
     - the 8 codes of the update, channel order
   * - ``dp_update_limit[1:0][12:0]``
     - in
     - ``dp_clk``
     - step limit in force for this update and the following ones
   * - ``dp_update_done``
     - out
     - ``dp_clk``
     - pulse after the LDAC pulse of the update, or as soon as it is taken
       when no code changes or the update is dropped
   * - ``dp_update_dropped``
     - out
     - ``dp_clk``
     - high together with ``dp_update_done`` when the master was not in Run
       and dropped the update and its limit
   * - ``dp_good_valid``, ``dp_good_ready``
     - in, out
     - ``dp_clk``
     - handshake of a good entry
   * - ``dp_good_codes[1:0][7:0][15:0]``
     - in
     - ``dp_clk``
     - codes of the good entry, which become the last good codes unless a
       restore runs
   * - ``dp_return_request``, ``dp_return_ready``
     - in, out
     - ``dp_clk``
     - handshake of the request for the returned codes. The master answers
       once no update is in progress and no restore runs, and goes to Wait
       for load.
   * - ``dp_return_valid``
     - out
     - ``dp_clk``
     - pulse when the returned codes and settings below are valid
   * - ``dp_return_codes[1:0][7:0][15:0]``
     - out
     - ``dp_clk``
     - codes last written to the DAC
   * - ``dp_return_step_limit``, ``dp_return_det_window``,
       ``dp_return_good_margin``, ``dp_return_div_margin``,
       ``dp_return_dig_margin``, ``dp_return_ref_floor``,
       ``dp_return_dither``
     - out
     - ``dp_clk``
     - copy of the safety settings of the branch (13, 4, 16, 16, 16, 16 and
       5 bits)
   * - ``dp_loaded_valid``, ``dp_loaded_ready``
     - in, out
     - ``dp_clk``
     - acknowledge that the controller loaded the returned codes
   * - ``dp_restore_valid``, ``dp_restore_ready``
     - in, out
     - ``dp_clk``
     - handshake of a restore request of the branch
   * - ``dp_restore_cause[1:0]``
     - in
     - ``dp_clk``
     - 0 for a lost reference, 1 for a divergence, a digital divergence, a
       branch held at its reach or a stalled history
   * - ``dp_restore_done``
     - out
     - ``dp_clk``
     - pulse after the settling wait at the end of a restore. A restore that
       ends while the handshake is in reset sends no pulse.
   * - ``dp_restore_running``
     - out
     - ``dp_clk``
     - high from the start of a restore to its end, through a two-stage
       synchronizer
   * - ``ctrl_write_valid``, ``ctrl_write_ready``
     - in, out
     - ``ctrl_clk``
     - handshake of a host setting write or event clear
   * - ``ctrl_write_select[2:0]``
     - in
     - ``ctrl_clk``
     - 0 ``DET_WINDOW``, 1 ``GOOD_MARGIN``, 2 ``DIV_MARGIN``, 3
       ``DIG_MARGIN``, 4 ``REF_FLOOR``, 5 ``DITHER``, 6 ``IRQ_ENABLE``, 7
       event clear
   * - ``ctrl_write_branch``
     - in
     - ``ctrl_clk``
     - branch of a setting write, ignored for selects 6 and 7
   * - ``ctrl_write_data[15:0]``
     - in
     - ``ctrl_clk``
     - the value as written to the register, for select 6 the
       ``IRQ_ENABLE`` word (bits 11:8 are kept), for select 7 a mask in which
       bits 11:8 clear ``LOST_REF0``, ``LOST_REF1``, ``DIVERGE0`` and
       ``DIVERGE1``, bits 13:12 the restore events and bits 15:14 the clamp
       events of DAC 0 and 1
   * - ``ctrl_status_request``, ``ctrl_status_ready``
     - in, out
     - ``ctrl_clk``
     - handshake of a status snapshot request
   * - ``ctrl_status_valid``
     - out
     - ``ctrl_clk``
     - pulse when the snapshot below is valid
   * - ``ctrl_step_limit``, ``ctrl_det_window``, ``ctrl_good_margin``,
       ``ctrl_div_margin``, ``ctrl_dig_margin``, ``ctrl_ref_floor``,
       ``ctrl_dither``
     - out
     - ``ctrl_clk``
     - safety settings in force per branch, widths as for ``dp_return_*``
   * - ``ctrl_irq_enable[3:0]``, ``ctrl_irq_events[3:0]``
     - out
     - ``ctrl_clk``
     - ``IRQ_ENABLE`` and ``IRQ_STATUS`` bits 11:8 held in the restore
       domain
   * - ``ctrl_restore_event[1:0]``, ``ctrl_clamp_event[1:0]``
     - out
     - ``ctrl_clk``
     - sticky restore and clamp events per DAC
   * - ``ctrl_tap_code[1:0][7:0][15:0]``
     - out
     - ``ctrl_clk``
     - codes last written per DAC (``TAP_CODE``)
   * - ``ctrl_master_state[1:0][1:0]``
     - out
     - ``ctrl_clk``
     - master state per DAC: 0 Wait for load, 1 Run, 2 Restore
   * - ``ctrl_restore_count``, ``ctrl_clamp_count``, ``ctrl_drop_count``
     - out
     - ``ctrl_clk``
     - per DAC, 16 bits each, saturating: restores, clamped code changes of
       tap code updates, and updates dropped outside Run
   * - ``ctrl_clock_running[4:0]``
     - out
     - ``ctrl_clk``
     - a monitor edge seen in the last 64 ``osc_clk`` cycles, for
       ``dp_clk``, ``ctrl_clk``, ``rx0_sclk``, ``rx1_sclk`` and
       ``sdram_clk`` in bits 0 to 4
   * - ``ctrl_irq_pending``
     - in
     - ``ctrl_clk``
     - a pending enabled event of the register file, a level
   * - ``dac0_sclk``, ``dac0_sync_n``, ``dac0_mosi``, ``dac0_ldac_n``,
       ``dac1_*``
     - out
     - ``osc_clk``
     - DAC pins, each driven by a register
   * - ``host_irq_n``
     - out
     - ``osc_clk``
     - interrupt pin, driven by a register

RTL structure
-------------

``restore_domain`` contains one ``restore_dac_master`` per DAC, five
``restore_clock_monitor`` instances, the copy of the safety settings, the
sticky events, the drive of ``host_irq_n`` and the crossings. In B the master
of DAC 1 never leaves Wait for load, the events of branch 1 stay 0, and the
clock rule restores branch 0 only.

Every handshake is the toggle handshake ``ctrl_xfer`` of the register bus. One
``ctrl_pair_reset`` serves all handshakes between ``osc_clk`` and ``dp_clk``,
and another those between ``osc_clk`` and ``ctrl_clk``, so a reset of either
domain resets every handshake between the two. The sending domain holds the
data of a transfer in its own register, and ``osc_clk`` reads it while the
request is outstanding, or until the update is done for a tap code update.
Returned codes and the status snapshot are captured in ``osc_clk`` when the
request is taken, and the requesting domain reads them at the valid pulse.

A restore request taken in cycle ``t`` starts the first ramp frame in cycle
``t + 1`` when no update is in progress, so the sequencer adds no cycle to the
3 of the synchronizer. The settling wait is 65 cycles, which is 2.0 µs at
32.5 MHz and 2.71 µs at the slowest oscillator. The DAC has settled 2 µs
after the last LDAC, so the restore timeline of the Supervisor and restore
section is unchanged, and ``dp_restore_done`` follows up to 0.71 µs later.

The master state machines are reset by power-on only. They see a reset of
the dp domain through a two-stage synchronizer on the pair reset, and a master
in Run then goes to Wait for load. An update that a master took before such a
reset runs to its LDAC pulse, but its done pulse is not sent, and
``dp_update_ready`` stays low until the update has finished. A restore that
ends while the handshake is in reset sends no ``dp_restore_done``. The
controller then sees ``dp_restore_running`` fall and asks for the codes as
after any reset.

Each monitor counter is clocked by its monitored clock inside the unit. No
reset clears it, and its initial value of 0 comes from the bitstream. A
monitor counts as running from its first synchronized edge. The pending event
of the register file is masked with ``ctrl_rst`` before its synchronizer, so
it reads 0 two ``osc_clk`` cycles after a reset of the ctrl domain begins.

Build status
------------

The restore domain is built in RTL as ``restore_domain``. It is lint clean in
both variants, passes its smoke test in A and B, and meets every clock at 4/3
of its frequency out of context. The top level connects its ``dp_clk`` ports
to the tap controller of each branch.

The rules in ``dp_clk`` are built as ``tap_supervisor``, which the tap
controller instantiates. It takes every input in the cycle of ``det_valid``
and gives its decision exactly 8 cycles later. Both of its products
(``B`` times the margin and ``Pd`` times ``DIG_MARGIN``) are formed in two
radix-4 accumulators each, two bits a cycle over four cycles, in LUTs, so the
unit uses no ``MULT18X18D``. ``make tap-supervisor-test`` compares it in A and
B with the model's ``on_detect`` on 30,200 windows each: random windows,
windows at each threshold and one either side, saturated and zero measures,
every phase, ``det_valid`` every 8 cycles and resets in mid-decision followed
by a window in the first cycle after the reset. Every input is changed at
random between ``det_valid`` pulses. The testbench also checks the divergence
decision of every judged window against the rule evaluated in 64-bit
arithmetic, and about 9,000 of the windows have a threshold beyond 32 bits.
Both variants pass with 0 mismatches, and each of the seven planted faults in
``tb/unit/tap_supervisor/faults.txt`` is caught in both. An eighth, the
allowance saturated one code low, is listed there as equivalent. Out of
context (``flow/ooc.sh``) the unit takes 1,296 LUT sites and 822 flip-flops
and reaches 191.9 MHz with the default seed and 188.4 MHz with seed 2,
against the 163.84 MHz target, with no hold violation.

The divergence threshold ``scaled(B, margin) + allowance`` saturates at
2^32 - 1, as in the model, so a large baseline or allowance can only keep the
rule from firing. The RTL keeps the carry of the 32-bit sum and compares
``rho`` with all 33 bits, which gives the same decision.
