#!/usr/bin/env python3
"""Writes a ztrig_top around the synthesized netlist, for the top-level testbench.

The netlist has no parameters, so the wrapper takes those the testbench sets and
stops the run when one differs from the value the netlist was synthesized with.
It also brings out the signals the testbench probes inside the design.

    wrapper.py NETLIST.json NETLIST_MODULE 'NAME=VALUE ...' 'PROBED ...' OUTPUT.v
"""

import json
import sys

def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    netlist, module, settings, probed, output = sys.argv[1:]
    probed = probed.split()
    with open(netlist) as handle:
        top = json.load(handle)["modules"]["ztrig_top"]
    values = dict(item.split("=", 1) for item in settings.split())
    missing = [name for name in probed if name not in top["netnames"]]
    if missing:
        sys.exit(f"wrapper: the netlist has no net {', '.join(missing)}")

    lines = ["// Written by tb/netlist/wrapper.py from the synthesized netlist", "`timescale 1ps/1ps", "",
             "module ztrig_top #("]
    lines.append('  parameter TABLE_DIR = "",')
    lines.append(",\n".join(f"  parameter integer {name} = {value}" for name, value in values.items()))
    lines.append(") (")
    ports = []
    for name, port in top["ports"].items():
        width = len(port["bits"])
        if width == 1:
            span = ""
        elif port.get("upto"):
            span = f"[{port.get('offset', 0)}:{port.get('offset', 0) + width - 1}] "
        else:
            span = f"[{port.get('offset', 0) + width - 1}:{port.get('offset', 0)}] "
        ports.append(f"  {port['direction']} wire {span}{name}")
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("  initial")
    lines.append("    if (" + " || ".join(f"{name} != {value}" for name, value in values.items()) + ")")
    lines.append(f'      $fatal(1, "netlist synthesized with {settings}");')
    lines.append("")
    lines.append(f"  {module} netlist (")
    lines.append(",\n".join(f"    .{name}({name})" for name in top["ports"]))
    lines.append("  );")
    lines.append("")
    for name in probed:
        lines.append(f"  wire {name} = netlist.{name};")
    lines.append("endmodule")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
