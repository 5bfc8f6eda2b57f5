# Out-of-context timing of the readout unit

The readout top (`rtl/readout/readout.sv`: history, buffer, copy, sender and both sweeps) was synthesized alone and placed and routed out of context at 167 MHz, a third above `core_clk`. The target is not met. The best figure is 154.6 MHz on seed 1 and 149.2 MHz on seed 2, up from 116.8 MHz, and it comes from the heap placer with a heap timing weight of 30. The static placer never legalizes the `DP16KD` instances of this unit (see run 8 below), so every run since run 10 uses `--placer heap`.

```
make -C tb/unit/readout ooc SEED=1
make -C tb/unit/readout ooc SEED=2
# yosys: read_slang -D SYNTHESIS --keep-hierarchy --top readout rtl/readout/dp16kd_blackbox.sv ...
#        setattr -mod -set keep_hierarchy 1 tmr_copy*; synth_ecp5 -nowidelut -top readout
# nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer heap
#              --placer-heap-timingweight 30 --seed N --freq 167
```

## Runs

| Run | Change before the run | LUT4 | FF | Fmax (MHz) | Worst path |
|---|---|---|---|---|---|
| 1 | first lint-clean top | 11,331 | 5,202 | 64.9 | sender read address, a division of the block index by 10 |
| 2 | read addresses from a constant table | 11,179 | 5,236 | 92.8 | copy start, queue entry multiplexer and two subtractions into the triplicated state |
| 3 | queue entry, accepted frame and frame checks registered | 11,230 | 5,381 | 95.9 | copy state through the sweep's arbitration to an EBR clock enable |
| 4 | bank commands registered next to the EBRs | 11,166 | 6,205 | 109.3 | queue pointers, full flag and the skipped counters |
| 5 | full flag and skip pulse registered, owner commands one register ahead of the sweep | 11,257 | 6,803 | 111.9 | buffer sweep, bank multiplexer of owner bits into the triplicated state |
| 6 | owner commands three registers ahead, sweep gathers them in two stages | 11,229 | 7,956 | 108.5 | EBR output (4.26 ns without output register) through the bank select |
| 7 | EBR outputs registered before the select | 11,511 | 8,694 | 119.7 | EBR output to that register, 3.9 ns of route |
| 8 | `DP16KD` instances with `REGMODE_B = "OUTREG"` | | | none | static placer: RAM overlap stays near 39 %, stopped after 11 min |
| 9 | all `DP16KD` ports tied, clock mux parameters given | | | none | static placer: same, stopped |
| 10 | history banks register the EBR select before the decode | 10,044 | 6,498 | none | static placer: RAM overlap stays at 41.8 %, stopped after 8 min |
| 10, heap | same netlist, `--placer heap` | 10,044 | 6,498 | 116.8 | buffer bank: EBR output register through the SECDED decode |
| 11 | decode split behind a register of partial syndromes, sender fetches one block ahead | 10,394 | 7,403 | 118.0, 118.0 | copy done into the queue pointers, a part writer's step into its own enable |
| 12 | four owner registers and one for the sweep's commands, copy owns its pointer and registers its buffer writes | 10,441 | 8,337 | 117.4 | result writer's step into its own enable, 2.0 and 2.5 ns routes |
| 13 | writer rows shift without an enable, writer and copy state written every cycle, one-hot allocation slot, queue entry to the copy in two stages, sweep's next address and the sender's block registered | 10,474 | 8,519 | 125.0, 136.8 | copy state, waiting-event check against the queue's allocation pointer |
| 14 | descriptor spare bits checked a cycle early, hand-over pulses triplicated, queue and buffer inputs registered | 10,531 | 8,516 | 146.6, 141.9 | copy state, same check |
| 14, weight 30 | same netlist, `--placer-heap-timingweight 30` | 10,531 | 8,516 | 151.9 | |
| 15 | syndrome registered in place of partial syndromes, copy frame arithmetic and block kinds registered, sweep selects the checked word from a plain bank copy | 10,481 | 8,437 | 125.3, 139.6 | copy state, same check |
| 16 | local triplicated pointer copies, queue entries written a cycle after allocation | 10,614 | 8,528 | 143.1, 137.3 | full flag through the slot count |
| 16, weight 30 | same netlist, seed 1 | 10,614 | 8,528 | 151.4 | copy state through the voted copy pointer |
| 17, weight 30 | copy waits on a triplicated pending flag and rests a cycle after each event, sweep registers its repair decision at the check | 10,607 | 8,516 | 145.8, 149.6 | copy state, its step through the step decode |
| 18, weight 30 | copy flags the cycle counts that end a step a cycle ahead | 10,619 | 8,520 | 154.6, 149.2 | copy state, the voted copy pointer through its increment |

Runs 1 to 10 give nextpnr's counts before packing. From run 11 the LUT4 and FF columns are the packed `TRELLIS_COMB` and `TRELLIS_FF` counts of nextpnr, and two Fmax figures are seeds 1 and 2. Every run used 67 DP16KD.

## Area rework

The whole image did not fit the device, so the readout was cut next. Its triplicated registers
that are written every cycle were `tmr_register` instances with the write enable tied high. The
constant cannot reach into the kept copies, so every copy kept its feedback multiplexer, two LUT4 a
bit. They are now `tmr_load_register` (`rtl/common`), whose copies load every cycle with the hold
folded into the next value from the voted state. The buffer banks return the raw word and its
syndrome, and each reader corrects the bank it picked, so one correcting stage serves a reader
instead of one a bank.

| Run | Change before the run | LUT4 | FF | Fmax (MHz) | Worst path |
|---|---|---|---|---|---|
| 19, weight 30 | always-loaded triplicated registers, buffer words corrected after the bank pick | 7,032 | 8,274 | 163.5, 161.1 | copy state through the voted step into the frame multiplexer, 0.13 ns over |

Synthesized alone the unit went from 10,497 to 6,910 LUT4 equivalents (LUT4 plus twice CCU2C) with
the same 67 DP16KD and no distributed RAM. The static placer was not run.

## Cause and fix

The decode behind the buffer's EBR output register took seven LUT levels. The banks now register the syndrome beside the raw word and correct in the next stage. With the output register in use the EBR gives its data 0.72 ns after the clock, so the two XOR levels of the syndrome fit behind it (run 15; run 11 used partial syndromes as in the table RAMs, with one level there and five after). The extra cycle did not fit the sender's ten-cycle block schedule, so the sender now fetches one block ahead: it reads the next block's words on steps 9 to 2, sets them aside on step 9 and forms the previous block on step 8. Blocks leave one frame later than before and still in consecutive frames.

A longer read also lengthened the copy's records, and the `oldest` test caught what that costs. At 21 cycles a record, the newest frame of a seven-frame window at age 500 reached age 510 before its decision and was reported absent:

```
ERROR at cycle 9500: record 6 header 5ffd6f1800000, frame ffd6f
copy 2: 134 cycles
```

The copy now sends the read of slot 0 with its decision and moves to the next frame once the last read of a record is out, so a record takes 18 cycles even with the copy's reads at ten cycles.

With the decode gone, the worst paths were spread over the whole unit, and the single critical path in the log no longer showed where to work. A script over nextpnr's `--detailed-timing-report` listed 2,342 endpoints over 6 ns in run 12. The largest group, about 1,100, were the row registers of the part writers, whose shift enable came from the triplicated step and fanned out to every row. The rest were triplicated loops whose voted state went through a compare into the copies' enables, and signals crossing between units into triplicated state (copy done, the queue's allocation pointer, the sender's header and trailer pulses). The fixes were registers ahead of the triplicated state, local triplicated copies of the pointers a unit only watches, and write enables tied high where the next state already holds the old value. Run 16 with weight 30 left 95 by the same script.

The sweep's commands used to reach the banks through a multiplexer straight from its voted state. They now pass one register, and the owners' commands pass four, so the sweep still gathers a cycle's traffic over two stages before it decides. The `reset` test then failed on a miss event (`read and write of word 56 in one cycle`): the sender read the descriptor in the cycle in which the copy's write of it reached the bank. The same collision was possible before at one phase. A miss event now hands its slot over only when its descriptor has passed the write registers.

The heap placer's timing weight of 30, in place of 10, gave 5 to 8 MHz on the same netlist (runs 14 and 16), so the `ooc` target uses it. Between netlists the figure moves by about as much from placement alone (runs 16 to 18), so a single run says little about a small change.

Before (run 10, heap) and after (run 18, seed 1):

```
Info:   clk-to-q  0.72  0.72 Source u_buffer.g_bank[12].u_bank.g_ram[0].u_ebr.DOB8
Info: 1.98 ns logic, 6.58 ns routing
ERROR: Max frequency for clock 'core_clk': 116.84 MHz (FAIL at 167.00 MHz)

Info:   clk-to-q  0.40  0.40 Source u_copy.u_state.g_copy[0].u_copy.q_TRELLIS_FF_Q.Q
Info:    routing  1.81  2.21 Net u_copy.u_state.copy[130] (55,14) -> (34,19)
Info:    routing  2.01  4.39 Net copy_pointer[0] (34,19) -> (56,14)
Info: 1.62 ns logic, 4.85 ns routing
ERROR: Max frequency for clock 'core_clk': 154.61 MHz (FAIL at 167.00 MHz)
```

## Not met and not checked

- 167 MHz is not met. The best figure is 163.5 MHz (seed 1) and 161.1 MHz (seed 2) in run 19, both above the 125 MHz of `core_clk`. The remaining paths are triplicated loops of the copy and of both sweeps, voted state through two or three levels of next-state logic into copies that the placer puts apart, 0.3 to 0.6 ns over. In run 18 the copy pointer's voter sits 20 columns from the copies, pulled towards the queue and the sender, which read it.
- The static placer was not run again. It stalled on these `DP16KD` instances in runs 8 to 10, and why was not found. The heap result does not replace the required static run.
- Hold is not reported by nextpnr out of context and was not checked. Only two seeds were run.
- The endpoint counts above come from a script kept with the build products, which reads nextpnr's per-net figures with a simplified delay model. They guided the work and are not sign-off figures.
- The `DP16KD` connections are checked only by synthesis and place and route. The unit tests simulate a behavioural model of the same read pipeline.

## Overhead cut and the shared frame phase

The requirements give the group of history, readout and register bus 4,000
LUTs and 60 RAMs. Netlist 8 of `runs/full-size.md` has 6,067 LUT4
equivalents and 67 DP16KD in the readout alone, and 3,771 in the register
bus. To see where the readout's LUTs go, we synthesized it with every
readout module kept (`make -C tb/unit/readout count`, which sums the cells
under each instance with `count_cells.py` and checks the sums against
yosys' own total). Kept modules cannot share logic, so these totals are
higher than the flattened unit, but they show where the logic sits.

| Instance | LUT eq. 83b7402 | FF | LUT eq. after | FF | Change |
|---|---|---|---|---|---|
| history banks and owner registers | 2,141 | 3,386 | 1,945 | 3,718 | repairs through port B, ORed return |
| link part writer | 1,015 | 1,035 | 1,015 | 1,035 | |
| result part writer | 296 | 363 | 296 | 363 | |
| decision part writer | 125 | 144 | 125 | 144 | |
| history sweep | 678 | 178 | 432 | 155 | no bank pick, move flags |
| buffer banks and owner registers | 800 | 2,071 | 542 | 2,389 | repairs through port B, ORed return |
| buffer sweep | 618 | 166 | 344 | 145 | no bank pick, move flags |
| queue | 857 | 936 | 854 | 937 | full flag from the voted count |
| copy | 500 | 558 | 501 | 559 | last record flag |
| sender | 748 | 510 | 550 | 476 | no bank pick |
| top | 6 | 0 | 6 | 0 | |
| total | 7,784 | 9,347 | 6,610 | 9,921 | |

The "after" columns are those of run 26 below.

Most of the overhead sat in front of and behind the banks:

- Every bank's write port took the owners' writes and the sweep's rare
  repairs through a multiplexer of address and word, 28 to 30 LUTs a bank.
  The repairs now go through port B, the read port, at the address of the
  sweep's read, and the owners reach port A directly.
- The buffer's sender and sweep and the history sweep each picked the word
  and syndrome of one bank out of fourteen, a 14-way multiplexer of 18 to
  24 bits. A bank now clears its output register in every cycle in which
  no read of it returns, so each side ORs its banks into one register, and
  the sender and the buffer sweep share it. The history sweep reads only
  in cycles without a copy read, so the OR works there as well.
- The FF count rises in the kept count because each bank registers the
  repair word itself. Flattened synthesis merges those registers, and the
  unit out of context has 16 more flip-flops than before (table below).

Left as they are: the link part writer's 960 rows, each a load-or-shift
multiplexer; the 14 correcting stages of the history banks, which the copy
needs because it reads every bank at once; the EBR select of the history
banks (three LUTs a bit for four EBRs); and the queue entries, which are
triplicated with their hold folded into the next value (about 590 LUTs for
16 entries of 13 bits). Keeping the queue in an EBR with SECDED would save
most of those, but it changes the protection of the accept queue and was
not tried.

The readout sender used to decode the core frame phase straight from the
frame counter's vote, and in run 8b synthesis had shared that decode with
the counter's next-state logic, so the counter's loop ran through the
sender. The sender now registers the phase first and decodes it from a
table (946b266). The history sweep's path in run 8f went from its voted
stage through seven LUT levels into its address. The sweep state now holds
two flags for the decide and repair stages, each decoded a cycle ahead
from the voted state, and the bank and address move on those flags. The
copy's loop (the worst path of run 19) tests its last record from a
register now, and the queue's full flag takes its count from the voted
pointers alone, with this cycle's allocation and send choosing one of
three compares at the end.

Out of context (`make -C tb/unit/readout ooc`, heap placer, weight 30,
167 MHz):

| Run | Change before the run | LUT4 | FF | Fmax (MHz) | Worst path |
|---|---|---|---|---|---|
| 19 again | none (83b7402) | 7,032 | 8,274 | 163.5, 161.1 | copy state, both seeds |
| 20 | repairs through port B, banks ORed on return | 5,949 | 8,290 | 149.6 | copy state |
| 21 | sweep moves on decide and repair flags | 5,957 | 8,302 | 162.3, 143.9 | queue full flag through the count adder, both seeds |
| 22 | allocation picks the full compare at the end (c3bc15d) | 5,953 | 8,302 | 139.4, 147.0 | copy state, both seeds |
| 23 | copy tests its last record from a register | 5,966 | 8,303 | 172.7, 163.8 | result writer step into its busy flag; queue full flag through the allocation gate 33 columns away |
| 24 | full flag kept inverted for its own loop | 5,968 | 8,304 | 154.3, 153.6 | sender state; buffer sweep flags behind the next-stage logic |
| 25 | sweep flags from the voted stage, not the next one | 5,968 | 8,304 | 156.0, 162.2 | queue pointers through two adders into the full flag; copy state |
| 26 | full flag from the voted count alone | 5,951 | 8,304 | 176.1, 151.5 | queue pointers through the count into the full flag, both seeds |

The first figure is seed 1, the second seed 2. Run 19 was repeated on
83b7402 and gave the figures of the first run 19 again, so a netlist and
seed give one result. Between netlists that differ by a few flip-flops the
figure moves by up to 20 MHz (runs 25 and 26, seed 1), and the worst path moves
between the copy, the sender, the queue and the sweeps, all of them
triplicated loops with 4.4 to 5.5 ns of routing between copies that the
heap placer puts 10 to 30 columns apart. Each change above removed the
logic that its run named, and none of them is known to have made a path
longer, but the runs cannot show a gain of a few MHz.

The unit tests pass on every step (14 tests). The nine planted faults of
`mutants.txt` are caught on the last one; two of them had to follow the
rewritten lines (the sweep's kill rule and the 16-slot limit of the
queue). Two checks were added to the bank model, a repair in the same
cycle as a read and two writes of one word, and each failed once on a
planted fault (a repair driven by every copy read, and repairs at the
copy's write address):

```
%Error: readout_bank.sv:202: Assertion failed in tb_readout.dut.u_history.g_bank[12].u_bank: readout_bank: read and repair in one cycle
%Error: readout_bank.sv:200: Assertion failed in tb_readout.dut.u_buffer.g_bank[0].u_bank: readout_bank: two writes of word 56 in one cycle
```

`count_cells.py` stops on a cell type it does not count and on sums that
differ from yosys' total. Both were tried on edited copies of the `stat`
output (a `TRELLIS_DPR16X4` line added, one LUT4 count raised by one).

In the whole image, synthesized with `make synth` from commit 27d5af6, the
readout takes 4,924 LUT4 equivalents (4,622 LUT4, 151 CCU2C), 8,303
flip-flops and 67 DP16KD, against 6,067, 8,274 and 67 in netlist 8. The
whole image has 57,750 LUT4 equivalents (47,952 LUT4, 4,899 CCU2C) and
56,293 flip-flops against 58,905 and 55,319, the difference in flip-flops
being mostly the arrival register of the aligned frame. `tools/check_tmr.py`
passes on it (193 registers, 2,009 bits). The group of history, readout and
register bus (3,808 in this netlist) is still about twice its estimate of
4,000, and the history and buffer keep their 67 EBRs against 60.

## Not met and not checked

- 167 MHz is met on two of thirteen runs since the cut (run 23 and run 26,
  seed 1). The others stay between 139 and 164 MHz, and the figure depends
  on placement more than on any change here. The last netlist (run 26)
  gives 176.1 and 151.5 MHz.
- The static placer was not run, hold is not reported out of context, and
  only seeds 1 and 2 were used.
- A port B write with `WRITEMODE_B = "NORMAL"` is taken to leave the
  port's output register alone, as the simulation model does. This was not
  checked on a device or against the primitive's timing data.
- Synthesis merges registers with equal inputs, so the history banks share
  one read address register, and banks written alike share their write
  address and repair registers. The command registers beside each bank's
  EBRs that the specification describes exist only where the inputs differ.

## Sender and history sweep ahead of their votes

The launch and centring layout of `runs/full-size.md` lost `core_clk` on
seeds 4 and 6 in the readout sender's state copies, and release 1.1 lost it
on seed 5 in the history sweep's state (9.45 ns, two hops of 1.2 ns between
bands). Both are `tmr_load_register` loops. A copy goes through its vote and
the next-state logic back into the three copies, which the flow puts in three
bands, so every LUT on the way adds a route. In the whole image of 4284592
the sender's next state took up to ten LUT levels after the copies and the
history sweep's eight.

The sender's state changes only on step 8. Its modes, block and window ends,
the increments of block, record, pointer and event number, and the pointer
that is compared with the copied pointer all come from the state itself, so
they are now formed a cycle or more ahead and the next state reads them from
registers. Step 8 itself is a registered flag. The mode flags (one a mode)
and the two pointers are triplicated in a register of their own, because an
upset there would put the sender out of step with the queue. The block
position terms and the block's uncorrectable term are single registers, like
the staged words they come from, and an upset in them spoils one event. All
of them take the reset state's values during a reset.

The sweep moved its bank and address on a decode of the voted decide and
repair flags, the voted kill flag and three registered conditions. The kill
flag is now also kept in a single register loaded with its next value, so
the move and the repair choice come from registers and the votes of the two
stage flags. The decide and repair stages leave on their flags instead of
the stage decode. The kill flag is now cleared in every stage up to the
read, where it was held, which is the same value because the first settle
stage clears it. An upset in the single kill register can let one write-back
through after an owner write, as an upset in the registered `written` flag
already could.

While the frame phase runs on, every change gives the same value on the
same edge as before, so the unit tests and the specification stand as they
were. The sender's terms are ready one cycle after the state moves. A
reload of the core frame phase that brings step 7 or 8 back within two
cycles of a step 8, which the first count load or a relock can do, makes the
sender take that step on terms of the frame before, where it used the state
itself. The state does not move while the sender is idle, so this only
matters with an event in flight.

That case can send an event with blocks built on the wrong frame's terms, so
the sender change was not merged: `rtl/readout/readout_sender.sv` stays as it
was on 4284592, and only the two sweeps and the histogram change below are in
the design. The sender figures below are those of commits 3fc5137, 8478a80
and 068e61e, kept for a later change that also covers the reload.

The units were timed alone
with `flow/ooc.sh` (static placer, 167 MHz), the history sweep through a
wrapper with the history's parameters (latency 7, `owner_quiet` tied high)
that is not kept in the repository, and seeds 2 and 3 with the same
nextpnr command on the same netlist. The LUT levels were counted on the
synthesized netlists by a script kept with the build products, which counts
LUT4 and the A/B inputs of CCU2C as one level each. The whole image was
synthesized from 4284592 and 8478a80 with `flow/synth.tcl` and not placed.

| | 4284592 | after |
|---|---|---|
| `readout_sender` alone, MHz (seeds 1, 2, 3) | 187.7, 189.5, 184.2 | 223.2, 216.5, 206.7 |
| COMB, FF | 571, 476 | 634, 551 |
| levels, sender copies to state copies, alone | 6 | 4 |
| levels, the same in the whole image | 10 | 5 |
| levels, copied pointer copies into the fetch mode, alone | 5 | 5 |
| levels, the same in the whole image | 6 | 6 |
| history sweep alone, MHz (seeds 1, 2, 3) | 215.2, 205.7, 211.1 | 218.3, 220.1, 218.8 |
| COMB, FF | 400, 155 | 413, 156 |
| levels, state copies to state copies, alone | 5 | 4 (stage), 3 (the rest) |
| levels, the same in the whole image | 8 | 4 (stage), 3 (the rest) |
| levels, buffer sweep state, whole image | 6 | 4 |

```
4284592 readout_sender, seed 1
Info:   clk-to-q  0.40  0.40 Source u_state.g_copy[0].u_copy.q_TRELLIS_FF_Q_49.Q
Info:      setup  0.00  5.33 Source u_state.g_copy[0].u_copy.q_TRELLIS_FF_Q_62.M
Info: 1.76 ns logic, 3.57 ns routing
8478a80 readout_sender, seed 1
Info:   clk-to-q  0.40  0.40 Source u_state.g_copy[0].u_copy.q_TRELLIS_FF_Q_35.Q
Info:      setup  0.00  4.61 Source word_valid_TRELLIS_FF_Q.DI
Info: 1.85 ns logic, 2.75 ns routing
```

The unit figures of the sender are those of 068e61e, which forms the
compared pointer from the voted state in one step. Its levels are the same
as on 8478a80, on which the whole image was synthesized.

Alone, the sender's worst path is no longer in its state loop on any seed,
and the history sweep's is the registered `word_written` gather behind the
bank multiplexer, as before. With the sender change the whole image grew by 86 LUT4 equivalents and 80
flip-flops (58,203 to 58,289, and 56,055 to 56,135), and
`tools/check_tmr.py` passes on it (246 triplicated registers, 2,949 bits)
and on each unit netlist. `make unit-readout` passes (14 tests), and the
nine planted faults of `mutants.txt` are still caught.

Two lockstep Verilator testbenches, not kept in the repository, ran the
sender and the sweep of 4284592 beside the new ones for 2 million cycles
each, with random descriptors, words, syndromes, copy pointer steps, owner
traffic aimed at the sweep's word and short resets, and compared every
output on every cycle. The sweep ran with the history's and the buffer's
parameters.

| Run | Differences | Activity |
|---|---|---|
| sender, output phase 3 | 0 | 198,062 blocks, 8,588 events, 86 resets |
| sender, frame phase reloaded to 0 about every 5,000 cycles | 0 | 198,257 blocks |
| sender, output phase 4, reloads about every 300 cycles | 1,755,163 | step 8 twice in a row |
| sender, output phase 5, reloads about every 300 cycles | 1,287 | step 7 right after step 8 |
| history sweep | 0 | 174,989 reads, 19,950 write-backs |
| buffer sweep | 0 | 181,015 reads, 20,875 write-backs |

A planted change in each new part (the block's uncorrectable term, the kill
by an owner write) was found by them. The two runs with differences are the
reload case above.

The compare of the fetch pointer with the copied pointer is left in the
sender's next state, because the copied pointer can change in the cycle
before step 8. It is now the deepest path into the sender's state (six
levels in the whole image, from the copies of the copied pointer).

Not run: the top-level scenarios with relocks were not run on this change.
The whole image was not placed and routed, so the 9.45 ns path and
the seeds 4 and 6 paths were not seen again. Synthesis fills paths that are
not critical up to the depth of the deepest path, so the level counts move
by one between netlists that differ in unrelated places. The `readout` unit
with the heap placer (`make -C tb/unit/readout ooc`) was not run. The
specification's list of single readout registers does not yet name the
sender's block position terms or the sweep's kill register.
