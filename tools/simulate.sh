#!/usr/bin/env bash
# Testbench runs in Poppy

set -uo pipefail

if [ $# -lt 1 ]; then
    echo "usage: simulate.sh BUILD_DIR [ROOT_DIR [RUN...]]" >&2
    exit 2
fi
project=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)
root=$(cd "${2:-$project}" 2>/dev/null && pwd) || { echo "simulate: no root folder ${2:-}" >&2; exit 2; }
shift $(($# < 2 ? $# : 2))
simulator=${SIM_EXE:-poppy}
seed=${SEED:-1}
threads=${SIM_THREADS:-4}

# Read the bench from the design description
# Sources resolve against the root, so a copy of the RTL with other
# parameter defaults runs with the same description.
python3 - "$project/design.json" "$root" "$build" "$@" <<'EOF' || exit 2
import json
import os
import sys

description, root, build = sys.argv[1:4]
design = json.load(open(description))
bench = design["bench"]
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
models = [os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v") for macro in design["macros"]]
models += [os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
           os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
           os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
sources = [os.path.join(root, name) for name in bench["files"] + design["files"]]
folders = [os.path.join(root, name) for name in bench["inc"] + design["inc"]]
runs = [word.split("=", 1)[1] for word in bench["plusargs"] if word.startswith("+test=")]

# Add the runs that the sign-off configuration holds beyond the description
# A run with arguments of its own stays with the sign-off.
import tomllib
settings = tomllib.load(open(os.path.join(os.path.dirname(description), "signoff", "tical.common.toml"), "rb"))
for extra in settings.get("extra_bench", []):
    for word in extra["plusargs"]:
        if word.startswith("+test=") and " " not in word and word[6:] not in runs:
            runs.append(word[6:])

# Check every input before the first run
chosen = sys.argv[4:] or runs
missing = [path for path in sources + models if not os.path.isfile(path)]
missing += [path for path in folders if not os.path.isdir(path)]
missing += [f"run {name} (not in the design description)" for name in chosen if name not in runs]
for data in bench["data"]:
    for name in chosen:
        expected = os.path.join(os.path.dirname(description), data, name)
        if os.path.isdir(expected):
            for file in sorted(os.listdir(expected)):
                path = os.path.join(root, data, name, file)
                if not os.path.isfile(path):
                    missing.append(path)
for path in missing:
    print(f"simulate: missing {path}")
if missing:
    print(f"0 passed, {len(chosen)} failed")
    sys.exit(1)

with open(os.path.join(build, "files.f"), "w") as handle:
    handle.write("+define+FUNCTIONAL\n")
    handle.write(f"--timescale {bench['timescale']}\n")
    handle.writelines(f"+incdir+{folder}\n" for folder in folders)
    handle.writelines(f"{path}\n" for path in sources + models)
    handle.write(f"--top {bench['top']}\n")
with open(os.path.join(build, "runs.txt"), "w") as handle:
    handle.writelines(f"{name}\n" for name in chosen)
EOF
mapfile -t runs < "$build/runs.txt"
echo "simulate: $($simulator --version), ${#runs[@]} runs from $root, seed $seed"

# Run each bench run from the root, which holds the case files
passed=0
failed=0
for run in "${runs[@]}"; do
    log="$build/$run.log"
    started=$EPOCHREALTIME
    (cd "$root" && "$simulator" sim -f "$build/files.f" --seed "$seed" --threads "$threads" \
        --build-threads "$threads" --cache "$build/cache" "+test=$run" "+seed=$seed") > "$log" 2>&1
    status=$?
    seconds=$(awk -v start="$started" -v end="$EPOCHREALTIME" 'BEGIN { print end - start }')
    checks=$(sed -n 's/.* \([0-9]*\) checks, [0-9]* failures$/\1/p' "$log" | tail -1)

    # Pass only on a clean exit that ends in BENCH PASS
    if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        printf "simulate: %-9s PASS  %6s checks  %5.1f s\n" "$run" "${checks:-?}" "$seconds"
        passed=$((passed + 1))
    else
        printf "simulate: %-9s FAIL  exit %d  %5.1f s  (%s)\n" "$run" "$status" "$seconds" "$log"
        grep -m 5 -E "FAIL|[Ee]rror" "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
