Capture path and SDRAM controller
=================================

The capture path stores one selected stream in the external SDRAM while the
image runs, and the host reads it back afterward through the register bus. The
capture writer on ``dp_clk`` reduces and packs the stream as given in the
section Capture format and pushes 32-bit words into the capture FIFO. The SDRAM
controller on ``sdram_clk`` drains that FIFO into the memory in full pages,
refreshes the memory and serves the readback engine. The readback engine
fills the readback FIFO, which the register bus empties on ``ctrl_clk``.

.. list-table::
   :header-rows: 1

   * - Block
     - Clock
     - Size
   * - capture writer
     - ``dp_clk``
     - packs 4 samples into 3 words
   * - capture FIFO
     - ``dp_clk`` to ``sdram_clk``
     - 1024 words of 32 bits plus a generation bit, Gray-coded pointers, two EBRs
   * - capture sequencer, SDRAM controller, readback engine
     - ``sdram_clk``
     - one command per cycle
   * - readback FIFO
     - ``sdram_clk`` to ``ctrl_clk``
     - 32 words of 32 bits, Gray-coded pointers, distributed RAM

RTL structure
-------------

The unit is the module ``capture_path`` in ``rtl/capture``. Its sub-modules are
listed below, each in its own file.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``capture_writer``
     - ``dp_clk``
     - stream selection, reduction, packing, generation tag, overflow stop
   * - ``capture_fifo``
     - both sides
     - dual-clock FIFO with Gray-coded pointers, used twice: 1024 × 33 bits in
       two block RAMs with their output registers for capture, 32 × 32 bits in
       distributed RAM for readback
   * - ``capture_sdram``
     - ``sdram_clk``
     - initialization, refresh timer, capture sequencer, SELECT and bank table,
       readback engine, both handshakes to ``ctrl_clk``
   * - ``capture_pins``
     - ``sdram_clk``
     - issue registers, I/O registers, forwarded pin clock, read capture
   * - ``capture_regs``
     - ``ctrl_clk``
     - register slave, the host's view of the capture, readback port

Four reset synchronizers in ``capture_path`` form the FIFO resets. The capture
FIFO, the writer's synchronizers and the sequencer's view of the writer are
reset by ``dp_rst`` or ``sdram_rst``. The readback FIFO and both handshakes
between ``sdram_clk`` and ``ctrl_clk`` are reset by ``sdram_rst`` or
``ctrl_rst``. Each union is asserted at once in both domains and released by
three flip-flops in each domain's own clock. The two ``sdram_clk``
synchronizers take ``dp_rst`` and ``ctrl_rst`` from a local copy, a flip-flop
in the source domain that is set at once by its reset and cleared on the next
edge. The placer puts each copy next to its synchronizer, so the release that
the crossing check bounds to one ``sdram_clk`` period runs over a short route.

The sequencer sends the writer its enable, its generation bit and the stream
selection. The generation bit changes one ``sdram_clk`` cycle before the enable
rises, so the writer, which synchronizes each bit with two flip-flops, never
sees the new enable with the old generation. The writer takes the selection
when it sees the enable rise. It starts a capture only on a rising enable or a
new generation, never on an enable that is already high when it leaves reset.
The writer returns one overflow flag per generation, so a stale flag of the
previous capture cannot end the next one.

The capture FIFO stores its words in two ``PDPW16KD`` blocks of 512 × 36 bits,
instantiated with ``REGMODE = "OUTREG"``, and write address bit 9 selects the
block. The EBR output register is used because the clock-to-output of the EBR
without it leaves almost nothing of a 204.8 MHz period for the route to the
next flip-flop, and Yosys does not move a fabric register into the block. The
pseudo-dual-port primitive is instantiated rather than ``DP16KD`` because
Yosys' ECP5 black-box library, which every synthesis run reads, declares only
the former. A fetched word leaves the output register on the second
``sdram_clk`` edge after the fetch, and the five staged words ahead of the
reader are sized for that latency. The primitive's behavioural model is in
``rtl/sim/ecp5``.

In ``capture_sdram`` the choice of a command does not feed the bank table's
counters in the same cycle. The counters and open flags are written one cycle
after ISSUE, from registered copies of the command (the banks activated,
precharged or written, and whether an ACTIVATE, AUTO REFRESH, MODE or READ went
out), and every count is loaded one lower than its figure. The readiness terms
add the registered copy back, so they see the table exactly as ISSUE leaves it.
The open rows are still written in the ISSUE cycle, because the row compares
run a cycle late. The page's row compare reads its own copy of the page
target, which moves to the next page one cycle before the target does, and the
look-ahead's check that a further page exists moves with the last word. The
flags formed in the cycle after a page's last word therefore compare the row of
the page that follows, as the model's flags do, and a WRITE after a BURST
TERMINATE never goes to a bank that holds another row. The test
``murphi_chain_to_wrong_row`` covers this. Whether a count is two or less is
held in a flip-flop of its own. The job choice (refresh, page write or
readback) and SELECT's free condition are registers as well. SELECT can be
free only after a NOP or a BURST TERMINATE, so the job choice is formed from
the requests as they stand after a NOP, and it is exact in every cycle in which
it is used. The pins therefore
show the same command in every cycle as with a table written in the ISSUE
cycle.

Rates and depth
---------------

In B a capture takes 122.88 MSPS × 24 bits = 2.95 Gb/s, which is 92.16 M words/s
or 0.6 words per ``sdram_clk`` cycle. The SDRAM gives 32 bits × 153.6 MHz =
4.92 Gb/s at its peak and 3.44 Gb/s at the requirement's 70 % efficiency, so a
capture in B needs 60 % of the memory cycles. A takes half of that.

The memory holds 512 Mbit = 2^24 words. A full memory therefore holds
2^24 / 92.16 M = 182 ms in B and 364 ms in A.

Address map
-----------

A capture starts at word address 0 and fills pages in order. Consecutive pages
go to consecutive banks, so the next page's row can be opened while the
current page is written.

.. list-table::
   :header-rows: 1

   * - Field
     - Word address bits
   * - column (512 words per page)
     - 8:0
   * - bank
     - 10:9
   * - row
     - 23:11

SDRAM part
----------

The part is a 512 Mbit x32 SDR SDRAM with 4 banks of 8192 rows of 512 columns,
run at 153.6 MHz (6.51 ns). Every timing figure below is assumed and must be
checked against the chosen part. The controller counts in whole cycles, each
rounded up.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Assumed value
     - Cycles
   * - CAS latency
     - 3
     - 3
   * - tRCD, ACTIVATE to READ or WRITE
     - 18 ns
     - 3
   * - tRP, PRECHARGE to ACTIVATE or AUTO REFRESH
     - 18 ns
     - 3
   * - tRAS, ACTIVATE to PRECHARGE (minimum)
     - 42 ns
     - 7
   * - tRC, ACTIVATE to ACTIVATE in one bank
     - 60 ns
     - 10
   * - tRRD, ACTIVATE to ACTIVATE in another bank
     - 12 ns
     - 2
   * - tWR, last write data to PRECHARGE
     - 12 ns
     - 2
   * - tRFC, AUTO REFRESH to any command
     - 70 ns
     - 11
   * - tMRD, mode register set to any command
     - 2 cycles
     - 2
   * - tREFI, average refresh interval
     - 7.8 µs
     - 1198
   * - power-up wait before the first command
     - 100 µs
     - 15360

The mode register is set to full-page bursts, CAS latency 3 and sequential
order. Every read and write burst is therefore ended by the controller with
BURST TERMINATE, or by the next READ or WRITE, exactly one burst length after
its command.

Controller
----------

The controller runs one job at a time. A job is a page write, a readback burst
or a refresh. At the end of every job the arbiter picks the next one in this
order:

#. a refresh, if one is due
#. a page write, if a capture is running, no abort is pending and the capture
   FIFO holds a full page (512 words) of the current capture
#. a readback burst of 8 words, if the readback FIFO has room for it and its
   address is readable

A job is never interrupted by another job. The only overlap is the look-ahead
of a page write: while a page is written, the controller opens the row of the
next page in the next bank, if that bank is idle, so the next page write can
start on the cycle after the current burst ends.

A page write starts only when the whole page is in the capture FIFO, so the
burst never waits for data. Its WRITE command carries column 0 and the burst
is ended 512 cycles later by the next page's WRITE or by BURST TERMINATE.

Command pipeline
~~~~~~~~~~~~~~~~

The controller has two stages. SELECT reads the bank table and picks the
command for the next cycle. ISSUE drives that command on the pins, with the
write data of the running burst, and writes the bank table. Every bank has an
entry with its open row and five counters, and the table has two global
counters.

.. list-table::
   :header-rows: 1

   * - Counter
     - Loaded by
     - Blocks until zero
   * - ``rcd`` per bank
     - ACTIVATE, with tRCD
     - READ and WRITE to that bank
   * - ``ras`` per bank
     - ACTIVATE, with tRAS
     - PRECHARGE of that bank
   * - ``rc`` per bank
     - ACTIVATE, with tRC
     - ACTIVATE of that bank
   * - ``rp`` per bank
     - PRECHARGE, with tRP
     - ACTIVATE of that bank, AUTO REFRESH
   * - ``wr`` per bank
     - every write data word, with tWR
     - PRECHARGE of that bank
   * - ``rrd``
     - ACTIVATE, with tRRD
     - ACTIVATE of any bank
   * - ``rfc``
     - AUTO REFRESH, with tRFC
     - every command

SELECT sees the table as ISSUE leaves it in the same cycle. This bypass is the
only one, and without it SELECT would pick a command against a bank whose
state the command in ISSUE is about to change. SELECT stalls (it picks NOP)
only in these cases:

* the counter that blocks the wanted command is not zero or one
* a page write is wanted but the capture FIFO holds less than a page
* a READ is wanted while a write burst is running
* a WRITE is wanted while read data is still due on the bus
* an AUTO REFRESH is wanted while a bank is open

Command pipeline in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL makes the same choices as the model except in the points below.

SELECT reads only flip-flops. Every readiness condition that it needs (for
example "a WRITE to the page's bank can go on the pins next cycle") is a
register formed from the bank table one cycle earlier. After a command that
changes the table (ACTIVATE, PRECHARGE, AUTO REFRESH, MODE or READ), those
registers are one cycle old, so SELECT picks NOP for that one cycle (the guard).
Every timing figure of the part is at least two cycles, so the model's SELECT
also picks NOP in that cycle, and the guard delays no command. A WRITE does
not set the guard, because during its burst only the look-ahead ACTIVATE can
follow, which no write changes.

A refresh closes every open bank with one PRECHARGE ALL once tRAS and tWR allow
it for all of them, where the model precharges one bank per cycle. The AUTO
REFRESH therefore comes no later than in the model.

Read data is taken to be due on the bus for one cycle more than its eight
words, so a WRITE follows the last read word after one idle bus cycle (tHZ of
the part against the FPGA's output enable), one cycle later than in the model.
A page counts as ready when the FIFO holds 516 words, four more than a page,
because the FIFO level and the pop of the words are both registered.

Refresh
~~~~~~~

The refresh timer requests an AUTO REFRESH every 600 cycles. A request waits
for at most one job. The longest is a page write that starts with a PRECHARGE
(up to 7 cycles for tRAS, then tRP), an ACTIVATE with tRCD, 512 words and the
BURST TERMINATE, about 530 cycles, followed by the PRECHARGE ALL with tWR and
tRP. Two refreshes are therefore never more than about 1140 cycles apart,
within the part's 1198-cycle interval, and none is skipped.

FIFO depth
----------

The capture FIFO must hold a full page plus everything that arrives while a
ready page waits. The longest wait is a readback burst that has just started,
then a refresh that became due, then the page change.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - readback burst: tWR, PRECHARGE with tRP, ACTIVATE with tRCD, READ,
       CAS latency, 8 data words, one idle bus cycle
     - 2 + 3 + 3 + 1 + 3 + 8 + 1 = 21
   * - refresh: PRECHARGE ALL with tRP, AUTO REFRESH with tRFC
     - 3 + 11 + 1 = 15
   * - page change: PRECHARGE with tRP, ACTIVATE with tRCD
     - 3 + 3 + 1 = 7
   * - total wait
     - 43

In B, 0.6 × 43 = 26 words arrive during the wait. The write pointer takes two
synchronizer cycles and one decode register to reach the controller, and the
page test itself wants four words more than a page. The FIFO therefore needs
512 + 4 + 26 + 3 = 545 words, and 1024 are provided. The spare 479 words cover
a further 798 cycles (5.2 µs) of stall. During a page burst the FIFO drains at
one word per cycle and fills at 0.6, so it never holds more than 545 words in
steady operation. If it fills anyway, the capture aborts with an overflow
status and no word is lost silently.

SDRAM pins
----------

Every SDRAM output leaves from a register in its I/O cell. Synthesis offers the
DDR output cell (``ODDRX1F``) as the only I/O output register, so each pin uses
one with both halves equal. A command is picked by SELECT, held for one cycle
in an issue register in the fabric beside the controller, and then taken by
the I/O register, so the route to the pads has a whole cycle. The pin clock is
a fourth output, an ``ODDRX1F`` clocked by ``sdram_clk_shift`` that sends 1 in
the first half of the cycle and 0 in the second.

``sdram_clk_shift`` is CLKOS of PLL ULC, with the divider of CLKOP and three
VCO periods more phase, so it lags ``sdram_clk`` by 270° (4.88 ns). The memory
therefore samples each command 4.88 ns after it leaves its I/O register.

Read data is taken by the DDR input cell (``IDDRX1F``) on the falling edge of
``sdram_clk`` and presented at the next rising edge. The I/O cell allows a
single clock for its input and output registers, so the data pins cannot use
the shifted clock. The data of a READ reaches the controller's register six
cycles after the READ leaves the issue register. The output enables of the data
pins are four fabric flip-flops, one per byte, because the I/O cell offers no
tristate register for single-rate outputs.

The I/O registers reset only to 0. CKE, CS_N, BA and A are held at 0 by the
reset itself. RAS_N, CAS_N, WE_N and DQM are set high by the issue registers at
the first ``sdram_clk`` edge of a reset, and the pin clock is held low through
the reset, so the memory registers nothing while ``sdram_clk`` may be
unsteady.

Interface timing budget
~~~~~~~~~~~~~~~~~~~~~~~

Every figure in this table is assumed and must be replaced by the chosen
part's data sheet, the FPGA's I/O timing and the board's flight times.

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed value
   * - FPGA clock to pad of an I/O register, pin clock included
     - 3.0 to 4.5 ns
   * - skew between the pin clock and any other output
     - ±0.5 ns
   * - board flight time, each way
     - 0.5 ns
   * - SDRAM input setup tIS and hold tIH
     - 1.5 ns and 0.8 ns
   * - SDRAM access time tAC (CAS latency 3) and output hold tOH
     - 5.4 ns and 2.5 ns
   * - FPGA input register setup and hold at the pad
     - 0.3 ns and 1.0 ns

Commands and write data change 4.88 ns before the pin clock edge that takes
them and 1.63 ns after it. With the skew, the setup slack is
4.88 − 0.5 − 1.5 = 2.88 ns and the hold slack is 1.63 − 0.5 − 0.8 = 0.33 ns.

Read word ``k`` of a burst is valid at the FPGA pad from the edge before its
own plus tAC, to its own edge plus tOH, each delayed by the pin clock's path
out and the flight back. Counted from the ``sdram_clk`` rising edge that
launched its pin clock edge, the word starts at the latest at
4.88 + 4.5 + 0.5 − 6.51 + 5.4 + 0.5 = 9.27 ns and ends at the earliest at
4.88 + 3.0 + 0.5 + 2.5 + 0.5 = 11.38 ns. The falling edge one and a half cycles
later, at 9.77 ns, takes it with 0.20 ns of setup slack and 0.62 ns of hold
slack. You can move the pin clock, and with it both windows, in steps of
11.25° (0.20 ns) with CLKOS_FPHASE.

In simulation the I/O cells have no delay. An SDRAM model that drives each
word from tAC and holds it only to tOH after the pin clock edges must add the
round trip of the pin clock and the data (the FPGA's clock to pad and both
flights) to its output times. The right word is taken for a total added delay
from 2.4 ns to 6.0 ns, and the budget above assumes 4.0 to 5.5 ns. Without the
delay the word is sampled 2.4 ns after tOH.

Capture and readback
--------------------

The host writes the capture length in pages (1 to 32768) and the stream
selection, and then triggers the capture. When the register bus sends the
trigger, it clears the committed page count and sets the status to none,
because the old capture can be overwritten from that moment. The capture
sequencer toggles its generation bit, restarts at address 0 and enables the
writer. The writer tags every word with the generation that it last received
with the enable, and the controller drops every word of another generation,
and every word that arrives after the capture has ended. The controller then
writes pages until the length is reached, and the capture ends with the status
done. The last page can end inside a group of three words, and you must then
drop that incomplete group. Which sample a capture starts with is free. It is
one taken after the controller takes the trigger.

The committed page count rises when the last word of a page has been written.
You read back through the readback engine. You write a start address (a
multiple of 8 words) and a number of bursts, and start the engine, which reads
8-word bursts in address order into the readback FIFO. Every read of the capture
data register returns one 16-bit half of the oldest word, bits 31:16 first. The
readback ends when you have read both halves of its last word. A read while the
readback FIFO is empty returns 0, leaves the FIFO unchanged and sets the
underrun flag.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - trigger while a capture runs
     - refused by the register bus, the running capture continues, the
       trigger-refused flag is set
   * - trigger while a readback runs
     - refused in the same way, because the readback FIFO can already hold
       words that the new capture would overwrite
   * - trigger that reaches the sequencer while an aborted capture finishes
       its page
     - ignored, the status stays none
   * - host abort while a capture runs
     - the page being written is completed, then the capture ends with the
       status aborted by host
   * - readback during a capture
     - allowed, a burst is served only when all 8 of its words are below the
       committed page count, otherwise it waits
   * - readback after the capture
     - every word below the committed page count returns the captured data,
       other words return undefined data
   * - refresh due during a page write or readback burst
     - waits for the end of that job, then goes ahead of every other job
   * - capture FIFO full
     - the word is lost, the writer pushes nothing more in this capture, and
       the capture ends with the status overflow after the pages already
       complete


Register slave
--------------

The capture block answers the register bus for 0x0400 to 0x040F and keeps its
own ``ctrl_clk`` state: the host's view of the capture (state, generation,
committed page count), the sticky flags and the readback port. Its registers
are listed in the Host registers section. The ports behave as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour
   * - ``reg_waddr``, ``reg_wdata``
     - offset from 0x0400 and data of the write being checked
   * - ``reg_write_error``
     - combinational for the present ``reg_waddr``, ``reg_wdata`` and state:
       0 accepted, 1 ``RANGE``, 2 ``ADDRESS``, 3 ``BUSY``
   * - ``reg_write``
     - one ``ctrl_clk`` cycle, the write takes effect only if
       ``reg_write_error`` is 0 in that cycle
   * - ``reg_raddr``, ``reg_rdata``
     - ``reg_rdata`` is combinational from ``reg_raddr``
   * - ``reg_rdata_valid``
     - combinational, 0 only while ``reg_raddr`` is ``CAP_DATA`` and the
       readback FIFO is empty, so that ``reg_rdata`` shows 0x0000
   * - ``reg_rdata_next``, ``reg_rdata_next_valid``
     - combinational, the value and mark that ``reg_raddr`` shows after one
       ``reg_read``. For ``CAP_DATA`` this is the half word after the present
       one (the lower half of the oldest word, or the upper half of the word
       after it), and for every other register it equals ``reg_rdata``
   * - ``reg_read``
     - one cycle, when the host has taken the word that it was shown. Only a
       read of ``CAP_DATA`` acts on it, and it removes the present half word
   * - ``reg_read_empty``
     - with ``reg_read``, the word taken was shown while the FIFO was empty.
       The read then sets ``UNDERRUN`` and leaves the FIFO and the half-word
       order unchanged, also if words have arrived since
   * - ``cap_busy``
     - level, a trigger waits or the capture runs
   * - ``cap_done``, ``cap_aborted``
     - level, ``STATE`` is done, or ``STATE`` is 3, 4 or 5
   * - ``cap_done_event``, ``cap_abort_event``
     - one cycle each, when the host's view of the capture becomes done or
       aborted

Commands cross to ``sdram_clk`` through a toggle handshake that carries the
command and its settings. A command accepted while that handshake is in reset
waits in the register slave and is sent after the release. The controller takes
a command once the memory is initialized, and a trigger also waits while the
capture FIFO is in reset. The
controller sends its status (generation, state, cause, committed pages) back
through a second toggle handshake as often as the handshake allows, and the
register slave takes it only while its capture runs, no trigger is pending and
the generation matches. A reset of ``sdram_clk`` is seen on this side as a
reset of the handshakes.

Resets
------

Each FIFO is reset as a whole when either of its domains is reset, and the
other side sees its port idle. The reset is asserted on both sides at once and
released on each side by its own synchronizer. The writer's copy of the enable
and the generation, and its word count, belong to the write side of the
capture FIFO and are reset with it. A capture is never resumed after a reset.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Capture
     - Readback
   * - ``dp_clk``
     - capture FIFO reset, a page burst in progress is ended with BURST
       TERMINATE and not committed, status aborted by reset
     - continues
   * - ``sdram_clk``
     - capture FIFO, sequencer and controller reset, generation back to 0,
       status aborted by reset (held on ``ctrl_clk``), the controller
       repeats the whole initialization, the 100 µs power-up wait included
     - readback FIFO reset, the readback ends with the readback-aborted flag
   * - ``ctrl_clk``
     - the page being written is completed, then the capture ends, and the
       status reads none afterward
     - readback FIFO reset, the engine stops

The committed page count is held on ``ctrl_clk`` and keeps its value through a
reset of ``dp_clk`` or ``sdram_clk``, so you can still read back the pages
written before the abort. The memory keeps its content only if ``sdram_clk``
returns within the part's retention time.

Protocol models
---------------

The order of capture writes, readback and refresh, and the command pipeline,
are checked with two Murphi models in ``formal/murphi``, run by ``make model``
(rumur, verifier compiled with ``-O2 -mcx16``, one thread). Each run must end
with no error within five minutes. ``make model-murphi-selftest`` builds each
model with a planted fault (the constant ``FAULT``) and fails unless every
variant reports an error.

.. list-table::
   :header-rows: 1

   * - Model
     - What it checks
     - Size
   * - ``messages.m``
     - the host, the sequencer with its jobs, the writer, both FIFOs, the
       command handshake and one reset of any domain at any point. A message
       or status that its receiver does not expect is an error. It checks
       that every written word is the next word of the current capture, that
       committed pages hold their capture, that readback words come in order
       and match the capture below the committed page count, and that from
       every state all requests can settle.
     - 2 pages of 2 words, capture FIFO 3 words, readback FIFO 2 words, 2
       triggers, 2 readbacks of 2 words, 1 reset
   * - ``pipeline.m``
     - SELECT and ISSUE cycle by cycle with the bank table, the registered
       readiness flags, the guard, the look-ahead ACTIVATE, PRECHARGE ALL and
       the bus counter, against an SDRAM model that checks every command at
       the pins (bank state, tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC, burst
       ends, read and write data on the bus, write data in the cycle after
       read data). It checks that committed pages hold their words, that read
       data arrives in order with the captured values, that no refresh is
       overdue, that the capture FIFO never overflows, and that from every
       state the capture and every readback can complete.
     - 2 banks of 2 rows, pages of 4 words, 3 pages, 2 readbacks of 2 words,
       FIFO 9 words, page ready at 5 words, CAS latency 2, tRCD 2, tRP 2,
       tRAS 3, tRC 4, tRRD 2, tWR 2, tRFC 3, refresh interval 24 cycles, timer
       every 12 cycles, at most 3 words per 5 cycles

The pipeline model follows the RTL as described in Command pipeline in the
RTL. SELECT reads flags that were formed a cycle earlier from the table as
ISSUE left it, each asking whether its count is two or less, and it picks NOP
in the cycle after an ACTIVATE, PRECHARGE, PRECHARGE ALL, AUTO REFRESH or READ.
In the cycle before the last word of a page the flags are formed for the next
page, as the RTL does with its early last word. A refresh closes every open
bank with one PRECHARGE ALL. A READ loads a bus counter with the burst length
plus the CAS latency plus one, and a WRITE that starts a page job waits for
it, so one idle bus cycle follows the last read word. The page flag is a
register too. tRRD is 2 cycles in the model, as in the part, because the
RTL's guard relies on every timing figure being at least two cycles.

Two RTL figures are scaled to the model as follows.

* Page ready. The RTL counts a page as ready at 516 words, four more than a
  page, because its FIFO level and its pop trail the choice by three cycles.
  At the model's page of 4 words (1/128 of 512) the spare is less than a word
  and is rounded up to one. The model registers its page flag once, and in
  the cycle that the flag is used the running burst takes exactly one word
  that the flag still counts, so one word is also what the model needs. A
  page is ready at 5 words. The writer pushes one word past the capture's
  end, as the running stream does in the RTL.
* Refresh timer. The RTL's timer fires every 600 cycles, against the part's
  interval of 1198. The model keeps its interval of 24 cycles and fires its
  timer at the same fraction, every 24 × 600 / 1198 = 12 cycles (rounded
  down). A request then waits at most 11 cycles, for a page write that
  starts with a PRECHARGE followed by the PRECHARGE ALL, just as the longest
  wait at full size is a page write of about 532 cycles. No request is lost,
  and two AUTO REFRESH commands are therefore never more than
  12 + 11 - 1 = 22 cycles apart.

With the timer at 12 cycles the model refreshes, and closes both banks, so
often that a page WRITE never comes close enough after a readback to meet its
read data or to find a bank that the readback left open. Planted faults 3, 6
and 7 then go unseen. ``make model`` therefore runs the pipeline model a
second time with the timer at the full interval of 24 cycles
(``pipeline_long``, generated from ``pipeline.m`` by the make rule), where all
seven are found.

.. list-table::
   :header-rows: 1

   * - ``FAULT`` in ``pipeline.m``
     - Planted fault
     - Found by
   * - 1
     - flags formed without the command in ISSUE
     - ACTIVATE to an open bank
   * - 2
     - page burst one word too long
     - committed pages hold their words
   * - 3
     - WRITE without the wait for read data
     - read data and write data on the bus together (long timer only)
   * - 4
     - no guard cycle
     - ACTIVATE to an open bank
   * - 5
     - page ready without the spare word
     - page burst ran out of data
   * - 6
     - chained WRITE checked against the ending page
     - committed pages hold their words (long timer only)
   * - 7
     - READ's bus count one short, no idle cycle
     - write data in the cycle after read data (long timer only)

The message model leaves out the SDRAM timing, the synchronizer delays of the
resets (a reset acts on both sides of a FIFO at once) and a second reset in one
run. The pipeline model leaves out resets, abort and overflow handling, the
initialization and mode register sequence, byte masks, the third and fourth
bank, the maximum tRAS and back-pressure from the readback FIFO. Of the RTL's
pipeline it also leaves out the following, each of which only delays a
command or is exact by construction:

* the row compare a cycle late. The model compares the current row, because
  its tRCD of 2 would not keep a stale compare out of the decision as the
  part's 3 cycles do. The RTL's page compare moves to the next page a cycle
  before the page target, so it never compares a page that has ended.
* the registered job choice and free flag, which the model replaces by the
  job choice they equal
* the two cycles that the readback flags wait after a new readback, and the
  registered readback request
* the FIFO's pointer synchronizers and its registered level and pop, which
  the registered page flag and the spare word stand for
* the commit one cycle after the last word, and the pin register and read
  capture stages, which shift every command and data word alike

Neither model covers the Gray-coded pointers themselves, which the FIFO's own
testbench must cover.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make model``, ``messages.m``
     - no error, 1,550,452 states, 26 s
   * - ``make model``, ``pipeline.m``
     - no error, 127,670 states, 27 s
   * - ``make model``, ``pipeline_long``
     - no error, 706,073 states, 110 s
   * - ``make model-murphi-selftest``
     - 14 of 14 planted faults found (1 to 3 in ``messages.m``, 1, 2, 4
       and 5 in ``pipeline.m``, 1 to 7 in ``pipeline_long``)
   * - ``pipeline.m`` with faults 3, 6 and 7
     - not found, see above
   * - ``pipeline.m`` with an 8-word FIFO
     - capture FIFO overflow, so the model needs 9 words
   * - ``pipeline.m`` with a refresh wait bound added, 9 and 10 cycles
     - fails at 9 and holds at 10, so a request is served within 11 cycles
   * - ``pipeline_long`` with the tRAS or the tWR term left out of the
       PRECHARGE ALL flag
     - not found, because no reachable PRECHARGE ALL depends on either term,
       so the SDRAM model's tRAS and tWR checks of PRECHARGE ALL are never
       exercised

Findings
~~~~~~~~

The message model found four faults in the first version of this protocol.
Each is fixed in the rules above.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Decision
   * - After a ``sdram_clk`` reset the generation restarts at 0, so the next
       capture can have the generation of the aborted one. The writer had kept
       its generation and word count, resumed at word 1, and word 0 was lost.
     - The writer's generation, enable and word count are reset with the
       write side of the capture FIFO.
   * - A readback started before a trigger left old words in the readback
       FIFO. Once the new capture committed that page, the host took them as
       new data.
     - The register bus refuses a trigger while a readback runs.
   * - On overflow the writer dropped one word and went on, so a page with a
       hole could be committed before the overflow flag reached the
       sequencer.
     - The writer stops at the first word that finds the FIFO full.
   * - A ``sdram_clk`` reset between a trigger and its acknowledge left the
       committed page count of the previous capture in place, although the
       new capture had already overwritten page 0.
     - The register bus clears the committed page count and the status when
       it sends the trigger.

The pipeline model, brought in line with the RTL, found no fault in the RTL's
rules. It shows two things that the design relies on.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Decision
   * - With a writer that stopped at the capture's last word, the last page
       never counted as ready, because it needs the spare words, and the
       capture never ended.
     - The writer stays enabled until the sequencer ends the capture, so the
       stream supplies the spare words (4 at full size) within a few cycles,
       and the controller drops them. A capture depends on the stream running
       until its last page is written.
   * - With an 8-word FIFO the capture overflowed. A ready page waited for a
       readback, two refreshes and the page change, and the spare word made
       the readback win the job choice by one cycle.
     - The model needs 9 words, one more than before. At full size the
       derivation in FIFO depth already holds the spare words and the idle bus
       cycle (545 of 1024 words).

Test cases
~~~~~~~~~~

Every counterexample, the four message findings, the two pipeline findings,
the FIFO depth cases and the planted faults, is kept as a short trace in
``tests/cases/murphi`` with the outcome that the design must show instead. The
traces are written for the SDRAM controller's testbench, which replays them at
full size. The traces ``no_bypass`` and ``write_over_read_data`` were written
for the pipeline before it followed the RTL. With the guard, the repeated
ACTIVATE of the first comes at t+2, and with the idle bus cycle the WRITE of
the second can go out at t+10 at the earliest, not t+9. The unit testbench
(``make capture-test``) replays every trace, including those added with the
RTL's rules (``no_guard``, ``page_without_spare``, ``chain_to_wrong_row``,
``write_after_read_data``, ``last_page_spare`` and ``fifo_depth_registered``).
Of these, ``chain_to_wrong_row`` failed on the first RTL, whose page row
compare lagged the page change by a cycle. The RTL was corrected as described
in RTL structure.

Build status
------------

The RTL is written and lints clean in Verilator ``-Wall``, Icarus and
``read_slang`` in both variants (``make capture-lint``). The smoke test
``make capture-smoke`` runs each variant in Icarus against a small SDRAM model
of its own. It captures three pages and reads them back, reads back during a
capture, aborts a capture from the host, resets ``dp_clk`` alone in
mid-capture and captures again. It checks every sample against the Capture
format, the status and page count after each step, and the model checks bank
state, tRCD, tRP, tRAS, tRFC, the mode register and the refresh gap.
``make capture-smoke-break`` shows the test failing on a corrupted read word
and on a stricter tRCD.

``make capture-pins`` places the pin cells with the project's pinout in a small
top level and checks that every one packs into the I/O logic of its pad.
``make capture-ooc`` times the unit alone at 4/3 of every clock on three seeds.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make capture-lint``
     - clean, 7 of 7 checks, and ``make capture-lint-break`` catches a planted
       width mismatch
   * - ``make capture-smoke``, A and B
     - pass, worst refresh gap 1075 cycles in A and 1000 in B
   * - ``make capture-smoke-break``
     - 2 of 2 planted faults caught
   * - ``make capture-pins``
     - 57 of 57 pin registers in I/O logic, a pad left out of the
       constraints is reported
   * - ``make capture-ooc``, seeds 1 to 3
     - ``sdram_clk`` 181.5, 167.6 and 174.1 MHz against 204.8 MHz, a miss.
       ``dp_clk`` and ``ctrl_clk`` pass.
   * - resources after packing
     - 2517 LUT sites, 1590 flip-flops, 2 EBRs, no multiplier
   * - ``make capture-test``, the unit testbench
     - 63 of 63 runs pass in A and B, every Murphi trace included
   * - ``make capture-test-break``
     - 41 of 41 planted faults caught

The full-depth capture (``make capture-full``) passed in all 12 of its slices
before the page row compare was corrected, and in 3 of the 12 after it, each
of which makes the whole capture and reads back a twelfth of the memory.

Not run: the full-chip timing of the interface and any test on a board. The
out-of-context timing of ``sdram_clk`` misses its target on paths from the
controller's registers into its readiness flags and into the capture FIFO's
read pointer.
