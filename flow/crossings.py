# nextpnr post-route hook: every clock crossing of the routed design, its synchronizer rule and a
# routed delay bound. nextpnr does not time paths between clocks, so each flip-flop whose data,
# enable or reset cone starts in another clock domain is found here, and the cone's routed delay
# (routes plus a fixed LUT delay per level) is compared with the limit of the rule it matches:
#
#   synchronizer   no more than one LUT, and the flop feeds a flop of its own clock: one period
#                  of the receiving clock, so the first flop sees a level within a cycle
#   qualified      data from another clock, enable from the receiving clock (handshake capture):
#                  two receiving periods, the latency of the synchronized enable
#   ring or RAM    read of a distributed RAM or EBR written on another clock, or of the flip-flop
#                  entries of a fixed-latency ring (by name): RING_LIMIT_NS, the rings' margin
#   FIFO storage   flip-flop storage of a dual-clock FIFO (by name), read after its Gray pointer
#                  has passed a synchronizer: two receiving periods
#   reset          the reset pin of a flop, driven from another clock: one receiving period
#   gray           a Gray-coded value (by name): one period of the faster clock
#   related        between two outputs of one PLL whose rising edges coincide (core_clk and
#                  ctrl_clk): one period of the faster clock, less RELATED_SKEW_NS for the skew
#                  between their clock trees and the setup, which nextpnr does not report
#
# Anything else is a bare crossing and fails. The list is written to CROSSINGS_LIST when set.
import os
import re
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402

LUT_DELAY_NS = float(os.environ.get("CROSSING_LUT_NS", "0.45"))
CLOCK_TO_OUT_NS = 0.40
RING_LIMIT_NS = float(os.environ.get("RING_LIMIT_NS", "12.0"))
RELATED_SKEW_NS = float(os.environ.get("RELATED_SKEW_NS", "1.0"))
RELATED = {frozenset(("core_clk", "ctrl_clk"))}
SCALE = float(os.environ.get("CROSSING_LIMIT_SCALE", "1.0"))
# flip-flops whose names match this pattern are moved to a clock of their own, to plant crossings
PLANTED = re.compile(os.environ["CROSSING_PLANT"]) if os.environ.get("CROSSING_PLANT") else None

# inputs of a packed LUT through which a path continues; the RAM write pins start a new one
LOGIC_INPUTS = ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1")

sys.setrecursionlimit(100000)


def ports(cell):
    return {str(entry.first): entry.second.net for entry in items(cell.ports)}


def routed_delay(net, cell, port):
    for user in items(net.users):
        if user.cell.name == cell.name and str(user.port) == port:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    return 0.0


# Clock periods of the specification's clock table, by clock net. nextpnr's Python interface does
# not show its clock constraints, so a clock missing here fails the check.
PERIODS_NS = {
    "core_clk": 8.0, "ctrl_clk": 16.0, "sclk_left": 8.0, "sclk_right": 8.0, "sclk_tx": 8.0,
    "eth_rx_clk": 8.0, "eth_tx_clk": 8.0, "eth_tx_clk90": 8.0, "u_clocks.osc_clk_global": 40.0,
    "u_clocks.ref_global": 16.0,
}
unknown_clocks = set()


def period_of(domain):
    clock = domain.replace(" planted", "")
    if clock in PERIODS_NS:
        return PERIODS_NS[clock]
    if not clock.startswith("hard "):
        unknown_clocks.add(clock)
    return None


cells = {str(entry.first): entry.second for entry in items(ctx.cells)}
cell_ports = {name: ports(cell) for name, cell in cells.items()}


def domain_of(name):
    """Clock domain that launches the outputs of a sequential cell, or None for logic."""
    cell = cells[name]
    kind = str(cell.type)
    pins = cell_ports[name]
    if kind == "TRELLIS_FF":
        clock = pins.get("CLK")
        domain = str(clock.name) if clock is not None else "no clock"
        return domain + " planted" if PLANTED and PLANTED.search(name) else domain
    if kind == "TRELLIS_COMB":
        write_clock = pins.get("WCK")
        return str(write_clock.name) if write_clock is not None else None
    if kind in ("IOLOGIC", "SIOLOGIC", "MULT18X18D"):
        clock = pins.get("CLK") or pins.get("CLK0")
        return str(clock.name) if clock is not None else f"hard {kind}"
    if kind == "DP16KD":
        return None
    if kind in ("GND", "VCC"):
        return "constant"
    return f"hard {kind}"


# Arrival of each clock domain at a net: worst delay, LUT levels, a source cell and its kind.
arrivals = {}


def arrival(net, active=frozenset()):
    key = str(net.name)
    if key in arrivals:
        return arrivals[key]
    driver = net.driver.cell
    result = {}
    if driver is None:
        arrivals[key] = result
        return result
    name = str(driver.name)
    kind = str(driver.type)
    port = str(net.driver.port)
    if kind == "DP16KD":
        side = "A" if port.startswith("DOA") else "B"
        clock = cell_ports[name].get("CLK" + side)
        if clock is not None:
            result[str(clock.name)] = (CLOCK_TO_OUT_NS, 0, name, "ram")
    elif kind == "TRELLIS_COMB":
        write_domain = domain_of(name)
        if write_domain is not None:
            result[write_domain] = (CLOCK_TO_OUT_NS, 0, name, "ram")
        if key in active:
            return result
        for input_port, input_net in cell_ports[name].items():
            if input_net is None or input_port not in LOGIC_INPUTS:
                continue
            hop = routed_delay(input_net, driver, input_port)
            for domain, (delay, levels, source, source_kind) in arrival(input_net, active | {key}).items():
                candidate = (delay + hop + LUT_DELAY_NS, levels + 1, source, source_kind)
                if domain not in result or candidate[0] > result[domain][0]:
                    result[domain] = candidate
    else:
        domain = domain_of(name)
        if domain not in (None, "constant"):
            result[domain] = (CLOCK_TO_OUT_NS, 0, name, "flop" if kind == "TRELLIS_FF" else kind)
    arrivals[key] = result
    return result


def same_clock(a, b):
    return a == b


def feeds_own_flop(name, domain):
    """True when the flop's output reaches a flop of its own clock directly or through one LUT."""
    output = cell_ports[name].get("Q")
    if output is None:
        return False
    for user in items(output.users):
        target = str(user.cell.name)
        if str(user.cell.type) == "TRELLIS_FF" and same_clock(domain_of(target), domain):
            return True
        if str(user.cell.type) == "TRELLIS_COMB":
            for port in ("F", "OFX"):
                following = cell_ports[target].get(port)
                if following is None:
                    continue
                for next_user in items(following.users):
                    if str(next_user.cell.type) == "TRELLIS_FF" and same_clock(domain_of(str(next_user.cell.name)), domain):
                        return True
    return False


crossings = []
for name, cell in cells.items():
    if str(cell.type) != "TRELLIS_FF":
        continue
    domain = domain_of(name)
    pins = cell_ports[name]
    foreign = {}
    for port in ("DI", "M", "CE", "LSR"):
        net = pins.get(port)
        if net is None:
            continue
        hop = routed_delay(net, cell, port)
        for source_domain, (delay, levels, source, kind) in arrival(net).items():
            if same_clock(source_domain, domain) or source_domain.startswith("hard ") and "PLL" not in source_domain:
                continue
            entry = (delay + hop, levels, source, kind, port)
            if source_domain not in foreign or entry[0] > foreign[source_domain][0]:
                foreign[source_domain] = entry
    if not foreign:
        continue
    enable = pins.get("CE")
    enable_local = enable is not None and all(same_clock(d, domain) for d in arrival(enable))
    for source_domain, (delay, levels, source, kind, port) in foreign.items():
        receiving = period_of(domain) or 0.0
        sending = period_of(source_domain) or receiving
        text = f"{name} {source}"
        if kind == "ram" or re.search(r"_ring\.entry", source):
            rule, limit = "ring or RAM", RING_LIMIT_NS
        elif port == "LSR":
            rule, limit = "reset", receiving
        elif re.search(r"gray", text, re.I):
            rule, limit = "gray", min(receiving, sending)
        elif re.search(r"fifo\.storage|fifo.*\.storage", source, re.I):
            rule, limit = "FIFO storage", 2 * receiving
        elif port in ("DI", "M") and enable_local:
            rule, limit = "qualified", 2 * receiving
        elif levels <= 1 and feeds_own_flop(name, domain):
            rule, limit = "synchronizer", receiving
        elif frozenset((source_domain, domain)) in RELATED:
            rule, limit = "related", min(receiving, sending) - RELATED_SKEW_NS
        else:
            rule, limit = "bare", None
        if limit is not None:
            limit *= SCALE
        crossings.append((source_domain, domain, rule, delay, limit, levels, source, name, port))

# summary by clock pair and rule, worst path of each
groups = {}
for crossing in crossings:
    key = crossing[:3]
    count, worst = groups.get(key, (0, None))
    if worst is None or crossing[3] > worst[3]:
        worst = crossing
    groups[key] = (count + 1, worst)

failures = []
for (source_domain, domain, rule), (count, worst) in sorted(groups.items()):
    _, _, _, delay, limit, levels, source, name, port = worst
    bound = f"limit {limit:.2f} ns" if limit is not None else "no rule"
    verdict = "FAIL" if limit is None or delay > limit else "ok"
    print(f"crossings: {source_domain} -> {domain}, {rule}, {count} flops, worst {delay:.2f} ns ({bound}) {verdict}")
    if verdict == "FAIL":
        failures.append(f"{source_domain} -> {domain} {rule}: {source} -> {name}.{port}, {delay:.2f} ns, {bound}")

path = os.environ.get("CROSSINGS_LIST")
if path:
    with open(path, "w") as handle:
        handle.write("source clock\treceiving clock\trule\tdelay ns\tlimit ns\tLUT levels\tsource\tflop\tport\n")
        for crossing in sorted(crossings):
            source_domain, domain, rule, delay, limit, levels, source, name, port = crossing
            handle.write(f"{source_domain}\t{domain}\t{rule}\t{delay:.2f}\t"
                         f"{'' if limit is None else f'{limit:.2f}'}\t{levels}\t{source}\t{name}\t{port}\n")

if not crossings:
    failures.append("no clock crossing found, so the search itself is broken")
for clock in sorted(unknown_clocks):
    failures.append(f"no period known for clock {clock}")
for failure in failures[:40]:
    print(f"crossings: FAIL {failure}")
print(f"crossings: {len(crossings)} crossing flops in {len(groups)} groups, {len(failures)} failures")
if failures:
    raise SystemExit(1)
