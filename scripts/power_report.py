#!/usr/bin/env python3
"""Workload power of vashka_src by class: clock trees, registers, combinational logic, macros."""

import argparse
import json
import math
import sys
import tomllib
from pathlib import Path

CLASSES = {"clock": "clock trees", "register": "registers", "logic": "combinational logic",
           "macro": "macros"}
GROUPS = {"divider": "dividers and muxes", "divider_logic": "dividers and muxes",
          "mux": "dividers and muxes", "tree": "tree buffers", "other": "other", "-": None}
CLOCK_PARTS = ("dividers and muxes", "tree buffers", "other")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLASS_COLUMNS = ("instance", "cell", "liberty", "class", "group", "ports")
CLOCK_PORTS = ("clk_f", "scan_clk")
TOLERANCE_MW = 0.01


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def signed(value):
    return f"{round(value, 4) + 0.0:+.4f}"


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} not found")
    lines = path.read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != columns:
        fail(f"{path} does not begin with the header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"cannot read line {number} of {path}: {line[:120]}")
        rows.append((number, fields))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_power(path):
    power = {}
    for number, fields in read_table(path, POWER_COLUMNS):
        name, cell = fields[:2]
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"cannot read line {number} of {path}: {' '.join(fields)}")
        if not all(math.isfinite(value) for value in values):
            fail(f"line {number} of {path} has a power that is not a number")
        internal, switching, leakage, total = values
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            fail(f"line {number} of {path}: the total is not the sum of its parts")
        if name in power:
            fail(f"{name} is listed twice in {path} (line {number})")
        power[name] = (cell, values)
    return power


def read_classes(path):
    classes = {}
    for number, fields in read_table(path, CLASS_COLUMNS):
        name, cell, liberty, kind, group, ports = fields
        if liberty not in ("0", "1") or kind not in CLASSES or group not in GROUPS \
                or (kind == "clock") != (group != "-") \
                or (ports != "-" and not set(ports.split(",")) <= set(CLOCK_PORTS)):
            fail(f"cannot read line {number} of {path}: {' '.join(fields)}")
        if name in classes:
            fail(f"{name} is classified twice in {path} (line {number})")
        classes[name] = (cell, liberty == "1", kind, group, ports)
    return classes


def read_figures(path):
    if not path.is_file():
        fail(f"{path} not found")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"cannot read the figures of {path} ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return figures


def read_macro_figures(path):
    if not path.is_file():
        fail(f"{path} not found")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot read {path} ({error})")
    section = limits.get("power", {}).get("macro_mw")
    if not isinstance(section, dict) or not section:
        fail(f"{path} has no [power.macro_mw] section")
    return section


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--classes", type=Path, required=True)
    parser.add_argument("--run", type=Path, required=True)
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    power_table = arguments.run / "power" / "instances.tsv"
    power = read_power(power_table)
    classes = read_classes(arguments.classes)
    figures = read_figures(arguments.run / "report.json")
    macro_mw = read_macro_figures(arguments.limits)

    # Every row classified once, every Liberty instance measured
    unclassified = sorted(set(power) - set(classes))
    if unclassified:
        fail(f"{power_table} has {plural(len(unclassified), 'instance')} that the database does not, "
             f"first {' '.join(unclassified[:5])}")
    unmeasured = sorted(name for name, (_, liberty, *_) in classes.items()
                        if liberty and name not in power)
    if unmeasured:
        fail(f"{power_table} lacks {plural(len(unmeasured), 'instance')} of the database with a "
             f"Liberty cell, first {' '.join(unmeasured[:5])}")
    for name, (cell, _) in power.items():
        if classes[name][0] != cell:
            fail(f"{name} is a {cell} in {power_table} but a {classes[name][0]} in the database")

    # Sums in mW: internal, switching, leakage, total, and instance counts
    def empty():
        return [0.0, 0.0, 0.0, 0.0, 0]

    sums = {kind: empty() for kind in CLASSES}
    parts = {part: empty() for part in CLOCK_PARTS}
    groups = {group: empty() for group in GROUPS}
    scan_only = empty()
    stated = {}
    for name, (cell, values) in power.items():
        _, _, kind, group, ports = classes[name]
        targets = [sums[kind], groups[group]]
        if kind == "clock":
            targets.append(parts[GROUPS[group]])
        if ports == "scan_clk" and group not in ("divider", "divider_logic"):
            targets.append(scan_only)
        for target in targets:
            for index, value in enumerate(values):
                target[index] += value * 1e3
            target[4] += 1
        if kind == "macro":
            if cell not in macro_mw:
                fail(f"{arguments.limits} gives no power for the macro {cell} ({name})")
            stated[cell] = stated.get(cell, 0) + 1
    stated_mw = sum(macro_mw[cell] * count for cell, count in stated.items())
    total = [sum(sums[kind][index] for kind in CLASSES) for index in range(5)]
    total_mw = total[3] + stated_mw

    # Report
    lines = []
    add = lines.append
    add("Workload power of vashka_src by class, TT corner as sign-off measures it (mW)")
    add("")
    add(f"sign-off run   {arguments.run}")
    add(f"power table    {power_table}, {len(power)} instances")
    add(f"database       {arguments.database}")
    add(f"macro figures  {arguments.limits}: "
        + ", ".join(f"{count} x {cell} at {macro_mw[cell]} mW" for cell, count in sorted(stated.items())))
    add("")
    row = "{:<24} {:>9} {:>10} {:>10} {:>10} {:>10}"
    number = "{:.4f}"

    def power_row(label, values):
        add(row.format(label, values[4], *(number.format(value) for value in values[:4])))

    add(row.format("class", "instances", "internal", "switching", "leakage", "total"))
    power_row("clock trees", sums["clock"])
    for part in CLOCK_PARTS:
        power_row("  " + part, parts[part])
    power_row("registers", sums["register"])
    power_row("combinational logic", sums["logic"])
    add(row.format("macros", sums["macro"][4], "", "", "", number.format(sums["macro"][3] + stated_mw)))
    power_row("  Liberty", sums["macro"])
    add(row.format("  stated", "", "", "", "", number.format(stated_mw)))
    add(row.format("total", total[4], *(number.format(value) for value in total[:3]),
                   number.format(total_mw)))
    add("")
    add("Clock trees: dividers and muxes are the divider registers, their data cones and output")
    add("inverters, and the test clock multiplexers. Other is the clock gate, the delay cells and")
    add("the clock ECO's buffers.")
    add("")

    # Cross-check with the sign-off total
    difference = total_mw - figures["power_mw"]
    verdict = "PASS" if abs(difference) <= TOLERANCE_MW else "FAIL"
    add(f"{verdict}  total {total_mw:.4f} against report.json power_mw {figures['power_mw']:.4f}, "
        f"difference {signed(difference)} (limit {TOLERANCE_MW})")
    add("PASS  every instance of the power table is classified exactly once, and every database "
        "instance with a Liberty cell is in it")
    add("")

    # OpenSTA's own grouping
    dividers = groups["divider"]
    divider_logic = groups["divider_logic"]
    mine = {"clock": sums["clock"][3], "sequential": sums["register"][3],
            "combinational": sums["logic"][3], "macro": sums["macro"][3] + stated_mw}
    moved = dict(mine)
    moved["clock"] -= dividers[3] + divider_logic[3] + scan_only[3]
    moved["sequential"] += dividers[3]
    moved["combinational"] += divider_logic[3] + scan_only[3]
    comparison = "{:<15} {:>12} {:>16} {:>12} {:>11}"
    add("Against sign-off's groups, which follow OpenSTA (mW)")
    add(comparison.format("group", "this report", "regrouped", "report.json", "difference"))
    for group in mine:
        theirs = figures[f"{group}_power_mw"]
        add(comparison.format(group, number.format(mine[group]), number.format(moved[group]),
                              number.format(theirs), signed(moved[group] - theirs)))
    add(f"OpenSTA ends its clock networks at register outputs and at the functional mode's case "
        f"analysis, so the {dividers[4]} divider registers ({dividers[3]:.4f} mW) are sequential there, "
        f"and the {divider_logic[4]} cells of their data cones and output inverters "
        f"({divider_logic[3]:.4f} mW) and the {scan_only[4]} cells on scan_clk alone "
        f"({scan_only[3]:.4f} mW) combinational.")

    text = "\n".join(lines) + "\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(text, end="")
    if verdict == "FAIL":
        fail(f"the classes and the stated macro figures sum to {total_mw:.4f} mW, report.json gives "
             f"{figures['power_mw']:.4f} mW")


if __name__ == "__main__":
    main()
