# Spare-cell list of a final layout

import argparse
import csv
import json
import re
import sys

COLUMNS = ["instance", "cell", "x_um", "y_um", "orient", "group"]
USE_COLUMNS = ["used", "drives"]


def fail(message):
    print(f"spare_list: FAIL {message}", flush=True)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_spares(text, path, prefix):
    """Spare components of a DEF as rows of the list, sorted by name."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"no UNITS or COMPONENTS in {path}")
    units = int(units.group(1))
    group_name = re.compile(rf"({re.escape(prefix)}g\d+)_")
    rows = []
    for entry in re.findall(r"^\s*- (.*?) ;\s*$", section.group(1), re.M | re.S):
        fields = entry.split()
        if not fields or not fields[0].startswith(prefix):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        group = group_name.match(fields[0])
        if len(fields) < 2 or not place or not group:
            fail(f"spare {fields[0]} in {path} is not placed or names no group")
        rows.append({"instance": fields[0], "cell": fields[1],
                     "x_um": f"{int(place.group(1)) / units:.3f}", "y_um": f"{int(place.group(2)) / units:.3f}",
                     "orient": place.group(3), "group": group.group(1)})
    return sorted(rows, key=lambda row: row["instance"])


def read_pin_nets(text, path, instances):
    """Net of every pin of the given instances, from the DEF's NETS section."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"no NETS in {path}")
    pin_nets = {}
    name = None
    for line in section.group(1).splitlines():
        if line.startswith("    - "):
            fields = line.split(None, 2)
            name = fields[1]
            line = fields[2] if len(fields) > 2 else ""
        elif name is None:
            continue
        head = re.split(r"(?:^|\s)\+\s", line, maxsplit=1)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
            if instance in instances:
                pin_nets[(instance, pin)] = name
        if len(head) > 1 or line.rstrip().endswith(";"):
            name = None
    return pin_nets


def read_outputs(paths):
    """Output pins of every LEF macro."""
    outputs = {}
    for path in paths:
        for master, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", read_text(path), re.M | re.S):
            outputs[master] = [pin for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$",
                                                                    body, re.M | re.S)
                               if re.search(r"^\s*DIRECTION OUTPUT\b", pin_body, re.M)]
    if not outputs:
        fail(f"no MACRO in {' '.join(paths)}")
    return outputs


def read_record(path):
    try:
        record = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    if not isinstance(record, dict) or not isinstance(record.get("release"), str) \
            or not isinstance(record.get("used"), list):
        fail(f"{path} holds no \"release\" or no list \"used\"")
    for entry in record["used"]:
        if (not isinstance(entry, dict) or not isinstance(entry.get("instance"), str)
                or not isinstance(entry.get("cell"), str) or not isinstance(entry.get("pins"), dict)):
            fail(f"{path}: a used spare needs an instance, a cell and pins with their nets: {entry}")
    return record


# Mark the spares that the change record names
# The record must match the layout pin by pin, so a record of another
# outline or of an older layout stops the list instead of mislabelling it.
def mark_used(rows, record, record_path, text, def_path, outputs):
    spares = {row["instance"]: row for row in rows}
    used = {entry["instance"]: entry for entry in record["used"]}
    unknown = sorted(set(used) - set(spares))
    if unknown:
        fail(f"{record_path} names spares that {def_path} does not hold: {', '.join(unknown)}")
    pin_nets = read_pin_nets(text, def_path, set(used))
    for row in rows:
        row.update({"used": "", "drives": ""})
    for name, entry in sorted(used.items()):
        row = spares[name]
        if row["cell"] != entry["cell"]:
            fail(f"{name} is a {row['cell']} in {def_path}, recorded as {entry['cell']}")
        if row["cell"] not in outputs or not outputs[row["cell"]]:
            fail(f"no output pin of {row['cell']} in the LEF")
        wrong = [f"{pin} on {pin_nets.get((name, pin), 'no net')}, recorded on {net}"
                 for pin, net in sorted(entry["pins"].items()) if pin_nets.get((name, pin)) != net]
        if wrong:
            fail(f"{name} in {def_path} does not match {record_path}: {'; '.join(wrong)}")
        driven = [pin_nets.get((name, pin)) for pin in outputs[row["cell"]]]
        if None in driven:
            fail(f"the output of the used spare {name} is open in {def_path}")
        row.update({"used": record["release"], "drives": " ".join(driven)})
        print(f"spare_list: {name} used in release {record['release']}, drives {' '.join(driven)}", flush=True)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--record", help="change record of a metal-only release that used spares")
    parser.add_argument("--lef", nargs="+", help="cell LEFs, for the output pins of used spares")
    arguments = parser.parse_args()
    if arguments.record and not arguments.lef:
        parser.error("--record needs --lef")

    text = read_text(arguments.def_file)
    rows = read_spares(text, arguments.def_file, arguments.prefix)
    if not rows:
        fail(f"no spare cell named {arguments.prefix}* in {arguments.def_file}")
    columns = COLUMNS
    if arguments.record:
        record = read_record(arguments.record)
        mark_used(rows, record, arguments.record, text, arguments.def_file, read_outputs(arguments.lef))
        columns = COLUMNS + USE_COLUMNS
    with open(arguments.output, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    groups = len({row["group"] for row in rows})
    used = f", {sum(bool(row['used']) for row in rows)} used," if arguments.record else ""
    print(f"spare_list: {len(rows)} spares in {groups} groups{used} from {arguments.def_file} to {arguments.output}",
          flush=True)
