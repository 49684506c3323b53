#!/bin/bash
# the scan shift check must fail on a slice netlist with one scan input cut
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/rob_slice/views/rob_slice.v}
export SCANSHIFT_DIR=$(realpath -m "${SCANSHIFT_DIR:-$root/build/scanshift/bad_case}")
mkdir -p "$SCANSHIFT_DIR"
[ -f "$netlist" ] || { echo "scanshift_bad: $netlist does not exist"; exit 1; }

# disconnect SI of the 2,000th scan flip-flop in the file
cut=$SCANSHIFT_DIR/rob_slice_cut.v
awk '
  /^ *SDFH/ { count++; if (count == 2000) { target = 1; print $2 > name } }
  target && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI()"); target = 0 }
  { print }
' name="$cut.name" "$netlist" > "$cut"
if cmp -s "$netlist" "$cut"; then
  echo "scanshift_bad: no SI connection was cut"
  exit 1
fi
echo "scanshift_bad: cut SI of $(cat "$cut.name")"

output=$("$root/tools/scanshift/run.sh" rob_slice "$cut")
status=$?
echo "$output"

# only a finished simulation in which one output never shows its pattern counts
if [ $status -ne 0 ] && [ "$(echo "$output" | tail -1)" = "SCANSHIFT FAIL" ] &&
   grep -q "^scanshift: bench ended" "$SCANSHIFT_DIR/sim.log" &&
   [ "$(echo "$output" | grep -c "no pattern arrives")" -eq 1 ]; then
  echo "scanshift_bad: failed as it must"
  exit 0
fi
echo "scanshift_bad: did not fail as expected"
exit 1
