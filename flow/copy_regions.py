# nextpnr pre-place hook: copy regions. The triplicated registers of a unit are gathered into
# groups of neighbouring registers, and every group gets three adjacent, disjoint boxes, one per
# copy, with the copy's flip-flops and next-state logic (everything under g_copy[k].u_copy). The
# boxes sit where an earlier placement of the same netlist (COPY_SEED) put the group's copies, and
# voters and consumers stay free, so no vote reaches further than its group's boxes. A unit is a
# top-level instance, or a member of a floorplan region (one receiver link), whose boxes are then
# kept inside that region. The boxes and the group of every register are written to COPY_BOXES for
# flow/check_tmr_sites.py.
#
# A group holds at most COPY_GROUP cells of one copy. One group per unit (COPY_GROUP=0) made boxes
# of up to 30 tiles a side, and a vote that reads three such boxes side by side, with every copy
# cell at an arbitrary site of its box, cut the placer's ctrl_clk estimate from 65 to 38-42 MHz.
# So the groups are small, and each copy keeps the layout of the earlier placement inside its box.
# Run again before routing, the script only counts the copy cells outside their boxes.
#
# The flip-flops of one logic tile share one clock and one set/reset net (nextpnr's tile rule),
# so a box is sized for the tiles that its copy's control sets need, not only for its cell count.
# With region constraints at this fill the placers never legalised the copies, so by default
# (COPY_LOCK=1) we bind every copy cell to a site of its box ourselves and lock it, and nextpnr
# places the rest around them. COPY_LOCK=0 uses regions, and then keeps free flip-flops out of
# the box tiles, because one of another control set in a box tile cannot be moved by the
# legaliser to make room.
import json
import math
import os
import re
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402
from ties import tied_groups  # noqa: E402

COPY_PATTERN = re.compile(r"^(.*?)\.?g_copy\[([0-2])\]\.u_copy\.")
BEL_PATTERN = re.compile(r"^X(\d+)/Y(\d+)/")
FILL = float(os.environ.get("COPY_FILL", "0.8"))
GROUP_CELLS = int(os.environ.get("COPY_GROUP", "160"))
LOCK = os.environ.get("COPY_LOCK", "1") == "1"
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF")


def port_nets(cell):
    return {str(port.first): (str(port.second.net.name) if port.second.net else "") for port in items(cell.ports)}


def control_set(cell):
    nets = port_nets(cell)
    params = {str(param.first): str(param.second) for param in items(cell.params)}
    return (nets.get("CLK", ""), nets.get("LSR", ""), params.get("CLKMUX", ""), params.get("LSRMUX", ""),
            params.get("SRMODE", ""), params.get("GSR", ""))


class SitePacker:
    """Binds the cells of one copy to sites inside its box, for COPY_LOCK=1. The placers cannot
    legalise region constraints at this fill, so we place the copies ourselves and lock them, and
    nextpnr places everything else around them. Carry chains run along a row from slice A, a LUT
    feeding a flip-flop's DI shares its slice and index, and each tile holds one control set."""

    def __init__(self, cell_of, groups):
        self.cell_of = cell_of
        self.group_of = {}
        for members in groups:
            for name in members:
                self.group_of[name] = members
        self.tiles = {}
        for bel in items(ctx.getBels()):
            if str(ctx.getBelType(bel)) in LOGIC:
                location = ctx.getBelLocation(bel)
                self.tiles.setdefault((location.x, location.y), {})[location.z] = bel
        self.tile_set = {}
        self.slice_enable = {}
        self.ff_count = {}
        self.target = {}

    def nearest(self, tiles, names):
        """The tiles in order of distance from the mean target of the named cells."""
        points = [self.target[name] for name in names if name in self.target]
        if not points:
            return tiles
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        return sorted(tiles, key=lambda tile: (tile[0] - x) ** 2 + (tile[1] - y) ** 2)

    def kind(self, name):
        return str(self.cell_of[name].type)

    def site(self, tile, slice_index, ff, half):
        return self.tiles[tile].get(8 * slice_index + 4 * half + (1 if ff else 0))

    def free(self, tile, slice_index, ff, half):
        bel = self.site(tile, slice_index, ff, half)
        return bel is not None and ctx.checkBelAvail(bel)

    def enable_of(self, name):
        return port_nets(self.cell_of[name]).get("CE", "")

    def bind(self, name, tile, slice_index, ff, half):
        bel = self.site(tile, slice_index, ff, half)
        if bel is None or self.cell_of[name].bel or not ctx.checkBelAvail(bel):
            return False
        ctx.bindBel(bel, self.cell_of[name], STRENGTH_USER)
        if not ctx.isBelLocationValid(bel, False):
            ctx.unbindBel(bel)
            return False
        return True

    def release(self, names):
        """Unbinds the named cells and rebuilds the control set records of their tiles."""
        touched = set()
        for name in names:
            cell = self.cell_of[name]
            if cell.bel:
                location = ctx.getBelLocation(cell.bel)
                touched.add((location.x, location.y))
                ctx.unbindBel(cell.bel)
        for tile in touched:
            self.tile_set.pop(tile, None)
            self.ff_count.pop(tile, None)
            for slice_index in range(4):
                self.slice_enable.pop((tile, slice_index), None)
            for z, bel in self.tiles[tile].items():
                bound = ctx.getBoundBelCell(bel)
                if bound is None or str(bound.type) != "TRELLIS_FF":
                    continue
                self.tile_set[tile] = control_set(bound)
                self.ff_count[tile] = self.ff_count.get(tile, 0) + 1
                self.slice_enable[(tile, z // 8)] = self.enable_of(str(bound.name))

    def ff_fits(self, name, tile, slice_index):
        key = control_set(self.cell_of[name])
        if self.tile_set.get(tile, key) != key:
            return False
        enable = self.slice_enable.get((tile, slice_index))
        return enable is None or enable == self.enable_of(name)

    def take_ff(self, name, tile, slice_index, half):
        if not self.bind(name, tile, slice_index, True, half):
            return False
        self.tile_set[tile] = control_set(self.cell_of[name])
        self.ff_count[tile] = self.ff_count.get(tile, 0) + 1
        self.slice_enable[(tile, slice_index)] = self.enable_of(name)
        return True

    def chain_order(self, members):
        members = set(members)
        next_of = {}
        has_previous = set()
        for name in members:
            nets = port_nets(self.cell_of[name])
            for other in members:
                if other != name and nets.get("FCO") and port_nets(self.cell_of[other]).get("FCI") == nets["FCO"]:
                    next_of[name] = other
                    has_previous.add(other)
        starts = [name for name in members if name not in has_previous and self.kind(name) == "TRELLIS_COMB"
                  and "FCO" in port_nets(self.cell_of[name])]
        if len(starts) != 1:
            return None
        order = [starts[0]]
        while order[-1] in next_of:
            order.append(next_of[order[-1]])
        return order

    def feeder(self, name, members):
        """The flip-flop whose DI the LUT or carry half drives, within the group."""
        out = port_nets(self.cell_of[name]).get("F")
        found = [other for other in members if self.kind(other) == "TRELLIS_FF"
                 and out and port_nets(self.cell_of[other]).get("DI") == out]
        return found

    def __call__(self, names, box, targets=None):
        self.target = targets or {}
        x0, y0, x1, y1 = box
        tiles = [(x, y) for y in range(y0, y1 + 1) for x in range(x0, x1 + 1) if (x, y) in self.tiles
                 and len(self.tiles[(x, y)]) >= 16]
        left = 0
        done = set()
        names = [name for name in names if name in self.cell_of and not self.cell_of[name].bel]

        # carry chains first, each along one row
        for name in names:
            if name in done or name not in self.group_of:
                continue
            members = [member for member in self.group_of[name] if member in self.cell_of]
            combs = [member for member in members if self.kind(member) == "TRELLIS_COMB"
                     and "FCO" in port_nets(self.cell_of[member])]
            if not combs:
                continue
            done.update(members)
            order = self.chain_order(combs)
            # nextpnr ties only one of several flip-flops fed by one carry output, and which one
            # is not known here, so such a chain is left to the placer
            if any(len(self.feeder(comb, members)) > 1 for comb in combs):
                order = None
            if order is None or not self.place_chain(order, members, self.nearest(tiles, members)):
                left += len(members)

        # a LUT and the flip-flop it feeds through DI, then lone flip-flops, by control set
        units = []
        for name in names:
            if name in done or self.kind(name) != "TRELLIS_FF":
                continue
            members = [member for member in self.group_of.get(name, [name]) if member in self.cell_of]
            luts = [member for member in members if self.kind(member) == "TRELLIS_COMB"]
            ffs = [member for member in members if self.kind(member) == "TRELLIS_FF"]
            done.update(members)
            if len(ffs) != 1 or len(luts) > 1 or (luts and self.feeder(luts[0], members) != ffs):
                left += len(members)
                continue
            units.append((control_set(self.cell_of[ffs[0]]), self.enable_of(ffs[0]), ffs[0], luts[0] if luts else None))
        units.sort(key=lambda unit: (unit[0], unit[1]))
        for key, enable, ff, lut in units:
            if not self.place_pair(ff, lut, self.nearest(tiles, [ff])):
                left += 1 + (lut is not None)

        # the remaining logic of the copy on the free LUT sites nearest its place
        for name in names:
            if name in done or self.kind(name) != "TRELLIS_COMB":
                continue
            done.add(name)
            if name in self.group_of:
                left += 1
                continue
            placed = False
            for tile in self.nearest(tiles, [name]):
                for slice_index in range(4):
                    for half in range(2):
                        if not placed and self.free(tile, slice_index, False, half):
                            placed = self.bind(name, tile, slice_index, False, half)
                if placed:
                    break
            if not placed:
                left += 1
        return left

    def place_pair(self, ff, lut, tiles):
        for tile in tiles:
            if self.ff_count.get(tile, 0) >= 8:
                continue
            for slice_index in range(4):
                if not self.ff_fits(ff, tile, slice_index):
                    continue
                for half in range(2):
                    if not self.free(tile, slice_index, True, half):
                        continue
                    if lut is not None and not self.free(tile, slice_index, False, half):
                        continue
                    if lut is not None and not self.bind(lut, tile, slice_index, False, half):
                        continue
                    if self.take_ff(ff, tile, slice_index, half):
                        return True
                    if lut is not None:
                        ctx.unbindBel(self.site(tile, slice_index, False, half))
        return False

    def place_chain(self, order, members, tiles):
        slices = (len(order) + 1) // 2
        span = (slices + 3) // 4
        tile_set = set(tiles)
        for x, y in tiles:
            run = [(x + step, y) for step in range(span)]
            if not all(tile in tile_set and tile not in self.tile_set for tile in run):
                continue
            if any(not self.free(tile, slice_index, False, half) for tile in run
                   for slice_index in range(4) for half in range(2)):
                continue
            bound = []
            ok = True
            for position, name in enumerate(order):
                slot = position // 2
                tile, slice_index, half = run[slot // 4], slot % 4, position % 2
                if not self.bind(name, tile, slice_index, False, half):
                    ok = False
                    break
                bound.append(self.site(tile, slice_index, False, half))
                for ff in self.feeder(name, members):
                    if not self.ff_fits(ff, tile, slice_index) or not self.take_ff(ff, tile, slice_index, half):
                        ok = False
                        break
                    bound.append(self.site(tile, slice_index, True, half))
                if not ok:
                    break
            if ok:
                return True
            for bel in bound:
                ctx.unbindBel(bel)
            for tile in run:
                self.tile_set.pop(tile, None)
                self.ff_count.pop(tile, None)
                for slice_index in range(4):
                    self.slice_enable.pop((tile, slice_index), None)
        return False


def copy_of(name):
    match = COPY_PATTERN.match(name)
    return (match.group(1), int(match.group(2))) if match else None


def seed_sites(path):
    with open(path) as handle:
        netlist = json.load(handle)
    found = {}
    for module in netlist["modules"].values():
        for name, cell in module.get("cells", {}).items():
            match = BEL_PATTERN.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
            if match:
                found[name] = (int(match.group(1)), int(match.group(2)))
    return found


def logic_sites():
    counts = {}
    for bel in items(ctx.getBels()):
        kind = str(ctx.getBelType(bel))
        if kind in LOGIC:
            location = ctx.getBelLocation(bel)
            key = (location.x, location.y)
            counts.setdefault(key, {kind: 0 for kind in LOGIC})[kind] += 1
    return counts


class Capacity:
    """Sites of each logic type in any box, through prefix sums. A unit outside the floorplan only
    counts the share of each site that its floorplan region leaves free."""

    def __init__(self, counts, share):
        self.width = max(x for x, y in counts) + 2
        self.height = max(y for x, y in counts) + 2
        self.sums = {}
        for kind in LOGIC:
            table = [[0.0] * (self.width + 1) for _ in range(self.height + 1)]
            for y in range(self.height):
                row = table[y + 1]
                above = table[y]
                running = 0.0
                for x in range(self.width):
                    running += counts.get((x, y), {}).get(kind, 0) * share(x, y, kind)
                    row[x + 1] = above[x + 1] + running
            self.sums[kind] = table

    def __call__(self, box):
        x0, y0, x1, y1 = box
        x0, y0 = max(x0, 0), max(y0, 0)
        x1, y1 = min(x1, self.width - 1), min(y1, self.height - 1)
        if x1 < x0 or y1 < y0:
            return {kind: 0.0 for kind in LOGIC}
        return {kind: table[y1 + 1][x1 + 1] - table[y0][x1 + 1] - table[y1 + 1][x0] + table[y0][x0]
                for kind, table in self.sums.items()}


def holds(capacity, need, box):
    have = capacity(box)
    return all(need[kind] <= FILL * have[kind] for kind in LOGIC)


def overlaps(a, b):
    return not (a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1])


def inside(box, area):
    return area[0] <= box[0] and area[1] <= box[1] and box[2] <= area[2] and box[3] <= area[3]


def block(left, bottom, width, height, across):
    """Three boxes of width x height side by side, across (x) or stacked (y)."""
    if across:
        return [(left + k * width, bottom, left + (k + 1) * width - 1, bottom + height - 1) for k in range(3)]
    return [(left, bottom + k * height, left + width - 1, bottom + (k + 1) * height - 1) for k in range(3)]


def place_block(capacity, need, centre, area, taken):
    """Three equal boxes near the centre, inside the area, clear of the boxes already taken and each
    holding need at FILL. Sizes grow from a square for the raw count, positions ring by ring."""
    tiles = max(1, math.ceil(max(need.values()) / (8 * FILL)))
    side = max(2, math.ceil(math.sqrt(tiles)))
    shapes = []
    for extra in range(0, 40):
        for width, height in ((side + extra, side + extra), (side + extra + 1, side + extra)):
            shapes.append((width, height))
    for width, height in shapes:
        for distance in range(0, 130):
            for across in (True, False):
                full_width = 3 * width if across else width
                full_height = height if across else 3 * height
                if full_width > area[2] - area[0] + 1 or full_height > area[3] - area[1] + 1:
                    continue
                left = int(round(centre[0] - full_width / 2))
                bottom = int(round(centre[1] - full_height / 2))
                left = min(max(left, area[0]), area[2] - full_width + 1)
                bottom = min(max(bottom, area[1]), area[3] - full_height + 1)
                for dx in range(-distance, distance + 1):
                    for dy in sorted({distance - abs(dx), abs(dx) - distance}):
                        x, y = left + dx, bottom + dy
                        outline = (x, y, x + full_width - 1, y + full_height - 1)
                        if not inside(outline, area) or any(overlaps(outline, other) for other in taken):
                            continue
                        boxes = block(x, y, width, height, across)
                        if all(holds(capacity, need, box) for box in boxes):
                            return boxes, outline, (width, height)
    return None


def constrain():
    regions = {}
    if os.path.exists(os.environ.get("FLOORPLAN_REGIONS", "")):
        with open(os.environ["FLOORPLAN_REGIONS"]) as handle:
            regions = json.load(handle)["regions"]
    member_area = {}
    for region in regions.values():
        for member in region["members"]:
            member_area[member] = tuple(region["box"])

    counts = logic_sites()
    die = (min(x for x, y in counts), min(y for x, y in counts), max(x for x, y in counts), max(y for x, y in counts))
    inner = Capacity(counts, lambda x, y, kind: 1.0)

    # share of each site left free by the floorplan regions
    taken_share = []
    for region in regions.values():
        sites = region["sites"]
        taken_share.append((tuple(region["box"]), {kind: region["cells"][kind] / max(1, sites[kind]) for kind in LOGIC}))

    def free_share(x, y, kind):
        share = 1.0
        for (x0, y0, x1, y1), fill in taken_share:
            if x0 <= x <= x1 and y0 <= y <= y1:
                share -= fill[kind]
        return max(share, 0.0)

    outer = Capacity(counts, free_share)
    seed = seed_sites(os.environ["COPY_SEED"])

    # copy cells by register, and the unit of each register
    registers = {}
    unit_of = {}
    for entry in items(ctx.cells):
        name = str(entry.first)
        found = copy_of(name)
        if found is None:
            continue
        register, k = found
        if register not in unit_of:
            unit = next((member for member in sorted(member_area, key=len, reverse=True)
                         if register == member or register.startswith(member + ".")), None)
            if unit is None:
                parts = register.split(".") if register else ["top"]
                # each receiver link gets boxes of its own beside its pins
                unit = ".".join(parts[:2]) if parts[0] == "u_receivers" and len(parts) > 2 else parts[0]
            unit_of[register] = unit
        registers.setdefault(register, [[], [], []])[k].append((name, str(entry.second.type)))

    # A tied group (carry chain, LUT and flip-flop of one slice) follows its copy cells into
    # their box. One that ties cells of two copies or registers together is left free, and the
    # site check reports its copy cells.
    owner = {name: (register, k) for register, copies in registers.items() for k in range(3)
             for name, kind in copies[k]}
    kinds = {str(entry.first): str(entry.second.type) for entry in items(ctx.cells)}
    joined = split = 0
    for members in tied_groups(ctx):
        owners = {owner[name] for name in members if name in owner}
        if len(owners) == 1:
            register, k = owners.pop()
            for name in members:
                if name not in owner:
                    registers[register][k].append((name, kinds[name]))
                    owner[name] = (register, k)
                    joined += 1
        elif len(owners) > 1:
            for name in members:
                if name in owner:
                    register, k = owner.pop(name)
                    registers[register][k] = [cell for cell in registers[register][k] if cell[0] != name]
                    split += 1
    print(f"copy_regions: {joined} tied cells join their copy's box, {split} copy cells tied across boxes stay free")

    def centre_of(names):
        known = [seed[name] for name in names if name in seed]
        if not known:
            return None
        return (sum(site[0] for site in known) / len(known), sum(site[1] for site in known) / len(known))

    # Groups of neighbouring registers of one unit, largest register first, each taking the
    # nearest others while it has room. A register larger than a group is a group of its own.
    group_of = {}
    groups = {}
    for unit in sorted(set(unit_of.values())):
        members = [register for register in registers if unit_of[register] == unit]
        size = {register: max(len(copy) for copy in registers[register]) for register in members}
        centre = {register: centre_of([name for copy in registers[register] for name, kind in copy])
                  for register in members}
        free = sorted(members, key=lambda register: (-size[register], register))
        while free:
            first = free.pop(0)
            group = [first]
            cells = size[first]
            if centre[first] is not None and GROUP_CELLS > 0:
                x, y = centre[first]
                for register in sorted(free, key=lambda other: (centre[other] is None, (centre[other][0] - x) ** 2
                                                                + (centre[other][1] - y) ** 2 if centre[other] else 0)):
                    if cells + size[register] <= GROUP_CELLS:
                        group.append(register)
                        cells += size[register]
                free = [register for register in free if register not in group]
            elif GROUP_CELLS <= 0:
                group += free
                free = []
            name = f"{unit}#{len([g for g in groups if g.split('#')[0] == unit])}"
            groups[name] = group
            for register in group:
                group_of[register] = name

    cell_of = {str(entry.first): entry.second for entry in items(ctx.cells)}

    def tile_sites(copy):
        """Flip-flop sites of the whole tiles that the copy's control sets take."""
        sets = {}
        for name, kind in copy:
            if kind == "TRELLIS_FF":
                key = control_set(cell_of[name])
                sets[key] = sets.get(key, 0) + 1
        return sum(8 * math.ceil(count / 8) for count in sets.values())

    def targets(copy, box):
        """Each cell's seed site, scaled from the copy's seed outline into its box."""
        known = {name: seed[name] for name, kind in copy if name in seed}
        if not known:
            return {}
        sx0, sx1 = min(site[0] for site in known.values()), max(site[0] for site in known.values())
        sy0, sy1 = min(site[1] for site in known.values()), max(site[1] for site in known.values())
        x0, y0, x1, y1 = box

        def scale(value, low, high, start, stop):
            return (start + stop) / 2 if high == low else start + (value - low) * (stop - start) / (high - low)

        return {name: (scale(x, sx0, sx1, x0, x1), scale(y, sy0, sy1, y0, y1)) for name, (x, y) in known.items()}

    lock_copy = SitePacker(cell_of, tied_groups(ctx))
    left_free = 0
    boxes = {}
    taken = []
    problems = []
    # Groups inside a floorplan region first, because their boxes can only go there, then the
    # largest groups, so that small ones move around them
    for group in sorted(groups, key=lambda group: (unit_of[groups[group][0]] not in member_area,
                                                  -sum(len(copy) for register in groups[group]
                                                       for copy in registers[register]), group)):
        unit = unit_of[groups[group][0]]
        copies = [[cell for register in groups[group] for cell in registers[register][k]] for k in range(3)]
        if min(len(copy) for copy in copies) == 0:
            problems.append(f"{group} has an empty copy")
            continue
        centre = centre_of([name for copy in copies for name, kind in copy])
        if centre is None:
            problems.append(f"{group} has no copy cell in the seed placement")
            continue
        need = {kind: max(sum(1 for name, cell_kind in copy if cell_kind == kind) for copy in copies)
                for kind in LOGIC}
        need["TRELLIS_FF"] = max(need["TRELLIS_FF"], max(tile_sites(copy) for copy in copies))
        area = member_area.get(unit, die)
        # A box that holds the cells at FILL can still lack sites for their control sets and
        # clock enables, so a copy that does not lock whole takes the next larger boxes.
        for attempt in range(4):
            placed = place_block(inner if unit in member_area else outer, need, centre, area, taken)
            if placed is None:
                break
            boxes[group], outline, (width, height) = placed
            if not LOCK:
                break
            missed = [lock_copy([name for name, kind in copies[k]], boxes[group][k], targets(copies[k], boxes[group][k]))
                      for k in range(3)]
            if not any(missed) or attempt == 3:
                left_free += sum(missed)
                break
            lock_copy.release([name for copy in copies for name, kind in copy])
            need = {kind: math.ceil(count * 1.3) + 8 for kind, count in need.items()}
        if placed is None:
            boxes.pop(group, None)
            problems.append(f"{group}: no room for three boxes of {need} near {centre} in {area}")
            continue
        taken.append(outline)
        if not LOCK:
            for k in range(3):
                region = f"copy_{len(boxes)}_{k}"
                ctx.createRectangularRegion(region, *boxes[group][k])
                for name, kind in copies[k]:
                    ctx.constrainCellToRegion(name, region)
        x0, y0, x1, y1 = outline
        if width * height >= 16:
            print(f"copy_regions: {group}, {len(groups[group])} registers, {sum(len(copy) for copy in copies)} cells, "
                  f"boxes of {width} x {height} in X{x0}-{x1}/Y{y0}-{y1}")
    units = {unit: None for unit in unit_of.values()}
    for problem in problems:
        print(f"copy_regions: {problem}")
    if problems:
        raise SystemExit(f"copy_regions: {len(problems)} problems")

    if LOCK:
        with open(os.environ["COPY_BOXES"], "w") as handle:
            json.dump({"fill": FILL, "boxes": boxes, "registers": group_of}, handle, indent=1, sort_keys=True)
        print(f"copy_regions: {len(units)} units, {len(boxes)} groups, "
              f"{sum(len(copy) for copies in registers.values() for copy in copies)} "
              f"copy cells locked to sites in their boxes at fill {FILL:.2f}, {left_free} left free")
        return

    # Free flip-flops and the cells tied to them go to their floorplan region, or the die, less
    # the box tiles
    box_tiles = {(x, y) for unit_boxes in boxes.values() for x0, y0, x1, y1 in unit_boxes
                 for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)}
    floorplan_of = {}
    for region_name, region in regions.items():
        for name in region.get("adopted", []):
            floorplan_of[name] = region_name

    def floorplan_region(name):
        if name in floorplan_of:
            return floorplan_of[name]
        return next((region_name for region_name, region in regions.items()
                     if any(name.startswith(member + ".") for member in region["members"])), None)

    tie_of = {}
    for members in tied_groups(ctx):
        for name in members:
            tie_of[name] = members
    outside = {}
    moved = 0
    for name, cell in cell_of.items():
        if str(cell.type) != "TRELLIS_FF" or name in owner:
            continue
        group = [member for member in tie_of.get(name, [name]) if member not in owner]
        region_name = floorplan_region(name)
        if region_name not in outside:
            area = tuple(regions[region_name]["box"]) if region_name else die
            outside[region_name] = f"outside_copies_{region_name or 'die'}"
            ctx.createRectangularRegion(outside[region_name], 1, 1, 0, 0)
            for bel in items(ctx.getBels()):
                if str(ctx.getBelType(bel)) not in LOGIC:
                    continue
                location = ctx.getBelLocation(bel)
                if ((location.x, location.y) not in box_tiles and area[0] <= location.x <= area[2]
                        and area[1] <= location.y <= area[3]):
                    ctx.addBelToRegion(outside[region_name], bel)
        for member in group:
            ctx.constrainCellToRegion(member, outside[region_name])
            owner[member] = None
            moved += 1
    print(f"copy_regions: {moved} free flip-flops and their tied cells kept out of {len(box_tiles)} box tiles")
    with open(os.environ["COPY_BOXES"], "w") as handle:
        json.dump({"fill": FILL, "boxes": boxes, "registers": group_of}, handle, indent=1, sort_keys=True)
    print(f"copy_regions: {len(units)} units, {len(boxes)} groups, {3 * len(boxes)} regions, "
          f"{sum(len(copy) for copies in registers.values() for copy in copies)} copy cells at fill {FILL:.2f}")


def count_strays():
    with open(os.environ["COPY_BOXES"]) as handle:
        record = json.load(handle)
    boxes = record["boxes"]
    group_of = record.get("registers", {})
    outside = 0
    total = 0
    for entry in items(ctx.cells):
        name = str(entry.first)
        found = copy_of(name)
        if found is None or not entry.second.bel:
            continue
        total += 1
        location = ctx.getBelLocation(entry.second.bel)
        unit = group_of.get(found[0]) if group_of else next(
            (unit for unit in sorted(boxes, key=len, reverse=True)
             if found[0] == unit or found[0].startswith(unit + ".") or (unit == "top" and "." not in found[0])), None)
        if unit is None:
            outside += 1
            continue
        x0, y0, x1, y1 = boxes[unit][found[1]]
        if not (x0 <= location.x <= x1 and y0 <= location.y <= y1):
            outside += 1
    print(f"copy_regions: {outside} of {total} copy cells outside their boxes after placement")


if any(entry.second.bel for entry in items(ctx.cells) if copy_of(str(entry.first)) is not None):
    count_strays()
else:
    constrain()
