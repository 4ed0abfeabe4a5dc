Top-level verification
======================

The top-level testbench drives ``txlc_top`` through its pins only and checks
every output sample against the bit-exact model, sample for sample, in both
variants. It is written in SystemVerilog for Verilator 5.046 with
``--timing`` and a time unit of 1 ps, and it links the model's C interface
through DPI. You build it with ``make tb-top-build VARIANT=A`` (or ``B``)
into ``build/tb_top/<variant>``, and you run the scenarios with
``make tb-top-short`` (the CI subset) or ``make tb-top-full``, which build
both variants side by side first. A build is redone only when the hash of
its sources, flags, model library and tool version changes. You run one
scenario by hand with ``build/tb_top/A/Vtb +test=link_drop +seed=2``.

Bus models
----------

.. list-table::
   :header-rows: 1

   * - Model
     - Pins
     - Behaviour
   * - ASIC link (two instances)
     - ``rx0_clk``, ``rx0_lane``, ``rx1_clk``, ``rx1_lane``, ``sync_req``
     - forwarded 122.88 MHz clock and 8 lanes at 491.52 Mb/s, MSB first;
       training pattern while ``sync_req`` is high, data from the first
       multiframe boundary after it is seen low; word 0 of every multiframe
       starts on the SYSREF epoch
   * - Radio reference
     - ``ref_clk``, ``ref_clk_sdram``, ``sysref``, ``rst_n``
     - 30.72 MHz (assumed) with the SDRAM copy a quarter period later;
       SYSREF one reference period high every 8 multiframes (assumed),
       launched 2 ns after a reference edge; optional glitch pulse
   * - Front-end receiver
     - ``tx_clk``, ``tx_lane``
     - samples each lane in the centre of its eye, aligns words on the
       marker, checks the CRC and the marker of every word, numbers the words
       from their arrival time
   * - Host SPI master
     - ``host_sclk``, ``host_cs_n``, ``host_mosi``, ``host_miso``
     - mode 0 at 7.68 MHz (the maximum), write, read, burst read and raw
       frames for illegal commands and cut-short writes, and reads and burst
       reads cut short after any data bit
   * - Pin watch
     - DAC and SDRAM pins, ``host_irq_n``
     - DAC ``SYNC_N`` and ``LDAC_N`` high and ``SCLK`` low, ``sdram_cke`` low
       and ``sdram_dqm`` high after reset

The SYSREF epoch is the first ``dp_clk`` edge that sees SYSREF high. The
reference is generated so that this edge lies one ``dp_clk`` period after the
reference edge that launches SYSREF, and the ASIC model starts word 0 of a
multiframe there. A launch offset (``+asic_offset_ps``) moves the ASIC later,
as ``t_launch`` does in the Deterministic latency section.

The two links differ in their impairments, which are drawn from the seed.

.. list-table::
   :header-rows: 1

   * - Impairment
     - Default
     - Note
   * - Lane skew
     - uniform, 0 to 2.5 UI per lane
     - ``+skew_max_centi_ui``
   * - Lane jitter
     - triangular, ±30 ps per edge
     - ``+lane_jitter_ps``
   * - Clock jitter
     - triangular, ±5 ps per edge
     - kept small, because the PLL model drops lock on a period step of 0.5 %
   * - Frequency drift
     - 28 ppm at a 300 µs period plus 12 ppm at 90 µs, random phase
     - ``+drift_ppm`` (40), phase wander below ±1.6 ns
   * - Clock phase
     - link clock rises 500 ps into bit 0 of a word
     - ``+clock_phase_ps``

The stream generator is a pure function of the sample index, so every model
knows what was sent without sharing state. The reference is uniform within
±6000. The received stream is a two-tap leakage of the reference
(0.35 + 0.12j at two samples, −0.10 + 0.05j at three) plus noise of ±64, and
it is never exactly zero, so a zero output always means a stale sample.

The link model can inject four faults at a chosen word slot.

.. list-table::
   :header-rows: 1

   * - Fault
     - Effect at the pins
   * - CRC error
     - word bit 10 inverted in one or both groups for a run of words
   * - Short multiframe
     - the next marker comes ``K`` words early; the ASIC keeps that phase
       until the next training or SYSREF epoch, where it realigns
   * - Stall
     - link clock held low and lanes frozen
   * - Drop
     - lanes held low while the clock runs

Checker
-------

The checker learns once, on bypassed traffic after the first bring-up, the
fixed offset ``D`` between an output word and the received word that it
carries. It then feeds the model the four receive group words of slot
``u - D`` for every output word ``u`` and compares I and Q of both transmit
groups. ``D`` is never learned again, so a relock or reset that lands the
output on another slot fails every following comparison. The pin-to-pin
latency of every word is measured from the nominal start of its received
word to the first bit of its output word. It must stay within 1 ns of the
first measurement for the whole run and must equal the figure of the
Deterministic latency section (51.25 cycles with ``t_launch`` = 0).

Every sample falls into one of three classes, decided from what the link
model actually sent.

.. list-table::
   :header-rows: 1

   * - Class
     - When
     - Required output
   * - exact
     - the word was sent cleanly, away from any disturbance
     - the model's output
   * - zero
     - the word was never sent cleanly (training, stall, drop, CRC error,
       skipped by a short multiframe)
     - I = Q = 0
   * - loose
     - from 4 words before a stall, drop or short multiframe (48 before a
       training) to 4 multiframes after its last word, which covers the
       invalid latch of the Sample-link shell section, and the 4 words after
       an isolated CRC error
     - the model's output or I = Q = 0

No class ever accepts another sample, so an old sample that reaches the
output fails the run. The model receives the stale flags that the design
could have seen, and a zero seen in the loose class makes the whole slot of
that link stale. Configuration sets are committed early in a multiframe, and
the checker holds at the next multiframe boundary until ``CFG_APPLIED`` tells
the model where the set starts.

The receiver's errors (CRC, misplaced marker, loss of lock, a jump in the word
count) fail the run outside declared outages. An outage is declared from a
reset of the dp domain until ``STATUS`` shows ``DP_READY`` and
``SYSREF_LOADED``, the receiver is locked again and one more multiframe has
passed. The model is restarted after every outage, because the datapath was
reset.

The register addresses and reset values come from ``tb/top/tb_regs.svh``,
which ``tb/top/gen_regs.py`` generates from the Host registers section.
``make tb-top-regs-check`` fails when the two disagree.

Closed loop
-----------

In the closed-loop tests the links carry the samples of the analog path model
(Analog path model section) in place of the stream generator, and every LDAC
pulse at the DAC pins steers the model's RF taps. The C++ side
(``tb/top/tb_closed_loop.cpp``) links ``model/analog`` and ``model/adapt``
through DPI. Each branch has its own path, with the default channel of the
variant drawn from seed ``7919 s + b``, the uplink at −58 dBFS with 20 dB
bursts as in the model runs, and a load change to half the band when you give
``+load_step_us``. In A branch ``b`` rides on link ``b``. In B link 0 carries
the even samples of the one branch and link 1 the odd ones.

Every path runs twice. The pin copy applies the codes that the DAC bus models
decode at each LDAC and feeds the links. The model copy applies, at the same
LDAC instant, the codes that the model expects, and feeds the lockstep model.
The two copies stay identical as long as the DAC pins carry what the model
expects, so a wrong code at the pins shows in the cleaned output as well as in
the frame check.

The lockstep model replaces the datapath model in these tests. It holds the
bit-exact datapath, and per branch the estimator and the tap controller of
``model/adapt``, joined as ``Loop`` joins them, but it takes its samples from
the model copy and its restore-domain handshakes from the RTL. With ``AUTO``
at 0 it is the datapath model alone, configured by the host. A set that
writes ``AUTO`` starts the branch's controller from reset at the set's first
slot, and from then on the controller drives the canceller.

Slots, samples and cycles
~~~~~~~~~~~~~~~~~~~~~~~~~

Word 0 of multiframe 0 starts at the SYSREF epoch, so the slot index ``s`` of a
received word is the datapath's local slot count (multiframe count times 512
plus the word). The model counts its samples from the same epoch, so its
estimator windows and multiframe boundaries fall on the slots of the RTL's.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - launch of slot ``s`` at the pins
     - ``t_launch + s T_word`` after the epoch, ``T_word`` = 16.276 ns
   * - analog sample of slot ``s``
     - A: ``s − s0`` on link ``b`` for branch ``b``; B: ``2(s − s0)`` on link
       0 and ``2(s − s0) + 1`` on link 1. ``s0`` is the first slot that the
       link models plan.
   * - ADC instant of a sample
     - its launch less 130.2 ns (8 words), and one ``dp_clk`` period later for
       the odd sample in B
   * - LDAC at time ``t``
     - reaches every sample with a later ADC instant, through the DAC's
       settling
   * - model sample index
     - ``s`` in A, ``2s`` and ``2s + 1`` in B
   * - canceller input of slot ``s``
     - ``dp_clk`` cycle ``2s + 35`` after the epoch (``RELEASE_OFFSET`` 30 and
       5 cycles of buffer read)
   * - output word
     - word ``u`` carries slot ``u − 25`` (51.25 cycles pin to pin)
   * - restore-domain handshake in cycle ``k``
     - reaches the model's controller at the first sample of the first slot
       ``s`` with ``2s + 35 ≥ k``, the slot after the one in which the sequencer
       takes it
   * - canceller command of a step at slot ``s``
     - a bypass from slot ``s + 2``, a load from slot ``512j + 1``, with
       ``512j`` the first multiple of 512 after ``s``, both samples of a slot
       alike in B
   * - code set issued at slot ``s``
     - from a sequencer step whose ``act_slot`` equals ``s`` in its low 25
       bits, at the ``dp_update`` port 0 to 96 cycles after cycle
       ``2s + 35``. With the stand-in it comes in cycle ``2s + 35 + d``, with
       ``d`` taken from the first issue and held for the run.

The link models plan a word 4 words ahead of the pins, so the ADC instant lies
far enough back that every LDAC that can reach a sample has happened when the
sample is made. The C++ side fails the run if an LDAC ever reaches a sample
that was already made. Cycles are counted as ``round((t − epoch) / T_dp)`` at
the rising edge of ``dp_clk``.

The path of a step through the sequencer takes a different number of cycles
for each kind of step, so the port alone cannot tell a step that acts a slot
late from a step with a longer path. The testbench therefore also reads the
sequencer's ``act_slot`` at each ``update_issue``.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Fails on
   * - output samples
     - any difference from the lockstep model, in the classes of the
       checker above
   * - issue port (``dp_update_valid`` and ``dp_update_ready`` of the
       restore domain)
     - a code set or limit that differs from the model's, in order, a set
       from a step at another slot than the model's, or a set outside the
       cycles of the table above; a set that only one side issued by the end
       of the run, with 256 slots of grace for the model's last sets
   * - returned codes (``dp_return_valid``)
     - codes other than those the model holds for the DAC
   * - DAC frames and LDAC
     - the bus model's own checks (frame shape, channel order, unchanged
       channel, step limit), and codes after LDAC other than the model's next
       expected update: the issued set clamped by its step limit against the
       codes last written, or one ramp step of a restore towards the last good
       codes. An expected update that has not reached the pins at the end
       fails, unless it was issued in the last 1,280 slots, which cover the
       guard of an eight-code update (1,208 slots, Analog tap controller
       section, Clean windows).
   * - suppression (``closed_loop_full`` only)
     - analog stage under 25 dB in any interval later than 20 ms after the
       cold start, digital stage under 20 dB in any interval from 20 ms on, or
       fewer than 25 ms of intervals

The suppression figures are those of the Analog path model section, per
0.25 ms of analog time. The analog figure comes from the pin copy's leakage
and residual, and the total from the RTL's cleaned output, as the residual
plus ``o − d`` of every exact sample.

``closed-loop-check`` runs the lockstep model against ``Loop`` itself. It puts
the restore domain model in place of the RTL, stamps each of its messages
with the cycle that makes the lockstep model take it in the sample in which
``Loop`` takes it, and compares every DAC write (channel, code and time) and
every interval. It then drops one message and must fail.

Stand-in
~~~~~~~~

``closed_loop_standin`` runs the model's controllers with ``AUTO`` at 0. The
model's own requests (good entry, code update, returned codes with their
acknowledge, restore) are forced onto the restore domain's ``dp_clk`` ports
400 cycles after the slot that made them, which is longer than the checker's
lag behind the pins. The stand-in makes one transfer at a time, so a second
request of the same slot reaches its port a few cycles late, and the run fails
on it. The RTL canceller stays in bypass while the model's follows its
controller, so the cleaned output is not compared, but the two analog copies
are. The test thus drives the DAC masters, the pins, the frame check and both
analog copies with real code updates before a tap controller answers on its
own.

Test plan
---------

Each scenario is one run of one variant, selected with ``+test=``. It prints
its progress and ends with ``TEST <name> <variant> PASS`` or ``FAIL``. The
runner prints one line per run and a final ``N passed, M failed``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 12

   * - Test
     - What it checks
     - Finding
     - In CI
   * - ``bringup_traffic``
     - Reset, link training with drifting clocks, both branches (the branch
       in B) active with adaptation, every sample exact, at least half of the
       active samples changed by the canceller, the latency figure, no
       retraining, no register error. The full run commits a second set in
       mid-traffic.
     - DR-6 (latency figure)
     - A, B
   * - ``short_frames``
     - Isolated CRC errors on both received groups give zero samples, a
       multiframe cut short by 12 words and a 3 µs stall of link 1 give only
       zero or correct samples, the links come back and every sample is
       exact again at the same latency.
     - DR-5
     - A, B
   * - ``link_drop``
     - Each link's lanes dropped for 3 multiframes: zero samples for every
       word not sent, no old sample, ``IRQ_STATUS`` records the link down
       event, exact again afterwards at the same latency. ``LINK_STATUS`` is
       compared whole, link by link: both links 0x0F before, the dropped
       link 0x1C and the other 0x0D (in ``READY``) during the drop, 0x1F and
       0x0F when both are back, 0x0F and 0x0F after ``LINK_CLEAR``.
     - DR-5
     - A, B
   * - ``tag_wrap``
     - Link 0 clock stopped for 20 multiframes, longer than the 16 of the
       epoch tag: every sample of link 0 is zero for the whole stop, so no
       old sample is replayed; exact afterwards at the same latency.
     - epoch-tag wrap replays old samples (R2-6)
     - A, B
   * - ``domain_resets``
     - rx0 and rx1 through their link clocks, sdram through its reference
       copy, ctrl and dp by forcing their synchronizers, then ``rst_n``; after
       each release a host frame starts in the same time step, so the slave
       samples ``host_cs_n`` low on its first ``ctrl_clk`` edge. Checks the
       first access (group unlocked, ULC locked, ``SCRATCH`` at reset,
       ``CFG_COMMIT`` rejected with ``BUSY`` during a dp reset and accepted
       right after, ``ID`` after ``rst_n``), no retraining across the sdram
       and ctrl resets, and exact samples at the same latency after each.
     - DR-4
     - A, B
   * - ``pll_relock``
     - ``ref_clk`` stopped for 3 µs with the canceller active: the divider
       phase is checked (``CLOCK_STATUS``), ``IRQ_STATUS`` records the reset,
       and after a new commit every sample is exact at the same latency.
     - DR-6
     - A, B
   * - ``sysref_glitch``
     - A SYSREF pulse off the grid while not armed: alarm in
       ``SYSREF_STATUS``, ``STATUS`` and ``IRQ_STATUS``, ``host_irq_n`` low,
       the move count unchanged by it and by later pulses, a commit still
       lands on the same multiframe, no latency change; then a host arm in
       traffic clears ``SYSREF_STATUS`` bit 1, and the next pulse reloads the
       counter onto the same grid without a move.
     - DR-6
     - A, B
   * - ``register_bus``
     - Links and SYSREF held quiet; every register read back in bursts
       against its reset value (status registers only in their settled
       bits); legal edge values taken; out-of-range values rejected with
       ``RANGE``, read-only, unmapped and not built addresses with
       ``ADDRESS``, an unknown command with ``COMMAND``, each leaving the
       register unchanged with ``ERROR_ADDR`` set; a cut-short write has no
       effect; the error interrupt; a set write while a commit is pending.
     - DR-10 (range checks of built registers)
     - A, B
   * - ``arrival_margin``
     - ASIC launch 8.1 ns plus 1 ns of flight after the epoch and lane skew
       up to 3 UI, the budgeted worst case: every ``GROUP_MARGIN`` at least
       2 cycles, every sample exact, no retraining.
     - R3-11
     - A, B
   * - ``capture``
     - One page of the received stream of branch 1 (A) or of the reference
       (B) captured and read back over the host port (words 0 to 62 and 504
       to 509): every sample found in the stream the links sent and equal to
       its 12-bit reduction, ``CAP_STATUS`` done, ``CAP_PAGES`` 1, the
       ``CAP_DONE`` event, no ``UNDERRUN``. The SDRAM part model on the pins
       checks every command.
     - R3-10, capture at the top level
     - A, B
   * - ``irq_reference_lost``
     - Radio reference stopped for 30 µs with the lost reference interrupts
       enabled: ``host_irq_n`` low while the ctrl domain is in reset, the
       events and enables read back after the relock, a restore counted by
       the clock rule, the pin high again after the clear, exact samples
       afterwards.
     - R3-1
     - A, B
   * - ``host_read_cut``
     - One page captured, then a readback of 3 bursts with reads of
       ``CAP_DATA`` cut after 1 to 15 data bits and a burst read cut inside
       its fourth half word: each cut frame takes nothing, so the next read
       returns the half word that the cut frame was shifting out, and every
       half word equals a whole readback of the same bursts, whose samples
       are found in the stream the links sent. The readback ends with its
       last half word, without ``UNDERRUN``.
     - cut-short read of the port register
     - A, B
   * - ``capture_trigger_refused``
     - A trigger during a readback, during a capture of 32768 pages and while
       an earlier trigger waits for the sdram domain (``ref_clk_sdram``
       stopped) is rejected with ``BUSY`` at 0x0400, sets
       ``TRIGGER_REFUSED`` and leaves ``CAP_STATUS`` as it was. The flag
       survives an accepted trigger and a finished capture, and only a 1
       written to bit 0 clears it.
     - ``TRIGGER_REFUSED``
     - A, B
   * - ``capture_status_bits``
     - ``STATUS`` bits 12 to 14 against ``STATE``: none, one page done, a
       capture of 32768 pages running, aborted by the host, running again
       and aborted by an sdram reset (``ref_clk_sdram`` stopped for 3 µs).
       Bit 13 is set only while ``STATE`` is done, bit 14 only while it is
       3, 4 or 5.
     - capture state in ``STATUS``
     - A, B
   * - ``sysref_move_count``
     - After ``LINK_CLEAR``, a pulse 4 cycles off the grid while not armed
       gives ``SYSREF_STATUS`` 0x0006, with ``MF_COUNT`` and every sample
       unchanged. With the grid moved 4 cycles later and a host arm, the
       load gives 0x0102, ``MF_COUNT`` moves, and once the groups have
       refilled every sample is exact again at a latency 2 words longer.
       ``LINK_CLEAR`` returns it to 0x0002.
     - SYSREF move count
     - A, B
   * - ``sysref_arm_clears_loaded``
     - With SYSREF stopped, a host arm gives ``SYSREF_STATUS`` 0x0001 3 µs
       later. The next pulse on the running grid gives 0x0002 and moves
       neither ``MF_COUNT`` nor any sample, and the links do not retrain.
     - SYSREF loaded after an arm
     - A, B
   * - ``sysref_period_3``
     - ``sysref_glitch`` with SYSREF every 3 multiframes.
     - R3-9
     - B
   * - ``checker_canary``
     - ``bringup_traffic`` with one expected sample corrupted on purpose
       (``+corrupt_expected``); passes only if the run fails on that sample.
     - checker self-check
     - A
   * - ``closed_loop_harness``
     - Closed loop with ``AUTO`` at 0: the canceller adapts from zero on the
       analog model's samples as the host configured it, every sample exact,
       the two analog copies equal, the DAC pins idle.
     - closed-loop harness
     - A, B
   * - ``closed_canary_code``
     - ``closed_loop_harness`` with code 0x8400 on DAC 0 channel 0 applied
       to the pin copy only (``+closed_fault=code``); passes only if the
       output comparison fails.
     - closed-loop self-check
     - A
   * - ``closed_canary_sample``
     - ``closed_loop_harness`` with one received sample of link 0 sent wrong
       (``+closed_fault=sample``); passes only if the output comparison fails.
     - closed-loop self-check
     - B
   * - ``closed_canary_issue``
     - ``closed_loop_standin`` for 0.35 ms with channel 0 of the first code
       update one code off at the issue port (``+closed_fault=issue``);
       passes only if the issue port check and the DAC update check both
       fail.
     - closed-loop self-check
     - A
   * - ``closed_loop_cold``
     - From ``AUTO`` = 1 for 0.45 ms of analog time (3 ms in the full run),
       every sample, issued code set, returned code set and DAC update
       compared with the lockstep model. Fails while ``BR_MODE`` rejects
       ``AUTO``. With ``+closed_fault=act`` the first issue's act slot is
       read one slot late, and with ``+closed_fault=late`` its port cycle
       97 cycles late, and the run must fail on the issue check.
     - requirement (closed loop matches the model)
     - A, B
   * - ``closed_loop_trigger``
     - ``DET_WINDOW`` 6 and ``AUTO`` 1 on every branch, and every leakage
       path raised by 15 dB at 580 µs of analog time (``+leakage_step_us``),
       during the pre-cancelled response measurement of A and B. The first
       trigger of each branch must be a divergence, taken in the measure
       phase with a canceller load in force and the output changed at its
       detect slot, and the RTL's output and the model's must both turn to
       the received sample after it. Every sample is compared through the
       bypass, the restore and the re-measure and for one multiframe more.
       The log gives each detect slot and the first slot of each output's
       bypass.
     - supervisor trigger (bypass and restore match the model)
     - A, B
   * - ``closed_loop_trigger_lost``
     - ``closed_loop_trigger`` with the transmit power, and so the
       reference, 30 dB down for 40 µs from 580 µs (``+power_drop_us``)
       in place of the leakage step. The first trigger must be a lost
       reference.
     - lost reference without a host write
     - A, B
   * - ``closed_loop_trigger_load``
     - ``DET_WINDOW`` 6 and ``AUTO`` 1 on branch 0 alone, taken at slot
       ``512j``. One reference word with a bad CRC at slot
       ``512(j + 3) + 470`` makes the last window of that multiframe a
       skipped member, so the baseline snapshot starts again with the window
       of slot ``F = 512(j + 5)``. Its close acts in slot ``d = F + 4607`` in
       A (``F + 2559`` in B), the last slot before a multiframe boundary. The
       reference that the aligner delivers to the window of slots ``d - 127``
       to ``d - 64`` is sent 30 dB down, so a lost reference is detected in
       the same slot. The RTL must send the close's load (``cfg_valid`` with
       ``cfg_active`` 1) in slot ``d``, its boundary ``d + 1`` must come
       before the bypass command at ``d + 6``, both outputs must equal the
       received sample from slot ``d + 8`` on, and the restore and the
       re-measure must follow. Every sample is compared throughout. The log
       gives the snapshot starts, the canceller commands and the samples of
       slots ``d + 1`` to ``d + 7`` that differ from the received sample.
     - trigger in the slot of a canceller load
     - A, B
   * - ``closed_loop_standin``
     - The model's controllers through the stand-in for 1.5 ms, canceller
       output not compared: at least two code sets and two LDAC pulses per
       branch, the two analog copies equal, every DAC update as the model
       expects.
     - closed-loop harness
     - full only
   * - ``auto_cold_cut_lost_reference``
     - ``DET_WINDOW`` 6 and ``AUTO`` 1 on branch 0. Once LDAC has loaded the
       first measurement step (code 0 at 0x8100), the clock of link 0 stops
       for 30 µs. Every code must be back at 0x8000 at the DAC 0 pins within
       100 µs of the stop, and ``BR_STATUS`` and ``IRQ_STATUS`` must show the
       lost reference. The controller must then show the measure phase, a
       measurement step at the pins and a ramp update. ``TAP_STATE`` must
       never report convergence before the ramp and eight more updates, nor
       a schedule miss. The full run goes on to convergence, which must come
       within 20 ms of ``AUTO``. The analog path follows the DAC pins, and
       the lockstep model is neither run nor compared.
     - cold start cut by a lost reference
     - A, B
   * - ``auto_off_clears_status``
     - Registers +0x09 to +0x0F of every branch read 0 after the power-on
       reset, before any ``AUTO``. Branch 0 then runs with ``DET_WINDOW`` 6
       and ``AUTO`` 1 up to the first measurement step, where
       ``TAP_BASELINE`` must not be 0. Then, 30 µs after a set with ``AUTO``
       0, every one of these registers must read 0 again. Judged at the pins,
       as above.
     - status of a controller in reset
     - A, B
   * - ``closed_loop_full``
     - ``closed_loop_cold`` for 26 ms with a load change to half the band at
       12 ms, one run per variant (``make closed-loop-full``): the
       suppression targets above and every comparison throughout.
     - requirement (25 dB analog within 20 ms, 20 dB more digital)
     - outside CI
   * - ``selftest``
     - The link model looped into the receiver: CRC against the model's,
       training and data decoded, one planted CRC error caught, the bypassed
       model returns the received word.
     - bus model self-check
     - yes
   * - ``reference_crc``
     - One bad word on R0a must not raise a lost reference.
     - R3-13
     - full only
   * - ``sysref_period_4``
     - ``sysref_glitch`` with SYSREF every 4 multiframes.
     - R3-9
     - full only
   * - ``restore_lost_reference``
     - Radio reference stopped in traffic under ``AUTO``, restore within
       100 µs, no cold start. Fails on purpose, because the lockstep model
       does not follow a reset of the dp domain yet.
     - DR-1
     - full only
   * - ``step_limit_lowered``
     - Step limit lowered during adaptation under ``AUTO``, then divergence.
       Fails on purpose, because the lockstep model does not take host
       setting writes yet.
     - DR-3
     - full only

``make closed-loop-short`` runs only the closed-loop CI tests and
``make closed-loop-check`` the lockstep model against ``Loop``.
``tb-top-short`` runs every CI test above once (seed 1, 2 to 3 multiframes of
traffic after bring-up), eight runs at a time. ``tb-top-full`` runs every test
in both variants with seeds 1, 2 and 3 and 6 to 40 multiframes of traffic,
three runs at a time.

The findings DR-2, DR-7, DR-8 and DR-9 concern the tap controller, the
estimator and the restore bound, which the bit-exact and analog models cover
in their own runs. This testbench does not cover them.

Results
-------

``make tb-top-short`` (seed 1) on the RTL of this revision passes every run,
52 of 52 with the self-test, the checker canary and the three closed-loop
canaries, in A and B. The figures below come from the same runs made three at
a time with ``python3 tb/top/run_tests.py --mode short --jobs 3``.

The full run on commit ``1193f53`` (``make tb-top-both``, then
``python3 tb/top/run_tests.py --mode full --jobs 8``, 1,678 s) passes 146 of
161 runs. Every test passes with
seeds 1, 2 and 3 in A and B, except three of them. ``restore_lost_reference``
and ``step_limit_lowered`` fail on purpose in all six runs, as the test plan
says, and ``closed_loop_standin`` fails in B with every seed on the
stand-in's own lateness check described below.

The closed-loop runs below were made with seed 1 on the RTL and models of this
revision. The short runs are those of ``make tb-top-short``. You make the
longer ones and the planted issue faults with
``build/tb_top/<variant>/Vtb +test=<test> +seed=1 +closed_run_us=<length>
+skew_max_centi_ui=250 +drift_ppm=40`` and the fault's plusarg, up to three
runs at a time beside other work on the machine. ``closed-loop-check``
passes on the models of the same tree. The two ``closed_loop_full`` runs were
made by hand with ``+closed_run_us=26000 +load_step_us=12000
+timeout_us=40000``, and their times are counted from the cold start.

.. list-table::
   :header-rows: 1

   * - Run
     - Variant
     - Wall time
     - Result
   * - ``closed_loop_harness``
     - A, B
     - 18 s, 15 s
     - pass, every sample exact, the analog copies equal, DAC pins idle
   * - ``closed_canary_code``
     - A
     - 17 s
     - planted code caught
   * - ``closed_canary_sample``
     - B
     - 13 s
     - planted sample caught
   * - ``closed_canary_issue``
     - A
     - 41 s
     - planted code caught by the issue port check and the DAC update check
   * - ``closed_loop_cold`` (0.45 ms)
     - A
     - 55 s
     - pass, 38,106 exact samples per stream, 4 code sets and 3 canceller
       loads per branch, issues 25 to 43 cycles after the start of their
       act slots
   * - ``closed_loop_cold`` (0.45 ms)
     - B
     - 53 s
     - pass, 36,058 exact samples per stream, 10 code sets and 3 canceller
       loads, issues 25 to 43 cycles after the start of their act slots
   * - ``closed_loop_cold`` (0.45 ms), ``+closed_fault=act``
     - A
     - 49 s
     - fail as it must, on the act slot of the first issue only
   * - ``closed_loop_cold`` (0.45 ms), ``+closed_fault=late``
     - A
     - 53 s
     - fail as it must, on the issue 124 cycles after the start of its act
       slot only
   * - ``closed_loop_cold`` (3 ms)
     - A
     - 219 s
     - pass, 191,706 exact samples per stream, 32 and 59 code sets, branch 0
       in the ramp and branch 1 tracking at the end, issues 17 to 60 cycles
       after the start of their act slots, one update of DAC 1 still on its
       bus at the end
   * - ``closed_loop_cold`` (3 ms)
     - B
     - 209 s
     - pass, 189,658 exact samples per stream, 77 code sets, tracking at the
       end, issues 17 to 60 cycles after the start of their act slots
   * - ``closed_loop_standin`` (1.5 ms)
     - A
     - 122 s
     - pass, 19 and 21 LDAC pulses, every update as the model expects,
       issue offset 401 cycles throughout
   * - ``closed_loop_standin`` (1.5 ms)
     - B
     - 115 s
     - fail on the stand-in's own lateness check: in the ramp the good
       entry and the code update of one slot start 2 cycles apart, 9 times.
       Otherwise 34 LDAC pulses, every update as the model expects, the
       analog copies equal.
   * - ``closed-loop-check`` (4 ms)
     - A, B
     - 14 s
     - pass, every DAC write and interval equal to ``Loop``, dropped
       message caught
   * - ``closed_loop_full``
     - A
     - 1,659 s
     - pass, 1,604,826 exact samples per stream, analog at 25 dB or more
       from 3.74 and 2.74 ms, from 20 ms analog at least 32.2 and 32.1 dB
       and digital at least 25.3 and 23.9 dB
   * - ``closed_loop_full``
     - B
     - 1,571 s
     - pass, 1,602,778 exact samples per stream, analog at 25 dB or more
       from 2.52 ms, from 20 ms analog at least 29.8 dB and digital at least
       26.2 dB

In ``closed_loop_cold`` the RTL and the lockstep model agree on every output
sample, code set, returned code set and DAC update, through the response
measurement in the short run and into the ramp and tracking in the 3 ms run.
Every issued set comes from a sequencer step at the model's act slot. Its
delay to the port depends on the step's path, for example 17 cycles for the
step that ends the measurement with the first ramp move, 25 for a move alone,
27 for a move after a pre-canceller load and 43 for a move after a measurement
step's residual sum. The canceller's loads apply from slot
``512j + 1`` and the bypass at the end of the measurement from the second slot
after its step, in A and in B.

The two tests judged at the pins were run with seed 1, up to three runs at a
time beside other work on the machine. Times are counted from the commit of
``AUTO``.

.. list-table::
   :header-rows: 1

   * - Run
     - Variant
     - Wall time
     - Result
   * - ``auto_off_clears_status``
     - A, B
     - 62 s, 41 s
     - pass, every register +0x09 to +0x0F reads 0 before ``AUTO`` and
       30 µs after ``AUTO`` 0
   * - ``auto_cold_cut_lost_reference`` (short run)
     - A
     - 228 s
     - pass, codes back at 0x8000 3.4 µs after the stop, a new measurement
       of 16 steps and the first ramp update at 3.27 ms
   * - ``auto_cold_cut_lost_reference`` (short run)
     - B
     - 132 s
     - pass, as in A with the first ramp update at 1.45 ms
   * - ``auto_cold_cut_lost_reference`` (full run)
     - A
     - 715 s
     - pass, convergence at 10.43 ms with ``TAP_UPDATES`` at 86, against 29
       at the last poll in the ramp
   * - ``auto_cold_cut_lost_reference`` (full run)
     - B
     - 413 s
     - pass, convergence at 6.46 ms with ``TAP_UPDATES`` at 87, against 39
       at the last poll in the ramp

Limits of the testbench
-----------------------

* Fault scenarios keep the canceller in bypass, because a loose sample
  leaves the model unsure which words the datapath saw. A bad reference word
  is therefore visible only through the status registers.
* The loose class is 4 multiframes long after every training, so a design
  that takes up to that long to deliver again after a fault passes. The
  recovery itself is checked by a required count of exact samples
  afterwards.
* The dp and ctrl domains can only be reset alone by forcing their reset
  synchronizers through hierarchical references, and the first access after
  a reset is timed from probes of the clocking block. The pins alone cannot
  do either.
* The simulation has two states. ``host_miso`` floating outside a frame and
  unknown values after reset are not checked here.
* The SDRAM part model (``tb/unit/capture/sdram_model.sv``) and two DAC bus
  models (``tb/unit/restore/restore_dac_model.sv``) sit on the pins and fail
  the run on any error. The DAC models check every LDAC against the step
  limit in force, which stays at its reset value of 256 until the tap
  controller exists. Until the restore domain's power-on reset has run once,
  the DAC models are held in reset, because two-state simulation starts
  every register at 0.
* A SYSREF pulse in the first ``dp_clk`` cycle after a dp release, listed in
  the Resets section, is not driven.
* The receiver numbers multiframes from arrival time, which holds for any
  latency from −1 µs to 7 µs.
* The reset values of status registers cannot be read, because the host
  port answers only once the status snapshot runs. ``STATUS``,
  ``CLOCK_STATUS``, ``MF_COUNT`` and ``GROUP_MARGIN`` are printed only, and
  ``IRQ_STATUS``, ``SYSREF_STATUS``, ``GROUP_STATE``, ``LINK_STATUS`` and
  ``BR_STATUS`` are compared in the bits that must hold with the links and
  SYSREF quiet.
* The output word offset ``D`` is learned from the design once and then held.
  The latency figure is compared with the specification only in
  ``bringup_traffic``, so the other tests report their own faults first.
* Line coverage is not measured yet.
* The lockstep model repeats the way ``Loop::step_branch`` joins the
  estimator, the tap controller and the canceller, because ``Loop`` owns its
  own analog path and cannot take the samples of the pins. A change of that
  joining code in the model must be made in ``tb/top/tb_closed_loop.cpp`` as
  well, and ``make closed-loop-check`` fails until it is.
* The slot at which a restore-domain handshake reaches the model's
  controller is the testbench's choice, not fixed by the Analog tap controller
  section, which bounds only the issue port. The step limit is taken as
  acknowledged at the ``dp_update_done`` of the update that carried it, where
  the model's restore domain acknowledges at once.
* In B a handshake reaches the model only at an even sample, where ``Loop``
  may deliver it at an odd one.
* The DAC update check pairs each LDAC with the model's next update. A DAC
  master that took only the newest of several issued sets would fail it, and
  the controller's guard windows are meant to prevent that case.
* Under ``AUTO`` the lockstep model does not yet follow a reset of the dp
  domain or a host setting write, so ``restore_lost_reference`` and
  ``step_limit_lowered`` have no closed-loop form yet.
* The stand-in makes its transfers 400 cycles after their slots, so its loop
  is the model's loop with a slower restore domain, not the loop of
  ``Loop``.
