#!/usr/bin/env python3
"""Lists the protected flip-flops and the RAM arrays of ztrig_top from Verilator's elaborated tree."""
import argparse
import json
import re
import sys

COPY_SCOPE = re.compile(r"^g_copy\[(\d+)\]$")
FIXED_WIDTHS = {"int": 32, "integer": 32, "byte": 8, "shortint": 16, "longint": 64, "bit": 1, "logic": 1}

# Arrays shallower than this are rings and FIFOs built from flip-flops, not block RAM. Deeper
# arrays whose words are not 18-bit SECDED words are reported and left out.
MIN_RAM_DEPTH = 64
# The testbench reads a RAM word into a vector of this width, so a wider word must fail the list
# rather than be cut (a 72-bit stereo deskew row once lost its top 8 bits to a 64-bit read).
RAM_READ_BITS = 128


class Design:
    def __init__(self, tree):
        self.modules = {module["addr"]: module for module in tree["modulesp"]}
        self.types = {}
        for misc in tree["miscsp"]:
            if misc["type"] == "TYPETABLE":
                for dtype in misc["typesp"]:
                    self.types[dtype["addr"]] = dtype
        self.widths = {}
        self.module_info = {}

    # types
    def width(self, address):
        if address in self.widths:
            return self.widths[address]
        dtype = self.types.get(address)
        if dtype is None:
            raise KeyError("type %s is not in the type table" % address)
        kind = dtype["type"]
        if kind == "BASICDTYPE":
            if dtype.get("range"):
                left, right = (int(value) for value in dtype["range"].split(":"))
                result = abs(left - right) + 1
            elif dtype.get("keyword") in FIXED_WIDTHS:
                result = FIXED_WIDTHS[dtype["keyword"]]
            else:
                raise ValueError("no width for type %s" % dtype.get("keyword"))
        elif kind == "PACKARRAYDTYPE":
            result = range_length(dtype["declRange"]) * self.width(dtype["refDTypep"])
        elif kind in ("STRUCTDTYPE", "UNIONDTYPE"):
            if not dtype.get("packed"):
                raise ValueError("unpacked %s has no width" % dtype["name"])
            members = [self.width(member["refDTypep"]) for member in dtype["membersp"]]
            result = sum(members) if kind == "STRUCTDTYPE" else max(members)
        elif kind in ("ENUMDTYPE", "REFDTYPE"):
            result = self.width(dtype["refDTypep"])
        else:
            raise ValueError("no width for %s" % kind)
        self.widths[address] = result
        return result

    def unpacked(self, address):
        """Returns (depth, element type) for an unpacked array type, or None."""
        dtype = self.types.get(address)
        while dtype is not None and dtype["type"] == "REFDTYPE":
            dtype = self.types.get(dtype["refDTypep"])
        if dtype is None or dtype["type"] != "UNPACKARRAYDTYPE":
            return None
        return range_length(dtype["declRange"]), dtype["refDTypep"]

    # modules
    def info(self, module):
        """Clocked variables and child cells of one module, each with its generate-block prefix."""
        key = module["addr"]
        if key in self.module_info:
            return self.module_info[key]
        result = {"variables": {}, "clocked": {}, "array_writes": set(), "cells": []}
        self.scan(module["stmtsp"], "", result)
        self.module_info[key] = result
        return result

    def scan(self, nodes, prefix, result):
        for node in iterate(nodes):
            kind = node["type"]
            if kind == "GENBLOCK":
                self.scan(node.get("itemsp", []), prefix + node["name"] + ".", result)
            elif kind == "CELL":
                result["cells"].append((prefix + node["name"], node))
            elif kind == "VAR" and node.get("varType") in ("VAR", "PORT"):
                result["variables"][node["addr"]] = (prefix, node)
            elif kind == "ALWAYS" and node.get("sentreep"):
                clock = clock_of(node)
                if clock is None:
                    continue
                for assign in iterate(node["stmtsp"]):
                    if assign["type"] != "ASSIGNDLY":
                        continue
                    target, indexed = assigned_var(assign["lhsp"][0])
                    if target is None:
                        continue
                    result["clocked"].setdefault(target, (prefix, clock))
                    if indexed:
                        result["array_writes"].add(target)


def range_length(text):
    left, right = (int(value) for value in text.strip("[]").split(":"))
    return abs(left - right) + 1


def iterate(nodes):
    stack = list(reversed(nodes))
    while stack:
        node = stack.pop()
        if not isinstance(node, dict):
            continue
        yield node
        # Design.scan enters generate blocks and cells itself
        if node["type"] in ("GENBLOCK", "CELL"):
            continue
        for value in node.values():
            if isinstance(value, list):
                stack.extend(reversed(value))


def clock_of(always):
    for tree in always["sentreep"]:
        for item in tree.get("sensesp", []):
            if item.get("edgeType") in ("POS", "NEG"):
                sense = item["sensp"][0]
                if sense["type"] == "VARREF":
                    return (sense["varp"], item["edgeType"])
    return None


def assigned_var(node):
    """Variable address under an assignment target, and whether it was indexed as an array."""
    indexed = False
    while node["type"] in ("SEL", "ARRAYSEL", "STRUCTSEL", "MEMBERSEL"):
        if node["type"] == "ARRAYSEL":
            indexed = True
        node = node["fromp"][0]
    if node["type"] != "VARREF":
        return None, False
    return node["varp"], indexed


def elaborate(design, top_name):
    """Walks the instance tree and returns every clocked variable with its full path."""
    top = [module for module in design.modules.values() if module["name"] == top_name]
    if len(top) != 1:
        sys.exit("fault_list: module %s is not in the tree" % top_name)
    flops = []
    arrays = []
    skipped = []
    stack = [("", top[0], None)]
    while stack:
        path, module, parent = stack.pop()
        info = design.info(module)
        for address, (_, clock) in info["clocked"].items():
            if address not in info["variables"]:
                continue
            variable = info["variables"][address][1]
            scope = (path + info["variables"][address][0]).rstrip(".")
            clock_prefix, clock_var = info["variables"][clock[0]]
            entry = {"scope": scope, "var": variable["name"], "clock": path + clock_prefix + clock_var["name"],
                     "edge": clock[1], "module": module["origName"], "parent": parent}
            shape = design.unpacked(variable["dtypep"])
            if shape is None:
                entry["width"] = design.width(variable["dtypep"])
                flops.append(entry)
            elif address in info["array_writes"] and shape[0] >= MIN_RAM_DEPTH:
                entry["depth"] = shape[0]
                entry["width"] = design.width(shape[1])
                (arrays if entry["width"] % 18 == 0 else skipped).append(entry)
        for relative, cell in info["cells"]:
            child = design.modules.get(cell["modp"])
            if child is None:
                sys.exit("fault_list: cell %s%s has no module" % (path, relative))
            stack.append((path + relative + ".", child, module["origName"]))
    return flops, arrays, skipped


def copy_sets(flops):
    """Groups the flip-flops below g_copy[N] scopes into sets of three copies."""
    sets = {}
    for entry in flops:
        parts = entry["scope"].split(".")
        positions = [index for index, part in enumerate(parts) if COPY_SCOPE.match(part)]
        if not positions:
            continue
        position = positions[-1]
        copy = int(COPY_SCOPE.match(parts[position]).group(1))
        owner = ".".join(parts[:position])
        inner = ".".join(parts[position + 1:] + [entry["var"]])
        entry["copy"] = copy
        entry["set"] = owner + "|" + inner
        sets.setdefault(entry["set"], {})[copy] = entry
    errors = []
    for name, copies in sorted(sets.items()):
        if sorted(copies) != [0, 1, 2]:
            errors.append("%s: copies %s present, expected 0, 1 and 2" % (name.replace("|", " "), sorted(copies)))
        elif len({copies[index]["width"] for index in copies}) != 1:
            errors.append("%s: copies differ in width" % name.replace("|", " "))
    return sets, errors


def ram_kind(entry):
    scope = entry["scope"]
    for marker, kind in (("u_history", "history"), ("u_buffer", "readout_buffer"),
                         ("histogram", "histogram"), ("deskew", "deskew"), ("regbus", "register_bus")):
        if marker in scope:
            return kind
    if entry["module"] == "ecc_table_ram":
        return "table"
    return entry["module"]


def hierarchical(path):
    return "dut." + path


def write_svh(handle, sets, arrays):
    flop_sets = sorted(sets)
    print("// Generated by tools/fault_list.py from the elaborated ztrig_top, do not edit", file=handle)
    print("localparam int FLOP_SETS = %d;" % len(flop_sets), file=handle)
    print("localparam int RAM_ARRAYS = %d;" % len(arrays), file=handle)
    print("", file=handle)

    # one row per copy set: width, clock of the copies
    print("function automatic int set_width(input int set_index);", file=handle)
    print("  case (set_index)", file=handle)
    for index, name in enumerate(flop_sets):
        print("    %d: return %d;" % (index, sets[name][0]["width"]), file=handle)
    print("    default: return 0;\n  endcase\nendfunction\n", file=handle)

    print("function automatic string set_name(input int set_index);", file=handle)
    print("  case (set_index)", file=handle)
    for index, name in enumerate(flop_sets):
        owner, inner = name.split("|")
        print('    %d: return "%s.g_copy[*].%s";' % (index, owner, inner), file=handle)
    print('    default: return "";\n  endcase\nendfunction\n', file=handle)

    print("task automatic wait_set_clock(input int set_index, input int copy);", file=handle)
    print("  case ({set_index, 2'(copy)})", file=handle)
    for index, name in enumerate(flop_sets):
        for copy in range(3):
            entry = sets[name][copy]
            edge = "posedge" if entry["edge"] == "POS" else "negedge"
            print("    {32'd%d, 2'd%d}: @(%s %s);" % (index, copy, edge,
                                                  hierarchical(entry["clock"])), file=handle)
    print("    default: ;\n  endcase\nendtask\n", file=handle)

    # Flips one bit of one copy. The stored value is rewritten, so the copy keeps it until its
    # next clock edge loads the vote again.
    print("function automatic void flip_copy(input int set_index, input int copy, input int bit_index);",
          file=handle)
    print("  case ({set_index, 2'(copy)})", file=handle)
    for index, name in enumerate(flop_sets):
        for copy in range(3):
            entry = sets[name][copy]
            target = hierarchical(entry["scope"] + "." + entry["var"])
            print("    {32'd%d, 2'd%d}: %s = %s ^ (%d'(1) << bit_index);"
                  % (index, copy, target, target, entry["width"]), file=handle)
    print("    default: ;\n  endcase\nendfunction\n", file=handle)

    print("function automatic bit copies_agree(input int set_index);", file=handle)
    print("  case (set_index)", file=handle)
    for index, name in enumerate(flop_sets):
        paths = [hierarchical(sets[name][copy]["scope"] + "." + sets[name][copy]["var"]) for copy in range(3)]
        print("    %d: return %s == %s && %s == %s;" % (index, paths[0], paths[1], paths[1], paths[2]),
              file=handle)
    print("    default: return 0;\n  endcase\nendfunction\n", file=handle)

    # RAM arrays
    print("function automatic string ram_name(input int ram);", file=handle)
    print("  case (ram)", file=handle)
    for index, entry in enumerate(arrays):
        print('    %d: return "%s.%s";' % (index, entry["scope"], entry["var"]), file=handle)
    print('    default: return "";\n  endcase\nendfunction\n', file=handle)

    print("function automatic string ram_kind(input int ram);", file=handle)
    print("  case (ram)", file=handle)
    for index, entry in enumerate(arrays):
        print('    %d: return "%s";' % (index, ram_kind(entry)), file=handle)
    print('    default: return "";\n  endcase\nendfunction\n', file=handle)

    print("function automatic int ram_depth(input int ram);", file=handle)
    print("  case (ram)", file=handle)
    for index, entry in enumerate(arrays):
        print("    %d: return %d;" % (index, entry["depth"]), file=handle)
    print("    default: return 0;\n  endcase\nendfunction\n", file=handle)

    print("function automatic int ram_width(input int ram);", file=handle)
    print("  case (ram)", file=handle)
    for index, entry in enumerate(arrays):
        print("    %d: return %d;" % (index, entry["width"]), file=handle)
    print("    default: return 0;\n  endcase\nendfunction\n", file=handle)

    print("task automatic wait_ram_clock(input int ram);", file=handle)
    print("  case (ram)", file=handle)
    for index, entry in enumerate(arrays):
        edge = "posedge" if entry["edge"] == "POS" else "negedge"
        print("    %d: @(%s %s);" % (index, edge, hierarchical(entry["clock"])), file=handle)
    print("    default: ;\n  endcase\nendtask\n", file=handle)

    print("function automatic logic [%d:0] ram_read(input int ram, input int address);" % (RAM_READ_BITS - 1),
          file=handle)
    print("  case (ram)", file=handle)
    for index, entry in enumerate(arrays):
        print("    %d: return %d'(%s[address]);" % (index, RAM_READ_BITS,
                                               hierarchical(entry["scope"] + "." + entry["var"])), file=handle)
    print("    default: return '0;\n  endcase\nendfunction\n", file=handle)

    # Deskew slots use their first rows only. The rows past them are checked by a sweep of their
    # own, which must count every upset there exactly once.
    print("function automatic int ram_used_rows(input int ram);", file=handle)
    print("  case (ram)", file=handle)
    for index, entry in enumerate(arrays):
        if ram_kind(entry) == "deskew":
            owner = hierarchical(entry["scope"].rsplit(".", 1)[0])
            print("    %d: return %s.ROWS;" % (index, owner), file=handle)
    print("    default: return 8;\n  endcase\nendfunction\n", file=handle)

    # Table RAMs show where their ctrl port reads, so a sample can be placed just ahead of the scrubber.
    # port_word is the EBR address, with the half of a shared EBR in its top bit.
    print("function automatic int port_read_address(input int ram);", file=handle)
    print("  case (ram)", file=handle)
    for index, entry in enumerate(arrays):
        if entry["module"] == "ecc_table_ram":
            scope = hierarchical(entry["scope"])
            print("    %d: return %s.port_enable != '0 && !%s.port_write ? int'(%s.port_word) : -1;"
                  % (index, scope, scope, scope), file=handle)
    print("    default: return -1;\n  endcase\nendfunction\n", file=handle)

    # One past the last word of the table that the ctrl port reads, the end of its half of the EBR
    print("function automatic int port_read_end(input int ram);", file=handle)
    print("  case (ram)", file=handle)
    for index, entry in enumerate(arrays):
        if entry["module"] == "ecc_table_ram":
            scope = hierarchical(entry["scope"])
            print("    %d: return int'(%s.port_word) - int'(%s.port_address) + %s.DEPTH;"
                  % (index, scope, scope, scope), file=handle)
    print("    default: return 0;\n  endcase\nendfunction\n", file=handle)

    # Banks of the history and the readout buffer show the writes that land on the next edge, port A
    # for the owner (bit 0) and port B for the sweep's repair (bit 1), so a word that is clean again
    # can be told as rewritten or repaired. The histograms write both through port A, and their
    # read-modify-write tells the sweep's write-back from its own result. Other RAMs return -1.
    print("function automatic int bank_write(input int ram, input int address);", file=handle)
    print("  case (ram)", file=handle)
    for index, entry in enumerate(arrays):
        if entry["module"] == "readout_bank":
            scope = hierarchical(entry["scope"])
            owner = scope.rsplit(".", 1)[0]
            print("    %d: return {30'd0, %s.ram_repair && int'(%s.read_address_held[9:0]) == address,"
                  " %s.ram_write && int'(%s.write_address_held[9:0]) == address};"
                  % (index, scope, owner, scope, owner), file=handle)
        elif entry["module"] == "histogram_ram":
            owner = hierarchical(entry["scope"].rsplit(".", 2)[0])
            print("    %d: return {30'd0, %s.port_write && %s.port_from_sweep && int'(%s.port_address) == address,"
                  " %s.port_write && !%s.port_from_sweep && int'(%s.port_address) == address};"
                  % (index, owner, owner, owner, owner, owner, owner), file=handle)
    print("    default: return -1;\n  endcase\nendfunction\n", file=handle)

    print("function automatic void ram_flip(input int ram, input int address, input int bit_index);", file=handle)
    print("  case (ram)", file=handle)
    for index, entry in enumerate(arrays):
        target = hierarchical(entry["scope"] + "." + entry["var"]) + "[address]"
        print("    %d: %s = %s ^ (%d'(1) << bit_index);" % (index, target, target, entry["width"]), file=handle)
    print("    default: ;\n  endcase\nendfunction", file=handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="Verilator --json-only tree of ztrig_top")
    parser.add_argument("--top", default="ztrig_top")
    parser.add_argument("--list", help="write the list as JSON")
    parser.add_argument("--svh", help="write the testbench include")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()

    try:
        with open(arguments.tree) as handle:
            tree = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit("fault_list: cannot read %s: %s" % (arguments.tree, error))

    design = Design(tree)
    flops, arrays, skipped = elaborate(design, arguments.top)
    sets, errors = copy_sets(flops)
    arrays.sort(key=lambda entry: (entry["scope"], entry["var"]))

    bits = sum(sets[name][copy]["width"] for name in sets for copy in sets[name])
    if not arguments.quiet:
        for name in sorted(sets):
            owner, inner = name.split("|")
            print("%-90s %4d bits x %d" % (owner + ".g_copy[*]." + inner, sets[name][0]["width"], len(sets[name])))
        for entry in arrays:
            print("%-90s %5d x %2d  %s" % (entry["scope"] + "." + entry["var"], entry["depth"], entry["width"],
                                            ram_kind(entry)))
    for entry in skipped:
        print("fault_list: %s.%s (%d x %d) is not made of SECDED words and is left out"
              % (entry["scope"], entry["var"], entry["depth"], entry["width"]))
    print("fault_list: %d copy sets, %d protected flip-flop bits, %d RAM arrays" % (len(sets), bits, len(arrays)))

    if not sets:
        errors.append("no flip-flop below a g_copy[N] scope, the list is empty")
    if not arrays:
        errors.append("no RAM array found")
    for entry in arrays:
        if entry["width"] > RAM_READ_BITS:
            errors.append("%s.%s is %d bits wide, more than the testbench reads (%d)"
                          % (entry["scope"], entry["var"], entry["width"], RAM_READ_BITS))
    for error in errors:
        print("fault_list: " + error)
    if errors:
        print("fault_list: FAIL, %d errors" % len(errors))
        return 1

    if arguments.list:
        with open(arguments.list, "w") as handle:
            json.dump({"sets": [{"name": name, "width": sets[name][0]["width"],
                                 "copies": [sets[name][copy] for copy in range(3)]} for name in sorted(sets)],
                       "arrays": [dict(entry, kind=ram_kind(entry)) for entry in arrays]}, handle, indent=1)
    if arguments.svh:
        with open(arguments.svh, "w") as handle:
            write_svh(handle, sets, arrays)
    return 0


if __name__ == "__main__":
    sys.exit(main())
