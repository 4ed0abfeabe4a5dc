Clock and reset plan
====================

The image runs from four PLLs, one in each corner, and the internal
oscillator. The two receive PLLs lock to the link clocks forwarded by the ASIC.
PLL URC locks to the radio reference and makes the transmit edge clock, the
datapath clock and the control clock. PLL ULC locks to a second copy of the
radio reference and makes the SDRAM clock. The SDRAM clock cannot share PLL
URC, because a VCO common to 153.6 MHz and 245.76 MHz must run at a multiple
of 1228.8 MHz, above the 400 to 800 MHz VCO range.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Use
   * - ``rx0_eclk``
     - 245.76 MHz
     - PLL LLC CLKOP, ECLK0 of bank 6
     - IDDRX2F of receive link 0
   * - ``rx0_sclk``
     - 122.88 MHz
     - left CLKDIV0 of ``rx0_eclk``
     - receive alignment and elastic buffer write, link 0
   * - ``rx1_eclk``
     - 245.76 MHz
     - PLL LRC CLKOP, ECLK1 of bank 3
     - IDDRX2F of receive link 1
   * - ``rx1_sclk``
     - 122.88 MHz
     - right CLKDIV1 of ``rx1_eclk``
     - receive alignment and elastic buffer write, link 1
   * - ``tx_eclk``
     - 245.76 MHz
     - PLL URC CLKOP, ECLK0 of banks 2 and 3
     - ODDRX2F of the transmit lanes and clock
   * - ``dp_clk``
     - 122.88 MHz
     - right CLKDIV0 of ``tx_eclk``
     - datapath, transmit gearing, elastic buffer read, capture write
   * - ``ctrl_clk``
     - 30.72 MHz
     - PLL URC CLKOS
     - register bus and host SPI slave
   * - ``sdram_clk``
     - 153.6 MHz
     - PLL ULC CLKOP
     - SDRAM controller
   * - ``sdram_clk_shift``
     - 153.6 MHz
     - PLL ULC CLKOS, 270° after CLKOP
     - SDRAM pin clock through an ``ODDRX1F``
   * - ``osc_clk``
     - 28.18 MHz nominal
     - OSCG, divider 11
     - supervisor, DAC masters, last good codes, restore sequencer

PLL URC also gives a 122.88 MHz output on CLKOS2 from the same VCO. The shell
compares the phase of ``dp_clk`` with it after every relock and corrects the
divider with ALIGNWD, so the transmit bit timing repeats.

PLL settings
------------

The settings are those printed by ``ecppll`` (Project Trellis 1.4) for the
frequencies above. Every PLL feeds back from CLKOP.

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - Outputs (divider)
     - PFD
     - VCO
   * - LLC
     - ``rx0_clk``, 122.88 MHz
     - 1
     - 2
     - CLKOP 245.76 MHz (2)
     - 122.88 MHz
     - 491.52 MHz
   * - LRC
     - ``rx1_clk``, 122.88 MHz
     - 1
     - 2
     - CLKOP 245.76 MHz (2)
     - 122.88 MHz
     - 491.52 MHz
   * - URC
     - ``ref_clk``, 30.72 MHz
     - 1
     - 8
     - CLKOP 245.76 MHz (2), CLKOS 30.72 MHz (16), CLKOS2 122.88 MHz (4)
     - 30.72 MHz
     - 491.52 MHz
   * - ULC
     - ``ref_clk_sdram``, 30.72 MHz
     - 5
     - 25
     - CLKOP 153.6 MHz (4), CLKOS 153.6 MHz (4) three VCO periods
       (270°) after CLKOP
     - 6.144 MHz
     - 614.4 MHz

Edge clocks and dividers
------------------------

Each side of the die has two edge clocks per bank and two CLKDIVF. CLKDIVF
``n`` of a side can only be driven from ECLK ``n`` of one of that side's two
banks. On the right, ``tx_eclk`` and ``rx1_eclk`` therefore need different
ECLK indices. ``tx_eclk`` uses ECLK0 in banks 2 and 3 with CLKDIV0, and
``rx1_eclk`` uses ECLK1 in bank 3 with CLKDIV1. On the left, ``rx0_eclk`` uses
ECLK0 of bank 6 with CLKDIV0, and CLKDIV1 is spare. Three of the four CLKDIVF
are used.

Note that nextpnr 0.11.1 gives each bank's ECLK index to the first gearing
cell that it meets in instance-name order and does not consider the shared
CLKDIVF. The packer stops with ``failed to route bank 3 ECLK0`` unless the
ODDRX2F that drives ``tx_clk`` sorts ahead of every IDDRX2F of receive link 1.
You must name that instance accordingly. The stub of ``make pins-place`` shows
both outcomes when its instance is renamed.

Each edge clock is started with the usual sequence: its ECLKSYNCB is stopped
while the CLKDIVF is reset, and restarted after the reset is released, so the
divider starts on a known edge.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously by a two-stage synchronizer in its own clock. A domain with a
PLL is held in reset while ``rst_n`` is low or its PLL is not locked, so a
stopped link clock or radio reference resets the domains behind it. The
``osc_clk`` domain is reset at power-on only. Neither ``rst_n`` nor a PLL's
lock reaches it, so a restore still runs when every PLL has stopped.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset asserted by
     - What the other domains see
   * - ``rx0_sclk``
     - ``rst_n``, PLL LLC unlocked
     - elastic buffers of link 0 stop being written, so the datapath reads
       stale words and raises a lost reference for the branches they feed
   * - ``rx1_sclk``
     - ``rst_n``, PLL LRC unlocked
     - the same for link 1
   * - ``dp_clk``
     - ``rst_n``, PLL URC unlocked
     - capture FIFO reset and capture aborted with a status, register
       handshakes idle, tap code handshake idle with the last good codes kept
       in the restore domain
   * - ``ctrl_clk``
     - ``rst_n``, PLL URC unlocked
     - readback FIFO reset, register handshakes idle
   * - ``sdram_clk``
     - ``rst_n``, PLL ULC unlocked
     - capture and readback FIFOs reset, capture aborted with a status
   * - ``osc_clk``
     - power-on only
     - nothing; the DAC masters keep the codes that they last wrote

Every handshake and FIFO between two domains is reset as a whole when either
side is reset, and the side that is not in reset sees its port idle. No reset
of one side can create a transfer.

Crossings
---------

Only the crossings below exist. nextpnr ignores ``set_false_path``, so the
routed delay of each crossing is bounded from the timing report by a project
check.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - ``rx0_sclk``, ``rx1_sclk``
     - ``dp_clk``
     - four receive groups
     - addressed elastic buffer (one EBR each) with epoch tags, no pointer
       crosses
   * - ``dp_clk``
     - ``sdram_clk``
     - capture samples
     - capture FIFO with Gray-coded pointers
   * - ``sdram_clk``
     - ``ctrl_clk``
     - readback words
     - readback FIFO with Gray-coded pointers
   * - ``ctrl_clk``
     - ``dp_clk``
     - configuration writes
     - request and acknowledge handshake, applied at word 0 of a multiframe
   * - ``ctrl_clk``
     - ``dp_clk``
     - requested safety settings of one branch (``STEP_LIMIT`` and the other
       six) for its tap controller
     - request and acknowledge handshake in the register bus, data held in
       ``ctrl_clk`` until the acknowledge
   * - ``dp_clk``
     - ``ctrl_clk``
     - status and register reads
     - request and acknowledge handshake
   * - ``dp_clk``
     - ``osc_clk``
     - tap codes and good flags
     - request and acknowledge handshake
   * - every domain
     - ``osc_clk``
     - supervisor status bits (lock, link up, divergence)
     - two-stage synchronizers, level signals only
   * - ``host_sclk`` pin
     - ``ctrl_clk``
     - host SPI
     - oversampled by ``ctrl_clk`` after a two-stage synchronizer
   * - PLL URC CLKOS2
     - ``dp_clk``
     - divider phase sample
     - two-stage synchronizer, CLKOS2 edges one VCO period from the
       ``dp_clk`` edges, skew bounded by the crossing check
   * - ``sysref`` pin
     - ``dp_clk``
     - SYSREF pulse
     - sampled directly, its pin budget is open (SYSREF budget)
   * - ``rst_n`` pin, PLL lock
     - every domain
     - resets
     - asynchronous assertion, synchronized release

Crossing check
--------------

nextpnr times no path between unrelated clocks, so ``make crossing-check``
reads the routed design of each variant and finds every register-to-register
path whose launch and capture clocks differ, through any logic between them.
Each path must land on one of the following:

* the first stage of a two-stage synchronizer (``sync_2ff`` or
  ``clk_bit_sync``) whose output drives only the second stage,
* a Gray-coded pointer bit of the capture or readback FIFO, which also lands
  on such a first stage,
* the asynchronous reset of a reset synchronizer (``reset_sync`` or
  ``clk_reset_sync``),
* a register that takes data held stable by a handshake or a FIFO, in the
  unit that the table above names for that pair of clocks.

The request and acknowledge bits of a handshake (``a_request``,
``b_acknowledge`` and the ``_toggle`` bits of the capture path) must reach a
synchronizer, never a data register. A first stage without a second stage
is accepted only if its output has no load at all, because synthesis removes the
second stage of a synchronizer whose output is unused and keeps the first.
Any other landing, and any crossing that no crossing table of the
specification covers, fails the check.

A PLL output that reaches any pin other than a clock pin must land on the
first stage of a listed sampler. The only one is the divider phase check,
which samples CLKOS2 of PLL URC on ``dp_clk`` (Clocking and top-level RTL,
Divider phase check). Its row fails if no CLKOS2 path reaches the sampler.

The delay of a path is the sum of its routed wire delays, as nextpnr computes
them from the wires and pips bound in the routed netlist, and fixed cell
figures. Each register adds 0.40 ns clock to output, each slice on the path
0.40 ns and each RAM or multiplier output 2.50 ns. The setup time is taken as
0.30 ns. The register, slice and setup figures are at or above the largest
that nextpnr reports for grade 8 in the routed logs of this design. The RAM
figure is assumed. Clock skew is not added, because the phase between
unrelated clocks is arbitrary anyway. A path whose sink is not reached by its
routing fails.

The phase sample compares two routes that leave PLL URC together. The data
route is the routed delay of CLKOS2 to the sampler's data pin. The clock
route is the sum of the pips bound from CLKOP through ECLKSYNCB, the edge
clock buffer, CLKDIVF and DCCA to the sampler's clock pin. nextpnr binds the
fixed connections of the global network (quadrant to spine, spine to row
branch, branch to tile) without a pip, so the check follows them by wire
name. Note that nextpnr 0.11.1 rates every global pip at 0.05 ns and reports
no delay at all for a global net. It has no delay for ECLKSYNCB, CLKDIVF,
DCCA or the fixed connections either, and their sum is assumed to lie between
0 and 2.00 ns. That figure comes from no datasheet and must be confirmed
against the vendor's timing model of the same placement. The outputs of the
PLL are assumed to leave it without skew between them. The check prints both
routes arc by arc, the assumed range and how much delay the absent part could
take before the bound fails.

Bounds
~~~~~~

A synchronizer input must settle within one destination period minus setup,
so the path can never take time from the second stage. The first stage
samples a changed value at the next destination edge and the second stage
has a whole period to resolve it. The handshake latencies of the other
sections count on this. The same bound holds for the release of a reset
synchronizer, whose first stage is the only one that can go metastable.

A Gray pointer bit must settle within the shorter of the source and
destination periods minus setup. The pointer can step once per source period,
so bits whose delays differ by more than that could show the synchronizer two
steps mixed.

Handshake data is loaded no later than the edge that toggles the request. The
first stage samples that request at the earliest at the same instant, the
second stage one destination period later, and the take loads the data at the
following edge. The data therefore has at least two destination periods
minus setup. A word of the readback FIFO is written at the edge that steps
the write pointer and is fetched only after that pointer has passed the
synchronizer and the decode register, so the same bound is safe for it.

``sdram_clk_shift`` comes from the same PLL as ``sdram_clk`` and lags it by
270°, so a path from ``sdram_clk`` to it has that lag (4.88 ns) minus setup.

The phase sample is right as long as the ``dp_clk`` edge at the sampler stays
clear of the CLKOS2 edges there. The skew (clock route minus data route)
must therefore lie between the setup time minus the margin and the margin
minus the hold time. The margin is the distance from a CLKOP rising edge to
the nearest CLKOS2 edge. The check takes it from the dividers and phases of
the PLL in the routed design and reads CPHASE both ways (counted from zero,
and with zero phase at DIV − 1), keeping the smaller distance. For PLL URC
both readings give one VCO period (2.03 ns), so the skew must lie between
−1.73 and +1.73 ns. The lower end of the assumed cell delay is applied to
the setup side and the upper end to the hold side. The hold time is taken as
0.30 ns, above the 0.23 ns that nextpnr's grade 8 timing data give for the
slice's direct data input.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bound
     - ``dp_clk``, ``rxN_sclk``
     - ``sdram_clk``
     - ``ctrl_clk``
     - ``osc_clk``
   * - synchronizer, reset release
     - T\ :sub:`dst` − 0.30 ns
     - 7.84 ns
     - 6.21 ns
     - 32.25 ns
     - 30.47 ns
   * - Gray pointer (capture FIFO ``dp_clk`` and ``sdram_clk``, readback FIFO
       ``sdram_clk`` and ``ctrl_clk``)
     - min(T\ :sub:`src`, T\ :sub:`dst`) − 0.30 ns
     - 6.21 ns
     - 6.21 ns
     - 6.21 ns
     - 
   * - handshake data, FIFO word
     - 2 T\ :sub:`dst` − 0.30 ns
     - 15.98 ns
     - 12.72 ns
     - 64.80 ns
     - 61.24 ns

``osc_clk`` is taken at 32.5 MHz, its fastest. The periods come from the clock
frequencies in the nextpnr log, so a run at raised frequencies gets tighter
bounds. Input pins are outside this check. The ``sysref`` pin and the host
SPI are budgeted apart, and ``rst_n`` only asserts resets. The elastic
buffers join the receive clocks to ``dp_clk`` inside their block RAM, so they
have no register path between the clocks, and their margin is the
``group_margin`` of the link shell.

You can plant faults in a copy of a routed design with
``make crossing-check-faults``. It turns the first stage of the
configuration request synchronizer into a plain register, feeds its second
stage from the request directly, raises ``dp_clk`` to 1 GHz, strips the clock
frequencies, gives CLKOS2 of PLL URC the phase of CLKOP, detaches the phase
sampler's data input and deletes the design. It passes only if the check
fails on each.

The check also compares the worst path that it finds for each pair of clocks
with the cross-domain path that nextpnr prints for that pair. nextpnr's figure
includes the setup time, so it must not exceed the check's worst path plus
0.30 ns. A pair that nextpnr reports and the check does not find fails.

Assumed external figures
------------------------

Every figure below comes from no datasheet of a chosen part and must be
confirmed against the board's parts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (assumed)
     - Used for
   * - radio reference frequency
     - 30.72 MHz
     - PLLs URC and ULC
   * - internal oscillator tolerance
     - ±15 % about 310 MHz / 11, so 23.95 to 32.41 MHz
     - ``osc_clk`` timed at 32.5 MHz, restore timeline at 23.95 MHz
   * - SYSREF period
     - any whole number of multiframes (8.33 µs each)
     - comparison of later pulses with the local multiframe counter
   * - SYSREF pulse
     - one ``ref_clk`` period high, launched by a ``ref_clk`` rising edge,
       setup 3 ns and hold 1 ns at the pins against that edge
     - SYSREF pin budget against ``dp_clk``
   * - DAC SPI
     - SCLK up to 30 MHz, data setup and hold 5 ns, sync high 20 ns
     - DAC masters on ``osc_clk`` (SCLK at most ``osc_clk`` / 2)
   * - DAC settling
     - 2 µs for a full-scale step to 1 LSB, first order
     - restore bound (Supervisor and restore section)
   * - SDRAM part
     - 512 Mb x32 SDR at 153.6 MHz, CL3, timing in the capture section
     - SDRAM controller and its models

The SYSREF pin budget below is open. The budget of the SDRAM interface is
computed from the routed timing report of the whole design, which does not
exist yet.

SYSREF budget
-------------

The ``sysref`` pin is taken by the input register of its I/O cell on every
``dp_clk`` edge (Deterministic latency, Local counter). The budget places the
assumed window of the pin at that register and asks whether a ``dp_clk`` edge
falls inside it. Times are counted from the ``ref_clk`` rising edge at its
pin. The routed figures are those of the routed design of B, seed 1, with
``ref_clk`` at C18, ``sysref`` at E16 and PLL URC in the upper right corner.

.. list-table::
   :header-rows: 1

   * - Term
     - ns
     - Source
   * - SYSREF stable at the pin
     - −3.00 to +1.00
     - assumed
   * - pin to PADDI, LVCMOS25
     - 0.826 to 0.876
     - Project Trellis timing, grade 8
   * - PADDI to the register
     - 0.050
     - routed
   * - register setup, hold
     - 0.317, 0.258
     - Project Trellis timing, grade 8
   * - window for the clock edge at the register
     - −1.76 to +1.62
     - sum
   * - ``ref_clk`` pin to PADDI
     - 0.826 to 0.876
     - Project Trellis timing, grade 8
   * - PADDI to CLKI of PLL URC
     - 0.250
     - routed
   * - CLKOP to CLKFB, which the PLL takes off
     - −0.696
     - routed
   * - CLKOP to the register's clock pin, pips only
     - 0.800
     - routed
   * - ECLKSYNCB, CLKDIVF, DCCA, fixed connections of the global network,
       static phase offset of the PLL
     - not known
     - none
   * - clock edge at the register without the unknown terms
     - +1.18 to +1.23
     - sum

The ``dp_clk`` edge at the ``ref_clk`` edge meets the window only if the
unknown terms add at most 0.39 ns. The edge before it, 8.14 ns earlier,
meets it only if they add between 5.20 and 8.53 ns. Between 0.39 and 5.20 ns
no ``dp_clk`` edge lies in the window. nextpnr reports no delay for these
terms and the Project Trellis timing data have none, so the budget cannot be
closed from the routed design, and it is open.

Because every ``dp_clk`` edge samples the pin, the edge that first sees the
pulse is set by where the board places the SYSREF edge in the 28.55 ns of
the ``ref_clk`` period outside its window. If that edge falls within the
register's setup and hold aperture at one of the ``dp_clk`` edges, the
counter, and with it the pin-to-pin latency, can move by one cycle between
resets without an alarm.

To close the budget you need the unknown terms from the vendor's timing
model of the same placement. With them, the sample can be qualified to the
``dp_clk`` edge at the ``ref_clk`` edge by a reference-rate marker from a
free output of PLL URC, and the window can be moved onto that edge with the
input delay of the pin.
