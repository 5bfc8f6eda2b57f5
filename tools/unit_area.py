#!/usr/bin/env python3
"""Area of a synthesized image by the units of the requirements' table, as a Markdown table."""
import argparse
import collections
import json
import re
import sys

from hierarchy_area import leaf_cells

# Each cell goes to the first row whose pattern matches its hierarchical name. The copies and
# voters of triplicated registers are counted on their own row wherever they sit, and the
# per-bunch parts of the z0 engine on theirs.
ROWS = [
    ("Triplicated copies and voters", r"\.g_copy\[\d\]\.|\.u_vote\.", (5400, 0, 0)),
    ("Per-bunch z histogram (slot unit, second data path)",
     r"^u_registers\.u_histograms\.(u_slots|u_z\.g_bunch)\.", None),
    ("ECC and scrubber", r"^u_registers\.u_ecc_counters\.|^u_receivers\.ecc_merge\.", (3000, 0, 0)),
    ("LVDS receiver, deskew, CRC", r"^u_receivers\.", (8400, 12, 0)),
    ("Track phi prediction", r"^u_datapath\.u_phi_predict\.", (6000, 16, 32)),
    ("Stereo-to-axial crossbar", r"^u_datapath\.(g_crossbar\[\d\]|u_segment_phi|u_candidate_select)\.",
     (12000, 8, 16)),
    ("Stereo z fit", r"^u_datapath\.(u_candidate_z|u_track_fit)\.", (10400, 16, 48)),
    ("z histogram and window count", r"^u_decision\.u_zhist\.", (2000, 4, 0)),
    ("Event-time finder", r"^u_decision\.u_event_time\.", (1500, 2, 0)),
    ("40 us input history, readout, register bus",
     r"^(u_readout|u_regbus|u_registers|u_board_registers)\.", (4000, 60, 0)),
    ("Not in the table: clocks, decision and transmit links, peripherals, top level", r"", None),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ztrig_top")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        modules = json.load(handle)["modules"]
    if arguments.top not in modules:
        sys.exit("unit_area: no module %s" % arguments.top)

    patterns = [re.compile(pattern) for _, pattern, _ in ROWS]
    counts = [collections.Counter() for _ in ROWS]
    for path, kind in leaf_cells(modules, arguments.top, ""):
        for index, pattern in enumerate(patterns):
            if pattern.search(path):
                counts[index][kind] += 1
                break
    total = sum(counts, collections.Counter())
    if not total:
        sys.exit("unit_area: no cells found below %s" % arguments.top)

    print("| Unit | LUT4 eq. | Estimate | FF | EBR | Estimate | MULT | Estimate |")
    print("|---|---|---|---|---|---|---|---|")
    for (name, _, estimate), count in zip(ROWS, counts):
        luts = count["LUT4"] + 2 * count["CCU2C"]
        figures = estimate or ("", "", "")
        print("| %s | %d | %s | %d | %d | %s | %d | %s |" % (
            name, luts, figures[0], count["TRELLIS_FF"], count["DP16KD"], figures[1],
            count["MULT18X18D"], figures[2]))
    print("| Total | %d | 52,700 | %d | %d | 118 | %d | 96 |" % (
        total["LUT4"] + 2 * total["CCU2C"], total["TRELLIS_FF"], total["DP16KD"], total["MULT18X18D"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
