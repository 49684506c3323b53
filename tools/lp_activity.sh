#!/bin/bash
# activity of every slice's state groups (lp/tb/lp_activity.sv, bound into rob_slice) under
# one run of a locked bench, in the simulator; the run must pass and every slice must report
#
#   tools/lp_activity.sh DESIGN_JSON TEST WORKDIR
set -u
if [ $# -ne 3 ]; then
  echo "usage: tools/lp_activity.sh DESIGN_JSON TEST WORKDIR"
  exit 2
fi
design=$1
test=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$work"

cells="models/fakeram7_128x64.v models/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v"
cells="$cells $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
read -r bench files < <(python3 -c "
import json, sys
d = json.load(open(sys.argv[1]))
print(d['bench']['top'], ' '.join(d['files'] + d['bench']['files']))" "$design")

name=$(basename "$design" .json)_$test
for file in $files $cells lp/tb/lp_activity.sv; do
  [ -f "$file" ] || { echo "activity: missing $file"; exit 1; }
  echo "$file"
done > "$work/$name.f"

poppy sim -f "$work/$name.f" --top "$bench" --seed 1 --threads 2 --build-threads 2 "+test=$test" > "$work/$name.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/$name.log"; then
  echo "activity: $name did not pass (exit $status, $work/$name.log)"
  exit 1
fi
if ! grep -q "^ACTIVITY .* cycles [1-9]" "$work/$name.log"; then
  echo "activity: $name printed no activity"
  exit 1
fi
grep "^ACTIVITY" "$work/$name.log" | sed "s/^ACTIVITY /$name /"
