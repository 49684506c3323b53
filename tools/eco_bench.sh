#!/bin/bash
# revision 0x02's own benches in Poppy on one RTL folder; each run must end as expected
# (pass or fail)
set -u
rtl=$1
expect=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$work"

cells="models/fakeram7_128x64.v models/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v"
cells="$cells $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"

# the design's RTL list with its folder replaced
rtl_files() {
  python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[2] + '/', 1) for f in json.load(open(sys.argv[1]))['files']))" "$1" "$rtl"
}

failed=0
run() {
  local level=$1 design=$2 bench=$3 test=$4
  local name="${bench}_${test}"
  for file in $(rtl_files "$design") $cells build/eco/tb/rob_model.sv build/eco/tb/$bench.sv; do
    [ -f "$file" ] || { echo "eco bench: missing $file"; exit 1; }
    echo "$file"
  done > "$work/$level.f"
  poppy sim -f "$work/$level.f" --top "$bench" --seed 1 --threads 2 --build-threads 2 "+test=$test" \
    > "$work/$name.log" 2>&1
  local status=$?
  local result=fail
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$work/$name.log"; then
    result=pass
  elif [ $status -eq 0 ] || ! grep -q "ERROR\|BENCH FAIL" "$work/$name.log"; then
    echo "eco bench: $name on $rtl ended neither passing nor with a failed check (exit $status)"
    failed=1
    return
  fi
  echo "eco bench: $name on $rtl: $result ($(grep -c "ERROR" "$work/$name.log") errors)"
  if [ "$result" != "$expect" ]; then
    echo "eco bench: $name on $rtl was to $expect"
    grep -m 3 "ERROR" "$work/$name.log"
    failed=1
  fi
}

run slice designs/rob_slice.json rob_slice_revision_tb edges
run slice designs/rob_slice.json rob_slice_revision_tb traffic
run top design.json rob_top_revision_tb id
run top design.json rob_top_revision_tb conflict
run top design.json rob_top_revision_tb parity

if [ $failed -ne 0 ]; then
  echo "ECO BENCH FAIL ($rtl, each run to $expect)"
  exit 1
fi
echo "ECO BENCH PASS ($rtl, each run to $expect)"
