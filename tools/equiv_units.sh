#!/bin/bash
# Sequential equivalence of units between a git revision and the working tree
# usage: tools/equiv_units.sh REV TOP[,slang options] ...   e.g. tools/equiv_units.sh HEAD link_ring "tmr_register,-G WIDTH=5"
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
if [ $# -lt 2 ]; then
    echo "usage: tools/equiv_units.sh REV TOP[,slang options] ..." >&2
    exit 2
fi
rev=$1
shift

work=$(mktemp -d /tmp/equiv_units.XXXXXX)
trap 'rm -rf "$work"' EXIT
mkdir "$work/old"
git archive "$rev" | tar -x -C "$work/old" || { echo "equiv_units: cannot read $rev"; exit 1; }
grep -v '^//' "$work/old/flow/files.f" | grep . | sed "s|^|$work/old/|" > "$work/old.f"
grep -v '^//' flow/files.f | grep . | sed "s|^|$root/|" > "$work/new.f"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

failed=0
for unit in "$@"; do
    top=${unit%%,*}
    options=""
    [ "$unit" != "$top" ] && options=${unit#*,}
    log="$work/$top.log"

    # Both sides flattened with their memories as flip-flops, matched by net name. The resets
    # are made synchronous, so the induction covers every state, not only those after a reset.
    yosys -q -l "$log" -p "
        read_slang -v $cells -f $work/old.f --top $top $options
        hierarchy -top $top; proc; flatten; memory; opt_clean; rename $top gold; design -stash gold
        read_slang -v $cells -f $work/new.f --top $top $options
        hierarchy -top $top; proc; flatten; memory; opt_clean; rename $top gate; design -stash gate
        design -copy-from gold -as gold gold
        design -copy-from gate -as gate gate
        equiv_make gold gate equiv
        hierarchy -top equiv
        async2sync
        equiv_simple -seq 3
        equiv_induct -seq 3
        equiv_status -assert
    " > /dev/null 2>&1
    status=$?
    summary=$(grep -E "Of those cells" "$log" | tail -1 | sed 's/^ *//')
    if [ $status -eq 0 ] && [ -n "$summary" ]; then
        echo "equiv_units: $top PASS ($summary)"
    else
        echo "equiv_units: $top FAIL (${summary:-$(grep -m1 ERROR "$log")})"
        failed=1
    fi
done
exit $failed
