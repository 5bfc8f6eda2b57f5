# nextpnr post-route hook: fail on any net that has loads but no routing.
# nextpnr skips a global it cannot place on a fabric-capable network without an error, so a
# clean "Routing complete" does not prove that every clock reached its loads.
import os
import sys

sys.path.insert(0, os.environ.get("FLOW_DIR", "flow"))
from nextpnr_items import items  # noqa: E402


unrouted = []
for name, net in items(ctx.nets):
    if net.driver.cell is None:
        continue
    users = items(net.users)
    if not users:
        continue
    if len(items(net.wires)) == 0:
        unrouted.append((str(name), len(users)))

for name, count in sorted(unrouted):
    print(f"check_routing: net {name} with {count} loads has no routing")
print(f"check_routing: {len(unrouted)} unrouted nets")
if unrouted:
    raise SystemExit(1)
