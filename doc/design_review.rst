Design review
=============

The plan was reviewed before design work by working concrete cases through
it: rates, buffer depths, clock crossings, resets, resources and pins. Only
faults that could be shown with a failing case are kept. Rows DR-1 to DR-10
come from the review of the first plan and R2-1 to R2-6 from a second review
of the adaptation and restore scheme. Rows R3-1 and later were found while
the specification was written, by working cases through the plan and through
the sections of the specification.

The checks below were found sound and have no row: the lane rates (7.86 Gb/s
in, 3.93 Gb/s out), the stream mapping and the two-cycle schedules in A and in
each half of B, the device fill, the pins per bank and the PLL input pins,
the use of 4 of 4 PLLs and 3 of 4 CLKDIVF, the separate PLL for
``sdram_clk`` (153.6 MHz and 245.76 MHz have no common VCO frequency), the
latency budget, the capture bandwidth of 2.95 Gb/s against 3.44 Gb/s and the
capture FIFO depth.

The *Covered by* column names the make target and, where one target holds
several cases, the test step, section or run. Top-level tests are run by
``make tb-top-short`` or ``make tb-top-full``, and the closed-loop runs by
``make model-runs``, whose verdicts are kept in the Closed-loop model runs
record. A row's status is *exists* when that test or run is in the
repository, and *not built yet* otherwise. Where a covering run exists but
misses its target, the status says so, and the row stays open until it is
met.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 28 20 10

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - serious
     - The radio reference stops. PLL URC loses lock and resets the dp and
       ctrl domains, which held the DAC masters, the last good codes and the
       good pointer. No restore runs, the history is lost, and the image
       starts cold when the reference comes back.
     - A restore domain on ``osc_clk``, reset at power-on only, holds the
       DAC masters, the last good codes and the restore sequencer. Tap codes
       reach it through a handshake.
     - ``make model-runs`` (fault-c_A, loss of lock of PLL URC), top-level
       test restore_lost_reference
     - exists (model run met), not built yet (restore_lost_reference fails
       on purpose until the tap units exist)
   * - DR-2
     - serious
     - The restore reach ignored the update in flight, the dither and the
       slow end of the oscillator. With 13.54 µs per update, 8 µs detection
       and 5 µs settling it allowed 6 updates, yet a dithered tap with an
       update in flight needs 7 (109.5 µs), and at the slow oscillator even 6
       updates take 101.6 µs.
     - ``N`` is derived from the worst detection, one update in flight, the
       DAC settling and the slowest update, minus one. The dither counts in
       the distance. ``osc_clk`` is timed at its fastest and budgeted at its
       slowest.
     - ``make model-runs`` (restore_A, restore_B at the largest legal
       distance, with an update in flight, at the slowest oscillator and the
       window with the least slack), ``make model-adapt-test`` (DAC master
       clamp and restore), ``make restore-test`` (restore_reach: the restore
       domain alone at the largest legal distance with a frame in flight at
       the slowest oscillator, A and B), and a top-level restore measured at
       the pins
     - exists (model runs met, worst 72.24 µs in A and 72.25 µs in B from
       384 codes with a frame in flight; restore-test met, 72.93 µs from the
       request at the port to the DAC settled against the unit's 90.625 µs),
       not built yet (top-level restore, which needs the tap controller)
   * - DR-3
     - serious
     - You lower the step limit from 64 to 8 while the taps are 320 LSB from
       the last good entry. A divergence then needs 40 updates (about
       567 µs) or breaks the new limit.
     - A lowered limit takes effect only once the taps are within reach of
       it, and reads return the limit in force.
     - ``make model-adapt-test`` (step limit in force), ``make
       tap-controller-test`` (case limit: lowered to 128 in the ramp while
       the taps are beyond its reach, A and B), top-level test
       step_limit_lowered
     - exists (model unit test, tap controller unit test), not built yet
       (step_limit_lowered fails until the closed-loop testbench's model
       follows a host write under ``AUTO``)
   * - DR-4
     - serious
     - The step limit was applied only before the crossing. A reset of the
       dp domain alone returns a toggle request to 0 and the master takes a
       phantom code 0 (a jump of 2348 LSB). A reset of the ctrl domain alone
       clears the master's code while the DAC keeps its output. A reset of
       the capture FIFO's write side alone sends 412 phantom entries to the
       SDRAM.
     - The DAC master clamps every change against the code it last wrote,
       which only power-on resets. Every handshake and FIFO is reset as a
       whole when either side is reset, with the other side's port idle. A
       capture aborts with a status.
     - ``make link-test`` (tb_link steps rx0_sclk reset alone and dp_clk
       reset alone), ``make test-regbus`` (dp reset alone with a commit
       pending, ctrl reset alone in mid-frame), ``make model-murphi``
       (domain resets of the capture path), ``make restore-test``
       (dp_reset, ctrl_reset and osc_power_on: each domain's reset alone in
       mid-traffic with an access in the first cycle after it, no phantom
       transfer or code step), ``make capture-test`` (reset_dp,
       reset_sdram and reset_ctrl: each alone in mid-capture with a trigger
       or register read in the first cycle after it), top-level test
       domain_resets
     - exists (link-test, test-regbus, model-murphi, restore-test,
       capture-test and domain_resets met)
   * - DR-5
     - serious
     - Receive link 0 stops in A. The elastic buffer's read side follows
       only its own counter and reads the 512 old words again every
       8.33 µs, and they reach the DFE with good framing. In B with link 1
       down, every odd output sample and the odd reference samples of the
       even half are old.
     - A 4-bit epoch tag in the spare EBR bits marks old words stale. A
       stale word gives a zero output sample, freezes adaptation and counts
       as a lost reference.
     - ``make link-test`` (tb_link step link 1 stopped for 17 multiframes,
       PLL unlocked), top-level tests link_drop and short_frames in A and B
     - exists (link-test, short_frames and link_drop met in A and B)
   * - DR-6
     - moderate
     - After a relock of PLL URC a one-shot SYSREF never reloads the
       multiframe counter, so the latency lands anywhere. If every periodic
       pulse reloads it, a glitch moves the latency in traffic. An
       unbudgeted SYSREF edge can land one cycle later after some resets, a
       whole sample in B.
     - SYSREF loads the counter only while armed (after a reset or relock,
       or by the host). Later pulses are compared and raise an alarm. The
       SYSREF pin has its own timing budget.
     - ``make link-test`` (tb_link step stray SYSREF pulse, and the
       pin-to-pin latency after every drop and reset), top-level tests
       pll_relock, sysref_glitch, sysref_move_count and
       sysref_arm_clears_loaded. The pin budget is placed against the routed
       clock route (Clock and reset plan, SYSREF budget).
     - exists (link-test, pll_relock, which fails only its latency check,
       see R3-11, sysref_glitch, sysref_move_count and
       sysref_arm_clears_loaded). The pin budget is open, because the
       insertion delay of ``dp_clk`` has no figure in the tools
   * - DR-7
     - serious
     - From cold, one snapshot gave both the analog start codes and the
       canceller's start coefficients. The analog ramp brings the leakage to
       −25 dBc while the canceller still subtracts the whole estimate, so
       the output is about −0.5 dBc, 24.5 dB above the received power.
       Divergence fires, restores the taps from before the ramp, and the
       cycle repeats.
     - The canceller stays in bypass until the analog stage reports
       convergence. Its start coefficients come from a fresh snapshot taken
       after that, and again after every restore.
     - ``make model-runs`` (coldseq_A, coldseq_B), top-level test of the
       sequence
     - exists (cold start met, later dips missed), not built yet
       (top-level test)
   * - DR-8
     - serious
     - The estimator's sample-spaced channel cannot be turned into DAC codes
       without the RF response of each tap. A tap phase error of 30° leaves
       −5.7 dB, and 90° gives +3 dB, so convergence in 20 ms fails.
     - The tap response matrix G is measured at cold start (a baseline and
       one snapshot per stepped code, about 2 ms), and the 8 codes are solved
       by least squares.
     - ``make model-runs`` (taperr_A, taperr_B: tap phase errors up to 180°
       and gain errors)
     - exists (met)
   * - DR-9
     - serious
     - The dither gradient came from raw power differences of separate
       windows. At −25 dBc with a −48 dBc dither, a 1 dB code error changes
       the power by only 0.3 dB, so a reference power change above 0.3 dB
       between windows reverses the gradient.
     - The gradient correlates the residual with the reference through each
       code's measured response, so the reference power cancels. The model
       compared it with the power difference, and the Analog tap controller
       section records the choice.
     - ``make model-runs`` (power_A, power_B with reference power and load
       steps, compare-corr_A, compare-power_A, compare-power-total_A)
     - exists (missed at the 50 % to 100 % load step)
   * - DR-10
     - moderate
     - With a 66.7 µs detection window ``N`` falls to 2, and every step
       waits for a new good entry (48.4 µs per step). A start 16,384 codes
       away with a limit of 32 then takes 24.8 ms before any dither.
     - An entry becomes good from its own windows. The Analog tap controller
       section states the smallest step limit and the largest detection
       window that still converge in 20 ms, and the register bus rejects
       values outside them. Only changed codes are written, together on
       LDAC.
     - ``make model-runs`` (limits_A, limits_B: smallest step limit at the
       largest window), top-level test register_bus (range checks of the
       registers that are built)
     - exists (model runs met), not built yet (range checks of
       ``STEP_LIMIT`` and ``DET_WINDOW``)
   * - R2-1
     - serious
     - The uplink signal in the received stream is counted as leakage
       residual. Normal uplink traffic raises the residual above the last
       good entry's power, and divergence fires without any fault.
     - The divergence rule judges only the part of the received stream that
       correlates with the reference, with an allowance for the uncorrelated
       power that leaks into it.
     - ``make model-runs`` (fault-a_A and fault-a_A_nofix, uplink bursts)
     - exists (met, fault shown)
   * - R2-2
     - serious
     - The leakage really changes (for example the antenna match). The last
       good codes are no longer good, so after the restore the residual
       stays above the margin, and the branch restores again and again.
     - After every restore the controller measures again at the restored
       codes. If the residual is still too high, it starts a new cold start
       from those codes without the host.
     - ``make model-runs`` (fault-b_A and fault-b_A_nofix, step change of a
       leakage path)
     - exists (met, fault shown)
   * - R2-3
     - serious
     - The radio reference is lost. PLL URC resets the ctrl domain and the
       step limit returns to its reset value, so the restore that follows
       steps by more than you had set (256 against 128 with the present
       register range).
     - The restore domain holds its own copy of every safety setting, reset
       at power-on only. A value crosses to it only on a host write, and
       reads return the copy.
     - ``make model-runs`` (fault-c_A and fault-c_A_nofix), top-level test
       with the limit at 128 and the radio reference stopped
     - exists (model run met, fault shown), not built yet (top-level test)
   * - R2-4
     - serious
     - The residual worsens slowly, a little less than the margin per entry.
       Every new entry is judged good against the one before, so the good
       pointer follows the divergence and no alarm is ever raised.
     - An entry is judged against a baseline that moves down with better
       entries and up only at an explicit reconvergence. Eight tracking
       updates held at the reach with no new good entry raise a divergence
       and restore the last good codes.
     - ``make model-runs`` (fault-d_A, fault-d_B and their runs without the
       fix)
     - exists: the alarm is raised in A and B, and B shows the fault
       without the fix. Not met in A after three attempts: the restored
       residual is 27.92 dB against its bound of 28.46 dB, best 28.42 dB.
       The leakage drift while the walk holds the taps and the walk's first
       step, which the good margin accepts, already cost 3.04 dB, and A
       without the fix restores the first step's codes as well
   * - R2-5
     - serious
     - After a reset of the dp domain alone the tap controller starts from
       the idle codes while the DAC still holds the restored codes (say
       0x9000). Its first measurement step of +128 asks for 0x8080, the
       master's clamp turns it into −128 from 0x9000, and that column of G
       has the wrong sign.
     - The DAC master returns the codes last written to ``dp_clk``, and the
       controller loads them after every reset of the dp domain and every
       restore, before it issues a code.
     - ``make model-runs`` (fault-e_A and fault-e_A_nofix), top-level dp
       reset test with the DAC away from its idle codes
     - exists (model run met, fault shown), not built yet (top-level test)
   * - R2-6
     - serious
     - The epoch tag has 4 bits and wraps every 16 multiframes (133.3 µs).
       A link that stops leaves its last words in the buffer, and their tag
       matches again 16 multiframes later, so old samples are replayed as
       good for one multiframe in every 16.
     - Each group has an invalid latch. A stopped link clock, a link drop or
       a tag mismatch sets it, and only a fresh learn and verify of the
       epoch clears it, as the Sample-link shell section describes.
     - ``make link-test`` (tb_link step link 0 clock stopped for 16
       multiframes, lock held), top-level test tag_wrap
     - exists (link-test and tag_wrap pass)
   * - R3-1
     - serious
     - You enable the lost reference interrupt and the radio reference
       stops. PLL URC resets the ctrl domain, which holds ``IRQ_STATUS``,
       ``IRQ_ENABLE`` and the drive of ``host_irq_n``. The pin stays high
       through the outage, and after the relock the enable is 0 and the
       lost reference bit is clear, so you never learn of the restore.
     - The supervisor events are sticky in the restore domain, their
       enables are part of the copy of the safety settings, and
       ``host_irq_n`` is driven from the restore domain.
     - top-level test irq_reference_lost (radio reference stopped for
       30 µs with the lost reference interrupts enabled: ``host_irq_n`` low
       while the ctrl domain is in reset, ``IRQ_STATUS`` bits 8 and 9 and the
       enables readable after the relock, a restore counted, the pin high
       again after the clear), A and B
     - exists
   * - R3-2
     - serious
     - You raise the step limit from 128 to 1024 during the G measurement.
       If the tap controller takes the new limit before the DAC master does,
       it asks for a step of +256 that the master clamps to +128. The
       measured column of G is then half its size, and the controller
       believes a code that the DAC does not hold.
     - A raised limit is in force in the restore domain first, and the
       controller uses it only after the acknowledge. The limit travels on
       the tap code handshake in order with the updates.
     - ``make model-adapt-test`` (step limit in force), ``make
       tap-controller-test`` (case limit: raised to 1024 during the G
       measurement, every update's codes and limit and the acknowledge
       against the model, A and B), RTL test at the top level that checks
       that the master never clamps
     - exists (model unit test, tap controller unit test), not built yet
       (the master's clamp count at the top level)
   * - R3-3
     - serious
     - The image is configured again while the radio runs, and the DACs keep
       their codes (say 0x9000 on one channel). The master starts from the
       idle code 0x8000, so its first write of 0x8080 moves that channel by
       3968 LSB although the clamp allowed 128.
     - None in RTL, because the DACs have no readback pin. The board must
       reset the DACs to mid-scale whenever the image is configured, and the
       DAC masters section states this assumption.
     - none, board assumption
     - not applicable
   * - R3-4
     - moderate
     - A capture has finished and waits for readback. PLL ULC loses lock
       alone for 100 ms, so the SDRAM is not refreshed for longer than its
       64 ms retention. The committed page count is kept through the reset,
       and the readback returns corrupted words with nothing in the status
       to say so.
     - Every reset of the sdram domain is recorded in the capture status
       until the next trigger, even after the capture has finished.
     - sdram-only reset test after a finished capture
     - not built yet
   * - R3-5
     - moderate
     - The host starts a frame while the ctrl domain is in reset. When the
       reset ends in the middle of the frame, a slave that takes the reset
       value of ``host_cs_n`` as high sees a falling edge and decodes the
       rest of the frame from a wrong bit, for example data bits as a write
       command.
     - A frame is taken only after the slave has sampled ``host_cs_n`` high
       after its reset, so a frame that began during the reset is ignored
       to its end.
     - ``make test-regbus`` (ctrl reset alone in mid-frame, access in the
       first cycle after a ctrl reset)
     - exists
   * - R3-6
     - moderate
     - In A, the clock of receive link 0 glitches and PLL LLC relocks. The
       single ``sync_req`` pair makes the ASIC send training on every lane,
       so link 1 leaves data mode too, and branch 1 loses its reference and
       restores although its link was sound.
     - None in the pins, because the requirements fix 28 LVDS pairs and one
       sync request. The Resets section states the effect, and link 1
       realigns without a reset of its own domain.
     - top-level test domain_resets, whose log shows link 1 in training for
       about 116 µs after a reset of rx0 alone. No check yet asserts the
       restore and recovery of branch 1.
     - exists (effect logged, not checked)
   * - R3-7
     - serious
     - A restore starts while the DAC master has sent the frames of channels
       0 to 3 of an update. If the master dropped the rest of that update,
       the DAC's input registers would keep the new codes of those
       channels, and a channel that the restore does not need to write would
       take the dropped code at the restore's LDAC, a step that the master
       never clamped and does not know about.
     - The master always finishes an update, LDAC included, and the restore
       budget counts one whole update in flight (17.53 µs at the slowest
       oscillator), not one frame.
     - ``make model-adapt-test`` (restore with an update in flight), DAC
       master RTL test that starts a restore at every frame of an update
     - exists (model unit test), not built yet (RTL test)
   * - R3-8
     - serious
     - With a step limit of 256 and a dither of 64, a tracking update moved
       the dithered code from ``c - 64`` to ``c + 256`` and put the next
       code's ``+64`` on top of its own step, because only the step was
       clamped. The DAC master cut the resulting change of 320 to 256, so the
       DAC lagged the controller by 64, the next ``+d`` window measured the
       wrong offset, and the history recorded codes that the DAC never held.
     - Each step is clamped to the step limit minus the dither, so that no
       write, dither included, moves a code by more than the limit, as the
       Analog tap controller section states.
     - a model run that counts the master's clamps outside restores (must
       be 0), and the DAC bus model's clamp check at top level
     - not built yet
   * - R3-9
     - moderate
     - The Clock and reset plan assumes a SYSREF period of 4 multiframes,
       but the shell checks pulses on a grid of 8 multiframes and the
       testbench drives 8. With pulses every 4 multiframes, every second
       pulse is off the shell's grid: the alarm is raised every 66.7 µs, and
       when you arm SYSREF in traffic and an off-grid pulse takes the arm,
       the counter is reloaded 4 multiframes away. Every elastic buffer sees
       the jump, drops its groups and learns the epoch again, so both
       branches lose their reference and restore.
     - The shell compares a pulse only with the position within the
       multiframe, which makes the period irrelevant as long as it is a
       whole number of multiframes. The shell has no period parameter.
     - ``make link-test`` (tb_link steps SYSREF every 1, 3, 5 and 4
       multiframes, stray pulse with SYSREF every 3 multiframes, host arm on
       the grid, host arm with SYSREF moved by 100 cycles), top-level tests
       sysref_glitch, sysref_period_3 (also in the short run, B) and
       sysref_period_4 (full run), each with a host arm in traffic
     - fixed, and the Clock and reset plan no longer assumes a period. All
       the tests named pass.
   * - R3-10
     - minor
     - The Host registers section says that reads have no side effects, but
       every read of the capture data register takes a half word from the
       readback FIFO. A host tool that dumps the registers with a burst read
       from 0x0400 reaches that register and throws away readback data
       without a trace.
     - The Host registers section marks the capture data register as the
       one register whose read has an effect, and a dump must stop before
       it.
     - ``make test-regbus`` (capture port register: advanced once per word
       taken, never by a prefetch, a write or a burst that only reaches it),
       top-level test capture (successive reads of ``CAP_DATA`` return the
       halves of successive captured words), ``make capture-test``
     - exists
   * - R3-11
     - moderate
     - The Deterministic latency section derives a release offset of at
       least 29 cycles (a worst arrival of 14.65 cycles, 2 cycles of margin
       and the aligner's 12 cycles) and sets 30, which is also the shell's
       default. The top level builds the shell with 28. The reference groups
       are then read 16 cycles after their slot, which leaves 1.35 cycles of
       budgeted margin, less than the 2 cycles that the plan requires, and
       the pin-to-pin latency is 2 cycles shorter than the section states.
       Every top-level test fails its latency check on this, in A and B
       (49.25 cycles measured against 51.25).
     - The top level uses the offset that the Deterministic latency section
       derives, and the configuration apply cycles of the register bus
       follow from the same parameter instead of fixed values.
     - top-level test arrival_margin (ASIC launch 9.1 ns and skew 3 UI,
       ``GROUP_MARGIN`` of every group) and the latency check of every
       top-level test
     - fixed: the top level builds the shell with 30, and arrival_margin
       and the latency check of every short top-level test pass (51.25
       cycles in A and B)
   * - R3-12
     - moderate
     - The Supervisor and restore section derives ``N`` with a DAC settling
       time of 2 µs, while the Clock and reset plan assumes 5 µs for the
       part. At the reset window (``DET_WINDOW`` 8) ``N`` is 3, and the
       model's own test allows a restore of ``N + 1`` updates. With the
       5 µs part that restore takes 9.50 + 17.53 + 4 × 17.53 + 5 =
       102.2 µs. The controller also starts its measurement windows 2 µs
       after an update, while the DAC still moves for 3 µs more.
     - One assumed settling time for the DAC, the larger one until a part
       is chosen, used by the restore timeline, the controller's guard time
       and the analog model. With 5 µs, ``N`` at window 8 becomes 2.
     - ``make model-runs`` (restore_A and restore_B)
     - fixed otherwise: both sections now assume 2 µs (full-scale step to
       1 LSB), and restore_A and restore_B meet 100 µs at 72.24 and 72.25 µs.
       A 5 µs part would need ``N`` derived again.
   * - R3-13
     - moderate
     - A single bit error on a reference lane gives one word with a bad CRC.
       The shell keeps the link up and delivers that word as stale, as it
       should, but the lost reference rule fires on any stale reference
       sample in a window. The branch then bypasses the digital canceller,
       restores the analog taps and measures again, although the reference
       was never lost.
     - The lost reference rule fires when the link leaves data mode, or on
       a run of stale reference samples as long as the shell's own drop
       rule. An isolated stale sample only blocks the updates and the window
       that use it.
     - ``make link-test`` (tb_link step two bad words on R0a), top-level
       test reference_crc (full run only), ``make model-runs`` (crcerr_A,
       crcerr_B and their runs without the rule)
     - fixed: the top level and the model count four stale reference words
       in a row. reference_crc passes in A and B on seeds 1 to 3, and the
       crcerr runs keep 52.6 dB or more through 360 errors
