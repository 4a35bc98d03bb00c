# Spare-cell list of a final layout

import argparse
import csv
import re
import sys

COLUMNS = ["instance", "cell", "x_um", "y_um", "orient", "group"]


def fail(message):
    print(f"spare_list: FAIL {message}", flush=True)
    sys.exit(1)


def read_spares(path, prefix):
    """Spare components of a DEF as rows of the list, sorted by name."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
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


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rows = read_spares(arguments.def_file, arguments.prefix)
    if not rows:
        fail(f"no spare cell named {arguments.prefix}* in {arguments.def_file}")
    with open(arguments.output, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    groups = len({row["group"] for row in rows})
    print(f"spare_list: {len(rows)} spares in {groups} groups from {arguments.def_file} to {arguments.output}",
          flush=True)
