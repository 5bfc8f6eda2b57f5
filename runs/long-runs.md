# Relock time and four-state run

These are the two whole-image simulations that run outside CI because of their length. Both were
run on the RTL of commit f704ed3 with the testbench of 2bd33e8 (the tree of 044319a), so the links
train through the shared training engines, one link of a side at a time, with the centring. The
machine was shared with several place-and-route and simulation runs (load average 13 to 26 on 15
cores), and our runs were held to four cores, so the wall times are long.

## Release 1.1 (09d6cb6)

Both runs were made by `make release` on a clean clone of 09d6cb6 (`runs/release-1.1.md`).

```
PASS relock_time: checked=125366 latency=1653 lost=2431 events=2 mismatches=0 latency_ps=800884..800884 resume_us=21343 relock_us=21343
FAIL xcheck: RESULT xcheck FAIL samples=20000 unknown=20000
```

The relock takes 21.343 ms at the design's waits against 50 ms. The four-state run fails: `led[2]`,
the ECC alarm, is unknown in every sample (`led 0x01`). The cause is `core_clear_done_held` in
`register_file.sv`, which came with the mid edge crossing. It has no reset and loads only on mid
edges, and there are none while `ctrl_rst` stops the ctrl toggle, so `clear_done` is unknown when
the clear request register leaves reset and takes it as its write enable. After `core_rst` ends
(about 1,102.6 us) the unknown request reaches the histogram clear state, the sweep and the ECC
streams of RAMs 80 to 83. The cause was found with hierarchical probes in a scratch copy of the
testbench, run to 250 us and to 1,400 us.

The fix (c02066a, on main after the release) was run again by `make xcheck` on a clean clone of
main at 9147d4b, whose RTL is that of c02066a: `PASS xcheck: samples=20000 unknown=0`.

## Launch and centring (619e1fa, fdedcb3)

`make top-long` on a clean clone of fdedcb3 and `make xcheck` on a clean clone of 619e1fa, whose
RTL is the same (`runs/launch-and-centring.md`):

```
PASS relock_time: checked=133572 latency=1653 lost=2529 events=2 mismatches=0 latency_ps=800884..800884 resume_us=21714 relock_us=21714
PASS latency_sweep: 188 runs, tap steps 1 8 9 15, latency_ps=799038..800998
PASS xcheck: samples=20000 unknown=0
```

The relock takes 21.714 ms, 0.37 ms more than in release 1.1, which the one-tap probes of the
centring account for.

## Read rules (65f8761)

`make top-long JOBS=7` on a clean clone of 65f8761, whose RTL is that of 1455998
(`runs/read-rules.md`), in 20 minutes beside `make coverage`:

```
PASS relock_time: checked=133572 latency=1653 lost=2529 events=2 mismatches=0 latency_ps=800884..800884 resume_us=21714 relock_us=21714
PASS latency_sweep: 188 runs, tap steps 1 8 9 15, latency_ps=799038..800998
```

Both figures are those of fdedcb3, so neither the read rules nor the engine's step registered
ahead moved the relock or the latency window.

## Relock time

`make top-long` runs `relock_time` with a time-out of four hours. The links train at the reset
values (16 frames a tap, step 1), the reference is removed for 20 us, and the time from its return
to the first decision without `latency_unverified` is converted to the design's waits
(`doc/testbench.rst`, Top-level testbench). The limit is 50 ms.

| Step | Result |
|---|---|
| build | 17 min |
| run, 11 ms simulated | 915 s (12.1 us/s) |
| result | `PASS relock_time: checked=124817 latency=1541 lost=2355 events=2 mismatches=0 latency_ps=800884..800884 resume_us=21333 relock_us=21333` |

From the log:

    reference good at 140466552, frame 1754, STATUS 0000001f
    phases after the automatic store at frame 66425, ...
    reference removed at 5340976878, frame 66761
    reference restored at 5360976878, frame 67011
    relock: reference_good 106.8 us, decisions on time with every link 5292.2 us after the return
    relock: first decision without a flag 5292.2 us after the return, 21.333 ms at the design's waits, limit 50.0 ms

The relock takes 21.333 ms against 50 ms. Of this, 16.15 ms is the time to `reference_good` at the
design's waits (most of it the assumed 15 ms PLL lock, against 106.8 us in the simulation) and
5.19 ms the training of the links after it, taken as simulated. The receivers store the phases
before the first decision with every link usable, so the decisions resume unflagged. The stored
phases after the relock equal those before it, because the PLL model keeps its phase
(`+pll_keep_phase`).

| Receivers | Commit | Relock at the design's waits |
|---|---|---:|
| per-link training | 3ba197f | 16.4 ms |
| shared training engines with centring | f704ed3 | 21.333 ms |

The 4.9 ms more come from the shared engines, whose left engine trains its nine links (21 pairs)
one pair at a time, and from the centring. The specification's bound for the shared training is
about 22.4 ms (Shared link training), so the measured relock is inside it. The latency of 800.884
ns equals the 800.88 ns of 3ba197f and is still inside the window of 799 to 801 ns.

The limit check itself was seen to fail on 5742da4 with `+relock_limit_us=10000`
(`runs/top-level.md`, Checks seen to fail), and was not planted again here.

## Four-state run under Icarus

`tb/top/run.sh --xcheck` elaborates the image with yosys, builds it with Icarus and samples every
control output once a nanosecond from 1400 to 1420 us.

### Run on 3f434ee

`tb/top/run.sh --xcheck` on the RTL and testbench of 3f434ee, under `nice -n 10` and held to four
cores with `taskset`, beside the coverage run and other place-and-route runs on the machine. The
script's own time-out of 3600 s was kept.

| Step | Time |
|---|---:|
| yosys elaboration | 12 s |
| iverilog build | 5 s |
| vvp, 1420 us simulated | 604 s (2.35 us/s) |
| whole run | 621 s |

    RESULT xcheck PASS samples=20000 unknown=0

None of the 20,000 samples holds an x or z on any of the 19 control output bits (`decision_tx`,
`readout_tx`, the RGMII transmit pins, `led`, `eth_mdc`, `eth_reset_n`, `flash_cs_n`,
`flash_mosi`), with the PLL models locking at 5 us. The run therefore covers the reset and idle
state of the whole image, including the register bus reset of this commit, taken from three
bridge copies, behind the RGMII transmit pins.

The run does not cover traffic. The data links are held low apart from a 1010 pattern on the
timing link, no Ethernet frame arrives and no register is written, so no data link trains and
the datapath, the readout and the register bus engine do no work. It checks the outputs alone,
not internal state, and only in the 20 us window. The block RAM model of `tb/top/xcheck_cells.v`
covers only the readout buffer's configuration (18 bits on both ports, output register on port
B), and the multiplier's cascade and shift paths are not modelled. Unknowns that a relock, a
domain reset or an upset could bring out are not covered.

### Run on f704ed3

The script's time-out of 3600 s was raised to 7200 s (`ZTRIG_TB_TIMEOUT`) because of the shared
machine. It was not needed.

| Step | Time |
|---|---:|
| yosys elaboration | 96 s |
| iverilog build | 10 s |
| vvp, 1420 us simulated | 2,288 s (0.62 us/s) |

    RESULT xcheck PASS samples=20000 unknown=0

None of the 20,000 samples holds an x or z on any control output, as on 29fc265. The run covers
only the reset and idle state with quiet data links, and the block RAM model covers only the
readout buffer's configuration, so this says nothing about unknowns that traffic, training or a
relock could bring out.

The run was repeated on the RTL of 5256f6a, beside four nextpnr runs and two other simulations.
The yosys elaboration and the iverilog build took 19 s together, and vvp took 703 s for the same
1420 us.

    RESULT xcheck PASS samples=20000 unknown=0

On the RTL of 219bee5 (the tables in shared EBRs, netlist 19) the run took about 15 minutes
of wall time beside six nextpnr runs, the coverage build and the netlist run:

    RESULT xcheck PASS samples=20000 unknown=0

### Unknown ECC alarm on d3a9814

On d3a9814 the run failed on every sample, with `led[2]` (the ECC alarm) unknown:

    unknown control output at 1400020000: decision_tx 10 readout_tx 11 eth_txc 1 eth_tx_ctl 0 eth_txd 0000 led 0x01 eth_mdc 0 eth_reset_n 1 flash_cs_n 1 flash_mosi 0
    RESULT xcheck FAIL samples=20000 unknown=20000

We traced it with `$display` probes in a copy of the testbench. The unknown starts in
`core_clear_done_held` of `register_file`, which came with the mid edge crossing (1d95153). It
has no reset and loads only on `core_mid_edge`. While `ctrl_rst` is high the ctrl toggle of
`ctrl_phase` stands still, so no mid edge comes and the flop keeps its power-up unknown. When
`ctrl_rst` falls at 45.323 us, `clear_done` stays unknown until 45.371 us, and
`u_clear_request` is already out of reset. Its write enable is `clear_done`, so at 45.339 us the
clear request is stored as unknown, and nothing writes it again in this run. Before 1d95153
`clear_done` took the reset clear state straight from the core side and was known.

The core side holds it off until `core_rst` falls at about 1102.6 us. On the next mid edge
`u_core_clear_request` samples the unknown request, and the voted clear state of
`monitor_histograms` is unknown at 1102.616 us. From there it reaches `clearing`, the sweep state
and port A addresses of both `histogram_rmw` units (1102.632 us), their read tags and checked
words, and at 1102.640 us the `ecc_events` of RAMs 80 to 83, which make `alarm_now` in
`ecc_counters` unknown. The histogram RAMs are behavioural memories in the elaborated Verilog, so
the block RAM model of `tb/top/xcheck_cells.v` plays no part. No probed word of RAM 82 held an
unknown before 1103 us.

On the device the flop powers up at zero, so this is a reset gap of the RTL and not a
modelling gap. A synchronous reset on `core_rst` would let the flop change on shared edges,
which the mid edge crossing rules out. A power-up value of zero (6a4cf5a) was not enough either,
because `core_mid_edge` itself starts unknown and the flop took an unknown again on the first
core edges. The hold is now enabled from `u_clear_mid_edge`, a kept copy of the inverted phase
as `histogram_rmw` and `ecc_counters` use. It equals `core_mid_edge` once the toggle runs, and it
is high while `ctrl_rst` stops the toggle, so the flop follows the reset clear state up to the
release. With it a short probe run shows `core_clear_done_held` at 0 from 192 ns,
`clear_done` at 0 from 200 ns and `clear_request` known through the release of `ctrl_rst`.

The full run on 660f999 took about 25 minutes of wall time beside the top-level testbench and
other simulations on the machine:

    RESULT xcheck PASS samples=20000 unknown=0

| Commit | Result | Unknown samples | `led` at 1400.02 us |
|---|---|---:|---|
| d3a9814 | FAIL | 20000 of 20000 | `0x01` |
| 660f999 | PASS | 0 of 20000 | known |

On 660f999 `make lint` gave no error and 320 warnings (321 on 6a4cf5a, whose extra one was the
PROCASSINIT of the power-up value), `make unit-control` passed
4 of 4 and `tb/top/run.sh --jobs 2 --tests 'empty bunch_clear domain_reset'` passed 3 of 3.
The crossing check of `flow/crossings.py` needs a routed netlist and was not run. Other flops
that hold a core value for the ctrl side and load on `core_mid_edge` alone (in
`board_registers`, `table_access` and `link_rx_all`) also keep their power-up unknown until the
first mid edge after the release of `ctrl_rst`. The run checks outputs only, so it does not show
whether any of them reaches stored state. Note that `led[1]` is still unknown at 50 and 60 us on
both commits and known again well before 1400 us.
