# Full-size runs

The whole image (`ztrig_top`, `flow/files.f`) was synthesized with Yosys 0.69
(`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut`, `flow/synth.tcl`) and
placed and routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8`,
`flow/pnr.sh`) on the real LPF. The release flow is `make full`; the runs
below were started by hand with `flow/pnr.sh` and the placer, router and
region settings named in each section, because they were used to decide
between those settings.

## Synthesis

Three netlists were made. Each step came from the utilization report of the
one before.

| Netlist | Change before it | LUT4 + 2 x CCU2C | FF | DP16KD | MULT18X18D | DPR16X4 |
|---|---|---|---|---|---|---|
| 1 | first integration | 89,421 | 56,645 | 147 | 31 | 69 |
| 2 | compact link receiver | 69,256 | 53,345 | 147 | 31 | 50 |
| 3 | segment phi in multipliers, link latency rework | 70,315 | 54,899 | 155 | 95 | 54 |

Netlist 1 did not fit the device's 83,640 logic cells. The link receivers
took 33,700 LUT4, about 2,450 per three-pair link, because every pair
extracted its block at any of 40 bit offsets through wide multiplexers and
judged all 40 offsets in parallel during training. The compact receiver
(`runs/ooc-link-compact.md`) slips the IDDRX2F word stream by 0 to 3 bits and
updates four offsets a cycle, about 1,000 LUT4 per three-pair link. Segment
phi had 5,425 LUT4 of constant products, now 64 MULT18X18D. Netlist 3 also
holds the link latency rework (two EBRs per stereo deskew RAM, block building
before the transmit ring), which took back part of the saving.

Netlist 3 was synthesized from the working tree between commits c77e49d and
2f82bf9, with the link files of 2f82bf9 and the register file's alignment
point reset still at 40; `make full` on a clean checkout rebuilds it from
committed files.

### Utilization of netlist 3 against the requirements' estimates

The estimates are the requirements' unit table. The figures are LUT4 plus
twice the carry cells, counted per instance in the synthesized netlist.

| Unit | LUT estimate | LUT | EBR estimate | EBR | Mult estimate | Mult |
|---|---|---|---|---|---|---|
| LVDS receivers, deskew, CRC (13 links) | 8,400 | 20,504 | 12 | 21 | 0 | 0 |
| Track phi prediction | 6,000 | 2,408 | 16 | 32 | 32 | 4 |
| Crossbar with segment phi | 12,000 | 8,592 | 8 | 8 | 16 | 64 |
| z, candidate selection and fit | 10,400 | 7,474 | 16 | 20 | 48 | 27 |
| z histogram, event time, decision | 3,500 | 618 | 6 | 0 | 0 | 0 |
| Registers, ECC counters, scrubbers, monitoring histograms | 8,400 | 6,490 | 0 | 4 | 0 | 0 |
| History, readout, register bus, board services | 4,000 | 10,316 | 60 | 70 | 0 | 0 |
| Transmitters | | 1,337 | | 0 | | 0 |
| Total | 52,700 | 70,315 | 118 | 155 | 96 | 95 |

The triplicated control is spread over the units above; the register file
alone holds 742 protected bits (`doc/specification.rst`, Protection of the control state).

## Place and route

Every run used netlist 1 or 3 as named, the real LPF and `--85k --package
CABGA381 --speed 8`. None reached a routed design, so there is no bitstream,
no routed timing and no hold figure yet.

| Run | Netlist | Placer, router, copy regions | Outcome |
|---|---|---|---|
| 1a | 2 | heap, router1, three bands | no legal placement for a carry cell after 10,001 attempts |
| 1b | 2 | static, router1, three bands, seed 1 | placed; 20,000 of 295,000 arcs routed in 450 s, then 26,000 in 1,090 s, stopped |
| 3 | 3 | static and heap, router2, four-row stripes | annealing stalled at its first iterations for over 10 minutes, stopped |
| 4a | 3 | static, router2, no regions, seed 2 | placed; router2 fell to 5,825 overused wires at iteration 14, then rose to 11,000 by iteration 22 |
| 4b | 3 | static, router2, no regions, seed 4 | placed; 13,000 to 17,000 overused wires at iterations 12 to 16 |
| 4c | 3 | static, no regions, seeds 1 and 3 | static legalisation stuck at 9 % logic and 15 % RAM overlap, stopped |

The placer's timing estimates after placement were far below the clocks:

```
run 1b (three bands)                 run 4a (no regions)
core_clk     58.72 MHz (FAIL 125)    core_clk     54.70 MHz (FAIL 125)
ctrl_clk     50.29 MHz (FAIL 62.5)   ctrl_clk     49.72 MHz (FAIL 62.5)
sclk_left    58.48 MHz (FAIL 125)    sclk_left    68.78 MHz (FAIL 125)
sclk_right   78.49 MHz (FAIL 125)    sclk_right   72.46 MHz (FAIL 125)
sclk_tx      89.76 MHz (FAIL 125)    sclk_tx     152.32 MHz (PASS 125)
eth_rx_clk   76.62 MHz (FAIL 125)    eth_rx_clk   99.80 MHz (FAIL 125)
```

Removing the copy regions changed little, so the bands are not the main
cause. The device is 90 % full in logic cells (`TRELLIS_COMB 75,059/83,640`)
against the plan's two-thirds, every unit was timed alone at 167 MHz on an
empty device, and router2 does not converge at this density. The cuts that
follow from the table above are the receivers (20,500 against 8,400),
candidate selection (4,600 LUT4 for sixteen combinations per track, which
can be shared over the ten cycles of a frame) and the history writer.

## Copy regions

The requirements want the three copies of every triplicated register in
separate regions. Three ways were tried, each with `flow/tmr_regions.py`:

1. Three horizontal bands of a third of the device each, 5,488 cells per copy
   constrained before placement. The static placer legalised them, but every
   voter then reads a copy up to two thirds of the die away, and router1
   crawled (run 1b).
2. Interleaved stripes of four rows (copy = row / 4 mod 3), so that each copy
   has sites within a few rows of any consumer and no two copies share a row.
   The region is a union of many rectangles, and the annealing placer made
   no progress past its first iterations with it (run 3 and a trial on the
   clocking netlist).
3. No constraint before placement and a move of every stray copy cell to the
   nearest free site of its stripe before routing. On the clocking trial this
   moved 1,019 cells but left 302 carry-chain cells, and it split packed LUT
   and flip-flop pairs, so router2 stopped on an arc from `F5` to `DI` that
   has no route.
4. Three adjacent boxes per triplicated register, placed where an
   unconstrained run of the same netlist put that register's copies
   (`flow/tmr_boxes.py`, each box sized for a third of its tiles' cells).
   Every copy then stays near its consumers and no two copies of a register
   share a box. On the clocking trial both runs routed and every clock was
   met, but the check after routing found 8 of 2,079 copy cells, LUTs beside
   a box edge, outside their boxes:

   ```
   tmr_boxes: 2079 copy cells of 1 registers checked
   tmr_boxes: clocks.supervision.g_copy[0].u_copy.next_LUT4_Z_32_B_LUT4_Z of copy 0 sits at X33/Y40 outside X17-32/Y36-52
   tmr_boxes: FAIL, 8 errors
   ```

   On netlist 4 the static placer's strict legalisation of 193 registers'
   boxes did not finish in 30 minutes (run 5d).

The release flow still constrains the copies to stripes before placement
and, before routing, reports the cells left outside instead of moving them
(`TMR_REPAIR=1` moves them). Runs without regions, such as runs 4 and 6, are
`make pnr TMR_REGIONS=0`. `flow/check_tmr_sites.py` checks the stripes after
routing. The copies are separate flip-flops after synthesis
(`tools/check_tmr.py`: 193 triplicated registers, 2,005 bits, 6,015
flip-flops at commit ee06625), but their placement in separate regions is not
met.

## Area rework, netlists 4 and 5

With the device 90 % full the router could not finish, so every unit was cut
before the next run, without removing function. Each change kept its unit's
ports, timing and results, passed its unit testbench and the top-level
testbench, and is recorded in the unit's own run record. The largest single
saving came from triplicated registers written every cycle: a constant write
enable on `tmr_register` does not reach into its kept copies, so each copy
kept a feedback multiplexer of two LUT4 a bit. Such registers are now
`tmr_load_register` (`rtl/common`), which folds the hold into the next value
from the voted state.

| Unit | Netlist 3 | Netlist 5 | Change | Record |
|---|---|---|---|---|
| Link receivers, deskew, CRC | 22,778 | 19,688 | one deskew row encoder, shared correction terms, smaller training vote | `runs/ooc-link.md`, `runs/ooc-link-compact.md` |
| Datapath | 18,904 | 14,470 | grouped candidate selection, merge-tree crossbar, narrower rounding | `runs/ooc-datapath.md` |
| Register file | 10,942 | 9,866 | shared table counter, split ECC sort, one-hot table read, always-loaded copies | `runs/ooc-control.md` |
| History and readout | 9,230 | 6,079 | always-loaded copies, one correcting stage per reader | `runs/ooc-readout.md` |
| Register bus | 3,498 | 3,514 | none | |
| Transmitters | 1,679 | 1,717 | ring release through a falling-edge flop | |
| Clock unit | 1,691 | 1,693 | none | |
| Decision, board services | 1,357 | 1,128 | none | |
| Top level's own logic | 236 | 158 | | |
| Total, LUT4 + 2 x CCU2C | 70,315 | 58,313 | | |

Netlist 4 (commit 6a2bca0) held the link, readout and datapath changes and
gave 60,431. Netlist 5 is commit 27bba47, synthesized in 18.5 minutes. It has
48,609 LUT4, 4,852 CCU2C, 54,827 flip-flops, 155 DP16KD, 95 MULT18X18D and 54
DPR16X4, which nextpnr packs into 62,289 of 83,640 logic cells (74 %). Two
later commits change a few flip-flops of the ring releases (62bf4a3 and
ee06625) and no other logic, and were not synthesized for place and route.
The synthesis of the landed commit gives 58,562 LUT4 equivalents and 62,544
packed logic cells.

## Place and route of netlists 4 and 5

Every run used the real LPF and `--85k --package CABGA381 --speed 8`. Runs 5
were made on netlist 4 while netlist 5 was being cut, runs 6 on netlist 5.
Runs 6f and 6g used `flow/pnr.sh` as committed in a827dc9, the others the
`flow/pnr.sh` of 27bba47 with the placer, router and scripts named, or, for
6b, 6c and 6e, the same nextpnr command with the options named.

| Run | Netlist | Placer, router, copy regions, seed | Outcome |
|---|---|---|---|
| 5a | 4 | static, router2, none, 1 | placed (annealing 893 s); router2 fell to 1,953 overused wires at iteration 19 and rose to 6,852 by iteration 33, stopped |
| 5b | 4 | static, router2, four-row stripes, 2 | legalisation into the stripes took the wire length from 542,000 to 998,000, then the annealing stayed at its first iteration for 25 minutes, stopped |
| 5c | 4 | heap, router2, none, 3 | placed in about an hour; router2 fell to 7,273 at iteration 12 and rose to 10,013 by iteration 18, stopped |
| 5d | 4 | static, router2, boxes from 5a's placement, 4 | 193 registers constrained; strict legalisation did not finish in 30 minutes, stopped |
| 6a | 5 | static, router2, none, 1 | placed; 21,000 to 24,000 overused wires at iterations 7 to 11, stopped |
| 6b | 5 | static, router2 with congestion maps, none, 5 | placed; 12,300 to 13,100 overused wires at iterations 9 to 13, stopped |
| 6c | 5 | static, placement only, none, 6 | RAM legalisation stayed at 15.5 % overlap for 25 minutes, stopped |
| 6d | 5 | static, router1, none, 7 | placed; router1 still had 97,500 of 263,800 arcs left after 82 minutes of routing, stopped |
| 6e | 5 | heap with `--placer-heap-beta 0.75`, router2, none, 8 | placed in about 40 minutes; 24,300 overused wires at iteration 6, stopped |
| 6f | 5 | static, router1, none, 9 | placed; 138 arcs left after 45 minutes of routing, still rerouting them when this record was written |
| 6g | 5 | static, router1, none, 10 | placed (annealing 650 s) and every arc routed in 1,654 s, 47 minutes in all; three clock nets had no global line, so the routing check failed and no routed netlist or bitstream was written |

router2 lowers its overuse for ten to twenty iterations and then raises it
again on every placement, with or without copy regions. Its congestion maps
(run 6b, iteration 6) put most of the overuse in the middle of the die,
columns 56 to 104 and rows 40 to 56, between the DSP and EBR rows where the
datapath sits. By net, the datapath (7,949), the receivers (7,331), the
readout (4,563) and the register file (4,195) share it, and the single
worst net is `aligned.valid`, which enables about a thousand registers of
the datapath and the history. router1 finished what router2 could not, on one of three placements (run
6g), but the image is still not fully routed. nextpnr gives a global line
between 0 and 7 to every clock that reaches a pin it does not count as a
clock pin, which includes the clock pins of DP16KD and MULT18X18D and the
inputs of DCSC, and when those eight lines are used up it skips the clock
without a message. The image has ten such clocks: the four PLL outputs that
the two DCSC switches take, `core_clk` and `ctrl_clk` (table and histogram
EBRs, multipliers), `sclk_left` and `sclk_right` (deskew EBRs) and
`eth_rx_clk` and `eth_tx_clk` (register bus FIFOs). `sclk_tx` took one of the
eight lines as well, although it needs none. The last three in nextpnr's
order were left out, and `flow/check_routing.py` caught them after routing:

```
Info:     routing clock net sclk_right using global 7
Info:     routing clock net u_clocks.ref_global using global 8
check_routing: net eth_rx_clk with 720 loads has no routing
check_routing: net eth_tx_clk with 2210 loads has no routing
check_routing: net sclk_left with 11569 loads has no routing
check_routing: 3 unrouted nets
```

The clocking trial has the same clock nets, but without the EBRs and
multipliers most of them reach no such pin, so it did not meet this. The fix must bring the count to eight: feeding the
backup input of the core switch from the `eth_tx_clk` buffer, which carries
the same local PLL output, saves one line, and moving the register bus's
receive EBR port into the transmit clock domain behind a small flip-flop
FIFO saves another. Neither was made in this round.

Run 6g's timing is therefore without the clock tree of those three nets. It
is the first full-size routed timing of the image:

```
ERROR: Max frequency for clock                'core_clk': 54.63 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock               'sclk_left': 85.97 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock              'sclk_right': 108.75 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                 'sclk_tx': 159.13 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                'ctrl_clk': 75.94 MHz (PASS at 62.50 MHz)
Info: Max frequency for clock              'eth_tx_clk': 128.14 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock              'eth_rx_clk': 141.34 MHz (PASS at 125.00 MHz)
```

| Clock | Worst path | Logic | Routing | Cause |
|---|---|---|---|---|
| core_clk | `locked_core` synchronizer to `latency_unverified` in `link_rx_all` | 6.76 ns | 11.54 ns | the arrival-phase check of all thirteen links in one cycle, through carry chains, for a flag that only has to settle within a few frames |
| sclk_left | `left_phase_count` copy to the training enables of link 8's pairs | 1.84 ns | 9.80 ns | one shared phase counter drives the training logic of every left receiver across the left half |
| sclk_right | `right_phase_count` copy to a deskew row reset of link 4 | 1.40 ns | 7.79 ns | the same on the right |
| ctrl_clk | `table_select` copy to a fit table's port enable | 3.45 ns | 9.71 ns | the table select decoded once and sent to 60 table RAMs |

All four are long routes from one shared register to many sinks, or a long
cone for a slow flag. After this run the latency check was spread over three
register stages, with the right links compared pair by pair; no full-size
run has timed that yet. Giving each receiver its own copy of the phase count
(or one more register stage near it) is the next change. Hold is not reported, because nextpnr
stopped at the failed routing check before its final report.

The placer's estimates after placement hardly moved with the area:

```
                netlist 4, 5a   netlist 5, 6f   netlist 5, 6g
core_clk        60.52 MHz       59.88 MHz       59.09 MHz       (125)
ctrl_clk        48.95 MHz       68.08 MHz       73.29 MHz       (62.5)
sclk_left       71.49 MHz       58.52 MHz       65.84 MHz       (125)
sclk_right      95.25 MHz       70.84 MHz       74.81 MHz       (125)
eth_rx_clk     108.26 MHz      114.47 MHz      104.68 MHz       (125)
```

So the slow paths are not a matter of fill alone, as the routed paths above show.

![Placement of run 6g](full-size-placement.png)

The picture is drawn by `flow/placement.py` from the sites that
`flow/placement_dump.py` wrote before routing. Logic tiles are grey-blue,
EBR orange, DSP purple, and copies 0, 1 and 2 of the triplicated registers
red, green and blue. The logic fills the whole die, and the copies sit
wherever their consumers pulled them.

## Complete routing, netlist 6

Netlist 6 is commit 6c39027, synthesized in 17.9 minutes. It holds the
three-stage latency check of fad7c23, the ring release fixes, the clock line
fix below and a registered copy of the side's frame phase in each link. It
has 48,916 LUT4 and 4,871 CCU2C (58,658 LUT4 equivalents), 55,168
flip-flops, 155 DP16KD, 95 MULT18X18D and 54 DPR16X4, packed into 62,500 of
83,640 logic cells (74.7 %).

The clock line fix brings the clocks that reach EBR, multiplier or DCSC pins
down to eight. The core switch's backup input now comes from the
`eth_tx_clk` buffer, which carries the same local PLL output, and the
register bus writes its request FIFO on `eth_tx_clk` behind an event FIFO.
The buffers of those eight clocks are named so that nextpnr, which takes
buffers in reverse order of name, serves them first. `flow/check_globals.py`
repeats nextpnr's allocation before placement. On netlist 5 it failed with
the same three clocks that run 6g lost (`nextpnr-ecp5 ... --json netlist 5
--pre-place flow/check_globals.py`, exit code 1):

```
check_globals: clock sclk_left reaches DP16KD.CLKA but lines 0 to 7 are taken
check_globals: clock eth_rx_clk reaches DP16KD.CLKA but lines 0 to 7 are taken
check_globals: clock eth_tx_clk reaches DP16KD.CLKA, DP16KD.CLKB but lines 0 to 7 are taken
check_globals: 14 clock buffers, 3 problems
```

On netlist 6 it passes, and nextpnr's own allocation in the runs below is
the same:

```
check_globals: line  4 core_clk (fabric)
check_globals: line  5 sclk_right (fabric)
check_globals: line  6 sclk_left (fabric)
check_globals: line  7 eth_tx_clk (fabric)
check_globals: line  8 sclk_tx (clock pins only)
check_globals: 13 clock buffers, 0 problems
```

Six seeds were started side by side with `flow/pnr.sh` of 6c39027 (static
placer, router1, no copy regions), the same command as `make pnr SEED=n
TMR_REGIONS=0`.

| Run | Seed | Outcome |
|---|---|---|
| 7a | 1 | placed (annealing 888 s), routed in 3,393 s, 84 minutes in all; every net routed, no hold violation, setup failed on four clocks, so nextpnr exited with an error and `flow/pnr.sh` did not pack |
| 7b | 2 | placed (annealing 751 s), routed in 5,227 s; every net routed, setup failed on four clocks |
| 7c | 3 | stopped after 91 minutes of routing with 29,900 arcs left |
| 7d | 4 | placed (annealing 721 s), routed in 4,866 s; `flow/clock_paths.py` failed the left divider release (4.44 ns against 4 ns), so no report was written |
| 7e | 10 | stopped after 93 minutes of routing with 85,900 arcs left |
| 7f | 11 | stopped after 92 minutes of routing with 46,700 arcs left |

Run 7a is the first complete routing of the image. router1 needed about 40
minutes for all but a few hundred arcs and 23 more for those, which fought
over the congested middle of the die. `flow/check_routing.py` found no
unrouted net and `flow/clock_paths.py` no failure. The routed timing
against run 6g (which lacked three clock trees):

| Clock | Target | Run 6g | Run 7a | Setup slack, run 7a |
|---|---|---|---|---|
| core_clk | 125 MHz | 54.63 MHz | 99.30 MHz | -2.07 ns |
| sclk_left | 125 MHz | 85.97 MHz | 93.84 MHz | -2.66 ns |
| sclk_right | 125 MHz | 108.75 MHz | 117.88 MHz | -0.48 ns |
| eth_rx_clk | 125 MHz | 141.34 MHz | 116.05 MHz | -0.62 ns |
| eth_tx_clk | 125 MHz | 128.14 MHz | 125.52 MHz | 0.03 ns |
| sclk_tx | 125 MHz | 159.13 MHz | 168.86 MHz | 2.08 ns |
| ctrl_clk | 62.5 MHz | 75.94 MHz | 79.67 MHz | 3.45 ns |

nextpnr reports no hold violation (it prints a count only when there is
one). Without `--timing-allow-fail`, which the
flow never uses, nextpnr ends with an error when setup fails, so the flow
stops before ecppack. `ecppack --compress` on run 7a's `routed.config`, run
by hand, packed a bitstream of 1,698,715 bytes; it is not committed and not
a release result. The worst path of each failing clock:

| Clock | Worst path | Logic | Routing | Cause and change |
|---|---|---|---|---|
| core_clk | `alignment_core` to `alignment_phase` in `link_rx_all` | 3.66 ns | 6.01 ns | the alignment point divided by ten in one cycle through carry chains; now a compare stage and a remainder stage (b9bf3d1) |
| sclk_left | `run_length` to `best_end` in pair 1 of link 0 | 1.08 ns | 9.18 ns | five LUT levels of the training vote, with two hops of 3.6 and 3.2 ns inside one pair's logic; not changed |
| eth_rx_clk | RGMII data register to the event FIFO | 1.44 ns | 6.78 ns | the frame start decode and the drop logic between the I/O register and the FIFO; the events are now registered once (b9bf3d1) |
| sclk_right | link 4's phase copy to `best_end` in pair 1 | 1.26 ns | 6.83 ns | the phase decode into the pass logic of the training vote; not changed |

Logic is the LUT and carry delay, without the 0.40 ns clock-to-output of
the first flip-flop.

Runs 7b and 7d confirm the picture and add two findings:

| Clock | Run 7a | Run 7b | Run 7d |
|---|---|---|---|
| core_clk | 99.30 MHz | 97.60 MHz | 94.05 MHz |
| sclk_left | 93.84 MHz | 83.30 MHz | 100.62 MHz |
| sclk_right | 117.88 MHz | 113.13 MHz | 116.04 MHz |
| eth_rx_clk | 116.05 MHz | 101.09 MHz | 93.92 MHz |
| eth_tx_clk | 125.52 MHz | 132.84 MHz | 132.15 MHz |
| ctrl_clk | 79.67 MHz | 83.26 MHz | 81.66 MHz |

In run 7b the worst `sclk_left` path starts at link 0's phase copy and ends
in link 3's training logic. Synthesis had merged the per-link phase
registers of each side into one, because their inputs are equal, so the
copies did not exist in netlist 6. Each copy is now a kept module
(`link_phase_copy`, 53f9543). In run 7d the left divider release took
4.44 ns from a multiplexer 48 columns from the divider, which the placer had
pulled towards the core logic, and `flow/clock_paths.py` failed the run as
it should:

```
clock_paths: FAIL left_divider_reset -> u_clocks.tree.left_divider: 4.44 ns, limit 4.0 ns
clock_paths: 10 paths, 1 failures
```

`flow/release_boxes.py` now constrains each release driver and its flops to
a box beside the divider before placement. On the clocking trial the two
releases then took 0.88 and 0.99 ns. nextpnr prints a hold line only when
it finds a violation, after its critical path reports; the final reports of
runs 7a, 7b and 7d have none. The phase copies removed run 6g's shared-counter paths: the left and right
worst paths now start inside one receiver. Their routing is still most of
the delay, and the receiver alone reaches 177.7 MHz out of context
(`runs/ooc-link-compact.md`), so the loss is in placement at full size. The
routed clock crossings are all below 8.3 ns (`ctrl_clk` to `core_clk`), and
the divider release paths are 1.88 ns (left) and 1.55 ns (transmit) against
the 4 ns limit.

![Placement of run 7a](placement/run-7a.png)

## Netlist 7

Netlist 7 is commit b9bf3d1 (58,707 LUT4 equivalents, 55,184 flip-flops).
It adds the two-stage alignment point and the registered receive events to
netlist 6, and still has the merged phase copies. Its runs started before
`flow/release_boxes.py` existed.

| Run | Seed | Outcome |
|---|---|---|
| 8a | 1 | routed in 1,872 s; `flow/clock_paths.py` failed both releases (left 4.14 ns, transmit 4.95 ns against 4 ns) |
| 8b | 2 | routed in 2,207 s; every net routed, no hold violation, setup failed on three clocks |
| 8c | 3 | stopped after 56 minutes of routing with 119,300 arcs left |
| 8d | 4 | routed in 5,260 s; every net routed, no hold violation, setup failed on five clocks (`eth_tx_clk` 113.01 MHz) |
| 8e | 5 | stopped after 60 minutes of routing with 151,600 arcs left |
| 8f | 7 | routed in 2,847 s; every net routed, no hold violation, setup failed on four clocks |

| Clock | Run 8a | Run 8b | Run 8d | Run 8f |
|---|---|---|---|---|
| core_clk | 116.58 MHz | 117.84 MHz | 112.42 MHz | 120.74 MHz |
| sclk_left | 95.69 MHz | 98.87 MHz | 93.53 MHz | 81.20 MHz |
| sclk_right | 120.61 MHz | 110.80 MHz | 122.17 MHz | 111.06 MHz |
| eth_rx_clk | 107.47 MHz | 157.73 MHz | 99.77 MHz | 99.13 MHz |
| eth_tx_clk | 140.49 MHz | 127.73 MHz | 113.01 MHz | 131.91 MHz |
| ctrl_clk | 88.08 MHz | 89.49 MHz | 87.10 MHz | 92.17 MHz |

The alignment path is gone, and `core_clk` rose from 94 to 99 MHz on
netlist 6 to 112 to 121 MHz. In run 8b its worst path runs from one copy of
the core frame counter back into the same copy (1.94 ns logic, 6.15 ns
routing), but through LUTs named after the readout sender's phase sum:
synthesis shared the same compare of the frame phase between the two units,
so the counter's next value takes a detour to wherever the sender sits. In
run 8f it is a route between copies of the history sweep state (1.44 and
6.45 ns). `eth_rx_clk` is met on one seed and misses on two,
where the route from the RGMII input register to the MAC address compare
takes up to 8.5 ns. The receivers' paths still run from the merged phase
copy of each side into another link's logic. Every worst path of these runs
is at least three quarters routing, so what is left is mostly placement:
copies of one register, the pins and their first logic, and one side's
receivers are placed far apart.

## Netlist 8

Netlist 8 is commit 53f9543 (58,905 LUT4 equivalents, 49,155 LUT4 and 4,875
CCU2C, 55,319 flip-flops, 155 DP16KD, 95 MULT18X18D, 54 DPR16X4). It adds
the kept per-link phase copies and the stored phases to netlist 7, and its
runs use `flow/release_boxes.py`. With boxes of 8 columns and 6 rows, the
static placer's strict legalisation of seeds 1, 3 and 5 had not finished
after 25 minutes; those three were stopped and started again with boxes of
16 columns and 12 rows, the size now committed (78f0587), and all three
legalised. Seeds 2, 4 and 6 kept the small boxes.

| Run | Seed, box | Outcome |
|---|---|---|
| 9a | 1, 16 x 12 | placed (annealing 894 s), routed in 1,694 s; every net routed, no hold violation, setup failed on three clocks |
| 9b | 2, 8 x 6 | placed (annealing 742 s), routed in 3,986 s; every net routed, no hold violation, setup failed on four clocks |
| 9c | 3, 16 x 12 | placed (annealing 777 s), routed in 4,459 s; every net routed, no hold violation, setup failed on four clocks |
| 9d | 4, 8 x 6 | stopped after 115 minutes of routing with 31,600 arcs left |
| 9e | 5, 16 x 12 | stopped after 64 minutes of routing with 155,600 arcs left |
| 9f | 6, 8 x 6 | stopped after 106 minutes of routing with 136,700 arcs left |

| Clock | Run 9a | Run 9b | Run 9c |
|---|---|---|---|
| core_clk | 107.14 MHz | 103.27 MHz | 105.90 MHz |
| sclk_left | 100.98 MHz | 80.61 MHz | 97.36 MHz |
| sclk_right | 110.85 MHz | 117.55 MHz | 104.56 MHz |
| eth_rx_clk | 154.97 MHz | 140.19 MHz | 133.01 MHz |
| eth_tx_clk | 132.21 MHz | 121.95 MHz | 122.79 MHz |
| ctrl_clk | 87.18 MHz | 82.87 MHz | 91.49 MHz |
| sclk_tx | 162.89 MHz | 174.73 MHz | 171.94 MHz |

Both divider releases now stay inside their bound in every routed run
(left 1.20 to 1.29 ns, transmit 1.15 to 1.23 ns in runs 9a to 9c). The
receivers' worst paths start at a link's own phase copy or inside one pair, and each has one hop of 3 to 4 ns onto the
flip-flops of the training vote, which the placer put away from their
logic (run 9a: link 8 on the left, 1.44 ns logic and 8.07 ns routing; link
7 on the right, 1.26 and 7.37 ns). The `core_clk` worst path of run 9a runs
from the datapath's result register into the z histogram's window compare
of the decision unit (2.56 ns logic, 6.38 ns routing, no single long hop).

Netlist 8 is slower on `core_clk` than netlist 7 (103 to 107 MHz against
112 to 121 MHz). It adds 135 flip-flops, in the phase copies and the stored
phases, and run 9a's worst `core_clk` path does not pass through them, so
we take the difference for placement spread between runs. The worst paths
of runs 9b and 9c were not read, and the difference was not studied
further.

![Placement of run 9a](placement/run-9a.png)

Every run of netlists 6 to 8 that reached placement has its picture in
`runs/placement/`.

## Floorplan and copy regions, netlist 8

These runs tried the floorplan and the copy regions by unit of `flow/floorplan.py` and
`flow/copy_regions.py` on netlist 8, with `flow/pnr.sh` of the commit named in each row (static
placer, router1, one core each, up to six side by side on a machine that other jobs loaded to
about 30). Runs with copy regions took their boxes from the placement of run 9a, which had no
regions, because no floorplan placement existed yet. Netlist 8 still has the 54 distributed RAM
cells and the per-link training of every receiver, so its receivers are larger than the next
netlist's, and its timing is not the answer for the target.

The floorplan of 9c4767d gave these regions at 80 % fill of the binding resource:

```
floorplan: left_band X2-32/Y2-93, 14 members, logic 13821/21080, flip-flop 16722/21080, EBR 13/52
floorplan: right_band X109-124/Y2-93, 9 members, logic 6018/10880, flip-flop 8682/10880, EBR 8/24
floorplan: datapath X26-99/Y10-58, 1 members, logic 14247/26048, flip-flop 11456/26048, EBR 60/64, multiplier 95/96
copy_regions: 21 units, 63 regions, 14460 copy cells at fill 0.50
```

| Run | Seed | Regions (flow commit) | Outcome |
|---|---|---|---|
| 10a | 1 | floorplan and copy boxes (9c4767d) | strict legalisation of all 79,330 cells not finished after 31 minutes, stopped |
| 10b | 2 | the same | not finished after 30 minutes, stopped |
| 10c | 3 | the same, placement only | not finished after 18 minutes, stopped |
| 10d | 4 | the same, placement only | not finished after 18 minutes, stopped |
| 10e | 1 | floorplan alone (9c4767d), placement only | not finished after 29 minutes, stopped |
| 10f | 6 | floorplan alone (9c4767d) | not finished after 29 minutes, stopped |
| 10g | 3 | floorplan at 65 % fill, cells named outside their unit joined (999ae53), placement only | not finished after 18 minutes, stopped |
| 10h | 3 | copy boxes alone, 6 units and 18 regions (999ae53), placement only | not finished after 20 minutes, stopped |
| 10i | 1 | floorplan alone, tied groups kept together (34333fc), placement only | not finished after 52 minutes, stopped |
| 10j | 1 | floorplan and copy boxes, tied groups kept together (34333fc) | not finished after 22 minutes, stopped |
| 10k | 2 | the same | not finished after 9 minutes, stopped to free a core |
| 10l | 4 | copy boxes alone, tied groups kept together (34333fc), placement only | not finished after 55 minutes, stopped |
| 10m | 1 | release boxes alone, as run 9a (34333fc, `FLOORPLAN=0`), placement only | legalised within 7 minutes, to the same wire length as run 9a (773,421), stopped in the annealing |
| 10n | 1 | datapath rectangle alone (`FLOORPLAN_SKIP=left_band,right_band`), placement only | not finished after 23 minutes, stopped |
| 10o | 1 | the two bands alone (`FLOORPLAN_SKIP=datapath`), placement only | not finished after 22 minutes, stopped |
| 10p | 1 | floorplan at 50 % fill (bands X2-51 and X99-124, datapath X19-106), placement only | not finished after 21 minutes, stopped |
| 10q | 1 | copy boxes alone at 25 % fill, 18 regions, placement only | not finished after 23 minutes, stopped |

Every run with a region of its own stalled in the static placer's last step, the strict
legalisation of all 79,330 cells, while run 10m, with the same nextpnr and netlist on the same machine
but only the two release boxes, passed that step in a few minutes. No run with the floorplan or the copy
regions reached the annealing, so there is no placement, no count of copy cells outside their
boxes, no routed figure and no placement picture from these runs.

Two causes were found and fixed before the last runs. First, 2,188 cells carry names of
top-level nets, so they were left free while their neighbours were constrained, which split
carry chains such as `$nextpnr_CCU2C_1002` at the datapath's edge (1,108 of these cells belong
to the datapath). They now join the group
of the cells they connect to. Second, the strict legaliser places a carry chain, a LUT with the
flip-flop on its DI pin and a distributed RAM slice as one group, tries every candidate site
against the region of each member, and has no limit on its attempts for such a group, so a group
whose members carry different regions is tried forever. `flow/ties.py` now gives each such group
one region (27 cells moved by the floorplan, 231 cells joined to their copy's box). Runs 10i to
10q have both fixes and still stalled, with one region (the datapath, 10n), with the bands only
(10o), at half fill (10p) and with 18 large copy boxes (10q). The remaining cause was not found.
The legaliser looks for each cell's site by random draws in a radius that grows slowly around
the cell's position from the spreading step, and accepts only draws inside the cell's region.
If the spreading does not keep constrained cells inside their regions, every such cell needs
many draws, which would fit the slow but otherwise unexplained behaviour. This was not checked.
The HeAP placer (`PLACER=heap`, which `flow/pnr.sh` passes on) handles regions in its own
spreading and was not tried with these regions, because one HeAP placement of this netlist took
about an hour (run 5c).

### Regions of the committed floorplan script

`flow/floorplan.py` of commit 044319a (unchanged since 34333fc but for `FLOORPLAN_SKIP`) was run
again as a pre-place hook, with `flow/check_globals.py` and `CHECK_GLOBALS_ONLY=1` to stop after
it, on netlist 8 and on the netlist of 044319a (the RTL of f704ed3, `runs/clock-crossings.md`).
On netlist 8 it gives the regions that `doc/specification.rst` (Floorplan) derives:

```
floorplan: left_band X2-32/Y2-93, 14 members and 754 cells named outside them, logic 14575/21080, flip-flop 16722/21080, EBR 13/52
floorplan: right_band X109-124/Y2-93, 9 members and 352 cells named outside them, logic 6370/10880, flip-flop 8682/10880, EBR 8/24
floorplan: datapath X26-99/Y10-58, 1 members and 1108 cells named outside them, logic 15355/26048, flip-flop 11456/26048, EBR 60/64, multiplier 95/96
floorplan: 3 regions, 73382 cells constrained at logic fill 0.80
```

The smaller receivers of the shared training engines narrow both bands on 044319a, and the left
band now shares only columns 26 and 27 with the datapath:

```
floorplan: left_band X2-27/Y2-93, 16 members and 466 cells named outside them, logic 12775/17680, flip-flop 14135/17680, EBR 13/44
floorplan: right_band X112-124/Y2-93, 11 members and 176 cells named outside them, logic 5466/8840, flip-flop 7004/8840, EBR 8/16
floorplan: datapath X26-99/Y10-58, 1 members and 1381 cells named outside them, logic 15808/26048, flip-flop 11490/26048, EBR 60/64, multiplier 95/96
floorplan: 3 regions, 66854 cells constrained at logic fill 0.80
```

Neither was placed. The global line allocation was the same on both netlists.

### Checks seen to fail

Every check after routing was run on run 9a's routed design with `flow/recheck.sh`, once as it
is and once with lowered limits and a planted crossing
(`RIGHT_RELEASE_LIMIT_NS=5.0 BRIDGE_MARGIN_NS=0.6 EDGE_DATA_LIMIT_NS=3.0 EDGE_RESET_LIMIT_NS=4.0
RING_LIMIT_NS=2.0 CROSSING_PLANT='^u_datapath\.result'`, which moves the datapath's result
register to a clock of its own).

| Check | Run 9a as routed | Bad input | Result on the bad input |
|---|---|---|---|
| divider releases | 1.29, 1.21 and 6.03 ns against 4, 4 and 8 ns | right limit 5 ns | FAIL, 6.03 ns |
| ring bridge sets | 0.74 and 0.92 ns against 1.29 and 1.21 ns | limit 0.6 ns lower | FAIL on all four flops |
| gearing data, 214 routes | worst 3.09 ns against 4 ns | limit 3 ns | FAIL |
| gearing resets, 37 routes | worst 4.80 ns against 8 ns | limit 4 ns | FAIL on nine |
| clock crossings | 2,572 flops in 53 groups, 7 groups bare | planted crossing, ring limit 2 ns | FAIL, both planted directions bare, both rings over |
| copy sites (`check_tmr_sites.py`) | | run 9a's placement against the boxes | FAIL, 13,974 of 14,460 copy cells outside |
| region nets (`region_nets.py`) | 107 buses cross a region edge (regions of 999ae53 on run 9a's routing) | without `--report-only` | FAIL, 95 not registered at both ends |
| seed table (`seeds_report.py`) | | runs 9a and 9b, which have no check records | FAIL |

`tools/check_lutram.py` fails on netlist 8 itself, which was made before the rings moved to
flip-flops:

```
check_lutram:    8 TRELLIS_DPR16X4 in u_receivers.marker_ring.entry
check_lutram:   13 TRELLIS_DPR16X4 in u_transmitters.builder.queue
check_lutram:   33 TRELLIS_DPR16X4 in u_transmitters.entry_ring.entry
check_lutram: FAIL, 54 distributed RAM or unmapped memory cells in ztrig_top (111062 cells walked)
```

On commit 286834c it passes with `no distributed RAM in ztrig_top (115142 cells walked)`.

The seven bare groups of run 9a are real findings for the RTL, not failures of the check:

```
crossings: core_clk -> ctrl_clk, bare, 374 flops, worst 5.97 ns (no rule) FAIL
crossings: ctrl_clk -> core_clk, bare, 58 flops, worst 8.85 ns (no rule) FAIL
crossings: sclk_left -> core_clk, bare, 9 flops, worst 4.19 ns (no rule) FAIL
crossings: sclk_left -> ctrl_clk, bare, 9 flops, worst 2.87 ns (no rule) FAIL
crossings: sclk_right -> core_clk, bare, 4 flops, worst 3.82 ns (no rule) FAIL
crossings: sclk_right -> ctrl_clk, bare, 4 flops, worst 3.01 ns (no rule) FAIL
crossings: u_clocks.osc_clk_global -> ctrl_clk, bare, 9 flops, worst 5.21 ns (no rule) FAIL
```

The `sclk_*` groups and the `osc_clk` group are votes of three copies in front of a
synchronizer's first flop (`locked_core_sync`, `locked_status`, `status_sync`), which is logic
that can glitch in front of a synchronizer. `core_clk -> ctrl_clk` is the core soft reset
reaching the next-state logic of `ctrl_clk` registers (`u_spi_divider` and others), and
`ctrl_clk -> core_clk` is the register bus address reaching the enables of `core_clk` registers
(`u_histograms` host access) rather than only their data. The other 46 groups match their rule
within the limit: 1,057 synchronizer flops, 539 ring or RAM reads, 270 resets, 136 FIFO storage
reads, 81 qualified captures and 22 Gray-code bits.

## Netlist 9

Netlist 9 is commit ba00932: the shared training engines, the rings and the
transmit queue in flip-flops, the complete deskew scrub, the healing
prescalers, the triplicated register bus executor (before its timing
rework), the frame path's arrival registers and the readout area cut. It
has 60,064 LUT4 equivalents (50,986 LUT4 and 4,539 CCU2C), 55,575
flip-flops, 155 DP16KD, 95 MULT18X18D and no distributed RAM, and nextpnr
packs it into 63,322 of 83,640 logic cells (75 %). `make synth-check`
passed on it: 0 pin errors, 210 triplicated registers with 10,944
flip-flops, no distributed RAM, 8 clocks on global lines 0 to 7.

Per unit, against the requirements' estimates (LUT4 equivalents, EBR and
multipliers from the netlist by hierarchy, `u_receivers` with its deskew
RAMs):

| Requirements' unit | Estimate (LUT, RAM, mult) | Netlist 9 instances | Netlist 9 (LUT4 eq., EBR, mult) | Netlist 8 |
|---|---|---|---|---|
| LVDS receiver, deskew, CRC | 8,400, 12, 0 | `u_receivers` | 16,986, 21, 0 | 20,084 |
| Track phi prediction | 6,000, 16, 32 | `u_phi_predict`, `u_segment_phi` | 4,072, 32, 68 | 3,939 |
| Stereo-to-axial crossbar | 12,000, 8, 16 | four `g_crossbar`, `u_candidate_z`, `u_candidate_select` | 7,232, 8, 8 | 7,198 |
| Stereo z fit | 10,400, 16, 48 | `u_track_fit` | 2,760, 20, 19 | 2,680 |
| z histogram and window count | 2,000, 4, 0 | `u_decision.u_zhist` | 433, 0, 0 | 420 |
| Event-time finder | 1,500, 2, 0 | `u_decision.u_event_time` | 180, 0, 0 | 147 |
| ECC and scrubber | 3,000, 0, 0 | `u_registers.u_ecc_counters` | 3,041, 0, 0 | |
| Triplicated control, voters | 5,400, 0, 0 | rest of `u_registers`, `u_clocks`, `u_board_registers` | 8,873, 4, 0 | |
| History, readout, register bus | 4,000, 60, 0 | `u_readout`, `u_regbus` | 13,226, 70, 0 | 9,838 |
| not in the table | | `u_transmitters`, `u_periph`, datapath and top glue | 3,261 | |
| Total | 52,700, 118, 96 | | 60,064, 155, 95 | 58,905 |

The receivers lost 3,100 LUT4 equivalents and 5,600 flip-flops to the
shared training, less what the deskew scrub of unused rows added back
(about 100 LUT4 a stereo link). The register bus more than doubled
(3,771 to 8,310) with its triplicated engine and master, its check codes
and the request FIFO sweep, and the readout unit went from 6,067 to 4,916.
The register file's monitoring histograms (1,522 LUT4 equivalents, 4 EBR)
are counted with the control. The history, readout and register bus group
is 3.3 times its estimate, most of it the register bus's protection: about
3,000 of the register bus's LUT4 are one voter and one load multiplexer per
protected bit (1,533 bits after the timing rework, `runs/ooc-regbus.md`).

### Runs without regions

Runs 11a to 11d are `flow/pnr.sh` with `FLOORPLAN=0` and no copy regions
(static placer, router1), seeds 1 to 4 side by side with up to three
other nextpnr runs and the testbenches of the day on the machine. All four
legalised within 10 minutes and reached the router; their placer
estimates of the clocks before routing were:

| Clock | 11a | 11b | 11c | 11d |
|---|---|---|---|---|
| core_clk | 85.3 MHz | 96.6 MHz | 97.8 MHz | 72.1 MHz |
| sclk_left | 92.7 MHz | 94.3 MHz | 89.4 MHz | 78.0 MHz |
| sclk_right | 112.3 MHz | 106.8 MHz | 112.8 MHz | 87.3 MHz |
| eth_tx_clk | 79.9 MHz | 58.7 MHz | 106.4 MHz | 72.7 MHz |
| eth_rx_clk | 90.3 MHz | 86.8 MHz | 92.4 MHz | 98.0 MHz |
| sclk_tx | 142.5 MHz | 122.6 MHz | 131.5 MHz | 113.0 MHz |
| ctrl_clk | 67.4 MHz | 69.3 MHz | 71.0 MHz | 62.2 MHz |

router1 had not finished any of the four when they were stopped at the end of the working
session, after 114 to 121 minutes of routing, with 32,266, 120,723, 55,639 and 92,047 arcs
left to route in 11a to 11d. Of the six runs of netlist 8, three routed in 28 to 74 minutes
and three did not finish in 64 to 115, so the routed figures and worst paths of netlist 9 are not known. The pictures
below and in `runs/placement/run-11b.png` to `run-11d.png` are of the placements before routing.

![Placement of run 11a](placement/run-11a.png)

### Regions with the HeAP placer

The static placer stalled on every run of netlist 8 with a region of its
own (runs 10a to 10q). Its strict legaliser searches for a cell's site
around the cell's position from the spreading step, which does not keep
constrained cells inside their regions, so this matches the stall. The
HeAP placer, which `flow/pnr.sh` runs with `PLACER=heap`, was tried on
netlist 9 instead, with the copy boxes taken from run 11b's placement.
`flow/copy_regions.py` first left four units without boxes, because a
free unit's boxes had taken the room of the receivers' boxes in the left
band, so the units inside a floorplan region now get their boxes first
and the search covers the whole die (075f38f).

| Run | Regions | Outcome |
|---|---|---|
| 11e | floorplan at 80 % (bands X2-27 and X112-124, datapath X26-99/Y10-58) | HeAP's legaliser gave up after 22 minutes: no legal site for a LUT of link 4's deskew count in the right band |
| 11f | copy boxes alone, 7 units and 21 regions | gave up after 20 minutes on a carry cell of the packer (`$nextpnr_CCU2C_1512`) |
| 11g | floorplan at 80 % with copy boxes, 24 units | stopped by the four units without boxes, before the fix above |
| 11g2 | floorplan at 80 % with copy boxes, after the fix | stopped after 5 minutes, because 11e had failed with the same floorplan |
| 11h | floorplan at 60 % (bands X2-35 and X108-124) with copy boxes, 24 units and 72 regions | gave up after 15 minutes: no legal site for a tap copy of link 9's first pair, whose boxes are 4 by 3 tiles |

Both placers therefore fail to place this netlist with any of the regions,
the static one by not finishing and HeAP by exhausting its attempts on a
single cell. In 11e the right band held its flip-flops at 76 % and its
logic at 57 %, and in 11h the failing cell's boxes are the smallest the
script makes. Both fit a legaliser that has to put a slice's two
flip-flops with the same clock, clock enable and set or reset into a
small area, which the fill of the script does not count. That was not
confirmed. No run with regions has a placement, a count of copy cells
outside their boxes, a routed figure or a picture.

## Netlists 10 and 11: copy cells locked to their boxes

Netlist 10 is the RTL of f704ed3. Runs 12a to 12d placed it without regions
(static placer, seeds 1 to 4, beside other jobs on a machine with a load of
about 30). Placer estimates ranged over 70.4 to 74.0 MHz on `core_clk`, 84.2
to 111.0 on `sclk_left`, 84.5 to 90.2 on `eth_tx_clk` and 62.7 to 70.2 on
`ctrl_clk`. router1 still had 135,000 to 252,000 arcs to route after about
50 minutes, and the runs were stopped.

Reading nextpnr's packer showed that every logic tile holds one control set
(clock, set or reset and their modes, clock enable per slice), and netlist 8
has 603 control sets, 345 of them with fewer than eight flip-flops. A free
flip-flop of another control set inside a small copy box cannot be moved by
the legaliser, which fits the stalls of runs 10 and 11. Keeping the free
flip-flops out of the box tiles through regions of their own did not help:
HeAP gave up or was still in its first iteration after 60 minutes. So
`flow/copy_regions.py` now binds every copy cell to a site of its box itself
and locks it (`COPY_LOCK=1`, the default), sizing each box for whole tiles
per control set. The first locked run crashed in nextpnr
(`slot == nullptr`, ecp5/arch.h), and `flow/ties.py` turned out to drop the
root of every tied group, so a LUT and the flip-flop it feeds through DI
were never kept together. A locked flip-flop then sat apart from its LUT,
which nextpnr keeps in one cluster. On a small counter design the same lock
gave an unroutable DI arc before the fix and routed after it (bbaecd3).

Netlist 11 is the RTL of 99baafb (the copy module fold and the register bus
header RAM): 49,510 LUT4, 4,683 CCU2C (58,876 LUT4 equivalents), 54,204
flip-flops, 156 DP16KD and 95 MULT18X18D. Synthesis took 5 minutes on an idle
machine. `make floorplan FLOORPLAN=0` placed it without regions in 9.7
minutes, and `make full FLOORPLAN=0` then ran seeds 1 to 4 (runs 13a to 13d)
with the copies locked. In every seed all 19,254 copy cells and their tied
cells were locked in 69 boxes of 23 units, none was left free, and the
placer legalised the rest:

    copy_regions: 23 units, 19254 copy cells locked to sites in their boxes at fill 0.80, 0 left free
    copy_regions: 0 of 17499 copy cells outside their boxes after placement

This is the first placement with the copies in separate regions. The placer
estimates before routing fell on `ctrl_clk`, where most copies live:

| Clock | unconstrained | 13a | 13b | 13c | 13d |
|---|---|---|---|---|---|
| core_clk | 61.1 MHz | 74.7 MHz | 75.4 MHz | 66.1 MHz | 74.4 MHz |
| sclk_left | 87.8 MHz | 104.2 MHz | 103.5 MHz | 107.8 MHz | 107.0 MHz |
| sclk_right | 77.2 MHz | 100.9 MHz | 97.8 MHz | 97.9 MHz | 107.7 MHz |
| sclk_tx | 105.0 MHz | 92.3 MHz | 94.5 MHz | 107.8 MHz | 103.7 MHz |
| eth_tx_clk | 86.3 MHz | 74.1 MHz | 73.7 MHz | 77.6 MHz | 74.1 MHz |
| eth_rx_clk | 97.1 MHz | 85.3 MHz | 93.3 MHz | 86.2 MHz | 94.7 MHz |
| ctrl_clk | 65.5 MHz | 38.4 MHz | 37.9 MHz | 41.6 MHz | 42.4 MHz |

router1 routes 264,800 arcs. After 85 minutes all four still had 220,000 to
224,000 arcs left and were gaining about 300 an iteration block, so they
were stopped with the working session and give no routed figure. The cause
of the `ctrl_clk` drop was not read from a path report, because nextpnr
reports paths only after routing. A likely one is that each box holds its
copies at 80 % of its sites while the voters and consumers are placed
freely around three boxes side by side.

A placement with the floorplan regions as well (`FLOORPLAN=1`, no copy
boxes, after the tie fix) stayed in the static placer's strict legalisation
of 78,984 cells for 80 minutes and was stopped, as runs 10a to 10q did.

![Placement of run 13a before routing](placement/run-13a.png)

## Netlist 12: routed again, and copy boxes by group

Netlist 12 is the RTL of 690f16a (the held register bus fields taking the
vote back, on top of netlist 11): 49,723 LUT4, 4,689 CCU2C (59,101 LUT4
equivalents), 54,204 flip-flops, 156 DP16KD and 95 MULT18X18D. nextpnr packs
it into 62,487 of 83,640 logic cells (74.7 %). Synthesis took 8 minutes. The
runs below are `flow/pnr.sh` of 5220cd7 with `FLOORPLAN=0` (static placer,
router1, one core each, up to eight runs side by side on an otherwise idle
machine), called by hand so that each run has a folder of its own.

### Per unit

`tools/hierarchy_area.py --depth 2`, grouped as in the table of netlist 9:

| Requirements' unit | Estimate (LUT, RAM, mult) | Netlist 12 (LUT4 eq., EBR, mult) | Netlist 9 |
|---|---|---|---|
| LVDS receiver, deskew, CRC | 8,400, 12, 0 | 17,961, 21, 0 | 16,986 |
| Track phi prediction | 6,000, 16, 32 | 4,075, 32, 68 | 4,072 |
| Stereo-to-axial crossbar | 12,000, 8, 16 | 7,229, 8, 8 | 7,232 |
| Stereo z fit | 10,400, 16, 48 | 2,771, 20, 19 | 2,760 |
| z histogram and window count | 2,000, 4, 0 | 386, 0, 0 | 433 |
| Event-time finder | 1,500, 2, 0 | 230, 0, 0 | 180 |
| ECC and scrubber | 3,000, 0, 0 | 3,071, 0, 0 | 3,041 |
| Triplicated control, voters | 5,400, 0, 0 | 8,785, 4, 0 | 8,873 |
| History, readout, register bus | 4,000, 60, 0 | 11,276, 71, 0 | 13,226 |
| not in the table | | 3,317, 0, 0 | 3,261 |
| Total | 52,700, 118, 96 | 59,101, 156, 95 | 60,064 |

The register bus is 6,369 and the readout 4,907 LUT4 equivalents; the header
RAM took about 1,900 out of the register bus since netlist 9. The receivers
grew by about 1,000 with the lock-check and centring changes of netlist 10.

### Without regions

| Run | Seed | Placement | Routing | Outcome |
|---|---|---|---|---|
| 14a | 1 | 11 min | 5,730 s | every net routed, no hold violation, setup fails on four clocks |
| 14b | 2 | 7 min | router2 on four threads | overuse fell to 18,493 wires at iteration 8 and rose to 25,456 by iteration 15, stopped |
| 14c | 3 | 11 min | 5,173 s | every net routed, no hold violation, setup fails on four clocks |
| 14e | 5 | HeAP | | no legal site for `u_clocks.tree.tx_divider_reset_LUT4_Z` in its release box after 42 s of spreading |

| Clock | Target | 14a | 14c | Netlist 8, run 9a |
|---|---|---|---|---|
| core_clk | 125 MHz | 109.3 MHz | 104.9 MHz | 107.1 MHz |
| sclk_left | 125 MHz | 113.6 MHz | 109.2 MHz | 101.0 MHz |
| sclk_right | 125 MHz | 118.8 MHz | 112.1 MHz | 110.9 MHz |
| eth_tx_clk | 125 MHz | 111.8 MHz | 121.6 MHz | 132.2 MHz |
| eth_rx_clk | 125 MHz | 143.7 MHz | 136.1 MHz | 155.0 MHz |
| sclk_tx | 125 MHz | 130.4 MHz | 130.7 MHz | 162.9 MHz |
| ctrl_clk | 62.5 MHz | 83.6 MHz | 87.0 MHz | 87.2 MHz |

These are the first routed figures since netlist 8, and the best so far on
`sclk_left` and `sclk_right`. Each run took about 1 h 50 min. The checks
after routing passed but for the clock crossings, which fail on the one bare
group of the README's known issues (Clock crossings):

```
clock_paths: release    u_clocks.right_divider_reset -> u_clocks.tree.right_divider: 7.87 ns (limit 8.00 ns)
clock_paths: bridge     tx_divider_reset (sclk_tx) -> u_transmitters.ring_reset.chain_TRELLIS_FF_Q: 1.23 ns (limit 1.25 ns)
clock_paths: 393 paths, 0 failures
crossings: core_clk -> ctrl_clk, bare, 274 flops, worst 5.68 ns (no rule) FAIL
crossings: 2843 crossing flops in 49 groups, 1 failures
```

The right divider release (7.87 ns of 8 ns) and the transmit ring bridge
(1.23 of 1.25 ns) of run 14c are close to their limits.

The worst paths of run 14c, read from the log:

| Clock | Path | Logic | Routing |
|---|---|---|---|
| core_clk | DP16KD read of the arc table `g_arc[14]` of `u_track_fit`, without output register, 56 columns to the LUT of a `partial` syndrome flip-flop | 4.44 ns (4.26 the EBR) | 5.09 ns |
| sclk_left | `hold` of the left training engine through `settled_frame`, `check_full`, `pair_next` and the pair toggle into a copy of `pair_copies`, twelve LUT levels | 2.56 ns | 6.60 ns |
| sclk_right | the same cone of the right engine, from `settled_frame` | 2.36 ns | 6.56 ns |
| eth_tx_clk | a copy of the register bus engine's `u_control` through nine LUT levels of its next state, one hop of 1.94 ns | 2.02 ns | 6.21 ns |

Run 14a has the same three places, with the second stage of the same arc
table (`partial` to `read_uncorrectable` through a carry chain, 9.15 ns) on
`core_clk`. Unlike netlist 8, the worst paths are now logic depth in the
training engines and the register bus engine, and the EBR reads of the
datapath tables, rather than single long hops of a vote.

![Placement of run 14c](placement/run-14c.png)

### Copy boxes by group

With one box per copy and unit (runs 13a to 13d) a vote read three boxes of
up to 30 tiles a side, and `flow/copy_regions.py` put the copy cells at
arbitrary sites of their box, which took the placer's `ctrl_clk` estimate
from 65 to 38 to 42 MHz. The script now gathers the triplicated registers of
a unit into groups of neighbouring registers of at most 160 cells a copy
(`COPY_GROUP`), gives each group three adjacent boxes where the seed
placement put it, and places each copy cell at the free site nearest to its
seed site scaled into the box. A copy that does not lock whole (control sets
and clock enables need more tiles than the fill counts) gets boxes 30 %
larger. On netlist 12, with run 14a's placement as the seed, this gives 51
groups in 23 units, and every copy cell locked inside its box:

```
copy_regions: 1787 tied cells join their copy's box, 0 copy cells tied across boxes stay free
copy_regions: 23 units, 51 groups, 19286 copy cells locked to sites in their boxes at fill 0.80, 0 left free
copy_regions: 0 of 17499 copy cells outside their boxes after placement
```

Before the retry with larger boxes 98 cells of the tap copies of links 7
and 9, in boxes of 3 by 3 tiles, were left free (runs 15a and 15b). The
placer's estimates before routing are now close to those without regions:

| Clock (estimate) | 14a, no regions | 15a, fill 0.8 | 16c | 16d | 17e, fill 0.5 | 17f | 18g, fill 0.35 | 18h |
|---|---|---|---|---|---|---|---|---|
| core_clk | 90.0 | 68.4 | 74.4 | 67.0 | 73.7 | 71.0 | 73.1 | 75.7 |
| ctrl_clk | 69.1 | 66.5 | 69.1 | 71.6 | 71.6 | 63.2 | 70.0 | 65.4 |
| sclk_left | 108.7 | 86.0 | 101.6 | 91.4 | 88.4 | 113.8 | 84.0 | 73.7 |
| eth_tx_clk | 85.8 | 86.8 | 91.7 | 89.7 | 88.8 | 87.8 | 87.4 | 87.8 |

(MHz; the `ctrl_clk` target is 62.5 MHz, the others 125 MHz.)

router1 is much slower on every locked placement. After about 1,340 s of
routing the runs without regions had 106,000 and 127,000 arcs left, run 17e
(fill 0.5) 190,000 and runs 18g and 18h (fill 0.35) 190,000 and 187,000,
and at fill 0.8 each batch of 1,000 arcs took 20 to 116 s against 2 to 15 s.
The fill-0.8 runs were stopped after 30 to 35 minutes of routing with
216,000 to 240,000 arcs left. A lower fill helped at first (at 600 s, 227,000
arcs left at fill 0.8 and 202,000 at 0.5) but not by the time shown above,
so the fill of the boxes is not the main cause. The cause was not found.
The HPWL after legalisation was 842,000 to 854,000 against 781,000 without
regions.

Runs 17e and 17f were stopped after 47 and 49 minutes of routing with 177,500
and 176,400 arcs left, and runs 18g and 18h after 62 and 66 minutes with
166,500 and 137,400 left, to free the machine for the next netlist. Runs 14a
and 14c without regions had finished by 96 and 86 minutes. So no placement
with the copies in their boxes has been routed, and
`flow/check_tmr_sites.py` has still only checked placements.

![Placement of run 18g before routing](placement/run-18g.png)

## Netlist 13: the worst paths of netlist 12 cut

Netlist 13 is the RTL of 89669e7 (59aa1b2 only removes a blank line, and
seed 5 was synthesized from it): 49,523 LUT4, 4,581 CCU2C (58,685 LUT4
equivalents), 53,983 flip-flops, 156 DP16KD and 95 MULT18X18D. It changes
the three places that limited netlist 12:

- The training engines register the conditions of their next state a
  cycle ahead and load their copies from the vote instead of toggling
  them, so the deepest engine path in the whole image went from twelve to
  nine LUT levels (`runs/ooc-link-training.md`).
- The register bus engine registers its lookup checks, checksum term
  select and response checks a cycle ahead (`runs/ooc-regbus.md`, Engine
  next-state depth).
- Each table RAM's word goes into flip-flops with no logic in front, and
  the next stage decodes it whole, so the read still takes three cycles
  (`runs/ooc-datapath.md`, Raw table word).

The runs are `make pnr SEED=n COPY_REGIONS=0` of c3f8b16's flow (static
placer, router1, four runs side by side beside the test command).

| Run | Seed | Outcome |
|---|---|---|
| 19a | 1 | routed in 3,651 s, every net routed, no hold violation, setup fails on two clocks; the right divider release check fails (8.43 ns against 8 ns) |
| 19b | 2 | the static placer's strict legalisation of 79,351 cells had not finished after 37 minutes, stopped (as known issue 8) |
| 19c | 3 | routed in 2,766 s, every net routed, no hold violation, setup fails on three clocks |
| 19d | 4 | placed, then router1 slowed to 264 s a batch of 1,000 arcs and still had 22,900 arcs left after 106 minutes of routing; stopped at the end of the working session |
| 19e | 5 | routed in 3,458 s, every net routed, no hold violation, setup fails on three clocks |

| Clock | Target | 19a | 19c | 19e | Netlist 12, 14a and 14c |
|---|---|---|---|---|---|
| core_clk | 125 MHz | 115.3 MHz | 112.7 MHz | 112.1 MHz | 109.3, 104.9 MHz |
| sclk_left | 125 MHz | 134.8 MHz | 128.4 MHz | 135.3 MHz | 113.6, 109.2 MHz |
| sclk_right | 125 MHz | 125.8 MHz | 117.2 MHz | 137.2 MHz | 118.8, 112.1 MHz |
| eth_tx_clk | 125 MHz | 131.8 MHz | 124.8 MHz | 119.3 MHz | 111.8, 121.6 MHz |
| sclk_tx | 125 MHz | 112.4 MHz | 131.2 MHz | 122.2 MHz | 130.4, 130.7 MHz |
| eth_rx_clk | 125 MHz | 139.6 MHz | 172.6 MHz | 141.1 MHz | 143.7, 136.1 MHz |
| ctrl_clk | 62.5 MHz | 89.4 MHz | 90.4 MHz | 88.6 MHz | 83.6, 87.0 MHz |

Both training clocks now meet 125 MHz on two of three seeds, and
`eth_tx_clk` on one. Every clock but `core_clk` meets it on at least one
seed, but no seed meets every clock, and `core_clk` is at 112.1 to 115.3
MHz. Run 19a's placement put the right divider's release 8.43 ns from its
divider, over the bound of one `core_clk` period that
`flow/clock_paths.py` checks (5.59 and 6.03 ns on runs 19e and 19c):

```
clock_paths: FAIL release u_clocks.right_divider_reset -> u_clocks.tree.right_divider: 8.43 ns, limit 8.00 ns
```

router1 ran much faster on this netlist than on netlist 12: run 19a had
96,000 arcs left after 553 s, where run 14a had 176,000 after 600 s.

The worst paths of run 19c (the other runs below the table):

| Clock | Path | Logic | Routing |
|---|---|---|---|
| core_clk | the deskew reader's shared `read_frame` (X42/Y40) to the `seen` compare of link 9's deskew, 58 columns away on the right | 1.29 ns | 7.58 ns |
| sclk_right | `u_right_soft.held`, the right domain's soft reset, at X28/Y28, to the deskew of link 6 at X103/Y89 | 1.04 ns | 7.49 ns |
| eth_tx_clk | a copy of the register bus engine's control state through its next state | 1.84 ns | 6.18 ns |
| sclk_left | met, 1.65 ns logic and 6.13 ns routing | | |

Run 19a's `core_clk` path runs through the clear state of the monitoring
histograms (`u_registers.u_histograms`, 1.48 ns logic and 7.20 ns routing
over five hops), and its `sclk_tx` path from a copy of the transmit
builder's readout count to the clock enable of the readout queue (1.84 and
7.06 ns). Run 19e has the `read_frame` route of 19c on `core_clk`, the
same builder path on `sclk_tx` and a register bus engine next state on
`eth_tx_clk` (1.84 and 6.55 ns).

The two new limits of run 19c are single long routes from one register to logic on
the far side of the die: the deskew readers of all thirteen links share
one `read_frame`, and the right domain's soft reset is made beside the
clock unit on the left. A register copy of each per side, placed beside
the links that use it, is the next change. It was not made in this
round. The checks after routing passed but for the one bare crossing
group:

```
clock_paths: release    u_clocks.right_divider_reset -> u_clocks.tree.right_divider: 6.03 ns (limit 8.00 ns)
clock_paths: 393 paths, 0 failures
crossings: core_clk -> ctrl_clk, bare, 275 flops, worst 5.14 ns (no rule) FAIL
```

![Placement of run 19c](placement/run-19c.png)

## Netlist 14: the long routes of netlist 13 cut

Netlist 14 is the RTL of 5256f6a: 49,787 LUT4, 4,583 CCU2C (58,953 LUT4
equivalents), 54,561 flip-flops, 156 DP16KD and 95 MULT18X18D. It holds
the settle fix of f559cf9 and these changes to the paths that limited
netlist 13:

- Each link reads its deskew slot with its own copy of the read start and
  frame (`kept_register`), and each link takes its `sclk` reset from its
  own copy of the domain reset, set and loaded exactly as the domain reset.
- The right divider's release passes two flops of its own, the second
  boxed beside the divider.
- The phase store, the frame counter's upper bits, the right links' spread
  and the read frame are formed a cycle ahead (`runs/ooc-link-training.md`,
  Core frame timing: `link_rx_all` alone from 117.2 to 160.1 MHz on
  `core_clk`).
- The monitoring histograms' frame reads, bypass and clear writes come from
  registers (`runs/ooc-control.md`), the transmit builder decides its queue
  write a cycle ahead (`runs/ooc-link.md`, Readout queue enable), and the
  register bus engine writes headers from the registered pick and checks
  codes in parts (`runs/ooc-regbus.md`).

The runs are `make pnr SEED=n COPY_REGIONS=0` (static placer, router1,
side by side with two simulations).

| Run | Seed | Outcome |
|---|---|---|
| 20a | 1 | routed in 2,662 s of router1, every net routed, no hold violation, **every clock meets its target**; `flow/clock_paths.py` fails on the transmit ring bridges and `flow/crossings.py` on the `core_clk` to `ctrl_clk` group |
| 20b | 2 | routed in 1,269 s, no hold violation, setup fails on `sclk_tx`, `sclk_left` and `eth_tx_clk`; `flow/clock_paths.py` fails on a phase detector sample and the left bridges |
| 20c | 3 | strict legalisation of 80,012 cells had not finished after 29 minutes, stopped (known issue 8) |
| 20d | 4 | router1 reached 254,000 arcs left after 10 minutes and stayed there, 251,800 left after 44 minutes, stopped |
| 20e | 5 | started in place of 20c, routed quickly to 122,000 arcs left, then slowed to 40 to 76 s a batch of 1,000 arcs; 71,900 left after 100 minutes of routing, stopped |
| 20f | 6 | started in place of 20d, stalled in strict legalisation like 20c, stopped after 25 minutes |

| Clock | Target | 20a | 20b | Netlist 13, best |
|---|---|---|---|---|
| core_clk | 125 MHz | 128.7 MHz | 128.3 MHz | 115.3 MHz |
| sclk_left | 125 MHz | 130.8 MHz | 120.1 MHz | 135.3 MHz |
| sclk_right | 125 MHz | 144.6 MHz | 137.6 MHz | 137.2 MHz |
| eth_tx_clk | 125 MHz | 146.7 MHz | 119.1 MHz | 131.8 MHz |
| sclk_tx | 125 MHz | 155.0 MHz | 122.6 MHz | 131.2 MHz |
| eth_rx_clk | 125 MHz | 146.1 MHz | 135.2 MHz | 172.6 MHz |
| ctrl_clk | 62.5 MHz | 94.7 MHz | 80.5 MHz | 90.4 MHz |

Run 20a is the first full-size run on which nextpnr meets every clock
(`runs/placement/run-20a.png`). It still stops before packing, because
two checks after routing fail:

```
clock_paths: FAIL bridge tx_divider_reset (sclk_tx) -> u_transmitters.entry_ring.read_count.rst_TRELLIS_FF_Q: 0.72 ns, limit 0.64 ns
crossings: core_clk -> ctrl_clk, bare, 280 flops, worst 6.09 ns (no rule) FAIL
```

and on run 20b:

```
clock_paths: FAIL sample u_clocks.release_dividers.left_toggle -> u_clocks.release_dividers.left_fall_sample_TRELLIS_FF_Q: 2.20 ns, limit 1.50 ns
clock_paths: FAIL bridge left_divider_reset (sclk_left) -> u_receivers.marker_reset.chain_TRELLIS_FF_Q: 1.42 ns, limit 1.38 ns
```

The bridge rule compared two routes of one net, the release to RST and to
the bridge's set, and nextpnr does not report the clock tree delay that
was meant to separate them, so the check failed or passed by tenths of a
nanosecond. The ring bridges now take their set from the divider hold,
which changes half a `core_clk` cycle or more before the release flop, and
the limit gains those 4 ns (`doc/specification.rst`, Resets). The phase
detector's toggle and sample flops are bound to the free sites nearest
their divider (`flow/release_boxes.py`). `flow/crossings.py` had no rule
for the `core_clk` to `ctrl_clk` group. The two clocks come from one PLL
with their rising edges together, so these paths have one `core_clk`
period, and the new `related` rule allows 8 ns less 1 ns for setup and
the skew between the two clock trees (an assumed figure). Run again on run
20a's routed design (`flow/recheck.sh`), the group passes, and with
`RELATED_SKEW_NS=3` it fails as it should:

```
crossings: core_clk -> ctrl_clk, related, 280 flops, worst 6.09 ns (limit 7.00 ns) ok
crossings: core_clk -> ctrl_clk, related, 280 flops, worst 6.09 ns (limit 5.00 ns) FAIL
```

nextpnr's own report of the same pair gives 6.88 ns, because the check
counts 0.45 ns a LUT level where the routed LUTs take more with their
local routes. Hold between the two clocks is checked by neither.

The worst paths of run 20b, for the next netlist:

| Clock | Path | Logic | Routing |
|---|---|---|---|
| sclk_tx | a copy of the readout count through the voted phase, the take and the read pointer into the queue's ready flag (the builder change of this netlist) | 2.19 ns | 5.96 ns |
| sclk_left | link 10's monitor, the leader compare into the reset of `last_found`, whose cells lay at X36, X5 and X41 | 1.84 ns | 6.49 ns |
| eth_tx_clk | the reply RAM's DP16KD at X64/Y46, read without its output register, through the read-write bypass LUT 41 columns away | 4.44 ns | 3.95 ns |
| core_clk | met, the host read of a monitoring histogram into its busy flag | 1.65 ns | 6.14 ns |

The builder's readout phases 7 and 8 are now decoded a cycle ahead. The
monitor and the reply RAM read were left as they are, because both met
with margin on run 20a.

## Netlist 15: checks after routing

Netlist 15 is the RTL of 72867cd: 49,756 LUT4, 4,583 CCU2C (58,922 LUT4
equivalents), 54,563 flip-flops. Against netlist 14 it sets the ring
bridges from the divider hold, decodes the transmit builder's readout
phases a cycle ahead, and the flow binds the phase detector's flops beside
their dividers and bounds the `core_clk` to `ctrl_clk` group with the
`related` rule. The runs are `make pnr SEED=n COPY_REGIONS=0`, four side by
side, with run 21g (`make pnr SEED=7`, copy regions locked from the
floorplan placement) beside them.

| Run | Seed | Outcome |
|---|---|---|
| 21a | 1 | router1 had 266 arcs left after 30 minutes of routing and still 90 after 75, at up to 600 s a batch of 1,000 arcs, stopped |
| 21b | 2 | 47,200 arcs left after 77 minutes of routing, at 94 s a batch, stopped |
| 21c | 3 | routed in 3,603 s, no hold violation; `core_clk` 92.2 MHz, `sclk_left` 124.9, `eth_tx_clk` 117.8; `flow/clock_paths.py` passes; `flow/crossings.py` fails on the right domain's reset bridge |
| 21d | 4 | 53,400 arcs left after 76 minutes of routing, at 50 s a batch, stopped |

Run 21c is the first routed run on which `flow/clock_paths.py` passes with
the ring bridges set from the hold (0.93 and 1.23 ns against limits of 4.64
and 4.79 ns) and the detector flops bound (samples 0.53 to 0.75 ns against
1.5 ns). Its placement is poor (`runs/placement/run-21c.png`): the worst
`core_clk` path runs from a copy of a readout queue entry at X15/Y31 to its
load logic at X64/Y90 and back (10.1 ns of routing), and the worst
`eth_tx_clk` path is the fan-out of `eth_tx_rst` across the die. The check
after routing that failed:

```
crossings: FAIL core_clk -> sclk_right reset: u_clocks.release_dividers.right_release.value_TRELLIS_FF_Q -> u_clocks.right_bridge.chain_TRELLIS_FF_Q.LSR, 8.76 ns, limit 8.00 ns
```

The right release flop is boxed beside the divider on the right edge,
while the right domain's reset bridge lay near the clock unit. The bridge
now takes the free first flop of the right release, one cycle early, like
the ring bridges. The worst `sclk_left` path was again link 10's leader
compare into the load of `last_found` (3.79 ns of routing to the flop), and
the monitor now registers the choice and the load condition first.

Three of the four runs did not finish routing, the same slowdown of
router1 as on runs 19d, 20d and 20e and on every locked copy-region run of
netlist 12: a quick start, then batches of 1,000 arcs that take one to ten
minutes while the count of arcs left hardly moves. It now happens without
regions as often as with them, so it is not caused by the locked copies
alone.

### Copy regions on netlist 15

Run 21g is `make pnr SEED=7` on netlist 15: the floorplan placement of
seed 1 without regions, then every copy cell bound and locked at a site of
its group's box (`copy_regions: 23 units, 52 groups, 19432 copy cells
locked to sites in their boxes at fill 0.80`). After placement 12 of
17,625 copy cells lay outside their boxes, where netlist 12 had none. The
placer's estimates were 91.7 MHz on `core_clk` and 60.6 MHz on `ctrl_clk`,
against 62.5 MHz. router1 slowed as on the runs without regions and had
181,200 arcs left after 94 minutes of routing, when it was stopped.

## Netlist 16: every check after routing passes

Netlist 16 is the RTL of 20a0a56. Against netlist 15 the right domain's
reset bridge takes its request from the free first flop of the right
release, and link monitors register the last pair's choice before it
loads. The runs are `make pnr SEED=n COPY_REGIONS=0`, seeds 1 to 5 side by
side, seed 5 started because seeds 2 to 4 had stalled on earlier netlists.

| Run | Seed | Outcome |
|---|---|---|
| 22a | 1 | routed in 2,170 s, no hold violation, **every check after routing passes**; setup fails on `core_clk` only (118.8 MHz) |
| 22b | 2 | 213,900 arcs left after 49 minutes of routing, at 28 s a batch, stopped |
| 22c | 3 | 150,900 arcs left after 50 minutes, at 74 s a batch, stopped |
| 22d | 4 | 202,600 arcs left after 50 minutes, at 28 s a batch, stopped |
| 22e | 5 | routed in 1,928 s, no hold violation, **every check after routing passes**; setup fails on `core_clk` only (123.8 MHz) |

| Clock | Target | 22a | 22e |
|---|---|---|---|
| core_clk | 125 MHz | 118.8 MHz | 123.8 MHz |
| sclk_left | 125 MHz | 128.8 MHz | 129.2 MHz |
| sclk_right | 125 MHz | 134.0 MHz | 150.4 MHz |
| eth_tx_clk | 125 MHz | 138.5 MHz | 135.0 MHz |
| sclk_tx | 125 MHz | 163.9 MHz | 160.6 MHz |
| eth_rx_clk | 125 MHz | 132.0 MHz | 137.4 MHz |
| ctrl_clk | 62.5 MHz | 90.0 MHz | 88.5 MHz |

On both routed runs `flow/check_routing.py`, `flow/clock_paths.py` and
`flow/crossings.py` pass (`post_route: PASS`), and only `core_clk` keeps
nextpnr from ending without an error and the flow from packing. From run
22e:

```
clock_paths: bridge     tx_bridge_set (sclk_tx) -> u_transmitters.entry_ring.read_count.rst_TRELLIS_FF_Q: 0.72 ns (limit 5.18 ns)
clock_paths: release    u_clocks.right_divider_reset -> u_clocks.tree.right_divider: 1.57 ns (limit 8.00 ns)
crossings: core_clk -> ctrl_clk, related, 279 flops, worst 4.90 ns (limit 7.00 ns) ok
crossings: 2763 crossing flops in 49 groups, 0 failures
```

The two `core_clk` paths that fail:

| Run | Path | Logic | Routing |
|---|---|---|---|
| 22a | a frame counter copy at X2/Y8 through the compare of the voted phase with the alignment phase into link 6's copy of the read start | 0.94 ns | 7.48 ns |
| 22e | link 5's deskew ECC event at X95 to the ECC merge at X27, then four LUT levels of the entry logic | 1.29 ns | 6.78 ns |

Both are fixed in the RTL since: the merge registers each link's events on
arrival (edbc3ba), and the read start is formed a
cycle ahead from the phase the count will have, so the thirteen copies
load from a register. Neither fix has been placed or routed.

## Netlist 17: every clock met on one seed

Netlist 17 is the RTL of d68f17c, with the two `core_clk` fixes of netlist
16 (the deskew ECC events registered on arrival at the merge, the read start
formed a cycle ahead). It was the netlist of the test command at the start of
these runs. Seeds 1 to 6 ran side by side with `make pnr SEED=n
COPY_REGIONS=0`, and seed 7 with the copy regions (`make pnr SEED=7`, after
the floorplan placement of seed 1).

| Run | Seed | Outcome |
|---|---|---|
| 23a | 1 | 34,800 arcs left after 99 minutes of routing, at 141 s a batch, stopped |
| 23b | 2 | 37,200 arcs left after 33 minutes of routing, at 108 s a batch of 1,000 arcs, stopped |
| 23c | 3 | 151,100 arcs left after 36 minutes, stopped |
| 23d | 4 | routed in 3,438 s, `post_route: PASS`, no hold violation; `core_clk` 123.4 MHz and `sclk_left` 106.8 MHz fail |
| 23e | 5 | routed in 4,311 s, **every clock met**, no hold violation, `post_route: PASS`, bitstream packed |
| 23f | 6 | routed in 4,930 s, `post_route: PASS`, no hold violation; `core_clk` fails at 106.8 MHz |
| 23g | 7, copy regions | 215,300 arcs left after 32 minutes, at 91 s a batch, stopped |

Run 23e is the first full-size run on which nextpnr ends without an error
and the flow packs a bitstream (`build/clk/full/seed5/image.bit`):

| Clock | Target | 23d | 23e | 23f |
|---|---|---|---|---|
| core_clk | 125 MHz | 123.4 MHz | **129.6 MHz** | 106.8 MHz |
| sclk_left | 125 MHz | 106.8 MHz | **131.2 MHz** | 133.8 MHz |
| sclk_right | 125 MHz | 134.1 MHz | **130.1 MHz** | 148.6 MHz |
| eth_tx_clk | 125 MHz | 136.4 MHz | **126.6 MHz** | 128.2 MHz |
| sclk_tx | 125 MHz | 164.2 MHz | **162.3 MHz** | 177.3 MHz |
| eth_rx_clk | 125 MHz | 139.7 MHz | **163.5 MHz** | 142.0 MHz |
| ctrl_clk | 62.5 MHz | 83.6 MHz | **84.1 MHz** | 85.6 MHz |
| osc_clk | 25 MHz | 124.8 MHz | **121.2 MHz** | 112.5 MHz |
| ref_clk | 62.5 MHz | 426.4 MHz | **356.3 MHz** | 411.9 MHz |

From run 23e:

```
clock_paths: release    left_divider_reset -> u_clocks.tree.left_divider: 1.46 ns (limit 4.00 ns)
clock_paths: bridge     tx_bridge_set (sclk_tx) -> u_transmitters.entry_ring.read_count.rst_TRELLIS_FF_Q: 1.43 ns (limit 5.07 ns)
clock_paths: edge data  342 routes, worst u_receivers.g_link[8].words[6] -> u_receivers.g_link[8].receiver.g_pair[0].pair.word_q_TRELLIS_FF_Q_2: 2.32 ns (limit 4.00 ns)
clock_paths: 393 paths, 0 failures
crossings: core_clk -> ctrl_clk, related, 277 flops, worst 5.85 ns (limit 7.00 ns) ok
crossings: 2763 crossing flops in 49 groups, 0 failures
Hold: 0 violations reported by nextpnr.
```

The margins of 23e are thin on three clocks, and the limiting paths of the
three routed runs are all routes across the die:

| Run | Clock | Path | Longest hop |
|---|---|---|---|
| 23e | eth_tx_clk | header RAM of the register bus, read without its output register, into the triplicated check | 2.85 ns, the EBR at Y46 and the engine at Y5 |
| 23e | core_clk | a phi table EBR into its raw word register | 3.46 ns, the register 27 columns from its EBR |
| 23e | sclk_right | the training settings synchronizer's second flop, in the middle of the die, into the right engine | 5.00 ns |
| 23d | sclk_left | a pair's alignment and CRC logic into its checksum register, placed beside the link monitor | 3.04 ns, 39 columns |
| 23d | core_clk | seven LUT levels of the readout copy's next state | 1.75 ns |
| 23f | core_clk | the readout sender's next state, its logic split between rows 90 and 45 | 2.58 ns |

Two of these are changed in the RTL since (872b249 and 219bee5): the pair's
CRC term is handed to the monitor through a second register, and the
training settings pass one more register beside each engine.

### Wire demand

The runs that stall in router1 are not the ones with the most wire, so
`flow/wire_demand.py` (`make wire-demand SEED=n`) was written to compare the
placements. It spreads each net's half perimeter over its bounding box (the
RUDY estimate) and reports the spread of tile demand, the hottest windows
with the units that load them, and the wide nets into EBR and multiplier
pins. On the placements of netlist 17:

| Run | Mean | p99 | Max | Overflow above 150 | Overflow above 200 | Routing |
|---|---|---|---|---|---|---|
| 23a | 69.8 | 208 | 278 | 16,119 | 4,571 | stalled at 34,800 arcs |
| 23b | 69.0 | 164 | 256 | 6,154 | 1,012 | stalled at 37,200 arcs |
| 23c | 72.0 | 201 | 388 | 16,805 | 7,123 | stalled |
| 23d | 70.1 | 191 | 400 | 13,924 | 6,074 | 3,438 s |
| 23e | 73.0 | 166 | 287 | 6,461 | 1,359 | 4,311 s |
| 23f | 67.3 | 180 | 402 | 13,394 | 6,377 | 4,930 s |
| 23g, copy regions | 78.4 | 226 | 369 | 26,948 | 9,121 | stalled |

The hottest windows sit on the EBR rows (Y22 and Y46), where the history
banks, the phi and arc tables and the deskew RAMs share rows of 52 sites
that the 156 EBRs fill to 75 % and, on every seed, one row to all 52. The
locked copy placement doubles the overflow and adds a window of 229 from
the register bus copies alone. The report also named nets that defeat the
floorplan's intent:

```
60 pins, 96 tiles, X60-120 Y46-82: table_port[1029]
53 pins, 146 tiles, X4-120 Y16-46: u_readout.u_history.g_bank[0].u_bank.read_address_held[8]
53 pins, 141 tiles, X4-120 Y21-46: u_readout.u_history.g_bank[0].u_bank.repair_word_held[5]
285 pins, 221 tiles, X0-126 Y0-95: $PACKER_GND_NET
```

Synthesis had merged the history banks' held read address and repair word
into one register each, so one flop drove the same pin of 53 EBRs across
the die, and the table port's write, address and data drove all 60 table
EBRs. nextpnr routes every tied multiplier input from one ground LUT, 1,887
pins in all, 855 of them the clock, enable and reset inputs 1 to 3 that
serve no register. The fixes that followed: the bank registers are kept per
bank and the table port registers once per eight tables (f9fce81), the
multipliers leave those inputs open (a24d79f), and two tables that are never
read at the same edge share one EBR, which takes the datapath from 60 to 30
table EBRs and the image from 156 to 126 (094f460).

## Netlist 19: tables in shared EBRs

Netlist 19 is the RTL of 219bee5: against netlist 17 the bank and table
port registers are kept apart, the multipliers leave their unused inputs
open, two tables share each table EBR (126 DP16KD against 156), the pairs'
CRC term passes a second register and the training settings one more
register beside each engine. nextpnr packs it into 59,930 logic cells
(71.7 %, 74.2 % on netlist 17). Seeds 1 to 8 ran with `make pnr
COPY_REGIONS=0`, and seed 1 once more with the heap placer (`PLACER=heap`).

| Run | Seed | Outcome |
|---|---|---|
| 24a | 1 | RAM overlap held at 15.1 % in global placement for over 400 iterations, stopped after about 1,150, not placed |
| 24a heap | 1, heap placer | `Unable to find legal placement for cell 'u_clocks.tree.tx_divider_reset_LUT4_Z'` (the cell's release box) |
| 24b | 2 | routed in 2,577 s, checks after routing pass, `core_clk` 111.5 and `sclk_left` 124.9 MHz fail |
| 24c | 3 | routed in 1,091 s, checks after routing pass, every clock but `sclk_left` met (123.9 MHz) |
| 24d | 4 | RAM overlap held at 15.9 %, stopped, not placed |
| 24e | 5 | RAM overlap held at 17.5 % for over 2,000 iterations, stopped |
| 24f | 6 | as 24e |
| 24g | 7 | routed in 2,610 s, checks after routing pass, `core_clk` 100.2, `eth_tx_clk` 114.1 and `sclk_left` 122.6 MHz fail |
| 24h | 8 | RAM overlap held at 15.9 %, stopped |
| 24i | floorplan placement of seed 1 for the copy regions | as 24a, stopped |

The routed runs took 18 to 44 minutes of routing, against 57 to 82 on
netlist 17. Runs 24b and 24g were started before `flow/pnr.sh` was edited
for the EBR sites, and bash, which reads a script as it runs, stopped both at
the edited line after nextpnr had ended. Their checks after routing had run
inside nextpnr, and their summaries were made by hand with `flow/report.py`.

| Clock | Target | 24b | 24c | 24g |
|---|---|---|---|---|
| core_clk | 125 MHz | 111.5 MHz | 126.1 MHz | 100.2 MHz |
| sclk_left | 125 MHz | 124.9 MHz | 123.9 MHz | 122.6 MHz |
| sclk_right | 125 MHz | 137.8 MHz | 135.3 MHz | 138.1 MHz |
| eth_tx_clk | 125 MHz | 146.4 MHz | 128.7 MHz | 114.1 MHz |
| sclk_tx | 125 MHz | 157.1 MHz | 174.0 MHz | 161.2 MHz |
| eth_rx_clk | 125 MHz | 135.0 MHz | 164.3 MHz | 139.7 MHz |
| ctrl_clk | 62.5 MHz | 85.1 MHz | 89.7 MHz | 92.2 MHz |

The limiting paths:

| Run | Clock | Path | Longest hop |
|---|---|---|---|
| 24c, 24g | sclk_left | a link's loss history into the 15-bit count of its bad frames, five LUT levels | 4.26 and 4.13 ns |
| 24b | sclk_left | a deskew writer's slot into its repair flag | 4.43 ns |
| 24b | core_clk | the readout copy's next state, its logic 56 rows from its copies | 3.57 ns |
| 24g | core_clk | the readout sender's next state | 3.98 ns |
| 24g | eth_tx_clk | `eth_tx_rst` from the clock unit at X11 to the register bus at X116 | 5.49 ns |

The stalls come from the EBR count. At 126 of 208 sites (60.6 %) the
static placer pads its RAM group with 19 spacers to its fixed target of
70 %, and its global placement only legalises the RAMs once their overlap
is below 15 %. On five of the eight seeds it settled at 15.1 to 17.5 % and
stayed there. Netlist 17, at 75 % without RAM spacers, never stalled there.
The fix that followed: `flow/ram_sites.py` binds every DP16KD before
placement at its site in run 24c (`constraints/ram_sites.json`,
`RAM_SITES` in `flow/flow.mk`), so that the group has nothing left to
spread. It fails on an EBR without a site, a site without an EBR and a site
given twice:

```
ram_sites: u_datapath.g_crossbar[0].u_crossbar.u_table.memory.0.0 has no site in ram_sites_missing.json
ram_sites: 1 EBRs without a site, 0 sites without an EBR
ram_sites: site X73/Y70/2 of u_datapath.g_crossbar[1].u_crossbar.u_table.memory.0.0 is not a free EBR
```

The link monitors' count of bad frames is now summed from two registered
halves (f242c97).

## Netlist 20: EBRs bound at their sites

Netlist 20 is the RTL of f242c97 (the bad-frame count in two halves), with
the EBRs bound at the sites of `constraints/ram_sites.json`. Seeds 1 to 6
ran with `make pnr COPY_REGIONS=0`, and seed 11 with the copy regions. All
seven left global placement after about 550 iterations.

| Run | Seed | Outcome |
|---|---|---|
| 25a | 1 | 51,400 arcs left after 30 minutes of routing, at 110 s a batch, stopped |
| 25b | 2 | routed in 1,091 s, checks after routing pass, every clock but `sclk_left` met (114.8 MHz) |
| 25c | 3 | routed in 1,118 s, checks after routing pass, every clock but `core_clk` met (117.4 MHz) |
| 25d | 4 | routed in 1,406 s, checks after routing pass, `core_clk` 114.6 and `sclk_left` 124.8 MHz fail |
| 25e | 5 | routed in 1,145 s, `clock_paths.py` fails on three edge-clock data routes (4.06 to 4.25 ns against 4.00), `core_clk` 115.0, `eth_tx_clk` 121.0 and `sclk_left` 94.4 MHz fail |
| 25f | 6 | routed in 1,216 s, checks after routing pass, `core_clk` 124.5 and `sclk_left` 121.2 MHz fail |
| 25k | 11, copy regions | 19,419 copy cells of 52 groups locked, 11 of 17,625 checked copy cells outside their boxes (the `upper_ahead` copies, tied across boxes and left free); 205,900 arcs left after 32 minutes of routing, at 84 s a batch, stopped |

Five of six seeds routed in 18 to 24 minutes, and no hold violation was
reported on any. The limiting paths:

| Run | Clock | Path | Longest hop |
|---|---|---|---|
| 25b, 25d, 25e | sclk_left | a link monitor's scan for its last pair, each visit compared with the leader it loads | 3.54, 3.22 and 3.59 ns |
| 25c, 25d, 25e | core_clk | a right link's arrival phase, formed beside it at X115, into the latency check at X34 | 5.0 ns |
| 25f | core_clk | a deskew writer's repair request | 3.33 ns |
| 25e | eth_tx_clk | the engine's next state | 1.18 ns |
| 25d, 24g | eth_tx_clk | `eth_tx_rst` from the clock unit to the register bus (passing at 128.9 MHz on 25d) | 5.48 ns |

The fixes that followed (31e97bb): the monitors keep each pair's lead and
register the pairwise compares before the choice, the arrival phases pass
a second register beside the check, and `eth_tx_rst` has two kept copies
for the register bus's engine and transmitter.

## Netlist 21: register bus reset copies, arrival register, the monitors' last pair

Netlist 21 is the RTL of 31e97bb: against netlist 20 the register bus
reset has two kept copies, the arrival phases pass a second register beside
the latency check, and the link monitors find their last pair from
registered pairwise compares. Seeds 1 to 6 ran with `make pnr
COPY_REGIONS=0`. After runs 26d and 26f failed the edge data check, the
gearing word flip-flops were bound beside their I/O logic (99e9354), and
seeds 4, 6, 7 and 8 ran again with that (runs 26g to 26j).

| Run | Seed | Outcome |
|---|---|---|
| 26a | 1 | routed in 450 s, checks after routing pass, `core_clk` 121.9 and `sclk_left` 123.0 MHz fail |
| 26b | 2 | routed in 1,869 s, **every clock met**, no hold violation, checks after routing pass, bitstream packed |
| 26c | 3 | routed in 641 s, checks after routing pass, `eth_tx_clk` 121.4 and `sclk_left` 120.9 MHz fail |
| 26d | 4 | routed in 860 s, `clock_paths.py` fails on two edge data routes (4.47 and 5.24 ns), `eth_tx_clk` 117.6 and `sclk_left` 95.9 MHz fail |
| 26e | 5 | 40,200 arcs left after 28 minutes of routing, at 57 s a batch, stopped |
| 26f | 6 | routed in 787 s, `clock_paths.py` fails on one edge data route (4.12 ns), `sclk_left` 119.7 MHz fails |
| 26g | 4, word flops bound | routed in 801 s, checks after routing pass, `core_clk` 120.8, `eth_tx_clk` 124.8 and `sclk_left` 124.3 MHz fail |
| 26h | 6, word flops bound | routed in 1,070 s, checks after routing pass, `core_clk` 123.1, `eth_tx_clk` 123.1 and `sclk_left` 110.8 MHz fail |
| 26i | 7, word flops bound | routed in 827 s, checks after routing pass, `core_clk` 124.3 and `eth_tx_clk` 115.4 MHz fail |
| 26j | 8, word flops bound | 208,300 arcs left after 22 minutes of routing, at 60 s a batch, stopped |
| 26k | 2, word flops bound | routed in 782 s, checks after routing pass, every clock but `eth_tx_clk` met (115.1 MHz, the reset copy 96 columns from its loads) |
| 26l | 3, word flops bound | routed in 1,351 s, checks after routing pass, `eth_tx_clk` 116.2, `sclk_left` 115.9 and `sclk_right` 117.6 MHz fail |
| 26m | 5, word flops bound | 131,300 arcs left after 17 minutes of routing, at 53 s a batch, stopped |
| 26n | 2, word flops and reset copies bound | routed in 614 s, `crossings.py` fails on the local PLL's lock into the reset bridge (9.10 ns against 8.00), `sclk_left` 118.8 MHz fails |
| 26o | 4, word flops and reset copies bound | routed in 523 s, `crossings.py` fails on the local PLL's lock into a reset copy (9.27 ns), `sclk_left` 118.3 MHz fails |
| 26p | 5, word flops and reset copies bound | routed in 548 s, **every clock met** (`core_clk` 128.7, `sclk_left` 142.4, `eth_tx_clk` 135.6 MHz), but `crossings.py` fails on the local PLL's lock into a reset copy (9.21 ns against 8.00), so no bitstream |

Run 26b is the second full-size run, and the first of the current RTL, on
which nextpnr meets every clock and the flow packs a bitstream
(`build/clk21/full/seed2/image.bit`, made before the word flops were
bound):

| Clock | Target | 26a | 26b | 26c |
|---|---|---|---|---|
| core_clk | 125 MHz | 121.9 MHz | **125.5 MHz** | 132.0 MHz |
| sclk_left | 125 MHz | 123.0 MHz | **125.7 MHz** | 120.9 MHz |
| sclk_right | 125 MHz | 134.2 MHz | **135.3 MHz** | 138.9 MHz |
| eth_tx_clk | 125 MHz | 138.6 MHz | **142.4 MHz** | 121.4 MHz |
| sclk_tx | 125 MHz | 144.2 MHz | **157.5 MHz** | 161.7 MHz |
| eth_rx_clk | 125 MHz | 155.8 MHz | **137.8 MHz** | 145.7 MHz |
| ctrl_clk | 62.5 MHz | 81.1 MHz | **90.7 MHz** | 78.6 MHz |
| osc_clk | 25 MHz | 124.0 MHz | **122.1 MHz** | 124.5 MHz |
| ref_clk | 62.5 MHz | 422.5 MHz | **381.7 MHz** | 452.7 MHz |

From run 26b:

```
clock_paths: release    left_divider_reset -> u_clocks.tree.left_divider: 0.95 ns (limit 4.00 ns)
clock_paths: bridge     tx_bridge_set (sclk_tx) -> u_transmitters.entry_ring.read_count.rst_TRELLIS_FF_Q: 0.75 ns (limit 5.05 ns)
clock_paths: edge data  342 routes, worst u_receivers.g_link[3].words[10] -> u_receivers.g_link[3].receiver.g_pair[0].pair.word_q_TRELLIS_FF_Q_1: 2.84 ns (limit 4.00 ns)
clock_paths: 393 paths, 0 failures
crossings: core_clk -> ctrl_clk, related, 276 flops, worst 4.74 ns (limit 7.00 ns) ok
crossings: 2767 crossing flops in 49 groups, 0 failures
Hold: 0 violations reported by nextpnr.
```

Its margins are thin: `core_clk` is limited by candidate selection's last stage
(`lower_6` into `chosen`), `sclk_left` by a pair's CRC term into its loaded
register (1.93 ns hop), and `eth_tx_clk` by the register bus engine's next
state. On the other routed runs the limits were a deskew writer's repair
request (26a, `core_clk`), the left training engine's step copies and link
0's pair logic spread over 40 rows (26a, 26c, 26d, 26f, `sclk_left`), the
register bus engine's next state and the reset copy, still placed near the
clock unit (26c, 26d, `eth_tx_clk`).

The word flop binding (99e9354) removed the edge data failures: the worst
edge data route of runs 26g to 26l is within the limit. The register bus
reset copies stayed beside the clock unit on every run (4.4 to 5.8 ns to the
bus, `eth_tx_clk` 115.1 to 124.8 MHz on 26g, 26h, 26k and 26l), because the
placer does not weigh a net of a thousand loads, so the copies are now bound
beside the RGMII transmit pins as well (runs 26n to 26p). That cleared
`eth_tx_clk` on all three (135.6 to 145.1 MHz) and run 26p met every clock,
but the copies' asynchronous set, and on 26n the bridge's own flops, then
lay 9.10 to 9.27 ns from the local PLL's lock at X2/Y94, the far corner from
the RGMII pins, and `flow/crossings.py` failed the reset rule of 8 ns:

```
crossings: FAIL hard EHXPLLL -> eth_tx_clk reset: u_clocks.tree.local_pll -> u_clocks.g_eth_tx_duplicate[1].u_register.q_TRELLIS_FF_Q.LSR, 9.21 ns, limit 8.00 ns
```

The binding was taken out again (5c3633b), so the committed flow is that of
runs 26g to 26m. A site for the copies that keeps both the set route and the
route to the bus within their limits, or a second reset stage on the bus side,
is the next step. `sclk_left` is
still limited on most runs by link 0, whose pair logic lies between rows 48
and 88 beside the crowded left edge, and `core_clk` by candidate
selection's last stage and the histogram port address from the ECC
counters' shared edge.


## Netlist 22: stray flip-flops moved back, copy regions cut from each placement

Netlist 22 is the RTL of 3f434ee: against netlist 21 the register bus takes its reset from three
copies of the `eth_tx_clk` bridge, set from the bridge's first flop, and the ctrl phase's
`shared_edge` flop of three control units is kept per unit. The flow binds the three copies
beside the RGMII transmit pins and the bridge's two flops halfway to the local PLL
(`flow/release_boxes.py`). Synthesis took 284 s. nextpnr packs 60,212 LUT4 and 55,668
flip-flops (72.0 % and 66.6 % of 83,640), 126 DP16KD and 95 MULT18X18D.

Three changes to the flow were tried on it, each on the same placements:

- `flow/stray_flops.py` before routing. The static placer's legalisation raised the
  wirelength estimate from 475,600 to 686,200 on run 27c, and left about 6,500 flip-flops more
  than 8 tiles from the median of their neighbours (120,000 to 128,000 tiles in all). The hook
  moved 3,800 to 4,100 of them, to about 56,000 tiles in all.
- The same hook reaching further (any move that gains more than 8 tiles) and moving lone LUTs
  as well (runs 27i to 27n).
- `flow/copy_split.py` after the stray hook (runs 27e to 27h): three boxes per group of
  registers cut from the run's own placement, and the copy cells moved into their own box.

| Run | Seed | Flow | Outcome |
|---|---|---|---|
| 27a | 1 | strays | routed in 459 s, `core_clk` 108.7 and `sclk_left` 123.4 MHz fail |
| 27b | 2 | strays | routed in 433 s, `core_clk` 122.0 MHz fails |
| 27c | 3 | strays | routed in 428 s, **every clock met**, no hold violation, checks after routing pass, bitstream packed |
| 27d | 4 | strays | routed in 598 s, `core_clk` 117.2 and `sclk_left` 104.8 MHz fail |
| 27e to 27h | 1 to 4 | strays and copy split | 1,806 to 1,886 copy cells outside their box; 175,400 to 195,100 arcs left after 36 minutes of routing (27e to 27g), 99,200 after 65 minutes (27h), stopped |
| 27i to 27n | 1 to 6 | strays reaching further, lone LUTs | routed in 499 to 636 s, `core_clk` 106.6 to 121.2 MHz fails on all six |
| 27o | 1 | no stray hook | routed in 781 s, `core_clk` 123.7 and `sclk_left` 118.8 MHz fail |
| 27p | 2 | no stray hook | routed in 767 s, **every clock met**, checks after routing pass |
| 27q | 3 | no stray hook | routed in 1,018 s, `sclk_left` 108.8 MHz fails (`core_clk` 134.0 MHz) |
| 27r | 4 | no stray hook | 54 arcs left after 17 minutes of routing, at 445 s a batch of 1,000 iterations, stopped |
| 27s | 5 | strays | routed in 441 s, `core_clk` 123.4, `eth_tx_clk` 118.7 and `sclk_left` 111.2 MHz fail |
| 27t | 6 | strays | routed in 505 s, **every clock met**, no hold violation, checks after routing pass, bitstream packed |

All routed runs passed every check after routing, with 2,763 crossing flops in 49
groups, and the register bus reset crossing now passes (5.85 ns against 8.00 ns on 27c, the
local PLL's lock into the bridge's first flop).

| Clock | Target | 27c, seed 3 | 27t, seed 6 | 27p, seed 2, no stray hook |
|---|---|---|---|---|
| core_clk | 125 MHz | **125.8 MHz** | **128.5 MHz** | 126.1 MHz |
| sclk_left | 125 MHz | **128.7 MHz** | **130.1 MHz** | 130.0 MHz |
| sclk_right | 125 MHz | **130.1 MHz** | **145.1 MHz** | 137.6 MHz |
| eth_tx_clk | 125 MHz | **137.1 MHz** | **156.3 MHz** | 148.7 MHz |
| sclk_tx | 125 MHz | **159.3 MHz** | **163.3 MHz** | 169.3 MHz |
| eth_rx_clk | 125 MHz | **159.8 MHz** | **161.6 MHz** | 153.6 MHz |
| ctrl_clk | 62.5 MHz | **77.4 MHz** | **84.3 MHz** | 84.9 MHz |

The stray hook cut the routing time from 767 to 1,018 s (27o to 27q) to 428 to 598 s, but it
does not clearly raise the clocks: with it seeds 3 and 6 of six met every clock, and without it
seed 2 did where the hook's run of seed 2 (27b) missed `core_clk` by 0.2 ns, while seed 3 missed
`sclk_left` without it (27q) and met every clock with it (27c). The further-reaching
version made every seed worse on `core_clk` and was dropped. The hook does not reach link 0's
CRC flops: on 27d and 27s a `crc_state` flop still sits 40 columns from its logic, because no
tile within half that distance has a free flip-flop of its clock and set/reset. The other limits
are those of netlist 21: a deskew writer's repair request spread over 40 columns (27a),
crossbar 3's candidate register 70 rows from the crossbar (27b), the register bus engine's
write data (27s) and candidate selection's last stage (27o).

Seed 3 was made the committed seed (`SEED ?= 3` in `flow/flow.mk`), so the release seeds are
3 to 6, and of these 3 and 6 meet every clock, which is the target's rule, but without the copy
regions. With the copy split the router does not finish, as with the locked boxes of netlists
17 and 20: moving about 10,900 copy cells into their boxes displaces as many other cells, and
the routes from the voters to three separate boxes crowd them. The version committed moves copy
cells to free sites of their box first and leaves 1,354 outside on seed 1 (577 of them in carry
chains or wide functions, 397 of those in the clock supervisor, whose three copies share rows).
The release runs below use it.

![Placement of run 27c](placement/run-27c.png)

## Release runs

`make full` was run from clean checkouts, each in a new clone with an empty build folder, on
netlist 22 (synthesized again there, with the same netlist hash as the runs above, so every seed
reproduced its earlier figures).

`make full COPY_REGIONS=0` on 31651f0 took 31 minutes and passed the table's rule:

```
seeds_report: 2 of 4 seeds pass, the committed seed passes: PASS without the copy regions
```

| | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|
| core_clk (125 MHz) | 125.8 | 117.2 FAIL | 123.4 FAIL | 128.5 |
| sclk_left (125 MHz) | 128.7 | 104.8 FAIL | 111.2 FAIL | 130.1 |
| sclk_right (125 MHz) | 130.1 | 139.8 | 137.6 | 145.1 |
| eth_tx_clk (125 MHz) | 137.1 | 127.4 | 118.7 FAIL | 156.3 |
| sclk_tx (125 MHz) | 159.3 | 162.6 | 156.7 | 163.3 |
| eth_rx_clk (125 MHz) | 159.8 | 163.5 | 151.3 | 161.6 |
| ctrl_clk (62.5 MHz) | 77.4 | 79.1 | 78.4 | 84.3 |
| checks after routing | pass | pass | pass | pass |
| bitstream | yes | no | no | yes |

`make full`, with the copy regions, on a711fdd stopped every seed at 3,600 s. Seeds 3 to 5 had
58,600 to 103,700 arcs left. Seed 6 finished routing after 2,499 s and was stopped in its checks
after routing, with `core_clk` at 69.6 MHz and `eth_tx_clk` at 85.1 MHz, the first placement with
copy regions that routed. The copy check failed on every seed, with 1,361 to 1,616 copy cells
outside their boxes. The time-out was raised to 5,400 s (eb482a1) so that such a seed reports its
checks, and `make full` was run again on eb482a1. It took 95 minutes and failed, as the
target's rule asks for two seeds:

| | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|
| routing | 44,100 arcs left after 4,000 s, stopped | 93,100 left after 4,185 s, stopped | 54,400 left after 3,615 s, stopped | routed in 3,082 s |
| core_clk (125 MHz) | - | - | - | 69.5 FAIL |
| eth_tx_clk (125 MHz) | - | - | - | 85.1 FAIL |
| sclk_left, sclk_right (125 MHz) | - | - | - | 125.3, 126.7 |
| checks after routing | - | - | - | pass |
| copy cells outside their boxes | 1,416 | 1,384 | 1,361 | 1,616 |

On seed 6 every check after routing passes (2,763 crossing flops in 49 groups), but the copy
boxes cost 59 MHz on `core_clk`: its worst path leaves a copy of the readout queue's skipped
count at X78/Y31 and reaches its vote at X13/Y14 with a first hop of 3.94 ns, because the group's
outline, and so its boxes, spans the copies wherever the placer had scattered them. The register
bus engine's write data crosses its three boxes in four hops of 1 to 2.2 ns (`eth_tx_clk`).

![Placement of the release run with copy regions, seed 6](placement/run-release-copies-6.png)

Before 31651f0, `make full` failed whenever any seed failed, so the first run without copy regions
(a711fdd) ended with an error although its table passed. It now takes its verdict from the table.

## Release 1.1 runs

Release 1.1 adds the per-bunch z histogram, the phase store without the host, the mid edge
crossing between `core_clk` and `ctrl_clk` (`runs/timing-bounds.md`), the register bus check
state cut (`runs/ooc-regbus.md`) and the copy windows as the default of `make full`
(`runs/copy-windows.md`). Three batches were run in the working checkout before the release
run, four seeds side by side with other place and route, simulation and synthesis jobs on the
machine (load 10 to 17 on 15 cores).

| Batch | Netlist | Settings | Result |
|---|---|---|---|
| A | be7305f9 (the mid edge crossing, no check state cut) | `make full RAM_SITES=` (copy windows) | seeds 3, 4 and 6 stalled in global placement with the RAM overlap at 17.7, 18.5 and 16.2 %, seed 5 placed and had 127,000 of 266,000 arcs left after 3,244 s of routing, stopped |
| B | be7305f9 | copy windows, EBR sites taken from A's seed 5 | 197 to 275 copy cells outside their bands; 35,000 to 43,000 arcs left after 4,300 s of routing, stopped |
| C | 298058ee (tree of 420fc98, with the check state cut) | `make full COPY_REGIONS=0`, EBR sites as B | seeds 4 and 5 routed in 2,150 and 1,987 s; `core_clk` 110.2 and 99.3 MHz, every other clock met; seeds 3 and 6 stopped with 34,000 arcs left |

The stall of batch A is the one `flow/ram_sites.py` was written for (Netlist 19): without the
file the static placer does not legalise 130 EBRs. The sites of batch B came from a placement
that had not been routed, and moved 122 of the 126 EBRs of release 1.0 from their proven
sites. Routing took three to four times as long as on netlist 22 in both B and C, with or
without the copy windows, so the file was made again from release 1.0's sites with the four
per-bunch EBRs added beside the other histogram EBRs, which the release run uses.

Batch C's seed 5 passed every check after routing (`post_route: PASS`), among them the new
crossing bound. Its `core_clk` paths are in the crossbar, with a 1.67 ns hop from a candidate
register to the next stage. Seed 4's `core_clk` path is the per-bunch path of the z0 engine's
control, from the frame's per-bunch flag through the host hold-back compare, the host read and
sweep conditions into the per-bunch port A write, nine LUT levels in 9.07 ns:

```
0.40  clk-to-q (88,61) u_registers.u_histograms.u_z.g_bunch.frame_bunch_TRELLIS_FF_Q
1.15  route    (88,61) -> (89,56) ... five LUTs in (89,56) to (90,57) ...
1.07  route    (90,57) -> (90,62) u_registers.u_histograms.u_z.start_LUT4_C_D[2]
1.06  route    (88,64) -> (78,68) ...port_write_bunch_TRELLIS_FF_Q_DI_LUT4_Z_D[2]
```

That path was not shortened before the release run. The per-bunch hold-back compare (the
frame's slot against the host address) could be registered, because the frame's first write-back
comes several edges after its load, but the host address can change in the cycle of a host read,
so it needs its own argument and test.

![Placement of batch C, seed 5, without copy regions](placement/netlist-298058ee-seed5.png)

The release run itself, `make release` from a clean clone of 09d6cb6 with those EBR sites, placed
and routed all four seeds with the copy windows in 2,300 to 2,671 s of routing each, and every
check after routing passed on every seed. No seed met every clock (`core_clk` 105.8 to 124.3 MHz,
`sclk_right` 104.1 to 119.2 MHz), with or without the copy regions, and seed 5 had every copy
cell in its band after routing. The tables, paths and checks are in `runs/release-1.1.md`.

![Placement of the release run with the copy windows, seed 5](placement/release-1.1-seed5.png)

## Launch and centring runs

The launch changes of `link_tx` (frame timing from the first count load, stale decisions
dropped, the launch offset taken whole), the one-tap centring of the training engines and the
I2C recovery were laid out once more, by `make full` from a clean clone of 679a4b4 with an empty
`HOME` (netlist md5 89518b49, 58,203 LUT4 equivalents, 56,055 flip-flops, 130 EBR, 95
multipliers), beside the other release targets (load 5 to 17 on 15 cores). It took 78 minutes
from synthesis to the table, with 1,962 to 2,501 s of routing a seed.

| | seed 3 | seed 4 | seed 5 | seed 6 |
|---|---|---|---|---|
| core_clk (125) | 110.9 | 112.9 | 119.5 | 103.0 |
| ctrl_clk (62.5) | 68.5 | 68.9 | 69.4 | 64.8 |
| eth_rx_clk (125) | 144.4 | 134.5 | 153.5 | 140.2 |
| eth_tx_clk (125) | 109.2 | 119.9 | 116.7 | 117.7 |
| sclk_left (125) | 117.4 | 116.6 | 107.7 | 96.3 |
| sclk_right (125) | 127.5 | 108.0 | 127.9 | 110.5 |
| sclk_tx (125) | 144.9 | 144.4 | 141.1 | 151.3 |
| checks after routing | pass | pass | pass | pass |
| copy cells moved before routing (largest move, tiles) | 12,072 (39) | 12,189 (30) | 12,199 (33) | 12,114 (30) |
| copy cells outside their band after routing | 26 | 16 | 20 | 2 |

No seed meets every clock and no bitstream was written. `sclk_left` fell from 121.4 to 126.3 MHz
on release 1.1's seeds 3 to 5 to 96.3 to 117.4 MHz. On seeds 3, 4 and 6 its worst path is the
left training engine's step copies through their vote and next state back into the copies (8.5
to 10.4 ns, three quarters routing), the engine that gained the one-tap probes and a triplicated
`refining` flag; on seed 5 it is a pair's offset copies into the block end position. The other
limits are those of release 1.1: the monitoring histograms' sweep write (`core_clk`, seeds 3 and
5), the readout sender's state copies (`core_clk`, seeds 4 and 6), the register bus engine's
control copies (`eth_tx_clk`) and the right training engine's step (`sclk_right`). The cells
left outside their bands are mostly receiver tap and offset copies (seeds 3 and 5) and the
register bus engine (seeds 4 and 6). The clock path, reset path and crossing checks after
routing pass on every seed.

![Placement of the launch and centring run, seed 5](placement/launch-centring-seed5.png)

## Read rules runs

Two layouts were made by `make full` from clean clones with an empty `HOME`, beside the unit and
top-level runs of the same change (load 6 to 22 on 15 cores).

The first, of bf27b61 (the read rules alone, netlist md5 921e825d, 58,130 LUT4 equivalents,
55,995 flip-flops), routed only seeds 3 and 6. Seeds 4 and 5 reached the 5,400 s limit of
`flow/pnr.sh` with 19,479 and 13,848 arcs left, on a machine at load 22 for part of the run.
Seed 3 gave `core_clk` 110.8, `sclk_left` 114.5 and `eth_tx_clk` 114.1 MHz, seed 6 109.5, 109.0
and 122.6 MHz. On both seeds the left training engine's step copies still limited `sclk_left`
(8.73 ns on seed 3, 1.65 ns of logic), and on seed 3 the read's count gated into
`aligned.valid` limited `core_clk` (9.02 ns into the history's link writer), which fb4ac37 moved
into a register of its own (`runs/read-rules.md`).

The second, of 1455998 (the read rules with the credit fix and the registered valid, the
training engines' step registered ahead, the sweep and histogram paths of
`runs/ooc-readout.md` and `runs/ooc-control.md`), is the layout of this change. Netlist md5
93a8545e, 58,124 LUT4 equivalents, 56,003 flip-flops, 130 EBR, 95 multipliers. It took 81 minutes
from synthesis to the table, with 2,137 to 3,160 s of routing a seed.

| | seed 3 | seed 4 | seed 5 | seed 6 |
|---|---|---|---|---|
| core_clk (125) | 112.0 | 121.1 | 108.8 | 109.8 |
| ctrl_clk (62.5) | 69.5 | 69.2 | 72.6 | 71.3 |
| eth_rx_clk (125) | 161.9 | 163.0 | 167.8 | 162.4 |
| eth_tx_clk (125) | 123.7 | 124.8 | 113.8 | 130.9 |
| sclk_left (125) | 131.3 | 125.8 | 127.4 | 119.1 |
| sclk_right (125) | 127.9 | 128.0 | 130.2 | 138.6 |
| sclk_tx (125) | 149.3 | 152.1 | 144.7 | 144.1 |
| checks after routing | pass | pass | pass | pass |
| copy cells moved before routing (largest move, tiles) | 12,171 (27) | 12,211 (23) | 11,897 (38) | 12,014 (29) |
| copy cells outside their band after routing | 11 | 10 | 6 | 0 |
| routing (router1) | 3,160 s | 2,137 s | 2,236 s | 2,907 s |

No seed meets every clock and no bitstream was written. Against release 1.1 (seeds 3 to 6 of
09d6cb6) the best seed's slowest clock rose from 119.2 MHz (seed 6) to 121.1 MHz (seed 4),
`sclk_right` from 104.1 to 119.2 MHz to 127.9 to 138.6 MHz, and seed 6 has every copy cell in
its band, as seed 5 of release 1.1 had. `core_clk` spans 108.8 to 121.1 MHz against 105.8 to 124.3,
`sclk_left` 119.1 to 131.3 MHz against 121.4 to 126.3, and `eth_tx_clk` 113.8 to 130.9 MHz against
119.4 to 128.7, so the highest `core_clk` of release 1.1 and the lowest `sclk_left` and
`eth_tx_clk` are not reached.

The limiting paths, read from each seed's report:

| Seed | Clock | Path |
|---|---|---|
| 3 | core_clk | `decision_frame_arrived` into the transmitters' `hit`, 8.93 ns (6.74 ns routing) |
| 4 | core_clk | the receivers' read credit: a copy, its vote, the sum and compare and back into the copies, 8.26 ns (5.57 ns routing) |
| 5 | core_clk | the track fit's shifted z into `z0`, 9.19 ns (7.43 ns routing) |
| 6 | core_clk | the readout sender's state copies, 9.10 ns (7.27 ns routing) |
| 3 | sclk_left | a pair's slip into its monitor's `checksum_loaded`, 7.62 ns |
| 6 | sclk_left | the left engine's `step_now` into the enable of `lowest`, 8.39 ns, a path older than the centring |
| 3, 4, 5 | eth_tx_clk | the register bus engine's saved reply and header check copies into its control copies |

The engines' step copies limit no clock on any seed. The read credit, which this change adds,
limits `core_clk` on seed 4. Of the cells left outside their bands, the check prints the first two of
each seed: register bus engine copies on seeds 3 and 4 (`u_data_select`, `u_sweep`, `u_control`)
and a receiver pair's tap copies on seed 5.

![Placement of the read rules run, seed 4](placement/read-rules-seed4.png)

## What was not run

No run meets every clock with the copy regions. The release 1.0 bitstreams (seeds 3 and 6 of
netlist 22) were made without them, and release 1.1 has none. Only seed 6 of the release runs with copy regions has routed (on a711fdd and again on
eb482a1), and its copy cells were not all in their boxes. No run with the
floorplan regions was placed. No bitstream was loaded on a device. Netlist 8 does not hold the
zero start of the register bus RAMs (29fc265), which only changes their initial contents.
