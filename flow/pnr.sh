#!/bin/bash
# Place, route and pack on the LFE5U-85F: pnr.sh NETLIST LPF OUTDIR [SEED], PRE_PLACE names an
# optional nextpnr pre-place script (the triplication regions)
set -euo pipefail
netlist=$1
lpf=$2
out=$3
seed=${4:-1}
mkdir -p "$out"
export FLOW_DIR=$(dirname "$0")
# the placement before routing, for a picture of a run whose routing does not finish
export PLACEMENT_DUMP="$out/placed.json"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$netlist" --lpf "$lpf" \
    --placer "${PLACER:-static}" --router "${ROUTER:-router1}" --seed "$seed" \
    --pre-place "$FLOW_DIR/check_globals.py" --pre-place "$FLOW_DIR/release_boxes.py" \
    ${PRE_PLACE:+--pre-place "$PRE_PLACE" --pre-route "$PRE_PLACE"} \
    --pre-route "$FLOW_DIR/placement_dump.py" \
    --post-route "$(dirname "$0")/post_route.py" \
    --report "$out/report.json" --write "$out/routed.json" --textcfg "$out/routed.config" \
    --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 \
    || { grep -E "ERROR|check_globals|release_boxes|check_routing|clock_paths" "$out/nextpnr.out" >&2; exit 1; }
grep -E "check_globals|release_boxes|check_routing|clock_paths" "$out/nextpnr.out"

ecppack --compress "$out/routed.config" "$out/image.bit"
