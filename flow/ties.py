# Cells that the placer must keep together: carry chains (FCO to FCI), a LUT and the flip-flop
# its output reaches through DI (a path inside one slice), and distributed RAM with its write
# port. A region constraint that splits such a group cannot be legalised, and nextpnr's static
# placer then never finishes, so the region scripts give each group one region.
import os
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402


def tied_groups(ctx):
    """Groups of two or more cell names that share a slice or a chain."""
    parent = {}

    def find(name):
        root = name
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(name, name) != root:
            parent[name], name = root, parent[name]
        return root

    def union(a, b):
        parent.setdefault(a, a)
        parent.setdefault(b, b)
        a, b = find(a), find(b)
        if a != b:
            parent[a] = b

    for _, net in items(ctx.nets):
        driver = net.driver.cell
        if driver is None:
            continue
        kind = str(driver.type)
        port = str(net.driver.port)
        if port not in ("FCO", "F") and kind != "TRELLIS_RAMW":
            continue
        for user in items(net.users):
            user_port = str(user.port)
            tied = (port == "FCO" and user_port == "FCI"
                    or kind == "TRELLIS_RAMW" and user_port.startswith(("WAD", "WD"))
                    or kind == "TRELLIS_COMB" and port == "F" and user_port == "DI"
                    and str(user.cell.type) == "TRELLIS_FF")
            if tied:
                union(str(driver.name), str(user.cell.name))

    groups = {}
    for name in list(parent):
        groups.setdefault(find(name), []).append(name)
    return [members for members in groups.values() if len(members) > 1]
