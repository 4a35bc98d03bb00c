# Hand-off view check

import argparse
import filecmp
import hashlib
import json
import os
import re
import sys

import klayout.db as db

SUPPLIES = {"VDD", "VSS"}

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"check_handoff {name}: {'PASS' if passed else 'FAIL'} {detail}", flush=True)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        report("input", False, f"missing or empty {path}")
        return None
    with open(path, errors="replace") as file:
        return file.read()


def compare_ports(name, found, ports):
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    turned = sorted(port for port in set(found) & set(ports) if found[port] != ports[port])
    report(name, not (missing or extra or turned),
           f"{len(found)} pins; missing {missing[:4]}, extra {extra[:4]}, direction differs {turned[:4]}")


def first_value(text):
    return float(re.search(r'values\s*\(\s*"([-0-9.e]+)', text).group(1))


def timing_group(pin_text, kind):
    match = re.search(r"timing_type : " + kind + r";.*?\n      \}", pin_text, re.S)
    return match.group(0) if match else None


def liberty_pin(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return ""
    end = text.find('\n    pin("', start + 1)
    return text[start:end if end > 0 else len(text)]


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--signoff-report", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--synth-rtl", required=True)
parser.add_argument("--rtl", nargs="+", required=True)
args = parser.parse_args()
views = args.views

# Read the die and the pins of the layout
print(f"check_handoff: reading {args.def_file}", flush=True)
die = None
def_pins = {}
if os.path.isfile(args.def_file):
    with open(args.def_file) as file:
        in_pins = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*- (\S+) .*\+ DIRECTION (\w+)", line)
                if match and match.group(1) not in SUPPLIES:
                    def_pins[match.group(1).replace("\\", "")] = match.group(2).lower()
report("layout", die is not None and bool(def_pins),
       f"die {die[0]} x {die[1]} um, {len(def_pins)} signal pins" if die else f"no die in {args.def_file}")
if die is None:
    sys.exit(1)

# Read the top's ports from the netlist
ports = {}
netlist = read_text(os.path.join(views, "tical.v"))
if netlist is not None:
    header = netlist[netlist.find("module tical"):]
    header = header[:re.search(r"^\s*\w+\s+\S+\s*\(\s*$|^\s*\w+ \S+ \(\.", header, re.M).start()]
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                header, re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    compare_ports("netlist", ports, def_pins)
report("netlist with supplies", read_text(os.path.join(views, "tical.pg.v")) is not None, "tical.pg.v")

# Check the GDS against the die
gds_path = os.path.join(views, "tical.gds")
if os.path.isfile(gds_path):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    box = top.dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    report("gds", top.name == "tical" and size == die, f"top cell {top.name}, {size[0]} x {size[1]} um")
else:
    report("input", False, f"missing {gds_path}")

# Check the abstract
lef = read_text(os.path.join(views, "tical.lef"))
if lef is not None:
    match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef)
    size = (float(match.group(1)), float(match.group(2))) if match else None
    report("lef size", size == die, f"SIZE {size} against die {die}")
    lef_pins = {}
    pin_layers = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", lef, re.M | re.S):
        pin_layers[name] = sorted(set(re.findall(r"LAYER (\w+) ;", body)))
        if name not in SUPPLIES:
            lef_pins[name] = re.search(r"DIRECTION (\w+)", body).group(1).lower()
    compare_ports("lef pins", lef_pins, ports)
    supplies = {name: pin_layers.get(name) for name in sorted(SUPPLIES)}
    report("lef supplies", all(layers == ["TopMetal1"] for layers in supplies.values()), f"layers {supplies}")
    obstruction = re.search(r"^  OBS\n(.*?)^  END", lef, re.M | re.S)
    blocked = re.findall(r"LAYER (\w+) ;", obstruction.group(1)) if obstruction else []
    report("lef obstructions", bool(blocked), f"layers {', '.join(blocked)}")
    with_antenna = sum("ANTENNA" in body for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", lef, re.M | re.S))
    print(f"check_handoff: the abstract gives antenna areas on {with_antenna} of {len(lef_pins)} signal pins",
          flush=True)

# Check each corner's timing model and parasitics
for corner in args.corners:
    liberty = read_text(os.path.join(views, f"tical_{corner}.lib"))
    if liberty is not None:
        voltage = float(re.search(r"_(\d+)p(\d+)V", corner).group(0)[1:-1].replace("p", "."))
        temperature = float(re.search(r"_(m?\d+)C$", corner).group(1).replace("m", "-"))
        condition = re.search(r"operating_conditions \((\w+)\) \{\s*process : [-0-9.]+;\s*"
                              r"temperature : ([-0-9.]+);\s*voltage : ([-0-9.]+);", liberty)
        named = (condition is not None and condition.group(1) == corner
                 and float(condition.group(2)) == temperature and float(condition.group(3)) == voltage
                 and f"default_operating_conditions : {corner};" in liberty)
        report(f"{corner} conditions", named, f"{voltage} V, {temperature} C" if named else "not named")
        lib_pins = dict(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : (\w+);', liberty))
        compare_ports(f"{corner} liberty pins", lib_pins, ports)
        sample = liberty_pin(liberty, "smp_data[0]")
        setup = timing_group(sample, "setup_rising")
        hold = timing_group(sample, "hold_rising")
        output = timing_group(liberty_pin(liberty, "coef_data[0]"), "rising_edge")
        tree = timing_group(liberty_pin(liberty, "clk"), "max_clock_tree_path")
        if setup and hold and output and tree:
            print(f"check_handoff: {corner} {liberty.count('timing()')} arcs; smp_data[0] setup "
                  f"{first_value(setup):.3f} ns, hold {first_value(hold):.3f} ns; coef_data[0] clock to output "
                  f"{first_value(output):.3f} ns; clk tree {first_value(tree):.3f} ns", flush=True)
        else:
            report(f"{corner} sample arcs", False, "smp_data[0], coef_data[0] or the clk tree has no arc")
    spef = read_text(os.path.join(views, f"tical_{corner}.spef"))
    if spef is not None:
        header = spef[:2000]
        unit = re.search(r"\*C_UNIT\s+(\S+)", header)
        report(f"{corner} spef", '*DESIGN "tical"' in header,
               f"design tical, capacitance unit {unit.group(1) if unit else '?'} pF")

# Hold the sign-off's parasitics to this layout
signoff = read_text(args.signoff_report)
if signoff is not None:
    with open(args.def_file, "rb") as file:
        layout_hash = hashlib.sha256(file.read()).hexdigest()
    run = json.loads(signoff)
    report("parasitics source", layout_hash in run.get("inputs", {}).values(),
           f"the sign-off run ({run.get('verdict')}) read this DEF")

# Check the constraints of both modes
for mode in ("func", "shift"):
    sdc = read_text(os.path.join(views, f"tical_{mode}.sdc"))
    if sdc is not None:
        clocks = dict(re.findall(r"create_clock -name (\w+) -period ([0-9.]+)", sdc))
        report(f"{mode} sdc", set(clocks) == {"clk", "ring_clk"},
               ", ".join(f"{name} {period} ns" for name, period in sorted(clocks.items())))

# Check the equivalence verdict
verdict = read_text(os.path.join(views, "equivalence", "verdict.log"))
if verdict is not None:
    report("equivalence", "equivalence: PASS" in verdict, verdict.strip().splitlines()[-1])

# Check that the layout was built from the checkout's RTL
stale = [os.path.basename(path) for path in args.rtl
         if not os.path.isfile(os.path.join(args.synth_rtl, os.path.basename(path)))
         or not filecmp.cmp(path, os.path.join(args.synth_rtl, os.path.basename(path)), shallow=False)]
report("rtl", not stale, f"synthesis read the checkout's {len(args.rtl)} RTL files" if not stale
       else f"synthesis read other versions of {', '.join(stale)}")

failed = results.count(False)
print(f"check_handoff: {len(results) - failed} passed, {failed} failed", flush=True)
sys.exit(1 if failed else 0)
