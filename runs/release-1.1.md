# Release 1.1 runs from clean checkouts

Every run outside CI was made from a clean clone of the release commit 09d6cb6, with an empty
`HOME` and a new `build/`, by `make release RELEASE_PARALLEL=9 JOBS=3`, which runs `make full` and
the other targets side by side. Beside it ran `make full COPY_REGIONS=0 BUILD_CLK=build/clk0` in
the same clone, at `nice -n 5`, and a four-state debug run and the CI test command of other trees,
so the machine held 8 nextpnr jobs and up to about 15 other processes (load 9 to 15 on 15 cores).
The netlist run failed at its start on 09d6cb6 (below), and was made again from a clean clone of
193fe72, which differs from 09d6cb6 only in `tb/netlist/run.sh` and run records.

| Target | Commit | Result | Record |
|---|---|---|---|
| `make model` | 09d6cb6 | the eight Murphi configurations pass, the largest 7,257,088 states (`request_fifo_4`, 25 s) and 5,312,234 states (`regproto_channel3`, 118 s) | `runs/murphi.md` |
| `make physics` | 09d6cb6 | efficiency 0.9932, beam-gas rejection 0.9982, z0 resolution 0.672 cm on 2,000,000 events, as before | `runs/physics.md` |
| `make faults-full` | 09d6cb6 | 9,197 passed, 0 failed: 8,955 protected flip-flop bits masked and healed, 242 RAM upsets in 134 RAMs, 477 s in five processes | `runs/fault-injection.md` |
| `make top-long` | 09d6cb6 | `relock_time` passes, 21.343 ms at the design's waits against 50 ms | `runs/long-runs.md` |
| `make regbus-reset-sweep` | 09d6cb6 | all twelve points pass, 16 checks each | |
| `make xcheck` | 09d6cb6 | **fails**: `led[2]` (the ECC alarm) is unknown in all 20,000 samples after 1,400 us | `runs/long-runs.md` |
| `make netlist-smoke` | 09d6cb6 | **failed to start**: `cannot read the value of STORE_DEADLINE in the ztrig_top instance`, because the testbench writes it as `60_000` | `runs/netlist-smoke.md` |
| `make netlist-smoke` | 193fe72 | `one_track` passes on the synthesized netlist, 16,894 checks, 0 mismatches, latency 799.15 ns; synthesis 485 s, testbench 2,133 s | `runs/netlist-smoke.md` |
| `make full` | 09d6cb6 | **fails the target**: no seed meets every clock; checks after routing pass on all four seeds; every copy cell in its band on seed 5, 2, 16 and 2 outside on seeds 3, 4 and 6; no bitstream. 73 minutes from synthesis to the table | `runs/full-size.md` |
| `make full COPY_REGIONS=0` | 09d6cb6 | no seed meets every clock either, checks after routing pass on all four | `runs/full-size.md` |
| `make coverage` | 09d6cb6 | **fails**: 94.8 % of lines (4,433 of 4,677), but the unit testbenches did not all build under coverage (`tb_histogram` under Verilator's line coverage, and the register bus four-state testbench of 09d6cb6 under Icarus) | `runs/coverage.md` |

## make full

Netlist md5 2b5cb7ac, 57,735 LUT4 equivalents, 55,763 flip-flops, 130 EBR, 95 multipliers
(`runs/area.md`). Seed table from `build/clk/full/seeds.md` (MHz):

| | seed 3 | seed 4 | seed 5 | seed 6 |
|---|---|---|---|---|
| core_clk (125) | 111.3 | 110.8 | 105.8 | 124.3 |
| ctrl_clk (62.5) | 68.4 | 72.7 | 66.7 | 67.8 |
| eth_rx_clk (125) | 143.6 | 161.5 | 163.0 | 150.3 |
| eth_tx_clk (125) | 120.8 | 119.6 | 128.7 | 119.4 |
| sclk_left (125) | 126.3 | 121.4 | 125.1 | 124.4 |
| sclk_right (125) | 108.1 | 110.2 | 104.1 | 119.2 |
| sclk_tx (125) | 138.2 | 145.5 | 148.4 | 150.6 |
| checks after routing | pass | pass | pass | pass |
| copy cells moved before routing (largest move, tiles) | 12,249 (30) | 12,210 (23) | 12,161 (25) | 12,195 (31) |
| copy cells outside their band after routing | 2 | 16 | 0 | 2 |
| routing (router1) | 2,544 s | 2,300 s | 2,413 s | 2,671 s |

```
check_tmr_sites: 5855, 5855 and 5855 cells of copies 0, 1 and 2 checked against the window bands of build/clk/full/seed5/copy_boxes.json (106 windows)
check_tmr_sites: 10241 logic tiles checked for one clock and set/reset, one enable per slice, DI pairs and carry chains, 0 errors
check_tmr_sites: PASS
```

Seed 5 is the first routed design with every copy of every triplicated register in its own
band. The cells left outside on the other seeds are two LUTs of the register bus header check
(seed 3), a carry chain of the clock supervision (seed 4) and two more on seed 6.

The limiting paths, read from each seed's report:

| Seed | Clock | Path |
|---|---|---|
| 5 | core_clk | the history sweep's state: a copy, its vote and the next state back into the copies, 9.45 ns with two hops of 1.2 ns between bands |
| 3 | core_clk | the core frame counter's copies to the store deadline copies, a 2.1 ns hop from column 9 to 27 |
| 4 | core_clk | candidate selection to a track fit multiplier, one route of 5.99 ns from X103/Y18 to X9/Y58 |
| 5 | sclk_right | the right training engine's step copies through `check_done` and back, hops of 1.1 to 1.3 ns |
| 3, 4, 6 | eth_tx_clk | the register bus engine's state across its window's bands (`runs/copy-windows.md`) |

## make full COPY_REGIONS=0

| | seed 3 | seed 4 | seed 5 | seed 6 |
|---|---|---|---|---|
| core_clk (125) | 130.1 | 112.2 | 111.3 | 121.3 |
| ctrl_clk (62.5) | 67.0 | 82.2 | 64.3 | 66.5 |
| eth_rx_clk (125) | 146.5 | 165.6 | 164.6 | 151.0 |
| eth_tx_clk (125) | 138.0 | 148.8 | 136.3 | 142.1 |
| sclk_left (125) | 133.9 | 144.6 | 110.4 | 129.1 |
| sclk_right (125) | 123.7 | 136.4 | 129.3 | 146.0 |
| sclk_tx (125) | 157.8 | 145.8 | 151.7 | 152.2 |
| checks after routing | pass | pass | pass | pass |

Without copy regions `core_clk` is lost on seed 4 to the same 5.9 ns route from candidate
selection to the track fit, and on seeds 5 and 6 to the per-bunch path of the z0 engine's
control (the frame's slot or `frame_taken` through the start, host hold-back and sweep terms into
`port_write_bunch`). Seed 3 misses `sclk_right` by 0.08 ns in the right training engine
(`step_now` into the enable of `lowest`), and seed 5 `sclk_left` in a deskew writer's repair
request, 2.4 and 2.2 ns hops between X26 and X48.

## What failed

- The target: no seed meets every clock, with or without the copy regions, so there is no
  bitstream of 09d6cb6. The causes above are in the known issues of the README.
- The four-state run: the ECC alarm output is unknown after reset. A probe showed the `uncorrectable`
  flag and the address of the z0 and track-time histogram ECC streams (RAMs 80 to 83) unknown at
  1,400 us and known at 250 us.
- The netlist run did not start on 09d6cb6, a script fault fixed in 193fe72.
- `secded_correct` of 09d6cb6 set single bits of a struct member in a loop, which Icarus cannot
  elaborate, so the register bus four-state run (`make unit-regbus`, part of CI) fails on
  09d6cb6. It was rewritten in 3c32975 without changing its function, and the synthesis of 3c32975
  in its CI run gave the same netlist, md5 2b5cb7ac, so the full-size figures hold for it too.
- The machine was shared, so the wall times are rough.
