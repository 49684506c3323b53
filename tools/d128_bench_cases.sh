#!/bin/bash
# hand mutants of the 512-domain derivative, each to be caught by its bench or by the patched
# locked benches
#
#   tools/d128_bench_cases.sh RTL_FOLDER TB_FOLDER WORKDIR
set -u
if [ $# -ne 3 ]; then
  echo "usage: tools/d128_bench_cases.sh RTL_FOLDER TB_FOLDER WORKDIR"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
base=$1
benches=$2
work=$3
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# the tests and runs that failed on a check, from each runner's lines
bench_caught() {
  sed -n 's/^d128 bench: d128 *\([a-z_]*\) *fail .*/\1/p' "$1" | tr '\n' ' '
}
locked_caught() {
  sed -n 's/^locked bench: \([a-z_0-9.]*\) .* fail .*/\1/p' "$1" | tr '\n' ' '
}

mkdir -p "$work/unchanged"
tools/d128_bench.sh --only "$base" "$work/unchanged/bench" > "$work/unchanged/bench.log" 2>&1 || {
  cat "$work/unchanged/bench.log"
  echo "d128 bench cases: the bench fails on the unchanged RTL"
  exit 1
}
tools/d128_locked_bench.sh "$base" "$benches" "$work/unchanged/locked" > "$work/unchanged/locked.log" 2>&1 || {
  cat "$work/unchanged/locked.log"
  echo "d128 bench cases: the locked benches fail on the unchanged RTL"
  exit 1
}
echo "d128 bench cases: unchanged RTL passes the bench and the locked benches"

cases=$(ls tests/cases/d128_bench_mutants/*.patch 2>/dev/null)
[ -n "$cases" ] || { echo "d128 bench cases: no mutants in tests/cases/d128_bench_mutants"; exit 1; }
failed=0
total=0
for patch in $cases; do
  name=$(basename "$patch" .patch)
  copy="$work/$name/rtl"
  total=$((total + 1))
  mkdir -p "$copy"
  cp "$base"/*.v "$copy/"
  if ! patch -d "$copy" -p1 --no-backup-if-mismatch < "$patch" > "$work/$name/patch.log" 2>&1; then
    echo "d128 bench cases: $name does not apply"
    cat "$work/$name/patch.log"
    failed=$((failed + 1))
    continue
  fi
  tools/d128_bench.sh --only "$copy" "$work/$name/bench" > "$work/$name/bench.log" 2>&1
  tools/d128_locked_bench.sh "$copy" "$benches" "$work/$name/locked" > "$work/$name/locked.log" 2>&1
  by_bench=$(bench_caught "$work/$name/bench.log")
  by_locked=$(locked_caught "$work/$name/locked.log")
  if [ -z "$by_bench" ] && [ -z "$by_locked" ]; then
    echo "d128 bench cases: $name survives"
    grep -h "^d128 bench: d128 \|^locked bench: .* \(fail\|broken\) " "$work/$name/bench.log" "$work/$name/locked.log"
    failed=$((failed + 1))
  else
    echo "d128 bench cases: $name caught by bench tests [ ${by_bench:-none }] and locked runs [ ${by_locked:-none }]"
  fi
  grep -h "broken" "$work/$name/bench.log" "$work/$name/locked.log" | sed "s/^/d128 bench cases: $name: /"
done

echo "d128 bench cases: $((total - failed)) passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "D128 BENCH CASES FAIL"
  exit 1
fi
echo "D128 BENCH CASES PASS"
