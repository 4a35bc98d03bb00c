#!/usr/bin/env bash
# Flow checks for continuous integration

set -uo pipefail
cd "$(dirname "$0")/.."
threads=${FLOW_THREADS:-8}
passed=0
failed=0

# Run one step, report it and go on
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "ci_flow: $name"
    if "$@"; then
        echo "ci_flow: $name passed in $((SECONDS - started)) s"
        passed=$((passed + 1))
    else
        echo "ci_flow: $name FAILED after $((SECONDS - started)) s"
        failed=$((failed + 1))
    fi
}

# Take each grade through synthesis, placement and the placed checks
# Each grade has a build folder of its own, so a failed placement stops only
# that grade's checks.
for grade in 140 160; do
    suffix=""
    [ $grade = 160 ] && suffix=_160
    placed=build/grade_$grade/flow/results/ihp-sg13g2/tical/base/3_place.odb.def
    grade_failed=$failed
    step "$grade MHz: synthesis and placement" make -f flow/flow.mk place GRADE=$grade FLOW_THREADS="$threads"
    if [ $failed -ne $grade_failed ]; then
        continue
    fi
    step "$grade MHz: placed design" make -f flow/flow.mk check-placed GRADE=$grade FLOW_THREADS="$threads"
    step "$grade MHz: equivalence" make -f flow/flow.mk equivalence GRADE=$grade FLOW_THREADS="$threads"
    step "$grade MHz: early sign-off" make -f flow/flow.mk signoff-early GRADE=$grade FLOW_THREADS="$threads"

    # Hold the narrow configuration to the lock on the same placed netlist
    step "$grade MHz: early sign-off, narrow configuration" \
        signoff run signoff/tical_narrow$suffix.toml --early $placed
    step "$grade MHz: floorplan and scan" make -f flow/flow.mk check-floorplan GRADE=$grade FLOW_THREADS="$threads"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
