#!/usr/bin/env bash
# Tone-count check

set -uo pipefail
cd "$(dirname "$0")/.."
project=$PWD
build=${1:-build/tones}
mkdir -p "$build"
build=$(cd "$build" && pwd)
bench=${SIM_BENCH:-$project/tools/simulate.sh}
passed=0
failed=0

for tones in ${TONE_COUNTS:-8 16 24}; do
    root="$build/$tones"
    rm -rf "$root"
    mkdir -p "$root/tests"
    echo "tones_check: $tones tones in $root"

    # Copy the RTL with the tone count as the default of the top
    # The bench instantiates the top without parameters, so the copy has to
    # carry the value.
    cp -r rtl "$root/rtl"
    sed -i -E "s/^(\s*parameter\s+int\s+TONES\s*=\s*)[0-9]+/\1$tones/" "$root/rtl/tical.sv"
    if ! grep -qE "^\s*parameter\s+int\s+TONES\s*=\s*$tones\b" "$root/rtl/tical.sv"; then
        echo "tones_check: no TONES default found in rtl/tical.sv"
        failed=$((failed + 1))
        continue
    fi

    # Link the bench
    ln -s "$project/tb" "$root/tb"

    # Write the cases from the model
    if ! python3 tests/gen_cases.py --tones "$tones" --out "$root/tests/cases" > "$root/cases.log" 2>&1; then
        tail -5 "$root/cases.log"
        echo "tones_check: the cases for $tones tones could not be written"
        failed=$((failed + 1))
        continue
    fi
    echo "tones_check: cases written ($(ls "$root/tests/cases" | wc -l) runs)"

    # Compare the committed cases with the generator's at the default tone count
    # The fuse-bank stand-in's table is a layout case, not a simulator case,
    # and the generator does not write it. The extra cases nyquist and twiddle
    # are written only when named, and make extra-cases compares them.
    if [ "$tones" -eq 16 ] && ! diff -rq -x fuse_bank_standin.csv -x nyquist -x twiddle tests/cases "$root/tests/cases"; then
        echo "tones_check: the committed cases differ from what tests/gen_cases.py writes"
        failed=$((failed + 1))
    fi

    # Run every run that has a case folder
    mapfile -t runs < <(ls "$root/tests/cases")
    $bench "$root/sim" "$root" "${runs[@]}" | tee "$root/sim.log"
    status=${PIPESTATUS[0]}
    counts=$(tail -1 "$root/sim.log")
    if [[ $counts =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]] && [ $status -eq 0 -o ${BASH_REMATCH[2]} -gt 0 ]; then
        passed=$((passed + BASH_REMATCH[1]))
        failed=$((failed + BASH_REMATCH[2]))
    else
        echo "tones_check: the simulation at $tones tones ended without a count"
        failed=$((failed + ${#runs[@]}))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
