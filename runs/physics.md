# Physics figures of the reference model

These figures come from the bit-exact C++ model running on generated kind 3 frames (physics mix) with the committed tables and the reset values of the datapath registers (`z_window` 320, `inside_threshold` 1, `outside_threshold` 2). Every generator figure is an assumed one, listed in the Event generator section of the reference model document, so the numbers show what the fixed-point datapath does with those assumptions and not what the detector will do.

```
make -C model physics
# runs: build/model/ztrig_runner --events 2000000 --seed 1 --tables rtl/tables
```

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| Events | 2,000,000 | 2,000,000 |
| Interaction events | 1,000,138 | 999,417 |
| Beam-gas events | 800,840 | 800,429 |
| Efficiency | 0.9932 +- 0.0001 | 0.9931 +- 0.0001 |
| z0 resolution, core sigma | 0.672 cm | 0.671 cm |
| z0 bias, core mean | -0.017 cm | -0.017 cm |
| Beam-gas rejection | 0.9982 +- 0.0001 | 0.9983 +- 0.0001 |
| Run time | 25.6 s | 26.2 s |

`make -C model physics` on commit 3f434ee reproduced every figure of the seed 1 output below, with a run time of 9.4 s.

Seed 2 was run with `build/model/ztrig_runner --events 2000000 --seed 2 --tables rtl/tables`. The seed 1 output:

```
efficiency             0.9932 +- 0.00008  (993344 of 1000138)
beam-gas rejection     0.9982 +- 0.00005  (799406 of 800840)
beam-gas vetoed        0.6799 +- 0.00052
noise-only triggers    0.0000 +- 0.00000
interaction tracks fit 0.9965  (2391059 of 2399420)
z0 resolution core     0.672 cm  (2.5 sigma clipped, mean -0.017 cm)
z0 central 68% width   0.734 cm
z0 beyond 5 sigma      0.0353
```

The efficiency counts interaction events that trigger. Of the interaction events that did not trigger in a 400,000-frame sample of seed 1, about half were vetoed because two of their tracks were fitted outside the window, and about one in eight had no fit at all. The resolution is taken over every fitted track of an interaction event, as a 2.5 sigma clipped rms scaled to a Gaussian sigma. About 3.5 % of the fits lie beyond five sigma. In the same 400,000-frame sample, 95 % of those tail fits (16,004 of 16,859) used a noise segment or a segment of another track in at least one superlayer.

Beam-gas rejection counts beam-gas events without a trigger. Only 68 % of them are vetoed. With `outside_threshold` at 2, a one-track event (a fifth of the beam-gas sample) is never vetoed, and 14 % of beam-gas tracks have no fit because they leave the chamber before their second stereo superlayer. These events are rejected all the same, because nothing falls inside the window.

## Multiple-scattering figure

The first generator used a phi scatter of abs(omega) / 400 phi units rms per segment. With it the one-track unit test failed its 4 cm bound, with fits up to 5.4 cm off at the largest curvatures, because that figure gave about 2 cm of z error per point in superlayer 3. It was also well above the scattering expected inside the chamber, since the scattering in front of the chamber moves all superlayers together and is already in the axial track's phi0. We lowered the figure to abs(omega) / 1600 and the window's curvature allowance from abs(omega) / 96 to abs(omega) / 256 to match.

| Setting | Scatter per segment | Worst one-track z0 error, 500 frames |
|---|---|---|
| First | abs(omega) / 400 | 5.36 cm |
| Committed | abs(omega) / 1600 | 2.62 cm |

The runner was not run with the first figure, so no physics figures exist for it.

## Not covered

The figures have not been compared with the RTL, which only the top-level testbench does frame by frame. Mixed events with interaction and beam-gas tracks in one frame, pile-up of two interactions and correlated scattering across superlayers are not generated. The noise-only trigger rate is zero by construction, because noise enters only as stereo segments and a trigger needs an axial track.
