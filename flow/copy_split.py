# nextpnr pre-route hook: copy regions cut from the run's own placement. The triplicated registers
# of each unit are gathered into groups of neighbouring registers, and each group's box is cut
# into three adjacent, disjoint boxes along its longer side, one per copy, in the order of the
# copies' centres. The placer mixes the three copies of a register, so about two thirds of the
# copy cells then lie in another copy's box, and each is swapped into its own box with the
# contents of the nearest slice half there. Everything moves by a few tiles at most, so the
# placement keeps its wirelength. Locking the copies in boxes before placement (copy_regions.py)
# doubled the wire overflow, and the router never finished such a placement.
#
# A slice half (one LUT and the flip-flop that its output can reach through DI) moves as a whole,
# so a LUT and flip-flop pair stays together. Halves holding a carry chain or a wide function stay
# where they are. A swap is kept only if it leaves both tiles with one clock and set/reset, each
# slice with one enable, and no copy cell outside a box that held it. The boxes and the group of
# every register go to COPY_BOXES for flow/check_tmr_sites.py.
import json
import os
import re
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402

COPY_PATTERN = re.compile(r"^(.*?)\.?g_copy\[([0-2])\]\.u_copy\.")
GROUP_CELLS = int(os.environ.get("COPY_GROUP", "48"))
SEARCH_HALVES = int(os.environ.get("COPY_SEARCH", "400"))
PASSES = 4
BOX_FILL = 0.5
MOVABLE = (STRENGTH_WEAK, STRENGTH_STRONG)
FIXED_PORTS = ("FCI", "FCO", "FXA", "FXB", "OFX")

# logic sites by slice half: (x, y, slice, half) -> {"lut": bel, "ff": bel}
halves = {}
for bel in items(ctx.getBels()):
    kind = str(ctx.getBelType(bel))
    if kind in ("TRELLIS_COMB", "TRELLIS_FF"):
        location = ctx.getBelLocation(bel)
        key = (location.x, location.y, location.z // 8, (location.z % 8) // 4)
        halves.setdefault(key, {})["lut" if kind == "TRELLIS_COMB" else "ff"] = bel
tile_halves = {}
for key in halves:
    tile_halves.setdefault(key[:2], []).append(key)


def ports(cell):
    return {str(entry.first): entry.second.net for entry in items(cell.ports)}


def params(cell):
    return {str(entry.first): str(entry.second) for entry in items(cell.params)}


def net_name(net):
    return str(net.name) if net is not None else ""


def control_set(cell):
    nets = ports(cell)
    values = params(cell)
    return (net_name(nets.get("CLK")), net_name(nets.get("LSR")), values.get("CLKMUX", ""),
            values.get("LSRMUX", ""), values.get("SRMODE", ""), values.get("GSR", ""))


def slice_enable(cell):
    return (net_name(ports(cell).get("CE")), params(cell).get("CEMUX", ""))


def cells_of(key):
    found = {}
    for role, bel in halves[key].items():
        cell = ctx.getBoundBelCell(bel)
        if cell is not None:
            found[role] = cell
    return found


def movable(key):
    for cell in cells_of(key).values():
        if cell.belStrength not in MOVABLE:
            return False
        nets = ports(cell)
        if any(nets.get(port) is not None for port in FIXED_PORTS):
            return False
    return True


def tile_legal(tile):
    flops = [ctx.getBoundBelCell(halves[key]["ff"]) for key in tile_halves[tile] if "ff" in halves[key]]
    flops = [cell for cell in flops if cell is not None]
    if len({control_set(cell) for cell in flops}) > 1:
        return False
    enables = {}
    for key in tile_halves[tile]:
        cell = ctx.getBoundBelCell(halves[key]["ff"]) if "ff" in halves[key] else None
        if cell is not None:
            enables.setdefault(key[2], set()).add(slice_enable(cell))
    if any(len(values) > 1 for values in enables.values()):
        return False
    return all(ctx.isBelLocationValid(bel, False) for key in tile_halves[tile] for bel in halves[key].values())


def exchange(a, b, first, second):
    for cell in list(a.values()) + list(b.values()):
        ctx.unbindBel(cell.bel)
    for role, cell in a.items():
        ctx.bindBel(halves[second][role], cell, STRENGTH_WEAK)
    for role, cell in b.items():
        ctx.bindBel(halves[first][role], cell, STRENGTH_WEAK)


def swap(first, second):
    """Exchanges the contents of two slice halves, role by role; False (and undone) if illegal."""
    a, b = cells_of(first), cells_of(second)
    exchange(a, b, first, second)
    if tile_legal(first[:2]) and tile_legal(second[:2]):
        return True
    exchange(a, b, second, first)
    return False


def half_of(cell):
    location = ctx.getBelLocation(cell.bel)
    return (location.x, location.y, location.z // 8, (location.z % 8) // 4)


# copy cells by register and copy
owner = {}
registers = {}
for entry in items(ctx.cells):
    match = COPY_PATTERN.match(str(entry.first))
    if match and entry.second.bel:
        register, k = match.group(1), int(match.group(2))
        owner[str(entry.first)] = (register, k)
        registers.setdefault(register, [[], [], []])[k].append(entry.second)
if not registers:
    raise SystemExit("copy_split: no copy cells found")


def centre(cells):
    places = [half_of(cell)[:2] for cell in cells]
    return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))


def unit_of(register):
    parts = register.split(".") if register else ["top"]
    return ".".join(parts[:2]) if parts[0] == "u_receivers" and len(parts) > 2 else parts[0]


# groups of neighbouring registers of one unit, cut in halves along the longer side of their
# centres until a group holds at most GROUP_CELLS cells of one copy
def bisect(members, found):
    size = sum(len(registers[register][0]) for register in members)
    if size <= GROUP_CELLS or len(members) == 1:
        found.append(members)
        return
    centres = {register: centre(sum(registers[register], [])) for register in members}
    xs = [point[0] for point in centres.values()]
    ys = [point[1] for point in centres.values()]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(members, key=lambda register: (centres[register][axis], register))
    running = 0
    for index, register in enumerate(ordered):
        running += len(registers[register][0])
        if 2 * running >= size:
            break
    cut = max(1, min(index + 1, len(ordered) - 1))
    bisect(ordered[:cut], found)
    bisect(ordered[cut:], found)


units = {}
for register in sorted(registers):
    if all(registers[register]):
        units.setdefault(unit_of(register), []).append(register)
    else:
        raise SystemExit(f"copy_split: register {register} lacks a copy")

boxes = {}
group_of = {}
box_of = {}
# a cell that cannot move weighs this many movable ones when the slabs are cut
FIXED_WEIGHT = 50


def slabs(copies, outline, axis):
    """Three slabs of the outline along an axis, one per copy: the cut and copy order that leave
    the fewest cells outside their slab, cells that cannot move weighted FIXED_WEIGHT, with each
    slab holding its copy at BOX_FILL of its sites. None if the outline is too short."""
    x0, y0, x1, y1 = outline
    low, high = (x0, y0)[axis], (x1, y1)[axis]
    width = (y1 - y0 + 1) if axis == 0 else (x1 - x0 + 1)
    length = high - low + 1
    thickness = [max(1, -(-len(cells) // max(1, int(width * 8 * BOX_FILL)))) for cells in copies]
    # weights[k][i]: weight of copy k's cells at coordinate low + i
    weights = [[0] * length for _ in range(3)]
    for k, cells in enumerate(copies):
        for cell in cells:
            place = half_of(cell)
            weights[k][place[axis] - low] += 1 if movable(place) else FIXED_WEIGHT
    prefix = [[0] for _ in range(3)]
    for k in range(3):
        for value in weights[k]:
            prefix[k].append(prefix[k][-1] + value)
    best = None
    orders = [(0, 1, 2), (0, 2, 1), (1, 0, 2), (1, 2, 0), (2, 0, 1), (2, 1, 0)]
    for order in orders:
        for first in range(thickness[order[0]], length):
            for second in range(first + thickness[order[1]], length - thickness[order[2]] + 1):
                spans = ((0, first), (first, second), (second, length))
                cost = sum(prefix[k][length] - (prefix[k][end] - prefix[k][start])
                           for k, (start, end) in zip(order, spans))
                if best is None or cost < best[0]:
                    best = (cost, order, spans)
    if best is None:
        return None
    cost, order, spans = best
    result = [None, None, None]
    for k, (start, end) in zip(order, spans):
        if axis == 0:
            result[k] = (low + start, y0, low + end - 1, y1)
        else:
            result[k] = (x0, low + start, x1, low + end - 1)
    return cost, result


for unit, members in sorted(units.items()):
    found = []
    bisect(members, found)
    for index, group in enumerate(found):
        name = f"{unit}#{index}"
        copies = [sum((registers[register][k] for register in group), []) for k in range(3)]
        places = [half_of(cell)[:2] for cells in copies for cell in cells]
        outline = (min(place[0] for place in places), min(place[1] for place in places),
                   max(place[0] for place in places), max(place[1] for place in places))
        # A small group's outline grows around its centre until three slabs fit along one side.
        choice = None
        while choice is None:
            tried = [found_slabs for found_slabs in (slabs(copies, outline, 0), slabs(copies, outline, 1)) if found_slabs]
            if tried:
                choice = min(tried, key=lambda entry: entry[0])[1]
                break
            x0, y0, x1, y1 = outline
            if x1 - x0 <= y1 - y0:
                outline = (max(0, x0 - 1), y0, x1 + 1, y1)
            else:
                outline = (x0, max(0, y0 - 1), x1, y1 + 1)
        boxes[name] = choice
        for register in group:
            group_of[register] = name
            for k in range(3):
                for cell in registers[register][k]:
                    box_of[str(cell.name)] = choice[k]


def inside(box, place):
    return box[0] <= place[0] <= box[2] and box[1] <= place[1] <= box[3]


def score(key, place):
    """Copy cells of a half inside their boxes at a place, and whether any would leave one."""
    good = 0
    for cell in cells_of(key).values():
        box = box_of.get(str(cell.name))
        if box is not None and inside(box, place):
            good += 1
    return good


def outside_cells():
    return [cell for register in registers for copies in registers[register] for cell in copies
            if not inside(box_of[str(cell.name)], half_of(cell)[:2])]


box_halves = {}


def halves_in(box):
    if box not in box_halves:
        box_halves[box] = [key for x in range(box[0], box[2] + 1) for y in range(box[1], box[3] + 1)
                           for key in tile_halves.get((x, y), [])]
    return box_halves[box]


def tied(cell):
    """The cells that move with a copy cell: a flop and the LUT that drives its DI share a slice half."""
    found = cells_of(half_of(cell))
    lut, flop = found.get("lut"), found.get("ff")
    if lut is not None and flop is not None:
        data = ports(flop).get("DI")
        if data is not None and data.driver.cell is not None and str(data.driver.cell.name) == str(lut.name):
            return {"lut": lut, "ff": flop}
    return {"lut" if str(cell.type) == "TRELLIS_COMB" else "ff": cell}


def relocate(moving, target):
    """Binds the cells of a half (role -> cell) at the free sites of another; False (and undone) if illegal."""
    old = {role: cell.bel for role, cell in moving.items()}
    source = half_of(next(iter(moving.values())))
    for cell in moving.values():
        ctx.unbindBel(cell.bel)
    for role, cell in moving.items():
        ctx.bindBel(halves[target][role], cell, STRENGTH_WEAK)
    if tile_legal(source[:2]) and tile_legal(target[:2]):
        return True
    for cell in moving.values():
        ctx.unbindBel(cell.bel)
    for role, cell in moving.items():
        ctx.bindBel(old[role], cell, STRENGTH_WEAK)
    return False


def free_for(moving, key):
    return all(role in halves[key] and ctx.checkBelAvail(halves[key][role]) for role in moving)


before = len(outside_cells())
moves = 0
swaps = 0
for step in range(PASSES):
    moved = 0
    for cell in sorted(outside_cells(), key=lambda cell: str(cell.name)):
        box = box_of[str(cell.name)]
        source = half_of(cell)
        if inside(box, source[:2]) or not movable(source):
            continue
        here = (source[0], source[1])
        candidates = [key for key in halves_in(box) if key != source]
        candidates.sort(key=lambda key: (abs(key[0] - here[0]) + abs(key[1] - here[1]), key))

        # first to free sites of its box, taking only the cells tied to it
        moving = tied(cell)
        if not any(box_of.get(str(other.name)) is not None and inside(box_of[str(other.name)], here)
                   for other in moving.values()):
            placed = False
            for target in candidates:
                if free_for(moving, target) and relocate(moving, target):
                    placed = True
                    break
            if placed:
                moved += 1
                moves += 1
                continue

        # else by exchanging whole slice halves
        for target in candidates[:SEARCH_HALVES]:
            if not movable(target):
                continue
            # the swap must put more copy cells inside their boxes and take none out of one
            gain = score(source, target[:2]) + score(target, here) - score(source, here) - score(target, target[:2])
            leaving = any(box_of.get(str(other.name)) is not None
                          and inside(box_of[str(other.name)], place) and not inside(box_of[str(other.name)], new)
                          for key, place, new in ((source, here, target[:2]), (target, target[:2], here))
                          for other in cells_of(key).values())
            if gain <= 0 or leaving:
                continue
            if swap(source, target):
                moved += 1
                swaps += 1
                break
    if moved == 0:
        break

after = outside_cells()
fixed = sum(1 for cell in after if not movable(half_of(cell)))
path = os.environ.get("COPY_BOXES")
if path:
    with open(path, "w") as handle:
        json.dump({"generated_by": "flow/copy_split.py", "boxes": boxes, "registers": group_of}, handle, indent=1,
                  sort_keys=True)
print(f"copy_split: {len(owner)} copy cells of {len(registers)} registers in {len(boxes)} groups, "
      f"{before} outside their box after placement, {moves} moved to free sites, {swaps} swaps, "
      f"{len(after)} outside after them "
      f"({fixed} in carry chains or wide functions)")
per_group = {}
for cell in after:
    register = owner[str(cell.name)][0]
    entry = per_group.setdefault(group_of[register], [0, 0])
    entry[0 if movable(half_of(cell)) else 1] += 1
for name, (free, fixed) in sorted(per_group.items(), key=lambda entry: -sum(entry[1]))[:10]:
    print(f"copy_split: {name} {boxes[name]}: {free} movable and {fixed} fixed cells outside their box")
