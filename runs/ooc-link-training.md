# Out-of-context runs of link_rx_all with shared training

`link_rx_all` was synthesized alone and placed and routed out of context at 167 MHz with the team
flow, `flow/ooc.sh` (`flow/synth.tcl`, then `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --freq 167 --placer static --seed 1`), before and after the per-link training
was replaced by one training engine per side. An I/O cell cannot be placed without its pad, so
`link_rx_io` is replaced by a fabric stand-in of the same ports
(`tests/cases/link_training_ooc/link_rx_io_standin.sv`). The file list is
`tests/cases/link_training_ooc/link_rx_all.f`. The "before" run used a copy of `rtl/` from
`main` at 83b7402 and the same list with the compact receiver's four files in place of the four
new ones:

    bash flow/ooc.sh link_rx_all tests/cases/link_training_ooc/link_rx_all.f build/ooc-after4

The cell counts are from the synthesized netlist, summed by instance name with
`tools/hierarchy_area.py NETLIST --top link_rx_all --depth N`. Synthesis flattens everything but
the triplicated copies, so a cell is counted where the net it drives is named. A CCU2C holds two
LUT4, so the LUT4 equivalent is LUT4 + 2 x CCU2C. The "after" figures are from commit c73d667.

## Area

| Part | Before LUT4 | CCU2C | LUT4 eq. | FF | After LUT4 | CCU2C | LUT4 eq. | FF |
|---|---|---|---|---|---|---|---|---|
| stereo link 0, receiver | 1,003 | 74 | 1,151 | 1,365 | 612 | 15 | 642 | 688 |
| stereo link 0, deskew (2 EBR) | 346 | 12 | 370 | 644 | 333 | 12 | 357 | 643 |
| axial link 8, receiver | 707 | 59 | 825 | 950 | 420 | 15 | 450 | 476 |
| axial link 8, deskew (1 EBR) | 226 | 6 | 238 | 384 | 224 | 6 | 236 | 384 |
| timing link 12, receiver | 400 | 35 | 470 | 509 | 226 | 6 | 238 | 246 |
| timing link 12, deskew (1 EBR) | 201 | 6 | 213 | 227 | 193 | 6 | 205 | 227 |
| stereo pair 0 with its tap and offset copies | 210 | 15 | 240 | 379 | 97 | 0 | 97 | 154 |
| axial pair 1 with its copies | 203 | 15 | 233 | 354 | 89 | 0 | 89 | 144 |
| left engine | | | | | 428 | 33 | 494 | 606 |
| right engine | | | | | 381 | 33 | 447 | 582 |
| `link_rx_all` | 17,088 | 1,252 | 19,592 | 24,841 | 13,451 | 640 | 14,731 | 18,432 |

EBR stays at 21 DP16KD and the marker ring at 8 `TRELLIS_DPR16X4`. The other stereo links lie
within 30 LUT4 of link 0, the other axial links within 15 of link 8. A receiver now holds the
pairs' block and CRC registers, the descrambler, the triplicated settings and the register stage,
and its pairs hold no masks. Over all thirteen links the receivers went from 12,999 to 7,162 LUT4
equivalents and from 15,227 to 7,622 flip-flops, and the two engines add 941 and 1,188. The
receivers, deskew slots and engines take 12,067 LUT4 equivalents against the 8,400 that the
requirements estimate.

`tools/check_tmr.py` on the netlist (`--top link_rx_all`):

    before: check_tmr: 85 triplicated registers, 570 bits, 1710 flip-flops
    after:  check_tmr: 95 triplicated registers, 596 bits, 1788 flip-flops
            check_tmr: PASS

The 26 extra bits are the two engines' control state (15 left, 11 right).

## Timing

| Run | Commit or change | sclk_left | sclk_right | core_clk | Worst path |
|---|---|---|---|---|---|
| before | 83b7402 | 123.1 MHz | 139.6 MHz | 135.4 MHz | left: training settings into a receiver's sweep adder; right: deskew writer |
| 1 | 0daa19b + queue pointer at rest | 124.0 MHz | 124.1 MHz | 143.2 MHz | link mode vote, lock decode, deskew slot count |
| 2 | 5832513 | 138.4 MHz | 150.9 MHz | 132.8 MHz | left: engine step vote through the queue scan into the link copies |
| 3 | queue decisions registered | 144.2 MHz | 154.5 MHz | 127.5 MHz | left: offset vote through the slip multiplexer into a pair's CRC |
| 4 | c73d667 | 155.2 MHz | 143.2 MHz | 147.5 MHz | both: deskew writer, phase through `load` into the `later_rows` reset |

    Info: Max frequency for clock 'sclk_right': 143.18 MHz (FAIL at 167.00 MHz)
    Info: Max frequency for clock  'sclk_left': 155.18 MHz (FAIL at 167.00 MHz)

Runs 1 to 3 each moved a vote out of a data path. Run 1 had the link's voted mode decoded into
the lock flag in front of the deskew writer, and run 2 the engine's voted step in front of the
queue scan. The engine now drives its masks, sweep and multiplexer from single copies of step,
link and pair loaded from the next state, registers its queue flags and compares a cycle ahead,
and scans the queue every second cycle. Run 3 had a pair's voted offset in front of the slip
multiplexer and the CRC register; the pair now keeps single copies of the slip and block phase.

In run 4 the worst path of both clocks lies inside `link_deskew`'s writer, from the link's phase
copy through the load decode into the synchronous reset of `later_rows` (6.44 ns on the left,
6.98 ns on the right, of which 3.7 and 4.3 ns routing). The same path limited `sclk_right` before
(7.17 ns). `link_deskew.sv` was not changed here. nextpnr reports one path per clock, so it does
not show how far the engine and monitor paths now lie below it. `core_clk` was not changed by this
work and moves with the placement (127.5 to 147.5 MHz over the four runs).

The training logic alone was timed with `tests/cases/link_training_ooc/link_training_left.sv`, the
left engine and nine link monitors connected as in `link_rx_all`, without deskew:

    bash flow/ooc.sh link_training_left tests/cases/link_training_ooc/files.f build/ooc-side1
    Info: Max frequency for clock 'clk': 171.09 MHz (PASS at 167.00 MHz)

Its worst path is the engine's voted step through the next-state logic into the step copies
(5.84 ns, six LUT levels). After the link select was taken from the voted state (05f0ea7) the
same run gave 172.62 MHz.

## Deskew writer, lock check and centring

Runs 5 to 8 use the same flow and file list on the branch commits named below, all on seed 1.
The first is `main` (a84b886) with only the deskew writer changed, so it is the nearest figure
to `main` itself, which was not run again here.

| Run | Commit and change | sclk_left | sclk_right | core_clk | Worst path |
|---|---|---|---|---|---|
| 4 | c73d667 (from above) | 155.2 MHz | 143.2 MHz | 147.5 MHz | both: deskew writer, phase through `load` into the `later_rows` reset |
| 5 | 87fd28e, load and blanking decided a cycle ahead | 136.8 MHz | 158.5 MHz | 139.0 MHz | left: lock flag through `take` and the slot frame into the slot count enables; right: engine step vote into the step copies |
| 6 | 8521159, slot count and frame ahead, single-pass lock check, centring | 142.3 MHz | 150.0 MHz | 135.0 MHz | left: voted side phase into link 12's phase copy; right: carry chain of a pair's tap copies |
| 7 | ad01f43, phase voted beside each link, tap carries registered | 153.0 MHz | 159.7 MHz | 132.8 MHz | left: last-pair search into the `last_index` reset; right: pair 0's slip merged with the monitor's `base_offset`, through the slip multiplexer into the CRC |
| 8 | eeef005, base offset from the pair, last pair registered once more | 141.5 MHz | 149.8 MHz | 122.6 MHz | left: last-pair search into the `last_found` reset; right: engine step vote into the step copies |

    run 8: Info: Max frequency for clock 'sclk_right': 149.77 MHz (FAIL at 167.00 MHz)
           Info: Max frequency for clock  'sclk_left': 141.52 MHz (FAIL at 167.00 MHz)

The cause in run 4 was the decode in front of the held rows. The trigger (strobe or phase 0,
chosen by the lock flag), the `!writing` term and the frame's good and data flags met in three
LUT levels whose output reset every held row of the link. The monitor now gives out its checked
frame a cycle before it registers it (`strobe_ahead`, `good_ahead`, `keep_ahead`,
`number_ahead`), and the writer registers the load, the blanking, the slot frame and the slot
count enables from it and from phase 9, for the locked and the unlocked case. Only a choice by
the lock flag is left in front of the rows. The repair rows no longer need a reset of their own,
because zeros shift in behind the frame word row. From run 5 on no deskew writer path is the worst
one of either clock. The writer's slot count enable came up next (run 5) and went the same way.

Runs 6 to 8 then showed paths that the deskew writer had hidden: the side's phase vote, shared
by all links of a side and placed between them, a pair's tap increment, which synthesis built as
a six-LUT chain, and the monitor's search for the last pair. The first two were removed (each
phase copy votes the three counter copies itself, the tap carries are registered because moves
come at most every second cycle). The search was moved twice, and in run 8 its compare still
drives the reset of a register that the placer put 3.1 ns away. The engine's step next-state logic
went one LUT level deeper with the centring and is the worst `sclk_right` path of runs 5 and 8
(6.68 ns, six LUT levels). Between runs 7 and 8 the figures fall by about 10 MHz on both clocks
without a change on those paths, so one seed cannot separate the two last changes from the
placement. `core_clk` was not changed and fell to 122.6 MHz in run 8, on the path from
`read_frame` into a deskew reader's `seen` compare (4.9 ns of routing).

Area of runs 5 and 8, with `tools/hierarchy_area.py`:

| Part | Run 5 LUT4 eq. | FF | Run 8 LUT4 eq. | FF |
|---|---|---|---|---|
| stereo link 0, receiver | 611 | 678 | 640 | 706 |
| stereo link 0, deskew | 505 | 718 | 523 | 742 |
| axial link 8, receiver | 436 | 475 | 448 | 494 |
| axial link 8, deskew | 364 | 461 | 389 | 485 |
| timing link 12, receiver | 229 | 246 | 239 | 263 |
| timing link 12, deskew | 296 | 304 | 315 | 328 |
| left engine | 490 | 606 | 709 | 678 |
| right engine | 452 | 582 | 674 | 652 |
| `link_rx_all` | 16,281 | 19,686 | 17,274 | 20,452 |

The engines grew by about 220 LUT4 equivalents each for the centring (run bookkeeping without
masks, the second sweep's offset step and the held first result). `tools/check_tmr.py` on run 8:
`99 triplicated registers, 600 bits, 1800 flip-flops`, `PASS` (the four new registers are the
centring and second-sweep flags of the two engines).

## Engine next-state logic

The routed image (nextpnr-ecp5 0.11.1, static placer, router1, seed 3) missed 125 MHz on both
`sclk` clocks, at 109.2 MHz on `sclk_left` and 112.1 MHz on `sclk_right`. Both worst paths lay
in the training engine, about twelve LUT levels from `hold` or `settled_frame` through the lock
check decode, the queue flags and `pair_next` into the pair copies:

    Info: 2.73 ns logic, 6.19 ns routing   (sclk_right, settled_frame to pair_copies)
    Info: 2.56 ns logic, 6.60 ns routing   (sclk_left, hold[4] to pair_copies)

The voted state's next-state logic took every turn condition as it was formed in the same cycle.
The fix moves the conditions into registers and shortens what is left behind the vote:

- The pass ends, phase 0, the settle count, the end of `FINISH`, the hold after an offset write,
  the end of a measurement and the queue pick are registered a cycle ahead, each equal to the
  term it replaces, so these transitions keep their cycle.
- The lock check verdict (passed, failed, or 255 frames) is registered, and the turn acts on it
  one cycle after the judged strobe. The trial pass therefore runs from C + 8 to C + 17, and a
  trial still takes four frames (specification, Lock check, loss and masking).
- The seven control registers use `tmr_load_register` instead of `tmr_toggle_register`. Each
  copy loads the next state formed from the vote, which drops the toggle XOR and the copy's own
  LUT from every next-state path. Copy names and bit counts are unchanged.
- The votes are kept as nets (`keep`), because synthesis otherwise built the step vote and the
  state decode as a serial chain of four LUTs, and `pair_count` is read from the voted link, because
  synthesis moved the register of `link_now` behind its table.

`link_training_left` out of context at 167 MHz, with `flow/ooc.sh` (seed 1) and the same netlist
placed again on seeds 2 and 3. The LUT levels are counted between flip-flops of the engine in the
synthesized netlist, flattened after `synth_ecp5`, with the vote counted as a level.

| Run | Seed 1 | Seed 2 | Seed 3 | Worst path | Engine LUT levels, most | Endpoints at 7 / 6 |
|---|---|---|---|---|---|---|
| before (56ddfec) | 162.73 MHz | 165.07 MHz | 164.47 MHz | engine: step vote into the step copies (6.08 ns) | 7 | 46 / 44 |
| after | 176.80 MHz | 177.27 MHz | 168.55 MHz | monitor: a pair's slip into its CRC register (5.66 ns) | 6 | 0 / 28 |

    before: ERROR: Max frequency for clock 'clk': 162.73 MHz (FAIL at 167.00 MHz)
    after:  Info: Max frequency for clock 'clk': 176.80 MHz (PASS at 167.00 MHz)

On all three seeds the worst path now lies in a link monitor, so nextpnr does not show the
engine's own worst path. The 28 endpoints at six levels are the step, pointer, centring and
shifting copies, whose next state still combines the state decode, the registered conditions
and the retrain and disable override.

The whole image tells a different story. Its netlist, from the same `synth_ecp5` run as the flow,
flattened and counted in the same way, gives the engines these deepest paths:

| Netlist | Left engine, most | At 12 / 11 / 10 / 9 / 8 levels | Right engine, most | At 12 / 11 / 10 / 9 / 8 levels |
|---|---|---|---|---|
| before (56ddfec) | 12 | 6 / 9 / 5 / 3 / 22 | 12 | 3 / 3 / 6 / 7 / 20 |
| after | 9 | 0 / 0 / 0 / 3 / 3 | 9 | 0 / 0 / 0 / 8 / 19 |

In the whole image, synthesis builds the step decode from 2-input LUTs in three levels and chains
the registered conditions one after the other, ending with the disable override
(`selected_request`), so the step copies still see nine levels there, against six out of
context. The five-level aim is met by neither netlist. `make synth` on this change and
`tools/check_tmr.py` on its netlist: `222 triplicated registers, 2915 bits, 8745 flip-flops`,
`PASS`.

The first `SETTLE` cycle of a pair that follows another pair still sees the settle count of 2
left by the previous pair's `POSITION_SETTLE`, so that sweep starts without the settle wait. A
probe in the unit testbench counted this in 42 of 81 and 43 of 86 sweep starts of two runs
before the change. The behaviour was kept as it was.

Not run: the whole image was not placed and routed again, so the 125 MHz figures of the routed
image were not repeated, and the figures above are LUT levels only. The top-level scenarios other than the five training scenarios, the
fault injection runs and the long relock run were not run on this change.

## Settle wait of a sweep's first point

`in_settle` and `settle_count` follow the step a cycle late, and `settled` is registered from
them. When `POSITION_SETTLE` ends on `settled`, the `LOAD` of the next pair still sees
`in_settle` and a count of 2, so `settled` is registered high once more and the new `SETTLE` ends
in its first cycle. The first point of that sweep was then measured from the next frame after the
load, without the two frame boundaries of the specification. A retrain request that arrives in a
settle does the same to the restarted sweep.

The unit testbench (`tb/unit/link_train`) now counts the engine's frame boundaries after the last
load or move command and checks that every `SETTLE` and `POSITION_SETTLE` ends after two of them.
On the unchanged engine (59aa1b2) the check fails in all seven runs:

    FAIL 1606316000: every settle waits two frame boundaries (43 of 1447 short, 43 of 43 first points after another pair)

| Run | Settles before | Short before | First points after another pair, short before | Short after |
|---|---|---|---|---|
| s1 | 1,447 | 43 | 43 of 43 | 0 |
| s2 | 1,430 | 43 | 43 of 43 | 0 |
| s3 | 1,430 | 43 | 43 of 43 | 0 |
| s4 | 1,478 | 44 | 43 of 43 | 0 |
| c5 | 872 | 45 | 45 of 45 | 0 |
| c6 | 845 | 45 | 45 of 45 | 0 |
| f7 | 5,623 | 42 | 42 of 42 | 0 |

The extra short settle of s4 is the retrain request in link 3's turn. Every other settle already
waited.

The fix raises `settled` only while `step_now` is `SETTLE` or `POSITION_SETTLE`. Outside these
steps the flag is never read, so no other transition moves. No register was added, and the
triplicated registers are unchanged (`tools/check_tmr.py` on the out-of-context netlist:
`58 triplicated registers, 308 bits, 924 flip-flops`, `PASS`, as before).

Each sweep that follows another pair now takes about two frames more. The full-sweep run f7
(reset values) locks every live link after 59,060 frames instead of 59,022, and a turn of link 3
(three pairs) takes 9,194 frames instead of 9,186. The budget of the specification already
counts two boundaries at every sweep point (3,516 frames a pair, 78,516 for the left round), so
its figures stay as they are.

`link_training_left` out of context at 167 MHz, `flow/ooc.sh` (seed 1) and the same netlist on
seeds 2 and 3. LUT levels are counted as in the section above. The next-state endpoints are the
seven copy registers and the single copies loaded from the next state.

| Run | Seed 1 | Seed 2 | Seed 3 | Next-state levels, most | Next-state endpoints at 6 / 5 |
|---|---|---|---|---|---|
| before (59aa1b2) | 176.80 MHz | 177.27 MHz | 168.55 MHz | 6 | 28 / 35 |
| after | 167.31 MHz | 172.92 MHz | 172.80 MHz | 6 | 24 / 20 |

At six levels the step copies remain, and the pair copies join them in place of the pointer,
centring and shifting copies, because synthesis shares the step decode differently. The worst
path of seed 1 after the change lies in a link monitor (a pair's `aligned` word into its CRC
register, 6.04 ns with 4.56 ns of routing), which the change does not touch. A first version
held the flag low in the load steps instead (`!loading`). It behaved the same, but gave 40
next-state endpoints at six levels and 165.62 MHz on seed 1 (FAIL, also in a monitor), so it was
dropped.

After the change `make unit-link_train` (7 runs, 161 checks), `make unit-link`, `make lint` (303
warnings, as before) and the six training scenarios of `tb/top/run.sh` (`train_empty
train_random_phase one_link_loss three_link_loss dead_link relock_random_phase`) passed. Not run:
the whole image was neither synthesized nor placed, and the other top-level scenarios and the
fault injection were not run. `make -C tb/unit/link_train broken` fails before it judges anything
on the priority copy, because its edit looks for `if (timing_waiting)`, which the engine lost in
3bdf91f (the pointer copy fails its checks as required).

## Core frame timing

On netlist 13 the worst `core_clk` path of two seeds ran from the deskew readers' one shared
`read_frame` register to links 58 columns away (`runs/full-size.md`, Netlist 13). Each link now
reads with its own copy of the read start and the low frame bits, a `kept_register`
(`rtl/common`) that synthesis cannot merge with its twelve equals. `link_rx_all` alone then showed
four more `core_clk` paths, one after another, and each is now formed a cycle ahead:

- the phase store's write enable (lock compare, settle count and host edge) into all 79 stored
  bits, now a register, with the lock condition registered before it;
- the frame counter's upper-bit increment and compare in front of its marker load, now a
  triplicated register loaded with the upper bits that the count will have after the next edge;
- the right links' pairwise spread, a subtraction and a compare, now two register stages, so the
  latency check takes four stages instead of three;
- the read frame's subtraction, and then the count's increment in front of it, now one adder on
  the count's next value with the alignment frames folded into a registered offset.

Every run is `bash flow/ooc.sh link_rx_all tests/cases/link_training_ooc/link_rx_all.f DIR`
(static placer, seed 1, 167 MHz). The "before" run is an export of 8ce9ef2, the RTL of netlist
13 with the settle fix.

| Step | core_clk | sclk_left | sclk_right | Worst core_clk path |
|---|---|---|---|---|
| 8ce9ef2 | 117.2 MHz | 154.7 MHz | 157.3 MHz | settle count into the phase store |
| per-link read and reset copies (d580ce0) | 131.1 | 156.7 | 173.3 | lock compare and settle into the phase store |
| store registered | 144.8 | 150.4 | 143.9 | frame copy through the upper-bit increment into the load |
| upper bits a cycle ahead | 148.2 | 159.2 | 170.6 | right links' spread subtract and compare |
| spread registered | 139.4 | 152.5 | 159.3 | read frame subtraction into a far copy (4.10 ns route) |
| read frame from the next count | 141.2 | 156.2 | 149.9 | phase compare, increment and subtraction in series |
| one adder with a registered offset (5256f6a) | 160.1 | 157.2 | 164.6 | a deskew row's syndrome into its correction |
| read start a cycle ahead, ECC events registered at the merge (d68f17c) | 152.0 | 161.0 | 148.2 | the same syndrome path, 6.58 ns |

The `sclk` logic did not change in these steps, so its spread of 143.9 to 173.3 MHz on
`sclk_right` is the run-to-run spread of the placer on this unit, about 10 % either way. The
`core_clk` gain from 117.2 to 160.1 MHz is well outside it. 167 MHz is met on no clock of the
unit alone. On the last run the worst `core_clk` path is a deskew row's syndrome into its
correction (6.25 ns), and on both `sclk` clocks a link's lock flag into the reset of the deskew
writer's slot flags (6.36 and 6.07 ns). Each step passed the link unit tests (227 checks), and the last passed the
whole test command.

## Whole image

`make synth` on commit 8297a56 (the RTL of 05f0ea7) gave, with `tools/hierarchy_area.py
build/clk/full/ztrig_top.json --top ztrig_top --depth 1`:

| Netlist | `u_receivers` LUT4 | CCU2C | LUT4 eq. | FF | Image LUT4 eq. | Image FF | DP16KD |
|---|---|---|---|---|---|---|---|
| netlist 8 (`runs/full-size.md`) | 17,732 | | about 20,100 | 23,476 | 58,905 | 55,319 | 155 |
| 8297a56 | 14,207 | 575 | 15,357 | 18,439 | 54,418 | 48,520 | 155 |

Other units changed between the two netlists as well, so only the `u_receivers` row compares the
receivers. `tools/hierarchy_area.py` counts the cells of the top module only and leaves out the
kept copy modules of triplicated registers, so the image columns of the 8297a56 row are low.
Counted through the whole hierarchy, netlist 9 (commit ba00932, the same receivers) has 60,064
LUT4 equivalents and 55,575 flip-flops, with 16,986 and 19,669 in `u_receivers`
(`runs/full-size.md`, Netlist 9). `tools/check_tmr.py` on it: `203 triplicated registers, 2031 bits, 6093 flip-flops`,
`PASS`, and `tools/check_pins.py`: `63 port bits, 0 errors`. The netlist was not placed.

## What was not run

- One placement seed for each run. The whole-image netlist with the shared engines was
  synthesized but not placed, so the 78-row reach of the engine was not timed on the real
  placement.
- 167 MHz is not met on either `sclk` clock of `link_rx_all`. After the deskew writer the limit
  lies in the monitor's last-pair search and the engine's step next-state logic (run 8). The
  training side alone (`link_training_left`) was not run again after the centring.
- Runs 5 to 8 were not repeated on other seeds, and the whole image was not synthesized with
  these changes.

## Centring to one tap

The centring sweep settled a pair on the middle of its widest run of points, taken every
`max(8, tap_step)` taps, so the tap could lie up to half that step from the middle of the clean
taps. `link_rx_all` takes a bit off a link's pin position at tap 80 and above, so a timing pair
whose eye middle lies near tap 80 could be given the wrong pin position, and every decision then
left a whole bit early or late. The engine now sweeps at 8 taps whatever `tap_step` is, and then
finds both ends of the kept run to one tap with up to 7 single-tap probes on each side, each
judged like a centring point (`doc/specification.rst`, Centring a pair). The lower probes climb
from 7 taps below the run, so the DELAYF only moves up. A triplicated `refining` flag joins the
engine's control state, and the probe bookkeeping is kept in single registers that are rebuilt
with every run. The probe flags are registered from the probe state, because a first version
that decoded the first probe and the kept run in the `POSITION_LOAD` cycle ran at 145 to 153 MHz
alone (step decode, restore multiplexer and two carry chains into `probe_tap`).

The engine alone (`tests/cases/link_training_ooc/link_training_engine_left.sv`, file list
`engine.f`) and the training side (`link_training_left`) were timed with `flow/ooc.sh` (seed 1) and
the same netlists placed again on seeds 2 and 3, before on 695df9a and after on 2bc3b1e:

| Unit | Before, seeds 1 / 2 / 3 | After, seeds 1 / 2 / 3 |
|---|---|---|
| `link_training_engine_left` | 179.69 / 180.15 / 181.32 MHz | 178.19 / 183.89 / 178.83 MHz |
| `link_training_left` | 172.15 / 168.49 / 174.83 MHz | 172.24 / 171.70 / 171.67 MHz |

    before: Info: Max frequency for clock 'clk': 179.69 MHz (PASS at 167.00 MHz)
    after:  Info: Max frequency for clock 'clk': 178.19 MHz (PASS at 167.00 MHz)

The means are the same (180.4 and 180.3 MHz alone, 171.8 and 171.9 MHz for the side), within
the spread of the placer. Before, the engine's worst path ran through `point_end` into the enable
of `chosen_tap` (alone) and through the lock check's trial masks into `lowest` (side). After, it
runs into `lowest` on seeds 1 and 2 alone and into the step copies on seed 3. On seed 1 of the
side the step copies' path passes the `refining` vote (six LUT levels), and on seeds 2 and 3 the
worst path lies in a link monitor.

| Engine alone | LUT4 | CCU2C | LUT4 eq. | FF |
|---|---|---|---|---|
| before | 581 | 67 | 715 | 695 |
| after | 696 | 95 | 886 | 781 |

Each engine grows by about 170 LUT4 equivalents and 86 flip-flops, about 340 and 170 for the
two. `tools/check_tmr.py` on the engine's netlist: `7 triplicated registers, 17 bits, 51
flip-flops` before and `8 triplicated registers, 18 bits, 54 flip-flops` after, `PASS`.

`make -C tb/unit/link_train test` passes 217 checks in 7 runs. Its new check compares each
locked pair's tap with the middle of the clean taps around it and requires some coarse middle
in every run to be more than a tap off, so the refinement is exercised. The old engine fails it
with 15 to 18 of 20 pairs off (seeds 1 and 5). The full-sweep run f7 locks every live link after
62,605 frames against 59,060. `make -C tb/unit/link test` passes 227 checks, and `link_rx_tb`
locks after 1,300 and 1,162 us (seeds 1 and 2) with smallest sampling margins of 777 and 767 ps.

Not run: the whole image was neither synthesized nor placed, so the routed `sclk` figures and the
image's area were not measured again, and the fault injection was not run on the new flag.

## Step next state after the centring

The full-size layout of 679a4b4 gave `sclk_left` 96.3 to 117.4 MHz, and on seeds 3, 4 and 6 its
worst path ran from the left engine's step copies through their vote and next state back into
the copies (`runs/full-size.md`, Launch and centring runs). In the whole-image netlist of that RTL
the left engine's step copies sit ten LUT levels behind their own outputs and the right engine's
eight. The centring had put the voted `refining` flag into the `POSITION_LOAD` branch beside
`centring`, `shifting` and `reaches_end`, and every step that waits on a condition still decoded
the voted step in front of its registered flag, so the next state took the vote, the step decode
and up to 17 flags.

The engine now registers the end of the step in force and the step that follows it:

- `step_done` and `step_target` are formed in the cycle before, from the single copies and from
  the inputs of the old condition registers. A step that waits on a condition never ends in its
  first cycle, so `step_done` is held low in the cycle after every change of step, and in any
  other cycle it belongs to the voted step as well. Each condition is raised in its own step
  only, so `step_done` is their OR without a step decode.
- `DECIDE` and `POSITION_LOAD` last one cycle each. `step_target` holds the step after them from the
  cycle before they start, so the choice of a second sweep, the probes or the settle is made at
  `DECIDE` and no voted flag reaches the step copies.
- The link, pair, pointer, centring, shifting and refining copies load from flags that are raised
  in their own step only (`take_turn`, `trial_passed`, `pair_advance`, `position_load`,
  `pointer_move`), so they need no step decode either.
- The end of a sweep point, the end of a probe, the start of the refinement and `DECIDE` are
  registered the same way, which takes the step decode off the enables of the run registers and
  of `run_first`, `run_last` and `probe_tap`. `good_run == 15` is a flag loaded with the count, and
  `next_to_run` compares the registered `probe_following`, a cycle later than before, which the
  probes allow because their state changes frames before a flag is read.
- `turn_running` and `step_held` are kept as nets, so synthesis leaves the retrain and disable
  override as one LUT in front of the copies.

Each new flag equals the term it replaces in every cycle in which it is read, so no transition
moves. We checked this with a copy of `link_train_tb` (not committed) that runs the engine of
4284592 and the new one on the same inputs and compares their outputs and the voted step, link,
pair, pointer and flags in every cycle. Runs s1 to s4, c5, c6 and f7 and seeds 8 to 19 (17 to 19
at 12 frames and tap step 15) gave 0 mismatching cycles on 0ecc87a and on each commit before it.

LUT levels from the step copies' outputs through the vote into their inputs, counted in the
synthesized netlist flattened after `synth_ecp5`, with the vote as a level (most levels, then the
number of the 12 step copy bits at that count):

| Netlist | Before 2bc3b1e | 4284592 | 0ecc87a |
|---|---|---|---|
| engine alone | 6 (12) | 6 (12) | 5 (3), 4 (9) |
| training side | | 6 (12) | 5 (3), 4 (9) |
| whole image, left engine | | 10 (3), 8 (6), 7 (3) | 5 (3), 4 (9) |
| whole image, right engine | | 8 (9), 7 (3) | 5 (3), 4 (9) |

In the engine alone the other copies stay at five levels at most, and the pointer, link and
timing-first copies drop from 6, 4 and 4 levels to 3, 2 and 3. The enables of `run_first`,
`run_last` and `run_start` drop from 6, 6 and 5 levels to 3. The new `step_target` and `step_done`
take 6, as many as the deepest registers of the engine before (`lowest`, `found`). In the whole
image they take 8 in the left engine and 9 in the right, where 9 was already the most before
(`lowest`, `multiple`).

The engine alone (`tests/cases/link_training_ooc/link_training_engine_left.sv`, `engine.f`) and
the training side (`link_training_left`) were timed with `flow/ooc.sh` (seed 1) and the same
netlists placed again on seeds 2 and 3:

| Unit | 4284592, seeds 1 / 2 / 3 | 0ecc87a, seeds 1 / 2 / 3 |
|---|---|---|
| `link_training_engine_left` | 178.19 / 183.89 / 178.83 MHz | 196.43 / 191.53 / 184.20 MHz |
| `link_training_left` | 172.24 / 171.70 / 171.67 MHz | 176.27 / 175.59 / 177.21 MHz |

    before: Info: Max frequency for clock 'clk': 178.83 MHz (PASS at 167.00 MHz)
    after:  Info: Max frequency for clock 'clk': 184.20 MHz (PASS at 167.00 MHz)

Before, the worst path of the engine alone ran from `step_now` into `lowest` on seeds 1 and 2 and
from the step copies back into the step copies on seed 3 (five LUTs, 1.29 ns logic and 4.30 ns
routing). On seed 1 of the side it ran from the step copies into the step copies (six LUTs, 1.48
ns logic and 4.33 ns routing), and on seeds 2 and 3 from a pair's offset copies into a link
monitor's `end_position`. After, the engine alone is limited by the lock pass into `lowest`
(seeds 2 and 3) and by the step copies into the `select` outputs (seed 1, six LUTs at 196.43 MHz),
and all three seeds of the side by a pair's offset copies into `end_position` (nine or ten LUTs,
about 2.2 ns logic and 3.5 ns routing). No path of the step copies' next state, the probes or
`refining` is the worst of any run.

Intermediate commits were timed as well. On 1cca555 the engine alone reached 171.17 MHz on seed 1
through `point_end` into the enable of `run_start`, and on 451b529 191.61 MHz on seed 2 through
`probe_tap`'s increment into `next_to_run`. These two are the reason for the last two commits.

`tools/check_tmr.py` on the engine's netlist gives `8 triplicated registers, 18 bits, 54
flip-flops`, `PASS`, as before, and on the whole image `245 triplicated registers, 2931 bits,
8793 flip-flops`, `PASS`, as on 4284592. The engine alone has 698 LUT4, 94 CCU2C and 782
flip-flops against 696, 95 and 781. The new registers are single, like the flags they replace.
The end and target of the step can redirect the voted step, so the specification's table lists
them.

On 0ecc87a `make unit-link_train JOBS=3` passed 217 checks in 7 runs, `make unit-link JOBS=3`
passed 227 with `link_rx_tb` at smallest sampling margins of 777 and 767 ps as on 2bc3b1e, and
`make -C tb/unit/link_train lint` passed. `make -C tb/unit/link_train broken` fails all three
copies with the same failed checks as on 4284592. Its pointer and probe edits name their new
lines, because the lines they edited are gone.

The seven top-level training scenarios (`tb/top/run.sh --jobs 3 --tests 'train_empty
train_random_phase one_link_loss three_link_loss dead_link relock_random_phase coarse_tap_step'`)
passed on 982afb4 and again on 0ecc87a, with the same lines. Those of `train_empty`,
`train_random_phase`, `one_link_loss`, `dead_link` and `relock_random_phase` equal those recorded
for 2bc3b1e (`runs/top-level.md`) figure for figure, and `coarse_tap_step` gives the same
`latency_ps=800946 timing_tap=77` as on 2bc3b1e:

    PASS three_link_loss: checked=26590 latency=4136 lost=851 events=18 mismatches=0 latency_ps=800024..800024
    PASS coarse_tap_step: checked=3024 latency=2102 lost=851 events=4 mismatches=0 latency_ps=800946..800946 timing_tap=77
    7 passed, 0 failed

The whole image of 5424b70, whose step copies have the same next state as 0ecc87a, was laid out
once with `make pnr SEED=3` (copy windows, static placer, router1, 60 minutes beside other jobs).
No RTL outside the engine changed since 679a4b4, so its seed 3 of `runs/full-size.md` is the
comparison. On both sides the worst path is no longer the engine's step:

| Clock (125 MHz) | 679a4b4, seed 3 | 5424b70, seed 3 | Worst path of 5424b70 |
|---|---|---|---|
| `sclk_left` | 117.4 | 112.2 | link 0's pair 0 offset copies into `end_position`, 8 LUTs, 2.14 ns logic, 6.78 ns routing |
| `sclk_right` | 127.5 | 123.4 | right engine, `step_now` into the enable of `lowest` (lock pass), 7 LUTs, 1.65 ns logic, 6.45 ns routing |
| `core_clk` | 110.9 | 116.3 | |
| `eth_tx_clk` | 109.2 | 116.6 | |

The checks after routing passed, and 16 copy cells were left outside their bands (26 on
679a4b4). Neither `sclk` clock meets 125 MHz on this seed, and one seed says
little about the spread, which was 96.3 to 117.4 MHz on `sclk_left` over the four seeds of
679a4b4. The monitor's `end_position` path was already the worst of seed 5 there. No bitstream
was written, and the other seeds were not run.

Not run: the other top-level scenarios, `relock_time`, `latency_sweep`, the four-state run and
the fault injection. The LUT levels are counts, not delays.
