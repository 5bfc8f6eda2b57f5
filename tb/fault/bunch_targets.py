#!/usr/bin/env python3
"""Rewrites the write probes of the per-bunch histogram RAMs in fault_targets.svh.

tools/fault_list.py takes the port of a histogram RAM from the scope two levels up, which for the
per-bunch pair (u_z.g_bunch.g_word[w].g_half[h].u_ram) is a generate block with no port. The pair
is written through g_bunch's own port, whose 11-bit address holds the half of the pair in bit 10.
"""
import re
import sys

ROW = re.compile(r"^    (\d+): return \{30'd0, (dut\.[\w.\[\]]*\.g_bunch)\.g_word\[(\d)\]\.port_write .*$")
NAMES = re.compile(r'^    (\d+): return "([\w.\[\]]*\.g_bunch\.g_word\[\d\]\.g_half\[(\d)\]\.u_ram\.memory)";$')


def main():
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.read().split("\n")
    halves = {}
    for line in lines:
        match = NAMES.match(line)
        if match:
            halves[match.group(1)] = int(match.group(3))
    rewritten = 0
    for number, line in enumerate(lines):
        match = ROW.match(line)
        if not match:
            continue
        ram, scope = match.group(1), match.group(2)
        if ram not in halves:
            sys.exit("bunch_targets: RAM %s has a per-bunch write probe but no name" % ram)
        word = "%d + address" % (1024 * halves[ram])
        lines[number] = ("    %s: return {30'd0, %s.sweep_write_bunch && int'(%s.port_address_bunch) == %s,"
                         " %s.port_write_bunch && !%s.sweep_write_bunch && int'(%s.port_address_bunch) == %s};"
                         % (ram, scope, scope, word, scope, scope, scope, word))
        rewritten += 1
    if rewritten != len(halves) or (halves and rewritten != 4):
        sys.exit("bunch_targets: %d per-bunch RAMs named, %d write probes rewritten, expected 4 and 4"
                 % (len(halves), rewritten))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print("bunch_targets: %d per-bunch write probes rewritten" % rewritten)


if __name__ == "__main__":
    main()
