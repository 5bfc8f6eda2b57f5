#!/bin/bash
# Checks after routing on a routed design written earlier: recheck.sh ROUTED_JSON LPF OUTDIR
set -uo pipefail
routed=$1
lpf=$2
out=$3
mkdir -p "$out"
export FLOW_DIR=$(dirname "$0")
export POST_ROUTE_RESULT="$out/post_route.txt"
rm -f "$POST_ROUTE_RESULT"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$routed" --lpf "$lpf" \
    --run "$FLOW_DIR/post_route.py" --log "$out/recheck.log" > "$out/recheck.out" 2>&1
grep -E "^(check_routing|clock_paths|reset_paths|crossings|post_route):" "$out/recheck.out"
grep -q "^post_route: PASS" "$POST_ROUTE_RESULT" 2>/dev/null
