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
       frames for illegal commands and cut-short writes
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
       event, exact again afterwards at the same latency.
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
       the alarm count up by one and not again on later pulses, a commit still
       lands on the same multiframe, no latency change; then a host arm in
       traffic reloads the counter onto the same grid.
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
   * - ``sysref_period_3``
     - ``sysref_glitch`` with SYSREF every 3 multiframes.
     - R3-9
     - B
   * - ``checker_canary``
     - ``bringup_traffic`` with one expected sample corrupted on purpose
       (``+corrupt_expected``); passes only if the run fails on that sample.
     - checker self-check
     - A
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
     - Radio reference stopped in traffic, restore within 100 µs, no cold
       start. Fails until the tap controller and DAC masters are built.
     - DR-1
     - full only
   * - ``step_limit_lowered``
     - Step limit lowered during adaptation, then divergence. Fails until
       the tap controller and DAC masters are built.
     - DR-3
     - full only

``tb-top-short`` runs every CI test above once (seed 1, 2 to 3 multiframes of
traffic after bring-up), two runs at a time. ``tb-top-full`` runs every test
in both variants with seeds 1, 2 and 3 and 6 to 40 multiframes of traffic,
three runs at a time.

The findings DR-2, DR-7, DR-8 and DR-9 concern the tap controller, the
estimator and the restore bound, which the bit-exact and analog models cover
in their own runs. This testbench does not cover them.

Results
-------

``make tb-top-short`` (seed 1) on the RTL of this revision passes every run,
25 of 25 with the self-test and the checker canary, in A and B. In every run
the latency stayed within 1.3 ps of its first value across drops, stalls,
resets and relocks, the SDRAM part model and the two DAC bus models reported
no error, and the DAC pins stayed idle because no tap controller issues codes.

The full run (``make tb-top-full``) was last run before the capture path and
the restore domain were in the top level, and ``sysref_period_4`` and
``sysref_period_3`` pass in it since the SYSREF change (Link shell section).
``restore_lost_reference`` and ``step_limit_lowered`` fail on purpose,
because ``STEP_LIMIT`` is rejected while the tap controller is missing.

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
