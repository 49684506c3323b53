#!/usr/bin/env bash
# continuous integration: every step runs, and the last line counts them
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

threads=${CI_THREADS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAILED in $((SECONDS - start)) s"
  fi
  tail -n 4 "build/ci/$name.log" | sed 's/^/   | /'
}

# the bad inputs must fail
expect_failure() {
  if "$@"; then
    echo "a check passed its bad input: $*"
    return 1
  fi
  return 0
}

# revision 0x02's benches, patched from the locked ones, which every part's sign-off runs
step revision_benches make eco-rtl

# function: lock, design, benches and mutants
step slice_function signoff run signoff/rob_slice.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_rob_slice
step top_function signoff run signoff/rob_top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_rob_top

# revision 0x02's own benches on the RTL, and each fault's bench on every part's RTL and on
# the fault put back
step change_bench make eco-bench
step fault_benches make fault-benches

# the 1 GHz grade: its benches on its RTL, and its own bench against the 900 MHz RTL
step grade_bench make grade-bench
step grade_slice_function signoff run signoff/rob_slice_1ghz.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_rob_slice_1ghz
step grade_top_function signoff run signoff/rob_top_1ghz.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_rob_top_1ghz

# the 512-domain derivative: its own bench on its RTL beside the released RTL's, and the
# locked benches with revision 0x02's and its own patch on its RTL
step d128_bench make d128-bench
step d128_slice_function signoff run signoff/rob_slice_d128.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_rob_slice_d128
step d128_top_function signoff run signoff/rob_top_d128.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_rob_top_d128

# the low-power build: the gated slice in lockstep with the released one, and the locked
# benches on its RTL
step lp_lockstep make lp-lockstep
step lp_slice_function signoff run signoff/rob_slice_lp.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_rob_slice_lp
step lp_top_function signoff run signoff/rob_top_lp.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_rob_top_lp

# flow through global placement of the slice, and the netlist proved equal to the RTL
step slice_flow make ci-flow THREADS="$threads"

# the memory test select's paths timed in bist on the synthesized slice, and failing when held
step select_paths make select-paths-synth THREADS="$threads"

# constraints and taps of both levels
step early make ci-early THREADS="$threads"

# spare cells of the placed slice, and the bad inputs of the spare check
step spares make check-spares-slice SPARE_STAGE=2_place THREADS="$threads"
step spares_bad make spare-cases SPARE_STAGE=2_place THREADS="$threads"

# floorplan and scan targets, with the bad floorplan
step floorplan make ci-check THREADS="$threads"

# outlines, threshold share and reset of the control outputs, each with its bad input
step outline python3 scripts/check_outline.py rob_slice build/rob_slice/2_place.def "$FLOW_HOME"/platforms/asap7/lef/*.lef
step outline_bad expect_failure python3 scripts/check_outline.py rob_top tests/cases/outline_bad_top.def "$FLOW_HOME"/platforms/asap7/lef/*.lef tests/cases/outline_bad_slice.lef
step vt python3 scripts/check_vt.py build/rob_slice/synth/rob_slice.v
step vt_bad expect_failure python3 scripts/check_vt.py tests/cases/vt_bad.v
step fourstate tools/fourstate/run.sh rob_top
step fourstate_bad tools/fourstate/bad_case.sh

if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
