# Out-of-context timing of the decision path and the register file

Both blocks were synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static`, with `core_clk` at 167 MHz and `ctrl_clk` at 83 MHz, a third
above their real frequencies. The commands are the `ooc-decision` and
`ooc-register-file` targets of `tb/unit/control/Makefile`. The register file
run keeps every `tmr_copy` as its own module, places copies 0, 1 and 2 in
three bands of ten rows (rows 34 to 63) with `flow/tmr_regions.py`, and checks
the routed sites with `flow/check_tmr_sites.py`.

## Decision path

The first run failed at 120 MHz. The peak search compared four
`{count, 63 - bin}` keys in a two-level tree of 9-bit comparators with their
multiplexers in one cycle, about 8 ns. We split the tree over two registers,
which adds one cycle, so a decision is now valid five core cycles after its
`frame_result` instead of four.

```
Info: Max frequency for clock 'core_clk': 194.48 MHz (PASS at 167.00 MHz)
Info:           TRELLIS_FF:     414/  83640     0%
Info:         TRELLIS_COMB:     666/  83640     0%
```

| Run | Change before it | core_clk | COMB | FF |
|---|---|---|---|---|
| 1 | none | 120.0 MHz, fails | | |
| 2 | peak tree split, latency 4 to 5 | 194.5 MHz | 666 | 414 |
| 2, again | none (commit 83b7402) | 191.6 MHz | 666 | 414 |
| 3 | arrival register for the frame result, window test as two compares, peak of four keys in one stage | 195.9 MHz | 711 | 499 |

In the routed image (run 9a of `runs/full-size.md`) the worst `core_clk`
path ran from the datapath's result register into the window test of
`zhist`: 2.56 ns of logic behind a 0.82 ns route, through the negation of
z0 and a 17-bit compare. Out of context the two registers sit side by side,
so run 2 did not show it. Run 3 registers the frame result as it arrives,
tests `-z_window <= z0 <= z_window` with two compares side by side from
bounds held in the unit, and finds the largest of the four keys in one
stage, with the six compares side by side and a one-hot pick in place of
the two-level tree. The decision stays five cycles after its
`frame_result`. The worst path of run 3 is a key register of `event_time`
into the peak (1.79 ns logic, 3.32 ns routing). `tb/unit/control`
passes (`tb_decision`: 2012 decisions checked).

## Register file

The register file failed its core clock target in every run. The ctrl clock
target has been met since the third run. Each run's critical path pointed at
one structure, which we fixed in turn:

| Run | Change before it | core_clk | ctrl_clk | COMB | FF | EBR |
|---|---|---|---|---|---|---|
| A | none | 114.7 | 74.9 | | | 4 |
| B | ECC failure choice as a tree, registered domain check and clears | 95.1 | 77.6 | 11,019 | 3,376 | 4 |
| C | ECC unit masks registered, histogram host port output register | 110.6 | 92.3 | 11,166 | 3,668 | 4 |
| D | histograms rebuilt to the scrubber model, `core_ctrl_edge` registered, bands narrowed to rows 34 to 63 | 117.6 | 92.2 | 11,876 | 4,385 | 8 |
| E | table scrubber, histogram host port on `ctrl_clk` again, bypass matches a cycle early | 113.9 | 95.1 | 11,151 | 3,686 | 4 |
| F | sweep block by a host read registered | 126.6 | 104.3 | 11,175 | 3,684 | 4 |
| G | ECC counts registered before the ctrl-cycle sums | 124.5 | 88.8 | 11,154 | 3,765 | 4 |
| H | next histogram read registered, stray copy cells repaired before routing | 123.8 | 90.2 | 11,234 | 3,781 | 4 |
| I | frame permission and clear writes registered | 117.4 | 92.5 | 11,213 | 3,789 | 4 |
| J | SECDED check of the histograms written on the syndrome | 139.0 | 97.9 | 11,263 | 3,789 | 4 |
| K | syndrome registered beside the EBR output register | 141.6 | 97.0 | 11,261 | 3,789 | 4 |
| L | table write windows per table instead of one mask for all | 148.3 | 86.6 | 11,306 | 3,801 | 4 |

Frequencies are in MHz, and COMB and FF are nextpnr's `TRELLIS_COMB` and
`TRELLIS_FF` counts. In run A the critical core path ran from the 20 ECC
streams through a priority chain to the last-failure register (8.7 ns), and
the ctrl path from a soft reset copy through the domain check and the counter
clear into a counter copy (13.4 ns). In run D the histogram RAMs with both
ports on `core_clk` were doubled by synthesis, which modelled reads during a
write on the other port with a second EBR and bypass logic, so the host port
went back to `ctrl_clk`.

Run I moved the critical path into the SECDED check of the histogram read
(eight LUT levels to the flags). Writing every flag as a function of the
syndrome alone (checked against `secded_decode` on all 2^18 words) and then
registering the syndrome beside the RAM output took it off the path. Run L,
the final netlist, critical core path from the EBR data output to the
registered syndrome:

```
 clk-to-q 4.10 4.10 Source u_histograms.u_time.g_word[1].u_ram.memory.0.0.DOA4
 routing 0.93 5.03 Net u_histograms.u_time.g_word[1].u_ram.port_a_word[4] (73,46) -> (74,44)
 logic 0.18 6.62 Source u_histograms.u_time.g_word[1].u_ram.port_a_syndrome_TRELLIS_FF_Q_DI_LUT4_Z_2.F
 setup 0.00 6.74 Source u_histograms.u_time.g_word[1].u_ram.port_a_syndrome_TRELLIS_FF_Q_2.DI
ERROR: Max frequency for clock 'core_clk': 148.30 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'ctrl_clk': 86.60 MHz (PASS at 83.00 MHz)
Info: Max delay posedge core_clk -> posedge ctrl_clk: 5.48 ns
Info: Max delay posedge ctrl_clk -> posedge core_clk: 7.10 ns
tmr_regions: 243 of 243 stray copy cells moved into their bands
check_tmr_sites: PASS
```

The crossings between `core_clk` and `ctrl_clk` stay below the 8 ns bound in
every routed run (worst 7.4 ns), although nextpnr does not constrain them.

## Histogram port A from registers (run M)

The two path families left after run L both sat on port A of the histogram
EBRs. The array output without the EBR output register arrives 4.1 ns after
the edge, and the syndrome behind it took three LUT levels. The address,
write enable and data select came from the choice between the clear, the
incremented write, the sweep and the frame reads, which took four or more
levels into the EBR pins.

We now register partial syndromes beside the data (three XORs of at most
four word bits per syndrome bit, as in the table RAM) and join them in the
check stage. Every port A access is chosen one cycle ahead from the next
values of the pipeline and the sweep, and registered into the port. The
accesses land on the same edges as before, so the scrubber model needed no
change and was run again as it stands. A first version (run M0) chose the
sweep access from the full next state of the sweep and its kill flag, which
put twelve LUT levels in front of the address register (117.4 MHz). Run M
writes the sweep's next state out flat, registers the bin comparisons of the
kill a cycle early, and lets an idle edge read the sweep bin whether or not
the sweep takes it. The same netlist carries the three new ECC units.

| Run | Change before it | core_clk | ctrl_clk | COMB | FF | EBR |
|---|---|---|---|---|---|---|
| L | as above | 148.3 | 86.6 | 11,306 | 3,801 | 4 |
| L again | none | 148.3 | 86.6 | | | 4 |
| M0 | port A chosen a cycle ahead, partial syndromes | 117.4 | 78.1 | | | 4 |
| M | sweep choice flattened, three more ECC units | 141.9 | 92.9 | 13,219 | 4,444 | 4 |
| M, seed 2 | none | 148.4 | 98.0 | 13,219 | 4,444 | 4 |

Run M no longer has a histogram path on top. Its worst core path is the
triplicated clear state of the monitoring histograms, whose copies sit in
their bands and whose next-state logic was placed between them, so routing
takes 5.4 of 7.05 ns:

```
 clk-to-q 0.40 0.40 Source u_histograms.u_clear_state.g_copy[2].u_copy.q_TRELLIS_FF_Q_3.Q
 routing 1.43 1.82 Net u_histograms.u_clear_state.copy[6] (80,54) -> (76,45)
 routing 1.23 3.23 Net core_clear_done (76,45) -> (89,41)
 routing 1.00 5.51 Net u_histograms.u_clear_state.write_data_LUT4_Z_3_D[2] (89,41) -> (80,43)
 routing 1.05 6.75 Net u_histograms.state_next[6] (80,43) -> (80,54)
 setup 0.00 7.05 Source u_histograms.u_clear_state.g_copy[2].u_copy.q_TRELLIS_FF_Q_3.DI
ERROR: Max frequency for clock 'core_clk': 141.92 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'ctrl_clk': 92.87 MHz (PASS at 83.00 MHz)
Info: Max delay posedge core_clk -> posedge ctrl_clk: 5.79 ns
Info: Max delay posedge ctrl_clk -> posedge core_clk: 6.74 ns
check_tmr: 70 triplicated registers, 742 bits, 2226 flip-flops
check_tmr_sites: PASS
```

With seed 2 the same netlist reaches 148.4 MHz, and the worst core path is
the per-unit event count of the ECC counters (6.74 ns, 4.7 ns of it
routing), from `uncorrectable_mask` to `uncorrectable_now`. With eight units
each count adds up to 23 mask bits in one cycle. Both seeds pass
`check_tmr_sites`, and the worst crossing delay is 7.50 ns.

The next step is to take the clear counter out of the loop that every copy
closes through the voter (for example a clear address in the pipeline and
only the clearing and done flags triplicated), to split the ECC event count
over two cycles, or to place the core triplicated state in bands next to the
histogram EBRs. None of them was tried.
nextpnr reports only the worst path, so we do not know which paths follow
behind it.

## Area rework

The register file was cut with the rest of the image. Core ECC events now go only to the core
units, because the table units are counted by the scrubber. Each unit's count is an adder tree
over two core cycles and the last failure is chosen over two. The six table counters share one
incrementer, the table read is an AND-OR behind one-hot enable flops, the link counters saturate
from the carry out, and the histograms use one SECDED encoder and a table of syndrome flags. These
runs used `flow/ooc.sh` (static placer, seed 1, every clock at 167 MHz, no bands), not the banded
`ooc-register-file` target, so they compare with each other and not with runs A to M.

| Netlist | LUT4 equivalent | FF | core_clk | ctrl_clk |
|---|---|---|---|---|
| before | 12,653 | 4,444 | 151.8 MHz | 102.3 MHz |
| after | 11,445 | 4,595 | 162.9 MHz | 103.3 MHz |

With the image's seven ECC streams the saving is 942 LUT4 equivalents (11,797 to 10,855). The
worst core path is now the histogram sweep's write decision (`checked` to `port_write`, 6.14 ns,
4.48 ns of it routing). The always-written triplicated registers were moved to
`tmr_load_register` afterwards, about 370 LUT4 more, which was not timed alone.

## Histogram frame reads, bypass and clear writes from registers

On seed 1 of netlist 13 (RTL of 89669e7, run 19a) the worst `core_clk`
path of the whole image sat in the monitoring histograms, 8.67 ns with
1.48 ns of logic and 7.20 ns of routing. It started at the registered clear
hold `u_z.clearing` (shared with `u_time` after synthesis merged the two)
and went through the frame load test, the next lane entries
(`pending_next`), `start_next` and the choice of the port A access into
`u_z.port_address`. The LUTs named after `u_clear_state.write_data` on it
are shared between the clear state's next value and the port choice. The
register file alone showed the same family at 149.3 MHz:

```
 clk-to-q 0.40 0.40 Source u_histograms.u_z.clearing_TRELLIS_FF_Q.Q
 routing 1.11 1.50 Net u_histograms.u_time.clearing (73,57) -> (78,59)
 routing 0.68 3.29 Net u_histograms.u_z.slot_next[0] (77,60) -> (77,59)
 routing 0.98 5.83 Net u_histograms.u_clear_state.write_data_LUT4_Z_2_B_LUT4_C_Z_LUT4_Z_B[3] (75,57) -> (72,54)
 setup 0.00 6.70 Source u_histograms.u_z.port_write_TRELLIS_FF_Q.DI
```

The read of the next edge was picked from the next value of the four lane
entries by the next slot, so the load test, the slot step and a four-way
choice of entry all came before the port choice. We now shift the entries
down by one lane whenever a read is chosen. The next read is always entry 0,
`start_next` is a function of five registers, and the slot count only ends
the issue. Each lane still has its own edge, and an empty lane leaves its
edge to the sweep. With the frame path gone, the increment came next
(`match` through the bypass choice and the adder into `result`, 6.19 ns in
the histograms alone). The two older bypass results are now narrowed to one
in the cycle the matches are found, so the adder input chooses from three
words. The count saturates on the adder's carry out instead of a full flag,
which takes the 24-bit compare of the chosen base off the path. The zero
writes of a clear reach the ports from two registers loaded from the next
clear state and the idle terms, so the voters of the clear state no longer
drive the port address choice. The triplicated clear state and its next
value are as before.

Every port A access lands on the same edge as before and a clear takes the
same number of cycles, so the specification and the scrubber model did not
change. The only addition there is the registered clear write and bin in
the list of histogram state that is not triplicated. We checked this with
two lockstep Verilator testbenches, not kept in the repository, which ran
the previous and the new `histogram_rmw` and `monitor_histograms` side by
side for 2 million core cycles each. They had random frames, clears, host
reads, resets, RAM upsets and counts planted near saturation (about 4,000
saturated writes and 8,700 bypasses a run). They compared the outputs and
the port A address, write enable and write data on every cycle and found no
difference. A planted change in each new part (issue length, older bypass
choice, saturation, clear write) was found by them.

The runs use `flow/ooc.sh` through `make ooc` (static placer, seed 1,
every clock at 167 MHz, no bands), so `ctrl_clk` is timed far above its
real 62.5 MHz. The runs of the old netlist called `flow/ooc.sh` directly on
an exported copy of the `rtl` and `flow` folders of 8ce9ef2, whose control,
common and package files are those of 89669e7. The file lists were the package, `rtl/common` (`tmr_vote`,
`tmr_copy`, `tmr_load_register`, and for the register file also
`tmr_register`, `tmr_sample_register` and `ecc_table_ram`) and the
`rtl/control` files that each unit needs.

Each row adds one change to the row above it.

| Unit | Change | core_clk | Worst core path | COMB | FF |
|---|---|---|---|---|---|
| `monitor_histograms` | none (89669e7) | 167.0 MHz | `clearing` to `port_address`, 5.99 ns, 1.48 ns logic | 1,349 | 809 |
| | frame entries shifted | 161.6 MHz | `match` through the adder to `result`, 6.19 ns | | |
| | older bypass narrowed a cycle early | 179.7 MHz | EBR output to a partial syndrome, 5.57 ns | 1,263 | 805 |
| | clear writes from registers | 178.3 MHz | the same, 5.61 ns | 1,282 | 812 |
| | saturation on the carry out | 177.8 MHz | the same, 5.62 ns, 4.10 ns of it the EBR | 1,252 | 806 |
| `register_file` | none (89669e7) | 149.3 MHz | `clearing` to `port_write`, 6.70 ns, 1.65 ns logic | 11,481 | 4,602 |
| | frame entries shifted | 170.2 MHz | `match` through the adder to `result`, 5.88 ns | | |
| | older bypass and clear writes | 163.0 MHz | `checked` through the full compare to `result`, 6.13 ns | 11,437 | 4,605 |
| | saturation on the carry out | 173.7 MHz | `checked` through the sweep decision to `port_write`, 5.76 ns | 11,388 | 4,599 |

```
Info: Max frequency for clock 'core_clk': 177.81 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 173.67 MHz (PASS at 167.00 MHz)
```

The histograms alone are now limited by the EBR clock-to-out with one LUT
behind it, which no change in the logic can shorten. The register file's
worst core path is the sweep's write-back decision, which was also the
worst path after the area rework. Its `ctrl_clk` figure (80.9 MHz before
and 109.5 MHz after, both in the table scrubber) is far above the real
62.5 MHz either way, and we did not look into the change. None of this has
been routed in the full image yet.

## Placement of the copies

Both placers leave some copy cells just outside their band. The static
placer left 271 LUTs outside in run F and HeAP 94 in a trial on the same
netlist, all of them LUT4 cells next to a band edge. `check_tmr_sites.py`
reported them, for example:

```
check_tmr_sites: u_link_retrain.g_copy[0].u_copy.copy_a_LUT4_C_Z_LUT4_D_Z_LUT4_Z_11_D_LUT4_Z of copy 0 sits at X2/Y45, outside X2-124/Y34-43
check_tmr_sites: FAIL, 271 errors
```

`tmr_regions.py` now also runs as the `--pre-route` script and moves such
cells to the nearest free valid site in their band (`tmr_regions: 320 of 320
stray copy cells moved into their bands` in run H), after which the check
passes.

## Not met and not checked

- The core side of the register file reaches 141.9 MHz (seed 1) and
  148.4 MHz (seed 2) in run M with bands, and 173.7 MHz without bands
  after the histogram frame reads, bypass and clear writes were taken from
  registers (seed 1 only). The banded `ooc-register-file` target was not
  run on that netlist.
- Timing varies by about 10 % between runs of similar netlists (runs F to I).
- The numbers are for the blocks alone. In the full design the bands must
  leave room for the datapath around them.
- nextpnr does not time the paths between the two clocks. The figures above
  are its reported maximum delays, not a constraint.

## Figures kept from the specification

These results used to sit in the specification's chapter on the protection of the control state.

Synthesis of the register file alone gives 2,226 flip-flops and 4,452 LUT4 inside the copies,
which matches the cost of 742 bits in three copies at two LUT4 a copy bit. The three ECC units
of the readout buffer, the history and the register bus added 96 bits (288 flip-flops, about 670
LUT4) when they came in, and the header and CRC counters were cut from 16 to 8 bits for this
reason.

Without the `--keep-hierarchy` option of `read_slang` and the `setattr` of `keep_hierarchy` on
`tmr_copy*` the copies merge. The register file then came out with 2,497 flip-flops instead of
3,789, and `check_tmr.py` failed on it because it found no copy at all.

Two known issues were listed there:

- The histogram schedule matches the scrubber model (reads on core phases 0 to 3 from a shared
  edge, writes four edges later, phases 8 and 9 quiet) only while frame results come every ten
  core cycles. Frames closer together are not expected and are not handled. The rule itself now
  stands in the specification under Monitoring histograms.
- The triplication cost (about 5,200 LUT4 for the control block alone) is large against the
  plan's share for triplicated control.

With one box per copy and unit, netlist 8 gave 63 copy regions, against 579 for boxes per
register. The static placer never legalised them on the whole image (`runs/full-size.md`, runs
10a to 10q), and the boxes are now made per group of registers and locked to sites
(`runs/full-size.md`, Copy boxes by group).

## Histogram sweep write-back and frame start ahead of the port

The launch and centring layout of `runs/full-size.md` lost `core_clk` on
seeds 3 and 5 in the monitoring histograms' sweep write, and release 1.1 on
seeds 5 and 6 without copy regions in the per-bunch path from the frame's
slot or `frame_taken` through the start, host hold-back and sweep terms into
`port_write_bunch`. In the whole image of 4284592 the sweep state reached
`port_write` and `port_write_bunch` through nine LUT levels, with 53 and 59
registers and ports in their fan-in.

Several of those terms are known a cycle ahead, and are now registered from
the values of the next edge:

- the datapath kills of the sweep, from the next edge's result write and
  frame start with their bin compares (the per-bunch kill with its slot
  compare, taken from the slot and flag being loaded),
- the check of a sweep read, which comes two edges after it unless the sweep
  stops,
- the shift and entry 0 of the frame reads, from the next entries and
  `mid_edge`, so a frame load is the only late term of the start.

The sweep's readiness, the port's other users (clear, result write, start)
and the host hold-backs are then joined once for each port register. Every
port A access lands on the same edge as before, so the specification and
the scrubber model did not change. The host hold-backs still compare the
host address in the cycle of the read, because the address can change in
that cycle, and they are the longest term left (six LUT levels in the worst
path of seed 3 below).

The unit was `monitor_histograms`, timed with `flow/ooc.sh` (static placer,
every clock at 167 MHz, no bands) and seeds 2 and 3 with the same nextpnr
command on the same netlist. Level and fan-in counts come from the
synthesized netlists, as in `runs/ooc-readout.md`, and the whole image was
synthesized from 4284592 and 8478a80 and not placed.

| | 4284592 | 8478a80 |
|---|---|---|
| `monitor_histograms`, core_clk MHz (seeds 1, 2, 3) | 165.8, 166.6, 165.9 | 172.1, 163.3, 160.2 |
| COMB, FF | 1,859, 1,379 | 1,897, 1,382 |
| levels, sweep state to `port_write`, `port_write_bunch`, alone | 7, 7 | 7, 7 |
| levels, the same in the whole image | 9, 9 | 7, 7 |
| levels, take and frame slot to `port_write`, `port_write_bunch`, whole image | 4, 6 | 5, 5 |
| levels, sweep state to `port_address`, `port_address_bunch`, whole image | 7, 6 | 7, 7 |
| fan-in of `port_write`, `port_write_bunch`, alone | 66, 66 | 48, 49 |
| fan-in of the same, whole image | 53, 59 | 47, 48 |

The unit alone is limited by the EBR output into the partial syndromes
(4.10 ns clock to output) on seed 1 before and after, so its figure does not
show the change. Seed 3 after is limited by the host hold-back:

```
Info:   clk-to-q  0.40  0.40 Source u_z.sweep_bin_TRELLIS_FF_Q_5.Q
Info:    routing  0.92  1.31 Net u_z.sweep_bin[6] (54,37) -> (55,35)
Info:    routing  0.66  5.94 Net u_z.port_from_result_TRELLIS_FF_Q_DI_LUT4_D_Z[3] (57,38) -> (59,38)
Info:      setup  0.00  6.24 Source u_z.g_bunch.port_write_bunch_TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 4.59 ns routing
ERROR: Max frequency for clock 'core_clk': 160.23 MHz (FAIL at 167.00 MHz)
```

Alone the levels did not drop, because synthesis maps paths that are not
critical up to the depth of the deepest one (the SECDED checks, seven
levels) and a reordering of unrelated lines moved these counts by one. The
fan-in fell by a quarter, and in the whole image the sweep's write paths
lost two levels. `make unit-control` passes (4 testbenches), the 14 planted
faults of `check_mutants.py` are caught, and `tools/check_tmr.py` passes on
the unit netlist (5 triplicated registers, 67 bits) and on the whole image.

A lockstep Verilator testbench, not kept in the repository, ran the
`histogram_rmw` of 4284592 beside the new one for 2 million core cycles,
with and without the per-bunch pair. It had frames every ten cycles, random
lanes, slots, clears, host requests aimed at the sweep bin, resets and the
same RAM upsets planted in both, and compared the outputs and the port A
address, write enable and data of both pairs on every cycle. It found no
difference (per-bunch run: 480,737 port writes, 43,915 repairs, 14,351
per-bunch repairs, 48,619 upsets). A planted change in the z0 kill and in
the per-bunch kill was found by it.

Not run: the whole image was not placed and routed, so the paths of seeds 3
and 5 were not seen again, and the banded `ooc-register-file` target was not
run. The monitoring histograms' clear state was not changed. Its path from
the copies into the registered clear write went from six to seven levels in
the whole image with the same logic, which is the same effect of synthesis.
