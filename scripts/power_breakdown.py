#!/usr/bin/env python3
# Power breakdown of a signed-off layout

import argparse
import collections
import csv
import json
import re
import sys

UNITS = {
    "u_capture": "capture",
    "u_fft": "fft",
    "u_peak": "peak",
    "u_readout": "readout",
    "u_solver": "solver",
    "u_coef_out": "coef_out",
    "u_regs": "regs",
    "u_ring_node": "ring_node",
    "u_main_reset": "resets",
    "u_ring_reset": "resets",
}
UNIT_ORDER = ["capture", "fft", "peak", "readout", "solver", "coef_out", "regs", "ring_node",
              "resets", "clock trunk", "spares", "other"]
CLASSES = ["clock network", "registers", "combinational", "repair buffers", "SRAMs"]
REPAIR_NAME = re.compile(r"^(rebuffer|split|input|output|hold|wire|max_cap|max_length|place|buffer|clone|fanout|load_slew|gate)\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def unit_of_name(name):
    if name.startswith("spare_"):
        return "spares"
    first = name.split(".")[0]
    return UNITS.get(first)


def read_netlist(path):
    """Return instance -> (cell, {pin: net}) from a flat Verilog netlist."""
    instances = {}
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule", "//")):
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, rest = match.group(1), match.group(2).strip(), match.group(3)
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in CONNECTION.findall(rest)}
        instances[name] = (cell, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def read_groups(path):
    groups = {}
    finished = False
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["FINISHED"] or line.startswith("SCRIPT FINISHED"):
            finished = True
        if len(fields) == 3 and fields[0] == "GROUP":
            groups[fields[2].replace("\\", "")] = fields[1]
    if not finished or not groups:
        fail(f"{path} is incomplete")
    return groups


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of one level")
    parser.add_argument("--period", type=float, required=True, help="clk period in ns")
    parser.add_argument("--label", default="")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"report.json has no {key}")
    print(f"power_breakdown: reading {args.run}")
    groups = read_groups(f"{args.run}/power/clocks.log")
    netlist = read_netlist(f"{args.run}/layout/final.v")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    rows = list(csv.DictReader(open(f"{args.run}/power/instances.tsv"), delimiter="\t"))
    if not rows:
        fail("instances.tsv is empty")

    # Index the nets
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in ("Y", "X", "Q", "GCLK", "L_LO", "L_HI") or pin.startswith("A_DOUT"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    def class_of(name, cell):
        if cell.startswith("RM_IHPSG13"):
            return "SRAMs"
        group = groups.get(name)
        if group == "clock":
            return "clock network"
        if group == "sequential":
            return "registers"
        if REPAIR_NAME.match(name):
            return "repair buffers"
        return "combinational"

    # Give each cell a unit
    # Registers, gates and SRAM wrappers carry their unit in the name.
    # Combinational cells take the unit of the registers they feed, and clock
    # buffers the unit of the registers they clock.
    unit = {}
    for name in netlist:
        named = unit_of_name(name)
        if named:
            unit[name] = named
        elif name.startswith("u_") and "_ram" in name.split(".")[0]:
            unit[name] = "SRAMs"

    sys.setrecursionlimit(100000)

    def forward_unit(name, seen):
        if name in unit:
            return unit[name]
        if name in seen:
            return "other"
        seen.add(name)
        cell, pins = netlist[name]
        votes = collections.Counter()
        for pin, net in pins.items():
            if net not in drivers or drivers[net] != name:
                continue
            for load, _ in loads.get(net, []):
                load_unit = forward_unit(load, seen)
                if load_unit == "SRAMs":
                    load_unit = "fft" if "stage" in load or "win" in load or "cap" in load else "readout"
                votes[load_unit] += 1
        result = votes.most_common(1)[0][0] if votes else "other"
        if groups.get(name) == "clock" and result in ("other",):
            result = "clock trunk"
        unit[name] = result
        return result

    for name in netlist:
        forward_unit(name, set())

    # Clock cells above more than one unit are the trunk
    for name, (cell, pins) in netlist.items():
        if groups.get(name) == "clock" and not name.startswith("u_"):
            sink_units = set()
            stack = [name]
            visited = set()
            while stack:
                current = stack.pop()
                if current in visited:
                    continue
                visited.add(current)
                for pin, net in netlist[current][1].items():
                    if drivers.get(net) != current:
                        continue
                    for load, _ in loads.get(net, []):
                        if groups.get(load) == "clock" and not load.startswith("u_"):
                            stack.append(load)
                        else:
                            sink_units.add(unit.get(load, "other"))
            unit[name] = sink_units.pop() if len(sink_units) == 1 else "clock trunk"

    # Sum by unit and class
    table = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    counts = collections.Counter()
    for row in rows:
        name = row["instance"].replace("\\", "")
        cell = row["cell"]
        total = float(row["total_w"]) * 1e3
        if total == 0.0 and float(row["leakage_w"]) == 0.0:
            continue
        kind = class_of(name, cell)
        owner = "SRAMs" if kind == "SRAMs" else unit.get(name, "other")
        table[(owner, kind)] += total
        leakage[owner] += float(row["leakage_w"]) * 1e3
        counts[(owner, kind)] += 1

    total = sum(table.values())
    sram = sum(value for (owner, kind), value in table.items() if kind == "SRAMs")
    logic = total - sram
    print(f"power_breakdown: {args.label} total {total:.3f} mW, SRAMs {sram:.3f} mW, logic {logic:.3f} mW, "
          f"leakage {sum(leakage.values()):.4f} mW (report.json power_mw {figures['power_mw']:.3f})")
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"the instance sum {total:.3f} mW lies more than 1% from power_mw {figures['power_mw']:.3f}")

    # Print the unit table
    header = ["unit"] + CLASSES[:-1] + ["logic", "leakage"]
    print()
    print(" | ".join(f"{h:>15s}" for h in header))
    result = {"label": args.label, "total_mw": total, "sram_mw": sram, "logic_mw": logic,
              "leakage_mw": sum(leakage.values()), "units": {}, "classes": {}, "gates": {}, "srams": {}}
    for owner in UNIT_ORDER:
        values = [table[(owner, kind)] for kind in CLASSES[:-1]]
        if not any(values):
            continue
        result["units"][owner] = dict(zip(CLASSES[:-1], values))
        result["units"][owner]["leakage"] = leakage[owner]
        print(" | ".join([f"{owner:>15s}"] + [f"{value:15.3f}" for value in values + [sum(values), leakage[owner]]]))
    class_totals = [sum(table[(owner, kind)] for owner in UNIT_ORDER + ["SRAMs"]) for kind in CLASSES]
    result["classes"] = dict(zip(CLASSES, class_totals))
    print(" | ".join([f"{'all':>15s}"] + [f"{value:15.3f}" for value in class_totals[:-1] + [logic, sum(leakage.values())]]))
    print(f"{'SRAMs':>15s} | {sram:15.3f}")

    # Report each gate's open cycles
    frequency = 1e9 / args.period
    print()
    print("clock gate                              open share   enable high")
    for name, (cell, pins) in sorted(netlist.items()):
        if cell != "sg13g2_slgcp_1":
            continue
        clock_rate = activity.get(f"{name}.CLK", (0, 0))[0]
        gated_rate = activity.get(f"{name}.GCLK", (None, 0))[0]
        enable = activity.get(f"{name}.GATE", (0, 0))[1]
        if gated_rate is None or clock_rate == 0:
            fail(f"no activity on the clock pins of {name}")
        share = gated_rate / clock_rate
        result["gates"][name] = {"open_share": share, "enable_duty": enable, "unit": unit.get(name)}
        print(f"{name:40s} {share:10.3f} {enable:12.3f}")

    # Count the registers that hold without a gate
    # A register whose clock pin runs at the full rate and whose output
    # changes in under 5% of the cycles holds its value in most cycles.
    holding = collections.Counter()
    holding_power = collections.defaultdict(float)
    register_power = {row["instance"].replace("\\", ""): float(row["total_w"]) * 1e3 for row in rows}
    for name, (cell, pins) in netlist.items():
        if groups.get(name) != "sequential" or "Q" not in pins or cell == "sg13g2_slgcp_1":
            continue
        clock_rate = activity.get(f"{name}.CLK", (0, 0))[0]
        output_rate = activity.get(f"{name}.Q", (0, 0))[0]
        if clock_rate < 0.9 * 2 * frequency:
            continue
        if output_rate < 0.05 * frequency:
            owner = unit.get(name, "other")
            holding[owner] += 1
            holding_power[owner] += register_power.get(name, 0.0)
    print()
    print("registers on the free clock that change in under 5% of the cycles")
    for owner in UNIT_ORDER:
        if holding[owner]:
            print(f"{owner:15s} {holding[owner]:6d} registers {holding_power[owner]:8.3f} mW")
    result["holding"] = {owner: {"registers": holding[owner], "mw": holding_power[owner]} for owner in holding}

    # Count the clock tree's levels, buffers and gates
    depth = {}
    buffers = 0
    gates = 0
    stack = [("clk", 0)]
    sink_depths = []
    while stack:
        net, level = stack.pop()
        for load, pin in loads.get(net, []):
            cell = netlist[load][0]
            if groups.get(load) == "clock" or cell == "sg13g2_slgcp_1":
                if load in depth:
                    continue
                depth[load] = level + 1
                if cell == "sg13g2_slgcp_1":
                    gates += 1
                else:
                    buffers += 1
                for out_pin, out_net in netlist[load][1].items():
                    if drivers.get(out_net) == load:
                        stack.append((out_net, level + (0 if cell == "sg13g2_slgcp_1" else 1)))
            elif pin in ("CLK", "A_CLK"):
                sink_depths.append(level)
    if not sink_depths:
        fail("no clock sink found below clk")
    print()
    print(f"clock tree of clk: {buffers} buffers and inverters, {gates} gates, "
          f"{min(sink_depths)} to {max(sink_depths)} buffer levels to {len(sink_depths)} sinks")
    result["tree"] = {"buffers": buffers, "gates": gates, "min_levels": min(sink_depths),
                      "max_levels": max(sink_depths), "sinks": len(sink_depths)}

    # Measure the SRAM inputs' switching against their accesses
    print()
    print("SRAM                      accesses/cycle  address toggles/cycle  data toggles/cycle")
    for name, (cell, pins) in sorted(netlist.items()):
        if not cell.startswith("RM_IHPSG13"):
            continue
        enable = activity.get(f"{name}.A_MEN", (0, 0))[1]
        address = sum(rate for pin, (rate, duty) in activity.items()
                      if pin.startswith(f"{name}.A_ADDR")) / frequency
        data = sum(rate for pin, (rate, duty) in activity.items()
                   if pin.startswith(f"{name}.A_DIN")) / frequency
        result["srams"][name] = {"access": enable, "address_toggles": address, "data_toggles": data}
        print(f"{name:25s} {enable:14.3f} {address:22.2f} {data:19.2f}")

    # Sum the registers by name
    register_groups = collections.defaultdict(float)
    for row in rows:
        name = row["instance"].replace("\\", "")
        if groups.get(name) == "sequential" and netlist.get(name, ("", {}))[0] != "sg13g2_slgcp_1":
            base = re.sub(r"\[\d+\]", "", name.split("$")[0])
            register_groups[base] += float(row["total_w"]) * 1e3
    result["register_groups"] = register_groups

    if args.json:
        json.dump(result, open(args.json, "w"), indent=1)
    print("power_breakdown: done")


if __name__ == "__main__":
    main()
