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
#                  ctrl_clk): one period of the faster clock, less RELATED_SKEW_NS
#
# Anything else is a bare crossing and fails. The list is written to CROSSINGS_LIST when set.
# Every path between core_clk and ctrl_clk is then timed for setup and hold from the edges on
# which its ends can change or sample, nextpnr's delays and an assumed skew (RELATED_LIST when
# set). Only the first flop of a named two-flop synchronizer and a reset pin driven straight from
# a reset bridge are left to their route bound above.
import json
import os
import re
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402

LUT_DELAY_NS = float(os.environ.get("CROSSING_LUT_NS", "0.45"))
CLOCK_TO_OUT_NS = 0.40
RING_LIMIT_NS = float(os.environ.get("RING_LIMIT_NS", "12.0"))
# Skew between core_clk and ctrl_clk at any two flops, assumed because the PLL data sheet is not
# at hand: the main PLL's CLKOS to CLKOS2 skew, and an allowance for the two DCSCs and primary
# clock lines, which nextpnr routes in a few tenths of a nanosecond but does not really model.
RELATED_PLL_SKEW_NS = float(os.environ.get("RELATED_PLL_SKEW_NS", "0.3"))
RELATED_TREE_NS = float(os.environ.get("RELATED_TREE_NS", "0.7"))
RELATED_SKEW_NS = float(os.environ.get("RELATED_SKEW_NS", str(RELATED_PLL_SKEW_NS + RELATED_TREE_NS)))
RELATED = {frozenset(("core_clk", "ctrl_clk"))}
TIMING_DATABASE = os.environ.get("TRELLIS_TIMING",
                                 "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")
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

# Setup and hold between core_clk and ctrl_clk. Both repeat every 16 ns, with ctrl_clk rising at
# 0 and core_clk at 0 and 8 (the mid edge), falling at 4 and 12. A core flop whose enable is off
# whenever the mid edge phase flops are low changes or samples on the mid edge alone, and one
# whose enable is off whenever they are high on the shared edge alone. The enable is evaluated
# through its LUTs with the phase flops held at 0 or 1 and every other input free. A launching
# flop's synchronous reset must be off in the same way, and an asynchronous one can change it at
# any time. Setup is checked against the first sampling edge
# after a launch and hold against the last one at or before it. Routes are summed from
# nextpnr's pip delays, minimum and maximum, and cells take the speed grade 8 data that
# nextpnr's own timing is built from.
RELATED_PAIR = ("core_clk", "ctrl_clk")
RELATED_CYCLE_NS = 16.0
CLOCK_EDGES_NS = {"core_clk": (0.0, 8.0), "ctrl_clk": (0.0,)}
PHASE_NAMES = re.compile(os.environ.get("RELATED_PHASE_NAMES", r"mid_edge"))
MID_EDGE_NS = 8.0
# A synchronizer's first flop may go metastable by design, so it is bounded by its route alone,
# but only when its name says so and its structure agrees.
SYNCHRONIZER_NAMES = re.compile(os.environ.get("RELATED_SYNCHRONIZER_NAMES", r"(_meta|_sync|_status)(_TRELLIS|$)"))
related_failures = []


def cell_params(name):
    return {str(entry.first): str(entry.second).strip() for entry in items(cells[name].params)}


def inverted_clock(name):
    return cell_params(name).get("CLKMUX") == "INV"


def clock_edges(name, clock):
    edges = CLOCK_EDGES_NS[clock]
    if inverted_clock(name):
        half = RELATED_CYCLE_NS / (2 * len(edges))
        edges = tuple((edge + half) % RELATED_CYCLE_NS for edge in edges)
    return edges


phase_flops = {name for name, cell in cells.items()
               if str(cell.type) == "TRELLIS_FF" and PHASE_NAMES.search(name)
               and domain_of(name) == "core_clk" and not inverted_clock(name)}
forced_values = {}


def lut_output(name, inputs):
    init = cell_params(name).get("INITVAL", "")
    if re.fullmatch(r"[01]{16}", init):
        table = int(init, 2)
    elif re.fullmatch(r"\d+", init):
        table = int(init)
    else:
        return None
    free = [index for index, value in enumerate(inputs) if value is None]
    seen = set()
    for choice in range(1 << len(free)):
        bits = list(inputs)
        for position, index in enumerate(free):
            bits[index] = (choice >> position) & 1
        seen.add((table >> (bits[0] | bits[1] << 1 | bits[2] << 2 | bits[3] << 3)) & 1)
    return seen.pop() if len(seen) == 1 else None


def forced(net, phase, depth=0):
    """Value of a net while every phase flop reads phase, or None when it is not fixed."""
    key = (str(net.name), phase)
    if key in forced_values:
        return forced_values[key]
    driver = net.driver.cell
    value = None
    if driver is not None:
        name = str(driver.name)
        kind = str(driver.type)
        if kind == "TRELLIS_FF":
            value = phase if name in phase_flops else None
        elif kind in ("GND", "VCC"):
            value = 1 if kind == "VCC" else 0
        elif (kind == "TRELLIS_COMB" and cell_modes.get(name, "LOGIC") == "LOGIC" and str(net.driver.port) == "F"
              and depth < 8):
            inputs = []
            for port in ("A", "B", "C", "D"):
                source = cell_ports[name].get(port)
                inputs.append(0 if source is None else forced(source, phase, depth + 1))
            value = lut_output(name, inputs)
    forced_values[key] = value
    return value


def active_edges(name, clock, launching):
    """Edges in the 16 ns cycle on which a flop samples, or when launching, changes."""
    edges = clock_edges(name, clock)
    if clock != "core_clk" or inverted_clock(name):
        return edges
    params = cell_params(name)
    enable = cell_ports[name].get("CE")
    if enable is None or params.get("CEMUX") != "CE":
        return edges
    reset = cell_ports[name].get("LSR") if launching else None
    if reset is not None and params.get("SRMODE") == "ASYNC":
        return edges
    for phase, edge in ((0, MID_EDGE_NS), (1, 0.0)):
        if forced(enable, phase) == 0 and (reset is None or forced(reset, phase) == 0):
            return (edge,)
    return edges


def relations(launch_edges, capture_edges):
    """Setup and hold requirements: launch to the next sampling edge, last sampling edge to launch."""
    setup = min((capture - launch) % RELATED_CYCLE_NS or RELATED_CYCLE_NS
                for launch in launch_edges for capture in capture_edges)
    hold = min((launch - capture) % RELATED_CYCLE_NS for launch in launch_edges for capture in capture_edges)
    return setup, hold


def synchronizer_first(name, port, launch):
    """A named first flop of a two-flop synchronizer: no enable, one level in, one flop out."""
    if port not in ("DI", "M") or not SYNCHRONIZER_NAMES.search(name):
        return False
    clock = domain_of(name)
    if cell_params(name).get("CEMUX") == "CE" and cell_ports[name].get("CE") is not None:
        return False
    sources = arrival(cell_ports[name][port])
    if launch not in sources or sources[launch][1] > 1:
        return False
    output = cell_ports[name].get("Q")
    users = items(output.users) if output is not None else []
    if len(users) != 1 or str(users[0].cell.type) != "TRELLIS_FF" or str(users[0].port) != "M":
        return False
    second = str(users[0].cell.name)
    if domain_of(second) != clock or inverted_clock(second) != inverted_clock(name):
        return False
    return all(same_clock(source, clock) for source in arrival(cell_ports[second]["M"]))


def bridge_reset(name, port, launch):
    """A reset pin driven straight from the output flop of a reset bridge of the other clock."""
    if port != "LSR":
        return False
    driver = cell_ports[name]["LSR"].driver.cell
    if driver is None or str(driver.type) != "TRELLIS_FF" or domain_of(str(driver.name)) != launch:
        return False
    return cell_params(str(driver.name)).get("SRMODE") == "ASYNC"


def pin_class(pin):
    return pin.rstrip("0123456789")


def load_timing():
    with open(TIMING_DATABASE) as handle:
        database = json.load(handle)
    tables = {"clock to out": {}, "comb": {}, "flop pins": {}, "ram pins": {}, "ram out": {}}

    def widen(table, key, low, high):
        old = table.get(key, (low, high))
        table[key] = (min(old[0], low), max(old[1], high))

    def worst(table, key, setup, hold):
        old = table.get(key, (setup, hold))
        table[key] = (max(old[0], setup), max(old[1], hold))

    for mode, cell in (("LOGIC", "SLOGICB"), ("CCU2", "SCCU2C")):
        for entry in database[cell]:
            if entry["type"] == "IOPath":
                values = entry["rising"] + entry["falling"]
                low, high = min(values) / 1000.0, max(values) / 1000.0
                if entry["from_pin"] == "CLK":
                    widen(tables["clock to out"], "Q", low, high)
                else:
                    widen(tables["comb"], (mode, pin_class(entry["from_pin"]), pin_class(entry["to_pin"])), low, high)
                    widen(tables["comb"], (mode, "any", "any"), low, high)
            elif entry["type"] == "SetupHold":
                worst(tables["flop pins"], pin_class(entry["pin"]), max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0)
    for key, entries in database.items():
        if not key.startswith("DP16KD"):
            continue
        for entry in entries:
            if entry["type"] == "IOPath" and entry["from_pin"].startswith("CLK"):
                values = entry["rising"] + entry["falling"]
                widen(tables["ram out"], "DO", min(values) / 1000.0, max(values) / 1000.0)
            elif entry["type"] == "SetupHold":
                worst(tables["ram pins"], pin_class(entry["pin"]), max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0)
    return tables


wire_maps = {}


def route_range(net, cell, port):
    """Shortest and longest routed delay of a net to one pin, walked back through its pips."""
    key = str(net.name)
    if key not in wire_maps:
        wire_maps[key] = {str(entry.first): entry.second.pip for entry in items(net.wires)}
    wires = wire_maps[key]
    wire = ctx.getBelPinWire(cell.bel, port)
    low = high = 0.0
    for _ in range(1000):
        if str(wire) not in wires:
            return None
        pip = wires[str(wire)]
        if pip is None or str(pip) in ("", "None"):
            return low, high
        delay = ctx.getPipDelay(pip)
        low += ctx.getDelayNS(delay.minDelay())
        high += ctx.getDelayNS(delay.maxDelay())
        wire = ctx.getPipSrcWire(pip)
    return None


def clock_above(net):
    """Routed delay from the PLL output to the net, through the DCSC and DCCA buffers."""
    driver = net.driver.cell
    if driver is None or str(driver.type) not in ("DCSC", "DCCA"):
        return 0.0, 0.0
    spans = []
    for port in ("CLK0", "CLK1", "CLKI"):
        source = cell_ports[str(driver.name)].get(port)
        if source is None:
            continue
        hop = route_range(source, driver, port)
        if hop is None:
            related_failures.append(f"clock {source.name} to {driver.name}.{port} is not routed")
            continue
        above = clock_above(source)
        spans.append((hop[0] + above[0], hop[1] + above[1]))
    return min(low for low, _ in spans), max(high for _, high in spans)


clock_spans = {}


def clock_arrival(cell, port):
    """Shortest and longest route from the PLL output to one clock pin."""
    net = cell_ports[str(cell.name)].get(port)
    hop = route_range(net, cell, port) if net is not None else None
    if hop is None:
        related_failures.append(f"clock pin {cell.name}.{port} is not routed")
        return 0.0, 0.0
    if str(net.name) not in clock_spans:
        clock_spans[str(net.name)] = [clock_above(net), 1e9, 0.0]
    span = clock_spans[str(net.name)]
    low, high = span[0][0] + hop[0], span[0][1] + hop[1]
    span[1], span[2] = min(span[1], low), max(span[2], high)
    return low, high


def comb_delay(cell, input_port, output_port):
    mode = cell_modes.get(str(cell.name), "LOGIC")
    mode = "CCU2" if mode == "CCU2" else "LOGIC"
    key = (mode, pin_class(input_port), pin_class(output_port))
    return timing["comb"].get(key, timing["comb"][(mode, "any", "any")])


timed = {}


def timed_arrival(net, active=frozenset()):
    """Per launching clock: latest arrival and its source, earliest arrival and its source."""
    key = str(net.name)
    if key in timed:
        return timed[key]
    driver = net.driver.cell
    result = {}
    if driver is None:
        timed[key] = result
        return result
    name = str(driver.name)
    kind = str(driver.type)

    def merge(domain, late, late_source, early, early_source):
        old = result.get(domain, "none")
        if old is None or late is None:
            result[domain] = None
            return
        if old == "none":
            result[domain] = (late, late_source, early, early_source)
            return
        result[domain] = (max(old[:2], (late, late_source)) + min(old[2:], (early, early_source)))

    if kind == "TRELLIS_FF":
        low, high = timing["clock to out"]["Q"]
        early, late = clock_arrival(driver, "CLK")
        domain = domain_of(name)
        if domain in RELATED_PAIR:
            domain = (domain, active_edges(name, domain, True))
        merge(domain, late + high, name, early + low, name)
    elif kind == "DP16KD":
        side = "A" if str(net.driver.port).startswith("DOA") else "B"
        clock = cell_ports[name].get("CLK" + side)
        if clock is not None:
            low, high = timing["ram out"]["DO"]
            early, late = clock_arrival(driver, "CLK" + side)
            domain = str(clock.name)
            if domain in RELATED_PAIR:
                domain = (domain, CLOCK_EDGES_NS[domain])
            merge(domain, late + high, name, early + low, name)
    elif kind == "TRELLIS_COMB" and cell_modes.get(name, "LOGIC") in ("LOGIC", "CCU2"):
        if key not in active:
            for input_port, input_net in cell_ports[name].items():
                if input_net is None or input_port not in LOGIC_INPUTS:
                    continue
                hop = route_range(input_net, driver, input_port)
                upstream = timed_arrival(input_net, active | {key})
                if hop is None:
                    if upstream:
                        related_failures.append(f"{input_net.name} to {name}.{input_port} is not routed")
                    continue
                low, high = comb_delay(driver, input_port, str(net.driver.port))
                for domain, times in upstream.items():
                    if times is None:
                        merge(domain, None, None, None, None)
                    else:
                        merge(domain, times[0] + hop[1] + high, times[1], times[2] + hop[0] + low, times[3])
    else:
        # distributed RAM, I/O logic and hard blocks have no cell data here
        domain = domain_of(name)
        if domain not in (None, "constant"):
            result[domain] = None
    timed[key] = result
    return result


def endpoint_pins(name, cell):
    """Timed input pins of a flop or EBR: pin, clock pin, capturing clock, setup and hold."""
    pins = []
    if str(cell.type) == "TRELLIS_FF":
        clock = domain_of(name)
        for port in ("DI", "M", "CE", "LSR"):
            if cell_ports[name].get(port) is not None:
                pins.append((port, "CLK", clock, timing["flop pins"].get(port)))
    else:
        for port, net in cell_ports[name].items():
            side = re.fullmatch(r"[A-Z]+?([AB])\d*", port)
            if net is None or side is None or port.startswith(("CLK", "DO")):
                continue
            clock = cell_ports[name].get("CLK" + side.group(1))
            if clock is not None:
                pins.append((port, "CLK" + side.group(1), str(clock.name), timing["ram pins"].get(pin_class(port))))
    return pins


related_rows = []
related_exempt = []
try:
    timing = load_timing()
except (OSError, KeyError, ValueError) as error:
    timing = None
    related_failures.append(f"no timing data from {TIMING_DATABASE}: {error}")

if timing is not None:
    nets_by_name = {str(entry.first): entry.second for entry in items(ctx.nets)}
    cell_modes = {name: str(dict((str(entry.first), entry.second) for entry in items(cell.params)).get("MODE", "LOGIC")).strip()
                  for name, cell in cells.items() if str(cell.type) == "TRELLIS_COMB"}
    rules = {(name, source_domain): rule for source_domain, domain, rule, _, _, _, _, name, _ in crossings}
    if not phase_flops:
        related_failures.append(f"no core_clk flop named as a mid edge phase ({PHASE_NAMES.pattern})")
    endpoints = [name for name, cell in cells.items() if str(cell.type) in ("TRELLIS_FF", "DP16KD")]
    for name in endpoints:
        cell = cells[name]
        for port, clock_pin, capture, constraint in endpoint_pins(name, cell):
            if capture not in RELATED_PAIR:
                continue
            launch = RELATED_PAIR[1] if capture == RELATED_PAIR[0] else RELATED_PAIR[0]
            net = cell_ports[name][port]
            sources = {key: times for key, times in timed_arrival(net).items()
                       if isinstance(key, tuple) and key[0] == launch or key == launch}
            if not sources:
                continue
            rule = rules.get((name, launch), "RAM input" if str(cell.type) == "DP16KD" else "none")
            if str(cell.type) == "TRELLIS_FF" and (
                    (rule == "synchronizer" and synchronizer_first(name, port, launch))
                    or (rule == "reset" and bridge_reset(name, port, launch))):
                related_exempt.append((launch, capture, rule, name, port))
                continue
            hop = route_range(net, cell, port)
            if any(times is None or not isinstance(key, tuple) for key, times in sources.items()) \
                    or hop is None or constraint is None:
                related_failures.append(f"{launch} -> {name}.{port}: no routed delay or no cell data")
                continue
            if str(cell.type) == "TRELLIS_FF":
                capture_edges = active_edges(name, capture, False)
            else:
                capture_edges = CLOCK_EDGES_NS[capture]
            setup, hold = constraint
            capture_early, capture_late = clock_arrival(cell, clock_pin)
            for (_, launch_edges), times in sources.items():
                setup_relation, hold_relation = relations(launch_edges, capture_edges)
                setup_slack = setup_relation + capture_early - (times[0] + hop[1] + setup) - RELATED_SKEW_NS
                hold_slack = times[2] + hop[0] + hold_relation - hold - capture_late - RELATED_SKEW_NS
                related_rows.append((launch, capture, str(cell.type), rule, name, port, setup_relation,
                                     setup_slack, times[1], hold_slack, times[3], hold_relation))

    spans = ", ".join(f"{clock} {clock_spans[clock][1]:.2f} to {clock_spans[clock][2]:.2f} ns"
                      for clock in RELATED_PAIR if clock in clock_spans)
    parts = ("set directly" if "RELATED_SKEW_NS" in os.environ
             else f"PLL outputs {RELATED_PLL_SKEW_NS:.2f}, clock tree allowance {RELATED_TREE_NS:.2f}")
    print(f"crossings: related clock routes from the PLL outputs in nextpnr: {spans or 'none'}; assumed skew "
          f"{RELATED_SKEW_NS:.2f} ns ({parts}); {len(phase_flops)} mid edge phase flops")
    for launch, capture in (RELATED_PAIR, RELATED_PAIR[::-1]):
        rows = [row for row in related_rows if row[0] == launch and row[1] == capture]
        exempt = [row for row in related_exempt if row[0] == launch and row[1] == capture]
        if exempt:
            kinds = ", ".join(f"{sum(1 for row in exempt if row[2] == rule)} {rule}"
                              for rule in sorted({row[2] for row in exempt}))
            print(f"crossings: related {launch} -> {capture}, route bound only: {kinds} pins "
                  f"({', '.join(sorted({row[3] for row in exempt})[:6])})")
        if not rows:
            related_failures.append(f"no path from {launch} to {capture} found")
            continue
        flops = len({row[4] for row in rows if row[2] == "TRELLIS_FF"})
        rams = len({row[4] for row in rows if row[2] == "DP16KD"})
        worst_setup = min(rows, key=lambda row: row[7])
        worst_hold = min(rows, key=lambda row: row[9])
        verdict = "ok" if worst_setup[7] >= 0 and worst_hold[9] >= 0 else "FAIL"
        failing = len({(row[4], row[5]) for row in rows if row[7] < 0 or row[9] < 0})
        pins = len({(row[4], row[5]) for row in rows})
        tolerated = min(worst_setup[7], worst_hold[9]) + RELATED_SKEW_NS
        relations_seen = ", ".join(f"{count} at {setup:.0f}/{hold:.0f} ns" for (setup, hold), count in sorted(
            {(row[6], row[11]): sum(1 for other in rows if (other[6], other[11]) == (row[6], row[11]))
             for row in rows}.items()))
        print(f"crossings: related {launch} -> {capture}, {flops} flops and {rams} RAMs, {pins} pins "
              f"(setup/hold requirement: {relations_seen}), "
              f"worst setup slack {worst_setup[7]:.2f} ns ({worst_setup[8]} -> {worst_setup[4]}.{worst_setup[5]}, "
              f"{worst_setup[3]}, {worst_setup[6]:.0f} ns), worst hold slack {worst_hold[9]:.2f} ns "
              f"({worst_hold[10]} -> {worst_hold[4]}.{worst_hold[5]}, {worst_hold[11]:.0f} ns), {failing} pins failing, "
              f"skew tolerated {tolerated:.2f} ns {verdict}")
        for row in rows:
            if row[7] < 0:
                related_failures.append(f"setup {row[8]} -> {row[4]}.{row[5]}, slack {row[7]:.2f} ns")
            if row[9] < 0:
                related_failures.append(f"hold {row[10]} -> {row[4]}.{row[5]}, slack {row[9]:.2f} ns")
    if not any(rule == "related" for source_domain, domain, rule, *_ in crossings):
        related_failures.append("the core_clk to ctrl_clk related group is empty")

    path = os.environ.get("RELATED_LIST")
    if path:
        with open(path, "w") as handle:
            handle.write("launch\tcapture\tcell\trule\tendpoint\tpin\tsetup requirement ns\tsetup slack ns\t"
                         "latest source\thold slack ns\tearliest source\thold requirement ns\n")
            for row in sorted(related_rows):
                handle.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")
            for launch, capture, rule, name, port in sorted(related_exempt):
                handle.write(f"{launch}\t{capture}\tTRELLIS_FF\t{rule}\t{name}\t{port}\troute bound only\n")
failures += [f"related {failure}" for failure in related_failures]

if not crossings:
    failures.append("no clock crossing found, so the search itself is broken")
for clock in sorted(unknown_clocks):
    failures.append(f"no period known for clock {clock}")
for failure in failures[:40]:
    print(f"crossings: FAIL {failure}")
print(f"crossings: {len(crossings)} crossing flops in {len(groups)} groups, {len(failures)} failures")
if failures:
    raise SystemExit(1)
