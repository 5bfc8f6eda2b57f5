#!/usr/bin/env python3
"""Local copy regions for triplicated registers: three disjoint boxes per register, side by side.

Run inside nextpnr-ecp5 as a --pre-place and --pre-route script, or from the shell to check a
routed netlist: tmr_boxes.py check ROUTED_JSON BOXES_JSON.

Before routing the script writes where the copy cells of every triplicated register ended up
(TMR_PLACEMENT). Before placement, given such a record from an earlier run of the same netlist
(TMR_SEED_PLACEMENT), it gives each register three boxes next to the centre of its old copies and
constrains copy k to box k. The boxes are written to TMR_BOXES for the check after routing.
"""
import json
import math
import os
import re
import sys

COPY_PATTERN = re.compile(r"^(.*?)\.?g_copy\[([0-2])\]\.u_copy\.")
BEL_PATTERN = re.compile(r"^X(\d+)/Y(\d+)/")

# logic area of the LFE5U-85F
AREA = (2, 2, 124, 93)

# A logic tile holds four slices, so eight LUTs and eight flip-flops. The boxes are sized for
# a third of that, because other cells share them and the placer needs room to move.
TILE_CELLS = 8
FILL = float(os.environ.get("TMR_FILL", "0.33"))


def copy_of(cell_name):
    match = COPY_PATTERN.match(cell_name)
    if not match:
        return None
    return match.group(1), int(match.group(2))


def box_size(cells):
    tiles = max(1, math.ceil(cells / (TILE_CELLS * FILL)))
    height = max(1, math.ceil(math.sqrt(tiles)))
    width = max(1, math.ceil(tiles / height))
    return width, height


def make_boxes(register, centre, cells):
    """Three boxes of equal size in a row, the middle one on the centre, kept inside the area."""
    width, height = box_size(max(cells))
    x0, y0, x1, y1 = AREA
    left = int(round(centre[0] - 1.5 * width))
    bottom = int(round(centre[1] - 0.5 * height))
    left = min(max(left, x0), x1 - 3 * width + 1)
    bottom = min(max(bottom, y0), y1 - height + 1)
    return [(left + k * width, bottom, left + (k + 1) * width - 1, bottom + height - 1)
            for k in range(3)]


def record_placement(path):
    sites = {}
    for item in list(ctx.cells):
        if copy_of(item.first) is None or not item.second.bel:
            continue
        location = ctx.getBelLocation(item.second.bel)
        sites[item.first] = [location.x, location.y]
    with open(path, "w") as handle:
        json.dump(sites, handle)
    print("tmr_boxes: sites of %d copy cells written to %s" % (len(sites), path))


def constrain(seed_path, boxes_path):
    with open(seed_path) as handle:
        seed = json.load(handle)

    members = {}
    for item in list(ctx.cells):
        found = copy_of(item.first)
        if found is not None:
            members.setdefault(found[0], [[], [], []])[found[1]].append(item.first)

    boxes = {}
    unseeded = []
    for register, copies in sorted(members.items()):
        sites = [seed[name] for copy in copies for name in copy if name in seed]
        if not sites or min(len(copy) for copy in copies) == 0:
            unseeded.append(register)
            continue
        centre = (sum(site[0] for site in sites) / len(sites), sum(site[1] for site in sites) / len(sites))
        boxes[register] = make_boxes(register, centre, [len(copy) for copy in copies])
        for k in range(3):
            region = "tmr_%d_%d" % (len(boxes), k)
            ctx.createRectangularRegion(region, *boxes[register][k])
            for name in copies[k]:
                ctx.constrainCellToRegion(name, region)

    if unseeded:
        raise RuntimeError("tmr_boxes: %d registers have no seed sites or an empty copy, first %s"
                           % (len(unseeded), unseeded[0]))
    with open(boxes_path, "w") as handle:
        json.dump(boxes, handle, indent=0, sort_keys=True)
    print("tmr_boxes: %d registers, %d cells constrained to three boxes each (fill %.2f)"
          % (len(boxes), sum(len(c) for copies in members.values() for c in copies), FILL))


def check(routed_path, boxes_path):
    with open(routed_path) as handle:
        netlist = json.load(handle)
    with open(boxes_path) as handle:
        boxes = json.load(handle)
    tops = [module for module in netlist.get("modules", {}).values() if module.get("cells")]
    if len(tops) != 1:
        print("tmr_boxes: FAIL, cannot find the top module")
        return 1

    errors = []
    checked = 0
    for register, register_boxes in boxes.items():
        for k in range(3):
            for other in range(k + 1, 3):
                a, b = register_boxes[k], register_boxes[other]
                if not (a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1]):
                    errors.append("%s: boxes of copies %d and %d overlap" % (register, k, other))
    for name, cell in tops[0]["cells"].items():
        found = copy_of(name)
        if found is None:
            continue
        register, k = found
        if register not in boxes:
            errors.append("%s has no box" % name)
            continue
        match = BEL_PATTERN.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            errors.append("%s is not placed" % name)
            continue
        x, y = int(match.group(1)), int(match.group(2))
        x0, y0, x1, y1 = boxes[register][k]
        checked += 1
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            errors.append("%s of copy %d sits at X%d/Y%d outside X%d-%d/Y%d-%d" % (name, k, x, y, x0, x1, y0, y1))

    print("tmr_boxes: %d copy cells of %d registers checked" % (checked, len(boxes)))
    if checked == 0:
        errors.append("no copy cells found")
    for error in errors[:20]:
        print("tmr_boxes: " + error)
    if errors:
        print("tmr_boxes: FAIL, %d errors" % len(errors))
        return 1
    print("tmr_boxes: PASS")
    return 0


if "ctx" in globals():
    placed = any(item.second.bel for item in list(ctx.cells) if copy_of(item.first) is not None)
    if placed and os.environ.get("TMR_PLACEMENT"):
        record_placement(os.environ["TMR_PLACEMENT"])
    elif os.environ.get("TMR_SEED_PLACEMENT"):
        constrain(os.environ["TMR_SEED_PLACEMENT"], os.environ["TMR_BOXES"])
elif __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] != "check":
        sys.exit("usage: tmr_boxes.py check ROUTED_JSON BOXES_JSON")
    sys.exit(check(sys.argv[2], sys.argv[3]))
