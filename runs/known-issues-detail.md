# Known issues in detail

The README lists each issue in a few lines. The full account of each is kept here under the same
title, with the run records that hold its figures.

## 125 MHz through `make full` with the copy regions

With the copy regions on, only seed 6 has finished routing, in both release runs, and it missed
`core_clk` and `eth_tx_clk` (Copy regions and floorplan regions), so `make full` as the target
states it fails. Without them the target's rule is met on netlist 22 (RTL of 3f434ee): of the
release seeds 3 to 6, runs 27c (seed 3, committed) and 27t (seed 6) meet every clock with no hold
violation, pass every check after routing and pack a bitstream, and `make full COPY_REGIONS=0`
passes from a clean checkout (`runs/full-size.md`, Release runs). Seeds 4 and 5 miss `core_clk`
(117.2 and 123.4 MHz) and `sclk_left` (104.8 and 111.2 MHz), and seed 5 `eth_tx_clk` (118.7 MHz). Of
the other seeds run on netlist 22, seed 2 met every clock only without the stray flip-flop hook
(27p) and seed 1 in neither flow, so about one seed in three closes, and the committed seed was
chosen after these runs. The margins are thin (`core_clk` 125.8 MHz on 27c), and every worst path is
at least three quarters routing. What limits the seeds that miss (`runs/full-size.md`, Netlist 22):
a deskew writer's repair request spread over 40 columns, link 0's CRC flops 40 columns from their
logic beside the crowded left edge, where no tile nearby has a free flip-flop of their clock and
set/reset, crossbar 3's candidate register 70 rows from the crossbar, the register bus engine's
write data and candidate selection's last stage. The best routed figures of each clock over every
netlist, and those of the two release seeds that meet every clock, are:

| Clock | Best | Run, netlist | Run 27c, seed 3 | Run 27t, seed 6 |
|---|---|---|---|---|
| core_clk | 133.2 MHz | 26n, netlist 21 | 125.8 MHz | 128.5 MHz |
| sclk_left | 142.4 MHz | 26p, netlist 21 | 128.7 MHz | 130.1 MHz |
| sclk_right | 154.0 MHz | 25e, netlist 20 | 130.1 MHz | 145.1 MHz |
| eth_tx_clk | 156.3 MHz | 27t, netlist 22 | 137.1 MHz | 156.3 MHz |
| sclk_tx | 177.3 MHz | 23f, netlist 17 | 159.3 MHz | 163.3 MHz |

`ctrl_clk`, `eth_rx_clk` and the oscillator and reference clocks are met on every routed run since
netlist 8, and no routed run has reported a hold violation. The stray flip-flop hook
(`flow/stray_flops.py`) cuts the routing time by about a third but did not clearly raise the clocks
on six seeds, and a version that also moved lone LUTs lowered `core_clk` on all six and was dropped.
Three full-size attempts after the floorplan was written missed the target before netlist 14
(netlists 9 to 11, 12 and 13), and netlists 14 to 22 missed it with the copy regions as above.
router2 diverged on every placement it was tried on (netlists 3 to 5 and 12), and the heap placer
cannot place the divider release boxes.

In release 1.1 (09d6cb6, `runs/release-1.1.md`) `make full` placed and routed all four seeds with
the copy windows and every check after routing passed, but no seed met every clock: `core_clk`
105.8 to 124.3 MHz, `sclk_right` 104.1 to 119.2 MHz, `eth_tx_clk` 119.4 to 128.7 MHz. Without copy
regions no seed met every clock either (`core_clk` 111.3 to 130.1 MHz). The limits are the history
sweep's and the right training engine's votes and next states crossing between bands, a 5.9 ns
route from candidate selection to a track fit multiplier on seed 4 in both runs, and the per-bunch
path of the z0 engine's control (nine LUT levels into `port_write_bunch`). The plan's next step,
the cut of triplicated state, was made in the register bus (938 to 772 bits) and is in the
netlist of these runs.

## Device fuller than the plan

Netlist 19 (RTL of 219bee5) takes 56,776 LUT4 (47,608 logic and 9,168 carry), 55,377 flip-flops, 126
DP16KD and 95 MULT18X18D, and nextpnr packs it into 59,930 of 83,640 logic cells (71.7 %), against
the requirements' estimate of 52,700 LUTs, 118 RAMs and 96 multipliers. Netlist 17 took 58,899 LUT4,
54,701 flip-flops and 156 DP16KD. The tables sharing EBRs saved 30 EBRs and their SECDED decoders
(the datapath alone went from 9,558 to 7,533 LUT4, `runs/ooc-datapath.md`), and the kept bank and
table port registers added about 1,100 flip-flops. The table per unit of netlist 12 is in
`runs/full-size.md` (Netlist 12). There the receivers took 17,961 LUT4 equivalents against 8,400,
and the history, readout and register bus group 11,276 against 4,000. Most of the register bus's
excess is its protection, about two LUT4 a protected bit for the voter and the load multiplexer, and
the receivers keep a monitor, a deskew RAM and triplicated tap, slip, offset and lock state per
pair.

## Copy cells outside their regions

The copy windows (`flow/copy_windows.py`, `runs/copy-windows.md`) are the first copy method whose
placements route on every seed (runs 28e to 28l on netlist 22, 1,000 to 1,850 s), but they leave
160 to 673 of 17,625 copy cells outside their bands. On seed 3 the committed hook, run alone,
leaves 98 receiver pairs with no tile of their control set in the band, 34 clock supervision chain
cells outside their group's window and 28 other pairs and flip-flops. Four receiver cells cannot be
fixed by moving cells, because a shared carry chain (`u_receivers.upper_ahead.write_data`) feeds
flip-flops of all three copies through DI; the packer must feed them another way, or the RTL must
register the sum per copy. The account of the earlier methods follows.


`flow/copy_regions.py` gathers the triplicated registers of each unit into groups of neighbouring
registers, gives each group three adjacent boxes from an unconstrained placement, and binds and
locks every copy cell at the site of its box nearest its earlier place. On netlist 12 every copy
cell was locked in its box and none was outside after placement (51 groups, runs 15 to 18), and on
netlist 20 all 19,419 copy cells of 52 groups were locked (run 25k). But router1 routes these
placements far more slowly than those without regions, and no locked run has finished: run 23g
(netlist 17) had 215,300 arcs left after 32 minutes and run 25k (netlist 20) 205,900 after 32
minutes, where runs of the same netlists without regions routed in 18 to 82 minutes.
`flow/wire_demand.py` shows why: the locked placement of run 23g has an overflow of 26,948 above a
tile demand of 150, against 6,154 to 16,805 on the six placements of the same netlist without
regions, and a window of demand 229 from the register bus copies alone (`runs/full-size.md`, Netlist
17, Wire demand). Locking each copy beside its two others moves it from its logic, and the routes
between the copies and their voters then crowd the boxes. So `flow/check_tmr_sites.py` has checked
placements only, and the copies' separate regions are met on placed designs but not on a routed one.
With region constraints instead of locking, the placers never legalised the copies or the floorplan
(runs 10a to 10q, 11e to 11h and the `FLOORPLAN=1` run of netlist 11), so `make full` leaves the
floorplan of `flow/floorplan.py` out by default (`FLOORPLAN=0`). The third method, now the default
of `make full` (`flow/copy_split.py`), cuts three slabs per group of registers from the seed's own
placement, choosing the cut that leaves the fewest copy cells outside, and moves the copy cells into
their own slab, to free sites first and by exchanging slice halves after. About 10,900 of the 17,625
copy cells start outside their slab, because the placer mixes the three copies of a register. On
netlist 22 the first version left 1,806 to 1,886 outside, and none of its four placements finished
routing (99,200 to 195,100 arcs left after 36 to 65 minutes, runs 27e to 27h, where the same seeds
without it routed in 7 to 10 minutes). The committed version leaves 1,354 outside on seed 1, 577 of
them in carry chains or wide functions that it does not move (397 in the clock supervisor, whose
three copies share rows). In the release run on a711fdd one of four seeds finished routing, seed 6
after 2,499 s, with 1,616 copy cells outside their boxes and `core_clk` at 69.6 MHz and `eth_tx_clk`
at 85.1 MHz, and the other three had 58,600 to 103,700 arcs left when they were stopped at an hour.
Run again on eb482a1 with an hour and a half, seed 6 passed every check after routing but the copy
check, with `core_clk` at 69.5 MHz, because a group's boxes span the scattered copies and the votes
reach 65 columns, and seeds 3 to 5 were stopped with 44,100 to 93,100 arcs left
(`runs/full-size.md`, Release runs). Moving a copy cell into its slab displaces another cell, so
about 10,000 cells move and the voters reach into three boxes, which the router cannot absorb at 72
% of the logic cells. `tools/check_tmr.py` shows three distinct flip-flops for every protected bit
after synthesis.

In the release run seed 5 passed `flow/check_tmr_sites.py` after routing, with 17,565 copy cells
in their bands and no tile rule broken. Seeds 3, 4 and 6 left 2, 16 and 2 cells outside: two LUTs
of the register bus header check whose window's bands hold up to 110 flip-flops of one control set
per copy, and a carry chain of the clock supervision at the left edge, where the bands are full of
receiver flip-flops without a reset (`runs/copy-windows.md`, Copy cells outside their band on the
current netlist).

## Latency margin

The link side of the budget leaves 3 cycles of slack since the two arrival registers of the frame
path (5 before them), and the alignment point keeps one cycle above its derived bound
(`doc/specification.rst`, The latency budget). `full`, `empty` and `one_track` now run at the worst
lead of 18 bits, in both halves of `sclk_right`, with a left and a right link three frames late, and
measure 799.15 ns (commit 3ba197f). Across the other scenarios the latency spans 799.04 to 800.88 ns
of the 799 to 801 ns window. The worst-lead placement rests on a map of one PLL seed and is checked
in each run, not derived. The worst `sclk_right` phase for the right synchronizer (a rise just after
`core_clk`) is only reached by chance (346 ps after it in `full`), and the alignment point was not
lowered at these corners to measure its margin. The 799 to 801 ns window itself is filled by
design, because the timing link's bits can sit at any phase of the receive grid. With the taps
centred to one tap the latency steps from 799.000 to 800.999 ns where the timing pair's tap passes
80 (`runs/top-level.md`, Latency across the timing link's phase), so no run leaves the window.

## Units below 167 MHz out of context

The register file's core side reached 162.9 MHz without copy bands after its area rework, and 173.7
MHz on one seed once the histogram frame reads, bypass and clear writes came from registers
(`runs/ooc-control.md`). The units that still miss 167 MHz are the readout unit (176.1 and 151.5 MHz
with the heap placer on seeds 1 and 2 after the area cut, with runs of nearly the same netlist
between 139 and 176 MHz, `runs/ooc-readout.md`), the whole datapath (140.9, 162.0 and 132.9 MHz on
seeds 1 to 3 since the tables share EBRs, and 128.3, 156.7 and 137.5 MHz before that after the table
RAM change, against 146.1, 138.8 and 127.8 before it, limited by candidate selection's last stage or
a route from one unit's output register into the next unit's multiplier, `runs/ooc-datapath.md`, Two
tables per EBR) and the register bus's `eth_tx_clk` (161.9 and 162.7 MHz over two seeds,
`runs/ooc-regbus.md`). All are above 125 MHz alone.

## EBR sites by hand

`flow/ram_sites.py` binds every DP16KD before placement, because without it the static placer
pads its RAM group to 70 % and its overlap stays above the 15 % at which it legalises the RAMs
(seeds 3, 4 and 6 of the first release 1.1 batch stalled at 16.2 to 18.5 %). The file holds the
sites of run 24c (netlist 19) and four sites for the per-bunch EBRs, picked beside the other
histogram EBRs by hand. A file made from an unrouted placement of the new netlist moved 122 of the
126 EBRs and made routing three to four times slower (`runs/full-size.md`, Release 1.1 runs), so
the file must be made again from a placement that routed well whenever the EBRs change.

## Register bus

The executor is triplicated, every operation carries a check code to the access, replies carry a UDP
checksum, the request FIFO is swept, and the three open repeat cases are settled
(`doc/specification.rst`, Protection of the register bus). What is still open:
- Out of context the unit misses 167 MHz on `eth_tx_clk` (148.8 MHz on bd858a7, up from 129.1 MHz on
  f843626, and 143.8 to 156.6 MHz over the last runs). `eth_rx_clk` (196.3 MHz, but 166.2 MHz on the
  run before with the same logic) and `ctrl_clk` (186.4 MHz) meet it. The remaining paths are about
  five LUT levels each and mostly routing (`runs/ooc-regbus.md`, Timing and area cut). On ca78c09
  `eth_tx_clk` reaches 146.3 to 152.3 MHz over three static and one heap placement (143.8 to 159.1
  MHz on bd858a7), and the reply and header RAMs are still read without their EBR output registers.
  With the engine's lookup, checksum term and response checks registered a cycle ahead it reaches
  155.9 to 159.4 MHz over three static placements (`runs/ooc-regbus.md`, Engine next-state depth).
  With the header writes taken from the registered pick, the code and command parities formed in
  16-bit parts and the response registered after its FIFO, it reaches 161.9 and 162.7 MHz on two
  seeds (157.8 and 159.4 before). The record end adder, the header RAM read and the header pick are
  left at about 6.2 ns (`runs/ooc-regbus.md`, Header writes, code parts and the response register).
- The unit takes 4,928 LUT4, 5,469 flip-flops and 4 DP16KD on ca78c09 against 6,480, 7,333 and 3 on
  bd858a7 and 2,909 LUT4 and 3,546 flip-flops before the protection. The saved headers are in a
  header RAM. The engine's 224 held request bits (bc84382) and the master's 54 command bits take the
  vote back while they hold, so an upset copy heals in the next cycle, which costs about two LUT4 a
  bit over copies that hold by their clock enable.
- Two upsets in one header RAM word between sweeps make its slot free, so that client loses its
  repeat protection for the request in hand. The EBR's own address and data registers are outside
  the fault model, as for the other RAMs, and a header byte written to the wrong word would not be
  seen.
- Header RAM errors are reported as reply RAM words 0 to 255, because the ECC address carries the
  low 11 bits of the sweep's 2,304-word space.
- Every request reads the 128 header words of the four current banks before it runs (about 1 us) and
  an executed one writes 22 more.
- The receive path is three cycles longer than before, so the `eth_rx_clk` reset window is 54
  cycles. The sweep of the request FIFO skips the word after the write pointer as well, and its
  window offsets are taken a cycle before its check. The RTL's window start, the reader's head of
  that cycle, is more cautious than the model's.
- A control upset in the single path before the engine (a parser counter or a FIFO pointer) that
  drops, repeats or shifts words passes the 12-bit code with probability 1 in 4,096. The fault
  injection found none, but it runs one request shape.
- ARP replies carry no checksum, so an upset in the transmitter can send a wrong ARP reply.
- The master takes any command tag once after a `ctrl_clk` reset, so an upset in the command FIFO's
  pointers in that window can repeat a stale command.
- Repeat protection now rests on two host assumptions: a host's repeats reach the board within a
  second of each other (the slot hold time), and no packet is held across two restarts of a program.
  The protocol model does not cover the second (it needs three programs), and the three-packet
  channel with the Ethernet reset did not finish (34 million states in 440 s).
- The request FIFO holds two of the largest requests (471 words each) and no more, as before.
- The fault injection of the unit leaves out the DDR I/O registers, which Verilator cannot write
  into, and the whole-image fault list now holds the register bus copies too, so its CI sample has
  changed.
- The saved replies survive an `eth_tx_clk` reset, so a reset after a clock fault that spoiled all
  three copies of a slot would not clear it.

The check state cut of release 1.1 made 166 bits of the engine's control single (check code
accumulators, checksum parts, response flags and the fetch byte register), each of which can
only make a check fail, and the register bus fault injection then passed 44,384 trials with
1,030 caught and none failed (`runs/regbus-faults.md`). That injection upsets each bit at eight
points of a request, so it misses one-cycle hazards: with `response_held` made single in a
scratch copy, 0 of 1,608 trials failed although an upset in the cycle after a response arrives
would change what the host takes. `response_held` stays triplicated on that reasoning, and a field
with a short hazard is not shown safe by a pass of this injection.

## Static placer and DP16KD

nextpnr's static placer stalls on RAM legalisation on some seeds (out of context on the readout
unit, and at full size on netlist 5 with seed 6 at 15.5 % RAM overlap). Since the tables share EBRs
the image fills 126 of 208 EBR sites (60.6 %), below the placer's fixed target of 70 %, so it adds
19 spacer cells to the RAM group. On netlist 19 seeds 1 and 4 held a RAM overlap of 15.1 and 15.9 %
through more than 400 iterations of global placement and were stopped after about 1,150, but seed 5
left global placement after 894 iterations at 17.5 % and went on, so those two may have been stopped
too early (`runs/full-size.md`, Netlist 19). The heap placer cannot place the divider release driver
in its box (`flow/release_boxes.py`) and stops with an error.

## Clocking assumptions

The right and local PLLs take their reference over general routing (8.8 and 7.2 ns), not over the
clock network. The PLL lock time (15 ms), the DELAYF tap (25 ps) and the DCSC behaviour during a
switch are assumed figures, not read from the device data sheet (ECP5 and ECP5-5G Family Data Sheet,
sysCLOCK PLL timing), which was not available here. nextpnr does not time the 250 MHz edge-clock
paths or any path between clocks, and reports hold only as a count. `flow/clock_paths.py` bounds the
gearing routes to and from the I/O logic and the ring bridges' asynchronous set, but the skew
between the edge clock and the divided clock at each I/O logic cell is not bounded, because nextpnr
does not report the clock tree delays. The asynchronous set paths of the domain resets, which
`domain_reset_bridge` and its per-link copies assert at once from the clock unit's reset
(`doc/specification.rst`, Resets), are not bounded. The ring bridges and the right domain's reset
bridge are released a cycle or half a cycle before their divider, on the assumption that a held
CLKDIVF keeps its output low, which was not read from the data sheet. The domains' own flops reset
synchronously, so on an assertion between edges they may enter reset one cycle apart.

## Fault injection

The record is `runs/fault-injection.md`. The full run on the RTL of 3f434ee upset all 9,129
protected flip-flop bits and two words of each of the 117 RAMs, and every upset passed (9,363). A
histogram upset that the read-modify-write's own write-back removes, with a read of that bin in
flight at the injection, now needs no count, decided from the RAM ports; every other histogram upset
needs one. Reads that meet an update in flight take the newer count from the pipeline and do not
decide, which the judge takes from the specification (Scrubber). That case did not occur in the full
run, only in `make -C tb/fault window` (16 upsets after a read, all removed by the write-back with
no count, and 16 before one). The runs are on the RTL, not on the synthesized netlist, the history
sweep's repair was never reached because frames rewrite the history first, two words of each RAM
were upset rather than every word, and the register bus carried no request, so host reads and
histogram clears never met an upset. CI upsets a sample of 435 bits and five RAM words.

## Coverage and the netlist run

`make coverage` on 09d6cb6 reached 94.8 % of lines, but `tb_histogram` does not build under
Verilator's line coverage (an undeclared fork synchronisation variable in the generated C++), so
the target fails and the histogram files count only the top-level testbench (`runs/coverage.md`).

Line coverage is 95.6 % on the RTL of 3f434ee (`runs/coverage.md`). Most of the 197 lines not
reached are functions that only run while the design is elaborated. No testbench accesses the board
registers, and the readout copy never sees a frame age out of the history. The register bus figures
include a final sample of upsets in its unit testbench. The netlist run (`runs/netlist-smoke.md`)
passed `one_track` on a netlist of 3f434ee synthesized with the testbench's lock waits, not on the
release netlist itself, with zero delays and two-state values, and with our own block RAM and
multiplier models (35 minutes for synthesis, build and run). `empty` and the injected mismatch were
not run on it. The four-state run under Icarus (`tb/top/run.sh --xcheck`, outside CI, 10 minutes on
3f434ee) covers only reset and idle with quiet data links.

## Physics figures

The physics figures rest on assumed detector figures and an assumed event mix (`runs/physics.md`);
they were not compared with the RTL beyond the frames the testbench checks.

## Testbench weak points

The top-level testbench compares `STORED_PHASE` with the sender offsets and phases, but the right
links only to within a core cycle and a bit, as coarse as the receivers measure them. A link that
misses its training deadline inside a bring-up or relock is only reported (links 5, 8 and 9 of
`full` and link 9 of `empty` at commit 065dc8e took longer than their 596 frames at bring-up, for a
reason not yet looked into, and none on 3ba197f), and the relock and bring-up deadlines still assume
that every link trains on its own, while the loss scenarios count a side's queue. The PLL model
starts at a new phase at every relock unless `+pll_keep_phase` is given, and a new phase moves the
timing lead and every left arrival phase, so `latency_unverified` then stays set until the host
stores the phases: `relock_time` without `+pll_keep_phase` had no unflagged decision 5,896 frames
after the relock (commit 5742da4). It runs with the flag, and so do `dead_link` and `dead_left_link`,
as a PLL with feedback keeps its phase.
The register bus reset-window sweep now runs at twelve clock offsets and phases (`make -C
tb/unit/regbus reset-sweep`, outside CI). At offset clocks it counts the window's 32 eth_tx_clk
cycles as whole eth_rx_clk cycles rounded down. The recovery limit of the 15 % clock-offset burst
(requests of up to 15 writes) is still measured, not derived.

The top-level check accepts reference-lost blocks on the decision link while a core or transmit
reset runs, and `domain_reset` allows them, but the specification (Resets) says that none of these
resets sets `reference_lost`, and `link_tx_tb` requires none. The top-level check is weaker than
the rule.

## Divider release path

The ring release fix relies on a routed bound of the left and transmit divider releases (4 ns),
which `flow/clock_paths.py` checks after each routing. The right divider's release has a bound of
one `core_clk` period (8 ns), which only says that the release lands in the cycle that launched it,
because nothing on the right needs a fixed phase. It failed once (8.43 ns, run 19a), and now passes
two flops of its own, the second boxed beside the divider (0.83 to 2.71 ns on runs 20a, 20b and
21c).

## Repeated code

Every triplicated register but those of the clock supervisor is now built from one copy module,
`tmr_copy` in `rtl/common`, and the link unit's own copy patterns moved there (`runs/tmr-fold.md`,
commit 80aa178). The wrappers in `rtl/common` still repeat their port lists and copy loops, the
clock supervisor keeps its own copies (`supervisor_copy`, `reference_prescaler`) and two inline
votes, and the history and buffer banks share decode stages. The cycle-by-cycle comparisons of the
reworked datapath units against their earlier versions were one-off benches and are not kept. Since
commit 83b7402, `duplicates --change --base 83b7402` lists 169 pairs (174 before the fold), among
them the DP16KD model twice in the testbenches (`tb/netlist/netlist_cells.v`,
`tb/top/xcheck_cells.v`), the register bus top level again in its fault wrapper, the peak search of
`zhist` and `event_time`, and repeated per-link blocks in `link_rx_all`. The shared table EBRs
repeat their port connections three times (the phi, arc and reciprocal tables of `phi_predict` and
`track_fit`), and the ten flow hooks now take their list helper from `flow/nextpnr_items.py`.

At the end of release 1.1 work, `duplicates --change --base e4a417f` listed 87 pairs with one side
added since e4a417f, 85 of them by shape alone (port lists, struct declarations and register
blocks that share a shape with other units). The ones worth folding are the tile emptying loop
that `flow/copy_windows.py` has twice (lines 907 to 917 and 968 to 978), its start, which repeats
`flow/copy_split.py`, and the path walk that `flow/crossings.py` repeats for the related timing.

## Region crossings

The frame path has its two arrival registers (`aligned_arrived`, `decision_arrived` in `ztrig_top`),
but the regions themselves are not constrained yet, and other signals still cross between the
planned regions with logic at their arrival: the core frame phase and number from the receivers into
the launch compare of `link_tx`, and `timing_lead` into its launch offset. Every further register on
the frame path costs one of the 3 cycles of slack.

## Readout banks

The sweeps write their repairs through port B, and the unchanged output of that port during the
write (`WRITEMODE_B = "NORMAL"`) is assumed as in the simulation model, not checked on a device. The
group of history, readout and register bus is still far above its estimate of 4,000 LUTs
(`runs/ooc-readout.md`). The banks' held registers are kept apart per bank since f9fce81; before,
synthesis had merged them into one register driving every bank.

## Slot step formed a cycle ahead

The bunch slot's wrap compare and measured length are formed in the cycle before the step from
the voted state and held in a triplicated register, because the two adders and the compare did
not meet `core_clk` in one cycle (115.7 MHz out of context before, 177.6 MHz after). They are
exact while the state does not change in the cycle before a frame start, that is while frame
starts are at least two cycles apart. They are ten apart while the frame phase runs on, and
`bunch_slot.sv` asserts in simulation that two frame starts never meet in neighbouring cycles
while `synced` is set. No proof covers a timing block that moves the frame phase by one cycle
without a loss of lock.

## Region edges not registered

On netlist 8, 95 of the 107 buses that cross a floorplan region edge are not registered at both ends
(`flow/region_nets.py`). The list is written after every routing but does not fail the run.

## Floorplan regions of an old netlist

The specification (Floorplan) derives the band widths from the netlist of 044319a, and the region
table of that netlist, with the left band sharing two columns with the datapath, is kept in
`runs/design-history.md` (Floorplan). No later netlist was given regions, because no run with them
has been placed (`FLOORPLAN=0` by default, Copy regions and floorplan regions).

## Training margin and time

The survivor sweep can still settle a pair off the middle of its eye on empty frames, because static
bits around the header hide an edge from the moved/held vote. Each pair is now centred after the
first lock check on the eye of its locked offset, judged by the header and CRC of whole frames
(`doc/specification.rst`, Centring a pair), which fixed `link_rx_tb` seed 2 (50 ps before, 764 ps
now) and the `link_train` runs s4, c5 and c6. What is left:
- The centring costs time. At the reset values a left round is at most 86,202 frames (6.90 ms)
  against 59,418, of which the one-tap probes of the run ends take up to 7,686, and a relock about
  23.0 ms against 21 ms (21.3 ms measured by `relock_time` before the centring, `runs/long-runs.md`).
  Two rounds no longer fit in the old bring-up deadline, so `STORE_DEADLINE` is 175,000 frames
  (14.0 ms) and the bring-up store can come about 30.5 ms after the reference returns. At the
  coarse settings of the unit testbenches (12 frames, step 15) `link_rx_tb` locks after 1,162 to
  1,300 us, against 664 to 853 us with the centring alone and 344 us without it.
- A centring point judges `frames_per_tap` frames, so a tap whose error rate is low but not zero can
  pass as clean, and the run then reaches closer to the edge than the eye. The testbenches' eye
  model has no such taps.
- The rule that picks a second sweep and the pin position's one-bit step at tap 80 both assume a
  bit of 80 taps (25 ps taps, itself an assumed figure, Clocking assumptions). With another tap
  size the latency would step away from the ends of the 799 to 801 ns window. The derived margin
  is 28 taps at every step, against the 24 that `link_train` checks.
- A trial of the lock check now takes four frames, so 255 frames hold about 63 trials. Best masks
  with more combinations than that can still run a link out of its lock check on empty frames.
- A link whose cable comes up during its own turn keeps the tap of a partial sweep until a loss or a
  retrain request.
- The tap carries of each pair are a single register; an upset in the cycle of a move miscounts the
  tap copies until the next load.

## Receiver timing

Out of context `link_rx_all` on 5256f6a reaches 160.1 MHz on `core_clk`, 157.2 MHz on `sclk_left`
and 164.6 MHz on `sclk_right` against 167 MHz, on one seed (`runs/ooc-link-training.md`, Core frame
timing). The `sclk` figures of the same logic moved between 143.9 and 173.3 MHz over six runs, so
one seed says little about them. The worst paths of that run are a deskew row's syndrome into its
correction and a link's lock flag into the reset of the deskew writer's slot flags.

## Stored-phase flag not readable

Since 93e13ba the receivers store the arrival phases without the host: at bring-up when every
enabled link is locked or at the deadline (175,000 frames, 14.0 ms, after the timing link locks),
and each late link when it first locks, a late right link less the common shift of the stored
right links (specification, Arrival phases and latency_unverified). Each link has a triplicated
stored flag, but the register map does not show it, so a link that is not stored reads
`STORED_PHASE` 0, as does a link stored at phase 0. Every top-level scenario with a dead link waits
out the testbench's 75,000-frame deadline (6.0 ms), so `late_right_link`, `dead_link` and
`dead_left_link` are the longest CI scenarios after `train_random_phase`. The settle count behind
the flag is a single register, and `latency_unverified` is set for one cycle, not 63, when the set
of usable links changes (`runs/top-level.md`, Phase stores without the host).

## Unit area figures

`tools/hierarchy_area.py` and `tools/unit_area.py` sort flattened cells by their names, which
are those of the nets they drive. Logic on the border of two units can therefore be counted in
either, about 250 LUT4 of the register file's read multiplexer are counted in the histograms,
and units without an RTL change move by up to about 90 LUT4 equivalents between runs of nearly
the same netlist. Only image totals and the difference of two whole netlists are firm
(`runs/per-bunch-budget.md`, `runs/area.md`).

## Specification length

`doc/specification.rst` was 4,394 lines and then 4,390. Its run history and accounts of earlier
designs moved to `runs/design-history.md`, four rules stated twice are kept once, and its test
narrative is in `doc/testbench.rst`. It has since grown with the phase stores, the crossing bounds
and the per-bunch z histogram to 4,850 lines (287,271 bytes). A second pass moved the remaining
test remarks to `doc/testbench.rst`: the testbenches' use of the training round, the top-level
`STORE_DEADLINE`, the directed case behind the candidate selection example, the histogram schedule
of the scrubber model, the slot codes that the testbench keeps, the self-test of
`tools/check_pins.py` and the lowered limits of the routed bounds (a new Flow checks section), the
link testbench's `sclk_left` phase in the latency budget example and the purpose of the clock
unit's parameters. The clear, the read-modify-write bypass, the per-bunch EBR budget, the
per-bunch core reset and the previous-session rule are each stated once. The specification is
then 4,841 lines (286,377 bytes), and the launch changes, the one-tap centring and the closed
documentation gaps took it to 5,036 lines. Left in it, as assumptions of the design rather than test
narrative:

- the DELAYF and gearing delays of the primitive models behind the centring settle (Centring a
  pair),
- the queue model behind the 16 event slots (Readout bandwidth),
- `MARKER_TO_FRAME`, taken from the RTL and not measured separately (Core frame timing and the
  alignment point),
- the remark that the per-bunch registers have not been through synthesis (Triplicated
  registers), although `runs/per-bunch-budget.md` has `check_tmr` counting 46 more bits on the
  synthesized image, where the specification adds 48.

## Datapath testbench under Icarus

`make -C tb/unit/datapath test-icarus` runs `tb_datapath` in Icarus and fails in the compile,
because Icarus 13 cannot elaborate the table file names, which are string parameters built with
`$sformatf`. With the names passed as untyped parameters, an edit that the committed RTL does not
carry, the run passed. The target is not part of `make test` (`runs/unit-tests.md`, Datapath under
Icarus).

## Per-bunch budget

The per-bunch z histogram is built and tested in simulation. The first measurement of the change
came to +903 LUT4 equivalents, and one round of cuts (the EBRs of a pair joined by an OR,
slot-only compares, two bypass stages) saved about 10. Two more attempts followed on 1d95153. One
decoder now serves the host reads of all eight histogram EBRs, whose port B outputs are reset
while not read (about 300 in the image), and the twelve histogram ECC streams go to unit 4
without a RAM compare (about 140, of which only part is on the per-bunch streams). The decoder
then took its flags from the syndrome table, which shortened the `ctrl_clk` path and left the
area as it was. Measured against the same tree with the per-bunch parts taken out, the change
still costs +754 to +832 LUT4 equivalents and 4 EBR against a budget of 600 and 6. The cost lies in
the per-bunch check, increment, encoders and partial syndromes, the slot ring read, the slot unit
with its triplicated state and counters, and the four ECC streams (`runs/per-bunch-budget.md`).
A 2,048 x 9 layout of the per-bunch EBRs (about 35) and a ring in an EBR would change what the
specification and the host see. The banded out-of-context run of the register file stalls in the
first iteration of the placer's refinement with either placer, and the figures are from the
unbanded `flow/ooc.sh` (`core_clk` 153.3 MHz, `ctrl_clk` 88.9 MHz).

## Fault list and per-bunch RAMs

`tools/fault_list.py` generates a write probe for the per-bunch RAMs at a point with no port, so
`tb/fault/bunch_targets.py`, run from `tb/fault/Makefile`, rewrites those four probes and fails
unless it finds exactly four. The fault run drives a revolution of 80 frames with every marker in
place, so `missing_marker` and `other_length` stay at zero; the bring-up store deadline is never
reached; no host read or clear runs during it; and the slot ring, single flip-flops, is not
injected (`runs/fault-injection.md`).

## Per-bunch tests

The top-level per-bunch scenarios judge a read made during accumulation against every count the
model held between the request and the reply, a window of about 180 frames, so a plant moving it
40 frames early passed. No count reaches 4,096, so a read mixing the two 12-bit halves would not
show. A clear in flight restarted by a core reset, and `HISTOGRAM_FRAMES` across a core reset, are
not checked, and the unit test does not cover the slot rules (`runs/top-level.md`).

The shared host decoder ORs the port B outputs of all histogram EBRs and relies on each idle EBR
resetting its output to zero. `tb_histogram` checks this on the RTL model after every ctrl edge
without a read, but no DP16KD simulation model is used and the netlist run does not read a
histogram, so the reset pin's behaviour on the device is assumed.

## Four-state run

The four-state run (`make xcheck`) of release 1.1 (09d6cb6) fails: `led[2]`, the ECC alarm, is
unknown in all 20,000 samples after 1,400 us. `core_clear_done_held` in `register_file.sv`, added
with the mid edge crossing, has no reset and loads only when `core_mid_edge` is high. While
`ctrl_rst` is asserted the ctrl toggle stands still, so no mid edge comes and the flop keeps its
unknown power-up value. When `ctrl_rst` ends, the clear request register takes it as its write
enable and stores an unknown request, which after `core_rst` ends reaches the clear state, the
sweep and the ECC streams of RAMs 80 to 83 (`runs/long-runs.md`). On the device the flop powers up
at zero, so the fault is in the reset behaviour the requirements ask to show, not seen in two-state
simulation. Other flops that hold a core value for the ctrl side and load only on mid edges
(`skipped_count_held`, `events_waiting_held`, `landing`, `arrival_held`, `stored_held`) are also
unknown until the first mid edge after `ctrl_rst` ends, and the run only checks outputs, so it
cannot show whether they reach stored state. `led[1]` is unknown at 50 and 60 us.

## Launch tests

The tests of the launch changes were written from the documents and run on the RTL before and
after (`runs/launch-and-centring.md`). Their weak points:
- The testbench's eye is sharp and exactly 80 taps wide. With it the coarse middle of the old
  centring crossed tap 80 at the same phase as the exact middle at `TAP_STEP` 15, so that case
  passed on the old RTL over 34 PLL seeds and fine phase scans. `coarse_tap_step` therefore trains
  at step 15, then retrains the timing link at step 9 and resets the core, which failed on the old
  RTL (tap 81, 798.946 ns) with PLL seed 11. If the clock models change, its failing case can
  move; `latency_sweep` (steps 1, 8, 9 and 15, 188 runs) is the broader check.
- `timing_regain` meets the stale block only when the core reset ends in the right part of the
  frame, which 2 of its 4 rounds did on the old RTL.
- In `trim_change` a register write is answered about 49 frames after its request, so each change
  window is wide. Its rule of at most 86 ns between blocks could miss a second broken block when
  the grid moves by 6 ns or less.
- `timing_regain` accepts a reference-lost block during the core reset, as the other scenarios do
  (Testbench weak points).

## Read credit path

The read credit (`link_rx_all`, `credit_register`) is loaded in every cycle from the sum of its
vote and the boundary flag, saturated at 15, or from the alignment frames when a newer start
counts. The compare with the alignment frames decides that choice, so the vote, a five-bit sum,
the compare and the choice lie between the copies. On seed 4 of 1455998 that loop is the worst
`core_clk` path, 8.26 ns with 2.68 ns of logic and 5.57 ns of routing between the copy bands. The
sum and the compare only change with registered inputs, so they can be formed a cycle ahead and
leave a vote and a multiplexer in the loop. That version was not built.

## Readout sender path

The sender's state only changes on step 8, and a version that formed its mode flags, block and
window ends, increments and compared pointer a cycle ahead cut the levels from its copies back to
them from ten to five in the whole image (`runs/ooc-readout.md`). Its terms are ready one cycle
after the state moves. A load of the core count that brings step 7 or 8 back within two cycles of
a step 8, with an event in flight, makes it take that step on the terms of the frame before, which
a side-by-side run against the old sender showed. It was therefore not merged, and the sender's
state copies limit `core_clk` on seed 6 of 1455998 (9.10 ns, 7.27 ns of routing).

## Read rule tests

The tests of the read rules were written from the documents (`runs/top-level.md`). Their weak
points:
- The check that no frame is read between a core release and the first count load never fired,
  because in both rounds the load came 4.5 cycles after the release.
- The testbench finds the first load as a step of `frame_number` and `frame_phase`, which holds
  only while the restarted count differs from the timing link's.
- `HISTOGRAM_FRAMES` is checked within a range of about 86 of 340 frames around the writes of
  `HISTOGRAM_CONTROL`, and only the per-bunch words are compared exactly.
- `alignment_drop` lowers the point ten times in one run, because a single change at a random
  phase misses the old fault about 30 % of the time.
- No scenario has accepts in flight around a count load or a change of the point.

## Resolved

These items left the list. The hold failures between `core_clk` and `ctrl_clk` were removed by the
mid edge crossing, which passes setup and hold after routing (`runs/timing-bounds.md`). The cost of
the ring and deskew protection is part of the area record of release 1.1 (`runs/area.md`). The
sweep's first settle was fixed in f559cf9. Frames read before the count gains timing are no
longer told apart by their numbers, because the receivers stop them before the datapath (Core frame
timing and the alignment point in the specification). Their text is kept as it stood.

### Cost of the ring and deskew protection

The transmit and timing-marker rings and the transmit readout queue moved from 54 `TRELLIS_DPR16X4`
cells to flip-flops, and the deskew check of unused rows added a sweep, a repair path and 13 merge
entries. The whole image synthesized from commit 286834c has no distributed RAM (`make synth-check`
passes), but it takes 61,042 LUT4 equivalents (51,294 LUT4 and 4,874 carry cells) and 57,285
flip-flops against 58,905 and 55,319 on netlist 8, and nextpnr packs it into 64,564 of 83,640 logic
cells (77 %). Synthesized alone against commit 83b7402, `link_tx` grew by 567 LUT4 and 738
flip-flops and `link_rx_all` by 1,547 LUT4 and 1,227 flip-flops. The image was not placed or routed
with these changes, and the 167 MHz figures of the link blocks in `runs/ooc-link.md` predate them.

### Hold between `core_clk` and `ctrl_clk`

`flow/crossings.py` now times setup and hold of all 732 pins between `core_clk` and `ctrl_clk`
from the routed pip delays and the Trellis cell delays, with 1.0 ns of assumed skew between the two
clocks (`runs/timing-bounds.md`). On seeds 3 to 6 of netlist 22 hold fails by 0.39 to 0.61 ns on
312 to 332 pins, and on seed 4 the histogram EBR's port B enable misses setup by 0.24 ns. The
hand-off registers (ECC counts, stored and arrival phases, qualified configuration copies) launch
on the shared edge, and the same edge can capture them, so the design tolerates about 0.4 ns of
skew. `u_ctrl_phase.sampled`, which finds the shared edge, fails hold too. Launching the hand-offs
and taking the qualified values on the core edge between two ctrl edges gives 8 ns of margin both
ways; that rework is being built and has not landed. Until then every routed seed fails its
checks after routing, and `make full` fails. The account of the earlier crossing check follows.


`flow/crossings.py` passes after routing on every routed run since netlist 16, with 2,763 to 2,767
crossing flops in 49 groups and no bare group (runs 22e, 23e, 26b and 27a to 27t,
`runs/full-size.md`), except runs 26n to 26p, where the register bus reset copies bound beside the
RGMII pins lay 9.1 to 9.3 ns from the local PLL's lock against the reset rule's 8 ns. On netlist 22
the copies are set from the bridge's first flop, which is bound halfway to the PLL (5.85 ns on run
27c), and the route on to the copies is an `eth_tx_clk` path that nextpnr times. The `core_clk` to
`ctrl_clk` group (277 flops) passes under the `related` rule, which assumes a skew of at most 1 ns
between the two outputs of the main PLL; nextpnr does not report that skew, and hold between the two
clocks is not checked. The check judges each flip-flop alone, so a multi-bit value whose bits each
reach a flop of their own clock within one LUT passes as synchronizer bits (three bits of the output
trim and the register bus ECC address on 5445b92). It takes a fixed 0.45 ns a LUT level instead of
nextpnr's delays, takes the clock periods from a table in the script, and knows Gray code, FIFO
storage and ring entries only by name. The clock unit's reset requests still reach their bridges'
asynchronous set from the supervisor's vote.

### First settle of a pair's sweep

When a pair's sweep followed another pair, its first `SETTLE` cycle still saw the settle count of 2
left by the previous pair's `POSITION_SETTLE`, so the first tap of that sweep was watched without
the two-frame settle wait of the specification (about half of the sweep starts). The unit testbench
now checks every settle wait, failed on the old engine and passes since f559cf9
(`runs/ooc-link-training.md`), and the training scenarios pass on it. Netlists 14 and later include
the fix.

### Stale decisions by frame number

When the count gains timing, `link_tx` drops decisions whose 20-bit frame number lies in the
group of eight frames that holds `stale_read_frame` or in the group below, until the first one
outside them (`doc/specification.rst`, Transmitters and the latency). That rests on the
datapath delivering its decisions in frame order, one a frame, which the top-level scenarios
show but no assertion or proof checks. A decision of the loaded count is dropped as well when
the free-running count and the loaded count lie within 16 frames of each other, and its slot
gets a no-trigger block. With a trim below -13 bits every decision misses its launch, so no
decision of the loaded count overwrites a stale word before its target is taken; the stale words
are still cleared, because the check does not depend on the trim. The dropping flag and the
stale groups are single registers; an upset in them can drop one decision.
