Register bus
============

The register bus (``txlc_register_bus``) connects the host SPI port to the
register file in ``ctrl_clk`` and carries settings, commands and status
between ``ctrl_clk`` and ``dp_clk``. The registers themselves are listed in
the Host registers section of the interface document.

Host SPI slave
--------------

The slave samples ``host_sclk``, ``host_cs_n`` and ``host_mosi`` with two
``ctrl_clk`` stages each and works on the sampled levels, so it needs no clock
of its own. It takes ``host_mosi`` at the sampled rising edge of
``host_sclk`` and changes ``host_miso`` two to three ``ctrl_clk`` cycles after
that edge, which still suits mode 0 because the host samples on the following
rising edge. ``host_miso`` is driven only while ``host_cs_n`` is low at the pin
and the ``ctrl_clk`` domain is out of reset.

The oversampling sets the timing that you must give the slave. Every level
must last longer than one ``ctrl_clk`` period (32.6 ns) plus the setup time of
the sampling flip-flop, so that it is sampled at least once.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - ``host_sclk`` high and low time
     - more than 32.6 ns
     - every level is sampled
   * - ``host_cs_n`` low before the first rising ``host_sclk``
     - more than 32.6 ns
     - the frame starts on the sampled falling ``host_cs_n``
   * - ``host_cs_n`` high between frames
     - more than 32.6 ns
     - the slave must see it high to accept the next frame
   * - ``host_sclk`` period
     - at least 130.2 ns (7.68 MHz)
     - ``host_miso`` changes at most 97.7 ns (three ``ctrl_clk`` periods)
       after a rising edge, which leaves 32.5 ns less output and board delay
       before the next one
   * - ``host_miso`` hold after a rising ``host_sclk``
     - at least 65.1 ns
     - ``host_miso`` changes no sooner than two ``ctrl_clk`` periods after it

A read fetches its register during the eight turnaround bits, so the value is
the one of that moment. A burst read fetches the next word two ``ctrl_clk``
cycles after the current one is loaded into the shift register. A write takes
effect on the last data bit, so a frame that ends earlier changes nothing. An
unknown command byte sets ``ERROR.COMMAND`` and the rest of the frame is
ignored.

A word counts as read once the host has clocked its sixteenth bit, and only
then does the slave report it to the register file as taken. A read of
``CAP_DATA`` removes its half word at that point, so a frame that ``host_cs_n``
cuts short takes nothing from the readback FIFO, and a fetch never does. A
burst that stays on ``CAP_DATA`` must load the next half word in the same cycle
as the take. It therefore fetches the port's look-ahead value, which is the
half word that follows once the present one has been taken. The capture block
also marks a half word that it shows while the FIFO is empty (0x0000). The
slave passes that mark back with the take, so such a take only sets
``UNDERRUN`` and leaves the FIFO alone, even if words have arrived since. The
next word of the burst is then the present value of the port.

Crossings to the datapath
-------------------------

Five toggle handshakes carry commands and settings from ``ctrl_clk`` to
``dp_clk``, and a sixth brings the status back. The values of a handshake are held stable from
the request to the acknowledge, so only the request and acknowledge bits pass
through two-stage synchronizers.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Taken in ``dp_clk``
     - Values
   * - configuration set
     - at local cycle 0 of the next multiframe
     - every set register of both branches, read from the register file
   * - coefficient snapshot
     - at the canceller input of word 0 of the next multiframe
     - ``W`` of every tap into a holding register in ``dp_clk``
   * - SYSREF arm
     - at once
     - a one-cycle ``sysref_arm`` to the link shell
   * - link clear
     - at once
     - a one-cycle ``status_clear`` to the link shell
   * - requested settings
     - at once
     - the seven requested safety settings of one branch, then a one-cycle
       ``host_valid`` of that branch
   * - status snapshot
     - at once, and requested again as soon as it returns
     - link, SYSREF, branch, tap controller and divider status into a
       holding register, then copied in ``ctrl_clk``

The set is applied to the samples of word ``512j`` of multiframe ``j``. The
top level keeps it pending after the take and raises ``cfg_apply`` of both
aligners with the reference sample of that word (local cycle 23). It raises
``cfg_apply`` of both cancellers 12 cycles later with the received sample of
the same word (local cycle 35). These cycles follow from the shell's release
offsets of 18 and 30 cycles and its read pipeline of 5 cycles.

The register file keeps the requested settings of each branch, loaded from
the first restore domain snapshot after a ``ctrl_clk`` reset and changed by
every accepted setting write. A branch is sent whole after each such write and
after the ``dp_clk`` half of the handshake leaves reset, so the tap controller
always holds the last values requested. Pending sends are served branch 0
first, and a write never waits for this handshake. In ``dp_clk`` the register
bus keeps the last values taken and a flag per branch that a set has arrived
since the ``dp_clk`` reset, which the top level uses to release the
controller.

A status value is at most one loop old when you read it. The loop takes about
six ``ctrl_clk`` and three ``dp_clk`` cycles, which is about 0.22 µs.

Resets
------

Every handshake is cleared by the union of the ``ctrl_clk`` and ``dp_clk``
domain resets, asserted at once in both halves and released through a
synchronizer in each clock. The ``ctrl_clk`` half accepts a command only after
it has seen the ``dp_clk`` half out of reset, so no command is taken while the
datapath is in reset, and a request can only be raised after both halves have
left reset. A handshake that returns to its reset value therefore never looks
like a new request.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect in ``ctrl_clk``
     - Effect in ``dp_clk``
   * - ``dp_clk`` alone
     - A pending command is dropped and its bit reads 0. Commands are
       rejected with ``BUSY`` until the datapath is out of reset.
       ``DP_READY`` clears and sets ``IRQ_STATUS`` bit 5. The status copy
       returns to zero, so links that were up set bits 0 and 1 of
       ``IRQ_STATUS``. Set registers keep the values that you wrote. The
       requested settings are sent again once the datapath is out of reset.
     - The applied set returns to its reset values, the coefficient
       snapshot reads zero, and nothing is applied until you commit again.
       The tap controllers stay in reset until their requested settings
       arrive.
   * - ``ctrl_clk`` alone
     - The register file returns to its reset values and the slave ignores
       the frame in progress up to its end. ``IRQ_STATUS`` resets to 0x0020.
     - The applied set stays in use. A command that had not been taken is
       dropped, and one that had been taken completes without an
       acknowledge.
   * - both (URC loses lock or ``rst_n``)
     - As for ``ctrl_clk`` alone.
     - As for ``dp_clk`` alone.

A frame is accepted only after the slave has sampled ``host_cs_n`` high at
least once after the release of the ``ctrl_clk`` reset. A frame whose
``host_cs_n`` falls in the first cycle after the release is therefore
accepted, because the pins are sampled without reset, while a frame that began
during the reset is ignored.

Interrupt
---------

``host_irq_n`` is low while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. The register file reports that condition to the restore
domain, which drives the pin (Link and clock supervisor section).

Testbench
---------

``make test-regbus`` runs the testbench of the register bus in both variants,
in Verilator and in Icarus. It drives host frames at 7.68 MHz against a
stand-in multiframe counter and checks identity, burst reads, every kind of
rejected write, a frame cut short, a configuration set with ``BUSY`` while it
is pending, the coefficient snapshot, the status registers, branch 1 in B, a
``dp_clk`` reset in the middle of a pending commit, a ``ctrl_clk`` reset in
the middle of a frame, and a frame in the first cycle after a ``ctrl_clk``
reset. For ``CAP_DATA`` it checks single and burst reads cut at every bit of
the frame and of four half words, with the host clock moved against
``ctrl_clk`` in steps of 4.07 ns, uncut bursts, a burst that enters
``CAP_DATA`` from 0x0407 and reads of an empty readback FIFO, also with words
that arrive during the frame. It also checks that a trigger rejected with
``BUSY`` reaches the capture block and that ``STATUS`` bits 13 and 14 follow
the capture's ``STATE``, and that ``LINK_STATUS`` carries link 0 in its low
byte and link 1 in its high byte. The testbench samples ``host_miso`` 32 ns before each
rising ``host_sclk``, the output and board delay that the timing table leaves.
The run of this revision gave 125 passed and 0 failed in each of the four
builds. The testbench does not drive the bus through the top level, so
the apply cycles 23 and 35 are checked only by the top-level testbench.
