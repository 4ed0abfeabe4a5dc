DAC masters
===========

Two DAC masters, one per octal 16-bit SPI DAC, write the tap codes of the RF
vector-modulator cancellers. They run on ``osc_clk`` in the restore domain and
are reset only at power-on. A master takes an update of 8 codes from its tap
controller or from the restore sequencer, writes only the codes that changed
and then pulses LDAC, so all changes reach the DAC outputs together. It clamps
every change against the code that it last wrote to the DAC, so no crossing,
reset or source of codes can make a larger step than the step limit in force.

DAC interface
-------------

The DAC part is not fixed yet. The frame and timing figures below are
assumptions that fit the common octal 16-bit SPI DACs, and they must be
checked against the datasheet of the part that the board carries. The pins
are LVCMOS25 outputs in bank 7, so the DAC's logic inputs must accept 2.5 V
levels (assumed).

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``dacN_sync_n``
     - frame select, low while the 24 clock pulses of one frame are sent
   * - ``dacN_sclk``
     - serial clock at half the ``osc_clk`` frequency while a frame is sent,
       low otherwise
   * - ``dacN_mosi``
     - frame data, most significant bit first, changed on the rising edge of
       ``dacN_sclk`` and sampled by the DAC on its falling edge
   * - ``dacN_ldac_n``
     - low for two ``osc_clk`` cycles after the last frame of an update

.. list-table:: Frame (24 bits, assumed)
   :header-rows: 1

   * - Bits
     - Field
   * - 23:20
     - command, 0b0001 (write the input register of one channel)
   * - 19:16
     - channel, 0 to 7
   * - 15:0
     - code, unsigned

Tap ``t`` (0 to 3) uses channel ``2t`` for its I code and channel ``2t+1``
for its Q code (assumed). A code is offset binary, and the idle code is 0x8000
on every channel (assumed), which sets every vector modulator to zero output.

Frame timing
------------

Every figure is a whole number of ``osc_clk`` cycles, so the frames keep their
shape over the oscillator's tolerance. Every pin is driven by a register on
``osc_clk``. ``dacN_sclk`` is high for one cycle and low for one cycle per
bit, so it stays below the DAC's assumed limit in the Clock and reset plan
even at the fastest oscillator, and each data bit has one ``osc_clk`` cycle
of setup and of hold at the DAC.

.. list-table::
   :header-rows: 1

   * - Step
     - ``osc_clk`` cycles
   * - ``dacN_sync_n`` low with the first bit on ``dacN_mosi``, no clock
     - 1
   * - 24 clock periods, one bit each
     - 48
   * - ``dacN_sync_n`` still low after the last falling clock edge
     - 1
   * - ``dacN_sync_n`` high between frames
     - 2
   * - ``dacN_ldac_n`` low after the last frame
     - 2
   * - ``dacN_ldac_n`` high before the next update
     - 2

A frame thus takes 52 cycles, and an update of ``k`` changed codes takes
``52k + 4`` cycles. The longest update (8 codes) takes 420 cycles, which is
12.96 µs at the fastest, 14.90 µs at the nominal and 17.53 µs at the slowest
oscillator given in the Clock and reset plan. The restore timeline in the
Link and clock supervisor section uses the last figure, and the adaptation
model counts the same cycles.

Updates
-------

An update holds one code for each of the 8 channels. The master compares each
code ``c`` with the code ``w`` that it last wrote to that channel and writes
the clamped code

.. code-block:: text

   w_new = w + max(-L, min(L, c - w))

where ``L`` is the step limit in force for the branch that owns the DAC. The
master writes the channels whose ``w_new`` differs from ``w``, in ascending
channel order, then pulses ``dacN_ldac_n`` and takes ``w_new`` as the codes
last written. An update in which nothing changes sends no frame and no LDAC
pulse. The step limit counts the whole change of a code, dither included, so
a tap controller that moves from ``+d`` to ``-d`` in one update changes that
code by ``2d``.

The codes last written are reset only at power-on, to the idle code. The
master acknowledges an update from the tap controller after its LDAC pulse,
or at once when nothing changed, so the controller can time its measurement
windows from the acknowledge. If a change is clamped, the master counts it
and raises the clamp event of the supervisor. In operation the tap
controller never asks for more than the limit, so a clamp means that two
copies of the limit or of the codes disagree.

An update in progress always runs to its LDAC pulse. Stopping it early would
leave codes of the abandoned update in the DAC's input registers, and the
next LDAC would apply them to channels that the next update does not write.

Sources and states
------------------

The master takes updates from the tap controller of its branch (through the
tap code handshake from ``dp_clk``) and from the restore sequencer. The host
cannot write tap codes, and ``TAP_CODE`` reads the codes last written.

.. list-table::
   :header-rows: 1

   * - State
     - Takes updates from
     - Left when
   * - Wait for load
     - nobody, a tap code update is acknowledged and dropped
     - the tap controller acknowledges the returned codes (to Run), or a
       restore starts (to Restore)
   * - Run
     - the tap controller
     - a restore starts (to Restore), the tap controller requests the
       codes, or the dp domain is reset (both to Wait for load)
   * - Restore
     - the restore sequencer only, a tap code update is acknowledged and
       dropped
     - the ramp has reached the last good codes and the settling wait has
       ended (to Wait for load)

The master leaves power-on in Wait for load. In B the master of DAC 1 stays
in Wait for load, because tap controller 1 never runs, so DAC 1 keeps its
idle codes.

Returned codes
--------------

The master returns the codes last written, together with the copy of the
safety settings, when the tap controller asks for them through the handshake
from ``dp_clk``. It answers after its update in progress and never during a
restore, and it enters Wait for load as it answers. The controller asks after
every reset of the dp domain and after every restore done, and loads the
codes before it issues its next code. It then acknowledges, and the master
goes to Run. Because the controller always asks, one handshake serves both
cases, and no return has to wait in ``osc_clk`` for a dp domain in reset.

This return is what keeps the controller's codes equal to the DAC's. Without
it, a reset of the dp domain alone would let the controller start cold from
the idle codes while the DAC still held the restored codes. For example, with
a step limit of 128 and channel 3 at 0x9000, the controller's first
measurement step of +128 from its assumed 0x8000 asks for 0x8080, and the
clamp turns it into a step of −128 from 0x9000. That column of the tap
response matrix would then have the wrong sign.

Power-on
--------

At power-on the master writes nothing. It takes the DAC outputs to be at the
idle code, so the board must hold the DACs in reset, with their outputs at
mid-scale, until the image is configured (assumed). The DAC has no readback
pin here, so an image that is configured again while the DACs keep older
codes would clamp against the wrong codes. The board must therefore reset
the DACs whenever the image is configured.

Verification
------------

Because the masters run on the oscillator, the testbench checks their frames
for content, order, LDAC and step limit rather than cycle timing. A DAC bus
model decodes the frames, applies them on LDAC and checks that no channel of
the DAC register moves by more than the step limit in force in one LDAC. It
also checks that every code issued by a tap controller matches the
bit-exact model at the controller's issue port.

RTL structure
-------------

Each master is a ``restore_dac_master`` with its frame engine
``restore_dac_frame``. When an update starts, the engine compares all 8
target codes with the codes last written to find the channels that change.
It then clamps one channel at a time, in the second cycle of that channel's
frame, because the code is first shifted out in cycle 17. An update starts in
the cycle after the master decides on it, and back-to-back updates leave no
idle cycle, so every update takes exactly ``52k + 4`` cycles.

The clamp count and the clamp event cover tap code updates only, because
every ramp update of a restore is clamped by design. The limit that a tap
code update carries is taken into force when the update starts, and the
update's done pulse with the dropped flag low is the acknowledge of a raised
limit. A dropped update leaves the limit in force unchanged.

Build status
------------

The masters, the frame engine, the clamp, the state machine and the
returned-code handshake are built in RTL as part of ``restore_domain``. A
smoke test checks frame content, channel order, update length, the step limit
and the state changes in A and B. The unit testbench is not run yet, and the
top level does not instantiate ``restore_domain`` yet, so the DAC pins are
still held idle there.
