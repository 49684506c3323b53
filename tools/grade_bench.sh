#!/bin/bash
# the 1 GHz grade's own bench (grade/tb/rob_top_grade_tb.sv), every test, on one RTL and on the
# 900 MHz part's RTL (design.json, benches from make eco-rtl); every run must end with BENCH PASS,
# and the grade's one-domain rate may not fall below the 900 MHz RTL's
#
#   tools/grade_bench.sh [--only] [--verilator] RTL WORKDIR
#
# RTL: a design JSON (its file list), or a folder that holds the units of designs/rob_top_1ghz.json
# by name. --only: RTL alone, no reference and no figures compared. --verilator: built and run
# with Verilator in place of Poppy. both sides run at the bench's 1.0 ns core clock, so that both
# see the same stimulus; GRADE_BENCH_REFERENCE_PERIOD=1.111 runs the reference at 900 MHz.
set -u
only=0
simulator=poppy
while [ $# -gt 0 ]; do
  case $1 in
    --only) only=1; shift ;;
    --verilator) simulator=verilator; shift ;;
    *) break ;;
  esac
done
if [ $# -ne 2 ]; then
  echo "usage: tools/grade_bench.sh [--only] [--verilator] RTL_FOLDER_OR_DESIGN WORKDIR"
  exit 2
fi
subject=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$work"
work=$(cd "$work" && pwd)

bench=rob_top_grade_tb
tests="window_edge late_copy restart disable credits rates"
figures="one_domain_release_per_kcycle slice_release_per_kcycle egress_per_kcycle"
limit=${GRADE_BENCH_TIMEOUT:-600}

cells="models/fakeram7_128x64.v models/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v"
cells="$cells $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
support="build/eco/tb/rob_model.sv grade/tb/$bench.sv"

# the RTL files of a design JSON, or those of the grade's design taken from a folder
rtl_files() {
  if [ -d "$1" ]; then
    python3 -c "import json, os, sys; print(' '.join(os.path.join(sys.argv[2], os.path.basename(f)) for f in json.load(open(sys.argv[1]))['files']))" \
      designs/rob_top_1ghz.json "$1"
  else
    python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$1"
  fi
}

failed=0

# one side: name, RTL, core period; every test, each run judged on its log
run_side() {
  local side=$1 rtl=$2 period=$3
  local list="$work/$side.f" files
  files=$(rtl_files "$rtl") || { echo "grade bench: cannot read the files of $rtl"; failed=1; return 1; }
  for file in $files $cells $support; do
    [ -f "$file" ] || { echo "grade bench: $side: missing $file"; failed=1; return 1; }
  done
  printf "%s\n" $files $cells $support > "$list"
  if [ $simulator = verilator ]; then
    rm -rf "$work/$side.obj"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $bench -f "$list" \
        --Mdir "$work/$side.obj" -o sim > "$work/$side.build.log" 2>&1; then
      echo "grade bench: Verilator build of $side failed ($work/$side.build.log)"
      tail -5 "$work/$side.build.log"
      failed=1
      return 1
    fi
  fi
  for test in $tests; do
    local log="$work/${side}_$test.log" start status seconds last
    start=$(date +%s.%N)
    if [ $simulator = verilator ]; then
      timeout $limit "$work/$side.obj/sim" "+test=$test" "+period_ns=$period" > "$log" 2>&1
    else
      timeout $limit poppy sim -f "$list" --top $bench --seed 1 --threads 2 --build-threads 2 "+test=$test" "+period_ns=$period" \
        > "$log" 2>&1
    fi
    status=$?
    seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
    # the bench's last line, past the simulator's own summary lines
    last=$(grep -v "^- \|^\s*$" "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^ERROR" "$log"; then
      printf "grade bench: %-8s %-12s pass %6.1f s\n" "$side" "$test" "$seconds"
    else
      if [ $status -eq 124 ]; then
        printf "grade bench: %-8s %-12s FAIL %6.1f s: timed out after %s s\n" "$side" "$test" "$seconds" "$limit"
      elif grep -q "BENCH FAIL\|^ERROR" "$log"; then
        printf "grade bench: %-8s %-12s FAIL %6.1f s (exit %s)\n" "$side" "$test" "$seconds" "$status"
        grep -m 3 "^ERROR" "$log"
      else
        printf "grade bench: %-8s %-12s FAIL %6.1f s: no BENCH PASS at the end (exit %s)\n" "$side" "$test" "$seconds" "$status"
        tail -3 "$log"
      fi
      failed=1
    fi
  done
}

figure() {
  sed -n "s/^FIGURE $2 \([0-9][0-9]*\)$/\1/p" "$work/${1}_rates.log" 2>/dev/null | head -1
}

run_side grade "$subject" 1.0
if [ $only -eq 0 ]; then
  [ -f build/eco/tb/patched ] || { echo "grade bench: build/eco/tb is missing, run make eco-rtl"; exit 1; }
  run_side 900mhz design.json ${GRADE_BENCH_REFERENCE_PERIOD:-1.0}

  printf "grade bench: %-32s %8s %8s\n" figure grade 900mhz
  for name in $figures; do
    ours=$(figure grade $name)
    theirs=$(figure 900mhz $name)
    printf "grade bench: %-32s %8s %8s\n" $name "${ours:-none}" "${theirs:-none}"
    if [ -z "$ours" ] || [ -z "$theirs" ]; then
      echo "grade bench: figure $name missing"
      failed=1
    fi
  done
  ours=$(figure grade one_domain_release_per_kcycle)
  theirs=$(figure 900mhz one_domain_release_per_kcycle)
  if [ -n "$ours" ] && [ -n "$theirs" ] && [ "$ours" -lt "$theirs" ]; then
    echo "grade bench: the grade's one-domain rate $ours is below the 900 MHz RTL's $theirs"
    failed=1
  fi
fi

if [ $failed -ne 0 ]; then
  echo "GRADE BENCH FAIL ($subject, $simulator)"
  exit 1
fi
echo "GRADE BENCH PASS ($subject, $simulator)"
