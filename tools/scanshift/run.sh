#!/bin/bash
set -u

fail() {
  echo "FAIL $1"
  echo "SCANSHIFT FAIL"
  exit 1
}

level=${1:-}
case "$level" in
  rob_top) levels="--level rob_slice --level rob_top"; define=+define+SCAN_TOP ;;
  rob_slice) levels="--level rob_slice"; define= ;;
  *) fail "usage: tools/scanshift/run.sh rob_top|rob_slice NETLIST..." ;;
esac
shift
[ $# -gt 0 ] || fail "no netlist given"

root=$(cd "$(dirname "$0")/../.." && pwd)
command -v poppy > /dev/null || fail "poppy is not on the PATH"
netlists=()
for file in "$@"; do
  [ -f "$file" ] || fail "$file does not exist"
  netlists+=("$(realpath "$file")")
done

work=$(realpath -m "${SCANSHIFT_DIR:-$root/build/scanshift/$level}")
mkdir -p "$work/cells" || fail "cannot make $work"
rm -f "$work/chains.json" "$work/samples.txt" "$work/sim.log"

# chains as the netlist connects them
python3 "$root/scripts/scan_map.py" $levels --json "$work/chains.json" "${netlists[@]}" 2> "$work/trace.log"
[ -s "$work/chains.json" ] || { cat "$work/trace.log"; fail "the netlist could not be traced"; }

# one pin pair per bit of the level's scan_in, as the netlist declares it
read -r pins longest < <(python3 -c "import json, sys; chains = json.load(open(sys.argv[1]))['chains']; print(len(chains), max([700] + [c['flops'] for c in chains]))" "$work/chains.json")
[[ "$pins" =~ ^[1-9][0-9]*$ ]] || fail "no scan pins in $work/chains.json"
cycles=$((longest + 300))
python3 "$root/tools/scanshift/check.py" pattern $pins $cycles "$work/pattern.hex" || fail "no pattern written"

# cell models: the kit has RVT only, so LVT and SLVT modules are renamed copies
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
ls "$cells"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || fail "no cell models in $cells"
files=("${netlists[@]}")
for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$model" .v)
  # Flip-flop outputs get 50 ps so that a flop whose clock leaf is more buffers
  # deep than its neighbour's still samples the old value in a zero-delay run.
  sed -E 's/^(\s*buf )\((QN?), /\1#0.05 (\2, /' "$model" > "$work/cells/$name.v"
  files+=("$work/cells/$name.v")
  for vt in L SL; do
    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$vt/" "$work/cells/$name.v" > "$work/cells/${name/RVT/$vt}.v"
    files+=("$work/cells/${name/RVT/$vt}.v")
  done
done
# taps, fillers and decaps are empty modules
files+=("$cells/empty.v")
for vt in L SL; do
  sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$vt/" "$cells/empty.v" > "$work/cells/empty_$vt.v"
  files+=("$work/cells/empty_$vt.v")
done
files+=("$root"/models/*.v "$root/tools/scanshift/scanshift_tb.sv")
printf '%s\n' "${files[@]}" > "$work/files.f"

timeout 900 poppy sim -f "$work/files.f" --top scanshift_tb --timescale 1ns/1ps -nospecify --seed 1 \
  --threads 3 --build-threads 3 $define +define+SCAN_PINS=$pins +cycles=$cycles +pattern="$work/pattern.hex" +samples="$work/samples.txt" \
  > "$work/sim.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^scanshift: bench ended" "$work/sim.log"; then
  tail -5 "$work/sim.log"
  fail "the simulator exited with $status before the bench ended, see $work/sim.log"
fi

python3 "$root/tools/scanshift/check.py" check "$work/chains.json" "$work/pattern.hex" "$work/samples.txt"
status=$?
[ $status -eq 0 ] || fail "$level: scan shift found faults, see $work"
echo "SCANSHIFT PASS"
