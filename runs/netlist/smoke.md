# Netlist smoke test

This run simulates the synthesized netlist of each variant with `ADAPT=0`
beside the RTL of the same build and compares every output pin but `sdram_dq` for
218 µs after the board reset, through link training, a register read, the
commit of a cancelling and adapting branch and four multiframes of traffic.
The test is described in `tb/netlist/README.md`, and you run it with
`make netlist-smoke` and its planted fault with `make netlist-smoke-break`.

The netlists came from `flow/synth.sh` on the sources of commit `61aace7`
with the solve engine's rewrite for Icarus, which `ADAPT=0` leaves out. They
are the netlists of the place-and-route runs (A `330a06d46905`, B
`fd454971a4c3`). On the tree of the commit that adds this record, the same
netlists passed again in A and B (23 s each) and the planted LUT was caught.

| Variant | `LUT4` | `TRELLIS_FF` | `CCU2C` | `DP16KD` | `PDPW16KD` | `MULT18X18D` |
| --- | ---: | ---: | ---: | ---: | ---: | ---: |
| A | 17,104 | 17,480 | 3,050 | 6 | 2 | 60 |
| B | 15,609 | 15,593 | 2,601 | 6 | 2 | 60 |

## Result

| Run | Wall time of the simulation | Result |
| --- | ---: | --- |
| `make netlist-smoke` (B, `+run_mf=4`) | 21 s | pass, 0 pin differences, 2,048 words at the front end, all with both samples non-zero, no CRC or marker error |
| `make netlist-smoke-break` (B) | 22 s | fail as expected, 24,419 pin differences |
| `make netlist-smoke NETLIST_VARIANT=A` | 26 s | pass, as in B |

Each simulation follows 74 s of synthesis and 3 to 5 minutes of Verilator
build. The whole target took 5 minutes for A from a clean build folder.

The simulation runs at about 10 µs of simulated time per second with the RTL
and the netlist together, so the smoke test costs well under a minute once
both are built.

Lines from the passing run of B (A printed the same times):

```
[116583370] netlist: links up 114.6 us after reset
[123223979] netlist: ID 7c1c
[186895702] netlist: configuration committed, STATUS 007f
[220229034] netlist: 0 pin differences, 2048 words, 2048 non-zero
TEST netlist_smoke B PASS
```

## Planted fault

The fault inverts the `INIT` of the first `LUT4` in front of the canceller's
output register of branch 0:

```
prepare: LUT4 driving \lane_pair[0].canceller.out_i_TRELLIS_FF_DI_Q_LUT4_B_Z [24] planted, INIT 00c0 changed to ff3f
[21511801] ERROR: tx_lane[0] differs from 21509767 ps to 21511801 ps, RTL 0 netlist 1
[21519939] ERROR: tx_lane[3] differs from 21517904 ps to 21519939 ps, RTL 1 netlist 0
TEST netlist_smoke B FAIL (20 errors)
```

The front-end receiver still saw 2,048 words with a good CRC and non-zero
samples, because the wrong bit lies in front of the CRC. Only the comparison
with the RTL finds it.

## Fixes on the way

The first build ran at no measurable speed. The testbench's reference clock
loops declared their edge time with an initializer inside the loop, which a
static block runs once, so the loops spun at one time step. The time is now
assigned on every pass. A second run named the wrong pins, because the pin
table counted 46 pins for a vector of 45. The table now checks its length.

## Not checked

* `sdram_dq`, captures and readback, the DAC buses under `AUTO` and the
  estimators and tap controllers, which `ADAPT=0` leaves out.
* The complete B. The complete A does not fit the device.
* Timing. The netlist carries none, and the models of `rtl/sim/ecp5` serve
  both copies.
