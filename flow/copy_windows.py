# nextpnr pre-route hook: copy regions as bands of small placement windows. The logic area is cut
# into windows whose half perimeter keeps a vote's longest route within the hop that routed runs
# of netlist 22 fitted into the clock (runs/copy-windows.md). Every tied group (the three copies
# of one register bit with their carry chains and LUT and flip-flop pairs) belongs to the window
# that holds its centroid, or to a neighbour when its own window is overfull, and each window
# holds three bands of rows, one per copy. Carry chains run along rows, so a band never splits
# a chain.
#
# A logic tile takes one clock and one set/reset net and each slice one clock enable, so the
# copies move into tiles of their own control set: each band first gets enough such tiles, by
# moving other flip-flops out of them inside the window, then every copy cell outside its band
# takes a free site there or changes places with a cell of the same shape and control set. A
# copy chain in the wrong band moves with its whole tiles to a row of its band, or else with the
# flip-flops it feeds into slices emptied for it. Cells that are not copies may leave a full
# window for a site nearby. The bands and the window of every copy cell go to COPY_BOXES for
# flow/check_tmr_sites.py.
import json
import os
import re
import sys
import time

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402

COPY_PATTERN = re.compile(r"^(.*?)\.?g_copy\[([0-2])\]\.u_copy\.(.*)$")
# Longest vote route in tiles (x span plus y span), from the hop delays of netlist 22.
HOP_LIMIT = int(os.environ.get("COPY_HOP_LIMIT", "16"))
WINDOW_ROWS = int(os.environ.get("COPY_WINDOW_ROWS", "11"))
FILL = 0.8
MIN_COPIES = 30
SEARCH = 400
FANOUT = 12
PASSES = 6
SPILL = int(os.environ.get("COPY_SPILL", "6"))
REBALANCE = int(os.environ.get("COPY_REBALANCE", "8"))
CROWDED = 8
RELAY = int(os.environ.get("COPY_RELAY", "14"))
# A band is sized for MARGIN spare tiles per control set of its copies, because a set with no
# tile in the band only gets one by emptying a tile, and a band of one row seldom has one to empty.
MARGIN = int(os.environ.get("COPY_MARGIN", "3"))
MOVABLE = (STRENGTH_WEAK, STRENGTH_STRONG)
CHAIN_PORTS = ("FCI", "FCO", "FXA", "FXB", "OFX")
started = time.time()

# logic sites
half_bels = {}
for bel in items(ctx.getBels()):
    kind = str(ctx.getBelType(bel))
    if kind in ("TRELLIS_COMB", "TRELLIS_FF"):
        location = ctx.getBelLocation(bel)
        key = (location.x, location.y, location.z // 8, (location.z % 8) // 4)
        half_bels.setdefault(key, {})["lut" if kind == "TRELLIS_COMB" else "ff"] = bel
tile_halves = {}
for key in sorted(half_bels):
    tile_halves.setdefault(key[:2], []).append(key)
columns = sorted({tile[0] for tile in tile_halves})
rows = sorted({tile[1] for tile in tile_halves})


def ports(cell):
    return {str(entry.first): entry.second.net for entry in items(cell.ports)}


def params(cell):
    return {str(entry.first): str(entry.second) for entry in items(cell.params)}


def net_name(net):
    return str(net.name) if net is not None else ""


# cells and their sites, kept here and bound once at the end
cell_of = {}
site = {}
occupant = {}
control = {}
enable = {}
copy_of = {}
locked = set()
fixed = set()
for entry in items(ctx.cells):
    cell = entry.second
    kind = str(cell.type)
    if kind not in ("TRELLIS_COMB", "TRELLIS_FF") or not cell.bel:
        continue
    name = str(entry.first)
    location = ctx.getBelLocation(cell.bel)
    role = "lut" if kind == "TRELLIS_COMB" else "ff"
    key = (location.x, location.y, location.z // 8, (location.z % 8) // 4)
    cell_of[name] = cell
    site[name] = (key, role)
    occupant[(key, role)] = name
    nets = ports(cell)
    values = params(cell)
    if role == "ff":
        control[name] = (net_name(nets.get("CLK")), net_name(nets.get("LSR")), values.get("CLKMUX", ""),
                         values.get("LSRMUX", ""), values.get("SRMODE", ""), values.get("GSR", ""))
        enable[name] = (net_name(nets.get("CE")), values.get("CEMUX", ""))
    if cell.belStrength not in MOVABLE or any(str(attr.first) == "ZTRIG_FIXED" for attr in items(cell.attrs)):
        locked.add(name)
        fixed.add(name)
    if any(nets.get(port) is not None for port in CHAIN_PORTS):
        fixed.add(name)
    match = COPY_PATTERN.match(name)
    if match:
        copy_of[name] = (match.group(1), int(match.group(2)), match.group(3))
if not copy_of:
    raise SystemExit("copy_windows: no copy cells found")
original = dict(site)

# movable units: a flip-flop and the LUT that drives its DI share a slice half and move together
unit_of = {}
units = []
for name, (key, role) in sorted(site.items()):
    if name in unit_of:
        continue
    members = {role: name}
    if role == "ff":
        data = ports(cell_of[name]).get("DI")
        lut = occupant.get((key, "lut"))
        if data is not None and lut is not None and data.driver.cell is not None and str(data.driver.cell.name) == lut:
            members["lut"] = lut
    elif role == "lut":
        flop = occupant.get((key, "ff"))
        if flop is not None:
            data = ports(cell_of[flop]).get("DI")
            if data is not None and data.driver.cell is not None and str(data.driver.cell.name) == name:
                members["ff"] = flop
    for member in members.values():
        unit_of[member] = len(units)
    units.append(members)


def unit_key(unit):
    return site[next(iter(units[unit].values()))][0]


def unit_copy(unit):
    found = {copy_of[name][1] for name in units[unit].values() if name in copy_of}
    return found.pop() if len(found) == 1 else (None if not found else -1)


def unit_fixed(unit):
    return any(name in fixed for name in units[unit].values())


# tile control sets and slice enables, counted
tile_sets = {}
slice_enables = {}


def count(name, step):
    key = site[name][0]
    if name in control:
        entry = tile_sets.setdefault(key[:2], {})
        entry[control[name]] = entry.get(control[name], 0) + step
        if entry[control[name]] == 0:
            del entry[control[name]]
        entry = slice_enables.setdefault(key[:3], {})
        entry[enable[name]] = entry.get(enable[name], 0) + step
        if entry[enable[name]] == 0:
            del entry[enable[name]]


for name in control:
    count(name, 1)
reserved = {}


def legal(tiles, slices):
    for tile in tiles:
        sets = tile_sets.get(tile, {})
        if len(sets) > 1:
            return False
        if tile in reserved and sets and reserved[tile] not in sets:
            return False
    return all(len(slice_enables.get(key, {})) <= 1 for key in slices)


def place(moves):
    """Applies {name: (key, role)}; False (and undone) if a tile or slice rule breaks."""
    old = {name: site[name] for name in moves}
    for name in moves:
        count(name, -1)
        if occupant.get(site[name]) == name:
            del occupant[site[name]]
    for name, target in moves.items():
        if target in occupant:
            raise RuntimeError(f"copy_windows: {target} taken twice")
        site[name] = target
        occupant[target] = name
        count(name, 1)
    touched = {target[0] for target in list(moves.values()) + list(old.values())}
    if legal({key[:2] for key in touched}, {key[:3] for key in touched}):
        return True
    for name in moves:
        count(name, -1)
        del occupant[site[name]]
    for name, target in old.items():
        site[name] = target
        occupant[target] = name
        count(name, 1)
    return False


def move_unit(unit, target):
    return place({name: (target, role) for role, name in units[unit].items()})


def swap_units(unit, target):
    """Exchanges a unit with the whole units that fill its sites at another half."""
    source = unit_key(unit)
    others = {occupant[(target, role)] for role in units[unit] if (target, role) in occupant}
    others = {unit_of[name] for name in others}
    moves = {name: (target, role) for role, name in units[unit].items()}
    for other in others:
        if not set(units[other]) <= set(units[unit]):
            return False
        for role, name in units[other].items():
            if (source, role) in occupant and occupant[(source, role)] not in units[unit].values():
                return False
            moves[name] = (source, role)
    return place(moves)


def free_for(unit, target):
    return all(role in half_bels[target] and (target, role) not in occupant for role in units[unit])


# tied groups: the three copies of a register bit, joined through chains and DI pairs
parent = {}


def find(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


def union(a, b):
    a, b = find(a), find(b)
    if a != b:
        parent[a] = b


by_bit = {}
for name, (register, k, suffix) in copy_of.items():
    if name in site:
        by_bit.setdefault((register, suffix), []).append(name)
for members in by_bit.values():
    for name in members[1:]:
        union(members[0], name)
for name in copy_of:
    if name not in site:
        continue
    for other in units[unit_of[name]].values():
        union(name, other)
    if name in fixed:
        for port, net in ports(cell_of[name]).items():
            if port in CHAIN_PORTS and net is not None:
                ends = [net.driver.cell] + [user.cell for user in items(net.users)]
                for end in ends:
                    if end is not None and str(end.name) in site:
                        union(name, str(end.name))
groups = {}
for name in copy_of:
    if name in site:
        groups.setdefault(find(name), []).append(name)

# chains, for whole-tile moves: the chain of every chained cell and the tile links chains cross
links = set()
copy_links = set()
for name in sorted(fixed - locked):
    if name not in site or str(cell_of[name].type) != "TRELLIS_COMB":
        continue
    for port in ("FCO", "FCI"):
        net = ports(cell_of[name]).get(port)
        if net is None:
            continue
        ends = [net.driver.cell] + [user.cell for user in items(net.users)]
        for end in ends:
            other = str(end.name) if end is not None else None
            if other not in site or other == name:
                continue
            a, b = site[name][0], site[other][0]
            if a[:2] != b[:2]:
                links.add((min(a[0], b[0]), a[1]))
                if name in copy_of or other in copy_of:
                    copy_links.add((min(a[0], b[0]), a[1]))
chain_parent = {}


def chain_root(name):
    while chain_parent.get(name, name) != name:
        name = chain_parent[name]
    return name


for name in sorted(fixed - locked):
    if name not in site or str(cell_of[name].type) != "TRELLIS_COMB":
        continue
    net = ports(cell_of[name]).get("FCO")
    if net is None:
        continue
    for user in items(net.users):
        other = str(user.cell.name) if user.cell is not None else None
        if other in site:
            a, b = chain_root(name), chain_root(other)
            if a != b:
                chain_parent[a] = b
chain_members = {}
for name in sorted(fixed - locked):
    if name in site and str(cell_of[name].type) == "TRELLIS_COMB":
        chain_members.setdefault(chain_root(name), []).append(name)


# windows: row blocks between the EBR rows, cut into windows of at most WINDOW_ROWS rows and
# as wide as the hop limit leaves; a column cut moves by up to two columns to miss a copy chain
def blocks_of(values):
    found = [[values[0]]]
    for value in values[1:]:
        if value == found[-1][-1] + 1:
            found[-1].append(value)
        else:
            found.append([value])
    return found


def split(values, parts):
    size, extra = divmod(len(values), parts)
    result, start = [], 0
    for index in range(parts):
        end = start + size + (1 if index < extra else 0)
        result.append(values[start:end])
        start = end
    return result


windows = []
for block in blocks_of(rows):
    for window_rows in split(block, -(-len(block) // WINDOW_ROWS)):
        width = HOP_LIMIT - (len(window_rows) - 1) + 1
        parts = -(-2 * len(columns) // (2 * width - 1))
        nominal = [part[-1] for part in split(columns, parts)][:-1]
        edges = [columns[0] - 1]
        for number, cut in enumerate(nominal):
            # a cut after column c separates c and c + 1
            left = len(nominal) - number
            options = [c for c in range(cut - 2, cut + 3)
                       if 3 <= c - edges[-1] <= width and columns[-1] - c <= width * left]
            crossing = lambda c: sum(1 for row in window_rows if (c, row) in copy_links)
            edges.append(min(options, key=lambda c: (crossing(c), abs(c - cut), c)) if options else cut)
        edges.append(columns[-1])
        for left, right in zip(edges, edges[1:]):
            windows.append({"columns": (left + 1, right), "rows": window_rows})
for index, window in enumerate(windows):
    window["name"] = f"W{index}_X{window['columns'][0]}-{window['columns'][1]}_Y{window['rows'][0]}-{window['rows'][-1]}"
    window["groups"] = []


def window_at(point):
    best = None
    for index, window in enumerate(windows):
        x0, x1 = window["columns"]
        y0, y1 = window["rows"][0], window["rows"][-1]
        gap = max(x0 - point[0], 0, point[0] - x1) + max(y0 - point[1], 0, point[1] - y1)
        if best is None or gap < best[0]:
            best = (gap, index)
    return best[1]


def in_window(window, key):
    return window["columns"][0] <= key[0] <= window["columns"][1] and window["rows"][0] <= key[1] <= window["rows"][-1]


# The centroid takes in the logic outside the copies that drives or reads the group (nets of up
# to FANOUT pins), because the voters and the next-state logic around them do not move.
def group_centre(members):
    names = set(members)
    points = [site[name][0] for name in members]
    for name in members:
        for port, net in ports(cell_of[name]).items():
            if net is None or port in ("CLK", "LSR", "CE"):
                continue
            users = items(net.users)
            if len(users) > FANOUT:
                continue
            for end in [net.driver.cell] + [user.cell for user in users]:
                other = str(end.name) if end is not None else None
                if other in site and other not in names and other not in copy_of:
                    points.append(site[other][0])
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


group_window = {}
centres = {}
for root, members in groups.items():
    centres[root] = group_centre(members)
    group_window[root] = window_at(centres[root])

# a window with few copies gives its groups to the nearest window with enough
sizes = {}
for root, index in group_window.items():
    sizes[index] = sizes.get(index, 0) + len(groups[root])
merged = 0
for root, index in list(group_window.items()):
    if sizes[index] >= MIN_COPIES:
        continue
    centre = centres[root]
    best = None
    for other, window in enumerate(windows):
        if sizes.get(other, 0) < MIN_COPIES:
            continue
        x0, x1 = window["columns"]
        y0, y1 = window["rows"][0], window["rows"][-1]
        gap = max(x0 - centre[0], 0, centre[0] - x1) + max(y0 - centre[1], 0, centre[1] - y1)
        if best is None or gap < best[0]:
            best = (gap, other)
    if best is not None:
        group_window[root] = best[1]
        merged += 1
for root, index in group_window.items():
    windows[index]["groups"].append(root)


# bands: three runs of the window's rows, one per copy, with the split and the copy order that
# leave the fewest copy cells outside their band (a chain cell counts three), among those where
# every band holds its copy's control sets in whole tiles at FILL
def need_tiles(members, k):
    flops = {}
    luts = 0
    for name in members:
        if copy_of[name][1] != k:
            continue
        if name in control:
            flops[control[name]] = flops.get(control[name], 0) + 1
        else:
            luts += 1
    per_tile = int(8 * FILL)
    return max(sum(-(-value // per_tile) for value in flops.values()), -(-luts // per_tile)), flops


ORDERS = [(0, 1, 2), (0, 2, 1), (1, 0, 2), (1, 2, 0), (2, 0, 1), (2, 1, 0)]


def members_of(window):
    return [name for root in window["groups"] for name in groups[root]]


def split_rows(window, members):
    width = window["columns"][1] - window["columns"][0] + 1
    window_rows = window["rows"]
    needs = [need_tiles(members, k) for k in range(3)]
    # weights[k][i]: copy k's cells in row i of the window
    weights = [[0] * len(window_rows) for _ in range(3)]
    for name in members:
        key = site[name][0]
        if window["columns"][0] <= key[0] <= window["columns"][1] and key[1] in window_rows:
            weights[copy_of[name][1]][window_rows.index(key[1])] += 3 if name in fixed else 1
    # A band of one or two rows seldom has a tile to empty for a control set, so every band
    # takes at least a third of the rows (rounded down).
    least = max(1, len(window_rows) // 3)
    best = None
    for first in range(least, len(window_rows) - 2 * least + 1):
        for second in range(first + least, len(window_rows) - least + 1):
            spans = ((0, first), (first, second), (second, len(window_rows)))
            for order in ORDERS:
                inside = sum(sum(weights[k][start:end]) for k, (start, end) in zip(order, spans))
                short = sum(max(0, needs[k][0] + MARGIN * len(needs[k][1]) - (end - start) * width) for k, (start, end) in zip(order, spans))
                choice = (short, -inside, order, spans)
                if best is None or choice < best:
                    best = choice
    return best, needs


def gap_to(window, point):
    x0, x1 = window["columns"]
    y0, y1 = window["rows"][0], window["rows"][-1]
    return max(x0 - point[0], 0, point[0] - x1) + max(y0 - point[1], 0, point[1] - y1)


# A window whose copies need more tiles than its bands hold hands groups to a neighbour that
# still fits with them, the groups nearest that neighbour first. Groups with a chain stay.
handed = 0
for index, window in enumerate(windows):
    if not window["groups"] or not split_rows(window, members_of(window))[0][0]:
        continue
    options = sorted((gap_to(windows[other], centres[root]), root, other)
                     for root in window["groups"] if not any(name in fixed for name in groups[root])
                     for other in range(len(windows))
                     if other != index and gap_to(windows[other], centres[root]) <= REBALANCE)
    for _, root, other in options:
        if root not in window["groups"]:
            continue
        receiver = windows[other]
        if split_rows(receiver, members_of(receiver) + groups[root])[0][0]:
            continue
        window["groups"].remove(root)
        receiver["groups"].append(root)
        group_window[root] = other
        handed += 1
        if not split_rows(window, members_of(window))[0][0]:
            break

short_windows = []
for window in windows:
    if not window["groups"]:
        continue
    members = members_of(window)
    window["members"] = members
    best, needs = split_rows(window, members)
    window["flops"] = [need[1] for need in needs]
    short, _, order, spans = best
    if short:
        short_windows.append(window["name"])
    window["bands"] = [None, None, None]
    for k, (start, end) in zip(order, spans):
        window["bands"][k] = window["rows"][start:end]

window_of = {}
band_of = {}
for index, window in enumerate(windows):
    for root in window["groups"]:
        for name in groups[root]:
            window_of[name] = index


def band_box(index, k):
    window = windows[index]
    return (window["columns"][0], window["bands"][k][0], window["columns"][1], window["bands"][k][-1])


def in_band(name, key=None):
    key = key or site[name][0]
    box = band_box(window_of[name], copy_of[name][1])
    return box[0] <= key[0] <= box[2] and box[1] <= key[1] <= box[3]


def misplaced(name):
    return name in copy_of and name in window_of and not in_band(name)


def band_halves(index, k):
    box = band_box(index, k)
    return [key for x in range(box[0], box[2] + 1) for y in range(box[1], box[3] + 1)
            for key in tile_halves.get((x, y), [])]


def window_tiles(index):
    window = windows[index]
    return [(x, y) for x in range(window["columns"][0], window["columns"][1] + 1) for y in window["rows"]
            if (x, y) in tile_halves]


before = sum(1 for name in copy_of if name in window_of and misplaced(name))


# copy chains in the wrong band: the chain's run of tiles changes places with the same columns
# of a row of its band, widened until no chain crosses either end
def tile_cells(tile):
    return [occupant[(key, role)] for key in tile_halves[tile] for role in ("lut", "ff") if (key, role) in occupant]


def swap_rows(start, end, row, other):
    moves = {}
    for x in range(start, end + 1):
        for tile, target in (((x, row), (x, other)), ((x, other), (x, row))):
            for name in tile_cells(tile):
                key, role = site[name]
                moves[name] = ((target[0], target[1], key[2], key[3]), role)
    if not place(moves):
        return False
    # the chains inside the run change rows with it
    for x in range(start, end):
        here, there = (x, row) in links, (x, other) in links
        links.discard((x, row))
        links.discard((x, other))
        if here:
            links.add((x, other))
        if there:
            links.add((x, row))
    return True


def widened(start, end, row, other, box):
    """The narrowest run of columns around start..end that no chain crosses in either row."""
    while start > box[0] and ((start - 1, row) in links or (start - 1, other) in links):
        start -= 1
    while end < box[2] and ((end, row) in links or (end, other) in links):
        end += 1
    if (start - 1, row) in links or (start - 1, other) in links or (end, row) in links or (end, other) in links:
        return None
    return start, end


# moves inside a window
def displaceable(unit, target_index, k):
    if unit_fixed(unit):
        return False
    for name in units[unit].values():
        if name in window_of and in_band(name):
            return False
    return True


def flop_units(tile):
    return sorted({unit_of[occupant[(key, "ff")]] for key in tile_halves[tile] if (key, "ff") in occupant})


def home_ok(unit, key):
    """A copy unit may only go where it stays in (or enters) its band."""
    names = [name for name in units[unit].values() if name in window_of]
    return all(in_band(name, key) for name in names) or any(not in_band(name) for name in names)


def relocate_within(unit, index, avoid):
    here = unit_key(unit)
    options = [key for tile in window_tiles(index) if tile not in avoid for key in tile_halves[tile]]
    options.sort(key=lambda key: (abs(key[0] - here[0]) + abs(key[1] - here[1]), key))
    for key in options[:SEARCH * 4]:
        if free_for(unit, key) and home_ok(unit, key) and move_unit(unit, key):
            return True
    return spill(unit, avoid)


# A full window sends a unit that holds no copy cell to the nearest free site outside it, up to
# SPILL tiles away, so that a band can still get a tile of its control set.
def spill(unit, avoid):
    if any(name in window_of for name in units[unit].values()):
        return False
    here = unit_key(unit)
    options = [key for x in range(here[0] - SPILL, here[0] + SPILL + 1) for y in range(here[1] - SPILL, here[1] + SPILL + 1)
               if (x, y) in tile_halves and (x, y) not in avoid and abs(x - here[0]) + abs(y - here[1]) <= SPILL
               for key in tile_halves[(x, y)]]
    options.sort(key=lambda key: (abs(key[0] - here[0]) + abs(key[1] - here[1]), key))
    for key in options:
        if free_for(unit, key) and move_unit(unit, key):
            spilled.add(unit)
            return True
    return False


def transplant(whole, index, k):
    """Moves a chain's LUTs, with the flip-flops they feed through DI, to a run of the same slices
    in a row of the band, whose occupants move to free sites elsewhere in the window. The tiles
    of the old run keep their other cells."""
    moving = sorted({unit_of[name] for name in whole})
    keys = sorted({unit_key(unit) for unit in moving})
    sets = {control[name] for unit in moving for name in units[unit].values() if name in control}
    if len(sets) > 1 or any(name in locked for unit in moving for name in units[unit].values()):
        return False
    wanted = sets.pop() if sets else None
    origin = keys[0]
    box = band_box(index, k)
    span = keys[-1][0] - origin[0]
    targets = []
    for row in windows[index]["bands"][k]:
        for start in range(box[0], box[2] - span + 1):
            shifted = {key: (start + key[0] - origin[0], row, key[2], key[3]) for key in keys}
            if any(target[:2] not in tile_halves for target in shifted.values()):
                continue
            blockers = set()
            for unit in moving:
                target = shifted[unit_key(unit)]
                for role in units[unit]:
                    if (target, role) in occupant:
                        blockers.add(unit_of[occupant[(target, role)]])
            # flip-flops of another set in the run's tiles leave too
            for tile in {target[:2] for target in shifted.values()} if wanted is not None else ():
                for key in tile_halves[tile]:
                    flop = occupant.get((key, "ff"))
                    if flop is not None and control[flop] != wanted:
                        blockers.add(unit_of[flop])
            if any(not displaceable(unit, index, k) for unit in blockers) or tile_reserved(shifted, wanted):
                continue
            targets.append((len(blockers), abs(row - origin[1]) + abs(start - origin[0]), shifted, blockers))
    targets.sort(key=lambda entry: entry[:2])
    for size, distance, shifted, blockers in targets[:20]:
        run = {target[:2] for target in shifted.values()}
        done = []
        for unit in sorted(blockers):
            previous = unit_key(unit)
            if not relocate_within(unit, index, run):
                break
            done.append((unit, previous))
        if len(done) == len(blockers):
            moves = {name: (shifted[unit_key(unit)], role) for unit in moving for role, name in units[unit].items()}
            crossings = [key for key in keys if key[2:] == (3, 1) and (key[0] + 1, key[1], 0, 0) in shifted]
            if place(moves):
                for key in crossings:
                    links.discard(key[:2])
                    links.add(shifted[key][:2])
                return True
        for unit, previous in reversed(done):
            move_unit(unit, previous)
    return False


def tile_reserved(shifted, wanted):
    return any(reserved.get(target[:2], wanted) != wanted for target in shifted.values())


def run_gain(source, target):
    """Copy cells that enter their band less those that leave it when the tiles at source and
    target change places; a chain cell taken out of its band rules the exchange out."""
    gain = 0
    for tiles, others in ((source, target), (target, source)):
        for tile, other in zip(tiles, others):
            for name in tile_cells(tile):
                if name in window_of:
                    key = site[name][0]
                    change = in_band(name, (other[0], other[1], key[2], key[3])) - in_band(name)
                    if change < 0 and name in fixed:
                        return None
                    gain += change
    return gain


def carry_run(start, end, row, index, k):
    """Exchanges the run of whole tiles that holds a chain with a run of the same length in a row
    of the band, each run widened until no chain crosses its ends."""
    while (start - 1, row) in links:
        start -= 1
    while (end, row) in links:
        end += 1
    length = end - start
    source = [(x, row) for x in range(start, end + 1)]
    if any(tile not in tile_halves or any(name in locked for name in tile_cells(tile)) for tile in source):
        return False
    box = band_box(index, k)
    best = None
    for target_row in windows[index]["bands"][k]:
        for target_start in range(box[0], box[2] - length + 1):
            target = [(target_start + offset, target_row) for offset in range(length + 1)]
            if set(target) & set(source) or (target_start - 1, target_row) in links \
                    or (target_start + length, target_row) in links:
                continue
            if any(tile not in tile_halves or tile in reserved or any(name in locked for name in tile_cells(tile))
                   for tile in target):
                continue
            # copy cells that leave their band here are settled by the passes below
            gain = run_gain(source, target)
            if gain is not None and (best is None or gain > best[0]):
                best = (gain, target)
    if best is None:
        return False
    target = best[1]
    moves = {}
    for tiles, others in ((source, target), (target, source)):
        for tile, other in zip(tiles, others):
            for name in tile_cells(tile):
                key, role = site[name]
                moves[name] = ((other[0], other[1], key[2], key[3]), role)
    if not place(moves):
        return False
    inner = [(x, row) in links for x in range(start, end)]
    inner_target = [(x, target[0][1]) in links for x in range(target[0][0], target[0][0] + length)]
    for offset in range(length):
        links.discard((start + offset, row))
        links.discard((target[0][0] + offset, target[0][1]))
    for offset in range(length):
        if inner[offset]:
            links.add((target[0][0] + offset, target[0][1]))
        if inner_target[offset]:
            links.add((start + offset, row))
    return True


spilled = set()
chains_carried = 0
chain_moves = 0
chains_transplanted = 0
chain_left = {}
for index, window in enumerate(windows):
    for root in window["groups"]:
        # misplaced copy cells on a chain, or fed through DI by one
        found = {}
        for name in groups[root]:
            if in_band(name):
                continue
            for member in units[unit_of[name]].values():
                if member not in locked and chain_root(member) in chain_members:
                    found.setdefault(chain_root(member), []).append(name)
        for chain_key, chain in found.items():
            k = copy_of[chain[0]][1]
            # the whole chain, with the flip-flops it feeds, all of one copy
            whole = chain_members[chain_key]
            carried = {copy_of[name][1] for member in whole for name in units[unit_of[member]].values() if name in copy_of}
            if carried != {k}:
                chain_left["several copies"] = chain_left.get("several copies", 0) + len(chain)
                continue
            tiles = sorted({site[name][0][:2] for name in whole})
            chain_rows = {tile[1] for tile in tiles}
            box = band_box(index, k)
            start, end = tiles[0][0], tiles[-1][0]
            if len(chain_rows) != 1 or start < box[0] or end > box[2] or min(chain_rows) not in window["rows"]:
                if transplant(whole, index, k):
                    chains_transplanted += 1
                elif len(chain_rows) == 1 and carry_run(start, end, min(chain_rows), index, k):
                    chains_carried += 1
                else:
                    chain_left["outside the window"] = chain_left.get("outside the window", 0) + len(chain)
                continue
            row = chain_rows.pop()
            best = None
            for other in window["bands"][k]:
                span = widened(start, end, row, other, box)
                if span is None:
                    continue
                cells_here = [name for x in range(span[0], span[1] + 1) for tile in ((x, row), (x, other))
                              for name in tile_cells(tile)]
                if any(name in locked for name in cells_here):
                    continue
                # copy cells in place that the exchange would take out of their band
                cost = 0
                for name in cells_here:
                    if name in window_of and in_band(name):
                        key = site[name][0]
                        shifted = (key[0], other if key[1] == row else row, key[2], key[3])
                        if not in_band(name, shifted):
                            cost += 100 if name in fixed else 1
                if cost < 100 and (best is None or (cost, abs(other - row)) < best[0]):
                    best = ((cost, abs(other - row)), span, other)
            if best is None or not swap_rows(best[1][0], best[1][1], row, best[2]):
                if transplant(whole, index, k):
                    chains_transplanted += 1
                elif carry_run(start, end, row, index, k):
                    chains_carried += 1
                else:
                    chain_left["no free run in the band"] = chain_left.get("no free run in the band", 0) + len(chain)
                continue
            chain_moves += 1


# each band gets tiles of its copies' control sets: a tile of another set is emptied by moving
# its flip-flops to tiles of their own set elsewhere in the window
def tile_free_to_move(tile):
    return not any(name in fixed for name in tile_cells(tile))


def spare_in_band(index, tile, wanted):
    """The tile's band keeps enough tiles of the set without it."""
    window = windows[index]
    for k in range(3):
        if tile[1] in window["bands"][k]:
            number = window["flops"][k].get(wanted, 0)
            if not number:
                return True
            tiles = [other for other in {key[:2] for key in band_halves(index, k)}
                     if wanted in tile_sets.get(other, {}) or reserved.get(other) == wanted]
            return len(tiles) - 1 >= -(-number // int(8 * FILL))
    return True


def tile_gain(tile, other):
    gain = 0
    for source, target in ((tile, other), (other, tile)):
        for name in tile_cells(source):
            if name in window_of:
                key = site[name][0]
                gain += in_band(name, (target[0], target[1], key[2], key[3])) - in_band(name)
    return gain


def swap_tiles(tile, other):
    moves = {}
    for source, target in ((tile, other), (other, tile)):
        for name in tile_cells(source):
            key, role = site[name]
            moves[name] = ((target[0], target[1], key[2], key[3]), role)
    return place(moves)


def set_tiles(index, k, wanted):
    return [tile for tile in sorted({key[:2] for key in band_halves(index, k)})
            if wanted in tile_sets.get(tile, {}) or reserved.get(tile) == wanted]


def surplus(index, k, value):
    """The band has more tiles of a set than its copies need."""
    number = windows[index]["flops"][k].get(value, 0)
    return not number or len(set_tiles(index, k, value)) > -(-number // int(8 * FILL))


def grow(index, k, wanted):
    """One more tile of a control set for a band: an empty tile, else one emptied of a set that
    the band does not need, else one of the set from elsewhere in the window exchanged whole."""
    window = windows[index]
    band_tiles = sorted({key[:2] for key in band_halves(index, k)})
    for tile in band_tiles:
        if not tile_sets.get(tile) and tile not in reserved:
            reserved[tile] = wanted
            return "spare"
    candidates = []
    for tile in band_tiles:
        sets = tile_sets.get(tile, {})
        if tile in reserved or not sets or any(not surplus(index, k, value) for value in sets):
            continue
        flops = flop_units(tile)
        if any(unit_fixed(unit) for unit in flops):
            continue
        keep = sum(1 for unit in flops for name in units[unit].values() if name in window_of and in_band(name))
        candidates.append((keep, len(flops), tile))
    for keep, size, tile in sorted(candidates):
        done = []
        for unit in flop_units(tile):
            previous = unit_key(unit)
            if not relocate_within(unit, index, {tile}):
                break
            done.append((unit, previous))
        if not tile_sets.get(tile):
            reserved[tile] = wanted
            return "emptied"
        for unit, previous in reversed(done):
            move_unit(unit, previous)
    best = None
    for tile in band_tiles:
        sets = tile_sets.get(tile, {})
        if tile in reserved or any(value in window["flops"][k] for value in sets) or not tile_free_to_move(tile):
            continue
        for other in window_tiles(index):
            if other in reserved or other in band_tiles or wanted not in tile_sets.get(other, {}) \
                    or not tile_free_to_move(other) or not spare_in_band(index, other, wanted):
                continue
            gain = tile_gain(tile, other)
            if best is None or gain > best[0]:
                best = (gain, tile, other)
    if best is not None and swap_tiles(best[1], best[2]):
        return "exchanged"
    # else a band tile without copies of the band changes places whole with a tile nearby that
    # holds no flip-flop of another set and has half its sites free
    box = band_box(index, k)
    best = None
    for tile in band_tiles:
        if tile in reserved or not tile_free_to_move(tile) or any(name in window_of and in_band(name) for name in tile_cells(tile)):
            continue
        for x in range(tile[0] - RELAY, tile[0] + RELAY + 1):
            for y in range(tile[1] - RELAY, tile[1] + RELAY + 1):
                other = (x, y)
                distance = abs(x - tile[0]) + abs(y - tile[1])
                if other not in tile_halves or distance > RELAY or other in reserved or box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    continue
                if any(value != wanted for value in tile_sets.get(other, {})) or not tile_free_to_move(other):
                    continue
                room = sum(1 for key in tile_halves[other] if (key, "lut") not in occupant and (key, "ff") not in occupant)
                if room < 4:
                    continue
                gain = run_gain([tile], [other])
                if gain is None or gain < 0:
                    continue
                if best is None or (distance, -room) < best[0]:
                    best = ((distance, -room), tile, other)
    if best is not None and swap_tiles(best[1], best[2]):
        reserved[best[1]] = wanted
        return "relayed"
    # last, a tile of a set the band needs, if all its flip-flops find room on other tiles
    crowded = []
    for tile in band_tiles:
        sets = tile_sets.get(tile, {})
        if tile in reserved or not sets or wanted in sets:
            continue
        flops = flop_units(tile)
        if not any(unit_fixed(unit) for unit in flops):
            crowded.append((len(flops), tile))
    for size, tile in sorted(crowded)[:CROWDED]:
        done = []
        for unit in flop_units(tile):
            previous = unit_key(unit)
            if not relocate_within(unit, index, {tile}):
                break
            done.append((unit, previous))
        if not tile_sets.get(tile):
            reserved[tile] = wanted
            return "emptied"
        for unit, previous in reversed(done):
            move_unit(unit, previous)
    return None


grown = {"spare": 0, "emptied": 0, "exchanged": 0, "relayed": 0, None: 0}
for index, window in enumerate(windows):
    if not window["groups"]:
        continue
    for k in range(3):
        for wanted, number in sorted(window["flops"][k].items(), key=lambda entry: (-entry[1], entry[0])):
            while len(set_tiles(index, k, wanted)) < -(-number // int(8 * FILL)):
                result = grow(index, k, wanted)
                grown[result] += 1
                if result is None:
                    break


# copy units into their bands: a free site of a matching tile first, else an exchange with the
# units that fill a matching half, which then take the copy's old site
def settle(unit, index, k):
    here = unit_key(unit)
    inside = in_window(windows[index], here)
    options = band_halves(index, k)
    options.sort(key=lambda key: (abs(key[0] - here[0]) + abs(key[1] - here[1]), key))
    # a lone LUT takes a site where it blocks no flip-flop of a set the band needs
    if "ff" not in units[unit]:
        needed = windows[index]["flops"][k]
        options.sort(key=lambda key: (any(value in needed for value in tile_sets.get(key[:2], {}))
                                      or key[:2] in reserved, abs(key[0] - here[0]) + abs(key[1] - here[1]), key))
    for target in options[:SEARCH]:
        if free_for(unit, target) and move_unit(unit, target):
            return "free"
    for target in options[:SEARCH]:
        others = {unit_of[occupant[(target, role)]] for role in units[unit] if (target, role) in occupant}
        if not others or not all(displaceable(other, index, k) for other in others):
            continue
        if inside:
            if swap_units(unit, target):
                return "swap"
        else:
            # the displaced units stay in this window, on free sites of other tiles
            done = []
            for other in sorted(others):
                previous = unit_key(other)
                if relocate_within(other, index, {target[:2]}):
                    done.append((other, previous))
                else:
                    break
            if len(done) == len(others) and free_for(unit, target) and move_unit(unit, target):
                return "evict"
            for other, previous in reversed(done):
                move_unit(other, previous)
    # a free half whose slice holds a flip-flop of another enable: that flip-flop moves away
    if "ff" in units[unit]:
        for target in options[:SEARCH]:
            if not free_for(unit, target):
                continue
            sibling = (target[0], target[1], target[2], 1 - target[3])
            blocker = occupant.get((sibling, "ff"))
            if blocker is None or enable[blocker] == enable[units[unit]["ff"]]:
                continue
            other = unit_of[blocker]
            if not displaceable(other, index, k):
                continue
            previous = unit_key(other)
            if relocate_within(other, index, {target[:2]}):
                if move_unit(unit, target):
                    return "enable"
                move_unit(other, previous)
    return None


outcome = {"free": 0, "swap": 0, "evict": 0, "enable": 0, None: 0}
stuck = {}
# Later moves free sites that an earlier unit could not find, so the pass repeats while it gains.
for step in range(PASSES):
    # pairs first, then lone flip-flops, then lone LUTs, which fit anywhere
    pending = sorted({unit_of[name] for name in copy_of if name in window_of and misplaced(name) and name not in fixed},
                     key=lambda unit: (-len(units[unit]), "ff" not in units[unit], unit))
    failed = 0
    stuck = {}
    for unit in pending:
        k = unit_copy(unit)
        names = [name for name in units[unit].values() if name in window_of]
        if k is None or k < 0 or not names or not any(misplaced(name) for name in names) or unit_fixed(unit):
            continue
        index = window_of[names[0]]
        result = settle(unit, index, k)
        if result is None and "ff" in units[unit] and grow(index, k, control[units[unit]["ff"]]):
            grown["late"] = grown.get("late", 0) + 1
            result = settle(unit, index, k)
        if result is None:
            failed += 1
            stuck[windows[index]["name"]] = stuck.get(windows[index]["name"], 0) + 1
        else:
            outcome[result] += 1
    outcome[None] = failed
    if failed == 0 or failed == len(pending):
        break

# Last, a tile that holds copy units outside their band changes places whole with a tile of the
# band, from wherever it lies, when more copy cells enter their band than leave it. A whole tile
# keeps its control set, enables and DI pairs, and tiles with chain cells stay.
exchanged_tiles = 0
for step in range(PASSES):
    gained = 0
    for name in sorted(copy_of):
        if not misplaced(name) or name in fixed:
            continue
        tile = site[name][0][:2]
        if not tile_free_to_move(tile) or tile in reserved:
            continue
        index = window_of[name]
        k = copy_of[name][1]
        best = None
        for other in sorted({key[:2] for key in band_halves(index, k)}):
            if other == tile or other in reserved or not tile_free_to_move(other):
                continue
            gain = run_gain([tile], [other])
            if gain is not None and gain > 0 and (best is None or gain > best[0]):
                best = (gain, other)
        if best is not None and swap_tiles(tile, best[1]):
            exchanged_tiles += 1
            gained += 1
    if not gained:
        break

# every carry link must still run to the next LUT of its chain
broken = 0
for name in sorted(fixed - locked):
    if name not in site or str(cell_of[name].type) != "TRELLIS_COMB":
        continue
    net = ports(cell_of[name]).get("FCO")
    if net is None:
        continue
    x, y, index, half = site[name][0]
    following = (x, y, index, 1) if half == 0 else (x, y, index + 1, 0) if index < 3 else (x + 1, y, 0, 0)
    for user in items(net.users):
        if user.cell is not None and str(user.port) == "FCI" and site.get(str(user.cell.name), (None,))[0] != following:
            broken += 1
if broken:
    raise SystemExit(f"copy_windows: {broken} carry links broken, nothing bound")

# bind the new sites
moved = [name for name in site if site[name] != original[name]]
for name in moved:
    ctx.unbindBel(cell_of[name].bel)
for name in moved:
    key, role = site[name]
    ctx.bindBel(half_bels[key][role], cell_of[name], STRENGTH_WEAK)
touched = {site[name][0][:2] for name in moved} | {original[name][0][:2] for name in moved}
invalid = [str(bel) for tile in sorted(touched) for key in tile_halves[tile] for bel in half_bels[key].values()
           if not ctx.checkBelAvail(bel) and not ctx.isBelLocationValid(bel, False)]

copies_moved = [name for name in moved if name in copy_of]
largest = max((abs(site[name][0][0] - original[name][0][0]) + abs(site[name][0][1] - original[name][0][1])
               for name in copies_moved), default=0)
others_largest = max((abs(site[name][0][0] - original[name][0][0]) + abs(site[name][0][1] - original[name][0][1])
                      for name in moved if name not in copy_of), default=0)
outside = [name for name in copy_of if name in window_of and misplaced(name)]
unassigned = [name for name in copy_of if name in site and name not in window_of]

path = os.environ.get("COPY_BOXES")
if path:
    used = sorted({window_of[name] for name in window_of})
    record = {"generated_by": "flow/copy_windows.py",
              "hop_limit": HOP_LIMIT,
              "boxes": {windows[index]["name"]: [list(band_box(index, k)) for k in range(3)] for index in used},
              "windows": {windows[index]["name"]: [windows[index]["columns"][0], windows[index]["rows"][0],
                                                   windows[index]["columns"][1], windows[index]["rows"][-1]] for index in used},
              "cells": {name: windows[window_of[name]]["name"] for name in sorted(window_of)}}
    with open(path, "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)

active = sum(1 for window in windows if window["groups"])
print(f"copy_windows: {len(copy_of)} copy cells in {len(groups)} tied groups, {active} of {len(windows)} windows "
      f"(hop limit {HOP_LIMIT} tiles, {merged} groups from small windows merged, {handed} handed to a neighbour), "
      f"{len(short_windows)} windows short of tiles")
print(f"copy_windows: {before} copy cells outside their band after placement, {chain_moves} chains moved with their tiles, "
      f"{chains_transplanted} into emptied slices, {chains_carried} with their run of tiles "
      f"(chain cells left: {', '.join(f'{number} {reason}' for reason, number in sorted(chain_left.items())) or 'none'}), "
      f"tiles for a control set: {grown['spare']} empty, {grown['emptied']} emptied, "
      f"{grown['exchanged']} exchanged, {grown['relayed']} exchanged with a tile nearby, {grown.get('late', 0)} of them late, "
      f"{grown[None]} not found")
print(f"copy_windows: units placed {outcome['free']} on free sites, {outcome['swap']} by exchange, {outcome['evict']} by eviction, "
      f"{outcome['enable']} beside a flip-flop moved for its enable, "
      f"{outcome[None]} left after {step + 1} passes")
print(f"copy_windows: {len(copies_moved)} copy cells moved (largest move {largest} tiles), {len(moved) - len(copies_moved)} other cells moved "
      f"(largest {others_largest} tiles), {len(outside)} copy cells outside their band, {len(unassigned)} without a window, "
      f"{len(invalid)} moved cells at invalid sites, {time.time() - started:.0f} s")
kinds = {}
for name in outside:
    kind = "chain" if name in fixed else "pair" if len(units[unit_of[name]]) == 2 else site[name][1]
    entry = kinds.setdefault(kind, [0, 0])
    entry[0] += 1
    entry[1] += not in_window(windows[window_of[name]], original[name][0])
print(f"copy_windows: {exchanged_tiles} whole tiles exchanged into a band, {len(spilled)} units moved out of a full window; outside their band: "
      + (", ".join(f"{number} {kind} cells ({far} from another window)" for kind, (number, far) in sorted(kinds.items())) or "none"))
for name, number in sorted(stuck.items(), key=lambda entry: -entry[1])[:8]:
    print(f"copy_windows: {name}: {number} copy units found no site in their band")
if invalid:
    raise SystemExit(f"copy_windows: {len(invalid)} cells at invalid sites, first {invalid[0]}")
