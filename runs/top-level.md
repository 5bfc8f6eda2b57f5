# Top-level testbench runs

The scenarios, checks and plusargs of `tb/top/` are described in `doc/testbench.rst` (Top-level
testbench). This record keeps the figures of particular runs: times, the relock measurement, the
latencies at the corners of the budget and the checks seen to fail. Every figure names its
commit. The later CI and hand runs of the whole set are in `README.md` (Status) and
`runs/ci-time.md`.

## Run times

Simulated time and the wall time of one core, from before the links were trained one at a time.
The wall time varies by about a third with the load of the machine. For the latency scenarios
and the loss, dead link and relock scenarios the time is Verilator's CPU time on commit 3ba197f,
because the machine was loaded and the wall time up to twice as long.

| Scenario | Sim | Wall |
|---|---|---|
| `empty` | 270 us | 21 s |
| `one_track` | 270 us | 20 s |
| `full` | 270 us | 20 s |
| `physics` | 310 us | 24 s |
| `sparse` | 280 us | 21 s |
| `skew` | 280 us | 24 s |
| `late_link` | 270 us | 24 s |
| `slot_compare` | 270 us | 20 s |
| `link_errors` | 380 us | 33 s |
| `framing_loss` | 310 us | 27 s |
| `drift` | 310 us | 27 s |
| `train_empty` | 510 us | 51 s |
| `train_random_phase` | 450 us | 54 s |
| `reference_loss` | 450 us | 36 s |
| `relock_random_phase` | 620 us | 53 s |
| `domain_reset` | 450 us | 38 s |
| `config` | 290 us | 24 s |
| `readout` | 340 us | 27 s |
| `tx_phase_sweep`, each of ten steps | 200 us | 16 s |
| `one_link_loss` | 340 us | 26 s |
| `three_link_loss` | 390 us | 30 s |
| `dead_link` | 540 us | 43 s |
| `relock_time` | 850 us | 75 s |

Since the links train one at a time (commit 05f0ea7), bring-up trains the left links for about
0.6 ms, so most scenarios simulate 0.8 to 1.0 ms and take 60 to 150 s, `reference_loss`,
`relock_random_phase` and `domain_reset` 1.6 to 2.4 ms and 160 to 270 s, and the two training
scenarios about 5 ms and 570 to 610 s. On 05f0ea7 the build took 280 to 320 s and the scenarios
about 25 minutes on three cores, most of it in the two training scenarios. The loss and dead link
scenarios add about 100 s of CPU time to that (commit 3ba197f).

## Latency at the corners

At the worst lead, `full`, `empty` and `one_track` measure a latency of 799.15 ns in every
checked frame (commit 3ba197f). The other scenarios of that commit lie between 799.04 ns
(`train_random_phase`) and 800.88 ns (`relock_time`), so the window of 799 to 801 ns is nearly
used up. The spread comes partly from where the chosen DELAYF tap puts the sampling point within
the bit (0.5 to 1.5 ns from its start) and partly from a step of one bit between seeds that is
not explained yet. In `full` of the same commit `sclk_right` rises 346 ps after `core_clk`, close
to the worst phase for the right synchronizer, which the testbench only reaches by chance.

## Relock time

`relock_time` on commit 3ba197f: `reference_good` rose 141.5 us after the return of the
reference, and the first decision on time with every link usable left 356.7 us after the return,
already without `latency_unverified`. With the 16.041 ms added for the design's waits that is
16.40 ms against the 50 ms limit. The 215 us after `reference_good` are the training at the
design settings, short because every link trained on its own in that tree. The run was not
repeated with the shared training engines.

Without `+pll_keep_phase` (commit 5742da4) the PLL model started at a new phase, the timing lead
moved by 2 bits and the left arrival phases by 1 or 2, and no decision came without
`latency_unverified` in the 5,896 frames before the host stored the phases. That run is the one
in which the check for an unflagged decision without a host store was seen to fail.

## Checks seen to fail

The checks that came with the loss, dead link and relock scenarios were each seen to fail once
on a planted input, run by hand on commit ed1c036 (the automatic-store wait on 065dc8e).

| Check | Planted input | First mismatch |
|---|---|---|
| stored phase against the stimulus | `one_link_loss +inject_phase_bits=3` | link 0 `STORED_PHASE` 7, expected 4.95 bits after the timing link's 5 |
| worst lead | `full +timing_phase_ps=0` | timing link lead 15 bits, expected 18 |
| `sclk_right` half | `full +right_phase=none` | never came up in that half, after eight relocks |
| automatic store waited for | `empty +loss_link=2 +loss_frame=2378 +loss_frames=100000` | links still unlocked 596 frames after the automatic store |
| no other link masked | `one_link_loss +inject_retrain=0` | `LINK_MASKED` 0011 while only 0010 are retrained |
| lost link masked | `one_link_loss +loss_slip=40`, a slip of a whole frame, which keeps the link framed | lost links 0010 read as masked only 0000 |
| queue deadline | `three_link_loss +loss_budget=50` | clean link 1 still unusable, due by frame 2768 |
| no automatic store with a dead link | `dead_link +inject_store` | link 0 `STORED_PHASE` 8 with link 7 never locked |
| relock limit | `relock_time +pll_keep_phase +relock_limit_us=10000` | relock takes 16.359 ms, limit 10.0 ms |

## Training changes

The scenarios ran on commits 05f0ea7 and 8297a56 after the links were first trained one at a
time. On 05f0ea7 all passed but two. `slot_compare` stored the arrival phase of a late link that
was still training, which the testbench now avoids (commit 7b3e206, where it passes with
`late_link` and `skew`). In `train_empty` stereo link 1 ran through its 255 lock-check frames in
36 trials of about 7 frames and got its second turn only after the other left links, past the
deadline of one round. On 8297a56 the other 18 scenarios passed and `train_empty` failed the same
way. With the four-frame trials and the centring, `train_empty`, `train_random_phase`,
`framing_loss`, `empty` and `full` pass on commits 1e623d4 and eeef005 (the two training
scenarios check 62,799 and 63,046 frames without a mismatch), and the other 14 scenarios were not
run again on those commits.

## Phase stores without the host

`dead_link`, `dead_left_link`, `late_timing_link` and `late_right_link` store no phases from the
host and wait for the receivers' own stores (`doc/testbench.rst`, Stores without the host). They
ran in the whole-set run below on the tree of main fc8366b, which has the bring-up deadline
(`STORE_DEADLINE` 60,000 frames in the testbench). The first unflagged decision came at these
times, against the recovery limit of 22.008 ms scaled to the testbench:

| Scenario | After power-up | After the relock | After the late link or lost link | Bring-up store after the timing link was usable |
|---|---|---|---|---|
| `dead_link` | 5022.3 us | 1415.0 us | 217.0 us (lost link back) | 4799.5 us |
| `dead_left_link` | 5021.5 us | 1276.9 us | 112.8 us (link 8 alive) | 4799.5 us |
| `late_timing_link` | 43.0 us after the timing link was sent | | | 0.2 us |
| `late_right_link` | 5019.5 us | 1421.0 us | 249.2 us (link 5 alive) | 4799.5 us |

In `late_right_link` relocks 1 to 5 were turned down, either because the timing link came back
two or three bits off its stored phase or because right link 4 read its stored phase again.
Relock 6 moved the right readings by one bit with the left grid kept. Dead link 5 then read 9
and was stored as 8:

    relock 6 moved the right readings by 1 bits and kept the left grid
    phases once unflagged after link 5 came alive at frame 104902, ... arrival/stored:  5/5  5/5  5/5  4/4  9/8  9/8  9/9  7/6  3/3  5/5  5/5  5/5  3/3

The right-shift check was seen to fail once. A copy of the testbench that expected the late right
link's raw reading as its stored phase ran `late_right_link` on the same tree and stopped with

    MISMATCH t=8392324243 link 5 STORED_PHASE 8 once unflagged after link 5 came alive, expected 9, its arrival phase 9 less a shift of 1

and the copy was discarded. The `dead_link +inject_store` row of the table above belongs to the
old rule, under which nothing was stored while a link was dead. That check and its plusarg are
gone.

The whole CI set, `tb/top/run.sh --jobs 7` on main fc8366b with these scenarios, passed 25 of 25
(every `tx_phase_sweep` step included). The build took 493 s and the runs 29 minutes, on a
machine with a load of about 30 on 15 cores, so the wall times are about twice those of a quiet
machine. The set ran with seven jobs rather than eight because the planted run used the eighth.
Verilator's CPU time for the longest runs:

| Scenario | Sim | CPU |
|---|---|---|
| `train_random_phase` | 5 ms | 399 s |
| `train_empty` | 5 ms | 318 s |
| `dead_link` | 7 ms | 402 s |
| `dead_left_link` | 7 ms | 410 s |
| `late_right_link` | 8.4 ms | 524 s |
| `late_timing_link` | 2 ms | 90 s |

Every scenario with a link dead at power-up spends 4.8 ms on the bring-up deadline, so these are
longer than the training scenarios. `late_right_link` is the longest run of the set, about a
third longer than `train_random_phase`, because of the deadline and its five turned-down relocks.
After this run `tb/top/run.sh` was changed to start the three runs with a dead link first, and
two comments of the testbench were reworded. The set was not run again after those edits.

## Per-bunch histogram scenarios

The six `bunch_` scenarios ran against the per-bunch RTL and model of commit d03ecf6, with the
testbench changes of this record on top, six at a time (`tb/top/run.sh --jobs 6 --tests
'bunch_...'`). All six passed. The simulated time is Verilator's speed times its CPU time, and the
wall time is that of six runs at once on a loaded machine.

| Scenario | Result line (figures) | Sim | CPU | Wall |
|---|---|---|---|---|
| `bunch_slots` | checked=20759 bunch_words=256 bunch_nonzero=25 | 1.91 ms | 111 s | 217 s |
| `bunch_alignment` | checked=16019 bunch_words=256 bunch_nonzero=23 | 1.73 ms | 100 s | 205 s |
| `bunch_marker_loss` | checked=20253 bunch_words=256 bunch_nonzero=33 | 1.84 ms | 106 s | 214 s |
| `bunch_relock` | checked=24344 bunch_words=768 bunch_nonzero=63 | 2.23 ms | 125 s | 233 s |
| `bunch_clear` | checked=21021 bunch_words=176 bunch_nonzero=112 | 1.90 ms | 105 s | 215 s |
| `bunch_reset` | checked=30654 bunch_words=1024 bunch_nonzero=114 | 2.68 ms | 149 s | 258 s |

Some of the values read in those runs, each equal to the model's:

```
bunch_marker_loss  REVOLUTION 178 BUNCH_COUNTERS 010100 after the lost marker
bunch_marker_loss  REVOLUTION 188 BUNCH_COUNTERS 020200 after the first long revolution
bunch_marker_loss  REVOLUTION 164 BUNCH_COUNTERS 030208 after the lost marker and the changes of length
bunch_relock       REVOLUTION 078 BUNCH_COUNTERS 010000 after the timing link relock
bunch_relock       HISTOGRAM_FRAMES 634: 568 frames known taken, 66 of 0 slotted and 132 unslotted empty frames taken
bunch_relock       REVOLUTION 078 BUNCH_COUNTERS 010081 after the frames before the first marker
bunch_reset        REVOLUTION 000 BUNCH_COUNTERS 000000 after the core reset
bunch_reset        REVOLUTION 100 BUNCH_COUNTERS 000000 after the first marker
bunch_reset        REVOLUTION 18c BUNCH_COUNTERS 000018 after the core reset and two revolutions of 140
bunch_clear        reads during accumulation 256, 109 of them while the count moved
```

In `bunch_reset` the per-bunch read right behind the release of the core reset was answered with
the kept count, not refused. Before the per-bunch RTL existed (commit 0e0cbb3) the same
scenarios failed at their first read, `REVOLUTION 000 after the clear, model 180`, while
`config`, run beside `bunch_slots` on the same build, passed.

### Checks seen to fail

Each check was run once with a planted fault in a copy of the testbench, built apart from the
tree, and the plants were not kept. The first lines of each run:

| Check | Plant | Scenario | First mismatch |
|---|---|---|---|
| per-bunch counts | model called with the slot one higher | `bunch_slots` | slot 0 bin 7 reads 00000004 after three revolutions, model 00000000 (35 mismatches) |
| per-bunch counts at alignment point 45 | the same | `bunch_alignment` | slot 0 bin 7 reads 00000001 after three revolutions at alignment point 45, model 00000000 (30) |
| `REVOLUTION` and `BUNCH_COUNTERS` | the model skips the marker 120 frames after the first of the plan | `bunch_marker_loss` | REVOLUTION 178 after the lost marker, model 180 (23) |
| reads during accumulation | window moved 200 frames earlier | `bunch_clear` | slot 0 bin 2 reads 00000002 while frames are taken, model '{'h0} from frame 18336 to 18513 (78) |
| `HISTOGRAM_FRAMES` range | 300 frames added to the known count | `bunch_slots` | HISTOGRAM_FRAMES 593, expected 453 to 654 (on 7b9e0df, before the per-bunch RTL) |

The window of the reads during accumulation is wide. Moved by 40 frames it still passed
`bunch_clear`, because a request of 16 reads takes about 170 frames and the window covers all of
it.

### Whole set with the per-bunch scenarios

`tb/top/run.sh --jobs 8` on commit d03ecf6 with the same testbench ran all 28 scenarios (37
runs with the ten sweep steps) in 17 min 29 s of wall time, the build included, on a machine
with a load average of 13 to 16 on its 15 cores. Every scenario passed:

```
PASS train_random_phase: checked=62853 latency=1217 lost=851 events=6 mismatches=0 latency_ps=799037..799037
PASS domain_reset: checked=41476 latency=26230 lost=851 events=64 mismatches=0 latency_ps=799477..799477
PASS tx_phase_sweep: 10 bridge delays, 0 to 3900 ps
PASS bunch_slots: checked=20759 latency=4085 lost=851 events=10 mismatches=0 latency_ps=799551..799551 bunch_words=256 bunch_nonzero=25
PASS bunch_alignment: checked=16019 latency=1437 lost=851 events=13 mismatches=0 latency_ps=800283..800283 bunch_words=256 bunch_nonzero=23
PASS bunch_marker_loss: checked=20253 latency=4760 lost=851 events=11 mismatches=0 latency_ps=800896..800896 bunch_words=256 bunch_nonzero=33
PASS bunch_relock: checked=24344 latency=9834 lost=851 events=22 mismatches=0 latency_ps=800193..800193 bunch_words=768 bunch_nonzero=63
PASS bunch_clear: checked=21021 latency=6319 lost=851 events=16 mismatches=0 latency_ps=800872..800872 bunch_words=176 bunch_nonzero=112
PASS bunch_reset: checked=30654 latency=11597 lost=851 events=35 mismatches=0 latency_ps=800005..800005 bunch_words=1024 bunch_nonzero=114
28 passed, 0 failed
```

The runs took 4,772 s of CPU time in all, 733 s of it in the six `bunch_` scenarios (117 to
161 s each). The longest run is still `train_random_phase` (373 s of CPU, 550 s of wall time),
so the new scenarios fit beside it. The 9 minutes of `make top-test` with `TOP_JOBS=10` were not
measured again, and on an idle machine the six add about 73 s of CPU time for each of ten jobs.

## Latency across the timing link's phase

With the pairs centred to one tap (2bc3b1e, `runs/ooc-link-training.md`, Centring to one tap) the
latency was measured over the timing link's phase with `+timing_phase_ps`, and the old engine
(695df9a) at the same phases where stated. To keep each run short, a copy of `ztrig_tb.sv` that
is not in the tree added four plusargs and printed the timing pair's tap. The plusargs set the
reference's first rising edge (5 ns), `LINK_ENABLE` (timing link and axial link 0 only),
`FRAMES_PER_TAP` 4 and `TAP_STEP` 15 written before `reference_good`, and a timing link whose
edges alternate 200 ps early and late (used only where stated). Every run is `physics`.

| PLL seed | Timing phases | Runs | Latency, lowest and highest |
|---|---|---|---|
| 35 | -1,000 to 980 ps in 20 ps steps, 637 to 647 ps in 1 ps steps | 111 | 799.000 to 800.999 ns |
| 2 | -1,000 to 950 ps in 50 ps steps, -1,110 to -1,070 ps in 2 ps steps | 61 | 799.001 to 800.999 ns |

The latency falls by 1 ps for every ps the timing link moves later and steps back up by one bit
where the timing pair's tap passes from 80 to 79, between 640 and 641 ps at seed 35
(799.000 and 800.999 ns) and between -1,090 and -1,088 ps at seed 2 (799.001 and 800.999 ns).
The window of 799 to 801 ns is therefore centred, and `TX_TARGET_BITS` and the step at tap 80
stay as they are.

The testbench's eye is sharp and exactly 80 taps wide, and there the old engine's middle of 15-tap
points steps across tap 80 at the same phase, so its latencies at seed 35 equal the new ones at
the six phases run on both (567 and 617 to 657 ps, tap 82 and 799.073 ns at 567 ps on both). With the timing link's edges
200 ps early and late in turn, the eye is 64 taps wide and the old engine leaves the middle:

| Phase | Before, tap and latency | After, tap and latency |
|---|---|---|
| 620 ps | 82, 799.020 ns | 80, 799.020 ns |
| 640 ps | 82, 799.000 ns | 80, 799.000 ns |
| 650 ps | 82, 798.990 ns (fails) | 79, 800.990 ns |
| 710 ps | 82, 798.930 ns (fails) | 77, 800.930 ns |
| 720 ps | 75, 800.920 ns | 76, 800.920 ns |

Before, phases 650 to 710 ps fail the latency check, and after, all 30 phases from 500 to 790 ps
pass, with the step between 640 and 642 ps (799.000 and 800.998 ns).

The eight scenarios below passed on 2bc3b1e (`tb/top/run.sh --jobs 4 --tests
'train_empty train_random_phase framing_loss one_link_loss dead_link relock_random_phase empty
one_track'`). `dead_link` waits for the 75,000-frame deadline and simulated 8.5 ms.

```
PASS train_empty: checked=65095 latency=1217 lost=851 events=4 mismatches=0 latency_ps=800095..800095
PASS train_random_phase: checked=66900 latency=1217 lost=851 events=4 mismatches=0 latency_ps=799037..799037
PASS framing_loss: checked=23151 latency=4713 lost=851 events=14 mismatches=0 latency_ps=799154..799154
PASS one_link_loss: checked=23555 latency=4096 lost=851 events=12 mismatches=0 latency_ps=799123..799123
PASS dead_link: checked=99874 latency=4957 lost=2493 events=130 mismatches=0 latency_ps=800983..800983
PASS relock_random_phase: checked=58140 latency=2084 lost=3870 events=6 mismatches=0 latency_ps=799624..799949
PASS empty: checked=19539 latency=1217 lost=851 events=1 mismatches=0 latency_ps=799150..799150
PASS one_track: checked=19653 latency=1218 lost=851 events=2 mismatches=0 latency_ps=799150..799150
8 passed, 0 failed
```

The other 23 scenarios, `relock_time` and the four-state run were not run on this change.

## Frame reads around a count load and an alignment point change

`wrap_reload`, `alignment_change` and `alignment_drop` and the read spacing check of every
scenario (`doc/testbench.rst`, Frame reads) were run with the testbench of this change on two
designs: the RTL of 4284592, and the read rework of 39bcc49 with the same testbench
commits picked on top. Each pair of runs used the same seeds and PLL seeds.

On 4284592 all three fail. `wrap_reload` releases the core at 520.127 us while the timing link
carries frame 0xFFFFB. The count is loaded with 0xFFFFA 36 ns later, every frame is read from
0xFFFF8 on, and the eight frames 0xFFFF8 to 0xFFFFF are read but leave the builder's block:

```
first count load after the core reset at 520163358: count 00000 phase 3 to ffffa phase 0, every frame read from frame 6497 (ffff8)
MISMATCH t=520810000 frame 6497 (ffff8) was read but its slot carries the builder's no-trigger block
...
MISMATCH t=521370000 frame 6504 (fffff) was read but its slot carries the builder's no-trigger block
```

The second round, released at 0x001FB, passes every check on 4284592. The two alignment scenarios
stop at the assertion of `histogram_rmw`, after the read checks have failed:

```
alignment_change  MISMATCH t=1960467669 alignment point 33 to 30: 0 frames unread before frame 24499 (4fe35), expected 1
alignment_change  MISMATCH t=1960467669 aligned.valid of frame 4fe35 7 core cycles after the one before
alignment_change  MISMATCH t=1992970000 frame 24899 body d0485ac000000 expected d0585ac000000
alignment_change  [2030295669] %Error: histogram_rmw.sv:721: Assertion failed in ztrig_tb.dut.u_registers.u_histograms.u_z.g_bunch: histogram_rmw: frame loaded while the previous frame is still being read
alignment_drop    MISMATCH t=1720894381 frame 21504 (f910e) read again, after frame 21504 (f910e)
alignment_drop    MISMATCH t=1741990381 alignment point 33 to 20: 1 frames unread before frame 21769 (f9217), expected 2
alignment_drop    MISMATCH t=1750070381 frame 21869 (f927b) read -24000 ps off its place at alignment point 33
alignment_drop    [1757098381] %Error: histogram_rmw.sv:721: Assertion failed in ztrig_tb.dut.u_registers.u_histograms.u_z.g_bunch: histogram_rmw: frame loaded while the previous frame is still being read
```

With `+verilator+error+limit+100000` the two runs go on to the histogram comparison, which fails
too (74 and 94 mismatches in all), for example `BUNCH_HISTOGRAM slot 9 bin 1 reads 00000000 after
the changes of the alignment point, model 00000003`. `HISTOGRAM_FRAMES` stayed within its range
there, 86 and 96 of the 340 empty frames around the writes of `HISTOGRAM_CONTROL`, so only the
per-bunch words show the lost counts. `physics` on 4284592 fails the read spacing check at the first
count load of the bring-up, `aligned.valid of frame 68b4a 6 core cycles after the one before`, so
on that RTL any scenario can fail it there.

On 39bcc49 the whole set ran (`tb/top/run.sh --jobs 8`, 37 min 10 s of wall time on a loaded
machine, the build 1,058 s of it), and 36 of 37 scenarios passed, every old one included.
`wrap_reload` fails. After the load with 0xFFFFA the first read is of 0xFFFFA itself, so 0xFFFF8
and 0xFFFF9 are never read and leave the builder's block, where the rule asks for their
decisions. The round far from the wrap shows the same two frames (load with 0x001FA):

```
first count load after the core reset at 520163358: count 00000 phase 3 to ffffa phase 0, every frame read from frame 6497 (ffff8)
MISMATCH t=520467358 frame 6497 (ffff8) to frame 6498 (ffff9) not read after the count load with frame ffffa
FAIL wrap_reload: checked=4890 latency=2554 lost=853 events=0 mismatches=2 ... read=2058 unread=238 builder=248 reason=frame 6497 (ffff8) to frame 6498 (ffff9) not read after the count load with frame ffffa
PASS alignment_change: checked=29062 latency=8401 lost=853 events=0 mismatches=0 latency_ps=799669..799669 bunch_words=464 bunch_nonzero=283 slots=29085 cut=0 no_trigger=0 read=7816 unread=20 builder=20
PASS alignment_drop: checked=24612 latency=7303 lost=853 events=0 mismatches=0 latency_ps=800381..800381 bunch_words=464 bunch_nonzero=248 slots=24634 cut=0 no_trigger=0 read=6718 unread=20 builder=20
```

The whole set ran again on 104a5f9, the same read logic with a reworked `histogram_rmw` and
`readout_sweep`, in 29 min 10 s (`ZTRIG_TB_OUT` apart, `--jobs 8`), with the same 36 passes, the
same figures in every result line and the same `wrap_reload` failure.

On 1455998, with the read credit widened (3141205), the whole set passed, 37 of 37, in 26 min 17 s
(`--jobs 10`), and `wrap_reload` passes. The reads after each load
start at L - 2 again (0xFFFF8 and 0x001F8), and those two frames of each round now leave their
decisions, four builder blocks fewer than before:

```
RESULT wrap_reload PASS checked=4894 latency=2554 lost=853 events=0 mismatches=0 latency_ps=799358..799358 slots=5141 cut=0 no_trigger=0 read=2064 unread=232 builder=244
```

Every lowering in the two alignment scenarios left exactly ceil(d / 10) frames unread there (20
lowerings of one frame in `alignment_change`, ten of two frames in `alignment_drop`).

| Scenario | Sim | CPU on 39bcc49 |
|---|---|---|
| `wrap_reload` | 617 us | 30 s |
| `alignment_change` | 2.6 ms | 148 s |
| `alignment_drop` | 2.2 ms | 129 s |

The check that no frame is read between a core release and the first count load was not seen to
fail, because on both designs the load came 4.5 cycles after the release. The read spacing
check and the read order, the unread counts, the read places, the blocks of read frames and the
histogram comparison were seen to fail on 4284592 as above, and the unread frames after a load on
39bcc49.

## What was not run

The times above were not measured again on the tree with the shared training engines, the
centring and the register bus rework, apart from the whole-set run recorded in `README.md`.
`relock_time` was not run on the shared engines.
