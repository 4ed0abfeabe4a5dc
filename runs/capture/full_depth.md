# Full-depth capture run

This run fills the whole SDRAM with one capture at the B rate and reads every
word back. The received stream of variant B is captured for 32768 pages
(2^24 words, about 182 ms of samples) with refresh running, and each word is
read through `CAP_DATA` and compared with the Capture format of the
pseudo-random stream that the testbench drives. The SDRAM model checks every
command at the pins, the refresh rule and the read data timing throughout.

## Running it

You start the run with `make capture-full`. It builds `tb_capture` in
Verilator for variant B and runs the test `full_depth` twelve times side by
side. The simulation is deterministic, so every run makes the same capture of
all 32768 pages, and each run reads back its own twelfth of the memory
(`+slice_first`, `+slice_words`), after the first 8 words that locate the start
of the capture. The slices together cover every word. The logs are in
`build/capture-tb/logs/capture-full/`, and you can pass `+pages=N` to the
binary for a shorter capture.

The run uses the settings of the short CI run:

| Setting | Value |
| --- | --- |
| `sdram_clk_shift` | 270° after `sdram_clk` (4.88 ns) |
| round trip added to the model's read data (assumed) | 4.5 ns |
| register reads | `reg_read` in the fetch cycle, one idle cycle after each access |
| readback | pieces of 32768 bursts, started after the capture is done |

## Run time estimate

Two short captures gave the cost of one page, capture and readback together.

| Pages | Wall time |
| --- | --- |
| 16 | 2.7 s |
| 64 | 9.0 s |

The difference is 0.131 s per page, so one run of all 32768 pages was expected
to take about 72 minutes. The readback dominates, because each word takes four
`ctrl_clk` cycles at the register slave, which makes 2.2 s of simulated time.
Splitting the readback into twelve runs brings that part down to about 6
minutes each, on top of the capture itself.

## Result

All twelve runs passed. `make capture-full` took 18 minutes 18 seconds on 12
cores, and each run took 969 to 1015 s of wall time for 364 ms of simulated
time. These lines are from the run of the first slice:

```
tb_capture: capture of 32768 pages took 182148 us, 46609 refreshes during it
tb_capture: capture starts at sample 12340, 6106 slots after the trigger
sdram_model: 55945896 cycles, 1 initializations, 16777216 words written, 1398104 read, 32768 write bursts (0 short), 174763 read bursts
sdram_model: 93217 refreshes, worst gap 854 cycles, average gap 600.0 cycles, 0 errors
tb_capture: 1398104 words checked, 10 checks, 0 errors, 0 model errors
PASS tb_capture full_depth variant B
```

| Figure | Value |
| --- | --- |
| command | `make capture-full` |
| pages captured, in every run | 32768 (16,777,216 words) |
| capture time (simulated) | 182.1 ms |
| words read back and checked | 16,777,216 over the twelve slices, plus 8 words again in each slice after the first |
| page writes | 32768 of exactly 512 words, none cut short |
| refreshes during the capture | 46609 |
| refreshes in a whole run | 93217 to 93218 |
| worst refresh gap | 854 cycles (limit 1198 on average, one refresh may wait) |
| average refresh gap | 600.0 cycles |
| SDRAM model errors | 0 |
| capture FIFO high-water mark | not visible at the ports |
| result | PASS in 12 of 12 runs |

## Earlier run

Two earlier attempts read the whole memory back in a single simulation. The
first drove `sdram_clk_shift` equal to `sdram_clk`, which the specification
allowed before it fixed the pin clock at 270°. The second used the settings
above. Both were stopped by a termination signal from outside the run, after 61
and 31 minutes, before they had printed a result, so they decided nothing. The
split run replaced them and is shorter than one run of the whole readback.

| Attempt | Readback | Wall time | Outcome |
| --- | --- | --- | --- |
| single run, shift 0°, 2.0 ns round trip | all words in one run | stopped after 61 min | no result |
| single run, shift 270°, 4.5 ns round trip | all words in one run | stopped after 31 min | no result |
| twelve runs, shift 270°, 4.5 ns round trip | one twelfth per run | 18 min | PASS |

## After the page row compare fix

The controller's page row compare was corrected after this run, so three of the
twelve slices (`full_depth_00`, `_05` and `_11`, three at a time) were run again
with the corrected RTL. Each run makes the whole capture, so every page write
and refresh of the capture was checked again, and a quarter of the memory was
read back. All three passed in 1229 to 1246 s each, with the same capture time,
refresh count and worst refresh gap as before. The other nine slices were not
run again.

```
sdram_model: 55946416 cycles, 1 initializations, 16777216 words written, 1398112 read, 32768 write bursts (0 short), 174764 read bursts
sdram_model: 93218 refreshes, worst gap 854 cycles, average gap 600.0 cycles, 0 errors
tb_capture: 1398112 words checked, 11 checks, 0 errors, 0 model errors
PASS tb_capture full_depth variant B
```

## Not checked

- The capture FIFO's high-water mark is not visible at the ports of
  `capture_path`, so the run does not report it.
- Verilator is a two-state simulator, so undriven write data and contention on
  the data bus cannot show in this run. The four-state Icarus runs of
  `make capture-test` check them on short captures.
- Only the received stream of B is captured at full depth. Variant A and a
  readback during a full-depth capture were not run.
