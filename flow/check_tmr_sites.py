#!/usr/bin/env python3
"""Checks in a placed or routed nextpnr JSON that every copy cell of a triplicated register sits in
its own copy region: the boxes of flow/copy_regions.py and flow/copy_split.py or the window bands of
flow/copy_windows.py (--boxes), or else the row stripes of flow/tmr_regions.py. With --legality it
also checks, on a routed JSON, the logic tile rules that a move of placed cells can break."""
import argparse
import importlib.util
import json
import os
import re
import sys

BEL_PATTERN = re.compile(r"^X(\d+)/Y(\d+)/")
SLICE_BEL = re.compile(r"^X(\d+)/Y(\d+)/SLICE([A-D])\.(FF|K)([01])$")
COPY_PATTERN = re.compile(r"^(.*?)\.?g_copy\[([0-2])\]\.u_copy\.")


def load_stripes():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tmr_regions.py")
    spec = importlib.util.spec_from_file_location("tmr_regions", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def unit_boxes(path):
    with open(path) as handle:
        record = json.load(handle)
    boxes = record["boxes"]
    group_of = record.get("registers", {})
    window_of = record.get("cells")
    for unit, copies in boxes.items():
        if len(copies) != 3:
            raise SystemExit(f"check_tmr_sites: {unit} has {len(copies)} boxes")
        for k in range(3):
            for other in range(k + 1, 3):
                a, b = copies[k], copies[other]
                if not (a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1]):
                    raise SystemExit(f"check_tmr_sites: boxes {k} and {other} of {unit} overlap")
    # the longest unit name that prefixes a register owns it
    order = sorted(boxes, key=len, reverse=True)

    def region(register, k, name):
        if window_of is not None:
            window = window_of.get(name)
            return (window, boxes[window][k]) if window in boxes else (None, None)
        if group_of:
            group = group_of.get(register)
            return (group, boxes[group][k]) if group in boxes else (None, None)
        for unit in order:
            if register == unit or register.startswith(unit + ".") or (unit == "top" and "." not in register):
                return unit, boxes[unit][k]
        return None, None

    kind = "window bands" if window_of is not None else "copy boxes"
    return region, "the %s of %s (%d %s)" % (kind, path, len(boxes), "windows" if window_of is not None else "groups")


def tile_rules(top):
    """A tile takes one clock and set/reset, a slice one enable, a flip-flop fed through DI sits
    beside its LUT, and a carry chain runs from K0 to K1, slice A to D, then into the next column."""
    cells = top["cells"]
    driver = {}
    places = {}
    for name, cell in cells.items():
        match = SLICE_BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            places[name] = (int(match.group(1)), int(match.group(2)), "ABCD".index(match.group(3)),
                            match.group(4), int(match.group(5)))
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver[bit] = (name, port)
    if not driver:
        return 0, ["no connections in the netlist, so the tile rules cannot be checked"]
    errors = []
    tiles = {}
    slices = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        if name not in places:
            errors.append("%s is not at a slice flip-flop" % name)
            continue
        x, y, index, _, half = places[name]
        connections = cell.get("connections", {})
        values = cell.get("parameters", {})
        control = (tuple(connections.get("CLK", [])), tuple(connections.get("LSR", [])), values.get("CLKMUX"),
                   values.get("LSRMUX"), values.get("SRMODE"), values.get("GSR"))
        tiles.setdefault((x, y), {}).setdefault(control, []).append(name)
        slices.setdefault((x, y, index), {}).setdefault((tuple(connections.get("CE", [])), values.get("CEMUX")), []).append(name)
        data = connections.get("DI", [])
        if data and data[0] in driver:
            source, port = driver[data[0]]
            if cells[source]["type"] == "TRELLIS_COMB" and places.get(source) != (x, y, index, "K", half):
                errors.append("%s takes DI from %s, which is not beside it" % (name, source))
    for (x, y), sets in sorted(tiles.items()):
        if len(sets) > 1:
            errors.append("tile X%d/Y%d holds %d clock and set/reset pairs" % (x, y, len(sets)))
    for (x, y, index), sets in sorted(slices.items()):
        if len(sets) > 1:
            errors.append("slice X%d/Y%d/%s holds %d clock enables" % (x, y, "ABCD"[index], len(sets)))
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_COMB":
            continue
        bits = cell.get("connections", {}).get("FCI", [])
        if not bits or bits[0] not in driver or driver[bits[0]][1] != "FCO":
            continue
        source = driver[bits[0]][0]
        here, there = places.get(name), places.get(source)
        if here is None or there is None:
            errors.append("carry cell %s or %s is not at a slice LUT" % (name, source))
            continue
        if there[4] == 0:
            expected = there[:3] + ("K", 1)
        elif there[2] < 3:
            expected = (there[0], there[1], there[2] + 1, "K", 0)
        else:
            expected = (there[0] + 1, there[1], 0, "K", 0)
        if here != expected:
            errors.append("carry chain broken from %s to %s" % (source, name))
    return len(tiles), errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_json")
    parser.add_argument("--boxes", help="copy boxes written by flow/copy_regions.py")
    parser.add_argument("--top", help="top module name, default: the only module with cells")
    parser.add_argument("--legality", action="store_true",
                        help="also check tile control sets, slice enables, DI pairs and carry chains (routed JSON)")
    arguments = parser.parse_args()

    with open(arguments.placed_json) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if arguments.top:
        top = modules.get(arguments.top)
    else:
        tops = [module for module in modules.values() if module.get("cells")]
        top = tops[0] if len(tops) == 1 else None
    if top is None:
        sys.exit("check_tmr_sites: cannot find the top module")

    if arguments.boxes:
        region_of, described = unit_boxes(arguments.boxes)
    else:
        stripes = load_stripes()
        described = stripes.describe()

    counts = [0, 0, 0]
    errors = []
    for name, cell in top["cells"].items():
        match = COPY_PATTERN.match(name)
        if not match:
            continue
        register, k = match.group(1), int(match.group(2))
        counts[k] += 1
        site = BEL_PATTERN.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not site:
            errors.append("%s is not placed" % name)
            continue
        x, y = int(site.group(1)), int(site.group(2))
        if arguments.boxes:
            unit, box = region_of(register, k, name)
            if box is None:
                errors.append("%s belongs to no unit with boxes" % name)
            elif not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                errors.append("%s of copy %d sits at X%d/Y%d outside X%d-%d/Y%d-%d of %s"
                              % (name, k, x, y, box[0], box[2], box[1], box[3], unit))
        elif stripes.copy_of(x, y) != k:
            errors.append("%s of copy %d sits at X%d/Y%d, in the region of copy %s"
                          % (name, k, x, y, stripes.copy_of(x, y)))

    print("check_tmr_sites: %d, %d and %d cells of copies 0, 1 and 2 checked against %s"
          % (counts[0], counts[1], counts[2], described))
    if arguments.legality:
        checked, problems = tile_rules(top)
        print("check_tmr_sites: %d logic tiles checked for one clock and set/reset, one enable per slice, "
              "DI pairs and carry chains, %d errors" % (checked, len(problems)))
        errors = problems + errors
    if min(counts) == 0:
        errors.append("no cells found for at least one copy index")
    for error in errors[:20]:
        print("check_tmr_sites: " + error)
    if errors:
        print("check_tmr_sites: FAIL, %d errors" % len(errors))
        return 1
    print("check_tmr_sites: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
