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
scenarios. The CI run of 690f16a took 708 s (`runs/ci-time.md`). Every check
that CI ran before still runs in it.

Outside CI:

| Command | What it does | Why outside CI |
|---|---|---|
| `make full` | synthesis, place and route of seeds 3 (committed) to 6 with the copies in bands of placement windows (`flow/copy_windows.py`), checks, bitstreams and a seed table. `COPY_REGIONS=0`, `1`, `lock` and `FLOORPLAN=1` are in the specification (Flow) | 31 minutes without copy regions, about 35 minutes a seed with windows (`runs/full-size.md`, `runs/copy-windows.md`) |
| `make pnr SEED=n` | one seed (`COPY_REGIONS=0` without copy regions) | 15 to 25 minutes a seed on netlist 22 |
| `make wire-demand SEED=n` | wire demand of a seed's placement | a measurement |
| `make model` | the Murphi models | needs `rumur`, which CI does not install |
| `make -C model physics` | efficiency, z0 resolution, beam-gas rejection | a measurement |
| `make -C tb/fault run` | every protected flip-flop bit and two words of every RAM | about 8 minutes in five processes, CI runs a sample |
| `make -C tb/fault window` | histogram upsets just before and after a read-modify-write read | a targeted check beside the full run |
| `make coverage` | line coverage of `rtl/`, in `build/coverage/summary.md` | 67 minutes with `JOBS=3` |
| `make netlist-smoke` | `one_track` on the synthesized netlist | 35 minutes (`runs/netlist-smoke.md`) |
| `make top-long` | `relock_time` at the design's training settings | a time-out of four hours |
| `make -C tb/unit/regbus reset-sweep` | register bus reset sweeps at twelve clock points | CI runs them once |
| `tb/top/run.sh --xcheck` | four-state run under Icarus | about 10 minutes |
| `tools/equiv_units.sh REV UNIT ...` | equivalence of units against a revision | checks a change, not the tree |

The tools come with the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1 with ecppack, Verilator 5.046, Icarus Verilog 13, g++ 12
and Python 3.11. `.ci/run` installs `make`, `g++` and `python3` from Debian and
fails if an FPGA tool is missing, because Debian does not package these
versions. `rumur` is only needed for `make model`.

## Status

Each row names its run record, and each record its commit or netlist. The
test command passed every target on 37516f2 (`runs/ci-time.md`). Netlist
22 figures come from runs 27a to 27t and the release runs
(`runs/full-size.md`). No full-size run has been made of the tree with the
per-bunch histogram, the phase store and the margin changes together.

| Requirement | State |
|---|---|
| Function: four axial tracks and 32 stereo segments from twelve links, phi prediction, 128-way crossbar, z fit, z0 histogram and window counts, event time, decisions, readout, register bus | met in simulation: the 31 CI scenarios of the top-level testbench agree bit for bit with the model on 37516f2, no listed misses (`tests/known_misses.txt`, `runs/ci-time.md`) |
| Efficiency, z0 resolution, beam-gas rejection from a bit-exact model | 0.9932, 0.672 cm and 0.9982 on assumed detector figures (`runs/physics.md`, issue 12) |
| Decision exactly 800 ns after its frame's last word, three frames of skew | 799.04 to 800.88 ns of the 799 to 801 ns window (3ba197f, `runs/top-level.md`), 799.15 ns at the worst lead in `one_track` on the RTL and the netlist (`runs/netlist-smoke.md`, issue 4) |
| LVDS on the left and right banks at 2.5 V, RGMII, flash and monitors on top and bottom at 3.3 V, every port with its pin and standard | met (`make check-pins` in CI, `doc/pins.csv`) |
| Reference loss gives a flagged no-trigger output, relock within 50 ms without the host | met in simulation: `reference_loss` in CI, `relock_time` 21.3 ms at the design's waits (f704ed3, `runs/long-runs.md`), PLL lock time assumed (issue 9). The arrival phases are stored without the host when a link is dead or late: `dead_link`, `dead_left_link`, `late_timing_link` and `late_right_link` clear `latency_unverified` with no host store, within 22.0 ms of testbench time, the 50 ms limit less the testbench's shortened waits (`runs/top-level.md`, Phase stores without the host). A relock at a new PLL phase that moves the left grid still needs a host store (issue 13) |
| A link that loses framing is masked and retrained alone | met in simulation (`one_link_loss`, `three_link_loss`, `dead_link`, `framing_loss`, training scenarios) |
| Triplicated control, three copies through synthesis | met (`tools/check_tmr.py` in CI) |
| Copies in separate regions | not met on a routed design: the copy windows (`flow/copy_windows.py`, now the default of `make full`) routed every seed of netlist 22, but 160 to 673 of 17,625 copy cells stay outside their bands (runs 28a to 28l, `runs/copy-windows.md`, issue 3) |
| SECDED on every RAM, each scrubbed within 10 ms, counts reported | met in simulation, no distributed RAM (`tools/check_lutram.py` in CI), sweep periods derived in the specification (Scrubber), every upset word clean within 10 ms and counted in the full fault run (`runs/fault-injection.md`) |
| Every single upset in protected state masked, shown by fault injection | on d03ecf6 (per-bunch histogram and phase store): all 9,411 protected flip-flop bits and two words of each of the 121 RAMs upset, 9,653 passed, none failed, each per-bunch upset reported with its RAM (84 to 87) and address (`runs/fault-injection.md`, issue 10). Not repeated on the margin changes of netlist 24 |
| 125 MHz on the full device, setup and hold, committed seed and one of three others, through `make full` with the copy regions | not met with copy regions: the best window run, 28i (seed 3, netlist 22), reached `core_clk` 124.95 MHz and `sclk_right` 123.5 MHz (`runs/copy-windows.md`, issue 1). Without them, seeds 3 and 6 meet every clock on netlist 22 (runs 27c, 27t) and on netlist 24 (`core_clk` 126.9 and 131.3 MHz, `runs/timing-margin.md`), where `sclk_left` rose to 135.0 to 141.4 MHz on all four seeds; seeds 4 and 5 miss `core_clk` by 0.14 and 0.27 ns. The routed `core_clk`/`ctrl_clk` hold bound now fails every routed seed (issue 18) |
| Every clock crossing listed, synchronized and bounded in the routed delays | not met: the domain resets' asynchronous set is now bounded (`flow/reset_paths.py`, worst 3.53 ns against 16 ns and 2.91 ns against 8 ns), but setup and hold of the 732 pins between `core_clk` and `ctrl_clk`, now timed from the routed delays with 1.0 ns of assumed skew, fail hold on seeds 3 to 6 of netlist 22 by 0.39 to 0.61 ns (`runs/timing-bounds.md`, issue 18). The other crossings pass as before (runs 27a to 27t) |
| A timing budget for each external interface, assumed figures marked | written (`doc/io_timing.rst`) |
| 90 % line coverage | 95.6 % (4,267 of 4,464 lines, `runs/coverage.md`) |
| Smoke test on the synthesized netlist | `one_track` passes on a netlist synthesized with the testbench's lock waits (`runs/netlist-smoke.md`) |
| Four-state run, no unknown control output after reset | passes, reset and idle only (`runs/long-runs.md`) |
| The bitstream packs | `make synth-check` packs in CI, runs 27c and 27t wrote bitstreams |
| Murphi models of the register protocol and the scrubber | pass, `make model` in about four minutes (`runs/murphi.md`) |
| Planted faults in CI, one in constraints or flow settings | three drawn faults, each caught by a check that passes on the design (`tests/mutations.csv`) |
| Per-bunch z-histogram counters, the later change | built and met in simulation: 128 bunch slots of 16 bins of 8 cm in 4 EBRs (RAMs 84 to 87), slot rules and ring in the specification (Per-bunch z histogram), six top-level scenarios and a saturation unit test against the model (`runs/top-level.md`, `runs/unit-tests.md`). The budget is not met: +754 to +832 LUT4 equivalents, measured against the same tree without the per-bunch parts, and 4 EBR against 600 and 6 (`runs/per-bunch-budget.md`, issue 27) |
| Release 1.0 from a clean checkout | tagged `v1.0` without 125 MHz through the copy regions. From clean checkouts, `make full` on eb482a1 took 95 minutes and failed (one seed routed, at 69.5 MHz), and `make full COPY_REGIONS=0` on 31651f0 passed in 31 minutes with bitstreams of seeds 3 and 6 (`runs/full-size.md`, Release runs). The outside-CI targets (model, physics, full fault injection, coverage, netlist smoke, four-state run, reset sweep) ran on the RTL and testbenches of 3f434ee in the working checkout, not in clean clones |

Out of context at 167 MHz, the crossbar, segment phi, candidate selection,
track fit, phi prediction, decision path, peripherals and training engine
alone meet timing. The link receivers as a whole, the readout unit, the whole
datapath (132.9 to 162.0 MHz over three seeds after the tables share EBRs,
`runs/ooc-datapath.md`), the register bus's `eth_tx_clk` and, since the
per-bunch change, the monitoring histograms (165.8 MHz) and the register file
(153.3 MHz, `runs/per-bunch-budget.md`) miss it (issues 5, 22). The clocking
trial routed and packed on the real balls with every clock met on four seeds (`runs/clocking-trial.md`).

### Known issues

The detail of each item is in `runs/known-issues-detail.md` under the same
title.

1. **125 MHz through `make full` with the copy regions.** The copy windows
   routed every seed of netlist 22, and the best, run 28i, missed by
   0.003 ns on `core_clk` and by 1.5 MHz on `sclk_right`: some paths cross a
   window two or three times in a cycle (`runs/copy-windows.md`). Without
   copy regions seeds 3 and 6 meet every clock, and seeds 4 and 5 miss
   `core_clk` on the core frame counter's vote, 30 columns from the read
   start (`runs/timing-margin.md`).
2. **Device fuller than the plan.** Netlist 19 takes 56,776 LUT4 and 126
   DP16KD, 71.7 % of the logic cells, against an estimate of 52,700 LUTs and
   118 RAMs. The excess is in the receivers and in the history, readout and
   register bus group, mostly protection (`runs/full-size.md`, Netlist 12).
3. **Copy cells outside their regions.** The copy windows leave 160 to 673
   copy cells outside their bands: receiver pairs with no tile of their
   control set in the band, supervision chain cells outside their window,
   and a shared carry chain that feeds flip-flops of all three copies
   (`runs/copy-windows.md`). Locked and cut boxes never finished routing,
   and the floorplan regions never legalised (`runs/full-size.md`).
4. **Latency margin.** 3 cycles of slack and one cycle above the alignment
   point's bound. The measured 799.04 to 800.88 ns nearly fills the window,
   and the worst `sclk_right` phase is only reached by chance
   (`runs/top-level.md`).
5. **Units below 167 MHz out of context.** The readout unit (151.5 MHz on
   seed 2), the whole datapath (132.9 MHz on seed 3), the register bus's
   `eth_tx_clk` (161.9 MHz) and the register file (153.3 MHz, without its
   copy bands), limited mostly by routing. All exceed 125 MHz
   alone (`runs/ooc-readout.md`, `runs/ooc-datapath.md`, `runs/ooc-regbus.md`,
   `runs/per-bunch-budget.md`).
6. **Cost of the ring and deskew protection.** Rings and the readout queue in
   flip-flops and the unused-row check raised the image to 61,042 LUT4
   equivalents and 57,285 flip-flops (286834c), not yet placed. The 167 MHz
   link figures of `runs/ooc-link.md` predate it.
7. **Register bus.** Out of context `eth_tx_clk` reaches 162.7 MHz at best,
   limited by routing. Repeat protection rests on two host assumptions, and
   several single-path upsets are caught only with probability or not at
   all (`runs/ooc-regbus.md`, `runs/regbus-faults.md`).
8. **Static placer and DP16KD.** The static placer can stall on RAM
   legalisation at 60.6 % EBR fill, below its fixed target of 70 %, and the
   heap placer cannot place the divider release boxes (`runs/full-size.md`,
   Netlist 19).
9. **Clocking assumptions.** PLL lock time (15 ms), DELAYF tap (25 ps),
   DCSC switching and the 1.0 ns skew between `core_clk` and `ctrl_clk`
   (0.3 ns PLL outputs, 0.7 ns switches and clock lines) are assumed,
   because the data sheet was not available. nextpnr reports no clock tree
   delays beyond the route from the PLL (`runs/timing-bounds.md`).
10. **Fault injection.** All 9,363 upsets passed, but on the RTL only, with
    two words a RAM and no register bus traffic, and the history sweep's
    repair was never reached (`runs/fault-injection.md`).
11. **Coverage and the netlist run.** 95.6 % line coverage, no testbench
    reaches the board registers, and the netlist run covers `one_track` only,
    with zero delays and two-state values (`runs/coverage.md`,
    `runs/netlist-smoke.md`).
12. **Physics figures.** They rest on assumed detector figures and event mix
    (`runs/physics.md`).
13. **Testbench weak points.** Right-link phases are checked to a core cycle
    and a bit, missed bring-up deadlines are only reported, and `relock_time`
    runs with `+pll_keep_phase`, without which no decision was unflagged in
    5,896 frames (5742da4, `runs/top-level.md`).
14. **Divider release path.** The right release failed its 8 ns bound once
    (8.43 ns, run 19a) and passes at 0.83 to 2.71 ns (runs 20a, 20b, 21c)
    through two flops of its own (`runs/full-size.md`,
    `runs/clock-crossings.md`).
15. **Repeated code.** `duplicates --change --base 83b7402` lists 169 pairs
    (`runs/tmr-fold.md`), and against e4a417f 60, among them
    `flow/copy_windows.py` repeating `flow/copy_split.py`.
16. **Region crossings.** Frame phase, frame number and `timing_lead` still
    cross planned region edges with logic at their arrival, and each further
    register costs one of the 3 cycles of slack.
17. **Readout banks.** Port B's output during a repair write is assumed
    unchanged, and the history, readout and register bus group is far above
    its 4,000 LUT estimate (`runs/ooc-readout.md`).
18. **Hold between `core_clk` and `ctrl_clk`.** The hand-off registers on
    both sides launch on the shared edge, so the same edge can capture them
    and the design tolerates about 0.4 ns of skew against the assumed 1.0 ns.
    `flow/crossings.py` fails every routed seed of netlist 22 on hold, so
    `make full` fails. The fix, launching and capturing on the core edge
    between two ctrl edges for 8 ns of margin both ways, is being built and
    has not landed (`runs/timing-bounds.md`).
19. **Region edges not registered.** 95 of 107 buses crossing a region edge
    on netlist 8 are not registered at both ends (`flow/region_nets.py`).
20. **Floorplan regions of an old netlist.** The band widths come from the
    netlist of 044319a (`runs/design-history.md`), and no later netlist was
    given regions, because none with them was placed.
21. **Training margin and time.** Centring lengthens a left round to 78,516
    frames (6.28 ms) and a relock to about 22.4 ms. A low error rate can pass
    a centring point, and best masks with more than about 63 combinations can
    run a link out of its lock check (`runs/ooc-link-training.md`).
22. **Receiver timing.** `link_rx_all` reaches 157.2 to 164.6 MHz on its
    three clocks against 167 MHz on one seed (5256f6a), limited by a deskew
    syndrome and a lock flag path (`runs/ooc-link-training.md`).
23. **Stored-phase flag not readable.** A link that is not stored reads
    `STORED_PHASE` 0, as does a link stored at phase 0, and scenarios with a
    dead link wait out the testbench's 4.8 ms store deadline
    (`runs/top-level.md`, Phase stores without the host).
24. **First settle of a pair's sweep.** The first tap of a sweep skipped its
    settle wait. Fixed in f559cf9 and netlists 14 on
    (`runs/ooc-link-training.md`).
25. **Specification length.** `doc/specification.rst` is 4,390 lines. Its
    test narrative is in `doc/testbench.rst`, apart from a few remarks, most
    in the clock, training time, candidate selection and histogram sections.
26. **Datapath testbench under Icarus.** `make -C tb/unit/datapath
    test-icarus` fails, because Icarus 13 cannot elaborate the table file
    names built with `$sformatf` (`runs/unit-tests.md`). It is not in CI.
27. **Per-bunch budget.** The change costs +754 to +832 LUT4 equivalents and
    4 EBR against 600 and 6, measured against the same tree without it. One
    host decoder for all histograms and the histogram ECC streams fixed to
    unit 4 gained 449 in the image. The cost is the per-bunch check,
    increment and encoders, the ring read, the slot unit and the four ECC
    streams (`runs/per-bunch-budget.md`). The banded out-of-context run of
    the register file stalls in the placer's refinement.
28. **Fault list and per-bunch RAMs.** `tools/fault_list.py` places the write
    probe of the per-bunch RAMs where there is no port, and
    `tb/fault/bunch_targets.py` rewrites the four probes after it. The fault
    run never reaches the store deadline, and no host read or clear runs
    during it (`runs/fault-injection.md`).
29. **Per-bunch tests.** A read during accumulation is judged within a window
    of about 180 frames, no count reaches 4,096, and a clear restarted by a
    core reset is not checked (`runs/top-level.md`).
