#!/usr/bin/env python3
"""Check the flow settings and clock constraints against the specification."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# device and tool settings that every place-and-route call must carry
DEVICE_FLAGS = ["--85k", "--package CABGA381", "--speed 8"]
FORBIDDEN_FLAGS = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops",
                   "--no-tmdriv"]

# input clocks and their frequencies in MHz
PORT_CLOCKS = {"ref_clk": 62.5, "osc_clk": 25.0, "eth_rxc": 125.0}


def read(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read()


def nextpnr_calls(text):
    """Each nextpnr-ecp5 command with its continuation lines joined."""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line for line in joined.splitlines()
            if "nextpnr-ecp5" in line and not line.lstrip().startswith("#")]


FAKE_NEXTPNR = """#!/bin/bash
echo "$@" >> "$FLOW_CHECK_LOG"
while [ $# -gt 0 ]; do
    case "$1" in
        --textcfg) touch "$2"; shift ;;
        --report) echo '{"fmax": {"x": {"constraint": 100.0, "achieved": 200.0}}, "utilization": {}, "critical_paths": []}' > "$2"; shift ;;
        --write) echo '{"modules": {}}' > "$2"; shift ;;
        --log) printf 'Info: Max frequency for clock x: 200.00 MHz (PASS at 100.00 MHz)\\nInfo: Program finished normally.\\n' > "$2"; shift ;;
    esac
    shift
done
echo "check_routing: 0 unrouted nets"
echo "clock_paths: 0 paths, 0 failures"
echo "post_route: PASS" > "$POST_ROUTE_RESULT"
"""

FAKE_ECPPACK = """#!/bin/bash
echo "ecppack $@" >> "$FLOW_CHECK_LOG"
touch "${@: -1}"
"""


def dry_run(problems):
    """Runs flow/pnr.sh with stand-in tools and checks what it asks of them."""
    work = tempfile.mkdtemp(prefix="check_flow_")
    try:
        bin_dir = os.path.join(work, "bin")
        os.makedirs(bin_dir)
        for name, text in (("nextpnr-ecp5", FAKE_NEXTPNR), ("ecppack", FAKE_ECPPACK)):
            path = os.path.join(bin_dir, name)
            with open(path, "w") as handle:
                handle.write(text)
            os.chmod(path, 0o755)
        log = os.path.join(work, "calls.log")
        environment = dict(os.environ, PATH=bin_dir + os.pathsep + os.environ["PATH"],
                           FLOW_CHECK_LOG=log)
        result = subprocess.run(["bash", os.path.join(ROOT, "flow", "pnr.sh"), "netlist.json",
                                 "constraints.lpf", os.path.join(work, "out"), "3"],
                                cwd=work, env=environment, capture_output=True, text=True)
        if result.returncode != 0:
            problems.append(f"flow/pnr.sh failed in a dry run: {result.stderr.strip()[:200]}")
            return
        calls = open(log).read().splitlines() if os.path.exists(log) else []
        placement = [call for call in calls if not call.startswith("ecppack")]
        if len(placement) != 1:
            problems.append(f"flow/pnr.sh called nextpnr-ecp5 {len(placement)} times in a dry run")
            return
        arguments = " " + placement[0] + " "
        for flag in DEVICE_FLAGS + ["--seed 3", "--placer static", "--json netlist.json",
                                    "--lpf constraints.lpf"]:
            if " " + flag + " " not in arguments:
                problems.append(f"flow/pnr.sh dry run: nextpnr-ecp5 without {flag}")
        for flag in FORBIDDEN_FLAGS:
            if flag in arguments:
                problems.append(f"flow/pnr.sh dry run: nextpnr-ecp5 with {flag}")
        if not any(call.startswith("ecppack") for call in calls):
            problems.append("flow/pnr.sh dry run: no bitstream packed")
    finally:
        shutil.rmtree(work, ignore_errors=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="constraints/ztrig.lpf")
    arguments = parser.parse_args()
    problems = []

    # place and route calls
    for path in ["flow/pnr.sh", "flow/ooc.sh", "Makefile"]:
        calls = nextpnr_calls(read(path))
        if not calls:
            problems.append(f"{path}: no nextpnr-ecp5 call found")
        for call in calls:
            for flag in DEVICE_FLAGS:
                if not re.search(re.escape(flag) + r"(\s|$)", call):
                    problems.append(f"{path}: nextpnr-ecp5 call without {flag}")
            for flag in FORBIDDEN_FLAGS:
                if flag in call:
                    problems.append(f"{path}: nextpnr-ecp5 call with {flag}")
    pnr = " ".join(nextpnr_calls(read("flow/pnr.sh")))
    for flag in ["--seed", "--placer", "--post-route", "--report"]:
        if flag not in pnr:
            problems.append(f"flow/pnr.sh: place and route without {flag}")

    dry_run(problems)

    # synthesis
    synth = read("flow/synth.tcl")
    if not re.search(r"^synth_ecp5 -nowidelut -top \$top( -run begin:check)?$", synth, re.M):
        problems.append("flow/synth.tcl: synth_ecp5 -nowidelut -top $top missing")
    # a run that stops before the check step must finish it by hand
    if "-run begin:check" in synth and not re.search(
            r"-run begin:check\nautoname\nhierarchy -check\ncheck -noinit\nblackbox =A:whitebox\n", synth):
        problems.append("flow/synth.tcl: synth_ecp5 stops before its check step, which does not follow")
    if "read_slang --keep-hierarchy" not in synth:
        problems.append("flow/synth.tcl: read_slang without --keep-hierarchy would merge the copies")

    # floorplan and copy regions on every full-size run
    flow = read("flow/flow.mk")
    if "COPY_WINDOWS=1" not in flow or "COPY_REGIONS ?= windows" not in flow:
        problems.append("flow/flow.mk: place and route without the copy regions")
    if '"$FLOW_DIR/copy_windows.py"' not in read("flow/pnr.sh"):
        problems.append("flow/pnr.sh: place and route without the copy windows")
    if '"$FLOW_DIR/floorplan.py"' not in read("flow/pnr.sh"):
        problems.append("flow/pnr.sh: place and route without the floorplan")

    # clock constraints
    lpf = read(arguments.lpf)
    for port, frequency in PORT_CLOCKS.items():
        found = re.findall(r'^\s*FREQUENCY\s+PORT\s+"%s"\s+([\d.]+)\s*MHZ\s*;' % re.escape(port),
                           lpf, re.M | re.I)
        if len(found) != 1:
            problems.append(f"{arguments.lpf}: expected one FREQUENCY for {port}, found {len(found)}")
        elif abs(float(found[0]) - frequency) > 1e-6:
            problems.append(f"{arguments.lpf}: {port} at {found[0]} MHz, the specification says {frequency}")

    for problem in problems:
        print("check_flow:", problem)
    print(f"check_flow: {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
