z-vertex trigger image: interface
=================================

This document says what the image shows at its pins and registers, fully
enough to verify from. The link blocks, the decision fields and the datapath
arithmetic are defined in the specification. Everything here was written for
the image on one LFE5U-85F, speed grade 8, CABGA381.

Pins
----

Every LVDS pair sits on a 2.5 V bank of the left side (banks 6 and 7) or the
right side (bank 3), and every single-ended pin on a 3.3 V bank at the top
(banks 0 and 1) or the configuration bank (8). An LVDS port is one port of
the top level constrained on its true ball, and the complement ball is
implied. LVDS inputs use the on-chip 100 ohm termination (``DIFFRESISTOR=100``
in the LPF), and the outputs sit on A/B pairs, which drive true LVDS.

.. pin table begin, written by tools/pin_table.py from doc/pins.csv

==============  ====  ====  =====  ====  ========  =====  ==========
Port            Ball  Bank  VCCIO  Pair  Standard  Dir    Clock
==============  ====  ====  =====  ====  ========  =====  ==========
ref_clk         A4    7     2.5 V  A/B   LVDS      in     clock
decision_tx[0]  C4    7     2.5 V  A/B   LVDS      out    sclk_tx
decision_tx[1]  E4    7     2.5 V  A/B   LVDS      out    sclk_tx
readout_tx[0]   F4    7     2.5 V  A/B   LVDS      out    sclk_tx
readout_tx[1]   A2    7     2.5 V  A/B   LVDS      out    sclk_tx
timing_rx       B5    7     2.5 V  C/D   LVDS      in     sclk_left
axial_rx[0]     A3    7     2.5 V  C/D   LVDS      in     sclk_left
axial_rx[1]     C3    7     2.5 V  C/D   LVDS      in     sclk_left
axial_rx[2]     E5    7     2.5 V  C/D   LVDS      in     sclk_left
axial_rx[3]     B2    7     2.5 V  C/D   LVDS      in     sclk_left
axial_rx[4]     D2    7     2.5 V  C/D   LVDS      in     sclk_left
axial_rx[5]     C1    7     2.5 V  A/B   LVDS      in     sclk_left
axial_rx[6]     H5    7     2.5 V  C/D   LVDS      in     sclk_left
axial_rx[7]     H4    7     2.5 V  A/B   LVDS      in     sclk_left
stereo_rx[0]    H2    6     2.5 V  C/D   LVDS      in     sclk_left
stereo_rx[1]    G2    6     2.5 V  A/B   LVDS      in     sclk_left
stereo_rx[2]    J3    6     2.5 V  C/D   LVDS      in     sclk_left
stereo_rx[3]    J4    6     2.5 V  A/B   LVDS      in     sclk_left
stereo_rx[4]    H1    6     2.5 V  C/D   LVDS      in     sclk_left
stereo_rx[5]    K2    6     2.5 V  A/B   LVDS      in     sclk_left
stereo_rx[6]    N4    6     2.5 V  C/D   LVDS      in     sclk_left
stereo_rx[7]    M4    6     2.5 V  A/B   LVDS      in     sclk_left
stereo_rx[8]    L3    6     2.5 V  C/D   LVDS      in     sclk_left
stereo_rx[9]    N3    6     2.5 V  A/B   LVDS      in     sclk_left
stereo_rx[10]   L1    6     2.5 V  C/D   LVDS      in     sclk_left
stereo_rx[11]   N2    6     2.5 V  A/B   LVDS      in     sclk_left
stereo_rx[12]   L19   3     2.5 V  C/D   LVDS      in     sclk_right
stereo_rx[13]   L20   3     2.5 V  A/B   LVDS      in     sclk_right
stereo_rx[14]   L18   3     2.5 V  C/D   LVDS      in     sclk_right
stereo_rx[15]   L16   3     2.5 V  A/B   LVDS      in     sclk_right
stereo_rx[16]   N18   3     2.5 V  C/D   LVDS      in     sclk_right
stereo_rx[17]   N16   3     2.5 V  A/B   LVDS      in     sclk_right
stereo_rx[18]   P19   3     2.5 V  C/D   LVDS      in     sclk_right
stereo_rx[19]   N19   3     2.5 V  A/B   LVDS      in     sclk_right
stereo_rx[20]   T20   3     2.5 V  C/D   LVDS      in     sclk_right
stereo_rx[21]   P20   3     2.5 V  A/B   LVDS      in     sclk_right
stereo_rx[22]   U19   3     2.5 V  C/D   LVDS      in     sclk_right
stereo_rx[23]   T19   3     2.5 V  A/B   LVDS      in     sclk_right
osc_clk         B11   0     3.3 V  -     LVCMOS33  in     clock
eth_rxc         B12   1     3.3 V  -     LVCMOS33  in     clock
eth_rx_ctl      A12   1     3.3 V  -     LVCMOS33  in     eth_rx_clk
eth_rxd[0]      A13   1     3.3 V  -     LVCMOS33  in     eth_rx_clk
eth_rxd[1]      B13   1     3.3 V  -     LVCMOS33  in     eth_rx_clk
eth_rxd[2]      C13   1     3.3 V  -     LVCMOS33  in     eth_rx_clk
eth_rxd[3]      D13   1     3.3 V  -     LVCMOS33  in     eth_rx_clk
eth_txc         E13   1     3.3 V  -     LVCMOS33  out    clock
eth_tx_ctl      A14   1     3.3 V  -     LVCMOS33  out    eth_tx_clk
eth_txd[0]      C14   1     3.3 V  -     LVCMOS33  out    eth_tx_clk
eth_txd[1]      D14   1     3.3 V  -     LVCMOS33  out    eth_tx_clk
eth_txd[2]      E14   1     3.3 V  -     LVCMOS33  out    eth_tx_clk
eth_txd[3]      A15   1     3.3 V  -     LVCMOS33  out    eth_tx_clk
eth_mdc         B15   1     3.3 V  -     LVCMOS33  out    ctrl_clk
eth_mdio        C15   1     3.3 V  -     LVCMOS33  inout  ctrl_clk
eth_reset_n     D15   1     3.3 V  -     LVCMOS33  out    ctrl_clk
led[0]          E6    0     3.3 V  -     LVCMOS33  out    ctrl_clk
led[1]          D6    0     3.3 V  -     LVCMOS33  out    ctrl_clk
led[2]          E7    0     3.3 V  -     LVCMOS33  out    ctrl_clk
led[3]          D7    0     3.3 V  -     LVCMOS33  out    ctrl_clk
i2c_scl         C6    0     3.3 V  -     LVCMOS33  inout  ctrl_clk
i2c_sda         C7    0     3.3 V  -     LVCMOS33  inout  ctrl_clk
flash_cs_n      R2    8     3.3 V  -     LVCMOS33  out    ctrl_clk
flash_mosi      W2    8     3.3 V  -     LVCMOS33  out    ctrl_clk
flash_miso      V2    8     3.3 V  -     LVCMOS33  in     ctrl_clk
==============  ====  ====  =====  ====  ========  =====  ==========

.. pin table end

Stereo link ``l`` pair ``k`` is ``stereo_rx[3l+k]``, and superlayer ``j`` is
served by links ``2j`` and ``2j+1``, so superlayers 0 and 1 arrive on the
left and 2 and 3 on the right. Axial link ``a`` pair ``k`` is
``axial_rx[2a+k]``. The banks are powered as follows.

====  =====  =================================================================
Bank  VCCIO  Contents
====  =====  =================================================================
0     3.3 V  ``osc_clk``, LEDs, I2C
1     3.3 V  RGMII, MDIO, PHY reset
2     2.5 V  spare
3     2.5 V  stereo links 4 to 7
6     2.5 V  stereo links 0 to 3
7     2.5 V  ``ref_clk``, timing link, axial links, decision and readout pairs
8     3.3 V  configuration flash
====  =====  =================================================================

The placement rules behind the table and the balls kept free for clock
fallbacks are given in the specification (Pins and banks).

The flash clock has no ball of its own: it leaves on the configuration clock
pin through ``USRMCLK``. ``eth_reset_n`` follows the ``PHY_RESET`` register
with no other condition, so a relock never resets the PHY.

Link timing at the pins
-----------------------

Each pair carries one 40-bit block every 80 ns in the format of the
specification (Link blocks). A decision block leaves for every frame. The first bit of the
decision block of frame ``N`` starts at ``decision_tx[0]`` exactly 400 bit
periods (800 ns) after the last bit of frame ``N``'s timing-link block starts
at ``timing_rx``, which is when the frame's last word reaches the pins, with
the output trim at zero and no board delay. Both
decision pairs start their blocks together. Data links may arrive up to
three frames after the timing link and are still used. A link whose block of
frame ``N`` is not complete at the alignment point is late for that frame,
and its ``link_unusable`` bit is set in the decision block.

While the reference is lost, the decision link keeps sending one block every
80 ns from the backup clock, with the body given in the specification
(Decision block). The readout link sends an idle block in every frame that
has no readout body.

Register access
---------------

The host reaches the registers over gigabit Ethernet (RGMII) with a UDP
register protocol on port 23124 (0x5A54). The board answers ARP for its IP address.
A request carries a session identifier, new for every start of a host
program, a sequence number and a list of reads and writes of 32-bit
registers at 16-bit word addresses. The reply carries a status per
operation. The image keeps the last reply of up to four clients, so a
request that the host repeats after a lost reply is answered again and never
executed twice. The specification gives the packet layout (Packet format)
and the rules for repeats, stale and busy requests (Repeats).

Every register belongs to the clock domain of the logic behind it. While that
domain is in reset, an access to the register is answered with the
in-reset status and is not executed. No other access waits for it.

Every reply carries a UDP checksum, and a host must check it and drop a
reply that fails, as for any lost reply. Each operation of a request carries
its own check code inside the board, and an operation that fails it is
refused together with every later one of its request. A reply tells the host
what happened to its request in the packet status and, when executed, in
one status per operation:

================  ===============================  ==================================================
Status            Where                            Host action
================  ===============================  ==================================================
0 ok              operation                        done, read data valid
1 in reset        operation                        not done, send again under a new sequence number
2 aborted         operation                        outcome unknown (the register master was reset
                                                   during the access, or its response was lost or
                                                   failed its parity), read back before relying on it
3 timeout         operation                        outcome unknown (no acknowledge within 256
                                                   ``ctrl_clk`` cycles), read back before relying on it
4 refused         operation                        not done (an upset spoiled this operation or an
                                                   earlier one of the request), send again under a
                                                   new sequence number
0 executed        packet                           executed now, or answered again from the saved
                                                   reply, see the operation statuses
1 stale           packet                           an older request of this session, or a request of
                                                   the client's previous session, ignored
2 malformed       packet                           nothing done, the request is not well formed
3 interrupted     packet                           a repeat of a request that a reset of the board's
                                                   Ethernet side or a lost record cut short, nothing
                                                   done now but some of its operations may have been
                                                   done before, read back and send what is missing
                                                   under a new sequence number
4 busy            packet                           four other clients were active within the last
                                                   second, nothing done, send again later
================  ===============================  ==================================================

Register map
~~~~~~~~~~~~

Every register is 32 bits wide at a 16-bit word address, and its unused
bits read as zero. ``RW`` is read and write, ``RO`` read only, and
``W1P`` writes a one-cycle pulse for each bit written as one and reads as
zero. A read of an unmapped address returns zero, a write to it or to a
read-only register is ignored, and both are answered ok. Configuration
registers are triplicated and are changed only by a host write or a reset
of the register file, never by a domain reset or a relock.

=========  ====================  =====  ======  ===========  ==========  =================================================
Address    Name                  Width  Access  Reset        Domain      Contents
=========  ====================  =====  ======  ===========  ==========  =================================================
0x0000     IDENT                 32     RO      0x5A545247               "ZTRG"
0x0001     VERSION               32     RO      0x00010001               major in [31:16], minor in [15:0]
0x0002     STATUS                13     RO                               [2:0] main, right, local PLL lock, [3] reference_good, [4] latency_unverified, [5] ECC alarm, [12:8] domain resets
0x0003     LINK_LOCKED           13     RO                               bit per link, numbered as link_unusable
0x0004     LINK_MASKED           13     RO                               bit per link, disabled or not locked
0x0005     SOFT_RESET            5      RW      0                        core, ctrl units, rx left, rx right, tx
0x0010     LINK_ENABLE           13     RW      0x1FFF                   bit per link
0x0011     LINK_RETRAIN          13     W1P                              bit per link
0x0012     FRAMES_PER_TAP        5      RW      16                       training frames at each tap
0x0013     TAP_STEP              4      RW      1                        DELAYF taps between training points
0x0014     LINK_CONTROL          2      W1P                              [0] clears link error counters, [1] stores the usable links' arrival phases
0x0018     ALIGNMENT_POINT       7      RW      30           core        core cycles from frame phase 0
0x0019     OUTPUT_TRIM           8 s    RW      0            tx          decision output trim in bits, reads sign-extended to 32 bits, below -13 decisions can miss their launch
0x0020     Z_WINDOW              16     RW      320          core        half width in z units (10 cm)
0x0021     INSIDE_THRESHOLD      3      RW      1            core        fits inside the window for z_track
0x0022     OUTSIDE_THRESHOLD     3      RW      2            core        fits outside for beam_gas_veto, 0 turns it off
0x0030     MAC_HIGH              16     RW      0x025A                   MAC address [47:32]
0x0031     MAC_LOW               32     RW      0x54524701               MAC address [31:0]
0x0032     IP_ADDRESS            32     RW      0xC0A80132               192.168.1.50
0x0040     ECC_CLEAR             1      W1P                              clears ECC counters, last failure and alarm
0x0041     ECC_LAST              32     RO      0                        [31] valid, [30] uncorrectable, [17:10] RAM, [9:0] address
0x0048+u   ECC_COUNT_u           32     RO      0                        unit u (0 to 7): [31:16] uncorrectable, [15:0] corrected
0x0050     TABLE_SELECT          9      RW      0            ctrl units  [5:0] table RAM, [8] auto-increment
0x0051     TABLE_ADDRESS         10     RW      0            ctrl units  word address, which must stay below the selected table's depth
0x0052     TABLE_DATA            18     RW                   ctrl units  raw 18-bit word, check bits included
0x0060     HISTOGRAM_CONTROL     2      RW      1            core        [0] accumulate, [1] clear
0x0061     HISTOGRAM_FRAMES      32     RO      0            core        frames accumulated, saturating
0x0062     REVOLUTION            9      RO      0            core        [7:0] last measured revolution length in frames, 0 before it is measured, [8] slot count synced to a marker
0x0063     BUNCH_COUNTERS        24     RO      0            core        [7:0] taken frames with no slot, [15:8] missing markers, [23:16] revolutions of another length, each saturating at 255
0x0100+    LINK_STATUS_l         14     RO                   rx side     16 words a link
0x0200+b   Z_HISTOGRAM_b         32     RO      0            core        z0 monitoring bin b (0 to 63)
0x0240+b   TIME_HISTOGRAM_b      32     RO      0            core        track-time monitoring bin b (0 to 63)
0x0400     CLOCK_STATUS          16     RO                               PLL locks, reference_good, backup clock, relock count
0x0401     READOUT_WINDOW        4      RW      0xA                      [1:0] frames before, [3:2] frames after the accepted one
0x0402     READOUT_STATUS        21     RO                   core        [15:0] accepts skipped on a full buffer, [20:16] events waiting
0x0403     READOUT_CLEAR         1      W1P                  core        clears the skipped count
0x0410     I2C_CONTROL           1      RW      0                        [0] fast mode (400 kHz)
0x0411     I2C_COMMAND           16     W                                [2:0] 1 start, 2 stop, 3 write, 4 read with ack, 5 read with nack; [15:8] byte
0x0412     I2C_STATUS            12     RO                               [7:0] byte read, [8] busy, [9] bus held, [10] ack received, [11] timeout
0x0420     SPI_DIVIDER           8      RW      2                        flash clock divider
0x0421     SPI_COMMAND           16     W                                [1:0] 1 select, 2 deselect, 3 exchange; [15:8] byte
0x0422     SPI_STATUS            11     RO                               [7:0] byte read, [8] busy, [9] selected, [10] timeout
0x0430     MDIO_COMMAND          32     W                                [31] read, [30:26] PHY, [25:21] register, [15:0] data
0x0431     MDIO_STATUS           19     RO                               [15:0] data read, [16] busy, [17] no response, [18] timeout
0x0432     PHY_RESET             1      RW      0                        1 holds eth_reset_n low
0x0800+    BUNCH_HISTOGRAM_s_b   32     RO      0            core        slot s (0 to 127) and coarse bin b (0 to 15) at 0x0800 + 16 s + b: count in [23:0], [30] corrected, [31] uncorrectable, as for Z_HISTOGRAM_b
=========  ====================  =====  ======  ===========  ==========  =================================================

Each link ``l`` (0 to 12, numbered as in ``link_unusable``) has 16 words at
``0x0100 + 16 l``:

=======  ===============  ======  ===================================================
Offset   Name             Access  Contents
=======  ===============  ======  ===================================================
0        LINK_STATUS      RO      [0] locked, [1] masked, [13:8] arrival phase in bits
1        STORED_PHASE     RO      [5:0] stored arrival phase, 0 while not stored
2        LINK_ERRORS      RO      [7:0] header errors, [23:16] CRC errors, saturating
4+k      PAIR_ALIGNMENT   RO      pair k: [6:0] chosen DELAYF tap, [13:8] bit offset
=======  ===============  ======  ===================================================

Stereo links have pairs 0 to 2, axial links 0 and 1, the timing link pair 0.
Words of pairs a link does not have read as zero. ``STATUS`` [12:8] shows
which domains are in reset, by the host's bit or by the clock unit, in the bit
order of ``SOFT_RESET``.

The receivers store the arrival phases on their own once every enabled link
has locked, or at the bring-up deadline, and then store each link that locks
later (specification, Arrival phases and latency_unverified). A write of
``LINK_CONTROL`` [1] stores every usable link as read and marks the others not
stored, and each of those is stored when it locks. The stored flag itself is
not readable, so a link that is not stored shows ``STORED_PHASE`` 0, as does a
link stored at phase 0.

The per-bunch words are read through the same handshake as the z0 and
track-time bins, and Where requests meet gives how such a read meets the
histogram's own accesses. A read of a histogram word while
``HISTOGRAM_CONTROL[1]`` reads one returns zero at once. The slot rules are given in the
specification (Per-bunch z histogram).

ECC units
~~~~~~~~~

Every ECC event carries the number of its RAM, which ``ECC_LAST`` reports in
[17:10], and it is counted in ``ECC_COUNT_u`` of the unit whose range holds
that number:

====  ======  ===========  ==========  ======================================
Unit  Word    RAM numbers  In use      RAMs
====  ======  ===========  ==========  ======================================
0     0x0048  0 to 31      0 to 31     phi prediction tables
1     0x0049  32 to 39     32 to 39    crossbar window tables
2     0x004A  40 to 63     40 to 59    arc length and reciprocal tables
3     0x004B  64 to 79     64 to 76    deskew RAMs, 64 + link
4     0x004C  80 to 119    80 to 87    monitoring histograms (80 to 83), per-bunch histogram (84 to 87)
5     0x004D  120 to 135   120 to 133  readout buffer
6     0x004E  136 to 199   136 to 188  input history
7     0x004F  200 to 255   200, 201    register bus buffers
====  ======  ===========  ==========  ======================================

A command register of the board services takes one command per write. A
write while the master is busy is ignored, so the host polls the busy bit.

Where requests meet
-------------------

These are the outcomes wherever two requests can meet on one address or
resource. Each was settled in the design and, where named, checked by the
scrubber or protocol model.

==============================================  ==========================================================
Requests                                        Outcome
==============================================  ==========================================================
Host table write and scrubber write-back of     The host write wins. A pending write-back of that word is
the same word                                   dropped without a count (scrubber model, tables).
Host table write and the datapath read of the   Table port writes are held off the ctrl edges next to the
same table                                      datapath's read edge, so the read sees either the old or
                                                the new word whole. Which one depends on the frame phase
                                                of the write, so the order is free.
Histogram increment and host read of the bin    The host read is held back one ctrl edge when a datapath
                                                write of that bin can fall on it, so it returns the count
                                                before or after the increment, never a mixture (scrubber
                                                model, histograms).
Histogram read and a pending sweep write-back   The host read waits for the write-back.
of the same bin
Two words of one table entry                    A phi entry (value and slope) is written by two host
                                                accesses, so frames between them use an old and a new
                                                word together.
Register write and hardware counter update in   Both take effect: a clear by the host and a count in the
the same cycle                                  same cycle leave the counter at the value of that count.
                                                The order of a write and a count is otherwise free.
ECC clear and a new failure in the same cycle   ``ECC_LAST`` takes the new failure, and the alarm stays
                                                set when the failure is uncorrectable.
Histogram clear written during a clear          Ignored.
Per-bunch increment and host read of the word   The host read is held back one ctrl edge when a write-back
                                                of that word can fall on it, so it returns the count before
                                                or after the increment, never a mixture.
Per-bunch read and a pending sweep write-back   The host read waits for the write-back.
of the same word
Host read of any histogram word during a clear  Answered at once with zero, the value the word holds when
                                                the clear ends. The read does not reach the core side.
Histogram clear and accumulation                Frames stop being taken when the clear starts. A frame
                                                already in a pipeline is finished before the zero writes,
                                                so it is cleared with the rest, and ``HISTOGRAM_FRAMES``
                                                restarts from zero when the clear ends. The slot state
                                                runs on.
Histogram clear and a per-bunch counter event   The clear zeroes ``BUNCH_COUNTERS`` in its first cycle,
in that first cycle                             and a counter with an event in the same cycle reads 1.
Accept when the readout buffer is full          The accept is not stored, the skipped count goes up by
                                                one, and the next event sent carries the skipped flag.
Two hosts with the same sequence number         Each client has its own saved reply, so neither request
                                                is taken for a repeat of the other (protocol model).
Restarted host program reusing sequence 1       The new session identifier makes it a new request, and
                                                it is executed (protocol model).
Delayed request of the previous program on the  Answered stale and not executed, because the client's
same address and port                           previous session is closed (protocol model).
A fifth client while four were active in the    Answered busy and not executed until a slot has been
last second                                     unused for a second (protocol model, three hosts).
``ALIGNMENT_POINT`` write and the frame reads   The new point applies on one core edge. Reads stay at
                                                least ten core cycles apart and no frame is read twice,
                                                so a higher point reads every frame once, and a point
                                                lower by ``d`` cycles leaves ``ceil(d / 10)`` frames
                                                unread, whose slots get the no-trigger block of the
                                                transmit builder.
Core frame count load and the frame reads       Frames read before the first load by a good timing
                                                block after a core reset never reach the datapath, the
                                                history or the monitoring histograms, whatever their
                                                numbers. After a load by the block of frame ``L``,
                                                every frame from ``L + 1 - ALIGNMENT_POINT / 10`` on
                                                is read and gets its decision in its own slot.
==============================================  ==========================================================
