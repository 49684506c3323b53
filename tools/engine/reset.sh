#!/bin/bash
# four-state reset check of the whole engine: no control output unknown after reset
set -u
source "$(dirname "$0")/common.sh"

start_run reset "$@"
write_models
printf '%s\n' "$top_netlist" "$slice_netlist" "${models[@]}" "$root"/models/*.v \
  "$root/tools/fourstate/fourstate_tb.sv" "$root/tb/engine_slice_reset.sv" > "$work/files.f"

# the top bench of the reset check, with the slices' outputs watched inside it
simulate "$work/files.f" fourstate_top "$work/sim.log" "${ENGINE_TIME_LIMIT:-600}" --top engine_slice_reset
status=$?
grep -E "^(fourstate|engine):" "$work/sim.log" | sed "s/^/$run: /" | tee -a "$log"
if grep -q -E "^(fourstate: bench|engine: slices) failed" "$work/sim.log"; then
  fail "control outputs unknown or wrong in reset, see $work/sim.log"
fi
if [ $status -ne 0 ] || ! grep -q "^fourstate: bench passed" "$work/sim.log" ||
   ! grep -q "^engine: slices passed" "$work/sim.log"; then
  grep -v -E "^(fourstate|engine):" "$work/sim.log" | tail -5 | tee -a "$log"
  fail "the simulator exited with $status before the bench ended, see $work/sim.log"
fi
finish_run
