z-vertex trigger image: specification
=====================================

The image takes one frame every 80 ns from twelve input links and the timing
link, finds the z of every axial track with stereo segments, and sends a
decision for that frame to the global trigger exactly 800 ns after the frame
ends at the pins. It runs on one LFE5U-85F, speed grade 8, CABGA381. The
datapath runs on ``core_clk`` (125 MHz), ten cycles a frame, and is single.
State that outlives a frame is protected, flip-flops by triplication and RAM
words by SECDED.

This document gives every number and rule that verification needs. The C++
reference model (``model/``) and the RTL (``rtl/``) both follow it, and the
constants below are generated once by ``tools/gen_tables.py`` for both.
The testbenches that check it are described in ``doc/testbench.rst``, the
pins and registers in ``doc/interface.rst``, and the results of particular
runs are kept in ``runs/``.

Detector geometry
-----------------

The model and the tables assume the stereo geometry below. These are assumed
figures for the reference model, not measured ones. The radii are equally
spaced on purpose, because the candidate selection below uses straight-line
contrasts built from them.

============  ===========  =====  =============  ==================
Superlayer    Radius (cm)  Wires  Stereo angle   Drift velocity
============  ===========  =====  =============  ==================
0             30           160    +60 mrad       40 um/ns (assumed)
1             50           192    -65 mrad       40 um/ns
2             70           256    +70 mrad       40 um/ns
3             90           320    -75 mrad       40 um/ns
============  ===========  =====  =============  ==================

The solenoid field is taken as 1.5 T. A track with curvature ``omega`` has
azimuth ``phi(r) = phi0 - asin(omega * r / 2)`` at radius ``r``, and a stereo
wire hit at ``z`` appears shifted in azimuth by ``z * tan(alpha) / r``.

Fixed-point units
-----------------

Every quantity on a link or in the datapath uses one of these units. Widths
are in bits, ``s`` marks two's complement.

==========  =================================  =====================
Quantity    LSB                                Format
==========  =================================  =====================
phi         2 pi / 65536 rad (95.87 urad)      16, wraps modulo 2^16
omega       2^-19 cm^-1                        14 s
time        1 ns                               9
drift       2 ns                               8
z           1/32 cm                            16 s
arc length  1/8 cm                             10
cot theta   1/256                              12 s
==========  =================================  =====================

Shifts written ``>>>`` are arithmetic right shifts, which round towards
minus infinity. Every sum that can leave its format saturates where the text
says so and wraps otherwise.

Link blocks
-----------

Every LVDS pair runs at 500 Mb/s and carries one 40-bit block per frame. A
block ``b[39:0]`` is sent ``b[39]`` first. Its sync header ``b[39:38]`` is
``10`` for a data block and ``01`` for an idle or training block. Any other
header is a header error.

A link with ``N`` pairs carries a link word ``W`` of ``38 N`` bits. Pair 0
carries the top 38 bits, ``W[38N-1:38N-38]``, in ``b[37:0]``, pair 1 the next
38 bits, and so on. The link word is laid out, from the top, as:

=================  ==========  ======================================
Field              Width       Notes
=================  ==========  ======================================
frame              8           frame number modulo 256, unscrambled
body               38 N - 24   link content
crc                16          over frame and body, before scrambling
=================  ==========  ======================================

The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final XOR, taken over ``{frame, body}`` most significant
bit first. For example the 4-bit message ``1000`` is fed as the bits 1, 0, 0,
0.

Everything below the frame field, CRC included, is XORed with a keystream
seeded from the frame number, so even an empty frame's block changes from
frame to frame. The keystream is the output of a PRBS-15 generator with
polynomial ``x^15 + x^14 + 1``. Its 15-bit state starts at
``{frame[7:0], 7'b1011001}``, which is never zero. Each step computes
``next = state[14] ^ state[13]``, shifts ``state = {state[13:0], next}`` and
emits ``next``. The first emitted bit scrambles ``W[38N-9]`` and the bits
follow downwards to ``W[0]``. Descrambling is the same operation.

An idle block is a block with header ``01`` and a body of zeros, framed,
scrambled and CRC-protected like a data block. Its content is treated as
empty. Training uses idle blocks.

The link widths follow from the pair counts:

==========  =====  =========  ====
Link        Pairs  Link word  Body
==========  =====  =========  ====
axial       2      76         52
stereo      3      114        90
timing      1      38         14
decision    2      76         52
readout     2      76         52
==========  =====  =========  ====

Axial track
~~~~~~~~~~~

One track per axial link and frame, from the top of the 52-bit body:

=======  =====  ============================================
Field    Width  Meaning
=======  =====  ============================================
valid    1      track present
phi0     16     azimuth at the origin, phi units
omega    14 s   signed curvature, omega units
time     9      track time after the frame start, ns
spare    12     zero, ignored by the receiver
=======  =====  ============================================

Axial link ``a`` (0 to 3) feeds track lane ``a``.

Stereo segment
~~~~~~~~~~~~~~

Four segments per stereo link and frame, 22 bits each, segment 0 at the top
of the body, followed by two spare zero bits:

=======  =====  ============================================
Field    Width  Meaning
=======  =====  ============================================
valid    1      segment present
wire     9      wire number in the superlayer, 0 to wires-1
drift    8      drift time, drift units
left     1      1 when the hit lies at larger phi than the wire
spare    3      zero, ignored by the receiver
=======  =====  ============================================

Superlayer ``j`` is served by stereo links ``2j`` and ``2j+1``. Segment ``m``
(0 to 7) of superlayer ``j`` is segment ``m mod 4`` of link ``2j + m / 4``.

Timing link
~~~~~~~~~~~

The timing link's 14-bit body is ``{revolution, accept, value[11:0]}``. The
revolution marker is set in the first frame of each revolution. With
``accept`` clear, ``value`` holds bits 19 to 8 of the 20-bit frame number of
this frame, whose low 8 bits are the block's frame field. With ``accept``
set, ``value`` holds the low 12 bits of the accepted frame's number, which is
unique over 4096 frames and so over the 500-frame history. The upper frame
bits are then not sent in that frame and the image keeps counting.

Decision block
~~~~~~~~~~~~~~

The decision link carries one block every frame, whatever the inputs do. Its
frame field is the number of the frame the decision belongs to. The body,
from the top:

=====================  =====  ===============================================
Field                  Width  Meaning
=====================  =====  ===============================================
trigger                1      z_track and not beam_gas_veto
z_track                1      inside count reached its threshold
beam_gas_veto          1      outside count reached its threshold
z_peak                 6      peak bin of the frame's z0 histogram
z_peak_valid           1      at least one fitted track fell in the histogram
inside_count           3      fitted tracks with abs(z0) <= z_window
outside_count          3      fitted tracks with abs(z0) > z_window
event_time             6      peak bin of the frame's track-time histogram
event_time_valid       1      at least one valid axial track
tracks                 3      valid axial tracks, 0 to 4
link_unusable          13     per link, masked, late or unlocked this frame
reference_lost         1      sent by the block builder during reference loss
latency_unverified     1      arrival phases not confirmed since the last lock
ecc_alarm              1      an uncorrectable RAM error since the last clear
spare                  10     zero
=====================  =====  ===============================================

``link_unusable`` bit ``l`` is stereo link ``l`` for ``l`` 0 to 7, axial link
``l - 8`` for ``l`` 8 to 11, and the timing link for bit 12.

While the reference is lost, the block builder sends blocks with the data
header, its own frame number, ``reference_lost`` set and every other body
field zero. With the reference present, a frame for which no decision reaches
the builder in time gets the same block with ``reference_lost`` clear and
every ``link_unusable`` bit set instead. That happens during a core reset and
until decisions come again after it, after a relock until the timing link
locks, and when a decision misses its launch.

Readout block
~~~~~~~~~~~~~

The readout link carries 52 payload bits per block in the same framing. A
frame without a readout body gets an idle block (Readout link).

Receiving and training
----------------------

Each pair has its own DELAYF and IDDRX2F, giving four bits per ``sclk``
cycle, ten words per block. Training sweeps the DELAYF taps from 0 to 127 in
steps of ``tap_step``. At each tap the receiver watches ``frames_per_tap``
frames and keeps a 40-bit mask of the bit offsets whose header was ``10`` or
``01`` in every one of them, so the block boundary is searched at every tap.
On pair 0 an offset also needs the frame number's low bit, nine positions
after it, to toggle from frame to frame.

Exactly one surviving offset cannot be required, although the requirements
ask for it, and they should follow the rule given here. The frame field
beside the header is not scrambled, and some keystream bits depend only on
its upper bits and on the constant part of the seed. For example, on a
one-pair link with frames 0xA0 to 0xAF the bits after the header
(``1010 0000``) contain static pairs such as ``10`` and ``01``, so three to
ten offsets survive 16 frames, and a count over 256 idle frames still leaves
two to six on every pair. A tap is therefore clean when any offset
survives. Each pair settles on the middle of its widest run of clean taps, a
lock check finds the offsets that give a good CRC, a centring sweep with the
offsets held moves each pair to the middle of its eye, and a second lock
check locks the link. Shared link training gives the rules and worked
examples.

A link is locked after 16 frames in a row in which every pair has a valid
header and the link's CRC is good. A locked link that sees 8 bad frames
(header error on any pair, or CRC error) within any 16 consecutive frames
loses lock. It is masked in the datapath from the next frame boundary and
retrained alone, while the other links keep running. One engine per side
trains one link at a time, so a link may wait for the turns of the other
links of its side. The pairs of one link
may be skewed against each other by up to 16 bits. They are combined when the
last pair's block is complete.

Datapath
--------

Segment phi
~~~~~~~~~~~

For segment ``m`` of superlayer ``j`` with wire ``w``, drift ``d`` and left
flag ``left``::

    wire_phi = (w * pitch[j] + 128) >> 8                (modulo 2^16)
    drift_phi = (d * gain[j]) >> 8
    phi_seg = wire_phi + drift_phi   when left = 1
    phi_seg = wire_phi - drift_phi   when left = 0      (modulo 2^16)

``pitch[j] = round(2^24 / wires[j])`` and ``gain[j]`` is the drift gain in
phi units per drift unit times 256. Both are geometry constants:

==========  ======  ====
Superlayer  pitch   gain
==========  ======  ====
0           104858  712
1           87381   427
2           65536   305
3           52429   237
==========  ======  ====

Phi prediction
~~~~~~~~~~~~~~

Each track lane looks up, per superlayer, a table indexed by the top nine
bits of omega, ``index = omega[13:5]`` (two's complement, -256 to 255), with
``fraction = omega[4:0]`` (unsigned)::

    entry index represents omega_i = index * 32 omega units
    value[j][index] = round(asin(omega_i * r[j] / 2) * 65536 / (2 pi))   15 s
    slope[j][index] = value[j][index + 1] - value[j][index]              8 s
    slope[j][255]   = value[j][255] - value[j][254]

    phi_pred[j] = phi0 - value - ((slope * fraction + 16) >>> 5)    (modulo 2^16)

With the assumed geometry every track with a legal omega reaches every
stereo superlayer. A table entry is 24 bits stored as two 12-bit SECDED words
of one address:

=========  ==============================
Word       Data bits
=========  ==============================
0          value[14:3]
1          {value[2:0], slope[7:0], 1'b1}
=========  ==============================

The low bit of word 1 is the reachable flag. An entry with it clear makes the
superlayer unusable for that track.

Crossbar and candidates
~~~~~~~~~~~~~~~~~~~~~~~

For every track ``n`` with its valid bit set and every superlayer ``j``, the
crossbar forms the offset of each of the eight segments::

    offset = phi_seg[m] - phi_pred[n][j]    16 bits, read as two's complement

A segment is in the window when it is valid, its link is usable in this
frame, and ``abs(offset) <= window[j][omega[13:6]]``. The window table gives
an unsigned 12-bit half width in phi units per superlayer, indexed by the top
eight bits of omega.

The crossbar keeps up to two candidates per track and superlayer: the
in-window segments with the smallest ``abs(offset)``, ties going to the lower
segment index ``m``. Candidate 0 is the nearest.

z of a candidate
~~~~~~~~~~~~~~~~

Each candidate gives a z with the superlayer's stereo constant
``stereo[j] = round(r[j] / tan(alpha[j]) * (2 pi / 65536) * 32 * 1024)``::

    z = saturate16((offset * stereo[j]) >>> 10)

==========  ======
Superlayer  stereo
==========  ======
0           1569
1           -2413
2           3136
3           -3763
==========  ======

Candidate selection
~~~~~~~~~~~~~~~~~~~

The phi offset is the z measurement, so choosing the nearest segment in each
superlayer would pull tracks towards z = 0. Take two tracks from z = 40 cm
whose segments interleave: the nearest rule can give one track z values of
5, 40, 5, 40 and a fit at z0 near 5. We therefore choose, per track, the
combination of candidates that lies closest to a straight line in z against
radius.

The superlayers with at least one candidate form the track's hit mask. A
combination picks candidate 0 or 1 in each superlayer of the mask (candidate
1 only where it exists), and its index is ``sum(choice[j] << j)``. Each
combination gets a score from straight-line contrasts over the radii 30, 50,
70 and 90 cm::

    mask 1111:  abs(z0 - 2 z1 + z2) + abs(z1 - 2 z2 + z3)
    mask 0111:  abs(z0 - 2 z1 + z2)
    mask 1110:  abs(z1 - 2 z2 + z3)
    mask 1011:  abs(2 z0 - 3 z1 + z3)
    mask 1101:  abs(z0 - 3 z2 + 2 z3)
    two or fewer superlayers: 0

Here ``zj`` is the z of the chosen candidate in superlayer ``j``, and mask
bit ``j`` is superlayer ``j``. Sums are exact (19 bits are enough). The
combination with the smallest score wins, and a tie goes to the smallest
combination index, so with two or fewer superlayers the nearest candidates
are used. The contrasts use radii instead of arc lengths. For the legal omega
range the difference is below 0.4 %, which only affects the choice and never
the fit.

Arc length and fit
~~~~~~~~~~~~~~~~~~

The arc length to superlayer ``j`` comes from a table indexed by
``omega[13:5]``, one 12-bit word per entry (the top two data bits are zero)::

    arc[j][index] = round(2 / omega_i * asin(omega_i * r[j] / 2) * 8)    10 bits
    arc[j][0]     = r[j] * 8

With ``n`` chosen points ``(s_j, z_j)`` (``n`` at least 2, otherwise no
fit), the fit is an unweighted least-squares line ``z = z0 + s * t``. Equal
weights are used because the z resolution of a segment is close to
``sigma_rphi / tan(alpha)``, which the stereo angles make nearly equal in all
superlayers. All sums are exact integers::

    Sx  = sum s_j            Sxx = sum s_j * s_j
    Sy  = sum z_j            Sxy = sum s_j * z_j
    D   = n * Sxx - Sx * Sx                          (positive, below 2^26)
    N0  = Sxx * Sy - Sx * Sxy
    N1  = n * Sxy - Sx * Sy

The reciprocal of ``D`` comes from a 512-entry table. Let ``e`` be the bit
position of the leading one of ``D`` and ``mantissa = D >> (e - 9)`` when
``e >= 9``, or ``D << (9 - e)`` otherwise, so that ``mantissa`` lies in 512
to 1023. Then::

    recip_word[k] = round(2^21 / (512 + k)) - 2048     12 bits, k = 0 to 511
    recip = recip_word[mantissa - 512] + 2048           13 bits
    z0        = saturate16((N0 * recip) >>> (e + 12))      z units
    cot_theta = saturate12((N1 * recip) >>> (e + 6))       1/256 units

The 64 in the cot theta shift converts z units per arc-length unit (1/4) to
1/256.

z histogram and window count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane with a fit contributes its z0. The frame histogram has 64 bins of
2 cm covering -64 cm to +64 cm, ``bin = (z0 >>> 6) + 32``, and a z0 outside
0 to 63 falls in no bin. The peak is the bin with the most entries, and a tie
goes to the lower bin. ``z_peak_valid`` is set when at least one z0 fell in a
bin.

``inside_count`` counts fits with ``abs(z0) <= z_window`` and ``outside_count`` the other
fits. ``z_track`` is set when ``inside_count >= inside_threshold``,
``beam_gas_veto`` when ``outside_count >= outside_threshold`` and
``outside_threshold`` is not zero. ``trigger = z_track and not
beam_gas_veto``.

Event time
~~~~~~~~~~

Every valid axial track contributes ``time[8:3]`` to a 64-bin histogram of
8 ns bins. ``event_time`` is the peak bin, a tie going to the lower bin, and
``event_time_valid`` is set when the frame has at least one valid track.

No track, one point, a masked or late link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane whose axial link is unusable in the frame, or whose track is not
valid, has no track: no candidates, no fit, and no entry in either
histogram. A stereo link that is unusable contributes no segments. A track
with fewer than two superlayers in its hit mask has no fit but still counts
in ``tracks`` and in the event-time histogram. An empty frame gives a block
with every count zero and both valid bits clear.

SECDED words
------------

Every RAM word is an 18-bit Hsiao code word holding 12 data bits,
``word = {check[5:0], data[11:0]}``. Data bit ``k`` has the 6-bit column
``H[k]``, taken in order from the weight-3 values 7, 11, 13, 14, 19, 21, 22,
25, 26, 28, 35, 37. Check bit ``i`` is the XOR of the data bits whose column
has bit ``i`` set. On a read the syndrome is the stored check bits XOR the
check bits recomputed from the stored data:

=====================================  ===========================
Syndrome                               Action
=====================================  ===========================
zero                                   data used as read
one bit set                            check bit error, corrected
equal to ``H[k]``                      data bit ``k`` flipped back
anything else                          uncorrectable
=====================================  ===========================

A corrected read costs three cycles: address register, registered EBR
output, decode and correct.

Registers used by the datapath
------------------------------

The datapath reads three registers every frame: ``z_window``, the half width
of the z window in z units, ``inside_threshold`` and ``outside_threshold``.
Their use is given under z histogram and window count, and their addresses,
widths and reset values in the register map of ``doc/interface.rst``.

Memories
--------

Every RAM is EBR. Each word is an 18-bit Hsiao word with 12 data bits, so the
EBR count follows from the data width: a DP16KD port is at most 18 bits wide,
and a wider entry spans several words or several EBRs read together. The
image uses no distributed RAM, which would have no SECDED. The small arrays
that synthesis would map to it (the transmit and timing-marker rings and the
transmit readout queue) are written as packed vectors and stay flip-flops. The
synthesis check fails on any LUT RAM cell (Flow).

.. list-table::
   :header-rows: 1

   * - RAM
     - Count
     - Depth
     - Data bits
     - EBR
     - Ports
     - Scrubbing
   * - phi value and slope (lane, superlayer, word)
     - 32
     - 512
     - 12
     - 16
     - core read, ctrl read and write
     - table scrubber on the ctrl port (Table window)
   * - crossbar window
     - 8
     - 256
     - 12
     - 4
     - as above
     - as above
   * - arc length
     - 16
     - 512
     - 12
     - 8
     - as above
     - as above
   * - reciprocal
     - 4
     - 512
     - 12
     - 2
     - as above
     - as above
   * - deskew, stereo link
     - 8
     - 8 slots of 3 rows
     - 4 x 12 a row
     - 16
     - sclk write, core read
     - every slot rewritten every 8 frames, masked links too, and unused rows
       checked one a frame (Deskew slots)
   * - deskew, axial and timing link
     - 5
     - 8 slots
     - 12
     - 5
     - as above
     - as above
   * - monitoring histograms
     - 4
     - 64 bins
     - 2 x 12
     - 4
     - core read-modify-write, ctrl read
     - inside the read-modify-write and an idle-cycle sweep (Monitoring histograms)
   * - per-bunch z histogram
     - 4
     - 1,024 words
     - 12
     - 4
     - core read-modify-write, ctrl read
     - with the z0 histogram's sweep, widened to 2,048 words (Per-bunch z histogram)
   * - input history
     - 53
     - 512 frames
     - 106 x 12 a frame
     - 53
     - core write, core read
     - idle-cycle sweep with write-back (Scrubbing)
   * - readout buffer
     - 14
     - 16 events
     - 12
     - 14
     - core write, core read
     - as above
   * - register bus request, reply and headers
     - 3
     - -
     - 12
     - 4
     - eth, ctrl
     - reply RAM swept while idle, request FIFO swept outside its live window
       (Register bus, Memories)

The table RAMs sit two to an EBR (Table RAMs, Shared EBRs). That is 130 EBR
of the device's 208, against 118 in the requirements' unit estimate and about
141 in the plan, the four per-bunch EBRs included. The difference is the deskew RAMs, which
read three rows of four words from two EBRs per stereo link to meet the
latency budget, and the history, whose 106 words a frame need 53 EBRs.

The pass time of every sweep is derived in the section named, and every one
is inside the requirements' 10 ms. Errors are counted by the rules of
Counting under Scrubber, in the eight units listed in ``doc/interface.rst``
(ECC units), with the last failing RAM and address.

Clocks and resets
-----------------

Every clock of the image except the PHY receive clock comes from three PLLs. The main PLL at the
upper left corner (ULC) locks to the 62.5 MHz beam reference on its dedicated input and gives the
250 MHz left edge clock, ``core_clk`` and ``ctrl_clk``. The right PLL (LRC) locks to the same
reference and gives the right edge clock. The local PLL (LLC) runs from the 25 MHz board
oscillator and gives the transmit backup edge clock, the Ethernet transmit clocks and the backup
core and control clocks that keep voting and scrubbing alive while the reference is lost. A
triplicated supervisor on the oscillator watches the reference and walks the clocks through
power-up, loss and relock. All of this lives in ``clock_unit`` (``rtl/clocking/``).

Clocks
~~~~~~

===================  ====  =============================================  ============  ================================
Clock                MHz   Source                                         Line          Used by
===================  ====  =============================================  ============  ================================
``ref_clk``          62.5  LVDS pin A4 (ULC PLL input)                    9             main and right PLLs, prescalers
``edge_left_bank6``  250   main PLL CLKOP, ECLKSYNCB of bank 6            bank 6 ECLK   stereo receivers, links 0 to 3
``edge_left_bank7``  250   main PLL CLKOP, ECLKSYNCB of bank 7            bank 7 ECLK0  axial and timing receivers
``edge_right``       250   right PLL CLKOP, ECLKSYNCB of bank 3           bank 3 ECLK   stereo receivers, links 4 to 7
``edge_tx``          250   main CLKOP or local CLKOP, ECLKBRIDGECS        bank 7 ECLK1  decision and readout ODDRX2F
``sclk_left``        125   CLKDIVF (left 0) on ``edge_left_bank7``        6             left receive gearing
``sclk_right``       125   CLKDIVF (right 0) on ``edge_right``            5             right receive gearing
``sclk_tx``          125   CLKDIVF (left 1) on ``edge_tx``                8             transmit gearing, block builders
``core_clk``         125   DCSC: main CLKOS, or local CLKOS in a loss     4 (0, 7)      datapath, deskew read, history
``ctrl_clk``         62.5  DCSC: main CLKOS2, or local CLKOS3 in a loss   3 (1, 2)      control, registers, scrubbing
``eth_tx_clk``       125   local CLKOS                                    7             RGMII transmit
``eth_tx_clk90``     125   local CLKOS2, 90 degrees after ``eth_tx_clk``  11            RGMII transmit clock pin
``eth_rx_clk``       125   PHY, PCLK pin B12                              12            RGMII receive
``osc_clk``          25    LVCMOS33 PCLK pin B11                          10            supervisor, local PLL
===================  ====  =============================================  ============  ================================

The line is the primary clock line that nextpnr gives the clock's buffer, as ``flow/check_globals.py``
predicts it (the allocation is listed in ``runs/clock-crossings.md``), or the edge clock line of
bank 7 (Clock tree in the device). A DCSC output is given with the lines of its two inputs in
parentheses: main CLKOS on 0, main CLKOS2 on 1, local CLKOS3 on 2 and local CLKOS on 7, through
the ``eth_tx_clk`` buffer. ``ref_clk`` reaches the main PLL on its dedicated input and the right PLL
over general routing, and line 9 carries it to the prescalers. ``osc_clk`` reaches the local PLL
over general routing as well.

All three PLLs run their VCO at 500 MHz with internal feedback from CLKOP.

=====  =====  ========  =====  =====  =====  ======  ======
PLL    Input  CLKI_DIV  CLKFB  CLKOP  CLKOS  CLKOS2  CLKOS3
=====  =====  ========  =====  =====  =====  ======  ======
main   62.5   1         4      2      4      8       off
right  62.5   1         4      2      off    off     off
local  25     1         10     2      4      4       8
=====  =====  ========  =====  =====  =====  ======  ======

The VCO is 62.5 x 4 x 2 = 25 x 10 x 2 = 500 MHz. Every output has CPHASE = DIV - 1, which puts
its rising edges on the same VCO edge, so ``edge_left``, ``core_clk`` and ``ctrl_clk`` rise
together. The local CLKOS2 has CPHASE = DIV, one VCO period (2 ns) later, which is the 90 degree
copy for the RGMII clock pin.

Clock tree in the device
~~~~~~~~~~~~~~~~~~~~~~~~

The left banks take their edge clocks from the main PLL through one ECLKSYNCB per bank. The
transmit edge clock goes through the left ECLKBRIDGECS, which chooses between the main and the
local CLKOP, and then through the bridge's own ECLKSYNCB (``BRGECLKSYNC1``). nextpnr puts
``edge_tx`` on ECLK1 of bank 7 and ``edge_left_bank7`` on ECLK0, so the two left dividers are
CLKDIV1 and CLKDIV0. The right side has one ECLKSYNCB and one CLKDIVF in bank 3.

``core_clk`` and ``ctrl_clk`` come out of the two DCSC blocks of the device, in NEG mode, which
switches without runt pulses but only between clocks that toggle. The local PLL outputs are on
input 0 and the main PLL outputs on input 1. Input 0 is the one selected at power-up, when the
main PLL is still held in reset, because a switch away from a clock that never falls would never
finish. For the same reason the main PLL stays out of reset until a switch to the local PLL is
done, which relies on its VCO running on without a reference, as an unlocked PLL does.

Only eight of the sixteen primary clocks (lines 0 to 7) can reach a pin that is not a flip-flop,
distributed RAM or I/O register clock, such as an EBR or multiplier clock or a DCSC input.
nextpnr hands out the lines in reverse order of the buffers' instance names, gives each of these
clocks the lowest free line below eight and every other clock the lowest free line, and leaves a
clock unrouted without an error when no low line is left. The image has eight such clocks:

=====================================  ==================================================
Clock                                  Pins that need a low line
=====================================  ==================================================
main PLL CLKOS, CLKOS2                 DCSC inputs (nextpnr inserts a buffer for each)
local PLL CLKOS3                       DCSC input (likewise)
``eth_tx_clk`` (local PLL CLKOS)       core DCSC input, register bus EBRs
``core_clk``, ``ctrl_clk``             table, histogram and history EBRs, multipliers
``sclk_left``, ``sclk_right``          deskew EBR write ports
=====================================  ==================================================

The local PLL's CLKOS reaches the core DCSC through the ``eth_tx_clk`` buffer, so it takes one
line, not two. The register bus writes its request FIFO on ``eth_tx_clk`` (Register bus), so
``eth_rx_clk`` needs no low line. The buffers of the clocks in the table are named ``fabric_*``
and the others ``buffer_*``, so the first sort after the second and are served first. The PLL
inputs are wired straight from the pins, the right and local PLLs through general routing, which
no check bounds (the routed delays are in ``runs/clock-crossings.md``).
``flow/check_globals.py`` repeats nextpnr's allocation before placement and fails when a clock would get no line, and ``flow/check_routing.py`` runs after
routing and fails on any net that has loads but no routing.

Module clock_unit
~~~~~~~~~~~~~~~~~

========================  ===  ==============  ======================================================
Port                      Dir  Domain          Meaning
========================  ===  ==============  ======================================================
``ref_clk``               in   pin             beam reference, LVDS on A4
``osc_clk``               in   pin             25 MHz oscillator
``eth_rx_clk``            in   pin             PHY receive clock
``edge_left_bank6``       out  clock           ECLK of bank 6, for IDDRX2F
``edge_left_bank7``       out  clock           ECLK of bank 7, for IDDRX2F
``edge_right``            out  clock           ECLK of bank 3, for IDDRX2F
``edge_tx``               out  clock           ECLK of the transmit pairs, for ODDRX2F
``sclk_left``             out  clock           SCLK of the left receivers
``sclk_right``            out  clock           SCLK of the right receivers
``sclk_tx``               out  clock           SCLK of the transmitters and block builders
``core_clk``              out  clock           125 MHz core clock
``ctrl_clk``              out  clock           62.5 MHz control clock
``eth_tx_clk``            out  clock           RGMII transmit logic
``eth_tx_clk90``          out  clock           RGMII clock pin (ODDRX1F)
``osc_clk_global``        out  clock           buffered ``osc_clk``, to be used instead of the pin
``eth_rx_clk_global``     out  clock           buffered ``eth_rx_clk``, to be used instead of the pin
``core_rst``              out  ``core_clk``    domain reset, active high
``ctrl_rst``              out  ``ctrl_clk``    domain reset, active high
``sclk_left_rst``         out  ``sclk_left``   domain reset, active high
``sclk_right_rst``        out  ``sclk_right``  domain reset, active high
``sclk_tx_rst``           out  ``sclk_tx``     domain reset, active high
``eth_tx_rst``            out  ``eth_tx_clk``  domain reset, active high
``eth_tx_rst_copies``     out  ``eth_tx_clk``  three copies of ``eth_tx_rst``, for the register bus FIFOs, engine and transmitter, set from the bridge's first flop
``eth_rx_rst``            out  ``eth_rx_clk``  domain reset, active high
``left_divider_reset``    out  ``core_clk``    left divider release, marker ring read side
``tx_divider_reset``      out  ``core_clk``    transmit divider release, transmit ring write side
``left_bridge_set``       out  ``core_clk``    left divider hold, sets the marker ring bridge
``tx_bridge_set``         out  ``core_clk``    transmit divider hold, sets the transmit ring bridge
``reference_good``        out  ``sclk_tx``     the block builders may forward core blocks
``crossing_hold``         out  ``ctrl_clk``    stop capturing ``core_clk`` registers
``status[15:0]``          out  ``ctrl_clk``    see below
========================  ===  ==============  ======================================================

====  ====================================================================
Bits  ``status``
====  ====================================================================
0     main PLL locked
1     right PLL locked
2     local PLL locked
3     reference good
4     core and control clocks on the local PLL
5     phase alarm (sticky), a divider release needed eight or more attempts
6     no ``core_clk`` edge seen by the supervisor for 32 oscillator cycles
7     supervisor in the running state
15:8  relock count, wraps at 256
====  ====================================================================

The parameters are the supervisor's waits. Their defaults are the design values, except
that ``ztrig_top`` sets ``RESET_WAIT`` to 2500 (100 us), 20 us longer than the default that the
recovery budget below counts.

=================  =======  ==============================================================
Parameter          Default  Meaning (oscillator cycles of 40 ns)
=================  =======  ==============================================================
``GOOD_WINDOWS``   16       frequency windows in a row before the reference counts as good
``LOCK_STABLE``    1000     cycles of steady lock (40 us)
``LOCK_TIMEOUT``   500000   cycles to wait for both locks (20 ms)
``PLL_RESET_MIN``  25000    cycles the reference PLLs stay in reset (1 ms)
``RESET_WAIT``     2000     cycles from the domain resets to reference good (80 us)
=================  =======  ==============================================================

Supervisor
~~~~~~~~~~

Three prescalers on ``ref_clk`` count to 16, and the top bit of each toggles every 128 ns. Each
prescaler counts on from the bitwise vote of all three, so an upset prescaler is back in step on
the next ``ref_clk`` edge and the three never drift apart in phase. Each top bit still goes
through its own two-flop synchronizer into ``osc_clk``, so the supervisor keeps seeing three
separate toggles. Three copies of the
supervisor (``g_copy[i].u_copy``, kept as separate modules) each count the toggles of all three
prescalers, and each computes its next state from the bitwise vote of the three copies. The
copies' outputs are voted once more for the hard blocks and the domain resets. The supervisor
state is 146 bits, so the copies hold 438 flip-flops, which ``tools/check_tmr.py`` counts.

A prescaler counts as stopped after 32 oscillator cycles (1.28 us) without a toggle, about ten
toggle periods. The reference is lost when two of the three have stopped, or when either
reference PLL has shown no lock for four cycles. One stopped prescaler or synchronizer changes
nothing, and an upset in one gives at most two extra edges in one window. The frequency check
counts toggles over 1024 cycles (40.96 us), where
62.5 MHz gives 320. A window counts as good when two of the three counts lie in 310 to 330, which
accepts the reference within 3.1 %. The reference is good after 16 good windows in a row
(0.66 ms).

The supervisor walks these steps.

=================  ============================================================================
Step               What happens
=================  ============================================================================
``POWER_UP``       Everything held. Once the local PLL has been locked for 40 us, ``ctrl_rst``
                   is released and the clocks go to ``SWITCH`` towards the local PLL.
``SWITCH``         Dividers held and edge clocks stopped. After 32 cycles the DCSC and bridge
                   selects move, after 64 cycles the edge clocks restart.
``RELEASE``        The dividers are released from ``core_clk`` and their phase is checked.
                   A wrong or missing answer (256 cycles) goes to ``RETRY``.
``RETRY``          Dividers held for 64 cycles, each wrong one moved to the other edge, then
                   ``RELEASE`` again.
``BACKUP``         Transmitters run from the local PLL and send flagged blocks. The reference
                   PLLs stay in reset for at least 1 ms and until the reference is good.
``START_PLLS``     Reference PLLs released. After 40 us of lock on both, the core, receive and
                   transmit domains are reset and the clocks go to ``SWITCH`` towards the main
                   PLL. No lock within 20 ms, or a loss, goes back to ``BACKUP``.
``RESET_DOMAINS``  Domain resets released. After 80 us ``crossing_hold`` drops and
                   ``reference_good`` rises.
``RUNNING``        Normal operation until a loss.
``LOSS``           ``reference_good`` drops at once. Domains reset, relock counted, and the
                   clocks go to ``SWITCH`` towards the local PLL while the main PLL still runs.
=================  ============================================================================

Against the recovery budget of the plan the steps add up as follows.

==================================  ======  ==========================================
Recovery step                       Plan    This design
==================================  ======  ==========================================
Loss detected                       10 us   1.28 us, or 0.16 us after a lock drop
Reference present and in frequency  1 ms    0.66 ms, inside the 1 ms PLL reset
Both PLLs lock                      15 ms   15 ms assumed, 20 ms timeout, 40 us filter
Gearing start-up and domain resets  0.1 ms  2.6 us switch, about 3 us a release, 80 us
==================================  ======  ==========================================

A relock therefore takes about 16.13 ms to ``reference_good``, 0.02 ms more than these rows of the
plan add up to and well inside the 50 ms limit. Link training and frame alignment follow, and
Training time gives the whole recovery. Each
clock switch stops ``edge_tx`` for about 5 us, and the decision and readout pairs hold their last
bit in that time.

Reference loss, relock and the review cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Control during a loss.** With the reference gone, ``ctrl_clk`` and ``core_clk`` move to the
local PLL's 62.5 and 125 MHz outputs through the DCSC blocks, so voting, counters and table
scrubbing keep running and two upsets minutes apart are both repaired. The local outputs have the
same 2:1 relation as the main ones, and the switch keeps to the NEG-mode rule of Clock tree in the
device. The two DCSC blocks switch separately, so for a few cycles ``core_clk`` and ``ctrl_clk`` may come from different
PLLs. ``crossing_hold`` is high from before each switch until after it, and control logic must
not capture ``core_clk`` registers while it is high. The core domain is in reset during the same
time.

**Transmit phase after a relock.** ``sclk_tx`` can start on either of two ``edge_tx`` edges, and
the wrong one sends every decision 4 ns early or late with no flag. The release path is:

#. the supervisor drops ``tx_divider_hold`` (``osc_clk``, voted),
#. a two-flop synchronizer in ``core_clk`` (``divider_release``),
#. a flop on the rising or on the falling edge of ``core_clk``, chosen by ``release_on_falling``,
#. a LUT that selects between the two, and the CLKDIVF RST pin.

The routed delay from the flop to RST must stay below one edge clock period (4 ns), so that a
release from the falling edge always lands one ``edge_tx`` edge after one from the rising edge.
``flow/clock_paths.py`` checks this after routing (Clock crossings). After each release,
``divider_release`` samples a toggle flop on ``sclk_tx`` with both edges of ``core_clk`` for 16
cycles. Equal samples mean that ``sclk_tx`` rises in the first half of the ``core_clk`` cycle,
which is the phase we want. Anything else holds the dividers again and the next release of the
wrong one comes from the other edge. ``sclk_left`` has its own pair of release flops and its own
edge choice and is checked the same way, since the left receivers carry the latency check. The
two left dividers sit on different edge clock trees, so they may need different edges. After eight
attempts the phase alarm is set, and the retries go on.

The detector needs the ``sclk_tx`` toggle to reach its sampling flops away from both ``core_clk``
edges. The sample routes are bounded after routing (Clock crossings), but the offset between the
``sclk_tx`` and ``core_clk`` clock trees is not reported by nextpnr, so that part is not checked.

**Right receivers after a relock.** The right CLKDIVF is released from ``core_clk`` but not
checked, because nothing on the right needs a fixed phase. Its release passes two flops of its
own, one free and one placed beside the divider, so it lands one ``core_clk`` cycle after the left
release and no route crosses the whole die. The clock unit's reset bridge of ``sclk_right``
takes its request from the free flop, a cycle ahead of the release, because the route from the
boxed flop back into the bridge can exceed one ``core_clk`` period. A bridge released a cycle
early is harmless, because the divided clock stays low while its divider is held. ``sclk_right``
itself can start on the other ``edge_right`` edge, which moves every right arrival phase
by the same 2 bits, so the latency check compares the right links only with each other (Arrival
phases and latency_unverified).

**PLL phase after a relock.** The main PLL is assumed to relock at its earlier phase against
``ref_clk``, as a PLL with internal feedback does. A relock at another phase moves
``timing_lead`` and every left arrival phase and leaves ``latency_unverified`` set until a host
store. The right PLL may relock at any phase, because the latency check compares the right links
only with each other.

Resets
~~~~~~

Every clock domain has one reset, made by a bridge on its own clock. The bridge sets its output
at once and asynchronously from the request, so a domain whose clock has stopped is reset too,
and releases it on an edge of its own clock. The clock unit's bridges (``clocking_reset``) hold a
two-flop chain, so they release two edges after the request ends. The ``sclk_left`` and
``sclk_tx`` bridges take the supervisor's request together with their divider reset, and the
``sclk_right`` bridge takes it together with the first flop of the right release (Reference loss,
relock and the review cases). At the top level a ``domain_reset_bridge`` for each of the core,
control units, ``sclk_left``, ``sclk_right`` and ``sclk_tx`` domains takes the clock unit's reset
the same way and releases on the first edge after it ends, and it adds the host's ``SOFT_RESET``
bit through a two-flop synchronizer. The ``sclk_left`` and ``sclk_right`` bridges also drive one
copy of their output for each link of their side (``kept_register``, nine on the left and four on
the right), set and loaded exactly as the output. ``link_rx_all`` takes them as ``link_rst``, so
every link takes its reset from a register placed beside it. Logic in a domain uses only that
domain's reset, and it uses it synchronously. With a stopped clock the reset level is seen at
once by the register file and the other domains, and the domain's own flops take it on the first
edge that comes. Because the assertion is not aligned to the domain's clock, its
flops may enter reset on two neighbouring edges, and every one is in reset from the second edge
on.

==================  ============  ============================================================  ==========================
Reset               Clock         Asserted                                                      Released
==================  ============  ============================================================  ==========================
``ctrl_rst``        ctrl_clk      from configuration until the local PLL has been locked 40 us  once, never again
``core_rst``        core_clk      power-up, every loss and relock                               ``RESET_DOMAINS``
``sclk_left_rst``   sclk_left     as ``core_rst``, and while the left divider is held           ``RESET_DOMAINS``
``sclk_right_rst``  sclk_right    as ``core_rst``, and while the right divider is held          ``RESET_DOMAINS``
``sclk_tx_rst``     sclk_tx       power-up, every switch of ``edge_tx``                         after each checked release
``eth_tx_rst``      eth_tx_clk    as ``ctrl_rst``, and while the local PLL is not locked        with the lock
``eth_rx_rst``      eth_rx_clk    as ``ctrl_rst``                                               with ``ctrl_rst``
==================  ============  ============================================================  ==========================

The ring pointers are reset apart from the domains, so that no soft reset moves a latency
(Transmitters and the latency). Each ring side on a divided clock has its own bridge
(``link_divider_reset``), released two edges after the divider starts. Its set comes from the
divider hold as it reaches ``core_clk``, half a ``core_clk`` cycle or more before the release flop
that frees the divider. The divided clock stays low while its divider is held, so a bridge
released early still counts from the divider's first edge, and its set route has that half cycle
of margin over the route to RST. The ``core_clk`` side of each ring takes the divider reset through a falling-edge and then
a rising-edge register.

==============================  ==========  ==================================  =====================================
Ring side                       Clock       Reset from                          Released
==============================  ==========  ==================================  =====================================
timing-marker ring, write       sclk_left   left divider hold                   two ``sclk_left`` edges after the
                                            (``left_bridge_set``), bridge       divider starts
timing-marker ring, read        core_clk    ``left_divider_reset``, falling     first rising edge after the one that
                                            and rising edge registers           opens the divider's first cycle
transmit ring, read             sclk_tx     transmit divider hold               two ``sclk_tx`` edges after the
                                            (``tx_bridge_set``), bridge         divider starts
transmit ring, write            core_clk    ``tx_divider_reset``, falling and   as the marker ring's read side
                                            rising edge registers
==============================  ==========  ==================================  =====================================

nextpnr times an LSR pin as a register input of its flop's own clock, with the LSR setup (0.29 ns
at speed grade 8) standing in for recovery, but it does not judge a path between two clocks. The
sets of the clock unit's bridges, which come from the supervisor on ``osc_clk`` and from the
divider releases on ``core_clk``, and of the ring bridges are therefore bounded after routing
(Clock crossings).

The top-level domain bridges take their set from the last flop of the clock unit's bridge of
their own clock (``core_rst`` for the core bridge, and so on), so the request is asserted and
released by a flop of the domain's clock. ``flow/reset_paths.py`` bounds that set route for every
flop of the five bridges, the output and its copies, 21 flops in all. The clock to output, the
routes, any LUT on the way and the LSR setup must fit in one period of the bridge's clock, which
is the reset rule of Clock crossings (8 ns, and 16 ns for the control units). The check fails when
a bridge is missing, when a bridge does not have exactly its output and copies, or when one of
them is not set asynchronously or not clocked by its domain's clock. The release then leaves the
bridge's output flop on the domain's clock and reaches the domain's flops, which use it
synchronously, as ordinary paths of that clock, so nextpnr times it with the rest of the clock.

The host can also hold one domain in reset with its ``SOFT_RESET`` bit, through the domain's
``domain_reset_bridge``, and nothing else is reset with it. The clock unit, the dividers and
the ring pointers do not see a soft reset, so no latency moves. While a domain is in reset the
register file refuses its registers. Each reset alone does the following.

==========  ====================================================  ==================================
Domain      During and after the reset                            Decision link
==========  ====================================================  ==================================
core        Datapath, deskew reads, decision buffer and history   no-trigger blocks on the same
            restart. The frame count restarts and is loaded       grid, decisions again from the
            again by the next timing marker, at the old phase.    first frame read after the reset
ctrl units  Table ports and the scrubber restart. Datapath reads  unchanged
            go on.
rx left     The left links retrain, the timing link among them.   decisions on the same grid, with
            The core frame count runs on, so the frame phase and  the left links and the timing
            ``timing_lead`` are kept.                             link unusable until they lock
rx right    The right links retrain.                              decisions with the right links
                                                                  unusable until they lock
tx          The builders and the gearing are held, then restart   silent, then no-trigger blocks
            their own frame count at phase 0. The first decision  until the first decision, which
            entry moves it back to the decision grid.             may move the grid once
==========  ====================================================  ==================================

The no-trigger blocks are the builder's own (see Transmitters and the latency). None of these
resets sets ``reference_lost``, which only a loss of the reference does.

Clock crossings
~~~~~~~~~~~~~~~

A level crosses through a two-flop synchronizer, and a multi-bit value through Gray code, a RAM,
a dual-clock FIFO or a fixed-latency ring. Nothing crosses as a bare multi-bit register. The first
flop of a synchronizer takes a flop of the sending clock. A vote of three copies, or a Gray code or
compare formed from it, can glitch while the copies change, so such a value is registered in its
own clock before it crosses. The supervisor's levels (the divider holds and release edges,
``reference_good``, ``crossing_hold`` and the status bits) are therefore registered on
``osc_clk`` first, which delays them by one oscillator cycle (40 ns), and each link's lock flag is
a register that the link monitor loads from its next state. The supervisor's reset requests still
reach their bridges from the vote, and the hard blocks (PLL RST, the DCSC and bridge selects and
ECLKSYNCB STOP) take the voted outputs directly, because their inputs are asynchronous. The bridge
moves only while its ECLKSYNCB is stopped. ``ctrl_clk`` and ``core_clk`` rise together, and a
``ctrl_clk`` value reaches ``core_clk`` as Core copies and crossings gives.

nextpnr does not time the 250 MHz edge clock paths or any path between clocks, and its
``set_false_path`` does nothing. ``flow/clock_paths.py`` and ``flow/crossings.py`` therefore bound
these paths from the routed design after every routing (``flow/post_route.py``). Every limit can be
set through the environment.
``flow/reset_paths.py`` bounds the sets of the domain bridges (Resets).
``flow/clock_paths.py`` checks the clock unit's own paths:

==========================  ===========================================  ===============================
Path                        Rule                                         Limit
==========================  ===========================================  ===============================
left and transmit           lands one edge clock edge after its flop     4 ns
divider release
right divider release       lands in the ``core_clk`` cycle that         8 ns
                            launched it (the right phase is free)
ring bridge set             released before the first divided clock      route to RST plus 4 ns (half a
(``link_divider_reset``)    edge reaches the bridge                      ``core_clk`` period of lead from
                                                                         the hold) plus the divided
                                                                         clock's route to the bridge
phase detector samples      away from both ``core_clk`` edges            1.5 ns
gearing data and delay      I/O logic to and from the fabric on the      4 ns (one edge clock period)
controls                    divided clock
gearing resets              released within a divided clock cycle        8 ns
==========================  ===========================================  ===============================

The PLL input routes are listed without a limit.

``flow/crossings.py`` finds every flip-flop whose data, enable or reset cone starts in another
clock domain. The cone's delay is its routed delays plus 0.45 ns a LUT level and 0.40 ns clock to
output. The rules below are tried in this order, and the first whose structure matches sets the
limit:

==============  ============================================================  ====================
Rule            Structure                                                     Limit
==============  ============================================================  ====================
ring or RAM     read of a distributed RAM or EBR written on another clock,    12 ns, the ring margin
                or of a ring's flip-flop entries (``_ring.entry``, by name)
reset           the reset pin of a flop                                       one receiving period
Gray code       a Gray-coded value, by name                                   the faster period
FIFO storage    flip-flop storage of a dual-clock FIFO, by name               two receiving periods
qualified       data from another clock, enable from the receiving clock      two receiving periods
synchronizer    at most one LUT in front, and the flop feeds a flop of its    one receiving period
                own clock
related         between ``core_clk`` and ``ctrl_clk``, outputs of one PLL     the faster period
                with their rising edges together                              less 1 ns
==============  ============================================================  ====================

Any other crossing is bare and fails. The full list goes to ``CROSSINGS_LIST``.

The crossings of the image are listed below with the rule each one matches.

=====================  ==============================  =============================================  ============  ==========
From                   To                              What crosses                                   Rule          Limit
=====================  ==============================  =============================================  ============  ==========
ref_clk                osc_clk                         prescaler top bits, counted as toggles         synchronizer  40 ns
PLL LOCK               osc_clk                         each PLL's lock, in every supervisor copy      synchronizer  40 ns
PLL LOCK               ctrl_clk                        PLL locks for STATUS                           synchronizer  16 ns
local PLL LOCK         eth_tx_clk                      request of the eth_tx_rst bridge               reset         8 ns
osc_clk                every domain                    reset requests into the clock unit's bridges   reset         one period
osc_clk                core_clk                        divider holds and release edges                synchronizer  8 ns
osc_clk                sclk_tx                         reference_good                                 synchronizer  8 ns
osc_clk                ctrl_clk                        crossing_hold, status, relock count in Gray    synchronizer  16 ns
                                                       code
core_clk               osc_clk                         release done, phase results, activity toggle   synchronizer  40 ns
core_clk               sclk_left, sclk_right, sclk_tx  divider resets into the clock unit's left and  reset         8 ns
                                                       transmit bridges, the right release's first
                                                       flop into its right bridge, divider holds
                                                       into the ring bridges
sclk_tx                core_clk                        phase detector toggle, both edges              synchronizer  8 ns
sclk_left, sclk_right  core_clk                        deskew rows (EBR)                              ring or RAM   12 ns
sclk_left              core_clk                        timing-marker ring entries (flip-flops)        ring or RAM   12 ns
sclk_left, sclk_right  core_clk                        deskew slot counts and repair answers,         synchronizer  8 ns
                                                       arrival positions, lock flags, left phase
                                                       detector toggle
core_clk               sclk_left, sclk_right           deskew repair requests                         synchronizer  8 ns
sclk_left, sclk_right  ctrl_clk                        pair taps and offsets, error toggles, lock     synchronizer  16 ns
                                                       flags, domain reset states
ctrl_clk               sclk_left, sclk_right, sclk_tx  training settings, retrain toggles, soft       synchronizer  8 ns
                                                       resets
sclk_tx                ctrl_clk                        domain reset state                             synchronizer  16 ns
core_clk               sclk_tx                         transmit ring entries (flip-flops)             ring or RAM   12 ns
ctrl_clk               core_clk                        configuration and retrain copies, link         qualified     16 ns
                                                       enables, phase store, alignment point,
                                                       histogram request and read data, register bus
                                                       ECC observations, all on the mid edge
ctrl_clk               core_clk                        soft reset, ctrl phase toggle (falling edge,   synchronizer  8 ns
                                                       timed for 4 ns)
ctrl_clk               core_clk                        ctrl_rst into the stored phases                reset         8 ns
core_clk               ctrl_clk                        core reset, latency_unverified, and mid edge   synchronizer  16 ns
                                                       handover bits of that structure (ECC alarm,
                                                       histogram done)
core_clk               ctrl_clk                        mid edge handovers: arrival and stored         related       7 ns
                                                       phases, ECC counts and failure, frame counts,
                                                       histogram reply, clear done, revolution and
                                                       readout status, table landing
ctrl_clk               eth_rx_clk, eth_tx_clk          MAC and IP address bits, FIFO side states      synchronizer  8 ns
eth_rx_clk             eth_tx_clk                      event FIFO storage                             FIFO storage  16 ns
eth_tx_clk             ctrl_clk                        command FIFO storage                           FIFO storage  32 ns
ctrl_clk               eth_tx_clk                      response FIFO storage                          FIFO storage  16 ns
Ethernet, ctrl         each other                      Gray pointers of the three FIFOs               Gray code     8 ns
Ethernet, ctrl         each other                      FIFO side states, eth_rx_rst, ECC event        synchronizer  8 or 16 ns
                                                       toggle and address
=====================  ==============================  =============================================  ============  ==========

The ``core_clk`` to ``ctrl_clk`` group takes core values on every ctrl edge without an enable of
its own, and the ``related`` rule bounds its route by one core period less the assumed skew
below. Every value between the two clocks changes or is sampled on the mid edge, the core edge
between two ctrl edges (Core copies and crossings), so each path has half a ctrl period on
either side. That holds only while the rising edges stay aligned, so ``flow/crossings.py`` also
times every path between the two clocks for setup and hold, whatever rule it matched. EBR inputs
are included.

The check works on a 16 ns cycle in which ``ctrl_clk`` rises at 0 and ``core_clk`` rises at 0
and 8 ns and falls at 4 and 12 ns. A ``core_clk`` flop changes or samples on the mid edge (8 ns)
alone when its enable is off whenever the mid edge phase flops (``mid_edge`` in the name) are
low, and on the shared edge (0) alone when it is off whenever they are high. The enable is
evaluated through its LUTs with the phase flops held at 0 or at 1 and every other input free. A
launching flop's synchronous reset must be off in the same way (the handovers are reset on the
mid edge only), and a flop with an asynchronous reset can change at any time.
Setup is checked against the first sampling edge after a launch, and hold against the last
sampling edge at or before it:

==============================================  ======================  ======  =====
Path                                            Launch and sample       Setup   Hold
==============================================  ======================  ======  =====
``ctrl_clk`` into a mid edge ``core_clk`` flop  0 to 8 ns               8 ns    8 ns
mid edge ``core_clk`` flop into ``ctrl_clk``    8 to 16 ns              8 ns    8 ns
ctrl toggle into the falling ``core_clk``       0 to 4 ns, 12 to 16 ns  4 ns    4 ns
sample
any other ``core_clk`` flop, either way         a shared edge           8 ns    0 ns
==============================================  ======================  ======  =====

The last row is what a path without the mid edge gets, and with the assumed skew it fails on hold.
The arrival is the launching flop's clock route, its clock to output, and the routes and LUTs on
the way, all at their longest for setup and at their shortest for hold. The capturing pin's setup
or hold and its own clock route are then added. Routes are summed from nextpnr's pip delays, and
the cells take the speed grade 8 figures of the Trellis timing database, from which nextpnr's
timing is built. nextpnr routes both clocks from the main PLL through a DCCA and a DCSC to every
flop in 0.35 to 0.43 ns, and these routes are included. It has no delay for the DCSC or the
primary clock lines, so the skew between the two clocks is an assumed figure:

=======================================  =====
Assumed figure                           ns
=======================================  =====
main PLL, CLKOS to CLKOS2 skew           0.3
DCSC and primary clock line allowance    0.7
skew taken off setup and off hold        1.0
=======================================  =====

Neither part was read from the device data sheet, which was not available, and the same skew is
assumed for the local PLL's outputs during a loss. A mid edge path has 8 ns less its delays on
either side, so it tolerates a skew of several nanoseconds (the routed figures are in
``runs/timing-bounds.md``).

Two kinds of pin are left to their route bound in the first table and are not timed for hold. The
first flop of a two-flop synchronizer may go metastable by design, and its second flop gives the
level a whole cycle to settle. It is taken as one only when its name ends in ``_meta``, ``_sync``
or ``_status`` and its structure agrees: no enable, at most one LUT from the other clock, and a
single load that is the second flop's direct data input, which itself takes nothing from another
clock. A flop with such a name and any other structure is timed like the rest. A reset pin driven
straight from the output flop of a reset bridge of the other clock (a flop set asynchronously)
is left to the reset rule, because the bridge holds it for many cycles, and a release seen one
core edge early or late only moves the end of the reset by that cycle.

The check fails on a negative slack, when a timed pin has no routed delay or cell data, when no
mid edge phase flop is found, and when the ``related`` group or either direction has no path.
The phase results reach ``osc_clk`` one cycle before the release done flag, so they have settled
when it is seen.

Pins, floorplan and flow
------------------------

The balls, the floorplan regions and the steps of the flow are all written by scripts, so they
are changed in the scripts and regenerated, never edited in their outputs. This chapter gives
the rules those scripts follow and the figures the regions were sized from.

Pins and banks
~~~~~~~~~~~~~~

``tools/pinplan.py`` writes ``constraints/ztrig.lpf`` and ``doc/pins.csv`` from the Trellis
``iodb.json`` (``make pins``), so no ball is typed by hand. ``doc/pins.csv`` holds the ball, bank,
pair, side, standard and direction of every port, and ``tools/pin_table.py`` copies it into the pin
table of ``doc/interface.rst``, adding the bank voltage and the clock that times each port
(``--check`` compares the two). The LPF carries the ball,
IO_TYPE and termination of every port and the frequency of the three input clocks. The groups are
placed by these rules:

* ``ref_clk`` on the ULC PLL's dedicated input (A4/A5, bank 7).
* The four transmit pairs on the next four A/B pairs of bank 7, which can drive true LVDS.
* The timing link and the axial links fill the rest of bank 7 in row order, C/D before A/B in a
  row, each link on neighbouring pairs.
* Each stereo superlayer takes the first six pairs of its own DQS group, superlayers 0 and 1 in
  bank 6, 2 and 3 in bank 3.
* ``osc_clk`` on PCLKT0_0 (B11), ``eth_rxc`` on PCLKT1_0 (B12), the rest of RGMII and MDIO on the
  plain pins of bank 1, LEDs and I2C on the plain pins of bank 0.
* The flash on its SPI pins in bank 8 (CSSPIN R2, MOSI W2, MISO V2). Its clock is CCLK through
  ``USRMCLK``.

That uses 14 of the 16 pairs of bank 7, 12 of 16 in bank 6 and 12 of 16 in bank 3, which is 26
of 32 pairs on the left and 12 of 33 on the right. Bank 2 is free. The pair numbering of the
ports, the bank voltages and the input termination are given with the pin table in
``doc/interface.rst`` (Pins). Three balls are kept free for the fallbacks of the
clocking trial. They are the LRC PLL input pair (U16/T17) for a second reference pair and the URC PLL
input A19. A local PLL at URC could not feed the left transmit bridge, though, so for the
oscillator the LLC PLL input pair (P3/P4, a spare pair in bank 6) is the better fallback, with a
2.5 V oscillator.

``tools/check_pins.py`` checks an LPF against ``iodb.json`` and the ports of a synthesized top
(yosys JSON) without sharing code with the generator. It fails on a port without a ball or
IO_TYPE, LVDS off banks 2, 3, 6 and 7, LVDS on a complement ball, an LVDS output off an A/B pair,
3.3 V pins outside banks 0 and 1 (bank 8 for the flash only), a ball or a complement ball used
twice, mixed or contradicting bank voltages, an unknown LPF statement, a constraint for a port
that does not exist, the reference off the ULC input, the oscillator or PHY clock off a PCLK pin,
a missing clock frequency, and a link on the wrong side.

Floorplan
~~~~~~~~~

The netlist fills three quarters of the logic cells, and rectangles at that fill would need the
whole die, so only what has a fixed place is constrained. The receivers of each side and the
transmitters sit beside their pins, and the datapath sits on the multiplier and EBR rows it needs.
Everything else, and any later addition, is placed freely. The regions are off by default
(``FLOORPLAN=0`` in ``flow/flow.mk``), because neither placer legalised them on the whole image
(``runs/full-size.md``). ``FLOORPLAN=1`` turns them on. ``flow/floorplan.py`` finds the members
of each region from the hierarchy names of the netlist it is given (``u_receivers.g_link[k]``,
the ``left_*`` and ``right_*`` children of ``u_receivers``, ``u_transmitters``, ``u_datapath``),
tells the sides apart by the pins each member reaches, and grows every region from the cell
counts until no resource is filled beyond its limit: 80 % of the logic cells and flip-flops
(``FLOORPLAN_FILL``), 95 % of the EBRs (``FLOORPLAN_RAM_FILL``) and all of the multipliers.
``FLOORPLAN_SKIP`` leaves named regions out for trials. Cells that synthesis named after a
top-level net, such as the packer's carry cells, join the group of the cells they connect to. A carry chain, a LUT with
the flip-flop on its DI pin (a path inside one slice) and a distributed RAM slice must stay
together, and the placer cannot legalise such a group when its cells carry different regions, so
``flow/ties.py`` finds these groups and both region scripts give each group one region.

A logic column holds 680 logic cell and 680 flip-flop sites over the 85 logic rows (rows 2 to 93
less the EBR and DSP rows 10, 22, 34, 46, 58, 70 and 82). The bands span every logic row and grow
inwards from the die edge, and the flip-flops bind in both. The left receivers and the
transmitters hold 14,135 flip-flops and the right receivers 7,004 (netlist of commit 044319a,
``runs/full-size.md``, Regions of the committed floorplan script), so the left band needs
``ceil(14,135 / (0.8 x 680)) = 26`` columns, and the right band ``ceil(7,004 / (0.8 x 680)) = 13``.
The datapath takes 95 of the 156 multipliers, which sit in three rows (10, 34 and 58) of 52. Two
rows would need 48 of their 52 multiplier columns, nearly the whole width, so the rectangle spans
rows 10 to 58 and grows from column 63 outwards. The datapath keeps two tables in each EBR and
needs 30 (Resources), so its multipliers alone set its width.

A region only holds its own members in, so free cells fill the rest of every region. Every
signal that leaves a region must be registered on leaving and on arrival. ``flow/region_nets.py``
lists the nets that cross a region edge in a placed design, and whether each is registered at
both ends.

Flow
~~~~

``flow/synth.tcl`` reads the sources with ``read_slang --keep-hierarchy`` and runs
``synth_ecp5 -nowidelut`` up to its check step, whose commands follow in the script without the
statistics pass, because that pass alone takes minutes (``runs/ci-time.md``). The triplicated
copies need the kept hierarchy (Placement of the copies).

``tools/check_lutram.py`` walks the synthesized hierarchy from the top and fails on any
distributed RAM cell (``TRELLIS_DPR16X4`` or the Lattice ``DPR16X4*`` and ``SPR16X4*`` cells) and
on any memory left unmapped, listing the count per instance. ``make synth-check`` runs it
beside ``check_tmr.py``.

``flow/pnr.sh`` runs nextpnr once per seed with ``--placer static`` and router1. Before placement
it checks the global clock lines (``flow/check_globals.py``), boxes the divider releases
(``flow/release_boxes.py``, which also binds the flip-flops that take the IDDRX2F words at the
free sites nearest their I/O logic, so that those routes keep within the edge data limit), binds
every DP16KD at its site in ``constraints/ram_sites.json``
(``flow/ram_sites.py``), sets the floorplan (``flow/floorplan.py``) and, given an earlier
placement in ``COPY_SEED``, the copy regions (``flow/copy_regions.py``). Before routing it writes
the placement (``flow/placement_dump.py``), and with ``PLACE_ONLY=1`` it stops there. After
routing ``flow/post_route.py`` runs the routing check and the routed bounds of Clock crossings. nextpnr is
never given ``--timing-allow-fail``, so it exits with an error when setup fails, but it has
already written its report and routed design by then. ``flow/pnr.sh`` therefore makes the
summary (``flow/report.py``), the copy site check and the placement picture in every case, packs
a bitstream only when nextpnr and every check passed, and otherwise fails with the record left in
the run's folder. ``flow/recheck.sh`` repeats the checks after routing on a routed design written
earlier (Flow checks in ``doc/testbench.rst``).

The EBR sites are fixed because the image fills 126 of the 208 EBR sites, below the static
placer's fixed target of 70 %. The placer then pads its RAM group with spacers, and when the
group's overlap stays just above the 15 % at which it legalises the RAMs, global placement never
ends. ``constraints/ram_sites.json`` holds the sites of a placement that legalised, written by
``flow/ram_sites.py PLACED_JSON OUTPUT_JSON SOURCE``, and the hook fails on an EBR without a site, a site without an EBR or a site given twice. After a change that renames or
adds an EBR the file must be written again from a new placement, made with ``RAM_SITES=``.

``make wire-demand SEED=n`` runs
``flow/wire_demand.py`` on a seed's placement. It spreads each net's half perimeter evenly over
its bounding box and reports the spread of tile demand, the hottest windows with the units that
load them, and the wide nets into EBR and multiplier pins, which is how placements whose routing
slows can be compared.

The release is ``make full``. It synthesizes, then runs the committed seed (3) and the three after
it side by side (``RELEASE_SEEDS``), and writes a table of all four (``flow/seeds_report.py``).
The target passes when the committed seed and at least one other meet every clock, pass every
check and pack a bitstream, and the table reports all four either way. A run that has not
finished after ``PNR_TIMEOUT`` seconds (5400) is stopped and reported as unfinished. Before routing, ``flow/stray_flops.py`` moves a flip-flop that legalisation left more than 8 tiles
from the median of its neighbours to the nearest site that halves that distance and shares its
tile's clock and set/reset. With ``COPY_REGIONS=1`` (the default) ``flow/copy_split.py`` then cuts
three boxes per group of triplicated registers from the seed's own placement and moves the copy
cells into their own box, and ``flow/check_tmr_sites.py`` checks every copy cell after routing.
``COPY_REGIONS=lock`` instead binds the copies in boxes taken from a first placement
(``floorplan``, with the floorplan regions only when ``FLOORPLAN=1``), and ``COPY_REGIONS=0``
leaves the copy regions out. ``make pnr SEED=n`` runs one seed. ``flow/ooc.sh`` times one unit
out of context at 167 MHz. Every step runs through ``flow/stage.py``, which hashes the step's
command, tool version and input contents and skips the step only when the hash and the outputs are unchanged.


Link receivers and transmitters
-------------------------------

The image receives thirteen links: eight stereo links of three pairs, four axial links of two
pairs and the timing link of one pair. ``rtl/link/link_rx_all.sv`` holds all receivers, their
deskew slots and the core frame timing, and delivers one ``aligned_frame_t`` per frame on
``core_clk``. ``rtl/link/link_tx.sv`` sends the decision and readout links. Stereo links 4 to 7
run on ``sclk_right``, every other link on ``sclk_left``.

Receiving a pair
~~~~~~~~~~~~~~~~

Each pair passes a DELAYF (``DEL_MODE "USER_DEFINED"``, ``DEL_VALUE 0``) and an IDDRX2F. We take
Q0 as the earliest of the four bits, so a word carries Q0 in bit 3. Every side has a triplicated
local phase counter (0 to 9), and word bit ``i`` at phase ``p`` is bit ``4p + 3 - i`` of a 40-bit
local grid. A block offset is the grid position of ``b[39]``.

Once the offset is set, the pair shifts aligned words into a block and strobes it when the last word
lands. The link word is formed when the pair that ends last (within 20 bits of pair 0, either side)
has its block, then descrambled and checked. The CRC of the descrambled message is affine in the
scrambled bits, so each pair forms the CRC term of its own block as the words arrive
(``link_pair_monitor``), and the link adds the terms and the keystream's share, taken from the
frame number, into a syndrome that the next cycle compares with zero. ``frame_strobe`` rises 4
cycles after the phase at which the last pair's block completes. Each term passes a second
register on its way to the link, so that the register loaded at the block end stays beside the
pair's CRC logic. The running CRC register is never cleared. The first word of a block drops its
value inside the XOR network instead, so the register needs no set/reset net of its own and can
share a tile with any flip-flop of its clock. The link first reads the terms two cycles after the last pair's block end, and a
pair's next block ends at least nine cycles after its last, so every term read belongs to the
current link word.

Deskew slots
~~~~~~~~~~~~

Every link has eight slots in EBR, one per frame number modulo 8, and each slot is a few rows of
18-bit SECDED words. Row 0 holds the frame word (frame number, complete flag) and the first body
words. A stereo link has nine words, so its memory is two EBRs side by side and a row holds four
words. The other links keep one EBR with two words a row.

======  =====  ====  =============  ====
Link    Words  EBRs  Words per row  Rows
======  =====  ====  =============  ====
stereo  9      2     4              3
axial   6      1     2              3
timing  3      1     2              2
======  =====  ====  =============  ====

That makes 21 EBRs for the thirteen links. With one EBR a stereo link would need five rows and
its read two more cycles.

The writer fills slot ``frame mod 8`` once per frame. It writes the rows in the order 1, 2, .., 0,
one a cycle, so the frame word comes last. On the strobe edge the rows are taken as plain data, the
first into the write register (``store_row``) and the others into a short shift register that
feeds it one row a cycle. One row encoder sits between ``store_row`` and the EBR write port, so the
first row is written on the edge after the strobe and a link needs no encoder per row. On the
strobe edge the slot's 2-bit Gray count also moves, so the count is a cycle ahead of the first EBR
write. Every row after the first takes its slot from a register (``write_slot``), so an upset there
moves the frame word into another slot and the frame is merely late. While the link is unlocked or
masked the writer still writes a slot every frame, at local phase 0, with its own frame count and
the complete flag clear. A frame with a bad header or CRC is written the same way. Every word is
therefore rewritten every eight frames. A strobe that comes while rows are still going out is
dropped, so a counted slot is always written whole.

The load fans out to every held row, so the writer decides it a cycle ahead. The link monitor
gives out its checked frame one cycle before it registers it as its output (``strobe_ahead``,
``good_ahead``, ``keep_ahead`` and ``number_ahead``), and from these and from phase 9 the writer
registers the load, the blanking of the body, the slot's frame number and the slot whose count
moves, for both the locked case and the unlocked one. Only the choice by the lock flag is left
between these registers and the rows, and the lock flag itself is not taken a cycle ahead.
Zeros shift into the held rows behind the frame word row, and the rows that a repair writes are
these zeros.

The reader on ``core_clk`` samples the slot's synchronized count when it starts and addresses the
first row in the same cycle, straight from ``read_start``. It then reads the rows in the writer's
order, one a cycle. The count reaches the reader no earlier than two cycles after it moved, and the
writer is only one cycle behind its count, so every row is read at least a cycle after it was
written. This works because both sides run at the same frequency and the writer never pauses
inside a slot.

A row passes the EBR, its output register, a register of the syndromes and a register of the
corrected words. The correction relies on the shape of the Hsiao code. Every data column has
weight three and contains one of the bit pairs 01, 02, 12 and 34, so the twelve flips share four
pair terms. A syndrome of weight three is a column unless it contains bit 5 without bit 0 and one
of bits 1 and 2. The rows before the frame word are collected, and the frame word row goes straight into the
output registers of ``link_deskew`` together with them. ``aligned`` is wired from those registers,
with only its frame number held in ``link_rx_all``. A slot is usable when its count moved since the
slot was last read, its stored frame number equals the expected one, its complete flag is set, no
word of it was uncorrectable and the link is enabled and locked.
Otherwise the link is late for that frame. One upset in ``write_slot`` moves the frame word, so
frame N reads an old frame number and is late, and the slot that was written wrongly is rewritten
before it is read. Exactly one frame is lost. The alignment read covers every used word once every
eight frames, so no separate sweep is needed for them.

The rows past a slot's last row (rows 3 to 7 of a stereo or axial slot, 2 to 7 of a timing slot)
are never written with data and hold zero, the EBR's power-up value and a clean code word. The
reader checks one of them in the cycle after each slot read, stepping through all of them in turn,
so every unused row is checked every 40 frames (48 on the timing link), 3.2 us (3.8 us). A row with a
correctable or an uncorrectable word sends one ECC event with its own slot and row and toggles the
slot's repair request. The request crosses to ``sclk`` in a two-flop synchronizer of its own per
slot, and on its next visit to that slot the writer follows the frame word row with zero rows 3 to
7 (2 to 7), one a cycle, and toggles the slot's repair answer on the edge that writes row 7. A
strobe in the meantime cuts the repair short, and it is done again on a later visit. The reader
passes over the rows of a slot whose answer has not come back yet. An upset is therefore counted
exactly once, and it is repaired within about 60 frames (4.8 us) of landing. Two upsets in the
unused rows of one slot within one sweep give one count if the repair of the first rewrites the
second before it is checked.

Each row read reports at most one ``ecc_event_t`` (RAM ``64 + link``, address
``{2'b00, slot, row, word}``, where ``word`` is the highest word of the row that needed attention,
0 being the top word). All links read their rows in the same cycles, so up to 13 events can arrive
together. ``link_ecc_merge`` gives every (link, row) pair a pending entry of its own, plus one per
link for the unused rows that keeps the row it names, and sends one entry per cycle on
``ecc_event``, lowest link and row first. Every event is counted as long as at
most seven rows report in one frame, because the entries then drain before the same rows are read
again. With more, a row that reports while its earlier event is still pending has its flags merged
into that entry and is counted once.

Core frame timing and the alignment point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A good timing frame is written into a four-entry ring on ``sclk_left`` and read on ``core_clk``. It
loads the triplicated frame counter with phase 0 and the frame number on the next cycle. The low
8 bits come from the frame field. The upper 12 bits come from ``value`` when ``accept`` is clear,
and otherwise from the counter itself. Without markers the counter runs on. Phase 0 of the core
frame is ``MARKER_TO_FRAME = 5`` cycles after the timing receiver's frame strobe. This figure comes
from the RTL and was not measured separately. An accept is output as ``accept_valid`` with
``accept_frame`` (12 bits) one cycle after the marker.

Both ring pointers are reset from the left divider alone (Resets), so a soft reset of
``sclk_left`` retrains the left links but leaves the marker latency, and with it the core frame
phase, unchanged.

The read of frame N starts one cycle after phase ``alignment_point mod 10`` of core frame
``N + alignment_point / 10``, and ``aligned.valid`` is high ``alignment_point + 8`` cycles after
phase 0 of frame N (38 cycles at the reset value, phase 8 of frame ``N + 3``). The read ends before
the next read starts, so one frame number is in flight. Values above 79 are clamped to 79.

Two rules keep frame results at least ten cycles apart, because a deskew read restarts on a new
start and the monitoring histograms take one frame every ten cycles. A read starts only if the previous
start lies at least ten cycles back, and otherwise it is skipped and its frame is not read. A read
also counts only for a frame newer than the last frame read. Its result is then dropped at the end
of the read, so ``aligned.valid`` stays low and no frame is read twice. The second rule is kept by
a credit instead of a frame compare: the alignment frames of the last counted read plus the frame
boundaries since then, where a count load is one boundary. A read is newer when the credit and its
own boundary exceed its alignment frames. The credit is a 4-bit ``tmr_register`` that leaves reset at
15 and saturates there. It is triplicated because one upset in a single register could hold back
up to eight frames. The ten-cycle gap
is a single counter, because an upset there can only skip one start.

A new ``alignment_point`` reaches the start phase and the read offset on one edge, three cycles
after its sample, so no read takes its time from one point and its frame from the other. Raising
the point therefore reads every frame once, and the reads simply come later. Lowering it by ``d``
cycles leaves the ``ceil(d / 10)`` frames after the last one read at the old point unread, and
their slots get the builder's no-trigger block. From 33 to 30, for example, frame N is read at
phase 3 of frame ``N + 3``, the read of frame ``N + 1`` would follow 7 cycles later and is
skipped, and frame ``N + 2`` is read at phase 0 of frame ``N + 5``. From 33 to 20, frames ``N + 1``
and ``N + 2`` are not read.

Reads need frame timing. The count has it from its first load by a good timing block after a core
reset (the triplicated ``frame_timing`` flag) and keeps it until the next core reset, because it
runs on with the reference while the timing link retrains. A read started before that load is
numbered on the free-running count, so its result is dropped like a frame read twice, and no frame
of the free-running count reaches the datapath, the history or the monitoring histograms. Which
side of the load a frame lies on is therefore set by when it was read, never by its number. The
load itself is one boundary of the credit, and the ten-cycle gap still applies, so after a load by
the timing block of frame L every frame from ``L + 1 - alignment_point / 10`` on is read, and
frame ``L - alignment_point / 10`` is read unless a read of the free-running count started fewer
than ten cycles before its start.

The reset value 30 is the smallest one that still catches a data link whose frame N ends three
frames (120 bits) after the timing link's, counted for the worst bit phase and the worst phase of
``sclk_right``:

====================================================  ======
Step                                                   Cycles
====================================================  ======
skew after the timing link                             30
bit phase rounding                                     1
strobe to the count (it moves on the strobe edge)      1
two-flop synchronizer and phase uncertainty            3
less timing strobe to core phase 0                     -5
read start after the alignment phase                   -1
====================================================  ======

That totals 29, so the reset value keeps one cycle on top. The rounding step already covers the sampling point
and the DELAYF delay of the two links (one bit and at most 1.6 bits at 127 taps of 25 ps) with
more than a bit to spare. A right link gets the full three cycles of the synchronizer only at its
worst ``sclk_right`` phase, and a left link needs about two. A link may also run up to four
frames ahead of the timing link before its slot is overwritten before the read.

Transmitters and the latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision blocks leave at the fixed latency given in ``doc/interface.rst`` (Link timing at the
pins), so they are aligned to the timing link's block boundaries, 10 frames later. The receiver reports the timing block's end
as ``timing_lead``, the number of bits from the start of that last bit to the start of the strobe
cycle. A DELAYF delay of 80 taps or more, one bit at the assumed 25 ps a tap, moves the pin position
one bit earlier.

This step only sits in the right place when the tap is the middle of the eye. Take a timing link
whose bits move later against the receive grid. The centred tap falls by one every 25 ps and the
latency falls with the bits, until the tap passes from 80 to 79 and the pin position moves one bit
later, where the latency steps from 799 ns back to 801 ns. It therefore covers exactly the one bit
that the 2 ns grid allows. A tap that is ``d`` taps off the middle moves the step by ``d`` times
25 ps, past an end of the window, which is why the centring finds the ends of its run to one tap
(Centring a pair). In simulation the step lies between 799.000 and 800.999 ns
(``runs/top-level.md``), so ``TX_TARGET_BITS`` and the step at tap 80 keep the window centred on
800 ns.

On ``core_clk`` the launch offset is
``TX_TARGET_BITS - timing_lead + output_trim`` bits after phase 0 of frame N. Its upper bits give
the launch cycle, and its two low bits delay the output stream by 0 to 3 bits.
``TX_TARGET_BITS = 359`` holds the fixed chain (ring, builder, gearing) and was calibrated on the
full top level with the clock tree and the models in ``sim/primitives``, so it must be checked
again whenever those models or the clock tree change. The offset only moves with the lead or the
trim, and its division into frames, phase and shift is spread over a few registers that settle
one after the other. The launch reads a copy of all three, loaded together once the lead and the
trim have held for four cycles, and the target takes its shift with it, so a target and its
launch always come from one offset. Across a change each frame therefore leaves in its slot at
the old offset or at the new one. A frame whose slots have both passed at the change gets the
builder's block, and one whose slots both lie ahead can leave twice, once in each.

The constant depends on when the receive gearing hands its word to ``sclk_left``, which in
simulation follows the primitive models (Primitive models in ``doc/testbench.rst``). The device's
own gearing latency is not known from the models, so on the board ``output_trim`` takes up any
difference.

A decision is framed, scrambled and given its CRC in the cycle it arrives, and the finished 76-bit
link word waits in an eight-entry buffer indexed by ``decision_frame[2:0]``. Two cycles before the
launch the target frame (``frame_number`` less the launch's whole frames) is taken, and one cycle
before it the buffer entry is checked for that frame, with a decision arriving in that very cycle
included. In the launch cycle the word, its shift and a flipped toggle go into the transmit ring
directly, and also into the entry registers that the ring repeats until the next launch. So
``decision_valid`` can come as late as the cycle before the launch,
``(TX_TARGET_BITS - timing_lead + output_trim) / 4 - 1`` cycles after phase 0 of the frame.
A trim below -13 bits can make every decision miss its launch, which then sends no-trigger
blocks. The budget's 3 cycles of slack are 13 bits at the worst lead of 18 bits, because that
launch lies one bit into its cycle.

Launches need frame timing, the receivers' ``frame_timing`` flag (Core frame timing and the
alignment point). The count keeps it until the next core reset, because it runs on with the
reference while the timing link retrains and ``timing_lead`` holds its last value. Decisions
therefore leave on the same grid through a loss of the timing link or a reset of ``sclk_left``,
with the timing link's ``link_unusable`` bit and ``latency_unverified`` set. Without frame timing
no target is taken, and the builder sends its own blocks. Every decision comes from a frame read
with frame timing, so the first decision to leave after a load is the first one of the loaded
count whose slot is still ahead, exactly on the grid.

The builder on ``sclk_tx`` counts frames of its own (triplicated) and sends a block from every
phase 0. An entry from the ring marks phase 0, and one that arrives at another phase or with
another frame number moves the count a cycle later, the block itself starting at once. The first
word comes straight from the ring and the rest of the block follows from a shift register, so no
word is selected by phase and nothing is computed after the ring. The builder forwards the entry
only if it arrived in this cycle and ``reference_good`` (synchronized here) is set. Otherwise it
sends a no-trigger block with the data header and its own frame number, built at phase 9 for the
next frame. Its body is ``reference_lost`` alone while ``reference_good`` is clear and every
``link_unusable`` bit otherwise, as Decision block gives it. A block with the reference present
never carries ``reference_lost``, so a global trigger can tell a board without a reference from one whose image
has no decision for the frame. Setting every ``link_unusable`` bit says that no link was used, and
with the timing link's bit set the frame number is only the builder's own count. The
synchronizer of ``reference_good`` has no reset, so a soft reset of ``sclk_tx`` does not make the
builder report a loss.

The transmit ring starts its pointers two apart, and both sides are reset as the ring table of
Resets gives. The falling-edge register on the ``core_clk`` side is needed because the divider
reset can be released from either edge. Take a rising-edge release at 0 ns. With the route to RST below 4 ns,
``sclk_tx`` passes the phase check only if it starts between 0 and 4 ns, and the write pointer is
held through the edge at 8 ns. A falling-edge release at 4 ns passes only if ``sclk_tx`` starts
between 8 and 12 ns, the falling-edge register sees it at 12 ns, and the write pointer is held
through the edge at 16 ns. In both cases the write pointer is held through the first rising edge
after the one that opens the cycle in which ``sclk_tx`` starts.

A word written on a ``core_clk`` edge is then read on the ``sclk_tx`` edge 2 cycles plus the
``sclk_tx`` phase later, and its entry is overwritten 2 cycles less the phase after that read, so
both margins are at least 12 ns. The latency is the same for every release edge and every phase
that ``divider_release`` accepts, and a soft reset of ``sclk_tx`` does not move it. It holds for
any release route below one edge clock period, which ``flow/clock_paths.py`` checks. A longer
route could let a rising-edge release start the divider in the next cycle, one cycle short. A
rising-edge register alone would hold the ring 3 cycles after a falling-edge release and 2 after a
rising-edge one.

The ring bridge on ``sclk_tx`` takes its set from the transmit divider hold (Resets), and its
route is bounded after routing (Clock crossings). It starts set, because a simulator only sees the
rising edge of the set, and the hold is already high at power-up.

The calculation assumes that ``sclk_tx`` and ``sclk_left`` have the same divider phase, which the
phase check after every release ensures (Reference loss, relock and the review cases).

The receive ring that carries the timing marker from ``sclk_left`` to ``core_clk`` is built the same
way. Its read pointer is released through a falling-edge and then a rising-edge register of
``left_divider_reset``, so a marker is read 2 cycles less the ``sclk_left`` phase after it is written
for either release edge of the left divider. A rising-edge register alone would read it a cycle
earlier after a falling-edge release than after a rising-edge one, which moves the core frame phase
and every decision by 8 ns between builds.

The decision and readout toggles in front of the transmit ring are reset with its write pointer and
never by ``core_rst``. A toggle cleared by a core reset would look like a new entry to the builder,
which would then start a block from a stale word at a random phase and move its grid. While
``core_rst`` is asserted ``link_tx`` takes no decision and no readout body, and the waiting
decisions are dropped.

The latency budget
^^^^^^^^^^^^^^^^^^

The 100 core cycles from the last bit of the timing block at the pin to the first bit of the
decision block at the pin are spent as below. The example is the worst lead the receiver can
report, 18 bits, with ``sclk_left`` rising 1.4 ns after ``core_clk``. The two steps at the pins
together take 10 cycles there, and the lead and the ``sclk`` phase only move the split.

=========================================================  ======
Step                                                        Cycles
=========================================================  ======
last timing bit at the pin to the timing strobe             4.47
timing strobe to core phase 0 (marker ring and load)        5
phase 0 to the read start (alignment point 30, plus one)    31
deskew read to ``aligned.valid``                            7
arrival register in front of the datapath                   1
datapath                                                    36
decision unit, with its arrival register                    5
arrival register in front of the transmitters               1
``decision_valid`` into the buffer                          1
slack                                                       3
launch cycle to the first bit at the pin                    5.53
total                                                       100
=========================================================  ======

The launch chain holds the ring (2 cycles), the word register and ODDRX2F (one cycle each) and the
bit shift, here one bit. The lead can take the values 14 to 18. Leads 14 and 15 put the launch a
cycle later, with 4 cycles of slack.

The receivers, the datapath with the decision unit and the transmitters are meant to be placed in
regions of their own (Floorplan), so a signal that leaves a region is registered at both ends. A
frame leaves the receivers from the deskew output registers and a decision leaves
from the decision unit's output register, so the frame path needs only the two arrival registers
in ``ztrig_top`` (``aligned_arrived``, ``decision_arrived``), one cycle each. Every further
crossing would cost a cycle of the remaining slack, and the alignment point has no cycle to give
(Core frame timing and the alignment point). The decision unit registers the datapath result on
arrival as well and takes five cycles (Decision).

Readout link
~~~~~~~~~~~~

The readout unit presents one body per frame with ``readout_valid`` (one cycle) and
``readout_body`` on ``core_clk``. Any phase is accepted, so ``OUTPUT_PHASE`` may take every value
from 0 to 9, and the phase may even change, as long as the bodies are on average no closer than one
a frame. Each valid flips a toggle and holds the body. Toggle and body cross in the transmit ring
next to the decision entry. The builder pushes each body whose toggle it sees into a four-entry
queue and takes one at phase 8 of a frame count of its own, which never loads. The readout block
then leaves from the next phase 0 with the data header and the body, or as an idle block when the
queue is empty. Its frame field counts every readout block, idle blocks included, modulo 256,
which the specification leaves open, so a receiver can tell a missing block from an idle frame.

The readout link needs no fixed latency. A body leaves within about two frames of
``readout_valid``, depending on the phase, plus a frame for every body queued ahead of it. It is not
shifted by ``output_trim`` and does not move when the decision framing moves, so no block is cut.
It is sent whatever ``reference_good`` says. The queue absorbs bodies that arrive closer than a
frame apart, which happens when the core frame count is loaded again, and it empties in the next
frames without a body. Only a fifth body while four wait is dropped. After a reset of ``sclk_tx``
the builder adopts the ring's toggles for four cycles without taking a body, so a body sent before
the reset is never sent twice. The bodies in the queue at such a reset are lost.

Arrival phases and latency_unverified
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrival phase of a link is the pin position of its last bit, in bits (0 to 39) after the start
of core frame phase 0. For the left links it is exact, because every left position and the timing
link's strobe share one grid. For the right links it is measured against a toggle of the right
phase counter seen through a two-flop synchronizer, so it is coarse to one cycle and can carry a
common shift after a relock.

Each link has a stored phase and a stored flag, both triplicated and reset only by ``config_rst``,
so they are kept through relocks and domain resets. There are three kinds of store. The
receivers' own stores, bring-up and late, wait until the set of usable (enabled and locked) links
has not changed for 62 cycles, with the timing link locked. The host's store is taken at once.

==========  ======================================================  ================================
Store       When                                                    What is stored
==========  ======================================================  ================================
bring-up    once after ``config_rst``, when every enabled link is   every usable link, as read
            locked, or at the bring-up deadline
late        after the bring-up store, when a link that is not       that link: a left link as read,
            stored is usable, a left link only while                a right link less the common
            ``latency_unverified`` is clear                         shift of the right links
host        ``phase_store`` (``LINK_CONTROL[1]``)                   every usable link, as read
==========  ======================================================  ================================

At the bring-up and host stores a link that is not usable is marked not stored and its phase is
cleared, so its ``STORED_PHASE`` reads 0. It stays masked and is stored as a late link once it
locks. A host store also counts as the bring-up store. A left link is never stored late
while the flag is set, because the flag may then mean that the left grid has moved (for example
after a wrong divider edge), and the new link would be stored on the moved grid.

The common shift of the right links is the difference, reading less stored phase, of the
lowest-numbered right link that is stored and usable, and it is zero when there is none. A late
right link is then stored as its reading less that shift, so its own difference equals the shift
and the right links stay within the two bits of the check. Take right links 4 to 6 stored at 10,
22 and 31 and link 7 without a cable. A relock starts ``sclk_right`` on the other edge, and the
three read 12, 24 and 33. When link 7 is connected and reads 17, it is stored as 15.

The deadline is ``STORE_DEADLINE`` frames after the timing link locks. The frame phase runs free
until the timing link loads it, so the count starts again whenever the timing link is unlocked or
the core is reset. A whole left round of training takes at most 86,202 frames at the reset values
(Training time), and a link that fails its turn waits for the next round, so every live link is
locked two rounds (172,404 frames) after its side starts. The count only starts when the timing link
has locked, after its side started, so ``ztrig_top`` sets ``STORE_DEADLINE`` to 175,000 frames
(14.0 ms). When no store has been taken yet, as at power-up, the bring-up store then comes at most
16.13 ms (Supervisor) plus 0.35 ms plus 14.0 ms, about 30.5 ms, after the reference returns, within
the 50 ms recovery limit. The count has ``ceil(log2(STORE_DEADLINE))``
bits and a top bit above them, 19 bits in all at 175,000 frames. It starts at that power of two
less ``STORE_DEADLINE`` and stops when the top bit is set, so the deadline is one voted bit.

``latency_unverified`` is set until the stored links match, and only links that are both stored
and usable are compared. A link that never locks therefore does not hold the flag, whether it was
stored or not. Every compared left link must be within one bit of its stored phase, and the
compared right links must differ from their stored phases by amounts that lie within two bits of
each other, which removes a common shift. The bit of slack is needed because a link whose bits
arrive close to the middle of a grid bit can report either of two phases after a retrain. The
2-bit move of a wrong divider edge still shows on every left link that is not on such a boundary.
The flag is also set while the timing link is unlocked, before the bring-up store, and in the
cycle after the set of usable links changes. The match takes five register stages after the
arrival phases (a second arrival register beside the check, difference, left compare and right
spread per pair of links, right compare, flag), because one cycle for all thirteen links limited
``core_clk`` after routing, and the flag only has to settle within a few frames. The store
enables, one per link, are registered and triplicated in front of the stored copies, so that an
upset in one of them cannot store a link that is not locked.

Registers and status
~~~~~~~~~~~~~~~~~~~~

All registers and status are on ``ctrl_clk``. ``aligned``, ``ecc_event``, the accepts, the frame
phase and number and ``latency_unverified`` are on ``core_clk``. ``link_tx`` takes
``readout_valid`` and ``readout_body[51:0]`` on ``core_clk`` next to the decision inputs, and
``output_trim`` as the register file's core copy.

=======================  =====  ======================================================
Setting                  Width  Meaning
=======================  =====  ======================================================
link_enable              13     link ``l`` trains and is usable while its bit is set
retrain_request          13     one-cycle pulse, queues that link for training
frames_per_tap           5      frames watched at each tap (0 is taken as 1)
tap_step                 4      taps between sweep points (0 is taken as 1)
alignment_point          7      core cycles from phase 0 to the deskew read
phase_store              1      pulse, stores the arrival phases
output_trim              8 s    decision output shift in bits, later is positive
=======================  =====  ======================================================

The reset values are those of the register map in ``doc/interface.rst``. ``frames_per_tap`` and
``tap_step`` reach each side's engine through a synchronizer and one more register beside the
engine, because the placer puts the synchronizer's second flop between the two domains.

==========================  ========  ===================================================
Status                      Width     Meaning
==========================  ========  ===================================================
locked                      13        link is locked
pair_tap, pair_offset       33 x 7/6  chosen tap and offset, pair index below
header_error, crc_error     13        one-cycle pulse per bad frame while checking or locked
arrival_phase               13 x 6    see above
latency_unverified_status   1         copy of ``latency_unverified``
==========================  ========  ===================================================

Links are numbered as the bits of ``link_unusable`` (Decision block). Pair ``3l + k`` belongs to
stereo link ``l``, pair ``24 + 2a + k`` to axial link ``a`` and pair 32 to the timing link. Tap and
offset are synchronized level by level and are valid while the link is locked.

Shared link training
--------------------

Training is rare and slow, so it does not run in every pair. Each pair keeps only what every
frame needs, and one training engine per side trains the links that are not locked, one link and
one pair at a time. The left engine serves the nine left links (21 pairs) on ``sclk_left``, the
right engine the four right links (12 pairs) on ``sclk_right``, and the two sides train in
parallel.

========================  ======================================================================
Module                    Contents
========================  ======================================================================
``link_pair_monitor``     one pair: triplicated DELAYF tap and block offset, word window and
                          slip, block data, header and CRC term, settled flag
``link_monitor``          one link: its pairs, the link word, CRC check and descrambling,
                          triplicated lock state, loss history, last pair and end position,
                          and the register stage of the engine's commands and reports
``link_training_engine``  one side: triplicated queue and turn state, survivor, run, best and
                          trial masks, sweep bookkeeping, lock check, centring and its probes
``tmr_toggle_register``   triplicated register written by toggles, copies ``g_copy[i].u_copy``
                          of ``tmr_copy`` (both in ``rtl/common``)
``tmr_load_register``     triplicated register loaded with its next value in every cycle, with
                          the same copies (the engine's control state)
========================  ======================================================================

The frame path is that of Receiving a pair, and the frame outputs hold until the next strobe.

Word stream and blocks
~~~~~~~~~~~~~~~~~~~~~~

Each pair keeps the last two IDDRX2F words, so an offset ``o = 4c + r`` is a slip ``r`` (0 to 3)
that picks four bits out of the 8-bit window, plus a word phase ``c`` (0 to 9) at which the block
ends. The aligned words are shifted into a 36-bit register, and at phase ``c`` the pair hands its
38 data bits, its two header bits and its CRC term to the link. For example a pair at offset 22
slips by 2 bits and ends its block at phase 5.

The link takes the data of every pair in the cycle where the last pair ends (a pair up to 20 bits
after pair 0 ends later, one further ahead ends earlier). The pairs' data are read again two and
three cycles later. A pair may therefore end up to six cycles before the last pair before its next
block overwrites them, which covers the 16 bits of skew that the specification allows.

CRC and descrambling
~~~~~~~~~~~~~~~~~~~~

We check the CRC without descrambling first. Each pair runs a 16-bit CRC register over its 38
scrambled bits, four a cycle, with the header bits masked and a zero start. Its input columns are
advanced by the ``38 (PAIRS - 1 - k)`` bits that follow pair ``k`` in the link word, so the XOR of
the pair terms equals a plain CRC register run over the whole word from zero. For a good word that
sum depends only on the frame number, because the keystream and the CRC are both affine. It is
``E(f) = Z(encode(f, 0))``, where ``encode`` builds the scrambled word of frame ``f`` with an empty
body and ``Z`` is the zero-start register run. ``E`` is computed at elaboration as a constant plus
one column per frame bit, and a frame passes when the pair terms XOR to ``E(f)``. A nonzero
difference means that the received CRC does not match, since the CRC step is invertible.

The frame number is the top byte of pair 0. In the cycle after the link word is taken, two
16-entry tables are registered: the parity of every subset of the high nibble and of the low
nibble. Every keystream bit and every bit of ``E(f)`` is then the XOR of one entry of each table
and a constant. A body bit costs one LUT4 (data, high parity, low parity), and the 16 bits of the
CRC compare need two each.

Turns and the queue
~~~~~~~~~~~~~~~~~~~

A link asks for training while it is enabled and not locked: after power-up or a reset of its
side, after a loss, and after a retrain request. It is masked meanwhile, and every other link
keeps running. The engine gives one link a turn at a time. A turn is one sweep of the link's
pairs, pair 0 first, a lock check, a centring sweep of every pair and a second lock check. It
ends when the link locks, when a pair has no clean tap, or when a lock check has not passed after
255 frames. A link that fails its turn goes to
the back of the queue, so a dead cable costs one turn per round and never holds the engine. When
no pair of a dead link is clean, its turn ends after the first pair's sweep.

The queue is a round-robin pointer over the side's links (left: 0 to 3, 8 to 12). A link is taken
when the pointer reaches it, and after its turn the pointer moves to the next link. The pointer
only moves while some link waits. The engine looks at the queue every second cycle, from flags
registered in the cycle before, which keeps the scan out of the voted state's next-state logic.
The timing link is taken first whenever it starts to ask for training, because without it the
core has no frame timing and the L1 accepts are lost. If its turn fails, it waits in the round-robin order like any other link. So after a reference loss,
with stereo link 0's cable pulled, the order is timing, 0 (fails), 1, 2, 3, 8, 9, 10, 11, 0 and
so on.

A retrain request for the link in turn starts its turn again at pair 0. A link disabled during
its turn ends the turn. A turn ends with eight cycles in ``FINISH``, long enough for the link's
new lock state to reach the engine before the next pick.

Training a pair
~~~~~~~~~~~~~~~

The engine loads tap 0 into the selected pair's DELAYF and sweeps it from 0 to 127 in steps of
``tap_step``, one move every second cycle. The pair's triplicated tap counts the same commands as
the DELAYF, so the engine keeps only a count of its own moves. At each sweep point it waits for
two frame boundaries after the last move and then watches ``frames_per_tap`` frames.

The survivor mask is a 40-bit ring that turns by one nibble every cycle. At phase ``p`` the
nibble at its head holds offsets ``4g`` to ``4g + 3`` with ``g = p - 1`` (mod 10), which is the
group whose header bits have just arrived in the window. Only that nibble is ANDed with the header
check. On pair 0 the frame number's low bit is checked on the nibble two places behind the head
against the same window bits of the previous frame, which come out of a 10-cycle delay line. The
run mask and the three best and trial masks turn with the survivors, so every bitwise operation
between masks touches the head nibbles only.

A pass is one turn of the rings, from phase 1 to phase 0. After the measured frames a sweep point
takes two passes. The first collects whether any offset survived, whether the survivors meet the
run mask, and how the run offsets fared. The second updates the run mask and the pair's best
mask. A tap is clean when any offset survives, a run keeps the intersection of its masks, and the
pair settles on ``(first + last) / 2``, rounded down, of its widest run, the first such run on a
tie. ``first`` and ``last`` are the run's first and last sweep taps, and the sweep keeps ``last``
next to ``first``, so the middle needs one 8-bit addition and no product, and ``tap_step`` may take
any value from 1 to 15. The run
offsets fall into rows of adjacent offsets, and only the lowest offset of each row votes in the
first pass:

* moved: the lowest offset no longer survives, but the offset one above it does,
* held: the lowest offset still survives.

The run goes on while the intersection is not empty and no more rows moved than were held.
Otherwise the tap starts a new run. A tie counts as no edge.

We count instead of ending a run on the first offset that appears one above a run offset, because
idle frames carry false headers that come and go with the frame number. Take a pair whose true
header is at offset 34, with a run mask of 34, 36 and 37 and the survivors 11, 12, 13, 34, 36 and
38 at the next tap. Offset 37 was a false header that failed on the new frames while 38 happened
to pass. Here 37 moved and 34 and 36 were held, so the run goes on. At a real edge the true header
and every static false header move together. A run of 12, 35 and 37 that sees 0, 13, 14, 35, 36
and 38 has 12 and 37 moved and only 35 held, so the run ends there. Only the lowest offset of a
row votes, because the upper offsets of a row survive a move anyway, each taking the place of the
one below it.

After the sweep the engine loads tap 0 again and moves the pair to its chosen tap, then goes on
to the next pair. The best masks of the link's pairs (at most three) are kept for the lock check.

Centring a pair
~~~~~~~~~~~~~~~

The survivor rule alone can settle a pair off the middle of its eye on empty frames. The bits
around a pair's header can stay the same for a whole sweep, so a row of offsets survives on both
sides of an eye edge, the vote sees it held and the run spans the edge. The centring sweep does
not depend on what the frames carry. With the offset held, moving the tap across an eye edge
shifts the stream by one bit, and then the header and CRC check fails on any frame.

When a combination of offsets has passed the first lock check, the engine sweeps each pair of the link
once more, pair 0 first, with every offset held. This sweep takes steps of 8 taps whatever
``tap_step`` is, so it has 16 points (0 to 120). At each point it waits for two frame boundaries
after the last move and then counts the link's settled strobes. The first two may still hold
words from before the move and are not judged. With the DELAYF and gearing models of
``sim/primitives`` (Primitive models in ``doc/testbench.rst``) a tap move reaches the pair's words
4 cycles after the engine's command. A block takes 10 cycles, a
pair may end 6 cycles before the last pair and the strobe needs 6 cycles to the engine, so the
first frame whose blocks all follow the move reaches the engine up to 26 cycles after it. The
settle ends at least 11 cycles after the last move, so the third strobe comes at least 31 cycles
after it. The point is clean when the next ``frames_per_tap`` frames are all good. Clean points form runs
as in the sweep, without masks, and the widest run is kept, the first on a tie.

The clean taps of one offset lie within one bit period of the delay, 80 taps at 25 ps, so they
form one run that only the ends of the 128-tap range can cut. A run that reaches tap 0 or the
last point and spans less than 64 taps may be the smaller part of a cut eye, while the eye of
the next bit position, on the other side of the edge, spans at least 64 taps. The engine then
sweeps the pair again with its offset moved by one towards that eye (up when the run reaches tap
0, down when it reaches the top) and keeps the run with more points, the first on a tie. If the
first run wins, the offset is written back.

The middle of a run of 8-tap points can lie up to 4 taps from the middle of the clean taps. When
that middle is near tap 80, the tap can land on the other side of 80 and the pin position a bit
off (Transmitters and the latency). So before the pair settles, the engine finds both ends of the
kept run to one tap. It probes single
taps with the kept offset in force, and each probe is judged like a centring point:

* Below the run it starts 7 taps under the first point (at tap 0 if that is closer) and moves up
  one tap at a time until a probe is clean or the next tap would be the first point. The first
  clean probe becomes the run's first tap.
* Above the run it probes the taps after the last point one at a time for as long as they are
  clean, at most 7 and never past tap 127. The last clean probe becomes the run's last tap.

The probes only move the DELAYF up, so the refinement needs no load after its first probe. The
first clean tap from below is the lower end because the clean taps form one run. The pair then
settles on ``(first + last) / 2``, rounded down, which lies within half a tap of the middle of the
clean taps whatever ``tap_step`` is. A refinement takes at most 14 probes.

Of the eyes of two neighbouring bit positions one always spans at least 64 taps, which hold 8
points, so the kept run spans at least 57 taps where no tap near an edge gives bit errors, and
the pair settles at least 28 taps from either end of its clean taps. For example, take eye edges
at taps 34 and 114, where the tap at an edge and the tap beside it inside the eye give bit
errors. A first run of 0 to 32 reaches tap 0 with 5 points, so the pair is swept again one offset
up and finds 40 to 112 with 10 points, which is kept. The probes at 33, 34 and 35 fail and 36 is
clean, and the probe at 113 fails, so the run is 36 to 112 and the pair settles at tap 74. The
middle of the points alone would have been tap 76.

After the last pair the second lock check starts with the offsets in force. Its first 24 cycles
of strobes are not judged, for the same reason as the first two strobes of a point. A bad frame
there moves on to the next combination as in the first check.

Lock check, loss and masking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lock check tries the offsets of the best masks one combination after the other, pair 1
fastest and pair 0 last, where a pair whose trial has one offset left reloads its mask and carries.
One pass of the rings does both steps. In each ring position it clears the offset just tried (or
reloads the mask) and looks for the first offset left, and it records whether each trial has
more than one offset left, which decides the carries of the next trial. The engine registers
its verdict on the bad frame in the cycle after the frame reaches it, and the pass starts in the
cycle after that, at whatever phase, because every ring position knows its own group. All of the
link's offsets are written together in the cycle after the pass.

Each pair marks its data as settled from its second block end after an offset write reaches its
slip and block phase, because its CRC register restarts at the first one. The link marks a frame
settled when every pair was settled both when the link word was taken and when it was checked,
and the engine judges only settled frames. Strobes that left the link before the write reached
it are still on their way for five cycles after the write, and these are ignored as well.

The trial length follows from the pipeline. Take the cycle C in which the last pair's block of a
bad frame ends. Its strobe reaches the engine at C + 6 (checked at C + 3, the frame outputs at
C + 4, the report register and the engine's input register), and the verdict is registered at
C + 7. The pass runs from C + 8 to C + 17, the engine writes at C + 18, the link registers the
write at C + 20 and the new offset is in the slip and block phase registers at C + 22. The last
pair ends a block every ten cycles, so it restarts at C + 30 and its next block, at C + 40, is
whole. A pair that ends ``d`` cycles earlier restarts at C + 30 - d and is whole at C + 40 - d,
as long as ``d`` is at most 8 (the link allows 6). The frame taken at C + 40 is therefore the
first one judged, and a trial takes exactly four frames while the last pair stays the same.
Three frames would need the offsets in force by C + 14, before the pass could have ended. 255
frames hold about 63 trials. A trial that changes the last pair or its end phase moves the
strobe by a few cycles.

The engine watches the link's frame strobe, settled flag and good flag, and a lock check passes
on the 16 good frames of Receiving and training.

A locked link keeps the good or bad state of its last 15 frames, which with the current frame
make the 16-frame window of the loss rule (Receiving and training). When the rule is met, the link
leaves lock and asks for training. The deskew writer stops marking
its slots complete from that frame on. The link is unusable in every frame read after it leaves
lock, including frames that arrived whole before. A retrain request or a cleared enable bit acts
at once.

Register stages beside the links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The left pairs span 78 rows of the die. One engine cannot reach them all in one ``sclk_left``
cycle through a 21-way word multiplexer and three or four LUT levels of decode, so every signal
between the engine and a link passes one register stage beside the link. Every engine output is a
register, and each link registers the commands it needs: its select bit ANDed with the pair and
the load or move command (the pair's DELAYF control comes straight from these registers), the
offset write, the lock check flag and the lock command. The link registers the selected pair's
IDDRX2F word, its frame strobe and good flag, its request and its retrain pulse, and the engine
registers them once more behind its multiplexer.

The pair's own window takes the IDDRX2F word one register after the gearing, the engine's two
cycles later. The engine therefore delays its copy of the side's frame phase by two cycles and
works as if it sat at the pair, so its offsets are in the pair's terms and are written as found.
The commands reach the pair one cycle after they leave the engine, which only shifts the sweep by
a cycle. New offsets take effect in the pair's data path two cycles later still, and the frame
strobe needs two cycles back to the engine. Both delays are part of the trial length derived in
Lock check, loss and masking.

Training time
~~~~~~~~~~~~~

A sweep point takes its tap moves (``tap_step`` moves at one every second cycle, at most 30
cycles), two frame boundaries, a partial frame, ``frames_per_tap`` frames and two passes, so at
most ``frames_per_tap + 5`` frames. The move to the chosen tap takes a load and up to 127 moves
(254 cycles) and two boundaries, 30 frames at most. A centring point or a probe takes its moves (at
most 30 cycles), two boundaries, up to a frame to the first strobe, two unjudged strobes and
``frames_per_tap`` judged ones, so at most ``frames_per_tap + 8`` frames. A centring sweep has 16
points, one or two sweeps a pair, and the refinement up to 14 probes. The probes start from a
load and move the DELAYF up by at most 127 taps in all, which we count as one more move of 30
frames, and the pair then moves to its centred tap. The first lock check takes 20 frames when its
first trial is good (a pass, three frames until the pairs are settled, 16 good frames), the
second about 19, and each takes at most 260 frames before the turn fails. At the reset values
(16 frames, step 1, centring points and probes of at most 24 frames) that gives:

==============================  ==================================  ==================
Item                            Frames                              Time
==============================  ==================================  ==================
one pair, sweep and move        128 x 21 + 30 = 2,718               217 us
one pair, centring, probes and  16 x 24 + 14 x 24 + 60 = 780, or    62 or 93 us
moves                           1,164 with a second sweep
left side, 21 pairs             73,458 to 81,522                    5.88 to 6.52 ms
left lock checks, 9 links       351 to 4,680                        28 to 374 us
right side, 12 pairs            41,976 to 46,584                    3.36 to 3.73 ms
right lock checks, 4 links      156 to 2,080                        12 to 166 us
==============================  ==================================  ==================

The two sides run in parallel, so all links are trained at most about 6.9 ms after their side
starts. A relock then reaches ``reference_good`` in the time given under Supervisor and adds at
most about 6.9 ms of training, with the timing link trained in the first 0.35 ms of it, about
23.0 ms of the 50 ms recovery limit. The stored phases are kept through a relock, so the relocked
links are checked against them as they lock. With no store taken yet, a link that does not lock
holds the bring-up store back to its deadline, about 30.5 ms after the reference returns (Arrival
phases and latency_unverified). The centring with its probes adds at most 1.9 ms to the left
side and the second lock checks 0.19 ms.

A whole left round, every pair with a second centring sweep, 14 probes and every lock check at
its longest, is bounded by::

    21 (ceil(128 / tap_step) (frames_per_tap + 5) + 46 (frames_per_tap + 8) + 90) + 9 x 520   frames

which is 21 x 3,882 + 4,680 = 86,202 frames (6.90 ms) at the reset values.

A link that drops while the others run waits at most for one turn of every other link of its
side. With 3,882 frames a pair and 520 a link, a left stereo link waits for three stereo links,
four axial links and the timing link, 18 pairs and eight links, at most 18 x 3,882 + 8 x 520 =
74,036 frames (5.9 ms). An axial link waits for 19 pairs, 77,918 frames (6.2 ms). The timing link
waits at most for the turn in progress, 3 x 3,882 + 520 = 12,166 frames (0.97 ms). A right link
waits for 9 pairs and three links, 36,498 frames (2.9 ms). With a dead link on the side, each
round costs one more pair sweep. A link that fails its turn waits a whole round for the next one,
so a relock in which one link fails its first turn takes about 30 ms.

Protection of the link state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only state that frames need between training turns, the engine's control and the phase store
are triplicated. Each copy loads the vote of all three copies XORed with a toggle vector, so a write is a toggle of
the bits that change and a copy bit fits one LUT4. The engine's control registers instead load
their next state in every cycle. The engine forms that state from the vote, so an upset copy is
also repaired in the next cycle, and the copies add no LUT to the next-state paths. The copies
are instances ``g_copy[i].u_copy`` of ``tmr_copy``, which ``tools/check_tmr.py`` and the
placement bands recognize.

==============================  ===================  ======  =====================================
Register                        Bits                 Copies  Note
==============================  ===================  ======  =====================================
tap, per pair                   7                    3       cleared on load, toggled on move
offset (slip and word phase),   6                    3       written once per trial
per pair
lock state, per link            2                    3       idle, waiting, locked
engine step, per side           4                    3
selected link, per side         4 left, 2 right      3
selected pair, per side         2                    3
queue pointer, per side         4 left, 2 right      3
timing link first, left         1                    3       also built on the right, never set
centring, second sweep and      3                    3
refinement, per side
stored phase and flag, per      7                    3       reset only by ``config_rst``
link
bring-up store taken            1                    3       reset only by ``config_rst``
frame timing, core              1                    3       set by the first count load
read credit, core               4                    3       alignment frames and boundaries
                                                             since the last counted read
read gap, core                  4                    1       an upset can skip one read
bring-up deadline count         19                   3       loaded every cycle from the vote
store enables                   14                   3       one per link and one for the
                                                             bring-up flag, loaded every cycle
settle count                    6                    1       an upset can bring a store of
                                                             locked links forward by up to 62
                                                             cycles, or delay it
masks, run, sweep and probes    about 570 per side   1       rebuilt by every sweep, an upset
                                                             costs one turn
loss history, per link          15                   1       an upset moves the count of one frame
                                                             for at most 15 frames
single step, link, pair and     13 left, 11 right    1       loaded from the next state every
flag copies, per side                                        cycle, never address a link
end and target of the engine    5                    1       formed every cycle from the single
step, per side                                               copies, an upset in the cycle that
                                                             ends a step can send the turn to
                                                             another step and disturbs that turn
slip and block phase, per pair  6                    1       loaded from the voted offset every
                                                             cycle
lock flag, per link             1                    1       loaded from the next state every
                                                             cycle
block ends since the last       2                    1       cleared by every offset write, an
offset write, per pair                                       upset costs one trial
tap carries, per pair           7                    1       loaded from the voted tap every
                                                             cycle, an upset in a move's cycle
                                                             miscounts the copies until the next
                                                             load
command and report stages       about 30 per link    1       refreshed every cycle
==============================  ===================  ======  =====================================

That is 13 protected bits a pair and 2 a link, 455 bits for the 33 pairs and 13 links, 18
and 14 bits for the left and right engines, and 5 bits of core read state. The phase store adds 125 bits at the design's
``STORE_DEADLINE``. The DELAYF's own tap counter sits in the I/O cell and
cannot be triplicated. An upset there shows up as bit errors and, if they persist, as a retrain.

Size and timing
~~~~~~~~~~~~~~~

The area of the pairs, links and engines and the out-of-context timing of ``link_rx_all`` on
``sclk_left`` and ``sclk_right``, run by run, are recorded in ``runs/ooc-link-training.md``.


Track datapath
--------------

The datapath turns one aligned frame into one result per track lane: the
track's hit mask, the segment chosen in each stereo superlayer, and the fitted
``z0`` and ``cot_theta``. It lives in ``rtl/datapath/`` (top ``datapath``) and
runs on ``core_clk``. The histogram, event-time and decision units read its
``frame_result_t``.

A frame brings at most four tracks and lasts ten clock cycles, so we do not
build four copies of the track logic. The four axial tracks leave a small queue one
per cycle, lane 0 first, and every unit after the queue serves one lane per
cycle: one phi interpolator per superlayer, one crossbar per superlayer, one
candidate selector and one fit. Only the segments stay parallel. All 32
segment phis are computed when the frame arrives and held for the whole frame,
while the four tracks pass the crossbars on four consecutive cycles. The lane
results are collected at the end and leave together.

The result leaves exactly 36 core cycles after the input. If ``aligned.valid``
is high in cycle 0, ``result.valid`` is high in cycle 36.

Interface
~~~~~~~~~

=======================  ===  ========  =======================================================
Port                     Dir  Clock     Meaning
=======================  ===  ========  =======================================================
``core_clk``             in             125 MHz datapath clock
``core_rst``             in   core_clk  synchronous reset of the valid flags
``aligned``              in   core_clk  ``aligned_frame_t``, one cycle per frame
``result``               out  core_clk  ``frame_result_t``, one cycle, 36 cycles later
``ctrl_clk``             in             62.5 MHz, rising edges on ``core_clk`` edges
``table_port[60]``       in   ctrl_clk  ``table_port_t`` per table RAM, by table number
``table_read_data[60]``  out  ctrl_clk  18-bit word read through ``table_port``
``phi_ecc``              out  core_clk  ``ecc_event_t`` of the phi tables
``crossbar_ecc``         out  core_clk  ``ecc_event_t`` of the window tables
``fit_ecc``              out  core_clk  ``ecc_event_t`` of the arc-length and reciprocal tables
=======================  ===  ========  =======================================================

The parameter ``TABLE_DIR`` (default ``rtl/tables``) is the folder that the
table RAMs load their hex files from. Stereo link ``l`` sits at
``aligned.stereo[90 l +: 90]`` and axial link ``a`` at
``aligned.axial[52 a +: 52]``, as the link receiver packs them.

Frames must be at least ten cycles apart, which the frame rate gives. Four
frames are in flight at once, and each carries a two-bit tag into a
four-entry record of its frame number, unusable mask and track times, so no
wide field travels down the pipeline. The record is written one cycle after
``aligned.valid`` from a registered copy of those fields, so the track
decode that feeds the queue does not also drive the record. ``core_rst`` clears the queue, the slot
valid flags and ``result.valid``, and it must be held for at least 16 cycles
so that the valid flags inside the units (which feed the ECC reports) are
flushed as well. The data registers have no reset, because a result is never
marked valid before a frame has passed.

Pipeline
~~~~~~~~

The table gives the cycles that each step takes. Lane ``k`` leaves the queue
in cycle ``1 + k``, so it is ``k`` cycles behind lane 0 everywhere, and the
frame leaves with lane 3.

=================  ======  =====================================================
Unit               Cycles  Work
=================  ======  =====================================================
queue              1       load the four tracks, lane 0 at the head
phi prediction     6       table read (3), lane select, interpolate (2)
crossbar           5       offsets, window test, halves, pick, candidate
                           register
candidate z        2       multiply, shift and saturate
selection          7       sums, contrasts, magnitudes, best per group, group
                           scores, group minimum, chosen points
fit                11      from the chosen points (the determinant and its
                           reciprocal are ready by then)
lane stagger       3       lane 3 finishes three cycles after lane 0
collection         1       result register
total              36
=================  ======  =====================================================

Segment phi takes two cycles and is ready in cycle 2, well before the first
crossbar cycle (cycle 7).

Units
~~~~~

Segment phi
^^^^^^^^^^^

``segment_phi`` evaluates the specification's formula for all 32 segments in
parallel. Each segment has two MULT18X18D, one for ``w * pitch[j]`` and one
for ``d * gain[j]``. Adding 128 to the wire product changes nothing below bit
8 except the carry out of bit 7, so the rounded ``wire_phi`` is
``product[23:8] + product[7]``. The drift term is added or subtracted as
``drift_phi ^ mask + !left``, where ``mask`` is all ones for a right
segment, and Yosys builds the whole sum as one carry chain behind a row of
LUTs. A segment is usable when its valid bit is set and its stereo link is
not marked unusable.

Phi prediction
^^^^^^^^^^^^^^

Each lane owns its two table RAMs per superlayer, as the table numbering
requires, but the four lanes share one address bus driven by the slot at the
queue head. Lane ``k``'s RAMs therefore hold its own entry three cycles after
its slot passes. Lanes 0 and 1 keep their RAMs in one set of EBRs and lanes 2
and 3 in another (Table RAMs), so a 2:1 select by ``lane[1]`` feeds one
interpolator per superlayer. The correction ``slope * fraction`` uses a
MULT18X18D, four in all.

Crossbar
^^^^^^^^

``crossbar`` (one per superlayer) subtracts the prediction from all eight
segment phis and tests each offset against the window by the signs of
``window - offset`` and ``offset + window``, so no absolute value sits in front
of the window test. Segments outside the window, invalid, on an unusable link, or
facing a track without a valid reachable flag take no part.

The window test uses ``x = offset ^ sign``, which is ``abs(offset) - 1`` for
a negative offset. The offset is inside when ``x[15:12]`` is zero and
``{x[11:0], sign} <= {window, 0}``, which holds exactly when
``abs(offset) <= window`` for either sign. The test is written as the sign
of a 14-bit difference, so it is one carry chain. The same stage forms the
12-bit magnitude ``x[11:0] + sign``.

Segment ``a`` is ahead of ``b`` when it is nearer, or equally near with
``a < b``, and every segment outside the window comes after every segment
inside it. This is a strict order, so the best two are the same whichever
way they are found. Each half (segments 0 to 3 and 4 to 7) makes all six
compares of its four entries side by side, and the entry that is ahead of
the other three and the one ahead of two are its best two. The last stage
merges the two halves with three compares (the two heads, and each head
against the other half's second) and registers the best two inside the
crossbar. The candidate register follows a cycle later with only the
zeroing of a candidate that is not found in front of it. It sits beside the
``candidate_z`` multipliers, which can be far from the crossbar, so the long
route to it starts from a register and not from the last compare. The
lower-numbered side wins every tie, which gives the index rule. Because
in-window offsets are below 4096, the compares use 12 bits plus the outside
flag. The tree carries each magnitude with the low 13 bits of its offset,
which hold every in-window offset, so the last stage needs no negation. A
candidate that is not found has offset and segment zero.

Take a window of 100 with the eight offsets 40, -40, 7, 250, -7, 0, 41, 0.
The halves give 2 then 0 (7 beats both 40s, and segment 0 beats segment 1 on
the tie) and 5 then 7 (two zeros, the lower index first). The last stage gives segment 5 as candidate 0 and segment 7
as candidate 1.

Each superlayer has two window RAMs with the same content, in the two halves
of one EBR. Copy 0 serves lanes 0 and 1, copy 1 lanes 2 and 3, and the copy is
chosen by ``lane[1]`` of the slot that reads.

Candidate z
^^^^^^^^^^^

``candidate_z`` multiplies each candidate offset by ``stereo[j]`` in a
MULT18X18D and saturates ``product >>> 10`` to 16 bits. The window tables
limit in-window offsets to 4095, which gives at most 15,049 z units, so the
saturation never acts inside the datapath.

Candidate selection
^^^^^^^^^^^^^^^^^^^

``candidate_select`` picks, for each slot, the combination with the lowest
24-bit key ``{invalid, score, index}``, where a combination that picks
candidate 1 where there is none is invalid. It scores the masks as in the
section on candidate selection above, and any other mask gives combination
0.

We call the contrast that starts at superlayer 0 X and the one over
superlayers 1 to 3 Y, so a mask uses X, Y or both (mask 1110 uses Y alone).
X has the form ``x z0 - (x + y) zq + y zr``, and mask bits 1 and 2 choose
``q``, ``r`` and the weights. With both bits set X is ``z0 - 2 z1 + z2``,
with bit 2 clear it is ``2 z0 - 3 z1 + z3``, and with bit 1 clear it is
``z0 - 3 z2 + 2 z3``, so one set of eight X values serves four masks. X is
built as ``T - M`` with ``T = x z0 + y zr`` (four sums) and
``M = (x + y) zq`` (two values), and Y as ``(z1 + z3) - 2 z2``.

Fixing ``cq`` and ``cr``, the choices that X shares with Y for mask 1111,
splits the 16 combinations into four groups. Within a group, X depends only
on ``c0`` and Y only on ``c3``, so the lowest score of the group is the lower
``abs(X)`` plus the lower ``abs(Y)``, and taking ``c0`` or ``c3`` as 1 only
when that is strictly lower gives the lowest index among the group's equal
scores. The lowest key of the four group winners, found with six compares
in parallel, is therefore the lowest key of all 16 combinations. The winner
is registered one-hot beside the compares, so the last stage only picks the
index and the points. For masks
1011 and 1101, ``r`` is 3 and ``c3`` is a group bit, and the missing
superlayer's choice is 0.

As an example, two tracks
come from z = 40 cm with phi0 150 units apart, and two extra segments sit near
lane 0's prediction at z = 5 cm in superlayers 0 and 2. For lane 0 the
candidates are (z in z units, 32 per cm):

==========  ===========  ===========
Superlayer  Candidate 0  Candidate 1
==========  ===========  ===========
0           159 (m 1)    1279 (m 0)
1           926 (m 4)    1279 (m 0)
2           159 (m 2)    1280 (m 0)
3           727 (m 4)    1278 (m 0)
==========  ===========  ===========

The nearest candidates (combination 0) score
``|159 - 1852 + 159| + |926 - 318 + 727| = 2869``. Combination 15 scores
``|1279 - 2558 + 1280| + |1279 - 2560 + 1278| = 4`` and wins, so the fit sees
four points near 40 cm and gives ``z0 = 1279`` (39.97 cm).

Fit
^^^

``track_fit`` splits the fit in two. The arc lengths, ``Sx``, ``Sxx``, the
determinant ``D``, its leading-one position ``e`` and the reciprocal read
depend only on the hit mask, which the crossbar already gives, so they run
while candidate selection is busy. The chosen z values then meet them for
``Sy``, ``Sxy``, the numerators and the final scaling.

Products wider than 18 bits are split at bit 17 into MULT18X18D partial
products that are added in the next cycle: ``Sxx * Sy`` and ``Sx * Sxy`` take
two blocks each, ``N0 * recip`` three and ``N1 * recip`` two. With the four
squares, the four ``s * z`` products, ``Sx * Sx`` and ``Sx * Sy`` the fit uses
19 blocks. The shift by ``e + 12`` (``e + 6`` for ``cot_theta``) takes two
cycles, first by the multiple of eight in ``e`` and then by the rest, and the
saturation a third.

Every multiplier goes through ``dsp_multiply``, which places the product
register inside the MULT18X18D for synthesis. Yosys does not pack registers
into the ECP5 DSP block, and the unregistered block alone costs about 3 ns.
The clock, enable and reset inputs 1 to 3 serve no register and are left
open, because nextpnr routes every tied input of a multiplier from one
constant driver for the whole device.

Table RAMs
~~~~~~~~~~

The 60 table RAMs are numbered as in the table below, for lane ``k``,
superlayer ``j`` and phi word ``w``, and sit two to an EBR in 30
``ecc_table_ram`` instances. Their addresses are the raw two's-complement
bits of the omega fields (``omega[13:5]`` for phi and arc, ``omega[13:6]`` for
the window), and the reciprocal address is ``mantissa - 512``, which is
``mantissa[8:0]``.

=============  =================  =====  =========================  =========================
RAMs           Number             Depth  File                       Read edge (lane ``k``)
=============  =================  =====  =========================  =========================
phi            ``8 k + 2 j + w``  512    ``phi_sl{j}_word{w}.hex``  ``1 + k``
window copy 0  ``32 + 2 j``       256    ``window_sl{j}.hex``       4 (lane 0) and 5 (lane 1)
window copy 1  ``33 + 2 j``       256    ``window_sl{j}.hex``       6 (lane 2) and 7 (lane 3)
arc length     ``40 + 4 k + j``   512    ``arc_sl{j}.hex``          ``9 + k``
reciprocal     ``56 + k``         512    ``recip.hex``              ``20 + k``
=============  =================  =====  =========================  =========================

The read edge is the ``core_clk`` rising edge that ends the given cycle, with
``aligned.valid`` high in cycle 0, and it is the only edge at which the
datapath uses what the core port reads. The core port reads at every edge, but
the data of every other edge is ignored, so a port B write-back can collide
with those reads harmlessly. Taken modulo the ten-cycle frame, the busy edges
are:

=============  ==========
RAMs           Busy phase
=============  ==========
phi lane k     1 + k
window copy 0  4, 5
window copy 1  6, 7
arc lane k     (9 + k) mod 10
recip lane k   k
=============  ==========

Each RAM is busy at one phase (two for a window copy), and the scrubber may
write back at any other phase. The phases move with the alignment point,
because they count from ``aligned.valid``.

Shared EBRs
^^^^^^^^^^^

Two tables share an EBR when they are never read at the same edge. The lower
table number of a pair holds the lower half of the EBR and its partner the
upper half, and the top address bit selects the half:

===========  ==================================  =============================  ============
EBR          Tables (numbers)                    Core read address              Data select
===========  ==================================  =============================  ============
phi          lanes 2p and 2p + 1, same           ``{lane[0], omega[13:5]}``     ``lane[1]``
             superlayer and word (n, n + 8)
window       copies 0 and 1 of superlayer j      ``{lane[1], omega[13:6]}``     none
             (32 + 2j, 33 + 2j)
arc length   lanes 2p and 2p + 1, same           ``{lane[0], omega[13:5]}``     ``lane[1]``
             superlayer (n, n + 4)
reciprocal   lanes 2p and 2p + 1 (56 + 2p,       ``{lane[0], mantissa[8:0]}``   ``lane[1]``
             57 + 2p)
===========  ==================================  =============================  ============

The lane in the core address is that of the slot whose read it is, and for
the reciprocal it is the lane of the fit stage that forms the mantissa. The
data select picks between the EBRs of lanes 0 and 1 and those of lanes 2
and 3.

On the ctrl side the EBR is enabled when either table's enable is set, and
its top address bit is the upper table's enable. Write, address and data are
taken from the lower table's port, so every ``table_port`` element must carry
the same write, address and data, as ``table_access`` drives them. The
EBR's read data goes back on both table numbers, and ``table_access`` picks
by its one-hot select. ``table_access`` keeps one copy of its write, address
and data registers for every eight table numbers (a ``kept_register``, which
synthesis cannot merge), so that each copy can sit near its own EBRs. The
copies load from the same inputs on every edge.

The write guard stays per table number, so a ctrl write to one half can land
on the read edge of the other half. The two addresses then differ in their
top bit. We take a write on one DP16KD port and a read of a different
address on the other port in the same cycle as safe, which is what the dual-port
block RAM documentation of other vendors states. A Lattice statement of it
was not found, and this rests on the same footing as the one-cycle window
under Tables (Scrubber).

ECC events
^^^^^^^^^^

A table read is reported only at its read edge and only for a slot that
carries a lane, whether or not that lane has a track. Each unit gives at most
one event per cycle. Where two RAMs of a unit report in the same cycle (the
eight phi RAMs of a lane, the window RAMs of the four superlayers, the four arc
RAMs of a lane, or an arc and a reciprocal read of different lanes), an uncorrectable
report wins over a corrected one and then the lower RAM number wins, and the
other report is lost. The event carries the table number and the table's own
word address that was read (0-511, or 0-255 for a window copy), never the EBR
or its half.

An uncorrectable word is used as stored. The frame's result for that lane may
then be wrong, which the ECC alarm in the decision block covers.

Resources
~~~~~~~~~

The datapath uses 30 EBR, two table RAMs in each (16 for phi, 4 window, 8 arc
length, 2 reciprocal), and 95 MULT18X18D: 64 for the segment phi products,
four for the phi correction, eight for the candidate z values (two
candidates in each of four superlayers per cycle) and 19 in the fit.
Sharing one pipeline among the four lanes is what keeps the fit at 19
blocks, since a fit per lane would need 76.

The area of each unit and its out-of-context timing are recorded in
``runs/ooc-datapath.md``.

Rules the specification leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. ``track_valid`` is the axial track's valid bit with its link usable.
   ``time_ns`` is zero for a lane without a track.
#. ``z0`` and ``cot_theta`` are zero without a fit, and ``hit_mask`` and
   ``segment_index`` are zero without a track.

The rules that the datapath shares with the reference model (the reachable
flag, a determinant that is not positive, the arc length bits and wire
numbers out of range) are listed once, under Datapath rules of the
reference model.

Registers and decision
----------------------

The register file (``rtl/control/register_file.sv``) runs on ``ctrl_clk``
(62.5 MHz). It holds the configuration of the image, the counters and the
status words, and it reaches the table RAMs and the monitoring histograms
through windows. Configuration registers, counters and the access state are
triplicated (Protection of the control state). The register widths and the
answers to unused bits and unmapped addresses are given with the register map
in ``doc/interface.rst``.

Bus
~~~

The register master on ``ctrl_clk`` starts an access by raising ``req`` with
``write``, ``address`` and ``write_data``. It must hold all four until it sees
``ack``, which is high for exactly one cycle, and it must drop ``req`` on the
edge that samples ``ack``. ``read_data`` and ``error`` are valid in the
``ack`` cycle.

==============  =========  =====================================================
Port            Direction  Meaning
==============  =========  =====================================================
req             in         access requested, held until ack
write           in         1 for a write
address[15:0]   in         word address
write_data      in         32-bit write data
ack             out        access finished, one cycle
read_data       out        32-bit read data, zero for writes and refused accesses
error           out        the addressed domain is in reset, nothing was done
==============  =========  =====================================================

A plain register is acknowledged on the second edge after ``req`` is first
seen, so an access takes three ``ctrl_clk`` cycles including the cycle in
which the master drops ``req``. A table read takes four cycles more, a table
write waits for a free write edge (usually one to three cycles), and a
histogram read takes about five cycles more. ``ack`` is only raised while
``req`` is high, and an unmapped address does not set ``error``.

Other ports
~~~~~~~~~~~

=============================  ===========  ==========  ================================================
Port                           Direction    Clock       Meaning
=============================  ===========  ==========  ================================================
ctrl_rst, core_rst             in           own         reset of the register file and of its core side
soft_reset[4:0]                out          ctrl_clk    SOFT_RESET, to the clocking module
domain_reset[4:0]              in           any         domain reset states, synchronized here
pll_locked[2:0]                in           any         main, right, local PLL lock, synchronized here
reference_good                 in           any         synchronized here
latency_unverified             in           ctrl_clk    status of the receivers
link_locked[12:0]              in           ctrl_clk    lock per link
arrival_phase, stored_phase    in           ctrl_clk    6 bits per link
pair_tap, pair_offset          in           ctrl_clk    7 and 6 bits per pair, global pair numbering
header_error, crc_error        in           ctrl_clk    one-cycle pulse per error and link
link_enable, link_retrain      out          ctrl_clk    retrain is a one-cycle pulse
frames_per_tap, tap_step       out          ctrl_clk
alignment_point, phase_store   out          ctrl_clk    phase_store is a one-cycle pulse
output_trim                    out          ctrl_clk    signed
z_window, thresholds           out          ctrl_clk
mac_address, ip_address        out          ctrl_clk    48 and 32 bits
ecc_alarm                      out          ctrl_clk
core_mid_edge                  out          core_clk    high in the core cycle ending on a mid edge
core_* configuration copies    out          core_clk    sampled on mid edges
core_link_retrain              out          core_clk    one core cycle per retrain
aligned_valid                  in           core_clk    valid of aligned_frame_t, times the table writes
table_port, table_read_data    out, in      ctrl_clk    the 60 table RAM ports, numbered as in Table RAMs
ecc_events[ECC_STREAMS]        in           core_clk    datapath and deskew ECC events, any number
frame_result                   in           core_clk    for the monitoring histograms
=============================  ===========  ==========  ================================================

The parameters are ``VERSION``, ``ALIGNMENT_POINT_RESET`` (7 bits),
``TABLE_READ_PHASES`` (see the table window) and ``ECC_STREAMS`` (default
16). Unused ECC streams are tied to zero.

Domains
~~~~~~~

Each register belongs to the domain of the logic behind it. While that domain
is in reset, a read or write of the register returns ``error`` and is not
executed. A domain counts as in reset while its ``SOFT_RESET`` bit is set or
while the clocking module reports it in reset on ``domain_reset``. The
``SOFT_RESET`` bit takes effect for the next access at once. The
``domain_reset`` inputs pass a two-flop synchronizer, so an access can be
refused for up to three ``ctrl_clk`` cycles after the domain has left reset.
Registers without a domain below are always accessible while the register
file itself runs.

==========  =====  ============================================================
Domain      Bit    Contents
==========  =====  ============================================================
core        0      datapath registers, alignment point, monitoring histograms
ctrl units  1      table access window and the table port logic
rx left     2      per-link words of stereo links 0 to 3, axial links, timing link
rx right    3      per-link words of stereo links 4 to 7
tx          4      output trim
==========  =====  ============================================================

Register map
~~~~~~~~~~~~

The address, width, access, reset value and domain of every register are
given once, in the register map of ``doc/interface.rst``. The register file
takes the reset value of ``ALIGNMENT_POINT`` from its parameter
``ALIGNMENT_POINT_RESET``, which the integration takes from the link
receivers (30). This section adds what the map leaves out.

The 16 words of each link are laid out in the register map. The receivers
keep the stored phases themselves (triplicated) and take a new set when
``LINK_CONTROL[1]`` is written, so the register file only shows them. On the
inputs the pairs are numbered globally, as in Registers and status.

The header and CRC error counters are 8 bits to keep the triplicated state
small. A locked link has no errors in normal running, so a saturated counter
already says enough. They count the receivers' one-cycle pulses on
``ctrl_clk``.

Each ECC unit owns a range of RAM numbers, and an event is counted in the
unit whose range holds its ``ram`` field. The ranges are listed with the
register map (ECC units in ``doc/interface.rst``) and leave room above the
RAMs in use, so a later RAM of a unit keeps its counter. The top level
numbers the register bus RAMs ``200 + ecc_ram``, because numbers 150 and 151
would fall inside the history range and be counted there.

Errors are counted by the rules of Counting (Scrubber). For the table RAMs
(units 0 to 2) only the table scrubber counts, but an uncorrectable datapath
read of a table still sets the alarm and ``ECC_LAST``. Deskew events are counted as the receivers report them.

Table window
~~~~~~~~~~~~

``TABLE_SELECT`` picks one of the 60 table RAMs by its number in Table RAMs
(Track datapath) and ``TABLE_ADDRESS`` a word in it. A read of ``TABLE_DATA`` returns the stored
18-bit word without correction, and a write stores the 18 bits as given, so
the host writes encoded words (as in the init files) and can plant errors on
purpose. With auto-increment set, ``TABLE_ADDRESS`` steps by one after every
``TABLE_DATA`` access, so a table is loaded with one address write followed
by a stream of data writes. The address must stay below the selected table's
depth. A table number above 59 reads zero and writes nothing.

The port is shared with the table scrubber, which walks every word of the 60
RAMs (256 words in the window tables, 512 in the others) with one word in
flight. The order in which the port serves the host and the scrubber, the
write-back rule and the pass time are given under Tables (Scrubber).

A read goes to the RAM port at once. A write waits for a ``ctrl_clk`` edge
that the write window of Tables (Scrubber) allows for that table. The
register file follows the frame from ``aligned_valid``, and the parameter
``TABLE_READ_PHASES`` holds for every table a 10-bit mask in which bit ``p``
is set when the read edge ends cycle ``p`` of the frame, counted with
``aligned_valid`` high in cycle 0. Its default of zero selects the read edges
of Table RAMs (Track datapath). For example a write to the phi table of lane
0 (read edge at the end of cycle 1) never lands on the edges that end cycles
0, 1 and 2. Elaboration fails when a table has no free phase of either
parity, because the parity of the shared edges against the frame is not
known.

Monitoring histograms
~~~~~~~~~~~~~~~~~~~~~

Two histograms accumulate the frame results: z0 in the 64 bins of the frame
histogram and the track time in the 64 bins of 8 ns. Each bin is a 24-bit
saturating count in two EBRs (low 12 bits in RAM 80 or 82, high 12 bits in
RAM 81 or 83). The core side reads the lanes' bins on core phases 0 to 3,
starting on an edge shared with ``ctrl_clk``, and writes each incremented bin
four edges after its read, so phases 8 and 9 are quiet. The
read-modify-write, and a sweep in idle port A edges that scrubs the bins that
are never hit, follow the rules of Histograms (Scrubber). A sweep pass takes
about 64 frames. This schedule needs frame results at least ten core cycles
apart, which the receivers' read rules give whatever the alignment point does
(Core frame timing and the alignment point).

Every port A access (read, incremented write, sweep read or write-back,
clear write) is chosen one core cycle ahead and held in registers that drive
the EBR address, write enable and data select. It lands on the same edge as
it would if chosen in its own cycle, so the schedule above is unchanged. The frame entries are registered once more on the way in,
which delays the reads to the next shared edge at most. The EBR output feeds
the data register and partial syndromes only (three XORs of at most four
bits per syndrome bit), because the array output without the EBR output
register arrives about 4 ns after the edge.

A histogram read returns the corrected count in [23:0], bit 30 when a bit
was corrected and bit 31 when the word is uncorrectable. The read itself is
let through by the core side on a shared edge through the EBR port clocked by
``ctrl_clk`` (Core copies and crossings). It is held back and yields to a pending write-back as
Histograms (Scrubber) gives, and it never writes back.

A frame is accumulated when ``HISTOGRAM_CONTROL[0]`` is set and no clear is
running, and ``HISTOGRAM_FRAMES`` counts such frames. Writing 1 to bit 1
starts a clear of the z0, track-time and per-bunch histograms together: the
core side stops taking frames, lets its pipelines drain, writes zero to every
word (2,048 core cycles, set by the per-bunch histogram), and then the frame
counter restarts from zero. Bit 1 reads as one until this has finished (about
2,100 core cycles), and a clear written while it reads one is ignored.

Per-bunch z histogram
~~~~~~~~~~~~~~~~~~~~~

For luminous-region monitoring the image keeps a coarse z0 histogram for every bunch, the bunch
being the frame's position in the accelerator revolution. A frame taken by the monitoring
histograms adds each of its z0 entries to one of 16 bins of 8 cm in its bunch slot, and the counts
build up over many revolutions. With 128 slots the histogram holds 2,048 counts of 24 bits, which
the host reads as ``BUNCH_HISTOGRAM_s_b``. ``REVOLUTION`` and ``BUNCH_COUNTERS`` show how the slots
follow the revolution marker. Their addresses and fields are in the register map of
``doc/interface.rst``.

Bunch slot
^^^^^^^^^^

The slot comes from a counter on ``core_clk`` that follows the revolution marker of the timing link
(Timing link). Its state is triplicated: ``synced`` (1 bit), ``position`` (8 bits, saturating at
255), the measured revolution ``length`` (8 bits, 0 while not measured), ``wrapped`` (1 bit, set by
a wrap without a marker), ``suspect`` (1 bit, set by a marker after such a wrap) and three counters
of 8 bits
that saturate at 255, ``no_slot``, ``missing_marker`` and ``other_length``. It steps once per core
frame, at the frame timing, when the core frame counter steps to phase 0 of the frame.

A frame has a good timing block when the timing link is locked and the frame's block arrived with a
good header and CRC and loaded the core frame counter. This is the condition under which the
counter is loaded from the timing ring (Core frame timing and the alignment point), and a marker
bit counts only in such a block. Each step follows the first of these rules that applies:

#. The timing link is not locked. ``synced``, ``wrapped`` and ``suspect`` are cleared, ``position`` is kept
   but not used, and the frame has no slot.
#. A good timing block with the marker set, while ``synced`` is set, ``length`` is not zero and
   ``position + 1 = length``. This is the expected marker, and ``position`` becomes 0. If
   ``wrapped`` is set and ``suspect`` is clear, ``suspect`` is set. If both are set, the length is
   taken to be a part of the revolution (after a stray marker, for example), so ``length``
   becomes 0 and is measured again at the next marker, and ``suspect`` is cleared. Without
   ``wrapped``, ``suspect`` is cleared.
#. Any other good timing block with the marker set while ``synced`` is set. The marker came at
   another position, so ``length`` takes the measured length, ``other_length`` counts one if
   ``length`` was not zero before, and ``position`` becomes 0. The measured length is the number
   of frames since the last marker, ``min(position + 1, 255)``, or ``min(length + position + 1,
   255)`` when ``wrapped`` is set. ``suspect`` is cleared.
#. A good timing block with the marker set while ``synced`` is clear. This is the first marker
   after a reset or a lock, so ``position`` becomes 0 and ``synced`` is set. ``length`` is not
   changed.
#. Any other frame (no marker, or a bad or missing timing block) while ``synced`` is set. Where
   ``length`` is not zero and ``position + 1 = length``, the marker of this frame was expected and
   not seen, so ``position`` wraps to 0, ``wrapped`` is set and ``missing_marker`` counts one.
   Otherwise ``position`` steps by one, saturating at 255.
#. Any other frame while ``synced`` is clear. Nothing changes.

Every marker in a good block clears ``wrapped``.

The frame's slot is then ``position`` if ``synced`` is set and ``position`` is below 128, and
otherwise the frame has no slot. The slot travels as the 8-bit code ``{no_slot, slot[6:0]}``. The
low seven bits of a code with ``no_slot`` set carry no meaning, and the model gives 0x80.

A reset of ``core_clk``'s domain clears ``synced``, ``position``, ``length``, ``wrapped``, ``suspect`` and the three
counters. A loss of timing-link lock clears ``synced``, ``wrapped`` and ``suspect`` (rule 1) and keeps
``position`` and ``length``. Frames after a reset or a relock
therefore have no slot until the first marker, which restarts the slots, and after a relock
``length`` is kept. A marker lost to a CRC error costs no slot.

The compare ``position + 1 = length`` and the measured length are formed in the cycle before the
step from the voted state and held in a triplicated register of their own, and ``missing_marker``
and ``other_length`` count one cycle after the step. The two adders and the compare do not meet
``core_clk`` in the cycle of the step. This is exact because the state changes only on frame
starts, which are ten cycles apart while the frame phase runs on. Two frame starts in neighbouring
cycles can only come from a timing block that moves the frame phase, and the RTL asserts in
simulation that they never meet while ``synced`` is set.

The table below follows revolutions of 120 frames from a reset. Frames are counted from the first
marker after the timing link locked, and the machine changes to revolutions of 100 frames after
frame 360.

==========  =================  ========  ========  ======  ==========================
Frame       Timing block       position  Slot      length  Counts
==========  =================  ========  ========  ======  ==========================
before 0    no marker          0         none      0
0           marker             0         0         0
1 to 119    no marker          1 to 119  1 to 119  0
120         marker             0         0         120     none, first measurement
121 to 239  no marker          1 to 119  1 to 119  120
240         marker, CRC error  0         0         120     ``missing_marker``
241 to 359  no marker          1 to 119  1 to 119  120
360         marker             0         0         120
361 to 459  no marker          1 to 99   1 to 99   120
460         marker             0         0         100     ``other_length``
461 to 559  no marker          1 to 99   1 to 99   100
560         marker             0         0         100
==========  =================  ========  ========  ======  ==========================

At frame 240 the wrap gives slot 0 although the marker was lost. A count without the wrap would
have put frames 240 to 247 into slots 120 to 127 and left the rest of that revolution without a
slot. At frame 460 the early marker sets the new length at once.

A revolution that gets longer is measured across the wrap. When revolutions of 120 frames become
revolutions of 128, the step wraps at frame 120, sets ``wrapped`` and counts a missing marker,
because from the slot counter's side the marker is late and cannot be told from a lost one. The
marker at frame 128 then comes at position 7, and the measured length is 120 + 7 + 1 = 128.

A stray marker can leave a length that divides the revolution. With markers at frames 0, 1 and
121, the marker at frame 1 sets ``length`` to 1, every frame then wraps, and the real marker at
frame 121 falls on a wrap. It comes after wraps without a marker, so it sets ``suspect``, the next
real marker does the same and clears ``length``, and the marker after that measures 120 again, three
revolutions after the stray marker. A lost marker sets ``suspect`` too, and the next marker clears
it, so lost markers cost no slot as long as two good markers lie between two lost ones. Every other
marker lost looks exactly like a revolution of twice the length and is measured again.

Slot travel with the frame
^^^^^^^^^^^^^^^^^^^^^^^^^^

The slot belongs to the frame timing, but the frame's fit result reaches the monitoring histograms
much later. ``frame_result`` of frame N comes about ``alignment_point + 45`` core cycles after phase 0 of
frame N (The latency budget). That is 75 cycles, in frame N + 7, at the reset value, and 124
cycles, in frame N + 12, at the largest alignment point of 79. A slot counter read at the histogram
would label frame N with the slot of frame N + 7, the offset would move with the alignment point,
and up to four frames are in the datapath at once.

At the frame timing the slot code is therefore written into a 16-entry ring at the low four bits of
the core frame number, and the histogram reads the entry at ``frame_result.frame[3:0]``. An entry
is overwritten 16 frames after it was written, which leaves 3.6 frames of margin at alignment
point 79. The ring holds datapath values for a few frames, so it is single, like the transmit rings
(Not triplicated, and why), and it is built from flip-flops because the image has no distributed
RAM (Memories).

Accumulation
^^^^^^^^^^^^

The per-bunch histogram takes exactly the frames that the z0 histogram takes, with accumulation on
and no clear running. Each lane whose z0 goes into the z0 monitoring histogram adds one count at
word ``{slot[6:0], coarse_bin[3:0]}``. ``monitor_histograms`` forms that lane condition from
``frame_result``:

* ``track_valid`` is set and the lane's axial link is usable (``unusable`` bit ``8 + lane`` clear),
* ``fit_valid`` is set,
* ``z0[15:11]`` is all zeros or all ones, so z0 lies from -2048 to 2047 (-64 cm to +64 cm).

The fine bin is ``z_bin = z0[11:6] ^ 6'b100000``, which equals ``(z0 >>> 6) + 32`` (z histogram and
window count), and ``coarse_bin = z_bin[5:2]`` merges the 64 bins of 2 cm four at a time into 16
bins of 8 cm. In the model the condition is ``ztrig::bunch_bin``, which takes a ``LaneResult`` with
``track_valid`` (which already includes the link), ``fit.valid`` and ``z_bin(fit.z0) >= 0``.

Counts are 24 bits and saturate at 2^24 - 1. Two lanes of one frame in the same coarse bin add two,
also when their fine bins differ (fine bins 36 and 39 are both coarse bin 9). A taken frame without
a slot adds nothing and counts one in ``no_slot``, once per frame, with or without fits. For
example the one-track frame of Datapath rules (seed 1, frame 0 of kind 1) fits at ``z0 = -26`` on
lane 2, fine bin 31 and coarse bin 7. Taken with slot 5 it adds one to word 87,
``BUNCH_HISTOGRAM_5_7`` at 0x0857.

Size and storage
^^^^^^^^^^^^^^^^

A count is held as two 12-bit halves in two 18-bit SECDED words (SECDED words), and a DP16KD holds
1,024 such words. The 6 EBR of the budget (Protection and budget) hold 6,144 words or 3,072 counts.

==============================  ======  =====  ===
Layout                          Counts  Words  EBR
==============================  ======  =====  ===
128 slots x 16 bins of 8 cm     2,048   4,096  4
256 slots x 16 bins of 8 cm     4,096   8,192  8
128 slots x 32 bins of 4 cm     4,096   8,192  8
==============================  ======  =====  ===

With 128 slots, revolutions of up to 128 frames (10.24 us) are covered. More slots or finer bins
would need 8 EBR, more than the 6 allowed. The four EBR bring the image to 130 of the device's 208.

The four DP16KD of 1,024 x 18 are numbered as four RAMs of their own, so that the 10-bit address
of ``ECC_LAST`` names every word. An event reports the word address modulo 1,024, and all four
RAMs count in ECC unit 4 (``ECC_COUNT_4``, RAM numbers 80 to 119) with the monitoring histograms.

===  =====================  ============  ==========
RAM  Count bits             Words         Slots
===  =====================  ============  ==========
84   low half, bits 11:0    0 to 1023     0 to 63
85   low half, bits 11:0    1024 to 2047  64 to 127
86   high half, bits 23:12  0 to 1023     0 to 63
87   high half, bits 23:12  1024 to 2047  64 to 127
===  =====================  ============  ==========

The z0 engine's sweep pointer is 11 bits wide, and the sweep repairs per-bunch words in the same
idle edges and by the same rules as the z0 bins (Histograms under Scrubber). At worst one idle edge
a frame is left for it, so a pass of the 2,048 words takes at most 2,048 frames (164 us), well
inside the 10 ms limit.

Engine
^^^^^^

The per-bunch RAMs are a second data path on the control of the z0 read-modify-write engine
(``histogram_rmw`` instance ``u_z``). They see the same four reads and four write-backs a frame on
the same edges, the same valid, bypass and hold-back decisions, the same sweep pointer and the same
clear and host read. Only the incrementer, the SECDED encoders and checks and the RAM ports are
new. An engine of their own would cost about 575 LUT4, which with the protected state would not
fit the budget.

The bypass needs a compare of its own. Two lanes of one frame can share a coarse bin while their
fine bins differ, so the z0 engine's compare would miss the second entry, and its write-back would
lose the first count. The bins of one frame share a slot, so within a frame the coarse bin is
enough. A result of an earlier frame still in the pipeline must not be taken for a collision. With
frames ten cycles apart the last write-back of a frame comes four edges after its last read, before
the next frame's first read, and the RTL either compares the slot as well or asserts that the two
never meet.

Clear
^^^^^

The per-bunch words are cleared with the z0 and track-time bins, as one clear (Monitoring
histograms), and their 2,048 words set its length. ``no_slot``, ``missing_marker`` and
``other_length`` are zeroed in the first cycle of the clear, and a counter event in that same
cycle leaves its counter at 1. ``synced``, ``position`` and ``length`` are not changed by a clear.

A host read of any histogram word while ``HISTOGRAM_CONTROL[1]`` reads one is answered at once
with zero, the value every word holds when the clear ends, and does not reach the core side. The
clear takes about 1,050 ``ctrl_clk`` cycles (17 us), and the register master
gives up after 256 (Register master), so a read that waited for the clear would be answered
timeout, and its late acknowledge could end the host's next access without executing it.

Resets
^^^^^^

A reset of ``core_clk``'s domain alone keeps the counts in the RAMs, while the slot state and the
three counters are cleared (Bunch slot). A host read in flight is answered in-reset, as every core register is, and a
clear in flight stops. The register file keeps its clear request on ``ctrl_clk``, so the clear runs
again from the first word once the core domain has left reset, as it does for the z0 and
track-time histograms.

``ctrl_rst`` is asserted from configuration until the local PLL has been locked for 40 us and never
again (Resets), so it meets neither a running clear nor a read, and the soft reset of the ctrl units
domain covers only the table window and the table ports. Per-bunch words use the histogram read
handshake unchanged, so a reset on ``ctrl_clk`` treats them exactly as it treats a z0 bin.

Protection and budget
^^^^^^^^^^^^^^^^^^^^^

The slot state (19 bits) and the three counters (24 bits) are triplicated, and the clear address
in the triplicated clear state grows from 6 to 11 bits. The wrap compare and the measured length
(9 bits) and the two marker events (2 bits) are formed a cycle ahead and are triplicated as well
(Bunch slot). At about 7 LUT4 a protected bit (Cost), these 59 bits cost
about 410 LUT4. They are listed under Triplicated registers. The ring, the
pipelines, the sweep and the host read data stay single, as in the z0 engine.

The whole change may take at most 600 LUT4 equivalents (LUT4 plus two for each CCU2C) and 6 EBR.
Both are measured on the whole netlist before and after the change and on the unit out of context,
and the figures are kept in ``runs/per-bunch-budget.md``. The protected state takes about 410 of
the 600, which leaves about 190 for the incrementer, the encoders and checks, the ring with its read
multiplexer and the bypass compares.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

The outcome of every pair of requests that can meet on one register, table
word or histogram bin is listed once, under Where requests meet in
``doc/interface.rst``.

Core copies and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``ctrl_clk`` rise together every 16 ns (the shared edges), and we call the core
edge between two shared edges the mid edge. Every value that passes between the two clocks is
handed over or taken on the mid edge, so the edge that samples it comes 8 ns after the value
changed and 8 ns before it changes again. For example, with shared edges at 0 and 16 ns, a ctrl
register written on the edge at 0 is taken by its core copy at 8 ns and cannot change before
16 ns, and a core handover loaded at 8 ns is taken by its ctrl flop at 16 ns and does not change
before 24 ns. A skew between the clocks comes off these 8 ns, not off a few tenths of a
nanosecond of routing as it would if both ends used the shared edge (Clock crossings).

``ctrl_phase`` finds the mid edge from a triplicated ``ctrl_clk`` toggle. The toggle is sampled
on the falling edge of ``core_clk``, 4 ns from either ctrl edge, so the sample never races the
toggle. Its copy on the rising edge then changes on mid edges only, and ``core_mid_edge`` is high
in the core cycle that starts on a shared edge and ends on the mid edge. Units with many flops on
the phase keep a local copy (``u_mid_edge``), the inverted phase registered once, which has the
same timing and a short route. The histograms derive their shared edge cycle from the phase
registered without the inversion.

The datapath and the receivers get ``core_`` copies of the configuration on ``core_clk``. A
multi-bit value or a pulse from ``ctrl_clk`` reaches a ``core_clk`` flop only at its data pin,
with ``core_mid_edge`` (or a local copy) on the flop's enable. This covers the configuration
copies, the link enables, the phase store and the alignment point in the receivers, the
histogram request, the register bus ECC observations and the histogram read data. The alignment
point is limited to 79 in a register after its sample, so the limit is not on the crossing. The
soft resets still pass a two-flop synchronizer. The core copies of the retrain pulse and of the
histogram clear request are triplicated as well (``tmr_sample_register``). Each copy keeps its
own value between two mid edges instead of taking back the vote, so an upset lasts until the next
mid edge at most. The retrain pulse is the voted sample, gated off in the cycle in which
``core_mid_edge`` is high, so it comes in the core cycle after the mid edge. A histogram read
takes its bin and the choice of histogram from the bus address on the same mid edge as the
request, and the transmitters take ``core_output_trim``. The readout clear is sampled on the mid
edge as well and leaves as a core pulse one cycle later, and the register bus ECC observations
become a core event in the cycle after the mid edge. The core reset reaches the board registers
through a two-flop synchronizer in ``ctrl_clk``, as the domain resets reach the register file.

Events from ``core_clk`` (ECC events, accumulated frames) are collected over the two core cycles
of each ``ctrl_clk`` cycle and handed over as counts, so an event on either core cycle is counted
once. The core side loads the handover on the mid edge, its reset included, and the ctrl side
takes it on the next ctrl edge. Core status that the ctrl side reads (arrival and stored phases,
the readout's skipped count and waiting events, the revolution status and bunch counters, the
clear done flag) is held in registers loaded on mid edges and read from there. The table port's
landing phase is registered on mid edges, which gives the ctrl side the value it would see from
a register loaded every core edge. Status that changes rarely (locks, taps, phases) is still
read directly into the reply register, so a read during training can mix old and new bits of
one word.

A histogram host read uses the EBR port B, which is clocked by ``ctrl_clk``. The port reads on
every ctrl edge while the register file waits for a histogram word, with the enable and address
formed on ``ctrl_clk`` from the held bus request, so its inputs do not cross at all. The core
side decides as before which shared edge the read is let through on, and takes that edge's word
three core edges later, on a mid edge, 8 ns after the ctrl flop that holds it changed. The word is
decoded on ``ctrl_clk`` before that flop, so nothing is left in front of the core flops. The port B
output of every histogram EBR is reset to zero on a ctrl edge without a read of it. The four words
of each half of the count (RAMs 80, 82, 84 and 85 for the low half) are therefore joined by an OR,
and one decoder for each half serves the z0, track-time and per-bunch histograms. Like the check
of the read-modify-write, it reads its flags from a table of the 64 syndromes, which keeps the EBR
output, the OR and the decoder to a few LUT levels. The revolution status likewise passes a
``ctrl_clk`` register before the read multiplexer.
``host_done`` and the result change on mid edges only. The reads on the other edges are not
used, and one that meets a port A write of the same word returns an undefined word but does not
disturb the write.

The handovers moved by whole core cycles against the earlier shared edge design:

===================================================  ================================================
Handover                                             Change
===================================================  ================================================
``core_`` configuration copies, retrain pulse,       one core cycle earlier (taken on the mid edge
histogram request, readout clear, register bus ECC   after the ctrl edge, not the shared edge after it)
events
alignment point in the receivers                     one core cycle later (a register after the sample)
ECC counts and accumulated frames to ``ctrl_clk``    one core cycle earlier
arrival and stored phases, readout status, clear     up to one ``ctrl_clk`` cycle later (a register on
done flag, revolution status                         the mid edge in front of the ctrl flop)
end of ``host_done`` after the request drops         up to one core cycle later
table landing phase, histogram read data             unchanged
===================================================  ================================================

None of them is on the frame path, and the decision latencies are unchanged.

Decision
~~~~~~~~

==================  =========  ==========================================
Port                Direction  Meaning
==================  =========  ==========================================
frame_result        in         one frame_result_t, valid for one cycle
z_window            in         core copy of Z_WINDOW
inside_threshold    in         core copy of INSIDE_THRESHOLD
outside_threshold   in         core copy of OUTSIDE_THRESHOLD
latency_unverified  in         flag for the decision body
ecc_alarm           in         core copy of the ECC alarm
decision_valid      out        one cycle, five cycles after frame_result
decision_frame      out        20-bit frame number of the decision
decision_body       out        decision_t
==================  =========  ==========================================

``decision`` (``rtl/datapath/decision.sv``) turns one ``frame_result_t``
into the decision body. The result is registered on arrival, because the
datapath's result register can sit far from the decision unit. ``zhist``
and ``event_time`` then work on it for three cycles and one register forms
``decision_t``, so ``decision_valid`` is high exactly five core cycles
after ``frame_result.valid``, with ``decision_frame`` carrying the frame
number.

With four lanes the histograms are never built. Every lane counts the lanes
that share its bin, and the largest key ``{count, 63 - bin}`` wins, which is
the lower bin on a tie. For example z0 values in bins 40, 20, 40 and 20 give
two keys of count two, and bin 20 wins. The six compares between the four
keys are made side by side in one cycle, and each lane wins against the
lanes below it on a larger key and against those above it on an equal one. A lane takes part only when its
track is valid and its axial link is usable (``unusable`` bit ``8 + lane``),
and in the z histogram and window counts only when it also has a fit. The
window test is ``abs(z0) <= z_window``, made as ``-z_window <= z0 <=
z_window`` with 17-bit bounds that the unit holds in registers of its own.
A window of 32768 or more therefore takes in every z0, -32768 included.
``latency_unverified`` and ``ecc_alarm`` are taken as they are in the last
cycle, and ``reference_lost`` and ``spare`` are zero.


Protection of the control state
-------------------------------

Every register of the control block that outlives one access is a
``tmr_register``: three ``tmr_copy`` instances, each a kept hierarchy that
votes the three copies and loads the vote back into itself every cycle. One
upset in a copy is outvoted at once and gone after the next edge. Pulse
registers (retrain, phase store) are written every cycle, so for them the
vote only masks the upset. RAM words carry SECDED instead, and the
datapath stays single.

Apart from the clock supervisor, whose three copies each run the whole
state machine, every triplicated register of the image is built from the
same copy module, ``tmr_copy`` in ``rtl/common``. Its ``RULE`` parameter
gives the next value of a copy:

==========  ================================================  ==========================
Rule        Next value of a copy                              Wrapper
==========  ================================================  ==========================
``hold``    the write data when enabled, else the vote        ``tmr_register``
``load``    the write data on every cycle                     ``tmr_load_register``
``add``     the write data plus the increment bit, on every   ``tmr_increment_register``
            cycle
``sample``  the write data when enabled, else its own value   ``tmr_sample_register``
``toggle``  the vote XOR the toggle vector                    ``tmr_toggle_register``
``modulo``  the load value, else the vote counted on          ``tmr_modulo_counter``
``frame``   the load value, else the phase counted on, with   ``tmr_frame_counter``
            the frame number counted from its own state
==========  ================================================  ==========================

The wrappers name their copies ``g_copy[i].u_copy``, which is what
``tools/check_tmr.py``, the fault list and the placement scripts look for.

Triplicated registers
~~~~~~~~~~~~~~~~~~~~~

The list below is what ``tools/check_tmr.py`` reports on the synthesized
register file (74 registers, 801 bits on the netlist of this revision). The
per-bunch z histogram adds the last four rows and widens the clear state.

=====================================  =====  ========  =======================================
Register                               Bits   Domain    Notes
=====================================  =====  ========  =======================================
SOFT_RESET                             5      ctrl_clk
LINK_ENABLE                            13     ctrl_clk
LINK_RETRAIN pulse                     13     ctrl_clk  rewritten every cycle
phase store pulse                      1      ctrl_clk  rewritten every cycle
FRAMES_PER_TAP, TAP_STEP               9      ctrl_clk  5 and 4 bits
ALIGNMENT_POINT                        7      ctrl_clk
OUTPUT_TRIM                            8      ctrl_clk
Z_WINDOW                               16     ctrl_clk
INSIDE_THRESHOLD, OUTSIDE_THRESHOLD    6      ctrl_clk
MAC address                            48     ctrl_clk
IP address                             32     ctrl_clk
HISTOGRAM_CONTROL enable, clear        2      ctrl_clk
TABLE_SELECT, TABLE_ADDRESS            17     ctrl_clk
bus state                              3      ctrl_clk
table host state                       2      ctrl_clk
table scrubber state and position      20     ctrl_clk  phase, age, kill flag, table, address
ctrl phase toggle                      1      ctrl_clk
header and CRC counters                208    ctrl_clk  26 counters of 8 bits
HISTOGRAM_FRAMES                       32     ctrl_clk
ECC corrected and uncorrectable        256    ctrl_clk  16 counters of 16 bits, 8 units
ECC last failure                       20     ctrl_clk  valid, type, RAM, address
ECC alarm                              1      ctrl_clk
retrain pulse, core copy               13     core_clk
histogram clear request, core copy     1      core_clk
histogram clear state                  13     core_clk  clearing, done, word address (11 bits)
bunch slot state                       19     core_clk  synced, position, length, wrapped, suspect
bunch counters                         24     core_clk  no_slot, missing_marker, other_length
bunch step, a cycle ahead              9      core_clk  wrap compare, measured length
bunch marker events                    2      core_clk  missing_marker and other_length steps
Total                                  801
=====================================  =====  ========  =======================================

Cost
~~~~

A copy bit is one flip-flop and, with ``synth_ecp5 -nowidelut``, two LUT4:
the vote of three and the choice between the vote and the write data do not
fit one LUT4 together with the synchronous reset. The consumer side adds one
LUT4 voter per bit. So a protected bit costs 3 flip-flops and about 7 LUT4:

==============================  ============  =======
Item                            Flip-flops    LUT4
==============================  ============  =======
742 bits x 3 copies             2,226         4,452
voters at the consumers         0             742
**Total for triplication**      **2,226**     **5,194**
==============================  ============  =======

The counters take 496 of the 742 bits (about 3,500 LUT4), and the three ECC
units of the readout buffer, the history and the register bus 96 of them
(288 flip-flops, about 670 LUT4). To keep this down the header and CRC
counters are 8 bits wide, and the stored arrival phases live in the
receivers, which keep them triplicated already. The logic outside the copies (read
multiplexer, the 60-way table read multiplexer, counter adders, SECDED of
the histograms and the scrubber) is not triplicated.

Not triplicated, and why
~~~~~~~~~~~~~~~~~~~~~~~~

* The ``core_`` copies of configuration are resampled on every mid edge,
  so an upset there lasts at most two core cycles and can cost one frame.
* The reply registers (``read_data``, ``error``), the registered domain check,
  the read selects and the registered clears hold one access for one cycle. An
  upset can spoil that reply but not stored state.
* The table port output registers. The 60 enables and ``write`` are
  separate flops that fall back to zero, so one upset can start a read but
  never a write.
* The word the table scrubber holds for its write-back. It keeps the raw
  code word and decodes it again when it writes, so an upset in it makes the
  word uncorrectable and the write-back is dropped. Its table and address
  are in the triplicated scrubber state.
* The histogram pipelines (read-modify-write results, port A access
  registers, the clear write and bin registered for the ports, sweep word,
  host read data). An upset there can spoil one monitoring count, like an
  upset in the datapath.
* Crossing registers and synchronizers are refreshed every cycle. A flipped
  ``ctrl_phase`` sample moves the sampling edge for one or two core cycles,
  which can lose or double one event count.
* The entries of the transmit ring, the timing-marker ring and the transmit
  readout queue. They are flip-flops, not distributed RAM, and hold datapath
  values (a finished decision word, a readout body, a timing marker) for a
  few frames at most, so an upset spoils at most the one block or marker it
  hits, like an upset in the datapath. Their pointers are triplicated
  (``tmr_modulo_counter``) or, in the queue, reset with the transmit domain.
  The queue's write slot and its ready flag, which enable the queue words, are
  formed again from the pointers every cycle, and so are the two flags that
  decode phases 7 and 8 of the readout count a cycle ahead. An upset in one of
  them can drop or misplace one body, and at worst leaves the pointers as an
  upset in a pointer would.
* The repair requests and answers of the deskew unused-row check and its
  position. An upset in a request or an answer only starts an extra repair,
  which writes zero rows that are zero anyway, and one in the position
  moves the check to another unused row.

ECC
~~~

ECC events (``ecc_event_t``) arrive on ``core_clk`` from any number of
streams. They are registered, sorted into units 3 to 7 by RAM number and
summed over the two core cycles of every ``ctrl_clk`` cycle, then counted in
16-bit saturating counters. The twelve streams of the monitoring histograms
only carry RAMs 80 to 87, which all lie in unit 4, so they go to that unit
without a compare and the counts of units 3 and 5 to 7 leave them out. A
simulation assertion stops the run if one of them reports another RAM. The table scrubber counts its own events on
``ctrl_clk`` in units 0 to 2. A stream event of a table is never counted and
the scrubber only sees tables, so no counter takes both kinds of step. The
scrubber reports at most one event a cycle, and the six table counters share
one incrementer, which adds one to the counter of that event.

The count of each unit in a core cycle is a tree of full adders with three
mask bits at each leaf, about half the size of a plain count of ones. It
takes two core cycles (slices of six streams, then their sum), and the last
failure is chosen in two cycles as well (within groups of four streams, then
between the groups). The last failure is the newest event, the lowest stream
first among events of one cycle and the scrubber before the streams. The
alarm is set by the first uncorrectable event of any source and stays set
until ``ECC_CLEAR``, and it reaches the decision as ``core_ecc_alarm``.

Scrubbing and its counts follow the Scrubber chapter (Tables, Histograms and
Counting).

Placement of the copies
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis must keep every copy. ``read_slang`` flattens the design unless it
is given ``--keep-hierarchy``, and it drops the ``keep_hierarchy`` attribute,
so the synthesis script sets the attribute again::

    read_slang <files> --top <top> --keep-hierarchy
    setattr -mod -set keep_hierarchy 1 tmr_copy*
    synth_ecp5 -nowidelut -top <top> -json <netlist>

Without these two lines the copies merge, and ``check_tmr.py`` fails
because it finds no copy at all.

``tools/check_tmr.py <netlist>`` reads the yosys JSON, finds every
``g_copy[N].u_copy`` instance of a ``*_copy`` module, and checks for each
register that copies 0, 1 and 2 exist, that each bit of each copy comes from a
flip-flop of its own, and that the three copies drive disjoint nets. It
prints every register with its width and fails on a missing or merged copy,
or when it finds no copies at all.

The triplicated registers of each unit are gathered into groups of neighbouring registers of at
most ``COPY_GROUP`` (160) cells a copy. Each group gets three adjacent, disjoint boxes, one per
copy, and copy ``k`` of every register of the group, with its next-state logic (everything under
``g_copy[k].u_copy``), goes into box ``k``. Voters and consumers stay free, so no vote reaches
further than its group's boxes. A unit is a top-level instance (``u_registers``, ``u_clocks``,
``u_readout``), or a member of a floorplan region such as one receiver link, whose boxes then stay
inside that region.

``flow/copy_regions.py`` places each group's boxes where an earlier placement of the same netlist
(``COPY_SEED``) put the group's copies. In ``make full`` that placement is made once with
``PLACE_ONLY=1`` and without copy regions. The boxes are sized at ``COPY_FILL`` (0.8) for the tiles
that the copy's control sets need, starting from a square and growing until they hold it, and are
moved ring by ring away from their centre until they clear the boxes already taken. A site inside
a floorplan region counts only with the share that the region leaves free. The placers never
legalised region constraints at this fill, so by default (``COPY_LOCK=1``) the script binds every
copy cell to the free site of its box nearest its seed site, scaled into the box, and locks it,
and a copy that does not lock whole gets boxes 30 % larger. ``COPY_LOCK=0`` uses regions instead.
The settings are taken from the environment:

===============  =======  ======================================================
Setting          Default  Meaning
===============  =======  ======================================================
``COPY_SEED``    none     placed JSON whose copy sites the boxes follow
``COPY_GROUP``   160      cells of one copy in a group, 0 for one group per unit
``COPY_FILL``    0.8      share of a box's sites that its copy may use
``COPY_LOCK``    1        bind and lock every copy cell, 0 for region
                          constraints
===============  =======  ======================================================

The same script runs again before routing and reports the copy cells outside their boxes::

    COPY_SEED=build/clk/full/floorplan/placed.json flow/pnr.sh netlist.json lpf out 1
    python3 flow/check_tmr_sites.py out/routed.json --boxes out/copy_boxes.json

``flow/check_tmr_sites.py`` reads the placed or routed JSON and the boxes, and fails when a copy
cell is unplaced or outside the box of its copy, or when two boxes of a unit overlap. Without
``--boxes`` it checks the row stripes of ``flow/tmr_regions.py``, which the clocking trial and the
register file's out-of-context run still use.



Scrubber
--------

Every RAM word is a SECDED word (SECDED words), and reads through any port
are corrected on the fly, but a flipped bit stays in the
array until the word is written again, and a second upset in the same word
would make it uncorrectable. The scrubber reads every word of every RAM at
least once in 10 ms, writes back the corrected word when it finds a single
error, and counts what it finds. How it gets at a RAM depends on who else
uses the RAM's two ports, so there are three kinds.

==================  ===================================  ==========================
RAM kind            Datapath port                        Scrubbing
==================  ===================================  ==========================
Tables              port A, core_clk read at one fixed   ctrl_clk scrubber on port
                    phase of the frame                   B, shared with the host
Histograms          port A, core_clk read-modify-write   inside the read-modify-write,
                                                         plus a sweep in idle port A
                                                         cycles
History, readout    port A core_clk write, port B        sweep in idle port B cycles,
                    core_clk readout read                write-back through port A
==================  ===================================  ==========================

Pipeline
~~~~~~~~

A corrected read takes the three cycles of SECDED words, counted in the
port's clock. The scrubber has one word in flight. It reads the word at its sweep address, waits the
three cycles, and then either moves on (no error), writes back the corrected
word (one error), or counts the word as uncorrectable and moves on without a
write. A pending write-back is dropped, without a count, when something else
wrote the word after the scrubber's read, because the new data is correct
and replaces the error.

Counting
~~~~~~~~

A correctable error is counted when it is repaired, so each upset is counted
at most once. The datapath's own corrected reads of tables and of the history
count nothing, since the same word can be read thousands of times before the
scrubber reaches it. An error that a new write removes first is never
counted. An uncorrectable word cannot be repaired and is counted again on
every pass until it is rewritten.

==========================  =====  ==========================================
Register                    Width  Meaning
==========================  =====  ==========================================
corrected count, per unit   16     repairs, saturating
uncorrectable count, per    16     uncorrectable words seen, saturating
unit
last RAM                    8      RAM number of the last event
last address                10     word address of the last event
==========================  =====  ==========================================

Tables
~~~~~~

Port A belongs to the datapath, which reads on one fixed core edge of the
ten-edge frame. Port B runs on ctrl_clk, whose rising edges fall on the even
core edges, and is shared by the host (through the register bus) and the
scrubber. Each ctrl edge port B is given to one of them, in this order:

#. a host read, on any edge,
#. a host write, on an edge that allows writes,
#. the scrubber's write-back, on an edge that allows writes,
#. the scrubber's next read.

A port B write must not land within one core cycle of the port A read edge,
because a write that meets a read of the same word gives undefined read data
and we do not compare addresses across the two clocks. The window of one
core cycle is our assumption for mixed-clock EBR ports and is not taken from
a data sheet. With the read on core
edge 3, the ctrl edges on core edges 2 and 4 take no writes, and writes go
on edges 0, 6 and 8. A host write waits for the next allowed edge.

A host write to the scrubber's word between its read and its write-back
kills the write-back. The comparison covers the whole wait, including edges
on which the write-back was held back by the host or by the write window.

The register master leaves at least one ctrl cycle between accesses, so the
scrubber never waits more than a few edges. A word takes four ``ctrl_clk``
cycles when the host is quiet, a pass in about 2 ms, and at most eight. With
60 table numbers of at most 512 words a pass then takes at most
60 x 512 x 8 x 16 ns, about 3.9 ms.

Histograms
~~~~~~~~~~

The datapath updates a bin with a read-modify-write on port A. The read is
corrected like any other, the incremented value is written four edges later,
and that write repairs any error it saw, so the read-modify-write counts the
error itself. When a read-modify-write reads a bin whose earlier update is
still in the pipeline, it takes the newest result of that bin from the
pipeline instead of the RAM data and counts nothing, because the RAM data is
stale and its error belongs to the earlier update.

Bins that are not filled for a long time are scrubbed by a sweep in port A
cycles that carry neither a read nor a write of the datapath. The sweep reads
a bin, and writes back the corrected word on a later idle cycle. Its
write-back is dropped when a read-modify-write of that bin was in flight at
the sweep's read, or reads or writes that bin before the write-back. Without
this rule the plan's failing case returns: a bin holding 1000 with one
flipped bit is read by the scrubber, the datapath writes 1001, and the
write-back of 1000 loses a count.

The host reads bins through port B on ctrl_clk. A host read is held back for
one ctrl edge when a port A write of the same bin can fall on that ctrl edge
or on the core edge after it, and it yields to a pending sweep write-back of
the same bin, because a host that reads the waiting bin on every free edge
would keep the sweep from ever writing it back.

History and readout buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The datapath writes the history through port A, and the readout reads it
through port B, both on core_clk. The sweep reads through port B in cycles
without a readout read, and skips a cycle in which port A writes the sweep's
word, because a read meeting a write of the same word returns undefined data
and would be counted as an error. The corrected word goes back through port A
in a cycle without a datapath write, and not in a cycle in which the readout
reads the same word. A datapath write of the word after the sweep's read
kills the write-back.

The readout never reads the word that the datapath writes in the same cycle,
because it reads frames that were written long before.

The Murphi model of each RAM kind that checks these rules is described in
``doc/testbench.rst`` (Murphi models).


Register bus
------------

The host reaches every register of the image over gigabit Ethernet. The PHY
talks RGMII to the image, which answers ARP for its own address and takes
register requests on one UDP port. A request carries a list of reads and
writes of 32-bit registers at 16-bit word addresses, and the reply carries a
status for each of them. The image keeps the last reply it sent to each
client, so a request that the host repeats after a lost reply is answered
again and never executed twice.

The unit is built to survive one upset anywhere in its flip-flops or RAMs
without making a write that the host did not ask for and without sending a
reply that is wrong in a way the host cannot see. Every operation carries a
check code from the byte register that feeds the FCS to the access, the
executor that performs the accesses and forms the replies is triplicated,
and every reply carries a UDP checksum formed by the executor (see
Protection of the register bus below).

Structure
~~~~~~~~~

The unit spans three clock domains.

=============  ==========================================================
Clock          Logic
=============  ==========================================================
eth_rx_clk     RGMII receive (IDDRX1F), MAC receive with FCS check, frame
               parser and checks, write side of the event FIFO
eth_tx_clk     request FIFO, request engine, saved replies, ARP and reply
               builder, MAC transmit with FCS, RGMII transmit (ODDRX1F)
ctrl_clk       register master
=============  ==========================================================

The parser works on the fly and writes only the fields that the engine needs
(client MAC, IP and port, session, sequence and the operations) and their
check codes into the request FIFO. A frame is committed to the FIFO three cycles after its last
byte, once the FCS and every check have passed, and is rolled back otherwise,
so the engine never sees part of a frame. The parser's frame start, byte
and commit events cross into eth_tx_clk through a sixteen-entry event FIFO,
and the request FIFO is written and read on eth_tx_clk, its writer taking
the events from a register behind the event FIFO. That keeps
eth_rx_clk off the EBR clock pins, which only eight of the device's global
lines can reach (Clock tree in the device). Sixteen entries cover the eight-cycle round
trip of its pointers at one event a cycle, and the two clocks differ by a few
hundred ppm at most, so the event FIFO does not fill in normal operation. If it does, the event is
lost and the rest of its frame is dropped up to the next frame start. The
command FIFO carries one operation at a time to the register master and the
response FIFO brings its status and read data back. The event, command and
response FIFOs are dual-clock FIFOs with Gray-coded pointers and two-flop
synchronizers.

===================  ========================================================
Module               Job
===================  ========================================================
regbus_top           pins, DDR I/O registers around regbus_core
regbus_rgmii_rx/tx   IDDRX1F and ODDRX1F, one byte a cycle
regbus_rx            preamble, FCS, ARP, IPv4, UDP and request checks
regbus_frame_fifo    request FIFO with commit and rollback, SECDED words, sweep
regbus_engine        request handling, saved replies, reply and header RAMs and
                     their sweep, control state triplicated
regbus_tx            reply builder, IPv4 checksum, FCS, inter-frame gap
regbus_cdc_fifo      event, command and response FIFOs in flip-flops
regbus_master        register master with its timeout, triplicated
===================  ========================================================

The transmit clock pin is driven by an ODDRX1F from the 90 degree copy of
eth_tx_clk, so its edges fall in the middle of the data eye. On receive we
expect the PHY to delay its clock by 2 ns (RGMII-ID mode), so the IDDRX1F
samples with eth_rx_clk directly.

Addresses
~~~~~~~~~

The board's MAC and IP addresses come in on ports. They are tied to
the ``MAC_HIGH``, ``MAC_LOW`` and ``IP_ADDRESS`` registers.

===================  ===============================================
Item                 Value
===================  ===============================================
UDP port             as ``doc/interface.rst`` gives it, requests and replies
ARP                  requests for the board's IP get a reply
ICMP                 not answered
IPv4 options         none accepted, none sent
Fragments            dropped, replies are sent with DF set
UDP checksum         checked when not zero, always sent
IPv4 header          checksum checked, and generated for replies
===================  ===============================================

The board never sends an ARP request. Replies go to the MAC, IP and port
that the request came from. The address inputs are synchronized bit by bit
into both Ethernet domains, so a frame that is in flight while they change
may be dropped or answered from the old address.

Packet format
~~~~~~~~~~~~~

Every field is big-endian. A request and its reply share the header layout.

======  =====  ================  =============================================
Offset  Bytes  Field             Value
======  =====  ================  =============================================
0       2      magic             0x5A54
2       1      version           1
3       1      type              1 request, 2 reply
4       4      session           chosen by the host, echoed in the reply
8       4      sequence          chosen by the host, echoed in the reply
12      1      count             operations that follow, 1 to 64
13      1      packet status     0 in a request, see below in a reply
14      2      reserved          0
======  =====  ================  =============================================

Each operation takes 8 bytes, in a request as in its reply.

======  =====  =========  ====================================================
Offset  Bytes  Field      Value
======  =====  =========  ====================================================
0       1      code       1 read, 2 write
1       1      status     0 in a request, operation status in a reply
2       2      address    register word address
4       4      data       write data, or read data in a read's reply
======  =====  =========  ====================================================

A request with N operations has a UDP payload of exactly 16 + 8 N bytes.
An executed reply has the same length, and every other reply is the 16-byte
header alone. A write's reply echoes the write data, and a read that was not
done returns zero.

The packet status says whether the operations were executed (0) or none
was (1 stale, 2 malformed, 3 interrupted, 4 busy), and each operation of an
executed reply carries its own status. Both sets of codes, with what a host
does about each, are listed in ``doc/interface.rst`` (Register access).

Operations run one after another in the order of the request. An operation
that fails does not stop the ones after it, because each has its own status.
The exception is a refused operation, which refuses every later one of the
request too, because a later write may depend on an earlier one (a table load
through ``TABLE_DATA`` with auto-increment, for example).

Hosts and sessions
~~~~~~~~~~~~~~~~~~

A host program picks a random session identifier when it starts and numbers
its requests 1, 2, 3 and so on within that session. It sends one request,
waits for the reply whose session and sequence match, and resends the same
bytes after a timeout. Replies with another session or sequence are stale
copies and are thrown away. To retry an operation that failed, the program
sends it again under a new sequence number, because the old one will only
bring back the saved reply.

Repeats
~~~~~~~

The image keeps the last reply it sent to each client, a client being one IP
address and UDP port. A request is handled by these rules, in order:

#. If the client address, client port, session and sequence all match the
   saved reply of that client, the saved reply is sent again and nothing is
   executed. If that request was cut short, the reply is interrupted.
#. If the client and session match and the sequence is older than the saved
   one, a stale reply is sent and nothing is executed. Older means that the
   saved sequence minus the new one, modulo 2^32, lies between 1 and 2^31 - 1.
   A request of the client's previous session is stale too.
#. If the client has no slot and none can be taken, a busy reply is sent and
   nothing is executed.
#. Otherwise the request is executed, and its reply is sent and saved for
   that client.

The saved replies have four slots. A client's slot is held for 1.06 to
1.07 s after its last request (127 ticks of 2^20 eth_tx_clk cycles). A
client with no slot takes a free slot, or else one whose hold time has run
out, and a request of a new client that finds all four slots held is
answered busy and not executed. Any number of hosts therefore keeps full
repeat protection as long as a host's repeats reach the board within a
second of each other, and a fifth host waits until a slot is free.

The session is what makes a restarted program safe. Take a configuration
script that writes a threshold with sequence 1 and exits, and is then run
again with a new threshold, again with sequence 1. With sequence numbers
alone, the second write would match the saved reply and be dropped while the
script is told it succeeded. The new session makes it a new request.

Each slot also keeps the client's previous session for rule 2, so a delayed
request of a finished program that arrives after the next program on the same
address and port has started is ignored. The protocol assumes only that the network holds no
packet across two restarts of a program, because a request of the session
before the previous one is taken for a new session and executed.

A slot is taken and marked before the first operation of its request is
sent, and it is marked done when the reply is formed. The saved replies survive an
eth_tx_clk reset. A repeat of a request that is not marked done was cut short
by such a reset or by a lost record, and it is answered interrupted without
running anything. The host then knows that some of its operations may have
been done and sends what it still needs under a new sequence number.

Domains in reset
~~~~~~~~~~~~~~~~

An operation whose register domain is in reset gets status 1 and is never
executed. The register master learns this from the error input, which comes
with the acknowledge. When the register master itself is in reset, the
engine answers every operation of the request with status 1 without sending
anything to ctrl_clk. The reply is saved like any other, so a repeat gets
the same statuses.

Malformed packets
~~~~~~~~~~~~~~~~~

A frame is dropped without a reply when any of these fails: the FCS, the
EtherType (0x0806 or 0x0800), the destination MAC (the board's, or broadcast
for ARP), the IPv4 version, header length of 20 bytes, header checksum,
fragment fields, destination IP, protocol 17, the UDP destination port, the
UDP checksum when it is not zero, the UDP length against the IPv4 length,
a payload of at least 16 bytes, the magic, the version and the type. We
cannot trust the source of such a frame, so we stay silent.

A request that passes these checks but has a count of 0 or above 64, a
payload length other than 16 + 8 N, an unknown operation code, or nonzero
reserved or status fields gets a reply with packet status 2 and no
operations. Nothing is executed, and the saved reply of that client is left
as it was.

Frames that arrive while the request FIFO is full are dropped, and the host
sees them as lost. The FIFO holds 1024 words, which is two of the largest
requests (471 words of record each, see Protection of the register bus).

Memories
~~~~~~~~

Every EBR memory holds one byte per 18-bit SECDED word, and every read is
corrected. A read takes four cycles (array, output register, syndrome,
correction).

=================  ===========  ====================  ===========================
Memory             Size         Written by            Scrubbing
=================  ===========  ====================  ===========================
request FIFO       1024 words   eth_tx_clk, per byte  one word every 256 cycles
                                                      outside the live window,
                                                      2.1 ms a pass
reply RAM          2048 words   eth_tx_clk engine     one word every 256 idle
                                                      cycles, together with the
                                                      header RAM 4.7 ms a pass
header RAM         256 words    eth_tx_clk engine     with the reply RAM
=================  ===========  ====================  ===========================

The reply RAM holds four slots of 64 entries of 8 bytes. The header RAM holds
the saved header of each slot in two banks of 32 words, of which 22 are used:
client IP (offsets 0 to 3), port (4, 5), session (6 to 9), previous session
(10 to 13), sequence (14 to 17), count (18) and entry sum (19 to 21), most
significant byte first. The sweep counts the two RAMs as one space of 2,304
words, the header words above 2047. It only runs while the engine is idle,
and a write-back is dropped if the engine left idle after the sweep's read.
Under back-to-back requests the sweep waits. Corrected and uncorrectable
words are reported as single-cycle pulses on ctrl_clk with the memory (0
request FIFO, 1 reply and header RAMs) and the low 11 bits of the word
address, so header word n is reported as reply word n. A live word of the
request FIFO is read once and a dead one is swept, so an error is reported
once unless the writer overwrites the word first. An uncorrectable reply or
header RAM word is reported on every pass.

Resets
~~~~~~

Each domain of the unit has its own synchronous reset. A FIFO is held empty
while either of its sides is in reset, and neither side accepts a transfer
until both sides are out of reset. A side counts as in reset for 32 of its
own cycles after its reset input falls. It clears its pointers halfway
through that time, so its peer always sees it leave before the pointers move
and sees the cleared pointers before it comes back, for peer clocks down to a
sixth of its own rate. The request FIFO reader never clears its pointer and
takes new records in the second cycle after its reset ends, because it
registers its reset once to keep the reset net off its head pointer.

=============  ===============================================================
Reset          Effect
=============  ===============================================================
eth_rx_clk     the frame being received is dropped, the request FIFO empties,
               a request still being read from it is abandoned without a
               reply, and a frame whose start of frame delimiter arrives in
               the 54 cycles after the reset is dropped (32 for the event
               FIFO's writer, two for the synchronizer and 32 eth_tx_clk
               cycles for the request FIFO's writer, less the twelve cycles
               in which a frame start passes the parser's two input
               registers, crosses the event FIFO and passes the register
               behind it)
eth_tx_clk     a request being executed is abandoned without a reply and
               its repeat is answered interrupted, a frame being sent is cut
               short, the saved replies are kept
ctrl_clk       the register master stops, operations not yet sent get status
               1, an operation in flight gets status 2
=============  ===============================================================

The saved replies are cleared only by the first eth_tx_clk reset after
configuration, which a single flip-flop (``powered_up``, starting at zero
like every flip-flop of the device) tells apart.

Register master
~~~~~~~~~~~~~~~

The master runs one access at a time on ctrl_clk.

===================  =========  ===============================================
Port                 Direction  Meaning
===================  =========  ===============================================
req                  out        access pending, held until ack or timeout
write                out        1 for a write, stable while req is high
address[15:0]        out        register word address, stable while req is high
write_data[31:0]     out        stable while req is high
ack                  in         one cycle, ends the access
read_data[31:0]      in         valid with ack on a read
error                in         valid with ack, the addressed domain is in reset
===================  =========  ===============================================

The register file raises ack only while req is high (Bus). The master drops
req for at least one cycle after every ack or timeout, so a late ack can
never be taken for the next access.

Protection of the register bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser makes the packet checks (FCS, IPv4 and UDP checksums) on the
bytes as they arrive. The bytes that the engine executes then pass single
registers and FIFOs (the byte and event registers, the event FIFO, the
request FIFO's read pipeline), where an upset is invisible to those checks,
and a request with a zero UDP checksum is not checked end to end at all.
Each operation therefore gets a check code of its own, which travels with it
to the access.

The codes are CRC-12 with polynomial 0x80F, starting value 0xFFF, taken most
significant bit first. The parser forms them from its input byte, which
passes two registers after the IDDRX1F register and also feeds the FCS,
with a byte counter of its own, so an upset in the parser's counters or in
the byte register behind it leaves the stored bytes and their code
disagreeing. An upset in the input registers spoils the FCS check.

=================  ==========================================================
Code               Taken over
=================  ==========================================================
header code        the 21 stored header bytes of a request (client MAC, IP
                   and port, session, sequence, count), or the 10 of an ARP
                   request (client MAC and IP)
operation code     starts from the header code, then the operation's number
                   (0 to 63) as one byte and its 8 bytes as sent (code,
                   status, address, data)
=================  ==========================================================

Starting from the header code ties an operation to its request and its place
in it, so an operation of an older record that a pointer upset shows again
fails its check. The record in the request FIFO is one word per byte, with
the four spare data bits used for the codes and the write flag:

==============================  =====  =========================================
Part                            Words  Contents
==============================  =====  =========================================
kind                            1      written at the commit
client MAC, IP, port            12     as received
session, sequence, count        9      as received
header code                     1      12 bits
each operation                  7      address (2), data (4), code; the first
                                       word has bit 8 set for a write
==============================  =====  =========================================

A request of N operations takes 23 + 7 N words, 471 at most, and an ARP
record 12. An operation's code is ready one byte after its last one and is
written in the slot of the next operation's code byte, which is not kept.
One byte slot in eight stays free, so the event FIFO still takes an
eth_rx_clk a few percent fast, which a 16-bit code in an eighth word would
not.

The polynomial is (x + 1)(x^11 + x^2 + 1), and x^11 + x^2 + 1 is primitive
with period 2047. Over a header of 168 bits and an operation of 72 bits the
code therefore detects every error of up to three bits, every error of odd
weight and every burst of up to 12 bits. One upset in a byte or event
register, an event FIFO entry or the request FIFO's read registers flips one
bit of one word and is always detected, and a request FIFO word corrects it
anyway. An upset in a control flip-flop of the single path, a parser
counter or a FIFO pointer, can drop, repeat or shift words. Such a pattern
passes with probability 2^-12 (1 in 4,096), and most of them also spoil the
record's length or kind.

The engine and the register master keep their state in
``tmr_load_register`` copies, each loaded from the next state computed from
the voted copies. The engine's state is one-hot, so every state decode is
one voted bit. The loads of the command's address and data registers (byte
shift, response, clear) are formed from the next state a cycle ahead and
kept in a three-bit ``tmr_load_register`` of their own, so those registers
load through a short select of voted bits. Fields that are loaded once or a few times in a request and
then only held (the client IP and port, session and sequence, the command's
address and data, the saved sequence and session that the lookup finds, and
the master's copy of the command) take the vote back while they hold, so an
upset copy heals in the next cycle. Holding by the flip-flop enable instead
would save the load multiplexer, but an upset copy would then stay different
until the end of the request. The engine shifts each field into its own voted register as
its bytes are taken, feeds its running header code from its byte register
and compares it with the stored header code before the client lookup. A
record that fails is dropped without a reply and the FIFO is flushed, because the record's length and the reply address are then in
doubt, and the host repeats. For every operation the engine computes the
code again from its voted command registers (write flag, address, data,
operation number and header code) and compares it in the three cycles
before the operation is sent to the master. When it differs from the stored
code, the operation and every later one of the request are refused.

The saved flags (taken, done, previous session valid), the hold times and the
bank of each slot are triplicated, and the headers are in the header RAM.
The lookup reads the current bank of all four slots, 128 words, one a cycle,
through three voted copies of the SECDED check, and compares each byte with
the request a cycle after it arrives. A slot with an uncorrectable word in
its 22 used words counts as free and matches no client. An executed request
writes its header (offsets 0 to 17) into the slot's other bank and switches
the slot to that bank in the cycle after the last write, together with its
taken flag, so a reset or an upset during the writes leaves the old header
in force. The count and sum are written into the new bank before the slot
is marked done. The previous session written is the slot's session when the
session changes, its previous session otherwise.

The command and response FIFOs are single. A command carries a 4-bit tag
and even parity, and the master takes it from its voted registers only if
the parity holds and the tag is 1 to 8 ahead of the last tag it took (any
tag after a ctrl_clk reset). The master registers this check for a cycle
before it acts on it. The FIFO still holds the last four commands, so
one that a pointer or synchronizer upset shows again is 0 to 3 behind and is
refused without an access. The response carries the tag back with parity.
The engine registers the response once in plain flip-flops after the FIFO,
where an upset is caught by the parity or the tag as in the FIFO itself.
It then checks the parity as it takes the response into its voted
registers, takes only a response with its current tag, treats a parity
error as an aborted operation, and gives up on a response after 4,095
eth_tx_clk cycles (33 us, against about 5 us for a timed-out access).

Every reply carries a UDP checksum that the engine forms from its voted
state: the pseudo header, the header and the sum of the operation entries,
which it keeps for each slot in the header RAM. An upset in the transmitter
or in the reply RAM's read pipeline spoils the frame after the checksum was
formed, so the host drops it and repeats. The engine waits at most 4,095 cycles for the
transmitter to finish, because an upset in the transmitter's state can lose
the frame without ever raising ``send_done``. ARP replies carry no checksum
of their own.

The request FIFO's live words lie between the reader's head and the
writer's pointer, and each is read and corrected exactly once. The sweep
reads one word every 256 cycles in which the engine leaves the read port
free, 2.1 ms for the 1,024 words, and writes corrected words back through
the writer's port when the writer leaves it free. Its writer runs while the
engine is idle, so the sweep must never put an old byte over a new one:

* it reads only words outside the live window,
* it checks the window a cycle before the read and skips the word at the
  write pointer and the one after it, which the writer can take in that
  cycle and in the cycle of the read, and
* it drops its write-back whenever the writer has written anything since
  the read, because the word may have joined the window since.

A dead word is written again before anyone reads it, so the sweep's purpose
is to count and clear upsets in the FIFO while it carries no traffic.

Protected state
^^^^^^^^^^^^^^^

A register of the unit is protected state when one upset in it could make an
access that the host did not ask for or an altered one, make a reply wrong in
a way that the host accepts, stop the unit until a reset, or lose what is
saved for a repeat. Protected state is triplicated. A register whose upset
can only make a check fail may be single, because the fields it checks are
voted. The upset then ends in a dropped record, a refused or aborted
operation or a reply that fails its UDP checksum, and the host repeats. For
a single check register to pass something it should refuse, the data it
checks would have to be wrong as well, which takes a second upset.

The engine keeps its protected state in ``control_t`` and its check state in
``single_t``, a plain register cleared by the eth_tx_clk reset. The check
state is:

===================================================  ====  ====================================================
Fields                                               Bits  An upset ends at worst in
===================================================  ====  ====================================================
``taken``, ``nibble``, ``marked``, ``feed``,         15    the same as an upset in the request FIFO's read
``record_broken``                                          registers, because each byte is used in the cycle
                                                           after its take. A wrong write flag fails the
                                                           operation code, and a false broken flag drops the
                                                           record.
``header_check``, ``header_code``, ``header_match``  25    a failed header compare, so the record is dropped,
                                                           or the refusal of every later operation
``op_code``, ``check_head``, ``check_address``,      73    a refused operation. The low byte of ``op_code``
``check_data_high``, ``check_data_low``,                   also carries the operation bytes into the command
``check_body``, ``code_match``                             registers, and a wrong byte there fails the code.
``command_address_parity``,                          4     a command that the master refuses
``command_data_parity``, ``command_parity``
``udp_length_high``, ``term_value``, ``reply_sum``   47    a reply that fails its UDP checksum. The repeat
                                                           forms the sum again.
``response_seen``, ``response_ok``                   2     an aborted operation, at once or after the wait
                                                           of 4,095 cycles
Total                                                166
===================================================  ====  ====================================================

A one-bit change of a checksum term or of the 24-bit sum always changes the
folded ones' complement sum, and the transmitter sends 0xFFFF in place of a
zero checksum, so such a reply is never taken for one without a checksum.

Everything else in ``control_t`` (355 bits) stays triplicated:

=================================================  ===============================================================
Fields                                             Why they are protected
=================================================  ===============================================================
``state``, the fetch counters and pointer,         A wrong step drops, repeats or shifts words, which the codes
``record_end``, ``op_words``                       catch only with probability 1 - 2^-12, and a wrong release
                                                   pointer misaligns the request FIFO. A one-hot state left
                                                   with no bit set would stop the engine until a reset.
``kind``, ``op_count``, ``op_index``,              They decide the command, the entry address and the length of
``last_op``, ``op_write``, ``refused``,            the reply after the code was checked. The command parity is
``ctrl_alive``                                     formed from ``op_write``, so a flip a cycle before the
                                                   handover would reach the master with a good parity.
``op_status`` and the ``store_`` fields            An entry is written and summed from the same register, so a
                                                   wrong byte would be saved with a matching checksum.
``entries_sum``                                    It is saved with the header. A wrong sum fails the checksum of
                                                   every repeat, and the request is never answered.
``reply_count``, ``reply_status``                  They set the length of the frame after the sum is formed, so
                                                   the checksum catches a change only by chance.
``term_select``, ``wait_cycles``, ``waited``,      An empty term select never ends the sum, and an early end of
``send``                                           the send wait hands the transmitter's descriptor and read port
                                                   to the next request in mid-frame.
``response_good``, ``response_held``               They are taken as the operation's status and read data in the
                                                   cycle after their parity check.
the lookup (``scan_`` fields, ``client_ok``,       They decide between a repeat, a stale, a busy and a new
``session_ok``, ``previous_ok``, ``slot_bad``),    request and pick the header bytes that are saved. A wrong
the classification, ``slot``, ``take_slot``,       decision runs a repeat again.
``header_select``
=================================================  ===============================================================

The engine's other triplicated registers stay as they were, because each of
them feeds an access, the lookup or a write into the reply and header RAMs:
the held request fields, the saved flags and hold times, the reply RAM
sweep, the decision enables, the loads of the command registers and the
header check. So does the register master's state.

Single flip-flops of the unit, and why they may stay single:

* The engine's check state, as listed above.
* The parser, the event FIFO and the request FIFO's pointers and read
  pipeline are covered by the check codes, so an upset there ends in a
  refused operation or a dropped record.
* The transmitter and the reply RAM's read pipeline are covered by the UDP
  checksum of the reply.
* The output registers of the reply and header EBRs, where an upset flips
  one bit of a word before its check, which SECDED corrects.
* The command and response FIFOs are covered by the tags and parity, and so
  is the master's read result, whose parity is taken into the master's
  voted state as the result is loaded.
* The client MAC in the engine, which only addresses the reply. An upset
  sends the reply elsewhere, and the host repeats the request.
* The address synchronizers and the ECC event path are refreshed every
  cycle or report only.
* ``powered_up``, whose upset at most clears the saved replies at the next
  eth_tx_clk reset.

Timing and size
~~~~~~~~~~~~~~~

``regbus_core`` is timed out of context by ``flow/ooc.sh`` with every clock
at 167 MHz, without the DDR I/O registers, which need pads. The area and
timing of each version are recorded in ``runs/ooc-regbus.md``.

A triplicated bit that is loaded every cycle costs a voter and, when it
holds, a load multiplexer, about two LUT4. The saved headers therefore live
in the header RAM, and only the 278 held bits of the request fields and the
master's command keep their multiplexers, because each copy must take the
vote back to heal.

Paths between the clocks are not timed by nextpnr, and every one of them goes
through a two-flop synchronizer of a Gray pointer, an alive level, a
quasi-static address or a toggle.

The Murphi models of the request protocol and of the request FIFO's sweep
are described in ``doc/testbench.rst`` (Murphi models).


Input history and readout
-------------------------

The readout unit (``rtl/readout/``, top ``readout``) keeps the last 512
frames of link content and results, copies a window of frames around every
accepted frame into a readout buffer, and streams the buffered events to the
readout link, one 52-bit block per frame. Everything runs on ``core_clk``
(125 MHz, ten cycles a frame). The stored data is single and protected by
SECDED. The pointers, the accept queue and the state machines are
triplicated with ``tmr_load_register`` (see `Protection`_).

Frame records
~~~~~~~~~~~~~

A frame record has three parts, because the link content, the lane results
and the decision of a frame reach the unit at different times. Each part
starts with a tag word that holds a present bit and bits 19 to 9 of the
part's frame number. The low nine bits of the frame number are the history
address, so the tag and the address together name the frame exactly. A part
whose tag does not match the frame asked for is treated as absent.

.. table:: Record parts

   ========  =========================================  ====  =====
   Part      Contents, from the top                     Bits  Words
   ========  =========================================  ====  =====
   link      present, ``frame[19:9]``, ``unusable``     953   80
             (13), ``axial`` (208), ``stereo`` (720)
   result    present, ``frame[19:9]``, ``lane`` of      232   20
             ``frame_result_t`` (220)
   decision  present, ``frame[19:9]``, ``decision_t``   64    6
             (52)
   ========  =========================================  ====  =====

In the link part, axial link ``a`` sits at ``axial[52 a +: 52]`` and stereo
link ``l`` at ``stereo[90 l +: 90]``, as in ``aligned_frame_t``, so axial link
3 and stereo link 7 are at the top of their fields, each body as received.
The result part holds four lanes of 55 bits, lane 3 at the top, and each lane
holds the fields of ``lane_result_t``, from the top:

.. table:: Lane of the result part

   =================  ======  =================================================
   Field              Bits    Contents
   =================  ======  =================================================
   ``track_valid``    1       a valid track on a usable axial link
   ``time_ns``        9       track time in ns, zero without a track
   ``fit_valid``      1       the lane has a fit
   ``z0``             16 s    z units, zero without a fit
   ``cot_theta``      12 s    1/256 units, zero without a fit
   ``hit_mask``       4       bit ``j`` for superlayer ``j``
   ``segment_index``  4 x 3   index ``m`` of the segment chosen in each
                              superlayer, superlayer 3 at the top, zero for a
                              superlayer outside the hit mask
   =================  ======  =================================================

Each part is padded with zeros to whole words. Word ``w`` of a part with
``W`` words holds bits ``12 (W - w) - 1`` down to ``12 (W - w - 1)``, so word
0 is the tag word. A frame brings 1,233 bits of content, which take 106
words of 12 data bits, or 1,908 stored bits.

The record is spread over 14 banks, so that many words can be written in one
cycle. Each bank stores up to eight words (slots) of every frame.

.. table:: Banks

   =========  ========  ======================  =====  ============
   Banks      Part      Word in bank b, slot s  Slots  EBR per bank
   =========  ========  ======================  =====  ============
   0 to 9     link      ``10 s + b``            8      4
   10, 11     result    ``8 (b - 10) + s``      8      4
   12         result    ``16 + s``              4      2
   13         decision  ``s``                   6      3
   =========  ========  ======================  =====  ============

Input history
~~~~~~~~~~~~~

A history bank address is ``{slot[2:0], frame[8:0]}``. The EBRs of a bank
are stacked in depth, EBR ``slot[2:1]`` holding word ``{slot[0],
frame[8:0]}``. The history takes 512 x 106 = 54,272 words, which is exactly
53 EBRs of 1024 x 18.

Each part has its own writer, which takes the part with its own strobe and
frame number, so the parts may arrive at any phase of the frame and in any
order. On the strobe the writer captures the part and then writes one slot
of each of its banks per cycle, from the highest slot down to slot 0. The
tag word goes last, so a part that a reset cuts short never shows a
matching tag.

.. table:: Part writes

   ========  ======================  ======  =======================
   Part      Strobe                  Cycles  Banks written per cycle
   ========  ======================  ======  =======================
   link      ``aligned.valid``       8       10
   result    ``frame_result.valid``  8       2, then 3
   decision  ``decision_valid``      6       1
   ========  ======================  ======  =======================

A frame brings 106 words in ten cycles, 10.6 a cycle, and the 14 write ports
take up to 14. The writes of a part take the eight (or six) cycles after its
strobe, so a strobe may come at most once every eight cycles. The link and
datapath units give one strobe a frame, which meets this at any relative
phase, and every write port is then free for at least two cycles a frame.

The copy of a frame waits for all three of its parts. We assume that the
result and the decision of a frame arrive within 32 frames of its link
content. With the plan's latencies (result about 40 cycles after the aligned
frame, decision five cycles after the result) the decision part of frame N
is complete about five frames after its link part. A part that has not
arrived 32 frames after the link part is sent as absent.

Every bank registers its commands next to its EBRs, because the banks are
spread over the device. The read address, repair word and write address are
the same for many banks, so they are held in a ``kept_register`` per bank,
which synthesis cannot merge into one register for all banks. A buffer bank returns its raw word with its syndrome
four cycles after a command reaches it. The stages are the command register,
the EBR address register, the EBR output register, and the syndrome
registered beside the raw word. That register is cleared in every cycle in
which no read of the bank returns. The buffer is read one bank at a time,
by the sender or by its sweep, so the buffer ORs its fourteen banks into
one register, which both readers share and correct in the next stage. A
history bank has several EBRs and registers its EBR select before the
syndrome, so its word and syndrome take five cycles. The copy reads all
fourteen history banks at once, so every history bank also corrects its
word, in a sixth stage. The history sweep reads only in cycles in which the
copy does not, so the history ORs its banks for the sweep in the same way,
and the sweep corrects the word itself like the buffer's readers. The
ORed register replaces two 14-way multiplexers of 24 bits in the buffer
and one in the history. The writes of
the part writers and the reads of the copy pass four more registers on the
way, so that the scrub sweep can see them three cycles ahead (see
`Scrubbing`_). The copy's writes into the buffer pass five, its own output
register and the same four. The sender's reads and the sweep's own commands
pass one register.

.. table:: Read latency, from the request to the corrected word

   ==============  =======  ===============================================
   Reader          Cycles   Path
   ==============  =======  ===============================================
   copy, history   10       4 owner registers, history bank (6)
   sender, buffer  6        1 register, buffer bank (4), OR of the banks (1)
   sweep, history  7        1 register, history bank (5), OR of the banks (1)
   sweep, buffer   6        1 register, buffer bank (4), OR of the banks (1)
   ==============  =======  ===============================================

The correcting stage after the OR is the same as a history bank's, so we
have 17 correcting stages (14 history banks, the sender and the two sweeps)
in place of 28.

Each syndrome bit is an XOR of up to nine word bits, two LUT levels. With
the output register in use the EBR gives its data 0.72 ns after the clock,
so these two levels fit behind it, and the correcting stage only matches
the registered syndrome against the columns and flips the bit. The flags
``corrected`` and ``uncorrectable`` are functions of the six syndrome bits
and come out with the word. The table RAMs (``rtl/common/ecc_table_ram.sv``)
run their EBRs without the output register, so they copy the word into fabric
flip-flops with no logic in between and decode it whole in the correcting
stage. Those flip-flops can be placed beside the EBR, which may be far from
its readers.

In synthesis every EBR is a ``DP16KD`` instance with its output register in
use (``REGMODE_B = "OUTREG"``). Memory inference leaves that register out,
and without it the EBR's 4.3 ns from clock to data leaves too little of the
6 ns at 167 MHz for the route to the next register. ``read_slang`` gets the
primitive's ports from ``rtl/readout/dp16kd_blackbox.sv``. The unit's
out-of-context runs are in ``runs/ooc-readout.md``.

Accepts
~~~~~~~

An accept arrives as ``accept_valid`` with the low 12 bits of the accepted
frame number. It is registered, compared with the newest link part written
up to the cycle before, and takes a buffer slot on the third clock edge
after the strobe. With ``age =
newest[11:0] - accept_frame`` read as a signed 12-bit number, the accept is a
history miss when no link part has been written since reset, when ``age >
500``, or when ``age < -16``. An accept for a frame up to 16 frames ahead of
the newest link part is legal and waits for it.

The buffer has 16 event slots. Every accept takes the next free slot at
once, a miss included, and its queue entry holds the 12-bit frame number
and the miss flag. When all 16 slots are taken, the accept is dropped and
counted twice: in the 16-bit saturating ``skipped_count``, and in a 6-bit
saturating count that goes out, and is then cleared, with the next event
header that leaves. ``events_waiting`` gives the number of slots in use.

Copy into the buffer
~~~~~~~~~~~~~~~~~~~~

The copy takes the slots in order. It first rebuilds the 20-bit accepted
frame number ``A``, the number nearest the newest link frame with the same
low 12 bits, reads the window registers and writes the event descriptor.
Then, for each frame ``F`` from ``A - before`` to ``A + after`` (record 0 to
6 of the slot), it waits until the three parts of ``F`` are written and
copies the record. Each cycle it reads one slot of every history bank, and
ten cycles later it writes the corrected words into the same banks of the
buffer. A word that is uncorrectable is copied unchanged, so the sender
sees it too. The window registers are sampled when the copy of an event
begins, so they should be changed only while ``events_waiting`` is zero.

A frame that is more than 509 frames older than the newest link frame, or
more than 32 frames ahead of it, is not read, because its slots could be
rewritten while the copy runs. Its record gets tag words of zero, and the
event shows all three of its parts absent. For example, take an accept at
age 500 with a window of three before and three after, which finds the copy
idle. The oldest frame is at age 503 when its record is decided, and the
newest (age 497 at the accept) is decided 114 cycles after the copy starts,
at an age of at most 509, so the whole window is copied. One more cycle per
record would make that last decision depend on the phase of the accept.

A buffer address is ``{event slot[3:0], record[2:0], slot[2:0]}``, so each
bank is one EBR and the buffer takes 14 EBRs. A window has at most seven
frames, and record 7 of every event slot holds the descriptor in slot 0 of
banks 0 to 2: ``{miss, before[1:0], after[1:0], A[19:0]}`` followed by 11
zero bits.

A record takes 18 cycles. The read of slot 0 goes out with the decision,
the other seven reads follow, and the last write comes ten cycles after the
last read. The copy moves to the next frame as soon as the last read of a
record is out, so the registered completeness checks of that frame are
settled when the last write is done, and the next decision follows at
once. The first record waits two cycles for its checks, and so does a
record after an absent one. An event adds four cycles to load its queue
entry and write the descriptor, and one to rest after its last record. Once
its frames are complete, a five-frame event is copied in 97 cycles
(0.78 us) and a seven-frame event in 133 cycles.

A miss event takes ten cycles, because its slot is handed to the sender
only when the descriptor has passed the five write registers. The sender
can read the descriptor three cycles after the hand-over, and without the
wait that read could meet the write of the same word. A normal event is
handed over after its last record, long after its descriptor was written,
and the sender reads its records at least two frames later.

The copy keeps the copy pointer in its own triplicated state, so the queue
only reads it. The copy sees a waiting event through a triplicated flag of
its own, registered from the allocation pointer, and rests a cycle after
every event so that the flag has seen the new copy pointer. The sender
likewise takes the copy pointer into a triplicated register, a cycle late,
so that both decide on local state. The queue writes an entry a cycle after
its allocation, which the copy cannot see earlier. The queue entry reaches
the copy through two registered 4:1 stages, which costs every event one
cycle. The arithmetic on frame numbers (the accepted frame, the first frame
of the window, the next frame) is registered in the copy ahead of use, and
so are flags for the cycle counts that end a step and for the last record
of the window, so no adder or compare sits in front of the triplicated
state.

Event format
~~~~~~~~~~~~

An event is a header block, one record per window frame and a trailer. A
record is a frame block followed by 27 data blocks (20 link, 5 result and 2
decision blocks), each carrying four 12-bit words of its part, the lowest
word at the top. The second decision block carries words 4 and 5 and two
zero words. The data blocks of an absent part carry zeros. An event of ``W``
frames is ``28 W + 2`` blocks, and a miss event is two.

Every block starts with a 4-bit kind.

.. table:: Readout blocks

   ========  ====  ===========================================================
   Block     Kind  Fields after the kind, from the top (bits)
   ========  ====  ===========================================================
   header    A     accepted frame (20), before (2), after (2), history miss
                   (1), skipped (1), event number (8), skipped count (6),
                   blocks that follow (8)
   frame     5     frame number (20), link present (1), result present (1),
                   decision present (1), record (3), zero (22)
   link      1     four link words (48)
   result    2     four result words (48)
   decision  3     four decision words (48)
   trailer   C     accepted frame (20), event number (8), uncorrectable (1),
                   zero (19)
   ========  ====  ===========================================================

``skipped`` is set when one or more accepts found the buffer full since the
previous header left, and the skipped count says how many. The event number
counts events sent, modulo 256, so a receiver can tell a lost event from a
skipped accept. ``uncorrectable`` is set when any word read for the event
(descriptor and tag words included) was uncorrectable. A descriptor that is
uncorrectable or has spare bits set turns the event into a miss event with
``uncorrectable`` set in its trailer.

The header carries the rebuilt 20-bit accepted frame number. Its low 12
bits are always those of the accept, and the upper bits are meaningful only
when a link part had been written since the last reset.

For example, an accept for frame 0x12345 with the default window gives 142
blocks: the header (kind A, frame 0x12345, before 2, after 2, 141 blocks
following), five records for frames 0x12343 to 0x12347, and the trailer.

Output timing
^^^^^^^^^^^^^

``readout_valid`` is high for exactly one cycle, the cycle in which
``frame_phase`` equals the ``OUTPUT_PHASE`` parameter (0 by default), and
``readout_body`` holds the block from that cycle until the next block. In a
frame without a block ``readout_valid`` stays low and the transmitter sends
an idle block. The blocks of one event leave in consecutive frames, and the
next event follows its predecessor's trailer directly when it is ready.

The sender fetches one block ahead of the block it sends, because a block
cannot be read, corrected and formed within one frame. Counting steps from
the output phase, it asks for up to four buffer words of the next block on
steps 9, 0, 1 and 2, collects them on steps 5 to 8 and sets them aside on
step 9. On step 8 it forms the block set aside in the frame before, which
leaves on the following step 0. The fetch side keeps the position of the
next block to read, the event's slot, window and miss flag. It takes the
window and the miss flag from the descriptor words on step 8 of the
header's fetch, so it knows right away whether records follow. The
descriptor words are read in the order 2, 0, 1, so that the spare bits are
checked a cycle before that decision. The send side takes over the fetch
position one frame later, together with the words.

A block thus leaves 11 cycles after its first read is asked for. The header
of an event leaves 24 to 33 cycles after the copy of the event is done,
depending on the phase at which the copy ends, or later when the previous
event is still being sent.

Readout bandwidth
^^^^^^^^^^^^^^^^^

A five-frame event is 142 blocks, 11.4 us on the link. At 30 kHz that is
4.26 million of the 12.5 million blocks a second, 34 % of the link (221 of
650 Mb/s), and the link saturates near 87 kHz. A queue model of the buffer
shows that 16 event slots are enough at 30 kHz (Input history and readout in
``doc/testbench.rst``).

Scrubbing
~~~~~~~~~

The history and the buffer each have one sweep, which keeps the rules of
History and readout buffer (Scrubber) in a stricter form. The sweep has one word in
flight and visits banks 0 to 13 in turn, every address of each. It reads in
a cycle in which the owner (the part writers and the copy for the history,
the copy and the sender for the buffer) neither reads nor writes that bank,
which covers the rule that a read must not meet a write of the same word.
When the word comes back, a clean word moves it on, and an uncorrectable
word is reported and moves it on without a write. A corrected word is
written back in the first cycle in which the owner again neither reads nor
writes the bank. The write-back goes through port B, the read port, at the
address of the sweep's read, so the owners' writes reach port A without a
multiplexer in front of it. A write on port B leaves that port's output
register as it was (``WRITEMODE_B = "NORMAL"``). An owner write of the word at any time after the read drops
the write-back without a count. Repairs are reported when they are written,
and an uncorrectable word on every pass. Reads by the copy and the sender
correct on the fly and report nothing.

The writers' and the copy's commands take four registers to the banks. The
sweep takes their traffic from the first of these registers and gathers it
over two more stages: first, for every bank, whether it is used and whether
the sweep's word is written, then the two bits of the sweep's bank. Each of
its decisions thus rests on registered bits, and the wide bank multiplexers
stay off its triplicated state. The gathered bits follow the sweep's bank
and address, so the sweep waits two settling cycles after every move. The
sweep's own commands pass one register to the banks, so each decision is
taken a cycle before the command lands, and the gathered bits describe the
cycle in which it lands. The sender's reads are kept out by their fixed
phase instead. They reach the banks on steps 0 to 3 after the output phase,
and the sweep of the buffer decides only on steps 3 to 8, so its commands
land on steps 4 to 9. A separate decide stage takes the corrected and
uncorrectable flags from a register, so a word takes ten cycles in the
buffer and eleven in the history, whose reads are a cycle longer. The
triplicated state repeats the decide and repair stages as two flags,
decoded a cycle ahead, so the bank and address move on those flags and the
voted stage is not decoded in front of them.

.. table:: Sweep passes

   ================================  =========================  =======
   Case                              Pass                       Time
   ================================  =========================  =======
   history, no frames coming         54,272 x 11 x 8 ns         4.8 ms
   history, frames coming            54,272 x 80 ns             4.3 ms
   buffer                            14,336 x 80 ns             1.15 ms
   ================================  =========================  =======

While frames come, the link and result banks are written eight cycles in
every ten, so the history sweep reads one word a frame. The buffer sweep
acts only on the six steps without sender reads, whether an event is being
sent or not, which also gives one word a frame. Copies take 1.7 % of the
time at 30 kHz and lengthen these figures by about as much. Every case is
inside the 10 ms limit of the specification. While frames come, the whole
history is also rewritten every 41 us, so the history sweep matters mostly
when they stop.

How this sweep compares with the history model of the scrubber is given in
``doc/testbench.rst`` (Scrubber model).

ECC observations leave as two ``ecc_event_t`` streams, ``ecc_events[0]`` for
the history and ``ecc_events[1]`` for the buffer, with at most one event per
stream and cycle. The histograms already use RAM numbers 80 to 83, and the
history needs 53 numbers, so the history starts at 136.

.. table:: RAM numbers

   =======  ==================================  ===================================
   RAM      Number                              Word address
   =======  ==================================  ===================================
   history  136 + ``first(b)`` + ``slot[2:1]``  ``{slot[0], frame[8:0]}``
   buffer   120 + ``b``                         ``{event slot, record, slot}``
   =======  ==================================  ===================================

``first(b)`` is ``4 b`` for banks 0 to 11, 48 for bank 12 and 50 for bank
13, so the history uses 136 to 188 and the buffer 120 to 133. Both bases are
parameters of ``readout`` (``HISTORY_RAM_BASE``, ``BUFFER_RAM_BASE``).

Ports
~~~~~

.. table:: ``readout`` ports

   ==============  ===  =====  ================================================
   Port            Dir  Width  Meaning
   ==============  ===  =====  ================================================
   core_clk        in   1      125 MHz
   core_rst        in   1      synchronous, active high
   frame_phase     in   4      core cycle in the frame, 0 to 9
   aligned         in   962    ``aligned_frame_t``, valid for one cycle
   frame_result    in   254    ``frame_result_t``, valid for one cycle
   decision_valid  in   1      decision strobe
   decision_frame  in   20     frame number of the decision
   decision_body   in   52     ``decision_t``
   accept_valid    in   1      accept strobe, at most one a frame
   accept_frame    in   12     low bits of the accepted frame number
   window_before   in   2      frames before the accepted one, 0 to 3
   window_after    in   2      frames after the accepted one, 0 to 3
   skipped_clear   in   1      clears ``skipped_count``
   skipped_count   out  16     accepts dropped on a full buffer, saturating
   events_waiting  out  5      event slots in use, 0 to 16
   readout_valid   out  1      block strobe, on ``OUTPUT_PHASE``
   readout_body    out  52     readout block
   ecc_events      out  2x20   history and buffer ECC events
   ==============  ===  =====  ================================================

The register inputs are taken as static on ``core_clk``, and the register
file brings them across from ``ctrl_clk``. Reset values of 2 for both
window registers give the five-frame window. ``skipped_count`` and
``events_waiting`` are read back through the same crossing.

Readout reset
~~~~~~~~~~~~~

``core_rst`` empties the queue and the buffer and returns the sender to idle
at once, so an event being sent stops without its trailer and the next
event starts with event number 0. A receiver sees the cut from the block
count in the header. The RAMs keep their contents, and since the frame
numbers come from the timing link, the tags keep the records from before
the reset usable. An accept in the first cycle after the reset ends is taken
as usual. It is a miss until the first link part is written after the
reset.

Protection
~~~~~~~~~~

.. table:: Triplicated registers

   ===================  ======  =================================================
   Register             Bits    Contents
   ===================  ======  =================================================
   link writer          25      frame number, written flag, step
   result writer        25      frame number, written flag, step
   decision writer      24      frame number, written flag, step
   slot pointers        26      allocate and send pointers with wrap bits,
                                allocation slot as a one-hot vector
   queue entries        16x13   accepted frame[11:0], miss
   entry write enables  16      one-hot, a cycle after the allocation
   skipped counts       22      total (16), since the last header (6)
   copy state           45      copy pointer, step, frame, window, miss, record,
                                remaining, cycle
   sender state         65      fetch position, event slot, window and miss,
                                send position, first frame, frame, present
                                flags, uncorrectable, event number, loaded
   sender pulses        2       trailer sent, header sent
   copy pending         1       an allocated event is waiting for the copy
   copy pointer copy    5       copy pointer in the sender, a cycle late
   history sweep        23      stage, decide and repair flags, kill flag, bank,
                                address
   buffer sweep         21      stage, decide and repair flags, kill flag, bank,
                                address
   total                508     1,524 flip-flops
   ===================  ======  =================================================

Every one of these registers is a ``tmr_load_register``, whose three copies load
their input on every cycle. A register that holds its value, such as a queue
entry or the sender state outside step 8, gets the hold in its next value,
taken from the voted state, so a single upset is still gone a cycle later.
We avoid ``tmr_register`` here because its copies vote their own feedback
behind a write enable, and a constant enable does not reach into the kept
copy modules in synthesis. Each of its bits then costs two LUTs a copy,
about 2,700 LUTs in this unit.

The capture registers of the writers, the command registers on the way to
the banks, the read registers, the words set aside by the sender and the
block being built are single, like the EBRs' own address registers. An upset
there costs at most the words of one frame in one event, or one word written
to a wrong address. The same holds for the copy's precomputed frame numbers
and step flags. An upset in the sweep's precomputed next address only skips
or reorders words of one pass. Each sweep also keeps a single copy of its
kill flag, loaded with the flag's next value, from which it moves and
chooses its repair. An upset there can let one write-back through after an
owner write, as an upset in its registered owner-write flag can. The sweep
keeps the word it will write back as a code word, so an upset in that
register only leaves a correctable word behind.

Sizes
~~~~~

The history and the buffer take 67 EBR together, 53 and 14 as derived above,
where the plan estimated about 56. That estimate is too low for 12 data bits
in each 18-bit word. The content of one frame alone needs 1,233 / 12 = 103 words,
so 512 frames need at least 52 EBRs before the buffer.

Board peripherals
-----------------

The board services sit in ``periph_top`` (``rtl/periph/``), which runs
entirely on ``ctrl_clk`` (62.5 MHz, 16 ns). It contains an I2C master for the
board monitors, a byte-exchange SPI master for the configuration flash, a
clause 22 MDIO master for the Ethernet PHY, the PHY reset pin and the four
status LEDs. Each master takes one command at a time from the register file
and reports a busy flag and its results. None of them is triplicated. Instead
every master returns to idle and releases its bus within a bounded time,
whatever state an upset leaves it in.

Command interface
~~~~~~~~~~~~~~~~~

Every master has a one-cycle ``*_command_valid`` strobe. A command is taken
only when the master's ``busy`` is low, as the host sees it in the register
map of ``doc/interface.rst``. ``busy`` is high
throughout a reset of the domain and during the short recovery each master
runs after it (see Reset of the board services below). Results and flags hold until the next command
that changes them. ``timeout`` is set when the master's watchdog fires and is
cleared by the next accepted command.

.. table:: ``periph_top`` ports

   ========================  ===  =====  ==================================================
   Port                      Dir  Width  Meaning
   ========================  ===  =====  ==================================================
   ctrl_clk                  in   1      62.5 MHz
   ctrl_rst                  in   1      synchronous, active high
   i2c_fast_mode             in   1      1 selects 400 kHz timing, 0 selects 100 kHz
   i2c_command_valid         in   1      command strobe
   i2c_command               in   3      see the I2C command table
   i2c_write_data            in   8      byte sent by a write command
   i2c_busy                  out  1      command running
   i2c_bus_held              out  1      between a start and a stop, SCL held low
   i2c_read_data             out  8      byte received by the last read command
   i2c_ack_received          out  1      ninth bit of the last byte was low
   i2c_timeout               out  1      watchdog released the bus
   spi_divider               in   8      SCK half period is ``spi_divider + 1`` cycles
   spi_command_valid         in   1      command strobe
   spi_command               in   2      see the SPI command table
   spi_write_data            in   8      byte sent on MOSI, MSB first
   spi_busy                  out  1      command running
   spi_selected              out  1      ``flash_cs_n`` is low
   spi_read_data             out  8      byte received on MISO by the last exchange
   spi_timeout               out  1      watchdog deselected the flash
   mdio_command_valid        in   1      operation strobe
   mdio_read                 in   1      1 for a read, 0 for a write
   mdio_phy_address          in   5      PHY address
   mdio_register_address     in   5      register address
   mdio_write_data           in   16     data of a write
   mdio_busy                 out  1      frame running
   mdio_read_data            out  16     data of the last read
   mdio_no_response          out  1      second turnaround bit of the last read was high
   mdio_timeout              out  1      watchdog ended a frame
   phy_reset                 in   1      voted configuration bit, 1 holds the PHY in reset
   reference_good            in   1      LED 0, any clock domain
   links_locked              in   1      LED 1, all links locked, any clock domain
   ecc_alarm                 in   1      LED 2, any clock domain
   i2c_scl, i2c_sda          io   1      open drain
   flash_cs_n                out  1      bank 8 dedicated pin
   flash_mosi                out  1      bank 8 dedicated pin
   flash_miso                in   1      bank 8 dedicated pin
   eth_mdc                   out  1      about 2.4 MHz
   eth_mdio                  io   1      tristate
   eth_reset_n               out  1      ``!phy_reset``
   led                       out  4      high lights the LED
   ========================  ===  =====  ==================================================

The flash clock has no port, because it leaves through USRMCLK.

I2C master
~~~~~~~~~~

A transaction is built from commands. For example, reading two bytes from
register 0x10 of a monitor at address 0x48 takes: start, write 0x90, write
0x10, start, write 0x91, read with ack, read with nack, stop. After each write
the host checks ``i2c_ack_received``.

.. table:: I2C commands

   ====  ============  ======================================================
   Code  Command       Action
   ====  ============  ======================================================
   1     start         start, or repeated start while the bus is held
   2     stop          stop, then the bus is free
   3     write         send ``i2c_write_data``, sample the slave's ack
   4     read, ack     receive a byte and acknowledge it
   5     read, nack    receive a byte and leave the ninth bit high (last byte)
   ====  ============  ======================================================

Other codes are taken and do nothing. A stop, write or read while the bus is
free is also taken and does nothing, because clocking a free bus without a
start would only confuse the slaves.

Every command runs the same four steps: SCL low, SCL low with the new SDA
level, SCL released, SCL high. Start, stop and bit cells differ only in the
SDA levels and in whether the last two steps last one quarter or two. A step
with SCL released starts counting only when SCL is seen high, so a slave can
stretch the clock, and the high time is measured from the real rising edge.
SDA is sampled at the end of the released step, in the middle of the high
time. The quarter is 157 cycles (2.512 us) in standard mode and 42 cycles
(672 ns) in fast mode. We chose 42 because tLOW is two quarters and must be at
least 1.3 us, which 40 cycles (1.28 us) would miss.

.. table:: I2C timing against the limits of the I2C-bus specification and user manual (timing characteristics table)

   ==================  ==============  ==========  ==============  ==========
   Parameter           Standard        Limit       Fast            Limit
   ==================  ==============  ==========  ==============  ==========
   SCL low             5.024 us        4.7 us      1.344 us        1.3 us
   SCL high            5.072 us        4.0 us      1.392 us        0.6 us
   SCL period          10.096 us       10 us       2.736 us        2.5 us
   start setup, hold   5.02 us         4.7, 4.0    1.34 us         0.6, 0.6
   stop setup          5.02 us         4.0 us      1.34 us         0.6 us
   bus free            5.02 us         4.7 us      1.34 us         1.3 us
   data hold           2.512 us        3.45 max    0.672 us        0.9 max
   ==================  ==============  ==========  ==============  ==========

The high time is two quarters plus the three cycles of the input synchronizer, and SCL
rise time on the board adds to the period, so both modes stay below their
nominal rates (99 kHz and 365 kHz with ideal edges).

SPI flash master
~~~~~~~~~~~~~~~~

The flash clock pin is the configuration MCLK, which user logic can reach only
through the USRMCLK primitive (ports ``USRMCLKI`` for the clock and
``USRMCLKTS`` for its tristate, active high), as described in the ECP5 and
ECP5-5G sysCONFIG Usage Guide. We tie ``USRMCLKTS`` low so that SCK idles low
rather than floating. ``flash_cs_n``, ``flash_mosi`` and ``flash_miso`` are
ordinary user I/O on bank 8 once the device is configured.

.. table:: SPI commands

   ====  ==========  ======================================================
   Code  Command     Action
   ====  ==========  ======================================================
   1     select      ``flash_cs_n`` low, then a 16-cycle gap
   2     deselect    ``flash_cs_n`` high, then a 16-cycle gap
   3     exchange    eight SCK cycles in mode 0, MSB first
   ====  ==========  ======================================================

For example, the JEDEC ID is read with: select, exchange 0x9F, three
exchanges of 0x00 (each returning one ID byte), deselect. The byte returned
with the opcode is whatever MISO idles at (0xFF with the pull-up).

MOSI changes when SCK falls and MISO is sampled in the cycle that raises SCK.
The 16-cycle gap also follows a reset or a watchdog deselect, so the chip
select times hold whatever the host does. The pin timing, the gap and the
divider limit are budgeted in ``doc/io_timing.rst`` (SPI flash).

MDIO master
~~~~~~~~~~~

An operation sends a 32-bit preamble, start (01), opcode (01 write, 10 read),
PHY address, register address, turnaround and 16 data bits, followed by one
idle bit. MDC is ``ctrl_clk`` / 26 (2.404 MHz, 208 ns high and low), and an
operation takes 65 MDC cycles (27 us). MDIO changes when MDC falls. On a read
the master releases MDIO from the first turnaround bit to the end, and
samples the line when MDC rises, through a three-flop synchronizer. The
setup, hold and read margins are in ``doc/io_timing.rst`` (MDIO). ``mdio_no_response`` is set when the second turnaround bit reads
high, meaning no PHY answered (the data is then 0xFFFF).

The idle bit is there because a PHY may keep driving the last data bit for up
to 300 ns after MDC rises, while the next preamble would start only 208 ns
later.

PHY reset and LEDs
~~~~~~~~~~~~~~~~~~

``eth_reset_n`` is the inverse of ``phy_reset`` with no register in between.
``phy_reset`` is a triplicated configuration bit in the register file, so its
voted value does not change on a single upset, whereas a single output
flip-flop could pulse the PHY reset. The host pulses the reset itself, and a
ctrl_clk reset or relock never touches it, because a PHY reset drops the
Ethernet link that carries the register bus.

.. table:: LEDs

   ======  ===========================================
   LED     Lit when
   ======  ===========================================
   0       ``reference_good``
   1       ``links_locked``
   2       ``ecc_alarm``
   3       heartbeat, toggles every 2^25 cycles (0.54 s)
   ======  ===========================================

The three status inputs pass through two-flop synchronizers, so they may come
from any clock domain. The heartbeat stops when ``ctrl_clk`` stops. We assume
that a high pin lights an LED.

Reset of the board services
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ctrl_rst`` releases every bus within one cycle and holds ``busy`` high.
When it ends, each master runs a short recovery before taking commands,
because the reset may have cut a transaction in the middle.

.. table:: Recovery after reset

   ======  ===========================================================  ===================
   Master  Recovery                                                     Time
   ======  ===========================================================  ===================
   I2C     half a cell with SCL high, nine bit cells with SDA           44 quarters, 111 us
           released, then a stop                                        (30 us fast)
   SPI     ``flash_cs_n`` high for the 16-cycle gap                     256 ns
   MDIO    one frame length of MDC with MDIO released                   27 us
   ======  ===========================================================  ===================

The nine I2C cells clock out a slave that was sending a read byte, and the
released ninth bit is a nack, so the slave lets go of SDA before the stop. The
recovery starts in the SCL high half of a cell, so the first of the nine cells
gets its SCL pulse from that half's end, as every later cell does, and a reset
shorter than the high time still leaves SCL high long enough before it. The
MDIO flush lets a PHY that was inside a read finish it while nothing drives
against it. A PHY that was inside a write completes it with the ones of the
flush as data, which no master can prevent once the frame has been cut.

Upsets and watchdogs
~~~~~~~~~~~~~~~~~~~~

The state machines are single. An idle master rewrites its pin drivers to the
released state every cycle, so an upset in an output flip-flop lasts one
cycle. An upset in the state itself can start a partial operation or leave a
bus held, and a watchdog per master then forces it back to idle. Each
watchdog counts cycles since the last accepted command while its master is
away from idle.

.. table:: Watchdog bounds

   ======  =============================  ==========  =========================
   Master  Counts while                   Bound       Time at 62.5 MHz
   ======  =============================  ==========  =========================
   I2C     running or bus held            2^21        33.6 ms
   SPI     flash selected or exchanging   2^21        33.6 ms
   MDIO    frame running or MDIO driven   2^12        65.5 us
   ======  =============================  ==========  =========================

The top bit of each counter latches, so an upset in the counter itself can
delay expiry by at most half the bound (1.5 times the bound in all). The I2C
bound falls inside the SMBus clock-low timeout of 25 ms to 35 ms. A host that
pauses longer than the bound in the middle of an I2C or SPI transaction loses
it and sees ``timeout``. The I2C watchdog releases SCL and SDA together, which
is not a timed stop.

Pads
~~~~

``i2c_scl``, ``i2c_sda`` and ``eth_mdio`` use the ECP5 ``BB`` primitive
(``periph_pads``), with ``I`` tied low for the open-drain lines. Yosys
tristate inference works for the full design, but nextpnr rejects the
inferred ``$_TBUF_`` cells when the block is placed out of context, and ``BB``
works in both cases. Pull-ups and drive strengths are set in the LPF.

Limitations
~~~~~~~~~~~

The I2C master is the only master on its bus and does no arbitration. The
MISO budget rests on assumed delays that nextpnr cannot check (I/O timing
budgets, SPI flash).


Reference model
---------------

The reference model is a C++17 library that computes, from one frame's link
bodies, exactly the decision block body that the image sends for that frame.
It follows the specification's formats and formulas bit for bit, with the same
integer widths, wrap, saturation, rounding and tie rules. The Verilator
testbench calls it through a DPI layer, a standalone runner uses it for the
physics figures, and an event generator feeds both.

The model reads its lookup tables from the same hex files that initialise the
table RAMs, so there is one source of table contents. Those files are written
by ``tools/gen_tables.py`` and committed under ``rtl/tables/``.

Layout and build
~~~~~~~~~~~~~~~~

=======================  ==================================================
Path                     Contents
=======================  ==================================================
``model/include/ztrig``  headers of the library
``model/src``            link coding, SECDED, tables, datapath, per-bunch
                         histogram, generator
``model/dpi``            DPI-C layer and its Verilator testbench
``model/runner``         physics runner
``model/tests``          unit tests, one executable
``model/model.mk``       source list and flags for other builds
=======================  ==================================================

Everything builds with ``g++ -O2`` into ``build/model/``. No package beyond the
installed tools is used.

==============================  =============================================
Command                         Action
==============================  =============================================
``make -C model``               library, runner and unit tests
``make -C model physics``       runner at the committed sample size
``make -C model tables-check``  regenerates the tables and compares them
==============================  =============================================

The model's own tests are described in ``doc/testbench.rst`` (Reference model).

A testbench build can include ``model/model.mk``, which defines
``ZTRIG_MODEL_SOURCES``, ``ZTRIG_DPI_SOURCES``, ``ZTRIG_MODEL_CFLAGS`` and
``ZTRIG_TABLES_DIR``, and pass those sources to Verilator with
``-CFLAGS "$(ZTRIG_MODEL_CFLAGS)"``. The sources compile as C++17 and as
C++20, so Verilator can keep its own language standard. The flags include
``-ffp-contract=off`` because a fused multiply-add in the generator's floating
point would change generated frames between builds on hosts that have one.

Table files
~~~~~~~~~~~

``python3 tools/gen_tables.py`` writes 17 files into ``rtl/tables/``. The first
line of each is a ``//`` comment naming the generator, and every further line
is one 18-bit SECDED word in five hex digits, ``{check[5:0], data[11:0]}``,
already encoded with the specification's Hsiao code. Line ``a`` after the
comment is RAM address ``a``. ``$readmemh`` reads the files as they are.

=======================  =====  ==========================================
File                     Depth  Data word
=======================  =====  ==========================================
``phi_sl{j}_word0.hex``  512    ``value[14:3]``
``phi_sl{j}_word1.hex``  512    ``{value[2:0], slope[7:0], 1'b1}``
``window_sl{j}.hex``     256    half width, unsigned 12 bits
``arc_sl{j}.hex``        512    ``{2'b00, arc[9:0]}``
``recip.hex``            512    ``recip_word[k]``, address ``k``
=======================  =====  ==========================================

The phi, arc and window tables are addressed by the raw omega bits, so the
address is ``omega[13:5]`` (or ``omega[13:6]``) read as an unsigned number.
Address 0 holds index 0, address 255 index 255 and address 256 index -256.
For the window table address 128 holds index -128. Every table value that the
specification rounds is rounded half away from zero. Ties only occur at index
0, where the value is exactly zero.

Window half width
^^^^^^^^^^^^^^^^^

The window must pass a true segment anywhere along the chamber, so we size it
from the z range and add an allowance for the phi error of the prediction. We
assume a chamber that is 160 cm long at every stereo radius (plus or minus 80
cm). A segment at ``z`` has the offset ``z * 1024 / stereo[j]`` in phi units
(z in z units). The half width for superlayer ``j`` and table index ``k``
(``omega[13:6]``, -128 to 127) is::

    omega_max = max(abs(64 k), abs(64 k + 63))
    half[j][k] = min(4095, ceil(2560 * 1024 / abs(stereo[j])) + 32 + ceil(omega_max / 256))

The constant 32 covers the axial track's phi0 and omega resolution and the
rounding in the prediction, about four sigma with the generator's figures. The
last term is the multiple-scattering allowance, which grows with curvature to
32 phi units at the largest omega. No entry reaches the clamp.

==========  =============  ==========  ==========
Superlayer  z range term   omega = 0   omega max
==========  =============  ==========  ==========
0           1671           1704        1735
1           1087           1120        1151
2           836            869         900
3           697            730         761
==========  =============  ==========  ==========

Loading and checking
^^^^^^^^^^^^^^^^^^^^

The model loads the files from a directory given by the caller, or from the
environment variable ``ZTRIG_TABLES`` when the caller gives an empty string.
It refuses the whole set when a file is missing, its first line is not a
comment, a line is not exactly five hex digits, the word count differs from
the depth, or any word has a non-zero syndrome. A correctable word is refused
too, because a generated file must be clean. The error names the file, the
line and the word.

Datapath rules
~~~~~~~~~~~~~~

The model implements the specification's formulas as written. Where the
specification leaves a detail open, the model uses the rule below, and the RTL
must follow the same rule.

#. ``z_peak`` is zero when ``z_peak_valid`` is clear, and ``event_time`` is
   zero when ``event_time_valid`` is clear.
#. ``tracks`` counts valid tracks on axial links that are usable in the frame.
#. A superlayer whose phi table entry has the reachable flag clear gives no
   candidates for that track and is not in its hit mask.
#. ``link_unusable`` bit 12 (timing link) is copied into the body and has no
   other effect on the decision.
#. When ``reference_lost`` is set, the body has only ``reference_lost`` set.
   ``link_unusable``, ``latency_unverified`` and ``ecc_alarm`` are zero then,
   as in the block builder's reference-loss block.
#. ``z_window`` is an unsigned 16-bit value. ``abs(z0)`` is formed as a 17-bit
   unsigned value, so ``z0 = -32768`` gives 32768.
#. ``inside_threshold`` of zero sets ``z_track`` in every frame, empty frames
   included. A threshold of 5 or more is never met.
#. A fit whose determinant ``D`` is not positive is no fit. With the committed
   arc tables this cannot happen, because the arc lengths of the four
   superlayers differ by at least 160 units.
#. The arc length is the low 10 bits of the table word.
#. Fits with ``z0`` outside the histogram still count as inside or outside.
#. A segment with a wire number of ``wires[j]`` or more is used with the
   formula as written, with no range check.
#. The spare bits of the axial and stereo bodies are ignored, and the
   decision's spare bits are zero.

For example, seed 1, frame 0 of kind 1 gives a single valid track on lane 2
with time 161 ns, which the model fits at ``z0 = -26`` (about -0.8 cm). With
four superlayers in the hit mask and no masked link, the body is
``52'hcfc8524000000``. That is ``trigger``, ``z_track``, ``z_peak`` 31,
``z_peak_valid``, one inside, ``event_time`` 20, ``event_time_valid`` and one
track.

Link coding
~~~~~~~~~~~

The encoder builds the link word and its blocks as Link blocks gives them.
The header passed by the caller is placed on every pair as given, so an idle block must be built with a zero body by the
caller. The decoder descrambles and returns the frame field and body whatever
the header and CRC say, with the status bits telling the caller whether to use
them.

The lock and loss rule of Receiving and training is available as
``ztrig::LinkLock``, fed once per frame with "every pair had a valid header
and the CRC was good". Its loss window counts only frames since the lock,
and ``locked()`` changes after the update of the frame that decided it. The model itself takes link usability from the caller's ``unusable`` mask
and does not run the lock rule inside ``decide``.

DPI interface
~~~~~~~~~~~~~

The testbench imports these functions. Bit vectors are passed as
``svBitVecVal`` arrays with bit 0 at index 0.

.. code-block:: systemverilog

    import "DPI-C" function void zt_load_tables(input string directory);
    import "DPI-C" function void zt_set_config(input int z_window,
        input int inside_threshold, input int outside_threshold);
    import "DPI-C" function void zt_generate_frame(input int seed, input int frame,
        input int kind, output bit [207:0] axial, output bit [719:0] stereo);
    import "DPI-C" function void zt_encode_link(input int frame, input int pairs,
        input int header, input bit [89:0] body, output bit [119:0] blocks);
    import "DPI-C" function int zt_decode_link(input bit [119:0] blocks,
        input int pairs, output int frame, output bit [89:0] body);
    import "DPI-C" function void zt_decide(input int frame, input bit [207:0] axial,
        input bit [719:0] stereo, input int unusable, input int flags,
        output bit [51:0] body);
    import "DPI-C" function int zt_bunch_step(input int timing_locked,
        input int good_block, input int marker);
    import "DPI-C" function void zt_bunch_take(input int slot_code,
        input bit [207:0] axial, input bit [719:0] stereo, input int unusable);
    import "DPI-C" function int zt_bunch_count(input int slot, input int bin);
    import "DPI-C" function int zt_bunch_counters();
    import "DPI-C" function int zt_bunch_revolution();
    import "DPI-C" function void zt_bunch_clear();
    import "DPI-C" function void zt_bunch_reset();

========================  ======================================================
Function                  Behaviour
========================  ======================================================
``zt_load_tables``        loads and checks the 17 table files, an empty string
                          uses ``ZTRIG_TABLES``
``zt_set_config``         sets ``z_window`` (low 16 bits) and the two thresholds
                          (low 3 bits), which default to the register reset values
``zt_generate_frame``     one generated frame, deterministic in seed, frame and
                          kind
``zt_encode_link``        ``pairs`` 1 to 3, body right-aligned, pair ``k`` in
                          ``blocks[40k+39:40k]``, unused blocks zero
``zt_decode_link``        returns bit 0 valid header on every pair, bit 1 data
                          header on every pair, bit 2 CRC good, body right-aligned
                          with the bits above ``38*pairs-24`` zero
``zt_decide``             the decision body for one frame
``zt_bunch_step``         one frame timing of the bunch slot, returns the slot
                          code ``{no_slot, slot[6:0]}``, 0x80 for no slot
``zt_bunch_take``         one frame taken by the monitoring histograms, with the
                          inputs of ``zt_decide``, adds its lanes at the slot or
                          counts ``no_slot``
``zt_bunch_count``        the 24-bit count of a slot (0 to 127) and coarse bin
                          (0 to 15)
``zt_bunch_counters``     ``BUNCH_COUNTERS`` as the register reads
``zt_bunch_revolution``   ``REVOLUTION`` as the register reads
``zt_bunch_clear``        the histogram clear, counts and the three counters to
                          zero
``zt_bunch_reset``        a reset of ``core_clk``'s domain, slot state and
                          counters to zero, counts kept
========================  ======================================================

Axial lane ``a`` is ``axial[52a+51:52a]`` and stereo link ``l`` is
``stereo[90l+89:90l]``. The ``unusable`` argument is the 13-bit
``link_unusable`` mask (bits above 12 are ignored). In ``flags``, bit 0 is
``reference_lost``, bit 1 ``latency_unverified`` and bit 2 ``ecc_alarm``. The
``frame`` argument of ``zt_decide`` does not change the body. ``zt_decide``
loads the tables from ``ZTRIG_TABLES`` when ``zt_load_tables`` was not called.

``zt_bunch_step`` takes any non-zero argument as set, and its marker counts
only with ``good_block`` set. The model has one per-bunch state, which
``zt_bunch_step`` moves once per core frame, so the caller keeps the slot
code of each frame, as the ring does, and passes it to ``zt_bunch_take`` when
that frame is taken.

A bad table file, a ``pairs`` value outside 1 to 3, a ``kind`` outside 0 to
3, a slot code outside 0 to 255 or a slot or bin out of range prints the
reason and ends the simulation with exit code 1. A model that ran
on wrong input would only produce mismatches that look like RTL faults.

The frame kinds are:

=====  ======================================================================
Kind   Frame
=====  ======================================================================
0      empty, all bodies zero
1      one interaction-point track with a segment in every superlayer, no
       noise
2      four interaction-point tracks with a segment in every superlayer, and
       noise segments filling all 32 segment slots
3      physics mix as described below
=====  ======================================================================

Event generator
~~~~~~~~~~~~~~~

The generator draws from its own splitmix64 stream seeded from seed, frame and
kind, so a frame never depends on the frames before it. A frame of kind 3 is an
interaction event (50 %), a beam-gas event (40 %) or noise only (10 %). An
interaction or beam-gas event has one vertex shared by its 1 to 4 tracks (20 %
one, 40 % two, 20 % three, 20 % four), and each track takes a random lane. A
track reaches a superlayer when its z there lies inside the chamber. The eight
segment slots of a superlayer are shuffled, track segments take the first
slots and noise segments the rest. Segments beyond eight are dropped, noise
first.

All the figures below are assumed.

===================================  ============================================
Quantity                             Value
===================================  ============================================
Luminous region, z rms               1.0 cm, Gaussian around 0
Beam-gas vertex                      abs(z) uniform from 15 to 60 cm, either side
Chamber half length                  80 cm at every stereo radius
cot theta                            uniform, abs at most 1.2 (0.6 for kinds 1, 2)
omega                                uniform, abs at most 7800 units (pt above 0.3 GeV)
Axial phi0 resolution                3 phi units rms
Axial omega resolution               4 omega units rms
Segment r-phi resolution             200 um rms
Multiple scattering in phi           abs(omega) / 1600 phi units rms per segment
Segment efficiency                   97 % per superlayer (100 % for kinds 1, 2)
Noise segments                       Poisson, mean 1 per superlayer
Event time                           uniform from 64 to 448 ns
Track time spread                    5 ns rms around the event time
Drift velocity                       40 um/ns, drift time measured from the hit
===================================  ============================================

The segment's wire is the one nearest the true hit phi, and its drift is the
distance to that wire in 2 ns units, rounded. Note that the drift time carries
no event-time offset, which assumes the segment finder has removed it.

Physics runner
~~~~~~~~~~~~~~

``ztrig_runner --events N --seed S [--tables DIR]`` runs kind 3 frames 0 to
``N-1`` and reports the figures below. The committed figures and their command
are in ``runs/physics.md``.

=======================  ====================================================
Figure                   Definition
=======================  ====================================================
efficiency               interaction events that trigger, over all
                         interaction events
z0 resolution            core width of fitted ``z0`` minus true vertex z over
                         the fitted tracks of interaction events, as a 2.5
                         sigma clipped rms corrected to a Gaussian sigma
beam-gas rejection       beam-gas events that do not trigger (vetoed or not
                         triggered), over all beam-gas events
=======================  ====================================================
