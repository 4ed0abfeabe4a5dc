# Reference power and load steps (A and B)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README). The last table compares
them with sources `57161804bbec7c3f`, whose logs give the figures of the earlier sources
`5708deed3515b213`. The schedule table compares those with sources `d284f6037ae7608e`. The
"before" figures of the cause come from sources `0839d468e8d71e21`. This run's command:

```
build/model/adapt/adapt_run power A --csv build/model/adapt/runs/power_A.csv
build/model/adapt/adapt_run power B --csv build/model/adapt/runs/power_B.csv
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not
committed).

Setup as the cold-start run, plus transmit power steps to -6, +3, -7, 0 and -4 dB at
3, 8, 14, 22 and 30 ms, and load steps to 50 %, 100 % and 60 % of the band at 11, 26 and
34 ms.

| Figure (20 ms to end) | A branch 0 | A branch 1 | B | Target |
| --- | --- | --- | --- | --- |
| analog, minimum | 31.82 dB | 31.09 dB | 28.45 dB | 25 dB |
| total, minimum | 51.26 dB | 51.84 dB | 45.75 dB | 45 dB |
| digital stage, minimum | 19.44 dB | 20.75 dB | 17.29 dB | 20 dB |
| total at the 100 % to 60 % step (34.5 ms) | 59.65 dB | 57.78 dB | 56.48 dB | 45 dB |
| restores | 0 | 0 | 0 | 0 |

Total and restores met. The digital stage's 20 dB share is missed in A branch 0 and in B,
in the interval after the return to full load. Against sources `0839d468e8d71e21` the
total minimum rose from 30.90, 37.42 and 36.64 dB, and A branch 0 no longer restores.

## Cause

While only part of the band was loaded, every tracking update solved for the codes that
are best for that part. The narrow band leaves directions of the eight codes that hardly
change the residual inside the band but change it outside, and the solve used them. The
full-band residual of A branch 1 went from 32.80 dB at 11 ms to 29.09 dB right after the
return at 26 ms, while the in-band figure read 41 dB. The digital canceller never saw that
part of the band, so the whole change appeared at once when the band came back. In A
branch 0 the residual measure also rose 12 dB above a baseline that had been lowered
toward the in-band level, beyond the widest margin, so a divergence, a restore and a new
cold start with the canceller in bypass followed.

```
before  0,26.000,41.35,55.78,1,track,...     in band, half load
before  0,26.250,28.69,30.90,1,measure,...   full band again, divergence, cold start
after   0,26.000,32.84,62.79,1,track,...
after   0,26.250,31.18,51.30,1,track,...
```

## Fix

Under a spectrum narrower than the widest seen since the cold start, the controller now
corrects only the change since the narrowing. It holds the cross-correlation of the first
settled narrow pair (over its `r0`), subtracts it from every later pair, freezes the
anchor and does not lower the baseline. A pair that shows a spectrum change makes no
update, because it mixes the two spectra. Once the canceller is active, every update's
channel change is also limited to `2^-20` of the reference power, so the digital
canceller can follow it. Attempts in order:

1. Held the pair's solved channel instead of its correlation. A met, B still dipped to
   36.7 dB, because a pair with a few microseconds of full band moved every code by 240
   codes in one update.
2. Added the limit on the change per update. B rose to 47.1 dB. The held channel carried
   the solve's diagonal load as a bias, which walked the codes by about 900 codes in the
   15 ms at half load when the leakage was held still.
3. Held the correlation itself and set the anchor at the capture. This is the fix above.

Attempts 1 and 2 ran on intermediate models whose sources were not kept, so their figures
are quoted without a hash.

A reload of the canceller from a fresh snapshot at the change was not built. It needs a
4096-sample snapshot and one multiframe in bypass, and the bypass alone puts about
-44.8 dB into the 0.25 ms interval (8.33 µs at an analog residual of -30 dB).

## What remains

The digital stage adds only 19.44 dB in A branch 0 and 17.29 dB in B in the interval after
the return to full load (A branch 1 meets it at 20.75 dB). The leakage keeps drifting
outside the occupied band for the 15 ms at half load (the reflection path at 25 ns and
720°/s turns by 11°, about -47 dB in B), and neither stage can observe it. The size of
this dip grows with the drift rate and the time spent narrowed. The check stays in as a
miss.

The limit on the change per update is derived for `MU_SHIFT` 17 and the reference at
-12 dBFS. At lower transmit power the digital canceller is slower, and the lag of a run of
capped steps grows by 2 dB per dB (tap controller section). Not run: a return to full
load at reduced transmit power, a narrowing longer than 15 ms, and a cold start made
under a narrow load followed by a wider one.

## Tap controller schedule change

Under the engine schedule (README) a pair close after convergence acts 235 slots late,
and 368 more for each further change-limit evaluation, and the pair's matrix comes from
its first half. The digital stage's share at the return to full load rose in every
branch, and A branch 0 now meets it. A branch 1 and B still miss it, for the cause above.

| Figure | A branch 0 | A branch 1 | B |
| --- | --- | --- | --- |
| analog, minimum | 31.94 → 31.18 dB | 31.39 → 31.37 dB | 28.53 → 28.56 dB |
| total, minimum | 51.45 → 51.30 dB | 50.76 → 51.83 dB | 45.99 → 46.50 dB |
| digital stage, minimum | 19.51 → 20.12 dB | 19.38 → 19.78 dB | 17.46 → 17.94 dB |
| total at the 100 % to 60 % step (34.5 ms) | 59.30 → 61.43 dB | 60.30 → 59.67 dB | 57.78 → 58.17 dB |
| convergence reported | 10.01 → 10.12 ms | 8.98 → 9.38 ms | 6.23 → 6.58 ms |
| narrowed spectra held | 3 → 2 | 2 → 2 | 2 → 2 |

## Estimator snapshots and kernel bounds

With the estimator's snapshots and the kernel bounds (README) the cold start ends up to
0.2 ms earlier or later, and every pair close acts late by its kernels (README). The share
of the digital stage at the return to full load (26.25 ms) moved by up to 1 dB either way:
A branch 0 now misses it at 19.44 dB (20.12 dB before) and A branch 1 meets it at 20.75 dB
(19.78 dB before). The interval and its cause are the same, so the miss stays listed, now
in A branch 0.

```
before  0,26.250,31.18,51.30,1,track,...
after   0,26.250,31.82,51.26,1,track,...
```

| Figure | A branch 0 | A branch 1 | B |
| --- | --- | --- | --- |
| analog, minimum | 31.18 → 32.03 → 31.82 dB | 31.37 → 31.23 → 31.09 dB | 28.56 → 28.53 → 28.45 dB |
| total, minimum | 51.30 → 51.65 → 51.26 dB | 51.83 → 52.10 → 51.84 dB | 46.50 → 46.61 → 45.75 dB |
| digital stage, minimum | 20.12 → 19.62 → 19.44 dB | 19.78 → 20.87 → 20.75 dB | 17.94 → 18.08 → 17.29 dB |
| total at the 100 % to 60 % step (34.5 ms) | 61.43 → 59.98 → 59.65 dB | 59.67 → 58.39 → 57.78 dB | 58.17 → 57.27 → 56.48 dB |
| convergence reported | 10.12 → 10.12 → 10.30 ms | 9.38 → 8.99 → 9.19 ms | 6.58 → 6.27 → 6.43 ms |
| narrowed spectra held | 2 → 2 → 2 | 2 → 2 → 2 | 2 → 2 → 2 |

Each cell gives sources `57161804bbec7c3f`, the snapshot change alone (`1bd425a8056edc7c`)
and both changes (`ce238636c26e7bed`).
