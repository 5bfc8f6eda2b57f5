# Out-of-context timing of the board peripherals

`make -C tb/unit/periph ooc` synthesizes `periph_top` with `synth_ecp5 -nowidelut` and places and
routes it alone with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer
static` at 83 MHz, a third above `ctrl_clk`. The figures below were taken on commit 32c46e7, and
`rtl/periph/` has not changed since.

| Item | Result |
|---|---|
| LUT4 and carry | 413 TRELLIS_COMB |
| flip-flops | 270 |
| I/O cells | 3 (BB), plus USRMCLK |
| Fmax `ctrl_clk` | 179.7 MHz after routing |
| worst setup slack | 6.48 ns at 83 MHz |

The run was repeated on commit 044319a with the same netlist size and the same Fmax:

    Info: 	          TRELLIS_FF:     270/  83640     0%
    Info: 	        TRELLIS_COMB:     413/  83640     0%
    Info: Max frequency for clock 'ctrl_clk': 179.69 MHz (PASS at 83.00 MHz)

Only the default seed was run. The MISO budget and the I2C and MDIO pad delays are not part of
this run (`doc/io_timing.rst`).
