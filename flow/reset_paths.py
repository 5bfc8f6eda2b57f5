# nextpnr post-route hook: routed bound of the asynchronous set of every domain reset bridge
import json
import os
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402

TIMING_DATABASE = os.environ.get("TRELLIS_TIMING",
                                 "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")

# Bridge instances of ztrig_top, their clock and the flip-flops each must have: the output and
# its copies. The bridges with no link copies keep one unused copy, which is bounded as well.
BRIDGES = {
    "u_core_soft": ("core_clk", 2),
    "u_units_soft": ("ctrl_clk", 2),
    "u_left_soft": ("sclk_left", 10),
    "u_right_soft": ("sclk_right", 5),
    "u_tx_soft": ("sclk_tx", 2),
}
PERIODS_NS = {"core_clk": 8.0, "ctrl_clk": 16.0, "sclk_left": 8.0, "sclk_right": 8.0, "sclk_tx": 8.0}
LIMIT_OVERRIDE = os.environ.get("RESET_SET_LIMIT_NS")
# extra delay added to every set route, to see the check fail
PLANT_DELAY_NS = float(os.environ.get("RESET_SET_PLANT_NS", "0.0"))

failures = []


def port_net(cell, name):
    for entry in items(cell.ports):
        if str(entry.first) == name:
            return entry.second.net
    return None


def routed_delay(net, cell, port):
    for user in items(net.users):
        if user.cell.name == cell.name and str(user.port) == port:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    return None


# flip-flop and LUT delays of speed grade 8, the data nextpnr's own timing uses
try:
    with open(TIMING_DATABASE) as handle:
        database = json.load(handle)
    slice_timing = database["SLOGICB"] + database["SCCU2C"]
    clock_to_out = max(max(entry["rising"] + entry["falling"]) for entry in slice_timing
                       if entry["type"] == "IOPath" and entry["from_pin"] == "CLK")
    lut_delay = max(max(entry["rising"] + entry["falling"]) for entry in slice_timing
                    if entry["type"] == "IOPath" and entry["from_pin"] != "CLK") / 1000.0
    set_setup = max(max(entry["setup"]) for entry in slice_timing
                    if entry["type"] == "SetupHold" and entry["pin"] == "LSR") / 1000.0
    clock_to_out /= 1000.0
except (OSError, KeyError, ValueError) as error:
    print(f"reset_paths: FAIL no timing data from {TIMING_DATABASE}: {error}")
    raise SystemExit(1)


def set_arrival(net, seen=frozenset()):
    """Worst arrival at a net from the flip-flops in its cone: delay, LUT levels, source flops."""
    driver = net.driver.cell
    if driver is None:
        failures.append(f"{net.name} has no driver")
        return 0.0, 0, []
    kind = str(driver.type)
    if kind == "TRELLIS_FF":
        clock = port_net(driver, "CLK")
        return clock_to_out, 0, [(str(driver.name), str(clock.name) if clock else "no clock")]
    if kind != "TRELLIS_COMB" or str(net.name) in seen:
        failures.append(f"{net.name} comes from {kind} {driver.name}, which the check cannot time")
        return 0.0, 0, []
    worst, levels, sources = 0.0, 0, []
    for entry in items(driver.ports):
        input_net = entry.second.net
        if str(entry.first) not in ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB") or input_net is None:
            continue
        delay, depth, found = set_arrival(input_net, seen | {str(net.name)})
        delay += routed_delay(input_net, driver, str(entry.first)) + lut_delay
        sources += found
        if delay > worst:
            worst, levels = delay, depth + 1
    return worst, levels, sources


cells = {str(entry.first): entry.second for entry in items(ctx.cells)}
rows = []
for bridge, (clock, expected) in BRIDGES.items():
    flops = [name for name, cell in cells.items()
             if name.startswith(bridge + ".") and str(cell.type) == "TRELLIS_FF" and port_net(cell, "LSR") is not None]
    if len(flops) != expected:
        failures.append(f"{bridge}: {len(flops)} flip-flops with a set or reset, expected {expected}")
    if not any(".held" in name for name in flops):
        failures.append(f"{bridge}: no output flip-flop (held)")
    for name in sorted(flops):
        cell = cells[name]
        params = {str(entry.first): str(entry.second) for entry in items(cell.params)}
        own_clock = port_net(cell, "CLK")
        if params.get("SRMODE") != "ASYNC" or params.get("REGSET") != "SET":
            failures.append(f"{name}: not an asynchronous set (SRMODE {params.get('SRMODE')}, REGSET {params.get('REGSET')})")
        if own_clock is None or str(own_clock.name) != clock:
            failures.append(f"{name}: clocked by {own_clock.name if own_clock else 'nothing'}, expected {clock}")
        request = port_net(cell, "LSR")
        delay, levels, sources = set_arrival(request)
        delay += routed_delay(request, cell, "LSR") + set_setup + PLANT_DELAY_NS
        limit = float(LIMIT_OVERRIDE) if LIMIT_OVERRIDE else PERIODS_NS[clock]
        rows.append((clock, delay, limit, levels, name, str(request.name), sources))
        if delay > limit:
            failures.append(f"{name}: set from {request.name}, {delay:.2f} ns, limit {limit:.2f} ns")

# one line per domain with its largest set route, and where each set comes from
for clock in sorted({row[0] for row in rows}):
    group = [row for row in rows if row[0] == clock]
    _, delay, limit, levels, name, request, sources = max(group, key=lambda row: row[1])
    launch = sorted({f"{source} ({source_clock})" for row in group for source, source_clock in row[6]})
    print(f"reset_paths: {clock}, {len(group)} bridge flops, worst {delay:.2f} ns to {name} from {request}, "
          f"{levels} LUT levels (limit {limit:.2f} ns), set from {', '.join(launch)}")
if not rows:
    failures.append("no domain reset bridge found")
for failure in failures[:40]:
    print(f"reset_paths: FAIL {failure}")
print(f"reset_paths: {len(rows)} bridge flops, clock to out {clock_to_out:.2f} ns and set setup {set_setup:.2f} ns "
      f"included, {len(failures)} failures")
if failures:
    raise SystemExit(1)
