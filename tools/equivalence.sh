#!/usr/bin/env bash
# equivalence.sh FOLDER [CASE.sed], run by equivalence.mk with the flow's variables
set -euo pipefail

folder=$1
case_script=${2:+$(realpath "$2")}
threads=$EQUIVALENCE_THREADS

# eqcheck refuses a path through a symbolic link (build/ is one) and inputs in its own folder,
# so it runs in the resolved folder with every input one level below.
rm -rf "$folder"
mkdir -p "$folder/inputs"
cd "$(realpath "$folder")"

# netlist of the placed design
ODB_FILE=$EQUIVALENCE_ODB VERILOG_FILE=inputs/placed.v \
  "$OPENROAD_EXE" -exit -no_init -threads "$threads" "$SCRIPTS_DIR/write_verilog.tcl" \
  > netlist.log 2>&1

# scan_out carries the chains in the netlist and is tied low in the RTL, so the port is taken
# off both sides. its driver stays as an unread wire.
sed -E -e '/^ +scan_out,$/d' -e 's/^ output \[7:0\] scan_out;$/ wire [7:0] scan_out;/' \
  inputs/placed.v > inputs/netlist.v
if grep -q 'scan_out[,)]' inputs/netlist.v; then
  echo "scan_out is still a port of inputs/netlist.v"
  exit 1
fi

candidate=inputs/netlist.v
if [[ -n $case_script ]]; then
  sed -E -f "$case_script" inputs/netlist.v > inputs/spoiled.v
  cmp -s inputs/netlist.v inputs/spoiled.v && echo "$case_script changes nothing in the netlist"
  candidate=inputs/spoiled.v
fi

# reference from the RTL
libraries=()
for lib in $SLOW_LIB_FILES; do
  libraries+=(--lib "$lib")
done
gatesyn ref --threads "$threads" --top "$DESIGN_NAME" "${libraries[@]}" --remove-port scan_out \
  --findings inputs/reference.findings -o inputs/reference.v $VERILOG_FILES > reference.log 2>&1

# stages of the synthesis guide the search
cp -r "$RESULTS_DIR/1_2_stages" inputs/stages

liberty=
for lib in $SLOW_LIB_FILES; do
  liberty+="${liberty:+, }'$(realpath "$lib")'"
done

# job
# scan_en and test_mode are held low, so only the functional mode is proved. with several
# clocks control_rule must be off, which leaves glitches on clocks and resets and the crossings
# between domains unchecked.
cat > job.yaml <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['$candidate', 'inputs/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_rx, clk_tx, clk_cfg, scan_clk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $EQUIVALENCE_BUDGET_S
report_json: report.json
log_file: eqcheck.log
EOF

# only exit 0 is a pass. 2 (no answer) can hide a real difference.
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict:' eqcheck.out || tail -n 5 eqcheck.out
echo "eqcheck ended with $status, report in $PWD/report.json"
exit "$status"
