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
