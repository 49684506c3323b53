#!/bin/bash
# revision 0x02's own benches on a pair of netlists: the slice's STICKY bench on the slice, the
# ID, CONFLICT and parity bench and the two marches on the engine; every run must pass
set -u
source "$(dirname "$0")/common.sh"

start_run change_benches "$@"
write_models
bench=${ENGINE_BENCH_DIR:-$root/build/eco/tb}
for file in rob_model.sv rob_slice_revision_tb.sv rob_top_revision_tb.sv rob_top_march_twice_tb.sv; do
  [ -f "$bench/$file" ] || fail "$bench/$file does not exist"
done
printf '%s\n' "$slice_netlist" "${models[@]}" "$root"/models/*.v \
  "$bench/rob_model.sv" "$bench/rob_slice_revision_tb.sv" > "$work/slice.f"
printf '%s\n' "$top_netlist" "$slice_netlist" "${models[@]}" "$root"/models/*.v \
  "$bench/rob_model.sv" "$bench/rob_top_revision_tb.sv" > "$work/top.f"
printf '%s\n' "$top_netlist" "$slice_netlist" "${models[@]}" "$root"/models/*.v \
  "$bench/rob_top_march_twice_tb.sv" > "$work/march.f"

limit=${ENGINE_TIME_LIMIT:-900}
failed=0
check() {
  local label=$1 list=$2 top=$3
  shift 3
  local sim_log=$work/$label.log
  simulate "$list" "$top" "$sim_log" "$limit" "$@"
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$sim_log"; then
    note "$run: $label: failed, simulator exit $status, see $sim_log"
    grep -m 3 "ERROR" "$sim_log" | sed "s/^/$run: $label: /" | tee -a "$log"
    failed=1
  else
    note "$run: $label: passed"
  fi
}

check slice_edges "$work/slice.f" rob_slice_revision_tb +test=edges
check slice_traffic "$work/slice.f" rob_slice_revision_tb +test=traffic
check top_id "$work/top.f" rob_top_revision_tb +test=id
check top_conflict "$work/top.f" rob_top_revision_tb +test=conflict
check top_parity "$work/top.f" rob_top_revision_tb +test=parity
check march_clean "$work/march.f" rob_top_march_twice_tb +seed=1
check march_slice "$work/march.f" rob_top_march_twice_tb +seed=4 "+bist_stuck=u_slice1.g_bank[6]"
check march_fifo "$work/march.f" rob_top_march_twice_tb +seed=2 "+bist_stuck=u_fifo0.u_sram1"

[ $failed -eq 0 ] || fail "a bench failed"
finish_run
