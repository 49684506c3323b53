#!/bin/bash
# the low-power slice in lockstep with the released slice (lp/tb/rob_slice_lockstep_tb.sv), in Poppy
# or Verilator; every run must end with LOCKSTEP PASS and exit 0, and the runs together must reach
# every gate enable term
#
#   tools/lp_lockstep.sh [--verilator] [--lp FOLDER] [--seeds N] WORKDIR
#
# --lp: a unit of the low-power slice found in FOLDER by name is taken from there (a mutant, say);
# the released slice always takes its units from rtl/
set -u
simulator=poppy
folder=""
seeds=${LP_LOCKSTEP_SEEDS:-8}
while [ $# -gt 0 ]; do
  case $1 in
    --verilator) simulator=verilator; shift ;;
    --lp) folder=$(cd "$2" && pwd) || exit 2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 1 ]; then
  echo "usage: tools/lp_lockstep.sh [--verilator] [--lp FOLDER] [--seeds N] WORKDIR"
  exit 2
fi
mkdir -p "$1"
work=$(cd "$1" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
bench=rob_slice_lockstep_tb
limit=${LP_LOCKSTEP_TIMEOUT:-600}
random_cycles=${LP_LOCKSTEP_CYCLES:-30000}

# the low-power slice as the build takes it, with the folder's units in their place
slice=$(make -s --no-print-directory lp-print | sed -n "s/^slice: //p")
if [ -z "$slice" ]; then
  echo "lp lockstep: make lp-print gave no slice files"
  exit 1
fi
low=""
for file in $slice; do
  if [ -n "$folder" ] && [ -f "$folder/$(basename "$file")" ]; then
    file="$folder/$(basename "$file")"
  fi
  low="$low $file"
done

# the released slice: its own units renamed, so that both slices build together; the register
# block, march, macro wrapper, skid and clock gate are the same files in both
renamed="rob_slice rob_slice_window rob_slice_outq rob_slice_bank rob_slice_picker"
rm -rf "$work/released"
mkdir -p "$work/released"
python3 - "$work/released" $renamed <<'EOF' || { echo "lp lockstep: the released units were not renamed"; exit 1; }
import re
import sys

out, names = sys.argv[1], sys.argv[2:]
pattern = re.compile(r"\b(" + "|".join(names) + r")\b")
for name in names:
    text = open(f"rtl/{name}.v").read()
    text = pattern.sub(r"\1_released", text)
    if not re.search(rf"^module {name}_released\b", text, re.M):
        sys.exit(f"rtl/{name}.v: no module {name}")
    open(f"{out}/{name}_released.v", "w").write(text)

slice_text = open(f"{out}/rob_slice_released.v").read()
for name in names[1:]:
    if not re.search(rf"^\s*{name}_released\b", slice_text, re.M):
        sys.exit(f"rob_slice_released.v: no instance of {name}_released")
EOF

list="$work/files.f"
: > "$list"
for file in $low $work/released/*.v models/fakeram7_128x64.v tb/cells/ICGx1_ASAP7_75t_R.v lp/tb/$bench.sv; do
  if [ ! -f "$file" ]; then
    echo "lp lockstep: missing $file"
    exit 1
  fi
  echo "$file" >> "$list"
done

runs="sustained:1 corner:1"
for seed in $(seq 1 "$seeds"); do
  runs="$runs random:$seed"
done

if [ $simulator = verilator ]; then
  rm -rf "$work/obj"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $bench -f "$list" \
      --Mdir "$work/obj" -o sim > "$work/build.log" 2>&1; then
    echo "lp lockstep: Verilator build failed ($work/build.log)"
    grep -m 5 "%Error" "$work/build.log"
    exit 1
  fi
fi

failed=0
for run in $runs; do
  test=${run%:*}
  seed=${run#*:}
  log="$work/${test}_$seed.log"
  arguments="+test=$test +seed=$seed +cycles=$random_cycles"
  start=$(date +%s.%N)
  if [ $simulator = verilator ]; then
    timeout "$limit" "$work/obj/sim" $arguments > "$log" 2>&1
  else
    timeout "$limit" poppy sim -f "$list" --top $bench --seed 1 --threads 2 --build-threads 2 $arguments > "$log" 2>&1
  fi
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
  last=$(grep -v "^- \|^\s*$" "$log" | tail -1)
  if [ $status -eq 0 ] && echo "$last" | grep -q "^LOCKSTEP PASS cycles [1-9][0-9]* checks [1-9][0-9]*$" \
      && ! grep -q "LOCKSTEP FAIL\|^ERROR\|^FATAL\|^%Error" "$log"; then
    echo "lp lockstep: $simulator $test seed $seed pass $seconds s: $last"
  else
    echo "lp lockstep: $simulator $test seed $seed FAIL $seconds s (exit $status, $log)"
    if grep -q "LOCKSTEP FAIL\|^ERROR\|^FATAL\|^%Error" "$log"; then
      grep -m 3 -A 1 "LOCKSTEP FAIL\|^ERROR\|^%Error" "$log"
    elif [ $status -eq 124 ]; then
      echo "  timed out after $limit s"
    else
      echo "  no LOCKSTEP PASS at the end"
      tail -3 "$log"
    fi
    failed=1
  fi
done

# every term over all runs
if [ $failed -eq 0 ]; then
  python3 - "$work" $runs <<'EOF' || failed=1
import re
import sys

work, runs = sys.argv[1], sys.argv[2:]
terms = {}
spares = [0] * 7
banks = [0] * 8
totals = {"pending loads": 0, "march writes": 0, "clears": 0, "resets": 0, "cancels": 0, "conflicts": 0}
for run in runs:
    test, seed = run.split(":")
    for line in open(f"{work}/{test}_{seed}.log"):
        words = line.split()
        if line.startswith("COVER window_gate "):
            terms[words[2]] = terms.get(words[2], 0) + int(words[8])
        elif line.startswith("COVER pending_gate "):
            totals["pending loads"] += int(words[5])
        elif line.startswith("COVER spare_gate "):
            for entry, pair in enumerate(words[3:]):
                spares[entry] += int(pair.split("/")[1])
        elif line.startswith("COVER bank_gate write_open"):
            for bank, pair in enumerate(words[3:]):
                banks[bank] += int(pair.split("/")[1])
        elif line.startswith("COVER bank_gate bist_select"):
            totals["march writes"] += int(words[5])
        elif line.startswith("COVER events clears"):
            for key, index in (("clears", 3), ("resets", 5), ("cancels", 7), ("conflicts", 13)):
                totals[key] += int(words[index])

missing = []
for term in ("ready", "pending_here", "control_hit", "word_hit", "clear"):
    print(f"lp lockstep: window gate term {term:13s} alone in {terms.get(term, 0)} domain updates")
    if terms.get(term, 0) == 0:
        missing.append(f"window gate term {term}")
print("lp lockstep: spare entry writes " + " ".join(map(str, spares)))
print("lp lockstep: bank commits " + " ".join(map(str, banks)))
print("lp lockstep: " + ", ".join(f"{key} {value}" for key, value in totals.items()))
missing += [f"spare entry {entry}" for entry, count in enumerate(spares) if count == 0]
missing += [f"bank {bank}" for bank, count in enumerate(banks) if count == 0]
missing += [key for key, value in totals.items() if value == 0]
if missing:
    print("lp lockstep: never reached: " + ", ".join(missing))
    sys.exit(1)
EOF
fi

if [ $failed -ne 0 ]; then
  echo "LP LOCKSTEP FAIL ($simulator)"
  exit 1
fi
echo "LP LOCKSTEP PASS ($simulator, $(echo $runs | wc -w) runs)"
