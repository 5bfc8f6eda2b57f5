# Out-of-context timing of the register bus

regbus_core was synthesized alone and placed and routed out of context with `flow/ooc.sh`, before and after its protection against upsets (triplicated engine and master, check codes, reply checksum, request FIFO sweep). `flow/ooc.sh` puts every clock at 167 MHz, so the `ctrl_clk` figures are held against 167 MHz here although its own target is 83 MHz. Each run is one seed with the static placer. The target is not met. `eth_tx_clk` reached 129.1 MHz on f843626 (131.0 MHz the run before), against 166.7 MHz before the protection, and 148.8 MHz after the timing and area cut on bd858a7 (last section), so 125 MHz is met with 19 % to spare and the third above it is not.

```
flow/ooc.sh regbus_core FILELIST OUTDIR
# FILELIST: rtl/pkg/ztrig_pkg.sv, rtl/regbus/*.sv but the top and the RGMII cells, rtl/common/tmr_*.sv
# yosys: read_slang --keep-hierarchy; synth_ecp5 -nowidelut -top regbus_core
# nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 167 --placer static --seed 1
python3 tools/check_tmr.py OUTDIR/regbus_core.json --top regbus_core
```

## Before and after

| | Commit | LUT4 | Carry cells | LUT4 sites (nextpnr) | FF | DP16KD | eth_rx_clk | eth_tx_clk | ctrl_clk |
|---|---|---|---|---|---|---|---|---|---|
| before | 06233ee | 2,909 | 430 | 3,769 | 3,546 | 3 | 175.6 MHz | 166.7 MHz | 196.1 MHz |
| after | f843626 | 7,101 | 615 | 8,331 | 7,661 | 3 | 181.2 MHz | 129.1 MHz | 135.0 MHz |

```
Info: Max frequency for clock 'eth_rx_clk': 181.23 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock 'eth_tx_clk': 129.13 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock   'ctrl_clk': 134.99 MHz (FAIL at 167.00 MHz)
check_tmr: 6 triplicated registers, 1612 bits, 4836 flip-flops
check_tmr: PASS
```

The unit's own target (`make -C tb/unit/regbus synth pnr SEED=1`, `clocks.py` with `ctrl_clk` at 83 MHz, nextpnr's default placer) gave 146.9, 126.9 and 129.7 MHz on the same RTL, with the transmitter's header byte selection as the worst `eth_tx_clk` path, so placement alone moves these figures by several MHz.

The unit gained 4,115 flip-flops. The six triplicated registers hold 1,612 bits in 4,836 flip-flops (engine state 702 bits, saved replies 744, reply RAM sweep 36, lookup 12, decision enables 12, master 106). `check_tmr.py` was seen to fail on the run 3 netlist with copy 2 of the lookup merged into copy 0 (`--damage merge`).

## Runs

Frequencies in MHz after routing. The worst path is that of `eth_tx_clk` unless named.

| Run | Commit | Change before the run | LUT4 | FF | eth_rx | eth_tx | ctrl | Worst path |
|---|---|---|---|---|---|---|---|---|
| 1 | b082c18 | first protected version | 6,828 | 6,981 | 164.1 | 85.6 | 121.7 | three-operand ones' complement add of the reply checksum, mapped to LUTs |
| 2 | feaa3a9 | plain 24-bit sums, classification a cycle before the decision, responses registered | 6,985 | 7,221 | 147.0 | 86.1 | 108.7 | sequence distance through the slot multiplexer, 13 LUT levels |
| 3 | 3c2a7ca | distance from a registered sequence, reply RAM sweep triplicated | 7,081 | 7,389 | 152.7 | 92.1 | 112.9 | checksum term multiplexer and shared adder into the next state |
| 4 | dd3fc36 | terms and entries registered before the adds, carries folded in the transmitter | 7,141 | 7,490 | 172.1 | 81.3 | 111.5 | byte-wise code of the command registers, 14 LUT levels |
| 5 | 8ef7f70 | operation code as masked parities in two halves | 7,127 | 7,526 | 162.5 | 98.3 | 135.3 | state decode through the slot number into the slot fields |
| 6 | cc014c6 | registered per-slot enables of the decision | 7,050 | 7,550 | 162.5 | 118.5 | 133.7 | state decode through the slot write enables |
| 7 | ea25b48 | slot writes outside the state decode | 7,045 | 7,562 | 150.2 | 125.0 | 131.0 | state decode into the reply count; `eth_rx_clk` position decode into `frame_write` |
| 8 | 72a0f6e | positions decoded a byte ahead, saved count and sum registered in the lookup | 7,104 | 7,661 | 175.0 | 131.0 | 144.0 | request FIFO sweep's live-window check into the EBR read address |
| 9 | f843626 | hold-time prescaler reset with the domain | 7,101 | 7,661 | 181.2 | 129.1 | 135.0 | engine state decode into the next state |

Run 5's commit differs from dafdd3e only in how the code masks are written for Icarus, so the netlist is the same.

## Cause and fix

The engine keeps its whole state in one packed structure, computes the next state from the voted copies in one combinational block, and loads the copies every cycle. Every path therefore starts with a voter, and Yosys merged or mapped several arithmetic terms badly inside that block: a three-operand add and a subtraction behind a multiplexer became ripple chains of LUTs, and the byte-wise CRC of the command registers stayed 14 levels deep. Each run fixed the path it showed, by registering operands before the arithmetic, writing the operation code as parities of masked bits, and decoding slots and stored positions a cycle ahead.

## Still open after run 9

- `eth_tx_clk` misses 167 MHz. Run 8's worst path (7.63 ns) runs from the reader's head through the two subtractions of the sweep's live-window check and the read address multiplexer into the EBR, and run 9's (7.74 ns) through the engine's state decode. Both are taken up in the next section.
- `ctrl_clk` was not run against its own 83 MHz with `tb/unit/regbus/clocks.py`; 144.0 MHz at 167 MHz covers it.
- One seed each; the static placer through `flow/ooc.sh`, and the default placer once.

## Timing and area cut

Runs 10 to 26 were made the same way, with `rtl/readout/dp16kd_blackbox.sv` added to the file list because the request FIFO now instantiates its EBR. Run 10 repeats run 9 on the merge commit and gave the same figures.

| | Commit | LUT4 | Carry cells | LUT4 sites | FF | DP16KD | eth_rx_clk | eth_tx_clk | ctrl_clk |
|---|---|---|---|---|---|---|---|---|---|
| before | ff3f48e | 7,101 | 615 | 8,331 | 7,661 | 3 | 181.2 MHz | 129.1 MHz | 135.0 MHz |
| after | bd858a7 | 6,480 | 621 | 7,722 | 7,333 | 3 | 196.3 MHz | 148.8 MHz | 186.4 MHz |

```
Info: Max frequency for clock 'eth_rx_clk': 196.31 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock 'eth_tx_clk': 148.79 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock   'ctrl_clk': 186.39 MHz (PASS at 167.00 MHz)
check_tmr: 6 triplicated registers, 1533 bits, 4599 flip-flops
check_tmr: PASS
```

| Run | Commit | Change before the run | LUT4 | FF | eth_rx | eth_tx | ctrl | Worst `eth_tx_clk` path |
|---|---|---|---|---|---|---|---|---|
| 10 | ff3f48e | none | 7,101 | 7,661 | 181.2 | 129.1 | 135.0 | engine state decode into the decision enables |
| 11 | 31a467a | one-hot engine state, compares registered ahead | 6,962 | 7,589 | 164.5 | 129.1 | 146.3 | sweep window check into the EBR address |
| 12 | 7bc1756 | registered window check, EBR output register, local reader reset, two receive registers | 7,099 | 7,546 | 174.9 | 136.7 | 146.8 | classification into the decision enables |
| 13 | f8d6696 | fields shifted in, code compare and command check in states of their own, lookup in halves | 6,626 | 7,088 | 165.5 | 145.7 | 158.7 | entry byte selection and SECDED into the reply RAM |
| 14 | f2e6945 | entry bytes written a cycle late, CRC-12 as parities, one-hot master | 6,633 | 7,130 | 169.8 | 138.5 | 179.0 | command parity into the command FIFO |
| 15 | 4932a3c | command parity, header match and entry select registered | 6,630 | 7,160 | 170.3 | 142.9 | 169.2 | verify conditions into the data register |
| 16 | 62f17de | read data cleared in one state | 6,632 | 7,160 | 193.2 | 154.9 | 169.3 | event FIFO read multiplexer into the writer |
| 17 | 98177d7 | master copies the FIFO head when idle | 6,631 | 7,160 | 166.8 | 151.0 | 177.2 | the same |
| 18 | c594cbd | events registered after the event FIFO | 6,644 | 7,177 | 175.4 | 149.3 | 174.4 | bytes left decode into the operation shift |
| 19 | 11e39b2 | code positions decoded ahead, one CRC step for the operations | 6,568 | 7,189 | 197.2 | 156.6 | 183.6 | sweep window offsets into `sweep_clear` |
| 20 | fe84b3b | operation bytes shift without a decode | 6,608 | 7,189 | 170.0 | 154.1 | 185.3 | reply count through the UDP length adder |
| 21 | a424783 | window offsets registered a cycle before the check | 6,553 | 7,211 | 170.0 | 143.8 | 180.7 | transmitter's IPv4 term multiplexer into a 32-bit sum |
| 22 | e51e984 | UDP length registered | 6,569 | 7,241 | 185.5 | 151.1 | 183.7 | the same |
| 23 | 2c498cf | IPv4 terms registered, 20-bit sum | 6,579 | 7,245 | 180.9 | 153.8 | 174.3 | header group multiplexer over the engine's voted fields |
| 24 | d483537 | one-hot header group select | 6,465 | 7,249 | 190.6 | 148.6 | 182.6 | client IP into the lookup compare |
| 25 | bf375c2 | lookup compared a byte at a time | 6,520 | 7,333 | 166.2 | 144.8 | 181.1 | engine's checksum term multiplexer |
| 26 | bd858a7 | the same logic written for Icarus | 6,480 | 7,333 | 196.3 | 148.8 | 186.4 | saved tag through the response tag compare into the data register |

Run 10 is a repeat of run 9's RTL. LUT4 sites are LUT4 plus two for each carry cell.

### Cause and fix

The worst paths of runs 10 and 11 were the two named before: the engine's binary state decoded from voted copies in front of most of its next state, and the sweep's two subtractions and compare in front of the EBR address. The engine state is now one-hot, so a decode is one voted bit, and every comparison that followed the decode (sequence distance, wait limit, last operation, record length, operation code, header code, command parity, UDP length) is registered from fields that hold still for at least a cycle before the state that uses it. The sweep checks its window a cycle before its read, which lets the writer take a word in between, so it skips the word after the write pointer as well (`formal/murphi/request_fifo.m`). From run 21 the offsets of that check are registered a cycle earlier still, the writer's from its next pointer, so the check is one carry chain.

The three full-size paths of known issue 1 are changed as well, though the out-of-context run does not hold them: the request FIFO's DP16KD is instantiated with its output register (synthesis only, simulation keeps the inferred array), the reader registers its own copy of `eth_tx_rst` and compares the head it will take for `read_available`, and the receive byte passes two more registers with the frame start decoded a byte ahead from the first. The events that cross into `eth_tx_clk` are registered after the event FIFO's sixteen-way read multiplexer. The receive path is three cycles longer, so the `eth_rx_clk` reset window is 54 cycles instead of 57 (`rx-window` now prints its first answered delimiter at cycle 55).

What remains is one path after another at 6.5 to 6.9 ns, each about five LUT levels of which routing takes two thirds, and their order changes from run to run: the engine's 15-way checksum term multiplexer (run 25), the lookup compare of the voted client fields (run 24), the transmitter's header groups (run 23), the saved tag through the response tag compare into the data register (run 26). `eth_rx_clk` moved between 165 and 197 MHz over runs 13 to 26 with hardly a change to its logic, so its 166.2 MHz in run 25 is placement, and it meets 167 MHz in run 26. `ctrl_clk` has met 167 MHz since run 14.

### Area

Synthesized with the hierarchy kept (`synth_ecp5 -noflatten`, which adds 60 to 130 LUT4 to the flat figures), the unit went from 3,067 LUT4 before the protection to 7,234 on ff3f48e and 6,580 on bf375c2:

| Part | 06233ee | ff3f48e | bf375c2 |
|---|---|---|---|
| engine logic | 966 | 2,977 | 2,542 |
| voters of the triplicated registers | 0 | 1,612 | 1,533 |
| transmitter | 686 | 772 | 647 |
| parser | 437 | 621 | 614 |
| master logic | 21 | 199 | 178 |
| request FIFO | 138 | 192 | 206 |
| event, command and response FIFOs and the rest | 819 | 861 | 860 |

Most of what the protection added is the cost of a self-healing triplicated bit: one voter, and one LUT4 that loads the next value or the voted one, because every copy is loaded every cycle. The 1,533 protected bits therefore account for about 3,000 LUT4 of the 3,513 still added, and the check codes for most of the rest. The cut removed what was carried in triplicate without protecting anything or computed twice: the 64-bit field register (fields are shifted in directly), the engine's separate read result (the data register carries it), the 32-bit sequence distance (an equality and a sign bit remain), the response's parity bit (checked on arrival), the transmitter's copy of the descriptor (it sends from the engine's voted fields, 202 flip-flops), the client MAC (single, it only addresses the reply), the master's read result (single, with its parity in the voted state), and the second CRC-12 step of the parser's operation codes. The protected bits went from 1,612 to 1,533, with the lookup widened from 12 to 56 bits to cut its compare into bytes. `check_tmr.py` still finds three distinct flip-flops behind every one of them.

### Checks on bf375c2

| Check | Result |
|---|---|
| `make -C tb/unit/regbus lint sim` | lint clean, 182 of 182 passed (180 before, plus the two checks of `sweep-pointer-next`) |
| `make -C tb/unit/regbus xcheck` | failed to elaborate, see below |
| `make -C tb/unit/regbus faults`, every flip-flop bit at 8 points | 7,506 bits, 60,048 trials, 58,679 as without the upset, 1,369 caught, 0 failed, in 2 min 20 s on four processes |
| the same, request FIFO and reply RAM words | 1,408 trials, 0 failed |
| register bus lines of `make model` and `model-mutants`, two threads | `regproto` (three configurations) and `request_fifo` with 3 and 4 words pass; the three request FIFO rules removed are each caught |
| `tb/top/run.sh --tests "config domain_reset" --jobs 2` | 2 passed, 0 failed |

Each new check was seen to fail. The testbench built from a copy of the tree whose sweep skips only the word at the write pointer failed `sweep-pointer-next` (both checks) and, from a424783 on, `table-load` (472 of 480 requests answered correctly, and the write count and read-back checks failed), 177 of 182. The first version of the receive registers failed `rx-window-length` at delimiters 56 and 57 until the window was set to the new length. The Murphi model with the skip narrowed to one word (`SKIP_POINTER=1`) finds the overwrite after 398 states, and without the drop rule it finds the race on three words: an upset in word 2, the sweep checks word 2 with the writer at word 0, the writer takes word 0, the sweep reads word 2 while the writer takes word 1, the writer takes word 2, and the write-back puts the old byte over it.

`make -C tb/unit/regbus xcheck` was not run from f8d6696 to bf375c2, and Icarus refused to elaborate the engine on those commits: it takes no part select behind a variable index, nor a struct member indexed by a loop variable. The commit after bf375c2 writes the lookup compares as generated assignments and the entry lanes and header bytes through plain vectors, with the same logic, and `make -C tb/unit/regbus test` passes on it (lint, 182 of 182, xcheck 1 passed).

### Not done

- `eth_tx_clk` is at 148.8 MHz on run 26 (143.8 to 156.6 MHz over runs 16 to 26), against 167 MHz, and `eth_rx_clk` missed by 1 MHz on run 25. The target is not met, and 125 MHz at full size has about 19 % margin on `eth_tx_clk` instead of a third.
- Every run is one seed with the static placer. The unit's own place and route (`make -C tb/unit/regbus pnr`) was not repeated.
- The reply RAM is still inferred without its output register.
- Fewer LUT4 per protected bit would need copies that hold by their clock enable, which do not heal until the next write, so it was not done.

## Saved headers in RAM

After the timing cut the unit still carried 1,533 protected bits, and 744 of them were the saved replies' headers (client IP and port, session, previous session, sequence, count and entry sum of four slots), which change only between requests. Each such bit cost three flip-flops, a voter and a load multiplexer. The headers now live in a 256-word header RAM with SECDED, swept with the reply RAM, and only the slot flags, hold times, bank bits and the command tag stay triplicated (48 bits). Runs 27 to 30 were made as before (`flow/ooc.sh`, static placer, seed 1), with `rtl/common/tmr_sample_register.sv` added to the file list from run 29 on; the extra seeds were run with the same nextpnr command and the placer and seed named.

| | Commit | LUT4 | Carry cells | LUT4 sites | TRELLIS_COMB | FF | DP16KD | eth_rx_clk | eth_tx_clk | ctrl_clk |
|---|---|---|---|---|---|---|---|---|---|---|
| before | 044319a | 6,480 | 621 | 7,722 | 8,160 | 7,333 | 3 | 196.3 MHz | 148.8 MHz | 186.4 MHz |
| after | ca78c09 | 4,928 | 637 | 6,202 | 6,664 | 5,469 | 4 | 182.0 MHz | 149.5 MHz | 190.0 MHz |

```
Info: Max frequency for clock 'eth_rx_clk': 181.95 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock 'eth_tx_clk': 149.45 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock   'ctrl_clk': 189.97 MHz (PASS at 167.00 MHz)
check_tmr: 14 triplicated registers, 875 bits, 2625 flip-flops
check_tmr: PASS
```

044319a has the register bus RTL of bd858a7 and repeats run 26 to the last figure. The unit lost 1,552 LUT4 (24 %) and 1,864 flip-flops (25 %) and gained one DP16KD. The triplicated bits went from 1,533 to 875.

| Run | Commit | Change before the run | LUT4 | FF | eth_rx | eth_tx | ctrl | Worst `eth_tx_clk` path |
|---|---|---|---|---|---|---|---|---|
| 27 | 044319a | none | 6,480 | 7,333 | 196.3 | 148.8 | 186.4 | as run 26 |
| 28 | 225e888 | headers in 256 more words of the reply RAM, lookup by a scan of the current banks through a triplicated check | 5,202 | 5,471 | 171.4 (heap) | 136.6 (heap) | 160.1 (heap) | reply RAM read without its output register through a three-block multiplexer |
| 29 | between 225e888 and ca78c09 | header RAM of its own, fields held by their copies' enables | 4,899 | 5,403 | 182.8 | 134.7 | 171.4 | header byte multiplexer, merged with the checksum term multiplexer, eight LUT levels |
| 30 | ca78c09 | header byte picked by a one-hot offset | 4,928 | 5,469 | 182.0 | 149.5 | 190.0 | operation code parity from the voted data register |

The static placer stalled on run 28 at 25 % RAM overlap and was stopped after seven minutes, so that netlist was placed with the heap placer instead. Run 29's netlist is the working tree that became ca78c09 without the one-hot pick, and was not committed.

Seeds of the static placer and the heap placer on the netlists of runs 27 and 30, in MHz:

| Placer, seed | before, eth_rx | before, eth_tx | before, ctrl | after, eth_rx | after, eth_tx | after, ctrl |
|---|---|---|---|---|---|---|
| static, 1 | 196.3 | 148.8 | 186.4 | 182.0 | 149.5 | 190.0 |
| static, 2 | 189.3 | 143.8 | 180.5 | 185.4 | 151.4 | 184.7 |
| static, 3 | 179.3 | 156.2 | 177.9 | 172.9 | 146.3 | 194.4 |
| heap, 1 | 168.6 | 159.1 | 188.8 | 179.1 | 152.3 | 177.8 |

`eth_tx_clk` moves between 143.8 and 159.1 MHz before and between 146.3 and 152.3 MHz after, so the cut neither gained nor lost speed on it beyond the spread of the placement. Both still miss 167 MHz and meet 125 MHz.

### Cause and fix

The saved headers were loaded only in the decision and the finish, but as `tmr_load_register` copies they were loaded every cycle from the vote, so every bit had a voter and a two-way multiplexer in front of its three copies. A header RAM with SECDED and the sweep protects the same state for no logic per bit. The lookup now reads the current bank of every slot, 128 words in about a microsecond, and compares each byte a cycle after it arrives. Its read passes three voted copies of the SECDED check, because a wrong byte there would turn a repeat into a new request. An executed request writes its new header into the slot's other bank and switches the bank bit in the same triplicated write that takes the slot, so a reset in the middle leaves the old header in force, and the count and sum are written before the slot is marked done. The entry sum, which the transmitter needs for a repeat, is read with the header straight into the reply registers.

Placing the headers in the reply RAM (run 28) made it three blocks, and its read without the output register then passed a two-level multiplexer, so run 29 gives the headers a DP16KD of their own. The reply RAM is read as before.

Fields that a request loads once or a few times and then holds (client IP and port, session and sequence, the command's address and data, the saved sequence and carried session from the lookup, and the master's copy of the command, 278 bits) moved to `tmr_sample_register` copies, which hold by the flip-flop enable and need no load multiplexer. An upset copy is then outvoted until the next load rather than healed in the next cycle, and every one of these fields is loaded before its use in each request. The reply status and the registered UDP length lost their constant bits, which the kept copy modules could not see as constant.

Run 29's worst path ran from the header byte offset through a 22-way byte multiplexer that synthesis had merged with the checksum term multiplexer. A one-hot copy of the offset (22 bits) makes it an AND-OR of three levels.

### Area

Synthesized with the hierarchy kept, as in the Area section above (6,569 and 4,975 LUT4 in all):

| Part | 044319a | ca78c09 |
|---|---|---|
| engine logic | 2,537 | 1,489 |
| voters of the triplicated registers | 1,533 | 861 |
| header RAM check, three copies and voter | 0 | 182 |
| transmitter | 641 | 638 |
| parser | 614 | 614 |
| master logic | 178 | 125 |
| request FIFO | 266 | 266 |
| event, command and response FIFOs and the rest | 800 | 800 |
| flip-flops in triplicated copies | 4,599 | 2,625 |

### Checks on ca78c09

| Check | Result |
|---|---|
| `make -C tb/unit/regbus lint sim xcheck` | lint clean, 184 of 184 passed (182 before, plus the two checks of `lookup-upset`), xcheck 1 passed |
| `make -C tb/unit/regbus reset-sweep` | all twelve points pass, 16 checks each |
| fault injection of every flip-flop bit at 8 points (`runs/regbus-faults.md`) | 5,658 bits, 45,264 trials, 0 failed |
| the same, request FIFO words and the reply and header RAM words in use | 1,760 trials, 0 failed |
| `check_tmr.py` on the run 30 netlist | 14 triplicated registers, 875 bits, 2,625 flip-flops, pass |
| `make lint` (whole image) | no error |
| `tb/top/run.sh --tests "config domain_reset" --jobs 3` | 2 passed, 0 failed |
| `tb/top/run.sh --jobs 3` on d208410, every scenario bringing the image up over the register bus | 22 passed, 0 failed, in about an hour with the build |
| `make -C tb/unit/regbus lint sim xcheck`, `reset-sweep` and the fault injection on d208410 | the same results as on ca78c09 |
| `make -C tb/fault list` (whole image) | 232 copy sets, 8,913 protected flip-flop bits, 147 RAM arrays, the header RAM among them |

`lookup-upset` upsets one copy of the header check while the saved sequence passes it during a repeat's lookup, and the repeat must come from the saved reply. The same upset in all three copies must then run the repeat again, and does (two writes), so the test shows each time that it can see an unprotected read. With the voter replaced by copy 0 alone, its first check failed (183 of 184). A copy of the tree whose lookup always read bank 0 failed 55 of 200 checks, and before the testbench padded its replies it crashed on `ctrl reset: first access after`, which read the status of a stale reply's missing operation. With the SECDED correction taken out of `regbus_ecc_read`, 68 of the 736 reply and header RAM upsets failed, 10 of them header words (2094 to 2097, the saved sequence, "next request not answered correctly"). `fault_targets.py` failed on the first build with the header RAM, because it expected two RAMs, and now expects three.

### Not done

- The DP16KD count rose from 3 to 4. The header RAM holds 256 words of its 1,024.
- The reply and header RAMs are still read without their EBR output registers.
- `eth_tx_clk` misses 167 MHz on every seed, as before. Three seeds of the static placer and one of the heap placer were run on each netlist; the unit's own place and route (`make -C tb/unit/regbus pnr`) was not.
- No netlist with this change was placed at full size.

## Engine next-state depth

The full image placed and routed on 56ddfec (nextpnr-ecp5 0.11.1, static placer, router1, seed 3) reached 121.6 MHz on `eth_tx_clk`. Its worst path ran from bit 5 of the lookup's word number (`scan_word`, the low bit of the slot) through the slot's valid and bad flags, the offset decode and the state case into bit 1 of `reply_count`, nine LUT levels with one 1.9 ns hop:

```
Info:   clk-to-q  0.40  0.40 Source u_regbus.u_core.u_engine.u_control.g_copy[2].u_copy.q_TRELLIS_FF_Q_21.Q
Info:    routing  1.94  5.84 Net u_regbus.u_core.u_engine.u_control.write_data_LUT4_Z_6_C_LUT4_D_C_LUT4_C_1_Z_LUT4_C_B[2] (89,4) -> (111,16)
Info:    routing  0.39  8.22 Net u_regbus.u_core.u_engine.next[248] (110,19) -> (110,19)
Info: 2.02 ns logic, 6.21 ns routing
```

Out of context the same RTL gave 152.5 MHz, with the checksum term number through the 15-way term multiplexer as the worst path. We took the engine's deepest next-state cones one at a time and moved their decodes a cycle earlier. Run 31 is 56ddfec, runs 32 to 35 are the working tree on the way and run 36 is faf2f3e. All were made with `flow/ooc.sh` as before, with `rtl/readout/dp16kd_blackbox.sv` and `rtl/common/tmr_sample_register.sv` in the file list. Seeds 2 and 3 were placed from the same netlists with the nextpnr command of `flow/ooc.sh` and `--seed` changed.

| | Commit | LUT4 | Carry cells | TRELLIS_COMB | FF | DP16KD | eth_rx_clk | eth_tx_clk | ctrl_clk |
|---|---|---|---|---|---|---|---|---|---|
| before | 56ddfec | 5,151 | 639 | 6,895 | 5,469 | 4 | 199.4 MHz | 152.5 MHz | 178.9 MHz |
| after | faf2f3e | 5,094 | 642 | 6,852 | 5,526 | 4 | 178.0 MHz | 157.8 MHz | 178.6 MHz |

```
Info: Max frequency for clock 'eth_rx_clk': 177.97 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock 'eth_tx_clk': 157.83 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock   'ctrl_clk': 178.60 MHz (PASS at 167.00 MHz)
check_tmr: 14 triplicated registers, 897 bits, 2691 flip-flops
check_tmr: PASS
```

| Run | Change before the run | LUT4 | FF | eth_rx | eth_tx | ctrl | Worst `eth_tx_clk` path |
|---|---|---|---|---|---|---|---|
| 31 | none (56ddfec) | 5,151 | 5,469 | 199.4 | 152.5 | 178.9 | checksum term number through the term multiplexer into `term_value` |
| 32 | lookup slot check and offset flags registered, one-hot term select | 5,142 | 5,541 | 189.0 | 148.1 | 178.2 | wait state and count compare into `waited`, five LUT levels and 5.9 ns of routing |
| 33 | response tag compared as it is taken, lookup offset cleared in every decision | 5,130 | 5,544 | 200.2 | 148.2 | 187.3 | command data through the command parity |
| 34 | command parity in two steps, read strobe set beside the issue count | 5,106 | 5,547 | 164.0 | 157.6 | 192.8 | transmitter's header position into the staged byte |
| 35 | parity and tag of a response checked as one bit, held tag dropped | 5,122 | 5,535 | 204.7 | 154.4 | 189.4 | request FIFO fill compare through the writer's next pointer into `live_words` |
| 36 | request FIFO room compare registered | 5,094 | 5,526 | 178.0 | 157.8 | 178.6 | record kind decode of the taken byte into `issue_left` |

`eth_tx_clk` over three seeds of the static placer, in MHz:

| Seed | run 31 | run 34 | run 35 | run 36 |
|---|---|---|---|---|
| 1 | 152.5 | 157.6 | 154.4 | 157.8 |
| 2 | 148.4 | 157.6 | 157.4 | 159.4 |
| 3 | 150.9 | 162.0 | 150.8 | 155.9 |

The flip-flops of the engine's control copies by the LUT levels in front of them, counted on the flattened synthesized netlist with the voter included:

| LUT levels | 5 | 6 | 7 |
|---|---|---|---|
| run 31 | 216 | 225 | 129 |
| run 36 | 321 | 93 | 18 |

### Cause and fix

The lookup decided on every word from the voted slot number, picking the slot's valid and bad flags through two four-way multiplexers and decoding the five-bit offset, and only then entered the state case, which puts its own priority on top. The slot check (`scan_good`) and the offset ranges (`scan_client` to `scan_end`) are now registered a cycle ahead from `scan_current`, which becomes `scan_word` in the next cycle anyway. The slot check takes the valid flag after the take enable and the bad flag after the error that the word in hand may set, so it is exactly the old value, and the lookup's start, which clears the bad flags, is the only override.

The checksum term counter is a one-hot `term_select` of 16 bits, so the pick is an AND-OR. The term after the last is 0 for both, and every entry to the sum sets the select to its first term.

A response is checked for parity and tag as it is taken (`response_good`). The tag moves only when the issue state hands over a command, so the compare uses `command_tag` in that state and `tag` otherwise, which is the tag of the next cycle in every case where a response is looked at. The held tag bits are gone.

The command parity is formed in two registered steps, the command registers first (`command_body_parity`) and the tag a cycle later. The registers hold still from the compare state to the issue, so the parity at the issue is the same. The read strobe of the request FIFO is set beside every write of `issue_left` instead of being decoded from its next value. The lookup offset and header select are cleared in every decision instead of only when the request executes, since only the save and the close use them afterwards.

The request FIFO's writer registered its fill level and compared it with `DEPTH - 2` in front of the pointer's next value, which the sweep's window offsets also take. The compare is now registered with the fill level, so the room flag is the same one-cycle-old value.

The unit gained 22 protected bits (875 to 897) and lost 57 LUT4. No cycle count of the engine changed. The `eth_rx_clk` logic was not touched, and its 178.0 MHz on run 36 is placement (186.0 and 206.7 MHz on seeds 2 and 3).

### Checks

| Check | Result |
|---|---|
| `make unit-regbus` (lint, sim, xcheck) | lint clean, 184 of 184 passed, xcheck 1 passed |
| `make -C tb/unit/regbus faults` | 5,714 bits, 45,712 trials, 44,853 as without the upset, 859 caught, 0 failed; RAM words 1,760 trials, 0 failed |
| `make lint` (whole image) | no error, 303 warnings as on 56ddfec |
| `make fault-smoke` | 433 passed, 0 failed (428 flip-flop bits masked and healed, five RAM kinds), register bus kind skipped as always |
| `tb/top/run.sh --jobs 4 --tests "config readout domain_reset"` | 3 passed, 0 failed, mismatches 0 in each |
| `check_tmr.py` on the run 36 netlist | 14 triplicated registers, 897 bits, 2,691 flip-flops, pass |

### Not done

- `eth_tx_clk` still misses 167 MHz out of context, at 155.9 to 159.4 MHz over three seeds against 148.4 to 152.5 MHz before. The worst paths are five to six LUT levels, two thirds of it routing. On seeds 2 and 3 of run 36 it is the response FIFO's read multiplexer through the 40-bit parity into `response_ok` and `response_good` (6.28 and 6.41 ns), on seed 1 the kind decode into `issue_left`, and the transmitter's header staging and the request FIFO's pointers are close behind.
- The full image was not placed and routed again, so the 121.6 MHz path is gone from the logic but no full-size figure exists for it.
- `make fault-smoke` skips the register bus kind, so the engine's upsets are covered by the unit's fault injection only.

## Header writes, code parts and the response register

The full image on netlist 13 (RTL of 89669e7, static placer, router1) reached 131.8, 124.8 and 119.3 MHz on `eth_tx_clk` over three seeds. On two of them the worst path ran from a copy of the engine's control state through the header byte pick into the header write word, eight LUT levels of which routing took 6.55 ns:

```
Info:   clk-to-q  0.40  0.40 Source u_regbus.u_core.u_engine.u_control.g_copy[2].u_copy.q_TRELLIS_FF_Q_52.Q
Info:    routing  1.73  2.84 Net u_regbus.u_core.u_tx.sum_term_LUT4_Z_11_D_LUT4_Z_1_C[3] (117,12) -> (119,33)
Info:    routing  0.66  7.46 Net u_regbus.u_core.u_engine.header_byte[5] (117,28) -> (117,27)
Info:    routing  0.74  8.38 Net u_regbus.u_core.u_engine.next[170] (117,27) -> (117,26)
Info: 1.84 ns logic, 6.55 ns routing
```

Flip-flop `q_TRELLIS_FF_Q_n` of a copy holds bit n + 1 of the control state. The path above starts at bit 53, `header_select[0]`, and ends at bit 170, `store_word[5]`. The other one starts at bit 249, `entries_sum[12]`, and ends at `store_word[4]`. The cells named after `u_key`, `u_carry` and `u_tx.sum_term` on the way are voters of the session, the carried session and the client fields that ABC shared with other logic, so the chain is one pick and not four stages: the vote of the select and of the field, the 22-way AND-OR of the header bytes, the save state's choice between the carried and the request's session for offsets 10 to 13, and the choice of `store_word` between a header byte and an entry byte. The third seed's worst path was the transmitter's 11-bit compare of `position` with `frame_last` in front of the position's next value.

`flow/ooc.sh`'s commands were run with seeds 1 and 2 side by side from one netlist, with the file list of the runs before. Run 37 is 8ce9ef2, runs 38 to 41 are the working tree on the way and run 42 is the commit of this record.

| | Commit | LUT4 | Carry cells | TRELLIS_COMB | FF | DP16KD | eth_rx_clk | eth_tx_clk | ctrl_clk |
|---|---|---|---|---|---|---|---|---|---|
| before, seed 1 | 8ce9ef2 | 5,094 | 642 | 6,852 | 5,526 | 4 | 178.0 MHz | 157.8 MHz | 178.6 MHz |
| before, seed 2 | 8ce9ef2 | | | | | | 186.0 MHz | 159.4 MHz | 186.9 MHz |
| after, seed 1 | run 42 | 5,166 | 644 | 6,932 | 5,683 | 4 | 179.2 MHz | 161.9 MHz | 169.4 MHz |
| after, seed 2 | run 42 | | | | | | 173.5 MHz | 162.7 MHz | 192.8 MHz |

```
Info: Max frequency for clock 'eth_rx_clk': 179.15 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock 'eth_tx_clk': 161.89 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock   'ctrl_clk': 169.43 MHz (PASS at 167.00 MHz)
check_tmr: 14 triplicated registers, 935 bits, 2805 flip-flops
check_tmr: PASS
```

| Run | Change before the run | LUT4 | FF | eth_tx seed 1 | eth_tx seed 2 | Worst `eth_tx_clk` path, seed 1 / seed 2 |
|---|---|---|---|---|---|---|
| 37 | none (8ce9ef2) | 5,094 | 5,526 | 157.8 | 159.4 | taken byte into `issue_left` / response FIFO read multiplexer into `response_good` |
| 38 | header writes from `scan_expected` and `scan_current` | 5,131 | 5,526 | 167.0 | 159.6 | header RAM output into the first check register / `op_address` through the code parity into `check_body` |
| 39 | transmitter's last position flagged a cycle ahead | 5,131 | 5,527 | 161.6 | 160.5 | `op_code` into `code_match` / `op_data` into `command_body_parity` |
| 40 | code and command parities in 16-bit parts, received code folded into `check_body` | 5,155 | 5,641 | 159.6 | 164.6 | `client_ok` into `reply_count` / response FIFO read multiplexer into `response_ok` |
| 41 | response registered after the FIFO | 5,142 | 5,682 | 161.0 | 164.6 | `header_select` through the pick into `scan_expected` / record kind into the transmitter's byte multiplexer |
| 42 | transmitter's ARP flag registered at the send | 5,166 | 5,683 | 161.9 | 162.7 | `fetch_pointer` through the record end adder into `record_end` / header RAM output into the first check register |

### Cause and fix

The header byte pick already fed `scan_expected` directly, and only the header writes put the `store_word` multiplexer behind it. The writes now take `scan_expected` and its offset `scan_current`, the pick and position of the cycle before, so the pick ends in a register on every path. To keep the write sequence, the position is set to 0 in the classify state and advanced in the decision, which then picks the first byte to save, and it is set to 18 in every store state and advanced in the settle state. The save ends when `scan_current` reaches 17 and the close when it reaches 21, so both take as many cycles as before (18 and 4) and write the same bytes to the same offsets. With the writes still addressed by `scan_position`, 74 of 200 unit checks failed.

The transmitter registers `position_last` beside the position, set when the position is one short of the state's last (6, `frame_last - 1`, 2 and 10). Every state starts at position 0, which is never its last, so the flag is cleared on every change of state. The ARP flag is registered at the send with the transmitter's own addresses, because it steers the frame byte multiplexer. The frames do not change.

The operation code of a command was checked as one parity a bit over up to 48 bits of the voted address and data, then compared with the received code together with the header parity. The address and each half of the data now have their own 12-bit parity registers. They see the registers as they stand in the last cycle of the fetch, which is what the check state saw before, so the received code is folded in with them a cycle later (`check_body`) and the compare state tests an equality. The command's own parity is formed the same way, in 16-bit parts, with the write flag and the tag added at the second step. With the data parts dropped from the code, 86 of 200 unit checks failed, and with the low data half left out of the command parity, 57.

The response FIFO's four-way read multiplexer fed the 40-bit parity of `response_good` directly. The response now passes a plain register after the FIFO, and the engine looks at it two cycles after the FIFO shows it instead of one. A register access therefore waits one `eth_tx_clk` cycle longer. An upset of that register is caught by the parity or the tag, like one in the FIFO's entries, and the specification now says so.

The unit gained 38 protected bits (897 to 935), 72 LUT4 and 157 flip-flops, of which 41 are the single response register. The `eth_rx_clk` and `ctrl_clk` logic was not touched, and their spread over the runs (169.6 to 207.6 MHz and 167.5 to 197.2 MHz) is placement.

### Checks

| Check | Result |
|---|---|
| `make unit-regbus` (lint, sim, xcheck) | lint clean, 184 of 184 passed, xcheck 1 passed |
| `make -C tb/unit/regbus faults` | 5,871 bits, 46,968 trials, 46,108 as without the upset, 860 caught, 0 failed; RAM words 1,760 trials, 0 failed |
| `make lint` (whole image) | no error, 303 warnings as before |
| `make fault-smoke` | 438 passed, 0 failed (433 flip-flop bits masked and healed, five RAM kinds), register bus kind skipped as always |
| `tb/top/run.sh --jobs 2 --tests "config readout domain_reset"` | 3 passed, 0 failed, mismatches 0 in each |
| `check_tmr.py` on the run 42 netlist | 14 triplicated registers, 935 bits, 2,805 flip-flops, pass |

### Not done

- `eth_tx_clk` still misses 167 MHz out of context, at 161.9 and 162.7 MHz against 157.8 and 159.4 MHz before. Run 38 came within 0.03 MHz of it on seed 1. What limits it now are three paths of about 6.2 ns: the record end adder (`fetch_pointer + op_words` into `record_end`, three LUT levels behind a carry chain), the header RAM read and the header pick into `scan_expected` (6.21 ns on run 41).
- The header RAM read is 4.26 ns from the clock to the DP16KD output and one LUT before the first check register. The LUT picks the EBR output or a registered value under a registered condition, which looks like the bypass Yosys adds for a read of the word being written in the same cycle. A `no_rw_check` attribute or the EBR output register could remove it, but both change what such a read returns, and neither was tried.
- Only two seeds were run, and the full image was not placed and routed with these changes.

## Summary kept from the specification

This summary used to close the specification's chapter on the register bus.

`regbus_core` was synthesized with `synth_ecp5 -nowidelut` and placed and routed out of context
by `flow/ooc.sh` with every clock at 167 MHz. The DDR I/O registers need pads, so they are left
out of that run. The Ethernet clocks need 167 MHz there, a third above their real rate, and
`ctrl_clk` needs 83 MHz.

The protected unit (commit ca78c09) takes 4,928 LUT4, 637 carry cells, 5,469 flip-flops and 4
DP16KD, and its fourteen triplicated registers hold 875 bits. `eth_tx_clk` misses 167 MHz there
but meets 125 MHz with about 17 % to spare (146.3 to 152.3 MHz over four placements). Its
remaining paths are about five LUT levels each, mostly routing. The header RAM replaced 696
triplicated bits that were loaded every cycle (Saved headers in RAM above).

## Check state single

With the copies placed by windows (`runs/copy-windows.md`), the full image loses `eth_tx_clk` on paths that leave a copy of the engine's state, pass the vote and the next-state logic and cross between the three copy bands several times in one cycle. Every protected bit adds three flip-flops and a voter to those bands. Of the unit's 938 protected bits, 521 were the engine's control state, and 166 of those only ever feed a check: the running and received header codes, the operation code with its four recomputed parts and the compare, the command parity, the UDP length, terms and sum of the reply checksum, the response flags and the fetch's byte register. An upset in one of them can only fail a check, because the fields it checks stay voted, so the record is dropped, the operation refused or the reply dropped by the host. The rule and the reason for each field are in the specification (Protection of the register bus, Protected state). These fields moved into `single_t`, a plain register beside `control_t` with the same next-state assignments, so no cycle count of the engine changed.

Both netlists were made with `flow/ooc.sh` and the file list of the runs before (`rtl/pkg/ztrig_pkg.sv`, `rtl/readout/dp16kd_blackbox.sv`, `rtl/common/tmr_*.sv`, `rtl/regbus/*.sv` without the top and the RGMII cells). Seeds 2 and 3 were placed from the same netlists with the nextpnr command of `flow/ooc.sh` and `--seed` changed.

| | Commit | LUT4 | Carry cells | TRELLIS_COMB | FF | DP16KD | eth_rx_clk | eth_tx_clk | ctrl_clk |
|---|---|---|---|---|---|---|---|---|---|
| before, seed 1 | 1d95153 | 5,159 | 644 | 6,925 | 5,692 | 4 | 179.3 MHz | 161.4 MHz | 189.5 MHz |
| before, seed 2 | 1d95153 | | | | | | 200.1 MHz | 167.4 MHz | 181.1 MHz |
| before, seed 3 | 1d95153 | | | | | | 189.5 MHz | 165.3 MHz | 184.0 MHz |
| after, seed 1 | 9ce12a4 | 4,951 | 644 | 6,717 | 5,360 | 4 | 185.9 MHz | 161.5 MHz | 183.3 MHz |
| after, seed 2 | 9ce12a4 | | | | | | 187.3 MHz | 158.7 MHz | 182.7 MHz |
| after, seed 3 | 9ce12a4 | | | | | | 174.1 MHz | 168.3 MHz | 172.9 MHz |

```
Info: Max frequency for clock 'eth_rx_clk': 185.91 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock 'eth_tx_clk': 161.52 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock   'ctrl_clk': 183.25 MHz (PASS at 167.00 MHz)
check_tmr: 15 triplicated registers, 772 bits, 2316 flip-flops
check_tmr: PASS
```

Before the cut `check_tmr.py` found 15 triplicated registers, 938 bits and 2,814 flip-flops on the same kind of netlist. The unit lost 332 flip-flops, two copies of each moved bit, and 208 LUT4, most of them the voters of the moved bits.

The whole image was synthesized on both commits with `make synth BUILD_CLK=build/clk` (the run before in a copy of 1d95153) and checked with `check_tmr.py`:

| | Commit | LUT4 | Carry cells | FF | Triplicated bits | in `u_regbus.u_core` | in `u_engine.u_control` |
|---|---|---|---|---|---|---|---|
| before | 1d95153 | 48,796 | 4,779 | 56,371 | 3,095 | 938 | 521 |
| after | 9ce12a4 | 48,640 | 4,772 | 56,039 | 2,929 | 772 | 355 |

`eth_tx_clk` moved from 161.4 to 167.4 MHz over the three seeds before and from 158.7 to 168.3 MHz after, so the cut neither gained nor lost speed out of context beyond the spread of the placement. The worst paths are of the same kinds as before. Before the cut they ran from the header select through the header pick into `scan_expected` (seed 1), from the saved sequence into `same_sequence` (seed 2) and from the term select into `term_value` (seed 3). After it they run from the session through the header pick into `scan_expected` (seed 1), from the response register through its parity into the response load of the data registers (seed 2) and from the operation state into `issue_left` (seed 3). Only the path of seed 3 before touched a moved field, and `term_value` is now a plain flip-flop at its end. The cut does not touch the saved state (`u_saved`), whose next-state logic carries the full-size paths of `runs/copy-windows.md`, and no full-size place and route was made with it.

### Checks on 9ce12a4

| Check | Result |
|---|---|
| `make lint` (whole image) | no error, 319 warnings, the same list as on 1d95153 |
| `make unit-regbus` (lint, sim, xcheck) | lint clean, 184 of 184 passed, xcheck 1 passed |
| `make -C tb/unit/regbus reset-sweep` | all twelve points pass, 16 checks each |
| `make -C tb/unit/regbus faults JOBS=2` | 5,548 bits in 44,384 trials and 1,760 RAM word trials, 0 failed (`runs/regbus-faults.md`) |
| `tb/top/run.sh --jobs 2 --tests 'config domain_reset'` | 2 passed, 0 failed, mismatches 0 in each |
| `check_tmr.py` on the out-of-context netlist | 15 triplicated registers, 772 bits, 2,316 flip-flops, pass |
| `make synth BUILD_CLK=build/clk`, then `check_tmr.py` on the full netlist | 243 triplicated registers, 2,929 bits, 8,787 flip-flops, pass, with 772 bits in `u_regbus.u_core` and 355 in `u_engine.u_control` |

### Not done

- No full-size place and route was made with the cut, so its effect on the `eth_tx_clk` paths between the copy bands is not known. Those paths run through the saved state, which the cut leaves triplicated.
- `eth_tx_clk` still misses 167 MHz out of context on two of three seeds. Only the static placer was run.
- The whole-image fault injection (`make -C tb/fault`), `make fault-smoke` and the top-level scenarios other than `config` and `domain_reset` were not run.
