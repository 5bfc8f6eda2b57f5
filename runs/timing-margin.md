# Timing margin at full size

On netlist 22 (md5 `218bdce7`, RTL of e4a417f) without copy regions, seeds 3 and 6 met every
clock and seeds 4 and 5 did not (`runs/full-size.md`, Release runs). We read the worst path of
every clock on the four release seeds (`report.json` and `nextpnr.log` of each seed), changed
the RTL behind each cause, and placed and routed the new netlists on the release seeds with
`make pnr SEED=n COPY_REGIONS=0`. The placer, router and flow scripts are those of e4a417f.

Two netlists were made. Netlist 23 (md5 `46734935`) holds the CRC, record and first crossbar
changes below. Netlist 24 (md5 `0f25e02e`) is the tree as it stands and adds the six-compare
crossbar stage, the registered winner of candidate selection and the register bus load selects.
Synthesis is `make synth` with `flow/synth.tcl` (Yosys 0.69), place and route nextpnr-ecp5
0.11.1 through `flow/pnr.sh`.

## Causes and fixes

### Link 0's CRC register (sclk_left, seeds 4, 5 and 6)

Each pair cleared its running CRC register at the block end, so the sixteen flip-flops of a
pair had a set/reset net of their own (`block_end`). A logic tile takes one clock and one
set/reset net, and beside the left edge every tile near link 0 was taken, so the placer put the
register 40 columns from its logic. Seed 4, 9.54 ns:

```
0.40  clk-to-q  (  2, 48) u_receivers.g_link[0].receiver.g_pair[0].pair.word_q_TRELLIS_FF_Q_2
0.78  route     (  8, 83)->(  9, 87) ...pair.crc_next_LUT4_Z_15_D_LUT4_D_Z[2]
3.45  route     (  9, 87)->( 46, 50) ...pair.crc_next[10] -> ...pair.crc_state_TRELLIS_FF_Q_10.M
```

The register is now never cleared. The first word of a block drops the running state inside
the XOR network (`first_word` was already an input there), so the next value is the same in
every cycle that matters and the flip-flops need no set/reset net (`link_pair_monitor`). In
netlist 24 all 528 CRC flip-flops have `LSR` tied to zero (link 0's were checked in netlist 23
as well), and no `sclk_left` worst path on the seven routed runs below is a CRC path. The change is not structural (the register
holds another value in the cycle after a block end, where nothing reads it), so
`tools/equiv_units.sh HEAD link_pair_monitor` fails on those 16 bits as expected, and the
check is the unit and top-level testbenches.

### Crossbar candidate register (core_clk, seeds 3, 4 and 6)

The candidate register feeds the `candidate_z` multipliers without a register in between, so
the placer kept it beside them, up to 70 rows from the merge tree. Seed 4, 8.53 ns:

```
0.40  clk-to-q  ( 55, 90) u_datapath.g_crossbar[1].u_crossbar.half_4_TRELLIS_FF_Q_2
1.32  route     ( 51, 89)->( 66, 84) ...candidate_TRELLIS_FF_Q_5_DI_LUT4_D_Z_LUT4_Z_7_D[2]
4.25  route     ( 66, 84)->( 50, 16) ...candidate_TRELLIS_FF_Q_5_DI_LUT4_D_Z_LUT4_Z_29_D[1]
```

The datapath's 36 cycles could not grow: its unit testbench checks them, and the scrubber in
`table_access` (control unit) keeps clear of table read phases that count from
`aligned.valid`, so a later arc read would collide with its write-backs. The crossbar's five
cycles were rebalanced instead. The pairs and the halves now share a cycle, the best two of
all eight are registered inside the crossbar, and the candidate register follows a cycle later
with only the not-found zeroing in front of it. In netlist 23 the pairs were sorted and then merged in that one cycle, and that cycle
became the limit (8.24 to 8.29 ns on seeds 3 to 5, a select between two compare chains). In
netlist 24 the best two of each half come from all six compares of its four entries side by
side, so no compare waits for a select. `tools/equiv_units.sh HEAD crossbar` passes (9,910
cells proven), and it failed on a copy that broke ties towards the higher segment (40
unproven), which showed that it can see the tie rule. On netlist 24 no `core_clk` worst path
is in the crossbar.

### Frame record of the datapath (core_clk, seed 5)

The record was written from `aligned` through the same track decode that loads the lane queue,
and the placer put that decode between the two. Seed 5, 8.10 ns:

```
0.40  clk-to-q  ( 78, 50) aligned_arrived_TRELLIS_FF_Q_39
2.83  route     ( 78, 50)->( 67,  7) aligned_arrived[875] -> u_datapath.fresh_LUT4_Z.D
2.89  route     ( 67,  7)->( 76, 53) u_datapath.fresh[102] -> u_datapath.track_time_LUT4_Z_1.D
1.62  route     ( 76, 53)->( 77, 28) u_datapath.track_time[20] -> u_datapath.record[2]_TRELLIS_FF_Q_20.M
```

The raw fields are now registered beside the record and written a cycle later with the decode
after the register. The record is read 30 or more cycles after it is written and overwritten
four frames later, so the extra cycle changes nothing outside the datapath.
`tools/equiv_units.sh HEAD datapath` was stopped by its 25-minute time-out without a verdict,
so the check is the unit testbench (432 frames) and the top level, which pass.

### Register bus data register (eth_tx_clk, all four seeds)

The command data register loaded through a select decoded from the voted engine state, four
LUT levels from the control copies to the data copies. Seed 5, 8.42 ns:

```
0.40  clk-to-q  (111,  7) u_regbus.u_core.u_engine.u_control.g_copy[2].u_copy.q_TRELLIS_FF_Q_465
2.44  route     (111,  7)->( 95, 29) ...u_control.write_data_LUT4_Z_341_D[1]
1.51  route     (108, 36)->( 94, 26) ...u_op_data.write_data_LUT4_Z_19_D[2]
1.62  route     ( 94, 26)->(114, 36) ...u_op_data.write_data[18] -> ...u_op_data.g_copy[1].u_copy.q_TRELLIS_FF_Q_17.M
```

The three load conditions of the address and data registers (byte shift, response, clear) are
now formed from the engine's next state and kept in a three-bit `tmr_load_register`, so those
registers load through a select of three voted bits. The conditions are the same functions of
the state as before, taken a cycle earlier. `tools/equiv_units.sh HEAD regbus_engine` leaves 32
cells unproven (75,248 proven), because the induction does not relate the new register to the
state it mirrors. `make unit-regbus` (184 checks and the cross-check) and the top level pass.
On netlist 24 the worst `eth_tx_clk` paths are the engine's own next state (135.7 to 142.9 MHz).

### Candidate selection's last stage

The last stage decoded the winner of the four groups from six registered compares, then picked
the index and the points, four LUT levels into `chosen`. The winner is now decoded beside the
compares and registered one-hot. `tools/equiv_units.sh HEAD candidate_select` passes (2,186
cells proven). This path was not the limit on the netlist 22 release seeds (it was on runs 26b
and 27o), and out of context the unit alone went from 204.8 to 188.3 MHz on seed 1 because the
compare stage now ends in the decode (5.31 ns against 4.88 ns), still far above 167 MHz.

## Out of context

`flow/ooc.sh` at 167 MHz, seed 1, the static placer. "Before" is the same file list on a clean
export of e4a417f. Each list holds the packages, the shared modules the unit uses and the unit.
The datapath units take `datapath_pkg`, `ecc_table_ram` and `dsp_multiply`, `regbus_core` takes
`regbus_pkg`, `dp16kd_blackbox`, the `rtl/common` registers and every register bus file but the
top and the RGMII cells, and `link_monitor` takes `link_pkg` and the same common registers.

| Unit | Before | After | Cells before (COMB, FF) | Cells after |
|---|---|---|---|---|
| crossbar | 195.7 MHz | 194.1 MHz | 1,347, 792 | 1,484, 612 |
| candidate_select | 204.8 MHz | 188.3 MHz | 2,233, 2,111 | 2,244, 2,109 |
| datapath | 146.8 MHz | 142.1 MHz | 13,137, 10,141 | 12,911, 9,494 |
| regbus_core, eth_tx_clk | 157.8 MHz | 161.4 MHz | 6,927, 5,683 | 6,925, 5,692 |
| link_monitor, 3 pairs | 184.5 MHz | 192.2 MHz | 691, 823 | 710, 823 |

The crossbar alone is limited by its window EBR's clock-to-output in both runs, and the
register bus before by its header EBR's. The link monitor costs 19 LUT cells more a link for
the state drop in the XOR network. An empty device shows no control-set conflict, so these
runs only show what the changes cost alone. The whole datapath misses 167 MHz before and
after, as in `runs/ooc-datapath.md`. Its worst path was a segment phi product routed 4.25 ns
across the die and is now the crossbar's new half stage, 7.04 ns, which ends in a set/reset
input (Yosys maps the zero of the one-hot select onto
`LSR` for 40 of the 456 flip-flops of that stage).

## Full size

Netlist 24 meets every clock on seeds 3 and 6 and misses `core_clk` on seeds 4 and 5, so the
release rule (the committed seed and one other) holds as it did on netlist 22, but the aim of
the committed seed and two others is not reached. Every path named in the causes above is gone
from the worst paths. `sclk_left` passes on all four seeds with 0.59 ns or more of slack and
`eth_tx_clk` with 0.41 ns or more, and the `core_clk` slack of the two passing seeds rose from
0.05 and 0.22 ns to 0.12 and 0.38 ns. The committed seed's thinnest clock is now `sclk_right`,
with 0.01 ns of slack (125.2 MHz). The oscillator and reference clocks pass on every run (117
MHz or more against 25 MHz, 400 MHz or more against 62.5 MHz).

| Clock (target) | 3, nl 22 | 4, nl 22 | 5, nl 22 | 6, nl 22 | 3, nl 23 | 4, nl 23 | 5, nl 23 | 3, nl 24 | 4, nl 24 | 5, nl 24 | 6, nl 24 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| core_clk (125 MHz) | 125.8 | 117.2 FAIL | 123.4 FAIL | 128.5 | 121.4 FAIL | 120.7 FAIL | 120.7 FAIL | 126.9 | 122.8 FAIL | 121.0 FAIL | 131.3 |
| sclk_left (125 MHz) | 128.7 | 104.8 FAIL | 111.2 FAIL | 130.1 | 130.0 | 127.7 | 129.5 | 136.9 | 140.0 | 141.4 | 135.0 |
| sclk_right (125 MHz) | 130.1 | 139.8 | 137.6 | 145.1 | 147.5 | 157.9 | 157.9 | 125.2 | 128.0 | 131.6 | 130.2 |
| eth_tx_clk (125 MHz) | 137.1 | 127.4 | 118.7 FAIL | 156.3 | 139.1 | 135.7 | 134.9 | 137.8 | 142.9 | 131.7 | 136.5 |
| eth_rx_clk (125 MHz) | 159.8 | 163.5 | 151.3 | 161.6 | 162.3 | 159.0 | 155.4 | 152.0 | 157.4 | 164.5 | 144.7 |
| sclk_tx (125 MHz) | 159.3 | 162.6 | 156.7 | 163.3 | 147.1 | 151.9 | 172.0 | 162.0 | 167.7 | 155.3 | 163.0 |
| ctrl_clk (62.5 MHz) | 77.4 | 79.1 | 78.4 | 84.3 | 79.6 | 79.3 | 75.9 | 82.2 | 77.1 | 80.9 | 80.7 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

Fmax in MHz from each run's `summary.md` ("nl" is the netlist). nextpnr reported no hold
violation on any of these runs, and every check after routing passed (`check_routing`,
`clock_paths` with 393 paths, `crossings` with 2,763 crossing flops in 49 groups). Seed 6 of
netlist 23 was not run, because its `make pnr` began a new synthesis of the edited tree, which
was stopped. Netlist 24 packs 60,182 LUT4 and 55,030 flip-flops against 60,212 and 55,668 on
netlist 22. Routing took 617 to 639 s a seed on netlist 24, and seeds 3 and 6 packed a
bitstream. The final tree differs from netlist 24 only in the comment at the head of
`crossbar.sv` and in the specification. Synthesized again it gives md5 `a648e8f3`, because the
source line attributes moved, with the same 110,023 cells by name, type and parameters.

On netlist 24 the limits are no longer any of the paths above:

- `core_clk` on seeds 3, 4 and 5 (7.88 to 8.27 ns): the core frame counter's copies sit at
  columns 2 to 8 beside the timing marker ring that loads them, their vote at column 30 beside
  the phase's many loads, and the phase then passes the increment, the compare with the
  alignment phase and the upper bits' carry into `read_start_next` and `read_frame_next` at
  columns 12 to 35, six LUT levels over 30 columns. This is in `link_rx_all.sv`, which was not
  changed here.

  ```
  0.40  clk-to-q  (  2, 16) u_receivers.core_frame.g_copy[2].u_copy.q_TRELLIS_FF_Q_8
  1.97  route     (  2, 16)->( 31, 18) u_receivers.core_frame.copy[0] -> u_receivers.core_frame.u_vote.y_LUT4_Z.D
  1.05  route     ( 31, 18)->( 13, 17) frame_phase[0] -> ...
  1.21  route     ( 16, 21)->( 32, 21) u_receivers.read_start_next_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[2]
  ```

- `sclk_right` on seed 3 (7.99 ns, 125.2 MHz): the right training engine's pass decode into the
  enable of `lowest`, ten LUT levels inside the engine, all local.
- `sclk_left` (136.9 to 141.4 MHz) is now the left training engine's step logic, and
  `eth_tx_clk` the engine's own next state.

## What failed or was not run

- Seeds 4 and 5 of netlist 24 miss `core_clk` by 0.14 and 0.27 ns on the core frame path of
  `link_rx_all.sv`, which was not edited here. One way out is a single copy of the next phase,
  loaded beside the read start compare from the counter's next value (as the training engine's
  `step_now` is), so that neither the vote nor the 30-column route from the counter copies lies
  in front of the compare and the upper bits' adder.
- The committed seed's `sclk_right` margin is 0.01 ns. The right training engine's path into the
  enable of `lowest` (ten LUT levels from `step_now`) was not changed.
- `tools/equiv_units.sh` proves the crossbar and candidate selection. It leaves 16 cells of
  `link_pair_monitor` and 32 of `regbus_engine` unproven, as expected for state that holds
  another value or is mirrored a cycle ahead, and the datapath run timed out after 25 minutes.
  These three rest on `make unit-link` (9 suites), `make unit-datapath` (432 frames, 308
  offsets and fits), `make unit-regbus` (184 checks and the cross-check) and the top-level
  testbench, `tb/top/run.sh --jobs 4`, 22 of 22 scenarios bit-exact on the netlist 24 tree with
  decisions 799.04 to 800.98 ns after their frames. `make lint` passes. The unit-link run was
  made before the datapath and register bus edits, which it does not read.
- Out of context, one seed per unit. The datapath misses 167 MHz before and after, and 40
  flip-flops of the crossbar's half stage take their zero through a set/reset input, which
  a priority select in place of the one-hot OR would avoid. That was not tried.
- The deskew writer's repair request (run 27a, seed 1) is not a worst path on seeds 3 to 6 of
  any netlist here and was not changed.
- The regbus fault injection, `make test`, `make full` and the runs with copy regions were not
  run. No seed other than 3 to 6 was placed.
