# Spare-cell check

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
SRAM = re.compile(r"RM_IHPSG13_")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
CLOCKS = ("clk", "ring_clk")
SHOWN = 5


def say(message):
    print(f"check_spares: {message}", flush=True)


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_file(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# Layout reading

def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in read_file(path).splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
                macros[name] = {"size": None, "pins": {}}
            elif not name or not fields:
                continue
            elif fields[0] == "SIZE" and len(fields) >= 4 and pin is None:
                macros[name]["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and len(fields) >= 2:
                pin = fields[1]
                macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and fields[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = fields[1].lower()
            elif pin and fields[0] == "USE":
                macros[name]["pins"][pin]["use"] = fields[1]
            elif pin and fields[0] == "END" and fields[1:] == [pin]:
                pin = None
            elif fields[0] == "END" and fields[1:] == [name]:
                name = None
    if not macros:
        stop(f"no MACRO in {' '.join(paths)}")
    return macros


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        stop(f"no {name} section in {path}")
    return match.group(1)


def read_def(path, macros):
    text = read_file(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        stop(f"no UNITS in {path}")
    units = float(units.group(1))

    # Read the components and their centres
    cells = {}
    unparsed = []
    for entry in re.findall(r"^\s*- (.*?) ;\s*$", section(text, "COMPONENTS", path), re.M | re.S):
        fields = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(fields) < 2 or not place:
            unparsed.append(fields[0] if fields else entry[:40])
            continue
        name, master = fields[0], fields[1]
        if master not in macros or not macros[master]["size"]:
            stop(f"no LEF size for {master} ({name})")
        width, height = macros[master]["size"]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        cells[name] = {"master": master, "x": x, "y": y, "orient": place.group(3),
                       "centre": (x + width / 2, y + height / 2)}
    if unparsed:
        stop(f"unplaced or unparsed components in {path}: {', '.join(unparsed[:SHOWN])}")

    # Map the ports to their nets
    ports = {}
    for entry in re.split(r"^\s*- ", section(text, "PINS", path), flags=re.M)[1:]:
        net = re.search(r"\+ NET (\S+)", entry)
        if not net:
            stop(f"port {entry.split()[0]} of {path} names no net")
        ports[entry.split()[0]] = net.group(1)

    # Read each net's connections, leaving out the routing
    nets = {}
    name = None
    for line in section(text, "NETS", path).splitlines():
        if line.startswith("    - "):
            fields = line.split(None, 2)
            name = fields[1]
            nets[name] = []
            line = fields[2] if len(fields) > 2 else ""
        elif name is None:
            continue
        head = re.split(r"(?:^|\s)\+\s", line, maxsplit=1)
        nets[name] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        if len(head) > 1 or line.rstrip().endswith(";"):
            name = None
    if not nets:
        stop(f"no nets in {path}")
    return cells, ports, nets


def read_record(path):
    if not path:
        return None
    if not os.path.exists(path):
        say(f"no change record at {path}, so every spare must be unused")
        return None
    try:
        record = json.loads(read_file(path))
    except json.JSONDecodeError as error:
        stop(f"{path} is not JSON: {error}")
    if not isinstance(record, dict) or not isinstance(record.get("used"), list):
        stop(f"{path} holds no list \"used\"")
    for entry in record["used"]:
        if (not isinstance(entry, dict) or not isinstance(entry.get("instance"), str)
                or not isinstance(entry.get("cell"), str) or not isinstance(entry.get("pins"), dict)
                or not all(isinstance(net, str) for net in entry["pins"].values())):
            stop(f"{path}: a used spare needs an instance, a cell and pins with their nets: {entry}")
    if record["used"]:
        if not isinstance(record.get("group"), str) or not re.fullmatch(r"g\d+", record["group"]):
            stop(f"{path}: \"group\" must name a group such as g07, not {record.get('group')!r}")
        if not isinstance(record.get("nets_changed"), list) or not all(
                isinstance(net, str) for net in record["nets_changed"]):
            stop(f"{path} holds no list of strings \"nets_changed\"")
    return record


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def offenders(items):
    items = list(items)
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return "; ".join(items[:SHOWN]) + more


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final layout")
parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the standard cells and SRAMs")
parser.add_argument("--chains", required=True, help="scan chain report of the stitching")
parser.add_argument("--prefix", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="masters of a group")
parser.add_argument("--tie", required=True)
parser.add_argument("--reach", type=float, required=True, help="um, Manhattan")
parser.add_argument("--record", help="JSON record of a metal-only change that used spares")
arguments = parser.parse_args()

macros = read_lefs(arguments.lef)
for master in arguments.cells + [arguments.tie]:
    if master not in macros:
        stop(f"no LEF for the spare master {master}")
say(f"reading {arguments.def_file}")
cells, ports, nets = read_def(arguments.def_file, macros)
say(f"{len(cells)} components, {len(nets)} nets, {len(ports)} ports")
record = read_record(arguments.record)
used = {}
changed_nets = set()
used_group = None
if record is not None:
    say(f"change record {arguments.record}: release {record.get('release')}, outline {record.get('outline')}, "
        f"spares used: {len(record['used'])}{', group ' + record['group'] if record['used'] else ''}")
    for entry in record["used"]:
        if entry["instance"] in used:
            stop(f"{arguments.record} names {entry['instance']} twice")
        used[entry["instance"]] = entry
    if used:
        changed_nets = set(record["nets_changed"])
        used_group = arguments.prefix + record["group"]
failures = []


def check(passed, message, found=()):
    if passed:
        return
    failures.append(message)
    say(f"FAIL {message}" + (f": {offenders(found)}" if found else ""))


def signal_pins(master, direction):
    return [pin for pin, data in macros[master]["pins"].items()
            if data["use"] not in ("POWER", "GROUND") and data["direction"] == direction]


pinless = [master for master in arguments.cells if not signal_pins(master, "input") or not signal_pins(master, "output")]
if pinless or not signal_pins(arguments.tie, "output"):
    stop(f"no signal input or output in the LEF of {', '.join(pinless) or arguments.tie}")

# Map every pin to its net
pin_net = {}
for net, connections in nets.items():
    for instance, pin in connections:
        if instance != "PIN":
            pin_net[(instance, pin)] = net
unknown = sorted({instance for connections in nets.values() for instance, _ in connections
                  if instance != "PIN" and instance not in cells})
check(not unknown, "nets name instances that are not components", unknown)

# Sort the spares into groups
# A spare is named after its group and its master, and a tie after its
# group and its index.
spare_name = re.compile(rf"({re.escape(arguments.prefix)}g\d+)_(\w+)$")
tie_kind = arguments.tie.replace("sg13g2_", "")
groups = defaultdict(lambda: {"cells": [], "ties": []})
misnamed = []
for name, cell in cells.items():
    if not name.startswith(arguments.prefix):
        continue
    match = spare_name.match(name)
    kind = match.group(2) if match else ""
    if match and cell["master"] == arguments.tie and re.fullmatch(rf"{tie_kind}_\d+", kind):
        groups[match.group(1)]["ties"].append(name)
    elif match and cell["master"] in arguments.cells and kind == cell["master"].replace("sg13g2_", ""):
        groups[match.group(1)]["cells"].append(name)
    else:
        misnamed.append(f"{name} ({cell['master']})")
check(not misnamed, "spare cells whose name does not give their group and master", misnamed)
spares = {name for name in cells if name.startswith(arguments.prefix)}
spares_named = {name for group in groups.values() for name in group["cells"]}
if not spares:
    stop(f"no spare cell named {arguments.prefix}* in {arguments.def_file}")
kinds = Counter(cells[name]["master"] for name in spares)
say(f"spare cells by kind: {', '.join(f'{master} {count}' for master, count in sorted(kinds.items()))}")

# Check the tie nets
# Every net that a group's tie drives must reach spare inputs of that group
# alone, and every input of a spare must hang on such a net.
group_faults = defaultdict(list)
tie_nets = {}
wrong_ties = []


def tie_fault(group_name, message):
    wrong_ties.append(message)
    group_faults[group_name].append(message)


tie_output = signal_pins(arguments.tie, "output")[0]
for group_name, group in sorted(groups.items()):
    for tie in group["ties"]:
        net = pin_net.get((tie, tie_output))
        if net is None:
            tie_fault(group_name, f"{tie} drives no net")
            continue
        tie_nets[net] = (group_name, tie)
        if len(nets[net]) < 2 and group_name == used_group and net in changed_nets:
            say(f"tie net {net} of {group_name} has no load left after the change and stays")
        elif len(nets[net]) < 2:
            tie_fault(group_name, f"{net} of {tie} has no load")
        for instance, pin in nets[net]:
            if instance == tie:
                continue
            if instance == "PIN":
                tie_fault(group_name, f"{net} of {group_name} reaches the port {pin}")
            elif instance not in group["cells"]:
                tie_fault(group_name, f"{net} of {group_name} reaches {instance}/{pin}")
            elif pin not in signal_pins(cells[instance]["master"], "input"):
                tie_fault(group_name, f"{net} of {group_name} reaches the output {instance}/{pin}")
misnamed_nets = sorted(net for net, (group_name, _) in tie_nets.items()
                       if not re.fullmatch(rf"{re.escape(group_name)}_tie_\d+", net))
check(not wrong_ties, "tie nets that reach more than the spare inputs of their group", wrong_ties)
check(not misnamed_nets, "tie nets not named after their group", misnamed_nets)
loads = Counter(len(nets[net]) - 1 for net in tie_nets)
say(f"tie nets: {len(tie_nets)}, each driven by a {arguments.tie} of its group, "
    f"{', '.join(f'{count} with {load} loads' for load, count in sorted(loads.items()))}")

# Check the inputs and outputs of the spares
open_inputs = []
loaded_outputs = []
for group_name, group in sorted(groups.items()):
    for name in group["cells"]:
        if name in used:
            continue
        master = cells[name]["master"]
        for pin in signal_pins(master, "input"):
            net = pin_net.get((name, pin))
            if net is None:
                open_inputs.append(f"{name}/{pin} open")
            elif net not in tie_nets:
                open_inputs.append(f"{name}/{pin} on {net}")
            elif tie_nets[net][0] != group_name:
                open_inputs.append(f"{name}/{pin} on {net} of {tie_nets[net][0]}")
            else:
                continue
            group_faults[group_name].append("untied input")
        for pin in signal_pins(master, "output"):
            net = pin_net.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                others = [f"port {other}" if instance == "PIN" else f"{instance}/{other}"
                          for instance, other in nets[net] if (instance, other) != (name, pin)]
                loaded_outputs.append(f"{name}/{pin} drives {', '.join(others[:3])}")
check(not open_inputs, "spare inputs not on a tie net of their own group", open_inputs)
check(not loaded_outputs, "spare outputs with a load", loaded_outputs)

# Check the spares that the change used against its record
# Every input leaves the tie nets for a design net, the output drives at
# least one load alone, and each pin is on the net that the record gives.
misused = []
for name, entry in sorted(used.items()):
    if name not in cells:
        misused.append(f"{name} is not in the layout")
        continue
    master = cells[name]["master"]
    match = spare_name.match(name)
    if name not in spares_named or not match:
        misused.append(f"{name} is not a spare cell of a group")
        continue
    if match.group(1) != used_group:
        misused.append(f"{name} is not in the recorded group {used_group}")
    if master != entry["cell"]:
        misused.append(f"{name} is a {master}, recorded as {entry['cell']}")
    inputs, outputs = signal_pins(master, "input"), signal_pins(master, "output")
    if sorted(entry["pins"]) != sorted(inputs + outputs):
        misused.append(f"{name} has the pins {' '.join(sorted(inputs + outputs))}, "
                       f"recorded {' '.join(sorted(entry['pins']))}")
    wiring = []
    for pin in inputs + outputs:
        net = pin_net.get((name, pin))
        recorded = entry["pins"].get(pin)
        if recorded is not None and recorded not in changed_nets:
            misused.append(f"{recorded} of {name}/{pin} is not among the changed nets")
        if net is None:
            misused.append(f"{name}/{pin} open, recorded on {recorded}")
            continue
        if net != recorded:
            misused.append(f"{name}/{pin} is on {net}, recorded on {recorded}")
        others = [(instance, other) for instance, other in nets[net] if (instance, other) != (name, pin)]
        spans = [manhattan(cells[name]["centre"], cells[instance]["centre"]) for instance, _ in others
                 if instance in cells]
        drivers = [f"{instance}/{other}" for instance, other in others
                   if instance in cells and other in signal_pins(cells[instance]["master"], "output")]
        if pin in inputs and net in tie_nets:
            misused.append(f"{name}/{pin} is still on the tie net {net}")
        elif pin in inputs and not drivers and not any(instance == "PIN" for instance, _ in others):
            misused.append(f"{name}/{pin} is on {net}, which nothing drives")
        elif pin in outputs and not others:
            misused.append(f"{name}/{pin} drives {net} with no load")
        elif pin in outputs and drivers:
            misused.append(f"{name}/{pin} shares {net} with the driver {', '.join(drivers[:3])}")
        if pin in inputs:
            wiring.append(f"{pin} on {net} (nearest pin {min(spans, default=0.0):.1f} um away)")
        else:
            wiring.append(f"{pin} on {net} ({len(others)} loads, farthest {max(spans, default=0.0):.1f} um away)")
    say(f"used {name} ({master}): {', '.join(wiring)}")
for net in sorted(changed_nets):
    if net not in nets:
        misused.append(f"the changed net {net} is not in the layout")
    elif net in tie_nets and tie_nets[net][0] != used_group:
        misused.append(f"the changed tie net {net} is not of group {used_group}")
check(not misused, "spares not used as the change record gives", misused)

# Find the complete groups
complete = []
in_use = []
incomplete = []
for group_name, group in sorted(groups.items()):
    masters = Counter(cells[name]["master"] for name in group["cells"])
    whole = masters == Counter(arguments.cells) and group["ties"] and not group_faults[group_name]
    if not whole:
        incomplete.append(group_name)
    elif any(name in used for name in group["cells"]):
        in_use.append(group_name)
    else:
        complete.append(group_name)
say(f"groups: {len(groups)} found, {len(complete)} complete"
    + (f", {len(in_use)} in use ({', '.join(in_use)})" if used else ""))
check(not incomplete, "incomplete groups, with a master missing or doubled or a fault in their ties", incomplete)

# Trace the clock trees forward from the clock ports
# Buffers, inverters and clock gates pass the clock on. Every net reached
# must be free of unused spare pins.
spare_on_clock = []
used_on_tracks = []
for clock in CLOCKS:
    if clock not in ports:
        stop(f"no clock port {clock} in {arguments.def_file}")
    queue = [ports[clock]]
    seen = set()
    passed = Counter()
    sinks = Counter()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                continue
            master = cells[instance]["master"]
            if instance in used:
                used_on_tracks.append(f"{instance}/{pin} on {net} of {clock}")
            elif instance in spares:
                spare_on_clock.append(f"{instance}/{pin} on {net} of {clock}")
            if pin in signal_pins(master, "output"):
                continue
            if BUFFER.match(master) or INVERTER.match(master):
                outputs = signal_pins(master, "output")
                passed["buffers and inverters"] += 1
            elif CLOCK_GATE.match(master) and pin == "CLK":
                outputs = signal_pins(master, "output")
                passed["clock gates"] += 1
            else:
                sinks[f"{pin} of {'SRAMs' if SRAM.match(master) else 'registers' if pin == 'CLK' else master}"] += 1
                continue
            queue += [pin_net[(instance, output)] for output in outputs if (instance, output) in pin_net]
    say(f"clock {clock}: {len(seen)} nets through {passed['buffers and inverters']} buffers and inverters and "
        f"{passed['clock gates']} clock gates to {', '.join(f'{count} {kind}' for kind, count in sinks.most_common())}")
    check(any(kind.endswith("registers") for kind in sinks), f"the clock {clock} reaches no register")
check(not spare_on_clock, "spare pins on the clock trees", spare_on_clock)

# Trace every scan chain from scan_in to scan_out
# Each chain is followed back from its scan_out port, whose driver is
# unique, through buffers, inverters and the Q to SCD path of each flop.
driver = {}
for net, connections in nets.items():
    for instance, pin in connections:
        if instance != "PIN" and pin in signal_pins(cells[instance]["master"], "output"):
            driver[net] = (instance, pin)
reported = defaultdict(int)
for number, line in enumerate(read_file(arguments.chains).splitlines(), 1):
    fields = line.split(None, 1)
    if len(fields) != 2 or not fields[0].isdigit():
        stop(f"{arguments.chains} line {number} unparsed: {line.strip()[:80]}")
    reported[int(fields[0])] += 1
chains = sorted(int(match.group(1)) for port in ports if (match := re.fullmatch(r"scan_out\[(\d+)\]", port)))
lengths = []
spare_on_chain = []
broken = []
for chain in chains:
    net = ports[f"scan_out[{chain}]"]
    start = ports.get(f"scan_in[{chain}]")
    flops = 0
    path = []
    for _ in range(200000):
        path.append(net)
        if net == start:
            break
        if net not in driver:
            broken.append(f"chain {chain} stops at {net}, which has no driver")
            break
        instance, pin = driver[net]
        master = cells[instance]["master"]
        if instance in spares and instance not in used:
            spare_on_chain.append(f"{instance} on chain {chain}")
        if SCAN_FLOP.match(master) and pin in ("Q", "Q_N"):
            flops += 1
            net = pin_net.get((instance, "SCD"))
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pin_net.get((instance, "A"))
        else:
            broken.append(f"chain {chain} reaches {instance} ({master}) at {net}")
            break
        if net is None:
            broken.append(f"chain {chain} stops at an open input of {instance}")
            break
    else:
        broken.append(f"chain {chain} does not reach scan_in")
    for net in path:
        spare_on_chain += [f"{instance}/{pin} on {net} of chain {chain}" for instance, pin in nets.get(net, [])
                           if instance in spares and instance not in used]
        used_on_tracks += [f"{instance}/{pin} on {net} of chain {chain}" for instance, pin in nets.get(net, [])
                           if instance in used]
    lengths.append(flops)
spare_on_chain = sorted(set(spare_on_chain))
say(f"scan chains: {len(chains)} traced from scan_in to scan_out, "
    f"{' '.join(str(length) for length in lengths)} flip-flops")
check(chains and all(lengths) and not broken, "scan chains not traced from scan_in to scan_out",
      broken or [f"{len(chains)} chains, lengths {lengths}"])
check(lengths == [reported[chain] for chain in chains] and sorted(reported) == chains,
      "traced chain lengths differ from the stitching report",
      [f"chain {chain} traced {length}, reported {reported[chain]}" for chain, length in zip(chains, lengths)
       if length != reported[chain]] or [f"reported chains {sorted(reported)}"])
check(not spare_on_chain, "spares on the scan chains", spare_on_chain)
if used_on_tracks:
    say(f"used spares on the clock trees and scan chains: {offenders(sorted(set(used_on_tracks)))}")

# Measure the reach from every logic cell to the nearest group
logic = sorted(name for name, cell in cells.items() if name not in spares
               and not PHYSICAL.match(cell["master"]) and not SRAM.match(cell["master"]))
if not logic:
    stop("no logic cells")
centres = {}
spread = (0.0, None, None)
for group_name in sorted(groups):
    members = groups[group_name]["cells"] + groups[group_name]["ties"]
    centre = tuple(sum(cells[name]["centre"][axis] for name in members) / len(members) for axis in (0, 1))
    centres[group_name] = centre
    for name in members:
        distance = manhattan(cells[name]["centre"], centre)
        if distance > spread[0]:
            spread = (distance, name, group_name)
say(f"largest distance of a spare from its group's centre: {spread[0]:.1f} um ({spread[1]} in {spread[2]})")
places = numpy.array([cells[name]["centre"] for name in logic])


def reach(targets, title):
    points = numpy.array([centres[name] for name in targets])
    distances = numpy.zeros(len(logic))
    nearest = numpy.zeros(len(logic), dtype=int)
    for first in range(0, len(logic), 4096):
        block = (numpy.abs(places[first:first + 4096, None, 0] - points[None, :, 0])
                 + numpy.abs(places[first:first + 4096, None, 1] - points[None, :, 1]))
        distances[first:first + 4096] = block.min(axis=1)
        nearest[first:first + 4096] = block.argmin(axis=1)
    worst = int(distances.argmax())
    x, y = places[worst]
    group_name = targets[nearest[worst]]
    say(f"{title} {distances[worst]:.1f} um of {arguments.reach:g}: {logic[worst]} at ({x:.2f} {y:.2f}) um "
        f"to {group_name} at ({centres[group_name][0]:.2f} {centres[group_name][1]:.2f}) um, "
        f"{len(logic)} logic cells")
    beyond = [f"{logic[index]} {distances[index]:.1f} um" for index in numpy.argsort(-distances)
              if distances[index] > arguments.reach]
    return beyond, distances[worst] - arguments.reach, f"{logic[worst]} at ({x:.2f} {y:.2f}) um", group_name


# Check the reach of the groups as placed
# A group in use still counts here, so that a group missing from the
# layout fails as before.
whole = sorted(complete + in_use)
if whole:
    beyond, _, _, _ = reach(whole, "worst reach" if not used else "worst reach to the groups as placed")
    check(not beyond, f"logic cells beyond {arguments.reach:g} um of a complete group", beyond)
else:
    check(False, "no complete group to measure the reach from")

# Report the reach that a later change has
# A later change takes a complete group, or a spare of a kind that this
# change used from another group, so its wire can exceed the plan. That is
# reported and does not fail the check.
if used and whole:
    kinds_used = sorted({cells[name]["master"] for name in used if name in cells})
    choices = [("complete groups", complete)]
    for master in kinds_used:
        kind = master.replace("sg13g2_", "")
        choices.append((f"an unused {master}", [group_name for group_name in whole
                                                if f"{group_name}_{kind}" not in used]))
    for title, targets in choices:
        if not targets:
            say(f"NOTE no group left with {title}")
            continue
        beyond, excess, place, group_name = reach(targets, f"worst reach to {title}")
        if beyond:
            say(f"NOTE the reach to {title} exceeds the plan by {excess:.1f} um at {place}, which falls to "
                f"{group_name}, and {len(beyond)} logic cells lie beyond {arguments.reach:g} um: "
                f"{offenders(beyond)}")

if failures:
    say(f"FAIL {len(failures)} of the checks failed in {arguments.def_file}")
    sys.exit(1)
if used:
    say(f"PASS {len(complete)} complete groups and {len(in_use)} in use of {len(spares)} spares, {len(used)} used "
        f"as recorded, the others tied, unloaded, off the clock trees and scan chains")
else:
    say(f"PASS {len(groups)} complete groups of {len(spares)} spares, tied, unloaded, off the clock trees "
        f"and scan chains")
