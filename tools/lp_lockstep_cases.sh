#!/bin/bash
# hand mutants of the low-power slice (tests/cases/lp_mutants/*.patch, each against a folder of
# lp/rtl's units, the picker and the gate wrapper, which both slices share) under
# tools/lp_lockstep.sh, with the result that expected.txt
# gives each: fail (a lockstep difference in some run), assert (runs fail, each first on the
# window's grant assertion) or survive (every run passes)
#
#   tools/lp_lockstep_cases.sh [--verilator] WORKDIR
set -u
options=""
if [ "${1:-}" = --verilator ]; then
  options=--verilator
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: tools/lp_lockstep_cases.sh [--verilator] WORKDIR"
  exit 2
fi
rm -rf "$1"
mkdir -p "$1"
work=$(cd "$1" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cases=tests/cases/lp_mutants
seeds=${LP_LOCKSTEP_SEEDS:-8}

base="$work/rtl"
mkdir -p "$base"
cp lp/rtl/*.v rtl/rob_slice_picker.v rtl/rob_clock_gate.v "$base/"

if ! tools/lp_lockstep.sh $options --seeds "$seeds" --lp "$base" "$work/unchanged" > "$work/unchanged.log" 2>&1; then
  cat "$work/unchanged.log"
  echo "lp lockstep cases: the lockstep fails on the unchanged RTL"
  exit 1
fi
echo "lp lockstep cases: unchanged RTL passes"

# one failing run: where its first error stands; the assertion's time is turned into the
# bench's cycle count, which starts at the first rising edge, 0.556 ns
first_error() {
  python3 - "$1" <<'EOF'
import re
import sys

lines = open(sys.argv[1]).read().splitlines()
for number, line in enumerate(lines):
    found = re.match(r"LOCKSTEP FAIL cycle (\d+) signal (\S+)", line)
    if found:
        print(f"lockstep cycle {found.group(1)} {found.group(2)}")
        sys.exit(0)
    found = re.search(r"(\S*rob_slice_window\.v:\d+).*(immediate assertion failed|Assertion failed)", line)
    if found:
        text = " ".join(lines[number:number + 2])
        time = re.search(r"Time: (\d+)", text) or re.match(r"\[(\d+)\]", line)
        cycle = round((int(time.group(1)) - 556) / 1111) + 1 if time else "unknown"
        print(f"assertion cycle {cycle} {found.group(1).split('/')[-1]}")
        sys.exit(0)
    if re.match(r"LOCKSTEP FAIL|ERROR|FATAL|%Error", line):
        print("other " + line.strip())
        sys.exit(0)
print("none")
EOF
}

failed=0
patches=$(ls $cases/*.patch 2>/dev/null)
[ -n "$patches" ] || { echo "lp lockstep cases: no mutants in $cases"; exit 1; }
for patch in $patches; do
  name=$(basename "$patch" .patch)
  expected=$(awk -v name="$name" '$1 == name { print $2 }' $cases/expected.txt)
  case $expected in
    fail|assert|survive) ;;
    *) echo "lp lockstep cases: $name has no result in $cases/expected.txt"; failed=1; continue ;;
  esac
  copy="$work/$name/rtl"
  mkdir -p "$copy"
  cp "$base"/*.v "$copy/"
  if ! patch -d "$copy" -p1 --no-backup-if-mismatch < "$patch" > "$work/$name/patch.log" 2>&1; then
    echo "lp lockstep cases: $name does not apply"
    cat "$work/$name/patch.log"
    failed=1
    continue
  fi
  tools/lp_lockstep.sh $options --seeds "$seeds" --lp "$copy" "$work/$name/runs" > "$work/$name/lockstep.log" 2>&1
  status=$?

  caught=""
  kinds=""
  while read -r test seed; do
    where=$(first_error "$work/$name/runs/${test}_$seed.log")
    caught="$caught; $test $seed: $where"
    kinds="$kinds ${where%% *}"
  done < <(sed -n "s/^lp lockstep: [a-z]* \([a-z]*\) seed \([0-9]*\) FAIL.*/\1 \2/p" "$work/$name/lockstep.log")
  caught=${caught#; }

  verdict=ok
  case $expected in
    fail)
      echo "$kinds" | grep -qw lockstep || verdict=survived ;;
    assert)
      if [ -z "$kinds" ] || echo $kinds | tr ' ' '\n' | grep -qvx assertion; then
        verdict="not caught by the assertion alone"
      fi ;;
    survive)
      [ $status -eq 0 ] || verdict="failed, though its gate still covers every load" ;;
  esac
  if [ "$verdict" = ok ]; then
    if [ $expected = survive ]; then
      echo "lp lockstep cases: $name survives as expected"
    else
      echo "lp lockstep cases: $name caught ($caught)"
    fi
  else
    echo "lp lockstep cases: $name expected $expected, $verdict (${caught:-every run passed})"
    grep "^lp lockstep:" "$work/$name/lockstep.log" | grep -v " pass " | head -5
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "LP LOCKSTEP CASES FAIL"
  exit 1
fi
echo "LP LOCKSTEP CASES PASS"
