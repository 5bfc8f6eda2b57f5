# Triplicated registers on one copy module

Before this change the triplication pattern was written out five times. The
common `tmr_register`, `tmr_load_register` and `tmr_sample_register` each had a
copy module of their own, and the link unit carried three more
(`link_toggle_register`, `link_tmr_counter` with `link_phase_copy`, and
`link_frame_counter`), each with its own copy module, voter and healing. The
clock unit had its own voter (`clocking_vote`). `duplicates` paired these
files with each other in about a dozen rows.

All of them now use one copy module, `tmr_copy` in `rtl/common`, whose `RULE`
parameter picks the next value (hold, load, sample, toggle, modulo or frame),
and one voter, `tmr_vote`. The link wrappers moved to `rtl/common` as
`tmr_toggle_register`, `tmr_modulo_counter`, `tmr_modulo_ahead` and
`tmr_frame_counter`. The instance names (`g_copy[i].u_copy`), the copy output
`q` and the ports of every wrapper are unchanged, so `tools/check_tmr.py`, the
fault list and the placement scripts see the same registers. The rule is a
48-bit vector rather than a string, because Icarus aborts on a compare of two
strings of different lengths (the register bus `xcheck` build showed it).

Every module of `flow/files.f` is instantiated by `ztrig_top` (checked by
elaborating the image with `read_slang` and listing its modules), so no RTL
file or module was left to remove. The packages held unused constants and
functions, which are gone: `BLOCK_BITS`, `DATA_LINKS`, `DECISION_BODY`,
`stereo_link_bit`, `radius_cm`, `wires` and `crc16_step` in `ztrig_pkg`, and
`descrambled_message` with the scrambled CRC masks in `link_pkg`. No unit
testbench was removed.

The RTL is that of commit 80aa178, against 044319a before. Commit 9ac09f4
rewords two header comments and changes nothing else in `rtl/`. The fault
smoke test was built from it.

## Same function

`tools/equiv_units.sh` elaborates a unit from a git revision and from the
working tree, flattens both and proves them equivalent with Yosys
(`equiv_make`, `equiv_simple -seq 3`, `equiv_induct -seq 3`,
`equiv_status -assert`). Each unit below was proven against 044319a, with
every `$equiv` cell proven:

| Unit | Cells proven |
|---|---|
| `link_rx_all` | 106,959 |
| `register_file` | 37,712 |
| `ecc_counters` | 8,788 |
| `clock_supervisor` | 5,983 |
| `link_tx` | 3,747 |
| `table_access` | 2,413 |
| `link_monitor` | 2,038 |
| `link_tx_builder` | 1,412 |
| `link_training_engine` | 1,292 |
| `board_registers` | 537 |
| `link_pair_monitor` | 424 |
| `link_ring` | 142 |
| `regbus_top` | 64,930 |
| `readout` | 28,599 |
| `tmr_register` (5 bits, reset 22) | 120 |
| `tmr_load_register` (7 bits, reset 9) | 76 |
| `tmr_sample_register` (3 bits, reset 5) | 36 |

The datapath, the peripherals and the top level itself were not proven this
way. The datapath has no triplicated register, and the others are covered by
the whole-image figures and tests below.

## Synthesis

`make synth-check` on both commits:

| | 044319a | 80aa178 |
|---|---|---|
| LUT4 | 51,051 | 51,093 |
| CCU2C | 4,674 | 4,672 |
| LUT4 equivalents | 60,399 | 60,437 |
| TRELLIS_FF | 56,068 | 56,068 |
| DP16KD | 155 | 155 |
| MULT18X18D | 95 | 95 |
| distributed RAM | none | none |
| `check_tmr.py` | 214 registers, 3,573 bits | 214 registers, 3,573 bits |

```
check_tmr: 214 triplicated registers, 3573 bits, 10719 flip-flops
check_tmr: PASS
check_lutram: no distributed RAM in ztrig_top (114476 cells walked)
Info: 	          TRELLIS_FF:   56068/  83640    67%
Info: 	        TRELLIS_COMB:   63795/  83640    76%
check_globals: 13 clock buffers, 0 problems
```

The list of triplicated registers is the same name for name. The flip-flops
are the same in number and every copy module has the same LUT4 count as
before. The 38 LUT4 equivalents more sit in the flattened top module and move
between units the change did not touch (`u_decision.u_zhist` 12 LUT4 and 17
carry cells more, `u_decision.u_event_time` 18 and 18 fewer, the crossbars a
few each, by `tools/hierarchy_area.py`), so we take them as a different ABC mapping of a differently ordered
netlist. The clock supervisor's copies are 2 LUT4 smaller each. The 910 more
cells that `check_lutram.py` walks are `$scopeinfo` cells that `flatten` leaves
for each `tmr_vote` instance, with no logic.

The fault list (`tools/fault_list.py`, through `make -C tb/fault list`) has the
same 219 copy sets, 10,779 protected flip-flop bits and 146 RAM arrays on both
commits, with the same names, widths and clocks.

## Tests

On 80aa178:

| Test | Result |
|---|---|
| `make lint` | no error; against 044319a 6 fewer `DECLFILENAME` (one copy module per file), 3 fewer `UNUSEDPARAM` (the package constants) and 5 fewer `TIMESCALEMOD`, which every RTL module gets and which follow the moved files; no other warning is new |
| unit lints (`control`, `readout`, `link`, `link_train`; `regbus` through its `test`) | pass |
| `make unit-test JOBS=3` | every suite passes: periph 4, control 4, readout 14, regbus 1 (182 checks and the Icarus `xcheck`), link_train 7, link 9, datapath 2, primitives 18 |
| `make -C tb/unit/control tmr-check tmr-check-bad` | 70 registers, 742 bits, and both damaged netlists fail |
| `make top-test JOBS=3` | all 22 scenarios pass, no listed misses, latency 799.04 to 800.98 ns, about 50 minutes with the build on a loaded machine |
| `make fault-smoke` (9ac09f4) | 514 flip-flop bits upset, all masked and healed; one word in each of five RAM kinds, all masked and repaired; 519 passed, 0 failed |

## Checks seen to fail

`tools/equiv_units.sh` was run on two planted faults in `tmr_copy`. With the
toggle rule as an OR it failed on `link_pair_monitor` (195 of 424 cells
unproven), and with the modulo counter wrapping to 1 it failed on `link_ring`
(30 of 142 unproven). A unit name that does not elaborate fails as well. A
third fault, `>` for `>=` in the modulo wrap, passed on `link_ring`, and rightly
so: its 2-bit counter of modulus 4 wraps the same way.

`tools/check_tmr.py` on the whole-image netlist of 80aa178 with copy 2 of
`u_board_registers.u_phy_reset` merged into copy 0 fails with "copies 0 and 2
share 1 output nets".

## Repeated code

`duplicates --repo rtl` lists 340 pairs against 355 before. Over the whole
tree, `duplicates --change --base 83b7402` lists 169 pairs against 174. What
is left in `rtl/common` is the port lists and copy loops of the thin wrappers,
which pair with each other by shape.

## What was not run

The image was not placed or routed, so no timing figure exists for it. The
full fault injection (`make -C tb/fault run`), the coverage run and the
four-state run under Icarus were not repeated. The datapath, the peripherals
and the top level were not proven equivalent unit by unit.
