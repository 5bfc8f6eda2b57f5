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

## Mid edge crossing

The hold failures above came from the structure of the crossing, so the crossing was changed.
Every value between the two clocks now changes or is sampled on the mid edge, the core edge
between two ctrl edges, which leaves 8 ns on either side of the edge that takes it
(`doc/specification.rst`, Core copies and crossings):

- The handovers to `ctrl_clk` (ECC counts, accumulated frames, the revolution status, the table
  landing phase, `host_done` and the histogram result) are loaded on mid edges only, their reset
  included. The arrival and stored phases, the readout status and the clear done flag pass a
  register loaded on mid edges in front of the ctrl flop.
- Every `core_clk` flop that takes a `ctrl_clk` value has the mid edge phase on its enable. The
  receivers take the link enables, the phase store and the alignment point that way, and limit
  the alignment point in a register after the sample.
- `ctrl_phase` samples the ctrl toggle on the falling edge of `core_clk`, 4 ns from either ctrl
  edge, and its output `core_mid_edge` is high in the core cycle that ends on the mid edge.
- The histogram EBRs' port B is driven from the register file's held request on `ctrl_clk`, so its
  address and enable no longer cross. The core side takes the word of the edge it let through on
  a mid edge.

`flow/crossings.py` now finds, for every flop, the edges of the 16 ns cycle on which it changes
or samples. A `core_clk` flop works on the mid edge alone when its enable, evaluated through its
LUTs with the phase flops (`mid_edge` in the name) held low and every other input free, is off,
and for a launching flop its synchronous reset must be off as well. Falling edge flops get the
edges at 4 and 12 ns. Setup is taken to the first sampling edge after a launch and hold from the
last one at or before it, so a mid edge path has 8 ns for both and the toggle sample 4 ns. The
first flop of a named two-flop synchronizer (name ending in `_meta`, `_sync` or `_status`, no
enable, one LUT at most in front, one load that is the direct data input of a second flop of its
clock) and a reset pin driven straight from a reset bridge's output flop are left to their route
bounds, because a synchronizer's first flop may go metastable by design. Before, both were timed
for hold as well, which counted 237 reset pins of the stored phases and four synchronizers among
the timed pins.

### Routed result

We placed and routed the merged tree (main a72974c with these changes) once without copy regions,
`make pnr SEED=3 COPY_REGIONS=0 RAM_SITES= BUILD_CLK=build/clk`. `RAM_SITES` was left empty
because `constraints/ram_sites.json` has no sites for the four per-bunch EBRs and the flow stops on
them. The check ran after routing in `flow/pnr.sh`:

```
crossings: related core_clk -> ctrl_clk, route bound only: 3 synchronizer pins (u_board_registers.core_reset_sync_TRELLIS_FF_Q, u_receivers.latency_unverified_status_TRELLIS_FF_Q, u_registers.domain_reset_meta_TRELLIS_FF_Q)
crossings: related core_clk -> ctrl_clk, 292 flops and 0 RAMs, 292 pins (setup/hold requirement: 292 at 8/8 ns), worst setup slack 0.83 ns (u_registers.bunch_status_TRELLIS_FF_Q_26 -> u_registers.read_data_TRELLIS_FF_Q_6.DI, related, 8 ns), worst hold slack 7.39 ns (u_registers.u_ecc_counters.corrected_handoff_TRELLIS_FF_Q_1 -> u_registers.u_ecc_counters.corrected_step_TRELLIS_FF_Q_7.M, 8 ns), 0 pins failing, skew tolerated 1.83 ns ok
crossings: related ctrl_clk -> core_clk, route bound only: 276 reset, 1 synchronizer pins (u_core_soft.soft_sync_TRELLIS_FF_Q, ...)
crossings: related ctrl_clk -> core_clk, 179 flops and 0 RAMs, 179 pins (setup/hold requirement: 1 at 4/4 ns, 178 at 8/8 ns), worst setup slack -1.94 ns (u_registers.u_histograms.u_z.g_bunch.g_word[1].g_half[0].u_ram.port_b_read_data_TRELLIS_FF_Q_2 -> u_registers.u_histograms.u_z.host_uncorrectable_TRELLIS_FF_Q.DI, qualified, 8 ns), worst hold slack 3.61 ns (u_registers.u_ctrl_phase.u_toggle.g_copy[1].u_copy.q_TRELLIS_FF_Q -> u_registers.u_ctrl_phase.falling_sample_TRELLIS_FF_Q.DI, 4 ns), 4 pins failing, skew tolerated -0.94 ns FAIL
crossings: FAIL core_clk -> ctrl_clk related: u_registers.bunch_status_TRELLIS_FF_Q_1 -> u_registers.read_data_TRELLIS_FF_Q_1.DI, 8.39 ns, limit 7.00 ns
```

Every hold requirement is met with the 1.0 ns skew, the smallest slack being 7.39 ns on the mid
edge paths and 3.61 ns at the toggle's falling sample. Two things still failed. The histogram
result was decoded (SECDED) on the core side between the port B register and the result flops,
which does not fit in 8 ns, and the revolution status went through the whole read multiplexer
into the reply register, which met the setup check (0.83 ns) but not the cruder 7 ns route bound
of the `related` rule. The word is now decoded on `ctrl_clk` before the port B register (16 ns
after the EBR clock, so only the histogram select is left on the crossing), and the revolution
status is registered on `ctrl_clk` before the read multiplexer.

| Figure | Netlist 22, seed 3 | This run, seed 3 |
|---|---|---|
| core to ctrl, worst setup slack | 0.28 ns | 0.83 ns |
| core to ctrl, worst hold slack | -0.61 ns | 7.39 ns |
| ctrl to core, worst setup slack | 2.57 ns | -1.94 ns (histogram result, now changed) |
| ctrl to core, worst hold slack | -0.47 ns | 3.61 ns (4 ns path), 8 ns paths more |
| skew tolerated, core to ctrl | 0.39 ns | 1.83 ns |
| pins timed, failing | 732, 315 | 471, 4 |
| pins left to their route bound | none | 4 synchronizers, 276 reset pins |

The 2.57 ns of netlist 22 was measured against a 16 ns requirement for the qualified data, which
no longer applies, because every ctrl value is now taken 8 ns after its edge.

nextpnr's own figures on this run: `ctrl_clk` 69.50 MHz (62.5 required), `sclk_left` 146.01,
`sclk_right` 136.13, `sclk_tx` 155.71, `eth_rx_clk` 140.75, `osc_clk` 120.90 and the reference
425.53 MHz pass. `core_clk` reached 88.08 MHz and `eth_tx_clk` 116.82 MHz, both below their
125 MHz. The `core_clk` critical path is the per-bunch slot counter's state update
(`u_registers.u_histograms.u_slots`, `rtl/control/bunch_slot.sv`), and the `eth_tx_clk` one is in
the register bus engine's control copies, neither of them on the crossing.

### Routed result after the fixes

The decode on `ctrl_clk` and the registered revolution status were then routed on netlist
298058ee (the tree of 420fc98: this crossing, the slot compare a cycle ahead, the read start
change and the register bus check state cut), `make full COPY_REGIONS=0` with the EBR sites of
that time. Seed 5 finished routing and ran every check after routing:

```
crossings: core_clk -> ctrl_clk, related, 314 flops, worst 6.23 ns (limit 7.00 ns) ok
crossings: related core_clk -> ctrl_clk, 325 flops and 0 RAMs, 325 pins (setup/hold requirement: 325 at 8/8 ns), worst setup slack 1.84 ns (u_registers.core_histogram_select_bunch_TRELLIS_FF_Q -> u_registers.read_data_TRELLIS_FF_Q_9.DI, related, 8 ns), worst hold slack 7.39 ns (u_receivers.arrival_held[0]_TRELLIS_FF_Q_46 -> u_receivers.arrival_phase_TRELLIS_FF_Q_45.M, 8 ns), 0 pins failing, skew tolerated 2.84 ns ok
crossings: related ctrl_clk -> core_clk, 179 flops and 0 RAMs, 179 pins (setup/hold requirement: 1 at 4/4 ns, 178 at 8/8 ns), worst setup slack 1.48 ns (u_registers.u_ctrl_phase.u_toggle.g_copy[2].u_copy.q_TRELLIS_FF_Q -> u_registers.u_ctrl_phase.falling_sample_TRELLIS_FF_Q.DI, synchronizer, 4 ns), worst hold slack 3.62 ns (...falling_sample_TRELLIS_FF_Q.DI, 4 ns), 0 pins failing, skew tolerated 2.48 ns ok
post_route: PASS
```

Every pin between the two clocks now meets setup and hold with the assumed 1.0 ns of skew, and
the design tolerates 2.48 ns, set by the falling-edge sample of the ctrl toggle. The reset set
bounds passed as well (worst 3.82 ns against 8 ns). The seed itself failed on `core_clk` (99.3
MHz, `runs/full-size.md`, Release 1.1 runs), which is not on the crossing.

### Checks seen to fail

| Run | Settings | related timing |
|---|---|---|
| netlist 22, seed 3 (shared edge design) | defaults | FAIL, hold -0.61 ns, 203 and 113 pins, no mid edge phase flop |
| netlist 22, seed 3 | `RELATED_SYNCHRONIZER_NAMES` also matching `_step`, `ctrl_count`, `failure` and `landing_ctrl` | FAIL as above, the same 4 synchronizers left to their route bound, the renamed flops still timed |
| this run, seed 3 | `RELATED_PHASE_NAMES=shared_edge` (the wrong phase flops) | FAIL, every mid edge path back to a 0 ns hold requirement, 185 and 97 pins |

The second run is the case of a plain flop pair named as a synchronizer. The step and count
registers end in a synchronizer's name there, but each feeds an adder or several loads, so the
structure test keeps them timed. The runs used `flow/recheck.sh` on the routed designs.
