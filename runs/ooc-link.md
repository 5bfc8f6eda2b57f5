# Out-of-context timing of the link blocks

Each block was synthesized alone and placed and routed out of context at 167 MHz with the team flow,
`flow/synth.tcl` (read_slang with `--keep-hierarchy`, `synth_ecp5 -nowidelut`) and `flow/ooc.sh`
(`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 167 --placer static
--seed 1`). The file lists are the package, the shared modules the block uses and the block itself,
in dependency order:

    make -f flow/flow.mk ooc UNIT=link_receiver UNIT_FILES=build/link2/receiver.f BUILD_CLK=build/link2

and the same for `link_deskew`, `link_tx_builder` and `link_ecc_merge`. The latency rework runs
used file lists in `build/lat` with `BUILD_CLK=build/lat`. The receiver and the deskew block have
3 pairs (the default). The I/O primitives (DELAYF, IDDRX2F, ODDRX2F) are outside these blocks,
because an I/O cell cannot be placed without its pad. `link_tx` contains ODDRX2F, so it was run
from a copy in which the four output cells are replaced by a fabric register of the same ports.
nextpnr exits with an error when a clock misses its target, so every run marked failed below is a
failure, not a warning. The earlier runs used the same nextpnr options with a flattening read, and their figures are copied from the
previous version of this record.

## Results

The deskew, builder and merge rows were run again after the latency rework below, and `link_tx`
was timed whole for the first time. "Before" is the figure of the previous version of the block.

| Block | Clock | Before | After | Target | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| link_receiver, 3 pairs | clk | 100.5 MHz | 168.3 MHz | 167 MHz, met | 3060 | 1995 | 0 | 0 (3 before) |
| link_deskew, 3 pairs | write_clk | 199.8 MHz | 245.7 MHz | 167 MHz, met | 640 (416) | 667 (466) | 2 (1) | 0 |
| link_deskew, 3 pairs | read_clk | 190.3 MHz | 193.2 MHz | 167 MHz, met | | | | |
| link_tx_builder | clk | 173.3 MHz | 201.7 MHz | 167 MHz, met | 792 (1001) | 402 (457) | 0 | 0 |
| link_ecc_merge | clk | 182.8 MHz | 193.2 MHz | 167 MHz, met | 550 (942) | 365 (534) | 0 | 0 |
| link_tx, output stand-in | core_clk | | 192.1 MHz | 167 MHz, met | 1678 | 1366 | 0 | 0 |
| link_tx, output stand-in | sclk_tx | | 190.4 MHz | 167 MHz, met | | | | |

The deskew was cut later for area: rows are held plain and encoded one a cycle on their way to
the RAM, and the correction uses the weight-three shape of the SECDED columns. `link_deskew`, 3
pairs, then gave 264.1 MHz on `write_clk` and 195.7 MHz on `read_clk` with 381 LUT4 and 652 FF
(from 640 and 667), and `link_rx_all` synthesized alone went from 22,892 to 19,953 LUT4
equivalents. `link_ecc_merge` was not changed.

## Latency rework

The first top-level simulation sent `reference_lost` in every decision block with the reference
present. No decision reached its launch: `aligned.valid` came at cycle 56 after phase 0 of the
frame, the decision at about 97, and the launch wrote the ring at cycle 79 (lead 18: 78 was the
last cycle for the decision). We took 23 cycles out of the link side:

| Step | Before | After |
|---|---|---|
| alignment point (reset value) | 44 | 30 |
| alignment point to `aligned.valid` | 12 | 8 |
| `aligned.valid` after phase 0 | 56 | 38 |
| `TX_TARGET_BITS` (launch to pin, bits of fixed chain) | 335 | 355 |
| launch cycle after phase 0, lead 16 to 18 | 79 | 84 |
| decision at `aligned.valid` + 41, cycles to spare | -19 | 4 |

The deskew writer now moves the slot count on the strobe edge and writes the rows after it, frame
word last, and the reader follows in the same order, which took 6 cycles out of the alignment
point's derivation. The other 8 were margin. A stereo slot sits in two EBRs with four words a row,
so its read takes three rows instead of five, and the last row goes straight into the output
registers. On the transmit side the link word (CRC, scrambling, layout) is built on `core_clk` when
the decision arrives, the ring takes the entry in the launch cycle, and the builder sends the first
word straight from the ring output, which took the chain from about 11 cycles to 6.

The builder failed once on the way. Building the no-trigger word every cycle from `frame + 1`
put a carry chain in front of the XOR trees:

    ERROR: Max frequency for clock 'clk': 166.69 MHz (FAIL at 167.00 MHz)

It is now built at phase 9 from a registered `frame + 1`. Inside `link_tx` the builder then failed
again on its count's load, where the compare of the arriving frame number fed the load value
multiplexers of all three copies:

    ERROR: Max frequency for clock  'sclk_tx': 163.08 MHz (FAIL at 167.00 MHz)

The compare is now registered (`moving`) and the count moves a cycle after an arrival at the wrong
phase, which the block itself does not wait for. After that:

    Info: Max frequency for clock  'sclk_tx': 190.44 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'core_clk': 192.05 MHz (PASS at 167.00 MHz)

The deskew read side is limited by the EBR's own output delay into the fabric output register
(4.26 ns clock to output, 5.18 ns in all), not by the decode.

## Receiver

The receiver ended at 100.5 MHz in the sweep bookkeeping, where the compare of `run_length` with
`best_length` fed the enables of `best_start`, `best_length` and `best_mask` in the same cycle. We
split it over two states. `SWEEP_EVALUATE` registers per pair whether the point extends the run,
starts a new one and is longer than the best, and `SWEEP_UPDATE` books it. The survivor masks are
no longer cleared outside `SWEEP_MEASURE`, so they hold over both cycles. The three MULT18X18D of
`(best_length - 1) * tap_step` are gone without a shift-and-add or a power-of-two step. The sweep
now keeps the last tap of the widest run, `best_end`, and the middle is `(best_start + best_end) / 2`,
which is the same tap for every step.

That gave 109.9 MHz, and each run after it showed the next path. The fixes, in order:

| Run | Fmax | Limiting path | Fix |
|---|---|---|---|
| 1 | 109.9 MHz | `ahead` compares into `last_pair`, `strobe_phase` | register the compares, then pick the last pair |
| 2 | 118.7 MHz | `$countones(trial) <= 1` into `single` | `(trial & (trial - 1)) == 0` |
| 3 | 132.3 MHz | voted state decode into the booking enables | `update_strobe` from `state_next`, registered sequence conditions |
| 4 | 129.3 MHz | `lowest(trial)` priority into `trial_offset` | register the lowest one-hot bit, then encode it |
| 5 | 134.9 MHz | `trial - 1` carry chain and reduce into `single` | register `trial_rest = trial & (trial - 1)` |
| 6 | 128.7 MHz | voted state into `advance` and the 120 trial enables | single decoded state flags loaded from `state_next` |
| 7 | 144.2 MHz | next-state logic into the state copies' enable | write the state every cycle, register the compares it uses |
| 8 | 145.4 MHz | voted taps, compare with `target` into the tap copies | register the compare, no move in the first settle cycle |
| 9 | 149.5 MHz | encoded next state into the state flags | one-hot triplicated state |
| 10 | 147.4 MHz | CRC over the descrambled word, XOR on XOR | masks over the scrambled word (`scrambled_crc_masks`) |
| 11 | 156.2 MHz | voted history, 15-bit population count into `loss_if_bad` | count the two halves a cycle ahead |
| 12 | 162.6 MHz | `skip` and `frame_strobe` into `advance` and the trial enables | register `advance` |
| 13 | 168.3 MHz | `update_strobe` into the `best_start` enables, 4.65 ns of routing | met |

Two changes went in with run 2 without being limiting at the time. The CRC is formed from the
descrambled word in the descramble cycle, so the check cycle holds only a 16-bit compare, and the
loss count over the history is taken a cycle ahead of the frame strobe for a good and for a bad
frame. The receive latency did not change, so `MARKER_TO_FRAME` and `TX_TARGET_BITS` stand, which
the transmit testbench confirms at 800 ns.

The flags and the decoded copies are single registers next to the triplicated state. The taps,
offsets and history keep their enables from the voted state, except that a tap increment now also
waits for the registered compare, which like `move_slot` and `target` was never triplicated.

    Info: Max frequency for clock 'clk': 168.32 MHz (PASS at 167.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source update_strobe_TRELLIS_FF_Q.Q
    Info:      setup  0.00  5.94 Source best_start[2]_TRELLIS_FF_Q_6.CE
    Info: 1.29 ns logic, 4.65 ns routing

The scrambled CRC masks are computed by a constant function in `link_pkg`. Verilator first gave
wrong masks, so that no link locked in simulation, because the function assigned to its own
argument in constant evaluation. It now builds the result in a copy, and a check of the masks against
the descrambled serial CRC on 200 random words agreed in Verilator at run time and at elaboration.

## Deskew

Before the change the write side ended at 152.6 MHz in the row counter feeding the write data
multiplexer and the SECDED encoder, and the read side at 150.7 MHz in the decode of the frame word
into `stored_ok`. The write port (enable, address, encoded data) is now registered, and the slot
count moves on the same edge as the write of row 0, one `sclk` cycle later than before. A register
after the decode alone reached 167.3 MHz on the read side, with the syndrome and the correction still
in one cycle:

    Info: Max frequency for clock  'read_clk': 167.31 MHz (PASS at 167.00 MHz)

which is no margin, so the syndromes are registered as well and the correction takes the next
cycle. To keep the read no longer than a frame, `read_done`, `read_body` and `read_usable` are now
taken straight from the collect stage instead of through one more register. `aligned.valid` is high
`alignment_point + 12` cycles after phase 0 of the frame (56 at the reset value), one cycle later
than before, which `link_rx_tb` checks.

    Info: Max frequency for clock 'write_clk': 199.84 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock  'read_clk': 190.29 MHz (PASS at 167.00 MHz)

## Transmit builder and ECC merge

The builder gained the readout queue and a frame count of its own for the readout link, and went
from 244.0 MHz to 173.3 MHz. The first version of the ECC merge picked the output entry with a
priority loop over 65 entries and reached 68.6 MHz. Since the choice is one-hot, the output is now an
OR over the entries, which gave 182.8 MHz.

## Core frame counter

In run 8b of `runs/full-size.md` the worst `core_clk` path left one copy of
the core frame counter and came back into the same copy through the vote,
the test for phase 9 and the 20-bit increment, and synthesis had shared
part of that logic with the readout sender's phase compare. Each copy of
`link_frame_counter` now takes the wrap test and the increment from its own
register, so only the vote and the load multiplexer lie between the copies.
In fault-free operation every copy equals the vote, so the count is the
same. An upset copy wraps on its own state at most twice before it reads
the vote again, within three cycles. The readout sender now registers the
frame phase before its decode, so no logic can be shared with it.

The counter alone (`flow/ooc.sh link_frame_counter`, static placer, seed 1,
167 MHz):

| Version | Fmax | COMB | FF | Worst path |
|---|---|---|---|---|
| 83b7402 | 216.2 MHz | 377 | 72 | copy to copy: vote, phase test, carry chain, load multiplexer (1.74 ns logic) |
| 98ecee0 | 256.4 MHz | 356 | 72 | copy to copy (1.44 ns logic) |

The link unit testbenches pass on 98ecee0 (9 runs), as does the top-level
testbench with its latency scenarios (see `runs/ooc-readout.md`). Both
transmit builders use the same module with 8-bit frames.

## Readout queue enable

On netlist 13 the worst `sclk_tx` path of all three seeds (112.4, 131.2 and 122.2 MHz) ran from a
copy of the builder's readout count through the vote, the phase 8 test, the pointer compare and the
full test into the clock enable of the readout queue words. The write decision fans out to four
word enables of 52 flip-flops each, and the last hops were 1.3 to 1.7 ns:

    Info: 1.84 ns logic, 7.06 ns routing      (seed 1, sink queue_TRELLIS_FF_Q_147.CE)

The builder now decides a cycle ahead whether the queue can take a body. `queue_ready` is formed
from the next pointers, the next settle count and a phase 7 test (the readout count never loads,
so phase 7 is always followed by phase 8), and `queue_slot` holds the write slot one-hot. A word's
enable is then the toggle compare AND `queue_ready` AND its slot bit. The decision of each cycle is
the same as before, so every body is written in the same cycle and leaves in the same frame. A
side-by-side simulation of the old and the new builder (random entries, readout toggles at 2 to 40
cycles apart, random one-cycle resets, 2,000,000 cycles on each of four seeds) gave identical
`decision_word` and `readout_word` in every cycle. Three planted edits of the new ready term
(phase 6 for 7, settle 3 for 4, full at 3) gave 196,665, 724 and 371,463 mismatching cycles in the
same bench.

In the synthesized builder the deepest queue enable went from 5 LUT levels to 2. The out-of-context
runs below use `make -f flow/flow.mk ooc` at 167 MHz with seed 1. For `link_tx` the four ODDRX2F
were replaced by a fabric register of the same ports in a copy that differs from
`rtl/link/link_tx.sv` only in that module name.

| Block | Clock | Before | After | Worst path after |
|---|---|---|---|---|
| link_tx_builder | clk | 192.9 MHz | 192.6 MHz | `settle` through `arrival` and the bit shift into `decision_word` |
| link_tx, output stand-in | sclk_tx | 168.2 MHz | 171.6 MHz | decision count through `start` into the stand-in of ODDRX2F |
| link_tx, output stand-in | core_clk | 201.9 MHz | 196.0 MHz | `frame_phase` to `hit` (unchanged logic) |

Before the change both runs had the queue enable as their worst path (5.19 ns in the builder,
5.95 ns in `link_tx` with 1.48 ns logic). After it, neither run reports it, and the builder's
limit is now the decision path at the same 5.19 ns, which is why its figure barely moves. The
`core_clk` logic was not changed, and its 0.15 ns is placement noise. The builder grew by five
flip-flops (613 to 618) and used 1019 LUT4 instead of 1023.

Seed 1 leaves `link_tx` only 0.16 ns, so the same two `link_tx` netlists were placed again with
seeds 2 and 3 (`nextpnr-ecp5` with the options of `flow/ooc.sh` and `--timing-allow-fail`):

| Seed | sclk_tx before | sclk_tx after | Worst sclk_tx path after |
|---|---|---|---|
| 2 | 162.1 MHz, queue enable | 177.6 MHz | `settle` into the stand-in of ODDRX2F |
| 3 | 165.7 MHz, queue enable | 175.7 MHz | readout count into `readout_raw` (phase select of the readout block) |

The full image was not placed and routed again with this change, so the gain on the netlist 13
seeds is not known. Each word enable still has 52 loads, as before.

## Launch from frame timing and a whole launch offset

`link_tx` now gains frame timing at the first load of the count, drops decisions of frames read
before it, and launches from a copy of the launch offset taken whole. It was timed alone as
above (`flow/ooc.sh`, 167 MHz, seed 1, ODDRX2F replaced by a fabric register in a copy that
differs from `rtl/link/link_tx.sv` only there), against the same copy of 695df9a.

| Version | core_clk | sclk_tx | Worst core_clk path |
|---|---|---|---|
| 695df9a | 191.1 MHz | 162.6 MHz | |
| stale decisions dropped by an 8-bit distance (not committed alone) | 114.3 MHz | 161.7 MHz | frame-timing vote, stale frame mux, subtract and compare into the LSR of the buffer's valid bits, 8.75 ns |
| dropped by 8-bit groups of eight (b57655c) | 131.7 MHz | 154.2 MHz | the group compare, mapped as a chain of five LUTs, into 616 write enables, 7.59 ns |
| compare ends at registers, gaining registered (286932d) | 193.1 MHz | 156.2 MHz | |

The first two forms put the stale compare in front of the buffer's write enables. In the last one
a stale word is written like any other and its valid bit cleared on the next edge, while a
registered flag cancels a hit on it, so the compare only reaches registers. The `sclk_tx` logic
(`link_tx_builder`) did not change, and its 162.6 to 154.2 MHz spread is that of the placement.
Only seed 1 was run.

## Not done or not checked

- The deskew was timed with 3 pairs only (two EBRs). The axial and timing versions keep one EBR
  and are narrower, and they were not run alone.
- The `link_tx` run replaces ODDRX2F by a fabric register, so the path from the word register to
  the I/O cell is not in it.
- `link_receiver` is no longer used by `link_rx_all`. The compact receiver has its own record.

- `link_rx_all` and `link_tx` were not placed and routed as a whole, and no run included the I/O
  primitives. The figures above are for the blocks alone.
- Every figure in the table is from seed 1. The receiver's margin is 0.05 ns there. Placing the
  same netlist with `--seed 2` gave 175.4 MHz, and no other seed was tried, so the full device can
  still fall below 167 MHz on this block or on the builder (0.22 ns).
- The receive and deskew timing at the full device depends on the placement of 13 receivers next
  to their banks, which these runs do not show.
