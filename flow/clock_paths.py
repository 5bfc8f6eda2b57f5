# nextpnr post-route hook: routed bounds of the clock unit's paths that nextpnr does not time.
# A left or transmit divider release must reach its CLKDIVF within one edge clock period (4 ns), so
# that a release from the falling edge of core_clk always lands one edge later than one from the
# rising edge. The right phase is free, so its release only has to land within the core_clk cycle
# that launched it (8 ns). The asynchronous set of a ring bridge (link_divider_reset) must be
# released before the first divided clock edge reaches the bridge. The set comes from the divider
# hold, which changes at least half a core_clk period (BRIDGE_LEAD_NS) before the release flop,
# so its route may not be longer than the route to RST plus that lead plus the divided clock's own
# route to the bridge. The phase detector
# samples must arrive well inside half a core_clk period. The gearing I/O logic moves data between
# the fabric and the 250 MHz edge clock domain on the divided clock, and those routes are held to
# one edge clock period, the gearing resets to one divided clock period. Every limit can be lowered
# through the environment to see the check fail.
import os
import re
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402

RELEASE_LIMIT_NS = float(os.environ.get("RELEASE_LIMIT_NS", "4.0"))
RIGHT_RELEASE_LIMIT_NS = float(os.environ.get("RIGHT_RELEASE_LIMIT_NS", "8.0"))
SAMPLE_LIMIT_NS = float(os.environ.get("SAMPLE_LIMIT_NS", "1.5"))
EDGE_DATA_LIMIT_NS = float(os.environ.get("EDGE_DATA_LIMIT_NS", "4.0"))
EDGE_RESET_LIMIT_NS = float(os.environ.get("EDGE_RESET_LIMIT_NS", "8.0"))
BRIDGE_MARGIN_NS = float(os.environ.get("BRIDGE_MARGIN_NS", "0.0"))
BRIDGE_LEAD_NS = 4.0

GEARING_DATA_PORTS = ("TXDATA", "MOVE", "LOADN", "DIRECTION")
GEARING_TYPES = ("IOLOGIC", "SIOLOGIC")


def routed_delay(net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


def port_net(cell, name):
    for entry in items(cell.ports):
        if str(entry.first) == name:
            return entry.second.net
    return None


def clock_route(cell):
    """Routed delay of a flip-flop's clock net to its CLK pin, and the clock's name."""
    net = port_net(cell, "CLK")
    if net is None:
        return 0.0, "no clock"
    for user in items(net.users):
        if user.cell.name == cell.name and str(user.port) == "CLK":
            return routed_delay(net, user), str(net.name)
    return 0.0, str(net.name)


def is_gearing(cell):
    return str(cell.type) in GEARING_TYPES and port_net(cell, "ECLK") is not None


rows = []
failures = []
found = {"release": 0, "sample": 0, "bridge": 0, "edge data": 0, "edge reset": 0}


def record(kind, text, cell, delay, limit):
    rows.append((kind, text, cell, delay, limit))
    if kind in found:
        found[kind] += 1
    if limit is not None and delay > limit:
        failures.append(f"{kind} {text} -> {cell}: {delay:.2f} ns, limit {limit:.2f} ns")


nets = items(ctx.nets)

# divider releases first, because the bridge limits build on them
release_route = {}
for name, net in nets:
    text = str(name)
    if not text.endswith("divider_reset"):
        continue
    for user in items(net.users):
        if str(user.cell.type) == "CLKDIVF" and str(user.port) == "RST":
            delay = routed_delay(net, user)
            release_route[text] = delay
            limit = RIGHT_RELEASE_LIMIT_NS if text.endswith("right_divider_reset") else RELEASE_LIMIT_NS
            record("release", text, str(user.cell.name), delay, limit)

for name, net in nets:
    text = str(name)
    driver = net.driver.cell
    for user in items(net.users):
        cell = str(user.cell.name)
        kind = str(user.cell.type)
        port = str(user.port)
        bridge_side = re.search(r"(left_bridge_set|tx_bridge_set|rx_hold_s|tx_hold_s)$", text)
        bridge_clock = port_net(user.cell, "CLK") if kind == "TRELLIS_FF" else None
        if bridge_side and port == "LSR" and bridge_clock is not None and "sclk" in str(bridge_clock.name):
            side = "tx" if bridge_side.group(1).startswith("tx") else "left"
            release = [route for name, route in release_route.items() if name.endswith(f"{side}_divider_reset")]
            tree, clock = clock_route(user.cell)
            limit = (release[0] if release else 0.0) + BRIDGE_LEAD_NS + tree - BRIDGE_MARGIN_NS
            record("bridge", f"{text} ({clock})", cell, routed_delay(net, user), limit)
        elif text.endswith("_toggle") and ("_rise_sample" in cell or "_fall_sample" in cell):
            record("sample", text, cell, routed_delay(net, user), SAMPLE_LIMIT_NS)
        elif kind == "EHXPLLL" and port == "CLKI":
            record("PLL input", text, cell, routed_delay(net, user), None)
        elif is_gearing(user.cell) and port.startswith(GEARING_DATA_PORTS):
            if driver is not None and str(driver.type) not in ("GND", "VCC") and not text.startswith("$PACKER"):
                record("edge data", text, f"{cell}.{port}", routed_delay(net, user), EDGE_DATA_LIMIT_NS)
        elif is_gearing(user.cell) and port == "LSR":
            record("edge reset", text, f"{cell}.{port}", routed_delay(net, user), EDGE_RESET_LIMIT_NS)
        elif driver is not None and is_gearing(driver) and str(net.driver.port).startswith("RXDATA"):
            record("edge data", text, cell, routed_delay(net, user), EDGE_DATA_LIMIT_NS)

# every kind but the PLL inputs is listed one line per kind, with its worst path
worst = {}
for kind, text, cell, delay, limit in rows:
    if kind not in worst or delay > worst[kind][3]:
        worst[kind] = (kind, text, cell, delay, limit)
for kind, text, cell, delay, limit in sorted(rows):
    if kind in ("release", "bridge", "sample", "PLL input"):
        bound = f"limit {limit:.2f} ns" if limit is not None else "no limit"
        print(f"clock_paths: {kind:10s} {text} -> {cell}: {delay:.2f} ns ({bound})")
for kind in ("edge data", "edge reset"):
    if kind in worst:
        _, text, cell, delay, limit = worst[kind]
        print(f"clock_paths: {kind:10s} {found[kind]} routes, worst {text} -> {cell}: {delay:.2f} ns (limit {limit:.2f} ns)")

if found["release"] != 3 or found["sample"] != 4 or found["bridge"] < 2 or found["edge data"] == 0:
    failures.append("expected 3 releases, 4 samples, 2 bridges and the gearing routes, found "
                    + ", ".join(f"{count} {kind}" for kind, count in found.items()))
for failure in failures[:40]:
    print(f"clock_paths: FAIL {failure}")
print(f"clock_paths: {len(rows)} paths, {len(failures)} failures")
if failures:
    raise SystemExit(1)
