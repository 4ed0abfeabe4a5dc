# Clock constraints of txlc_top for nextpnr-ecp5 --pre-pack

import os

# CLOCK_SCALE raises every clock for a unit timed alone, 4/3 gives 163.84 MHz for 122.88 MHz.
scale = float(os.environ.get("CLOCK_SCALE", "1"))

clocks = {
    "rx0_sclk": 122.88,
    "rx1_sclk": 122.88,
    "dp_clk": 122.88,
    "tx_eclk": 245.76,
    "rx0_eclk": 245.76,
    "rx1_eclk": 245.76,
    "ctrl_clk": 30.72,
    "sdram_clock": 153.6,
    "sdram_clock_shift": 153.6,
    # Time osc_clk at its fastest, 310 MHz / 11 with +15 % (tolerance assumed), rounded up
    "osc_clk": 32.5,
}

for net, frequency in clocks.items():
    if net in ctx.nets:
        print("clocks.py: %s at %.2f MHz" % (net, frequency * scale))
        ctx.addClock(net, frequency * scale)
    else:
        print("clocks.py: %s not in this netlist" % net)
