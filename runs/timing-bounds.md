# Timing bounds of the domain reset sets and of the core_clk and ctrl_clk paths

Two kinds of path had no bound after routing. The top-level `domain_reset_bridge` flops and their
link copies are set asynchronously from the clock unit's reset, and the `core_clk` and `ctrl_clk`
paths passed a `related` rule that took 1 ns off one core period and did not look at hold.
`flow/reset_paths.py` now bounds every bridge flop's set route, and `flow/crossings.py` times every
path between the two clocks for setup and hold. Both run in `flow/post_route.py`, so a broken
bound gives `post_route: FAIL` and the seed fails in `flow/pnr.sh`. The rules and the assumed
skew are in `doc/specification.rst` (Resets, Clock crossings).

## How the checks were run

We copied the routed designs of the release run of 31651f0 without copy regions (netlist 22, seeds
3 to 6, `runs/full-size.md`, Release runs) into a build folder and ran the checks after routing on
each with `flow/recheck.sh`, which loads the routed design into nextpnr and runs
`flow/post_route.py`. A seed takes about 4 minutes, most of it loading the design. Two seeds ran
at a time.

nextpnr's Python interface gives each route's pips, and `getPipDelay` gives their shortest and
longest delays, so both ends of every route are summed from the pips. The sum of the longest
matches `getNetinfoRouteDelay`. The interface does not give cell delays, setup or hold, so the
checks read them from the Trellis timing database of speed grade 8
(`/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json`), from which nextpnr's own
timing is built. A flop's clock to output is 0.33 to 0.40 ns, its LSR setup 0.29 ns and its data
hold 0.23 ns.

nextpnr routes `core_clk` and `ctrl_clk` from the main PLL through a DCCA and a DCSC to every flop
in 0.35 to 0.43 ns on every seed, and it gives the DCCA and DCSC no delay. Those routes are taken
into the bound, and the skew they leave out is assumed: 0.3 ns between the PLL's CLKOS and CLKOS2
and 0.7 ns for the DCSCs and primary clock lines, 1.0 ns in all. The data sheet was not available,
so neither figure was read from it.

## Domain reset sets

Each of the 21 bridge flops (five outputs, thirteen link copies and the unused copy of the core,
control and transmit bridges) takes its set straight from the last flop of the clock unit's bridge
of its own clock, with no LUT between. The worst set route, with clock to output and LSR setup, per
domain and seed:

| Domain | Limit | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|
| core_clk (2 flops) | 8 ns | 1.59 | 1.63 | 2.06 | 1.37 |
| ctrl_clk, control units (2) | 16 ns | 3.11 | 3.53 | 3.28 | 3.33 |
| sclk_left (10) | 8 ns | 1.85 | 1.88 | 1.83 | 1.57 |
| sclk_right (5) | 8 ns | 2.64 | 2.03 | 1.99 | 2.91 |
| sclk_tx (2) | 8 ns | 2.50 | 1.36 | 1.85 | 1.69 |

The largest is 3.53 ns, into the control units' unused copy on seed 4. Among the 8 ns domains it
is 2.91 ns, into the right bridge's copy 2 (`u_right_soft.g_duplicate[2]`) on seed 6.

Because the source is a flop of the bridge's own clock, nextpnr also times this path as an
ordinary path of that clock. It treats LSR as a register input with its setup, which the routed
report of seed 3 shows on a cross-domain path that ends on a clock unit bridge:

```
Info:    routing  1.71  4.65 Net u_clocks.left_bridge.request (6,39) -> (20,20)
Info:                          Sink u_clocks.left_bridge.early_TRELLIS_FF_Q.LSR
Info:      setup  0.29  4.94 Source u_clocks.left_bridge.early_TRELLIS_FF_Q.LSR
```

The release leaves the bridge's output flop and reaches the domain's flops, which use the reset
synchronously, so it is timed by nextpnr with the rest of the domain's clock. We did not list
those paths one by one, because nextpnr's report gives only the worst path of each clock.

## core_clk and ctrl_clk

Every flop and EBR input whose cone starts on the other clock is timed, whatever crossing rule it
matched: the 277 flops of the `related` group, the 8 `core_clk` to `ctrl_clk` synchronizer flops,
the 412 flops of the other direction (qualified, reset and synchronizer) and the port B inputs of
the four histogram EBRs, 732 pins in all. `flow/crossings.py` lists only flip-flops, so the EBR
inputs were missing from its list until now.

| Seed | core to ctrl, worst setup slack | core to ctrl, worst hold slack | ctrl to core, worst setup slack | ctrl to core, worst hold slack | Pins failing |
|---|---|---|---|---|---|
| 3 | 0.28 ns (histogram EBR CEB) | -0.61 ns | 2.57 ns | -0.47 ns | 315 of 732 |
| 4 | -0.24 ns (histogram EBR CEB) | -0.60 ns | 2.89 ns | -0.39 ns | 332 of 732 |
| 5 | 0.76 ns (histogram EBR CEB) | -0.61 ns | 2.87 ns | -0.43 ns | 312 of 732 |
| 6 | 0.20 ns (histogram EBR CEB) | -0.61 ns | 2.89 ns | -0.41 ns | 315 of 732 |

The 277 flops of the `related` group alone keep 1.96 to 2.43 ns of setup slack. The check fails on
every seed, and it fails on hold. The largest skew the design tolerates is 0.39 ns on seeds 3, 5
and 6 and 0.40 ns on seed 4. Seed 3:

```
crossings: related core_clk -> ctrl_clk, 285 flops and 4 RAMs, 313 pins, worst setup slack 0.28 ns (u_registers.u_histograms.u_time.tag_TRELLIS_FF_Q_8 -> u_registers.u_histograms.u_time.g_word[0].u_ram.memory.0.0.CEB, RAM input, 8 ns), worst hold slack -0.61 ns (u_registers.u_ecc_counters.corrected_handoff_TRELLIS_FF_Q -> u_registers.u_ecc_counters.corrected_step_TRELLIS_FF_Q_4.M), 204 pins failing, skew tolerated 0.39 ns FAIL
crossings: related ctrl_clk -> core_clk, 412 flops and 0 RAMs, 419 pins, worst setup slack 2.57 ns (ctrl_rst_TRELLIS_FF_Q -> u_receivers.stored_copies.g_copy[2].u_copy.q_TRELLIS_FF_Q_3.LSR, reset, 8 ns), worst hold slack -0.47 ns (u_regbus.u_core.ecc_address_TRELLIS_FF_Q -> regbus_address_core_TRELLIS_FF_Q_9.M), 111 pins failing, skew tolerated 0.53 ns FAIL
```

The cause is the structure of the crossing, not one placement. The handoff registers on both sides
(ECC counts, stored and arrival phases, the qualified configuration copies) are launched on a
shared edge and taken by the other clock one cycle later, so the same edge must not capture
them. A direct route between two neighbouring flops gives an earliest arrival of about 0.33 ns
clock to output plus 0.1 to 0.3 ns of routing, against a hold of 0.23 ns, which leaves a few
tenths of a nanosecond for the skew. Of the failing pins in seed 3, 78 are the stored phases and
39 the arrival phases taken on `ctrl_clk`, 49 the ECC count steps, and 24 the retrain copies and
16 the z window copies on `core_clk`. `u_ctrl_phase.sampled`, the first sample of the ctrl toggle
from which `ctrl_phase` finds the shared edge, fails hold by 0.21 to 0.39 ns, and a miss there
moves the shared edge for every qualified transfer. On seed 4 the histogram EBR's port B enable
also misses setup by 0.24 ns. nextpnr's own report names the same EBR enable as the worst
`core_clk` to `ctrl_clk` path (6.63 ns on seed 3), but it does not judge paths between clocks.

The fix is in the RTL and was not made here. Launching each handoff on the core edge between two
ctrl edges, and taking the qualified `ctrl_clk` values on that edge as well, would give every
path 8 ns of setup and 8 ns of hold margin. Otherwise the skew must be shown from the data sheet
to stay below 0.39 ns.

## Checks seen to fail

| Run on seed 3 | Settings | reset_paths | related timing | post_route |
|---|---|---|---|---|
| as routed | defaults | pass, worst 3.11 ns | FAIL, 315 pins | FAIL |
| tightened limit, smaller skew | `RESET_SET_LIMIT_NS=1.5 RELATED_SKEW_NS=0.3` | FAIL on all 21 flops | pass, worst hold slack 0.09 ns | FAIL |
| planted delay, larger skew | `RESET_SET_PLANT_NS=6.5 RELATED_SKEW_NS=1.5` | FAIL on 19 flops (all but the two 16 ns ones) | FAIL, setup -0.22 ns at the EBR, 428 pins | FAIL |
| no bridges, no crossings | a four-flop netlist routed alone | FAIL, all five bridges missing | FAIL, no path in either direction and no `related` group | FAIL |

The two runs with changed settings were made before the setup and hold of a pin were taken as the
largest in the database instead of the smallest setup, a change of 1 ps in the LSR setup. The second run shows the related check passing once the skew is small enough, and the reset check
failing alone on a tightened limit. The last run used a throwaway netlist of four flip-flops,
synthesized and routed in the build folder and not committed:

```
reset_paths: FAIL u_core_soft: 0 flip-flops with a set or reset, expected 2
reset_paths: FAIL no domain reset bridge found
crossings: FAIL related no path from core_clk to ctrl_clk found
crossings: FAIL related the core_clk to ctrl_clk related group is empty
post_route: FAIL
```

## What was not checked

The skew figures are assumed, and the real clock insertion of the DCSC and the primary clock lines
is not known to nextpnr or to the check. The local PLL's outputs during a loss are assumed to have
the same skew. Paths from `core_clk` or `ctrl_clk` into distributed RAM, I/O logic or multipliers
would fail the check as having no cell data, and none was found. The related check takes the
worst LUT delay of a cell's mode when the database has no arc for a pin pair. The seeds were not
routed again, so the figures are those of the release run's routing.
