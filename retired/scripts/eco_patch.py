#!/usr/bin/env python3
"""Functional ECO patch between two synthesized netlists"""

import argparse
import json
import re
import sys
from collections import defaultdict


# Read the Liberty files
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cells[name] = read_cell(body)
    return cells


def group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    raise ValueError("unbalanced Liberty group")


def read_cell(body):
    sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
    pins = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end() - 1)
        top = strip_groups(pin_body)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", top)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
        clock = re.search(r"\bclock\s*:\s*\"?true", top)
        pins[match.group(2)] = {
            "direction": direction.group(1) if direction else "input",
            "function": function.group(1) if function else None,
            "clock": clock is not None,
        }
    return {"sequential": sequential, "pins": pins}


def strip_groups(body):
    out = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            out.append(character)
    return "".join(out)


# Compile a Liberty function into a function of pin values
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(f"bad function {text}")
        else:
            token = take()
            if token in ("0", "1"):
                node = ("const", int(token))
            elif token in inputs:
                node = ("pin", token)
            else:
                raise ValueError(f"unknown pin {token} in function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"bad function {text}")
    return tree


# Read a gate-level netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;=\[\]:]")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.alias = {}
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            self.read_statement(tokens, library)
        self.build()

    def read_statement(self, tokens, library):
        head = tokens[0]
        if head in ("module", "endmodule", "wire"):
            if head == "endmodule" and len(tokens) > 1:
                self.read_statement(tokens[1:], library)
            return
        if head in ("input", "output"):
            width = None
            names = []
            index = 1
            if tokens[1] == "[":
                width = (int(tokens[2]), int(tokens[4]))
                index = 6
            names = [clean(token) for token in tokens[index:] if token != ","]
            for name in names:
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in bit_range(width)]
                (self.inputs if head == "input" else self.outputs).extend(bits)
            return
        if head == "assign":
            left = clean(tokens[1])
            right = clean(tokens[3])
            self.alias[left] = right
            return
        if head not in library:
            raise ValueError(f"{self.path}: unknown cell {head}")
        name = clean(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                index += 3
                if tokens[index] == "{":
                    nets = []
                    index += 1
                    while tokens[index] != "}":
                        if tokens[index] != ",":
                            nets.append(net_name(tokens[index]))
                        index += 1
                    index += 1
                    width = len(nets)
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - offset}]"] = net
                elif tokens[index] == ")":
                    pins[pin] = None
                else:
                    pins[pin] = net_name(tokens[index])
                    index += 1
            index += 1
        self.instances[name] = (head, pins)

    def build(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                if pin_direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def bit_range(width):
    high, low = width
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def net_name(token):
    if re.match(r"\d+'b[01]$", token):
        return "const:" + token[-1]
    return clean(token)


LIBRARY = {}


def pin_direction(cell, pin):
    pins = LIBRARY[cell]["pins"]
    if pin in pins:
        return pins[pin]["direction"]
    base = pin.split("[")[0]
    if base in pins:
        return pins[base]["direction"]
    raise ValueError(f"unknown pin {cell}/{pin}")


def pin_is_clock(cell, pin):
    pins = LIBRARY[cell]["pins"]
    entry = pins.get(pin) or pins.get(pin.split("[")[0])
    return bool(entry and entry["clock"])


# Give register names without the synthesis suffix
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Name every net that a register, a macro or an input port drives
def boundary_of(netlist, functions):
    boundary = {}
    for port in netlist.inputs:
        boundary[port] = ("port", port)
    for name, (cell, pins) in netlist.instances.items():
        if LIBRARY[cell]["sequential"] or cell not in functions:
            for pin, net in pins.items():
                if net is not None and pin_direction(cell, pin) == "output":
                    boundary[netlist.resolve(net)] = ("cell", register_key(name), pin)
    return boundary


# Collect the fan-in cone of a net up to the boundary
def cone(netlist, net, boundary, functions):
    cells = set()
    inputs = set()
    stack = [netlist.resolve(net)]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in boundary or current.startswith("const:") or current not in netlist.driver:
            inputs.add(current)
            continue
        name, _ = netlist.driver[current]
        cell, pins = netlist.instances[name]
        if cell not in functions:
            inputs.add(current)
            continue
        cells.add(name)
        for pin, input_net in pins.items():
            if input_net is not None and pin_direction(cell, pin) == "input":
                stack.append(netlist.resolve(input_net))
    return cells, inputs


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--changed", required=True, help="register inputs that differ, one a line")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    print("eco_patch: reading the Liberty files")
    LIBRARY.update(read_liberty(arguments.liberty))
    functions = {}
    for cell, entry in LIBRARY.items():
        if entry["sequential"]:
            continue
        inputs = [pin for pin, data in entry["pins"].items() if data["direction"] == "input"]
        outputs = {pin: data["function"] for pin, data in entry["pins"].items()
                   if data["direction"] == "output"}
        if outputs and all(function is not None for function in outputs.values()):
            functions[cell] = {pin: compile_function(function, inputs) for pin, function in outputs.items()}

    print(f"eco_patch: reading {arguments.old}")
    old = Netlist(arguments.old, LIBRARY)
    print(f"eco_patch: reading {arguments.new}")
    new = Netlist(arguments.new, LIBRARY)

    # Read the points whose next state changed
    # The equivalence checker compares the two netlists register by register
    # and lists every register input that differs as REGISTER:data.
    changed = []
    for line in open(arguments.changed):
        point = line.strip()
        if not point:
            continue
        match = re.match(r"(.+):data$", point)
        if not match:
            print(f"eco_patch: FAIL changed point {point} is not a register's data input")
            sys.exit(1)
        name = match.group(1)
        if name not in new.instances or name not in old.instances:
            print(f"eco_patch: FAIL register {name} is not in both netlists")
            sys.exit(1)
        changed.append((register_key(name), "D"))
    if not changed:
        print("eco_patch: FAIL no changed points")
        sys.exit(1)
    new_boundary = boundary_of(new, functions)

    # Take the new netlist's cones of the changed endpoints
    register_names = {register_key(name): name for name in new.instances}
    patch_cells = set()
    patch_inputs = set()
    endpoint_nets = {}
    for key in changed:
        if key[0] == "port":
            print(f"eco_patch: FAIL output port {key[1]} changed, which the patch does not rewire")
            sys.exit(1)
        name = register_names[key[0]]
        net = new.resolve(new.instances[name][1][key[1]])
        endpoint_nets[key] = net
        cells, inputs = cone(new, net, new_boundary, functions)
        patch_cells |= cells
        patch_inputs |= inputs

    # Name the new cells and nets
    cell_names = {name: f"{arguments.prefix}_cell_{index}" for index, name in enumerate(sorted(patch_cells))}
    internal_nets = set()
    for name in patch_cells:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if net is not None and pin_direction(cell, pin) == "output":
                internal_nets.add(new.resolve(net))
    net_names = {net: f"{arguments.prefix}_net_{index}" for index, net in enumerate(sorted(internal_nets))}

    def reference(net):
        if net in net_names:
            return ["new", net_names[net]]
        if net.startswith("const:"):
            raise ValueError(f"constant {net} in the patch")
        key = new_boundary.get(net)
        if key is None:
            raise ValueError(f"net {net} has no driver in the new netlist")
        if key[0] == "port":
            return ["port", key[1]]
        return ["pin", register_names[key[1]], key[2]]

    # Write the patch as Tcl data for the ECO script
    lines = ["# Generated by scripts/eco_patch.py from", f"# {arguments.old}", f"# {arguments.new}", ""]
    lines.append("set ::eco_cells {")
    for name in sorted(patch_cells):
        lines.append(f"    {{{cell_names[name]} {new.instances[name][0]}}}")
    lines.append("}")
    lines.append("set ::eco_nets {")
    for net in sorted(internal_nets):
        lines.append(f"    {net_names[net]}")
    lines.append("}")
    lines.append("set ::eco_connections {")
    for name in sorted(patch_cells):
        cell, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            target = reference(new.resolve(net))
            lines.append("    {" + " ".join([cell_names[name], pin] + [tcl_quote(part) for part in target]) + "}")
    lines.append("}")
    lines.append("set ::eco_endpoints {")
    for key in changed:
        target = reference(endpoint_nets[key])
        lines.append("    {" + " ".join([tcl_quote(register_names[key[0]]), key[1]]
                                        + [tcl_quote(part) for part in target]) + "}")
    lines.append("}")
    open(arguments.tcl, "w").write("\n".join(lines) + "\n")

    registers = sorted({register_names[key[0]] for key in changed})
    report = {
        "old": arguments.old,
        "new": arguments.new,
        "endpoints_changed": [f"{register_names[key[0]]}/{key[1]}" for key in changed],
        "registers_touched": registers,
        "cells_added": len(patch_cells),
        "nets_added": len(internal_nets),
        "boundary_inputs": len(patch_inputs),
    }
    usage = defaultdict(int)
    for name in patch_cells:
        usage[new.instances[name][0]] += 1
    report["cell_usage"] = dict(sorted(usage.items()))
    json.dump(report, open(arguments.report, "w"), indent=2)
    for key in changed:
        print(f"eco_patch: changed {register_names[key[0]]}/{key[1]}")
    print(f"eco_patch: {len(registers)} registers touched, {len(patch_cells)} cells and "
          f"{len(internal_nets)} nets in their cones, {len(patch_inputs)} boundary inputs")


if __name__ == "__main__":
    main()
