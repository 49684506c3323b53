#!/bin/bash
# scan shift of the whole engine from the top's pins, the slices' chains included
set -u
source "$(dirname "$0")/common.sh"

start_run shift "$@"

# the shift check traces the chains through both netlists and shifts every one at 10 ns
SCANSHIFT_DIR=$work/scanshift "$root/tools/scanshift/run.sh" rob_top "$top_netlist" "$slice_netlist" > "$work/scanshift.out" 2>&1
status=$?
sed "s/^/$run: /" "$work/scanshift.out" | tee -a "$log"
[ $status -eq 0 ] && [ "$(tail -1 "$work/scanshift.out")" = "SCANSHIFT PASS" ] ||
  fail "the shift failed, see $work/scanshift"

# the top's scan_in width as traced, its own eight chains on the last pins
pins=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['pins']['rob_top'])" "$work/scanshift/chains.json")
[[ "$pins" =~ ^[0-9]+$ ]] && [ "$pins" -gt 8 ] || fail "no scan pin count of rob_top in $work/scanshift/chains.json"
slice_pins=$((pins - 8))

# every pin of the top carries a chain that shifted
passed=$(grep -c "^scanshift: scan_out\[[0-9]*\] rob_top length [0-9]* .*pattern arrives" "$work/scanshift.out")
[ "$passed" -eq "$pins" ] || fail "$passed of $pins chains shifted"
read -r slice_flops top_flops longest < <(sed -n 's/^scanshift: scan_out\[\([0-9]*\)\] rob_top length \([0-9]*\) .*/\1 \2/p' "$work/scanshift.out" |
  awk -v slice_pins=$slice_pins '$1 < slice_pins { slice += $2 } $1 >= slice_pins { top += $2 } $2 > longest { longest = $2 } END { print slice, top, longest }')
note "$run: $pins chains shifted, $slice_flops slice and $top_flops top flip-flops, longest chain $longest"
finish_run
