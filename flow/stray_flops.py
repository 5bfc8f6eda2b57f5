# nextpnr pre-route hook: flip-flops that legalisation left far from their logic are moved back.
# At this fill the static placer's strict legalisation adds about 45 % to the wirelength, and the
# greedy refinement after it keeps hundreds of flip-flops 20 to 100 tiles from every cell they
# connect to. On run 26n four of the sixteen CRC flops of one link pair sat 40 columns from the
# other twelve, and their route was most of that run's sclk_left path.
#
# A flop (with the LUT that feeds its DI, which shares its slice half) is a stray when it lies more
# than STRAY_LIMIT tiles from the median of the cells it connects to, nets of more than FANOUT
# loads and the clock, set/reset and enable nets left out. It is bound at the free site nearest
# that median where its tile's clock and set/reset and its slice's enable agree, and only if that
# at least halves its distance. Cells bound by another hook are left alone.
import os
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402

LIMIT = int(os.environ.get("STRAY_LIMIT", "8"))
FANOUT = 12
MOVABLE = (STRENGTH_WEAK, STRENGTH_STRONG)
CONTROL_PORTS = ("CLK", "LSR", "CE")

tiles = {}
for bel in items(ctx.getBels()):
    if str(ctx.getBelType(bel)) in ("TRELLIS_FF", "TRELLIS_COMB"):
        location = ctx.getBelLocation(bel)
        tiles.setdefault((location.x, location.y), {})[location.z] = bel


def ports(cell):
    return {str(entry.first): entry.second.net for entry in items(cell.ports)}


def place_of(cell):
    location = ctx.getBelLocation(cell.bel)
    return location.x, location.y


def control_set(cell):
    nets = ports(cell)
    params = {str(entry.first): str(entry.second) for entry in items(cell.params)}
    clock = nets.get("CLK")
    reset = nets.get("LSR")
    return (str(clock.name) if clock else "", str(reset.name) if reset else "", params.get("CLKMUX", ""),
            params.get("LSRMUX", ""), params.get("SRMODE", ""), params.get("GSR", ""))


def slice_enable(cell):
    enable = ports(cell).get("CE")
    params = {str(entry.first): str(entry.second) for entry in items(cell.params)}
    return (str(enable.name) if enable else "", params.get("CEMUX", ""))


# None for a flop fed through M, False for one tied to a carry chain or a wide function
def tied_lut(cell):
    net = ports(cell).get("DI")
    if net is None or net.driver.cell is None:
        return None
    driver = net.driver.cell
    if str(driver.type) != "TRELLIS_COMB" or str(net.driver.port) != "F":
        return False
    driver_ports = ports(driver)
    if any(driver_ports.get(port) is not None for port in ("FCI", "FCO", "FXA", "FXB", "OFX")):
        return False
    return driver


def neighbours(members):
    names = {str(member.name) for member in members}
    points = []
    for member in members:
        for port, net in ports(member).items():
            if net is None or port in CONTROL_PORTS:
                continue
            users = items(net.users)
            if len(users) > FANOUT:
                continue
            others = [user.cell for user in users]
            if net.driver.cell is not None:
                others.append(net.driver.cell)
            for other in others:
                if other is not None and str(other.name) not in names and other.bel:
                    points.append(place_of(other))
    return points


def ring(centre, radius):
    for dx in range(-radius, radius + 1):
        dy = radius - abs(dx)
        for tile in sorted({(centre[0] + dx, centre[1] + dy), (centre[0] + dx, centre[1] - dy)}):
            if tile in tiles:
                yield tile


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def fits(cell, tile, z):
    """The flop's clock and set/reset match every flop of the tile, its enable that of its slice."""
    wanted = control_set(cell)
    enable = slice_enable(cell)
    for other_z, bel in tiles[tile].items():
        bound = ctx.getBoundBelCell(bel)
        if bound is None or str(bound.type) != "TRELLIS_FF" or str(bound.name) == str(cell.name):
            continue
        if control_set(bound) != wanted:
            return False
        if other_z // 8 == z // 8 and slice_enable(bound) != enable:
            return False
    return True


def try_site(cell, lut, tile, z):
    bel = tiles[tile].get(z)
    below = tiles[tile].get(z - 1)
    if bel is None or not ctx.checkBelAvail(bel):
        return False
    if lut is not None and (below is None or not ctx.checkBelAvail(below)):
        return False
    if not fits(cell, tile, z):
        return False
    ctx.bindBel(bel, cell, STRENGTH_WEAK)
    if lut is not None:
        ctx.bindBel(below, lut, STRENGTH_WEAK)
    if ctx.isBelLocationValid(bel, False) and (lut is None or ctx.isBelLocationValid(below, False)):
        return True
    ctx.unbindBel(bel)
    if lut is not None:
        ctx.unbindBel(below)
    return False


strays = []
for entry in items(ctx.cells):
    cell = entry.second
    if str(cell.type) != "TRELLIS_FF" or not cell.bel or cell.belStrength not in MOVABLE:
        continue
    if any(str(attr.first) == "ZTRIG_FIXED" for attr in items(cell.attrs)):
        continue
    lut = tied_lut(cell)
    if lut is False or (lut is not None and (not lut.bel or lut.belStrength not in MOVABLE)):
        continue
    members = [cell] + ([lut] if lut is not None else [])
    points = neighbours(members)
    if not points:
        continue
    target = (median(point[0] for point in points), median(point[1] for point in points))
    gap = distance(place_of(cell), target)
    if gap > LIMIT:
        strays.append((gap, str(cell.name), cell, lut, target))

strays.sort(key=lambda stray: (-stray[0], stray[1]))
moved = 0
gap_before = 0
gap_after = 0
for gap, name, cell, lut, target in strays:
    old_bel = cell.bel
    old_lut_bel = lut.bel if lut is not None else None
    ctx.unbindBel(old_bel)
    if lut is not None:
        ctx.unbindBel(old_lut_bel)
    landed = None
    for radius in range(gap // 2 + 1):
        for tile in ring(target, radius):
            for z in sorted(tiles[tile]):
                if z % 4 == 1 and try_site(cell, lut, tile, z):
                    landed = tile
                    break
            if landed:
                break
        if landed:
            break
    gap_before += gap
    if landed is None:
        ctx.bindBel(old_bel, cell, STRENGTH_WEAK)
        if lut is not None:
            ctx.bindBel(old_lut_bel, lut, STRENGTH_WEAK)
        gap_after += gap
        continue
    moved += 1
    gap_after += distance(landed, target)

print(f"stray_flops: {len(strays)} flip-flops more than {LIMIT} tiles from their logic, {moved} moved, "
      f"total distance {gap_before} to {gap_after} tiles")
