Deterministic latency
=====================

The latency from the input pins to the output pins is set by one counter. A
board SYSREF pulse, sampled by ``dp_clk``, loads the local multiframe
counter, and the ASIC places its multiframe marker on the same SYSREF epoch.
Word ``n`` of every multiframe therefore owns a fixed slot on the local
counter, local cycles ``2n`` and ``2n + 1``. Each receive group writes its
words into its elastic buffer at the word index given by the marker, on its
own link clock. The datapath reads every buffer at the local counter minus a
fixed release offset, so the read time of a word depends only on its slot.
The phase of the link clocks, the eye position and the lane skew move the
write time but never the read time, and the latency repeats to the sample
after every reset and relock.

You can treat the local counter as the time base of the whole image. A word
whose slot starts at local cycle ``2n`` leaves the elastic buffer at a fixed
cycle after ``2n``, passes the canceller in a fixed number of cycles and
leaves the transmit link on the same local grid.

Local counter
-------------

The counter holds a cycle within the multiframe (0 to 1023) and a 16-bit
multiframe count. The SYSREF pin is sampled by an I/O register, passed
through a second register and edge-detected. A rising edge loads the counter
only while it is armed, which is after a ``dp_clk`` reset or relock and after
a host arm command (``sysref_arm``). The load gives the counter the value it
would have had counting from zero at the first edge that saw SYSREF high, so
cycle 0 of the multiframe starts at that edge.

A rising edge that arrives while the counter is not armed is only compared.
It must land on cycle 0 of a multiframe of the loaded counter. The multiframe
count is not compared, so SYSREF can come at any whole number of multiframes
(every 1, 3, 4, 5 or 8 multiframes, for example), and the period can change
without an alarm. Any other edge sets the sticky ``sysref_alarm`` and leaves
the counter alone, so a glitch cannot move the latency in mid-traffic. A load
that lands exactly on the running grid changes nothing, not even the
multiframe count, so a host arm with a steady SYSREF leaves the buffers and
links undisturbed. A load that moves the counter invalidates every elastic
buffer until it has refilled, and the latency then counts from the new
epoch.

The SYSREF pin must meet its setup and hold budget against ``dp_clk``. If it
does not, the counter can load one cycle early or late after a reset, and
the latency changes by one cycle without an alarm, because the alarm only
compares pulses after a load.

Arrival budget
--------------

The release offset must cover the latest arrival of a word in its buffer,
measured from the start of its slot, plus at least two cycles of margin. The
table gives the arrival budget in ``dp_clk`` cycles (8.138 ns).

.. list-table:: Arrival of a word in the elastic buffer
   :header-rows: 1

   * - Contribution
     - Cycles
     - Source
   * - ASIC launch after the slot start
     - 1.0
     - assumed, up to 8.1 ns after the SYSREF epoch
   * - Board flight and lane skew
     - 1.0
     - assumed, skew up to 3 UI (6.1 ns) and flight up to 1 ns
   * - Length of the word on the wire (8 UI)
     - 2.0
     - link format
   * - ``DELAYF`` setting, 127 taps of 25 ps
     - 0.4
     - tap step assumed
   * - Bit slip, up to 3 bits
     - 0.75
     - gearing
   * - ``IDDRX2F`` capture and link clock phase
     - 1.5
     - gearing model, ``CLKDIVF`` phase
   * - Receive pipeline, gearing output to EBR write
     - 6.0
     - RTL
   * - Link clock to ``dp_clk`` crossing
     - 1.0
     - write and read on unrelated edges
   * - SYSREF sampling uncertainty
     - 1.0
     - one cycle on either side of the epoch
   * - Total
     - 14.65, rounded up to 15
     -

The deskew depth (8 nibbles per lane) adds nothing to the arrival, because
the latest lane of a link sets its word timing and the earlier lanes are
delayed to meet it. The depth only bounds the skew that a link can absorb.

Release offset
--------------

The reference groups (R0a, R1a) are read ``ALIGN_LATENCY`` cycles earlier
than the received groups (R0b, R1b), so that the aligned reference ``x[n]``
and the received sample ``d[n]`` reach the canceller in the same cycle. The
reference groups therefore set the offset.

.. code-block:: text

   RELEASE_OFFSET - ALIGN_LATENCY >= arrival + margin = 15 + 2
   RELEASE_OFFSET >= 17 + ALIGN_LATENCY = 17 + 12 = 29   (ALIGN_LATENCY assumed)

``RELEASE_OFFSET`` is set to 30 cycles. The reference groups then read 18
cycles after the slot start with a budgeted margin of 3 cycles, and the
received groups read 30 cycles after it with 15 cycles. When the aligner's
own latency is known, set ``RELEASE_OFFSET`` to at least
``17 + ALIGN_LATENCY``.

Each group reports its measured margin as ``group_margin`` (signed, in
cycles). The buffer uses the spare read cycle of every slot to probe how
early the words arrive, and the figure is the read offset minus the worst
arrival seen since the group was last released. It has a resolution of one
word (2 cycles) and errs low by at least one cycle.

Pin-to-pin latency
------------------

A received sample leaves its buffer during cycle ``2n + RELEASE_OFFSET + 5``
(read address, EBR read, EBR output register, tag compare and output
register). The canceller adds ``CANCEL_LATENCY`` cycles. The transmit link
holds the sample for one cycle, builds the word on the next odd cycle of the
local counter, and presents its first nibble to the ``ODDRX2F`` three cycles
later. The first bit reaches the pin 1.25 cycles after that, as in the
``ODDRX2F`` model. Counted from the first bit of word ``n`` at the input
pins, the latency in ``dp_clk`` cycles is

.. code-block:: text

   latency = RELEASE_OFFSET + CANCEL_LATENCY + 10.25 + parity - t_launch
   parity  = 1 when RELEASE_OFFSET + CANCEL_LATENCY is even, else 0

where ``t_launch`` is the time from the slot start to the first bit at the
input pins (ASIC launch plus flight). The figure is fixed for a given board,
because every term is fixed after each reset and relock.

``CANCEL_LATENCY`` is the canceller's own figure, 10 cycles in both variants
(Datapath RTL section). The shell is the same in both variants, so only that
figure could differ.

.. list-table:: Pin-to-pin latency
   :header-rows: 1

   * - Variant
     - ``RELEASE_OFFSET``
     - ``CANCEL_LATENCY``
     - Latency (cycles)
     - Latency (ns)
     - Margin to 122.88 cycles
   * - A
     - 30
     - 10
     - 51.25 - ``t_launch``
     - at most 417.1
     - 71.6 cycles
   * - B
     - 30
     - 10
     - 51.25 - ``t_launch``
     - at most 417.1
     - 71.6 cycles

The requirement of 1 µs (122.88 cycles) holds as long as
``CANCEL_LATENCY + ALIGN_LATENCY`` stays below 94 cycles, with
``RELEASE_OFFSET = 17 + ALIGN_LATENCY``.

The unit testbench (``make link-test``) sets ``t_launch`` to 1 ns
(0.123 cycles) and uses a 16-cycle delay in place of the canceller. It
measures a pin-to-pin latency of 57.13 cycles, which equals the formula, and
the same figure after every link drop, relock and reset of the run.

Assumptions
-----------

* The ASIC launches the first bit of word ``n`` within 8.1 ns after the slot
  start, on the same SYSREF epoch. This figure is assumed.
* Lane skew is at most 3 UI (6.1 ns) and board flight at most 1 ns, both
  assumed.
* The ``DELAYF`` tap step is assumed to be 25 ps.
* The latencies of ``IDDRX2F`` and ``ODDRX2F`` are those of the simulation
  models. The silicon figures are assumed to be equal until measured. A
  difference shifts the pin-to-pin figure by a constant and the arrival by
  less than the margin.
* SYSREF comes at a whole number of multiframes (8.33 µs each), assumed. Its
  pin budget is open (Clock and reset plan, SYSREF budget).
