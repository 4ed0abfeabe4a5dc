# Netlist smoke test

The smoke test simulates the synthesized netlist of one variant beside the
RTL of the same variant and compares their output pins. Both copies take the
same inputs from the top-level testbench's bus models: the two ASIC links,
the radio reference with its SDRAM copy and SYSREF, the board reset and the
host SPI master. The link models follow the netlist's `sync_req`, the
front-end receiver decodes the netlist's `tx_clk` and `tx_lane`, and the host
master reads the netlist's `host_miso`.

You run it with

```
make netlist-smoke
```

which synthesizes variant B with `ADAPT=0` (`flow/synth.sh`, skipped when no
input changed), writes the mapped netlist with Yosys `write_verilog` under the
module name `txlc_top_netlist`, builds the testbench in Verilator and runs it.
`NETLIST_VARIANT=A` selects variant A, and `NETLIST_RUN` passes plusargs to the
run (`+run_mf=4` by default). The outputs go to `build/netlist/<variant>/`,
with the log of the run in `run.log`.

## What the run does

| Step | Check |
| --- | --- |
| board reset held for 2 µs, then released | every output pin compared from the release on |
| link training until both links send data | `sync_req` low and the front-end receiver locked within 60 multiframes |
| `ID` read through the netlist's host port | printed |
| branch 0 set to cancel and adapt with one coefficient, then `CFG_COMMIT` | `CFG_COMMIT` clears |
| `run_mf` multiframes of traffic | no CRC or marker error at the receiver, at least three quarters of the words with both samples non-zero |

The test passes when every check holds and no output pin ever differs between
the RTL and the netlist once time has moved on from the step in which one of
them changed. It prints `TEST netlist_smoke <variant> PASS` or `FAIL`, and
every difference with the pin, the time span and both values.

The compared pins are `tx_clk`, `tx_lane`, `sync_req`, `host_miso`,
`host_irq_n`, both DAC buses and every SDRAM pin but `sdram_dq`. Nothing
drives `sdram_dq` from outside in this test, and no capture is started, so
the SDRAM pins show only the controller's initialization and refresh.

## Cell models

The netlist holds the cells of `synth_ecp5`. Their models come from three
places.

| Cells | Model |
| --- | --- |
| `LUT4`, `TRELLIS_FF`, `CCU2C`, `TRELLIS_DPR16X4` | `ecp5/common_sim.vh` and `ecp5/ccu2c_sim.vh`, read in place from the Yosys data folder (`yosys-config --datdir`) |
| `$_TBUF_` (the tristate drivers of `sdram_dq` and `host_miso`) | `simcells.v` of the same folder |
| `EHXPLLL`, `ECLKSYNCB`, `CLKDIVF`, `DELAYF`, `IDDRX1F`, `IDDRX2F`, `ODDRX1F`, `ODDRX2F`, `OSCG`, `PDPW16KD` | the project's models in `rtl/sim/ecp5`, which the RTL uses as well |
| `DP16KD`, `MULT18X18D` | `tb/netlist/ecp5` |

Yosys ships `DP16KD` only as a blackbox and `MULT18X18D` not at all, so the
two models in `tb/netlist/ecp5` are written for the settings that
`synth_ecp5` gives them in this design. `DP16KD` is modelled as the 36-bit
pseudo dual port without output register that the memory mapper makes, and
`MULT18X18D` with unregistered inputs and an optional output register on
`CLK0`. Each stops the simulation with `$fatal` on any other setting.
`tb/netlist/prepare.py` drops the `PDPW16KD` parameters that the project's
model does not declare, and fails unless they hold their default values.

Note that the RTL and the netlist share the project's models, so a fault in
one of those models is not found here. The test checks what synthesis did to
the logic, not the primitives' behaviour.

## Planted fault

```
make netlist-smoke-break
```

writes a second netlist in which the first `LUT4` in front of the canceller's
output register of branch 0 has its `INIT` inverted, builds and runs it in
`build/netlist/<variant>-fault/`, and fails unless the run fails with a pin
difference.

## Limits

* Both variants have been run with `ADAPT=0` only. The complete B has not
  been run, and a cell setting that the models in `tb/netlist/ecp5` do not
  implement stops its simulation.
* The simulation has two states and starts every register at 0, in the RTL
  and in the netlist alike, so a netlist that depends on an unknown initial
  value is not found.
* The netlist carries no timing. The comparison is of the logic only.
