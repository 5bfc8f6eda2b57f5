# nextpnr pre-place hook: predict the global line of every clock buffer and fail before placement
# when a clock that reaches a non-clock pin would get none.
# nextpnr takes the buffers in the order of its cell table. A clock whose loads include any pin
# other than a flip-flop clock, a RAM write clock or an I/O register clock (EBR and multiplier
# clock pins, clock switch inputs) can only use lines 0 to 7, and nextpnr skips it without a
# message when those are gone. Every other clock takes the lowest free line of all sixteen.
# With CHECK_GLOBALS_ONLY set, nextpnr stops after the check.
import os
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402

CLOCK_PINS = {
    ("TRELLIS_FF", "CLK"),
    ("TRELLIS_COMB", "WCK"),
    ("IOLOGIC", "CLK"),
    ("SIOLOGIC", "CLK"),
    ("DCUA", "CH0_FF_RXI_CLK"),
    ("DCUA", "CH1_FF_RXI_CLK"),
    ("DCUA", "CH0_FF_TXI_CLK"),
    ("DCUA", "CH1_FF_TXI_CLK"),
}


def output_net(cell):
    port = "DCSOUT" if str(cell.type) == "DCSC" else "CLKO"
    for entry in items(cell.ports):
        if str(entry.first) == port:
            return entry.second.net
    return None


free_all = list(range(16))
free_fabric = list(range(8))
problems = []
buffers = 0

for entry in items(ctx.cells):
    cell = entry.second
    if str(cell.type) not in ("DCCA", "DCSC"):
        continue
    buffers += 1
    net = output_net(cell)
    if net is None:
        problems.append(f"{entry.first} drives no net")
        continue
    foreign = sorted({f"{user.cell.type}.{user.port}" for user in items(net.users)
                      if (str(user.cell.type), str(user.port)) not in CLOCK_PINS})
    if foreign:
        if not free_fabric:
            problems.append(f"clock {net.name} reaches {', '.join(foreign)} but lines 0 to 7 are taken")
            continue
        line = free_fabric[0]
    else:
        line = free_all[0]
    free_all.remove(line)
    if line in free_fabric:
        free_fabric.remove(line)
    kind = "fabric" if foreign else "clock pins only"
    print(f"check_globals: line {line:2d} {net.name} ({kind})")

for problem in problems:
    print(f"check_globals: {problem}")
print(f"check_globals: {buffers} clock buffers, {len(problems)} problems")
if buffers == 0 or problems:
    raise SystemExit(1)
if os.environ.get("CHECK_GLOBALS_ONLY"):
    raise SystemExit(0)
