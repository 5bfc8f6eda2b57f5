# nextpnr pre-place hook: keep the divider releases next to their CLKDIVF.
# The release must reach the divider within one edge clock period (flow/clock_paths.py), but the
# placer pulls the release flops towards the core logic, and on one seed the last hop alone took
# 4.44 ns across the die. The driver of each release net and the flops that feed it are
# constrained to a box beside the divider. The box is wide because the left receivers' logic
# fills the edge, and with 8 columns and 6 rows the static placer's strict legalisation stalled
# on three seeds of six.
#
# The flip-flops that take the IDDRX2F words are bound beside their I/O logic too, because the
# route into them must stay within the edge data limit of flow/clock_paths.py, and with the EBRs
# at fixed sites the placer took three of these routes past it on two seeds of six.
import os
import re
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402

HALF_WIDTH = int(os.environ.get("RELEASE_BOX_COLUMNS", "16"))
HALF_HEIGHT = int(os.environ.get("RELEASE_BOX_ROWS", "12"))

# last column and row of the LFE5U-85F tile grid
LAST_COLUMN = 126
LAST_ROW = 95


def port_net(cell, name):
    for entry in items(cell.ports):
        if str(entry.first) == name:
            return entry.second.net
    return None


# the packer fixes each CLKDIVF through a BEL attribute such as X0/Y46/CLKDIV0
def divider_location(cell):
    if cell.bel:
        location = ctx.getBelLocation(cell.bel)
        return location.x, location.y
    for entry in items(cell.attrs):
        site = re.match(r"X(\d+)/Y(\d+)/", str(entry.second))
        if str(entry.first) == "BEL" and site:
            return int(site.group(1)), int(site.group(2))
    return None


boxes = 0
for entry in items(ctx.cells):
    divider = entry.second
    if str(divider.type) != "CLKDIVF":
        continue
    release = port_net(divider, "RST")
    if release is None:
        continue
    location = divider_location(divider)
    if location is None or release.driver.cell is None:
        raise SystemExit(f"release_boxes: {entry.first} has no placed site or no release driver")

    # the driver and the flip-flops one step behind it, but only the driver on the right, where
    # the flop behind it is a free stage halfway across the die
    members = [release.driver.cell]
    right = str(release.name).endswith("right_divider_reset")
    for port in [] if right else items(release.driver.cell.ports):
        net = port.second.net
        if net is not None and net.driver.cell is not None and str(net.driver.cell.type) == "TRELLIS_FF":
            members.append(net.driver.cell)

    x, y = location
    region = f"release_box_{boxes}"
    x0, y0 = max(x - HALF_WIDTH, 0), max(y - HALF_HEIGHT, 0)
    x1, y1 = min(x + HALF_WIDTH, LAST_COLUMN), min(y + HALF_HEIGHT, LAST_ROW)
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    for member in members:
        ctx.constrainCellToRegion(member.name, region)
        member.setAttr("ZTRIG_FIXED", region)
    print(f"release_boxes: {entry.first} at X{x}/Y{y}, {len(members)} cells in X{x0}-{x1}/Y{y0}-{y1}")
    boxes += 1

if boxes != 3:
    raise SystemExit(f"release_boxes: expected the left, right and transmit dividers, found {boxes}")

# The phase detector's samples have a routed bound of their own (flow/clock_paths.py), which the
# placer does not see: on one seed a sample route took 2.20 ns against 1.5 ns. The toggle and
# sample flip-flops are bound to the free sites nearest their divider. A logic tile holds one clock and one set/reset net, so each takes
# the first site that nextpnr accepts.
sites = {}
for bel in items(ctx.getBels()):
    if str(ctx.getBelType(bel)) in ("TRELLIS_FF", "TRELLIS_COMB"):
        location = ctx.getBelLocation(bel)
        sites.setdefault((location.x, location.y), {})[location.z] = bel


# A LUT that reaches the flip-flop through DI shares its slice half, so the two are bound together
# at neighbouring sites, the LUT below the flip-flop.
def tied_lut(cell):
    net = port_net(cell, "DI")
    if net is None or net.driver.cell is None or str(net.driver.port) != "F":
        return None
    if str(net.driver.cell.type) != "TRELLIS_COMB" or str(net.driver.cell.name).startswith("$PACKER"):
        return None
    if port_net(net.driver.cell, "FCI") is not None or port_net(net.driver.cell, "FCO") is not None:
        raise SystemExit(f"release_boxes: {cell.name} is fed by a carry chain")
    return net.driver.cell


def bind_near(cell, x, y):
    lut = tied_lut(cell)
    for tile in sorted(sites, key=lambda tile: (tile[0] - x) ** 2 + (tile[1] - y) ** 2):
        for z, bel in sorted(sites[tile].items()):
            if str(ctx.getBelType(bel)) != "TRELLIS_FF" or not ctx.checkBelAvail(bel):
                continue
            below = sites[tile].get(z - 1)
            if lut is not None and (below is None or not ctx.checkBelAvail(below)):
                continue
            ctx.bindBel(bel, cell, STRENGTH_USER)
            if lut is not None:
                ctx.bindBel(below, lut, STRENGTH_USER)
            if ctx.isBelLocationValid(bel, False):
                return tile
            ctx.unbindBel(bel)
            if lut is not None:
                ctx.unbindBel(below)
    raise SystemExit(f"release_boxes: no site for {cell.name}")


nets = items(ctx.nets)
bound = 0
for entry in items(ctx.cells):
    divider = entry.second
    release = port_net(divider, "RST") if str(divider.type) == "CLKDIVF" else None
    if release is None or str(release.name).endswith("right_divider_reset"):
        continue
    x, y = divider_location(divider)
    side = "tx" if str(release.name).endswith("tx_divider_reset") else "left"
    near = []
    for name, net in nets:
        if str(name).endswith(f"release_dividers.{side}_toggle") and net.driver.cell is not None:
            near.append(net.driver.cell)
            near += [user.cell for user in items(net.users) if "_sample" in str(user.cell.name)]
    for cell in near:
        if not cell.bel:
            tile = bind_near(cell, x, y)
            print(f"release_boxes: {cell.name} bound at X{tile[0]}/Y{tile[1]}")
            bound += 1

if bound < 6:
    raise SystemExit(f"release_boxes: {bound} detector flip-flops bound, expected six")

# word flip-flops of the receive gearing
word_flops = 0
for entry in items(ctx.cells):
    gearing = entry.second
    if str(gearing.type) not in ("IOLOGIC", "SIOLOGIC"):
        continue
    outputs = [port.second.net for port in items(gearing.ports)
               if str(port.first).startswith("RXDATA") and port.second.net is not None]
    if not outputs:
        continue
    location = divider_location(gearing)
    if location is None:
        raise SystemExit(f"release_boxes: {entry.first} has no placed site")
    for net in outputs:
        for user in items(net.users):
            if str(user.cell.type) == "TRELLIS_FF" and not user.cell.bel:
                bind_near(user.cell, *location)
                word_flops += 1
print(f"release_boxes: {word_flops} gearing word flip-flops bound beside their I/O logic")
if word_flops == 0:
    raise SystemExit("release_boxes: no gearing word flip-flop found")

# The register bus takes its reset from three copies of the eth_tx_clk bridge's last flop, each with
# a thousand loads, which the placer does not weigh, so it left them beside the clock unit, 100
# columns from the bus (4.4 to 5.8 ns on four runs). They are bound beside the RGMII transmit pins.
# The bridge's two flops are bound halfway between the local PLL, whose lock sets them
# asynchronously within an eth_tx_clk period (flow/crossings.py), and the copies, which they feed
# on a timed eth_tx_clk path. Bound beside the pins, the bridge was 9.1 ns from the PLL.
cells_by_name = {str(entry.first): entry.second for entry in items(ctx.cells)}
copies = [cell for name, cell in sorted(cells_by_name.items())
          if "g_eth_tx_duplicate" in name and str(cell.type) == "TRELLIS_FF"]
bridge = [cell for name, cell in sorted(cells_by_name.items())
          if name.startswith("u_clocks.eth_tx_bridge.") and str(cell.type) == "TRELLIS_FF"]
if any(name.startswith("u_regbus.") for name in cells_by_name):
    pin = cells_by_name.get("eth_txd[0]$tr_io")
    pll = cells_by_name.get("u_clocks.tree.local_pll")
    if pin is None or pll is None or divider_location(pin) is None or divider_location(pll) is None:
        raise SystemExit("release_boxes: the RGMII transmit pin or the local PLL has no site")
    if len(copies) != 3 or len(bridge) != 2:
        raise SystemExit(f"release_boxes: {len(copies)} eth_tx_rst copies and {len(bridge)} bridge flops, "
                         "expected three and two")
    pin_x, pin_y = divider_location(pin)
    pll_x, pll_y = divider_location(pll)
    for cell in copies:
        tile = bind_near(cell, pin_x, pin_y + 2)
        print(f"release_boxes: {cell.name} bound at X{tile[0]}/Y{tile[1]}")
    for cell in bridge:
        tile = bind_near(cell, (pin_x + pll_x) // 2, (pin_y + pll_y) // 2)
        print(f"release_boxes: {cell.name} bound at X{tile[0]}/Y{tile[1]}")
