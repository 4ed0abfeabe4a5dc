# Long run with drifting leakage, rail drift (A)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README). The last table compares
them with sources `57161804bbec7c3f`, whose logs give the figures of the earlier sources
`5708deed3515b213`. The schedule table compares those with sources `d284f6037ae7608e`. The
"before" figures of the rail drift come from sources `0839d468e8d71e21`, built with this
harness. This run's command:

```
build/model/adapt/adapt_run long A --csv build/model/adapt/runs/long_A.csv
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not
committed).

Setup as the cold-start run (both branches, random uplink bursts), 100 ms. Over the run the
main leakage path turns by 12° and the antenna reflection by 72°. The codes are sampled
every millisecond. The rail check asks for 8192 codes of room, a quarter of the half
range. The spread check asks that no code move more than 4096 codes within the last
40 ms, twice what the main path's 4.8° of turn in that time needs (about 1800 codes on the
main tap with the tap full scale of 1.5).

| Figure (20 ms to end) | A branch 0 | A branch 1 | Target |
| --- | --- | --- | --- |
| smallest distance of a code from a rail | 21092 codes | 21084 codes | 8192 |
| code spread, 20 to 60 ms | 1554 codes | 1743 codes | |
| code spread, 60 to 100 ms | 459 codes | 510 codes | 4096 |
| analog, minimum | 32.40 dB | 32.02 dB | 25 dB |
| total, minimum | 54.59 dB | 54.06 dB | 45 dB |
| digital stage, minimum | 17.14 dB | 16.85 dB | 20 dB |
| restores | 0 | 0 | 0 |

The rail drift is bounded. On sources `0839d468e8d71e21` the smallest distance from a rail
was 6085 and 16 codes and the spread from 60 to 100 ms 6632 and 3763 codes. Then code 3 of
branch 1 walked from -11014 at 20 ms to the rail (-32752, 16 codes from it) by 80 ms,
while the residual barely changed, because the direction it walked along is almost
invisible to the taps. The anchor of the tracking solve now holds such directions (tap
controller section, and the coldseq record for the cause).

```
before  1,20.000,32.18,...,-7534,3722,-2667,-11014,-4702,1629,-913,1979
before  1,80.000,34.11,...,457,8093,-2225,-32752,-7211,2171,2901,9605
after   1,20.000,32.65,...,-10006,1344,-3278,-4691,-3176,2937,-852,-1426
after   1,100.000,34.50,...,-11716,14,-3088,-5600,-3633,2634,-224,-1297
```

The digital stage's 20 dB share is missed. Between 60 and 80 ms the drift makes the
leakage easier to cancel, the analog stage reaches 38.1 dB, and in an uplink burst the
digital canceller's floor holds the total at about 54 dB, so its share is 16.9 to 17.1 dB
on sources `ce238636c26e7bed`. The figures quoted in the rest of this paragraph come
from sources `5708deed3515b213` (for example `1,71.250,38.08,54.70,...,-38.0`), on which the
total never fell below 54.1 dB. The
floor comes from the canceller's coefficient noise under a -38 dBFS burst at `MU_SHIFT` 17
and does not depend on the analog stage. Before the fix the analog stage stayed near
34 dB only because its codes were drifting, so the share then passed. The check stays in
as a miss.

Unchecked: runs longer than 100 ms, and B for 100 ms.

## Tap controller schedule change

Under the engine schedule (README) both branches converge 0.1 and 0.4 ms later and the
codes move a little less in the last 40 ms. The digital stage's share stays missed by the
same cause.

| Figure | A branch 0 | A branch 1 |
| --- | --- | --- |
| smallest distance of a code from a rail | 21165 → 21094 codes | 21118 → 21031 codes |
| code spread, 60 to 100 ms | 459 → 399 codes | 493 → 429 codes |
| analog, minimum | 32.41 → 31.82 dB | 32.22 → 32.65 dB |
| total, minimum | 54.51 → 54.36 dB | 53.94 → 54.14 dB |
| digital stage, minimum | 17.00 → 17.35 dB | 16.56 → 16.62 dB |
| convergence reported | 10.01 → 10.12 ms | 8.98 → 9.38 ms |

## Estimator snapshots and kernel bounds

With the estimator's snapshots and the kernel bounds (README) the codes stay as far from
the rails as before, and the spread in the last 40 ms changed by +60 and +81 codes, far
inside the 4096 allowed. The digital stage's share stays missed by the same cause, the
canceller's floor in a burst.

| Figure | A branch 0 | A branch 1 |
| --- | --- | --- |
| smallest distance of a code from a rail | 21094 → 21089 → 21092 codes | 21031 → 21082 → 21084 codes |
| code spread, 20 to 60 ms | 1648 → 1540 → 1554 codes | 1371 → 1729 → 1743 codes |
| code spread, 60 to 100 ms | 399 → 478 → 459 codes | 429 → 504 → 510 codes |
| analog, minimum | 31.82 → 32.46 → 32.40 dB | 32.65 → 32.03 → 32.02 dB |
| total, minimum | 54.36 → 53.92 → 54.59 dB | 54.14 → 53.62 → 54.06 dB |
| digital stage, minimum | 17.35 → 16.79 → 17.14 dB | 16.62 → 16.89 → 16.85 dB |
| convergence reported | 10.12 → 10.12 → 10.34 ms | 9.38 → 8.99 → 9.23 ms |

Each cell gives sources `57161804bbec7c3f`, the snapshot change alone (`1bd425a8056edc7c`)
and both changes (`ce238636c26e7bed`).
