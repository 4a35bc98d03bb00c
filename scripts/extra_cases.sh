#!/usr/bin/env bash
# Extra cases on the bench

set -uo pipefail
cd "$(dirname "$0")/.."
project=$PWD
build=${1:-build/extra}
mkdir -p "$build"
build=$(cd "$build" && pwd)
bench=${SIM_BENCH:-$project/tools/simulate.sh}
sources=$(cd "${EXTRA_RTL:-rtl}" 2>/dev/null && pwd) || { echo "extra_cases: no RTL folder ${EXTRA_RTL:-rtl}"; exit 1; }
passed=0
failed=0

# Each extra case and the bench run that carries it
# The bench knows its runs by name and reads tests/cases/RUN, so an extra case
# runs under the name of a run whose files it shares.
pairs=(nyquist:offset twiddle:images)

for tones in ${TONE_COUNTS:-16 24}; do
    folder="$build/$tones"
    root="$folder/root"
    rm -rf "$folder"
    mkdir -p "$root/tests/cases"
    echo "extra_cases: $tones tones in $root, RTL from $sources"

    # Copy the RTL with the tone count as the default of the top
    cp -r "$sources" "$root/rtl"
    sed -i -E "s/^(\s*parameter\s+int\s+TONES\s*=\s*)[0-9]+/\1$tones/" "$root/rtl/tical.sv"
    if ! grep -qE "^\s*parameter\s+int\s+TONES\s*=\s*$tones\b" "$root/rtl/tical.sv"; then
        echo "extra_cases: no TONES default found in $sources/tical.sv"
        failed=$((failed + ${#pairs[@]}))
        continue
    fi

    # Link the bench
    ln -s "$project/tb" "$root/tb"

    # Write each case into the folder of its run
    runs=()
    for pair in "${pairs[@]}"; do
        name=${pair%%:*}
        run=${pair#*:}
        if ! python3 tests/gen_cases.py --tones "$tones" --case "$name" --out "$folder/cases" \
                > "$folder/$name.log" 2>&1; then
            tail -5 "$folder/$name.log"
            echo "extra_cases: case $name for $tones tones could not be written"
            failed=$((failed + 1))
            continue
        fi
        mv "$folder/cases/$name" "$root/tests/cases/$run"
        echo "extra_cases: case $name written as run $run: $(head -1 "$root/tests/cases/$run/setup.hex")"

        # Compare the committed case with the generator's at the default tone count
        if [ "$tones" -eq 16 ] && ! diff -rq "tests/cases/$name" "$root/tests/cases/$run"; then
            echo "extra_cases: the committed case tests/cases/$name differs from what tests/gen_cases.py writes"
            failed=$((failed + 1))
            continue
        fi
        runs+=("$run")
    done
    [ ${#runs[@]} -eq 0 ] && continue

    # Run the carrying runs from the root
    $bench "$folder/sim" "$root" "${runs[@]}" | tee "$folder/sim.log"
    status=${PIPESTATUS[0]}
    counts=$(tail -1 "$folder/sim.log")
    if ! [[ $counts =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        echo "extra_cases: the simulation at $tones tones ended without a count"
    fi

    # Pass a run only on a counted, clean simulation whose log names the run and ends in BENCH PASS
    for pair in "${pairs[@]}"; do
        name=${pair%%:*}
        run=${pair#*:}
        [[ " ${runs[*]} " == *" $run "* ]] || continue
        log="$folder/sim/$run.log"
        if [[ $counts =~ ^[0-9]+\ passed,\ 0\ failed$ ]] && [ $status -eq 0 ] && [ -f "$log" ] \
                && grep -q "run $run, .* $tones tones" "$log" && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
            echo "extra_cases: $name as run $run at $tones tones: PASS, $(grep -o '[0-9]* checks, [0-9]* failures' "$log" | tail -1)"
            passed=$((passed + 1))
        else
            echo "extra_cases: $name as run $run at $tones tones: FAIL ($log)"
            [ -f "$log" ] && grep -m 8 -E "FAIL|[Ee]rror|checks, " "$log" | sed 's/^/    /'
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
