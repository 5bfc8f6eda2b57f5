# Unit testbench runs

The unit testbenches are described in `doc/testbench.rst`. This record keeps the figures of
particular runs of the link, training, register bus, register file and datapath testbenches and
the checks seen to fail on them. Every figure names its commit.

## Link receivers and transmitters

`link_tx_tb` (seeds 1, 2, 3, 15, 19 and 36): the decision block started within half a bit of
T + 800 ns in every measured frame. In the deadline test every even frame left at 800 ns and
every odd frame left as a no-trigger block, 10 of each in every seed. The readout runs sent 110
to 124 bodies, and every body arrived once and in order. Through each core reset every block
stayed on the frame grid, 15 or 16 no-trigger blocks with every `link_unusable` bit set and none
with `reference_lost` went out, and the next 20 decisions left at 800 ns again. With the entry
toggle reset by `core_rst`, as it was before, the reset with the toggle set put all 15 following
blocks off the grid, which is the check seen to fail.

`link_rx_tb` trains at 12 frames and a step of 15 taps:

| Commit | Seeds | Links locked after | After the `sclk_left` reset | Smallest margin | Result |
|---|---|---|---|---|---|
| c73d667, before the centring | 1, 2 | 344 us on both | | 405 ps, 50 ps | seed 2 fails the 350 ps margin |
| eeef005 | 1, 2 | 695, 683 us | 691, 674 us | 767, 764 ps | pass |
| ad01f43, by hand | 3 to 6 | 664 to 853 us | | 757 to 848 ps | pass |
| 2bc3b1e | 1, 2 | 1,300, 1,162 us | 1,226, 1,161 us | 777, 767 ps | pass |

With the marker ring a cycle shorter than now, links 1 and 6, which end exactly three frames
after the timing link (1 on the left, 6 on the right), were usable down to an alignment point of
28 and late at 27 with the testbench's seeds, which did not hit the worst bit and clock phases.

The unused-row case was seen to fail twice: with the writer's repair removed the second check
fails (4 rows not zero), and with the unused-row events removed the first one fails (no
corrected event). On eeef005, with the zeros that shift in behind the frame word row left out,
the second check fails the same way (seed 1, 4 rows not zero).

## Shared link training

`make -C tb/unit/link_train test`, runs s1 to s4, c5, c6 and f7:

| Commit | Runs | Result |
|---|---|---|
| c73d667 | s1 to s3, f7 | pass, 22 checks each |
| c73d667 | s4, c5, c6 | fail the tap margin only, the last pair of a stereo link 19, 12 and 15 taps from an edge |
| 8a7ec17, single-pass lock check alone | 48 runs, seeds 1 to 24 in the s and c settings | 19 fail the tap margin |
| eeef005, with the centring | the seven listed runs | pass, 22 checks each, 154 in all |
| eeef005 | 48 runs, seeds 1 to 24 in the s and c settings | pass |
| 2bc3b1e | the seven listed runs | pass, 31 checks each, 217 in all |
| 2bc3b1e | 48 runs, seeds 1 to 24 in the s and c settings | pass |

On the failing runs of c73d667 the bits around the last pair's header did not change over the
frames of a sweep point, so the survivor run spanned the eye edge. The centring was added for
this. In the 48 runs of eeef005 the 348 lock check trials took 35 to 47 cycles, 40 on average,
and 365 of 1,776 centred pairs (21 %) took a second sweep. On commit 0b78674 (48 runs) the 299
trials took 35 to 47 cycles, 40 on average. In run f7 of 0b78674, with the full sweep, the first
round, in which the dead link 0 takes one pair sweep, took 59,022 frames (4.72 ms) against 51,531
frames (4.12 ms) on `main` before the centring.

Both broken copies of `make -C tb/unit/link_train broken` fail: the first locks only the timing
link, the second trains link 0 first. Their edits were brought up to date with the engine's
registered queue decisions (`own_pointer`, `timing_waiting`), which they no longer matched.

With the ends of each kept run found to one tap, the seven runs add two checks at every tap
check: every locked pair within half a tap of the middle of its clean taps, and some pair in
every run whose middle of 8-tap points is more than a tap off. The engine before the change
fails the first in every check of seeds 1 and 5 (15 to 18 of 20 pairs off). In the 48 runs
322 of 1,776 centred pairs (18 %) took a second sweep and no pair came closer than 24 taps to
an edge. Run f7 locks every live link after 62,605 frames against 59,060. All three broken copies
fail, the third (no probes) with 11 pairs off the middle and links 6, 7 and 8 never locking,
because a pair whose first run is kept goes to the middle of the second one.

## Register bus reset sweeps

### Run on 3f434ee

`make -C tb/unit/regbus reset-sweep` passed at all twelve points on commit 3f434ee, whose register
bus reset comes from three bridge copies set by the bridge's first flop. Every point gave 16
passed and 0 failed. The target took 38 s with the build of the testbench, under `nice -n 10` and
held to four cores with `taskset`.

| eth_rx_clk, eth_tx_clk | Points | Window checked | First answered |
|---|---|---|---|
| 8000 ps, 7999 ps | 4 | 54 | 55 |
| 8000 ps, 8400 ps | 2 | 55 | 57, 56 |
| 8400 ps, 8000 ps | 2 | 52 | 54, 53 |
| 7600 ps, 8000 ps | 2 | 55 | 56, 57 |
| 8000 ps, 7600 ps | 2 | 52 | 54, 53 |

The window is the rule's, 22 + 32 (eth_tx_clk + 1 ps) / eth_rx_clk cycles rounded down, as on
17137e5. At every point the first answered frame came one or two cycles after the window, one
cycle at the four nominal points and at one point of each other pair. In the transmit release
check, 113 to 115 of the 150 frames that started before the release were answered.

### Runs on a9d063e, 3ba197f and 17137e5

`make -C tb/unit/regbus reset-sweep` passed at every point on commit a9d063e and again on
3ba197f, whose figures are below. Those commits had three receive registers fewer, so their
windows are three cycles longer than the rule gives now. On commit 17137e5, with the three
registers, all twelve points pass again at the rule's windows (54 cycles at nominal clocks, the
first answered frame at cycle 55).

| eth_rx_clk, eth_tx_clk | Points | Window checked | First answered |
|---|---|---|---|
| 8000 ps, 7999 ps | 4 | 57 | 58 |
| 8000 ps, 8400 ps | 2 | 58 | 59, 60 |
| 8400 ps, 8000 ps | 2 | 55 | 56, 57 |
| 7600 ps, 8000 ps | 2 | 58 | 60, 60 |
| 8000 ps, 7600 ps | 2 | 55 | 57, 56 |

On commit a9d063e, with the window rounded to the nearest cycle instead (59 at 7600 and 8000 ps),
the point with the first edges at 1000 and 3900 ps failed, because a frame at cycle 59 was
answered.

## Per-bunch saturation in the register file testbench

On commit d03ecf6 the last part of `tb_register_file` (doc/testbench.rst, Register file and
decision) passed, and the whole testbench gave `PASS tb_register_file: 41220 checks`. The
per-bunch words 57 and 1,615 read `00ffffff` over the host port after their increments, and
`BUNCH_COUNTERS` read `000000fe`, `000000ff` and then `00ffffff`.

Two planted faults were added to `check_mutants.py` and each was built against the testbench
with the rest of `rtl/control` unchanged, in `build/ctl/planted`:

| Planted fault | Result | First lines |
|---|---|---|
| per-bunch count wraps instead of saturating (`histogram_rmw.sv`) | 4 failures of 41,220 | `register 0839 reads 00000001, expected 00ffffff`, `register 0e4f reads 00000000, expected 00ffffff` |
| bunch counters wrap instead of saturating (`bunch_slot.sv`) | 2 failures of 41,220 | `register 0063 reads 00000008, expected 000000ff`, `register 0063 reads 00562b08, expected 00ffffff` |

With the wrap, word 57 went from 2^24 - 3 to 1 after four lanes and to 3 after two more, and
word 1,615 went from 2^24 - 1 to 0. With the counters wrapping, 264 frames without a slot left
8, and the marker pattern left `other_length` at 0x56 and `missing_marker` at 0x2B, so both
had passed 255. Both mutants failed at their first check past the limit, after the checks at
0xFE had passed.

`check_mutants.py` listed the `rtl/common` files without `kept_register.sv`, so every mutant
built against `tb_register_file`, `tb_histogram` or `tb_ecc_counters` stopped at the build
(`NOT BUILT`, module `kept_register` not found). The file is now in its list. The full
`make -C tb/unit/control mutants` was not run for this record.

## Readout unit

The `rate` test of `make -C tb/unit/readout test` saw 34.0 % of the frames carry a block and no
accept skipped, and `make -C tb/unit/readout mutants` caught all nine planted faults. Both
figures come from the readout unit's own documentation (commits 98298b2 and e3d87b4), which did
not name the commit they were run on.

## Datapath under Icarus

`make -C tb/unit/datapath test-icarus` fails, because Icarus 13 cannot elaborate the table file
names, which are string parameters built with `$sformatf`. With the names passed as untyped
parameters into an untyped `INIT_FILE`, an edit that the committed RTL does not carry, the run
passed all 423 frames. The commit of that run was not recorded. On commit 044319a the target
still fails in the Icarus compile, with `make` exit code 2:

    rtl/datapath/phi_predict.sv:36: error: The expression '$sformatf("%s/phi_sl%0d_word%0d.hex",
        TABLE_DIR, SUPERLAYER, WORD)' cannot be implicitly cast to the target type.

The target is not part of `make test`.
