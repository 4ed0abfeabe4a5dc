Host registers
--------------

You reach every register through the host SPI port with the frame given in
the Formats and arithmetic section (Host SPI frame). Registers are 16 bits wide
at 16-bit addresses. The register file runs on ``ctrl_clk`` and is reset with
the ``ctrl_clk`` domain. Reads have no side effects, except a read of
``CAP_DATA`` (0x0408), which takes a half word from the readback FIFO, so a
register dump must stop before that address.

A write is either accepted or rejected. A rejected write leaves the register
at its old value and sets one sticky bit in ``ERROR`` (0x0003), and
``ERROR_ADDR`` (0x0004) then holds the address of that write. The bits are:

.. list-table::
   :header-rows: 1

   * - ``ERROR`` bit
     - Name
     - Set when
   * - 0
     - ``RANGE``
     - the value is outside the legal range of a writable register
   * - 1
     - ``ADDRESS``
     - the address is read-only, unmapped or belongs to a unit that is not
       built yet
   * - 2
     - ``BUSY``
     - a set register is written while a set is pending, or a command is
       written while its previous command is pending or while the
       ``dp_clk`` domain is in reset
   * - 3
     - ``COMMAND``
     - a frame starts with a command byte other than 0x02, 0x03 or 0x0B

A write that breaks more than one rule sets one of their bits, and which one
is free. A read of an unmapped or not built address returns 0x0000.

Configuration sets
~~~~~~~~~~~~~~~~~~

The branch registers marked *set* in the tables below form one configuration
set. A write only changes the register in ``ctrl_clk``, and reads return the
written value. The datapath takes the whole set when you write 0x0001 to
``CFG_COMMIT``. It takes it at the start of the next local multiframe ``j``,
and every unit uses the new values from the samples of word ``512j`` on (the
word whose marker opens multiframe ``j``). ``CFG_COMMIT`` reads 1 until the
set has been taken, and ``CFG_APPLIED`` then reads the low 16 bits of ``j``.
A set whose ``CFG_COMMIT`` write ends (last rising ``host_sclk``) at least
0.25 µs before local cycle 0 of multiframe ``j`` is applied at ``j``.
While ``CFG_COMMIT`` reads 1, writes to set registers are rejected with
``BUSY``. Note that the aligner and the canceller see word ``512j`` at
different times, so the change is exact in samples, not in cycles.

When a branch leaves bypass in a set, its canceller accumulators ``W`` are
loaded from that branch's ``COEF_LOAD`` registers at the same multiframe
boundary. In every other set the ``COEF_LOAD`` values are carried but not used.

A reset of the ``dp_clk`` domain returns the datapath to the reset values of
every set register, but not the registers that you read back here. It sets
``IRQ_STATUS.DP_RESET``, and you must commit the set again.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - 0x7C1C
     - identity of the image
   * - 0x0001
     - ``VERSION``
     - R
     - 0x0100 (A), 0x0101 (B)
     - bits 15:8 register map revision (1), bits 1:0 variant (0 is A, 1 is
       B)
   * - 0x0002
     - ``SCRATCH``
     - RW
     - 0x0000
     - any value
   * - 0x0003
     - ``ERROR``
     - RW1C
     - 0x0000
     - sticky error bits as above, a 1 written clears the bit, bits 15:4 read
       0 and are ignored
   * - 0x0004
     - ``ERROR_ADDR``
     - R
     - 0x0000
     - address of the last rejected write. A ``COMMAND`` error leaves it
       unchanged
   * - 0x0008
     - ``STATUS``
     - R
     - see below
     - live status
   * - 0x0009
     - ``IRQ_STATUS``
     - RW1C
     - 0x0020
     - sticky events, a 1 written clears the bit
   * - 0x000A
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - interrupt enable per ``IRQ_STATUS`` bit, any value
   * - 0x0010
     - ``SYSREF_CTRL``
     - W
     - reads 0x0000
     - 0x0001 arms SYSREF, so the next pulse loads the local multiframe
       counter, other values are rejected with ``RANGE``
   * - 0x0011
     - ``SYSREF_STATUS``
     - R
     - 0x0000
     - bit 0 armed, bit 1 loaded since the last arm (an arm clears it),
       bit 2 alarm (a pulse disagreed with the counter, sticky), bits 15:8
       number of loads that moved the local counter (saturates at 255). The
       first load after a reset of the ``dp_clk`` domain starts the counter
       and is not counted, and that reset clears the count.
   * - 0x0012
     - ``MF_COUNT``
     - R
     - 0x0000
     - low 16 bits of the local multiframe count at the last status snapshot
   * - 0x0013
     - ``LINK_CLEAR``
     - W
     - reads 0x0000
     - 0x0001 clears the sticky link status (``GROUP_CRC``, drop causes,
       SYSREF alarm and move count), other values are rejected with
       ``RANGE``
   * - 0x0014
     - ``CFG_COMMIT``
     - RW
     - 0x0000
     - write 0x0001 to send the configuration set, bit 0 reads 1 while it is
       pending, other values are rejected with ``RANGE``
   * - 0x0015
     - ``CFG_APPLIED``
     - R
     - 0x0000
     - low 16 bits of the local multiframe count at which the last set was
       applied
   * - 0x0016
     - ``COEF_SNAP``
     - RW
     - 0x0000
     - write 0x0001 to take a snapshot of every live coefficient at the next
       multiframe boundary, bit 0 reads 1 while it is pending, other values
       are rejected with ``RANGE``
   * - 0x0017
     - ``COEF_SNAP_MF``
     - R
     - 0x0000
     - low 16 bits of the local multiframe count of the last snapshot
   * - 0x0018
     - ``CLOCK_STATUS``
     - R
     - see below
     - PLL locks and the ``dp_clk`` divider phase
   * - 0x0030
     - ``LINK_STATUS``
     - R
     - 0x0000
     - link 0 in bits 7:0 and link 1 in bits 15:8, see below

``SYSREF_CTRL``, ``LINK_CLEAR``, ``CFG_COMMIT`` and ``COEF_SNAP`` are rejected with ``BUSY``
while the ``dp_clk`` domain is in reset or their previous command is pending.

``STATUS`` and ``IRQ_STATUS`` share their bit positions. A ``STATUS`` bit shows
the present state. The ``IRQ_STATUS`` bit of the same position is set by the
event named in the last column. ``host_irq_n`` is driven low while any bit is
set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. While the ``ctrl_clk`` domain is
in reset only bits 8 to 11, which the restore domain keeps, can hold it low.

.. list-table::
   :header-rows: 1

   * - Bit
     - ``STATUS``
     - ``IRQ_STATUS`` event
   * - 0
     - ``LINK0_UP``, receive link 0 aligned and in data mode
     - link 0 went down
   * - 1
     - ``LINK1_UP``
     - link 1 went down
   * - 2
     - ``LOCK_LLC``, PLL LLC locked
     - PLL LLC lost lock
   * - 3
     - ``LOCK_LRC``
     - PLL LRC lost lock
   * - 4
     - ``LOCK_ULC``
     - PLL ULC lost lock
   * - 5
     - ``DP_READY``, ``dp_clk`` running, divider phase checked and domain out
       of reset
     - the ``dp_clk`` or ``ctrl_clk`` domain was reset (set at reset)
   * - 6
     - ``SYSREF_LOADED``, loaded since the last arm (``SYSREF_STATUS``
       bit 1)
     - none, reads 0
   * - 7
     - ``SYSREF_ALARM``
     - alarm raised
   * - 8
     - ``LOST_REF0``, branch 0 lost reference
     - branch 0 lost its reference
   * - 9
     - ``LOST_REF1`` (0 in B)
     - branch 1 lost its reference
   * - 10
     - ``DIVERGE0``, branch 0 divergence
     - branch 0 diverged
   * - 11
     - ``DIVERGE1`` (0 in B)
     - branch 1 diverged
   * - 12
     - ``CAP_BUSY``, capture running
     - none, reads 0
   * - 13
     - ``CAP_DONE``, ``CAP_STATUS.STATE`` is 2 (done)
     - capture finished
   * - 14
     - ``CAP_ABORT``, ``CAP_STATUS.STATE`` is 3, 4 or 5
     - capture aborted
   * - 15
     - ``ERROR`` is not zero
     - an ``ERROR`` bit was set

PLL URC drives ``ctrl_clk`` itself, so its loss of lock shows as bit 5 after
the ``ctrl_clk`` domain comes out of reset. A reset of the ``dp_clk`` domain
also clears the link state that the status snapshot carries, so it sets bits 0
and 1 for every link that was up. A live ``LOST_REF`` bit is set while the
reference link of the branch is down or its reference words are stale in a
run of four, and while the branch's tap controller restores or re-measures
after a lost reference. A live ``DIVERGE`` bit is set while the controller
restores or re-measures after a divergence, a digital divergence, a branch
held at its reach or a stalled history. The events of bits 8 to 11 are raised
by the restore domain when it takes the controller's restore request, and by
its clock rule. With ``AUTO`` at 0 no controller rule runs, so only the link
part of ``LOST_REF`` and the clock rule remain.

.. list-table::
   :header-rows: 1

   * - ``CLOCK_STATUS`` bit
     - Meaning
   * - 0
     - PLL LLC locked
   * - 1
     - PLL LRC locked
   * - 2
     - PLL URC locked (always 1 when readable)
   * - 3
     - PLL ULC locked
   * - 4
     - ``dp_clk`` divider phase checked and correct
   * - 5
     - ``dp_clk`` divider phase check failed after 8 corrections
   * - 11:8
     - ``ALIGNWD`` corrections made since the last URC lock (saturates at 15)

Receive link groups
~~~~~~~~~~~~~~~~~~~

Group ``g`` is R0a, R0b, R1a and R1b for ``g`` = 0 to 3. Its registers lie at
0x0020 + 4 × ``g``. They come from the status snapshot and are all read-only.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Reset
     - Contents
   * - +0
     - ``GROUP_STATE``
     - 0x0000
     - bit 0 group released by its elastic buffer, bit 1 last sample read by
       the datapath was stale
   * - +1
     - ``GROUP_MARGIN``
     - 0x0000
     - measured arrival margin in ``dp_clk`` cycles, signed
   * - +2
     - ``GROUP_CRC``
     - 0x0000
     - words read with a bad CRC, saturates at 0xFFFF, cleared by
       ``LINK_CLEAR`` and by a reset of the ``dp_clk`` domain

The bits of each link in ``LINK_STATUS`` are: 0 trained on the training pattern, 1 in data
mode, 2 link clock running, 3 link PLL locked, 4 dropped on CRC errors, 5
dropped on a missing marker, 6 dropped on a stopped clock, 7 left out of the
sync request after failing to train. Bits 4 to 6 are sticky until
``LINK_CLEAR``.

Branch registers
~~~~~~~~~~~~~~~~

Branch ``b`` has its registers at 0x0100 + 0x100 × ``b``. In B the single
branch uses branch 0's registers, and every address from 0x0200 to 0x02FF,
holes included, reads 0x0000 and ignores writes without an error.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Legal range and contents
   * - +0x00
     - ``BR_MODE``
     - RW, set
     - 0x0000
     - bit 0 ``ACTIVE`` (1 active, 0 bypass), bit 1 ``ADAPT`` (adaptation
       enabled), bit 2 ``AUTO`` (the tap controller runs and configures the
       canceller), other bits must be 0
   * - +0x01
     - ``MU_SHIFT``
     - RW, set
     - 16
     - 8 to 23
   * - +0x02
     - ``ALIGN_DINT``
     - RW, set
     - 0
     - 0 to 255 samples
   * - +0x03
     - ``ALIGN_FRAC``
     - RW, set
     - 0
     - 0 to 63, in 1/64 sample
   * - +0x04
     - ``GAIN_II``
     - RW, set
     - 0x4000
     - any, 2.14 signed
   * - +0x05
     - ``GAIN_QQ``
     - RW, set
     - 0x4000
     - any, 2.14 signed
   * - +0x06
     - ``GAIN_QI``
     - RW, set
     - 0x0000
     - any, 2.14 signed
   * - +0x08
     - ``BR_STATUS``
     - R
     - 0x0000
     - bit 0 active, bit 1 ``ADAPT`` (both as applied to the canceller,
       bit 1 also in bypass), bit 2 lost reference, bit 3 divergence, bit 4 ``AUTO`` as applied,
       from the status snapshot
   * - +0x09
     - ``TAP_STATE``
     - R
     - 0x0000
     - bits 2:0 phase of the tap controller (0 load, 1 measure, 2 ramp, 3
       track, 4 canceller snapshot, 5 restore, 6 re-measure), bit 3
       converged, bit 4 schedule miss (sticky until the controller is reset),
       from the status snapshot
   * - +0x0A
     - ``TAP_RESIDUAL_LO``
     - R
     - 0x0000
     - bits 15:0 of the residual measure ``rho`` of the last judged window,
       Q8.24
   * - +0x0B
     - ``TAP_RESIDUAL_HI``
     - R
     - 0x0000
     - bits 31:16 of the same value, latched when ``TAP_RESIDUAL_LO`` is read
   * - +0x0C
     - ``TAP_BASELINE_LO``
     - R
     - 0x0000
     - bits 15:0 of the baseline ``B``, Q8.24
   * - +0x0D
     - ``TAP_BASELINE_HI``
     - R
     - 0x0000
     - bits 31:16 of the baseline, latched when ``TAP_BASELINE_LO`` is read
   * - +0x0E
     - ``TAP_UPDATES``
     - R
     - 0x0000
     - tap code updates issued since the controller left reset, saturating:
       one per ramp update and one per tracking pair. Measurement steps,
       dither writes and restores are not counted
   * - +0x0F
     - ``TAP_RESTORES``
     - R
     - 0x0000
     - restores requested since the controller left reset, saturating
   * - +0x20 + 4k
     - ``COEF_LOAD_I_LO`` (tap ``k``)
     - RW, set
     - 0x0000
     - any, bits 15:0 of ``W_kI``
   * - +0x21 + 4k
     - ``COEF_LOAD_I_HI``
     - RW, set
     - 0x0000
     - −128 to 127 (0x0000 to 0x007F, 0xFF80 to 0xFFFF), bits 23:16 of
       ``W_kI`` sign-extended
   * - +0x22 + 4k
     - ``COEF_LOAD_Q_LO``
     - RW, set
     - 0x0000
     - any, bits 15:0 of ``W_kQ``
   * - +0x23 + 4k
     - ``COEF_LOAD_Q_HI``
     - RW, set
     - 0x0000
     - −128 to 127, bits 23:16 of ``W_kQ`` sign-extended
   * - +0x40 + 4k to +0x43 + 4k
     - ``COEF_LIVE_I_LO`` to ``COEF_LIVE_Q_HI``
     - R
     - 0x0000
     - the same layout, ``W_k`` at the last ``COEF_SNAP``

The tap controller registers +0x09 to +0x0F come from the same status
snapshot as ``BR_STATUS``. Read a ``_LO`` register before its ``_HI``
register, because the upper half is taken when the lower half is read, so
the two halves always belong to one snapshot. While ``AUTO`` is 0 the
controller is held in reset and they read 0.

Taps ``k`` run from 0 to 7, so the load registers fill +0x20 to +0x3F and the
live registers +0x40 to +0x5F. A snapshot is taken at the canceller input of
word ``512j`` of the multiframe ``j`` that ``COEF_SNAP_MF`` then reads. It
holds ``W`` after every update made at samples up to word ``512j`` − 2 (in B,
up to slot ``512j`` − 2 of each half). In B the live taps come from the half that
owns them (even taps from the even half, odd taps from the odd half). Read
``COEF_LIVE`` only while ``COEF_SNAP`` reads 0, because the snapshot is
written while the command is pending. A reset of the ``dp_clk`` domain clears
the snapshot to zero.

Capture registers
~~~~~~~~~~~~~~~~~

The capture path answers 0x0400 to 0x040F. A capture records ``CAP_LENGTH``
pages of 512 words of the stream in ``CAP_SELECT``, in the Capture format of
the Formats and arithmetic section, from word address 0. A readback returns
``CAP_BURSTS`` bursts of 8 words from the word address in ``CAP_ADDR_HI`` and
``CAP_ADDR_LO``. Offsets 0x0A to 0x0F and every read-only register reject writes
with ``ADDRESS``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Legal range and contents
   * - 0x0400
     - ``CAP_CTRL``
     - W
     - reads 0x0000
     - 0x0001 trigger, 0x0002 abort, 0x0004 start the readback, other values
       are rejected with ``RANGE``. Rejected with ``BUSY`` while the previous
       command waits or is in its handshake, a trigger also while a capture or
       a readback runs, a readback start also while a readback runs. An abort
       while no capture runs is accepted and does nothing.
   * - 0x0401
     - ``CAP_SELECT``
     - RW
     - 0x0000
     - bits 1:0 stream (0 reference, 1 received, 2 cleaned), bit 4 branch
       (A only, 0 in B), other bits 0. Taken when the trigger is accepted.
   * - 0x0402
     - ``CAP_LENGTH``
     - RW
     - 0x0001
     - capture length in pages, 1 to 32768 (0x0001 to 0x8000). Taken when the
       trigger is accepted.
   * - 0x0403
     - ``CAP_STATUS``
     - R
     - 0x0000
     - capture status, see below
   * - 0x0404
     - ``CAP_FLAGS``
     - RW1C
     - 0x0000
     - sticky flags, see below, a 1 written clears the bit, bits 15:3 are
       ignored
   * - 0x0405
     - ``CAP_PAGES``
     - R
     - 0x0000
     - committed page count of the capture, 0 to 32768
   * - 0x0406
     - ``CAP_ADDR_LO``
     - RW
     - 0x0000
     - bits 15:0 of the readback word address, bits 2:0 must be 0.
       ``BUSY`` while a readback runs.
   * - 0x0407
     - ``CAP_ADDR_HI``
     - RW
     - 0x0000
     - bits 23:16 of the readback word address, 0 to 255. ``BUSY`` while a
       readback runs.
   * - 0x0408
     - ``CAP_DATA``
     - R, port
     - 0x0000
     - readback port, bits 31:16 of the oldest word, then bits 15:0, after
       which the word is removed. 0x0000 while the readback FIFO is empty,
       which sets ``UNDERRUN``.
   * - 0x0409
     - ``CAP_BURSTS``
     - RW
     - 0x0001
     - readback length in 8-word bursts, 1 to 65535. ``BUSY`` while a readback
       runs.

``CAP_DATA`` is a port register, so a burst read (0x0B) that reaches it keeps
reading 0x0408. A half word is taken from the readback FIFO only when you have
clocked its sixteenth bit. A frame that ends earlier takes nothing, and the
next read returns the same half word. The port fetches a half word during the
turnaround bits or, in a burst, at the start of the word before it. A half
word fetched while the FIFO is empty reads 0x0000 and sets ``UNDERRUN`` once
you have clocked it whole, and the half-word order stays as it was, also if
words arrive in the meantime.

.. list-table::
   :header-rows: 1

   * - ``CAP_STATUS`` bits
     - Meaning
   * - 2:0 ``STATE``
     - 0 none, 1 running, 2 done, 3 aborted by the host, 4 overflow, 5 aborted
       by a reset
   * - 4 ``READBACK``
     - a readback runs, until you have read its last word
   * - 5 ``MEMORY_RESET``
     - the sdram domain was reset since the last trigger, so the stored words
       may be lost
   * - 6 ``PENDING``
     - a command waits to be sent or is in its handshake

.. list-table::
   :header-rows: 1

   * - ``CAP_FLAGS`` bits
     - Set when
   * - 0 ``TRIGGER_REFUSED``
     - a trigger was rejected with ``BUSY``
   * - 1 ``UNDERRUN``
     - ``CAP_DATA`` was read while the readback FIFO was empty
   * - 2 ``READBACK_ABORTED``
     - a reset of the sdram domain ended a readback

A trigger clears ``STATE``, ``CAP_PAGES`` and ``MEMORY_RESET`` when it is
accepted, because the old capture can be overwritten from then on.
``STATE`` becomes running when the controller takes the trigger. If the
controller still finishes a capture that a reset of the ctrl domain aborted,
it ignores the trigger and ``STATE`` stays none. ``CAP_PAGES`` follows the
controller while the capture runs and keeps its value through resets of the
dp and sdram domains. ``IRQ_STATUS`` bit 13 is set when ``STATE`` becomes done,
and bit 14 when it becomes 3, 4 or 5.

Safety settings and tap status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The safety settings of a branch live in the restore domain, which keeps them
through a loss of the radio reference (see the Link and clock supervisor
section). They sit at 0x0180 to 0x0197 for branch 0 and 0x0280 to 0x0297 for
branch 1 (A only). A write crosses to ``osc_clk`` through a handshake, and
every read returns the value in force from the restore domain's status
snapshot, so a read right after a write can still show the old value for a few
microseconds. A write while the previous setting write is still crossing, or
before the first snapshot after a reset of the ctrl domain, is rejected with
``BUSY``. Writes to ``IRQ_ENABLE`` and ``IRQ_STATUS`` are queued for the
restore domain and never rejected, but a setting write that follows one of
them within a few microseconds can see ``BUSY``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Legal range and contents
   * - +0x80
     - ``STEP_LIMIT``
     - RW
     - 256
     - 128 to 4096 codes. A write sets the limit that you request, and reads
       return the limit in force (see below).
   * - +0x81
     - ``DIV_MARGIN``
     - RW
     - 32535
     - 8173 to 65535, Q4.12 power ratio
   * - +0x82
     - ``GOOD_MARGIN``
     - RW
     - 6492
     - 4096 to 8192, Q4.12 power ratio
   * - +0x83
     - ``DET_WINDOW``
     - RW
     - 8
     - 6 to 10, log2 of the detection window in slots
   * - +0x84
     - ``REF_FLOOR``
     - RW
     - 64
     - 1 to 65535
   * - +0x85
     - ``DIG_MARGIN``
     - RW
     - 8173
     - 4096 to 65535, Q4.12 power ratio
   * - +0x86
     - ``DITHER``
     - RW
     - 16
     - 0 to 24 codes
   * - +0x88
     - ``TAP_STATUS``
     - RW1C
     - 0x0000
     - bits 1:0 DAC master state (0 wait for load, 1 run, 2 restore), bit 2
       restore event, bit 3 clamp event (both sticky, a 1 written clears
       them in the restore domain). Every restore sets bit 2, also one that
       moves no code
   * - +0x89
     - ``RESTORE_COUNT``
     - R
     - 0
     - restores of the branch's DAC since power-on, saturating. Every
       restore counts, also one that moves no code
   * - +0x8A
     - ``CLAMP_COUNT``
     - R
     - 0
     - clamped code changes since power-on, saturating
   * - +0x8B
     - ``DROP_COUNT``
     - R
     - 0
     - tap code updates dropped outside the run state, saturating
   * - +0x90 + c
     - ``TAP_CODE`` (channel ``c``)
     - R
     - 0x8000
     - the code last written to DAC channel ``c`` (0 to 7)

The reset values are those of the restore domain at power-on. A reset of the
ctrl domain alone leaves every setting in force, and the registers read 0
until the first snapshot arrives.

Every setting that you write is also sent to the branch's tap controller as
its requested settings (the controller's host settings), together with the
other requested values of the branch. ``STEP_LIMIT`` goes to the controller
only. The controller forwards a raised limit to the restore domain at once
and a lowered one once every code lies within the restore reach of the new
limit, and ``STEP_LIMIT`` reads the new value only after the restore domain
has taken it. A ``STEP_LIMIT`` write is rejected with ``BUSY`` only before
the first snapshot after a reset of the ctrl domain, and never waits for the
controller. The register file keeps the requested values of both branches,
loads them from the first snapshot after a reset of the ctrl domain, and sends
them again each time the ``dp_clk`` domain comes out of reset. A lowered limit
that is still waiting is therefore kept through a reset of the dp domain,
and lost with a reset of the ctrl domain, after which the limit in force is
the one requested.

Automatic mode
~~~~~~~~~~~~~~

With ``BR_MODE.AUTO`` at 0 the branch's tap controller and its leakage
estimator are held in reset. The controller stays in its load phase, issues
no code and requests no restore, and the canceller follows ``ACTIVE``,
``ADAPT`` and ``COEF_LOAD`` of the configuration set as described above.

In a build without the tap controllers (``ADAPT=0``), a set with ``AUTO`` at 1
is accepted, ``BR_STATUS`` bit 4 shows it, and the canceller follows
``ACTIVE``, ``ADAPT`` and ``COEF_LOAD`` of the set.

``AUTO`` is part of the configuration set. When a set with ``AUTO`` at 1 is
taken, the controller leaves reset once its requested settings have arrived
in ``dp_clk``, and from then on it alone sets the canceller's ``ACTIVE``,
``ADAPT`` and loaded coefficients. ``ACTIVE``, ``ADAPT`` and ``COEF_LOAD`` of
the set are then carried but not used, while ``MU_SHIFT``, the alignment and
the gains of the set still apply. The canceller enters the controller's
state, which is bypass, at word ``512j`` of the multiframe in which the set is
taken. The controller then requests the DAC master's codes and starts its
cold start as the Analog tap controller section describes. A bypass requested
by the controller applies from the next sample. A load or a fixed
pre-canceller applies from word ``512j + 1``, where ``512j`` is the first
multiframe start at or after the slot of the request, which is where the
bit-exact model's loop loads its canceller.

A set with ``AUTO`` at 0 puts the controller and its estimator back into
reset in the cycle in which the set is taken, and the canceller takes the
set's ``ACTIVE``, ``ADAPT`` and ``COEF_LOAD`` at word ``512j`` of that
multiframe, exactly as for any set. A tap code update that the restore domain
has already taken still completes with its LDAC, and a restore in progress
still completes, because both run in the restore domain. The DAC keeps its
codes, so a later ``AUTO`` at 1 starts again from them.

``IRQ_STATUS`` bits 8 to 11 and the matching ``IRQ_ENABLE`` bits are kept in
the restore domain, and reads of them return its snapshot. A 1 written to one
of these ``IRQ_STATUS`` bits clears it there, and ``host_irq_n`` is driven from
the restore domain, low while one of them is set with its enable or while the
register file has a pending enabled event of its own. Both survive a reset of
the ctrl domain, so after a loss of the radio reference you still read the
cause and the enables that you wrote.
