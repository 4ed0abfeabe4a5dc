Clocking and top-level RTL
==========================

``txlc_top`` contains the clocking, the sample-link shell, two reference
aligners and two residual cancellers (two branches in A, the even and odd
halves of one branch in B) and the register bus. ``txlc_clocking`` holds the
four PLLs, the three edge clock gates and dividers, the oscillator and every
domain reset. The frequencies and PLL settings are
those of the Clock and reset plan section, which ``ecppll`` printed on this
machine for a 30.72 MHz radio reference (assumed) and 122.88 MHz link clocks.
Every VCO lies inside 400 to 800 MHz (491.52 MHz in LLC, LRC and URC, 614.4 MHz
in ULC), and the simulation model of the PLL reports an error if a setting
leaves that range.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Description
   * - ``rx0_eclk``, ``rx1_eclk``, ``tx_eclk``
     - 
     - 245.76 MHz edge clocks behind their ECLKSYNCB
   * - ``rx0_sclk``, ``rx1_sclk``, ``dp_clk``
     - 
     - 122.88 MHz CLKDIVF outputs of the same edge clocks
   * - ``ctrl_clk``, ``sdram_clk``, ``osc_clk``
     - 
     - 30.72 MHz from URC, 153.6 MHz from ULC, 28.18 MHz nominal from OSCG
   * - ``rx0_rst``, ``rx1_rst``, ``dp_rst``, ``ctrl_rst``, ``sdram_rst``,
       ``osc_rst``
     - own domain
     - active high, asserted at once, released after two edges of the
       domain's own clock
   * - ``lock_llc``, ``lock_lrc``, ``lock_urc``, ``lock_ulc``
     - none
     - PLL lock outputs
   * - ``divider_aligned``, ``divider_fault``, ``divider_slips``
     - ``dp_clk``
     - result of the divider phase check

Edge clock start
----------------

A sequencer in ``osc_clk`` starts each edge clock after its PLL locks, so the
order does not depend on any clock that may be missing. It waits until the
lock has been high for 64 ``osc_clk`` cycles, then holds ECLKSYNCB stopped and
CLKDIVF in reset for 64 cycles, releases the divider with the edge clock still
stopped, and restarts the edge clock 64 cycles later. The domain reset is
released only when the sequence is complete. For the transmit clock the phase
check below runs before that release. A loss of lock or ``rst_n`` low returns
the sequencer to its start, and the domain reset follows the lock at once,
without waiting for the sequencer.

Divider phase check
-------------------

CLKDIVF can start on either of two edges of ``tx_eclk``, so ``dp_clk`` may lie
half a period away from the PLL's own 122.88 MHz output. PLL URC therefore
also gives CLKOS2 at 122.88 MHz, delayed by one VCO period (a quarter of its
period, 2.03 ns), and a flip-flop on ``dp_clk`` samples it as data. With the
wanted phase every sample is 0, and with the other phase every sample is 1,
each with 2.03 ns of margin to the edges of CLKOS2.

After 64 settling cycles the check takes 64 samples. All 0 ends the check.
All 1 pulses ALIGNWD for one ``dp_clk`` cycle, which holds the divider for one
``tx_eclk`` period, and the check starts again. A mix of values counts as a
miss. After 8 corrections or 8 misses the check ends with ``divider_fault``,
and the domain is released anyway so that the fault can be read in
``CLOCK_STATUS``. The check runs after every lock of PLL URC.

Note that the margin of 2.03 ns holds only if the insertion delay of
``dp_clk`` and the CLKOS2 route to the sampling flip-flop differ by less than
that, less the flip-flop's setup or hold time. nextpnr does not time this
path. The crossing check bounds it in a row of its own, the divider phase
sample (Clock and reset plan, Crossing check). nextpnr gives no delay for
ECLKSYNCB, CLKDIVF, DCCA and the fixed connections of the global network on
the ``dp_clk`` side, so their sum is an assumed figure there. The CLKOS2
edges lie an odd number of VCO periods from the CLKOP edges whether CPHASE
counts from zero or has its zero at DIV − 1, so the margin is the same under
both readings. The phase of CLKOS2 against the radio reference after a
relock is taken from the PLL and is an assumption.

Resets
------

Each domain reset is the union of ``rst_n``, the lock of its PLL and, for the
edge clock domains, the end of the start sequence. It is asserted at once and
released by two flip-flops on the domain's own clock. The ``osc_clk`` domain
is held in reset for 16 cycles after configuration and never again, because
its counter takes its value from the bitstream. The Resets section states what
a reset of each domain alone does to the others. For the clocking itself, the
table below applies.

.. list-table::
   :header-rows: 1

   * - Event
     - Domains reset
     - Other domains
   * - link clock 0 stops (LLC unlocks)
     - ``rx0_sclk``
     - keep running, the edge clock of link 0 is stopped until relock
   * - link clock 1 stops (LRC unlocks)
     - ``rx1_sclk``
     - keep running
   * - radio reference stops (URC unlocks)
     - ``dp_clk`` and ``ctrl_clk``
     - ``rx0_sclk``, ``rx1_sclk`` and ``sdram_clk`` keep running, the phase
       check runs again after relock
   * - second reference copy stops (ULC unlocks)
     - ``sdram_clk``
     - keep running
   * - ``rst_n`` low
     - every domain except ``osc_clk``
     - every sequencer restarts, so the phase check runs again
   * - power-on
     - every domain
     - 

Timing constraints
------------------

``flow/clocks.py`` gives nextpnr one frequency per clock net, and the PLL
attributes give the derived ones. ``osc_clk`` is constrained at 32.5 MHz, the
nominal 310 MHz / 11 raised by a tolerance of 15 % (assumed, as in the
Link and clock supervisor section) and rounded up, the same value as in the
constraint file.

Simulation models
-----------------

``rtl/sim/ecp5`` holds behavioural models of the primitives under their
library names and ports, for Verilator ``--timing`` and Icarus with a time
unit of 1 ps.

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - ``EHXPLLL``
     - Measures every input period and spreads the VCO edges of the next
       reference interval evenly over it, so the outputs follow input drift
       and stay phase-locked to the input. Output frequencies and phases come
       from the divider, CPHASE and FPHASE parameters. LOCK rises after the
       input has been steady for ``+pll_settle_ns`` (10000 ns by default) and
       falls when the input stops for three periods or changes by more than
       0.5 % in one period.
   * - ``CLKDIVF``
     - Divides by 2, is held low by RST, and skips one input edge on a rising
       ALIGNWD.
   * - ``ECLKSYNCB``
     - Gates the clock with STOP taken on the falling edge, so no runt pulse
       leaves it.
   * - ``OSCG``
     - 310 MHz divided by DIV, shifted by ``+oscg_ppm`` (signed parts per
       million) to test the tolerance.

The PLL model has three limits that you should know. FPHASE must be a
multiple of 4, input jitter passes to the outputs unfiltered, and the feedback
output is assumed to have no phase shift.

Top level
---------

In A, aligner and canceller ``b`` serve branch ``b`` and take the
configuration set of branch ``b``. In B, unit 0 is the even half and unit 1 the
odd half, both take the set of branch 0, and their peer ports are joined. The
live coefficients of branch 0 in B take the even taps from the even half and
the odd taps from the odd half.

``flow/sources.sh`` prints the source list of the top level, packages first,
and adds the simulation models with the argument ``sim``.

The units below are not built yet, and their pins are held at idle levels.

.. list-table::
   :header-rows: 1

   * - Unit
     - Pins
     - Level held
   * - DAC masters and restore domain
     - ``dac0_*``, ``dac1_*``
     - ``sclk`` low, ``sync_n`` high, ``mosi`` low, ``ldac_n`` high
   * - SDRAM controller and capture path
     - ``sdram_*``
     - ``sdram_clk`` low, ``sdram_cke`` low, NOP command (``cs_n`` low,
       ``ras_n``, ``cas_n`` and ``we_n`` high), ``ba`` and ``a`` zero,
       ``dqm`` high, ``dq`` not driven
   * - Analog tap controller, leakage estimator, supervisor
     - none
     - their registers read 0 and reject writes

The shell's ``rx0_tap``, ``rx1_tap``, ``rx0_failures`` and ``rx1_failures``
outputs are left open, because no register shows them yet.

Synthesis and place and route
-----------------------------

You run the flow with the targets below. Each step is skipped when the content
of its inputs has not changed since its last run.

.. list-table::
   :header-rows: 1

   * - Target
     - Steps
     - Time on one core
   * - ``make lint``
     - Verilator ``--lint-only -Wall``, Icarus ``-g2012`` and yosys
       ``read_slang`` of ``txlc_top``, both variants
     - about 7 s
   * - ``make synth VARIANT=A``
     - ``read_slang`` and ``synth_ecp5 -nowidelut``, with the count of LUT4,
       TRELLIS_FF, DP16KD and MULT18X18D
     - 100 to 125 s per variant
   * - ``make pack VARIANT=A``
     - ``nextpnr-ecp5 --pack-only`` with the constraint file, which shows that
       the design fits
     - 8 to 14 s after synthesis
   * - ``make pnr VARIANT=A SEED=1``
     - full place and route, timing summary, utilization and a placement
       picture per unit
     - 10 to 45 min
   * - ``make pnr-both``, ``make pnr-seeds``
     - both variants side by side, or seeds 1 to 4 of one variant, two runs
       at a time
     - 20 to 60 min
   * - ``make ooc UNIT=residual_canceller``
     - one unit out of context with every clock at 4/3 of its frequency
       (163.85 MHz for ``dp_clk``)
     - 1 to 3 min

``--placer`` defaults to ``heap`` and can be set with ``PLACER``. The
constraints come from the constraint file and from ``flow/clocks.py``. nextpnr
ignores false paths, so the crossings between clocks stay unconstrained and
are bounded by the project's crossing check.

The run "Both variants, seeds 1 to 4 on one netlist each" met every clock on
all four seeds of both variants, with the units of this revision and without
the units that are not built yet.

.. list-table::
   :header-rows: 1

   * - Variant
     - Worst ``dp_clk`` slack
     - Worst slack of any clock
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - MULT18X18D
   * - A
     - +0.590 ns (seed 3)
     - +0.218 ns, ``rx1_sclk`` (seed 4)
     - 20289
     - 13917
     - 6
     - 60
   * - B
     - +0.489 ns (seed 3)
     - +0.317 ns, ``rx1_sclk`` (seed 2)
     - 17759
     - 12432
     - 6
     - 60

Testbench
---------

``make test-clocking`` runs the whole top level in Verilator and in Icarus
with the primitive models. It checks that the ``dp_clk`` domain is released
with the divider on the PLL's phase, that the host reads ``ID`` and
``CLOCK_STATUS`` through the pins, that a stopped radio reference resets the
``dp_clk`` and ``ctrl_clk`` domains and nothing else, that the phase is right
again after a relock with the reference 50 ppm fast, that ``rst_n`` spares the
``osc_clk`` domain, and that eight restarts at different moments all end on
the right phase. Icarus also checks that no output pin is unknown once the
domains are out of reset, and both check the idle levels of the DAC and SDRAM
pins.

The first version of this testbench failed four of the eight restarts. A
short ``rst_n`` pulse released the ``dp_clk`` reset before the sequencer had
seen the pulse, so the domain left reset once with the old divider and was
reset again a few cycles later. The sequencer is now reset at once by the
same sources as the domain, which removed the second release. The run of this
revision gave 25 passed and 0 failed in both simulators, and about half of the
starts needed an ALIGNWD slip.
