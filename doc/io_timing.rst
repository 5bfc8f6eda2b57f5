I/O timing budgets
==================

Every external interface of the image is budgeted here against the window it
gets at the pins. nextpnr times only paths between registers inside the
device, so none of these budgets is checked by the flow. Figures marked
*(assumed)* were not read from a data sheet, because the device data sheet
(ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics) and
the data sheets of the board's parts were not available here. Each one must
be replaced with the data sheet figure before the board is built, and the
margins below are recomputed with it.

LVDS receive pairs
------------------

Each of the 33 receive pairs runs at 500 Mb/s, so a bit lasts 2.0 ns. The
pair passes a DELAYF and an IDDRX2F on the 250 MHz edge clock of its bank,
and training picks the DELAYF tap in the middle of the widest run of clean
taps (specification, Receiving and training). The sender's phase is free,
so the budget is the eye the capture register sees at the chosen tap.

==============================================  =========
Item                                            ps
==============================================  =========
bit period                                      2000
sender jitter, peak to peak *(assumed)*         -200
cable and connector jitter and ISI *(assumed)*  -300
IDDRX2F setup plus hold window *(assumed)*      -300
eye at the capture register                     1200
half eye on each side of a centred tap          600
tap placement *(assumed tap)*                   -25
drift after training, each way *(assumed)*      -250
margin on each side                             325
==============================================  =========

DELAYF range
~~~~~~~~~~~~

The DELAYF has 128 taps of 25 ps *(assumed)*, 3.2 ns in all. That is more
than 1.5 bit periods, so every sweep crosses at least one edge and sees one
whole eye, whatever the sender's phase. ``TAPS_PER_BIT`` in ``link_pkg``
(80) follows from the same assumed tap, and the transmit launch uses it to
move the output one bit when a tap of 80 or more delays the timing link. A
20 ps tap would shorten the range to 2.56 ns, less than one eye plus one
edge but still more than one bit, and would break that launch correction,
which ``output_trim`` would then have to take up.

Drift after training (temperature and supply moving the sender, cable and
DELAYF) is not tracked. A pair whose eye drifts by more than the margin
gives bit errors, and when its link loses lock (specification, Receiving and
training) the link is masked and retrained alone. The top-level scenario
``drift`` moves the sender by 350 to 500 ps and must see no loss
(``doc/testbench.rst``, Scenarios).

The skew allowed between the pairs of one link and between links
(specification, Receiving and training, and ``doc/interface.rst``, Link
timing at the pins) is taken up in the fabric, by each pair's block offset
and by the alignment point, and costs no timing margin at the pins.

LVDS transmit pairs
-------------------

The decision and readout links leave on four true LVDS outputs of bank 7,
two pairs each, through ODDRX2F on ``edge_tx``. The far receivers are of
our own design and train on the stream like ours, so only the eye at their
input counts. Skew between the pairs of one link is taken up by their block
offsets.

==============================================  =========
Item                                            ps
==============================================  =========
bit period                                      2000
output duty-cycle distortion *(assumed)*        -100
PLL output jitter, peak to peak *(assumed)*     -150
eye at the pins                                 1750
==============================================  =========

The budget of the far end is then ours from the cable on. The launch time
is fixed to the core clock, so the decision's 800 ns rests on the gearing
latency of ODDRX2F and IDDRX2F, which the primitive models give but the
device may not. ``output_trim`` moves the launch in whole bits to take up
any difference found on the board.

RGMII receive
-------------

The PHY sends four data bits on each edge of its 125 MHz ``eth_rxc`` with
RX_CTL, and delays its clock by about 2 ns itself (RGMII-ID mode). The
IDDRX1F take the data on ``eth_rx_clk``, which reaches them from the PCLK
pin B12 through a primary clock line. A half period is 4.0 ns.

==================================================  =========
Item                                                ns
==================================================  =========
data to clock skew at the PHY, each way (RGMII)     0.5
PHY clock delay *(assumed, 1.5 to 2.0)*             1.5
setup at the pins, worst                            1.0
hold at the pins, worst (4.0 - 2.0 - 0.5)           1.5
==================================================  =========

The device must capture a window of 1.0 ns setup and 1.5 ns hold measured
at the pins, with the clock's insertion delay through the primary network
included. That is the device's centred generic DDR input figure for a PCLK
clock *(not available here)*. If it exceeds this window, the PHY's clock
delay can be set over MDIO on most RGMII PHYs, or a DELAYF can be placed on
the data inputs. Neither is needed in simulation, where the host model
sends the clock exactly 2 ns behind the data.

RGMII transmit
--------------

The data and TX_CTL leave through ODDRX1F on ``eth_tx_clk``, and
``eth_txc`` through an ODDRX1F on ``eth_tx_clk90``, one VCO period (2 ns)
later. The clock is therefore centred in the data at the pins, and the
PHY's own transmit delay must be off.

======================================================  =========
Item                                                    ns
======================================================  =========
clock offset from the data (CPHASE step)                2.0
output skew between ODDRX1F of bank 1 *(assumed)*       -0.3
PLL phase error between CLKOS and CLKOS2 *(assumed)*    -0.1
board trace mismatch *(assumed)*                        -0.1
setup and hold at the PHY                               1.5
required by the PHY (RGMII)                             1.0
======================================================  =========

SPI flash
---------

The flash clock is the configuration MCLK, reached through USRMCLK. The
master samples MISO in the ``ctrl_clk`` cycle that raises SCK (specification,
SPI flash master), a full half period after the falling edge that launched
it, and the half period is ``spi_divider + 1`` cycles of 16 ns.

======================================================  ========
Item                                                    ns
======================================================  ========
SCK through USRMCLK to the pin *(assumed)*              8
flash clock-to-output *(assumed)*                       8
board and input path to the capture flop *(assumed)*    5
total                                                   21
half period at divider 0                                16
half period at divider 1                                32
half period at divider 2 (reset value, 10.4 MHz SCK)    48
======================================================  ========

nextpnr does not time the USRMCLK path, so the divider must be 1 or more
(15.6 MHz SCK or slower). The reset value leaves 27 ns over the total.
Divider 0 works in simulation only because the testbench wires are ideal.
MOSI changes half a period before the flash samples it, and the 16-cycle
(256 ns) chip select gap on both sides covers the setup and deselect times
of common NOR flashes, 50 to 100 ns *(assumed)*.

I2C
---

SCL and SDA are open drain with board pull-ups. The master measures its high
time from the real rising edge of SCL (specification, I2C master), so a slow
rise lengthens the period but never shortens a phase. The rise time from 30 % to 70 % is
0.85 RC, and at 400 kHz it must stay below 300 ns (I2C-bus specification
and user manual, timing characteristics table).

==============================================  =========
Item                                            Value
==============================================  =========
pull-up resistance *(assumed)*                  2.2 kohm
bus capacitance *(assumed)*                     100 pF
rise time, 0.85 RC                              187 ns
limit in fast mode                              300 ns
margin                                          113 ns
==============================================  =========

The phases the master generates are given with their limits in the
specification (I2C master).

MDIO
----

MDC and MDIO follow the edges given in the specification (MDIO master), so
the PHY sees 208 ns of setup and hold. On a read the PHY may drive up to
300 ns after MDC rises (IEEE 802.3 clause 22), and the master samples at
the next rising edge, 416 ns later, less about 50 ns for its three-flop
synchronizer. That leaves
about 60 ns for the pad and board delays, which a board trace of a few
centimetres does not approach.
