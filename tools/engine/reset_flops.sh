#!/bin/bash
# every spare flip-flop that a change put to use, and the registers that ENGINE_WATCH_TOP and
# ENGINE_WATCH_SLICE name by patterns, known from the first reset on in the reset bench
set -u
source "$(dirname "$0")/common.sh"

start_run reset_flops "$@"
write_models

# A spare flop in use has its D off its cluster's tie net. A slice flop is watched in all four instances.
python3 - "$top_netlist" "$slice_netlist" "${ENGINE_WATCH_TOP:-}" "${ENGINE_WATCH_SLICE:-}" > "$work/flops.txt" <<'EOF' || fail "cannot read the netlists"
import re
import sys

FLOP = re.compile(r"^\s*SDF\w+\s+(spare_c(\d+)_flop0)\s*\((.*?)\);", re.M | re.S)
D_PIN = re.compile(r"\.D\(\s*(\S+?)\s*\)")
REGISTER = re.compile(r"^\s*SDF\w+\s+\\(\S+)\s", re.M)

for level, path in (("top", sys.argv[1]), ("slice", sys.argv[2])):
    text = open(path).read()
    for name, cluster, pins in FLOP.findall(text):
        d = D_PIN.search(pins)
        if d is None or d.group(1) == f"spare_c{cluster}_low":
            continue
        if level == "top":
            print(f"dut.{name}\tdut.{name}")
        else:
            for index in range(4):
                print(f"dut.u_slice{index}.{name}\tdut.u_slice{index}.{name}")
    # registers that the change gave new logic, named by patterns of their RTL names
    patterns = sys.argv[3].split() if level == "top" else sys.argv[4].split()
    for name in REGISTER.findall(text):
        if any(re.fullmatch(pattern, name.split("$")[0]) for pattern in patterns):
            if level == "top":
                print(f"dut.{name.split('$')[0]}\tdut.\\{name} ")
            else:
                for index in range(4):
                    print(f"dut.u_slice{index}.{name.split('$')[0]}\tdut.u_slice{index}.\\{name} ")
EOF
[ -s "$work/flops.txt" ] || fail "no spare flop of the netlists takes its D from other than its tie"
note "$run: $(wc -l < "$work/flops.txt") registers watched: $(cut -f1 "$work/flops.txt" | grep spare_ | tr '\n' ' ')and $(cut -f1 "$work/flops.txt" | grep -vc spare_) named by pattern"

# Each flop is sampled at every falling core edge from the first release of the core reset on,
# through the second reset, since a synchronous reset through D must hold it known there too.
{
  echo '`timescale 1ns/1ps'
  echo 'module engine_flop_watch;'
  echo '  integer errors = 0;'
  echo '  integer samples = 0;'
  echo '  bit armed = 0;'
  echo '  bit reported [string];'
  echo '  task automatic check(input string name, input logic value);'
  echo '    samples = samples + 1;'
  echo '    if ($isunknown(value)) begin'
  echo '      errors = errors + 1;'
  echo '      if (!reported.exists(name)) begin'
  echo '        reported[name] = 1;'
  echo '        $display("flops: %0.3f ns %s is unknown", $realtime, name);'
  echo '      end'
  echo '    end'
  echo '  endtask'
  echo '  always @(posedge fourstate_top.core_rst_n) armed = 1;'
  echo '  always @(negedge fourstate_top.core_clk) if (armed) begin'
  while IFS=$'\t' read -r name path; do
    echo "    check(\"$name\", fourstate_top.$path.QN);"
  done < "$work/flops.txt"
  echo '  end'
  echo '  final begin'
  echo '    $display("flops: %0d samples, %0d errors", samples, errors);'
  echo '    if (errors == 0 && samples > 0) $display("flops: passed");'
  echo '    else $display("flops: failed");'
  echo '  end'
  echo 'endmodule'
} > "$work/flop_watch.sv"

printf '%s\n' "$top_netlist" "$slice_netlist" "${models[@]}" "$root"/models/*.v \
  "$root/tools/fourstate/fourstate_tb.sv" "$work/flop_watch.sv" > "$work/files.f"
simulate "$work/files.f" fourstate_top "$work/sim.log" "${ENGINE_TIME_LIMIT:-600}" --top engine_flop_watch
status=$?
grep -E "^flops:" "$work/sim.log" | sed "s/^/$run: /" | tee -a "$log"
grep -q "^flops: failed" "$work/sim.log" && fail "a watched register is unknown after reset, see $work/sim.log"
if [ $status -ne 0 ] || ! grep -q "^flops: passed" "$work/sim.log"; then
  grep -v "^flops:" "$work/sim.log" | tail -5 | tee -a "$log"
  fail "the simulator exited with $status before the bench ended, see $work/sim.log"
fi
finish_run
