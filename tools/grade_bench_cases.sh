#!/bin/bash
# hand mutants of the grade's RTL (tests/cases/grade_bench_mutants/*.patch, each against a folder
# of the RTL): the grade bench must pass on the copy as it is and fail on each mutant,
# with BENCH FAIL or an error and a nonzero exit, in at least one test
#
#   tools/grade_bench_cases.sh WORKDIR
set -u
if [ $# -ne 1 ]; then
  echo "usage: tools/grade_bench_cases.sh WORKDIR"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=$1
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# the RTL in one folder
base="$work/rtl"
mkdir -p "$base"
cp rtl/*.v "$base/"

failed=0
if ! tools/grade_bench.sh --only "$base" "$work/unchanged" > "$work/unchanged.log" 2>&1; then
  cat "$work/unchanged.log"
  echo "grade bench cases: the bench fails on the unchanged RTL"
  exit 1
fi
echo "grade bench cases: unchanged RTL passes"

cases=$(ls tests/cases/grade_bench_mutants/*.patch 2>/dev/null)
[ -n "$cases" ] || { echo "grade bench cases: no mutants in tests/cases/grade_bench_mutants"; exit 1; }
for patch in $cases; do
  name=$(basename "$patch" .patch)
  copy="$work/$name/rtl"
  mkdir -p "$copy"
  cp "$base"/*.v "$copy/"
  if ! patch -d "$copy" -p1 --no-backup-if-mismatch < "$patch" > "$work/$name/patch.log" 2>&1; then
    echo "grade bench cases: $name does not apply"
    cat "$work/$name/patch.log"
    failed=1
    continue
  fi
  tools/grade_bench.sh --only "$copy" "$work/$name/runs" > "$work/$name/bench.log" 2>&1
  caught=""
  for log in "$work/$name/runs"/grade_*.log; do
    test=$(basename "$log" .log)
    test=${test#grade_}
    if grep -q "BENCH FAIL\|^ERROR" "$log" && grep -q "^grade bench: grade *$test *FAIL" "$work/$name/bench.log"; then
      caught="$caught $test"
    fi
  done
  if [ -z "$caught" ]; then
    echo "grade bench cases: $name survives"
    grep "^grade bench:" "$work/$name/bench.log"
    failed=1
  else
    echo "grade bench cases: $name caught by$caught"
  fi
done

if [ $failed -ne 0 ]; then
  echo "GRADE BENCH CASES FAIL"
  exit 1
fi
echo "GRADE BENCH CASES PASS"
