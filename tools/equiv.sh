#!/bin/bash
# Netlist equivalence with the RTL
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: equiv.sh NETLIST WORK_DIR, with the settings of tools/synth.mk in the environment"
  exit 2
fi
netlist=$1
work=$2

# Start from an empty folder on its real path, because eqcheck refuses links
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
for file in "$netlist" $SYNTH_FILES; do
  [ -s "$file" ] || { echo "equiv: FAIL missing $file"; exit 1; }
done
[ -d "$STAGES" ] || { echo "equiv: FAIL missing stages $STAGES"; exit 1; }

echo "equiv: reference from the RTL, without scan_out"
lib_args=()
for lib in $SYNTH_LIBS; do lib_args+=(--lib "$lib"); done
for folder in ${SYNTH_INCLUDES:-}; do lib_args+=(-I "$folder"); done
$SYNTH ref --top primdist "${lib_args[@]}" -G ORQ_DEPTH="$ORQ_DEPTH" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" $SYNTH_FILES > "$work/ref.log" 2>&1

# Let an x of the RTL take any value where the reference holds one
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
  echo "equiv: the reference has the findings above, so they are taken as don't-care"
  golden_x=dont_care
fi

echo "equiv: netlist $netlist, without scan_out"
python3 tools/drop_output.py primdist scan_out "$netlist" "$work/in/net.v"
if grep -q "^ *[A-Za-z0-9_]* spare_[0-9]" "$work/in/net.v"; then
  echo "equiv: netlist without its unused spare cells"
  python3 tools/drop_spares.py "$work/in/net.v" "$work/in/net_used.v"
  mv "$work/in/net_used.v" "$work/in/net.v"
fi
cp -r "$STAGES" "$work/in/stages"

libs=$(printf "'%s', " $SYNTH_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'primdist'
verilog_design2_top: 'primdist'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equiv: $EQCHECK in $work"
cd "$work"
set +e
$EQCHECK --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h "Verdict" run.log || tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equiv: FAIL $EQCHECK exited $status"
  exit 1
fi
echo "equiv: PASS"
