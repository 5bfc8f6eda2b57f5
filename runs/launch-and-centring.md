# Launch, centring and I2C recovery: tests, layout and sign-off runs

Four faults seen at the ports of `ztrig_top` were mended in one change, each with a test that
failed before and passes after:

| Fault | Cause | Mend | Test |
|---|---|---|---|
| The first decision after the core gains frame timing left with a stale frame number, off the grid | `link_tx` set `frame_timing` from the synchronized lock flag, which comes before the first good timing block has loaded the count, and kept words and targets of the free-running count | `frame_timing` is set by `count_loaded`; waiting words are dropped then, a target taken before is not launched, and decisions of frames read before the load are dropped by frame number (b57655c, 286932d) | `timing_regain` |
| A change of `OUTPUT_TRIM` could send a decision in its neighbour's slot | the launch frames, phase and shift settled one register after another, and the target and the launch used half-updated values | a copy of all three is loaded together once the inputs held four cycles; the launch follows its own target capture (b57655c) | `trim_change` |
| At coarse tap steps the decision could leave 1.05 ns early | the pin position takes a bit off at tap 80, and the centring found the middle of the eye only to half its 8 to 15 tap step | the centring probes both ends of its run to one tap and settles on the middle within half a tap (2bc3b1e) | `coarse_tap_step`, `latency_sweep`, `link_train_tb` |
| The I2C recovery after `ctrl_rst` clocked eight cells with SDA released, not nine | the recovery started in step 0 with SCL released, and step 0 does not pull SCL low itself | the recovery starts in the SCL high half of a cell before bit 0 (44 quarters, 111 us) (b57655c) | `tb_i2c` |

## Tests before and after

Run on the RTL of 695df9a (before) and of 679a4b4 (after) with the testbench of fdedcb3:

| Test | Before | After |
|---|---|---|
| `tb_i2c` | `FAIL bus clear gave 8 SCL pulses with SDA released before the stop, expected 9` | 4 of 4 periph tests pass |
| `timing_regain` | 14 mismatches, for example `decision block at 350677130 frame field 18 body 0000003ffe800, frame 4371 (field 27) due at trim 0, 31130 ps from its slot` | `PASS checked=5088 ... mismatches=0 latency_ps=799130` |
| `trim_change` | 3 mismatches, `no valid decision block from 461772484 to 461786484` | `PASS checked=4954 ... mismatches=0 slots=2339 cut=22` |
| `coarse_tap_step` | 1,384 mismatches, `frame 3496 latency 798946 ps, expected 800000 ps` (tap 81) | `PASS ... latency_ps=800946 timing_tap=77` |
| `latency_sweep` (188 runs) | `latency_ps=798958..800998`, failing at tap step 9 | `PASS latency_ps=799038..800998` |

The `TAP_STEP` 15 case with the timing link 567 ps after the bit grid passed on the old RTL in
the testbench (799.073 ns, tap 82, and over 34 PLL seeds), because its eye is sharp and 80 taps
wide; with the timing link's eye narrowed to 64 taps in a scratch copy of the testbench it failed
at phases of 650 to 710 ps (798.93 to 798.99 ns) and passed after the mend
(`runs/ooc-link-training.md`). The CI scenario therefore fails on the old RTL at step 9 (known
issue 31).

`link_tx_tb` seed 15 failed on the first form of the stale-decision check (8-bit groups), which
dropped eight good decisions after a core reset, and passes on 286932d with the other seeds.
The periph mutants are each still caught.

## Layout

`make full` from a clean clone of 679a4b4 (netlist 89518b49, 58,203 LUT4 equivalents against
57,735 in release 1.1): no seed meets every clock, every check after routing passes on every
seed, and 26, 16, 20 and 2 copy cells lie outside their bands on seeds 3 to 6. The table, the
limiting paths and the placement are in `runs/full-size.md`, Launch and centring runs. `link_tx`
alone is in `runs/ooc-link.md` and the training engine alone in `runs/ooc-link-training.md`.

## Runs outside CI

Each from a clean clone with an empty `HOME` and a new `build/`, the machine shared with the
layout and the other runs (load 5 to 17 on 15 cores).

| Target | Commit | Result |
|---|---|---|
| `make full` | 679a4b4 | **fails the target**: no seed meets every clock, checks after routing pass, no bitstream, 78 minutes |
| `make model` | 619e1fa | the Murphi configurations pass, the largest 7,257,088 states (`request_fifo_4`, 29 s) and 5,312,234 states (`regproto_channel3`, 139 s) |
| `make physics` | 619e1fa | efficiency 0.9932, beam-gas rejection 0.9982, z0 resolution 0.672 cm, as before |
| `make faults-full` | 619e1fa | 9,203 passed, 0 failed |
| `make netlist-smoke` | 619e1fa | `one_track` passes on the synthesized netlist, 19,492 checks, 0 mismatches, 799.15 ns; synthesis 627 s |
| `make xcheck` | 619e1fa | `PASS xcheck: samples=20000 unknown=0` |
| `make regbus-reset-sweep` | 619e1fa | all twelve points pass, 16 checks each |
| `make top-long` | fdedcb3 | `relock_time` passes, 21.714 ms at the design's waits against 50 ms (21.343 ms in release 1.1, the probes add about 0.4 ms); `latency_sweep` passes, 188 runs, 799.038 to 800.998 ns |
| `make coverage` | fdedcb3 | **fails**: 94.9 % of lines (4,508 of 4,752), top level 1,916 s, but `tb_histogram` does not build under line coverage, as in release 1.1 (`runs/coverage.md`) |

619e1fa and 679a4b4 have the same RTL, and fdedcb3 adds only the new scenarios and their
documents. `.ci/run` passed on a clean clone of fdedcb3 with an empty `HOME` in 1,854 s beside the coverage
and long runs (`runs/ci-time.md`).

## Not run

No run placed the image without the copy regions, and no seed was added. The I2C recovery was
checked against the slave model of `tb/unit/periph` only. The stale-decision rule rests on the
datapath keeping frame order, which no assertion checks (known issue 32).
