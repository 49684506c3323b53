# sourced by the engine runs

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
threads=${ENGINE_THREADS:-3}

note() {
  echo "$*" | tee -a "$log"
}

fail() {
  note "$run: $1"
  note "ENGINE ${run^^} FAIL"
  exit 1
}

# work folder, log and the record of what is simulated
start_run() {
  run=$1
  top_netlist=${2:-$root/build/rob_top/views/rob_top.v}
  slice_netlist=${3:-$root/build/rob_slice/views/rob_slice.v}
  work=$(realpath -m "${ENGINE_DIR:-$root/build/engine}/$run")
  log=/dev/null
  mkdir -p "$work" || fail "cannot make $work"
  log=$work/run.log
  : > "$log"
  start_time=$SECONDS

  note "$run: started $(date -u '+%Y-%m-%d %H:%M:%S UTC') in $work"
  command -v poppy > /dev/null || fail "poppy is not on the PATH"
  note "$run: simulator $(poppy --version 2>&1 | head -1)"
  for netlist in "$top_netlist" "$slice_netlist"; do
    [ -f "$netlist" ] || fail "$netlist does not exist"
  done
  top_netlist=$(realpath "$top_netlist")
  slice_netlist=$(realpath "$slice_netlist")
  note "$run: top netlist $top_netlist md5 $(md5sum < "$top_netlist" | cut -d' ' -f1)"
  note "$run: slice netlist $slice_netlist md5 $(md5sum < "$slice_netlist" | cut -d' ' -f1)"
  grep -q "^ *rob_slice u_slice[0-3] " "$top_netlist" || fail "$top_netlist holds no rob_slice instance"
  [ "$(grep -c "^ *rob_slice u_slice[0-3] " "$top_netlist")" -eq 4 ] || fail "$top_netlist does not hold four slices"
  grep -q "^module rob_slice\b" "$slice_netlist" || fail "$slice_netlist holds no module rob_slice"
}

# The kit has behavioural models for RVT cells only, so the LVT and SLVT models,
# fillers and decaps included, are renamed copies. Flip-flop and latch outputs get
# 50 ps, so that in a zero-delay run a flop behind more clock buffers than its
# neighbour still samples the neighbour's old value.
write_models() {
  local cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  ls "$cells"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || fail "no cell models in $cells"
  [ -f "$cells/empty.v" ] || fail "no $cells/empty.v"
  mkdir -p "$work/cells"
  models=()
  local model name vt
  for model in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v"; do
    name=$(basename "$model" .v)
    sed -E 's/^(\s*buf )\((QN?), /\1#0.05 (\2, /' "$model" > "$work/cells/$name.v"
    models+=("$work/cells/$name.v")
    for vt in L SL; do
      sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$vt/" "$work/cells/$name.v" > "$work/cells/${name}_$vt.v"
      models+=("$work/cells/${name}_$vt.v")
    done
  done
}

# simulate: file list, top, log, time limit in seconds, then plusargs
simulate() {
  local list=$1 bench=$2 sim_log=$3 limit=$4
  shift 4
  timeout "$limit" poppy sim -f "$list" --top "$bench" --timescale 1ns/1ps -nospecify --seed 1 \
    --threads "$threads" --build-threads "$threads" "$@" > "$sim_log" 2>&1
  local status=$?
  [ $status -ne 124 ] || note "$run: time-out after $limit s, see $sim_log"
  return $status
}

finish_run() {
  note "$run: wall time $((SECONDS - start_time)) s"
  note "ENGINE ${run^^} PASS"
  exit 0
}
