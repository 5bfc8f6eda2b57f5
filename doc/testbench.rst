z-vertex trigger image: testbenches
===================================

Each unit of the image has a self-checking testbench, and the top-level testbench
drives the pins of ``ztrig_top`` and compares every decision block with the C++ reference model.
The fault injection testbench upsets the protected state of the whole image while frames flow.
The clocking and I/O primitives of the ECP5 are simulated with behavioural models written here,
and every testbench of the clock unit and the links rests on their assumptions. The rules that
the testbenches check are those of ``doc/specification.rst``, and the results of particular runs
are kept in ``runs/``. ``make test`` runs the CI set (``README.md``, Running).

Primitive models
----------------

``sim/primitives/`` holds behavioural models for Verilator 5 (``--timing``) and Icarus, written
from the documented behaviour, with one self-checking testbench each under
``sim/primitives/tests/`` (``sim/primitives/run_tests.sh`` runs them in both simulators).

================  ==============================================================================
Model             Behaviour and assumptions
================  ==============================================================================
EHXPLLL           Output frequencies from the dividers and feedback path, phase from CPHASE.
                  LOCK after ``SIM_LOCK_TIME_PS`` (or ``+pll_lock_ps``). The start phase against
                  the reference is drawn from ``+pll_seed`` at every lock, or only at the first
                  with ``+pll_keep_phase``. Without a reference the VCO runs on
                  and LOCK drops after four missing periods. FPHASE is not modelled.
ECLKSYNCB         STOP synchronized on two falling edges, output stops and restarts low.
CLKDIVF           DIV 2.0 only. Starts high on the first CLKI rising edge after RST falls.
                  An ALIGNWD pulse slips the output by one CLKI period.
ECLKBRIDGECS      A plain select, unknown (x) from a SEL change until the next rising edge of
                  the new clock, because no glitch-free switch is documented. The output can
                  be delayed by 0 to 7999 ps (``SIM_DELAY_PS`` or ``+eclkbridgecs_delay_ps``),
                  a simulation hook that moves the transmit edge clock and ``sclk_tx``
                  against ``core_clk``. Without it the output is the plain select.
DCCA              CE taken while CLKI is low.
DCSC              All DCSMODE values found in the Trellis database. The select is SEL0, and SEL1
                  must equal it. MODESEL high is a plain multiplexer. The Lattice sysCLOCK text
                  on SEL1 and MODESEL could not be found through the search tool, so these two
                  rules are assumptions.
IDDRX2F, ODDRX2F  4:1 gearing on both ECLK edges, word boundary at the ECLK edge where SCLK
                  rises, bit 0 first. IDDRX2F ALIGNWD is not modelled.
IDDRX1F, ODDRX1F  2:1 registers, Q0 and D0 on the rising edge.
DELAYF            128 taps of an assumed 25 ps (no Lattice figure found), DIRECTION low adds
                  delay, LOADN returns to DEL_VALUE, CFLAG at the end in the present direction,
                  transport delay.
USRMCLK           Exposes the CCLK level for a board model.
================  ==============================================================================

MULT18X18D and ALU54B have no model here. Yosys models the other cells the top level uses.

The IDDRX2F model loads Q0 to Q3 on the edge clock edge at which SCLK rises. In the clock tree
SCLK comes out of the CLKDIVF model, which raises it one simulation step after that edge, so the
receiver's ``sclk_left`` flops take the new word on the same edge, and ``TX_TARGET_BITS`` was
calibrated that way. Every testbench therefore derives its SCLK through the CLKDIVF model and
releases that divider as the clock tree does. A testbench that raises SCLK in the same
simulation step as the edge clock makes the receiver's ``sclk_left`` flops take the IDDRX2F word
one cycle later, so the timing strobe and every decision come 4 bits late against ``TX_TARGET_BITS`` (specification, Transmitters and the
latency).
On these models the first divider release after power-up needs one retry of the phase check,
and the later releases pass at once.

Link receivers and transmitters
-------------------------------

The unit tests are in ``tb/unit/link`` and use the primitive models in ``sim/primitives``. They run
with ``make -C tb/unit/link test`` (or ``make -f tb/unit/link/link.mk link-test`` from the checkout
root), which builds three testbenches, runs nine simulations, prints one ``N passed, N failed``
line per run and the total, and fails on any failed check or on a run without its result line.
``make -C tb/unit/link lint`` runs Verilator ``-Wall`` on ``link_rx_all`` and ``link_tx`` and then
elaborates both with the synthesis front end, which rejects some constructs that Verilator takes.

==============  ==============================================================  ==============
Testbench       Cases                                                           Result
==============  ==============================================================  ==============
link_rx_tb      13 links at bit level, random bit phase and up to 16 bits of    35 passed,
                pair skew, random right-side phase, links 1 and 6 three frames  seeds 1 and 2
                late and link 9 a frame early, training on empty frames, data
                bodies, the aligned valid cycle, one header and one CRC error,
                a write slot upset, loss and retrain of link 10, a retrain
                request, seven deskew upsets read in one cycle, upsets in
                unused deskew rows of four links (one double), a soft reset
                of ``sclk_left`` alone in mid-traffic, and a core frame count
                that must never jump
link_tx_tb      timing link in, decision out at 400 bits, trim, a missing       18 passed,
                decision, ten frames of reference loss, the decision 43 cycles  seeds 1, 2, 3,
                after the aligned frame with three cycles to spare, decisions   15, 19 and 36
                exactly on the deadline and one cycle after it, readout bodies
                at phases that change every 25 frames (70 % of the frames),
                two core resets of ten frames in mid-traffic, one with each
                value of the entry toggle
link_ring_tb    16 phases of the divided clock, both directions                 16 passed
==============  ==============================================================  ==============

The transmit seeds 19, 3, 1, 15 and 36 give the leads 14, 15, 16, 17 and 18, every value the
receiver can report. The alignment point and the decision timing follow ``link_pkg``, so the
testbench sees ``aligned.valid`` 38 cycles after phase 0 and the decision at cycle 81. Every
decision block must start within half a bit of T + 800 ns. In the deadline test the decisions of
even frames come exactly on the deadline and those of odd frames one cycle after it, so every even
frame must leave at 800 ns and every odd frame as a no-trigger block, counted as a miss. The
plusargs ``+decision_delay`` and ``+deadline_shift`` move the stand-in decision unit for checks by
hand. The readout bodies go in at phases 0, 7, 4, 1, 8 and 5 in turn, and every body must arrive
once and in order. Through each core reset every block must stay on the frame grid, the blocks
sent meanwhile must be no-trigger blocks with every ``link_unusable`` bit set and none with
``reference_lost``, and the next 20 decisions must leave at 800 ns again.

``link_tx_tb`` stands in for the datapath and decision with a delay of 43 cycles after
``aligned.valid`` and requires three cycles of slack at every lead. It derives its SCLK through
the CLKDIVF model, as the clock tree does, and releases that divider from a falling-edge flop, so
it uses the same ``TX_TARGET_BITS`` as the top level (specification, Transmitters and the
latency). Its ``sclk_left`` rises 1.4 ns after ``core_clk``, the phase of the example in the
specification (The latency budget). ``link_ring_tb`` sweeps the edge clock phase in steps of 250 ps with release routes of
0, 1.5 and 3.5 ns, releasing from the falling edge whenever the rising edge fails the phase
check, and requires the same ring latency in every case. The receive ring that carries the timing
marker is covered by the transmit testbench, which releases its divider both ways.

``link_rx_tb`` trains at 12 frames and a step of 15 taps and waits 1,388 us for the left round,
which takes 16,713 frames (1,337 us) by the specification's Training time. Every pair must sample at least 350 ps from a
transition. Through the soft reset of ``sclk_left`` the core frame count must never jump and the
right links must stay usable.

The link testbench also compares the deskew reader's SECDED decoder with ``secded_decode`` on
all 262,144 words.

The unused-row case flips single bits in slot 5 row 6 of link 1, slot 2 row 3 of link 9 and slot 7
row 2 of link 12, and two bits of one word in slot 0 row 7 of link 6. After 100 frames each link
must have sent exactly one event (corrected, or uncorrectable on link 6) with the right address,
no other link any, and the four rows must be zero again.

Results of particular runs, and the checks seen to fail, are in ``runs/unit-tests.md``.

Shared link training
--------------------

``make -C tb/unit/link_train test`` runs the left side at word level: nine ``link_monitor``
instances with the left pair counts and one ``link_training_engine``, connected as in
``link_rx_all``. A DELAYF model moves each pair's tap. Its eye edges lie at a random tap from 0 to
79 and every 80 taps after it, it samples at random within ``noise_taps - 1`` taps of an edge
(two by default), and it delays the stream by one bit past an edge. Each link has a random bit
phase and up to 16 bits of pair skew, and the empty frames carry the data header and a zero body,
as in the top-level testbench (``+idle_empty`` sends them with the idle header).

The testbench numbers the links as the left engine does: stereo links 0 to 3, axial links 0 to 3
as 4 to 7 and the timing link as 8.

==================================================  =============================================
Case                                                Check
==================================================  =============================================
power-up with link 0 dead (no transitions)          every live link locked within one round,
                                                    link 0 not locked
turn order at power-up                              8 first, then 0 to 7 in order
taps after every lock                               at least 24 taps (600 ps) from an eye edge,
                                                    tap copies equal to the DELAYF model, every
                                                    tap within half a tap of the middle of its
                                                    clean taps, and some pair whose middle of
                                                    8-tap points is more than a tap off
data frames on the locked links                     every good frame as sent, no error pulse,
                                                    no loss of lock
link 0 comes alive                                  link 0 locks within a round
ten bad frames on link 5                            link 5 alone has a turn, the others stay
                                                    locked and clean
retrain request for links 2, 6 and 8 together       turns 8, 6, 2 (the pointer rests at 6)
retrain request for link 3 in its turn              its sweep starts again
link 4 disabled in its turn                         the turn ends
==================================================  =============================================

Every live link must lock within one left round as the specification bounds it (Training time).
Runs s1 to s4 sweep 16 points of 8 frames, c5 and c6 take 9 points of 12 frames as the link
testbench does, and f7 runs the full sweep at the reset values with sharp eye edges. Every run
prints the lengths of the lock check trials and how many pairs took a second centring sweep.
``+trace_pair=N`` prints the sweep points of one pair. ``make -C tb/unit/link_train broken`` builds
one copy of the engine whose pointer never moves after a turn, one without the timing link's
priority and one without the probes of the run ends, and passes only if all three fail.

A link whose cable comes up during its own turn has dead points at the start of its sweep and
may lock off-centre, so the testbench retrains link 0 once before it judges its taps. The results
of the runs and of the broken copies are in ``runs/unit-tests.md``.

Track datapath
--------------

``make -C tb/unit/datapath`` lints every unit and runs two Verilator
testbenches against ``dp_reference.py``, a Python rendering of the
specification's datapath formulas that reads the same table hex files.

``tb_datapath`` sends the directed cases (empty frame, one point, two points,
the ``selection example`` of the specification's Candidate selection, identical segments tying on offset and score, two
segments at equal distance either side of the prediction, offsets that wrap
past zero in both directions, a saturated ``cot_theta``, masked stereo and
axial links, and a frame with every lane and segment busy) and 300 random
frames, first at the frame rate and then with gaps of 10 to 16 cycles, with
random data on the bus between frames. It checks every lane result, the frame
number, the unusable mask and the 36-cycle latency. It then flips one or two
bits of a phi, window, arc and reciprocal word through ``table_port`` and
checks the reported event and the unchanged result. The flips go to lane 0
in one case and to lanes 1 and 3 in another (the ``ecc`` and ``ecc odd lanes``
cases), so both halves of every kind of shared EBR are reached, and each flip
must leave the word at the same address of the table in the other half as it
was. The ctrl ports are driven as ``table_access`` drives them, with the same
write, address and data on every port and one enable.

``tb_units`` drives ``candidate_z`` with full-range offsets, where z
saturates, and ``track_fit`` with points up to the full z range, where
``z0`` and ``cot_theta`` saturate.

``make -C tb/unit/datapath test-icarus`` runs ``tb_datapath`` in Icarus, four
states, and fails on any unknown control output after reset. Icarus 13 cannot
yet elaborate the table file names, which are string parameters built with
``$sformatf``, so the target fails (``runs/unit-tests.md``). It is not part
of ``make test``.

Register file and decision
--------------------------

``tb/unit/control/tb_histogram.sv`` runs the histogram model's cases on the
RTL: two updates of one bin on consecutive edges with a flipped bit, a sweep
racing an update, host reads around a write of the bin, and a host reading
the bin whose write-back waits, on the edge of core phase 8 of every frame.
A random run then plants single-bit upsets while frames and host reads go
on, and checks that every repair finds its error, that no write of a bin
falls on or right after a host read of it, and that every bin ends clean
and exact. The testbench decodes the raw port B words itself, as
``monitor_histograms`` does, and checks that they are zero after every ctrl
edge without a read, which the shared decoder needs. It first compares the
table decoder of the package (``secded_correct``) with ``secded_decode`` on
all 2^18 words. ``tb_register_file.sv`` builds its table RAMs two to an EBR, as
the datapath does, repairs a planted table error and races host writes
against the table scrubber, both in upper halves (tables 9 and 11). Its last
part drives the core frame timing (``frame_start`` every ten core cycles,
``frame_number``, ``timing_locked`` and ``revolution_marker``) and keeps the
slot code each frame number should carry. It first sends 264 taken frames
before any marker and reads ``BUNCH_COUNTERS`` at 0xFE after 254 of them and
at 0xFF at the end, and then sends markers 3 and 4 frames apart, about 600
of them, so that ``missing_marker`` and ``other_length`` pass 255 as well and
the register reads 0xFFFFFF. After a core reset it presets per-bunch words
through the RAM arrays with their Hsiao check bits (``secded_encode``) and
sends frames in revolutions of 120 frames. Word 57 (slot 3, coarse bin 9)
starts at 2^24 - 3 and gets four lanes of one frame, and two more a
revolution later. Word 1,615 (slot 100, coarse bin 15, in RAMs 85 and 87)
starts at 2^24 - 1 and gets one lane. Both must read 16,777,215 over the host
port with bits 30 and 31 clear, the stored halves of word 57 must be 0xFFF, the word
beside 1,615 must keep its count, and ``REVOLUTION`` must read 0x178.
``tb_ecc_counters.sv`` drives
scrubber events of every table unit and stream events of every unit, its
highest stream only with RAMs of unit 4 as the histogram streams are, and
checks every count, the last failure among streams of one cycle and of two
cycles, a clear in the cycle of a table step and the saturation of a table
and a stream counter. ``check_mutants.py`` removes each rule once
and requires the testbench to fail, among them the saturation of the
per-bunch count and of the three bunch counters, the zero word of an idle
histogram port B and the unit of a histogram ECC stream.

Register bus
------------

``make -C tb/unit/regbus`` lints the unit and runs its Verilator testbench
(``tb_regbus.cpp``). It drives the RGMII pins with real frames from a C++
host, answers the master port with a C++ register file, and checks every
reply frame field by field. The directed tests cover ARP, 64 writes in one
request, reads, repeats, malformed packets of each kind, a domain in reset, a
missing acknowledge, and a reset of each clock domain alone, both in
mid-traffic and with a request sent in the first cycle after it ends.

Three sweeps check the receive crossing. The frame start of a request is
placed at every eth_rx_clk cycle from 1 to 110 after an eth_rx_clk reset, and
every frame inside the window of the reset table (specification, Register
bus, Resets) must be dropped without a register write, every later one
answered. The same is done from 150 cycles
before to 40 cycles after an eth_tx_clk reset. Bursts of long requests with
the shortest inter-frame gap are sent with eth_rx_clk 5 % and 15 % faster
than eth_tx_clk, where the request FIFO and, at 15 %, the event FIFO fill.
The register write log must then hold whole requests only, each executed at
most once, and every lost request must be answered on its repeat. At 15 %
that holds for requests of up to 15 writes, because a longer request overruns
the event FIFO even alone, and a longer one must be answered correctly or not
executed at all.

``make -C tb/unit/regbus reset-sweep`` repeats the two reset sweeps, outside
CI, at twelve points of clock period and first edge (``+reset_sweep`` with
``+rx_period_ps``, ``+tx_period_ps``, ``+rx_start_ps``, ``+tx_start_ps`` and
``+ctrl_start_ps``): the nominal clocks at four phases, and eth_tx_clk and
eth_rx_clk each 5 % fast and 5 % slow against the other at two phases each.
The eth_rx_clk window then holds 22 eth_rx_clk cycles and 32 eth_tx_clk
cycles, counted as whole eth_rx_clk cycles rounded down, with the nominal
clocks' 1 ps difference taken as none, so it stays 54 cycles at nominal
clocks. The window is a bound, not an exact count, because the first
answered cycle moves by a cycle with the phase. The results are in
``runs/unit-tests.md``.

A short Icarus run (``make -C tb/unit/regbus xcheck``) holds every input at a
known value, releases the resets and checks that req, the ECC pulses and the
transmit pins carry no unknown value from 1 us later on.

``lookup-upset`` flips one copy of the header RAM's check while a repeat's
lookup reads the saved sequence, and the repeat must still be answered from
the saved reply. The same flip in all three copies must run it again, which
shows that the test would see an unprotected read.

The testbench's model is built from ``regbus_fault_top``, which wraps
regbus_top and adds DPI functions that flip, read and set every flip-flop
below regbus_core and flip any word of its three RAMs. ``fault_targets.py``
lists them from Verilator's elaborated tree at build time. The model keeps
the name ``Vregbus_top``, and it is built with ``HOLD_TICK_BITS`` of 12, so a
slot's hold time is 4.2 ms instead of a second. Every reply must carry a
correct UDP checksum. These tests cover the protection:

========================  ====================================================
Test                      What it does
========================  ====================================================
``zero-checksum``         a 64-write table load with a zero UDP checksum and
                          an upset in the event register that flips an
                          address bit of operation 1; operations 1 to 63 must
                          be refused and only operation 0 written
``sweep-race``            the model's counterexample: the sweep is aimed three
                          words ahead of the writer at an upset word, the first
                          beyond the two skipped at its check, and the writer
                          stores there before the write-back
``sweep-pointer``         the sweep is aimed at the word under the write
                          pointer as the writer takes it for the last word of
                          the record, which no write follows for 4 cycles
``sweep-pointer-next``    the same with the sweep aimed at the word after the
                          write pointer one word before the end of the record;
                          it fails when only the word at the pointer is skipped
``table-load``            480 requests of eight writes, each after an upset in
                          all 256 words ahead of the writer and with the sweep
                          aimed one to three words ahead of it once, then
                          every word read back
``tx-interrupted``        an eth_tx_clk reset between two writes of a request;
                          its repeat is answered interrupted
``fifth-host``            four hosts hold their slots, a fifth is answered
                          busy, and served once a hold time has passed
``lookup-upset``          one copy of the header RAM's check flipped under
                          the saved sequence during a repeat's lookup; the
                          repeat must come from the saved reply, and must run
                          again when all three copies are flipped
``fault-sample``          every 61st flip-flop bit and 24 RAM words of the
                          fault injection below
========================  ====================================================

``make -C tb/unit/regbus faults`` runs the fault injection in ``JOBS`` processes
(three unless given).
One upset, in one bit of one flip-flop below regbus_core or of one RAM word,
lands while a request of six operations with a zero UDP checksum passes
through the unit, at one of eight points spread over the time from the frame
start to the reply. The host drops any reply that fails its FCS, its IPv4 or
UDP checksum or its match with the request, and repeats up to three times.
No write may be made that was not asked for, or twice. A reply the host
takes must be right in every operation marked ok, and no write may be made
that an operation marked refused or in reset, or a reply marked stale,
malformed or busy, says was not made. The board must answer the next request
correctly, answer its repeat from the saved reply and the first request as
stale, without a write. The RAM words upset are the request FIFO's and the
48 entry words and 44 used header words of the request's slot. The DDR I/O registers around regbus_core are left out, because
their models mix both kinds of assignment and Verilator cannot write into
them; an upset there spoils the FCS of the frame.

Note that an upset lands at eight points only, so a register that does harm in
one or two cycles of a request is rarely hit. With the engine's
``response_held`` moved into its single check state, 0 of 1,608 trials of
that register failed, although a flip in the cycle after a response arrives
would change the status or read data that the reply reports.

The model's counterexamples are replayed from ``tests/cases/murphi_*.txt``.
A case file is a list of host steps, one a line, and a line that cannot be
parsed fails the case.

===========================================  =====================================
Step                                         Meaning
===========================================  =====================================
``client A 192.168.1.10 40000``              a client with its IP and UDP port
``send A SESSION SEQ w:ADDR:DATA r:ADDR``    a request with its operations
``expect A SESSION SEQ STATUS [RESULT]``     the next reply, STATUS is executed,
                                             stale or malformed, each RESULT is
                                             ok, ok:DATA, reset, aborted, timeout
``lose A``                                   the next reply is thrown away
``silence``                                  no frame within 60 us
``check ADDR value=V writes=N``              register file contents and the
                                             number of writes it took
===========================================  =====================================

Saved replies outlive an eth_tx_clk reset, so every case runs on a board of
its own from configuration.

Input history and readout
-------------------------

The unit tests run under Verilator with ``make -C tb/unit/readout``
(targets ``lint``, ``test``, ``mutants`` and ``ooc``). The testbench of the
top drives frames whose content is a hash of the frame number and checks
every block of every event against that content. The bank model stops the
simulation with an error whenever a read meets a write of the same word, and
every test except ``history_upset`` also fails on any ECC event. The banks
simulate a behavioural model of the EBR's two-register read in place of the
``DP16KD`` instance, so the primitive's connections are checked only by
synthesis and place and route.

.. table:: Unit tests

   =====================  ======================================================
   Test                   Checks
   =====================  ======================================================
   newest                 accept for the newest frame, the copy waits for the
                          two later frames and a decision 37 cycles late
   oldest                 age 500 copied, age 501 a miss, a seven-frame window
                          at age 500, copy times
   alias                  ages 300, 257 and 300, which 8-bit numbers would
                          confuse with frames 256 later
   burst                  20 accepts one frame apart: 16 events, 4 skipped, the
                          count on the next header sent
   overlap                accepts one frame apart with overlapping windows
   absent                 results stop, parts reported absent after 32 frames
   rate                   150 accepts at a mean of 30 kHz, link occupancy
   reset                  reset in the middle of an event, an accept in the
                          first cycle after it, records from before the reset
   history_upset          history sweep with frames stopped: one repair, one
                          uncorrectable word on each of two passes, RAM numbers
   repair_once            buffer upset repaired and counted once in 3 passes
   uncorrectable          double upset counted on each pass and never written
   history_write_race     owner write between the sweep's read and its
                          write-back, also while the write-back waits
   history_sweep_skip     owner write of the sweep's word in its read cycle
   history_readout_clash  owner read of the word in the write-back cycle
   =====================  ======================================================

The last three come from the scrubber model's counterexamples
(``tests/cases/murphi_history_*.txt``). They run on the buffer, whose sweep
is the same module as the history's. The ``rate`` test measures the share
of frames that carry a block and requires that no accept is skipped.

The buffer's 16 event slots were sized with a queue model,
``tb/unit/readout/buffer_occupancy.py`` (Poisson accepts at 30 kHz, eight
frames until a copy is done, 143 frames on the link per event). It ran 3
million accepts with at most 8 of the 16 slots in use and none skipped. At
80 kHz the same model skips about 0.6 % of the accepts.

The ``mutants`` target plants nine faults listed in
``tb/unit/readout/mutants.txt`` (an age limit one off, 8-bit frame numbers,
a copy that ignores the decision part, a buffer of 17 slots, four sweep
rules removed, and a sender that fetches records after a miss header), each
in a copy of the RTL, and fails unless the named test catches it. Results
are in ``runs/unit-tests.md``.

Board peripherals
-----------------

The unit testbenches in ``tb/unit/periph/`` run under Verilator 5 with timing
and drive ``periph_top`` through behavioural ``BB`` and ``USRMCLK`` models.
``make -C tb/unit/periph`` lints the RTL with ``-Wall`` and runs all four.

.. table:: Unit tests

   =======  ==========================================================================
   Test     Checks
   =======  ==========================================================================
   tb_i2c   bus clear after reset (nine SCL pulses with SDA released, then a stop and
            nothing else), register write and read with repeated start in both modes,
            nack from an absent address, clock stretching, every timing limit of the
            specification, watchdog on a held bus and on an upset idle master, reset
            during a read with the slave holding SDA low, command in the first cycle
            after reset
   tb_spi   JEDEC ID (0x9F), read status (0x05), write enable and disable with
            dividers 0, 1 and 6, SCK period, chip select setup, hold and deselect
            time, MOSI setup and hold, watchdog, upset chip select, reset during a
            byte, command in the first cycle after reset
   tb_mdio  clause 22 writes and reads, absent PHY, MDC high, low and period, MDIO
            setup and hold, preamble, turnaround on writes, no master drive during
            read turnaround and data, no contention, watchdog on an upset and on a
            stuck frame, reset during a read, command in the first cycle after reset
   tb_leds  LEDs in reset, each status input, heartbeat timing, PHY reset pin, all
            buses released at rest
   =======  ==========================================================================

The SCL low, high and period figures in the I2C timing table of the
specification were measured by the slave model of ``tb_i2c``. The I2C and
MDIO rise times are modelled as ideal edges, and the PHY model drives MDIO
a fixed 290 ns after MDC rises. ``tb_mdio`` found the contention between a
PHY still driving the last data bit and the next preamble before the master
sent its idle bit.

``make -C tb/unit/periph mutants`` plants each fault of ``mutants.txt`` in a
copy of the RTL and fails unless the named test catches it.

Reference model
---------------

``make -C model test`` runs one executable over the committed tables and ends
with a line ``N passed, N failed``. A test that needs the tables fails when
they do not load. Each fixed-point function is checked against double
precision within the bounds below, over every input where that is cheap.

=====================  =========================================  =================
Function               Reference                                  Bound
=====================  =========================================  =================
segment phi            wire and drift geometry                    2 phi units
phi prediction         ``phi0 - asin(omega r / 2)``               1.1 units, 1.6 at
                                                                  index 255
z of a candidate       ``offset * stereo / 1024``                 below 1 z unit
fit ``z0``             exact least squares of the same points     ``1 + abs(z0) * (1/512 + 1/4096)``
fit cot theta          exact least squares of the same points     ``1 + abs(cot) * (1/512 + 1/4096)``
one-track frame        generated vertex                           4 cm
=====================  =========================================  =================

The fit bound comes from the mantissa, which is truncated to 10 bits. It
scales the reciprocal up by at most 1/512, and the rounding of the reciprocal
table adds at most 1/4096. The phi prediction at index 255 extrapolates its
slope, which doubles the weight of the table rounding.

The other tests cover the nearest-candidate and histogram tie rules, the
candidate-selection example of the specification (built both from candidate z
values and from real segments), empty, one-track and full frames, masked
links, reference loss, thresholds, frame-number wrap from 255 to 0, the CRC
check value of ``123456789`` (``0x29B1``), the keystream of frames 0 and 255,
a stereo link known answer, every single-bit error of a stereo link word,
SECDED on every single-bit error of every data word and on all 153 double
errors of every seventh data word, refusal of damaged table files, and the DPI
bit layout. ``build/model/ztrig_tests DIR NAME`` runs the single test ``NAME``
on the tables in ``DIR``.

``make -C model dpi-test`` builds ``model/dpi/test/tb_dpi.sv`` with Verilator
and calls every DPI function once against a known answer.

Murphi models
-------------

The scrubber rules, the register protocol and the request FIFO's sweep are checked in Murphi
under ``formal/murphi/``. ``make -f formal/murphi/model.mk model`` runs every configuration and
``model-mutants`` removes one rule at a time and requires the model to fail. State counts,
times and results are in ``runs/murphi.md``.

Scrubber model
~~~~~~~~~~~~~~

The scrubber was checked in Murphi (``formal/murphi/scrubber.m``) one core
clock edge per step, once for each RAM kind, with two addresses, one data
bit and a flag for a flipped bit. Upsets can hit any word that has none. The
model has the full pipeline, the host port with its one-cycle gap between
accesses, the datapath port, and the stalls and bypasses of the specification (Scrubber), and nothing else. It checks that

* every word always holds the value of its last write, so no write or count
  is lost or applied twice, and every read sees that value,
* a repair is counted only while its word still holds the error,
* no port B write meets the port A read of a table, and no read meets a
  write of the same word in the other kinds,
* neither the scrubber nor the host waits more than twelve edges, and every
  state can still reach one in which no word holds an error.

The model is run once for each RAM kind (``make -f formal/murphi/model.mk
model``), and all three find no error.

Each rule was removed once (``make -f formal/murphi/model.mk model-mutants``)
and the model then fails.

=================================  =========================================  =====================================
Rule removed                       Error found                                Test case
=================================  =========================================  =====================================
table write window                 port B write beside the port A read        murphi_table_write_window
kill on host write                 repair counted for a word without error    murphi_table_host_write_race
histogram sweep kill               sweep write-back would lose a count        murphi_histogram_sweep_race
read-modify-write bypass           histogram count lost                       murphi_histogram_back_to_back
host read hold-back                host read met a port A write               murphi_histogram_host_read
host read yields to write-back     scrubber starved                           murphi_histogram_host_starves_sweep
history kill on write              repair counted for a word without error    murphi_history_write_race
skip the word being written        sweep read met a write of the same word    murphi_history_sweep_skip
write-back avoids the readout      write-back met a readout read              murphi_history_readout_clash
=================================  =========================================  =====================================

The model leaves out uncorrectable words, which are never written back and
so cannot corrupt data, and the counter values themselves. The datapath of
the histogram model issues up to four reads on consecutive edges at the
start of every frame, and the history and readout ports leave the last two
edges of every frame idle. Its read-modify-write writes four edges after
its read, so a pipeline with another schedule, for example one that merges a
frame's entries per bin and writes three edges after the read, needs its own
run of the model. The RTL's histograms keep the model's schedule, because
their port A accesses, though chosen a core cycle ahead, land on the edges
they would take if chosen in their own cycle (specification, Monitoring
histograms).

The history and readout sweep of the readout unit differs from the history model
(``KIND=3``) in three ways.

* The model's corrected read takes three cycles, so its write-back can come
  four cycles after its read. Here the earliest write-back reaches the
  banks eight cycles after the read in the buffer and nine in the history,
  which is the model with ``LATENCY=7`` and ``LATENCY=8``.
* The model leaves the last two edges of every frame idle on both ports.
  Here the owners of the history have no idle phase, and the sweep instead
  waits for a cycle in which its bank has no owner traffic at all. In the
  buffer it keeps off the steps of the sender's reads (specification,
  Scrubbing under Input history and readout).
* The model blocks a write-back only on a readout read of the same word or
  a datapath write. Here any owner read or write of the bank blocks it.

The last two make the sweep stricter than the model. For the first we ran
the model at both latencies (``bash formal/murphi/check.sh
formal/murphi/scrubber.m OUT NAME pass KIND=3 LATENCY=8``, and the same with
7). Both find no error (``runs/murphi.md``). With ``LATENCY=8`` the
three history rules were removed once each (``KILL_ON_DATAPATH=0``,
``SKIP_WRITTEN=0``, ``AVOID_READOUT=0``), and the model reports each with
the same message as at ``LATENCY=3``.

Register protocol model
~~~~~~~~~~~~~~~~~~~~~~~

The message-level behaviour was checked in Murphi (``formal/murphi/regproto.m``,
run by ``make -f formal/murphi/model.mk model``). Two hosts talk to the board
over a channel that holds up to three packets and can lose, duplicate and
reorder them. Each host runs two programs, each with its own session. The
first only writes its value to the register, as the configuration script
does, and the second writes and reads back. The board keeps two saved
replies, the register domain can go through one reset, and the Ethernet
domain through one reset that abandons the request in hand, before or after
its access. A new program may start while requests of its predecessor are
still in the channel. A slot's hold time runs out only when no copy of its
request can arrive any more, which is what the hold time stands for. A third
configuration has three hosts with one program each and two slots.

The model checks that no request is executed twice or out of order, that a
write confirmed to its host was applied exactly once, that a write answered
with status 1 was never applied, that a read returns the host's own value
when no other write or reset came between, and that a reply a host cannot
expect in its state never arrives. Deadlock is checked as a state with no
enabled rule, and a liveness property requires that every state can still
reach the end of all programs.

Three configurations are run: a two-packet channel, a three-packet channel
without the Ethernet reset, and three hosts with two slots. All three find
no error (``runs/murphi.md``). A three-packet channel with the Ethernet
reset did not finish, so that configuration is not run.

Each rule of the specification's Repeats was needed, and ``make -f formal/murphi/model.mk
model-mutants`` removes one at a time and requires the model to fail.

=====================================  ====================================  =======================
Rule removed                           Error found                           Test case
=====================================  ====================================  =======================
session in the match                   write confirmed but not applied once  murphi_restarted_script
stale rule                             request executed twice                murphi_stale_duplicate
one slot per client                    request executed twice                murphi_two_clients
closed previous session                request executed twice                murphi_stale_session
saved replies kept through a reset     request executed twice                tx-interrupted
interrupted repeat                     request executed twice                tx-interrupted
hold time before eviction              request executed twice                fifth-host
=====================================  ====================================  =======================

The one-slot row also turns the hold time off, because with the hold time
the second host is answered busy instead. The model leaves out several
things. Every request carries one operation, because operations of one
request are executed in order by a single engine and cannot interleave with
another request. Malformed packets are the same as lost ones at this level.
FIFO depths, sequence wrap, the aborted and timeout statuses, a packet held
across two restarts (which needs three programs) and the refused and busy
statuses of more than one request are not modelled.

Request FIFO sweep model
~~~~~~~~~~~~~~~~~~~~~~~~

The request FIFO's sweep has a model of its own (``formal/murphi/request_fifo.m``).
The writer takes the word at its pointer and its data reaches the array a
step later, it commits or drops its frame, the reader reads and releases
committed words, any word can take an upset, and the sweep checks the
window for a word, reads it a step later and writes it back later still if
it held an upset. Between the check and the read the writer makes at most
one move, as it does in the cycle between them. A separate rule lets the
sweep read in the same step as the writer takes a word, because the dirty
flag does not see a write in the cycle of the read. Word values are single
bits that the writer always changes, so an old value put back is always
seen. The invariant is that every live word holds what the writer stored.
Three words is the smallest FIFO in which a word other than the two
skipped ones lies outside the live window, so the race of row C4 in ``doc/design_review.rst`` needs it. With two words only the skip rule matters.

The model is run with three and with four words, and both find no error
(``runs/murphi.md``). The sweep in the RTL takes the window
offsets a cycle before its check, with the reader's head of that cycle,
which can only lie behind. That skips at least the words the model skips.

=======================  ===========================================  ===================
Rule removed             Error found                                  Test case
=======================  ===========================================  ===================
drop after a write       live word overwritten by a sweep write-back  sweep-race
skip the write pointer   live word overwritten by a sweep write-back  sweep-pointer
skip the word after it   live word overwritten by a sweep write-back  sweep-pointer-next
=======================  ===========================================  ===================

The trace without the drop rule is that race on three words: an upset
in word 2, the sweep checks word 2 with the writer at word 0, the writer
takes word 0, the sweep reads word 2 while the writer takes word 1, the
writer then takes word 2 and its byte lands, and the sweep's write-back
puts the old byte over it. The model leaves out the ECC itself (an upset
is always corrected), the reader's four-cycle read, the commit's kind byte
and the writer's reset, and it has no time, so the 256-cycle pace of the
sweep plays no part.

Top-level testbench
-------------------

The top-level testbench (``tb/top/``) drives the pins of ``ztrig_top`` at bit
level and checks every decision block against the reference model. It runs in
Verilator 5 with ``--binary --timing`` at a 1 ps time step, with the ECP5
primitive models of ``sim/primitives/`` and the model sources named by
``model/model.mk``. The LVDS pairs are single-ended in simulation.

How it works
~~~~~~~~~~~~

The testbench keeps its own frame grid. Frame index 0 starts at 88 ns, on a
rising edge of ``ref_clk``, and frame ``i`` carries the 20-bit frame number
``base + i``, with ``base`` drawn from the scenario seed so that the frame
field wraps during a run. Two frames before a frame starts, the testbench asks
``zt_generate_frame`` for its content, encodes every link with
``zt_encode_link`` and keeps the bodies, the blocks and the expected state of
every link for 1024 frames, long enough for any accepted frame.

Each of the 33 input pairs has its own sender. A pair sends ``b[39]`` first at
2 ns a bit. Its bit edges sit at

    ``origin + 2 ns * bit + link phase + pair phase + wander(bit)``

and the block of frame ``i`` starts ``40 * delay + offset`` bits after the
grid position of frame ``i``. The delay is the link's skew in whole frames,
the offset is the pair's own bit offset, and the wander is a triangle of the
link's amplitude and period. The timing link is sent on the reference grid
with no delay, phase or wander, because the latency is measured against it.
Its body carries the frame number bits 19 to 8, a revolution marker every 128
frames and, from frame 500 on, an accept for a frame 1 to 450 frames back in
about one frame of 400.

The decision monitor (``tb_link_monitor``) samples ``decision_tx`` in the
middle of every bit and moves its bit boundary to the last edge it saw, so it
follows a phase jump at a transmit clock switch. It locks on a block boundary
when two blocks in a row have valid headers and a good CRC on both pairs,
with up to 16 bits between the pairs, and it drops the lock on the first bad
block. A second monitor on ``readout_tx`` feeds the readout checks below.

The host model (``tb_rgmii_host``) plays the PHY. It sends Ethernet frames on
``eth_rxd`` with its clock 2 ns behind the data (RGMII-ID), samples
``eth_txd`` on both edges of ``eth_txc``, and speaks the UDP register protocol
of the specification (Register bus) from 192.168.1.10, port 40000, in one session.
It resends a request with the same sequence number after 200 us without a
reply, three times at most. It drops its frames while ``eth_reset_n`` is low,
as a PHY in reset does.

Checks
~~~~~~

Every decision block goes through the checks below, in this order. A
mismatch is printed with the frame index and, for a body, both bodies in hex.

=====================  ==========================================================
Check                  Rule
=====================  ==========================================================
grid                   blocks follow each other exactly 80 ns apart
framing                headers ``10`` on both pairs and a good CRC
frame                  the frame field names the frame whose timing block ended
                       about 800 ns before, within half a frame
latency                the first bit of frame ``i`` leaves ``decision_tx[0]``
                       between 799 and 801 ns after the start of the last bit
                       of frame ``i``'s timing block
body                   equal to ``zt_decide`` on the sent bodies of frame ``i``,
                       with the block's own ``link_unusable`` and flags
mask                   a clean link that was usable stays usable, a clean link
                       is usable by its training deadline, a link with an
                       error in frame ``i`` or a late link is unusable
reference lost         during a loss the body is ``reference_lost`` alone and
                       the frame fields count up by one
alarm                  ``ecc_alarm`` is never set, since no upset is injected
=====================  ==========================================================

Besides the blocks, every scenario watches the frame reads and the frame results of
``ztrig_top`` from power-up on. Two ``aligned.valid`` pulses, or two ``frame_result.valid``
pulses, less than ten ``core_clk`` cycles apart are a mismatch, whatever the host has written.

The latency is taken from the start of the last bit of the timing block, as
``doc/interface.rst`` defines it (Link timing at the pins), so a block that
ends at 80 ns is answered at 878 ns. The window is one bit wide and centred on 800 ns. The PLL model starts
at a random phase against the reference, so the transmit bit grid can sit
anywhere within a bit of the timing link's grid, and exactly 800 ns can only
be met to the nearest bit. Latency is not checked while
``latency_unverified`` is set, but it must clear, and the run fails if it is
still set in its second half or if no frame had its latency checked.

The mask is checked per link against what the scenario did. After anything
that retrains a link (the training restart at bring-up, a framing loss, a
relock, a receive domain reset) the link is left unchecked for two frames and
then must be usable within a whole left round of training (specification,
Training time). With the bring-up settings (``frames_per_tap`` 16,
``tap_step`` 8) a round is 36,810 frames (2.94 ms), and the two training
scenarios with the full sweep use the bound at the reset values. Inside an episode (bring-up, a reference loss, a
core or tx reset) the mask is not checked, but a usable link counts as trained,
so the waits end as soon as every link works. A late link must be
unusable in every frame. Frames in which the timing link is unusable are not
compared, because their frame number is not known, and the check that
decisions follow each other frame by frame starts again after them.

Readout blocks must have valid framing and CRC. When events arrive, each is
parsed and checked: the header names a frame that the timing link accepted,
the event numbers count up, every record names the right frame, a present
link part carries exactly the bodies sent for that frame on its usable links
and the mask of that frame's decision, a present decision part equals the
decision block that left, and the trailer closes the event with no
uncorrectable word. The result part has no model counterpart and is not
compared. Checking stops at an interruption and starts again at the next
header.

Until every link has trained for the first time the image has no frame
timing, so the decision link may carry reference-lost blocks and up to eight
broken blocks. After that, a reference-lost block is a mismatch unless the
reference was removed or a core or tx reset is running.

A run fails when no frame was checked, no latency was checked, no readout
block arrived, or a link that should work was never usable.

Bring-up
~~~~~~~~

Every scenario starts the same way. The host reads ``IDENT`` until it gets
``0x5A545247`` (40 tries of 20 us) and then polls ``STATUS`` every 10 us until
``reference_good`` is set and no domain is in reset. It then writes
``FRAMES_PER_TAP`` = 16 and ``TAP_STEP`` = 8 and retrains all links with
``LINK_RETRAIN`` = ``0x1FFF``, so the sweep has 16 points instead of 128. The two training scenarios keep the
reset values and train with the full sweep. A scenario that uses only some of the links writes
``LINK_ENABLE`` before the retrain, and ``coarse_tap_step`` and ``latency_sweep`` write their
settings as soon as ``IDENT`` answers and keep their first training. Once every link is usable, the
host stores the arrival phases with ``LINK_CONTROL`` bit 1. A late link is
never usable and, with one link trained at a time, may still be training
then, so the host first waits for it to read locked in ``LINK_LOCKED``, up to
its training time. The link receivers
also store them on their own after the first lock (specification, Arrival
phases and latency_unverified), so at bring-up this write only repeats them, but after a relock or a link that came back at another
phase it is what clears ``latency_unverified``. The scenarios without host
stores (below) never write this bit. The host reads ``LINK_STATUS``
and ``STORED_PHASE`` of every link in one request before and after this
write, after every relock and at the end of the run. Right after a store,
automatic or written, every locked link must read its arrival phase (0 to
39) back as stored. If a link is not locked at the read after the automatic
store, the read is repeated every 20 frames, and the run fails when the link
is still unlocked after its training time.

The stored phases are also compared with the stimulus. The timing link's
must lie from 2 to 6, which is 20 bits less its lead of 14 to 18 bits. For
a data link we take the arrival of its last bit after the timing link's last
bit, in bits modulo 40, which is the offset of its latest pair plus its link
and pair phase, less the timing link's phase. A left link samples on the timing link's
grid, so its stored phase less the timing link's must be one of the two
whole bits around that arrival, with the range widened by the link's wander
and 250 ps of tap placement. For example, a link whose latest pair has an
offset of 2 bits and a phase of -300 ps arrives 1.85 bits after the timing
link and, with 200 ps of wander, may read 1, 2 or 3 more than the timing
link. The right links are coarse to a core cycle and share a common shift
(specification, Arrival phases and latency_unverified), so each may lie up to a cycle and a bit (5 bits, plus the same
widening) from its arrival, and they must agree with each other to within
two bits plus twice the largest widening among them.

Between stores the stored phases must not change, even
through a relock or a domain reset, and a link that was not disturbed must
keep its lock and its arrival phase. In ``framing_loss`` the lost link must
come back at an arrival phase other than its stored one. Apart from
``bunch_alignment``, ``trim_change``, ``alignment_change`` and ``alignment_drop`` the host
writes no ``ALIGNMENT_POINT`` or ``OUTPUT_TRIM``, so the latency check runs on their reset
values.

Scenarios
~~~~~~~~~

Each scenario is selected with ``+test=NAME`` and has its own seed, derived
from its name unless ``+seed`` is given. After bring-up it runs for 100 frames,
does its own part and then runs ``+frames`` more frames (400 by default).

The testbench gives ``ztrig_top`` short lock waits, so ``reference_good`` is
set about 140 us after start and the links are trained and checked from about
180 us on. The reference check window itself (1024 ``osc_clk`` cycles, 41 us)
and the 50 us lock time of the PLL model are left as they are.

The clock unit's parameters exist only to shorten simulations, and their
design values are those of the specification (Module clock_unit).

==================  ===========  =========================
Parameter           Testbench    Testbench time
==================  ===========  =========================
``GOOD_WINDOWS``    1            one 41 us window
``LOCK_STABLE``     100          4 us
``LOCK_TIMEOUT``    5000         200 us
``PLL_RESET_MIN``   250          10 us
``RESET_WAIT``      100          4 us
==================  ===========  =========================

=======================  ==========================================================
Scenario                 What it does
=======================  ==========================================================
``empty``                empty frames, links in step but for a left and a right
                         link three frames late, up to 2 bits of pair offset,
                         worst lead, ``sclk_right`` in the second half
``one_track``            one-track frames, worst lead, ``sclk_right`` in the first
                         half
``full``                 four tracks and 32 segments in every frame, worst lead,
                         ``sclk_right`` in the second half
``physics``              physics mix, up to one frame of skew, 800 frames
``sparse``               empty and one-track frames at random, for the valid bits
``skew``                 links delayed 0 to 3 frames, one stereo link at 3
``late_link``            one data link 5 frames late, which must be unusable
                         throughout
``slot_compare``         a stereo and an axial link exactly 8 frames late, so their
                         deskew slot is complete but holds the wrong frame number
``link_errors``          header errors (``00`` or ``11``) and single bit errors on
                         one pair, at most 3 in 16 frames of a link, for 800 frames
``framing_loss``         one data link sends 24 frames without framing, then comes
                         back 13 bits later, and must retrain alone
``drift``                sender wander of 350 to 500 ps, periods of 60 to 200
                         frames
``train_empty``          full training sweep on empty frames
``train_random_phase``   full training sweep, a random bit phase on every pair and
                         up to 12 bits of pair skew
``reference_loss``       ``ref_clk`` stops for 40 us in mid-traffic, then relock
``relock_random_phase``  two losses of 5 to 20 us, each relock with a new PLL
                         start phase, latency checked after each
``domain_reset``         each ``SOFT_RESET`` domain in turn, held for 40 frames,
                         with an access in the same request as the release
``config``               ``Z_WINDOW`` 160, ``INSIDE_THRESHOLD`` 2 and
                         ``OUTSIDE_THRESHOLD`` 1 written in mid-run
``readout``              an accept about every 200 frames for 1200 frames, and at
                         least one readout event must be checked
``tx_phase_sweep``       one run per bridge delay from 0 to 3.9 ns, ten in all,
                         with the latency taken against the ``sclk_tx`` phase
``one_link_loss``        one data link slips 5 to 9 bits in mid-traffic, and must
                         be masked and retrained alone
``three_link_loss``      three data links of one side lose framing together for 24
                         frames and come back 13 bits later
``dead_link``            one stereo link dead from power-up, a relock, then a
                         second link of its side loses framing, with no host
                         store
``dead_left_link``       one left link dead from power-up, a relock, then the
                         dead link comes alive, with no host store
``late_timing_link``     the timing link sent only once every data link has
                         locked, with no host store
``late_right_link``      one right link dead from power-up, relocks until the
                         right readings move, then the dead link comes alive,
                         with no host store
``relock_time``          full training sweep, a 20 us reference loss, the relock
                         time converted to the design's waits (``make top-long``)
``bunch_slots``          revolutions of 120 frames from a known marker, tracks in
                         ten chosen slots for three revolutions
``bunch_alignment``      as ``bunch_slots`` with ``ALIGNMENT_POINT`` at 45
``bunch_marker_loss``    a marker lost to a CRC error, then two revolutions of 136
                         frames and revolutions of 100
``bunch_relock``         the timing link loses framing for 24 frames and retrains,
                         frames with tracks before the first marker, and a first
                         marker 37 frames off the old count
``bunch_clear``          revolutions of 8 frames with tracks in every frame, reads
                         while frames are taken, and a clear in mid-traffic
``bunch_reset``          a core reset with tracks on the links, revolutions of 140
                         frames after it, then a ctrl units reset
``timing_regain``        the timing link and axial link 0 only. Four times the timing
                         link is disabled and the core reset, and the timing link is
                         enabled again 100 to 120 frames after the release
``trim_change``          24 writes of ``OUTPUT_TRIM`` among 0, 43, 90, 127, -8, 5,
                         47 and 60, the first two 43 and 0
``coarse_tap_step``      ``FRAMES_PER_TAP`` 4 and ``TAP_STEP`` 15 before
                         ``reference_good``, the timing link 567 ps off the bit
                         grid, a retrain of the timing link at ``TAP_STEP`` 9 and
                         a core reset
``latency_sweep``        the start of ``coarse_tap_step`` at tap steps 1, 8, 9 and
                         15 and 47 timing link phases (``make top-long``)
``wrap_reload``          the timing link, stereo links 0 and 4 and axial link 0. The
                         core is released from a reset while the timing link carries
                         frame 0xFFFFB, and again at frame 0x001FB
``alignment_change``     40 writes of ``ALIGNMENT_POINT`` among 30 to 33, the first two
                         33 and 30, with revolutions of 9 to 28 frames and the
                         histograms accumulating
``alignment_drop``       as ``alignment_change`` with ten writes from 33 to 20, each
                         at another core phase and followed by a write of 33
=======================  ==========================================================

The simulated and wall times of the scenarios are in ``runs/top-level.md``.

In ``reference_loss`` and ``relock_random_phase`` the first reference-lost
block must start within 12 us of the removal, ``STATUS`` must show
``reference_good`` again within 5 ms of the return (``+relock_us``), and
normal decisions must resume. Between the removal and the end of the relock the
decision link may be silent or broken for at most eight blocks at each clock
switch, and every block it does send must be a valid reference-lost block or
a correct decision. The relock ends once every link has trained again. Until
the timing link locks, the image sends its no-trigger blocks, as at bring-up
(specification, Transmitters and the latency). The data links keep sending
throughout.

In ``framing_loss`` the link comes back at another arrival phase, so
``latency_unverified`` stays set until the host stores the phases again, which
it does once the link is usable. It does the same after every relock.

``one_link_loss``, ``three_link_loss`` and ``dead_link`` check that a link
which loses framing is masked and retrained alone. Every decision is compared
with the model as always, with the block's own ``link_unusable``, so the tracks
of every other link and the decisions they feed must stay exact frame by
frame, and every other link must stay usable in every frame. From the loss
until every lost link is usable again, the host reads ``LINK_MASKED`` every 8
frames. No link that should work may read as masked apart from the lost ones,
and every lost link must read as masked at least once. A lost link must be
usable again within the time of its side's queue, counted from the frame at
which its sender is back. That is the turn that may be running then plus one
turn for every link in the queue, because a link that fails its turn goes to
the back.
A turn sweeps every pair of the link and checks the lock once, and the
testbench takes its length from the specification's Training time
(``turn_frames``), 5,110 frames for a stereo link at the bring-up settings, so
a queue of four stereo turns is 20,440 frames. Receivers that train every link on its own come back much sooner,
and the bound holds for both.

In ``one_link_loss`` the sender of one data link moves its blocks 5 to 9 bits
later in mid-traffic and goes on sending good frames, so the receiver loses
framing on its own. In ``three_link_loss`` three data links of one side send
24 frames without framing and come back 13 bits later. In ``dead_link`` one
stereo link is dead from power-up, with random bits on its first and third
pair and a steady line on its second. It is enabled and never locks. The
reference is then removed for 5 to 20 us, and every other link must train
again and decisions resume. Finally a second link on the dead link's side
sends 24 frames without framing and comes back a whole frame (40 bits) later,
and the dead link counts in its queue. ``dead_link`` stores no phases from
the host (below), so its lost link comes back at its stored arrival phase,
because any other phase would keep ``latency_unverified`` set until a host
store.

Stores without the host
~~~~~~~~~~~~~~~~~~~~~~~

In ``dead_link``, ``dead_left_link``, ``late_timing_link`` and
``late_right_link`` the host never writes ``LINK_CONTROL`` bit 1, so the
receivers must store the phases on their own (specification, Arrival phases
and latency_unverified). Wherever the other scenarios store, these wait for
the first decision without ``latency_unverified`` and then read the phases of
every link. A link stored before must read the same ``STORED_PHASE``, a link
that has locked since must read its arrival phase as stored, and a link that
has not locked must read 0. The stored flag is not readable, so a link stored
at phase 0 looks the same as one not stored. A right link that is stored
after a relock is stored less the common shift of the right links
(specification, Arrival phases and latency_unverified), and the testbench
forms that shift from the arrival, less the stored phase, of the
lowest-numbered stored, locked and usable right link. The stored phases are then compared with the
stimulus as after a host store, which also requires the right links to agree
within two bits.

The testbench gives ``ztrig_top`` a ``STORE_DEADLINE`` of 75,000 frames,
two rounds at the bring-up settings (73,620 frames) rounded up. The wait is
timed from what started it: power-up at bring-up, the
reference's return after a relock, the return of a lost link's sender, or
the start of a link that was dead or held. It must end within the recovery
limit of 50 ms, scaled to the testbench. Each wait that the testbench
shortens is taken off the limit by what it saves:

===========================  ===============  ==============  ==========
Wait                         Testbench        Design          Taken off
===========================  ===============  ==============  ==========
clock unit and PLL lock      see relock_time                  16.041 ms
training round               36,810 frames    86,202 frames   3.951 ms
bring-up deadline            75,000 frames    175,000 frames  8.000 ms
===========================  ===============  ==============  ==========

This leaves 22.008 ms, which the runs meet easily. The tighter check is the
deadline itself. At bring-up the first unflagged decision must come no later
than the testbench's deadline (6.0 ms) and 64 frames after the first decision
with the timing link usable, and, while a link is dead, no earlier than 64
frames before the deadline. The wait gives up, and the run fails, after twice
the training round and the deadline.

``dead_link`` and ``dead_left_link`` run with ``+pll_keep_phase``, as
``relock_time`` does, because a relock at a new PLL phase can move the left
grid by two bits, which only a host store accepts. Every scenario with a link
dead at power-up waits 6.0 ms for the deadline, so these runs simulate about
8 to 10 ms (``runs/top-level.md``).

In ``dead_left_link`` a stereo link of the left side or an axial link is dead
from power-up, as in ``dead_link``. The other links must be stored at the
deadline and the dead link must read 0. After a relock of 5 to 20 us the
stored phases must be unchanged and the decisions unflagged again. The dead
link then starts to send good frames and must lock within two of its turns
and be stored with its arrival phase.

In ``late_timing_link`` the timing link's three pairs send a steady line from
power-up until every data link reads locked in ``LINK_LOCKED``, which the data
links reach on their own framing. Every ``STORED_PHASE`` must still read 0
then. The timing link is then sent, must lock within two of its turns, and the
phases stored must be the ones read once it is locked. The data links' arrival
phases before that count from a free-running frame phase, so a store taken
then would also fail the stimulus comparison.

In ``late_right_link`` a right stereo link is dead from power-up. After
bring-up the reference is removed for 5 to 20 us, up to twelve times, until a
relock leaves every stored left link within a bit of its stored phase and
moves the right readings by a common shift other than 0. Most relocks miss one
of the two, so each is judged once the timing link and the lowest-numbered
stored right link are locked again, and only one that passes is trained to the
end and checked on every link. The decisions must then be unflagged, and the
dead link comes alive and must be stored with its arrival phase less the
common shift.

``relock_time`` trains with the reset values (16 frames a tap, step 1),
removes the reference for 20 us and measures at the pins the time from its
return to the first decision that has every working link usable and its
latency in the window (decisions resume), and to the first such decision
without ``latency_unverified`` (unflagged). The host only polls ``STATUS``
until then, and it stores the phases only after the measurement. The clock
unit runs with the testbench's waits and the PLL model locks in 50 us, so the
part up to ``reference_good`` (probed on ``ztrig_top``) is converted as
follows, and the training after it is taken as measured.

==========================  ===============  ===============  ===========
Wait                        Testbench        Design           Added
==========================  ===============  ===============  ===========
reference check             at least one     1 ms PLL reset,  0.959 ms
                            window, 41 us    longer than 17
                                             windows
PLL lock                    50 us (model)    15 ms (assumed)  14.950 ms
``LOCK_STABLE``             4 us             40 us            0.036 ms
``RESET_WAIT``              4 us             100 us           0.096 ms
==========================  ===============  ===============  ===========

The design's ``RESET_WAIT`` is the one ``ztrig_top`` sets, not the clock
unit's default (specification, Module clock_unit). The design's reference
check is taken in full from the return, which ignores
the part of the 1 ms PLL reset that passed during the loss, and the testbench's
at its shortest, so both roundings lengthen the figure. The receivers start
training when the domain resets end, ``RESET_WAIT`` before ``reference_good``,
so the design's longer wait gives them 96 us more before ``reference_good``
that the figure does not credit. The unflagged time must stay within 50 ms
(``+relock_limit_us``). The run takes too long for CI and runs with
``make top-long``.

The PLL model keeps its phase through this relock (``+pll_keep_phase``), as a PLL with
feedback does. With a new phase, as in the other relock scenarios, the timing lead and the left
arrival phases move, and ``latency_unverified`` stays set until the host stores the phases. The
measured relock times are in ``runs/top-level.md``.

``full``, ``empty`` and ``one_track`` reach the corners of the latency budget.
After ``reference_good`` at bring-up the testbench measures where ``sclk_right``
rises in the frame grid's 8 ns. The right divider starts on either of two
``edge_right`` edges (specification, Reference loss, relock and the review
cases), which puts it in the first or the second half. When the half is not the one the scenario
asks for (the first in ``one_track``, the second in ``full`` and ``empty``),
the testbench removes the reference for 5 us and lets the image relock, at
most eight times, since the PLL model starts at a new phase each time. Against
``core_clk`` the right divider always rises within 4 ns of an edge, because it
is released from ``core_clk``, so the phase that gives the right synchronizer
its full three cycles (a rise just after ``core_clk``) comes only by chance.
The testbench then moves the timing link so that the receiver reports the
worst lead of 18 bits. That happens only when the timing link's last bit
starts about 2.6 to 3.1 ns after a rising edge of ``sclk_left`` (modulo 8 ns),
as moving the timing link in steps of 100 ps on one PLL seed showed, so the
testbench aims at 2.85 ns. One left and one right stereo link end exactly
three frames after the timing link. The run fails if the half is not reached
or if the lead, read as 20 less the timing link's ``STORED_PHASE``, is not
18.

In ``domain_reset`` the request that sets the ``SOFT_RESET`` bit also reads a
register of the domain, which must return status 1, and ``IDENT``, which must
return status 0. The request that clears the bit carries the access right
behind it. It may be refused (status 1) or executed (status 0), and a write
must then show in a read-back exactly when its status was 0. The probes are
``HISTOGRAM_CONTROL`` (core, written), ``TABLE_ADDRESS`` (ctrl units,
written), ``LINK_ERRORS`` of links 0 and 4 (rx left and right, read) and
``OUTPUT_TRIM`` (tx, read). During a core reset the blocks must keep their
80 ns grid but may be reference-lost blocks or, up to eight of them, broken.
A tx reset may also stop the link for a while. Reference-lost blocks sent
during either are counted and reported. A receive domain reset retrains only
its own links, and the links of the other side must stay usable.

``tx_phase_sweep`` moves ``edge_tx``, and with it ``sclk_tx``, against
``core_clk`` through the delay hook of the ECLKBRIDGECS model. In a build both
clocks come from one VCO edge, so their phase is the difference between the
insertion delays of the two trees, which nextpnr does not report. Whatever it
is, ``divider_release`` keeps only an ``sclk_tx`` that rises in the first
half of the ``core_clk`` cycle (specification, Reference loss, relock and the
review cases), so a build can give any phase from just after 0 to 4 ns. The edge
clock repeats every 4 ns, so the bridge delays 0, 0.1, 0.5, 1, 1.5, 2, 2.5, 3,
3.5 and 3.9 ns reach that whole range. Each is a run of its own with the same
seeds. The testbench measures the time from every ``core_clk`` rising edge to
the next ``sclk_tx`` rising edge. That phase must equal the bridge delay
modulo 4 ns and stay the same through the run. The decision bits leave on the
``sclk_tx`` grid, so the latency check takes the phase off the measured
latency before it compares with 800 ns. A ring that slips shows as 8 ns, a
divider on the wrong edge as 4 ns.

With the zero-delay models a bridge delay of 0 starts the divider exactly on
a ``core_clk`` edge. The first release then fails the check and the falling-edge
release is used, as it is after every relock in the other scenarios. Every
other delay passes the check with the rising-edge release.

In ``config`` the three registers are written in one request. Decisions for
frames from two before the request to twelve after its reply may follow
either configuration. Earlier frames must follow the old one and later frames
the new one.

Decision slots
^^^^^^^^^^^^^^

``timing_regain`` and ``trim_change`` hold every block of the decision link
against its slot. The slot of frame ``i`` starts 800 ns plus the output trim
(2 ns a bit) after the start of the last bit of frame ``i``'s timing block,
and a block is in it when it starts within the latency window of 1 ns. Every
block must be in a slot, carry that slot's frame number in its frame field and
have valid framing. A block must also start at most a frame and three bits (86
ns) after the one before it, because the builder starts a block at every phase
0 of its own count and an entry that moves the count delays its block by at
most three bits. A longer gap hides a second broken block, which the decision
monitor does not hand over while it looks for a new lock. The monitor does
hand over the first of the two blocks it locks on again, so no valid block
after a broken one goes unchecked. A block that passes goes on to the usual
checks, with the latency taken less the trim. The builder has a grid of its
own until the core first has frame timing (specification, Transmitters and the
latency), so the watch starts at the first block that is neither a no-trigger
block nor a reference-lost block. In ``timing_regain`` that is the first
decision at bring-up, which carries ``latency_unverified``.

``timing_regain`` enables the timing link and axial link 0 only and trains
with 4 frames a tap. After bring-up one request writes ``LINK_ENABLE`` with
bit 8 alone and sets the core reset, and 20 frames later the core is released
at a random point of the frame. The core then counts frames without frame
timing, which the receivers keep from the datapath, so nothing may be launched and the
builder's no-trigger blocks must go on in the slots, with its own count as the
frame number. 100 to 120 frames after the release the timing link is enabled
again, and once it has locked the first decision and every block after it
must leave in its own slot. Where the restarted count falls against the timing
link's frames depends on the cycle of the release, so the sequence runs four
times (``+regain_rounds``). The reset is an episode as in ``domain_reset``, so
a reference-lost block there is counted and reported, but it must still be in
its slot.

``trim_change`` enables the timing link, stereo links 0 and 4 and axial link
0, trains with 4 frames a tap, and writes ``OUTPUT_TRIM`` 43, then 0, then 22
more values drawn from the scenario seed among 0, 43, 90, 127, -8, 5, 47 and
60, each other than the one before. Each write is made at a random point of a
frame, and the next follows 12 to 24 frames after its reply. A block that
starts before the request must be in a slot of the old trim, and one that
starts eight frames after the reply or later in a slot of the new trim. In
between, the pins do not show when the new trim reaches the launch, so a slot
of either trim counts. The largest change, 135 bits, moves the slots by
3.4 frames, which the eight frames cover. Two more things are allowed in that
window. A block there may be a no-trigger block, because a decision whose slot
has passed when the new trim takes effect can no longer leave in it
(specification, Decision block). One block there may be broken, because an
entry that arrives at another phase starts its block at once and cuts the
block being sent (specification, Transmitters and the latency). A frame can
therefore leave twice, in a slot of each trim, or not at all, but every block
carries the frame due in its own slot. Outside the windows the usual mask
check applies, so a decision that misses its launch at a trim of -8 fails the
run.

Frame reads
^^^^^^^^^^^

``wrap_reload``, ``alignment_change`` and ``alignment_drop`` also watch the frame reads of the
receivers. The testbench samples ``aligned.valid`` and ``aligned.frame`` of ``ztrig_top`` on the
falling edge of ``core_clk``. The read of frame N raises ``aligned.valid`` ``alignment_point + 8``
cycles after phase 0 of core frame N (specification, Core frame timing and the alignment point),
and phase 0 keeps its place against the timing block of frame N, so the time of a read tells the
point it was read at. The first read after the scenario starts fixes that place, and every later
read must fall within half a cycle of it at the point in force. Reads must come in frame order and
each frame once. After a write of ``ALIGNMENT_POINT`` the reads may stay at the old point until the
first read at the new one, which must come within two frames of the reply. A raise leaves no frame
unread. A lowering by d cycles leaves exactly ceil(d / 10) frames unread, and they must be the
frames right after the last read at the old point. No other frame may be left out, apart from the
frames around a core reset in ``wrap_reload``.

The decision slots are checked as in ``timing_regain``, and in addition a frame that was read must
carry its decision, compared with the model as usual, while a frame that was not read must carry
the builder's no-trigger block. Accepts are not sent in these three scenarios.

``wrap_reload`` enables the same links as ``trim_change`` and trains with 4 frames a tap. Its frame
base puts frame 0xFFFFB at frame index 6,500, about a thousand frames after the scenario starts. The
host sets the core reset 150 frames before that frame and takes the time from the request to the
rise of ``core_rst``. The release request goes out that long before the middle of the timing block
of frame 0xFFFFB, and the run fails if ``core_rst`` falls outside that block. The core count
restarts just below zero, so until the load its numbers lie among the real frame numbers of the
timing link (it reads 0x00000 just before the load in the recorded runs). No
frame may be read between the release and the first count load, which the testbench sees as the
first step of ``frame_number`` and ``frame_phase`` other than one cycle on. If L is the frame
loaded there and a the whole frames of the alignment point (3 at 30), every frame from L + 1 - a
on must be read and must leave in its own slot with the model's decision and its latency in the
window, and every enabled link must be usable from that frame on. From 12 frames before the reset
request up to that frame a slot may carry either the builder's block or the frame's correct
decision. The second round does the same with the release at frame 0x001FB, 512 frames later and
far from the wrap.

``alignment_change`` and ``alignment_drop`` enable every link and send the physics mix, one track
or four tracks in every frame. After bring-up the histograms are cleared under empty frames, as in
the per-bunch scenarios below, and from then on the timing link sets its marker every 9 to 28
frames, drawn for each revolution. Each write goes out at a random point of a frame, 10 to 40
frames after the reply to the one before (30 to 60 frames in ``alignment_drop``), and a write
takes about 50 frames to be answered. ``alignment_drop`` writes 33 first and then 20 and 33 in turn ten times. The drops go
out 0, 8, 16 and so on up to 72 ns into the frame, each with a random part of a cycle added, so
they fall at every core phase, and each must leave exactly two frames unread. At the end the
accumulation is stopped, and ``REVOLUTION``, ``BUNCH_COUNTERS`` and the per-bunch words of slots 0
to 27 and 127 are compared with the model as in the per-bunch scenarios below, with
``HISTOGRAM_FRAMES`` checked against the frames known to be taken. The model takes exactly the
frames that were read, so a frame counted twice, or one counted that was never read, fails the
comparison. Both runs must also leave some frame unread.

``coarse_tap_step`` checks the latency where a coarse tap step leaves the
timing pair's sampling point away from the middle of the bit. It enables the
timing link and axial link 0 only, starts ``ref_clk`` with a rising edge at 5
ns and sends the timing link 567 ps after the 2 ns bit grid of the other links
(``+timing_phase_ps``). run.sh gives it the PLL seed 11, whose start phase
puts the receivers' sampling edges 1,054 ps before the timing link's bit
edges, modulo 2 ns. The host writes ``FRAMES_PER_TAP`` 4 and ``TAP_STEP`` 15
as soon as ``IDENT`` answers, before ``reference_good``, so the first training
already runs with them. It then writes ``TAP_STEP`` 9, retrains the timing
link alone with ``LINK_RETRAIN`` bit 12 and stores the phases, and finally
resets the core as in ``domain_reset``. At a step of 9 the timing pair settles
at tap 81, just past the 80 taps at which the pin position moves by a bit
(specification, Transmitters and the latency). The chosen tap is read from
``PAIR_ALIGNMENT`` after each training and reported as ``timing_tap``. Every
decision without ``latency_unverified`` outside the episodes must meet the
usual latency check of 799 to 801 ns from the start of the timing block's last
bit to the first bit of the decision block at the pins.

``latency_sweep`` runs the same bring-up without the retrain and the reset,
for 150 frames, once for each tap step of 1, 8, 9 and 15 and each timing link
phase from 0 to 7.82 ns in steps of 170 ps (``+tap_step``,
``+timing_phase_ps``), 188 runs. The phases fall on 47 points of the 2 ns bit,
about 43 ps apart, and on every lead of the timing link. Its result line gives
the span of the latency over all runs as ``latency_ps=LOW..HIGH`` and fails if
any run fails, a latency outside 799 to 801 ns included.

Per-bunch histogram scenarios
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``bunch_`` scenarios compare the per-bunch z histogram (specification,
Per-bunch z histogram) with the model's ``BunchMonitor`` through the register
bus. For every frame it sends, the testbench notes the timing link's state as
the image must see it (locked, a good timing block, the marker bit). The model
steps once per frame in frame order (``zt_bunch_step``), and every frame that
the monitoring histograms take goes to ``zt_bunch_take`` with its sent bodies,
the ``link_unusable`` mask that the decision check expects and its slot code,
which the testbench keeps for every frame as the ring does. The model runs
20 frames behind the frame grid and catches up before each comparison. All
data links are sent without skew.

After bring-up the timing link still sets its marker every 128 frames. Each
scenario first clears the histograms, checks ``REVOLUTION`` (0x180) and
``BUNCH_COUNTERS`` (zero), and then starts revolutions of its own length at
the next marker. Frames in slots 0, 1, 2, 17, 63, 64, 65, 100, 118 and 119
carry one track, four tracks or the physics mix, drawn at random, and the
other frames are empty. A comparison reads all 16 bins of 16 slots (the
chosen slots, the empty slots 3, 16, 62, 66 and 101 beside them, and 127) and
``REVOLUTION`` and ``BUNCH_COUNTERS``. Every word must equal the model's
count, with bits 30 and 31 clear.

The pins do not show which frame a write of ``HISTOGRAM_CONTROL``, a clear, a
reset or a lock change falls on, so the stimulus makes that choice
irrelevant. Frames are empty from 18 frames before such a request until its
reply. A frame enters the monitoring histograms 7 to 15 frames after its
start (specification, Slot travel with the frame), so every frame sent before the empty ones has been taken by
then. An empty frame may or may not be taken, and the windows are placed so
that either all of them or none have a slot. No marker is due, and no wrap,
marker or lock change comes, near a read of ``REVOLUTION`` or
``BUNCH_COUNTERS``. Comparisons are made with accumulation off. At each stop
``HISTOGRAM_FRAMES`` must lie between the frames known to be taken since the
last clear and that number plus the empty frames around the writes. Where
those empty frames have no slot, the difference says how many of them count
in ``no_slot``, and the model takes that many empty frames without a slot.

``bunch_alignment`` writes ``ALIGNMENT_POINT`` = 45 after the clear, before
the tracks start, and reads it back. The specification asks for no wait after
the write. A slot counter read at the histogram would then label frames one
or two frames off, which the neighbouring slots show. The latency budget has
3 cycles of slack, so at 45 a decision can miss its launch. The links
therefore count as disturbed until 30 is written back, and must then be usable
again within 50 frames.

In ``bunch_marker_loss`` one bit of the timing block body of the third
revolution's marker frame is flipped, and the model's link decoder must report
a CRC error for it. The link keeps its lock, the wrap gives the frame slot 0,
and ``missing_marker`` counts one. Two revolutions of 136 frames follow, the
first measured across a wrap (another missing marker, then ``other_length``),
and then revolutions of 100. Frames 128, 131 and 135 of a long revolution
carry tracks but have no slot. The counters are also read 30 frames into the
revolution after each change.

``bunch_relock`` stops the accumulation and then sends 24 frames without
framing on the timing link, starting 10 to 60 frames into a revolution. Its
markers stop there, and the model sees no lock from that frame on. Once the
link is usable again it must read locked in ``LINK_LOCKED``, and the host
stores the phases. ``REVOLUTION`` must keep the length without the synced
bit. Accumulation then runs for about 60 frames with tracks in every frame,
none of which has a slot. After that the first marker comes 37 frames off the
old count, and the slots of the next two revolutions are compared.

``bunch_clear`` runs revolutions of 8 frames with tracks in every frame and
reads the 16 bins of each of the 8 slots in a request of their own while
frames are taken, once before and once after the clear. Each value must be
one that the model's count of that word held after some frame that may have
entered the histograms between the request and the reply (from 16 frames
before the request to 6 before the reply, about 180 frames in all). The run fails if no read fell on a count that moved in its window.
The clear is written under empty frames, in one request with reads of
``HISTOGRAM_CONTROL`` (bit 1 set), a per-bunch word, ``BUNCH_COUNTERS``,
``Z_HISTOGRAM_32`` and ``TIME_HISTOGRAM_32``, which must all read zero. The
model is cleared after the last frame sent before the request, and the frames
stay empty until bit 1 reads zero.

``bunch_reset`` builds up counts with one lost marker, stops the
accumulation, stops the markers and sends tracks in every frame. A core reset
follows, as in ``domain_reset``. The request that sets it reads a per-bunch
word, ``REVOLUTION`` and ``BUNCH_COUNTERS``, which must answer in reset, and
``TABLE_ADDRESS`` and ``IDENT``, which must not. The release request carries
the same three reads right behind the release. Each may be refused or
answered, and an answered read must give the kept count, and zero for
``REVOLUTION`` and ``BUNCH_COUNTERS``. ``HISTOGRAM_CONTROL`` must still read
0, and ``HISTOGRAM_FRAMES`` as read then is the base of the next count. The
first marker must then read as synced with length 0, and the second sets the
length to 140 without counting ``other_length``. Slots 128, 131, 135 and 139
carry tracks, which go only into ``no_slot``. Finally the ctrl units domain is
reset with the same reads, which must all be answered with the model's values
during the reset and right after it, while ``TABLE_ADDRESS`` answers in reset.

Running
~~~~~~~

``tb/top/run.sh`` builds the simulation once into ``build/tb/obj`` and runs
every scenario, three at a time unless ``--jobs`` says otherwise, the two full training
scenarios first. Each scenario has a time-out of 1800 s (``ZTRIG_TB_TIMEOUT``), because the
training scenarios simulate about 5 ms. It takes the design's sources from ``flow/files.f``, the
model's from ``model/model.mk``, and sets the design's ``TABLE_DIR`` to ``rtl/tables``. It prints
one line per scenario and a total, and exits non-zero on any failure. Build and run times are in
``runs/top-level.md`` and ``runs/ci-time.md``.

::

    PASS physics: checked=1390 latency=1390 lost=0 events=3 mismatches=0
    FAIL late_link: checked=957 ... mismatches=3 reason=frame 412 link 5 ...
    17 passed, 2 failed

A scenario fails on a mismatch, a crash or missing result line, a time-out,
or zero checked frames. It also fails on a line of Verilator's ``$error`` output
(``%Error``) in its log, which is then given as the reason, so an assertion of the
RTL, such as the frame order check of ``histogram_rmw``, fails the run. Verilator
stops the simulation at the first one. ``--tests 'a b'`` runs a subset, and arguments after
``--`` go to every simulation. Logs are in ``build/tb/logs/NAME.log``.
The steps of ``tx_phase_sweep`` are scheduled like scenarios, with logs named
``tx_phase_sweep_DELAY.log``. The sweep gets one result line, which fails if
any step fails, and the steps are listed indented below it. ``latency_sweep``
is scheduled and reported in the same way, with logs named
``latency_sweep_STEP_PHASE.log``. ``relock_time`` and ``latency_sweep`` are not
in the default list. They run by name (``make top-long`` runs both with a
time-out of four hours), and run.sh gives ``relock_time`` ``+pll_keep_phase``.
A result line carries the latency range as ``latency_ps=LOW..HIGH`` and, for
``relock_time``, the converted times in microseconds (``resume_us`` and
``relock_us``).

``run.sh --coverage`` builds with ``--coverage-line`` into
``build/tb/obj_cov``, merges the runs with ``verilator_coverage`` and writes
the line coverage of every file under ``rtl/`` to
``build/tb/coverage_summary.txt``. ``make coverage`` (``tools/coverage.py``)
adds the unit testbenches. It runs ``make unit-test`` and ``run.sh --coverage``
side by side in a copy of the tree, so that the coverage builds never replace
the normal ones, with ``verilator`` on the path replaced by
``tools/coverage_verilator.sh``. That script adds ``--coverage-line`` to every
``--binary`` build and gives each run its own coverage file. The merged table,
per file and per source, and the lines never reached go to
``build/coverage/summary.md``. The target fails when a testbench fails or the
total is below 90 %. The register bus unit testbench has its own C++ main,
which writes no coverage, so the register bus files are counted from the
top-level testbench only.

``run.sh --xcheck`` runs ``tb/top/ztrig_xcheck.sv`` under Icarus
(``iverilog -g2012``). Icarus 13 does not parse the design's SystemVerilog, so
yosys first elaborates the design (``read_slang``, ``proc``, ``bwmuxmap``) and
writes it out as Verilog with its processes and memories intact. The ECP5
primitives come from ``sim/primitives/`` and the multiplier and block RAM
from ``tb/top/xcheck_cells.v``. The block RAM model covers only the readout
buffer's configuration (1024 x 18, port A writing, port B reading through
its output register) and stops the run on any other. The harness holds the data links low, toggles the
timing link, runs the clocks with ``+pll_lock_ps=5000000`` and samples every
control output (``decision_tx``, ``readout_tx``, ``eth_txc``, ``eth_tx_ctl``,
``eth_txd``, ``led``, ``eth_mdc``, ``eth_reset_n``, ``flash_cs_n``,
``flash_mosi``) once a nanosecond. Any x or z fails the run. The window is 1400
to 1420 us (``+reset_us``, ``+check_us``), after the clock unit has finished
its reset sequence, which takes about 35 minutes at 0.7 us of simulated time a
second.

``tb/netlist/run.sh`` (``make netlist-smoke``) runs scenarios, ``one_track`` by
default, on the synthesized netlist in place of the RTL. The netlist has no
parameters left, so the script synthesizes the whole image again with
``flow/synth.tcl`` and the five lock-wait parameters of the testbench's
instance, read from ``ztrig_tb.sv`` and passed to read_slang as ``-G``. Yosys
writes the mapped netlist as Verilog, and ``tb/netlist/wrapper.py`` puts a
``ztrig_top`` around it with the testbench's parameter list. The wrapper stops
the run if a value differs from the one the netlist was made with, and brings
out ``core_clk`` and ``sclk_tx`` for the phase measurement. The LUT, flip-flop
and carry cells come from Yosys's own ECP5 models (``common_sim.vh`` and
``ccu2c_sim.vh``). Yosys has no simulation model of DP16KD or MULT18X18D, so
``tb/netlist/netlist_cells.v`` models them in the configurations the mapping
produces, and it replaces the library's TRELLIS_IO, which Verilator rejects.
The clocking and I/O primitives are those of ``sim/primitives/``. Everything
else, the checks and the result lines included, is the same testbench, built
into ``build/netlist/tb``.

=============================  ==================================================
Plusarg                        Meaning
=============================  ==================================================
``+test=NAME``                 scenario
``+seed=N``                    scenario seed
``+frames=N``                  frames after the scenario's own part
``+tables=DIR``                table directory for the model, else ``ZTRIG_TABLES``
``+frames_per_tap=N``          training frames per tap written at bring-up
``+tap_step=N``                tap step written at bring-up, set by run.sh for the
                               steps of ``latency_sweep``
``+full_training``             keep the reset training values
``+latency_tolerance_ps=N``    half width of the latency window, 1000 by default
``+inject_mismatch=N``         flip the trigger bit of the N-th expected body
``+inject_latency_ps=N``       shift the expected latency
``+verbose``                   print every block and body
``+relock_us=N``               time allowed for ``reference_good`` after a return
``+pll_seed=N``                PLL start phases (primitive model), set by run.sh
``+eclkbridgecs_delay_ps=N``   ECLKBRIDGECS output delay (primitive model), set
                               by run.sh for the steps of ``tx_phase_sweep``
``+pll_keep_phase``            PLLs relock at their first phase (primitive
                               model), set by run.sh for ``relock_time``,
                               ``dead_link`` and ``dead_left_link``
``+pll_lock_ps=N``             PLL model lock time, also used by the relock time
``+timing_phase_ps=N``         timing link phase, in place of the worst lead or the
                               567 ps of ``coarse_tap_step``, set by run.sh for the
                               steps of ``latency_sweep``
``+regain_rounds=N``           rounds of ``timing_regain``, 4 by default
``+right_phase=early|late``    ``sclk_right`` half asked for at bring-up
``+relock_limit_us=N``         relock limit of ``relock_time``, 50000 by default
``+loss_link=N``,              a data link that loses framing from frame F for
``+loss_frame=F``,             M frames
``+loss_frames=M``
``+loss_slip=N``               bits by which a lost link comes back later
``+loss_budget=N``             frames allowed for the lost links to come back
``+inject_phase_bits=N``       add N bits to the expected phase of link 0
``+inject_retrain=N``          retrain link N while lost links are watched
``+inject_store``              host store before the check that a dead link
                               prevents the automatic store
``+fail_fast``                 a link still unusable at its bring-up deadline is
                               a mismatch, and the first mismatch ends the run
                               (``make test-top-smoke``)
=============================  ==================================================

The two inject plusargs exist to show that the checks fail. ``+inject_mismatch``
must give exactly one body mismatch and ``+inject_latency_ps=2000`` a latency
mismatch in every frame.

Every check was seen to fail once on a planted input, and the inputs and first mismatches are
listed in ``runs/top-level.md``.

Open points
~~~~~~~~~~~

The result part of the readout records is not compared, because the model
offers no lane results through its DPI layer.

No per-bunch count reaches 4,096, so a read that mixed the two 12-bit halves of
a count across an increment would not show. The reads of ``bunch_clear`` only
show that every value read is one the count held in its window, and that
window is about 180 frames long, so a read taken up to about 40 frames off its
true time still passes (``runs/top-level.md``).

The latency fills the window of 799 to 801 ns by design. The timing link's bits can sit at any
phase of the receive grid, which the PLL phase of each run sets, and the latency steps from one
end of the window to the other where the timing pair's tap passes 80 (specification, Transmitters
and the latency). A latency near an end of the window is therefore normal, and one outside it
means a tap off the middle of its eye or a changed clock tree (``runs/top-level.md``).

Fault injection
---------------

The fault injection testbench (``tb/fault/``) runs the real ``ztrig_top``
with the primitive models of ``sim/primitives/`` and flips protected state
while frames flow. Every flip-flop under a ``g_copy[N]`` scope gets one
upset in turn, and a sample of words in every RAM gets one upset each, data
and check bits alike. An upset passes when the output pins stay exactly as in
a run without upsets, the three copies agree again (flip-flops), and the word
is a clean code word again and counted as the specification says (RAMs, Scrubber).

Fault list
~~~~~~~~~~

``tools/fault_list.py`` reads the tree that ``verilator --json-only`` writes
for the elaborated ``ztrig_top`` and walks its instances. A protected
flip-flop is any variable assigned by a non-blocking assignment in a clocked
process below a generate scope ``g_copy[0]``, ``g_copy[1]`` or ``g_copy[2]``.
Variables with the same path below the three scopes form a copy set, for
example ``u_registers.u_z_window.g_copy[*].u_copy.q`` or the supervisor's
``u_clocks.supervision.g_copy[*].u_copy.own``. The tool fails when it finds
no copy at all, when a set lacks a copy, or when the copies of a set differ
in width.

A RAM is an unpacked array of at least 64 words written by a clocked
process. Its words must be a multiple of 18 bits (one or more SECDED words),
and a deeper array of another width is printed and left out. The RTL of
788f3b7 has no such array.

The tool writes ``build/fault/fault_list.json`` and the include
``fault_targets.svh``, which holds one hierarchical reference per copy and
per RAM. The testbench reads RAM words as 128-bit vectors, and the tool
fails on a wider RAM. A 64-bit read once cut the top 8 bits of the 72-bit
stereo deskew rows, so an upset there looked repaired at the next edge.
Nothing in the testbench names a register or a RAM by hand, apart
from the ECC counters, the top-level clock and lock signals and the port
strobes of the two histogram units (``u_z`` and ``u_time``) and of the
per-bunch pair in ``u_z``, which are read as observation points. The
tool takes the write port of a histogram RAM from its scope two levels up,
which for the per-bunch RAMs is a generate block without a port, so
``tb/fault/bunch_targets.py`` rewrites their four write probes in the
include to the pair's own port and fails unless it finds exactly four. The testbench stops at its start when the list holds
a histogram RAM of another unit. The list follows the RTL as it changes, and
the run record gives its size at the time of the run. Bit counts are always all
three copies together, so one protected register bit gives three injections.

Stimulus
~~~~~~~~

The links carry physics frames from the model's generator
(``zt_generate_frame``), encoded by ``zt_encode_link``. All 13 links send in
step on the 2 ns bit grid, starting 88 ns after time zero. The timing link
sends the frame number, a revolution marker every 80 frames and, from frame
1000 on, an accept of the frame five back in every 40th frame, so the history
and the readout buffer are written and read. With revolutions of 80 frames
the taken frames fall into bunch slots 0 to 79, so the per-bunch words 0 to
1,279, in both EBRs of each pair, are read, incremented and written back
during the run as well as swept. The register bus gets no
traffic, and the PHY receive clock runs at 125 MHz with ``eth_rx_ctl`` low.

The supervisor waits are cut through the top-level parameters below. The
reference is good at 152 us. The register bus carries no request, so the
testbench forces ``FRAMES_PER_TAP`` to 4 and ``TAP_STEP`` to 15 at the top
level. At the reset values the left links would train for more than 5 ms
(specification, Training time), past the PLL model's wrap at 4.29 ms.

================  =======  =============================
Parameter         Value    Wait at 25 MHz
================  =======  =============================
GOOD_WINDOWS      2        two 41 us frequency windows
LOCK_STABLE       100      4 us of stable lock
PLL_RESET_MIN     500      20 us of PLL reset
RESET_WAIT        250      10 us before domains run
================  =======  =============================

Injection starts at 710 us, when every link has been locked for about 100 us. The last
link (stereo link 2) locks at 603 us on the current RTL, and the lock times are kept in
``runs/fault-injection.md``.

Upsets
~~~~~~

A flip-flop upset waits for an edge of the copy's own clock, then writes the
stored variable with one bit inverted 1 ps later. The copy keeps the wrong
value until its next edge, which loads the vote of the three copies again,
so the upset lasts exactly one clock of its domain. Each upset gets a slot of
1.2 us (15 frames), long enough for a decision computed from a wrong value
to reach the pins 800 ns later. At the end of the slot the three copies must
be equal.

A RAM upset inverts one bit of one stored word. The testbench then checks
the word on every edge of the RAM's write clock until all its 18-bit code
words have a zero syndrome again, either because the word was repaired or
because new data was written over it. The wait is bounded by the
specification's scrub period of 10 ms. Eight frames later, when the event
has crossed to ``ctrl_clk``, the sums of the corrected and uncorrectable
counts over all units are compared with those before the upset.

Table RAMs are sampled where the table scrubber is about to read. The
testbench watches the ctrl ports of the 30 table EBRs, and when one of them
reads EBR address ``a`` it flips a random bit of word ``a + 4`` to ``a + 19``.
The scrubber reaches the word within a few microseconds, where a random
address would wait up to a whole pass (specification, Scrubber, Tables). The
other RAMs get random addresses.

==================  =========================  ======================
RAM kind            Repaired by                Corrected count
==================  =========================  ======================
table               scrubber write-back        exactly 1
histogram           read-modify-write, sweep   exactly 1, or 0 when
                                               a write-back of a read
                                               before the upset comes
                                               first
history             sweep, or the next frame   at most 1, exactly 1
                                               when only the sweep
                                               wrote the word
readout buffer      sweep, or the next event   as for the history
deskew              next write of the slot     at most 1
deskew, unused row  unused-row check, repair   exactly 1
register bus        reply RAM sweep, or the    at most 1
                    next request (FIFO)
==================  =========================  ======================

The uncorrectable count must not move for any upset. History, readout
buffer and deskew words are usually written again before a sweep reaches
them, and an error that a write removes is not counted, so only "at most 1"
can be required there. The banks of the history and the readout buffer are
watched more closely. The fault list gives the testbench each bank's port A
write (the owner's) and port B write (the sweep's repair), and the check line
records which of them landed on the word while it was being watched
(``writes``, bit 0 the owner, bit 1 the repair). A word that only the sweep
wrote must be counted exactly once, and a word that came clean with no write
at all fails. Without this a word rewritten with the same data could not be
told from a repair that was not counted. The histograms are watched in the
same way, with the read-modify-write's own result as the owner's write and
its sweep write-back as the repair, both on port A. Other RAMs log
``writes=-1``. The rows past a deskew slot's last row are written
only by their repair, so they must be counted exactly once. The fault list
gives the testbench each deskew RAM's row count (``ROWS`` of its
``link_deskew``), and the check line of a deskew upset says whether its row
is unused.

A histogram bin is read by the read-modify-write and written back four core
edges later. An upset that lands between the two is removed by the
write-back, which carries the count read before the upset, so nothing counts
it. The testbench tells this case apart from a read that saw the upset and
was not counted by watching the ports of both histogram units. It keeps, for
every bin, the read-modify-write reads (``start``) that have not yet been
written back (``port_write`` with ``port_from_result``). At the upset it
logs how many the bin has (``earlier``). It then logs the first access of
the word that could repair it or count its error (``first``), one of
``rmw_read``, ``sweep_read``, ``rmw_write``, ``sweep_write`` and
``clear_write``. A read that meets a bin with an update in flight counts
nothing (specification, Scrubber, Histograms), so such reads are logged as ``stale`` and do not
decide. Host reads on port B never repair or count, and do not decide
either. Port A reads on every edge without a write, and only a read that
the read-modify-write or the sweep takes into its pipeline is a read here.

The judge then needs no count when ``first`` is ``rmw_write`` and
``earlier`` is at least 1, and the word must then equal the word on the
write port at that write (``written=1``). Every other histogram upset, and
a read first in particular, needs exactly one count, and a check line
without these fields fails.

Every RAM check line also carries the first ECC event of the histograms
seen from the upset until the counts are read (``events``, ``event_ram``,
``event_address``). For a word of the per-bunch histogram the testbench
logs the word ``w`` (0 to 2,047) and its half ``h`` (0 for count bits 11:0,
1 for bits 23:12) as ``bunch_word`` and ``bunch_half``. The judge then
requires the event to name RAM 84 + 2h + w / 1,024 at address w mod 1,024
(specification, Size and storage) whenever an event was seen, and an event whenever the upset was counted.
For example an upset in the high half of word 1,100 (slot 68, coarse bin
12) must be reported as RAM 87, address 76. Other RAMs log
``bunch_word=-1``. ``bunch_location`` in the testbench takes ``h`` from the
pair (``g_bunch.g_word[h]``) and the top bit of ``w`` from the EBR of the
pair (``g_half``). The per-bunch words are read on the read edges of the
z0 engine (``start``) for frames with a slot (``frame_bunch``) and written
through the pair's own port (``port_write_bunch``, ``port_address_bunch``),
and the testbench keeps its in-flight counts over all 2,048 words.

Comparing the outputs
~~~~~~~~~~~~~~~~~~~~~

Every change of the 23 output pin bits (``decision_tx``, ``readout_tx``,
``eth_txc``, ``eth_tx_ctl``, ``eth_txd``, ``eth_mdc``, ``eth_mdio``,
``eth_reset_n``, ``i2c_scl``, ``i2c_sda``, ``flash_cs_n``, ``flash_mosi``,
``led``) is hashed with its time into windows of 400 ns, and each window's
hash and change count go to the log. The reference run (``+mode=reference``)
and the injection run (``+mode=inject``) are the same binary with the same
stimulus, so without upsets every window matches to the picosecond.

``tb/fault/run_faults.py`` starts both runs side by side and compares their
windows. The first window that differs is blamed on the last upset injected
before its end, which is then not masked. Because the two runs have parted,
the driver starts the injection run again from the next upset, with the same
reference. Without a finding the whole list is one run.

Running it
~~~~~~~~~~

``make -C tb/fault run`` injects every flip-flop bit and two words in every
RAM. It shares the upsets among ``PROCESSES`` injection processes (5 by
default, so six simulations run with the reference), and all of them compare
against one reference run. A RAM whose first word was not repaired within the
time-out gets no second upset. ``make -C tb/fault smoke`` injects every 21st
flip-flop bit (449 bits on the list of d03ecf6) and one word in one RAM of each
kind except the register bus, whose reply RAM sweep takes 4.7 ms. Both print
``N passed, N failed`` and write ``summary.txt`` into ``build/fault/run`` or
``build/fault/smoke``.

With ``--processes N`` the driver first gives out the RAMs by instance. It
estimates each RAM's time from its kind, takes the tables as one group
because their samples follow one scrubber pass, and hands the groups out
longest first to the least loaded process. The flip-flop slots are then cut
into contiguous ranges so that the estimated times come out even. Each
process gets ``+first`` and ``+flop_last`` for its flip-flop range,
``+ram_mask`` with one character per RAM of the list, and ``+ram_base``, from
which its RAM upsets are numbered, so upset numbers stay unique over the
run. The plan is written to ``shares.txt``. The reference runs one RAM
time-out past the longest estimate, so it outlasts a share that waits for a
word that is never repaired, and it is stopped when the last share ends.

When every process has ended, one judge reads all logs again. Besides the
rules of Upsets it fails the run when a flip-flop slot of the list has no judged
upset, when a RAM of the list got no upset, when an upset was judged in two
logs, and when an upset that followed a finding was not injected again. The
summary holds a table per unit and per RAM kind (deskew split into used and
unused rows), the median wait for a repair, the latest simulated time and
every clock or link lock change after the injection start.

Deskew samples alternate between a used row of a random slot (even samples)
and an unused one (odd samples), and the bit is drawn over the whole stored
width, check bits included, so two samples cover both repairs of every link.

``make -C tb/fault focus`` upsets every bit of the clock unit's copy sets
(the supervisor copies with their input synchronizers, the three
prescalers and their synchronizers, 498 bits) and of the transmit
frame-timing flag (3 bits), and word 61 (slot 7, row 5, unused on every
link) of each of the 13 deskew RAMs. ``--only`` and ``--ram-only`` take
comma-separated parts of set and RAM names, and ``--ram-address`` fixes the
word.
``make -C tb/fault unprotected`` runs the smoke's flip-flop sample with
``+unprotect=u_registers.u_link_enable.g_copy[*].u_copy.q``, which flips the
same bit in all three copies of the link enable register. The target passes
only when the driver reports a link enable upset at the pins.
``UNPROTECTED_PROCESSES=3`` sends the same sample through the shared path.

``make -C tb/fault window`` upsets four words of every histogram RAM 1 ps
after a read-modify-write read of their bin (``--histogram-window
after_read``), so the write-back lands on the upset word, and four words
1 ps before such a read (``before_read``). A few flip-flop upsets in the
histogram clear state keep the list from being empty. The target writes
``build/fault/window_after`` and ``build/fault/window_before``.

``--plusarg`` hands a further plusarg to the injection runs only. With
``--plusarg block_histogram_count`` the testbench forces every ECC event of
the histograms to zero, so that the histogram rule can be seen to fail. No
target sets it.

``run_faults.py --judge`` runs the same judge over finished injection logs and
a reference log without running anything, for example the logs of a run that
was stopped. ``--first`` and ``--last`` run part of the list in one process,
and ``--reference`` reuses the reference log of a run with the same settings.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The datapath and the single registers listed in the specification (Not triplicated,
  and why)
  are not injected.
* Upsets are meant to land in steady running. Training, reference loss and
  relock are not running while they land, so the supervisor's other steps
  and the receivers' training state see upsets only in their idle values.
  The summary lists every lock change after the start, so a run that passes
  through a relock shows it. A copy whose clock is stopped gets its upset
  when the clock returns.
* Every upset lands 1 ps after a clock edge. A flip-flop upset later in the
  cycle lasts less than one clock and is covered by this case.
* The register bus carries no request, so its request FIFO holds no record
  and its reply RAM is only swept. The histograms see no host read and no
  clear.
* The check runs on the RTL. That synthesis keeps three flip-flops for each
  protected bit is checked on the netlist by ``tools/check_tmr.py``.
* An upset whose effect reaches the pins more than one slot (1.2 us) later
  is blamed on a later upset. A finding therefore names the upset whose slot
  holds the first difference, and the slots before it must be looked at too.
* Restarted runs draw table addresses again, because they follow the
  scrubber's position at the new time.

Flow checks
-----------

``tools/check_pins.py --self-test DIR`` writes fifteen broken copies of the
LPF and requires each to fail with its own message. Every limit of the routed
bounds of ``flow/clock_paths.py`` and ``flow/crossings.py`` (specification,
Clock crossings) can be lowered through the environment to see its check
fail, and ``flow/recheck.sh`` repeats the checks on a routed design written
earlier, so no routing is needed for it. The limits lowered and the failures
seen are in ``runs/full-size.md`` (Checks seen to fail).
