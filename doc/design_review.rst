Design review
=============

The architecture was reviewed before design work by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins. Each
row gives the failing case, its severity, the fix taken and what covers it.
Rows R1 to R17 come from the first review of the plan, rows S1 to S6 from a
second one, rows V1 to V5 from faults that verification and the
full-size runs found later in parts of the plan that the reviews had
covered, rows C1 to C6 from the review of the closure revision, and rows D1
to D8 from the review of the per-bunch revision. The
README lists every named test that fails at present
(``tests/known_misses.txt``) and every fix not made yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The right banks cannot take an edge clock from the main PLL at ULC,
       and the left side has too few pairs for all receivers and outputs.
     - serious
     - A second reference-locked PLL at LRC clocks the right receive banks.
       The transmitters sit on the left with the main PLL, the local PLL at
       LLC.
     - clocking trial (``runs/clocking-trial.md``), then every full-size run
   * - R2
     - With core_clk gated during a reference loss, the last decision block
       (possibly with a trigger bit) repeats, or the transmit clock stops.
     - serious
     - Block builders on sclk_tx with their own frame count send
       no-trigger blocks (specification, Transmitters and the latency).
     - testbench scenario ``reference_loss``
   * - R3
     - The deskew RAM uses both ports (sclk write, core read), so a ctrl_clk
       scrubber has no port and 13 EBRs are never scrubbed.
     - serious
     - The core read checks and counts, and every slot is rewritten every
       eight frames (specification, Deskew slots).
     - ``make -C tb/fault run`` and ``focus``, the unused rows of all 13
       deskew RAMs repaired and counted once (``runs/fault-injection.md``)
   * - R4
     - A scrubber write-back of a stale histogram bin loses a count, and a
       table write-back meeting a datapath read gives undefined data.
     - serious
     - One scrubbing rule per RAM kind (specification, Scrubber).
     - scrubber Murphi model (``make model``)
   * - R5
     - A true dual-port EBR port is at most 18 bits, so a 24-bit table entry
       needs two EBRs.
     - serious
     - 12 data bits in every 18-bit word, EBR count derived from the data
       width (specification, Memories).
     - synthesis utilization report against the memory table
   * - R6
     - Per-RAM 16-bit counters and full link alignment state make about
       2,400 protected bits, over 7,000 LUTs before any state machine.
     - serious
     - Counters per unit plus the last failing RAM and address, and a listed
       cost per triplicated register.
     - ``tools/check_tmr.py`` after synthesis
   * - R7
     - One upset in a single reference prescaler declares a reference loss
       and costs 27 ms of triggering.
     - serious
     - Three prescalers, loss declared on two of three (specification,
       Supervisor).
     - ``make -C tb/fault focus`` (commit 286834c): every prescaler and
       synchronizer bit upset, none reached the pins, no loss was declared
       and every copy healed
   * - R8
     - A left CLKDIVF starting on the other edge_clk edge after a relock
       moves every decision to 808 ns with nothing to correct it.
     - serious
     - Left dividers released from core_clk and phase-checked, the marker
       through a fixed-latency ring, arrival phases compared after each
       relock (specification, Arrival phases and latency_unverified).
     - testbench scenario ``relock_random_phase``
   * - R9
     - A single hand-off register on a same-VCO crossing lands in the setup
       window for some routes and a cycle later for others, so latency
       changes between builds.
     - serious
     - Four-entry rings reset from the divider (specification, Resets).
     - testbench scenario ``tx_phase_sweep``
   * - R10
     - An 8-bit frame number cannot address a 500-frame history, so an
       accept 300 frames late reads the wrong event.
     - serious
     - The timing link carries 20-bit frame numbers and 12-bit accepted
       frame numbers.
     - readout unit tests ``alias`` and ``oldest``
   * - R11
     - With a fixed PRBS seed an empty frame's block is the same every frame
       and block alignment locks on a false header.
     - serious
     - Keystream seeded from the frame number, a toggling frame bit on pair
       0, and a lock check over the offsets left (specification, Link blocks
       and Receiving and training).
     - testbench scenario ``train_empty``
   * - R12
     - Header errors cannot be counted during the DELAYF sweep before the
       block boundary is known.
     - serious
     - The boundary is searched at every tap.
     - testbench scenario ``train_random_phase``
   * - R13
     - One upset in the deskew write index overwrites a complete slot and
       costs two frames silently.
     - minor
     - The slot stores its frame number and the read compares it.
     - testbench scenario ``slot_compare``
   * - R14
     - An empty frame reports event time and z peak in bin 0.
     - minor
     - Track count and valid bits in the decision block.
     - testbench scenarios ``empty`` and ``one_track``
   * - R15
     - A history scrub read meeting a write of the same word gives false
       counts.
     - minor
     - The sweep skips or protects the word being written.
     - scrubber Murphi model, readout unit tests ``history_sweep_skip`` and
       ``history_write_race``
   * - R16
     - Eight segment lookups through one EBR port take 16 cycles.
     - minor
     - Segment phi is computed without a table.
     - per-frame latency check in every testbench scenario
   * - R17
     - The readout link carries 52 payload bits a block, not 76.
     - minor
     - Bandwidth recomputed (specification, Readout bandwidth).
     - readout unit test ``rate``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Keeping only the nearest segment picks the smallest z. Two tracks from
       z = 40 cm whose segments interleave get z of 5, 40, 5, 40 and z0 near
       5 cm, so a beam-gas track counts as inside the window.
     - serious
     - Two candidates per track and superlayer, best straight line fitted
       (specification, Candidate selection).
     - model unit tests ``candidate_selection_example`` and
       ``interleaved_tracks_frame``, datapath unit test ``tb_datapath``, and the
       top-level ``full`` scenario
   * - S2
     - The transmit divider can start on either 250 MHz edge after a relock,
       so decisions leave 4 ns early or late with no flag.
     - serious
     - Bounded release path and a phase check after each release
       (specification, Reference loss, relock and the review cases).
     - testbench scenario ``relock_random_phase``
   * - S3
     - The right divider can also start on the other edge, so the right
       receivers report phases two bits off and latency_unverified never
       clears without the host.
     - serious
     - Right links compared only with each other (specification, Arrival
       phases and latency_unverified).
     - testbench scenario ``relock_random_phase``
   * - S4
     - With core_clk and ctrl_clk gated during a long loss, voting and
       scrubbing stop, so two upsets minutes apart are never repaired.
     - serious
     - ctrl_clk and core_clk switch to the local PLL during a loss
       (specification, Reference loss, relock and the review cases).
     - testbench scenario ``reference_loss``
   * - S5
     - A restarted host program reuses sequence number 1, and its first write
       is answered from the saved reply and silently dropped.
     - serious
     - Session identifier in every request (specification, Repeats).
     - register protocol Murphi model and its register bus test
   * - S6
     - Histograms, the readout buffer and a masked link's deskew RAM are
       repaired only when traffic rewrites a word, so upsets pile up.
     - serious
     - Idle-cycle sweeps with write-back, one count per repair
       (specification, Scrubber).
     - scrubber Murphi model (``make model``)

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The core side of the transmit and marker rings was released by a
       rising-edge register of the divider reset. After a falling-edge
       release of the divider the ring held a cycle more, so with sclk_tx
       0.1 ns or more after core_clk every decision left 8 ns early.
     - serious
     - A falling-edge and then a rising-edge register on the core side
       (specification, Transmitters and the latency).
     - testbench scenario ``tx_phase_sweep``, ``link_ring_tb`` and
       ``link_tx_tb``
   * - V2
     - On empty frames with a zero body the true header heads a row of
       offsets that survive every frame, and a tie in the edge vote carried
       a run past the eye edge, so three stereo links never locked.
     - serious
     - Only the lowest offset of each row votes (specification, Training a
       pair).
     - testbench scenario ``train_empty`` and the full-sweep run (f7) of
       the link training testbench
   * - V3
     - Ten clocks reach EBR, multiplier or DCSC pins, but nextpnr gives such
       clocks only global lines 0 to 7, so in the first full routing
       sclk_left, eth_rx_clk and eth_tx_clk had no global line.
     - serious
     - Eight such clocks, their buffers named to sort first (specification,
       Clock tree in the device).
     - ``flow/check_globals.py`` before placement (fails on netlist 5),
       ``flow/check_routing.py`` after routing, the register bus unit
       testbench (``runs/full-size.md``, runs 6g and 7a)
   * - V4
     - The 60 table RAMs, 53 history and 14 buffer EBRs fill the four EBR
       rows to 75 %, some rows to all 52 sites, and their broadcast nets
       (bank registers merged by synthesis, the table port registers)
       made those rows the hottest tiles, where router1 slowed.
     - serious
     - Two tables never read at the same edge share one EBR (156 to 126
       DP16KD), bank and table port registers kept apart (specification,
       Table RAMs and Banks).
     - ``make wire-demand`` on netlist 17, runs 24 to 26 routing in 9 to
       44 minutes (``runs/full-size.md``, Netlists 17 to 21)
   * - V5
     - At 126 of 208 EBR sites the static placer pads its RAM group with
       spacers to 70 %, and its global placement never ends when the group's
       overlap stays above 15 % (five of eight seeds of netlist 19).
     - serious
     - Every DP16KD bound before placement at the sites of a placement that
       legalised (``flow/ram_sites.py``, specification, Flow).
     - netlist 20 and 21 seeds all leave global placement, the hook seen to
       fail on edited site lists (``runs/full-size.md``, Netlist 19)

Closure revision
----------------

The closure revision replaces per-link training with one engine per side,
adds a floorplan, places the copies of triplicated registers by unit, moves
the last distributed RAM to flip-flops and protects the register bus
executor. It was read against the requirements and the rest of the plan in
the same way, with the tile positions taken from the device database.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Stereo link 0 is dead from power-up. Its sweep finds no clean tap and
       restarts for ever, so a later loss on axial link 9 is never served,
       and after a reference loss the timing link waits behind link 0 and
       the board never resumes.
     - serious
     - Turns in a round-robin queue, timing link first (specification,
       Turns and the queue).
     - testbench scenarios ``dead_link`` and ``relock_time``, the training
       engine's unit testbench
   * - C2
     - The netlist packs into about 62,700 cells, so rectangles at three
       quarters fill need the whole die. The 95 multipliers fit only in
       columns 31 to 104 of the three multiplier rows, and the history's
       EBRs only in the lower rows.
     - serious
     - Only the receivers, transmitters, datapath and copy boxes are
       constrained (specification, Floorplan).
     - full-size runs (``runs/full-size.md``)
   * - C3
     - One upset in the single event FIFO flips an address bit of the first
       write of a 64-write table load, which runs about 500 bytes before the
       packet checksum is known. A zero UDP checksum checks nothing.
     - serious
     - A check code per operation, verified by the triplicated executor
       (specification, Protection of the register bus).
     - register bus testbench: ``zero-checksum`` and the ``fault-sample``
       check, ``make -C tb/unit/regbus faults`` (every flip-flop bit and
       RAM word, ``runs/regbus-faults.md``)
   * - C4
     - A sweep of the request FIFO reads word 300 at cycle t, the writer
       stores a new byte there at t+3 and the corrected old byte lands at
       t+4. A 480-request table load would lose about four requests without
       any upset.
     - serious
     - Three sweep rules (specification, Protection of the register bus).
     - ``formal/murphi/request_fifo.m`` with its two planted faults, and the
       register bus tests ``sweep-race``, ``sweep-pointer`` and
       ``table-load``
   * - C5
     - One engine per side must reach 78 rows in one sclk_left cycle through
       a 21-way word multiplexer and its DELAYF and settings outputs, the
       shape of run 6g's 86 MHz worst path.
     - serious
     - A register stage beside each link (specification, Register stages
       beside the links).
     - routed sclk_left and sclk_right figures of the full-size runs,
       training scenarios of the testbench
   * - C6
     - The link side of the latency budget has 5 cycles of slack, not 10,
       and the alignment point needs 29 of its 30 cycles for three frames of
       skew. A third two-register crossing on the frame path would make
       every block a no-trigger block.
     - minor
     - At most two region crossings on the frame path (specification, The
       latency budget).
     - the per-frame latency check at the pins in every testbench scenario

Per-bunch revision
------------------

The per-bunch revision adds the per-bunch z histogram for luminous-region
monitoring and closes the design again. It was read against the requirements and the rest of the plan
in the same way. The scenarios and run records in the last column come with
the revision.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The revolution marker of frame N is seen at frame timing, but frame
       N's fit result reaches the monitoring histograms in frame N+7, so a
       slot counter read at the histogram gives it the slot of frame N+7.
       The offset moves with the alignment point, and four frames are in
       the datapath at once.
     - serious
     - The slot goes into a ring of 16 entries at the frame number's low
       bits and is read back with the frame number of the fit result
       (specification, Per-bunch z histogram).
     - top-level scenarios ``bunch_slots`` and ``bunch_alignment``
   * - D2
     - A second read-modify-write engine costs about 575 LUT4 and the new
       protected state about 370, about 960 in all against the budget of
       600 LUT4 equivalents.
     - serious
     - The per-bunch RAMs are a second data path on the z0 engine's
       control, and the protected state is cut to about 40 bits with 8-bit
       counters.
     - the budget record ``runs/per-bunch-budget.md``
   * - D3
     - With the timing fibre unplugged at power-up, the data links' phases
       stored at the deadline are measured against a free-running frame
       phase and read 12 bits off once the timing link locks. With right
       link 7 dead, a relock shifts the right readings by 4 bits, and link
       7, stored as read when it locks, leaves a spread of 4 bits.
     - serious
     - The deadline starts when the timing link is locked. A late right
       link is stored less the present common shift of the stored right
       links, and a late left link is stored only while
       latency_unverified is clear.
     - top-level scenarios ``dead_left_link``, ``late_timing_link``,
       ``late_right_link`` and ``dead_link``
   * - D4
     - Copy windows assigned bit by bit split carry chains. The chain of a
       20-bit counter has 10 CCU2C and spans 3 tiles.
     - serious
     - Windows are assigned per tied group.
     - full-size runs with copy regions by placement windows
       (``runs/copy-windows.md``)
   * - D5
     - Exchanging single cells between windows breaks the rule of one clock
       and one set/reset per tile.
     - serious
     - Cells move by whole tiles, and the tiles of each copy's control sets
       are freed first.
     - as D4
   * - D6
     - The vote can reach 22 tiles in a 12 x 12 window.
     - minor
     - The window is sized from measured hop delays, and the vote is bound
       by the window's half perimeter.
     - as D4
   * - D7
     - A per-bunch half of 2,048 words numbered as one RAM cannot be named
       by the 10-bit address of ECC_LAST.
     - minor
     - Four RAM numbers, 84 to 87, of 1,024 words each (specification,
       Per-bunch z histogram).
     - the full fault injection run (``runs/fault-injection.md``)
   * - D8
     - With a revolution of 120 frames, a marker lost to a CRC error would
       put frames 0 to 7 of the next revolution into slots 120 to 127 and
       leave the rest without a slot.
     - minor
     - The slot count wraps at the last measured length, and the missing
       marker is counted (specification, Per-bunch z histogram).
     - top-level scenario ``bunch_marker_loss``
