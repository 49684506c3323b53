#!/bin/bash
set -u

fail() {
  echo "fourstate: $1"
  echo "FOURSTATE FAIL"
  exit 1
}

top=${1:-}
case "$top" in
  rob_top) bench=fourstate_top ;;
  rob_slice) bench=fourstate_slice ;;
  *) fail "usage: tools/fourstate/run.sh rob_top|rob_slice [NETLIST...]" ;;
esac
shift

root=$(cd "$(dirname "$0")/../.." && pwd)
command -v poppy > /dev/null || fail "poppy is not on the PATH"
for file in "$@"; do
  [ -f "$file" ] || fail "$file does not exist"
done

work=$(realpath -m "${FOURSTATE_DIR:-$root/build/fourstate/$top}")
mkdir -p "$work" || fail "cannot make $work"

# design files
files=()
if [ $# -eq 0 ]; then
  # the ID's revision bits are kept tie cells, whose models are in the kit's SIMPLE file
  cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  # FOURSTATE_RTL names another build's units in place of rtl/
  if [ -n "${FOURSTATE_RTL:-}" ]; then
    for file in $FOURSTATE_RTL; do
      [ -f "$root/$file" ] || fail "$file does not exist"
      files+=("$root/$file")
    done
  else
    files=("$root"/rtl/*.v)
  fi
  files+=("$root"/tb/cells/ICGx1_ASAP7_75t_R.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
else
  for file in "$@"; do
    files+=("$(realpath "$file")")
  done

  # the kit has behavioural models for RVT only, so the LVT and SLVT names
  # are made from them by renaming the modules
  cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  ls "$cells"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || fail "no cell models in $cells"
  mkdir -p "$work/cells"
  for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
    name=$(basename "$model" .v)
    files+=("$model")
    for vt in L SL; do
      sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$vt/" "$model" > "$work/cells/${name/RVT/$vt}.v"
      files+=("$work/cells/${name/RVT/$vt}.v")
    done
  done
  files+=("$cells/empty.v")
fi
files+=("$root"/models/*.v "$root/tools/fourstate/fourstate_tb.sv")

printf '%s\n' "${files[@]}" > "$work/files.f"
log=$work/sim.log
timeout 600 poppy sim -f "$work/files.f" --top "$bench" --timescale 1ns/1ps -nospecify --seed 1 \
  --threads 3 --build-threads 3 > "$log" 2>&1
status=$?

grep "^fourstate:" "$log"
if grep -q "^fourstate: bench failed" "$log"; then
  fail "the bench found errors, see $log"
fi
if [ $status -ne 0 ] || ! grep -q "^fourstate: bench passed" "$log"; then
  grep -v "^fourstate:" "$log" | tail -5
  fail "the simulator exited with $status before the bench ended, see $log"
fi
echo "FOURSTATE PASS"
