#!/bin/bash
# the check must fail on rob_top with the broken port of tests/cases/fourstate_bad
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
case_file=$root/tests/cases/fourstate_bad/rob_port_in.v
export FOURSTATE_DIR=$(realpath -m "${FOURSTATE_DIR:-$root/build/fourstate/bad_case}")

files=("$case_file")
for file in "$root"/rtl/*.v; do
  [ "$(basename "$file")" = rob_port_in.v ] || files+=("$file")
done

output=$("$root/tools/fourstate/run.sh" rob_top "${files[@]}")
status=$?
echo "$output"

# a crash or a missing tool is no proof, so the bench must have run and
# named a cpl ready among its errors
if [ $status -ne 0 ] && [ "$(echo "$output" | tail -1)" = "FOURSTATE FAIL" ] &&
   echo "$output" | grep -q "^fourstate: rob_top, .* [1-9][0-9]* errors" &&
   echo "$output" | grep -q "^fourstate: .* cpl[0-7]_ready is high where it must be low"; then
  echo "fourstate_bad: failed as it must"
  exit 0
fi
echo "fourstate_bad: did not fail as expected"
exit 1
