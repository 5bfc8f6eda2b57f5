#!/usr/bin/env python3
# EBR sites of the image. With 126 DP16KD on 208 sites the static placer pads its RAM group with
# spacers up to its fixed 70 % fill, and on most seeds the group's overlap then stays just above
# the 15 % at which the placer legalises the RAMs, so global placement never ends. We bind every
# DP16KD before placement instead, at its site in a placement that legalised.
#
# As a nextpnr --pre-place hook it reads RAM_SITES. Run alone it writes that file from a
# placement: ram_sites.py PLACED_JSON OUTPUT_JSON SOURCE, where SOURCE names the run
import json
import os
import re
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402

SITE = re.compile(r"^X(\d+)/Y(\d+)/(\d+)$")


def write_sites(placed_path, output_path, source):
    with open(placed_path) as handle:
        cells = json.load(handle)["modules"]["placed"]["cells"]
    sites = {name: cell["attributes"]["NEXTPNR_BEL"] for name, cell in sorted(cells.items())
             if cell["type"] == "DP16KD"}
    if not sites:
        raise SystemExit(f"ram_sites: no DP16KD in {placed_path}")
    with open(output_path, "w") as handle:
        json.dump({"generated_by": f"flow/ram_sites.py from the placement of {source}",
                   "sites": sites}, handle, indent=1, sort_keys=True)
        handle.write("\n")
    print(f"ram_sites: {len(sites)} EBR sites written to {output_path}")


def bind_sites(path):
    with open(path) as handle:
        sites = json.load(handle)["sites"]

    bels = {}
    for bel in items(ctx.getBels()):
        if str(ctx.getBelType(bel)) == "DP16KD":
            location = ctx.getBelLocation(bel)
            bels[(location.x, location.y, location.z)] = bel

    rams = {str(entry.first): entry.second for entry in items(ctx.cells)
            if str(entry.second.type) == "DP16KD"}
    unlisted = sorted(set(rams) - set(sites))
    missing = sorted(set(sites) - set(rams))
    if unlisted or missing:
        for name in unlisted[:5]:
            print(f"ram_sites: {name} has no site in {path}")
        for name in missing[:5]:
            print(f"ram_sites: {name} of {path} is not in the netlist")
        raise SystemExit(f"ram_sites: {len(unlisted)} EBRs without a site, {len(missing)} sites without an EBR")

    for name, cell in sorted(rams.items()):
        match = SITE.match(sites[name])
        bel = bels.get(tuple(int(group) for group in match.groups())) if match else None
        if bel is None or not ctx.checkBelAvail(bel):
            raise SystemExit(f"ram_sites: site {sites[name]} of {name} is not a free EBR")
        ctx.bindBel(bel, cell, STRENGTH_USER)
    print(f"ram_sites: {len(rams)} EBRs bound at the sites of {path}")


if __name__ == "__main__" and "ctx" not in globals():
    if len(sys.argv) != 4:
        raise SystemExit("usage: ram_sites.py PLACED_JSON OUTPUT_JSON SOURCE")
    write_sites(sys.argv[1], sys.argv[2], sys.argv[3])
elif os.environ.get("RAM_SITES"):
    bind_sites(os.environ["RAM_SITES"])
