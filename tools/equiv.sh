#!/bin/sh
set -e
top=$1 work=$2 netlist=$3 stages=$4 clocks=$5
shift 5
[ "$1" = "--" ] && shift

# the checker refuses links and inputs in its own folder: work in the real path, inputs one below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_flags=""
lib_list=""
for lib in $LIBS; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list'$lib', "
done
gatesyn ref --threads "$THREADS" --top "$top" $lib_flags -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml
