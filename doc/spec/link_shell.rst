Sample-link shell
=================

The sample-link shell (``link_shell``) terminates the two receive links and
the transmit link. Each receive link centres the eye of its eight lanes,
aligns bits, words and lanes on the training pattern, checks every word and
writes the words of its two groups into one elastic buffer per group. The
datapath reads the buffers on ``dp_clk`` at the local multiframe counter
minus a fixed release offset, so the latency from the pins does not depend
on the phase of the link clocks. The transmit link frames the cleaned
samples and sends them on the local multiframe grid.

Interface
---------

``link_shell`` is the only module that the top level instantiates. The
receive pads connect straight to the lane inputs, because every lane has its
own ``DELAYF`` between the pad and the ``IDDRX2F``.

.. list-table:: Parameters
   :header-rows: 1

   * - Name
     - Default
     - Meaning
   * - ``RELEASE_OFFSET``
     - 30
     - read offset of the received groups (R0b, R1b) in ``dp_clk`` cycles
   * - ``ALIGN_LATENCY``
     - 12
     - pipeline latency of the reference aligner in cycles (assumed); the
       reference groups (R0a, R1a) are read this many cycles earlier

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``rx0_eclk``, ``rx1_eclk``
     - in
     - 
     - 245.76 MHz edge clock of each receive link
   * - ``rx0_sclk``, ``rx1_sclk``
     - in
     - 
     - 122.88 MHz ``CLKDIVF`` output of the same edge clock
   * - ``rx0_rst``, ``rx1_rst``
     - in
     - ``rxN_sclk``
     - active high, asserted asynchronously, released on ``rxN_sclk``; must
       follow loss of lock of the link PLL
   * - ``rx0_lock``, ``rx1_lock``
     - in
     - async
     - lock output of the link PLL
   * - ``rx0_lane[7:0]``, ``rx1_lane[7:0]``
     - in
     - pad
     - LVDS lane inputs, 491.52 Mb/s
   * - ``tx_eclk``
     - in
     - 
     - 245.76 MHz transmit edge clock
   * - ``dp_clk``
     - in
     - 
     - 122.88 MHz ``CLKDIVF`` output of ``tx_eclk``
   * - ``dp_rst``
     - in
     - ``dp_clk``
     - active high, asserted asynchronously, released on ``dp_clk``
   * - ``sysref``
     - in
     - pad
     - board SYSREF, sampled by an I/O register on ``dp_clk``
   * - ``tx_lane[7:0]``, ``tx_clk``
     - out
     - pad
     - transmit lanes and forwarded 122.88 MHz clock
   * - ``sync_req``
     - out
     - pad
     - sync request to the ASIC, registered on ``dp_clk``
   * - ``rx_valid[3:0]``, ``rx_stale[3:0]``
     - out
     - ``dp_clk``
     - one sample per slot and group; group 0 = R0a, 1 = R0b, 2 = R1a,
       3 = R1b
   * - ``rx_i[3:0][13:0]``, ``rx_q[3:0][13:0]``
     - out
     - ``dp_clk``
     - I and Q of the sample, zero when stale
   * - ``tx_valid[1:0]``, ``tx_stale[1:0]``
     - in
     - ``dp_clk``
     - cleaned samples, group 0 = T lanes 0-3, 1 = T lanes 4-7
   * - ``tx_i[1:0][13:0]``, ``tx_q[1:0][13:0]``
     - in
     - ``dp_clk``
     - I and Q of the cleaned sample
   * - ``local_word[8:0]``, ``local_phase``
     - out
     - ``dp_clk``
     - local word index and cycle within the slot
   * - ``local_mf[15:0]``
     - out
     - ``dp_clk``
     - local multiframe count, cleared by a SYSREF load that moves the
       counter
   * - ``sync_force``
     - in
     - async
     - request training from the supervisor, synchronized inside
   * - ``link_enable[1:0]``
     - in
     - ``dp_clk``
     - a disabled link never raises the sync request by itself
   * - ``sysref_arm``
     - in
     - ``dp_clk``
     - one-cycle host command that arms the next SYSREF load
   * - ``status_clear``
     - in
     - ``dp_clk``
     - one-cycle pulse that clears every sticky status bit
   * - ``link_trained[1:0]``, ``link_up[1:0]``
     - out
     - ``dp_clk``
     - link aligned on the training pattern, and link in data mode
   * - ``link_clock_ok[1:0]``, ``link_lock[1:0]``
     - out
     - ``dp_clk``
     - link clock running, link PLL locked
   * - ``link_drop_crc[1:0]``, ``link_drop_marker[1:0]``, ``link_drop_clock[1:0]``
     - out
     - ``dp_clk``
     - sticky drop causes
   * - ``sync_backoff[1:0]``
     - out
     - ``dp_clk``
     - link failed to train and is left out of the sync request for a while
   * - ``group_valid[3:0]``
     - out
     - ``dp_clk``
     - group released (its invalid latch is clear)
   * - ``group_margin[3:0][7:0]``
     - out
     - ``dp_clk``
     - measured arrival margin in cycles, signed
   * - ``group_crc_errors[3:0][15:0]``
     - out
     - ``dp_clk``
     - words read with a bad CRC, saturating, cleared by ``status_clear``
   * - ``sysref_armed``, ``sysref_loaded``, ``sysref_alarm``
     - out
     - ``dp_clk``
     - counter armed, loaded since the last arm, and the sticky alarm
   * - ``sysref_move_count[7:0]``
     - out
     - ``dp_clk``
     - loads that moved the running counter, saturating, cleared by
       ``status_clear``
   * - ``rx0_tap[7:0][6:0]``, ``rx1_tap[7:0][6:0]``
     - out
     - ``rxN_sclk``
     - ``DELAYF`` tap of every lane, static while the link is up
   * - ``rx0_failures[7:0]``, ``rx1_failures[7:0]``
     - out
     - ``rxN_sclk``
     - training attempts that failed and drops, saturating, cleared by
       ``rxN_rst``

The receive pads must reach the ``DELAYF`` directly, so you place no other
logic between the top-level port and ``link_shell``. The same holds for the
``ODDRX2F`` outputs. The ``sysref`` input register and the ``sync_req``
output register carry ``syn_useioff`` and are packed into the I/O cells by
nextpnr. To read the shell with ``read_slang``, pass the ECP5 cell library as
a library file (``read_slang -v .../ecp5/cells_bb.v --empty-blackboxes``).

Receive link
------------

Each receive link (``link_rx``) has eight lanes (``link_lane``). A lane
passes its pad through a ``DELAYF`` into an ``IDDRX2F`` on the link's
``rx_eclk`` and ``rx_sclk``, which delivers four bits per ``rx_sclk`` cycle,
first bit in time as ``Q0``. One controller per link trains all eight lanes
together on the training pattern and then tracks the words.

Bring-up
~~~~~~~~

The link waits for the sync request, then runs the steps below. Any step
that fails returns the link to ``IDLE``, which reloads every ``DELAYF`` to
tap 0 and counts the failure in ``rxN_failures``.

.. list-table:: Receive link states
   :header-rows: 1

   * - State
     - Action
     - Leaves when
   * - ``IDLE``
     - holds every ``DELAYF`` at tap 0
     - the sync request is seen high
   * - ``WAIT``
     - lets the ASIC switch to training (1024 cycles)
     - the wait ends, or the request drops
   * - ``SWEEP``
     - steps all lanes through taps 0 to 127 and scores each tap
     - the last tap is scored
   * - ``CENTRE_CHECK``
     - picks the centre of each lane's longest stable run
     - every lane has a run of at least 16 taps and flags ``CFLAG``
   * - ``CENTRE``
     - steps each lane down to its centre tap
     - every lane is at its centre
   * - ``SLIP``
     - pulses ``ALIGNWD`` on lanes whose nibbles are not 0x0 or 0xF
     - every lane reads only 0x0 and 0xF for 16 cycles (12 tries)
   * - ``DESKEW``
     - finds the first 0xC nibble after a 0x0 on every lane
     - all eight lanes have seen it, within 4095 cycles
   * - ``DESKEW_CHECK``
     - sets each lane's nibble delay to its lead over the latest lane
     - every lead is below 8 nibbles, else ``DESKEW`` again (4 tries)
   * - ``FRAME``
     - waits until all eight lanes read 0xCC in the same cycle
     - the marker is seen, which sets word index 0 (2047 cycles)
   * - ``VERIFY``
     - checks one whole multiframe of training words
     - 512 words pass
   * - ``READY``
     - trained, holds while the sync request is high
     - the request is low and word 0 arrives as a good data word
   * - ``DATA``
     - checks and writes every word
     - a drop rule fires, or the sync request rises (back to ``READY``)

Eye centring follows the pattern search of the master's thesis on
real-time Camera Link image stream processing with FPGAs (section 5.1.2,
Channel Link Receiver), which finds its bit positions by comparing the
sampled stream with the known clock pattern. Here the search runs over the
delay taps instead of bit positions. At every tap, each lane takes 16
byte-wide samples, one every other cycle, and compares each with the one
before. The training pattern repeats every byte, so a sample point inside
the eye gives the same byte every time. A tap is stable when it has at most
4 mismatches, which tolerates the marker word passing through the window. A
run of stable taps ends where the sampled byte changes or a tap is unstable,
so an edge is found from jitter and from the rotation of the byte alike. The
lane is set to the centre of its longest run.

The tap range (128 taps of 25 ps, 3.2 ns, assumed) exceeds one unit interval
(2.03 ns) plus the jitter, so every sweep contains at least one edge. When
the eye is cut by an end of the range, the centre of the longer part lies
within about 7 taps of the true centre.

After centring, ``ALIGNWD`` slips each lane one bit at a time until its
nibbles hold only 0x0 and 0xF. The deskew step then measures, for every lane,
how many cycles its first 0xC nibble after a 0x0 came before that of the
latest lane, and delays the lane by that many nibbles (0 to 7). The latest
lane of the link sets the word timing. Framing takes the next cycle in which
all eight lanes read 0xCC as word 0 of a multiframe. The two groups of a link
share one word index and one epoch counter.

Data mode
~~~~~~~~~

The link assembles one word per group every two cycles. Lane ``L`` of a
group supplies word bits ``31-8L`` to ``24-8L``. The CRC-3 and the marker
are checked one cycle later, and the word is written one cycle after that
into the group's buffer at its word index. The word index runs from 0 to 511
and wraps on the marker. The 4-bit epoch counts multiframes and keeps
running through training.

.. list-table:: Elastic buffer entry (EBR word)
   :header-rows: 1

   * - Bits
     - Content
   * - 35:34
     - unused
   * - 33:30
     - epoch tag, the link's own multiframe count
   * - 29:1
     - word bits 31:3 (I, Q, marker)
   * - 0
     - CRC good

Drop rules
~~~~~~~~~~

A drop returns the link to ``IDLE`` and through it to training. The cause is
kept in the sticky status until you clear it.

.. list-table:: Drop rules
   :header-rows: 1

   * - Rule
     - Fires on
     - Status
   * - CRC run
     - 4 consecutive words with a bad CRC in either group
     - ``link_drop_crc``
   * - Marker misplaced
     - a word with a good CRC whose marker bit disagrees with its word index
     - ``link_drop_marker``
   * - Marker missing
     - word 0 with a bad CRC in two consecutive multiframes
     - ``link_drop_marker``
   * - Clock stopped
     - no heartbeat from ``rx_sclk`` for 32 ``dp_clk`` cycles
     - ``link_drop_clock``
   * - Lock lost
     - the link PLL's lock output low
     - ``link_drop_clock``
   * - Training lost
     - in ``READY``, 4 consecutive words that are neither training nor good
       data
     - none, counted in ``rxN_failures``

The count of 4 keeps the chance of a drop from random bit errors negligible
while still dropping within 8 cycles of a real loss of alignment. A stopped
clock or lost lock is seen only on the ``dp_clk`` side, because the link's
own logic stops with its clock. The link PLL's lock must also drive
``rxN_rst``, which restarts the link from ``IDLE``.

Sync request
------------

The sync request pin is shared by both links, because the ASIC has one. It
is raised when a link that is enabled in ``link_enable`` is not trained, or
when ``sync_force`` is high, after the condition has held for 16 cycles.
The 16 cycles keep the status synchronizers, which restart after a
``dp_clk`` reset, from pulsing the pin. The request is held for at least two
multiframes and released on cycle 0 of a local multiframe. The ASIC then
switches to data at its next multiframe boundary.

A request raised for one link also stops data on the other link, which
returns to ``READY`` and then to ``DATA`` together with the first link. Its
groups are invalid meanwhile. A link that stays untrained for 32 multiframes
of request is left out of the request for 256 multiframes (``sync_backoff``),
so a dead link does not hold the other link in training. It is then tried
again.

Elastic buffers
---------------

Each group has one buffer (``link_elastic``) in one EBR of 512 entries. The
write side runs on the link's ``rx_sclk``. The read side runs on ``dp_clk``
and reads word ``(t - READ_OFFSET) / 2`` at local cycle ``t`` on every other
cycle. ``READ_OFFSET`` is ``RELEASE_OFFSET`` for the received groups and
``RELEASE_OFFSET - ALIGN_LATENCY`` for the reference groups. The derivation
is in the deterministic latency section. The expected tag is the local
multiframe count of the word plus the epoch offset that the buffer learned
for its link.

A sample is stale when its tag does not match, its CRC was bad, or the group
is invalid. A stale sample is delivered as I = Q = 0 with ``rx_stale`` high.

Invalid latch
~~~~~~~~~~~~~

The 4-bit tag wraps, so a link that stops for 16 multiframes would see its
old words match again and be replayed. Every group therefore has an invalid
latch on ``dp_clk``. It is set when the link's ``link_ok`` falls (data mode
lost, clock stopped or lock lost), when a released group reads a word with a
wrong tag or a misplaced marker, when the local counter is moved by a SYSREF
load, and by a ``dp_clk`` reset. It is cleared only by this sequence:

#. ``link_ok`` and a loaded local counter hold for 1088 cycles, more than the
   1024 cycles in which the link rewrites all 512 entries.
#. The buffer reads word 0 256 words after its slot and takes the difference
   between its tag and the local count as the link's epoch offset. A word
   that old has always arrived, so a late word cannot teach a wrong offset.
#. 512 consecutive reads, one full buffer, match the learned offset.

The latch makes the group invalid for about 3 multiframes (25 µs) after
every resynchronization.

Arrival margin
~~~~~~~~~~~~~~

The read side uses every other cycle, and the spare cycle probes whether the
word for a smaller read offset has arrived. The probe offset starts at zero
when the group starts to verify and grows by one word each time a probed
word is still missing. ``group_margin`` is ``READ_OFFSET`` minus the probe
offset, in cycles. It shows the worst arrival since the latch last cleared,
at a resolution of 2 cycles and at least one cycle low.

Transmit link
-------------

The transmit link (``link_tx``) runs on ``dp_clk``, which is the ``CLKDIVF``
output of ``tx_eclk``, so it has no crossing. It holds the last sample of
each group and builds one word per group on every slot of the local counter.
A sample that is stale, or a slot without a sample, is sent as I = Q = 0 with
a valid CRC. The marker is set on the word whose first nibble reaches the
``ODDRX2F`` inputs on local cycle 0. Each lane sends its byte most
significant bit first (``D0`` first). The forwarded clock ``tx_clk`` comes
from a ninth ``ODDRX2F`` with the pattern 1, 1, 0, 0, so it rises on the
first bit of every nibble. Edge alignment of the forwarded clock suits a
receiver that centres its own sampling point, which is assumed for the front
end.

Status
------

All status on ``dp_clk`` comes from ``link_monitor`` (per link) and from the
buffers. Sticky bits are set on the rising edge of their cause and cleared
by ``status_clear``. ``link_ok`` inside the shell is ``link_up``,
``link_clock_ok`` and ``link_lock`` together.

Clock-domain crossings
----------------------

These are all the crossings in the shell. The routed delay of every
synchronized bit, from its source register to the first synchronizer
register, must stay below the bound given, which the project's crossing
check takes from the routed timing report.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
     - Bound
   * - ``rxN_sclk``
     - ``dp_clk``
     - words of the two groups of link N
     - EBR, written at the word index, read at the local counter minus the
       read offset
     - a word is written at least 2 cycles before it is read, reported as
       ``group_margin``, budgeted at 3 cycles
   * - ``rxN_sclk``
     - ``dp_clk``
     - ``trained``, ``up``, ``drop_crc``, ``drop_marker``, heartbeat
     - ``sync_2ff`` per bit, levels and a toggle every 4 cycles
     - 8.1 ns (one ``dp_clk`` period)
   * - PLL lock (async)
     - ``dp_clk``
     - ``rxN_lock``
     - ``sync_2ff``
     - 8.1 ns
   * - async
     - ``dp_clk``
     - ``sync_force``
     - ``sync_2ff``
     - 8.1 ns
   * - ``dp_clk``
     - ``rxN_sclk``
     - sync request
     - ``sync_2ff``
     - 8.1 ns (one ``rx_sclk`` period)

``rxN_tap`` and ``rxN_failures`` leave the shell on ``rxN_sclk``. The taps do
not change while ``link_up`` is high, so a reader in another domain must
sample them only then. The gearing cells join ``rx_eclk`` to ``rx_sclk`` and
``tx_eclk`` to ``dp_clk``, each pair from one ``CLKDIVF``, which is not a
crossing.

Resets
------

Every domain has its own reset. No port accepts a transfer while the logic
behind it is in reset, the other side sees the port idle, and no reset can
create a transfer.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Own side
     - Other side
   * - ``rxN_rst``
     - lanes reload tap 0, the link returns to ``IDLE``, buffer writes stop
       at once, status bits go low
     - within 3 cycles ``link_up`` falls and both groups of the link latch
       invalid, samples keep coming as stale, the sync request rises and the
       other link waits in ``READY``
   * - ``dp_rst``
     - counter cleared and armed, every group invalid, ``rx_valid`` low,
       transmit lanes and ``tx_clk`` low, ``sync_req`` low
     - the links stay in data mode and keep writing, and the sync request
       does not pulse after the reset

After ``rxN_rst`` the link writes again only in ``DATA``, after a full
training. After ``dp_rst`` the read side releases a group only after the
next SYSREF load and the full latch sequence, and the latency is the same as
before the reset. The transmit link ignores ``tx_valid`` while ``dp_rst`` is
high and sends zero samples until fresh ones arrive.

Primitive models
----------------

The simulation models in ``rtl/sim/ecp5`` use the port and parameter names
of the ECP5 cells, so the same RTL is synthesized with the real cells. They
need ``timescale 1ps/1ps`` and, under Verilator, ``--timing``.

.. list-table:: Simulation models
   :header-rows: 1

   * - Model
     - Behaviour
   * - ``DELAYF``
     - delays ``A`` by ``tap`` × 25 ps (assumed step) as a transport delay.
       ``tap`` starts at ``DEL_VALUE`` and returns to it while ``LOADN`` is
       low. A rising edge on ``MOVE`` adds one tap when ``DIRECTION`` is 0 and
       removes one when it is 1, within 0 to 127. ``CFLAG`` is high at tap 127
       with ``DIRECTION`` 0 and at tap 0 with ``DIRECTION`` 1. The current tap
       is the integer ``tap`` in the instance.
   * - ``IDDRX2F``
     - samples ``D`` on both ``ECLK`` edges, gathers four bits on the
       ``ECLK`` falling edge while ``SCLK`` is high, and presents them on the
       next ``SCLK`` rising edge, ``Q0`` first in time. A rising edge on
       ``ALIGNWD``, sampled on ``SCLK``, moves the word boundary by one bit.
   * - ``ODDRX2F``
     - captures ``D0`` to ``D3`` on the ``SCLK`` rising edge and sends them
       from the next ``ECLK`` falling edge while ``SCLK`` is high, ``D0``
       first, one bit per ``ECLK`` edge.

The gearing models need ``SCLK`` edges within a quarter of an ``SCLK`` period
after the ``ECLK`` rising edges, as a ``CLKDIVF`` gives. A lane model in a
testbench sees the eye that the RTL picks, at ``tap`` × 25 ps after its own
edges. The ``DIRECTION`` polarity, the one-bit ``ALIGNWD`` step and the
gearing latencies are those assumed for the silicon.

Verification
------------

``make link-test`` builds ``tb/unit/link/tb_link.sv`` with Verilator
(``--timing``) and runs it. The testbench drives both links from a lane model
with the skews below, ±60 ps of random jitter on every edge, a 1 ns launch
offset, SYSREF every 8 multiframes (later every 1, 3, 5, 4, 3, 16 and 3), and a
16-cycle delay in place of the canceller from the received groups to the
transmit link. Every fresh sample must carry the word whose slot lies a fixed
number of cycles back on the grid of the loaded counter, the same after every
drop, reset, relock and SYSREF load. The transmit lanes are deserialized on
``tx_clk`` and every word is checked for its CRC, its marker position and its
pin-to-pin latency.

.. list-table:: Lane skew in the unit test (ps)
   :header-rows: 1

   * - Link
     - Lanes 0 to 7
   * - 0
     - 0, 400, 900, 1400, 2100, 3300, 4500, 6000
   * - 1
     - 5200, 0, 3000, 700, 6100, 2500, 1200, 4000

.. list-table:: Unit test steps (run of ``make link-test``, 62 passed, 0 failed)
   :header-rows: 1

   * - Step
     - Result
   * - bring-up from reset
     - all four groups released 115.8 µs after reset
   * - read offset and margin
     - reference groups read 24 cycles after the slot with a margin of
       8 cycles, received groups 36 cycles with 20
   * - two bad words on R0a
     - two stale samples, ``group_crc_errors`` up by 2, link stays up
   * - four bad words in a row on R1b
     - link 1 drops with ``link_drop_crc`` and retrains
   * - word 0 without its marker, good CRC
     - link 0 drops with ``link_drop_marker`` and retrains
   * - link 1 stopped for 17 multiframes, PLL unlocked
     - no fresh sample while stopped, ``link_drop_clock``, no old word after
       restart
   * - link 0 clock stopped for exactly 16 multiframes, lock held
     - clock loss seen from the heartbeat, no old word replayed
   * - stray SYSREF pulse
     - ``sysref_alarm`` set, no sample moved, move count 0
   * - SYSREF every 1, 3, 5 and 4 multiframes, three pulses each
     - no alarm, counter not moved, no stale sample on the received groups
   * - stray pulse in word 200 with SYSREF every 3 multiframes
     - ``sysref_alarm`` set, counter not moved, no sample moved, move count 0
   * - host arm in traffic, next pulse on the grid
     - ``sysref_loaded`` cleared by the arm, counter loaded without a move,
       move count 0, no alarm, no stale sample, same latency
   * - ``rx0_rst`` alone in mid-traffic
     - link 0 groups invalid during reset, back afterwards
   * - SYSREF every 16 multiframes, and in between an arm followed by an
       extra pulse every 15 cycles, up to 100 cycles before the next pulse
       of the grid, which is armed
     - 1086 moves, move count stays at 255, counter back on the grid at the
       next pulse, every word read at its offset
   * - ``dp_rst`` alone in mid-traffic
     - ports idle in reset with the SYSREF state and move count at their
       reset values, no fresh sample in the first cycle after it, links stay
       in data mode, same latency afterwards, first load counted as no move
   * - host arm with SYSREF moved by 100 cycles (last step)
     - ``sysref_loaded`` cleared by the arm, counter moved once and move
       count 1, groups released again, every word read at its offset on the
       new grid, pin-to-pin latency from the new epoch unchanged (100 cycles
       longer from the ASIC's pins), no alarm or move from later pulses,
       move count cleared by ``status_clear``
   * - transmit link
     - 198842 words checked, CRC and marker grid correct, pin-to-pin latency
       57.13 cycles throughout, counted from the loaded epoch

A copy of the buffer without the invalid latch, with staleness from the tag
alone, was run through the same testbench. It replayed words 16 multiframes
old (read 16408 cycles after their slot instead of 24) after the first link
drop, and the testbench failed.

The run takes about 60 s of simulation and 25 s of Verilator build.
``make link-lint`` runs Verilator ``-Wall`` on the shell with the models and
on each common block, compiles the shell with Icarus ``-g2012`` and
elaborates it with Yosys ``read_slang``. The waivers are in the models only
(unused ``GSR`` and ``DEL_MODE`` parameters, the real zero delay at tap 0)
and one in ``link_elastic`` (bit 0 of the probe time, zero by construction).

These are not covered by the unit test: drifting link clocks and
frequency offset, which the top-level testbench covers, training failures
(no eye, slip or deskew out of range), the back-off of a dead link,
``link_enable`` and ``sync_force``, a four-state simulation of the shell, and
line coverage. The DELAYF, IDDRX2F and ODDRX2F behaviour is that of the
models.

Implementation
--------------

``make link-synth`` synthesizes ``link_rx``, ``link_elastic``, ``link_tx``,
``link_sysref``, ``link_sync`` and ``link_monitor`` alone with ``synth_ecp5``
and places and routes each with ``nextpnr-ecp5 --out-of-context`` at
164 MHz, seed 1. The I/O cells cannot
be placed without pads, so they are cut out after synthesis and their nets
become ports. The paths between the pins and the fabric are timed only in
the full-chip run.

.. list-table:: Out-of-context results (run of ``make link-synth``, seed 1)
   :header-rows: 1

   * - Module
     - Count in shell
     - LUT4
     - FF
     - EBR
     - Fmax (MHz)
   * - ``link_rx``
     - 2
     - 1750
     - 1325
     - 0
     - 173.25
   * - ``link_elastic``
     - 4
     - 257
     - 185
     - 1
     - 192.49
   * - ``link_tx``
     - 1
     - 183
     - 212
     - 0
     - 228.83
   * - ``link_sysref``
     - 1
     - 54
     - 42
     - 0
     - 310.66
   * - ``link_sync``
     - 1
     - 130
     - 37
     - 0
     - 291.89
   * - ``link_monitor``
     - 2
     - 23
     - 25
     - 0
     - 351.99

``link_rx`` took four runs of the same flow to meet 164 MHz. The first
critical path ran from the 12-bit training timer through magnitude compares
into the state logic, and the later ones from the tap registers through the
all-lanes-at-target term into the state logic.

.. list-table:: ``link_rx`` timing runs
   :header-rows: 1

   * - Change
     - Fmax (MHz)
   * - first version
     - 155.69
   * - sample windows opened and closed on equality compares
     - 158.30
   * - tap-step strobe, its direction and the tap compare registered
     - 153.16
   * - lane at-target flag registered
     - 173.25

Synthesis of the whole shell gives 3504 LUT4, 613 CCU2C, 3740 flip-flops,
4 EBR, 16 ``DELAYF``, 16 ``IDDRX2F`` and 9 ``ODDRX2F``. That is within the
specification's estimate of 5500 LUTs and 8 RAMs for the shell.

Known limitations
-----------------

* Both links share one sync request, so a drop on one link also stops data
  on the other until both are back in data mode.
* The eye is centred once, at training. Drift of the sampling point is not
  tracked and shows as CRC errors, which end in a drop and a new training.
* With a tap step much smaller than the assumed 25 ps, the 128 taps may not
  span a unit interval, and the centre is then taken from a cut eye.
* No group is released before the first SYSREF load.
* A group stays invalid for about 3 multiframes after every
  resynchronization.
* CRC-3 catches every single-bit error but only 7 in 8 of random multi-bit
  errors.
