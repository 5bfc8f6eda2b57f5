# Fault injection of the protected state

The fault list, the testbench and the driver are described in
`doc/testbench.rst` (Fault injection). The RTL changed between runs, and each
build takes the list from the RTL of its time. The first section below is the
full run on d03ecf6 with the per-bunch histogram, the second the run on
3f434ee with the present histogram judge, the third the run on ec76310, and
the fourth the first run of the shared driver. The
sections marked "earlier RTL" were made on older builds with a smaller list
and other testbench settings, and their figures hold for those builds only.

## Full run on d03ecf6, with the per-bunch histogram and the phase store

The run was made on main at d03ecf6, which holds the per-bunch z histogram and the arrival
phase store with its bring-up deadline. The core_clk and ctrl_clk hand-over of the register file
was still being reworked, so this is not the final RTL of that change. The timing link now marks
a revolution of 80 frames, and the taken frames fall into slots 0 to 79, so both EBRs of every
per-bunch pair are read, incremented and written back during the run.

| Tree | Copy sets | Flip-flop bits | RAM arrays |
|---|---|---|---|
| 0e0cbb3, before both changes | 233 | 9,129 | 117 |
| 7b9e0df, phase store | 248 | 9,267 | 117 |
| d03ecf6, phase store and per-bunch histogram | 250 | 9,411 | 121 |

The phase store replaces the 79-bit `u_receivers.stored_copies` by a 7-bit stored set per link
(`g_stored[0..12].stored_copies`, stored flag and phase, 91 bits), the bring-up deadline count
(`deadline_copies`, 19 bits), the store enables (`store_enable_copies`, 14 bits) and
`brought_up_copies` (1 bit), 375 bits over three copies against 237 before. The per-bunch
histogram adds the slot state `u_histograms.u_slots.u_state` (19 bits: synced, wrapped,
suspect, position, length), the three counters `u_slots.u_counters` (24 bits), and widens the
clear state from 8 to 13 bits, 144 bits over three copies. The four RAMs
`u_z.g_bunch.g_word[h].g_half[e].u_ram.memory` (1,024 x 18) are listed with kind `histogram`.
The slot ring is single and is not in the list.

```
make -C tb/fault run        (python3 run_faults.py ... --stride 1 --ram-samples 2 --processes 5)
runs 5, wall time 975 s
flip-flop bits injected 9411, masked and healed 9411, not masked 0, not healed 0
RAM kind          RAMs injected   masked  repaired restored    swept  counted   failed  median us
deskew unused       13       13       13        13       13        -       13        0        2.3
deskew used         13       13       13        13        3        -        2        0        0.3
histogram            8       16       16        16       12       11       16        0        1.9
history             53      106      106       106       31        0        0        0       20.0
readout_buffer      14       28       28        28       20       18       18        0       89.5
register_bus         3        6        6         6        6        -        6        0     1936.8
table               30       60       60        60       60        -       60        0        0.9
histogram first access after the upset: rmw_read 5, sweep_read 11
simulated time: reference to 9406800000 ps, latest injection log to 9385468514 ps, past 2^32 ps
clock or link lock changes after the injection start: 0
9653 passed, 0 failed
```

`u_registers` now has 2,370 flip-flop bits and `u_receivers` 1,974, all masked and healed. The
run took 975 s, against 618 s for the run on 7b9e0df (9,267 bits, 117 RAMs, 9,501 passed, 0
failed) and 466 s on 3f434ee. The per-bunch words wait up to 89 us for a sweep, against under
1 us for the 64-bin RAMs, and the share that holds them sets the wall time.

The eight per-bunch upsets were all counted once and reported as the rule asks:

| Upset | RAM | Word, half | First access | Reported |
|---|---|---|---|---|
| 9515 | `g_word[0].g_half[0]` | 917, low | rmw_read | RAM 84, address 917 |
| 9516 | `g_word[0].g_half[0]` | 0, low | sweep_read | RAM 84, address 0 |
| 9649 | `g_word[0].g_half[1]` | 1,401, low | sweep_read | RAM 85, address 377 |
| 9650 | `g_word[0].g_half[1]` | 1,043, low | rmw_read | RAM 85, address 19 |
| 9443 | `g_word[1].g_half[0]` | 861, high | sweep_read | RAM 86, address 861 |
| 9444 | `g_word[1].g_half[0]` | 37, high | sweep_read | RAM 86, address 37 |
| 9481 | `g_word[1].g_half[1]` | 1,346, high | sweep_read | RAM 87, address 322 |
| 9482 | `g_word[1].g_half[1]` | 1,080, high | rmw_read | RAM 87, address 56 |

`make -C tb/fault window` on the same build upsets four words of each of the eight histogram
RAMs, the per-bunch ones included, just after and just before a read-modify-write read:

```
window_after   histogram  8 RAMs  32 injected  32 repaired  0 counted   first: rmw_write 32   37 passed, 0 failed
window_before  histogram  8 RAMs  32 injected  32 repaired  32 counted  first: rmw_read 32    37 passed, 0 failed
```

`make fault-smoke` gave 449 flip-flop bits and 5 RAM words, 454 passed, 0 failed, in 95 s.

### The RAM number and address seen to fail

The judge was first run over edited check lines of a `window_before` log on 7b9e0df (a z0 or
track-time event given per-bunch fields). It failed an event at the wrong RAM and a count
without an event, and passed the two correct lines:

```
FAIL 4 ... histogram: per-bunch word 46 half 0 reported as RAM 82 address 46, expected RAM 84 address 46
FAIL 7 ... histogram: per-bunch word 1068 counted without an event of the histograms
17 passed, 2 failed                                                     (exit 1)
```

On d03ecf6 a short run of the slot state and the per-bunch RAMs (`--only u_slots --stride 4
--ram-only g_bunch --ram-samples 2`, 41 passed) was judged again with `BUNCH_RAM_BASE` set to
85 in `run_faults.py`. Every one of the eight per-bunch upsets failed, for example:

```
FAIL 33 ram u_registers.u_histograms.u_z.g_bunch.g_word[0].g_half[0].u_ram.memory 917 12 histogram: per-bunch word 917 half 0 reported as RAM 84 address 917, expected RAM 85 address 917
FAIL 39 ram u_registers.u_histograms.u_z.g_bunch.g_word[1].g_half[1].u_ram.memory 322 13 histogram: per-bunch word 1346 half 1 reported as RAM 87 address 322, expected RAM 88 address 322
33 passed, 8 failed                                                     (exit 1)
```

With the value set back to 84 the same logs give 41 passed, 0 failed.

### Not covered

* The bring-up deadline count of the phase store runs through the whole injection phase, since
  the testbench keeps `STORE_DEADLINE` at 160,000 frames and every link locks at about 600 us.
  Its bits were upset while counting, but the store at the deadline and the late store of a link
  locking after it were not reached.
* The register bus carries no request, so no host read of a per-bunch word and no clear of the
  2,048 words occurred, as for the other histograms.
* Only single-bit upsets are made, so the uncorrectable report of a per-bunch word (RAM and
  address of the read) was not checked.
* `missing_marker` and `other_length` stay zero, because every marker comes where it is
  expected. Their upsets were masked, but no counter step met an upset.
* `tools/fault_list.py` gives the per-bunch RAMs a write probe at a scope without a port, which
  `tb/fault/bunch_targets.py` rewrites after it. The tool itself should learn the pair.

## Full run on 3f434ee

The full run was repeated on the RTL of 3f434ee, which sets the register bus
reset from three bridge copies (the later commit f1a5a71 changes only the
flow). The fault list has the same size as on ec76310: 233 copy sets, 9,129
flip-flop bits and 117 RAM arrays, 30 of them tables. The testbench and the
driver carry the histogram judge described below, and the run met no relock
and no lock change.

```
make -C tb/fault run        (python3 run_faults.py ... --stride 1 --ram-samples 2 --processes 5)
runs 5, wall time 466 s
flip-flop bits injected 9129, masked and healed 9129, not masked 0, not healed 0
RAM kind          RAMs injected   masked  repaired restored    swept  counted   failed  median us
deskew unused       13       13       13        13       13        -       13        0        3.0
deskew used         13       13       13        13        6        -        6        0        0.3
histogram            4        8        8         8        7        7        8        0        0.5
history             53      106      106       106       28        0        0        0       20.5
readout_buffer      14       28       28       28       17       16       16        0       98.0
register_bus         3        6        6         6        6        -        6        0     1536.4
table               30       60       60        60       60        -       60        0        0.9
histogram first access after the upset: rmw_read 1, sweep_read 7
simulated time: reference to 9124000000 ps, latest injection log to 8819604514 ps, past 2^32 ps
clock or link lock changes after the injection start: 0
9363 passed, 0 failed
```

| Unit | Flip-flop bits | Masked and healed |
|---|---|---|
| `u_regbus` | 2,913 | 2,913 |
| `u_registers` | 2,226 | 2,226 |
| `u_receivers` | 1,836 | 1,836 |
| `u_readout` | 1,524 | 1,524 |
| `u_clocks` | 498 | 498 |
| `u_transmitters` | 87 | 87 |
| `u_board_registers` | 45 | 45 |

Every upset passed. The seeds are those of the run on ec76310, so the same
words and bits were drawn and the figures are nearly the same. The histogram
upsets landed at other times, from 4,585 us to 8,817 us.

The judge now decides a histogram upset from the port accesses that follow
it (`doc/testbench.rst`, Upsets). The testbench keeps, for every bin, the
read-modify-write reads not yet written back, logs how many the bin had at
the upset (`earlier`), and logs the first access that could repair the word
or count its error (`first`). Reads that meet an update of the bin in
flight count nothing by the specification (Scrubber, Histograms), so they
are logged as `stale` and do not decide. A write-back of the
read-modify-write with `earlier` at least 1 needs no count and must leave
the word it wrote. Every other histogram upset still needs exactly one
count. In this run all 8 histogram words were read first, 7 by the sweep
and 1 by the read-modify-write, and each was counted once:

```
C 9164 4587884514 repaired=1 restored=0 wait_ps=232000 corrected=1 uncorrectable=0 unused=0 writes=1 first=rmw_read earlier=0 stale=0 written=0
C 9199 8817052514 repaired=1 restored=1 wait_ps=64000 corrected=1 uncorrectable=0 unused=0 writes=2 first=sweep_read earlier=0 stale=0 written=0
```

A random time seldom falls in the four core edges between a read and its
write-back, so the zero-count case was not met here, and it was reproduced
with the `window` target instead (below). Host reads and clear writes of
the histograms did not occur, because the register bus carries no request.
What the run on 3ca98da lists as not covered holds for this run as well.

### The write-back window

`make -C tb/fault window` upsets four words of each histogram RAM 1 ps after
a read-modify-write read of their bin, and four more 1 ps before one:

```
window_after  (--histogram-window after_read)
histogram            4       16       16        16        8        0        0        0        0.0
histogram first access after the upset: rmw_write 16
19 passed, 0 failed
window_before (--histogram-window before_read)
histogram            4       16       16        16        8        0       15        0        0.0
histogram first access after the upset: rmw_read 15, rmw_write 1
19 passed, 0 failed
```

After the read, all 16 upsets were removed by the write-back 32 ns later
(16 ns for the first one, whose bin an earlier lane had also read), none was
counted, and every word held the word that was written. In 7 of them the bin
was read again before the write-back, by a later lane of the same frame or
by the sweep (`stale` 1 to 3). A first form of the rule took every such read as
deciding, and it failed those 7:

```
FAIL 6 ram u_registers.u_histograms.u_time.g_word[0].u_ram.memory 53 13 histogram: corrected count moved by 0, expected 1
FAIL 8 ram u_registers.u_histograms.u_time.g_word[1].u_ram.memory 43 2 histogram: corrected count moved by 0, expected 1
...
FAIL 17 ram u_registers.u_histograms.u_z.g_word[1].u_ram.memory 23 1 histogram: corrected count moved by 0, expected 1
12 passed, 7 failed
```

Each of these reads found the bin's earlier update in flight, and the
read-modify-write then takes the pipeline's count and counts nothing, as the
specification asks, so the rule now lets the next access decide. Before the
read, 15 upsets were read by the read-modify-write and counted once. In the
remaining one, an earlier lane of the same frame had read the bin before the
upset, and its write-back came first with no count.

### The judge seen to fail

With `--plusarg block_histogram_count` the testbench forces the histograms'
ECC events to zero. A histogram sample with random words then fails every
upset that a read reached first:

```
python3 run_faults.py --binary build/fault/obj/fault_tb --out build/fault_judge/blocked \
    --only u_histograms.u_clear_state --stride 8 --ram-only u_histograms --ram-samples 2 \
    --plusarg block_histogram_count
histogram first access after the upset: rmw_read 3, sweep_read 5
FAIL 3 ram u_registers.u_histograms.u_time.g_word[0].u_ram.memory 12 0 histogram: corrected count moved by 0, expected 1; repaired by the sweep, corrected count moved by 0, expected 1
FAIL 4 ram u_registers.u_histograms.u_time.g_word[0].u_ram.memory 27 13 histogram: corrected count moved by 0, expected 1
...
3 passed, 8 failed                                                      (exit 1)
```

The zero-count branch was checked on the `window_after` log with four check
lines edited (a count of 1, `earlier=0`, `written=0`, and the access fields
removed), judged with `--judge`:

```
FAIL 4 ram u_registers.u_histograms.u_time.g_word[0].u_ram.memory 46 13 histogram: corrected count moved by 1, expected 0
FAIL 5 ram u_registers.u_histograms.u_time.g_word[0].u_ram.memory 52 9 histogram: corrected count moved by 0, expected 1
FAIL 7 ram u_registers.u_histograms.u_time.g_word[1].u_ram.memory 44 15 histogram: written back by the read-modify-write, but the word is not the word written
FAIL 9 ram u_registers.u_histograms.u_time.g_word[1].u_ram.memory 38 15 histogram: deciding access of the word not logged (first=None); corrected count moved by 0, expected 1
15 passed, 4 failed                                                     (exit 1)
```

No target sets the plusarg, and the default run does not use it.

### Not covered

* `written` compares the word with the word on the write port at the
  write-back. It shows that nothing changed the word after the write, but
  not that the count written is right, which no model checks here.
* The testbench names the two histogram units (`u_z`, `u_time`) by hand,
  because the fault list gives their writes only. It stops at its start
  when the list holds a histogram RAM of another unit.
* Host reads never decide. They did not occur in any of these runs.

## Full run on ec76310

The full run was repeated on the RTL of ec76310, which keeps two tables in
each EBR (117 RAM arrays, 30 of them tables), keeps the banks' held
registers apart, registers the pairs' CRC term once more and registers the
training settings beside each engine. The testbench and the driver are
those of the section below. The run met no relock and no lock change.

```
make -C tb/fault run        (python3 run_faults.py ... --stride 1 --ram-samples 2 --processes 5)
runs 5, wall time 516 s
flip-flop bits injected 9129, masked and healed 9129, not masked 0, not healed 0
RAM kind          RAMs injected   masked  repaired restored    swept  counted   failed  median us
deskew unused       13       13       13        13       13        -       13        0        3.0
deskew used         13       13       13        13        6        -        6        0        0.3
histogram            4        8        8         8        7        7        8        0        0.5
history             53      106      106       106       28        0        0        0       20.5
readout_buffer      14       28       28        28       17       16       16        0       98.0
register_bus         3        6        6         6        6        -        6        0     1536.4
table               30       60       60        60       60        -       60        0        0.9
simulated time: reference to 8898000000 ps, latest injection log to 8819604514 ps, past 2^32 ps
clock or link lock changes after the injection start: 0
9363 passed, 0 failed
```

| Unit | Flip-flop bits | Masked and healed |
|---|---|---|
| `u_regbus` | 2,913 | 2,913 |
| `u_registers` | 2,226 | 2,226 |
| `u_receivers` | 1,836 | 1,836 |
| `u_readout` | 1,524 | 1,524 |
| `u_clocks` | 498 | 498 |
| `u_transmitters` | 87 | 87 |
| `u_board_registers` | 45 | 45 |

Every upset passed. The histogram failure of the run below did not recur,
but only because this run drew other words: the judge still cannot tell a
read-modify-write that read the bin before the upset from one that read
it after, so the case stays open (see The histogram failure). What the
section below lists as not covered holds for this run as well.

## Full run on 3ca98da

The run was made with the testbench and driver of commit 3ca98da, whose RTL
is that of 788f3b7. The fault list of that RTL holds 233 copy sets with
9,129 flip-flop bits (all three copies counted) and 147 RAM arrays:

| Unit | Copy sets | Flip-flop bits | RAM arrays |
|---|---|---|---|
| `u_regbus` | 19 | 2,913 | 3 |
| `u_registers` | 70 | 2,226 | 4 |
| `u_receivers` | 100 | 1,836 | 13 |
| `u_readout` | 29 | 1,524 | 67 |
| `u_clocks` | 6 | 498 | |
| `u_transmitters` | 5 | 87 | |
| `u_board_registers` | 4 | 45 | |
| `u_datapath` | | | 60 |

Every RAM kind of the specification's memory table is in the list: 60
tables, 13 deskew RAMs (one per link), 4 histogram RAMs, 53 history RAMs, 14
readout buffer RAMs and the 3 register bus RAMs (reply RAM, header RAM and
request FIFO). No kind had to be added to `tools/fault_list.py`, and the
tool left out no array of 64 words or more.

```
make -C tb/fault run        (python3 run_faults.py ... --stride 1 --ram-samples 2 --processes 5)
runs 5, wall time 595 s
```

The build took under 3 minutes and the run 9 minutes 55 seconds of wall time,
with five injection processes and the reference, so six simulations at once.
Each simulation ran at 15 to 18 us of simulated time a second beside other
jobs on the machine.

### Lock times and simulated time

The last link to lock is now stereo link 2, at 603.5 us. With the earlier
start at 560 us the first 43 us of upsets would have landed while it was
still training, so injection now starts at 710 us:

```
L 545308513 reference_good=1 locked=1111111111011
L 603468513 reference_good=1 locked=1111111111111
S 710000000 locked=1111111111111 reference_good=1
```

The longest process ended at 10,491.6 us and the reference was stopped at
10,762 us, both past 2^32 ps (4,295 us). No process logged a change of
`reference_good` or of a link lock after the start, so there was no relock
in the run. The PLL model now keeps its edge times in 64-bit variables, and
the wrap at 2^32 ps that the earlier full run found is gone.

### Sharing among the processes

The driver gave out the RAMs by instance, longest estimate first, and then
cut the flip-flop slots into ranges that even out the estimates:

| Process | Flip-flop upsets | RAMs | Estimate | Ended at |
|---|---|---|---|---|
| 0 | 0 to 1,815 | header RAM, 1 buffer, 14 history, 2 deskew, 1 histogram | 11.66 ms | 9,404 us |
| 1 | 1,816 to 3,631 | reply RAM, 1 buffer, 14 history, 2 deskew, 1 histogram | 11.66 ms | 10,492 us |
| 2 | 3,632 to 5,463 | request FIFO, 1 buffer, 13 history, 4 deskew, 1 histogram | 11.66 ms | 5,288 us |
| 3 | 5,464 to 7,296 | 60 tables, 4 buffer, 2 history, 2 deskew | 11.66 ms | 5,676 us |
| 4 | 7,297 to 9,128 | 7 buffer, 10 history, 3 deskew, 1 histogram | 11.66 ms | 7,158 us |

The estimates are upper bounds, and the register bus RAMs set the run time.
A sample of the reply or header RAM can wait for most of the 4.7 ms pass of
their sweep.

### Results

```
flip-flop bits injected 9129, masked and healed 9129, not masked 0, not healed 0
RAM kind          RAMs injected   masked  repaired restored    swept  counted   failed  median us
deskew unused       13       13       13        13       13        -       13        0        3.1
deskew used         13       13       13        13        4        -        9        0        0.4
histogram            4        8        8         8        6        4        7        1        0.8
history             53      106      106       106       29        0        0        0       19.0
readout_buffer      14       28       28        28       17       13       13        0      111.7
register_bus         3        6        6         6        6        -        6        0     2420.8
table               60      120      120       120      120        -      120        0        0.9
simulated time: reference to 10762400000 ps, latest injection log to 10491580514 ps, past 2^32 ps
clock or link lock changes after the injection start: 0
FAIL 9203 ram u_registers.u_histograms.u_time.g_word[1].u_ram.memory 52 3 histogram: corrected count moved by 0, expected 1
9422 passed, 1 failed
```

| Unit | Injected | Masked at the pins | Healed | Failed |
|---|---|---|---|---|
| `u_regbus` | 2,913 | 2,913 | 2,913 | 0 |
| `u_registers` | 2,226 | 2,226 | 2,226 | 0 |
| `u_receivers` | 1,836 | 1,836 | 1,836 | 0 |
| `u_readout` | 1,524 | 1,524 | 1,524 | 0 |
| `u_clocks` | 498 | 498 | 498 | 0 |
| `u_transmitters` | 87 | 87 | 87 | 0 |
| `u_board_registers` | 45 | 45 | 45 | 0 |
| all | 9,129 | 9,129 | 9,129 | 0 |

In the RAM table "repaired" means the word was a clean code word again,
"restored" that it also held its old value, "swept" that only the sweep
wrote it (history, buffer and histogram RAMs, where the testbench sees the
writes) and "counted" that the corrected count moved by one.

| RAM kind | RAMs | Injected | Masked | Repaired or rewritten | Counted | Failed | Longest wait |
|---|---|---|---|---|---|---|---|
| table | 60 | 120 | 120 | 120 | 120 | 0 | 1.3 us |
| deskew, used rows | 13 | 13 | 13 | 13 | 9 | 0 | 0.5 us |
| deskew, unused rows | 13 | 13 | 13 | 13 | 13 | 0 | 3.5 us |
| histogram | 4 | 8 | 8 | 8 | 7 | 1 | 2.4 us |
| history | 53 | 106 | 106 | 106 | 0 | 0 | 41 us |
| readout buffer | 14 | 28 | 28 | 28 | 13 | 0 | 1,156 us |
| reply RAM | 1 | 2 | 2 | 2 | 2 | 0 | 3,209 us |
| header RAM | 1 | 2 | 2 | 2 | 2 | 0 | 4,685 us |
| request FIFO | 1 | 2 | 2 | 2 | 2 | 0 | 1,730 us |
| all | 147 | 294 | 294 | 294 | 168 | 1 | |

Every flip-flop upset was masked at the pins and the three copies agreed
again at the end of its slot. Every RAM upset was masked at the pins, every
word was clean again well inside the 10 ms time-out, and no upset moved the
uncorrectable count.

Each deskew RAM got one upset in a used row and one in an unused row, with
the bit drawn over the whole stored width. Bits 64 to 71 of the stereo rows
were hit twice (link 5 bit 67 and link 6 bit 68). The unused rows were each
repaired by the unused-row check within 3.5 us and counted exactly once. Of
the used rows, 9 were read and counted before the slot was written again,
and 4 were written over first.

Every table upset was repaired by the scrubber and counted exactly once. All
six register bus upsets were repaired by the sweep and counted once, the
request FIFO words too, since with no request every FIFO word is outside the
live window.

The history, buffer and histogram RAMs now tell the testbench which port
wrote the word. All 106 history words were written over by the next frames
within 41 us, 29 of them with the same data, before the sweep reached them,
so none was counted and the history sweep itself was not exercised. Of the 28 buffer
words, 13 were written only by the sweep, and each of those was counted
once. The other 15 were written over by new events (4 with the same data).
In the run on e058332 the 5 buffer words that came back to their old value
without a count could not be told from an uncounted repair. Here every such
word shows an owner write. Of the 8 histogram words, 4 were written only by
the sweep and each was counted once, and 4 were written by the
read-modify-write, of which 3 had been read and counted first.

### The histogram failure

Upset 9203 flipped bit 3 of word 52 of the time histogram's high-word RAM
(`u_time.g_word[1]`) at 10,489.56 us. The word was clean again at the next
edge, 8 ns later, with its old value, and no count moved. The same word and
bit (upset 9417 of the run on e058332, at 13,391.6 us) was repaired and
counted once.

The high word of a bin changes only on a carry from the low word, so the
read-modify-write writes most high words back unchanged. The upset landed
after the read-modify-write had read bin 52 and before its write-back, which
came on the next edge. The write-back carried the count read before the
upset and put the old word back before any read could see the error. The
check line shows that write, from the read-modify-write's own result
(`writes=1`) and not from the sweep:

```
I 9203 10489564514 ram u_registers.u_histograms.u_time.g_word[1].u_ram.memory 52 3 histogram
C 9203 10490212514 repaired=1 restored=1 wait_ps=8000 corrected=0 uncorrectable=0 unused=0 writes=1
```

Nothing reached the pins and the bin holds the right count, but the judge of
that run required exactly one count for every histogram upset, and this one
was removed without a count. The RTL was not changed, and the run stays
failed as recorded. The judge now decides the case from the port accesses
(see Full run on 3f434ee). The testbench counts the read-modify-write reads
of the bin that were made before the upset and not yet written back, and
finds the first access after the upset that could repair the word or count
it. When that is the write-back of such a read, no count is needed and the
word must hold the word written. When a read that takes the RAM word comes
first, exactly one count is still needed. The log of upset 9203 was written
before the testbench recorded these accesses, so it cannot be judged again,
but the `window` target reproduces the same sequence on purpose.

### Process sharing does not hide failures

The unprotected sample went through the shared path with three injection
processes. It forces the same bit into all three copies of the link enable
register, and both of its upsets reached the pins. The driver restarted the
process that held them after each finding, so the sample took five runs:

```
make -C tb/fault unprotected UNPROTECTED_PROCESSES=3
runs 5, wall time 141 s
flip-flop bits injected 435, masked and healed 433, not masked 2, not healed 0
FAIL 409 flop u_registers.u_link_enable.g_copy[*].u_copy.q 0 6 forced: outputs differ from the reference from 852800000 ps
FAIL 410 flop u_registers.u_link_enable.g_copy[*].u_copy.q 2 1 forced: outputs differ from the reference from 710000000 ps
433 passed, 2 failed
```

This was run on the build of 3ca98da (and before on e058332, with the same
result), and the target passes because the driver reports the link enable
upsets at the pins. The lock changes in its summary are the disabled links. The final judge also
fails a run when a flip-flop slot of the list has no judged upset, when a
RAM got no upset, or when an upset that followed a finding was not injected
again.

### Other runs on the same RTL

| Run | Testbench | Wall time | Result |
|---|---|---|---|
| full run | 7a27055, every process started its RAM draws from one seed | 554 s | 9,423 passed, 0 failed |
| full run | e058332, a seed per RAM | 883 s | 9,423 passed, 0 failed |
| full run | 5729de8, writes of the history and buffer banks seen | 711 s | 9,422 passed, 1 failed |
| full run (above) | 3ca98da, writes of the histograms seen too | 595 s | 9,422 passed, 1 failed |
| smoke | 5729de8 | 82 s | 440 passed, 0 failed |
| smoke | 3ca98da, beside a second simulation | 95 s | 440 passed, 0 failed |
| focus | e058332 | 90 s | 514 passed, 0 failed |

The runs on 5729de8 and 3ca98da injected the same upsets at the same times
and logged the same check lines apart from the histogram writes, and the
same histogram upset failed in both. The two earlier full runs drew other
table and deskew words, and their histogram samples were all counted. On
7a27055 the three processes that held the register bus RAMs drew the same
random numbers (word 507 of the reply RAM and the FIFO, 251 of the header
RAM), which is why each RAM now has its own seed. On e058332 the readout
buffer estimate of 30 us a sample left one process running to 13.4 ms, and
the estimate is now 600 us. The smoke sample takes 82 s, against 137 s in
the earlier record.

### Not covered

* The run is on the RTL, not on the release netlist that the requirement
  names. No routed netlist meets timing yet, so there is no release netlist
  (README, known issue 1), and the testbench reaches into the RTL
  hierarchy. That synthesis keeps three flip-flops for each protected bit
  is checked on the netlist by `tools/check_tmr.py` only.
* Two words of each RAM were upset, 294 in all, not every word.
* The history sweep's repair was never exercised, because frames rewrite the
  whole history every 41 us and the sweep's pass takes 4.3 ms. An upset
  while frames stop (reference loss, relock) would reach it.
* The register bus carried no request, so the request FIFO was only upset
  outside its live window and the reply and header RAMs only while the
  engine was idle.
* Upsets landed 1 ps after a clock edge only, in steady running, and the
  receivers' training and the supervisor's other steps saw upsets only in
  their idle values.
* The datapath registers and the single registers that the specification
  leaves unprotected were not injected, and no double upset was injected.
* The branch was cut from 788f3b7. Main has since changed
  `rtl/readout/readout_bank.sv` (the held addresses now come from a
  `kept_register`, same names), `rtl/control/table_access.sv` and
  `rtl/datapath/dsp_multiply.sv`, and this run says nothing about those
  commits.

## Earlier RTL: fault list of the first full run

The first full run used one build of an earlier RTL, whose fault list held
197 copy sets with 6,039 flip-flop bits (all three copies counted) and 146
RAM arrays:

| Unit | Copy sets | Flip-flop bits | RAM arrays |
|---|---|---|---|
| `u_registers` | 70 | 2,226 | 4 |
| `u_receivers` | 85 | 1,710 | 13 |
| `u_readout` | 28 | 1,476 | 67 |
| `u_clocks` | 6 | 498 | |
| `u_transmitters` | 4 | 84 | |
| `u_board_registers` | 4 | 45 | |
| `u_datapath` | | | 60 |
| `u_regbus` | | | 2 |

That build took about 6.5 minutes, and the simulation ran at 6 to 8 us of
simulated time a second.

## Earlier RTL: lock times of the stimulus

With the short training sweep that the testbench forces (`FRAMES_PER_TAP` 4, `TAP_STEP` 15), the
timing link locks at 154 us and the last link at 457 us (commit 7b3e206), before injection starts
at 560 us. Stereo link 1 failed its first turn and locked in its second, after the other left
links.

## Earlier RTL: full run

```
python3 run_faults.py --binary build/fault/obj/fault_tb --out build/fault/run \
    --stride 1 --ram-samples 2 --split --ram-timeout-ps 5000000000
```

This is the `run` target with the RAM time-out cut from 10 ms to 5 ms, so
that the run would end in a few hours. It started with three
processes: the reference, the flip-flop upsets and the RAM upsets. The
flip-flop process stopped after 21 minutes at upset 3113, and the RAM
process was stopped after 35 minutes, both described below. The logs were
then judged with `run_faults.py --judge`, which compares finished logs with
the reference without running anything.

### Flip-flops

Every one of the 6,039 flip-flop bits was injected once. Upsets 0 to 3112
ran in the flip-flop process until it stopped at upset 3113 (see the
findings), and upsets 3113 to 6038 ran again in a process of their own.
Judged together against the reference
(`run_faults.py --judge inject_0_0.log inject_rest.log`):

```
flip-flop bits injected 6039, masked and healed 6021, not masked 0, not healed 18
FAIL 45 flop u_clocks.supervision.g_copy[*].prescaler.count 0 0 single: copies still differ at the end of the slot
...
FAIL 62 flop u_clocks.supervision.g_copy[*].synchronizer.stable 2 0 single: copies still differ at the end of the slot
```

| Result | Bits |
|---|---|
| injected | 6,039 |
| masked at the outputs | 6,039 |
| not masked | 0 |
| masked and healed | 6,021 |
| masked, copies still differ after 1.2 us | 18 |

The 18 are the 12 flip-flops of
`u_clocks.supervision.g_copy[*].prescaler.count` (4 bits in each of three
copies) and the 6 of `u_clocks.supervision.g_copy[*].synchronizer.meta` and
`.stable`. Upsets 0 to 3112 landed in steady running, the last at
4,294.4 us, 0.9 us before the first relock began, and the outputs matched
the reference through the relock up to 6,449 us, where that process
stopped. Upsets 3113 to 6038 also landed in steady running, in a process that
ended at 4,071 us.

### RAM words

The RAM process covered the tables, the readout buffer and the history, and
had started on the deskew RAMs, when we stopped it at 18.05 ms of simulated
time (about 35 minutes) to bound the run time. The register bus RAMs,
the histograms and 24 of the 26 deskew samples were not reached. Judged
against the reference up to that point:

```
RAM kind         injected   masked  repaired  counted   failed
deskew                  2        2         1        0        1
history               106      106       106        0        0
readout_buffer         28       28        28       13        0
table                 120      120       120      120        0
FAIL 6294 ram u_receivers.g_link[0].deskew.ram.memory 63 35 deskew: no check line
```

| RAM kind | Instances | Injected | Masked | Repaired or rewritten | Counted | Median wait |
|---|---|---|---|---|---|---|
| table | 60 | 120 | 120 | 120 | 120 | 0.9 us |
| readout buffer | 14 | 28 | 28 | 28 | 13 | 83 us |
| history | 53 | 106 | 106 | 106 | 0 | 21 us |
| deskew | 13 | 2 | 2 | 1 | 0 | 12 us |
| histogram | 4 | 0 | | | | |
| register bus | 2 | 0 | | | | |

Every table upset was repaired by the scrubber and counted exactly once. No
history upset was counted. 66 history words were written over with new data
before the sweep came, and 40 went back to their old value without a count.
A new write of the same data (a frame whose words repeat) gives the second
result too, so the run cannot tell those 40 from a repair that was not
counted. Of the 28 readout buffer words, 13 were repaired and counted once,
10 were written over by new events, and 5 went back to their old value
without a count, with the same caveat. No upset
moved the uncorrectable count. The RAM process ran through the PLL model's
relocks at 4.3, 8.6 and 12.9 ms, and 10 history and 1 readout buffer upsets
were injected during one; they were masked and repaired like the others.

The open deskew sample (upset 6294) hit word 63 of link 0, which is row 7 of
slot 7. The deskew writer fills only the rows a link word needs, and the
reader reads only those, so rows past the last are never written or read
again. The word was still not repaired 1.86 ms after the upset when the run
was stopped, the last 0.87 ms of it during a relock. An upset there is
never read, but it is never repaired either, against the requirement that
every RAM word is scrubbed.

One earlier trial run of a previous build (`+stride=100000 +ram_samples=1
+rams_per_kind=1`, without a reference to compare against) did reach the
other kinds: a reply RAM word of the register bus was repaired by its sweep
after 1.64 ms and counted once, and a histogram word was repaired after
0.9 us and counted once.

## Earlier RTL: findings

**The reference prescalers never heal.** The three `reference_prescaler`
counters in `u_clocks.supervision.g_copy[*].prescaler` run free on `ref_clk`
and take no vote, so an upset leaves its copy shifted in phase for good. All
12 prescaler bits were masked at the outputs but failed the heal check. The
six upsets in the prescalers' own synchronizers
(`g_copy[*].synchronizer.meta` and `.stable`) that followed also failed it,
because by then the three prescaler toggles were already out of step, not
because the synchronizers keep an upset. A phase shift does not change the
edge count over a frequency window, so loss detection is not affected, but
the copies do not agree again as the protection asks. Either the prescalers
take a vote, or the protection document states that they are exempt.

**The PLL model loses lock at 4.295 ms.** `sim/primitives/EHXPLLL.v` keeps
`last_edge` and `lock_at` in 32-bit `integer` variables. After 2^31 ps the
stored edge time is negative, and at 2^32 ps (4,294,967 ns) it wraps to a
small value, so the starvation check sees no reference edge for 4.29 ms and
drops `LOCK`. Every run, the reference too, then loses the reference at
4,295.3 us and relocks at about 6.67 ms, and again at every further multiple
of 2^32 ps. The L lines of the logs show it:

```
L 4295276513 reference_good=0 locked=1111111111111
L 6459594556 reference_good=1 locked=0000000000000
L 6667522556 reference_good=1 locked=1111111111111
```

Any top-level simulation longer than 4.29 ms sees these relocks. They are
the same in the reference and the injection run, so the comparison still
holds, but upsets injected then land during a relock and not in steady
running.

**A negative delay stopped the flip-flop run.** The slot of upset 3113 (a
tap setting copy of link 6, clocked by the link's sclk) began at 4,295.6 us,
just as the relock stopped that clock. The testbench waited for the copy's
next edge, which came at 6,449 us, after the end of the slot, and then asked
for a negative delay. Verilator stopped with "Encountered
process that should've been resumed at an earlier simulation time". The
testbench now skips the wait when the slot is already over. We ran upsets
3113 to 6038 again in their own process with the same binary
(`+first=3113 +last=6039`), which ends at 4.07 ms, before the first relock.

## Earlier RTL: checks seen to fail

The unprotected and smoke runs below used the build before the full run's,
whose list held 6,009 flip-flop bits.

The check fails when protection is removed. With
`+unprotect=u_registers.u_link_enable.g_copy[*].u_copy.q` the testbench
flips the same bit in all three copies of the link enable register, and both
link enable bits in the smoke sample reach the pins. We ran the smoke sample
against the smoke run's reference rather than a new one, since the settings
are the same (the `unprotected` target runs its own):

```
$ python3 run_faults.py --binary build/fault/obj/fault_tb --out build/fault/unprotected --stride 21 \
    --ram-samples 1 --rams-per-kind 1 --skip-kind register_bus \
    --reference build/fault/smoke/reference.log --unprotect 'u_registers.u_link_enable.g_copy[*].u_copy.q'
runs 3, wall time 268 s
flip-flop bits injected 287, masked and healed 285, not masked 2, not healed 0
FAIL 261 flop u_registers.u_link_enable.g_copy[*].u_copy.q 1 2 forced: outputs differ from the reference from 873200000 ps
FAIL 262 flop u_registers.u_link_enable.g_copy[*].u_copy.q 2 10 forced: outputs differ from the reference from 560000000 ps
290 passed, 2 failed                                                     (exit 1)
```

After each of the two the driver started the injection run again from the
next upset, so the whole sample took three runs.

`tools/fault_list.py` fails on a tree with copy 2 of every `tmr_register`
removed, and on a design without copies:

```
$ python3 tools/fault_list.py build/fault/tree_missing_copy.json --quiet
fault_list: u_registers.u_z_window u_copy.q: copies [0, 1] present, expected 0, 1 and 2
fault_list: FAIL, 94 errors                                             (exit 1)
$ python3 tools/fault_list.py build/fault/tree_decision/Vdecision.tree.json --top decision --quiet
fault_list: no flip-flop below a g_copy[N] scope, the list is empty
fault_list: no RAM array found
fault_list: FAIL, 2 errors                                              (exit 1)
```

The first smoke run failed before any upset, because the output monitor
declared the time of a change as a static variable, initialized once, so
every change fell into window 0. With `automatic` the two runs agree window
for window.

| Smoke run | Result |
|---|---|
| before the fix | `outputs differ from the reference in window 0, before any upset`, 0 passed, 1 failed |
| after the fix | 292 passed, 0 failed, 196 s |
| after the negative-delay guard, later RTL (6,075 flip-flop bits) | 295 passed, 0 failed, 137 s |

```
flip-flop bits injected 287, masked and healed 287, not masked 0, not healed 0
RAM kind         injected   masked  repaired  counted   failed
deskew                  1        1         1        0        0
histogram               1        1         1        1        0
history                 1        1         1        0        0
readout_buffer          1        1         1        0        0
table                   1        1         1        1        0
292 passed, 0 failed
```

## Earlier RTL: focus run of the clock unit, frame-timing flag and unused deskew rows

The focus run was made on commit 486b31a and again on 286834c, which only
registers the deskew check's slot compare, with the same figures (wall time
161 and 188 s). Three changes answer the findings above: the reference
prescalers count on from the vote of all three, the transmit frame-timing
flag is a `tmr_register`, and the deskew rows past a slot's last row are
checked one a frame and rewritten with zero by the writer when found wrong
(`doc/specification.rst`, Supervisor, Transmitters and the latency, Deskew
slots). The fault list of that RTL holds 199 copy sets and 6,078 bits. The
`focus` target upsets every bit of the six clock unit sets (498 bits) and of
the frame-timing flag (3 bits), and word 61 (slot 7, row 5, unused on every
link) of all 13 deskew RAMs:

```
make -C tb/fault focus
runs 1, wall time 161 s
flip-flop bits injected 501, masked and healed 501, not masked 0, not healed 0
RAM kind         injected   masked  repaired  counted   failed
deskew                 13       13        13       13        0
514 passed, 0 failed
```

| Upsets | Full run, earlier RTL | Focus run |
|---|---|---|
| prescaler counts (12 bits) | masked, none healed | masked and healed |
| prescaler synchronizers (6 bits) | masked, none healed | masked and healed |
| rest of the clock unit (480 bits) | masked and healed | masked and healed |
| frame-timing flag | not in the list (single flop) | 3 of 3 masked and healed |
| unused deskew rows | 1 sample, not repaired after 1.86 ms | 13 of 13 repaired after 0.63 to 2.56 us, each counted once |

The judge now requires a count of exactly one for an upset in an unused
deskew row. It failed on the first focus run, whose testbench read RAM
words into 64 bits. The flips in bits 66 and 68 of the 72-bit rows of links 0
and 1 were invisible to that read, so the word looked repaired one edge
later, and the real count came in the next sample's window:

```
FAIL 501 ram u_receivers.g_link[0].deskew.ram.memory 61 66 deskew: corrected count moved by 0, expected 1
FAIL 502 ram u_receivers.g_link[10].deskew.ram.memory 61 32 deskew: corrected count moved by 2, expected 1
510 passed, 4 failed
```

The testbench reads 128 bits since, and `tools/fault_list.py` fails on a
wider RAM. With the read width set back to 64 in a copy of the tool, the
list of the same tree fails on the eight stereo deskew RAMs:

```
fault_list: u_receivers.g_link[7].deskew.ram.memory is 72 bits wide, more than the testbench reads (64)
fault_list: FAIL, 8 errors                                              (exit 1)
```

Every earlier run had the same 64-bit read, so their stereo deskew samples
with a bit above 63 were judged on a word they could not see. The smoke
sample (`make -C tb/fault smoke`) passes on the build of 286834c, 295 passed
and 0 failed, its deskew word counted once.

## Earlier RTL: not checked

* `make -C tb/fault run` has not run to its end. The flip-flop part is
  complete, from two processes. The RAM part lacks the histograms, the
  register bus RAMs and 24 of 26 deskew samples, and a full pass needs more
  than the 35 minutes we had, mostly for the 4.2 ms reply RAM sweep and the
  5 ms time-outs on words that are never repaired.
* The RAM time-out was 5 ms in this run, not the specification's 10 ms.
* The request FIFO of the register bus was never injected in a finished
  sample. Its document says it is not scrubbed, so an upset there would stay
  until the next request overwrites it.
* Upsets landed 1 ps after a clock edge only, with no register bus traffic,
  and the receivers' training and the supervisor's other steps only saw
  upsets in their idle values (apart from RAM upsets during the relocks).
* The testbench with the negative-delay guard passed the smoke sample
  (above), but the full run used the build before the guard, and no run has
  yet gone through a relock with it.
* A second short run of the earlier build (one word per RAM kind, without
  deskew) injected reply RAM word 260 of the register bus at 745 us. It was
  not repaired by 4,295 us, when the PLL model's relock began, and we
  stopped it there. The 4.2 ms sweep pass had not quite elapsed, so this
  says nothing either way.
