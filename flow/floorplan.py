# Floorplan of txlc_top for nextpnr-ecp5 --pre-place

# Keep the SDRAM controller core and its FIFO read sides in one block under the middle of the
# top edge. The SDRAM pads span the whole top edge, and without a region the placer spreads the
# controller after them, so SELECT's paths cross half the die. The pin registers stay free so
# that each can sit next to its pad, but the pin module's logic (part of the command choice)
# joins the core, because placed apart it adds two long routes to SELECT's paths.
ctx.createRectangularRegion("sdram_core", 40, 0, 90, 26)
core = ("capture.controller.", "capture.capture_buffer.", "capture.readback_buffer.")
logic = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "CCU2C", "LUT4", "TRELLIS_SLICE")
placed = 0
for name, cell in ctx.cells:
    if name.startswith(core) or (name.startswith("capture.pins.") and cell.type in logic):
        ctx.constrainCellToRegion(name, "sdram_core")
        placed += 1
print("floorplan.py: %d cells in region sdram_core" % placed)

# Place the first stage of the divider phase sampler 16 to 30 rows below PLL URC, where the
# CLKOS2 route takes about 1.8 ns. With the clock cells' insertion assumed at 0 to 2.00 ns, that
# centres the dp_clk edge between two CLKOS2 edges, while a free placement beside the PLL leaves
# the route at about 1.0 ns and the skew outside its bound (Crossing check). A 3 by 3 tile region
# left the heap placer without a legal site on most seeds.
ctx.createRectangularRegion("phase_sampler", 114, 20, 124, 34)
samplers = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    # find the flip-flop that takes CLKOS2 on its direct or its LUT input
    inputs = [cell.ports[port].net for port in ("M", "DI") if port in cell.ports]
    if any(net is not None and net.name == "clocks.phase_ref" for net in inputs):
        ctx.constrainCellToRegion(name, "phase_sampler")
        samplers += 1
print("floorplan.py: %d cells in region phase_sampler" % samplers)
if samplers != 1:
    raise RuntimeError("floorplan.py: expected one divider phase sampler, found %d" % samplers)

# Keep each receive link's fabric logic in the lower corner of its side, where its lanes enter.
# Left free, the heap placer pulled it up into the middle of the die, which it then filled to
# about 85 % of the LUT sites in places, and A did not finish routing on three of five seeds.
receive = 0
for link, (left, right) in enumerate(((2, 22), (104, 124))):
    ctx.createRectangularRegion("receive%d" % link, left, 52, right, 94)
    for name, cell in ctx.cells:
        if name.startswith("shell.g_link[%d].u_rx." % link) and cell.type in logic:
            ctx.constrainCellToRegion(name, "receive%d" % link)
            receive += 1
print("floorplan.py: %d cells in the receive regions" % receive)
if receive == 0:
    raise RuntimeError("floorplan.py: no receive link logic found")
