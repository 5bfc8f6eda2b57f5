# Per-bunch z histogram: cost of the change

The per-bunch histogram adds the slot counter and its ring (`rtl/control/bunch_slot.sv`), a second
data path with four EBRs on the z0 read-modify-write engine (`histogram_rmw` with `BUNCH` set), the
widened clear and sweep, four ECC streams (RAMs 84 to 87) and the registers `REVOLUTION`,
`BUNCH_COUNTERS` and the window at 0x0800. The budget for the whole change is 600 LUT4 equivalents
and 6 EBRs.

## Runs

Both images were synthesized with `make synth BUILD_CLK=...` (`flow/synth.tcl`, yosys with
`synth_ecp5 -nowidelut`) and counted with `tools/hierarchy_area.py --depth 1` and `--depth 2`,
where a LUT4 equivalent is a LUT4 or half a CCU2C.

- Before: the tree of e4a417f (netlist 22), exported with `git archive` and synthesized again. Its
  counts equal those of `/var/cache/ztrig-build/clk22/full/`, whose `synth_stat.txt` has figures
  per module only, not per unit (total 56,994 LUT4 equivalents in both).
- After: the working tree of this change on top of e4a417f, uncommitted, in the form given to
  integration.

## Area by unit

| Unit | LUT4 eq. before | after | change | FF before | after | EBR before | after |
|---|---|---|---|---|---|---|---|
| `u_registers` | 9,794 | 10,746 | +952 | 4,338 | 5,180 | 4 | 8 |
| of it `u_histograms` | 1,380 | 2,155 | +775 | 807 | 1,481 | 4 | 8 |
| of it `u_ecc_counters` | 3,127 | 3,170 | +43 | 1,488 | 1,616 | 0 | 0 |
| `u_receivers` | 18,339 | 18,341 | +2 | 21,847 | 21,854 | 21 | 21 |
| `u_periph` | 375 | 316 | -59 | 271 | 271 | 0 | 0 |
| other units | 28,486 | 28,494 | +8 | 29,212 | 29,213 | 101 | 101 |
| **Image** | **56,994** | **57,897** | **+903** | **55,668** | **56,518** | **126** | **130** |

Multipliers are 95 before and after. `u_periph`, the soft reset units and `u_board_registers`
have no RTL change and move by up to 60 LUT4 equivalents between the runs, which is ABC mapping
noise. The image figure is the one that counts, and it is 903 LUT4 equivalents, **about 300 over
the budget**. The EBR count (4 of 6) is inside it. `check_tmr` counts 46 more triplicated bits
(2,987 to 3,033): the slot state (17), the three counters (24) and the clear address (5).

## Where the cost is

Grouped by the net each flattened cell is named after (after the change, in LUT4 equivalents):

| Part | LUT4 eq. |
|---|---|
| per-bunch SECDED check of the read word | 97 |
| increment, bypass choice and saturation | 98 |
| slot ring read (16 to 1, 8 bits) and write | 111 |
| slot state and counters, next values and votes | about 140 |
| host read of a third RAM pair in front of the shared decoder | about 110 |
| partial syndromes and write encoders of the four EBRs | about 70 |
| four more ECC streams in `ecc_counters` | about 45 |
| port address, sweep kill and hold-back terms, 11-bit sweep | about 90 |
| two more plain words in the read multiplexer | about 35 |

## What was cut

The first netlist of the change came to +913 (`u_registers` +918). Three cuts followed.

- The EBRs of a pair clear their read registers through the reset pins when the other EBR of the
  pair was read, so the two are joined by an OR instead of a multiplexer, on port A and on the
  host port. The host word of the pair is ORed and then chosen against the z0 word.
- The per-bunch sweep kill, the in-flight test at the sweep read and the host hold-back compare
  the slot only, not the slot and the coarse bin. This errs towards a kill or a one-edge wait. A
  slot recurs once a revolution, so a killed repair waits for the next pass of 2,048 words.
- The sweep keeps one state and two kill flags, and the result pipeline keeps per-bunch counts
  for two stages only, since the third is never compared.

Together they gave about 10 LUT4 equivalents in the image, within the noise of the runs. The
cuts keep the behaviour checked below, so they stay in. Nothing was moved into other units.

Not done, and each a decision outside the RTL: a 2,048 x 9 arrangement of the four EBRs would
drop the pair OR and about 35 LUT4 equivalents, but the definition fixes 1,024 x 18. The ring
read is the cost of reading by frame number, and the four ECC streams the cost of counting the
two halves apart. Sharing the host decoder of `u_time` with `u_z` (about 120 LUT4 equivalents)
would change the port list that `tb_histogram` checks.

## Out-of-context timing of the register file

Not measured. The `ooc-register-file` target of `tb/unit/control/Makefile` (the banded run of
`runs/ooc-control.md`, `core_clk` at 167 MHz and `ctrl_clk` at 83 MHz) was started on the final
tree. Synthesis and packing finished, and the static placer legalised the design and then spent
52 minutes in its first refinement iteration without a report, on a machine loaded with other
place-and-route runs, so we stopped it. No frequency was obtained, so we cannot say whether the
clocks are met. A first attempt on an earlier version of the change was stopped the same way. The
packed figures of the final run:

```
Info: 	              DP16KD:       8/    208     3%
Info: 	          TRELLIS_FF:    5601/  83640     6%
Info: 	        TRELLIS_COMB:   12357/  83640    14%
Info: HPWL after legalise: 67999.000000 (delta: 29330.832031)
```

The paths we expect to be closest are the per-bunch check (the OR of two EBR read registers in
front of the syndrome, one LUT level more than the z0 check), the slot ring read (a 16 to 1
multiplexer from `frame_result.frame` into the registered frame entries) and the 11-bit port A
address choice. None of them has been timed.

## Checks

- `make lint`: no errors, no new warnings besides the empty `bunch_events` pin of `u_time`.
- `make unit-control`: `tb_decision` 2012 decisions, `tb_histogram` 10641 checks,
  `tb_register_file` 26836 checks, `tb_ecc_counters` 149 checks, all PASS. The unit testbenches
  do not drive the frame timing, so their frames have no slot.
- `make synth-check BUILD_CLK=build/clk25`: `check_pins` 0 errors, `check_tmr` PASS (225
  registers, 3,033 bits), `check_lutram` no distributed RAM, pack 130 of 208 DP16KD, 56,518
  TRELLIS_FF, 61,143 TRELLIS_COMB.
- `tb/top/run.sh` through `tools/known_misses.py top` with two jobs (the out-of-context run
  took the other slots): 22 passed, 0 unlisted failures, 0 known misses, every scenario with
  `mismatches=0`. The scenarios do not read the new registers.
- A scratch testbench, not in the repository, drove `monitor_histograms` with frame timing,
  revolution markers (lengths 12 and 120, dropped markers, a lock loss, a core reset) and random
  frame results, and compared all 2,048 per-bunch words, the 64 z0 bins, `BUNCH_COUNTERS` and
  `REVOLUTION` with a reference written in the testbench, after the run, after two planted single
  upsets and after a clear: 6,344 checks, no failure, both upsets repaired.
- The schedule assertions in `histogram_rmw` (a frame loaded while the previous one is still
  being read, entries of two frames in one bypass compare) fired when a scratch testbench gave
  frames six cycles apart, and stayed silent at ten. That testbench is not in the repository.

## After integration

The slot state later gained two triplicated bits (`wrapped` and `suspect`, the specification's
rules for a longer revolution and for a stray marker), and a histogram read during a clear is now
answered at once with zero. The tree of a72974c, which also holds the phase store and the
timing-margin changes, was synthesized with `make synth BUILD_CLK=build/clk25` (md5 762e5ba2) and
counted with `tools/hierarchy_area.py --depth 1`:

| Unit | LUT4 eq., netlist 22 | a72974c | FF, netlist 22 | a72974c | EBR |
|---|---|---|---|---|---|
| `u_registers` | 9,794 | 10,604 | 4,338 | 5,183 | 4 to 8 |
| Image | 56,994 | 58,179 | 55,668 | 56,144 | 126 to 130 |

`u_registers` holds the per-bunch change and nothing of the other two, and it grew by 810 LUT4
equivalents, against 952 in the measurement above; the difference is within the spread of ABC's
mapping between runs of nearly the same netlist, so the per-bunch cost stays at about 900 and over
the 600 of the budget. The image figure also holds the phase store (about +290) and the margin
changes, so it does not measure the per-bunch change. The second and third attempts at the budget
(sharing the host decoder of the track-time histogram, other EBR layouts) have not been made.
