# Clock crossings on the packed image

On run 9a of `runs/full-size.md` (netlist 8, commit 53f9543) `flow/crossings.py` put seven groups
of crossing flip-flops under no rule. This record repeats the check on the packed netlists of main
(5445b92) and of commit 5406e83, which carries the RTL changes below, and lists what is still bare.

## How the check was run

`flow/crossings.py` finds the crossings and sorts them by structure from nextpnr's packed cells,
so it can run before placement. Each netlist was synthesized with `flow/synth.tcl` as `make synth`
does, and then packed with the check as a pre-place hook. `flow/check_globals.py` with
`CHECK_GLOBALS_ONLY=1` stops nextpnr after it:

    CROSSINGS_LIST=out/crossings.tsv CHECK_GLOBALS_ONLY=1 nextpnr-ecp5 --85k --package CABGA381 \
        --speed 8 --json out/ztrig_top.json --lpf constraints/ztrig.lpf \
        --pre-place flow/crossings.py --pre-place flow/check_globals.py

Synthesis took about 16 minutes and the pack with the check about 5 minutes. nextpnr predicts
no route delay between unplaced cells, so every delay below is the script's 0.40 ns clock to
output plus 0.45 ns a LUT level. The figures only count LUT levels, and no limit was judged
against a routed delay. The rule of each group depends on structure alone and is the same as
after routing. The run on main is the bad input that the check must fail on, and it did.

## Before and after

Bare groups, in flip-flops:

| Crossing | Run 9a, routed | main 5445b92, packed | 5406e83, packed |
|---|---|---|---|
| `sclk_left -> core_clk`, lock vote | 9 | 0 | 0 |
| `sclk_left -> ctrl_clk`, lock vote | 9 | 0 | 0 |
| `sclk_right -> core_clk`, lock vote | 4 | 0 | 0 |
| `sclk_right -> ctrl_clk`, lock vote | 4 | 0 | 0 |
| `osc_clk -> ctrl_clk`, status vote | 9 | 9 | 0 |
| `ctrl_clk -> core_clk` | 58 | 58 | 0 |
| `core_clk -> ctrl_clk` | 374 | 373 | 280 |
| `core_clk -> sclk_tx`, transmit ring | | 132 | 132 |
| `sclk_left -> core_clk`, timing-marker ring | | 29 | 29 |
| groups failing | 7 | 5 | 3 |

Main, as packed:

```
crossings: ctrl_clk -> core_clk, bare, 58 flops, worst 4.45 ns (no rule) FAIL
crossings: ctrl_clk -> core_clk, qualified, 81 flops, worst 5.80 ns (limit 16.00 ns) ok
crossings: u_clocks.osc_clk_global -> ctrl_clk, bare, 9 flops, worst 2.65 ns (no rule) FAIL
crossings: u_clocks.osc_clk_global -> ctrl_clk, synchronizer, 5 flops, worst 0.85 ns (limit 16.00 ns) ok
crossings: 2984 crossing flops in 52 groups, 5 failures
```

Commit 5406e83, as packed:

```
crossings: ctrl_clk -> core_clk, qualified, 152 flops, worst 5.35 ns (limit 16.00 ns) ok
crossings: ctrl_clk -> core_clk, synchronizer, 16 flops, worst 0.85 ns (limit 8.00 ns) ok
crossings: u_clocks.osc_clk_global -> ctrl_clk, synchronizer, 14 flops, worst 0.40 ns (limit 16.00 ns) ok
crossings: u_clocks.osc_clk_global -> core_clk, synchronizer, 4 flops, worst 0.40 ns (limit 8.00 ns) ok
crossings: u_clocks.osc_clk_global -> sclk_tx, synchronizer, 1 flops, worst 0.40 ns (limit 8.00 ns) ok
crossings: 2884 crossing flops in 50 groups, 3 failures
```

## Causes and fixes

The four `sclk_*` lock groups were already gone on main. Since commit 5832513 the link monitor
loads each lock flag from its next state, so `locked_core_sync` and `locked_status` take a flop
of the link's clock. Nothing was changed there, and the lock timing into `core_clk` is as before.

In the clock unit the supervisor's outputs are votes of its three copies. The status word added
a Gray code and two compares to the vote in front of `status_sync`, and the divider holds,
`reference_good` and `crossing_hold` went into their synchronizers through the vote LUT (0.85 ns,
one level, which the rule allows). All of them are now registered on `osc_clk` first, and each
of these synchronizers takes a flop directly (0.40 ns). They arrive one oscillator cycle (40 ns)
later, which only delays steps that wait microseconds.

The `ctrl_clk -> core_clk` group was the histogram host access (10 flip-flops), whose bus
address and histogram select reached the read, sweep and port enables in `histogram_rmw`,
together with every core
capture that had no enable of its own: the triplicated retrain and clear copies (39 and 3,
whose hold is a vote, so the sample strobe sat in the data logic), the readout clear and the
output trim (5), which `link_tx` took from a ctrl register on every core edge. The register file now takes the host
address and select on the shared edge with the request. The retrain and clear copies are a new
`tmr_sample_register`, whose copies hold on the flop enable and are overwritten at every shared
edge. The retrain pulse is the voted sample gated off while `core_ctrl_edge` is high, so it comes
in the same cycle as before. The readout clear is sampled on the shared edge and becomes a core
pulse one cycle later, and `link_tx` takes the register file's `core_output_trim`. The register
bus ECC address was captured the same bare way but passed as synchronizer bits, and it is now
sampled on the shared edge as well, with the event pulse in the same cycle as before.

Of the `core_clk -> ctrl_clk` group, 98 flip-flops were the board registers, whose write strobe
and error took the core reset directly. A two-flop synchronizer in `ctrl_clk` now comes first,
as the register file has. The 280 left on 5406e83 are ctrl registers that take core values on
every edge without an enable: the arrival and stored phases (156), the ECC and frame handovers
(71), the histogram reply (27), the readout status (21), the table landing (4) and the clear
done flag.
The two clocks come from one PLL with their rising edges together, so these paths are one core
period long, as the specification describes them, but the check has no rule for related clocks.
They are left as they are and listed in the README's known issues (Clock crossings), as are the two ring groups,
whose storage moved to flip-flops (known issue 6) while the check knows ring storage only as
distributed RAM or EBR.

The changes add 28 flip-flops and save 48 logic cells in nextpnr's pack (55,603 and 63,274 of
83,640 on 5406e83, against 55,575 and 63,322 on main).

## Routed bounds against the current RTL

No netlist after netlist 8 has been routed, so the last routed figure of every crossing is that
of run 9a (netlist 8, commit 53f9543, `runs/full-size.md`). To see which of them still describe
the present crossings, run 9a's routed design was checked again with the scripts of commit
044319a, and the netlist of 044319a (the RTL of f704ed3) was synthesized with `make synth` and
packed with the crossing check before placement:

    flow/recheck.sh run9a/routed.json constraints/ztrig.lpf out/recheck9a      # CROSSINGS_LIST set
    CROSSINGS_LIST=out/crossings.tsv CHECK_GLOBALS_ONLY=1 nextpnr-ecp5 --85k --package CABGA381 \
        --speed 8 --json build/clk/full/ztrig_top.json --lpf constraints/ztrig.lpf \
        --pre-place flow/crossings.py --pre-place flow/check_globals.py

The recheck gives run 9a's figures of `runs/full-size.md` again, now with every group listed:

```
check_routing: 0 unrouted nets
clock_paths: edge data  214 routes, worst u_receivers.g_link[6].words[3] -> ...word_q_TRELLIS_FF_Q: 3.09 ns (limit 4.00 ns)
clock_paths: edge reset 37 routes, worst domain_reset[3] -> stereo_rx[23]$tr_io$IOL.LSR: 4.80 ns (limit 8.00 ns)
clock_paths: 265 paths, 0 failures
crossings: 2572 crossing flops in 53 groups, 7 failures
```

The packed netlist of 044319a has the one bare group of the README's known issues (Clock crossings) left, and nextpnr stops
there with exit code 1:

```
crossings: core_clk -> ctrl_clk, bare, 277 flops, worst 3.10 ns (no rule) FAIL
crossings: 2843 crossing flops in 49 groups, 1 failures
```

In the table a group is marked the same when it has exactly the same receiving flip-flops, by
name and pin, in both netlists. Only for those groups does the routed figure of run 9a describe
the present crossing, and even then the placement and the logic in front of the flops may have
changed. The two ring groups have the same receiving flops, but their storage moved from
distributed RAM to flip-flops after netlist 8. Packed delays count 0.40 ns clock to output and
0.45 ns a LUT level and no routing.

| From | To | Rule | Limit | Run 9a flops | Run 9a routed worst | 044319a flops | 044319a packed worst | Same receiving flops |
|---|---|---|---|---|---|---|---|---|
| core_clk | ctrl_clk | bare | none | 374 | 5.97 ns | 277 | 3.10 ns | no |
| core_clk | ctrl_clk | synchronizer | 16 ns | 8 | 2.68 ns | 8 | 0.85 ns | no |
| core_clk | sclk_left | reset | 8 ns | 4 | 4.53 ns | 4 | 1.30 ns | yes |
| core_clk | sclk_left | synchronizer | 8 ns | - | - | 72 | 0.40 ns | no |
| core_clk | sclk_right | reset | 8 ns | 2 | 4.07 ns | 2 | 0.85 ns | yes |
| core_clk | sclk_right | synchronizer | 8 ns | - | - | 32 | 0.40 ns | no |
| core_clk | sclk_tx | reset | 8 ns | 4 | 5.07 ns | 4 | 1.30 ns | yes |
| core_clk | sclk_tx | ring or RAM | 12 ns | 132 | 0.52 ns | 132 | 1.30 ns | no, storage now flip-flops |
| core_clk | osc_clk | synchronizer | 40 ns | 12 | 1.62 ns | 12 | 0.40 ns | yes |
| ctrl_clk | core_clk | bare | none | 58 | 8.85 ns | - | - | no |
| ctrl_clk | core_clk | qualified | 16 ns | 81 | 11.01 ns | 152 | 5.35 ns | no |
| ctrl_clk | core_clk | reset | 8 ns | 244 | 4.35 ns | 244 | 1.75 ns | yes |
| ctrl_clk | core_clk | synchronizer | 8 ns | 32 | 2.40 ns | 16 | 0.85 ns | no |
| ctrl_clk | eth_rx_clk | synchronizer | 8 ns | 80 | 2.80 ns | 80 | 0.85 ns | yes |
| ctrl_clk | eth_tx_clk | FIFO storage | 16 ns | 34 | 3.93 ns | 120 | 3.10 ns | no |
| ctrl_clk | eth_tx_clk | gray | 8 ns | 6 | 1.27 ns | 6 | 0.40 ns | yes |
| ctrl_clk | eth_tx_clk | synchronizer | 8 ns | 82 | 2.04 ns | 82 | 0.85 ns | yes |
| ctrl_clk | sclk_left | synchronizer | 8 ns | 28 | 3.41 ns | 28 | 0.85 ns | yes |
| ctrl_clk | sclk_right | synchronizer | 8 ns | 18 | 3.36 ns | 18 | 0.85 ns | yes |
| ctrl_clk | sclk_tx | synchronizer | 8 ns | 1 | 1.64 ns | 1 | 0.85 ns | yes |
| eth_rx_clk | eth_tx_clk | FIFO storage | 16 ns | 53 | 11.64 ns | 17 | 3.10 ns | no |
| eth_rx_clk | eth_tx_clk | gray | 8 ns | 5 | 1.20 ns | 5 | 0.40 ns | yes |
| eth_rx_clk | eth_tx_clk | synchronizer | 8 ns | 2 | 3.17 ns | 2 | 0.40 ns | yes |
| eth_tx_clk | ctrl_clk | FIFO storage | 32 ns | 49 | 3.13 ns | 162 | 1.30 ns | no |
| eth_tx_clk | ctrl_clk | gray | 8 ns | 6 | 1.17 ns | 6 | 0.40 ns | yes |
| eth_tx_clk | ctrl_clk | synchronizer | 16 ns | 15 | 1.17 ns | 15 | 0.40 ns | yes |
| eth_tx_clk | eth_rx_clk | gray | 8 ns | 5 | 0.92 ns | 5 | 0.40 ns | yes |
| eth_tx_clk | eth_rx_clk | synchronizer | 8 ns | 1 | 0.86 ns | 1 | 0.40 ns | yes |
| PLL LOCK | ctrl_clk | synchronizer | 16 ns | 3 | 5.28 ns | 3 | 0.40 ns | yes |
| PLL LOCK | eth_tx_clk | reset | 8 ns | 2 | 7.98 ns | 2 | 0.85 ns | yes |
| PLL LOCK | osc_clk | synchronizer | 40 ns | 9 | 7.90 ns | 9 | 0.40 ns | yes |
| sclk_left | core_clk | bare | none | 9 | 4.19 ns | - | - | no |
| sclk_left | core_clk | ring or RAM | 12 ns | 263 | 2.34 ns | 263 | 1.30 ns | no, storage now flip-flops |
| sclk_left | core_clk | synchronizer | 8 ns | 204 | 2.86 ns | 285 | 0.40 ns | no |
| sclk_left | ctrl_clk | bare | none | 9 | 2.87 ns | - | - | no |
| sclk_left | ctrl_clk | synchronizer | 16 ns | 292 | 2.77 ns | 301 | 0.85 ns | no |
| sclk_right | core_clk | bare | none | 4 | 3.82 ns | - | - | no |
| sclk_right | core_clk | ring or RAM | 12 ns | 144 | 2.04 ns | 144 | 0.40 ns | yes |
| sclk_right | core_clk | synchronizer | 8 ns | 89 | 1.93 ns | 125 | 0.40 ns | no |
| sclk_right | ctrl_clk | bare | none | 4 | 3.01 ns | - | - | no |
| sclk_right | ctrl_clk | synchronizer | 16 ns | 165 | 2.70 ns | 169 | 0.85 ns | no |
| sclk_tx | core_clk | synchronizer | 8 ns | 2 | 1.72 ns | 2 | 0.40 ns | yes |
| sclk_tx | ctrl_clk | synchronizer | 16 ns | 1 | 1.14 ns | 1 | 0.40 ns | yes |
| osc_clk | core_clk | reset | 8 ns | 2 | 3.74 ns | 2 | 0.85 ns | yes |
| osc_clk | core_clk | synchronizer | 8 ns | 4 | 2.32 ns | 4 | 0.40 ns | no |
| osc_clk | ctrl_clk | bare | none | 9 | 5.21 ns | - | - | no |
| osc_clk | ctrl_clk | reset | 16 ns | 2 | 3.19 ns | 2 | 0.85 ns | yes |
| osc_clk | ctrl_clk | synchronizer | 16 ns | 5 | 2.71 ns | 14 | 0.40 ns | no |
| osc_clk | eth_rx_clk | reset | 8 ns | 2 | 4.02 ns | 2 | 0.85 ns | yes |
| osc_clk | eth_tx_clk | reset | 8 ns | 2 | 4.73 ns | 2 | 1.30 ns | yes |
| osc_clk | sclk_left | reset | 8 ns | 2 | 2.98 ns | 2 | 0.85 ns | yes |
| osc_clk | sclk_right | reset | 8 ns | 2 | 3.45 ns | 2 | 0.85 ns | yes |
| osc_clk | sclk_tx | reset | 8 ns | 2 | 3.38 ns | 2 | 0.85 ns | yes |
| osc_clk | sclk_tx | synchronizer | 8 ns | 1 | 1.87 ns | 1 | 0.40 ns | no |
| ref_clk | osc_clk | synchronizer | 40 ns | 3 | 1.44 ns | 3 | 0.40 ns | yes |

The clock unit's own paths, from the same recheck of run 9a (the right release had no limit in
the flow of run 9a itself):

| Path | Run 9a routed | Limit |
|---|---|---|
| left divider release | 1.29 ns | 4 ns |
| transmit divider release | 1.21 ns | 4 ns |
| right divider release | 6.03 ns | 8 ns |
| marker ring bridge set (`sclk_left`) | 0.74 ns | 1.29 ns |
| transmit ring bridge set (`sclk_tx`) | 0.92 ns | 1.21 ns |
| phase detector samples, left | 0.52 and 0.72 ns | 1.5 ns |
| phase detector samples, transmit | 0.98 and 1.32 ns | 1.5 ns |
| gearing data, 214 routes | worst 3.09 ns | 4 ns |
| gearing resets, 37 routes | worst 4.80 ns | 8 ns |
| PLL inputs (main, right, local) | 0.25, 9.79 and 7.55 ns | none |

The netlist of 044319a was not placed or routed, so none of the groups marked "no" has a routed
figure, nor has the ring storage in flip-flops. The local PLL's lock reaches the `eth_tx_clk`
reset bridge in 7.98 ns against 8 ns in run 9a, the nearest of all to its limit.

### Global lines and the other checks on 044319a

A crossing check that fails stops nextpnr before the next hook, so the global line check was run
again alone (the `pack` target's command). Its prediction of nextpnr's allocation, which matched
nextpnr's own on netlist 6 (`runs/full-size.md`):

```
check_globals: line  0 $glbnet$u_clocks.tree.main_core (fabric)
check_globals: line  1 $glbnet$u_clocks.tree.main_ctrl (fabric)
check_globals: line  2 $glbnet$u_clocks.tree.backup_ctrl (fabric)
check_globals: line  3 ctrl_clk (fabric)
check_globals: line  4 core_clk (fabric)
check_globals: line  5 sclk_right (fabric)
check_globals: line  6 sclk_left (fabric)
check_globals: line  7 eth_tx_clk (fabric)
check_globals: line  8 sclk_tx (clock pins only)
check_globals: line  9 u_clocks.ref_global (clock pins only)
check_globals: line 10 u_clocks.osc_clk_global (clock pins only)
check_globals: line 11 eth_tx_clk90 (clock pins only)
check_globals: line 12 eth_rx_clk (clock pins only)
check_globals: 13 clock buffers, 0 problems
```

The pack takes 63,757 of 83,640 logic cells (76 %), 56,068 flip-flops, 155 DP16KD, 95
MULT18X18D, 11 DCCA and both DCSC. On the same netlist `tools/check_pins.py` reports 63 port bits
and 0 errors, `tools/check_lutram.py` no distributed RAM (113,566 cells walked) and
`tools/check_tmr.py` 214 triplicated registers, 3,573 bits and 10,719 flip-flops, PASS.

## Later routed runs

Netlists 13 to 16 have been routed since (`runs/full-size.md`). The crossing and clock-path
tables of `doc/specification.rst` (Clock crossings) now give each group's rule and limit and no
longer carry the run 9a column above. On netlist 16 (RTL of 20a0a56) both checks pass on the two
routed runs, 22a and 22e, with the `related` rule in force for the `core_clk` to `ctrl_clk` group
and the ring bridges set from the divider holds. From run 22e:

```
clock_paths: bridge     tx_bridge_set (sclk_tx) -> u_transmitters.entry_ring.read_count.rst_TRELLIS_FF_Q: 0.72 ns (limit 5.18 ns)
clock_paths: release    u_clocks.right_divider_reset -> u_clocks.tree.right_divider: 1.57 ns (limit 8.00 ns)
crossings: core_clk -> ctrl_clk, related, 279 flops, worst 4.90 ns (limit 7.00 ns) ok
crossings: 2763 crossing flops in 49 groups, 0 failures
```

The record of run 22e keeps only these lines, so the routed delay of every other group on
netlist 16 is known only to lie within its limit.

## Tests

| Test | Commit | Result |
|---|---|---|
| `make lint` | 5406e83 | no error, new warnings only of kinds the tree already has |
| `make unit-control` | d31036a | 4 passed |
| `make unit-link` | 9992c1c | 8 passed, link rx2 listed |
| `make unit-periph` | d31036a | 4 passed |
| `make -C tb/unit/control tmr-check` | 9b1d71f | pass, 70 registers, 742 bits in three copies |
| `trial/clocking/run_tb.sh` | 5406e83 | 2 passed (Verilator, Icarus) |
| `tb/top/run.sh --tests "domain_reset reference_loss empty" --jobs 2` | 9992c1c and 5406e83 | 3 passed on both |
| `make fault-smoke` | 5406e83 | 529 passed (524 flip-flop bits, 5 RAM words) |
| `tools/check_tmr.py`, `check_pins.py`, `check_lutram.py`, `flow/check_globals.py` on the netlist above | 5406e83 | pass (210 triplicated registers, 0 pin errors, no distributed RAM, 13 clock buffers without a problem) |

## What was not run

Neither netlist was placed or routed, so no crossing of these changes has a routed delay, and
the post-route checks of `flow/clock_paths.py` were not repeated. The rest of the top-level
scenarios and the other unit testbenches were not run. The header comment of
`tmr_sample_register.sv` was reworded after these runs.
