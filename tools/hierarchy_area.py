#!/usr/bin/env python3
"""Cell counts of a yosys JSON netlist grouped by the first levels of each cell's hierarchical name."""
import argparse
import collections
import json
import re
import sys

KINDS = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4")

# A flattened cell is named after the net it drives, so its name carries the instance path of
# that net. Names are split at dots outside brackets.
PART = re.compile(r"(?:[^.\[]|\[[^\]]*\])+")


def is_instance(modules, cell_type):
    module = modules.get(cell_type)
    return module is not None and not int(str(module.get("attributes", {}).get("blackbox", "0")), 2)


def leaf_cells(modules, name, path):
    for cell_name, cell in modules[name]["cells"].items():
        full = path + cell_name.lstrip("\\")
        if is_instance(modules, cell["type"]):
            yield from leaf_cells(modules, cell["type"], full + ".")
        elif cell["type"] in KINDS:
            yield full, cell["type"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=2)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        modules = json.load(handle)["modules"]
    if arguments.top not in modules:
        sys.exit("hierarchy_area: no module %s" % arguments.top)

    groups = collections.defaultdict(collections.Counter)
    total = collections.Counter()
    for path, kind in leaf_cells(modules, arguments.top, ""):
        parts = PART.findall(path)
        key = ".".join(parts[:arguments.depth]) if len(parts) > arguments.depth else "(top level)"
        groups[key][kind] += 1
        total[kind] += 1
    if not total:
        sys.exit("hierarchy_area: no cells found below %s" % arguments.top)

    def line(name, counts):
        return "%-44s %7d %6d %9d %7d %4d %4d %4d" % (name, counts["LUT4"], counts["CCU2C"],
                                                       counts["LUT4"] + 2 * counts["CCU2C"], counts["TRELLIS_FF"],
                                                       counts["DP16KD"], counts["MULT18X18D"], counts["TRELLIS_DPR16X4"])

    print("%-44s %7s %6s %9s %7s %4s %4s %4s" % ("group", "LUT4", "CCU2C", "LUT4 eq.", "FF", "EBR", "MULT", "DPR"))
    for key in sorted(groups):
        print(line(key, groups[key]))
    print(line("total", total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
