# nextpnr pre-place hook: the floorplan. Only what has a fixed place is constrained. Each side's
# receivers and the transmitters get a column band at the die edge beside their pins, and the
# datapath gets the rectangle whose multiplier and EBR rows it needs. Every region is grown from
# the cell counts of the netlist at hand until no resource in it is filled beyond its limit. The
# regions and their members are written to FLOORPLAN_REGIONS for flow/copy_regions.py and the
# checks after routing. Every other cell is placed freely.
import json
import os
import re
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402
from ties import tied_groups  # noqa: E402

LOGIC_FILL = float(os.environ.get("FLOORPLAN_FILL", "0.80"))
RAM_FILL = float(os.environ.get("FLOORPLAN_RAM_FILL", "0.95"))
MULT_FILL = 1.0

RECEIVERS = "u_receivers"
TRANSMITTERS = "u_transmitters"
DATAPATH = "u_datapath"

# site types that a region is sized for
RESOURCES = {"TRELLIS_COMB": "logic", "TRELLIS_FF": "flip-flop", "DP16KD": "EBR", "MULT18X18D": "multiplier"}
IO_TYPES = ("IOLOGIC", "SIOLOGIC", "TRELLIS_IO")


# sites of the device by column, row and type
sites = {}
for bel in items(ctx.getBels()):
    kind = str(ctx.getBelType(bel))
    if kind in RESOURCES:
        location = ctx.getBelLocation(bel)
        key = (location.x, location.y, kind)
        sites[key] = sites.get(key, 0) + 1
logic_columns = sorted({x for x, y, kind in sites if kind == "TRELLIS_COMB"})
logic_rows = sorted({y for x, y, kind in sites if kind == "TRELLIS_COMB"})
die_left, die_right = logic_columns[0], logic_columns[-1]
die_top, die_bottom = logic_rows[0], logic_rows[-1]
die_middle = (die_left + die_right) // 2


def capacity(box):
    x0, y0, x1, y1 = box
    total = dict.fromkeys(RESOURCES, 0)
    for (x, y, kind), count in sites.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            total[kind] += count
    return total


def limit(kind):
    return {"DP16KD": RAM_FILL, "MULT18X18D": MULT_FILL}.get(kind, LOGIC_FILL)


def fits(need, have):
    return all(need[kind] <= limit(kind) * have[kind] for kind in RESOURCES)


# members of each group, by hierarchy name
cells_by_name = {str(entry.first): entry.second for entry in items(ctx.cells)}


def child_of(name, parent):
    """First-level instance under parent, e.g. u_receivers.g_link[3], or None."""
    if not name.startswith(parent + "."):
        return None
    rest = name[len(parent) + 1:]
    match = re.match(r"([^.\[]+(?:\[\d+\])?)\.", rest)
    return parent + "." + match.group(1) if match else None


def group_of(name):
    for parent in (RECEIVERS, TRANSMITTERS, DATAPATH):
        if name.startswith(parent + "."):
            return parent if parent != RECEIVERS else child_of(name, RECEIVERS)
    return None


# Die side of the pins each group reaches in one step, found from the I/O cells. Clock nets are
# skipped, because every link shares them.
def fixed_column(cell):
    """Column of a placed cell, or of the BEL attribute through which the packer fixes I/O logic."""
    if cell.bel:
        return ctx.getBelLocation(cell.bel).x
    for entry in items(cell.attrs):
        site = re.match(r"X(\d+)/Y(\d+)/", str(entry.second))
        if str(entry.first) == "BEL" and site:
            return int(site.group(1))
    return None


pin_sides = {}
for name, cell in cells_by_name.items():
    column = fixed_column(cell) if str(cell.type) in IO_TYPES else None
    if column is None:
        continue
    side = "left" if column < die_middle else "right"
    for port in items(cell.ports):
        net = port.second.net
        if net is None or str(port.first) in ("CLK", "ECLK", "SCLK"):
            continue
        users = items(net.users)
        if len(users) > 64:
            continue
        for end in [net.driver.cell] + [user.cell for user in users]:
            key = group_of(str(end.name)) if end is not None else None
            if key is not None:
                pin_sides.setdefault(key, set()).add(side)

groups = {}
for name, cell in cells_by_name.items():
    key = group_of(name)
    if key is not None:
        groups.setdefault(key, []).append(cell)

# Synthesis and the packer name some cells after a top-level net (carry cells such as
# $nextpnr_CCU2C_12, LUTs named after a port). Such a cell joins a group when every named cell it
# shares a net with belongs to that group, so that no carry chain is split at a region edge.
group_of_cell = {str(cell.name): key for key, members in groups.items() for cell in members}
adopted = {}
for _ in range(3):
    joined = 0
    for name, cell in cells_by_name.items():
        if "." in name or name in group_of_cell or str(cell.type) not in ("TRELLIS_COMB", "TRELLIS_FF"):
            continue
        neighbours = set()
        for port in items(cell.ports):
            net = port.second.net
            if net is None or str(port.first) in ("CLK", "WCK", "LSR", "CE"):
                continue
            users = items(net.users)
            if len(users) > 64:
                continue
            for end in [net.driver.cell] + [user.cell for user in users]:
                if end is not None and str(end.name) != name and str(end.name) in group_of_cell:
                    neighbours.add(group_of_cell[str(end.name)])
        if len(neighbours) == 1:
            key = neighbours.pop()
            groups[key].append(cell)
            group_of_cell[name] = key
            adopted.setdefault(key, []).append(name)
            joined += 1
    if joined == 0:
        break

# Every group of tied cells goes to the group that holds most of its members.
moved = 0
for members in tied_groups(ctx):
    keys = [group_of_cell[name] for name in members if name in group_of_cell]
    if not keys:
        continue
    key = max(set(keys), key=keys.count)
    for name in members:
        if group_of_cell.get(name) == key:
            continue
        moved += 1
        group_of_cell[name] = key
        if not name.startswith(key + "."):
            adopted.setdefault(key, []).append(name)
groups = {}
for name, key in group_of_cell.items():
    groups.setdefault(key, []).append(cells_by_name[name])
print(f"floorplan: {moved} cells moved to the group of the chain or slice they are tied to")

# The links are told apart by their pins. A receiver child without pins joins a side only when its
# name starts with the side (left_phase_count), and otherwise stays free like the core frame timing.
side_members = {"left": [], "right": []}
for key in sorted(groups):
    if key == DATAPATH:
        continue
    sides = set(pin_sides.get(key, ()))
    if not sides:
        short = key.split(".")[-1]
        sides = {side for side in ("left", "right") if short.startswith(side + "_")}
    if len(sides) == 1:
        side_members[sides.pop()].append(key)
    elif len(sides) > 1:
        raise SystemExit(f"floorplan: {key} reaches pins on both sides")


def demand(keys):
    need = dict.fromkeys(RESOURCES, 0)
    for key in keys:
        for cell in groups[key]:
            kind = str(cell.type)
            if kind in need:
                need[kind] += 1
    return need


regions = {}

# Side bands span every logic row and grow inwards one column at a time.
for side, keys in side_members.items():
    if not keys:
        continue
    need = demand(keys)
    width = 1
    while True:
        if side == "left":
            box = (die_left, die_top, die_left + width - 1, die_bottom)
        else:
            box = (die_right - width + 1, die_top, die_right, die_bottom)
        if fits(need, capacity(box)):
            break
        if width >= len(logic_columns) // 2:
            raise SystemExit(f"floorplan: the {side} band does not fit in half the die")
        width += 1
    regions[f"{side}_band"] = {"box": box, "members": keys, "cells": need,
                               "adopted": sorted(name for key in keys for name in adopted.get(key, []))}

# The datapath spans the multiplier rows it needs, from the centre of the die outwards. Fewer rows
# would need nearly the whole width for 95 multipliers, and the bands must stay free, so the row
# set that gives the narrowest rectangle is taken.
if DATAPATH in groups:
    need = demand([DATAPATH])
    multiplier_rows = sorted({y for x, y, kind in sites if kind == "MULT18X18D"})
    best = None
    for first in range(len(multiplier_rows)):
        for last in range(first, len(multiplier_rows)):
            top, bottom = multiplier_rows[first], multiplier_rows[last]
            x0 = x1 = die_middle
            while not fits(need, capacity((x0, top, x1, bottom))):
                if x0 <= die_left and x1 >= die_right:
                    break
                # widen towards the side with fewer sites so far, keeping the centre
                if (die_middle - x0) <= (x1 - die_middle) and x0 > die_left:
                    x0 -= 1
                else:
                    x1 += 1
            box = (x0, top, x1, bottom)
            if not fits(need, capacity(box)):
                continue
            if best is None or (x1 - x0, bottom - top) < (best[2] - best[0], best[3] - best[1]):
                best = box
    if best is None:
        raise SystemExit("floorplan: no multiplier rectangle holds the datapath")
    regions["datapath"] = {"box": best, "members": [DATAPATH], "cells": need, "adopted": sorted(adopted.get(DATAPATH, []))}

# FLOORPLAN_SKIP names regions to leave out, for trials of one region at a time
for region in os.environ.get("FLOORPLAN_SKIP", "").split(","):
    regions.pop(region.strip(), None)

# constrain
constrained = 0
for region, entry in regions.items():
    ctx.createRectangularRegion(region, *entry["box"])
    for key in entry["members"]:
        for cell in groups[key]:
            ctx.constrainCellToRegion(cell.name, region)
            constrained += 1
    have = capacity(entry["box"])
    entry["sites"] = have
    x0, y0, x1, y1 = entry["box"]
    fill = ", ".join(f"{RESOURCES[kind]} {entry['cells'][kind]}/{have[kind]}" for kind in RESOURCES
                     if entry["cells"][kind])
    print(f"floorplan: {region} X{x0}-{x1}/Y{y0}-{y1}, {len(entry['members'])} members "
          f"and {len(entry['adopted'])} cells named outside them, {fill}")

path = os.environ.get("FLOORPLAN_REGIONS")
if path:
    with open(path, "w") as handle:
        json.dump({"fill": {"logic": LOGIC_FILL, "ram": RAM_FILL}, "regions": regions}, handle, indent=1)
print(f"floorplan: {len(regions)} regions, {constrained} cells constrained at logic fill {LOGIC_FILL:.2f}")
if not regions or not side_members["left"] or not side_members["right"] or DATAPATH not in groups:
    raise SystemExit("floorplan: a region has no members")
