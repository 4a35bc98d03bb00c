# Hand-off view comparison between releases

import argparse
import bisect
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

from abstract_record import read_record, Unreadable as RecordUnreadable

# Differences up to these count as unchanged
# The models round the capacitance attribute to 0.1 fF, so one rounding step
# stays within the tolerance, with a small margin for the floating-point
# error of the unit conversion.
TIME_TOLERANCE_PS = 1.0
CAPACITANCE_TOLERANCE_FF = 0.1
MARGIN = 1e-6
SHOWN = 6
DBU = 1000
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                           re.S)


class Unreadable(Exception):
    pass


def say(message):
    print(f"compare_views: {message}", flush=True)


def listed(items):
    items = list(items)
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return ", ".join(str(item) for item in items[:SHOWN]) + more


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"missing or empty {path}")
    with open(path, errors="replace") as file:
        return file.read()


def nm(word, path):
    try:
        return round(float(word) * DBU)
    except ValueError:
        raise Unreadable(f"{path}: {word} is not a number")


# LEF reading
# Only the statements that an abstract of this block holds are known, and
# any other one stops the comparison, so that no shape is silently skipped.
def read_lef(path):
    text = read_text(path)
    statements = [line.split() for line in text.splitlines()]
    statements = [words for words in statements if words and not words[0].startswith("#")]
    macros = {}
    macro = pin = port = None
    obstruction = False
    layer = None
    for words in statements:
        keyword = words[0]
        where = f"{path}: cannot read \"{' '.join(words)[:80]}\""
        if macro is None:
            if keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "pins": {}, "obstructions": defaultdict(list),
                         "properties": {}}
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE") \
                    or words == ["END", "UNITS"] or words == ["END", "LIBRARY"]:
                continue
            else:
                raise Unreadable(where)
        elif port is not None:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and layer and words[-1] == ";":
                port.append((layer, keyword, tuple(nm(word, path) for word in words[1:-1])))
            elif keyword == "CLASS":
                continue
            elif words == ["END"]:
                port = None
            else:
                raise Unreadable(where)
        elif pin is not None:
            if keyword == "PORT":
                port = pin["shapes"]
                layer = None
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword.lower()] = words[1]
            elif keyword.startswith("ANTENNA"):
                pin["antenna"][" ".join(word for word in words[:-1] if not re.fullmatch(r"[-0-9.eE+]+", word))] = \
                    float(words[1]) if len(words) > 2 and re.fullmatch(r"[-0-9.eE+]+", words[1]) else words[1]
            elif words == ["END", pin["name"]]:
                macro["pins"][pin["name"]] = pin
                pin = None
            else:
                raise Unreadable(where)
        elif obstruction:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and layer and words[-1] == ";":
                macro["obstructions"][layer].append((keyword, tuple(nm(word, path) for word in words[1:-1])))
            elif words == ["END"]:
                obstruction = False
            else:
                raise Unreadable(where)
        elif keyword == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": None, "shape": None, "shapes": [], "antenna": {}}
        elif keyword == "OBS":
            obstruction = True
            layer = None
        elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
            macro["size"] = (nm(words[1], path), nm(words[3], path))
        elif keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
            macro["properties"][keyword] = " ".join(words[1:])
        elif words == ["END", macro["name"]]:
            macros[macro["name"]] = macro
            macro = None
        else:
            raise Unreadable(where)
    if macro is not None or pin is not None or len(macros) != 1 or None in [m["size"] for m in macros.values()]:
        raise Unreadable(f"{path} holds no single complete MACRO with a SIZE")
    return next(iter(macros.values()))


def region(shapes):
    merged = db.Region()
    for kind, values in shapes:
        if kind == "RECT":
            merged.insert(db.Box(*values))
        else:
            merged.insert(db.Polygon([db.Point(values[index], values[index + 1])
                                      for index in range(0, len(values), 2)]))
    return merged.merged()


def shape_text(layer, kind, values):
    return f"{layer} {kind.lower()} ({' '.join(f'{value / DBU:g}' for value in values)})"


# Sum up the antenna changes by statement
# A value given on the same layer in both is compared as a number, and one
# that moved to another layer is counted apart.
def compare_antenna(previous, current, names):
    pins = defaultdict(set)
    moved = defaultdict(set)
    largest = {}
    for name in names:
        before, after = previous["pins"][name]["antenna"], current["pins"][name]["antenna"]
        for key in sorted(set(before) | set(after)):
            if before.get(key) == after.get(key):
                continue
            statement = key.split()[0]
            pins[statement].add(name)
            if key not in before or key not in after:
                moved[statement].add(name)
            elif isinstance(before[key], float) and isinstance(after[key], float):
                change = after[key] - before[key]
                if abs(change) > abs(largest.get(statement, (0.0,))[0]):
                    largest[statement] = (change, before[key], after[key], name, key.split()[-1])
    for statement in sorted(pins):
        change = largest.get(statement)
        say(f"lef:   {statement}: {len(pins[statement])} pins"
            + (f", largest change {change[0]:+g} ({change[1]:g} to {change[2]:g}) at {change[3]} on {change[4]}"
               if change else "")
            + (f", {len(moved[statement])} pins on other layers" if moved[statement] else ""))
    for name in names[:SHOWN]:
        before, after = previous["pins"][name]["antenna"], current["pins"][name]["antenna"]
        items = [f"{key} {before.get(key, 'none')} became {after.get(key, 'none')}"
                 for key in sorted(set(before) | set(after)) if before.get(key) != after.get(key)]
        say(f"lef:   antenna of {name}: {listed(items)}")


# List the antenna data of a LEF that is compared with a record
def list_antenna(current):
    pins = defaultdict(set)
    largest = {}
    for name, pin in current["pins"].items():
        for key, value in pin["antenna"].items():
            statement = key.split()[0]
            pins[statement].add(name)
            if isinstance(value, float) and value > largest.get(statement, (-1.0,))[0]:
                largest[statement] = (value, name, key.split()[-1])
    carried = set().union(*pins.values()) if pins else set()
    say(f"lef: antenna data on {len(carried)} of {len(current['pins'])} pins, which the record does not hold")
    for statement in sorted(pins):
        value = largest.get(statement)
        say(f"lef:   {statement}: {len(pins[statement])} pins"
            + (f", largest {value[0]:g} at {value[1]} on {value[2]}" if value else ""))


def compare_lef(previous, current, breaks, same_abstract, record=False):
    say(f"lef: macro {previous['name']} against {current['name']}, {len(previous['pins'])} and "
        f"{len(current['pins'])} pins")
    if previous["name"] != current["name"]:
        breaks.append(f"lef macro {previous['name']} became {current['name']}")
    size = [f"{value / DBU:g}" for value in previous["size"] + current["size"]]
    if previous["size"] != current["size"]:
        breaks.append(f"lef size {size[0]} x {size[1]} um became {size[2]} x {size[3]} um")
    else:
        say(f"lef: size {size[0]} x {size[1]} um in both")
    properties = [] if record else sorted(set(previous["properties"]) | set(current["properties"]))
    for key in properties:
        value = previous["properties"].get(key)
        if current["properties"].get(key) != value:
            say(f"lef: {key} {value} became {current['properties'].get(key)}")
            if same_abstract:
                breaks.append(f"lef {key} {value} became {current['properties'].get(key)}")

    # Compare the pins
    # A pin added, removed, turned or moved breaks the top's wiring to it.
    pins = (set(previous["pins"]), set(current["pins"]))
    if pins[0] - pins[1]:
        breaks.append(f"lef pins only in the previous views: {listed(sorted(pins[0] - pins[1]))}")
    if pins[1] - pins[0]:
        breaks.append(f"lef pins only in the current views: {listed(sorted(pins[1] - pins[0]))}")
    moved = []
    antenna = []
    for name in sorted(pins[0] & pins[1]):
        before, after = previous["pins"][name], current["pins"][name]
        for key in ("direction", "use", "shape"):
            if before[key] != after[key]:
                breaks.append(f"lef pin {name} {key} {before[key]} became {after[key]}")
        if sorted(before["shapes"]) != sorted(after["shapes"]):
            gone = [shape_text(*shape) for shape in sorted(set(before["shapes"]) - set(after["shapes"]))]
            new = [shape_text(*shape) for shape in sorted(set(after["shapes"]) - set(before["shapes"]))]
            moved.append(f"{name}: {listed(gone) or 'nothing'} became {listed(new) or 'nothing'}")
        if before["antenna"] != after["antenna"] and not record:
            antenna.append(name)
    for line in moved:
        breaks.append(f"lef pin shapes of {line}")
    if not moved and pins[0] == pins[1]:
        shapes = sum(len(pin["shapes"]) for pin in current["pins"].values())
        say(f"lef: {len(pins[1])} pins with the same direction, use, layers and {shapes} shapes")
    if record:
        list_antenna(current)
    elif antenna:
        say(f"lef: antenna data differ on {len(antenna)} pins: {listed(antenna)}")
    elif same_abstract:
        say(f"lef: antenna data equal on {len(pins[0] & pins[1])} pins")
    if antenna and same_abstract:
        compare_antenna(previous, current, antenna)

    # Compare the obstructions layer by layer
    for layer in sorted(set(previous["obstructions"]) | set(current["obstructions"])):
        before = region(previous["obstructions"].get(layer, []))
        after = region(current["obstructions"].get(layer, []))
        xor = before ^ after
        if xor.is_empty():
            say(f"lef: obstruction {layer}: same, {after.area() / DBU ** 2:.3f} um2")
        else:
            say(f"lef: obstruction {layer}: {before.area() / DBU ** 2:.3f} um2 became {after.area() / DBU ** 2:.3f} "
                f"um2, XOR {xor.area() / DBU ** 2:.3f} um2")
            if same_abstract:
                breaks.append(f"lef obstruction {layer}, XOR {xor.area() / DBU ** 2:.3f} um2")


# Liberty reading into nested groups
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = read_text(path)
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith(("/*", "//")) and token != "\\\n"]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path} ends inside a group")
        position += 1
        return tokens[position - 1]

    def statements(group):
        while position < len(tokens) and tokens[position] != "}":
            name = take()
            separator = take()
            if separator == ":":
                value = []
                while (word := take()) != ";":
                    value.append(word.strip('"'))
                group.attributes[name] = " ".join(value)
            elif separator == "(":
                arguments = []
                while (word := take()) != ")":
                    if word != ",":
                        arguments.append(word.strip('"'))
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(name, arguments)
                    statements(child)
                    if take() != "}":
                        raise Unreadable(f"{path}: group {name} is not closed")
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take()
                    group.attributes[name] = arguments
            else:
                raise Unreadable(f"{path}: cannot read the statement {name} {separator}")

    top = Group("file", [])
    statements(top)
    if position != len(tokens) or len(top.groups) != 1 or top.groups[0].kind != "library":
        raise Unreadable(f"{path} holds no single library group")
    return top.groups[0]


def unit_scale(text, units, path):
    match = re.fullmatch(r"(\d*\.?\d*)\s*([a-zA-Z]+)", text.replace(",", "").replace(" ", "")) if text else None
    if not match or match.group(2).lower() not in units:
        raise Unreadable(f"{path}: cannot read the unit {text!r}")
    return float(match.group(1) or 1) * units[match.group(2).lower()]


def numbers(text, path):
    try:
        return [float(value) for value in text.replace('"', "").split(",") if value.strip()]
    except ValueError:
        raise Unreadable(f"{path}: cannot read the numbers {text[:40]}")


# Reduce a model to its figures in ps, fF and uW
# Each arc is named by its pin, its related pin, its type and, for the
# early clock-to-output arcs, the sdf_cond that marks them.
def liberty_model(path):
    library = read_liberty(path)
    time = unit_scale(library.attributes.get("time_unit"), {"ps": 1, "ns": 1e3, "us": 1e6}, path)
    load = library.attributes.get("capacitive_load_unit")
    capacitance = unit_scale("".join(load) if isinstance(load, list) else load, {"ff": 1, "pf": 1e3}, path)
    power = unit_scale(library.attributes.get("leakage_power_unit"),
                       {"pw": 1e-6, "nw": 1e-3, "uw": 1, "mw": 1e3, "w": 1e6}, path)
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path} holds {len(cells)} cells")
    cell = cells[0]
    try:
        leakage = cell.attributes.get("cell_leakage_power")
        model = {"cell": cell.arguments[0], "area": float(cell.attributes["area"]),
                 "leakage": None if leakage is None else float(leakage) * power, "pins": {}, "arcs": {}}
    except (KeyError, ValueError):
        raise Unreadable(f"{path}: the cell has no area, or a leakage that is not a number")
    axis_scale = {"transition": time, "capacitance": capacitance}
    for pin in cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]:
        name = pin.arguments[0]
        model["pins"][name] = {"direction": pin.attributes.get("direction")}
        for key in ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance"):
            if key in pin.attributes:
                model["pins"][name][key] = float(pin.attributes[key]) * capacitance
        for group in pin.children("timing"):
            arc = (name, group.attributes.get("related_pin", "-"), group.attributes.get("timing_type", "combinational"),
                   "early" if "sdf_cond" in group.attributes else "")
            key = arc
            while key in model["arcs"]:
                key = key[:3] + (key[3] + "+",)
            tables = {}
            for table in group.groups:
                if table.kind not in TABLES:
                    raise Unreadable(f"{path}: arc {' '.join(arc)} holds a {table.kind} group")
                template = templates.get(table.arguments[0]) if table.arguments[0] != "scalar" else Group("", [])
                if template is None:
                    raise Unreadable(f"{path}: no template {table.arguments[0]}")
                axes = []
                for axis in ("1", "2", "3"):
                    variable = template.attributes.get(f"variable_{axis}")
                    if variable is None:
                        continue
                    index = table.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}")
                    scale = next((value for word, value in axis_scale.items() if word in variable), None)
                    if not index or scale is None:
                        raise Unreadable(f"{path}: arc {' '.join(arc)} has no index or unit for {variable}")
                    axes.append((variable, [value * scale for value in numbers(index[0], path)]))
                rows = [[value * time for value in numbers(row, path)] for row in table.attributes.get("values", [])]
                if len(axes) == 1:
                    rows = [[value] for value in rows[0]] if len(rows) == 1 else []
                shape = [len(values) for _, values in axes] + [1, 1]
                if len(axes) > 2 or len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
                    raise Unreadable(f"{path}: a {table.kind} table of {' '.join(arc)} does not fit its index")
                tables[table.kind] = (axes, rows)
            model["arcs"][key] = tables
    return model


# Evaluate a table as Liberty defines it, linear between and beyond points
def segment(index, value):
    if len(index) < 2:
        return 0, 0, 0.0
    position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return position, position + 1, (value - index[position]) / (index[position + 1] - index[position])


def table_at(table, point):
    axes, rows = table
    indexes = [values for _, values in axes] + [[0.0], [0.0]]
    low_row, high_row, row_weight = segment(indexes[0], point[0])
    low_column, high_column, column_weight = segment(indexes[1], point[1])

    def along(row):
        return rows[row][low_column] + column_weight * (rows[row][high_column] - rows[row][low_column])

    return along(low_row) + row_weight * (along(high_row) - along(low_row))


def table_difference(before, after):
    """Largest difference in ps at the index points of either table, or None
    where the tables have other variables."""
    if [variable for variable, _ in before[0]] != [variable for variable, _ in after[0]]:
        return None
    worst = 0.0
    for first, second, sign in ((before, after, 1), (after, before, -1)):
        indexes = [values for _, values in first[0]] + [[0.0], [0.0]]
        for row, first_value in enumerate(indexes[0]):
            for column, second_value in enumerate(indexes[1]):
                difference = sign * (table_at(second, (first_value, second_value)) - first[1][row][column])
                worst = difference if abs(difference) > abs(worst) else worst
    return worst


def compare_liberty(corner, previous, current):
    say(f"{corner}: area {previous['area']:.3f} um2 became {current['area']:.3f} um2 "
        f"({current['area'] - previous['area']:+.3f})")
    leakage = [f"{value:.3f} uW" if value is not None else "none" for value in (previous["leakage"], current["leakage"])]
    if previous["leakage"] and current["leakage"] is not None:
        change = current["leakage"] - previous["leakage"]
        leakage[1] += f" ({change:+.3f} uW, {100 * change / previous['leakage']:+.2f}%)"
    say(f"{corner}: cell_leakage_power {leakage[0]} became {leakage[1]}")

    # Compare every pin's capacitance
    pins = (set(previous["pins"]), set(current["pins"]))
    for side, names in (("previous", pins[0] - pins[1]), ("current", pins[1] - pins[0])):
        if names:
            say(f"{corner}: pins only in the {side} model: {listed(sorted(names))}")
    worst = (0.0, None)
    changed = {}
    for name in sorted(pins[0] & pins[1]):
        before, after = previous["pins"][name], current["pins"][name]
        if before["direction"] != after["direction"]:
            changed.setdefault(name, []).append(f"direction {before['direction']} became {after['direction']}")
        for key in sorted(set(before) | set(after)):
            if key == "direction":
                continue
            if key not in before or key not in after:
                changed.setdefault(name, []).append(f"{key} only in one model")
                continue
            difference = after[key] - before[key]
            if abs(difference) > max(abs(worst[0]), MARGIN):
                worst = (difference, f"{name} {key}")
            if abs(difference) > CAPACITANCE_TOLERANCE_FF + MARGIN:
                changed.setdefault(name, []).append(f"{key} {before[key]:.4f} to {after[key]:.4f} fF")
    say(f"{corner}: pin capacitance of {len(pins[0] & pins[1])} pins, largest difference "
        + (f"{worst[0]:+.4f} fF at {worst[1]}" if worst[1] else "none")
        + f", {len(changed)} pins beyond {CAPACITANCE_TOLERANCE_FF:g} fF")
    for name, items in changed.items():
        say(f"{corner}:   pin {name}: {', '.join(items)}")

    # Compare every arc's tables
    arcs = (set(previous["arcs"]), set(current["arcs"]))
    for side, keys in (("previous", arcs[0] - arcs[1]), ("current", arcs[1] - arcs[0])):
        if keys:
            say(f"{corner}: arcs only in the {side} model: {listed(' '.join(key).strip() for key in sorted(keys))}")
    by_type = defaultdict(lambda: (0.0, None))
    counts = Counter()
    beyond = []
    for key in sorted(arcs[0] & arcs[1]):
        kind = key[2] + (f" ({key[3]})" if key[3] else "")
        counts[kind] += 1
        before, after = previous["arcs"][key], current["arcs"][key]
        arc = f"{key[0]} from {key[1]}, {kind}"
        items = []
        largest = 0.0
        for table in sorted(set(before) | set(after)):
            if table not in before or table not in after:
                items.append(f"{table} only in one model")
                largest = float("inf")
                continue
            difference = table_difference(before[table], after[table])
            if difference is None:
                items.append(f"{table} has other table variables")
                largest = float("inf")
                continue
            if abs(difference) > max(abs(by_type[kind][0]), MARGIN):
                by_type[kind] = (difference, f"{key[0]} from {key[1]} {table}")
            if abs(difference) > TIME_TOLERANCE_PS + MARGIN:
                items.append(f"{table} {difference:+.2f}")
                largest = max(largest, abs(difference))
        if items:
            beyond.append((largest, arc, items))
    for kind in sorted(counts):
        difference, where = by_type[kind]
        say(f"{corner}: {counts[kind]:4d} {kind} arcs, largest difference "
            + (f"{difference:+.3f} ps at {where}" if where else "none"))
    say(f"{corner}: {len(arcs[0] & arcs[1])} arcs compared, {len(beyond)} beyond {TIME_TOLERANCE_PS:g} ps"
        + (", largest first, in ps:" if beyond else ""))
    for largest, arc, items in sorted(beyond, key=lambda item: (-item[0], item[1])):
        say(f"{corner}:   {arc}: {', '.join(items)}")


# Netlist reading
# Each connection is a pin of an instance, with the position of the bit in a
# concatenation, and each net is the set of connections that it reaches.
def read_netlist(path):
    text = read_text(path)
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = {"module": None, "ports": [], "nets": set(), "assigns": set(), "instances": {},
               "connections": defaultdict(set)}
    statement = []
    for token in tokens:
        if token == "endmodule":
            continue
        if token != ";":
            statement.append(token)
            continue
        read_statement(netlist, statement, path)
        statement = []
    if statement or netlist["module"] is None:
        raise Unreadable(f"{path}: no module, or text after the last statement")
    return netlist


def net_bits(words, path):
    words = [word for word in words if word not in ("{", "}")]
    bits = []
    index = 0
    while index < len(words):
        if words[index] == ",":
            index += 1
            continue
        name = words[index].lstrip("\\")
        if words[index + 1:index + 2] == ["["] and index + 3 < len(words) and words[index + 3] == "]":
            name += f"[{words[index + 2]}]"
            index += 3
        elif words[index + 1:index + 2] == ["["]:
            raise Unreadable(f"{path}: cannot read the connection {' '.join(words)[:60]}")
        bits.append(name)
        index += 1
    return bits


def read_statement(netlist, words, path):
    if not words:
        return
    keyword = words[0]
    if keyword == "module":
        netlist["module"] = words[1]
        netlist["ports"] = [word.lstrip("\\") for word in words[3:-1] if word != ","]
    elif keyword in ("input", "output", "inout", "wire"):
        width = ""
        names = words[1:]
        if names and names[0] == "[":
            end = names.index("]")
            width = "".join(names[:end + 1])
            names = names[end + 1:]
        netlist["nets"].update(f"{name.lstrip(chr(92))}{width}" for name in names if name != ",")
    elif keyword == "assign":
        netlist["assigns"].add(" ".join(word.lstrip("\\") for word in words[1:]))
    elif len(words) >= 4 and words[2] == "(" and words[-1] == ")":
        instance = words[1].lstrip("\\")
        netlist["instances"][instance] = words[0]
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise Unreadable(f"{path}: cannot read the instance {instance}")
            pin = words[index + 1].lstrip("\\")
            depth = 0
            end = index + 2
            while end < len(words):
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                if depth == 0:
                    break
                end += 1
            for position, net in enumerate(net_bits(words[index + 3:end], path)):
                netlist["connections"][net].add((instance, pin, position))
            index = end + 1
    else:
        raise Unreadable(f"{path}: cannot read \"{' '.join(words[:8])}\"")


def compare_netlists(previous, current):
    masters = (Counter(previous["instances"].values()), Counter(current["instances"].values()))
    say(f"netlist: {len(previous['instances'])} instances became {len(current['instances'])}, "
        f"{len(previous['nets'])} declared nets became {len(current['nets'])}")
    counts = [f"{master} {masters[0][master]} to {masters[1][master]}"
              for master in sorted(set(masters[0]) | set(masters[1])) if masters[0][master] != masters[1][master]]
    say(f"netlist: cell count changed for {len(counts)} masters" + (f": {', '.join(counts)}" if counts else ""))
    if previous["ports"] != current["ports"]:
        say("netlist: the port list changed")
    instances = (set(previous["instances"]), set(current["instances"]))
    for side, names in (("previous", instances[0] - instances[1]), ("current", instances[1] - instances[0])):
        if names:
            say(f"netlist: {len(names)} instances only in the {side} netlist: {listed(sorted(names))}")
    swapped = sorted(name for name in instances[0] & instances[1]
                     if previous["instances"][name] != current["instances"][name])
    if swapped:
        say(f"netlist: {len(swapped)} instances changed master: {listed(swapped)}")
    for side, nets in (("previous", previous["nets"] - current["nets"]), ("current", current["nets"] - previous["nets"])):
        if nets:
            say(f"netlist: {len(nets)} nets only in the {side} netlist: {listed(sorted(nets))}")
    rewired = sorted(net for net in set(previous["connections"]) & set(current["connections"])
                     if previous["connections"][net] != current["connections"][net])
    say(f"netlist: {len(rewired)} nets of both netlists connect other pins" + (f": {listed(rewired)}" if rewired else ""))
    assigns = previous["assigns"] ^ current["assigns"]
    if assigns:
        say(f"netlist: {len(assigns)} assignments differ: {listed(sorted(assigns))}")


# Take the abstract of a release record as the previous LEF
# The record holds no properties, shape classes or antenna data, so those
# are not compared.
def record_lef(record):
    pins = {name: {"name": name, "direction": pin["direction"], "use": pin["use"], "shape": None,
                   "shapes": pin["shapes"], "antenna": {}} for name, pin in record["lef_pins"].items()}
    obstructions = defaultdict(list)
    for layer, kind, values in record["obstructions"]:
        obstructions[layer].append((kind, values))
    return {"name": record["macro"], "size": record["size"], "pins": pins, "obstructions": obstructions,
            "properties": {}}


parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--previous", help="hand-off folder of the previous release")
source.add_argument("--record", help="abstract record of the previous release, which holds no models or netlist")
parser.add_argument("--current", required=True, help="hand-off folder of this release")
parser.add_argument("--corners", nargs="+", default=[])
parser.add_argument("--same-abstract", action="store_true",
                    help="fail on any difference of the LEF's size, pins, properties or obstructions, "
                         "and report its antenna data pin by pin")
args = parser.parse_args()
if args.previous and not args.corners:
    parser.error("--previous needs --corners")

# Read every view first
# A view that is missing or cannot be read stops the comparison with exit 2.
say(f"previous {args.previous or args.record}")
say(f"current {args.current}")
try:
    if args.record:
        lefs = [record_lef(read_record(args.record)), read_lef(os.path.join(args.current, "tical.lef"))]
        models = {}
        netlists = None
    else:
        lefs = [read_lef(os.path.join(folder, "tical.lef")) for folder in (args.previous, args.current)]
        models = {corner: [liberty_model(os.path.join(folder, f"tical_{corner}.lib"))
                           for folder in (args.previous, args.current)] for corner in args.corners}
        netlists = [read_netlist(os.path.join(folder, "tical.v")) for folder in (args.previous, args.current)]
except (Unreadable, RecordUnreadable) as error:
    say(f"FAIL {error}")
    sys.exit(2)

breaks = []
same_abstract = args.same_abstract or bool(args.record)
compare_lef(*lefs, breaks, same_abstract, record=bool(args.record))
for corner, (previous, current) in models.items():
    compare_liberty(corner, previous, current)
if netlists:
    compare_netlists(*netlists)
for line in breaks:
    say(f"FAIL {line}")
if args.record:
    say(f"{'FAIL' if breaks else 'PASS'} {len(breaks)} differences in the LEF size, pins or obstructions "
        f"against the record; antenna data are listed only")
else:
    say(f"{'FAIL' if breaks else 'PASS'} {len(breaks)} differences in the LEF "
        f"{'size, pins, properties or obstructions' if same_abstract else 'size or pins'}; "
        f"antenna data, timing and netlist differences are reported only")
sys.exit(1 if breaks else 0)
