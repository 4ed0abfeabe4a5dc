Floorplan
=========

The multipliers of the LFE5U-85F lie in three rows that span the die
(Trellis rows 10, 34 and 58) and the EBRs in four (22, 46, 70 and 82). The SDRAM pins take the top edge, the
transmit lanes the upper right, the host SPI, the DAC SPI masters and the reset
the upper left, and the two receive links the lower left (link 0) and lower
right (link 1), with their clock pins in the bottom corners (Pin and bank plan).

``flow/floorplan.py`` runs in nextpnr before placement and puts the cells
below in rectangular regions. Every other cell is placed freely by the heap
placer. One floorplan serves both variants.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Cells
     - Reason
   * - ``sdram_core``
     - 40 to 90
     - 0 to 26
     - SDRAM controller, capture FIFO and readback FIFO read sides, the
       logic of the pin module
     - keeps the command choice of ``sdram_clk`` within a few tiles, which
       a free placement spread after the pads along the whole top edge
   * - ``phase_sampler``
     - 114 to 124
     - 20 to 34
     - first stage of the divider phase sampler
     - centres the ``dp_clk`` edge between two CLKOS2 edges (Clock and reset
       plan, Crossing check)
   * - ``receive0``, ``receive1``
     - 2 to 22, 104 to 124
     - 52 to 94
     - logic of each receive link (``shell.g_link[n].u_rx``)
     - keeps the receive logic beside its lanes

Left free, the heap placer leaves rows 60 to 94 empty and pulls the receive
logic up into the middle of the die, where it fills up to 87 % of the LUT
sites in a 10 by 10 tile window. A then missed on three of five seeds, two
of which did not finish routing. The
receive regions take about 5,900 cells out of that area. The placer's density
target is fixed by nextpnr for this architecture, so ``--placer-heap-beta``
cannot spread the design.

You get the placement of a run as ``placement.png`` in its folder, with one
colour per unit. The runs in ``runs/pnr`` give the figures of each floorplan.

Not yet fixed
-------------

The transmit link, the elastic buffers, the register bus and the DAC masters
have no region, the branches are not held to their halves of the die, and no
boundary register has a fixed placement. A variant change can therefore still
move the registers at a shell interface.
