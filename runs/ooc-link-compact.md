# Out-of-context runs of the compact link receiver

Both receivers were synthesized alone and placed and routed out of context at 167 MHz with the
team flow, `flow/ooc.sh` (`flow/synth.tcl`, then `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --freq 167 --placer static --seed 1`). The pair count was set with a `-G PAIRS=n`
line at the top of each file list, which `read_slang` takes like a command option:

    bash flow/ooc.sh link_receiver build/rxc/before_p3.f build/rxc/ooc_before_p3
    bash flow/ooc.sh link_receiver_compact build/rxf/after_p3.f build/rxf/ooc_after_p3

where `after_p3.f` holds, one a line, `-G PAIRS=3`, `rtl/pkg/ztrig_pkg.sv`, `rtl/link/link_pkg.sv`
and the four `rtl/link` files of the compact receiver (copy, tmr, pair, receiver). The lists for
`link_receiver` hold `rtl/common/tmr_register.sv`, `link_rx_pair.sv` and `link_receiver.sv` instead.

The "before" runs used a copy of `link_receiver.sv` and `link_rx_pair.sv` as they were on disk when
this work started (md5 `6f44c4c1` and `3e5586ec`), which was still the version on disk at the end.
LUT4 and CCU2C are from the yosys `stat` of the whole hierarchy. A CCU2C holds two LUT4, so the
LUT4 equivalent is LUT4 + 2 x CCU2C.

## Results

| Pairs | Receiver | LUT4 | CCU2C | LUT4 equivalent | FF | Fmax | Target LUTs |
|---|---|---|---|---|---|---|---|
| 1 | link_receiver | 1,060 | 63 | 1,186 | 793 | 182.4 MHz | |
| 1 | link_receiver_compact | 422 | 33 | 488 | 551 | 184.5 MHz | 250, not met |
| 2 | link_receiver | 1,882 | 111 | 2,104 | 1,397 | 164.3 MHz, failed | |
| 2 | link_receiver_compact | 746 | 58 | 862 | 1,007 | 187.4 MHz | 420, not met |
| 3 | link_receiver | 2,606 | 162 | 2,930 | 1,995 | 168.3 MHz | |
| 3 | link_receiver_compact | 1,074 | 74 | 1,222 | 1,431 | 177.7 MHz | 600, not met |

The compact rows are for the receiver with the centring fix below. Every compact run meets
167 MHz. The area is 41 to 42 % of `link_receiver` in LUT4 equivalents, but 1.7 to 1.8 times the
LUT target in LUT4 for every pair count. For the thirteen receivers of `link_rx_all` that is about
12,000 LUT4 against 29,000 with `link_receiver` (8 x 1,074 + 4 x 746 + 422).

    Info: Max frequency for clock 'clk': 177.68 MHz (PASS at 167.00 MHz)
    Info:           TRELLIS_FF:    1431/  83640     1%
    Info:         TRELLIS_COMB:    1304/  83640     1%
    check_tmr: 7 triplicated registers, 41 bits, 123 flip-flops
    check_tmr: PASS

## Training on empty frames and area

On empty frames with a zero body the true header heads a row of offsets that survive every
frame, and the old vote let a tie carry a run past the eye edge and drop the true offset. Now
only the lowest offset of each row of adjacent run offsets votes. The vote is stored two a nibble
with a 6-bit balance, the CRC register restarts on `block_end`, and pair 0's tap stands for all
taps during the sweep. Same flow and file lists as above, one seed:

| Pairs | LUT4 equivalent before | after | FF before | after | Fmax after |
|---|---|---|---|---|---|
| 3 | 1,222 | 1,123 | 1,431 | 1,416 | 184.7 MHz |
| 2 | 862 | 814 | 1,007 | 997 | 188.5 MHz |
| 1 | 488 | 459 | 551 | 546 | not run |

Over the thirteen receivers that is 13,622 to 12,699 LUT4 equivalents.

## Centring on idle frames

With the compact receiver in `link_rx_all`, `make -C tb/unit/link test` gave 148 passed and 2
failed. Seeds 1 and 2 failed the check that every pair samples at least 350 ps from a transition,
and seed 9 also failed the check that the arrival phases match after the left reset.

    pair 11 tap 7 offset 33 margin 261
    smallest sampling margin 261 ps
    FAIL 29000000: every pair samples at least 350 ps from a transition

The cause was the run rule. Both receivers ended a run as soon as an offset one above a run
offset appeared. On idle frames a pair keeps three to six false headers that depend on the upper
frame number bits, and each sweep point sees other frames, so false headers appear and vanish from
tap to tap. Printing the masks of pair 11 showed its eye (taps 30 to 90 at a step of 15) cut into
runs of one and two points, so the pair settled on tap 7, the middle of taps 0 and 15, about ten
taps from the edge. `link_receiver` has the same weakness and only passed by margin (386, 421 and
392 ps on seeds 1, 2 and 9). The tap-to-time relation, the wrap at offset 39 and the number of
frames judged were read through in the code and found correct.

The run now ends on a vote. Offsets of the run that no longer survive while the offset above them
does count as moved, and offsets that still survive without a moved offset below them count as
held. The run ends when more moved than held. At a real edge the true header and the static false
headers all move, while a false header that comes and goes moves alone and is outvoted by the
true header, which is held. The shared training engine keeps this rule (`doc/specification.rst`, Training a pair). Two simpler
rules were tried first on seeds 1 to 9:

| Run rule | Smallest margin, seeds 1 to 9 | Lock on idle frames |
|---|---|---|
| shift rule, as before | 242 ps (seed 3), 5 of 5 seeds run below 350 ps | 21 to 29 us |
| any moved offset ends the run | 242 ps, 5 of 6 seeds run below 350 ps | not noted |
| a moved offset ends the run unless one is held | 576 ps | 19 to 129 us |
| more moved than held ends the run | 702 ps (seed 3) | 19 to 22 us |

The second rule fails in the same way as the first. The third rule lets runs pass real edges when
a false header is held across them, so five of nine seeds locked only after one or two sweeps had
failed their lock checks, and seed 1 settled 576 ps from an edge after a run that spanned one.

| Seed | link_receiver | compact before | compact after |
|---|---|---|---|
| 1 | 386 ps | 261 ps, failed | 767 ps |
| 2 | 421 ps | 343 ps, failed | 762 ps |
| 9 | 392 ps | 271 ps and arrival phases, failed | 797 ps |
| 3 to 8 | not run | 242 and 321 ps on seeds 3 and 4, failed | 702 to 798 ps |

At a step of 15 taps the middle of a run can be up to 7 taps (187 ps) from the middle of the eye,
so no rule can promise more than about 813 ps here.

The seed 9 failure had the same cause. On its first training link 1 settled with pair 2 at tap 7,
in the eye below the one it chose after the left reset (tap 60). The pair's offset therefore moved
by one bit against pair 0, the last pair changed from pair 0 to pair 2, and the reported end
position lost the one-bit correction of pair 0 at tap 82. The arrival phase moved from 8 to 10,
which is more than the one bit that `link_rx_all` allows:

    link 1 arrival 10 stored 8
    FAIL 93284600: arrival phases match the stored ones after the left reset

With centred taps every retrain picks the same eye, and seed 9 now prints `31 passed, 0 failed`.

The vote costs a 7-bit balance counter and 8 flip-flops of nibble terms per pair, about 36 LUT4
equivalents a pair (1,115 to 1,222 at three pairs). The nibble terms are registered a cycle ahead
of the balance adder, because the adder behind them limited two pairs to 167.5 MHz.

## Where the area went

In `link_receiver` the area was in the parallel sweep and trial logic. Every pair had 40-bit run,
best, candidate and trial masks with full-width AND, compare, lowest-bit and carry-chain logic
evaluated every cycle. The 114-bit descrambler and CRC network, and two LUT4 per bit and copy in 65
triplicated bits, made up most of the rest. The compact receiver keeps the masks as rings that
turn one nibble a cycle, forms the CRC per pair while the words arrive, descrambles with nibble
parity tables, and triplicates only the mode, taps and offsets, with copies that take one LUT4 a
bit. The shared training engines have since replaced this receiver (`doc/specification.rst`,
Shared link training).

Grouping the LUT4 of the three-pair netlist before the centring fix by signal name gives the
largest remaining items:

| Item | LUT4 |
|---|---|
| triplicated copies (41 bits), voters and toggles | about 210 |
| body descrambling | 94 |
| sweep bookkeeping, per pair | about 45 |
| CRC register, per pair | about 22 |
| last-pair round and status multiplexers | about 57 |
| loss count over the history | 33 |
| CRC compare | 33 |
| tap moves (target choice and compare) | 27 |
| frames-per-tap count | 27 |

The triplication and the descrambler alone are about 300 LUT4 at three pairs, half the target.
Reaching 600 would also need the sweep run lengths replaced by a deficit counter, the last-pair
status multiplexers folded into the round, and the loss count done serially. That was not tried
in this round.

## Timing fixes

The first compact build met 167 MHz at two and three pairs but reached 157.7 MHz at one pair, on the
path from the voted mode through the settle decode into the tap toggles. The settle flag is now a
register. The first serial last-pair round then limited three pairs to 110.7 MHz, because the
offset multiplexer, the modulo-40 difference and both compares sat in one cycle. It is now a
three-stage pipeline. After the lock-check skip was changed to count frame boundaries, three pairs
fell to 165.1 MHz on the path from the voted mode through the pass decode into the best mask. The
pass decode now uses the training step alone, which returns to LOAD the cycle after the mode leaves
training.

| Run | Pairs 1 | Pairs 2 | Pairs 3 | Limiting path, change after it |
|---|---|---|---|---|
| 1 | 157.7 MHz | 173.3 MHz | 180.6 MHz | mode vote into the tap toggles, registered settle flag |
| 2 | 185.9 MHz | 122.7 MHz | 110.7 MHz | last-pair round in one cycle, pipelined |
| 3 | 184.9 MHz | 168.0 MHz | 180.1 MHz | none, skip counted in frames (logic change) |
| 4 | 177.5 MHz | 184.0 MHz | 165.1 MHz | mode vote into the pass decode, step alone |
| 5 | 181.9 MHz | 183.5 MHz | 180.3 MHz | none, run vote added (logic change) |
| 6 | 173.2 MHz | 167.1 MHz | 163.2 MHz, failed | mode vote into the tap toggles, load through the copies' reset |
| 7 | 185.5 MHz | 167.5 MHz | 173.2 MHz | nibble terms into the balance adder, registered a cycle ahead |
| 8 | 184.5 MHz | 187.4 MHz | 177.7 MHz | |

In run 6 the mode vote reached the tap copies through six LUT levels (the load decode, then the
toggle multiplexer). A load now clears the tap copies through their synchronous reset, so the
toggle carries only the moves.

## Tests

`make -C tb/unit/link_compact test BUILD=$PWD/build/rxf/tb` ran 12 simulations (1, 2 and 3 pairs,
seeds 1 and 2 at 16 frames a tap and a step of 4, seeds 3 and 4 at 12 frames and a step of 15) and
printed `475 passed, 0 failed`. Each lock is now checked for a compact tap at least 24 taps from an
eye edge, and the model's edges are placed every 80 taps from a first edge at tap 0 to 79. The
smallest compact margin in these runs was 29 taps, and `link_receiver` came as close as 13 taps. On
empty frames the two receivers settled on different taps for two and three pairs in most runs, and
sometimes on different offsets, so for those phases the compact receiver was checked against the
sent frames instead of cycle by cycle. After a loss and after a retrain request, on data frames, the
taps and offsets were always the same and every frame and error pulse agreed.

`make -C tb/unit/link_compact broken` builds a copy that leaves lock at 7 bad frames in 16 instead
of 8. The testbench fails it:

    FAIL: seven bad frames: 36 frames compared
    FAIL: seven bad frames: 29 good frames against the sent ones, 0 wrong
    FAIL: no loss of lock over seven bad frames in 16
    38 passed, 3 failed

and `make test` with that binary in place exits with an error.

The margin check was seen to fail on the receiver before the fix. With the pair module of that
version (`git show HEAD:rtl/link/link_rx_compact_pair.sv`, saved as
`build/rxf/old/link_rx_compact_pair.sv`) in place of the new one, the three-pair testbench built
with `-DTB_PAIRS=3` and run with `+seed=4 +frames_per_tap=12 +tap_step=15` gave

    FAIL: compact taps at least 24 taps from an eye edge (15) on empty frames
    30 passed, 1 failed

`make -C tb/unit/link test LINK_BUILD=build/rxf/link` printed `150 passed, 0 failed` (ring, six
transmit seeds, receive seeds 1 and 2). Seeds 3 to 9 of the same `Vlink_rx_tb` were run by hand
(`+seed=n`, since `link.mk` runs seeds 1 and 2 only) and each printed `31 passed, 0 failed`.

## Not done or not checked

- The LUT targets (600, 420 and 250) are not met, see above.
- Every figure is from one placement seed, out of context and without the I/O primitives.
- The vote is a heuristic. A run can still pass a real edge when as many false headers are held
  as offsets move. Its lock check then fails and the sweep starts again, which costs time but no
  margin. This was not seen in the final runs.
- `link_receiver` keeps the shift rule of `doc/specification.rst` (Link receivers and transmitters), which is not part of this work.
  It came within 13 taps of an edge in the compact testbench.
- The end position of a pair is corrected by one bit at 80 taps wherever its eye edge lies, so the
  arrival phase of a link can still move by a bit when a retrain settles a pair in another eye.
- `link_rx_tb` samples ideal edges without noise, so it does not exercise the noisy taps at an
  edge. Only the word-level testbench does.
- The testbench works at word level. The DELAYF model is an assumed eye with two noisy taps at
  each edge, not the primitive model in `sim/primitives`.
- Upsets in the triplicated copies were not injected in simulation, `tools/check_tmr.py` was run
  on the netlist only.
