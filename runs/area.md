# Area by unit on the release netlist

The release netlist (commit 09d6cb6, `ztrig_top.json` md5 2b5cb7ac, synthesized by `make release` in a
clean clone) was counted with `python3 tools/unit_area.py build/clk/full/ztrig_top.json`, which
sorts every LUT4, CCU2C, flip-flop, EBR and multiplier by its hierarchical name into the rows of
the requirements' table. A LUT4 equivalent is a LUT4 or two for each CCU2C. The copies and voters
of every triplicated register are counted on their own row, wherever they sit, and so are the
per-bunch parts of the z0 engine, so the other rows hold neither.

| Unit | LUT4 eq. | Estimate | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|
| Triplicated copies and voters | 9419 | 5400 | 8955 | 0 | 0 | 0 | 0 |
| Per-bunch z histogram (slot unit, second data path) | 521 |  | 436 | 4 |  | 0 |  |
| ECC and scrubber | 2195 | 3000 | 1248 | 0 | 0 | 0 | 0 |
| LVDS receiver, deskew, CRC | 15509 | 8400 | 19679 | 21 | 12 | 0 | 0 |
| Track phi prediction | 1233 | 6000 | 874 | 16 | 16 | 4 | 32 |
| Stereo-to-axial crossbar | 8012 | 12000 | 5037 | 4 | 8 | 64 | 16 |
| Stereo z fit | 2192 | 10400 | 2377 | 10 | 16 | 27 | 48 |
| z histogram and window count | 342 | 2000 | 131 | 0 | 4 | 0 | 0 |
| Event-time finder | 278 | 1500 | 77 | 0 | 2 | 0 | 0 |
| 40 us input history, readout, register bus | 15396 | 4000 | 12216 | 75 | 60 | 0 | 0 |
| Not in the table: clocks, decision and transmit links, peripherals, top level | 2638 |  | 4733 | 0 |  | 0 |  |
| Total | 57735 | 52,700 | 55763 | 130 | 118 | 95 | 96 |

A flattened cell is named after the net it drives, so logic on the border of two units can be
counted in either, and the rows move by up to about 90 LUT4 equivalents between runs of nearly
the same netlist (`runs/per-bunch-budget.md`). The per-bunch row counts only cells named below the
slot unit and the per-bunch generate block of the z0 engine (521). The change measured as the
difference between the tree with and without it costs 754 to 832, because it also widens the
shared sweep, clear and host logic and adds four ECC streams (`runs/per-bunch-budget.md`).

The image is 57,735 LUT4 equivalents and 130 EBR against the estimate of 52,700 and 118. Most of
the excess is protection that the estimate did not price: the triplicated copies and voters take
9,419 against 5,400, and the receivers and the history, readout and register bus group hold their
SECDED words, rings and sweeps in their own rows. The datapath rows are below their estimates,
partly because the segment phi multipliers (64) are counted with the crossbar, not with the phi
prediction, and because the tables share EBRs.
