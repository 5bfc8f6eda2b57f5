# z-vertex trigger image

First-level z-vertex and event-time trigger for a drift chamber at a low-energy
electron-positron collider, on one LFE5U-85F (ECP5-85, speed grade 8, CABGA381).
Every 80 ns frame the image takes four axial tracks and 32 stereo segments from
twelve 500 Mb/s LVDS links, predicts each track's phi in four stereo
superlayers, matches segments in a 128-way crossbar, fits z against arc length
for z0 and the dip angle, histograms z0 and track times, and sends a decision
800 ns after the frame ends at the pins. Control state is triplicated and every
RAM carries SECDED with a scrubber.

## Documents and layout

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design, its clocks, resets and crossings, pins, floorplan and flow |
| `doc/interface.rst` | pins and registers as the host and the board see them |
| `doc/pins.csv` | ball, bank, standard and clock of every port (`tools/pinplan.py`) |
| `doc/io_timing.rst` | timing budgets of the external interfaces |
| `doc/testbench.rst` | primitive models, unit and top-level testbenches, fault injection |
| `doc/design_review.rst` | the review of the plan |
| `runs/` | run records, each naming its commit or netlist, and the known issues in detail (`runs/known-issues-detail.md`) |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, top level `rtl/top/ztrig_top.sv`, tables in `rtl/tables/` (`tools/gen_tables.py`) |
| `constraints/` | the LPF (`tools/pinplan.py`) and the EBR sites (`flow/ram_sites.py`) |
| `model/` | bit-exact C++ reference model, event generator, DPI layer, physics runner |
| `formal/murphi/` | Murphi models of the register protocol, the request FIFO sweep and the scrubber |
| `sim/primitives/` | behavioural models of the ECP5 primitives |
| `tb/` | top-level (`tb/top`), unit (`tb/unit`) and fault injection (`tb/fault`) testbenches |
| `flow/` | synthesis, place and route, checks after routing, reports |
| `tools/` | generators and checks (pins, flow settings, triplication, planted faults) |
| `tests/` | test inputs (`tests/cases/`), planted faults, known misses |

## Running

CI runs the test command through `.ci/run`:

    make -k -j6 test JOBS=2 TOP_JOBS=10

It lints the RTL, runs the model's tests and the table check, the unit and
top-level testbenches and a fault injection sample, synthesizes the image,
checks pins, triplicated flip-flops, distributed RAM, global clock lines and
flow settings, packs for the device and runs the planted faults of
`tests/mutations.csv`. Synthesis, the longest step, starts first, beside the
long simulations, and only the constraint fault waits for it. `JOBS` is the
number of jobs each target runs, sized with `-j6` for the machine's 15 cores,
and the top-level testbench gets `TOP_JOBS=10` for its two long training
scenarios. CI runs took 708 to 1,854 s, the longer ones beside other jobs
(`runs/ci-time.md`). Every check that CI ran before still runs in it.

Outside CI:

| Command | What it does | Why outside CI |
|---|---|---|
| `make full` | synthesis, place and route of seeds 3 (committed) to 6 with the copies in bands of placement windows (`flow/copy_windows.py`), checks, bitstreams and a seed table. `COPY_REGIONS=0`, `1`, `lock` and `FLOORPLAN=1` are in the specification (Flow) | 73 minutes from synthesis on a shared machine (`runs/release-1.1.md`) |
| `make pnr SEED=n` | one seed (`COPY_REGIONS=0` without copy regions) | 40 to 60 minutes a seed |
| `make release` | `make full` and every run below except the debug targets, side by side | about 75 minutes on 15 cores |
| `make wire-demand SEED=n` | wire demand of a seed's placement | a measurement |
| `make model` | the Murphi models | needs `rumur` (Debian package), which CI does not install |
| `make -C model physics` | efficiency, z0 resolution, beam-gas rejection | a measurement |
| `make -C tb/fault run` | every protected flip-flop bit and two words of every RAM | about 8 minutes in five processes, CI runs a sample |
| `make -C tb/fault window` | histogram upsets just before and after a read-modify-write read | a targeted check beside the full run |
| `make coverage` | line coverage of `rtl/`, in `build/coverage/summary.md` | 67 minutes with `JOBS=3` |
| `make netlist-smoke` | `one_track` on the synthesized netlist | 35 minutes (`runs/netlist-smoke.md`) |
| `make top-long` | `relock_time` at the design's training settings, and `latency_sweep` over tap steps and timing link phases | a time-out of four hours, and 188 runs in the sweep (11 minutes with `JOBS=5`) |
| `make -C tb/unit/regbus reset-sweep` | register bus reset sweeps at twelve clock points | CI runs them once |
| `tb/top/run.sh --xcheck` | four-state run under Icarus | about 10 minutes |
| `tools/equiv_units.sh REV UNIT ...` | equivalence of units against a revision | checks a change, not the tree |

The tools come with the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1 with ecppack, Verilator 5.046, Icarus Verilog 13, g++ 12
and Python 3.11. `.ci/run` installs `make`, `g++` and `python3` from Debian and
fails if an FPGA tool is missing, because Debian does not package these
versions. `rumur` is only needed for `make model`.

## Status

Release 1.1 (tag `v1.1`) has the RTL and flow of 3c32975. Its runs outside
CI were made from clean clones of 09d6cb6, which synthesizes to the same
netlist (md5 2b5cb7ac), and the netlist run from 193fe72, which changes only
its script (`runs/release-1.1.md`). The test command passed every target on
3c32975 in 1,100 s on a loaded machine (`runs/ci-time.md`).
Main after the release adds the four-state fix (c02066a), the launch changes
(frame timing from the first load of the count, the launch offset taken whole),
the one-tap centring of every receive pair, the I2C recovery of nine cells, and
the read rules of the receivers: frames read before the first count load never
reach the datapath, reads start at least ten cycles apart and never read a
frame twice, and a new alignment point applies on one edge. The same change
registers the training engines' step ahead of its copies and shortens the
history sweep and histogram sweep paths. Its figures below name their commits:
`make full` and the other runs outside CI were made on clean clones of 1455998,
and `.ci/run` and the long runs on clean clones of 65f8761, which adds only the
three new scenarios and their records to it (`runs/read-rules.md`,
`runs/full-size.md`, Read rules runs). `.ci/run` passed on 65f8761 in 1,602 s
on a loaded machine (`runs/ci-time.md`).

| Requirement | State |
|---|---|
| Function: tracks and segments from twelve links, phi prediction, 128-way crossbar, z fit, z0 histogram and window counts, event time, decisions, readout, register bus | met in simulation: the 37 top-level scenarios agree bit for bit with the model, no listed misses (`tests/known_misses.txt`), 65f8761 |
| Efficiency, z0 resolution, beam-gas rejection from a bit-exact model | 0.9932, 0.672 cm and 0.9982 on assumed detector figures (1455998, `runs/physics.md`) |
| Decision exactly 800 ns after its frame's last word, three frames of skew | 799.038 to 800.998 ns in `latency_sweep` on 65f8761 (188 runs over tap steps 1, 8, 9 and 15 and timing link phases), every block in its slot through gains of frame timing, trim changes, a core reset near the frame number wrap and changes of the alignment point (`timing_regain`, `trim_change`, `wrap_reload`, `alignment_change`, `alignment_drop`, 65f8761), 799.15 ns in `one_track` on the netlist (1455998). A point lowered by `d` cycles leaves `ceil(d / 10)` frames unread, whose slots get no-trigger blocks |
| LVDS on the left and right banks at 2.5 V, RGMII, flash and monitors at 3.3 V, every port with its pin and standard | met (`make check-pins` in CI, `doc/pins.csv`) |
| Reference loss: flagged no-trigger output, relock within 50 ms without the host | met in simulation: `reference_loss` in CI, `relock_time` 21.7 ms at the design's waits (65f8761), PLL lock time assumed, and the main PLL assumed to relock at its earlier phase against `ref_clk`, since a relock at another phase leaves `latency_unverified` set until a host store (known issue 9). A dead or late link needs no host store (`dead_link`, `dead_left_link`, `late_timing_link`, `late_right_link`) |
| A link that loses framing is masked and retrained alone | met in simulation (`one_link_loss`, `three_link_loss`, `dead_link`, `framing_loss`) |
| Triplicated control, three copies through synthesis | met (`tools/check_tmr.py` in CI) |
| Copies in separate regions | met on seed 6 of 1455998, every copy cell in its band after routing; seeds 3 to 5 leave 11, 10 and 6 outside (known issue 3, `runs/full-size.md`) |
| SECDED on every RAM, scrubbed within 10 ms, counts reported | met in simulation, no distributed RAM (`tools/check_lutram.py` in CI), every upset word clean within 10 ms in the full fault run |
| Every single upset in protected state masked, shown by fault injection | met in simulation on 1455998: 9,215 upsets of protected flip-flop bits (8,973) and RAM words (242), none failed (`runs/read-rules.md`, `runs/fault-injection.md`) |
| 125 MHz, setup and hold, committed seed and one of three others, `make full` with the copy regions | **not met** (known issue 1). On 1455998 no seed meets every clock: `core_clk` 112.0, 121.1, 108.8 and 109.8 MHz on seeds 3 to 6, `eth_tx_clk` missed on seeds 3 to 5 and `sclk_left` on seed 6. The best seed's slowest clock is 121.1 MHz (seed 4), against 119.2 MHz in release 1.1; the checks after routing pass on every seed (`runs/full-size.md`, Read rules runs) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on every routed seed of 1455998 and 09d6cb6: the domain resets' set paths and setup and hold of every pin between `core_clk` and `ctrl_clk` (mid edge crossing, 1.0 ns of assumed skew) pass `flow/post_route.py` (`runs/timing-bounds.md`) |
| A timing budget for each external interface, assumed figures marked | written (`doc/io_timing.rst`) |
| 90 % line coverage | 94.9 % (4,493 of 4,736 lines) on 65f8761, but `make coverage` fails: `tb_histogram` does not build under Verilator's line coverage (known issue 11, `runs/coverage.md`) |
| Smoke test on the synthesized netlist | `one_track` passes on the netlist of 1455998, 799.15 ns |
| Four-state run, no unknown control output after reset | met: `make xcheck` passes on a clean clone of 1455998, 20,000 samples, none unknown |
| The bitstream packs | `make synth-check` packs in CI; no seed of 1455998 or 09d6cb6 met every clock, so `make full` wrote no bitstream |
| Murphi models of the register protocol and the scrubber | the eight configurations pass (1455998) |
| Planted faults in CI, one in constraints or flow settings | three drawn faults, each caught (`tests/mutations.csv`) |
| Per-bunch z-histogram counters within a tenth of the histogram and readout units | built and met in simulation: 128 slots of 16 bins of 8 cm in 4 EBRs, six top-level scenarios against the model. The budget is **not met** after three attempts: +754 to +832 LUT4 equivalents and 4 EBR against 600 and 6 (known issue 27) |
| Area by unit against the requirements' table | 58,124 LUT4 equivalents, 130 EBR and 95 multipliers against 52,700, 118 and 96 (netlist 93a8545e of 1455998) |

### Known issues

The detail of each item is in `runs/known-issues-detail.md` under the same
title.

1. **125 MHz through `make full` with the copy regions.** No seed of 1455998 meets every clock with the copy windows (`core_clk` 108.8 to 121.1 MHz, `eth_tx_clk` 113.8 to 130.9 MHz, `sclk_left` 119.1 to 131.3 MHz), nor did any of 09d6cb6 with or without them (`core_clk` 105.8 to 130.1 MHz). With the windows, votes and next-state logic cross between bands in one cycle (the read credit, the readout sender, the register bus engine). On 1455998 `core_clk` is limited by a different path on each seed: `decision_frame_arrived` into the transmitters' hit, the read credit, the track fit's z into `z0`, and the readout sender's state.
   The recurring `core_clk` limits are the per-bunch path of the z0
   engine's control (frame slot and host hold-back into the per-bunch port
   A write, nine LUT levels) and a 5.9 ns route from candidate selection
   to a track fit multiplier. The window method and the cut of triplicated
   state (register bus check state, 938 to 772 bits) were both run at full
   size (`runs/full-size.md`, `runs/copy-windows.md`).
2. **Device fuller than the plan.** 58,124 LUT4 equivalents and 130 EBR
   against 52,700 and 118 (the one-tap centring added about 340); the copies and voters take 9,419 against 5,400,
   and the receivers and the history, readout and register bus group carry
   their SECDED words, rings and sweeps (`runs/area.md`).
3. **Copy cells outside their regions.** The layout of 1455998 leaves 11, 10 and 6 copy cells outside their bands on seeds 3 to 5 (the register bus engine, a receiver pair's tap copies), and seed 6 has every copy in its band, as seed 5 of release 1.1 had, and the hook's later steps were tuned on two seeds (`runs/copy-windows.md`, `runs/full-size.md`).
4. **Latency margin.** 3 cycles of slack, so a trim below -13 bits can
   make every decision miss its launch. The measured 799.038 to 800.998 ns
   fills the window, whose ends are those of the bit grid, and rests on the
   assumed 25 ps tap (`runs/launch-and-centring.md`).
5. **Units below 167 MHz out of context.** The readout unit, the whole
   datapath, the register bus's `eth_tx_clk`, the register file and the
   monitoring histograms, all above 125 MHz alone.
6. **EBR sites by hand.** `constraints/ram_sites.json` binds every EBR so
   that the static placer legalises 130 of them. It must be made again when
   the EBRs change, and its four per-bunch sites were picked by hand.
7. **Register bus.** Repeat protection rests on two host assumptions, some
   single-path upsets are caught only with probability, and the fault
   injection upsets each bit at eight points, which misses one-cycle
   hazards (`runs/regbus-faults.md`).
8. **Static placer and DP16KD.** The static placer stalls on RAM
   legalisation without bound EBR sites, and the heap placer cannot place
   the divider release boxes (`runs/full-size.md`).
9. **Clocking assumptions.** PLL lock time (15 ms), DELAYF tap (25 ps),
   DCSC switching and 1.0 ns of skew between `core_clk` and `ctrl_clk` are
   assumed without the data sheet (`runs/timing-bounds.md`). The main PLL is
   assumed to relock at its earlier phase against `ref_clk`; a relock at
   another phase leaves `latency_unverified` set until a host store.
10. **Fault injection.** Two words a RAM, no register bus traffic, and the
    history sweep's repair is never reached (`runs/fault-injection.md`).
11. **Coverage and the netlist run.** `tb_histogram` does not build under
    line coverage, no testbench reaches the board registers, and the netlist
    run covers `one_track` only, with zero delays.
12. **Physics figures.** They rest on assumed detector figures and event mix.
13. **Testbench weak points.** Right-link phases are checked to a core cycle
    and a bit, `relock_time`, `dead_link` and `dead_left_link` run with
    `+pll_keep_phase`, and a reference-lost block during a core reset is
    accepted, which the specification's reset rules do not allow.
14. **Divider release path.** The right release failed its 8 ns bound once
    (8.43 ns) and passes through two flops of its own.
15. **Repeated code.** `duplicates --change --base e4a417f` lists 87 pairs,
    most of them declarations of the same shape; `flow/copy_windows.py`
    repeats its tile emptying and parts of `flow/copy_split.py`. Since
    695df9a it lists 16 pairs: the settings of the new scenarios, which
    share the shape of the others, and the port lists of the engine's
    out-of-context wrapper. Since 4284592 it lists 4 pairs: the read watch's
    declarations in the top-level testbench and three declaration lists of
    the same shape as others in the link units.
16. **Region crossings.** Frame phase, frame number and `timing_lead` cross
    planned region edges with logic at their arrival.
17. **Readout banks.** Port B's output during a repair write is assumed
    unchanged (`runs/ooc-readout.md`).
18. **Slot step formed a cycle ahead.** The bunch slot's compare and
    measured length are exact only while frame starts are at least two
    cycles apart, which a simulation assertion checks, not a proof.
19. **Region edges not registered.** 95 of 107 buses crossing a region edge
    on netlist 8 are not registered at both ends.
20. **Floorplan regions of an old netlist.** No later netlist was given
    regions, because none with them was placed.
21. **Training margin and time.** Centring and its one-tap probes lengthen a
    left round to 6.90 ms and a relock to about 23.0 ms (21.7 ms measured by
    `relock_time`), and the bring-up store deadline to 175,000 frames
    (`runs/ooc-link-training.md`).
22. **Receiver timing.** `link_rx_all` reaches 157.2 to 164.6 MHz against
    167 MHz out of context on earlier commits, and `core_clk` 140.1 MHz on
    1455998 (seed 1, a 4.38 ns route of a link enable). On the layout of
    1455998 the engines' step copies limit no clock. `sclk_left` is missed
    on seed 6 only (119.1 MHz, the left engine's `step_now` into `lowest`,
    a path older than the centring).
23. **Stored-phase flag not readable.** A link that is not stored reads
    `STORED_PHASE` 0, as does a link stored at phase 0.
24. **Unit area figures.** Cells are named after the nets they drive, so
    unit rows move by up to about 90 LUT4 equivalents between runs.
25. **Specification length.** `doc/specification.rst` is 5,065 lines.
26. **Datapath testbench under Icarus.** `make -C tb/unit/datapath
    test-icarus` fails on the table file names. It is not in CI.
27. **Per-bunch budget.** +754 to +832 LUT4 equivalents and 4 EBR against
    600 and 6 after three attempts (one host decoder for all histograms,
    the histogram ECC streams fixed to one unit, earlier small cuts). The
    cost is the per-bunch check, increment and encoders, the ring read, the
    slot unit and the four ECC streams (`runs/per-bunch-budget.md`).
28. **Fault list and per-bunch RAMs.** `tb/fault/bunch_targets.py` rewrites
    four write probes after `tools/fault_list.py`, and the fault run never
    reaches the store deadline or a host read.
29. **Per-bunch tests.** A read during accumulation is judged within about
    180 frames, no count reaches 4,096, and the EBR port B reset that the
    shared host decoder relies on is checked in RTL simulation only.
30. **Four-state run.** On 09d6cb6 the ECC alarm LED is unknown after
    reset. `core_clear_done_held`, added with the mid edge crossing, has no
    reset and loads only on mid edges, which stop while `ctrl_rst` holds the
    ctrl toggle, so an unknown clear request reaches the histograms
    (`runs/long-runs.md`). Fixed after the release (c02066a), and `make
    xcheck` passes on 619e1fa; other mid edge hold registers are still
    unknown until the first mid edge.
31. **Launch tests.** The testbench's eye is sharp and 80 taps wide, so
    the coarse centring's latency fault did not show at `TAP_STEP` 15;
    `coarse_tap_step` shows it only after a retrain at step 9 with PLL
    seed 11. `timing_regain` meets the stale block in 2 of its 4
    rounds, and `trim_change` judges windows of about 57 frames around each
    change (`runs/launch-and-centring.md`).
32. **Read credit path.** The receivers' read credit, a triplicated 4-bit
    register, limits `core_clk` on seed 4 of 1455998 (8.26 ns, 121.1 MHz):
    its vote, sum, compare and choice lie in one loop across the copy bands.
    Forming the sum and the compare a cycle ahead was not built
    (`runs/read-rules.md`).
33. **Readout sender path.** The sender's state copies limit `core_clk` on
    seed 6 of 1455998 (9.10 ns). A version with its conditions formed a
    cycle ahead was timed alone (223 MHz against 188 MHz) but not merged,
    because after a reload of the core frame phase with an event in flight
    it builds a step on the terms of the frame before (`runs/ooc-readout.md`).
34. **Read rule tests.** `wrap_reload`'s check that nothing is read
    between a core release and the first count load was never seen to fail,
    the load is found as a step of the count, `HISTOGRAM_FRAMES` is only
    range-checked, and no scenario has accepts around a count load
    (`runs/top-level.md`).
