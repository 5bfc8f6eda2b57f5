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

Not done in this first attempt: a 2,048 x 9 arrangement of the four EBRs would drop the pair OR
and about 35 LUT4 equivalents, but the specification fixes 1,024 x 18. The ring read is the cost
of reading by frame number, and the four ECC streams the cost of counting the two halves apart.
Sharing the host decoder (the second attempt below) changes the port list that `tb_histogram`
checks.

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
changes, so it does not measure the per-bunch change.

## Second and third attempts

Both attempts start from 1d95153, which holds the per-bunch change, the phase store, the margin
changes and the mid edge crossing with the slot compare a cycle ahead. Each tree was synthesized
with `make synth` (`build/clk0` for 1d95153, `build/clk2` and `build/clk3` for the two attempts)
and counted with `tools/hierarchy_area.py --depth 1` to `--depth 3`.

The unit figures are less exact than they look. A flattened cell is named after the net it
drives, and an unnamed net after a neighbouring cell, so a chain of LUTs can carry the name of a
unit it does not belong to. In 1d95153, 226 LUTs named `u_z.host_corrected` and in the third
attempt 256 named `u_histograms.host_corrected` are the register file's read multiplexer, whose
first LUT takes `host_corrected` as an input. The soft reset units, which have no RTL change,
move by up to 90 LUT4 equivalents between the runs for the same reason. The image total is
therefore the figure we go by.

### Second attempt: one host decoder

Every histogram EBR decoded its own port B word on `ctrl_clk`, which made eight SECDED decoders for
RAMs 80 to 87, and the core side then chose between the z0, track-time and per-bunch words. Only
one EBR of each half of the count is read at a time. The port B output of every histogram EBR is
now reset on every ctrl edge without a read, so the four words of a half are joined by an OR in
`monitor_histograms` in front of one decoder, and one result register serves all three
histograms. The netlist shows the reset on the EBR pins (RSTB with `RESETMODE` SYNC, CEB tied
high, on all eight), so no fabric gating is left. `histogram_rmw` now gives out the raw words and
a `host_load` strobe instead of the decoded count, and `tb_histogram` decodes the words itself
and checks that they are zero after every ctrl edge without a read. The host sees the same words
on the same edges, and the core flops now take the ctrl register with nothing in front of them.

| Unit | LUT4 eq. 1d95153 | 54a7f01 | change | FF 1d95153 | 54a7f01 |
|---|---|---|---|---|---|
| `u_registers` | 10,763 | 10,595 | -168 | 5,222 | 5,111 |
| of it `u_histograms` | 2,354 | 2,036 | -318 | 1,488 | 1,377 |
| of it `u_ecc_counters` (no change) | 3,145 | 3,208 | +63 | 1,616 | 1,616 |
| other units (no change) | 47,591 | 47,463 | -128 | 51,149 | 51,148 |
| **Image** | **58,354** | **58,058** | **-296** | **56,371** | **56,259** |

EBRs stay at 130. The gain of about 300 matches six decoders of about 50 LUT4 each less the OR
of four words (36 LUT4).

### Third attempt: the histogram ECC streams in unit 4

`ecc_counters` sorted every one of its 20 core streams into units 3 to 7 by comparing the RAM
number, and each unit counted all 20 streams. The twelve histogram streams (four each from `u_z`,
`u_time` and the per-bunch path) only carry RAMs 80 to 87, all of them in unit 4. Two new
parameters, `FIXED_STREAMS` and `FIXED_UNIT`, say so. These streams go to unit 4 without a
compare, and their mask bits in the other four units are constant zero, so synthesis drops them
with their share of the adder trees. A simulation assertion stops the run if such a stream
reports a RAM of another unit. The counts and `ECC_LAST` are unchanged.

| Unit | LUT4 eq. 54a7f01 | attempt 3 | change | FF 54a7f01 | attempt 3 |
|---|---|---|---|---|---|
| `u_registers` | 10,595 | 10,554 | -41 | 5,111 | 4,949 |
| of it `u_ecc_counters` | 3,208 | 3,067 | -141 | 1,616 | 1,452 |
| of it `u_histograms` (no change) | 2,036 | 2,079 | +43 | 1,377 | 1,379 |
| other units (no change) | 47,463 | 47,367 | -96 | 51,148 | 51,146 |
| **Image** | **58,058** | **57,921** | **-137** | **56,259** | **56,095** |

The 164 flip-flops are the masks and slice sums that became constant. Eight of the twelve
streams predate the per-bunch change, so only part of this gain is on the change itself.
Synthesized alone with free RAM inputs, `ecc_counters` gives these LUT4 equivalents:

| Streams | Fixed | LUT4 eq. | FF |
|---|---|---|---|
| 16 (as in netlist 22) | none | 1,646 | 1,260 |
| 20 | none | 1,950 | 1,440 |
| 20 | the four per-bunch streams | 1,748 | 1,376 |
| 20 | the twelve histogram streams | 1,435 | 1,248 |

About 40 % of the gain (202 of 515 in this run) comes from the four per-bunch streams. In the
image the RAM numbers are registered constants and the compares were already cheaper, so the
gain there is smaller.

### The shared decoder on the syndrome table

Out of context (below) the shared decoder of the second attempt lengthened the `ctrl_clk` limit
of the register file from 13.07 to 13.77 ns, because `secded_decode` counts the ones of the
syndrome with a carry chain. The table of the 64 syndromes that the read-modify-write check
already used is now in the package (`SECDED_SINGLE_ERROR`, `secded_correct`), and both the check
and the shared decoder read their flags from it. `tb_histogram` compares `secded_correct` with
`secded_decode` on all 2^18 words, and a table with a wrong flag for the zero syndrome fails it on
4,096 words. The path is now 11.25 ns (88.9 MHz). The image of f580a31 (`build/clk4`) comes to
57,905 LUT4 equivalents, 16 below the third attempt, which is noise, with 56,095 flip-flops and
130 EBR.

### Where the budget stands

| Tree | Image LUT4 eq. | `u_registers` | FF | EBR |
|---|---|---|---|---|
| netlist 22 (e4a417f) | 56,994 | 9,794 | 55,668 | 126 |
| first measurement of the change | 57,897 | 10,746 | 56,518 | 130 |
| 1d95153 | 58,354 | 10,763 | 56,371 | 130 |
| second attempt (54a7f01) | 58,058 | 10,595 | 56,259 | 130 |
| third attempt (adf8f90) | 57,921 | 10,554 | 56,095 | 130 |
| adf8f90 without the per-bunch parts | 57,089 | 9,670 | 55,336 | 126 |
| f580a31 (table decoder) | 57,905 | 10,469 | 56,095 | 130 |
| f580a31 without the per-bunch parts | 57,151 | 9,652 | 55,336 | 126 |

The attempts gained 449 LUT4 equivalents in the image. The image of 1d95153 also holds the phase
store, the margin changes and the crossing change, so its difference to netlist 22 does not
measure the per-bunch change. To measure the change alone we synthesized the trees once more with
the per-bunch parts taken out of `monitor_histograms` (`u_z` with `BUNCH` clear, no `bunch_slot`,
its outputs tied to zero, `build/clks` and `build/clks4`, not committed). Synthesis then drops
the four EBRs, the four ECC streams, the revolution status and its words in the read multiplexer.
The clear address stays at 11 bits and the zero answer during a clear stays, so the base is a few
LUT4 equivalents too large.

On this measurement the per-bunch change costs **+754 LUT4 equivalents** on f580a31 and +832
on adf8f90, with +759 flip-flops and 4 EBR on both. The two trees differ only in the
decoder, which both bases contain as well, so the spread of 78 is ABC's mapping noise, and we
put the change at about 790. That is **150 to 230 over the budget** of 600, and the EBRs are
inside the six. The estimate from the first measurement (+903 less the gains) does not hold, for
two reasons. The change has grown since then by the `wrapped` and `suspect` bits, the compare a
cycle ahead (`u_ahead`, 53 LUT4 equivalents) and the zero answer during a clear. And part of the
gains falls on logic that the tree without the change has as well: two of the six decoders of the
second attempt and eight of the twelve streams of the third.

On f580a31 the change sits in `u_z` (+469: the per-bunch check, increment, encoders and
partial syndromes, the ring read under `frame_code`, the 11-bit sweep and hold-backs), the slot
unit `u_slots` (184), `u_ecc_counters` (+59) and the rest of `u_registers`, which holds the
shared decoder's extra OR inputs and the register file's part.

Not taken up: a 2,048 x 9 arrangement of the per-bunch EBRs (about 35, and it changes the RAM
table of the specification and the probes of the fault injection), a ring in an EBR (it would
need its own SECDED, scrub and RAM number, which the host would see in `ECC_LAST`), and fixed
units for the eight other core streams, which would cut logic that is not part of this change.

### Checks

- `make lint` on each tree: no errors, and the same warnings as 1d95153 apart from line numbers.
- `make -C tb/unit/control test` (the `unit-control` suite, run with one Verilator thread):
  `tb_decision` 2012 decisions, `tb_histogram` 10581 checks (10580 on 1d95153, the new one is
  the count of 15,551 ctrl edges without a read, each with a zero word) and 10582 with the table
  decoder (the compare on all words), `tb_register_file` 41218 checks, `tb_ecc_counters` 149
  checks, all PASS on every tree.
- Two planted faults, added to `check_mutants.py` and each run once by hand: a port B that keeps
  its word when not read fails `tb_histogram` ("host word 0000193ea after a ctrl edge without a
  read"), and a fixed stream counted in unit 5 fails `tb_ecc_counters` ("unit 4 corrected 1319,
  expected 2054"). With RAMs 120 to 135 on its fixed stream, `tb_ecc_counters` stops at the new
  assertion ("stream 11 reports RAM 123 outside unit 4"). `make -C tb/unit/control mutants` on
  f580a31: 14 caught, 0 not caught.
- `tb/top/run.sh --tests 'bunch_slots bunch_alignment bunch_marker_loss bunch_relock bunch_clear
  bunch_reset'` with two jobs on the two attempts and one on the table decoder (the other slots
  held place and route and synthesis): 6 passed on each tree, `mismatches=0` in every scenario,
  with the same checked counts on all three (for example `bunch_reset` checked=30452
  bunch_words=1024). The other top-level scenarios, the fault injection and the netlist smoke
  test were not run, so the EBR port B reset is checked in RTL simulation only.

## Out-of-context timing of the register file

The banded `ooc-register-file` target of `tb/unit/control/Makefile` (`core_clk` at 167 MHz,
`ctrl_clk` at 83 MHz, copies in three bands of ten rows) did not finish on 1d95153. The static
placer legalised the design (HPWL 69,366) and then stayed 21 minutes in the first iteration of
its annealing refinement without a report, and we stopped it. The heap placer placed the design
in 20 s and then stayed 8 minutes in the same first iteration of the refinement, which both
placers share, and we stopped it too. The packed design had 12,613 `TRELLIS_COMB`, 5,645
`TRELLIS_FF` and 8 DP16KD. Without the bands, through `flow/ooc.sh` (static placer, seed 1, every
clock at 167 MHz, the runs of the area rework in `runs/ooc-control.md`), the refinement of the same
register file went on normally and the whole run took under four minutes, so the stall comes with
the bands. We did not find out why.

The figures below are therefore from `flow/ooc.sh`, for the register file and, as the smaller
wrapper, for `monitor_histograms` alone. Every clock is timed at 167 MHz, so the `ctrl_clk`
figures are to be read against 83 MHz (a third above its 62.5 MHz) and the `core_clk` figures
against 167 MHz.

| Unit | Tree | `core_clk` | `ctrl_clk` | COMB | FF | EBR |
|---|---|---|---|---|---|---|
| `register_file` | 1d95153 | 147.2 MHz | 76.5 MHz | 12,613 | 5,645 | 8 |
| `register_file` | adf8f90 | 142.9 MHz | 72.6 MHz | 12,141 | 5,433 | 8 |
| `register_file` | f580a31 | 153.3 MHz | 88.9 MHz | 12,116 | 5,433 | 8 |
| `monitor_histograms` | 1d95153 | 170.2 MHz | 93.9 MHz | 2,283 | 1,491 | 8 |
| `monitor_histograms` | 54a7f01 | 147.5 MHz | 86.7 MHz | 1,890 | 1,379 | 8 |
| `monitor_histograms` | f580a31 | 165.8 MHz | 95.8 MHz | 1,859 | 1,379 | 8 |

On 1d95153 the `ctrl_clk` limit of the register file was the host decoder of a per-bunch EBR,
13.07 ns from the port B output (4.26 ns clock to out) through `secded_decode` into the reset pin
of `port_b_read_data`, 6.82 ns of it logic. The shared decoder of the second attempt put the OR
of four words in front of it (13.77 ns, 7.00 ns logic, through a carry chain that synthesis built
for the count of ones in the syndrome). The decoder now reads its flags from the table of
syndromes that the read-modify-write check already used, moved into the package as
`secded_correct`, and the path is 11.25 ns:

```
 clk-to-q 4.26 4.26 Source u_histograms.u_z.g_word[0].u_ram.memory.0.0.DOB1
 setup 0.00 11.25 Source u_histograms.host_decoded_TRELLIS_FF_Q_9.DI
Info: 6.06 ns logic, 5.19 ns routing
ERROR: Max frequency for clock 'core_clk': 153.33 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'ctrl_clk': 88.86 MHz (FAIL at 167.00 MHz)
Info: Max delay posedge core_clk -> posedge ctrl_clk: 2.09 ns
Info: Max delay posedge ctrl_clk -> posedge core_clk: 2.72 ns
```

The `core_clk` limit is the sweep's write-back choice in every register file run, from the
11-bit `sweep_bin` or from `frame_bunch` through the host hold-back into `sweep_write_bunch` or
`sweep_write_z` (6.52 to 7.00 ns, 1.8 to 2.4 ns of it logic). In `monitor_histograms` alone on 54a7f01 it was the slot
compare formed a cycle ahead in `bunch_slot`, from a voted copy of the slot state through the
9-bit adder and equality into `u_ahead` (6.78 ns, 4.48 ns routing), a path that did not change
in the attempt. With the table decoder it is the EBR output into a partial syndrome register
(6.03 ns, 4.10 ns of it the EBR's clock to out), as before the per-bunch change.

All runs meet the real clocks (8 ns and 16 ns). The register file misses the 167 MHz core target
in every run, as it did in every earlier run, and meets the 83 MHz ctrl target only with the
table decoder. `monitor_histograms` alone meets 83 MHz on `ctrl_clk` in all three runs and 167 MHz
on `core_clk` only on 1d95153. The crossings between the two clocks stay below 4.7 ns. nextpnr
reports only the worst path of each clock, and one seed was run of each.
