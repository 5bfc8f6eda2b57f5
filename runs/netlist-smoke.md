# Top-level testbench on the synthesized netlist

`make netlist-smoke` (`tb/netlist/run.sh`) runs the top-level testbench against the reference
model with the synthesized netlist of the whole image in place of the RTL. The netlist is the
mapped one, after `synth_ecp5`, written by Yosys as Verilog and simulated with Yosys's ECP5 cell
models (`common_sim.vh`, `ccu2c_sim.vh`) and our models of DP16KD, MULT18X18D and TRELLIS_IO
(`tb/netlist/netlist_cells.v`). We chose the mapped netlist over one taken before the technology
mapping because the mapping is where synthesis and simulation can part: block RAM packing and
initial values, multiplier registers, LUT contents and flip-flop set and reset values. Verilator
runs it, because the testbench calls the model through DPI, which Icarus does not offer.
`doc/testbench.rst` (Top-level testbench, Running) describes the script.

The netlist differs from the CI netlist in one respect. A netlist keeps no parameters, so it is
synthesized again with the testbench's five lock waits (`GOOD_WINDOWS` 1, `LOCK_STABLE` 100,
`LOCK_TIMEOUT` 5000, `PLL_RESET_MIN` 250, `RESET_WAIT` 100) passed to read_slang. With the
design's values the clock unit's reset sequence alone takes over a millisecond of simulated time,
against about 140 us to `reference_good` with the testbench's.

## Run on 3f434ee

`make netlist-smoke JOBS=2` on the RTL and testbench of 3f434ee (the register bus reset from
three bridge copies), under `nice -n 10` and held to four cores with `taskset`, beside the
coverage run and other place-and-route runs on the machine. `one_track` passed, and its result line
equals that of the RTL in the coverage run of the same commit (`runs/coverage.md`).

    PASS one_track: checked=16894 latency=1218 lost=851 events=2 mismatches=0 latency_ps=799150..799150

The netlist was synthesized with the five lock waits read from the testbench (`GOOD_WINDOWS` 1,
`LOCK_STABLE` 100, `LOCK_TIMEOUT` 5000, `PLL_RESET_MIN` 250, `RESET_WAIT` 100). Its cells, with
the kept submodules counted:

| Cell | Netlist of this run |
|---|---:|
| LUT4 | 47,746 |
| CCU2C | 4,636 |
| TRELLIS_FF | 55,668 |
| DP16KD | 126 |
| MULT18X18D | 95 |

| Step | Time | Result |
|---|---:|---|
| synthesis (`flow/synth.tcl`) | 311 s | |
| Verilator and C++ compile, 210 files alone, `-j 2` | 1,527 s | 291 MB of C++ |
| `one_track`, about 1.57 ms | 221 s (7.13 us/s) | PASS, as above |
| whole target | 2,069 s | exit status 0 |

`empty` and the injected mismatch were not run on this netlist, and the points of Not covered
below hold as before.

## Run on f704ed3

RTL of commit f704ed3 with the testbench of 2bd33e8, `make netlist-smoke JOBS=4
NETLIST_TESTS="one_track empty"` on four cores of a shared machine.

The first attempt did not build. Since 5742da4 the testbench names its lock waits as localparams
(`TB_GOOD_WINDOWS` and so on), and the script's parse took only numbers, so it kept
`LOCK_TIMEOUT` alone. The netlist was then synthesized with the design's other waits, and
Verilator stopped on the four parameters and on three signals the testbench probes
(`sclk_left`, `sclk_right`, `reference_good`) that the wrapper did not bring out. The script now
reads a value through the testbench's `localparam int` lines, stops on any value it cannot read,
and passes every `dut.` name of the testbench to the wrapper. It was seen to fail on a copy of
the testbench with `.RESET_WAIT (TB_RESET_WAIT + 1)` and with `TB_LOCK_STABLE = 10 * 10`
("cannot read the value of ..."). The netlist of the flow's own synthesis
(`/var/cache/ztrig-build/n12clk/full`) has the design's waits, so it was not used.

| Cells | CI netlist (same RTL) | Netlist of this run |
|---|---:|---:|
| LUT4 | 51,051 | 51,072 |
| CCU2C | 4,674 | 4,677 |
| TRELLIS_FF | 56,068 | 56,068 |
| DP16KD | 155 | 155 |
| MULT18X18D | 95 | 95 |

| Step | Time | Result |
|---|---:|---|
| synthesis (`flow/synth.tcl`) | 1,136 s | |
| Verilator and C++ compile, 254 files alone, `-j 4` | about 71 min | 286 MB of C++ |
| `one_track`, 1.47 ms | 425 s (3.46 us/s) | PASS checked=15803 latency=1154 lost=851 events=1 mismatches=0 latency_ps=799150..799150 |
| `empty`, 1.48 ms | 432 s (3.42 us/s) | PASS checked=15771 latency=1153 lost=851 events=0 mismatches=0 latency_ps=799150..799150 |

The testbench step took 4,692 s in all, the two scenarios side by side. The RTL gives
`one_track` checked=16778 and `empty` checked=15774 with the same latency of 799.150 ns in the
coverage run of the same commit (`runs/coverage.md`). The injected mismatch was not run on this
netlist. It was seen to fail on the netlist of 83b7402 (frame 2187, one mismatch).

The earlier run of 83b7402 (netlist synthesized in 972 s, two compile groups in about 72 min,
`one_track` 105.5 s) is in the history of this file.

## Not covered

- Timing. The netlist runs with zero delays, so it says nothing about setup, hold or the
  asynchronous paths, which are the place and route's job.
- Unknown values. Verilator has two states, so an uninitialized flip-flop or RAM word reads as 0.
  The four-state run under Icarus covers the RTL for that (`tb/top/run.sh --xcheck`).
- The models. DP16KD follows the bit order and byte enables of Yosys's mapping library
  (`brams_map_16kd.v`), so a mistake shared by the mapping and the model would not show. It
  covers the 9, 18 and 36-bit widths the image uses and stops the run on any other. The
  multiplier's cascade and shift paths are not modelled. The clocking and I/O primitives are those
  of `sim/primitives/`, as in the RTL runs.
- Two scenarios. The other 20, among them the relock and domain reset scenarios, were not
  run on the netlist.

## Run on 5256f6a

`make netlist-smoke JOBS=3` on the RTL and testbench of 5256f6a, beside four nextpnr runs and two
other simulations. The netlist synthesis took 312 s and the build and run of `one_track` 1,568 s.

    PASS one_track: checked=16890 latency=1218 lost=851 events=2 mismatches=0 latency_ps=799150..799150

`empty` was not run this time.

## Run on 219bee5

`make netlist-smoke JOBS=2` on the RTL and testbench of 219bee5 (the tables in shared EBRs, the
multipliers' unused inputs open), beside six nextpnr runs, the coverage build and the four-state
run. The netlist synthesis took 396 s and the build and run of `one_track` 2,097 s.

    PASS one_track: checked=16894 latency=1218 lost=851 events=2 mismatches=0 latency_ps=799150..799150

The netlist model of MULT18X18D takes the clock, enable and reset inputs 1 to 3 that the
multipliers now leave open as undriven, which two-state simulation reads as 0. `empty` was not
run.
