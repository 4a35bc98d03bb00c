#!/usr/bin/env bash
# One simulation of a check's testbench

set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: run_simulation.sh BUILD_DIR FILE_LIST TOP [PLUSARG...]" >&2
    exit 2
fi
mkdir -p "$1"
build=$(cd "$1" && pwd)
list=$2
top=$3
shift 3
simulator=${SIM_EXE:-poppy}
seed=${SEED:-1}
threads=${SIM_THREADS:-4}
if [ ! -f "$list" ]; then
    echo "simulation: missing file list $list" >&2
    exit 2
fi

# Run four-state from an unknown start, without the cells' timing
# The kit's cell models carry zero-delay specify blocks and timing checks,
# which add nothing to a functional run, so both are left out.
log="$build/$top.log"
echo "simulation: $($simulator --version), $top from $list"
"$simulator" sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify \
    --seed "$seed" --threads "$threads" --build-threads "$threads" --cache "$build/cache" \
    "$@" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    echo "simulation: exit $status ($log)"
    grep -m 10 -iE "error|fatal|fail" "$log" | sed 's/^/    /'
fi
exit $status
