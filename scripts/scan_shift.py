# Scan shift check

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/grade_140/flow/results/ihp-sg13g2/tical/base")
REPORTS = os.path.join(ROOT, "build/grade_140/flow/reports/ihp-sg13g2/tical/base")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
SRAM_MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
               "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
CHAINS = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# Cells that pass the scan data on unchanged or inverted
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
# Cycles shifted beyond the longest chain
EXTRA_CYCLES = 256


def fail(message):
    print(f"scan_shift: FAIL {message}", flush=True)
    sys.exit(1)


def require(path):
    if not os.path.isfile(path):
        print(f"scan_shift: missing input {path}", flush=True)
        sys.exit(2)
    return path


def plain(name):
    return name.replace("\\", "").strip()


# Read the flat netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+tical\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module tical in {path}")
    drivers = {}
    cells = {}
    statements = match[1].split(";")[1:]
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if head == "assign":
            assignment = re.fullmatch(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[^\s]+)\s*", statement)
            if not assignment:
                fail(f"unparsed assignment: {statement[:120]}")
            drivers[plain(assignment[1])] = ("assign", plain(assignment[2]))
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not instance:
            fail(f"unparsed statement: {statement[:120]}")
        master, name, body = instance[1], plain(instance[2]), instance[3]
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", body):
            pins[pin] = plain(net)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net and not net.startswith("{"):
                drivers[net] = (name, pin)
    return cells, drivers


# Follow a chain back from its scan_out port
def trace_chain(chain, cells, drivers):
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    for _ in range(200000):
        if re.fullmatch(r"scan_in\[(\d+)\]", net):
            if net != f"scan_in[{chain}]":
                fail(f"chain {chain} starts at {net}")
            flops.reverse()
            return flops, inversions % 2
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driver")
        source, pin = drivers[net]
        if source == "assign":
            net = pin
            continue
        master, pins = cells[source]
        if SCAN_FLOP.match(master) and pin == "Q":
            flops.append(source)
            net = pins["SCD"]
        elif SCAN_FLOP.match(master) and pin == "Q_N":
            flops.append(source)
            inversions += 1
            net = pins["SCD"]
        elif BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            inversions += 1
            net = pins["A"]
        else:
            fail(f"chain {chain}: {net} is driven by {source} ({master}), not by a flip-flop or buffer")
    fail(f"chain {chain} does not reach scan_in")


# Follow a net back to a port through buffers and inverters
def source_port(net, cells, drivers):
    inversions = 0
    for _ in range(64):
        if net not in drivers:
            return net, inversions % 2
        source, pin = drivers[net]
        if source == "assign":
            net = pin
            continue
        master, pins = cells[source]
        if INVERTER.match(master):
            inversions += 1
        elif not BUFFER.match(master):
            return f"{source} ({master})", inversions % 2
        net = pins["A"]
    return net, inversions % 2


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"))
parser.add_argument("--chains", default=os.path.join(REPORTS, "scan_chains.txt"))
parser.add_argument("--build", default=os.path.join(ROOT, "build/grade_140/checks/scan_shift"))
parser.add_argument("--simulator", default=os.path.join(ROOT, "tools/run_simulation.sh"))
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
arguments = parser.parse_args()

# Trace the eight chains in the netlist
print(f"scan_shift: reading {arguments.netlist}", flush=True)
cells, drivers = read_netlist(require(arguments.netlist))
print(f"scan_shift: {len(cells)} cells", flush=True)
lengths = []
polarities = []
traced = []
for chain in range(CHAINS):
    flops, polarity = trace_chain(chain, cells, drivers)
    lengths.append(len(flops))
    polarities.append(polarity)
    traced.append(flops)
    print(f"scan_shift: chain {chain} has {len(flops)} flip-flops{', inverted' if polarity else ''}", flush=True)

# Leave out the spare flip-flops
# A spare stays off the chains until a metal-only change uses it, and is
# known by its name and by its clock on a tie cell. Any other flip-flop off
# the chains fails.
def tied(net):
    source = drivers.get(net)
    return source is not None and source[0] != "assign" and cells[source[0]][0].startswith("sg13g2_tie")


spares = [name for name, (master, pins) in cells.items()
          if SCAN_FLOP.match(master) and name.startswith(arguments.spare_prefix) and tied(pins.get("CLK"))]
scan_flops = sum(1 for master, _ in cells.values() if SCAN_FLOP.match(master)) - len(spares)
print(f"scan_shift: {len(spares)} spare flip-flops with a tied clock left out", flush=True)
if sum(lengths) != scan_flops:
    fail(f"the chains hold {sum(lengths)} of {scan_flops} scan flip-flops")

# Compare the chains with the stitching report
reported = [[] for _ in range(CHAINS)]
for number, line in enumerate(open(require(arguments.chains)), 1):
    fields = line.split(None, 1)
    if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
        fail(f"{arguments.chains} line {number} unparsed: {line.strip()}")
    reported[int(fields[0])].append(plain(fields[1]))
for chain in range(CHAINS):
    if reported[chain] != traced[chain]:
        fail(f"chain {chain}: the netlist order differs from the report "
             f"({len(traced[chain])} against {len(reported[chain])} flip-flops)")
print("scan_shift: the netlist chains match the stitching report", flush=True)

# Check that scan_en is the test enable of every clock gate
gates = sorted(name for name, (master, _) in cells.items() if CLOCK_GATE.match(master))
if not gates:
    fail("no clock gate in the netlist")
wrong_gates = 0
for gate in gates:
    port, inverted = source_port(cells[gate][1]["SCE"], cells, drivers)
    if port != "scan_en" or inverted:
        print(f"scan_shift: FAIL clock gate {gate} takes its test enable from "
              f"{'inverted ' if inverted else ''}{port}", flush=True)
        wrong_gates += 1
print(f"scan_shift: clock gates {'FAIL' if wrong_gates else 'PASS'} {len(gates) - wrong_gates} of {len(gates)} "
      f"take their test enable from scan_en", flush=True)

# Write a random pattern for every chain
os.makedirs(arguments.build, exist_ok=True)
cycles = max(lengths) + EXTRA_CYCLES
generator = random.Random(arguments.seed)
patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
pattern_file = os.path.join(arguments.build, "patterns.txt")
with open(pattern_file, "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

# Tie every clock gate's functional enable low in a copy of the netlist
# Forcing the gate's pin would also force the register that drives it, so
# the copy disconnects the pin, and only the test enable on scan_en can open
# the gates.
netlist_copy = os.path.join(arguments.build, "netlist.v")
text = open(arguments.netlist).read()
tied = 0
for gate in gates:
    written = gate if re.fullmatch(r"\w+", gate) else "\\" + gate
    text, count = re.subn(r"(sg13g2_slgcp_\d+\s+" + re.escape(written) + r"\s+\([^;]*?\.GATE\()[^()]*\)",
                          r"\g<1>1'b0)", text, count=1)
    tied += count
if tied != len(gates):
    fail(f"tied the enable of {tied} of {len(gates)} clock gates")
with open(netlist_copy, "w") as handle:
    handle.write(text)

# Write the file list with the kit's cell and SRAM models
models = [os.path.join(KIT, "sg13g2_sram/verilog", f"{macro}.v") for macro in SRAM_MACROS]
models += [os.path.join(KIT, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
           os.path.join(KIT, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
           os.path.join(KIT, "sg13g2_stdcell/verilog/sg13g2_stdcell.v")]
file_list = os.path.join(arguments.build, "files.f")
with open(file_list, "w") as handle:
    handle.write("+define+FUNCTIONAL\n")
    for path in [os.path.join(ROOT, "scripts/scan_shift_tb.sv"), netlist_copy] + models:
        handle.write(require(path) + "\n")

# Shift the patterns through every chain
observed_file = os.path.join(arguments.build, "observed.txt")
if os.path.exists(observed_file):
    os.remove(observed_file)
print(f"scan_shift: shifting {cycles} cycles through all chains", flush=True)
command = shlex.split(arguments.simulator) + [arguments.build, file_list, "scan_shift_tb",
                                              f"+patterns={pattern_file}", f"+observed={observed_file}",
                                              f"+cycles={cycles}"]
if subprocess.run(command).returncode != 0:
    fail("the simulation did not finish")
observed = [line.strip() for line in open(require(observed_file))]
if len(observed) != cycles or any(not re.fullmatch(r"[01xz]{8}", line) for line in observed):
    fail(f"{observed_file} holds {len(observed)} readable lines of {cycles}")

# Compare scan_out with scan_in delayed by exactly the chain length
# Until the first pattern bit arrives scan_out shows the unknown start state.
failures = 0
for chain in range(CHAINS):
    column = [line[CHAINS - 1 - chain] for line in observed]
    length = lengths[chain]
    early = sum(1 for value in column[:length] if value not in "xz")
    expected = [str(bit ^ polarities[chain]) for bit in patterns[chain][:cycles - length]]
    wrong = [cycle for cycle in range(length, cycles) if column[cycle] != expected[cycle - length]]
    passed = not early and not wrong
    failures += not passed
    detail = f"{cycles - length} bits after {length} cycles"
    if early:
        detail += f", {early} known bits before the chain length"
    if wrong:
        detail += f", {len(wrong)} wrong from cycle {wrong[0]}"
    print(f"scan_shift: chain {chain} {'PASS' if passed else 'FAIL'} {detail}", flush=True)

print(f"{CHAINS - failures + 1 - bool(wrong_gates)} passed, {failures + bool(wrong_gates)} failed")
sys.exit(1 if failures or wrong_gates else 0)
