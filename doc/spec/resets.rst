Resets
======

Every clock domain has its own reset. It is asserted asynchronously and
released synchronously, through two stages clocked by the domain's own clock,
once every source of that reset has cleared. A domain's reset follows loss of
lock of its PLL, so a stopped or disturbed input clock resets exactly the
domains that the clock drives. The restore domain on ``osc_clk`` is reset only
at power-on.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clocks
     - Reset sources
     - Logic
   * - rx0
     - ``rx0_eclk``, ``rx0_sclk``
     - ``rst_n``, PLL LLC not locked
     - receive gearing, alignment and CRC of link 0, write side of the R0a
       and R0b elastic buffers
   * - rx1
     - ``rx1_eclk``, ``rx1_sclk``
     - ``rst_n``, PLL LRC not locked
     - the same for link 1 and the R1a and R1b buffers
   * - dp
     - ``tx_eclk``, ``dp_clk``
     - ``rst_n``, PLL URC not locked
     - read side of the elastic buffers, datapath units, transmit link,
       multiframe counter and SYSREF, write side of the capture FIFO
   * - sdram
     - ``sdram_clk``
     - ``rst_n``, PLL ULC not locked
     - SDRAM controller, read side of the capture FIFO, write side of the
       readback FIFO
   * - ctrl
     - ``ctrl_clk``
     - ``rst_n``, PLL URC not locked
     - host SPI slave, register file, read side of the readback FIFO
   * - osc
     - ``osc_clk``
     - power-on only
     - supervisor, DAC masters, last good codes, restore sequencer, copy of
       the safety settings

The release of the dp domain also waits for the divider phase check of
``dp_clk`` described in the Clock and reset plan. Because PLL URC drives both
``dp_clk`` and ``ctrl_clk``, the dp and ctrl domains are reset together in
operation. The testbench still resets each of them alone, by forcing its
reset, and the tables below give the outcome for that case too.

Rules for every domain
----------------------

These rules hold for every reset, and the tables below only apply them.

* No port accepts a transfer while the logic behind it is in reset. A
  transfer that began during the reset is ignored up to its end, and the
  first transfer that begins after the release is accepted.
* While a domain is in reset, every pin that it drives sits at the idle value
  given in the pin table below, from the moment the reset asserts unless the
  table gives a later point.
* Every handshake and FIFO across a domain boundary is reset as a whole when
  either side's domain is reset. Both halves are cleared by the union of the
  two domain resets, asserted asynchronously in both, and each half leaves
  reset through its own synchronizer. The side that is not in reset sees its
  port idle: no request pending, nothing to read and no room to write.
* No reset creates a transfer. A receiving half acts only on a request that
  was raised after both halves had left reset, so a request or pointer that
  returns to its reset value is never taken for a new one.
* A reset of either side of the capture FIFO aborts a running capture and
  records the cause in the capture status.
* Sticky events of the restore domain, the DAC codes last written, the last
  good codes and the copy of the safety settings survive every reset except
  power-on.

Block RAM contents are not cleared by a reset. Every reader of a block RAM
must therefore treat its contents as invalid until they have been written
again, and the elastic buffers do so through their epoch tag and the group
state, as described in the Sample-link shell section.

Pins during a reset
-------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Driven by
     - Value while the domain is in reset
   * - ``tx_lane[7:0]``
     - dp
     - all bits 0, so every word fails the CRC and the DFE sees no valid
       sample
   * - ``tx_clk``
     - dp
     - held low
   * - ``sync_req``
     - dp
     - low, so a reset of the dp domain alone does not make the ASIC
       retrain
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``
     - sdram
     - ``sdram_cke`` low with a NOP command (``sdram_cs_n`` low,
       ``sdram_ras_n``, ``sdram_cas_n`` and ``sdram_we_n`` high), so the
       SDRAM registers no command while ``sdram_clk`` may be unsteady, and
       the initialization sequence starts from the state it expects.
       ``sdram_cke`` and ``sdram_cs_n`` take these levels as the reset
       asserts. ``sdram_ras_n``, ``sdram_cas_n`` and ``sdram_we_n`` are I/O
       registers that can reset only to 0, so they take their high level
       from the stage before them at the first ``sdram_clk`` edge of the
       reset. With ``sdram_cke`` low the SDRAM registers nothing meanwhile
   * - ``sdram_dq[31:0]``
     - sdram
     - not driven
   * - ``sdram_dqm[3:0]``
     - sdram
     - high from the first ``sdram_clk`` edge of the reset, for the same
       reason as ``sdram_ras_n``
   * - ``host_miso``
     - ctrl
     - not driven
   * - ``host_irq_n``
     - osc
     - never reset after power-on, follows the pending events
   * - ``dac0_*``, ``dac1_*``
     - osc
     - never reset after power-on

Effect of one domain's reset
----------------------------

Each row is the reset of one domain alone, held long enough for every
synchronizer to see it, during full traffic. The last two rows are the
combined resets that occur in operation.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Reset
     - rx0 and rx1
     - dp
     - sdram
     - ctrl
     - osc
     - Pins
   * - rx0
     - rx0 returns to training. Link 1 leaves data mode as well, because
       the single sync request makes the ASIC send training on every lane,
       and it aligns again without a reset of rx1.
     - R0a and R0b read stale. In A branch 0 sends zero samples and freezes
       adaptation, in B the even output samples are zero and the branch
       freezes. The same follows for link 1 while it retrains.
     - A running capture continues, and stale samples are stored as zero.
     - ``LINK0_UP`` and ``LOCK_LLC`` clear and their ``IRQ_STATUS`` events
       are set. The group registers of R0a and R0b read their reset values,
       and ``GROUP_CRC`` of those groups restarts.
     - Lost reference on every branch that link 0 feeds (branch 0 in A, the
       branch in B), then a restore.
     - ``sync_req`` high until both links are aligned again.
   * - rx1
     - As rx0 with the links exchanged.
     - As rx0 with R1a, R1b and branch 1 (odd output samples in B).
     - As rx0.
     - As rx0 with ``LINK1_UP`` and ``LOCK_LRC``.
     - Lost reference on branch 1 in A, on the branch in B.
     - As rx0.
   * - dp
     - The write sides keep running and both links stay in data mode.
     - Configuration set back to its reset values (every branch in bypass,
       adaptation off), multiframe counter lost and SYSREF armed, tap
       controllers wait for the returned DAC codes, canceller accumulators
       and coefficient snapshot cleared.
     - Capture FIFO reset. A page burst in progress is ended and not
       committed, and the capture aborts with the cause reset. A readback
       continues, and refresh goes on.
     - Handshakes to and from dp reset. A pending ``CFG_COMMIT``,
       ``COEF_SNAP`` or ``SYSREF_CTRL`` command is dropped, reads 0 and is
       not applied. ``IRQ_STATUS`` bit 5 is set. Commands are rejected with
       ``BUSY`` until dp is released.
     - No restore, because ``dp_clk`` keeps running. The tap code and good
       entry handshakes are idle, the DAC keeps its codes, and they are
       returned to the tap controllers after the release.
     - ``tx_lane`` all zero and ``tx_clk`` low, ``sync_req`` low,
       ``sysref`` ignored.
   * - sdram
     - None.
     - Capture FIFO reset and the capture writer idle. The datapath is not
       affected.
     - Controller, capture sequencer and readback engine reset. The
       controller repeats the whole initialization of the SDRAM, the 100 µs
       power-up wait included. Refresh stops during the reset, so the stored
       words survive only a reset shorter than the part's retention time.
     - Readback FIFO reset, a readback ends with the readback aborted flag.
       A running capture aborts with the cause reset. The committed page
       count is kept, and the capture status records the memory reset even
       when the capture had finished, because nothing else tells you that
       the words may be lost. ``LOCK_ULC`` clears.
     - None. The SDRAM clock is not a reference.
     - ``sdram_cke`` low with a NOP command, ``sdram_dq`` not driven.
   * - ctrl
     - None.
     - Handshakes to and from ctrl reset. A commit in flight is applied whole
       or not at all. The datapath keeps its applied set and keeps running.
     - Readback FIFO reset and the readback engine stopped. A running
       capture is aborted, and the capture status reads its reset value
       afterwards.
     - Register file back to its reset values, SPI slave idle. Registers
       that you read back (set registers included) no longer show the
       applied set, so you must rewrite every set register before the next
       commit.
     - Safety settings and sticky events are kept. The host handshakes idle,
       and the supervisor goes on without the host.
     - ``host_miso`` not driven. ``host_irq_n`` still follows the restore
       domain.
   * - URC loses lock (dp and ctrl)
     - As for dp.
     - As for dp.
     - As for dp and ctrl together. PLL ULC runs from a second copy of the
       same radio reference, so it usually loses lock too and the sdram row
       applies as well.
     - As for ctrl, and ``IRQ_STATUS`` bit 5 is set after the release.
     - ``dp_clk`` stops, so the clock rule restores every branch.
     - As for dp and ctrl. The host SPI port does not answer until URC is
       locked again.
   * - ``rst_n``
     - Every domain except osc is reset. The sum of the rows above applies.
     -
     -
     -
     - ``dp_clk`` stops while the edge clock sequencers restart, so the
       clock rule restores every branch once ``rst_n`` has been low for 64
       ``osc_clk`` cycles. Nothing in osc is reset.
     - Every pin at its reset value except ``host_irq_n`` and the DAC pins.

First access after a reset
--------------------------

The testbench starts an access in the first cycle after each reset ends. The
outcome is the same as for any later access except where the table says
otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - First access after its domain's release
     - What it sees
   * - Host SPI (ctrl)
     - a frame whose ``host_cs_n`` falls in the first ``ctrl_clk`` cycle
     - The frame is accepted. A frame is taken only after the slave has
       sampled ``host_cs_n`` high at least once after the release, so a frame
       that began during the reset is ignored up to its end. Reads return
       reset values, except the safety settings, ``TAP_CODE`` and the
       supervisor events, which come from the restore domain.
   * - Host SPI, command to dp
     - ``CFG_COMMIT``, ``COEF_SNAP`` or ``SYSREF_CTRL`` while dp is still in
       reset or its handshake has not left reset
     - rejected with ``BUSY``
   * - Receive links (rx0, rx1)
     - the first word after the release
     - Nothing is passed on until the group is aligned and in data mode.
       Words read meanwhile are stale.
   * - ``sysref`` (dp)
     - a pulse in the first ``dp_clk`` cycle
     - The counter is armed by the reset, so the first pulse sampled after
       the release loads it.
   * - Transmit link (dp)
     - the first output word
     - Words carry a valid CRC from the first word built after the release,
       with zero samples until the receive groups deliver samples that are
       not stale. The marker follows the local counter, which moves once to
       the SYSREF grid at the first pulse.
   * - SDRAM (sdram)
     - a capture trigger in the first cycle
     - The trigger waits in its handshake and is taken once the controller
       has finished the initialization sequence of the SDRAM, so the capture
       starts then.
   * - DAC master (osc) from a tap controller
     - the first tap code after a dp release
     - A tap code is accepted only after the controller has loaded the codes
       that the master returned to it. A code sent earlier is dropped and
       counted.
