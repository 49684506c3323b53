#!/bin/bash
# The benches of tests/cases/faults/benches.txt in Poppy: every test on the RTL of each part
# must end with BENCH PASS, and on a copy of the RTL with the line's fault patch applied at
# least one test must fail with an error or BENCH FAIL. With --bench, one bench alone on the
# 900 MHz part's RTL, as sign-off's fault check runs it on a copy with the fault put back.
#
#   tools/fault_benches.sh [--bench TOP] WORKDIR
set -u
only=""
if [ "${1:-}" = "--bench" ]; then
  only=$2
  shift 2
fi
if [ $# -ne 1 ]; then
  echo "usage: tools/fault_benches.sh [--bench TOP] WORKDIR"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=$1
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

cells="models/fakeram7_128x64.v models/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v"
cells="$cells $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"

# each level's parts: design list and core clock period (ns)
top_parts="design.json:1.111 designs/rob_top_1ghz.json:1.0 designs/rob_top_d128.json:1.111 designs/rob_top_lp.json:1.111"
slice_parts="designs/rob_slice.json:1.111 designs/rob_slice_1ghz.json:1.0 designs/rob_slice_d128.json:1.111 designs/rob_slice_lp.json:1.111"
front_files="rtl/rob_csr_front.v rtl/rob_sync.v rtl/rob_clock_gate.v"

# the RTL of a design list, or of the register front end, with rtl/ taken from another folder
rtl_files() {
  local design=$1 folder=$2
  if [ "$design" = front ]; then
    echo "$front_files" | sed "s#rtl/#$folder/#g"
  else
    python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[2] + '/', 1) if f.startswith('rtl/') else f for f in json.load(open(sys.argv[1]))['files']))" "$design" "$folder"
  fi
}

# one run: prints pass, fail (a check of the bench failed) or broken
run() {
  local name=$1 list=$2 top=$3 test=$4 period=$5
  local log="$work/$name.log"
  poppy sim -f "$list" --top "$top" --seed 1 --threads 2 --build-threads 2 "+test=$test" "+period_ns=$period" \
    > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && [ "$(grep -v '^\s*$' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo pass
  elif grep -q "ERROR\|BENCH FAIL" "$log"; then
    echo fail
  else
    echo broken
  fi
}

# the file list of one bench on one RTL
file_list() {
  local list=$1 design=$2 folder=$3 bench=$4 file
  for file in $(rtl_files "$design" "$folder") $cells $bench; do
    [ -f "$file" ] || { echo "fault benches: missing $file" >&2; return 1; }
    echo "$file"
  done > "$list"
}

failed=0
lines=0
while read -r patch bench level tests; do
  case "$patch" in ''|\#*) continue ;; esac
  top=$(basename "$bench" .sv)
  [ -z "$only" ] || [ "$top" = "$only" ] || continue
  lines=$((lines + 1))
  case $level in
    top) parts=$top_parts ;;
    slice) parts=$slice_parts ;;
    front) parts="front:1.111" ;;
    *) echo "fault benches: unknown level $level"; failed=1; continue ;;
  esac

  # every test on each part's RTL must pass
  [ -z "$only" ] || parts=${parts%% *}
  for part in $parts; do
    design=${part%%:*}
    period=${part##*:}
    name=$(basename "$design" .json)
    list="$work/${top}_$name.f"
    file_list "$list" "$design" rtl "$bench" || { failed=1; continue; }
    for test in $tests; do
      result=$(run "${top}_${name}_$test" "$list" "$top" "$test" "$period")
      printf "fault benches: %-28s %-20s %-14s %s\n" "$top" "$name" "$test" "$result"
      [ "$result" = pass ] || failed=1
    done
  done

  [ -z "$only" ] || continue

  # with the fault put back into a copy of rtl/, the first part must fail at least one test
  copy="$work/faults/$(basename "$patch" .patch)"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if ! patch -d "$copy" -p1 --no-backup-if-mismatch < "tests/cases/faults/$patch" > "$copy/patch.log" 2>&1; then
    echo "fault benches: $patch does not apply"
    cat "$copy/patch.log"
    failed=1
    continue
  fi
  part=${parts%% *}
  design=${part%%:*}
  period=${part##*:}
  list="$work/${top}_$(basename "$patch" .patch).f"
  file_list "$list" "$design" "$copy/rtl" "$bench" || { failed=1; continue; }
  caught=0
  for test in $tests; do
    result=$(run "${top}_$(basename "$patch" .patch)_$test" "$list" "$top" "$test" "$period")
    printf "fault benches: %-28s %-20s %-14s %s\n" "$top" "$(basename "$patch" .patch)" "$test" "$result"
    case $result in
      fail) caught=1 ;;
      broken) failed=1 ;;
    esac
  done
  if [ $caught -eq 0 ]; then
    echo "fault benches: $top did not fail on $patch"
    failed=1
  fi
done < tests/cases/faults/benches.txt

if [ $lines -eq 0 ]; then
  echo "fault benches: tests/cases/faults/benches.txt lists no bench ${only}"
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "FAULT BENCHES FAIL${only:+: $only did not pass on the RTL}"
  exit 1
fi
echo "FAULT BENCHES PASS${only:+: $only on the RTL}"
