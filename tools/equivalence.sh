#!/usr/bin/env bash
# Equivalence of a flow netlist and the RTL
#
# Usage: equivalence.sh WORK_DIR NETLIST STAGES_DIR RTL_FILES...
# Environment: DESIGN_PARAMETERS, SLOW_STDCELL_LIB, SRAM_SLOW_LIBS, EQUIV_THREADS

set -euo pipefail

# Work below the real folder
# The checker refuses paths through a symbolic link and inputs that lie in
# its own working folder.
mkdir -p "$1"
work=$(realpath "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
inputs="$work/in"
rm -rf "$inputs"
mkdir -p "$inputs"
libraries="$SLOW_STDCELL_LIB $SRAM_SLOW_LIBS"

# Write the reference without the scan outputs
# Scan stitching drives scan_out, which the RTL ties low, so the check
# covers the functional ports with scan_en held at 0.
echo "equivalence: writing the reference from the RTL"
parameters=()
for assignment in ${DESIGN_PARAMETERS:-}; do
    parameters+=(-G "$assignment")
done
library_flags=()
for library in $libraries; do
    library_flags+=(--lib "$library")
done
gatesyn ref --top tical "${library_flags[@]}" "${parameters[@]}" --remove-port scan_out \
    -o "$inputs/ref.v" --findings "$work/findings.txt" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist with scan_out turned into an inner wire
echo "equivalence: copying the netlist without scan_out"
perl -0pe 's/(module\s+tical\s*\([^;]*?),\s*scan_out\b/$1/s; s/(module\s+tical\s*\([^;]*?)\bscan_out\s*,\s*/$1/s;
          s/^(\s*)output\s+(\[7:0\]\s*)?scan_out\s*;/$1wire $2scan_out;/m' "$netlist" > "$inputs/net.v"
cp -r "$stages" "$inputs/stages"

# Write the job
quoted_libraries=$(for library in $libraries; do printf "'%s', " "$library"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tical'
verilog_design2_top: 'tical'
liberty_files: [${quoted_libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_WALL_SECONDS:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove
echo "equivalence: proving $(basename "$netlist") against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "equivalence: PASS" ;;
    1) echo "equivalence: FAIL, the netlist differs from the RTL" ;;
    2) echo "equivalence: FAIL, no answer within the budget" ;;
    *) echo "equivalence: FAIL, the check could not run (exit $status)" ;;
esac
exit $status
