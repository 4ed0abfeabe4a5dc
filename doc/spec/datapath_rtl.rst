Datapath RTL
============

The reference aligner (``ref_aligner``) and the digital residual canceller
(``residual_canceller``) implement the arithmetic of the Formats and
arithmetic section on ``dp_clk``. Every unit takes one sample per slot of two
cycles in both variants. You build A with ``VARIANT = 0`` and B with
``VARIANT = 1``. In B each unit is instantiated twice, once per half, with
``HALF`` set to 0 for the even half and 1 for the odd half, and the two
instances are joined through their peer ports. In A you tie every peer input
to zero and leave the peer outputs open.

Both units use ``dsp_mult18`` for every product. In synthesis it is a
``MULT18X18D`` with its output register in use, and in simulation it is a
registered product. Yosys defines ``SYNTHESIS`` in ``read_slang``, and you must
read the ECP5 cell blackboxes (``ecp5/cells_bb.v`` in the Yosys data
directory) before the sources. A simulation of the synthesized netlist needs a
``MULT18X18D`` model that honours ``REG_OUTPUT_CLK``.

Latency
-------

Both latencies are fixed. They do not depend on the configuration, on the
variant or on bypass, and they repeat after every reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - From
     - To
     - ``dp_clk`` cycles
   * - ``ref_aligner``
     - ``in_valid`` of ``r[n]``
     - ``out_valid`` of ``x[n]``
     - 12
   * - ``residual_canceller``
     - ``in_valid`` of ``x[n]`` and ``d[n]``
     - ``out_valid`` of ``o[n]``
     - 10

The aligner latency is a pipeline delay only. The signal delay
``DINT + 1 + FRAC/64`` samples of the Formats and arithmetic section comes on
top of it. You must read the reference elastic buffers 12 cycles before the
received buffers, so that ``x[n]`` and ``d[n]`` reach the canceller in the
same cycle. Because 12 is even, both reads fall on the same cycle of the slot.

The received path through the canceller, bypass select and saturation takes
10 cycles, against the 16 cycles that the latency budget of the architecture
gives it.

Common rules
------------

``in_valid`` is high in one cycle of every slot, starting at any cycle after
``dp_rst`` is released and then without a gap. The first sample after the
reset is sample 0. In B both halves must see ``in_valid`` in the same cycle.

The apply strobe is high for one cycle, together with ``in_valid`` of the
first sample that must use the new values. Each unit gets its own strobe at
its own input, so the aligner's strobe comes with the reference word 0 and the
canceller's strobe 12 cycles later with the received word 0. The aligner takes
it as ``cfg_apply`` in that cycle. The canceller takes it one cycle early, as
``cfg_apply_next`` together with ``in_valid_next``, and registers the apply and
the coefficient load itself. The load selects up to 384 accumulator bits, and
in B the valid register sits at the far edge of the die, so the select must
start at a flip-flop inside the unit.

The units take the ``cfg_*`` inputs in the cycle of the apply, and
``cfg_load_*`` also in the cycle after it. The canceller also reads
``cfg_active`` and ``cfg_reload`` in the cycle before the apply, to decide the
load, so its ``cfg_*`` inputs must be stable from the cycle of
``cfg_apply_next`` to the cycle after the apply. Two applies must be at least
4 slots apart.

``dp_rst`` is active high, asserted asynchronously and released synchronously
to ``dp_clk``. It returns every delay line and tap to zero and not stale, and
the configuration to the reset values of the Formats and arithmetic section
(bypass, adaptation off, ``MU_SHIFT`` 16, ``DINT`` and ``FRAC`` 0, gains
16384, 16384 and 0). While it is asserted, ``out_valid`` is low. The contents
of the aligner's delay memory are not cleared, and entries that have not been
written since the reset read as zero and not stale.

Reference aligner
-----------------

Ports
~~~~~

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
   * - ``in_valid``
     - in
     - 1
     - sample ``r[n]`` present
   * - ``in_stale``
     - in
     - 1
     - the sample is stale, its value is ignored
   * - ``in_i``, ``in_q``
     - in
     - 14
     - reference sample
   * - ``cfg_apply``
     - in
     - 1
     - take the ``cfg_*`` values from this sample on
   * - ``cfg_dint``
     - in
     - 8
     - ``ALIGN_DINT``, full-rate samples
   * - ``cfg_frac``
     - in
     - 6
     - ``ALIGN_FRAC``
   * - ``cfg_gain_ii``, ``cfg_gain_qq``, ``cfg_gain_qi``
     - in
     - 16
     - ``GAIN_II``, ``GAIN_QQ``, ``GAIN_QI``
   * - ``peer_out_i``, ``peer_out_q``, ``peer_out_stale``
     - out
     - 14, 14, 1
     - delayed sample read from this half's memory, from a register
   * - ``peer_in_i``, ``peer_in_q``, ``peer_in_stale``
     - in
     - 14, 14, 1
     - ``peer_out_*`` of the other half, taken into a register
   * - ``out_valid``
     - out
     - 1
     - sample ``x[n]`` present
   * - ``out_stale``
     - out
     - 1
     - one of the four interpolator inputs was stale, and ``x[n]`` is zero
   * - ``out_i``, ``out_q``
     - out
     - 16
     - aligned reference ``x[n]``

Operation
~~~~~~~~~

Every sample is written into a delay memory of 256 words (one EBR) with its
stale flag. The memory of a half holds the full-rate samples of its own
parity, so in B the word index ``m`` addresses ``r[2m + HALF]``. For
``a[n] = r[n - DINT]`` the two values ``a[2m]`` and ``a[2m+1]`` of a slot come
from different memories. Half ``h`` reads the word
``m - offset`` and so provides ``a[2m + ((h + DINT) mod 2)]``, with
``offset = floor(DINT / 2)`` in the even half and ``floor((DINT + 1) / 2)``
in the odd half. It sends that value to the other half and takes the other
value from it, and both halves then hold the same full-rate history of
``a``. In A the offset is ``DINT`` and the peer path carries nothing.

Each half interpolates its own sample from the history with four
multipliers, I in one cycle and Q in the next, and applies gain and IQ skew
with two more. The cycles below count from ``in_valid`` of the sample (C0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - C0
     - write ``r[n]``, form the read address
   * - C1
     - read the delay memory, which zeroes an entry not yet written
   * - C2
     - register the delayed sample, which is also ``peer_out_*``
   * - C3
     - register the peer sample
   * - C4
     - shift the ``a`` history, load the I operands
   * - C5, C6
     - interpolator products, I then Q
   * - C6, C7
     - sum of four products
   * - C7, C8
     - ``f`` rounded and saturated
   * - C8, C9
     - gain products
   * - C9, C10
     - ``x_I`` rounded, then saturated
   * - C10
     - ``GAIN_QQ f_Q + GAIN_QI f_I``
   * - C11
     - ``x_Q`` rounded and saturated, both outputs zeroed when stale

A new ``DINT`` takes effect for ``a[n]`` of the first new sample, while the
older ``a`` values in the history keep the delay they were read with. ``FRAC``
and the gains switch when the first new sample reaches the stage that uses
them.

Residual canceller
------------------

Ports
~~~~~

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
   * - ``in_valid``
     - in
     - 1
     - samples ``x[n]`` and ``d[n]`` present
   * - ``in_valid_next``
     - in
     - 1
     - ``in_valid`` of the next cycle
   * - ``in_odd``
     - in
     - 1
     - bit 0 of the local word index of the sample, which sets the tap parity
       in A (ignored in B)
   * - ``x_i``, ``x_q``, ``x_stale``
     - in
     - 16, 16, 1
     - aligned reference of this half
   * - ``d_i``, ``d_q``, ``d_stale``
     - in
     - 14, 14, 1
     - received sample
   * - ``x_peer_i``, ``x_peer_q``, ``x_peer_stale``
     - in
     - 16, 16, 1
     - aligned reference of the other half in the same cycle, straight from
       that aligner's output register
   * - ``cfg_apply_next``
     - in
     - 1
     - take the ``cfg_*`` values from the sample of the next cycle on
   * - ``cfg_reload``
     - in
     - 1
     - load ``cfg_load_*`` at this apply also if the canceller is already
       active (tap controller loads, 0 on the host path)
   * - ``cfg_active``, ``cfg_adapt``
     - in
     - 1
     - ``ACTIVE`` and ``ADAPT`` of ``BR_MODE``
   * - ``cfg_mu_shift``
     - in
     - 5
     - ``MU_SHIFT`` (8 to 23)
   * - ``cfg_load_i``, ``cfg_load_q``
     - in
     - 8 x 24
     - coefficients of taps 7 to 0, taken at a load
   * - ``coef_peer_out_i``, ``coef_peer_out_q``
     - out
     - 4 x 18
     - ``c_k`` of the taps that this half owns, from a register
   * - ``coef_peer_in_i``, ``coef_peer_in_q``
     - in
     - 4 x 18
     - ``coef_peer_out_*`` of the other half
   * - ``out_valid``
     - out
     - 1
     - sample ``o[n]`` present
   * - ``out_stale``
     - out
     - 1
     - ``d[n]`` was stale, and ``o[n]`` is zero
   * - ``out_active``
     - out
     - 1
     - the canceller was active for this sample
   * - ``out_i``, ``out_q``
     - out
     - 14
     - cleaned sample ``o[n]``
   * - ``err_i``, ``err_q``
     - out
     - 16
     - error ``e[n]``, zero when ``d[n]`` is stale
   * - ``tap_w_i``, ``tap_w_q``
     - out
     - 8 x 24
     - accumulators ``W_k`` of the taps that this half owns, zero for the
       others in B

Element ``k`` of a packed tap array (bits ``24k+23:24k``) belongs to tap
``k``. In the peer coefficient arrays element ``j`` (bits ``18j+17:18j``) is
tap ``2j + HALF`` of the sending half.

In the cycle in which ``in_valid`` of sample ``n + 2`` is high, ``tap_w_*``
holds the accumulators after every update made at samples up to ``n`` and
after a load taken at sample ``n + 1``. A snapshot for ``COEF_LIVE`` can be
taken there.

Filter and error
~~~~~~~~~~~~~~~~

Each tap has two multipliers, one for ``c_kI`` and one for ``c_kQ``, which
work on I in the first cycle and on Q in the second. The ``x`` operands are
negated on the way in, so the products sum directly to ``-S``. An adder tree
of three stages adds the 16 products and the term
``4 d[n] 2^16 + 2^15 - 1``, which gives ``T = 4 d - S + 2^15 - 1``, and
``e = sat(T >>> 16, 16)`` is then exactly ``sat(4 d - rnd(S, 16), 16)``. The
tree and the saturation are shared by I and Q in consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - C0
     - shift ``x[n]`` into the history, zero when stale
   * - C1
     - load the I operands
   * - C2, C3
     - filter products, I then Q
   * - C3 to C5, C4 to C6
     - adder tree
   * - C6, C7
     - ``e`` saturated, zero when ``d[n]`` is stale
   * - C7, C8
     - ``o`` formed (``d`` in bypass, zero when stale)
   * - C9
     - output registers

Coefficient update
~~~~~~~~~~~~~~~~~~

The update of sample ``n`` uses ``e`` of sample ``n - 4`` (slots in both
variants) and runs on eight multipliers, two per updated tap. The first cycle
multiplies ``e_I``, the second ``e_Q``, and the four products of a tap are
paired so that ``g_I`` and ``g_Q`` are both complete one cycle later. The
gradient is shifted right by ``MU_SHIFT - 1``, and the accumulator adds the
remaining half LSB as ``W + floor((u + 1) / 2)``, which equals
``W + rnd(g, MU_SHIFT)``. A stale sample enters the history as zero and a
stale ``d`` gives ``e = 0``, so the products of a skipped update are zero and
the tap does not move.

.. list-table:: Loop of the delayed LMS, cycles of sample ``n - 5``
   :header-rows: 1

   * - Cycle
     - Step
   * - C2, C3
     - filter products, I then Q, from ``W`` straight into the DSP block
   * - C3 to C5, C4 to C6
     - adder tree
   * - C6, C7
     - ``e`` saturated
   * - C7, C8
     - update products with ``e_I``, then with ``e_Q``
   * - C9
     - ``g_I`` and ``g_Q``
   * - C10
     - shift by ``MU_SHIFT - 1`` into the update register
   * - C11
     - ``W = sat(W + floor((u + 1) / 2), 24)``, which is C1 of sample ``n``

The filter of sample ``n`` reads ``W`` in its cycles C2 and C3, and the update
made at sample ``n - 1`` must land before that. The loop from the filter of
sample ``n - 5`` to that update therefore has exactly ``2 (L + 1) = 10``
cycles, and along the Q products every one of them holds a register stage. No
stage can be added to this loop without a larger ``L``, so every step on it is
kept to one register-to-register path. The accumulator itself is a separate
one-cycle loop of a 28-bit adder and the saturation. The ``e`` register is kept
in four copies, one beside each pair of update multipliers, because one
register with eight multiplier loads could not reach them all in one cycle.

A coefficient load is sent through the update register as ``u = 2 (L - W)``,
which the accumulator turns into exactly ``L`` at the same edge as an
update, so the accumulator loop has no load select.

An apply loads the coefficients when ``cfg_active`` is 1 and either the
canceller is in bypass or ``cfg_reload`` is 1. The host path ties
``cfg_reload`` to 0, so a host set loads only when it leaves bypass, as the
bit-exact datapath model does. The top level drives it for the loads of the
tap controller under ``AUTO``, which the closed-loop model applies in full
also while the canceller is active. A load at sample ``n`` sets ``W = L`` for
the filter of sample ``n``. The update made at sample ``n - 1`` would land at
the same edge, and it is dropped, because the model's load overwrites it as
well. The update made at sample ``n`` is added to ``L``.

Exchange in B
~~~~~~~~~~~~~

The halves exchange ``x`` and the coefficients of the taps that they own.
Both cross the die from a register to a register.

``x_peer_*`` is the other half's aligner output in the same cycle as
``x_*``, and both enter the history at C0. The even half filters with
``x[2m - k]`` and the odd half with ``x[2m + 1 - k]`` from that history.

A half updates its own taps (``k mod 2 = HALF``) at every slot, and the update
made at slot ``m - 1`` lands at the C1 edge of slot ``m``.
``coef_peer_out_*`` repeats ``c_k`` of those taps one cycle later, and the
receiving half copies them at the same C1 edge. The copy therefore holds the
values that the owner had in C0 of slot ``m``, which include the updates up
to slot ``m - 2``. This is the visibility rule of the Formats and arithmetic
section. At every load both halves also load the copies from
``cfg_load_*`` at the edge where the owner's accumulator takes ``L``, so the
other half filters with ``L`` from the first sample of the load on.

Resources and timing
--------------------

Each unit was synthesized alone (``read_slang`` and ``synth_ecp5``) and placed
and routed out of context with ``nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --freq 164`` on seeds 1, 2 and 3. The figures come
from the final result of the run record "Reference aligner and residual
canceller out of context". LUT sites are counted after packing, carry cells
included.

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst Fmax of 3 seeds (MHz)
     - LUT sites
     - FF
     - MULT18X18D
     - EBR
   * - ``ref_aligner`` A
     - 172.98
     - 761
     - 627
     - 6
     - 1
   * - ``ref_aligner`` B, each half
     - 178.13
     - 850
     - 674
     - 6
     - 1
   * - ``residual_canceller`` A
     - 174.06
     - 6673
     - 2894
     - 24
     - 0
   * - ``residual_canceller`` B, each half
     - 173.73
     - 4893
     - 2793
     - 24
     - 0

In the canceller the delayed-LMS loop limits Fmax. Its slowest step is the
saturation of ``e`` and the stale gate into the ``e`` registers, at 173.73 MHz
in the worst run. The accumulator loop never showed as the critical path. In
the aligner the limit is the clock-to-output of the delay memory, which is
mapped without the EBR output register.

A branch of A (one aligner and one canceller) takes 7434 LUT sites against
the estimate of 8000, but the canceller alone takes 6673 against its estimate
of 5800. A branch uses 30 multipliers against 32 and one EBR against 8.

Verification
------------

``make dsp-test`` replays the bit-exact model's vectors in
``tests/cases/datapath`` (aligner and canceller, A and B) through Icarus and
compares every output sample, its stale flag and its latency. For the
canceller it also compares the accumulators with every ``coef`` record, and
drives ``in_valid_next`` and ``cfg_apply_next`` in the cycle before each slot
as the top level does. A mismatch is printed with the slot index, the expected and the received value.

The last frames of the canceller files reload the coefficients while the
canceller is active, as the tap controller does. They go from adapting to a
fixed pre-canceller, refine it, start adaptation from a fresh load, reload
while adapting onto the rails and onto zero taps with stale ``x``, and set
``cfg_reload`` in bypass, where it must not load. The ``coef`` record of a
frame that adapts and is followed by a reload cannot be compared, because the
reload drops the last update of that frame in the model and in the RTL alike.
The testbench counts these records (three per file) and prints the count.
``make canceller-reload-break`` replays both canceller files on a copy of the
unit that ignores ``cfg_reload`` and passes only if each variant fails in a
frame with ``cfg_reload`` set. It takes about 15 s.

The committed aligner vectors start with ``DINT = 0``, so they never read a
delay-memory entry that has not been written since the reset. The target
therefore also builds ``tb/unit/dsp/dsp_reset_vectors.cpp`` against the model
and writes two more aligner files into the build tree, which start with
``DINT`` 255 and 254. These two, and the canceller files, are replayed a
second time with ``+reset_at=N``. The testbench then resets the unit between
two clock edges after ``N`` rows, checks that ``out_valid`` is low during the
reset, and replays the file from its start, so every output after the reset
must match a unit fresh from reset while the delay memory still holds the old
samples. Finally the target replays a copy of ``canceller_b.vec`` with one
expected output sample changed and passes only if that run fails. The whole
target takes about 60 s.

``make dsp-test-verilator`` runs the same files in Verilator and takes about
2 minutes. ``make dsp-lint`` runs Verilator ``-Wall``, Icarus and
``read_slang`` on each unit in A and in both B halves. ``make dsp-ooc`` runs
the out-of-context timing, three place-and-route runs at a time, in about 10
minutes.

The unit tests do not cover gaps in ``in_valid`` or the cross-die paths at
full-die distance, which only the top-level testbench and the full-die runs
can show.
