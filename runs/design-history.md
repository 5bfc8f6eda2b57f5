# Design history

This record holds the measurements and the earlier versions of the design that used to sit in
`doc/specification.rst`, each under the specification section it belongs to. The specification
keeps the current rules and the figures they need.

## Link blocks

### Readout block

Until the readout path was built, the readout link sent idle blocks in every frame. It now
carries the readout unit's bodies and sends an idle block only in a frame without one
(specification, Readout link).

## Clocks and resets

### Clock crossings

On run 22e (netlist 16, RTL of 20a0a56, `runs/full-size.md`) every path of the
`flow/clock_paths.py` table passed, and so did every crossing group of `flow/crossings.py`:

```
crossings: 2763 crossing flops in 49 groups, 0 failures
```

| Check | Path or group | Routed | Limit |
|---|---|---|---|
| `flow/clock_paths.py` | transmit ring bridge set | 0.72 ns | 5.18 ns |
| `flow/clock_paths.py` | right divider release | 1.57 ns | 8 ns |
| `flow/crossings.py` | related (`core_clk` to `ctrl_clk`), the closest group | 4.90 ns | 7 ns |

The routed delay of each group on earlier netlists is kept in `runs/clock-crossings.md`.

## Pins, floorplan and flow

### Floorplan

On the netlist of commit 044319a the datapath still held 60 EBRs, in rows 22 and 46. They bind
at `ceil(60 / 0.95) = 64` sites, which columns 26 to 99 give, together with 96 multipliers.
`flow/floorplan.py` gave these regions on that netlist (`runs/full-size.md`, Regions of the
committed floorplan script):

| Region | Sites | Cells | Fill |
|---|---|---|---|
| left band | X2-27, Y2-93 | 12,775 logic, 14,135 FF, 13 EBR (9 links, the left parts of the receivers, transmitters) | 72 % logic, 80 % FF, 30 % EBR |
| right band | X112-124, Y2-93 | 5,466 logic, 7,004 FF, 8 EBR (4 links, the right parts of the receivers) | 62 % logic, 79 % FF, 50 % EBR |
| datapath | X26-99, Y10-58 | 15,808 logic, 11,490 FF, 60 EBR, 95 multipliers | 61 % logic, 44 % FF, 94 % EBR, 99 % multipliers |

The left band and the datapath shared columns 26 and 27 in rows 10 to 58. No later run record
lists the regions of a newer netlist. Since then the datapath keeps two tables in each EBR and
needs 30, so its multipliers alone set its width.

### Flow

Before the EBR sites were fixed, the static placer padded its RAM group with spacers, and on
five of eight seeds of netlist 19 the group's overlap stayed just above the 15 % at which it
legalises the RAMs, so global placement never ended (`runs/full-size.md`, Netlist 19: tables in
shared EBRs). Every DP16KD has been bound at its site in `constraints/ram_sites.json` since.

Seed 3 was committed after runs 27a to 27t (netlist 22, `runs/full-size.md`), on which seeds 3
and 6 met every clock with the flow as it stood then.

## Protection of the control state

### Placement of the copies

With one box per copy and unit, a vote read three boxes of up to 30 tiles a side, with the copy
cells at arbitrary sites, and that pulled the placer's `ctrl_clk` estimate far below its target
(`runs/full-size.md`, Copy boxes by group). The triplicated registers of a unit are therefore
gathered into small groups with boxes of their own.
