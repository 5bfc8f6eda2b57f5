#!/usr/bin/env python3
"""Checks in a placed or routed nextpnr JSON that every copy cell of a triplicated register sits in
its own copy region: the unit boxes of flow/copy_regions.py (--boxes), or else the row stripes of
flow/tmr_regions.py."""
import argparse
import importlib.util
import json
import os
import re
import sys

BEL_PATTERN = re.compile(r"^X(\d+)/Y(\d+)/")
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

    def region(register, k):
        if group_of:
            group = group_of.get(register)
            return (group, boxes[group][k]) if group in boxes else (None, None)
        for unit in order:
            if register == unit or register.startswith(unit + ".") or (unit == "top" and "." not in register):
                return unit, boxes[unit][k]
        return None, None

    return region, "the copy boxes of %s (%d groups)" % (path, len(boxes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_json")
    parser.add_argument("--boxes", help="copy boxes written by flow/copy_regions.py")
    parser.add_argument("--top", help="top module name, default: the only module with cells")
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
            unit, box = region_of(register, k)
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
