# Restore domain unit testbench

The testbench drives `restore_domain` through its ports only. It plays the two
tap controllers on `dp_clk` (122.88 MHz), the register file on `ctrl_clk`
(30.72 MHz) and one octal SPI DAC per bus on the DAC pins. `osc_clk` runs at
the slowest (23.95 MHz) or the fastest (32.41 MHz) frequency of the Clock and
reset plan, chosen per test, and at 30.72 MHz in the event sweep. Each test
runs in a process of its own, once per variant.

You run the tests with `make restore-test`, which takes about two minutes
when the Verilator models must be rebuilt and 20 seconds when they need not.
`make restore-test-break` runs the planted faults below in about 25 seconds.
Logs are placed in `build/restore-tb/logs`.

## DAC bus model

The bus model decodes each frame at the pins, with MOSI sampled on the falling
SCLK edge, keeps the eight input registers and applies them to the outputs on
the falling edge of LDAC_N. It reports an error for each of the following:

| Check | Rule |
|-------|------|
| format | 24 bits per frame, channel 0 to 7 |
| command | bits 23:20 are 0b0001 |
| order | channels strictly ascending within one update |
| unchanged | no frame carries the code that the channel already holds |
| step | no output moves by more than the step limit in force in one LDAC |
| frame timing | SYNC_N low for 50 cycles with 24 SCLK periods of one cycle high and one low, MOSI changing only with a rising SCLK, SYNC_N high for 2 cycles between frames, LDAC_N low 2 cycles after the last frame for 2 cycles and high for 2 cycles before the next update |
| pending | a frame is followed by another frame or by LDAC |
| pins | no unknown level after the power-on reset |

Above the bus model, a scoreboard explains every LDAC either by the next
update that the testbench issued, clamped against the codes in the DAC, or by
one ramp step of a restore towards the last good codes with the limit in force
when the restore began. Any other LDAC is an error, so a reset cannot step a
code unseen.

## Tests

| Test | osc_clk | Expected outcome |
|------|---------|------------------|
| `normal_updates` | fast, slow | Updates before the first load are dropped and counted. Twelve updates within the limit give eleven LDACs (one update changes nothing) and thirteen done pulses, with no clamp. |
| `clamp` | fast | Changes of limit + 50 and limit + 1 are clamped to the limit, counted as two and raise the clamp event, which a clear removes. |
| `restore_reach` | slow | At `DET_WINDOW` 8 the codes stand 3 x 128 from the last good codes (dither of 24 included) while the last update is on the bus. The restore finishes that update and ramps in three updates. A second run does the same at `DET_WINDOW` 10 with a reach of one update. |
| `good_dropped` | fast | Good entries sent during a restore are dropped, the ramp ends at the earlier entry, and entries are taken again after the reload. |
| `clock_rule` | slow | `dp_clk` and `ctrl_clk` stop with their resets asserted. Every branch is restored, `LOST_REF` is set for each, `host_irq_n` stays low while ctrl is in reset, and the settings copy survives. |
| `returned_codes` | fast | After a restore and after a dp reset, the returned codes equal the DAC codes, and updates before the acknowledge are dropped. |
| `step_limit` | fast | A raised and a lowered limit take effect with the update that carries them. A restore keeps its starting limit while an update with 1024 is dropped. |
| `dp_reset` | fast | A dp reset with an update in the crossing (order free) and with one on the bus (written whole). The return request and an update start in the first cycle after the release. |
| `ctrl_reset` | fast | Two ctrl resets in mid-traffic leave the settings copy in force and the dp traffic undisturbed. A snapshot and a write in the first cycle after the release are accepted. |
| `osc_power_on` | slow | Requests wait on every port during the power-on reset, with all ready outputs low, and are served after the release. |
| `events` | fast | Sticky events, clears of single bits, two requests in one restore, `host_irq_n` against the enables and the pending input, and the ctrl domain in reset. |
| `event_clear_same_cycle` | 30.72 MHz | A lost reference is swept across a clear of `LOST_REF0` in steps of one `dp_clk` cycle. The cycle in which each reaches the bit is first measured alone at `host_irq_n`. When both meet, the bit must read cleared only if the event came in an earlier cycle, and at least one step must bring both into the same cycle. |
| `update_meets_restore` | fast | An update and a restore request are sent from 6 `dp_clk` cycles apart in one order to 6 in the other. The order is free, but an update reported taken must appear on the bus before the ramp and one reported dropped must not appear at all. |
| `variant_b` | fast | In B, requests on every index 1 port leave DAC 1 at its idle codes with no pulse on the dp side. |

Throughout every test, no dp or ctrl port may be ready while either domain of
its handshake is in reset, no done, return, restore or status pulse may appear
without a request, and in B the DAC 1 pins stay idle.

## Restore budget

The restore must end within 100 µs of the event. The part spent in `dp_clk`
before the request reaches this unit is the detection of the Supervisor and
restore section without its synchronizer, two windows and 64 slots. At
`DET_WINDOW` 8 this is 9.375 µs, so the unit has 90.625 µs from the request at
its port until the DAC has settled and the done pulse has been given. The
plan of the same section allows the update in flight plus `N` updates of 420
cycles and 3 synchronizer cycles at the slowest oscillator. The figures below
are the same in A and B.

| `DET_WINDOW` | Figure | Measured | Limit |
|--------------|--------|----------|-------|
| 8 (`N` = 3) | request to end of the last update | 70.11 µs | 70.27 µs |
| 8 | request to DAC settled and done | 72.93 µs | 90.625 µs |
| 10 (`N` = 1) | request to end of the last update | 35.04 µs | 35.20 µs |
| 10 | request to DAC settled and done | 37.87 µs | 65.625 µs |
| both | settling wait after the last LDAC | 2.99 µs | at least 2 µs |
| any | clock stop to first ramp frame | 2.78 µs (A), 2.82 µs (B) | 70 cycles, 2.92 µs |

## Planted faults

Each fault is planted in the testbench. It counts as caught only if its test
passes without it and fails with the named error with it.

| Fault | Test | Error |
|-------|------|-------|
| `dac_limit_plus_one`, the model accepts one LSB over the limit | bus model self-test | step not flagged |
| `dac_order_descending` | `normal_updates` | order |
| `dac_frame_short`, SYNC_N expected low for 49 cycles | `normal_updates` | frame timing |
| `expect_unclamped` | `clamp` | unexpected LDAC codes |
| `budget_short`, 30 µs less | `restore_reach` | over the budget |
| `plan_short`, one update less | `restore_reach` | more than the planned |
| `settle_long`, 3 µs expected | `restore_reach` | before the DAC settled |
| `clock_rule_one_branch` | `clock_rule` | supervisor events |
| `return_idle` | `returned_codes` | returned codes |
| `phantom_strict`, the request is not counted | `returned_codes` | returned codes with no request |
| `drop_ignored` | `dp_reset` | update taken or dropped |
| `ready_inverted` | `normal_updates` | dp port ready during a reset |
| `irq_enable_ignored` | `events` | `host_irq_n` |
| `sweep_reversed`, the expected outcome inverted | `event_clear_same_cycle` | `LOST_REF0` reads |
| `race_flag_inverted` | `update_meets_restore` | on the bus but reported |
| `ctrl_ready_inverted` | `ctrl_reset` | ctrl port ready during a reset |
| `ramp_count_plus_one` | `restore_reach` | ramp updates |
| `clock_seen_short`, 60 cycles allowed | `clock_rule` | clock rule tripped |
| `ldac_unseen`, one more LDAC expected | `normal_updates` | expected LDAC never seen |
| `settings_reset_expected`, reset value expected after a ctrl reset | `ctrl_reset` | `GOOD_MARGIN` |
| `b_idle_swapped`, DAC 0 expected idle in B | `variant_b` | pins not idle |

The bus model self-test also feeds the model one deformed update for each of
its checks and fails unless each is flagged.

## Limits

Verilator is a two-state simulator, so the unknown-level check of the DAC pins
works only in the bus model self-test, which runs in Icarus. The sweep of an
event against a clear runs `osc_clk` at the `ctrl_clk` period, because only
then does every step see the same clock phases. It assumes that `host_irq_n`
follows a set and a clear of the sticky bit with the same delay.
