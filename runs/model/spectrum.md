# Reference spectrum measure at several loads (A and B)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README). The run does not involve
the tap controller, and its log is identical on sources `57161804bbec7c3f` (compared with
`cmp`), `5708deed3515b213` and `d284f6037ae7608e`. This run's command:

```
build/model/adapt/adapt_run spectrum A
build/model/adapt/adapt_run spectrum B
```

The estimator runs on the default channel with idle taps at 100 %, 60 %, 50 % and 25 % of
the band for 400,000 samples each, at the reset window (256 slots) and at the shortest
(64 slots). The run shows the basis of the controller's spectrum rules.

```
A load 100 %: window  1558 values, 1 %  13605, median  20682, 99 %  30389; pair   97 values,  15629 to  19614
A load  50 %: window  1558 values, 1 %  62944, median  69494, 99 %  82029; pair   97 values,  63690 to  68095
B load 100 %: window   779 values, 1 %   7317, median  11182, 99 %  16378; pair   97 values,   8471 to  11070
B load  50 %: window   779 values, 1 %  44805, median  48610, 99 %  53828; pair   97 values,  45383 to  48324
```

| Figure | A | B | Check |
| --- | --- | --- | --- |
| full load, largest pair deviation from the median | 2305 | 1478 | below median / 4 + 256 (4583, 2654) |
| 50 % load, smallest pair above the full-load median | 46381 | 35791 | above the same |
| full load, 256-slot windows more than half off the median | 8.0 % | 5.9 % | |
| full load, 64-slot windows more than half off the median | 73.0 % | 66.3 % | |

Met. A pair of 4096 samples tells a load change from its own noise with a wide margin.
A single window does not. The earlier per-window rule gave a window more than half off the
baseline's spectrum the widest divergence margin, 12 dB, so at 64-slot windows about
three windows in four were judged at 12 dB whatever `DIV_MARGIN` the host had set. That
rule is removed, and the host's margin now applies to every window (safety section).


