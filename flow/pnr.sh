#!/bin/bash
# Place, route and pack on the LFE5U-85F: pnr.sh NETLIST LPF OUTDIR [SEED]
set -uo pipefail
netlist=$1
lpf=$2
out=$3
seed=${4:-1}
mkdir -p "$out"
export FLOW_DIR=$(dirname "$0")
rm -f "$out/post_route.txt" "$out/image.bit" "$out/regions.json" "$out/copy_boxes.json" "$out/copy_sites.txt"

# floorplan (FLOORPLAN=0 leaves it out), and copy regions when COPY_SEED names an earlier
# placement of the same netlist; PRE_PLACE names any other region script
export FLOORPLAN_REGIONS="$out/regions.json"
region_hooks=()
if [ "${FLOORPLAN:-1}" = 1 ]; then
    region_hooks+=(--pre-place "$FLOW_DIR/floorplan.py")
fi
if [ -n "${COPY_SEED:-}" ]; then
    export COPY_BOXES="$out/copy_boxes.json"
    region_hooks+=(--pre-place "$FLOW_DIR/copy_regions.py" --pre-route "$FLOW_DIR/copy_regions.py")
fi

# copy regions cut from this run's own placement, after the stray flip-flops have moved back
route_hooks=(--pre-route "$FLOW_DIR/stray_flops.py")
if [ "${COPY_SPLIT:-0}" = 1 ]; then
    export COPY_BOXES="$out/copy_boxes.json"
    route_hooks+=(--pre-route "$FLOW_DIR/copy_split.py")
fi
# or bands of small windows, each copy in its own band (COPY_WINDOWS=1)
if [ "${COPY_WINDOWS:-0}" = 1 ]; then
    export COPY_BOXES="$out/copy_boxes.json"
    route_hooks+=(--pre-route "$FLOW_DIR/copy_windows.py")
fi
if [ -n "${PRE_PLACE:-}" ]; then
    region_hooks+=(--pre-place "$PRE_PLACE" --pre-route "$PRE_PLACE")
fi

# the placement before routing, for a picture and for a run that stops there (PLACE_ONLY=1)
export PLACEMENT_DUMP="$out/placed.json"
export POST_ROUTE_RESULT="$out/post_route.txt"

# Some placements route for hours with a hundred thousand arcs left, so a run is stopped after
# PNR_TIMEOUT seconds (an hour and a half) and reported as unfinished.
rm -f "$out/routed.json" "$out/report.json"
timeout "${PNR_TIMEOUT:-5400}" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$netlist" --lpf "$lpf" \
    --placer "${PLACER:-static}" --router "${ROUTER:-router1}" --seed "$seed" \
    --threads "${THREADS:-1}" ${NEXTPNR_EXTRA:-} \
    --pre-place "$FLOW_DIR/check_globals.py" --pre-place "$FLOW_DIR/release_boxes.py" \
    --pre-place "$FLOW_DIR/ram_sites.py" \
    "${region_hooks[@]}" \
    "${route_hooks[@]}" --pre-route "$FLOW_DIR/placement_dump.py" \
    --post-route "$FLOW_DIR/post_route.py" \
    --report "$out/report.json" --write "$out/routed.json" --textcfg "$out/routed.config" \
    --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1
nextpnr_status=$?
[ "$nextpnr_status" -eq 124 ] && echo "pnr.sh: nextpnr stopped after ${PNR_TIMEOUT:-5400} s" >&2
grep -E "^(check_globals|release_boxes|ram_sites|floorplan|copy_regions|tmr_regions|stray_flops|copy_split|copy_windows|placement_dump|check_routing|clock_paths|post_route):" "$out/nextpnr.out"
grep -E "^ERROR" "$out/nextpnr.out" >&2

# A run that fails timing still writes its routed design and report, so the checks and the
# summary are made before the status decides.
failed=0
[ "$nextpnr_status" -eq 0 ] || failed=1
if [ "${PLACE_ONLY:-0}" = 1 ]; then
    placed="$out/placed.json"
else
    placed="$out/routed.json"
    [ -s "$placed" ] || placed="$out/placed.json"
    if ! grep -q "^post_route: PASS" "$out/post_route.txt" 2>/dev/null; then
        echo "pnr.sh: the checks after routing failed or did not run" >&2
        failed=1
    fi
    if [ -s "$out/report.json" ]; then
        python3 "$FLOW_DIR/report.py" "$out/report.json" "$out/nextpnr.log" \
            --title "$(basename "$netlist" .json), seed $seed" --output "$out/summary.md" || failed=1
    else
        failed=1
    fi
fi
# the tile rules need the routed netlist's connections, so a placement alone gets the site check only
if [ -n "${COPY_SEED:-}" ] || [ "${COPY_SPLIT:-0}" = 1 ] || [ "${COPY_WINDOWS:-0}" = 1 ]; then
    legality=()
    [ "$placed" = "$out/routed.json" ] && legality=(--legality)
    python3 "$FLOW_DIR/check_tmr_sites.py" "$placed" --boxes "$out/copy_boxes.json" "${legality[@]}" > "$out/copy_sites.txt" || failed=1
    tail -3 "$out/copy_sites.txt"
fi
[ -s "$placed" ] && python3 "$FLOW_DIR/placement.py" "$placed" "$out/placement.png"
# nets across a region edge, for the registers at both ends; a record, not yet a gate
if [ "${PLACE_ONLY:-0}" != 1 ] && [ -s "$out/routed.json" ] && [ -s "$out/regions.json" ]; then
    python3 "$FLOW_DIR/region_nets.py" "$out/routed.json" "$out/regions.json" --report-only \
        > "$out/region_nets.txt" && tail -1 "$out/region_nets.txt"
fi

if [ "$failed" -ne 0 ]; then
    echo "pnr.sh: seed $seed failed (nextpnr exit $nextpnr_status), record in $out" >&2
    exit 1
fi
[ "${PLACE_ONLY:-0}" = 1 ] && exit 0
ecppack --compress "$out/routed.config" "$out/image.bit"
