#!/bin/bash
# every locked bench run of revision 0x02's design files and sign-off configurations, on one RTL
# folder with one folder of benches
#
#   tools/d128_locked_bench.sh RTL_FOLDER TB_FOLDER WORKDIR
set -u
if [ $# -ne 3 ]; then
  echo "usage: tools/d128_locked_bench.sh RTL_FOLDER TB_FOLDER WORKDIR"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=$1
benches=$2
work=$3
# runs at a time, two threads each
jobs=${D128_LOCKED_JOBS:-2}
limit=${D128_LOCKED_TIMEOUT:-600}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

cells="models/fakeram7_128x64.v models/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v"
cells="$cells $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"

# one line a run: name, file list, top, plusargs; the units and benches taken by name from the folders
python3 - "$rtl" "$benches" designs/rob_slice.json signoff/rob_slice.toml \
  design.json signoff/rob_top.toml > "$work/runs.txt" <<'EOF' || { echo "locked bench: cannot read the bench lists"; exit 1; }
import json, os, sys, tomllib

rtl, benches = sys.argv[1], sys.argv[2]
for design_path, config_path in ((sys.argv[3], sys.argv[4]), (sys.argv[5], sys.argv[6])):
    design = json.load(open(design_path))
    config = tomllib.load(open(config_path, "rb"))
    units = [os.path.join(rtl, os.path.basename(name)) for name in design["files"]]
    groups = [design["bench"]] + config.get("extra_bench", [])
    if not groups[0]["plusargs"] or len(groups) < 2:
        sys.exit(f"{design_path}: no bench runs")
    for group in groups:
        files = units + [os.path.join(benches, os.path.basename(name)) for name in group["files"]]
        for number, plusargs in enumerate(group["plusargs"]):
            name = f"{group['top']}.{number}"
            print(f"{name}\t{' '.join(files)}\t{group['top']}\t{plusargs}")
EOF

count=$(wc -l < "$work/runs.txt")
[ "$count" -gt 0 ] || { echo "locked bench: no runs"; exit 1; }

# one run, judged on its log
run_one() {
  local name=$1 files=$2 top=$3 plusargs=$4
  local list="$work/$name.f" log="$work/$name.log" start status seconds last result
  for file in $files $cells; do
    [ -f "$file" ] || { echo "locked bench: $name: missing $file" > "$work/$name.result"; return; }
  done
  printf "%s\n" $files $cells > "$list"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$limit" poppy sim -f "$list" --top "$top" --seed 1 --threads 2 --build-threads 2 $plusargs > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
  last=$(grep -v "^- \|^\s*$" "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^ERROR" "$log"; then
    result=pass
  elif [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q "^BENCH FAIL" "$log" && grep -q "^ERROR" "$log"; then
    result="fail ($(grep -c "^ERROR" "$log") errors, exit $status)"
  elif [ $status -eq 124 ]; then
    result="broken (timed out after $limit s)"
  else
    result="broken (no verdict, exit $status)"
  fi
  printf "locked bench: %-26s %-48s %-40s %6s s\n" "$name" "$plusargs" "$result" "$seconds" > "$work/$name.result"
}

running=0
while IFS=$'\t' read -r name files top plusargs; do
  run_one "$name" "$files" "$top" "$plusargs" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done < "$work/runs.txt"
wait

failed=0
passed=0
while IFS=$'\t' read -r name files top plusargs; do
  if [ ! -f "$work/$name.result" ]; then
    echo "locked bench: $name left no result"
    failed=$((failed + 1))
    continue
  fi
  cat "$work/$name.result"
  if grep -q "^locked bench: $name .* pass  *[0-9.]* s$" "$work/$name.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 3 "^ERROR" "$work/$name.log" 2>/dev/null
  fi
done < "$work/runs.txt"

echo "locked bench: $passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -ne "$count" ]; then
  echo "LOCKED BENCH FAIL ($rtl, $benches)"
  exit 1
fi
echo "LOCKED BENCH PASS ($rtl, $benches)"
