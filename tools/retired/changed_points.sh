#!/usr/bin/env bash
# Registers whose next state differs between two netlists
#
# Usage: changed_points.sh WORK_DIR OLD_NETLIST NEW_NETLIST OUTPUT_LIST
# Environment: SLOW_STDCELL_LIB, SRAM_SLOW_LIBS, EQUIV_THREADS

set -euo pipefail

# Work below the real folder
# The checker refuses paths through a symbolic link and inputs that lie in
# its own working folder.
mkdir -p "$1"
work=$(realpath "$1")
output=$(realpath -m "$4")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$2" "$work/in/old.v"
cp "$3" "$work/in/new.v"

# Compare register by register and report every difference
quoted_libraries=$(for library in $SLOW_STDCELL_LIB $SRAM_SLOW_LIBS; do printf "'%s', " "$library"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/old.v']
  - ['in/new.v']
verilog_design1_top: 'tical'
verilog_design2_top: 'tical'
liberty_files: [${quoted_libraries%, }]
mode: strict
clock: ['clk', 'ring_clk']
max_reported_differences: 100000
report_json: report.json
log_file: run.log
threads: ${EQUIV_THREADS:-8}
budget_wall_s: 3600
EOF
echo "changed_points: comparing $2 with $3"
cd "$work"
status=0
eqcheck --config job.yaml > verdict.log 2>&1 || status=$?
grep -i "verdict\|points that differ" verdict.log || true

# Keep the list only from a finished comparison that found differences
# Exit 1 is the checker's verdict that the netlists differ. Every other
# outcome leaves no list.
if [ "$status" -ne 1 ]; then
    echo "changed_points: FAIL the checker ended with exit $status, not with a list of differences"
    exit 1
fi
python3 - "$work/report.json" "$output" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
diagnosis = report["diagnosis"]
if report["verdict"] != "NOT-EQUIVALENT" or comparison["differences_truncated"]:
    sys.exit(f"changed_points: FAIL verdict {report['verdict']}, list truncated: {comparison['differences_truncated']}")
if diagnosis["undecided"] or diagnosis["open"] or diagnosis["unmatched"]:
    sys.exit("changed_points: FAIL the comparison left points undecided, open or unmatched")
points = sorted({difference["candidate"] for difference in comparison["differences"]})
if len(points) != comparison["differences_found"]:
    sys.exit(f"changed_points: FAIL {len(points)} points listed of {comparison['differences_found']} found")
open(sys.argv[2], "w").write("".join(point + "\n" for point in points))
print(f"changed_points: {len(points)} of {comparison['compare_points_compared']} compare points differ")
EOF
