#!/usr/bin/env python3
# Power tables of two releases

import argparse
import json
import sys

LEVELS = ["tical", "tical_narrow", "tical_160", "tical_narrow_160"]
CLASSES = ["clock network", "registers", "combinational", "repair buffers"]
UNITS = ["capture", "fft", "peak", "readout", "solver", "coef_out", "regs", "ring_node", "clock trunk"]

# Measures and what they act on
# The expected savings in mW, at 140 and 160 MHz, were worked out from the
# release 1.4 breakdown before each change was made: the registers that a gate
# stops times their power, with an eighth of a leaf buffer for each.
MEASURES = [
    ("register file gate", "units", ["regs"], (1.05, 1.20)),
    ("coefficient gate", "units", ["coef_out"], (0.50, 0.55)),
    ("window port gate", "registers", ["u_fft.window_ram_address", "u_fft.window_ram_write_data",
                                       "u_fft.capture_read_index"], (0.26, 0.30)),
    ("window word gate", "registers", ["u_fft.window_data", "u_fft.window_held", "u_fft.window_older"],
     (0.26, 0.30)),
    ("stage number gate", "registers", ["u_fft.pipe_stage"], (0.13, 0.15)),
    ("capture write gate", "registers", ["u_capture.bus_data", "u_capture.ram0_word", "u_capture.ram1_word"],
     (0.17, 0.20)),
    ("tree slew aim", "classes", ["clock network"], (0.45, 0.50)),
]


def fail(message):
    print(f"power_compare: FAIL {message}")
    sys.exit(1)


def table(rows):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(rows[0][i]).ljust(widths[i]) for i in range(len(widths))).rstrip(), line]
    for row in rows[1:]:
        out.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(widths))).rstrip())
    out.append(line)
    return "\n".join(out)


def load(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        fail(f"a sign-off report has no figure {name}")
    return value


def measure_power(data, kind, names):
    if kind == "units":
        return sum(sum(value for key, value in data["units"].get(name, {}).items() if key != "leakage")
                   for name in names)
    if kind == "classes":
        return sum(data["classes"][name] for name in names)
    missing = [name for name in names if name not in data["register_groups"]]
    if missing and kind == "registers" and len(missing) == len(names):
        fail(f"no register group {missing[0]} in {data['label']}")
    return sum(data["register_groups"].get(name, 0.0) for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="folder of LEVEL.json breakdowns of the old release")
    parser.add_argument("--after", required=True, help="folder of LEVEL.json breakdowns of the new release")
    parser.add_argument("--before-reports", required=True, help="folder of LEVEL/report.json of the old sign-off")
    parser.add_argument("--after-reports", required=True, help="folder of LEVEL/report.json of the new sign-off")
    args = parser.parse_args()

    before = {level: load(f"{args.before}/{level}.json") for level in LEVELS}
    after = {level: load(f"{args.after}/{level}.json") for level in LEVELS}
    before_report = {level: load(f"{args.before_reports}/{level}/report.json") for level in LEVELS}
    after_report = {level: load(f"{args.after_reports}/{level}/report.json") for level in LEVELS}
    print("power_compare: read four levels of each release")

    # Totals, slack and cells
    rows = [["figure"] + [f"``{level}``" for level in LEVELS]]
    for label, key in (("total, mW", "total_mw"), ("SRAMs, mW", "sram_mw"), ("logic, mW", "logic_mw"),
                       ("leakage, mW", "leakage_mw")):
        rows.append([f"{label} 1.4"] + [f"{before[level][key]:.3f}" for level in LEVELS])
        rows.append([f"{label} 1.5"] + [f"{after[level][key]:.3f}" for level in LEVELS])
    rows.append(["logic against 1.4"] + [
        f"{100 * (after[level]['logic_mw'] / before[level]['logic_mw'] - 1):+.1f}%" for level in LEVELS])
    for label, key in (("setup slack, ns", "setup_slack_ns"), ("hold slack, ns", "hold_slack_ns")):
        rows.append([f"{label} 1.4"] + [f"{figure(before_report[level], key):+.3f}" for level in LEVELS])
        rows.append([f"{label} 1.5"] + [f"{figure(after_report[level], key):+.3f}" for level in LEVELS])
    for label, key in (("placed cells", "placed_cells"), ("synthesized cells", "synth_cells")):
        if all(key in before_report[level].get("figures", {}) for level in LEVELS):
            rows.append([f"{label} 1.4"] + [f"{figure(before_report[level], key):,.0f}" for level in LEVELS])
            rows.append([f"{label} 1.5"] + [f"{figure(after_report[level], key):,.0f}" for level in LEVELS])
    print()
    print(table(rows))

    # Classes
    rows = [["class, mW"] + [f"``{level}``" for level in LEVELS]]
    for name in CLASSES:
        rows.append([name] + [f"{before[level]['classes'][name]:.3f} to {after[level]['classes'][name]:.3f}"
                              for level in LEVELS])
    print()
    print(table(rows))

    # Units
    rows = [["unit, mW"] + [f"``{level}``" for level in LEVELS]]
    for name in UNITS:
        cells = []
        for level in LEVELS:
            old = sum(value for key, value in before[level]["units"].get(name, {}).items() if key != "leakage")
            new = sum(value for key, value in after[level]["units"].get(name, {}).items() if key != "leakage")
            cells.append(f"{old:.3f} to {new:.3f}")
        rows.append([name] + cells)
    print()
    print(table(rows))

    # Measures
    rows = [["measure", "expected 140", "measured 140", "expected 160", "measured 160"]]
    for name, kind, groups, expected in MEASURES:
        measured = []
        for level in ("tical", "tical_160"):
            measured.append(measure_power(before[level], kind, groups) - measure_power(after[level], kind, groups))
        rows.append([name, f"{expected[0]:.2f}", f"{measured[0]:.2f}", f"{expected[1]:.2f}",
                     f"{measured[1]:.2f}"])
    print()
    print(table(rows))

    # Gates
    rows = [["gate", "open share 140", "open share 160"]]
    for gate in sorted(after["tical_160"]["gates"]):
        rows.append([f"``{gate.replace('.u_cell', '')}``"] + [
            f"{after[level]['gates'].get(gate, {}).get('open_share', float('nan')):.3f}"
            for level in ("tical", "tical_160")])
    print()
    print(table(rows))

    # Trees
    rows = [["tree of clk"] + [f"``{level}``" for level in LEVELS]]
    for label, key in (("buffers and inverters", "buffers"), ("gates", "gates")):
        rows.append([f"{label} 1.4"] + [str(before[level]["tree"][key]) for level in LEVELS])
        rows.append([f"{label} 1.5"] + [str(after[level]["tree"][key]) for level in LEVELS])
    rows.append(["levels 1.4"] + [f"{before[level]['tree']['min_levels']} to {before[level]['tree']['max_levels']}"
                                  for level in LEVELS])
    rows.append(["levels 1.5"] + [f"{after[level]['tree']['min_levels']} to {after[level]['tree']['max_levels']}"
                                  for level in LEVELS])
    print()
    print(table(rows))
    print("power_compare: done")


if __name__ == "__main__":
    main()
