# Register bus under single upsets

The unit testbench's fault injection (`make -C tb/unit/regbus faults`, described in `doc/testbench.rst`, Register bus) was run on commit 72a0f6e. Every bit of every flip-flop below regbus_core was upset at each of eight points of a six-operation request with a zero UDP checksum, and every request FIFO word and the 48 reply RAM words of the request once or more. No upset led to a write that was not asked for, a write made twice, or a reply that the host took and that was wrong.

| Targets | Trials | As without the upset | Caught | Failed |
|---|---|---|---|---|
| 7,747 flip-flop bits (4,836 in triplicated copies, 2,911 single), 8 points each | 61,976 | 60,680 | 1,296 | 0 |
| 1,024 request FIFO words and 384 upsets in the 48 reply RAM words | 1,408 | 1,408 | 0 | 0 |

The run was repeated through `make -C tb/unit/regbus faults` on 6abefda, whose engine also resets its hold-time prescaler, with the same figures in 2 min 28 s on four processes. The top-level scenarios `config` and `domain_reset` pass on the RTL of 72a0f6e.

"Caught" counts trials in which the host dropped a reply (bad FCS, IPv4 or UDP checksum, or no match), or an operation came back refused, in reset, aborted or timed out, or the request came back malformed or interrupted, with nothing wrong in the writes made. The protected and single counts come from the target list of that build, and the protected count equals the 4,836 flip-flops that `check_tmr.py` found in the synthesized netlist (`runs/ooc-regbus.md`).

## Saved headers in RAM

With the saved headers moved into a header RAM (`runs/ooc-regbus.md`, Saved headers in RAM) the trial changed. After the next request it now sends that request again, whose saved reply must come back without a second write, and then the first request, which must be answered stale with no write, so both headers are written and read back by the lookup in every trial. The reply RAM words upset are the 48 entry words of the request and the 22 used header words of each bank of its slot, 92 words, which `make -C tb/unit/regbus faults` now upsets 736 times (`+reply_words=736`). The flip-flop part was run in three processes instead of four, with the same targets and arguments, on the RTL of ca78c09 in 4 min 10 s and again on d208410, whose engine differs only in names and comments, with the same figures in 3 min 20 s.

| Targets | Trials | As without the upset | Caught | Failed |
|---|---|---|---|---|
| 5,658 flip-flop bits (2,733 in triplicated copies, 2,925 single), 8 points each | 45,264 | 44,405 | 859 | 0 |
| 1,024 request FIFO words and 736 upsets in the 92 reply and header RAM words in use | 1,760 | 1,760 | 0 | 0 |

The copy-enable fields (`tmr_sample_register`) are among the triplicated bits. With the SECDED correction taken out of the check, 68 of the 736 RAM upsets failed, 10 of them in header words.

## What the first run found

The first complete run, on the RTL of feaa3a9, failed 9 of 7,419 trials (one point a bit):

```
FAULT dut.u_core.u_engine.sweep_write[0] phase 3: no reply in four tries
FAULT dut.u_core.u_rx.body_ok[0] phase 0: packet status 2 for a new request
FAULT dut.u_core.u_rx.udp_left[13] phase 1: packet status 2 for a new request
FAULT dut.u_core.u_tx.state[1] phase 6: no reply in four tries
faults: targets 0 to 275, 7307 bits, 7419 trials, 7250 as without the upset, 160 caught, 9 failed
```

An upset in the transmitter's state could leave it idle without `send_done`, and the engine waited for ever, so the engine's wait is now bounded (4,095 cycles). A stray write-back of the single reply RAM sweep spoiled a saved reply for good, so the sweep's state is now triplicated. The other seven were parser upsets that turned a good request into a malformed reply with nothing done; the host can tell, so the check now counts a stale, malformed or busy reply with no write made as caught. Both fixes are in 3c2a7ca.

## Held fields

This finding used to be told in the specification. With the held fields of the engine (the
client address and port, session, sequence, the command's address and data) kept by the
flip-flop enable of their copies, the fault injection found upset copies still different at the
end of a request. The fields now take the vote back while they hold, at the cost of a load
multiplexer a bit.

## Checks seen to fail

Each protection rule was removed in a copy of the tree and the unit testbench run on it (`build/mutants/run.sh`, not kept).

| Rule removed | Commit | Checks that failed |
|---|---|---|
| operation code compare in the engine | ea25b48 | zero-checksum: operation 1 and every later one refused; only operation 0 written |
| sweep write-back dropped after a write | ea25b48 | sweep-race: request executed as sent; table-load: every request answered correctly (408 of 480), every write made once, every word read back |
| sweep skips the write pointer | ea25b48 | sweep-pointer: the word under the write pointer is not swept; request executed as sent |
| saved replies kept through an eth_tx_clk reset | 72a0f6e | tx-interrupted (3 checks), and tx-release, rx-window-partial and tx reset in mid-reply, because the command tag is kept with the saved replies and the master then refuses the engine's commands |
| hold time before a slot is taken | 72a0f6e | fifth-host: busy while four hosts hold slots; nothing run while busy |

`fault_targets.py` fails when the list lacks copies, single flip-flops or the three RAMs (request FIFO, reply RAM, header RAM); it did so when pointed at `regbus_rx` alone, and on the first build with the header RAM while it still expected two.

The Murphi mutants (`make -f formal/murphi/model.mk model-mutants`, commit 3c2a7ca) were all caught, 18 of 18, the 7 of the register protocol and the 2 of the request FIFO among them.

## Not checked

- One request shape (six operations, one client, zero UDP checksum); upsets during ARP, repeats, resets or back-to-back traffic were not injected.
- The DDR I/O registers around regbus_core (Verilator cannot write into their models).
- Each upset lands between two clock edges at one of eight points, and its place within the cycle was not varied.
- The whole-image fault injection (`make -C tb/fault`) was not run after the change; its list now holds the register bus copies.

## Check state single

The engine's check state (header and operation codes, the command parity, the reply checksum's length, terms and sum, the response flags and the fetch's byte register, 166 bits) moved out of its triplicated control state into a single register (`runs/ooc-regbus.md`, Check state single). The fault injection was run on the RTL before and after with the same targets and arguments, in two processes (`make -C tb/unit/regbus faults JOBS=2`, which now splits the flip-flop targets over `JOBS` processes instead of four). The run before used a copy of 1d95153 with the new Makefile.

| | Commit | Targets | Trials | As without the upset | Caught | Failed |
|---|---|---|---|---|---|---|
| before | 1d95153 | 5,880 flip-flop bits (2,922 in triplicated copies, 2,958 single), 8 points each | 47,040 | 46,180 | 860 | 0 |
| before | 1d95153 | 1,024 request FIFO words and 736 upsets in the reply and header RAM words in use | 1,760 | 1,760 | 0 | 0 |
| after | 9ce12a4 | 5,548 flip-flop bits (2,424 in triplicated copies, 3,124 single), 8 points each | 44,384 | 43,354 | 1,030 | 0 |
| after | 9ce12a4 | the same RAM words | 1,760 | 1,760 | 0 | 0 |
| after, check state alone | 9ce12a4 | the 166 bits of `single_t`, 8 points each | 1,328 | 1,158 | 170 | 0 |

The 170 caught trials of the check state account for the whole rise in caught trials. In every one of them the next request, its repeat and the stale first request were then answered correctly, as the trial requires.

### Checks seen to fail

Two protected fields were moved into the single register in copies of the tree, and the check state alone was upset there (`+faults=62,62,1,all`, not kept):

| Field moved | Trials | Caught | Failed |
|---|---|---|---|
| `entries_sum` | 1,520 | 186 | 80, every one "no reply in four tries" |
| `response_held` | 1,608 | 170 | 0 |

With `entries_sum` single a wrong sum is saved with the header, and every repeat of the reply fails its checksum. The whole `make -C tb/unit/regbus faults JOBS=2` on that tree failed as it should (80 of 30,568 trials in the first process, exit status 2). `response_held` does harm only in the cycle after a response arrives, which the eight points of the trial did not hit, so the injection cannot tell it from a check register. It stays triplicated on the reasoning in the specification, and so does any field whose hazard lasts a cycle or two.
