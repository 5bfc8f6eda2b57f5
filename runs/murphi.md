# Murphi model runs

The models of the scrubber, the register protocol and the request FIFO sweep are described in
`doc/testbench.rst` (Murphi models), and the rules they check in `doc/specification.rst`
(Scrubber; Repeats and Protection of the register bus; Input history and readout, Scrubbing). They are run outside CI with rumur through `formal/murphi/check.sh`, three threads
unless `MUR_THREADS` says otherwise.

## Run on 3f434ee

`make model` on commit 3f434ee passed every configuration in 259 s of wall time. It ran under
`nice -n 10` and was held to four cores with `taskset`, beside the coverage run. The models are
unchanged since aea464c. Rumur was not installed on the machine, so the Debian package was
installed with `apt-get install rumur` (version 2025.02.02-1), and `check.sh` compiled its output
with gcc 12.4.0. Memory was not measured.

| Configuration | States | Rules fired | Time (s) | States on 044319a | Result |
|---|---:|---:|---:|---:|---|
| register protocol, two-packet channel | 4,194,792 | 21,342,352 | 64 | 4,194,792 | no error |
| register protocol, three-packet channel without the Ethernet reset | 5,312,234 | 37,124,852 | 133 | 5,312,234 | no error |
| register protocol, three hosts and two slots | 14,744 | 96,813 | 1 | 14,744 | no error |
| request FIFO, three words | 606,336 | 2,356,608 | 2 | 606,336 | no error |
| request FIFO, four words | 7,257,088 | 34,143,744 | 38 | 7,257,088 | no error |
| scrubber, tables | 31,584 | 157,904 | 0 | 31,584 | no error |
| scrubber, histograms | 590,496 | 1,867,280 | 7 | 590,496 | no error |
| scrubber, history | 6,464 | 64,160 | 0 | 6,464 | no error |

The state counts equal those of 044319a. `make model-mutants`, the latency variants of the
history model and the three-packet channel with the Ethernet reset were not run.

## Runs on 044319a

Every run in the two sections below was made on commit 044319a with rumur from the machine image,
and the models are unchanged since aea464c.

## Configurations

`make -f formal/murphi/model.mk model MUR_OUT=build/mur` passed every configuration in 6 min 42 s
of wall time, with 297 MB of memory at most:

| Configuration | States | Time (s) | Figure written before | Result |
|---|---|---|---|---|
| register protocol, two-packet channel | 4,194,792 | 90 | 4,194,792 states, 121 s (5371791) | no error |
| register protocol, three-packet channel without the Ethernet reset | 5,312,234 | 197 | 5,312,234 states, 236 s (5371791) | no error |
| register protocol, three hosts and two slots | 14,744 | 0 | 14,744 states, 1 s (5371791) | no error |
| request FIFO, three words | 606,336 | 3 | 606,336 states, 3 s on two threads (86712ef) | no error |
| request FIFO, four words | 7,257,088 | 60 | 7,257,088 states, 51 s on two threads (86712ef) | no error |
| scrubber, tables | 31,584 | 1 | 31,584 states, 1 s (0b98afd) | no error |
| scrubber, histograms | 590,496 | 12 | 590,496 states, 14 s (0b98afd) | no error |
| scrubber, history | 6,464 | 0 | 6,464 states, 1 s (0b98afd) | no error |

The history model at the read latencies of the readout sweep, with `check.sh
formal/murphi/scrubber.m OUT NAME pass KIND=3 LATENCY=7` and the same with 8, gives 13,504 and
15,264 states and no error, the figures first written with e3d87b4. The three history rules
removed at `LATENCY=8` are each caught with the message they give at the default latency.

A three-packet channel with the Ethernet reset is not in the target. Its state count passed 34
million in 440 s on two threads without an end, as written with 5371791. It was not run again.

## Planted faults

`make -f formal/murphi/model.mk model-mutants` failed on 044319a. The first 12 lines were caught
with their own message, and the 13th, the histogram sweep without its kill rule, stopped the
target:

```
CAUGHT scrubber_table_no_kill: repair counted for a word without an error
FAIL scrubber_histogram_no_kill: planted fault not caught (exit 1), see build/mur/scrubber_histogram_no_kill.log
```

The model did fail on the planted fault, but on another assertion first ("repair counted for a
word without an error", after 934 states), and `check.sh` requires the message of the table in
the specification ("sweep write-back would lose a count"). Which assertion is reached first
depends on the order in which the threads explore the states. Run five times by hand, it gave the
expected message on one thread and on one of three runs with three threads, and the other message
on two threads and on the other two runs with three threads. The record of commit 3c2a7ca
(`runs/regbus-faults.md`) has all 18 caught, which fits a search that happened to take the
expected path. The remaining lines of the target were run one by one and each was caught with its
own message:

```
CAUGHT scrubber_histogram_no_bypass: histogram count lost
CAUGHT scrubber_histogram_no_retry: host read met a port A write
CAUGHT scrubber_histogram_no_yield: scrubber starved
CAUGHT scrubber_history_no_kill: repair counted for a word without an error
CAUGHT scrubber_history_no_skip: sweep read met a write of the same word
CAUGHT scrubber_history_no_avoid: write-back met a readout read of the same word
```

The check of that planted fault therefore depends on the thread count and the scheduling, and
`make model-mutants` can fail on a correct tree. It was not changed here.
