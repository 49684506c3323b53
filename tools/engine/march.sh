#!/bin/bash
# memory BIST of the whole engine from the register port, on the final netlists
set -u
source "$(dirname "$0")/common.sh"

start_run march "$@"
write_models
# the released bench, or a patched copy of it for a changed design
bench=${ENGINE_BENCH_DIR:-$root/tb}
printf '%s\n' "$top_netlist" "$slice_netlist" "${models[@]}" "$root"/models/*.v \
  "$bench/rob_model.sv" "$bench/rob_top_tb.sv" > "$work/files.f"

# one clean march, then one with a stuck bit in each named macro
read -r -a stuck_macros <<< "${ENGINE_STUCK:-u_slice2.g_bank[5] u_fifo1.u_sram0}"
limit=${ENGINE_TIME_LIMIT:-900}
failed=0
for macro in clean "${stuck_macros[@]}"; do
  if [ "$macro" = clean ]; then
    label=clean
    options=(+test=bist)
  else
    label=$(echo "$macro" | tr -d "[]")
    options=(+test=bist_stuck "+bist_stuck=$macro")
  fi
  sim_log=$work/$label.log
  begin=$SECONDS
  simulate "$work/files.f" rob_top_tb "$sim_log" "$limit" "${options[@]}"
  status=$?
  grep -E "^(ERROR|FIGURE|BENCH)" "$sim_log" | sed "s/^/$run: $label: /" | tee -a "$log"

  count=$(sed -n 's/^FIGURE bist_cycles \([0-9][0-9]*\)$/\1/p' "$sim_log")
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS$" "$sim_log"; then
    note "$run: $label: failed, simulator exit $status, see $sim_log"
    failed=1
  elif ! [[ "$count" =~ ^[0-9]+$ ]]; then
    note "$run: $label: not one bist_cycles figure in $sim_log"
    failed=1
  elif [ "$count" -gt 4000 ]; then
    note "$run: $label: march of $count core cycles, over 4000"
    failed=1
  else
    note "$run: $label: passed, $count core cycles, $((SECONDS - begin)) s"
  fi
done

[ $failed -eq 0 ] || fail "a march run failed"
finish_run
