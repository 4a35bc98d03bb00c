# Unknown-state check after reset

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/grade_140/flow/results/ihp-sg13g2/tical/base")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")


def require(path):
    if not os.path.isfile(path):
        print(f"xprop: missing input {path}", flush=True)
        sys.exit(2)
    return path


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"))
parser.add_argument("--period", type=float, default=7.142, help="clk period in ns")
parser.add_argument("--build", default=os.path.join(ROOT, "build/grade_140/checks/xprop"))
parser.add_argument("--simulator", default=os.path.join(ROOT, "tools/run_simulation.sh"))
arguments = parser.parse_args()

# Collect the sources of both designs before the first run
design = json.load(open(require(os.path.join(ROOT, "design.json"))))
models = [os.path.join(KIT, "sg13g2_sram/verilog", f"{macro}.v") for macro in design["macros"]]
models += [os.path.join(KIT, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
           os.path.join(KIT, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
           os.path.join(KIT, "sg13g2_stdcell/verilog/sg13g2_stdcell.v")]
bench = os.path.join(ROOT, "scripts/xprop_tb.sv")
runs = {
    "rtl": [os.path.join(ROOT, name) for name in design["files"]],
    "netlist": [os.path.abspath(arguments.netlist)],
}
for sources in runs.values():
    for path in [bench] + sources + models:
        require(path)

# Run the bench on the RTL and on the netlist
passed = 0
for name, sources in runs.items():
    build = os.path.join(arguments.build, name)
    os.makedirs(build, exist_ok=True)
    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        if name == "netlist":
            handle.write("+define+NETLIST\n")
        handle.writelines(f"{path}\n" for path in [bench] + sources + models)
    print(f"xprop: {name} from {sources[0] if name == 'netlist' else 'rtl/'}, clk at {arguments.period:g} ns",
          flush=True)
    status = subprocess.run(shlex.split(arguments.simulator)
                            + [build, file_list, "xprop_tb", f"+period_ns={arguments.period}"]).returncode
    log = os.path.join(build, "xprop_tb.log")
    lines = open(log).read().splitlines() if os.path.isfile(log) else []
    for line in lines:
        if "xprop_tb:" in line:
            print(f"    {line}", flush=True)

    # Hold the run to the period that it was given
    ran_at = [float(found) for line in lines for found in re.findall(r"xprop_tb: clk period ([0-9.]+) ns", line)]
    if status == 0 and "XPROP PASS" in lines and ran_at and abs(ran_at[0] - arguments.period) < 0.0005:
        print(f"xprop: {name} PASS", flush=True)
        passed += 1
    elif status == 0 and "XPROP PASS" in lines:
        stated = f"ran clk at {ran_at[0]:g} ns" if ran_at else "stated no clk period"
        print(f"xprop: {name} FAIL, the bench {stated}, not at {arguments.period:g} ns ({log})", flush=True)
    else:
        print(f"xprop: {name} FAIL, exit {status} ({log})", flush=True)

print(f"{passed} passed, {len(runs) - passed} failed")
sys.exit(0 if passed == len(runs) else 1)
