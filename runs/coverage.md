# Line coverage of the RTL

`make coverage` runs the unit testbenches and the top-level testbench with Verilator line coverage
(`tools/coverage.py`) and merges their coverage files.

## Run on 65f8761 (read rules)

`make coverage JOBS=7` on a clean clone of 65f8761 with an empty `HOME`, beside `make top-long`,
took 54 minutes and fails as on fdedcb3: `tb_histogram` does not build under Verilator's line
coverage (`make -C .../build/ctl/tb_histogram` exits with 2), so the control suite fails. Every
other unit testbench and all 37 top-level scenarios passed under coverage. The total is **94.9 %**
(4,493 of 4,736 lines). The changed files: `link_rx_all.sv` 178 of 180, `link_tx.sv` 53 of 53,
`link_training_engine.sv` 329 of 335, `histogram_rmw.sv` 242 of 249 and `readout_sweep.sv` 65 of
65.

## Run on fdedcb3 (launch and centring)

`make coverage JOBS=28` on a clean clone of fdedcb3, after a first run with `JOBS=4` (two jobs for
the top level) was stopped at its top-level stage to finish in time:

```
FAIL unit testbenches (make unit-test): 491 s
PASS top-level testbench (tb/top/run.sh --coverage): 1916 s
coverage: 4508 of 4752 lines, 94.9 %, table in build/coverage/summary.md
```

The unit stage failed on `tb_histogram` again (`__Vfork_2__sync` not declared), so the control
suite's files count the top level's hits alone. The changed files: `link_tx.sv` 72 of 72 lines,
`link_training_engine.sv` 346 of 352, `link_rx_all.sv` 162 of 164 and `periph_i2c_master.sv` 112
of 113. The files below 90 % are those of the table below, with the same counts.

## Run on 09d6cb6 (release 1.1)

`make coverage` ran inside `make release` on a clean clone of 09d6cb6 (`runs/release-1.1.md`),
with `JOBS=3`, which gives the top-level testbench one job; it took 6,607 s beside the full-size
runs.

```
FAIL unit testbenches (make unit-test): 795 s
PASS top-level testbench (tb/top/run.sh --coverage): 6607 s
coverage: 4433 of 4677 lines, 94.8 %, table in build/coverage/summary.md
coverage: unit testbenches (make unit-test) failed, see build/coverage/units.log
```

The target failed, because two unit testbenches did not build. `tb_histogram` does not build under
`--coverage-line`: Verilator 5.046 writes C++ that names an undeclared fork synchronisation
variable (`__Vfork_2__sync`). It builds and passes without coverage, as in CI, and the testbench of
9cf650e builds with coverage; moving the new loop over every SECDED word into a function did not
help, and the construct that triggers it was not found. The register bus four-state testbench did
not build under Icarus because of `secded_correct` in the package, which was fixed in 3c32975. So
the 94.8 % holds the top-level testbench and the unit suites that built, and the histogram files
are reached by the top level alone (`histogram_rmw.sv` 97.1 %). Files below 90 %:

| File | Lines | Hit | Percent |
|---|---:|---:|---:|
| `rtl/control/table_access.sv` | 124 | 71 | 57.3 % |
| `rtl/readout/readout_history.sv` | 36 | 26 | 72.2 % |
| `rtl/link/link_monitor.sv` | 151 | 110 | 72.8 % |
| `rtl/common/ecc_table_ram.sv` | 30 | 22 | 73.3 % |
| `rtl/readout/readout_buffer.sv` | 43 | 33 | 76.7 % |
| `rtl/readout/readout_sender.sv` | 138 | 112 | 81.2 % |
| `rtl/top/board_registers.sv` | 57 | 47 | 82.5 % |
| `rtl/link/link_pair_monitor.sv` | 54 | 45 | 83.3 % |
| `rtl/readout/readout_copy.sv` | 126 | 105 | 83.3 % |
| `rtl/control/register_file.sv` | 123 | 105 | 85.4 % |
| `rtl/control/ecc_counters.sv` | 116 | 104 | 89.7 % |

## Run on 3f434ee

`make coverage JOBS=3` on the RTL and testbenches of 3f434ee, under `nice -n 10` and held to four
cores with `taskset`, beside the netlist smoke run and other place-and-route runs on the machine. The
summary's title reads "3f434ee with local changes". The local changes were uncommitted edits of
`flow/` scripts, which no testbench reads. Every testbench passed, the 22 top-level scenarios
included (31 runs with the ten steps of `tx_phase_sweep`).

| Run | Wall time | Result |
|---|---:|---|
| unit testbenches (`make unit-test`, one job) | 611 s | pass |
| top-level testbench (`tb/top/run.sh --coverage`, one job) | 4,036 s, of it 339 s for the build | 22 passed, 0 failed |
| whole target | 4,037 s | exit status 0 |

The total is **95.6 %** (4,267 of 4,464 lines, 197 not reached), against the release bar of 90 %.
The top-level testbench alone reaches 3,944 lines (88.4 %). The run of 1952463 gave 4,261 of
4,458 lines.

`rtl/link/link_tmr_counter.sv` is no longer in the tree. `tmr_register`, `tmr_load_register` and
`tmr_sample_register` have dropped out of the table, because their flip-flops are now in
`tmr_copy` and they hold only instances and a continuous assignment, which carry no coverage
point. `kept_register`, `tmr_copy` and `tmr_modulo_ahead` are new in the table, each at 100 %.

The files below 90 % are those of the run of 1952463, less `link_tmr_counter.sv`:

| File | Percent | Lines not reached | Why |
|---|---:|---|---|
| `rtl/common/ecc_table_ram.sv` | 73.3 % | 60 to 67 (8 lines) | the function that builds the table of single-error syndromes while the design is elaborated |
| `rtl/link/link_monitor.sv` | 72.8 % | 251 to 309 (40 lines), 106 | the keystream, checksum and table functions, and the `default` of a complete `case` |
| `rtl/link/link_pair_monitor.sv` | 83.3 % | 124 to 133 (9 lines) | the injection table function |
| `rtl/readout/readout_buffer.sv` | 76.7 % | 27 to 38 (10 lines) | the word and RAM lists given to the scrubber |
| `rtl/readout/readout_copy.sv` | 83.3 % | 207, 208, 216, 233 to 242, 297 to 304 (21 lines) | a frame that ages out of the history before its copy starts (`COPY_ABSENT`), and the catch-all step |
| `rtl/readout/readout_history.sv` | 72.2 % | 120 to 131 (10 lines) | the word and RAM lists given to the scrubber |
| `rtl/readout/readout_sender.sv` | 81.2 % | 46 to 50, 107 to 130 (26 lines) | the step and read tables |
| `rtl/top/board_registers.sv` | 79.2 % | 93, 94, 136 to 147, 194 (11 lines) | no testbench accesses the board registers, and no unit testbench instantiates the file |

As before, the functions run before time zero, where Verilator records no coverage, and only the
copy step and the board register decode could be reached by a directed test. No stimulus was
added, because the total is above 90 %.

In the files above 90 %, most of the 61 lines not reached are again table functions, `default`
branches and the priority returns of `ecc_counters`. Four places are logic that no scenario
drives: the supervisor's step to `BACKUP` after a lock time-out (`supervisor_copy.sv` 215, 216),
a second ECC event for an entry that is still pending (`link_ecc_merge.sv` 66, 67), the clear of
the skipped-accept total (`readout_queue.sv` 181) and a record broken at its operation code
(`regbus_engine.sv` 1062).

## Run on f704ed3

The run below is of the RTL of commit f704ed3 with the testbenches of 2bd33e8, on the tree of
044319a with the register bus change below (fb91dc2). It was started with `JOBS=4` on four cores
of a machine shared with other runs. Every testbench passed, the 22 top-level scenarios included
(31 runs with the ten steps of `tx_phase_sweep`).

The first pass lost the top-level build and two unit builds (`tb_i2c`, `tb_decision`), because the
verilator stand-in (`tools/coverage_verilator.sh`) was edited while it ran. We ran the periph,
control and register bus suites and `tb/top/run.sh --coverage --jobs 3` again in the same copy of
the tree with the same stand-in, and merged every coverage file with `tools/coverage.py
--report-only`. The top-level coverage build took 37 minutes and its scenarios about 50 minutes on
the shared cores.

The total is **95.6 %** (4,131 of 4,323 lines), against the release bar of 90 %. The top-level
testbench alone reaches 3,803 lines (88.0 %). On 83b7402 the figure was 92.7 % of 4,078 lines.

The register bus unit testbench now writes a coverage file. Its C++ main writes the counters at
the end of the run when built with coverage, and the stand-in also instruments `--exe --build`
builds. The register bus files are therefore counted from both testbenches, and they rise from
76.8 to 100 % (83b7402, top only) to 99.6 to 100 %. The unit testbench ends with a sample of upsets,
which could reach lines that no clean run reaches. A build that wrote the counters before that
sample as well showed that it adds one line (`regbus_rx.sv` line 152).

Verilator counts the lines that carry a coverage point, so declarations and `end` lines are not
in the totals. The table is `build/coverage/summary.md` of the merged run, with the lines not
reached added.

| File | Lines | Hit by top | Hit by units | Hit | Percent | Not reached |
|---|---:|---:|---:|---:|---:|---:|
| `rtl/clocking/clock_unit.sv` | 20 | 20 | 0 | 20 | 100.0 % | 0 |
| `rtl/clocking/clocking_reset.sv` | 4 | 4 | 0 | 4 | 100.0 % | 0 |
| `rtl/clocking/clocking_sync.sv` | 5 | 5 | 0 | 5 | 100.0 % | 0 |
| `rtl/clocking/divider_release.sv` | 40 | 40 | 0 | 40 | 100.0 % | 0 |
| `rtl/clocking/reference_prescaler.sv` | 2 | 2 | 0 | 2 | 100.0 % | 0 |
| `rtl/clocking/supervisor_copy.sv` | 128 | 125 | 0 | 125 | 97.7 % | 3 |
| `rtl/common/ecc_table_ram.sv` | 27 | 26 | 27 | 27 | 100.0 % | 0 |
| `rtl/common/tmr_load_register.sv` | 4 | 4 | 4 | 4 | 100.0 % | 0 |
| `rtl/common/tmr_register.sv` | 6 | 6 | 6 | 6 | 100.0 % | 0 |
| `rtl/common/tmr_sample_register.sv` | 5 | 5 | 5 | 5 | 100.0 % | 0 |
| `rtl/control/ctrl_phase.sv` | 4 | 4 | 4 | 4 | 100.0 % | 0 |
| `rtl/control/ecc_counters.sv` | 117 | 105 | 106 | 106 | 90.6 % | 11 |
| `rtl/control/event_crossing.sv` | 14 | 14 | 14 | 14 | 100.0 % | 0 |
| `rtl/control/histogram_ram.sv` | 17 | 16 | 17 | 17 | 100.0 % | 0 |
| `rtl/control/histogram_rmw.sv` | 188 | 166 | 180 | 180 | 95.7 % | 8 |
| `rtl/control/monitor_histograms.sv` | 36 | 24 | 36 | 36 | 100.0 % | 0 |
| `rtl/control/register_file.sv` | 114 | 88 | 103 | 103 | 90.4 % | 11 |
| `rtl/control/table_access.sv` | 126 | 73 | 114 | 114 | 90.5 % | 12 |
| `rtl/control/tmr_counter.sv` | 3 | 3 | 3 | 3 | 100.0 % | 0 |
| `rtl/datapath/candidate_select.sv` | 117 | 117 | 117 | 117 | 100.0 % | 0 |
| `rtl/datapath/candidate_z.sv` | 15 | 12 | 15 | 15 | 100.0 % | 0 |
| `rtl/datapath/crossbar.sv` | 61 | 61 | 61 | 61 | 100.0 % | 0 |
| `rtl/datapath/datapath.sv` | 64 | 64 | 64 | 64 | 100.0 % | 0 |
| `rtl/datapath/decision.sv` | 24 | 24 | 24 | 24 | 100.0 % | 0 |
| `rtl/datapath/dsp_multiply.sv` | 8 | 8 | 8 | 8 | 100.0 % | 0 |
| `rtl/datapath/event_time.sv` | 36 | 36 | 36 | 36 | 100.0 % | 0 |
| `rtl/datapath/phi_predict.sv` | 42 | 42 | 42 | 42 | 100.0 % | 0 |
| `rtl/datapath/segment_phi.sv` | 12 | 12 | 12 | 12 | 100.0 % | 0 |
| `rtl/datapath/track_fit.sv` | 160 | 155 | 160 | 160 | 100.0 % | 0 |
| `rtl/datapath/zhist.sv` | 58 | 58 | 58 | 58 | 100.0 % | 0 |
| `rtl/link/link_deskew.sv` | 167 | 156 | 166 | 166 | 99.4 % | 1 |
| `rtl/link/link_deskew_ram.sv` | 9 | 9 | 9 | 9 | 100.0 % | 0 |
| `rtl/link/link_divider_reset.sv` | 5 | 5 | 5 | 5 | 100.0 % | 0 |
| `rtl/link/link_ecc_merge.sv` | 31 | 19 | 29 | 29 | 93.5 % | 2 |
| `rtl/link/link_frame_counter.sv` | 8 | 8 | 8 | 8 | 100.0 % | 0 |
| `rtl/link/link_monitor.sv` | 140 | 99 | 99 | 99 | 70.7 % | 41 |
| `rtl/link/link_pair_monitor.sv` | 52 | 43 | 43 | 43 | 82.7 % | 9 |
| `rtl/link/link_pulse_sync.sv` | 8 | 8 | 8 | 8 | 100.0 % | 0 |
| `rtl/link/link_ring.sv` | 6 | 6 | 6 | 6 | 100.0 % | 0 |
| `rtl/link/link_rx_all.sv` | 114 | 112 | 112 | 112 | 98.2 % | 2 |
| `rtl/link/link_sync.sv` | 7 | 7 | 7 | 7 | 100.0 % | 0 |
| `rtl/link/link_tmr_counter.sv` | 12 | 10 | 10 | 10 | 83.3 % | 2 |
| `rtl/link/link_toggle_register.sv` | 4 | 4 | 4 | 4 | 100.0 % | 0 |
| `rtl/link/link_training_engine.sv` | 307 | 300 | 301 | 301 | 98.0 % | 6 |
| `rtl/link/link_tx.sv` | 42 | 42 | 42 | 42 | 100.0 % | 0 |
| `rtl/link/link_tx_builder.sv` | 56 | 56 | 56 | 56 | 100.0 % | 0 |
| `rtl/periph/periph_i2c_master.sv` | 113 | 76 | 112 | 112 | 99.1 % | 1 |
| `rtl/periph/periph_leds.sv` | 11 | 11 | 11 | 11 | 100.0 % | 0 |
| `rtl/periph/periph_mdio_master.sv` | 64 | 45 | 64 | 64 | 100.0 % | 0 |
| `rtl/periph/periph_spi_master.sv` | 55 | 22 | 54 | 54 | 98.2 % | 1 |
| `rtl/periph/periph_watchdog.sv` | 5 | 5 | 5 | 5 | 100.0 % | 0 |
| `rtl/readout/readout_bank.sv` | 47 | 45 | 46 | 46 | 97.9 % | 1 |
| `rtl/readout/readout_buffer.sv` | 43 | 33 | 33 | 33 | 76.7 % | 10 |
| `rtl/readout/readout_copy.sv` | 126 | 100 | 105 | 105 | 83.3 % | 21 |
| `rtl/readout/readout_history.sv` | 36 | 26 | 26 | 26 | 72.2 % | 10 |
| `rtl/readout/readout_part_writer.sv` | 23 | 23 | 23 | 23 | 100.0 % | 0 |
| `rtl/readout/readout_queue.sv` | 42 | 39 | 41 | 41 | 97.6 % | 1 |
| `rtl/readout/readout_sender.sv` | 138 | 112 | 112 | 112 | 81.2 % | 26 |
| `rtl/readout/readout_sweep.sv` | 68 | 61 | 68 | 68 | 100.0 % | 0 |
| `rtl/regbus/regbus_cdc_fifo.sv` | 30 | 30 | 30 | 30 | 100.0 % | 0 |
| `rtl/regbus/regbus_core.sv` | 42 | 37 | 42 | 42 | 100.0 % | 0 |
| `rtl/regbus/regbus_ecc_read.sv` | 13 | 13 | 13 | 13 | 100.0 % | 0 |
| `rtl/regbus/regbus_engine.sv` | 424 | 350 | 423 | 423 | 99.8 % | 1 |
| `rtl/regbus/regbus_frame_fifo.sv` | 91 | 90 | 91 | 91 | 100.0 % | 0 |
| `rtl/regbus/regbus_master.sv` | 51 | 43 | 51 | 51 | 100.0 % | 0 |
| `rtl/regbus/regbus_rgmii_rx.sv` | 4 | 4 | 4 | 4 | 100.0 % | 0 |
| `rtl/regbus/regbus_rx.sv` | 256 | 231 | 255 | 255 | 99.6 % | 1 |
| `rtl/regbus/regbus_side_state.sv` | 7 | 7 | 7 | 7 | 100.0 % | 0 |
| `rtl/regbus/regbus_sync.sv` | 3 | 3 | 3 | 3 | 100.0 % | 0 |
| `rtl/regbus/regbus_tx.sv` | 132 | 131 | 132 | 132 | 100.0 % | 0 |
| `rtl/top/board_registers.sv` | 53 | 42 | 0 | 42 | 79.2 % | 11 |
| `rtl/top/domain_reset_bridge.sv` | 8 | 8 | 0 | 8 | 100.0 % | 0 |
| `rtl/top/ztrig_top.sv` | 13 | 13 | 0 | 13 | 100.0 % | 0 |
| total | 4323 | 3803 | | 4131 | 95.6 % | 192 |

## Lines not reached in the files below 90 %

Most of the 192 lines not reached are functions that build constant tables while the design is
elaborated. They run before time zero, where Verilator records no coverage, so they will never
count. Their results are checked by the units and scenarios that use the tables.

| File | Percent | Lines not reached | Why |
|---|---:|---|---|
| `rtl/link/link_monitor.sv` | 70.7 % | 233 to 291 (40 lines), 106 | the keystream, checksum and table functions, and the `default` of a complete `case` |
| `rtl/link/link_pair_monitor.sv` | 82.7 % | 124 to 133 (9 lines) | the injection table function |
| `rtl/link/link_tmr_counter.sv` | 83.3 % | 59, 60 | the load, whose input is tied low in both instances of `link_rx_all` |
| `rtl/readout/readout_buffer.sv` | 76.7 % | 27 to 38 (10 lines) | the word and RAM lists given to the scrubber |
| `rtl/readout/readout_copy.sv` | 83.3 % | 207, 208, 216, 233 to 242, 297 to 304 | a frame that ages out of the history before its copy starts (`COPY_ABSENT`), and the catch-all step |
| `rtl/readout/readout_history.sv` | 72.2 % | 120 to 131 (10 lines) | the word and RAM lists given to the scrubber |
| `rtl/readout/readout_sender.sv` | 81.2 % | 46 to 50, 107 to 130 (26 lines) | the step and read tables |
| `rtl/top/board_registers.sv` | 79.2 % | 93, 94, 136 to 147, 194 | no testbench accesses the board registers (I2C, SPI, MDIO and PHY reset commands), and no unit testbench instantiates the file |

The copy step is the only logic among these that could be reached by a directed test. The
top-level `readout` scenario accepts a frame about every 200 frames, so the copy never falls
behind the history. The board registers' own decode could be reached by host writes in a
top-level scenario, while the periph masters behind them are covered by their unit testbenches
at 98 to 100 %. No stimulus was added, because the total is above 90 %.

In the files above 90 %, the lines not reached are of the same kinds: table functions
(`histogram_rmw`, `table_access`, `register_file`), `default` branches of complete `case`
statements and the priority returns of `ecc_counters` for groups that never fail.

## Run on 5256f6a

`make coverage JOBS=3` on the RTL and testbenches of 5256f6a, beside four nextpnr runs and two
other simulations: the unit testbenches took 562 s and the top-level testbench with coverage
4,452 s, and every testbench passed. The total is **95.6 %** (4,251 of 4,448 lines), and the
top-level testbench alone reaches 3,890 lines. The summary's title names dfe8a0d, the commit at
the end of the run, because `tools/coverage.py` read it then, and it now reads the commit when it
copies the tree. The files below 90 % are those of the table above, and
`rtl/common/ecc_table_ram.sv` at 71.4 %, whose lines not reached (48 to 55) are the function that
builds its table of single-error syndromes while the design is elaborated. The line numbers of
the other files were not compared with the table above.

## Run on 1952463

`make coverage JOBS=3` on the RTL and testbenches of 1952463 (RTL of 219bee5, the tables in
shared EBRs), beside six nextpnr runs and two other simulations: the unit testbenches took 627 s
and the top-level testbench with coverage 4,530 s, and every testbench passed. The total is
**95.6 %** (4,261 of 4,458 lines). The files below 90 % are those of the run above, with
`rtl/common/ecc_table_ram.sv` at 73.3 % (its elaboration function, as before). The RTL of the
monitor, reset copy and arrival changes of 31e97bb was not measured.
