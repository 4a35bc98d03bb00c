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

# Synthesize and place
# Placement needs the netlist, so the later checks stop if this fails.
step "synthesis and placement" make -f flow/flow.mk place FLOW_THREADS="$threads"
if [ $failed -ne 0 ]; then
    echo "$passed passed, $failed failed"
    exit 1
fi

# Check the placed design
step "placed design" make -f flow/flow.mk check-placed FLOW_THREADS="$threads"
step "equivalence" make -f flow/flow.mk equivalence FLOW_THREADS="$threads"
step "early sign-off" make -f flow/flow.mk signoff-early FLOW_THREADS="$threads"

# Hold the narrow configuration to the lock on the same placed netlist
step "early sign-off, narrow configuration" \
    signoff run signoff/tical_narrow.toml --early build/flow/results/ihp-sg13g2/tical/base/3_place.odb.def
step "floorplan and scan" make -f flow/flow.mk check-floorplan FLOW_THREADS="$threads"

# Take the 160 MHz grade through the same steps
# Its build folder is its own, so a failed grade placement stops only the
# grade's checks.
grade_failed=$failed
step "160 MHz grade: synthesis and placement" make -f flow/flow.mk place GRADE=160 FLOW_THREADS="$threads"
if [ $failed -eq $grade_failed ]; then
    step "160 MHz grade: placed design" make -f flow/flow.mk check-placed GRADE=160 FLOW_THREADS="$threads"
    step "160 MHz grade: equivalence" make -f flow/flow.mk equivalence GRADE=160 FLOW_THREADS="$threads"
    step "160 MHz grade: early sign-off" make -f flow/flow.mk signoff-early GRADE=160 FLOW_THREADS="$threads"
    step "160 MHz grade: early sign-off, narrow configuration" \
        signoff run signoff/tical_narrow_160.toml \
        --early build/grade_160/flow/results/ihp-sg13g2/tical/base/3_place.odb.def
    step "160 MHz grade: floorplan and scan" make -f flow/flow.mk check-floorplan GRADE=160 FLOW_THREADS="$threads"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
