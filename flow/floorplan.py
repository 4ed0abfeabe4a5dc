# Floorplan of txlc_top for nextpnr-ecp5 --pre-place

# Keep the SDRAM controller core and its FIFO read sides in one block under the middle of the
# top edge. The SDRAM pads span the whole top edge, and without a region the placer spreads the
# controller after them, so SELECT's paths cross half the die. The pin registers stay free so
# that each can sit next to its pad.
ctx.createRectangularRegion("sdram_core", 40, 0, 90, 26)
placed = 0
for name, cell in ctx.cells:
    if name.startswith(("capture.controller.", "capture.capture_buffer.", "capture.readback_buffer.")):
        ctx.constrainCellToRegion(name, "sdram_core")
        placed += 1
print("floorplan.py: %d cells in region sdram_core" % placed)
