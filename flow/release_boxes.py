# nextpnr pre-place hook: keep the divider releases next to their CLKDIVF.
# The release must reach the divider within one edge clock period (flow/clock_paths.py), but the
# placer pulls the release flops towards the core logic, and on one seed the last hop alone took
# 4.44 ns across the die. The driver of each release net and the flops that feed it are
# constrained to a box beside the divider. The box is wide because the left receivers' logic
# fills the edge, and with 8 columns and 6 rows the static placer's strict legalisation stalled
# on three seeds of six.
import os
import re

HALF_WIDTH = int(os.environ.get("RELEASE_BOX_COLUMNS", "16"))
HALF_HEIGHT = int(os.environ.get("RELEASE_BOX_ROWS", "12"))

# last column and row of the LFE5U-85F tile grid
LAST_COLUMN = 126
LAST_ROW = 95


def entries(container):
    iterator = iter(container)
    result = []
    while True:
        try:
            result.append(iterator.__next__())
        except StopIteration:
            return result


def port_net(cell, name):
    for entry in entries(cell.ports):
        if str(entry.first) == name:
            return entry.second.net
    return None


# the packer fixes each CLKDIVF through a BEL attribute such as X0/Y46/CLKDIV0
def divider_location(cell):
    if cell.bel:
        location = ctx.getBelLocation(cell.bel)
        return location.x, location.y
    for entry in entries(cell.attrs):
        site = re.match(r"X(\d+)/Y(\d+)/", str(entry.second))
        if str(entry.first) == "BEL" and site:
            return int(site.group(1)), int(site.group(2))
    return None


boxes = 0
for entry in entries(ctx.cells):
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
    for port in [] if right else entries(release.driver.cell.ports):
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
    print(f"release_boxes: {entry.first} at X{x}/Y{y}, {len(members)} cells in X{x0}-{x1}/Y{y0}-{y1}")
    boxes += 1

if boxes != 3:
    raise SystemExit(f"release_boxes: expected the left, right and transmit dividers, found {boxes}")
