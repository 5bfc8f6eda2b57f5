# Read rules across count loads and alignment point changes

## Decisions lost near the free-running count

`link_tx` told the decisions of frames read before the first count load from later ones by their
20-bit frame number. It dropped every decision in the group of eight frames that held
`stale_read_frame` or in the group below, until one outside them arrived. When the core left a
soft reset while the timing system's number lay a few frames below the restarted free-running
count, the decisions of the loaded count fell in those groups and were dropped, with nothing
flagged (0xFFFF8 to 0xFFFFF in `wrap_reload` on 4284592, below).

Which side of the load a frame lies on is set by when it was read, so the receivers now decide it
there. A read counts only if the count had frame timing when the read was formed (the triplicated
`frame_timing` flag, moved from `link_tx` into `link_rx_all`), and a read that does not count
leaves `aligned.valid` low. No frame of the free-running count reaches the datapath, the history
or the monitoring histograms. `link_tx` loses its stale groups, its drop flag, `stale_read_frame`
and the upper twelve bits of `decision_frame`.

## Reads closer than a frame

`link_rx_all` started a read when the voted phase met the phase before the alignment phase, and
that phase follows a new point within a few cycles. After a lower point the next read came fewer
than ten cycles after the last (seven for 33 to 30), which the monitoring histograms'
read-modify-write schedule does not allow. A count load that moves the phase did the same at
every bring-up, and a higher point that crossed a multiple of ten could read a frame twice, the
second time with every link unusable because its slot was no longer fresh. Three changes:
- a start fewer than ten cycles after the last is skipped (a single gap counter),
- a read counts only for a frame newer than the last one counted, judged by a triplicated 4-bit
  credit of alignment frames and frame boundaries rather than by a frame compare,
- the start phase and the read offset take a new point on one edge.

A lower point by `d` cycles then leaves `ceil(d / 10)` frames unread, and a higher point none
(`doc/specification.rst`, Core frame timing and the alignment point).

## Two faults of the first version

The first version (bf27b61 to 104a5f9) added the credit and its boundary in four bits. The credit
leaves reset saturated at 15, so the first read after the load saw 15 + 1 wrap to 0 and was not
newer, and the next three reads waited for the credit to climb past the alignment frames.
`wrap_reload` found it: frames L - 2 and L - 1 were not read after a load by frame L. The sum is
now formed in five bits (3141205).

The first version also formed `aligned.valid` as the deskew's done flag gated by the read's count.
The valid goes to the history as well as to the datapath, and on seed 3 of the layout of bf27b61
the gate became the worst `core_clk` path:

```
| 9.02 | posedge core_clk | posedge core_clk | u_receivers.read_counts_TRELLIS_FF_Q | u_readout.u_history.u_link_writer.rows_TRELLIS_FF_Q_10 |
```

The valid is now a register of its own, loaded from the last row and the count, and the deskew's
done flag is gone (fb4ac37).

## Tests

`wrap_reload`, `alignment_change` and `alignment_drop` and the read spacing check of every
scenario were written from the documents and run on 4284592 and on the change
(`runs/top-level.md`, Frame reads around a count load and an alignment point change). On
4284592 all three fail, and `physics` fails the spacing check at its bring-up load. On 1455998
the whole set passes, 37 of 37.

| Scenario | 4284592 | 39bcc49, 104a5f9 | 1455998 |
|---|---|---|---|
| `wrap_reload` | fails, 0xFFFF8 to 0xFFFFF read without their decisions | fails, L - 2 and L - 1 not read | passes |
| `alignment_change` | fails, reads 7 cycles apart, then the `histogram_rmw` assertion | passes | passes |
| `alignment_drop` | fails, a frame read twice, then the assertion | passes | passes |

`make unit-link` passes on bf27b61 (the `link_tx` testbench's 18 checks in 6 runs). The three
new scenarios run the design at alignment points 20 to 33 only, and no scenario has accepts in
flight across a count load.

## Out of context

`link_rx_all` with the I/O stand-in (`tests/cases/link_training_ooc/link_rx_all.f`),
`flow/ooc.sh`, seed 1, before (4284592) and after (1455998):

| | `core_clk` | `sclk_left` |
|---|---|---|
| 4284592 | 146.65 MHz | 157.68 MHz |
| 1455998 | 140.10 MHz | 160.93 MHz |

Neither meets the 167 MHz of the out-of-context runs (known issue 22). After the change the worst
`core_clk` path is a link's enable copy into its deskew's usable flag, a 4.38 ns route across the
die, and before it a deskew's correction chain. No path of the read rules is among the worst, and
only seed 1 was run.

## Layout

The change was laid out by `make full` on clean clones of bf27b61 and 1455998
(`runs/full-size.md`, Read rules runs). On 1455998 no seed meets every clock. The read credit is
the `core_clk` limit of seed 4 (121.1 MHz, the best seed): a copy, its vote, the five-bit sum, the
compare with the alignment frames and the choice back into the copies, 8.26 ns with 5.57 ns of
routing across the copy bands. The credit changes only at boundaries and counted starts, so the
sum and the compare can be formed a cycle ahead from registers, which leaves a vote and a
multiplexer in the loop. That was not built or laid out here.

## Sign-off runs

`make -k -j6 model physics faults-full netlist-smoke xcheck regbus-reset-sweep JOBS=2` on a clean
clone of 1455998 with an empty `HOME` passed every target in 54 minutes, beside the layout:

| Target | Result |
|---|---|
| `make model` | the eight Murphi configurations pass, the largest 7,257,088 states (`request_fifo_4`) and 5,312,234 (`regproto_channel3`, 254 s) |
| `make physics` | efficiency 0.9932, beam-gas rejection 0.9982, z0 resolution 0.672 cm, as before |
| `make faults-full` | 9,215 passed, 0 failed: 8,973 protected flip-flop bits (1,995 of them in the receivers) and 242 RAM upsets |
| `make netlist-smoke` | `one_track` passes on the synthesized netlist, 19,492 checks, 799.15 ns |
| `make xcheck` | 20,000 samples, none unknown |
| `make regbus-reset-sweep` | all twelve points pass, 16 checks each |

```
PASS one_track: checked=19492 latency=1218 lost=851 events=2 mismatches=0 latency_ps=799150..799150
PASS xcheck: samples=20000 unknown=0
9215 passed, 0 failed
```

## Not run

`make top-long` passed on 65f8761 (`runs/long-runs.md`), and `make coverage` gave 94.9 % of lines
there but fails on the `tb_histogram` build, as before (`runs/coverage.md`). No run made accepts
arrive around a count load, and the whole image with the read credit formed a cycle ahead was not
built.
