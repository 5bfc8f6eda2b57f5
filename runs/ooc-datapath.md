# Out-of-context timing of the datapath units

Each datapath unit was synthesized alone with yosys 0.69 (`read_slang` with the ECP5 cell library,
`synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA381
--speed 8 --out-of-context --placer static`, default seed). `core_clk` is constrained to 167 MHz and
`ctrl_clk` to 83 MHz, a third above the real clocks. The runs are `make -C tb/unit/datapath ooc-UNIT`
and the logs are in `build/dp/ooc/`.

## Final figures

| Unit | Fmax (MHz) | LUTs | FFs | EBR | MULT18X18D | 167 MHz |
|---|---|---|---|---|---|---|
| segment_phi | 287.4 | 5,690 | 1,344 | 0 | 0 | met |
| phi_predict | 146.4 | 2,497 | 1,450 | 32 | 4 | not met, ECC decode |
| crossbar (one of four) | 175.5 | 1,858 | 851 | 2 | 0 | met |
| candidate_z | 273.5 | 162 | 192 | 0 | 8 | met |
| candidate_select | 180.7 | 5,316 | 3,104 | 0 | 0 | met |
| track_fit | 149.0 | 2,797 | 2,475 | 20 | 19 | not met, ECC decode |
| datapath (all units) | 139.7 | 23,938 | 12,600 | 60 | 31 | not met, ECC decode |

LUTs are nextpnr's `TRELLIS_COMB` count, so a carry cell counts as two. The three units with table
RAMs fail or pass on one path inside `ecc_table_ram`, the shared SECDED RAM, and that path is not
datapath logic (see the section on the shared RAM below). With that module's decode replaced by a
timing stub that has no decode, every path left is ours, and every unit passes, the whole datapath
included:

| Unit | Fmax with the decode stub (MHz) |
|---|---|
| phi_predict | 195.1 |
| crossbar | 196.2 |
| track_fit | 179.6 |
| datapath (all units) | 172.2 |

## Unregistered DSP blocks

The first fit run reached 143.3 MHz. The critical path went from a fabric register through a
MULT18X18D to the next fabric register:

```
logic 3.07 5.51 Source z_low_p7_TRELLIS_FF_Q_DI_MULT18X18D_P9.P18
3.46 ns logic, 3.52 ns routing
```

Yosys maps `*` onto MULT18X18D without any of its internal registers, so the block's 3 ns sits
between two routes. We added `dsp_multiply`, which instantiates MULT18X18D with its output register
(`REG_OUTPUT_CLK = "CLK0"`) for synthesis and keeps a plain registered multiply for simulation.
Every multiplier in the datapath goes through it, and the pipeline depth did not change, because the
DSP register replaces the fabric register that held the product.

## Candidate selection

The first selection took two levels of its 16-way minimum tree per cycle, 150.4 MHz. Comparing four
keys at once, with the six compares side by side and a one-hot pick, gave 159.6 MHz. The mask case
that chose each combination's score then fanned out to 16 adders (2.6 ns of routing on one net), so
we decode the mask into four contrast enables one stage earlier, which gave 175.4 MHz. A later rewrite
for Icarus put the winner's point select behind the last compares (152.5 MHz). The four finalists'
points are now picked while those compares run, so the last cycle only chooses among four.

## Crossbar window test

With the RAM decode out of the way, the crossbar's worst path was the window read, the copy select,
the negation of the window and the signed compare, two carry chains in one cycle (158.6 MHz). The
window is now read one cycle earlier and registered with its negation, so the compare stands alone.

## Fit scaling and ECC merge

The 55-bit arithmetic shift by `e + 12` was six mux levels in one cycle (165.0 MHz with a faster
decode). It is now two cycles, by the multiple of eight first and the rest second, which adds one
cycle to the fit and makes the total latency 36 cycles. The fit's ECC report merged the flags of the
lane's four arc RAMs and the reciprocal RAM in one cycle (151.7 MHz with the stub). The lane's flags
are now registered before the priority merge, which adds two cycles to the report but none to the
result.

| Change | Unit | Before (MHz) | After (MHz) |
|---|---|---|---|
| DSP output register | track_fit | 143.3 | 148.4 (decode bound) |
| four-key minimum | candidate_select | 150.4 | 159.6 |
| mask decoded a stage earlier | candidate_select | 157.8 | 175.4 |
| finalist points picked early | candidate_select | 152.5 | 180.7 |
| window registered with its negation | crossbar | 158.6 | 185.9 (faster decode) |
| two-step shift | track_fit (faster decode) | 165.0 | 162.2 (decode bound) |
| ECC pick tree in phi prediction | datapath (stub) | 157.9 | 163.5 |
| window bounds as difference signs | datapath (stub) | 163.5 | 172.2 |
| ECC flags registered first | track_fit (stub) | 151.7 | 179.6 |

## Whole datapath

With the decode stub, the whole datapath first reached 157.9 MHz. Its worst path was the phi
prediction's ECC report, a chain of eight priority picks in one cycle:

```
Source u_phi_predict.uncorrectable_4_TRELLIS_FF_Q_6.Q
Sink   u_phi_predict.ecc_TRELLIS_FF_Q_3.DI
```

The picks are now a tree, pairs and halves in one cycle and the last pick in the next. The next run
reached 163.5 MHz, limited by a crossbar window compare that yosys had built as a LUT tree. The two
bounds are now tested as the signs of two differences, which map onto carry chains, and the whole
datapath with the stub reaches 172.2 MHz.

## ECC decode in the shared RAM

In `phi_predict`, `track_fit` and the first crossbar run, the critical path is the same one, from
the registered EBR word through the syndrome and the flag logic to `read_uncorrectable`:

```
Source g_arc[14].u_table.core_word_registered_TRELLIS_FF_Q_6.Q
Sink   g_arc[14].u_table.read_uncorrectable_TRELLIS_FF_Q.LSR
```

The syndrome and the flags take six to seven LUT levels in one cycle, and yosys builds part of the
flag logic into the flip-flop's reset input. The crossbar's final run passed at 175.5 MHz with the
same module, so the margin on this path depends on placement. We timed `track_fit` with three
private variants of the module in `build/dp/`, none of which is committed. In every run below the
critical path stayed inside the RAM's decode:

| Decode in `ecc_table_ram` | track_fit (MHz) |
|---|---|
| committed | 148.4 |
| flags from compares on the syndrome | 140.2 |
| flags from a 64-entry constant indexed by the syndrome | 162.2 |
| syndrome registered, a fourth read cycle (latency differs, timing only) | 158.8 |

None closes the fit at 167 MHz with `-nowidelut`. The fix went into the shared RAM module itself
(see Table RAM decode below).

## Not checked

Only the default seed was run, on every unit. The stub figures time our logic against a RAM that
does no decode, so they say nothing about the RAM itself, and the stub is not committed. The whole
datapath was not timed with any of the faster decode variants.

## Table RAM decode

The units above stop in `rtl/common/ecc_table_ram.sv`. Alone, in a wrapper with registered
address and outputs (`flow/ooc.sh`, 167 MHz, seed 1), the RAM gave 153.9 MHz: six LUT levels
from the fabric copy of the EBR word through the syndrome into the uncorrectable flag. Moving the
syndrome before that register put it behind the EBR's own clock-to-out (4.26 ns without the
output register) and gave 151.8 MHz. The version kept splits each syndrome bit into three XORs of
at most four word bits right behind the EBR, registers them beside the data, and joins them in
the correcting stage. The read still takes three cycles.

| Version | Fmax alone |
|---|---|
| decode after a fabric copy of the word | 153.9 MHz |
| full syndrome behind the EBR output | 151.8 MHz |
| partial syndromes behind the EBR output | 176.1 MHz |

A Verilator check of all 512 words (one in three with a single error, one in three with a double
error, one all ones) against the package's `secded_decode` gave 512 checks and 0 errors.

The two units that had stopped in the RAM were timed again with it (`make -C tb/unit/datapath
ooc-track_fit ooc-phi_predict`, seed 1). The whole datapath was not run again.

| Unit | Before | After |
|---|---|---|
| phi_predict | 146.4 MHz | 173.6 MHz |
| track_fit | 149.0 MHz | 171.4 MHz |

```
Info: Max frequency for clock 'core_clk': 171.38 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 173.64 MHz (PASS at 167.00 MHz)
```

## Raw table word

In the full image (nextpnr-ecp5 0.11.1, static placer, router1, seed 3) `core_clk` reached
104.9 MHz against 125 MHz. The worst path left an arc table's EBR without its output register and
crossed 56 columns to the LUT in front of a `partial` flip-flop beside the fit logic:

```
clk-to-q  4.26  4.26 Source u_datapath.u_track_fit.g_arc[14].u_table.memory.0.0.DOB3
routing   4.97  9.23 Net u_datapath.u_track_fit.g_arc[14].u_table.core_word[3] (42,46) -> (98,45)
```

The datapath has 60 EBRs and the image uses 75 % of the device's EBRs, so the placer cannot keep
every table next to its readers. The EBR word now goes into 18 flip-flops (`raw_word`) with no
logic in front, which the placer can put beside the EBR, and the next stage computes the syndrome,
the correction and both flags from that copy. The read still takes three cycles. The DP16KD output
register was not an option without instantiating the primitive, because Yosys leaves `REGMODE`
at `NOREG` when it maps inferred memories. The flags now come from a 64-entry constant of the
single-error syndromes, since `$countones` was mapped onto a carry chain.

Registered this way, the decode is a whole cycle of up to five LUT levels. Flattened into a unit,
abc9 stretched it to the depth of the unit's longest cone (eight LUT levels in `g_recip[0]` of
`track_fit`), and the unit lost speed. The module is now marked `keep_hierarchy`, so the decode
is mapped on its own. `make ooc-*` read the sources without `--keep-hierarchy` and ignored that
attribute, so it now passes the option as `flow/synth.tcl` does.

All figures below come from `flow/ooc.sh` (167 MHz, seed 1). The wrapper is the one from the
section above.

| Unit | Before | Raw word, flattened | Raw word, own module |
|---|---|---|---|
| RAM alone in the wrapper | 177.7 MHz | 195.7 MHz | 195.7 MHz |
| track_fit | 173.1 MHz | 166.2 MHz | 192.4 MHz |
| phi_predict | 174.6 MHz | | 189.4 MHz |
| crossbar | 177.6 MHz | | 195.1 MHz |
| datapath (all units) | 146.1 MHz | 133.1 MHz | 128.3 MHz |

Keeping only the syndrome with `(* keep *)` in the flattened unit gave 164.8 MHz for `track_fit`.
The RAM alone is now limited by the EBR's own clock to output into `raw_word`
(4.26 ns and 0.85 ns of routing). In `phi_predict` the worst path is the decode, five LUT levels
from `raw_word` into `read_uncorrectable`:

```
Source g_ram[6].u_table.raw_word_TRELLIS_FF_Q_5.Q
Sink   g_ram[6].u_table.read_uncorrectable_TRELLIS_FF_Q.DI
1.29 ns logic, 3.98 ns routing
```

No run of the whole datapath stopped in a table RAM, before or after. Its worst path is candidate
selection's last stage or an unplaced route from a unit's output register into a MULT18X18D of
the next unit, and it moves with the seed:

| Datapath seed | Before | After |
|---|---|---|
| 1 | 146.1 MHz, `lower_6` to `chosen` | 128.3 MHz, `chosen` to a fit multiplier |
| 2 | 138.8 MHz, `lower_6` to `chosen` | 156.7 MHz, `lower_6` to `chosen` |
| 3 | 127.8 MHz, crossbar `candidate` to a `candidate_z` multiplier | 137.5 MHz, `lower_6` to `chosen` |

The decode was checked in Verilator against the package's `secded_decode` on all 262,144 words,
written through the ctrl port and read on the core port (0 errors). A planted fault in the flags
gave 4,096 errors in the same bench, which is not kept. The full image was not placed and routed
again, so the 104.9 MHz has no after figure yet.

## Area rework

The whole image did not fit the device, so the datapath was cut without changing its latency
(36 cycles) or a result bit. Candidate selection builds eight X and eight Y contrasts and picks the
best of four groups with one compare a term, then the lowest of four. The crossbar's window test
is one carry chain and the nearest segment comes from a merge tree that carries each segment's
offset, instead of 28 all-pairs compares. Segment phi rounds with a 16-bit increment. Each new
module was compared with the old one cycle by cycle on biased random inputs (3,000,000 cycles for
candidate selection, 899,982 for two crossbar units, no difference), with throwaway benches that
are not kept.

| Synthesized alone | LUT4 | CCU2C | LUT4 equivalent | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|
| datapath before | 10,732 | 4,258 | 19,248 | 12,485 | 60 | 95 |
| datapath after | 9,744 | 2,367 | 14,478 | 11,397 | 60 | 95 |

The units of the reworked datapath, each synthesized alone with `flow/synth.tcl` on commit
f7b0bcd, where a CCU2C counts as two LUT4 and the datapath row includes the frame record, the
lane queue and the collection:

| Unit | LUT4 | CCU2C | LUT4 equivalent | FF |
|---|---|---|---|---|
| segment_phi | 1,024 | 256 | 1,536 | 609 |
| phi_predict | 2,209 | 84 | 2,377 | 1,642 |
| crossbar (each) | 747 | 262 | 1,271 | 836 |
| candidate_z | 160 | 0 | 160 | 192 |
| candidate_select | 815 | 584 | 1,983 | 2,111 |
| track_fit | 2,095 | 309 | 2,713 | 2,563 |
| datapath | 9,744 | 2,367 | 14,478 | 11,397 |

| Unit (`flow/ooc.sh`, seed 1) | Fmax |
|---|---|
| candidate_select | 204.8 MHz |
| crossbar | 177.6 MHz |
| segment_phi | 190.5 MHz |
| datapath (all units) | 146.1 MHz, fails 167 MHz |

The whole datapath's worst path is candidate selection's last stage, from `lower_6` through the
winner and the index select to `chosen`, four LUT levels. It was never timed whole after the RAM
fix, so there is no before figure for it.

## Two tables per EBR

Every table EBR was half empty or less, a 1024 x 18 DP16KD holding 512 or 256 words. Tables that
are never read at the same edge now share one EBR, each in its own half (doc/specification.rst,
Shared EBRs): the phi, arc and reciprocal tables of lanes 2p and 2p + 1, and the two window copies
of a superlayer. The datapath now has 30 `ecc_table_ram` instances in place of 60, so 30 SECDED
decoders and their registers are gone.

Both runs are `flow/ooc.sh datapath` on the same file list (the datapath units, `datapath.sv`,
`ecc_table_ram` and `dsp_multiply` with the two packages), seed 1, 167 MHz. The before run is on
commit 3d42f90.

| Datapath synthesized alone | LUT4 | CCU2C | FF | DP16KD | MULT18X18D | TRELLIS_COMB | Fmax, seed 1 |
|---|---|---|---|---|---|---|---|
| before | 9,558 | 2,247 | 11,101 | 60 | 95 | 15,162 | 128.3 MHz |
| after | 7,533 | 2,247 | 10,141 | 30 | 95 | 13,137 | 140.9 MHz |

An `ecc_table_ram` was 53 LUT4 (one of them 54) and 32 flip-flops and is 52 LUT4 in the
two-table form, so the RAM modules account for 1,621 of the 2,025 LUT4 saved. The other 404 are
outside them, where the lane selects behind the RAMs now choose between two EBRs instead of four.
Neither worst path is in a table RAM:

```
before  Source u_candidate_select.chosen_TRELLIS_FF_Q_19.Q
        Sink   u_track_fit.g_point_product[0].u_multiply.u_multiply.B15
        3.03 ns logic, 4.76 ns routing
after   Source u_candidate_z.g_superlayer[2].g_rank[0].u_multiply.u_multiply.P27
        Sink   u_candidate_z.point_TRELLIS_FF_Q_159.LSR
        1.40 ns logic, 5.69 ns routing
```

The gain in Fmax at seed 1 is therefore placement and not a shorter path. Seeds 2 and 3 were
placed on the same two netlists (nextpnr-ecp5 as in `flow/ooc.sh`, one thread), and the before
figures repeat the after column of the seed table above:

| Datapath seed | Before | After |
|---|---|---|
| 1 | 128.3 MHz, `chosen` to a fit multiplier | 140.9 MHz, a `candidate_z` product to `point` |
| 2 | 156.7 MHz, `lower_6` to `chosen` | 162.0 MHz, `index_6` to `chosen` |
| 3 | 137.5 MHz, `lower_6` to `chosen` | 132.9 MHz, a `segment_phi` product to `phi` |

No run stops in a table RAM, and the datapath still fails 167 MHz alone.

`make synth` of the whole image gives 126 DP16KD, 47,571 LUT4, 4,596 CCU2C and 53,741 flip-flops,
against 156 DP16KD in every earlier synthesis (runs/full-size.md). The image was not placed and
routed after the change.
