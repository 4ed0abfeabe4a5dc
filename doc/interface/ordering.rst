Ordering rules
--------------

This section gives the outcome wherever two requests can meet on one
register, one tap code, the SDRAM or the multiframe counter. Where it says
that the order is free, either outcome is legal and a testbench must accept
both. Every rule holds in both variants. In B only branch 0 and DAC 0 take
part.

Step limit and other safety settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The restore domain holds the settings in force, as the Link and clock
supervisor section describes. The tap controller decides when a new step
limit goes in force and passes it to the DAC master in order with its
updates.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - You raise ``STEP_LIMIT`` while the branch adapts
     - The new value is in force in the DAC master first, and the tap
       controller uses it after the acknowledge. Steps made before that are
       within the old limit. ``STEP_LIMIT`` reads the new value once the
       restore domain has taken it.
   * - You lower ``STEP_LIMIT`` while the branch adapts and the taps are
       further than ``N`` times the new limit from the last good codes
     - The new value stays requested. The controller, the DAC master and a
       restore keep the old limit until every code, dither included, is
       within ``N`` times the new limit of its last good code. Until then
       ``STEP_LIMIT`` reads the old value.
   * - You lower ``STEP_LIMIT`` while the taps are already within reach of it
     - The new value is in force from the controller's next update on.
   * - You write ``STEP_LIMIT`` during a restore of that branch
     - The restore finishes with the limit that was in force when it
       started. The controller treats the new value as above once it runs
       again.
   * - A reset of the dp domain while a lowered ``STEP_LIMIT`` is still
       requested
     - The request is kept. The register file sends the requested settings
       again when the dp domain leaves reset, and the controller, which
       loads the limit in force from the restore domain, lowers it as above.
   * - A reset of the ctrl domain while a lowered ``STEP_LIMIT`` is still
       requested
     - The request is lost. The register file loads the requested values
       from the settings in force, sends them to the controller when the
       handshake comes back, and ``STEP_LIMIT`` keeps reading the limit in
       force. You must write the new value again.
   * - You write ``STEP_LIMIT`` while the previous requested settings of
       either branch still cross to ``dp_clk``
     - accepted. The register file sends the branch's requested settings once
       the handshake is free, so only the last value written reaches the
       controller.
   * - You change a margin, the reference floor or the dither while the
       branch adapts
     - The controller takes the new value at once. The rules use it from
       the next window judged after it reaches the controller, which can be
       a window that began before the write. The copy in the restore domain
       takes it at once.
   * - You change ``DET_WINDOW`` while the branch adapts
     - The new window takes effect at the next reset of the controller (a
       reset of ``dp_clk``, or ``AUTO`` set to 0 and then to 1), together
       with its reach ``N``.
   * - You write a safety setting other than ``STEP_LIMIT`` while your
       previous write of such a setting is still crossing to ``osc_clk``
     - rejected with ``BUSY``
   * - You write a safety setting outside the range of the Analog tap
       controller or Supervisor and restore section
     - rejected with ``RANGE``
   * - A loss of lock of PLL URC resets the register file after you have set
       the safety settings
     - The settings in force are kept in the restore domain, and every read
       after the reset returns them. The reset sends nothing.

Tap codes
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - You write ``TAP_CODE``, whatever the branch is doing
     - rejected with ``ADDRESS``, because only the tap controller and the
       restore sequencer set tap codes. ``TAP_CODE`` reads the code last
       written to the DAC, from the restore domain, so it shows an
       adaptation step or a restore ramp as it goes.
   * - A restore starts while an update of the tap controller is in the
       crossing or waits in the DAC master
     - The restore wins. The DAC master drops every update that it has not
       started and finishes the one in progress. The controller then loads
       the returned codes.
   * - Two updates of the tap controller and the restore sequencer reach the
       DAC master in the same ``osc_clk`` cycle
     - The restore sequencer wins and the controller's update is dropped.
   * - A good entry reaches the restore domain during a restore of that DAC
     - dropped, the last good codes stay as they were when the restore began
   * - Divergence and a lost reference of one branch, or two lost
       references, meet
     - one restore, and every event sets its own sticky bit
   * - Restores of branch 0 and branch 1 in A
     - independent, each on its own DAC bus, in either order
   * - A reset of the dp domain alone while an update of the tap controller
       crosses to the DAC master
     - Order free. An update that the master has taken is written whole,
       with its LDAC, and one that it has not taken is dropped. Either way
       the codes returned after the release are those in the DAC.

Capture and SDRAM
~~~~~~~~~~~~~~~~~

The SDRAM controller runs one job at a time (a page write, a readback burst or
a refresh) and picks the next one in the order given in the Capture path and
SDRAM controller section, where this order is model-checked. The registers
named below are those of the Host registers section (Capture registers).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - You trigger a capture while one runs
     - rejected with ``BUSY``, ``TRIGGER_REFUSED`` is set and the running
       capture continues
   * - You trigger a capture while a readback runs
     - rejected with ``BUSY`` and ``TRIGGER_REFUSED`` is set, because the
       readback FIFO can already hold words that the new capture would
       overwrite. The readback continues.
   * - You trigger a capture while the previous command waits or is in its
       handshake
     - rejected with ``BUSY``, ``TRIGGER_REFUSED`` is set
   * - Your trigger reaches the controller while a capture aborted by a reset
       of the ctrl domain still finishes its page
     - ignored, ``STATE`` stays none
   * - You trigger a capture while the sdram or dp domain is in reset or the
       memory is initialized, also in the first ``ctrl_clk`` cycle after a
       release
     - The trigger waits (``PENDING`` reads 1) and the capture starts when the
       reset and the initialization have ended.
   * - You abort a capture while one runs
     - The page being written is completed, then the capture ends with
       ``STATE`` aborted by the host. The committed pages can be read back.
   * - You abort while no capture runs
     - accepted, nothing happens
   * - You start a readback while a capture runs
     - Allowed. A readback burst is fetched only when all its words lie
       below the committed page count, and it waits otherwise.
   * - You start a readback while one runs, or write ``CAP_ADDR_LO``,
       ``CAP_ADDR_HI`` or ``CAP_BURSTS`` while one runs
     - rejected with ``BUSY``
   * - You read ``CAP_DATA`` while the readback FIFO is empty, also after the
       last word
     - returns 0, leaves the FIFO and the half-word order unchanged and sets
       ``UNDERRUN``
   * - You read the second half of the last word of a readback
     - The readback ends with that read. ``READBACK`` reads 0 from the next
       ``ctrl_clk`` cycle on, and a trigger is accepted from then on.
   * - A refresh falls due during a page write or a readback burst
     - The refresh waits for the end of that job and then goes ahead of
       every other job. No refresh is skipped.
   * - A full page is waiting and a readback burst is wanted
     - The page write goes first. A readback burst that has already started
       is finished before it.
   * - The capture FIFO is full when the writer has a word
     - The word is lost, the writer pushes nothing more, and the capture ends
       with ``STATE`` overflow after the page being written. Pages that are
       complete in the FIFO but not yet written are not committed.
   * - A reset of the dp domain during a capture
     - Capture FIFO reset. A page burst in progress is ended with BURST
       TERMINATE and not committed, and the capture ends with ``STATE``
       aborted by a reset. A readback continues.
   * - A reset of the sdram domain during a capture or readback
     - The capture ends with ``STATE`` aborted by a reset, a readback ends
       with ``READBACK_ABORTED``, ``MEMORY_RESET`` is set, and ``CAP_PAGES``
       keeps its value. The controller repeats the whole initialization,
       the 100 µs power-up wait included.
   * - A reset of the sdram domain after a capture has finished
     - ``STATE`` stays done, ``MEMORY_RESET`` is set
   * - A reset of the ctrl domain during a capture or readback
     - The controller completes the page being written and ends the capture,
       and stops the readback. The capture registers read their reset values
       afterwards (``STATE`` none).
   * - Any of these resets
     - A capture never resumes. The first trigger accepted after the release
       starts a new capture once the memory is initialized.

SYSREF and the multiframe counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - A SYSREF pulse while the counter is armed
     - The pulse loads the counter, the arm is cleared and
       ``SYSREF_LOADED`` is set. A pulse that lands on the running grid
       leaves the counter as it was, so the elastic buffers are not
       disturbed.
   * - A SYSREF pulse while the counter is not armed
     - The pulse is compared with the grid of the Deterministic latency
       section. A pulse off the grid raises the alarm and never moves the
       counter.
   * - You write ``SYSREF_CTRL`` and a pulse arrives while the command
       crosses to ``dp_clk``
     - Order free. The first pulse sampled on ``dp_clk`` after the arm has
       arrived loads the counter, and ``SYSREF_STATUS`` bit 1 tells you that
       it happened.
   * - You write ``LINK_CLEAR`` and a pulse raises the alarm or moves the
       counter while the command crosses to ``dp_clk``
     - Order free. The alarm and the move either count before the clear and
       are cleared with it, or count after it and are kept.
   * - A SYSREF pulse while the dp domain is in reset
     - ignored. The reset arms the counter, so the first pulse after the
       release loads it.

Configuration sets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - You write a set register before ``CFG_COMMIT``
     - The value is part of the next set. Reads return it at once, although
       the datapath still uses the applied set.
   * - You write a set register while ``CFG_COMMIT`` reads 1
     - rejected with ``BUSY``
   * - The set reaches ``dp_clk`` during word 0 of a multiframe
     - Order free. It is applied at that word 0 or at the next one, and
       ``CFG_APPLIED`` tells you which.
   * - A reset of the ctrl domain while a commit crosses
     - Order free. The set is applied whole or not at all, never in part.
   * - A reset of the dp domain while a commit crosses
     - The commit is dropped. ``CFG_COMMIT`` reads 0, ``IRQ_STATUS`` bit 5 is
       set, and the datapath runs with the reset values until you commit
       again.

Automatic mode
~~~~~~~~~~~~~~

``BR_MODE.AUTO`` is a set register, so it takes effect with its set as above.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - A set with ``AUTO`` at 1 is taken while the canceller runs on the
       host's ``ACTIVE`` and ``ADAPT``
     - The canceller goes to bypass at word ``512j`` of that multiframe, and
       the tap controller starts in its load phase.
   * - A set with ``AUTO`` at 1 is taken while the dp domain has not yet
       received the requested settings since its reset
     - The controller stays in reset until they arrive, then starts. Its
       first cycle out of reset carries them.
   * - Under ``AUTO``, a set that changes ``MU_SHIFT`` or the alignment and a
       load of the tap controller fall on the same multiframe start
     - The set applies at word ``512j`` and the load at word ``512j + 1``.
       The canceller takes ``ACTIVE``, ``ADAPT`` and the coefficients of the
       controller and the rest from the set.
   * - Under ``AUTO``, the controller requests a bypass while its load waits
       for the multiframe boundary
     - The load is dropped and the bypass applies from the next sample.
   * - A set with ``AUTO`` at 0 is taken while a tap code update of the
       controller crosses to the DAC master
     - Order free. An update that the restore domain has taken is written
       whole with its LDAC, and one that it has not taken is never sent.
   * - A set with ``AUTO`` at 0 is taken during a restore
     - The restore completes in the restore domain, and the DAC master then
       holds the restored codes until a controller loads them again after a
       later ``AUTO`` at 1.
   * - A set with ``AUTO`` at 0 is taken while a bypass or a load of the
       controller has not been applied yet
     - The controller's request is dropped, and the canceller takes the set's
       ``ACTIVE``, ``ADAPT`` and ``COEF_LOAD`` at word ``512j`` of that
       multiframe.
   * - You write a safety setting in the cycle in which the controller
       leaves reset
     - The controller gets the settings of its first cycle and then the new
       ones, so the last value written is always the one it holds.

Status and interrupts
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - You write 1 to an ``IRQ_STATUS`` bit in the same cycle as its event
     - The bit stays set.
   * - You read a register while the ctrl domain is in reset
     - The frame is not answered and ``host_miso`` is not driven. Read ``ID``
       (0x7C1C) afterwards to tell that the slave answers again.
   * - You read a register whose value comes from a domain in reset
     - It returns that domain's reset value once the status snapshot has seen
       the reset, never a value from before the reset.
   * - You read a safety setting, ``TAP_CODE`` or a supervisor event while
       the dp domain is in reset
     - It returns the value held in the restore domain, which no reset other
       than power-on changes.
