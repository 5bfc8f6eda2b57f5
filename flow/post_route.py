# nextpnr post-route hook of the full flow: routing completeness, then the bounds of the paths that
# nextpnr does not time. A failing check must not stop nextpnr, which would then write no report
# or routed design, so each check's exit is caught here and written to POST_ROUTE_RESULT for
# flow/pnr.sh to judge.
import os
import traceback

flow_dir = os.environ.get("FLOW_DIR", "flow")
results = []
for script in ("check_routing.py", "clock_paths.py", "reset_paths.py", "crossings.py"):
    try:
        with open(os.path.join(flow_dir, script)) as f:
            exec(compile(f.read(), script, "exec"), dict(globals()))
        results.append((script, "PASS"))
    except SystemExit as stop:
        results.append((script, "PASS" if stop.code in (0, None) else "FAIL"))
    except Exception:
        traceback.print_exc()
        results.append((script, "FAIL, crashed"))

lines = [f"post_route: {script} {status}" for script, status in results]
passed = all(status == "PASS" for script, status in results)
lines.append("post_route: PASS" if passed else "post_route: FAIL")
print("\n".join(lines))
path = os.environ.get("POST_ROUTE_RESULT")
if path:
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
