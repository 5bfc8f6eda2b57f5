# nextpnr-ecp5 --pre-place hook: wire demand of an earlier placement of the same netlist.
# WIRE_DEMAND_PLACEMENT names the placement (flow/placement_dump.py output) and WIRE_DEMAND_OUT
# the report. nextpnr packs the netlist again, so the cell names match, and stops after the report.
#
# Each net spreads its bounding-box half perimeter, scaled for its pin count, evenly over the
# tiles of its box (the RUDY estimate). The report gives the spread of tile demand, the hottest
# 4 x 4 windows with the units whose nets load them most, and the nets that drive many EBR or
# multiplier pins across a wide box.
import json
import math
import os
import re
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402

PLACEMENT = os.environ["WIRE_DEMAND_PLACEMENT"]
OUT = os.environ["WIRE_DEMAND_OUT"]
COLUMNS, ROWS = 127, 96
WINDOW = 4
CLOCK_DRIVERS = {"DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "ECLKBRIDGECS"}
BLOCK_PORTS = re.compile(r"^(AD|DI|CE|WE|OCE|CS)[AB]?\d*$|^[ABC]\d+$")
SPLIT = re.compile(r"\.(?![^\[]*\])")


def unit_of(name):
    parts = SPLIT.split(name)
    if len(parts) > 2 and parts[0] in ("u_receivers", "u_datapath", "u_readout", "u_regbus", "u_registers"):
        return ".".join(parts[:2])
    return parts[0]


site = re.compile(r"X(\d+)/Y(\d+)/")
with open(PLACEMENT) as handle:
    placed = json.load(handle)["modules"]["placed"]["cells"]
where = {}
for name, cell in placed.items():
    match = site.match(cell["attributes"]["NEXTPNR_BEL"])
    where[name] = (int(match.group(1)), int(match.group(2)))

# demand per tile
grid = [[0.0] * COLUMNS for _ in range(ROWS)]
boxes = []
broadcasts = []
unplaced = 0
for entry in items(ctx.nets):
    net = entry.second
    driver = net.driver.cell
    if driver is None or str(driver.type) in CLOCK_DRIVERS:
        continue
    users = items(net.users)
    points = [where[str(driver.name)]] if str(driver.name) in where else []
    block_pins = 0
    for user in users:
        if user.cell is not None and str(user.cell.name) in where:
            points.append(where[str(user.cell.name)])
            if str(user.cell.type) in ("DP16KD", "MULT18X18D") and BLOCK_PORTS.match(str(user.port)):
                block_pins += 1
    if len(points) < 2:
        unplaced += 1
        continue
    x0, x1 = min(p[0] for p in points), max(p[0] for p in points)
    y0, y1 = min(p[1] for p in points), max(p[1] for p in points)
    pins = len(points)
    weight = 1.0 if pins <= 3 else 1.0 + 0.3 * math.log2(pins / 3)
    width, height = x1 - x0 + 1, y1 - y0 + 1
    density = (width + height - 1) * weight / (width * height)
    for y in range(y0, y1 + 1):
        row = grid[y]
        for x in range(x0, x1 + 1):
            row[x] += density
    boxes.append((unit_of(str(driver.name)), x0, x1, y0, y1, density))
    if block_pins >= 8 and width + height >= 40:
        broadcasts.append((block_pins, width + height - 2, str(net.name), x0, x1, y0, y1))

# spread and overflow
values = sorted(value for row in grid for value in row)
count = len(values)
mean = sum(values) / count
lines = [f"placement {PLACEMENT}",
         f"nets {len(boxes)}, {unplaced} with fewer than two placed pins",
         f"tile demand: mean {mean:.1f}, p99 {values[int(0.99 * count)]:.0f}, "
         f"p99.9 {values[int(0.999 * count)]:.0f}, max {values[-1]:.0f}"]
for threshold in (150, 200):
    over = sum(value - threshold for value in values if value > threshold)
    tiles = sum(1 for value in values if value > threshold)
    lines.append(f"above {threshold}: {tiles} tiles, overflow {over:.0f}")

# hottest windows and the units that load them
windows = []
for y in range(0, ROWS - WINDOW + 1, 2):
    for x in range(0, COLUMNS - WINDOW + 1, 2):
        total = sum(grid[y + dy][x + dx] for dy in range(WINDOW) for dx in range(WINDOW))
        windows.append((total / WINDOW ** 2, x, y))
windows.sort(reverse=True)
lines.append("")
lines.append("hottest windows (mean tile demand, then the five largest units)")
for value, x, y in windows[:10]:
    shares = {}
    for unit, x0, x1, y0, y1, density in boxes:
        overlap_x = min(x1, x + WINDOW - 1) - max(x0, x) + 1
        overlap_y = min(y1, y + WINDOW - 1) - max(y0, y) + 1
        if overlap_x > 0 and overlap_y > 0:
            shares[unit] = shares.get(unit, 0.0) + overlap_x * overlap_y * density / WINDOW ** 2
    top = sorted(shares.items(), key=lambda item: -item[1])[:5]
    lines.append(f"X{x}-{x + WINDOW - 1} Y{y}-{y + WINDOW - 1} {value:.0f}: "
                 + ", ".join(f"{unit} {share:.0f}" for unit, share in top))

# wide nets into EBR and multiplier pins
broadcasts.sort(reverse=True)
lines.append("")
lines.append(f"nets to 8 or more EBR or multiplier pins across 40 tiles or more: {len(broadcasts)}")
for pins, span, name, x0, x1, y0, y1 in broadcasts[:40]:
    lines.append(f"{pins} pins, {span} tiles, X{x0}-{x1} Y{y0}-{y1}: {name}")

with open(OUT, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"wire_demand: {OUT} written")
raise SystemExit(0)
