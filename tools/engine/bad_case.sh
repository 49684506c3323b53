#!/bin/bash
# each engine run must fail on its netlist copy with one connection changed
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
case_name=${1:-}
top_netlist=${2:-$root/build/rob_top/views/rob_top.v}
slice_netlist=${3:-$root/build/rob_slice/views/rob_slice.v}
export ENGINE_DIR=$(realpath -m "${ENGINE_DIR:-$root/build/engine/cases}/$case_name")
mkdir -p "$ENGINE_DIR"
edit="python3 $root/tests/cases/netlist_edit.py"

case "$case_name" in
  march)
    # bank 5's fail output of the slice tied low, with a stuck bit in bank 5 of slice 2
    $edit "$slice_netlist" "$ENGINE_DIR/rob_slice.v" --connected "Y=mb_fail[5]" --pin A --net "1'b0" || exit 1
    top=$top_netlist
    slice=$ENGINE_DIR/rob_slice.v
    export ENGINE_STUCK="u_slice2.g_bank[5]"
    script=march.sh ;;
  shift)
    # SI of one slice flip-flop left open
    $edit "$slice_netlist" "$ENGINE_DIR/rob_slice.v" --instance 'u_regs.disabled_count[9]$_SDFF_PP0_' --pin SI --net "" || exit 1
    top=$top_netlist
    slice=$ENGINE_DIR/rob_slice.v
    script=shift.sh ;;
  reset)
    # the ready flop of cluster port 0 fed from its own output, so it never leaves X
    $edit "$top_netlist" "$ENGINE_DIR/rob_top.v" --instance 'cluster[0].u_port.accept$_DFF_P_' --pin D --net @QN || exit 1
    top=$ENGINE_DIR/rob_top.v
    slice=$slice_netlist
    script=reset.sh ;;
  reset-slice)
    # the same fault on the slice's input ready flop
    $edit "$slice_netlist" "$ENGINE_DIR/rob_slice.v" --instance 'input_open$_SDFF_PP0_' --pin D --net @QN || exit 1
    top=$top_netlist
    slice=$ENGINE_DIR/rob_slice.v
    script=reset.sh ;;
  *)
    echo "usage: tools/engine/bad_case.sh march|shift|reset|reset-slice [TOP_NETLIST SLICE_NETLIST]"
    exit 1 ;;
esac

output=$("$root/tools/engine/$script" "$top" "$slice")
status=$?
echo "$output"
run=${script%.sh}
result=$(echo "$output" | tail -1)

# only a run that ended and failed for the fault that was made counts
expected=0
case "$case_name" in
  march)
    grep -q "^ERROR .*BIST_FAIL_SLICE (0002) read 00000000, expected 00200000" "$ENGINE_DIR/march/u_slice2.g_bank5.log" &&
      grep -q "^BENCH FAIL" "$ENGINE_DIR/march/u_slice2.g_bank5.log" &&
      grep -q "^march: clean: passed" <<< "$output" && expected=1 ;;
  shift)
    # the slice's chain is cut in all four instances, so one chain of each fails, a slice's
    # scan_in width apart
    pins=$(sed -n 's/^shift: FAIL scan_out\[\([0-9]*\)\] rob_top .*no pattern arrives.*/\1/p' <<< "$output" | sort -n | tr '\n' ' ')
    echo "bad_case: no pattern on scan_out pins $pins"
    stride=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['pins']['rob_slice'])" "$ENGINE_DIR/shift/scanshift/chains.json")
    set -- $pins
    if [[ "$stride" =~ ^[1-9][0-9]*$ ]] && [ $# -eq 4 ] && [ "$1" -lt "$stride" ] && [ "$2" -eq $(($1 + stride)) ] &&
       [ "$3" -eq $(($1 + 2 * stride)) ] && [ "$4" -eq $(($1 + 3 * stride)) ] &&
       grep -q "^scanshift: bench ended" "$ENGINE_DIR/shift/scanshift/sim.log"; then
      expected=1
    fi ;;
  reset)
    grep -q "^reset: fourstate: .* cpl0_ready is unknown" <<< "$output" &&
      grep -q "^reset: fourstate: rob_top, .* [1-9][0-9]* errors" <<< "$output" && expected=1 ;;
  reset-slice)
    [ "$(grep -c "^reset: engine: .* u_slice[0-3].in_ready is unknown" <<< "$output")" -eq 4 ] &&
      grep -q "^reset: engine: slices, .* [1-9][0-9]* errors" <<< "$output" && expected=1 ;;
esac

if [ $status -ne 0 ] && [ "$result" = "ENGINE ${run^^} FAIL" ] && [ $expected -eq 1 ]; then
  echo "bad_case: $case_name failed as it must"
  exit 0
fi
echo "bad_case: $case_name did not fail as expected"
exit 1
