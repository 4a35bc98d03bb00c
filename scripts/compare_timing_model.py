# Timing model check against the block's own timing

import argparse
import bisect
import os
import re
import sys

# Tolerance on every compared figure, in ns
# The integration notes, section Checking the views, derive it.
TOLERANCE = 0.010

CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_PIN_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
STA_ROLES = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def fail(message):
    print(f"compare_timing_model: FAIL {message}", flush=True)
    sys.exit(1)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


# Read the Liberty file into nested groups
# Simple and complex attributes both land in the attributes, the complex ones
# (index_1, values) as their argument lists.
def read_liberty(path):
    with open(path) as file:
        tokens = [token for token in TOKEN.findall(file.read())
                  if not token.startswith(("/*", "//")) and token != "\\\n"]
    position = 0

    def peek():
        if position >= len(tokens):
            fail(f"{path} ends inside a group")
        return tokens[position]

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def statements(group):
        while position < len(tokens) and tokens[position] != "}":
            name = take()
            separator = take()
            if separator == ":":
                value = []
                while peek() != ";":
                    value.append(unquote(take()))
                take()
                group.attributes[name] = " ".join(value)
            elif separator == "(":
                arguments = []
                while peek() != ")":
                    word = take()
                    if word != ",":
                        arguments.append(unquote(word))
                take()
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(name, arguments)
                    statements(child)
                    if take() != "}":
                        fail(f"{path}: group {name} is not closed")
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take()
                    group.attributes[name] = arguments
            else:
                fail(f"{path}: cannot read the statement {name} {separator}")

    top = Group("file", [])
    statements(top)
    if position != len(tokens) or len(top.groups) != 1:
        fail(f"{path}: stray text after the library group")
    return top.groups[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


# Evaluate a table as Liberty defines it
# The value is interpolated linearly between the two nearest index points on
# each axis, and extrapolated from the two outermost points beyond the index.
def segment(index, value):
    if len(index) < 2:
        return 0, 0, 0.0
    position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return position, position + 1, (value - index[position]) / (index[position + 1] - index[position])


def table_value(table, templates, conditions):
    rows = [numbers(row) for row in table.attributes["values"]]
    if table.arguments[0] == "scalar":
        return rows[0][0]
    template = templates[table.arguments[0]]
    axes = []
    for axis in ("1", "2"):
        variable = template.attributes.get(f"variable_{axis}")
        if variable is None:
            continue
        if variable not in conditions:
            fail(f"no condition for the table variable {variable}")
        index = table.attributes.get(f"index_{axis}") or template.attributes[f"index_{axis}"]
        axes.append((numbers(index[0]), conditions[variable]))
    if len(axes) == 1:
        rows = [[value] for value in rows[0]]
        axes.append(([0.0], 0.0))
    if len(rows) != len(axes[0][0]) or any(len(row) != len(axes[1][0]) for row in rows):
        fail(f"a {table.kind} table does not fit its index")
    low_row, high_row, row_weight = segment(*axes[0])
    low_column, high_column, column_weight = segment(*axes[1])

    def along_row(row):
        return rows[row][low_column] + column_weight * (rows[row][high_column] - rows[row][low_column])

    return along_row(low_row) + row_weight * (along_row(high_row) - along_row(low_row))


# Read the constraints that the model session read
# Only the commands that the flow writes are known. Any other command could
# change the timing in a way that the comparison does not follow, so it fails.
def read_constraints(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    constraints = {"uncertainty": {}, "derate": {}, "load": {}, "input_clock": {}, "case": {},
                   "false_hold_ports": set(), "false_hold_clocks": set(), "false_to_ports": set(),
                   "bounded_ports": set(), "bounded_clocks": set(), "bounded_cells": set()}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        start = re.search(r" -from (.*?)(?= -to |$)", line)
        end = re.search(r" -to (.*)$", line)
        from_ports = set(re.findall(r"get_ports \{([^}]+)\}", start.group(1))) if start else set()
        from_clocks = re.findall(r"get_clocks \{([^}]+)\}", start.group(1)) if start else []
        to_ports = set(re.findall(r"get_ports \{([^}]+)\}", end.group(1))) if end else set()
        to_clocks = re.findall(r"get_clocks \{([^}]+)\}", end.group(1)) if end else []
        if command in ("create_clock", "current_design", "set_propagated_clock", "set_output_delay"):
            continue
        elif command == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([-0-9.]+) (\w+)", line)
            if not match:
                fail(f"cannot read \"{line}\"")
            constraints["uncertainty"][(match.group(3), match.group(1))] = float(match.group(2))
        elif command == "set_timing_derate":
            match = re.fullmatch(r"set_timing_derate -(early|late)( -cell_delay)? ([0-9.]+)", line)
            if not match:
                fail(f"cannot read \"{line}\"")
            constraints["derate"][match.group(1)] = float(match.group(3))
        elif command == "set_load":
            match = re.fullmatch(r"set_load -pin_load ([0-9.]+) \[get_ports \{([^}]+)\}\]", line)
            if not match:
                fail(f"cannot read \"{line}\"")
            constraints["load"][match.group(2)] = float(match.group(1))
        elif command == "set_input_delay":
            match = re.search(r"-clock \[get_clocks \{(\w+)\}\].* \[get_ports \{([^}]+)\}\]$", line)
            if not match:
                fail(f"cannot read \"{line}\"")
            constraints["input_clock"].setdefault(match.group(2), set()).add(match.group(1))
        elif command == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis (\S+) \[get_ports \{([^}]+)\}\]", line)
            if not match:
                fail(f"cannot read \"{line}\"")
            constraints["case"][match.group(2)] = match.group(1)
        elif command == "set_false_path" and " -hold" in line and from_ports and not end:
            constraints["false_hold_ports"].update(from_ports)
        elif command == "set_false_path" and " -hold" in line and len(from_clocks) == len(to_clocks) == 1:
            constraints["false_hold_clocks"].add((from_clocks[0], to_clocks[0]))
        elif command == "set_false_path" and to_ports and not start and " -hold" not in line:
            constraints["false_to_ports"].update(to_ports)
        elif command == "set_max_delay" and from_ports and not end:
            constraints["bounded_ports"].update(from_ports)
        elif command == "set_max_delay" and len(from_clocks) == len(to_clocks) == 1:
            constraints["bounded_clocks"].add((from_clocks[0], to_clocks[0]))
        elif (command == "set_max_delay" and len(from_clocks) == 1 and end and not to_ports
              and re.search(r"get_(cells|pins) ", end.group(1))):
            # Bounds on internal registers, such as the handshake synchronizers,
            # touch no port and leave the port timing alone
            constraints["bounded_cells"].add(from_clocks[0])
        else:
            fail(f"the comparison cannot follow \"{line}\"")
    for mode in ("early", "late"):
        if mode not in constraints["derate"]:
            fail(f"{path} sets no {mode} derate")
    return constraints


# Read the port timing that the reference session wrote
def read_port_timing(path):
    timing = {"corner": None, "clocks": {}, "slews": {}, "inputs": [], "outputs": []}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "corner" and len(words) == 2:
                timing["corner"] = words[1]
            elif words[0] == "clock" and len(words) == 4:
                timing["clocks"][words[1]] = (words[2], float(words[3]))
            elif words[0] == "slew" and len(words) == 6:
                timing["slews"][words[1]] = [float(value) for value in words[2:]]
            elif words[0] == "input" and len(words) == 9:
                timing["inputs"].append(words[1:7] + [float(words[7]), float(words[8])])
            elif words[0] == "output" and len(words) == 6:
                timing["outputs"].append(words[1:5] + [float(words[5])])
            else:
                fail(f"{path}: cannot read \"{line.strip()}\"")
    if timing["corner"] is None or not timing["clocks"] or not timing["outputs"]:
        fail(f"{path} holds no corner, clock or output")
    return timing


def slew(timing, port, check, transition):
    values = timing["slews"].get(port, [0.0, 0.0, 0.0, 0.0])
    return values[(0 if check == "max" else 2) + (0 if transition == "rise" else 1)]


def add_figure(figures, key, value):
    if key in figures:
        fail(f"the model gives {' '.join(key)} twice")
    figures[key] = value


# Evaluate the model's arcs at the constraints' slews and loads
# Two clock-to-output groups stand for each clock, the early one marked by
# an sdf_cond. A top counts the output pin's own capacitance into the load,
# and the model's load axis starts there. The model holds these delays
# without the constraints' derate, which a top applies to them as to every
# cell arc, so they are scaled by it. The setup and hold tables already hold
# the block's derated paths.
def model_figures(library, timing, constraints):
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"the model holds {len(cells)} cells")
    figures = {}
    arcs = 0
    clock_pins = []
    buses = cells[0].children("bus")
    if any(bus.children("timing") for bus in buses):
        fail("the model gives a bus arcs of its own")
    for pin in cells[0].children("pin") + [pin for bus in buses for pin in bus.children("pin")]:
        port = pin.arguments[0]
        groups = pin.children("timing")
        if pin.attributes.get("clock") == "true":
            clock_pins.append(port)
            if any(group.attributes.get("timing_type") not in CLOCK_PIN_TYPES for group in groups):
                fail(f"the clock pin {port} has arcs to other pins")
            continue
        edges = {}
        for group in groups:
            arcs += 1
            kind = group.attributes.get("timing_type")
            clock = group.attributes.get("related_pin")
            if kind in CHECK_TYPES:
                check = CHECK_TYPES[kind]
                limit = "max" if check == "setup" else "min"
                for transition in ("rise", "fall"):
                    for table in group.children(f"{transition}_constraint"):
                        conditions = {"related_pin_transition": slew(timing, clock, limit, "rise"),
                                      "constrained_pin_transition": slew(timing, port, limit, transition)}
                        add_figure(figures, (port, clock, check, transition),
                                   table_value(table, templates, conditions))
            elif kind == "rising_edge":
                edges.setdefault(clock, []).append(group)
            else:
                fail(f"the model's arc {kind} at {port} has no counterpart in the comparison")
        for clock, pair in edges.items():
            early = [group for group in pair if "sdf_cond" in group.attributes]
            late = [group for group in pair if "sdf_cond" not in group.attributes]
            if len(pair) == 1:
                early = late = pair
            elif len(early) != 1 or len(late) != 1:
                fail(f"cannot tell the early from the late clock-to-output arc of {port}")
            for check, group, derate in (("max", late[0], constraints["derate"]["late"]),
                                         ("min", early[0], constraints["derate"]["early"])):
                for transition in ("rise", "fall"):
                    capacitance = float(pin.attributes.get(f"{transition}_capacitance",
                                                           pin.attributes.get("capacitance", "0")))
                    conditions = {"input_net_transition": slew(timing, clock, check, "rise"),
                                  "total_output_net_capacitance":
                                      capacitance + constraints["load"].get(port, 0.0)}
                    for table in group.children(f"cell_{transition}"):
                        add_figure(figures, (port, clock, check, transition),
                                   derate * table_value(table, templates, conditions))
    return figures, arcs, clock_pins


# Derive the same figures from the block's timing
# The arrival at an input is its input delay plus the clock arrival at the
# reference pin, and the slack is that of the worst check from the port. The
# capturing edge is one period after the launching one for setup and the
# same edge for hold, and the model leaves the uncertainty to the top:
#   setup = period - setup uncertainty - (arrival + slack)
#   hold  = arrival - slack - hold uncertainty
# An output's figure is its arrival, counted from the clock edge at the port.
def block_figures(timing, constraints):
    figures = {}
    others = {}
    for port, check, transition, clock, kind, role, slack, arrival in timing["inputs"]:
        source, period = timing["clocks"].get(clock, ("-", None))
        quantity = STA_ROLES.get(role, role)
        if kind != "clocked" or role not in STA_ROLES:
            others[(port, source, quantity, transition)] = kind.replace("_", " ")
            continue
        uncertainty = constraints["uncertainty"].get((clock, quantity), 0.0)
        if quantity == "setup":
            value = period - uncertainty - (arrival + slack)
        else:
            value = arrival - slack - uncertainty
        figures[(port, source, quantity, transition)] = value
    for port, check, transition, source, arrival in timing["outputs"]:
        figures[(port, source, check, transition)] = arrival
    return figures, others


# Name the constraints that leave a port or arc without a counterpart
def reason(key, constraints, clock_names):
    port, clock, check = key[0], key[1], key[2]
    if port in constraints["case"]:
        return f"held at {constraints['case'][port]} by set_case_analysis"
    if check == "hold" and port in constraints["false_hold_ports"]:
        return "asynchronous reset without a hold check (set_false_path -hold)"
    if port in constraints["bounded_ports"]:
        return "asynchronous reset bounded by set_max_delay, not by a clock check"
    for launch in constraints["input_clock"].get(port, ()):
        if clock_names.get(clock) not in (None, launch):
            crossing = (launch, clock_names[clock])
            if check == "hold" and crossing in constraints["false_hold_clocks"]:
                return f"input delay on {launch}, and {launch} to {crossing[1]} has no hold check"
            if check == "setup" and crossing in constraints["bounded_clocks"]:
                return f"input delay on {launch}, and {launch} to {crossing[1]} is bounded by set_max_delay"
    return None


def compare_corner(corner, views, work, failures, table):
    model_path = os.path.join(views, f"tical_{corner}.lib")
    timing_path = os.path.join(work, f"port_timing_{corner}.txt")
    constraints_path = os.path.join(work, "tical_model.sdc")
    for path in (model_path, timing_path, constraints_path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty {path}")
    print(f"compare_timing_model: {corner}: reading {os.path.basename(model_path)} and "
          f"{os.path.basename(timing_path)}", flush=True)
    timing = read_port_timing(timing_path)
    if timing["corner"] != corner:
        fail(f"{timing_path} is of the corner {timing['corner']}")
    constraints = read_constraints(constraints_path)
    model, arcs, clock_pins = model_figures(read_liberty(model_path), timing, constraints)
    block, others = block_figures(timing, constraints)
    clock_names = {source: name for name, (source, _) in timing["clocks"].items()}
    count = len(failures)
    compared = {}
    worst = (0.0, None)
    for key in sorted(set(model) & set(block)):
        difference = model[key] - block[key]
        table.append(f"{corner},{','.join(key)},{model[key]:.5f},{block[key]:.5f},{difference:+.5f}")
        compared[key[0]] = compared.get(key[0], 0) + 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > TOLERANCE:
            failures.append(f"{corner} {' '.join(key)}: model {model[key]:.4f} ns, block {block[key]:.4f} ns, "
                            f"difference {difference:+.4f} ns beyond {TOLERANCE:.3f} ns")
    if not compared:
        failures.append(f"{corner}: no figure of the model has a counterpart in the block's timing")
    unmatched = [("model", key) for key in sorted(set(model) - set(block))]
    unmatched += [("block", key) for key in sorted(set(block) - set(model))]
    unmatched += [(f"block {kind}", key) for key, kind in sorted(others.items())]
    explained = {}
    for side, key in unmatched:
        why = reason(key, constraints, clock_names)
        if why is None:
            failures.append(f"{corner} {' '.join(key)}: only the {side} times it")
        else:
            explained.setdefault((key[0], why), []).append(f"{side} {key[2]} {key[3]} {key[1]}")
    ports = set(timing["slews"]) | {output[0] for output in timing["outputs"]}
    for port in sorted(ports - set(compared) - set(clock_pins) - {key[0] for key in explained}):
        why = reason((port, None, None), constraints, clock_names)
        if why is None:
            failures.append(f"{corner} {port}: no figure compared, and no constraint explains why")
        else:
            explained[(port, why)] = ["no arc"]
    for (port, why), items in sorted(explained.items()):
        print(f"compare_timing_model: {corner}: not compared {port} ({', '.join(items)}): {why}", flush=True)
    false_paths = sorted(set(compared) & constraints["false_to_ports"])
    if false_paths:
        print(f"compare_timing_model: {corner}: {', '.join(false_paths)} end false paths in the constraints, "
              f"so their arrivals are compared without a check", flush=True)
    worst_text = (f"{worst[0]:+.4f} ns at {' '.join(worst[1])}" if worst[1] else "none")
    print(f"compare_timing_model: {corner}: {len(compared)} ports compared, {sum(compared.values())} figures "
          f"from {arcs} arcs, clock pins {', '.join(clock_pins)} not compared; worst difference {worst_text}",
          flush=True)
    for failure in failures[count:]:
        print(f"compare_timing_model: FAIL {failure}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--table", help="write every compared figure to this CSV file")
args = parser.parse_args()

failures = []
table = ["corner,port,clock,quantity,transition,model_ns,block_ns,difference_ns"]
for corner in args.corners:
    compare_corner(corner, args.views, args.work, failures, table)
if args.table:
    with open(args.table, "w") as file:
        file.write("\n".join(table) + "\n")
print(f"compare_timing_model: {len(args.corners)} corners, tolerance {TOLERANCE:.3f} ns, "
      f"{len(failures)} failures", flush=True)
sys.exit(1 if failures else 0)
