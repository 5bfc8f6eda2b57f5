# Copy regions by placement windows

The requirements want the three copies of every triplicated register in separate regions. The
earlier methods (`runs/full-size.md`, sections Copy regions, Netlists 10 and 11, Netlist 12 and
Netlist 22) gave each copy a box per unit or per group of registers, and a vote then read three
boxes up to 65 columns long. `flow/copy_windows.py` keeps the copies close instead. It runs
before routing, after `flow/stray_flops.py`, on the static placer's own placement, and it cuts
the logic area into small windows. Each window holds three bands of rows, one per copy, so the
three copies of a register bit sit in separate bands that are a few rows apart.

All runs below are netlist 22 (`ztrig_top.json`, md5 218bdce7), placed with the committed
settings of `make pnr` (`RAM_SITES=constraints/ram_sites.json`, `FLOORPLAN=0`, static placer,
router1, `PNR_TIMEOUT=5400`) through `flow/pnr.sh` with `COPY_WINDOWS=1`, four seeds side by side
at `nice -n 10`, beside other jobs on the machine. The placements before the hook are the same as
those of the release runs without copy regions, so each seed compares with its own run there.

## Method

A tied group is the three copies of one flip-flop or LUT of a triplicated module (the same name
under `g_copy[0]`, `g_copy[1]` and `g_copy[2]`), joined with the carry chains and the LUT and
flip-flop pairs that hold any of them. Netlist 22 has 4,212 such groups of 17,625 copy cells. A
group belongs to the window that holds the centroid of its cells and of the logic outside the
copies that drives or reads them (nets of up to 12 pins), because that logic does not move. A
window with fewer than 30 copy cells gives its groups to the nearest window with more.

The windows follow the EBR rows. Each run of logic rows between two EBR rows (11 rows, 8 in the run
at Y2 to Y9) is one window high and is cut into windows as wide as the hop limit allows, with a
cut moved by up to two columns where it would split a copy chain. Within a window, the three
bands are runs of whole rows, since carry chains run along a row. The split and the copy order
are chosen per window to leave the fewest copy cells outside their band (a chain cell counts
three), among the splits in which every band holds its copies' control sets in whole tiles at
80 % fill with two spare tiles per set.

A logic tile takes one clock and one set/reset net and each slice one clock enable, so the copies
move into tiles of their own control set. Each band first gets enough tiles of every control set
of its copies: an empty tile, else a tile emptied by moving its flip-flops to tiles of their own
set elsewhere in the window, else a whole tile of the set from another band exchanged with one of
a set the band does not need. Then every copy unit outside its band (a LUT and the flip-flop it
feeds through DI move as one unit) takes a free site of a matching tile in the band, or changes
places with the units that fill a matching half there, which take its old site. Pairs go first,
then lone flip-flops, then lone LUTs, and the pass repeats while it gains. A copy chain in the
wrong band changes places with the same columns of a row of its band, its run widened until no
chain crosses either end, or else it moves with the flip-flops it feeds into slices emptied for
it. No displaced cell leaves its window, only copy cells of a group that lie outside its window
move into it. The hook checks before binding that every carry link still reaches the next LUT
of its chain, and stops the run if one does not.

The bands go to `COPY_BOXES` with the window of every copy cell (`cells`), and after routing
`flow/check_tmr_sites.py --legality` tests every copy cell against its band and, on the routed
netlist, the tile rules that a move can break: one clock and set/reset per tile, one enable per
slice, every flip-flop fed through DI beside its LUT, and every carry link from K0 to K1, slice
A to D and on into the next column.

## Window size

The vote's longest route is the window's half perimeter (x span plus y span). The critical paths
in the report of each routed run of netlist 22 without copy regions (seeds 3 to 6) hold 647
routing hops, 366 of them between 1 and 59 tiles long (Manhattan distance between the two
cells):

| Distance (tiles) | Hops | Median ns | 90th percentile ns | Largest ns |
|---|---|---|---|---|
| 1 to 3 | 151 | 0.65 | 0.86 | 1.07 |
| 4 to 7 | 68 | 0.89 | 1.13 | 1.32 |
| 8 to 11 | 31 | 1.02 | 1.14 | 1.34 |
| 12 to 15 | 23 | 1.17 | 1.29 | 1.41 |
| 16 to 19 | 16 | 1.31 | 1.50 | 1.57 |
| 20 to 27 | 24 | 1.41 | 1.75 | 1.84 |
| 28 to 39 | 33 | 1.79 | 2.09 | 2.44 |
| 40 to 59 | 20 | 2.54 | 2.83 | 2.91 |

A least-squares line through them is 0.603 ns + 0.0386 ns per tile, and nine hops in ten lie
within 0.21 ns above it. We give a vote 1.43 ns, a little less than the
second hop (20 tiles, 1.48 ns) of seed 3's worst `core_clk` path, which met the clock with
0.05 ns of slack. The line plus 0.21 ns reaches it at 16 tiles (1.22 + 0.21 ns), which is the hop limit (`COPY_HOP_LIMIT=16`). A window
11 rows high has a y span of 10, which leaves an x span of 6, so the windows are 5 to 7 columns
wide (9 or 10 in the run of 8 rows), 146 windows in all.

## Runs

Four batches were run, each with the hook as it stood, so the later ones carry the fixes found
on the earlier ones.

- Runs 28a to 28d (seeds 3 to 6): windows of 4 to 6 rows and 9 to 13 columns (each 11-row run
  cut into two), the group centroid of the copy cells alone. Seeds 4 and 6 stopped in
  the router on a carry arc (`Failed to find a route for arc 0 of net ...CCU2C_COUT_CIN`). A chain
  exchange had moved a chain's tiles to another row without updating the record of where chains
  cross tile edges, so a later exchange cut another chain. Loading seed 4's placement and running
  the hook alone reproduced one broken link, and the fix (the record moves with the chain) and the
  check before binding were added.
- Run 28e (seed 4): windows 11 rows high, lone LUTs settled last and away from tiles that a band
  needs for its flip-flops, tiles for a control set found again when a unit finds none, and the
  chain fix. In this version a chain exchange could still reach a row outside the window, which
  moved some other cells into a neighbouring window (fixed for 28f).
- Runs 28f to 28h (seeds 3, 5, 6): the group centroid takes in the surrounding logic, chains
  outside their window move into emptied slices, two spare tiles per set, and the pass repeats.
- Runs 28i to 28l (seeds 3 to 6): the hook as committed (28f's, with a displaced unit free to
  take any other tile of the window) and `COPY_HOP_LIMIT=12 COPY_WINDOW_ROWS=6`
  (windows of 6 or 5 rows and at most 8 columns), after the critical paths of 28f and 28h crossed
  a window two or three times (below).

### Before routing

Copy cells moved and their largest move (tiles, Manhattan) are counted between the placement
after `flow/stray_flops.py` and the placement handed to the router. The wire demand is
`flow/wire_demand.py` on the dumped placement (mean tile demand, 99th percentile, tiles above 150
and their overflow).

| Run | Seed | Copy cells moved | Largest move | Other cells moved | Copy cells outside their band | Demand mean | p99 | Tiles above 150 | Overflow |
|---|---|---|---|---|---|---|---|---|---|
| none | 3 | - | - | - | (11,204 against 28a's bands) | 66.4 | 146 | 76 | 570 |
| none | 4 | - | - | - | | 66.8 | 148 | 112 | 1,226 |
| none | 5 | - | - | - | | 66.8 | 142 | 57 | 405 |
| none | 6 | - | - | - | | 65.7 | 146 | 101 | 1,072 |
| copy split | 3 | 6,833 moves | | | 1,416 outside their boxes | 78.5 | 164 | 250 | 4,643 |
| 28a | 3 | 11,036 | 26 | 4,699 | 598 | 73.1 | 146 | 82 | 554 |
| 28b | 4 | 11,026 | 32 | 4,714 | 595 | | | | |
| 28c | 5 | 10,881 | 22 | 4,613 | 637 | 73.5 | 144 | 61 | 409 |
| 28d | 6 | 11,095 | 29 | 4,654 | 437 | 72.6 | 148 | 101 | 1,200 |
| 28e | 4 | 11,357 | 32 | 5,290 | 321 | 76.7 | 152 | 140 | 1,429 |
| 28f | 3 | 11,667 | 31 | 4,686 | 162 | 75.6 | 147 | 90 | 631 |
| 28g | 5 | 11,682 | 31 | 5,256 | 305 | 76.3 | 144 | 66 | 462 |
| 28h | 6 | 11,588 | 33 | 5,002 | 286 | 75.2 | 149 | 112 | 1,206 |
| 28i | 3 | 11,644 | 31 | 4,663 | 426 | 72.5 | 147 | 85 | 559 |
| 28j | 4 | 11,584 | 30 | 4,533 | 581 | 72.8 | 151 | 128 | 1,337 |
| 28k | 5 | 11,539 | 32 | 4,473 | 555 | 72.7 | 144 | 61 | 429 |
| 28l | 6 | 11,583 | 28 | 4,855 | 673 | 72.1 | 147 | 102 | 1,226 |

The copy split row is `flow/copy_split.py` run on seed 3's placement in the same way as the
hook alone (below), for its wire demand. It raises the mean by 12 where the windows raise it by
6 to 10, and it multiplies the overflow above 150 by eight, while the windows leave the overflow
within 20 % of the placer's own. The windows move more copy cells than the copy split, because
the placer mixes the three copies of a register in the same tiles (only half of the copy cells
belong to the copy with the most cells in their tile), but a displaced cell stays in its window.
The largest moves (up to 33 tiles) are copy cells of a group that lay in another window.

### Routed

| Run | Seed | Routing | core_clk | sclk_left | sclk_right | eth_tx_clk | sclk_tx | eth_rx_clk | ctrl_clk | Hold |
|---|---|---|---|---|---|---|---|---|---|---|
| none | 3 | 440 s | 125.8 | 128.7 | 130.1 | 137.1 | 159.3 | 159.8 | 77.4 | 0 |
| none | 4 | 611 s | 117.2 | 104.8 | 139.8 | 127.4 | 162.6 | 163.5 | 79.1 | 0 |
| none | 5 | 441 s | 123.4 | 111.2 | 137.6 | 118.7 | 156.7 | 151.3 | 78.4 | 0 |
| none | 6 | 498 s | 128.5 | 130.1 | 145.1 | 156.3 | 163.3 | 161.6 | 84.3 | 0 |
| 28a | 3 | 998 s | 128.7 | **103.3** | 128.0 | 125.7 | 157.0 | 160.8 | 72.7 | 0 |
| 28b | 4 | stopped after 24 s, broken carry arc | - | - | - | - | - | - | - | - |
| 28c | 5 | 1,066 s | **123.5** | **110.8** | **114.7** | 126.9 | 154.7 | 144.1 | 79.8 | 0 |
| 28d | 6 | stopped at 1,235 s with 3,016 arcs left, broken carry arc | - | - | - | - | - | - | - | - |
| 28e | 4 | 1,377 s | **117.5** | **105.1** | 129.5 | 126.8 | 146.1 | 156.9 | 78.4 | 0 |
| 28f | 3 | 1,455 s | **114.3** | 132.3 | 127.0 | **117.1** | 141.8 | 160.5 | 77.3 | 0 |
| 28g | 5 | 1,271 s | **115.6** | **112.8** | 127.9 | 126.8 | 133.1 | 151.4 | 79.1 | 0 |
| 28h | 6 | 1,280 s | **100.8** | 128.1 | 127.1 | **122.3** | 153.9 | 167.0 | 81.2 | 0 |
| 28i | 3 | 1,851 s | **124.95** | 131.9 | **123.5** | 126.3 | 156.2 | 155.5 | 75.0 | 0 |
| 28j | 4 | 1,258 s | **116.0** | **105.8** | 133.4 | 125.2 | 163.5 | 159.3 | 77.7 | 0 |
| 28k | 5 | 1,027 s | **115.4** | **110.8** | 132.8 | **124.4** | 157.2 | 146.5 | 78.5 | 0 |
| 28l | 6 | 1,523 s | **124.4** | 131.7 | **116.5** | 127.0 | 161.0 | 156.4 | 82.9 | 0 |

(MHz, failing clocks in bold; the `ctrl_clk` target is 62.5 MHz, the others 125 MHz. Routing
time is router1's own count. Hold is the number of hold violations that nextpnr reports.)

Every placement with the windows that kept its chains whole was routed, in 1,000 to 1,850 s
against 440 to 610 s without copy regions, where the copy split and the locked boxes never
finished. On every routed run all checks after routing passed (`post_route: PASS`) and the tile
rules of `check_tmr_sites.py` found no error on 10,246 to 10,325 tiles, but the copy check failed
on the copy cells left outside their bands, so `flow/seeds_report.py` fails every seed.

## Where the clocks are lost

On seed 4 the windows cost almost nothing (28e is within 0.3 MHz of its run without regions
on both clocks that run failed), on seed 5 they move the loss between clocks (`eth_tx_clk` now
passes, `core_clk` falls from 123.4 to 115.6 MHz), and they cost the two seeds that met every
clock without regions. On 28a the worst `sclk_left` path ends at a copy of the left engine's
step register at X2/Y91, 21 tiles from the write data LUT, which the hook had moved from X2/Y80
to X11/Y79 to make room for copies:

```
1.69 ns [11, 79] -> [2, 91] d=21 u_receivers.left_engine.step_copies.write_data_LUT4_Z_2 -> ...g_copy[1].u_copy.q_TRELLIS_FF_Q
```

That led to the centroid with the surrounding logic, and 28f met `sclk_left` at 132.3 MHz. Its
`eth_tx_clk` path, and that of 28h, go from a copy of the register bus engine's saved state
through the vote and the next-state logic and cross the window three times, each hop 7 to 13
tiles and 0.9 to 1.4 ns. A budget of one window-sized hop per vote is not enough for logic that
crosses between the bands several times in one cycle:

```
1.37 1.77 [116, 2]->[124, 7] d=13 u_regbus.u_core.u_engine.u_saved.g_copy[2].u_copy.q_TRELLIS_FF_Q_5 -> ..write_data_LUT4_Z_29_C_CCU2C..
1.30 7.16 [124, 7]->[116, 2] d=13 ..write_data_LUT4_Z_29_C_CCU2C.. -> u_regbus.u_core.u_engine.u_saved.write_data_LUT4_Z_2
1.21 8.54 [116, 2]->[124, 7] d=13 u_regbus.u_core.u_engine.u_saved.write_data_LUT4_Z_2 -> ..u_saved.g_copy[1].u_copy.q_TRELLIS_FF_Q_5
```

The `core_clk` path of 28h (100.8 MHz) has a 35-tile hop between two LUTs of the readout copy
unit outside the copies, between the window of its state register's copies and the logic that
reads them, and that of 28f lies inside the track fit, which holds no copies (ten hops of 2 to
8 tiles).

The smaller windows of 28i to 28l (`COPY_HOP_LIMIT=12`) lower the wire demand (mean 72 against
75 to 77) and bring the two seeds that met every clock without regions close to it again: 28i
misses `core_clk` by 0.003 ns (124.95 MHz) and `sclk_right` by 0.10 ns, and 28l misses `core_clk`
by 0.04 ns and `sclk_right` by 0.58 ns. But they leave two to four times as many copy cells
outside their bands, because a band of one or two rows of 8 tiles seldom holds a tile to empty
for a control set. No seed met
every clock with either window size. The committed limit stays the derived 16 tiles, and the
smaller windows are the better start once the cells left outside are placed.

## The copy cells left outside

On seed 3 the hook as committed, run alone on the placement, leaves 160 copy cells outside
their band:

| Copy cells | Cause |
|---|---|
| 98 | receiver LUT and flip-flop pairs (62 of them from outside their window) for which no tile of their control set could be made in the band |
| 34 | LUTs of clock supervision chains that lie outside their group's window, with no emptied run found for them |
| 28 | other pairs and flip-flops of the register bus, the register file and the clocks |

Four of the receiver cells cannot move at all: a carry chain outside the copies
(`u_receivers.upper_ahead.write_data`) feeds flip-flops of all three copies through DI, because
nextpnr packs its sum outputs into their DI inputs. Either the packer must feed them through M
or the RTL must register the sum per copy.

## Running the hook alone

To work on the hook without placing, nextpnr-ecp5 was run on the netlist with the pre-place hooks
of `flow/pnr.sh` and a short hook that binds every cell at its site in a run's `placed.json`, then
`flow/copy_windows.py` and `flow/placement_dump.py`, stopping before placement. With four runs
routing, the same hooks were run outside nextpnr on the packed netlist written from that session
(cells, nets, sites and control set parameters) through a stand-in for nextpnr's context, which
checks the tile rules as `isBelLocationValid` does for them. The stand-in gave the same counts as
nextpnr on seed 3 (598 copy cells outside, to within one emptied tile) and reproduced the broken
carry link of run 28b. The wire demand of every run was measured the same way on its dumped
placement. These development scripts are not part of the flow.

## Checks seen to fail

`flow/check_tmr_sites.py` was run on planted faults made from run 28a's routed netlist and bands:

| Input | Result |
|---|---|
| 28a's routed netlist without the 598 copy cells outside their band | PASS |
| the same with one copy flip-flop (`u_board_registers.u_fast_mode`) one row past its band | FAIL, 1 error: `...g_copy[0].u_copy.q_TRELLIS_FF_Q of copy 0 sits at X66/Y29 outside X65-74/Y27-28 of W49_X65-74_Y23-28` |
| 28a's routed netlist, `--legality` | 10,306 tiles, 0 errors |
| one flip-flop's clock changed to another clock net | FAIL: `tile X96/Y17 holds 2 clock and set/reset pairs` |
| a flip-flop fed through DI moved to the other half of its slice | FAIL: `...position_TRELLIS_FF_Q_5 takes DI from ...LUT4_Z_3, which is not beside it` |
| one flip-flop's clock enable changed to another net, its slice neighbour's unchanged | FAIL: `slice X10/Y17/A holds 2 clock enables` |
| a carry LUT moved from slice B to slice D | FAIL, 3 errors, the first `u_board_registers.events_waiting_TRELLIS_FF_Q takes DI from ...CCU2_COMB0, which is not beside it` |
| a placement dump (no connections) with `--legality` | FAIL: `no connections in the netlist, so the tile rules cannot be checked` |

The hook's own check of carry links stopped the run (`copy_windows: 1 carry links broken,
nothing bound`) when the fix of 28b was taken out again and the hook run alone on seed 4.

## What failed or was not checked

No run has every copy cell in its band, so no run passes `flow/check_tmr_sites.py` or the seed
table, and no run with the windows met every clock. At the time of these runs the default was
`COPY_REGIONS ?= 1`, and `make full COPY_REGIONS=windows` itself was not run: the runs called `flow/pnr.sh` directly with
the netlist copied from the release build, with the hook of each batch, and `flow/seeds_report.py`
was run on their folders. The hold figures are nextpnr's count only. The routing times are only
a rough comparison with the release runs, because other place and route jobs shared the machine.
The copy cells left outside were broken down on seed 3 only.

The picture is run 28i (seed 3, the routed run closest to every clock) before routing, copies
0, 1 and 2 in red, green and blue, with the bands of each window as runs of one colour.

![Placement of run 28i before routing](placement/copy-windows-netlist22.png)

## Copy cells outside their band on the current netlist

The runs below are the netlist of this RTL (`ztrig_top.json`, md5 1fb02bde), in which
`u_receivers.upper_ahead` is a `tmr_increment_register`. Each copy of that register now adds the
increment with its own carry chain (`RULE("add")` of `tmr_copy`), so no shared adder feeds
flip-flops of all three copies through DI. Every other setting is that of `make pnr` with
`COPY_REGIONS=windows`.

### EBR sites

Without an EBR site file the static placer did not legalise the RAMs. With `RAM_SITES=` the
RAM overlap stayed at 17.7 % (seed 3) and 18.5 % (seed 4) for about 20 minutes of global
placement, the stall that `flow/ram_sites.py` was written for, and we stopped both runs.
`constraints/ram_sites.json` held sites for 126 of the 130 DP16KD, all but the four EBRs of the
per-bunch z histogram. We added those four at the free EBR sites nearest the other histogram
EBRs (X69/Y46, X62/Y46, X51/Y46 and X49/Y46), and with every EBR bound each seed placed in about
12 minutes. The four sites come from no placement that legalised on its own.

### Causes

The hook of runs 28i to 28l (with one change, below) left 215, 141 and 125 copy cells outside on
seeds 3, 4 and 5. A listing of every cell left outside, with its band's tiles and control sets,
gave four causes:

- Overfull windows. Windows of the register bus engine on `eth_tx_clk` (W11, W12, W31, W50)
  hold up to 110 flip-flops of one set per copy, more than a band of three rows of six tiles
  can take, and the band split only records such a window as short.
- Bands of one or two rows. The split chose them when they kept the most cells in place (on
  seed 3 copy 2 of W90 got row 69 alone), and such a band has no tile to spare for a set.
- Full bands with no tile of the set. Receiver windows at the left edge (W70, W90, W108, W127)
  need one tile for each pair's `tap_copies.rst`, while their band tiles are full of flip-flops
  without a set/reset that are not copies. Emptying a tile failed because its flip-flops found
  no room in the window.
- Chains of the clock supervision copies (`u_clocks.supervision.g_copy[k]`). A chain that lay
  outside its window, or whose band had no free run of the same columns, found no slices to be
  moved into (18 to 28 cells a seed).

### Fixes

| Step | What changed |
|---|---|
| spill | a unit that holds no copy cell leaves a full window for the nearest free site up to 6 tiles away |
| hand over | a window short of tiles hands the groups nearest a neighbour (gap up to 8 tiles) to it, if the neighbour still fits; groups with a chain stay |
| third | every band takes at least a third of the window's rows |
| relay | a band tile without copies of that band changes places whole with a tile up to 14 tiles away that holds no flip-flop of another set and has four free slice halves |
| crowded | last, a tile of a set the band needs is emptied if all its flip-flops find room elsewhere |
| chain run | a chain's run of whole tiles, widened until no chain crosses its ends, changes places with a run in its band from anywhere, as long as no chain cell leaves its band; copy cells it displaces are settled by the passes |
| whole tile | after the passes, a tile holding copies outside their band changes places whole with a band tile when more copy cells enter their band than leave |
| margin 3 | three spare tiles per control set in the band split instead of two |

Moving whole tiles keeps every tile rule, because a tile's control set, its slice enables and
its DI pairs go along. Tiles with chain cells only move as a chain run.

### Runs

Runs 29a to 29c placed seeds 3 to 5 with the hook of runs 28i to 28l plus the spill step (29c
stopped before routing). Runs 29d and 29e are seeds 3 and 4 with the hook of ca68cc4. The
placement before the hook was saved on runs 29a to 29c and the hook was run alone on it as
described above. Run 29e gave the same counts as the hook alone on seed 4's saved placement, and the stray
flip-flop counts of runs 29d and 29e match those of 29a and 29b, so the static placement repeats
for a seed.

Copy cells outside their band:

| Hook | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|
| 28i to 28l with spill (runs 29a, 29b, 29c) | 215 | 141 | 125 |
| with hand over | | | 148 |
| with chain runs from outside the window and whole tiles | | | 97 |
| with relay over 10 tiles | 77 | | 29 |
| with thirds, relay over 10 tiles | 28 | | |
| with thirds, relay over 14 tiles (commit 30f9214) | 20 | 13 | |
| with chain runs for every chain (ca68cc4, runs 29d and 29e) | 12 | 5 | |
| with margin 3 (hook alone only) | 2 | 2 | 32 |

Before routing (hook as run):

| Run | Seed | Copy cells moved | Largest move | Other cells moved | Largest | Units spilled | Copy cells outside |
|---|---|---|---|---|---|---|---|
| 29a | 3 | 11,911 | 28 | 4,937 | 17 | 1,201 | 215 |
| 29b | 4 | 12,046 | 24 | 5,303 | 20 | 892 | 141 |
| 29c | 5 | 11,928 | 34 | 4,805 | 19 | 882 | 125 |
| 29d | 3 | 12,335 | 31 | 5,417 | 19 | 906 | 12 |
| 29e | 4 | 12,422 | 29 | 5,600 | 24 | 1,406 | 5 |
| margin 3, alone | 3 | 12,578 | 31 | 5,511 | 18 | 925 | 2 |
| margin 3, alone | 4 | 12,548 | 25 | 5,741 | 19 | 1,601 | 2 |

The largest moves stay within the 24 to 34 tiles of the earlier runs. The moves of other cells
grow by a few hundred, and their largest move from 17 to 24 tiles.

Routed:

| Run | Seed | Routing | core_clk | sclk_left | sclk_right | eth_tx_clk | sclk_tx | eth_rx_clk | ctrl_clk | Hold |
|---|---|---|---|---|---|---|---|---|---|---|
| 29a | 3 | 4,038 s | **119.6** | **115.5** | **124.9** | **118.9** | 134.6 | 157.0 | 70.8 | 0 |
| 29b | 4 | 1,600 s | **121.6** | 126.4 | 128.9 | 126.6 | 163.3 | 158.1 | 71.2 | 0 |
| 29d | 3 | 1,838 s | **124.98** | **122.5** | **119.8** | **116.9** | 136.3 | 153.5 | 67.8 | 0 |
| 29e | 4 | 1,255 s | **120.6** | **121.1** | **124.0** | **123.8** | 162.8 | 160.5 | 66.8 | 0 |

(MHz, failing clocks in bold.)

Run 29b passed the checks after routing (`post_route: PASS`) and the tile rules of
`check_tmr_sites.py --legality` on 10,292 tiles with no error, and failed the copy check on its
141 cells. Run 29d passed the checks after routing and the tile rules on 10,278 tiles with no
error, and failed the copy check on its 12 cells. Run 29e passed the checks after routing and the tile rules on 10,268 tiles with no
error, and failed the copy check on its five cells:

```
check_tmr_sites: 10268 logic tiles checked for one clock and set/reset, one enable per slice, DI pairs and carry chains, 0 errors
check_tmr_sites: u_receivers.g_link[8].receiver.g_pair[1].pair.offset_copies.g_copy[1].u_copy.next_LUT4_Z_2 of copy 1 sits at X8/Y55 outside X2-8/Y47-49 of W70_X2-8_Y47-57
check_tmr_sites: FAIL, 5 errors
```

The vote routes keep the window bound. A group is handed over whole, so its three copies still
lie in one window of at most 16 tiles half perimeter, and `check_tmr_sites.py` tests every copy
cell against its band inside that window.

### The cells still outside

With margin 3, seed 3 leaves two lone flip-flops of `u_regbus.u_core.u_engine.u_sweep.g_copy[1]`
in W31. Their band of three rows needs 98 flip-flops of (`eth_tx_clk`, `eth_tx_rst_copies[1]`),
13 tiles, and holds 12 tiles of the set and four of flip-flops without a set/reset, which no step
could empty. Handing over groups from up to 12 tiles away left the same two. Seed 4 leaves one
pair of `g_link[7]...offset_copies.g_copy[2]` (set `link_rst[7]`) in W145 and one unit in W34.
Seed 5 leaves 32, more than the 29 of the version with relay over 10 tiles and no thirds, so the
later steps were tuned on seeds 3 and 4 and do not carry over to every seed. The cells left on
seed 5 were not broken down.

### What failed or was not checked

No routed run has every copy cell in its band, so `check_tmr_sites.py` and `make full` still fail
on every seed. Margin 3, the last step, was run only as the hook alone on the saved placements of
seeds 3 to 5 (2, 2 and 32 cells outside), not placed and routed. No seed met every clock. Run 29d missed `core_clk` by 0.001 ns but `eth_tx_clk` by
0.55 ns, and run 29e missed four clocks by 0.06 to 0.30 ns where 29b had missed one. The wire demand of these runs was not measured. The four new EBR sites were
chosen by distance, not taken from a placement. The development scripts (the dump of the
placement before the hooks, the binding hook, a listing of the cells left outside) are not part
of the flow.
