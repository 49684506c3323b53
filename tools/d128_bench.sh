#!/bin/bash
# the 512-domain derivative's bench on one RTL folder, and its rates test beside it on the
# 900 MHz part's RTL (rtl/), where every other test must fail
#
#   tools/d128_bench.sh [--only] RTL_FOLDER WORKDIR
set -u
only=0
if [ "${1:-}" = "--only" ]; then
  only=1
  shift
fi
if [ $# -ne 2 ]; then
  echo "usage: tools/d128_bench.sh [--only] RTL_FOLDER WORKDIR"
  exit 2
fi
subject=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$work"
work=$(cd "$work" && pwd)

bench=rob_top_d128_tb
tests="upper_locals fairness wrap no_unimpl rates"
figures="domains_per_slice slice_release_per_kcycle egress_per_kcycle"
limit=${D128_BENCH_TIMEOUT:-600}
released=rtl

cells="models/fakeram7_128x64.v models/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v"
cells="$cells $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
support="build/eco/tb/rob_model.sv build/d128/tb/$bench.sv"

failed=0

# one run: side, test, file list; prints pass, fail (a check of the bench failed) or broken
# (timed out, crashed, or ended without a verdict)
run_test() {
  local side=$1 test=$2 list=$3
  local log="$work/${side}_$test.log" start status seconds last verdict
  start=$(date +%s.%N)
  timeout "$limit" poppy sim -f "$list" --top $bench --seed 1 --threads 2 --build-threads 2 "+test=$test" > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
  last=$(grep -v "^- \|^\s*$" "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^ERROR" "$log"; then
    verdict=pass
  elif [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q "^BENCH FAIL" "$log" && grep -q "^ERROR" "$log"; then
    verdict=fail
  else
    verdict=broken
  fi
  echo "$verdict $seconds $status"
}

# one side: name, RTL folder, the tests that must pass and those that must fail
run_side() {
  local side=$1 rtl=$2 passing=$3 failing=$4
  local list="$work/$side.f" files result verdict seconds status test expect errors
  files=$(python3 -c "import json, os, sys; print(' '.join(os.path.join(sys.argv[2], os.path.basename(f)) for f in json.load(open(sys.argv[1]))['files']))" \
    design.json "$rtl") || { echo "d128 bench: cannot read design.json"; failed=1; return; }
  for file in $files $cells $support; do
    [ -f "$file" ] || { echo "d128 bench: $side: missing $file"; failed=1; return; }
  done
  printf "%s\n" $files $cells $support > "$list"
  for test in $passing $failing; do
    expect=pass
    case " $failing " in *" $test "*) expect=fail ;; esac
    result=$(run_test "$side" "$test" "$list")
    read -r verdict seconds status <<< "$result"
    errors=$(grep -c "^ERROR" "$work/${side}_$test.log")
    printf "d128 bench: %-9s %-13s %-6s %6s s  %4s errors  (to %s)\n" "$side" "$test" "$verdict" "$seconds" "$errors" "$expect"
    if [ "$verdict" = broken ]; then
      if [ "$status" -eq 124 ]; then
        echo "d128 bench: $side $test timed out after $limit s"
      else
        echo "d128 bench: $side $test ended without a verdict (exit $status):"
        tail -3 "$work/${side}_$test.log"
      fi
      failed=1
    elif [ "$verdict" != "$expect" ]; then
      [ "$verdict" = fail ] && grep -m 3 "^ERROR" "$work/${side}_$test.log"
      failed=1
    elif [ "$expect" = fail ]; then
      grep -m 2 "^ERROR" "$work/${side}_$test.log" | sed 's/^/  /'
    fi
  done
}

figure() {
  sed -n "s/^FIGURE $2 \([0-9][0-9]*\)$/\1/p" "$work/${1}_rates.log" 2>/dev/null | head -1
}

run_side d128 "$subject" "$tests" ""
if [ $only -eq 0 ]; then
  [ -f build/eco/tb/patched ] || { echo "d128 bench: build/eco/tb is missing, run make eco-rtl"; exit 1; }
  run_side released $released rates "upper_locals fairness wrap no_unimpl"

  printf "d128 bench: %-26s %8s %8s\n" figure d128 released
  for name in $figures; do
    ours=$(figure d128 $name)
    theirs=$(figure released $name)
    printf "d128 bench: %-26s %8s %8s\n" $name "${ours:-none}" "${theirs:-none}"
    if [ -z "$ours" ] || [ -z "$theirs" ]; then
      echo "d128 bench: figure $name missing"
      failed=1
    fi
  done
fi

if [ $failed -ne 0 ]; then
  echo "D128 BENCH FAIL ($subject)"
  exit 1
fi
echo "D128 BENCH PASS ($subject)"
