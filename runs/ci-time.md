# CI time

The last CI run took 2,385 s against an aim of 20 minutes. We ran `make -k -j3 test JOBS=4` on
commit 83b7402 in a fresh build folder, with a make `SHELL` that logs the start, end and CPU time
of every recipe, and then the new order, `make -k -j6 test JOBS=3`, on a clean clone of commit
899ba89. Both runs passed every target.

## Where the time went

With `-j3`, make starts the prerequisites of `test` in the order they are listed, and synthesis
came seventh. It started 691 s into the run, once the unit testbenches, the top-level testbench
and the fault injection sample had taken the three slots. The planted faults waited for
synthesis, because the constraint fault checks the synthesized ports, and then ran their six
checks one after another in copies of the tree. Two of them build the top-level testbench, so
that step took 961 s more. The run was therefore waiting, synthesis and planted faults in a
row, and that shape explains the 2,385 s of the last CI run.

Yosys's own timing (`yosys -d`, whole image, 83b7402) gave these passes as the largest:

    17%     2 calls  196.830 sec stat
    13%    61 calls  153.112 sec opt_expr
    12%    41 calls  136.166 sec opt_clean
     9%   596 calls  106.474 sec abc9_exe
     9%     1 calls  103.491 sec memory_libmap

The `stat` inside `synth_ecp5`'s check step took almost all of the 197 s. The `stat` that
`flow/synth.tcl` runs afterwards, once the cell library's whiteboxes have been made blackboxes,
takes a few seconds, and so does a `stat` on the written netlist read back from JSON. The other
passes are the synthesis itself.

## Changes

- Synthesis is the first prerequisite of `test`, and the top-level testbench, the fault
  injection sample and the planted faults follow, so the four long steps start together.
- The planted faults are split. `faults-sim` runs the RTL and flow faults at once, each with its
  baseline in its own copy of the tree (`tools/mutate.py run --skip-check check-constraints`,
  four checks in parallel), from the start of the run. Only `faults-netlist`, the constraint
  fault, waits for synthesis, and it takes seconds.
- `flow/synth.tcl` stops `synth_ecp5` before its check step and runs the step's commands itself
  without the `stat`. The netlist is unchanged: the JSON written by the new script is byte for
  byte the one of the old script on the same RTL, apart from the creator line (LUT4 49,208,
  TRELLIS_FF 55,319, CCU2C 4,875, DP16KD 155, MULT18X18D 95, TRELLIS_DPR16X4 54 in both).
  `tools/check_flow.py` accepts the split and fails if the check step's commands do not follow
  it. It was seen to fail on both a missing `blackbox =A:whitebox` and a stop at `map_cells`.
- `.ci/run` calls `make -k -j6 test JOBS=3` (and `TOP_JOBS=5` since the merge below).

`faults-sim` caught faults 1 and 3 and `faults-netlist` fault 2 in the second run, each after its
check passed on the design as it is. `tools/mutate.py run --check no-such-check` fails with "no
active planted fault matches the selection", so a selection that finds no fault is not a pass.

Nothing was moved out of CI.

## Before and after

Both runs were made on the shared 15-core machine while other sessions ran six nextpnr jobs and
several testbench builds (load average 20 to 49). The kernel shares the processors between
sessions first (`sched_autogroup_enabled` is 1), so each CI run as a whole got a share of a few
cores, and the wall times below say more about the machine's load than about the order. The CPU
time of every recipe was logged in the second run and is the better figure for a CI machine of
its own. Times are in seconds.

| Target | Before, wall | After, wall | After, CPU |
|---|---:|---:|---:|
| synth (starts at) | 691 | 1 | |
| synth | 1,795 | 3,570 | 995 |
| synth, Yosys's user time | 1,010 | 889 | |
| pack | 42 | 27 | 23 |
| check-pins, check-tmr | 4, 4 | 7, 8 | 3, 4 |
| faults (all six checks after synthesis) | 961 | | |
| faults-sim (from the start) | | 2,696 | 1,410 |
| faults-netlist (after synthesis) | | 8 | 7 |
| top-test | 1,239 | 3,390 | 1,279 |
| fault-smoke | 1,325 | 3,032 | 790 |
| unit testbenches, eight suites | 1,153 | 5,385 | 1,076 |
| lint, model-test, tables-check, check-flow | 65 | 139 | 54 |
| whole run | 3,451 | 3,597 | |

After the change the run is synthesis and then the pack and the constraint fault, 35 s
together. Yosys's user time for the new script was 889 s under this load, against 1,010 s for
the old one, and the `-d` runs put the `stat` at 197 s. Taking the 18 minutes that the old
synthesis needs on the CI machine, the new one needs about 15, and the run about 16. The other
steps need 4,620 s of CPU in all, 330 s on the remaining 14 cores, and their longest single
chains stay under synthesis: the fault injection testbench's largest C++ file and its two
simulations (790 s of CPU), the top-level testbench's build and 28 runs three at a time (1,279 s
of CPU, by count about 650 s of wall time), and two testbench builds side by side in `faults-sim`. The 16
minutes are an estimate from these CPU times, because no run here had the machine to itself, and
the next CI run is the first measurement of it.

The unit testbench row is the sum over the eight suites, which overlap.

## After the shared training engines

The runs above are on the RTL of 83b7402. The link receivers have since moved to one training
engine per side (merged into this branch at 1a6654f), and the links now train one at a time. `runs/top-level.md` gives the top-level scenarios as
about 25 minutes on three cores (commit 05f0ea7), with `train_empty` and `train_random_phase` at
about 13 minutes each, and they used to start twelfth and thirteenth of 28 runs. With that, the
top-level testbench (a build of about 5 minutes and then the scenarios) would be the longest step
at about 30 minutes. Two changes were made without timing them: `tb/top/run.sh` starts the
training scenarios first, and CI gives the top-level testbench five jobs (`TOP_JOBS=5`). If the
other 26 runs take the rest of the 25 minutes of three cores, about 50 core-minutes, three slots
work on them beside the two training runs for 13 minutes and all five finish them 2 minutes
later, so the step takes about 20 minutes with its build. That is only a count, the CI run would
again be about 20 minutes, and the next CI run will show it. A shorter training sweep in the
two training scenarios, or one of them outside CI, would be the next step.

A short run on this branch after the merge (42ad29f, `tb/top/run.sh --jobs 4 --tests "empty
one_track train_empty"`, in a clean clone) built in about 6 minutes. `empty` and `one_track`
passed in 72 and 82 s (873 and 945 us simulated), and `train_empty` failed in 390 s (5 ms) with
"clean link 1 is still unusable, due by frame 61174", which is its listed known miss in
`tests/known_misses.txt`. At 390 s rather than 13 minutes for a training run the count above is
on the safe side, but the other scenarios, the sweep and `train_random_phase` were not run.

## Later runs of the test command

Two later runs were recorded by their total time only. The CI run of 690f16a took 708 s. The test
command `make -k -j6 test JOBS=2 TOP_JOBS=10` passed every target on the tree of a711fdd (RTL of
3f434ee) in 9 minutes 4 seconds, synthesis included, while eight nextpnr runs shared the machine.
`.ci/run` itself, run with an empty `HOME` on a clean clone of 9cf650e (the per-bunch histogram,
the phase store without the host and 31 top-level scenarios), passed in 1,102 s, with a synthesis
and up to eight simulation and nextpnr jobs of other work on the machine from its third minute.
The same command on a clean clone of 420fc98 passed in 1,672 s beside eight nextpnr runs, and on
3c32975 (release 1.1's RTL and flow) in 1,100 s beside four nextpnr runs, the coverage run and the
netlist run. No run was made on an idle machine, so the 20-minute aim is met only as far as these
loaded runs show.
The run on 8b8ebcd (main after release 1.1, with the four-state fix) passed in 1,302 s
beside a four-state run. On a clean clone of fdedcb3 (the launch changes, the one-tap centring
and 34 top-level scenarios) `.ci/run` passed in 1,854 s, with 34 top-level scenarios and every
unit suite passing, beside `make coverage`, `make top-long` and, for its first minutes, two
other simulations (load about 9 to 17 on 15 cores). That is over the 20-minute aim on a loaded
machine; no idle run was made.
On a clean clone of 65f8761 (the read rules, 37 top-level scenarios) `.ci/run` passed in
1,602 s at `nice -n 5`, beside three nextpnr runs and the end of the fault and netlist runs of
the same change (load about 6 to 16 on 15 cores), with every unit suite and 37 of 37 top-level
scenarios passing.

## Not done

The faster synthesis of units in parallel processes was not tried, because it loses the
optimization across unit boundaries, and the netlist must stay the same. The fault injection
testbench's largest C++ file (its upset table) was left as it is. It is now the longest chain
after synthesis, so a larger fault list will show there first.
